# Eolienne-BB

Eolienne-BB is the tracking baseband of a triple-band GNSS integrity monitor:
a full chip in IHP SG13G2 with 56 pads and twelve SRAMs, running at 140 MHz.
Two-bit L1, L2 and L5 samples at 35 Msps are buffered in blocks of 1,024; a
correlator engine shared by 24 channels wipes off carrier and code (C/A, L2C,
L5) eight samples a cycle and sums 7 complex taps per channel from -0.5 to
+0.5 chip; an RV32IM loop processor closes the PLL, FLL and DLL loops once per
integration and computes the deformation metrics. A host reaches everything
over SPI, and an IEEE 1149.1 TAP runs memory BIST on all twelve SRAMs.

![Routed chip, release 1.3 development run Z](doc/images/layout_run_Z.png)

The picture is the final database of run Z, a development build of release
1.3 at 6618ec7 (section Release 1.3), drawn by `flow/picture.tcl` and
`flow/picture.py` (what `make picture` runs): the pad ring, the sample
buffers on the north and south edges, the context store beside `u_sb_l5`,
the east column of SRAM shelves, the VDD and VSS ring and straps, the clock
trunk from the northeast pad to the core centre and the H-tree below it,
and the spare cells, with the 25 logic clusters in green and the four
register banks in orange, each group marked by a square of at least 40 um.

Release 1.2 is the last **signed-off** release (section Release 1.2). It
added a sample-clock loss monitor to release 1.1 as an engineering change on
its routed database: STATUS[6], IRQ_STATUS[2] and CONTROL[5] tell the host
and the processor within 58.5 us that the front end has stopped delivering
samples. Its run X, one `make signoff NUM_CORES=12` of 483aa98, gave SIGNOFF
PASS at levels `eolienne` and `eolienne_eco` with every own check passing.

Release 1.3, the next all-layer revision, is **not yet signed off**. The
head carries the monitor in its RTL, mends a fault of the BIST start, places
spare cells for metal-only changes, simulates scan capture, and builds the
same base layers twice. Its development build run Z, of 6618ec7, meets
every target of level `eolienne`: flow setup +0.11 ns, sign-off setup
+0.114 ns and hold +0.045 ns, utilization 54.66%, 57.62 mW, DRC and LVS
clean, and every own check passing. Its sign-off failed only on two
bookkeeping items, a stale pending row for DRC (now removed) and the record
of figures, which the release run renews with `--record`. The release run,
one clean `make signoff` of one commit started early in a session, has not
run yet (section Release 1.3, and Closed and open).

Release 1.1 (section Release 1.1) gates the core clock and brought the peak
power from release 1.0's 100.91 mW to 62.41 mW; release 1.0 (section
Release 1.0) is the first signed-off design. Releases 1.0, 1.1 and 1.2 stay
buildable from their own commits (section Rebuilding earlier releases).

## Targets and results

Each figure names its run (`runs/runs.rst`, records in `runs/`). Run X is
`make signoff NUM_CORES=12` from a clean checkout of 483aa98, with an empty
build folder and the locked files beside it, and nothing pulled in while it
ran (record: `runs/eco_release_1_2.rst`, section 9). `runs/signoff.csv`
holds run X's recorded figures of both levels. Run T is release 1.1's run
(section Release 1.1), run I release 1.0's (section Release 1.0). Release
1.3 has no release run yet; its development builds, runs Z and Y, are
compared with these figures in section Release 1.3.

| Target | Limit | Release 1.2, run X (level `eolienne_eco`) | Release 1.1, run T | Release 1.0, run I |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed; level `eolienne` of the same run 29 | SIGNOFF PASS, 29 checks passed | SIGNOFF PASS |
| ECO: cells added, removed, resized, moved; nets routed again | goals 527, 177, 0, 0; 1,514 | 479, 161, 0, 0; 1,392 | - | - |
| frozen against release 1.1's final database: ports, pins, pin order, outline, placement, clock tree | unchanged but the listed exceptions | all pass, 0 changes outside the 161 removed cells and 21 new clock cells listed | - | - |
| peak power, worst sample pattern, tracking window | at most 80.0 mW | **62.64 mW** (words; random 61.06, default 60.51) | 62.41 mW (words; random 60.84, default 60.29) | 100.91 mW (words) |
| block cycles, 24 channels | at most 3,216 | 3,139 | 3,139 | 3,139 |
| channel switch | at most 6 cycles | 2 | 2 | 2 |
| testbench | all pass | 12 runs (the release's 11 and `sample_loss`), 17 of 17 items | 11 runs, 16 of 16 items | 16 of 16 |
| coverage | 90% lines and branches | 97.97% lines, 95.10% branches | 97.96%, 95.13% | 97.8%, 95.1% |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 (the survivor is listed under Open) | 30 of 30, 19 of 20 | 30 of 30, 20 of 20 |
| die area | at most 7,155,625 um2 | 7,155,625 um2 (2,675 um square) | the same | the same |
| utilization, final layout | 53% +- 2 | 54.80% | 54.70% | 54.59% |
| setup, every mode, slow corner | 0 ns | +0.145 ns (`ex_rs2_value[30]` to `redirect_pending` in the processor) | +0.115 ns | +0.164 ns |
| hold, every mode and corner | 0 ns | +0.041 ns (fast corner, the scan hop `u_mbist.bist_select[11]` to `u_bank.rd_ack`) | +0.050 ns | +0.044 ns |
| flow's extracted setup | at least +0.05 ns | +0.15 ns, hold +0.04 ns | +0.11 ns, hold +0.05 ns | +0.16 ns, hold +0.04 ns |
| slew, capacitance, fanout | Liberty limits | none over | none over | none over |
| core clock insertion and skew, every sink, gated or not | 3.5 ns, 0.6 ns | 3.170 ns, 0.352 ns (slow); 0.252 ns typical, 0.202 ns fast; sample 0.395 ns, TCK 0.371 ns | 3.153 ns, 0.346 ns | 2.691 ns, 0.319 ns |
| new clock leaves against the release's registers | no later | 3.152 ns against 3.170 ns | - | - |
| core clock trunk | Metal5 and TopMetal1 at twice minimum width and spacing | 2,082 um, 1,927 um on those layers | 2,080 um, 1,927 um | 2,062 um, 1,917 um |
| signals on Metal1 to Metal5 | only | no net but the trunk on TopMetal1 | the same | the same |
| detailed route, antennas | none | 0 violations, none | the same | the same |
| IR drop at the workload's power | 1.6% | 0.229% VDD (2.75 mV), 0.186% VSS (2.23 mV) | 0.228%, 0.184% | 0.353%, 0.284% |
| current density | 0.35 x LEF limit at 1.25 x current | 0.626 of the limit (Metal1 rail), 0.256 or less on every other layer and via | 0.667 | 0.746 |
| LVS of the routed GDS | clean | passes | passes | passes |
| DRC of the routed GDS | clean, main and extra rules | passes (the kit's 763 pad-to-bond-pad markers inside black boxes not counted) | passes | passes |
| scan shift, X after reset, BIST netlist simulations | pass | all pass; chains of 3,888 and 3,888; BIST of all twelve SRAMs in 31,109 core cycles | all pass; 3,879 and 3,879 | all pass |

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

Closed for release 1.3 at the head, each with its run or test:

- The loss monitor is in the RTL with release 1.2's behaviour, and the
  twelve bench runs pass with block 3,139 and switch 2 cycles; coverage and
  mutants pass in CI.
- The BIST start is mended: every BIST run ends whatever `fe_clk` does, and
  18 new BIST runs of run `bist_resets` check it to the edge, failing on
  release 1.2's RTL (13 checks) and passing on release 1.3's.
- The spare set is placed, stitched, clocked from the ungated tree, locked
  and checked (`scripts/check_spares.tcl`, and its five bad inputs in CI).
- The scan capture check passes on release 1.2's base netlist and fails on
  a swapped hop, a changed gate and an inverted SRAM read bit
  (`runs/release_1_3.rst`).
- The clock tree stage's unrepeatable order is pinned, and runs Y and Y2
  built equal databases stage by stage (section Release 1.3). Run Z's
  clock tree stage and its new last ECO round, run again at 3 threads from
  its inputs, gave its databases byte for byte.
- Utilization and the flow's setup margin, which run Y missed, are met in
  run Z (54.66%, +0.11 ns), each by a change at its cause
  (`runs/release_1_3.rst`, sections 6 and 7): leaf buffers of the tree
  `sg13g2_buf_4`, a clock buffer for capture registers short of setup
  where the paths that they launch have room, and removal of hold delay
  cells that the final tree no longer needs.
- DRC of release 1.3's layout: clean in run Z's sign-off (main and extra
  rules).
- The trunk step's weaknesses listed at release 1.1 are mended: one
  wire-removal procedure, one definition of the trunk in the flow (the
  non-default-rule nets; `scripts/check_clock.tcl` keeps its own trace from
  the pad, since it checks the flow), an open trunk returned rather than
  caught as any error, the lone trunk route stopping on an antenna
  violation (FLW-0077), and each routed database extracted once. In run Y
  the trunk opened in each ECO round, and in run Z in the first two (not
  the third), was routed alone with no antenna violation and then passed
  its check, and each stage took its parasitics
  from the stage before; the new FLW-0077 stop has not fired.
- The duplicates listed at release 1.2 left with the ECO's scripts
  (`eco/clock_shift.tcl`, `eco/check_new_branch.tcl`, `eco/picture.py`,
  `eco/edit.tcl`), so each procedure has one place.
- CI (`.ci/run`) passed on clean checkouts of 6618ec7 (42 minutes),
  604396e (43 minutes) and c695241 (48 minutes), with the own checks' bad
  inputs that need no layout.

Open for release 1.3:

- Release 1.3 is not declared. Its release run, one clean `make signoff`
  of one commit started early in a session, with `--record` and
  `--release` on its build, has not run. Run Z is a development build: its
  stages up to the detailed route were built from fbca255 and the rest from
  6618ec7 in the same folder (their inputs are equal), and its sign-off ran
  without `--record`.
- The committed digest (`signoff/base_layers.sha256`) is run Z's. Whether
  a second build from scratch repeats it is shown only stage by stage (the
  clock tree and the last round at 3 threads); the release run's digest
  comparison is the whole test.
- The flow's own report counts antenna diodes as fanout: four diodes on the
  H-tree net `clk_hbar_e` give its buffer 12 pins against the limit of 8 in
  run Z (run Y: 9 on `fanout34850/X`). Sign-off's electrical check passes,
  counting diodes as capacitance and not as fanout; the diode step itself
  does not weigh fanout.
- Sign-off's worst hold is +0.045 ns in run Z (fast corner, a BIST enable
  of `g_collar[1]` into `u_sb_l2`), so release 1.1's +0.050 ns has not
  returned; the flow reads +0.05 ns.
- The core clock's skew is 0.482 ns at the slow corner in run Z (run Y
  0.516 ns), under the 0.6 ns limit but above release 1.2's 0.352 ns; the
  branch balance of the second ECO round starts from a spread of 0.665 ns
  and the later routes widen its planned 0.334 ns.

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
- Run `sample_loss` checks two cases within bounds rather than exactly: the
  release of a BIST run, which the pins show only through SPI reads of
  STATUS.bist_active, and the STATUS[6] reads, whose sampling cycle an SPI
  frame gives only to within its turnaround bits. Run `bist_resets` checks a
  run started while an earlier run's release still waits against the
  specification's overall bound, not its exact edge.

`signoff/pending` is empty: run Z meets every limit that run Y missed, and
no limit misstates the requirements. No check of the sign-off tool failed to
serve the design.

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
  no longer needs.

The ECO level `eolienne_eco`, its patches and scripts have left the head,
since release 1.3 carries the change natively. Release 1.2 is rebuilt and
signed off from its own commit (section Rebuilding earlier releases).

### Run Z

Run Z built the head's flow from a clean checkout with an empty build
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
instances, is committed as `signoff/base_layers.sha256`. The head differs
from 6618ec7 in records and in c695241, which folds the slow-corner session
set-up of the branch balance and the register plan into one procedure;
rounds 2 and 3 run again with it from run Z's inputs gave run Z's databases
byte for byte. Run Z2, a second clean checkout of 604396e built with `make
route NUM_CORES=6`, gave run Z's databases byte for byte at every stage
from the floorplan to the detailed route with its diode rounds (its netlist
differs only in the checkout's path in source attributes); its target ended
there, so a whole second build's digest is left to the release run. Run Z's stage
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

The files that this section names are those of commit 483aa98. The ECO
level and its scripts have left the head, which builds release 1.3, and
release 1.2 is rebuilt from 483aa98 (section Rebuilding earlier releases).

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
| 1.3 | the head | `make signoff NUM_CORES=N` | `eolienne` |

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
| `make check-layout` | the own checks of the final layout and netlist: clock, utilization, spares, base-layer digest, scan shift, scan capture, four-state reset and BIST netlist simulations, with the bad inputs of the capture and digest checks |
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
