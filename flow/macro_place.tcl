set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_right - $core_left}]
set core_middle [expr {($core_bottom + $core_top) / 2.0}]

# Macro corners snap to 0.432 um in x (8 sites, 9 M5 tracks) and 2.16 um in y
# (8 rows, 45 M4 tracks), so the left-edge M4 pins land on tracks and the rows
# are cut cleanly at the halo.
set x_step 0.432
set y_step 2.16
set middle_gap 18.0

proc snap_to {value origin step} {
  return [format %.3f [expr {$origin + round(($value - $origin) / $step) * $step}]]
}

proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [string map {\\ ""} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 901 "expected one macro matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

# MACRO COLUMNS
# Each entry: instance pattern, share of the core width at the column's west
# edge, orientation, and the macro's bottom edge.
set way [string map {/ {[./]}} {u_interval_table/u_way%d/u_macro$}]
set context_table {u_list_tracker[./]u_context_table[./]u_macro$}
set next_address {u_list_tracker[./]u_next_address[./]u_macro$}
set tag_table {u_list_tracker[./]u_tag_table[./]u_sram[./]u_macro$}

set way_height 84.0
set south_bottom [snap_to [expr {$core_middle - $middle_gap / 2.0 - $way_height}] $core_bottom $y_step]
set north_bottom [snap_to [expr {$core_middle + $middle_gap / 2.0}] $core_bottom $y_step]
set next_address_bottom [snap_to [expr {$south_bottom + $way_height - 42.0}] $core_bottom $y_step]
set tag_table_bottom [snap_to [expr {$next_address_bottom - 6.48 - 42.0}] $core_bottom $y_step]

set placements [list \
  [list $tag_table                0.23 R0 $tag_table_bottom] \
  [list $next_address             0.23 R0 $next_address_bottom] \
  [list $context_table            0.23 R0 $north_bottom] \
  [list [format $way 0]           0.64 MY $south_bottom] \
  [list [format $way 1]           0.64 MY $north_bottom] \
  [list [format $way 2]           0.85 R0 $south_bottom] \
  [list [format $way 3]           0.85 R0 $north_bottom]]

foreach placement $placements {
  lassign $placement pattern share orientation bottom
  set inst [find_macro $pattern]
  set x [snap_to [expr {$core_left + $share * $core_width}] $core_left $x_step]
  place_macro -macro_name [$inst getName] -location [list $x $bottom] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# PINS
# The capture clocks sit together at mid-height on the west edge. The record
# stream leaves through column B's gap, so its pins take that stretch of the
# east edge.
set way2 [[find_macro [format $way 2]] getBBox]
set way3 [[find_macro [format $way 3]] getBBox]
set gap_bottom [expr {[$way2 yMax] / double($dbu)}]
set gap_top [expr {[$way3 yMin] / double($dbu)}]
set die_left [expr {[[$block getDieArea] xMin] / double($dbu)}]
set die_bottom [expr {[[$block getDieArea] yMin] / double($dbu)}]

place_pin -pin_name cap_g5_clk -layer M4 -location [list $die_left [expr {$core_middle + 0.48}]] -force_to_die_boundary
place_pin -pin_name cap_g4_clk -layer M4 -location [list $die_left [expr {$core_middle - 0.48}]] -force_to_die_boundary

# Scan ports spread west to east in chain order, so each chain starts and ends
# below its own strip.
set pitch [expr {$core_width / 36.0}]
for {set chain 0} {$chain < 36} {incr chain} {
  set x [expr {$core_left + ($chain + 0.5) * $pitch}]
  place_pin -pin_name "scan_in\[$chain\]" -layer M5 -location [list [expr {$x - 0.48}] $die_bottom] -force_to_die_boundary
  place_pin -pin_name "scan_out\[$chain\]" -layer M5 -location [list [expr {$x + 0.48}] $die_bottom] -force_to_die_boundary
}

# BUS PINS
# The west, east and north groups follow the pin table of *Woodrush-PSD
# integration notes* (Pin order), bit 0 first, spread evenly over their
# stretch of the edge on every other track or wider. The order is set here and
# not left to the placement, so that a rebuild keeps the neighbours' order.
proc bus_bits {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

proc place_in_order {names layer edge low high} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set tracks {}
  foreach coordinate [expr {$edge eq "north" ? [$grid getGridX] : [$grid getGridY]}] {
    set position [expr {$coordinate / double($dbu)}]
    if {$position >= $low && $position <= $high} {
      lappend tracks $position
    }
  }
  set count [llength $names]
  set stride [expr {max(2, [llength $tracks] / $count)}]
  set first [expr {([llength $tracks] - 1 - $stride * ($count - 1)) / 2}]
  if {$first < 0} {
    utl::error FLW 902 "$count pins do not fit on $layer between $low and $high um"
  }
  set index $first
  foreach name $names {
    set track [lindex $tracks $index]
    switch $edge {
      west  { set location [list [expr {[$die xMin] / double($dbu)}] $track] }
      east  { set location [list [expr {[$die xMax] / double($dbu)}] $track] }
      north { set location [list $track [expr {[$die yMax] / double($dbu)}]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index $stride
  }
}

set completion_pins [concat cpl_valid cpl_start cpl_end [bus_bits cpl_header 128] [bus_bits cpl_payload 512]]
set request_pins [concat req_valid [bus_bits req_header 128] [bus_bits req_timestamp 64]]
set record_pins [concat rec_valid [bus_bits rec_data 128]]
set ring_pins [concat ring_clk ring_in_valid [bus_bits ring_in_data 8] ring_out_valid [bus_bits ring_out_data 8]]

place_in_order $completion_pins M4 west [expr {$core_bottom + 2.0}] [expr {$core_middle - 4.0}]
place_in_order $request_pins M4 west [expr {$core_middle + 4.0}] [expr {$core_top - 2.0}]
place_in_order $record_pins M4 east $gap_bottom $gap_top
# The ring group sits over the west quarter. At five eighths of the width
# the placement changed enough to add 13 ps to the clock insertion.
set ring_middle [expr {$core_left + $core_width / 8.0}]
place_in_order $ring_pins M5 north [expr {$ring_middle - 6.0}] [expr {$ring_middle + 6.0}]

# TEST AND RESET PINS
# The pin placer put these on the south edge for release 1.0, where its
# choice followed the netlist. They stay at those places, which the
# neighbours' LEF holds.
foreach {name x} {scan_clk 40.860 ring_rst_n 41.148 test_mode 45.948 core_rst_n 55.836 scan_enable 66.588} {
  place_pin -pin_name $name -layer M5 -location [list $x $die_bottom] -force_to_die_boundary
}

# Pin order is part of the neighbours' hand-off, so every pin is fixed here.
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
