bp_engine, routed layouts
=========================

The top was routed from synthesis to GDS with ``make -f flow/engine.mk
engine-finish`` against the routed partition's abstract, timing views and
GDS, nine times in all, and the repair stage on the routed database was
tried five times. The excerpts beside this file come from ``make -f
flow/engine.mk engine-route-report`` on the database of engine-route-9, with
the flow's own extraction. Sign-off figures come from the sign-off
command's extraction, at 1.12 times the nominal capacitance for the slow
corner.

engine-route-1
--------------

The first routed top (partition clock pins aimed at 2.8 ns) reached GDS,
and its whole sign-off run failed on 12 checks. Seven of them could not run
at all, because the tree scripts named a buffer and a net alike:

::

  ERROR: Cannot add cell `\clk_pad5879' because a signal with the same name was already created

The same clash left 139 tree nets without parasitics in sign-off's timing.
The latest top register was clocked at 5.26 ns at the slow corner, over the
5.1 ns insertion delay limit, and 525 of 541 trunk nets had no trunk rule.
Setup missed by 0.963 ns on ``row_data[63]``, whose only cells over 1.5 mm
of channel were a hold delay cell and an input buffer, and on the AXI read
path, where delay cells for hold sat in series with a 194 fF net.

Fixes for the next run: buffers and nets named apart (``clk_pad`` and
``clk_pad_net``), clock nets over a fanout of 8 split, the trunk rule on
every net from the clock pin to the tree roots, slew and capacitance repair
at global route, and the partition clock pins aimed at 2.0 ns.

engine-route-2
--------------

With those fixes every check that could run earlier now ran. The flat
insertion delay fell to 4.40 ns, the partition pins arrived at 2.02 ns and
the top's registers spread over 0.301 ns. Sign-off (all checks but drc, lvs,
mutants, bench and coverage) passed 20 and failed on:

::

  fail slew/func/slow_1p08V_125C: 35 pins over; worst u_discards_counter/value[3]$_SDFFE_PN0P_/D 5.448 ns (at most 2.507)
  fail capacitance/func/slow_1p08V_125C: 39 pins over; worst output3827/X 491.7 fF (at most 300)
  fail setup/func/slow_1p08V_125C: -0.82217 ns (at least 0), row_data[61] to u_row_skid/in_data[61]$_DFF_P_/D

The repair at global route had seen none of these. A least-squares fit of
the extracted capacitance over the routed nets' length per layer gave
0.14, 0.17, 0.15 and 0.20 fF/um on Metal2 to Metal5, where the platform's
estimate uses 0.17, 0.18, 0.17 and 0.086. The buses in the channels between
the partitions run on Metal5, so their estimate was 2.4 times too small
(``vox_data[27]``: 0.136 pF estimated, 0.405 pF extracted). The AXI slave's
ignored address, data and strobe bits and its constant response bit were
unlisted, which failed ``structure``.

Fixes for the next run: Metal5 estimated at 0.20 fF/um at global route,
repair with 15% capacitance and 20% slew margin, a hold margin of 0.1 ns,
and the AXI bits listed under ``[[allow]]`` with their reasons.

engine-route-3
--------------

This is the routed top of the release. The flow's own estimate after the
last antenna repair read -1.56 ns, but the extraction met setup. Sign-off
figures are in ``../bp_engine_signoff/summary.txt``.

.. list-table:: Sign-off figures of the routed top
   :header-rows: 1

   * - Figure
     - engine-route-1
     - engine-route-2
     - engine-route-3
   * - Setup slack, slow (ns)
     - -0.963
     - -0.822
     - +0.140
   * - Hold slack, fast (ns)
     - +0.004
     - -0.051
     - -0.003
   * - Slew misses, slow (pins)
     - 63
     - 35
     - 10
   * - Capacitance misses, slow (pins)
     - 67
     - 39
     - 4
   * - Clock pin slew, typical (ps)
     - 157
     - 202
     - 316
   * - Router violations
     - 0
     - 0
     - 0

What is left is on wires the flow's repair did not see again after the
antenna repair rerouted them. The AXI read mux is split across row-store
bank 3 (its decode near the south ports, its last gates in the strip above
the bank), so ``_15264_`` drives 312 fF round the bank. ``scan_in[0]`` runs
1.7 mm from the south edge to partition 0 through one input buffer (462 fF,
judged in shift mode only), because the flow's constraints hold the chain
inputs' path constant and the resizer leaves such nets alone. Two
``s_axi_rdata`` registers sit far from their leaf buffer, and their clock
slew is 316 ps at the typical corner. One ``row_data`` input misses hold by
3 ps at the fast corner.

engine-eco-1 to engine-eco-3
----------------------------

``flow/bp_engine/eco.tcl`` (``make -f flow/engine.mk engine-eco``) repairs
the routed top on its own extraction under the flow variant ``eco``. The
first try fixed the clock slew and most electrical misses, but left 78
clock nets open at their Metal1 pins, because the detailed router took the
session's clock layer range (Metal4 to Metal5) for their pin access too.
The second try, without that range and with tighter limits (250 fF,
2.0 ns), buffered 130 nets, and its incremental global route then stopped:

::

  [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The third try kept the global route stage's settings until the global
routes existed and stopped the same way, so the congestion comes with the
213 rerouted nets rather than with the layer settings. Its cause was not
found. The repair stage is therefore not on the sign-off path, and the
release signs off engine-route-3 as routed.

engine-eco-4
------------

The congestion report of the third try, written with ``-allow_congestion
-congestion_iterations 5`` in a copy of the stage, showed the overflow on
Metal3 along the ``row_data`` bus, where the repair had put its buffers:

::

  Layer   Resource  Demand  Usage   Max H / Max V / Total Overflow
  Metal2    51520    3916   7.60%    1 /  4 /  932
  Metal3   103884   13686  13.17%    8 /  1 / 5881
  Metal5   146948    4752   3.23%    6 /  1 /  195

The stage destroyed the wires of every net that it had changed
(``odb::dbWire_destroy``) before ``global_route -end_incremental``. After
``-start_incremental`` on a routed database, the global router counts every
wire as a blockage and gives a wire's tracks back only when it rips the net
up itself, so each rerouted net had to fit beside its own old wire. The
same edits without that loop rerouted 206 nets in one second with no
overflow, and the free Metal3 rose from 103,884 to 111,477. A change of
five buffers with the loop rerouted cleanly too, and zeroing every layer
adjustment left the overflow, so the layer settings were not the cause.

The stage, now level-generic in ``flow/scripts/eco_repair.tcl``, leaves the
rip-up to the router, routes in detail with the signal layer range (which
avoids the 78 open clock pins of the first try), keeps the trunk range for
the global router and the antenna repair, and moves a buffer placed inside
a macro just outside it. On a copy of engine-route-3, at four threads:

.. list-table::
   :header-rows: 1

   * - Figure
     - engine-route-3
     - after the stage
   * - Setup WNS, func slow (ns)
     - +0.290
     - -0.262 (TNS -0.758)
   * - Hold WNS, func fast (ns)
     - +0.010
     - -0.046
   * - Slew, capacitance, fanout pins over, slow
     - 10, 1, 2
     - 2, 0, 1
   * - Router violations, open nets, antenna violations
     - 0, 0, 0
     - 0, 0, 0
   * - Runtime
     - stopped after 25 minutes
     - 620 s, then 58 s of final report

The figures are the top's route report on the flow's extraction. The stage
now runs to a clean database, but its hold cell at a ``row_data`` port
(``hold7111``, ``sg13g2_dlygate4sd3_1``) drives 0.20 pF across the channel
with a 1.28 ns slew, which costs setup, and its clock buffer for slew at a
partition's clock pin adds latency there, which costs hold. Its step that
buffers a still-failing driver halfway to its loads found no driver in any
try, because it parses the violator report wrongly. It stays off the
sign-off path and is not run on the partition.

engine-trial-1 to engine-trial-3
--------------------------------

Three trials, run to global route in the flow variant ``trial`` against the
partition's views of slice-route-1, placed the streams' registers and the
AXI slave for the findings on the stream entry registers and on the AXI
read mux.

A placement region (``odb::dbRegion_create`` with a group of the AXI
slave's registers, status counters and the read mux's gates, found through
the registers' data inputs) stopped the global placer at once, and an empty
region alone did the same:

::

  [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).
  [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being -nan.

The AXI slave's 174 registers are therefore placed and fixed in the south
strip below row-store bank 3 before global placement, one column per bit,
and the placer puts the read mux among them.

engine-trial-1 placed the row stream's input and ready registers (68) at
the die's west edge and the voxel stream's output registers and those that
``vox_ready`` reaches (69) at the east edge, at the outer mouths of the
channels. After 82 of the global router's extra iterations it still
reported 12,959 congested cells, over the whole east channel and at the
west mouth. The voxel skid buffer's other registers stayed in the centre,
so both its input and its stored words crossed the channel. engine-trial-2
placed the whole voxel skid buffer (134 registers) at the east edge and
still left 4,239 congested cells at iteration 25, around both mouths. A
channel 34 um (nine rows) high has about 18 vertical tracks per cell of
the global router between its rows, too few for the pin access of a dense
block of registers. engine-trial-3 kept the registers where the channels
open into the centre column, as before, with the AXI strip and the new
power grid, and routed with no overflow:

::

  Metal4          221573         53758           24.26%             0 /  0 /  0
  Metal5          212889         50857           23.89%             0 /  0 /  0
  Total           677978        216428           31.92%             0 /  0 /  0

The stream registers therefore stay at the centre column's edges, 1.5 mm
from the stream ports, and the row stream's pin-to-register time is
measured against the specification's 2.8 ns instead.

engine-route-4
--------------

The top was built from synthesis against the views of slice-route-2, with
the grid of the specification (no Metal4 straps, rail stacks and bridges as
in the partition, Metal5 straps only over the row-store banks), the AXI
slave's registers in the south strip, the trunk cells moved clear of the
stack columns, and ``scan_in`` free of case analysis in the functional
mode. Its first global route stage stopped on one diode of the stock antenna
repair, placed against a padded register; the diodes are now padded in that
stage, and the stage ran again. The whole sign-off run of this database:

::

  FAIL  slack        41 of 43 items passed
        fail setup/func/slow_1p08V_125C: -0.046794 ns (at least 0), vox_ready to u_vox_skid/vox_data[37]$_SDFFE_PN0P_/D; 4 of 5989 endpoints miss
  FAIL  electrical   19 of 21 items passed
        fail pending/slew/*/slow_1p08V_125C: nothing fails under the pending row ...: remove the row
        fail pending/capacitance/*: nothing fails under the pending row ...: remove the row
  FAIL  clocks       16 of 17 items passed
        fail pending/slew/*/typ_1p20V_25C: nothing fails under the pending row ...: remove the row
  PASS  drc          3 of 3 items passed
  PASS  lvs          11 of 11 items passed

The slew, capacitance and clock slew misses of engine-route-3 are gone: the
read mux no longer goes round bank 3, the chain inputs are repaired in both
modes, and the AXI registers sit beside their leaf buffers. Hold met at
+0.003 ns, and flat hold met at every corner and mode (+0.033 ns at the fast
corner), with the partition's input hold budget. ``vox_ready`` arrives on a
432 fF wire to an input buffer near its loads, 1.5 mm from the pin, and
fans out through ``sg13g2_buf_1`` cells: the flow's extraction read the path
at +0.19 ns and sign-off, at 1.12 times that capacitance, at -0.047 ns. The
top's own registers spread 0.460 ns at the slow corner (0.292 ns in
engine-route-3): the AXI slave's gated branch, now compact, arrived 0.22 ns
ahead of the registers' mean, since the tree is balanced on placement
estimates only.

Fixes for the next run: setup repair with a margin of 0.2 ns, and the tree
balanced again on the global routes. A first try with those fixes
(engine-route-5) stopped at the fill stage on two diodes of the antenna
repair after detailed routing, which had landed on supply vias of rail
bridges:

::

  [WARNING DPL-0010] Blocked layers check failed (2).
   ANTENNA_172
   ANTENNA_184

Such diodes are now legalized and their nets routed again after the
antenna repair.

engine-route-6
--------------

With the setup margin, the tree balanced again at global route, and the
diodes legalized after the antenna repair, setup met at sign-off, but the
run was worse on four counts and is not kept:

::

  fail hold/func/fast_1p32V_m40C: -0.038781 ns (at least 0), row_data[2] to u_row_skid/in_data[2]$_DFF_P_/D; 4 of 5989 endpoints miss
  fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_bank_sram_0/u_macro/B_DOUT[24] 65.75 fF (at most 64)
  fail opens: 1 of 18585 signal nets open: _06843_ (ANTENNA_184/A on Metal1 at 2154.265 723.855 um does not reach _12380_/B)

The second balancing, on global-route estimates, added 81 cells and moved
the latest registers from 4.53 ns to 4.80 ns, so the top's own spread stayed
at 0.455 ns while the row skid buffer's input registers, now later, missed
hold from ``row_data``. The incremental detailed route after the diode
moved did not reroute the diode's net, which left it open. The next run
drops the second balancing and destroys the wires of every cell that the
legalizer moves before routing them again.

engine-route-7
--------------

The top of engine-route-6 without the second balancing, with every cell
that the legalizer moves after the antenna repair routed again. Its whole
sign-off run passed 27 checks and stayed open on two:

::

  fail hold/func/fast_1p32V_m40C: -0.0044 ns, u_bank_arb_1/read_addr[0] to u_bank_sram_1/u_macro/B_ADDR[0]
  fail slew/*/slow_1p08V_125C: 29 pins over 2.507 ns, worst 2.575 ns at antenna_265/A (the test_mode net)

Setup met with +0.064 ns. The own checks found the rule report at 126 of
545 trunk nets, the top's own registers spread over 0.440 ns at the slow
corner, flat hold at -0.004 ns on the same path, and the abstract with 8
Metal1 shapes of each supply in its TopMetal1 pins.

engine-route-8
--------------

Three causes were read from engine-route-7 and fixed together.

* Hold at the row-store address. The repair at global route ended with the
  worst hold slack at +0.101 ns against its 0.1 ns margin. The database
  that the stage wrote, after one more global route and the antenna diodes,
  read the path at -0.066 ns on its global-route estimate (with one corner
  loaded and with both), -0.016 ns on the flow's extraction and -0.0044 ns
  at sign-off. The macro's hold time follows the slew at its ``B_CLK`` pin,
  0.201 ns on the estimate and 0.129 ns extracted (library hold time
  0.467 ns against 0.411 ns). The hold margin of the repair is now 0.15 ns.
* The ``test_mode`` slew. The flow's constraints hold ``test_mode`` at 0,
  which hides its net from the electrical repair, so the repair at global
  route now lifts that case analysis for its slew and capacitance repair
  alone and sets it again for the timing repair.
* The abstract's supply pins. The cleanup after the grid builds each
  supply's pin again from its TopMetal1 boxes alone, as the partition does.

The flow's route report on the extraction: setup +0.406 ns (func, slow),
hold +0.016 ns (func, fast), and no router violation. Its sign-off run was
stopped in ``drc`` to start the next run; up to there the slack and
electrical checks failed only on the two pending rows above, under which
nothing failed any more. The read-back of the abstract found the Metal1
shapes gone, but 8 TopMetal1 shapes of VSS off the strap tracks in the pin:

::

  FAIL  TopMetal1 straps (VDD 95, VSS 100) on the partitions' strap tracks, pitch 72.96 um, off: VSS at 1560.06 97.65 1562.26 333.27, ...

These are short straps, 235.62 um long, that pdngen adds beside the four
row-store macros at x 1560.06 and 2305.62 um. The same shapes were in the
abstract of engine-route-7, whose read-back failed on them too. The
top's skew was 0.486 ns at the slow corner (4.074 to 4.560 ns).

The clock paths of three registers, read on this database with the
extraction and with the placement estimate that the tree's balancing uses:

.. list-table::
   :header-rows: 1

   * - Register clock pin (late arrival, slow)
     - Extracted (ns)
     - Placement estimate (ns)
     - Estimate with Metal4 clock wires (ns)
   * - ``u_xbar/bank_data[119]``
     - 4.333
     - 4.366
     - 4.339
   * - ``u_merge/beat_data[199]``
     - 4.101
     - 4.274
     - 4.210
   * - ``u_axi_regs/s_axi_rdata[5]``
     - 3.871
     - 4.208
     - 4.059

The AXI branch loses most of its 0.337 ns in two ``sg13g2_buf_1``
balancing cells that drive long nets (0.072 and 0.099 ns) and in the AXI
slave's read gate: the platform's clock wire has about four times Metal4's
resistance, while every net that passes the clock on is routed on Metal4
and Metal5 under the trunk rule.

engine-eco-5
------------

The repair stage, with its halfway buffering reading the load pins that the
violator report names, a slew and capacitance repair after its hold repair,
and no buffer of its own at a macro's or partition's clock pin, ran on a
copy of engine-route-8 at four threads. On the stage's own extraction it
found no setup miss, and its 12 hold endpoints stood at +0.054 ns, above its
0.05 ns margin, so it inserted no hold cell. Its tighter session limits
(0.25 pF and 2.0 ns) found 111 capacitance violations and inserted 62
buffers, then 10 more after the hold step. The detailed route of the changed
nets went from 525 violations to 8 and stayed at 8 through 16 iterations on
its stubborn tiles; the stage was stopped after 38 minutes and is not kept.

engine-route-9
--------------

engine-route-8 with two more fixes:

* The supply pins take only the TopMetal1 boxes on the partitions' strap
  tracks. The 8 short straps beside the row-store macros stay wires of the
  grid, and the abstract keeps them as TopMetal1 obstructions.
* The tree is balanced with every clock wire estimated as Metal4
  (``set_wire_rc -clock -layer Metal4`` in the tree stage), the layer that
  the trunk rule routes the nets that pass the clock on.

The edit of the tree stage reached engine-route-9 because the file changed
while the run was still placing; a second run of the same scripts at four
threads in another folder gave the same clock figures at all three corners.
The whole sign-off run passes every check but ``record``, which compares
with the figures of engine-route-7 (cell area 357,830 um2 against 343,480);
a run with ``--record`` then wrote this run's figures. Figures at sign-off
and from the own checks on the sign-off's extraction:

.. list-table::
   :header-rows: 1

   * - Figure
     - engine-route-7
     - engine-route-9
   * - Setup WNS, slow (ns)
     - +0.064
     - +0.163
   * - Hold WNS, fast (ns)
     - -0.004
     - +0.022
   * - Slew pins over the limit
     - 29
     - 0
   * - Top's registers, skew slow / typical / fast (ns)
     - 0.440 / 0.265 / 0.214
     - 0.312 / 0.200 / 0.159
   * - Flat skew and insertion delay, slow (ns)
     - 0.440, 4.576
     - 0.324, 4.649
   * - Trunk nets at fault in the rule report
     - 126 of 545
     - 127 of 529
   * - Cell area (um2)
     - 343,480
     - 357,830
   * - Abstract read-back
     - 3 failures
     - pass

The top's registers now spread 0.312 ns at the slow corner: the AXI slave's
registers arrive 4.245 to 4.314 ns and the others 4.307 to 4.559 ns from
the clock pin (flow's extraction). The specification's split of the 0.6 ns
is now 0.25 ns inside a partition and 0.35 ns at the top, which both routed
levels meet (the partition at 0.222 ns).

engine-route-10
---------------

engine-route-9's scripts against slice-route-3, with the repair stage as
the top's last stage before the final report (the density fill step,
``flow/bp_engine/eco.tcl``), in the form that slice-route-3 ran. It replaces
the separate ``eco`` flow variant of engine-eco-1 to engine-eco-5. On its own
extraction the top needed no setup, slew or capacitance repair; the resizer
added 2 buffers for two fanout and one capacitance miss at the stage's 12%
margin, and hold repair at its 0.05 ns margin found 9 endpoints below it and
inserted nothing. The router then cleared the changed nets and the 529 trunk
nets, which the stage routes again whenever it routes, and one round of
antenna repair (3 diodes):

::

  before the repair: setup 0.302 ns, hold 0.004 ns, slew violators 0, capacitance violators 0
  [INFO RSZ-0038] Inserted 2 buffers in 3 nets.
  [INFO RSZ-0046] Found 9 endpoints with hold violations.
  cells added or resized by the repair: 4
  trunk nets routed again: 529
  [INFO DRT-0199]   Number of violations = 1630.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO GRT-0015] Inserted 3 diodes.
  router violations: 0, antenna repair rounds: 1

The stage took 389 s at eight threads. The whole sign-off run was stopped
after its first 28 checks, because ``slack`` had failed:

::

  FAIL  slack        40 of 42 items passed, 83 s
        fail hold/func/fast_1p32V_m40C: -0.01454 ns (at least 0), row_data[23] to u_row_skid/in_data[23]$_DFF_P_/D

The new trunk wires moved the row skid buffer's clock arrival, and the
stage's hold repair had run before them. engine-route-9, the same top
without the stage, holds that path at +0.022 ns. The stage now leaves a
level unchanged unless its own extraction misses a sign-off limit (setup or
hold below 0, a slew or capacitance over the Liberty limit), and repairs
at its margins only then.

engine-route-11
---------------

engine-route-9's scripts against slice-route-4, with the repair stage in its
final form. On its own extraction the top misses no sign-off limit, so the
stage passed it on unchanged in 18 s:

::

  before the repair: setup 0.392 ns, hold 0.033 ns, slew violators 0, capacitance violators 0
  no sign-off limit missed on the extraction, so the routed level goes on unchanged

Every stage database has engine-route-9's digest (``runtime.txt``), and the
whole sign-off run gives SIGNOFF PASS at 31 checks, ``record`` among them,
with engine-route-9's figures: setup +0.163 ns, hold +0.022 ns, 357,829 um2,
121.4 mW, IR drop 0.120%. The excerpts, pictures and own checks in this
folder come from engine-route-11 and slice-route-4.

engine-route-12
---------------

The top rebuilt from synthesis in an empty build folder against the views of
slice-route-5, with the clock trunk routed apart at global route and held as
special wiring through detailed routing, as in the partition
(``bp_slice_route/record.rst``, slice-route-5, gives the method and the
trials). The top's tree has 596 trunk nets, against 529 in engine-route-11;
the difference was not traced. The trunk pass routed all 596 on Metal4 and
Metal5 with no router violation and placed 4 diodes:

::

  trunk antenna check, round 1: 4 pins over a limit
  trunk antenna check, round 2: 0 pins over a limit
  trunk nets after routing alone on Metal4-Metal5: 0 of 596 off their layers (longest 0.00 um), 0 unrouted
  trunk nets routed alone: 596, router violations 0, diodes 4

The first detailed route stage then stopped in its own hook, which legalizes
antenna diodes after the flow's antenna loop:

::

  [WARNING DPL-0010] Blocked layers check failed (1242).
  [ERROR DPL-0033] detailed placement checks failed.
  Error: detail_route.tcl, 73 DPL-0033

With the trunk held as special wiring, the legalizer's check of blocked
layers fails every cell under the trunk's via stacks. The hook now puts
the trunk's own wires back first, checks the placement then, and holds the
trunk again for the reroute after a legalization. Run again, the stage
found one diode of the antenna loop on a blocked site, as in engine-route-5,
moved it and routed its nets again:

::

  [INFO DRT-0199]   Number of violations = 0.
  [INFO GRT-0015] Inserted 8 diodes.
  [INFO DRT-0199]   Number of violations = 0.
  trunk nets released from special wiring: 596
  trunk nets after routing, after the hold: 0 of 596 off their layers (longest 0.00 um), 0 unrouted
  [WARNING DPL-0010] Blocked layers check failed (1).
  placement after the antenna repair: DPL-0033
  cells moved by the legalizer: 1, their nets routed again
  [INFO DRT-0199]   Number of violations = 0.
  trunk nets after routing, after the hold: 0 of 596 off their layers (longest 0.00 um), 0 unrouted

Detailed routing took 12.0 minutes at eight threads. The repair stage read
its own extraction at setup +0.176 ns and hold +0.006 ns and left the top
unchanged. The rule report passed (0 of 596 trunk nets at fault), but the
whole sign-off run failed on setup:

::

  FAIL  slack        41 of 42 items passed, 162 s
        fail setup/func/slow_1p08V_125C: -0.077129 ns (at least 0), vox_ready to u_vox_skid/vox_data[26]$_SDFFE_PN0P_/D; 1 of 5989 endpoints miss, by 0.07713 ns in all

``vox_ready`` still reaches its input buffer over 1.6 mm of wire (441 fF at
sign-off) and fans out through ``sg13g2_buf_1`` cells, the path that
engine-route-4 missed. The repair stage read every corner at the nominal
capacitance of the kit's extraction rules, while sign-off reads the slow
corner at 1.12 times it and the fast corner at 0.88 times. The run was
stopped after 21 checks, with every other check that had run passing.

engine-route-13
---------------

engine-route-12's routed database through the repair stage again, with the
stage's extraction read as sign-off reads it: a copy of the SPEF with the
capacitance unit at 1.12 for the slow corner and one at 0.88 for the fast
corner. The stage now saw the miss, and setup repair at 0.03 ns past zero
resized one cell; the electrical repair buffered one fanout miss, and hold
repair at its 0.05 ns margin inserted nothing. The changed nets were routed
with the trunk held, and one round of antenna repair followed:

::

  before the repair: setup -0.056 ns, hold -0.006 ns, slew violators 0, capacitance violators 0
  [INFO RSZ-0038] Inserted 1 buffers in 2 nets.
  [INFO RSZ-0051] Resized 1 instances: 1 up, 0 up match, 0 down, 0 VT
  [INFO RSZ-0046] Found 5 endpoints with hold violations.
  cells added or resized by the repair: 3
  trunk nets held as special wiring: 596
  trunk nets released from special wiring: 596
  trunk nets after routing, after the hold: 0 of 596 off their layers (longest 0.00 um), 0 unrouted
  router violations: 0, antenna repair rounds: 1

The stage took 4.8 minutes at eight threads.
Its whole sign-off run gives SIGNOFF PASS at 31 checks, and the rule report
passes:

::

  PASS  slack        42 of 42 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          11 of 11 items passed
  SIGNOFF PASS bp_engine: 31 passed; not applicable: frozen, rebuilt, faults
  0 of 596 trunk nets at fault
  rule report: PASS

Hold at sign-off is +0.004 ns at the fast corner, from ``row_data[21]`` to
``u_row_skid/in_data[21]``, and four ``row_data`` inputs are under
+0.021 ns. Their input delay counts from the clock arrival at a bank
arbiter's register, which the row skid buffer's registers follow by about
0.19 ns at the fast corner. The stage's hold repair found five endpoints
under its 0.05 ns margin and inserted nothing, and the cause was not found;
a scratch session that ran the same repair on the final database stopped
on the extraction's state (EST-0104) before it started. Flat timing reads
the same inputs at +0.046 ns.

.. list-table:: engine-route-11 against engine-route-13, sign-off and own checks
   :header-rows: 1

   * - Figure
     - engine-route-11
     - engine-route-13
   * - Setup WNS, slow (ns)
     - +0.163
     - +0.138
   * - Hold WNS, fast (ns)
     - +0.022
     - +0.004
   * - Flat setup and hold (ns)
     - +0.126, +0.048
     - +0.079, +0.046
   * - Top's registers, skew slow / typical / fast (ns)
     - 0.312 / 0.200 / 0.159
     - 0.272 / 0.174 / 0.142
   * - Flat skew and insertion delay, slow (ns)
     - 0.324, 4.649
     - 0.330, 4.657
   * - Trunk nets at fault in the rule report
     - 127 of 529
     - 0 of 596
   * - Cell area (um2)
     - 357,829
     - 357,947
   * - Static IR drop (%)
     - 0.120
     - 0.140
   * - Power, sustained workload (mW)
     - 121.4
     - 121.6

Trunk set of engine-route-13 against engine-route-11
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trunk rule goes, at the clock tree stage, on every net found by a walk
down from the ``clk`` pin that keeps each net whose loads all pass the
clock on (buffers, inverters, clock gates and the tree builder's dummy
loads). The rule report counts exactly the nets on the rule, and the trunk
routing step routes exactly those. No script or query of the rule, the
clock tree or the rule report differs between the commits that built
engine-route-11 and engine-route-13.

engine-route-11's clock tree stage was built again in a scratch work area
from its commit, against slice-route-4's views, and its placement and
clock tree databases came out with engine-route-11's recorded digests, so
the comparison is against its real tree. Its log gives "529 clock nets on
trunk_2w2s", and engine-route-13's database has 596. The same 596 names
stand in engine-route-13's clock tree, global route and final databases, so
no net joins after the tree is built, and the trunk antenna diodes add
none.

.. list-table:: Nets on the trunk rule by part of the tree
   :header-rows: 1

   * - Part
     - engine-route-11
     - engine-route-13
   * - Hand-built trunk from the pin to the tree roots
     - 24
     - 23
   * - Tree roots' outputs and the fanout split
     - 12
     - 12
   * - Clock gate outputs
     - 41
     - 41
   * - Tree builder's nets above the last buffers
     - 368
     - 373
   * - Balancing chains below the roots
     - 84
     - 147
   * - Total
     - 529
     - 596

The 67 nets come from the balancing that the clock tree stage applies to
meet its latency targets: 218 chain cells against 118. Of the 63 new chain
nets, 32 feed tree leaf buffers, 23 upper tree buffers, 4 clock gates and 4
registers. Six leaf nets that now drive only chain buffers joined as well.
The partition's timing views changed between slice-route-4 and
slice-route-5 (clock pin 6.1 fF against 4.8 fF, maximum clock tree path
2.373 ns against 2.363 ns), which changed the top's placement repair and
the balancing targets. Two scratch clock tree runs that crossed the
placement and the views gave 546 and 592 nets, so both inputs move the
count by tens of nets.

The set keeps the specification's reading of the trunk as every net from
the root to the last trunk buffer, where a trunk buffer is any clock cell
whose loads all pass the clock on. The hand-built trunk alone is 23 nets.
The wider set only tightens the rule.

engine-route-14 and engine-route-15
-----------------------------------

The top rebuilt from synthesis against slice-route-6 for the hand-off
corrections of release 1.1:

* The core leaves a row at the south and north edges of the die, so that
  no rail or via stack crosses the outline and the channel rows stay on the
  partitions' row grid. The TopMetal1 straps and supply pins are taken
  exactly to the south and north edges, and the south pins are placed
  inside the edge instead of across it.
* Each stream port's buffer is placed at its pin before the placement
  repair, which then repeats the channel wire behind it. In engine-route-13
  the buffers stood beside the skid registers, 1.5 mm inside the channels,
  and the chip's drivers saw 0.09 to 0.43 pF.
* The repair stage puts a delay cell beside each register under its 0.05 ns
  hold margin, and runs when hold is under that margin, not only under zero.
  In engine-route-13 the resizer had put each hold cell at the port, halfway
  along the 1.5 mm wire to the skid registers, and taken it out again on its
  setup check, after which the port net was read at its placement estimate,
  twice its extracted capacitance, and hold looked met.
* The views' clock tree paths of ``clk`` are rewritten with the whole
  latency, the partitions' own clock latency included.

engine-route-14 stopped in global routing. The stock antenna repair of that
stage placed two diodes on a rail bridge's supply vias, and its own
placement check failed:

::

  [WARNING DPL-0010] Blocked layers check failed (2).
   ANTENNA_143
   ANTENNA_145
  [ERROR DPL-0033] detailed placement checks failed.

The stock repair is now left to the global routing hook, which already
repaired antennas with margin after its own rounds, and which now legalizes
the diodes and routes the top again when the placement check fails.
engine-route-15 ran the same stages from global routing. A trial of the same
flow against slice-route-5's views, in a scratch work area, had ended its
detailed routing on two or three shorts between a signal wire and a rail
bridge's Metal2 through all its stubborn passes, so the detailed routing
hook now routes the nets at any last violations again from nothing with the
trunk held. engine-route-15's detailed routing ended with no violation, so
that step did not run.

::

  TopMetal1 straps taken to the outline: 23
  stream port buffers at their pins: 134, sg13g2_buf_4
  trunk nets routed apart, with 3 diodes: 495
  [INFO DRT-0199]   Number of violations = 0.
  before the repair: setup 0.164 ns, hold -0.011 ns, slew violators 0, capacitance violators 0
  sg13g2_dlygate4sd3_1 before u_row_skid/in_data[25]$_DFF_P_/D: hold -0.011 ns plus 0.243 ns (timed 0.132 ns), setup 1.532 ns
  hold cells beside the registers: 16 of 16
  cells added or resized by the repair: 19
  trunk nets after routing, after the hold: 0 of 495 off their layers (longest 0.00 um), 0 unrouted
  router violations: 0, antenna repair rounds: 0

The repair stage put 14 delay cells before row skid registers and two
before row-store address pins. The flow took 39 minutes at eight threads,
12 of them in global routing with the trunk pass and 12 in detailed
routing.

All 134 stream ports now meet one buffer each, 133 ``sg13g2_buf_4`` and
one resized to ``sg13g2_buf_8``, 1.6 to 54.8 um from the pin. The slow
timing view gives the ``row_data`` inputs 0.0043 to 0.0163 pF and
``vox_ready`` 0.0132 pF.

The trunk set has 495 nets in engine-route-15, against 596 in
engine-route-13: the balancing chains follow the new placement, as traced
above.

engine-route-15's whole sign-off run gives SIGNOFF PASS at 31 checks, with
the partition's run of slice-route-6 at PASS beside it:

::

  PASS  slack        42 of 42 items passed
  PASS  record       15 of 15 items passed
  SIGNOFF PASS bp_engine: 31 passed; not applicable: frozen, rebuilt, faults
  hold/func/fast_1p32V_m40C 0.052116 ns (at least 0), u_row_writer/bank_addr[6]$_DFFE_PP_/Q to u_bank_sram_0/u_macro/A_ADDR[6]
  setup/func/slow_1p08V_125C 0.14284 ns (at least 0), vox_ready to u_vox_skid/vox_data[36]$_SDFFE_PN0P_/D

The row stream's worst setup slack at the slow corner, from ``row_data[11]``
into the row skid buffer, is +0.322 ns in a session of its own on
sign-off's extraction with the flow's constraints, against +0.345 ns at
sign-off of engine-route-13. Its path now runs through the port buffer at
the pin (0.417 ns) and a ``sg13g2_dlygate4sd3_1`` hold cell beside the
register (1.223 ns).

Every own check passes but one. The top's registers spread 0.408 ns at the
slow corner, against the top's 0.35 ns share (0.284 ns typical, 0.220 ns
fast). At the clock tree stage the tree's estimated spread was 0.215 ns.
From that estimate to the final extraction, both at nominal capacitance,
the AXI registers moved 0.244 ns earlier, the registers around bank
arbiter 2 and the slot control 0.05 to 0.07 ns later, and the mean 0.083 ns
earlier, so the estimate of the AXI branch's balancing chains is the
largest error. On
sign-off's extraction the AXI read registers arrive earliest (4.244 ns) and
``u_bank_arb_2/read_addr[4]`` latest (4.652 ns), behind two ``sg13g2_buf_1``
balancing buffers that add 0.31 ns to it alone. The next latest registers,
in the middle region, arrive at about 4.58 ns. engine-route-13 spread
0.272 ns with the same scripts. No repair was tried, and the item stands
open in the pending list. The flat skew over both levels is the same
0.408 ns, within 0.6 ns, and flat timing meets setup and hold at every
corner and mode, with +0.037 ns of setup at the slow corner on the
``vox_ready`` path.

.. list-table:: engine-route-13 against engine-route-15, sign-off and own checks
   :header-rows: 1

   * - Figure
     - engine-route-13
     - engine-route-15
   * - Setup WNS, slow (ns)
     - +0.138
     - +0.143
   * - Hold WNS, fast (ns)
     - +0.004
     - +0.052
   * - Flat setup and hold (ns)
     - +0.079, +0.046
     - +0.037, +0.052
   * - Top's registers, skew slow / typical / fast (ns)
     - 0.272 / 0.174 / 0.142
     - 0.408 / 0.284 / 0.220
   * - Flat skew and insertion delay, slow (ns)
     - 0.330, 4.657
     - 0.408, 4.652
   * - Stream inputs' capacitance, slow view (pF)
     - 0.09 to 0.43
     - 0.004 to 0.016
   * - Shapes across the outline (outline report)
     - not checked (175 pin shapes)
     - 0
   * - Trunk nets at fault in the rule report
     - 0 of 596
     - 0 of 495
   * - Cell area (um2)
     - 357,947
     - 355,958
   * - Static IR drop (%)
     - 0.140
     - 0.155
   * - Power, sustained workload (mW)
     - 121.6
     - 122.3

engine-route-16
---------------

The tree's own timing was read on sign-off's slow extraction of
engine-route-15, without derates. Under the clock tree stage's root
``clkbuf_regs_1_``, its southern branch holds 548 registers at 4.375 to
4.652 ns (mean 4.490 ns), against a mean of 4.323 ns for the 1,659
registers of the main tree. That branch carries single ``sg13g2_buf_1``
balancing cells, which the tree stage put in on placement estimates, and on
the extraction each adds far more than intended: ``clk_pad6101`` 0.170 ns
for 34 registers, ``u_bank_arb_2/read_addr[4]`` among them, ``clk_pad6037``
0.169 ns for 29 and ``clk_pad6100`` 0.116 ns for 292. The AXI read
registers, the earliest at 4.244 ns, sit behind the trunk and both clock
gates, and a delay cell on their upper nets would make a trunk net without
the trunk rule, so they were left alone.

A step before the repair stage (``clock_skew.tcl``) now extracts the routed
top, times it at the slow corner as the clock report does
(``clock_skew_select.tcl``), and takes out, one at a time, the chain cell on
the latest register's path whose registers all stay at least 0.02 ns after
the earliest, while the spread is above 0.25 ns. A cell that goes joins its
two trunk nets, their routed wires kept as they are and joined by a Metal1
strap inside the cell's outline, so no trunk net is routed again. The
vacated sites are filled after the repair. Two trials in a copy of the
build stopped in the repair's ``repair_design`` (EST-0104), because fill
cells placed before it were taken out again, and the step now fills after
the repair. The third trial, at 4 threads, gave the figures that
engine-route-16 repeats at the flow's 8 threads:

::

  clock skew before: 2778 registers, 4.244 to 4.652 ns, spread 0.408 ns
  clock chain cell clk_pad6101 (sg13g2_buf_1) out: 34 registers 0.170 ns earlier, latest 4.549 ns
  clock chain cell clk_pad6037 (sg13g2_buf_1) out: 29 registers 0.169 ns earlier, latest 4.536 ns
  clock chain cell clk_pad6100 (sg13g2_buf_1) out: 292 registers 0.116 ns earlier, latest 4.532 ns
  clock skew expected: 4.244 to 4.532 ns, spread 0.288 ns, 3 chain cells out

The next cells would have taken registers within the guard of the AXI
registers, so the step stopped short of its 0.25 ns aim. The repair then
read the same figures as on engine-route-15 and put in the same 16 delay
cells. engine-route-16 is engine-route-15's routed database through the
new finish stage, with every earlier stage unchanged. Its whole sign-off
run gives SIGNOFF PASS at 30 checks (``record`` written with
``--record``), and every own check passes:

::

  PASS  skew 0.288 ns, at most 0.350 ns
  PASS  insertion delay 4.554 ns, at most 5.100 ns
  PASS  skew 0.310 ns, at most 0.600 ns
  flat timing func slow: PASS, worst setup 0.040 ns, worst hold 0.228 ns
  flat timing func fast: PASS, worst setup 1.649 ns, worst hold 0.052 ns
  0 of 492 trunk nets at fault

.. list-table:: engine-route-15 against engine-route-16, sign-off and own checks
   :header-rows: 1

   * - Figure
     - engine-route-15
     - engine-route-16
   * - Setup WNS, slow (ns)
     - +0.143
     - +0.156
   * - Hold WNS, fast (ns)
     - +0.052
     - +0.052
   * - Flat setup and hold (ns)
     - +0.037, +0.052
     - +0.040, +0.052
   * - Top's registers, skew slow / typical / fast (ns)
     - 0.408 / 0.284 / 0.220
     - 0.288 / 0.201 / 0.166
   * - Flat skew and insertion delay, slow (ns)
     - 0.408, 4.652
     - 0.310, 4.554
   * - Trunk nets at fault in the rule report
     - 0 of 495
     - 0 of 492
   * - Cell area (um2)
     - 355,958
     - 355,936
   * - Power, sustained workload (mW)
     - 122.3
     - 122.3

The two pin procedures that the skew step's two sessions share were then
moved into one file. The finish stage and the ECO run again on that code
gave final and fill databases of both variants with the same digests as
before.

engine-route-17
---------------

The top was laid out again from synthesis for the engineering change of
release 1.2: ``STATUS`` covers the views in flight, the AXI slave's valid
and ready outputs and ``row_ready`` are held low from a reset's first cycle,
and ``ROW_WAITS`` is part of the RTL. Synthesis gave 11,130 cells (10,853
for engine-route-16), and the flow through the clock tree, global route and
detailed route ran without a change of settings: no overflow, 0 router
violations, setup met at every stage. The trunk route left no shape below
Metal4 beyond a via's landing under the strict rule (0 of 544 nets). Three
stops on the way to sign-off each led to a fix.

The skew step found the registers spread 0.374 ns at the slow corner and
took one chain cell out:

::

  clock skew before: 2813 registers, 4.198 to 4.573 ns, spread 0.374 ns
  clock chain cell clk_pad6141 (sg13g2_buf_1) out: 255 registers 0.119 ns earlier, latest 4.465 ns
  clock skew expected: 4.198 to 4.465 ns, spread 0.267 ns, 1 chain cells out

The step no longer joins the two trunk nets by a Metal1 strap, which the
strict rule counts as a fault. The joined net is routed again on Metal4 and
Metal5 in a session of its own. Its first form used an incremental global
route, which rerouted 0 nets, because the trunk nets carry no guides after
their detailed route, so the joined net stayed without a wire:

::

  [INFO GRT-0009] rerouting 0 nets.
  [ERROR FLW-0975] trunk hold: net clknet_1_0_1_clk_leaf_net6019_regs has no routed wire

A plain global route in that session routes only the nets without a wire,
here the joined one, and the detailed route then takes 75 s with 0
violations.

The repair stage then stopped in its second slew repair, after the hold
cells, on a net whose driver pin spans two global routing cells:

::

  [ERROR RSZ-0074] Failed to build tree from global routes for pin '_15689_/Y' and net '_03275_' at grid (1674000, 781200): found route to 1 pins, expected 2

It stops the same way with the skew step left out. The resizer reads the
nets that change during the incremental global route from their global
routes. With placement estimates and the extraction read again just before
that repair, the stage passed: 12 hold cells beside the row skid's
registers, 18 nets rerouted, 0 router violations. The top's hook alone sets
this, so the partition's finish stage is unchanged.

The first whole sign-off run failed ``antenna`` on two trunk pins (and
``record``, as the figures had moved):

::

  fail nets: 2 nets break an antenna rule: clknet_1_0_0_clk_leaf_net6019 on Metal4 at clk_pad6149/A (ratio 260.50,
  at most 200.00), clknet_5_28_0_clk_leaf_net6019_regs on Metal4 at clk_pad6048/A (ratio 300.87, at most 200.00)

Both pins are ``sg13g2_buf_1`` balancing cells. The balancing step puts
its cells beside the loads that they delay, so the long upstream wire ends
at a 0.18 um2 gate. The trunk route had placed three diodes beside each
(4, 3, 2 and 2 pins over the limit in its rounds), but the router joined
them over Metal5, so they did not guard the Metal4 wire at the gate. A trial
with ``repair_antennas -jumper_only`` on the trunk's global routes left four
pins over the limit, as without it. The trunk's antenna loop now makes such
a cell a ``sg13g2_buf_4`` (0.31 um2 of gate) and routes both its nets again:

::

  trunk antenna check, round 1: 4 pins over a limit
  trunk antenna repair: clk_pad6110 made a sg13g2_buf_4
  trunk antenna repair: clk_pad6149 made a sg13g2_buf_4
  trunk antenna repair: clk_pad6144 made a sg13g2_buf_4
  trunk antenna repair: clk_pad6048 made a sg13g2_buf_4
  trunk antenna check, round 2: 0 pins over a limit

The run from global route on, with both fixes, is engine-route-17. Its whole
sign-off run gives SIGNOFF PASS at 30 checks, written with ``--record``:

::

  figures: ... cell_area_um2=3.5945e+05 ... power_mw=122.63 period_ns=8.6806 setup_slack_ns=0.19494 hold_slack_ns=0.032345 timed_endpoints=12838
  SIGNOFF PASS bp_engine: 30 passed; not applicable: frozen, rebuilt, faults, record

Every own check passes on it: the rule report (0 of 543 trunk nets at
fault, 0 band wires, 0 padding faults), outline and abstract, the top's
skew at every corner, flat skew and insertion delay, flat timing at every
mode and corner, the IR sum, the scan shift through all twenty chains and
the four-state reset simulation of the RTL and both final netlists.

::

  PASS  skew 0.274 ns, at most 0.350 ns
  PASS  insertion delay 4.540 ns, at most 5.100 ns
  PASS  skew 0.343 ns, at most 0.600 ns
  flat timing func slow: PASS, worst setup 0.088 ns, worst hold 0.228 ns
  flat timing func fast: PASS, worst setup 1.770 ns, worst hold 0.075 ns
  0 of 543 trunk nets at fault
  PASS 20 chains, 13605 flops, every pattern out unchanged

.. list-table:: engine-route-16 against engine-route-17, sign-off and own checks
   :header-rows: 1

   * - Figure
     - engine-route-16
     - engine-route-17
   * - Cells after synthesis
     - 10,853
     - 11,130
   * - Setup WNS, slow (ns)
     - +0.156
     - +0.195
   * - Hold WNS, fast (ns)
     - +0.052
     - +0.032
   * - Flat setup and hold (ns)
     - +0.040, +0.052
     - +0.088, +0.075
   * - Top's registers, skew slow / typical / fast (ns)
     - 0.288 / 0.201 / 0.166
     - 0.274 / 0.199 / 0.162
   * - Flat skew and insertion delay, slow (ns)
     - 0.310, 4.554
     - 0.343, 4.540
   * - Trunk nets at fault in the rule report
     - 0 of 492 (5 um allowance)
     - 0 of 543 (no allowance)
   * - Cell area (um2)
     - 355,936
     - 359,445
   * - Power, sustained workload (mW)
     - 122.3
     - 122.6

The excerpts, pictures and own checks in this folder come from
engine-route-17 and slice-route-7.
