# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are characterised at the typical corner only, so their arcs take 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# DRIVERS AND LOADS
# Every tile input, clk included, comes from a station register or a top-level buffer of about this size.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# A station input about 20 um away, or a top-level port buffer in the margin.
set_load 4 [all_outputs]

# PORT BUDGETS, VERSION 2
# Delays count from the mean clock arrival at the tile registers. Each is the worst of the eight
# contexts in the first flat timing, without the top's hold buffers, since the tile repairs hold on
# its side of every pin.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# MODE
# The chains shift in this mode. The case comes after the port reference, because with it OpenSTA
# drops the rising arc of every ASAP7 clock gate, and the registers behind the gates, which the
# gates clock in shift as in func, would drop out of the mean.
set_case_analysis 1 [get_ports scan_en]

# host side, north edge
set host_inputs [get_ports -filter "direction == input" host_*]
set host_outputs [get_ports -filter "direction == output" host_*]
set_input_delay {*}$outside -max 450 $host_inputs
set_input_delay {*}$outside -min -5 $host_inputs
set_output_delay {*}$outside -max 565 $host_outputs
set_output_delay {*}$outside -min 55 $host_outputs

# NoC side, south edge
set noc_inputs [get_ports -filter "direction == input" noc_*]
set noc_outputs [get_ports -filter "direction == output" noc_*]
set_input_delay {*}$outside -max 580 $noc_inputs
set_input_delay {*}$outside -min -5 $noc_inputs
set_output_delay {*}$outside -max 415 $noc_outputs
set_output_delay {*}$outside -min 55 $noc_outputs

# control bundle to and from the station, west edge
set control_inputs [get_ports -filter "direction == input" {tcmd_* fetch_* tcpl_*}]
set control_outputs [get_ports -filter "direction == output" {tcmd_* fetch_* tcpl_*}]
set_input_delay {*}$outside -max 375 $control_inputs
set_input_delay {*}$outside -min 5 $control_inputs
set_output_delay {*}$outside -max 90 $control_outputs
set_output_delay {*}$outside -min 5 $control_outputs

# reset from the station's reset register
set_input_delay {*}$outside -max 335 [get_ports rst_n]
set_input_delay {*}$outside -min 55 [get_ports rst_n]

# scan data, west edge beside the control bundle
# The tester's 4 ns at the top plus up to 400 ps of top-level wire to the tile's west edge.
set_input_delay {*}$outside -max 4400 [get_ports scan_in*]
set_input_delay {*}$outside -min 25 [get_ports scan_in*]
set_output_delay {*}$outside -max 4400 [get_ports scan_out*]
set_output_delay {*}$outside -min 35 [get_ports scan_out*]
