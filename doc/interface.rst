Interface of Amudarya-BP
========================

This manual gives everything that is seen at the ports and registers of
``bp_engine`` and of its partition ``bp_slice``. It is complete enough to
verify the design from. The sizes follow the tile edge ``TILE`` (24 in this
release), with ``WINDOW = 4*ceil(3*TILE/8)`` channels (36),
``ROW_BEATS = WINDOW/4`` (9) and ``LANE_VOXELS = TILE*TILE/2`` (288).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 115.2 MHz (8.680 ns). Every register of the engine runs on
       it or on the gated ``axi_clk``.
   * - ``axi_clk_en``
     - in
     - AXI clock phase from the chip's clock controller. High in the ``clk``
       cycle that ends on an AXI clock edge, low in the other. It goes to the
       enable of the AXI clock gate without a register, so the block's
       ``axi_clk`` rises on exactly the ``clk`` edges on which the AXI master's
       clock rises.
   * - ``rst_n``
     - in
     - Core reset, active low, synchronous to ``clk``. At least 8 ``clk``
       cycles long.
   * - ``axi_rst_n``
     - in
     - AXI reset, active low, synchronous to ``axi_clk``. At least 4
       ``axi_clk`` cycles (8 ``clk`` cycles) long.
   * - ``scan_en``, ``test_mode``
     - in
     - Scan controls, unregistered. ``test_mode`` opens every clock gate and
       makes every internal reset follow its pin
       (``rst_n`` or ``axi_rst_n``) without the pin register. Both are 0 in functional
       mode.
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - in, out
     - Twenty scan chains: bits ``4p`` to ``4p+3`` run through partition
       ``p``, bits 16 to 19 through the top's own registers.

The minimum reset lengths cover the reset registers at the pins, the second
reset register at each partition and every handshake register between the
top and the partitions, so every pulse that is in flight when a reset is
asserted is cleared before the reset ends.

Row stream (west edge)
----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``row_valid``
     - in
     - A beat is offered.
   * - ``row_ready``
     - out
     - The engine takes the beat in this cycle. Registered at the port.
   * - ``row_data[63:0]``
     - in
     - The beat.
   * - ``row_last``
     - in
     - Last beat of a view.

A beat is transferred in each cycle in which ``row_valid`` and
``row_ready`` are both high. The source holds ``row_data`` and ``row_last``
while ``row_valid`` is high and ``row_ready`` is low. ``row_valid`` may
fall again before its beat is taken. The port registers ``row_valid`` and
``row_ready`` at the pins, so a withdrawn offer changes nothing but
``ROW_WAITS``. In any ``n`` consecutive ``clk`` cycles the engine takes at
most ``n/2 + 3`` beats, so over a long stream it takes at most one beat
every two cycles, which is the acquisition link's rate. ``row_ready`` is
low from the second cycle of a core reset until after the reset ends, and
while ``CTRL.ENABLE`` is 0.

A beat holds two 32-bit words, word 0 in bits 31:0 and word 1 in bits
63:32. A word holds two 16-bit samples, the lower channel in its low half.
So beat ``b`` of a row carries channels ``4b`` to ``4b+3`` of the window,
from the least significant bits up.

View format
~~~~~~~~~~~

A view is a header of six beats followed, for a normal view, by the eight
rows 0 to 7, each of ``ROW_BEATS`` beats. ``row_last`` is set on the last
beat of the view and on no other. A normal view has ``6 + 2*WINDOW`` beats
(78) and a drain-only view has 6.

.. list-table:: Header
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - 0
     - 15:0
     - ``view``: view number, carried for the source's own use
   * - 0
     - 31:16
     - ``tile``: tile number
   * - 0
     - 32
     - ``drain_only``: the view carries no rows
   * - 0
     - 63:33
     - reserved, ignored
   * - 1
     - 23:0
     - ``origin``: detector coordinate of voxel (0, 0), unsigned, 16
       fraction bits, in channels from window channel 0
   * - 1
     - 43:24
     - ``step_x``: coordinate step per voxel in x, two's complement, 16
       fraction bits
   * - 1
     - 63:44
     - ``step_y``: coordinate step per voxel in y, two's complement, 16
       fraction bits
   * - 2 + s
     - 2:0
     - ``row_a`` of slice ``s``: first row index (0 to 7)
   * - 2 + s
     - 10:8
     - ``row_b`` of slice ``s``: second row index (0 to 7)
   * - 2 + s
     - 31:11, 7:3
     - reserved, ignored
   * - 2 + s
     - 47:32
     - ``coef_a`` of slice ``s``: unsigned, 15 fraction bits
   * - 2 + s
     - 63:48
     - ``coef_b`` of slice ``s``: unsigned, 15 fraction bits

``row_a`` and ``row_b`` may be equal, and several slices may name one row.

View checks
~~~~~~~~~~~

A view is accepted when it has 6 beats and ``drain_only`` is 1, or
``6 + 2*WINDOW`` beats and ``drain_only`` is 0. Every other view, whatever
its length, is discarded: it is never seen by the partitions, it counts in
``DISCARDS`` and it sets ``STATUS.DISCARD``, both at the same ``clk``
edge. A discarded normal view costs only its own contribution, since tiles
are told apart by their numbers. A discarded drain-only view leaves the
open tile open, so the next normal view adds to it when it carries the same
tile number.

After a core reset the engine drops every beat up to and including the first
one with ``row_last`` set, because it cannot tell where in a view the source
is. A beat taken before ``row_ready`` falls counts as sent and is dropped
with its view. So after each core reset the source must either finish the
view that it was sending or, when it was between views, send one flush beat
with ``row_last`` set before the next header. The flush beat's data is
ignored.

Voxel stream (east edge)
------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``vox_valid``
     - out
     - A beat is offered. Registered at the port.
   * - ``vox_ready``
     - in
     - The sink takes the beat in this cycle.
   * - ``vox_data[63:0]``
     - out
     - The beat. Registered at the port.
   * - ``vox_last``
     - out
     - Last beat of one slice of a tile. Registered at the port.

A beat is transferred in each cycle in which ``vox_valid`` and ``vox_ready``
are both high. Once ``vox_valid`` is high, it and the data stay unchanged
until the beat is taken, except at a core reset. ``vox_ready`` may stay low
for any time; the engine then stalls and loses nothing.

Each finished tile leaves as four slices in the order 0, 1, 2, 3. A slice
is ``LANE_VOXELS`` beats in raster order, ``y`` from 0 to ``TILE-1`` and,
in each row, ``x`` from 0 to ``TILE-1`` in steps of 2. The beat for ``(x,
y)`` is ``{voxel(x+1, y), voxel(x, y)}``, so the even voxel is in bits 31:0.
``vox_last`` is set on the last beat of each slice.

A core reset drops a tile that is being accumulated or sent. ``rst_n`` is
registered at its pin and the port registers take it through their data
inputs, so ``vox_valid`` is low from the third cycle of the reset, and a
beat taken before then is an ordinary beat of the stream. A slice that was
being sent ends without ``vox_last``. The sink must discard the beats that
it received since the last ``vox_last``. After the reset the stream begins again with
slice 0 of the first tile that is finished after the reset.

Computation
-----------

All arithmetic is on integers, and the reference model gives the same bits.

Window samples
~~~~~~~~~~~~~~

For slice ``s`` and window channel ``j`` (0 to ``WINDOW-1``), let ``a`` and
``b`` be the 16-bit signed samples of channel ``j`` in rows ``row_a`` and
``row_b``. The window sample is

``w[j] = sat16((a*coef_a + b*coef_b) >>> 15)``

where ``>>>`` is an arithmetic shift (rounding toward minus infinity) and
``sat16`` limits the result to -32768 to 32767.

Voxel contribution
~~~~~~~~~~~~~~~~~~

For voxel ``(x, y)``, with ``x`` and ``y`` from 0 to ``TILE-1``, the
coordinate is

``u = (origin + x*step_x + y*step_y) mod 2^24``

with the steps sign-extended. Its integer part is ``i = u[23:16]`` and its
interpolation fraction is ``f = u[15:8]``. The interpolated sample is

``p = w[i]*256 + (w[i+1] - w[i])*f`` when ``i <= WINDOW-2``, and ``p = 0``
otherwise.

The contribution is ``c = p >>> CTRL.SHIFT``, sign-extended to 32 bits.
Voxels are 32-bit and wrap modulo ``2^32``.

Tiles
~~~~~

Each partition keeps one tile of ``TILE x TILE`` voxels. A normal view
starts a new tile when no tile is open, or when its ``tile`` number differs
from that of the open tile. Otherwise it adds to the open tile.

- A view that starts a tile writes ``voxel = c`` for every voxel. The tile
  memories are never cleared.
- A view that adds writes ``voxel = voxel + c``.
- A drain-only view writes nothing and leaves no tile open.
- After a core reset no tile is open.

When a view starts a tile while another is open, or a drain-only view
arrives while a tile is open, the open tile is finished and is sent on the
voxel stream while that view is computed. The last tile of a scan is
therefore sent when a drain-only view, or the first view of the next scan,
arrives.

Setup (AXI4-Lite, south edge)
-----------------------------

The ``s_axi_`` ports are an AXI4-Lite slave without ``PROT`` signals, with
a 12-bit byte address and 32-bit data, clocked by ``axi_clk`` and reset by
``axi_rst_n``. Address bits 1:0 are ignored. Write and read channels are
independent. The slave takes a write when both ``AWVALID`` and ``WVALID``
are high, takes one write and one read at a time, and honours ``WSTRB`` per
byte. An address that is not in the map gives ``SLVERR`` and reads as 0.
Every valid and ready output is low while ``axi_rst_n`` is low, and an
access in the first ``axi_clk`` cycle after the reset is taken normally.

.. list-table:: Registers
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x4250_1824
     - ``{0x42, 0x50, TILE, WINDOW}``
   * - 0x004
     - ``CTRL``
     - RW
     - 0x0000_0800
     - Bit 0 ``ENABLE``: accept the row stream. Bits 11:8 ``SHIFT``: the
       contribution's right shift. Other bits read 0.
   * - 0x008
     - ``STATUS``
     - RO, W1C
     - 0
     - Bit 0 ``DISCARD``: a view was discarded (write 1 to clear). Bits 11:8:
       bit ``8+p`` is 1 from the ``clk`` cycle after the last beat of a view
       is taken at the row port until partition ``p`` has begun that view,
       and while partition ``p`` fetches or computes a view or holds a
       fetched view, which includes the time that it waits for drain
       credits. It falls when none of these holds. A view that the write
       path discards, or drops after a core reset, holds the bits only until
       the write path takes its last beat. Bits 15:12: bit ``12+p`` is 1
       while partition ``p`` has a tile open. Other bits read 0.
   * - 0x00C
     - ``VIEWS``
     - RO
     - 0
     - Views accepted by the row store, modulo ``2^32``. A view counts once
       the write path has taken its last beat.
   * - 0x010
     - ``DISCARDS``
     - RO
     - 0
     - Views discarded, modulo ``2^32``. A view counts once the write
       path has taken its last beat.
   * - 0x014
     - ``SLICES``
     - RO
     - 0
     - Beats with ``vox_last`` taken by the sink, modulo ``2^32``.
   * - 0x018
     - ``BANK_WAITS``
     - RO
     - 0
     - Cycles in which a request queue head waited for a bank held by another
       partition, modulo ``2^32``.
   * - 0x01C
     - ``ROW_WAITS``
     - RO
     - 0
     - Cycles in which the row stream offered a beat that the engine did not
       take, modulo ``2^32``.

``CTRL`` belongs to the AXI domain and is reset by ``axi_rst_n``.
``STATUS.DISCARD`` and the counters belong to the core domain and are reset
by ``rst_n``; a read returns their value in the ``clk`` cycle of the
``axi_clk`` edge that takes the read.

``DISCARDS`` counts a view at the first ``clk`` edge after the write path
takes its last beat, and ``VIEWS`` at the second. Unless it waits for a
slot, the write path takes that beat at most seven cycles after the port
does. A view whose last beat is taken at the port at the edge that ends
cycle ``t`` is therefore included in a read that is taken at the edge that
ends cycle ``t+9`` or a later one for ``DISCARDS``, and ``t+10`` or a later
one for ``VIEWS``. While all eight row-store slots are held, the write path
waits at the first beat of the next view, so a view whose beats wait at the
port counts once a slot frees.

``ROW_WAITS`` counts at the row stream's port registers. A ``clk`` cycle
counts when ``row_valid`` is high and ``row_ready`` is low at the pins in
that cycle. The port registers take both at the edge that ends the cycle,
and the counter adds the cycle at the next edge, so a read that is taken at
the edge that ends cycle ``m`` includes every counted cycle up to ``m-2``.
When ``rst_n`` is low at the pin from cycle ``a`` to cycle ``b``, the
cycles ``a`` to ``b+1`` are not counted, and a read taken at the edge that
ends any cycle from ``a+2`` to ``b+3`` returns 0. Counting starts again
with cycle ``b+2``, which a read first sees at the edge that ends cycle
``b+4``. Cycle ``a-1`` is still counted. Writes to ``ROW_WAITS`` give
``OKAY`` and change nothing, as for the other read-only registers.

Requests that meet
~~~~~~~~~~~~~~~~~~

- A write of 1 to ``STATUS.DISCARD`` in the cycle in which a view is
  discarded leaves the bit set.
- A counter that is read in the cycle in which it counts returns the old
  value.
- A read of ``ROW_WAITS`` that is taken at the edge that ends cycle ``m``
  returns the count of cycles up to ``m-2``, so a wait at the pins in cycle
  ``m-1`` or ``m`` is seen only by a later read.
- A read of ``ROW_WAITS`` that is taken while a core reset is in progress
  returns 0 when its edge ends cycle ``a+2`` or a later one, and the
  transfer completes normally.
- A change of ``CTRL.SHIFT`` takes effect at the next view that a partition
  begins to compute. The four partitions are up to three views apart, so
  software changes it only while the row stream is idle and every partition
  is idle (``STATUS`` bits 11:8 all 0). Otherwise which views use the new
  value is not specified.
- A write that clears ``CTRL.ENABLE`` stops the row stream. ``row_ready``
  is low from the second ``clk`` cycle after the ``axi_clk`` edge that takes
  the write, so at most one beat is taken after that edge. Views already in
  the row store are computed and sent.
- A core reset during an AXI transfer leaves the transfer to complete
  normally. An AXI reset during a transfer drops it; the master must be
  reset too.
- An AXI reset alone returns ``CTRL`` to its reset value at the edge that
  ends the reset's second ``axi_clk`` cycle. ``row_ready`` is low from the
  second ``clk`` cycle after that edge, so at most one beat is taken after
  it, and the row stream stays stopped until ``ENABLE`` is written again.
  The core goes on computing and sending the views that it holds. Views
  that a partition begins from the third ``clk`` cycle after that edge take
  the reset value of ``SHIFT``, so a tile in progress can mix two scales.
- A core reset alone empties the row store, the partitions and the voxel
  stream as above, and leaves ``CTRL`` unchanged.

Partition ``bp_slice``
----------------------

Every functional port of the partition is registered next to its pin, on
both sides of the boundary. The top ties ``cfg_slice`` to the partition's
index.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``, ``rst_n``
     - in
     - Core clock, and the top's registered core reset.
   * - ``scan_en``, ``test_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - Scan controls and four chains, unregistered.
   * - ``rs_req``, ``rs_bank[1:0]``, ``rs_addr[8:0]``
     - out
     - One row-store read request per cycle at most.
   * - ``rs_gnt``
     - in
     - One pulse for each request, in request order.
   * - ``rs_data[31:0]``
     - in
     - The requested word, at the pin exactly two cycles after its
       ``rs_gnt`` pulse is at the pin.
   * - ``view_valid``
     - in
     - One pulse for each view that becomes readable, in slot order.
   * - ``view_fetched``
     - out
     - One pulse for each view whose last word has reached the partition.
   * - ``drain_valid``, ``drain_data[63:0]``, ``drain_last``
     - out
     - One drain beat, in the voxel stream's format.
   * - ``drain_credit``
     - in
     - One pulse gives the partition one credit.
   * - ``cfg_slice[1:0]``, ``cfg_shift[3:0]``
     - in
     - Slice index, and ``CTRL.SHIFT``.
   * - ``status[1:0]``
     - out
     - Bit 0: a tile is open. Bit 1: a view is being fetched or computed.

Row-store reads
~~~~~~~~~~~~~~~

The partition starts with four credits. Each request uses one and each
``rs_gnt`` returns it. The row store holds eight view slots. Both the top
and each partition count slots from 0 after a core reset, so the ``n``-th
``view_valid`` pulse (from 0) stands for slot ``n mod 8``. In bank ``k``,
slot ``t`` takes addresses ``{t[2:0], h, word[4:0]}``:

.. list-table:: Row-store map
   :header-rows: 1

   * - Bank
     - ``h``
     - Words
     - Content
   * - ``r mod 4``
     - ``r / 4``
     - 0 to ``WINDOW/2 - 1``
     - Row ``r``. Word ``k`` holds channels ``2k`` (bits 15:0) and ``2k+1``.
   * - every bank
     - 0
     - 24, 25
     - Header beat 0, words 0 and 1
   * - every bank
     - 0
     - 26, 27
     - Header beat 1, words 0 and 1
   * - ``s``
     - 0
     - 28, 29
     - Header beat ``2+s``, words 0 and 1

Each bank serves one request per cycle. Where requests of several
partitions meet on one bank, a round-robin arbiter at the bank serves them
in turn, and requests of one partition are always served in order. Two
partitions that read one row collide on its bank and lose cycles, not data.

A slot is written only after every partition has sent ``view_fetched`` for
the view that it held, so a write never meets a read on one address.

Drain
~~~~~

A partition sends a drain beat only while it holds a credit, and each beat
uses one. Credits that it does not use stay for the next tile. The top
gives credits to the partitions in slice order, exactly ``LANE_VOXELS`` to
each slice for each tile, and gives the next slice its first credits
before the current slice has sent its last beat. ``drain_last`` is set on
the last beat of each slice.
