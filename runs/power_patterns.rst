.. ============================================================================
.. power_patterns.rst  Power, IR drop and current density by sample pattern
.. ============================================================================

=============================
Workload Patterns on Run C
=============================

1. Runs
=======

The workload run of the bench tracks 24 channels on three bands with the
loop code running, and takes one of three sample patterns: the default
(alternating samples, each buffer word the complement of the one before),
``+pattern=random`` and ``+pattern=words`` (eight samples of +3, then eight
of -3). Review finding R15 expected the default to understate the
correlator's activity, because complementary successive samples cancel
adjacent wiped products in the adder trees.

Each pattern was run through sign-off's ``power`` and ``ir`` checks on the
final database and netlist of run C, a clean checkout of cb85078. The
configuration was run C's own, with only the workload's plusargs changed in
a scratch copy. The three runs went side by side at one thread each:

::

    signoff run signoff/eolienne.toml -D build=RUN_C/build/eolienne \
        --only power,ir --out OUT/words -j 1

``scripts/check_em.py`` of e006b84 then read each run's current tables.

Sign-off counts activity over the whole run, 2,604 us, but samples flow only
from 2,044 us to 2,586 us. Those times were printed by a scratch copy of the
bench with three ``$display`` lines added. The first 2 ms load the loop code
and the contexts over SPI, and the whole-run figure is not the required peak.
Each pattern was therefore run a second time with ``from_ns = 2080000`` and
``to_ns = 2580000`` in the scratch configuration's ``[power]`` table. That
window starts after the first block is ready and ends before ``fe_clk``
stops, so it holds only 24 channels tracking with the loop code running.

::

    pass  total 66.82 mW on the run test=workload,pattern=words, mode func, corner typ_1p20V_25C
    note: activity is counted from 2.08e+06 to 2.58e+06 ns of the run's 2.60441e+06
    pass  total 100.4 mW on the run test=workload,pattern=words, mode func, corner typ_1p20V_25C

2. Power
========

Power by component is listed in the table below, in mW at the typical
corner (typ_1p20V_25C). The default pattern over the whole run repeats run
C's 66.42 mW exactly.

==============  =======  =======  =======  ========  ========  ========
Window          Whole run                  Tracking window
--------------  -------------------------  ----------------------------
Component       default  random   words    default   random    words
==============  =======  =======  =======  ========  ========  ========
total           66.420   66.339   66.816   98.248    97.794    100.424
internal        53.419   53.484   53.653   74.818    75.097    76.196
switching       12.985   12.839   13.147   23.413    22.681    24.212
leakage         0.016    0.016    0.016    0.016     0.016     0.016
clock           32.479   32.479   32.479   43.636    43.636    43.636
sequential      31.021   31.051   31.185   41.710    41.817    42.754
combinational   1.587    1.701    1.828    7.515     8.064     8.686
macro           0.858    0.853    0.853    3.090     3.065     3.066
pad             0.475    0.256    0.472    2.297     1.210     2.281
==============  =======  =======  =======  ========  ========  ========

The words pattern gives the highest power in both windows, 2.2% over the
default while tracking. Its gain is in the correlator (``u_datapath``),
whose instances take 14.69 mW while tracking against 13.27 mW with the
default. Eight equal samples give
products that add instead of cancelling, and the sign of every product flips
at each word, so the trees and accumulators swing over their full range.
Random samples raise the combinational power as well, but halve the pad
power. Most of the pad power is the ``scan_out[1]`` output pad, which
follows the last flip-flop of its chain in functional mode. Clock power does
not depend on the pattern.

3. IR Drop and Current Density
==============================

The static drop of each rail is listed in the table below, in percent of
1.2 V and in mV, against the limit of 1.6% at the workload's power.

======  ====================  ====================  ====================
Rail    default               random                words
======  ====================  ====================  ====================
Whole run
------------------------------------------------------------------------
VDD     0.27225 %, 3.27 mV    0.27275 %, 3.27 mV    0.27342 %, 3.28 mV
VSS     0.21942 %, 2.63 mV    0.21975 %, 2.64 mV    0.22033 %, 2.64 mV
Tracking window
------------------------------------------------------------------------
VDD     0.35025 %, 4.20 mV    0.35267 %, 4.23 mV    0.35650 %, 4.28 mV
VSS     0.28275 %, 3.39 mV    0.28625 %, 3.44 mV    0.29092 %, 3.49 mV
======  ====================  ====================  ====================

The worst supply current density of each layer and via is listed in the
table below as a ratio to the derated limit. The script takes 1.25 times the
drop tool's currents and holds them to 0.35 times the LEF's DCCURRENTDENSITY.

==========  =======  =======  =======  ========  ========  ========
Window      Whole run                  Tracking window
----------  -------------------------  ----------------------------
Layer       default  random   words    default   random    words
==========  =======  =======  =======  ========  ========  ========
Metal1      0.795    0.795    0.795    0.924     0.926     0.931
Via1        0.017    0.017    0.017    0.019     0.019     0.019
Metal2      0.066    0.066    0.066    0.071     0.071     0.071
Via2        0.022    0.022    0.022    0.023     0.023     0.024
Metal3      0.057    0.058    0.058    0.090     0.092     0.094
Via3        0.022    0.022    0.022    0.023     0.023     0.023
Metal4      0.116    0.116    0.117    0.195     0.198     0.205
Via4        0.033    0.033    0.033    0.055     0.056     0.058
Metal5      0.174    0.174    0.175    0.270     0.271     0.274
TopVia1     0.063    0.063    0.064    0.106     0.107     0.111
TopMetal1   0.320    0.320    0.321    0.413     0.416     0.421
TopVia2     0.038    0.038    0.038    0.057     0.058     0.058
TopMetal2   0.203    0.204    0.206    0.338     0.343     0.355
==========  =======  =======  =======  ========  ========  ========

::

    Metal1     ROUTING       0.350     0.3259 mA/um    0.931  VDD (462.50, 952.56)
    segments inside SRAMs and pads left to the cell: 138
    CHECK EM PASS

Every run passed both. The worst segment of the whole run is the VSS rail at
(855.62, 1425.06), at the 0.795 that run C's record gives. In the tracking
window it is a VDD follow-pin beside ``clkbuf_leaf_76_u_core.engine_clk_sw``
in the carrier NCO, at 0.931 of the limit with the words pattern. No other
supply segment in these runs comes closer to its limit.

4. Chosen Pattern
=================

The words pattern gives the highest power in both windows, and it is now
the workload of ``design.json`` (``+test=workload +pattern=words``). The
other runs of the bench are unchanged. The bench passed every run
afterwards, with ``bench_block_cycles`` 3,139 and ``bench_switch_cycles`` 2,
which all three patterns gave in the scratch runs. On run C's netlist the
workload's power is 66.82 mW as sign-off now counts it and 100.42 mW while
tracking.

The sign-off configuration now counts the tracking window (``from_ns`` and
``to_ns`` of ``[power]``), so that its power figure, the IR drop and the
current tables of every later run are taken at the tracking power. The grid
meets both supply targets at that power on run C.

5. Not Run
==========

The following was not run or not checked:

- power and IR drop on a netlist of a later commit, or on run D, whose grid
  check fails
- the rest of sign-off on the scratch configurations, whose pending list
  (run C's) also failed the ``pending/*`` item of ``power`` and ``ir``
  because nothing under those rows fails
- power at any corner but the typical one, glitch power (the activity comes
  from a simulation without cell delays) and dynamic IR drop
- the 8 pF board load of the current constraints, since run C's
  configuration sets 10 pF
- a window taken from figures that the bench prints, since the window above
  was given as fixed times
