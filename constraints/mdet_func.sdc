# mdet, functional mode (times in ps, loads in fF)

source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 1017.25 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their own delays carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeregfile_128x64}]

# Test pins are static in this mode: scan shift is off and the reset
# synchronizers and clock gates work normally.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# west: symbols
set core_outside [at_mean_arrival clk]
set_input_delay {*}$core_outside -max 460 [get_ports {sym_valid sym_data*}]
set_input_delay {*}$core_outside -min 0 [get_ports {sym_valid sym_data*}]
set_output_delay {*}$core_outside -max 460 [get_ports sym_ready]
set_output_delay {*}$core_outside -min 0 [get_ports sym_ready]

# west: channel estimates
set_input_delay {*}$core_outside -max 410 [get_ports {chan_valid chan_data*}]
set_input_delay {*}$core_outside -min 0 [get_ports {chan_valid chan_data*}]
set_output_delay {*}$core_outside -max 410 [get_ports chan_ready]
set_output_delay {*}$core_outside -min 0 [get_ports chan_ready]

# east: LLRs
set_input_delay {*}$core_outside -max 660 [get_ports llr_ready]
set_input_delay {*}$core_outside -min 0 [get_ports llr_ready]
set_output_delay {*}$core_outside -max 660 [get_ports {llr_valid llr_data* llr_last}]
set_output_delay {*}$core_outside -min 0 [get_ports {llr_valid llr_data* llr_last}]

# north: register ring
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 5000 [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$ring_outside -max 5000 [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_valid ring_out_data*}]

# North: scan ports. In this mode scan_in reaches only the SI pin of the
# first flop of its chain, which the low scan_en deselects, so it gets a
# nominal 10 ps here and shift times it at 5 ns. scan_out is held low.
set_input_delay {*}$core_outside -max 10 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$ring_outside -max 10 [get_ports {scan_in[8]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[8]}]

# resets
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock clk 0 [get_ports ring_rst_n]
set_input_delay -clock ring_clk 0 -add_delay [get_ports ring_rst_n]

# Resets are asserted asynchronously and released through the reset
# synchronizers, so each pin is bounded to one core period.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# A reset pin may fall at any point of a cycle (interface description,
# section Resets), so it has no hold requirement against either clock. Bench
# runs core_reset and ring_reset drop the resets at 0.37, 0.5 and 0.81 of a
# core cycle and at 32 points of a ring write, and check every handshake.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# The core reset synchronizer's output core_rst_n (QN of
# u_core_reset.u_second) closes sym_ready, chan_ready and llr_valid as soon
# as rst_n falls, through the flop's asynchronous set, which the max delay
# above bounds from the pin. On a clock edge the output never falls: the
# flop loads the first stage's QN, which is high only while rst_n is low
# (the flop is then held set, output low) or until the first stage's first
# edge after the release (the output is still low). It rises on a clock
# edge, n, only if the first stage loaded its 1 on an earlier edge with
# rst_n high since then, so the output was already low at edge n-1: a fall
# between n-1 and n would have cleared the first stage again. Each of the
# three ports is ANDed with port_rst_n, two plain flops behind the output
# (core_rst_q_n loads the output, port_rst_n loads core_rst_q_n), so
# core_rst_q_n loaded a low at edge n-1 and port_rst_n loads it at edge n.
# In the cycle in which the output rises, every port is held closed by
# port_rst_n, and the clocked edge never reaches a port: a false path for
# setup, from that flop to those three ports only. Their hold checks stay.
# Run so11p timed llr_valid from this flop at -18.9 ps at SS.
set_false_path -setup -from [get_cells u_core_reset.u_second] -to [get_ports {sym_ready chan_ready llr_valid}]

# Mailbox crossing. The request toggle passes through a two-flop
# synchronizer and its fields are held until the synchronized toggle is
# seen, so each ring-to-core path is bounded to one core period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The same ring-to-core paths have no hold requirement.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# The acknowledge toggle and its answer cross back the same way, so each
# core-to-ring path is bounded to one core period as well.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The same core-to-ring paths have no hold requirement.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
