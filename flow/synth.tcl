yosys -import

set top $::env(DESIGN)
set out $::env(BUILD_DIR)
set period $::env(CLOCK_PERIOD_PS)
source $::env(FLOW_DIR)/synth_libraries.tcl

# READ
read_slang --top $top -D SYNTHESIS --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top $top

# GENERIC SYNTHESIS
# Macros and the ICG cells are Liberty black boxes, so they stay as instances.
synth -top $top -flatten -booth -extra-map +/choices/kogge-stone.v -noabc
opt -purge
yosys rename -wire {t:$_*DFF*}
chformal -remove

# FLOPS
dfflibmap {*}$liberty_args {*}$dont_use_args
opt

# GATES
setundef -zero
set constr [open $out/abc.constr w]
puts $constr "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constr "set_load 3.898"
close $constr
abc -script $::env(FLOW_DIR)/abc_delay.script -D $period -constr $out/abc.constr {*}$liberty_args {*}$dont_use_args
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# OUTPUT
check -assert -mapped
tee -o $out/synth_stat.txt stat {*}$liberty_args
tee -q -o $out/synth_stat.json stat -json {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
