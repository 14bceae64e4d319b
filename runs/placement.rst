..
   ===========================================================================
   placement.rst
   Run record of the first placement of every level
   ===========================================================================

==========================================
Run record: first placement of each level
==========================================

1 What was run
==============

Commit b149c8e with ``CODES_PER_CYCLE`` at 6. Each partition ran through
``make place-LEVEL`` (``flow/stage.sh``, four threads): synthesis,
floorplan with the outline from the target utilization, macro placement,
taps, the partition power grid, the scan flop swap, global placement with the
scan stitch, placement repair and detailed placement. The figures below were
read by ``flow/scripts/report_placed.tcl`` (slow corner, placement
parasitics, ideal clocks) and by ``flow/scripts/check_floorplan.py``. Hold is
repaired only after the clock tree, so the hold figures before it are given
for reference only.

2 Results
=========

The placed partitions are given in the following table.

=============================  =================  =================
Figure                         ``cpe_lane``       ``cpe_combiner``
=============================  =================  =================
Cells after synthesis          9,520              18,135
Cells after placement          9,156              19,520
Scan flops                     1,245              3,374
Core                           78.84 x 130.14 um  93.96 x 81.54 um
Utilization (target)           53.1% (54%)        51.4% (52%)
SLVT share of cells            18.4%              5.2%
Setup WNS, func, SS            +118.9 ps          +30.9 ps
Setup TNS, func, SS            0                  0
Setup WNS, scan enable free    +26.0 ps           +14.0 ps
Hold WNS, FF, before the tree  -6.0 ps            -11.8 ps
=============================  =================  =================

The worst paths in functional mode are port paths.

- ``cpe_lane``: ``in_valid`` to ``u_input.out_data[60]``, the enable of the
  lane port's input skid buffer, which drives 69 loads.
- ``cpe_combiner``: ``egress_tready`` to ``u_egress.skid_data[236]``, the
  egress skid buffer's enable.

With the scan enable left free, as the flow repairs it, the worst path of
both partitions starts at ``scan_en`` and ends at a data register's scan
input mux. Register-to-register slack is +225.6 ps in the lane and +147.3 ps
in the combiner.

3 Checks and a failure found
============================

The first run at six copies failed the supply check of the floorplan
checker::

    MISS  supply: 1312 supply pins unconnected, first ['place1489/VDD', 'place1489/VSS', 'place1488/VDD']
    check_floorplan: cpe_lane FAILED, 1 misses

The buffers that placement and repair add get no supply connection until the
stock flow's routing stage. ``flow/scripts/place_repair.tcl`` now ends with
``global_connect``, and on the next run both partitions passed every item:
utilization, keep-outs, pins, layers, scan chains, macro legality, supplies
and the SLVT share. ``signoff run --early`` on both placed databases passed
lock, placement (taps), exceptions, constrained and sdc.

4 Pictures
==========

``img/cpe_lane_placed.png`` and ``img/cpe_combiner_placed.png`` show the
placed partitions, taken by ``flow/scripts/save_placed_image.tcl``.
