# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
# The host interface controller, the descriptor source and the NoC drive our inputs from registers.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# A neighbour's input register and a short wire beyond the edge.
set_load 10 [all_outputs]

# PORT BUDGETS
# Delays count from the mean clock arrival at the registers, where the neighbours' registers are clocked too.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# MODE
# The chains shift in this mode. The case comes after the port reference, because with it OpenSTA
# drops the rising arc of every ASAP7 clock gate, and the registers behind the gates, which the
# gates clock in shift as in func, would drop out of the mean.
set_case_analysis 1 [get_ports scan_en]

# host streams and request channels, north edge above each tile
set host_inputs [get_ports -filter "direction == input" host*]
set host_outputs [get_ports -filter "direction == output" host*]
set_input_delay {*}$outside -max 400 $host_inputs
set_input_delay {*}$outside -min 0 $host_inputs
set_output_delay {*}$outside -max 400 $host_outputs
set_output_delay {*}$outside -min 0 $host_outputs

# command, descriptor and completion ports, north edge above the shared logic
set shared_inputs [get_ports -filter "direction == input" {cmd_* desc_* cpl_*}]
set shared_outputs [get_ports -filter "direction == output" {cmd_* desc_* cpl_*}]
set_input_delay {*}$outside -max 440 $shared_inputs
set_input_delay {*}$outside -min 0 $shared_inputs
set_output_delay {*}$outside -max 440 $shared_outputs
set_output_delay {*}$outside -min 0 $shared_outputs

# NoC streams, south edge below each tile
set noc_inputs [get_ports -filter "direction == input" noc*]
set noc_outputs [get_ports -filter "direction == output" noc*]
set_input_delay {*}$outside -max 360 $noc_inputs
set_input_delay {*}$outside -min 0 $noc_inputs
set_output_delay {*}$outside -max 360 $noc_outputs
set_output_delay {*}$outside -min 0 $noc_outputs

# scan data, south edge
# The tester's budget at the scan clock.
set_input_delay {*}$outside -max 4000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# RESET
# rst_n is asynchronous and enters a two-flop synchronizer. Its delay only names the clock that the
# first stage samples with. The bound keeps the wire to that stage within one cycle, and no hold check applies.
set_input_delay {*}$outside 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 888
set_false_path -hold -from [get_ports rst_n]
