set stage_input [expr {[info exists ::env(FINAL_INPUT)] ? $::env(FINAL_INPUT) : "5_1_eco.odb"}]
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] steps.tcl]

# CONNECTIONS
# The stage fails on an open or dangling wire, a supply whose shapes fall apart, or a
# cell or macro supply pin left unconnected.
set block [ord::get_db_block]
set opens [check_wiring]
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
puts "Wiring faults: $opens; unconnected supply pins: [llength $loose]"
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports/6_grid_$net.rpt
}
if {$opens > 0 || [llength $loose] > 0} {
  error "routed layout not whole: $opens wiring faults, [llength $loose] unconnected supply pins [lrange $loose 0 4]"
}

# HAND-OFF FILES
# The DEF goes out before extraction, which drops the router's patches. The netlist
# leaves out fillers and taps, which have no logic.
write_db $results/6_final.odb
write_def $results/final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $results/final.v
write_sdc $results/final.sdc

# PARASITICS
extract_both_corners $results/final.spef

# TIMING AT BOTH CORNERS
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $reports/6_setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $reports/6_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_electrical.rpt

set summary [open $reports/6_timing.rpt w]
write_slack_summary $summary

foreach side {max min} corner {slow fast} word {setup hold} {
  puts $summary "\nTen worst $word paths at the $corner corner"
  puts $summary [format "%8s  %-60s %s" slack start end]
  foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 10 \
                  -endpoint_path_count 1 -sort_by_slack] {
    puts $summary [format "%8.1f  %-60s %s" [get_property $path slack] \
      [string map {\\ ""} [get_full_name [get_property $path startpoint]]] \
      [string map {\\ ""} [get_full_name [get_property $path endpoint]]]]
  }
}
close $summary

# CELLS
set counts [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master]} {
    dict incr counts filler
  } elseif {[string match TAPCELL* $master]} {
    dict incr counts tap
  } elseif {[[$inst getMaster] isBlock]} {
    dict incr counts macro
  } else {
    dict incr counts cell
  }
}
set usage [open $reports/6_cells.rpt w]
dict for {kind count} $counts {
  puts $usage [format "%-7s %8d" $kind $count]
}
close $usage

report_design_area
puts [exec cat $reports/6_timing.rpt]
puts [exec cat $reports/6_cells.rpt]
