proc fail {message} {
  puts stderr "check_clock_tree: $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
}

set mode [setting MODE]
set corner [setting CORNER slow]
set sdc_file [file join [setting SDC_DIR constraints] $mode.sdc]
set skew_limit_ps 80.0
set insertion_limit_ps 350.0    ;# from the capture clock pin, functional modes only

switch $mode {
  gen5 { set source_clock cap_g5_clk }
  gen4 { set source_clock cap_g4_clk }
  shift { set source_clock scan_clk }
  default { fail "unknown mode $mode" }
}
switch $corner {
  slow { set library_corner SS }
  fast { set library_corner FF }
  default { fail "unknown corner $corner" }
}
if {![file exists $sdc_file]} {
  fail "no constraints for mode $mode: $sdc_file"
}

# LIBRARIES
set platform $env(FLOW_HOME)/platforms/asap7
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${library_corner}_nldm_2*]] 0]
  }
}
set macros {fakeram_256x128 fakeram_256x64 fakeram7_256x32}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# LAYOUT
if {[info exists env(ODB_FILE)] && $env(ODB_FILE) ne ""} {
  read_db $env(ODB_FILE)
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $platform/lef/$macro.lef
  }
  read_def [setting DEF_FILE]
}

# CONSTRAINTS
# The mode's SDC sets propagated clocks only once the tree is built.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Derates are taken off so that the figures are the tree's own delays at
# this corner, not an early path against a late one.
unset_timing_derate

if {[info exists env(SPEF_FILE)] && $env(SPEF_FILE) ne ""} {
  read_spef $env(SPEF_FILE)
} else {
  # Clock nets are routed on M5 and above, so their estimate takes M5 in
  # place of the platform's blended clock wire, which has 2.7 times its
  # resistance.
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# MEASUREMENT
# The latency report gives both ends of the tree, source latency included.
# Registers of core_clk take the rising edge only.
if {[llength [get_clocks -quiet core_clk]] != 1} {
  fail "$sdc_file defines no core_clk"
}
if {[llength [get_clocks -quiet $source_clock]] != 1} {
  fail "$sdc_file defines no $source_clock"
}
set sinks [llength [all_registers -clock core_clk -clock_pins]]
if {$sinks == 0} {
  fail "no register clock pin on core_clk"
}

with_output_to_variable report {
  report_clock_latency -clock core_clk -digits 2
}
set rise [lindex [regexp -inline {rise -> rise(.*?)(fall -> fall|$)} $report] 1]
set number {(-?[0-9]+\.[0-9]+)}
set network [regexp -all -inline "\\n\\s*$number\\s+network latency (\\S+)" $rise]
if {![regexp "\\n\\s*$number\\s+$number\\s+source latency" $rise -> source_min source_max]
    || [llength $network] != 6
    || ![regexp "\\n\\s*$number\\s+$number\\s+latency" $rise -> insertion_min insertion_max]
    || ![regexp "\\n\\s*$number\\s+skew" $rise -> skew]} {
  puts $report
  fail "cannot read the rising-edge latency report above"
}
lassign $network -> network_min early_pin -> network_max late_pin

# TABLE
# The limits hold at the slow corner. The fast corner is reported only.
set checked [expr {$corner eq "slow"}]
set failures 0
puts ""
puts "core_clk tree in mode $mode at the $corner corner ($library_corner), from $source_clock"
puts [format "  %-34s %10s %10s %10s" "Item" "Min (ps)" "Max (ps)" "Limit (ps)"]
puts [format "  %-34s %10s %10d %10s" "register clock pins" "" $sinks ""]
puts [format "  %-34s %10.2f %10.2f %10s" "$source_clock pin to mux output" $source_min $source_max ""]
puts [format "  %-34s %10.2f %10.2f %10s" "mux output to register pin" $network_min $network_max ""]
if {$mode eq "shift"} {
  puts [format "  %-34s %10.2f %10.2f %10s" "insertion from $source_clock" $insertion_min $insertion_max "none"]
} else {
  puts [format "  %-34s %10.2f %10.2f %10.0f" "insertion from $source_clock" $insertion_min $insertion_max $insertion_limit_ps]
  if {$checked && $insertion_max > $insertion_limit_ps} {
    incr failures
  }
}
puts [format "  %-34s %10s %10.2f %10.0f" "skew" "" $skew $skew_limit_ps]
if {$checked && $skew > $skew_limit_ps} {
  incr failures
}
puts "  earliest pin $early_pin"
puts "  latest pin   $late_pin"

if {!$checked} {
  puts "check_clock_tree: $mode $corner REPORTED"
} elseif {$failures} {
  puts "check_clock_tree: $mode $corner FAIL"
  exit 1
} else {
  puts "check_clock_tree: $mode $corner PASS"
}
