.. ============================================================================
.. release_1_3.rst  Runs of release 1.3
.. ============================================================================

=======================
Release 1.3: Runs
=======================

1. RTL and Bench
================

The loss monitor and release 1.2's patched bench moved into ``rtl/`` and
``tb/`` unchanged (2463b3f), and the twelve bench runs passed with block
3,139 and switch 2 cycles. The BIST start was mended in
``rtl/channel_sequencer.sv`` (195830d). Synthesis of the mended RTL by Yosys
alone (``synth -flatten``) gave 46,100 cells against 46,151, with one flip-flop
more, because the sequencer's state register is recoded one-hot. Sign-off's
bench, mutants and coverage on the mended RTL with release 1.2's bench, each
with its own output folder:

.. code-block:: text

    PASS  bench        17 of 17 items passed
    mutants: all 30 of 30 (100%), control 19 of 20 (95%)
    coverage: lines 97.98% (2,473 of 2,524), branches 95.02% (973 of 1,024)

The BIST runs of the new bench (3724da9) were written from the interface
specification's section 7 and run against both RTLs. On release 1.2's RTL
the bench ended ``BENCH FAIL (13 failed checks)``, the first failure of each
case being listed below. On release 1.3's RTL it passed, every measured edge
equal to the expected one, and mutants stayed at 30 of 30 and 19 of 20 (the
dump writer's listed survivor). No mutant fell in the new state.

.. code-block:: text

    fe_clk stopped for good, second run: the run did not end:
        BIST_RESULT 0x00000040 after edge S + 41268, expected done after S + 31111
    fe_clk stopped in mid-release, two edges: the run did not end: BIST_RESULT 0x00000040 ...
    fe_clk stopping in mid-run, release waiting: irq high after edge S + 39332,
        expected after S + 39307 to S + 39307
    fe_clk restored in mid-run: done after an edge from S + 35736 to S + 36321,
        expected S + 31112 to S + 31112

The bench's run ``bist_resets`` took 4.7 s where it had taken 0.8 s, and the
whole bench check 98 s.

2. First Placement with Spares
==============================

Run SA built the flow of 9d7f472 (with release 1.2's RTL before the BIST
mend) to global route at 4 threads in a scratch folder. The spare stage
placed 29 groups of 409 cells (4,795.5 um2). The clusters of tiles 2_1, 3_1
and 4_1 stand 42 um from their tile's centre, and those of tiles 3_3 and 4_3
97.5 um, because those centres fall in macros. Both chains hold 3,896
registers, 16 of them spare, and the floorplan check passed.

Utilization from ``scripts/check_utilization.tcl`` on each stage is listed
in the table below beside release 1.2's base build (run X).

.. list-table:: Utilization by stage
   :header-rows: 1

   * - Stage
     - Run SA
     - Run X
   * - power grid
     - 49.58%
     - 49.41%
   * - detailed placement
     - 52.65%
     - 52.24%
   * - clock tree
     - 54.44%
     - 54.08%
   * - global route
     - 54.59%
     - 54.31%
   * - final
     - not built
     - 54.70%

The spares take 0.13 points. The RTL took 0.17 points more at the floorplan
against the plan's estimate of 0.05: ABC mapped the flat design anew and
chose larger drives for the same function (161 more ``nand2_2`` and 90 more
``a21oi_2`` in the floorplan's netlist). The floorplan held 5,935 um2 more
than run X's, of which the monitor's 18 flip-flops take 882 um2. If the later stages add
what they added in run X, the final layout reads about 54.98%, inside
53% +- 2 by 0.02 points.

Sign-off on the detailed placement (``--early``) passed exceptions,
constrained and sdc. With the placed database standing in for the final one,
size, structure, crossings, equivalence and rtl passed, and structure flagged
no spare, so no tied spare is listed in the configuration. The timing checks
need routed nets and did not run there. The spare flip-flops' clock arrival
after the tree was 3.131 to 3.282 ns at the slow corner, inside the core
registers' 2.425 to 3.716 ns on placement estimates, and global route left
no overflow with setup +0.15 ns and hold -0.01 ns after its repairs (run X:
-0.34 and -0.00 ns).

Hold repair stopped on a dont-touch spare flip-flop when it was tried on
run X's clock tree database with 20 registers held::

    [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
    [ERROR RSZ-3009] insert_buffer failed on drvr_pin
        'u_core.u_datapath.u_tap_select.select_current\[271\]$_DFF_P_/Q'

so the spare flip-flops are freed while hold repair runs.

3. Placement Repairs Kept or Virtual
====================================

The final layout's largest group of added cells is the global placer's own:
7,961 buffers named ``place`` (85,700 um2, 2.3 points of utilization) in run
X, most of them from its first timing-driven repair, made at an overflow of
0.63. Run SA's placement log reads::

    [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
    [INFO GPL-0107] Timing-driven: repair_design delta area: 70533.484 um^2 (+6.86%)
    [INFO GPL-1013] Total timing-driven delta area: 84569.27 (+8.22%)

and run X's 71,674 and 80,465 um2.

They buffer 3,749 nets, none with more than 223 of them. Run SB made the
placer's repairs virtual (``-keep_resize_below_overflow 0.0``), so that only
the repair stage after placement would buffer. That stage then inserted
10,742 buffers in 2,689 nets, where it had inserted 1,633 in 220, and the
detailed placement read 53.67% against run SA's 52.65%. Run SC kept only
the placer's second repair (``-keep_resize_below_overflow 0.3``), made at an
overflow of 0.195 on a spread placement; that repair alone added
105,702 um2, and the detailed placement read 52.97% against 52.62% for the
same commit with both repairs kept (run Y). Buffering on a heaped placement
reads the wires short, so it buffers least. The placer's repairs were kept
as they are, and runs SB and SC were stopped in their clock tree stages.

.. list-table:: Placer repairs and utilization after detailed placement
   :header-rows: 1

   * - Run
     - Placer repairs kept
     - Placer's added area
     - Repair stage's buffers
     - Utilization
   * - SA
     - both
     - 84,569 um2
     - 1,633 in 220 nets
     - 52.65%
   * - Y
     - both
     - 89,369 um2
     - 1,604 in 191 nets
     - 52.62%
   * - SB
     - none
     - 0
     - 10,742 in 2,689 nets
     - 53.67%
   * - SC
     - the second
     - 105,702 um2
     - 1,819 in 314 nets
     - 52.97%

4. Repeatable Base Layers
=========================

Run T and run X built release 1.1's flow at 12 threads from two checkouts.
Their stage databases were byte-equal up to detailed placement, and the
clock tree stage's database differed, although its log differed only in
the order of two lines::

    clknet_0_core_tck level 0: 2 buffers

among the ``clknet_0_u_core.u_dump.dump_clk_nw_*`` lines. A dump of both
databases found all 72,185 instances at equal places, and only the names of
six fanout buffers (``clk_fanout_{0,1,2}_0_{0,1}_buf``) and their nine nets
exchanged. The clock tree script buffers every clock net with more than
eight loads in the order of ``lsort -unique`` over the nets, and Tcl sorts
the handles as strings (``_4037f24e8b550000_p_odb__dbNet``), which SWIG
writes from the object's address, low byte first. The order therefore
follows the heap.

The stage cut at that loop, run 24 times at 1 thread with address
randomization on, gave three different databases (18, 5 and 1 times), each
with its own order of the five nets. With randomization off (``setarch
-R``), 12 runs gave two databases, split exactly where the build folder's
path grew by one character (``run9`` to ``run10``): the path reaches the
result through the heap, not through any file, so switching randomization
off pins nothing. Sorted by net name (7af8905), 24 runs with randomization
on gave one database.

With the pin, each later stage was run again from run X's input database at
other thread counts and compared with run X's output (12 threads), as
listed in the table below.

.. list-table:: Stages repeated from run X's inputs with the pin
   :header-rows: 1

   * - Stage
     - Threads
     - Output against run X's
   * - clock tree, twice
     - 2
     - byte-equal, both
   * - global route, twice
     - 2
     - byte-equal, both, logs equal
   * - detailed route with its diode rounds
     - 3
     - byte-equal, every violation count of the log equal
   * - detailed route, first 0th iteration, twice
     - 4
     - equal violation counts and wire length (40,177, 3,958,765 um)
   * - ECO round 1
     - 1
     - byte-equal
   * - ECO round 2 (its clock balance plan at a fixed 4 threads)
     - 4
     - byte-equal, the same plan of 309 buffers
   * - lift step after round 2
     - 3
     - byte-equal, the same 9 nets lifted
   * - ECO round 3
     - 2
     - byte-equal
   * - lift step after round 3
     - 1
     - byte-equal
   * - ECO report
     - 1
     - byte-equal, log equal
   * - finish, with the fill step's dates left out
     - 1
     - final database, DEF and netlist byte-equal; GDS equal with dates blanked

Run X's database after its clock tree equals the pinned flow's, because
its address order happened to equal name order, so run X is what the pinned
flow gives. The clock tree and global route stages were run twice, each
later stage once, each from the same bytes as run X's. The seal ring and the unfilled GDS, intermediates of the
finish stage, differ only in their date records, and the trunk check's
SPEF only in its date line, so none of them reaches the base layers. The fill step (``flow/fill.py``) run twice on run T's unfilled
GDS wrote files that differed in 1,920 bytes, all in the date fields of the
480 library and cell records; with dates left out of the GDS (6b099a2) two
runs wrote equal files.

5. Runs Y and Y2
================

Runs Y and Y2 built bf9d316 side by side from two clean checkouts at 6
threads each, started at 17:37: run Y with ``make signoff NUM_CORES=6``,
run Y2 with ``make views NUM_CORES=6``. Both placed 409 spares and
stitched chains of 3,897 and 3,896 registers. Their stage databases were
byte-equal at every stage compared (grid, global placement, spares,
detailed placement, clock tree, global route, detailed route with its
extracted parasitics, the ECO rounds and the ECO report's database). Their
synthesized netlists differ only in the source paths of Yosys's
attributes.

The stage times of run Y, on a machine that also ran run Y2 and other
builds, are listed in the table below.

.. list-table:: Run Y's stage times at 6 threads
   :header-rows: 1

   * - Stages
     - Time
   * - synthesis to detailed placement
     - 11 min
   * - clock tree and global route
     - 13 min
   * - detailed route with its diode rounds
     - 72 min
   * - ECO rounds and lift steps
     - 110 min

In each ECO round the trunk check found ``clk_trunk`` open after the
round's route (FLW-0071 and FLW-0074), the trunk was routed alone with no
antenna violation, and the check then passed, as in release 1.1's runs.
Each round and the report took its parasitics from the stage before it::

    parasitics of build/eolienne/5_eco_2_lift.odb taken from build/eolienne/5_eco_2_lift.spef

The flow's figures after each stage are listed in the table below beside
run X's. Utilization is ``scripts/check_utilization.tcl`` on the stage's
database.

.. list-table:: Run Y against run X by stage
   :header-rows: 1

   * - Stage
     - Run Y utilization
     - Run X utilization
     - Run Y setup, hold (ns)
   * - detailed placement
     - 52.62%
     - 52.24%
     - -
   * - clock tree
     - 54.44%
     - 54.08%
     - -
   * - global route
     - 54.69%
     - 54.31%
     - -
   * - detailed route
     - 54.71%
     - 54.32%
     - -0.49, -2.32 before the first round's repair
   * - ECO round 1
     - 54.75%
     - 54.39%
     - -0.17, +0.05 before round 2's repair
   * - ECO round 2
     - 54.99%
     - 54.68%
     - -0.07, -0.01 before round 3's repair
   * - ECO round 3
     - 55.02%
     - 54.70%
     - +0.02, +0.04 in the ECO report

Run Y misses two targets, so it is not a release candidate, and its
flow report flags a third item:

- The ECO report's extracted setup is +0.02 ns against the flow's +0.05 ns
  (run X +0.15 ns), on the processor's ``mem_result`` paths, which round 3's
  resizing could not mend (RSZ-0062). Sign-off's slack check passed, with
  a worst setup of +0.024 ns at the slow corner and a worst hold of
  +0.042 ns at the fast corner (``worst max 0.023742``, ``worst min
  0.041660`` in its functional-mode timing tables).
- The flow's report counts 9 pins on ``fanout34850/X`` against the limit
  of 8: four loads and five antenna diodes that the diode rounds put on its
  net. Sign-off's electrical check passed it (28 of 28 items).
- Utilization reads 55.02% after round 3, over 53% +- 2 by 0.02 points.
  Against run X, the global placer's own buffers took 95,866 um2 where they
  had taken 86,429 (the placer's timing-driven repairs added 89,369 um2
  against 80,465), the spares 4,796 um2 and the synthesis 5,935 um2 more.
  Round 2's clock balance took 224 buffers (5,657 um2) and its hold repair
  168.

The own checks of run Y's ``make`` were those of bf9d316, which had no
capture or digest check yet, so both were run afterwards with the head's
scripts on run Y's build. The capture check's first run did not build,
because the reference's spare registers ended with a comma::

    %Error: .../capture/reference.v:655744:24: Mixing positional and .*/named
        instantiation connection (IEEE 1800-2023 23.3.2)
        .SCE(core_scan_en),);

once for each of the 16 spare registers, the first netlist with spares that
the check met. With that line mended, the check passed on run Y's netlist
(7,793 registers on the chains, 7,777 matched by name and 16 spare, 72,161
register changes in 32 captures, 327 s) and failed on each bad input: the
swapped hop with 17 register differences, the changed gate and the inverted
SRAM read bit with 32 each. Run Y2's final database passed the digest
comparison against run Y's committed digest, and a copy of run Y's with one
filler moved failed it, naming ``FILLER_0_3223``.

Run Y's sign-off ran at 6 threads from 21:18 and was stopped at the end of
the session, with DRC still running. Before that it had passed lock,
design, size, structure, placement, antenna, crossings, grid, equivalence,
bench, parasitics, electrical, slack, corners, routing, coverage,
constrained, clocks, exceptions, SDC, power, macros, LVS, gate simulation,
IR drop, RTL and mutants. Its power table sums to 61.95 mW on the words
pattern, and the drop reads 0.23% on VDD and 0.18% on VSS.
``scripts/check_em.py`` on those current tables passed with a worst of
0.426 of the derated limit on a Metal1 VSS rail.

6. Area and Setup Recovered at Their Causes
===========================================

Run Y's final database was read cell by cell against run X's, by instance
name prefix and master (a scratch script over ``6_final.odb``). The table
below lists the groups that differ; logic, flip-flops and macros hold the
rest (419,489, 498,009 and 865,272 um2 in run Y).

.. list-table:: Run Y's final cell area by group against run X's
   :header-rows: 1

   * - Group
     - Run Y
     - Run X
   * - global placer's buffers (``place*``)
     - 8,654 cells, 95,871 um2
     - 7,961 cells, 86,429 um2
   * - tree builder's buffers (``clkbuf*``), all ``sg13g2_buf_8``
     - 1,897, 44,745 um2
     - 1,998, 47,127 um2
   * - own clock cells (``clk_*``: trunk, H-tree, delay chains, balance)
     - 417, 8,624 um2
     - 470, 10,179 um2
   * - hold delay cells (``hold*``)
     - 1,482, 24,200 um2
     - 1,447, 23,627 um2
   * - spares
     - 409, 4,795 um2
     - none
   * - utilization
     - 55.02%
     - 54.70%

The tree builder's buffers are 798 leaves and 1,099 buffers above them.
The leaves drive two to eight sinks (299 of them eight) within the 60 um
cluster diameter; on run Y's extracted routes a leaf with six sinks drove
0.037 pF with a 0.05 ns edge at the slow corner. ``flow/cts.tcl`` now
clusters with ``sg13g2_buf_4`` (14.5 um2 against 23.6 um2), which saves
7,200 um2 on 798 leaves (0.20 points) and leaves the levels above as they
were (fbca255).

Of run Y's 1,475 hold cells, 980 came from the clock tree stage's repair on
placement estimates, and the rest from global route and the three ECO
rounds. After round 2's balance, which moved branches by up to 0.5 ns, the
tree is as finally routed only from the lift step after round 2, and there
many cells were no longer needed. Each delay cell of run Y's lift database
was timed in all four scenes by the worst hold path through its output
(a scratch script, 201 s): 358 of 1,412 had more hold slack than their own
delay plus 0.05 ns in every scene, 303 with 0.08 ns. The final database's
1,475 hold cells stood in front of scan inputs (403 cells), SRAM data,
address and BIST inputs (540), register data inputs (42) and logic ahead
of registers (471), by the first loads of each chain. The three cells in
front of ``u_sb_l2``'s ``A_DIN[21]`` held 0.35 ns over the SRAM's 0.36 ns
hold time at the fast corner.

Run Y's worst setup path, ``wb_value[1]`` to ``mem_result[22]`` in the
processor, was launched from the south-west quadrant at 3.172 ns and
captured in quadrant e1 at 2.865 ns with the early derate: 0.31 ns of the
clock against the path, while the paths that the ``mem_result`` registers
launch had 0.28 to 0.65 ns to spare. Resizing in round 3 could not mend it
(RSZ-0062), since its slowest stages are gates of the smallest and only
size.

The last round (``flow/eco_last.tcl``, 6618ec7) now does two things before
its repairs, both on the tree as finally routed:

- Each capture register of a path under 0.15 ns, whose launched paths keep
  0.15 ns or at least 0.05 ns more than its own slack after the step, takes
  a ``sg13g2_buf_2`` in front of its clock pin (0.10 ns at the slow corner
  with one sink), while its clock stays within 0.05 ns of the clock's latest
  sink and 0.55 ns of its earliest. The plan is made in a session of the
  functional mode's slow corner alone, in up to three passes, each on the
  timing after the buffers before it.
- Each hold delay cell whose worst hold path keeps 0.08 ns in every scene
  once its own delay is taken off comes out, one at a time on the timing
  after the removals before it, its loads moved onto its input net. The
  round's hold repair at 0.05 ns follows.

Both were run as round 3 on copies of run Y's lift database in scratch
folders at 4 threads, each followed by the lift step and the ECO report:

.. list-table:: Round 3 on run Y's lift database
   :header-rows: 1

   * - Run
     - Register clock buffers
     - Hold cells out, then in
     - Flow's extracted setup, hold
     - Utilization
   * - Y (as built)
     - none
     - 0, 70
     - +0.02, +0.04 ns
     - 55.02%
   * - Y3, one pass of the register plan
     - 13 (eight ``mem_result`` bits, four multiplier rows)
     - 214 (3,494.5 um2), 71
     - +0.12, +0.04 ns
     - 54.93%
   * - Y4, three passes (6618ec7)
     - 19 (13, 1 and 5 by pass)
     - 214, 71
     - +0.11, +0.04 ns
     - 54.93%

In run Y4 the worst setup path stayed at ``mem_result[22]``, delayed in the
first pass, and its round's resizing started from +0.018 ns on estimates,
against -0.067 ns in run Y's round 3.

7. Run Z
========

Run Z built 6618ec7 from a clean checkout with an empty build folder at 8
threads: ``make route`` of fbca255 (the leaf change) from 22:49, and, once
the last round's edits were committed, ``make views`` of 6618ec7 in the
same folder from 00:09. The stages up to the detailed route have the same
inputs in both commits, so the build is that of 6618ec7, stamp by stamp.
CI ran beside it on a clean checkout of 6618ec7 and passed in 42 minutes
(00:19 to 01:01).

.. list-table:: Run Z's stage times at 8 threads
   :header-rows: 1

   * - Stages
     - Time
   * - synthesis to detailed placement
     - 6 min 33 s
   * - clock tree and global route
     - 11 min 3 s
   * - detailed route with its diode rounds
     - 61 min 39 s
   * - ECO rounds 1 and 2 and the lift step
     - 53 min 16 s
   * - ECO round 3, the lift step and the report
     - 11 min 56 s
   * - finish and views
     - 19 min 25 s
   * - in all, 22:49:44 to 01:34:08
     - 2 h 44 min

Against run Y, the clock tree stage read 54.23% (54.44%) and global route
54.46% (54.69%) with setup -0.46 ns (-0.54 ns) after its repairs. Round 2's
balance took 186 buffers on 82 branches (run Y: 224 on 89), from a core
clock spread of 0.665 ns (0.826 ns). Round 3's plan gave eight registers a
clock buffer in two passes (seven ``mem_result`` and multiplier bits, then
one), and 227 of 1,353 hold delay cells came out (3,706.8 um2) before the
round's hold repair put in 47.

.. list-table:: Run Z's final figures
   :header-rows: 1

   * - Figure
     - Target
     - Run Z
     - Run Y
   * - flow's extracted setup, hold
     - +0.05 ns, met
     - +0.11 ns (``u_multiplier.stage_rows[2][34]``), +0.05 ns
     - +0.02, +0.04 ns
   * - sign-off setup (slow), hold (fast), every mode
     - met
     - +0.114 ns, +0.045 ns
     - +0.024, +0.042 ns
   * - utilization (``scripts/check_utilization.tcl``)
     - 53% +- 2
     - 54.66%
     - 55.02%
   * - hold delay cells
     - -
     - 1,174, 19,169 um2
     - 1,482, 24,200 um2
   * - tree builder's buffers
     - -
     - 1,897, 37,505 um2
     - 1,897, 44,745 um2
   * - core clock, slow (``scripts/check_clock.tcl``)
     - 3.5 ns, skew 0.6 ns
     - 2.731 to 3.213 ns, 0.482 ns (typical 0.301, fast 0.214)
     - 2.763 to 3.279 ns, 0.516 ns
   * - sample and TCK clocks, slow
     - skew 0.6 ns
     - 0.533 ns, 0.331 ns
     - 0.453, 0.330 ns
   * - trunk
     - Metal5 and TopMetal1
     - 2,100 um, 1,930 um on those layers
     - 2,103, 1,931 um
   * - power, sum of sign-off's instance table
     - at most 80 mW
     - 57.62 mW
     - 61.95 mW

The flow's report still counts antenna diodes as fanout: four diodes on
the H-tree net ``clk_hbar_e`` give its buffer 12 pins against 8. Sign-off's
electrical check passed, noting that antenna diodes count as capacitance
and not as fanout.

The clock tree stage from run Z's detailed placement and round 3 from its
lift database were run again at 3 threads in scratch folders from the same
commit; both databases were byte-equal to run Z's (sha256 ``f1b8daa2...``
and ``2ee7349e...``).

Run Z's own checks, started beside its sign-off with ``make -k
check-layout``: clock, utilization, spares, scan shift (85 s), scan capture
(429 s; its three bad inputs failed with 17, 32 and 32 register
differences), four-state reset and the BIST netlist simulation (31,109
core cycles) passed, and the digest fault failed as it must. The digest
comparison failed against run Y's committed digest, as a changed flow
must; run Z's digest, ``45923dc6...`` over 197,143 instances, is committed
as ``signoff/base_layers.sha256``, and run Z's final database passes
against it.

Run Z's sign-off (``signoff run signoff/eolienne.toml -D build=build/eolienne
-j 10``, without ``--record``, from 01:34, beside the own checks) ended
``SIGNOFF FAIL eolienne (not signed off): 28 passed; failed: drc, record``.
Both failures are bookkeeping, not the layout:

- ``drc`` (3,494 s): the main and extra rules passed (the kit's 763
  pad-to-bond-pad markers inside black boxes not counted); its fourth item
  failed because ``signoff/pending`` still held the row ``eolienne:drc``
  from run Y's unfinished DRC: "nothing fails under the pending row
  eolienne:drc: remove the row". The row is removed.
- ``record``: three figures moved from run X's recorded row beyond their
  tolerance, as the changed flow moves them: power 57.624 mW against
  62.401 mW, wire length 4.064e6 um against 3.955e6 um, and excepted
  endpoints 4,022 against 4,056. The release run records its figures with
  ``--record``.

Every other check passed: lock, design, size, structure, placement, bench
(17 of 17), grid, equivalence, antenna, parasitics, electrical (28 of 28),
corners, slack (60 of 60), crossings, constrained, clocks, exceptions, SDC,
gate simulation, routing, macros, coverage (97.98% lines, 95.02%
branches), power, mutants (30 of 30, 19 of 20 in control), IR drop, RTL,
LVS (1,833 s) and goals. Its figures:

- setup +0.114 ns at the slow corner (``multiplicand_select[1]`` to
  ``u_multiplier.stage_rows[2][34]``), hold +0.045 ns at the fast corner
  (``u_collar`` of ``g_collar[1]``'s ``bist_rd_ren`` to ``u_sb_l2``'s
  ``B_BIST_MEN``), in every mode; release 1.1's +0.050 ns has not returned;
- power 57.62 mW on the words pattern at the typical corner (run Y 61.95,
  run X 62.40): the smaller leaf buffers;
- IR drop 0.209% on VDD and 0.165% on VSS;
- ``scripts/check_em.py`` on its current tables: PASS, worst 0.434 of the
  derated limit (Metal1, VSS).

The branch balance of round 2 and the register plan of round 3 each wrote
the same set-up of a slow-corner session; both now call one procedure,
``plan_in_slow_session`` (``flow/eco_edits.tcl``). Round 2 from run Z's
round 1 database and round 3 from its lift database, run with that change
at 2 threads each in scratch folders, gave run Z's databases byte for byte
(``a331ed0d...`` and ``2ee7349e...``), and round 3 the same plan of eight
registers.

Run Z2 built a second clean checkout of 604396e with ``make route
NUM_CORES=6`` from 02:34 to 04:18, beside CI and the reruns above. Every
stage database from the floorplan to the detailed route with its diode
rounds (``5_route.odb``, ``312ea1a3...``) was byte-equal to run Z's; the
synthesized netlists differ only in the checkout's path in Yosys's source
attributes, and the route's SPEF only in its date line. Run Z2 stopped
there by its target; the ECO rounds, finish and digest of a second whole
build are left to the release run.

CI passed on clean checkouts of 6618ec7 (00:19 to 01:01), 604396e (02:34
to 03:17) and c695241 (03:23 to 04:11).

8. 1PPS Stamp, Trunk Rule and Release Run R
===========================================

Two faults of run Z's head needed a new layout, so both were mended in one
commit, deda9a6, and laid out once.

The 1PPS stamp took BLOCK_COUNT and its cycle count from two blocks in the
cycle after a block-ready edge E. BLOCK_COUNT stepped at E, while the count
restarted one edge later on the registered block start, and not at all
where BLOCK_COUNT stepped without a block start (an event that found the
engine busy, or one during a sample-alone reset). The count now restarts
on the signal that steps BLOCK_COUNT (``block_step`` of the sequencer).
Run ``pps`` gained a sweep of the pin's rising edge over nine positions
across E, one pulse a block, each pair checked against the block starts
that ``irq`` shows:

.. list-table:: Run pps with the sweep
   :header-rows: 1

   * - RTL
     - Result
   * - before deda9a6
     - BENCH FAIL (9 failed checks), e.g. ``pin edge between E - 2 and
       E - 1: PPS_BLOCK, PPS_OFFSET read (13, 4095), expected (13, 0)``
   * - deda9a6
     - BENCH PASS, every pair (n, P - E)

Every position failed on the old RTL, because its count was one lower
everywhere (0 after edge E + 1). Run ``sample_loss``, which reads E back
from PPS_OFFSET, had accepted either of two edges and so passed on both
RTLs. It now takes the one edge that the specification gives, and fails on
the old RTL (``E = 50972 by the swap, 50973 by P = 52473 and PPS_OFFSET
1500``) while passing on the new.

The trunk's non-default rule had twice the minimum width and spacing on
Metal5 and TopMetal1 only, while its guides let it use Metal1 to Metal4 at
the pad and at the buffer pins, and the clock check measured those two
layers only. The rule now covers Metal1 to TopMetal1, and the check
measures every trunk wire, via and router patch on every layer for width
and for spacing to other nets' wires, supply shapes, cell pins and
obstructions and block pins. A copy of the final database with one 451 um
Metal5 segment of ``clk_trunk`` encoded at default width fails the check,
which names that segment (``make clock-fault``).

Run R is ``make signoff NUM_CORES=12`` of deda9a6 from a clean checkout
with an empty build folder and the locked files beside it, started at
12:16. Nothing was pulled into its checkout while it ran.

.. list-table:: Run R's stage times at 12 threads
   :header-rows: 1

   * - Stages
     - Time
   * - synthesis to detailed placement
     - 7 min 49 s
   * - clock tree and global route
     - 9 min 18 s
   * - detailed route with its diode rounds and the lone trunk route
     - 34 min 38 s
   * - ECO rounds 1 to 3 with their lift steps and the report
     - 51 min 35 s
   * - finish and views
     - 12 min 48 s
   * - in all, 12:16:32 to 14:12:41
     - 1 h 56 min

After the diode rounds the pad's net ``core_clk`` was open (FLW-0071,
``*180546:A not reached from its driver``), so the flow routed the trunk
once more alone (FLW-0074); that route left no antenna violation, and the
trunk was whole in every later stage. Round 2's balance took 114 buffers on
67 branches (run Z 186 on 82), round 3's plan gave no register a clock
buffer, since no capture register was short, and took out 335 of 1,406
hold delay cells (5,470.4 um2). The flow's report gave setup +0.15 ns and
hold +0.05 ns.

The trunk in run R's final database, as ``scripts/check_clock.tcl`` of the
head prints it:

.. list-table:: Run R's trunk by layer
   :header-rows: 1

   * - Layer
     - Length
   * - Metal1
     - 0 um
   * - Metal2
     - 78.9 um
   * - Metal3
     - 8.2 um
   * - Metal4
     - 54.6 um
   * - Metal5
     - 979.5 um
   * - TopMetal1
     - 881.2 um
   * - in all
     - 2,002.4 um

Every trunk wire has twice the minimum width and spacing except at three
pins, where the detailed router tapers a non-default-rule wire to the
layer's default width within its taper box. The installed OpenROAD (26Q2)
does this for every such net and has no setting to keep the width; a
per-net switch exists only in later versions. The check lists::

    FAIL: pin access stub of core_clk at clk_trunk_buf/A on Metal2 from (2228.640, 2277.660) to (2228.640, 2279.760), 2.100 um long, 0.200 um wide against 0.400 um
    FAIL: pin access stub of core_clk at u_pad_clk/p2c on Metal2 from (2223.840, 2353.680) to (2223.840, 2354.520), 0.840 um long, 0.200 um wide against 0.400 um
    FAIL: pin access stub of core_clk at u_pad_clk/p2c on Metal2 from (2223.840, 2354.520) to (2223.975, 2354.520), 0.135 um long, 0.200 um wide against 0.400 um
    FAIL: pin access stub of core_clk at u_pad_clk/p2c on Metal2 from (2223.975, 2354.520) to (2223.975, 2355.150), 0.630 um long, 0.200 um wide against 0.400 um
    FAIL: pin access stub of clk_trunk at ANTENNA_156/A on Metal2 from (1325.760, 1341.900) to (1325.760, 1342.740), 0.840 um long, 0.200 um wide against 0.400 um

and six spacings at the same pins, each to metal of the cell whose pin the
trunk lands on: the Metal1 via pads on ``clk_htree_buf/A`` and
``clk_trunk_buf/A`` 0.355 um from those cells' obstructions (0.360 um
asked), the via pad on ``clk_trunk_buf/X`` 0.215 um from the same cell's
VDD pin, and the Metal2 stub at the pad 0.380 um from the pad's
obstruction, which also covers the pad's own pin (0.000 um where the stub
lands on it). The target is therefore missed by 4.5 um of Metal2 at 0.2 um
over 2,002 um of trunk, and by the pin shapes of the three cells. TopMetal1
fill keeps 3.1 um from drawn metal (``flow/fill.py``), less than the
trunk's 3.28 um; a KLayout separation check of the fill against the
trunk's TopMetal1 shape in run R's GDS found no fill closer than 3.28 um.
Run R's own check-clock ran release 1.3's earlier check (Metal5 and
TopMetal1 only) and passed with 2,104 um of trunk, 1,945 um on those
layers. That check adds up each wire shape's drawn extent, end extensions
included, rounded to whole microns, where the head's check adds up the
segments between their end points.

Run R's sign-off (``signoff run ... -j 12 --record``, 14:12 to 15:02) ended
``SIGNOFF PASS eolienne: 29 passed; not applicable: frozen, rebuilt,
levels, faults, record``:

.. list-table:: Run R's sign-off figures
   :header-rows: 1

   * - Figure
     - Run R
     - Run Z
   * - setup, slow corner, every mode
     - +0.152 ns (``multiplicand_select[1]`` to
       ``u_multiplier.stage_rows[1][50]``)
     - +0.114 ns
   * - hold, fast corner, every mode
     - +0.047 ns (``u_sequencer.next_lfsr_b[20]`` to the scan input of
       ``u_code_generator.wb_lfsr_b[16]``)
     - +0.045 ns
   * - power, words pattern, typical corner
     - 57.78 mW
     - 57.62 mW
   * - IR drop, VDD and VSS
     - 0.207%, 0.178%
     - 0.209%, 0.165%
   * - DRC, LVS
     - clean (863 rules, 3,015 s), clean (1,548 s)
     - clean, clean
   * - coverage, mutants
     - 97.98% and 95.02%, 30 of 30 and 19 of 20
     - the same
   * - cell area, wire length
     - 1,126,660 um2, 3.988e6 um
     - 1,136,371 um2, 4.064e6 um
   * - current density (``scripts/check_em.py``)
     - 0.535 (Metal1, VSS)
     - 0.434

Its own checks (``make -k check-layout`` of deda9a6, 14:12 to 14:42)
passed but one: clock, utilization (54.39%), spares, the digest fault,
scan shift (3,897 and 3,896 registers), scan capture (7,793 registers, 32
patterns; the swapped hop, changed gate and inverted SRAM bit failed with
12, 32 and 32 register differences), four-state reset (2,000 cycles) and
the BIST netlist simulation (31,109 core cycles; the faulty SRAM failed on
``u_acc1``). The digest comparison failed against run Z's committed
digest, as the changed RTL must, so ``make signoff`` exited with an error.
Run R's digest, ``2f371365...`` over 196,836 instances, is committed, and
run R's final database passes against it.

``signoff run signoff/eolienne.toml --release -j 6`` on run R's build from
7ba04ca, with its own ``--out``, ran from 15:07 to 15:37 beside CI and run
R2 and ended ``SIGNOFF PASS eolienne: 30 passed; not applicable: frozen,
rebuilt, levels, faults``, its record check holding run R's figures to the
committed ``runs/signoff.csv``.

Run R2 built a second clean checkout, of 39e532f, whose 67 stage inputs are
run R's, with ``make views NUM_CORES=8`` from 14:23 to 16:45, beside run
R's sign-off, the ``--release`` run and CI, to see whether the release's
layout repeats at another thread count. All 31 stage databases, from
``2_1_floorplan.odb`` to ``6_final.odb``, and ``6_final.gds``,
``6_final.def`` and ``6_final.v`` were byte-equal to run R's, so its
base-layer digest is run R's ``2f371365...``. The synthesized netlists
differ only in the checkout's path in Yosys's source attributes. Among the
views, the SPEF files differ in their date line, and the typical Liberty
view lists the two setup arcs of ``rst_n`` (to ``fe_clk`` and to ``clk``)
in the other order with the same values; the rest are equal.
