# eolienne_eco.limits.toml: targets of the specification for the Eolienne-BB chip after its ECO (the release limits)

kind = "block"
kit = "ihp-sg13g2"
cells = 60000                      # ceiling, twice the planned 30,000

[limits]
ir_drop_pct = 1.6                  # 2% at 1.25 times the workload's peak power

[routing]
top_layer = "TopMetal2"            # ports are the bond pads, on TopMetal2; signals end on Metal5 and
                                   # only the core clock trunk takes TopMetal1 (the project's own check)
top_supply_layer = "TopMetal2"

[decks]
density = true

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# Clocks

[[timing.clock]]
name = "core"
modes = ["func", "mbist"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = "core"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = "sample"
modes = ["func", "mbist"]
period_ns = 28.571
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = "sample"
modes = ["shift"]
optional = true
period_ns = 28.571
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = "tck"
modes = ["func", "shift", "mbist"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.21]

# Ports

[[timing.port]]
name = ["fe_l1_*", "fe_l2_*", "fe_l5_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 12.0]

[[timing.port]]
name = ["tdi", "tms"]
modes = ["func", "shift", "mbist"]
input_ns = [0.0, 40.0]

[[timing.port]]
name = ["tdo"]
modes = ["func", "shift", "mbist"]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["spi_miso", "irq"]
modes = ["func", "mbist"]
against = "pin"
output_ns = [0.0, -4.858]          # clock-to-out of 12 ns from the clk pad

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 8000                     # board load; the tri-state pads are characterised to 10 pF
                                   # at the pad, their own 0.25 pF and the package included

# Throughput of the workload run

[[goal]]
figure = "bench_block_cycles"
max = 3216

[[goal]]
figure = "bench_switch_cycles"
max = 6

# Outline fixed at RTL freeze: die 2,675 um square (core 1,915 um at 53%)

[[goal]]
figure = "die_area_um2"
max = 7155625
