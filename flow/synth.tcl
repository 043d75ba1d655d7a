# Yosys synthesis of fosston_vcs, run as: yosys -c flow/synth.tcl
yosys -import
source flow/setup.tcl

set rtl_files $::env(RTL_FILES)
set depth $::env(BANK_QUEUE_DEPTH)
set out $build_dir/1_synth.v

# Cells and macros as black boxes
set map_libs [concat [corner_libs L SS] $macro_libs]
foreach lib $map_libs { read_liberty -overwrite -setattr liberty_cell -lib $lib }

read_slang -D SYNTHESIS --top $design -G BANK_QUEUE_DEPTH=$depth --ignore-assertions {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

# Generic synthesis, flat
synth -flatten -top $design -noabc
opt -purge

# Registers keep their RTL names
splitnets
yosys rename -wire t:*DFF*

# Flip-flops: DFFHQN only, so that each has an SDFH twin for scan
set dont_use_args {}
foreach pattern $dont_use { lappend dont_use_args -dont_use $pattern }
dfflibmap -liberty [lindex [corner_libs L SS] end] {*}$dont_use_args
opt

setundef -zero

# Logic mapping for delay at the core period, LVT only
set constr $build_dir/abc.constr
set handle [open $constr w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle
set lib_args {}
foreach lib [corner_libs L SS] { lappend lib_args -liberty $lib }
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use_args -constr $constr -D $core_period

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_L A Y

# Reports and netlist
tee -o $report_dir/synth_check.txt check
set stat_args {}
foreach lib $map_libs { lappend stat_args -liberty $lib }
tee -o $report_dir/synth_stat.txt stat {*}$stat_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out
