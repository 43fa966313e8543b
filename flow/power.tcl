if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}
source [file join [file dirname [info script]] kit.tcl]

# TYPICAL CORNER
# A session's corners are fixed once a library is read, so the stages that time SS and FF
# take the power at TT in a session of this script.
set platform $::env(PLATFORM_DIR)
read_kit_liberty $platform TT
read_db $::env(POWER_INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(POWER_SPEF)

# ACTIVITY
# The sign-off's activity file sets each pin's density (per second) and duty through
# OpenSTA's own setters, which the router lacks, so they are given here by its public
# command. Pins that the file does not name keep the propagated default.
set period [get_property [get_clocks clk] period]
namespace eval ::sta {}
if {[info commands ::sta::set_power_pin_activity] eq ""} {
  proc ::sta::set_power_pin_activity {pin density duty} {
    set_power_activity -pins $pin -activity [expr {$density * $::period * 1e-12}] -duty $duty
  }
  proc ::sta::set_power_input_port_activity {port density duty} {
    set_power_activity -input_ports $port -activity [expr {$density * $::period * 1e-12}] -duty $duty
  }
}
if {$::env(POWER_ACTIVITY) ne ""} {
  namespace eval ::so {}
  source $::env(POWER_ACTIVITY)
}

report_power -digits 6 > $::env(POWER_REPORT)
