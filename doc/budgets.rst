..
   ===========================================================================
   budgets.rst
   Partition port budgets by interface and their flat slack
   ===========================================================================

============================
Fellah-CPE Partition Budgets
============================

1 Design
========

Every port of ``cpe_lane`` and ``cpe_combiner`` is registered inside the
partition, and every port that meets the top's logic is registered there
too, by a slice or station flop, so each such path runs between two
``clk_core`` registers and crosses the boundary once. The combiner's egress
ports drive the top's own ports instead. Each partition is closed alone against input and output
delays that stand for the top's side of those paths. The delays count from
the clock at the partition register nearest the mean clock arrival of its
registers (``at_mean_arrival``), so a budget does not move with the
partition's insertion delay. Every input is driven by a
``BUFx4_ASAP7_75t_L`` and every output carries 10 fF. The partitions' SDC
and their sign-off configurations give the same figures.

2 Split of the period
=====================

The period less the setup uncertainty is split between the top's channel
wire and the partition, as derived in the Fellah-CPE Partition Floorplan,
section 4. The split in each mode is given in the following table.

======================================  ===================  ===================
Share                                   ``func`` (943.4 ps)  ``shift`` (10 ns)
======================================  ===================  ===================
Top, input and output delay ``-max``    528.3 ps (56%)       4,000 ps (40%)
Partition, port to flop, flop to port   387.1 ps (41%)       5,972 ps
Setup uncertainty                       28.0 ps (3%)         28 ps
Scan ports, top side                    377.4 ps (40%)       4,000 ps (40%)
Input and output delay ``-min``         0                    0
======================================  ===================  ===================

The top's 56% must hold its own flop, its repeaters and the channel wire.
The longest run is ``u_lane3``'s selection link, about 110 um along the row
channel under the notch, which the floorplan estimates at 209 ps at SS, so
about 320 ps are left for detours. The combiner's egress drives the top's
own ports, whose output delay is 470 ps. With the top's port buffer and the
egress gap (about 35 ps) egress needs 505 ps of its 528.3 ps. Scan ports
keep 40% of the period in ``func`` mode, as the top gives its own scan
ports, because the scan inputs of the port flops are timed in that mode as
well.

With an input delay ``-min`` of 0 the partition must meet hold at its own
port flops with no help from the top's side. In the assembled block the
top's flop and wire add to that margin.

3 cpe_lane
==========

The lane's port budgets by interface are given in the following table.
Delays are in ps from the lane's mean clock arrival.

==========================  =================================================  =====  =========  ==========
Interface                   Ports                                              Dir    ``func``   ``shift``
==========================  =================================================  =====  =========  ==========
Lane port                   ``in_data[63:0]``, ``in_valid``, ``in_header``,    in     528.3      4,000
                            ``in_last``, ``in_bytes[2:0]``
Lane port                   ``in_ready``                                       out    528.3      4,000
Selection link              ``sel_valid``, ``sel_last``, ``sel_word[63:0]``,   out    528.3      4,000
                            ``sel_row[31:0]``, ``sel_error``
Credit                      ``sel_credit``                                     in     528.3      4,000
Events                      ``stat_decode_error``                              out    528.3      4,000
Reset and test              ``rst_core_n``, ``scan_en``, ``test_mode``         in     528.3      4,000
Scan chains                 ``scan_in[1:0]``                                   in     377.4      4,000
Scan chains                 ``scan_out[1:0]``                                  out    377.4      4,000
==========================  =================================================  =====  =========  ==========

``scan_en`` and ``test_mode`` are held by case analysis in both modes
(0 in ``func``, 1 in ``shift``), so only ``rst_core_n`` carries paths in
that group.

4 cpe_combiner
==============

The combiner's port budgets by interface are given in the following table.
The link ports are buses indexed by lane, as in the Fellah-CPE Block
Specification, section 3.2.

==========================  =================================================  =====  =========  ==========
Interface                   Ports                                              Dir    ``func``   ``shift``
==========================  =================================================  =====  =========  ==========
Selection links             ``sel_valid[3:0]``, ``sel_last[3:0]``,             in     528.3      4,000
                            ``sel_word[255:0]``, ``sel_row[127:0]``,
                            ``sel_error[3:0]``
Credits                     ``sel_credit[3:0]``                                out    528.3      4,000
Group records               ``grp_valid``, ``grp_close``, ``grp_row[31:0]``,   in     528.3      4,000
                            ``grp_count[31:0]``, ``grp_lanes[3:0]``,
                            ``grp_mode``, ``grp_flags[3:0]``
Group records               ``grp_ready``                                      out    528.3      4,000
Egress                      ``egress_tdata[255:0]``, ``egress_tkeep[31:0]``,   out    528.3      4,000
                            ``egress_tlast``, ``egress_tvalid``
Egress                      ``egress_tready``                                  in     528.3      4,000
Events                      ``stat_packet_done``, ``stat_lane_error``          out    528.3      4,000
Reset and test              ``rst_core_n``, ``scan_en``, ``test_mode``         in     528.3      4,000
Scan chains                 ``scan_in[1:0]``                                   in     377.4      4,000
Scan chains                 ``scan_out[1:0]``                                  out    377.4      4,000
==========================  =================================================  =====  =========  ==========

5 Flat slack by interface
=========================

The budgets are checked in the assembled block by flat timing, in which
every level's final netlist and SPEF are read together under the top's
constraints, with every partition's copy in its own placed context.
``flow/checks/interface_slack.py`` runs the flat timing check's session in
each mode and corner and then asks for the worst path through each
interface's pins on each instance that starts or ends outside it. Its
interfaces are the groups of sections 3 and 4, with the link and its
credits taken together. It fails when a session, a report or a section is
missing, when a pattern matches no pin, and when an interface has no path.

The figures below are from run 16 after its third ECO round (flow of
commit 257e411), the top's final with signals on M2 to M7, with the lane of
commit 84c5699 and the combiner after its ECO round (commit 62a1ea7). Its
inputs are those of the flat timing run of ``make own-checks`` on that
final (Run record: the combiner's ECO round and the top's third ECO round,
section 4).
The worst flat slack on each interface is given in the following table, in
ps, with setup at SS and hold at FF.

.. include:: budgets_slack.rst

The lanes' events interface is marked unread, because the top leaves
``stat_decode_error`` without a load. A lane's decoding errors reach the
combiner on ``sel_error`` instead, and the script fails if that interface
ever gains a path.

Every interface meets. The combiner's egress meets by 1.2 ps in ``func``
setup at SS (``egress_tready`` into the partition's skid registers) and by
8.5 ps in hold at FF: both paths pass every cell at the top up to the
partition's pin, so the window between them is narrow. It missed by 4.9 ps
before the combiner's ECO round made the enable path to its skid data
registers faster (SLVT on two cells). The combiner's scan chains, which
missed by 41.1 ps from ``scan_in[9]`` before run 16's second round put a
repeater on that wire, meet by 21.2 ps, and its group records by 31.7 ps.
Every lane interface meets in every placed context: the links meet by 489
to 577 ps in setup and 26.4 to 44.5 ps in hold; the lowest lane hold,
18.6 ps, is on ``u_lane1``'s scan chains. Hold in ``shift`` mode equals hold
in ``func`` mode on every interface but reset and test, where
``test_mode`` takes ``rst_core_n`` past the top's synchronizer.

The table is written again after each flat timing run with the following
commands. The script reads the inputs that the flat timing run names in its
session logs and refuses any that changed after that run.

::

    flow/checks/run_flat_timing.sh
    python3 flow/checks/interface_slack.py --rst doc/budgets_slack.rst --run "RUN (commit COMMIT)"

Its negative case, ``tests/cases/interface_slack_missing``, holds the four
reports of round 9c with the ``u_lane2`` link section taken out of the
``func`` hold report, and the script must fail on it when run with
``--reports-only --work tests/cases/interface_slack_missing``.
