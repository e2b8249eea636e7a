set block [ord::get_db_block]
set db [ord::get_db]
set core_chains 35
set ring_chain 35
set max_length 1000
set enable_group 40

# CLOCK DOMAINS
# A flop's clock is traced back through buffers, inverters and clock gates to
# the clock mux (core_clk) or to a port.
proc clock_source {net} {
  global clock_source_of
  set start [$net getName]
  if {[info exists clock_source_of($start)]} {
    return $clock_source_of($start)
  }
  set source ""
  for {set depth 0} {$depth < 64 && $source eq ""} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set source "port:[$bterm getName]"
      }
    }
    if {$source ne ""} {
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      set source "undriven"
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^u_clock_mux[./]} [string map {\\ ""} [$inst getName]]]} {
      set source "core_clk"
    } elseif {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      set source "cell:[$inst getName]"
    }
  }
  set clock_source_of($start) $source
  return $source
}

set core_flops {}
set ring_flops {}
set strays {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    continue
  }
  set source [clock_source [[$inst findITerm CLK] getNet]]
  set location [$inst getLocation]
  set entry [list $inst [lindex $location 0] [lindex $location 1]]
  if {$source eq "core_clk"} {
    lappend core_flops $entry
  } elseif {$source eq "port:ring_clk"} {
    lappend ring_flops $entry
  } else {
    lappend strays "[$inst getName] ($source)"
  }
}
if {[llength $strays] > 0} {
  foreach stray [lrange $strays 0 19] {
    utl::warn FLW 930 "  scan flop on no known clock: $stray"
  }
  utl::error FLW 931 "[llength $strays] scan flops are clocked by neither core_clk nor ring_clk"
}

# CHAIN ORDER
# A chain runs up the west half of its strip and down the east half, so both
# of its ends lie at the south edge beside its scan ports.
proc strip_order {entries} {
  set by_x [lsort -integer -index 1 $entries]
  set half [expr {[llength $by_x] / 2}]
  set up [lsort -integer -increasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  set ordered [concat $up $down]

  # Falling-edge flops lead, so that each element is a whole stage.
  set falling {}
  set rising {}
  foreach entry $ordered {
    if {[regexp {^SDFL} [[[lindex $entry 0] getMaster] getName]]} {
      lappend falling [lindex $entry 0]
    } else {
      lappend rising [lindex $entry 0]
    }
  }
  set chain [concat $falling $rising]

  # A synchronizer's first stage may not end a chain.
  set last [expr {[llength $chain] - 1}]
  set index $last
  while {$index > 0 && [regexp {sync[^./]*[./]stage1} [string map {\\ ""} [[lindex $chain $index] getName]]]} {
    incr index -1
  }
  if {$index != $last} {
    set moved [lindex $chain $index]
    set chain [lreplace $chain $index $index]
    lappend chain $moved
  }
  return $chain
}

set chains {}
set core_flops [lsort -integer -index 1 $core_flops]
set total [llength $core_flops]
set first 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set next [expr {($chain + 1) * $total / $core_chains}]
  lappend chains [strip_order [lrange $core_flops $first [expr {$next - 1}]]]
  set first $next
}
lappend chains [strip_order $ring_flops]

# STITCHING
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 932 "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

set lib_buffer [$db findMaster BUFx2_ASAP7_75t_L]
set lib_inverter [$db findMaster INVx2_ASAP7_75t_L]
set lib_and [$db findMaster AND2x2_ASAP7_75t_L]
set enable_port_net [port_net scan_enable]
set chain_file [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $chain_file "chain\tposition\tinstance\tinverted"

for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set flops [lindex $chains $chain]
  set length [llength $flops]
  if {$length > $max_length} {
    utl::error FLW 933 "scan chain $chain has $length flops, more than $max_length"
  }

  set previous [port_net "scan_in\[$chain\]"]
  set position 0
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
    puts $chain_file "$chain\t$position\t[$inst getName]\t[expr {$position % 2}]"
    incr position
  }

  # SDFH has only QN, so each stage inverts. An odd chain ends on an inverter
  # and an even one on a buffer, so scan_out repeats scan_in after $length
  # shifts. An AND gate with scan_enable follows, so that scan_out stays at
  # 0 outside shift, where the last flop holds functional data that no reset
  # clears. scan_enable already has the shift mode's bounds in every SDC,
  # where test_mode would add a port-to-port path.
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$bterm getNet]
  $bterm disconnect
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set loads 0
    set ties {}
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^TIE} [[[$iterm getInst] getMaster] getName]]} {
        lappend ties [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $old_net
    }
  }
  set driver_master [expr {$length % 2 ? $lib_inverter : $lib_buffer}]
  set driver [odb::dbInst_create $block $driver_master "scan_out_driver_$chain"]
  set driver_net [odb::dbNet_create $block "scan_out_chain_$chain"]
  [$driver findITerm A] connect $previous
  [$driver findITerm Y] connect $driver_net
  set gate [odb::dbInst_create $block $lib_and "scan_out_gate_$chain"]
  set gate_net [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm A] connect $driver_net
  [$gate findITerm B] connect $enable_port_net
  [$gate findITerm Y] connect $gate_net

  # A port buffer after the gate, as at every other output
  set port_buffer [odb::dbInst_create $block $lib_buffer "scan_out_buffer_$chain"]
  set out_net [odb::dbNet_create $block "scan_out_port_$chain"]
  [$port_buffer findITerm A] connect $gate_net
  [$port_buffer findITerm Y] connect $out_net
  $bterm connect $out_net
  set last_location [[lindex $flops end] getLocation]
  foreach inst [list $driver $gate $port_buffer] {
    $inst setLocation {*}$last_location
    $inst setPlacementStatus PLACED
  }
  utl::info FLW 934 "scan chain $chain: $length flops, [expr {$length % 2 ? "inverter" : "buffer"}] at scan_out"
}
close $chain_file

# SCAN ENABLE TREE
# One leaf buffer for every $enable_group flops along a chain and one branch
# buffer for each chain; the port drives the branches.
set enable_net [port_net scan_enable]
set lib_leaf [$db findMaster BUFx4_ASAP7_75t_L]
set lib_branch [$db findMaster BUFx8_ASAP7_75t_L]
set leaves 0

proc centre {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [$inst getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set flops [lindex $chains $chain]
  set branch [odb::dbInst_create $block $lib_branch "scan_enable_branch_$chain"]
  set branch_net [odb::dbNet_create $block "scan_enable_branch_net_$chain"]
  [$branch findITerm A] connect $enable_net
  [$branch findITerm Y] connect $branch_net
  $branch setLocation {*}[centre $flops]
  $branch setPlacementStatus PLACED

  for {set first 0} {$first < [llength $flops]} {incr first $enable_group} {
    set group [lrange $flops $first [expr {$first + $enable_group - 1}]]
    set leaf [odb::dbInst_create $block $lib_leaf "scan_enable_leaf_${chain}_$leaves"]
    set leaf_net [odb::dbNet_create $block "scan_enable_leaf_net_${chain}_$leaves"]
    [$leaf findITerm A] connect $branch_net
    [$leaf findITerm Y] connect $leaf_net
    $leaf setLocation {*}[centre $group]
    $leaf setPlacementStatus PLACED
    foreach inst $group {
      [$inst findITerm SE] connect $leaf_net
    }
    incr leaves
  }
}
utl::info FLW 935 "scan enable: [llength $chains] branch and $leaves leaf buffers"

global_connect
