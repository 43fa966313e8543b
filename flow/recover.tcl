set stage_input $::env(RECOVER_INPUT)
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}

set flow_dir [file dirname [info script]]
set block [ord::get_db_block]
set started [clock seconds]
set setup_margin $::env(RECOVER_SETUP_MARGIN)
set hold_margin $::env(HOLD_MARGIN)

# FIGURES
proc worst_slack {side corner} {
  set path [lindex [find_timing_paths -path_delay $side -corner $corner -sort_by_slack] 0]
  return [get_property $path slack]
}

# The limits are taken with scan_en free, as the sign-off's shift mode sees them. Each
# share is the worst pin's slew or load in percent of its limit.
proc limit_figures {} {
  unset_case_analysis [get_ports scan_en]
  set figures [list [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}] \
    [expr {100.0 * (1 - [sta::max_slew_check_slack_limit])}] \
    [expr {100.0 * (1 - [sta::max_capacitance_check_slack_limit])}]]
  set_case_analysis 0 [get_ports scan_en]
  return $figures
}

# Share of SLVT among the placed cells, taps, fill and macros left out.
proc slvt_share {block} {
  set counts [dict create SL 0 L 0 R 0]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt] && ![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      dict incr counts $vt
    }
  }
  return [expr {100.0 * [dict get $counts SL] / ([dict get $counts SL] + [dict get $counts L] + [dict get $counts R])}]
}

proc timing_figures {block} {
  lassign [limit_figures] violations slew load
  return [dict create \
    "setup slow (ps)" [format %.1f [worst_slack max slow]] \
    "setup fast (ps)" [format %.1f [worst_slack max fast]] \
    "hold slow (ps)" [format %.1f [worst_slack min slow]] \
    "hold fast (ps)" [format %.1f [worst_slack min fast]] \
    "slew and capacitance violations" $violations \
    "worst slew (% of limit)" [format %.1f $slew] \
    "worst capacitance (% of limit)" [format %.1f $load] \
    "SLVT share (%)" [format %.2f [slvt_share $block]]]
}

# Worst setup slack of the paths through a cell, or "" for a cell with no timed output.
proc cell_slack {inst} {
  set worst ""
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && abs($slack) < 1e6 && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

proc vt_of {master} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt]} {
    return $vt
  }
  return ""
}

proc strength_of {master} {
  if {[regexp {x(p?[0-9]+(p[0-9]+)?f?)_ASAP7_75t_} $master -> strength]} {
    return x$strength
  }
  return -
}

# Count of free cells whose worst slack exceeds the margin, by drive strength and Vt.
proc slack_histogram {cells} {
  set counts [dict create]
  foreach inst $cells {
    set slack [cell_slack $inst]
    if {$slack ne "" && $slack > $::setup_margin} {
      set master [get_property $inst ref_name]
      dict incr counts "[strength_of $master] [vt_of $master]"
    }
  }
  return $counts
}

# PARASITICS AND TIMING BEFORE
# The stage times on OpenROAD's extraction of the start's DEF, as the sign-off does. The
# router's own extraction read the sorter's paths up to 3 ps faster than the sign-off did
# once the slack had been spent. A swap keeps every wire, so the one SPEF serves throughout.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RECOVER_SPEF)
}
set before [timing_figures $block]

# The floors and ceilings are the margins, or the start's own figures where those are
# worse already. No path is spent below the setup margin, and a path under it already
# only keeps its slack, since the router's own extraction reads some spent paths over
# 20 ps slower than this one.
set setup_floor $setup_margin
set setup_check [expr {min($setup_margin, [worst_slack max slow])}]
set hold_floor [dict create]
foreach corner {slow fast} {
  dict set hold_floor $corner [expr {min($hold_margin, [worst_slack min $corner])}]
}
set slew_ceiling [expr {max(100 - $::env(SLEW_MARGIN), [dict get $before "worst slew (% of limit)"])}]
set load_ceiling [expr {max(100 - $::env(CAP_MARGIN), [dict get $before "worst capacitance (% of limit)"])}]

# HELD CELLS
# Clock buffers, clock gates and their leaf buffers, registers and SRAMs all have a pin
# on a clock net. Spares, the slice registers and cells marked dont_touch are held as well.
set slice_cells [dict create]
set handle [open $results/slice_map.txt]
foreach line [split [read $handle] \n] {
  if {[string trim $line] ne "" && ![string match #* $line]} {
    dict set slice_cells [lindex $line 0] 1
  }
}
close $handle

proc held_reason {inst} {
  foreach pin [get_pins -of_objects $inst] {
    if {[sta::is_clock $pin]} {
      return clock
    }
  }
  set name [get_full_name $inst]
  if {[string match spare_* $name]} {
    return spare
  }
  if {[dict exists $::slice_cells $name]} {
    return slice
  }
  if {[[sta::sta_to_db_inst $inst] isDoNotTouch]} {
    return dont_touch
  }
  return ""
}

set held [dict create]
set free {}
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] || [vt_of $master] eq ""} {
    continue
  }
  set reason [held_reason $inst]
  if {$reason eq ""} {
    lappend free $inst
  } else {
    dict set held [[sta::sta_to_db_inst $inst] getName] [list $master $reason]
  }
}

# Master, place and orientation of every cell other than fill, to compare at the end.
proc cell_states {block} {
  set states [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
  }
  return $states
}
set cells_before [cell_states $block]
set histogram_before [slack_histogram $free]

# CANDIDATES
# Each free cell in SLVT or LVT may take a slower Vt of the same footprint, RVT first. The
# kit's flavours of a cell differ in the implant alone, so the wires stay as they are.
proc slower_masters {master} {
  regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $master -> base vt
  switch $vt {
    SL {return [list ${base}_ASAP7_75t_R ${base}_ASAP7_75t_L]}
    L {return [list ${base}_ASAP7_75t_R]}
    default {return {}}
  }
}

set candidates {}
foreach inst $free {
  set master [get_property $inst ref_name]
  set slack [cell_slack $inst]
  if {[slower_masters $master] ne {} && $slack ne "" && $slack > $setup_floor} {
    lappend candidates [list $slack $inst $master]
  }
}
set candidates [lsort -real -decreasing -index 0 $candidates]

# SWAPS
# A swap stands if the paths through the cell and through the drivers of its inputs, whose
# loads change with it, keep setup and hold above their floors, or above the slack they
# had where that was lower.
proc watched_pins {inst} {
  set pins [get_pins -of_objects $inst -filter "direction == output"]
  foreach input [get_pins -of_objects $inst -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $input]
    if {$net ne ""} {
      lappend pins {*}[get_pins -quiet -of_objects $net -filter "direction == output"]
    }
  }
  return $pins
}

proc pin_slacks {pins} {
  return [lmap pin $pins {list [get_property $pin slack_max] [get_property $pin slack_min]}]
}

proc slack_kept {pins start} {
  foreach pin $pins slacks $start {
    lassign $slacks setup hold
    set new_setup [get_property $pin slack_max]
    if {[string is double -strict $setup] && $new_setup < min($::setup_floor, $setup)} {
      return 0
    }
    set new_hold [get_property $pin slack_min]
    set floor [tcl::mathfunc::min {*}[dict values $::hold_floor]]
    if {[string is double -strict $hold] && $new_hold < min($floor, $hold)} {
      return 0
    }
  }
  return 1
}

set changes [dict create]
set order 0
foreach candidate $candidates {
  lassign $candidate slack inst master
  set pins [watched_pins $inst]
  set start [pin_slacks $pins]
  foreach option [slower_masters $master] {
    replace_cell $inst $option
    if {[slack_kept $pins $start]} {
      dict set changes [get_full_name $inst] [list [incr order] $inst $master $option]
      break
    }
    replace_cell $inst $master
  }
}
set swapped [dict size $changes]
puts "recovery: $swapped of [llength $candidates] candidates swapped"

# PATHS UNDER THE FLOORS
# A swap also moves paths that meet the cell only at a gate further on, which the watched
# pins do not see. A setup path that ends under its floor gets its changed cells back,
# the latest first, until it meets the floor again. A hold path gets back the changed
# loads of its nets instead, whose lighter inputs made their drivers faster.
proc suspects {path side} {
  set on_path {}
  set loads {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    lappend on_path [get_full_name [$pin instance]]
    if {$side eq "min" && [get_property $pin direction] eq "output"} {
      foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"] {
        lappend loads [get_full_name [$load instance]]
      }
    }
  }
  set names [expr {$side eq "max" ? $on_path : [lmap name $loads {expr {$name in $on_path ? [continue] : $name}}]}]
  set latest [lmap name [lsort -unique $names] {
    expr {[dict exists $::changes $name] ? [list [lindex [dict get $::changes $name] 0] $name] : [continue]}
  }]
  return [lmap entry [lsort -integer -decreasing -index 0 $latest] {lindex $entry 1}]
}

proc failing_ends {} {
  set failing {}
  set checks [list max slow $::setup_floor]
  foreach corner {slow fast} {
    lappend checks min $corner [dict get $::hold_floor $corner]
  }
  foreach {side corner floor} $checks {
    foreach path [find_timing_paths -path_delay $side -corner $corner -slack_max $floor \
                    -group_path_count 100000 -endpoint_path_count 1] {
      if {[get_property $path slack] < $floor - 0.01} {
        set names [suspects $path $side]
        if {[llength $names] > 0} {
          lappend failing [list [get_property $path endpoint] $side $corner $floor $names]
        }
      }
    }
  }
  return $failing
}

proc undo_change {name} {
  lassign [dict get $::changes $name] order inst master
  replace_cell $inst $master
  dict unset ::changes $name
  incr ::undone
}

set undone 0
foreach round {1 2 3 4 5 6} {
  set failing [failing_ends]
  if {[llength $failing] == 0} {
    break
  }
  foreach end $failing {
    lassign $end endpoint side corner floor names
    foreach name $names {
      if {![dict exists $changes $name]} {
        continue
      }
      undo_change $name
      set path [lindex [find_timing_paths -path_delay $side -corner $corner -to $endpoint] 0]
      if {[get_property $path slack] >= $floor - 0.01} {
        break
      }
    }
  }
}

# LIMITS
# A slower cell drives its net with a longer transition. Where a pin's slew passes its
# ceiling, the changed drivers of its net go back, or else those one stage before them.
# The kit gives every pin the same slew limit. Loads only fall, since a slower flavour
# has the lighter inputs.
proc slew_offenders {ceiling} {
  set limit [sta::max_slew_check_limit]
  unset_case_analysis [get_ports scan_en]
  set offenders {}
  foreach pin [get_pins -hierarchical *] {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $ceiling / 100.0 * $limit} {
      lappend offenders $pin
    }
  }
  set_case_analysis 0 [get_ports scan_en]
  return $offenders
}

proc drivers {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return {}
  }
  return [lmap driver [get_pins -quiet -of_objects $net -filter "direction == output"] {$driver instance}]
}

foreach round {1 2 3} {
  set offenders [slew_offenders $slew_ceiling]
  if {[llength $offenders] == 0} {
    break
  }
  foreach pin $offenders {
    set stage [drivers $pin]
    if {![llength [lmap inst $stage {expr {[dict exists $changes [get_full_name $inst]] ? 1 : [continue]}}]]} {
      set stage [concat {*}[lmap inst $stage {
        concat {*}[lmap input [get_pins -of_objects $inst -filter "direction == input"] {drivers $input}]
      }]]
    }
    foreach inst $stage {
      if {[dict exists $changes [get_full_name $inst]]} {
        undo_change [get_full_name $inst]
      }
    }
  }
}
puts "recovery: $undone swaps taken back, [dict size $changes] stand"

# DATABASE AND TIMING AFTER
write_db $results/5_3_recover.odb
set after [timing_figures $block]
set histogram_after [slack_histogram $free]

# CHANGED CELLS
# Every cell must keep its place, and only the swapped cells may change master, to a
# flavour of the same cell.
set cells_after [cell_states $block]
set faults {}
dict for {name state} $cells_before {
  if {![dict exists $cells_after $name]} {
    lappend faults "$name removed"
    continue
  }
  lassign $state master location orient
  lassign [dict get $cells_after $name] new_master new_location new_orient
  if {$new_location ne $location || $new_orient ne $orient} {
    lappend faults "$name moved"
  }
  if {$new_master ne $master} {
    regsub {_ASAP7_75t_(SL|L|R)$} $master {} family
    regsub {_ASAP7_75t_(SL|L|R)$} $new_master {} new_family
    if {[dict exists $held $name]} {
      lappend faults "$name held ([lindex [dict get $held $name] 1]) changed from $master to $new_master"
    } elseif {$family ne $new_family} {
      lappend faults "$name changed from $master to $new_master"
    }
  }
}
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name]} {
    lappend faults "$name added"
  }
}

# POWER AT TT
# Both databases are taken with the workload's activity, where the flow names one.
proc typical_power {database report} {
  set ::env(POWER_INPUT) $database
  set ::env(POWER_SPEF) $::env(RECOVER_SPEF)
  set ::env(POWER_REPORT) $report
  set ::env(POWER_ACTIVITY) $::env(RECOVER_ACTIVITY)
  exec [info nameofexecutable] -exit [file join $::flow_dir power.tcl] \
    > [file rootname $report].log 2>@1
  set handle [open $report]
  set text [read $handle]
  close $handle
  set figures [dict create]
  foreach {line group internal switching leakage total} \
      [regexp -all -inline -line {^(\w+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text] {
    if {[string is double -strict $total]} {
      dict set figures $group [list $internal $switching $leakage $total]
    }
  }
  return $figures
}
set power_before [typical_power $results/$stage_input $reports/5_3_power_start.rpt]
set power_after [typical_power $results/5_3_recover.odb $reports/5_3_power.rpt]

# REPORT
set report [open $reports/5_3_recover.rpt w]
puts $report "Recovery on $stage_input: [dict size $changes] cells swapped to a slower Vt"
puts $report [format "run time %d s, setup floor %.1f ps at SS, hold floors %.1f ps at SS and %.1f ps at FF\n" \
  [expr {[clock seconds] - $started}] $setup_floor [dict get $hold_floor slow] [dict get $hold_floor fast]]
puts $report [format "%-34s %10s %10s" figure before after]
dict for {name value} $before {
  puts $report [format "%-34s %10s %10s" $name $value [dict get $after $name]]
}

set activity [expr {$::env(RECOVER_ACTIVITY) eq "" ? "default activity" : "the workload's activity"}]
puts $report "\nPower at TT with $activity (mW)"
puts $report [format "%-16s %-6s %10s %10s %10s %10s" group layout internal switching leakage total]
dict for {group values} $power_before {
  if {$group eq "Pad"} {
    continue
  }
  foreach layout {start now} figures [list $values [dict get $power_after $group]] {
    puts $report [format "%-16s %-6s %10.3f %10.3f %10.4f %10.3f" $group $layout \
      {*}[lmap value $figures {expr {$value * 1e3}}]]
  }
}

set pairs [dict create]
set families [dict create]
dict for {name change} $changes {
  lassign $change order inst master new_master
  dict incr pairs "[vt_of $master] [vt_of $new_master]"
  regsub {_ASAP7_75t_(SL|L|R)$} $master {} family
  dict incr families "$family [vt_of $master] [vt_of $new_master]"
}
puts $report "\nCells swapped by Vt"
puts $report [format "%-6s %-6s %8s" from to cells]
dict for {pair count} $pairs {
  puts $report [format "%-6s %-6s %8d" {*}$pair $count]
}
puts $report [format "candidates %d, swaps tried back after timing or limits %d" [llength $candidates] $undone]

set held_counts [dict create]
dict for {name state} $held {
  dict incr held_counts [lindex $state 1]
}
puts $report "\nHeld cells: [join [lmap {reason count} $held_counts {format "%s %d" $reason $count}] {, }]"
puts $report "Held cells changed or cells moved, added or removed: [llength $faults]"
foreach fault [lrange $faults 0 19] {
  puts $report "  $fault"
}

proc strength_value {strength} {
  regsub {^x} $strength {} number
  regsub {f$} $number {} number
  regsub {^p} $number {0p} number
  set number [string map {p .} $number]
  return [expr {[string is double -strict $number] ? $number : 0}]
}
puts $report [format "\nFree cells with more than %.1f ps of setup slack at SS, by drive strength and Vt" \
  $setup_margin]
puts $report [format "%-9s %8s %8s %8s   %8s %8s %8s" strength "R" "L" "SL" "R now" "L now" "SL now"]
set strengths [lsort -unique [lmap key [concat [dict keys $histogram_before] [dict keys $histogram_after]] {
  lindex $key 0
}]]
foreach entry [lsort -real -index 0 [lmap strength $strengths {list [strength_value $strength] $strength}]] {
  set strength [lindex $entry 1]
  set row [list $strength]
  foreach histogram [list $histogram_before $histogram_after] {
    foreach vt {R L SL} {
      lappend row [expr {[dict exists $histogram "$strength $vt"] ? [dict get $histogram "$strength $vt"] : 0}]
    }
  }
  puts $report [format "%-9s %8d %8d %8d   %8d %8d %8d" {*}$row]
}

puts $report "\nSwaps by cell"
puts $report [format "%-22s %-6s %-6s %8s" cell from to count]
foreach key [lsort [dict keys $families]] {
  puts $report [format "%-22s %-6s %-6s %8d" {*}$key [dict get $families $key]]
}

puts $report [format "\n%-60s %-26s %s" cell "old master" "new master"]
foreach name [lsort [dict keys $changes]] {
  lassign [dict get $changes $name] order inst master new_master
  puts $report [format "%-60s %-26s %s" $name $master $new_master]
}
close $report
puts [exec sed -n {1,/^Swaps by cell/p} $reports/5_3_recover.rpt]

# CHECKS
# The stage fails, and make removes its database, on any of these.
set problems {}
# The figures are given to 0.1 ps.
if {[dict get $after "setup slow (ps)"] < $setup_check - 0.1} {
  lappend problems "setup at SS [dict get $after {setup slow (ps)}] ps under the floor of $setup_check ps"
}
foreach corner {slow fast} {
  set hold [dict get $after "hold $corner (ps)"]
  if {$hold < [dict get $hold_floor $corner] - 0.1} {
    lappend problems "hold at the $corner corner $hold ps under the floor of [dict get $hold_floor $corner] ps"
  }
}
if {[dict get $after "slew and capacitance violations"] > [dict get $before "slew and capacitance violations"]} {
  lappend problems "[dict get $after {slew and capacitance violations}] slew or capacitance violations"
}
if {[dict get $after "worst slew (% of limit)"] > $slew_ceiling + 0.05} {
  lappend problems "worst slew at [dict get $after {worst slew (% of limit)}]% of its limit"
}
if {[dict get $after "worst capacitance (% of limit)"] > $load_ceiling + 0.05} {
  lappend problems "worst load at [dict get $after {worst capacitance (% of limit)}]% of its limit"
}
if {[dict get $after "SLVT share (%)"] > $::env(RECOVER_SLVT_SHARE)} {
  lappend problems "SLVT share [dict get $after {SLVT share (%)}]% over $::env(RECOVER_SLVT_SHARE)%"
}
if {[llength $faults] > 0} {
  lappend problems "[llength $faults] held cells changed or cells moved, such as [lindex $faults 0]"
}
if {[llength $problems] > 0} {
  error "recovery: [join $problems {; }]"
}
