# mcc_top-b, stepping B: stepping A with the east strip cut off (run with
# -D stepping=b as well, so that make's variables and sign-off's agree)
include = ["signoff/mcc_top.limits.toml", "signoff/mcc_top.common.toml", "signoff/mcc_top.feeds-b.toml"]
design = "designs/mcc_top.json"

[vars]
stepping = "b"
slice_views = "build/slice/abstract"
# the final layout: the flow's, with the timing ECO (make top-eco)
layout = "b-eco"

[files]
synth = "build/top/synth/mcc_top.v"
def = "build/top/orfs/results/asap7/mcc_top/$layout/6_final.def"
gds = "build/top/orfs/results/asap7/mcc_top/$layout/6_final.gds"

# Stepping B's outline, 436.428 x 219.24 um, as a goal of its own, tighter
# than the specification's stepping A outline
[[goal]]
figure = "die_area_um2"
max = 95682.5

# Release 1.3, the 1.1 GHz speed grade, committed before the layout runs of
# its plan (run record speed-01): the functional clock at 909 ps; block power
# at TT at most 108.4 mW (the SRAMs' 40.0 mW allowance plus 1.1 times release
# 1.2's other 60.4 mW, and 3% for the closure); and the top's share of the
# block's placed-cell target, 49,700 + 8 x 8,400 = 116,900 of at most 116,934.
[[goal]]
figure = "period_ns"
max = 0.909

[[goal]]
figure = "power_mw"
max = 108.4

[[goal]]
figure = "placed_cells"
max = 49700
