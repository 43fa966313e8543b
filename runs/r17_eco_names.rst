r17: second sign-off of the functional ECO, stopped at the netlist read
========================================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` on a clean clone of
9419ad6, which holds the fix of run r16 (tap buffers, scan_en from the
nearest scan flop, slew repaired with scan_en free). The flow built the
release 1.0 start with its SHA-256 and the ECO, whose own checks passed
(router: setup +14.8 ps at SS, hold +7.0 ps at FF). Four checks of the
sign-off then could not read the final netlist::

    ERROR structure    0 of 1 items passed, 41 s
            error run: yosys exited with 1: .../layout/final.v:101884: ERROR: Cannot add
            cell `\eco_tap_0' because a signal with the same name was already created

and the same for rtl, crossings and equiv. The run was stopped there.

Cause and fix
-------------

The patch named each tap buffer and its output net alike (eco_tap_N). The
router's database keeps cells and nets apart, but a Verilog netlist cannot
hold a cell and a wire of one name. The tap nets are now eco_tap_net_N, the
nets copied from the new netlist take the prefix eco_net where their cells
take eco, and the patch stage fails when a new net shares its name with a
cell. On the layout of this run that check names 100 clashes (eco_tap_0,
eco_tap_1, eco_tap_2 and on), so it was seen to fail; with the fix the
netlist reads (yosys read_verilog of final.v, exit 0). Commit e0a1bdb; the
next run is r18.
