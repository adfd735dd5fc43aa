# Eolienne-BB

Eolienne-BB is the tracking baseband of a triple-band GNSS integrity monitor:
a full chip in IHP SG13G2 with 56 pads and twelve SRAMs, running at 140 MHz.
Two-bit L1, L2 and L5 samples at 35 Msps are buffered in blocks of 1,024; a
correlator engine shared by 24 channels wipes off carrier and code (C/A, L2C,
L5) eight samples a cycle and sums 7 complex taps per channel from -0.5 to
+0.5 chip; an RV32IM loop processor closes the PLL, FLL and DLL loops once per
integration and computes the deformation metrics. A host reaches everything
over SPI, and an IEEE 1149.1 TAP runs memory BIST on all twelve SRAMs.

![Routed chip, release 1.3, run R](doc/images/layout_run_R.png)

The picture is the final database of run R, release 1.3's release run
(section Release 1.3), drawn by `flow/picture.tcl` and `flow/picture.py`
(what `make picture` runs): the pad ring, the sample buffers on the north
and south edges, the context store beside `u_sb_l5`, the east column of
SRAM shelves, the VDD and VSS ring and straps, the clock trunk from the
northeast pad to the core centre and the H-tree below it, and the spare
cells, with the 25 logic clusters in green and the four register banks in
orange, each group marked by a square of at least 40 um.

Release 1.3 is the current release: run R's build of deda9a6 with the
head's bench, checks and documents. Run R is one clean `make signoff
NUM_CORES=12` of deda9a6, and the 67 stage inputs that its stamps list are
byte-equal at the head (section Release 1.3). It carries the
sample-clock loss monitor in its RTL, mends the BIST start and the 1PPS
stamp, places spare cells for metal-only changes, and gives the clock trunk
its non-default rule on every layer. Run R's sign-off gave SIGNOFF PASS at
level `eolienne` (29 checks passed, figures recorded with `--record`), and
`signoff run --release` on its build from 7ba04ca gave SIGNOFF PASS with 30
checks passed, the record among them. Every own check passes but
the clock check, which fails on the trunk at three pins: there the router
tapers the trunk to the default width for 4.5 um of Metal2, and its via
pads sit closer than twice the minimum spacing to the landing cells' own
metal. Release 1.3 is therefore **not signed off** on the trunk target
(`signoff/pending`, section Closed and open); every other target is met.

Release 1.2 (section Release 1.2) is the last release signed off on every
target. It added the loss monitor to release 1.1 as an engineering change
on its routed database, and its run X, one `make signoff NUM_CORES=12` of
483aa98, gave SIGNOFF PASS at levels `eolienne` and `eolienne_eco` with
every own check of that release passing. Release 1.1 (section Release 1.1)
gates the core clock and brought the peak power from release 1.0's 100.91
mW to 62.41 mW; release 1.0 (section Release 1.0) is the first signed-off
design. Every release stays buildable from its own commit (section
Rebuilding earlier releases).

## Targets and results

Each figure names its run (`runs/runs.rst`, records in `runs/`). Run R is
release 1.3's `make signoff NUM_CORES=12` of deda9a6 from a clean checkout,
with an empty build folder and the locked files beside it, and nothing
pulled in while it ran (record: `runs/release_1_3.rst`, section 8).
`runs/signoff.csv` holds run R's recorded figures. Run X is release 1.2's
run of 483aa98 (`runs/eco_release_1_2.rst`, section 9), run T release
1.1's and run I release 1.0's.

| Target | Limit | Release 1.3, run R | Release 1.2, run X (level `eolienne_eco`) | Release 1.1, run T | Release 1.0, run I |
|---|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed; `--release` SIGNOFF PASS, 30 passed | SIGNOFF PASS, 30 checks passed; level `eolienne` of the same run 29 | SIGNOFF PASS, 29 checks passed | SIGNOFF PASS |
| ECO: cells added, removed, resized, moved; nets routed again | goals 527, 177, 0, 0; 1,514 (release 1.2 only) | - | 479, 161, 0, 0; 1,392 | - | - |
| frozen against release 1.1's final database | unchanged but the listed exceptions (release 1.2 only) | - | all pass, 0 changes outside the 161 removed cells and 21 new clock cells listed | - | - |
| peak power, worst sample pattern, tracking window | at most 80.0 mW | **57.78 mW** (words) | 62.64 mW (words; random 61.06, default 60.51) | 62.41 mW (words; random 60.84, default 60.29) | 100.91 mW (words) |
| block cycles, 24 channels | at most 3,216 | 3,139 | 3,139 | 3,139 | 3,139 |
| channel switch | at most 6 cycles | 2 | 2 | 2 | 2 |
| testbench | all pass | 12 runs, 17 of 17 items | 12 runs (the release's 11 and `sample_loss`), 17 of 17 items | 11 runs, 16 of 16 items | 16 of 16 |
| coverage | 90% lines and branches | 97.98% lines, 95.02% branches | 97.97% lines, 95.10% branches | 97.96%, 95.13% | 97.8%, 95.1% |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 (the survivor is listed under Carried open) | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | 30 of 30, 20 of 20 |
| die area | at most 7,155,625 um2 | 7,155,625 um2 (2,675 um square) | the same | the same | the same |
| utilization, final layout | 53% +- 2 | 54.39% | 54.80% | 54.70% | 54.59% |
| setup, every mode, slow corner | 0 ns | +0.152 ns (`multiplicand_select[1]` to `u_multiplier.stage_rows[1][50]` in the processor) | +0.145 ns | +0.115 ns | +0.164 ns |
| hold, every mode and corner | 0 ns | +0.047 ns (fast corner, the scan hop `u_sequencer.next_lfsr_b[20]` to `u_code_generator.wb_lfsr_b[16]`) | +0.041 ns | +0.050 ns | +0.044 ns |
| flow's extracted setup | at least +0.05 ns | +0.15 ns, hold +0.05 ns | +0.15 ns, hold +0.04 ns | +0.11 ns, hold +0.05 ns | +0.16 ns, hold +0.04 ns |
| slew, capacitance, fanout | Liberty limits | none over (antenna diodes counted as capacitance) | none over | none over | none over |
| core clock insertion and skew, every sink, gated or not | 3.5 ns, 0.6 ns | 3.027 ns, 0.347 ns (slow); 0.236 ns typical, 0.181 ns fast; sample 0.493 ns, TCK 0.365 ns | 3.170 ns, 0.352 ns | 3.153 ns, 0.346 ns | 2.691 ns, 0.319 ns |
| core clock trunk | "from pad to first branch, at twice minimum width and spacing" | **missed at three pins**: 2,002 um (Metal1 0, Metal2 79, Metal3 8, Metal4 55, Metal5 980, TopMetal1 881 um) at twice width and spacing but for 4.5 um of Metal2 tapered to 0.2 um at the pad pin, `clk_trunk_buf/A` and a diode, and 6 via pads and stub shapes 0.000 to 0.380 um from the landing cells' own metal | 2,082 um, 1,927 um on Metal5 and TopMetal1, rule on those two layers only | 2,080 um, 1,927 um, the same | 2,062 um, 1,917 um, the same |
| signals on Metal1 to Metal5 | only | no net but the trunk on TopMetal1 | the same | the same | the same |
| detailed route, antennas | none | 0 violations, none | the same | the same | the same |
| IR drop at the workload's power | 1.6% | 0.207% VDD (2.48 mV), 0.178% VSS (2.14 mV) | 0.229% VDD (2.75 mV), 0.186% VSS (2.23 mV) | 0.228%, 0.184% | 0.353%, 0.284% |
| current density | 0.35 x LEF limit at 1.25 x current | 0.535 of the limit (Metal1, VSS rail), 0.238 or less on every other layer and via | 0.626 of the limit (Metal1 rail), 0.256 or less on every other layer and via | 0.667 | 0.746 |
| LVS of the routed GDS | clean | passes | passes | passes | passes |
| DRC of the routed GDS | clean, main and extra rules | passes, 863 rules (the kit's 763 pad-to-bond-pad markers inside black boxes not counted) | passes (the kit's 763 pad-to-bond-pad markers inside black boxes not counted) | passes | passes |
| scan shift, scan capture, X after reset, BIST netlist simulations | pass | all pass; chains of 3,897 and 3,896; capture of 32 patterns, its three bad inputs failing; BIST of all twelve SRAMs in 31,109 core cycles | shift, reset and BIST pass; chains of 3,888 and 3,888; BIST of all twelve SRAMs in 31,109 core cycles | all pass; 3,879 and 3,879 | all pass |

Run X's level `eolienne`, release 1.1 rebuilt from the same commit, gave
setup +0.145 ns, hold +0.050 ns, 62.40 mW, core clock 2.811 to 3.164 ns
(skew 0.352 ns), utilization 54.70% and current density 0.626; its
figures differ from run T's because the detailed route is not repeatable
between runs at 12 threads (section Release 1.2).

## Closed and open

Closed for release 1.2 on run X: every sign-off check at both levels and
every own check on both final databases, the power target on all three
sample patterns, and the `--release` runs of both levels (section Release
1.2).

Closed for release 1.3, each with its run or test:

- Run R's sign-off: SIGNOFF PASS at level `eolienne`, 29 checks passed
  with `--record`, and `--release` on its build from 7ba04ca, SIGNOFF PASS
  with 30 passed (section Release 1.3).
- The 1PPS stamp takes BLOCK_COUNT and the cycle count from the same
  event, and the specification states the pair for a pin edge near a
  block-ready edge (`doc/interface.rst`, sections 5.1 and 5.5). Run `pps`
  sweeps the pin edge over nine positions across that edge and fails on
  the earlier RTL at all nine; run `sample_loss` now reads the block-ready
  edge from PPS_OFFSET exactly and also fails on the earlier RTL
  (`runs/release_1_3.rst`, section 8).
- The loss monitor is in the RTL with release 1.2's behaviour, and the
  twelve bench runs pass with block 3,139 and switch 2 cycles; coverage and
  mutants pass in run R's sign-off and in CI.
- The BIST start is mended: every BIST run ends whatever `fe_clk` does, and
  18 BIST runs of run `bist_resets` check it to the edge, failing on
  release 1.2's RTL (13 checks) and passing on release 1.3's.
- The spare set is placed, stitched, clocked from the ungated tree, locked
  and checked (`scripts/check_spares.tcl`, and its five bad inputs in CI).
- Scan capture passes on run R's final netlist, and the check fails on a
  swapped hop, a changed gate and an inverted SRAM read bit.
- Utilization 54.39%, the flow's setup +0.15 ns and every other target of
  level `eolienne` are met in run R.
- Release 1.3's layout repeats: run R2, a second clean build of the same
  stage inputs at 8 threads, gave all 31 stage databases of run R byte for
  byte, the final GDS, DEF and netlist too, and so run R's base-layer
  digest (section Release 1.3).
- The trunk step's weaknesses listed at release 1.1 are mended, and in run
  R the flow found the trunk open after the diode rounds and routed it
  again alone without antenna violation (FLW-0074).
- CI (`.ci/run`) passed on clean checkouts of 8a325b6 (13:09 to about
  13:48) and 7ba04ca (15:07 to 15:47). The later commits change the
  README, records and documents, and d4f7c1a the clock check's TopMetal1
  test, which CI does not run; that check printed the same lines on run R's
  final database after it.

Open:

- **Clock trunk at its pins** (`signoff/pending`, key `clock_trunk`):
  `scripts/check_clock.tcl` fails on run R's final database. Away from
  pins every trunk wire has twice the minimum width and spacing, but the
  detailed router tapers a non-default-rule wire to the default width
  within its taper box at every pin it reaches, and OpenROAD 26Q2 has no
  setting to keep the width (a per-net switch exists only in later
  versions). This leaves 4.5 um of Metal2 at 0.2 um against 0.4 um, in five
  segments at `u_pad_clk/p2c`, `clk_trunk_buf/A` and the diode
  `ANTENNA_156/A`. Six shapes at the same pins are closer than twice the
  minimum spacing to the landing cell's own metal: two Metal1 via pads
  0.355 um from their buffers' obstructions (0.360 um asked), one 0.215 um
  from `clk_trunk_buf`'s VDD pin, and the Metal2 stub at the pad 0.380 um
  from the pad's obstruction, which covers the pad's own pin (0.000 um
  where the stub lands on it). The ways left are a router that keeps the
  width per net, or a scripted metal edit that widens the five segments
  and moves the metal beside them; neither has been tried, so the target
  stays open with these figures.
- The flow's own report counts antenna diodes as fanout: eight diodes on
  `clk_balance_0` give its buffer 13 pins against the limit of 8 in run R.
  Sign-off's electrical check passes, counting diodes as capacitance and
  not as fanout; the diode step itself does not weigh fanout.
- Sign-off's worst hold is +0.047 ns in run R, so release 1.1's +0.050 ns
  has not returned; the flow reads +0.05 ns.
- `flow/fill.py` keeps TopMetal1 fill 3.1 um from drawn metal, less than
  the trunk's 3.28 um. In run R no fill lies within 3.28 um of the trunk
  (a KLayout separation check of its GDS), but nothing holds that in
  general.

Carried open:

- The host registers share one gate, where the architecture's table names a
  gate for each register (`doc/plan.rst`, section 7.4).
- The engine's gate assertion leaves out 1,146 of its 3,535 flip-flops of
  the RTL, which load idle values while the engine waits and are overwritten
  before use (`doc/plan.rst`, section 7.4).
- A mutant survives in control logic: the dump writer's `take_copy` of the
  top held word stuck at 0, whose shift is never read
  (`runs/clock_gating.rst`, section 2).
- The detailed router opens the clock trunk when it changes a trunk that the
  database already holds; the flow finds this and routes the trunk again
  alone. The router's fault itself is not mended.
- Run `sample_loss` checks the release of a BIST run and the STATUS[6]
  reads within bounds rather than exactly, since the pins show them only
  through SPI reads. Run `bist_resets` checks a run started while an
  earlier run's release still waits against the specification's overall
  bound, not its exact edge.

`signoff/pending` holds the trunk row above. No check of the sign-off tool
failed to serve the design.

## Release 1.3

Release 1.3 is the next all-layer revision, built from the head with `make
signoff`. Pads, pinout, outline, modes, clocks, limits and the register map
stay release 1.2's, so firmware and host software run unchanged. Against
release 1.2 it

- carries the sample-clock loss monitor in the RTL (`rtl/sample_monitor.sv`,
  `rtl/host_regs.sv`, `rtl/eolienne_core.sv`), with release 1.2's bits,
  count, threshold and hold, and release 1.2's patched bench as `tb/`;
- mends the BIST start at its cause (`rtl/channel_sequencer.sv`): a BIST
  hold that comes while the sequencer awaits the sample domain's
  acknowledge of a release asserts the sample reset again at once, which
  needs no `fe_clk` edge, so every run ends and reports whatever `fe_clk`
  does (`doc/interface.rst`, sections 7.2 to 7.4; `doc/plan.rst`, section
  14.1). The bench's run `bist_resets` gained 18 BIST runs with `fe_clk`
  stopped for good, stopped in mid-release, stopping and restored in
  mid-run, each with aborts by instruction, Test-Logic-Reset and chip
  reset; 13 of their checks fail on release 1.2's RTL and all pass on
  release 1.3's (`runs/release_1_3.rst`, section 1);
- places 409 spare cells (4,795.5 um2) for metal-only changes, in 25 logic
  clusters on a 5 by 5 grid and four register banks beside the host
  registers, the sequencer with the monitor, the BIST controller with the
  TAP and the CSRs (`flow/spares.tcl`; `doc/plan.rst`, section 14.2;
  `doc/integration.rst`, section 11), checked by `scripts/check_spares.tcl`;
- simulates scan capture on the final netlist for the first time
  (`scripts/scan_capture_sim.sh`; `doc/plan.rst`, section 14.3);
- pins the one cause found of unrepeatable base layers, the order in which
  the clock tree script buffered its nets, and writes and compares a
  base-layer digest (`scripts/base_digest.tcl`, `signoff/base_layers.sha256`;
  `runs/release_1_3.rst`, section 4);
- recovers the area and setup margin that the spares and the changed RTL
  took (`doc/plan.rst`, section 14.5; `runs/release_1_3.rst`, section 6):
  the tree's leaf buffers are `sg13g2_buf_4`, and the last ECO round
  (`flow/eco_last.tcl`) gives capture registers short of setup a clock
  buffer of their own and takes out hold delay cells that the final tree
  no longer needs;
- mends the 1PPS stamp (`rtl/pps_capture.sv`, `rtl/channel_sequencer.sv`):
  its cycle count restarts at the edge at which BLOCK_COUNT steps, with or
  without a block start, so PPS_BLOCK and PPS_OFFSET always name the same
  block (`doc/interface.rst`, sections 5.1 and 5.5). Before, a pin edge
  between E - 2 and E - 1 read (n, 4095), 29.3 us late, and an event that
  found the engine busy left a whole block of such pairs;
- gives the clock trunk's non-default rule twice the minimum width and
  spacing on every layer that its guides allow, Metal1 to TopMetal1
  (`flow/cts.tcl`), and holds every trunk wire to it in
  `scripts/check_clock.tcl`, whose bad input is a copy of the final
  database with one trunk segment at the default width (`make
  clock-fault`);
- corrects the block schedule's derivation to what the design does,
  14 + 3,072 + 23 x 2 + 7 = 3,139 cycles from the block-ready event
  (`doc/plan.rst`, section 3.1), and states what the documents had left a
  reader to guess: invalid chips for unselected L2C slots and code type 3,
  how block starts count toward an integration, reads of unused register
  offsets, the lowest core clock, when a BIST start level falls, the SPI
  address wrap, a chip reset with `fe_clk` stopped and the `pps_in` minimum
  levels (`doc/interface.rst`, sections 1, 2, 3.1, 5 to 8; `doc/plan.rst`,
  sections 3.5 and 5; `doc/integration.rst`, sections 4 and 5).

Release 1.2's ECO scripts and patches (`eco/`) and its level
(`signoff/eolienne_eco.toml` with `signoff/eolienne_eco.limits.toml`) stay
in the tree as they were at 483aa98, where they run; `eco/clock_shift.tcl`
and `eco/clock_shift.py` run at 3a06536. No target of the head's Makefile,
no stage and no CI step uses them, since release 1.3 carries the change in
its RTL. Release 1.2 is rebuilt and signed off from 483aa98 (section
Rebuilding earlier releases).

### The release run

Release 1.3 is run R's build of deda9a6. Run R is `make signoff
NUM_CORES=12` from a clean checkout of deda9a6 with an empty build folder
and the locked files beside it, started at 12:16; nothing was pulled into
its checkout while it ran. The 67 files that its stage stamps list as
inputs (RTL, constraints, flow scripts and settings) have the same SHA-256
at the head. The commits after deda9a6 change the bench (run `pps` gained the
sweep, run `sample_loss` reads PPS_OFFSET exactly), the clock check and its
bad input, the Makefile's own-check targets, the documents, records and
README, and bring back release 1.2's scripts outside the build.

| Part | Threads | From | To | Time |
|---|---|---|---|---|
| synthesis to detailed placement | 12 | 12:16 | 12:24 | 7 min 49 s |
| clock tree and global route | 12 | 12:24 | 12:33 | 9 min 18 s |
| detailed route, diode rounds, lone trunk route | 12 | 12:33 | 13:08 | 34 min 38 s |
| ECO rounds 1 to 3, lift steps, report | 12 | 13:08 | 13:59 | 51 min 35 s |
| finish and views | 12 | 13:59 | 14:12 | 12 min 48 s |
| sign-off with `--record` | 12 | 14:12 | 15:02 | 50 min (DRC 3,015 s, LVS 1,548 s) |
| own checks, beside sign-off | | 14:12 | 14:42 | 30 min |

Run R's sign-off ended `SIGNOFF PASS eolienne: 29 passed; not applicable:
frozen, rebuilt, levels, faults, record`, and its recorded figures are
`runs/signoff.csv`: setup +0.152 ns at the slow corner and hold +0.047 ns
at the fast corner in every mode, 57.78 mW on the words pattern, IR drop
0.207% on VDD and 0.178% on VSS, DRC (863 rules) and LVS clean, coverage
97.98% of lines and 95.02% of branches, and mutants 30 of 30 and 19 of 20.
`make signoff` itself ended with an error, because its digest comparison
failed as described below. `signoff run signoff/eolienne.toml --release -j 6` on run R's build from
7ba04ca, with its own `--out`, ran from 15:07 to 15:37 beside CI and run
R2, and ended `SIGNOFF PASS eolienne: 30 passed; not applicable: frozen,
rebuilt, levels, faults`, its record check holding run R's figures to the
committed `runs/signoff.csv` (17 of 17 items).

Run R's own checks, from its `make -k check-layout` and `make check-em`:
clock (release 1.3's check at deda9a6, Metal5 and TopMetal1 only) PASS with
2,104 um of trunk, 1,945 um on those layers; utilization PASS 54.39%;
spares PASS (29 groups, 409 cells, 4,795.5 um2); scan shift PASS (chains
of 3,897 and 3,896 registers); scan capture PASS (7,793 registers on the
chains, 32 patterns) and failing on its three bad inputs (12, 32 and 32 register differences); four-state reset PASS (2,000 cycles, 313 netlist pins and 3 outputs); BIST
netlist PASS (31,109 core cycles; the faulty-SRAM case fails on `u_acc1` as it must); current density PASS, worst 0.535 of the derated limit (Metal1, VSS). The digest comparison failed
against run Z's committed digest, as the changed RTL must, and the digest
fault failed as it must. Run R's digest, `2f371365...`, is committed as
`signoff/base_layers.sha256`.

The head's clock check (`scripts/check_clock.tcl` from 39e532f on), run on a copy
of run R's final database, fails on the trunk at its pins alone (section
Closed and open) and prints the trunk's length on every layer: Metal1 0,
Metal2 78.9, Metal3 8.2, Metal4 54.6, Metal5 979.5 and TopMetal1 881.2 um,
2,002.4 um in all. The core clock spans 2.680 to 3.027 ns at the slow
corner (skew 0.347 ns), and no net but the trunk uses TopMetal1. `make
clock-fault` on another copy passed: the check failed on the copy with the
451 um Metal5 segment of `clk_trunk` at 0.2 um and named that segment.

Run R2 built a second clean checkout, of 39e532f, whose stage inputs are
run R's, with `make views NUM_CORES=8` from 14:23 to 16:45, beside run R's
sign-off, the `--release` run and CI. All 31 stage databases, from the
floorplan to `6_final.odb`, and `6_final.gds`, `6_final.def` and
`6_final.v` are byte-equal to run R's, so its base-layer digest is run R's
`2f371365...`; the synthesized netlists differ only in the checkout's path
in source attributes. Of the views, the GDS, LEF, netlists, SDC files and
the slow and fast Liberty views are equal; the SPEF files differ in their
date line, and the typical Liberty view lists the two setup arcs of
`rst_n` (to `fe_clk` and to `clk`) in the other order, with the same
values.

Against run Z, run R's second ECO round balanced 114 buffers on 67
branches (186 on 82), its third round gave no register a clock buffer and
took out 335 of 1,406 hold delay cells, and the core clock's skew fell
from 0.482 ns to 0.347 ns at the slow corner.

### Run Z

Run Z built 6618ec7's flow from a clean checkout with an empty build
folder at 8 threads: `make route` of fbca255 from 22:49, then `make views`
of 6618ec7 in the same folder from 00:09, since the two commits differ only
in the ECO rounds' scripts. Its views were written at 01:34, 2 h 44 min
after the start (record: `runs/release_1_3.rst`, section 7). Its sign-off
(`signoff run ... -j 10`, without `--record`) and its own checks ran after
it.

| Figure | Target | Run Z (6618ec7) | Run Y (bf9d316) | Run X (release 1.2's base) |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | FAIL on `drc` (its stale pending row) and `record` (figures moved from run X's row); 28 passed | stopped in DRC, 27 passed | SIGNOFF PASS |
| DRC, main and extra rules | clean | clean (763 pad-to-bond-pad markers inside black boxes not counted) | no verdict | clean |
| flow's extracted setup, hold | +0.05 ns, met | **+0.11 ns**, +0.05 ns | +0.02, +0.04 ns | +0.15, +0.05 ns |
| sign-off setup (slow) and hold (fast), every mode | met | +0.114 ns, +0.045 ns | +0.024, +0.042 ns | +0.145, +0.050 ns |
| utilization | 53% +- 2 | **54.66%** | 55.02% | 54.70% |
| peak power, words pattern | at most 80 mW | 57.62 mW | 61.95 mW | 62.40 mW |
| IR drop | 1.6% | 0.209% VDD, 0.165% VSS | 0.23%, 0.18% | 0.229%, 0.186% |
| current density (`scripts/check_em.py`) | under the derated limit | 0.434 (Metal1, VSS) | 0.426 | 0.626 |
| core clock, slow | 3.5 ns, skew 0.6 ns | 2.731 to 3.213 ns, skew 0.482 ns (typical 0.301, fast 0.214) | 2.763 to 3.279 ns, 0.516 ns | 2.811 to 3.164 ns, 0.352 ns |
| sample and TCK clocks, slow | skew 0.6 ns | 0.533 ns, 0.331 ns | 0.453, 0.330 ns | 0.394, 0.366 ns |
| trunk | Metal5 and TopMetal1, twice width and spacing | 2,100 um, 1,930 um on those layers; no other net on TopMetal1 | 2,103, 1,931 um | 2,082, 1,927 um |
| LVS | clean | passes | passes | passes |
| spares | every group complete, tied, locked | `CHECK SPARES PASS`, 29 groups, 409 cells, 4,795.5 um2 | the same | - |
| scan shift, capture, four-state reset, BIST netlist | pass | all pass; chains 3,897 and 3,896; capture's three bad inputs fail | all pass (capture run afterwards) | shift, reset, BIST pass |
| coverage, mutants | 90%; 26 of 30 and 14 of 20 | 97.98%, 95.02%; 30 of 30, 19 of 20 | the same | 97.97%, 95.10%; the same |

The digest of run Z's final database, `45923dc6...` over 197,143
instances, was committed as `signoff/base_layers.sha256` until run R's
replaced it. The head differs
from 6618ec7 in records and in c695241, which folds the slow-corner session
set-up of the branch balance and the register plan into one procedure;
rounds 2 and 3 run again with it from run Z's inputs gave run Z's databases
byte for byte. Run Z2, a second clean checkout of 604396e built with `make
route NUM_CORES=6`, gave run Z's databases byte for byte at every stage
from the floorplan to the detailed route with its diode rounds (its netlist
differs only in the checkout's path in source attributes); its target ended
there. Run Z's stage
times were 6.5 minutes to detailed placement, 11 for the clock tree and
global route, 62 for the detailed route, 65 for the three ECO rounds and
lift steps, and 19 for finish and views. Its sign-off took 58 minutes at
10 threads (DRC 3,494 s, LVS 1,833 s), and its own checks ran beside it.

### Runs Y and Y2

Runs Y and Y2 built bf9d316 side by side from two clean checkouts at 6
threads each, run Y with `make signoff NUM_CORES=6` and run Y2 with `make
views NUM_CORES=6`, started at 17:37 (record: `runs/release_1_3.rst`,
section 5). Every stage database compared was byte-equal between them, the
final database, DEF and netlist included, and both final databases give the
base-layer digest `4bd2091e...` (196,338 instances, 77 masters), which was
committed as `signoff/base_layers.sha256` until run Z's replaced it. Run Y reached
its views at 21:18, 3 h 41 min after its start beside run Y2.

Run Y is a development build, not a release: it missed the flow's setup
margin and utilization (its column in the table of run Z above, from the
flow's ECO report, sign-off's timing reports and the own checks on run Y's
final database).

Run Y's `make` went on to sign-off at 6 threads from 21:18. These checks
had passed when the run was stopped for this stop: lock, design, size,
structure, placement, antenna, crossings, grid, equivalence, bench,
parasitics, electrical, slack, corners, routing, coverage, constrained,
clocks, exceptions, SDC, power (61.95 mW on the words pattern, the sum of
its instance table; run X 62.40 mW), macros, LVS, gate simulation, IR drop
(0.23% VDD, 0.18% VSS), RTL and mutants. DRC was still running and had
given no verdict, and the record, goals and faults checks had not run; run
Y's sign-off is therefore incomplete, as well as short of two targets.
`scripts/check_em.py` on its current tables passed, with a worst of 0.426 of
the derated limit (Metal1, VSS; run X 0.626, a difference not analysed). Its own
checks passed but for utilization: clock, spares, scan shift, four-state
reset and the BIST netlist simulation. The capture and digest checks, which
bf9d316's Makefile did not yet hold, were run afterwards with the head's
scripts: the capture check passed on run Y's netlist (7,793 registers, 16 of
them spare, 72,161 register changes in 32 captures) and failed on its three
bad inputs, and run Y2's final database passed the digest comparison.

## Release 1.2

The files that this section names are those of commit 483aa98, where they
run. The ECO level and its scripts stay in the tree as they were there,
outside the head's build and CI, which build release 1.3, and release 1.2
is rebuilt from 483aa98 (section Rebuilding earlier releases).

Release 1.2 adds the sample-clock loss monitor (`doc/interface.rst`, section
5.5; `doc/plan.rst`, section 13; review rows E1 to E4 in
`doc/design_review.rst`, section 5; integration notes in
`doc/integration.rst`, section 10). It is made as a late change to a
signed-off block: release 1.1's RTL, testbench, constraints and flow stay as
released, so `make` still rebuilds release 1.1's database and level
`eolienne` still signs it off, and the change is

- `eco/rtl.patch` (the new module `sample_monitor`, the three bits, the
  `irq` term, the sequencer's `block_ready` connected) and `eco/tb.patch`
  (the eleven runs kept and checking the new bits, and the new run
  `sample_loss`), which `make eco-src` applies to copies in
  `build/eolienne_eco/src`;
- `eco/cones.py`, which finds the register pins whose function the patch
  changes (7 of the 4,712 whose structure differs after synthesis, by
  random simulation and ABC's equivalence check) and the 18 new registers;
- `eco/edit.tcl`, which copies their cones into release 1.1's final
  database, removes the cells left without loads, places the new cells
  with every start cell locked, gives the new registers three new clock
  leaves of their own, stitches them into both scan chains, repairs only
  new cells and nets, and leaves guides from an incremental global route;
  `eco/route.tcl` and the release's own lift, report, finish and views
  scripts then route, check the trunk, fill and write the GDS and views;
- `signoff/eolienne_eco.toml`, level `eolienne_eco`, which includes the
  release's limits (`signoff/eolienne_eco.limits.toml`), reads the patched
  copies through `eco/design.json`, takes the patched synthesis as
  `files.synth`, holds a `[frozen]` table against release 1.1's final
  database (ports, pins, pin order, outline, placement and clock tree, with
  the removed cells and the new leaves and registers as listed exceptions,
  `eco/frozen_except.py`) and goals of its own on the cells added, removed,
  resized and moved and the nets routed again.

### The release run

Release 1.2 is commit 483aa98 with run X's build. Run X is `make signoff
NUM_CORES=12` from a clean checkout of 483aa98, started at 10:44 with an
empty build folder and the locked files beside it; nothing was pulled into
its checkout while it ran. `make signoff` built release 1.1 to its views
with 12 threads, then ran release 1.1's sign-off and own checks beside the
ECO's build, sign-off and own checks, each half with 6 threads. Both
sign-offs ran with `--record`, and their figures are `runs/signoff.csv` as
committed at bc7d17e. The commits after 483aa98 change the records, the
documents and the README, and add `eco/clock_shift.tcl` and
`eco/clock_shift.py`, which no stage runs.

| Part | Threads | From | To | Time |
|---|---|---|---|---|
| release 1.1 build: synthesis to detailed route | 12 | 10:44 | 11:31 | 47 min |
| release 1.1 build: three ECO rounds and lift steps, report | 12 | 11:31 | 12:33 | 62 min |
| release 1.1 build: finish and views | 12 | 12:33 | 12:50 | 17 min |
| release 1.1 sign-off (`eolienne`), DRC 3,278 s, LVS 1,729 s | 6 | 12:50 | 13:45 | 55 min |
| release 1.1 own checks | 1 to 6 | 13:45 | 13:55 | 10 min |
| ECO build: synthesis 70 s, cones 56 s, edit 135 s, route 1,744 s, lift 481 s, report 71 s, finish 794 s, views 86 s | 6 | 12:50 | 13:48 | 57 min |
| ECO sign-off (`eolienne_eco`), DRC 3,425 s, LVS 1,604 s | 6 | 13:48 | 14:45 | 57 min |
| ECO own checks | 1 to 6 | 14:45 | 14:57 | 12 min |
| whole run | 12 | 10:44 | 14:57 | 4 h 13 min |

Run X's verdicts:

    SIGNOFF PASS eolienne: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS eolienne_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Record had nothing to compare in either, since `--record` writes the
figures. The `--release` runs on run X's build, from the project's checkout
with run X's figures committed (`signoff run signoff/eolienne.toml
--release -D build=<run X>/build/eolienne -j 6` at 71f09e0, and `signoff
run signoff/eolienne_eco.toml --release -D build=<run X>/build/eolienne_eco
-D start=<run X>/build/eolienne -j 8` at bc7d17e, each with its own
`--out`), ended with:

    PASS  lock         3 of 3 items passed, 1 s
    PASS  slack        60 of 60 items passed, 278 s
    PASS  drc          3 of 3 items passed, 1350 s
    PASS  lvs          27 of 27 items passed, 1863 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS eolienne: 30 passed; not applicable: frozen, rebuilt, levels, faults

and

    PASS  lock         3 of 3 items passed, 1 s
    PASS  slack        60 of 60 items passed, 250 s
    PASS  frozen       7 of 7 items passed, 275 s
    PASS  drc          3 of 3 items passed, 1502 s
    PASS  lvs          27 of 27 items passed, 1800 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS eolienne_eco: 31 passed; not applicable: rebuilt, levels, faults

The record checks held run X's builds to `runs/signoff.csv` as committed
at 71f09e0 and bc7d17e.

The DRC of both of run X's sign-offs ran the kit's main and extra rules;
the `--release` runs leave the extra rules out, as the sign-off tool does
for a release of over 10,000 cells.

Power on the random and default patterns at level `eolienne_eco` came from
`--only power,ir` runs of scratch copies of the configuration with the
workload changed, on run X's ECO build (61.06 and 60.51 mW; the drop passed
in both). They were not run at level `eolienne` in run X.

The ECO's figures in run X: 479 cells added (458 logic cells and buffers,
18 registers, three clock leaves), 161 removed (and 3 antenna diodes, which
sign-off does not count), none resized or moved, 1,392 nets routed again;
the edit removed the same cells and added the same cells by name and master
as in run E4 (five cone cells placed a few micrometres apart, and the
repair buffers numbered and sized differently), and the `[frozen]`
exceptions generated from run X's cell list are identical to the committed
ones. Run X's own checks on both final
databases, as `make signoff` ran them: `scripts/check_clock.tcl` (core
clock 2.811 to 3.164 ns at level `eolienne`, 2.818 to 3.170 ns at
`eolienne_eco`; no net but the trunk on TopMetal1), `eco/check_new_branch.tcl`
(new registers' latest 3.152 ns against the release's 3.170 ns),
`scripts/check_utilization.tcl` (54.70% and 54.80%), `scripts/check_em.py`
(0.626 of the derated limit on a Metal1 rail at both), the scan shift
simulation (chains of 3,879 registers at `eolienne`, 3,888 at
`eolienne_eco`), the four-state reset simulation and the BIST netlist
simulation (31,109 core cycles) passed on both.

Run X's level `eolienne` is not run T's database: the databases are equal
byte for byte up to detailed placement; the clock tree stage's differs
while its log differs only in the order of two lines that the tree builder
prints; global route's log is the same, and the detailed route's first
iteration differs in its wire counts. The router at 12 threads did not
repeat run T's routes, and setup came out +0.145 ns against run T's
+0.115 ns. The ECO is made on the database that `make` rebuilds, as in
run X.

Release 1.2 is rebuilt, with the same tools, by

    git checkout 483aa98
    make signoff NUM_CORES=12

in a checkout with an empty build folder and the locked files beside it;
a checkout of a later commit runs the same flow. The hand-off views of
release 1.2 are written by `make eco-views` (inside `make signoff`) into
`build/eolienne_eco/views` (section Hand-off views).

### Runs before the release run

Run E3 was the ECO on run T's final database, with its stages started by
hand in the Makefile's order with 8 threads: SIGNOFF PASS at level
`eolienne_eco`, 30 checks passed, with the cells that run X added and
removed, by name (setup +0.110 ns, hold +0.049 ns, 62.66 mW; table and own checks in
`runs/eco_release_1_2.rst`, section 5). Run E4 ran the Makefile's ECO chain
in a clean clone with a copy of run T's build (53 minutes at 6 threads;
section 6). Runs E1 and E2 failed and what each mended is in sections 3
and 4. The picture of run E3's database is `doc/images/layout_eco_run_E3.png`.

## Release 1.1

Release 1.1 gates the core clock of the register groups that hold their
values for most cycles, for a peak power of at most 80.0 mW on the worst
sample pattern with every target of release 1.0 kept. The RTL freeze was
lifted for this change alone (`doc/design_review.rst`, section 4, review
rows P1 to P5), and the function is cycle for cycle that of release 1.0: the
locked testbench passes unchanged. The RTL is frozen again at the sources
of 1a2544a (`doc/design_review.rst`, section 4), which run T built
unchanged. The gates, their enables and the flow's handling of them are
described in `doc/plan.rst` (sections 7.4 and 10) and recorded in
`runs/clock_gating.rst`.

Release 1.1 is the commit that declares it here, with run T's build. Run T
is `make signoff NUM_CORES=12` from a clean checkout of cac7b2f, started at
00:51 with an empty build folder and the locked files beside it; nothing was
pulled into its checkout while it ran. The commits after cac7b2f change the
records, the documents and the README only. `signoff run
signoff/eolienne.toml --release -j 12` on run T's build, from the project's
checkout at e182a44 (run T's recorded figures committed), ended with:

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        60 of 60 items passed, 135 s
    PASS  power        4 of 4 items passed, 466 s
    PASS  drc          3 of 3 items passed, 1177 s
    PASS  lvs          27 of 27 items passed, 1214 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS eolienne: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check held run T's build to `runs/signoff.csv` as committed at
e182a44. Frozen, rebuilt, levels and faults had nothing to judge, as at
release 1.0.

![Run T's final layout](doc/images/layout.png)

Run T's final database, release 1.1's, drawn by `flow/picture.tcl` and
`flow/picture.py` (what `make picture` runs) with `PICTURE_ODB` set to its
`6_final.odb`.

Release 1.1 is rebuilt, with the same tools, by

    git checkout cac7b2f
    make signoff NUM_CORES=12

in a checkout with an empty build folder and the locked files beside it; a
checkout of the release commit runs the same flow. Such a rebuild is not
run T's database byte for byte: run X rebuilt it from 483aa98, whose
RTL, constraints, flow and stage recipes are cac7b2f's (its Makefile adds
the ECO's targets and runs the sign-off with 6 threads beside the ECO's),
and its detailed route went other ways
(section Release 1.2), with every figure within release 1.1's limits.

What the release holds:

- 54 new clock gates (97 copies in the tree) over 2,841 flip-flops, each
  with an assertion checked in every run of the bench; 10 listed gates'
  assertions seen firing with an enable term removed
  (`scripts/gate_faults.sh`); the review's cases P1 to P4 on the RTL
  (`scripts/gating_bench.sh`, `scripts/bench_figures.sh`) and P5 on the
  final netlist (`scripts/bist_netlist_sim.sh`); scan outputs held low
  outside test mode (`scripts/scan_shift_sim.sh`).
- Power by unit: run I's sign-off 100.91 mW and run T's 62.41 mW are split
  by `scripts/power_by_unit.py` in `runs/power_units/`. The clock buffers
  fell from 43.70 to 21.66 mW, the loop processor from 27.92 to 10.97 mW;
  the correlator datapath takes 28.45 mW.
- The clock tree: gate copies per region, split to 64 registers and fed by
  feed buffers, a tree of `sg13g2_buf_8`, and in the second ECO round a
  balance of the routed tree that also gives useful delay to branches that
  capture setup-critical paths (`flow/eco_edits.tcl`). Without it, run M's
  routed tree spread 0.966 ns at the slow corner; with it, run T's spread
  0.346 ns.
- The first ECO round removes only runs of four or more rebuffer cells,
  since removing pairs cost the divider's subtraction 0.31 ns.
- The clock trunk is routed anew in every route and checked in each route's
  extracted parasitics; where it is open, it is routed again alone on that
  database (`flow/routing.tcl`, `flow/trunk_route.tcl`, cac7b2f). In run T
  the first detailed route and both lift steps left it whole; each of the
  three ECO rounds left it open after its route and diode round, at the
  H-tree buffer's input and its diode, and the route of the trunk alone (148
  violations, then 0, no antenna violation) left it whole each time
  (`runs/clock_gating.rst`, section 10).

Run S, a clean checkout of 45599e5, had met every figure of the table but
one: sign-off found `clk_trunk` open after the first ECO round's route,
which had moved a Metal5 jog by 0.96 um and left 36 um of the trunk out with
no error (routing, parasitics and LVS failed on that net, 26 checks passed).
Its final layout is drawn in `doc/images/layout_run_S.png`, where the gap
shows on the trunk's horizontal run. Its figures are in
`runs/clock_gating.rst`, section 9. Runs J to R were each stopped for a
fault that a later commit mends (`runs/runs.rst`, `runs/clock_gating.rst`,
sections 5 to 8).

During run S's sign-off, a `make picture` pointed at run S's build folder
from a later checkout took that folder's stages for stale and ran
floorplan to clock tree again there before it was stopped; run S's own
checks were therefore run by hand. Pictures of other builds are since drawn
by running `flow/picture.tcl` and `flow/picture.py` directly with a scratch
`BUILD_DIR`, as run T's was.

## Release 1.0

Release 1.0 is commit 9e6890f and run I's build. `signoff run
signoff/eolienne.toml --release` on that build, from the project's checkout
at 9e6890f, ended with:

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        63 of 63 items passed, 168 s
    PASS  drc          3 of 3 items passed, 1199 s
    PASS  lvs          27 of 27 items passed, 1327 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS eolienne: 30 passed; not applicable: frozen, rebuilt, levels, faults

Frozen, rebuilt, levels and faults had nothing to judge: the configuration
freezes nothing, lists no rebuilt view, holds no hardened block and plants no
fault. The release leaves open only the test weakness listed above.

![Run I's final layout](doc/images/layout_run_I.png)

Run I's final database, drawn by `make picture` at release 1.0.

Release 1.0's RTL is that of commit c26f208, with a core of 1,915 um and a
die of 2,675 um. Release 1.0 is rebuilt from its own commit, with the same
tools, by

    git checkout 9e6890f
    make signoff NUM_CORES=12

in a checkout with an empty build folder and the locked files beside it.

Release 1.0's closure, from its README at release:

Closed in run I: every sign-off check (bench, coverage, mutants, design,
size, structure, placement, grid, antenna, crossings, equivalence,
parasitics, electrical, corners, slack, clocks, constrained, SDC,
exceptions, macros, gate simulation, power, routing, IR drop, RTL match,
LVS, DRC, goals), and every own check: `scripts/check_clock.tcl` (no net
but the trunk on TopMetal1), `scripts/check_utilization.tcl`,
`scripts/check_em.py`, and the scan shift, four-state reset and BIST netlist
simulations. What changed against run G (record: `runs/closure.rst`,
section 10):

- the lift step (`flow/eco_lift.tcl`) runs in passes until no net but the
  trunk is on TopMetal1, so that a net whose diode the step's own diode
  round placed, as it did on the H-tree net `clk_hbar_e`, is routed again
  under the TopMetal1 blockage with its diode in place;
- the lift step runs after the second ECO round too, so that the third
  round repairs the tree as it is finally routed: with `clk_hbar_e` on
  Metal5 the tree's east half is later, and hold at `u_ctx` `A_DIN[63]`
  had read -0.05 ns at the fast corner; the third round put in 18 hold
  buffers and a buffer in front of `u_imem3` `A_BIST_ADDR[3]`.

Run I is one `make signoff` from a clean checkout, but not of one commit:
the flow's lift steps (fc63371, 6cdfa25) were pulled in before the first ECO
round started, and the pending list (efab628) before sign-off. The first
make stopped on its third ECO round, whose script reads the new lift step's
database that the Makefile read at that make's start did not know, and make
was started again at 6cdfa25; it took up from the second round by the
stages' content stamps. The stages before the ECO wrote databases byte for
byte equal to run G's.

Left open at release 1.0:

- known test weakness: the scan simulation covers shift only; capture
  through the scan chains is not simulated.

In run I's own sign-off, lock had nothing to compare, because its checkout
had no copy of the locked limits beside it; the release run above compared
it and passed.

CI (`.ci/run`) passed on a clean checkout of 9e6890f (the run I record);
the commits after it change the README and the records only.


## Rebuilding earlier releases

Each release is rebuilt from a clean checkout of its own commit, with the
locked limits beside it and an empty build folder:

| Release | Commit | Command | Levels signed off |
|---|---|---|---|
| 1.0 | 9e6890f | `make signoff NUM_CORES=12` | `eolienne` |
| 1.1 | cac7b2f | `make signoff NUM_CORES=12` | `eolienne` |
| 1.2 | 483aa98 | `make signoff NUM_CORES=12` (builds release 1.1, then the ECO) | `eolienne`, `eolienne_eco` |
| 1.3 | deda9a6, or the head (same stage inputs) | `make signoff NUM_CORES=12` | `eolienne` |

Releases 1.1 and 1.2 rebuild release 1.1's database with the clock tree
stage's fanout buffers in heap address order, so a rebuild may name six of
them differently from run T's (section Release 1.3); from release 1.3 on the
order is pinned.

## Hand-off views

`make views` writes the head's views from its final database into
`build/eolienne/views`: `eolienne.gds` (seal ring and fill), `eolienne.lef`,
`eolienne_slow.lib`, `eolienne_typ.lib` and `eolienne_fast.lib` (each corner
in a session of its own), `eolienne.v` and `eolienne_power.v` (without and
with supplies), `eolienne_typ.spef`, `eolienne_slow.spef` and
`eolienne_fast.spef`, and `eolienne_func.sdc`, `eolienne_shift.sdc` and
`eolienne_mbist.sdc`. None of them is committed. Chip integration reads
`doc/integration.rst` (pads, clocks, resets, supplies, test modes) and
`doc/power_grid.rst` (drop and current density). Release 1.2's views come
from `build/eolienne_eco/views` of a `make signoff` of 483aa98.

## Use

The tools this project needs are the machine's `signoff` command (the
project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout with its Python module, the IHP SG13G2 kit in `$PDK_ROOT`, and
Debian's RISC-V toolchain (`gcc-riscv64-unknown-elf`) for the loop code and
the processor test.

The test command, which CI runs from `.ci/run`:

    signoff run signoff/eolienne.toml --only lock,design,bench,mutants,coverage

`.ci/run` then runs the clock-gating tests (`scripts/gating_bench.sh`,
`scripts/bench_figures.sh`, `scripts/gate_faults.sh`), shows the own checks
that need no layout failing on their bad inputs in `tests/cases/checks/`
(current density, utilization, four-state reset, scan shift), places the
design with `make place`, runs `signoff run --early` on the placed database,
holds it to the floorplan and scan targets, and runs the spare check on it
and on its five bad inputs.

Other commands:

| Command | Result |
|---|---|
| `make place` | synthesis, floorplan, pads, macros, scan, grid and placement in `build/eolienne` |
| `make check-floorplan` | holds the placed database to the floorplan and scan targets |
| `make cts route eco finish views` | the later stages |
| `make signoff` | the whole chain to GDS, `signoff run` and the own checks |
| `make check-layout` | the own checks of the final layout and netlist: clock (trunk width and spacing on every layer), utilization, spares, base-layer digest, scan shift, scan capture, four-state reset and BIST netlist simulations, with the bad inputs of the clock, capture and digest checks |
| `make check-spares` | the spare groups of the final database (`scripts/check_spares.tcl`; `CHECK_DATABASE` names another) |
| `make check-digest` | the final database's base-layer digest against `signoff/base_layers.sha256` |
| `make scan-capture-sim` | the scan capture simulation of the final netlist (`CAPTURE_FAULT=hop`, `gate` or `sram` for a faulty copy) |
| `scripts/gating_bench.sh` | the clock-gating review's cases on the RTL: bank words after each swap, MULH and DIV, traps and the interrupt |
| `scripts/bench_figures.sh` | the workload's block and switch cycles, held to release 1.0's 3,139 and 2 |
| `scripts/gate_faults.sh` | each listed gate's assertion seen firing with one enable term removed |
| `python3 scripts/power_by_unit.py split TABLE --netlist V` | a per-instance power table by the core's units |
| `python3 scripts/power_by_unit.py estimate --odb DB --out DIR` | workload power by unit of any database from the clock tree on |
| `python3 scripts/feed_currents.py build/signoff/eolienne` | supply current at each feed point, from sign-off's drop tables |
| `make -C fw install` | rebuilds the loop code image `tests/cases/loop_firmware.hex` |
| `python3 -m model.make_cases` | rewrites the correlation vectors |
| `python3 -m model.check_codes` | checks the code generators against the documents' values |

Each layout stage runs again only when the content of its inputs changes
(stamps in `build/eolienne/stamps`), and every stage run adds its times to
`build/eolienne/stage_times.txt`. `make picture` draws the final database
into `build/eolienne/layout.png`, and `python3 scripts/supply_maps.py
build/signoff/eolienne` draws the drop and current density maps.

`build/` is a link to a folder outside the checkout and is never committed.
`BUILD_DIR` moves the build folder, and `signoff run ... -D build=FOLDER`
reads the final files from it.
