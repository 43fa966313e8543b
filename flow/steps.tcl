# DETAILED ROUTE AND FILL
# Plain fillers only, since decap cells can break spacing to wires laid before them. Each
# flavour has its own, which go beside cells of that flavour.
proc route_and_fill {drc_report} {
  detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
  global_connect
  check_placement -verbose
}

# SETUP REPAIR ON ROUTED WIRES
# One call of the setup repair on routed wires stops after a few steps, so it is called
# again while setup fails and the last call gained. Cells are only sized and buffered.
proc repair_setup_in_rounds {} {
  foreach round {1 2 3 4} {
    set worst [sta::worst_slack_cmd max]
    if {$worst >= $::env(SETUP_MARGIN)} {
      break
    }
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning \
      {*}$::env(ECO_SETUP_OPTIONS)
    if {[sta::worst_slack_cmd max] <= $worst} {
      break
    }
  }
}

# PARASITICS
# The kit has one set of extraction rules, which serves both corners.
proc extract_both_corners {spef} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# WORST SLACK
proc write_slack_summary {channel} {
  foreach corner {slow fast} {
    set setup [lindex [find_timing_paths -path_delay max -corner $corner -sort_by_slack] 0]
    set hold [lindex [find_timing_paths -path_delay min -corner $corner -sort_by_slack] 0]
    puts $channel [format "%-5s setup worst slack %8.1f ps, hold worst slack %8.1f ps" $corner \
      [get_property $setup slack] [get_property $hold slack]]
  }
  puts $channel [format "setup wns %s tns %s, hold wns %s tns %s (all corners)" \
    [sta::format_time [sta::worst_slack_cmd max] 1] [sta::format_time [sta::total_negative_slack_cmd max] 1] \
    [sta::format_time [sta::worst_slack_cmd min] 1] [sta::format_time [sta::total_negative_slack_cmd min] 1]]
}

# WIRES OF CHANGED NETS
# The named signal nets lose their wires, so that the next detailed route wires them
# again. Returns how many there were.
proc unroute_nets {block names} {
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr count
  }
  return $count
}

# MEAN PLACE
proc mean {places} {
  set x 0
  set y 0
  foreach place $places {
    incr x [lindex $place 0]
    incr y [lindex $place 1]
  }
  return [list [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]]
}
