set stage_input $::env(METAL_START)
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] steps.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set started [clock seconds]

# STANDING CELLS
# Every cell of the start, fill included, keeps its master, place and orientation.
proc cell_states {block} {
  set states [dict create]
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $states
}
set start_cells [cell_states $block]

# PATCH FILE
# gate NAME FAMILY PIN=SOURCE ...  takes a spare of the family for a new gate; a source is
#                                  a standing output (INSTANCE/PIN) or another gate
# load INSTANCE/PIN GATE           moves a standing input onto a gate's output
set gates {}
set families [dict create]
set inputs [dict create]
set loads {}
set handle [open $::env(METAL_PATCH)]
set line_number 0
while {[gets $handle line] >= 0} {
  incr line_number
  set words [regexp -all -inline {\S+} [regsub {#.*$} $line {}]]
  if {[llength $words] == 0} {
    continue
  }
  set where "$::env(METAL_PATCH) line $line_number"
  switch [lindex $words 0] {
    gate {
      lassign $words - name family
      if {$name in $gates || [llength $words] < 4} {
        error "metal patch: $where: a gate needs a new name, a family and its inputs"
      }
      lappend gates $name
      dict set families $name $family
      foreach word [lrange $words 3 end] {
        if {![regexp {^([A-Z0-9]+)=(\S+)$} $word -> pin source]} {
          error "metal patch: $where: unread input '$word'"
        }
        dict lappend inputs $name $pin $source
      }
    }
    load {
      if {[llength $words] != 3} {
        error "metal patch: $where: a load names one pin and one gate"
      }
      lappend loads [lrange $words 1 2]
    }
    default {
      error "metal patch: $where: unknown keyword [lindex $words 0]"
    }
  }
}
close $handle
if {[llength $gates] == 0} {
  error "metal patch: $::env(METAL_PATCH) holds no gate"
}

# STANDING PINS
# The database keeps the brackets of register names escaped.
proc standing_pin {reference} {
  global block
  set split [string last / $reference]
  set name [string map {[ \\[ ] \\]} [string range $reference 0 [expr {$split - 1}]]]
  set inst [$block findInst $name]
  if {$split < 1 || $inst eq "NULL"} {
    error "metal patch: no cell for $reference"
  }
  set iterm [$inst findITerm [string range $reference [expr {$split + 1}] end]]
  if {$iterm eq "NULL"} {
    error "metal patch: no pin $reference"
  }
  return $iterm
}
proc pin_place {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# WHAT EACH GATE MEETS
# A gate meets each standing net that it reads, a standing input that it takes over, and
# the other gates of the patch that it is wired to. A net can be tapped anywhere along its
# wires, so a gate meets a standing net at whichever of the net's pins (its driver or a
# load) lies nearest to the gate, leaving out the inputs that the patch moves off it; an
# input that it takes over is met where it stands.
#
# Each of these wires counts in proportion to the resistance of the cell that drives it,
# taken as the inverse of the drive strength in its master's name. The spares are weak
# x1 and x2 cells, so a gate moves towards what it drives, and the standing buffers and
# inverters, often x4 to x12, carry the longer wires.
#
# A block has no strength in its name (fakeram7_256x256 would read as x256), and the SRAMs'
# Liberty gives a read delay that does not change with load, so an SRAM output counts as
# x1, the weakest cell that the flow places, and a tap of it stays short.
proc drive {master} {
  if {![regexp {x(p?)(\d+)} [regsub {_ASAP7.*$} $master {}] -> fraction digits]} {
    error "metal patch: no drive strength in the master name $master"
  }
  return [expr {$fraction eq "p" ? double("0.$digits") : double($digits)}]
}
proc cell_drive {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 1.0
  }
  return [drive [$master getName]]
}
set moved {}
foreach entry $loads {
  lappend moved [standing_pin [lindex $entry 0]]
}
set nets_met [dict create]
set fixed [dict create]
set peers [dict create]
foreach name $gates {
  dict set nets_met $name {}
  dict set fixed $name {}
  dict set peers $name {}
}
foreach name $gates {
  foreach {pin source} [dict get $inputs $name] {
    if {$source in $gates} {
      set weight [expr {1.0 / [drive [dict get $families $source]]}]
      dict lappend peers $name [list $source $weight]
      dict lappend peers $source [list $name $weight]
    } else {
      set iterm [standing_pin $source]
      if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
        error "metal patch: $source drives no net"
      }
      set places {}
      foreach other [[$iterm getNet] getITerms] {
        if {$other ni $moved} {
          lappend places [pin_place $other]
        }
      }
      dict lappend nets_met $name [list $places [expr {1.0 / [cell_drive [$iterm getInst]]}]]
    }
  }
}
foreach entry $loads {
  lassign $entry reference name
  if {$name ni $gates} {
    error "metal patch: load $reference names no gate of the patch"
  }
  set iterm [standing_pin $reference]
  if {[$iterm getIoType] ne "INPUT"} {
    error "metal patch: $reference is not an input"
  }
  dict lappend fixed $name [list [pin_place $iterm] [expr {1.0 / [drive [dict get $families $name]]}]]
}

# TARGET PLACES
# Each gate aims at the weighted mean of what it meets, so a chain of gates spreads
# between its ends. The first aim is the mean of every pin that the patch meets; each
# round then takes, for every standing net, its pin nearest to the gate's last aim.
proc nearest {places target} {
  lassign $target tx ty
  set best ""
  set best_distance Inf
  foreach place $places {
    lassign $place x y
    set distance [expr {abs($x - $tx) + abs($y - $ty)}]
    if {$distance < $best_distance} {
      set best $place
      set best_distance $distance
    }
  }
  return $best
}
proc weighted_mean {entries} {
  set x 0.0
  set y 0.0
  set total 0.0
  foreach entry $entries {
    lassign $entry place weight
    set x [expr {$x + $weight * [lindex $place 0]}]
    set y [expr {$y + $weight * [lindex $place 1]}]
    set total [expr {$total + $weight}]
  }
  return [list [expr {round($x / $total)}] [expr {round($y / $total)}]]
}
set points {}
foreach name $gates {
  foreach entry [dict get $fixed $name] {
    lappend points [lindex $entry 0]
  }
  foreach entry [dict get $nets_met $name] {
    lappend points {*}[lindex $entry 0]
  }
}
if {[llength $points] == 0} {
  error "metal patch: the patch meets no standing pin"
}
set target [dict create]
foreach name $gates {
  dict set target $name [mean $points]
}
for {set round 0} {$round < 200} {incr round} {
  foreach name $gates {
    set entries [dict get $fixed $name]
    foreach entry [dict get $nets_met $name] {
      lassign $entry places weight
      lappend entries [list [nearest $places [dict get $target $name]] $weight]
    }
    foreach entry [dict get $peers $name] {
      lassign $entry peer weight
      lappend entries [list [dict get $target $peer] $weight]
    }
    if {[llength $entries] > 0} {
      dict set target $name [weighted_mean $entries]
    }
  }
}

# UNUSED SPARES
# A spare is unused while its output is open and every input sits on its cluster's tie
# net.
set free [dict create]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  set unused 1
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && [$iterm getSigType] eq "SIGNAL"} {
      if {[$iterm getNet] ne "NULL"} {
        set unused 0
      }
    } elseif {[$iterm isInputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![regexp {^spare_\d+_(high|low)$} [$net getName]]} {
        set unused 0
      }
    }
  }
  if {$unused} {
    regsub {_ASAP7_75t_.*$} [[$inst getMaster] getName] {} family
    dict lappend free $family $inst
  }
}

# SPARE FOR EACH GATE
set chosen [dict create]
foreach name $gates {
  set family [dict get $families $name]
  lassign [dict get $target $name] tx ty
  set best ""
  set best_distance Inf
  foreach inst [expr {[dict exists $free $family] ? [dict get $free $family] : {}}] {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $tx) + abs($y - $ty)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "metal patch: no unused spare $family left for $name"
  }
  dict set chosen $name $best
  dict set free $family [lsearch -all -inline -not -exact [dict get $free $family] $best]
  lassign [$best getLocation] x y
  puts [format "metal patch: %s on %s at (%.1f, %.1f) um" $name [$best getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# CONNECTIONS
# The spares and their tie nets are dont_touch, which the database enforces on every
# connection, so the mark is lifted around each change and put back.
global_route -start_incremental
set touched [dict create]
proc with_marks_lifted {objects script} {
  set kept {}
  foreach object $objects {
    lappend kept [$object isDoNotTouch]
    $object setDoNotTouch 0
  }
  uplevel 1 $script
  foreach object $objects kept_mark $kept {
    $object setDoNotTouch $kept_mark
  }
}
proc connect {iterm net} {
  global touched
  set old [$iterm getNet]
  with_marks_lifted [concat [list [$iterm getInst] $net] [expr {$old eq "NULL" ? {} : [list $old]}]] {
    if {$old ne "NULL"} {
      $iterm disconnect
      dict set touched [$old getName] 1
    }
    $iterm connect $net
  }
  dict set touched [$net getName] 1
  return $old
}

# A gate's output net is named after it, with a prefix that marks the patch.
set outputs [dict create]
foreach name $gates {
  set net_name metal_$name
  if {[$block findNet $net_name] ne "NULL" || [$block findInst $net_name] ne "NULL"} {
    error "metal patch: the name $net_name is taken in the layout"
  }
  set net [odb::dbNet_create $block $net_name]
  set inst [dict get $chosen $name]
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && ![$iterm isInputSignal]} {
      set output $iterm
    }
  }
  connect $output $net
  dict set outputs $name $net
}
foreach name $gates {
  set inst [dict get $chosen $name]
  set pins {}
  foreach {pin source} [dict get $inputs $name] {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
      error "metal patch: [[$inst getMaster] getName] has no input $pin"
    }
    lappend pins $pin
    if {$source in $gates} {
      connect $iterm [dict get $outputs $source]
    } else {
      connect $iterm [[standing_pin $source] getNet]
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni $pins} {
      error "metal patch: input [[$iterm getMTerm] getName] of $name is left on its tie net"
    }
  }
}
set freed {}
foreach entry $loads {
  lassign $entry reference name
  lappend freed [connect [standing_pin $reference] [dict get $outputs $name]]
}

# GATES LEFT DRIVING NOTHING
# They stay where they are, with their inputs on their nets.
set idle {}
foreach net $freed {
  set driven 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr driven
    } else {
      lappend drivers "[[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName]"
    }
  }
  if {$driven == 0 && [llength [$net getBTerms]] == 0} {
    lappend idle {*}$drivers
  }
}

# TIMING WITH GLOBAL WIRES
set rerouted [unroute_nets $block [dict keys $touched]]
global_route -end_incremental
estimate_parasitics -global_routing
set patch_pins {}
foreach name $gates {
  lappend patch_pins [get_pins -of_objects [get_nets metal_$name] -filter "direction == output"]
}
proc patch_slacks {pins} {
  set setup [lindex [find_timing_paths -path_delay max -corner slow -through $pins -sort_by_slack] 0]
  set hold [lindex [find_timing_paths -path_delay min -corner fast -through $pins -sort_by_slack] 0]
  return [list [get_property $setup slack] [get_property $hold slack]]
}
lassign [patch_slacks $patch_pins] routed_setup routed_hold
puts [format "metal patch: before detailed routing, through the patch setup %.1f ps (slow), hold %.1f ps (fast)" \
  $routed_setup $routed_hold]
# A miss stops the stage unless the sign-off's pending list carries the slack check, so
# that a layout that is known to miss can still be judged.
if {$routed_setup < 0 || $routed_hold < 0} {
  report_checks -path_delay max -corner slow -through $patch_pins -format full -fields {cap slew} -digits 1
  report_checks -path_delay min -corner fast -through $patch_pins -format full -fields {cap slew} -digits 1
  if {!$::env(METAL_MISS_LISTED)} {
    error "metal patch: a path through the patch misses with global-route wires"
  }
  puts "metal patch: a path through the patch misses with global-route wires; the slack check is pending"
}

# DETAILED ROUTE
# Only the nets without wires are routed. Fill stays, since the base layers are final.
detailed_route -output_drc $reports/5_2_metal_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set violations [llength [regexp -all -inline -line {^violation type} [exec cat $reports/5_2_metal_drc.rpt]]]
if {$violations > 0} {
  error "metal patch: $violations router violations after the patch"
}

# STANDING CELLS AFTER
set changed {}
set end_cells [cell_states $block]
if {[dict size $end_cells] != [dict size $start_cells]} {
  error "metal patch: the layout had [dict size $start_cells] cells and has [dict size $end_cells]"
}
dict for {name state} $start_cells {
  if {![dict exists $end_cells $name] || [dict get $end_cells $name] ne $state} {
    lappend changed $name
  }
}
if {[llength $changed] > 0} {
  error "metal patch: [llength $changed] cells changed, such as [lrange $changed 0 4]"
}

write_db $results/5_2_metal.odb
write_def $results/5_2_metal.def

# TIMING AFTER ROUTING
extract_both_corners $results/5_2_metal.spef
lassign [patch_slacks $patch_pins] setup hold

# REPORT
set report [open $reports/5_2_metal.rpt w]
puts $report [format "Metal patch of the start layout, %d s: %d spares used, no cell added, removed, moved or resized" \
  [expr {[clock seconds] - $started}] [llength $gates]]
puts $report [format "nets routed again %d, router violations %d" $rerouted $violations]
puts $report [format "through the patch: setup %.1f ps at the slow corner, hold %.1f ps at the fast corner (routed, extracted)" \
  $setup $hold]
puts $report [format "through the patch with global-route wires: setup %.1f ps, hold %.1f ps" $routed_setup $routed_hold]
write_slack_summary $report
puts $report "\nSpares used"
puts $report [format "%-16s %-28s %-22s %10s %10s" gate spare master "to aim um" "far pin um"]
foreach name $gates {
  set inst [dict get $chosen $name]
  lassign [$inst getLocation] x y
  lassign [dict get $target $name] tx ty
  set farthest 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst && [$other isInputSignal] != [$iterm isInputSignal]} {
        lassign [pin_place $other] px py
        set farthest [expr {max($farthest, abs($px - $x) + abs($py - $y))}]
      }
    }
  }
  puts $report [format "%-16s %-28s %-22s %10.1f %10.1f" $name [$inst getName] [[$inst getMaster] getName] \
    [expr {(abs($x - $tx) + abs($y - $ty)) / double($dbu)}] [expr {$farthest / double($dbu)}]]
}
puts $report "\nGates left driving nothing"
foreach entry $idle {
  puts $report "  $entry"
}
puts $report "\nNets routed again"
foreach name [lsort [dict keys $touched]] {
  puts $report "  $name"
}
close $report

report_checks -path_delay max -corner slow -through $patch_pins -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/5_2_metal_paths.rpt
report_checks -path_delay min -corner fast -through $patch_pins -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 >> $reports/5_2_metal_paths.rpt
puts [exec cat $reports/5_2_metal.rpt]
