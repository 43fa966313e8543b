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

# TREE
# The builder's depth changes with its skew bound and root cell, by up to 80 ps of
# latency on this layout, and a tree built again after others comes out a little
# different. The pairs are tried in turn, and the first tree whose latest register meets
# the aim is kept. If none does, the best pair is built once more.
proc latest_arrival {} {
  estimate_parasitics -placement
  set latest 0.0
  foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && $arrival < 1e6 && $arrival > $latest} {
      set latest $arrival
    }
  }
  return $latest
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
# Each SRAM gate stands beside its SRAM's clock pin and drives it through a buffer. Its
# clock pin joins the register tree near by (within the reach, else twice or four times
# it), on the pin of a tree net whose clock, with the delay of the branch to the gate,
# arrives nearest the earliest register gate. The gate then opens the window, and the
# SRAM follows about 55 ps later at SS, which keeps it inside the window too.
estimate_parasitics -placement
set tree_pins {}
set nets [list $clock_net]
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    lappend tree_pins $iterm
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
}
proc clock_arrival {inst pin} {
  return [get_property [get_pins "[get_full_name [get_cells [$inst getName]]]/$pin"] arrival_max_rise]
}
set gate_arrivals {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [lsearch -exact $sram_gates $inst] < 0} {
    lappend gate_arrivals [clock_arrival $inst CLK]
  }
}
set target [tcl::mathfunc::min {*}$gate_arrivals]
puts [format "Register gates: clock at %.1f to %.1f ps" $target [tcl::mathfunc::max {*}$gate_arrivals]]

set reach [expr {round($::env(CTS_SRAM_REACH) * $dbu)}]
set halo [expr {round($::env(MACRO_HALO_X) * $dbu)}]
set sram_buffer [$db findMaster $::env(CTS_SRAM_BUFFER)]
foreach gate $sram_gates {
  set output [[$gate findITerm GCLK] getNet]
  set pin [lindex [lmap iterm [$output getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} continue
    set iterm
  }] 0]
  set sram [$pin getInst]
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

  set best {}
  for {set limit $reach} {$best eq "" && $limit < 8 * $reach} {incr limit $limit} {
    foreach iterm $tree_pins {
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
    error "no tree pin near the clock gate of [$sram getName]"
  }
  lassign $best iterm error distance arrival
  [$gate findITerm CLK] connect [$iterm getNet]
  puts [format "  %-48s tap %-40s %6.1f ps, %5.1f um away" [string map {\\ ""} [$sram getName]] \
    [string map {\\ ""} [[$iterm getInst] getName]] $arrival $distance]
}
detailed_placement

# SRAM ARRIVALS
estimate_parasitics -placement
puts "SRAM clocks after the taps"
foreach gate $sram_gates {
  set leaf [$block findInst "[$gate getName]_leaf"]
  set sram_net [[$leaf findITerm Y] getNet]
  foreach iterm [$sram_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      puts [format "  %-48s gate %6.1f ps, SRAM %6.1f ps" [string map {\\ ""} [[$iterm getInst] getName]] \
        [clock_arrival $gate CLK] [clock_arrival [$iterm getInst] clk]]
    }
  }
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
