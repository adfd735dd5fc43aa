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

The picture is the final database of run F (`make picture`): the pad ring,
the sample buffers on the north and south edges, the context store beside
`u_sb_l5`, the east column of SRAM shelves, the VDD and VSS ring and
straps, the clock trunk from the northeast pad to the core centre, and the
H-tree below it.

The design is **not signed off**. Run F (a clean checkout of c0cda5e
holding run E's databases up to the first detailed route, with the diode
rounds, ECO, finish, views and sign-off run by `make signoff` at a95126a)
ended with SIGNOFF FAIL: every check that failed (grid, routing, IR drop,
DRC and slack) failed only on its own pending row, under which nothing
failed any more (the rows are now removed), and electrical stayed open.
Setup and hold pass in every mode and corner, as do DRC, LVS, IR drop, the
grid, routing, gate simulation and the clock and trunk check. Open are two SRAM pin slews and one Metal1 rail segment over
the current density limit, listed below and in `signoff/pending`.

## Targets and results

Each figure names its run (`runs/runs.rst`, records in `runs/`). Run F's
sign-off wrote `runs/signoff.csv`.

| Target | Limit | Result | Run |
|---|---|---|---|
| block cycles, 24 channels | at most 3,216 | 3,139 | sign-off bench, run F |
| channel switch | at most 6 cycles | 2 | sign-off bench, run F |
| testbench, 11 runs | all pass | 16 of 16 items pass | sign-off bench, run F |
| coverage | 90% lines and branches | passes (3 of 3 items) | sign-off coverage, run F, and CI |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 (one equivalent replaced) | sign-off mutants, run F |
| cells at TAPS 7 | nearest 30,000 | 51,277 logic cells and 7,710 registers without buffers (56,969 by unit, `doc/plan.rst` 8.2) | sign-off size, run C; synthesis of the frozen RTL |
| die area | at most 7,155,625 um2 | 7,155,625 um2 (2,675 um square) | sign-off goals, run F |
| utilization, final layout | 53% +- 2 | 54.54% | `scripts/check_utilization.tcl`, run F |
| setup, every mode, slow corner | 0 ns | +0.021 ns (func and mbist), +22.4 ns (shift) | sign-off slack, run F |
| hold, every mode and corner | 0 ns | +0.049 ns (fast), +0.088 ns (slow) | sign-off slack, run F |
| flow against sign-off, extracted | agree | +0.02 ns in both | `5_eco_report.log` and sign-off, run F |
| slew, capacitance, fanout | Liberty limits | 2 SRAM BIST address pins over (0.646 and 0.613 ns against 0.595 ns) | sign-off electrical, run F |
| core clock insertion and skew | 3.5 ns, 0.6 ns | 2.559 ns, 0.325 ns (slow) | `scripts/check_clock.tcl`, run F |
| core clock trunk | Metal5 and TopMetal1 at twice minimum width and spacing | 1,915 um, 1,816 um on those layers | same |
| signals on Metal1 to Metal5 | only | no signal net on TopMetal1 | same |
| detailed route, antennas | none | 0 violations, none | sign-off routing and antenna, run F |
| peak power, words pattern, tracking window | - | 100.59 mW | sign-off power, run F |
| IR drop at the workload's power | 1.6% | 0.35% VDD (4.17 mV), 0.29% VSS (3.49 mV) | sign-off ir, run F |
| current density | 0.35 x LEF limit at 1.25 x current | 1.056 on one VSS Metal1 rail segment; 0.421 or less on every other layer and via | `scripts/check_em.py`, run F |
| LVS of the routed GDS | clean | passes | sign-off lvs, run F |
| DRC of the routed GDS | clean, main and extra rules | passes (the kit's 763 pad-to-bond-pad markers inside black boxes not counted) | sign-off drc, run F |
| scan shift, X after reset, BIST netlist simulations | pass | all pass; BIST of all twelve SRAMs in 31,109 core cycles, the stuck bit in `u_acc1` reported as SRAM 5 | own scripts, run F |

## Closed and open

Closed in run F: bench, coverage, mutants, design, size, structure,
placement, grid, antenna, crossings, equivalence, parasitics, corners,
slack (every setup, hold, removal and recovery check), macros, constrained,
clocks, SDC, exceptions, gate simulation, power, IR drop, routing, RTL
match, LVS, DRC, goals, utilization, the clock, trunk and TopMetal1 check,
and the scan shift, four-state reset and BIST netlist simulations.
CI (`.ci/run`) passed on a clean checkout of 1caea40, which holds the
processor test's new comparison. The later commits change documents and
records, and move the current density lookup into `scripts/check_em.py` for
the maps to share (same output on run F, still failing on its bad case);
CI runs neither script.

Open, the first two in `signoff/pending` with their figures:

- two SRAM BIST address pins over their slew limit at slow (`u_dmem0`
  `A_BIST_ADDR[3]` 0.646 ns, `u_imem3` `A_BIST_ADDR[5]` 0.613 ns, against
  0.595 ns); a third ECO round stopped with a segmentation fault in
  repair_timing's rebuffering;
- one VSS Metal1 follow-pin segment beside the engine clock's leaf buffer
  `clkbuf_leaf_92` (`sg13g2_buf_16`) at (601.5, 1137.8) um carries 1.056
  times the derated current limit; run C's layout with the same workload
  peaked at 0.931;
- the flow's extracted setup reached +0.02 ns, not the +0.05 ns margin asked
  of it;
- signal nets can still reach TopMetal1 in the diode and ECO rounds, which
  run without the first route's TopMetal1 blockage (with it they left
  hundreds of shorts over the memory shelves); the ECO reroutes them, and
  run F's final database has none;
- known test weakness: the scan simulation covers shift only. Run F's draw
  left one mutant alive (mutant 23, `equal_2[9]` stuck at 1 in the ALU's
  less-than tree); the processor test now compares operands that order
  differently in bits 19:18 and 17:16, and a mutant run of the same draw
  afterwards caught 30 of 30 and 20 of 20 (sign-off mutants at 1caea40).

Release 1.0 is not declared, because run F did not give SIGNOFF PASS.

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
