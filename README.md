# Monocacy-MCC 1.1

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

**Release 1.1.** Release 1.1 is release 1.0 with one late change, ECO 1:
the configuration register `timeout` resets to 32 `ref_clk` periods in place
of 16 (the interface, "Configuration packets"). The frozen design of release
1.0 stays as it is. The RTL and testbench change is one patch,
`eco/eco1.patch`, that make applies to a copy, and the change is made in
metal alone on each stepping's routed release 1.0 top by a scripted stage
(`make eco1`, `flow/mcc_top/eco1.tcl`): the reset gates of timeout bits 4 and
5 are exchanged between their flops, twelve pins move and ten nets are
rerouted, and no cell is added, removed, resized or moved (run eco1-01,
`runs/eco1-01-timeout-reset.rst`). `make signoff SIGNOFF_RELEASE=1` ran once
from a clean checkout of commit a1a8024, the build inputs of release 1.1,
with sign-off's release bars at every level. It rebuilt the slice and both
release 1.0 tops byte for byte (their DEFs equal `runs/release-1.0.md5`),
applied ECO 1 to both tops, proved each ECO'd top equal to the patched RTL,
compared the steppings, built and checked the hand-off views of both ECO'd
steppings, and ended `SIGNOFF PASS` on `mcc_slice`, `mcc_top-eco1` and
`mcc_top-b-eco1` (the configurations `signoff/mcc_top-eco1.toml` and
`signoff/mcc_top-b-eco1.toml`, whose reports carry release 1.0's names for
the record check), with the project's own checks passing on both ECO'd
steppings, in 2 hours 2 minutes. Release 1.1 is signed off at that commit.
That run did not sign off release 1.0's tops again; they were signed off by release 1.0's
own run. The release commit of 1.1, 41ec713, records the run
(`runs/signoff-release-a1a8024.txt`). It and the commits between change
documents and `runs/`, and make one change that alters nothing the run built
or judged: `tools/equiv.sh` prints a line of its own when a proof finds a
difference, and `make eco1-equiv-bad`, which no step of `make signoff` runs,
looks for that line.

**Release 1.0** is commit fa3e2d8 for its build inputs, signed off by `make
signoff SIGNOFF_RELEASE=1` from a clean checkout of it, and commit 51de502
for its record. It stays buildable: `git checkout fa3e2d8` and `make signoff`
rebuild and sign it off, and in later commits the same release 1.0 layouts come
out of `make slice-gds slice-views` and `make top-gds TOP_STEPPING=a` (or
`b`), which every `make signoff` runs and compares with `runs/release-1.0.md5`.
`make signoff SIGNOFF_ECO=` runs the release 1.0 sign-off steps from a later
checkout; that was not run from the commits of release 1.1.

Closed: ECO 1 on both steppings, signed off with the release bars; the
release 1.0 netlist shown to fail equivalence against the patched RTL, and
release 1.0's RTL shown to fail the patched testbench; hand-off views of both
ECO'd steppings, with the same LEF and pin order as release 1.0's. Open (see
"Open items"): mutant survivors at the top and in the slice that no test
within the interface can see, the locked cell counts against the requirements'
planned sizes, the SRAM's typical-only view behind the figures marked as
estimates, and sign-off's DRC, which draws a fifth of the windows at each
level, so the windows that no draw took are not checked.

## Targets and results

Every figure below comes from the release run of 1.1, `make signoff
SIGNOFF_RELEASE=1` from a clean checkout of commit a1a8024
(`runs/signoff-release-a1a8024.txt`), which rebuilt the layouts of runs
mcc_slice-04, mcc_top-05 and mcc_top-b-01 byte for byte and applied ECO 1 to
both tops (run eco1-01); the last column names the part of that run that gave
it. Figures marked *estimate* rest on the SRAM's timing and power view, which
is typical only (sign-off times it with a 10% derate in place of 5% at every
corner, and takes its power from that view), or on the slice's abstract and
timing views at the top. Every top figure that crosses a slice rests on those
views, apart from flat timing and the boundary skew, which read the slices'
routed netlists.

| target | limit | stepping A | stepping B | commit a1a8024, release run: from |
|---|---|---|---|---|
| clock, slice | 1.0 GHz at SS, 5% OCV, 30 ps setup and 8 ps hold uncertainty | setup +86.4 ps (SS), hold +7.2 ps (FF), both modes; *estimate* (SRAM view) | the same slice | `mcc_slice` sign-off (layout of run mcc_slice-04) |
| clock, top | 1.0 GHz at SS | setup +17.4 ps (SS), hold +10.7 ps (FF), both modes; *estimate* (slice views) | setup +16.6 ps (SS), hold +8.3 ps (FF), both modes; *estimate* (slice views) | `mcc_top-eco1` and `mcc_top-b-eco1` sign-off (layouts of run eco1-01) |
| flat timing across the hierarchy | no negative slack, both modes, SS and FF | setup +9.2 ps (SS), hold +9.3 ps (FF); *estimate* inside the slices (SRAM view) | setup +5.3 ps (SS), hold +9.3 ps (FF); *estimate* inside the slices (SRAM view) | checks-a, checks-b (flat_timing) |
| clock skew at slice boundaries | port registers on both sides within 30 ps | at most 14.9 ps (SS), 8.6 ps (FF) | at most 22.8 ps (SS), 11.2 ps (FF) | checks-a, checks-b (clock_report) |
| port budgets | core 400 ps, L2 550 ps, pass-through 500 ps, scan 2.5 ns | sign-off's sdc check passes at both levels | sign-off's sdc check passes | sign-off at every level |
| `timeout` reset value | 32 (release 1.1) | 32: the bench's default checks pass on the patched RTL, and sign-off's equiv and rtl prove the layout equal to it | 32, the same | bench, equiv and rtl in each sign-off |
| ECO 1 in metal alone | no cell added, removed, resized or moved; ten nets rerouted (the plan) | 0 added, 0 removed, 0 resized, 0 moved; 10 nets rerouted | 0 added, 0 removed, 0 resized, 0 moved; 10 nets rerouted | frozen and goals, in each sign-off |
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
| sign-off, level by level | SIGNOFF PASS at every level of both steppings, release bars | `mcc_slice` and `mcc_top-eco1` SIGNOFF PASS | `mcc_top-b-eco1` SIGNOFF PASS | each sign-off, `--release` |
| `make signoff` from a clean checkout | every level of both steppings rebuilt, ECO 1 applied and signed off in one run | `mcc_slice` and `mcc_top-eco1` SIGNOFF PASS, checks 7 of 7 | `mcc_top-b-eco1` SIGNOFF PASS, checks 7 of 7 | the whole run, 2 h 2 min |

Sign-off's DRC draws a fifth of the top's 10 um windows in each run, with the
command's default seed (no `--seed` was given): 216 of 1,078 in stepping A and
194 of 968 in stepping B, each with 0 violations in the windows drawn. The
slice's DRC likewise ran on 36 of its 70 windows. After release 1.0, sign-off's
DRC alone ran again on release 1.0's layouts with other draws (run drc-01,
`runs/drc-01-other-draws.rst`): seeds 1, 2 and 3 on the slice and seeds 1 and 2
on each top, every draw with 0 violations; ECO 1 changed ten nets in an area of
at most 20 x 15 um of each top, which those draws did not see. Sign-off does not
report which windows two draws share, so the windows that no draw took were not
checked, and no level is called DRC clean beyond the windows drawn.

The RTL is frozen at commit 710efd6 (see the specification, "RTL freeze").
Release 1.1 leaves it as it is; its one change is `eco/eco1.patch`.

## Sign-off from a clean checkout

`make signoff` rebuilds the slice and both release 1.0 tops from the checkout,
compares their DEFs with `runs/release-1.0.md5`, resynthesizes the patched
RTL, applies ECO 1 to both tops, signs off `mcc_slice`, `mcc_top-eco1` and
`mcc_top-b-eco1` (the two tops side by side), and meanwhile proves each ECO'd
top equal to the patched RTL, compares the steppings, builds and checks the
hand-off views of both ECO'd steppings, rebuilds the pin-move table from them
and runs the project's checks on each ECO'd stepping; `SIGNOFF_RELEASE=1` gives
every sign-off run the release bars, and `SIGNOFF_ECO=` leaves the ECO out and
signs off release 1.0's tops (`mcc_top`, `mcc_top-b`). The release run of 1.1,
from a clean checkout of commit a1a8024 (2 hours 1 minute 42 seconds, 7 sign-off
threads for each run), printed (`runs/signoff-release-a1a8024.txt`):

```
mcc_slice: SIGNOFF PASS
release-1.0-layouts: done
eco1-a: done
eco1-b: done
mcc_top-eco1: SIGNOFF PASS
mcc_top-b-eco1: SIGNOFF PASS
checks-a: PASS, 7 passed, 0 failed, 0 open
checks-b: PASS, 7 passed, 0 failed, 0 open
make signoff: SIGNED OFF, every level SIGNOFF PASS and every check passed
```

Each sign-off report says `"release": true` with no check left out; the levels
passed 29 (slice) and 31 (each ECO'd top) checks, the rest not applicable
(frozen, antenna, rebuilt, faults, and levels at the slice; the ECO'd tops add
frozen to release 1.0's 30). The release 1.0 layouts came out byte-identical to
release 1.0's (`runs/release-1.0.md5`), and the ECO'd DEFs byte-identical to
those of the runs before it. Both equivalence proofs of the ECO'd tops, the
stepping comparison, the hand-off check (every mode at SS and FF on both ECO'd
steppings, the same figures as release 1.0's views), the pin orders (equal to
release 1.0's) and the pin-move table (equal to the committed one) passed.
ECO 1's own figures in both steppings: 0 cells added, removed, resized or
moved, 10 nets rerouted, within the goals set from the plan.

## Hand-off

`make eco1-handoff TOP_STEPPING=a` and `make eco1-handoff TOP_STEPPING=b`
(both run by `make signoff`) write each ECO'd stepping's merged GDS, LEF
abstract, Liberty at SS, TT and FF, final netlist with scan, SPEF, SDC per mode
and corner and pin order into `build/handoff/a-eco1` and
`build/handoff/b-eco1`, with the slice's views in `slice/`, and check that the
pin order equals the one that release 1.0's layout gives; none of them is
committed. `make handoff` writes release 1.0's views into `build/handoff/a`
and `build/handoff/b`. The integration notes (`doc/integration.rst`) say how
to read them: outline, pins, power feed points, clock insertion per corner,
resets, port budgets, what is an estimate, and what changed from release 1.0
to 1.1.

## Layouts

The picture at the top is stepping A's routed top (run mcc_top-05; ECO 1
changes ten nets in a 12 x 15 um area of it, too small to show at this scale).
Below are stepping B's top (run mcc_top-b-01) and the slice (run mcc_slice-04),
drawn by `make top-picture`, `make top-picture TOP_STEPPING=b` and `make
slice-picture`, and the area that ECO 1 changed in stepping A, before and after,
with the ten rerouted nets' wires alone (`make eco1-picture`, run eco1-01).

![The routed top of stepping B, 48.492 um narrower, with the pt_in pins moved west with the edge](runs/mcc_top-b.png)

![The routed slice, with its two SRAMs at the side edges](runs/mcc_slice.png)

<img src="runs/eco1-a-1.0.png" width="240" alt="Stepping A's timeout register area in release 1.0, with the wires of the ten nets that ECO 1 reroutes"> <img src="runs/eco1-a-1.1.png" width="240" alt="The same area in release 1.1, after ECO 1 exchanged the gates of timeout bits 4 and 5">

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It runs sign-off's lock, design, bench, coverage and mutant checks, takes the
slice through placement with its equivalence proof, early constraint checks
and floorplan check, runs the early checks on the top's synthesized netlist,
validates stepping B's configuration and runs the stepping comparison on its
small cases, and for ECO 1 runs sign-off's lock, design and bench checks on
stepping A's ECO configuration (on the patched copy) and shows release 1.0's
RTL failing the patched testbench. It takes about 11 minutes on 6 cores. CI
leaves the layouts, and with them the ECO itself, to `make signoff`.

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
- `make eco1-source`, `eco1-bench`, `eco1-bench-bad`: the patched copy of
  the RTL and testbench in `build/eco1/src`, its bench runs, and release 1.0's
  RTL failing the patched bench (also in `make checks-bad`).
- `make eco1-synth`, `eco1`, `eco1-top-equiv`, `eco1-equiv-bad`: the patched
  RTL synthesized alone (sign-off's reference), ECO 1 on the routed release
  1.0 top of `TOP_STEPPING` into its own folder (`a-eco1`, `b-eco1`), the
  ECO'd top proved equal to the patched RTL, and the release 1.0 top failing
  that proof.
- `make eco1-handoff`, `eco1-checks`, `eco1-compare-steppings`,
  `eco1-pin-moves`, `eco1-picture`: the hand-off, own checks, stepping
  comparison, pin-move table and pictures of the ECO'd tops; the sign-off
  configurations are `signoff/mcc_top-eco1.toml` and
  `signoff/mcc_top-b-eco1.toml`.
- `make signoff`: every level of both steppings from a clean checkout to GDS,
  ECO 1 on both tops, sign-off of `mcc_slice`, `mcc_top-eco1` and
  `mcc_top-b-eco1` (the two tops side by side), and beside it the equivalence
  of each ECO'd top, the stepping comparison, the hand-off views of both
  steppings with their SDC check and the pin-move table, and the project's
  checks on each stepping, ending with one verdict line for each
  (`SIGNOFF_JOBS` threads for each sign-off run, 4 unless set;
  `SIGNOFF_ECO=` for release 1.0's tops).

The project needs the installed sign-off command `signoff`, OpenROAD-flow-
scripts, the ASAP7 kit, Verilator, and the synthesis, place-and-route,
simulation and equivalence tools named in `tools/README.rst`, which also says
which tool runs each step.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file, and a model of the SRAM macro (release 1.0, frozen) |
| `eco/` | the RTL and testbench patch of each ECO |
| `designs/` | the design descriptions that sign-off reads, of release 1.0 and of the patched copy |
| `tb/` | the self-checking testbench and its reference model |
| `model/` | the Murphi models of the protocol |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, placement, clock tree and routing scripts and settings |
| `tools/` | everything that names a tool |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations of both releases, the specification's limits and the open items |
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
  194 of 968 (stepping B) and 36 of the slice's 70 in each run. Both release
  runs used the default draw; run drc-01 added three other draws of the slice
  and two of each release 1.0 top, all with 0 violations. The windows that no
  draw took were not checked, and sign-off does not say whether the default
  draw took the area of at most 20 x 15 um that ECO 1 changed.
- The ECO configurations carry release 1.0's names (`mcc_top`, `mcc_top-b`),
  so sign-off's record check holds release 1.1's figures to release 1.0's rows
  in `runs/signoff.csv` within its 2%. Sign-off refuses to record in a release
  run, and a whole recording run of the ECO'd tops did not fit beside the
  release run, so release 1.1 has no rows of its own.
- The release run of 1.1 rebuilt release 1.0's tops and compared their DEFs
  with release 1.0's, but did not sign them off again; release 1.0's own run
  (commit fa3e2d8) did.
- The SRAM macro has a typical-only timing and power view: every figure that
  rests on it is marked as an estimate above and in the integration notes.
