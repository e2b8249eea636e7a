if {[llength $argv] != 1} {
  puts stderr "usage: tclsh bad_mux_netlist.tcl OUT.v"
  exit 2
}

# The capture clocks meet in a plain AO22 with no synchronizers, so a select
# change cuts the running clock's pulse short.
set handle [open [lindex $argv 0] w]
puts $handle {module woodrush_psd (cap_g5_clk, cap_g4_clk, scan_clk, test_mode, ring_clk, ring_in_data, rec_valid);
  input cap_g5_clk;
  input cap_g4_clk;
  input scan_clk;
  input test_mode;
  input ring_clk;
  input ring_in_data;
  output rec_valid;
  wire select_n;
  wire select;
  wire functional_clock;
  wire test_mode_n;
  wire core_clk;
  wire valid_n;

  DFFHQNx1_ASAP7_75t_L \u_ring_node.clock_select_reg  (.QN(select_n), .D(ring_in_data), .CLK(ring_clk));
  INVx1_ASAP7_75t_L \u_clock_mux.u_select_inv  (.Y(select), .A(select_n));
  AO22x2_ASAP7_75t_SL \u_clock_mux.u_branch_mux  (.Y(functional_clock), .A1(cap_g5_clk), .A2(select_n), .B1(cap_g4_clk), .B2(select));
  INVx2_ASAP7_75t_SL \u_clock_mux.u_test_mode_inv  (.Y(test_mode_n), .A(test_mode));
  AO22x2_ASAP7_75t_SL \u_clock_mux.u_test_mux  (.Y(core_clk), .A1(functional_clock), .A2(test_mode_n), .B1(scan_clk), .B2(test_mode));
  DFFHQNx1_ASAP7_75t_L \u_record_egress.valid_reg  (.QN(valid_n), .D(valid_n), .CLK(core_clk));
  INVx1_ASAP7_75t_L \u_record_egress.valid_inv  (.Y(rec_valid), .A(valid_n));
endmodule}
close $handle
