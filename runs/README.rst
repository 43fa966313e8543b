Runs
====

runs/signoff.csv holds the main figures of the last whole sign-off, written
by ``signoff run signoff/acq_engine.toml --record`` (``make signoff
SIGNOFF_FLAGS=--record``); the sign-off's record check holds each later run
to them.

Each row is one run of the flow that decided something, and each run has a
short record beside this file. Slack is in ps at the slow corner (SS) in the
functional mode, and hold at the fast corner (FF). Placed runs have ideal
clocks, and routed runs give the sign-off's own figures. A dash means the
stage did not give the figure. The cell area counts taps. A run that was
not signed off gives the router's own figures, and its record says which
commit holds its scripts.

========================  =======  =============  =======  =======  =========  ========  =====  =======  ===============
run                       commit   stage reached  WNS      TNS      hold (FF)  overflow  DRC    cells    cell area (um2)
========================  =======  =============  =======  =======  =========  ========  =====  =======  ===============
r01_synthesis_lanes4      f60a7c0  synthesis      -188.7   -45647   -          -         -      90,868   -
r02_placement_lanes4      55c97fc  placement      +17.4    0        -          -         -      99,579   16,185
r03_placement_lanes3      f60a7c0  placement      +13.3    0        -10.0      -         -      83,757   13,403
r04_routed_lanes3         6f85943  GDS            +27.6    0        +2.7       0         0      91,830   14,729
r05_signoff_first         6f85943  sign-off       +27.6    0        +2.7       0         0      91,830   14,486
r06_clock_trunk_trial     9e8e477  GDS            +17.7    0        +4.6       -         0      -        -
r07_sram_early_taps       a174b8f  GDS            +22.5    0        +5.1       0         0      88,410   14,429
r08_signoff_recorded      9d8444c  sign-off       +26.5    0        +5.0       0         0      88,410   14,186
r09_fixed_outline         211b91f  GDS            +22.5    0        +5.1       0         0      88,410   14,429
r10_handoff_views         6db412f  hand-off       +26.5    0        +5.0       0         0      88,410   14,186
r11_eco_stage             20fd3c6  ECO            +10.4    0        +5.3       -         0      87,559   -
r12_in_range_selects      56abcea  GDS            +14.8    0        +7.0       0         0      86,805   -
r13_release               bf36b9d  sign-off       +20.3    0        +6.9       0         0      86,805   14,074
r14_release               ffb41d2  hand-off       +20.3    0        +6.9       0         0      86,805   14,074
r15_release_1_0_1         82615ac  sign-off       +20.3    0        +6.9       0         0      86,805   14,074
r16_eco_first             9b4f003  sign-off       -        -        -          0         0      -        -
r17_eco_names             9419ad6  sign-off       -        -        -          0         0      -        -
r18_release_1_1           e0a1bdb  hand-off       +20.3    0        +6.9       0         0      88,235   14,244
r19_release_1_1           50b4a26  hand-off       +20.3    0        +6.9       0         0      88,235   14,244
r20_first_patch           7c9547b  sign-off       -237.0   -1966    +6.9       0         0      88,235   14,244
r20_release_1_2           a39c9b8  hand-off       -261.3   -2509    +6.9       0         0      88,235   14,244
r21_release_1_2           a7a9351  hand-off       +20.3    0        +6.9       0         0      88,235   14,244
r22_release_1_2           eb468f9  hand-off       +20.3    0        +6.9       0         0      88,235   14,244
r23_power_analysis        0620b30  (reads r22)    -        -        -          -         -      -        -
r24_power_trials          5b275ed  GDS            +15.2    0        +2.9       0         0      -        -
r25_release_2_0           5b275ed  hand-off       +21.2    0        +6.9       0         0      87,035   14,626
r26_scan_enable           4ae0d33  hand-off       +21.2    0        +6.9       0         0      87,037   14,626
========================  =======  =============  =======  =======  =========  ========  =====  =======  ===============
