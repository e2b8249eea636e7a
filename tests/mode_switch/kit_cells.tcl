if {[llength $argv] < 3} {
  puts stderr "usage: tclsh kit_cells.tcl OUT.v OUT.f SOURCE..."
  exit 2
}
lassign $argv out_models out_list
set sources [lrange $argv 2 end]

# KIT MODELS
# The kit has Verilog for its RVT cells only. Every other flavor becomes a
# wrapper around its RVT twin, which has the same function, and the kit's
# files are read where they lie.
set kit_dir $env(FLOW_HOME)/platforms/asap7/verilog/stdcell
set kit_files [lsort [glob -nocomplain $kit_dir/asap7sc7p5t_*_RVT_TT_*.v]]
if {[llength $kit_files] != 5} {
  puts stderr "kit_cells: expected five model files in $kit_dir, found [llength $kit_files]"
  exit 1
}
lappend kit_files $kit_dir/empty.v

set ports [dict create]
foreach file $kit_files {
  set handle [open $file]
  set module ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*module\s+(\w+)} $line -> name]} {
      set module $name
      dict set ports $module {}
    } elseif {$module ne "" && [regexp {^\s*(input|output)\s+([^;]*);} $line -> direction names]} {
      foreach port [split [string map {" " "" "\t" ""} $names] ,] {
        dict lappend ports $module [list $direction $port]
      }
    } elseif {[regexp {^\s*endmodule} $line]} {
      set module ""
    }
  }
  close $handle
}

# CELLS IN USE
set masters {}
foreach source $sources {
  set handle [open $source]
  set text [read $handle]
  close $handle
  foreach master [regexp -all -inline {\m[A-Za-z0-9]+_ASAP7_75t_(?:R|L|SL|SRAM)\M} $text] {
    if {$master ni $masters} {
      lappend masters $master
    }
  }
}

# WRAPPERS
set missing {}
set handle [open $out_models w]
puts $handle "`timescale 1ns/10ps"
foreach master [lsort $masters] {
  regexp {^(.*)_ASAP7_75t_(\w+)$} $master -> cell flavor
  set twin ${cell}_ASAP7_75t_R
  if {![dict exists $ports $twin]} {
    lappend missing $master
    continue
  }
  if {$flavor eq "R"} {
    continue
  }
  set names {}
  set declarations {}
  set connections {}
  foreach port [dict get $ports $twin] {
    lassign $port direction name
    lappend names $name
    lappend declarations "  $direction $name;"
    lappend connections ".${name}($name)"
  }
  puts $handle "\nmodule $master ([join $names {, }]);"
  if {[llength $declarations]} {
    puts $handle [join $declarations \n]
  }
  puts $handle "  $twin u_cell ([join $connections {, }]);"
  puts $handle "endmodule"
}
close $handle

if {[llength $missing]} {
  puts stderr "kit_cells: no kit model for [join $missing {, }]"
  exit 1
}

set handle [open $out_list w]
foreach file $kit_files {
  puts $handle $file
}
puts $handle [file normalize $out_models]
close $handle
puts "kit_cells: [llength $masters] cells, models in $out_models"
