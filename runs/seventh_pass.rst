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
- ``flow/scripts/eco.tcl``: a detailed route that stops on a pin without
  access point (DRT-1231) goes on in a session of its own
  (``flow/scripts/eco_route.tcl``, section 3).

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

The full sign-off of round 2's final with ``--record``
(``signoff run signoff/cpe_top.toml -j 6 --record``, 1,954 s for its
longest check, drc) gave **SIGNOFF PASS**: 29 checks passed, none open,
with ``signoff/pending`` empty. The figures in ``runs/signoff.csv`` are
this run's.

=====================  =================================================
Check                  Run 16, ECO round 2
=====================  =================================================
slack                  pass, 30 of 30: setup +10.6 ps at SS
                       (``g_path[1].u_conv.entry_part[1]`` into
                       ``g_path[1].u_port.out_data[52]``), +132.3 ps at
                       TT; hold +3.8 ps at FF in func and shift
                       (``egress_tready`` into ``u_combiner``), +17.3 ps
                       at TT, +29.3 ps at SS; pulse width met
clocks                 pass: port skew 19.4 / 24.8 / 27.7 ps at SS / TT /
                       FF (47.2 ps); clock slew 36.6 ps at TT (60 ps);
                       latency 507.8 ps at SS
electrical             pass: worst slew 252.3 ps at SS (320 ps)
ir                     pass: VDD 1.678%, VSS 1.951% (2.2%)
drc                    pass: 0 violations
routing                pass: 0 violations, no net above M7
lvs, equiv, rtl,       pass
gatesim, crossings,
bench, coverage,
mutants, power         192.7 mW
=====================  =================================================

``signoff run signoff/cpe_top.toml --release`` on the same final, started
ten minutes after the recording run so that it read that run's record:
SIGNOFF PASS, 30 checks passed, record among them (19 of 19 figures within
the record's tolerance). The same command passed on the lane's and the
combiner's finals in this pass (29 checks each). No release is made from
these runs (section 5).

4.5 Own checks on the final
---------------------------

``make own-checks`` on round 2's final (the lane's and the combiner's
finals unchanged); ``flow/checks/ir_split.py`` ran again once the sign-off
report existed, since the first pass ran while the sign-off was emptying
its folder:

=====================================  ======================================
Check                                  Result
=====================================  ======================================
Utilization and SLVT share             pass; top 77.2% of the core, SLVT
                                       7.5% of 30,554 cells; lane and
                                       combiner unchanged
Rail reach                             pass; top 5.08 um (VDD), lane 4.81
                                       um (VDD), combiner 2.68 um (VSS)
Scan flush, final netlists             pass; 12 of 12 chains, 15,654 flops
Channels                               pass; 9.98 to 10.56 um
Channel cuts (global route)            pass; no overflow on 10 cuts
Credit loop                            pass at the limit of 8 (5 cycles);
                                       its negative case (limit 4) fails
Flat timing, both levels               MISS: setup -41.1 ps at SS in func
                                       (4 endpoints, TNS -46.3 ps):
                                       ``scan_in[9]`` into
                                       ``u_combiner/u_records.entries[3][57]``
                                       (SI) -41.1 ps, ``egress_tready`` into
                                       the combiner's egress skid registers
                                       -4.6, -0.4 and -0.1 ps; hold +5.9 ps
                                       at FF in func and shift
Partition clock pins                   MISS: spread 49.5 ps at SS, 41.0 ps
                                       at FF (limit 30 ps)
IR split                               pass; VDD 2.12%, VSS 2.36% (3.0%)
=====================================  ======================================

The README gave the lane's rail reach as 4.62 um, its VSS figure; its
worse rail is VDD at 4.81 um. Flat timing reads the egress setup into the
combiner 15 ps worse than the combiner's view, which gave sign-off +10.6 ps
and more on that input: the Vt swap of round 2 took setup on that path
from the view's margin, and the flat miss is the cost. The interface
budgets (Fellah-CPE Partition Budgets) were written again from this flat
timing.

``make handoff`` then rebuilt the 33 hand-off views from the finals of
commit 7358a77 on a clean tree (the block LEF check passed and its negative
cases were still rejected; ``make pin-orders-check`` matched the committed
pin orders). ``flow/handoff/manifest.py`` now names both ECO rounds of a
level whose final is ``eco2``.

5 What is next
==============

- Flat timing: ``scan_in[9]`` into the combiner's first chain flop misses
  by 41.1 ps in func setup, on a path that the combiner's view reads as
  met; the top's part of it (port to partition pin) is the place to
  shorten, or the scan ports' func budget split between the levels to be
  set again. The egress setup into the combiner (-4.6 ps flat) wants the
  port hold mended without taking setup from that input (a delay on the
  hold path only, if the combiner's pin feeds both).
- The partitions' clock pins spread 49.5 ps at SS and 41.0 ps at FF: at SS
  the combiner's pin stands 40.6 to 46.3 ps after the lanes', which its shorter
  tree in the view asks for in part (29 ps); at FF u_lane3's pin, at the
  far end of the spine, stands 32.3 ps after u_lane0's, since delay buffers
  and long wires scale differently between the corners. Balancing both
  corners needs paths of like make-up to the pins.
- ``flow_top.sdc`` covers shift-mode hold from ``rst_reg_n`` only; the
  round's repairs mended ``rst_core_n``'s (section 6 of the sixth pass).
- Run 16 took its synthesis database from run 14, before ``flow_top.sdc``
  existed; a clean build gives synthesis the new constraints, and its
  placement may differ. Release 1.0 asks for that clean build.
- The cause of DRT-1231 on ``u_records.out_data[54]/D`` was not found: a
  fresh pin access found access points for every pin.
