set stage_input 3_5_place.odb
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] steps.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -placement

# SETUP AT THE SLOW CORNER
# Clocks are still ideal, the SRAM clocks too, whose early taps come with the tree.
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 \
  > $reports/3_setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 \
  -format full_clock_expanded -digits 1 > $reports/3_hold_fast.rpt

report_wns -digits 1
report_tns -digits 1

set summary [open $reports/3_timing.rpt w]
write_slack_summary $summary

# Logic depth counts the cells that a path passes, the launching register left out.
puts $summary "\nTen worst setup paths at the slow corner"
puts $summary [format "%8s %5s  %-60s %s" slack depth start end]
foreach path [lrange [find_timing_paths -path_delay max -corner slow -group_path_count 10 \
                -endpoint_path_count 1 -sort_by_slack] 0 9] {
  set depth 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    incr depth
  }
  set start [get_full_name [get_property $path startpoint]]
  if {![get_property [get_property $path startpoint] is_port]} {
    incr depth -1
  }
  puts $summary [format "%8.1f %5d  %-60s %s" [get_property $path slack] $depth \
    [string map {\\ ""} $start] [string map {\\ ""} [get_full_name [get_property $path endpoint]]]]
}
close $summary

# UTILIZATION
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set macro_area 0.0
set cell_area 0.0
set tap_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP" || [$master isEndCap]} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
set usage [open $reports/3_utilization.rpt w]
puts $usage [format "core %.1f um2, macros %.1f um2, cells %.1f um2 (%d), taps %.1f um2" \
  $core_area $macro_area $cell_area $cell_count $tap_area]
puts $usage [format "utilization %.1f%% (cells, taps and macros over the core)" \
  [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]

# DENSITY HOT SPOTS
# Cell area over free area in bins of 10.8 um, macros counted as taken.
set bin [expr {round(10.8 * $dbu)}]
array set used {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set key "[expr {([$box xCenter] - [$core xMin]) / $bin}],[expr {([$box yCenter] - [$core yMin]) / $bin}]"
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set area [expr {[$box dx] * double([$box dy])}]
  set used($key) [expr {[info exists used($key)] ? $used($key) + $area : $area}]
}
set free_area [expr {double($bin) * $bin}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  for {set x [$box xMin]} {$x < [$box xMax]} {incr x $bin} {
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $bin} {
      set key "[expr {($x - [$core xMin]) / $bin}],[expr {($y - [$core yMin]) / $bin}]"
      set blocked($key) 1
    }
  }
}
set bins {}
foreach key [array names used] {
  if {![info exists blocked($key)]} {
    lappend bins [list $key [expr {$used($key) / $free_area}]]
  }
}
puts $usage "\nDensiest bins of 10.8 um (lower left corner in um, density)"
foreach entry [lrange [lsort -real -decreasing -index 1 $bins] 0 9] {
  lassign [split [lindex $entry 0] ,] column row
  puts $usage [format "  %7.1f %7.1f  %5.2f" \
    [expr {([$core xMin] + $column * $bin) / double($dbu)}] \
    [expr {([$core yMin] + $row * $bin) / double($dbu)}] [lindex $entry 1]]
}
close $usage

# STATIC DROP ESTIMATE
# Default activity at the slow corner, with the M9 straps fed at bumps that stand for the
# chip's connections. Sign-off judges the drop with the workload's activity.
report_power -corner slow > $reports/3_power.rpt
set_pdnsim_source_settings -bump_dx $::env(IR_BUMP_PITCH) -bump_dy $::env(IR_BUMP_PITCH) \
  -bump_size $::env(IR_BUMP_SIZE) -bump_interval 1
set drop [open $reports/3_power.rpt a]
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow -source_type BUMPS -voltage_file $reports/3_ir_$net.csv
  set handle [open $reports/3_ir_$net.csv]
  gets $handle
  set voltages {}
  while {[gets $handle line] >= 0} {
    lappend voltages [lindex [split $line ,] end]
  }
  close $handle
  set worst [expr {$net eq "VDD" ? [tcl::mathfunc::min {*}$voltages] : [tcl::mathfunc::max {*}$voltages]}]
  puts $drop [format "%s worst cell supply %.4f V" $net $worst]
}
close $drop

report_design_area
puts [exec cat $reports/3_timing.rpt]
puts [exec cat $reports/3_utilization.rpt]
