speed 01: release 1.2 timed at 909 ps, and the plan for 1.1 GHz
================================================================

This run times release 1.2 as its release run built it (``make signoff
SIGNOFF_RELEASE=1`` from a clean checkout of d0311cb,
``runs/signoff-release-d0311cb.txt``) at the period of the 1.1 GHz speed
grade, 909 ps, without rebuilding anything. The SDCs are release 1.2's with
the functional clock at 909 ps and the ``ref_clk`` crossing bound at 909 ps
(the constraints of commit 098d753, which also holds the goals below).

- Sign-off's timing alone, on the routed slice and both tops:
  ``signoff run signoff/NAME.toml --only slack -j 4 --out ...`` for
  ``mcc_slice``, ``mcc_top`` and ``mcc_top-b``, each with its own output
  folder; sign-off extracted each layout afresh and timed both modes at SS,
  TT and FF.
- Path classes: ``scripts/path_classes.tcl`` times every setup endpoint below
  100 ps (1,000 ps for the slice's table of all classes) on sign-off's own
  layout database and SS extraction of each level, and writes each endpoint's
  worst path with its logic depth and its split between cell and wire delay;
  ``scripts/path_classes.py paths`` sorts them into the classes below by their
  start and end. Flat: the same script on both levels' routed netlists and
  the flow's SPEFs (as ``make checks`` times flat), with each slice's paths
  inside it as classes of their own. The router's timer gave path points for
  the worst 1,023 endpoints of the flat design of stepping A and 1,101 of
  stepping B, below +53.8 and +100 ps; every failing endpoint lies among them,
  and the flat counts of the classes count those only.
- Repair cells by class: ``scripts/path_classes.py repairs`` follows each
  setup repair buffer (``rebuffer*``) of the routed DEF through combinational
  cells forward and back to the nearest registers, macro pins and ports, and
  counts it under the class of that start and end.
- Cells by origin (``scripts/cell_breakdown.py``) and power by class
  (``scripts/power_breakdown.py``) come from the release run's DEFs and
  sign-off power reports at 1.0 GHz.

Hold does not depend on the period here: every hold check is between edges
of one clock, and the ``ref_clk`` crossings into ``clk`` have no hold check.
Shift mode keeps its 10 ns clock. Setup slack at 909 ps is that at 1,000 ps
less 91 ps on every path, ports included, since the port budgets are fixed
in picoseconds.

Setup and hold, before
----------------------

.. list-table:: worst slack in ps; sign-off's figures, functional mode (shift mode has more)
   :header-rows: 1

   * - level
     - setup at SS, 1,000 ps
     - setup at SS, 909 ps
     - hold at FF, both periods
     - failing setup endpoints at 909 ps
   * - ``mcc_slice``
     - +114.6
     - +23.6
     - +1.4
     - 0
   * - ``mcc_top`` (A)
     - +33.9
     - -57.1
     - +6.1
     - 459
   * - ``mcc_top-b`` (B)
     - +41.2
     - -49.8
     - +6.9
     - 521
   * - flat, A
     - +25.4
     - -65.6
     - +7.6
     - 550
   * - flat, B
     - +30.1
     - -60.9
     - +7.7
     - 657

Slack by path class at 909 ps
-----------------------------

Top, stepping A (sign-off's extraction; endpoints below 100 ps):

.. list-table::
   :header-rows: 1

   * - class
     - endpoints below 100 ps
     - failing
     - worst ps
     - worst path: depth, cell / wire ps
   * - merge loop, the pending table's issue select
     - 93
     - 69
     - -57.1
     - 21, 774.3 / 23.5 (``u_pending.ready_q[14]`` to ``u_pending.issue_slot[21]``)
   * - merge loop into the pending table
     - 621
     - 264
     - -54.2
     - 21, 662.0 / 10.1 (``u_pending.ready_q[1]`` to an entry's payload clock gate)
   * - L2 request port paths
     - 139
     - 126
     - -48.7
     - 9, 263.4 / 14.2 (``l2_0_req_ready`` to ``u_l2_req_0.out_data_q[30]``)
   * - L2 return port paths
     - 539
     - 0
     - +13.3
     - 4, 108.0 / 12.7 (``l2_1_ret_valid`` to the port's clock gate)
   * - pass-through stages
     - 260
     - 0
     - +55.8
     - 4, 179.7 / 37.1
   * - crossbar spine and tap stages
     - 4
     - 0
     - +63.2
     - 11, 513.5 / 43.0 (spine tag to a tap's clock gate)
   * - reset pipe
     - 1
     - 0
     - +52.2
     - 3, 180.9 / 3.7

Stepping B has the same classes failing: the merge loop 349 (worst -49.8),
its issue select 45 (-47.8), the L2 request port paths 127 (-47.4); the L2
return paths are at +19.5, the pass-through at +43.9, the crossbar at +73.6.
The lookup arbiter's collection from the slices and the core ports have no
endpoint below 100 ps at the top of either stepping (the core ports' worst is
+99.0 in B).

Among the L2 request port paths, two kinds fail. The ready input
(``l2_N_req_ready``, 550 ps after the mean clock arrival by its budget)
reaches the queue's output register, count and entry clock gates through 5
to 9 cells; the queue stood in the west strip at the spine's height, about
85 um from its port's pins at the strip's north (port 0) or south (port 1)
end, and that wire took two repeaters and about 55 ps (the flow's estimate
after the tree). The registers that it reaches are clocked about 20 ps ahead
of the mean clock arrival at SS (in sign-off's timing of
``u_l2_req_0.out_data_q[30]``: 487 ps against 507, before the derates, which
take another 50 ps from an input path that has no common clock path), and
the entry clock gates about 70 ps ahead, since a gate stands above its
registers in the tree. The second kind is the
outstanding-beat counter, from the return port's header register
(``u_l2_ret_0.port_hdr_q``) through 20 cells (762 ps of cells, 14 ps of
wire) to ``u_l2_req_0.outstanding_q``: -29.0 ps in A.

Flat (A / B): the merge loop and its issue select fail by up to -65.6 /
-60.9 ps, 8 ps worse than at the top alone, the L2 request ports by -50.3 /
-47.7; the slices' own worst class is the rotator at +38.1 ps, the crossbar
+44.3 / +51.1, the pass-through +41.1 / +43.8.

Slice (all classes, endpoints below 1,000 ps):

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - worst ps
     - worst path: depth, cell / wire ps
   * - landing (beat inputs)
     - 577
     - +23.6
     - 1, 37.9 / 11.4 (``beat_valid`` to the beat clock gate, 600 ps budget)
   * - rotator
     - 1,841
     - +49.1
     - 18, 694.4 / 5.8
   * - descriptor queue
     - 1,625
     - +68.1
     - 5, 226.4 / 11.4 (``core_req_valid`` to ``ready_q``)
   * - other (phase count)
     - 259
     - +77.4
     - 23, 660.3 / 1.6
   * - slice spine outputs
     - 59
     - +93.4
     - 1, 88.9 / 5.2
   * - fill port
     - 940
     - +102.4
     - 2, 90.2 / 25.8
   * - SRAM write paths
     - 528
     - +187.3
     - 7, 413.8 / 6.0
   * - SRAM read paths (``report_checks -from`` the SRAMs)
     - 
     - +443.0
     - 3, 239.8 of SRAM access, then 223.1 of cells

Every failing path at the top is cell delay: the merge loop's paths are 20
to 24 cells deep with 10 to 25 ps of wire, the L2 request paths 5 to 9 deep
with a clock that captures early. The slice closes at 909 ps as it stands.

Cells, power and SLVT, before
-----------------------------

Placed cells (release run, DEF): slice 8,177 (7,042 synthesized, 305 setup
repair buffers, 94 remapped gates, 219 hold buffers, 351 port buffers, 164
clock buffers); top A 46,309 (25,424 synthesized, 12,771 setup repair
buffers, 1,054 remapped gates, 1,450 hold buffers, 434 slew and wire-length
buffers, 4,331 port buffers, 838 clock buffers).

Setup repair buffers by class (``path_classes.py repairs``):

.. list-table::
   :header-rows: 1

   * - class
     - top A
     - top B
   * - crossbar spine and tap stages
     - 6,227
     - 5,965
   * - pass-through stages
     - 2,332
     - 2,383
   * - merge loop into the pending table, its issue select and the rest of the table
     - 1,800
     - 1,780
   * - L2 return port paths
     - 954
     - 1,008
   * - lookup arbiter's collection from the slices
     - 877
     - (among the table's, by the nearest start)
   * - L2 request port paths
     - 426
     - 415
   * - scan, reset, configuration, other
     - 155
     - 1,031 (905 of them reach no register within the search)

The slice's 305: rotator 127, descriptor queue 90, fill port 42, landing
24, other 22.

Power at TT on the workload at 1.0 GHz (mW): slice 9.93, of which the SRAMs'
allowance 5.00, SRAM Liberty power 2.22, registers 1.43, clock tree 0.61,
logic 0.58; top A 100.63, of which the eight slices 79.42 and the top's own
21.22: setup repair buffers 7.64, registers 6.71, clock tree 3.89, port
buffers 1.26, logic 1.20, slew buffers 0.40. Leakage at TT is 0.02 mW at the
top and under 0.01 mW in a slice.

SLVT share: 0% at both levels (the cells were not loaded).

Plan
----

The goals (commit 098d753, before any layout run of the plan): ``period_ns``
at most 0.909 at every level; ``power_mw`` at most 108.6 mW (A) and 108.4 mW
(B) at the top; placed cells at most 8,400 a slice and 50,100 (A) / 49,700
(B) at the top, so that the block stays under 117,311 / 116,934. The slice
needs no repair at 909 ps (+23.6 ps) and its 305 setup repair buffers stay
about as they are: 8,400 leaves it 2.7%. The failing classes at the top hold
2,226 of its setup repair buffers (the pending table's 1,800 and the L2
request paths' 426); the top's 3,800 cells above release 1.2 cover their
repair at 909 ps twice over.

Fixes, each at its cause:

1. **SLVT on the paths that need it** (``flow/common/slvt_swap.tcl``, both
   levels): after the tree and the constraints read again, before timing
   repair and hold repair. Each round scores every LVT or RVT cell on the
   worst path of each endpoint below the flow's setup margin by the delay it
   is expected to lose (15% of its arc at SS: NAND2x1 12.1 to 10.3 ps, the
   kit's first table entry) up to what that endpoint still needs, and swaps
   the best quarter. Clock tree cells, clock gates and cells held dont_touch
   are left alone, and the share is capped at 10%. The SLVT cells are loaded
   in every step and barred (``DONT_USE_CELLS``, synthesis's dont-use list)
   in all others; the synthesized netlists are byte-identical with them
   loaded and barred. The placement's repair rebuilds cones from cells that
   the bar does not keep out (it used SLVT 7 times in the slice's first run):
   the swap step returns those to LVT first. Expected: the merge loop's 575
   to 780 ps of cells lose up to 85 to 115 ps, more than the 57 ps missing;
   the L2 request paths' 150 to 260 ps lose 20 to 40. Cost: no cells, the
   SLVT share (2 to 5% expected at the top, 0 in the slice), leakage that is
   a few hundredths of a mW at TT. The hold repair at FF sees the faster
   cells and pads what they take.
2. **The L2 request queues beside their ports** (``place_units.tcl``): a
   region in the west strip, centred on the span of each port's request pins
   (the strip's north end for port 0, its south end for port 1), as tall as
   the queue's cells need at a density of 0.45. Expected: the ready input's
   85 um of wire and its two repeaters, about 55 ps, off the path; the issue
   path from the pending table to the queue gains about 65 um of wire on a
   path with a full cycle and few cells.
3. **Clock arrival of the registers behind the ready inputs**
   (``clock_ports.tcl``, after the slices' clock balancing): on each leaf net
   where the registers and clock gates that ``l2_*_req_ready`` reaches stand
   more than 5 ps ahead of the mean arrival, a buffer of the kit's BUFx2 to
   BUFx4 that delays them most without taking them more than 24 ps past the
   mean (sign-off allows 30). Expected: 40 to 50 ps on the paths into the
   entry clock gates, 20 to 35 ps into the registers; the output register's
   paths to ``l2_N_req_data`` (550 ps budget, +90 ps at 909 ps) lose as
   much. Only paths that leave the port into a stage with slack move;
   nothing in the merge loop's clock changes, since both ends of its paths
   are table registers.

Judged and not taken in this plan:

- Clock arrival in the merge loop: its paths run from table register to
  table register, so moving both ends gains nothing, and the stages that
  leave it (the issue registers into the L2 queues) are not where it fails.
- Repeaters on the spine at a fixed pitch: the crossbar and pass-through
  stages keep +43 to +80 ps at 909 ps, so their 8,559 repair buffers are not
  a lever for the period. A plan for them would fix their count between
  placements; it is left for a later release and listed as open.
- RTL changes: none is needed by the analysis; the merge loop's depth is met
  by SLVT and the L2 request paths by placement and clock arrival. None was
  made.
- Placing the pending table and lookup arbiter anew: they already form one
  region between the slices' lookup pins (release 1.2's ``place_units.tcl``),
  and their paths are 10 to 25 ps of wire in 600 to 800 ps.
