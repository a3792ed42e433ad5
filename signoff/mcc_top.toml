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
