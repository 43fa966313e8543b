# The stage repairs REPAIR_INPUT (by default the routed database) into REPAIR_STAGE, with
# the router's report REPAIR_DRC holding for the input's wires. REPAIR_STEPS names the
# repairs: design rules and setup, then hold. With REPAIR_SCAN_ENABLE = 1 the stage times
# scan_en as the shift mode does and repairs the hold of its paths alone.
set stage_input [expr {[info exists ::env(REPAIR_INPUT)] ? $::env(REPAIR_INPUT) : "5_route.odb"}]
set stage [expr {[info exists ::env(REPAIR_STAGE)] ? $::env(REPAIR_STAGE) : "5_1_eco"}]
set input_drc [expr {[info exists ::env(REPAIR_DRC)] ? $::env(REPAIR_DRC) : "5_route_drc.rpt"}]
set steps [expr {[info exists ::env(REPAIR_STEPS)] ? $::env(REPAIR_STEPS) : "setup hold"}]
set scan_enable [expr {[info exists ::env(REPAIR_SCAN_ENABLE)] && $::env(REPAIR_SCAN_ENABLE)}]
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] steps.tcl]

set block [ord::get_db_block]
set started [clock seconds]
set input [file rootname $stage_input]

# SCAN ENABLE
# The shift mode leaves scan_en free with a least input delay of 0 from the mean clock
# arrival, as the functional constraints give it, and shares their clock uncertainty and
# derates, so the hold of
# scan_en's paths is the same in this session as in the shift mode, whatever the period.
# Their setup is false here, since the shift mode times it at 10 ns, and the functional
# period would fail every one.
if {$scan_enable} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
}

# The sign-off asks for a buffer at every port that switches, and scan_en switches in the
# shift mode. Its port net must drive one buffer alone, or REPAIR_PORT_BUFFER is put in.
proc port_buffered {block} {
  set loads [[[$block findBTerm scan_en] getNet] getITerms]
  if {[llength $loads] != 1} {
    return 0
  }
  set master [[[lindex $loads 0] getInst] getMaster]
  return [string match BUF* [$master getName]]
}

proc buffer_port {block} {
  set box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  insert_buffer -buffer_cell $::env(REPAIR_PORT_BUFFER) -net scan_en -location [list $x $y] \
    -buffer_name scan_en_port_buffer -net_name scan_en_port
}

# The hold of every path that does not start at scan_en: registers, macros and the other
# inputs. The functional paths were repaired before and are left as they are. rst_n's hold
# is false in the constraints already.
proc other_startpoints {} {
  set pins [all_registers -clock_pins]
  foreach cell [get_cells *] {
    if {[get_property $cell is_macro]} {
      set pins [concat $pins [get_pins -of_objects $cell -filter "name == clk"]]
    }
  }
  set ports {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni {scan_en clk rst_n}} {
      lappend ports $port
    }
  }
  return [list $pins $ports]
}

# Worst slack and failing endpoints of each check at each corner, and the limit violators.
proc timing_figures {} {
  set figures [dict create]
  foreach corner {slow fast} {
    foreach side {max min} check {setup hold} {
      set failing 0
      foreach path [find_timing_paths -path_delay $side -corner $corner -slack_max 0 \
                      -group_path_count 1000000 -endpoint_path_count 1] {
        if {[get_property $path slack] < 0} {
          incr failing
        }
      }
      set worst [lindex [find_timing_paths -path_delay $side -corner $corner -sort_by_slack] 0]
      dict set figures "$corner $check slack" [format %.1f [get_property $worst slack]]
      dict set figures "$corner $check failing ends" $failing
    }
  }
  dict set figures "slew violations" [sta::max_slew_violation_count]
  dict set figures "capacitance violations" [sta::max_capacitance_violation_count]
  dict set figures "fanout violations" [sta::max_fanout_violation_count]
  return $figures
}

proc violation_count {figures} {
  set count 0
  dict for {name value} $figures {
    if {[string match "* failing ends" $name]
        || $name in {"slew violations" "capacitance violations" "nets with wiring faults"
                     "scan_en port unbuffered"}} {
      incr count $value
    }
  }
  return $count
}

# Master, place and signal nets of every cell other than fillers.
proc cell_states {block} {
  set states [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]]} {
      continue
    }
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set states [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient] $nets]
  }
  return $states
}

proc vt_family {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} family
  return $family
}

# Nets whose routed metal has an open, a dead end or a loop, by the wiring check's list.
proc wiring_faults {} {
  sta::redirect_string_begin
  check_wiring -verbose
  set text [sta::redirect_string_end]
  set nets {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+) (\S+) M\d+ \(} $line -> kind net]} {
      lappend nets $net
    }
  }
  return [lsort -unique $nets]
}

# PARASITICS AND TIMING BEFORE
extract_both_corners $results/$stage.spef
set before [timing_figures]
set faulty_nets [wiring_faults]
dict set before "nets with wiring faults" [llength $faulty_nets]
set after $before
set changes {}
set rewired 0
set rerouted 0

set buffer_needed [expr {$scan_enable && ![port_buffered $block]}]
if {$scan_enable} {
  dict set before "scan_en port unbuffered" $buffer_needed
}
if {[violation_count $before] == 0 && [llength $faulty_nets] == 0 && !$buffer_needed} {
  # NO CHANGE
  # The routed database is copied rather than written again, so that the later stages see
  # exactly the bytes that routing left, and its router report holds for the copy.
  puts "ECO: no violation at either corner, no change"
  file copy -force $results/$stage_input $results/$stage.odb
  if {[file exists $results/$input.def]} {
    file copy -force $results/$input.def $results/$stage.def
  } else {
    write_def $results/$stage.def
  }
  file copy -force $reports/$input_drc $reports/${stage}_drc.rpt

  # The copies keep the input files' dates, which would leave them older than this
  # stage's stamp and have make run the stage again every time.
  foreach copy [list $results/$stage.odb $results/$stage.def $reports/${stage}_drc.rpt] {
    file mtime $copy [clock seconds]
  }
} else {
  set cells_before [cell_states $block]

  # REPAIR
  # Cells are only sized and buffered, with no pin swaps or gate copies. ECO_SETUP_OPTIONS
  # and ECO_HOLD_OPTIONS add the router's own limits.
  remove_fillers
  global_route -start_incremental
  if {"setup" in $steps} {
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
    repair_setup_in_rounds
  }
  if {$buffer_needed} {
    buffer_port $block
  }
  if {"hold" in $steps} {
    if {$scan_enable} {
      lassign [other_startpoints] other_pins other_ports
      set_false_path -hold -from $other_pins
      set_false_path -hold -from $other_ports
    }
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$::env(ECO_HOLD_OPTIONS)
    if {$scan_enable} {
      unset_path_exceptions -hold -from $other_pins
      unset_path_exceptions -hold -from $other_ports
    }
  }

  # CHANGED CELLS
  # Every net of a new, removed, resized or moved cell loses its wires further on. A cell
  # that only has a pin on a new net, such as the load of a new buffer, stays in place,
  # and only the nets of that pin do. The kit's three threshold voltages of a cell differ
  # in the implant layer alone, so a cell that only changes its threshold keeps its place
  # and its wires.
  set cells_after [cell_states $block]
  set touched [dict create]
  # The router lays a net with a wiring fault the same way again, so the nets of every
  # cell on it lose their wires too.
  foreach name $faulty_nets {
    dict set touched $name 1
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "ECO: no net $name of the wiring check's list"
    }
    foreach iterm [$net getITerms] {
      foreach other [[$iterm getInst] getITerms] {
        if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] ni {POWER GROUND CLOCK}} {
          dict set touched [[$other getNet] getName] 1
        }
      }
    }
  }
  set changed_names [dict create]
  dict for {name state} $cells_before {
    lassign $state master location orient nets
    if {![dict exists $cells_after $name]} {
      lappend changes [list removed $name $master -]
      set new_nets {}
    } else {
      lassign [dict get $cells_after $name] new_master new_location new_orient new_nets
      if {$new_master ne $master && [vt_family $new_master] eq [vt_family $master]} {
        lappend changes [list resized $name $master $new_master]
        continue
      } elseif {$new_master ne $master} {
        lappend changes [list resized $name $master $new_master]
      } elseif {$new_location ne $location || $new_orient ne $orient} {
        lappend changes [list moved $name $master $new_master]
      } elseif {$new_nets ne $nets} {
        incr rewired
        foreach {pin net} [concat $nets $new_nets] {
          if {![dict exists $nets $pin] || ![dict exists $new_nets $pin]
              || [dict get $nets $pin] ne [dict get $new_nets $pin]} {
            dict set touched $net 1
          }
        }
        continue
      } else {
        continue
      }
      dict set changed_names $name 1
    }
    foreach {pin net} [concat $nets $new_nets] {
      dict set touched $net 1
    }
  }
  dict for {name state} $cells_after {
    if {![dict exists $cells_before $name]} {
      lappend changes [list added $name - [lindex $state 0]]
      dict set changed_names $name 1
      foreach {pin net} [lindex $state 3] {
        dict set touched $net 1
      }
    }
  }

  # PLACEMENT OF CHANGED CELLS
  # Standing cells are locked while the new and resized ones are legalized around them.
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $changed_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # WIRES OF TOUCHED NETS
  # The repair takes the wires off the nets that it changes, but not off those of a cell
  # that it resizes in place or legalization moves.
  set rerouted [unroute_nets $block [dict keys $touched]]
  puts "ECO: [llength $changes] cells changed, $rerouted nets to route again"

  # INCREMENTAL ROUTE AND FILL
  global_route -end_incremental
  route_and_fill $reports/${stage}_drc.rpt

  # The database and DEF are written before extraction, as after routing.
  write_db $results/$stage.odb
  write_def $results/$stage.def

  # PARASITICS AND TIMING AFTER
  extract_both_corners $results/$stage.spef
  set after [timing_figures]
  dict set after "nets with wiring faults" [llength [wiring_faults]]
  if {$scan_enable} {
    dict set after "scan_en port unbuffered" [expr {![port_buffered $block]}]
  }
}

# REPORT
set drc [open $reports/${stage}_drc.rpt]
set router_violations [regexp -all -line {^violation type} [read $drc]]
close $drc
set counts [dict create added 0 resized 0 removed 0 moved 0]
foreach change $changes {
  dict incr counts [lindex $change 0]
}

set report [open $reports/$stage.rpt w]
if {[llength $changes] == 0} {
  puts $report "ECO on $stage_input: no change"
} else {
  puts $report "ECO on $stage_input: [llength $changes] cells changed"
}
puts $report [format "run time %d s\n" [expr {[clock seconds] - $started}]]
puts $report [format "%-32s %10s %10s" figure before after]
dict for {name value} $before {
  puts $report [format "%-32s %10s %10s" $name $value [dict get $after $name]]
}
puts $report [format "%-32s %10s %10s" "router violations" - $router_violations]
puts $report ""
dict for {kind count} $counts {
  puts $report [format "cells %-8s %6d" $kind $count]
}
puts $report [format "cells with a pin on a new net %d, nets routed again %d" $rewired $rerouted]
if {[llength $changes] > 0} {
  puts $report [format "\n%-8s %-60s %-26s %s" change cell "old master" "new master"]
  foreach change [lsort -index 1 $changes] {
    puts $report [format "%-8s %-60s %-26s %s" {*}$change]
  }
}
close $report
puts [exec cat $reports/$stage.rpt]

# A violation left after the repair fails the stage, and make removes its database.
set remaining [violation_count $after]
if {$remaining > 0} {
  error "ECO: $remaining setup, hold, slew or capacitance violations remain, see $stage.rpt"
}
