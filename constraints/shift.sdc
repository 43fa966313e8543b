# CLOCK
set clk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# scan_en is left free, so that its paths are timed at the shift period: from the port to
# the scan flops' SE pins, the clock gates' test enables and, through the wrappers, the SRAM
# chip enables. The clock then reaches every gated register through its gate, and the
# gating checks time the enables. Functional paths are timed here at the shift period as well.

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs come with a typical view only, so their own delays carry twice the margin of the cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_256x256 */fakeram7_64x256}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_256x256 */fakeram7_64x256}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set port_budget [expr {0.40 * $clk_period}]

set timed_inputs [get_ports {in_valid in_data[*] out_ready scan_en scan_in[*]}]
set timed_outputs [get_ports {in_ready out_valid out_data[*] scan_out[*]}]
set_input_delay {*}$outside -max $port_budget $timed_inputs
set_input_delay {*}$outside -min 0 $timed_inputs
set_output_delay {*}$outside -max $port_budget $timed_outputs
set_output_delay {*}$outside -min 0 $timed_outputs

# RESET
# rst_n is asynchronous and only reaches the two-stage synchronizer, so its wire is bounded to one functional period and not timed to clk.
set_max_delay 678.168 -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer resolves any arrival time of rst_n, so no hold check applies to it.
set_false_path -hold -from [get_ports rst_n]
