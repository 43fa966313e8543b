set stage_input $::env(ECO_START)
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] steps.tcl]
source $::env(ECO_PATCH)

set db [ord::get_db]
set block [ord::get_db_block]
set started [clock seconds]

# NAMES
# The database keeps the brackets of register names escaped.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}
proc plain_name {name} {
  return [string map {\\[ [ \\] ]} $name]
}

set registers [dict create]
foreach inst [$block getInsts] {
  set plain [plain_name [$inst getName]]
  if {[regsub {\$_[A-Z0-9_]+_$} $plain {} key]} {
    dict set registers $key $inst
  }
}

# STANDING CELLS
# Every cell of the start layout but fill. The later stages hold these in place.
remove_fillers
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
global_route -start_incremental

# CONNECTIONS
set touched [dict create]
proc attach {iterm net} {
  global touched
  $iterm connect $net
  dict set touched [$net getName] 1
}
proc detach {iterm} {
  global touched
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    dict set touched [$net getName] 1
    $iterm disconnect
  }
  return $net
}
proc output_net {iterm name} {
  global block
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    attach $iterm $net
  }
  return $net
}
# New logic meets a standing register or macro through a buffer of its own beside it, so
# that the standing net gains one short load and its paths keep their timing.
set taps [dict create]
proc tap {iterm} {
  global block db taps
  set key "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {![dict exists $taps $key]} {
    set index [dict size $taps]
    set source [output_net $iterm "eco_source_$index"]
    set buffer [odb::dbInst_create $block [$db findMaster $::env(ECO_TAP_BUFFER)] "eco_tap_$index"]
    set net [odb::dbNet_create $block "eco_tap_net_$index"]
    attach [$buffer findITerm A] $source
    attach [$buffer findITerm Y] $net
    lassign [[$iterm getInst] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    dict set taps $key [list $buffer $net]
  }
  return [lindex [dict get $taps $key] 1]
}
proc patch_net {reference} {
  global block registers
  lassign $reference kind name pin
  switch $kind {
    new {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
    register {
      return [tap [[dict get $registers $name] findITerm $pin]]
    }
    macro {
      return [tap [[$block findInst [db_name $name]] findITerm $pin]]
    }
    port {
      return [[$block findBTerm $name] getNet]
    }
  }
  error "patch: unknown net reference $reference"
}

# NEW LOGIC
set added {}
foreach cell $patch_cells {
  lassign $cell name master connections
  if {[$block findInst [db_name $name]] ne "NULL"} {
    error "patch: $name stands in the start layout already"
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] [db_name $name]]
  foreach {pin reference} $connections {
    attach [$inst findITerm $pin] [patch_net $reference]
  }
  lappend added $inst
}

# NEW REGISTERS
# Flops become their scan twins at once, as in the layout's scan swap. The clock and the
# scan pins are connected once they are placed.
set new_flops {}
foreach register $patch_registers {
  lassign $register name master connections
  if {![regsub {^DFFHQN} $master SDFH twin]} {
    error "patch: no scan twin for $name ($master)"
  }
  set inst [odb::dbInst_create $block [$db findMaster $twin] [db_name $name]]
  foreach {pin reference} $connections {
    if {[lindex $reference 0] eq "clock"} {
      continue
    }
    attach [$inst findITerm $pin] [patch_net $reference]
  }
  lappend added $inst
  lappend new_flops $inst
}

# CHANGED REGISTERS
set freed {}
foreach rewire $patch_rewires {
  lassign $rewire name pin reference
  set iterm [[dict get $registers $name] findITerm $pin]
  lappend freed [detach $iterm]
  attach $iterm [patch_net $reference]
}

# UNLOADED GATES
# Gates of the old cones that now drive nothing are taken out, back to the registers.
proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}
set removed {}
while {[llength $freed] > 0} {
  set net [lindex $freed 0]
  set freed [lrange $freed 1 end]
  if {[$net isSpecial] || [loads $net] > 0} {
    continue
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  dict set touched [$net getName] 1
  foreach inst $drivers {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [$inst isDoNotTouch]
        || [llength [$inst getITerms]] == 0} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input [detach $iterm]
        if {$input ne "NULL"} {
          lappend freed $input
        }
      }
    }
    foreach iterm [$inst getITerms] {
      detach $iterm
    }
    lappend removed [list [$inst getName] [$master getName]]
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
}
global_connect

# PLACES
# New logic is placed in groups: the cells that new nets join, registers aside. Each
# group goes to the nearest spot with room for it around the mean place of the standing
# cells that it meets, so that its nets stay short, and legalization then finds free sites
# there with every standing cell locked. New registers go to the mean place of their loads.
proc signal_peers {inst} {
  set peers {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend peers [$other getInst]
      }
    }
  }
  return $peers
}
proc neighbours {inst} {
  set places {}
  foreach peer [signal_peers $inst] {
    if {[$peer getPlacementStatus] ne "NONE"} {
      lappend places [$peer getLocation]
    }
  }
  return $places
}

# Free area in bins of 5 um.
set bin 5000
set free [dict create]
set core [$block getCoreArea]
for {set x [$core xMin]} {$x < [$core xMax]} {incr x $bin} {
  for {set y [$core yMin]} {$y < [$core yMax]} {incr y $bin} {
    dict set free [list [expr {$x / $bin}] [expr {$y / $bin}]] [expr {double($bin) * $bin}]
  }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  for {set x [expr {[$box xMin] / $bin}]} {$x <= ([$box xMax] - 1) / $bin} {incr x} {
    for {set y [expr {[$box yMin] / $bin}]} {$y <= ([$box yMax] - 1) / $bin} {incr y} {
      if {[dict exists $free [list $x $y]]} {
        set width [expr {min([$box xMax], ($x + 1) * $bin) - max([$box xMin], $x * $bin)}]
        set height [expr {min([$box yMax], ($y + 1) * $bin) - max([$box yMin], $y * $bin)}]
        dict set free [list $x $y] [expr {[dict get $free [list $x $y]] - double($width) * $height}]
      }
    }
  }
}

# Groups of new logic cells, joined by nets that only new cells drive.
set logic {}
set ungrouped [dict create]
foreach inst $new_flops {
  dict set ungrouped [$inst getName] 1
}
dict for {key entry} $taps {
  set buffer [lindex $entry 0]
  dict set ungrouped [$buffer getName] 1
  lappend added $buffer
}
foreach inst $added {
  if {![dict exists $ungrouped [$inst getName]]} {
    lappend logic $inst
  }
}
set group_of [dict create]
set groups [dict create]
foreach inst $logic {
  set name [$inst getName]
  if {[dict exists $group_of $name]} {
    continue
  }
  set members {}
  set todo [list $inst]
  dict set group_of $name $name
  while {[llength $todo] > 0} {
    set current [lindex $todo 0]
    set todo [lrange $todo 1 end]
    lappend members $current
    foreach peer [signal_peers $current] {
      set peer_name [$peer getName]
      if {[dict exists $start_cells $peer_name] || [dict exists $ungrouped $peer_name]
          || [dict exists $group_of $peer_name]} {
        continue
      }
      dict set group_of $peer_name $name
      lappend todo $peer
    }
  }
  dict set groups $name $members
}

# Room for a group: bins in growing rings around its target, until their free area holds
# twice the group's cells.
proc place_group {members} {
  global free bin
  set places {}
  set area 0.0
  foreach inst $members {
    lappend places {*}[neighbours $inst]
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  if {[llength $places] == 0} {
    return 0
  }
  lassign [mean $places] tx ty
  set cx [expr {$tx / $bin}]
  set cy [expr {$ty / $bin}]
  set best ""
  for {set ring 0} {$ring < 20 && $best eq ""} {incr ring} {
    set room 0.0
    set spot {}
    for {set dx -$ring} {$dx <= $ring} {incr dx} {
      for {set dy -$ring} {$dy <= $ring} {incr dy} {
        set key [list [expr {$cx + $dx}] [expr {$cy + $dy}]]
        if {[dict exists $free $key] && [dict get $free $key] > 0} {
          set room [expr {$room + [dict get $free $key]}]
          lappend spot $key
        }
      }
    }
    if {$room >= 2 * $area} {
      set best $spot
    }
  }
  if {$best eq ""} {
    error "patch: no room for new logic near [[lindex $members 0] getName]"
  }

  # Cells spread over the free bins of the spot, most room first.
  set best [lsort -command {apply {{a b} {
    expr {[dict get $::free $a] < [dict get $::free $b] ? 1 : -1}}}} $best]
  set index 0
  foreach inst $members {
    lassign [lindex $best [expr {$index % [llength $best]}]] bx by
    set master [$inst getMaster]
    $inst setLocation [expr {$bx * $bin + $bin / 2}] [expr {$by * $bin + $bin / 2}]
    $inst setPlacementStatus PLACED
    set key [list $bx $by]
    dict set free $key [expr {[dict get $free $key] - double([$master getWidth]) * [$master getHeight]}]
    incr index
  }
  return 1
}

# A flop goes to the mean place of its placed loads, or, where none is placed yet and
# nothing else could be, of its placed neighbours.
proc place_flop {inst any} {
  set places {}
  foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
    set peer [$iterm getInst]
    if {$peer ne $inst && [$peer getPlacementStatus] ne "NONE"} {
      lappend places [$peer getLocation]
    }
  }
  if {[llength $places] == 0 && $any} {
    set places [neighbours $inst]
  }
  if {[llength $places] == 0} {
    return 0
  }
  lassign [mean $places] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return 1
}

# Groups and flops are placed in rounds, each taking those that meet something placed.
set waiting_groups [dict values $groups]
set waiting_flops $new_flops
while {[llength $waiting_groups] + [llength $waiting_flops] > 0} {
  set progress 0
  set left {}
  foreach members $waiting_groups {
    if {[place_group $members]} {
      incr progress
    } else {
      lappend left $members
    }
  }
  set waiting_groups $left
  foreach any {0 1} {
    if {$any && $progress > 0} {
      break
    }
    set left {}
    foreach inst $waiting_flops {
      if {[place_flop $inst $any]} {
        incr progress
      } else {
        lappend left $inst
      }
    }
    set waiting_flops $left
  }
  if {$progress == 0} {
    error "patch: [llength $waiting_groups] groups and [llength $waiting_flops] flops meet nothing placed"
  }
}

# CLOCK
# New flops hang on leaf buffers of their own, each a copy of the nearest leaf on the
# ungated branch, fed from that leaf's input net, so that they join the tree at the same
# depth. A leaf takes no more flops than the tree's own leaves drive.
proc gated {net} {
  set seen 0
  while {$net ne "NULL" && [incr seen] < 64} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return 1
    }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}
set leaves [dict create]
set cluster 0
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set leaf [$iterm getInst]
        if {![dict exists $leaves [$leaf getName]] && [string match BUF* [[$leaf getMaster] getName]]} {
          dict set leaves [$leaf getName] [expr {[gated $net] ? "" : $leaf}]
        }
      }
    }
    set sinks [expr {[llength [$net getITerms]] - 1}]
    if {$sinks > $cluster} {
      set cluster $sinks
    }
  }
}
set ungated {}
dict for {name leaf} $leaves {
  if {$leaf ne ""} {
    lappend ungated $leaf
  }
}
puts "Clock: [llength $ungated] leaves on the ungated branch, up to $cluster flops a leaf"

proc nearest {insts x y} {
  set best ""
  set distance 1e18
  foreach inst $insts {
    lassign [$inst getLocation] ix iy
    set d [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$d < $distance} {
      set distance $d
      set best $inst
    }
  }
  return $best
}

# Flops are gathered into clusters of nearby ones, each at most the tree's cluster size.
set left $new_flops
set clusters {}
while {[llength $left] > 0} {
  set seed [lindex $left 0]
  lassign [$seed getLocation] sx sy
  set members {}
  set rest {}
  foreach flop $left {
    lassign [$flop getLocation] fx fy
    if {[llength $members] < $cluster && abs($fx - $sx) + abs($fy - $sy) <= $::env(ECO_CLOCK_SPAN) * 1000} {
      lappend members $flop
    } else {
      lappend rest $flop
    }
  }
  lappend clusters $members
  set left $rest
}
set clock_buffers {}
set group 0
foreach members $clusters {
  set x 0
  set y 0
  foreach flop $members {
    incr x [lindex [$flop getLocation] 0]
    incr y [lindex [$flop getLocation] 1]
  }
  set x [expr {$x / [llength $members]}]
  set y [expr {$y / [llength $members]}]
  set leaf [nearest $ungated $x $y]
  set parent [[$leaf findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$leaf getMaster] "eco_clock_leaf_$group"]
  set net [odb::dbNet_create $block "eco_clock_$group"]
  $net setSigType CLOCK
  # The tree's nets are dont_touch since the tree was built, so the tap lifts it briefly.
  set kept [$parent isDoNotTouch]
  $parent setDoNotTouch 0
  attach [$buffer findITerm A] $parent
  $parent setDoNotTouch $kept
  attach [$buffer findITerm Y] $net
  foreach flop $members {
    attach [$flop findITerm CLK] $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  lappend added $buffer
  lappend clock_buffers [list [$buffer getName] [$leaf getName] [llength $members]]
  incr group
}
global_connect

# LEGALIZATION
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# SCAN
# The new flops are spread over the shortest chains, each inserted ahead of the nearest
# flop of its chain: it takes that flop's scan input, and its own output feeds the flop.
set chains {}
set handle [open $::env(ECO_START_CHAINS)]
foreach line [split [read $handle] \n] {
  set words [regexp -inline -all {\S+} $line]
  if {[lindex $words 0] eq "chain"} {
    lappend chains [list [lrange $words 1 3] {}]
  } elseif {[llength $words] == 2} {
    lset chains end 1 end+1 [lindex $words 1]
  }
}
close $handle

# Each takes scan_en from the nearest standing scan flop, which need not be its chain's.
set scan_flops {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}
foreach flop $new_flops {
  set shortest [tcl::mathfunc::min {*}[lmap chain $chains {llength [lindex $chain 1]}]]
  lassign [$flop getLocation] x y
  set best ""
  foreach index [lsearch -all -exact [lmap chain $chains {llength [lindex $chain 1]}] $shortest] {
    set members [lmap name [lindex $chains $index 1] {$block findInst [db_name $name]}]
    set peer [nearest $members $x $y]
    lassign [$peer getLocation] px py
    set d [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $d < [lindex $best 0]} {
      set best [list $d $index $peer]
    }
  }
  lassign $best distance index peer
  set scan_in [detach [$peer findITerm SI]]
  attach [$flop findITerm SI] $scan_in
  attach [$peer findITerm SI] [output_net [$flop findITerm QN] "eco_[regsub -all {[^A-Za-z0-9]+} [$flop getName] _]_QN"]
  attach [$flop findITerm SE] [[[nearest $scan_flops $x $y] findITerm SE] getNet]
  set members [lindex $chains $index 1]
  set position [lsearch -exact $members [plain_name [$peer getName]]]
  lset chains $index 1 [linsert $members $position [plain_name [$flop getName]]]
  puts [format "Scan: %s into chain %d ahead of %s, %.1f um away" [$flop getName] $index \
    [$peer getName] [expr {$distance / 1000.0}]]
}

set handle [open $results/scan_chains.txt w]
foreach chain $chains {
  lassign $chain ports members
  puts $handle "chain [join $ports] [llength $members]"
  set position 0
  foreach name $members {
    puts $handle [format "%6d %s" $position $name]
    incr position
  }
}
close $handle

# SPARE CELLS
source [file join [file dirname [info script]] spares.tcl]
place_spare_cells
set spares 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    incr spares
  }
}

# WIRES
# Only the nets whose pins changed, and those of new cells, lose their wires and are
# routed again.
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set touched [$net getName] 1
      }
    }
  }
}
set rerouted [unroute_nets $block [dict keys $touched]]
global_route -end_incremental
route_and_fill $reports/5_0_patch_drc.rpt

# STANDING CELLS AFTER
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name]} {
    if {[list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] ne [dict get $start_cells $name]} {
      lappend moved $name
    }
  }
}
if {[llength $moved] > 0} {
  error "patch: [llength $moved] standing cells changed, such as [lrange $moved 0 4]"
}

# A net may not share its name with a cell, since the netlist names both alike.
set clashes {}
foreach name [dict keys $touched] {
  if {[$block findNet $name] ne "NULL" && [$block findInst $name] ne "NULL"} {
    lappend clashes $name
  }
}
if {[llength $clashes] > 0} {
  error "patch: [llength $clashes] new nets share their names with cells, such as [lrange $clashes 0 2]"
}

write_db $results/5_0_patch.odb
write_def $results/5_0_patch.def

set handle [open $results/standing_cells.txt w]
foreach name [lsort [dict keys $start_cells]] {
  if {[$block findInst $name] ne "NULL"} {
    puts $handle $name
  }
}
close $handle

# REPORT
set report [open $reports/5_0_patch.rpt w]
puts $report "Patch of the start layout, [expr {[clock seconds] - $started}] s"
puts $report [format "cells added %d (%d flops, %d clock buffers) and %d spare cells, removed %d, nets routed again %d" \
  [llength $added] [llength $new_flops] [llength $clock_buffers] $spares [llength $removed] $rerouted]
foreach entry $clock_buffers {
  puts $report [format "clock leaf %s beside %s, %d flops" {*}$entry]
}
foreach entry $removed {
  puts $report [format "removed %s %s" {*}$entry]
}
close $report
puts [exec cat $reports/5_0_patch.rpt]
