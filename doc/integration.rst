..
   ===========================================================================
   integration.rst
   Fellah-CPE outline, pins, supply, clocks and views for the chip
   ===========================================================================

===============================
Fellah-CPE Integration Notes
===============================

1 Design
========

Fellah-CPE is delivered as the hard block ``cpe_top``, an L-shaped block in
ASAP7 that holds four copies of ``cpe_lane`` and one ``cpe_combiner``. Its
ports, packets, registers and resets are given in the Fellah-CPE Interface
Specification. This document gives what the chip needs to place, supply,
clock, time and test the block.

Every level gives SIGNOFF PASS. Figures of the top's layout are taken from
a named run, given in a Run column or named beside the table. Run e9649d9
after its third ECO round is the top's final and its latest full sign-off
(commit 4af7745, SIGNOFF PASS, setup +9.2 ps at SS, hold +6.5 ps at FF),
built from the RTL of commit 33d5065 with the committed flow on the views
of the lane and of the combiner of commit 95c90d4; its third round reads
the partitions' final views and sets the partitions' clock pins on them.
It routes every top signal on M2 to M7 within the layer rule. Run 14,
whose floorplan and grid the later runs keep, is named where a figure was
read from its database. Both partitions pass their own sign-off at commit
4af7745 on their databases of 95c90d4, the lane with a setup slack of
+62.8 ps at SS and a hold slack of +13.5 ps at FF, and the combiner with
+32.8 ps and +7.6 ps. Flat timing across both levels meets (setup +1.8
ps, hold +6.8 ps); the items still open are given in section 11.

2 Outline and notch
===================

The die is an L-shaped polygon whose north-east corner, the notch, belongs
to the DMA's descriptor memory. The outline, fixed at RTL freeze, is given
in the following table.

=============================  ==============================================================
Item                           Value
=============================  ==============================================================
Die outline                    (0, 0), (366, 0), (366, 122), (244, 122), (244, 244), (0, 244) um
Bounding box                   366.0 x 244.0 um (89,304 um2), the L itself 74,420 um2
Notch                          x from 244 to 366 um, y from 122 to 244 um (122 x 122 um)
Core                           the die inset by about 1 um on the site grid, within (1.026, 1.08)
                               and (364.986, 243.0) um
=============================  ==============================================================

The block places nothing in the notch. A placement blockage covers it, and
run 14's database holds no cell, wire or strap there.

3 Pins
======

3.1 Pins by edge
----------------

The pins stand on three edges, as given in the following table. The west
edge lies at x = 0, the south edge at y = 0 and the notch edge at
x = 244 um. Coordinates are pin centres, read from run 14's database.
Run 14 keeps the floorplan, pins and grid of round 9c, and every pin stands
where it stood in round 9c, since the pin script derives them from the
frozen partition outlines. Pins on the west edge and the notch edge are
0.204 x 0.024 um on M4, and those on the south edge 0.024 x 0.204 um on
M5, all on their layer's track grid.

==========================================  =====  =====  ====================================
Pins                                        Edge   Layer  Span (um)
==========================================  =====  =====  ====================================
``ingress_tdata[138:0]``                    west   M4     y = 4.380 to 110.172, in bit order
                                                          from the south
``clk_core``, ``rst_core_n``                west   M4     y = 116.316 and 117.324
``ingress_tdata[255:139]``,                 west   M4     y = 123.468 to 239.628, in that
``ingress_tkeep[31:0]``,                                  order from the south
``ingress_tlast``, ``ingress_tvalid``,
``ingress_tready``
``clk_reg``, ``rst_reg_n``, ``reg_req``,    south  M5     x = 2.220 to 23.340, in that order
``reg_write``, ``reg_addr[9:0]``,                         from the west
``reg_wdata[31:0]``
``reg_ack``, ``reg_error``, ``reg_irq``,    south  M5     x = 23.820 to 39.756
``reg_rdata[31:0]``
``scan_en``, ``test_mode``                  south  M5     x = 40.380 and 41.148
``scan_in[11:0]``                           south  M5     x = 41.916 to 50.364, 0.768 apart
``scan_out[11:0]``                          south  M5     x = 51.132 to 59.628
``egress_tdata[255:0]``,                    notch  M4     y = 150.012 to 177.852, in that
``egress_tkeep[31:0]``, ``egress_tlast``,                 order from the south
``egress_tvalid``, ``egress_tready``
==========================================  =====  =====  ====================================

The ingress pins are split around the row channel between the partitions,
and the core clock and reset stand in that gap. Each egress pin is level
with the combiner's pin of the same name, 9.98 um west of it across the
egress gap.

3.2 Port budgets
----------------

Every port is timed as driven by a ``BUFx4_ASAP7_75t_L`` and loaded with
10 fF. Input and output delays count from the clock at the block's register
nearest the mean clock arrival of its registers (``at_mean_arrival``), so
the chip's register on the other side is taken as clocked at the block's
mean latency of section 5. The budgets of the top's constraints in ``func``
mode are given in the following table, with every ``-min`` delay at 0.

====================  ==================================================  ========  =======  ========
Interface             Ports                                               Clock     In (ps)  Out (ps)
====================  ==================================================  ========  =======  ========
Ingress               ``ingress_tdata``, ``ingress_tkeep``,               clk_core  380      380
                      ``ingress_tlast``, ``ingress_tvalid`` in,
                      ``ingress_tready`` out
Egress                ``egress_tdata``, ``egress_tkeep``,                 clk_core  470      470
                      ``egress_tlast``, ``egress_tvalid`` out,
                      ``egress_tready`` in
Register port         ``reg_req``, ``reg_write``, ``reg_addr``,           clk_reg   2,250    2,250
                      ``reg_wdata`` in, ``reg_ack``, ``reg_rdata``,
                      ``reg_error``, ``reg_irq`` out
Scan, chains 0 to 10  ``scan_in[10:0]``, ``scan_out[10:0]``               clk_core  377.4    377.4
Scan, chain 11        ``scan_in[11]``, ``scan_out[11]``                   clk_reg   2,000    2,000
====================  ==================================================  ========  =======  ========

The resets and the test pins are not timed against a clock. ``rst_core_n``
reaches the synchronizers of both domains within 943.4 ps (a maximum delay
that ignores clock latency, with no hold check) and ``rst_reg_n`` its
synchronizer within 5,000 ps. ``scan_en`` and ``test_mode`` are static in
each mode, 0 in ``func`` and 1 in ``shift``. In ``shift`` mode every port
has 4,000 ps of input or output delay against its 10 ns clock.

3.3 Egress pin order
--------------------

The egress pins keep the combiner's order from ``egress_tdata[0]``,
southmost, to ``egress_tready``. Each pin's track and coordinate are given
in the generated tables titled "cpe_top egress pin order", written from run
14's database and the same as those of round 9c.

.. Place of the generated tables titled "cpe_top egress pin order"

4 Supply
========

4.1 Grid
--------

The block's grid joins the partitions' M6 supply pins with M7 straps and
carries a mesh on M8 and M9 over the whole die, as given in the following
table. Each pitch holds one VDD and one VSS strap.

=====  ===========  ==========  ============  ==========  =======================================
Layer  Direction    Width (um)  Spacing (um)  Pitch (um)  Use
=====  ===========  ==========  ============  ==========  =======================================
M7     north-south  0.544       0.48          5.4         whole die, vias to the partitions' M6
M8     east-west    1.92        3.08          10.0        whole die
M9     north-south  1.92        3.08          10.0        whole die, the block's supply pins
=====  ===========  ==========  ============  ==========  =======================================

The supply pins are the 36 M9 straps of each rail, read from run 14's
database, which holds the grid of round 9c. VDD straps are centred
at x = 10.226 + 10k um and VSS straps at x = 5.226 + 10k um (k = 0 to 35).
West of the notch they run from y = 1.071 to 243.009 um, and east of it
(x above 244 um) they end at y = 121.000 um.

4.2 Feed points
---------------

The grid is sized for flip-chip bumps as assumed in the following table.

==============================  =================================================
Assumption                      Value
==============================  =================================================
Bump pitch                      50 um in x and y for each rail
VDD bump centres                x = 25 + 50i, y = 25 + 50j um
VSS bump centres                x = 50 + 50i, y = 50 + 50j um
Pad                             16 um square, on M9
Bumps kept                      those whose pad lies wholly on the die, so none
                                over the notch
==============================  =================================================

``make bump-sources`` derives the feed points from the final top database
(``flow/top_scripts/bump_sources.py``). For every kept bump it enters the
supply along each M9 strap of the bump's own rail that crosses the pad,
with a point every 2 um over the pad's height, because a single point for
each bump would overstate the drop on the thin M9. The points are written
between two marker lines into the power section of the top's sign-off
configuration, which the drop check reads. The committed set, written at
commit 407b773 from round 9c's database, holds 29 VDD bumps (522 points)
and 22 VSS bumps (396 points). Run 14 has the same floorplan and grid, the
script writes the same 522 and 396 points from run 14's database, and run
14's drop check read them. The chip's real bump map replaces these
assumptions.

4.3 Drop budget
---------------

The static drop limit of 3% of 0.63 V on each rail is shared between the
levels, as given in the following table with the measured drop of the worst
rail. The top's share is the drop on its own grid down to the partitions'
pins, and the last row adds the worst partition's measured drop to it,
rail by rail (``flow/checks/ir_split.py``).

================  ========  =========  ===============================  ===============
Level             Share     Drop (mV)  Measured, worst rail             Run
================  ========  =========  ===============================  ===============
``cpe_top``       2.2%      13.9       1.954% (VSS)                     e9649d9 ECO 3
``cpe_lane``      0.8%      5.0        0.662% (VDD)                     lane 95c90d4
``cpe_combiner``  0.8%      5.0        0.332% (VDD)                     combiner 95c90d4
Top with a share  3.0%      18.9       2.586% (VSS)                     e9649d9 ECO 3
================  ========  =========  ===============================  ===============

In run e9649d9 after its third ECO round (commit 4af7745) the top reads
1.682% (11.8 mV) on VDD, at ``u_combiner``'s supply pins, and 1.954% (13.7
mV) on VSS, at ``u_lane1``'s; adding the lane's 0.633% on VSS gives 2.586%
for the top with a share. Run 14's worst point, the clock spine buffer
``clkbuf_spine_1`` at the row channel's cut rails (2.209% on VDD), stands
10 um inside its row since run 15. The sign-off's power check gives 196.3
mW for the block in that run, each lane counted with the 35.58 mW and the
combiner with the 35.97 mW of its own run. The activity comes from a
simulation without cell delays, so glitch power is left out.

5 Clocks
========

The block has two clocks, asynchronous to each other, with the periods
given in the following table. Setup is closed at SS (0.63 V, 100 C) and
hold at FF, with extracted parasitics, 5% OCV derates and an uncertainty of
28 ps for setup and 8 ps for hold.

============  ============  ===========  ==============  ============================
Clock         Pin           ``func``     ``shift``       Domain
============  ============  ===========  ==============  ============================
``clk_core``  west, M4      943.4 ps     10 ns           parser, lanes, combiner,
                                                         registers
``clk_reg``   south, M5     5.0 ns       10 ns           register port crossing
============  ============  ===========  ==============  ============================

The latency and skew at the block's clock pins are given in the following
table. Latency is the mean clock arrival at the top's own registers of the
clock, from the clock pin, and port skew is the worst port register's
distance from that mean (limit 5% of the ``func`` period for
``clk_core``). The figures are those of the sign-off's clock check. In
``shift`` mode two more registers count as port registers of ``clk_core``
(535 against 533; the worst is ``u_core_reset_sync.stage1``), and its port
skew reads 32.1, 24.2 and 22.4 ps at SS, TT and FF against a limit of 500
ps; ``clk_reg`` reads the same.

============  ======  ============  ===============  ==========  ==============
Clock         Corner  Latency (ps)  Port skew (ps)   Limit (ps)  Run
============  ======  ============  ===============  ==========  ==============
``clk_core``  SS      568.6         20.7             47.2        e9649d9 ECO 3
``clk_core``  TT      423.1         21.8             47.2        e9649d9 ECO 3
``clk_core``  FF      339.5         22.4             47.2        e9649d9 ECO 3
``clk_reg``   SS      71.4          0.8              250         e9649d9 ECO 3
``clk_reg``   TT      54.5          0.8              250         e9649d9 ECO 3
``clk_reg``   FF      44.7          0.8              250         e9649d9 ECO 3
============  ======  ============  ===============  ==========  ==============

In run 14 the ingress capture registers read their clock up to 56.1 ps
before the mean at SS; since run 15 the global-route stage balances their
gates against the mean. The worst clock pin slew at TT is 45.1 ps in run
e9649d9 after its third ECO round against a limit of 60 ps. In ``shift`` mode both clocks run in phase at
100 MHz.

6 Resets
========

Each reset is synchronized on both edges in every domain it reaches, and
``test_mode`` bypasses the synchronizers. The resets are given in the
following table.

==============  ================================  ===========================================
Reset           Synchronized to                   Minimum length
==============  ================================  ===========================================
``rst_core_n``  ``clk_core`` and ``clk_reg``      16 ``clk_core`` cycles and 4 ``clk_reg``
                                                  cycles
``rst_reg_n``   ``clk_reg``                       4 ``clk_reg`` cycles
==============  ================================  ===========================================

Both resets may be asserted in any order and may overlap, and the outcome
is the sum of the two. What a reset of one domain alone does is given in
the following table (Fellah-CPE Interface Specification, section 6).

==============  ===============================================================================
Reset alone     Effect
==============  ===============================================================================
``rst_core_n``  ``ingress_tready`` and ``egress_tvalid`` are 0 from the third rising
                ``clk_core`` edge after the fall until the third after the rise. Every chunk,
                row group and packet is lost, the parser hunts for a valid header, the
                bitmap-valid bits are 0 and the first egress beat is the abort marker. The
                registers return to their reset values. An access in progress, or one that
                starts during the reset, ends with ``reg_error`` 1, and no access is performed
                twice.
``rst_reg_n``   ``reg_ack`` is 0 from the third rising ``clk_reg`` edge after the fall until
                the release. An access in progress is abandoned and may or may not have been
                performed. Core traffic and registers are not affected, and an access may
                start in the first cycle after the release.
==============  ===============================================================================

7 Scan
======

The block has 12 scan chains, each from ``scan_in[k]`` to ``scan_out[k]``.
In ``shift`` mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at
100 MHz. Every flop is an ``SDFH`` scan flop, which has only an inverted
output, so a chain inverts when it holds an odd number of stages. The chains
are given in the following table. Lengths and inversion were traced from
the final netlists of commit 4af7745 by the scan flush check, which flushed
all 12 chains (18,781 flops).

=====  ====================================  ============  ======  =======  ================
Chain  Runs through                          Clock         Flops   Inverts  Shift at 100 MHz
=====  ====================================  ============  ======  =======  ================
0      ``u_lane0``                           ``clk_core``  630     no       6.30 us
1      ``u_lane0``                           ``clk_core``  630     no       6.30 us
2      ``u_lane1``                           ``clk_core``  630     no       6.30 us
3      ``u_lane1``                           ``clk_core``  630     no       6.30 us
4      ``u_lane2``                           ``clk_core``  630     no       6.30 us
5      ``u_lane2``                           ``clk_core``  630     no       6.30 us
6      ``u_lane3``                           ``clk_core``  630     no       6.30 us
7      ``u_lane3``                           ``clk_core``  630     no       6.30 us
8      ``u_combiner``                        ``clk_core``  1,687   yes      16.87 us
9      ``u_combiner``                        ``clk_core``  1,687   yes      16.87 us
10     the top's core-domain flops           ``clk_core``  10,306  no       103.06 us
11     the top's register-port flops         ``clk_reg``   61      yes      0.61 us
=====  ====================================  ============  ======  =======  ================

Chain 10 sets the time of a full load, 10,306 shift cycles. No chain crosses
from one clock to the other, and no chain ends on the first stage of a
synchronizer. The scan ports stand on the south edge (section 3.1) and are
timed in ``func`` mode too (section 3.2).

8 Routing over the block and the notch
======================================

Inside its outline the block uses every metal layer, as given in the
following table.

==========  ===================================================================
Layers      Use inside the outline
==========  ===================================================================
M1 to M6    partitions' cells, signals and grids, and the top's rows
M2 to M7    the top's signals (M7 alone over the partitions)
M7          supply straps every 5.4 um over the whole die
M8, M9      supply mesh over the whole die, M9 carrying the supply pins
==========  ===================================================================

Run 14 routes the top's signals on M2 to M7 only, as the committed flow
requires, and leaves M8 to the grid. The chip may route no signal over the
block on M1 to M9. Above M9 only the bump pads and their vias to the M9
supply pins may cover the block. The notch is outside the outline and
holds no cell, wire or strap of the block, so the chip may use every layer
there. Wires to the ingress, register and scan pins reach them from
outside the die on M4 (west) and M5 (south), and wires to the egress pins
reach them from the notch on M4.

9 Views and corners
===================

``make handoff`` builds every level to its final database and writes the
views given in the following table into a folder for each level, with a
manifest that records how each file was made.

================  ==========================  ===================================================
View              Corners or modes            Contents
================  ==========================  ===================================================
GDS               none                        the final layout
Netlist           none                        the final Verilog netlist
SPEF              SS, TT, FF                  extracted afresh from the final database with the
                                              platform's rules and the kit's via resistances.
                                              ASAP7 has one set of rules, so the three hold
                                              the same parasitics
SDC               ``func``, ``shift``;        the level's constraints with each port budget
                  SS, TT, FF                  resolved into figures at the corner, in plain
                                              SDC (``flow/handoff/write_sdcs.sh``)
LEF               none                        abstract view, the block's obstructions
                                              clipped to its L-shaped outline so that the
                                              notch stays free
Liberty,          SS, TT, FF                  timing model of the final database with its
partitions                                    extracted parasitics, one corner in each session
Liberty,          SS, TT, FF; late and        timing model from flat timing of the hand-off's
``cpe_top``       early                       netlists and SPEFs of every level, one corner in
                                              each session (``flow/handoff/flat_block_lib.sh``),
                                              a pair for each corner: ``cpe_top_CORNER.lib``
                                              with the late clock-to-output paths, read with
                                              ``-max``, and ``cpe_top_CORNER_early.lib`` with
                                              the early ones, read with ``-min``
================  ==========================  ===================================================

Each of ``cpe_top``, ``cpe_lane`` and ``cpe_combiner`` gets every view of
the table. The partitions' LEF and Liberty views must have been written
from the partition databases that are handed off, or the target stops.

The project's constraints count every port budget from the clock arrival at
the register nearest the mean arrival of the level's registers, which the
sign-off's SDC procedures find at run time. The hand-off SDCs carry that
register's late and early arrival at each corner instead (in a table in
their header), added to each input budget and taken from each output
budget, the late arrival with ``-max`` and the early one with ``-min``. They
load in any timer with the hand-off folder and the kit alone, and name no
other file. The register differs between corners, so each corner has its
own file. The SDCs set the clocks propagated and the analysis to on-chip
variation.

The block's Liberty is written from flat timing, because a model written on
the partitions' views reads the ports at the partitions better than flat
timing does: by up to 114.2 ps of setup at ``scan_in[8]`` and 44.4 ps at
``egress_tready``, which goes unregistered into ``u_combiner`` (Fellah-CPE
Release 1.1 Record, section 5). OpenSTA's ``write_timing_model`` gives the
cell's pins and arcs, and each arc then takes the figure that a flat
session measures at its port, with the block's derates (0.95 early, 1.05
late, and 10% on the SRAMs). The chip must therefore not derate
``cpe_top`` again. The arcs
carry no clock uncertainty. OpenSTA reads one clock-to-output table an
arc, so each corner has two libraries that differ only in those tables:
``cpe_top_CORNER.lib`` holds the late paths and ``cpe_top_CORNER_early.lib``
the early ones. The chip reads the pair with ``read_liberty -max`` and
``read_liberty -min``, and must time ``cpe_top`` with propagated clocks:
with ideal clocks OpenSTA takes the clock pins' tree latency out of the
clock-to-output delay, and the outputs read early. Setup and hold arcs are
scalar, measured at an ideal input transition, so a driver's slew at a pin
adds delay inside the block that the model does not carry.

The following table gives the most optimistic figure of the block's model
against flat timing, in ps, at the ports whose first or last register lies
in a partition (``egress_tready``, ``scan_in[0]`` to ``scan_in[9]``, the
egress outputs and ``scan_out[0]`` to ``scan_out[9]``), for the model
written on the partitions' views (before) and the flat pair (after), from
the release 1.1 build.

=======  ==================  ===================================  =========
Corner   Figure (count)      Before: most optimistic              After
=======  ==================  ===================================  =========
SS       setup (22)          +114.22 at ``scan_in[8]``            +0.00
SS       hold (22)           +36.37 at ``egress_tready``          +0.00
SS       late output (600)   +105.85 at ``scan_out[4]``           +0.00
SS       early output (600)  +77.63 at ``scan_out[0]``            +0.00
FF       setup (22)          +81.35 at ``scan_in[0]``             +0.00
FF       hold (22)           +22.33 at ``egress_tready``          +0.00
FF       late output (600)   +60.24 at ``scan_out[4]``            +0.00
FF       early output (600)  +49.47 at ``scan_out[0]``            +0.00
=======  ==================  ===================================  =========

The kit's clock gate (ICG) carries a condition on its falling arc that
disables its default arc, so a gate held open by ``SE`` passes no rising
edge in OpenSTA. Sign-off and the hand-off's sessions time a copy of the
kit's sequential Liberty without that condition. A chip that reads the kit
as shipped leaves the registers behind the gates untimed in ``shift`` mode,
so the chip's timing must remove the condition too. In a what-if of the
SDC comparison on the tenth pass's finals with the kit as shipped, 514
port figures of the combiner and 580 of the top went untimed in ``shift``
mode, and port hold read up to 20.2 ps better than sign-off.

10 Ingress traffic
==================

The block reaches its stated rates with four lanes only when the source of
its ingress, the storage fabric's DMA, keeps the ingress contract of the
Interface Specification, section 7.2. The contract is that of release 1.2's
RTL (six queue entries a lane, commit 92b583d, whose rates equal those of
7a12b17 at every point of the sweep). Its top signs off in the working
build, and no release 1.2 build has been made yet (section 11). The hard
block of release 1.1 keeps its earlier rule, pages
in rotation of at most 4 payload beats, at which it reads 0.9412 run headers
and 4.00 codes a cycle a lane at width 10 (Release 1.2 Record, section 3).
The source sends the pages of the enabled lanes in rotation, one page a
turn, and each page within the limits of the following table.

====================================  ===========================
Page                                  Payload beats (32 bytes)
====================================  ===========================
Any page                              at most 8
Repeated runs, widths 1 to 8          2 or more
Repeated runs, widths 9 and 10        3 or more
Bit-packed codes, widths 8 to 10      2 or more
====================================  ===========================

The lower limit on bit-packed codes comes from the ingress. A page of one
payload beat takes two ingress cycles, so a round of four such turns takes
8 cycles. One beat holds 3 groups of codes at widths 8 to 10 (24 codes),
which gives 3.0 codes a cycle a lane. Two beats hold 7 groups at widths 8
and 9 and 6 at width 10, which give 4.67 and 4.00. Inside the contract,
four lanes read at least 0.9545 run headers and 4.00 codes a cycle a lane
in the project's sweep at widths 1, 4 and 10.

A longer page holds the ingress while its lane works through it, and the
other lanes wait. A page of 16 payload beats of 10-bit codes reads 2.23
codes a cycle a lane. Pages of 4,096 rows miss the stated four codes and
one run header a cycle a lane by far. Their rates with four lanes enabled,
pages in rotation and the egress always ready are given in the following
table (Release 1.2 Record, section 10).

================================  ======  =========  ====================
Page of 4,096 rows                Width   Payload    Rate a lane
                                          beats
================================  ======  =========  ====================
256 repeated runs of 16 rows      1, 4    16         0.4588 run headers
256 repeated runs of 16 rows      10      24         0.3516 run headers
One bit-packed run of 512 groups  1       17         2.58 codes
One bit-packed run of 512 groups  4       65         1.65 codes
One bit-packed run of 512 groups  10      161        1.54 codes
================================  ======  =========  ====================

The formula of the Interface Specification, section 7.3, has been checked
only against the sweep from 9 to 16 payload beats at widths 1, 4 and 10
and against the pages of this table, on which it reads up to 6.6% high
(codes at width 1). A column whose pages are longer than the contract
should be split into pages of at most 8 payload beats by the source.
Shorter pages lose a cycle a page boundary on each lane, and the ingress
header beat a page, and the sweep gives their rates (Release 1.2 Record,
section 3).

11 Open items
=============

The items still open are given in the following table, from the Fellah-CPE
Release 1.1 Record, section 9, and the Release 1.2 Record, section 10. The
sign-off's pending list holds the surviving mutants and the four-lane rates
on long pages.

=================================  =============================================================
Item                               State
=================================  =============================================================
Margins into the combiner          flat setup +1.8 ps at SS in ``func`` from ``egress_tready``
                                   into ``u_combiner``, and sign-off hold +6.5 ps at FF on the
                                   same port; both paths share every cell at the top
Block Liberty, scalar arcs         setup, hold and clock-to-output arcs are measured at an ideal
                                   input transition. With 30 ps at every input, the clock's
                                   included, flat timing read up to 9.2 ps worse than the model
                                   (``scan_out[4]``, SS) and 3.1 ps at ``egress_tready`` (what-if)
Kit clock gate in ``shift`` mode   the chip's timing must remove the condition on the ICG's
                                   falling arc, as sign-off does (section 9)
Four-lane rates (release 1.1)      0.9486 on the bench's 2,048-row pages against 0.95 in
                                   release 1.1. Release 1.2's RTL meets the rates inside the
                                   ingress contract (section 10). Its top gives SIGNOFF PASS in
                                   the working build (run b3497b6, setup +5.6 ps at SS, hold
                                   +3.7 ps at FF) and every own check passes there, flat timing
                                   included (+5.6 / +3.4 ps); the release 1.2 build from a clean
                                   checkout is not yet made (Release 1.2 Record, sections 7.8, 8
                                   and 9)
Four lanes on long pages           pages of 4,096 rows read at most 2.58 codes and 0.4588 run
                                   headers a cycle a lane, against 4 and 1 (section 10). Such
                                   pages lie outside the ingress contract, and the architecture
                                   is not changed for them
Top tree stage                     the tree builder dropped a clock gate, and the scan
                                   restitch left its flops off their chain; the top's third
                                   ECO round mends both on the routed database (Fellah-CPE RTL
                                   Repair Record, sections 3.6, 3.7), and the tree stage is
                                   unchanged. No clean-checkout build of the repaired RTL has
                                   been made
Figures from a named run           sections 2, 3.1, 4.1, 4.2, 4.3, 5, 7 and this table
=================================  =============================================================
