# ECO 2
# The late free of the match entries, on release 1.1's routed database
set eco_name eco2
set eco_label "ECO 2"
source $::env(ECO_DIR)/start.tcl

set entry_state u_list_tracker.u_match_array.gen_entry
set extractor u_list_tracker.u_entry_extractor

# TAKEN SLOT COMPARE
# The slot of the last address write against the slots taken by a new
# command one edge (stage 4) and two edges (stage 5) ago, all read as
# complements
set keep [register_inverted "u_list_tracker.event_pulse\[2\]"]
foreach stage {4 5} {
  set differences {}
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend differences [add_gate slot${stage}_differs$bit XOR2x1_ASAP7_75t_L [list \
      A [register_inverted "u_list_tracker.waiting_slot\[$bit\]"] \
      B [register_inverted "$extractor.slot$stage\[$bit\]"]]]
  }
  set differs_low [add_gate slot${stage}_differs_low OR4x1_ASAP7_75t_L [list \
    A [lindex $differences 0] B [lindex $differences 1] C [lindex $differences 2] D [lindex $differences 3]]]
  set differs_high [add_gate slot${stage}_differs_high OR4x1_ASAP7_75t_L [list \
    A [lindex $differences 4] B [lindex $differences 5] C [lindex $differences 6] D [lindex $differences 7]]]

  # LATE FREE
  # Kept only while no refused segment page and no new command of the same
  # slot came at the last edge
  set keep [add_gate keep$stage OA31x2_ASAP7_75t_L [list \
    A1 [register_inverted $extractor.tracked$stage] A2 $differs_low A3 $differs_high B1 $keep]]
}

# Each entry's next valid flag is cleared where the entry changed at the last
# edge and the late free applies.
set frees {}
for {set entry 0} {$entry < 16} {incr entry} {
  set valid_flag [register_inst "$entry_state\[$entry\].valid"]
  set valid_input [$valid_flag findITerm D]
  set valid_next [$valid_input getNet]
  dict set changed_nets [$valid_next getName] $valid_next
  $valid_input disconnect
  set kept [add_gate valid_next$entry OA21x2_ASAP7_75t_L [list \
    A1 [register_inverted "u_list_tracker.u_tag_table.advance_late\[$entry\]"] A2 $keep B $valid_next]]
  $valid_input connect $kept
  lappend frees ${eco_name}_valid_next$entry
}

# The new paths end at the 16 valid flags.
set eco_timing_pins {}
foreach cell $frees {
  lappend eco_timing_pins [get_pins -of_objects [get_cells $cell] -filter "direction == output"]
}
set eco_report_pins [lindex $eco_timing_pins 0]

source $::env(ECO_DIR)/finish.tcl
