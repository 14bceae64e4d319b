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

![Placed cpe_top, with the four lanes and the combiner as blocks](runs/img/cpe_top_placed.png)

The design is **not signed off**. Every level is placed on its floorplan:
the L-shaped die of 366 x 244 um holds the top's own cells in a west strip
and the channels, four lanes and the combiner. Clock trees, routing, GDS,
IR drop, flat timing and the full sign-off run are still open. A first clock
tree of both partitions (`runs/cts_trial.rst`) leaves the lane at +48.2 ps of
setup and the combiner at -3.0 ps, with hold misses of 9 to 17 ps at SRAM
pins.

## Targets and measured results

Each figure names the commit and the run record (in `runs/`) behind it.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Lane codes a cycle (one lane) | at least 3.9 | 5.96 | b149c8e, bench `test=workload` |
| Lane run headers a cycle | at least 0.95 | 0.99 | b149c8e, bench `test=workload` |
| Codes a cycle a lane, four lanes | 4 | 4.00 | b149c8e, bench `test=workload` |
| Lane placed setup WNS, SS, func | 0 ps or more | +113.1 ps | 166ec09, `runs/placement.rst` |
| Combiner placed setup WNS, SS, func | 0 ps or more | +30.9 ps | b149c8e, `runs/placement.rst` |
| Top placed setup WNS and TNS, SS, func | 0 ps or more | +1.5 ps, 0 | dfbbfad, `runs/placement.rst` |
| Die (bounding rectangle) | 360 x 240 um planned | 366 x 244 um | dfbbfad, `runs/placement.rst` |
| Lane utilization | 54% | 53.3% | 166ec09, `runs/placement.rst` |
| Combiner utilization | 52% | 51.4% | b149c8e, `runs/placement.rst` |
| SLVT share, lane and combiner | at most 35% | 17.7%, 5.2% | 166ec09, b149c8e, `runs/placement.rst` |
| Credit round trip | at most 8 cycles | 8 (5 on the top's nets, 3 in the lane) | b149c8e, `tests/run_credit_loop.sh` |
| Lane cells | 21,000 planned | 9,520 | 55be326, `runs/trial_synthesis.rst` |
| Combiner cells | 20,000 planned | 18,135 | 55be326, `runs/trial_synthesis.rst` |
| Top's own cells | 11,000 planned | 21,304 (22,568 placed) | 55be326, `runs/trial_synthesis.rst` |
| RTL line and branch coverage | at least 90% | 98.8%, 98.0% | b149c8e, `signoff --only coverage` |
| Mutants caught, all and control | 85%, 70% | 90% (27 of 30), 100% (20 of 20) | b149c8e, `signoff --only mutants` |
| Static IR drop per rail | at most 3% | not measured yet | |
| Channels between partitions | at most 12 um | 9.98 to 10.56 um | dfbbfad, `flow/scripts/check_channels.py` |

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model's
own tests, checks that the committed vectors equal the generator's output,
the four-state reset check, the credit loop check, `signoff run --only
lock,design,bench,coverage,mutants` on the top and `lock,design,bench` on
the partitions, the flow through placement of both partitions with
`signoff run --early` on their placed databases and on the top's netlist,
and the floorplan checker with its negative test.

`make place` takes every level through placement. Flow stages are redone
only when the content of their inputs changes (`flow/stage.sh`). `make
NUM_CORES=8 ...` sets the thread count of the flow.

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
