..
   ===========================================================================
   trial_synthesis.rst
   Trial synthesis and the choice of CODES_PER_CYCLE
   ===========================================================================

==============================================
Run record: trial synthesis and lane sizing
==============================================

1 What was run
==============

Each level was synthesized by the project's flow (``flow/stage.sh LEVEL
synth``, Yosys with read_slang, SS libraries, LVT, RVT and SLVT, the adder map
empty, ``-noabc`` and the final ABC pass at 943 ps) from the RTL of commit
55be326. The lane was then synthesized again at ``CODES_PER_CYCLE`` 3, 5 and
6, each from a copy of the RTL in the build folder with only the package
value changed, with the same flow settings (``DONT_USE_CELLS`` as in
``flow/cpe_lane/make_args``). Cell counts are Yosys's, macros included and
before scan, taps and repair.

2 Results
=========

The lane cell counts at each accepted value are given in the following table.

=================  =======  ==================  =====================
CODES_PER_CYCLE    Cells    Area (um2, macros)  SRAM copies per lane
=================  =======  ==================  =====================
3                  8,600    3,090               3
4                  8,804    3,810               4
5                  9,030    4,510               5
6                  9,520    5,260               6
=================  =======  ==================  =====================

The cell counts of the other levels, at ``CODES_PER_CYCLE`` 4, are given in
the following table.

================  =======  ============  ==========================================
Level             Cells    Planned       Note
================  =======  ============  ==========================================
``cpe_combiner``  18,135   20,000        within 10% of the plan
``cpe_top``       21,304   11,000 own    partitions as black boxes; the four lane
                                         queues of four 256-bit beats add about
                                         4,600 flops that the plan did not hold
================  =======  ============  ==========================================

3 Decision
==========

Every accepted value leaves the lane far below its estimate of 21,000 cells,
because the RLE/bit-packed decoder, the extraction and the word builder come
to about 5,000 cells and each further code adds only about 250. The value
nearest the estimate is 6, so ``CODES_PER_CYCLE`` is set to 6. The lane then
holds six bitmap copies, and the block holds 24 ``fakeram_256x64`` and four
``fakeregfile_128x64``. The lane stays at about 9,500 cells against its
estimate of 21,000. This is reported as it stands, with no function added or
removed to reach the estimate.

At 6 the top bench gives 5.97 codes a cycle for one lane and 4.00 a lane with
four lanes enabled (bench run ``test=workload`` on the RTL with the package at
6, before the package change was committed).
