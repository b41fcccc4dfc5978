bp_engine, functional ECO (ROW_WAITS)
=====================================

The ECO adds the ``ROW_WAITS`` register to the routed top. ``make eco-copy``
applies ``eco/bench.patch`` and ``eco/rtl.patch`` to a copy of the sources
under ``build/eco/src``, ``make eco-synth`` synthesizes the copy with the
released settings in flow variant ``eco``, and ``make eco-route`` and
``eco-finish`` edit the released ``6_final.odb`` into the eco variant's
final database and GDS. The excerpts beside this file come from ``make
eco-report`` on engine-eco-2.

engine-eco-1
------------

The first runs were made on engine-route-15, the routed top of release 1.1.
Two faults were found and fixed on the way:

* Released nets were first reused where they equalled a net of the patched
  synthesis on the random vectors alone, and sign-off's ``equiv`` failed on
  five counter-read registers, whose nets differed only under a long carry.
  A net is now reused only when it depends on the same boundary points, at
  most 16, and equals the new net on every assignment of them. 165 nets
  were proved so, and 7 candidates that were equal on the vectors were
  refused.
* The new flops first hung from the nearest leaf buffers with spare
  fanout, about 600 um away, and sign-off's ``clocks`` check failed on 14
  clock pins at 210.66 ps against its 150 ps transition limit. They now
  hang from four new ``sg13g2_buf_8`` leaf buffers on spare pins of three
  leaf buffers within 150 um.

With both fixes, ``frozen``, ``equiv``, ``timing``, ``layout`` and the DRC
and LVS decks passed on engine-route-15's ECO (setup +0.139 ns, hold
+0.052 ns), and a second run of the stage gave byte-identical databases and
GDS.

engine-eco-2
------------

engine-eco-2 is the same stage on engine-route-16, the released top rebuilt
with the clock skew step (``bp_engine_route/record.rst``). It found the
same change:

::

  vectors: 131072 (seed 1); address bits [11:2] a register index, 0 to 15 in 3 of 4
  routed database against the released synthesis: 10009 endpoints, all equal
  changed endpoints: 34
  new registers: 32, as sg13g2_sdfrbp_1
  patched synthesis cone cells (changed endpoints and new registers): 493
  cells added from the patched synthesis: 355
  routed database cone cells of the changed endpoints: 191
  cells removed (serving only the changed endpoints): 174

The changed endpoints are the data inputs of ``s_axi_rdata[31:0]``,
``s_axi_rresp[1]`` and ``s_axi_bresp[1]`` in the AXI slave. The 174 removed
cells are the released logic that served only them, 24 fanout buffers and
5 hold cells included. The added cells are 355 from the patched synthesis,
32 scan flops, 32 tie cells, 18 buffers beside released drivers whose nets
gained loads far away, 4 clock leaf buffers and 41 cells of the repair,
which held every released cell and net that the ECO does not touch:

::

  held for the repair: 18933 cells, 18855 nets
  before the repair: slow setup 0.119 ns, hold 0.013 ns; fast setup 1.707 ns, hold -0.024 ns; slew violators 0, capacitance violators 0
  after the repair: slow setup 0.119 ns, hold 0.307 ns; fast setup 1.707 ns, hold 0.052 ns; slew violators 0, capacitance violators 0
  nets to route: 831, of which 0 still held their released wires
  trunk nets after routing, after the hold: 0 of 492 off their layers (longest 0.00 um), 0 unrouted

The counter's flops form one segment of 32 in the top's chain on
``scan_in[19]`` (695 flops before, 727 after). The detailed router ended
with 0 violations. The stage took about 9 minutes at 8 threads, the final
report and GDS 2 minutes.

Sign-off of the ECO's database (``signoff run signoff/bp_engine_eco.toml
--record``) gives SIGNOFF PASS, its ``frozen`` table and goals met:

::

  PASS  frozen       5 of 5 items passed, 175 s
  PASS  equiv        6 of 6 items passed, 121 s
  PASS  goals        5 of 5 items passed, 0 s
  SIGNOFF PASS bp_engine_eco: 31 passed; not applicable: rebuilt, faults, record
  figures: cells_added 482, cells_removed 174, cells_resized 0, cells_moved 0, nets_rerouted 923

Sign-off counts 482 added cells, two fewer than the change list's 484;
the two antenna diodes of the stage are the likely difference, which was
not traced.

.. list-table:: Timing before and after, as sign-off reads it (``timing.txt``)
   :header-rows: 1

   * - Mode, corner
     - Setup before (ns)
     - Setup after (ns)
     - Hold before (ns)
     - Hold after (ns)
   * - func, slow
     - +0.156
     - +0.153
     - +0.328
     - +0.322
   * - func, fast
     - +1.708
     - +1.707
     - +0.052
     - +0.052
   * - shift, slow
     - +21.361
     - +20.971
     - +0.328
     - +0.322
   * - shift, fast
     - +26.653
     - +26.520
     - +0.052
     - +0.052

The pictures ``strip_base.png`` and ``strip_eco.png`` show the south strip
beside the AXI slave before and after, cells only, with the removed and
the added cells marked. The own checks on the ECO's database are in
``own_checks.txt``.
