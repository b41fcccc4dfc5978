# Amudarya-BP

Amudarya-BP is the helical filtered-backprojection engine of a CT
reconstruction ASIC, in IHP SG13G2 at 115.2 MHz. It takes ramp-filtered
detector rows, rebinned to parallel beams, on a 64-bit valid/ready stream,
keeps eight views of them in a row store of four two-port SRAMs, and
accumulates four pitch-locked slices of one tile at once. The top level
`bp_engine` holds the row store, a 4x4 crossbar with bank arbiters, the
AXI4-Lite setup registers and the stream ports. Four copies of the hardened
partition `bp_slice` each blend their slice's two rows into a ping-pong
window buffer and run two voxel lanes into two tile SRAMs, so the engine
performs eight voxel updates per cycle. Finished tiles leave on a 64-bit
valid/ready stream. This release uses a tile edge of 24 voxels.

<img src="runs/bp_engine_route/layout_gds.png" width="640" alt="bp_engine from its GDS">

The whole engine drawn from its GDS (run engine-route-16, `make -f
flow/engine.mk engine-route-report`, Activ, GatPoly and Metal1 to Metal5):
the four `bp_slice` partitions with their own layout, each with its two tile
SRAMs along the die's outer edge and its logic and wiring below them, the
four row-store banks stacked in the centre column with the crossbar, the
arbiters and the merge between them, the stream buses in the channels
between the partitions and the AXI slave in the south strip.

## Status

**Release 1.2 is commit `dbe89f7`, and the design is signed off.** `make
signoff` from a fresh clone of it with an empty build folder took 85
minutes and ended with exit status 0: both levels give **SIGNOFF PASS** in
their whole `signoff run`, `bp_slice` (slice-route-7, 30 checks) and
`bp_engine` (engine-route-17, 31 checks), and every own check passes.
`make release` on its build passed at both levels
([runs/release/record.rst](runs/release/record.rst)).

Release 1.2 is an engineering change laid out as a new run of the top. It
changes the top's RTL in three places: `STATUS` bits 11:8 now also cover a view from the cycle after its last beat is taken until
each partition has begun it, the AXI slave's valid and ready outputs are
gated by `axi_rst_n` at the pin, and `row_ready` is cleared by `rst_n` at the
pin at the reset's first edge (see the Interface of Amudarya-BP). The
`ROW_WAITS` register is part of the RTL, so the top is laid out as a new run
with it rather than as an ECO. The partition's shift-mode hold budget now
comes from the top's 0.35 ns skew share, and the rule report counts any trunk
wire below Metal4 beyond a via's landing as a fault, with no length
allowance. The run records are in
[runs/bp_slice_route/record.rst](runs/bp_slice_route/record.rst) and
[runs/bp_engine_route/record.rst](runs/bp_engine_route/record.rst), the run
table in [runs/runs.rst](runs/runs.rst).

The release run rebuilt the databases of the working build's runs, with the
same digests from the top's placement to its final database. The hand-off
is the views that `make signoff` writes to `build/views/bp_engine` and
`build/views/bp_slice`, from engine-route-17 with the partition of
slice-route-7. slice-route-7 repeats slice-route-6 byte for byte in every
excerpt and picture.

**Earlier releases.** Release 1.1 (commit `60af13b`) gave SIGNOFF PASS at
both levels but was not signed off in full, because the top's registers
spread 0.408 ns against the 0.35 ns share. Release 1.0 (commit `84ba5ae`)
failed the own rule reports. The `ROW_WAITS` ECO on the routed top
engine-route-16, release 1.1's top with the first skew step (engine-eco-2,
its own configuration `signoff/bp_engine_eco.toml`), passed its sign-off in
the working build and was never released. Its patches in `eco/`, its stage
scripts (`flow/eco.mk`, `flow/bp_engine/eco_*.tcl`, `eco_*.py`) and its
design description stay in the tree outside `make signoff`, `make release`
and CI, and run at commit `0ec1957`. Its database was not rebuilt on this
machine, so the rule report under the strict trunk rule has no count for it.
By its scripts it keeps the three Metal1 straps that engine-route-16's skew
step drew on trunk nets, which that rule would count as faults.

**Weaknesses.**

* The skew step still stops short of its 0.25 ns aim. After it took one
  chain cell out, the top's registers spread 0.274 ns at the slow corner.
* The top's hold slack at sign-off is +0.032 ns (+0.052 ns in
  engine-route-16), and flat hold at the fast corner +0.075 ns.
* The balancing cells' antenna repair at the top makes four `sg13g2_buf_1`
  chain cells `sg13g2_buf_4` after the clock tree is balanced, so their
  delay is not the one that the balancing step chose. The skew step and the
  repair then work from the extraction.
* `STATUS` bits 11:8 also pulse for a beat with `row_last` that no partition
  begins (a discarded view, or the flush beat after a core reset) until the
  write path takes it, as the interface manual states. The bench checks the
  bits for views sent to idle partitions, not with the partitions up to
  three views apart.
* The cells at the west and east ends of the rows draw NWell 0.24 um and
  pSD 0.07 um past the outline of both levels, as the kit draws them. Only
  pins, supply wiring and cell pin shapes are held inside the outline.
* The top's timing views are written with the flow's nominal extraction at
  every corner, not with sign-off's scaled extraction.
* The row stream's pin-to-register time was measured on its own on
  engine-route-15 (+0.322 ns of slack) and not again. In engine-route-17
  those paths are inside the sign-off setup slack.

CI runs in two lanes side by side within the machine's 15 cores. `make ci`
from a fresh clone of `13dfc35` with an empty home folder passed in 451 s,
at a lower priority beside the release run's partition flow, against the
20-minute aim. The bench of the ECO's patched copy has left CI, since the
RTL holds `ROW_WAITS` itself.

RTL freeze is declared at commit `d4df49f`. The engineering change of
release 1.2 changed the top's RTL after it, as the record of engine-route-17
lists.

The figures below come from slice-route-7 and engine-route-17, built in the
working build at commit `dbe89f7` and rebuilt by the release run of the same
commit with the same figures, as measured by the sign-off runs and own checks
named in each row ([runs/runs.rst](runs/runs.rst)).

<img src="runs/bp_slice_route/layout.png" width="480" alt="routed bp_slice">

The routed partition (run slice-route-7, the same picture as slice-route-6):
the two tile SRAMs along its outer edge, the logic below them, its pins on
the edge that faces the centre column, and the Metal5 bands reserved for
chip-level nets across the whole outline.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, OCV 5% | 8.6806 ns, slack at least 0 | bp_slice +0.501 ns, bp_engine +0.195 ns at sign-off; flat +0.088 ns | slice-route-7, engine-route-17 |
| Hold, fast corner | slack at least 0 | bp_slice +0.082 ns, bp_engine +0.032 ns at sign-off; flat +0.075 ns | slice-route-7, engine-route-17 |
| Row stream, pin to first register | about 2.8 ns | inside the sign-off setup slack; measured alone on engine-route-15, +0.322 ns | engine-route-17, engine-route-15 |
| Throughput | at least 7.85 updates per cycle | 8.00 | bench, test=workload |
| Cells per partition | 17,000 planned | 19,883 after synthesis, 25,129 placed | slice-route-7 |
| Cells of the top's own logic | 12,500 planned | 11,130 after synthesis | engine-route-17 |
| Partition utilization | 50% | 50.41% routed | slice-route-7 |
| Partition skew | 0.25 ns | 0.176 ns slow, 0.118 ns typical, 0.089 ns fast | slice-route-7 |
| Top skew | 0.35 ns | 0.274 ns slow, 0.199 ns typical, 0.162 ns fast | engine-route-17 |
| Flat skew, insertion delay | 0.6 ns, 5.1 ns | 0.343 ns, 4.540 ns at the slow corner | engine-route-17 |
| Static IR drop | 1.5% per level, 3% flat | bp_slice 0.137%, bp_engine 0.118%; VDD 0.235%, VSS 0.244% flat | slice-route-7, engine-route-17 |
| Clock-pin slew, typical | 150 ps | within the limit at both levels | slice-route-7, engine-route-17 |
| Slew, capacitance, fanout | Liberty limits | clean at both levels | slice-route-7, engine-route-17 |
| Channel between partitions | at most 40 um | 34.02 um | engine-route-17 |
| Outline | about twice as wide as tall | 3866.88 x 1871.10 um (2.07), no pin or supply shape across it | engine-route-17 |
| Rule report | 0, 0, 0 | 0, 0, 0 at both levels (reserved tracks, trunk nets with no wire below Metal4 beyond a via's landing: 0 of 188 and 0 of 543, padding) | `make rules-slice rules-engine` on slice-route-7, engine-route-17 |
| DRC, LVS | no marker | clean at both levels | slice-route-7, engine-route-17 |
| Scan | 4 chains per partition, 4 at the top | 20 chains, 13,605 flops, shift simulated on the final netlists | `make scan-shift-engine` |
| Mutants, coverage | 85% and 70%; 90% lines and branches | passed at both levels | slice-route-7, engine-route-17 |
| Power, sustained workload | reported | bp_engine 122.6 mW, bp_slice 27.0 mW | engine-route-17, slice-route-7 |

Open items stand in [signoff/pending](signoff/pending).

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `eco/` | the functional ECO's RTL and testbench patches |
| `model/` | bit-exact Python model |
| `tests/` | case generator, generated cases, model self-test, own checks and their bad inputs |
| `tb/` | testbench of `bp_engine`, its run script, and the mutants it can't see |
| `flow/` | ORFS configurations, hook scripts and SDCs of both levels, shared rule scripts |
| `scripts/` | own checks of the placed and routed databases |
| `signoff/` | sign-off configurations, locked limits and open items |
| `designs/` | design descriptions that the sign-off command reads |
| `doc/` | specification, interface, design review |
| `runs/` | run table, run records, report excerpts and layout pictures |

## Tools

The project needs the machine's `signoff` command, which is the sign-off of
the design, together with OpenROAD-flow-scripts, OpenROAD, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit in
`$PDK_ROOT`. Python needs only its standard library, except for the picture
of the whole engine from its GDS, which needs the KLayout Python module
(`$PYTHON_EXE`, or a `python3` that has it). `build/` holds every result and
is not committed.

## Commands

The test command, which `.ci/run` calls:

    make ci

It runs the model's self-test, the case regeneration check, the bench at
tile edges 24 and 28, `signoff run --only lock,design,bench,coverage` and
`--only mutants` at both levels, the partition's flow through global
placement with its constraint, macro and supply checks, the floorplan and
scan check with its bad input, `signoff run --early` on the placed partition
and the synthesized top, the four-state reset check and the scan shift of
the partition, each own check with its bad input.

Other targets: `make bench`, `make place`, `make views` (each level's
GDS, LEF abstract, Liberty per corner, netlist with and without supply pins,
SPEF per corner from the level's sign-off run and the SDC of each mode under
`build/views`), `make signoff` (both levels to GDS, each level's whole
sign-off run, the views and the own checks of both levels), `make release`
(`signoff run --release` at both levels on what `make signoff` built,
summaries under `runs/release`), `make own-layout-bad` (each layout check on
its bad input, `rules-bad-trunk` among them), and the stage targets in
`flow/flow.mk` and `flow/engine.mk`. The ECO's targets in `flow/eco.mk` are
not included by the Makefile and run at commit `0ec1957`.
