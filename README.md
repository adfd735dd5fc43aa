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
die 2,675 um). The flow now takes a clean checkout to a routed, filled GDS:
global route without overflow, detailed route and ECO without violations,
no antenna violation, 53.3% utilization, and clock trees within skew and
insertion on the extracted routes. The `make signoff` of the final run was
stopped after the finish stage, before the views and the whole sign-off
run, so no verdict exists. Sign-off's timing, layout and LVS checks were run
on its final database separately, and setup still misses by 0.94 ns at the slow
corner. What is open is listed below and in `signoff/pending`.

![Routed chip](doc/images/layout.png)

The picture shows the routed chip of commit 2dd2fd6 (`make picture` with
`PICTURE_ODB` set to the final database): the pad ring in plan order, the
sample buffers on the north and south edges, the context store beside
`u_sb_l5`, and the east column of SRAMs, whose shelves face each other in
pairs (banks, then the processor's instruction memories, then the data
memories facing the south row), 120 um off the core's east edge beside a
routing channel without logic.

## Targets and results

Each figure names the commit and run that gave it (`runs/runs.rst`). The
final run is a clean checkout of df3640c at 7 threads, brought to 2dd2fd6
before its detailed route stage (the later commits change only the routing
and ECO scripts), in `runs/route_third.rst` section 6.

| Target | Limit | Result | Run |
|---|---|---|---|
| block cycles, 24 channels | at most 3,216 | 3,139 | sign-off bench, commit be44509 |
| channel switch | at most 6 cycles | 2 | sign-off bench, commit be44509 |
| testbench, 11 runs | all pass | 16 of 16 items pass | sign-off bench, commit be44509; CI on 365b13b |
| coverage | 90% lines and branches | 97.2% lines, 94.1% branches | sign-off coverage, RTL of c26f208, and CI |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | sign-off mutants, commit be44509 |
| cells at TAPS 7 | nearest 30,000 | 51,277 logic cells and 7,710 registers synthesized (109,183 with buffers and ties); 69,515 on the final layout | sign-off size on ea38c56; final run |
| utilization, final layout | 53% | 53.29% | `scripts/check_utilization.tcl`, final run |
| global route overflow | 0 | 0 (4.95 m of wire) | final run |
| detailed route, ECO route | no violations | 0 and 0 | final run |
| antennas | none | none | sign-off antenna, final run |
| setup, slow corner, extracted | 0 ns | -0.938 ns, 499 endpoints, TNS -109.7 ns | sign-off slack on the final run's database |
| hold, every mode and corner | 0 ns | -1.65 ns in shift from `scan_in[0]`; -0.032 ns at fast in func | same |
| core clock insertion and skew | 3.5 ns, 0.6 ns | 2.412 ns and 0.305 ns at slow; skew 0.189 ns typical, 0.162 ns fast | `scripts/check_clock.tcl`, extracted, final run |
| sample clock skew | 0.6 ns | 0.479 ns at slow | same |
| clock trunk | Metal5 and TopMetal1 at twice minimum width and spacing | 1,915 um, 95% on those layers at that rule | same |
| signals on Metal1 to Metal5 | only | 15 signal nets reach TopMetal1 | same |
| scan | two chains within one register | 3,818 and 3,818 | floorplan check in CI |
| IR drop, current density | 1.6%, 0.35 x LEF limit | not measured | - |
| DRC, LVS of the routed GDS | clean | not run | - |

## Closed and open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review
table (`doc/design_review.rst`), the reference model and its vectors, the
frozen RTL, the testbench with its throughput goals, coverage and mutants
passing in sign-off (coverage runs in CI), the constraints of the three
modes passing the early sign-off checks, the floorplan holding to the
floorplan check, routing (global, detailed, ECO and antennas) from a clean
checkout, the final utilization, the clock trees' skew, insertion and
trunk, and sign-off's placement, grid, macros, corners and antenna checks
on the final database. CI (`.ci/run`) passed on a clean checkout of 365b13b
(10 minutes); the later commits change documents, `signoff/pending` and
the routing stages' scripts, which CI does not run.

Open, each in `signoff/pending` with its figure:

- setup at the slow corner misses by 0.938 ns on sign-off's extraction,
  while the flow's ECO stage read +0.011 ns on its own: the worst paths run
  from the processor's `clear_state` register through chains of
  `sg13g2_buf_1` fanout buffers, whose wire delays sign-off's maximum RC
  (1.12 times nominal) raises. The flow's repairs must time at the same RC;
- shift-mode hold from the scan input ports (-1.65 ns) and removal at the
  sample reset synchronizer (-0.17 ns), which the flow's repairs do not see
  because they time the functional constraints only;
- the final netlist of 2dd2fd6 names one delay buffer and its net alike,
  which stops Yosys, so structure, crossings, equivalence, RTL match and gate
  simulation could not run, and 48 such nets lost their parasitics. Commit
  216915f names the nets apart; the chain has not been run again;
- 15 signal nets reach TopMetal1, from the diode rounds' router range or
  the detailed router's; sign-off's routing check passes 5 of its 6 items,
  and its top_layer item counts the 32 signal ports, whose pins lie on the
  kit's TopMetal2 bond pads, as nets above TopMetal1;
- slew over the limit at 39 SRAM pins at the slow corner (worst 2.07 ns at
  `u_dmem0` `A_ADDR[4]`), and the `spi_miso` and `tdo` pads at 10.25 pF
  against 10 pF;
- power and IR drop stopped on the same netlist fault, so current density
  has no currents to check; DRC and LVS of the routed GDS did not finish
  before the stop, nor did the own netlist simulations run on the final
  netlist. On an unrouted
  GDS, LVS passed shorts, ports and devices in 10 minutes and the DRC deck
  with its extra rules ran for over 40 minutes; earlier the deck found
  3,584 off-grid Metal1 pin markers inside the kit's 1P SRAM layouts;
- power was not compared between the workload's sample patterns;
- known test weaknesses: the bench does not catch a code generator whose epoch
  flags never advance; three mutants survive (a Booth digit pattern, the
  upper carry of the retired-instruction counter, which the specification
  does not list as a CSR, and one BIST element decode); the scan simulation
  covers shift only, and the reset check cannot see an unknown reset pin,
  which the Liberty flip-flop models read as inactive.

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
