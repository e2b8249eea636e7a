proc fail {message} {
  puts stderr "trace_chains: $message"
  exit 1
}

foreach name {NETLIST TOP OUT} {
  if {![info exists env($name)]} {
    fail "$name is not set"
  }
}
set chains 36
set max_length 1000

# LIBRARIES
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*]] 0]
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
  read_liberty $lib_dir/$macro.lib
}
if {[catch {read_verilog $env(NETLIST)} message]} {
  fail "cannot read $env(NETLIST): $message"
}
if {![link_design $env(TOP)]} {
  fail "cannot link $env(TOP)"
}

# NEXT STAGE
# The scan input or scan output port that a net reaches through buffers and
# inverters and the scan_enable gate at scan_out, as {kind object inversions}. Other ports on the way are
# functional outputs of the same flop. A lockup latch passes the data
# without a stage of its own.
proc next_stage {net chain} {
  set found {}
  set pending [list [list $net 0]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net inversions
    set pending [lrange $pending 1 end]
    foreach port [get_ports -quiet -of_objects $net] {
      if {[string match "scan_out\\\[*" [get_full_name $port]]} {
        lappend found [list port $port $inversions]
      }
    }
    foreach pin [get_pins -quiet -of_objects $net -filter direction==input] {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      set pin_name [get_property $pin lib_pin_name]
      set library_cell [get_lib_cells */$master]
      if {[regexp {^SDF} $master] && $pin_name eq "SI"} {
        lappend found [list flop $cell $inversions]
      } elseif {[regexp {^(DLL|DHL)} $master] && $pin_name eq "D"} {
        lappend pending [list [get_nets -of_objects [get_pins -of_objects $cell -filter direction==output]] $inversions]
      } elseif {[string match "scan_out_gate_*" [get_full_name $cell]] && $pin_name eq "A"} {
        # The gate ahead of each scan_out port passes A while scan_enable
        # is 1, as in the shift simulation.
        lappend pending [list [get_nets -of_objects [get_pins -of_objects $cell -filter direction==output]] $inversions]
      } elseif {[get_property $library_cell is_buffer]} {
        lappend pending [list [get_nets -of_objects [get_pins -of_objects $cell -filter direction==output]] $inversions]
      } elseif {[get_property $library_cell is_inverter]} {
        lappend pending [list [get_nets -of_objects [get_pins -of_objects $cell -filter direction==output]] [expr {$inversions + 1}]]
      }
    }
  }
  if {[llength $found] != 1} {
    set names {}
    foreach stage $found {
      lappend names [get_full_name [lindex $stage 1]]
    }
    fail "chain $chain: [llength $found] next stages after [get_full_name $net]: $names"
  }
  return [lindex $found 0]
}

# CHAINS
# Every scan flop's QN inverts, so a chain inverts once a flop and once an
# inverter. The latency counts the shifts from a bit driven a quarter period
# after a rising edge to its sample at the same point of a later period. A
# falling-edge flop (SDFL) takes its bit half a period after the edge before.
set on_chain [dict create]
set handle [open $env(OUT) w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [get_ports -quiet "scan_in\[$chain\]"]
  if {$port eq ""} {
    fail "no port scan_in\[$chain\]"
  }
  set net [get_nets -quiet "scan_in\[$chain\]"]
  if {$net eq ""} {
    fail "scan_in\[$chain\] is not connected"
  }
  set length 0
  set falling 0
  set inversions 0
  set quarter 1
  while {1} {
    lassign [next_stage $net $chain] kind object path_inversions
    incr inversions $path_inversions
    if {$kind eq "port"} {
      set end [get_full_name $object]
      break
    }
    set name [get_full_name $object]
    if {[dict exists $on_chain $name]} {
      fail "chain $chain: $name is already on chain [dict get $on_chain $name]"
    }
    dict set on_chain $name $chain
    incr length
    incr inversions
    if {[string match SDFL* [get_property $object ref_name]]} {
      incr falling
      set quarter [expr {$quarter < 2 ? 2 : (($quarter - 2) / 4 + 1) * 4 + 2}]
    } else {
      set quarter [expr {($quarter / 4 + 1) * 4}]
    }
    if {$length > $max_length} {
      fail "chain $chain: longer than $max_length flops"
    }
    set net [get_nets -of_objects [get_pins -of_objects $object -filter "lib_pin_name==QN"]]
  }
  if {$end ne "scan_out\[$chain\]"} {
    fail "chain $chain: scan_in\[$chain\] reaches $end"
  }
  if {$length == 0} {
    fail "chain $chain: no scan flop"
  }
  set latency [expr {($quarter - 1 + 3) / 4}]
  puts $handle "$chain $length [expr {$inversions % 2}] $latency"
  puts [format "chain %2d: %4d flops (%d on the falling edge), %s, %d shifts" $chain $length \
    $falling [expr {$inversions % 2 ? "inverted" : "true"}] $latency]
}
close $handle

set scan_flops [llength [get_cells -quiet -hierarchical -filter "ref_name=~SDF*"]]
puts "trace_chains: [dict size $on_chain] of $scan_flops scan flops on $chains chains"
