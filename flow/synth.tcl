# Synthesis

yosys -import

set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)
set flow_dir [file dirname [file normalize [info script]]]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set core_period 888.89

# Collect the slow-corner cell libraries
# The first threshold voltage gives the flops, tie cells and clock cells.
set threshold_voltages {LVT RVT SLVT}
set cell_libs {}
foreach vt $threshold_voltages {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    lappend cell_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
set flop_lib [lindex [glob $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib] 0]
set macro_libs {}
foreach macro {fakeregfile_128x64 fakeram_256x64 fakeram7_256x32} {
  lappend macro_libs $lib_dir/$macro.lib
}

# Read cells and macros as black boxes
foreach lib [concat $cell_libs $macro_libs] {
  read_liberty -lib -overwrite $lib
}

# Read the design
# The flow's clock_gate and clock_mux replace the behavioural wrappers.
set slang_args [list --top $design --keep-hierarchy --ignore-assertions]
foreach module [split [string trim $::env(BLACKBOXES)]] {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES) $flow_dir/cells/clock_gate.v $flow_dir/cells/clock_mux.v
setattr -unset init
hierarchy -check -top $design

# Keep the units that the floorplan finds by instance name
foreach module [split [string trim $::env(KEEP_MODULES)]] {
  select -assert-any $module $module\$*
  setattr -mod -set keep_hierarchy 1 $module $module\$*
}
select -clear

# Generic synthesis with fast adders
synth -top $design -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt_clean -purge

# Name every flop after its output
splitnets
yosys rename -wire t:*DFF*

# Map flops without DFFHQx4, which has no scan twin
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero

# Map logic for delay at the slow corner
set constraint_file $out_dir/abc.constr
set constraint [open $constraint_file w]
puts $constraint "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraint "set_load 3.898"
close $constraint
set lib_args {}
foreach lib $cell_libs {
  lappend lib_args -liberty $lib
}
abc -script $flow_dir/abc.script {*}$lib_args {*}$dont_use_args -constr $constraint_file -D $core_period

# Drop the default parameters that the reader puts on hardened blocks,
# whose netlist views take none
foreach module [split [string trim $::env(BLACKBOXES)]] {
  set cells [tee -q -s result.string dump t:$module]
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} $cells] {
    setparam -unset $name t:$module
  }
}

# Clean up and tie constants
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# Reports
tee -o $out_dir/reports/synth_check.txt check -assert -mapped
tee -o $out_dir/reports/synth_stat.txt stat {*}$lib_args {*}[concat {*}[lmap lib $macro_libs {list -liberty $lib}]]

write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
