# CAPTURE PORTS
# The mux sits right behind the capture clock pins, so the buffer that the
# tree builder puts on a capture port only adds a stage ahead of the mux. Each
# port buffer that drives a clock gate's clock pin is taken out again.
set block [ord::get_db_block]
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set buffer [[lindex [$net getITerms] 0] getInst]
  if {![regexp {^BUF} [[$buffer getMaster] getName]]} {
    continue
  }
  foreach load [[[$buffer findITerm Y] getNet] getITerms] {
    if {[regexp {^ICG} [[[$load getInst] getMaster] getName]] && [[$load getMTerm] getName] eq "CLK"} {
      lappend port_buffers [$buffer getName]
      break
    }
  }
}
if {[llength $port_buffers] > 0} {
  utl::info FLW 945 "capture port buffers taken out: $port_buffers"
  remove_buffers $port_buffers
}

# SYNCHRONIZER CLOCK PINS
# The mux's enable synchronizers run on the capture clocks themselves, and
# the tree builder gives them a chain of buffers that matches the core tree.
# That cost the half-cycle path from each synchronizer into its clock gate
# 290 ps, and gave the gen5 timing model at SS a minimum period of 1,033 ps.
# They go back onto the capture ports through one buffer for each pair, and
# the chains are removed. Taken off
# before the tree instead, they changed the tree builder's core tree and its
# latest latency from 311 to 333 ps.
set synchronizers 0
foreach port {cap_g5_clk cap_g4_clk} {
  set port_net [[$block findBTerm $port] getNet]
  set clock_pins {}
  foreach inst [$block getInsts] {
    if {[regexp "^u_clock_mux\[./\]u_sync_g[string index $port 5]\[./\]stage" [string map {\\ ""} [$inst getName]]]} {
      set clock_pin [$inst findITerm CLK]
      $clock_pin disconnect
      $clock_pin connect $port_net
      lappend clock_pins [get_pins "[get_full_name [get_cells [$inst getName]]]/CLK"]
      incr synchronizers
    }
  }
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -load_pins $clock_pins \
    -buffer_name synchronizer_clock_$port -net_name synchronizer_clock_$port
}
if {$synchronizers != 4} {
  utl::error FLW 947 "expected 4 synchronizer flops on the capture clocks, found $synchronizers"
}
set removed 1
set chain_buffers 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^clkbuf_.*cap_g[45]_clk$} [$inst getName]] || ![regexp {^BUF} [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [llength [$output getITerms]] == 1} {
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      set removed 1
      incr chain_buffers
    }
  }
}
utl::info FLW 948 "$synchronizers synchronizer clock pins back on the capture ports, $chain_buffers chain buffers removed"

# UNGATED TREE
# Nets reached from the clock source through buffers and inverters alone. An
# SRAM must never hang behind a clock gate.
set source_pin [lindex [get_property [get_clocks core_clk] sources] 0]
set ungated [dict create]
set nets [list [[sta::sta_to_db_pin $source_pin] getNet]]
while {[llength $nets] > 0} {
  set next {}
  foreach net $nets {
    dict set ungated [$net getName] 1
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {![$load isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        set output_net [$output getNet]
        if {[$output isOutputSignal] && $output_net ne "NULL" && ![dict exists $ungated [$output_net getName]]} {
          lappend next $output_net
        }
      }
    }
  }
  set nets $next
}

# A register behind a clock gate counts by the free-running leaf net that
# clocks its gate, since the SRAM must not hang behind an enable.
proc ungated_clock_net {inst ungated} {
  set clock_iterm [$inst findITerm CLK]
  if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} {
    return ""
  }
  set net [$clock_iterm getNet]
  if {[dict exists $ungated [$net getName]]} {
    return $net
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [regexp {^ICG} [[[$driver getInst] getMaster] getName]]} {
    set gate_net [[[$driver getInst] findITerm CLK] getNet]
    if {$gate_net ne "NULL" && [dict exists $ungated [$gate_net getName]]} {
      set ::gate_leaf([$gate_net getName]) 1
      return $gate_net
    }
  }
  return ""
}

# MACRO CLOCK PINS
# Each SRAM hangs on the net above the leaf that clocks most of the registers
# its outputs feed through buffers and inverters, through a copy of that leaf's
# buffer beside its clock pin. A leaf buffer driving an SRAM pin of 25 fF as
# well as its registers would clock both late. An SRAM whose outputs reach no
# such register takes the leaf of the register nearest its clock pin, a gated
# one where there is any: the few free registers left sit on leaves of every
# depth, and one of them clocked an SRAM 80 ps before the latest register.
proc read_register_votes {macro ungated} {
  set votes [dict create]
  set nets {}
  foreach iterm [$macro getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  for {set depth 0} {$depth < 4 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set inst [$load getInst]
        set leaf [ungated_clock_net $inst $ungated]
        if {$leaf ne ""} {
          dict incr votes [$leaf getName]
        } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $votes
}

proc nearest_register_net {iterm ungated} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  set best ""
  set best_distance 1e30
  set best_gated 0
  foreach inst [[ord::get_db_block] getInsts] {
    set leaf [ungated_clock_net $inst $ungated]
    if {$leaf eq ""} {
      continue
    }
    set gated [info exists ::gate_leaf([$leaf getName])]
    lassign [$inst getLocation] register_x register_y
    set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
    if {($gated && !$best_gated) || ($gated == $best_gated && $distance < $best_distance)} {
      set best_distance $distance
      set best $leaf
      set best_gated $gated
    }
  }
  return $best
}

# An SRAM clock pin takes 25 fF. The leaf's own buffer size, BUFx4 on one
# leaf, took 59 ps there and made that SRAM the latest sink of the tree.
set macro_clock_buffer BUFx12f_ASAP7_75t_SL
foreach iterm $::macro_clock_pins {
  set macro [$iterm getInst]
  set votes [read_register_votes $macro $ungated]
  if {[dict size $votes] > 0} {
    set ranked [lsort -stride 2 -index 1 -integer -decreasing $votes]
    set leaf [$block findNet [lindex $ranked 0]]
    set reason "[lindex $ranked 1] read registers"
  } else {
    set leaf [nearest_register_net $iterm $ungated]
    set reason "the nearest ungated register"
  }
  if {$leaf eq ""} {
    utl::error FLW 944 "no ungated leaf net for [$macro getName]"
  }
  # Behind a gate the registers come one gate delay after their leaf, so the
  # SRAM's buffer goes on the leaf itself, not on the net above it.
  set leaf_buffer [[$leaf getFirstOutput] getInst]
  set upper_net [[$leaf_buffer findITerm A] getNet]
  set behind_gate [info exists ::gate_leaf([$leaf getName])]
  if {$behind_gate} {
    $iterm connect $leaf
  } else {
    $iterm connect $upper_net
  }
  lassign [$iterm getAvgXY] found pin_x pin_y
  set dbu [$block getDbUnitsPerMicron]
  set pin_name "[$macro getName]/[[$iterm getMTerm] getName]"
  insert_buffer -buffer_cell $macro_clock_buffer \
    -load_pins [get_pins $pin_name] -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
    -buffer_name macro_clock -net_name macro_clock
  utl::info FLW 943 "$pin_name [expr {$behind_gate ? "on" : "beside"}] [$leaf getName], the leaf of $reason"

  # The SRAM's buffer and its wire load the net above the leaf. Its driver,
  # often a BUFx4 with a few leaves, then took 50 ps and clocked the SRAM and
  # its read registers last in the whole tree, so it is sized up.
  set upper_driver [[$upper_net getFirstOutput] getInst]
  if {!$behind_gate && [regexp {^BUFx(4|8|12f)_ASAP7_75t_SL$} [[$upper_driver getMaster] getName]]} {
    replace_cell [get_cells [$upper_driver getName]] BUFx16f_ASAP7_75t_SL
  }
}

# SCAN ORDER
# The chains are put in clock-leaf order now that the leaves exist.
source [file join [file dirname [info script]] scan_reorder.tcl]

# CONSTRAINTS
# Port delays are set from the tree's mean arrival at the port registers, so
# the flow's constraints are read again now that the tree stands.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC_FILE)
set_propagated_clock [all_clocks]

# The reset's one-period bound starts at its input delay, which refers to the
# mean clock arrival at the port registers. In shift that arrival comes
# through scan_clk, 83 ps after the Gen5 one that these constraints
# use, and sign-off missed three reset endpoints in shift by 3 ps. Repair
# after the tree therefore holds the reset paths to 920 ps.
set_max_delay 920 -ignore_clock_latency -from [get_ports core_rst_n]
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# DESIGN REPAIR
# The reorder joins scan inputs straight to their new drivers, so slew and
# capacitance are repaired again before timing.
repair_design_helper

# TIMING REPAIR
# The kit's hold buffers (HB*) are freed for this repair alone, in LVT. The
# platform bars them with every *xp* cell, and without them hold repair takes
# about twice the cells.
unset_dont_use [get_lib_cells HB*_ASAP7_75t_L]
repair_timing_helper
set_dont_use [get_lib_cells HB*_ASAP7_75t_L]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
