# SCAN CHAIN ORDER BY CLOCK LEAF
# Sourced after the clock tree is built and before hold repair. The chains
# were stitched by location before the tree existed, so neighbours in a chain
# often hang on different leaf buffers, and each such shift path then needs
# hold buffers for the skew between the two leaves. Here each chain keeps its
# flops, and only their order changes: the flops of one leaf net follow each
# other, in the order the stitch gave them, and the leaf groups follow each
# other in the order of their mean position in the chain. Hold buffers are
# then needed only where a chain passes from one leaf to the next.
#
# The chain's length, and so the inverter or buffer at its scan output, stays
# as it was. Falling-edge flops still lead, and a synchronizer's first stage
# still never ends a chain.

set block [ord::get_db_block]

proc reorder_fail {message} {
  utl::error FLW 950 "scan reorder: $message"
}

# The flop whose SI pin a net reaches, or the scan output driver. Placement
# repair may have put buffers on the way, which are followed and noted.
proc chain_successor {net} {
  global chain_buffers
  set next ""
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
    set deeper {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set found ""
        if {[regexp {^SDF[HL]x} $master] && [[$iterm getMTerm] getName] eq "SI"} {
          set found [list flop $inst]
        } elseif {[regexp {^scan_out_driver_} [$inst getName]]} {
          set found [list out $inst]
        } elseif {[regexp {^BUF} $master]} {
          dict set chain_buffers [$inst getName] 1
          lappend deeper [[$inst findITerm Y] getNet]
        }
        if {$found ne ""} {
          if {$next ne ""} {
            reorder_fail "net [$net getName] reaches two scan inputs"
          }
          set next $found
        }
      }
    }
    set nets $deeper
  }
  return $next
}

set chain_buffers [dict create]
set chain_file [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $chain_file "chain\tposition\tinstance\tinverted"
set reorder_chain 0
set moved_links 0
set leaf_links_before 0
set leaf_links_after 0
while {1} {
  set bterm [$block findBTerm "scan_in\[$reorder_chain\]"]
  if {$bterm eq "NULL"} {
    break
  }
  set in_net [$bterm getNet]
  if {$in_net eq "NULL"} {
    reorder_fail "scan_in\[$reorder_chain\] is not connected"
  }
  set port_loads [$in_net getITerms]
  if {[llength $port_loads] == 1 && [regexp {^BUF} [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
    set in_net [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]
  }

  # Trace the chain as stitched.
  set flops {}
  set net $in_net
  set out_driver ""
  while {$out_driver eq ""} {
    set next [chain_successor $net]
    if {$next eq ""} {
      reorder_fail "chain $reorder_chain ends on net [$net getName] without its scan output driver"
    }
    lassign $next kind inst
    if {$kind eq "out"} {
      set out_driver $inst
    } else {
      lappend flops $inst
      set net [[$inst findITerm QN] getNet]
      if {[llength $flops] > 1000} {
        reorder_fail "chain $reorder_chain is longer than 1,000 flops"
      }
    }
  }

  # Group by leaf clock net, keeping falling-edge flops ahead.
  set groups [dict create]
  set falling {}
  set index 0
  foreach inst $flops {
    if {[regexp {^SDFL} [[$inst getMaster] getName]]} {
      lappend falling $inst
    } else {
      set leaf [[[$inst findITerm CLK] getNet] getName]
      dict lappend groups $leaf [list $index $inst]
    }
    incr index
  }
  set ranked {}
  dict for {leaf members} $groups {
    set sum 0
    foreach member $members {
      incr sum [lindex $member 0]
    }
    lappend ranked [list [expr {double($sum) / [llength $members]}] $members]
  }
  set order $falling
  foreach group [lsort -real -index 0 $ranked] {
    foreach member [lindex $group 1] {
      lappend order [lindex $member 1]
    }
  }

  # A synchronizer's first stage may not end a chain.
  set last [expr {[llength $order] - 1}]
  set index $last
  while {$index > 0 && [regexp {sync[^./]*[./]stage1} [string map {\\ ""} [[lindex $order $index] getName]]]} {
    incr index -1
  }
  if {$index != $last} {
    set moved [lindex $order $index]
    set order [lreplace $order $index $index]
    lappend order $moved
  }
  if {[llength $order] != [llength $flops]} {
    reorder_fail "chain $reorder_chain lost flops in the reorder"
  }

  # Count leaf changes along the chain, before and after.
  foreach {list_name counter} {flops leaf_links_before order leaf_links_after} {
    set previous_leaf ""
    foreach inst [set $list_name] {
      set leaf [[[$inst findITerm CLK] getNet] getName]
      if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
        incr $counter
      }
      set previous_leaf $leaf
    }
  }

  # Restitch: each SI pin and the scan output driver take their new driver.
  set previous $in_net
  set position 0
  foreach inst $order {
    puts $chain_file "$reorder_chain\t$position\t[$inst getName]\t[expr {$position % 2}]"
    incr position
    set si [$inst findITerm SI]
    if {[$si getNet] ne $previous} {
      $si disconnect
      $si connect $previous
      incr moved_links
    }
    set previous [[$inst findITerm QN] getNet]
  }
  set driver_input [$out_driver findITerm A]
  if {[$driver_input getNet] ne $previous} {
    $driver_input disconnect
    $driver_input connect $previous
    lassign [[lindex $order end] getLocation] last_x last_y
    $out_driver setLocation $last_x $last_y
  }
  incr reorder_chain
}
close $chain_file
if {$reorder_chain == 0} {
  reorder_fail "no scan chain found"
}

# Buffers that now drive nothing go, and so do those that only fed them.
set removed_buffers 0
set again 1
while {$again} {
  set again 0
  dict for {name unused} $chain_buffers {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && ([llength [$output getBTerms]] > 0 || [llength [$output getITerms]] > 1)} {
      continue
    }
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr removed_buffers
    set again 1
  }
}
utl::info FLW 951 "scan reorder: $reorder_chain chains, $moved_links scan inputs moved, leaf changes along the chains $leaf_links_before before and $leaf_links_after after, $removed_buffers unused buffers removed"
