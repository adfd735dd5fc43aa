.. ============================================================================
.. integration.rst  Pads, clocks, supplies and test modes for chip integration
.. ============================================================================

=============================
Eolienne-BB Integration Notes
=============================

1. Design
=========

Eolienne-BB is the tracking baseband of a triple-band GNSS integrity monitor,
a full chip in IHP SG13G2. The die is 2,675 um square with a core of 1,915 um,
and it carries 56 pads, twelve SRAMs of the kit and one flat core clocked at
140 MHz. Samples of L1, L2 and L5 enter on the front end's forwarded clock, a
host reaches every memory and register over SPI, and an IEEE 1149.1 TAP runs
memory BIST. Function, registers and port timing are specified in the
interface specification (``doc/interface.rst``), and floorplan and clocking in
the plan (``doc/plan.rst``).

Every figure below names the run that gave it. Run C is ``make signoff`` on a
clean checkout of commit cb85078. Run D is a checkout of commit dfdf833,
resumed at the ECO from the route of run C. Run F's, run G's and run I's
final databases are described in ``runs/closure.rst`` (sections 5, 8, 9 and
10); run I, the signed-off run, is ``make signoff`` from a clean checkout of
b133426 with the ECO's lift steps of 6cdfa25, signed off at efab628. All
runs are listed in ``runs/runs.rst``. The pad ring and the scan chains are the same in the final
databases of both runs.

2. Pads
=======

The pads are listed in the table below in the order in which they are placed,
north and south from west to east, east and west from south to north. Each
pad cell is 80 um wide and 180 um deep. Its bond pad (``bondpad_70x70``, 70 um
square on TopMetal2) sits outside it, and the bond-pad centres are given from
the lower-left corner of the die. The bond-pad pitch is 141 um on the west
edge, 162 um on the north, 151 um on the east and 117 um on the south. The
cells and centres were read from the final database of run D.

=====  ===  ===========  ======================  =======  =======  ==================================
Edge   No.  Pad          Cell                    x (um)   y (um)   Function
=====  ===  ===========  ======================  =======  =======  ==================================
West   1    IOVSS        sg13g2_IOPadIOVss         105.0    421.0  I/O ground
West   2    fe_l5_i[0]   sg13g2_IOPadIn            105.0    562.0  L5 I sample, magnitude
West   3    fe_l5_i[1]   sg13g2_IOPadIn            105.0    703.0  L5 I sample, sign
West   4    fe_l5_q[0]   sg13g2_IOPadIn            105.0    844.0  L5 Q sample, magnitude
West   5    fe_l5_q[1]   sg13g2_IOPadIn            105.0    985.0  L5 Q sample, sign
West   6    VDD          sg13g2_IOPadVdd           105.0   1126.0  core supply
West   7    fe_clk       sg13g2_IOPadIn            105.0   1267.0  sample clock
West   8    VSS          sg13g2_IOPadVss           105.0   1408.0  core ground
West   9    fe_l2_i[0]   sg13g2_IOPadIn            105.0   1549.0  L2 I sample, magnitude
West   10   fe_l2_i[1]   sg13g2_IOPadIn            105.0   1690.0  L2 I sample, sign
West   11   fe_l2_q[0]   sg13g2_IOPadIn            105.0   1831.0  L2 Q sample, magnitude
West   12   fe_l2_q[1]   sg13g2_IOPadIn            105.0   1972.0  L2 Q sample, sign
West   13   fe_l1_i[0]   sg13g2_IOPadIn            105.0   2113.0  L1 I sample, magnitude
West   14   IOVDD        sg13g2_IOPadIOVdd         105.0   2254.0  I/O supply
North  1    fe_l1_i[1]   sg13g2_IOPadIn            442.0   2570.0  L1 I sample, sign
North  2    fe_l1_q[0]   sg13g2_IOPadIn            604.0   2570.0  L1 Q sample, magnitude
North  3    fe_l1_q[1]   sg13g2_IOPadIn            766.0   2570.0  L1 Q sample, sign
North  4    IOVDD        sg13g2_IOPadIOVdd         928.0   2570.0  I/O supply
North  5    VDD          sg13g2_IOPadVdd          1090.0   2570.0  core supply
North  6    VSS          sg13g2_IOPadVss          1252.0   2570.0  core ground
North  7    IOVSS        sg13g2_IOPadIOVss        1414.0   2570.0  I/O ground
North  8    IOVDD        sg13g2_IOPadIOVdd        1576.0   2570.0  I/O supply
North  9    VDD          sg13g2_IOPadVdd          1738.0   2570.0  core supply
North  10   VSS          sg13g2_IOPadVss          1900.0   2570.0  core ground
North  11   IOVSS        sg13g2_IOPadIOVss        2062.0   2570.0  I/O ground
North  12   clk          sg13g2_IOPadIn           2224.0   2570.0  core clock
East   1    IOVSS        sg13g2_IOPadIOVss        2570.0    431.0  I/O ground
East   2    spi_cs_n     sg13g2_IOPadIn           2570.0    582.0  SPI chip select, active low
East   3    spi_sclk     sg13g2_IOPadIn           2570.0    733.0  SPI clock
East   4    spi_mosi     sg13g2_IOPadIn           2570.0    884.0  SPI data in
East   5    spi_miso     sg13g2_IOPadTriOut16mA   2570.0   1035.0  SPI data out, tri-state
East   6    IOVDD        sg13g2_IOPadIOVdd        2570.0   1186.0  I/O supply
East   7    VSS          sg13g2_IOPadVss          2570.0   1337.0  core ground
East   8    VDD          sg13g2_IOPadVdd          2570.0   1488.0  core supply
East   9    IOVSS        sg13g2_IOPadIOVss        2570.0   1639.0  I/O ground
East   10   pps_in       sg13g2_IOPadIn           2570.0   1790.0  one pulse per second
East   11   irq          sg13g2_IOPadOut16mA      2570.0   1941.0  host interrupt, active high
East   12   rst_n        sg13g2_IOPadIn           2570.0   2092.0  chip reset, active low
East   13   IOVDD        sg13g2_IOPadIOVdd        2570.0   2243.0  I/O supply
South  1    IOVSS        sg13g2_IOPadIOVss         397.0    105.0  I/O ground
South  2    tck          sg13g2_IOPadIn            514.0    105.0  TAP clock
South  3    tms          sg13g2_IOPadIn            631.0    105.0  TAP mode select
South  4    tdi          sg13g2_IOPadIn            748.0    105.0  TAP data in
South  5    tdo          sg13g2_IOPadTriOut16mA    865.0    105.0  TAP data out, tri-state
South  6    trst_n       sg13g2_IOPadIn            982.0    105.0  TAP reset, active low
South  7    VDD          sg13g2_IOPadVdd          1099.0    105.0  core supply
South  8    VSS          sg13g2_IOPadVss          1216.0    105.0  core ground
South  9    scan_en      sg13g2_IOPadIn           1333.0    105.0  scan shift enable
South  10   test_mode    sg13g2_IOPadIn           1450.0    105.0  test mode
South  11   scan_in[0]   sg13g2_IOPadIn           1567.0    105.0  scan chain 0 in
South  12   scan_in[1]   sg13g2_IOPadIn           1684.0    105.0  scan chain 1 in
South  13   VDD          sg13g2_IOPadVdd          1801.0    105.0  core supply
South  14   VSS          sg13g2_IOPadVss          1918.0    105.0  core ground
South  15   scan_out[0]  sg13g2_IOPadOut16mA      2035.0    105.0  scan chain 0 out
South  16   scan_out[1]  sg13g2_IOPadOut16mA      2152.0    105.0  scan chain 1 out
South  17   IOVDD        sg13g2_IOPadIOVdd        2269.0    105.0  I/O supply
=====  ===  ===========  ======================  =======  =======  ==================================

In functional use ``test_mode``, ``scan_en`` and both ``scan_in`` pads must be
held low. ``tdo`` is driven only in Shift-IR and Shift-DR, and ``spi_miso``
only while ``spi_cs_n`` is low.

3. Board Conditions
===================

The chip is timed with the board conditions listed in the table below. The
port budgets against these conditions are given in the interface
specification, section 1.

=====================  ==========================================================
Condition              Value
=====================  ==========================================================
output load            8 pF on every output pad
input drive            every input driven as by an ``sg13g2_buf_4``
core supply (VDD)      1.2 V nominal, timed from 1.08 V at 125 C to 1.32 V at -40 C
I/O supply (IOVDD)     3.3 V nominal, timed from 3.0 V to 3.6 V
=====================  ==========================================================

The tri-state pads are characterised up to 10 pF, so the package may add at
most 1.75 pF on ``tdo`` and ``spi_miso`` to the 8 pF of the board and the
pad's own 0.25 pF.

4. Clocks
=========

The chip has three clocks, listed in the table below. They are asynchronous to
each other and need no phase relation. Every signal that crosses between them
passes a two-stage synchronizer or, for the sample buffers, the two-port SRAM
itself, as listed in the plan, section 7.1. The constraints bound each
crossing path by one core period and do not check its hold.

=======  ================  ===========================  ===================  ================
Clock    Pad               Source                       Period               Modes
=======  ================  ===========================  ===================  ================
core     clk (north 12)    board, at the die's          7.142 ns (140 MHz)   functional, BIST
                           northeast corner
core     clk (north 12)    tester                       50 ns (20 MHz)       scan shift
sample   fe_clk (west 7)   front end, forwarded with    28.571 ns (35 MHz)   functional, BIST
                           the samples
tck      tck (south 2)     tester or host JTAG          100 ns (10 MHz)      functional, BIST
=======  ================  ===========================  ===================  ================

``clk`` must run at least 3,216/1,024 times as fast as ``fe_clk`` (110 MHz
at 35 MHz). The core clock pad keeps its place from the previous part's
pinout. In scan shift the sample-domain registers take the core clock through
a clock mux, so ``fe_clk`` is not used and is held low. Sample data must be valid 12 ns after
the rising edge of ``fe_clk`` at the latest and held 0 ns after it.
``spi_miso`` and ``irq`` leave their pads at most 12 ns after the rising edge
of ``clk`` at its pad.

5. Resets
=========

The resets are listed in the table below, with each one's minimum length as
the interface specification, section 8, gives it. Each domain releases the
chip reset through its own two-stage synchronizer, so the release takes
effect only while its clock runs.

================  ==================================  =======================================
Reset             Source                              Minimum length
================  ==================================  =======================================
chip              ``rst_n`` low                       2 ``fe_clk`` periods plus 2 core
                                                      periods (72 ns)
sample alone      CONTROL.sample_reset                held until STATUS.sample_in_reset is 1
processor alone   CONTROL.cpu_reset                   one register write
TAP               ``trst_n`` low, or five TCK cycles  ``trst_n`` low 10 ns, rising with TMS
                  with TMS high                       high
================  ==================================  =======================================

The chip reset clears the core and sample domains but not the TAP. A power-up
sequence therefore runs as follows:

1. With ``clk`` running, ``rst_n`` is held low for at least 72 ns, and
   ``trst_n`` low for at least 10 ns with TMS high.
2. ``rst_n`` and ``trst_n`` are released. ``spi_cs_n`` stays high for 4 core
   periods (28.6 ns) after ``rst_n`` rises.
3. CONTROL.cpu_reset is 1 after the chip reset, so the host loads the
   instruction memory over SPI and then clears that bit.
4. The host or the loop code loads the channels, sets CHANNEL_ENABLE and then
   CONTROL.engine_run.

A sample-alone reset stops the engine at the end of the current block and
restarts the sample side at half A of the buffers.

6. Supplies and Power
=====================

Six VDD and six VSS pads feed the core ring on TopMetal1 and TopMetal2, and six
IOVDD and six IOVSS pads feed the pad ring. Peak power is 62.41 mW at the
typical corner (1.2 V, 25 C), taken over the tracking window of the
testbench's workload run with the words sample pattern, the highest of its
three patterns (random 60.84 mW, default 60.29 mW): 24 channels on three
bands with the loop code running. The figures come from sign-off's power
check on the final netlist of run T, release 1.1's run
(``runs/clock_gating.rst``, section 11). Release 1.0, without the clock
gates, drew 100.91 mW on the same workload (run I).
The power splits as listed in the table below.

==================  ===========
Group               Power (mW)
==================  ===========
clock network            21.65
sequential               27.79
combinational             9.82
SRAMs                     3.06
pads                      0.09
total                    62.41
==================  ===========

The current that each core supply pad carries is listed in the table below.
It was taken from the static IR analysis of the same case, which feeds each
net at the ring beside its six pads, as the current into the grid at each
feed (``scripts/feed_currents.py`` on run T's sign-off tables). The last
column is scaled by 1.25, the margin at which the grid is judged (plan,
section 9). The pads' own power is not in these currents.

==============  ======  ==========================  ====================  ====================
Pad             Edge    Feed centre x, y (um)        Current (mA)          At 1.25 times (mA)
==============  ======  ==========================  ====================  ====================
u_pad_vdd_w0    West    340.2, 1126.0                             11.98                 14.97
u_pad_vdd_n0    North   1090.0, 2334.5                             9.82                 12.28
u_pad_vdd_n1    North   1738.0, 2334.5                             6.97                  8.71
u_pad_vdd_e0    East    2334.9, 1488.0                             7.86                  9.82
u_pad_vdd_s0    South   1099.0, 341.8                              8.37                 10.46
u_pad_vdd_s1    South   1801.0, 341.8                              6.94                  8.68
VDD total                                                         51.93                 64.92
u_pad_vss_w0    West    365.2, 1408.0                             15.66                 19.58
u_pad_vss_n0    North   1252.0, 2309.5                             7.56                  9.45
u_pad_vss_n1    North   1900.0, 2309.5                             5.02                  6.27
u_pad_vss_e0    East    2309.9, 1337.0                            10.90                 13.62
u_pad_vss_s0    South   1216.0, 366.8                              7.72                  9.65
u_pad_vss_s1    South   1918.0, 366.8                              5.08                  6.34
VSS total                                                         51.94                 64.92
==============  ======  ==========================  ====================  ====================

The two totals agree with sign-off's power without the pads' own (62.32 mW,
51.94 mA per net at 1.2 V). On run T's final layout the worst static drop is
2.73 mV (0.228%) on VDD and 2.21 mV (0.184%) on VSS, and the worst supply
current density 0.667 of the derated limit (``doc/power_grid.rst``). Release
1.0's run I, at 100.91 mW, dropped 4.23 mV on VDD and 3.41 mV on VSS, with a
worst current density of 0.746. The I/O supply pads were not analysed, and
their current depends on the board's switching of the 8 pF loads.

7. Test Modes
=============

7.1 Mode pins
-------------

The three modes and the levels that the tester holds are listed in the table
below. Each mode has its own constraints file in ``constraints/``.

===========  ===========  =========  =============  ==========================================
Mode         test_mode    scan_en    clk            Other pins
===========  ===========  =========  =============  ==========================================
functional   0            0          140 MHz        ``scan_in`` low
scan shift   1            1          20 MHz         ``rst_n`` high, ``fe_clk`` and samples low
memory BIST  0            0          140 MHz        started and read through the TAP
===========  ===========  =========  =============  ==========================================

In scan shift the reset synchronizers are bypassed, so ``rst_n`` drives the
registers' resets directly, and the clock gates are enabled. The shift
simulation holds ``trst_n``, ``tck`` and ``fe_clk`` low.

7.2 Scan chains
---------------

The two chains are listed in the table below. Their lengths were traced from
the scan input pad to the scan output pad in the final database of run D.
Together the chains hold 7,636 registers (``sg13g2_sdfrbpq``), and the 74
registers of the TAP are on neither. The order follows the placement, so test
patterns must be built from the final netlist (``eolienne.v`` of the views).

=======  ============  =============  ========  ==========================
Chain    Input         Output         Length    Load at 20 MHz
=======  ============  =============  ========  ==========================
0        scan_in[0]    scan_out[0]       3,818  190.9 us
1        scan_in[1]    scan_out[1]       3,818  190.9 us
=======  ============  =============  ========  ==========================

The scan inputs are constrained with 10 ns of input delay and the scan
outputs with 10 ns of output delay, both against ``clk``. The shift simulation
of the final netlist in run C passed through both chains.

7.3 Memory BIST
---------------

Memory BIST runs March C- on all twelve SRAMs, one at a time at 140 MHz on
``clk``, in the order given in the interface specification, section 7. It
starts when MBIST (opcode 1000) becomes the current instruction at Update-IR.
Its result register of 8 bits is read through Capture-DR and Shift-DR, and the
same status is readable over SPI in BIST_RESULT. The bits are listed in the
table below.

=======  ==========================================
Bit      Content
=======  ==========================================
0        done
1        fail
5:2      index of the first failing SRAM
6        busy
7        constant 1
=======  ==========================================

March C- makes 10 accesses to each of the 256 words of an SRAM, so a run
needs at least 30,720 core cycles (219 us) for the twelve SRAMs. In the BIST
simulation of run I's final netlist (``scripts/bist_netlist_sim.sh``, with
``fe_clk`` running and host traffic over SPI) the run took 31,109 core
cycles (222.2 us) from Update-IR, every SRAM took 1,280 writes and 1,280
reads without error, and the register read done without failure at
227.8 us. The same run with the project's faulty memory model in ``u_acc1``
reported SRAM 5. A tester loads MBIST, waits at least 31,200 core cycles,
and reads the result register through Capture-DR and Shift-DR, or polls it
until ``done`` is set. Loading another instruction, Test-Logic-Reset or a
chip reset aborts a run.

A run ends and reports whatever ``fe_clk`` does: running, stopped before
the start, stopped while the sample side awaits the acknowledge of a release,
stopped or restored during the run. Every BIST port runs on ``clk``, and the
sample buffers' write ports change clock inside the macros while their
enables are low, so the run needs no ``fe_clk`` edge. The sample side is held
in reset for the run, which asserts without ``fe_clk``. After the run it is
released, and it leaves reset only once ``fe_clk`` gives the acknowledge, as
after a sample-alone reset. With ``fe_clk`` stopped, STATUS.sample_in_reset
therefore stays 1 after the run, and STATUS[6] sets after edge D + 8,194 of
the interface specification's count. The run's length for each state of the
sample side is given there, in section 7.2, and the sample side after a run
in section 7.3. Release 1.1 and 1.2 chips differ here:
a run started after a sample-alone release and before its acknowledge never
ends on them, so a tester starts MBIST on those chips with ``fe_clk`` running.

7.4 Identification
------------------

The instruction register is 4 bits long and IDCODE is selected after
Test-Logic-Reset. The IDCODE value is 0x1E01_B001 (version 1, part number
0xE01B). Its manufacturer field (bits 11 to 1) is 0 and must be assigned at
integration. There is no boundary-scan register.

8. Hand-off Views
=================

``make views`` writes the views of the final layout into
``build/eolienne/views``, and ``make finish`` writes the layout itself. The
files are listed in the table below.

==============================  ================================================
File                            Content
==============================  ================================================
``6_final.gds``                 layout with seal ring and fill, in
                                ``build/eolienne``
``eolienne.lef``                abstract, pins on the TopMetal2 bond pads
``eolienne.v``                  netlist
``eolienne_power.v``            netlist with supply pins
``eolienne.sdc``                functional constraints as the layout was timed
``eolienne.spef``               parasitics extracted with the kit's OpenRCX
                                rules
``eolienne_slow.lib``           timing model, slow corner
``eolienne_typ.lib``            timing model, typical corner
``eolienne_fast.lib``           timing model, fast corner
==============================  ================================================

The corners of the timing models are listed in the table below. Each model is
written in a session of its own with propagated clocks, the one SPEF and ideal
input transitions, so that the board's drive is not counted into its arcs.
The kit's rules hold a single nominal extraction, which serves every corner.

========  ====================  =====================  ========================
Corner    Standard cells        I/O pads               SRAMs
========  ====================  =====================  ========================
slow      1.08 V, 125 C         1.08 V, 3.0 V, 125 C   1.08 V, 125 C
typical   1.2 V, 25 C           1.2 V, 3.3 V, 25 C     1.2 V, 25 C
fast      1.32 V, -40 C         1.32 V, 3.6 V, -40 C   1.32 V, -55 C
========  ====================  =====================  ========================

9. Sign-off Status
==================

**Release 1.2 is signed off.** Its run X, one clean ``make signoff``,
rebuilt release 1.1 and gave SIGNOFF PASS at level ``eolienne``, then built
the ECO on that database and gave SIGNOFF PASS at level ``eolienne_eco``,
with every own check passing on both final databases: every timing check
passes in every mode and corner (worst setup +0.145 ns, worst hold
+0.041 ns at ``eolienne_eco``), with DRC (main and extra rules), LVS, IR
drop, the grid, routing, antennas, the electrical limits, the frozen
comparison against release 1.1's database and the ECO's goals, and the
clock and trunk check (no net but the core clock trunk on TopMetal1),
utilization, current density, the new leaves' arrival, scan shift,
four-state reset and the BIST netlist simulation. The README's table of targets and results gives each figure with
its run, and its section Release 1.2 the release run.

A chip that integrates release 1.2 takes the views from
``build/eolienne_eco/views`` of ``make signoff``; release 1.1's views, in
``build/eolienne/views``, hold no sample-loss monitor. Releases 1.1
(run T) and 1.0 (run I) were signed off before it.

**Release 1.3** is run R's build, one clean ``make signoff`` of deda9a6,
which gave SIGNOFF PASS at level ``eolienne`` (worst setup +0.152 ns, worst
hold +0.047 ns, DRC and LVS clean, 57.78 mW), and ``--release`` on that
build passed too. Every own check passes but the clock check, which holds
the clock trunk to twice the minimum width and spacing on every layer and
fails at three pins: the router tapers the trunk to the default width for
4.5 um of Metal2 at the clk pad, ``clk_trunk_buf`` and one antenna diode,
and six of its via pads and stub shapes sit closer than twice the minimum
spacing to the landing cells' own metal. Release 1.3 is therefore not
signed off on that target, which ``signoff/pending`` lists. Its views are
in ``build/eolienne/views`` of ``make signoff`` of deda9a6 or of the head.

10. Release 1.2: Sample-Clock Loss
==================================

Release 1.2 reports a front end that has stopped delivering samples. The
core counts its own cycles since the last block-ready event, and when 8,192
cycles (58.5 us) pass without one it sets a sticky status bit and an
interrupt bit. No pad, clock or crossing is added, and every other register
and the processor's interrupt behave as in release 1.1. The new bits are
listed in the table below. The exact set cycle and the effect of each reset
and clear are given in the interface specification, section 5.5.

==============  ===  ========================  ======  ===================================
Register        Bit  Name                      Reset   Function
==============  ===  ========================  ======  ===================================
CONTROL         5    irq_sample_lost_enable    0       IRQ_STATUS[2] drives ``irq``
STATUS          6    sample_lost               0       sticky, cleared by STATUS_CLEAR[6]
IRQ_STATUS      2    sample loss               0       cleared by a write of 1 to bit 2
==============  ===  ========================  ======  ===================================

``irq`` is now the registered OR of three sources, each with its enable in
CONTROL: the swap (IRQ_STATUS[0], CONTROL[3]), the 1PPS edge (IRQ_STATUS[1],
CONTROL[4]) and the sample loss (IRQ_STATUS[2], CONTROL[5]). A host that
takes ``irq`` reads IRQ_STATUS to tell them apart.

The count is held while the chip reset, CONTROL.sample_reset or the BIST
sample hold is asserted, and it runs while the core waits for the front end
to acknowledge a release, so a front end that is already dead when the host
restarts it with the sample-alone reset is still reported 58.5 us later. A
clear of either bit while ``fe_clk`` is still absent does not take effect,
because the saturated count sets the bits again in every cycle. The board
must therefore restore ``fe_clk`` before it clears them. A stopped ``fe_clk``
also sets the bits during configuration, where the front end is often held
off, so software clears them once blocks arrive and before it enables the
interrupt.

11. Release 1.3: Spare Cells and Metal-Only Changes
===================================================

Release 1.3 carries spare cells in its base layers, so that a small late fix
can be made in the metal layers alone. A fix of that size is a register bit
with its write decode, a sticky status bit with its set and clear, an
interrupt or enable term, a gate term of up to five gates in any unit, or up
to four new registers in the host registers, the channel sequencer with the
loss monitor, the BIST controller with the TAP, or the processor's CSRs. A
larger change, such as release 1.2's 18 registers and 14-bit counter, goes
through an all-layer revision or a placed ECO as release 1.2 did.

11.1 Where the spares are
-------------------------

A logic cluster stands near the centre of each tile of a 5 by 5 grid over
the core, so every standard cell lies within about 270 um of one. A register
bank stands at the centre of the flip-flops of each of the four units named
above. Each cluster holds two ``nand2_1``, two ``nor2_1``, one ``a21oi_1``,
one ``o21ai_1``, one ``mux2_1``, two ``inv_1``, one ``buf_4``, one
``dlygate4sd3_1`` and a low and a high tie. Each bank holds the same gates
with two ``mux2_1``, two ``xor2_1`` and two ``dlygate4sd3_1``, and four
scan flip-flops with reset (``sdfrbpq_1``). The instances are named
``spare_tile_C_R_KIND_N`` (column C from the west, row R from the south) and
``spare_bank_UNIT_KIND_N``. ``scripts/check_spares.tcl`` on a database lists
every group with its place.

11.2 Using a spare
------------------

Every gate input of a spare sits on its group's tie, high on NAND inputs,
``a21oi`` A1 and A2 and ``o21ai`` B1, low elsewhere, so an unused input can
stay where it is. Gate outputs are open. A spare flip-flop is already a sink
of the ungated core clock tree and a register of a scan chain, with its data
input on the low tie and its reset on the high tie. A change that uses one
moves its data input, and its reset to the core reset where the register
must reset, and takes its output. Its clock and its scan connections stay,
so the tree's balance and the chains are unchanged.

A metal-only change starts from the released final database, never from a
rebuild that differs from it. ``make signoff`` writes the base-layer digest
of its final database (``scripts/base_digest.tcl``: the SHA-256 of every
instance's name, master, place and orientation, fill, decap, taps and
diodes included) and compares it with the digest committed with the
release. A change script must run the same comparison and stop before its first
edit when they differ.

New nets routed beside the clock tree move it. In release 1.2's ECO, two new
nets routed beside the H-tree net ``clk_htree`` (Metal5, no non-default
rule) raised its capacitance from 117.5 to 132.7 fF and made every core sink
3.8 ps later at the slow corner (5.3 ps in an earlier run of the same ECO),
and three new leaves on one branch net made that branch's other leaves 37
to 39 ps later. A metal-only change should therefore keep new nets a track
away from the H-tree and hang no new load on a clock net, and it must
measure insertion, skew and hold again over every sink.
