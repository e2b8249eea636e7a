if {[llength $argv] != 2 || [lindex $argv 0] ni {good long capture slvt}} {
  puts stderr "usage: tclsh stitched_netlist.tcl good|long|capture|slvt OUT.v"
  exit 2
}
lassign $argv variant out

set lines {}
lappend lines "module woodrush_psd (cap_g5_clk, cap_g4_clk, req_valid, req_header, req_timestamp,"
lappend lines "  cpl_valid, cpl_start, cpl_end, cpl_header, cpl_payload, rec_valid, rec_data, ring_clk,"
lappend lines "  ring_in_valid, ring_in_data, ring_out_valid, ring_out_data, scan_clk, scan_enable, scan_in,"
lappend lines "  scan_out, test_mode, core_rst_n, ring_rst_n);"
foreach {direction width names} {
  input 1 {cap_g5_clk cap_g4_clk req_valid cpl_valid cpl_start cpl_end ring_clk ring_in_valid}
  input 1 {scan_clk scan_enable test_mode core_rst_n ring_rst_n}
  input 128 {req_header cpl_header}
  input 64 {req_timestamp}
  input 512 {cpl_payload}
  input 8 {ring_in_data}
  input 36 {scan_in}
  output 1 {rec_valid ring_out_valid}
  output 128 {rec_data}
  output 8 {ring_out_data}
  output 36 {scan_out}
} {
  set range [expr {$width > 1 ? "\[[expr {$width - 1}]:0\] " : ""}]
  foreach name $names {
    lappend lines "  $direction $range$name;"
  }
}

# CORE CLOCK
lappend lines "  wire test_mode_n, core_clk, tie_low;"
lappend lines "  INVx2_ASAP7_75t_SL u_test_mode_inv (.Y(test_mode_n), .A(test_mode));"
lappend lines "  AO22x2_ASAP7_75t_SL u_test_mux (.Y(core_clk), .A1(cap_g5_clk), .A2(test_mode_n), .B1(scan_clk), .B2(test_mode));"
lappend lines "  TIELOx1_ASAP7_75t_L u_tie_low (.L(tie_low));"
foreach port {rec_valid ring_out_valid} {
  lappend lines "  TIELOx1_ASAP7_75t_L u_tie_$port (.L($port));"
}

# CHAINS
# Chain 0 has exactly the specification's 1,000 flops, chain 35 runs on
# ring_clk, and every fourth chain starts with two falling-edge flops as the
# layout flow orders them. The faulty variants give chain 5 a flop too many, tie one scan
# enable of chain 7 low, or build chain 0 in SLVT cells.
for {set chain 0} {$chain < 36} {incr chain} {
  set length [expr {$chain == 0 ? 1000 : 2 + (37 * $chain) % 29}]
  if {$variant eq "long" && $chain == 5} {
    set length 1001
  }
  set flop SDFHx1_ASAP7_75t_L
  if {$variant eq "slvt" && $chain == 0} {
    set flop SDFHx1_ASAP7_75t_SL
  }
  set clock [expr {$chain == 35 ? "ring_clk" : "core_clk"}]
  set previous "scan_in\[$chain\]"
  for {set stage 0} {$stage < $length} {incr stage} {
    set name "chain${chain}_stage$stage"
    set enable scan_enable
    if {$variant eq "capture" && $chain == 7 && $stage == 3} {
      set enable tie_low
    }
    if {($chain + $stage) % 5 == 1} {
      lappend lines "  wire ${name}_si;"
      lappend lines "  INVxp33_ASAP7_75t_L ${name}_inv (.Y(${name}_si), .A($previous));"
      set previous ${name}_si
    } elseif {($chain + $stage) % 7 == 2} {
      lappend lines "  wire ${name}_si;"
      lappend lines "  BUFx2_ASAP7_75t_L ${name}_buf (.Y(${name}_si), .A($previous));"
      set previous ${name}_si
    }
    lappend lines "  wire ${name}_qn;"
    set master $flop
    if {$chain % 4 == 3 && $stage < 2} {
      set master [string map {SDFH SDFL} $flop]
    }
    lappend lines "  $master $name (.QN(${name}_qn), .D(req_valid), .SE($enable), .SI($previous), .CLK($clock));"
    set previous ${name}_qn
  }
  lappend lines "  BUFx2_ASAP7_75t_L chain${chain}_out (.Y(scan_out\[$chain\]), .A($previous));"
}
lappend lines "endmodule"

set handle [open $out w]
puts $handle [join $lines \n]
close $handle
