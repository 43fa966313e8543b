set stage_input [expr {[info exists ::env(ROUTE_INPUT)] ? $::env(ROUTE_INPUT) : "4_cts.odb"}]
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] steps.tcl]

# GLOBAL ROUTE
# Signals stay on M2 to M7 and clocks on M4 to M7, since M8 and M9 carry the supply.
set_global_routing_layer_adjustment M2-M7 $::env(ROUTE_LAYER_ADJUSTMENT)
global_route -congestion_report_file $reports/5_congestion.rpt

# REPAIR ON GLOBAL ROUTES
# As after the tree, the design rules are repaired with scan_en free, so that its nets
# have slew.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -global_routing
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
read_sdc $::env(SDC_FILE)
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_route -congestion_report_file $reports/5_congestion.rpt

estimate_parasitics -global_routing
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# ANTENNAS
# The kit's LEF states no antenna rules, so this is expected to find nothing.
check_antennas -report_file $reports/5_antenna.rpt

# DETAILED ROUTE AND FILL
route_and_fill $reports/5_route_drc.rpt

# The DEF and the netlist are written before any extraction.
write_db $results/5_route.odb
write_def $results/5_route.def
write_verilog -remove_cells {FILLER* TAPCELL*} $results/5_route.v
