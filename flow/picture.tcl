source [file join [file dirname [info script]] kit.tcl]
set platform $::env(PLATFORM_DIR)
set picture $::env(PICTURE)

read_kit_lefs $platform
read_def $::env(PICTURE_DEF)

# PLACEMENT
# Supply wires would cover the cells at this scale, so they are left out.
set view {}
foreach control {Nets/Power Nets/Ground} {
  lappend view -display_option [list $control false]
}
save_image -width 2000 {*}$view $picture

# ONE LANE
# A close view of the second lane's column shows the slice columns beside the banks.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lane_box {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[[$inst getMaster] getName] eq "fakeram7_256x256" && [regexp {lane_?\[?1\]?[./]} $name]} {
    set box [$inst getBBox]
    if {$lane_box eq ""} {
      set lane_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign $lane_box x0 y0 x1 y1
    set lane_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
}
set area [lmap value $lane_box {expr {$value / double($dbu)}}]
save_image -width 1000 -area $area {*}$view [file rootname $picture]_lane.png
