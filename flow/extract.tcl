if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}
source [file join [file dirname [info script]] kit.tcl]

# PARASITICS AS THE SIGN-OFF TAKES THEM
# OpenROAD on the DEF, with the kit's cut resistances (kohm) put on the layers, which the
# technology LEF leaves at none. The kit has one set of rules, which serves every corner.
set platform $::env(PLATFORM_DIR)
read_kit_lefs $platform
read_def $::env(EXTRACT_DEF)
set rc [open $platform/setRC.tcl]
set kit_rc [read $rc]
close $rc
foreach {line via kohms} [regexp -all -inline {set_layer_rc -via (\S+) -resistance (\S+)} $kit_rc] {
  [[ord::get_db_tech] findLayer $via] setResistance [expr {$kohms * 1000}]
}
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
