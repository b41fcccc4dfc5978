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

The whole engine drawn from its GDS (run engine-route-13, `make -f
flow/engine.mk engine-route-report`, Activ, GatPoly and Metal1 to Metal5):
the four `bp_slice` partitions with their own layout, each with its two tile
SRAMs along the die's outer edge and its logic and wiring below them, the
four row-store banks stacked in the centre column with the crossbar, the
arbiters and the merge between them, the stream buses in the channels
between the partitions and the AXI slave in the south strip.

## Status

**Release 1.0 is commit `84ba5ae`.** Its figures and release run are in
[runs/release/record.rst](runs/release/record.rst); the design has changed
since then only in its flow scripts, as below.

**Clock trunk on its layers.** Since commit `ce327c0` the clock trunk nets
of both levels are routed alone on Metal4 and Metal5 at the end of global
routing, in a session of their own, with an antenna diode beside any trunk
pin that breaks an antenna limit, and held as special wiring while the
detailed router, the antenna repair and the repair stage route every other
net ([runs/bp_slice_route/record.rst](runs/bp_slice_route/record.rst),
slice-route-5). The rule reports now count 0 of 187 trunk nets off their
layers in the partition (slice-route-5) and 0 of 596 at the top
(engine-route-13), and every other count of both reports is 0.

**Repair stage at sign-off's capacitance.** Each level's flow ends in a
repair stage on its own extraction (the density fill step, so part of `make
signoff`), which repairs slew, capacitance, setup and hold when the
extraction misses a sign-off limit, routes the changed nets again with the
trunk held, repairs antennas and checks the result. Since commit `56a8e8a`
it reads its extraction as sign-off does, at 1.12 times the capacitance at
the slow corner and 0.88 times at the fast corner; at the nominal
capacitance it had passed the top on while sign-off read -0.077 ns of setup
on the `vox_ready` path (engine-route-12,
[runs/bp_engine_route/record.rst](runs/bp_engine_route/record.rst)).
engine-route-13 ran it in that form: one cell resized and one buffer added.

**Sign-off.** Both levels give **SIGNOFF PASS** in their whole `signoff
run`: `bp_slice` at 30 checks (slice-route-5,
[runs/bp_slice_signoff/summary.txt](runs/bp_slice_signoff/summary.txt)) and
`bp_engine` at 31 checks (engine-route-13,
[runs/bp_engine_signoff/summary.txt](runs/bp_engine_signoff/summary.txt)),
DRC, LVS, equivalence, crossings, gate-level bench, mutants, coverage,
timing, electrical, IR, grid and the comparison with the recorded figures
among them. `make signoff` from a fresh clone of commit `56a8e8a` with an
empty build folder rebuilt both levels to the same stage databases and
figures, passed every own check and ended with exit status 0, and `make
release` passed at both levels on its databases (30 and 31 checks,
[runs/release/](runs/release/)). The design is signed off at commit
`56a8e8a`.

**Own checks.** On both final databases every own check passes
([runs/bp_engine_route/own_checks.txt](runs/bp_engine_route/own_checks.txt)):
the rule reports (0, 0, 0 at both levels), the outline and abstract of both
levels, utilization, the skew of each level, flat skew and insertion delay,
flat timing at every corner and mode, the IR sum, the scan shift through all
twenty chains of the final netlists and the four-state reset simulation on
the RTL and on the final netlists of both levels.

**Weaknesses.** The top's hold at sign-off is +0.004 ns, at the fast
corner from `row_data[21]` to the row skid buffer (four `row_data` inputs
under +0.021 ns; engine-route-11 had +0.022 ns). The repair stage's hold
repair, at its 0.05 ns margin, found five endpoints below the margin and
inserted nothing, and the cause of that was not found. The flat check reads
the same inputs at +0.046 ns. The top's tree has 596 trunk nets against 529
in engine-route-11, and the difference was not traced. The clock tree paths
that the top's timing views give `clk` no longer follow the clock reports
(at the typical corner the minimum is 2.400 ns and the maximum 1.359 ns,
rise), while those of engine-route-9 did, and the cause was not found. The
integration notes give the register arrivals to balance on instead
([doc/integration.rst](doc/integration.rst), Clock).

The specification's skew split is 0.25 ns inside a partition and 0.35 ns at
the top, 0.6 ns flat; the reason is in the specification's Budgets table
and in [runs/bp_engine_route/record.rst](runs/bp_engine_route/record.rst).

CI runs in two lanes side by side within the machine's 15 cores since commit
`e446140`. `make ci` from a fresh clone of `7d3081d` with an empty home
folder took 817 s on an otherwise idle machine, against the 20-minute aim,
and 731 s from a fresh clone of `ce327c0` with a 4-thread layout run of this
project beside it (1,192 s on an idle machine before the two lanes).

RTL freeze is declared at commit `d4df49f`, the RTL that both levels were
built from.

The figures below come from slice-route-5 and engine-route-13, the layouts
that commit `56a8e8a` builds, as measured by the sign-off runs and own checks
named in each row ([runs/runs.rst](runs/runs.rst)).

<img src="runs/bp_slice_route/layout.png" width="480" alt="routed bp_slice">

The routed partition (run slice-route-5): the two tile SRAMs along its
outer edge, the logic below them, its pins on the edge that faces the centre
column, and the Metal5 bands reserved for chip-level nets across the whole
outline.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, OCV 5% | 8.6806 ns, slack at least 0 | bp_slice +0.697 ns, bp_engine +0.138 ns at sign-off; flat +0.079 ns | slice-route-5, engine-route-13 |
| Hold, fast corner | slack at least 0 | bp_slice +0.051 ns, bp_engine +0.004 ns at sign-off; flat +0.046 ns | slice-route-5, engine-route-13 |
| Row stream, pin to first register | about 2.8 ns | +0.345 ns of slack against 5.65 ns outside, at sign-off | engine-route-13 |
| Throughput | at least 7.85 updates per cycle | 8.00 | bench, test=workload |
| Cells per partition | 17,000 planned | 19,883 after synthesis, 25,068 placed | slice-route-5 |
| Cells of the top's own logic | 12,500 planned | 10,853 after synthesis | engine-route-13 |
| Partition utilization | 50% | 50.05% routed | slice-route-5 |
| Partition skew | 0.25 ns | 0.215 ns slow, 0.146 ns typical, 0.107 ns fast | slice-route-5 |
| Top skew | 0.35 ns | 0.272 ns slow, 0.174 ns typical, 0.142 ns fast | engine-route-13 |
| Flat skew, insertion delay | 0.6 ns, 5.1 ns | 0.330 ns, 4.657 ns at the slow corner | engine-route-13 |
| Static IR drop | 1.5% per level, 3% flat | bp_slice 0.149%, bp_engine 0.140%; VDD 0.193%, VSS 0.289% flat | slice-route-5, engine-route-13 |
| Clock-pin slew, typical | 150 ps | within the limit at both levels | slice-route-5, engine-route-13 |
| Slew, capacitance, fanout | Liberty limits | clean at both levels | slice-route-5, engine-route-13 |
| Channel between partitions | at most 40 um | 34.02 um | engine-route-13 |
| Outline | about twice as wide as tall | 3866.88 x 1871.10 um (2.07) | engine-route-13 |
| Rule report | 0, 0, 0 | 0, 0, 0 at both levels (reserved tracks, trunk nets, padding) | `make rules-slice rules-engine` on slice-route-5, engine-route-13 |
| DRC, LVS | no marker | clean at both levels | slice-route-5, engine-route-13 |
| Scan | 4 chains per partition, 4 at the top | 20 chains, 13,570 flops, shift simulated on the final netlists | `make scan-shift-engine` |
| Mutants, coverage | 85% and 70%; 90% lines and branches | passed at both levels | slice-route-5, engine-route-13 |
| Power, sustained workload | reported | bp_engine 121.6 mW, bp_slice 26.8 mW | engine-route-13, slice-route-5 |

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
