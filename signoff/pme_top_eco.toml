include = "signoff/pme_top_eco.limits.toml"
design = "designs/pme_top_eco.json"
patience = 3

[vars]
pod_views = "build/pme_pod/views"

[files]
synth = "build/pme_top_eco/synth/1_synth.v"
def = "build/pme_top_eco/final/pme_top.def"
gds = "build/pme_top_eco/final/pme_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/pme_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pme_top_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["build/pme_top_eco/src/tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["build/pme_top_eco/src/tb/models/fakeram7_64x256.sv"]

[[macro]]
# The partition, hardened once and placed four times; simulated as its RTL. Its views are
# the routed partition's; CI's early run points pod_views at the placed partition's.
name = "pme_pod"
lef = "$pod_views/pme_pod.lef"
lib = { slow = "$pod_views/pme_pod_SS.lib", typical = "$pod_views/pme_pod_TT.lib", fast = "$pod_views/pme_pod_FF.lib" }
gds = "build/pme_pod/final/pme_pod.gds"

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

# The ECO starts from the routed top of release 1.1, as make builds it from the frozen RTL
# and scripts, and changes no port, placed cell, pin or outline of it. The except list is
# written by flow/eco_frozen_except.py from the ECO stage's report.
[frozen]
start = "build/pme_top/final/pme_top.def"
keep = ["ports", "placement", "pins", "pin_order", "outline"]
except = [
  "_21094_",
  "_21562_",
  "_21563_",
  "_21564_",
  "_21565_",
  "_21566_",
  "_21567_",
  "_21568_",
  "_21569_",
  "_21570_",
  "_21571_",
  "_21572_",
  "_21573_",
  "_21574_",
  "_21575_",
  "_21576_",
  "_21577_",
  "_21578_",
  "_21579_",
  "_21580_",
  "_21581_",
  "_21582_",
  "_21583_",
  "_21584_",
  "_21585_",
  "_21586_",
  "_21587_",
  "_21588_",
  "_21589_",
  "_21590_",
  "_21591_",
  "_21592_",
  "_21593_",
  "_21594_",
  "_21595_",
  "_21596_",
  "_21597_",
  "_21598_",
  "_21599_",
  "_21600_",
  "_21601_",
  "_21602_",
  "_21603_",
  "_21604_",
  "_21605_",
  "_21606_",
  "_21607_",
  "_21608_",
  "_21609_",
  "_21610_",
  "_21611_",
  "_21612_",
  "_21613_",
  "_21614_",
  "_21615_",
  "_21616_",
  "_21617_",
  "_21618_",
  "_21619_",
  "_21620_",
  "_21621_",
  "_21622_",
  "_21623_",
  "_21624_",
  "_21625_",
  "_21626_",
  "_21627_",
  "_21628_",
  "_21629_",
  "_21630_",
  "_21631_",
  "_21632_",
  "_21633_",
  "_21634_",
  "_21635_",
  "_21636_",
  "_21637_",
  "_21638_",
  "_21639_",
  "_21640_",
  "_21641_",
  "_21642_",
  "_21643_",
  "_21644_",
  "_21645_",
  "_21646_",
  "_21647_",
  "_21648_",
  "_21649_",
  "_21650_",
  "_21651_",
  "_21652_",
  "_21653_",
  "_21654_",
  "_21655_",
  "_21656_",
  "_21657_",
  "_21659_",
  "_21660_",
  "_21661_",
  "_21662_",
  "_21663_",
  "_21664_",
  "_21665_",
  "_21666_",
  "_21667_",
  "_21668_",
  "_21669_",
  "_21670_",
  "_21671_",
  "_21673_",
  "_21674_",
  "_21675_",
  "_21676_",
  "_21677_",
  "_21679_",
  "_21680_",
  "_21681_",
  "_21682_",
  "_21683_",
  "_21685_",
  "_21686_",
  "_21687_",
  "_21688_",
  "_21689_",
  "_21691_",
  "_21692_",
  "_21693_",
  "_21694_",
  "_21695_",
  "_21697_",
  "_21698_",
  "_21699_",
  "_21700_",
  "_21701_",
  "_21703_",
  "_21704_",
  "_21705_",
  "_21706_",
  "_21707_",
  "_21709_",
  "_21710_",
  "_21711_",
  "_21712_",
  "_21713_",
  "_21715_",
  "_21716_",
  "_21717_",
  "_21718_",
  "_21719_",
  "_21721_",
  "_21722_",
  "_21723_",
  "_21724_",
  "_21725_",
  "_21727_",
  "_21728_",
  "_21729_",
  "_21730_",
  "_21731_",
  "_21733_",
  "_21734_",
  "_21735_",
  "_21736_",
  "_21737_",
  "_21739_",
  "_21740_",
  "_21741_",
  "_21742_",
  "_21743_",
  "_21745_",
  "_21746_",
  "_21747_",
  "_21748_",
  "_21749_",
  "_21751_",
  "_21752_",
  "_21753_",
  "_21754_",
  "_21755_",
  "_21757_",
  "_21758_",
  "_21759_",
  "_21760_",
  "_21761_",
  "_21763_",
  "_21764_",
  "_21765_",
  "_21766_",
  "_21767_",
  "_21769_",
  "_21770_",
  "_21771_",
  "_21772_",
  "_21773_",
  "_21775_",
  "_21776_",
  "_21777_",
  "_21778_",
  "_21779_",
  "_21781_",
  "_21782_",
  "_21783_",
  "_21784_",
  "_21785_",
  "_21786_",
  "_21787_",
  "_21788_",
  "_21789_",
  "_21790_",
  "_21791_",
  "_21792_",
  "_21793_",
  "_27509_",
  "rebuffer12841",
  "rebuffer12883",
  "rebuffer12884",
  "rebuffer12885",
  "rebuffer12886",
  "rebuffer12887",
  "rebuffer12888",
  "rebuffer13218",
  "rebuffer13219",
  "rebuffer13220",
  "rebuffer13221",
  "rebuffer13314",
  "rebuffer13315",
  "rebuffer13431",
  "rebuffer13432",
  "rebuffer13433",
  "rebuffer13435",
  "rebuffer13436",
  "rebuffer13437",
  "rebuffer1895",
  "rebuffer1896",
  "rebuffer1897",
  "rebuffer1898",
  "rebuffer1899",
  "rebuffer1900",
  "rebuffer1901",
  "rebuffer1902",
  "rebuffer1903",
  "rebuffer1904",
  "rebuffer1905",
  "rebuffer1906",
  "rebuffer1907",
  "rebuffer1908",
  "rebuffer1909",
  "rebuffer1910",
  "rebuffer1911",
  "rebuffer1912",
  "rebuffer1913",
  "rebuffer1914",
  "rebuffer1915",
  "rebuffer1916",
  "rebuffer1917",
  "rebuffer1918",
  "rebuffer1919",
  "rebuffer1920",
  "rebuffer1921",
  "rebuffer1922",
  "rebuffer1923",
  "rebuffer1924",
  "rebuffer1925",
  "rebuffer1926",
  "rebuffer2033",
  "rebuffer2035",
  "rebuffer2037",
  "rebuffer2038",
  "rebuffer2040",
  "rebuffer2042",
  "rebuffer2044",
  "rebuffer2046",
  "rebuffer2047",
  "rebuffer2049",
  "rebuffer2051",
  "rebuffer2053",
  "rebuffer2054",
  "rebuffer2056",
  "rebuffer2058",
  "rebuffer2060",
  "rebuffer2062",
  "rebuffer2064",
  "rebuffer2065",
  "rebuffer2066",
  "rebuffer2067",
  "rebuffer2068",
  "rebuffer2069",
  "rebuffer2072",
  "rebuffer2073",
  "rebuffer2074",
  "rebuffer2075",
  "rebuffer2076",
  "rebuffer2077",
  "rebuffer2078",
  "rebuffer2079",
  "rebuffer23892",
  "rebuffer2395",
  "rebuffer2396",
  "rebuffer2397",
  "rebuffer2398",
  "rebuffer2399",
  "rebuffer2400",
  "rebuffer2404",
  "rebuffer2405",
  "rebuffer2406",
  "rebuffer2407",
  "rebuffer2408",
  "rebuffer2409",
  "rebuffer2410",
  "rebuffer2416",
  "rebuffer25831",
]
reason = "the start cells that the tier request counters' netlist change leaves unread: the read multiplexer of the register block and its repair buffers, replaced by the multiplexer that also selects the two counters; the ECO stage lists each with its cell in build/pme_top_eco/14_counters.report.txt"

[[goal]]
# No cell of the routed start moves
figure = "cells_moved"
max = 0

[[goal]]
# Twice the plan's estimate of about 500 cells for the two counters
figure = "cells_added"
max = 1000
