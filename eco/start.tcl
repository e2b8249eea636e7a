# START
# The release's routed database, its constraints and both corners' libraries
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
# Every new cell and net is named after the ECO (eco1_*, eco2_*), so that
# the frozen check can list them. A new cell starts at the mean location of the cells that drive its
# inputs, and the detailed placer then moves it to the nearest free site.
set eco_cells {}
set changed_nets [dict create]
set planned [dict create]

proc add_gate {name master pins} {
  set lib_master [$::db findMaster $master]
  if {$lib_master eq "NULL"} {
    utl::error FLW 952 "no master $master"
  }
  set inst [odb::dbInst_create $::block $lib_master ${::eco_name}_$name]
  set output_net [odb::dbNet_create $::block ${::eco_name}_${name}_y]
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

