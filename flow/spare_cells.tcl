set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# GROUP CONTENTS
# One group holds the gates that ECO 1 and ECO 2 were built from, a scan flop
# and a spare high tie. The group's low tie holds every spare input.
set spare_kinds {
  NAND2x1 NAND2x1 NOR2x1 NOR2x1 NAND3x1 NOR3x1 AND2x2 OR2x2 AND4x1 OR4x1
  XOR2x1 XNOR2x1 AOI21x1 OAI21x1 AOI22x1 OAI22x1 AO22x1 OA21x2
  INVx2 INVx2 BUFx2 SDFHx1 TIEHIx1
}
set columns $::env(SPARE_COLUMNS)
set rows $::env(SPARE_ROWS)
set macro_margin 4.0

set low_master [$db findMaster TIELOx1_ASAP7_75t_L]
foreach kind $spare_kinds {
  if {[$db findMaster ${kind}_ASAP7_75t_L] eq "NULL"} {
    utl::error FLW 940 "spare cell ${kind}_ASAP7_75t_L is not in the libraries"
  }
}

# MACRO KEEP-OUTS
set keep_outs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keep_outs [list \
      [expr {[$box xMin] / double($dbu) - $macro_margin}] [expr {[$box yMin] / double($dbu) - $macro_margin}] \
      [expr {[$box xMax] / double($dbu) + $macro_margin}] [expr {[$box yMax] / double($dbu) + $macro_margin}]]
  }
}

proc in_keep_out {x y keep_outs} {
  foreach box $keep_outs {
    lassign $box left bottom right top
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      return 1
    }
  }
  return 0
}

# GRID
# Points sit at the centres of a columns x rows grid over the core. A point
# that falls on a macro or its margin gets no group, so the groups stay in
# the standard-cell rows.
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set pitch_x [expr {([$core xMax] - [$core xMin]) / double($dbu) / $columns}]
set pitch_y [expr {([$core yMax] - [$core yMin]) / double($dbu) / $rows}]
set groups 0
set cells 0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$core_left + ($column + 0.5) * $pitch_x}]
    set y [expr {$core_bottom + ($row + 0.5) * $pitch_y}]
    if {[in_keep_out $x $y $keep_outs]} {
      continue
    }
    set group [format "spare_r%dc%d" $row $column]

    set tie [odb::dbInst_create $block $low_master "${group}_TIELOx1"]
    set low_net [odb::dbNet_create $block "${group}_low"]
    [$tie findITerm L] connect $low_net
    set placed [list $tie]

    set index 0
    foreach kind $spare_kinds {
      set inst [odb::dbInst_create $block [$db findMaster ${kind}_ASAP7_75t_L] "${group}_${kind}_$index"]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
          $iterm connect $low_net
        }
      }
      lappend placed $inst
      incr index
    }

    # Cells go side by side from the grid point, two rows high
    set offset 0.0
    set half [expr {([llength $placed] + 1) / 2}]
    for {set position 0} {$position < [llength $placed]} {incr position} {
      set inst [lindex $placed $position]
      if {$position == $half} {
        set offset 0.0
      }
      set cell_y [expr {$position < $half ? $y : $y + 0.27}]
      $inst setLocation [expr {round(($x + $offset) * $dbu)}] [expr {round($cell_y * $dbu)}]
      $inst setPlacementStatus PLACED
      set offset [expr {$offset + [[$inst getMaster] getWidth] / double($dbu)}]
      incr cells
    }

    # The flop stays free: the tree builder stops on a flop under dont_touch,
    # and its clock pin is tied, so it is no clock sink.
    foreach inst $placed {
      if {![regexp {_SDFHx1_} [$inst getName]]} {
        $inst setDoNotTouch 1
      }
    }
    $low_net setDoNotTouch 1
    incr groups
  }
}
utl::info FLW 941 "spare cells: $groups groups of [expr {[llength $spare_kinds] + 1}] cells, $cells cells"
global_connect
