source [file join [file dirname [info script]] ../flow/kit.tcl]
source [file join [file dirname [info script]] ../flow/sram_drivers.tcl]
set platform $::env(PLATFORM_DIR)
set process $::env(CLOCK_CORNER)

read_kit_lefs $platform

# One corner a session, so that every arrival is that corner's own.
read_kit_liberty $platform $process
read_def $::env(CLOCK_DEF)

set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# OpenSTA passes no edge through a clock gate whose test enable is held at 1, as under the
# shift constraints of releases up to 1.2, and would leave the gated registers unclocked.
# Such enables are held at 0 here instead, which leaves the gates' CLK to GCLK arcs, and so
# every arrival, as they are. The present shift constraints leave scan_en free.
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set enable [get_pins "[get_full_name [get_cells [$inst getName]]]/SE"]
    if {[sta::pin_sim_logic_value $enable] eq "1"} {
      lappend held $enable
    }
  }
}
if {[llength $held] > 0} {
  set_case_analysis 0 $held
}

source $platform/setRC.tcl
if {$::env(CLOCK_PARASITICS) eq "extract"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
} elseif {[file exists $::env(CLOCK_PARASITICS)]} {
  sta::set_path_divider |
  read_spef $::env(CLOCK_PARASITICS)
  sta::set_path_divider /
  with_output_to_variable annotation { report_parasitic_annotation }
  regexp {Found (\d+) unannotated drivers} $annotation -> unannotated
  set nets [llength [[ord::get_db_block] getNets]]
  if {$unannotated > 0.01 * $nets} {
    error "$unannotated of $nets nets have no parasitics from $::env(CLOCK_PARASITICS)"
  }
} else {
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  estimate_parasitics -placement
}

# CLOCK PINS BY KIND
# Arrivals are those of the rising edge, midway between the early and the late one, in ps.
set block [ord::get_db_block]
set output [open $::env(CLOCK_OUTPUT) w]
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]
      || abs($early) > 1e6 || abs($late) > 1e6} {
    return none
  }
  return [format %.3f [expr {($early + $late) / 2}]]
}
proc emit {kind pin} {
  global output
  puts $output "$kind [get_full_name $pin] [arrival $pin]"
}

set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend srams [$inst getName]
    emit sram [get_pins "[get_full_name [get_cells [$inst getName]]]/clk"]
  } elseif {[string match ICG* [$master getName]]} {
    emit gate [get_pins "[get_full_name [get_cells [$inst getName]]]/CLK"]
  }
}
set clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {[string match */clk $name]} {
    continue
  }
  # Spare flops have their clock tied low until a fix takes them, so they are no sinks.
  if {[string match spare_* $name]} {
    continue
  }
  emit register $pin
  dict set clock_pins [string range $name 0 [expr {[string last / $name] - 1}]] $name
}

# PORT REGISTERS
# Registers that take data from an input port or give it to an output port. Ports among
# the end and start points have no instance in their names.
proc owner {pin} {
  set name [get_full_name $pin]
  return [string range $name 0 [expr {[string last / $name] - 1}]]
}
foreach pin [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] \
               [get_fanin -to [all_outputs] -startpoints_only -flat]] {
  if {[dict exists $clock_pins [owner $pin]]} {
    puts $output "port_register [dict get $clock_pins [owner $pin]]"
  }
}

# SRAM DRIVERS
# The registers whose outputs reach each SRAM's inputs.
foreach name $srams {
  set sram [get_full_name [get_cells $name]]
  foreach owner [sram_driver_owners [$block findInst $name]] {
    if {[dict exists $clock_pins $owner]} {
      puts $output "sram_driver $sram [dict get $clock_pins $owner]"
    }
  }
}
close $output
