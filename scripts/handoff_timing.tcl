source [file join [file dirname [info script]] .. flow kit.tcl]

set step $::env(READBACK_STEP)
set corner $::env(READBACK_CORNER)

# DESIGN
# The model is read as a chip would read it, through an instance in a wrapper.
if {$step eq "model"} {
  read_liberty $::env(READBACK_LIBERTY)
  read_verilog $::env(READBACK_NETLIST)
  link_design acq_engine_wrapper
} else {
  read_kit_liberty $::env(READBACK_PLATFORM) $corner
  read_verilog $::env(READBACK_NETLIST)
  link_design acq_engine
  read_spef $::env(READBACK_SPEF)
}
read_sdc $::env(READBACK_SDC)

# ANNOTATION
# Drivers without parasitics must drive nothing: an unused SRAM bit or cell output.
if {$step ne "model"} {
  with_output_to_variable report { report_parasitic_annotation -report_unannotated }
  puts $report
  set unannotated 0
  set loaded {}
  foreach line [split $report \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    incr unannotated
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      lappend loaded $name
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                           || [llength [get_ports -quiet -of_objects $net]])} {
      lappend loaded $name
    }
  }
  puts "@@ unannotated $unannotated loaded [llength $loaded] [lrange $loaded 0 4]"
}
puts "@@ cells [llength [get_cells *]]"

# WORST SLACK
if {$step eq "slack"} {
  puts [format "@@ slack setup %.4f hold %.4f" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# PORTS
# Each data port's worst setup and hold slack, with every port delay at zero. Ports
# without a timed path print 'none'.
if {$step in {flat model}} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$name in $clock_ports || $direction ni {input output}} continue
    set figures {}
    foreach side {max min} {
      if {$direction eq "input"} {
        set paths [find_timing_paths -from $port -path_delay $side -sort_by_slack]
      } else {
        set paths [find_timing_paths -to $port -path_delay $side -sort_by_slack]
      }
      set slack none
      if {[llength $paths]} {
        set value [get_property [lindex $paths 0] slack]
        if {$value ne "INF" && abs($value) < 1e6} {
          set slack [format %.4f $value]
        }
      }
      lappend figures $side $slack
    }
    puts "@@ port $name $direction [join $figures]"
  }
}
puts "@@ end"
