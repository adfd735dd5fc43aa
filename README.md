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

The picture is the final database of run G (`make picture`): the pad ring,
the sample buffers on the north and south edges, the context store beside
`u_sb_l5`, the east column of SRAM shelves, the VDD and VSS ring and
straps, the clock trunk from the northeast pad to the core centre, and the
H-tree below it.

The design is **not signed off**. Run G (`make signoff` with 12 threads from
a clean checkout of 803c89b, ECO stages run again up to 7d69e9c) ended with
SIGNOFF FAIL: 27 checks passed, among them slack, DRC (main and extra
rules), LVS, IR drop, grid, routing, antenna, power and gate simulation, and
the one failure is electrical's stale pending row for run F's two SRAM pin
slews, under which nothing failed any more; the row is removed, and
electrical alone on run G's database, run again without it, passed (28 of
28 items). Of the own checks, `scripts/check_clock.tcl` fails on 7 nets
that the ECO rounds left on TopMetal1 (listed in `signoff/pending`); a lift
step that routes them again under a TopMetal1 blockage (`flow/eco_lift.tcl`,
00eba8d) left one of them, the H-tree net `clk_hbar_e`, on run G's database
and has not yet run to sign-off.

## Targets and results

Each figure names its run (`runs/runs.rst`, records in `runs/`). Run G is
`make signoff` with 12 threads from a clean checkout of 803c89b, whose ECO
stages ran again at later commits as their scripts changed, each time from
the first stage whose inputs had changed in content, up to 7d69e9c (record:
`runs/closure.rst`, section 9). Its sign-off wrote `runs/signoff.csv`.

| Target | Limit | Result | Run |
|---|---|---|---|
| block cycles, 24 channels | at most 3,216 | 3,139 | sign-off bench, run G |
| channel switch | at most 6 cycles | 2 | sign-off bench, run G |
| testbench, 11 runs | all pass | 16 of 16 items pass | sign-off bench, run G |
| coverage | 90% lines and branches | passes (3 of 3 items) | sign-off coverage, run G, and CI |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 (one equivalent replaced) | sign-off mutants, run G |
| cells at TAPS 7 | nearest 30,000 | 51,277 logic cells and 7,710 registers without buffers (56,969 by unit, `doc/plan.rst` 8.2) | sign-off size, run C; synthesis of the frozen RTL |
| die area | at most 7,155,625 um2 | 7,155,625 um2 (2,675 um square) | sign-off goals, run G |
| utilization, final layout | 53% +- 2 | 54.59% | `scripts/check_utilization.tcl`, run G |
| setup, every mode, slow corner | 0 ns | +0.164 ns (worst over the modes) | sign-off slack, run G |
| hold, every mode and corner | 0 ns | +0.050 ns | sign-off slack, run G |
| flow's extracted setup | at least +0.05 ns | +0.16 ns, hold +0.05 ns | `5_eco_report.log`, run G |
| slew, capacitance, fanout | Liberty limits | none over (the SRAM BIST address pins of run F now within) | sign-off electrical, run G |
| core clock insertion and skew | 3.5 ns, 0.6 ns | 2.671 ns, 0.368 ns (slow) | `scripts/check_clock.tcl`, run G |
| core clock trunk | Metal5 and TopMetal1 at twice minimum width and spacing | 2,062 um, 1,917 um on those layers | same |
| signals on Metal1 to Metal5 | only | 7 nets on TopMetal1 (check FAIL) | same |
| detailed route, antennas | none | 0 violations, none | sign-off routing and antenna, run G |
| peak power, words pattern, tracking window | - | 100.88 mW | sign-off power, run G |
| IR drop at the workload's power | 1.6% | 0.353% VDD (4.23 mV), 0.284% VSS (3.40 mV) | sign-off ir, run G |
| current density | 0.35 x LEF limit at 1.25 x current | 0.745 (Metal1 rail), 0.409 or less on every other layer and via | `scripts/check_em.py` at f132eea, run G |
| LVS of the routed GDS | clean | passes | sign-off lvs, run G |
| DRC of the routed GDS | clean, main and extra rules | passes (the kit's 763 pad-to-bond-pad markers inside black boxes not counted) | sign-off drc, run G |
| scan shift, X after reset, BIST netlist simulations | pass | all pass; BIST of all twelve SRAMs in 31,109 core cycles, the stuck bit in `u_acc1` reported as SRAM 5 | own scripts, run G |

## Closed and open

Closed in run G: bench, coverage, mutants, design, size, structure,
placement, grid, antenna, crossings, equivalence, parasitics, corners,
slack (every setup, hold, removal and recovery check), macros, constrained,
clocks, SDC, exceptions, gate simulation, power, IR drop, routing, RTL
match, LVS, DRC, goals and electrical (run alone after the stale row was
removed), the utilization check, current density (`scripts/check_em.py` at
f132eea), the flow's +0.05 ns extracted setup margin (+0.16 ns), and the
scan shift, four-state reset and BIST netlist simulations. What changed against run F
(record: `runs/closure.rst`, section 9):

- TopMetal1 straps of 4 um every 60 um per net, set off round the clock
  trunk's lane, so that each follow-pin rail reaches a via stack of its net
  every 60 um;
- a buffer in front of each SRAM input whose edge reads over 0.45 ns at
  global route or over 0.536 ns in an ECO round, since repair_design judges
  the BIST address nets on Steiner trees while they route at twice that
  length over the memory shelves (run F: 0.25 ns estimated, 0.65 ns
  extracted);
- in the ECO: rebuffer chains removed (19 cells, 2.3 ns on the worst path),
  a first round at 0.3 ns setup margin, later rounds that only resize
  inside an incremental global route (repair_timing crashed in the global
  router's state on every move otherwise), and a third round that puts a
  `sg13g2_buf_8` behind the weak drivers of the worst paths (+0.27 ns);
- the current density check judges Metal1 segments on a follow-pin rail on
  the rail's cross-section, since the drop tool passes a rail's current
  along cells' narrow pin shapes between nodes on them (run G: 1.017 at the
  pin shape's width, 0.745 on the rail; run F: 1.056 and 0.662), and matches
  a via whose nodes lie just outside its outline; the overloaded rail case
  still fails.

CI (`.ci/run`) passed on clean checkouts of 42967e7 (the run G record),
8670b0d (after the lift step's revert) and 874734a (after the ECO
refactoring and run H's record); the commit after 874734a changes this
sentence only.

Open:

- 7 nets on TopMetal1 in run G's final database (`scripts/check_clock.tcl`
  FAIL; 6 signal nets and the H-tree net `clk_hbar_e`). The lift step
  (00eba8d) routed them under the blockage on run G's database with 0
  violations, but its diode round, run without the blockage, put
  `clk_hbar_e` back (the check on its database: 1 net, setup +0.16 ns,
  hold +0.04 ns extracted); routing the diode round under the blockage too
  (3cbd12d) ended with 24 Metal5 shorts, as run E's blocked diode rounds
  had, and was reverted (513a838). The lift step has not run to sign-off;
- `make signoff` at 7d69e9c still ran the earlier current density check,
  which failed (1.017 on a pin shape, one via unmatched); the figures above
  are the check at f132eea on the same tables;
- run G is not one uninterrupted `make signoff`: the stages up to the first
  detailed route ran once from the clean checkout, and the ECO stages ran
  again at later commits from the first stage whose inputs had changed;
- the ECO scripts were refactored after run G (8e30461); run H ran the
  refactored rounds on run G's first route to the ECO report, and its three
  round databases equal run G's byte for byte, but the head's flow has not
  run to sign-off;
- known test weakness: the scan simulation covers shift only.

Release 1.0 is not declared, because run G did not give SIGNOFF PASS.

RTL is frozen at the sources of commit c26f208 (unchanged through the head),
with a core of 1,915 um and a die of 2,675 um.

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

Other commands:

| Command | Result |
|---|---|
| `make place` | synthesis, floorplan, pads, macros, scan, grid and placement in `build/eolienne` |
| `make check-floorplan` | holds the placed database to the floorplan and scan targets |
| `make cts route eco finish views` | the later stages |
| `make signoff` | the whole chain to GDS, `signoff run` and the own checks |
| `make check-layout` | the own checks of the final layout and netlist |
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
