# Monocacy-MCC

Monocacy-MCC is the multicast copy-request coalescer of a GPU processing
cluster. It takes tile-copy descriptors from eight cores, merges requests for
the same tile and barrier phase into one L2 fetch, fans the returning beats out
over a 2x8 crossbar, and lands, rotates and writes each core's bytes into its
shared memory. A 288-bit bus of the neighbouring clusters crosses it in two
flop stages. It is built in ASAP7 for 1.0 GHz at SS (0.63 V, 100 C): a top
level (`mcc_top`) with a 16-entry pending table, two L2 ports and the crossbar,
and eight copies of a hardened slice (`mcc_slice`) with two SRAMs each.

![The routed top of stepping A: eight slices in two rows, the spine between them, the west strip with the L2 ports, and the empty east strip that stepping B cuts off](runs/mcc_top.png)

The block comes in two steppings. Stepping A (`mcc_top`, 484.92 x 219.24 um)
is the full outline. Stepping B (`mcc_top-b`, 436.428 x 219.24 um) cuts off
the east strip, which a neighbouring block takes, and moves only the `pt_in`
pins with the edge. Both use the same RTL, synthesized netlist and hardened
slice. Each level is signed off on its own: `mcc_slice` (run mcc_slice-04),
`mcc_top` (run mcc_top-05) and `mcc_top-b` (run mcc_top-b-01) each end
`SIGNOFF PASS` in both modes at every corner, and the project's own checks
pass on both steppings (runs checks-02 and checks-03). One `make signoff` from
a clean checkout of commit 2592fa0 rebuilt every level of both steppings and
gave `SIGNOFF PASS` on `mcc_slice`, `mcc_top` and `mcc_top-b` with every own
check passing, so the design is signed off at that commit.

## Targets and results

Figures marked *estimate* rest on the SRAM's timing and power view, which is
typical only (sign-off times it with a 10% derate in place of 5% at every
corner, and takes its power from that view), or on the slice's abstract and
timing views at the top. Every top figure that crosses a slice rests on those
views, apart from flat timing and the boundary skew, which read the slices'
routed netlists.

| target | limit | stepping A | stepping B | commit, run |
|---|---|---|---|---|
| clock, slice | 1.0 GHz at SS, 5% OCV, 30 ps setup and 8 ps hold uncertainty | setup +86.4 ps (SS), hold +7.2 ps (FF), both modes; *estimate* (SRAM view) | the same slice | 995ad5f, mcc_slice-04 |
| clock, top | 1.0 GHz at SS | setup +17.4 ps (SS), hold +10.9 ps (FF), both modes; *estimate* (slice views) | setup +16.6 ps (SS), hold +8.3 ps (FF), both modes; *estimate* (slice views) | a8626fd, mcc_top-05; a0a4a5f, mcc_top-b-01 |
| flat timing across the hierarchy | no negative slack, both modes, SS and FF | setup +9.2 ps (SS), hold +9.3 ps (FF); *estimate* inside the slices (SRAM view) | setup +5.3 ps (SS), hold +9.3 ps (FF); *estimate* inside the slices (SRAM view) | a8626fd, checks-02; a0a4a5f, checks-03 |
| clock skew at slice boundaries | port registers on both sides within 30 ps | at most 14.9 ps (SS), 8.6 ps (FF) | at most 22.8 ps (SS), 11.2 ps (FF) | a8626fd, checks-02; a0a4a5f, checks-03 |
| port budgets | core 400 ps, L2 550 ps, pass-through 500 ps, scan 2.5 ns | sign-off's sdc check passes at both levels | sign-off's sdc check passes | a8626fd, mcc_top-05; 995ad5f, mcc_slice-04; a0a4a5f, mcc_top-b-01 |
| L2 return beats | at least 1900 per kcycle | 2000 | 2000 (same RTL) | a8626fd, mcc_top-05 (bench) |
| lookups | at least 950 per kcycle | 1000 | 1000 (same RTL) | a8626fd, mcc_top-05 (bench) |
| beats into one slice | at least 950 per kcycle | 1000 | 1000 (same RTL) | a8626fd, mcc_top-05 (bench) |
| full scan | every flop on a chain, each chain shifts | 24 chains (8 top, 2 per slice), all shift in simulation | 24 chains, all shift in simulation | a8626fd, checks-02; a0a4a5f, checks-03 |
| return latency | at most 6 cycles | 6 (5 for column 0), by RTL assertion in every bench run | same RTL | d7fcae3 |
| pass-through latency | exactly 2 cycles, also through reset | 2, checked by the bench and an RTL assertion | 2 (same RTL; two flop stages in the layout) | d7fcae3 |
| outline | slice at most 6,124 um2, top at most 106,314 um2 (stepping B at most 95,682.5 um2, its own goal) | slice 6,123.6 um2; top 106,314 um2 | 95,682 um2 | 995ad5f, mcc_slice-04; a8626fd, mcc_top-05; a0a4a5f, mcc_top-b-01 |
| slice utilization | 50% at RTL freeze | 49.3% (cells over core less SRAMs) | the same slice | a8626fd, checks-02 |
| channels between slices | at most 12 um, no cells | 10.37 um, no cells | 10.37 um, no cells | a8626fd, checks-02; a0a4a5f, checks-03 |
| SLVT share | at most 25% at each level | 0% at both levels | 0% | a8626fd, checks-02; a0a4a5f, checks-03 |
| static IR drop | 3% per rail (0.5% slice, 2.5% top) | slice 0.28%; top 1.92% (VSS), 1.62% (VDD); *estimate* (slice power from the SRAM view) | top 1.92% (VSS), 1.62% (VDD); *estimate* | 995ad5f, mcc_slice-04; a8626fd, mcc_top-05; a0a4a5f, mcc_top-b-01 |
| power | about 160 mW planned | 129.9 mW at TT (slice 13.5 mW, with its SRAMs at 2.5 mW each); *estimate* (SRAM view) | 128.9 mW at TT; *estimate* | a8626fd, mcc_top-05; 995ad5f, mcc_slice-04; a0a4a5f, mcc_top-b-01 |
| placed cells | about 184,000 planned (a slice of 21,000) | 125,858 (top 49,698, slices 8 x 9,520) | 124,666 (top 48,506) | a8626fd, mcc_top-05; a0a4a5f, mcc_top-b-01 |
| sign-off, level by level | SIGNOFF PASS at every level of both steppings | `mcc_slice` and `mcc_top` SIGNOFF PASS | `mcc_top-b` SIGNOFF PASS | 995ad5f, mcc_slice-04; a8626fd, mcc_top-05; a0a4a5f, mcc_top-b-01 |
| `make signoff` from a clean checkout | every level of both steppings rebuilt and signed off in one run | `mcc_slice` and `mcc_top` SIGNOFF PASS, checks 7 of 7 | `mcc_top-b` SIGNOFF PASS, checks 7 of 7 | 2592fa0, 2 h 31 min |

Sign-off's DRC draws a fifth of the top's 10 um windows in each run, with the
command's default seed (no `--seed` was given): 216 of 1,078 in stepping A
(run mcc_top-05) and 194 of 968 in stepping B (run mcc_top-b-01), each with 0
violations in the windows drawn. The other windows of either stepping were not checked, so the
top is not called DRC clean beyond them. The slice's DRC likewise ran on 36 of its 70 windows, so the slice is not called DRC clean beyond them either.

The RTL is frozen at commit 710efd6 (see the specification, "RTL freeze");
later RTL changes name the report, review or failing test behind them.

## Sign-off from a clean checkout

`make signoff` rebuilds the slice and both tops from the checkout, proves each
top equal to its RTL, compares the steppings, signs off `mcc_slice`, `mcc_top`
and `mcc_top-b`, and runs the project's checks on each stepping. It ran from a
clean checkout of commit 2592fa0 (2 hours 31 minutes, 6 sign-off threads for
each run, the two tops side by side). Every final DEF came out byte-identical
to those of runs mcc_slice-04, mcc_top-05 and mcc_top-b-01, and it printed
(`runs/signoff-clean-2592fa0.txt`):

```
mcc_slice: SIGNOFF PASS
mcc_top: SIGNOFF PASS
mcc_top-b: SIGNOFF PASS
checks-a: PASS, 7 passed, 0 failed, 0 open
checks-b: PASS, 7 passed, 0 failed, 0 open
make signoff: SIGNED OFF, every level SIGNOFF PASS and every check passed
```

Main figures of that run: slice setup +86.4 ps (SS), hold +7.2 ps (FF), IR
0.28%, 13.5 mW; stepping A setup +17.4 ps, hold +10.9 ps, IR 1.92%, 129.9 mW;
stepping B setup +16.6 ps, hold +8.3 ps, IR 1.92%, 128.9 mW. Both equivalence
proofs and the stepping comparison passed, and the record check held every
figure to `runs/signoff.csv`. The DRC deck ran on 216 of 1,078 windows
(stepping A), 194 of 968 (stepping B) and 36 of the slice's 70, default seed. The release bars
(`SIGNOFF_RELEASE=1`) were not used in this run.

An earlier run, of stepping A alone, from a clean checkout of commit a8626fd
(2 hours 37 minutes, 4 sign-off cores) rebuilt both levels with byte-identical
final DEFs to those of runs mcc_slice-04 and mcc_top-05 and gave
`mcc_slice: SIGNOFF PASS` and the checks passing, but `mcc_top` failed on the
recipe: the slice's report was written where the top did not read it (power,
ir, levels), and that commit had no top row in `runs/signoff.csv` (record).
Both were fixed before the run of both steppings.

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

- Mutant survivor: `rtl/mcc_rotator.sv` line 93 (`reads_done_q`) changes only
  fill bytes whose mask bit is clear, which the interface leaves undefined, so
  no test at the ports can see it.
- The locked limits plan the slice at 42,000 cells and the top at 32,000,
  where the requirements say 21,000 and 16,000; the lock is only an upper
  bound for the size check, so nothing fails. The slice is 9,520 placed cells
  and the top 49,698 (stepping A) or 48,506 (stepping B), and the
  specification's sizing says where they come from.
- Sign-off's DRC runs its deck on 216 of the top's 1,078 windows (stepping A)
  and 194 of 968 (stepping B) in each run, with the command's default draw;
  the other windows were not checked.
- Release 1.0 is not made: `make signoff` has not yet been run with sign-off's
  release bars (`signoff run --release`). It now builds and checks the
  hand-off views of both steppings and rebuilds the pin-move table; those
  steps have not yet run inside a clean-checkout `make signoff` (they were run
  on their own on the layouts of runs mcc_top-05 and mcc_top-b-01, with the
  SDC check passing).
