# SCAN CLOCK
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# CAPTURE CLOCKS
# Both capture clocks keep running during shift and clock the mux's own
# synchronizers, which are not scan flops. The tester drives every clock at
# 100 MHz in shift, as the specification's shift limits give for clocks other
# than scan_clk, core_clk and ring_clk; the functional periods put the
# synchronizer's falling-edge stage against the gate enable at 1 ns with the
# shift uncertainty of 300 ps, a path that the test mux keeps off core_clk.
create_clock -name cap_g5_clk -period 10000 [get_ports cap_g5_clk]
set_clock_uncertainty -setup 300 [get_clocks cap_g5_clk]
set_clock_uncertainty -hold 8 [get_clocks cap_g5_clk]

create_clock -name cap_g4_clk -period 10000 [get_ports cap_g4_clk]
set_clock_uncertainty -setup 300 [get_clocks cap_g4_clk]
set_clock_uncertainty -hold 8 [get_clocks cap_g4_clk]

# RING CLOCK
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# CORE CLOCK
# core_clk starts at the clock mux output and follows scan_clk through it.
create_generated_clock -name core_clk -combinational \
  -source [get_ports scan_clk] -master_clock scan_clk \
  [get_pins u_clock_mux.u_test_mux/Y]
set_clock_uncertainty -setup 300 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# TEST CONTROLS
# The test mux passes scan_clk alone, so neither capture gate needs holding.
set_case_analysis 1 [get_ports test_mode]

# Every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_enable]

# PORT BUDGETS
set core_period 10000
set west_input_share 0.50
set east_output_share 0.50
set test_share 0.50
set test_mode_share 0.50

source [file join [file dirname [info script]] common.sdc]
