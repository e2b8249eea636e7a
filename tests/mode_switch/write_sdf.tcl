proc fail {message} {
  puts stderr "write_sdf: $message"
  exit 1
}

foreach name {NETLIST TOP SPEF CORNER OUT} {
  if {![info exists env($name)] || $env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name {NETLIST SPEF} {
  if {![file readable $env($name)]} {
    fail "cannot read $env($name)"
  }
}
if {$env(CORNER) ni {SS FF}} {
  fail "unknown corner $env(CORNER)"
}

# LIBRARIES
# The fakeram views exist at the typical corner only.
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set files [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_$env(CORNER)_nldm_2*]]
    if {![llength $files]} {
      fail "no $group $vt Liberty at $env(CORNER) in $lib_dir"
    }
    read_liberty [lindex $files 0]
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
  read_liberty $lib_dir/$macro.lib
}

# NETLIST AND PARASITICS
if {[catch {read_verilog $env(NETLIST)} message]} {
  fail "cannot read $env(NETLIST): $message"
}
if {![link_design $env(TOP)]} {
  fail "cannot link $env(TOP)"
}
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
if {[catch {read_spef $env(SPEF)} message]} {
  fail "cannot read $env(SPEF): $message"
}

# UNANNOTATED NETS
# Every net into or out of a cell of the mux must carry parasitics, or its
# wire delay would be written as zero.
if {[info exists env(CELLS)] && $env(CELLS) ne ""} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set unannotated [lrange [split [sta::redirect_string_end] \n] 1 end]
  set unannotated [lmap line $unannotated {string trim $line}]

  set handle [open $env(CELLS)]
  set cell_names [lmap line [split [string trim [read $handle]] \n] {lindex $line 1}]
  close $handle
  set missing {}
  foreach name $cell_names {
    set cell [get_cells -quiet $name]
    if {$cell eq ""} {
      fail "no cell $name in $env(NETLIST)"
    }
    foreach pin [get_pins -of_objects $cell] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net in {"" NULL}} {
        continue
      }
      foreach driver [concat [get_pins -quiet -of_objects $net -filter direction==output] \
                             [get_ports -quiet -of_objects $net -filter direction==input]] {
        set driver_name [get_full_name $driver]
        if {$driver_name in $unannotated && $driver_name ni $missing} {
          lappend missing $driver_name
        }
      }
    }
  }
  if {[llength $missing]} {
    fail "no parasitics on the nets driven by [join $missing {, }]"
  }
  puts "write_sdf: parasitics on every net of [llength $cell_names] cells"
}

# SDF
write_sdf -gzip -no_timestamp -no_version -divider . $env(OUT)
puts "write_sdf: $env(CORNER) delays in $env(OUT)"
