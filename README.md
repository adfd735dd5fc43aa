# Eolienne-BB

Eolienne-BB is the tracking baseband of a triple-band GNSS integrity monitor:
a full chip in IHP SG13G2 with 56 pads and twelve SRAMs, running at 140 MHz.
Two-bit L1, L2 and L5 samples at 35 Msps are buffered in blocks of 1,024; a
correlator engine shared by 24 channels wipes off carrier and code (C/A, L2C,
L5) eight samples a cycle and sums 7 complex taps per channel from -0.5 to
+0.5 chip; an RV32IM loop processor closes the PLL, FLL and DLL loops once per
integration and computes the deformation metrics. A host reaches everything
over SPI, and an IEEE 1149.1 TAP runs memory BIST on all twelve SRAMs.

The design is **not signed off**. The RTL passes its testbench, coverage and
mutants in sign-off and is frozen (sources of commit c26f208, core 1,915 um,
die 2,675 um). One `make signoff` from a clean checkout of cb85078 (run C)
reached a verdict with every check run: SIGNOFF FAIL, with setup and shift
hold, gate simulation, fill DRC, SRAM pin slews, pad loads and TopMetal1
nets open. Run D (checkout of dfdf833, the two-round ECO on run C's
route) took setup to -0.323 ns (27 endpoints), met every hold and removal
check, passed gate simulation and cut the SRAM pin slews to 7, but left
the second round's fill cells and diodes off the supply nets (grid and IR
drop fail). What is open is listed below and in `signoff/pending`.

![Routed chip](doc/images/layout.png)

The picture shows the routed chip of run C, commit cb85078 (`make picture` with
`PICTURE_ODB` set to the final database): the pad ring in plan order, the
sample buffers on the north and south edges, the context store beside
`u_sb_l5`, and the east column of SRAMs, whose shelves face each other in
pairs (banks, then the processor's instruction memories, then the data
memories facing the south row), 120 um off the core's east edge beside a
routing channel without logic.

## Targets and results

Each figure names the commit and run that gave it (`runs/runs.rst`). The
final run is one `make signoff` from a clean checkout of cb85078 at 7
threads (run C, 08:51 to 14:40); its sign-off verdict is FAIL with the
misses below, and `runs/signoff.csv` holds its recorded figures.

| Target | Limit | Result | Run |
|---|---|---|---|
| block cycles, 24 channels | at most 3,216 | 3,139 | sign-off bench, run C |
| channel switch | at most 6 cycles | 2 | sign-off bench, run C |
| testbench, 11 runs | all pass | 16 of 16 items pass | sign-off bench, run C and ab462bc |
| coverage | 90% lines and branches | passes (3 of 3 items) | sign-off coverage, run C, and CI |
| mutants | 26 of 30, 14 of 20 in control | passes (2 of 2 items) | sign-off mutants, run C |
| cells at TAPS 7 | nearest 30,000 | 109,183 synthesized with buffers and ties (51,277 logic cells and 7,710 registers) | sign-off size, run C |
| utilization, final layout | 53% | 53.30% | `scripts/check_utilization.tcl`, run C |
| detailed route, ECO route, antennas | none | 0, 0, none | run C, sign-off antenna |
| setup, slow corner, extracted | 0 ns | -0.936 ns (509 endpoints) | sign-off slack, run C |
| hold, every mode and corner | 0 ns | -1.645 ns in shift from `scan_in[0]`; -0.051 ns at fast in func | sign-off slack, run C |
| core clock trunk | Metal5 and TopMetal1 at twice minimum width and spacing | 1,915 um, 1,815 um on those layers | `scripts/check_clock.tcl`, run C |
| signals on Metal1 to Metal5 | only | 16 signal nets reach TopMetal1 | same |
| power | - | 66.42 mW | sign-off power, run C |
| IR drop | 5% | passes | sign-off ir, run C |
| current density | 0.35 x LEF limit, 1.25 x current | worst 0.795 of the limit (Metal1) | `scripts/check_em.py` of e006b84 on run C's currents |
| LVS of the routed GDS | clean | passes | sign-off lvs, run C |
| DRC of the routed GDS | clean | 111 markers of five fill spacing rules | sign-off drc, run C |
| scan shift, X after reset, BIST netlist simulations | pass | pass on the final netlist | own scripts, run C |

## Closed and open

Closed in run C: bench, coverage, mutants, design, size, placement, grid,
macros, corners, antenna, equivalence, RTL match, structure, crossings,
parasitics, clocks, SDC, constrained, exceptions, power, IR drop, LVS,
goals, utilization, and the own scan shift, reset and BIST netlist
simulations. CI (`.ci/run`) passed on a clean checkout of 365b13b; the
later commits change the test program, documents, `signoff/pending`, the
current density check and the ECO and routing scripts, which CI does not
run.

Open, each in `signoff/pending` with its figure:

- setup -0.936 ns at slow (buffer chains of `sg13g2_buf_1`, whose delay
  grows with sign-off's 1.12 times nominal capacitance), shift hold at the
  scan inputs and removal at the sample reset synchronizer, which the ECO
  of run C did not time. The two-round ECO of dfdf833 times four scenes at
  sign-off's capacitance; on the previous final route one round took setup
  from -1.11 to -0.34 ns and met shift hold (own extracted report). It has
  not been through sign-off;
- gate simulation failed the processor test in run C, from a test program
  fault (fixed in ab462bc); run D passes it;
- run D: 249,068 supply pins of the second ECO round's fill cells and
  diodes on no net, so the grid check fails and IR drop could not run;
- DRC: 111 fill spacing markers from the own fill;
- 37 SRAM pins over their slew limit at slow; `spi_miso` and `tdo` at
  10.25 pF, since the kit's tri-state pads' tables end at 10 pF;
- 16 signal nets on TopMetal1, and sign-off's top_layer item counts the 32
  ports on the kit's TopMetal2 bond pads;
- the `make signoff` of run C ran the current density check before its fix
  (227,863 segments unmatched); the fixed script passes on its currents;
- power was not compared between the workload's sample patterns;
- known test weaknesses: the bench does not catch a code generator whose epoch
  flags never advance; three mutants survive (a Booth digit pattern, the
  upper carry of the retired-instruction counter, and one BIST element
  decode); the scan simulation covers shift only, and the reset check cannot
  see an unknown reset pin.

RTL is frozen at the sources of commit c26f208 (unchanged through the head),
with a core of 1,915 um and a die of 2,675 um, which the final layout fills
to 53.29% (`doc/plan.rst` 8.2). A later RTL change needs a reason from a
report, a review or a failing test, recorded in `doc/design_review.rst` or
`runs/`.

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

`build/` is a link to a folder outside the checkout and is never committed.
`BUILD_DIR` moves the build folder, and `signoff run ... -D build=FOLDER`
reads the final files from it.
