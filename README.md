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
mutants in sign-off and is frozen (commit c26f208, core 1,915 um, die
2,675 um). The chip is placed, its clock trees meet skew and insertion by the
flow's estimate, global route has no overflow, and a first detailed route of
a clean checkout ended with no violations. The run that takes the current
flow from a clean checkout through ECO, GDS and sign-off is listed below with
the stage that it reached.

![Placed chip](doc/images/layout_placed.png)

The picture shows the placed chip of commit df3640c (`make picture`, clean checkout): the pad
ring in plan order, the sample buffers on the north and south edges, the
context store beside `u_sb_l5`, and the east column of SRAMs, whose shelves
face each other in pairs (banks, then the processor's instruction memories,
then the data memories facing the south row), 120 um off the core's east
edge beside a channel kept free of cells for routing.

## Targets and results

Each figure names the commit and run that gave it (`runs/runs.rst`). Layout
figures are from the slow corner with estimated parasitics unless a row says
otherwise.

| Target | Limit | Result | Run |
|---|---|---|---|
| block cycles, 24 channels | at most 3,216 | 3,139 | sign-off bench, commit be44509 |
| channel switch | at most 6 cycles | 2 | sign-off bench, commit be44509 |
| testbench, 11 runs | all pass | 16 of 16 items pass | sign-off bench, commit be44509; CI on 5418c07 |
| coverage | 90% lines and branches | 97.2% lines, 94.1% branches | sign-off coverage, RTL of c26f208, and CI |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | sign-off mutants, commit be44509 |
| cells at TAPS 7 | nearest 30,000 | 51,277 logic cells and 7,710 registers synthesized (109,183 with buffers and ties) | sign-off size on ea38c56 |
| utilization, final layout | 53% | 51.1% placed (core 1,915 um) | floorplan check in CI on 5418c07 |
| setup at slow corner, placed | -0.36 ns (5% of the period) | -0.08 ns | placement of df3640c, clean checkout, 7 threads |
| setup and hold on the global routes, after repair | 0 ns | -0.02 ns (TNS -0.06 ns), hold -0.01 ns | density trial at 0.60 (`runs/route_third.rst`), the same flow as df3640c |
| constraints in every mode | signoff --early | lock, sdc, constrained, exceptions pass | CI on a clean checkout of 5418c07 |
| scan | two chains within one register | 3,818 and 3,818 | floorplan check in CI, 5418c07 |
| core clock insertion and skew | 3.5 ns, 0.6 ns | 3.207 ns and 0.290 ns at slow (estimated) | `scripts/check_clock.tcl` on the tree of the 0.60 trial |
| sample clock skew | 0.6 ns | 0.403 ns at slow (estimated) | same |
| global route overflow | 0 | 0 (4.95 m of wire) | global route of df3640c, clean checkout |
| detailed route | no violations | 0 after 30 minutes | clean checkout of e5f92ed (density 0.50), 8 threads |
| IR drop, current density | 1.6%, 0.35 x LEF limit | not measured | - |
| DRC, LVS | clean | not run | - |

## Closed and open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review
table (`doc/design_review.rst`), the reference model and its vectors, the
frozen RTL, the testbench with its throughput goals, coverage and mutants
passing in sign-off (coverage runs in CI), the constraints of the three
modes passing the early sign-off checks, the floorplan holding to the
floorplan check, the clock trunk, H-tree and region trees, routing without
overflow, and the netlist simulations (scan shift, four-state reset, BIST
through the TAP), each seen to pass on a netlist written from a placed
database and to fail on a bad input. CI (`.ci/run`) passed on a clean
checkout of 5418c07 (9.5 minutes).

Open, each in `signoff/pending` with its figure:

- the whole chain from a clean checkout through ECO, GDS and sign-off has
  not reached a verdict on the current flow (see the run below);
- every layout-dependent sign-off check, the own checks of the final layout
  and netlist (utilization, clock insertion and skew extracted, trunk width
  and spacing, current density, scan shift, reset, BIST on the final
  netlist) and power across patterns;
- the kit's DRC deck found 3,584 off-grid Metal1 pin markers inside the
  kit's 1P SRAM layouts on an earlier unrouted GDS;
- known test weaknesses: the bench does not catch a code generator whose epoch
  flags never advance; three mutants survive (a Booth digit pattern, the
  upper carry of the retired-instruction counter, which the specification
  does not list as a CSR, and one BIST element decode); the scan simulation
  covers shift only, and the reset check cannot see an unknown reset pin,
  which the Liberty flip-flop models read as inactive.

RTL is frozen at the sources of commit c26f208 (unchanged through the head),
with a core of 1,915 um and a die of 2,675 um (`doc/plan.rst` 8.2). A later
RTL change needs a reason from a report, a review or a failing test,
recorded in `doc/design_review.rst` or `runs/`.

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
