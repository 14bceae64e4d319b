<!--
===========================================================================
README.md
Fellah-CPE block overview, status and targets
===========================================================================
-->

# Fellah-CPE

Fellah-CPE is a compressed-column predicate evaluator for a storage-networking
DPU, in ASAP7 at 1.06 GHz. Dictionary-coded Parquet column chunks arrive on a
256-bit AXI4-Stream. A parser routes each page to one of four lanes, which
decode the RLE/bit-packed hybrid and look every code up in a qualifying
bitmap held in SRAM. A combiner aligns the four columns by row, ANDs them and
returns bitmaps or packed row IDs on a 256-bit AXI4-Stream to the host DMA.
The block has three levels: `cpe_top`, four copies of the hardened
`cpe_lane` and one hardened `cpe_combiner`.

![Routed cpe_top of run 7c (runs/third_pass.rst), the L-shaped die with its five partitions under the M7 to M9 grid](runs/img/cpe_top_run7c.png)

The design is **not signed off**. Both partitions have been taken from RTL
to routed database and GDS and give SIGNOFF PASS: `cpe_combiner` as routed,
`cpe_lane` after one scripted ECO round for slew (`runs/second_pass.rst`).

The last full sign-off of `cpe_top` within the requirements' layers is run
7c (`runs/third_pass.rst`): routed to GDS with no overflow and no routing
violation, drop 2.03% (limit 2.2%), SIGNOFF OPEN with setup -378.4 ps, hold
-67.5 ps, slew on 34 pins and port skew open under their pending rows, and
DRC, LVS, equivalence and drop passing.

Runs 8 and 9 (`runs/fourth_pass.rst`) traced run 7c's worst setup and slew
misses to scan links and detoured wires, and changed the top's flow: the scan chains run region by region along the
channels with a buffer on each long link (74 links over 40 um had loaded
functional nets), each clock spine buffer has a tap for its column, and the
top's final database is an ECO round that balances the clock on the
extracted arrivals and buffers long wires before its repairs. Those runs
also routed signals on M8, which the requirements leave to the grid. Round
9c's full sign-off read setup +16.0 ps, every slew met, hold -0.6 ps (func)
and -6.0 ps (shift), port skew 75.7 ps against 47.2 ps, and failed on 407
nets above M7 and 230 M8 spacing markers, so runs 8 and 9 are trials only.
Run 10 takes the same flow within the layers (signals on M2 to M7, commit
8acadeb): its tree stage met setup (+7.3 ps) and hold (+3.7 ps) with
placement parasitics, and its global route ended without overflow at
501,540 um of wire, but the stage's incremental route after the slew
repair (1,633 buffers on 716 nets) had not finished after 38 minutes and
was stopped. No routed result of the committed
top flow exists yet.

Every open item stands in `signoff/pending` and in `runs/`.

The RTL is frozen at commit 0343c03 (the lane queues' write stage). A later
RTL change needs a reason from a report, a review or a failing test. One has
followed: fa1dce8 loads the ingress skid register on every accepted beat,
because its clock gate's enable missed setup by 101.2 ps after the top's
tree (`runs/top_first_pass.rst`); bench, coverage, four-state check, credit
loop and mutants passed again on it. The outline at the freeze is the following. The die is the
L-shaped polygon (0, 0), (366, 0), (366, 122), (244, 122), (244, 244),
(0, 244) um, in a bounding box of 366 x 244 um, with the 122 x 122 um notch
in the northeast corner. `cpe_lane` is 105.84 x 100.98 um and `cpe_combiner`
96.12 x 83.70 um, from their target utilizations of 54% and 52%. The
partition origins are given in the top floorplan, section 3.

## Targets and measured results

Each figure names the commit and the run record (in `runs/`) behind it.
The partitions' sign-off figures are from the runs of `runs/second_pass.rst`
(commit 14a8448 for the combiner, the lane's ECO of e76033d), the rest from
`runs/partition_signoff.rst` (flow inputs of fb21517) where so named.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Lane codes a cycle (one lane) | at least 3.9 | 5.96 | 173e636, bench `test=workload` |
| Lane run headers a cycle | at least 0.95 | 0.99 | 173e636, bench `test=workload` |
| Codes a cycle a lane, four lanes | 4 | 4.00 | 173e636, bench `test=workload` |
| Lane setup / hold WNS, func, SS / FF | 0 ps or more | +80.3 / +12.7 ps | e76033d, `runs/second_pass.rst` 1.2 |
| Combiner setup / hold WNS, func, SS / FF | 0 ps or more | +0.4 / +8.6 ps | 14a8448, `runs/second_pass.rst` 1.1 |
| Lane sign-off | SIGNOFF PASS | SIGNOFF PASS (after its ECO) | e76033d, `runs/second_pass.rst` 1.2 |
| Combiner sign-off | SIGNOFF PASS | SIGNOFF PASS | 14a8448, `runs/second_pass.rst` 1.1 |
| Lane utilization (routed) | 54% | 54.8% | e76033d, sign-off `utilisation_pct` |
| Combiner utilization (routed) | 52% | 57.5% (51.3% placed), 3,791 hold buffers | 14a8448, sign-off `utilisation_pct` |
| SLVT share, lane and combiner | at most 35% | 18.6%, 5.1% | e76033d, 14a8448, `flow/checks/usage.py` |
| Static IR drop, lane / combiner | 0.8% each | 0.44% / 0.39% | e76033d, 14a8448, `runs/second_pass.rst` 1.1 |
| Rail reach to a via up, each level | at most 15 um (own check) | lane 22.38 um (MISS, under its lower SRAMs), combiner 2.68 um, top 5.08 um | e76033d, 14a8448, 4c1e8f1 run 7c, `flow/checks/rail_vias.py` |
| Credit round trip | at most 8 cycles | 8 (5 on the top's nets, 3 in the lane) | 0343c03, `tests/run_credit_loop.sh` |
| Lane cells (synthesis) | 21,000 planned | 9,514 | fb21517, `runs/partition_signoff.rst` |
| Combiner cells (synthesis) | 20,000 planned | 19,205 | fb21517, `runs/partition_signoff.rst` |
| RTL line and branch coverage | at least 90% | 100%, 99.5% (lane sign-off) | fb21517, `signoff --only coverage` |
| Mutants caught, combiner, all and control | 85%, 70% | 90% (27 of 30), 100% (20 of 20) | 173e636, `signoff --only mutants` |
| Scan chains flushed, lane and combiner | every chain | 2 of 2, 2 of 2 | fb21517, `tests/scan/run_scan_flush.sh` |
| Channels between partitions | at most 12 um | 9.98 to 10.56 um | 997a240, `flow/scripts/check_channels.py` |
| Channel cuts, top global route | no overflow | 0 on 10 cuts, busiest 79% (upper column) | f80d0f2 run 7c, `flow/checks/run_channel_cuts.sh` |
| Top setup / hold WNS after its tree, func | 0 ps or more | -86.4 / +12.5 ps (placement parasitics), 9,531 hold buffers | f80d0f2 run 7c, `runs/third_pass.rst` 3 |
| Top setup / hold WNS after global route | 0 ps or more | -106.4 / -47.7 ps (global route parasitics) | f80d0f2 run 7c, `runs/third_pass.rst` 3 |
| Top setup / hold WNS routed, func, SS / FF | 0 ps or more | -378.4 / -67.5 ps (extracted) | 4c1e8f1 run 7c, `runs/third_pass.rst` 4.3 |
| Top detailed route violations | 0 | 0 | f80d0f2 run 7c, `runs/third_pass.rst` 4.2 |
| Clock pins of the partitions, spread | at most 30 ps | 117.0 ps at FF | 4c1e8f1 run 7c, `flow/checks/run_clock_ports.sh` |
| Top global route overflow | none | 0 (36 gcells in the first pass) | f80d0f2 run 7c, `runs/third_pass.rst` 3 |
| Scan chains flushed, top with partitions | 12 chains | 12 of 12, 15,654 flops (final netlists) | 4c1e8f1 run 7c, `tests/scan/run_scan_flush.sh` |
| SLVT share, top | at most 35% | 6.8% (routed) | 4c1e8f1 run 7c, `flow/checks/usage.py` |
| Placed cells, whole block | about 115,000 | 109,975 (top 44,351, 4 x 10,392, 24,056) | 4c1e8f1 run 7c, e76033d, 14a8448 |
| Flat timing, paths across each partition boundary | met | misses at `u_lane0` (-243.4 setup in, -47.5 out, scan ports) and `u_combiner` (-143.8 setup in, -97.2 out, -21.8 hold in); the other three met | 4c1e8f1 run 7c, `runs/third_pass.rst` 4.4 |
| Flat timing, whole block, func | met | -378.4 ps setup, -67.5 ps hold (extracted) | 4c1e8f1 run 7c, `runs/third_pass.rst` 4.4 |
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN: slack, electrical, clocks open (pending); DRC 0, LVS, equiv, ir pass | 4c1e8f1 run 7c, `runs/third_pass.rst` 4.3 |
| Top sign-off, round 9c (M8 trial, outside the layer rule) | SIGNOFF PASS | SIGNOFF FAIL: routing (407 nets on M8), drc (230 M8 spacing markers), electrical (a pending row with nothing failing); slack and clocks open; LVS, equiv, ir pass | 407b773 round 9c, `runs/fourth_pass.rst` 5 |
| Top setup / hold WNS, round 9c (M8 trial) | 0 ps or more | +16.0 ps / -0.6 ps (func FF), -6.0 ps (shift FF, `rst_reg_n`) | 407b773 round 9c, `runs/fourth_pass.rst` 5 |
| Top slew and port skew, round 9c (M8 trial) | 320 ps; 47.2 ps | slew met; port skew 75.7 ps at SS (122 registers) | 407b773 round 9c, `runs/fourth_pass.rst` 5 |
| Top scan links over 40 um | none on a functional net | 74 (run 7c, up to 101.5 um); 5, each behind a link buffer (run 8) | e3a4dd4 run 8, `runs/fourth_pass.rst` 1.2 |
| Flat timing, whole block, round 9c (M8 trial) | met | -15.7 ps setup (into `u_combiner`), -0.6 ps hold, -6.0 ps shift hold | 407b773 round 9c, `runs/fourth_pass.rst` 6 |
| Static IR drop, top | 2.2% a rail | 1.77% VDD, 2.03% VSS (22.56% VSS in run 6) | 4c1e8f1 run 7c, `runs/third_pass.rst` 4.3 |
| IR drop, top plus partition share | at most 3% a rail | 2.21% VDD, 2.44% VSS | 4c1e8f1 run 7c, `flow/checks/ir_split.py` |
| Top power (TT, bench workload) | none given | 196.6 mW | 4c1e8f1 run 7c, sign-off `power_mw` |

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model's
own tests, checks that the committed vectors equal the generator's output,
the four-state reset check, the credit loop check, `signoff run --only
lock,design,bench,coverage,mutants` on the top and `lock,design,bench` on
the partitions, the flow through placement of both partitions with
`signoff run --early` on their placed databases and on the top's netlist,
and the floorplan checker with its negative test.

`make place` takes every level through placement and `make finish` to the
routed database and GDS. Flow stages are redone only when the content of
their inputs changes (`flow/stage.sh`), each at six threads, so that a run
repeats exactly. `make signoff` builds every level from a clean checkout to
GDS, runs `signoff run` in full on each level, then the project's own
checks (`make own-checks`): utilization and SLVT share of each level, each
rail's reach to a via up into the grid, the scan flush of every chain, the
channel widths and the global route at each channel cut, the credit loop,
flat timing across the hierarchy, the clock arrival at the partitions'
clock pins and the sum of the levels' IR drops.
`make bump-sources` writes the top's supply feed points into its sign-off
configuration.

The project needs these tools, installed on the build machine:
`signoff` (the sign-off command, which judges every level), OpenROAD-flow-scripts
in `$FLOW_HOME` with its ASAP7 platform, Yosys with read_slang, Verilator,
Icarus Verilog, KLayout and Python 3.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | RTL, one module per file; `cpe_pkg.sv` holds the sizes |
| `tb/` | top bench, macro models, vector generator and vectors |
| `model/` | Python reference model and its tests |
| `tests/` | own checks and their cases |
| `constraints/` | SDC of every level in `func` and `shift` mode |
| `flow/` | ORFS settings and the project's Tcl hooks |
| `designs/`, `signoff/` | design files and sign-off configurations |
| `doc/` | specification, interface, floorplans and design review |
| `runs/` | run table and run records |
