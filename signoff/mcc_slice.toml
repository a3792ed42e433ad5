include = "signoff/mcc_slice.limits.toml"
design = "designs/mcc_slice.json"

[vars]
stepping = "a"

[files]
synth = "build/slice/synth/mcc_slice.v"
def = "build/slice/orfs/results/asap7/mcc_slice/base/6_final.def"
gds = "build/slice/orfs/results/asap7/mcc_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mcc_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mcc_slice/shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["rtl/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops replace the plain ones after the floorplan and the chains are stitched after global placement"

# Port budgets. Core pins take the top's 400 ps plus 100 ps for its port
# buffer strip, and spine pins leave the top 600 ps for its spine wires. In
# shift mode the scan pins take the top's 2.5 ns plus 0.5 ns for its wire from
# the west edge. The functional pins keep their budgets in both modes.
[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "core*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "lookup*"
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "beat*"
input_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "release*"
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Release 1.3, the 1.1 GHz speed grade, committed before the layout runs of
# its plan (run record speed-01): the functional clock at 909 ps, and the
# slice's share of the block's placed-cell target (the top's own cells plus
# eight slices at most 117,311 in stepping A and 116,934 in stepping B, 5%
# above release 1.2). Release 1.2's slice times at +23.6 ps at 909 ps and has
# 305 setup repair buffers, so 8,400 leaves 2.7% for its repair at 909 ps.
[[goal]]
figure = "period_ns"
max = 0.909

[[goal]]
figure = "placed_cells"
max = 8400
