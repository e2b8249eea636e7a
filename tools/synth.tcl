lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set lib_dir $::env(ASAP7_LIB_DIR)

# LIBRARIES
# LVT is read first, so it sets the units and is the default flavor. SLVT may
# take late paths, RVT only gives the port driver of the constraints. The
# macros come last because their views count in ns.
foreach flavor {LVT SLVT RVT} {
  read_liberty [lsort [glob $lib_dir/asap7sc7p5t_*_${flavor}_SS_nldm_2*.lib*]]
}
read_liberty [list $lib_dir/fakeram_256x128.lib $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_256x32.lib]

# CELLS
# The layout swaps every DFFHQN and DFFLQN for its SDFH or SDFL twin, so no
# flop without a scan twin may appear. Flops stay LVT, and the clock gates are
# only those that the RTL places.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  *_ASAP7_75t_R
  SDF* ICG* DHL* DLL* DFFHQx4* DFFLQx4*
  DFF*_ASAP7_75t_SL
}

# REGISTERS
# Every register of the RTL keeps its name and its polarity, for the
# equivalence and RTL checks that pair registers by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# BUILD
set_thread_count 8
read_rtl -top woodrush_psd {*}$rtl_files

# With SYNTH_BY_UNIT the same build groups its cells into the RTL's modules,
# for a cell count by unit. Its netlist is not used.
if {[info exists ::env(SYNTH_BY_UNIT)]} {
  set_keep_hierarchy -all -across
}
read_sdc -read_dir /opt/signoff $sdc_file

# Synthesis aims 120 ps inside the core period, which placement, the scan
# flops and the tree's skew take back.
set_clock_uncertainty -setup 150 [get_clocks core_clk]
synthesize -stages $out_dir/stages

# RESULTS
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/woodrush_psd.v
