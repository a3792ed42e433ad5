# Monocacy-MCC 1.4

Monocacy-MCC is the multicast copy-request coalescer of a GPU processing
cluster. It takes tile-copy descriptors from eight cores, merges requests for
the same tile and barrier phase into one L2 fetch, fans the returning beats out
over a 2x8 crossbar, and lands, rotates and writes each core's bytes into its
shared memory. A 288-bit bus of the neighbouring clusters crosses it in two
flop stages. It is built in ASAP7 at SS (0.63 V, 100 C), for 1.0 GHz up to
release 1.2 and for 1.1 GHz from release 1.3, its speed grade: a top level
(`mcc_top`) with a 16-entry pending table, two L2 ports and the crossbar, and
eight copies of a hardened slice (`mcc_slice`) with two SRAMs each.

<img src="runs/mcc_top-07-mcc_top.png" width="480" alt="Release 1.4's routed top of stepping A: eight slices in two rows, the spine between them, the west strip with the L2 ports and their request queues at its ends, and the empty east strip that stepping B cuts off">

The block comes in two steppings. Stepping A (`mcc_top`, 484.92 x 219.24 um)
is the full outline. Stepping B (`mcc_top-b`, 436.428 x 219.24 um) cuts off
the east strip, which a neighbouring block takes, and moves only the `pt_in`
pins with the edge. Both use the same RTL, synthesized netlist and hardened
slice.

**Status.** Release 1.4 is release 1.3 with the pending table's merge rule
mended: an entry that a lookup allocated or merged into at edge *e* does not
issue at edge *e* + 1, so a partner whose lookup comes in the next cycle
merges (*Monocacy-MCC interface*, "Pending table"). It was signed off by
`make signoff SIGNOFF_RELEASE=1` from a clean checkout of commit c52eabb, in
1 hour 26 minutes 36 seconds (`runs/signoff-release-c52eabb.txt`): `mcc_slice`,
`mcc_top` and `mcc_top-b` ended `SIGNOFF PASS` with the release bars (29, 30 and 30 checks, nothing
not run) and release 1.3's goals, the project's
own checks passed 7 of 7 on both steppings, each routed top was proved equal
to its RTL, and the hand-off check, the stepping comparison, the pin-move
table and `make views-1.1` passed. Commit acde698 holds its build inputs
(RTL of commit 8bf4dcb), and commit c52eabb its record: the recording runs
of the same layouts (`runs/signoff-record-acde698.txt`) and the tops' rows
in `runs/signoff.csv`, which the release run's record check matched. At
c52eabb, `make signoff` (or `make slice-gds slice-views`, then `make
top-gds top-final TOP_STEPPING=a` and `b`) rebuilds DEFs equal to
`runs/release-1.4.md5`.

**Release 1.4** rebuilds both tops of release 1.3 with the mended rule; the
slice, pins and outlines are release 1.3's. Each top is the flow's layout
with a scripted timing ECO on the routed database (`make top-eco`, run
record mcc_top-07): in stepping A, 48 buffers and delay cells on the hold
paths behind the L2 ready inputs, which missed hold by up to 12.8 ps at FF,
and one SLVT swap; in stepping B, 40 SLVT swaps on the L2 ready paths, whose
setup the project's flat timing read at -2.0 ps. The RTL and the test that
shows the rule are in commit 8bf4dcb and the testbench of commit 4b7f317,
the specification's; the scripts of ECO 1 of release 1.1, which no later
layout needs, stay in `eco/release-1.1` and run at commit a1a8024.

**Release 1.3** is the block's 1.1 GHz speed grade, signed off by `make
signoff SIGNOFF_RELEASE=1` from a clean checkout of commit 557c17c, its
build inputs, in 2 hours 5 minutes 33 seconds
(`runs/signoff-release-557c17c.txt`); at 557c17c, `make signoff` (or `make
slice-gds slice-views`, then `make top-gds TOP_STEPPING=a` and `b`) rebuilds
DEFs equal to `runs/release-1.3.md5`. It has release 1.2's RTL and
function, pins and outlines, with the functional clock at 909 ps at SS and
both levels of both steppings rebuilt (run records speed-01, the analysis of
release 1.2 at 909 ps, and speed-02, the layouts). SLVT cells are loaded but
barred everywhere except a swap after the clock tree, scored by slack gained
per cell (none in the slice, 1.8% of the top's cells in stepping A and 3.4%
in B); clock gates are LVT; the L2 request queues sit in regions beside their
ports; and the registers behind the L2 ready inputs are clocked toward the
mean arrival. The block's power at TT on sign-off's workload is 106.75 mW
(A) and 106.37 mW (B) at 1.1 GHz, against 100.6 and 100.4 mW at 1.0 GHz.

**Release 1.2** is the block's power and area recovery: the same function,
pins and outlines as release 1.1, with both levels of both steppings rebuilt.
It was signed off by `make signoff SIGNOFF_RELEASE=1` from a clean checkout
of commit d0311cb, its build inputs, in 2 hours 15 minutes 40 seconds
(`runs/signoff-release-d0311cb.txt`), and stays buildable from that commit:
at d0311cb, `make signoff` (or `make slice-gds slice-views`, then `make
top-gds TOP_STEPPING=a` and `b`) rebuilds DEFs equal to
`runs/release-1.2.md5`.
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

The release 1.4 columns are release 1.4's release run
(`runs/signoff-release-c52eabb.txt`), whose figures equal those of the
recording runs of the same layouts (`runs/signoff-record-acde698.txt`), and
the project's checks on the same layouts (run record mcc_top-07); the
slice is release 1.3's, rebuilt byte for byte.
The release 1.3 column is release 1.3's release run
(`runs/signoff-release-557c17c.txt`); the README of commit fe58517 has
release 1.3's own table, with release 1.2 beside it. Figures marked
*estimate* rest on the SRAM's timing and power view, which is typical only,
or on the slice's abstract and timing views at the top; flat timing and the
boundary skew read the slices' routed netlists.

| target | limit (release 1.3's) | release 1.3 (A / B) | release 1.4, stepping A | release 1.4, stepping B | from |
|---|---|---|---|---|---|
| clock | 909 ps (1.1 GHz) at SS, 5% OCV, 30 ps setup and 8 ps hold uncertainty; `period_ns` at most 0.909 at every level | 909 ps at every level | 909 ps at every level | 909 ps | SDC and goals |
| setup and hold, slice | no negative slack, both modes, SS and FF | +38.8 / +4.8 ps | setup +38.8 ps (SS), hold +4.8 ps (FF), release 1.3's slice; *estimate* | the same slice | `mcc_slice`'s slack check |
| setup and hold, top | no negative slack, both modes, SS and FF | +9.4 / +3.3 ps (A), +8.7 / +4.0 ps (B) | setup +17.5 ps (SS), hold +3.8 ps (FF); *estimate* | setup +10.9 ps, hold +6.4 ps; *estimate* | sign-off's slack check |
| flat timing across the hierarchy | no negative slack, both modes, SS and FF | +6.3 / +6.2 ps (A), +7.2 / +4.1 ps (B) | setup +10.5 ps (SS), hold +4.8 ps (FF) | setup +5.8 ps, hold +6.9 ps | checks (flat_timing) |
| block power at TT, sign-off's workload at the SDC's clock | A at most 108.6 mW, B at most 108.4 mW | 106.75 / 106.37 mW | 107.17 mW (the top's own 24.0, eight slices at 10.40); *estimate* | 106.63 mW (the top's own 23.5); *estimate* | sign-off's power check |
| placed cells of the block (top + 8 x slice) | A at most 117,311, B at most 116,934 | 112,604 / 113,444 | 111,745 (46,857 + 8 x 8,111) | 111,458 (46,570 + 8 x 8,111) | DEF (`scripts/cell_breakdown.py`); the slice's from its goals check |
| SLVT share | at most 25% at each level | slice 0%, top 1.8% / 3.4% | slice 0%, top 1.9% | top 1.6% | checks (check_slvt) |
| clock skew at slice boundaries | within 30 ps | 10.5 / 19.6 ps (SS) | 27.1 ps (SS, `u_slice_7`) | 28.5 ps (SS, `u_slice_6`) | checks (clock_report) |
| port registers' clock arrival | within 5% of the period (45.5 ps) of the mean | clocks check passes | clocks check passes | clocks check passes | sign-off's clocks check |
| port budgets, uncertainties, derates, corners | the specification's, in ps | sdc check passes | unchanged; sdc check passes | the same files; sdc check passes | sdc check |
| function | release 1.3's, with the merge rule of the *Monocacy-MCC interface* | RTL of 2e4870b | RTL of 8bf4dcb; sign-off's bench (12 runs, the merge run with both cases), equiv and rtl checks pass; `make top-equiv` EQUIVALENT | `make top-equiv` EQUIVALENT | sign-off's bench, equiv and rtl checks; top-equiv; CI |
| pins and outlines | release 1.2's | as release 1.1's but for the top LEF's SLVT implant obstruction | pin order and slice LEF byte-identical to release 1.1's; the top LEF equal but for the SLVT implant obstruction (four lines), as in release 1.3 | the same; stepping comparison passes, pin-move table unchanged | `make views-1.1`, `compare-steppings`, `pin-moves` |
| slice utilization | at most 56% (rehardened slice) | 48.3% | 48.3% after global placement | the same slice | checks (utilization) |
| full scan | every flop on a chain, each chain shifts | 24 chains shift | 24 chains shift | 24 chains shift | checks (scan_shift_sim) |
| static IR drop at the power of the SDC's clock | 0.5% slice, 2.5% top, per rail | slice 0.19%; 1.50% / 1.51% | slice 0.19%; top 1.50% (VSS); *estimate* | top 1.51% (VSS); *estimate* | sign-off's IR check |
| channels between slices | at most 12 um, no cells | 10.37 um | 10.37 um, no cells | 10.37 um, no cells | checks (check_channels) |
| L2 beats, lookups, slice beats per kcycle | at least 1900, 950, 950 | 2000, 1000, 1000 | 2000, 1000, 1000 at 909 ps | the same RTL | bench (sign-off at every level; CI) |
| sign-off, level by level | SIGNOFF PASS at every level, release bars | PASS with the release bars (release run) | PASS with the release bars (release run): `mcc_slice` 29 checks, `mcc_top` 30 | `mcc_top-b` 30 checks, release bars | `runs/signoff-release-c52eabb.txt` |

Release 1.4: sign-off's DRC drew its default windows in the recording runs and again in the release run, 36 of the slice's 70, 216 of the top's 1,078 (stepping A) and 194 of 968 (stepping B), each level with 0 violations in the windows drawn; no second draw has run on release 1.4's tops. Release 1.3: sign-off's DRC drew its default windows in the recording runs and again in the release run, 36 of the slice's 70, 216 of the top's 1,078 (stepping A) and 194 of 968 (stepping B), each level with 0 violations in the windows drawn. A second draw (`signoff run --only drc --seed 1`, own output folders) on the same layouts drew as many windows on each level, again with 0 violations (`runs/signoff-record-4bde088.txt`). Release 1.2: sign-off's DRC drew its default windows in the recording runs and again in the release run: 36 of the slice's 70, 216 of the top's 1,078 (stepping A) and 194 of 968 (stepping B), each with 0 violations in the windows drawn. A second draw (`signoff run --only drc --seed 1`) ran on every level: 36 windows of the slice, 216 of top A and 194 of top B, each with 0 violations; a third (`--seed 2`, on the release run's layouts) drew as many on each level, again with 0 violations (`runs/signoff-release-d0311cb.txt`). Sign-off does not report which windows the draws share. The windows that no draw took are not checked, and no level is called DRC clean beyond the windows drawn.

## Sign-off from a clean checkout

`make signoff` rebuilds the slice and both tops from the checkout, signs off
`mcc_slice`, `mcc_top` and `mcc_top-b` (the two tops side by side), and
meanwhile proves each routed top equal to the RTL, compares the steppings,
builds and checks the hand-off views of both steppings, rebuilds the pin-move
table from them and runs the project's checks on each stepping, ending with
one verdict line for each step; `SIGNOFF_RELEASE=1` gives every sign-off run
the release bars. The release run of 1.1, from a clean checkout of commit a1a8024 (2 hours 1 minute 42 seconds, 7 sign-off threads for each run), ended `make signoff: SIGNED OFF` (`runs/signoff-release-a1a8024.txt`). The release run of 1.2, from a clean checkout of commit d0311cb (2 hours 15 minutes 40 seconds, 7 sign-off threads for each run, an empty HOME), ended `make signoff: SIGNED OFF` (`runs/signoff-release-d0311cb.txt`). The release run of 1.3, from a clean checkout of commit 557c17c (2 hours 5 minutes 33 seconds), and that of 1.4, from a clean checkout of commit c52eabb (1 hour 26 minutes 36 seconds, 7 sign-off threads for each run, an empty HOME), ended the same way (`runs/signoff-release-557c17c.txt`, `runs/signoff-release-c52eabb.txt`). Sign-off compares the specification's lock only where it finds it from the checkout; a release run from a checkout where it does not ends with the lock check not applicable at every level, and is not counted (run record mcc_top-07). `make signoff` builds on 4 threads: the slice built on 4 and on 12 threads and the top of stepping A built on 4 and on 6 gave the same DEFs; stepping B's top built on 6 threads gave the DEF that the release run built on 4.

## Hand-off

`make handoff TOP_STEPPING=a` and `make handoff TOP_STEPPING=b` (both run by
`make signoff`) write each stepping's merged GDS, LEF abstract, Liberty at
SS, TT and FF, final netlist with scan, SPEF, SDC per mode and corner and pin
order into `build/handoff/a` and `build/handoff/b`, with the slice's views in
`slice/`; none of them is committed. The *Monocacy-MCC integration notes*
say how to read them and list what changes for an
integrator from each release to the next, up to 1.4.

## Layouts

The picture at the top is release 1.4's routed top of stepping A (run record
mcc_top-07, the layouts of commit acde698). Below are stepping B's top, drawn
by `make top-picture TOP_STEPPING=b`, and the slice, which is release 1.3's
(`make slice-picture`). The L2 request queues sit at the north and south
ends of the west strip, beside their ports. Release 1.3's top pictures are
`runs/speed-02-mcc_top.png` and `runs/speed-02-mcc_top-b.png`, release 1.2's
`runs/mcc_top.png`, `runs/mcc_top-b.png` and `runs/mcc_slice.png`.

![Release 1.4's routed top of stepping B, 48.492 um narrower, with the pt_in pins moved west with the edge](runs/mcc_top-07-mcc_top-b.png)

![The routed slice of releases 1.3 and 1.4, with its two SRAMs at the side edges](runs/speed-02-mcc_slice.png)

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It runs sign-off's lock, design, bench, coverage and mutant checks,
takes the slice through placement with its equivalence proof, early
constraint checks and floorplan check, runs the early checks on the top's
synthesized netlist, validates stepping B's configuration and runs the
stepping comparison on its small cases, and proves release 1.2's RTL change
(the SRAM clock gate) equal to release 1.1's RTL and a wrong one failing
(`make rtl-equiv`, `rtl-equiv-bad`). Release 1.4's change of function is
checked by the bench's merge run. It takes about 10 to 13 minutes on 6
cores.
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
- `make top-eco`, `top-final`: the timing ECO on the routed top (SLVT swaps
  for setup, then buffers and delay cells for hold, run record mcc_top-07)
  into its own folder, and the stepping's final layout, which every later
  step reads.
- `make top-equiv`: the routed top of the stepping proved equal to its RTL,
  each slice compared at its pins.
- `make rtl-equiv`, `rtl-equiv-bad`: release 1.2's RTL change (the SRAM
  clock gate) proved equal to release 1.1's RTL (commit f517025), and a wrong
  change failing.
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
- `make path-classes`, `repair-classes` (`ANALYSIS_LEVEL=slice|top`): the
  setup paths of a level by class, with their depth and their split between
  cell and wire delay, on sign-off's database and extraction, and the setup
  repair buffers by the class of the paths they sit on (run record speed-01).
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
| `tb/` | the self-checking testbench and its reference model (the specification's, locked) |
| `model/` | the Murphi models of the protocol |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, placement, clock tree and routing scripts and settings |
| `tools/` | everything that names a tool |
| `eco/` | the scripts and patch of ECO 1 (release 1.1), kept outside the build |
| `scripts/` | the project's own checks and analysis scripts |
| `signoff/` | sign-off configurations, the specification's limits, the goals of release 1.3 and the open items |
| `doc/` | the specification, interface, review table, protocol models and integration notes |
| `runs/` | run records, layout pictures, sign-off excerpts, release checksums and sign-off's record of figures |

## Open items

- Mutant survivors, unchanged: `rtl/mcc_rotator.sv` line 93 at the top (the copy start held at 1 in the logic of `reads_done_q`, which changes only fill bytes whose mask bit is clear, which the interface leaves undefined), and `rtl/mcc_desc_queue.sv` line 206 in the slice's draw (mutants 11 and 98, slot numbers 20 to 31, which no input within the interface reaches). The mutant bars pass with them.
- The locked limits plan the slice at 42,000 cells and the top at 32,000, where the requirements say 21,000 and 16,000; the lock is only an upper bound for the size check, so nothing fails.
- Sign-off's DRC draws a fifth of the windows at each level (above).
- The SRAM macro has a typical-only timing and power view: every figure that rests on it is marked as an estimate.
- Release 1.4's margins at the top are thin: hold +3.8 ps (A) at sign-off, setup +5.8 ps (B) in flat timing, and boundary clock skew at SS 27.1 ps (A, `u_slice_7`, from the reset pipe to the slice's descriptor queue) and 28.5 ps (B, `u_slice_6`, from the slice's rotator to the pending table's buffer release) against the limit of 30 ps. The hand-off check, which reads each top's self-contained SDC with the late mean arrival for input maxima and output minima, gives hold -2.2 ps in stepping A at FF (`u_slice_3` to `core3_fill_row[1]`); sign-off's timing of the same output has positive hold. An integrator who times the block by the hand-off SDC sees that figure. In stepping B the check gives +2.5 ps.
- The top LEF abstracts of releases 1.3 and 1.4 carry the SLVT implant obstruction (SLVTN, SLVTP over the outline), four lines that release 1.1's and 1.2's do not have; the rest of each LEF, the pin orders and the slice's LEF are byte-identical (`make views-1.1`).
- Not reduced, and not planned in releases 1.3 and 1.4: the top's setup repair buffers on the spine (in release 1.3, 6,307 of stepping A's 13,065 were the crossbar's repeaters, placed by the repair and not at a planned pitch, and their count moves between placements; at 909 ps these stages keep more than +85 ps, so they were not the period's lever, run records speed-01 and speed-02), and the double hold padding of the core descriptor inputs (in the top's port buffer and in the slice's, each level's budget counting from its own mean arrival). Release 1.2's slice clock tree (164 buffers, traced in run record mcc_slice-05) is not in release 1.3, whose slice synthesized at 909 ps has 112.
- Releases 1.0 and 1.1 rebuild from their commits, but their own sign-off now fails the lock check, since the testbench is locked at release 1.1's and their `tb/` is release 1.0's.
