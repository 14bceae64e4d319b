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

Commit 166ec09 with ``CODES_PER_CYCLE`` at 6 and the lane's SRAMs in three
columns of two. Each partition ran through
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
Cells after placement          9,123              19,520
Scan flops                     1,245              3,374
Core                           103.68 x 98.82 um  93.96 x 81.54 um
Die                            105.84 x 100.98    96.12 x 83.70
Utilization (target)           53.3% (54%)        51.4% (52%)
SLVT share of cells            17.7%              5.2%
Setup WNS, func, SS            +113.1 ps          +30.9 ps
Setup TNS, func, SS            0                  0
Setup WNS, scan enable free    +53.3 ps           +14.0 ps
Hold WNS, FF, before the tree  -11.6 ps           -11.8 ps
=============================  =================  =================

The worst paths in functional mode are port paths.

- ``cpe_lane``: ``in_valid`` to ``u_input.out_data[46]``, the enable of the
  lane port's input skid buffer.
- ``cpe_combiner``: ``egress_tready`` to ``u_egress.skid_data[236]``, the
  egress skid buffer's enable.

With the scan enable left free, as the flow repairs it, the worst path of
both partitions starts at ``scan_en`` and ends at a data register's scan
input mux. Register-to-register slack is +198.0 ps in the lane and +147.3 ps
in the combiner.

3 Lane outline
==============

The first lane run at six copies stacked them in two columns of three. The
lane came out 81.0 x 132.3 um, and the top's die, derived from the partition
outlines, grew to 457.2 x 304.8 um (116,129 um2 of L) against the plan's
360 x 240 um, because every micron of lane height costs two of die height
and three of width. The copies now stand in three columns of two (section
2.1 of the Fellah-CPE Partition Floorplan), which gives a lane of
105.84 x 100.98 um, close to the plan's 105 x 100 um, at the same
utilization. The lane's setup slack moved from +118.9 ps to +113.1 ps.

4 Checks and a failure found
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

5 The assembled block
=====================

``make place-cpe_top`` ran synthesis of the top with the partitions as black
boxes, the floorplan on the polygonal die derived from the partition views
(``build/views``, written by ``flow/write_views.sh`` from the placed
partitions), the five partitions placed as blocks, the top's pins, its power
grid, the scan swap and stitch, and global and detailed placement. The first
attempt stopped at macro placement::

    [ERROR MPL-0034] Cannot place u_lane0 at (22.032, 122.064) (103.032, 254.364), outside of the core (1.026, 1.08) (364.986, 243).

The die had been derived from the new lane view, but the synthesis database,
which holds the partition abstracts, was still the one built on the old
81.0 x 132.3 um lane, because ``flow/stage.sh`` did not count the views as
inputs of the top's synthesis. It now does, and the next run placed.

The placed top is given in the following table.

==============================  ==========================================
Figure                          ``cpe_top``
==============================  ==========================================
Die                             366 x 244 um, L-shaped, notch 122 x 122 um
Cells after placement           22,568, of which 6,820 scan flops
Utilization of the core         62.6%, partitions counted as blocks
Setup WNS, TNS, func, SS        +1.5 ps, 0
Hold WNS, FF, before the tree   -3.2 ps
Channels                        9.98 to 10.56 um, 15 sides, no miss
==============================  ==========================================

The worst path runs from ``u_parser.head_target[2][4]`` to
``g_path[2].u_queue.write_ptr[1]``, the parser's choice of lane queue into
that queue's write pointer. The partitions are timed by their views from the
placed databases, which carry no clock tree, with their clock treated as
ideal (``flow/top_scripts/ideal_views.py``), so the top's port paths to the
partitions are estimates until views exist after the partitions' clock
trees.

6 Pictures
==========

``img/cpe_top_placed.png``, ``img/cpe_lane_placed.png`` and
``img/cpe_combiner_placed.png`` show the placed levels, taken by ``flow/scripts/save_placed_image.tcl``.
