set_thread_count 8

set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports

# LIBERTY BY CORNER
# The SRAMs have one typical view, so both corners read it.
define_corners slow fast
set nldm $platform/lib/NLDM
foreach corner {slow fast} process {SS FF} {
  foreach vt {LVT RVT SLVT} {
    read_liberty -corner $corner $nldm/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $nldm/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty -corner $corner $nldm/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $nldm/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $nldm/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  foreach macro {fakeram7_256x256 fakeram7_64x256} {
    read_liberty -corner $corner $nldm/$macro.lib
  }
}

# LAYOUT OR NETLIST
if {[info exists stage_input]} {
  read_db [file join $results $stage_input]
  set_routing_layers -signal M2-M7 -clock M4-M7
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro {fakeram7_256x256 fakeram7_64x256} {
    read_lef $platform/lef/$macro.lef
  }
  read_verilog $::env(SYNTH_NETLIST)
  link_design $::env(DESIGN_NAME)
}

# CONSTRAINTS AND WIRES
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

# The kit gives M8 and M9 no resistance, which stops any drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

# Weak cells stay out, as in the kit's own flow.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
