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
core on TopMetal1 (vertical, VDD and VSS alternating every 30 um) and
TopMetal2 (horizontal, alternating every 45 um). The vertical straps are set
off so that a gap between two of them is centred on the clk pad's core-side
pin, where the core clock trunk runs down on TopMetal1. The Metal1 follow-pins of the standard-cell rows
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
straps, vertical          TopMetal1               4           60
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
total power                                 62.41 mW
pads' own power, left out of the drop        0.09 mW
power drawn from the grid                   62.32 mW
current per net at 1.2 V                    51.9 mA
current per net at 1.25 times the power     64.9 mA
==========================================  ============

3. Static IR Drop
=================

The specification limits the static drop of each rail to 2% at 1.25 times
the workload's peak power. The analysis is linear in the current, so the
limit that sign-off applies at the workload's own power is 1.6% of 1.2 V
(19.2 mV, ``ir_drop_pct`` in ``signoff/eolienne.limits.toml``). The drop of
VSS is its rise above 0 V, also counted in percent of 1.2 V.

The worst drop of each rail is listed in the table below.

======  =========  =========  ==================  =============================================  ============
Rail    Drop (mV)  Drop (%)   At 1.25 times (%)   Worst pin, x, y (um)                           Limit (%)
======  =========  =========  ==================  =============================================  ============
VDD     2.73       0.228      0.285               ``clkbuf_1_0_0_u_core.engine_clk_nw``,         1.6 (2 at
                                                  789.1, 1769.5                                  1.25 times)
VSS     2.21       0.184      0.230               ``clk_balance_11_buf``, 859.0, 1811.0          1.6 (2 at
                                                                                                 1.25 times)
======  =========  =========  ==================  =============================================  ============

Both rails use under a sixth of the limit. The drop of both rails is
highest in the core's west half, north of its centre, farthest from the
feed points, and the worst pins of both are clock buffers there.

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

Metal1 segments on a follow-pin rail are judged on the rail's cross-section.
The drop tool places its nodes on the cells' own supply shapes where they
overlap a rail, and between two such nodes it may pass the rail's current
along a cell's narrow pin shape (0.20 to 0.26 um). The metal is one
conductor there, at least as wide as the 0.44 um rail, so the check sums the
current of every Metal1 segment on a rail over each piece of the rail's
length and holds that sum to the limit over the rail's width. Read at the
pin shapes' own width, as the check did before, the worst Metal1 segment of
run G was 1.017, and every one over 0.8 lay on such a shape;
the same change reads run F's rails at 0.662 (1.056 before). A segment with
no length along the rail runs inside a cell's own supply shape and is left
to the cell, as an SRAM's are.

The worst ratio of each layer is listed in the table below. A ratio of 1 is
the limit.

==========  =======  ==============  ====  ==================  ======================================
Layer       Ratio    Worst           Net   x, y (um)           Place
==========  =======  ==============  ====  ==================  ======================================
Metal1      0.667    0.2336 mA/um    VDD   1813.49, 1262.52    follow-pin rail
Via1        0.050    0.0070 mA/cut   VDD   1159.09, 1731.24    follow-pin via stack
Metal2      0.037    0.0256 mA/um    VDD   342.62, 1171.80     beside the west VDD ring
Via2        0.050    0.0070 mA/cut   VDD   1158.97, 1731.24    follow-pin via stack, as Via1
Metal3      0.063    0.0441 mA/um    VDD   309.00, 1332.00     pad ring's VDD rail beside the
                                                               ``fe_clk`` pad
Via3        0.050    0.0070 mA/cut   VDD   1158.97, 1731.24    follow-pin via stack, as Via1
Metal4      0.078    0.0544 mA/um    VSS   1065.80, 446.06     SRAM supply pin in the south row
Via4        0.050    0.0070 mA/cut   VDD   1158.97, 1731.24    follow-pin via stack, as Via1
Metal5      0.166    0.1160 mA/um    VDD   332.60, 1073.52     via stack under the west VDD ring
TopVia1     0.134    0.0656 mA/cut   VDD   1038.97, 2289.60    SRAM strap over the north row
TopMetal1   0.255    1.3363 mA/um    VDD   2334.88, 1527.12    east VDD ring beside its feed point
TopVia2     0.035    0.1228 mA/cut   VDD   438.98, 1079.28     strap crossing near the west VDD
                                                               feed
TopMetal2   0.094    0.5292 mA/um    VDD   348.98, 1079.28     west VDD ring beside its feed point
==========  =======  ==============  ====  ==================  ======================================

Every layer and via is within its limit, the worst at 0.667 on a Metal1
rail (0.746 in release 1.0's run I). With the TopMetal1 straps every 60 um
per net (4 um wide) instead of 90 um (6 um wide), a rail carries the current of its cells at most 30 um to
the nearest via stack of its net. The top layers carry the pads' currents at
less than half of their limits, and the worst segment of TopMetal1 lies on
the VDD ring next to a feed point.

.. figure:: images/current_density.png

   Largest ratio of current density to the derated limit in each 7 um
   square, over both nets and every layer. The worst segment of each layer
   is marked with its ratio, the SRAMs are outlined and white squares are
   the feed points.

6. Source of the Figures
========================

Every figure in sections 2, 3 and 5 comes from run T, release 1.1's run:
the final database and netlist of ``make signoff NUM_CORES=12`` from a
clean checkout of cac7b2f (``runs/clock_gating.rst``, section 11), with the
workload and window described in section 2, and the current density from
``scripts/check_em.py`` on that run's tables, as ``make signoff`` ran it.
Release 1.0's run I drew 100.91 mW (99.01 mW from the grid), with drops of
4.23 mV on VDD and 3.41 mV on VSS and a worst current density of 0.746.
``runs/power_patterns.rst`` gives the same analysis of run C's layout for
all three sample patterns, and ``runs/clock_gating.rst`` (section 11) run
T's power and drop for all three. The commands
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
  the feed points are ideal supplies, and the pads' own current (0.09 mW)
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
