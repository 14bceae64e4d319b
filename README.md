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

![Routed cpe_top of run e9649d9 after its third ECO round at commit 4af7745, the working build of the repaired RTL (runs/eleventh_pass.rst 3.7), the L-shaped die with its five partitions; M7 to M9 are hidden, so the channels' routing shows](runs/img/cpe_top_repair_eco3.png)

## Status

The RTL carries three repairs of faults found against the Interface
Specification (33d5065, `runs/eleventh_pass.rst`): a core reset during a
register access no longer ends it with a cleared reply, the packet events
(PACKET_COUNT, `packet_done`, `lane_error`) are raised when the trailer is
transferred at the egress, and a bitmap chunk with no payload beat records
reject code 11. Each has a directed test in `make ci` that fails on the RTL
before the repairs. The combiner and the top were laid out again from this
RTL in one run of the committed flow (run e9649d9) and its three ECO rounds
on the top. In the working build every level gives SIGNOFF PASS at commit
4af7745: the lane (+62.8 / +13.5 ps) and the combiner (+32.8 / +7.6 ps) on
their databases of 95c90d4, and the top after its third ECO round (setup
+9.2 ps at SS, hold +6.5 ps at FF, `runs/eleventh_pass.rst` 3.7). Every own
check passes on that build: the scan flush of all 12 chains (18,781
flops), flat timing across both levels in every lane context (setup +1.8
ps, hold +6.8 ps), the partitions' clock pins (24.1 ps at SS, 20.9 ps at
FF), and the rest; `make handoff` passes. The third round's own step mends
two faults of the top's tree stage on the routed database (a clock gate
that the tree builder dropped, and its 106 flops left off their scan
chain); the tree stage itself is unchanged and stays open for the next
layout run. No build of this RTL from a clean checkout has been made yet.

Release 1.2, a functional ECO on the ingress path, is in progress
(`runs/release_1_2.rst`). A per-cycle trace named three causes of lost
cycles with four lanes, and each is fixed in the RTL: the lane decoder now
counts a page's rows, so a page boundary costs one cycle (c79221d); the
parser takes a chunk in P + 1 cycles through a payload stage (6225725,
71d615d); and each lane queue holds six entries (03f192a). Four lanes meet
0.95 run headers and 3.9 codes a cycle a lane inside the ingress contract
of the Interface Specification, section 7.2 (pages in rotation, at most 8
payload beats), in the sweep at widths 1, 4 and 10 (`make rates-full`).
Both partitions sign off again on this checkout (the lane at +62.8 /
+13.5 ps, the combiner's databases equal release 1.1's). The top's first
routed base at six entries read -186.7 ps on the lane queues' read path;
its causes are fixed by a966483, 86c7137, 92b583d, a2566aa, 99a05a2 and
5b4da55 (`runs/release_1_2.rst` 7.4, 7.5). The third ECO round's own step
now takes out the buffers that the tree stage's scan restitch leaves
undriven and the tree stage's surplus hold buffers on the ingress ports'
paths (b9e631e), and sets the lanes' clock pins and the buffers after
`egress_tready` for six entries (b3497b6; `runs/release_1_2.rst` 7.7,
7.8). In the working build the top gives SIGNOFF PASS (run b3497b6,
every check: setup +5.6 ps at SS, hold +3.7 ps at FF, against +13.3 /
+4.2 ps in release 1.1) and every own check passes, flat timing included
(setup +5.6 ps, hold +3.4 ps). No release 1.2 build from a clean checkout
has been made yet, so the block as released is still release 1.1.

Release 1.1 is commit b5e37f1 (`runs/release_1_1.rst`). From a clean
checkout (cloned at 1e31414 and moved to b5e37f1 before any file that the
commits between them change was read), `make signoff` rebuilt every level
to GDS in 4 h 51 min, every level
gave SIGNOFF PASS with its pending list empty, every own check passed,
and `signoff run --release` passed on `cpe_lane`, `cpe_combiner` and
`cpe_top`. The assembled block closes flat (setup +1.2 ps, hold +8.5 ps
across both levels). The databases equal the tenth pass's
(`runs/tenth_pass.rst`), which took the combiner's ECO round in at the top
by a third ECO round on run 16's routed database.

- `cpe_lane` takes its final from its ECO round (84c5699): setup +77.0 ps,
  hold +12.8 ps.
- `cpe_combiner` takes its final from its ECO round (62a1ea7): SLVT on the
  `egress_tready` enable path and a BUFx12 at its tree's root. Setup
  +23.8 ps, hold +7.1 ps.
- `cpe_top` is run 16 after its third ECO round (257e411), which reads the
  partitions' final views and repairs hold (32 buffers). Setup +13.3 ps at
  SS, hold +4.2 ps at FF.
- The hand-off (`make handoff`) now writes each level's SDC per mode and
  corner with the port budgets as figures, so that a chip's timer loads
  them with the hand-off folder and the kit alone. Their worst port slacks
  equal the project's constraints' within 0.001 ps. The block's Liberty is
  written from flat timing, and no port of it reads better than flat
  timing (it read up to 114.2 ps better when written on the partitions'
  views).

Release 1.0 is commit af4bdb9 (`runs/release_1_0.rst`); two of its own
checks missed (flat timing by 4.9 ps, the partitions' clock pins by 19.5
ps), and the tenth pass mends both. The ninth pass (`runs/ninth_pass.rst`)
rebuilt the top on the combiner's new views (run 17), which did not close;
its flow commits were reverted.

Open items, each with its reason, stand in `runs/eleventh_pass.rst` 4,
`runs/release_1_2.rst` 9 and `runs/release_1_1.rst` 9: the top's tree
stage drops a clock gate and leaves its flops off their chain, which only
the third ECO round mends; no clean-checkout build of the repaired RTL and
no release 1.2 build has been made; the top's setup margin is +9.2 ps
against release 1.1's +13.3 ps, and flat timing into the combiner from
`egress_tready` has +1.8 ps; four lanes miss the rates on pages shorter
than the contract, four lanes fall far short of the rates on 4,096-row
pages (at most 2.58 codes and 0.4588 run headers a cycle a lane,
`runs/release_1_2.rst` 10), the top's tree stage inserts 3,882 hold
buffers against "hundreds", ten mutants survive in the partitions'
mutation runs, and the block Liberty's arcs are scalar. The RTL is frozen at commit 0343c03; the changes since then each
name their reason (fa1dce8, the ingress skid register's enable; dcafdf2,
the combiner's read rate; c79221d, 6225725, 03f192a, 71d615d and 7a12b17,
release 1.2's four-lane rates and the top's tree stage; a966483, 86c7137
and 92b583d, the top's queue read path at six entries; 33d5065, the three
fault repairs).

The outline is the one fixed at RTL freeze. The die is the L-shaped polygon
(0, 0), (366, 0), (366, 122), (244, 122), (244, 244), (0, 244) um, in a
bounding box of 366 x 244 um, with the 122 x 122 um notch in the northeast
corner. `cpe_lane` is 105.84 x 100.98 um and `cpe_combiner` 96.12 x 83.70
um. The partition origins are given in the top floorplan, section 3.

## Targets and measured results

Each figure names the commit and the run behind it. "Working build" is
this machine's build of the repaired RTL, whose top is run e9649d9 after
its third ECO round at 4af7745 (`runs/eleventh_pass.rst` 3.7);
`runs/signoff.csv` holds its levels' sign-off figures. "Release 1.1 build"
is the clean checkout's `make signoff` at b5e37f1 (`runs/release_1_1.rst`
1).

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Lane codes a cycle (one lane) | at least 3.9 | 5.97 (5.96 in release 1.1) | 92b583d, sign-off `bench` (`runs/release_1_2.rst` 6) |
| Lane run headers a cycle (one lane) | at least 0.95 | 1.00 (0.99 in release 1.1) | 92b583d, sign-off `bench` |
| Codes a cycle a lane, four lanes (inside the ingress contract, Interface Specification 7.2) | 4 | 4.80 (4.00 in release 1.1) | 92b583d, sign-off `bench` |
| Run headers a cycle a lane, four lanes, 64-row runs on 2,048-row pages | 0.95 | 0.98 in the bench's FIGURE line, 0.9697 steady (0.9486 in release 1.1) | 92b583d, sign-off `bench`; `make rates-full` (`runs/release_1_2.rst` 3, 6) |
| Four lanes inside the ingress contract (Interface Specification 7.2), widths 1, 4 and 10 | 0.95 run headers, 3.9 codes | at least 0.9545 run headers and 4.00 codes a cycle a lane (39 points); shortest pages outside it miss (open) | 7a12b17 and 99a05a2 (RTL of 92b583d, the same at every point), `make rates-full` (`runs/release_1_2.rst` 3, 4, 6) |
| Four lanes on 4,096-row pages (256 repeated 16-row runs, or one bit-packed run), widths 1, 4 and 10 | 4 codes, 1 run header | 2.58 / 1.65 / 1.54 codes and 0.4588 / 0.4588 / 0.3516 run headers a cycle a lane, steady; miss (open) | RTL of 33d5065, `tests/run_chunk_sweep.sh --long-pages` (`runs/release_1_2.rst` 10) |
| Lane sign-off | SIGNOFF PASS | SIGNOFF PASS on the repaired RTL (+62.8 / +13.5 ps), run again at 4af7745 with figures equal to the recorded ones; release 1.1: SIGNOFF PASS, `--release` PASS | 95c90d4 databases, `signoff run` at 4af7745 (`runs/eleventh_pass.rst` 3.1, 3.7); b5e37f1, release 1.1 build |
| Combiner sign-off | SIGNOFF PASS | SIGNOFF PASS on the repaired RTL, run again at 4af7745 with figures equal to the recorded ones; release 1.1: SIGNOFF PASS, `--release` PASS | 95c90d4 databases, `signoff run` at 4af7745 (`runs/eleventh_pass.rst` 3.2, 3.7); b5e37f1, release 1.1 build |
| Top sign-off | SIGNOFF PASS | Repaired RTL: SIGNOFF PASS, every check (29 passed; `record` written with `--record`). Release 1.1: SIGNOFF PASS; `--release` PASS. No clean-checkout build of the repaired RTL or of release 1.2 yet (open) | 4af7745, run e9649d9 ECO 3, working build, `signoff run` (`runs/eleventh_pass.rst` 3.7); b5e37f1, release 1.1 build |
| Lane setup / hold WNS, SS / FF | 0 ps or more | +62.8 / +13.5 ps; release 1.1 +77.0 / +12.8 ps | 95c90d4 databases, sign-off at 4af7745 (`runs/eleventh_pass.rst` 3.1, 3.7); b5e37f1, release 1.1 build; sign-off `slack` |
| Combiner setup / hold WNS, SS / FF | 0 ps or more | +32.8 / +7.6 ps on the repaired RTL; +23.8 / +7.1 ps in release 1.1 | 95c90d4 databases, sign-off at 4af7745 (`runs/eleventh_pass.rst` 3.2, 3.7); b5e37f1, release 1.1 build; sign-off `slack` |
| Top setup WNS / TNS, func, SS | 0 ps or more | +9.2 ps / 0 (ingress output clock gate's enable); release 1.1 +13.3 ps / 0 | 4af7745, run e9649d9 ECO 3, working build; b5e37f1, release 1.1 build; sign-off `slack` |
| Top hold WNS, func / shift, FF | 0 ps or more | +6.5 / +6.5 ps (`egress_tready` into `u_combiner`); release 1.1 +4.2 / +4.2 ps, same port | 4af7745, run e9649d9 ECO 3, working build; b5e37f1, release 1.1 build; sign-off `slack` |
| Top slew and min pulse width | 320 ps; met | 275.3 ps at SS; met; release 1.1 289.9 ps at SS | 4af7745, run e9649d9 ECO 3, working build; b5e37f1, release 1.1 build; sign-off `electrical`, `slack` |
| Top port skew, SS / TT / FF | at most 47.2 ps | 20.7 / 21.8 / 22.4 ps; clock slew 45.1 ps at TT (60 ps); release 1.1 19.6 / 25.0 / 27.8 ps, 36.6 ps | 4af7745, run e9649d9 ECO 3, working build; b5e37f1, release 1.1 build; sign-off `clocks` |
| Top detailed route violations | 0 | 0; release 1.1 0 | 4af7745, run e9649d9 ECO 3, working build; b5e37f1, release 1.1 build; sign-off `routing` |
| Static IR drop, top, VDD / VSS | at most 2.2% | 1.682% / 1.954%; release 1.1 1.679% / 1.951% | 4af7745, run e9649d9 ECO 3, working build; b5e37f1, release 1.1 build; sign-off `ir` |
| Top DRC (sign-off deck) | 0 | 0 on the 185 of 925 windows that the command drew (markers of 18 unjudged rules aside); release 1.1 0 | 4af7745, run e9649d9 ECO 3, working build; b5e37f1, release 1.1 build; sign-off `drc` |
| Top power (TT, bench workload) | none given | 196.3 mW; release 1.1 192.7 mW | 4af7745, run e9649d9 ECO 3, working build; b5e37f1, release 1.1 build; sign-off `power` |
| Static IR drop, lane / combiner | at most 0.8% | 0.662% / 0.332% (VDD); release 1.1 0.44% / 0.33% | 95c90d4 databases, sign-off at 4af7745, `flow/checks/ir_split.py`; b5e37f1, release 1.1 build; sign-off `ir` |
| Placed cells over every copy (4 lanes, 1 combiner, top) | about 115,000, corrected to the build's count | 102,008 standard cells (lane 10,537 each, combiner 21,227, top 38,633), of which 9,930 hold buffers; 14,841 tap and end-cap and 179,207 fill cells apart; release 1.1 93,674 | 4af7745, run e9649d9 ECO 3, working build; b5e37f1, release 1.1 build; `flow/checks/usage.py` |
| SRAM macros | 20, corrected to 28 | 28: 24 `fakeram_256x64`, 4 `fakeregfile_128x64` (`CODES_PER_CYCLE` = 6, the upper end) | 4af7745, run e9649d9 ECO 3, working build, `flow/checks/usage.py` |
| Lane utilization (routed) | 54% | 54.9%; release 1.1 54.8% | 4af7745, run e9649d9 ECO 3, working build; b5e37f1, release 1.1 build; `flow/checks/usage.py` |
| Combiner utilization (routed) | 52% | 53.5%, 1.5 points over; the own check allows 2 points either way; release 1.1 53.9% | 4af7745, run e9649d9 ECO 3, working build; b5e37f1, release 1.1 build; `flow/checks/usage.py` |
| SLVT share, lane / combiner / top | at most 35% | 9.6% / 6.2% / 5.1%; release 1.1 18.6% / 6.1% / 7.5% | 4af7745, run e9649d9 ECO 3, working build; b5e37f1, release 1.1 build; `flow/checks/usage.py` |
| Rail reach to a via up | at most 15 um (own check) | lane 4.81, combiner 2.68, top 5.08 um | 4af7745, run e9649d9 ECO 3, working build, `flow/checks/rail_vias.py` |
| Top hold buffers at the tree stage | hundreds | 3,882, open (3,012 in release 1.1, 10,104 in run 10) | 95c90d4, run e9649d9's tree stage (`runs/eleventh_pass.rst` 3.3); b5e37f1, release 1.1 build |
| Channels between partitions | at most 12 um | 9.9 to 10.56 um | 4af7745, run e9649d9 ECO 3, working build, `flow/top_scripts` channel check in `make own-checks` |
| Scan chains flushed | every chain | 12 of 12, 18,781 flops (final netlists); fd0996f's final failed (chain 10 forked, 2,248 flops on no chain) | 4af7745, run e9649d9 ECO 3, working build, `tests/scan/run_scan_flush.sh` (`runs/eleventh_pass.rst` 3.6, 3.7) |
| Credit round trip | at most 8 cycles | 5 | 4af7745, run e9649d9 ECO 3, working build, `tests/run_credit_loop.sh` |
| Partition clock pins, spread | at most 30 ps | 24.1 ps SS, 20.9 ps FF (late arrivals; early 24.4 / 16.1 ps); release 1.1 21.9 / 18.2 ps | 4af7745, run e9649d9 ECO 3, working build; b5e37f1, release 1.1 build; `flow/checks/run_clock_ports.sh` |
| Flat timing, whole block | met | setup +1.8 ps (func SS, `egress_tready` into `u_combiner`); hold +6.8 ps (func and shift FF); release 1.1 +1.2 / +8.5 ps | 4af7745, run e9649d9 ECO 3, working build; b5e37f1, release 1.1 build; `flow/checks/run_flat_timing.sh` |
| Hand-off SDCs against the project's constraints, worst port slack | within 1 ps | within 0.001 ps, every level, mode, SS, TT and FF | 4af7745, run e9649d9 ECO 3, working build, `make handoff` (`flow/checks/handoff_sdc_compare.sh`) |
| Block Liberty against flat timing, ports at the partitions | never more optimistic | met (no figure over 0.05 ps); release 1.1 at most 0.00 ps (was up to +114.2 ps setup at `scan_in[8]` before the block Liberty came from flat timing) | 4af7745, run e9649d9 ECO 3, working build, `make handoff` (`flow/checks/block_lib_compare.sh`); b5e37f1, release 1.1 build |
| Boundary slack, view-based against flat, worst difference | none given | +96.4 ps setup into `u_combiner` (shift; func +90.8 ps into `u_lane0`), +7.0 ps hold | 257e411 run 16 ECO 3, `flow/checks/run_boundary_timing.sh` |
| RTL line and branch coverage | at least 90% | lines 99.1%, branches 98.4% | 4af7745, run e9649d9 ECO 3, working build, sign-off `coverage` |
| Mutants caught, top, all and control | 85%, 70% | 96.7% (29 of 30), 100% (20 of 20); lane 90.0% and 85.0%, combiner 86.7% and 100%; survivors listed as open | 4af7745, run e9649d9 ECO 3, working build (top), sign-off `mutants`; b5e37f1, release 1.1 build (partitions) |

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model's
own tests, checks that the committed vectors equal the generator's output,
the four-state reset check, the credit loop check, the directed tests of
the three repaired faults (`make fault-tests`), the four-lane rates at
the ends of the ingress contract with their judge and its negative test
(`make rates`), `signoff run --only
lock,design,bench,coverage,mutants` on the top and `lock,design,bench` on
the partitions, the flow through placement of both partitions with
`signoff run --early` on their placed databases and on the top's netlist,
and the floorplan checker with its negative test.
`make fault-mutants` runs the fault tests on copies of the RTL with each
repair undone or the packet events moved, and requires each case's test to
fail at its named check (`runs/eleventh_pass.rst` 2). It takes about 5
minutes and is not part of `make ci`.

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
manifest (GDS, netlist, SPEF at SS, TT and FF and SDC per mode and corner
of each level, the partitions' and the block's LEF and Liberty views), then
compares the hand-off SDCs' port slacks with the project's constraints and
the block's Liberty with flat timing, both at SS, TT and FF for the SDCs.
`make pin-orders` writes the pin-order tables of `doc/pins` from the final
layouts. `flow/checks/compare_builds.py BUILD_A BUILD_B` compares two
builds' databases and views by SHA-256 (SPEF without its `*DATE` line, GDS
without its record dates), for a release build against the working one;
`make own-negative` runs it, with the other own checks, on inputs that
must fail.
`tests/run_rate_sweep.sh` gives the bench's four-lane run-header rate at
other page lengths, and `make rates-full` the four-lane rates of both kinds
against page length at widths 1, 4 and 10, judged against the ingress
contract (`make rates`, a reduced set, runs in `make ci`).
`tests/run_rate_trace.sh` and `tests/rate_trace.py` trace the parser, the
lane queues and the lane decoders cycle by cycle.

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
