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

# TREE ROOT
# The root buffer is placed at the registers' centroid, so the trunk from the
# mux on the west edge ends where the tree is balanced.
set x_sum 0.0
set y_sum 0.0
foreach pin $register_pins {
  set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
  set x_sum [expr {$x_sum + ([$box xMin] + [$box xMax]) / 2.0}]
  set y_sum [expr {$y_sum + ([$box yMin] + [$box yMax]) / 2.0}]
}
set count [llength $register_pins]
set root_x [expr {$x_sum / $count / $dbu}]
set root_y [expr {$y_sum / $count / $dbu}]

set source_pin [lindex [get_property $clock sources] 0]
set source_net [get_nets -of_objects $source_pin]
set root [insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) -net $source_net \
  -location [list $root_x $root_y] -buffer_name clock_root -net_name clock_root]
set_dont_touch $root
utl::info FLW 942 [format "tree root %s at %.2f %.2f um, centroid of %d registers" \
  [get_full_name $root] $root_x $root_y $count]
