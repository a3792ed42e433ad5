# mcc_top, both steppings and both releases: what the sign-off configurations
# of the tops share. Each of them names its design and files, sets the
# variables stepping and slice_views, and includes the feed points of its outline
# (signoff/mcc_top.feeds-a.toml or signoff/mcc_top.feeds-b.toml).
# The clock check audits the registers at each of the top's 4,600 ports in
# turn, about an hour in each mode.
patience = 4

[[mode]]
name = "func"
sdc = ["constraints/mcc_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mcc_top/shift.sdc"]

[[macro]]
name = "mcc_slice"
lef = "$slice_views/mcc_slice.lef"
lib = { slow = "$slice_views/mcc_slice_slow.lib", typical = "$slice_views/mcc_slice_typical.lib", fast = "$slice_views/mcc_slice_fast.lib" }
gds = "build/slice/orfs/results/asap7/mcc_slice/base/6_final.gds"
report = "build/slice/signoff/report.json"

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

# Ports that the specification's limits leave out: the resets' budgets are the
# specification's, scan ports carry nothing in func, and functional ports carry
# nothing in shift. The catch-all entries set the driver and load of the rest.
[[timing.port]]
name = "rst_n"
modes = ["func", "shift"]
input_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ref_rst_n"
modes = ["func"]
input_ns = [0.0, 10.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ref_rst_n"
modes = ["shift"]
input_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[allow]]
what = "unread_input"
names = [
  "core*_req_desc[76]", "core*_req_desc[77]", "core*_req_desc[78]", "core*_req_desc[79]",
  "core*_req_desc[80]", "core*_req_desc[81]", "core*_req_desc[82]", "core*_req_desc[83]",
  "core*_req_desc[84]", "core*_req_desc[85]", "core*_req_desc[86]", "core*_req_desc[87]",
  "core*_req_desc[88]", "core*_req_desc[89]", "core*_req_desc[90]", "core*_req_desc[91]",
  "core*_req_desc[92]", "core*_req_desc[93]", "core*_req_desc[94]", "core*_req_desc[95]"
]
reason = "descriptor bits 95:76 are reserved and not routed into the block (Monocacy-MCC interface, Descriptor)"

[[allow]]
what = "unread_input"
names = [
  "l2_*_ret_hdr[11]", "l2_*_ret_hdr[12]", "l2_*_ret_hdr[13]", "l2_*_ret_hdr[14]",
  "l2_*_ret_hdr[15]", "l2_*_ret_hdr[16]", "l2_*_ret_hdr[17]", "l2_*_ret_hdr[18]",
  "l2_*_ret_hdr[19]", "l2_*_ret_hdr[20]", "l2_*_ret_hdr[21]", "l2_*_ret_hdr[22]",
  "l2_*_ret_hdr[23]", "l2_*_ret_hdr[24]", "l2_*_ret_hdr[25]", "l2_*_ret_hdr[26]",
  "l2_*_ret_hdr[27]", "l2_*_ret_hdr[28]", "l2_*_ret_hdr[29]", "l2_*_ret_hdr[30]",
  "l2_*_ret_hdr[31]", "l2_*_ret_hdr[32]", "l2_*_ret_hdr[33]", "l2_*_ret_hdr[34]",
  "l2_*_ret_hdr[35]", "l2_*_ret_hdr[36]", "l2_*_ret_hdr[37]", "l2_*_ret_hdr[38]",
  "l2_*_ret_hdr[39]"
]
reason = "return header bits 39:11 are reserved and ignored by the block (Monocacy-MCC interface, Return beats)"

[[allow]]
what = "constant_output"
names = [
  "l2_*_req_data[45]", "l2_*_req_data[46]", "l2_*_req_data[47]", "l2_*_req_data[48]",
  "l2_*_req_data[49]", "l2_*_req_data[50]", "l2_*_req_data[51]", "l2_*_req_data[52]",
  "l2_*_req_data[53]", "l2_*_req_data[54]", "l2_*_req_data[55]", "l2_*_req_data[56]",
  "l2_*_req_data[57]", "l2_*_req_data[58]", "l2_*_req_data[59]", "l2_*_req_data[60]",
  "l2_*_req_data[61]", "l2_*_req_data[62]", "l2_*_req_data[63]"
]
reason = "fetch request bits 63:45 are always driven low (Monocacy-MCC interface, Fetch request)"

[[crossing]]
scheme = "synchroniser"
from = ["u_timebase.ref_toggle_q", "u_timebase.ref_running_q"]
reason = "the time base's toggle and running flag, each into its own two-flop mcc_sync in the clk domain"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops for scan flops after the floorplan and stitches the top's eight chains after the first global placement"

[routing]
top_supply_layer = "M9"
