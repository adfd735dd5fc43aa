.. ============================================================================
.. eco_release_1_2.rst  Runs of the release 1.2 ECO
.. ============================================================================

=======================================
Release 1.2 ECO: Sample-Clock Loss Runs
=======================================

1. Setting
==========

Every run below starts from run T's final database (release 1.1,
``build/eolienne/6_final.odb`` of a clean ``make signoff`` of cac7b2f) and
builds in ``build/eolienne_eco`` of the project's working checkout. The
stages were started by hand in the order of the Makefile's ECO targets
(edit, route, the release's lift, report, finish and views steps), with
``BUILD_DIR=build/eolienne_eco`` and 12 threads, because ``make`` would
first rebuild release 1.1 in that checkout. The patched synthesis and the
cone step ran through ``make``.

2. Cones
========

Release 1.1's synthesized netlist and the patched one differ in the
structure of 4,712 register and macro input pins, because ABC maps the whole
flat design at once. Random simulation of both netlists' combinational logic
(4,096 patterns) found 7 pins whose function differs, and ABC's equivalence
check proved the other 4,705 equal in 3.8 s. Yosys's own ``equiv_simple``,
tried first, had proved about 1,200 pins after 10 minutes and then stalled
on one cone; it was stopped. Synthesis had also moved eight register names:
five unnamed registers took new numbers, and three merged pairs kept the
other name. The cone step pairs them by the nets they drive or by the
functions at their inputs.

The changed pins are the ``irq`` register's input and bits 2, 5 and 6 of
the processor's and the host's read data registers. With the 18 new
registers (14 of the count, the three new bits, and ``block_ready``, which
release 1.1's synthesis had removed for want of a load), the cones hold 406
cells and reach 149 leaves.

3. First edit and route
=======================

The first edit ran to its end but wrote its database under a wrong name,
because the clock leaf search reused the variable that held the output
path. Its database was recovered by hand and routed. The route converged
from 3,741 violations to 0 in ten iterations, and the trunk stayed whole,
but the diode rounds then stopped::

    [INFO GRT-0012] Found 3 antenna violations.
     3# grt::RepairAntennas::setDiodeLoc(...)
    [WARNING FLW-0050] Antenna rounds failed (child killed: segmentation
    violation), so the route without them is kept.

The three dead nets' diodes had been removed with their nets, which left
gaps in the diodes' names (ANTENNA_1, 185 and 189 of 349). The diode step
names its next diode after the count of diodes, found ANTENNA_347 taken and
crashed. On the routed database with the three highest-numbered diodes
renamed into the gaps, the same step inserted its 3 diodes. The edit now
renames them so, and the variable clash is mended. The run was stopped
before the lift step.

4. Second run: one clock leaf
=============================

Run E2 repeated the edit with both faults mended and went through the
release's steps to the final database. The diode round inserted its three
diodes, and, as in every ECO round of run T, its route left the trunk open
(``FLW-0071``, ``clk_trunk`` at the H-tree buffer's input and its diode);
the route of the trunk alone (148 violations, then 0) left it whole. The
lift step routed five nets off TopMetal1. Sign-off at level
``eolienne_eco`` (``-D start=`` run T's build) passed 29 checks and failed
two::

    FAIL  electrical   13 of 28 items passed, 341 s
        fail fanout/func/fast_1p32V_m40C: 1 pins over; worst clkbuf_eco_leaf/X 18 (at most 8)
        fail slew/shift/slow_1p08V_125C: 3 pins over; worst eco_cone_277/A2 2.684 ns (at most 2.507)
        fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst eco_cone_48/Y 316.8 fF (at most 300)
    ERROR record       0 of 1 items passed, 0 s
        error run: runs/signoff.csv has no row for eolienne_eco

The plan's one leaf for the new registers breaks the kit's fanout limit of
8, which binds the tree as it binds every net. Its 18 registers, spread by
their cones over 120 by 227 um, also arrived 0.020 ns after the release's
latest register (3.176 against 3.156 ns, ``eco/check_new_branch.tcl``, which
therefore fails on this database). The slew and capacitance misses sit on
new cone nets: the repairs had timed the new nets without wire, as their
parasitics came only from the start's extraction (``EST-0027``). The
record check needs the level's row in ``runs/signoff.csv``, which a run
with ``--record`` writes. The other checks passed, DRC (3,230 s) and LVS
among them; setup +0.106 ns, hold +0.050 ns, power 62.61 mW on the words
pattern.

The edit now draws the new registers together around their centre, splits
them by height into groups of at most eight with a leaf each, copies of the
nearest ungated leaf whose parent has room, and estimates every net from
the placement before the repairs.

5. Third run
============

Run E3 ran the edit of 4dc81ac and the release's later steps with 8
threads. The stages took the times listed in the table below.

=========  ========  =================================================
Stage      Minutes   Events
=========  ========  =================================================
edit       2         18 new registers, 406 cone cells, 164 cells
                     removed, 3 diodes renamed, 3 leaves on
                     ``clknet_4_11_0_clk_quad_nw``, 40 buffers and 15
                     resizes from the repairs, 479 cells added
route      26        3,545 violations, then 0; one diode round; the
                     round's route left ``clk_trunk`` open, the trunk
                     alone left it whole
lift       6.5       two new nets taken off TopMetal1, one pass
report     1         setup +0.11 ns, hold +0.05 ns
finish     14        fill and GDS
views      1.5       hand-off views
=========  ========  =================================================

The sign-off of E3's build (``-D build=build/eolienne_eco_r3``, ``-D
start=`` run T's build, ``--record``, 11 threads) gave the figures in the
table below. Its own checks, run by hand
with ``BUILD_DIR`` set to E3's build: ``scripts/check_clock.tcl`` passed
(core 2.817 to 3.163 ns, skew 0.346 ns at slow, 0.231 typical, 0.188
fast; sample 0.387 ns; TCK 0.365 ns; trunk 2,080 um, 1,927 um on Metal5 and
TopMetal1); ``eco/check_new_branch.tcl`` passed (new registers 3.150 ns,
the release's 3.163 ns); ``scripts/check_utilization.tcl`` passed (54.80%);
the scan shift simulation passed through both chains of 3,888 registers;
the four-state reset simulation passed; the BIST netlist simulation passed
(all twelve SRAMs in 31,109 core cycles).

The core tree reads 0.010 ns later than in run T at both its earliest and
its latest register, while the new leaves hang on a branch
(``clknet_4_11_0``) that feeds neither. The shift is common to the whole
tree, so it comes from the path that every register shares above the
quadrant buffers. Run E2's database read 0.003 ns later than run T.

``eco/clock_shift.tcl`` on both final databases (slow corner, each
extracted with the kit's rules) and ``eco/clock_shift.py`` comparing them
(section 8) place it: the trunk buffer's output arrives at the same time,
the H-tree buffer's 5.3 ps later and the two H-tree bars' 10.2 and 12.3 ps
later; below them every level of the tree is 6 to 15 ps later on average.
The trunk and the H-tree keep their routes (the same routed length and
the same number of shapes), but two new nets of the read data cones,
``eco_net_213`` (60 um on Metal5) and ``eco_net_348`` (103 um on Metal5),
run beside the H-tree net ``clk_htree``, which lies on Metal5 without a
non-default rule: its coupling rose from 29.4 to 47.7 fF and its
capacitance from 117.5 to 132.7 fF. A third, ``eco_net_282``, adds 0.85 fF
to the trunk, which its double spacing keeps small.

.. list-table:: Run E3 against run T
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.2 ECO, run E3 (not the release run)
     - Release 1.1, run T
   * - sign-off verdict, level ``eolienne_eco``
     - SIGNOFF PASS
     - SIGNOFF PASS, 30 checks passed
     - (level ``eolienne``) SIGNOFF PASS
   * - ECO: cells added, removed, resized, moved; nets routed again
     - goals 527, 177, 0, 0; 1,514
     - 479, 161, 0, 0; 1,376
     - -
   * - frozen: ports, pins, pin order, outline, placement, clock tree
     - unchanged but the listed exceptions
     - all pass (161 removed cells and 21 clock tree cells listed)
     - -
   * - peak power, worst of three sample patterns
     - at most 80.0 mW
     - 62.66 mW (words; random 61.08, default 60.54)
     - 62.41 mW
   * - block cycles, channel switch
     - at most 3,216 and 6
     - 3,139 and 2
     - 3,139 and 2
   * - testbench, 12 runs (11 of the release and ``sample_loss``)
     - all pass
     - 17 of 17 items pass
     - 16 of 16 (11 runs)
   * - coverage
     - 90% lines and branches
     - 97.97% lines, 95.10% branches
     - 97.96%, 95.13%
   * - mutants
     - 26 of 30, 14 of 20 in control
     - 30 of 30, 19 of 20 (the dump writer's listed survivor)
     - 30 of 30, 19 of 20
   * - setup, every mode, slow corner
     - 0 ns
     - +0.110 ns (the fetch unit to ``ex_rs1_value[20]``)
     - +0.115 ns
   * - hold, every mode and corner
     - 0 ns
     - +0.049 ns (``bank_addr[3]`` to ``u_acc1`` A_ADDR[2], fast)
     - +0.050 ns
   * - flow's extracted setup and hold
     - at least +0.05 ns
     - +0.11 ns, +0.05 ns
     - +0.11 ns, +0.05 ns
   * - slew, capacitance, fanout
     - Liberty limits
     - none over
     - none over
   * - core clock insertion and skew, every sink
     - 3.5 ns, 0.6 ns
     - 3.163 ns, 0.346 ns (slow); 0.231 ns typical, 0.188 ns fast; sample 0.387 ns, TCK 0.365 ns
     - 3.153 ns, 0.346 ns
   * - new leaves against the release's registers
     - no later
     - 3.150 ns against 3.163 ns
     - -
   * - core clock trunk; no net but the trunk on TopMetal1
     - rule met
     - 2,080 um, 1,927 um on Metal5 and TopMetal1; no other net
     - the same
   * - utilization, final layout
     - 53% +- 2
     - 54.80%
     - 54.70%
   * - IR drop at the workload's power
     - 1.6%
     - 0.229% VDD (2.74 mV), 0.186% VSS (2.23 mV)
     - 0.228%, 0.184%
   * - current density (``scripts/check_em.py``)
     - under the derated limit
     - 0.668 of the limit (Metal1 rail), 0.256 or less elsewhere
     - 0.667
   * - routing, antennas, DRC, LVS
     - clean
     - 0 violations, none, pass, pass
     - the same
   * - scan shift, X after reset, BIST netlist simulations
     - pass
     - all pass; chains of 3,888 and 3,888; BIST in 31,109 core cycles
     - all pass; 3,879 and 3,879

Sign-off of E3's build ended with::

    PASS  electrical   28 of 28 items passed, 145 s
    PASS  slack        60 of 60 items passed, 149 s
    PASS  frozen       7 of 7 items passed, 296 s
    PASS  power        4 of 4 items passed, 498 s
    PASS  lvs          27 of 27 items passed, 1348 s
    PASS  drc          3 of 3 items passed, 3217 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS eolienne_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The worst hold path is now ``u_core.u_regs.bank_addr[3]`` to ``u_acc1``'s
A_ADDR[2] at the fast corner, +0.049 ns, where run T's was a scan path in
the sequencer at +0.050 ns; the register sits among the new cells, and its
route was laid again. Power on the random and default patterns came from
``--only power,ir`` runs of scratch copies of the configuration with the
workload changed (61.08 and 60.54 mW); the drop passed in both.
``scripts/check_em.py`` on the sign-off's tables passed, worst 0.668 of the
derated limit on a Metal1 rail.

6. The Makefile's ECO chain
===========================

Run E4 checked the Makefile's ECO targets: ``make eco-views NUM_CORES=6`` in
a clean clone of 92f4dad whose ``build/eolienne`` was a copy of run T's
build folder, so that every stage of release 1.1 read as fresh and none ran
again. The stages took the times listed in the table below (6 threads).

==========  ========
Stage       Seconds
==========  ========
eco_synth         66
eco_cones         51
eco_edit         136
eco_route      1,569
eco_lift         423
eco_report        66
6_finish         770
views             86
==========  ========

The edit gave the same cells as E3 (479 added, 164 removed, the same three
leaves), its route's diode round left the trunk open and the trunk alone
mended it, as in E3, and the lift step took the same two nets off
TopMetal1. The frozen check on its final database gave the same figures as
E3 (479 added, 161 removed, none resized or moved, 1,376 nets routed again)
and passed with the exceptions generated from E3's cell list. Its sign-off
was not run.

7. Before the release run
=========================

Until run X, no clean ``make signoff`` of the ECO's commit had run: the ECO
chain had run through ``make`` only in run E4, from a copy of run T's
build, and the ``signoff`` target, which runs both levels' sign-offs side
by side, had not run at all.

8. Where the tree's shift comes from
====================================

``eco/clock_shift.tcl`` writes, for one routed database at the slow corner,
the arrival at the output of every buffer, inverter and clock gate of the
core clock's tree, found from the clock pad down, and the database's
extracted parasitics. ``eco/clock_shift.py`` compares two such outputs: the
shift by tree depth, then each tree net whose capacitance changed by 1 fF
or whose routed length changed by 0.5 um, with the neighbours whose
coupling to it changed by 0.5 fF or more. It stops with an error on a
missing or unreadable file, or when a cell of the first tree is missing
from the second (tried on a copy of E3's output with its first line cut).
Run T against E3, the head of its output::

    tree cells: 2452 in both, 3 only in E3
    depth  cells   min_ps  mean_ps   max_ps
        1      1      0.0      0.0      0.0
        2      1      5.3      5.3      5.3
        3      2     10.2     11.3     12.3
        4     14     10.3     12.2     14.2
      ...
       17     72      6.2     13.1     43.9
       18      1     10.4     10.4     10.4
    tree nets whose capacitance changed by 1.0 fF or length by 0.5 um: 88
      depth 2 clk_htree: 117.5 to 132.7 fF, routed length +0.0 um
          coupling to eco_net_213: 0.00 to 6.73 fF
          coupling to eco_net_348: 0.00 to 11.56 fF
      depth 3 clk_hbar_e: 429.2 to 431.8 fF, routed length +0.0 um
          coupling to eco_net_173: 0.00 to 2.50 fF

Depth 1 is the trunk buffer, depth 2 the H-tree buffer that ``clk_htree``
loads, depth 3 the bar buffers. The three cells only in E3 are the new
leaves. Of the 88 changed nets, those below depth 3 are leaf and branch
nets whose neighbours the ECO's route laid again or which feed the new
leaves (``clknet_4_11_0_clk_quad_nw``); a few grew by up to 11 um, since
the detailed router also re-routes clock nets beside a changed net. No
H-tree or trunk net changed its route.

The ECO's route treats ``clk_htree`` as any other net: its neighbours on
Metal5 are free tracks. A blockage or a spacing rule for the H-tree's nets
during the ECO's route would have kept the new nets off them; the ECO's
scripts are not changed for this after run E3, since the shift is
0.010 ns against 0.337 ns of margin under the insertion limit, and the
release run is of those scripts.

9. Run X, the release run
=========================

Run X is ``make signoff NUM_CORES=12`` from a clean checkout of 483aa98 in
a folder of its own, started at 10:44 with an empty build folder and the
locked files beside it. Nothing was pulled into its checkout while it ran.
It built release 1.1 to its views in 2 hours 6 minutes with 12 threads,
then ran release 1.1's sign-off (55 minutes) and own checks (10 minutes)
beside the ECO's build (57 minutes), sign-off (57 minutes) and own checks,
each half with 6 threads. Both sign-offs ended in SIGNOFF PASS (29 checks
at ``eolienne``, 30 at ``eolienne_eco``), and every own check passed on
both final databases. The README (section Release 1.2) lists the parts'
times, the verdicts, the ``--release`` runs and the figures.

After run X, from the project's checkout with run X's figures committed
and run X's build named by ``-D``: ``signoff run signoff/eolienne.toml
--release`` (6 threads, at 71f09e0) ended in ``SIGNOFF PASS eolienne: 30
passed`` (DRC 1,350 s, LVS 1,863 s), and ``signoff run
signoff/eolienne_eco.toml --release`` (8 threads, at bc7d17e) in
``SIGNOFF PASS eolienne_eco: 31 passed`` (frozen, goals and record
passing; DRC 1,502 s, LVS 1,800 s). Both leave out the kit's extra DRC
rules, as the tool does at a release of over 10,000 cells; run X's own
sign-offs ran them. Scratch copies of the ECO's configuration with the
random and the default sample pattern, run ``--only power,ir`` on run X's
ECO build, gave 61.06 and 60.51 mW, with the drop passing in both. These
four runs were not cut; no other run of this record was.

Release 1.1's database in run X is not run T's. The stage databases are
equal byte for byte from the floorplan to detailed placement. The clock
tree stage's database differs, while its log differs only in the order of
two lines printed by the tree builder (``clknet_0_core_tck level 0: 2
buffers`` among the others); global route's log is the same as run T's;
the detailed route's first iteration laid 60,478 vertical wires where run
T's laid 60,582, and the runs part from there. Setup came out +0.145 ns
(run T +0.115 ns), hold +0.050 ns (+0.050), power 62.40 mW (62.41), core
clock 2.811 to 3.164 ns (2.807 to 3.153). Whether the tree stage's
database differs only in the order of its objects was not examined.

The ECO on run X's database copied the same cones, removed the same 164
cells (161 and three diodes) and added 479 cells of the same names and
masters in the cones as in run E4; five cone cells were placed a few
micrometres apart from E4's places, and the repair buffers of the split
and repair steps took other numbers and sizes. ``eco/frozen_except.py`` on
run X's cell list gave exceptions identical to the committed ones. The
ECO's route left the trunk open at the H-tree buffer's input
(``FLW-0071``), and the trunk's lone route closed it, as in E3 and E4.
Sign-off's frozen check: 0 changes outside the listed exceptions; goals:
479 added, 161 removed, 0 resized, 0 moved, 1,392 nets routed again.

The worst hold at ``eolienne_eco`` is +0.041 ns, on the scan hop from
``u_core.u_mbist.bist_select[11]`` to ``u_core.u_bank.rd_ack``'s scan
input at the fast corner, against +0.050 ns at ``eolienne`` in the same
run. The hop is release 1.1's (the same scan input net in both netlists).
``eco/clock_shift.tcl`` on both of run X's final databases and
``eco/clock_shift.py`` comparing them give the cause: the three new leaves
hang on ``clknet_4_11_0_clk_quad_nw``, and their inputs load it, so that
its buffer's output is 22.9 ps later at the slow corner (2.928 to
2.951 ns) and its four existing leaves 36.6 to 39.4 ps later; leaf 25
clocks ``u_bank.rd_ack`` (3.076 to 3.114 ns). A later capture clock
shortens hold. The edit's repairs touch only new cells and nets (review
row E2), so the sibling leaves were not rebalanced. The head of the
comparison::

    tree cells: 2461 in both, 3 only in run X's ECO
    depth  cells   min_ps  mean_ps   max_ps
        1      1      0.0      0.0      0.0
        2      1      3.8      3.8      3.8
        3      2      5.5      5.8      6.1
      ...
       16    135      3.3      7.1     26.0
       17     70      3.6      9.6     39.4
       18      4      6.2      6.8      7.0
    tree nets whose capacitance changed by 1.0 fF or length by 0.5 um: 76
      depth 1 clk_trunk: 194.1 to 195.3 fF, routed length -0.7 um
      depth 2 clk_htree: 144.8 to 150.2 fF, routed length +0.0 um
          coupling to eco_net_196: 0.00 to 4.47 fF
          coupling to eco_net_56: 0.00 to 0.83 fF

The H-tree net again couples to new cone nets (5.4 fF more), less than in
E3, and the trunk, which the release's routing step lays again after the
ECO's route, is 0.7 um shorter with 1.2 fF more.

