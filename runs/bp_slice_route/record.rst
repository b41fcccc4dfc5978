bp_slice, first routed layout
=============================

The partition was built at a tile edge of 24 from synthesis to GDS with the
partition's flow, then written as timing views and an abstract, and signed
off whole. The excerpts beside this file come from ``make slice-route-runs``
on the final database, with parasitics extracted by the flow. The sign-off
figures come from its own extraction, at maximum RC for the slow corner and
minimum RC for the fast one.

Targets in order: ``slice-place``, ``slice-check-floorplan``, ``slice-cts``,
``slice-route``, ``slice-final``, ``slice-views``, ``slice-route-runs``, then
``signoff run signoff/bp_slice.toml --out build/signoff/bp_slice``.

Floorplan and pins
------------------

All 134 signal pins and the clock sit on the east edge on Metal3, from 86 um
to 200 um above the south-east corner, at two tracks' pitch. The clock pin is
at 173 um. The pin placer puts Metal5 pins into the reserved bands, so Metal5
carries none. ``slice-check-floorplan`` passes all its checks, with 47.3% of
the core used after placement.

Clock tree
----------

The tree builder's tree is balanced after the fact by ``post_cts.tcl``.
Clock wires are estimated on Metal4 there, one gated branch and 15 early
registers get a buffer, three cells ahead of the root bring the registers'
mean arrival to the partition's share of the insertion delay, and each tile
memory gets a branch of its own from the net that feeds the roots.

::

  [INFO FLW-0974] 3 cells ahead of the tree's root, mean register arrival 2.389 ns at the slow corner
  [INFO FLW-0973] u_tile_sram_0.u_macro clocked through 3 cells at 1.865 ns, target 1.889 ns
  [INFO FLW-0973] u_tile_sram_1.u_macro clocked through 5 cells at 1.881 ns, target 1.889 ns

.. list-table:: Clock of the routed layout, parasitics from the flow
   :header-rows: 1

   * - Corner
     - Mean arrival (ns)
     - Skew (ns)
     - Memory clock lead (ns)
     - Worst clock pin slew (ps)
   * - slow
     - 2.358
     - 0.175
     - 0.606 and 0.497
     - 100
   * - typical
     - 1.526
     - 0.118
     - 0.387 and 0.344
     - 71
   * - fast
     - 1.057
     - 0.085
     - 0.277 and 0.264
     - 55

Stages
------

.. list-table:: Figures by stage, slow corner for setup
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - TNS (ns)
     - Hold worst (ns)
     - Overflow
     - DRC
     - Utilization
     - Skew (ns)
     - Insertion (ns)
     - Runtime (s)
   * - placement, ideal clocks
     - +0.44
     - 0
     - 98 failing at the memory inputs
     - not run
     - not run
     - 47.3%
     - ideal
     - ideal
     - 193 from synthesis
   * - clock tree and repair
     - no violation
     - 0
     - +0.03
     - not run
     - not run
     - 50.2%
     - not reported
     - 2.389
     - 158
   * - global route and repair
     - +0.24
     - 0
     - no violation
     - 0
     - not run
     - 
     - 0.166
     - 2.290
     - 122
   * - detailed route and final report
     - +1.388
     - 0
     - -0.000 slow, +0.027 fast
     - 
     - 0
     - 49.8%
     - 0.175
     - 2.358
     - 749 and 73
   * - sign-off
     - +1.241
     - 0
     - +0.011 typical
     - 
     - 0
     - 49.8%
     - 0.182
     - 2.405
     - about 800

The hold figure of the routed layout at the slow corner is the memory's
0.914 ns hold time on ``u_tile_sram_0.u_macro/B_DIN[13]``, met to the
picosecond by the flow's extraction and by 12 ps at sign-off. Congestion
after global routing is 36% on Metal2, 37% on Metal3, 9% on Metal4 and 17%
on Metal5, with no overflow. The detailed router ended with no violation.

Failures, causes and fixes
--------------------------

The tree builder's own tree measured 0.395 ns of skew at global route. The
platform's average clock wire is four times as resistive as the trunk on
Metal4 and Metal5 at double width, so the long gated branches looked late
when the tree was balanced and early once routed, and the memory clocks,
hung on taps of the ungated trunk, delayed every ungated register. The hook
now estimates clock wires on Metal4 and gives the memories branches of
their own, and the skew fell to 0.166 ns at global route.

The first sign-off failed ``electrical`` with 0.643 ns of slew on
``u_tile_sram_0.u_macro/A_ADDR[8]`` against the macro's 0.5952 ns. A single
flop drove 230 um of wire, which the flow read at 0.590 ns. Global-route
repair now keeps 20% margin on slew and capacitance, and the worst memory
input reads 0.582 ns at sign-off.

The flow's antenna repair at global route placed a diode against a padded
flop, which stopped one run with ``DPL-0033``, and the router's repair placed
another against ``u_lane_1.a_addr[4]``. The repair now runs in
``post_grt.tcl`` with 30% margin, with the diodes padded and legalized, and
the rule report counts no padded cell without its padding.

The first sign-off also failed ``gatesim``, since the RTL's assertions fired
from a random start. The RTL was changed for that meanwhile, and this layout
was rebuilt on it from synthesis.

.. list-table:: First and final layout
   :header-rows: 1

   * - Figure
     - First
     - Final
   * - skew at global route, slow (ns)
     - 0.395
     - 0.166
   * - memory clock lead at global route, slow (ns)
     - 0.70 and 0.49
     - 0.58 and 0.41
   * - worst memory input slew at sign-off, slow (ns)
     - 0.643
     - 0.582
   * - padded cells against a diode
     - 1
     - 0
   * - trunk nets with Metal3 segments over 5 um
     - 50
     - 32
   * - sign-off setup and hold slack (ns)
     - +1.232 and +0.015
     - +1.241 and +0.011

Open and unchecked
------------------

The sign-off verdict is open on ``record`` alone, as the project has no
recorded figures yet. The rule report counts 32 trunk nets with Metal3
segments of 5 to 18 um at buffer pins, where the Metal4 supply straps leave
no track straight above the pin. The timing views take the flow's single
extraction, not the sign-off's maximum and minimum RC, and the abstract has
not yet been routed against at the top. Density was not checked, and hold
at the memory inputs has 11 ps to spare.

slice-route-2
-------------

The partition was built again from synthesis with three changes, and the
excerpts beside this file now come from this run.

Power grid. The grid of slice-route-1 carried VDD and VSS straps on Metal4,
1.6 um wide every 18.24 um, which the specification's grid layers do not
include. They are gone: each Metal1 rail reaches every TopMetal1 strap of
its net through a via stack, and the Metal5 straps stand only over the tile
SRAMs. pdngen leaves out every stack within two rows of an obstruction, so
the band obstructions are lifted while it runs. The hook after it takes out
the stacks whose Metal5 pads reach into a band and joins those rails to the
next rails of their net by Metal2 bridges under the same strap:

::

  [INFO FLW-0962] rail stacks taken out of the Metal5 bands: 7824 via shapes, Metal2 bridges: 671
  [INFO PSM-0040] All shapes on net VDD are connected.
  [INFO PSM-0040] All shapes on net VSS are connected.

Hold. The hold margin of the flow's repair went from 0.05 ns to 0.1 ns, and
the partition's inputs now hold with their data 0.25 ns ahead of the
registers' mean clock arrival (the specification's hold budget of the
partition ports). The fast timing view's hold constraint at ``rs_gnt`` fell
from 0.850 ns to 0.260 ns.

Trunk cells. Clock tree cells that overlapped a TopMetal1 strap's stack
column moved sideways before the last legalization (263 of 568).

The first attempt (its global route kept in the variant ``grid``) failed:

::

  Metal5          218125         35589           16.32%             1 /  0 / 28
  [ERROR GRT-0116] Global routing finished with congestion.

The overflow sat at the pin cluster on the east edge (x 1512 to 1519 um,
y 86 to 151 um). The same placement routed with no overflow when the trunk
rule was left off, and with overflow when the stacks near the bands were
removed as well, so the cause was the trunk nets leaving the clock pin
beside 134 signal pins packed into 195 um of edge. The pins now spread over
275 um (``SLICE_PIN_SPAN`` 280), and the global route had no overflow.

.. list-table:: slice-route-1 against slice-route-2, sign-off figures
   :header-rows: 1

   * - Figure
     - slice-route-1
     - slice-route-2
   * - Metal4 and Metal5 routing resources at global route
     - 231,526 and 194,775
     - 248,166 and 218,125
   * - Setup slack, slow (ns)
     - +1.241
     - +0.704
   * - Hold slack, fast (ns)
     - +0.011
     - +0.071
   * - Static IR drop (%)
     - not recorded
     - 0.149
   * - Cell area (um2), utilization
     - 399,756, 49.8%
     - 403,122, 50.05%
   * - Skew, slow (ns), flow's extraction
     - 0.175
     - 0.211
   * - Trunk nets off their layers (rule report)
     - 32 of 191
     - 37 of 187
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS (29 checks)

The trunk count did not fall with the Metal4 straps gone. A test on this
run's global routes detailed-routed the 187 trunk nets alone, with no other
net present, and still left 31 of them with a Metal2 or Metal3 segment over
5 um. The segments join trunk cells 5 to 13 um apart, such as a clock gate's
output and the root buffer beside it, where the router takes a direct
Metal3 wire rather than climbing to Metal4 and back. Neither the supply
straps nor competition from other nets causes them, and the rule report's
count stays open.

slice-route-3
-------------

slice-route-2's placement, tree and global route, routed in detail again,
with the repair stage as the last stage before the final report. The stage
runs in the density fill step (``flow/bp_slice/eco.tcl`` and
``flow/scripts/eco_repair.tcl``). It extracts the routed partition in a
session of its own, repairs slew and capacitance at 12% margin to the
Liberty limits, setup at no margin and hold at 0.05 ns, legalizes the new
and resized cells with every other cell held in place, and routes the
changed nets and the trunk nets again before the fill cells go back.

On its own extraction the partition needed no setup, hold, slew or
capacitance repair. The resizer found two fanout violations and buffered
them, and the router cleared the five changed nets and the 187 trunk nets
in four iterations:

::

  before the repair: setup 0.376 ns, hold 0.077 ns, slew violators 0, capacitance violators 0
  [INFO RSZ-0035] Found 2 fanout violations.
  [INFO RSZ-0038] Inserted 3 buffers in 2 nets.
  [INFO RSZ-0098] No setup violations found
  [INFO RSZ-0033] No hold violations found.
  trunk nets routed again: 187
  [INFO DRT-0199]   Number of violations = 352.
  [INFO DRT-0199]   Number of violations = 0.
  router violations: 0, antenna repair rounds: 0

The stage took 249 s at four threads. Two faults were found and fixed on
the way, each in a run of the stage that was stopped:

* With the extraction in the stage's own session, the detailed router then
  read wires to macro and port pins as non-orthogonal segments
  (``[ERROR DRT-1010] Unsupported non-orthogonal wire``), because the
  extractor reorders the wires that it reads. The extraction now runs in a
  session of its own (``flow/scripts/eco_extract.tcl``).
* The detailed router reads the wire of a routed net with a non-default
  rule back wrongly and writes it in pieces. The first complete run of the
  stage left 39 trunk nets open at sign-off's LVS (``clknet_4_14_0_clk_regs
  is in 3 pieces``); the wire of ``clknet_0_clk_regs`` fell from 7 segments
  and 104.4 um to 2 segments and 76.0 um. The stage now removes the trunk
  nets' wires and routes them again whenever it routes at all.

.. list-table:: slice-route-2 against slice-route-3, sign-off figures
   :header-rows: 1

   * - Figure
     - slice-route-2
     - slice-route-3
   * - Setup slack, slow (ns)
     - +0.704
     - +0.704
   * - Hold slack, fast (ns)
     - +0.071
     - +0.070
   * - Cell area (um2), utilization
     - 403,122, 50.05%
     - 403,143, 50.05%
   * - Placed cells
     - 25,067
     - 25,070
   * - Skew, slow (ns)
     - 0.222
     - 0.221
   * - Static IR drop (%)
     - 0.149
     - 0.149
   * - Power, sustained workload (mW)
     - 26.8
     - 26.8
   * - Trunk nets off their layers, by the rule report's criterion
     - 37 of 187 (rule report)
     - 62 of 187 (counted by the trunk trial script, rule report not run)
   * - Sign-off
     - SIGNOFF PASS (29 checks)
     - SIGNOFF PASS (30 checks, ``record`` compared with slice-route-2)

Clock trunk on its layers, fourth attempt
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The detailed router prices a wire outside its guides at only twice its
length, so with every layer open it joins trunk cells 5 to 20 um apart by a
direct Metal2 or Metal3 wire, whatever the trunk's guides say. These
scripted trials on slice-route-2's and slice-route-3's databases, run
outside the flow, tried to keep the router off those layers for the trunk
nets. None is in the flow.

.. list-table:: Trunk trials slice-trunk-1 to slice-trunk-6, in this order
   :header-rows: 1

   * - Trial
     - Result
   * - Trunk nets alone (every other net's guides removed), Metal4 and
       Metal5 as the only routing layers, on the global route
     - 0 of 187 off their layers, no router violation, 73 s
   * - The same, then every net in the same session with every layer open
     - Stopped: 29,000 violations at 30% of the first iteration after 14
       minutes. The router keeps the layer range of its first run in a
       session, so the second run was still confined to Metal4 and Metal5.
   * - The same, with the second run in a session of its own
     - 0 violations in 518 s, but 39 of 187 trunk nets off their layers
       again (up to 41.8 um), since the repair iterations rip up trunk nets
       and route them with every layer open
   * - The nets off their layers (62 after slice-route-3's stage had routed every trunk net again) routed again on
       Metal4 and Metal5 alone, in a session of its own, in the three
       iterations that keep every other wire in place
     - 0 off their layers, 56 violations left
   * - The same with a fourth iteration
     - The router broke its own connectivity on 6 trunk nets
       (``[ERROR DRT-0206] checkConnectivity error``)
   * - An open pass on the result of the three iterations, in a session of
       its own
     - The router read the restricted wires back with 154 violations and
       stopped with DRT-0206

The count therefore stays open. A fix needs either a wire of the router's
own that it can read back, or trunk wires drawn by script and held as
fixed shapes while the rest is routed.

slice-route-4
-------------

The repair stage in its final form, which leaves a level unchanged unless
its own extraction misses a sign-off limit (engine-route-10 in
``bp_engine_route/record.rst`` gives the reason). The partition misses none:

::

  before the repair: setup 0.376 ns, hold 0.077 ns, slew violators 0, capacitance violators 0
  no sign-off limit missed on the extraction, so the routed level goes on unchanged

Its whole sign-off run gives SIGNOFF PASS at 30 checks with slice-route-2's
figures (setup +0.704 ns, hold +0.071 ns, 403,122 um2 and 25,067 cells,
26.8 mW, IR drop 0.149%, skew 0.222 ns), since its routes are slice-route-2's.
The excerpts and the picture beside this file come from slice-route-4.

slice-route-5
-------------

The partition rebuilt from synthesis in an empty build folder, with the
clock trunk routed apart at global route and held as special wiring through
detailed routing (commit ``ce327c0``). Everything before global routing is
as in slice-route-4; the trunk pass added one antenna diode, and the flow's
antenna loop two more on other nets.

Clock trunk routed apart and held, fifth attempt
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fourth attempt ended with the remark that a fix needs trunk wires that
the router keeps while it routes the rest. ``flow/scripts/trunk_route.tcl``
does that in three steps, in the flow of both levels and in the repair
stage:

1. At the end of global routing (``flow/bp_slice/post_grt.tcl``, and
   ``flow/bp_engine/post_route.tcl`` at the top) the database is written
   out and a session of its own (``flow/scripts/trunk_route_run.tcl``)
   routes the trunk nets alone: every other net's guides set aside, Metal4
   and Metal5 the only routing layers, so that the router reaches each trunk
   pin by a via stack. Where a trunk pin then breaks an antenna limit, the
   script places an ``sg13g2_antennanp`` beside it (``trunk_diode_N``) with
   every other cell held in place, and routes the net again. The wires come
   back into the global routing session op for op, with the diodes, and
   that session stops (FLW-981) if a trunk net is still off its layers.
2. Before detailed routing (``pre_detail_route.tcl``) the trunk wires are
   saved to a file and turned into special wiring at their real widths. The
   detailed router keeps special wiring where it is, so its first pass, its
   repair iterations and the flow's antenna loop route every other net
   around the trunk with every layer open.
3. After detailed routing (``post_detail_route.tcl``) the special wiring is
   removed and the saved wires are written back as the nets' own routed
   wires, with the trunk rule's widths. The repair stage holds and releases
   the trunk the same way around its own detailed routing.

The pass must run in a session of its own: the global routing session has
run the router's pin access with every layer open, and the router keeps the
layer range of its first call in a session. In that session the same pass
left 31 of 187 trunk nets off their layers. A net held as special wiring
gives up its guides (the router stops on a special net's guide, DRT-0218)
and its pins' preferred access points (the router's writer crashed on a
stale one). The pass finds trunk nets by their rule. The repair stage's
session, which finds them again by their loads, logs 186 trunk nets,
because the trunk diode counts there as a load that takes no clock on; the
net keeps its rule, is held with the others and is counted by the rule
report.

Trials outside the flow, on slice-route-4's global route and on
engine-route-11's, before the scripts went into the flow:

.. list-table:: Trunk routed apart and held, trials
   :header-rows: 1

   * - Level
     - Pass on Metal4 and Metal5 alone
     - Detailed route of the rest, trunk held
     - After the wires are released
   * - bp_slice
     - 0 of 187 off their layers, 0 violations, 1 diode
       (``clkbalance_10/A`` on ``clknet_4_14_0_clk_regs``, cumulative
       ratio 213 against 200), 153 s at 4 threads
     - 0 violations, 364 s at 4 threads (199 s at 8)
     - 0 of 187 off their layers, every net routed, 2 antenna violations
       on other nets (the flow's antenna loop repairs those)
   * - bp_engine
     - 0 of 529 off their layers, 0 violations, 1 diode, 175 s at 8
       threads
     - 0 violations, 210 s at 8 threads (587 s without the trunk held)
     - 0 of 529 off their layers, 8 antenna violations on other nets

In slice-route-5 itself the lines of the flow's logs read:

::

  trunk antenna check, round 1: 1 pins over a limit
  trunk antenna check, round 2: 0 pins over a limit
  trunk nets after routing alone on Metal4-Metal5: 0 of 187 off their layers (longest 0.00 um), 0 unrouted
  trunk nets routed alone: 187, router violations 0, diodes 1
  trunk nets routed apart, with 1 diodes: 187
  trunk nets held as special wiring: 187
  [INFO DRT-0199]   Number of violations = 0.
  [INFO GRT-0015] Inserted 2 diodes.
  [INFO DRT-0199]   Number of violations = 0.
  trunk nets released from special wiring: 187
  trunk nets after routing, after the hold: 0 of 187 off their layers (longest 0.00 um), 0 unrouted
  before the repair: setup 0.375 ns, hold 0.068 ns, slew violators 0, capacitance violators 0
  no sign-off limit missed on the extraction, so the routed level goes on unchanged

and the rule report (``make rules-slice``):

::

  0 of 187 trunk nets at fault
  signal and clock wires on reserved tracks    0
  supply wires in reserved bands               0
  trunk nets off their layers or width         0
  padded cells without their padding           0
  rule report: PASS

Global routing with the trunk pass took 10.2 minutes and detailed routing
24.4 minutes at four threads.

.. list-table:: slice-route-4 against slice-route-5, sign-off figures
   :header-rows: 1

   * - Figure
     - slice-route-4
     - slice-route-5
   * - Setup slack, slow (ns)
     - +0.704
     - +0.697
   * - Hold slack, fast (ns)
     - +0.071
     - +0.051 (``shift``; +0.068 in ``func``)
   * - Cell area (um2), utilization
     - 403,122, 50.05%
     - 403,127, 50.05%
   * - Placed cells
     - 25,067
     - 25,068
   * - Skew, slow (ns)
     - 0.222
     - 0.215
   * - Static IR drop (%)
     - 0.149
     - 0.149
   * - Power, sustained workload (mW)
     - 26.8
     - 26.8
   * - Trunk nets off their layers (rule report)
     - 37 of 187
     - 0 of 187
   * - Sign-off
     - SIGNOFF PASS (30 checks)
     - SIGNOFF PASS (30 checks)

slice-route-6
-------------

The partition rebuilt from synthesis for the hand-off corrections of
release 1.1 (commits ``5c22d5c`` and ``c327763``):

* Every cell in the south and north rows of slice-route-5 had its supply
  rail 0.22 um outside the outline, and the TopMetal1 supply pins reached
  0.22 to 0.63 um past it, over the rails' via stacks. The outline report
  now checks every pin, supply wire and cell pin shape against the outline,
  and failed slice-route-5 on 540 shapes. The core now leaves half a row at
  the south and north edges. The floorplan snaps the core to whole rows
  from the origin and laid 241 rows, so the floorplan hook lays the 242
  rows and the core again from the margin. The TopMetal1 straps and the
  supply pins are taken exactly to the south and north edges.
* The inputs' hold budget is the top's skew share in the specification,
  0.35 ns, where it had been 0.25 ns.

::

  [INFO IFP-0001] Added 241 rows of 3192 site CoreSite.
  242 rows from y 1.89 um
  [INFO FLW-0953] TopMetal1 straps taken to the outline: 41
  [INFO RSZ-0032] Inserted 148 hold buffers.      (clock tree stage, 48 in slice-route-5)
  before the repair: setup 0.291 ns, hold 0.082 ns, slew violators 0, capacitance violators 0
  no sign-off limit or hold margin missed on the extraction, so the routed level goes on unchanged
  PASS  every pin, supply wire and cell inside the outline
  PASS  utilization 50.41% against 50%, within 45% to 50.5%
  PASS  every pin and obstruction shape inside the outline

The core is 0.41% smaller, and the hold buffers of the wider budget add
about 2,100 um2, so utilization rises from 50.05% to 50.41%, within the
own check's 50.5%. The detailed router ended with no violation.

Sign-off's setup slack fell from +0.697 ns to +0.501 ns, and the routed
wire length from 1,103,600 um to 1,076,900 um, both further from the
recorded figures than the record check allows, so the first whole sign-off run of
slice-route-6 failed only ``record``. The figures were recorded again from
this run:

::

  FAIL  record       13 of 15 items passed, 0 s
          fail setup_slack_ns: 0.50106, recorded as 0.70372 (within 0.174)
          fail wire_length_um: 1.0769e+06, recorded as 1.1036e+06 (within 2.21e+04)

The cell rows at the west and east ends still draw NWell 0.24 um and pSD
0.07 um past the outline, as the kit's cells draw them; only pins, supply
wiring and cell pin shapes are held inside it.

The recorded run gives SIGNOFF PASS at 29 checks, with ``record`` not
applicable while it records. The release run of the same database judges
it too.

.. list-table:: slice-route-5 against slice-route-6, sign-off and own checks
   :header-rows: 1

   * - Figure
     - slice-route-5
     - slice-route-6
   * - Setup slack, slow (ns)
     - +0.697
     - +0.501
   * - Hold slack, fast (ns)
     - +0.051
     - +0.082
   * - Cell area (um2), utilization
     - 403,127, 50.05%
     - 405,286, 50.41%
   * - Placed cells
     - 25,068
     - 25,129
   * - Rows of cells
     - 243
     - 242
   * - Shapes across the outline (outline report)
     - 540
     - 0
   * - Skew slow / typical / fast (ns)
     - 0.215 / 0.146 / 0.107
     - 0.176 / 0.118 / 0.089
   * - Static IR drop (%)
     - 0.149
     - 0.137
   * - Power, sustained workload (mW)
     - 26.8
     - 27.0
   * - Trunk nets off their layers (rule report)
     - 0 of 187
     - 0 of 188

slice-route-7
-------------

The partition was built again from an empty build folder with the scripts
of slice-route-6, for the engineering change of release 1.2, whose RTL
changes are all at the top. None of the partition's RTL or flow settings
changed. Every excerpt in this folder and the layout
picture came out byte for byte as slice-route-6 wrote them, so the
partition's layout is slice-route-6's.

Two things changed in how it is judged. The shift-mode constraints now give
the functional inputs the top's 0.35 ns skew share as their hold budget, as
the functional mode does (0.25 ns before). The whole sign-off run passes
with it at 30 checks. The closest check in shift mode is the removal of
``rst_n`` through the test-mode bypass at the fast corner:

::

  removal/shift/fast_1p32V_m40C 0.1125 ns (at least 0), rst_n to u_fetch.slot[1]$_DFFE_PN0P_/RESET_B
  hold/shift/fast_1p32V_m40C 0.082099 ns (at least 0), u_window.g_half[0].even_pick[31]$_DFF_P_/Q to u_window...
  SIGNOFF PASS bp_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults

The rule report now counts any Metal1 to Metal3 shape of a trunk net that
reaches beyond a via's landing, without the 5 um allowance of earlier runs.
The trunk route of this partition leaves only via landings and their
minimum-area patches below Metal4 (734 patches each on Metal2 and Metal3,
the longest 0.57 um, and no wire), so the count stays at 0 of 188. ``make
rules-bad-trunk`` adds a 1.2 um Metal3 wire to the trunk net ``clk`` at one
of its landings, and the report names it, 0.680 um beyond the landing.
