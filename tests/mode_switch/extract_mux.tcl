proc fail {message} {
  puts stderr "extract_mux: $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

foreach name {NETLIST TOP OUT} {
  if {![info exists env($name)]} {
    fail "$name is not set"
  }
}
set mux_cells [setting MUX_CELLS {u_clock_mux[./]*}]
set mux_output [setting MUX_OUTPUT {u_clock_mux?u_test_mux/Y}]

# Netlist port for each testbench port, where they differ
set port_map [dict create cap_g5_clk cap_g5_clk cap_g4_clk cap_g4_clk \
  scan_clk scan_clk test_mode test_mode select_g4 {}]
foreach {tb_port netlist_port} [setting PORT_MAP {}] {
  dict set port_map $tb_port $netlist_port
}
set tied [dict create scan_enable 1'b0 core_rst_n 1'b1 ring_rst_n 1'b1]

# LIBRARIES
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*]] 0]
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
  read_liberty $lib_dir/$macro.lib
}
if {[catch {read_verilog $env(NETLIST)} message]} {
  fail "cannot read $env(NETLIST): $message"
}
if {![link_design $env(TOP)]} {
  fail "cannot link $env(TOP)"
}

# CONE
# The fan-in of the mux output, taken through the mux's own cells and
# through gates, and cut at ports and at registers outside the mux.
set output_pin [get_pins -quiet $mux_output]
if {[llength $output_pin] != 1} {
  fail "expected one mux output pin $mux_output, found [llength $output_pin]"
}
set output_cell [get_cells -of_objects $output_pin]

set cone [dict create [get_full_name $output_cell] $output_cell]
set pending [list $output_cell]
set cut_nets {}
set port_nets [dict create]
while {[llength $pending]} {
  set cell [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach pin [get_pins -of_objects $cell -filter direction==input] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL}} {
      fail "[get_full_name $pin] is not connected"
    }
    set port [get_ports -quiet -of_objects $net]
    if {$port ne ""} {
      dict set port_nets [get_full_name $net] [get_full_name $port]
      continue
    }
    set driver [get_pins -quiet -of_objects $net -filter direction==output]
    if {[llength $driver] != 1} {
      fail "net [get_full_name $net] has [llength $driver] drivers"
    }
    set driver_cell [get_cells -of_objects $driver]
    set name [get_full_name $driver_cell]
    if {[dict exists $cone $name]} {
      continue
    }
    set master [get_property $driver_cell ref_name]
    set register [regexp {^(DFF|SDF|DHL|DLL|ICG|fakeram)} $master]
    if {[string match $mux_cells $name] || !$register} {
      dict set cone $name $driver_cell
      lappend pending $driver_cell
    } elseif {[get_full_name $net] ni $cut_nets} {
      lappend cut_nets [get_full_name $net]
    }
  }
}

# Testbench port of each netlist port in the cone
set port_inputs [dict create]
foreach {net port} $port_nets {
  set tb_port ""
  dict for {key value} $port_map {
    if {$value eq $port} {
      set tb_port $key
    }
  }
  if {$tb_port ne ""} {
    dict set port_inputs $net $tb_port
  } elseif {[dict exists $tied $port]} {
    dict set port_inputs $net [dict get $tied $port]
  } else {
    fail "port $port feeds the mux and has no value for the test"
  }
}

# The clock select is either a mapped port or the one net cut at an outside
# register. Its polarity is not known here, so the testbench finds it from
# the clock that it sees.
set select_nets $cut_nets
dict for {net value} $port_inputs {
  if {$value eq "select_g4"} {
    lappend select_nets $net
    dict unset port_inputs $net
  }
}
if {[llength $select_nets] != 1} {
  fail "expected one select net into the mux, found [llength $select_nets]: $select_nets"
}

# NETLIST OF THE CONE
set net_names [dict create]
proc local_net {net} {
  global net_names
  if {![dict exists $net_names $net]} {
    dict set net_names $net "n[dict size $net_names]"
  }
  return [dict get $net_names $net]
}

set instances {}
set cell_names {}
dict for {name cell} $cone {
  set connections {}
  foreach pin [get_pins -of_objects $cell] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL}} {
      continue
    }
    lappend connections ".[get_property $pin lib_pin_name]([local_net [get_full_name $net]])"
  }
  set local_name cell_[llength $instances]
  lappend instances "  [get_property $cell ref_name] $local_name ([join $connections {, }]);"
  lappend cell_names "$local_name $name [get_property $cell ref_name]"
}

set assigns {}
lappend assigns "  assign [local_net [lindex $select_nets 0]] = select_g4;"
dict for {net value} $port_inputs {
  lappend assigns "  assign [local_net $net] = $value;"
}
lappend assigns "  assign core_clk = [local_net [get_full_name [get_nets -of_objects $output_pin]]];"

set handle [open $env(OUT) w]
puts $handle "module clock_mux (cap_g5_clk, cap_g4_clk, scan_clk, select_g4, test_mode, g5_enabled, g4_enabled, core_clk);"
puts $handle "  input cap_g5_clk, cap_g4_clk, scan_clk, select_g4, test_mode;"
puts $handle "  output g5_enabled, g4_enabled, core_clk;"
puts $handle "  wire [join [dict values $net_names] {, }];"
puts $handle [join $assigns \n]
puts $handle [join $instances \n]
puts $handle "endmodule"
close $handle

# Netlist name of each cell, for the delay annotation
if {[info exists env(MAP)] && $env(MAP) ne ""} {
  set handle [open $env(MAP) w]
  puts $handle [join $cell_names \n]
  close $handle
}

puts "extract_mux: [dict size $cone] cells from $env(NETLIST), select from [lindex $select_nets 0]"
dict for {name cell} $cone {
  puts "  [get_property $cell ref_name] $name"
}
