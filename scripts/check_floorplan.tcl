set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

proc pass {message} {
  puts "ok   $message"
}

proc config_value {name} {
  global config
  if {![dict exists $config $name]} {
    fail "setting $name is missing from the flow's configuration"
    return ""
  }
  return [dict get $config $name]
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

# SETTINGS
set config [dict create]
set handle [open $::env(LAYOUT_CONFIG)]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set config $name $value
  }
}
close $handle

# DESIGN
set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a
             fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
  read_lef $platform/$lef.lef
}
read_def $::env(LAYOUT_DEF)
set stage [expr {[info exists ::env(LAYOUT_STAGE)] ? $::env(LAYOUT_STAGE) : "placed"}]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set core_middle [expr {$core_bottom + $core_height / 2.0}]

# OUTLINE
set die_expected [config_value DIE_AREA]
set core_expected [config_value CORE_AREA]
set die_found [list 0 0 [um [$die xMax]] [um [$die yMax]]]
set core_found [list $core_left $core_bottom [um [$core xMax]] [um [$core yMax]]]
foreach expected $die_expected found $die_found {
  if {abs($expected - $found) > 0.001} {
    fail "die is $die_found, the configuration says $die_expected"
    break
  }
}
foreach expected $core_expected found $core_found {
  if {abs($expected - $found) > 0.06} {
    fail "core is $core_found, the configuration says $core_expected"
    break
  }
}
set aspect [expr {$core_height / $core_width}]
if {abs($aspect - 1.3) > 0.01} {
  fail [format "core height/width is %.3f, not 1.3" $aspect]
} else {
  pass [format "core %.3f x %.3f um, height/width %.3f" $core_width $core_height $aspect]
}

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
# Repair, the scan enable tree, the hold padding at the SRAMs and the clock
# gate copies add up to six points after the floorplan. The outline gives
# 54% for the frozen RTL; the live list records added after the freeze start
# the floorplan at 55.9%, so six points above that is 62%. This stays the
# bound although the current RTL starts the floorplan at 57.3%, so a routed
# layout of it fails here, and the README lists that miss as open.
set utilization_high [expr {$stage eq "floorplan" ? 56.0 : 62.0}]
if {$utilization < 51.0 || $utilization > $utilization_high} {
  fail [format "utilization %.1f%% is outside 51 to %.0f%% (55.9%% at the floorplan)" $utilization $utilization_high]
} else {
  pass [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2)" $utilization $cell_area $macro_area]
}

# MACROS
# Each entry: pattern, master, band (shares of the core width), orientation, half.
set macros {
  {u_list_tracker[./]u_tag_table[./]u_sram[./]u_macro$   fakeram7_256x32 0.23 0.35 R0 south}
  {u_list_tracker[./]u_next_address[./]u_macro$          fakeram_256x64  0.23 0.35 R0 south}
  {u_list_tracker[./]u_context_table[./]u_macro$         fakeram_256x128 0.23 0.35 R0 north}
  {u_interval_table[./]u_way0[./]u_macro$                fakeram_256x128 0.64 0.76 MY south}
  {u_interval_table[./]u_way1[./]u_macro$                fakeram_256x128 0.64 0.76 MY north}
  {u_interval_table[./]u_way2[./]u_macro$                fakeram_256x128 0.85 0.97 R0 south}
  {u_interval_table[./]u_way3[./]u_macro$                fakeram_256x128 0.85 0.97 R0 north}
}
set halo_x [config_value MACRO_ROWS_HALO_X]
set halo_y [config_value MACRO_ROWS_HALO_Y]
set block_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend block_insts $inst
  }
}
if {[llength $block_insts] != 7} {
  fail "[llength $block_insts] macros in the layout, 7 expected"
}

set m4_offset ""
foreach grid [$block getTrackGrids] {
  if {[[$grid getTechLayer] getName] eq "M4"} {
    lassign [$grid getGridPatternY 0] m4_offset count m4_pitch
  }
}

set macro_box [dict create]
foreach entry $macros {
  lassign $entry pattern master_name share_low share_high orientation half
  set found {}
  foreach inst $block_insts {
    if {[regexp $pattern [plain [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "[llength $found] macros match $pattern"
    continue
  }
  set inst [lindex $found 0]
  set name [plain [$inst getName]]
  set box [$inst getBBox]
  dict set macro_box $pattern $box
  set left [expr {([um [$box xMin]] - $core_left) / $core_width}]
  set right [expr {([um [$box xMax]] - $core_left) / $core_width}]
  set problems {}
  if {[[$inst getMaster] getName] ne $master_name} {
    lappend problems "master [[$inst getMaster] getName]"
  }
  if {$left < $share_low - 0.01 || $right > $share_high + 0.01} {
    lappend problems [format "spans %.1f%% to %.1f%% of the width" [expr {100 * $left}] [expr {100 * $right}]]
  }
  if {[$inst getOrient] ne $orientation} {
    lappend problems "orientation [$inst getOrient]"
  }
  if {[lsearch {FIRM LOCKED} [$inst getPlacementStatus]] < 0} {
    lappend problems "placement status [$inst getPlacementStatus]"
  }
  if {$half eq "south" && [um [$box yMax]] > $core_middle} {
    lappend problems "reaches into the north half"
  }
  if {$half eq "north" && [um [$box yMin]] < $core_middle} {
    lappend problems "reaches into the south half"
  }

  # Every signal pin lies on an M4 track, on the side that faces its logic.
  set off_track 0
  set wrong_side 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {$m4_offset ne "" && ($centre - $m4_offset) % $m4_pitch != 0} {
      incr off_track
    }
    set pin_side [expr {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax] ? "west" : "east"}]
    if {$pin_side ne [expr {$orientation eq "MY" ? "east" : "west"}]} {
      incr wrong_side
    }
  }
  if {$off_track > 0} {
    lappend problems "$off_track pins off the M4 tracks"
  }
  if {$wrong_side > 0} {
    lappend problems "$wrong_side pins on the wrong side"
  }

  # Keep-out: no cell inside the halo.
  set keep_out [odb::Rect]
  $keep_out init [expr {[$box xMin] - round($halo_x * $dbu)}] [expr {[$box yMin] - round($halo_y * $dbu)}] \
    [expr {[$box xMax] + round($halo_x * $dbu)}] [expr {[$box yMax] + round($halo_y * $dbu)}]
  set intruders 0
  foreach other [$block getInsts] {
    if {$other eq $inst || ![$other isPlaced] || [[$other getMaster] isBlock]} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box xMin] < [$keep_out xMax] && [$other_box xMax] > [$keep_out xMin]
        && [$other_box yMin] < [$keep_out yMax] && [$other_box yMax] > [$keep_out yMin]} {
      incr intruders
    }
  }
  if {$intruders > 0} {
    lappend problems "$intruders cells inside its keep-out"
  }

  if {[llength $problems] > 0} {
    fail "$name: [join $problems {, }]"
  } else {
    pass [format "%s %s at %.3f %.3f, %.1f%% to %.1f%% of the width" $name [$inst getOrient] \
      [um [$box xMin]] [um [$box yMin]] [expr {100 * $left}] [expr {100 * $right}]]
  }
}

foreach {south north} {
  {u_interval_table[./]u_way0[./]u_macro$} {u_interval_table[./]u_way1[./]u_macro$}
  {u_interval_table[./]u_way2[./]u_macro$} {u_interval_table[./]u_way3[./]u_macro$}
} {
  if {[dict exists $macro_box $south] && [dict exists $macro_box $north]} {
    set gap [expr {[um [[dict get $macro_box $north] yMin]] - [um [[dict get $macro_box $south] yMax]]}]
    if {$gap < 15.0 || $gap > 21.0} {
      fail [format "gap between the ways of a column is %.2f um, not about 18" $gap]
    } else {
      pass [format "gap between the ways of a column %.2f um" $gap]
    }
  }
}

# MACRO LEGALITY
# Every macro lies inside the core, on the site and row grid, and clear of
# every other macro.
set site_width [expr {round(0.054 * $dbu)}]
set row_height [expr {round(0.27 * $dbu)}]
set illegal 0
foreach inst $block_insts {
  set box [$inst getBBox]
  set name [plain [$inst getName]]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
    incr illegal
  }
  if {([$box xMin] - [$core xMin]) % $site_width != 0 || ([$box yMin] - [$core yMin]) % $row_height != 0} {
    fail "$name is off the site and row grid"
    incr illegal
  }
  foreach other $block_insts {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin]
        && [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
      fail "$name overlaps [plain [$other getName]]"
      incr illegal
    }
  }
}
if {$illegal == 0} {
  pass "[llength $block_insts] macros inside the core, on the grid and apart"
}

# Rows under 14 um get no taps, so any that hold cells must have one.
set row_cells [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    dict lappend row_cells [[$inst getBBox] yMin] $inst
  }
}
set short_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box dx]] >= 14.0 || ![dict exists $row_cells [$box yMin]]} {
    continue
  }
  set cells 0
  set taps 0
  foreach inst [dict get $row_cells [$box yMin]] {
    set inst_box [$inst getBBox]
    if {[$inst_box xMin] >= [$box xMin] && [$inst_box xMax] <= [$box xMax]} {
      if {[regexp {^TAPCELL} [[$inst getMaster] getName]]} {
        incr taps
      } else {
        incr cells
      }
    }
  }
  if {$cells > 0 && $taps == 0} {
    incr short_rows
  }
}
if {$short_rows > 0} {
  fail "$short_rows rows under 14 um hold cells but no tap"
} else {
  pass "no untapped short rows"
}

# PINS
set sides {
  {req_*        west}
  {cpl_*        west}
  {cap_g5_clk   west}
  {cap_g4_clk   west}
  {rec_*        east}
  {ring_clk     north}
  {ring_in_*    north}
  {ring_out_*   north}
  {scan_*       south}
  {test_mode    south}
  {*_rst_n      south}
}
set gap_low ""
if {[dict exists $macro_box {u_interval_table[./]u_way2[./]u_macro$}] && [dict exists $macro_box {u_interval_table[./]u_way3[./]u_macro$}]} {
  set gap_low [[dict get $macro_box {u_interval_table[./]u_way2[./]u_macro$}] yMax]
  set gap_high [[dict get $macro_box {u_interval_table[./]u_way3[./]u_macro$}] yMin]
}
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set name [$bterm getName]
  set side ""
  foreach entry $sides {
    if {[string match [lindex $entry 0] $name]} {
      set side [lindex $entry 1]
      break
    }
  }
  if {$side eq ""} {
    lappend misplaced "$name (no interface)"
    continue
  }
  set box [$bterm getBBox]
  set layer ""
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set layer [[$shape getTechLayer] getName]
    }
  }
  set found_side ""
  if {[$box xMin] == [$die xMin]} {
    set found_side west
  } elseif {[$box xMax] == [$die xMax]} {
    set found_side east
  } elseif {[$box yMax] == [$die yMax]} {
    set found_side north
  } elseif {[$box yMin] == [$die yMin]} {
    set found_side south
  }
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$found_side ne $side} {
    lappend misplaced "$name on the [expr {$found_side eq "" ? "inside" : $found_side}] edge"
  } elseif {[lsearch {M1 M2 M3 M4 M5 M6 M7} $layer] < 0} {
    lappend misplaced "$name on $layer"
  } elseif {[string match rec_* $name] && $gap_low ne "" && ($centre_y < $gap_low || $centre_y > $gap_high)} {
    lappend misplaced "$name outside column B's gap"
  } elseif {[string match cap_g*_clk $name] && abs([um $centre_y] - $core_middle) > 5.0} {
    lappend misplaced "$name not at mid-height"
  }
  incr counted
}
if {[llength $misplaced] > 0} {
  fail "[llength $misplaced] pins misplaced: [join [lrange $misplaced 0 9] {, }]"
} else {
  pass "$counted pins on their interface's edge"
}

# PIN ORDER
# Along each edge the groups of the pin table follow one another, and every
# bus runs from bit 0, south to north on the west and east edges and west to
# east on the north edge.
proc bus_bits {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

set edge_orders [list \
  west [concat cpl_valid cpl_start cpl_end [bus_bits cpl_header 128] [bus_bits cpl_payload 512] \
          cap_g4_clk cap_g5_clk req_valid [bus_bits req_header 128] [bus_bits req_timestamp 64]] \
  east [concat rec_valid [bus_bits rec_data 128]] \
  north [concat ring_clk ring_in_valid [bus_bits ring_in_data 8] ring_out_valid [bus_bits ring_out_data 8]]]
set out_of_order {}
set ordered 0
foreach {edge names} $edge_orders {
  set previous ""
  set previous_position ""
  foreach name $names {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      lappend out_of_order "$name missing"
      continue
    }
    set box [$bterm getBBox]
    if {$edge eq "north"} {
      set position [expr {[$box xMin] + [$box xMax]}]
    } else {
      set position [expr {[$box yMin] + [$box yMax]}]
    }
    if {$previous ne "" && $position <= $previous_position} {
      lappend out_of_order "$name not after $previous on the $edge edge"
    }
    set previous $name
    set previous_position $position
    incr ordered
  }
}
if {[llength $out_of_order] > 0} {
  fail "[llength $out_of_order] pins out of order: [join [lrange $out_of_order 0 9] {, }]"
} else {
  pass "$ordered pins of the west, east and north edges in table order"
}

# LAYERS
if {[config_value MAX_ROUTING_LAYER] ne "M7"} {
  fail "signals may route up to [config_value MAX_ROUTING_LAYER], not M7"
} else {
  pass "signals route on M7 at most"
}
set supply_layers [dict create]
set pin_layers [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial] || [lsearch {POWER GROUND} [$net getSigType]] < 0} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      # Via stacks leave landing pads (DRCFILL) on the layers between.
      if {![$shape isVia] && [$shape getWireShapeType] ne "DRCFILL"} {
        dict incr supply_layers [[$shape getTechLayer] getName]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        dict incr pin_layers [[$shape getTechLayer] getName]
      }
    }
  }
}
set bad_supply [lsearch -all -inline -not -regexp [dict keys $supply_layers] {^M[1289]$}]
if {[llength $bad_supply] > 0 || ![dict exists $supply_layers M9]} {
  fail "supply wires on [lsort [dict keys $supply_layers]]; rails on M1 and M2, straps on M8 and M9 expected"
} else {
  pass "supply wires on [lsort [dict keys $supply_layers]]"
}
if {[lsort [dict keys $pin_layers]] ne "M9"} {
  fail "supply pins on [lsort [dict keys $pin_layers]], M9 expected"
} else {
  pass "supply pins on M9 ([dict get $pin_layers M9] shapes)"
}
set handle [open $::env(LAYOUT_DEF)]
set high_wires 0
set in_nets 0
while {[gets $handle line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    set in_nets 0
  } elseif {$in_nets && [regexp {(ROUTED|NEW) M(8|9) } $line]} {
    incr high_wires
  }
}
close $handle
if {$high_wires > 0} {
  fail "$high_wires signal wire segments on M8 or M9"
}

# SCAN CHAINS
# Spare flops stay off the chains, so they are not counted here.
proc is_scan_flop {inst} {
  return [expr {[regexp {^SDF[HL]x} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]}]
}

# Loads reached from a net through buffers, inverters and the scan_enable
# gate at scan_out: SI pins and scan_out ports, each with the number of
# inverters on the way. The ring chain crosses the die between its south
# ports and the ring node, through about ten repeaters.
proc scan_loads {net inversions depth} {
  set reached {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend reached [list port [$bterm getName] $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[is_scan_flop $inst] && $pin eq "SI"} {
      lappend reached [list flop $inst $inversions]
    } elseif {$depth < 64 && ([regexp {^(BUF|INV|HB)} $master]
        || ([regexp {^scan_out_gate_} [$inst getName]] && $pin eq "A"))} {
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        set step [regexp {^INV} $master]
        lappend reached {*}[scan_loads [$output getNet] [expr {$inversions + $step}] [expr {$depth + 1}]]
      }
    }
  }
  return $reached
}

proc clock_root {net} {
  global clock_root_of
  set start [$net getName]
  if {![info exists clock_root_of($start)]} {
    set clock_root_of($start) [trace_clock $net]
  }
  return $clock_root_of($start)
}

proc trace_clock {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return undriven
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^u_clock_mux[./]} [plain [$driver getName]]]} {
      return core_clk
    } elseif {[regexp {^ICG} $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return [$driver getName]
    }
  }
  return loop
}

set scan_flops 0
set plain_flops {}
set ring_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[is_scan_flop $inst]} {
    incr scan_flops
    if {[clock_root [[$inst findITerm CLK] getNet]] eq "ring_clk"} {
      incr ring_flops
    }
  } elseif {[regexp {^(DFF|DHL|DLL|ASYNC)} $master]} {
    lappend plain_flops [plain [$inst getName]]
  }
}
set stray [lsearch -all -inline -not -regexp $plain_flops {u_clock_mux[./]u_sync_|u_[A-Za-z0-9_]*reset_sync}]
if {[llength $stray] > 0} {
  fail "[llength $stray] flops are neither scan flops nor synchronizers: [lrange $stray 0 4]"
} else {
  pass "$scan_flops scan flops, [llength $plain_flops] synchronizer flops left plain"
}

set stitched 0
set scan_in_net [[$block findBTerm {scan_in[0]}] getNet]
if {$scan_in_net ne "NULL" && [llength [scan_loads $scan_in_net 0 0]] > 0} {
  set stitched 1
}
if {!$stitched && $stage eq "floorplan"} {
  puts "note chains are not stitched before global placement"
} elseif {!$stitched} {
  fail "scan chains are not stitched"
} else {
  set chained 0
  set lengths {}
  for {set chain 0} {$chain < 36} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set inversions 0
    set domains [dict create]
    set end ""
    set last ""
    while {$net ne "NULL"} {
      set reached [scan_loads $net 0 0]
      if {[llength $reached] != 1} {
        fail "chain $chain branches or breaks after $length flops ([llength $reached] loads)"
        break
      }
      lassign [lindex $reached 0] kind target steps
      incr inversions $steps
      if {$kind eq "port"} {
        set end $target
        break
      }
      incr length
      incr inversions
      set last $target
      dict incr domains [clock_root [[$target findITerm CLK] getNet]]
      set net [[$target findITerm QN] getNet]
    }
    incr chained $length
    lappend lengths $length
    set problems {}
    if {$end ne "scan_out\[$chain\]"} {
      lappend problems "ends at '$end'"
    }
    if {$length > 1000} {
      lappend problems "$length flops"
    }
    if {$inversions % 2} {
      lappend problems "inverts from scan_in to scan_out"
    }
    set expected [expr {$chain == 35 ? "ring_clk" : "core_clk"}]
    if {[dict keys $domains] ne $expected} {
      lappend problems "clocks [dict keys $domains], $expected expected"
    }
    if {$chain == 35 && $length != $ring_flops} {
      lappend problems "$length of the $ring_flops ring_clk flops"
    }
    if {$last ne "" && [regexp {sync[^./]*[./]stage1} [plain [$last getName]]]} {
      lappend problems "ends on a synchronizer's first stage"
    }
    if {[llength $problems] > 0} {
      fail "chain $chain: [join $problems {, }]"
    }
  }
  if {$chained != $scan_flops} {
    fail "$chained of $scan_flops scan flops are on a chain"
  } else {
    set core_lengths [lrange $lengths 0 34]
    pass "36 chains hold all $scan_flops scan flops; core chains [tcl::mathfunc::min {*}$core_lengths] to\
      [tcl::mathfunc::max {*}$core_lengths] flops, ring_clk chain [lindex $lengths 35]"
  }

  set loose 0
  set enable_net [[$block findBTerm scan_enable] getNet]
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} {
      continue
    }
    # Repair after the tree may add hold buffers and inverter pairs. The hold
    # padding against the shift clock's insertion makes paths of about 40
    # cells, so the walk stops only at 128, as a guard against a loop.
    set net [[$inst findITerm SE] getNet]
    set inversions 0
    for {set depth 0} {$depth < 128 && $net ne "NULL" && $net ne $enable_net} {incr depth} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
        break
      }
      if {[regexp {^INV} [[$driver getMaster] getName]]} {
        incr inversions
      }
      set net [[$driver findITerm A] getNet]
    }
    if {$net ne $enable_net || $inversions % 2} {
      incr loose
    }
  }
  if {$loose > 0} {
    fail "$loose scan enable pins are not buffered from scan_enable"
  } else {
    pass "every scan enable pin is buffered from scan_enable"
  }
}

# SPARE CELLS
# Each group holds the kinds that the flow's spare-cell script lists and its
# own low tie. Every spare input must sit on the group's tie net and every
# output must be open.
if {$stage eq "floorplan"} {
  puts "note spare cells are placed after global placement"
} else {
  set handle [open [file join [file dirname $::env(LAYOUT_CONFIG)] spare_cells.tcl]]
  regexp {set spare_kinds \{([^\}]*)\}} [read $handle] -> kind_list
  close $handle
  set expected [lsort [concat [string trim $kind_list] TIELOx1]]
  set groups [dict create]
  set spare_faults {}
  set cells 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
      incr cells
    }
    if {![regexp {^spare_(r[0-9]+c[0-9]+)_([A-Za-z0-9]+?)(_[0-9]+)?$} [$inst getName] -> group kind]} {
      continue
    }
    dict lappend groups $group $kind
    if {$master ne "${kind}_ASAP7_75t_L"} {
      lappend spare_faults "[$inst getName] is $master"
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set net [$iterm getNet]
      set pin "[$inst getName]/[$mterm getName]"
      if {[$mterm getIoType] eq "INPUT"} {
        if {$net eq "NULL" || [$net getName] ne "spare_${group}_low"} {
          lappend spare_faults "$pin is not on spare_${group}_low"
        }
      } elseif {$kind eq "TIELOx1"} {
        if {$net eq "NULL" || [$net getName] ne "spare_${group}_low"} {
          lappend spare_faults "$pin does not drive spare_${group}_low"
        }
      } elseif {$net ne "NULL"} {
        lappend spare_faults "$pin drives [$net getName]"
      }
    }
  }
  dict for {group kinds} $groups {
    if {[lsort $kinds] ne $expected} {
      lappend spare_faults "group $group holds [lsort $kinds]"
    }
  }
  set spares [expr {[dict size $groups] * [llength $expected]}]
  set share [expr {$cells > 0 ? 100.0 * $spares / $cells : 0}]
  set grid_points [expr {[config_value SPARE_COLUMNS] * [config_value SPARE_ROWS]}]
  if {[llength $spare_faults] > 0} {
    fail "[llength $spare_faults] spare cell faults: [lrange $spare_faults 0 4]"
  } elseif {[dict size $groups] == 0 || [dict size $groups] > $grid_points} {
    fail "[dict size $groups] spare groups, 1 to $grid_points expected"
  } elseif {$share < 0.8 || $share > 1.5} {
    fail [format "spare cells are %.2f%% of the cells, 0.8 to 1.5%% expected" $share]
  } else {
    pass [format "%d spare groups of %d cells, %.2f%% of %d cells, inputs tied and outputs open" \
      [dict size $groups] [llength $expected] $share $cells]
  }
}

# POWER GRID
# Every supply net must reach each of its pins from the block's M9 straps.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "$net: power grid is not connected ($message)"
  } else {
    pass "$net grid connected"
  }
}

if {$failures > 0} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: pass"
