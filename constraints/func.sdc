# CLOCK
set clk_period 678.168
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# scan_en is 0 in functional mode, so that its paths and the shift paths are timed in the
# shift mode, where scan_en is free.
set_case_analysis 0 [get_ports scan_en]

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

# input stream
set_input_delay {*}$outside -max 270 [get_ports {in_valid in_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {in_valid in_data[*]}]
set_output_delay {*}$outside -max 270 [get_ports in_ready]
set_output_delay {*}$outside -min 0 [get_ports in_ready]

# result stream
set_input_delay {*}$outside -max 340 [get_ports out_ready]
set_input_delay {*}$outside -min 0 [get_ports out_ready]
set_output_delay {*}$outside -max 340 [get_ports {out_valid out_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {out_valid out_data[*]}]

# scan
# Scan ports carry no functional data, but they keep their shift-mode share of the period.
# scan_en's delay times no path while it is held at 0 (MODE, above); the layout flow lifts
# that hold for its design-rule repairs and reads scan_en with this delay there.
set scan_budget [expr {0.40 * $clk_period}]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# RESET
# rst_n is asynchronous and only reaches the two-stage synchronizer, so its wire is bounded to one period and not timed to clk.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer resolves any arrival time of rst_n, so no hold check applies to it.
set_false_path -hold -from [get_ports rst_n]
