Design review
=============

The plan was reviewed against the requirements before design work, and
again later by a second reading of the plan. Findings from the layout runs
that change the plan follow from S6. Each finding was worked as a concrete
case. The table keeps the result. Test runs are named as the
testbench prints them (``test=NAME``); own scripts and flow runs by their
make target.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R1
     - ``scan_en`` and ``test_mode`` registered at their pins become scan
       flops, load chain data within two shift edges, and turn shift cycles
       into captures.
     - high
     - The test ports are never registered. They are buffered nets through
       both levels, timed on the shift clock and held by case analysis in
       ``func``.
     - Scan shift simulation through every chain (``make scan-shift-slice``,
       ``scan-shift-engine``), run on the placed netlists of both levels; the
       final netlists of the top are not built yet.
   * - R2
     - A divider whose phase followed the release of ``axi_rst_n`` could
       clock the AXI domain 8.68 ns after the master, leaving -0.28 ns on
       every AXI input, and could cut a runt pulse.
     - high
     - The chip supplies the phase as ``axi_clk_en``. ``axi_clk`` is ``clk``
       through a clock gate, with no divider register, running through both
       resets.
     - ``test=axi`` and ``test=workload`` with the enable on either ``clk``
       parity. Sign-off timing of the AXI ports in ``func``.
   * - R3
     - AXI registers behind a divider, gate and mux were clocked 1.3 ns after
       the core registers, so every crossing began 1.3 ns short on hold.
     - medium
     - ``axi_clk`` is a gated branch of the core tree, balanced with it.
     - Own skew script over every ``clk`` and ``axi_clk`` register, and
       sign-off hold at the fast corner (clock tree not built yet).
   * - R4
     - A core reset in mid-view framed the following beats as a header, and
       a reset in mid-drain ended a slice without ``vox_last`` with nothing
       said about it.
     - medium
     - After a core reset the write path drops beats through the first
       ``row_last``, views of a wrong length are discarded, and the
       Interface of Amudarya-BP states what the voxel stream shows after a
       core reset.
     - ``test=reset_core``, with resets in mid-view and mid-drain at the
       minimum length.
   * - R5
     - With registered valid and ready across the partition boundary, a
       one-cycle fall of ``vox_ready`` left about five beats with no place
       to land, and a level ``view_valid`` let a partition fetch a slot
       twice.
     - medium
     - The drain runs on credits with a merge buffer of at least eight
       beats, a two-entry skid buffer sits at the east edge, and
       ``view_valid`` is a pulse per view.
     - ``test=backpressure`` with random and long ``vox_ready`` stalls,
       checking every beat. Assertions in the top against a view published
       twice.
   * - R6
     - The fetch of the next view replaced the geometry of the view being
       computed, and a drain-only view was accumulated.
     - medium
     - The fetch reads the flags too, and the view's header fields have a
       second register set that swaps with the window halves.
     - ``test=geometry`` with a different geometry on every view.
   * - R7
     - Unknown tile SRAM contents after reset were added into the first
       tile, and after a drain-only view the next scan drained a zero tile.
     - high
     - A view that starts a tile writes its contribution alone. A tile
       drains only when one is open, and a drain-only view closes it.
     - ``test=scans`` (two scans back to back), and the sign-off's gate-level
       runs of the partition from three random starts and all ones, SRAM
       contents included, which pass.
   * - R8
     - A 32-view run with a drain-only end gives 7.1 updates per cycle,
       because the slice skew and the drain-only view cost four views.
     - medium
     - ``updates_per_cycle`` is measured in the steady state from the ports
       with tiles of at least five views.
     - ``test=workload``, against the goal of at least 7.85.
   * - R9
     - A write-enable register behind a closed clock gate rewrote one
       address every idle cycle while a partition read it on the other port.
     - medium
     - The enable pins of every SRAM port come from registers clocked every
       cycle.
     - The assertion in the SRAM wrapper, live in every bench run.
   * - R10
     - At tile edges 26, 28 and 30, ``3*TILE/2`` samples are not whole beats.
     - medium
     - ``WINDOW = 4*ceil(3*TILE/8)``.
     - Own test that builds the model and the RTL at tile edge 28
       (``make tile28``).
   * - R11
     - With a 910 um partition and a 40 um channel, the south copies' Metal5
       bands were six tracks off the die's band grid.
     - high
     - The partition is 243 rows and the channel nine, so their sum is 21
       band periods, and the bands start at each partition's origin.
     - Top-level rule report (not built yet) and the floorplan check of the
       partition origins.
   * - R12
     - The outline left about 3% for tree, hold and repair cells, which
       count toward the 50% utilization on the final layout.
     - medium
     - The partition width is set at RTL freeze from the first routed
       partition's cell area.
     - The routed partition holds 49.8% (sign-off run of slice-route-1) and
       50.05% with the hold buffers of its input budget (slice-route-2), and
       ``make outline-slice`` holds it to 45% to 50.5%.
   * - R13
     - A skew share of 0.25 ns inside a partition is below what the tree
       builder reaches with gated branches at this size.
     - medium
     - 0.35 ns inside a partition and 0.25 ns at the top, split again once
       both levels were routed: 0.25 ns inside a partition and 0.35 ns at
       the top, still 0.6 ns in all.
     - Own skew script per level and flat on the sign-off's extraction
       (``make clock-slice``, ``clock-engine``, ``clock-flat``). The
       partition's registers spread 0.222 ns slow, 0.152 ns typical and
       0.112 ns fast (slice-route-2), so the finding did not hold for the
       routed partition. The top's own registers spread 0.440 ns slow in
       engine-route-7, with the AXI slave's gated branch 0.2 ns ahead of the
       rest because the tree was balanced on clock wires estimated at about
       four times Metal4's resistance; balanced on Metal4 clock wires,
       engine-route-9 spreads 0.312 ns slow, 0.200 ns typical and 0.159 ns
       fast. The flat skew is 0.324 ns and the flat insertion delay
       4.649 ns at the slow corner, within 0.6 ns and 5.1 ns.
   * - R14
     - The outer banks of a stack of four face the backs of the inner banks,
       and no net crosses an SRAM, so their nets and the clock trunk share
       the side gaps.
     - medium
     - Banks 1 and 2 face the middle. Banks 0 and 3 face pin strips with
       their own arbiters and output registers, and their nets use the
       budgeted side gaps.
     - Top-level global route of engine-route-3, with no overflow on any
       layer of the die, the side gaps included, in each of its four global
       routes. The congestion report gives no figure for the gaps alone.
   * - S1
     - A register on ``axi_clk_en`` delays the gate's enable by one cycle and
       puts the block's AXI clock in the opposite phase to the master's,
       while timing stays clean because the SDC refers to the block's own
       clock.
     - high
     - ``axi_clk_en`` goes from its pin to the clock gate without a
       register, timed as a clock-gating check.
     - ``test=axi`` and every other run, whose AXI master runs on its own
       divided clock in both parities.
   * - S2
     - After a clean start, dropping beats through the first ``row_last``
       dropped the whole first view, and the tile was sent short.
     - high
     - After each core reset the source finishes its interrupted view or
       sends one flush beat with ``row_last`` before the next header.
     - Every test case begins with a flush beat and checks the first view's
       contribution. ``test=reset_core``.
   * - S3
     - A discarded first view of a tile took its first-view flag with it,
       so the next tile was added to the pending one.
     - high
     - Every header carries a tile number, and a view whose number differs
       from the open tile's starts a new tile.
     - ``test=malformed``.
   * - S4
     - An asynchronous reset clears a port register at an untimed moment
       after the edge, so a block outside the reset could see a half-taken
       beat.
     - medium
     - Registers that drive ports or feed the other reset domain are reset
       through their data input. The others keep asynchronous reset pins.
     - Sign-off timing of the output ports. ``test=reset_core`` and
       ``test=reset_axi``.
   * - S5
     - A normal header cut off after six beats passed the length check and
       published a slot holding old rows.
     - high
     - The length is checked against the ``drain_only`` flag. Six beats
       are accepted only with it, ``6 + 2*WINDOW`` only without it.
     - ``test=malformed``, both mismatches.
   * - S6
     - The stream entry registers sat far from their pins. In engine-route-1
       the only cells on ``row_data`` over 1.5 mm of channel to
       ``u_row_skid`` were a hold delay cell and an input buffer, and setup
       missed by 0.963 ns. In engine-route-3 ``vox_ready`` reaches
       ``u_vox_skid`` with -0.009 ns of flat setup slack at the slow corner.
     - high
     - None in the placement. Registers at the channel mouths left the
       channels congested, because a channel nine rows high has too few
       vertical tracks for the pin access of a dense group of registers. The
       skid buffers stay at the centre column's edges, and the row stream's
       pin-to-register time is measured against the 2.8 ns of the
       specification.
     - engine-trial-1 and engine-trial-2 left 12,959 and 4,239 congested
       cells at global route. engine-trial-3, with the registers at the
       centre column's edges, routed with no overflow. Sign-off setup of
       engine-route-4 misses by 0.047 ns from ``vox_ready`` to
       ``u_vox_skid`` at the slow corner. engine-route-6, repaired with 0.2 ns
       of setup margin, met it and is not kept for other misses.
   * - S7
     - Both levels carry Metal4 supply straps, which the grid layers of the
       requirements do not include. At 1.6 um every 18.24 um they take 9% of
       Metal4, and clock buffers under them reach the trunk layers through
       Metal2 or Metal3 segments beyond the pin-access allowance (32 trunk
       nets in slice-route-1, 155 in engine-route-3).
     - medium
     - A grid of Metal1 rails with via stacks to TopMetal1 outside the
       reserved bands, Metal2 bridges for the rails that run under a band,
       and Metal5 straps over the SRAMs only.
     - slice-route-2 took 7,824 via shapes out of the bands, built 671
       bridges with every shape of VDD and VSS connected, and ends SIGNOFF
       PASS (29 checks). engine-route-4 has the same grid and passes DRC
       and LVS. The trunk nets with Metal2 or Metal3 segments did not fall
       (37 of 187 in slice-route-2), since the router joins trunk cells 5
       to 13 um apart directly on Metal3, and that count stays open.
   * - S8
     - The AXI slave's read mux was split across row-store bank 3, its
       decode near the south ports and its last gates in the strip above the
       bank, so 10 pins reach 4.01 ns of slew against 2.507 ns at the slow
       corner (engine-route-3).
     - medium
     - The AXI slave's registers and status counters are fixed in the south
       strip below row-store bank 3 before global placement, and the placer
       puts the read mux among them. A placement region, even an empty one,
       made the global placer diverge (GPL-0305).
     - engine-route-4 has no slew miss at the read mux and no clock slew
       miss at the AXI registers at sign-off.
   * - S9
     - The flow's constraints held the chain inputs' path constant by case
       analysis, so the flow's repair left the ``scan_in`` nets alone.
       ``scan_in[0]`` runs 1.7 mm to partition 0 through one input buffer,
       which drives 462 fF in ``shift`` against 300 fF (engine-route-3).
     - medium
     - The flow's constraints drop that case analysis, so that repair sees
       the chain inputs.
     - engine-route-4 has no capacitance miss at sign-off in either mode,
       at ``scan_in[0]`` or elsewhere.
   * - S10
     - The partition's timing view hides a hold path into it. Flat timing
       finds -0.036 ns at the fast corner from ``u_xbar/rs_gnt[2]`` to
       ``u_slice_2/grant_q``, which the top's sign-off, timed with the view,
       does not show (engine-route-3).
     - high
     - The partition's inputs hold with their data 0.25 ns ahead of its
       registers' mean clock arrival, so that the partition's own repair
       covers a top register that leads by up to 0.25 ns.
     - The fast timing view of slice-route-2 gives ``rs_gnt`` a hold
       constraint of 0.260 ns (0.850 ns in slice-route-1). Flat timing of
       engine-route-4 meets hold at every corner and mode, +0.033 ns at the
       fast corner (``make flat-timing``).
   * - S11
     - In a fresh checkout, ``make signoff`` built the top against the
       placed partition's abstract and ideal-clock timing views, without the
       partition's GDS: the flow's make file chose the partition's views when
       it was read, before the partition's flow had run. The top's detailed
       route then stayed at 4 violations.
     - high
     - ``make signoff`` makes the top in a make of its own after the
       partition's views are written, and asks for the routed partition;
       the top's make file stops with an error when it would use the placed
       one.
     - A rehearsal of ``make signoff`` in a fresh clone of commit
       ``70b3c58``, stopped once the top's global placement was found to
       differ from engine-route-7's; the guard stops on an empty partition
       folder. The release run from a fresh clone is recorded in Runs.
   * - S12
     - The top's hold repair met its 0.1 ns margin on global-route
       estimates, and the last global route and antenna diodes after it
       took a row-store address path to -0.004 ns at sign-off: the macro's
       hold time follows the slew at its clock pin, which the estimate put
       at 0.201 ns and the extraction at 0.129 ns (engine-route-7).
     - medium
     - Hold repair at the top with 0.15 ns of margin.
     - Hold +0.022 ns at sign-off and flat hold met at every corner and
       mode (engine-route-9).
   * - S13
     - Trunk nets leave Metal4 and Metal5 at buffer pins. With every layer
       open, the detailed router joins trunk cells 5 to 20 um apart by a
       direct Metal2 or Metal3 wire, in its first pass and in its repair
       iterations, whatever the trunk's guides and rule say (37 of 187 trunk
       nets in slice-route-4, 127 of 529 in engine-route-11).
     - medium
     - The trunk nets are routed alone on Metal4 and Metal5 at the end of
       global routing, in a session of their own, with a diode beside any
       trunk pin that breaks an antenna limit; their wires are held as
       special wiring while every other net is routed, and put back after
       (Manufacturability rules in the specification).
     - Rule reports at 0 of 187 (slice-route-5) and 0 of 596
       (engine-route-13) trunk nets at fault (``make rules-slice
       rules-engine``).
   * - S14
     - The repair stage read its extraction at the nominal capacitance for
       every corner, while sign-off reads the slow corner at 1.12 times and
       the fast corner at 0.88 times it. It saw the top's ``vox_ready`` path
       at +0.176 ns and passed the top on; sign-off read -0.077 ns
       (engine-route-12).
     - high
     - The stage reads each corner's extraction with sign-off's scale.
     - engine-route-13: the stage read -0.056 ns, resized one cell, and
       sign-off reads setup +0.138 ns.
   * - S15
     - Shapes crossed the outline of both levels. The south pins of the
       top straddled its edge by 0.36 um (``clk`` 0.5 um), the TopMetal1
       supply pins of both levels reached 0.22 to 0.63 um past the south
       and north edges, and every cell in the edge rows drew its supply
       rail 0.22 um outside (540 shapes in slice-route-5). In a chip they
       overlap whatever abuts the block.
     - medium
     - The partition's core leaves half a row at the south and north edges
       (242 rows) and the top's a whole row. The TopMetal1 straps and
       supply pins end exactly on the south and north edges, and pins are
       placed inside the edge. The outline report and the abstract
       read-back fail on any pin, supply wire, cell pin or abstract shape
       across the outline. The cells' NWell and pSD still reach 0.24 um
       past the west and east edges where rows end there.
     - ``make outline-slice outline-engine`` on slice-route-6 and
       engine-route-15, and ``make abstract-bad`` with the clock pin taken
       0.36 um past its edge.
   * - S16
     - Each stream port's buffer stood beside the skid registers, 1.5 mm
       inside the channel, so the chip's drivers saw the channel wire: 0.09
       to 0.43 pF on ``row_data`` and 0.40 pF on ``vox_ready`` in the slow
       view of engine-route-13.
     - medium
     - Each stream port's input buffer and last driver is placed at its pin
       by the flow, and the placement repair repeats the wire behind it.
     - engine-route-15: 134 ports each meet one buffer 1.6 to 54.8 um from
       the pin, and the slow view gives the stream inputs 0.004 to
       0.016 pF.
   * - S17
     - The top's hold at sign-off was +0.004 ns, from ``row_data[21]``
       into the row skid buffer. The repair stage's hold repair put its
       delay cell at the port, halfway along the channel wire, took it out
       again on its setup check, and then read the port net at its
       placement estimate, so hold looked met (engine-route-13).
     - medium
     - The repair stage puts a delay cell beside each register under its
       0.05 ns hold margin, and runs whenever hold is under that margin.
     - engine-route-15: 16 delay cells, hold +0.052 ns at sign-off.
   * - S18
     - The partition's inputs held with a budget of 0.25 ns, an old top
       skew share, while the specification gives the top 0.35 ns.
     - low
     - The budget is the top's skew share of the specification, 0.35 ns.
     - slice-route-6 sign-off hold +0.082 ns, and flat hold at every
       corner and mode (``make flat-timing``).
   * - S19
     - The top's timing views gave ``clk`` clock tree paths that no
       register sees (typical minimum 2.400 ns above maximum 1.359 ns in
       engine-route-13). ``write_timing_model`` chose the earliest and
       latest sink by latency plus a partition's own clock latency, but
       wrote the latency to the sink alone.
     - medium
     - The views' clock tree paths are rewritten with the whole latency,
       the partitions' own latency included, after the model is written.
     - engine-route-15's views against the clock arrivals, in the
       integration notes (Clock).
   * - S20
     - The top's registers spread 0.408 ns at the slow corner against its
       0.35 ns share. The clock tree stage had put single ``sg13g2_buf_1``
       balancing cells on one southern branch on placement estimates, and
       on the extraction each added 0.12 to 0.17 ns, so 548 registers came
       out 0.16 ns after the rest (engine-route-15).
     - medium
     - A step before the repair stage times the routed top's own
       extraction at sign-off's scale and takes out chain cells whose
       registers are all late, and each joined trunk net is routed again on
       the trunk layers (S28).
     - engine-route-16: three cells out, skew 0.288 ns at the slow corner
       (``make clock-engine``). engine-route-17: one cell out, skew 0.274 ns.
   * - S21
     - ROW_WAITS counts at the row skid's port registers at the west edge,
       and its counter sits beside the AXI slave in the south strip, about
       0.9 mm away. Wiring both port registers' outputs there adds a long
       load to the row stream's first-register paths.
     - medium
     - The count gate of the patched synthesis stands beside the row skid,
       so each released net sees one gate input, and only its output runs
       to the south strip.
     - engine-eco-2: setup at the slow corner +0.153 ns against +0.156 ns
       before, on the same ``vox_ready`` path.
   * - S22
     - With the late reset of the other counters, ROW_WAITS would leave
       reset two cycles after the port registers that it watches, and lose
       the waits of those cycles after every core reset.
     - low
     - The counter is reset with the port registers, by the core reset's
       first register. The interface manual gives the counted cycles
       around a reset exactly.
     - ``test=reset_core``: eight core resets with reads in every cycle
       around them; the late-reset mutation fails it.
   * - S23
     - The nearest leaf buffers of the ``clk`` tree with spare fanout lay
       about 600 um from the new counter, and hanging its flops there broke
       sign-off's clock transition limit (210.66 ps at 14 pins in the
       ECO's first trial).
     - medium
     - Four new leaf buffers, each for eight flops, hang from spare pins of
       three leaf buffers within 150 um.
     - engine-eco-2: sign-off ``clocks`` and ``electrical`` pass, top skew
       by ``make eco-own``.
   * - S24
     - The ECO reused released nets that equalled the patched synthesis's
       nets on 131,072 random vectors. Five counter-read registers failed
       the equivalence proof, since their nets differed only under a long
       carry.
     - high
     - A released net is reused only when it depends on the same boundary
       points, at most 16, and equals the new net on every assignment of
       them.
     - engine-eco-1 and engine-eco-2: sign-off ``equiv`` passes.
   * - S25
     - A view whose last beat had been taken at the row port was seen by no
       ``STATUS`` busy bit while it sat in the skid buffer, the write
       path's registers, the slot controller or a partition's input
       register. Every read up to 13 cycles after the beat showed the
       partitions idle, so a ``CTRL.SHIFT`` change made by the manual's
       rule reached a view sent before it.
     - high
     - Each busy bit also holds while a last beat is in the skid buffer or
       its pin register, while the write path's accept and publish
       registers hold a view, and while the partition has a pending slot.
     - ``test=shift_change``: back-to-back ``STATUS`` reads from the first
       cycle after the last beat, the ``SHIFT`` write as soon as one reads
       idle, and every voxel against the model (4,608 of 4,608 beats wrong
       on the design before the fix).
   * - S26
     - The AXI slave's valid and ready outputs and ``row_ready`` took the
       registered reset through their data inputs, one edge after the logic
       behind them entered reset. ``s_axi_bvalid`` and ``s_axi_rvalid``
       stayed high for two ``axi_clk`` edges of an AXI reset, a transfer
       could be taken at the second, and a row beat taken in the second
       cycle of a core reset was lost.
     - high
     - The five AXI outputs are gated by ``axi_rst_n`` at the pin, and the
       slave's takes use the gated readies. ``row_ready``'s register takes
       ``rst_n`` at the pin, so it is low from the reset's second cycle.
     - ``test=reset_axi`` with a read and a write response waiting as the
       reset begins, and the port monitors, which check every cycle with
       the reset low at the pin; ``test=reset_core`` offers a beat across
       four core resets.
   * - S27
     - The partition's shift-mode constraints gave its inputs a hold budget
       of 0.25 ns, 0.1 ns more lenient than the top's 0.35 ns skew share
       that the functional mode uses, although the top's registers drive
       those inputs in shift mode too.
     - medium
     - The shift-mode budget is derived from the same share.
     - slice-route-7: sign-off ``slack`` passes in shift mode with it,
       removal at the fast corner +0.113 ns (``rst_n`` into
       ``u_fetch.slot[1]``).
   * - S28
     - The rule report counted a trunk wire below Metal4 only when it was
       longer than 5 um, an allowance that the manufacturability rules do
       not give, and the skew step joined a removed chain cell's two trunk
       nets by a Metal1 strap.
     - medium
     - Any Metal1 to Metal3 shape of a trunk net is a fault unless it is a
       via's landing, within the vias' enclosures or as long as the
       layer's minimum area needs. The skew step routes a joined net again
       on Metal4 and Metal5.
     - ``make rules-slice rules-engine``: 0 of 188 and 0 of 543 trunk nets
       at fault in slice-route-7 and engine-route-17. ``make
       rules-bad-trunk`` names a trunk net with a 1.2 um Metal3 wire.
