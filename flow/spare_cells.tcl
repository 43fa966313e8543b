set stage_input 4_cts.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] spares.tcl]

# SPARE CELLS
# The clusters go into the free sites of the placed layout, after the tree, so that no
# clock or repair buffer is placed over them and global routing sees their tie nets.
place_spare_cells
check_placement -verbose

write_db $results/4_1_spares.odb
write_def $results/4_1_spares.def
