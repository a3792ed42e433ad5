# mcc_top, stepping A: the full outline
include = ["signoff/mcc_top.limits.toml", "signoff/mcc_top.common.toml", "signoff/mcc_top.feeds-a.toml"]
design = "designs/mcc_top.json"

[vars]
stepping = "a"
slice_views = "build/slice/abstract"
# the final layout: the flow's, with the timing ECO (make top-eco)
layout = "a-eco"

[files]
synth = "build/top/synth/mcc_top.v"
def = "build/top/orfs/results/asap7/mcc_top/$layout/6_final.def"
gds = "build/top/orfs/results/asap7/mcc_top/$layout/6_final.gds"

# Release 1.3, the 1.1 GHz speed grade, committed before the layout runs of
# its plan (run record speed-01): the functional clock at 909 ps; block power
# at TT at most 108.6 mW (the SRAMs' 40.0 mW allowance plus 1.1 times release
# 1.2's other 60.6 mW, and 3% for the closure); and the top's share of the
# block's placed-cell target, 50,100 + 8 x 8,400 = 117,300 of at most 117,311.
# The top's 3,800 cells above release 1.2 are for the repair at 909 ps of the
# merge loop and the L2 request paths, which hold 2,226 of its 12,771 setup
# repair buffers and all of its failing endpoints at 909 ps.
[[goal]]
figure = "period_ns"
max = 0.909

[[goal]]
figure = "power_mw"
max = 108.6

[[goal]]
figure = "placed_cells"
max = 50100
