..
   ===========================================================================
   cts_trial.rst
   Run record of the first clock-tree run of the partitions
   ===========================================================================

==============================================
Run record: first clock tree of the partitions
==============================================

1 What was run
==============

Commit f324a56: ``make cts-cpe_lane`` and ``make cts-cpe_combiner`` (four
threads each) on the placed databases of ``placement.rst``. The SRAM clock
pins were taken off before the tree and hung on the nearest register leaf
nets after it (``flow/scripts/cts_pre.tcl`` and ``cts_post.tcl``), and the
functional constraints were read again with the tree built before setup and
hold repair. The figures below were read from ``4_cts.odb`` with propagated
clocks and placement parasitics, setup at SS and hold at FF, in an OpenROAD
session of the same settings. Nothing is routed, so these are estimates.

2 Results
=========

The results are given in the following table.

===============================  ================  ==================
Figure                           ``cpe_lane``      ``cpe_combiner``
===============================  ================  ==================
Setup WNS, TNS, func, SS         +48.2 ps, 0       -3.0 ps, -6.1 ps
Hold WNS, TNS, func, FF          -17.3 ps, -643.3  -9.0 ps, -196.5
Hold buffers inserted            1,120             3,924
Standard cells after the tree    10,962            21,891
Utilization after the tree       53.9%             53.2%
===============================  ================  ==================

The remaining hold misses are all at SRAM data and address pins::

    u_lookup.g_copy[5].u_copy.u_ram/wd_in[18] (fakeram_256x64)  268.04  250.76  -17.28 (VIOLATED)
    g_lane[0].u_buffer.u_buffer.u_ram/wdata_in[11] (fakeregfile_128x64)  273.16  264.14   -9.02 (VIOLATED)

The macros need 50 ps of hold, with the 10% derate of their typical-only
view on top, and the register leaf that drives their clock pin arrives late
against the flops that feed them. The combiner's three setup misses are in
the egress skid buffer (``u_egress.skid_data[191]``), whose enable comes from
``egress_tready`` through a fanout of 290.

3 What follows
==============

- Hang each SRAM clock pin on a leaf that arrives earlier than its data
  sources, or give the hold repair a margin at the macro pins, and run the
  hold repair again.
- Split the egress skid buffer's enable by register copies before the port
  fanout, so that the combiner meets setup after the tree.
- Views of the partitions for the top are to be written from these
  databases once they meet, so that the top's clock balance uses real
  latencies.
