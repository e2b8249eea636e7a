# START
# Release 1.0's routed database, its constraints and both corners' libraries
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_ODB)
read_sdc $::env(ECO_START_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_thread_count $::env(NUM_CORES)

set db [ord::get_db]
set block [ord::get_db_block]
set start_instances [llength [$block getInsts]]

# Unchanged cells are locked for the placement below, each with its status
# kept so that it can be given back.
set start_status [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}

# REGISTERS
# A flop keeps its RTL name, with the bracket escapes and the suffix that
# synthesis gives each kind of flop. Every flop of the netlist has an
# inverted output only, so each state bit is read as its complement.
set registers [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^(.*)\$_[A-Z0-9]+_[A-Z0-9]*_?$} $name -> register]} {
    dict set registers $register $inst
  }
}

proc register_inst {register} {
  if {![dict exists $::registers $register]} {
    utl::error FLW 950 "register $register not found"
  }
  return [dict get $::registers $register]
}

proc register_inverted {register} {
  set net [[[register_inst $register] findITerm QN] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 951 "register $register drives no net"
  }
  dict set ::changed_nets [$net getName] $net
  return $net
}

# GATES
# Every new cell and net is named eco1_*, so that the frozen check can list
# them. A new cell starts at the mean location of the cells that drive its
# inputs, and the detailed placer then moves it to the nearest free site.
set eco_cells {}
set changed_nets [dict create]
set planned [dict create]

proc add_gate {name master pins} {
  set lib_master [$::db findMaster $master]
  if {$lib_master eq "NULL"} {
    utl::error FLW 952 "no master $master"
  }
  set inst [odb::dbInst_create $::block $lib_master eco1_$name]
  set output_net [odb::dbNet_create $::block eco1_${name}_y]
  set x 0
  set y 0
  set drivers 0
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set driver_name [[$driver getInst] getName]
    if {[dict exists $::planned $driver_name]} {
      lassign [dict get $::planned $driver_name] driver_x driver_y
    } else {
      lassign [[$driver getInst] getLocation] driver_x driver_y
    }
    set x [expr {$x + $driver_x}]
    set y [expr {$y + $driver_y}]
    incr drivers
  }
  [$inst findITerm Y] connect $output_net
  if {$drivers > 0} {
    set x [expr {$x / $drivers}]
    set y [expr {$y / $drivers}]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict set ::planned [$inst getName] [list $x $y]
  lappend ::eco_cells $inst
  return $output_net
}

# ROUTER STATE
# The global router tracks the edits from here on, and routes only the
# nets they touch when the increment ends.
source $::env(FLOW_DIR)/route_layers.tcl
global_route -start_incremental

# CURRENT FETCH
# Stage 3 takes the fetch fields from the tag table's record on a first beat
# and from the walker's stage-4 copy on later beats. Field positions follow
# the packed records: the tag record holds entry at 20:16 and generation at
# 15:13, the walker's fetch record entry at 33:29, generation at 28:26 and
# stale at 25. The match array has 16 entries, so the entry's upper bit is
# not read.
set tag_record u_list_tracker.u_tag_table.record
set fetch_record u_list_tracker.u_chain_walker.info4
# The first-beat flag already drives a path that leaves 55 ps, so it takes
# one new load and the selects are driven from the new inverters.
set first [add_gate first INVx1_ASAP7_75t_L \
  [list A [register_inverted u_list_tracker.u_chain_walker.beat3_first]]]
set first_inverted [add_gate first_inverted INVx1_ASAP7_75t_L [list A $first]]

set fields {}
for {set bit 0} {$bit < 4} {incr bit} {
  lappend fields entry$bit "$tag_record\[[expr {16 + $bit}]\]" "$fetch_record\[[expr {29 + $bit}]\]"
}
for {set bit 0} {$bit < 3} {incr bit} {
  lappend fields generation$bit "$tag_record\[[expr {13 + $bit}]\]" "$fetch_record\[[expr {26 + $bit}]\]"
}
lappend fields stale u_list_tracker.u_tag_table.record_stale "$fetch_record\[25\]"

set current_inverted [dict create]
foreach {field record_bit fetch_bit} $fields {
  dict set current_inverted $field [add_gate current_$field AO22x1_ASAP7_75t_L [list \
    A1 $first A2 [register_inverted $record_bit] \
    B1 $first_inverted B2 [register_inverted $fetch_bit]]]
}

# ENTRY DECODE
# One line for each of the 16 entries, from two decoded pairs of index bits
set index_bits {}
for {set bit 0} {$bit < 4} {incr bit} {
  set inverted [dict get $current_inverted entry$bit]
  set true [add_gate entry$bit INVx1_ASAP7_75t_L [list A $inverted]]
  lappend index_bits [list $inverted $true]
}

set low {}
set high {}
for {set value 0} {$value < 4} {incr value} {
  set bit0 [expr {$value & 1}]
  set bit1 [expr {($value >> 1) & 1}]
  lappend low [add_gate low$value AND2x2_ASAP7_75t_L [list \
    A [lindex $index_bits 0 $bit0] B [lindex $index_bits 1 $bit1]]]
  lappend high [add_gate high$value AND2x2_ASAP7_75t_L [list \
    A [lindex $index_bits 2 $bit0] B [lindex $index_bits 3 $bit1]]]
}

set lines {}
for {set entry 0} {$entry < 16} {incr entry} {
  lappend lines [add_gate line$entry AND2x2_ASAP7_75t_L [list \
    A [lindex $low [expr {$entry & 3}]] B [lindex $high [expr {$entry >> 2}]]]]
}

# ENTRY READ
# Valid flag and generation of the decoded entry, both inverted
set entry_state u_list_tracker.u_match_array.gen_entry
set read_inverted [dict create]
foreach field {valid generation[0] generation[1] generation[2]} {
  set label [string map {[ "" ] ""} $field]
  set pairs {}
  for {set pair 0} {$pair < 8} {incr pair} {
    set even [expr {2 * $pair}]
    set odd [expr {2 * $pair + 1}]
    lappend pairs [add_gate read_${label}_pair$pair AO22x1_ASAP7_75t_L [list \
      A1 [lindex $lines $even] A2 [register_inverted "$entry_state\[$even\].$field"] \
      B1 [lindex $lines $odd] B2 [register_inverted "$entry_state\[$odd\].$field"]]]
  }
  set quads {}
  for {set quad 0} {$quad < 2} {incr quad} {
    lappend quads [add_gate read_${label}_quad$quad OR4x1_ASAP7_75t_L [list \
      A [lindex $pairs [expr {4 * $quad}]] B [lindex $pairs [expr {4 * $quad + 1}]] \
      C [lindex $pairs [expr {4 * $quad + 2}]] D [lindex $pairs [expr {4 * $quad + 3}]]]]
  }
  dict set read_inverted $label [add_gate read_$label OR2x2_ASAP7_75t_L [list \
    A [lindex $quads 0] B [lindex $quads 1]]]
}

# LIVE ENTRY
# Valid, of the fetch's generation, and not marked stale by the tag table
set same {}
for {set bit 0} {$bit < 3} {incr bit} {
  lappend same [add_gate same_generation$bit XNOR2x1_ASAP7_75t_L [list \
    A [dict get $read_inverted generation$bit] B [dict get $current_inverted generation$bit]]]
}
set valid [add_gate valid INVx1_ASAP7_75t_L [list A [dict get $read_inverted valid]]]
set live [add_gate live AND5x1_ASAP7_75t_L [list \
  A $valid B [lindex $same 0] C [lindex $same 1] D [lindex $same 2] \
  E [dict get $current_inverted stale]]]

# READ GATE
# The table read flag of stage 4 now also needs the live entry.
set read_flag [register_inst u_list_tracker.u_chain_walker.next_read]
set read_input [$read_flag findITerm D]
set read_next [$read_input getNet]
dict set changed_nets [$read_next getName] $read_next
$read_input disconnect
set gated [add_gate read_gate AND2x2_ASAP7_75t_L [list A $read_next B $live]]
$read_input connect $gated

set added [llength $eco_cells]
utl::info FLW 953 "ECO 1: $added cells added, [dict size $changed_nets] existing nets take new pins"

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
utl::info FLW 954 "ECO 1: largest move from a planned location [expr {$moved / double([$block getDbUnitsPerMicron])}] um"

# GLOBAL ROUTE
# Wires go only on the new nets and on the nets whose pins changed.
foreach net [dict values $changed_nets] {
  odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco1_congestion.rpt

# TIMING AT GLOBAL ROUTE
# The new paths end at the table read flag. A repair runs only if that flag
# or a register read by the new cells misses the flow's margins, and then it
# may change only the new cells and nets.
estimate_parasitics -global_routing
set read_pin [get_pins -of_objects [get_cells [$read_flag getName]] -filter "name == D"]
set setup_slack [get_property $read_pin slack_max]
set hold_slack [get_property $read_pin slack_min]
utl::info FLW 955 "ECO 1: table read flag setup slack $setup_slack, hold slack $hold_slack"
report_checks -path_delay max -to $read_pin -format full_clock_expanded -digits 1
report_checks -path_delay min -to $read_pin -format full_clock_expanded -digits 1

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
  utl::info FLW 956 "ECO 1: repair round on the new cells"
  repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN)
  foreach inst [$block getInsts] {
    if {[lsearch -exact $eco_names [$inst getName]] < 0} {
      unset_dont_touch [get_cells [$inst getName]]
    }
  }
  detailed_placement
} else {
  utl::info FLW 957 "ECO 1: no repair, the new paths meet the margins"
}

# DETAILED ROUTE
detailed_route -output_drc $::env(REPORTS_DIR)/eco1_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/eco1_maze.log \
  -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5
if {![design_is_routed]} {
  utl::error FLW 958 "ECO 1: nets left unrouted"
}

# FILL
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# RESULT
# The flow's final report then writes the DEF, netlist and parasitics from
# this database.
utl::info FLW 959 "ECO 1: [llength [$block getInsts]] instances, [expr {[llength [$block getInsts]] - $start_instances}] more than at the start"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
