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
