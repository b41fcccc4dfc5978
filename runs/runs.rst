Runs
====

Every figure is at the slow corner (1.08 V, 125 C) for setup and the fast
corner for hold, with 5% derates and 0.26 ns setup uncertainty, from the
flow's own timing with parasitics estimated from placement or global
route, except those marked as sign-off figures.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - tile-synth
     - bp_slice
     - synthesized at TILE 24, 28, 30
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 284,000 at 24 (synthesis)
   * - slice-place-1
     - bp_slice
     - placed, 1459.20 um wide
     - -0.153
     - -0.285
     - -0.268
     - not run
     - not run
     - 416,857
   * - slice-place-2
     - bp_slice
     - placed, trial global route
     - +1.086 (+0.287 at global route)
     - 0
     - -0.268
     - 0
     - not run
     - 415,236
   * - slice-route-1
     - bp_slice
     - routed, GDS, views, whole sign-off run (TILE 24)
     - +1.241 (sign-off)
     - 0
     - +0.011 (sign-off)
     - 0
     - 0
     - 24,845 cells, 49.8% utilization
   * - engine-place-1
     - bp_engine
     - placed, trial global route
     - -5.817 (-7.905 at global route)
     - -362.8
     - -0.199
     - 34,657
     - not run
     - 299,258
   * - engine-place-2
     - bp_engine
     - placed, trial global route
     - +0.049 (+0.140 at global route)
     - 0
     - -0.197
     - 0
     - not run
     - 298,218
   * - engine-place-3
     - bp_engine
     - placed against the placed partition's abstract and views (TILE 24), trial global route
     - +0.648 (-0.249 at global route)
     - 0 (-0.416 at global route)
     - -0.532
     - not kept
     - not run
     - 296,518
   * - engine-route-1
     - bp_engine
     - routed, GDS, whole sign-off run (12 checks failed)
     - -0.963 (sign-off)
     - not read
     - +0.004 (sign-off)
     - 0
     - 0
     - 332,313
   * - engine-route-2
     - bp_engine
     - routed, GDS, sign-off run without drc, lvs, mutants, bench, coverage
     - -0.822 (sign-off)
     - -4.6 (24 endpoints)
     - -0.051 (sign-off)
     - 0
     - 0
     - 332,186
   * - engine-route-3
     - bp_engine
     - routed, GDS, views, whole sign-off run (release)
     - +0.140 (sign-off)
     - 0
     - -0.003 (sign-off)
     - 0
     - 0
     - 342,510
   * - engine-eco-1 to engine-eco-3
     - bp_engine
     - repair on the routed top's extraction, not kept
     - not read
     - not read
     - not read
     - GRT-0232 in the second and third
     - 78 opens in the first
     - not read
   * - engine-eco-4
     - bp_engine
     - repair on engine-route-3's extraction, runs to a clean database, not kept
     - -0.262 (flow's extraction)
     - -0.758
     - -0.046
     - 0
     - 0
     - not read
   * - slice-grid-1
     - bp_slice
     - grid without Metal4 straps, global route failed
     - 0 (before global route)
     - 0
     - +0.09
     - 31 (GRT-0116)
     - not run
     - not read
   * - slice-route-2
     - bp_slice
     - routed, GDS, views, whole sign-off run (SIGNOFF PASS)
     - +0.704 (sign-off)
     - 0
     - +0.071 (sign-off)
     - 0
     - 0
     - 403,122, 50.05% utilization
   * - engine-trial-1 to engine-trial-3
     - bp_engine
     - placed, global route; stream registers at the die's edges in the first two
     - not read
     - not read
     - not read
     - 12,959 and 4,239 congested cells; 0 in the third
     - not run
     - not read
   * - engine-route-4
     - bp_engine
     - routed, GDS, views, whole sign-off run (setup open)
     - -0.047 (sign-off)
     - -0.084
     - +0.003 (sign-off)
     - 0
     - 0
     - 343,388
   * - engine-route-5
     - bp_engine
     - routed, stopped at the fill stage (DPL-0010 on two diodes)
     - not read
     - not read
     - not read
     - 0
     - 0
     - not read
   * - engine-route-6
     - bp_engine
     - routed, GDS, whole sign-off run, not kept (hold, one open net)
     - met (sign-off, not read)
     - 0
     - -0.039 (sign-off)
     - 0
     - 0
     - not read
   * - engine-route-7
     - bp_engine
     - routed, GDS, views, whole sign-off run (hold, slew and skew open)
     - +0.064 (sign-off)
     - 0
     - -0.004 (sign-off)
     - 0
     - 0
     - 343,480
   * - engine-route-8
     - bp_engine
     - routed, GDS, views; sign-off run stopped in drc, not kept
     - +0.406 (flow's extraction)
     - 0
     - +0.016 (flow's extraction)
     - 0
     - 0
     - 358,166
   * - engine-eco-5
     - bp_engine
     - repair stage on engine-route-8, detailed route stuck at 8 violations, stopped, not kept
     - not read
     - not read
     - +0.054 (stage's own extraction)
     - 0
     - 8
     - not read
   * - engine-route-9
     - bp_engine
     - routed, GDS, views, whole sign-off run (all checks pass)
     - +0.163 (sign-off)
     - 0
     - +0.022 (sign-off)
     - 0
     - 0
     - 357,829
   * - release-1.0
     - both
     - ``make signoff`` from a fresh clone of ``84ba5ae``, SIGNOFF PASS at both levels, ``make release`` PASS
     - +0.704, +0.163 (sign-off)
     - 0
     - +0.071, +0.022 (sign-off)
     - 0
     - 0
     - 403,122 and 357,830
   * - slice-trunk-1 to slice-trunk-6
     - bp_slice
     - detailed route trials of the trunk nets on Metal4 and Metal5 alone
     - not timed
     - not timed
     - not timed
     - 0
     - 0 to 154, or DRT-0206
     - not changed
   * - slice-route-3
     - bp_slice
     - routed again, repair stage at its margins (3 buffers), whole sign-off run (SIGNOFF PASS)
     - +0.704 (sign-off)
     - 0
     - +0.070 (sign-off)
     - 0
     - 0
     - 403,143, 50.05% utilization
   * - engine-route-10
     - bp_engine
     - built on slice-route-3, repair stage at its margins (4 cells), sign-off stopped on a hold miss
     - not read
     - not read
     - -0.015 (sign-off)
     - 0
     - 0
     - not read
   * - slice-route-4
     - bp_slice
     - slice-route-3's routes with the repair stage in its final form (nothing to repair), whole sign-off run (SIGNOFF PASS)
     - +0.704 (sign-off)
     - 0
     - +0.071 (sign-off)
     - 0
     - 0
     - 403,122, 50.05% utilization
   * - engine-route-11
     - bp_engine
     - built on slice-route-4, repair stage in its final form (nothing to repair), whole sign-off run (SIGNOFF PASS)
     - +0.163 (sign-off)
     - 0
     - +0.022 (sign-off)
     - 0
     - 0
     - 357,829
   * - release-1454160
     - both
     - ``make signoff`` from a fresh clone of ``1454160``, SIGNOFF PASS at both levels, ``make release`` PASS
     - +0.704, +0.163 (sign-off)
     - 0
     - +0.071, +0.022 (sign-off)
     - 0
     - 0
     - 403,122 and 357,829
   * - slice-route-5
     - bp_slice
     - rebuilt from synthesis, clock trunk routed apart at global route and held through detailed routing, whole sign-off run (SIGNOFF PASS)
     - +0.697 (sign-off)
     - 0
     - +0.051 (sign-off)
     - 0
     - 0
     - 403,127, 50.05% utilization
   * - engine-route-12
     - bp_engine
     - rebuilt from synthesis on slice-route-5, trunk routed apart and held; first detailed route stopped on DPL-0033, second routed; sign-off stopped on a setup miss
     - -0.077 (sign-off)
     - -0.077
     - not read
     - 0
     - 0
     - not read
   * - engine-route-13
     - bp_engine
     - engine-route-12's routes through the repair stage read at sign-off's capacitance scale (1 resize, 1 buffer), whole sign-off run
     - +0.138 (sign-off)
     - 0
     - +0.004 (sign-off)
     - 0
     - 0
     - 357,947
   * - release-56a8e8a
     - both
     - ``make signoff`` from a fresh clone of ``56a8e8a``, SIGNOFF PASS at both levels, every own check passes, ``make release`` PASS
     - +0.697, +0.138 (sign-off)
     - 0
     - +0.051, +0.004 (sign-off)
     - 0
     - 0
     - 403,127 and 357,947
   * - slice-route-6
     - bp_slice
     - rebuilt from synthesis with the core half a row in from the south and north edges (242 rows) and the inputs' hold budget at 0.35 ns, whole sign-off run (SIGNOFF PASS, recorded)
     - +0.501 (sign-off)
     - 0
     - +0.082 (sign-off)
     - 0
     - 0
     - 405,286, 50.41% utilization
   * - engine-route-14
     - bp_engine
     - rebuilt from synthesis on slice-route-6, core a row in, stream port buffers at their pins; stopped in global routing on two antenna diodes on a rail bridge's vias (DPL-0033)
     - not read
     - not read
     - not read
     - not read
     - not run
     - not read
   * - engine-route-15
     - bp_engine
     - engine-route-14's clock tree database from global routing, antenna diodes legalized in the routing hook, 16 hold cells at the registers in the repair stage, whole sign-off run
     - +0.143 (sign-off)
     - 0
     - +0.052 (sign-off)
     - 0
     - 0
     - 355,958
   * - release-1.1
     - both
     - ``make signoff`` from a fresh clone of ``60af13b`` (156 minutes), SIGNOFF PASS at both levels, every own check passes but the top's skew at the slow corner (0.408 ns), ``make release`` PASS
     - +0.501, +0.143 (sign-off)
     - 0
     - +0.082, +0.052 (sign-off)
     - 0
     - 0
     - 405,286 and 355,958
   * - engine-route-16
     - bp_engine
     - engine-route-15's routes through the finish stage with the clock skew step (three chain cells out), whole sign-off run
     - +0.156 (sign-off)
     - 0
     - +0.052 (sign-off)
     - 0
     - 0
     - 355,936
   * - engine-eco-1
     - bp_engine (ECO)
     - ROW_WAITS ECO on engine-route-15, trials of the stage, frozen, equiv, timing, layout and decks
     - +0.139 (sign-off)
     - 0
     - +0.052 (sign-off)
     - 0
     - 0
     - not read
   * - engine-eco-2
     - bp_engine (ECO)
     - ROW_WAITS ECO on engine-route-16: 174 cells removed, 482 added, 0 moved, 923 nets rerouted, whole sign-off run
     - +0.153 (sign-off)
     - 0
     - +0.052 (sign-off)
     - 0
     - 0
     - 360,476
   * - slice-route-7
     - bp_slice
     - rebuilt from an empty build with slice-route-6's scripts, every excerpt the same; whole sign-off run with the shift-mode hold budget at the top's skew share
     - +0.501 (sign-off)
     - 0
     - +0.082 (sign-off)
     - 0
     - 0
     - 405,286
   * - engine-route-17 trials
     - bp_engine
     - the engineering change from synthesis; finish stopped twice (joined trunk net without guides, FLW-0975; RSZ-0074 in the repair), then a whole sign-off run failed antenna on two trunk pins
     - +0.179 (sign-off)
     - 0
     - +0.032 (sign-off)
     - 0
     - 0
     - 359,460 (rounded in the report)
   * - engine-route-17
     - bp_engine
     - the trials' database from global route on, with balancing buf_1 cells at antenna limits made buf_4; whole sign-off run, recorded
     - +0.195 (sign-off)
     - 0
     - +0.032 (sign-off)
     - 0
     - 0
     - 359,445

Hold is not repaired before the clock tree, so the hold figures above are
the SRAM input pins' own hold requirement against ideal clocks.

tile-synth
----------

The partition's flow synthesized it with ``VERILOG_DEFINES = -DBP_TILE=N``
for the tile edges whose window differs from 32's. The counts, and the
choice of 24 that they led to, are in the specification under Sizes. At 24
the standard-cell area after synthesis is 0.879 times that at 32, which set
the partition width for the next placement at 21 strap pitches
(1532.16 um). The runs below this one were made at a tile edge of 32.

slice-place-1
-------------

The first placement of the partition at 20 TopMetal1 strap pitches
(1459.20 um) held 416,857 um2 of standard cells with scan, against
301,300 um2 of SRAM, which is 53.6% of the core before any clock tree or
repair cell. Scan flops dominate: every one of the 3,082 flops is a
``sg13g2_sdfrbp_1``, and each flop without a reset carries its own tie cell.
The width was raised to 22 pitches (1605.12 um), which leaves about
20,000 um2 for the tree and repair within 50%. The die of the top grows
with it, from about 3.75 mm to 4.01 mm.

Two settings were measured on this run before the next. The area-oriented
ABC script (``ABC_AREA = 1``) gave -0.838 ns before repair where the speed
script gave -1.632 ns. Timing-driven global placement, which the flow notes
had reported as failing together with scan on this kit, worked with the
project's own scan swap and took the worst slack from -0.153 ns to positive,
for 114 s of placement instead of 40 s.

slice-place-2
-------------

At 1605.12 um the partition placed at 48.6% utilization with +1.086 ns of
setup slack, limited by the tile SRAMs' 6.97 ns read into the lanes'
accumulators. A trial global route had no overflow and +0.287 ns. Hold
fails only at the tile SRAMs' inputs (94 endpoints, -0.268 ns at the fast
corner), which is left to hold repair after the clock tree.

engine-place-1
--------------

The first top placement against a placeholder partition abstract missed by
5.8 ns. The worst paths ran from ``vox_ready`` into the enables of the 66
voxel output registers, and from the ``VIEWS`` counter across bank 2 to the
registers beside the AXI slave. With the current RTL and the top's repair
after resizing, the next run met timing.

engine-place-2
--------------

The placed top met setup with +0.049 ns and routed globally with no
overflow. A trial with the partition's own placement-stage abstract placed
with +0.059 ns but overflowed 635 times in the west and east channel mouths,
because the partition had 59 of its pins on the edge that faces the 34 um
channel, which the row and voxel streams already use. The partition's pins
move to the edge that faces the centre column.

slice-route-1
-------------

The partition at a tile edge of 24 was built from synthesis to GDS, written
as an abstract and timing views, and signed off whole: 28 checks pass, and
the check ``record`` was open until its figures were recorded. The record
of the run, with the clock tree's balancing, the tool's lines and the
figures by stage, is ``bp_slice_route/record.rst``, and the sign-off summary
is ``bp_slice_signoff/summary.txt``. The first sign-off run failed on the
slew at ``u_tile_sram_0/A_ADDR[8]`` (0.643 ns against 0.595 ns), which the
repair at global route then met with 20% margin (0.582 ns), and on gate-level
simulation from random starts, which the RTL's assertions and the bench now
survive.

engine-place-3
--------------

The top was placed at a tile edge of 24 on its final die of 3866.88 by
1871.10 um, against the abstract and timing views of the placed partition
(its clock tree taken as an ideal 2.3 ns latency), with the partition's pins
on the edge that faces the centre column. Setup met with +0.648 ns placed
and missed by 0.249 ns at a trial global route before the clock tree. Hold
(-0.532 ns) is left to repair after the tree. The excerpts in
``bp_engine_place/`` are still those of engine-place-2. Later runs built the
top's clock tree and started routing, but had not converged when this
table was written, and no routed database of the top exists.

engine-route-1 to engine-route-3 and engine-eco
-----------------------------------------------

The top's first routed layouts, the repair stage that was tried on them,
and what each run changed are recorded in ``bp_engine_route/record.rst``.
engine-route-3 is the release's routed top. Its report excerpts and layout
picture are in ``bp_engine_route/`` and its sign-off summary in
``bp_engine_signoff/summary.txt``. The own checks on it are in
``bp_engine_route/own_checks.txt``.

slice-grid-1 and slice-route-2
------------------------------

The partition's grid lost its Metal4 straps, its inputs took a hold budget
of 0.25 ns and its repair a hold margin of 0.1 ns. The first try overflowed
at global route around its pin cluster, and the pins were spread over
275 um of the edge. slice-route-2 signs off whole. The record is in
``bp_slice_route/record.rst``, with its excerpts and layout picture beside
it.

engine-trial-1 to engine-route-7
--------------------------------

The trials of stream register and AXI slave placement, the top built on
slice-route-2 (engine-route-4), the run that stopped at the fill stage, the
run that balanced the tree again at global route, and engine-route-7 are
recorded in ``bp_engine_route/record.rst``.

engine-route-8, engine-eco-5 and engine-route-9
-----------------------------------------------

engine-route-8 repaired hold with 0.15 ns of margin, let the electrical
repair see the ``test_mode`` net, and built the supply pins from TopMetal1
alone; its hold and slew misses were gone. engine-route-9 added the supply
pins' restriction to the strap tracks and the tree balanced on Metal4
clock wires, and its whole sign-off run passes every check. engine-eco-5
tried the repair stage on engine-route-8. The records are in
``bp_engine_route/record.rst``. The excerpts and the layout pictures in
``bp_engine_route/`` and the sign-off summary in ``bp_engine_signoff/`` come
from engine-route-9, and ``bp_engine_route/own_checks.txt`` holds the own
checks of engine-route-9 and slice-route-2.

release-1.0
-----------

``make signoff`` from a fresh clone of commit ``84ba5ae`` with an empty
build folder took 96 minutes and rebuilt slice-route-2 and engine-route-9
to the same figures. Both levels give SIGNOFF PASS, in the ordinary run and
with ``--release``. The own rule reports of both levels fail, so the make
ends with an error. Two earlier tries from fresh clones found faults in the
``signoff`` target. The record, the release summaries and the own checks'
verdicts are in ``release/``.

Repair stage: slice-route-3 to engine-route-11
----------------------------------------------

The repair stage on the extracted routes became the last stage of each
level's flow. slice-route-3 ran it at its margins (3 buffers) and signed
off; engine-route-10, built on it, lost 0.037 ns of hold to the trunk nets
that the stage routes again and failed sign-off's hold by 0.015 ns. The
stage now repairs only a missed sign-off limit. slice-route-4 and
engine-route-11 ran it in that form; it found nothing to repair, every
stage database equals slice-route-2's and engine-route-9's, and both levels
give SIGNOFF PASS. The slice-trunk trials tried to keep the trunk nets on
Metal4 and Metal5 in the detailed router and did not succeed. The records
are in ``bp_slice_route/record.rst`` and ``bp_engine_route/record.rst``;
the excerpts, pictures, sign-off summaries and own checks in ``runs/`` now
come from slice-route-4 and engine-route-11.
``make signoff`` from a fresh clone of ``1454160`` rebuilt slice-route-4 and
engine-route-11 to the same figures in 86 minutes (release-1454160, in
``release/record.rst``).

Clock trunk on its layers: slice-route-5 to engine-route-13
-----------------------------------------------------------

Both levels were rebuilt from synthesis in an empty build folder with the
clock trunk routed alone on Metal4 and Metal5 at the end of global routing
and held as special wiring while every other net is routed. slice-route-5
signs off with 0 of 187 trunk nets off their layers. engine-route-12 first
stopped in its detailed route stage on the legalizer's blocked-layer check
under the held trunk, and, once routed, failed sign-off's setup on the
``vox_ready`` path by 0.077 ns, which the repair stage, reading nominal
capacitance, had not seen. engine-route-13 ran the repair stage at
sign-off's capacitance scale on engine-route-12's routes and signs off with
0 of 596 trunk nets off their layers. The records are in
``bp_slice_route/record.rst`` and ``bp_engine_route/record.rst``; the
excerpts, pictures, sign-off summaries and own checks in ``runs/`` now come
from slice-route-5 and engine-route-13.
``make signoff`` from a fresh clone of ``56a8e8a`` rebuilt slice-route-5 and
engine-route-13 to the same stage databases and figures, passed every own
check, and ``make release`` passed at both levels (release-56a8e8a, in
``release/record.rst``).

Hand-off corrections: slice-route-6 to engine-route-15
------------------------------------------------------

Both levels were rebuilt from synthesis for release 1.1: every pin and
supply shape inside the outline, the stream port buffers at their pins,
hold cells beside the registers in the repair stage, the partition's input
hold budget at the top's 0.35 ns skew share and the whole clock latency in
the top's views. slice-route-6 signs off with 0 shapes across its outline
and 50.41% utilization. engine-route-14 stopped in global routing on two
antenna diodes that the stock repair had put on a rail bridge's vias, and
engine-route-15 ran from global routing with the diodes legalized in the
routing hook. It signs off with hold +0.052 ns at the fast corner and
0.004 to 0.016 pF on the stream inputs, and misses the top's 0.35 ns skew
share at the slow corner with 0.408 ns. The records are in
``bp_slice_route/record.rst`` and ``bp_engine_route/record.rst``. The
excerpts, pictures, sign-off summaries and own checks in ``runs/`` now come
from slice-route-6 and engine-route-15.
``make signoff`` from a fresh clone of ``60af13b`` rebuilt slice-route-6 and
engine-route-15 to the same stage databases and figures, and ``make
release`` passed at both levels (release-1.1, in ``release/record.rst``).

Clock skew and the ROW_WAITS ECO: engine-route-16 and engine-eco-2
------------------------------------------------------------------

The top's skew at the slow corner, 0.408 ns in engine-route-15, came from
single balancing buffers that the clock tree stage had put on one southern
branch on placement estimates. A step before the repair stage now takes
such chain cells out on the routed top's own extraction, and
engine-route-16, engine-route-15's routes through the new finish stage,
spreads 0.288 ns at the slow corner and signs off with every own check
passing (``bp_engine_route/record.rst``). The ROW_WAITS register was then
added as a functional ECO on the routed top, first on engine-route-15
(engine-eco-1, where the net reuse and the clock hookup were corrected)
and then on engine-route-16 (engine-eco-2), which gives SIGNOFF PASS with
its frozen table and goals (``bp_engine_eco/record.rst``). Both ran in the
working build, not from a fresh clone.

Engineering change: slice-route-7 and engine-route-17
------------------------------------------------------

The engineering change of release 1.2 (``STATUS`` over the views in flight,
the AXI and row ports idle from a reset's first cycle, ``ROW_WAITS`` in the
RTL) lays the top out again from synthesis, and the partition is built again
unchanged. slice-route-7 repeats slice-route-6 in every excerpt and signs
off with the partition's shift-mode hold budget at 0.35 ns. engine-route-17
needed three fixes on the way: the skew step's joined trunk net is routed
again with guides of its own, the repair reads placement estimates again
before its second slew repair, and balancing ``sg13g2_buf_1`` cells at an
antenna limit on the trunk become ``sg13g2_buf_4``. It signs off with every
own check passing, the rule report under the strict trunk rule included
(``bp_slice_route/record.rst``, ``bp_engine_route/record.rst``). The
excerpts, pictures, sign-off summaries and own checks in ``runs/`` now come
from slice-route-7 and engine-route-17.

