set stage_input 3_5_place.odb
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] sram_drivers.tcl]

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
# the cluster itself. With CTS_GATE_LEAF = none the gates and copies are CTS_GATE_CELL
# instead and drive their clusters without a buffer. The tree is then built down to the
# gates' clock pins. Both settings have defaults, since release 1.0's flow sets neither.
set gate_leaf [expr {[info exists ::env(CTS_GATE_LEAF)] ? $::env(CTS_GATE_LEAF) : "buffer"}]
if {$gate_leaf ni {buffer none}} {
  error "CTS_GATE_LEAF is $gate_leaf, not buffer or none"
}
if {$gate_leaf eq "buffer"} {
  set leaf_master [$db findMaster $::env(CTS_GATE_BUFFER)]
  set copy_master $gate_master
} else {
  set cell [expr {[info exists ::env(CTS_GATE_CELL)] ? $::env(CTS_GATE_CELL) : "ICGx1_ASAP7_75t_SL"}]
  set copy_master [$db findMaster $cell]
  if {$copy_master eq "NULL" || ![string match ICG* $cell]} {
    error "CTS_GATE_CELL $cell is no clock gate of the kit"
  }
}
set copies 0
set pairs {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [lsearch -exact $sram_gates $inst] >= 0} {
    continue
  }
  $inst swapMaster $copy_master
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
      set copy [odb::dbInst_create $block $copy_master "[$inst getName]_copy$index"]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set gate_net [odb::dbNet_create $block "[$output getName]_copy$index"]
      [$copy findITerm GCLK] connect $gate_net
      incr copies
    }
    if {$gate_leaf eq "buffer"} {
      set leaf [odb::dbInst_create $block $leaf_master "[$inst getName]_leaf$index"]
      [$leaf findITerm A] connect $gate_net
      set leaf_net [odb::dbNet_create $block "[$output getName]_leaf$index"]
      [$leaf findITerm Y] connect $leaf_net
    } else {
      set leaf_net $gate_net
    }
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
    $copy setPlacementStatus PLACED
    if {$gate_leaf eq "buffer"} {
      $leaf setLocation $x $y
      $leaf setPlacementStatus PLACED
      lappend pairs [list $copy $leaf]
    }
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
  global clock_buffers clock_net
  clock_tree_synthesis -buf_list $clock_buffers -root_buf $root -max_skew $skew \
    -no_gate_clones -clk_nets [list [$clock_net getName]]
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

# SRAM TAPS
# Each SRAM gate stands beside its SRAM's clock pin and drives it through a buffer. The
# SRAM is to be clocked CTS_SRAM_LEAD ps before the mean arrival of the registers that
# drive its inputs, but no earlier than CTS_SRAM_WINDOW ps before the latest register,
# which keeps SRAMs and registers in one skew window. On a routed tree these branches came
# up to 18 ps (10 ps on average) earlier against the registers than the placement
# estimate had them, so the aim on the estimate is CTS_SRAM_ROUTE_SHIFT ps later. The
# register tree offers such early clocks only on its upper nets, which run further away.
# The gate's clock pin therefore joins the tree net whose pin, within CTS_SRAM_REACH um
# or twice that up to CTS_SRAM_FEED_REACH, gives the SRAM a clock nearest its aim: the
# pin's arrival, plus CTS_SRAM_WIRE_DELAY ps/um for a branch within the reach, or for a
# farther one a feed buffer beside the pin
# (CTS_SRAM_FEED_DELAY ps and CTS_SRAM_FEED_WIRE_DELAY ps/um), plus CTS_SRAM_PATH_DELAY ps
# for the gate and its buffer. A feed buffer keeps the long branch's wire off the upper
# net. Each SRAM's clock is then measured, and one that misses its aim by more than
# CTS_SRAM_TOLERANCE ps is tapped once more, with its aim moved by its miss.
proc tree_pins {} {
  global clock_net sram_gates
  set pins {}
  set nets [list $clock_net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[lsearch -exact $sram_gates $inst] >= 0 || [string match *_feed [$inst getName]]} {
        continue
      }
      lappend pins $iterm
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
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

set halo [expr {round($::env(MACRO_HALO_X) * $dbu)}]
set sram_buffer [$db findMaster $::env(CTS_SRAM_BUFFER)]
set aims [dict create]
foreach gate $sram_gates {
  set output [[$gate findITerm GCLK] getNet]
  set pin [lindex [lmap iterm [$output getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} continue
    set iterm
  }] 0]
  set sram [$pin getInst]
  set times {}
  foreach owner [sram_driver_owners $sram] {
    if {[dict exists $clock_pins $owner]} {
      lappend times [dict get $arrivals [dict get $clock_pins $owner]]
    }
  }
  if {[llength $times] == 0} {
    error "no register drives [$sram getName]"
  }
  set mean [expr {[::tcl::mathop::+ {*}$times] / double([llength $times])}]
  set aim [expr {max($mean - $::env(CTS_SRAM_LEAD), $latest - $::env(CTS_SRAM_WINDOW)) + $::env(CTS_SRAM_ROUTE_SHIFT)}]
  dict set aims $gate $aim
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

proc tap_sram {gate shift} {
  global aims dbu block sram_buffer
  set aim [expr {[dict get $aims $gate] - $shift}]
  set gate_pin [$gate findITerm CLK]
  set feed [$block findInst "[$gate getName]_feed"]
  if {$feed ne "NULL"} {
    set feed_net [[$feed findITerm Y] getNet]
    odb::dbInst_destroy $feed
    odb::dbNet_destroy $feed_net
  } elseif {[$gate_pin getNet] ne "NULL"} {
    $gate_pin disconnect
  }
  estimate_parasitics -placement
  lassign [center $gate_pin] x y
  set best {}
  set limits [list $::env(CTS_SRAM_REACH)]
  while {[lindex $limits end] < $::env(CTS_SRAM_FEED_REACH)} {
    lappend limits [expr {min(2 * [lindex $limits end], $::env(CTS_SRAM_FEED_REACH))}]
  }
  foreach limit $limits {
    if {$best ne "" && [lindex $best 1] <= $::env(CTS_SRAM_TOLERANCE)} {
      break
    }
    foreach iterm [tree_pins] {
      lassign [center $iterm] tap_x tap_y
      set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
      if {$distance > $limit} {
        continue
      }
      set arrival [clock_arrival [$iterm getInst] [[$iterm getMTerm] getName]]
      if {$distance <= $::env(CTS_SRAM_REACH)} {
        set branch [expr {$::env(CTS_SRAM_WIRE_DELAY) * $distance}]
      } else {
        set branch [expr {$::env(CTS_SRAM_FEED_DELAY) + $::env(CTS_SRAM_FEED_WIRE_DELAY) * $distance}]
      }
      set predicted [expr {$arrival + $branch + $::env(CTS_SRAM_PATH_DELAY)}]
      set error [expr {abs($predicted - $aim)}]
      if {$best eq "" || $error < [lindex $best 1]} {
        set best [list $iterm $error $distance $arrival $predicted]
      }
    }
  }
  if {$best eq ""} {
    error "no tree pin near the clock gate [$gate getName]"
  }
  lassign $best iterm error distance arrival predicted
  if {$distance <= $::env(CTS_SRAM_REACH)} {
    $gate_pin connect [$iterm getNet]
    set how "wire"
  } else {
    lassign [center $iterm] tap_x tap_y
    set feed [odb::dbInst_create $block $sram_buffer "[$gate getName]_feed"]
    set feed_net [odb::dbNet_create $block "[[[$gate findITerm GCLK] getNet] getName]_feed"]
    $feed_net setSigType CLOCK
    [$feed findITerm A] connect [$iterm getNet]
    [$feed findITerm Y] connect $feed_net
    $gate_pin connect $feed_net
    $feed setLocation $tap_x $tap_y
    $feed setPlacementStatus PLACED
    set how "feed"
  }
  puts [format "  %-48s tap %-36s %6.1f ps, %5.1f um, %s, SRAM %6.1f ps expected" \
    [string map {\\ ""} [[sram_of $gate] getName]] [string map {\\ ""} [[$iterm getInst] getName]] \
    $arrival $distance $how $predicted]
  return $predicted
}

set expected [dict create]
foreach gate $sram_gates {
  dict set expected $gate [tap_sram $gate 0.0]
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
  puts "Tapped again with the aim moved by the miss: [llength $misses]"
  foreach gate $misses {
    tap_sram $gate [expr {[clock_arrival [sram_of $gate] clk] - [dict get $expected $gate]}]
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
