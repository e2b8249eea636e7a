set corner $::env(CORNER_NAME)
switch $corner {
  slow { set library_corner SS }
  fast { set library_corner FF }
  default { error "unknown corner $corner" }
}

# LIBRARIES
# One corner a session, so that no clock latency mixes two corners.
set library_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $library_dir/asap7sc7p5t_${group}_${vt}_${library_corner}_nldm_2*]] 0]
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
  read_liberty $library_dir/$macro.lib
}

# DESIGN
# The stage's own SDC names the slow library in set_driving_cell, so the
# flow's constraints are read instead, as after the tree.
read_db $::env(STAGE_ODB)
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
if {[file exists $::env(STAGE_SPEF)]} {
  read_spef $::env(STAGE_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  if {[catch {estimate_parasitics -global_routing}]} {
    estimate_parasitics -placement
  }
}

# SLACK
puts "timing at the $corner corner ($library_corner) of $::env(STAGE_ODB)"
foreach {side path_delay} {setup max hold min} {
  with_output_to_variable worst {report_worst_slack -$path_delay -digits 1}
  with_output_to_variable total {report_tns -$path_delay -digits 1}
  set worst [lindex [split [string trim $worst] "\n"] end]
  set total [lindex [split [string trim $total] "\n"] end]
  puts "  $side: $worst, $total"
  report_checks -path_delay $path_delay -format end -group_path_count 1 -digits 1
}
report_clock_skew -digits 1
