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

<img src="runs/bp_slice_route/layout.png" width="640" alt="routed bp_slice">

The routed partition (run slice-route-1 in [runs/runs.rst](runs/runs.rst)):
the two tile SRAMs along its outer edge, the logic below them, its pins on
the edge that faces the centre column, and the Metal5 bands reserved for
chip-level nets across the whole outline.

## Status

The design is **not signed off**. Figures below come from the databases of
runs slice-route-1 and engine-route-3 ([runs/runs.rst](runs/runs.rst)). The
top's database was built by the flow of commit `df68211`, and its sign-off
run and the own checks ran at commit `1b04d4e`. CI passed from a clean clone
of `1b04d4e` with an empty home folder in 21.9 minutes, over its 20-minute
aim, while a sign-off run ran on the same machine.

`bp_slice` is routed, streamed to GDS and written as views, and its whole
`signoff run` gives **SIGNOFF PASS** (summary in
[runs/bp_slice_signoff/summary.txt](runs/bp_slice_signoff/summary.txt)).

`bp_engine` is routed with the partition's GDS, abstract and timing views,
streamed to GDS and written as views (LEF abstract with the Metal5 bands
open, Liberty per corner, each in a session of its own). Its whole
`signoff run` gives **SIGNOFF OPEN**: 28 checks pass, DRC, LVS, equivalence,
crossings, gate-level bench, mutants, coverage, IR and the recorded figures
among them, and three stay open on rows of the pending list, all on a few
nets: one hold endpoint (-3 ps), 10 slew and 5 capacitance
pins on long nets, and the clock slew at two AXI registers (summary in
[runs/bp_engine_signoff/summary.txt](runs/bp_engine_signoff/summary.txt),
record in [runs/bp_engine_route/record.rst](runs/bp_engine_route/record.rst)).
A repair stage on the routed top's own extraction (`make -f flow/engine.mk
engine-eco`) fixed most of these once but left clock nets open, and its
second form stopped in global routing. It is not on the sign-off path yet.

The project's own checks on the final databases pass for the outline,
flat skew and insertion delay, the IR sum and the scan shift, and miss on
the rule reports of both levels (clock nets with Metal2 or Metal3 segments
beyond the pin-access allowance), the top's own skew share at the slow
corner, and flat timing (setup -9 ps at the slow corner, hold -36 ps at the
fast corner on a path into partition 2). Each miss is a row of
[signoff/pending](signoff/pending).

RTL freeze is declared at commit `d4df49f`, the RTL that both levels were
built from. From here an RTL change needs a reason from a report, a review
or a failing test. The partition's routed cell area is 399,756 um2 next to
301,300 um2 of SRAM, which is 49.8% of its 1532.16 x 918.54 um outline, and
the die that follows is 3866.88 x 1871.10 um.

<img src="runs/bp_engine_route/layout.png" width="640" alt="routed bp_engine">

The routed top (run engine-route-3): the four partitions as abstracts with
the Metal5 bands across the whole die, the row-store banks stacked in the
centre column, the stream buses in the channels between the partitions and
the AXI ports on the south edge.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, OCV 5% | 8.6806 ns, slack at least 0 | bp_slice +1.241 ns, bp_engine +0.140 ns at sign-off; flat -0.009 ns | slice-route-1, engine-route-3 |
| Hold, fast corner | slack at least 0 | bp_slice +0.011 ns, bp_engine -0.003 ns at sign-off; flat -0.036 ns | slice-route-1, engine-route-3 |
| Throughput | at least 7.85 updates per cycle | 8.00 | bench, test=workload |
| Cells per partition | 17,000 planned | 18,477 after synthesis without buffers | tile-synth |
| Cells of the top's own logic | 12,500 planned | 10,853 after synthesis | engine-route-3 |
| Partition utilization | 50% | 49.8% routed | slice-route-1 |
| Partition skew, insertion delay | 0.35 ns, about 2.3 ns | 0.182 ns, 2.405 ns at sign-off | slice-route-1 |
| Top skew | 0.25 ns | 0.292 ns slow, 0.186 ns typical, 0.145 ns fast | engine-route-3 |
| Flat skew, insertion delay | 0.6 ns, 5.1 ns | 0.492 ns, 4.759 ns at the slow corner | engine-route-3 |
| Static IR drop | 1.5% per level, 3% flat | VDD 0.137%, VSS 0.170% flat | slice-route-1, engine-route-3 |
| Clock-pin slew, typical | 150 ps | 71 ps in bp_slice; 316 ps at 2 pins of bp_engine | slice-route-1, engine-route-3 |
| Slew, capacitance, fanout | Liberty limits | bp_slice clean; bp_engine 10 slew and 5 capacitance pins over | engine-route-3 |
| Channel between partitions | at most 40 um | 34.02 um | engine-route-3 |
| Outline | about twice as wide as tall | 3866.88 x 1871.10 um (2.07) | engine-route-3 |
| Rule report | 0, 0, 0 | bp_slice 0, 32, 0; bp_engine 0, 155, 0 (reserved tracks, trunk nets, padding) | `make rules-slice rules-engine` |
| DRC, LVS | no marker | clean at both levels | slice-route-1, engine-route-3 |
| Scan | 4 chains per partition, 4 at the top | 20 chains, 13,570 flops, shift simulated on the final netlists | `make scan-shift-engine` |
| Mutants, coverage | 85% and 70%; 90% lines and branches | passed at both levels | CI, engine-route-3 |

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
`$PDK_ROOT`. Python needs only its standard library. `build/` holds every
result and is not committed.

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
GDS, LEF, Liberty per corner, netlist, SPEF and SDCs under `build/views`),
`make signoff` (both levels to GDS, each level's whole sign-off run and the
own checks), and the stage targets in `flow/flow.mk` and `flow/engine.mk`.
