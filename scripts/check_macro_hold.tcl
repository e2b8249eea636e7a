proc fail {message} {
  puts stderr "check_macro_hold: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

set mode [setting MODE]
set corner [setting CORNER]
set sdc_file [file join [setting SDC_DIR] $mode.sdc]
set spef_file [setting SPEF_FILE]
set limit_ps 10.0
if {$corner ni {SS FF}} {
  fail "unknown corner $corner"
}
foreach input [list $sdc_file $spef_file] {
  if {![file exists $input]} {
    fail "no file $input"
  }
}

# LIBRARIES
set platform $env(FLOW_HOME)/platforms/asap7
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*]] 0]
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# LAYOUT
read_db [setting ODB_FILE]
set ::clock_tree_built 1
read_sdc $sdc_file
if {[info exists env(EXTRA_SDC)] && $env(EXTRA_SDC) ne ""} {
  read_sdc $env(EXTRA_SDC)
}
set_propagated_clock [all_clocks]
read_spef $spef_file

# SRAM INPUTS
set inputs {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {[llength $pin] == 1 && ![get_property $pin is_register_clock]} {
        lappend inputs $pin
      }
    }
  }
}
if {[llength $inputs] < 700} {
  fail "found [llength $inputs] SRAM data, address and control inputs, expected about 800"
}

# Inputs tied to a constant have no hold check. They are counted, and the
# check fails if too few inputs are timed.
set slacks {}
set untimed 0
foreach pin $inputs {
  set slack [get_property $pin slack_min]
  if {![string is double -strict $slack]} {
    fail "[get_full_name $pin]: cannot read its hold slack ($slack)"
  } elseif {$slack > 1e29} {
    incr untimed
  } else {
    lappend slacks [list $slack [get_full_name $pin]]
  }
}
if {[llength $slacks] < 650} {
  fail "only [llength $slacks] of [llength $inputs] SRAM inputs have a hold check"
}
set slacks [lsort -real -index 0 $slacks]
set below 0
foreach entry $slacks {
  if {[lindex $entry 0] < $limit_ps} {
    incr below
  }
}

puts [format "SRAM input hold in mode %s at %s: %d inputs timed, %d untimed, worst %.2f ps at %s, limit %.0f ps" \
  $mode $corner [llength $slacks] $untimed [lindex $slacks 0 0] [lindex $slacks 0 1] $limit_ps]
foreach entry [lrange $slacks 1 2] {
  puts [format "  next %.2f ps at %s" {*}$entry]
}
if {$below > 0} {
  puts "check_macro_hold: $mode $corner FAIL, $below inputs under $limit_ps ps"
  exit 1
}
puts "check_macro_hold: $mode $corner PASS"
