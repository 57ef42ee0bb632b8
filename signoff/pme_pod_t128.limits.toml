# Swallowtail-PME partition of the 128-counter derivative (module pme_pod, placed four times in
# pme_top_t128): the specification's limits at 900 MHz.
# Port budgets are the project's own budget of the top's timing, in signoff/pme_pod_t128.toml.
kind = "block"
kit = "asap7"
# Ceiling: twice the estimate of 28,800 cells per partition with 128 tracker counters.
cells = 57600

[limits]
# The partition's share of the 2.5% static IR drop per rail; the top grid takes 1.5%.
ir_drop_pct = 1.0

[routing]
# Partitions route and carry power on M1 to M6 only.
top_layer = "M6"
top_supply_layer = "M6"

[power]
# Targets hold at SS, 0.63 V, 100 C.
corner = "SS"
# Each 256x128 table SRAM is taken at 1.5 mW.
macro_mw.fakeram_256x128 = 1.5

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
# Scan shift at 100 MHz.
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline, fixed at RTL freeze. The frozen partition netlist's 3,743.1 um2 of standard cells,
# with 16% for scan, taps and repair, and its 5,617.9 um2 of SRAMs need 18,792 um2 of core at
# 53% utilization, about 19,430 um2 of die with the 1.08 um core margin at the pod's aspect.
[[goal]]
figure = "die_area_um2"
max = 19500
