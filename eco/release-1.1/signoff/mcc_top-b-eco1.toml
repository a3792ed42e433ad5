# mcc_top-b-eco1: ECO 1 (release 1.1, timeout resets to 32) on the routed release 1.0
# top of stepping B, by flow/mcc_top/eco1.tcl (make eco1 TOP_STEPPING=b)
include = ["signoff/mcc_top.limits.toml", "signoff/mcc_top.common.toml", "signoff/mcc_top.feeds-b.toml"]
design = "designs/mcc_top-eco1.json"
# Release 1.0's name, so that sign-off's record check holds this layout's
# figures to release 1.0's rows in runs/signoff.csv: a metal-only ECO must not
# move them by more than the check allows.
name = "mcc_top-b"

[vars]
stepping = "b"
slice_views = "build/slice/abstract"
# the layout judged: the ECO'd one (-D layout=a or b gives release 1.0's, which
# must fail equivalence against the patched RTL)
layout = "b-eco1"

# The reference for equivalence is the patched RTL synthesized alone.
[files]
synth = "build/eco1/top/synth/mcc_top.v"
def = "build/top/orfs/results/asap7/mcc_top/$layout/6_final.def"
gds = "build/top/orfs/results/asap7/mcc_top/$layout/6_final.gds"

# A metal-only change: every cell of release 1.0 keeps its master and place,
# fill, taps and end caps too, and the ports, pins, outline and clock tree stay.
[frozen]
start = "build/top/orfs/results/asap7/mcc_top/$stepping/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]

# The plan: no cell added, removed, resized or moved, and ten nets rerouted,
# for bits 4 and 5 of each register: the D pins of its two flops, and the
# inputs of their gates (both channels' write data and the staging flops'
# outputs).
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 10

# Stepping B's outline, 436.428 x 219.24 um, as a goal of its own, tighter
# than the specification's stepping A outline
[[goal]]
figure = "die_area_um2"
max = 95682.5
