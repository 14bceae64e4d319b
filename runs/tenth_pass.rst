..
   ===========================================================================
   tenth_pass.rst
   Run record: the combiner's ECO round taken in by a third ECO round at
   the top
   ===========================================================================

==========================================================================
Run record: the combiner's ECO round and the top's third ECO round
==========================================================================

Release 1.0 (af4bdb9) signed off at every level, but two own checks missed
at the top: flat timing across both levels (func setup at SS, -4.9 ps from
``egress_tready`` into the combiner's egress skid registers) and the spread
of the partitions' clock pins (49.5 ps at SS and 41.0 ps at FF against 30
ps). The ninth pass (``runs/ninth_pass.rst``) mended both causes in the
combiner's ECO round and in the delay cells ahead of the pins, but the top
rebuilt on the combiner's new views placed differently and did not close,
so the flow was set back. This pass keeps run 16's top as it is and takes
the combiner's round in at the top by a third ECO round on its routed
database. The lane is that of the fifth pass (84c5699), unchanged.

1 The flow: the views that the top is built on, and the final views
===================================================================

Cause: the top's timing-driven placer reads the partitions' views, so new
combiner views give the top a new placement (run 17, ninth pass section
3.1). The combiner's ECO round keeps its ports and its abstract: its LEF
from the round's final equals that of its base final byte for byte, and
only the clock tree's latency and two cells' flavour change inside it.

Change (commits 62a1ea7 and 257e411):

- The combiner's ECO round of a5a1ce3 is back (62a1ea7 reverts b8f997f).
- ``flow/write_views.sh`` writes a partition's views into a folder that it
  is given, ``build/views/final`` unless told otherwise: the views of
  each partition's final database, which the top's third round, its
  sign-off (a ``[vars]`` entry of ``signoff/cpe_top.toml``) and the
  hand-off read.
- The top's stages and its first two ECO rounds read ``build/views``, which
  ``make top-views`` writes from the variants named in
  ``flow/cpe_top/build_views``: the lane's ECO final and the combiner's
  base final, the views that run 16 was built on.
- ``flow/eco.sh`` runs a third round (``final_variant`` eco3), takes a
  round's own step from ``flow/LEVEL/VARIANT_pre_repair.tcl`` where that
  exists, and puts the views that a round's settings name
  (``PARTITION_VIEWS``) into the round's key.
- The top's finish stage keys on the partitions' final stamps in place of
  the bytes of their GDS files, which carry the date that they were
  written (an item left open since the seventh pass).
- CI's early run of the top's netlist points the ``views`` entry at the
  placed partitions' views (``-D views=build/views``).

The views that ``write_views.sh`` wrote from the same databases in this
session, into a scratch folder and then into ``build/views``, equal the
views that run 16 was built on byte for byte (all eight files), and the
top's synthesis key is unchanged (446f5e374288caaf). The new key rules
changed the keys of the partitions' ECO rounds (``flow/eco.sh`` is in
each round's key) and of the top's finish stage and first two rounds;
their stamps were written anew from the new scripts without running the
stages again, since no database that they make reads what changed. The
keys of the existing stamps had first been checked against those that
the scripts of 51e1c7c give, with a5a1ce3's round for the combiner's
(every one equal). The GDS files of the top's
finish and first two rounds in the working build therefore still merge
the combiner's base layout; the final GDS, that of the third round, merges
the combiner's ECO layout.

2 The top's third ECO round
===========================

Cause (records of the eighth pass, section 4, and the ninth pass, section
2): the combiner's root buffer raised its views' clock tree midpoint by
25.3 ps at SS and 14.5 ps at FF, and the pins behind eight BUFx2 RVT delay
cells (``u_lane0``, ``u_lane1``) stood 34.6 ps before ``u_lane3``'s at FF,
where they meet at SS.

Change (``flow/cpe_top/eco3_args``, ``flow/cpe_top/eco3_pre_repair.tcl``):
the round reads the final views, takes out the delay cell nearest the
combiner's partition buffer (``clock_delay_296``), gives the sixteen delay
cells ahead of ``u_lane0`` and ``u_lane1`` BUFx4 LVT, and repairs hold,
keeping 20 ps of setup; the slew and setup repairs are left out. The edits
go through the timing engine's commands (``disconnect_pin``,
``delete_instance``, ``connect_pin``, ``replace_cell``).

The first run of the round stopped in the hold repair with EST-0104
(inconsistent parasitics state): the edits had left their nets'
parasitics marked invalid. The step now estimates the parasitics again and
reads the routed SPEF over them, as the round does at its start; the
second run completed.

Clock arrival at the partition pins (``flow/checks/run_clock_ports.sh``,
routed SPEF, late arrival, ps):

=============  ==============  ==============  ==============  ==============
Pin            SS, round 2     SS, round 3     FF, round 2     FF, round 3
=============  ==============  ==============  ==============  ==============
u_lane0        353.1           353.8           196.8           214.5
u_lane1        353.6           353.3           196.9           214.1
u_lane2        347.4           347.9           213.2           213.6
u_lane3        351.4           351.9           231.4           231.8
u_combiner     394.9           369.8           236.3           224.0
spread         47.5            21.9            39.5            18.2
=============  ==============  ==============  ==============  ==============

The round-2 columns are a what-if in OpenROAD on round 2's final with the
final views (one corner a session); the round-3 columns are the own
check's. With the views' midpoints added, the combiner's registers stand
at about 549.5 ps at SS (551.2 ps on round 2 with the base views) and
334.2 ps at FF (333.5 ps): where they were.

The round's own figures (its log, SS and FF in one session, the routed
SPEF before the edits and after the route):

::

    stage     corner   setup ps    hold ps  slews   caps
    base      slow         11.5       22.5      0      0
    base      fast        178.3        0.4      0      0
    own step  slow         13.3       29.3      0      0
    own step  fast        167.0        8.8      0      0
    repaired  slow         13.3       29.3      1      0
    repaired  fast        167.0       13.4      0      0
    routed    slow         13.3       29.3      0      0
    routed    fast        167.4       12.8      0      0
    cells added                    32
    cells resized                  16
    cells removed                   1
    nets routed again              78

On the final views before the edits, hold at FF read +0.4 ps in the round
and -5.4 ps into ``u_combiner/egress_tready`` in shift mode (the round's
shift-mode session): the combiner's registers had moved later by the
root buffer. The hold repair found 30 endpoints under its 15-ps margin
and put in 27 buffers; shift mode took 5 more. RSZ-0064 left
``u_combiner/egress_tready`` at 13.4 ps against that margin. Legalization
moved 48 cells, at most 24.5 um. Times: shift 44 s, step, repair and route
643 s, report 177 s, GDS 43 s.

Repeatability: the round run again in a scratch folder from the same
round-2 database (``flow/eco.sh cpe_top WORK``) gave a ``6_final.odb``,
``6_final.def`` and ``6_final.v`` equal byte for byte, and a SPEF equal
but for its date line.

A comment added to ``flow/cpe_top/eco3_args`` after the run (the routed
arrivals) changed the round's key, which holds the whole file, so a later
``make finish`` started the round again; that run was stopped, which had
already cleared the round's results, and the round was then run to the
end once more. Its ``6_final.odb`` has the same SHA-256 (9ca0f82e...) as
the database that sign-off and the own checks had read.

3 Sign-off
==========

``signoff run signoff/cpe_combiner.toml -j 6 --record`` on the combiner's
ECO final and ``signoff run signoff/cpe_top.toml -j 6 --record`` on the
top's third round gave **SIGNOFF PASS** on both (28 and 29 checks passed;
not applicable: frozen, antenna, rebuilt, levels and faults for the
combiner, frozen, antenna, rebuilt and faults for the top). The figures in
``runs/signoff.csv`` are these runs'. The lane's sign-off was not run
again; its database and views are unchanged.

============================  ===========================  ===========================
Check                         Release 1.0                  This pass
============================  ===========================  ===========================
combiner setup, func, SS      +18.4 ps                     +23.8 ps, ``egress_tready``
                                                           to ``egress_tdata[181]``
combiner hold, func/shift FF  +9.3 ps                      +7.1 ps, ``sel_word[223]``
                                                           to ``in_word[31]``
combiner IR, VDD              0.334%                       0.335% (VSS 0.316%)
combiner power                35.92 mW                     35.93 mW
top setup, func, SS           +13.3 ps, TNS 0              +13.3 ps, TNS 0, into
                                                           ``g_path[1].u_port.``
                                                           ``skid_data[44]``
top setup, func, TT / FF      +131.5 ps / n/a              +133.1 / +174.0 ps
top hold, func and shift, FF  +3.8 ps, ``egress_tready``   +4.2 ps, ``egress_tready``
                                                           into ``u_combiner``
top hold, func, SS / TT       n/a                          +29.3 / +17.6 ps
top port skew, SS / TT / FF   19.4 / 24.8 / 27.7 ps        19.6 / 25.0 / 27.8 ps
top clock slew, TT            36.6 ps                      36.6 ps
top max slew, SS              252.3 ps                     289.9 ps (section 5)
top IR, VDD / VSS             1.678% / 1.951%              1.679% / 1.951%
top DRC, routing              0, 0                         0, 0
top power                     192.70 mW                    192.73 mW
top cells placed              30,555                       30,586
============================  ===========================  ===========================

With the release bars (``signoff run ... --release``, its own output
folders), both gave SIGNOFF PASS as well: the combiner 29 checks and the
top 30, with the same figures. The lane's release run of release 1.0
stands, on the same database.

The combiner's ECO round, run again in a scratch folder from the same
base final (``flow/eco.sh cpe_combiner WORK``, its route going on in a
second session as in the first run), gave a ``6_final.odb``,
``6_final.def`` and ``6_final.v`` equal byte for byte, and a SPEF equal
but for its date line, as the top's third round did (section 2).

Release 1.0's figures are those of ``runs/release_1_0.rst`` and the
eighth pass's record; n/a where they do not give one. Report lines of the
top's run (``build/signoff/cpe_top/report.json``):

::

    slack setup/func/SS pass 0.013306 ns (at least 0), g_path[1].u_conv.entry_part[1]$_SDFFE_PN0P_/QN to g_path[1].u_port.skid_data[44]$_DFFE_PP_/D
    slack hold/func/FF pass 0.004203 ns (at least 0), egress_tready to u_combiner/egress_tready
    slack hold/shift/FF pass 0.004203 ns (at least 0), egress_tready to u_combiner/egress_tready
    clocks port_skew/func/FF/clk_core pass 0.027812 ns (at most 0.04717), u_ingress.out_valid$_SDFFE_PN0P_/CLK at 0.2762, mean 0.304; 0 of 533 port registers over
    ir drop/VSS pass 1.9509 % (at most 2.2), 13.7 mV at u_lane1 (74.952, 60.753)

4 Own checks
============

``make own-checks`` on these finals passed every check:

- Flat timing (``flow/checks/run_flat_timing.sh``, both levels' netlists
  and every copy's SPEF): func setup at SS +1.2 ps (was -4.9 ps), func
  hold at FF +8.5 ps (was +5.9 ps), shift setup +4,971.4 ps and shift hold
  +8.5 ps, none failing. The three unconstrained endpoints are the
  synchronisers' first stages, as before. Worst path across each partition
  boundary (ps):

  ============  ========  =========  =======  ========
  Partition     Setup in  Setup out  Hold in  Hold out
  ============  ========  =========  =======  ========
  u_lane0       57.8      28.3       25.7     33.5
  u_lane1       273.8     193.7      18.6     44.5
  u_lane2       213.4     239.7      46.4     26.4
  u_lane3       95.4      145.5      50.5     35.2
  u_combiner    1.2       31.7       8.5      77.3
  ============  ========  =========  =======  ========

  (func; shift gives the same hold figures.) The setup margin into the
  combiner is thin: its setup and hold paths from ``egress_tready`` share
  every cell at the top (eighth pass, section 3), and the window between
  them is about 9.7 ps in flat timing.
- Partition clock pins: 21.9 ps at SS and 18.2 ps at FF against 30 ps
  (section 2).
- Utilization and SLVT share: lane 54.8% and 18.6%, combiner 53.9% and
  6.1%, top 7.5% SLVT (77.2% of the free area used; no target at that
  level).
- Rail vias, scan flush (12 of 12 chains at the top, 15,654 flops; 2 and
  2 in the partitions), channel cuts (no overflow on 10 cuts), credit
  loop (5 cycles; the negative run at a limit of 4 fails as it should),
  IR split (VDD 2.122%, VSS 2.357% against 3.0%).

View-based against flat timing (``flow/checks/run_boundary_timing.sh`` on
these finals, eight sessions): as on run 14 (fifth pass, section 5), the
views read the paths into the partitions as better than flat timing does,
most in setup. In func at SS, view minus flat is +90.8 ps at ``u_lane0``'s
inputs, +54.7 ps at ``u_lane3``'s and +39.1 ps at the combiner's (view
+40.3 ps, flat +1.2 ps); over both modes the largest is +96.4 ps at the
combiner's inputs in shift mode, and on one pin +116.8 ps at
``u_combiner/grp_valid``. In hold at FF the largest is +7.0 ps
(``u_lane0``'s inputs), +24.7 ps on one pin (``u_lane1/scan_out[0]``).
The view-based timing is therefore not the authority at the boundaries;
flat timing is, and it meets.

``make handoff HANDOFF_BUILD=`` wrote the 33 hand-off views from these
finals; its manifest names the top's three rounds by their stamps, and
the pin orders of ``doc/pins`` equal those of the final layouts.

The layout picture ``runs/img/cpe_top_run16_eco3.png`` is the third
round's final (M7 to M9 hidden).

5 What was not done or stays open
=================================

- No clean checkout was built from scratch in this pass. The top's stages
  and first two rounds are those that release 1.0's clean build gave
  (``runs/release_1_0.rst`` 2), on the same views; the combiner's ECO
  round and the top's third round were each shown to repeat from their
  start databases (sections 2 and 3).
- The flat setup margin into the combiner (+1.2 ps) and the top's hold at
  ``egress_tready`` (+4.2 ps) are small.
- The top's worst slew at SS rose from 252.3 to 289.9 ps (limit 320 ps):
  it is at the input of one of the round's shift-mode hold buffers
  (``eco_shift_hold12668``), placed at the far end of
  ``g_link[3].u_link.link_word[46]``, which an INVx1 drives. The round
  leaves the slew repair out.
- The top's tree stage still puts in 3,012 hold buffers (sixth pass); the
  count was not changed in this pass.
- Still open from before: ``flow_top.sdc`` covers only ``rst_reg_n``'s
  shift hold; the cause of DRT-1231 is unknown; ``report_worst_slack``
  reading -1,322.9 ps after the ninth pass's detour edits was not traced.
