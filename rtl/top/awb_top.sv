// Top level of the AWB engine: slices, estimator, register file and long buses.
module awb_top #(
    parameter int LOCUS_EDGES = 4
) (
    input  logic        isp_clk,
    input  logic        isp_rst_n,

    input  logic [47:0] cam0_data,
    input  logic        cam0_valid,
    input  logic        cam0_sof,
    input  logic        cam0_eol,
    input  logic        cam0_eof,
    output logic [11:0] gain0_r,
    output logic [11:0] gain0_b,
    output logic        gain0_valid,

    input  logic [47:0] cam1_data,
    input  logic        cam1_valid,
    input  logic        cam1_sof,
    input  logic        cam1_eol,
    input  logic        cam1_eof,
    output logic [11:0] gain1_r,
    output logic [11:0] gain1_b,
    output logic        gain1_valid,

    input  logic [47:0] cam2_data,
    input  logic        cam2_valid,
    input  logic        cam2_sof,
    input  logic        cam2_eol,
    input  logic        cam2_eof,
    output logic [11:0] gain2_r,
    output logic [11:0] gain2_b,
    output logic        gain2_valid,

    input  logic [47:0] cam3_data,
    input  logic        cam3_valid,
    input  logic        cam3_sof,
    input  logic        cam3_eol,
    input  logic        cam3_eof,
    output logic [11:0] gain3_r,
    output logic [11:0] gain3_b,
    output logic        gain3_valid,

    input  logic [47:0] cam4_data,
    input  logic        cam4_valid,
    input  logic        cam4_sof,
    input  logic        cam4_eol,
    input  logic        cam4_eof,
    output logic [11:0] gain4_r,
    output logic [11:0] gain4_b,
    output logic        gain4_valid,

    input  logic [47:0] cam5_data,
    input  logic        cam5_valid,
    input  logic        cam5_sof,
    input  logic        cam5_eol,
    input  logic        cam5_eof,
    output logic [11:0] gain5_r,
    output logic [11:0] gain5_b,
    output logic        gain5_valid,

    input  logic [47:0] cam6_data,
    input  logic        cam6_valid,
    input  logic        cam6_sof,
    input  logic        cam6_eol,
    input  logic        cam6_eof,
    output logic [11:0] gain6_r,
    output logic [11:0] gain6_b,
    output logic        gain6_valid,

    input  logic [47:0] cam7_data,
    input  logic        cam7_valid,
    input  logic        cam7_sof,
    input  logic        cam7_eol,
    input  logic        cam7_eof,
    output logic [11:0] gain7_r,
    output logic [11:0] gain7_b,
    output logic        gain7_valid,

    output logic        irq_ready,
    output logic        irq_error,

    input  logic        hclk,
    input  logic        hresetn,
    input  logic        hsel,
    input  logic [11:0] haddr,
    input  logic [1:0]  htrans,
    input  logic        hwrite,
    input  logic [2:0]  hsize,
    input  logic [31:0] hwdata,
    input  logic        hready,
    output logic        hreadyout,
    output logic        hresp,
    output logic [31:0] hrdata,

    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [39:0] scan_in,
    output logic [39:0] scan_out
);

    // Estimator read to data: address register, ch1 station, slice input
    // register, SRAM, slice output register, data station, merge register.
    localparam int RB_LATENCY = 6;

    // RESETS

    logic isp_rst_sync_n;
    logic rst_pipe;
    logic rst;
    logic hreset_sync_n;
    logic hreset_isp;
    logic bridge_rst;
    logic isp_in_reset;

    awb_reset_sync u_isp_reset_sync (
        .clk       (isp_clk),
        .rst_n_in  (isp_rst_n),
        .test_mode (test_mode),
        .rst_n_out (isp_rst_sync_n)
    );

    awb_station u_rst_st0 (.clk (isp_clk), .rst (1'b0), .d (~isp_rst_sync_n), .q (rst_pipe));
    awb_station u_rst_st1 (.clk (isp_clk), .rst (1'b0), .d (rst_pipe), .q (rst));

    awb_reset_sync u_hreset_sync (
        .clk       (isp_clk),
        .rst_n_in  (hresetn),
        .test_mode (test_mode),
        .rst_n_out (hreset_sync_n)
    );

    awb_station u_hreset_st (.clk (isp_clk), .rst (1'b0), .d (~hreset_sync_n), .q (hreset_isp));

    assign bridge_rst = rst | hreset_isp;

    // This synchronizer has no reset, so that it shows the isp reset state
    // in the first hclk cycle after hresetn is released. hresetn is long
    // enough to flush it after power-up.
    awb_sync u_isp_reset_seen_sync (
        .clk      (hclk),
        .reset    (1'b0),
        .async_in (rst),
        .sync_out (isp_in_reset)
    );

    // AHB SLAVE AND BRIDGE

    logic        bridge_start;
    logic        bridge_cancel;
    logic        bridge_idle;
    logic        bridge_done;
    logic        start_write;
    logic [9:0]  start_word;
    logic [31:0] start_wdata;
    logic        request;
    logic        held_write;
    logic [9:0]  held_word;
    logic [31:0] held_wdata;
    logic        acknowledge;
    logic [31:0] return_data;
    logic        access;
    logic        access_write;
    logic [9:0]  access_word;
    logic [31:0] access_wdata;
    logic [31:0] read_data;

    awb_ahb_slave u_ahb_slave (
        .hclk         (hclk),
        .hresetn      (hresetn),
        .hsel         (hsel),
        .haddr        (haddr),
        .htrans       (htrans),
        .hwrite       (hwrite),
        .hsize        (hsize),
        .hwdata       (hwdata),
        .hready       (hready),
        .hreadyout    (hreadyout),
        .hresp        (hresp),
        .hrdata       (hrdata),
        .isp_in_reset (isp_in_reset),
        .start        (bridge_start),
        .cancel       (bridge_cancel),
        .start_write  (start_write),
        .start_word   (start_word),
        .start_wdata  (start_wdata),
        .bridge_idle  (bridge_idle),
        .bridge_done  (bridge_done),
        .bridge_rdata (return_data)
    );

    awb_bridge_hclk u_bridge_hclk (
        .hclk        (hclk),
        .hresetn     (hresetn),
        .start       (bridge_start),
        .cancel      (bridge_cancel),
        .start_write (start_write),
        .start_word  (start_word),
        .start_wdata (start_wdata),
        .idle        (bridge_idle),
        .done        (bridge_done),
        .request     (request),
        .held_write  (held_write),
        .held_word   (held_word),
        .held_wdata  (held_wdata),
        .acknowledge (acknowledge)
    );

    awb_bridge_isp u_bridge_isp (
        .clk          (isp_clk),
        .rst          (bridge_rst),
        .request      (request),
        .held_write   (held_write),
        .held_word    (held_word),
        .held_wdata   (held_wdata),
        .acknowledge  (acknowledge),
        .return_data  (return_data),
        .access       (access),
        .access_write (access_write),
        .access_word  (access_word),
        .access_wdata (access_wdata),
        .read_data    (read_data)
    );

    // REGISTER FILE

    logic [7:0]   est_st_start;
    logic [7:0]   est_st_done;
    logic [7:0]   est_rb_req;
    logic [11:0]  est_rb_addr;
    logic [63:0]  est_rb_data;
    logic [2:0]   cfg_passes;
    logic [7:0]   cfg_radius;
    logic [3:0]   cfg_stop;
    logic [11:0]  cfg_gain_min;
    logic [11:0]  cfg_gain_max;
    logic [191:0] last_gains;
    logic         gain_send;
    logic [2:0]   gain_cam;
    logic [11:0]  gain_r;
    logic [11:0]  gain_b;
    logic [7:0]   overrun;
    logic [7:0]   job_pending;
    logic         busy;
    logic [7:0]   cfg_we;
    logic [7:0]   cfg_addr;
    logic [31:0]  cfg_wdata;

    awb_regfile u_regfile (
        .clk          (isp_clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .access       (access),
        .access_write (access_write),
        .access_word  (access_word),
        .access_wdata (access_wdata),
        .read_data    (read_data),
        .job_pending  (job_pending),
        .busy         (busy),
        .gain_send    (gain_send),
        .gain_cam     (gain_cam),
        .gain_r       (gain_r),
        .gain_b       (gain_b),
        .overrun      (overrun),
        .cfg_passes   (cfg_passes),
        .cfg_radius   (cfg_radius),
        .cfg_stop     (cfg_stop),
        .cfg_gain_min (cfg_gain_min),
        .cfg_gain_max (cfg_gain_max),
        .last_gains   (last_gains),
        .cfg_we       (cfg_we),
        .cfg_addr     (cfg_addr),
        .cfg_wdata    (cfg_wdata),
        .irq_ready    (irq_ready),
        .irq_error    (irq_error)
    );

    // ESTIMATOR

    awb_estimator #(.LOCUS_EDGES (LOCUS_EDGES), .RB_LATENCY (RB_LATENCY)) u_estimator (
        .clk          (isp_clk),
        .rst          (rst),
        .st_start     (est_st_start),
        .st_done      (est_st_done),
        .rb_req       (est_rb_req),
        .rb_addr      (est_rb_addr),
        .rb_data      (est_rb_data),
        .cfg_passes   (cfg_passes),
        .cfg_radius   (cfg_radius),
        .cfg_stop     (cfg_stop),
        .cfg_gain_min (cfg_gain_min),
        .cfg_gain_max (cfg_gain_max),
        .last_gains   (last_gains),
        .gain_send    (gain_send),
        .gain_cam     (gain_cam),
        .gain_r       (gain_r),
        .gain_b       (gain_b),
        .overrun      (overrun),
        .job_pending  (job_pending),
        .busy         (busy)
    );

    // CONFIGURATION BROADCAST

    logic [47:0] cfg_st0_q;
    logic [47:0] cfg_st1_q;
    logic [7:0]  slice_cfg_we;
    logic [7:0]  slice_cfg_addr;
    logic [31:0] slice_cfg_wdata;

    awb_station #(.WIDTH (48), .CONTROL_WIDTH (8)) u_cfg_st0 (.clk (isp_clk), .rst (rst), .d ({cfg_wdata, cfg_addr, cfg_we}), .q (cfg_st0_q));
    awb_station #(.WIDTH (48), .CONTROL_WIDTH (8)) u_cfg_st1 (.clk (isp_clk), .rst (rst), .d (cfg_st0_q), .q (cfg_st1_q));

    assign slice_cfg_we    = cfg_st1_q[7:0];
    assign slice_cfg_addr  = cfg_st1_q[15:8];
    assign slice_cfg_wdata = cfg_st1_q[47:16];

    // READBACK ADDRESS

    logic [19:0] rba_st_q;
    logic [7:0]  slice_rb_req;
    logic [11:0] slice_rb_addr;

    awb_station #(.WIDTH (20), .CONTROL_WIDTH (8)) u_rba_st (.clk (isp_clk), .rst (rst), .d ({est_rb_addr, est_rb_req}), .q (rba_st_q));

    assign slice_rb_req  = rba_st_q[7:0];
    assign slice_rb_addr = rba_st_q[19:8];

    // CAMERA STATIONS
    // Three top stations, then the slice's input register, so a cell at the
    // pins in cycle t is registered in the slice at the end of cycle t+3.

    logic [51:0] cam_pins [8];   // {data, eof, eol, sof, valid}
    logic [51:0] cam_st0_q [8];
    logic [51:0] cam_st1_q [8];
    logic [51:0] cam_st2_q [8];

    assign cam_pins[0] = {cam0_data, cam0_eof, cam0_eol, cam0_sof, cam0_valid};
    assign cam_pins[1] = {cam1_data, cam1_eof, cam1_eol, cam1_sof, cam1_valid};
    assign cam_pins[2] = {cam2_data, cam2_eof, cam2_eol, cam2_sof, cam2_valid};
    assign cam_pins[3] = {cam3_data, cam3_eof, cam3_eol, cam3_sof, cam3_valid};
    assign cam_pins[4] = {cam4_data, cam4_eof, cam4_eol, cam4_sof, cam4_valid};
    assign cam_pins[5] = {cam5_data, cam5_eof, cam5_eol, cam5_sof, cam5_valid};
    assign cam_pins[6] = {cam6_data, cam6_eof, cam6_eol, cam6_sof, cam6_valid};
    assign cam_pins[7] = {cam7_data, cam7_eof, cam7_eol, cam7_sof, cam7_valid};

    awb_station #(.WIDTH (52), .CONTROL_WIDTH (1)) u_cam0_st0 (.clk (isp_clk), .rst (rst), .d (cam_pins[0]), .q (cam_st0_q[0]));
    awb_station #(.WIDTH (52), .CONTROL_WIDTH (1)) u_cam0_st1 (.clk (isp_clk), .rst (rst), .d (cam_st0_q[0]), .q (cam_st1_q[0]));
    awb_station #(.WIDTH (52), .CONTROL_WIDTH (1)) u_cam0_st2 (.clk (isp_clk), .rst (rst), .d (cam_st1_q[0]), .q (cam_st2_q[0]));

    awb_station #(.WIDTH (52), .CONTROL_WIDTH (1)) u_cam1_st0 (.clk (isp_clk), .rst (rst), .d (cam_pins[1]), .q (cam_st0_q[1]));
    awb_station #(.WIDTH (52), .CONTROL_WIDTH (1)) u_cam1_st1 (.clk (isp_clk), .rst (rst), .d (cam_st0_q[1]), .q (cam_st1_q[1]));
    awb_station #(.WIDTH (52), .CONTROL_WIDTH (1)) u_cam1_st2 (.clk (isp_clk), .rst (rst), .d (cam_st1_q[1]), .q (cam_st2_q[1]));

    awb_station #(.WIDTH (52), .CONTROL_WIDTH (1)) u_cam2_st0 (.clk (isp_clk), .rst (rst), .d (cam_pins[2]), .q (cam_st0_q[2]));
    awb_station #(.WIDTH (52), .CONTROL_WIDTH (1)) u_cam2_st1 (.clk (isp_clk), .rst (rst), .d (cam_st0_q[2]), .q (cam_st1_q[2]));
    awb_station #(.WIDTH (52), .CONTROL_WIDTH (1)) u_cam2_st2 (.clk (isp_clk), .rst (rst), .d (cam_st1_q[2]), .q (cam_st2_q[2]));

    awb_station #(.WIDTH (52), .CONTROL_WIDTH (1)) u_cam3_st0 (.clk (isp_clk), .rst (rst), .d (cam_pins[3]), .q (cam_st0_q[3]));
    awb_station #(.WIDTH (52), .CONTROL_WIDTH (1)) u_cam3_st1 (.clk (isp_clk), .rst (rst), .d (cam_st0_q[3]), .q (cam_st1_q[3]));
    awb_station #(.WIDTH (52), .CONTROL_WIDTH (1)) u_cam3_st2 (.clk (isp_clk), .rst (rst), .d (cam_st1_q[3]), .q (cam_st2_q[3]));

    awb_station #(.WIDTH (52), .CONTROL_WIDTH (1)) u_cam4_st0 (.clk (isp_clk), .rst (rst), .d (cam_pins[4]), .q (cam_st0_q[4]));
    awb_station #(.WIDTH (52), .CONTROL_WIDTH (1)) u_cam4_st1 (.clk (isp_clk), .rst (rst), .d (cam_st0_q[4]), .q (cam_st1_q[4]));
    awb_station #(.WIDTH (52), .CONTROL_WIDTH (1)) u_cam4_st2 (.clk (isp_clk), .rst (rst), .d (cam_st1_q[4]), .q (cam_st2_q[4]));

    awb_station #(.WIDTH (52), .CONTROL_WIDTH (1)) u_cam5_st0 (.clk (isp_clk), .rst (rst), .d (cam_pins[5]), .q (cam_st0_q[5]));
    awb_station #(.WIDTH (52), .CONTROL_WIDTH (1)) u_cam5_st1 (.clk (isp_clk), .rst (rst), .d (cam_st0_q[5]), .q (cam_st1_q[5]));
    awb_station #(.WIDTH (52), .CONTROL_WIDTH (1)) u_cam5_st2 (.clk (isp_clk), .rst (rst), .d (cam_st1_q[5]), .q (cam_st2_q[5]));

    awb_station #(.WIDTH (52), .CONTROL_WIDTH (1)) u_cam6_st0 (.clk (isp_clk), .rst (rst), .d (cam_pins[6]), .q (cam_st0_q[6]));
    awb_station #(.WIDTH (52), .CONTROL_WIDTH (1)) u_cam6_st1 (.clk (isp_clk), .rst (rst), .d (cam_st0_q[6]), .q (cam_st1_q[6]));
    awb_station #(.WIDTH (52), .CONTROL_WIDTH (1)) u_cam6_st2 (.clk (isp_clk), .rst (rst), .d (cam_st1_q[6]), .q (cam_st2_q[6]));

    awb_station #(.WIDTH (52), .CONTROL_WIDTH (1)) u_cam7_st0 (.clk (isp_clk), .rst (rst), .d (cam_pins[7]), .q (cam_st0_q[7]));
    awb_station #(.WIDTH (52), .CONTROL_WIDTH (1)) u_cam7_st1 (.clk (isp_clk), .rst (rst), .d (cam_st0_q[7]), .q (cam_st1_q[7]));
    awb_station #(.WIDTH (52), .CONTROL_WIDTH (1)) u_cam7_st2 (.clk (isp_clk), .rst (rst), .d (cam_st1_q[7]), .q (cam_st2_q[7]));

    // SLICES

    logic [63:0] slice_rb_data [8];
    logic [7:0]  slice_st_start;
    logic [7:0]  slice_st_done;

    awb_slice #(.LOCUS_EDGES (LOCUS_EDGES)) u_slice0 (
        .isp_clk   (isp_clk),
        .isp_rst_n (isp_rst_n),
        .cam_data  (cam_st2_q[0][51:4]),
        .cam_valid (cam_st2_q[0][0]),
        .cam_sof   (cam_st2_q[0][1]),
        .cam_eol   (cam_st2_q[0][2]),
        .cam_eof   (cam_st2_q[0][3]),
        .cfg_we    (slice_cfg_we[0]),
        .cfg_addr  (slice_cfg_addr),
        .cfg_wdata (slice_cfg_wdata),
        .rb_req    (slice_rb_req[0]),
        .rb_addr   (slice_rb_addr),
        .rb_data   (slice_rb_data[0]),
        .st_start  (slice_st_start[0]),
        .st_done   (slice_st_done[0]),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in[3:0]),
        .scan_out  (scan_out[3:0])
    );

    awb_slice #(.LOCUS_EDGES (LOCUS_EDGES)) u_slice1 (
        .isp_clk   (isp_clk),
        .isp_rst_n (isp_rst_n),
        .cam_data  (cam_st2_q[1][51:4]),
        .cam_valid (cam_st2_q[1][0]),
        .cam_sof   (cam_st2_q[1][1]),
        .cam_eol   (cam_st2_q[1][2]),
        .cam_eof   (cam_st2_q[1][3]),
        .cfg_we    (slice_cfg_we[1]),
        .cfg_addr  (slice_cfg_addr),
        .cfg_wdata (slice_cfg_wdata),
        .rb_req    (slice_rb_req[1]),
        .rb_addr   (slice_rb_addr),
        .rb_data   (slice_rb_data[1]),
        .st_start  (slice_st_start[1]),
        .st_done   (slice_st_done[1]),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in[7:4]),
        .scan_out  (scan_out[7:4])
    );

    awb_slice #(.LOCUS_EDGES (LOCUS_EDGES)) u_slice2 (
        .isp_clk   (isp_clk),
        .isp_rst_n (isp_rst_n),
        .cam_data  (cam_st2_q[2][51:4]),
        .cam_valid (cam_st2_q[2][0]),
        .cam_sof   (cam_st2_q[2][1]),
        .cam_eol   (cam_st2_q[2][2]),
        .cam_eof   (cam_st2_q[2][3]),
        .cfg_we    (slice_cfg_we[2]),
        .cfg_addr  (slice_cfg_addr),
        .cfg_wdata (slice_cfg_wdata),
        .rb_req    (slice_rb_req[2]),
        .rb_addr   (slice_rb_addr),
        .rb_data   (slice_rb_data[2]),
        .st_start  (slice_st_start[2]),
        .st_done   (slice_st_done[2]),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in[11:8]),
        .scan_out  (scan_out[11:8])
    );

    awb_slice #(.LOCUS_EDGES (LOCUS_EDGES)) u_slice3 (
        .isp_clk   (isp_clk),
        .isp_rst_n (isp_rst_n),
        .cam_data  (cam_st2_q[3][51:4]),
        .cam_valid (cam_st2_q[3][0]),
        .cam_sof   (cam_st2_q[3][1]),
        .cam_eol   (cam_st2_q[3][2]),
        .cam_eof   (cam_st2_q[3][3]),
        .cfg_we    (slice_cfg_we[3]),
        .cfg_addr  (slice_cfg_addr),
        .cfg_wdata (slice_cfg_wdata),
        .rb_req    (slice_rb_req[3]),
        .rb_addr   (slice_rb_addr),
        .rb_data   (slice_rb_data[3]),
        .st_start  (slice_st_start[3]),
        .st_done   (slice_st_done[3]),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in[15:12]),
        .scan_out  (scan_out[15:12])
    );

    awb_slice #(.LOCUS_EDGES (LOCUS_EDGES)) u_slice4 (
        .isp_clk   (isp_clk),
        .isp_rst_n (isp_rst_n),
        .cam_data  (cam_st2_q[4][51:4]),
        .cam_valid (cam_st2_q[4][0]),
        .cam_sof   (cam_st2_q[4][1]),
        .cam_eol   (cam_st2_q[4][2]),
        .cam_eof   (cam_st2_q[4][3]),
        .cfg_we    (slice_cfg_we[4]),
        .cfg_addr  (slice_cfg_addr),
        .cfg_wdata (slice_cfg_wdata),
        .rb_req    (slice_rb_req[4]),
        .rb_addr   (slice_rb_addr),
        .rb_data   (slice_rb_data[4]),
        .st_start  (slice_st_start[4]),
        .st_done   (slice_st_done[4]),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in[19:16]),
        .scan_out  (scan_out[19:16])
    );

    awb_slice #(.LOCUS_EDGES (LOCUS_EDGES)) u_slice5 (
        .isp_clk   (isp_clk),
        .isp_rst_n (isp_rst_n),
        .cam_data  (cam_st2_q[5][51:4]),
        .cam_valid (cam_st2_q[5][0]),
        .cam_sof   (cam_st2_q[5][1]),
        .cam_eol   (cam_st2_q[5][2]),
        .cam_eof   (cam_st2_q[5][3]),
        .cfg_we    (slice_cfg_we[5]),
        .cfg_addr  (slice_cfg_addr),
        .cfg_wdata (slice_cfg_wdata),
        .rb_req    (slice_rb_req[5]),
        .rb_addr   (slice_rb_addr),
        .rb_data   (slice_rb_data[5]),
        .st_start  (slice_st_start[5]),
        .st_done   (slice_st_done[5]),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in[23:20]),
        .scan_out  (scan_out[23:20])
    );

    awb_slice #(.LOCUS_EDGES (LOCUS_EDGES)) u_slice6 (
        .isp_clk   (isp_clk),
        .isp_rst_n (isp_rst_n),
        .cam_data  (cam_st2_q[6][51:4]),
        .cam_valid (cam_st2_q[6][0]),
        .cam_sof   (cam_st2_q[6][1]),
        .cam_eol   (cam_st2_q[6][2]),
        .cam_eof   (cam_st2_q[6][3]),
        .cfg_we    (slice_cfg_we[6]),
        .cfg_addr  (slice_cfg_addr),
        .cfg_wdata (slice_cfg_wdata),
        .rb_req    (slice_rb_req[6]),
        .rb_addr   (slice_rb_addr),
        .rb_data   (slice_rb_data[6]),
        .st_start  (slice_st_start[6]),
        .st_done   (slice_st_done[6]),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in[27:24]),
        .scan_out  (scan_out[27:24])
    );

    awb_slice #(.LOCUS_EDGES (LOCUS_EDGES)) u_slice7 (
        .isp_clk   (isp_clk),
        .isp_rst_n (isp_rst_n),
        .cam_data  (cam_st2_q[7][51:4]),
        .cam_valid (cam_st2_q[7][0]),
        .cam_sof   (cam_st2_q[7][1]),
        .cam_eol   (cam_st2_q[7][2]),
        .cam_eof   (cam_st2_q[7][3]),
        .cfg_we    (slice_cfg_we[7]),
        .cfg_addr  (slice_cfg_addr),
        .cfg_wdata (slice_cfg_wdata),
        .rb_req    (slice_rb_req[7]),
        .rb_addr   (slice_rb_addr),
        .rb_data   (slice_rb_data[7]),
        .st_start  (slice_st_start[7]),
        .st_done   (slice_st_done[7]),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in[31:28]),
        .scan_out  (scan_out[31:28])
    );

    // READBACK DATA AND STATUS
    // A slice drives zero when no word is due, so the merge is an OR.

    logic [63:0] rbd_st_q [8];
    logic [63:0] rbd_merged;
    logic [1:0]  stat_st_q [8];

    awb_station #(.WIDTH (64)) u_rbd0_st (.clk (isp_clk), .rst (rst), .d (slice_rb_data[0]), .q (rbd_st_q[0]));
    awb_station #(.WIDTH (64)) u_rbd1_st (.clk (isp_clk), .rst (rst), .d (slice_rb_data[1]), .q (rbd_st_q[1]));
    awb_station #(.WIDTH (64)) u_rbd2_st (.clk (isp_clk), .rst (rst), .d (slice_rb_data[2]), .q (rbd_st_q[2]));
    awb_station #(.WIDTH (64)) u_rbd3_st (.clk (isp_clk), .rst (rst), .d (slice_rb_data[3]), .q (rbd_st_q[3]));
    awb_station #(.WIDTH (64)) u_rbd4_st (.clk (isp_clk), .rst (rst), .d (slice_rb_data[4]), .q (rbd_st_q[4]));
    awb_station #(.WIDTH (64)) u_rbd5_st (.clk (isp_clk), .rst (rst), .d (slice_rb_data[5]), .q (rbd_st_q[5]));
    awb_station #(.WIDTH (64)) u_rbd6_st (.clk (isp_clk), .rst (rst), .d (slice_rb_data[6]), .q (rbd_st_q[6]));
    awb_station #(.WIDTH (64)) u_rbd7_st (.clk (isp_clk), .rst (rst), .d (slice_rb_data[7]), .q (rbd_st_q[7]));

    always_comb begin
        rbd_merged = '0;
        for (int i = 0; i < 8; i++) begin
            rbd_merged = rbd_merged | rbd_st_q[i];
        end
    end

    awb_station #(.WIDTH (64)) u_rbd_merge (.clk (isp_clk), .rst (rst), .d (rbd_merged), .q (est_rb_data));

    awb_station #(.WIDTH (2), .CONTROL_WIDTH (2)) u_stat0_st (.clk (isp_clk), .rst (rst), .d ({slice_st_done[0], slice_st_start[0]}), .q (stat_st_q[0]));
    awb_station #(.WIDTH (2), .CONTROL_WIDTH (2)) u_stat1_st (.clk (isp_clk), .rst (rst), .d ({slice_st_done[1], slice_st_start[1]}), .q (stat_st_q[1]));
    awb_station #(.WIDTH (2), .CONTROL_WIDTH (2)) u_stat2_st (.clk (isp_clk), .rst (rst), .d ({slice_st_done[2], slice_st_start[2]}), .q (stat_st_q[2]));
    awb_station #(.WIDTH (2), .CONTROL_WIDTH (2)) u_stat3_st (.clk (isp_clk), .rst (rst), .d ({slice_st_done[3], slice_st_start[3]}), .q (stat_st_q[3]));
    awb_station #(.WIDTH (2), .CONTROL_WIDTH (2)) u_stat4_st (.clk (isp_clk), .rst (rst), .d ({slice_st_done[4], slice_st_start[4]}), .q (stat_st_q[4]));
    awb_station #(.WIDTH (2), .CONTROL_WIDTH (2)) u_stat5_st (.clk (isp_clk), .rst (rst), .d ({slice_st_done[5], slice_st_start[5]}), .q (stat_st_q[5]));
    awb_station #(.WIDTH (2), .CONTROL_WIDTH (2)) u_stat6_st (.clk (isp_clk), .rst (rst), .d ({slice_st_done[6], slice_st_start[6]}), .q (stat_st_q[6]));
    awb_station #(.WIDTH (2), .CONTROL_WIDTH (2)) u_stat7_st (.clk (isp_clk), .rst (rst), .d ({slice_st_done[7], slice_st_start[7]}), .q (stat_st_q[7]));

    // The status stations stand in the channels, so the estimator takes the
    // flags through one more register of its own before its job logic.
    logic [15:0] stat_east_d;
    logic [15:0] stat_east_q;

    always_comb begin
        for (int i = 0; i < 8; i++) begin
            stat_east_d[i]     = stat_st_q[i][0];
            stat_east_d[8 + i] = stat_st_q[i][1];
        end
    end

    awb_station #(.WIDTH (16), .CONTROL_WIDTH (16)) u_stat_east (.clk (isp_clk), .rst (rst), .d (stat_east_d), .q (stat_east_q));

    assign est_st_start = stat_east_q[7:0];
    assign est_st_done  = stat_east_q[15:8];

    // GAIN STATIONS
    // The west-strip station holds the last gains on the pins.

    localparam logic [24:0] UNITY_GAINS = {12'h100, 12'h100, 1'b0};

    logic [24:0] gain_east [8];   // {b, r, valid}
    logic [24:0] gain_st0_q [8];
    logic [24:0] gain_st1_q [8];
    logic [24:0] gain_st2_q [8];
    logic [24:0] gain_st3_q [8];

    always_comb begin
        for (int i = 0; i < 8; i++) begin
            gain_east[i] = {gain_b, gain_r, gain_send && gain_cam == 3'(i)};
        end
    end

    awb_station #(.WIDTH (25), .CONTROL_WIDTH (1)) u_gain0_st0 (.clk (isp_clk), .rst (rst), .d (gain_east[0]), .q (gain_st0_q[0]));
    awb_station #(.WIDTH (25), .CONTROL_WIDTH (1)) u_gain0_st1 (.clk (isp_clk), .rst (rst), .d (gain_st0_q[0]), .q (gain_st1_q[0]));
    awb_station #(.WIDTH (25), .CONTROL_WIDTH (1)) u_gain0_st2 (.clk (isp_clk), .rst (rst), .d (gain_st1_q[0]), .q (gain_st2_q[0]));
    awb_station #(.WIDTH (25), .CONTROL_WIDTH (1), .HOLD (1'b1), .RESET_VALUE (UNITY_GAINS)) u_gain0_st3 (
        .clk (isp_clk), .rst (rst), .d (gain_st2_q[0]), .q (gain_st3_q[0])
    );

    awb_station #(.WIDTH (25), .CONTROL_WIDTH (1)) u_gain1_st0 (.clk (isp_clk), .rst (rst), .d (gain_east[1]), .q (gain_st0_q[1]));
    awb_station #(.WIDTH (25), .CONTROL_WIDTH (1)) u_gain1_st1 (.clk (isp_clk), .rst (rst), .d (gain_st0_q[1]), .q (gain_st1_q[1]));
    awb_station #(.WIDTH (25), .CONTROL_WIDTH (1)) u_gain1_st2 (.clk (isp_clk), .rst (rst), .d (gain_st1_q[1]), .q (gain_st2_q[1]));
    awb_station #(.WIDTH (25), .CONTROL_WIDTH (1), .HOLD (1'b1), .RESET_VALUE (UNITY_GAINS)) u_gain1_st3 (
        .clk (isp_clk), .rst (rst), .d (gain_st2_q[1]), .q (gain_st3_q[1])
    );

    awb_station #(.WIDTH (25), .CONTROL_WIDTH (1)) u_gain2_st0 (.clk (isp_clk), .rst (rst), .d (gain_east[2]), .q (gain_st0_q[2]));
    awb_station #(.WIDTH (25), .CONTROL_WIDTH (1)) u_gain2_st1 (.clk (isp_clk), .rst (rst), .d (gain_st0_q[2]), .q (gain_st1_q[2]));
    awb_station #(.WIDTH (25), .CONTROL_WIDTH (1)) u_gain2_st2 (.clk (isp_clk), .rst (rst), .d (gain_st1_q[2]), .q (gain_st2_q[2]));
    awb_station #(.WIDTH (25), .CONTROL_WIDTH (1), .HOLD (1'b1), .RESET_VALUE (UNITY_GAINS)) u_gain2_st3 (
        .clk (isp_clk), .rst (rst), .d (gain_st2_q[2]), .q (gain_st3_q[2])
    );

    awb_station #(.WIDTH (25), .CONTROL_WIDTH (1)) u_gain3_st0 (.clk (isp_clk), .rst (rst), .d (gain_east[3]), .q (gain_st0_q[3]));
    awb_station #(.WIDTH (25), .CONTROL_WIDTH (1)) u_gain3_st1 (.clk (isp_clk), .rst (rst), .d (gain_st0_q[3]), .q (gain_st1_q[3]));
    awb_station #(.WIDTH (25), .CONTROL_WIDTH (1)) u_gain3_st2 (.clk (isp_clk), .rst (rst), .d (gain_st1_q[3]), .q (gain_st2_q[3]));
    awb_station #(.WIDTH (25), .CONTROL_WIDTH (1), .HOLD (1'b1), .RESET_VALUE (UNITY_GAINS)) u_gain3_st3 (
        .clk (isp_clk), .rst (rst), .d (gain_st2_q[3]), .q (gain_st3_q[3])
    );

    awb_station #(.WIDTH (25), .CONTROL_WIDTH (1)) u_gain4_st0 (.clk (isp_clk), .rst (rst), .d (gain_east[4]), .q (gain_st0_q[4]));
    awb_station #(.WIDTH (25), .CONTROL_WIDTH (1)) u_gain4_st1 (.clk (isp_clk), .rst (rst), .d (gain_st0_q[4]), .q (gain_st1_q[4]));
    awb_station #(.WIDTH (25), .CONTROL_WIDTH (1)) u_gain4_st2 (.clk (isp_clk), .rst (rst), .d (gain_st1_q[4]), .q (gain_st2_q[4]));
    awb_station #(.WIDTH (25), .CONTROL_WIDTH (1), .HOLD (1'b1), .RESET_VALUE (UNITY_GAINS)) u_gain4_st3 (
        .clk (isp_clk), .rst (rst), .d (gain_st2_q[4]), .q (gain_st3_q[4])
    );

    awb_station #(.WIDTH (25), .CONTROL_WIDTH (1)) u_gain5_st0 (.clk (isp_clk), .rst (rst), .d (gain_east[5]), .q (gain_st0_q[5]));
    awb_station #(.WIDTH (25), .CONTROL_WIDTH (1)) u_gain5_st1 (.clk (isp_clk), .rst (rst), .d (gain_st0_q[5]), .q (gain_st1_q[5]));
    awb_station #(.WIDTH (25), .CONTROL_WIDTH (1)) u_gain5_st2 (.clk (isp_clk), .rst (rst), .d (gain_st1_q[5]), .q (gain_st2_q[5]));
    awb_station #(.WIDTH (25), .CONTROL_WIDTH (1), .HOLD (1'b1), .RESET_VALUE (UNITY_GAINS)) u_gain5_st3 (
        .clk (isp_clk), .rst (rst), .d (gain_st2_q[5]), .q (gain_st3_q[5])
    );

    awb_station #(.WIDTH (25), .CONTROL_WIDTH (1)) u_gain6_st0 (.clk (isp_clk), .rst (rst), .d (gain_east[6]), .q (gain_st0_q[6]));
    awb_station #(.WIDTH (25), .CONTROL_WIDTH (1)) u_gain6_st1 (.clk (isp_clk), .rst (rst), .d (gain_st0_q[6]), .q (gain_st1_q[6]));
    awb_station #(.WIDTH (25), .CONTROL_WIDTH (1)) u_gain6_st2 (.clk (isp_clk), .rst (rst), .d (gain_st1_q[6]), .q (gain_st2_q[6]));
    awb_station #(.WIDTH (25), .CONTROL_WIDTH (1), .HOLD (1'b1), .RESET_VALUE (UNITY_GAINS)) u_gain6_st3 (
        .clk (isp_clk), .rst (rst), .d (gain_st2_q[6]), .q (gain_st3_q[6])
    );

    awb_station #(.WIDTH (25), .CONTROL_WIDTH (1)) u_gain7_st0 (.clk (isp_clk), .rst (rst), .d (gain_east[7]), .q (gain_st0_q[7]));
    awb_station #(.WIDTH (25), .CONTROL_WIDTH (1)) u_gain7_st1 (.clk (isp_clk), .rst (rst), .d (gain_st0_q[7]), .q (gain_st1_q[7]));
    awb_station #(.WIDTH (25), .CONTROL_WIDTH (1)) u_gain7_st2 (.clk (isp_clk), .rst (rst), .d (gain_st1_q[7]), .q (gain_st2_q[7]));
    awb_station #(.WIDTH (25), .CONTROL_WIDTH (1), .HOLD (1'b1), .RESET_VALUE (UNITY_GAINS)) u_gain7_st3 (
        .clk (isp_clk), .rst (rst), .d (gain_st2_q[7]), .q (gain_st3_q[7])
    );

    assign gain0_valid = gain_st3_q[0][0];
    assign gain0_r     = gain_st3_q[0][12:1];
    assign gain0_b     = gain_st3_q[0][24:13];
    assign gain1_valid = gain_st3_q[1][0];
    assign gain1_r     = gain_st3_q[1][12:1];
    assign gain1_b     = gain_st3_q[1][24:13];
    assign gain2_valid = gain_st3_q[2][0];
    assign gain2_r     = gain_st3_q[2][12:1];
    assign gain2_b     = gain_st3_q[2][24:13];
    assign gain3_valid = gain_st3_q[3][0];
    assign gain3_r     = gain_st3_q[3][12:1];
    assign gain3_b     = gain_st3_q[3][24:13];
    assign gain4_valid = gain_st3_q[4][0];
    assign gain4_r     = gain_st3_q[4][12:1];
    assign gain4_b     = gain_st3_q[4][24:13];
    assign gain5_valid = gain_st3_q[5][0];
    assign gain5_r     = gain_st3_q[5][12:1];
    assign gain5_b     = gain_st3_q[5][24:13];
    assign gain6_valid = gain_st3_q[6][0];
    assign gain6_r     = gain_st3_q[6][12:1];
    assign gain6_b     = gain_st3_q[6][24:13];
    assign gain7_valid = gain_st3_q[7][0];
    assign gain7_r     = gain_st3_q[7][12:1];
    assign gain7_b     = gain_st3_q[7][24:13];

    // SCAN
    // The top's own chains are stitched after placement.

    logic [7:0] unused_scan_in;

    assign unused_scan_in  = scan_in[39:32];
    assign scan_out[39:32] = '0;

endmodule
