.. ============================================================================
.. closure.rst  Sign-off classes closed at their causes, run E
.. ============================================================================

=====================================
Closure of the Sign-off Classes
=====================================

1. Estimates Against Extraction
===============================

Run C's ECO read -0.31 ns of setup where sign-off read -0.936 ns, and every
stage before it had repaired against estimates that were better still. The
table below times run D's databases in one session per corner, as sign-off
does, with the functional constraints. The extracted rows use sign-off's
capacitance (1.12 times nominal at slow, 0.88 at fast), and the estimated
rows the platform's layer values scaled by the same factors.

.. list-table:: Run D's databases, flow's estimates against extraction
   :header-rows: 1

   * - Database
     - Parasitics
     - Setup, slow (ns)
     - TNS, slow (ns)
     - Hold, slow (ns)
     - Hold, fast (ns)
   * - ``5_route.odb``
     - extracted
     - -1.092
     - -104.21
     - -0.051
     - -0.038
   * - ``5_route.odb``
     - placement estimate
     - -0.327
     - -1.80
     - 0.124
     - 0.016
   * - ``5_1_global_route.odb``
     - global-route estimate
     - -0.516
     - -56.43
     - -0.011
     - -0.034
   * - ``5_eco.odb``
     - extracted, flow's ECO report
     - -0.32
     - -3.30
     - -
     - 0.02
   * - ``6_final.odb``
     - sign-off
     - -0.323
     - -3.30
     - -
     - 0.024

At the ECO the flow and sign-off agree within 3 ps. Before it they did not.
Over the 1,215 endpoints that both reports list, the placement estimate's
median differs from extraction by 0.02 ns, but one endpoint in ten reads
0.69 ns or more too good, and the global-route estimate is 0.24 ns too
pessimistic at the median and still 1.0 ns too good at its worst. The
total capacitance of the signal nets is 1.19 times the nominal estimate,
of which sign-off's scaling accounts for 1.12. The rest of the difference
sits on a few long nets with weak drivers:

::

    6  0.123  0.638  0.574  4.166 v place23100/X (sg13g2_buf_1)
    2  0.190  2.403  2.140  6.306 ^ _127802_/Y (sg13g2_nor2_1)
    2  0.181  1.694  2.043  8.349 v _127808_/Y (sg13g2_a21oi_1)
    ...                           ^ u_core.u_ctx.u_macro/A_BM[60]  -1.092 slack
    2  0.242  1.249  0.992  5.877 v place20568/X (sg13g2_buf_1)
    ...                           v u_core.u_cpu.u_regfile.registers[26][12]/D  -0.485 slack

A single-strength gate driving 0.19 pF of routed wire gives edges of 1.2 to
2.4 ns, which the estimates had shown at a fraction of that. The cells'
own limit of 2.5 ns never stopped them.

Every stage now estimates at sign-off's capacitance of its corner
(``set_corner_rc`` in ``flow/settings.tcl``), holds every pin to 0.75 ns
of transition, leaves ``sg13g2_buf_1`` out of repair, and keeps margins
ahead of routing: 20% of slew and capacitance and 0.2 ns of setup at
placement and after the tree, 0.3 ns of setup on the global routes. The
ECO rounds keep their 0.1 ns.

2. Supply Connections
=====================

Run D's grid check failed on 249,068 supply pins of fill cells, diodes and
repair buffers on no net, and IR drop could not run. The ECO had marked
every net with a port dont-touch, to keep buffers off the pad nets, and the
supply nets have ports too:

::

    [WARNING ODB-0379] VDD is marked do not touch, will be skipped for global connections
    [WARNING ODB-0379] VSS is marked do not touch, will be skipped for global connections

Counting open supply pins in every database of run D showed a second fault.
The stages between placement and global route had never connected the
cells they inserted either, and global route's own ``global_connect``
mended them:

.. list-table:: Open supply pins in run D's databases
   :header-rows: 1

   * - Database
     - Open supply pins
   * - ``3_1_global_place.odb``
     - 12,704
   * - ``3_3_repair.odb``, ``3_4_detail_place.odb``
     - 15,652
   * - ``4_cts.odb``
     - 20,010
   * - ``5_1_global_route.odb``, ``5_route.odb``
     - 0
   * - ``5_eco_1.odb``, ``5_eco_2.odb``, ``6_final.odb``
     - 249,014 to 249,068

Only signal nets with ports are now held in the ECO. Every stage from the
grid on writes its database through ``write_stage``, which runs
``global_connect`` and stops with FLW-0020 on any supply pin on no net. On
run D's global-route database with one ground pin disconnected and the
ground net's connection rules taken out
(``tests/cases/flow/unconnected_supply.tcl``, also in CI on the placed
database):

::

    [ERROR FLW-0020] 1 supply pins are on no net, first _100405_/VSS.

3. Signals on TopMetal1
=======================

Run C had 16 signal nets on TopMetal1 and run D 8, although global routing
ended at Metal5 for every net. The detailed router leaves a net's guides
where it cannot mend a spacing fault otherwise, and the diode rounds and
ECO routes did the same. The trunk needs TopMetal1 from the pad to its
branch buffer, so the detailed router's layer range reaches it.

In run E, TopMetal1 was blocked over the whole die except a lane 20 um wide
along the trunk, from its branch buffer to the die edge, while the detailed
router ran (``block_top_metal`` in ``flow/routing.tcl``). The first route
ended at 0 violations in 37 minutes with the trunk on TopMetal1 (883 um) and
no signal net there:

::

    trunk wire: 2066 um, 1920 um on Metal5 and TopMetal1
    CHECK CLOCK PASS

The diode rounds did not converge with the same blockage. After the first
round's 30 iterations 156 violations were left, and 397 after the third,
all of them shorts and spacing faults on Metal5 and Via4 over the data and
instruction memory shelves (x 1,300 to 2,000 um, y 700 to 1,000 um):

::

    violation type: Short
        srcs: net:net22906 net:VDD
        bbox = (1435.4800, 709.5200) - (1435.6800, 711.5200) on Layer Metal5

These nets run from buffers south of the data memories (y 580 to 670 um) to
the processor's logic north of the instruction memories (y 1,000 to
1,100 um), across two shelves whose Metal4 is blocked and whose Metal5
carries the macro straps every 20 um. The first route took them around the
column's west end. The incremental repairs instead ran them straight across,
on Metal5 against its direction, where the old runs had used TopMetal1.

The blockage is therefore kept for the first route only. The diode rounds
and the ECO rounds route without it, and the ECO again reroutes every
signal net that reaches TopMetal1, as in run D. Signal nets on TopMetal1
stay possible in those rounds until the crossing has routes of its own, for
example with the data memories' pins facing the processor's channel or a
wider gap in the shelves, which changes the macro placement.

4. Tree Builder Copies
======================

The first attempt of run E stopped in the tree stage:

::

    [INFO CTS-0010]  Clock net "clk_mux_root_6" has 156 sinks.
    [ERROR FLW-0030] The tree builder copied clone_1_clk_mux_root_6_buf onto a net without a tree.

The new placement had spread the sample domain's 234 registers into two
groups, and the builder's gate cloning moved 78 of them onto a copy of the
root buffer, whose net is not among the tree's roots. The builder leaves a
driver alone if it is fixed, so the roots' drivers and the clock gates are
held FIRM while it runs and made PLACED again after it.

5. Runs E and F
===============

Run E is ``make signoff`` from a clean checkout of 47c41c4, started at 15:26
with 8 threads, and resumed at the tree after the fix of section 4
(a2d41dc). Run F is a clean checkout of c0cda5e with run E's databases up
to the first detailed route copied in and their stamps written without
running a tool, since their scripts were unchanged in content. It ran the
diode rounds without the TopMetal1 blockage, and then ``make signoff`` with
12 threads from the ECO on (a95126a, whose fill is eecf968's). Every figure
of the table below is the flow's own, at sign-off's capacitance of the slow
corner.

.. list-table:: Setup and hold through runs E and F, against run D
   :header-rows: 1

   * - Stage
     - Run D setup (ns)
     - Runs E and F setup (ns)
     - Runs E and F hold (ns)
   * - placement, estimated
     - -0.08 (nominal)
     - 0.21
     - -
   * - tree, estimated
     - 0.01 (nominal)
     - 0.18
     - 0.05
   * - global route before repair, estimated
     - -0.95 (nominal)
     - -0.63
     - -0.06
   * - global route after repair, estimated
     - -0.02 (nominal)
     - -0.27
     - -0.02
   * - detailed route and diodes, extracted
     - -1.09
     - -0.04 (1 endpoint)
     - -1.76 (shift, ``scan_in`` to ``SCD``)
   * - first ECO round, extracted
     - -
     - 0.01
     - 0.05
   * - second ECO round, extracted
     - -0.32
     - 0.02
     - 0.05

The first detailed route of run E read -0.04 ns where run D's had read
-1.09 ns, so the ECO now mends hold and a few picoseconds of setup instead
of a nanosecond. The first ECO round put in 218 hold buffers and 19 slew
buffers and touched 984 nets; ten signal nets that the diode rounds had put
on TopMetal1 were routed again, and two after the second round.

The ECO's setup margin of 0.1 ns was not reached: after the second round
the worst endpoint (``u_cpu.mem_result[6]``) read 0.02 ns. A third round
started at 0.021 ns and stopped in its setup repair:

::

    Signal 11 received
     2# grt::GlobalRouter::getPinGridPositions(odb::dbNet*)
     3# rsz::Resizer::makeBufferedNetGroute(sta::Pin const*, sta::Scene const*)
     5# rsz::Rebuffer::rebufferPin(sta::Pin const*)

Two rounds therefore stand, and the +0.05 ns asked of the flow's extracted
report is not met. ``flow/eco.tcl`` still gives the reason for three rounds
in its opening comment, which was left unchanged so as not to rerun the two
rounds.

A first pass of the two rounds at c0cda5e gave the same +0.02 ns and was
stopped in its finish stage, to take the new fill and the test mode repair
below, which ran all rounds again. The test mode pad's output had a 1.27 ns
edge against the pad's 1.2 ns limit, because repair skips a net that case
analysis holds. The ECO lifts
the case for its electrical repair, and the edge is now within the limit.
Two SRAM address pins of the BIST port stay over their 0.595 ns limit after
the second round (``u_dmem0`` ``A_BIST_ADDR[3]`` 0.65 ns, ``u_imem3``
``A_BIST_ADDR[5]`` 0.61 ns), where run D had left seven.

6. Fill
=======

Run D's final GDS had 123 markers of the own fill: M2Fil.b 28, M3Fil.b 78,
M4Fil.b 7, M5Fil.b 7 and TM2Fil.b 3. ``fill_region`` without an origin
starts several pattern lattices inside one polygon and keeps no spacing
between them, so bars and blocks of two lattices met 0.03 to 0.35 um apart
(0.42 um is the rule on Metal2 to Metal5, 3.0 um on TopMetal2). Fill to
drawn metal, to the seal ring, to the pads and SRAMs, and across tile
borders was not at fault.

``flow/fill.py`` now lays each pattern on fixed lattices, one after the
other, each kept the fill spacing away from the blocks of the ones before.
On run D's unfilled GDS the new fill had no fill spacing fault in a check
with the deck's own settings, which had found the 123 old markers exactly,
and the kit's main tables and density passed (Metal2 at 37.94% of 35%
keeps the least margin). The kit's extra rules, which hold the fill spacing
rules, were not finished on that GDS, and run F's sign-off DRC is their
first full run.

7. Runs That Fit a Session
==========================

Each Makefile stage keeps a stamp of the sha256 of its database, scripts and
constraints (``scripts/stamp.sh``), and runs again only when one of them
changes in content or a stage before it runs. Every stage appends its start,
end, seconds and result to ``build/eolienne/stage_times.txt``. In a scratch
clone with stand-in tools, touching every input reran nothing, an edit of
``flow/repair.tcl`` reran 3_3 to 3_5 only, and a fresh clone with a copied
build folder reran nothing. Run F's times:

::

    5_eco_1           2026-12-24T17:53:11  2026-12-24T18:06:07      776  ok
    5_eco_2           2026-12-24T18:06:07  2026-12-24T18:12:26      379  ok
    5_eco_report      2026-12-24T18:29:48  2026-12-24T18:30:59       71  ok
    6_finish          2026-12-24T18:30:59  2026-12-24T18:46:17      918  ok

The first detailed route of run E took 37 minutes at 8 threads, its diode
rounds in run F 12 minutes, and run F's sign-off about an hour at 12
threads, of which DRC is the longest part.

8. Sign-off of Run F
====================

Run F's sign-off, from ``make signoff`` at a95126a with 12 threads, ended
as follows:

::

    SIGNOFF FAIL eolienne (not signed off): 22 passed; failed: grid, routing, ir, drc,
        slack; open: electrical
    FAIL  slack        63 of 64 items passed, 148 s
            fail pending/*: nothing fails under the pending row eolienne:slack: remove the row
    FAIL  ir           2 of 3 items passed, 604 s
            fail pending/*: nothing fails under the pending row eolienne:ir: remove the row
    FAIL  drc          3 of 4 items passed, 3553 s
            fail pending/*: nothing fails under the pending row eolienne:drc: remove the row
    OPEN  electrical   25 of 28 items passed, 144 s
            fail slew/func/slow_1p08V_125C: 2 pins over; worst u_core.u_dmem0.u_macro/A_BIST_ADDR[3]
            0.6463 ns (at most 0.5952), u_core.u_imem3.u_macro/A_BIST_ADDR[5] 0.6128 ns
    PASS  lvs          27 of 27 items passed, 1522 s
    PASS  gatesim      22 of 22 items passed, 369 s
    PASS  power        4 of 4 items passed, 469 s
    figures: ... power_mw=100.59 period_ns=7.142 setup_slack_ns=0.020574 hold_slack_ns=0.048858

The worst setup slack is +0.021 ns at slow in func and mbist, where the
flow's own extracted report of the same database had read +0.02 ns, and the
worst hold slack +0.049 ns at fast. Grid, routing, IR drop, DRC and slack
failed only on their own pending rows, under which nothing failed any more,
and those rows were removed. The kit's deck with its main and extra rules
found no marker outside the black boxes, so the new fill keeps its spacing;
the 763 pad-to-bond-pad markers inside them are not counted, as in run C.

The project's own scripts on the final database:

.. list-table:: Own checks of run F
   :header-rows: 1

   * - Check
     - Result
   * - ``scripts/check_clock.tcl``
     - PASS: core insertion 2.235 to 2.559 ns, skew 0.325 ns at slow; trunk
       1,915 um, 1,816 um on Metal5 and TopMetal1; no signal net on TopMetal1
   * - ``scripts/check_utilization.tcl``
     - PASS: 54.54% (53% within 2 points)
   * - ``scripts/check_em.py``
     - FAIL: 1.056 of the limit on two Metal1 pieces of one VSS follow-pin at
       (601.5, 1137.8) um, beside ``clkbuf_leaf_92_u_core.engine_clk_sw``
       (``sg13g2_buf_16``); every other layer and via 0.421 or less
   * - scan shift, X after reset, BIST netlist simulations
     - PASS: both chains shift; 6,618 reset nets and 2 reset ports known and
       no control output unknown for 2,000 cycles; BIST of all twelve SRAMs
       in 31,109 core cycles, and the stuck bit in ``u_acc1`` reported as
       SRAM 5

The current density miss is new with the tracking-window workload of
``runs/power_patterns.rst``. On run C's layout the same workload peaked at
0.931 on Metal1, and run F's placement put a 16-strength leaf buffer of the
engine clock on a rail segment whose other cells draw much of its current
too. Denser TopMetal1 straps over the core or a leaf cluster that keeps its
buffer away from the busiest rows would mend it; either needs a new
placement.

The mutant draw of run F differs from that of the mutant run at 32b5671,
because
the bench's workload changed, and one mutant survives it: mutant 23,
``u_alu.equal_2[9]`` stuck at 1 in the ALU's less-than tree. The processor
program now compares 0x000C0000 with 0x00030000 both ways (``sltu`` and
``slt``), so that the 4-bit group of bits 19:16 must take its upper pair.
The bench passed, and sign-off's mutants on that working tree caught the
same draw's 30 of 30 and 20 of 20, mutant 23 by ``test=processor``.

9. Run G
========

Run G is ``make signoff`` with 12 threads from a clean checkout of 803c89b,
started at 21:47. Its ECO stages ran again at later commits as their scripts
changed, each time from the first stage whose inputs had changed in content
(section 7), up to 7d69e9c; the stages before the ECO ran once, and their
inputs are the same in content at 7d69e9c. It carries three changes against
run F.

Supply grid. The TopMetal1 straps are 4 um wide every 60 um per net instead
of 6 um every 90 um, so each Metal1 follow-pin reaches a via stack of its
net every 60 um instead of 90 um, at the same share of TopMetal1 and of the
tracks that the via stacks take on Metal2 to Metal5. The vertical straps are
set off so that a 26 um gap between two of them is centred on the clk pad's
core-side pin, where the clock trunk runs down on TopMetal1 (``flow/grid.tcl``).
The worst Metal1 figures of run F lay on the drop tool's own current paths
across the cells' narrow pin shapes (0.20 to 0.26 um), which the check reads
at their width; on the 0.44 um rails themselves run F peaked at 0.662.

SRAM input edges. The net into ``u_dmem0`` ``A_BIST_ADDR[3]`` of run F was
routed at 2,090 um against a Steiner estimate that read 0.25 ns at the pin;
extracted, it read 0.65 ns. repair_design judges a net's buffering on its
Steiner tree, so it could not mend the BIST address nets that fan out over
several memory shelves. The global route stage now gives every SRAM input
that reads over 0.45 ns after its repairs a ``sg13g2_buf_4`` in front of the
pin, and each ECO round every one over 0.536 ns (``buffer_sram_inputs`` in
``flow/routing.tcl``). The buffers are made in the database, because
insert_buffer stopped with a floating point exception in the detailed
placer (``Opendp::pointOffMacro``), and after the repairs, which stop on
nets that they did not make (EST-0104). Run G's global route gave 7 SRAM
inputs a buffer, and its first detailed route left no SRAM pin over its
limit.

ECO rounds. Four faults of the ECO were met in run G and mended:

- Repair_timing strung rebuffer cells in chains: 19 single-load
  ``sg13g2_buf_2`` in a row cost 2.3 ns on the worst path after the first
  round (``u_cpu.mem_result[8]``), and 87 such cells stood in chains. Each
  round removes them before its repairs.
- From the second round on, repair_timing stopped on its first move with a
  segmentation fault in the global router's net state
  (``GlobalRouter::addDirtyNet`` under a pin swap and a resize,
  ``getPinGridPositions`` under rebuffering), with the database's guides
  kept, cleared, or set aside and put back. Started inside
  ``global_route -start_incremental``, resizing ran through and the
  incremental end routed the changed nets; rebuffering there stopped with
  RSZ-0074. The later rounds therefore only resize.
- With the guides cleared for good, the round's whole global route drew new
  guides for nets whose wires stay, and the detailed route ended at 331
  violations after 30 iterations where the same 988 touched nets had routed
  clean. The guides are kept.
- With 0.1 ns of setup margin the first round's repairs read met, and the
  routes then read -0.14 ns; at 0.3 ns they read -0.11 ns, and resizing in
  the second round found nothing, because the slowest stages of those paths
  are ``sg13g2_o21ai_1``, ``sg13g2_nand3_1`` and ``sg13g2_nand4_1`` cells,
  which have no larger size, driving 0.04 pF with edges of 0.32 to 0.64 ns.
  The third round (``flow/eco_drivers.tcl`` at 7d69e9c, later folded into
  ``flow/eco.tcl`` and ``flow/eco_edits.tcl``) puts a ``sg13g2_buf_8`` behind
  each such driver on a path within 0.1 ns of failing; it gave 13 drivers a
  buffer.

The flow's own figures of run G, at sign-off's capacitance of the slow
corner, are listed in the table below (``runs/runs.rst`` gives every
attempt).

.. list-table:: Setup and hold through run G
   :header-rows: 1

   * - Stage
     - Setup (ns)
     - TNS (ns)
     - Hold (ns)
   * - placement, estimated
     - 0.16
     - 0.00
     - -
   * - tree, estimated
     - 0.12
     - 0.00
     - 0.05
   * - global route before repair, estimated
     - -0.70
     - -27.51
     - -0.06
   * - global route after repair, estimated
     - -0.37
     - -2.52
     - 0.03
   * - first detailed route, extracted
     - -0.22
     - -0.62
     - -1.82 (shift)
   * - first ECO round, 0.3 ns margin, extracted
     - -0.11
     - -0.20
     - 0.04
   * - second ECO round, resizing, extracted
     - -0.11
     - -0.17
     - 0.05
   * - third ECO round, weak drivers, extracted
     - 0.16
     - 0.00
     - 0.05

The first detailed route took 41.5 minutes at 12 threads and ended at 0
violations; its antenna check found none. The first ECO round removed 87
chained rebuffer cells, put in 178 hold buffers and 2 SRAM input buffers and
touched 1,061 nets; the second resized 2 cells and touched 29 nets; the
third buffered 13 weak drivers and touched 131. The flow's extracted setup
after the third round is +0.16 ns, above the +0.05 ns asked of it, and its
extracted report shows no slew over a limit but the two tri-state pads
that face the board.

Sign-off of run G, from ``make signoff`` at 7d69e9c with 12 threads, ended
as follows:

::

    FAIL  electrical   28 of 29 items passed, 179 s
            fail pending/*: nothing fails under the pending row eolienne:electrical: remove the row
    PASS  slack        63 of 63 items passed, 181 s
    PASS  gatesim      22 of 22 items passed, 407 s
    PASS  routing      6 of 6 items passed, 541 s
    PASS  power        4 of 4 items passed, 620 s
    PASS  ir           2 of 2 items passed, 740 s
    PASS  lvs          27 of 27 items passed, 1731 s
    PASS  drc          3 of 3 items passed, 3529 s
    figures: ... power_mw=100.88 period_ns=7.142 setup_slack_ns=0.16411 hold_slack_ns=0.049886
    SIGNOFF FAIL eolienne (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

Electrical failed only on its own pending row, which is removed. Run alone
on run G's database without the row (``signoff run ... --only
electrical``), it passed 28 of 28 items; no SRAM pin is over its slew limit.
The worst setup slack is +0.164 ns and the worst hold slack +0.050 ns, where
the flow's extracted report had read +0.16 ns and +0.05 ns.

The own checks on run G's final database:

.. list-table:: Own checks of run G
   :header-rows: 1

   * - Check
     - Result
   * - ``scripts/check_clock.tcl``
     - FAIL: core insertion 2.303 to 2.671 ns, skew 0.368 ns at slow; trunk
       2,062 um, 1,917 um on Metal5 and TopMetal1; 7 nets on TopMetal1
       (``net22679``, ``clk_hbar_e``, ``net32540``, ``net29855``,
       ``core_scan_in[0]``, ``core_scan_in[1]``, ``core_test_mode``)
   * - ``scripts/check_utilization.tcl``
     - PASS: 54.59% (53% within 2 points)
   * - ``scripts/check_em.py``
     - FAIL as run by ``make signoff`` at 7d69e9c: 1.017 on one Metal1
       segment across a cell's pin shape, and one TopVia2 array unmatched;
       PASS at f132eea on the same tables: Metal1 0.745 on a rail, every
       other layer and via 0.409 or less (``doc/power_grid.rst``)
   * - scan shift, X after reset, BIST netlist simulations
     - PASS: both chains shift 3,818 cells; 6,618 reset nets and 2 reset
       ports known and no control output unknown for 2,000 cycles; BIST of
       all twelve SRAMs in 31,109 core cycles, and the stuck bit in
       ``u_acc1`` reported as SRAM 5

Each ECO round reroutes the nets that earlier routes left on TopMetal1, but
its own detailed route, which runs without the TopMetal1 blockage because
with it run E's diode rounds left hundreds of shorts over the memory
shelves, puts a few back: 8, 5 and 6 in run G's rounds, and 7 stayed in the
final database. The step ``flow/eco_lift.tcl`` (00eba8d) takes every net
but the trunk off TopMetal1 after the last round and routes them again with
TopMetal1 blocked outside the trunk's lane. On run G's third round it
routed the 7 nets with 0 violations at 3 threads, and extracted setup stayed
at +0.16 ns with hold at +0.04 ns; its one diode round, run without the
blockage, put ``clk_hbar_e`` back on TopMetal1 (the clock check on its
database: that one net). Routing that diode round under the blockage too
(3cbd12d) ended its detailed route with 24 Metal5 shorts after the
stubborn-tile iterations, as run E's blocked diode rounds had, and was
reverted (513a838), so the flow holds 00eba8d's step. It has not run to
sign-off, and ``clk_hbar_e`` stays open: a diode for it placed before the
lift's route, or a route of the H-tree nets under their own layer range,
are the next attempts.

Run H checks the refactoring of 8e30461, which moved the TopMetal1 wire test
of the ECO rounds and the lift step into one procedure and calls the weak
driver buffers from eco.tcl's third round instead of a wrapper script. From
run G's first detailed route, with 12 threads, its three ECO rounds wrote
databases byte for byte equal to run G's (same md5 sums), and its lift step
took the same 7 nets off TopMetal1, routed with 0 violations and one diode
round, and left ``clk_hbar_e`` on TopMetal1 as at 00eba8d; the extracted
report read +0.16 ns setup and +0.04 ns hold. Run H stopped at the ECO
report; it ran no finish stage and no sign-off.

10. Run I
=========

Run I is ``make signoff`` with 12 threads from a clean checkout of b133426,
started at 04:31. Three commits were pulled into its checkout while it ran,
each before the first stage that reads what it changed: fc63371 and 6cdfa25
(the lift step in passes, and a second lift step after the second ECO round)
before the first ECO round started, and efab628 (the empty pending list)
before sign-off. The first make stopped on its third ECO round, whose
script at 6cdfa25 reads the new lift step's database, which that make's
Makefile, read at the start, did not know; make was started again at 6cdfa25
and took up from the second round's database by its content stamps
(section 7). The stages up to the second ECO round wrote databases byte for
byte equal to run G's (same md5 sums of ``5_route.odb``, ``5_eco_1.odb`` and
``5_eco_2.odb``), since their inputs are the same in content.

Cause of the last TopMetal1 net. ``clk_hbar_e``, the east branch of the
H-tree, is a clock net, which the ECO rounds do not lift (they take only
signal nets off TopMetal1, and leave the tree as it was built). It reached
TopMetal1 in a diode round of the first detailed route, which runs without
the TopMetal1 blockage. The lift step of run G's record took it off, but its
own diode round then put a diode on it and its reroute, again without the
blockage, went back to TopMetal1.

Fix. The lift step (``flow/eco_lift.tcl``) runs in passes, each in a session
of its own on the database of the pass before it, until a pass finds no net
but the trunk on TopMetal1 (at most three); a second pass routes the net
again under the blockage with its diode in place. On run H's lift database a
second pass at 3 threads routed ``clk_hbar_e`` on Metal5 with 0 violations
and no antenna violation, and the clock check passed. Its extracted report,
however, read hold -0.05 ns at ``u_ctx`` ``A_DIN[63]`` at the fast corner
(+0.04 ns before) and 0.61 ns at ``u_imem3`` ``A_BIST_ADDR[3]`` against
0.595 ns: routed on Metal5, the east branch of the tree is later, and the
ECO rounds had repaired against the TopMetal1 route. The step therefore also
runs after the second ECO round, so that the third round times and repairs
the tree as it is finally routed, and again after the third round for the
signal nets that its route puts on TopMetal1.

Before run I reached its ECO, the lift step as it runs after the second
round was tried at 3 threads on run H's second-round database, which equals
run G's: it took the same 7 nets off TopMetal1, routed them with 0
violations and needed no diode round, and a second pass found no net left.
A third round on that database at 3 threads was stopped by hand in its
diode round once run I's own third round had ended, and gave no figure.

Run I's ECO stages are listed in the table below.

.. list-table:: ECO stages of run I
   :header-rows: 1

   * - Stage
     - What it did
     - Extracted setup / hold after (ns)
     - Time (s)
   * - first and second rounds
     - as run G (87 chained rebuffer cells removed, 178 and 2 hold
       buffers, 1,061 and 29 nets touched)
     - -0.11 / +0.05
     - 697, 650
   * - lift after the second round
     - 7 nets (``net22679``, ``clk_hbar_e``, ``net32540``, ``net29855``,
       ``core_scan_in[0]``, ``core_scan_in[1]``, ``core_test_mode``) routed
       under the blockage with 0 violations, no antenna violation, one pass
     - -0.11 / -0.02 (TNS -0.18)
     - 241
   * - third round
     - 18 hold buffers, ``u_imem3`` ``A_BIST_ADDR[3]`` (0.602 ns) given a
       buffer, 13 weak drivers buffered, 307 nets touched; 0 violations,
       one diode round (3 diodes)
     - (timed after the lift below)
     - 591
   * - lift after the third round
     - 1 net (``net29895``) under the blockage, 0 violations, one pass
     - +0.16 / +0.04, TNS 0.00
     - 205

The extracted report after the last lift shows no slew over a limit but the
two tri-state pads that face the board (``[[timing.macro_pin]]``). The
finish stage took 750 s and the views 70 s.

Sign-off of run I, from ``make signoff`` at efab628 with 12 threads, ended
as follows (excerpt):

::

    PASS  electrical   28 of 28 items passed, 110 s
    PASS  slack        63 of 63 items passed, 113 s
    PASS  gatesim      22 of 22 items passed, 339 s
    PASS  power        4 of 4 items passed, 450 s
    PASS  routing      6 of 6 items passed, 452 s
    PASS  ir           2 of 2 items passed, 537 s
    PASS  lvs          27 of 27 items passed, 1351 s
    PASS  drc          3 of 3 items passed, 3030 s
    figures: ... power_mw=100.91 period_ns=7.142 setup_slack_ns=0.16443 hold_slack_ns=0.044109
    SIGNOFF PASS eolienne: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The worst setup slack is +0.164 ns and the worst hold slack +0.044 ns, where
the flow's extracted report had read +0.16 ns and +0.04 ns. The run wrote
``runs/signoff.csv``.

The release run, ``signoff run signoff/eolienne.toml --release`` with 12
threads on run I's build folder, from the project's checkout at 9e6890f
(the README and this record had edits not yet committed), compared the lock
and run I's recorded figures as well and ended with ``SIGNOFF PASS eolienne:
30 passed; not applicable: frozen, rebuilt, levels, faults``. Its DRC took
1,199 s and its LVS 1,327 s.

The own checks on run I's final database, as ``make signoff`` ran them
after sign-off:

.. list-table:: Own checks of run I
   :header-rows: 1

   * - Check
     - Result
   * - ``scripts/check_clock.tcl``
     - PASS: core insertion 2.372 to 2.691 ns, skew 0.319 ns at slow
       (1.591 to 1.789 ns typical, 1.128 to 1.297 ns fast); trunk 2,062 um,
       1,917 um on Metal5 and TopMetal1 at the trunk rule; no net but the
       trunk on TopMetal1
   * - ``scripts/check_utilization.tcl``
     - PASS: 54.59% (53% within 2 points), 71,563 standard cells of
       1,134,122 um2 and 12 macros of 865,272 um2 in 3,662,247 um2
   * - ``scripts/check_em.py``
     - PASS: Metal1 0.746 on a rail, every other layer and via 0.409 or
       less (``doc/power_grid.rst``)
   * - scan shift simulation
     - PASS: both chains shift 3,818 cells, 8,700 shift cycles at 50 ns
   * - four-state reset simulation
     - PASS: 6,618 reset nets and 2 reset ports known, 2,000 cycles with
       111 netlist pins and 3 outputs checked
   * - BIST netlist simulation
     - PASS: all twelve SRAMs pass in 31,109 core cycles; with the faulty
       memory model in ``u_acc1``, SRAM 5 is reported (excerpts below)

The four-state reset simulation was also run on run I's final netlist with
each reset pad held unknown for the whole run (``RESET_X``), and failed both
times, as it must:

::

    RESET_X=rst_n   RESET PINS FAIL: 603 unknown values on 3 reset nets and ports
                    X AFTER RESET FAIL: 102000 unknown values on 51 pins
    RESET_X=trst_n  RESET PINS FAIL: 3214 unknown values on 16 reset nets and ports
                    X AFTER RESET FAIL: 107660 unknown values on 54 pins

The BIST simulation runs the final netlist through the TAP at 140 MHz with
``fe_clk`` running and host traffic over SPI (``scripts/bist_netlist_sim.sh``).
Its result on the good memories:

::

    MBIST status 10000001: done 1 fail 0 index 0 busy 0 after 227.8 us
    13 host transfers, 12 of them saw STATUS.bist_active, from 18.9 to 226.2 us
    BIST NETLIST PASS
    Index  SRAM         BIST_EN cycles  Cycles  Writes  Reads  Errors  Guard TAP   Expected  Result
    0      u_sb_l1      12122 to 14698    2576    1280   1280       0      0 pass  pass      PASS
    1      u_sb_l2      14714 to 17290    2576    1280   1280       0      0 pass  pass      PASS
    2      u_sb_l5      17306 to 19882    2576    1280   1280       0      0 pass  pass      PASS
    3      u_ctx        19898 to 22474    2576    1280   1280       0      0 pass  pass      PASS
    4      u_acc0       22490 to 25066    2576    1280   1280       0      0 pass  pass      PASS
    5      u_acc1       25082 to 27658    2576    1280   1280       0      0 pass  pass      PASS
    6      u_imem0      27674 to 30250    2576    1280   1280       0      0 pass  pass      PASS
    7      u_imem1      30266 to 32842    2576    1280   1280       0      0 pass  pass      PASS
    8      u_imem2      32858 to 35434    2576    1280   1280       0      0 pass  pass      PASS
    9      u_imem3      35450 to 38026    2576    1280   1280       0      0 pass  pass      PASS
    10     u_dmem0      38042 to 40618    2576    1280   1280       0      0 pass  pass      PASS
    11     u_dmem1      40634 to 43210    2576    1280   1280       0      0 pass  pass      PASS
    BIST run of 31109 core cycles (222.2 us) from Update-IR to the last BIST_EN fall, 31088 of them from the first BIST_EN rise

and with the project's faulty memory model standing in for ``u_acc1``, a run
that must report SRAM 5:

::

    BIST READ u_acc1 word 5a read ffffffdfffffffff, written ffffffffffffffff at cycle 26040
    BIST READ u_acc1 word 5a read ffffffdfffffffff, written ffffffffffffffff at cycle 27214
    MBIST status 10010111: done 1 fail 1 index 5 busy 0 after 227.8 us
    BIST NETLIST FAIL: SRAM 5 (u_acc1) failed
    Index  SRAM         BIST_EN cycles  Cycles  Writes  Reads  Errors  Guard TAP   Expected  Result
    0      u_sb_l1      12122 to 14698    2576    1280   1280       0      0 pass  pass      PASS
    1      u_sb_l2      14714 to 17290    2576    1280   1280       0      0 pass  pass      PASS
    2      u_sb_l5      17306 to 19882    2576    1280   1280       0      0 pass  pass      PASS
    3      u_ctx        19898 to 22474    2576    1280   1280       0      0 pass  pass      PASS
    4      u_acc0       22490 to 25066    2576    1280   1280       0      0 pass  pass      PASS
    5      u_acc1       25082 to 27658    2576    1280   1280       2      0 fail  fail      PASS
    6      u_imem0      27674 to 30250    2576    1280   1280       0      0 -     pass      PASS
    7      u_imem1      30266 to 32842    2576    1280   1280       0      0 -     pass      PASS
    8      u_imem2      32858 to 35434    2576    1280   1280       0      0 -     pass      PASS
    9      u_imem3      35450 to 38026    2576    1280   1280       0      0 -     pass      PASS
    10     u_dmem0      38042 to 40618    2576    1280   1280       0      0 -     pass      PASS
    11     u_dmem1      40634 to 43210    2576    1280   1280       0      0 -     pass      PASS
    BIST run of 31109 core cycles (222.2 us) from Update-IR to the last BIST_EN fall, 31088 of them from the first BIST_EN rise
