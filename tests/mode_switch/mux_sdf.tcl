if {[llength $argv] != 3} {
  puts stderr "usage: tclsh mux_sdf.tcl DESIGN.sdf CELLS.map OUT.sdf"
  exit 2
}
lassign $argv design_sdf map_file out_sdf

proc fail {message} {
  puts stderr "mux_sdf: $message"
  exit 1
}

proc unescape {name} {
  return [string map {\\ {}} $name]
}

# CELL NAMES
# Each cell of the extracted mux other than an RVT cell wraps its RVT twin as
# u_cell, so its delays go to that instance and to the twin's cell type.
set local_names [dict create]
set cell_types [dict create]
set handle [open $map_file]
while {[gets $handle line] >= 0} {
  if {[llength $line] == 3} {
    lassign $line local_name name cell_type
    dict set local_names $name $local_name
    dict set cell_types $name $cell_type
  }
}
close $handle
if {![dict size $local_names]} {
  fail "no cells in $map_file"
}

# DESIGN SDF
# Wire delays become PORT delays on the receiving pin. Every net in the mux
# has one driver, and the extracted netlist drives the port nets through
# assignments that an INTERCONNECT source could not name.
set port_delays [dict create]
set cells [dict create]
set header {}
set handle [open $design_sdf rb]
if {[string match *.gz $design_sdf]} {
  zlib push gunzip $handle
}
fconfigure $handle -translation auto -encoding utf-8
set in_header 1
set block {}
set keep 0
while {[gets $handle line] >= 0} {
  if {$in_header} {
    if {$line ne " (CELL"} {
      if {$line ne "(DELAYFILE"} {
        lappend header $line
      }
      continue
    }
    set in_header 0
  }
  if {[string match {    (INTERCONNECT *} $line]} {
    if {[regexp {^\s*\(INTERCONNECT \S+ (\S*)\.([^.\s]+) (.*)\)$} $line -> instance pin delays]} {
      set instance [unescape $instance]
      if {[dict exists $local_names $instance]} {
        dict lappend port_delays $instance "(PORT $pin $delays)"
      }
    }
    continue
  }
  if {$line eq " (CELL"} {
    set block [list $line]
    set keep 1
    continue
  }
  if {!$keep} {
    continue
  }
  lappend block $line
  if {[llength $block] == 3} {
    if {![regexp {^\s*\(INSTANCE (.+)\)$} $line -> instance]
        || ![dict exists $local_names [unescape $instance]]} {
      set keep 0
    }
  } elseif {$line eq " )"} {
    dict set cells [unescape $instance] $block
    set keep 0
  }
}
close $handle
if {[lsearch -glob $header {*TIMESCALE*}] < 0} {
  fail "$design_sdf has no header"
}

# MUX SDF
set handle [open $out_sdf w]
puts $handle "(DELAYFILE"
foreach line $header {
  if {[regexp {^\s*\(DESIGN } $line]} {
    puts $handle " (DESIGN \"clock_mux\")"
  } else {
    puts $handle $line
  }
}
set ties 0
dict for {instance local_name} $local_names {
  if {![dict exists $cells $instance]} {
    if {![string match TIE* [dict get $cell_types $instance]]} {
      fail "no delays for $instance in $design_sdf"
    }
    incr ties
    continue
  }
  set block [dict get $cells $instance]
  set cell_type [dict get $cell_types $instance]
  set path $local_name
  if {![string match *_ASAP7_75t_R $cell_type]} {
    regsub {_ASAP7_75t_\w+$} $cell_type {_ASAP7_75t_R} cell_type
    append path .u_cell
  }
  puts $handle " (CELL"
  puts $handle "  (CELLTYPE \"$cell_type\")"
  puts $handle "  (INSTANCE $path)"
  if {[dict exists $port_delays $instance]} {
    puts $handle "  (DELAY\n   (ABSOLUTE"
    foreach port [dict get $port_delays $instance] {
      puts $handle "    $port"
    }
    puts $handle "   )\n  )"
  }
  foreach line [lrange $block 3 end-1] {
    puts $handle $line
  }
  puts $handle " )"
}
puts $handle ")"
close $handle
puts "mux_sdf: delays for [dict size $cells] of [dict size $local_names] cells, $ties tie cells without arcs, in $out_sdf"
