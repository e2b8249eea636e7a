# CLOCK WIRE ESTIMATE
# The tree is routed on M5 and above, whose resistance is under half that of
# the platform's blended clock wire.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock [get_clocks core_clk]
set register_pins {}
foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
  if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    lappend register_pins $pin
  }
}
if {[llength $register_pins] == 0} {
  utl::error FLW 940 "no register clock pin on core_clk"
}

# MACRO CLOCK PINS
# The SRAM clock pins are taken off the clock now and hung on their read
# registers' leaf nets after the tree is built. Left on, they get a tree of
# their own that clocks them well ahead of those registers.
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {[llength $pin] == 1 && [get_property $pin is_register_clock]} {
      lappend ::macro_clock_pins $iterm
      $iterm disconnect
      utl::info FLW 941 "clock pin [get_full_name $pin] taken off the clock for the tree"
    }
  }
}

# CLOCK GATE COPIES
# Each insert queue beat has one clock gate for its 505 flops, spread over
# a large part of the die. Behind a single gate the tree needs four more levels
# than the free registers, and the whole tree is balanced to that depth. Each
# gate with more than 32 registers is therefore copied, one copy for each
# group of at most 16 registers, split by halves along the longer side, so
# that every copy drives its registers as a leaf buffer would. Each copy goes
# to its group's centroid and shares the gate's clock, enable and test enable
# nets.
proc split_by_location {sinks size} {
  if {[llength $sinks] <= $size} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set keyed {}
  foreach sink $sinks x $xs y $ys {
    lappend keyed [list [expr {$span_x >= $span_y ? $x : $y}] $sink]
  }
  set sorted {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $entry 1]
  }
  set half [expr {([llength $sorted] + 1) / 2}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $size] \
            [split_by_location [lrange $sorted $half end] $size]]
}

set gate_copies 0
foreach gate [$block getInsts] {
  if {![regexp {^ICG} [[$gate getMaster] getName]]} {
    continue
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  if {$gated_net eq "NULL"} {
    continue
  }
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] <= 32} {
    continue
  }
  set groups [split_by_location $sinks 16]
  set index 0
  foreach group $groups {
    set x_sum 0
    set y_sum 0
    foreach sink $group {
      lassign [[$sink getInst] getLocation] x y
      incr x_sum $x
      incr y_sum $y
    }
    set x [expr {$x_sum / [llength $group]}]
    set y [expr {$y_sum / [llength $group]}]
    if {$index == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$index"]
      foreach pin {CLK ENA SE} {
        set net [[$gate findITerm $pin] getNet]
        if {$net ne "NULL"} {
          [$copy findITerm $pin] connect $net
        }
      }
      set copy_net [odb::dbNet_create $block "[$gated_net getName]_copy$index"]
      $copy_net setSigType CLOCK
      [$copy findITerm GCLK] connect $copy_net
      foreach sink $group {
        $sink disconnect
        $sink connect $copy_net
      }
      incr gate_copies
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr index
  }
}
utl::info FLW 943 "$gate_copies clock gate copies added"
