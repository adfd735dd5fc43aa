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

The picture is the final database of run I (`make picture`): the pad ring,
the sample buffers on the north and south edges, the context store beside
`u_sb_l5`, the east column of SRAM shelves, the VDD and VSS ring and
straps, the clock trunk from the northeast pad to the core centre, and the
H-tree below it.

Release 1.0 is **signed off**, and release 1.1, which gates the core clock
of the register groups that hold their values for most cycles, is in
progress on the head (section Release 1.1). The rest of this page up to that
section describes release 1.0. Run I (`make signoff` with 12 threads from a
clean checkout of b133426, with the ECO's lift steps of 6cdfa25 and the
empty pending list of efab628 pulled in before their stages ran) ended with
SIGNOFF PASS: 28 checks passed, none failed, and lock, frozen, rebuilt,
levels, faults and record had nothing to judge in that run. Every own check
passed on its final database: clock and trunk, utilization, current
density, scan shift, four-state reset and the BIST netlist simulation.
`signoff/pending` is empty. Release 1.0 is declared on commit 9e6890f and
run I's build, whose `--release` run passed (section Release 1.0).

## Targets and results

Each figure names its run (`runs/runs.rst`, records in `runs/`). Run I is
`make signoff` with 12 threads from a clean checkout of b133426 whose stages
from the first ECO round on ran with the flow of 6cdfa25 and whose sign-off
ran at efab628 (record: `runs/closure.rst`, section 10). Its sign-off wrote
`runs/signoff.csv`.

| Target | Limit | Result | Run |
|---|---|---|---|
| block cycles, 24 channels | at most 3,216 | 3,139 | sign-off bench, run I |
| channel switch | at most 6 cycles | 2 | sign-off bench, run I |
| testbench, 11 runs | all pass | 16 of 16 items pass | sign-off bench, run I |
| coverage | 90% lines and branches | 97.8% lines, 95.1% branches | sign-off coverage, run I, and CI |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 (one other proved equivalent) | sign-off mutants, run I |
| cells at TAPS 7 | nearest 30,000 | 51,277 logic cells and 7,710 registers without buffers (56,969 by unit, `doc/plan.rst` 8.2) | sign-off size, run C; synthesis of the frozen RTL |
| die area | at most 7,155,625 um2 | 7,155,625 um2 (2,675 um square) | sign-off goals, run I |
| utilization, final layout | 53% +- 2 | 54.59% | `scripts/check_utilization.tcl`, run I |
| setup, every mode, slow corner | 0 ns | +0.164 ns (worst over the modes) | sign-off slack, run I |
| hold, every mode and corner | 0 ns | +0.044 ns | sign-off slack, run I |
| flow's extracted setup | at least +0.05 ns | +0.16 ns, hold +0.04 ns | `5_eco_report.log`, run I |
| slew, capacitance, fanout | Liberty limits | none over | sign-off electrical, run I |
| core clock insertion and skew | 3.5 ns, 0.6 ns | 2.691 ns, 0.319 ns (slow) | `scripts/check_clock.tcl`, run I |
| core clock trunk | Metal5 and TopMetal1 at twice minimum width and spacing | 2,062 um, 1,917 um on those layers | same |
| signals on Metal1 to Metal5 | only | no net but the trunk on TopMetal1 | same |
| detailed route, antennas | none | 0 violations, none | sign-off routing and antenna, run I |
| peak power, words pattern, tracking window | - | 100.91 mW | sign-off power, run I |
| IR drop at the workload's power | 1.6% | 0.353% VDD (4.23 mV), 0.284% VSS (3.41 mV) | sign-off ir, run I |
| current density | 0.35 x LEF limit at 1.25 x current | 0.746 (Metal1 rail), 0.409 or less on every other layer and via | `scripts/check_em.py`, run I |
| LVS of the routed GDS | clean | passes | sign-off lvs, run I |
| DRC of the routed GDS | clean, main and extra rules | passes (the kit's 763 pad-to-bond-pad markers inside black boxes not counted) | sign-off drc, run I |
| scan shift, X after reset, BIST netlist simulations | pass | all pass; BIST of all twelve SRAMs in 31,109 core cycles, the stuck bit in `u_acc1` reported as SRAM 5 | own scripts, run I |

## Closed and open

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

Open:

- known test weakness: the scan simulation covers shift only; capture
  through the scan chains is not simulated.

In run I's own sign-off, lock had nothing to compare, because its checkout
had no copy of the locked limits beside it; the release run below compared
it and passed.

CI (`.ci/run`) passed on a clean checkout of 9e6890f (the run I record);
the commits after it change the README and the records only.

## Release 1.1

Release 1.1 gates the core clock of the register groups that hold their
values for most cycles, for a peak power of at most 80.0 mW on the worst
sample pattern with every target of release 1.0 kept. The RTL freeze was
lifted for this change alone (`doc/design_review.rst`, section 4, review
rows P1 to P5), and the function is cycle for cycle that of release 1.0: the
locked testbench passes unchanged. The gates, their enables and the flow's
handling of them are described in `doc/plan.rst` (sections 7.4 and 10) and
recorded in `runs/clock_gating.rst`.

Done and measured on the head:

| Item | Result | Run |
|---|---|---|
| clock gates | 54 new gates (97 copies in the tree) over 2,841 flip-flops, beside the engine's | run M, clock tree |
| locked testbench | 16 of 16 items, block cycles 3,139, switch cycles 2 | CI on fe6d4ee |
| coverage, mutants | above 95% of lines and branches; 30 of 30 and 19 of 20 caught | CI on fe6d4ee |
| gate assertions seen firing with an enable term removed | 10 of 10 listed gates | `scripts/gate_faults.sh`, CI on fe6d4ee |
| review cases P1 to P4 on the RTL, release 1.0's figures (P2) | pass | `scripts/gating_bench.sh`, `scripts/bench_figures.sh`, CI on fe6d4ee |
| BIST twice, after `trst_n` alone, no `BIST_EN` after a reset with the start level high (P5) | pass on release 1.0's final netlist and on run J's clock-tree netlist | `scripts/bist_netlist_sim.sh` |
| scan outputs low outside test mode | pass on run J's clock-tree netlist, fails on release 1.0's | `scripts/scan_shift_sim.sh` |
| workload power, tracking window, before routing | 60.87 mW (release 1.0: 100.91 mW at sign-off) | `scripts/power_by_unit.py estimate`, run M's clock tree |
| utilization at the clock tree | 54.08% | `scripts/check_utilization.tcl`, run M |
| worst clock-gating check at the tree | +1.40 ns (setup +0.20 ns) | run M, `4_cts.log` |

Open:

- No `make signoff` of release 1.1 has ended yet. Run M (clean checkout of
  fe6d4ee, 12 threads) stopped in its second ECO round on the router's
  connectivity check of the clock trunk (DRT-0206): an antenna diode 11 um
  west of the H-tree's branch buffer lay outside the trunk's hand-drawn
  guides. The guides now cover every load of the trunk (commit 02b4b6b).
  Run by hand from run M's global route with that flow, the detailed route,
  the first two ECO rounds and the lift step after them ended without the
  error; the rest of the chain was not run (`runs/clock_gating.rst`,
  section 7).
  The earlier runs J, K and L were stopped for faults that the head mends:
  two scan-output exceptions that matched no path, the scan simulation's
  chain trace, and a utilization of 55.45% after routing with a clock tree of
  `sg13g2_buf_16` (`runs/clock_gating.rst`, sections 5 and 6).
- Release 1.1 needs one `make signoff` from a clean checkout of one commit,
  the three sample patterns through sign-off's power, IR drop and
  `scripts/check_em.py` at the worst, and the `--release` run. Until then the
  README's table, `doc/integration.rst` and `doc/power_grid.rst` give release
  1.0's figures.
- The host registers share one gate, where the architecture's table names a
  gate for each register (`doc/plan.rst`, section 7.4).
- The engine's gate assertion leaves out 1,146 of its 3,535 flip-flops of
  the RTL, which load idle values while the engine waits and are overwritten
  before use (`doc/plan.rst`, section 7.4).
- A mutant survives in control logic: the dump writer's `take_copy` of the
  top held word stuck at 0, whose shift is never read
  (`runs/clock_gating.rst`, section 2).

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

Release 1.0's RTL is that of commit c26f208, with a core of 1,915 um and a
die of 2,675 um. Release 1.0 is rebuilt from its own commit, with the same
tools, by

    git checkout 9e6890f
    make signoff NUM_CORES=12

in a checkout with an empty build folder and the locked files beside it.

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
