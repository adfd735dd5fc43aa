# Eolienne-BB

Eolienne-BB is the tracking baseband of a triple-band GNSS integrity monitor:
a full chip in IHP SG13G2 with 56 pads and twelve SRAMs, running at 140 MHz.
Two-bit L1, L2 and L5 samples at 35 Msps are buffered in blocks of 1,024; a
correlator engine shared by 24 channels wipes off carrier and code (C/A, L2C,
L5) eight samples a cycle and sums 7 complex taps per channel from -0.5 to
+0.5 chip; an RV32IM loop processor closes the PLL, FLL and DLL loops once per
integration and computes the deformation metrics. A host reaches everything
over SPI, and an IEEE 1149.1 TAP runs memory BIST on all twelve SRAMs.

![Routed chip](doc/images/layout.png)

The picture is the final database of run T, release 1.1's run, drawn by
`flow/picture.tcl` and `flow/picture.py` (what `make picture` runs) with
`PICTURE_ODB` set to its `6_final.odb`: the pad ring, the sample buffers on
the north and south edges, the context store beside `u_sb_l5`, the east
column of SRAM shelves, the VDD and VSS ring and straps, the clock trunk
from the northeast pad to the core centre, and the H-tree below it.

Release 1.2 (section Release 1.2) adds a sample-clock loss monitor as an
engineering change on release 1.1's routed database: STATUS[6], IRQ_STATUS[2]
and CONTROL[5] tell the host and the processor within 58.5 us that the front
end has stopped delivering samples. Its RTL and bench patches, the ECO
scripts and the sign-off configuration of level `eolienne_eco` have landed,
and run E3, the ECO on run T's final database with its stages started by
hand, gave SIGNOFF PASS at level `eolienne_eco` with every own check passing. **Release 1.2 is not declared yet**: it needs
one clean `make signoff` of one commit that signs off both levels, with
`--record` and `--release` for both.

Release 1.1 is **signed off** (section Release 1.1): it gates the core clock
of the register groups that hold their values for most cycles, and brought
the peak power on the worst sample pattern from release 1.0's 100.91 mW to
62.41 mW with every target of release 1.0 kept. Run T, one `make signoff`
with 12 threads from a clean checkout of cac7b2f with nothing pulled in,
ended in SIGNOFF PASS with 29 checks passed, and every own check passed.
Release 1.0 (section Release 1.0) stays buildable from its own commit.

## Targets and results

Each figure names its run (`runs/runs.rst`, records in `runs/`). Run T is
`make signoff NUM_CORES=12` from a clean checkout of cac7b2f, with an empty
build folder and the locked files beside it, and nothing pulled in while it
ran (record: `runs/clock_gating.rst`, section 11). `runs/signoff.csv` holds
run T's recorded figures. Run I is release 1.0's (section Release 1.0).

| Target | Limit | Release 1.1, run T | Release 1.0, run I |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | SIGNOFF PASS |
| peak power, worst sample pattern, tracking window | at most 80.0 mW (release 1.1) | **62.41 mW** (words; random 60.84, default 60.29) | 100.91 mW (words) |
| block cycles, 24 channels | at most 3,216 | 3,139 | 3,139 |
| channel switch | at most 6 cycles | 2 | 2 |
| testbench (locked), 11 runs | all pass | 16 of 16 items pass | 16 of 16 |
| coverage | 90% lines and branches | 97.96% lines, 95.13% branches | 97.8% lines, 95.1% branches |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 (the survivor is listed under Open) | 30 of 30, 20 of 20 |
| die area | at most 7,155,625 um2 | 7,155,625 um2 (2,675 um square) | the same |
| utilization, final layout | 53% +- 2 | 54.70% | 54.59% |
| setup, every mode, slow corner | 0 ns | +0.115 ns (the divider's `result[31]`, functional mode) | +0.164 ns |
| hold, every mode and corner | 0 ns | +0.050 ns (shift mode, fast corner, a scan path in the sequencer) | +0.044 ns |
| flow's extracted setup | at least +0.05 ns | +0.11 ns, hold +0.05 ns, worst clock-gating check +1.83 ns | +0.16 ns, hold +0.04 ns |
| slew, capacitance, fanout | Liberty limits | none over | none over |
| core clock insertion and skew, every sink, gated or not | 3.5 ns, 0.6 ns | 3.153 ns, 0.346 ns (slow); 0.231 ns typical, 0.190 ns fast; sample 0.394 ns, TCK 0.366 ns | 2.691 ns, 0.319 ns (slow) |
| core clock trunk | Metal5 and TopMetal1 at twice minimum width and spacing | 2,080 um, 1,927 um on those layers | 2,062 um, 1,917 um |
| signals on Metal1 to Metal5 | only | no net but the trunk on TopMetal1 | the same |
| detailed route, antennas | none | 0 violations, 0 open nets; none | 0 violations, none |
| IR drop at the workload's power | 1.6% | 0.228% VDD (2.73 mV), 0.184% VSS (2.21 mV) | 0.353% VDD, 0.284% VSS |
| current density | 0.35 x LEF limit at 1.25 x current | 0.667 (Metal1 rail), 0.255 or less on every other layer and via | 0.746 (Metal1 rail) |
| LVS of the routed GDS | clean | passes | passes |
| DRC of the routed GDS | clean, main and extra rules | passes (the kit's 763 pad-to-bond-pad markers inside black boxes not counted) | passes |
| scan shift, X after reset, BIST netlist simulations | pass | all pass; BIST of all twelve SRAMs in 31,109 core cycles | all pass |

The core clock's insertion is 3.153 ns at the slow corner, against
release 1.0's 2.691 ns and the limit of 3.5 ns; its latest sinks are the
sample buffers' read registers.

## Closed and open

Closed for release 1.1 on run T: the power target (62.41 mW on the worst
pattern against 80.0 mW), every sign-off check (lock, design, size,
structure, placement, antenna, bench, grid, crossings, equivalence,
parasitics, electrical, corners, slack, macros, coverage, clocks,
exceptions, constrained, SDC, gate simulation, mutants, power, routing, IR
drop, RTL match, LVS, DRC, goals), every own check (`scripts/check_clock.tcl`,
`scripts/check_utilization.tcl`, `scripts/check_em.py`, and the scan shift,
four-state reset and BIST netlist simulations), and the release run
(section Release 1.1).

Open for release 1.2: the release run (one clean `make signoff` of one
commit, `--record` and `--release` at both levels), two bounded cases of the
new bench run, and the items of section Release 1.2.

Open:

- The host registers share one gate, where the architecture's table names a
  gate for each register (`doc/plan.rst`, section 7.4).
- The engine's gate assertion leaves out 1,146 of its 3,535 flip-flops of
  the RTL, which load idle values while the engine waits and are overwritten
  before use (`doc/plan.rst`, section 7.4).
- A mutant survives in control logic: the dump writer's `take_copy` of the
  top held word stuck at 0, whose shift is never read
  (`runs/clock_gating.rst`, section 2).
- Known test weakness, as in release 1.0: the scan simulation covers shift
  only; capture through the scan chains is not simulated.
- The detailed router opens the clock trunk when it changes a trunk that the
  database already holds: in run T each ECO round's route and diode round
  left it open, and the flow routed it again alone each time (section
  Release 1.1).
  The flow finds and mends this; the router's fault itself is not mended.

CI (`.ci/run`) passed on clean checkouts of ab97a47, which holds run T's
flow and its records, and of 2702970, and, with release 1.2's level added,
on clean checkouts of 92a6f14 and 92f4dad (25 minutes, beside an ECO run of 6 threads on the same machine); the commits after 92f4dad change the README and the records only. The trunk step's weaknesses that
were read from its code but not mended are listed in
`runs/clock_gating.rst`, section 10.

`signoff/pending` is empty: no limit misstates the requirements, and no
check of the sign-off tool failed to serve the design.

## Release 1.2

Release 1.2 adds the sample-clock loss monitor (`doc/interface.rst`, section
5.5; `doc/plan.rst`, section 13; review rows E1 to E4 in
`doc/design_review.rst`, section 5; integration notes in
`doc/integration.rst`, section 10). It is made as a late change to a
signed-off block: release 1.1's RTL, testbench, constraints and flow stay as
released, so `make` still rebuilds run T's database and level `eolienne`
still signs it off, and the change is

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

`make signoff` builds release 1.1 to its views, then runs its sign-off and
own checks beside the ECO's build, sign-off and own checks, each half with
half the cores.

### Run E3

Run E3 is the ECO on run T's final database, in the working checkout at
92a6f14 with the edit of 4dc81ac: the patched synthesis and the cone
step ran through `make`, and the later stages were started by hand in the
Makefile's order with 8 threads, because `make` would first have rebuilt
release 1.1 in that checkout. It is not the release run. The runs before it
(E1 and E2) and what each mended are in `runs/eco_release_1_2.rst`.

![Run E3's final layout with the new cells](doc/images/layout_eco_run_E3.png)

The picture is run E3's final database drawn by `eco/picture.tcl` and
`eco/picture.py` (`make eco-picture`): the release's layout in light
colours, the 458 new logic cells and buffers in green and the 18 new registers and three
new clock leaves in orange, each drawn as a 14 um square. The registers sit
together at the host registers west of `u_imem0`; the read data cones reach
out to the read registers of the SRAMs they select from, north to `u_acc0`
and south to `u_dmem0`.

Sign-off at level `eolienne_eco` on run E3's build (`signoff run
signoff/eolienne_eco.toml -D build=build/eolienne_eco_r3 -D start=<run T's
build> -j 11 --record`) ended with SIGNOFF PASS, 30 checks passed (DRC
3,217 s, LVS 1,348 s); rebuilt, levels and faults had nothing to judge, and
the record check wrote the level's first 15 figures into
`runs/signoff.csv` instead of comparing them. The own checks were run by
hand on the same build. The figures are listed in the table below, beside
release 1.1's.

| Target | Limit | Release 1.2 ECO, run E3 (not the release run) | Release 1.1, run T |
|---|---|---|---|
| sign-off verdict, level `eolienne_eco` | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed | (level `eolienne`) SIGNOFF PASS |
| ECO: cells added, removed, resized, moved; nets routed again | goals 527, 177, 0, 0; 1,514 | 479, 161, 0, 0; 1,376 | - |
| frozen: ports, pins, pin order, outline, placement, clock tree | unchanged but the listed exceptions | all pass (161 removed cells and 21 clock tree cells listed) | - |
| peak power, worst of three sample patterns | at most 80.0 mW | 62.66 mW (words; random 61.08, default 60.54) | 62.41 mW |
| block cycles, channel switch | at most 3,216 and 6 | 3,139 and 2 | 3,139 and 2 |
| testbench, 12 runs (11 of the release and `sample_loss`) | all pass | 17 of 17 items pass | 16 of 16 (11 runs) |
| coverage | 90% lines and branches | 97.97% lines, 95.10% branches | 97.96%, 95.13% |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 (the dump writer's listed survivor) | 30 of 30, 19 of 20 |
| setup, every mode, slow corner | 0 ns | +0.110 ns (the fetch unit to `ex_rs1_value[20]`) | +0.115 ns |
| hold, every mode and corner | 0 ns | +0.049 ns (`bank_addr[3]` to `u_acc1` A_ADDR[2], fast) | +0.050 ns |
| flow's extracted setup and hold | at least +0.05 ns | +0.11 ns, +0.05 ns | +0.11 ns, +0.05 ns |
| slew, capacitance, fanout | Liberty limits | none over | none over |
| core clock insertion and skew, every sink | 3.5 ns, 0.6 ns | 3.163 ns, 0.346 ns (slow); 0.231 ns typical, 0.188 ns fast; sample 0.387 ns, TCK 0.365 ns | 3.153 ns, 0.346 ns |
| new leaves against the release's registers | no later | 3.150 ns against 3.163 ns | - |
| core clock trunk; no net but the trunk on TopMetal1 | rule met | 2,080 um, 1,927 um on Metal5 and TopMetal1; no other net | the same |
| utilization, final layout | 53% +- 2 | 54.80% | 54.70% |
| IR drop at the workload's power | 1.6% | 0.229% VDD (2.74 mV), 0.186% VSS (2.23 mV) | 0.228%, 0.184% |
| current density (`scripts/check_em.py`) | under the derated limit | 0.668 of the limit (Metal1 rail), 0.256 or less elsewhere | 0.667 |
| routing, antennas, DRC, LVS | clean | 0 violations, none, pass, pass | the same |
| scan shift, X after reset, BIST netlist simulations | pass | all pass; chains of 3,888 and 3,888; BIST in 31,109 core cycles | all pass; 3,879 and 3,879 |

Run E4 then ran the Makefile's ECO chain itself, `make eco-views
NUM_CORES=6` in a clean clone of 92f4dad with a copy of run T's build
folder: from synthesis to views in 53 minutes (route 26, finish 13), with
the same cells as E3 and the same frozen figures (479 added, 161 removed,
none resized or moved, 1,376 nets routed again); its sign-off was not run
(`runs/eco_release_1_2.rst`, section 6). In the release run the ECO half
runs after release 1.1's build of about 2 hours (run T: 48 minutes to the
detailed route, 57 for its ECO rounds, 14 for finish and views), and its
sign-off of about an hour runs beside release 1.1's.

What is open for release 1.2:

- One clean `make signoff` of one commit, with its sign-off at both levels
  recorded (`--record`) and `--release` runs of both on its build; until
  then the rows of `eolienne_eco` in `runs/signoff.csv` hold run E3's recorded figures, and those of `eolienne` run T's.
- Two cases of the run `sample_loss` are bounded rather than exact: the
  release of a BIST run, whose edge the pins show only through SPI reads of
  STATUS.bist_active (a window of 546 core cycles), and the STATUS[6] reads,
  whose sampling cycle an SPI read frame gives only to within its
  turnaround bits; `irq` is checked at the exact edge in every case but the
  BIST release (`tb/README.rst` of the patched bench).
- Found while writing the bench and not changed, since release 1.1 is
  frozen: a BIST run started while a sample-alone release still waits for
  `fe_clk`'s acknowledge never finishes (BIST_RESULT stays busy).
- The whole core tree reads about 0.010 ns later than in run T at the slow
  corner (3.163 against 3.153 ns at its latest register, 2.817 against
  2.807 ns at its earliest); the new leaves' latest register arrives at
  3.150 ns (`eco/check_new_branch.tcl`). The cause, measured by
  `eco/clock_shift.tcl` and `eco/clock_shift.py` on run T's and E3's
  databases: two new cone nets run 60 and 103 um on Metal5 beside the
  H-tree net `clk_htree`, which has no non-default rule, and raise its
  capacitance from 117.5 to 132.7 fF; the trunk and H-tree keep their
  routes (`runs/eco_release_1_2.rst`, section 8). The ECO's route does not
  keep new nets off the H-tree; not mended, since the release run is of
  the scripts as they stand.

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

Release 1.1 is rebuilt, with the same tools, by

    git checkout cac7b2f
    make signoff NUM_CORES=12

in a checkout with an empty build folder and the locked files beside it; a
checkout of the release commit runs the same flow.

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


## Hand-off views

`make views`, inside `make signoff`, writes from the final database into
`build/eolienne/views`: `eolienne.gds` (seal ring and fill), `eolienne.lef`,
`eolienne_slow.lib`, `eolienne_typ.lib` and `eolienne_fast.lib` (each corner
in a session of its own), `eolienne.v` and `eolienne_power.v` (without and
with supplies), `eolienne_typ.spef`, `eolienne_slow.spef` and
`eolienne_fast.spef`, and `eolienne_func.sdc`, `eolienne_shift.sdc` and
`eolienne_mbist.sdc`. None of them is committed. Chip integration reads
`doc/integration.rst` (pads, clocks, resets, supplies, test modes) and
`doc/power_grid.rst` (drop and current density).

## Use

The tools this project needs are the machine's `signoff` command (the
project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout with its Python module, the IHP SG13G2 kit in `$PDK_ROOT`, and
Debian's RISC-V toolchain (`gcc-riscv64-unknown-elf`) for the loop code and
the processor test.

The test command, which CI runs from `.ci/run`:

    signoff run signoff/eolienne.toml --only lock,design,bench,mutants,coverage

and, beside it, release 1.2's level on the patched copies of the RTL and
the bench (`make eco-src` first):

    signoff run signoff/eolienne_eco.toml --only lock,design,bench,mutants,coverage --out build/signoff/eolienne_eco_ci

`.ci/run` then runs the clock-gating tests (`scripts/gating_bench.sh`,
`scripts/bench_figures.sh`, `scripts/gate_faults.sh`), places the design
with `make place`, runs `signoff run --early` on the placed database and
holds it to the floorplan and scan targets.

Other commands:

| Command | Result |
|---|---|
| `make place` | synthesis, floorplan, pads, macros, scan, grid and placement in `build/eolienne` |
| `make check-floorplan` | holds the placed database to the floorplan and scan targets |
| `make cts route eco finish views` | the later stages |
| `make signoff` | the whole chain to GDS, `signoff run` and the own checks |
| `make check-layout` | the own checks of the final layout and netlist |
| `make eco-src` | the patched RTL and bench copies in `build/eolienne_eco/src` |
| `make eco-synth eco-edit eco-route eco-finish eco-views` | the ECO's stages in `build/eolienne_eco`, from release 1.1's final database in `build/eolienne` |
| `make eco-signoff` | the ECO's sign-off at level `eolienne_eco` and its own checks (`make eco-check-layout`, which adds `eco/check_new_branch.tcl`) |
| `make eco-picture` | the ECO's final database drawn with its new cells marked, into `build/eolienne_eco/layout.png` |
| `python3 eco/frozen_except.py build/eolienne_eco/eco_cells.txt signoff/eolienne_eco.toml` | rewrites the `[frozen]` exceptions from the edit's cell list |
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
