set step $::env(PLACE_STEP)
set stage_input [dict get {global 3_2_slice.odb detail 3_4_scan_stitch.odb} $step]
source [file join [file dirname [info script]] setup.tcl]

if {$step eq "global"} {
  # GLOBAL PLACEMENT
  # The slice registers are locked already, so the rest is placed around them.
  global_placement -timing_driven -density $::env(PLACE_DENSITY)
  write_db $results/3_3_global.odb
} else {
  # REPAIR
  # Repair also builds the buffer tree of scan_en, which reaches every flop and clock gate.
  estimate_parasitics -placement
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  report_net -connections scan_en

  # The paths as the netlist leaves them are kept, since they show where the RTL is long.
  report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
    -format summary > $reports/3_before_repair.rpt
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

  # LEGALIZATION
  detailed_placement
  improve_placement
  check_placement -verbose
  write_db $results/3_5_place.odb
  write_def $results/3_place.def
  write_verilog -remove_cells {TAPCELL*} $results/3_place.v
}
