# Swallowtail-PME partition at the 1.0 GHz speed grade (module pme_pod, placed four times in
# pme_top_1ghz): the specification's limits with the core clock at 1.000 ns.
# Port budgets are the project's own budget of the top's timing, in signoff/pme_pod_1ghz.toml.
kind = "block"
kit = "asap7"
# Ceiling: twice the estimate of 24,000 cells per partition.
cells = 48000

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
# Each 256x128 table SRAM is taken at 1.5 mW at 900 MHz, scaled to 1.0 GHz.
macro_mw.fakeram_256x128 = 1.67

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
# Scan shift at 100 MHz.
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline, fixed at RTL freeze. The frozen partition netlist's cells and SRAMs (about
# 9,660 um2) at 53% utilization need 18,220 um2 of core, 18,900 um2 with the core margin.
[[goal]]
figure = "die_area_um2"
max = 18900
