bp_engine, first routed layouts
===============================

The top was routed three times from synthesis to GDS with ``make -f
flow/engine.mk engine-finish`` against the routed partition's abstract,
timing views and GDS. A repair stage on the routed database was then tried
three times. The excerpts beside this file come from ``make -f flow/engine.mk
engine-route-report`` on the database of engine-route-3, with the flow's own
extraction. Sign-off figures come from the sign-off command's extraction, at
1.12 times the nominal capacitance for the slow corner.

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
