Integration of Amudarya-BP
==========================

``bp_engine`` is delivered as a hard block with four copies of the partition
``bp_slice`` and twelve SRAMs inside. It is routed on Metal2 to Metal5, its
supply pins are TopMetal1 straps over its whole height, and TopMetal2 is left
to the chip. The row stream enters on the west edge and the voxel stream
leaves on the east edge, both in the channels between the partitions. The
clock, the resets, the AXI4-Lite slave and the test ports sit on the south
edge of the centre column. Bands on Metal5 are kept free of the block's own
wires over the whole outline, so that chip-level nets can cross it.

The figures below come from the routed top of run engine-route-17 and the
routed partition of run slice-route-7, as listed in Runs, except where a
caption names an earlier run. slice-route-7 repeats slice-route-6 in every
report. The tables of the outline, pins, input capacitance and band grid
were measured on engine-route-15 and slice-route-6. engine-route-17 is
built from the same floorplan, pin and grid scripts, and its outline report
and abstract give the same die, channels, pin spans and bands. What is seen
at the ports and registers is given in the Interface of Amudarya-BP, and
only what the chip must do about it is repeated here.

Hand-off views
--------------

``make views`` brings both levels up to date through GDS, writes the top's
timing views and abstract, and copies each level's views into
``build/views/bp_engine`` and ``build/views/bp_slice``. The chip needs only
the top's folder, since the top's GDS already holds the layouts of the
partitions and the SRAMs.

.. list-table:: Views of bp_engine in build/views/bp_engine
   :header-rows: 1
   :widths: 14 28 58

   * - View
     - File
     - How it is made
   * - Layout
     - ``bp_engine.gds``
     - The flow's final GDS, with the routed partition's GDS and the kit's
       SRAM GDS merged in.
   * - Abstract
     - ``bp_engine.lef``
     - ``write_abstract_lef`` with every layer that the top uses obstructed
       over the whole outline. The band script of the flow then opens the
       reserved Metal5 bands, removes the TopMetal1 obstruction so that the
       supply pins stand alone on that layer, and clips the obstructions
       to the outline. Every pin lies inside the outline and touches its
       edge, and the abstract read-back fails on any shape that crosses
       it.
   * - Timing
     - ``bp_engine_slow.lib``, ``bp_engine_typ.lib``,
       ``bp_engine_fast.lib``
     - ``write_timing_model`` on the routed database with the flow's
       extraction, in functional mode, one corner in each session. With
       several corners loaded, the fast view would take the slow corner's
       clock-to-output. The clock tree paths of ``clk`` are then rewritten
       with the whole latency to the earliest and latest sink (see Clock).
   * - Netlist
     - ``bp_engine.v``
     - The flow's final netlist, without supply pins.
   * - Netlist with supply pins
     - ``bp_engine_pg.v``
     - ``write_verilog -include_pwr_gnd`` on the final database, with every
       instance, fill and decap cells included, as LVS sees it.
   * - Parasitics, typical
     - ``bp_engine_typ.spef``
     - The flow's extraction at the nominal capacitance.
   * - Parasitics, slow and fast
     - ``bp_engine_slow.spef``, ``bp_engine_fast.spef``
     - Copied from the level's sign-off run, which extracts the final
       database once and writes the capacitance scaled by 1.12 and 0.88.
   * - Constraints
     - ``bp_engine_func.sdc``, ``bp_engine_shift.sdc``
     - The constraints of the two modes, as sign-off reads them.

The views of release 1.2 come from engine-route-17 with slice-route-7.
Those of release 1.1 came from engine-route-15, whose top has no
``ROW_WAITS`` register. The pins, their order and the outline are the same
in both.

The slow and fast parasitics exist only after the level's sign-off run, and
``make views`` stops when that run's extraction is older than the final
database. ``make signoff`` therefore runs the sign-off of both levels first
and writes the views after them. The timing views are built from the views'
own constraints, which hold ``scan_en``, ``test_mode`` and the chain inputs
low, set no driver, load, uncertainty or derate, and leave ``axi_clk``
undeclared. So the views carry the functional mode only, and their AXI arcs
are related to ``clk``.

.. list-table:: Corners
   :header-rows: 1

   * - Corner
     - Standard cells
     - SRAM views
     - Capacitance at sign-off
   * - slow
     - 1.08 V, 125 C
     - 1.08 V, 125 C
     - 1.12 times nominal
   * - typical
     - 1.20 V, 25 C
     - 1.20 V, 25 C
     - nominal
   * - fast
     - 1.32 V, -40 C
     - 1.32 V, -55 C
     - 0.88 times nominal

The top's sign-off times each partition by its timing view, and the own
flat check (``make flat-timing``) times both levels' netlists together with
each level's sign-off extraction. Their worst slacks in the functional mode
of engine-route-17 with slice-route-7 lie within 0.11 ns of each other. The
columns are the worst endpoints of each analysis, not the same path.

.. list-table:: Worst slack, sign-off with the partition's views against flat timing, func, engine-route-17 with slice-route-7 (ns)
   :header-rows: 1

   * - Corner
     - Setup, views
     - Setup, flat
     - Hold, views
     - Hold, flat
   * - slow
     - +0.195
     - +0.088
     - +0.214
     - +0.228
   * - typical
     - +1.365
     - +1.281
     - +0.100
     - +0.169
   * - fast
     - +1.832
     - +1.770
     - +0.032
     - +0.075

The worst setup of the top's sign-off at the slow corner is inside the merge
(``u_merge/beat_valid[1]`` to ``u_merge/out_valid``), and its worst hold at
every corner is the ``row_data`` input into the row skid's pin register. The
two analyses were not compared path by path.

Outline and placement
---------------------

.. list-table:: Outline of engine-route-15 (outline report)
   :header-rows: 1

   * - Figure
     - Value
   * - Outline
     - 3866.88 x 1871.10 um
   * - Centre column
     - 802.56 um wide, x from 1532.16 to 2334.72 um
   * - Channels between the partitions
     - 34.02 um, y from 918.54 to 952.56 um
   * - Partition origins
     - on the Metal5 band grid, south copies at y 0, north copies at
       y 952.56 um

All coordinates in this document are in um from the block's lower left
corner. The band grid starts at the block's lower edge, and the height is 41
band periods and one band, so the grid maps onto itself under MX as well as
MY. To continue the chip's own bands across the block, the block's lower
edge must lie a whole number of band periods from the chip's band origin, in
any of the four orientations.

The AXI slave's registers and status counters are fixed in the south strip
below row-store bank 3, beside the south ports, and the placer puts the read
mux among them. The stream skid buffers sit at the west and east edges of the
centre column, where the channels open into it, about 1.5 mm from the stream
ports, and each stream port's buffer stands at its pin. The signal pins of each partition lie on 275 um of its east edge,
which faces the centre column. They connect to the top's own logic only and
do not concern the chip.

Pins
----

.. list-table:: Signal pins of engine-route-15 (abstract)
   :header-rows: 1
   :widths: 10 44 10 36

   * - Edge
     - Ports
     - Layer
     - Position of the pin centres along the edge (um)
   * - south
     - ``clk``
     - Metal2
     - x 1933.44
   * - south
     - ``rst_n``, ``axi_rst_n``, ``axi_clk_en`` and every ``s_axi_`` port
     - Metal2
     - x 1587.84 to 2241.60
   * - south
     - ``test_mode``, ``scan_en``
     - Metal2
     - x 1826.88, x 1914.24
   * - south
     - ``scan_in[19:0]``, ``scan_out[19:0]``
     - Metal2
     - x 1572.48 to 2294.40
   * - west
     - 43 bits of ``row_data``, ``row_last``
     - Metal5
     - y 922.53 to 940.59
   * - west
     - 21 bits of ``row_data``, ``row_valid``, ``row_ready``
     - Metal3
     - y 939.54 to 948.78
   * - east
     - 38 bits of ``vox_data``
     - Metal3
     - y 922.32 to 937.86
   * - east
     - 26 bits of ``vox_data``, ``vox_valid``, ``vox_ready``, ``vox_last``
     - Metal5
     - y 936.81 to 948.57

Pins on the south edge are 0.20 x 0.72 um (``clk`` 0.20 x 1.00 um), and pins
on the west and east edges 0.72 x 0.20 um. Every pin lies inside the outline
with one end on the edge. The exact place of every pin is
in the abstract. The stream pins lie between two bands, in the channel
between the partitions, so none of them is on a reserved track.

Each stream port meets one buffer next to its pin, so the chip's driver or
receiver sees that buffer and the short wire to it. The buffers are placed
by the flow at the pins, and the channel wires behind them are repeated
inside the block. In engine-route-15 the 134 stream buffers stand 1.6 to
54.8 um from their pins. 133 of them are ``sg13g2_buf_4`` and one was
resized to ``sg13g2_buf_8`` by the placement repair.

.. list-table:: Stream ports in the slow timing view of engine-route-15
   :header-rows: 1

   * - Port
     - Direction
     - Input capacitance (pF)
     - Driven by
   * - ``row_data``
     - in
     - 0.0043 to 0.0163
     -
   * - ``row_valid``, ``row_last``
     - in
     - 0.0072, 0.0112
     -
   * - ``vox_ready``
     - in
     - 0.0132
     -
   * - ``row_ready``
     - out
     -
     - ``sg13g2_buf_4`` at the pin
   * - ``vox_valid``, ``vox_data``, ``vox_last``
     - out
     -
     - ``sg13g2_buf_4`` at the pin

The input pin of ``sg13g2_buf_4`` is 3.5 fF at the slow corner, 3.7 fF at
the typical one and 4.0 fF at the fast one, and the rest of each figure
above is its wire to the pin. Other inputs keep long wires inside the
block: ``rst_n`` loads its driver with 0.151 pF, the ``scan_in`` ports with
up to 0.250 pF, and every other input with under 0.025 pF.

Clock
-----

``clk`` drives a hand-built trunk to the four partitions' clock pins and to
the roots of the top's own tree. ``axi_clk`` is ``clk`` through the clock
gate ``sg13g2_slgcp_1`` and is a branch of the same tree, balanced with it.
The chip supplies one clock pin only.

.. list-table:: Clock arrival from the clk pin, engine-route-17 with slice-route-7, sign-off extraction (ns)
   :header-rows: 1

   * - Corner
     - Top registers, earliest
     - Top registers, mean
     - Top registers, latest
     - Top skew
     - Flat, latest
     - Flat skew
   * - slow
     - 4.198
     - 4.321
     - 4.472
     - 0.274
     - 4.540
     - 0.343
   * - typical
     - 2.662
     - 2.744
     - 2.860
     - 0.199
     - 2.903
     - 0.241
   * - fast
     - 1.800
     - 1.868
     - 1.962
     - 0.162
     - 1.988
     - 0.188

The top's registers are its 2,813 registers of ``clk`` and ``axi_clk``
(``make clock-engine``). The flat figures take all 13,605 registers of both
levels (``make clock-flat``). The earliest register at every corner is a top
register of the crossbar or a request queue, and the latest flat register is
a partition's lane register. The limits are 0.35 ns of skew at the top,
0.6 ns flat and 5.1 ns of flat insertion delay. The partitions' clock pins
see the clock at 2.138 to 2.180 ns at the slow corner.

The port budgets count from the mean arrival at the top's registers, so the
budgets hold when the chip's registers that face the block's ports are
clocked at about that mean arrival, and the chip's tree reaches the ``clk``
pin earlier by the same amount. The timing views give ``clk`` the clock tree
paths below: the earliest and the latest arrival at any sink of the block,
row-store SRAM clock pins included, with each partition's own clock latency
from its view added at its clock pin. ``write_timing_model`` chooses those
sinks by that sum but writes the arrival at the pin alone, so the flow
writes the sums into the views itself and logs the sink of each.

.. list-table:: Clock tree paths of clk in the timing views of engine-route-17 (ns)
   :header-rows: 1

   * - Corner
     - ``min_clock_tree_path``, rise and fall
     - ``max_clock_tree_path``, rise and fall
     - Earliest and latest sink
   * - slow
     - 3.672, 3.807
     - 4.344, 4.492
     - ``u_slice_1`` clock pin, then ``u_slice_2`` (rise) and ``u_row_writer/row_beat[1]`` (fall)
   * - typical
     - 2.379, 2.479
     - 2.833, 2.938
     - ``u_bank_sram_2`` clock pin (rise) and ``u_slice_1`` (fall), then ``u_slice_2`` (rise) and ``u_row_writer/row_beat[1]`` (fall)
   * - fast
     - 1.651, 1.709
     - 1.982, 2.042
     - ``u_bank_sram_2`` clock pin, then ``u_slice_2`` (rise) and ``u_row_writer/slot[0]`` (fall)

The views are written from the flow's own extraction at nominal
capacitance and without a driving cell on ``clk``, so their latest arrival
lies up to 0.2 ns below the sign-off figures in the table above (slow
corner). The earliest sinks are a partition's clock pin with its view's
internal latency, or a row-store SRAM, whose clock runs about 0.5 ns ahead
of the registers by design. A chip tree that balances on the
registers should use the mean arrival of the table above.

Ports and budgets by mode
-------------------------

Every budget is the time outside the block, counted from the mean arrival at
the top's registers at each corner. The minimum budget, which bounds the chip's
side of a hold check, is 0 ns on every port. The block was timed with a
``sg13g2_buf_4`` driving each input, ``clk`` included, 20 fF on each output,
5% on-chip variation and 0.26 ns (setup) and 0.05 ns (hold) of clock
uncertainty.

.. list-table:: Port budgets (ns outside the block)
   :header-rows: 1
   :widths: 34 10 20 18 18

   * - Ports
     - Direction
     - Clock
     - ``func``
     - ``shift``
   * - ``row_valid``, ``row_data``, ``row_last``
     - in
     - ``clk``
     - 5.65
     - 20
   * - ``row_ready``
     - out
     - ``clk``
     - 5.65
     - 20
   * - ``vox_ready``
     - in
     - ``clk``
     - 3.9
     - 20
   * - ``vox_valid``, ``vox_data``, ``vox_last``
     - out
     - ``clk``
     - 3.9
     - 20
   * - ``s_axi_`` inputs
     - in
     - ``axi_clk``
     - 8.7
     - 20
   * - ``s_axi_`` outputs
     - out
     - ``axi_clk``
     - 8.7
     - 20
   * - ``axi_rst_n``
     - in
     - ``axi_clk``
     - 4.34
     - 20
   * - ``rst_n``
     - in
     - ``clk``
     - 4.34
     - 20
   * - ``axi_clk_en``
     - in
     - ``clk``, clock-gating check
     - 4.34
     - 20
   * - ``scan_in``
     - in
     - ``clk``
     - 4.34
     - 20
   * - ``scan_out``
     - out
     - ``clk``
     - 4.34
     - 20
   * - ``scan_en``, ``test_mode``
     - in
     - none
     - held at 0
     - held at 1

In ``func`` the core period is 8.6806 ns. ``axi_clk`` has twice that period
(17.3612 ns) and rises on the ``clk`` edge that ends a cycle in which
``axi_clk_en`` is high. The chip's clock controller drives ``axi_clk_en``
high in every second ``clk`` cycle, in phase with the AXI master's clock, so
that the block's AXI registers and the master are clocked on the same edges.
``axi_clk_en`` goes to the gate's enable with no register in between and is
timed as a clock-gating check. It must keep running through both resets,
because ``axi_rst_n`` is registered on ``axi_clk``. In ``shift`` the period is
50 ns, ``test_mode`` opens the AXI gate and ``axi_clk`` follows ``clk``.

The timing views relate the AXI ports to ``clk``. A chip-level analysis with
them therefore times an AXI path in one ``clk`` period unless the chip's
constraints give it two, with a setup multicycle of 2 and the matching hold
multicycle of 1. ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``,
``s_axi_arready`` and ``s_axi_rvalid`` are each the AND of a register and
the ``axi_rst_n`` pin, so each of them also depends on ``axi_rst_n`` within
the cycle.

In ``func`` the chain inputs carry a budget and no case analysis.
``scan_en`` at 0 blocks them at the scan flops, and the budget lets the
flow repair their wires for slew and capacitance. The timing views hold them
low.

The partitions' ports are internal and registered on both sides. A
partition's inputs are constrained to hold with their data 0.35 ns ahead of
its registers' mean clock arrival, the top's skew share, in both ``func``
and ``shift``, because the top times each partition by its timing view,
which carries the partition's clock latency without the top's derate. This budget changes none of the block's
port budgets.

Resets
------

Both resets are active low and synchronous. The chip drives each from a
register on the clock named in the budgets, and the block registers each at
its pin.

.. list-table:: Resets
   :header-rows: 1
   :widths: 14 14 22 50

   * - Reset
     - Clock
     - Minimum length
     - What it clears
   * - ``rst_n``
     - ``clk``
     - 8 ``clk`` cycles
     - The row store, the crossbar, the partitions, the voxel stream,
       ``STATUS.DISCARD`` and the counters. ``CTRL`` and the AXI slave are
       unaffected.
   * - ``axi_rst_n``
     - ``axi_clk``
     - 4 ``axi_clk`` cycles (8 ``clk`` cycles)
     - ``CTRL``, whose ``ENABLE`` falls and stops the row stream at most
       one beat after the reset's second ``axi_clk`` edge, and any AXI
       transfer in progress. The core goes on computing and sending the
       views that it holds.

After every core reset the row source must either finish the view that it
was sending or, when it was between views, send one flush beat with
``row_last`` set before the next header, because the block drops every beat
up to and including the first one with ``row_last``. ``row_ready`` is low
from the second cycle of the reset until after it ends. The voxel sink must
discard the beats that it received since the last ``vox_last``, since a slice
that was being sent ends without it. The stream then begins again with slice
0 of the first tile that is finished after the reset. The behaviour is given
in the Interface of Amudarya-BP, sections View checks and Voxel stream.

After an AXI reset the row stream stays stopped until software writes
``CTRL.ENABLE`` again. An AXI reset during a transfer drops it, so the
master must be reset with the block.

Scan
----

``test_mode`` opens every clock gate, the AXI gate included, and makes every
internal reset follow its pin without the pin register, which is a scan flop
itself. ``rst_n`` and ``axi_rst_n`` must therefore be held high while
shifting. ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` are never
registered in the block. They run through both levels as buffered nets,
and ``scan_en`` and ``test_mode`` must stay static through each mode.

Shift runs at 20 MHz on ``clk`` (50 ns) with ``test_mode`` and ``scan_en``
at 1. The longest chain takes 704 shift cycles, 35.2 us per load at that
rate. The constraints define the functional and shift modes only, so no
capture mode is timed.

.. list-table:: Scan chains of engine-route-17 and slice-route-7 (``make scan-shift-engine``)
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bits
     - Registers
     - Chain lengths
   * - 0 to 3
     - partition ``u_slice_0``
     - 674, 675, 674, 675
   * - 4 to 7
     - partition ``u_slice_1``
     - 674, 675, 674, 675
   * - 8 to 11
     - partition ``u_slice_2``
     - 674, 675, 674, 675
   * - 12 to 15
     - partition ``u_slice_3``
     - 674, 675, 674, 675
   * - 16 to 19
     - the top's own registers
     - 703, 703, 703, 704

Every one of the 13,605 flops is a scan flop on one of the twenty chains,
and a shift through all of them on the final netlists returned every
pattern unchanged.

.. list-table:: Shift-mode results of engine-route-17 with slice-route-7
   :header-rows: 1

   * - Check
     - Result
   * - Flat setup, slow (``make flat-timing``)
     - +7.733 ns
   * - Flat hold, fast (``make flat-timing``)
     - +0.075 ns
   * - Sign-off setup, slow
     - +7.733 ns from ``axi_rst_n`` to ``s_axi_awready`` at the tester's budgets, +20.909 ns into registers
   * - Sign-off hold, fast
     - +0.032 ns at ``u_row_skid/in_data[63]``
   * - Sign-off capacitance, slow, worst pin
     - 50.1 fF against 64 fF at ``u_bank_sram_0/u_macro/B_DOUT[26]``

Metal5 band grid
----------------

.. list-table:: Band grid of engine-route-15
   :header-rows: 1

   * - Figure
     - Value
   * - Layer and direction
     - Metal5, horizontal, 0.42 um track pitch
   * - Origin
     - the block's lower edge, y 0
   * - Band width
     - 27 tracks, 11.34 um
   * - Period
     - 108 tracks, 45.36 um
   * - Bands
     - 42, band ``k`` from y ``45.36*k`` to ``45.36*k + 11.34``, the last
       from 1859.76 to 1871.10 um
   * - Block wires in the bands (rule report)
     - 0 signal and clock wires, 0 supply wires

The partitions' bands lie on the same grid (outline report of
engine-route-15), so every band is open across the whole width of the block.
The abstract obstructs Metal1 to Metal4 over the whole outline and Metal5
outside the bands. A chip-level net therefore crosses the block horizontally
on Metal5 inside a band, and enters or leaves it at the west or east edge or
through a via to the layers above. It cannot connect to anything in the
block. The abstract leaves TopMetal1 open outside the supply straps and the
eight short straps beside the row-store macros, which it obstructs, and holds
nothing on TopMetal2. The channel between the partitions (y 918.54 to
952.56 um) lies between bands 20 and 21 and holds the top's stream buses and
pins on Metal3 and Metal5. It is not a band.

Supply
------

The block has one supply, VDD at 1.2 V with VSS. Its pins are the TopMetal1
straps on the partitions' strap tracks, which run over the whole height of
the block. The abstract of engine-route-15 holds 95 TopMetal1 pin shapes of
VDD and 92 of VSS. They are the 53 VDD and 52 VSS straps, and 42 VDD and 40
VSS short shapes on the same straps, which span the channel between the
partitions on either side of the centre column. The grid also has eight
short VSS straps on TopMetal1, 235.62 um long, at x 1560.06 and 2305.62 um
beside the row-store macros, off the strap tracks. They are not pins, and
the abstract obstructs them. The chip's straps on TopMetal2 cross the pins
and connect through TopVia2.

Both levels build their grid the same way. The Metal1 rails reach every
TopMetal1 strap of their net through a via stack, and no supply strap runs
on Metal2, Metal3 or Metal4. A stack may not place its Metal5 pad in a
reserved band, so the rails under a band have no stack of their own. Under
each TopMetal1 strap, a Metal2 bridge joins them to the nearest rail of their
net two rows beyond the band on either side. Metal5 straps stand only over
the SRAMs, where they connect the macros' Metal4 supply pins to TopMetal1.

.. list-table:: Supply grid of both levels, from their flow scripts
   :header-rows: 1
   :widths: 14 14 12 60

   * - Layer
     - Direction
     - Width (um)
     - Position
   * - TopMetal1 (pins)
     - vertical
     - 2.2
     - VDD at x ``36.48 + 72.96*k`` (53 straps, 36.48 to 3830.40 um), VSS
       at x ``72.96*k`` (52 straps, 72.96 to 3793.92 um), on the partitions'
       strap tracks
   * - Metal5
     - horizontal
     - 2.0
     - over the SRAMs only, one VSS and one VDD strap between each two
       bands, 19.95 and 36.75 um above a band's lower edge
   * - Metal2 (bridges)
     - vertical
     - 1.93
     - under a TopMetal1 strap wherever rails of its net run under a band
   * - Metal1
     - horizontal
     - 0.44
     - rails on every standard-cell row, each with a via stack to every
       TopMetal1 strap of its net outside the bands

The strap pattern on TopMetal1 maps onto itself under MY.

.. list-table:: Static IR drop, slice-route-7 and engine-route-17 (``make ir-sum``)
   :header-rows: 1

   * - Rail
     - ``bp_slice``
     - ``bp_engine``
     - Flat
     - Limit, flat
   * - VDD
     - 0.137%
     - 0.098%
     - 0.235%
     - 3%
   * - VSS
     - 0.126%
     - 0.118%
     - 0.244%
     - 3%

Each level's limit is 1.5%. The drop is computed with ideal supplies on the
TopMetal1 pin shapes, so the chip's own drop down to those straps is not in
these figures. The specification sets no share for the chip's grid above the
straps.

Estimates
---------

.. list-table:: What rests on an estimate
   :header-rows: 1
   :widths: 30 50 20

   * - Item
     - Estimate
     - Run
   * - Partitions in the top's timing
     - The top's sign-off times each partition by its timing view, which was
       written from the flow's single extraction and carries the partition's
       clock latency without the top's derate. The hold budget of the
       partition's inputs covers the difference. The flat check
       with both levels' sign-off extraction found -0.036 ns of hold on a
       path into partition 2 in engine-route-3, without that budget. With
       it, its worst hold at the fast corner was +0.033 ns in
       engine-route-4, +0.052 ns in engine-route-15 and +0.075 ns in
       engine-route-17.
     - slice-route-7, engine-route-17
   * - Timing views of the top
     - Written from the flow's nominal extraction at every corner, while
       sign-off reads 1.12 and 0.88 times the capacitance at the slow and fast
       corners. Their latest clock arrival lies up to 0.2 ns below
       sign-off's (see Clock).
     - engine-route-17
   * - Extraction
     - The kit's extraction rules are nominal only. The slow and fast
       corners scale the nominal capacitance, in sign-off and in the slow
       and fast parasitics of the views alike.
     - engine-route-17
   * - SRAM fast corner
     - The SRAM's fast view is at -55 C, the standard cells' at -40 C.
     - every run
   * - Power and IR drop
     - Activity from the bench without cell delays, so glitch power is left
       out. Each partition counts with the 26.97 mW of its own run. IR drop
       is static only.
     - slice-route-7, engine-route-17
   * - Partition and SRAMs in the top's checks
     - The top was routed against the partition's abstract. The top's DRC
       and LVS treat the partitions and the SRAMs as black boxes, and the
       partition's own run passed both, so the merged layout has not been
       checked as a whole. One sign-off run of engine-route-9 (the second
       try of the release run) did check DRC over the partitions' layout,
       the SRAMs still black boxes. Its front, back, wells and five of six
       extra decks gave no marker, and the sixth had not ended after two
       hours.
     - slice-route-7, engine-route-17
   * - Antenna at the partition's inputs
     - Not checked, since the partition's abstract has no gate area.
     - engine-route-17
   * - Density
     - Not checked at either level.
     - slice-route-7, engine-route-17

Open items
----------

The whole sign-off run of each level ends SIGNOFF PASS: the partition on
slice-route-7 and the top on engine-route-17. The project's rule reports pass
on both databases, with 0 of 543 trunk nets at fault at the top and 0 of
188 in the partition under the rule that allows no trunk wire below Metal4
beyond a via's landing, and every other count at 0, and every own check
passes. The release run is recorded in Runs. The table below holds what the
chip must still take care of.

.. list-table:: Open items
   :header-rows: 1
   :widths: 24 46 30

   * - Item
     - Figure
     - Effect at the chip
   * - Row ends past the outline
     - The cells at the west and east ends of the rows draw NWell 0.24 um
       and pSD 0.07 um past the outline of both levels, as the kit draws
       them. Pins, supply wiring and cell pin shapes lie inside.
     - A block that abuts the west or east edge must keep the kit's well
       and implant spacing to those shapes.

What is missing from the hand-off is listed under Hand-off views.
