# ARGUMENTS
lassign $argv out_dir lanes threads   ;# run from the repository's root
if {$out_dir eq ""} { set out_dir build/synth }
if {$lanes eq ""} { set lanes 4 }
if {$threads eq ""} { set threads 4 }
file mkdir $out_dir
set_thread_count $threads

# LIBRARIES
# The first file sets the units (ps, fF), so a cell library leads and the SRAMs, whose views are in ns and pF, come last.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach vt {LVT SLVT RVT} {
    read_liberty [list \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz]
}
read_liberty [list $lib_dir/fakeram7_64x256.lib $lib_dir/fakeram7_256x256.lib]

read_lef [list \
    $platform/lef/asap7_tech_1x_201209.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/fakeram7_64x256.lef \
    $platform/lef/fakeram7_256x256.lef]
flow_source $platform/setRC.tcl

# CELLS
# The kit's own bars, then the flops that have no scan twin or an asynchronous set and reset. Plain flops are then
# DFFHQNx1 and DFFHQNx2 only, which the layout swaps for SDFHx1.
set_dont_use [list \
    *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
    DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFHQNx3_ASAP7* DFFASRHQNx1_ASAP7*]

# SOURCES
set include_dirs {rtl}
set sources {}
set list_file rtl/files.f
set handle [open $list_file]
foreach line [split [read $handle] \n] {
    regsub {(//|#).*$} $line {} line
    foreach word $line {
        if {[regexp {^\+incdir\+(.+)$} $word -> dirs]} {
            lappend include_dirs {*}[split [string trimright $dirs +] +]
        } elseif {[file exists $word]} {
            lappend sources $word
        } else {
            lappend sources [file join [file dirname $list_file] $word]
        }
    }
}
close $handle

set rtl_options [list -top acq_engine -parameter LANES=$lanes]
foreach dir $include_dirs { lappend rtl_options -include $dir }
read_rtl {*}$rtl_options {*}$sources

# STRUCTURE
# Registers stay as the RTL names them, with their own polarity, so that the equivalence and RTL checks can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_n

# Instances keep their RTL paths, so that layout scripts find lanes, SRAMs and clock gates by name. Logic is still
# optimised across the borders, which renames the modules' ports (_port0_ ..).
set_keep_hierarchy -all -across

# CONSTRAINTS
read_sdc -read_dir /opt/signoff constraints/func.sdc

# The port budgets count from the registers' mean clock arrival, which the SDC can only name once the tree is built.
# A zero latency times the ports from the registers' edge here; branches behind clock gates still get an estimated
# tree.
set_clock_latency 0 [get_clocks clk]

# Every clock gate is the cell u_icg of acq_clock_gate. One whose enable folds to a constant would otherwise be
# swept away.
set_dont_touch [get_cells -hierarchical *u_icg]

# LAYOUT ESTIMATE
# The wire price charges a signal that is read in both phases for its second tree of wires, so logic that can take
# a flop's QN reads it directly and the inverter behind the flop goes. Registers keep their polarity. The same
# figure also prices long wires and builds timed array reads as multiplexer trees.
set_layout_estimate -figures {wire_price 0.5}

# SYNTHESIS
synthesize -stages $out_dir/stages

# RESULTS
write_netlist $out_dir/acq_engine.v
write_register_record $out_dir/acq_engine.registers.tsv
write_reference -findings $out_dir/acq_engine.ref.found $out_dir/acq_engine.ref.v

report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area >> $out_dir/cells.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_wns > $out_dir/timing.rpt
report_tns >> $out_dir/timing.rpt
report_checks -path_count 10 -format end >> $out_dir/timing.rpt
report_checks -path_count 10 >> $out_dir/timing.rpt
