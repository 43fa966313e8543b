set_thread_count 8
source [file join [file dirname [info script]] kit.tcl]

set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set process $::env(VIEW_CORNER)

# ONE CORNER
# Each corner's view is written in a session of its own, since with both corners loaded
# the fast view takes the slow clock-to-output.
read_kit_liberty $platform $process
read_db $results/6_final.odb

# The constraints come without set_driving_cell, which would count the clock port's
# driver into every arc of the view.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $results/final.spef

set name [string tolower $process]
write_timing_model -library_name acq_engine_$name $results/views/acq_engine_$name.lib
if {$process eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $results/views/acq_engine.lef
}
