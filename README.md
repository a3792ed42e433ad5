# Monocacy-MCC

Monocacy-MCC is the multicast copy-request coalescer of a GPU processing
cluster. It takes tile-copy descriptors from eight cores, merges requests for
the same tile and barrier phase into one L2 fetch, fans the returning beats out
over a 2x8 crossbar, and lands, rotates and writes each core's bytes into its
shared memory. A 288-bit bus of the neighbouring clusters crosses it in two
flop stages. It is built in ASAP7 for 1.0 GHz at SS (0.63 V, 100 C): a top
level (`mcc_top`) with a 16-entry pending table, two L2 ports and the crossbar,
and eight copies of a hardened slice (`mcc_slice`) with two SRAMs each.

![The routed top: eight slices in two rows, the spine between them, the west strip with the L2 ports, and stepping A's empty east strip](runs/mcc_top.png)

![The routed slice, with its two SRAMs at the side edges](runs/mcc_slice.png)

Both pictures are of the layouts of runs mcc_top-05 and mcc_slice-04 (`make
top-picture`, `make slice-picture`).

Stepping A is signed off at both levels: the slice (run mcc_slice-04) and the
top (run mcc_top-05) each end `SIGNOFF PASS` in both modes at every corner,
and the project's own checks all pass (run checks-02). Stepping B is a setting
of the floorplan scripts and is not laid out yet. What is open is listed below.

## Targets and results

| target | limit | result | commit, run |
|---|---|---|---|
| clock, slice | 1.0 GHz at SS, 5% OCV, 30 ps setup and 8 ps hold uncertainty | setup +86.4 ps (SS), hold +7.2 ps (FF), both modes | 995ad5f, mcc_slice-04 |
| clock, top | 1.0 GHz at SS | setup +17.4 ps (SS), hold +10.9 ps (FF), both modes | a8626fd, mcc_top-05 |
| flat timing across the hierarchy | no negative slack, both modes, SS and FF | setup +9.2 ps (SS), hold +9.3 ps (FF) | a8626fd, checks-02 |
| clock skew at slice boundaries | port registers on both sides within 30 ps | at most 14.9 ps (SS), 8.6 ps (FF) | a8626fd, checks-02 |
| port budgets | core 400 ps, L2 550 ps, pass-through 500 ps, scan 2.5 ns | sign-off's sdc check passes at both levels | a8626fd, mcc_top-05; 995ad5f, mcc_slice-04 |
| L2 return beats | at least 1900 per kcycle | 2000 | a8626fd, mcc_top-05 (bench) |
| lookups | at least 950 per kcycle | 1000 | a8626fd, mcc_top-05 (bench) |
| beats into one slice | at least 950 per kcycle | 1000 | a8626fd, mcc_top-05 (bench) |
| full scan | every flop on a chain, each chain shifts | 24 chains (8 top, 2 per slice), all shift in simulation | a8626fd, checks-02 |
| return latency | at most 6 cycles | 6 (5 for column 0), by RTL assertion in every bench run | d7fcae3 |
| pass-through latency | exactly 2 cycles, also through reset | 2, checked by the bench and an RTL assertion | d7fcae3 |
| slice utilization | 50% at RTL freeze | 49.3% (cells over core less SRAMs) | a8626fd, checks-02 |
| channels between slices | at most 12 um, no cells | 10.37 um, no cells | a8626fd, checks-02 |
| SLVT share | at most 25% at each level | 0% at both levels | a8626fd, checks-02 |
| static IR drop | 3% per rail (0.5% slice, 2.5% top) | slice 0.28%; top 1.92% (VSS), 1.62% (VDD) | 995ad5f, mcc_slice-04; a8626fd, mcc_top-05 |
| power | about 160 mW planned | 129.9 mW at TT (slice 13.5 mW, with its SRAMs' 2.5 mW each) | a8626fd, mcc_top-05; 995ad5f, mcc_slice-04 |
| sign-off | SIGNOFF PASS at both levels, both steppings | stepping A: SIGNOFF PASS at both levels; stepping B not laid out | a8626fd, mcc_top-05; 995ad5f, mcc_slice-04 |
| `make signoff` from a clean checkout | every level rebuilt and signed off | slice PASS, checks pass; top FAIL on the recipe's report path (fixed, not rerun) | a8626fd |

The RTL is frozen at commit 710efd6 (see the specification, "RTL freeze");
later RTL changes name the report, review or failing test behind them.

## Sign-off from a clean checkout

`make signoff` ran once from a clean checkout of commit a8626fd (2 hours 37
minutes, 4 sign-off cores). It rebuilt both levels to GDS with byte-identical
final DEFs to those of runs mcc_slice-04 and mcc_top-05, and printed:

```
mcc_slice: SIGNOFF PASS
mcc_top-a: SIGNOFF FAIL (26 passed; failed: power, ir, levels, record)
checks-a: 7 passed, 0 failed, 0 open
make signoff: FAIL, 1 steps failed and 0 open
```

The top's four failures are of the recipe, not the design: it wrote the
slice's sign-off to the command's default folder, while the top's
configuration reads the slice's report from `build/slice/signoff` (power, ir
and levels: "there is no file build/slice/signoff/report.json"), and that
commit's `runs/signoff.csv` had no top row yet (record). Every other top check,
DRC, LVS, slack, clocks and sdc among them, passed, as all 29 did in run
mcc_top-05 on the same layout. The recipe now writes the slice's report where
the top reads it, and the top's row is committed; `make signoff` has not been
run again since, so its clean-checkout verdict is still open.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It runs sign-off's lock, design, bench, coverage and mutant checks, takes the
slice through placement with its equivalence proof, early constraint checks
and floorplan check, and runs the early checks on the top's synthesized
netlist. It takes about 11 minutes on 6 cores.

Other targets:

- `make bench`, `make bench-four-state`, `make xprop`: the testbench in two
  simulators and the four-state reset check.
- `make model`: the Murphi protocol models (needs the Debian package rumur;
  not part of CI).
- `make slice-place`, `slice-gds`, `slice-views`, `slice-signoff`: the slice
  through placement, to GDS, its hand-off views and its sign-off.
- `make top-place`, `top-cts`, `top-route`, `top-gds`, `top-signoff`: the top
  through each stage from the one saved before it, and its sign-off
  (`TOP_STEPPING=a|b` picks the stepping; only A is laid out so far).
- `make handoff`: the hand-off views of the routed top and its slices in
  `build/handoff/STEPPING` (see the integration notes, "Hand-off views").
- `make checks`: the project's own sign-off scripts (scan shift simulation,
  SLVT share, slice utilization, channel widths, boundary clock skew, flat
  timing, four-state reset); `make checks-bad` shows each failing on a bad
  input.
- `make review-paths`: worst setup slack of the merge loop and the return
  path's stages, placed and routed, for the review table.
- `make signoff`: every level from a clean checkout to GDS, then sign-off and
  the scripts above.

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

- `make signoff` from a clean checkout, run again after its report-path fix
  (see "Sign-off from a clean checkout").

- Stepping B's layout, its sign-off, and the comparison of its strip and kept
  pins (design review case 14).
- Mutant survivor: `rtl/mcc_rotator.sv` line 93 (`reads_done_q`) changes only
  fill bytes whose mask bit is clear, which the interface leaves undefined, so
  no test at the ports can see it.
- The locked limits plan the slice at 42,000 cells and the top at 32,000,
  where the requirements say 21,000 and 16,000; the lock is only an upper
  bound for the size check, so nothing fails. The slice is about 9,500 placed
  cells and the top about 49,700, and the specification's sizing says why.
- Sign-off's DRC runs its deck on 216 of the top's 1,078 windows, a draw that
  `--seed` changes; the other windows were not checked in these runs.
