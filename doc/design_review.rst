.. ============================================================================
.. design_review.rst  Review findings against the plan, with fixes
.. ============================================================================

=========================
Eolienne-BB Design Review
=========================

1. Findings
===========

The plan was reviewed before design work by reading concrete cases through it:
area and pin counts against the floorplan, timing budgets across clock
boundaries and corners, the clock and power plans, and the design's own
hazards. Each finding below gives the failing case, its severity, the fix that
the specification now carries, and the testbench run or flow result that covers
it. Runs are named as in the testbench runs table (``tb/README.rst``).

.. list-table:: Findings on the first plan
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An L2C replica with chips of only +1 and -1 correlates against CM slots
       that carry data and CL slots that carry none. The prompt sum is N for a
       data symbol of +1 and near 0 for -1, so the loops lose lock on half
       the symbols.
     - high
     - Chips are three-valued (+1, -1, 0). The context holds a slot select
       (CL only by default, CM only, both) and unselected slots give chip 0.
     - ``correlation`` run, L2C channels with CM data of both signs in each
       slot select, against the reference model
   * - R2
     - The Q5 overlay (20-bit Neuman-Hofman code) is not removed. An
       integration that holds an overlay flip at fraction f keeps only
       (2f-1) of the signal, for runs of about 38 integrations.
     - medium
     - The context holds an overlay counter and the I5/Q5 select. The
       overlay bit is XORed into every generated chip and steps at each
       10,230-chip epoch.
     - ``correlation`` run, L5 Q5 channel across overlay flips, against the
       model
   * - R3
     - A four-chip window is one chip short. On L5 with the sample-0 fraction
       at 0.47 the -0.5 chip tap needs chip n-1 and the +0.5 chip tap of
       sample 7 needs chip n+3, in about 4.6% of cycles.
     - medium
     - The window holds chips n-1 to n+3 and is saved in the context across
       a channel switch.
     - ``correlation`` run, L5 channel with the sample-0 fraction in
       0.454 to 0.5
   * - R4
     - Four context words cannot hold an L2C channel: 128 bits of NCO fields,
       76 of generator state, 54 of start states and the control fields make
       262 bits.
     - medium
     - Eight context words per channel (192 of 256 words), with the field
       map of the interface specification.
     - ``correlation`` run loads every field and reads back the engine's
       fields
   * - R5
     - A multi-word bank read can mix two integrations. A host read of 8
       words crosses a swap with 3% odds, a full bank with 71%.
     - medium
     - The integration counter is readable beside the bank and is read before
       and after a burst. The swap interrupts the host if enabled. A swap
       that is not acknowledged sets a sticky overrun flag.
     - ``bank`` run reads across a swap, sees the counter move and retries
   * - R6
     - A BIST start toggle reset on one side only starts a false March C-
       run during code load after rst_n, after trst_n alone, or at power-up.
     - high
     - The start crosses as a level, high while the MBIST instruction is
       current and cleared by Test-Logic-Reset. The core synchronizer and edge
       register reset to 1. A falling level or a chip reset aborts.
     - ``resets`` run, each reset alone after a finished BIST run and at
       power-up, with no BIST started
   * - R7
     - A sample-alone reset flips the block toggle, which the core sees as a
       block-ready event, and the writer restarts at half A while channels
       still read it.
     - high
     - The reset is requested in the core. The sequencer stops at the block
       end, the core side of the crossing is reset with the sample domain,
       and it is released only after the sample side acknowledges.
     - ``resets`` run, sample reset in every cycle around a toggle and in
       mid-block, then correct blocks
   * - R8
     - A phase loaded by software into an enabled channel is overwritten by
       the engine's write-back of the prefetched value, silently.
     - high
     - The engine owns phase and code state of an enabled channel. Software
       loads them only after disabling the channel and seeing it idle. A
       write to those words of an enabled or busy channel is dropped and sets
       a sticky error flag.
     - ``context`` run, loads from prefetch to write-back, enabled and
       disabled
   * - R9
     - ``BIST_EN`` changes while the sample writer and the host still use the
       SRAM ports. A write falls in the forbidden cycle around the change
       with 94% odds per run, and the macro's model hides it from STA.
     - medium
     - Every functional user stops by a handshake in its own clock before
       ``BIST_EN`` changes. ``MEN`` and ``BIST_MEN`` stay low one cycle of
       both port clocks around each change.
     - ``jtag`` run with ``fe_clk`` and host traffic present, an assertion
       on ``MEN`` around ``BIST_EN`` edges, and the BIST simulation on the
       final netlist
   * - R10
     - A core sized from the synthesized area reaches 59 to 61% at the end,
       because scan, the clock tree and repair add 25 to 35%.
     - high
     - The core is sized for about 0.8 mm2 of final cells, about 1,780 um on
       a side, confirmed at the first placement.
     - utilization script on the placed and the final database
   * - R11
     - A 6-cycle channel switch overruns the block: 3 + 24 x 128 + 23 x 6 + 6
       gives 3,219 cycles against 3,216.
     - medium
     - Every pipeline stage carries its channel number, the refill between
       channels is at most 2 cycles, and a channel's first word loads E6.
     - ``workload`` run, ``FIGURE block_cycles`` and ``FIGURE switch_cycles``
   * - R12
     - With ``fe_clk`` at the northwest corner the sample tree spans the die
       to ``u_sb_l5``, about 1.5 ns of insertion, and the 0 ns minimum input
       delay misses hold by 1.4 ns.
     - low
     - ``fe_clk`` is in the middle of the west edge with the L5 pads at its
       south end, so the sample tree spans the west edge only. Hold delay is
       added at the sample inputs.
     - sample-domain hold at the fast corner in sign-off timing
   * - R13
     - The first MISO bit is late after chip select: 21.4 ns of synchronizer
       plus 12 ns exceeds the 28.6 ns half period.
     - low
     - The host must leave at least 41 ns from ``spi_cs_n`` falling to the
       first SCLK rising edge.
     - ``spi`` run at exactly that lead and 17.5 MHz
   * - R14
     - Random samples toggle each bit with probability 0.5, so 1.25 times
       their power is not 1.25 times the required peak.
     - low
     - The workload run uses full-activity samples. Function is checked on
       random samples in the other runs.
     - sign-off power on the workload run, scaled by the IR-drop and
       current-density limits

2. Second review
================

A second reading of the plan and the requirements found the cases below. Each
held for the plan as written. Their fixes are part of the specification.

.. list-table:: Findings of the second review
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R15
     - Complementary successive samples (+3, -3, +3, -3) make adjacent
       wiped products cancel in most words, so the adder trees and block
       accumulators barely switch on the C/A and L2C channels. Power, IR drop
       and current density are then judged below the real peak.
     - medium
     - The workload run also takes random samples and whole words of
       alternating sign (``+pattern=random``, ``+pattern=words``). Power is
       measured on each, and IR drop and current density are judged on the
       worst.
     - workload run in each pattern, power compared in ``runs/``
   * - R16
     - A two-stage synchronizer on ``trst_n`` keeps the TAP in reset for the
       first two TCK edges after release, so a tester's TMS sequence 0, 1, 0, 0
       ends in Run-Test/Idle and IDCODE is never shifted.
     - high
     - ``trst_n`` drives the TAP flip-flops' asynchronous resets directly.
       TMS is held high while ``trst_n`` rises.
     - ``jtag`` run reads IDCODE with no extra TCK cycles after ``trst_n``
   * - R17
     - The block in which a newly enabled channel starts is undefined, so its
       loaded code phase can be 1,024 samples (29.9 C/A chips) off.
     - high
     - Enables are sampled only at a block start, the loaded state applies to
       that block's first sample, and a block counter is readable.
     - ``context`` run enables a channel in mid-block and checks its first
       block
   * - R18
     - A channel enabled during an integration adds its sums to the bank
       words left by an earlier use of that channel.
     - high
     - A flag per channel is cleared at each swap. The first dump of a channel
       after a swap overwrites its bank words and later dumps add.
     - ``context`` run reuses a channel in mid-integration
   * - R19
     - With the MBIST instruction still current, a chip reset clears the core
       synchronizer stages to 0 while the edge register resets to 1. Two
       cycles after release the synchronized level rises and BIST starts,
       overwriting the memories that the host is loading.
     - high
     - Both synchronizer stages reset to 1 together with the edge register,
       so a start needs a low level followed by a high one.
     - ``resets`` run pulses ``rst_n`` with the MBIST instruction current

3. Later changes
================

The changes below altered the architecture after the reviews. Each is listed
with the case that called for it.

.. list-table:: Later changes
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R20
     - BIST withheld the context-store and bank grants in the same cycle in
       which it asked the sequencer to stop. A run that began in mid-block
       left the block waiting for a grant and the controller waiting for the
       block's end, so BIST never finished.
     - high
     - The context store and banks are held only after the engine and the
       processor have acknowledged their holds.
     - ``jtag`` run, BIST result read through the TAP
   * - R21
     - Load data forwarded from write-back through the address adder to the
       data SRAM's enable missed setup by 4.5 ns after placement.
     - medium
     - Data-memory loads and upper multiply halves complete in write-back
       and are not forwarded; stores write from memory-stage registers. The
       loop code takes 4.9% more cycles and still fits in 4 blocks.
     - ``processor`` and ``workload`` runs, placed timing
   * - R22
     - The first synthesis gave 44,526 cells at 11 taps, 48% above the
       planned 30,000.
     - low
     - TAPS is set to 7, the legal value nearest the plan. No function was
       cut.
     - ``runs/synthesis_size.rst``
   * - R23
     - The processor's redirect, forwarding compares, stall enables, CSR
       writes and counters missed setup by 2.6 to 3.0 ns after placement.
     - high
     - The redirect, trap entry, forwarding hits, CSR writes and retirement
       count are registered; counters step in byte segments; a CSR write
       holds execute one cycle and a divide takes one cycle more. The loop
       code's longest integration grew from 15,866 to 15,930 cycles, within
       the 16,384 of four blocks.
     - ``processor`` and ``workload`` runs, ``runs/placement_second.rst``
   * - R24
     - With the RTL of R23 the placed cell area put the 1,880 um core at
       53.3% before the clock tree, above the final target of 53%.
     - medium
     - The core side is 1,915 um and the die side 2,675 um.
     - floorplan check in CI
   * - R25
     - The east column's shelves stood flush with the core's east edge, so
       nets between its channels detoured around the shelves and into the
       pad ring. Global route overflowed by 77,674 and setup fell to
       -10.35 ns on the routes.
     - high
     - The shelves stand 120 um off the east edge, and that channel holds
       no cells. The pad ring gives the router no resource. Global route
       then overflowed by 102,655 inside the core, over the shelves. R26
       closes the case at global route.
     - ``runs/route_second.rst``
   * - R26
     - With every shelf of the east column facing south, the processor
       spread over three channels, and its nets crossed shelves that block
       both vertical layers. Global route overflowed by 102,655, and the
       quadrant clock trees joined leaves in one channel to branch points
       below the column (core skew 0.992 ns).
     - high
     - The shelves face each other in pairs, the processor's channel takes
       five shares of the free height, the routing adjustments drop to
       0.15, 0.15, 0.05 and 0.05, and the east half gets one clock root per
       channel with the tree builder's obstruction mode off. Global route of
       the placement overflowed by 12,860 and the tree met skew and
       insertion by the estimate.
     - ``runs/route_third.rst``

4. Release 1.1 clock gating
===========================

The RTL was frozen for release 1.0 at the sources of commit c26f208. Release
1.0's sign-off power report put 43.6 mW of its 100.91 mW in the clock network
and 42.8 mW in the flip-flops, with a single clock gate in the design, so the
freeze was lifted for clock gating alone. Function stays cycle for cycle that
of release 1.0, and the locked testbench passes unchanged. The gating plan
was read against the 1.0 RTL across ordinary operation, resets and mode
changes, and the cases below were found. Their fixes are part of the
release 1.1 RTL.

.. list-table:: Findings on the clock-gating plan
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A dump-writer gate opened only while a dump is in progress loses the
       first load. The held sums (225 flip-flops) and the state load in the
       cycle that ``sum_valid`` arrives, while the writer is still idle, and
       the dumped flags are cleared by ``swap`` while it is idle too. After
       the first swap each channel's first dump would add to the old bank
       words.
     - high
     - The gate's enable is the writer not idle, ``sum_valid`` or ``swap``.
     - ``scripts/gating_bench.sh``, bank words after each swap; the gate's
       assertion in every bench run
   * - P2
     - ``gap_count`` and ``max_switch_cycles`` of the sequencer load every
       cycle. Gated, the count stays 0, the second channel of a block never
       starts, ``block_overrun`` sets, and the one-cycle
       ``max_switch_clear`` is missed.
     - high
     - The switch counters are never gated. Only the next-context rows are,
       on the registered ``eng_rvalid``.
     - ``scripts/bench_figures.sh``, ``switch_cycles`` 2 and
       ``block_cycles`` 3,139 as in release 1.0
   * - P3
     - The multiplier's upper half and carries (65 flip-flops) load one
       cycle after the stage rows, on the memory-stage multiply. With one
       enable a MULH after a MUL returns the earlier unsigned upper half,
       which is wrong for a negative operand, and the loop code uses MULH
       for code aiding.
     - high
     - The upper half is gated on ``mem_is_multiply``. The divider is gated
       on ``ex_is_divide`` or not idle, and its state is not gated.
     - ``scripts/gating_bench.sh``, MULH after MUL with a negative operand,
       MULH followed by another instruction, DIV first after a
       processor-alone reset
   * - P4
     - ``mepc``, ``mcause`` and ``mstatus`` (MIE, MPIE) load on a pending
       trap or return, not on a CSR write. Gated on CSR writes, ``mepc``
       stays 0 at the first ``ecall`` and ``mret`` returns into the handler.
     - high
     - The enable is a CSR write, a pending trap, a pending return or a
       clear, all registered.
     - ``scripts/gating_bench.sh``, ``ecall``, ``mret`` and a trap on the
       external interrupt
   * - P5
     - The BIST controller's edge register resets to 1 and must follow the
       synchronized start level down while idle. Gated by its own start, it
       stays 1 and the rise at Update-IR is never seen, so BIST never
       starts. One gate for the controller and the twelve collars would
       also span 1.7 mm of sinks.
     - high
     - The enable is BIST busy, a pending start, or a change of the
       synchronized start level. Each collar has a gate of its own.
     - BIST netlist simulation on the final netlist: two runs in a row, a
       run after ``trst_n`` alone, and no ``BIST_EN`` pulse after a chip
       reset with the start level high

The RTL is frozen again for release 1.1 at the sources of commit 1a2544a,
the last change to ``rtl/``. Run S, a clean ``make signoff`` of 45599e5,
built those sources unchanged, and its sign-off's bench, equivalence, gate
simulation, coverage and mutant checks passed on them
(``runs/clock_gating.rst``, section 9). Later changes to release 1.1 are to
the flow. Run T, the release run of 1.1, a clean ``make signoff`` of
cac7b2f, built the same sources and passed the same checks
(``runs/clock_gating.rst``, section 11).

5. Release 1.2 sample-clock loss monitor
========================================

Release 1.2 adds the sample-clock loss monitor as an engineering change on
release 1.1's final database (``doc/plan.rst``, section 13). The plan of the
change was read against release 1.1's RTL, sample-reset and BIST sequences
and final database, and the cases below were found. Their fixes are part of
the change.

.. list-table:: Findings on the ECO plan
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A release while ``fe_clk`` is stopped silences the monitor for good.
       The host pulses the sample-alone reset to restart a dead front end,
       and the core side then waits for an acknowledge that needs ``fe_clk``
       edges, so STATUS[0] stays high. A count held by STATUS[0] stays 0.
       The end of a BIST run does the same.
     - high
     - The count is held only while the core asserts the hold (chip reset,
       CONTROL.sample_reset, the BIST sample hold) and runs while the
       acknowledge is awaited. The first block after a release comes about
       4,130 cycles later, under the threshold.
     - ECO bench, run ``sample_loss``: ``fe_clk`` stopped across the release
       of a chip reset, a sample-alone reset and a BIST run, ``irq`` rising
       at the edge that the interface specification, section 5.5, gives
       (the BIST case bounded, see ``tb/README.rst`` of the patched bench)
   * - E2
     - The change has no repair step. The monitor's block-ready input comes
       from the sequencer, and the copied cones are unsized. With placement
       frozen and routing alone, slew, capacitance, setup on the new cones
       and hold on the new scan hops could not be mended.
     - medium
     - One repair pass after placement, on new cells and new nets only.
       Start nets whose new loads would pass the fanout limit of 8 give
       those loads a buffer of their own.
     - level ``eolienne_eco`` sign-off: electrical, slack and hold in every
       mode and corner
   * - E3
     - New flip-flops overload the nearest leaf. 18 registers placed
       together would join one or two leaves, one of them gaining at least
       nine sinks, and its delay and slew would move for its existing sinks.
     - low
     - New leaf buffers, copies of the nearest ungated leaf of the core clock
       driven by that leaf's parent, clock the new registers alone. The
       kit's fanout limit of 8 takes one leaf for each eight registers (three
       for 18), where the plan had named one. They are listed in the
       ``[frozen]`` table.
     - ``scripts/check_clock.tcl`` on the ECO's database (insertion and skew
       over every sink); ``[frozen]`` clock tree. Left open: the new leaves'
       inputs load their parent net, whose four existing leaves arrive 37 to
       39 ps later at the slow corner in run X; the worst hold fell from
       +0.050 to +0.041 ns on a scan hop that one of them clocks
       (``runs/eco_release_1_2.rst``, section 9)
   * - E4
     - Dead gates are removed against "no cell removed". The copied read
       data and ``irq`` cones leave the old ones without loads. Removing them
       fails the ``[frozen]`` placement rule, and keeping them leaves dead
       logic.
     - low
     - Cells left without loads are removed and listed, beside the fill
       cells, as the only removed cells. No start cell moves.
     - level ``eolienne_eco`` sign-off: frozen (placement, with its
       exceptions) and structure

6. Release 1.3 all-layer revision
=================================

Release 1.3 carries the loss monitor in the RTL, mends the BIST start,
places spare cells for metal-only changes, simulates scan capture and makes
the base layers repeatable (``doc/plan.rst``, section 14). The plan was read
against release 1.2's flow, scan stitching and sign-off checks, and the
cases below were found. Their fixes are part of the revision.

.. list-table:: Findings on the release 1.3 plan
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Databases that are byte-equal only up to the clock tree stage do not
       give the released base layers. A later metal-only change starts from
       the database that ``make`` rebuilds, and two builds of release 1.1 at
       12 threads differed from the tree stage on, so its masks would land
       on cells that are not on the wafer.
     - high
     - The causes are named and pinned in the flow. Each release commits a
       SHA-256 digest of every instance's name, master, place and
       orientation (fill, decap, taps and diodes included) with the count of
       each master, and ``make signoff`` compares its build's digest with it.
     - two builds of the release commit with equal digests; the digest
       comparison, seen to fail on a database with one filler moved
   * - S2
     - Spare flip-flops with a tied clock and off the chains break the
       stitcher, the chain checks and the timing checks. The stitcher takes
       every scan register after global placement, so a tied-clock spare
       stops its chain, and a register with a constant clock is reported
       unclocked.
     - medium
     - Spare flip-flops are ordinary sinks of the ungated tree and ordinary
       registers of the chains, with data tied low and reset inactive.
       Spares are placed before stitching. Tied spare gates that the
       structure check flags are listed with their reason.
     - sign-off's logic and timing checks on the first database with
       spares; the scan shift simulation; ``scripts/check_spares.tcl``
   * - S3
     - The capture check cannot predict the SRAM read capture registers.
       During shift the SRAMs read and write at random addresses, so at the
       capture edge about 480 read capture registers load a macro output
       that the synthesized netlist's simulation cannot give.
     - medium
     - Each macro's data outputs are forced to one shared random word across
       the capture edge in both simulations, and the macros' input pins are
       compared between the netlists at that edge.
     - ``scripts/scan_capture_sim.sh``, seen to fail on a swapped scan hop,
       a changed gate and a fault on an SRAM read capture path
   * - S4
     - The spare set could not absorb a change of the size that it exists
       for, and its area was understated. One flip-flop, one xor and one
       strong buffer per tile spread a counter over 1.2 mm of new wire, with
       no delay cell for hold repair.
     - medium
     - A stated reference change for metal-only fixes, logic clusters on a
       5 by 5 grid and register banks beside the late-change units, with
       delay cells, about 4,700 um2 in all. Area is recovered at its cause.
     - the first placement's utilization budget;
       ``scripts/check_utilization.tcl`` on the final database; the spare
       check

Release 1.3's bench is release 1.2's patched bench with the BIST cases of
the mended start joined to run ``bist_resets``, so it keeps twelve runs. Its
changes against release 1.2's bench are listed in the table below. No check
was removed or loosened.

.. list-table:: Bench changes against release 1.2
   :header-rows: 1
   :widths: 30 70

   * - File
     - Change
   * - ``tb/run_bist_sample.svh``
     - new: 18 BIST runs with ``fe_clk`` stopped for good, stopped in the
       middle of a release, stopping and restored in mid-run, each case with
       aborts by instruction, Test-Logic-Reset and chip reset. Each fails on
       release 1.2's RTL where its start meets a waiting release (13 checks
       fail there) and passes on release 1.3's.
   * - ``tb/run_resets.svh``
     - ``run_bist_resets`` calls the new runs after its last check
   * - ``tb/eolienne_tb.sv``
     - includes the new file
   * - ``tb/tb_tap.svh``
     - records the time of each Update-IR, from which the runs count edge S
   * - ``tb/README.rst``
     - the new runs, and the limit of run ``sample_loss``'s BIST case
       restated for releases 1.1 and 1.2 only
