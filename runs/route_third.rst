.. ============================================================================
.. route_third.rst  Face-to-face column, clock roots, scan order, density
.. ============================================================================

=====================================
Face-to-Face Column and Channel Roots
=====================================

1. Crossings over the Shelves
=============================

The global route of d0539f6 left 102,655 overflow, two thirds of it on
vertical edges over the east column's shelves. The SRAMs block Metal2 to
Metal4, so no vertical route can cross a shelf, and every shelf faced south.
The processor had therefore spread over three channels (below the banks, the
instruction memories and the data memories), and the placement showed its
registers between 624 and 1,538 um in y. Each net between two of its
channels had to cross a shelf, pass its west end or use the 120 um east
channel.

Two changes were tried side by side, each judged by a global route of the
placement with 10 rounds and ``-allow_congestion`` (4 threads, scratch build
folders). The layer adjustments of 0.35, 0.30, 0.10 and 0.10 had cut the
vertical resource well below the platform's own 0.05. On the tree of d0539f6
alone, 0.15, 0.15, 0.05 and 0.05 halved the overflow.

The column's shelves were then made to face each other in pairs: ``u_acc0``
(pins south) over ``u_acc1`` (pins north), and ``u_imem0``/``u_imem1`` (pins
south) over ``u_imem2``/``u_imem3`` (pins north), with ``u_dmem0`` and
``u_dmem1`` facing the south row. Shelves that stand back to back keep only
their halos. With equal shares the processor's channel was 392 um deep, and
the processor spilled into the banks' channel. The divider, multiplier and CSR
nets then still crossed the shelves between, so the processor's channel was
given five shares of the free height (544 um).

::

    Metal2          663039        408771           61.65%             1 /  6 / 5886
    Metal3          899732        480323           53.39%             9 /  2 / 4026
    Metal4          772776        352961           45.67%             2 / 10 / 2611
    Metal5         1025790        196498           19.16%            10 /  1 / 337
    Total          3361337       1438553           42.80%            22 / 19 / 12860
    [INFO GRT-0018] Total wirelength: 12308594 um

.. list-table:: Global route trials
   :header-rows: 1

   * - Floorplan
     - Adjustments, Metal2 to Metal5
     - Routed database
     - Overflow
     - Wire length
     - Placed WNS
   * - every shelf pins south (d0539f6)
     - 0.35, 0.30, 0.10, 0.10
     - tree
     - 102,655
     - 14.32 m
     - -0.131 ns
   * - every shelf pins south (d0539f6)
     - 0.15, 0.15, 0.05, 0.05
     - tree
     - 55,632
     - 14.37 m
     - -0.131 ns
   * - shelves face to face, equal shares
     - 0.15, 0.15, 0.05, 0.05
     - placement
     - 25,472
     - 12.71 m
     - -0.270 ns
   * - face to face, processor channel 5 shares
     - 0.15, 0.15, 0.05, 0.05
     - placement
     - 12,860
     - 12.31 m
     - -0.072 ns
   * - as above, 100 um between the macros of a shelf
     - 0.15, 0.15, 0.05, 0.05
     - placement
     - 12,706
     - 12.31 m
     - -0.344 ns

The wider gap between a shelf's macros changed little and cost placed slack,
so the shelves keep 40 um. In the chosen floorplan (commit 64622b5), half of
the remaining overflow is still over the back-to-back shelves between the
banks' and the processor's channels, carried mostly by the BIST collars'
buses (169 nets), the dump writer's bank words and the processor's divider
and multiplier. A third lies in the pad ring, where core nets such as
``buf_rdata`` and ``packed_samples`` were routed over edges without resource.

2. Clock Tree
=============

The tree of the new placement still missed the core clock's limits (0.992 ns
skew, 3.876 ns insertion). Its worst leaves hung on wires of 1.3 to 1.4 mm:
the tree builder had put branch buffers of the southeast quadrant at the
south edge, below the column, and joined leaves in the processor's channel
to them. The sample clock's SRAMs were 0.98 ns ahead of its registers for
another reason: the tree builder had copied the sample clock mux
(``clone_1_u_core.u_sample_clock_mux.u_cell``) and left the copy's 79 loads
without a tree, so those loads hung on a 2.8 ns edge.

The fixes were a root buffer after every clock mux, with a check that stops
the stage if the tree builder copies a cell, one root per column channel in
the east half, and the builder's obstruction mode turned off. That mode had
moved branch buffers out of the shelves and the east channel to points far
from their leaves. The trials below were timed at the slow corner, estimated,
on the tree before repair (2 threads, scratch build folders).

.. list-table:: Clock tree trials, slow corner, estimated
   :header-rows: 1

   * - Tree
     - Core skew
     - Core insertion
     - Sample skew
   * - quadrant roots, d0539f6
     - 1.078 ns
     - 4.079 ns
     - 1.154 ns
   * - quadrant roots, face-to-face placement
     - 0.992 ns
     - 3.876 ns
     - 0.975 ns
   * - with the mux root buffer
     - 1.050 ns
     - 4.045 ns
     - 0.457 ns
   * - with channel roots
     - 1.432 ns
     - 4.369 ns
     - 0.457 ns
   * - channel roots, obstruction mode off
     - 0.328 ns
     - 3.276 ns
     - 0.451 ns
   * - quadrant roots, obstruction mode off
     - 0.405 ns
     - 3.330 ns
     - 0.451 ns

With channel roots and the obstruction mode off, the clock check passed skew
and insertion at every corner on that tree (typical 0.273 ns, fast 0.254 ns
core skew). The estimate gives the 1.9 mm trunk the default clock wire, which
puts about 0.65 ns of its delay into the insertion, so the extracted figure
is expected to be lower. The trunk's width and spacing cannot be checked
before it is routed.

3. Scan Order
=============

The global route of the new floorplan's tree (64622b5, 6 threads) still
overflowed by 14,043 and read -3.01 ns of setup on the routes. Its worst
path began at a processor register whose output net reached a dump writer
register 1,080 um away through its scan input. The chains held 3.89 m of
wire, 5,497 of their 7,636 links were over 200 um, and most of that wire ran
on the vertical layers that the shelves had made scarce.

The stitching script sorted the registers by position within each 30 um
band and then by band, and of two stable sorts the outer one decides. The
chains therefore climbed the core's full height at every x. With the sorts
swapped (commit 5418c07) the chains take 0.17 m on the same global placement,
and the global route of the placement has no overflow at all.

::

    Metal2          663039        213322           32.17%             0 /  0 /  0
    Metal3          899732        258291           28.71%             0 /  0 /  0
    Metal4          772776         47286            6.12%             0 /  0 /  0
    Metal5         1025790         32517            3.17%             0 /  0 /  0
    Total          3361337        551416           16.40%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 5229050 um
    [INFO GRT-0303] Global routing runtime = 00:00:38

.. list-table:: Global route before and after the scan order
   :header-rows: 1

   * - Run
     - Scan wire
     - Overflow
     - Wire length
     - Setup on the routes
   * - tree of 64622b5
     - 3.89 m
     - 14,043
     - 13.19 m
     - -3.01 ns
   * - tree of 5418c07, clean checkout
     - 0.17 m (on the global placement)
     - 0
     - 5.23 m
     - -1.32 ns (TNS -197.6 ns)

All the trials of sections 1 and 2 ran with that order, so their overflow
figures overstate the congestion that the floorplan alone causes.

4. Repairs on the Routes
========================

The first detailed route of 5418c07 stopped at once, because every signal
port had two pins, one drawn by ``place_io_terminals`` on the pad cell and
one on the bond pad (``[ERROR DRT-0302] Unsupported multiple pins on bterm
clk``). The bond pads now carry the ports' pins alone (commit e5f92ed).

The setup misses on the routes were weak drivers (``sg13g2_a22oi_1``,
``sg13g2_xnor2_1``) on multiplier nets of 0.10 to 0.12 pF, which run from
the processor's channel to the channel under the data memories and detour
round the shelves between. The placement's estimate had given them 0.07 pF.
Repair inside incremental global routing, as the flow had it, first ran for
over 30 minutes without finishing a pass on the congested floorplan, and on
the clean one stopped the router in setup repair:

::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (302, 94) usage=65535 limit=3400

The stage now repairs slew, setup and hold on the first routes and routes
the design again (scratch build folder, 6 threads, tree of 5418c07). Setup
went from -1.32 ns (TNS -197.6 ns) to -1.05 ns (TNS -14.0 ns) and hold to
-0.09 ns, with 56 slew buffers, 266 setup buffers, 346 cells sized up and 13
hold buffers. The ECO stage repairs in the same way on extracted parasitics.

The setup misses that were left came from placement density. At 0.50 the
processor filled its channel and the global placer spread the rest of it
through the shelves into the channel under the data memories. Density was
then tried at 0.60 and 0.65 from synthesis of the same RTL through the
repairs on the routes (scratch build folders, 3 threads each). The tree
builder copied the sample clock's root buffer on the 0.60 placement, which
the tree stage's check stopped. The sample SRAMs now leave the sample tree
before the tree is built and join its root through branch buffers, as the
core SRAMs do.

.. list-table:: Placement density, repairs on the routes
   :header-rows: 1

   * - Density
     - Wire length
     - Setup on the routes before repair
     - Setup after repair
     - Hold after repair
     - Core skew, slow (estimated)
   * - 0.50 (5418c07)
     - 5.23 m
     - -1.32 ns, TNS -197.6 ns
     - -1.05 ns, TNS -14.0 ns
     - -0.09 ns
     - 0.328 ns
   * - 0.60
     - 4.96 m
     - -0.95 ns, TNS -102.9 ns
     - -0.02 ns, TNS -0.06 ns
     - -0.01 ns
     - 0.290 ns
   * - 0.65
     - 4.93 m
     - -0.81 ns, TNS -221.8 ns
     - -0.43 ns, TNS -7.11 ns
     - -0.01 ns
     - -

The flow places at 0.60 from commit 34ac3bd on.

5. Detailed Route
=================

The first detailed route of a clean checkout (e5f92ed, density 0.50, 8
threads) converged in 30 minutes. The violation counts after each iteration
are listed in the table below.

.. list-table:: Detailed route of e5f92ed
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - Violations
     - 38,504
     - 20,369
     - 18,879
     - 506
     - 6
     - 0

check_antennas then found 68 nets over the ratio, and the diode step aborted
the stage in the global router before the route had been written:

::

    [INFO GRT-0015] Inserted 122 diodes.
    Signal 6 received
     7# grt::GlobalRouter::removeWireUsage(odb::dbWire*)
     8# grt::GlobalRouter::updateDirtyNets(...)
    10# grt::GlobalRouter::repairAntennas(...)

The router's layer range ended at Metal5, while the trunk and any net that
the detailed router had taken up to TopMetal1 hold wires above it. The route
is now written before the diode rounds, which run in a session of their own
with the range up to TopMetal1 (commit 2dd2fd6). If that session fails, the
stage keeps the route without diodes and the antenna report stands.

6. Final Run
============

The final run is a clean checkout of df3640c (density 0.60) at 7 threads.
Its first detailed route was stopped when the diode step's abort was found
in the run of e5f92ed, and ``make signoff`` was resumed at 2dd2fd6, whose
later commits change only the routing and ECO scripts, from the detailed
route stage on. The detailed route took 44 minutes to 0 violations (39,389,
21,172, 19,788, 849, 7, 2, 0), and two rounds of diodes in their own session
cleared 55 antenna nets. On extracted routes the ECO stage read -0.33 ns of
setup (TNS -7.89 ns) and -0.09 ns of hold, added 34 slew buffers and 19 hold
buffers, sized 8 cells, and routed 214 touched nets again to 0 violations
and no antenna violation. The finish stage streamed and sealed the GDS, and
its tiled fill (12.5 minutes) wrote ``6_final.gds``.

The make run was stopped after the finish stage, before the views and the
whole sign-off run, which could not have finished before the session's stop
(the DRC deck with its extra rules alone had run for over 40 minutes on an
unrouted GDS). Sign-off's
timing and layout checks ran on the final database with ``--only`` in
folders of their own, and the own checks ran on it directly:

::

    FAIL  setup/func/slow_1p08V_125C: -0.9383 ns, u_core.u_cpu.clear_state$_DFF_PN1_/Q
          to u_core.u_cpu.u_csr.instret_count[62]$_DFFE_PN0P_/D; 499 of 16756 endpoints miss
    FAIL  hold/shift/slow_1p08V_125C: -1.6467 ns, scan_in[0] to
          u_core.u_cpu.u_multiplier.stage_rows[0][50]$_DFFE_PP_/SCD
    ERROR structure: yosys: Cannot add cell `\clk_align_e0_delay27218' because a
          signal with the same name was already created
    utilization %                     53.29
    slow     core       7414    2.107    2.412    0.305
    trunk wire: 1915 um, 1815 um on Metal5 and TopMetal1

The placement, grid, macros, corners and antenna checks passed, and the
routing check passed 5 of its 6 items. Its top_layer item counts the 32
signal ports, whose pins lie on the kit's TopMetal2 bond pads, as nets above
TopMetal1. Power and IR drop stopped on the netlist fault below. The worst setup
paths run from ``clear_state`` through chains of ``sg13g2_buf_1`` fanout
buffers, each on 0.1 to 0.2 pF, which the ECO stage timed at +0.011 ns with
the nominal extraction and sign-off at its maximum RC. Shift hold at the
scan inputs is outside the flow's functional timing. The delay buffers'
nets shared their buffers' names, which stops Yosys on the final netlist
and cost those nets their parasitics (fixed in 216915f). Fifteen signal
nets reach TopMetal1.

Not run or not finished on this database: current density, DRC, LVS, gate
simulation, equivalence, the RTL match and the own netlist simulations.

7. Whole Sign-off from a Clean Checkout
=======================================

Run C is one ``make signoff`` from a clean checkout of cb85078 at 7 threads,
started at 08:51. The layout stages repeated the final run's figures (global
route without overflow, detailed route 40 minutes to 0 violations, two diode
rounds, ECO at nominal extraction -0.31 ns read, 34 slew buffers, 37 hold
buffers, 301 nets routed again). Sign-off ran every check and ended at 14:40
with SIGNOFF FAIL:

::

    FAIL  setup/func/slow_1p08V_125C: -0.93617 ns, clear_state to instret_count[62];
          509 of 16756 endpoints miss, by 113.3 ns in all
    FAIL  hold/shift/slow_1p08V_125C: -1.6449 ns, scan_in[0] to stage_rows[0][50]/SCD
    FAIL  removal/shift/slow_1p08V_125C: -0.17656 ns at u_sample_reset.stage1/RESET_B
    FAIL  hold/func/fast_1p32V_m40C: -0.051241 ns to u_imem0 A_DIN[31]
    fail  final/test=processor: result word 83 is 0x2949cdba, expected 0x00000000
    fail  rule/M3Fil.b: 70 of 'Min. Metal3:filler space = 0.42'
    PASS  lvs, ir, power, equiv, rtl, structure, crossings, parasitics, clocks
    CHECK UTILIZATION PASS (53.30%); SCAN SHIFT, X AFTER RESET, BIST NETLIST SIM PASS

Twelve pending rows no longer failed and were removed. The gate simulation
miss is a test program fault: the count of trap records overwrote the trap
pointer, so the fourth record went to 0x140, and word 83 kept the memory's
start value, zero in the RTL model and random at gate level (fixed in
ab462bc). DRC found only spacing markers of the own fill (111 of five
rules). The current density script could not match 227,863 of the drop
tool's segments, which lie over via stacks and in their landing metal; with
e006b84 every segment is matched and the worst is 0.795 of the derated
limit (Metal1, VSS).

The setup and shift misses are timing that the flow did not see. Timed at
sign-off's capacitance (1.12 times nominal at slow, 0.88 at fast) in the
functional and shift modes at once, the previous final route read -1.11 ns
of setup and -1.65 ns of shift hold, as sign-off did. One round of repairs
in those four scenes took it to -0.34 ns and met shift hold and removal
(extracted again, own report). dfdf833 makes that the ECO stage, in two
rounds, because nets changed in a round are timed without wire until
routed. Its run (D, resumed at the ECO from run C's route) was cut at the
session's stop in its finish stage, so no sign-off figure exists for it.

.. list-table:: Run C against the final run of section 6
   :header-rows: 1

   * - Figure
     - Section 6
     - Run C
   * - setup, slow (ns)
     - -0.938
     - -0.936
   * - shift hold, slow (ns)
     - -1.65
     - -1.645
   * - checks passing
     - 5 of those run
     - 16, LVS and IR drop among them
   * - DRC, LVS
     - not run
     - 111 fill markers, pass

Run D, a checkout of dfdf833 resumed at the ECO from run C's route, ran both
ECO rounds, the finish stage and the whole sign-off before the stop. Setup
came to -0.323 ns (27 endpoints, from -0.936 ns), every hold and removal
check passed, gate simulation passed with the fixed test program, and the
SRAM pin slews fell from 37 to 7. The grid check found 249,068 supply pins
of fill cells and diodes of the second round on no net, so IR drop could
not be computed; the cause in the second round's global_connect was not
found before the stop.
