Amudarya-BP specification
=========================

Amudarya-BP is the backprojection engine of the reconstruction ASIC. It
takes ramp-filtered detector rows that are already rebinned to parallel
beams, accumulates four pitch-locked slices of one tile of ``TILE x TILE``
voxels at once, and returns the finished tiles. The top level
``bp_engine`` holds the row store, the crossbar, the setup registers, the
clock gate of the AXI domain and the stream ports. Four copies of the
hardened partition ``bp_slice`` each reconstruct one slice with two voxel
lanes, so the engine performs eight voxel updates per cycle. The process is
IHP SG13G2 at 115.2 MHz, and the only memory is the kit's two-port 512x32
SRAM (``RM_IHPSG13_2P_512x32_c2_bm_bist``), twelve of them in all.

What is seen at the ports and registers, and every formula of the
computation, is given in the Interface of Amudarya-BP. This document gives
the structure, the sizes and their derivation, the clocking, the reset
behaviour and the floorplan.

Sizes
-----

The tile edge ``TILE`` is an even number from 24 to 32. This release uses
24, chosen from the cell counts below. Every other size follows from it.

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - At ``TILE`` = 24
     - Derivation
   * - ``WINDOW``
     - ``4*ceil(3*TILE/8)``
     - 36 channels
     - The tile's diagonal is ``1.414*TILE`` channels (33.9 at 24), since
       the voxel pitch equals the channel pitch. One more channel is needed
       for the interpolation, and rounding up to a multiple of four keeps
       every row a whole number of beats. ``1.5*TILE`` covers
       ``1.414*TILE + 1`` for every tile edge from 12 up.
   * - ``ROW_BEATS``
     - ``WINDOW/4``
     - 9
     - Four 16-bit samples per 64-bit beat.
   * - view length
     - ``6 + 2*WINDOW`` beats
     - 78
     - Six header beats and eight rows.
   * - ``LANE_VOXELS``
     - ``TILE*TILE/2``
     - 288
     - Each of the two lanes of a partition owns the voxels of one parity
       of ``x``. A view therefore takes ``TILE*TILE/2`` cycles (288).
   * - window buffer
     - ``2*WINDOW*16`` flops
     - 1,152
     - Two halves, one computed while the other is filled.

A view arrives in ``2*78 = 156`` cycles at the link's rate of one beat per
two cycles, and is computed in 288. The engine is therefore limited by
computation, and ``row_ready`` holds the link back between views.

Cell counts and the tile edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan budgets 17,000 cells per partition and 12,500 for the top's own
logic. The partition was synthesized by its flow at each tile edge whose
window differs (run tile-synth in the run table), and the top at 32
(engine-place-2). Counts are standard cells after synthesis without the
synthesis buffers, SRAMs excluded.

.. list-table::
   :header-rows: 1

   * - ``TILE``
     - ``WINDOW``
     - ``bp_slice``
     - Against 17,000
   * - 24
     - 36
     - 18,477
     - +8.7%
   * - 28
     - 44
     - 20,167
     - +18.6%
   * - 30
     - 48
     - 21,297
     - +25.3%
   * - 32
     - 48
     - 21,034
     - +23.7%

The top's own logic is 9,563 cells at a tile edge of 32, 23% under its
budget, and hardly depends on the tile edge, since its largest unit is the
drain merge's buffer of 64-bit beats. A tile edge of 24 comes nearest the
partition's budget and leaves the top where it is, so this release uses 24.
The window buffer and its read multiplexers are what the tile edge moves.
The partition stays 8.7% over its budget and the top 23% under it.

Data flow
---------

Row store
~~~~~~~~~

The write path takes the row stream through a skid buffer at the west edge
and writes each view into one of eight slots of the row store, four banks
of one two-port SRAM each. A bank takes one 32-bit word per cycle, so a
beat takes two cycles, which matches the link. Row ``r`` goes to bank
``r mod 4``, so the two rows that a slice blends are often in different
banks. Each bank also holds a copy of the first two header beats and the
header beat of the slice with its own index, so a partition reads its whole
header from one bank. The map is given in the Interface of Amudarya-BP,
Row-store reads.

The write path checks each view's length against its ``drain_only`` flag
and publishes the slot only when the view is complete and correct. A slot
is free again when all four partitions have reported it fetched. A
partition reports a view fetched only when the last word is in its own
register, so the SRAM has performed the last read and a later write to the
slot never meets a read on one address.

``ROW_WAITS`` is one more ``bp_engine_counter`` in the core domain. Its
count input is the row skid's port registers, a beat held in the pin
register while the ``row_ready`` that the source saw was low, so the counted
cycles are exactly the pin cycles of a refused offer, two cycles late. It is
reset by the core reset's first register, the one that also resets those
port registers, rather than by the late reset of the other counters, so
that no counted cycle is lost or doubled at the end of a reset.

The busy bits of ``STATUS`` combine each partition's own status with the
views in flight ahead of it: the last beats held in the skid buffer and its
pin register, the write path's accept and publish registers, and the
partition's pending slots in the slot controller. Each stage holds the view
until the next one has it, so no read between the last beat at the port and
the partition's start of the view finds the partition idle.

Crossbar
~~~~~~~~

Each partition issues at most one read request per cycle and holds four
credits. Its requests wait in a four-entry queue at the top, and each bank
has a round-robin arbiter over the heads of the four queues. The arbiter's
grant register drives the SRAM's address and enable pins. The word passes
through the bank output register, the crossbar output register and the
partition's input register, and is there exactly four cycles after the
grant. The grant pulse reaches the partition two cycles ahead of its word.
Since a partition's requests are served in order, the fetch unit knows
which word arrives in each cycle and needs no tags. Slices that read one
row, or rows in one bank, take turns at the bank and lose cycles, not data.

A fetch is six header requests and ``WINDOW`` row requests (42). The
fetch unit issues about 0.8 requests a cycle, since its four credits come
back after five cycles, so a fetch takes about 60 cycles when no other
partition uses the same banks. In the worst case all four partitions read
from one bank and each gets a quarter of it, about 180 cycles. Both are
inside the 288 cycles of the view being computed, so collisions cost no
throughput.

Partition
~~~~~~~~~

The fetch unit counts the ``view_valid`` pulses and, when a view is
readable and the idle half of the window buffer is free, reads the header
and then the words of its two rows in alternation. It blends each pair of
samples with the slice's two coefficients into one window sample and
writes it into the idle half. The view's tile number, flags, origin and
steps go into a second register set that swaps with the window halves.

Lane ``l`` handles the voxels with ``x mod 2 = l``, one a cycle, in
address order ``y*TILE/2 + x/2``. It steps the detector coordinate by
additions only (``2*step_x`` along a row, ``step_y`` from row to row),
reads the two window samples around it through two ``WINDOW``-to-1 read
multiplexers, interpolates with an 8-bit fraction, and adds the result to
the voxel in its tile SRAM, reading on port A and writing on port B a few
cycles later. Since each voxel is read once per view and a view lasts 288
cycles, no read can meet the write of the same address.

Tiles
~~~~~

Every header carries a tile number. A view starts a new tile when no tile
is open or when its number differs from the open tile's. A view that
starts a tile writes its contribution alone, so the tile SRAMs never need
clearing and their contents after power-up do not matter. When a tile is
open and a new one starts, each lane sends the old voxel that it reads to
the drain before overwriting it. A drain-only view drains the open tile and
writes nothing.

Drain and voxel stream
~~~~~~~~~~~~~~~~~~~~~~

The drain port runs on credits. The merge at the top gives credits to the
slices in order, ``LANE_VOXELS`` to each for each tile, and each partition
reads a voxel for the drain only while it holds a credit. The merge keeps one buffer of
16 beats, and an entry is reserved when its credit is given, so the beats
leave in the order of the credits even when two slices send at once. The
credit round trip (credit register, partition input register, lane issue,
SRAM read, drain register, top input register) is 12 cycles, and a credit
stays counted for two more cycles, so 16 entries keep the stream at one beat
a cycle across slice boundaries, where eight entries gave 0.89. A two-entry skid buffer at the east edge absorbs the registered
``vox_ready``.

Because the voxel stream carries one beat per cycle and a slice is 288
beats, partition ``p`` waits ``p`` views for its first credits and then
runs ``p`` views behind partition 0. The eight slots of the row store hold
that skew: partition 0 computes one view and holds the next, and
partition 3 is three views behind. Throughput stays at eight updates per
cycle whenever a tile has at least five views, since a tile's four slices
then leave in at most 1,152 of its 1,440 cycles. The skew costs three views
once per stream start, and each drain-only view costs one.

Throughput
~~~~~~~~~~

The figure ``updates_per_cycle`` is measured from the ports in the steady
state as ``4*TILE*TILE*V`` over the cycles between the first voxel beats of
two consecutive tiles, after partition 3 has drained once, with tiles of
``V`` views. The goal is at least 7.85.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Name
     - Description
   * - ``clk``
     - Core clock, 115.2 MHz (8.6806 ns), block pin on the south edge.
   * - ``axi_clk``
     - AXI clock, 57.6 MHz. ``clk`` through a clock gate (``sg13g2_slgcp_1``)
       enabled by the ``axi_clk_en`` pin, a generated clock with the edges
       1, 2 and 5 of ``clk``.
   * - ``func``
     - Functional mode, ``test_mode = 0``, ``scan_en = 0``.
   * - ``shift``
     - Scan shift at 20 MHz (50 ns on ``clk``), ``test_mode = 1``,
       ``scan_en = 1``.

The chip's clock controller supplies the AXI clock's phase as
``axi_clk_en``, high in the ``clk`` cycle that ends on an AXI clock edge.
It goes to the gate's enable with no register in between, because a
register would delay the enable by one cycle and put the block's AXI clock
in the opposite phase to the master's. The gate's latch closes on the
rising edge of ``clk``, so ``axi_clk_en`` is timed as a clock-gating check
with its budget of half a period. ``axi_clk`` has no divider register, so
it cannot produce a runt pulse, and it keeps running through both resets.
It is a gated branch of the core tree and is balanced with it. All paths
between ``clk`` and ``axi_clk`` are single-cycle paths of ``clk``.

``rst_n`` is registered at its pin, and the registered reset goes to the
partitions, which register it again at their pins. The top's own core logic
takes a reset that is two register stages later, so it always leaves reset
after the partitions and never sends them a pulse that they would miss.
``axi_rst_n`` is registered at its pin on ``axi_clk``. The registered
resets drive the reset pins of the control registers as timed recovery and
removal paths. Registers that drive block ports, or that pass a value into
the other reset domain, are reset through their data input instead, so
that a reset changes them only at a clock edge that the timing covers.
Two paths take a reset from its pin as well. The ``rst_n`` pin clears the
``row_ready`` register at the reset's first edge, and the ``axi_rst_n`` pin
gates the AXI slave's five valid and ready outputs, which are low from the
reset's first cycle.

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it does alone
   * - ``rst_n``
     - 8 ``clk`` cycles
     - Empties the row store, the crossbar, the partitions and the merge.
       ``row_ready`` is low from the second cycle and ``vox_valid`` from the
       third. The tile in progress is lost, and a slice that was being sent
       ends without ``vox_last``. The write path drops beats through the
       next ``row_last``. ``STATUS.DISCARD`` and the counters clear.
       ``CTRL`` and the AXI slave are unaffected.
   * - ``axi_rst_n``
     - 4 ``axi_clk`` cycles
     - Returns ``CTRL`` to its reset value at its second ``axi_clk`` edge,
       so ``ENABLE`` falls and the row stream stops at most one beat after
       that edge. The core computes and sends the views that it holds. An
       AXI transfer in progress is dropped.

The core reset's length covers its register at the pin, the partitions'
register and the top's two further stages (four cycles), and every
handshake register between the top and the partitions, each of which is
cleared within those cycles. The AXI reset's length covers its register
at the pin and the slave's response registers.

The test ports ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out``
are never registered. They run through both levels as buffered nets,
timed on the shift clock and held by case analysis in ``func``. In
``shift``, ``test_mode`` opens every clock gate, the AXI gate included, and
makes every internal reset follow its own pin, ``rst_n`` or ``axi_rst_n``,
bypassing the reset registers, which are scan flops themselves.

Every register group with a common enable sits behind a clock-gate
wrapper: the two window-buffer halves, each lane, the fetch unit, the write
path and the AXI registers. The enable pins of every SRAM port come from
registers that are clocked every cycle, so an idle cycle is a no-op at the
macro. Every flop is a scan flop. Each partition has four chains and the
top four of its own, twenty in all at the top's ports.

Floorplan
---------

The die is about 3.75 mm by 1.89 mm. The partitions fill the four quadrants
and the top's own logic fills a centre column about 800 um wide between
them. A horizontal channel of nine rows (34.02 um) separates the north and
south partitions on each side. The row stream enters at the west mouth of
the west channel, the voxel stream leaves through the east channel, and the
AXI port, the clock, the resets and the test ports sit on the south edge of
the centre column.

Partition
~~~~~~~~~

A partition is a rectangle 243 rows (918.54 um) high. Its core leaves half
a row at the south and north edges and holds 242 rows, so that no cell rail,
grid rail or via stack reaches past the outline, and the rows still map onto
themselves under MX. The top's core leaves a whole row at the south and
north edges of the die, so that its rows in the channels stay on the
partitions' row grid. Every pin and supply strap of both levels lies inside
the outline and touches its edge. Its two tile SRAMs
lie side by side along its outer long edge with their pins, which are all on
one long edge of the macro, facing the logic. Lane 0 sits under SRAM 0 and
lane 1 under SRAM 1, the window buffer between them, and the fetch unit and
all pins at the corner that faces the crossbar. The four copies are placed
R0 (north-west), MY (north-east), MX (south-west) and R180 (south-east), so
every port corner and clock pin lies near the die centre and every tile
SRAM lies along the die's north or south edge.

The width is set for 50% utilization, counted as standard-cell area (scan,
tree and repair cells included, fill and decap excluded) plus macro area
over the core, on the final layout.

Band and strap grid
~~~~~~~~~~~~~~~~~~~

On Metal5 (horizontal, 0.42 um pitch), bands of 27 tracks (11.34 um) every
108 tracks (45.36 um, twelve rows) are reserved for chip-level nets. The
bands start at each level's origin. A partition's height is
``20*45.36 + 11.34 = 918.54`` um, so its last band ends at its upper edge
and the pattern maps onto itself under MX. The height plus the channel is
``243 + 9 = 252`` rows, or 21 band periods, so with the south partitions'
origin on the die's band grid both rows of partitions land on it. The
partition's TopMetal1 straps, which are its supply pins, are placed
symmetrically about its vertical centre line, so they map onto themselves
under MY and continue the top's strap grid.

Row store
~~~~~~~~~

The four row-store SRAMs are stacked in the centre column, unrotated.
Banks 1 and 2 face the middle region, which is level with the channels and
holds the request queues, the crossbar output registers, the write path
(west) and the drain merge (east). Banks 0 and 3 face pin strips against
the backs of banks 1 and 2, which hold their arbiters and output registers.
Their nets reach the middle through the gaps of about 57 um beside banks 1
and 2, which also carry the clock trunk from the south pin. No SRAM is
rotated by 90 degrees, because its pins and supply straps would then run
against the layers' directions.

Manufacturability rules
~~~~~~~~~~~~~~~~~~~~~~~

The rules are applied by script from the kit's technology LEF at build
time, and only tighten it:

- The Metal5 bands above are routing obstructions for block signals, and
  the LEF abstracts leave them open.
- Clock trunk nets, from the root to the last trunk buffer, take a rule of
  double width and double spacing on Metal4 and Metal5. A trunk buffer is
  taken as any clock buffer, inverter or clock gate whose loads all pass the
  clock on, so the rule covers the hand-built trunk from the clock pin to
  the tree roots and every level of the tree above its last buffers,
  balancing chains included, and leaves out every net that reaches a
  register, a macro or a partition's clock pin. This reading is wider than
  the hand-built trunk alone (23 of 596 nets at the top in engine-route-13)
  and so only tightens the rule. The count follows the tree builder's
  balancing and is not a fixed figure of the design.
- Scan flops and every cell with four or more inputs, found from the
  Liberty, get one site of placement padding on each side.

A rule report from each routed database counts block wires on reserved
tracks, trunk nets off their layers or width, and padded cells placed
without their padding. Each count must be zero.

The trunk nets are routed before every other net: at the end of global
routing they are routed alone, with Metal4 and Metal5 as the only routing
layers, so that each trunk pin is reached by a via stack, and with an
antenna diode beside any trunk pin that breaks an antenna limit. Their
wires are then held as special wiring while the detailed router, the
antenna repair and the repair stage route the rest with every layer open,
and are put back as the nets' own wires at the trunk rule's widths after
each of those steps.

Power grid
~~~~~~~~~~

A partition's grid is Metal1 rails, Metal5 straps across the SRAMs' Metal4
supply pins and outside the reserved bands, and TopMetal1 straps that are
also its supply pins. No supply strap runs on Metal2, Metal3 or Metal4, so
those layers are left to signals and to the clock trunks. The top's grid is
the same over its own rows and the row-store SRAMs, its TopMetal1 straps on
the partitions' strap tracks. TopMetal2 is left to the chip, whose straps
feed the top.

The TopMetal1 straps are 2.2 um wide, VDD and VSS alternating every half
strap pitch of 72.96 um. Each rail reaches every TopMetal1 strap of its net
through a via stack from Metal1 to TopMetal1. A stack's Metal5 pad may not
stand in a reserved band, so the rails under a band, the two on its edges
included, have no stack of their own. Under each TopMetal1 strap, a Metal2
bridge joins them to the nearest rail of their net on either side, two rows
beyond the band, whose stacks stay. A bridge is as wide as the Metal2 pad of
the stack's first via (1.93 um) and has the strap's pitch, so every rail is
fed at the same places as the rails outside the bands.

These widths follow from the IR budget with a wide margin. At the
partition's 59 mW at the slow corner (the flow's report of slice-route-2),
about 0.05 uA/um2 over its logic, a rail segment of 72.96 um between two
stacks of its net feeds 3.78 um of row on either side and carries about
14 uA, which drops about 40 uV along the 0.44 um Metal1 rail. A bridge feeds
two such rails and carries about 27 uA over at most 23 um of Metal2, which
drops about 30 uV. Both lie more than two orders below the level's share of
1.5% (16 mV at 1.08 V), which the TopMetal1 straps and the chip's grid above
them take.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
   * - Row stream
     - 5.65 ns outside, leaving about 2.8 ns from the west pin to the first
       register in the channel mouth, with a skid buffer there for the
       ready round trip.
   * - Voxel stream
     - 3.9 ns outside. The last register and the ``vox_ready`` register
       sit in the east channel mouth.
   * - AXI4-Lite
     - 8.7 ns outside on the 17.36 ns ``axi_clk``.
   * - Resets, ``axi_clk_en``
     - 4.34 ns, half the core period.
   * - Test ports
     - Unregistered, 20 ns each way on the 50 ns shift clock.
   * - SRAM read
     - 6.6 ns clock-to-output at the slow corner, so the capture register
       sits at the pins with no logic in front, and the SRAM clock pins run
       about 0.5 ns ahead of their registers, taken from the address path's
       slack.
   * - Partition ports
     - Registered on both sides, 60% of the period to the top and 40%
       inside the partition. A partition's inputs hold with their data
       0.35 ns ahead of its registers' mean clock arrival, the top's skew
       share, so that a top register may lead them by that much; flat
       timing checks every path
       into a partition at each corner and mode. The partition's
       timing view carries its clock latency without the top's derate and at
       an ideal clock edge, and flat timing showed 0.09 ns more hold at an
       input register than the top read from the view (engine-route-3).
   * - Insertion delay
     - 5.1 ns flat, about 2.8 ns from the block pin to the partitions' clock
       pins and 2.3 ns inside a partition.
   * - Skew
     - 0.6 ns flat over every register of ``clk`` and ``axi_clk``, 0.25 ns
       inside a partition and 0.35 ns at the top. The split was 0.35 ns and
       0.25 ns until the routed levels were measured: the partition's
       registers spread 0.222 ns at the slow corner (slice-route-2), while
       the top's, spread over a 3.9 mm die and with the AXI slave behind two
       clock gates in the south strip, spread 0.315 ns at best
       (engine-route-9, 0.440 to 0.486 ns in engine-route-7 and 8). The
       shares still add up to the flat 0.6 ns.
   * - Static IR drop
     - 3% per rail flat, 1.5% inside a partition and 1.5% at the top.
   * - Cells
     - 17,000 per partition and 12,500 for the top's own logic.
