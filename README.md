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

The whole engine drawn from its GDS (run engine-route-11, `make -f
flow/engine.mk engine-route-report`, Activ, GatPoly and Metal1 to Metal5):
the four `bp_slice` partitions with their own layout, each with its two tile
SRAMs along the die's outer edge and its logic and wiring below them, the
four row-store banks stacked in the centre column with the crossbar, the
arbiters and the merge between them, the stream buses in the channels
between the partitions and the AXI slave in the south strip.

## Status

**Release 1.0 is commit `84ba5ae`.** `make signoff` ran from a fresh clone
of that commit with an empty build folder in 96 minutes, rebuilt both
levels to the figures below, and `make release` (`signoff run --release`)
passed at both levels on its databases
([runs/release/record.rst](runs/release/record.rst)).

**Repair stage.** Since commit `483ac9f` each level's flow ends in a repair
stage on its own extraction (the density fill step of the flow, so part of
`make signoff`), which repairs slew, capacitance, setup and hold when the
extraction misses a sign-off limit, routes the changed nets again, repairs
antennas and checks the result. Runs slice-route-4 and engine-route-11
built both levels with it: the stage found no limit missed on either level
and passed both layouts on unchanged, so every stage database equals those
of slice-route-2 and engine-route-9, the runs of release 1.0. `make
signoff` from a fresh clone of commit `1454160` with an empty build folder
then rebuilt both levels to the same figures in 86 minutes, and `make
release` passed at both levels on its databases
([runs/release/record.rst](runs/release/record.rst)). The figures below
come from slice-route-4 and engine-route-11, which that run reproduced, and
are measured by the sign-off runs and own checks named in each row
([runs/runs.rst](runs/runs.rst)). A form of the stage that repaired at
margins cost the top its hold (engine-route-10,
[runs/bp_engine_route/record.rst](runs/bp_engine_route/record.rst)).

**Sign-off.** Both levels give **SIGNOFF PASS** in their whole `signoff
run`: `bp_slice` at 30 checks (slice-route-4,
[runs/bp_slice_signoff/summary.txt](runs/bp_slice_signoff/summary.txt)) and
`bp_engine` at 31 checks (engine-route-11,
[runs/bp_engine_signoff/summary.txt](runs/bp_engine_signoff/summary.txt)),
DRC, LVS, equivalence, crossings, gate-level bench, mutants, coverage,
timing, electrical, IR, grid and the comparison with the recorded figures
among them. With `--release` both levels pass at 30 and 31 checks on commit
`1454160` ([runs/release/](runs/release/)); in that mode the top's DRC
leaves out the kit's extra rule decks, which its ordinary run passes.

**Not signed off.** Both levels give SIGNOFF PASS, but the design is not
signed off, because one of the project's own scripts still fails at both
levels. The rule reports count trunk nets with a Metal2 or Metal3 segment
over the 5 um pin-access allowance: 37 of 187 in the partition and 127 of
529 at the top, against 0. Wires on reserved tracks and padded cells
without padding are 0 at both levels. Four attempts are recorded in
[signoff/pending](signoff/pending) and
[runs/bp_slice_route/record.rst](runs/bp_slice_route/record.rst); the
fourth found that the detailed router confines trunk nets to Metal4 and
Metal5 only in a session of its own, takes them off those layers again in
its later iterations with every layer open, and cannot read its own
confined wires back.

The own checks on both final databases
([runs/bp_engine_route/own_checks.txt](runs/bp_engine_route/own_checks.txt))
pass for the outline and abstract of both levels, utilization, the skew of
each level and flat skew and insertion delay, flat timing at every corner
and mode, the IR sum, the scan shift through all twenty chains of the final
netlists and the four-state reset simulation; they miss on the two rule
reports. The four-state reset simulation runs on the RTL and on the final
netlists of both levels (`make xprop xprop-netlist`).

The specification's skew split changed with the routed levels: 0.25 ns
inside a partition and 0.35 ns at the top (0.35 and 0.25 before), still
0.6 ns flat; the reason is in the specification's Budgets table and in
[runs/bp_engine_route/record.rst](runs/bp_engine_route/record.rst).

CI runs in two lanes side by side within the machine's 15 cores since commit
`e446140`: `make ci` from a fresh clone with an empty home folder took 573 s
and 513 s, against the 20-minute aim, with a 4-thread layout job of this
project running beside it (1,192 s before, on an idle machine), and 536 s
from a fresh clone of `1454160` beside a `make signoff` run.

RTL freeze is declared at commit `d4df49f`, the RTL that both levels were
built from.

<img src="runs/bp_slice_route/layout.png" width="480" alt="routed bp_slice">

The routed partition (run slice-route-4, whose layout is slice-route-2's):
the two tile SRAMs along its outer edge, the logic below them, its pins on
the edge that faces the centre column, and the Metal5 bands reserved for
chip-level nets across the whole outline.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, OCV 5% | 8.6806 ns, slack at least 0 | bp_slice +0.704 ns, bp_engine +0.163 ns at sign-off; flat +0.126 ns | slice-route-4, engine-route-11 |
| Hold, fast corner | slack at least 0 | bp_slice +0.071 ns, bp_engine +0.022 ns at sign-off; flat +0.048 ns | slice-route-4, engine-route-11 |
| Row stream, pin to first register | about 2.8 ns | +0.809 ns of slack against 5.65 ns outside | engine-route-11 |
| Throughput | at least 7.85 updates per cycle | 8.00 | bench, test=workload |
| Cells per partition | 17,000 planned | 19,883 after synthesis, 25,067 placed | slice-route-4 |
| Cells of the top's own logic | 12,500 planned | 10,853 after synthesis | engine-route-11 |
| Partition utilization | 50% | 50.05% routed | slice-route-4 |
| Partition skew | 0.25 ns | 0.222 ns slow, 0.152 ns typical, 0.112 ns fast | slice-route-4 |
| Top skew | 0.35 ns | 0.312 ns slow, 0.200 ns typical, 0.159 ns fast | engine-route-11 |
| Flat skew, insertion delay | 0.6 ns, 5.1 ns | 0.324 ns, 4.649 ns at the slow corner | engine-route-11 |
| Static IR drop | 1.5% per level, 3% flat | bp_slice 0.149%, bp_engine 0.120%; VDD 0.221%, VSS 0.269% flat | slice-route-4, engine-route-11 |
| Clock-pin slew, typical | 150 ps | within the limit at both levels | slice-route-4, engine-route-11 |
| Slew, capacitance, fanout | Liberty limits | clean at both levels | slice-route-4, engine-route-11 |
| Channel between partitions | at most 40 um | 34.02 um | engine-route-11 |
| Outline | about twice as wide as tall | 3866.88 x 1871.10 um (2.07) | engine-route-11 |
| Rule report | 0, 0, 0 | bp_slice 0, 37, 0; bp_engine 0, 127, 0 (reserved tracks, trunk nets, padding) | `make rules-slice rules-engine` |
| DRC, LVS | no marker | clean at both levels | slice-route-4, engine-route-11 |
| Scan | 4 chains per partition, 4 at the top | 20 chains, 13,570 flops, shift simulated on the final netlists | `make scan-shift-engine` |
| Mutants, coverage | 85% and 70%; 90% lines and branches | passed at both levels | slice-route-4, engine-route-11 |
| Power, sustained workload | reported | bp_engine 121.4 mW, bp_slice 26.8 mW | engine-route-11, slice-route-4 |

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
