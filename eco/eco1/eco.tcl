# ECO 1
# The live-entry gate of the next-address table read, on release 1.0's
# routed database
set eco_name eco1
set eco_label "ECO 1"
source $::env(ECO_DIR)/start.tcl

# CURRENT FETCH
# Stage 3 takes the fetch fields from the tag table's record on a first beat
# and from the walker's stage-4 copy on later beats. Field positions follow
# the packed records: the tag record holds entry at 20:16 and generation at
# 15:13, the walker's fetch record entry at 33:29, generation at 28:26 and
# stale at 25. The match array has 16 entries, so the entry's upper bit is
# not read.
set tag_record u_list_tracker.u_tag_table.record
set fetch_record u_list_tracker.u_chain_walker.info4
# The first-beat flag already drives a path that leaves 55 ps, so it takes
# one new load and the selects are driven from the new inverters.
set first [add_gate first INVx1_ASAP7_75t_L \
  [list A [register_inverted u_list_tracker.u_chain_walker.beat3_first]]]
set first_inverted [add_gate first_inverted INVx1_ASAP7_75t_L [list A $first]]

set fields {}
for {set bit 0} {$bit < 4} {incr bit} {
  lappend fields entry$bit "$tag_record\[[expr {16 + $bit}]\]" "$fetch_record\[[expr {29 + $bit}]\]"
}
for {set bit 0} {$bit < 3} {incr bit} {
  lappend fields generation$bit "$tag_record\[[expr {13 + $bit}]\]" "$fetch_record\[[expr {26 + $bit}]\]"
}
lappend fields stale u_list_tracker.u_tag_table.record_stale "$fetch_record\[25\]"

set current_inverted [dict create]
foreach {field record_bit fetch_bit} $fields {
  dict set current_inverted $field [add_gate current_$field AO22x1_ASAP7_75t_L [list \
    A1 $first A2 [register_inverted $record_bit] \
    B1 $first_inverted B2 [register_inverted $fetch_bit]]]
}

# ENTRY DECODE
# One line for each of the 16 entries, from two decoded pairs of index bits
set index_bits {}
for {set bit 0} {$bit < 4} {incr bit} {
  set inverted [dict get $current_inverted entry$bit]
  set true [add_gate entry$bit INVx1_ASAP7_75t_L [list A $inverted]]
  lappend index_bits [list $inverted $true]
}

set low {}
set high {}
for {set value 0} {$value < 4} {incr value} {
  set bit0 [expr {$value & 1}]
  set bit1 [expr {($value >> 1) & 1}]
  lappend low [add_gate low$value AND2x2_ASAP7_75t_L [list \
    A [lindex $index_bits 0 $bit0] B [lindex $index_bits 1 $bit1]]]
  lappend high [add_gate high$value AND2x2_ASAP7_75t_L [list \
    A [lindex $index_bits 2 $bit0] B [lindex $index_bits 3 $bit1]]]
}

set lines {}
for {set entry 0} {$entry < 16} {incr entry} {
  lappend lines [add_gate line$entry AND2x2_ASAP7_75t_L [list \
    A [lindex $low [expr {$entry & 3}]] B [lindex $high [expr {$entry >> 2}]]]]
}

# ENTRY READ
# Valid flag and generation of the decoded entry, both inverted
set entry_state u_list_tracker.u_match_array.gen_entry
set read_inverted [dict create]
foreach field {valid generation[0] generation[1] generation[2]} {
  set label [string map {[ "" ] ""} $field]
  set pairs {}
  for {set pair 0} {$pair < 8} {incr pair} {
    set even [expr {2 * $pair}]
    set odd [expr {2 * $pair + 1}]
    lappend pairs [add_gate read_${label}_pair$pair AO22x1_ASAP7_75t_L [list \
      A1 [lindex $lines $even] A2 [register_inverted "$entry_state\[$even\].$field"] \
      B1 [lindex $lines $odd] B2 [register_inverted "$entry_state\[$odd\].$field"]]]
  }
  set quads {}
  for {set quad 0} {$quad < 2} {incr quad} {
    lappend quads [add_gate read_${label}_quad$quad OR4x1_ASAP7_75t_L [list \
      A [lindex $pairs [expr {4 * $quad}]] B [lindex $pairs [expr {4 * $quad + 1}]] \
      C [lindex $pairs [expr {4 * $quad + 2}]] D [lindex $pairs [expr {4 * $quad + 3}]]]]
  }
  dict set read_inverted $label [add_gate read_$label OR2x2_ASAP7_75t_L [list \
    A [lindex $quads 0] B [lindex $quads 1]]]
}

# LIVE ENTRY
# Valid, of the fetch's generation, and not marked stale by the tag table
set same {}
for {set bit 0} {$bit < 3} {incr bit} {
  lappend same [add_gate same_generation$bit XNOR2x1_ASAP7_75t_L [list \
    A [dict get $read_inverted generation$bit] B [dict get $current_inverted generation$bit]]]
}
set valid [add_gate valid INVx1_ASAP7_75t_L [list A [dict get $read_inverted valid]]]
set live [add_gate live AND5x1_ASAP7_75t_L [list \
  A $valid B [lindex $same 0] C [lindex $same 1] D [lindex $same 2] \
  E [dict get $current_inverted stale]]]

# READ GATE
# The table read flag of stage 4 now also needs the live entry.
set read_flag [register_inst u_list_tracker.u_chain_walker.next_read]
set read_input [$read_flag findITerm D]
set read_next [$read_input getNet]
dict set changed_nets [$read_next getName] $read_next
$read_input disconnect
set gated [add_gate read_gate AND2x2_ASAP7_75t_L [list A $read_next B $live]]
$read_input connect $gated

# The new paths end at the table read flag.
set eco_timing_pins [get_pins -of_objects [get_cells [$read_flag getName]] -filter "name == D"]
set eco_report_pins $eco_timing_pins

source $::env(ECO_DIR)/finish.tcl
