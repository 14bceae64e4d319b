..
   ===========================================================================
   floorplan.rst
   Partition outlines, macros, pins and port budgets
   ===========================================================================

=================================
Fellah-CPE Partition Floorplan
=================================

1 Design
========

The hardened partitions ``cpe_lane`` and ``cpe_combiner`` are square-ish
blocks whose outline follows from their netlist at a fixed utilization. Their
SRAMs stand on the core edges with their pins facing the logic, their pins
sit on the edges that face the top's channels, and every port is registered
inside the partition. Routing uses M1 to M6, and the supply pins are the M6
straps, which the top joins from M7.

1.1 Outline
-----------

The core is sized at the floorplan step from the synthesized netlist so that
cells, taps and macros fill the target share of it. Every flop is counted at
the size of its scan twin, because the flops are swapped right after the
floorplan, and one ``BUFx2_ASAP7_75t_L`` is counted for each signal port,
because placement buffers every port. Taps are estimated at one every 25 um
of each row and one at each row end. The core keeps the plan's aspect ratio
unless the macros need more height, and both sides are rounded up to 0.54 um
(two rows). The die adds a margin of 1.08 um on every side.

The outline is derived afresh at every run, so it follows the RTL until the
RTL is frozen. The following table gives the derivation for the netlists of
the current RTL.

==========================  ================  ================
Item                        ``cpe_lane``      ``cpe_combiner``
==========================  ================  ================
Cells after synthesis       9,520             18,135
Flops (scan size)           1,245             3,374
Macros                      6, 4,213 um2      4, 1,123.6 um2
Target utilization          54%               52%
Aspect ratio (core W/H)     1.05              1.15
Least core height           88 um             none
Core                        103.68 x 98.82    93.96 x 81.54
Die (abstract LEF)          105.84 x 100.98   96.12 x 83.70
Placed utilization          53.3%             51.4%
Plan's first guess (die)    105 x 100 um      92 x 80 um
==========================  ================  ================

The figures come from the placed databases of the runs in the run record on
placement (``runs/placement.rst``). The lane's netlist is well below the
21,000 cells of the block specification at every accepted
``CODES_PER_CYCLE``.

1.2 Keep-outs
-------------

Rows are cut around every macro, which keeps cells away from it, as given in
the following table. The pin edge keeps 2.16 um, so that the router can reach
the M4 pins and the hold buffers that SRAM inputs need stand close by.

==========  =======  ==================================================
Direction   Width    Purpose
==========  =======  ==================================================
x           2.16 um  pin access on M2 to M4, along the pin edge
y           1.08 um  four rows above and below each macro or stack
==========  =======  ==================================================

2 cpe_lane
==========

2.1 Macros
----------

The six bitmap copies (``fakeram_256x64``, 16.72 x 42.0 um, pins on the
west edge on M4) stand in three columns of two, centred in height. The west
column is MY, so its pins face east, and stands on the west core edge. The
east column is R0 and stands on the east core edge. The middle column is R0
too and stands two thirds of the way across the free width, because the
logic west of it serves the pins of two columns and the logic east of it
those of one. Three columns of two keep the lane about as tall as two
stacked SRAMs, where two stacks of three made it 132 um tall and the top's
die 457 x 305 um. The copies are assigned in name order, as given in the
following table. The macro script takes three to six copies.

=======  =============  ===========  ======================================
Copy     Column         Orientation  Pin edge
=======  =============  ===========  ======================================
0, 1     west, 0 lower  MY           east, facing the west logic
2, 3     middle         R0           west, facing the west logic
4, 5     east           R0           west, facing the east logic
=======  =============  ===========  ======================================

``place_macro`` puts the macro pins on the M4 tracks, so a macro may stand up
to one track (36 nm) off the core edge.

2.2 Pins
--------

Data flows from south to north. Pins on the north and south edges are on
M5, and buses are in bit order from west to east. The pin sides are given in
the following table.

=====  ===================  =============================================================
Edge   Span (die width W)   Ports, west to east
=====  ===================  =============================================================
south  0.05 W to 0.22 W     ``rst_core_n``, ``scan_en``, ``test_mode``, ``scan_in[1:0]``,
                            ``scan_out[1:0]``, ``stat_decode_error``
south  0.25 W to 0.75 W     ``in_data[63:0]``, ``in_bytes[2:0]``, ``in_header``,
                            ``in_last``, ``in_valid``, ``in_ready``
north  0.44 W to 0.48 W     ``sel_credit``, ``clk_core``
north  0.52 W to 0.95 W     ``sel_valid``, ``sel_last``, ``sel_error``, ``sel_row[31:0]``,
                            ``sel_word[63:0]``
=====  ===================  =============================================================

With the orientations of the top floorplan (``u_lane0`` MX, ``u_lane3`` MY),
every link and clock pin faces the row channel.

3 cpe_combiner
==============

3.1 Macros
----------

The four lane buffers (``fakeregfile_128x64``, 8.36 x 33.6 um, pins on the
west edge) stand in one row along the north core edge in lane order, lane 0
westmost, above their links. Each is R0, so its pins face a channel of its
own to the west, where its write and read logic is placed. The five gaps
(four channels and an east strip for the egress logic) are equal, as given
in the following table for the current core.

======  ===========  ===========  ===================================
Lane    West edge    Orientation  Channel to its west
======  ===========  ===========  ===================================
0       12.64 um     R0           11.56 um
1       32.57 um     R0           11.56 um
2       52.49 um     R0           11.56 um
3       72.42 um     R0           11.56 um
======  ===========  ===========  ===================================

3.2 Pins
--------

The links enter on the south edge in lane order and egress leaves on the
east edge, so the data crosses the block from south to north-east. Pins on
the south edge are on M5 and those on the west and east edges are on M4. The
pin sides are given in the following table.

=====  ====================  ============================================================
Edge   Span                  Ports, in order
=====  ====================  ============================================================
south  quarter i of W        lane i: ``sel_valid[i]``, ``sel_last[i]``, ``sel_error[i]``,
                             ``sel_credit[i]``, ``sel_row[32i+31:32i]``,
                             ``sel_word[64i+63:64i]``, lane 0 westmost
south  middle of W           ``clk_core``, between lanes 1 and 2
west   0.05 H to 0.60 H      ``grp_*``, ``rst_core_n``, ``scan_en``, ``test_mode``,
                             ``scan_in[1:0]``, ``scan_out[1:0]``, ``stat_*``
east   0.03 H to 0.97 H      ``egress_*``, south to north as in section 3.3
=====  ====================  ============================================================

3.3 Egress pin order
--------------------

The egress pins stand as one group, south to north, as given in the
following table. ``egress_tdata[0]`` is southmost. The pin script writes the
full list with coordinates as ``egress_pin_order.txt`` in the results folder
of the combiner's build.

=====  ================================
Order  Pins, south to north
=====  ================================
0      ``egress_tdata[0]``
1      ``egress_tdata[1]`` to ``[255]``
256    ``egress_tkeep[0]`` to ``[31]``
288    ``egress_tlast``
289    ``egress_tvalid``
290    ``egress_tready``
=====  ================================

4 Port budgets
==============

4.1 Split of the period
-----------------------

Every partition port is registered on both sides, by a slice or station flop
in the top and by the partition's own port flop. The period less the setup
uncertainty is split between the top's channel wire and the partition, as
given in the following table. Delays count from the mean clock arrival at
the partition's registers.

======================================  ===========  =========================
Share                                   Delay        Of the period (943.4 ps)
======================================  ===========  =========================
Top: input and output delay, -max       528.3 ps     56%
Partition: port to flop, flop to port   387.1 ps     41%
Setup uncertainty                       28.0 ps      3%
Input and output delay, -min            0 ps
Scan ports in func mode                 377.4 ps     40%, as at the top
All ports in shift mode (10 ns)         4,000 ps     40%
======================================  ===========  =========================

4.2 Check against the top floorplan
-----------------------------------

The top's share must hold its flop, its repeaters and the longest channel
run. The longest run is ``u_lane3``'s link. In the plan's coordinates its pins
lie at about x = 257 to 302 um on the row channel (the lane is mirrored), and
lane 3's pins on the combiner lie at x = 206 to 229 um, so a bit runs up to
110 um along the row channel under the notch, with its forward station on
the way. Taken as one
hop, the estimate at SS is given in the following table (wire at the
platform's 32 ohm/um and 0.17 fF/um).

==========================================  ===========
Item                                        Delay
==========================================  ===========
Station flop, clock to output               75 ps
Two BUFx4 repeaters                         70 ps
110 um of wire, 10 fF partition load        25 ps
5% late derate                              9 ps
Port registers off the mean, at most        30 ps
Total                                       209 ps
==========================================  ===========

That leaves about 320 ps of the 528.3 ps for detours in crowded channels.
The combiner's egress drives the top's own ports, whose external delay is
470 ps. With the top's port buffer and the 11 um from the combiner's east
edge to the notch (about 35 ps), egress needs 505 ps, within the budget.
The partition's own share holds a port buffer, a fan-out tree and a mux
ahead of setup. After placement the tightest port paths were
``egress_tready`` into the egress registers (41 ps of slack) and ``in_valid``
into the lane's input slice (86 ps).

5 Power grid
============

The grid of each partition is given in the following table. The macros'
supplies are M4 bars across the macro, reached by the M5 straps that pass
over it.

=====  ==============  ========  =======  =================================
Layer  Use             Width     Pitch    Connected to
=====  ==============  ========  =======  =================================
M1     rails           0.018 um  0.54 um  cells
M2     rails           0.018 um  0.54 um  M1
M5     straps          0.12 um   5.4 um   M2, macro M4 bars
M6     straps, pins    0.288 um  5.4 um   M5, the top's M7
=====  ==============  ========  =======  =================================

6 Scan
======

After the floorplan every ``DFFHQN`` flop is replaced by the ``SDFH`` of the
same size and Vt, with SE on ``scan_en``. Synthesis maps no flop to
``DFFHQx4``, which has no scan twin. After the first global placement the
flops are stitched by location into two chains, as given in the following
table. ``SDFH`` has only QN, so each chain inverts at every flop. A chain
never ends on the first stage of a synchronizer.

=======  ==========================================  ======================
Chain    Flops                                       Ends
=======  ==========================================  ======================
0        west half, serpentine over 2.7 um bands     ``scan_in[0]``, ``scan_out[0]``
1        east half, serpentine over 2.7 um bands     ``scan_in[1]``, ``scan_out[1]``
=======  ==========================================  ======================

Each scan output has its own buffer, so the port never loads a functional
net.

7 Flow
======

The flow is OpenROAD-flow-scripts with the settings given in the following
table. Sign-off holds ``scan_en`` and ``test_mode`` at 0 in func mode, but
the flow reads the functional constraints with both free, so that placement
and repair also time the scan enable and the shift paths.

==========================  ===================================================
Stage                       Setting
==========================  ===================================================
Synthesis                   slang, WC corner, LVT RVT SLVT, no adder map, -noabc
Views                       corners slow (SS) and fast (FF), macros in both
Floorplan                   outline as in section 1.1, scan swap
Placement                   timing and routability driven, density 0.60,
                            scan stitch, setup repair on the legal placement
Clock tree                  clock wires on M5, macro clocks on the register
                            tree, constraints read again, repair with 15 ps of
                            hold margin
==========================  ===================================================

8 Placed results
================

The placed results for the current RTL at SS with ideal clocks are given in
the following table.

======================================  ==================  ==================
Figure                                  ``cpe_lane``        ``cpe_combiner``
======================================  ==================  ==================
Cells (scan flops)                      8,358 (1,206)       18,305 (3,106)
Utilization                             53.2%               51.6%
Setup WNS, TNS in func mode             +85.9 ps, 0         +41.3 ps, 0
Setup WNS with scan free                +83.5 ps            +41.3 ps
Hold WNS at FF, before the tree         -9.2 ps             -12.4 ps
======================================  ==================  ==================

The floorplan checker holds a placed database to this document: utilization
within two points of its target, no cell inside a keep-out, every pin on its
edge and layer with buses in bit order, the macro orientations and edges,
routing and supply pins up to M6, and two complete scan chains with no other
flop left.
