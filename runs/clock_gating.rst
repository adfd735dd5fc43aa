.. ============================================================================
.. clock_gating.rst  Clock gating of release 1.1, before routing
.. ============================================================================

==================================
Clock Gating of Release 1.1
==================================

1. Gates in the Netlist
=======================

The gates and their enables are listed in ``doc/plan.rst``, section 7.4.
Run J's clock-tree database (a clean checkout of 7c393e2) holds the copies
and gated flip-flops by unit given in the table below, counted through the
clock buffers below each copy. The engine's gate is the one of release 1.0.

=====================  ===========  ===========
Unit                   Gate copies  Flip-flops
=====================  ===========  ===========
register file          37           992
multiplier             7            267
divider                8            263
CSRs and trap state    2            100
host registers         5            197
host SPI               2            48
1PPS capture           2            64
BIST controller        2            65
BIST collars           18           216
dump writer            6            335
channel sequencer      8            294
all new gates          97           2,841
engine (release 1.0)   2            2,655
=====================  ===========  ===========

Synthesis keeps 2,841 of the 2,849 gated flip-flops of the RTL, and 2,655
behind the engine's gate.

2. Checks of the RTL
====================

CI on a clean checkout of 7c393e2 passed the locked testbench (16 of 16
items, ``bench_block_cycles`` 3,139, ``bench_switch_cycles`` 2), coverage
and mutants, then ``scripts/gating_bench.sh`` (four runs, 25 s),
``scripts/bench_figures.sh`` (block cycles 3,139 and switch cycles 2, as in
release 1.0) and ``scripts/gate_faults.sh`` (ten gates, 1,012 s). The same CI
then failed its early sign-off on the placed database: the bound and the hold
exception on the scan outputs outside shift mode matched no path, since
``test_mode`` now holds those outputs low. Both exceptions were removed in
de2e4b6. Each row of ``scripts/gate_faults.sh`` removes one enable term in a
copy of the RTL, and each time the gate's own assertion fired in the named
run of the locked testbench::

    pass  row 1: dump_gate_holds fired
    pass  row 2: controller_gate_holds fired
    ...
    pass  row 10: engine_gate_holds fired
    GATE FAULTS PASS in 1012 s

The register file and the sequencer have no row. A register's enable is an
AND of the write-back valid and the index decode, so a removed term gives a
wider enable, which no assertion can catch, and the sequencer's enable has a
single term.

Mutants caught 30 of 30 and 19 of 20 in control logic. The survivor is
``take_copy`` of the top held word in the dump writer stuck at 0 (reported as
``dump_current[92]``). The top word's shift then leaves its old value in
place of zeros, but the word is never read again, because the dump ends
after that word and the next ``sum_valid`` loads every held word. Coverage
stays above 95% of lines and branches.

3. Clock Tree
=============

Three trials in a scratch checkout judged the gate copies at the clock-tree
stage, with latencies from placement parasitics at the slow corner:

- all gates of the loop processor, each copy fed from the H-tree bar
  through a feed buffer of its region: the register file's copies came
  within 0.05 ns of their quadrants' medians;
- all gates, one copy per gate and region: the dump writer's copy with 83
  registers in region e2 came latest at 3.74 ns, and the copies of the host
  registers and dump writer with 120 to 250 registers stood 0.3 to 0.4 ns
  after their quadrants' medians on their deeper trees;
- copies split to at most 64 registers: the latest register came at
  3.59 ns, a host-register copy with 61 registers spread over the west half.

The last is the flow of run J. Run M builds the same copies with
``sg13g2_buf_8`` and splits roots above 8 branches (section 6). Run J's
clock-tree stage reported the following lines:

::

    quadrant sw: 39 small gate copies on clk_gates_sw
    quadrant sw:  0 delay buffers before the gate feed, small gated 2.894 to 3.454 ns, median 3.360 ns, free median 3.386 ns
    quadrant nw:  2 delay buffers before the gate feed, small gated 3.264 to 3.547 ns, median 3.430 ns, free median 3.393 ns
    core registers 7773, latency 2.330 to 3.729 ns at the slow corner
    worst slack max 0.18
    worst slack min 0.05
    u_core.u_regs.u_register_clock_gate.u_cell_sw_1/GATE (sg13g2_slgcp_1)    8.96    7.66    1.30 (MET)

The worst clock-gating check, on a copy of the host registers' gate, has
1.30 ns of slack against 0.18 ns for the worst setup path, so no enable
needs a register or a move. Run M's tree read 2.340 to 3.769 ns, setup
+0.20 ns, hold +0.05 ns and 1.40 ns at the same gate, with 921 hold
buffers. Hold repair at the tree put in 857 buffers, where
run I's put in 552, because gated and free registers of a quadrant now
differ by up to 0.5 ns in the estimate.

4. Power Before Routing
=======================

The power by unit on the sign-off workload (words pattern, tracking window)
is listed in the table below, in mW at the typical corner. Release 1.0 is
run I's sign-off power split by ``scripts/power_by_unit.py split`` over its
final netlist. The other columns are ``scripts/power_by_unit.py estimate``
on a clock-tree database: the locked testbench's workload run on that
netlist, its activity over the window, and OpenROAD's power with placement
parasitics. Run J's tree is built of ``sg13g2_buf_16``, run M's, the one
signed off, of ``sg13g2_buf_8`` (section 6). On run I's clock-tree database
the same estimate read 99.85 mW, 1.0% under sign-off's 100.91 mW.

=======================  ===========  ===========  ===========
Unit                     Run I        Run J        Run M
                         sign-off     clock tree   clock tree
=======================  ===========  ===========  ===========
correlator datapath      33.62        34.19        28.56
loop processor           27.92        12.04        10.81
shared clock tree        15.17        11.17        7.34
channel sequencer        5.08         2.85         2.43
dump writer              4.02         1.34         1.29
twelve SRAMs             3.40         3.34         3.41
pads                     1.90         0.09         0.09
host registers           1.62         0.49         0.46
host SPI                 1.18         0.91         0.85
BIST collars             0.69         0.10         0.10
1PPS capture             0.61         0.28         0.26
BIST controller          0.45         0.01         0.01
other units              5.24         6.35         5.26
total                    100.91       73.16        60.87
clock tree               43.70        32.89        20.64
flip-flop clock pins     35.63        21.48        21.43
=======================  ===========  ===========  ===========

The split puts a clock buffer in the unit of the registers below it, and
in the shared tree when they belong to several units. Inside the loop
processor the register file fell from 5.88 to 0.36 mW, the multiplier from
2.07 to 0.78 mW and the divider from 1.78 to 0.29 mW. The pads' power is now
the idle outputs alone, since the scan outputs stay low in functional mode.
The datapath's share falls in run M with its smaller clock buffers. Run J's
estimate of 73.2 mW lay 6.8 mW under the 80 mW target with the estimate's 1%
added, so run J went on to detailed routing. Run M's reads 60.9 mW.

5. Global Route
===============

Run J's global route had no overflow and, after repair, a worst setup slack
of -0.43 ns (TNS -2.43 ns) and hold of -0.03 ns, against -0.37 ns, -2.52 ns
and +0.03 ns for run I. Its detailed route ended in 29 minutes. Run J was
then stopped, because its constraints still held the two scan-output
exceptions, which sign-off's exceptions check fails, and run K started from a
clean checkout of de2e4b6. Run M's global route had no overflow, -0.34 ns
(TNS -1.96 ns) and hold -0.00 ns.

6. Utilization, Fanout and Slew
===============================

Run K started from a clean checkout of de2e4b6 at 14:01 and was stopped at
its global route, because the scan simulation's chain trace did not pass the
new gate in front of each scan output (fixed in 0d2aea8). Run L started from
0d2aea8 and was stopped at its global route too, once
``scripts/check_utilization.tcl`` had read run J's routed database:

::

    FAIL: utilization 55.45% is outside 53.0 +- 2.0%

Run I's routed database read 54.49% and its final one 54.59%. Of the
35,239 um2 that run J added, 18,752 um2 were clock buffers: the tree builder
had used ``sg13g2_buf_16`` for every buffer of the tree, 2,016 of them
against 1,607 in run I, for the 97 new gate copies and their feed trees.
Another 7,764 um2 were 122 more flip-flops, nearly all in the BIST collars,
whose address and data registers synthesis had merged across the twelve
collars in release 1.0 and keeps apart behind a gate each. Hold buffers
added 6,688 um2.

Trials on run L's placement, at the clock-tree stage:

=======================================  ==========  ============  ==============
Tree buffers                             Clock area  Utilization   Latency, slow
                                         (um2)       (%)           estimate (ns)
=======================================  ==========  ============  ==============
``sg13g2_buf_16`` (run L)                92,779      55.21         2.330 to 3.729
``sg13g2_buf_8`` at the leaves           70,103      54.61         2.381 to 3.729
``sg13g2_buf_8`` throughout              49,368      54.05         2.396 to 3.769
=======================================  ==========  ============  ==============

The same trials showed two electrical faults that run J would have carried
to sign-off. ``test_mode`` drove the 99 gate copies' test enables unbuffered
(slew 8.6 ns against 2.5 ns), because repair_design leaves a net under case
analysis alone, and the AND gate of ``scan_out[1]``, placed at the chain's
last register, drove a long constant wire into its pad (slew 4.1 ns). The
builder also left the TCK tree's root and the dump writer's copies with 16
branches. The flow now buffers ``test_mode`` with a tree of at most 8 loads a
buffer, splits any tree root above 8 branches into groups, places the scan
output gates at the core's edge beside their pads, and builds the tree with
``sg13g2_buf_8``. Run M, from a clean checkout of fe6d4ee, is that flow,
and its clock-tree stage read 54.08%.

7. Run M's ECO Rounds
=====================

Run M routed to 0 violations in 35 minutes. Its first ECO round put in 201
hold buffers and routed, but its antenna rounds stopped, and the second
round's route failed on the same net:

::

    Error: clk_trunk 1 pin not visited #guides = 171
    Error: checkConnectivity break, net clk_trunk
    Objs not visited:
    frPathSeg: begin (1342080 1339380 ) end ( 1342560 1339380 ) layerNum 6
    [ERROR DRT-0206] checkConnectivity error.

The trunk's guides are drawn by hand for every detailed route
(``draw_trunk_guides`` in ``flow/routing.tcl``), and at the far end they
covered 10 um around the H-tree's branch buffer. The antenna diode that the
detailed-route stage put on the trunk stood at x = 1330.1 um, 11 um west of
the buffer's input at 1342.4 um, outside them. In run I the trunk's diode
stood east of the buffer, inside them. Commit 02b4b6b draws the guides over
every load of the trunk.

The second round was repeated by hand on run M's first-round database with
that flow. With the trunk's wire as run M had left it, the route failed as
before. With the trunk's wire removed, its route ended with 0 violations and
no connectivity error. The lift step after it then failed on the trunk
again, now on its Metal5 run and its end at the trunk buffer:

::

    Error: clk_trunk 1 pin not visited #guides = 17
    frPathSeg: begin (2217120 2276400 ) end ( 2219040 2276400 ) layerNum 6
    frPathSeg: begin (1342560 1343580 ) end ( 1615700 1343580 ) layerNum 10
    [ERROR DRT-0206] checkConnectivity error.

So a trunk that an ECO round routes again does not survive the lift step's
route either. The flow routes the trunk once, in the detailed-route stage,
and keeps that route through the ECO. With the guides over every load, the
diode's connection is made inside them in that first route, as in run I.

That flow (02b4b6b) was then run by hand from run M's global-route database
through the detailed route, the first two ECO rounds and the lift step after
the second. The diode stood where it had in run M, west of the buffer, and
every route ended without a connectivity error: the detailed route's antenna
took two rounds, the first ECO round's one, and the lift step left no net
but the trunk on TopMetal1. The second round's report before its repairs
read -0.18 ns (TNS -0.32 ns) and hold +0.01 ns. The third round, the
sign-off and the own checks were not run, so none of this is signed off.

The third round and the lift step after it were then run by hand on those
databases too. The third round routed to 0 violations with no antenna
left, and the lift found no net but the trunk on TopMetal1. The ECO report
(``flow/eco_report.tcl``) on the result read:

::

    worst slack max -0.16
    worst slack min 0.05
    tns max -0.26

So that chain misses the flow's setup target of +0.05 ns by 0.21 ns. Two
endpoints fail, the divider's ``result[31]`` and ``result[30]``, on the
path from ``remainder[0]`` through the divider's 32-bit subtraction: 6.68 ns
from clock to D, against 5.82 ns for the same path in run I's database at
the same step, where the netlist had fewer stages on it. Launch and capture
sit behind two copies of the divider's gate (``u_cell_e1_5`` and
``u_cell_e1_4``). The third round only resizes, and found no move.

8. Clock Skew of the Routed Tree
================================

``scripts/check_clock.tcl`` was run by hand on that chain's database after
the lift step of the second round:

::

    slow     core       7536    1.848    2.814    0.966  ...g_register[17]...  ...g_collar[5]...
    FAIL: clock core skew 0.966 ns at slow, limit 0.6
    typ      core       7536    1.182    1.838    0.656
    FAIL: clock core skew 0.656 ns at typ, limit 0.6
    fast     core       7536    0.800    1.271    0.471

The clock-tree stage brings each group's median to its quadrant's, on
placement parasitics. Routed, the sinks of one branch (a gate copy, a
quadrant root or an SRAM's branch buffer) lie within 0.1 ns of each other,
but the branches stand up to 0.27 ns apart from where the estimate put
them: over the branches of five sinks or more, the estimate read 0.71 to
0.99 ns above the routed latency, most in the southwest and least in the
east. The earliest sinks were gate copies of one to
three registers (register 17 of the register file in the southwest, at
1.848 ns), which have no tree levels of their own, and the latest were
small copies far from the east feed buffers (collar 5 at 2.814 ns). The
estimate had shown both, 2.818 and 3.581 ns, but the stage delays only the
median of the small copies of a quadrant together.

A balance of the routed tree was first put into the first ECO round, ahead
of its repairs (``flow/eco_edits.tcl``, 7fe68e9 and a11c3a5). In a session
that times the slow corner of the functional mode alone on the round's
extracted parasitics, every branch whose earliest sink lay more than 0.4 ns
ahead of the clock's latest sink got ``sg13g2_buf_2`` in front of its pin,
one per pass, as long as its own latest sink stayed within the clock's
latest. A branch that then captured a path under 0.2 ns of setup slack got
more delay, within the same bound, where the paths that its registers
launch kept 0.2 ns. The same buffers were then put into the round's
database, whose repairs, legalization and routing followed as before.

On the detailed route of the hand chain above (run M's global route, flow
of 02b4b6b), that session read, with the changed nets timed without wire:

==================================  ===============  ===============
Step                                Core clock (ns)  Worst setup (ns)
==================================  ===============  ===============
routed, before the balance          2.195 to 3.187   -0.14
balance, 135 buffers, 75 branches   2.757 to 3.187   -
setup delay, 47 buffers, 22 more    2.754 to 3.187   +0.04
==================================  ===============  ===============

The 22 branches are the gates of 20 registers of the register file, whose
paths from the write-back had become the worst after the balance, and two
copies of the divider's gate, among them ``u_cell_e1_4``, which captures the
divider's result. After those edits the session's ``report_worst_slack``
read -3.68 ns while ``find_timing_paths`` found no endpoint under -0.5 ns;
the cause was not found, and the round's repair reads its own endpoints.

Run N, a clean checkout of 3b29304 started at 18:02, was stopped by hand in
its first ECO round once that check had read 0.966 ns on the same tree. Run
O, of 7fe68e9 with the balance alone, was stopped in its detailed route
once the hand chain's report had shown the divider's paths, which the
balance alone leaves as they are.

Run P, a clean checkout of a11c3a5, planned 196 buffers on 86 branches in
its first round (core clock 2.773 to 3.202 ns, 0.429 ns, in the plan).
After that round's route, by hand on its database:

::

    slow     core       7536    2.280    2.917    0.637  ...g_collar[6]...  ...g_register[26]...
    FAIL: clock core skew 0.637 ns at slow, limit 0.6

    u_core.u_cpu.u_divider.result[31]$_DFFE_PP_/D    9.26    9.28   -0.02 (VIOLATED)

Two causes were read off its database:

- The round routes the H-tree's nets again. On the detailed route, the
  H-tree's buffer took 0.40 ns behind ``clk_trunk`` (0.13 ns after the
  round), and the first delay buffer of region e2 behind ``clk_hbar_e``
  took 0.35 ns (0.18 ns after the round), with 0.467 pF on that net
  against 0.319 pF. So the plan, made on the detailed route, put the east
  branches about 0.2 ns too late against the west. The balance now runs in the
  second round, on the first round's routes.
- The first round removed every rebuffer cell driven by or driving another.
  Eleven pairs were among them, and on the divider's subtraction their
  removal put a ``sg13g2_buf_8`` and two gates back on the path's nets:
  the same cells took 0.31 ns more from clock to D once routed. The round
  now removes only runs of four or more (04f3783), which on run P's
  detailed route are one of 43 and one of 28.

Run P was stopped in its second round, and run Q, a clean checkout of
04f3783, in its placement, once the second cause and then the first were
found.

A second round with the balance was then run by hand on run P's
first-round database. With the buffers in front of the branch pins, as
before, the H-tree's nets into them were routed again. With each buffer
behind its branch cell instead, taking over the cell's loads, and the
tree's cells held FIRM during legalization, the nets into the branches kept
their routes:

=================================================  ============  ============
Second round by hand on run P's first round         Plan (ns)     Routed (ns)
=================================================  ============  ============
``sg13g2_buf_2`` behind each cell, window 0.4 ns    0.430         0.893
the cell's own master behind it, window 0.4 ns      0.430         0.599
=================================================  ============  ============

In the first row ``sg13g2_buf_2`` behind the region root of e1 drove its
0.25 pF with a 0.79 ns edge, and the SRAM ``u_imem3`` below it came last at
3.351 ns. In the second, the latest sink was the SRAM ``u_acc1`` at
3.044 ns against 2.988 ns planned, and the earliest collar 6's copy at
2.446 ns against 2.558 ns: the plan times a branch cell with the wire that
its output no longer drives. The sample clock spread 0.567 ns, its SRAM
``u_sb_l2`` 0.1 ns earlier than before the round, since its root's net was
routed again.

The flow of 709765f balanced in the second round with the buffers behind
the branch cells, a window of 0.3 ns and 0.05 ns of room above the clock's
latest sink, and balanced the sample clock's SRAM branches too. Its plan on
run P's first-round database read 0.357 ns for the core clock and 0.415 ns
for the sample clock, with 189 buffers on 92 branches. Run by hand on that
database, the round's route read 2.530 to 3.133 ns (0.603 ns) for the core
clock and 0.390 ns for the sample clock. The latest sink was the SRAM
``u_acc0``, whose branch buffer hangs below the region root of e2: in the
pass in which the root took a buffer, the SRAM's branch took one as well,
both judged on the timing before the pass. Run R, a clean checkout of
709765f, was stopped in its detailed route.

The flow of 45599e5 leaves a branch for the next pass while its parent
takes a buffer, takes 0.1 ns as the step (a buffer behind a region root,
gate copy or SRAM branch added 0.09 ns once routed) and a window of
0.25 ns. Its plan on the same database reads 2.709 to 3.032 ns (0.323 ns)
for the core clock with 217 buffers, and 0.415 ns for the sample clock.
Run by hand on that database, the round's route read:

::

    slow     core       7536    2.525    3.044    0.519  ...g_tap[4]...e5_pair[3][2]...  u_core.u_dmem1.u_macro/A_CLK
    slow     sample      237    1.913    2.302    0.388
    typ      core       7536    1.610    1.955    0.345
    fast     core       7536    1.086    1.357    0.271

That is before the lift step and the third round. Run S is a clean checkout
of 45599e5.

9. Run S
========

Run S is ``make signoff NUM_CORES=12`` from a clean checkout of 45599e5,
started at 21:01 with an empty build folder and the locked files beside it,
with no commit pulled in while it ran. Its stages up to the global route
gave run M's figures. Its ECO rounds:

- The first round removed 71 rebuffer cells in the runs of 43 and 28 and
  put in 201 hold buffers. At the second round's start the worst setup
  slack read -0.07 ns, on the divider's ``result[31]``.
- The second round balanced the tree with 300 buffers on 96 branches (plan
  0.291 ns for the core clock and 0.423 ns for the sample clock) and put in
  152 hold buffers. ``scripts/check_clock.tcl`` on the database after its
  lift step, by hand, passed: core clock 2.521 to 2.867 ns (0.345 ns) at
  the slow corner, 0.231 ns typical and 0.191 ns fast, sample clock
  0.394 ns, TCK 0.365 ns, trunk rule met and no net but the trunk on
  TopMetal1.
- The third round started at -0.23 ns, now on ``ex_rs1_value[20]``,
  resized four cells and put in 59 hold buffers. The ECO report read setup
  +0.12 ns, hold +0.05 ns and TNS 0, with the worst clock-gating check at
  +1.82 ns.

Sign-off's power on the final netlist, tracking window, typical corner, for
the three sample patterns (``signoff run`` with ``--only power,ir`` and a
scratch copy of the configuration for the random and default patterns, as
in ``runs/power_patterns.rst``):

========  =========  ==========  =========  ===========  ===========
Pattern   Total mW   Internal    Switching  IR VDD (mV)  IR VSS (mV)
========  =========  ==========  =========  ===========  ===========
words     62.399     45.389      16.992     2.73         2.21
random    60.825     44.388      16.420     2.61         2.17
default   60.280     44.049      16.213     2.53         2.14
========  =========  ==========  =========  ===========  ===========

The words pattern stays the worst, so it stays the sign-off workload; it
was 100.91 mW in run I. Its power by unit is in
``runs/power_units/run_S_signoff.txt``: correlator datapath 28.45 mW, loop
processor 10.97 mW, shared clock tree 8.19 mW, all clock buffers
21.65 mW. The estimate at the clock tree (60.87 mW) read 2.5% under it.
``scripts/check_em.py`` on the words pattern passed, the worst wire at
0.668 of its derated limit (a Metal1 rail; run I 0.746).

Sign-off's setup read +0.117 ns (the divider's ``result[31]``) and hold
+0.050 ns. The own checks, run by hand on the final files (the README says
why), passed: ``scripts/check_clock.tcl`` with the core clock at 2.521 to
2.867 ns (0.345 ns) at the slow corner, ``scripts/check_utilization.tcl``
at 54.70%, and the scan shift, X-after-reset and BIST netlist simulations,
the last with BIST of all twelve SRAMs in 31,109 core cycles.

Sign-off ended in SIGNOFF FAIL with 26 checks passed, DRC among them
(2,812 s), and three failed, all on one net. Its routing check found
``clk_trunk`` open (``clk_trunk_buf/X`` on Metal1 does not reach
``ANTENNA_231/A``) and its parasitics check found that net's parasitics
partial at every corner, and LVS found it in two pieces. The trunk's wire
shows why: after the first ECO
round a jog on Metal5 at y = 1350.30 um had moved from x = 1611.84 to
1612.80 um, and the 36 um of Metal5 from there to x = 1648.80 um was gone.
The detailed route's extraction reaches all three pins of the net; the
first round's and every later one reach only the driver. No router error
was given, and the flow's timing read the trunk 0.27 ns faster. In run I
the same round changed the trunk as well, but left it whole.

The ECO rounds and the report now stop when a net with a non-default rule
is open in the extracted parasitics (``flow/scenes.tcl``, ba3834f). That
check passes on run S's detailed route and on run I's last lift step, and
fails on run S's first round. It has not run inside a whole chain.

10. The Trunk Through the Routes
================================

Run S's first ECO round, extracted before its diode rounds
(``5_eco_1_routed.odb``), already had ``clk_trunk`` open: the round's own
detailed route had changed the trunk that the detailed route before it had
laid.

A first version of cac7b2f's change took the trunk's two nets off their
wires before each route, so that the router would lay them anew from their
guides, and checked the extracted trunk after the diode rounds. Run by hand
as the first ECO round on run S's detailed route, 12 threads, in a
scratch folder that was not kept:

- The round's route and one diode round (129 violations, then 0) left
  ``clk_trunk`` open again, ``clk_htree_buf/A`` and ``ANTENNA_231/A`` not
  reached. A one-off connectivity check of the wire's shapes, not kept,
  found two pieces: the run from the pad down to y = 1395.4 um, and the
  run at y = 1339 to 1344 um from the H-tree's buffer east to
  x = 2217.9 um. The wire between them, which the detailed route before
  the round had laid on TopMetal1, was gone.
- That version then took the trunk's wires off the round's pre-diode
  database once more and routed it again, with the diode round after it.
  The route alone laid the trunk whole (the same shape check: one piece
  holding all three pins). The diode round's route opened it again, at the
  same two pins, and the version stopped with FLW-0075.

So each route that changes a trunk already on the database may open it,
while every route that laid the trunk from no wire, with the other nets in
place, laid it whole. ``flow/trunk_route.tcl`` routes the trunk alone on
the database that the diode rounds leave, in a session of its own, where
the check finds it open. Run by hand on that open database with 12 threads,
its route started at 148 violations (the trunk's new wires against the nets
that had taken its old place) and ended at 0 after the second iteration,
in 1 min 37 s; the antenna check found no violation, and the extracted
trunk reached all its pins.

The first ECO round of cac7b2f itself was run by hand on run S's detailed
route with 3 threads. After its route and one diode round the check found
the trunk open at the same two pins (FLW-0071, then FLW-0074);
``flow/trunk_route.tcl`` routed it alone (148 violations, then 0; no
antenna violation), and the extracted trunk reached all its pins. Run T is
a clean checkout of cac7b2f.

11. Run T
=========

Run T is ``make signoff NUM_CORES=12`` from a clean checkout of cac7b2f,
started at 00:51 with an empty build folder and the locked files beside it,
with no commit pulled in while it ran. Its stages up to the global route
gave run S's figures (``runs/runs.rst``). Its first detailed route left the
trunk whole at the check. Its ECO rounds made run S's edits in the first
round (71 rebuffer cells removed, 201 hold buffers) and nearly run S's after
it:

- After each of the three rounds' route and diode round, the check found
  ``clk_trunk`` open at ``clk_htree_buf/A`` and ``ANTENNA_231/A``
  (FLW-0071, FLW-0074), and ``flow/trunk_route.tcl`` routed it alone: 148
  violations, then 0, no antenna violation, and the trunk whole. Both lift
  steps, which routed 11 and 2 nets under the TopMetal1 blockage, left it
  whole.
- The second round started at -0.07 ns, balanced the tree with 300 buffers
  on 96 branches and put in 152 hold buffers. The third started at
  -0.22 ns, resized four cells and put in 61 hold buffers. The ECO report
  read setup +0.11 ns, hold +0.05 ns and TNS 0, with the worst clock-gating
  check at +1.83 ns. Its fanout list gives ``place27533/X`` 10 loads
  against 8: six of them are diodes that the third round's diode round put
  on that net, which sign-off's fanout check sets aside (4 loads).

Sign-off ended in SIGNOFF PASS with 29 checks passed (DRC 3,130 s, LVS
1,465 s): setup +0.115 ns (the divider's ``result[31]``, functional and
BIST modes, slow corner), hold +0.050 ns (a scan path in the sequencer,
shift mode, fast corner), no open net, and LVS clean.

Sign-off's power on the final netlist, tracking window, typical corner, for
the three sample patterns (the words pattern in the run itself, the random
and default patterns by ``signoff run`` with ``--only power,ir`` and a
scratch copy of the configuration with the pattern's ``workload`` line, as
in section 9):

========  =========  ==========  =========  ===========  ===========
Pattern   Total mW   Internal    Switching  IR VDD (mV)  IR VSS (mV)
========  =========  ==========  =========  ===========  ===========
words     62.410     45.389      17.003     2.73         2.21
random    60.836     44.388      16.431     2.62         2.17
default   60.291     44.049      16.224     2.53         2.14
========  =========  ==========  =========  ===========  ===========

The words pattern stays the worst, so it stays the sign-off workload:
62.41 mW against release 1.0's 100.91 mW and the target of 80.0 mW. Its
power by unit is in ``runs/power_units/run_T_signoff.txt``: correlator
datapath 28.45 mW, loop processor 10.97 mW, shared clock tree 8.13 mW, all
clock buffers 21.66 mW.

The own checks of ``make signoff`` passed: ``scripts/check_clock.tcl`` with
the core clock at 2.807 to 3.153 ns (0.346 ns) at the slow corner,
0.231 ns typical and 0.190 ns fast, the sample clock at 0.394 ns and TCK at
0.366 ns, the trunk rule met (2,080 um, 1,927 um of it on Metal5 and
TopMetal1) and no net but the trunk on TopMetal1;
``scripts/check_utilization.tcl`` at 54.70%; ``scripts/check_em.py`` with
the worst wire at 0.667 of its derated limit (a Metal1 rail); and the scan
shift, X-after-reset and BIST netlist simulations, the last with BIST of all
twelve SRAMs in 31,109 core cycles, the review's P5 cases (twice, after
``trst_n`` alone, after a chip reset with the start level high) passing and
the planted fault in ``u_acc1`` reported.

The trunk is whole in run T where it was open in run S, so the clock
arrives about 0.3 ns later than run S's figures read: 3.153 ns against
2.867 ns for the latest core sink.

Weaknesses of the trunk step, read from its code after run T and not
mended, since a change to the flow after run T would no longer be the
flow that release 1.1 ran:

- The loop that takes the trunk's wires off is written twice, in
  ``route_trunk_whole`` and in ``flow/trunk_route.tcl``, and
  ``trunk_nets`` repeats the non-default-rule test that
  ``check_trunk_parasitics`` makes for itself. ``flow/eco_lift.tcl`` names
  the trunk as the trunk buffer's input and output nets, and
  ``scripts/check_clock.tcl`` traces it from the clk pad: three
  definitions, which agree on ``core_clk`` and ``clk_trunk`` today.
- The step extracts each routed database, and the next ECO round extracts
  the same database again (about 30 s each, and a spare set of SPEF files
  per stage).
- The step catches any error of ``check_trunk_parasitics``, not only an
  open trunk (FLW-0071): a missing net or a SPEF that cannot be read would
  also start the trunk's route alone before the stage stops with FLW-0075,
  whose message then names an open trunk. The FLW-0071 line of a trunk that
  is then mended stays in the round's log.
- The trunk's route alone reports its antenna violations but does not stop
  on them or repair them; sign-off's antenna check is what would find one.
  Run T's three such routes had none.

12. Not Run
===========

The following was not run or not checked here:

- a router setting or flow that keeps a routed trunk whole when the
  detailed router changes it; the flow routes an open trunk again alone
- the estimate at any corner but the typical one, and glitch power
- power of the random and default patterns before routing
- a gate for each host register, which the architecture's table names; the
  host registers share one gate (``doc/plan.rst``, section 7.4)
