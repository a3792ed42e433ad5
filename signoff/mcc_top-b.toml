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
