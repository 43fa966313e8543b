set step $::env(SCAN_STEP)
set stage_input [dict get {swap 2_pdn.odb stitch 3_3_global.odb} $step]
source [file join [file dirname [info script]] setup.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

proc output_net {inst pin} {
  global block
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

if {$step eq "swap"} {
  # SWAP FLOPS FOR SCAN TWINS
  # The scan twin has two more pins, so each flop is made anew under its own name.
  # SI is tied to the flop's own QN until the chains are stitched, which loads QN
  # as the chain will.
  set swapped 0
  set left [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regsub {^DFFHQN} $master SDFH twin]} {
      if {[regexp {^(DFF|DHL|DLL|SDF)} $master]} {
        dict incr left $master
      }
      continue
    }
    set name [$inst getName]
    set nets [dict create]
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$inst findITerm $pin] connect $net
      }
    }
    [$inst findITerm SE] connect $scan_enable
    [$inst findITerm SI] connect [output_net $inst QN]
    incr swapped
  }
  global_connect
  puts "Swapped $swapped flops for their scan twins"
  dict for {master count} $left {
    puts "Left as it is: $count $master"
  }
  write_db $results/3_1_scan_swap.odb
} else {
  # STITCH BY LOCATION
  # The core is cut into as many upright strips as there are chains, each with the same
  # number of flops. A chain climbs the west half of its strip and comes back down the
  # east half, so that both of its ends lie near the scan pins on the south edge.
  set chain_count [llength [get_ports scan_in*]]
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    lappend flops [list [string map {\\ ""} [$inst getName]] [expr {[$box xCenter] / double($dbu)}] \
      [expr {[$box yCenter] / double($dbu)}] $inst]
  }
  set flops [lsort -real -index 1 [lsort -dictionary -index 0 $flops]]
  set flop_count [llength $flops]
  puts "Stitching $flop_count flops into $chain_count chains"

  # A synchronizer's first stage goes straight ahead of its second stage, so that it
  # never ends a chain and drives nothing else in shift.
  set names [lmap flop $flops {lindex $flop 0}]
  set first_stages [dict create]
  foreach flop $flops {
    set name [lindex $flop 0]
    if {![regexp {^(.*sync.*/)stage1} $name -> prefix]} {
      continue
    }
    set second [lsearch -inline -glob $names "${prefix}stage2*"]
    if {$second ne ""} {
      dict set first_stages $second $flop
    }
  }
  puts "Synchronizer first stages: [dict size $first_stages]"
  dict for {second flop} $first_stages {
    puts "  [lindex $flop 0] goes ahead of $second"
  }
  set held [dict values $first_stages]
  set placed_flops {}
  foreach flop $flops {
    if {[lsearch -exact $held $flop] < 0} {
      lappend placed_flops $flop
    }
  }

  set chains {}
  set start 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set end [expr {($chain + 1) * [llength $placed_flops] / $chain_count}]
    set strip [lrange $placed_flops $start [expr {$end - 1}]]
    set middle [expr {[llength $strip] / 2}]
    set up [lsort -real -increasing -index 2 [lrange $strip 0 [expr {$middle - 1}]]]
    set down [lsort -real -decreasing -index 2 [lrange $strip $middle end]]
    set order {}
    foreach flop [concat $up $down] {
      set name [lindex $flop 0]
      if {[dict exists $first_stages $name]} {
        lappend order [dict get $first_stages $name]
      }
      lappend order $flop
    }
    lappend chains $order
    set start $end
  }

  # Detach what the netlist left on the scan outputs, and remove the cells that then drive nothing.
  proc remove_dead_drivers {insts} {
    while {[llength $insts] > 0} {
      set inst [lindex $insts 0]
      set insts [lrange $insts 1 end]
      set inputs {}
      set live 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set net [$iterm getNet]
          if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
            set live 1
          }
        }
      }
      if {$live} {
        continue
      }
      foreach iterm $inputs {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          continue
        }
        $iterm disconnect
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            lappend insts [$other getInst]
          }
        }
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        $iterm disconnect
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] == 0 \
            && [llength [$net getBTerms]] == 0} {
          odb::dbNet_destroy $net
        }
      }
      puts "  removed [$inst getName] ([[$inst getMaster] getName])"
      odb::dbInst_destroy $inst
    }
  }

  set chain_file [open $results/scan_chains.txt w]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order [lindex $chains $chain]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]

    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$scan_in getName]]
      $scan_in connect $previous
    }
    foreach flop $order {
      set inst [lindex $flop 3]
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [output_net $inst QN]
    }

    set old [$scan_out getNet]
    set drivers {}
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      }
      $iterm disconnect
    }
    $scan_out connect $previous
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
    remove_dead_drivers $drivers

    # Each scan twin inverts, so a bit shifts out inverted after an odd number of flops.
    puts $chain_file "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $order]"
    set position 0
    foreach flop $order {
      puts $chain_file [format "  %4d %s" $position [lindex $flop 0]]
      incr position
    }
    puts [format "Chain %2d: %4d flops, from %s to %s" $chain [llength $order] \
      [lindex [lindex $order 0] 0] [lindex [lindex $order end] 0]]
  }
  close $chain_file

  write_db $results/3_4_scan_stitch.odb
}

