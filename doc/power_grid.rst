.. ============================================================================
.. power_grid.rst  Supply grid, static IR drop and current density
.. ============================================================================

=======================
Eolienne-BB Power Grid
=======================

1. Grid
=======

The core supply VDD (1.2 V) and its ground VSS are carried by one grid over
the whole core, which is 1,915 um square inside a 2,675 um die. A ring of each
net runs around the core on TopMetal1 and TopMetal2 and meets the pad ring in
front of each of the six VDD and six VSS pads. Straps of both nets cross the
core on TopMetal1 (vertical) and TopMetal2 (horizontal), VDD and VSS
alternating every 45 um. The Metal1 follow-pins of the standard-cell rows
join the TopMetal1 straps through via stacks. The twelve SRAMs have their
supply pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``) upright on Metal4, which
the core grid does not reach, so Metal5 straps cross each macro and climb to
TopMetal1. No other supply metal is on Metal2 to Metal5. The grid is built
by ``flow/grid.tcl`` and its sizes are derived in the plan (section 9, Power
Grid).

The grid's shapes are listed in the table below. Each ring is 20 um wide,
the VSS ring inside the VDD ring, 5 um apart and 5 um outside the core.

========================  ======================  ==========  ==================
Part                      Layer                   Width (um)  Pitch per net (um)
========================  ======================  ==========  ==================
ring                      TopMetal1, TopMetal2    20
straps, vertical          TopMetal1               6           90
straps, horizontal        TopMetal2               6           90
follow-pins               Metal1                  0.44        7.56 (two rows)
SRAM straps               Metal5                  2           20
========================  ======================  ==========  ==================

Each net is fed at six points on its ring, one in front of each of its pads.
The points are the ``sources`` of ``[power]`` in ``signoff/eolienne.toml``, and
the pads that they belong to are listed in the integration notes (section 6,
Supplies and Power).

2. Workload and Power
=====================

The grid is judged at the power of the testbench's workload run with the
words sample pattern (``+test=workload +pattern=words``), which gives the
highest power of the three sample patterns. It tracks 24 channels on three
bands with full-activity samples and the loop code running. Sign-off counts
the activity over the tracking window only, from 2,080,000 ns to 2,580,000 ns
of the run (``from_ns`` and ``to_ns`` of ``[power]``), because the first 2 ms
load code and contexts over SPI and are not the peak. Power is taken at the
typical corner (typ_1p20V_25C).

The power and the supply current are listed in the table below.

==========================================  ============
Figure                                      Value
==========================================  ============
total power                                 100.59 mW
pads' own power, left out of the drop        1.90 mW
power drawn from the grid                   98.70 mW
current per net at 1.2 V                    82.2 mA
current per net at 1.25 times the power     102.8 mA
==========================================  ============

3. Static IR Drop
=================

The specification limits the static drop of each rail to 2% at 1.25 times
the workload's peak power. The analysis is linear in the current, so the
limit that sign-off applies at the workload's own power is 1.6% of 1.2 V
(19.2 mV, ``ir_drop_pct`` in ``signoff/eolienne.limits.toml``). The drop of
VSS is its rise above 0 V, also counted in percent of 1.2 V.

The worst drop of each rail is listed in the table below.

======  =========  =========  ==================  =========================  ============
Rail    Drop (mV)  Drop (%)   At 1.25 times (%)   Worst pin, x, y (um)       Limit (%)
======  =========  =========  ==================  =========================  ============
VDD     4.17       0.348      0.435               FILLER_215_1556, 1128.0,   1.6 (2 at
                                                  1194.5                     1.25 times)
VSS     3.49       0.291      0.364               FILLER_307_1781, 1237.0,   1.6 (2 at
                                                  1546.0                     1.25 times)
======  =========  =========  ==================  =========================  ============

Both rails use under a quarter of the limit. The drop of both rails is
highest in the middle of the core, farthest from the feed points, west of
the SRAM column.

.. figure:: images/ir_drop.png

   Static drop of VDD and VSS at the cell and SRAM supply pins, each 14 um
   square showing its worst pin. The SRAMs are outlined, white squares are the feed points
   and the open square is the worst pin.

4. Current Limits
=================

The current limit of every supply wire and via is the DC current density
(``DCCURRENTDENSITY AVERAGE``) of the kit's technology LEF, halved for
125 C and twenty years of operation and taken at 70%. Wire limits are per um
of width and via limits per cut. The currents of the drop analysis are
scaled by 1.25 before they are held to these limits, so that the check is
made at 1.25 times the workload's power.

The derived limit of each layer is listed in the table below.

==========  ==========  ===============  ===============  ======
Layer       LEF value   Halved (x 0.5)   Limit (x 0.7)    Unit
==========  ==========  ===============  ===============  ======
Metal1      1           0.5              0.35             mA/um
Via1        0.4         0.2              0.14             mA/cut
Metal2      2           1                0.7              mA/um
Via2        0.4         0.2              0.14             mA/cut
Metal3      2           1                0.7              mA/um
Via3        0.4         0.2              0.14             mA/cut
Metal4      2           1                0.7              mA/um
Via4        0.4         0.2              0.14             mA/cut
Metal5      2           1                0.7              mA/um
TopVia1     1.4         0.7              0.49             mA/cut
TopMetal1   15          7.5              5.25             mA/um
TopVia2     10          5                3.5              mA/cut
TopMetal2   16          8                5.6              mA/um
==========  ==========  ===============  ===============  ======

5. Current Density
==================

``scripts/check_em.py`` reads the current of every grid segment from the drop
analysis, finds the width of its wire or the cuts of its via in the layout,
and divides the current at 1.25 times by the limit of section 4. Segments
that lie wholly inside an SRAM or a pad cell belong to the cell and are not
judged (138 in the run of section 6).

The worst ratio of each layer is listed in the table below. A ratio of 1 is
the limit.

==========  =======  ==============  ====  ==================  ======================================
Layer       Ratio    Worst           Net   x, y (um)           Place
==========  =======  ==============  ====  ==================  ======================================
Metal1      1.056    0.3697 mA/um    VSS   601.49, 1137.78     follow-pin beside the engine clock's
                                                               leaf buffer
                                                               ``clkbuf_leaf_92_u_core.engine_clk_sw``
Via1        0.021    0.0029 mA/cut   VDD   1884.71, 1262.52    follow-pin via stack east of the
                                                               processor's channel
Metal2      0.091    0.0634 mA/um    VSS   2019.99, 1304.10    follow-pin via stack
Via2        0.024    0.0033 mA/cut   VDD   1884.99, 1262.52    follow-pin via stack, as Via1
Metal3      0.095    0.0666 mA/um    VDD   309.00, 1332.00     pad ring's VDD rail beside the
                                                               ``fe_clk`` pad
Via3        0.024    0.0033 mA/cut   VDD   1887.45, 1262.52    follow-pin via stack, as Via1
Metal4      0.208    0.1457 mA/um    VDD   1074.63, 2248.88    supply pin at the east end of
                                                               ``u_sb_l1``
Via4        0.059    0.0082 mA/cut   VDD   1074.63, 2268.88    SRAM strap over ``u_sb_l1``
Metal5      0.274    0.1920 mA/um    VDD   332.60, 1073.52     via stack under the west VDD ring
TopVia1     0.113    0.0553 mA/cut   VDD   1075.56, 2269.60    SRAM strap over ``u_sb_l1``
TopMetal1   0.421    2.2113 mA/um    VDD   2334.88, 1527.12    east VDD ring beside its feed point
TopVia2     0.059    0.2061 mA/cut   VDD   447.66, 1079.28     strap crossing 110 um from the west
                                                               VDD feed
TopMetal2   0.360    2.0148 mA/um    VDD   1075.16, 2334.46    north VDD ring beside its feed point
==========  =======  ==============  ====  ==================  ======================================

Every layer but Metal1 is within its limit. Two pieces of one VSS
follow-pin exceed it by 5.6%, and no other Metal1 segment does. A 0.44 um
rail carries the current of its cells up to 45 um to the nearest via stack,
and the worst one lies beside a ``sg13g2_buf_16`` of the engine's clock
tree, whose neighbours on the same rail draw much current too. On run C's
layout with the same workload the worst follow-pin read 0.931. The miss is
open (``signoff/pending``); denser TopMetal1 straps or a placement that
keeps such a buffer off the busiest rows would mend it. The top layers carry the pads' currents at
less than half of their limits, and the worst segments of TopMetal1 and
TopMetal2 lie on the VDD ring next to a feed point.

.. figure:: images/current_density.png

   Largest ratio of current density to the derated limit in each 7 um
   square, over both nets and every layer. The worst segment of each layer
   is marked with its ratio, the SRAMs are outlined and white squares are
   the feed points.

6. Source of the Figures
========================

Every figure in sections 2, 3 and 5 comes from run F, the final database and
netlist of ``make signoff`` at commit a95126a (a clean checkout of c0cda5e
holding run E's databases up to the first detailed route), with the workload
and window described in section 2. ``runs/power_patterns.rst`` gives the
same analysis of run C's layout for all three sample patterns. The commands
are listed below, with BUILD
as the build folder of the run and RUN as the sign-off output folder.

::

    signoff run signoff/eolienne.toml -D build=BUILD --only power,ir --out RUN
    python3 scripts/check_em.py RUN
    python3 scripts/supply_maps.py RUN

The two maps are generated by ``scripts/supply_maps.py``, which writes
``doc/images/ir_drop.png`` and ``doc/images/current_density.png``. It derives
current density with the functions of ``scripts/check_em.py`` and gives the
same worst ratio for every layer. A newer run replaces the table of section
2, the table of section 3, the table of section 5 and the two maps.

7. Scope of the Analysis
========================

Sign-off's drop analysis is static. Each instance draws its average power
over the tracking window as a constant current, and the resistive network
of the grid's wires and vias is solved with the kit's resistances. Each net
is held at its ideal supply at the six feed points on the ring.

The analysis leaves out the following, which chip integration must
account for:

- the path from each bond pad through its pad cell to the feed point, since
  the feed points are ideal supplies, and the pads' own current (2.28 mW)
- the package and the bond wires
- dynamic drop, which the clock edges and the correlator's switching cause
  within a cycle
- glitch power, since the activity comes from a simulation without cell
  delays
- power at any corner but the typical one
- IOVDD and IOVSS, which feed no logic cell or macro

Note that the current density check sees only the supply segments that the
drop analysis reports. Segments inside the SRAMs and the pad cells are left
to those cells, and signal wires are not judged here.
