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

The whole engine drawn from its GDS (run engine-route-15, `make -f
flow/engine.mk engine-route-report`, Activ, GatPoly and Metal1 to Metal5):
the four `bp_slice` partitions with their own layout, each with its two tile
SRAMs along the die's outer edge and its logic and wiring below them, the
four row-store banks stacked in the centre column with the crossbar, the
arbiters and the merge between them, the stream buses in the channels
between the partitions and the AXI slave in the south strip.

## Status

**Release 1.1 is commit `60af13b`.** `make signoff` from a fresh clone of it
with an empty build folder took 156 minutes and ended with exit status 2,
because one own check fails (below), and `make release` on its build passed
at both levels ([runs/release/record.rst](runs/release/record.rst)). Both
levels give **SIGNOFF PASS** in their whole `signoff run`: `bp_slice`
(slice-route-6) and `bp_engine` (engine-route-15). Every own check passes
except one: the top's own registers spread **0.408 ns** at the slow corner
against the specification's 0.35 ns share for the top (`make
clock-engine`), which stands open in [signoff/pending](signoff/pending).
The flat skew over both levels is the same 0.408 ns, within the 0.6 ns of
the specification, and sign-off's own clock check passes. The design is
therefore not signed off in full at release 1.1.

**Release 1.0 (commit `84ba5ae`) was not signed off.** Both of its `signoff
run` verdicts were SIGNOFF PASS, but its `make signoff` ended with exit
status 2, because the own rule reports of both levels failed (37 of 187 and
127 of 529 trunk nets off their layers). Commit `56a8e8a` closed that: the
clock trunk is routed alone on Metal4 and Metal5 at the end of global
routing and held as special wiring while every other net is routed (since
`ce327c0`), and the repair stage reads its extraction at sign-off's
capacitance scale. Its fresh-clone `make signoff` passed every check.

**Release 1.1** corrects what a chip team reads first in the hand-off:

* Every pin and supply shape of both levels lies inside its outline and
  touches the edge. The partition's core leaves half a row at the south and
  north edges (242 rows) and the top's a whole row, the TopMetal1 supply
  straps and pins end exactly on the edges, and the south pins are placed
  inside the edge. The outline report and the abstract read-back fail on
  any shape across the outline.
* Each stream port meets one buffer at its pin (1.6 to 54.8 um away), so
  the chip's drivers see 0.004 to 0.016 pF instead of the channel wire
  (0.09 to 0.43 pF in engine-route-13).
* The repair stage puts a delay cell beside each register under its
  0.05 ns hold margin. The top's hold at sign-off is +0.052 ns, where it
  was +0.004 ns.
* The partition's inputs hold with the top's 0.35 ns skew share of the
  specification, where the budget had been 0.25 ns.
* The top's timing views give `clk` the earliest and latest arrival at any
  sink, the partitions' own clock latency included
  ([doc/integration.rst](doc/integration.rst), Clock).
* Generated excerpts name files relative to the checkout.

The records are in [runs/bp_slice_route/record.rst](runs/bp_slice_route/record.rst)
and [runs/bp_engine_route/record.rst](runs/bp_engine_route/record.rst),
and the run table in [runs/runs.rst](runs/runs.rst).

**Weaknesses.**

* The top's skew at the slow corner, above. The AXI read registers are
  the earliest and one register of bank arbiter 2, behind two balancing
  buffers that the clock tree stage added on placement estimates, the
  latest. The tree's estimated spread at the clock tree stage was 0.215 ns,
  and the AXI branch came out 0.244 ns earlier than estimated. No repair of
  it was tried.
* Flat setup at the slow corner is +0.037 ns, from `vox_ready` into the
  voxel skid buffer, the path that also sets the top's sign-off setup
  (+0.143 ns). The 0.106 ns between the two readings was not traced.
* The cells at the west and east ends of the rows draw NWell 0.24 um and
  pSD 0.07 um past the outline of both levels, as the kit draws them. Only
  pins, supply wiring and cell pin shapes are held inside the outline.
* The top's timing views are written with the flow's nominal extraction at
  every corner, not with sign-off's scaled extraction.
* The trunk rule covers every clock net whose loads all pass the clock on,
  the upper tree and its balancing chains included, so its count follows
  the balancing: 596 nets in engine-route-13, 495 in engine-route-15.

CI runs in two lanes side by side within the machine's 15 cores. `make ci`
from a fresh clone of `60af13b` with an empty home folder passed in 904 s,
against the 20-minute aim, with the partition's flow of the release run
beside it.

RTL freeze is declared at commit `d4df49f`, the RTL that both levels were
built from.

The figures below come from slice-route-6 and engine-route-15, the layouts
that release 1.1 builds, as measured by the sign-off runs and own checks
named in each row ([runs/runs.rst](runs/runs.rst)).

<img src="runs/bp_slice_route/layout.png" width="480" alt="routed bp_slice">

The routed partition (run slice-route-6): the two tile SRAMs along its
outer edge, the logic below them, its pins on the edge that faces the centre
column, and the Metal5 bands reserved for chip-level nets across the whole
outline.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, OCV 5% | 8.6806 ns, slack at least 0 | bp_slice +0.501 ns, bp_engine +0.143 ns at sign-off; flat +0.037 ns | slice-route-6, engine-route-15 |
| Hold, fast corner | slack at least 0 | bp_slice +0.082 ns, bp_engine +0.052 ns at sign-off; flat +0.052 ns | slice-route-6, engine-route-15 |
| Row stream, pin to first register | about 2.8 ns | +0.322 ns of slack against 5.65 ns outside, on the sign-off extraction in a session of its own | engine-route-15 |
| Throughput | at least 7.85 updates per cycle | 8.00 | bench, test=workload |
| Cells per partition | 17,000 planned | 19,883 after synthesis, 25,129 placed | slice-route-6 |
| Cells of the top's own logic | 12,500 planned | 10,853 after synthesis | engine-route-15 |
| Partition utilization | 50% | 50.41% routed | slice-route-6 |
| Partition skew | 0.25 ns | 0.176 ns slow, 0.118 ns typical, 0.089 ns fast | slice-route-6 |
| Top skew | 0.35 ns | **0.408 ns slow**, 0.284 ns typical, 0.220 ns fast | engine-route-15 |
| Flat skew, insertion delay | 0.6 ns, 5.1 ns | 0.408 ns, 4.652 ns at the slow corner | engine-route-15 |
| Static IR drop | 1.5% per level, 3% flat | bp_slice 0.137%, bp_engine 0.155%; VDD 0.236%, VSS 0.281% flat | slice-route-6, engine-route-15 |
| Clock-pin slew, typical | 150 ps | within the limit at both levels | slice-route-6, engine-route-15 |
| Slew, capacitance, fanout | Liberty limits | clean at both levels | slice-route-6, engine-route-15 |
| Channel between partitions | at most 40 um | 34.02 um | engine-route-15 |
| Outline | about twice as wide as tall | 3866.88 x 1871.10 um (2.07), no pin or supply shape across it | engine-route-15 |
| Rule report | 0, 0, 0 | 0, 0, 0 at both levels (reserved tracks, trunk nets, padding) | `make rules-slice rules-engine` on slice-route-6, engine-route-15 |
| DRC, LVS | no marker | clean at both levels | slice-route-6, engine-route-15 |
| Scan | 4 chains per partition, 4 at the top | 20 chains, 13,570 flops, shift simulated on the final netlists | `make scan-shift-engine` |
| Mutants, coverage | 85% and 70%; 90% lines and branches | passed at both levels | slice-route-6, engine-route-15 |
| Power, sustained workload | reported | bp_engine 122.3 mW, bp_slice 27.0 mW | engine-route-15, slice-route-6 |

Open items stand in [signoff/pending](signoff/pending).

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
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
sign-off run, the views and the own checks), `make release` (`signoff run
--release` at both levels on what `make signoff` built, summaries under
`runs/release`), and the stage targets in
`flow/flow.mk` and `flow/engine.mk`.
