..
   ===========================================================================
   seventh_pass.rst
   Run record: useful skew and hold in the top's ECO round, run 16 round 2
   ===========================================================================

=========================================================================
Run record: useful skew and hold in the top's ECO round, run 16 round 2
=========================================================================

Run 16's ECO round (``sixth_pass.rst`` 5) left the top with one open
check, slack: setup -128.4 ps at SS on 22 endpoints and hold -7.0 ps at FF
on one path. This pass reads both misses back to their causes on that
round's sign-off databases, changes the committed ECO round at those
causes, and runs the round again on run 16's routed base database (round 2).
The partitions are those of ``fifth_pass.rst`` 7 (lane 84c5699, combiner
63601d8), unchanged, and so is run 16's base run of the top.

1 Causes
========

The timing below was read in OpenROAD with the sign-off run's own
libraries, views, database, SPEF and constraints (``build/signoff`` of run
16's round), at SS for setup and FF for hold.

1.1 Setup into path 1's lane port registers
-------------------------------------------

The worst path, ``g_path[1].u_queue.read_ptr[3]`` into
``g_path[1].u_port.out_data[44]``, had 937 ps of data delay, of which 15
wire buffers: the read mux of path 1's queue stands in col_u (48 cells) and
the row channel (157 cells), and its wires run round u_lane0 through the
north margin and the strip (cell places in ``6_final.odb``: from (130.5,
134.2) um north to y = 224.9 um, west to x = 19.7 um and south to y = 118.5
um, for a step of about 60 um). The clock made it worse: the queue's read
pointer in the strip is clocked at 554 ps, the port register in the south
channel under u_lane1 at 458 ps, 97 ps earlier.

Path 1's port registers (138 flops) had room on their own paths: the
worst setup path from each met by 494 ps or more (into ``u_lane1/in_data``
and from each skid register into its output register), and the worst hold
path into each met by 68 to 144 ps at SS. Of the 22 endpoints, 13 were path 1's port registers (out_data
and skid_data); the others were clock gates of the queues' entries in col_u
and the strip (-38.6 ps, launched by ``rst_core_late_n``, clocked 160 ps
after the gate) and five group-record registers ``u_records.out_data``
(-7.0 ps and less).

1.2 Hold at egress_tready
-------------------------

``egress_tready`` into ``u_combiner/egress_tready`` missed hold by 6.95 ps
at FF, with 58.7 ps of setup slack at SS. The round's hold repair keeps the
setup margin of the round (40 ps, ``flow/cpe_top/eco_args``), and a buffer
there takes about 25 ps of setup at SS: the repair could not add it. Its own
figure for the path was +2.1 ps at FF, 9 ps better than sign-off's.

2 Changes to the ECO round
==========================

- ``flow/cpe_top/eco_pre_repair.tcl``, useful skew: each clock sink (a flop,
  or a clock gate with every flop below it) whose data or enable pin misses
  setup gets one BUFx2 ahead of its clock pin a step, all such sinks
  together, with the timing updated between steps, until it meets the
  round's setup margin (40 ps) or one more buffer would bring a path that
  it launches under that margin, or a hold check into it under the hold
  margin plus 10 ps. The hold check leaves out paths launched by flops
  that move with it (the sink's own enable loop, its skid register). Sinks
  that a top-level port reaches or feeds are left alone (port skew). Sinks
  on one clock net take one buffer together.
- The same step keeps shift-mode hold: ``flow/scripts/eco_shift_hold.tcl``
  now also writes every endpoint's shift-mode hold slack up to 150 ps
  (``6_0_shift_slack.txt``), and a scan input whose flop was made later
  than the chain flop before it, and whose slack less the fast-corner delay
  of that difference falls under the hold margin, gets delay buffers ahead
  of it.
- ``flow/scripts/eco.tcl``: the hold repair keeps ``ECO_HOLD_SETUP_MARGIN``
  of setup where a level sets it; the top sets 20 ps.
- ``flow/scripts/eco.tcl``: after a detailed route that stopped on a pin
  without access point (DRT-1231), every net that the first call routed
  loses its wires again before the second call.

3 Trials
========

Each trial ran the committed round (``flow/eco.sh cpe_top``) at six threads
in a build folder of its own, on run 16's routed base database. The figures
of the own step are the round's own, on the routed SPEF at SS, before the
slew, setup and hold repairs.

=====  ===============================================  ==========  =======  ========  ====================
Trial  Own step                                         Setup       Clock    Scan-in   Detailed route
                                                        after step  buffers  buffers
=====  ===============================================  ==========  =======  ========  ====================
base   run 16's round: clock balance and long wires     -98.8 ps    22       0         0 violations
a      useful skew, hold bound from every hold path     not read    198      276       not reached
       into the sink
b      hold bound leaving out launches that move with   -46.9 ps    219      306       stopped (DRT-1231),
       the sink; a chain for each sink                                                 797 violations left
c      one buffer for the sinks on a clock net; scan    -46.9 ps    67       87        stopped (DRT-1231),
       inputs count the chain flop before them                                         745 violations left
d      c, with the route continued in a new session     -46.9 ps    67       87        0 violations, in a second session
=====  ===============================================  ==========  =======  ========  ====================

- Trial a stopped the port registers after one to three buffers: the worst
  hold path into ``g_path[1].u_port.out_data[44]`` comes from its own skid
  register and the worst into ``skid_data[44]`` from its own enable loop,
  both of which move with it. It also crashed once, reading a timing path
  after the netlist had changed (the paths are read out first now), and
  ``sta::worst_slack_scene`` read -1,306 ps after its first step where the
  paths' worst was -61.7 ps; the step reads its figures from the paths.
- Trials b and c: the detailed route stopped halfway through its third
  iteration on ``u_records.out_data[54]/D`` (DRT-1231, no access point),
  at 797 and 745 violations. The round's second call in the same session
  read no libraries, did no pin access, and reported that same count in each
  of its 60 iterations, each done in no time; in a rerun of trial c, every
  one of the 4,551 nets that the first call had routed lost its wires again
  first, with the same result. A new session on trial c's stopped database
  (``detailed_route`` alone, six threads) read 0 violations in its first
  iteration and ended clean in about three minutes: the count left was the
  stopped call's, not the layout's. The round now writes its database where
  the route stops, and ``flow/scripts/eco_route.tcl`` goes on in a new
  session.
- Fresh pin access on trial c's stopped database (``pin_access`` alone)
  found an access point for every pin (``#stdCellPinNoAp = 0``), so the
  cause of DRT-1231 in the routing was not found.

4 Round 2 and its sign-off
==========================

4.1 Round 1
-----------

Trial d is the committed round 1 (``flow/eco.sh``, variant ``eco``), run
again from scratch in the build folder once the scripts had their final
form, with the same figures: the shift session (39 s) found 81 endpoints
under the hold margin in shift mode and wrote 5,342 slacks under 150 ps;
the repair session (834 s) took the clock balance of run 16's round (17
leaf and 5 region buffers, 1 long-wire buffer), the useful skew (67 clock
buffers on 80 sinks, 87 scan-input buffers), the slew repair (164 buffers,
31 cells resized), the setup repair (37 buffers, 138 cells resized, 3
clones), the hold repair (83 buffers) and 56 buffers for 52 shift-mode hold
misses; its detailed route stopped on DRT-1231 and went on in a second
session (808 s), which ended with 0 violations after its sixth iteration.

The round's own summary (``6_0_eco.rpt``):

=========  ======  ========  =======
Stage      Corner  Setup ps  Hold ps
=========  ======  ========  =======
base       slow    -98.8     +17.3
base       fast    +184.9    -3.7
repaired   slow    -12.7     +22.5
repaired   fast    +179.1    +1.2
routed     slow    -10.5     +29.1
routed     fast    +172.1    +7.5
=========  ======  ========  =======

Its rows for the own step (-1,306.0 ps at SS) come from
``sta::worst_slack_scene`` and are not read (section 3). 637 cells were
added and 161 resized; 4,551 nets were routed again.

Timed in OpenROAD with sign-off's libraries, views and constraints on the
round's own SPEF (not the sign-off extraction), the result missed setup on
two endpoints at SS, ``g_path[1].u_port.out_data[48]`` (-10.55 ps, not a
sink of the step, since it met before the repair) and ``out_data[44]``
(-1.36 ps), TNS -11.9 ps, and hold on ``egress_tready`` into the combiner at
FF (-0.90 ps), whose setup slack was 52.4 ps there and 38.1 ps in the
round's own timing.

4.2 Round 2
-----------

Round 2 (variant ``eco2``, ``flow/cpe_top/eco2_args``) starts from round 1's
final database and takes only the level's own step: the useful skew, with
no clock balance and with no sign-off allowance in its hold bound, and the
hold from top-level inputs into partition pins, where the buffers between
the port and the pin are swapped to RVT one at a time and delay buffers are
added, while the pin's setup slack in the round's own timing stays at 10 ps
or more. The slew, setup and hold repairs are left out. Three runs decided
its settings:

=====  ===========================================  ==========  ==========  ==============
Run    Settings                                     Nets        Routed      Sign-off's
                                                    routed      (own, SS /  timing (setup
                                                    again       FF hold)    SS / hold FF)
=====  ===========================================  ==========  ==========  ==============
2a     own step and all three repairs, nets         stopped     n/a         n/a
       estimated from the global route
2b     2a, changed nets estimated from placement    209         -32.1 /     -32.10 /
                                                                +6.2 ps     -0.75 ps
2c     own step only, placement estimates, no       8           +10.6 /     +10.61 /
       allowance in the skew's hold bound                       +8.8 ps     +3.81 ps
=====  ===========================================  ==========  ==========  ==============

- 2a stopped in the slew repair with RSZ-0074 (the global route of net
  ``_07062_`` reached one of its two pins), on the estimate from the
  incremental global route of round 1's final database.
- In 2b the slew repair added 28 buffers on 32 nets, the setup repair 9
  buffers and 41 resized cells, the hold repair 25 buffers; 209 nets were
  routed again, and path 1's lane port registers missed by up to 32.1 ps
  once routed (``skid_data[55]``). The setup repair also swapped the
  ``egress_tready`` buffers back to faster cells: hold there stayed at
  -0.75 ps.
- 2c (the committed round 2) gave ``g_path[1].u_port.out_data[48]`` two
  clock buffers (stopped by its hold slack, 27.0 ps) and ``out_data[44]``
  one (19.9 ps), and swapped two of the three buffers between
  ``egress_tready`` and ``u_combiner/egress_tready`` to RVT (hold 7.5 to
  12.6 ps, setup 38.1 to 16.6 ps in the round's own timing): 3 cells added,
  2 swapped, 8 nets routed again, 0 violations after the detailed route's
  second iteration. Sessions: shift 49 s, repair 868 s, report 187 s, GDS
  47 s.

"Sign-off's timing" is OpenROAD with sign-off's libraries, views and
constraints on the round's own SPEF; ``signoff run --only slack`` on 2c's
final then gave slack PASS (30 of 30 items, setup +10.6 ps, hold +3.8 ps).
Round 1's database and stamp were made before the switches that round 2
uses (``ECO_CLOCK_BALANCE``, ``ECO_PORT_HOLD``, ``ECO_DESIGN_REPAIR``,
``ECO_SKEW_HOLD_ALLOWANCE``, ``ECO_PARASITICS``) were added; with their
defaults the scripts take round 1's steps unchanged, and its stamp was
written again with the final scripts' key, not made by a rerun.

4.3 Round 1's sign-off
----------------------

The full sign-off of round 1's final (its own configuration copy, not
recorded): 28 checks passed, slack open (setup -10.5 ps at SS, 2 of 15,460
endpoints, from ``g_path[1].u_conv.entry_part[1]`` into
``g_path[1].u_port.out_data[48]``; hold -0.9 ps at FF in func and shift on
``egress_tready`` into ``u_combiner/egress_tready``), and record failed, as
it must in a run that compares its figures with run 16's record.

4.4 Round 2's sign-off
----------------------

ROUND2_SIGNOFF

5 What is next
==============

To be written with the sign-off of round 2.
