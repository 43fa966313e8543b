# SPARE CELLS
# Clusters of spare gates and flops for later metal-only fixes, placed into a finished
# layout around cells that stay where they are. The caller removes the fillers first and
# puts them back after routing.
proc place_spare_cells {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($::env(SPARE_REACH) * $dbu)}]
  set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]

  # MASTERS
  set mix {}
  foreach entry $::env(SPARE_CELLS) {
    lassign [split $entry :] family count
    set master [$db findMaster ${family}_ASAP7_75t_$::env(SPARE_VT)]
    if {$master eq "NULL" || ![string is integer -strict $count] || $count < 1} {
      error "spares: no master or count in '$entry' of SPARE_CELLS"
    }
    lappend mix $family $master $count
  }
  lassign $::env(SPARE_TIES) high_family low_family
  set high_master [$db findMaster ${high_family}_ASAP7_75t_$::env(SPARE_VT)]
  set low_master [$db findMaster ${low_family}_ASAP7_75t_$::env(SPARE_VT)]
  if {$high_master eq "NULL" || $low_master eq "NULL"} {
    error "spares: no tie masters for '$::env(SPARE_TIES)'"
  }

  # ROWS
  array set row_pieces {}
  array set row_orient {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_pieces([$box yMin]) [list [$box xMin] [$box xMax]]
    set row_orient([$box yMin]) [$row getOrient]
  }
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_y0 [tcl::mathfunc::min {*}[array names row_pieces]]

  # REGISTERS
  # Registers are bucketed by squares of the reach, so that a site looks at nine buckets.
  set registers {}
  array set bucket {}
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      error "spares: the layout holds spare cells already, such as [$inst getName]"
    }
    if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      set index [llength $registers]
      lappend registers [list $x $y]
      lappend bucket([expr {$x / $reach}],[expr {$y / $reach}]) $index
    }
  }
  if {[llength $registers] == 0} {
    error "spares: no register in the layout"
  }

  # CANDIDATE SITES
  # A site on the grid counts only inside a row, at least a micron from its ends. Rows
  # stop at the macro halos, so no site falls on a macro or in its halo.
  set core [$block getCoreArea]
  set sites {}
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
      set row [expr {$row_y0 + ($y - $row_y0) / $row_height * $row_height}]
      if {![info exists row_pieces($row)]} {
        continue
      }
      foreach piece $row_pieces($row) {
        if {$x >= [lindex $piece 0] + $dbu && $x <= [lindex $piece 1] - $dbu} {
          lappend sites [list $x $y]
          break
        }
      }
    }
  }

  # REGISTERS IN REACH OF EACH SITE
  set reach_squared [expr {wide($reach) * $reach}]
  array set covers {}
  array set covered_by {}
  set index 0
  foreach site $sites {
    lassign $site x y
    set covers($index) {}
    set column [expr {$x / $reach}]
    set line [expr {$y / $reach}]
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key [expr {$column + $dx}],[expr {$line + $dy}]
        if {![info exists bucket($key)]} {
          continue
        }
        foreach register $bucket($key) {
          lassign [lindex $registers $register] rx ry
          if {wide($rx - $x) * ($rx - $x) + wide($ry - $y) * ($ry - $y) <= $reach_squared} {
            lappend covers($index) $register
            lappend covered_by($register) $index
          }
        }
      }
    }
    set gain($index) [llength $covers($index)]
    incr index
  }

  # CLUSTER SITES
  # Sites are taken greedily, each time the one that reaches the most registers still
  # uncovered. A register that no grid site reaches gets a cluster at its own place.
  array set covered {}
  set chosen {}
  set left [llength $registers]
  while {$left > 0} {
    set best -1
    foreach index [array names gain] {
      if {$gain($index) > 0 && ($best < 0 || $gain($index) > $gain($best)
                                || ($gain($index) == $gain($best) && $index < $best))} {
        set best $index
      }
    }
    if {$best < 0} {
      break
    }
    lappend chosen [lindex $sites $best]
    foreach register $covers($best) {
      if {[info exists covered($register)]} {
        continue
      }
      set covered($register) 1
      incr left -1
      foreach index $covered_by($register) {
        incr gain($index) -1
      }
    }
  }
  set index 0
  foreach point $registers {
    if {![info exists covered($index)]} {
      lassign $point x y
      lappend chosen $point
      set other 0
      foreach register $registers {
        lassign $register rx ry
        if {wide($rx - $x) * ($rx - $x) + wide($ry - $y) * ($ry - $y) <= $reach_squared} {
          set covered($other) 1
        }
        incr other
      }
    }
    incr index
  }
  set chosen [lsort -integer -index 1 [lsort -integer -index 0 $chosen]]

  # CELLS AND TIES
  # Every input of a flop, its clock included, is tied low, so the flop stays off the
  # clock tree and out of the chains. Every input of a gate is tied high, so that each
  # cluster offers both constants to a fix.
  set spares {}
  set nets {}
  set number 0
  foreach site $chosen {
    set prefix [format spare_%02d $number]
    lassign $site x y
    set row [expr {$row_y0 + ($y - $row_y0) / $row_height * $row_height}]
    set x [expr {$x - ($x - [$core xMin]) % $site_width}]
    set cluster {}
    set high_cell [odb::dbInst_create $block $high_master ${prefix}_$high_family]
    set low_cell [odb::dbInst_create $block $low_master ${prefix}_$low_family]
    set high_net [odb::dbNet_create $block ${prefix}_high]
    set low_net [odb::dbNet_create $block ${prefix}_low]
    [$high_cell findITerm H] connect $high_net
    [$low_cell findITerm L] connect $low_net
    lappend cluster $high_cell $low_cell
    foreach {family master count} $mix {
      set net [expr {[regexp {^(DFF|SDF)} $family] ? $low_net : $high_net}]
      for {set copy 0} {$copy < $count} {incr copy} {
        set inst [odb::dbInst_create $block $master ${prefix}_${family}_$copy]
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $net
          }
        }
        lappend cluster $inst
      }
    }
    foreach inst $cluster {
      $inst setOrient $row_orient($row)
      $inst setLocation $x $row
      $inst setPlacementStatus PLACED
    }
    lappend spares {*}$cluster
    lappend nets $high_net $low_net
    incr number
  }
  global_connect

  # LEGALIZATION
  # Every cell of the start layout is locked while the spares find free sites around
  # their cluster site, and gets its own status back afterwards. With SPARE_LOCK = 0, as
  # before routing, the legalizer may move the cells around a cluster instead, so that a
  # cluster in a crowded place is not strung out over a long tie net.
  set lock [expr {![info exists ::env(SPARE_LOCK)] || $::env(SPARE_LOCK)}]
  array set spare_name {}
  foreach inst $spares {
    set spare_name([$inst getName]) 1
  }
  set standing {}
  foreach inst [$block getInsts] {
    if {![info exists spare_name([$inst getName])]} {
      lappend standing [list $inst [$inst getPlacementStatus] [$inst getLocation] [$inst getOrient]]
      if {$lock} {
        $inst setPlacementStatus LOCKED
      }
    }
  }
  detailed_placement
  set moved {}
  foreach entry $standing {
    lassign $entry inst status location orient
    $inst setPlacementStatus $status
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      lappend moved [$inst getName]
    }
  }
  if {$lock && [llength $moved] > 0} {
    error "spares: [llength $moved] cells of the start layout moved, such as [join [lrange $moved 0 4] ", "]"
  }
  puts "Spares: [llength $moved] other cells moved in legalization"

  # The database refuses new connections to a dont_touch cell or net, so a fix clears the
  # mark on the spare and its tie net before rewiring them.
  foreach object [concat $spares $nets] {
    $object setDoNotTouch 1
  }

  # REACH AFTER LEGALIZATION
  # Each register is measured to every cell of the three clusters whose sites lie nearest.
  array set members {}
  foreach inst $spares {
    regexp {^spare_(\d+)_} [$inst getName] -> cluster
    lappend members([scan $cluster %d]) [$inst getLocation]
  }
  set worst 0
  set worst_register ""
  foreach inst [$block getInsts] {
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]] || [info exists spare_name([$inst getName])]} {
      continue
    }
    lassign [$inst getLocation] rx ry
    set nearest {}
    set cluster 0
    foreach site $chosen {
      lassign $site cx cy
      lappend nearest [list [expr {hypot($rx - $cx, $ry - $cy)}] $cluster]
      incr cluster
    }
    set best Inf
    foreach pair [lrange [lsort -real -index 0 $nearest] 0 2] {
      foreach point $members([lindex $pair 1]) {
        lassign $point x y
        set best [expr {min($best, hypot($rx - $x, $ry - $y))}]
      }
    }
    if {$best > $worst} {
      set worst $best
      set worst_register [$inst getName]
    }
  }

  # SUMMARY
  array set kinds {}
  foreach inst $spares {
    regsub {_ASAP7_75t_.*$} [[$inst getMaster] getName] {} family
    incr kinds($family)
  }
  puts "Spares: [llength $spares] cells in [llength $chosen] clusters, nearest to every register\
    within [format %.1f [expr {$worst / $dbu}]] um ($worst_register)"
  foreach family [lsort [array names kinds]] {
    puts [format "  %-10s %5d" $family $kinds($family)]
  }
  return [llength $spares]
}
