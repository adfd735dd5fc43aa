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
