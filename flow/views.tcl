set_thread_count $::env(VIEW_THREADS)
source [file join [file dirname [info script]] kit.tcl]

set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set handoff $::env(HANDOFF_DIR)
set step $::env(VIEW_STEP)
file mkdir $handoff

# PARASITICS
# The router's own extraction gave less setup slack at SS than the sign-off's,
# which is OpenROAD's on the DEF, so this step runs in OpenROAD. The technology LEF gives
# the cuts no resistance, so the kit's figures (kohm) are put on the layers first. The kit
# has one set of rules, so one SPEF serves every corner.
if {$step eq "parasitics"} {
  read_kit_lefs $platform
  read_def $results/final.def
  set rc [open $platform/setRC.tcl]
  set kit_rc [read $rc]
  close $rc
  foreach {line via kohms} [regexp -all -inline {set_layer_rc -via (\S+) -resistance (\S+)} $kit_rc] {
    [[ord::get_db_tech] findLayer $via] setResistance [expr {$kohms * 1000}]
  }
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $handoff/acq_engine.spef
}

# NETLISTS
# The full netlist keeps fillers and taps for LVS; the one for simulation leaves them out.
if {$step eq "netlist"} {
  read_db $results/6_final.odb
  write_verilog $handoff/acq_engine.v
  write_verilog -remove_cells {FILLER* TAPCELL*} $handoff/acq_engine_sim.v
}

# TIMING MODEL, ONE CORNER
# Each corner's model is written in a session of its own, since with both corners loaded
# the fast model takes the slow clock-to-output. The constraints come without
# set_driving_cell, which would count the clock port's driver into every arc. VIEW_HOOK
# sets the router's timer to read the cells' arcs as the sign-off reads them, so that
# the model's arcs agree with the sign-off's flat paths.
if {$step eq "model"} {
  set process $::env(VIEW_CORNER)
  read_kit_liberty $platform $process
  read_db $results/6_final.odb
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  read_spef $handoff/acq_engine.spef
  source $::env(VIEW_HOOK)

  set name [string tolower $process]
  write_timing_model -library_name acq_engine_$name $handoff/acq_engine_$name.lib
  if {$process eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $handoff/acq_engine.lef
  }
}

# ABSTRACT OBSTRUCTIONS
# The abstract as written covers every layer in use with the whole outline. The chip
# routes over the block on M8 and M9, so M8 and V8 are obstructed by the supply mesh's
# own shapes and M9 by nothing, since its straps are the supply pins. The cut layers
# from V1 to V7 get the whole outline, as M1 to M7 have it.
if {$step eq "model" && $process eq "SS"} {
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  set micron [$tech getDbUnitsPerMicron]
  proc lef_rect {micron xmin ymin xmax ymax} {
    set values {}
    foreach value [list $xmin $ymin $xmax $ymax] {
      lappend values [regsub {\.?0+$} [format %.4f [expr {$value / double($micron)}]] {}]
    }
    return "     RECT  [join $values] ;"
  }

  # Supply shapes on M8 and V8
  set metal [odb::newSetFromRect 0 0 0 0]
  set cuts {}
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          if {[[$sbox getTechLayer] getName] eq "M8"} {
            set metal [odb::orSet $metal [odb::newSetFromRect [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]]
          }
          continue
        }
        set cut {}
        foreach box [$sbox getViaBoxes] {
          set layer [[$box getTechLayer] getName]
          if {$layer eq "M8"} {
            set metal [odb::orSet $metal [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
          } elseif {$layer eq "V8"} {
            if {$cut eq ""} {
              set cut [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            } else {
              lassign $cut xmin ymin xmax ymax
              set cut [list [expr {min($xmin, [$box xMin])}] [expr {min($ymin, [$box yMin])}] \
                [expr {max($xmax, [$box xMax])}] [expr {max($ymax, [$box yMax])}]]
            }
          }
        }
        if {$cut ne ""} {
          lappend cuts $cut
        }
      }
    }
  }
  set m8_rects {}
  foreach rect [odb::getRectangles $metal] {
    lappend m8_rects [lef_rect $micron [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
  if {$m8_rects eq "" || $cuts eq ""} {
    error "no M8 supply shapes or V8 cuts found for the abstract"
  }

  # The cut arrays along one M8 strap are joined into one rectangle, which lies inside
  # the strap's obstruction and so takes no room that the chip could use. A row whose
  # joined rectangle would leave the M8 shapes keeps one rectangle a crossing.
  set rows [dict create]
  foreach cut $cuts {
    lassign $cut xmin ymin xmax ymax
    dict lappend rows "$ymin $ymax" $cut
  }
  set v8_rects {}
  dict for {span row} $rows {
    lassign $span ymin ymax
    set xmin [tcl::mathfunc::min {*}[lmap cut $row {lindex $cut 0}]]
    set xmax [tcl::mathfunc::max {*}[lmap cut $row {lindex $cut 2}]]
    set outside [odb::subtractSet [odb::newSetFromRect $xmin $ymin $xmax $ymax] $metal]
    if {[odb::getRectangles $outside] eq ""} {
      lappend v8_rects [lef_rect $micron $xmin $ymin $xmax $ymax]
    } else {
      foreach cut $row {
        lappend v8_rects [lef_rect $micron {*}$cut]
      }
    }
  }

  # Rewrite of the OBS statement
  set die [$block getDieArea]
  set outline [lef_rect $micron [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  set lef [open $handoff/acq_engine.lef]
  set text [read $lef]
  close $lef
  if {![regexp -indices {\n  OBS\n(.*?)\n  END\n} $text whole body]} {
    error "the abstract has no OBS statement"
  }
  set written [dict create]
  set layer ""
  foreach line [split [string range $text {*}$body] \n] {
    if {[regexp {^\s*LAYER (\S+) ;$} $line -> layer]} {
      dict set written $layer {}
    } elseif {[regexp {^\s*RECT } $line] && $layer ne ""} {
      dict lappend written $layer $line
    } else {
      error "unexpected line in the abstract's OBS: $line"
    }
  }
  set obstructions {}
  foreach layer [$tech getLayers] {
    set name [$layer getName]
    if {$name eq "M8"} {
      set rects $m8_rects
    } elseif {$name eq "V8"} {
      set rects $v8_rects
    } elseif {$name in {V1 V2 V3 V4 V5 V6 V7}} {
      set rects [list $outline]
    } elseif {[dict exists $written $name] && [$layer getRoutingLevel] < 9} {
      set rects [dict get $written $name]
    } else {
      continue
    }
    lappend obstructions "    LAYER $name ;" {*}$rects
  }
  set text [string replace $text [lindex $body 0] [lindex $body 1] [join $obstructions \n]]
  set lef [open $handoff/acq_engine.lef w]
  puts -nonewline $lef $text
  close $lef
}

# BOUNDARY CONSTRAINTS
# The port budgets count from the register nearest the mean clock arrival at every
# corner, so all three corners and their parasitics are loaded before the constraints.
# The written copy names that register's clock pin and needs no helper script.
if {$step eq "constraints"} {
  set mode $::env(VIEW_MODE)
  define_corners SS TT FF
  foreach process {SS TT FF} {
    read_kit_liberty $platform $process $process
  }
  read_db $results/6_final.odb
  foreach process {SS TT FF} {
    read_spef -corner $process $handoff/acq_engine.spef
  }
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  write_sdc $handoff/acq_engine_$mode.sdc

  # The driving cell is left to the library of whichever corner the reader loads, since
  # the written copy would name the SS library at every corner.
  set sdc [open $handoff/acq_engine_$mode.sdc]
  set text [read $sdc]
  close $sdc
  regsub -all -line {^# libraries:.*\n} $text {} text
  regsub -all { -library \S+} $text {} text
  set sdc [open $handoff/acq_engine_$mode.sdc w]
  puts -nonewline $sdc $text
  close $sdc
}
