# Monocacy-MCC 1.0

Monocacy-MCC is the multicast copy-request coalescer of a GPU processing
cluster. It takes tile-copy descriptors from eight cores, merges requests for
the same tile and barrier phase into one L2 fetch, fans the returning beats out
over a 2x8 crossbar, and lands, rotates and writes each core's bytes into its
shared memory. A 288-bit bus of the neighbouring clusters crosses it in two
flop stages. It is built in ASAP7 for 1.0 GHz at SS (0.63 V, 100 C): a top
level (`mcc_top`) with a 16-entry pending table, two L2 ports and the crossbar,
and eight copies of a hardened slice (`mcc_slice`) with two SRAMs each.

<img src="runs/mcc_top.png" width="480" alt="The routed top of stepping A: eight slices in two rows, the spine between them, the west strip with the L2 ports, and the empty east strip that stepping B cuts off">

The block comes in two steppings. Stepping A (`mcc_top`, 484.92 x 219.24 um)
is the full outline. Stepping B (`mcc_top-b`, 436.428 x 219.24 um) cuts off
the east strip, which a neighbouring block takes, and moves only the `pt_in`
pins with the edge. Both use the same RTL, synthesized netlist and hardened
slice.

**Release 1.0.** `make signoff SIGNOFF_RELEASE=1` ran once from a clean
checkout of commit fa3e2d8 with sign-off's release bars (`signoff run
--release`) at every level: it rebuilt the slice and both tops, proved each
top equal to its RTL, compared the steppings, built and checked the hand-off
views of both, and ended `SIGNOFF PASS` on `mcc_slice`, `mcc_top` and
`mcc_top-b`, with the project's own checks passing on both steppings, in
2 hours 37 minutes. The design is signed off at that commit. The release
commit, 51de502 (tag `v1.0`), records this run and changes only the README,
the integration notes and `runs/`, so its build inputs are those of fa3e2d8;
later commits add records and documents only.

Closed: both steppings signed off with the release bars; hand-off views of
both steppings built by `make handoff` and read back in fresh sessions; the
integration notes (`doc/integration.rst`). Open (see "Open items"): mutant
survivors at the top and in the slice that no test within the interface can
see, the locked cell counts against the requirements' planned sizes, the
SRAM's typical-only view behind the figures marked as estimates, and
sign-off's DRC, which draws a fifth of the windows at each level, so the
windows that no draw took are not checked.

## Targets and results

Every figure below comes from the release run, `make signoff
SIGNOFF_RELEASE=1` from a clean checkout of commit fa3e2d8
(`runs/signoff-release-fa3e2d8.txt`), which rebuilt the layouts of runs
mcc_slice-04, mcc_top-05 and mcc_top-b-01 byte for byte; the last column names
the part of that run that gave it. Figures marked *estimate* rest on the
SRAM's timing and power view, which is typical only (sign-off times it with a
10% derate in place of 5% at every corner, and takes its power from that
view), or on the slice's abstract and timing views at the top. Every top
figure that crosses a slice rests on those views, apart from flat timing and
the boundary skew, which read the slices' routed netlists.

| target | limit | stepping A | stepping B | commit fa3e2d8, release run: from |
|---|---|---|---|---|
| clock, slice | 1.0 GHz at SS, 5% OCV, 30 ps setup and 8 ps hold uncertainty | setup +86.4 ps (SS), hold +7.2 ps (FF), both modes; *estimate* (SRAM view) | the same slice | `mcc_slice` sign-off (layout of run mcc_slice-04) |
| clock, top | 1.0 GHz at SS | setup +17.4 ps (SS), hold +10.9 ps (FF), both modes; *estimate* (slice views) | setup +16.6 ps (SS), hold +8.3 ps (FF), both modes; *estimate* (slice views) | `mcc_top` and `mcc_top-b` sign-off (layouts of runs mcc_top-05, mcc_top-b-01) |
| flat timing across the hierarchy | no negative slack, both modes, SS and FF | setup +9.2 ps (SS), hold +9.3 ps (FF); *estimate* inside the slices (SRAM view) | setup +5.3 ps (SS), hold +9.3 ps (FF); *estimate* inside the slices (SRAM view) | checks-a, checks-b (flat_timing) |
| clock skew at slice boundaries | port registers on both sides within 30 ps | at most 14.9 ps (SS), 8.6 ps (FF) | at most 22.8 ps (SS), 11.2 ps (FF) | checks-a, checks-b (clock_report) |
| port budgets | core 400 ps, L2 550 ps, pass-through 500 ps, scan 2.5 ns | sign-off's sdc check passes at both levels | sign-off's sdc check passes | sign-off at every level |
| L2 return beats | at least 1900 per kcycle | 2000 | 2000 (same RTL) | bench, in each sign-off |
| lookups | at least 950 per kcycle | 1000 | 1000 (same RTL) | bench, in each sign-off |
| beats into one slice | at least 950 per kcycle | 1000 | 1000 (same RTL) | bench, in each sign-off |
| full scan | every flop on a chain, each chain shifts | 24 chains (8 top, 2 per slice), all shift in simulation | 24 chains, all shift in simulation | checks-a, checks-b (scan_shift_sim) |
| return latency | at most 6 cycles | 6 (5 for column 0), by RTL assertion in every bench run | same RTL | bench, in each sign-off |
| pass-through latency | exactly 2 cycles, also through reset | 2, checked by the bench and an RTL assertion | 2 (same RTL; two flop stages in the layout) | bench, in each sign-off |
| outline | slice at most 6,124 um2, top at most 106,314 um2 (stepping B at most 95,682.5 um2, its own goal) | slice 6,123.6 um2; top 106,314 um2 | 95,682 um2 | goals, in each sign-off |
| slice utilization | 50% at RTL freeze | 49.3% (cells over core less SRAMs) | the same slice | checks-a (utilization) |
| channels between slices | at most 12 um, no cells | 10.37 um, no cells | 10.37 um, no cells | checks-a, checks-b (check_channels) |
| SLVT share | at most 25% at each level | 0% at both levels | 0% | checks-a, checks-b (check_slvt) |
| static IR drop | 3% per rail (0.5% slice, 2.5% top) | slice 0.28%; top 1.92% (VSS), 1.62% (VDD); *estimate* (slice power from the SRAM view) | top 1.92% (VSS), 1.62% (VDD); *estimate* | ir, in each sign-off |
| power | about 160 mW planned | 129.9 mW at TT (slice 13.5 mW, with its SRAMs at 2.5 mW each); *estimate* (SRAM view) | 128.9 mW at TT; *estimate* | power, in each sign-off |
| placed cells | about 184,000 planned (a slice of 21,000) | 125,858 (top 49,698, slices 8 x 9,520) | 124,666 (top 48,506) | placement, in each sign-off |
| sign-off, level by level | SIGNOFF PASS at every level of both steppings, release bars | `mcc_slice` and `mcc_top` SIGNOFF PASS | `mcc_top-b` SIGNOFF PASS | each sign-off, `--release` |
| `make signoff` from a clean checkout | every level of both steppings rebuilt and signed off in one run | `mcc_slice` and `mcc_top` SIGNOFF PASS, checks 7 of 7 | `mcc_top-b` SIGNOFF PASS, checks 7 of 7 | the whole run, 2 h 37 min |

Sign-off's DRC draws a fifth of the top's 10 um windows in each run, with the
command's default seed (no `--seed` was given): 216 of 1,078 in stepping A and
194 of 968 in stepping B, each with 0 violations in the windows drawn. The
slice's DRC likewise ran on 36 of its 70 windows. After the release, sign-off's
DRC alone ran again on the same layouts with other draws (run drc-01,
`runs/drc-01-other-draws.rst`): seeds 1, 2 and 3 on the slice and seeds 1 and 2
on each top, every draw with 0 violations. Sign-off does not report which
windows two draws share, so the windows that no draw took were not checked,
and no level is called DRC clean beyond the windows drawn.

The RTL is frozen at commit 710efd6 (see the specification, "RTL freeze");
later RTL changes name the report, review or failing test behind them.

## Sign-off from a clean checkout

`make signoff` rebuilds the slice and both tops from the checkout, proves each
top equal to its RTL, compares the steppings, builds and checks the hand-off
views of both steppings and rebuilds the pin-move table from them, signs off
`mcc_slice`, `mcc_top` and `mcc_top-b`, and runs the project's checks on each
stepping; `SIGNOFF_RELEASE=1` gives every sign-off run the release bars. The
release run, from a clean checkout of commit fa3e2d8 (2 hours 36 minutes 53
seconds, 6 sign-off threads for each run, the two tops side by side), printed (`runs/signoff-release-fa3e2d8.txt`):

```
mcc_slice: SIGNOFF PASS
mcc_top: SIGNOFF PASS
mcc_top-b: SIGNOFF PASS
checks-a: PASS, 7 passed, 0 failed, 0 open
checks-b: PASS, 7 passed, 0 failed, 0 open
make signoff: SIGNED OFF, every level SIGNOFF PASS and every check passed
```

Each sign-off report says `"release": true` with no check left out; the levels
passed 29 (slice) and 30 (each top) checks, the rest not applicable (frozen,
antenna, rebuilt, faults, and levels at the slice). Both equivalence proofs,
the stepping comparison, the hand-off check (every mode at SS and FF on both
steppings) and the pin-move table (equal to the committed one) passed. The
final DEFs came out byte-identical to those of the previous clean run, of
commit 2592fa0 (2 hours 31 minutes, without the release bars and without the
hand-off steps, the same verdicts; `runs/signoff-clean-2592fa0.txt`).

## Hand-off

`make handoff TOP_STEPPING=a` and `make handoff TOP_STEPPING=b` (both run by
`make signoff`) write each stepping's merged GDS, LEF abstract, Liberty at SS,
TT and FF, final netlist with scan, SPEF, SDC per mode and corner and pin
order into `build/handoff/a` and `build/handoff/b`, with the slice's views in
`slice/`; none of them is committed. The integration notes
(`doc/integration.rst`) say how to read them: outline, pins, power feed
points, clock insertion per corner, resets, port budgets, and what is an
estimate.

## Layouts

The picture at the top is stepping A's routed top (run mcc_top-05). Below are
stepping B's top (run mcc_top-b-01) and the slice (run mcc_slice-04), drawn by
`make top-picture`, `make top-picture TOP_STEPPING=b` and `make slice-picture`.

![The routed top of stepping B, 48.492 um narrower, with the pt_in pins moved west with the edge](runs/mcc_top-b.png)

![The routed slice, with its two SRAMs at the side edges](runs/mcc_slice.png)

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It runs sign-off's lock, design, bench, coverage and mutant checks, takes the
slice through placement with its equivalence proof, early constraint checks
and floorplan check, runs the early checks on the top's synthesized netlist,
validates stepping B's configuration and runs the stepping comparison on its
small cases. It takes about 12 minutes on 6 cores.

Other targets:

- `make bench`, `make bench-four-state`, `make xprop`: the testbench in two
  simulators and the four-state reset check.
- `make model`: the Murphi protocol models (needs the Debian package rumur;
  not part of CI).
- `make slice-place`, `slice-gds`, `slice-views`, `slice-signoff`: the slice
  through placement, to GDS, its hand-off views and its sign-off.
- `make top-place`, `top-cts`, `top-route`, `top-gds`, `top-signoff`: the top
  through each stage from the one saved before it, and its sign-off
  (`TOP_STEPPING=a|b` picks the stepping; the sign-off configurations are
  `signoff/mcc_top.toml` and `signoff/mcc_top-b.toml`).
- `make top-equiv`: the routed top of the stepping proved equal to its RTL,
  each slice compared at its pins.
- `make compare-steppings`: stepping B's routed top against stepping A's (kept
  pins, east pins moved by the strip, slices in place, nothing in the strip).
- `make handoff`: the hand-off views of the routed top and its slices in
  `build/handoff/STEPPING`, with a self-contained SDC for each mode and corner
  and their check in fresh sessions (`make handoff-check`); `make pin-moves`
  tabulates the pins that move between the steppings for the integration
  notes.
- `make checks`: the project's own sign-off scripts on one stepping (scan
  shift simulation, SLVT share, slice utilization, channel widths, boundary
  clock skew, flat timing, four-state reset); `make checks-bad` shows each
  failing on a bad input, the stepping comparison and the hand-off check too.
- `make review-paths`: worst setup slack of the merge loop and the return
  path's stages, placed and routed, for the review table.
- `make signoff`: every level of both steppings from a clean checkout to GDS,
  the equivalence of each top and the stepping comparison, the hand-off views
  of both steppings with their SDC check and the pin-move table, sign-off of
  `mcc_slice`, `mcc_top` and `mcc_top-b` (the two tops side by side), and the
  project's checks on each stepping, ending with one verdict line for each
  (`SIGNOFF_JOBS` threads for each sign-off run, 4 unless set).

The project needs the installed sign-off command `signoff`, OpenROAD-flow-
scripts, the ASAP7 kit, Verilator, and the synthesis, place-and-route,
simulation and equivalence tools named in `tools/README.rst`, which also says
which tool runs each step.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file, and a model of the SRAM macro |
| `tb/` | the self-checking testbench and its reference model |
| `model/` | the Murphi models of the protocol |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, placement, clock tree and routing scripts and settings |
| `tools/` | everything that names a tool |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, the specification's limits and the open items |
| `doc/` | the specification, interface, review table, protocol models and integration notes |
| `runs/` | run records and layout pictures |

## Open items

- Mutant survivor: `rtl/mcc_rotator.sv` line 93, the copy start held at 1 in
  the logic of `reads_done_q`. The rotator then reads one more buffer row on
  a copy's last, spill-over write; that changes only fill bytes whose mask bit
  is clear, which the interface leaves undefined, and a bench may not reach
  inside the design, so no test at the ports can see it. Sign-off's mutant
  bars pass with it (29 of 30 drawn caught at the top, 96.7%).
- Mutant survivors in the slice's own draw: `rtl/mcc_desc_queue.sv` line 206
  (mutants 11 and 98), a comparison of the slot read for the rotator held at
  1. It changes the slot read only for slot numbers 20 to 31; a slice has 20
  slots, and the top sends back on `beat_slot` only the numbers the slice gave
  it on `lookup_slot`, so no input within the interface reaches them. The
  slice's mutant bars pass with them (29 of 30 drawn caught, 19 of 20 in
  control logic).
- The locked limits plan the slice at 42,000 cells and the top at 32,000,
  where the requirements say 21,000 and 16,000; the lock is only an upper
  bound for the size check, so nothing fails. The slice is 9,520 placed cells
  and the top 49,698 (stepping A) or 48,506 (stepping B), and the
  specification's sizing says where they come from.
- Sign-off's DRC runs its deck on 216 of the top's 1,078 windows (stepping A),
  194 of 968 (stepping B) and 36 of the slice's 70 in each run. The release run
  used the default draw; run drc-01 added three other draws of the slice and
  two of each top, all with 0 violations. The windows that no draw took were
  not checked.
- The SRAM macro has a typical-only timing and power view: every figure that
  rests on it is marked as an estimate above and in the integration notes.
