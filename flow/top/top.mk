# Included after flow/flow.mk, whose libraries, stamps and slice targets it uses.
TOP := awb_top
TOP_BUILD := build/$(TOP)
SLICE_VIEWS := $(SLICE_BUILD)/views
TOP_SDC := constraints/$(TOP).sdc
TOP_PERIOD_PS := 943
TOP_DENSITY ?= 0.6

TOP_RTL := $(sort $(wildcard rtl/top/*.sv)) $(sort $(wildcard rtl/common/*.sv)) \
	$(sort $(wildcard rtl/slice/*.sv))

TOP_ENV := DESIGN=$(TOP) BUILD_DIR=$(TOP_BUILD) FLOW_DIR=flow LIB_DIR=$(FLOW_LIB_DIR) \
	PLATFORM_LIB=$(FLOW_PLATFORM_LIB) THREADS=$(THREADS) SDC_FILE=$(TOP_SDC) \
	CLOCK_PERIOD_PS=$(TOP_PERIOD_PS) PLACE_DENSITY=$(TOP_DENSITY) SLICE_VIEWS=$(SLICE_VIEWS)
top_timed = /usr/bin/time -f "$(1) %e s" -a -o $(TOP_BUILD)/runtime.txt

.PHONY: top-views top-synth top-floorplan top-place top-cts top-grt top-route top-eco top-finish top-gds

top-views: $(SLICE_VIEWS)/awb_slice.lef $(SLICE_VIEWS)/awb_slice_ss.lib \
	$(SLICE_VIEWS)/awb_slice_tt.lib $(SLICE_VIEWS)/awb_slice_ff.lib
top-synth: $(TOP_BUILD)/synth.v
top-floorplan: $(TOP_BUILD)/floorplan.odb
top-place: $(TOP_BUILD)/place.odb
top-cts: $(TOP_BUILD)/cts.odb
top-grt: $(TOP_BUILD)/grt.odb
top-route: $(TOP_BUILD)/routed.odb
top-eco: $(TOP_BUILD)/final.odb
top-finish: $(TOP_BUILD)/final.spef
top-gds: $(TOP_BUILD)/final.gds

# SLICE VIEWS
# A LEF abstract and one Liberty model a corner from the placed slice, each
# corner in its own openroad run. The typical corner is for sign-off's power. Once
# the slice is routed, the explicit rules of flow/flow.mk build the same files
# from its final database and take precedence over this pattern rule.
$(SLICE_VIEWS)/views.stamp: $(SLICE_BUILD)/place.odb FORCE
	@$(FLOW_STAMP) $@ $< $(SLICE_SDC) flow/top/slice_views.tcl flow/corner_libraries.tcl

$(SLICE_VIEWS)/awb_slice_%.lib: $(SLICE_VIEWS)/views.stamp $(FLOW_LIBS) $(FLOW_TT_LIBS)
	@mkdir -p $(TOP_BUILD)
	env $(TOP_ENV) CORNER=$* SLICE_DB=$(SLICE_BUILD)/place.odb SLICE_SDC=$(SLICE_SDC) \
		$(call top_timed,views_$*) $(OPENROAD) -exit -no_init -log $(SLICE_VIEWS)/views_$*.log \
		flow/top/slice_views.tcl

$(SLICE_VIEWS)/awb_slice.lef: $(SLICE_VIEWS)/awb_slice_ss.lib

# SYNTHESIS
# The slice is a black box with the ports of its own view.
$(TOP_BUILD)/synth.stamp: $(SLICE_VIEWS)/awb_slice_ss.lib FORCE
	@$(FLOW_STAMP) $@ $(TOP_RTL) $< flow/top/synth.tcl flow/synth_mapping.tcl flow/abc_delay.script -- \
		period=$(TOP_PERIOD_PS)

$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.stamp $(FLOW_LIBS)
	env $(TOP_ENV) RTL_FILES="$(TOP_RTL)" SLICE_LIB=$(SLICE_VIEWS)/awb_slice_ss.lib \
		$(call top_timed,synth) $(YOSYS) -q -l $(TOP_BUILD)/synth.log -c flow/top/synth.tcl
	$(PYTHON) flow/synth_report.py $(TOP_BUILD)/synth_stat.json $(TOP_BUILD)/synth_summary.txt

# FLOORPLAN
# Outline and slices, scan flops, pins, taps and grid, then the stations, which
# go in after the rows are cut around the slices.
TOP_FLOORPLAN_SCRIPTS := flow/top/outline.py flow/scan_swap.py flow/top/pins.py \
	flow/top/power.tcl flow/top/stations.py

$(TOP_BUILD)/floorplan.stamp: $(TOP_BUILD)/synth.v $(SLICE_VIEWS)/awb_slice.lef FORCE
	@$(FLOW_STAMP) $@ $(TOP_BUILD)/synth.v $(SLICE_VIEWS)/awb_slice.lef $(TOP_FLOORPLAN_SCRIPTS)

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/floorplan.stamp
	env $(TOP_ENV) $(call top_timed,outline) $(OPENROAD) -python -exit flow/top/outline.py \
		$(TOP_BUILD)/synth.v $(SLICE_VIEWS)/awb_slice.lef $(TOP_BUILD)/floorplan_init.odb \
		> $(TOP_BUILD)/outline.log
	env $(TOP_ENV) $(OPENROAD) -python -exit flow/scan_swap.py \
		$(TOP_BUILD)/floorplan_init.odb $(TOP_BUILD)/floorplan_scan.odb > $(TOP_BUILD)/scan_swap.log
	env $(TOP_ENV) $(OPENROAD) -python -exit flow/top/pins.py \
		$(TOP_BUILD)/floorplan_scan.odb $(TOP_BUILD)/floorplan_pins.odb > $(TOP_BUILD)/pins.log
	env $(TOP_ENV) $(call top_timed,power) $(OPENROAD) -exit -no_init -log $(TOP_BUILD)/power.log \
		flow/top/power.tcl
	env $(TOP_ENV) $(OPENROAD) -python -exit flow/top/stations.py \
		$(TOP_BUILD)/floorplan_power.odb $@ > $(TOP_BUILD)/stations.log

# PLACEMENT
$(TOP_BUILD)/place.stamp: $(TOP_BUILD)/floorplan.odb $(SLICE_VIEWS)/awb_slice_ss.lib \
		$(SLICE_VIEWS)/awb_slice_ff.lib FORCE
	@$(FLOW_STAMP) $@ $(TOP_BUILD)/floorplan.odb $(SLICE_VIEWS)/awb_slice_ss.lib \
		$(SLICE_VIEWS)/awb_slice_ff.lib $(TOP_SDC) flow/setup.tcl flow/top/place.tcl flow/spares.tcl \
		flow/report.tcl flow/top/report.tcl flow/picture.py -- density=$(TOP_DENSITY) threads=$(THREADS)

$(TOP_BUILD)/place.odb: $(TOP_BUILD)/place.stamp
	env $(TOP_ENV) $(call top_timed,place) $(OPENROAD) -exit -no_init -log $(TOP_BUILD)/place.log \
		flow/top/place.tcl
	env $(TOP_ENV) $(OPENROAD) -python -exit flow/picture.py $@ runs/$(TOP)_place.png

# SCAN CHAINS AND CLOCK TREE
# The top's own chains are stitched after placement. The slices' chain inputs
# leave their nets for the stitch, since the placement repeaters would make
# them look taken. Then the trunk, the taps, the tree and the repair.
TOP_SLICE_LIBS := $(SLICE_VIEWS)/awb_slice_ss.lib $(SLICE_VIEWS)/awb_slice_ff.lib
TOP_CTS_SCRIPTS := flow/setup.tcl flow/top/scan_ports.py flow/scan_stitch.py flow/top/cts.tcl \
	flow/top/clock_balance.tcl flow/top/edits.tcl flow/report.tcl flow/top/stage_report.tcl flow/route_picture.py

$(TOP_BUILD)/cts.stamp: $(TOP_BUILD)/place.odb $(TOP_SLICE_LIBS) FORCE
	@$(FLOW_STAMP) $@ $(TOP_BUILD)/place.odb $(TOP_SLICE_LIBS) $(TOP_SDC) $(TOP_CTS_SCRIPTS) -- \
		threads=$(THREADS)

$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/cts.stamp
	env $(TOP_ENV) $(OPENROAD) -python -exit flow/top/scan_ports.py hide $(TOP_BUILD)/place.odb \
		$(TOP_BUILD)/cts_ports.odb > $(TOP_BUILD)/scan_ports.log
	env $(TOP_ENV) $(OPENROAD) -python -exit flow/scan_stitch.py $(TOP_BUILD)/cts_ports.odb \
		$(TOP_BUILD)/cts_stitched.odb --chains isp_clk=32-38 --chains hclk=39 > $(TOP_BUILD)/scan_stitch.log
	env $(TOP_ENV) $(OPENROAD) -python -exit flow/top/scan_ports.py restore $(TOP_BUILD)/cts_stitched.odb \
		$(TOP_BUILD)/cts_scan.odb $(TOP_BUILD)/scan_chains.json >> $(TOP_BUILD)/scan_ports.log
	env $(TOP_ENV) $(call top_timed,cts) $(OPENROAD) -exit -no_init -log $(TOP_BUILD)/cts.log flow/top/cts.tcl
	cp $(TOP_BUILD)/cts_summary.txt runs/$(TOP)_cts.txt
	env $(TOP_ENV) $(OPENROAD) -python -exit flow/route_picture.py $@ runs/$(TOP)_cts.png

# ROUTING
# Global route and repair, then detailed route and fill, which write the final
# database and DEF.
$(TOP_BUILD)/grt.stamp: $(TOP_BUILD)/cts.odb $(TOP_SLICE_LIBS) FORCE
	@$(FLOW_STAMP) $@ $(TOP_BUILD)/cts.odb $(TOP_SLICE_LIBS) $(TOP_SDC) flow/setup.tcl flow/top/route.tcl flow/top/edits.tcl \
		flow/top/clock_balance.tcl flow/report.tcl flow/top/stage_report.tcl -- threads=$(THREADS)

$(TOP_BUILD)/grt.odb: $(TOP_BUILD)/grt.stamp
	env $(TOP_ENV) $(call top_timed,grt) $(OPENROAD) -exit -no_init -log $(TOP_BUILD)/route.log \
		flow/top/route.tcl
	cp $(TOP_BUILD)/grt_summary.txt runs/$(TOP)_grt.txt

$(TOP_BUILD)/route.stamp: $(TOP_BUILD)/grt.odb FORCE
	@$(FLOW_STAMP) $@ $(TOP_BUILD)/grt.odb flow/setup.tcl flow/top/detail_route.tcl -- threads=$(THREADS)

$(TOP_BUILD)/routed.odb: $(TOP_BUILD)/route.stamp
	env $(TOP_ENV) $(call top_timed,detail_route) $(OPENROAD) -exit -no_init \
		-log $(TOP_BUILD)/detail_route.log flow/top/detail_route.tcl

# ECO
# Setup and hold repair on the extracted layout by threshold swaps, which need
# no routing, then hold buffers where a path's cells are RVT already. No route
# runs when no cell was placed. The nets without wires are routed alone in a
# cut-down copy and spliced back, and the whole top is routed only when the
# router's checker then finds a new violation, or always with
# TOP_ECO_TOUCHED=0. With TOP_ECO_BUFFERS=0 the stage makes the swaps only. It
# writes the final database and DEF.
TOP_ECO_BUFFERS ?= 1
TOP_ECO_TOUCHED ?= 1

$(TOP_BUILD)/eco.stamp: $(TOP_BUILD)/routed.odb $(TOP_SLICE_LIBS) FORCE
	@$(FLOW_STAMP) $@ $(TOP_BUILD)/routed.odb $(TOP_SLICE_LIBS) $(TOP_SDC) flow/setup.tcl \
		flow/eco_steps.tcl flow/top/edits.tcl flow/top/eco.tcl flow/top/eco_route.py -- threads=$(THREADS) \
		buffers=$(TOP_ECO_BUFFERS) touched=$(TOP_ECO_TOUCHED)

$(TOP_BUILD)/final.odb: $(TOP_BUILD)/eco.stamp
	env $(TOP_ENV) ECO_STEP=extract $(call top_timed,eco_extract) $(OPENROAD) -exit -no_init \
		-log $(TOP_BUILD)/eco_extract.log flow/top/eco.tcl
	env $(TOP_ENV) ECO_STEP=repair ECO_BUFFERS=$(TOP_ECO_BUFFERS) $(call top_timed,eco_repair) $(OPENROAD) -exit -no_init \
		-log $(TOP_BUILD)/eco_repair.log flow/top/eco.tcl
	env $(TOP_ENV) OPENROAD=$(OPENROAD) $(call top_timed,eco_route) $(PYTHON) flow/top/eco_route.py \
		$(if $(filter 1,$(TOP_ECO_TOUCHED)),--touched) > $(TOP_BUILD)/eco_driver.log

$(TOP_BUILD)/final.def: $(TOP_BUILD)/final.odb

# FINISH
$(TOP_BUILD)/finish.stamp: $(TOP_BUILD)/final.odb $(TOP_SLICE_LIBS) FORCE
	@$(FLOW_STAMP) $@ $(TOP_BUILD)/final.odb $(TOP_SLICE_LIBS) $(TOP_SDC) flow/setup.tcl \
		flow/top/finish.tcl flow/top/clock_balance.tcl flow/report.tcl flow/top/stage_report.tcl \
		flow/route_picture.py

$(TOP_BUILD)/final.spef: $(TOP_BUILD)/finish.stamp
	env $(TOP_ENV) $(call top_timed,finish) $(OPENROAD) -exit -no_init -log $(TOP_BUILD)/finish.log \
		flow/top/finish.tcl
	cp $(TOP_BUILD)/final_summary.txt runs/$(TOP)_final.txt
	env $(TOP_ENV) $(OPENROAD) -python -exit flow/route_picture.py $(TOP_BUILD)/final.odb runs/$(TOP)_route.png

# GDS
# The slice's own GDS goes in as the awb_slice cell.
$(TOP_BUILD)/gds.stamp: $(TOP_BUILD)/final.def $(SLICE_BUILD)/final.gds $(SLICE_VIEWS)/awb_slice.lef FORCE
	@$(FLOW_STAMP) $@ $(TOP_BUILD)/final.def $(SLICE_BUILD)/final.gds $(SLICE_VIEWS)/awb_slice.lef \
		flow/gds_stream.py flow/top/gds.py

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/gds.stamp
	$(call top_timed,gds) klayout -b -r flow/top/gds.py -rd source=$(TOP_BUILD)/final.def -rd target=$@ \
		-rd design=$(TOP) -rd block=$(SLICE_BUILD)/final.gds -rd block_lef=$(SLICE_VIEWS)/awb_slice.lef \
		> $(TOP_BUILD)/gds.log
