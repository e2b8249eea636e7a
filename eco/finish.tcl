set added [llength $eco_cells]
utl::info FLW 953 "$eco_label: $added cells added, [dict size $changed_nets] existing nets take new pins"

# SUPPLIES
global_connect

# PLACEMENT
# Fill is taken out so that the new cells find room, every start cell is
# locked, and the detailed placer moves only the new cells.
remove_fillers
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} {
    $inst setPlacementStatus [dict get $start_status [$inst getName]]
  }
}
check_placement -verbose

set moved 0
foreach inst $eco_cells {
  lassign [dict get $planned [$inst getName]] x y
  lassign [$inst getLocation] placed_x placed_y
  set moved [expr {max($moved, abs($placed_x - $x) + abs($placed_y - $y))}]
}
utl::info FLW 954 "$eco_label: largest move from a planned location [expr {$moved / double([$block getDbUnitsPerMicron])}] um"

# GLOBAL ROUTE
# Wires go only on the new nets and on the nets whose pins changed.
foreach net [dict values $changed_nets] {
  odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/${eco_name}_congestion.rpt

# TIMING AT GLOBAL ROUTE
# A repair runs only if a pin that the ECO names (eco_timing_pins) misses the
# flow's margins, and then it may change only the new cells and nets.
estimate_parasitics -global_routing
set setup_slack 1e30
set hold_slack 1e30
foreach pin $eco_timing_pins {
  set setup_slack [expr {min($setup_slack, [get_property $pin slack_max])}]
  set hold_slack [expr {min($hold_slack, [get_property $pin slack_min])}]
}
utl::info FLW 955 "$eco_label: setup slack $setup_slack, hold slack $hold_slack at the new paths"
foreach pin $eco_report_pins {
  report_checks -path_delay max -through $pin -format full_clock_expanded -digits 1
  report_checks -path_delay min -through $pin -format full_clock_expanded -digits 1
}

if {$setup_slack < $::env(SETUP_SLACK_MARGIN) || $hold_slack < $::env(HOLD_SLACK_MARGIN)} {
  set eco_names {}
  foreach inst $eco_cells {
    lappend eco_names [$inst getName]
  }
  foreach inst [$block getInsts] {
    if {[lsearch -exact $eco_names [$inst getName]] < 0} {
      set_dont_touch [get_cells [$inst getName]]
    }
  }
  utl::info FLW 956 "$eco_label: repair round on the new cells"
  repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN)
  foreach inst [$block getInsts] {
    if {[lsearch -exact $eco_names [$inst getName]] < 0} {
      unset_dont_touch [get_cells [$inst getName]]
    }
  }
  detailed_placement
} else {
  utl::info FLW 957 "$eco_label: no repair, the new paths meet the margins"
}

# DETAILED ROUTE
detailed_route -output_drc $::env(REPORTS_DIR)/${eco_name}_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/${eco_name}_maze.log \
  -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5
if {![design_is_routed]} {
  utl::error FLW 958 "$eco_label: nets left unrouted"
}

# FILL
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# RESULT
# The flow's final report then writes the DEF, netlist and parasitics from
# this database.
utl::info FLW 959 "$eco_label: [llength [$block getInsts]] instances, [expr {[llength [$block getInsts]] - $start_instances}] more than at the start"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
