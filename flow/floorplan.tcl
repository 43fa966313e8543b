source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap {value step} {
  return [expr {round(ceil($value / $step - 1e-9)) * $step}]
}

proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc by_name {insts} {
  set pairs [lmap inst $insts {list [plain_name $inst] $inst}]
  return [lmap pair [lsort -dictionary -index 0 $pairs] {lindex $pair 1}]
}

proc master_area {master} {
  global dbu
  return [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# AREA FROM THE NETLIST
set db [ord::get_db]
set macros {}
set macro_area 0.0
set cell_area 0.0
set flop_count 0
set scan_growth 0.0
array set unit_area {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area $master]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set name [plain_name $inst]
  set unit [expr {[string first / $name] < 0 ? "(top)" : [lindex [split $name /] 0]}]
  if {![info exists unit_area($unit)]} {
    set unit_area($unit) 0.0
  }
  set unit_area($unit) [expr {$unit_area($unit) + $area}]

  # Each plain flop grows to its scan twin
  if {[regsub {^DFFHQN} [$master getName] SDFH twin]} {
    incr flop_count
    set scan_growth [expr {$scan_growth + [master_area [$db findMaster $twin]] - $area}]
  }
}

puts "Cell area by unit (um2)"
foreach unit [lsort -dictionary [array names unit_area]] {
  puts [format "  %-24s %9.1f" $unit $unit_area($unit)]
}

# Hold buffers, the tree and repair come on top of the scan twins
set hold_growth [expr {$::env(HOLD_CELLS) * [master_area [$db findMaster $::env(HOLD_BUFFER)]]}]
set repair_growth [expr {$cell_area * $::env(REPAIR_GROWTH)}]
set planned_cells [expr {$cell_area + $scan_growth + $hold_growth + $repair_growth}]
puts [format "Macros %d, %.1f um2; cells %.1f um2, %d flops" \
  [llength $macros] $macro_area $cell_area $flop_count]
puts [format "Growth: scan %.1f, hold %.1f, tree and repair %.1f; planned cells %.1f um2" \
  $scan_growth $hold_growth $repair_growth $planned_cells]

# MACROS BY ROLE
set banks [dict create]
set stores {}
foreach inst $macros {
  set name [plain_name $inst]
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram7_256x256" && [regexp {lane_?\[?([0-9]+)\]?[./]} $name -> lane]} {
    dict lappend banks $lane $inst
  } elseif {$master eq "fakeram7_64x256"} {
    lappend stores $inst
  } else {
    error "macro $name ($master) has no place in the floorplan"
  }
}
set lanes [lsort -integer [dict keys $banks]]
set lane_count [llength $lanes]

set reference_store {}
set history_stores {}
foreach inst [by_name $stores] {
  if {[string match -nocase *ref* [plain_name $inst]]} {
    lappend reference_store $inst
  } elseif {[string match -nocase *hist* [plain_name $inst]]} {
    lappend history_stores $inst
  }
}
if {[llength $reference_store] != 1 || [llength $history_stores] != 2} {
  error "expected one reference store and two history stores among: [lmap inst $stores {plain_name $inst}]"
}

# OUTLINE
# The core width is a whole number of lane columns, each of two banks and a channel. Lane
# pitches are multiples of 0.432 um, which keeps the bank edges on the site and M5 grids,
# and the height a multiple of 2.16 um, which fits whole rows and M4 tracks.
set bank_width [expr {[[$db findMaster fakeram7_256x256] getWidth] / double($dbu)}]
set bank_height [expr {[[$db findMaster fakeram7_256x256] getHeight] / double($dbu)}]
set store_width [expr {[[$db findMaster fakeram7_64x256] getWidth] / double($dbu)}]
set aspect $::env(CORE_ASPECT_RATIO)
set core_area [expr {($macro_area + $planned_cells) / ($::env(CORE_UTILIZATION) / 100.0)}]
set lane_pitch [expr {sqrt($core_area / $aspect) / $lane_count}]
set lane_pitch_min [expr {2 * $bank_width + $::env(LANE_CHANNEL_MIN)}]
if {$lane_pitch < $lane_pitch_min} {
  puts [format "Lane pitch %.2f um is under the least channel, raised to %.2f um" $lane_pitch $lane_pitch_min]
  set lane_pitch $lane_pitch_min
}
set lane_pitch [snap $lane_pitch 0.432]
set core_width [expr {$lane_count * $lane_pitch}]
set core_height [snap [expr {$core_width * $aspect}] 2.16]
set margin $::env(CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set channel [expr {$lane_pitch - 2 * $bank_width}]
# The stacked banks stand 0.48 um apart (ten M4 tracks). The upper bank's lowest pin is
# 0.048 um above its edge, and a wire onto it needs 0.072 um from the lower bank's M4
# obstruction, which abutting banks cannot give.
set bank_gap 0.48
set band_height [expr {$core_height - 2 * $bank_height - $bank_gap}]
puts [format "Core %.3f x %.3f um (%.0f um2), die %.3f x %.3f um" \
  $core_width $core_height [expr {$core_width * $core_height}] $die_width $die_height]
puts [format "Lane pitch %.3f um, lane channel %.3f um, southern band %.3f um" \
  $lane_pitch $channel $band_height]
puts [format "Planned utilization %.1f%%" \
  [expr {100.0 * ($macro_area + $planned_cells) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# LANE BANKS
# West banks are mirrored so that their pins face the channel, and the east banks face it in R0.
# Banks go in name order: the first two up the west side, the last two up the east side.
set lane_bottom [expr {$margin + $core_height - 2 * $bank_height - $bank_gap}]
foreach lane $lanes {
  set lane_banks [by_name [dict get $banks $lane]]
  if {[llength $lane_banks] != 4} {
    error "lane $lane has [llength $lane_banks] banks"
  }
  set west [expr {$margin + $lane * $lane_pitch}]
  set east [expr {$west + $lane_pitch - $bank_width}]
  foreach inst $lane_banks x [list $west $west $east $east] \
    y [list $lane_bottom [expr {$lane_bottom + $bank_height + $bank_gap}] $lane_bottom [expr {$lane_bottom + $bank_height + $bank_gap}]] \
    orient {MY MY R0 R0} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  }
}

# SOUTHERN BAND STORES
# From the west: ingress and front end, the reference store (MY), its channel, history 0 (MY),
# the correlator channel and history 1 (R0). The stores sit on the core's south edge.
# Channel widths follow the area of the units that fill them, at the channel density, and
# are never narrower than a store's pin channel needs.
proc units_area {patterns} {
  global unit_area
  set total 0.0
  foreach unit [array names unit_area] {
    foreach pattern $patterns {
      if {[string match $pattern $unit]} {
        set total [expr {$total + $unit_area($unit)}]
        break
      }
    }
  }
  return $total
}
set density $::env(CHANNEL_DENSITY)
set least $::env(BAND_CHANNEL_MIN)
set front_width [expr {max($least, [units_area {*ingress* *frontend*}] / ($density * $band_height))}]
set reference_channel [expr {max($least, [units_area {*refstore*}] / ($density * $band_height))}]
set correlator_channel [expr {max($least, [units_area {*history* *correlator*}] / ($density * $band_height))}]
set x [expr {$margin + $front_width}]
place_macro -macro_name [$reference_store getName] -location [list $x $margin] -orientation MY
set x [expr {$x + $store_width + $reference_channel}]
place_macro -macro_name [[lindex $history_stores 0] getName] -location [list $x $margin] -orientation MY
set x [expr {$x + $store_width + $correlator_channel}]
place_macro -macro_name [[lindex $history_stores 1] getName] -location [list $x $margin] -orientation R0
puts [format "Band channels: front end %.2f um, reference %.2f um, correlator %.2f um" \
  $front_width $reference_channel $correlator_channel]

puts "Macro placement"
foreach inst [by_name $macros] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "  %-44s %-18s %-3s %9.3f %9.3f" [plain_name $inst] [[$inst getMaster] getName] \
    [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# PINS
# Ports go in bit order from the southwest, on M4 across the west and east edges and on M5
# across the south edge. Each chain's scan_in and scan_out stand together, in chain order
# from the west, since the chains are stitched in strips from west to east. scan_en
# stands in the middle of them.
proc port_bits {pattern} {
  set names [lmap term [get_ports $pattern] {get_full_name $term}]
  return [lsort -dictionary $names]
}

proc spread_pins {names edge layer low high} {
  global die_width
  set step [expr {($high - $low) / max(1, [llength $names])}]
  set position [expr {$low + $step / 2}]
  foreach name $names {
    switch $edge {
      west  {set location [list 0 $position]}
      east  {set location [list $die_width $position]}
      south {set location [list $position 0]}
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

set band_top [expr {$margin + $band_height}]
place_pin -pin_name clk -layer M5 -location [list [expr {$margin + 1.0}] 0] -force_to_die_boundary
place_pin -pin_name rst_n -layer M4 -location [list 0 [expr {$margin + 1.0}]] -force_to_die_boundary
spread_pins [concat [port_bits in_valid] [port_bits in_data*] [port_bits in_ready]] west M4 \
  [expr {$margin + 4.0}] [expr {$band_top - 4.0}]
spread_pins [concat [port_bits out_valid] [port_bits out_data*] [port_bits out_ready]] east M4 \
  [expr {$margin + 4.0}] [expr {$band_top - 4.0}]
set scan_pins {}
set chain_count [llength [get_ports scan_in*]]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {$chain == $chain_count / 2} {
    lappend scan_pins scan_en
  }
  lappend scan_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
spread_pins $scan_pins south M5 [expr {$margin + 10.0}] [expr {$margin + $core_width - 4.0}]

# TAPS
# The endcaps are tap cells too, so that the short rows between the stores have a tap at
# each end.
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $::env(MACRO_HALO_X) -halo_width_y $::env(MACRO_HALO_Y)

write_db $results/1_floorplan.odb
