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
# Hold the Gen4 gate shut, so that only cap_g5_clk reaches the mux output. The
# Gen5 enable stays with its synchronizer, because an ICG cell whose enable
# is held at 1 passes no rising edge in the timer.
set_case_analysis 0 [get_pins u_clock_mux.u_gate_g4.u_cell/ENA]

# core_clk starts at the clock mux output and follows cap_g5_clk through it.
create_generated_clock -name core_clk -combinational \
  -source [get_ports cap_g5_clk] -master_clock cap_g5_clk \
  [get_pins u_clock_mux.u_test_mux/Y]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# TEST CONTROLS
# The tester holds scan_clk low outside shift.
set_case_analysis 0 [get_ports scan_clk]

# test_mode and scan_enable are left free here, unlike in the sign-off modes,
# so that hold repair also sees the shift paths into every scan input and
# scan_enable gets its own buffer tree.

# PORT BUDGETS
set core_period 1000
set west_input_share 0.40
set east_output_share 0.45
set test_share 0.50

# test_mode only changes between test sessions. It is free here, so it gets no
# budget, and its paths through the reset bypass keep the bound of the resets.
set test_mode_share 0

source [file join [file dirname [info script]] common.sdc]

# TEST MODE
# test_mode gets one Gen5 period from its pin, as the resets do. Its input
# delay drops the reference to the registers' mean clock arrival, which
# after the tree would take that arrival off the period, on paths through the
# reset bypass that end at register data pins.
set_input_delay 0 -clock core_clk [get_ports test_mode]
set_max_delay 1000 -ignore_clock_latency -from [get_ports test_mode]

# test_mode has no hold check, because it is static in operation.
set_false_path -hold -from [get_ports test_mode]

# SCAN ENABLE
# scan_enable changes only between shift and capture, and shift runs on
# scan_clk at 10 ns, as the shift mode times it. Here it would be held to the
# Gen5 period on its way to every core scan flop, so those paths get the ten
# Gen5 periods of one shift cycle.
set_multicycle_path 10 -setup -from [get_ports scan_enable] -to [get_clocks core_clk]
set_multicycle_path 9 -hold -from [get_ports scan_enable] -to [get_clocks core_clk]

# The ring flops capture scan_enable on ring_clk. scan_enable is budgeted
# against core_clk, so the path would otherwise get the closest pair of edges,
# one Gen5 period, less the ring clock's 300 ps of uncertainty. Counted in
# launch (core_clk) periods, the setup check gets the same ten Gen5 periods as
# the core flops, and the hold check goes back to the launch edge.
set_multicycle_path 10 -setup -start -from [get_ports scan_enable] -to [get_clocks ring_clk]
set_multicycle_path 9 -hold -start -from [get_ports scan_enable] -to [get_clocks ring_clk]

# SRAM HOLD MARGIN
# The SRAM views are typical only, so their hold figures are estimates. Repair
# pads every SRAM input for 15 ps more hold than the sign-off modes ask, which
# leaves at least 10 ps there after extraction at SS and FF.
set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "name == clk"]
set_clock_uncertainty -hold 23 $sram_clock_pins
