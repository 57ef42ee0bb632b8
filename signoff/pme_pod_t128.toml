# The partition of the 128-counter derivative: the release 1.2 partition's configuration,
# with the derivative's sources, constraints and build folder
include = "signoff/pme_pod_t128.limits.toml"
design = "designs/pme_pod_t128.json"

[files]
synth = "build/t128/pme_pod/synth/1_synth.v"
def = "build/t128/pme_pod/final/pme_pod.def"
gds = "build/t128/pme_pod/final/pme_pod.gds"

[[mode]]
name = "func"
sdc = ["constraints/pme_pod_t128_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pme_pod_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["build/t128/src/tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after global placement"

# Port budgets: the pod's share of the top's register-to-register paths across its pins.
# The first full pass keeps release 1.2's split.
[[timing.port]]
# Scan outputs continue to the top's test pins, which have their own budget.
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.8]

[[timing.port]]
# Inputs leave the top 60% of the period for its register and the wire; outputs 50%.
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.667]
output_ns = [0.0, 0.555]

[[timing.port]]
# Scan shift: every port has 40% of the 10 ns test clock on each side.
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the partition's test ports follow the plan's port list; its reset comes synchronised from the top, where the scan-mode bypass is, so nothing inside reads scan_mode"
