r02: first placement at LANES = 4
=================================

The first pass of the placement flow on the LANES = 4 netlist (the RTL of
commit 55c97fc with nine-bit partials, 88,441 cells): floorplan
from the synthesized area, grid, scan swap, slice placement, global
placement, scan stitch, repair and detailed placement.

=========================================  =========================
figure                                     result
=========================================  =========================
core                                       414.72 x 259.20 um
utilization (cells, taps, macros)          61.2%
placed cells (taps left out)               99,579
setup WNS and TNS at SS, ideal clocks      +17.4 ps, 0 ps
slice registers within two rows            11,952 of 11,952
=========================================  =========================

Before timing repair the worst path ran from the sorter's list pointer to
its head mux (-227 ps), because the sorter reads every lane's list across
the die. Repair closed it by buffering and sizing.

The placed count, before the tree and hold fixing, was already 17% over
85,000, which confirmed the choice of LANES = 3 from run r01.
