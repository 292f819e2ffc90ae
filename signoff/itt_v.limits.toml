# ITT tall derivative: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.525
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 17.05
uncertainty_ns = [0.05, 0.51]

# Scan shift clock on both clock ports
[[timing.clock]]
name = "scan_*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# Front end
[[timing.port]]
name = "fe_button*"
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "fe_valid"
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "fe_residual*"
modes = ["func"]
output_ns = [0.0, 3.4]

# Timing system
[[timing.port]]
name = "tim_*"
modes = ["func"]
input_ns = [0.0, 4.3]

# Register bus
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 7.7]
output_ns = [0.0, 7.7]

# Scan ports, a quarter of the period of their clock in both modes
[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# Functional ports during shift, a quarter of the shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# Every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# Throughput and residual latency, printed by the testbench's workload run
[[goal]]
figure = "bench_buckets_per_cycle"
min = 3.0

[[goal]]
figure = "bench_residual_latency_cycles"
max = 7

# Outline of the tall derivative: the cells of the base with scan flops and
# spares (518,597 um2), with the four late changes in the RTL (about 2,000 um2
# more), and the ten SRAMs (1,504,858 um2) over a core 1.6 times as tall as it
# is wide at 46% utilization, with the base's core margins, give a die of
# about 1721 x 2693 um (4,636,000 um2)
[[goal]]
figure = "die_area_um2"
max = 4650000

# Power recovery: power on the bench's whole workload run at the typical
# corner, from 112.7 mW, of which the background SRAMs' read and write in
# every cycle take about 64 mW; the limit takes about a fifth off the rest
[[goal]]
figure = "power_mw"
max = 104.0

[power]
workload = "test=workload"

# Corners of the specification: slow (1.08 V, 125 C) for setup and hold, fast
# for hold, typical for power, each timed with the kit's current release of
# the standard-cell Liberty (0.1.4); each level names its SRAMs' views
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"]
