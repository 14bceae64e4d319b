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

![Routed cpe_top of run 16 after its second ECO round with the repeater into the combiner (runs/eighth_pass.rst), the L-shaped die with its five partitions; M7 to M9 are hidden, so the channels' routing shows](runs/img/cpe_top_run16r2b.png)

## Status

Main now gives SIGNOFF PASS on `cpe_lane`, `cpe_combiner` and `cpe_top`,
with `signoff/pending` empty, and every own check passes (`make
own-checks`): the tenth pass (`runs/tenth_pass.rst`, commits 62a1ea7 and
257e411) took the combiner's ECO round in at the top by a third ECO round
on run 16's routed database.

- `cpe_lane` (84c5699, after its ECO round) is release 1.0's, unchanged.
- `cpe_combiner` takes its final from its ECO round (a5a1ce3, back in
  62a1ea7): SLVT on the `egress_tready` enable path and a BUFx12 at its
  tree's root, so that its clock latency is within 3.8 ps of the lane's.
  SIGNOFF PASS, setup +23.8 ps, hold +7.1 ps.
- `cpe_top`: the stages and the first two ECO rounds are run 16's,
  built on the views of the combiner's base final (`flow/cpe_top/build_views`);
  the third round (`flow/cpe_top/eco3_args`) reads the partitions' final
  views, takes a delay cell out ahead of the combiner's clock pin, gives
  the delay cells ahead of `u_lane0` and `u_lane1` BUFx4 LVT, and repairs
  hold (32 buffers). SIGNOFF PASS, setup +13.3 ps at SS, hold +4.2 ps at
  FF.
- Own checks: flat timing across both levels meets (setup +1.2 ps, hold
  +8.5 ps; it missed by 4.9 ps on release 1.0), and the partitions' clock
  pins spread 21.9 ps at SS and 18.2 ps at FF against 30 ps (49.5 and
  41.0 ps on release 1.0).
- `signoff run --release` passes on the combiner and the top as well
  (the lane's release run of release 1.0 stands, on the same database).
- Not done in this pass: a build from a clean checkout. The combiner's
  ECO round and the top's third round were each shown to repeat byte for
  byte, and the stages before them are those that release 1.0's clean
  build gave on the same views.

Release 1.0 is commit af4bdb9 (`runs/release_1_0.rst`): from a clean
checkout of it, `make signoff` rebuilt every level, every level gave
SIGNOFF PASS, and `make handoff` built the 33 hand-off views; its two own
checks that missed are those that the tenth pass mends. The ninth pass
(`runs/ninth_pass.rst`) rebuilt the top on the combiner's new views (run
17), which placed differently and did not close; its flow commits were
reverted, and the tenth pass keeps run 16's placement instead.

The open items stand in `runs/tenth_pass.rst` 5, whose records also hold
the history and the trials. The RTL is frozen at commit 0343c03;
the changes since then each name their reason (fa1dce8, the ingress skid
register's enable; dcafdf2, the combiner's read rate).

The outline is the one fixed at RTL freeze. The die is the L-shaped polygon
(0, 0), (366, 0), (366, 122), (244, 122), (244, 244), (0, 244) um, in a
bounding box of 366 x 244 um, with the 122 x 122 um notch in the northeast
corner. `cpe_lane` is 105.84 x 100.98 um and `cpe_combiner` 96.12 x 83.70
um. The partition origins are given in the top floorplan, section 3.

## Targets and measured results

Each figure names the commit and the run behind it. The sign-off figures
are those that `signoff run --record` wrote into `runs/signoff.csv`: the
lane's from release 1.0's clean build (af4bdb9, `runs/release_1_0.rst` 3),
the combiner's and the top's from the tenth pass (`runs/tenth_pass.rst` 3).

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Lane codes a cycle (one lane) | at least 3.9 | 5.96 | 63601d8, sign-off `bench` |
| Lane run headers a cycle | at least 0.95 | 0.99 | 63601d8, sign-off `bench` |
| Codes a cycle a lane, four lanes | 4 | 4.00 | 63601d8, sign-off `bench` |
| Run headers a cycle a lane, four lanes, 64-row runs | 0.95 | 0.95 (0.9486) | dcafdf2, bench `test=workload` |
| Lane sign-off | SIGNOFF PASS | SIGNOFF PASS | 84c5699, `runs/fifth_pass.rst` 7.1 |
| Combiner sign-off | SIGNOFF PASS | SIGNOFF PASS | 62a1ea7 (ECO round), `runs/tenth_pass.rst` 3 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS (29 checks) | 257e411 run 16 ECO 3, `runs/tenth_pass.rst` 3 |
| Lane setup / hold WNS, SS / FF | 0 ps or more | +77.0 / +12.8 ps | 84c5699, sign-off `slack` |
| Combiner setup / hold WNS, SS / FF | 0 ps or more | +23.8 / +7.1 ps | 62a1ea7 (ECO round), sign-off `slack` |
| Top setup WNS / TNS, func, SS | 0 ps or more | +13.3 ps / 0 | 257e411 run 16 ECO 3, sign-off `slack` |
| Top hold WNS, func / shift, FF | 0 ps or more | +4.2 / +4.2 ps (`egress_tready` into `u_combiner`) | 257e411 run 16 ECO 3, sign-off `slack` |
| Top slew and min pulse width | 320 ps; met | 289.9 ps at SS; met | 257e411 run 16 ECO 3, sign-off `electrical`, `slack` |
| Top port skew, SS / TT / FF | at most 47.2 ps | 19.6 / 25.0 / 27.8 ps; clock slew 36.6 ps at TT (60 ps) | 257e411 run 16 ECO 3, sign-off `clocks` |
| Top detailed route violations | 0 | 0 | 257e411 run 16 ECO 3, sign-off `routing` |
| Static IR drop, top, VDD / VSS | at most 2.2% | 1.679% / 1.951% | 257e411 run 16 ECO 3, sign-off `ir` |
| Top DRC (sign-off deck) | 0 | 0 | 257e411 run 16 ECO 3, sign-off `drc` |
| Top power (TT, bench workload) | none given | 192.7 mW | 257e411 run 16 ECO 3, sign-off `power` |
| Static IR drop, lane / combiner | at most 0.8% | 0.44% / 0.33% | 84c5699, 62a1ea7, sign-off `ir` |
| Lane utilization (routed) | 54% | 54.8% | 84c5699, `flow/checks/usage.py` |
| Combiner utilization (routed) | 52% | 53.9% (within the check's 2 points) | 62a1ea7, `flow/checks/usage.py` |
| SLVT share, lane / combiner / top | at most 35% | 18.6% / 6.1% / 7.5% | 84c5699, 62a1ea7, 257e411 run 16 ECO 3, `flow/checks/usage.py` |
| Rail reach to a via up | at most 15 um (own check) | lane 4.81, combiner 2.68, top 5.08 um | 84c5699, 62a1ea7, 257e411 run 16 ECO 3, `flow/checks/rail_vias.py` |
| Top hold buffers at the tree stage | hundreds | 3,012 (10,104 in run 10) | e3921bf run 16, `runs/sixth_pass.rst` 4 |
| Channels between partitions | at most 12 um | 9.98 to 10.56 um | 257e411 run 16 ECO 3, `flow/scripts/check_channels.py` |
| Scan chains flushed | every chain | 12 of 12, 15,654 flops (final netlists) | 257e411 run 16 ECO 3, `tests/scan/run_scan_flush.sh` |
| Credit round trip | at most 8 cycles | 5 | dcafdf2, `tests/run_credit_loop.sh` |
| Partition clock pins, spread | at most 30 ps | 21.9 ps SS, 18.2 ps FF | 257e411 run 16 ECO 3, `flow/checks/run_clock_ports.sh` |
| Boundary slack, view-based against flat, worst difference | none given | +96.4 ps setup into `u_combiner` (shift; func +90.8 ps into `u_lane0`), +7.0 ps hold | 257e411 run 16 ECO 3, `flow/checks/run_boundary_timing.sh` |
| Flat timing, whole block | met | setup +1.2 ps (func SS, into `u_combiner`); hold +8.5 ps (func and shift FF) | 257e411 run 16 ECO 3, `flow/checks/run_flat_timing.sh` |
| RTL line and branch coverage | at least 90% | sign-off `coverage` passes | 63601d8 |
| Mutants caught, top, all and control | 85%, 70% | 96.7% (29 of 30), 100% | 67ae520, `signoff --only mutants` |

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model's
own tests, checks that the committed vectors equal the generator's output,
the four-state reset check, the credit loop check, `signoff run --only
lock,design,bench,coverage,mutants` on the top and `lock,design,bench` on
the partitions, the flow through placement of both partitions with
`signoff run --early` on their placed databases and on the top's netlist,
and the floorplan checker with its negative test.

`make place` takes every level through placement and `make finish` to the
routed database and GDS. The top's stages and its first two ECO rounds
read the partition views in `build/views`, which `make top-views` writes
from the partition variants named in `flow/cpe_top/build_views`; its
third round, its sign-off and the hand-off read the views of each
partition's final in `build/views/final` (`make views`). Flow stages are redone only when the content of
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
`make handoff` writes every integration view into `build/handoff` with a
manifest (GDS, netlist, SPEF at SS, TT and FF and SDC per mode of each
level, the partitions' and the block's LEF and Liberty views), and `make
pin-orders` writes the pin-order tables of `doc/pins` from the final
layouts.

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
