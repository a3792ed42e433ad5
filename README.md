# Monocacy-MCC 1.2

Monocacy-MCC is the multicast copy-request coalescer of a GPU processing
cluster. It takes tile-copy descriptors from eight cores, merges requests for
the same tile and barrier phase into one L2 fetch, fans the returning beats out
over a 2x8 crossbar, and lands, rotates and writes each core's bytes into its
shared memory. A 288-bit bus of the neighbouring clusters crosses it in two
flop stages. It is built in ASAP7 for 1.0 GHz at SS (0.63 V, 100 C): a top
level (`mcc_top`) with a 16-entry pending table, two L2 ports and the crossbar,
and eight copies of a hardened slice (`mcc_slice`) with two SRAMs each.

<img src="runs/mcc_top.png" width="480" alt="Release 1.2's routed top of stepping A: eight slices in two rows, the spine between them, the west strip with the L2 ports, and the empty east strip that stepping B cuts off">

The block comes in two steppings. Stepping A (`mcc_top`, 484.92 x 219.24 um)
is the full outline. Stepping B (`mcc_top-b`, 436.428 x 219.24 um) cuts off
the east strip, which a neighbouring block takes, and moves only the `pt_in`
pins with the edge. Both use the same RTL, synthesized netlist and hardened
slice.

**Status.** Release 1.2 is the signed-off release. `make signoff SIGNOFF_RELEASE=1` from a clean checkout of commit d0311cb, its build inputs, ended `make signoff: SIGNED OFF` in 2 hours 15 minutes 40 seconds (`runs/signoff-release-d0311cb.txt`): it built the slice and both tops, whose DEFs equal those of the recording runs on commit 0cee188's layouts byte for byte, and `mcc_slice`, `mcc_top` and `mcc_top-b` each ended `SIGNOFF PASS` with the release bars (29, 30 and 30 checks passed, nothing not run) and the goals of release 1.2, the record check comparing each with release 1.2's own rows in `runs/signoff.csv`; the project's own checks passed 7 of 7 on both steppings, each routed top was proved equal to its RTL, and the hand-off check, the stepping comparison, the pin-move table and the comparison of the hand-off LEFs and pin orders with release 1.1's all passed. Commit d0311cb holds the RTL of 2e4870b, the flow of 0cee188 and the sign-off goals of 60d4e4e; the commits between 1cd033b and it changed only records, documents and a bad-input case of `make checks-bad`. The record of the release is the commit that adds `runs/signoff-release-d0311cb.txt`. At d0311cb, `make signoff` (or `make slice-gds slice-views`, then `make top-gds TOP_STEPPING=a` and `b`) rebuilds DEFs equal to `runs/release-1.2.md5`. Release 1.1 (below) stays buildable from its commit.

**Release 1.2** is the block's power and area recovery: the same function,
pins and outlines as release 1.1, with both levels of both steppings rebuilt.
Its RTL is commit f517025's (release 1.1's RTL with ECO 1 folded in: `timeout`
resets to 32) with one change from the specification's RTL change list, a
clock gate in front of each landing SRAM, which sign-off's power report showed
clocked every cycle while it is accessed in 36% of them; `make rtl-equiv`
proves the changed unit equal to f517025's. The RTL of release 1.2 is that of
commit 2e4870b. The layouts follow the analysis of run record power-01
(in `runs/`): repair margins set from a measured comparison
of the placement estimate with sign-off's extraction on release 1.1's
endpoints, the SRAM clock gates hung at the root's branch of the slice's tree,
hold padding from the kit's delay cells, the port buffers of the data inputs
whose budgets have no minimum delay made delay cells that carry each bit's
hold delay, and no port buffers on the slice's outputs (runs mcc_slice-05 and
mcc_top-06). The block's power at TT falls from 129.9 to 100.6 mW in
stepping A and its placed cells from 125,858 to 111,725.

**Release 1.1** is commit a1a8024 for its build inputs, signed off by `make
signoff SIGNOFF_RELEASE=1` from a clean checkout of it (2 hours 2 minutes,
`runs/signoff-release-a1a8024.txt`), and commit 41ec713 for its record: release
1.0 with ECO 1 made in metal on both tops (run eco1-01). **Release 1.0** is
commit fa3e2d8 for its build inputs and 51de502 for its record. Both stay
buildable from their commits: at a1a8024 `make signoff` (or `make slice-gds
slice-views`, then `make top-gds eco1 TOP_STEPPING=a` and `b`) rebuilds DEFs
equal to `runs/release-1.1.md5`, and at fa3e2d8 `make signoff` (or `make
slice-gds slice-views top-gds`) rebuilds DEFs equal to `runs/release-1.0.md5`
(`md5sum -c` with a copy of the file from this commit; `release-1.1.md5` holds
the checksums that release 1.1's release run printed for the slice and the
two ECO'd tops). Their own sign-off now fails the lock check, because the
testbench is locked at release 1.1's and their `tb/` is release 1.0's (release
1.1 carried its testbench change as a patch to a copy).

## Targets and results

Release 1.2's figures come from its release run, `make signoff SIGNOFF_RELEASE=1` from a clean checkout of commit d0311cb (`runs/signoff-release-d0311cb.txt`: each level's sign-off with the release bars, and `make checks`, the hand-off check and the other steps on the same layouts); they equal those of the recording runs on commit 0cee188's layouts (`runs/signoff-record-0cee188.txt`; runs mcc_slice-05 and mcc_top-06), which built the same DEFs. Release 1.1's figures come from its release run
(`runs/signoff-release-a1a8024.txt`). Figures marked *estimate* rest on the
SRAM's timing and power view, which is typical only, or on the slice's
abstract and timing views at the top; flat timing and the boundary skew read
the slices' routed netlists.

| target | limit | release 1.1 (A / B) | release 1.2, stepping A | release 1.2, stepping B | from |
|---|---|---|---|---|---|
| block power at TT, sign-off's workload | A at most 123.4 mW, B at most 122.5 mW (5% under 1.1) | 129.9 / 128.9 mW | 100.6 mW (slice 9.93 mW); *estimate* | 100.4 mW; *estimate* | power, in each sign-off |
| placed cells of the block (top + 8 x slice) | A at most 113,272, B at most 112,199 (10% under 1.1) | 125,858 (49,698 + 8 x 9,520) / 124,666 (48,506 + 8 x 9,520) | 111,725 (46,309 + 8 x 8,177) | 111,366 (45,950 + 8 x 8,177) | placement, in each sign-off |
| clock, slice | 1.0 GHz at SS, 5% OCV, 30 ps setup and 8 ps hold uncertainty | setup +86.4 ps, hold +7.2 ps | setup +114.6 ps (SS), hold +1.4 ps (FF), both modes; *estimate* | the same slice | `mcc_slice` sign-off |
| clock, top | 1.0 GHz at SS | setup +17.4 / +16.6 ps, hold +10.7 / +8.3 ps | setup +33.9 ps (SS), hold +6.1 ps (FF), both modes; *estimate* | setup +41.2 ps, hold +6.9 ps; *estimate* | `mcc_top` and `mcc_top-b` sign-off |
| flat timing across the hierarchy | no negative slack, both modes, SS and FF | setup +9.2 / +5.3 ps, hold +9.3 / +9.3 ps | setup +25.4 ps (SS), hold +7.6 ps (FF) | setup +30.1 ps, hold +7.7 ps | checks (flat_timing) |
| clock skew at slice boundaries | within 30 ps | 14.9 / 22.8 ps (SS) | 18.2 ps (SS) | 19.5 ps (SS) | checks (clock_report) |
| port budgets, SDC uncertainties, derates, corners | as in release 1.1 | sdc check passes | unchanged files; sdc check passes | passes | sign-off at every level |
| function | release 1.1's, exactly | bench, equiv, rtl | bench passes; `make rtl-equiv` proves the one RTL change equal to 1.1's RTL; equiv and rtl prove each layout equal to its RTL | the same | bench, equiv, rtl; CI |
| pins and outlines | release 1.1's | outlines of the goals, pins as placed | hand-off LEFs of the top and the slice and the pin order byte-identical to release 1.1's | the same; the stepping comparison passes and the pin-move table equals the committed one | `make views-1.1`, `compare-steppings`, `pin-moves` |
| slice utilization | derivation at 50%; a rehardened slice at most 56% | 49.3% | 48.2% after global placement | the same slice | checks (utilization) |
| full scan | every flop on a chain, each chain shifts | 24 chains shift | 24 chains shift | 24 chains shift | checks (scan_shift_sim) |
| SLVT share | at most 25% at each level | 0% | 0% | 0% | checks (check_slvt) |
| static IR drop | 0.5% slice, 2.5% top, per rail | 0.28%; 1.92% (VSS) | slice 0.23%; top 1.44%; *estimate* | top 1.45%; *estimate* | ir, in each sign-off |
| channels between slices | at most 12 um, no cells | 10.37 um | 10.37 um, no cells | 10.37 um, no cells | checks (check_channels) |
| L2 beats, lookups, slice beats per kcycle | at least 1900, 950, 950 | 2000, 1000, 1000 | 2000, 1000, 1000 | the same RTL | bench |
| sign-off, level by level | SIGNOFF PASS at every level, release bars | PASS | `mcc_slice` and `mcc_top` SIGNOFF PASS with the release bars (29 and 30 passed); `make signoff: SIGNED OFF` | `mcc_top-b` SIGNOFF PASS with the release bars (30 passed) | release run, d0311cb |

Sign-off's DRC drew its default windows in the recording runs and again in the release run: 36 of the slice's 70, 216 of the top's 1,078 (stepping A) and 194 of 968 (stepping B), each with 0 violations in the windows drawn. A second draw (`signoff run --only drc --seed 1`) ran on every level: 36 windows of the slice, 216 of top A and 194 of top B, each with 0 violations; a third (`--seed 2`, on the release run's layouts) drew as many on each level, again with 0 violations (`runs/signoff-release-d0311cb.txt`). Sign-off does not report which windows the draws share. The windows that no draw took are not checked, and no level is called DRC clean beyond the windows drawn.

## Sign-off from a clean checkout

`make signoff` rebuilds the slice and both tops from the checkout, signs off
`mcc_slice`, `mcc_top` and `mcc_top-b` (the two tops side by side), and
meanwhile proves each routed top equal to the RTL, compares the steppings,
builds and checks the hand-off views of both steppings, rebuilds the pin-move
table from them and runs the project's checks on each stepping, ending with
one verdict line for each step; `SIGNOFF_RELEASE=1` gives every sign-off run
the release bars. The release run of 1.1, from a clean checkout of commit a1a8024 (2 hours 1 minute 42 seconds, 7 sign-off threads for each run), ended `make signoff: SIGNED OFF` (`runs/signoff-release-a1a8024.txt`). The release run of 1.2, from a clean checkout of commit d0311cb (2 hours 15 minutes 40 seconds, 7 sign-off threads for each run, an empty HOME), ended `make signoff: SIGNED OFF` (`runs/signoff-release-d0311cb.txt`). `make signoff` builds on 4 threads: the slice built on 4 and on 12 threads and the top of stepping A built on 4 and on 6 gave the same DEFs; stepping B's top built on 6 threads gave the DEF that the release run built on 4.

## Hand-off

`make handoff TOP_STEPPING=a` and `make handoff TOP_STEPPING=b` (both run by
`make signoff`) write each stepping's merged GDS, LEF abstract, Liberty at
SS, TT and FF, final netlist with scan, SPEF, SDC per mode and corner and pin
order into `build/handoff/a` and `build/handoff/b`, with the slice's views in
`slice/`; none of them is committed. The *Monocacy-MCC integration notes*
say how to read them and list what changes for an
integrator from release 1.1 to 1.2.

## Layouts

The picture at the top is release 1.2's routed top of stepping A (run
mcc_top-06). Below are stepping B's top and the slice (run mcc_slice-05), drawn
by `make top-picture TOP_STEPPING=b` and `make slice-picture`.

![Release 1.2's routed top of stepping B, 48.492 um narrower, with the pt_in pins moved west with the edge](runs/mcc_top-b.png)

![Release 1.2's routed slice, with its two SRAMs at the side edges](runs/mcc_slice.png)

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It runs sign-off's lock, design, bench, coverage and mutant checks,
takes the slice through placement with its equivalence proof, early
constraint checks and floorplan check, runs the early checks on the top's
synthesized netlist, validates stepping B's configuration and runs the
stepping comparison on its small cases, and proves the RTL change since
release 1.1 equal to release 1.1's RTL and a wrong one failing (`make
rtl-equiv`, `rtl-equiv-bad`). It takes about 13 minutes on 6 cores.
CI leaves the layouts to `make signoff`.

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
- `make rtl-equiv`, `rtl-equiv-bad`: each RTL change since release 1.1 proved
  equal to release 1.1's RTL (commit f517025), and a wrong change failing.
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
  failing on a bad input, the stepping comparison, the hand-off check and the
  RTL equivalence too.
- `make cell-causes`, `power-breakdown`, `slack-correlation`
  (`ANALYSIS_LEVEL=slice|top`): the flow-added cells by cause, the power by
  class from sign-off's power report, and the placement estimate of slack
  against sign-off's extraction, as run power-01 used them.
- `make clock-tree-trace [TRACE_REF_ODB=... TRACE_MATCH=...]`: the slice's
  clock tree by subtree, and the tree rebuilt on the placed slice as placed
  and with matching registers moved to their places in another placed slice.
- `make review-paths`: worst setup slack of the merge loop and the return
  path's stages, placed and routed, for the review table.
- `make signoff`: every level of both steppings from a clean checkout to GDS
  and sign-off, with the steps above, ending with one verdict line for each
  (`SIGNOFF_JOBS` threads for each sign-off run, 4 unless set).

The project needs the installed sign-off command `signoff`, OpenROAD-flow-
scripts, the ASAP7 kit, Verilator, and the synthesis, place-and-route,
simulation and equivalence tools named in `tools/README.rst`, which also says
which tool runs each step.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file, and a model of the SRAM macro |
| `designs/` | the design descriptions that sign-off reads |
| `tb/` | the self-checking testbench and its reference model (release 1.1's, locked) |
| `model/` | the Murphi models of the protocol |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, placement, clock tree and routing scripts and settings |
| `tools/` | everything that names a tool |
| `scripts/` | the project's own checks and analysis scripts |
| `signoff/` | sign-off configurations, the specification's limits, the goals of release 1.2 and the open items |
| `doc/` | the specification, interface, review table, protocol models and integration notes |
| `runs/` | run records, layout pictures, sign-off excerpts, release checksums and sign-off's record of figures |

## Open items

- Mutant survivors, unchanged: `rtl/mcc_rotator.sv` line 93 at the top (the copy start held at 1 in the logic of `reads_done_q`, which changes only fill bytes whose mask bit is clear, which the interface leaves undefined), and `rtl/mcc_desc_queue.sv` line 206 in the slice's draw (mutants 11 and 98, slot numbers 20 to 31, which no input within the interface reaches). The mutant bars pass with them.
- The locked limits plan the slice at 42,000 cells and the top at 32,000, where the requirements say 21,000 and 16,000; the lock is only an upper bound for the size check, so nothing fails.
- Sign-off's DRC draws a fifth of the windows at each level (above).
- The SRAM macro has a typical-only timing and power view: every figure that rests on it is marked as an estimate.
- Not reduced in release 1.2: the top's setup repair buffers (12,771 in stepping A, the placer's repeaters on the spine) and the double hold padding of the core descriptor inputs (in the top's port buffer and in the slice's, each level's budget counting from its own mean arrival). The slice's clock tree holds 164 buffers against 110 in release 1.1 (0.05 mW a slice): traced to the fill port's output registers, which without output port buffers are placed toward their pins: their subtree takes a third buffer level and the tree builder deepens the other gated subtrees with it; rebuilt with only those registers at their release 1.1 places, the tree has 113 buffers (`make clock-tree-trace`, run record mcc_slice-05).
- Releases 1.0 and 1.1 rebuild from their commits, but their own sign-off now fails the lock check, since the testbench is locked at release 1.1's and their `tb/` is release 1.0's.
