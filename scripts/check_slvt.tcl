set limit_percent 25.0    ;# of standard cells, without macros, taps, fill and decaps

if {[llength $argv] != 1} {
  puts stderr "usage: tclsh check_slvt.tcl FILE.v|FILE.def"
  exit 2
}
set path [lindex $argv 0]
if {[catch {open $path} handle]} {
  puts stderr "check_slvt: cannot read $path"
  exit 1
}
set text [read $handle]
close $handle

# MASTERS
set masters {}
if {[regexp -indices {\nCOMPONENTS\s+(\d+)\s*;} $text header number]} {
  set declared [string range $text {*}$number]
  set finish [string first "\nEND COMPONENTS" $text [lindex $header 1]]
  if {$finish < 0} {
    puts stderr "check_slvt: no END COMPONENTS in $path"
    exit 1
  }
  set body [string range $text [expr {[lindex $header 1] + 1}] $finish]
  foreach statement [split $body ";"] {
    if {[regexp {^\s*-\s+(\S+)\s+(\S+)} $statement -> name master]} {
      lappend masters $master
    } elseif {[string trim $statement] ne ""} {
      puts stderr "check_slvt: unread DEF statement: [string range [string trim $statement] 0 80]"
      exit 1
    }
  }
  if {[llength $masters] != $declared} {
    puts stderr "check_slvt: $declared components declared, [llength $masters] read"
    exit 1
  }
} elseif {[regexp {\mmodule\M} $text]} {
  set keywords {module endmodule input output inout wire reg assign supply0 supply1 tri wand wor}
  set modules [regexp -all -inline {\mmodule\s+\w+} $text]
  if {[llength $modules] != 1} {
    puts stderr "check_slvt: [llength $modules] modules in $path, a flat netlist has one"
    exit 1
  }
  foreach {match master} [regexp -all -inline -line {^\s*([A-Za-z_][\w$]*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(} $text] {
    if {$master ni $keywords} {
      lappend masters $master
    }
  }
} else {
  puts stderr "check_slvt: $path is neither a Verilog netlist nor a DEF with components"
  exit 1
}

# COUNTS BY FLAVOR
array set count {R 0 L 0 SL 0 SRAM 0 macro 0 physical 0}
set unknown {}
foreach master $masters {
  if {[regexp {^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_} $master]} {
    incr count(physical)
  } elseif {[regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $master -> flavor]} {
    incr count($flavor)
  } elseif {[string match fakeram* $master]} {
    incr count(macro)
  } elseif {$master ni $unknown} {
    lappend unknown $master
  }
}
if {[llength $unknown]} {
  puts stderr "check_slvt: masters that are neither kit cells nor macros: [join $unknown {, }]"
  exit 1
}

set cells [expr {$count(R) + $count(L) + $count(SL) + $count(SRAM)}]
if {$cells == 0} {
  puts stderr "check_slvt: no standard cells in $path"
  exit 1
}
set share [expr {100.0 * $count(SL) / $cells}]

puts "SLVT share of $path"
puts [format "  %-32s %8s" "Cells" "Count"]
puts [format "  %-32s %8d" "LVT (_L)" $count(L)]
puts [format "  %-32s %8d" "RVT (_R)" $count(R)]
puts [format "  %-32s %8d" "SLVT (_SL)" $count(SL)]
puts [format "  %-32s %8d" "SRAM Vt (_SRAM)" $count(SRAM)]
puts [format "  %-32s %8d" "standard cells" $cells]
puts [format "  %-32s %8d" "macros, not counted" $count(macro)]
puts [format "  %-32s %8d" "taps, fill, decaps, not counted" $count(physical)]
puts [format "  SLVT share %.2f%%, limit %.0f%%" $share $limit_percent]

if {$share > $limit_percent} {
  puts "check_slvt: FAIL"
  exit 1
}
puts "check_slvt: PASS"
