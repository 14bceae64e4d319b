..
   ===========================================================================
   ninth_pass.rst
   Run record: the combiner's ECO round, the partitions' clock pins and the
   top rebuilt on the new views
   ===========================================================================

=====================================================================
Run record: the combiner's ECO round and the top rebuilt on its views
=====================================================================

Release 1.0 (commit af4bdb9) signed off at every level, but two own checks
missed at the top: flat timing across both levels (func setup at SS, -4.9
ps from ``egress_tready`` into the combiner's egress skid registers) and
the spread of the partitions' clock pins (49.5 ps at SS and 41.0 ps at FF
against 30 ps). The record of the eighth pass (sections 3, 4 and 7) traced
both to causes that sit in the combiner and in the top's tree. This pass
gives the combiner an ECO round for both, changes the delay cells ahead of
the top's partition pins, and rebuilds the top from its synthesis on the
new views. The lane is that of the fifth pass (84c5699), unchanged.

1 The combiner's ECO round
==========================

In commit a5a1ce3 (reverted at the end of the pass, section 4) the
combiner took its final from an ECO round on its routed database
(``flow/cpe_combiner/final_variant``, settings in
``flow/cpe_combiner/eco_args``, the step in
``flow/cpe_combiner/eco_pre_repair.tcl``). The round runs only the level's
own step: the slew, setup and hold repairs are left out, so that no other
net changes.

1.1 Insertion delay at the tree's root
--------------------------------------

Cause: the top drives its partitions' clock pins so that each pin's
arrival plus the partition's own latency (the midpoint of the slow view's
``min_`` and ``max_clock_tree_path``) meets the mean of the top's flops.
The slow views put that midpoint at 183.5 ps for the lane and 154.4 ps for
the combiner, so the top held the combiner's pin 29.1 ps after the lanes'
by design, and the check's limit of 30 ps on the pins left under 1 ps for
everything else.

Change: one buffer between the combiner's ``clk_core`` port and the two
cells at the tree's root (``delaybuf_3_clk_core`` and ``clkbuf_0_clk_core``),
placed beside the port, half way to them. The first complete run of the
round used a BUFx4 RVT, which a what-if on the base final's SPEF had read
at +31.4 ps; routed, it raised the registers' midpoint by 46.0 ps at SS and
22.1 ps at FF, since the buffer itself took 37 ps and left the root cells'
input slew at 32 ps against 7. Other masters put in its place on that
routed database (its wires and SPEF unchanged, one corner a session) read:

=====================  ==============  ==============  =====================
Root buffer            Raise at SS     Raise at FF     Root cells' slew, SS
=====================  ==============  ==============  =====================
BUFx4 RVT (as routed)  +46.0 ps        +22.1 ps        32 ps
BUFx6f RVT             +27.7 ps        +13.2 ps        22 ps
BUFx12 RVT             +32.7 ps        +16.8 ps        19 ps
BUFx12 LVT             +26.0 ps        +14.9 ps        16 ps
BUFx12f LVT            +18.6 ps        +10.9 ps        14 ps
BUFx24 LVT             +25.6 ps        +15.6 ps        14 ps
=====================  ==============  ==============  =====================

The round takes BUFx12 LVT, the tree's own branch cell. Routed, the views
of the round give:

==============  ===================  ===================
View            Midpoint, SS         Midpoint, FF
==============  ===================  ===================
cpe_lane        183.5 ps             121.0 ps
cpe_combiner    154.4 to 179.7 ps    95.7 to 110.2 ps
==============  ===================  ===================

The shift is the same across the tree: at SS (the final's SPEF, an ideal
port) the registers' mean moved by 25.1 ps, their earliest and latest by
25.6 and 25.9 ps, and the egress registers ``skid_data[173]``,
``skid_valid`` and ``egress_tdata[181]`` by 24.7 ps each; at FF the mean
moved by 14.3 ps and those registers by 13.9 ps each.

1.2 SLVT on the egress_tready enable path
-----------------------------------------

Cause (record of the eighth pass, section 3): the top's path from the
``egress_tready`` port to the combiner's pin serves both the setup path
into the skid data registers (through the OR4x2 of the enable and a
BUFx24 that drives 136 loads) and the hold path into ``skid_valid``, so no
change at the top meets both.

Change: the step swaps to SLVT each cell on the worst setup path from the
port that is not on its worst hold path, and is neither SLVT already nor a
register, and reads the path again, until the port's setup has gained
``ECO_SWAP_GAIN`` (6 ps). Hold endpoints of the port that the swaps take
below its worst hold slack from before would get delay cells ahead of
their data pin; none did. In the round (the routed SPEF, SS and FF in one
session, the round's constraints):

::

    [INFO FLW-0773] combiner eco: from egress_tready, setup 15.9 ps to u_egress.skid_data[173]$_DFFE_PP_/D, hold 23.3 ps to u_egress.skid_valid$_SDFFE_PP0P_/D
    [INFO FLW-0774] combiner eco: round 0, _25302_ OR4x2_ASAP7_75t_R to OR4x2_ASAP7_75t_SL
    [INFO FLW-0774] combiner eco: round 0, _25592_ OA21x2_ASAP7_75t_R to OA21x2_ASAP7_75t_SL
    [INFO FLW-0776] combiner eco: 2 cells swapped; from egress_tready, setup 15.9 to 22.9 ps (u_egress.egress_tdata[181]$_DFFE_PP_/D)
    [INFO FLW-0784] combiner eco: 0 hold buffers; from egress_tready, setup 22.9 ps (u_egress.egress_tdata[181]$_DFFE_PP_/D), hold 23.3 to 23.4 ps (u_egress.skid_valid$_SDFFE_PP0P_/D)

The eighth pass's what-if had found that the OR4x2 is not on the worst
hold path. It is on the hold path into ``skid_data[162]``: in a what-if on
the base final (its SPEF, SS and FF, the root buffer in), that path stood
5.8 ps above the worst before the swap and 1.6 ps above it after. Two
other rules were tried in what-ifs on the base final and dropped: leaving
out every cell on a hold path within 20 ps of the worst kept the OR4x2 and
gained 4.0 ps; four rounds that kept only the worst hold path's cells
swapped 12 cells and took 10.9 ps of hold from the port (placement
parasitics, SS). Past the first round, many ``egress_tdata`` bits
stand within 1 ps of each other, and three more rounds of one AO21x1 each
gained 0.4 ps.

1.3 Runs of the round
---------------------

- Two runs stopped in the step with EST-0104 (inconsistent parasitics
  state) at the root buffer's ``insert_buffer``, once with global-route and
  once with placement estimates of the new nets, while the swaps
  (``replace_cell``) came first. The step now puts the buffer in first;
  the estimates stay on placement, as in the top's second round.
- The run with BUFx4 RVT completed (section 1.1) and was replaced.
- The run with BUFx12 LVT: the step as above, then legalization and the
  incremental route of the changed nets. The detailed route stopped on a
  pin without access point (``u_pack.beat_data[227]$_SDFF_PP0_/SE``, on
  ``net2579``, which the round did not touch) and went on in a session of
  its own (``flow/scripts/eco_route.tcl``), to 0 violations. Times: shift
  28 s, step and route 548 s, route in its own session 644 s, report 77 s,
  GDS 26 s.

1.4 Sign-off of the combiner
----------------------------

``signoff run signoff/cpe_combiner.toml -j 6`` on the round's final:
**SIGNOFF PASS**, 29 checks passed (frozen, antenna, rebuilt, levels and
faults not applicable).

============================  ============================  ============================
Check                         Base final (63601d8)          ECO round (a5a1ce3)
============================  ============================  ============================
setup, func, SS               +18.4 ps, ``egress_tready``   +23.8 ps, ``egress_tready``
                              to ``skid_data[173]``         to ``egress_tdata[181]``
setup, func, TT               +96.0 ps                      +94.4 ps
hold, func and shift, FF      +9.3 ps, ``sel_word[223]``    +7.1 ps, ``sel_word[223]``
                              to ``in_word[31]``            to ``in_word[31]``
hold, TT / SS                 +17.9 / +24.6 ps              +15.8 / +22.5 ps
port skew, SS                 25.0 ps                       25.6 ps
clock slew, TT                35.6 ps                       35.6 ps
clock latency                 199.2 ps                      214.8 ps
IR drop, VDD                  0.334%                        0.335%
DRC, routing                  0, 0                          0, 0
power                         35.92 mW                      35.93 mW
cells placed                  21,539                        21,540
============================  ============================  ============================

The hold figure fell by 2.2 ps on an input path from a lane link: the
port budgets count from the registers' mean arrival, and that register's
clock moved 2.2 ps less than the mean. Flat timing (section 4) times that
link against the lane's own registers.

2 The delay cells ahead of the top's partition pins
===================================================

Cause (record of the eighth pass, section 4): on run 16's final, from the
clock port to the pin, u_lane0's path had three spine and tap buffers and
eight BUFx2 RVT delay cells, and u_lane3's seven spine and tap buffers and
one delay cell. Per stage, with the final's SPEF (a what-if in OpenROAD,
one corner a session):

=======================  ==============  ==============  ========
Stage                    SS              FF              SS / FF
=======================  ==============  ==============  ========
BUFx2 RVT delay cell     24.6 ps         12.3 ps         2.0
spine or tap and wire    40.1 ps         27.4 ps         1.46
u_lane0 pin              353.1 ps        196.8 ps
u_lane3 pin              351.4 ps        231.4 ps
=======================  ==============  ==============  ========

The spine row is the mean of u_lane3's seven spine and tap stages, each
with the wire that it drives. So the two pins that the tree had balanced
at SS stood 34.6 ps apart at FF: a wire is as slow at FF as at SS, a BUFx2 RVT twice as fast.

Change (commit bb64fc8, reverted in section 4): the tree stage
(``flow/top_scripts/cts_post.tcl``) and the first ECO round's clock balance (``flow/cpe_top/eco_pre_repair.tcl``) put BUFx4
LVT, not BUFx2 RVT, ahead of the partition pins. With u_lane0's eight
delay cells swapped on run 16's final (what-if):

=====================  ==============  ==============
u_lane0's delay cells  Pin at SS       Pin at FF
=====================  ==============  ==============
BUFx2 RVT (as built)   353.1 ps        196.8 ps
BUFx2 LVT              303.2 ps        180.6 ps
BUFx2 SLVT             276.1 ps        171.8 ps
BUFx3 LVT              287.5 ps        173.5 ps
BUFx4 LVT              352.8 ps        213.9 ps
=====================  ==============  ==============

BUFx4 LVT keeps the pin at SS and brings it 17.1 ps nearer u_lane3's at FF.
The region and leaf delays of the top's own flops keep BUFx2 RVT.

3 The top rebuilt on the new views
==================================

3.1 The flow up to its first ECO round
--------------------------------------

The combiner's new views change the inputs of the top's synthesis, so
``make final-cpe_top`` ran every stage of the top again (flow of bb64fc8,
six threads). The synthesis netlist and the floorplan came out byte for
byte as run 16's; the placement did not, since the timing-driven placer
reads the partitions' views, and the combiner's arcs had moved by its new
insertion delay. Every stage after it differs from run 16.

- Tree stage: with the flow's parasitic estimate (the clock wires taken
  as M5), the five partition pins read 325.0 to 327.9 ps at SS and 198.5
  to 214.5 ps at FF; on run 16's tree stage, the same estimate read 331.2
  to 377.7 ps and 195.4 to 222.5 ps. 275 delay buffers in the tree stage.
- Global route: no overflow (M2 to M7, 18.1% used). The stage's repair
  left setup at -143.2 ps on 19 endpoints, the worst into
  ``g_path[1].u_port.out_data[44]``, against run 16's -87.9 ps on 5.
- Detailed route: 0 violations; finish and GDS.

Sign-off's own timing was not run on the finish; an OpenROAD session with
sign-off's libraries, the final's SPEF and the func constraints read
-221.8 ps at SS into ``g_path[1].u_port.out_data[44]`` (run 16's finish:
-98.8 ps on the same endpoint).

3.2 Cause of the setup misses
-----------------------------

The worst path after the first ECO round (the same session, SS, -73.1 ps
into ``g_path[1].u_port.out_data[52]``) starts at
``g_path[1].u_conv.entry_part[0]`` at (12.6, 24.6) um and ends at the port
register near (58, 9) um, both in the die's southwest corner. Between
them the path passes the read multiplexer of path 1's queue at (133.1,
159.8) um, in the channel between ``u_lane0`` and the combiner, and the
repeater tree on its way there runs from the row channel at (98.2, 118.0)
um back west along it, up the strip to (19.7, 180.9) um and north of
``u_lane0`` to (76.4, 230.0) um: four buffers and 374 um of path for 76 um
of straight distance, 209 ps of the path's delay on the three repeaters of
that detour. The launch register's clock reads 553.9 ps and the capture
register's 507.8 ps after the round's useful skew; on the finish,
``out_data[44]``'s read 456.6 ps against its launch register's 553.4 ps.
Run 16's placement had the same read multiplexer in that channel, on a
shorter tree. The first round's useful skew made the capture registers
later until their hold slack stopped it (``out_data[44]``, seven buffers
later, stopped at 21.9 ps of hold).

3.3 The ECO rounds as they were
-------------------------------

================================  ==================  ==================
Database                          Setup, SS           TNS
================================  ==================  ==================
finish                            -221.8 ps           n/a
round 1                           -73.1 ps            -345.9 ps
round 2 as in the eighth pass     -51.4 ps            -200.7 ps
================================  ==================  ==================

(OpenROAD with sign-off's libraries and the final's SPEF, func, SS; not
the sign-off command.) The partitions' clock pins meet on round 1's final
(``flow/checks/run_clock_ports.sh``, routed SPEF): spread 16.8 ps at SS and
12.4 ps at FF against 30 ps, from 49.5 and 41.0 ps on release 1.0.

=============  ==========  ==========  ==========  ==========
Pin            SS early    SS late     FF early    FF late
=============  ==========  ==========  ==========  ==========
u_lane0        314.2       355.2       190.8       215.1
u_lane1        312.8       353.6       189.9       214.1
u_lane2        300.5       341.6       193.2       219.3
u_lane3        297.4       339.3       198.8       226.5
u_combiner     298.7       339.6       191.7       217.6
=============  ==========  ==========  ==========  ==========

3.4 Round 2's new steps
-----------------------

In commits 60a59b7 and 6885b54 (reverted in section 4), round 2
(``flow/cpe_top/eco2_args``) took four more steps of its own, at the end
of ``flow/cpe_top/eco_pre_repair.tcl``, after the useful skew, the hold
from top-level inputs and the repeater:

- Hold at scan inputs (``ECO_SI_HOLD``). The useful skew makes a clock
  gate later without reading the hold of the scan inputs behind it; the
  first trial of the new round made ``g_path[0].u_queue.g_entry[1].u_gate.
  u_icg_north_0`` three buffers later, and the chain's link from
  ``g_path[0].u_port.skid_data[39]`` into ``g_entry[1].stored[100]/SI``
  read -17.5 ps of hold at FF. Each scan input under the hold margin now
  gets BUFx2 RVT delay buffers ahead of it.
- Detoured repeater chains (``ECO_DETOUR_PATHS``, ``ECO_DETOUR_ROUNDS``,
  ``ECO_DETOUR_MARGIN``). On the worst path to each endpoint under 20 ps
  of setup slack, a run of two or more buffers whose length along the path
  exceeds twice the straight distance by 50 um gets a BUFx12f SLVT a
  fifth of the way from its driver to its load, which the new buffer then
  drives alone. The runs are read first on the round's own timing (the routed
  SPEF) and mended at once, then one at a time on placement estimates,
  since the worst path to an endpoint hides the other loads of the same
  run. The netlist is edited through the timing engine's own commands
  (``make_instance``, ``connect_pin``); ``insert_buffer`` places a buffer
  at the end of a net, not at its driver, and after such edits it stops
  with EST-0104, so the scan-input step goes first.
- SLVT on the setup paths left (``ECO_PATH_VT_ROUNDS``,
  ``ECO_PATH_VT_MARGIN``, ``ECO_PATH_VT_HOLD``). Every cell on the worst
  path to each endpoint under 15 ps of setup slack is swapped to SLVT,
  unless it is a register, SLVT already or has under 20 ps of hold slack
  at its output. It mends the reset's paths from ``rst_core_late_n`` into
  the queues' clock-gate enables, whose launch register's clock stands at
  601.7 ps at SS, about 100 ps after the top's mean.
- Hold left after the edits (``ECO_FINAL_HOLD_MARGIN``). A detour makes
  the short paths through its run faster as well: a routed trial read
  -5.1 ps of hold at FF into ``u_records.out_data[39]``, whose capture
  clock the first round's useful skew had made five buffers later. Each
  endpoint whose worst hold path passes a detour buffer and stands under
  25 ps on the round's estimate gets BUFx2 RVT delay buffers ahead of it,
  as many as that margin needs and as its setup slack pays for at 25 ps a
  buffer above the round's setup margin of 40 ps. A first run that took
  every endpoint under 25 ps, not only those behind a detour, gave 2,713
  buffers and was stopped, as was one that skipped an endpoint whose setup
  slack could not pay for every buffer it needed.

The first three trials' figures are void (below). The last two are
those of the steps as committed in 6885b54, without and with its hold
step (``ECO_FINAL_HOLD_MARGIN``); the
last read setup -17.8 ps into ``u_records.out_data[34]``, -9.2 ps into
``out_data[26]`` and -8.2 ps into ``out_data[39]``, the three endpoints
that had taken the most hold buffers: the round's placement estimate had
read their setup slack at +98.7 to +152.4 ps, and routed they had far
less.

The first three trials of these steps connected the new buffers' nets by
the name given to ``make_net``, which adds a number to it, so each
detoured load pin was left undriven; their timing figures are void. The
fourth trial's full sign-off caught it: ``structure`` (16 undriven pins),
``equiv`` (30 registers' next states differ), ``constrained`` (an
unconstrained clock-gate enable) and ``gatesim`` (every final-netlist
test) failed, and ``electrical`` read 362.9 ps of slew at a detour
buffer's input placed halfway to its load. That run was stopped. The step
in 6885b54 takes the net by its object, checks each connection and stops the
round if one fails, places the buffer a fifth of the way from the driver,
and resizes a driver whose net's slew passes 150 ps on the round's
estimate to BUFx24 SLVT.

4 Outcome: the flow set back to release 1.0's
=============================================

The top rebuilt on the combiner's ECO views did not close in this
session: its best routed result so far reads setup -17.8 ps at SS with
hold met, or setup met with hold -5.1 ps at FF, in an OpenROAD session
with sign-off's libraries and the final's SPEF, and no full sign-off of
it passed. Main must rebuild a signed-off design, so the four commits of
this pass's flow (a5a1ce3, bb64fc8, 60a59b7, 6885b54) were reverted
(4241603, 79cf164, e1f222d, b8f997f), and the flow is again release
1.0's: the combiner of 63601d8 (base) and the top's run 16, which sign
off as recorded in ``runs/release_1_0.rst``. The working build was set
back to those databases (the combiner's views rewritten from its base
final; the top's stages and both ECO rounds read as current). The
reverted commits stay in the history for the next pass.

What the pass showed, for that next pass:

- The combiner's round is sound on its own: SIGNOFF PASS, setup +23.8
  ps, hold +7.1 ps, and its slow view's clock latency within 3.8 ps of the
  lane's (section 1).
- With it and the LVT delay cells ahead of the pins (section 2), the
  partitions' clock pins meet on the rebuilt top (16.8 ps at SS, 12.4 ps
  at FF against 30 ps; section 3.3).
- The rebuilt top's placement is a new one, since the placer reads the
  views, and its repeater trees detour (section 3.2). The detour step
  mends them on the routed database, but the round's placement estimate
  is off by up to 100 ps on those long paths in both directions, so the
  hold buffers that it placed behind the detours took more setup than it
  read. Choosing those counts on the routed SPEF (the round reads it
  before its own steps) is the next step, or a third round on the result
  of the second.
- The flat miss at ``egress_tready`` was not measured on the rebuilt top,
  since it did not sign off.

5 What was not done
===================

- No full sign-off of the rebuilt top passed; flat timing, the own checks
  and the hand-off views were not run on it. Issue 11's flat-timing and
  clock-pin items stay open on release 1.0's databases, as the eighth
  pass recorded them (flat setup -4.9 ps; pins 49.5 ps at SS, 41.0 ps at
  FF).
- The layout picture ``runs/img/cpe_top_run17.png`` is run 17 after the
  last trial of its second round, not a signed-off layout.
- The cause of ``report_worst_slack`` reading -1,322.9 ps after the
  detour step's edits in a what-if, where ``find_timing_paths`` found no
  path under -100 ps, was not traced.
