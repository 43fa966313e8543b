r16: first sign-off of the functional ECO, failed on slew at seven scan enables
================================================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` on a clean clone of
9b4f003, the first commit with the whole release 1.1 flow. The flow rebuilt
the release 1.0 layout from commit ffb41d2 with its released SHA-256, built
the patch (53 register inputs listed by the equivalence check of the two
synthesized netlists, 367 new cells with 52 flops and 4 clock leaf
buffers, 880 spare cells, 2 gates removed) and the ECO (router: setup
+14.2 ps at SS, hold +7.0 ps at FF). Its final DEF had SHA-256
54a391f9683fd35f8a3f1b77c93db2d6421080c6cf0c6d5b954ea636d48df587, the same
as the development build's. The sign-off then failed on one check::

    PASS  frozen       7 of 7 items passed, 440 s
    FAIL  electrical   11 of 13 items passed, 1226 s
            fail slew/func/SS: 7 pins over; worst u_sorter/segment_equal[2]$_DFF_P_/SE
                 0.3782 ns (at most 0.32), u_sorter/segment_above[4]$_DFF_P_/SE 0.3781 ns
            fail slew/shift/SS: 7 pins over (the same pins)

Checks that had passed by then: lock, design, structure, bench, coverage,
crossings, equiv, frozen, lvs, grid, placement, parasitics, slack,
corners, rtl, power. The run was stopped during its gate-level runs, once
the fix below was in, so gatesim, drc, mutants and the rest were not judged
on this layout.

Cause
-----

The patch hung each new flop's SE on the scan_en net of the chain flop that
it was inserted ahead of. To balance the chains that flop may stand up to
180 um away, so seven SE nets of the sorter's new flops grew long. The ECO
stage repaired and counted slew with the functional SDC, where scan_en is
held at 0 by case analysis, so it saw no limit on those nets and passed.

Fix
---

* New flops take scan_en from the nearest standing scan flop, whatever its
  chain (flow/patch.tcl).
* The ECO stage repairs slew and counts slew and capacitance with scan_en
  free, as routing did for release 1.0 (flow/eco.tcl), so such a net now
  fails the stage.
* With the scan_en nets changed, the ECO first ended at -24 ps setup on the
  output ports in_ready and out_data[18]: the new logic had been connected
  straight to standing registers' outputs, so in_ready_q's QN carried
  21.9 fF at 280 ps slew. The patch now meets every standing register and
  macro output through a tap buffer of its own (BUFx2, ECO_TAP_BUFFER)
  placed beside it, and the ECO ends at +14.8 ps setup at SS and +7.0 ps
  hold at FF (router), with no slew or capacitance violation.

The fix is commit 9419ad6; the next run is r17 (runs/r17_eco_names.rst).
