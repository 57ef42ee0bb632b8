# The top of the 128-counter derivative, built from the patched RTL with the tier request
# counters synthesized with the rest of the top, at 900 MHz with release 1.2's constraints
include = "signoff/pme_top_t128.limits.toml"
design = "designs/pme_top_t128.json"
patience = 3

[vars]
pod_views = "build/t128/pme_pod/views"

[files]
synth = "build/t128/pme_top/synth/1_synth.v"
def = "build/t128/pme_top/final/pme_top.def"
gds = "build/t128/pme_top/final/pme_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/pme_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pme_top_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["build/t128/src/tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["build/t128/src/tb/models/fakeram7_64x256.sv"]

[[macro]]
# The derivative's partition, hardened once and placed four times; simulated as its RTL.
# Its views are the routed partition's in this level's own build folder. CI's early run on the
# synthesized netlist has none and keeps the partition as a black box.
name = "pme_pod"
lef = "$pod_views/pme_pod.lef"
lib = { slow = "$pod_views/pme_pod_SS.lib", typical = "$pod_views/pme_pod_TT.lib", fast = "$pod_views/pme_pod_FF.lib" }
gds = "build/t128/pme_pod/final/pme_pod.gds"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after global placement"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
gated_by = ["scan_mode"]
reason = "both resets are asserted asynchronously at the pins and enter only their synchronisers' asynchronous stages; the scan-mode bypass that takes them to the resampling stages is off in function"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.request_toggle", "u_apb_target.acknowledge_toggle"]
reason = "the APB request and acknowledge toggles, each through a two-stage synchroniser into the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.request_index", "u_apb_slave.request_write", "u_apb_slave.request_wdata", "u_apb_target.response_rdata", "u_apb_target.response_error"]
reason = "request and response words held stable while their toggle crosses; the far side takes them only after its synchronised toggle has changed"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "registers are word aligned, so the byte address bits are ignored, and the slave starts an access on PSEL and ends it with PREADY, as the interface specification states, so PENABLE adds nothing"
