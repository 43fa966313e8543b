set stage_input 5_0_patch.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] steps.tcl]

set block [ord::get_db_block]
set started [clock seconds]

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
  # The limits are counted with scan_en free, as the sign-off's shift mode sees them.
  unset_case_analysis [get_ports scan_en]
  dict set figures "slew violations" [sta::max_slew_violation_count]
  dict set figures "capacitance violations" [sta::max_capacitance_violation_count]
  dict set figures "fanout violations" [sta::max_fanout_violation_count]
  read_sdc $::env(SDC_FILE)
  return $figures
}

proc violation_count {figures} {
  set count 0
  dict for {name value} $figures {
    if {[string match "* failing ends" $name] || $name in {"slew violations" "capacitance violations"}} {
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

# PARASITICS AND TIMING BEFORE
extract_both_corners $results/5_1_eco.spef
set before [timing_figures]
set after $before
set changes {}
set rewired 0
set rerouted 0

if {[violation_count $before] == 0} {
  # NO CHANGE
  # The patched database is copied rather than written again, so that the later stages see
  # exactly the bytes that the patch left, and its router report holds for the copy.
  puts "ECO: no violation at either corner, no change"
  file copy -force $results/5_0_patch.odb $results/5_1_eco.odb
  file copy -force $results/5_0_patch.def $results/5_1_eco.def
  file copy -force $reports/5_0_patch_drc.rpt $reports/5_1_eco_drc.rpt

  # The copies keep the patched files' dates, which would leave them older than this
  # stage's stamp and have make run the stage again every time.
  foreach copy [list $results/5_1_eco.odb $results/5_1_eco.def $reports/5_1_eco_drc.rpt] {
    file mtime $copy [clock seconds]
  }
} else {
  set cells_before [cell_states $block]

  # STANDING CELLS
  # Cells of the start layout keep their masters, places and wires: the repair sizes and
  # buffers only around them, and removes none. dont_touch alone let the setup repair
  # move one, so they are locked as well.
  set standing {}
  set standing_locked {}
  set standing_names [dict create]
  set handle [open $results/standing_cells.txt]
  foreach name [split [string trim [read $handle]] \n] {
    dict set standing_names $name 1
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "ECO: standing cell $name is not in the patched layout"
    }
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend standing $inst
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend standing_locked $inst
    }
  }
  close $handle

  # REPAIR
  # Cells are only sized and buffered, with no pin swaps or gate copies. ECO_SETUP_OPTIONS
  # and ECO_HOLD_OPTIONS add the router's own limits.
  remove_fillers
  global_route -start_incremental
  # As after routing, the design rules are repaired with scan_en free, so that its nets
  # have slew.
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  read_sdc $::env(SDC_FILE)

  repair_setup_in_rounds
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$::env(ECO_HOLD_OPTIONS)
  foreach inst $standing {
    $inst setDoNotTouch 0
  }

  # CHANGED CELLS
  # Every net of a new, removed, resized or moved cell loses its wires further on. A cell
  # that only has a pin on a new net, such as the load of a new buffer, stays in place,
  # and only the nets of that pin do. The kit's three threshold voltages of a cell differ
  # in the implant layer alone, so a cell that only changes its threshold keeps its place
  # and its wires.
  set cells_after [cell_states $block]
  set touched [dict create]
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

  set broken [lmap change $changes {
    expr {[dict exists $standing_names [lindex $change 1]] ? [lrange $change 0 1] : [continue]}
  }]
  if {[llength $broken] > 0} {
    error "ECO: the repair changed [llength $broken] standing cells, such as [lrange $broken 0 3]"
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
  foreach inst [concat $locked $standing_locked] {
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
  route_and_fill $reports/5_1_eco_drc.rpt

  # The database and DEF are written before extraction, as after routing.
  write_db $results/5_1_eco.odb
  write_def $results/5_1_eco.def

  # PARASITICS AND TIMING AFTER
  extract_both_corners $results/5_1_eco.spef
  set after [timing_figures]
}

# REPORT
set drc [open $reports/5_1_eco_drc.rpt]
set router_violations [regexp -all -line {^violation type} [read $drc]]
close $drc
set counts [dict create added 0 resized 0 removed 0 moved 0]
foreach change $changes {
  dict incr counts [lindex $change 0]
}

set report [open $reports/5_1_eco.rpt w]
if {[llength $changes] == 0} {
  puts $report "ECO on 5_0_patch.odb: no change"
} else {
  puts $report "ECO on 5_0_patch.odb: [llength $changes] cells changed"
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
puts [exec cat $reports/5_1_eco.rpt]

# A violation left after the repair fails the stage, and make removes its database.
set remaining [violation_count $after]
if {$remaining > 0} {
  error "ECO: $remaining setup, hold, slew or capacitance violations remain, see 5_1_eco.rpt"
}
