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

**Release 1.1 is commit `60af13b`.** `make signoff` from a fresh clone of it
with an empty build folder took 156 minutes and ended with exit status 2,
because one own check fails, and `make release` on its build passed at both
levels ([runs/release/record.rst](runs/release/record.rst)). Both levels
give **SIGNOFF PASS** in their whole `signoff run`: `bp_slice`
(slice-route-6) and `bp_engine` (engine-route-15). The failing own check is
the top's skew: its registers spread 0.408 ns at the slow corner against
the specification's 0.35 ns share for the top (`make clock-engine`). The
design is therefore not signed off in full at release 1.1.

**Release 1.0 (commit `84ba5ae`) was not signed off.** Both of its `signoff
run` verdicts were SIGNOFF PASS, but its `make signoff` ended with exit
status 2, because the own rule reports of both levels failed (37 of 187 and
127 of 529 trunk nets off their layers). Commit `56a8e8a` closed that.

**Since release 1.1** the top's skew is repaired and the `ROW_WAITS` register
is added as a functional ECO. Both were built and judged in the working
build, and the figures below come from those runs. Release 1.2, a `make
signoff` from a fresh clone with an empty build folder followed by `make
release`, has not been run yet.

* The top's skew at the slow corner came from single balancing buffers
  that the clock tree stage put on one branch on placement estimates. A
  step before the repair stage now takes such chain cells out on the routed
  top's own extraction. engine-route-16, engine-route-15's routes through
  the new finish stage, spreads **0.288 ns** at the slow corner (0.201 ns
  typical, 0.166 ns fast) and gives SIGNOFF PASS, with every own check
  passing ([runs/bp_engine_route/record.rst](runs/bp_engine_route/record.rst)).
* `ROW_WAITS` (offset 0x01C) counts the core cycles in which the row stream
  offers a beat that the engine does not take
  ([doc/interface.rst](doc/interface.rst), Setup). The RTL and flow
  scripts of the released top stay as they are. `eco/rtl.patch` and
  `eco/bench.patch` are
  applied to a copy of the sources (`make eco-copy`), the copy is
  synthesized with the released settings, and the ECO stage edits the
  released routed top in flow variant `eco` (`make eco-route eco-finish`).
  It removes 174 cells, adds 482, moves none and reroutes 923 nets.
  Its own configuration, `signoff/bp_engine_eco.toml`, gives **SIGNOFF
  PASS** at 31 checks with its frozen table (pins, pin order, outline and
  the placement of every released cell) and goals met, and every own check
  passes on its database (engine-eco-2,
  [runs/bp_engine_eco/record.rst](runs/bp_engine_eco/record.rst)).
  The ECO starts from engine-route-16, not from release 1.1's
  engine-route-15, so that the hand-off keeps the top's skew share. On
  engine-route-15 the same stage passed sign-off's frozen, equivalence,
  timing, layout, DRC and LVS checks (engine-eco-1), and was not run in a
  whole sign-off run there.
* `signoff run --release` on the working build passes for `bp_engine`
  (31 checks) and `bp_engine_eco` (32 checks), `record` included.

The hand-off of release 1.2 will be the ECO's database, whose views `make
signoff` writes to `build/views/bp_engine_eco`. The views in
`build/views/bp_engine` belong to the released top without `ROW_WAITS`
(engine-route-16), and those of release 1.1 to engine-route-15. The
partition's views are those of slice-route-6 in every case. The records
are in [runs/bp_slice_route/record.rst](runs/bp_slice_route/record.rst),
[runs/bp_engine_route/record.rst](runs/bp_engine_route/record.rst) and
[runs/bp_engine_eco/record.rst](runs/bp_engine_eco/record.rst), and the run
table in [runs/runs.rst](runs/runs.rst).

**Weaknesses.**

* The ECO's new flops hang from new leaf buffers and are the top's latest
  registers, so the top's skew at the slow corner is 0.330 ns on the ECO's
  database, against 0.288 ns without it and the 0.35 ns share.
* Sign-off counts 482 added cells, and the ECO stage's change list 484.
  The two antenna diodes of the stage are the likely difference, which was
  not traced.
* The skew step stops short of its 0.25 ns aim: the AXI read registers are
  the earliest, and a delay there would sit on a trunk net.
* Flat setup at the slow corner is +0.040 ns, from `vox_ready` into the
  voxel skid buffer, the path that also sets the top's sign-off setup
  (+0.156 ns). The difference between the two readings was not traced.
* The cells at the west and east ends of the rows draw NWell 0.24 um and
  pSD 0.07 um past the outline of both levels, as the kit draws them. Only
  pins, supply wiring and cell pin shapes are held inside the outline.
* The top's timing views are written with the flow's nominal extraction at
  every corner, not with sign-off's scaled extraction.
* The trunk rule covers every clock net whose loads all pass the clock on,
  the upper tree and its balancing chains included, so its count follows
  the balancing: 596 nets in engine-route-13, 492 in engine-route-16.

CI runs in two lanes side by side within the machine's 15 cores. `make ci`
from a fresh clone of `979dacb` with an empty home folder passed in 1,063 s
on an otherwise idle machine, against the 20-minute aim. The bench of the
ECO's patched copy runs in the layout lane after the early checks, and the
top's mutants, last and alone, end the run. Release 1.1's CI run took
904 s.

RTL freeze is declared at commit `d4df49f`, the RTL that both levels were
built from.

The figures below come from slice-route-6, engine-route-16 and engine-eco-2
(the ECO on engine-route-16), built at commit `4485386` in the working build
and rebuilt to the same databases at the commit that follows it,
as measured by the sign-off runs and own checks named in each row
([runs/runs.rst](runs/runs.rst)). Release 1.1's figures are in
[runs/release/record.rst](runs/release/record.rst).

<img src="runs/bp_slice_route/layout.png" width="480" alt="routed bp_slice">

The routed partition (run slice-route-6): the two tile SRAMs along its
outer edge, the logic below them, its pins on the edge that faces the centre
column, and the Metal5 bands reserved for chip-level nets across the whole
outline.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, OCV 5% | 8.6806 ns, slack at least 0 | bp_slice +0.501 ns, bp_engine +0.156 ns, with the ECO +0.153 ns at sign-off; flat +0.040 ns, with the ECO +0.039 ns | slice-route-6, engine-route-16, engine-eco-2 |
| Hold, fast corner | slack at least 0 | bp_slice +0.082 ns, bp_engine +0.052 ns, with the ECO +0.052 ns at sign-off; flat +0.052 ns | slice-route-6, engine-route-16, engine-eco-2 |
| Row stream, pin to first register | about 2.8 ns | +0.322 ns of slack against 5.65 ns outside, on the sign-off extraction in a session of its own | engine-route-15 |
| Throughput | at least 7.85 updates per cycle | 8.00 | bench, test=workload |
| Cells per partition | 17,000 planned | 19,883 after synthesis, 25,129 placed | slice-route-6 |
| Cells of the top's own logic | 12,500 planned | 10,853 after synthesis, 11,103 with the ECO's patch | engine-route-16, engine-eco-2 |
| Partition utilization | 50% | 50.41% routed | slice-route-6 |
| Partition skew | 0.25 ns | 0.176 ns slow, 0.118 ns typical, 0.089 ns fast | slice-route-6 |
| Top skew | 0.35 ns | 0.288 ns slow, 0.201 ns typical, 0.166 ns fast; with the ECO 0.330, 0.234 and 0.190 ns | engine-route-16, engine-eco-2 |
| Flat skew, insertion delay | 0.6 ns, 5.1 ns | 0.310 ns, 4.554 ns at the slow corner; with the ECO 0.330 ns, 4.582 ns | engine-route-16, engine-eco-2 |
| Static IR drop | 1.5% per level, 3% flat | bp_slice 0.137%, bp_engine 0.154%; VDD 0.234%, VSS 0.281% flat, the same with the ECO | slice-route-6, engine-route-16, engine-eco-2 |
| Clock-pin slew, typical | 150 ps | within the limit at both levels and with the ECO | slice-route-6, engine-route-16, engine-eco-2 |
| Slew, capacitance, fanout | Liberty limits | clean at both levels and with the ECO | slice-route-6, engine-route-16, engine-eco-2 |
| Channel between partitions | at most 40 um | 34.02 um | engine-route-15 |
| Outline | about twice as wide as tall | 3866.88 x 1871.10 um (2.07), no pin or supply shape across it | engine-route-15 |
| Rule report | 0, 0, 0 | 0, 0, 0 at both levels and with the ECO (reserved tracks, trunk nets, padding) | `make rules-slice rules-engine`, `make eco-own` on slice-route-6, engine-route-16, engine-eco-2 |
| DRC, LVS | no marker | clean at both levels and with the ECO | slice-route-6, engine-route-16, engine-eco-2 |
| Scan | 4 chains per partition, 4 at the top | 20 chains, 13,570 flops (13,602 with the ECO), shift simulated on the final netlists | `make scan-shift-engine`, `make eco-own` |
| Mutants, coverage | 85% and 70%; 90% lines and branches | passed at both levels and on the ECO's patched copy | slice-route-6, engine-route-16, engine-eco-2 |
| Power, sustained workload | reported | bp_engine 122.3 mW, with the ECO 122.6 mW, bp_slice 27.0 mW | engine-route-16, engine-eco-2, slice-route-6 |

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
tile edges 24 and 28 on the released sources and on the ECO's patched
copy, `signoff run --only lock,design,bench,coverage` and
`--only mutants` at both levels, the partition's flow through global
placement with its constraint, macro and supply checks, the floorplan and
scan check with its bad input, `signoff run --early` on the placed partition
and the synthesized top, the four-state reset check and the scan shift of
the partition, each own check with its bad input.

Other targets: `make bench`, `make place`, `make views` (each level's
GDS, LEF abstract, Liberty per corner, netlist with and without supply pins,
SPEF per corner from the level's sign-off run and the SDC of each mode under
`build/views`), `make signoff` (both levels to GDS, each level's whole
sign-off run, the views, the ECO on the routed top with its own sign-off
run and views, and the own checks of all three), `make release` (`signoff
run --release` at both levels and on the ECO, on what `make signoff` built,
summaries under `runs/release`), `make eco-bench` (the model tests and the
bench on the ECO's patched copy, also in `make ci`), and the stage targets
in `flow/flow.mk`, `flow/engine.mk` and `flow/eco.mk`.
