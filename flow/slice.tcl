set stage_input 3_1_scan_swap.odb
source [file join [file dirname [info script]] setup.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc pin_y {inst pin} {
  return [[[$inst findITerm $pin] getBBox] yCenter]
}

# ROWS AND FIXED CELLS
# Each row keeps its pieces (rows are cut at macros) and the taps and endcaps on it.
array set row_orient {}
array set row_pieces {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_orient([$box yMin]) [$row getOrient]
  lappend row_pieces([$box yMin]) [list [$box xMin] [$box xMax]]
}
array set taken {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend taken([$box yMin]) [list [$box xMin] [$box xMax]]
  }
}

proc site_free {x y width} {
  global row_pieces taken
  if {![info exists row_pieces($y)]} {
    return 0
  }
  set inside 0
  foreach piece $row_pieces($y) {
    if {$x >= [lindex $piece 0] && $x + $width <= [lindex $piece 1]} {
      set inside 1
    }
  }
  if {!$inside} {
    return 0
  }
  if {[info exists taken($y)]} {
    foreach span $taken($y) {
      if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
        return 0
      }
    }
  }
  return 1
}

# Snaps a wanted centre to the site grid, and takes the nearest free row above or below.
proc assign_site {inst x y} {
  global core_x core_y site_width row_height taken
  set width [[$inst getMaster] getWidth]
  set site_x [expr {$core_x + round(($x - $width / 2.0 - $core_x) / double($site_width)) * $site_width}]
  set row [expr {int(floor(($y - $core_y) / double($row_height)))}]
  foreach step {0 1 -1 2 -2 3 -3 4 -4} {
    set row_y [expr {$core_y + ($row + $step) * $row_height}]
    if {[site_free $site_x $row_y $width]} {
      lappend taken($row_y) [list $site_x [expr {$site_x + $width}]]
      return [list $site_x $row_y]
    }
  }
  error "no free site near [plain_name $inst] at ($x, $y)"
}

# Spreads registers in bit order over a height, in columns at the given x positions.
proc spread {insts columns low high} {
  set count [llength $insts]
  set column_count [llength $columns]
  set slots [expr {($count + $column_count - 1) / $column_count}]
  set pitch [expr {($high - $low) / double($slots)}]
  set sites {}
  set index 0
  foreach inst $insts {
    set y [expr {$low + (($index / $column_count) + 0.5) * $pitch}]
    lappend sites [list $inst [lindex $columns [expr {$index % $column_count}]] $y]
    incr index
  }
  return $sites
}

# REGISTERS BY LANE
# Registers are found by name under each lane. A pattern's first groups are sorting keys
# (names sort, numbers sort as numbers) and its last group is the bit.
set groups {
  word_buffer  {bank\[([0-9]+)\]\.u_buffer/word\[([0-9]+)\]}
  write_word   {u_accumulator/(word)\[([0-9]+)\]}
  live         {u_lane/live\[([0-9]+)\]\[([0-9]+)\]}
  select       {u_lane/(partials)\[([0-9]+)\]}
  product      {u_rotator/product_([a-z]+)\[([0-9]+)\]\[([0-9]+)\]}
  carried      {u_rotator/carried_([a-z]+)\[([0-9]+)\]}
  tree         {u_rotator/group_([a-z]+)\[([0-9]+)\]\[([0-9]+)\]}
  sum          {u_rotator/sum_([a-z]+)\[([0-9]+)\]}
}
array set found {}
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if {![regexp {lane_?\[?([0-9]+)\]?[./]} $name -> lane]
      || ![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  foreach {group pattern} $groups {
    set keys [lrange [regexp -inline $pattern $name] 1 end]
    if {[llength $keys] > 0} {
      lappend found($lane,$group) [list {*}$keys $name $inst]
      break
    }
  }
}
set lanes [lsort -integer -unique [lmap key [array names found] {lindex [split $key ,] 0}]]
puts "Slice registers by lane and pattern"
foreach {group pattern} $groups {
  puts [format "  %-12s %-56s %s" $group $pattern [lmap lane $lanes {
    expr {[info exists found($lane,$group)] ? [llength $found($lane,$group)] : 0}}]]
}

proc sorted {lane group} {
  global found
  if {![info exists found($lane,$group)]} {
    return {}
  }
  set entries $found($lane,$group)
  set width [expr {[llength [lindex $entries 0]] - 2}]
  set entries [lsort -dictionary -index $width $entries]
  for {set index [expr {$width - 1}]} {$index >= 0} {incr index -1} {
    set entries [lsort -dictionary -index $index $entries]
  }
  return $entries
}

# SITES
# Word buffers face their bank's rd_out pins in two columns beside the bank's halo, bit i
# at the height of rd_out[i]. The write word stands in the middle of the channel, bit i
# at the mean height of the four wd_in[i] pins that it drives. The live copy, the partial
# select and the products are cut into the rotator's eight segments, one band each over
# the height of the banks' pins (rd_out[0] of the lower banks to wd_in[255] of the upper
# ones), in bit order inside the band. Partial j belongs to segment j mod 8. Each first
# adder of the tree stands across the bands of its two segments, and the sums in the
# middle.
set column [[$db findMaster SDFHx1_ASAP7_75t_R] getWidth]
set halo [expr {round($::env(MACRO_HALO_X) * $dbu)}]

# Rows end in an endcap beside each macro, and the word buffers keep clear of it.
set endcap [expr {[[$db findMaster TAPCELL_ASAP7_75t_R] getWidth] + 4 * $site_width}]

# Columns as shares of the channel width, from the west
set columns {
  live    {0.14 0.20}
  select  {0.27}
  product {0.36}
  tree    {0.64}
  sum     {0.72}
}

set map {}
foreach lane $lanes {
  set banks [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x256"
        && [regexp {lane_?\[?([0-9]+)\]?[./].*bank_?\[?([0-9]+)\]?[./]} [plain_name $inst] -> owner bank]
        && $owner == $lane} {
      dict set banks $bank $inst
    }
  }
  set west_edge [expr {max([[[dict get $banks 0] getBBox] xMax], [[[dict get $banks 1] getBBox] xMax]) + $halo}]
  set east_edge [expr {min([[[dict get $banks 2] getBBox] xMin], [[[dict get $banks 3] getBBox] xMin]) - $halo}]
  set width [expr {$east_edge - $west_edge}]
  set middle [expr {($west_edge + $east_edge) / 2.0}]
  set span_low [pin_y [dict get $banks 0] "rd_out\[0\]"]
  set span_high [pin_y [dict get $banks 1] "wd_in\[255\]"]
  set band [expr {($span_high - $span_low) / 8.0}]
  puts [format "Lane %d: channel %.3f to %.3f um, bands of %.3f um from %.3f um" $lane \
    [expr {$west_edge / double($dbu)}] [expr {$east_edge / double($dbu)}] \
    [expr {$band / double($dbu)}] [expr {$span_low / double($dbu)}]]
  set x_of [dict create]
  dict for {group shares} $columns {
    dict set x_of $group [lmap share $shares {expr {$west_edge + $share * $width}}]
  }

  set wanted {}
  foreach entry [sorted $lane word_buffer] {
    lassign $entry bank bit
    set y [pin_y [dict get $banks $bank] "rd_out\[$bit\]"]
    set offset [expr {$endcap + (0.5 + 1.5 * ($bit % 2)) * $column}]
    set x [expr {$bank < 2 ? $west_edge + $offset : $east_edge - $offset}]
    lappend wanted [list [lindex $entry end] $x $y]
  }

  foreach entry [sorted $lane write_word] {
    set bit [lindex $entry 1]
    set y 0.0
    dict for {bank macro} $banks {
      set y [expr {$y + [pin_y $macro "wd_in\[$bit\]"] / 4.0}]
    }
    lappend wanted [list [lindex $entry end] [expr {$middle + (($bit % 2) - 0.5) * 1.5 * $column}] $y]
  }

  # Each group is bucketed by its first band and the number of bands it spans, and each
  # bucket is spread in bit order over those bands in the group's columns.
  set buckets [dict create]
  set select [sorted $lane select]
  set select_width [expr {max(1, [llength $select] / 8)}]
  foreach entry [sorted $lane live] {
    dict lappend buckets [list live [expr {[lindex $entry 0] % 8}] 1] [lindex $entry end]
  }
  foreach entry $select {
    dict lappend buckets [list select [expr {[lindex $entry 1] / $select_width}] 1] [lindex $entry end]
  }
  foreach entry [sorted $lane carried] {
    dict lappend buckets {product 0 1} [lindex $entry end]
  }
  foreach entry [lsort -integer -index 1 [sorted $lane product]] {
    dict lappend buckets [list product [lindex $entry 1] 1] [lindex $entry end]
  }
  foreach entry [lsort -integer -index 1 [sorted $lane tree]] {
    dict lappend buckets [list tree [expr {2 * [lindex $entry 1]}] 2] [lindex $entry end]
  }
  foreach entry [sorted $lane sum] {
    dict lappend buckets {sum 3 2} [lindex $entry end]
  }
  dict for {bucket insts} $buckets {
    lassign $bucket group first count
    set low [expr {$span_low + $first * $band}]
    lappend wanted {*}[spread $insts [dict get $x_of $group] $low [expr {$low + $count * $band}]]
  }

  foreach entry $wanted {
    lassign $entry inst x y
    lassign [assign_site $inst $x $y] site_x site_y
    lappend map [list [plain_name $inst] $inst $site_x $site_y]
  }
}

# PLACE AND LOCK
# The rest of the layout is placed around these registers, which stay where they are.
set map [lsort -dictionary -index 0 $map]
set map_file [open $results/slice_map.txt w]
puts $map_file "# instance x_um y_um row"
foreach entry $map {
  lassign $entry name inst site_x site_y
  $inst setOrient $row_orient($site_y)
  $inst setLocation $site_x $site_y
  $inst setPlacementStatus LOCKED
  puts $map_file [format "%s %.3f %.3f %d" $name [expr {$site_x / double($dbu)}] \
    [expr {$site_y / double($dbu)}] [expr {($site_y - $core_y) / $row_height}]]
}
close $map_file
puts "Placed and locked [llength $map] slice registers"

write_db $results/3_2_slice.odb
