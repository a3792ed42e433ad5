# mcc_top-b, stepping B: stepping A with the east strip cut off (run with
# -D stepping=b as well, so that make's variables and sign-off's agree)
include = ["signoff/mcc_top.limits.toml", "signoff/mcc_top.common.toml", "signoff/mcc_top.feeds-b.toml"]
design = "designs/mcc_top.json"

[vars]
stepping = "b"
slice_views = "build/slice/abstract"

[files]
synth = "build/top/synth/mcc_top.v"
def = "build/top/orfs/results/asap7/mcc_top/$stepping/6_final.def"
gds = "build/top/orfs/results/asap7/mcc_top/$stepping/6_final.gds"

# Stepping B's outline, 436.428 x 219.24 um, as a goal of its own, tighter
# than the specification's stepping A outline
[[goal]]
figure = "die_area_um2"
max = 95682.5

# Release 1.2's power and area recovery, from the plan of run record power-01
# ("Plan"), committed after the layouts that it bounds had been built and
# counted; the block targets were fixed before any work: block power at TT at most 122.5 mW, 5%
# under release 1.1's 128.9 mW, and the top's share of the block's placed-cell
# target, 46,550 + 8 x 8,200 = 112,150 of at most 112,199
[[goal]]
figure = "power_mw"
max = 122.5

[[goal]]
figure = "placed_cells"
max = 46550
