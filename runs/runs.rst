.. ============================================================================
.. runs.rst  Table of the runs that decided something
.. ============================================================================

=========
Runs
=========

Each run that decided something is listed in the table below with its stage,
setup slack (WNS, TNS) and hold slack at the slow corner from estimated
parasitics, global-route overflow, router DRC count and cell area. A dash
marks a figure that the stage does not give.

.. list-table:: Runs
   :header-rows: 1
   :widths: 22 12 10 11 9 9 9 18

   * - Run (commit)
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - first synthesis, 11 taps (8a179ce)
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 756,123
   * - first synthesis, 7 taps (8a179ce)
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 683,000
   * - first placement (6548a1e)
     - placement
     - -7.52
     - -7,001
     - -0.58
     - -
     - -
     - 918,672
   * - placement after RTL timing changes, clean checkout through CI (2a01649)
     - placement
     - -3.00
     - -2,519
     - -0.59
     - -
     - -
     - 946,349
   * - rebuffer chains removed, repair without buffering, on the placement above
     - placement
     - -6.24
     - -3,993
     - -
     - -
     - -
     - -
   * - first clock tree on the first placement (6548a1e)
     - clock tree
     - -6.70
     - -6,060
     - 0.05
     - -
     - -
     - -
   * - first global route on that tree, stopped after 60 minutes (6548a1e)
     - global route
     - -
     - -
     - -
     - -
     - -
     - -
   * - placement after scan-enable buffering, global route trials on its first tree, before the floorplan change (0d4bcc6)
     - global route
     - -2.72
     - -1,977
     - 0.05
     - 176,680
     - -
     - 968,588
   * - spread placement of b51ae09, global route trial on the placement alone
     - global route
     - -3.97
     - -4,190
     - -0.65
     - 140,999
     - -
     - 951,760
   * - RTL timing changes, timing- and routability-driven placement, 1,880 um core, clean checkout (4e8ea60)
     - placement
     - -0.365
     - -1.03
     - -0.57
     - -
     - -
     - 1,013,288
   * - clock tree of that placement (4e8ea60)
     - clock tree
     - -0.13
     - -0.13
     - 0.05
     - -
     - -
     - -
   * - core side 1,915 um (ea38c56)
     - placement
     - -0.309
     - -1.38
     - -0.60
     - -
     - -
     - 1,010,853
   * - clock tree of that placement (ea38c56)
     - clock tree
     - -0.04
     - -0.07
     - 0.05
     - -
     - -
     - -
   * - global route of that tree, stopped before detailed routing (ea38c56)
     - global route
     - -10.35
     - -
     - -1.75
     - 77,674
     - -
     - -
   * - east routing channel of 120 um, pad ring out of the global router (d0539f6)
     - placement
     - -0.131
     - -0.655
     - -0.56
     - -
     - -
     - 1,011,715
   * - clock tree of that placement (d0539f6)
     - clock tree
     - 0.00
     - 0.00
     - 0.05
     - -
     - -
     - -
   * - global route of that tree (d0539f6)
     - global route
     - -6.50
     - -
     - -0.72
     - 102,655
     - -
     - -
   * - repair trials on the scan-chain database of d2b2597 (runs/placement_second.rst)
     - placement
     - -3.25 to -6.22
     - -
     - -
     - -
     - -
     - -
   * - global route trials on the placement, shelves facing each other (runs/route_third.rst)
     - global route
     - -
     - -
     - -
     - 25,472 to 12,706
     - -
     - -
   * - face-to-face column, processor channel of five shares (64622b5, 4 threads)
     - placement
     - -0.072
     - -0.140
     - -0.57
     - -
     - -
     - 1,008,590
   * - global route of that placement, without a tree (64622b5)
     - global route
     - -
     - -
     - -
     - 12,860
     - -
     - -
   * - clock tree of that placement, channel roots (64622b5, 6 threads)
     - clock tree
     - 0.00
     - 0.00
     - 0.05
     - -
     - -
     - -
   * - first detailed route from a clean checkout (e5f92ed, density 0.50, 8 threads)
     - detailed route
     - -1.05
     - -14.0
     - -0.09
     - 0
     - 0
     - -
   * - final run, clean checkout of df3640c resumed at 2dd2fd6, 7 threads
     - global route
     - -0.95
     - -102.9
     - -0.22
     - 0
     - -
     - -
   * - that run's routes and ECO, sign-off timing of the final database
     - ECO
     - -0.938
     - -109.7
     - -1.65
     - 0
     - 0
     - 1,086,396
   * - run C, clean checkout of cb85078, whole sign-off (route_third 7)
     - sign-off
     - -0.936
     - -113.3
     - -1.645
     - 0
     - 0
     - 1,086,700
   * - run D, checkout of dfdf833, two-round ECO on run C's route, whole sign-off
     - sign-off
     - -0.323
     - -3.30
     - 0.024
     - 0
     - 0
     - -
   * - run E, clean checkout of 47c41c4, tree and later at a2d41dc, estimates at sign-off capacitance (closure 5)
     - placement
     - 0.21
     - 0.00
     - -
     - -
     - -
     - -
   * - run E, first attempt at 47c41c4, stopped in the tree stage (FLW-0030, closure 4)
     - clock tree
     - -
     - -
     - -
     - -
     - -
     - -
   * - run E, tree
     - clock tree
     - 0.18
     - 0.00
     - 0.05
     - -
     - -
     - -
   * - run E, global route after repair
     - global route
     - -0.27
     - -2.10
     - -0.02
     - 0
     - -
     - -
   * - run E, first detailed route with TopMetal1 blocked
     - detailed route
     - -
     - -
     - -
     - 0
     - 0
     - -
   * - run E, diode rounds with TopMetal1 blocked, stopped after four rounds (closure 3)
     - detailed route
     - -
     - -
     - -
     - -
     - 397
     - -
   * - run F, run E's route, diode rounds without the blockage, extracted before the ECO
     - detailed route
     - -0.04
     - -0.04
     - -1.76
     - 0
     - 0
     - -
   * - run F, two ECO rounds and whole sign-off at a95126a (closure 5 and 8)
     - sign-off
     - 0.021
     - 0.00
     - 0.049
     - 0
     - 0
     - 1,132,117
   * - run F, first ECO attempt at c0cda5e, two rounds, stopped in finish (closure 5)
     - ECO
     - 0.02
     - 0.00
     - 0.05
     - 0
     - 0
     - -
   * - run F, third ECO round at b6a02df, segmentation fault in repair_timing (closure 5)
     - ECO
     - 0.021
     - 0.00
     - 0.05
     - -
     - -
     - -
   * - run G, first attempt at 0471db0, stopped in the global route stage (floating point exception in insert_buffer, closure 9)
     - global route
     - -0.70
     - -27.51
     - -0.06
     - -
     - -
     - -
   * - run G, clean checkout of 803c89b, 12 threads, placement (closure 9)
     - placement
     - 0.16
     - 0.00
     - -
     - -
     - -
     - -
   * - run G, tree
     - clock tree
     - 0.12
     - 0.00
     - 0.05
     - -
     - -
     - -
   * - run G, global route before repair
     - global route
     - -0.70
     - -27.51
     - -0.06
     - -
     - -
     - -
   * - run G, global route after repair and 7 SRAM input buffers
     - global route
     - -0.37
     - -2.52
     - 0.03
     - 0
     - -
     - -
   * - run G, first detailed route, extracted before the ECO
     - detailed route
     - -0.22
     - -0.62
     - -1.82
     - 0
     - 0
     - -
   * - run G, second ECO round at 803c89b, fd62843, 23be3fe and 39cb9db, segmentation fault in repair_timing's first move (closure 9)
     - ECO
     - -
     - -
     - -
     - -
     - -
     - -
   * - run G, first ECO round with guides cleared at a100f92, stopped at 331 router violations after 30 iterations (closure 9)
     - ECO
     - -
     - -
     - -
     - -
     - 331
     - -
   * - run G, first ECO round at 0.1 ns margin, chains removed (39cb9db)
     - ECO
     - -0.14
     - -0.37
     - 0.04
     - 0
     - 0
     - -
   * - run G, first ECO round at 0.3 ns margin (c5c5f61)
     - ECO
     - -0.11
     - -0.20
     - 0.04
     - 0
     - 0
     - -
   * - run G, second ECO round, resizing only (c5c5f61)
     - ECO
     - -0.11
     - -0.17
     - 0.05
     - 0
     - 0
     - -
   * - run G, third ECO round, 13 weak drivers buffered (7d69e9c)
     - ECO
     - 0.16
     - 0.00
     - 0.05
     - 0
     - 0
     - -
   * - run G, whole sign-off at 7d69e9c (closure 9)
     - sign-off
     - 0.164
     - 0.00
     - 0.050
     - 0
     - 0
     - 1,133,791
   * - run G's database, lift step off TopMetal1 at 00eba8d, 3 threads, not signed off (closure 9)
     - ECO
     - 0.16
     - 0.00
     - 0.04
     - 0
     - 0
     - -
   * - run G, first ECO round at e244cd8, stopped after 2 minutes to take the chain removal
     - ECO
     - -
     - -
     - -
     - -
     - -
     - -
   * - run G's database, lift step with its diode round under the blockage at 3cbd12d, 3 threads, stopped after 24 Metal5 shorts remained (closure 9)
     - ECO
     - -
     - -
     - -
     - -
     - 24
     - -
   * - run H, run G's first detailed route with the ECO at 8e30461 (shared TopMetal1 test, weak drivers from eco.tcl), 12 threads, to the ECO report (closure 9)
     - ECO
     - 0.16
     - 0.00
     - 0.04
     - 0
     - 0
     - -
   * - run H's lift database, second lift pass at fc63371, 3 threads, clk_hbar_e routed on Metal5 (closure 10)
     - ECO
     - 0.16
     - 0.00
     - -0.05
     - 0
     - 0
     - -
   * - run H's second-round database, lift step at 6cdfa25 as it runs after the second round, 3 threads: 7 nets under the blockage, 0 violations, no diode round (closure 10)
     - ECO
     - -
     - -
     - -
     - 0
     - 0
     - -
   * - the same database, third ECO round at 6cdfa25, 3 threads, stopped by hand in its diode round once run I's own third round had ended (closure 10)
     - ECO
     - -
     - -
     - -
     - -
     - 0
     - -
   * - run I, first make, third ECO round, failed at once: the Makefile read at that make's start did not know the lift stage after the second round (closure 10)
     - ECO
     - -
     - -
     - -
     - -
     - -
     - -
   * - run I, clean checkout of b133426, 12 threads, stages up to the second ECO round byte for byte equal to run G's (closure 10)
     - ECO
     - -0.11
     - -0.17
     - 0.05
     - 0
     - 0
     - -
   * - run I, lift step after the second ECO round (6cdfa25), 7 nets under the blockage
     - ECO
     - -0.11
     - -0.18
     - -0.02
     - 0
     - 0
     - -
   * - run I, third ECO round (18 hold buffers, 13 weak drivers) and lift step after it, 1 net
     - ECO
     - 0.16
     - 0.00
     - 0.04
     - 0
     - 0
     - -
   * - run I, whole sign-off at efab628, SIGNOFF PASS (closure 10)
     - sign-off
     - 0.164
     - 0.00
     - 0.044
     - 0
     - 0
     - 1,134,122
   * - run I, release run (--release) at 9e6890f, SIGNOFF PASS, lock and record compared (closure 10)
     - sign-off
     - 0.164
     - 0.00
     - 0.044
     - 0
     - 0
     - 1,134,122
   * - workload patterns on run C's netlist, power and IR drop only (power_patterns)
     - sign-off
     - -
     - -
     - -
     - -
     - -
     - -
   * - clock-gate trial, loop processor gates only, scratch checkout at b220f58 with the gate feed (clock_gating 3)
     - clock tree
     - 0.16
     - 0.00
     - 0.05
     - -
     - -
     - -
   * - clock-gate trial, every gate, one copy per gate and region, at 194da99 (clock_gating 3)
     - clock tree
     - 0.20
     - 0.00
     - 0.05
     - -
     - -
     - -
   * - clock-gate trial, every gate, copies of at most 64 registers (clock_gating 3)
     - clock tree
     - 0.13
     - 0.00
     - 0.05
     - -
     - -
     - -
   * - run J, clean checkout of 7c393e2, 12 threads, clock tree; workload estimate 73.16 mW (clock_gating 4)
     - clock tree
     - 0.18
     - 0.00
     - 0.05
     - -
     - -
     - -
   * - run J, global route
     - global route
     - -0.43
     - -2.43
     - -0.03
     - 0
     - -
     - -
   * - run J, stopped by hand after detailed routing: its constraints kept a bound and a hold exception on the scan outputs, which match no path once test_mode holds them low, and CI's early sign-off of 7c393e2 failed exceptions on them
     - detailed route
     - -
     - -
     - -
     - -
     - -
     - -
   * - run K, clean checkout of de2e4b6, 12 threads, stopped by hand at global route: the scan simulation's chain trace did not pass the new gate in front of each scan output (clock_gating 6)
     - global route
     - -
     - -
     - -
     - -
     - -
     - -
   * - run L, clean checkout of 0d2aea8, 12 threads, clock tree of sg13g2_buf_16, utilization 55.21% at the tree; stopped by hand at global route (clock_gating 6)
     - clock tree
     - 0.18
     - 0.00
     - 0.05
     - -
     - -
     - -
   * - clock-tree trials on run L's placement: sg13g2_buf_8 at the leaves (54.61%), throughout (54.05%), with the test_mode tree and root splits (54.08%) (clock_gating 6)
     - clock tree
     - 0.20
     - 0.00
     - 0.05
     - -
     - -
     - -
   * - run M, clean checkout of fe6d4ee, 12 threads, clock tree; workload estimate 60.87 mW, utilization 54.08% (clock_gating 4, 6)
     - clock tree
     - 0.20
     - 0.00
     - 0.05
     - -
     - -
     - -
   * - run M, global route
     - global route
     - -0.34
     - -1.96
     - -0.00
     - 0
     - -
     - -
   * - run M, detailed route
     - detailed route
     - -
     - -
     - -
     - -
     - 0
     - -
   * - run M, first ECO round: 201 hold buffers; its antenna rounds stopped on the trunk's connectivity (DRT-0206), so its route without them was kept
     - ECO
     - -
     - -
     - -
     - 0
     - -
     - -
   * - run M, second ECO round, failed: the router's connectivity check found a piece of the clock trunk beside the H-tree's branch buffer unconnected (DRT-0206), and make stopped (clock_gating 7)
     - ECO
     - -
     - -
     - -
     - -
     - -
     - -
   * - run M's first-round database as run M left it, second ECO round by hand with the trunk guides of 02b4b6b: failed on the trunk's connectivity (DRT-0206), as run M's own round had
     - ECO
     - -
     - -
     - -
     - -
     - -
     - -
   * - run M's first-round database with the trunk's wire removed, second ECO round by hand at 02b4b6b: routed to 0 violations
     - ECO
     - -
     - -
     - -
     - -
     - 0
     - -
   * - the same, lift step by hand: failed on the trunk's connectivity again (DRT-0206) (clock_gating 7)
     - ECO
     - -
     - -
     - -
     - -
     - -
     - -
   * - run M's global-route database, flow of 02b4b6b by hand: detailed route, first and second ECO rounds and the lift step after the second, no connectivity error (clock_gating 7)
     - ECO
     - -0.18
     - -0.32
     - 0.01
     - 0
     - 0
     - -
   * - the same chain by hand: third ECO round, the lift step after it and the ECO report; setup misses on the divider's result (clock_gating 7)
     - ECO
     - -0.16
     - -0.26
     - 0.05
     - -
     - 0
     - -
   * - the same chain's database after the second round's lift, ``scripts/check_clock.tcl`` by hand: core clock 1.848 to 2.814 ns at the slow corner, skew 0.966 ns against 0.6 ns, fails (clock_gating 8)
     - check
     - -
     - -
     - -
     - -
     - -
     - -
   * - run N, clean checkout of 3b29304, 12 threads: stopped by hand in its first ECO round, since its tree is run M's and that check had failed (clock_gating 8)
     - ECO
     - -
     - -
     - -
     - -
     - -
     - -
   * - run O, clean checkout of 7fe68e9 (balance of the routed tree), 12 threads: stopped by hand in its detailed route, since the balance alone leaves the divider's paths as they are (clock_gating 8)
     - route
     - -
     - -
     - -
     - -
     - -
     - -
   * - run P, clean checkout of a11c3a5, 12 threads, first ECO round with the balance of the routed tree: 196 buffers; after its route, by hand, core clock 0.637 ns at the slow corner (fails) and setup -0.02 ns on the divider; stopped in its second round (clock_gating 8)
     - ECO
     - -0.02
     - -
     - -0.02
     - -
     - 0
     - -
   * - run Q, clean checkout of 04f3783 (rebuffer runs of four or more removed), 12 threads: stopped by hand in its placement, once the plan's error on the H-tree's nets was found (clock_gating 8)
     - place
     - -
     - -
     - -
     - -
     - -
     - -
   * - run P's first-round database, second ECO round by hand with the balance behind the branch cells (copies of their masters), window 0.4 ns: core clock 0.599 ns and sample clock 0.567 ns once routed, before the lift (clock_gating 8)
     - ECO
     - -
     - -
     - -
     - -
     - -
     - -
   * - run P's first-round database, second ECO round by hand with the flow of 709765f (window 0.3 ns, sample clock too): core clock 0.603 ns and sample clock 0.390 ns once routed, before the lift (clock_gating 8)
     - ECO
     - -
     - -
     - -
     - -
     - -
     - -
   * - run R, clean checkout of 709765f, 12 threads: stopped by hand in its detailed route, once that hand round had read 0.603 ns (clock_gating 8)
     - route
     - -
     - -
     - -
     - -
     - -
     - -
   * - run P's first-round database, second ECO round by hand with the flow of 45599e5 (window 0.25 ns, a branch below another waits for its parent): core clock 2.525 to 3.044 ns (0.519 ns) and sample clock 0.388 ns at the slow corner once routed, before the lift (clock_gating 8)
     - ECO
     - 0.06
     - -
     - 0.05
     - -
     - -
     - -
   * - run S, clean checkout of 45599e5, 12 threads, clock tree (as run M's: latency 2.340 to 3.769 ns in the estimate, 921 hold buffers)
     - CTS
     - 0.20
     - 0.00
     - 0.05
     - -
     - -
     - -
   * - run S, global route
     - GRT
     - -0.34
     - -1.96
     - -0.00
     - 0
     - -
     - -
   * - run S, first ECO round: 71 rebuffer cells in runs of four or more removed, 201 hold buffers; report at the second round's start
     - ECO
     - -0.07
     - -0.07
     - 0.03
     - -
     - 0
     - -
   * - run S, second ECO round: balance of 300 buffers on 96 branches (plan: core clock 0.291 ns, sample clock 0.423 ns), 152 hold buffers; after its lift step, by hand, ``scripts/check_clock.tcl`` passes with the core clock at 2.521 to 2.867 ns (0.345 ns) and the sample clock at 0.394 ns; report at the third round's start
     - ECO
     - -0.23
     - -0.23
     - -0.01
     - -
     - 0
     - -
   * - run S, ECO report after the third round (4 cells resized, 59 hold buffers) and the lift step; worst clock-gating check +1.82 ns
     - ECO
     - 0.12
     - 0.00
     - 0.05
     - -
     - 0
     - -
   * - run S, sign-off: SIGNOFF FAIL, 26 checks passed (DRC among them, 2,812 s); routing (1 open net, ``clk_trunk``), parasitics (that net partial at every corner) and LVS (``clk_trunk`` in 2 pieces) fail, every other check passes; setup +0.117 ns, hold +0.050 ns; power 62.40 mW on the words pattern (random 60.83, default 60.28); own checks by hand on its final files all pass: core clock 0.345 ns at 2.867 ns, utilization 54.70%, current density 0.668, scan shift, X after reset and BIST netlist simulations (clock_gating 9)
     - sign-off
     - 0.117
     - -
     - 0.050
     - -
     - 1 open
     - -
   * - by hand on run S's detailed route: the first ECO round with the trunk's wires taken off before its route left the trunk open after the diode round, at 12 and at 3 threads; the trunk routed alone on that database came out whole, 148 violations then 0, no antenna violation (clock_gating 10)
     - ECO
     - -
     - -
     - -
     - -
     - 0
     - -
   * - run T, clean checkout of cac7b2f, 12 threads, global route (the clock tree and global route as run S's)
     - GRT
     - -0.34
     - -1.96
     - -0.00
     - 0
     - -
     - -
   * - run T, first ECO round: as run S's, 71 rebuffer cells removed and 201 hold buffers; the trunk open after its diode round, routed alone and whole (clock_gating 10); report at the second round's start
     - ECO
     - -0.07
     - -0.07
     - 0.03
     - -
     - 0
     - -
   * - run T, second ECO round: balance of 300 buffers on 96 branches, 152 hold buffers, the trunk routed alone again; report at the third round's start
     - ECO
     - -0.22
     - -0.22
     - -0.01
     - -
     - 0
     - -
   * - run T, ECO report after the third round (4 cells resized, 61 hold buffers, the trunk routed alone again) and the lift step; worst clock-gating check +1.83 ns
     - ECO
     - 0.11
     - 0.00
     - 0.05
     - -
     - 0
     - -
   * - run T, sign-off: SIGNOFF PASS, 29 checks passed (DRC 3,130 s, LVS 1,465 s); setup +0.115 ns, hold +0.050 ns; power 62.41 mW on the words pattern (random 60.84, default 60.29); own checks of ``make signoff`` all pass: core clock 0.346 ns at 3.153 ns, utilization 54.70%, current density 0.667, scan shift, X after reset and BIST netlist simulations (clock_gating 11)
     - sign-off
     - 0.115
     - -
     - 0.050
     - -
     - 0
     - 1,137,941
   * - run E1, release 1.2 ECO on run T's final database (303dfd7): edit wrote its database under a wrong name; the route converged (3,741 violations, then 0) and the diode rounds crashed on the diodes' numbering gap (eco_release_1_2 3)
     - ECO route
     - -
     - -
     - -
     - -
     - 0
     - -
   * - run E2, the same with both mended (92a6f14): sign-off at ``eolienne_eco`` passed 29 checks, failed electrical (one leaf with 18 sinks, two cone nets over slew and capacitance) and record (eco_release_1_2 4)
     - sign-off
     - 0.106
     - -
     - 0.050
     - -
     - 0
     - 1,140,835
   * - run E3, three leaves and repairs on placement estimates (4dc81ac): sign-off at ``eolienne_eco`` SIGNOFF PASS, 30 checks passed (DRC 3,217 s, LVS 1,348 s); power 62.66 mW on the words pattern (random 61.08, default 60.54); 479 cells added, 161 removed, 0 moved, 1,376 nets routed again; own checks all pass: core clock 0.346 ns at 3.163 ns, new leaves 3.150 ns, utilization 54.80%, current density 0.668, scan shift, X after reset and BIST netlist simulations (eco_release_1_2 5)
     - sign-off
     - 0.110
     - -
     - 0.049
     - -
     - 0
     - 1,141,508
   * - run E4, the Makefile's ECO chain (``make eco-views NUM_CORES=6``) in a clean clone of 92f4dad with a copy of run T's build: synthesis to views in 53 minutes, the same cells as E3, frozen passed with 479 added, 161 removed, 1,376 nets routed again; sign-off not run (eco_release_1_2 6)
     - views
     - 0.11
     - -
     - 0.05
     - -
     - 0
     - -
   * - run X, the release 1.2 run: ``make signoff NUM_CORES=12`` from a clean checkout of 483aa98, release 1.1 rebuilt (level ``eolienne``): SIGNOFF PASS, 29 checks passed (DRC 3,278 s, LVS 1,729 s); 62.40 mW; own checks all pass: core clock 0.352 ns at 3.164 ns, utilization 54.70%, current density 0.626 (eco_release_1_2 9)
     - sign-off
     - 0.145
     - -
     - 0.050
     - -
     - 0
     - 1,138,019
   * - run X, the ECO on that database (level ``eolienne_eco``): SIGNOFF PASS, 30 checks passed (DRC 3,425 s, LVS 1,604 s); power 62.64 mW on the words pattern (random 61.06, default 60.51); 479 cells added, 161 removed, 0 resized or moved, 1,392 nets routed again; own checks all pass: core clock 0.352 ns at 3.170 ns, new leaves 3.152 ns, utilization 54.80%, current density 0.626, scan shift, X after reset and BIST netlist simulations; ``--release`` of both levels passed (eco_release_1_2 9)
     - sign-off
     - 0.145
     - -
     - 0.041
     - -
     - 0
     - 1,141,575
   * - runs R, the pinned flow's stages from the clock tree to the finish repeated from run X's inputs at 1 to 4 threads: every database byte-equal to run X's (release_1_3 4)
     - finish
     - 0.15
     - 0.00
     - 0.05
     - 0
     - 0
     - -
   * - run SA, first placement with spares (flow of 9d7f472, release 1.2's RTL, 4 threads): 409 spares, chains 3,896 and 3,896, utilization 52.65% placed, 54.59% at global route, no overflow (release_1_3 2)
     - global route
     - 0.15
     - 0.00
     - -0.01
     - 0
     - -
     - -
   * - run SB, the placer's timing-driven repairs virtual: the repair stage inserted 10,742 buffers, 53.67% placed; stopped (release_1_3 3)
     - detailed placement
     - -
     - -
     - -
     - -
     - -
     - -
   * - run SC, only the placer's second repair kept (105,702 um2), 52.97% placed; stopped (release_1_3 3)
     - detailed placement
     - -
     - -
     - -
     - -
     - -
     - -
   * - run Y, ``make signoff NUM_CORES=6`` of bf9d316 beside run Y2 (``make views``, same commit): every stage database equal between them; flow's setup +0.02 ns, one fanout of 9 in the flow's report (five diodes), utilization 55.02%; sign-off stopped in DRC with 27 checks passed, setup +0.024 ns, hold +0.042 ns, 61.95 mW (release_1_3 5)
     - sign-off
     - 0.02
     - 0.00
     - 0.04
     - 0
     - 0
     - -
   * - run Y3, round 3 with one pass of the register clock plan and the hold cell removal on a copy of run Y's lift database (scratch script of 6618ec7's round 3 before its multi-pass plan): 13 register clock buffers, 214 hold cells out; 54.93% (release_1_3 6)
     - ECO report
     - 0.12
     - 0.00
     - 0.04
     - 0
     - 0
     - -
   * - run Y4, the same with 6618ec7's three-pass plan: 19 register clock buffers, 214 hold cells out; 54.93% (release_1_3 6)
     - ECO report
     - 0.11
     - 0.00
     - 0.04
     - 0
     - 0
     - -
   * - run Z, ``make route`` of fbca255 then ``make views`` of 6618ec7 in the same folder, 8 threads, 2 h 44 min: leaf buffers ``sg13g2_buf_4``, 8 register clock buffers, 227 hold cells out; utilization 54.66%, flow setup +0.11 ns; sign-off 28 passed, setup +0.114 ns, hold +0.045 ns, 57.62 mW, DRC clean, failed only on the stale pending row and the record (release_1_3 7)
     - sign-off
     - 0.11
     - 0.00
     - 0.05
     - 0
     - 0
     - 1,136,371
   * - run Z2, ``make route NUM_CORES=6`` of a second clean checkout of 604396e: every stage database to the detailed route byte-equal to run Z's (release_1_3 7)
     - detailed route
     - -
     - -
     - -
     - 0
     - 0
     - -
   * - run R, ``make signoff NUM_CORES=12`` of deda9a6 from a clean checkout, 1 h 56 min to views: 1PPS stamp mend, trunk rule on Metal1 to TopMetal1; utilization 54.39%, flow setup +0.15 ns; sign-off 29 passed with ``--record``, setup +0.152 ns, hold +0.047 ns, 57.78 mW, DRC and LVS clean; the head's clock check fails at the trunk's three pins (release_1_3 8)
     - sign-off
     - 0.15
     - 0.00
     - 0.05
     - 0
     - 0
     - 1,126,660
   * - run R2, ``make views NUM_CORES=8`` of 39e532f (run R's stage inputs) from a clean checkout: all 31 stage databases and the final GDS, DEF and netlist byte-equal to run R's, same base-layer digest (release_1_3 8)
     - views
     - 0.15
     - 0.00
     - 0.05
     - 0
     - 0
     - 1,126,660
