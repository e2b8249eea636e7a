# CAPTURE CLOCKS
create_clock -name cap_g5_clk -period 1000 [get_ports cap_g5_clk]
set_clock_uncertainty -setup 30 [get_clocks cap_g5_clk]
set_clock_uncertainty -hold 8 [get_clocks cap_g5_clk]

create_clock -name cap_g4_clk -period 2000 [get_ports cap_g4_clk]
set_clock_uncertainty -setup 60 [get_clocks cap_g4_clk]
set_clock_uncertainty -hold 8 [get_clocks cap_g4_clk]

# RING CLOCK
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# CORE CLOCK
# Hold the Gen5 gate shut, so that only cap_g4_clk reaches the mux output. The
# Gen4 enable stays with its synchronizer, because an ICG cell whose enable
# is held at 1 passes no rising edge in the timer.
set_case_analysis 0 [get_pins u_clock_mux.u_gate_g5.u_cell/ENA]

# core_clk starts at the clock mux output and follows cap_g4_clk through it.
create_generated_clock -name core_clk -combinational \
  -source [get_ports cap_g4_clk] -master_clock cap_g4_clk \
  [get_pins u_clock_mux.u_test_mux/Y]
set_clock_uncertainty -setup 60 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# TEST CONTROLS
# The tester holds scan_clk low outside shift.
set_case_analysis 0 [get_ports scan_clk]

# The test mux passes the capture clock in functional modes.
set_case_analysis 0 [get_ports test_mode]

# Every scan flop takes its functional input.
set_case_analysis 0 [get_ports scan_enable]

# PORT BUDGETS
set core_period 2000
set west_input_share 0.40
set east_output_share 0.45
set test_share 0.50
set test_mode_share 0.50

source [file join [file dirname [info script]] common.sdc]
