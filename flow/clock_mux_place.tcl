set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]

# CLOCK MUX CELLS
# The mux is held right behind the capture clock pins, so that both capture
# clocks reach it over the same short wire before the tree.
set branches {g5 g4}
set order {}
foreach branch $branches {
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp "^u_clock_mux\[./\](u_sync_$branch|u_gate_$branch)\[./\]" $name]} {
      lappend order $inst
    }
  }
  if {$branch eq "g5"} {
    foreach inst [$block getInsts] {
      set name [string map {\\ ""} [$inst getName]]
      if {[regexp {^u_clock_mux[./]u_(or|test_mux|test_mode_inv)$} $name]} {
        lappend order $inst
      }
    }
  }
}
if {[llength $order] < 7} {
  utl::error FLW 920 "clock mux: found [llength $order] of its cells by name, expected at least 7"
}

# Rows nearest mid-height, upper first, as cap_g5_clk is the upper pin.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set centre [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] == [$core xMin]} {
    lappend rows [list [expr {abs($centre - $core_middle)}] [$box yMin] $row]
  }
}
set rows [lrange [lsort -real -index 0 $rows] 0 3]
set rows [lsort -integer -decreasing -index 1 $rows]

set site_width [[[lindex $rows 0 2] getSite] getWidth]
set row_index 0
set x_start [expr {[$core xMin] + 20 * $site_width}]
set x [dict create]
foreach inst $order {
  set width [[$inst getMaster] getWidth]
  while {1} {
    set row [lindex $rows $row_index 2]
    set box [$row getBBox]
    if {![dict exists $x $row_index]} {
      dict set x $row_index $x_start
    }
    set left [dict get $x $row_index]
    set clear 1
    foreach other [$block getInsts] {
      if {![$other isPlaced] || $other eq $inst} {
        continue
      }
      set other_box [$other getBBox]
      if {[$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]
          && [$other_box xMin] < $left + $width && [$other_box xMax] > $left} {
        set clear 0
        dict set x $row_index [expr {[$other_box xMax]}]
        break
      }
    }
    if {$clear} {
      break
    }
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $left [$box yMin]
  $inst setPlacementStatus FIRM
  dict set x $row_index [expr {$left + $width}]
  set row_index [expr {($row_index + 1) % [llength $rows]}]
  utl::info FLW 921 "clock mux: [$inst getName] at [expr {$left / double($dbu)}] [expr {[$box yMin] / double($dbu)}]"
}
