# Swallowtail-PME, top level of the 128-counter derivative (pme_top_t128): the specification's
# limits at 900 MHz, the same as the top's. Paths, lists and settings belong in
# signoff/pme_top_t128.toml.
kind = "block"
kit = "asap7"
# Ceiling: twice the top's own estimate of 17,000 cells (the four partitions are macros here).
cells = 34000

[limits]
# Static IR drop is at most 2.5% of the supply per rail in total; the top grid's share is 1.5%,
# the partition's own grid 1.0% (pme_pod.limits.toml), since the two drops add.
ir_drop_pct = 1.5

[routing]
# Top-level signals on M1 to M7; M8 and M9 carry power only.
top_layer = "M7"
top_supply_layer = "M9"

[power]
# Targets hold at SS, 0.63 V, 100 C.
corner = "SS"
# Each 64x256 staging SRAM is taken at 2.0 mW.
macro_mw.fakeram7_64x256 = 2.0

# Clocks. The first entry that matches a clock binds, so each names its mode.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
# Scan shift: both clocks at 100 MHz.
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Port budgets, counted from the mean clock arrival at the registers (the neighbouring
# controllers' clock insertion is matched to this block's).
[[timing.port]]
# Fabric, north edge.
name = ["fab_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
# HBM3 controller side, east edge.
name = ["hbm_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
# LPDDR5X controller side, west edge.
name = ["lp_*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
# APB, south edge, on pclk.
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
# Test pins in functional mode: a scan output is a functional register's output there.
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
# Scan shift: every port has 40% of the 10 ns test clock on each side.
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
# Every port in every mode, clocks and resets included.
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Throughput and latency, from FIGURE lines printed by the bench's workload run.
[[goal]]
# Requests accepted per 1,000 cycles under saturated, uncontended traffic: one per cycle.
figure = "bench_lookup_per_kcycle"
min = 1000

[[goal]]
# Bytes written to each tier per 1,000 cycles within a swap: 64 bytes each way per cycle.
figure = "bench_copy_bytes_per_kcycle"
min = 63500

[[goal]]
# Fabric request in to translated request out, without contention.
figure = "bench_lookup_latency_cycles"
max = 8

# Outline, fixed at RTL freeze: four partitions of 203.04 x 95.85 um in two rows of two, the
# channel between the columns, the staging buffer band between the rows and the core margin,
# about 419.0 x 278.9 um (116,874 um2).
[[goal]]
figure = "die_area_um2"
max = 117500
