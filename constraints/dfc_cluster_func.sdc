# dfc_cluster functional mode

set period 943
set ring_period 5000

# Core clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Ring clock
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 28 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Functional mode
# Hold scan shift off so that every flop captures its functional input.
set_case_analysis 0 [get_ports scan_en]
# Hold test mode off so that every clock gate follows its own enable.
set_case_analysis 0 [get_ports test_mode]

# Boundary drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
# Leave the clock ports undriven for the hand-off views, because write_timing_model counts their drivers into every arc.
if {![info exists ::abstract_views]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk ring_clk}]
}
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets from the mean register clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Operand streams
# Inputs leave 380 ps inside, so two clusters side by side meet setup across the boundary.
set operand_inputs [get_ports {operand_*_in_data* operand_*_in_valid*}]
set operand_outputs [get_ports {operand_*_out_data* operand_*_out_valid*}]
set_input_delay {*}$core_outside -max 535 $operand_inputs
set_input_delay {*}$core_outside -min 0 $operand_inputs
set_output_delay {*}$core_outside -max 380 $operand_outputs
set_output_delay {*}$core_outside -min 0 $operand_outputs

# Stall returns
set_input_delay {*}$core_outside -max 490 [get_ports stall_*_in*]
set_input_delay {*}$core_outside -min 0 [get_ports stall_*_in*]
set_output_delay {*}$core_outside -max 425 [get_ports stall_*_out*]
set_output_delay {*}$core_outside -min 0 [get_ports stall_*_out*]

# Register ring
set_input_delay {*}$ring_outside -max 2500 [get_ports ring_in_*]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 2500 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out_*]

# Scan chain ends, chain 16 on the ring clock
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core_outside -max [expr {0.5 * $period}] $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max [expr {0.5 * $period}] $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$ring_outside -max [expr {0.5 * $ring_period}] [get_ports {scan_in[16]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$ring_outside -max [expr {0.5 * $ring_period}] [get_ports {scan_out[16]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[16]}]

# Scan inputs into the tiles
# Each core chain's input reaches a tile's scan input through its selector, up to 300 um away, where the tile's
# view adds about 120 ps to its first scan flop. In this mode scan_en is 0, so that flop and every other scan
# flop on the path inside the tile capture their functional input and the port's value reaches no state. The
# path is proven false on the tile's netlist by make scan-false-path.
set_false_path -from $core_scan_inputs -to [get_pins {u_tile_*/scan_in*}]

# Asynchronous resets
# Both resets assert asynchronously into their reset synchronizers, so only a bound on the wire is kept.
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# The ring reset is bounded by the ring period for the same reason.
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# Ring crossing
# Requests and acknowledges cross as levels through two-flop synchronizers, with the fields held stable, so each path is bounded to one core period.
set_max_delay $period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The held fields are sampled cycles after they settle, so the crossing has no hold requirement.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Acknowledges and read data cross back the same way and get the same bound.
set_max_delay $period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Read data is held until the request drops, so the return crossing has no hold requirement.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
