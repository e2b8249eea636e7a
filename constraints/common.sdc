# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their arcs carry twice the derate of
# the cells at every corner. Their setup and hold times both grow by it.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram*]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# WEST: REQUEST AND COMPLETION STREAMS
set core_arrival [at_mean_arrival core_clk]
set west_inputs [get_ports {req_* cpl_*}]
set_input_delay {*}$core_arrival -max [expr {$west_input_share * $core_period}] $west_inputs
set_input_delay {*}$core_arrival -min 0 $west_inputs

# EAST: RECORD STREAM
set east_outputs [get_ports rec_*]
set_output_delay {*}$core_arrival -max [expr {$east_output_share * $core_period}] $east_outputs
set_output_delay {*}$core_arrival -min 0 $east_outputs

# NORTH: REGISTER RING
set ring_arrival [at_mean_arrival ring_clk]
set_input_delay {*}$ring_arrival -max 5000 [get_ports ring_in_*]
set_input_delay {*}$ring_arrival -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_arrival -max 5000 [get_ports ring_out_*]
set_output_delay {*}$ring_arrival -min 0 [get_ports ring_out_*]

# SOUTH: TEST AND RESET
# Chains 0 to 34 shift on core_clk and chain 35 on ring_clk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 35} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_test_inputs [get_ports [concat scan_enable $core_scan_in]]
set core_test_outputs [get_ports $core_scan_out]
set core_test_delay [expr {$test_share * $core_period}]
set_input_delay {*}$core_arrival -max $core_test_delay $core_test_inputs
set_input_delay {*}$core_arrival -min 0 $core_test_inputs
set_output_delay {*}$core_arrival -max $core_test_delay $core_test_outputs
set_output_delay {*}$core_arrival -min 0 $core_test_outputs

set_input_delay {*}$core_arrival -max [expr {$test_mode_share * $core_period}] [get_ports test_mode]
set_input_delay {*}$core_arrival -min 0 [get_ports test_mode]

set ring_test_delay [expr {$test_share * 10000}]
set_input_delay {*}$ring_arrival -max $ring_test_delay [get_ports {scan_in[35]}]
set_input_delay {*}$ring_arrival -min 0 [get_ports {scan_in[35]}]
set_output_delay {*}$ring_arrival -max $ring_test_delay [get_ports {scan_out[35]}]
set_output_delay {*}$ring_arrival -min 0 [get_ports {scan_out[35]}]

# RESETS
# Both resets are asserted asynchronously and released through a two-flop
# synchronizer in their own domain, so they have no budget against a clock.
set_input_delay {*}$core_arrival 0 [get_ports core_rst_n]
set_input_delay {*}$ring_arrival 0 [get_ports ring_rst_n]
set reset_inputs [get_ports {core_rst_n ring_rst_n}]

# Each reset gets one Gen5 period from its pin, which also bounds the
# assertion through the synchronizer's test bypass.
set_max_delay 1000 -ignore_clock_latency -from $reset_inputs

# A reset pin has no removal check, because its release is synchronized.
set_false_path -hold -from $reset_inputs

# CROSSINGS
# Each synchronized signal gets one Gen5 period to its first stage, and no hold
# check, because the two clocks have no fixed phase.

# Mailbox request, ring to core
set_max_delay 1000 -ignore_clock_latency \
  -from [get_cells u_ring_node.mailbox_request*] \
  -to [get_pins u_register_bank.u_request_sync.stage1*/D]
# No hold check on the request crossing
set_false_path -hold \
  -from [get_cells u_ring_node.mailbox_request*] \
  -to [get_pins u_register_bank.u_request_sync.stage1*/D]

# Mailbox acknowledge, core to ring
set_max_delay 1000 -ignore_clock_latency \
  -from [get_cells u_register_bank.mailbox_acknowledge*] \
  -to [get_pins u_ring_node.u_acknowledge_sync.stage1*/D]
# No hold check on the acknowledge crossing
set_false_path -hold \
  -from [get_cells u_register_bank.mailbox_acknowledge*] \
  -to [get_pins u_ring_node.u_acknowledge_sync.stage1*/D]

# Core reset state, core to ring
set_max_delay 1000 -ignore_clock_latency \
  -from [get_cells u_core_reset_sync.stage2*] \
  -to [get_pins u_ring_node.u_core_state_sync.stage1*/D]
# No hold check on the reset state crossing
set_false_path -hold \
  -from [get_cells u_core_reset_sync.stage2*] \
  -to [get_pins u_ring_node.u_core_state_sync.stage1*/D]

# Clock select, ring to both capture clocks
set_max_delay 1000 -ignore_clock_latency \
  -from [get_cells u_ring_node.clock_select*] \
  -to [get_pins u_clock_mux.u_sync_g*.stage1*/D]
# No hold check on the clock select crossing
set_false_path -hold \
  -from [get_cells u_ring_node.clock_select*] \
  -to [get_pins u_clock_mux.u_sync_g*.stage1*/D]

# Each branch of the clock mux opens only after the other branch's enable has
# fallen, and that enable crosses between the capture clocks.
set_max_delay 1000 -ignore_clock_latency \
  -from [get_cells u_clock_mux.u_sync_g4.stage2*] \
  -to [get_pins u_clock_mux.u_sync_g5.stage1*/D]
# No hold check on the Gen4 enable crossing
set_false_path -hold \
  -from [get_cells u_clock_mux.u_sync_g4.stage2*] \
  -to [get_pins u_clock_mux.u_sync_g5.stage1*/D]

# Gen5 enable, cap_g5_clk to cap_g4_clk
set_max_delay 1000 -ignore_clock_latency \
  -from [get_cells u_clock_mux.u_sync_g5.stage2*] \
  -to [get_pins u_clock_mux.u_sync_g4.stage1*/D]
# No hold check on the Gen5 enable crossing
set_false_path -hold \
  -from [get_cells u_clock_mux.u_sync_g5.stage2*] \
  -to [get_pins u_clock_mux.u_sync_g4.stage1*/D]

# The mailbox address, data and direction are held from before the request
# rises until after the acknowledge. The register bank loads the read data at
# the edge that raises the acknowledge, and the ring node samples it one ring
# cycle after the acknowledge leaves its synchronizer, so the data is settled
# by then. The same bound keeps their skew against the synchronized handshake
# within one Gen5 period.
set mailbox_held [get_cells {u_ring_node.mailbox_address* u_ring_node.mailbox_data* u_ring_node.mailbox_write*}]
set_max_delay 1000 -ignore_clock_latency -from $mailbox_held -to [get_clocks core_clk]
# No hold check on the held request words
set_false_path -hold -from $mailbox_held -to [get_clocks core_clk]

# Read data, core to ring
set read_data_held [get_cells u_register_bank.mailbox_read_data*]
set_max_delay 1000 -ignore_clock_latency -from $read_data_held -to [get_clocks ring_clk]
# No hold check on the held read data
set_false_path -hold -from $read_data_held -to [get_clocks ring_clk]
