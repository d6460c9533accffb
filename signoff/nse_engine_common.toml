# modes, ports, macros, crossings and allowances shared by revisions A0 and B0

# drivers and loads at every port, clocks included
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# functional budgets that the limits leave to the specification
[[timing.port]]
name = "rst_fabric_n"
input_ns = [0.0, 1.0]

[[timing.port]]
name = "load_ready"
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# shift mode
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["query_valid", "query_data", "load_valid", "load_data", "result_ready"]
modes = ["shift"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["query_ready", "load_ready", "result_valid", "result_data"]
modes = ["shift"]
output_ns = [0.0, 0.61]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan, and the chains are stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
reason = "asynchronous core reset, synchronized by two flops in the core domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_cdc.request", "u_snapshot_cdc.request"]
reason = "handshake requests from the fabric, each into a two-flop synchronizer in the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_cdc.acknowledge", "u_snapshot_cdc.acknowledge"]
reason = "handshake acknowledges from the core, each into a two-flop synchronizer in the fabric"

[[crossing]]
scheme = "qualified"
from = ["u_config_cdc.hold"]
reason = "configuration word held in the fabric and taken by the core only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_snapshot_cdc.hold"]
reason = "status and counters held in the core and copied by the fabric only through a clock gate that the synchronized acknowledge opens"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches where a chain passes between clk_core and clk_fabric flops"

[[allow]]
what = "constant_output"
names = ["ahb_hresp"]
reason = "every transfer gets an OKAY response"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "transfers are whole words, and only the top bit of HTRANS tells NONSEQ and SEQ from IDLE and BUSY"

[[allow]]
what = "unread_input"
names = [
    "query_data[80]", "query_data[81]", "query_data[82]", "query_data[83]", "query_data[84]",
    "query_data[85]", "query_data[86]", "query_data[87]", "query_data[88]", "query_data[89]",
    "query_data[90]", "query_data[91]", "query_data[92]", "query_data[93]", "query_data[94]",
    "query_data[95]", "query_data[96]", "query_data[97]", "query_data[98]", "query_data[99]",
    "query_data[100]", "query_data[101]", "query_data[102]", "query_data[103]", "query_data[104]",
    "query_data[105]", "query_data[106]", "query_data[107]", "query_data[108]", "query_data[109]",
    "query_data[110]", "query_data[111]", "query_data[112]", "query_data[113]", "query_data[114]",
    "query_data[115]", "query_data[116]", "query_data[117]", "query_data[118]", "query_data[119]",
    "query_data[120]", "query_data[121]", "query_data[122]", "query_data[123]", "query_data[124]",
    "query_data[125]", "query_data[126]", "query_data[127]"
]
reason = "reserved bits of the query beat"

[[allow]]
what = "unread_input"
names = [
    "load_data[87]", "load_data[88]", "load_data[89]", "load_data[90]", "load_data[91]",
    "load_data[92]", "load_data[93]", "load_data[94]", "load_data[95]", "load_data[96]",
    "load_data[97]", "load_data[98]", "load_data[99]", "load_data[100]", "load_data[101]",
    "load_data[102]", "load_data[103]", "load_data[104]", "load_data[105]", "load_data[106]",
    "load_data[107]", "load_data[108]", "load_data[109]", "load_data[110]", "load_data[111]",
    "load_data[122]", "load_data[123]", "load_data[124]", "load_data[125]"
]
reason = "bits of the load beat above the record fields that the beat ignores"

# power, and the static IR drop at that power, over the workload's saturated
# window (64 of its 128 queries) that the testbench prints, not the whole run
[power]
from_ns = "window_start_ns"
to_ns = "window_end_ns"
