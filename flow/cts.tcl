set stage_input 3_5_place.odb
source [file join [file dirname [info script]] setup.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]
set gate_master [$db findMaster ICGx1_ASAP7_75t_SL]

proc center {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

# Cuts a list of sink pins in halves across the longer side of their box until no part
# holds more than size pins or spans more than span (x plus y, in database units).
proc split_sinks {sinks size span} {
  set points [lmap sink $sinks {list $sink {*}[center $sink]}]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $size && $width + $height <= $span || [llength $sinks] == 1} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 0}]
  set parts [expr {max(2, ([llength $sinks] + $size - 1) / $size)}]
  set cut [expr {(($parts + 1) / 2) * [llength $sinks] / $parts}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $size $span] \
            [split_sinks [lrange $sorted $cut end] $size $span]]
}

# CLOCK WIRES AND CELLS
# Clock gates stay ICGx1, in the SLVT flavour, and the tree is built of SLVT buffers.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_dont_use {ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_R}
set clock_buffers [lmap size {4 6f 8 12f 16f 24} {string cat BUFx $size _ASAP7_75t_SL}]

# SRAM GATES
# Each SRAM has a gate of its own. The tree builder would put the SRAMs on a tree of
# their own, so their gates leave the clock net now and join the register tree later.
set sram_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set net [[$inst findITerm clk] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend sram_gates [$iterm getInst]
    }
  }
}
puts "SRAM clock gates: [llength $sram_gates]"
foreach gate $sram_gates {
  $gate swapMaster $gate_master
  [$gate findITerm CLK] disconnect
}

# GATE COPIES
# A gate with thousands of registers behind it would sit a whole subtree ahead of them.
# Each gate is copied instead, one copy for each cluster of nearby registers, and each
# copy drives its cluster through one buffer beside it, since ICGx1 is too weak to drive
# the cluster itself. The tree is then built down to the gates' clock pins.
set leaf_master [$db findMaster $::env(CTS_GATE_BUFFER)]
set copies 0
set pairs {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [lsearch -exact $sram_gates $inst] >= 0} {
    continue
  }
  $inst swapMaster $gate_master
  set output [[$inst findITerm GCLK] getNet]
  set sinks [lmap iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} continue
    set iterm
  }]
  set groups [split_sinks $sinks $::env(CTS_GATE_FANOUT) [expr {round($::env(CTS_GATE_SPAN) * $dbu)}]]
  set index 0
  foreach group $groups {
    if {$index == 0} {
      set copy $inst
      set gate_net $output
    } else {
      set copy [odb::dbInst_create $block $gate_master "[$inst getName]_copy$index"]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set gate_net [odb::dbNet_create $block "[$output getName]_copy$index"]
      [$copy findITerm GCLK] connect $gate_net
      incr copies
    }
    set leaf [odb::dbInst_create $block $leaf_master "[$inst getName]_leaf$index"]
    [$leaf findITerm A] connect $gate_net
    set leaf_net [odb::dbNet_create $block "[$output getName]_leaf$index"]
    [$leaf findITerm Y] connect $leaf_net
    set x 0
    set y 0
    foreach sink $group {
      $sink disconnect
      $sink connect $leaf_net
      lassign [center $sink] sink_x sink_y
      incr x $sink_x
      incr y $sink_y
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    $copy setLocation [expr {$x - [[$copy getMaster] getWidth]}] $y
    $leaf setLocation $x $y
    $copy setPlacementStatus PLACED
    $leaf setPlacementStatus PLACED
    lappend pairs [list $copy $leaf]
    incr index
  }
  puts [format "  %-60s %5d registers, %3d copies" [string map {\\ ""} [$inst getName]] \
    [llength $sinks] [llength $groups]]
}
puts "Added $copies gate copies"
detailed_placement

# Where the rows were full the legalizer may have parted a gate from its buffer. Such a
# gate goes back beside its buffer, since the wire between them adds to the gate's lead.
set moved 0
foreach pair $pairs {
  lassign $pair gate leaf
  set gate_box [$gate getBBox]
  set leaf_box [$leaf getBBox]
  if {abs([$gate_box xMax] - [$leaf_box xMin]) + abs([$gate_box yMin] - [$leaf_box yMin]) > 2 * $dbu} {
    $gate setLocation [expr {[$leaf_box xMin] - [$gate_box dx]}] [$leaf_box yMin]
    incr moved
  }
}
puts "Gates moved back beside their buffers: $moved"
detailed_placement

# TRUNK
# The clock runs from the southwest pin along the southern band, above the stores, to a
# fork at the middle of the core. From the fork one branch goes up each lane channel to
# the middle of its lane, and one to each half of the band. Each branch ends on a tap net,
# and the tree builder then builds the tree below each tap. The trunk's buffers are SLVT,
# one every CTS_TRUNK_STEP um along the way, and its wires go on M6 and M7.
proc um {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}
set trunk_master [$db findMaster $::env(CTS_TRUNK_BUFFER)]
set core [$block getCoreArea]
set lane_columns {}
set stores_top [$core yMin]
set band_top [$core yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
    set band_top [expr {min($band_top, [$box yMin])}]
    if {[$inst getOrient] eq "MY"} {
      lappend lane_columns [list [$box xMin] [$box xMax]]
    }
  } else {
    set stores_top [expr {max($stores_top, [$box yMax])}]
  }
}
# Each lane column runs from its west bank to the next bank east, and its channel lies
# between them.
set lane_columns [lsort -integer -index 0 [lsort -unique $lane_columns]]
set lanes {}
foreach column $lane_columns {
  lassign $column west_min west_max
  set east_min [$core xMax]
  set east_max [$core xMax]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] getName] eq "fakeram7_256x256" && [$inst getOrient] ne "MY"
        && [$box xMin] > $west_max && [$box xMin] < $east_min} {
      set east_min [$box xMin]
      set east_max [$box xMax]
    }
  }
  lappend lanes [list $west_min $east_max [expr {($west_max + $east_min) / 2}]]
}
puts "Lane columns (channel middles): [lmap lane $lanes {format %.2f [expr {[lindex $lane 2] / double($dbu)}]}]"
set trunk_y [expr {($stores_top + $band_top) / 2}]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]

# Sinks by group: the band's west and east halves, and each lane.
set groups [dict create]
foreach iterm [$clock_net getITerms] {
  lassign [center $iterm] x y
  if {$y < $band_top} {
    set group [expr {$x < $middle_x ? "band_west" : "band_east"}]
  } else {
    set group lane0
    set index 0
    foreach lane $lanes {
      if {$x >= [lindex $lane 0]} {
        set group lane$index
      }
      incr index
    }
  }
  dict lappend groups $group $iterm
}

# Lays buffers along the way through the points (x y in database units), at most step
# apart, the first at the start if first is 1, else one step in, and the last at the end.
# Returns the net that the last buffer drives. The branches start with a buffer at the
# fork, so that the fork's own net is short.
proc lay_chain {name input points step first} {
  global block trunk_master
  set length 0
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    incr length [expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
  }
  set count [expr {max(1, int(ceil(double($length) / $step)))}]
  set net $input
  for {set index [expr {$first ? 0 : 1}]} {$index <= $count} {incr index} {
    # the point at this share of the way
    set left [expr {$length * $index / $count}]
    set point [lindex $points 0]
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
      set piece [expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
      if {$left <= $piece} {
        set share [expr {$piece == 0 ? 0.0 : double($left) / $piece}]
        set point [list [expr {round([lindex $a 0] + $share * ([lindex $b 0] - [lindex $a 0]))}] \
                        [expr {round([lindex $a 1] + $share * ([lindex $b 1] - [lindex $a 1]))}]]
        break
      }
      set left [expr {$left - $piece}]
      set point $b
    }
    set buffer [odb::dbInst_create $block $trunk_master "${name}_buf$index"]
    set output [odb::dbNet_create $block "${name}_net$index"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {[lindex $point 0] - [$trunk_master getWidth] / 2}] [lindex $point 1]
    $buffer setPlacementStatus PLACED
    set net $output
  }
  return $net
}

set sinks [$clock_net getITerms]
set pin_box [[$block findBTerm clk] getBBox]
set pin_x [$pin_box xCenter]
set step [um $::env(CTS_TRUNK_STEP)]
set fork [lay_chain clk_trunk $clock_net [list [list $pin_x [expr {[$core yMin] + [um 1]}]] \
  [list $pin_x $trunk_y] [list $middle_x $trunk_y]] $step 1]
set taps [dict create]
dict for {group members} $groups {
  set x 0
  set y 0
  foreach iterm $members {
    lassign [center $iterm] sink_x sink_y
    incr x $sink_x
    incr y $sink_y
  }
  set x [expr {$x / [llength $members]}]
  set y [expr {$y / [llength $members]}]
  if {[string match lane* $group]} {
    set x [lindex [lindex $lanes [string range $group 4 end]] 2]
  }
  set tap [lay_chain clk_$group $fork [list [list $middle_x $trunk_y] [list $x $trunk_y] [list $x $y]] $step 1]
  foreach iterm $members {
    $iterm disconnect
    $iterm connect $tap
  }
  dict set taps $group $tap
  puts [format "  %-10s %5d sinks, tap at %.1f %.1f um" $group [llength $members] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
detailed_placement

# TREE
# The builder's depth changes with its skew bound and root cell, by up to 80 ps of
# latency on this layout, and a tree built again after others comes out a little
# different. The pairs are tried in turn, and the first tree whose latest register meets
# the aim is kept. If none does, the best pair is built once more.
proc register_arrivals {} {
  estimate_parasitics -placement
  set arrivals [dict create]
  set unclocked {}
  foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      dict set arrivals [get_full_name $pin] $arrival
    } else {
      lappend unclocked [get_full_name $pin]
    }
  }
  if {[llength $unclocked] > 0} {
    puts "Clock pins without an arrival: [llength $unclocked], such as [lrange $unclocked 0 2]"
  }
  return $arrivals
}
proc latest_arrival {} {
  return [tcl::mathfunc::max {*}[dict values [register_arrivals]]]
}

proc build_tree {skew root} {
  global clock_buffers taps
  clock_tree_synthesis -buf_list $clock_buffers -root_buf $root -max_skew $skew \
    -no_gate_clones -clk_nets [lmap net [dict values $taps] {$net getName}]
  set latest [latest_arrival]
  puts [format "Tree with -max_skew %s and %s: latest register at %.1f ps" $skew $root $latest]
  return $latest
}

set best {}
foreach trial $::env(CTS_TRIALS) {
  lassign [split $trial :] skew root
  set latest [build_tree $skew $root]
  if {$best eq "" || $latest < [lindex $best 2]} {
    set best [list $skew $root $latest]
  }
  if {$latest <= $::env(CTS_LATEST_AIM)} {
    break
  }
}
if {$latest > $::env(CTS_LATEST_AIM)} {
  build_tree {*}[lrange $best 0 1]
}
report_cts

# BALANCE
# The branches differ in length and in the trees below them. Each group's registers are
# found through its tap, its gate copies and their buffers. A group whose mean register
# arrival is early gets buffers at the head of its tap, as many as its lag over the
# latest group takes at CTS_PAD_DELAY ps a buffer at first, and at the delay that its
# last buffers gave after that, until every group is within two thirds of a buffer of
# the latest one, which gets none.
proc group_registers {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|ICG)} $master] && [[$iterm getMTerm] getName] in {A CLK}} {
        lappend nets [[$inst findITerm [expr {[string match BUF* $master] ? "Y" : "GCLK"}]] getNet]
      } else {
        lappend found "[get_full_name [get_cells [$inst getName]]]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $found
}
proc group_means {} {
  global members
  set arrivals [register_arrivals]
  set means [dict create]
  dict for {group pins} $members {
    set total 0.0
    set count 0
    foreach pin $pins {
      if {[dict exists $arrivals $pin]} {
        set total [expr {$total + [dict get $arrivals $pin]}]
        incr count
      }
    }
    dict set means $group [expr {$total / max(1, $count)}]
  }
  return $means
}
proc trunk_report {} {
  global block
  estimate_parasitics -placement
  foreach inst [$block getInsts] {
    if {[regexp {^clk_.*_(buf|pad)} [$inst getName]]} {
      lappend rows [list [$inst getName] [clock_arrival $inst A]]
    }
  }
  foreach row [lsort -real -index 1 $rows] {
    puts [format "  %-28s %6.1f ps" {*}$row]
  }
}
proc clock_arrival {inst pin} {
  return [get_property [get_pins "[get_full_name [get_cells [$inst getName]]]/$pin"] arrival_max_rise]
}
puts "Trunk and pads, clock at each input"
trunk_report

set pad_master [$db findMaster $::env(CTS_PAD_BUFFER)]
set members [dict create]
set pad_delay [dict create]
dict for {group tap} $taps {
  dict set members $group [group_registers $tap]
  dict set pad_delay $group $::env(CTS_PAD_DELAY)
}
set pads 0
set means [group_means]
set reference [lindex [lsort -real -stride 2 -index 1 -decreasing $means] 0]
puts "Reference group: $reference"
for {set round 0} {$round < 6} {incr round} {
  set latest_mean [dict get $means $reference]
  puts "Balance round $round: [join [lmap {group mean} $means {format "%s %.1f" $group $mean}] {, }] ps"
  set added [dict create]
  dict for {group mean} $means {
    # A group lagging by less than two thirds of a buffer is left as it is, so that no
    # group overshoots the reference by more than a third.
    set count [expr {int(floor(($latest_mean - $mean) / [dict get $pad_delay $group] + 1.0 / 3))}]
    for {set index 0} {$index < $count} {incr index} {
      set tap [dict get $taps $group]
      set driver [lindex [lmap iterm [$tap getITerms] {
        if {![$iterm isOutputSignal]} continue
        set iterm
      }] 0]
      lassign [center $driver] x y
      set buffer [insert_buffer -buffer_cell [$pad_master getName] -net [$tap getName] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name clk_${group}_pad -net_name clk_${group}_padnet]
      dict set taps $group [[[$block findInst [get_full_name [get_cells $buffer]]] findITerm Y] getNet]
      incr pads
    }
    if {$count > 0} {
      dict set added $group $count
    }
  }
  if {[dict size $added] == 0} {
    break
  }
  detailed_placement
  set before $means
  set means [group_means]
  dict for {group count} $added {
    set delay [expr {([dict get $means $group] - [dict get $before $group]) / $count}]
    if {$delay > 1.0} {
      dict set pad_delay $group $delay
    }
  }
}
puts "Pads: $pads"
puts "Trunk and pads after balancing"
trunk_report

# The trunk's own nets, not those of the pads, keep to M6 and M7.
set trunk_nets [lmap net [$block getNets] {
  if {![regexp {^clk_(trunk|lane[0-9]+|band_west|band_east)_net[0-9]+$} [$net getName]]} continue
  $net getName
}]
set_net_routing -layers M6-M7 [get_nets $trunk_nets]
puts "Trunk: [llength $trunk_nets] nets on M6 and M7"

# SRAM TAPS
# Each SRAM gate stands beside its SRAM's clock pin and drives it through a buffer. The
# SRAM is to be clocked CTS_SRAM_LEAD ps before the mean arrival of the registers that
# drive its inputs, but no earlier than CTS_SRAM_WINDOW ps before the latest register,
# which keeps SRAMs and registers in one skew window. The gate's clock pin joins the tree
# near by (within the reach, else within twice, four or eight times it while no pin comes
# within the tolerance), on the pin of a tree net whose clock, with the branch's wire and
# the gate and buffer's delay, comes nearest that aim.
# The delay from the tap to the SRAM starts as CTS_SRAM_PATH_DELAY ps and is then
# measured, and an SRAM that misses its aim by more than CTS_SRAM_TOLERANCE ps is tapped
# once more with the measured delay.
proc tree_pins {} {
  global clock_net
  set pins {}
  set nets [list $clock_net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      lappend pins $iterm
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $pins
}
proc clock_arrival {inst pin} {
  return [get_property [get_pins "[get_full_name [get_cells [$inst getName]]]/$pin"] arrival_max_rise]
}
proc sram_of {gate} {
  global block
  set leaf [$block findInst "[$gate getName]_leaf"]
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return [$iterm getInst]
    }
  }
  error "no SRAM behind [$gate getName]"
}

# Drivers of each SRAM: the registers whose outputs reach its inputs.
set arrivals [register_arrivals]
set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
set clock_pins [dict create]
foreach name [dict keys $arrivals] {
  dict set clock_pins [string range $name 0 [expr {[string last / $name] - 1}]] $name
}

set reach [expr {round($::env(CTS_SRAM_REACH) * $dbu)}]
set halo [expr {round($::env(MACRO_HALO_X) * $dbu)}]
set sram_buffer [$db findMaster $::env(CTS_SRAM_BUFFER)]
set aims [dict create]
set path_delays [dict create]
foreach gate $sram_gates {
  set output [[$gate findITerm GCLK] getNet]
  set pin [lindex [lmap iterm [$output getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} continue
    set iterm
  }] 0]
  set sram [$pin getInst]
  set sram_name [get_full_name [get_cells [$sram getName]]]
  set inputs [lmap iterm [$sram getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk" || [$iterm getNet] eq "NULL"} continue
    string cat $sram_name / [[$iterm getMTerm] getName]
  }]
  set times {}
  foreach start [get_fanin -to [get_pins $inputs] -startpoints_only -flat] {
    set name [get_full_name $start]
    set owner [string range $name 0 [expr {[string last / $name] - 1}]]
    if {[dict exists $clock_pins $owner]} {
      lappend times [dict get $arrivals [dict get $clock_pins $owner]]
    }
  }
  if {[llength $times] == 0} {
    error "no register drives $sram_name"
  }
  set mean [expr {[::tcl::mathop::+ {*}$times] / double([llength $times])}]
  set aim [expr {max($mean - $::env(CTS_SRAM_LEAD), $latest - $::env(CTS_SRAM_WINDOW))}]
  dict set aims $gate $aim
  dict set path_delays $gate $::env(CTS_SRAM_PATH_DELAY)
  puts [format "  %-48s %4d drivers, mean %6.1f ps, aim %6.1f ps" [string map {\\ ""} [$sram getName]] \
    [llength $times] $mean $aim]

  # The gate and its buffer beside the SRAM's clock pin, on the channel side.
  set pin_box [$pin getBBox]
  set sram_box [$sram getBBox]
  set y [$pin_box yCenter]
  if {[$pin_box xCenter] - [$sram_box xMin] > [$sram_box xMax] - [$pin_box xCenter]} {
    set x [expr {[$sram_box xMax] + $halo + $dbu / 2}]
  } else {
    set x [expr {[$sram_box xMin] - $halo - $dbu / 2 - [$sram_buffer getWidth] - [$gate_master getWidth]}]
  }
  set buffer [odb::dbInst_create $block $sram_buffer "[$gate getName]_leaf"]
  set sram_net [odb::dbNet_create $block "[$output getName]_leaf"]
  $pin disconnect
  $pin connect $sram_net
  [$buffer findITerm A] connect $output
  [$buffer findITerm Y] connect $sram_net
  $gate setLocation $x $y
  $buffer setLocation [expr {$x + [$gate_master getWidth]}] $y
  $gate setPlacementStatus PLACED
  $buffer setPlacementStatus PLACED
}

proc tap_sram {gate} {
  global aims path_delays reach dbu
  set target [expr {[dict get $aims $gate] - [dict get $path_delays $gate]}]
  set gate_pin [$gate findITerm CLK]
  if {[$gate_pin getNet] ne "NULL"} {
    $gate_pin disconnect
  }
  estimate_parasitics -placement
  lassign [center $gate_pin] x y
  set best {}
  for {set limit $reach} {$limit <= 8 * $reach && ($best eq ""
       || [lindex $best 1] > $::env(CTS_SRAM_TOLERANCE))} {incr limit $limit} {
    foreach iterm [tree_pins] {
      if {[$iterm getInst] eq $gate} {
        continue
      }
      lassign [center $iterm] tap_x tap_y
      set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
      if {$distance > $limit} {
        continue
      }
      set arrival [clock_arrival [$iterm getInst] [[$iterm getMTerm] getName]]
      set error [expr {abs($arrival + $::env(CTS_SRAM_WIRE_DELAY) * $distance / $dbu - $target)}]
      if {$best eq "" || $error < [lindex $best 1]} {
        set best [list $iterm $error [expr {$distance / double($dbu)}] $arrival]
      }
    }
  }
  if {$best eq ""} {
    error "no tree pin near the clock gate [$gate getName]"
  }
  lassign $best iterm error distance arrival
  $gate_pin connect [$iterm getNet]
  puts [format "  %-48s tap %-40s %6.1f ps, %5.1f um away" [string map {\\ ""} [[sram_of $gate] getName]] \
    [string map {\\ ""} [[$iterm getInst] getName]] $arrival $distance]
  return $arrival
}

set tap_arrivals [dict create]
foreach gate $sram_gates {
  dict set tap_arrivals $gate [tap_sram $gate]
}
detailed_placement

# SRAM ARRIVALS
proc sram_report {} {
  global sram_gates aims
  estimate_parasitics -placement
  set misses {}
  foreach gate $sram_gates {
    set sram [sram_of $gate]
    set arrival [clock_arrival $sram clk]
    puts [format "  %-48s gate %6.1f ps, SRAM %6.1f ps, aim %6.1f ps" [string map {\\ ""} [$sram getName]] \
      [clock_arrival $gate CLK] $arrival [dict get $aims $gate]]
    if {abs($arrival - [dict get $aims $gate]) > $::env(CTS_SRAM_TOLERANCE)} {
      lappend misses $gate
    }
  }
  return $misses
}
puts "SRAM clocks after the taps"
set misses [sram_report]
if {[llength $misses] > 0} {
  puts "Tapped again with the measured delay: [llength $misses]"
  foreach gate $misses {
    set measured [expr {[clock_arrival [sram_of $gate] clk] - [clock_arrival $gate CLK]}]
    dict set path_delays $gate $measured
    tap_sram $gate
  }
  detailed_placement
  puts "SRAM clocks after the second taps"
  sram_report
}

# CLOCK NETWORK
# The tree, the gates and their buffers stay as built through the repairs.
set clock_cells {}
set clock_nets {}
set nets [list $clock_net]
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  lappend clock_nets [$net getName]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|ICG)} [[$inst getMaster] getName]]
        && [[$iterm getMTerm] getName] in {A CLK}} {
      lappend clock_cells [$inst getName]
      lappend nets [[lindex [lmap out [$inst getITerms] {
        if {![$out isOutputSignal]} continue
        set out
      }] 0] getNet]
    }
  }
}
set_dont_touch [get_cells $clock_cells]
set_dont_touch [get_nets $clock_nets]
puts "Clock network: [llength $clock_cells] cells, [llength $clock_nets] nets, kept as built"

# DESIGN RULES
# The functional mode holds scan_en at 0, which leaves its nets without slew, so a repair
# would pass by the enables of the gate copies. The case analysis is lifted for this
# repair and comes back with the constraints.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

# CONSTRAINTS AFTER THE TREE
# The port budgets now count from the register nearest the mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# PORT BUFFERS
# Setup repair on the placement rebuilt logic right up to some ports. Every port gets a
# buffer again, and later repairs leave these.
buffer_ports -inputs -outputs

# REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# LEGALIZATION
# The slice registers are LOCKED, so the legalizer leaves them where they are.
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_latency
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

write_db $results/4_cts.odb
write_def $results/4_cts.def
