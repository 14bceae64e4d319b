..
   ===========================================================================
   floorplan_top.rst
   Fellah-CPE top floorplan, channels, pins and supply
   ===========================================================================

============================
Fellah-CPE Top Floorplan
============================

1 Design
========

The top ``cpe_top`` is an L-shaped block. Its bounding rectangle has a
width-to-height ratio of 3:2, and its north-east corner, a third of the width
by half the height, belongs to the DMA's descriptor memory (the notch). The
five hardened partitions stand in two rows. The lower row holds ``u_lane1``,
``u_lane2`` and ``u_lane3``, the last of them under the notch. The upper row
holds ``u_lane0`` and ``u_combiner``, west of the notch. The top's own cells
(ingress register, parser, lane queues, width converters, stations and the
register block) are placed in a strip along the west edge, in a band along
the north edge and in the channels between the partitions.

A partition blocks M1 to M6, and the top routes signals up to M7, which
runs north and south, so every east-west top wire runs in a channel or
band. The lane ports run in the south channel, the selection links in the
row channel and the egress wires across the gap between the combiner and
the notch. Runs 8 and 9 routed on M8 as well, which the layer rule leaves
to the grid, and sign-off's routing check failed on it
(``runs/fourth_pass.rst``); run 10 routes up to M7 again.

2 Outline
=========

2.1 Rules
---------

The outline is derived from the partitions' own outlines by the rules in the
following table. Every partition origin is rounded up to the 0.048 um grid of
the M4 and M5 pin tracks, as placement snaps it there, so no channel comes out
narrower than its rule.

============================  ========  ============================================
Rule                          Value     Applies to
============================  ========  ============================================
West strip                    20 um     top cells, at least, west of the partitions
Strip to partition            2 um      end caps and the partitions' row halo
Row and column channels       10 um     between partitions, at least
South channel                 10 um     under the lower row, at least
North band                    10 um     above the upper row, at least
East margin                   2 um      east of ``u_lane3``, at least
Combiner to notch             10 um     the egress gap, at least
Widest channel                12 um     every channel
Height step                   0.2 um    H, so that W = 3H/2 stays on a 0.3 um step
============================  ========  ============================================

2.2 Height
----------

The height H is the largest of four bounds. With the partition outlines of
105.84 x 100.98 um (``cpe_lane``) and 96.12 x 83.7 um (``cpe_combiner``) they
are given in the following table.

==================================  ==================================================  ==========
Bound                               Expression                                          H (um)
==================================  ==================================================  ==========
Row channel under the notch         2 (south + lane height + channel)                   242.02
Upper row under the top edge        south + lane + channel + tallest upper + north      231.99
Three lanes across the width        (strip + gap + 3 lanes + 2 channels + east) / 1.5   241.03
Combiner west of the notch          strip + gap + lane + channel + combiner + gap       243.99
==================================  ==================================================  ==========

The bound of the combiner west of the notch decides, with the row channel
under the notch and the three lanes across the width within 2 um of it. H is
244.0 um after rounding, so W is 366.0 um and the notch covers x >= 244 um
and y >= 122 um.

The die follows the lane's height closely, because each micron of it costs
two microns of H and three of W. The die for three pairs of outlines is given
in the following table, with the area of the L.

=================  ==================  ===============  ==========  ============================
Lane (um)          Combiner (um)       Die W x H (um)   Area (um2)  Binding bound
=================  ==================  ===============  ==========  ============================
105 x 100          92 x 80             360.3 x 240.2    72,120      row channel under the notch
87.48 x 90.18      93.96 x 82.08       335.4 x 223.6    62,496      combiner west of the notch
81.0 x 132.3       96.12 x 83.7        457.2 x 304.8    116,129     row channel under the notch
105.84 x 100.98    96.12 x 83.7        366.0 x 244.0    74,420      combiner west of the notch
=================  ==================  ===============  ==========  ============================

The lane of 132.3 um in height (six bitmap copies in two stacks of three)
nearly doubled the die. The lane now holds its six copies in three columns of
two, 100.98 um tall, and the die is 366 x 244 um, 1.7% wider and taller than
the plan's 360 x 240 um.

2.3 Spare width and height
--------------------------

The upper row is packed from the strip. Its spare width goes to the egress
gap up to 12 um, then to the column channel up to 12 um, and the rest widens
the strip. The lower row is packed from the east edge. Its spare width widens
the east margin up to 12 um, and the rest widens the strip under the row
channel, where the register block and the lane queues sit. Spare height is
split between the south and row channels.

The resulting die is given in the following table.

=============================  ======================================================
Item                           Value
=============================  ======================================================
Die, bounding rectangle        366.0 x 244.0 um
Die outline                    (0,0) (366,0) (366,122) (244,122) (244,244) (0,244)
Core outline                   the die inset by about 1 um, on the site grid
Notch                          122 x 122 um, x >= 244 um, y >= 122 um
Strip, upper and lower row     20.03 um wide
North band                     20.96 um above ``u_lane0``, 38.24 um above ``u_combiner``
East margin                    6.38 um
Utilization of the core         62.6% with the partitions as placed blocks
=============================  ======================================================

3 Partitions
============

The partitions are placed as listed in the following table. The origin is the
lower-left corner of the placed outline. ``u_lane0`` is mirrored about the
x axis, so that its link pins face the row channel and its lane port faces the
north band. ``u_lane3`` is mirrored about the y axis, so that its link pins
lie on its west half, nearest the combiner.

==============  ================  ===================  ===========  =============
Instance        Module            Origin (um)          Orientation  Size (um)
==============  ================  ===================  ===========  =============
``u_lane1``     ``cpe_lane``      (22.032, 10.560)     R0           105.84 x 100.98
``u_lane2``     ``cpe_lane``      (137.904, 10.560)    R0           105.84 x 100.98
``u_lane3``     ``cpe_lane``      (253.800, 10.560)    MY           105.84 x 100.98
``u_lane0``     ``cpe_lane``      (22.032, 122.064)    MX           105.84 x 100.98
``u_combiner``  ``cpe_combiner``  (137.904, 122.064)   R0           96.12 x 83.7
==============  ================  ===================  ===========  =============

The flow derives these numbers from the partitions' LEF outlines each time it
runs, by the rules of section 2, so a new partition outline moves the die
with it. ``u_lane3`` is derived at x = 253.776 um, and ``place_macro`` moves
the mirrored copy 24 nm east so that its pins fall on their tracks.

4 Channels
==========

The channels are given in the following table. A channel is the gap between
two facing partitions, between a partition and the notch, or the south
channel between the lower row and the die's south edge. The widths were read
from the placed layout.

==================================  ========================================  ==========
Channel                             Between                                   Width (um)
==================================  ========================================  ==========
South channel                       die edge and the lower row                10.56
Row channel                         lower row and upper row                   10.52
Row channel under the notch         ``u_lane3`` and the notch                 10.46
Column channel, lower row           ``u_lane1`` and ``u_lane2``               10.03
Column channel, lower row           ``u_lane2`` and ``u_lane3``               10.06
Column channel, upper row           ``u_lane0`` and ``u_combiner``            10.03
Egress gap                          ``u_combiner`` and the notch edge         9.98
==================================  ========================================  ==========

Every channel must lie between 9.9 um (10 um less the placement snap) and
12 um. The channel checker reads a placed database and fails on any channel
outside that range. Its self-test holds the plan's geometry to pass and a
14 um column channel to fail.

5 Pins
======

The top's pins are placed by edge as given in the following table. Pins on
the west and notch edges are on M4 and those on the south edge on M5, each on
its layer's track grid.

===============================================  ==========  ==============================================
Pins                                             Edge        Placement
===============================================  ==========  ==============================================
``ingress_*`` (291)                              west        evenly, in bit order from the south, split
                                                             around the row channel
``clk_core``, ``rst_core_n``                     west        at the middle of the row channel
``clk_reg``, ``rst_reg_n``, ``reg_*``            south       x = 2 to 40 um, under the register block
``scan_en``, ``test_mode``, ``scan_in``,         south       x = 40 to 60 um
``scan_out``
``egress_*`` (291)                               notch edge  x = 244 um, each level with the combiner
                                                             pin of the same name
===============================================  ==========  ==============================================

Each egress port is driven from the combiner's pin of the same name through
one port buffer (BUFx2) that the flow places in the gap. Each egress pin is
placed on the M4 track nearest the combiner's pin, so the egress wires cross
the 9.98 um gap straight and keep the combiner's order
(``egress_tdata[0]`` southmost, then up to ``egress_tready``). Two pins that would meet on one track stop the flow.

6 Channel cuts
==============

The wires across each channel are checked at the cuts of the table below.
A cut is a line across a channel, placed from the partitions' placed
outlines, so the cuts move with the outline. Cuts in the row and south
channels stand on the mid-lines of the column channels above or below them,
except S0, which stands under the middle of ``u_lane1``. Cuts in the column
channels stand at the middle of the height that the two partitions share,
and E1 stands on the mid-line of the egress gap. Both rows start at the
strip, so R1 and R2 coincide on the present outline.

A wire is counted where the bounding box of its net's pin shapes straddles
the cut line and overlaps the channel. Clock nets are counted and supply
nets are not. The count is an upper bound, because many of these nets are
routed through a column channel or the north band. Routed is the number of
nets whose global route crosses the gcell edge nearest the cut line within
the channel, and usable is the router's capacity there after its layer
adjustment, the power straps and the blockages. Only layers that run along
the channel are counted: M4 and M6 across the row and south channels and
the egress gap, and M3, M5 and M7 across the column channels. M2 also runs
east and west, but it carries the pins of the top's cells in the channels,
so it is given apart and left out of the use figure. The channel-cut check
(``flow/checks/run_channel_cuts.sh``) reads the top's database after global
routing and fails on an overflow in any gcell on a cut.

The cuts on the present outline, from the global route of the top's run 6
(commit e76033d, after its tree and the route's own repair), are given in
the following table.

===  ==============================  =====  ===========================  ============  ===  ========
Cut  Line                            Wires  Routed / usable              M2            Use  Overflow
===  ==============================  =====  ===========================  ============  ===  ========
R1   row channel, x = 132.89 um      332    156 / 280 (M4, M6)           87 / 142      56%  0
R2   row channel, x = 132.89 um      332    156 / 280 (M4, M6)           87 / 142      56%  0
R3   under the notch, x = 248.77 um  207    130 / 268 (M4, M6)           78 / 143      49%  0
S0   south channel, x = 74.95 um     249    164 / 254 (M4, M6)           88 / 163      65%  0
S1   south channel, x = 132.89 um    239    121 / 270 (M4, M6)           92 / 145      45%  0
S2   south channel, x = 248.77 um    56     28 / 270 (M4, M6)            27 / 171      10%  0
U1   upper column, y = 163.91 um     354    340 / 423 (M3, M5, M7)       n/a           80%  0
L1   lower column west, y = 61.05    145    141 / 438 (M3, M5, M7)       n/a           32%  0
L2   lower column east, y = 61.05    52     65 / 477 (M3, M5, M7)        n/a           14%  0
E1   egress gap, x = 239.01 um       690    346 / 2166 (M4, M6)          337 / 1106    16%  0
===  ==============================  =====  ===========================  ============  ===  ========

No cut overflows. The upper column channel between ``u_lane0`` and
``u_combiner`` is the busiest, at 80% of its tracks, and S0 under
``u_lane1`` follows at 65%. The first full run of the top, with the row
channel open to cells, ended its global route with 36 overflowing gcells at
the row channel's mouth on the strip (``runs/top_first_pass.rst``), which is
why the row channel west of the lanes' link pins now has no rows.

7 Power grid
============

The top joins the partitions' M6 supply pins with M7 straps and carries a
mesh on M8 and M9. The grid is given in the following table.

=======  ==============  ==========  ==========  =========================================
Layer    Direction       Width (um)  Pitch (um)  Use
=======  ==============  ==========  ==========  =========================================
M1, M2   east-west       0.018       0.54        rails of the top's rows
M5       north-south     0.12        5.4         top rows only, cut at the partitions
M6       east-west       0.288       5.4         top rows only, cut at the partitions
M7       north-south     0.544       5.4         whole die, over the partitions too
M8       east-west       1.92        10.0        whole die
M9       north-south     1.92        10.0        whole die, the block's supply pins
=======  ==============  ==========  ==========  =========================================

Each pitch holds one VDD and one VSS strap. M7 meets the partitions' M6 pins
with vias at a cut pitch of 0.078 um and M8 meets M9 at 0.114 um, because the
default via arrays break the deck's spacing between cuts. The partitions' grid
has its own halo of 0.54 um, so the top's M5 and M6 straps stop short of the
partitions' edges; with the rows' halo of 1.08 um the last rail of a channel
had no via up within 60 um (run 6, ``runs/third_pass.rst`` section 1.1).

8 Bumps
=======

The grid is sized for flip-chip bumps as assumed in the following table. The
drop has not been analysed yet. The top's share of the drop budget is 2.2% of
0.63 V (13.9 mV), the partitions' own grids holding 0.8%.

==============================  =================================================
Assumption                      Value
==============================  =================================================
Bump pitch                      50 um in x and y for each rail
Rail offset                     VSS bumps 25 um from VDD bumps in x and in y
Pad                             16 um square, on M9
Supply entry                    at the M9 strap of the pad's own rail under each pad
Bumps over the notch            none, the notch belongs to the DMA's memory
==============================  =================================================

The M8 and M9 pitch of 10 um is a fifth of the bump pitch, so every pad lands
on a strap of its own rail whatever the bump grid's offset. A single source
point for each bump would overstate the drop on the thin M9, so the supply is
entered along the straps under the whole pad.

9 Outline in the flow
=====================

The L-shaped outline is given to the flow as a polygonal die and core. The
floorplan, tap cells, power grid, global placement and detailed placement all
ran on it. The global placer spreads cells over the bounding rectangle, so a
placement blockage closes the notch to cells on the polygonal outline too.

The rectangular outline is kept as a fallback (``TOP_OUTLINE=rectangle``).
There the notch is closed by a placement blockage, by routing obstructions on
every metal and by rows cut back to its edge, and pdngen leaves it free. No
stage has needed it.

10 Clock structure
==================

Over a partition the top has only M7, which runs north and south, so a
top clock net that crosses a partition from east to west is routed round
it through the channels. The tree builder estimates every net as a straight
Steiner tree, and the first top trees, built over the whole die, read 450 to
1,200 ps at the flops after global routing against 410 ps estimated. The
top's clock is therefore built from the floorplan in three levels.

==========================  ==================================================
Level                       Structure
==========================  ==================================================
Spine                       a chain of BUFx24 on the row channel's mid-line,
                            from the ``clk_core`` pin on the west edge, one
                            for each column of regional roots and partition
                            pins, merged within 30 um; from run 9 each spine
                            buffer drives the next one and a tap buffer
                            beside it, and the tap drives its column's roots
                            and partition buffers
Regional roots              one BUFx24 for each region of the table below,
                            at the centroid of its sinks and joined to the
                            nearest spine tap by a straight wire, which
                            runs north or south on M7 where it crosses a
                            partition
Regional trees              built by the tree builder from each root, inside
                            its region's rectangle
Partition pins              a BUFx24 beside each partition's ``clk_core``
                            pin, on the nearest spine buffer
==========================  ==================================================

The regions are the rectangles between the partitions, given in the
following table, each derived from the partitions' placed outlines. A sink
outside every region, in a halo, joins the nearest one.

=============  ==================================================================
Region         Rectangle
=============  ==================================================================
``strip``      west of ``u_lane1``, the whole height
``south_w``    under ``u_lane1`` and the lower west column channel
``south_c``    under ``u_lane2`` and the lower east column channel
``south_e``    under ``u_lane3`` to the east edge
``col_l1``     between ``u_lane1`` and ``u_lane2``
``col_l2``     between ``u_lane2`` and ``u_lane3``
``east``       east of ``u_lane3``
``row_w``      row channel west of ``u_combiner``
``row_c``      row channel under ``u_combiner`` to ``u_lane3``
``row_e``      row channel under the notch
``col_u``      between ``u_lane0`` and ``u_combiner``
``north_0``    north of ``u_lane0``
``north_c``    north of ``u_combiner``
``egress``     between ``u_combiner`` and the notch
=============  ==================================================================

The flops behind one lane queue entry's clock gate spread over several
regions, so each region that holds some of them gets a copy of the gate on
the same enable and test enable, placed at the centroid of those flops. The
first placement of this structure gave 76 copies of the 19 gates, and the
equivalence check proved every register's clock equal to the synthesized
netlist's.

After the trees are built, three balancing steps follow with placement
parasitics, each by chains of BUFx2 delay buffers. Each clock gate is
delayed until its flops' mean arrival meets that of its region's free
flops, each regional root until its region's mean meets that of the latest
region, and each partition buffer until the pin's arrival plus the
partition's own latency from its slow view is within 12 ps of the mean of
the top's flops.

In run 8 the spine's second net carried the next spine buffer and the
roots north and south of it (72 fF in all), and the next spine buffer's
input read 229 ps of slew and 76.6 ps of wire delay at FF. A wire's delay
does not shrink at FF as a delay buffer's does, so the regions behind it
were late at FF against those behind delay chains (hold -54.8 ps in run
8's final report). Hence the taps of run 9, which leave each spine net a
short wire with two loads.

The routed clock differs from the placement estimate by tens of ps, so the
top's ECO round balances it again on the routed database's extracted
arrivals (``flow/cpe_top/eco_pre_repair.tcl``), by delay buffers only:
early leaves up to their region's mean, regions up to the middle region
(or the latest partition pin with its latency), and partition buffers to
the top flops' mean. The same balance run on the global route, ahead of
the flow's own, was not kept: the flow's global route from scratch moved
the regions by up to 86 ps against the route that the balance had read
(``runs/fourth_pass.rst`` 2.1).

The partitions' clock pins come last, in the top's third ECO round
(``flow/cpe_top/eco3_args``), on the partitions' final views. A BUFx2 RVT
delay cell is about twice as fast at FF as at SS, where the spine's wire
is not, so the pins behind many delay cells stand early at FF against the
pin that the long spine feeds: ``u_lane0`` and ``u_lane1`` sit behind
twelve each and ``u_lane3`` behind three. The round gives six of the
twelve ahead of ``u_lane0`` and of ``u_lane1`` the BUFx4 LVT master, which
keeps their arrival at SS and brings it about 12 ps later at FF. The five
pins then spread 24.1 ps at SS and 20.9 ps at FF (late arrivals) against
the project's own limit of 30 ps (RTL Repair Record, section 3.7).
