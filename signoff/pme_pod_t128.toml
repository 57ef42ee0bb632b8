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

# Port budgets by port group: the delay outside the partition on the top's side of each
# register-to-register crossing, as the functional constraints set it, from both sides of
# every crossing timed on the derivative's first full pass (runs/t128_first_pass.rst, section
# "Budgets by port group"). A port's budget is the largest of the entries that name it.
[[timing.port]]
# Scan outputs continue to the top's test pins, which have their own budget.
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.8]

[[timing.port]]
# Every port at the least budget of its direction, which the entries after it raise by
# group: the translation inputs (xlt_credit_hbm, xlt_credit_lp) keep 550 ps
# and the copy outputs (cpy_req_*) 595 ps.
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.595]

[[timing.port]]
# request inputs
name = ["req_valid", "req_page*", "req_line*", "req_offset*", "req_tag*", "req_write"]
modes = ["func"]
input_ns = [0.0, 0.610]

[[timing.port]]
# control inputs, and the test inputs, static in functional operation
name = ["rst_n", "cfg_epoch_end", "cfg_enable", "cfg_threshold*", "scan_en", "scan_mode", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.600]

[[timing.port]]
# copy inputs
name = ["cpy_grant", "cpy_commit"]
modes = ["func"]
input_ns = [0.0, 0.555]

[[timing.port]]
# request output
name = ["req_credit"]
modes = ["func"]
output_ns = [0.0, 0.745]

[[timing.port]]
# translation outputs
name = ["xlt_valid", "xlt_tier", "xlt_slot*", "xlt_line*", "xlt_offset*", "xlt_tag*", "xlt_write"]
modes = ["func"]
output_ns = [0.0, 0.750]

[[timing.port]]
# status outputs
name = ["sts_init_done", "sts_swap_active", "sts_swap_count*", "sts_skip_count*"]
modes = ["func"]
output_ns = [0.0, 0.740]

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
