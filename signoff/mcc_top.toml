# mcc_top, stepping A: the full outline
include = ["signoff/mcc_top.limits.toml", "signoff/mcc_top.common.toml", "signoff/mcc_top.feeds-a.toml"]
design = "designs/mcc_top.json"

[vars]
stepping = "a"
slice_views = "build/slice/abstract"

[files]
synth = "build/top/synth/mcc_top.v"
def = "build/top/orfs/results/asap7/mcc_top/$stepping/6_final.def"
gds = "build/top/orfs/results/asap7/mcc_top/$stepping/6_final.gds"

# Release 1.2's power and area recovery, from the plan of run record power-01
# ("Plan"), committed after the layouts that it bounds had been built and
# counted; the block targets were fixed before any work: block power at TT at most 123.4 mW, 5%
# under release 1.1's 129.9 mW, and the top's share of the block's placed-cell
# target, 47,600 + 8 x 8,200 = 113,200 of at most 113,272
[[goal]]
figure = "power_mw"
max = 123.4

[[goal]]
figure = "placed_cells"
max = 47600
