..
   ===========================================================================
   eleventh_pass.rst
   Run record: three RTL repairs, one layout run of the combiner and top
   ===========================================================================

===============================
Fellah-CPE RTL Repair Record
===============================

Three faults of the RTL were found against the Interface Specification, at
the register crossing (``cpe_top``), in the combiner's packet events
(``cpe_combiner``) and in the parser's reason code (``cpe_top``). Each is
mended at its cause in commit 33d5065, and the combiner and the top are
laid out again from it in one run of the committed flow and ECO rounds. The
lane's RTL is unchanged, and its databases were rebuilt on this machine
from the same inputs.

1 Faults and repairs
====================

The faults, their causes and the repairs are given in the following table.

======================  ==============================  ==============================
Fault                   Cause                           Repair
======================  ==============================  ==============================
A core reset during a   ``cpe_reg_core`` cleared the    The held reply carries no
register access could   held reply (``ack_rdata``,      reset. After a core reset no
end it with             ``ack_error``, ``ack_irq``) at  access starts until the
``reg_rdata`` 0 and     the third ``clk_core`` edge;    request has dropped, so the
``reg_error`` 0         the port learns of the reset    reply holds until the port
(Interface              two ``clk_reg`` edges later     has finished
Specification 5.1,      and could finish from the
6.1)                    acknowledge in its
                        synchronizer
PACKET_COUNT,           ``cpe_combiner_sequencer``      The pulses are raised in
``packet_done`` and     pulsed when the trailer was     ``cpe_combiner_egress`` when
``lane_error`` changed  handed to the packing stage,    a beat with ``tlast`` and a
before the trailer was  ahead of the egress register    non-zero ``tkeep`` is
sent (5.2)              and its skid entry              transferred, with
                                                        ``lane_error`` from that beat
A bitmap chunk with no  ``cpe_parser`` took the decide  The decide code only for a
payload beat recorded   code in the decide cycle        chunk that fails its checks
LAST_REJECT 10 (3.3)    unless a payload beat ended     in the decide cycle, and 11
                        the chunk; a header with        for every bitmap length
                        ``tlast`` is rejected there     reject
======================  ==============================  ==============================

The crossing waiver of ``signoff/cpe_top.toml`` (scheme ``qualified``)
gives the read data as held while the handshake levels cross, which is now
true. The request fields on the ``clk_reg`` side already carried no reset,
and no other data qualified by the handshake is cleared by one side's reset
alone.

2 Tests
=======

Each fault has a directed test in ``tests/run_fault_tests.sh`` (bench
``tests/fault_tests_tb.sv``, ``cpe_top`` in Verilator), which ``make ci``
runs. The tests were written from the Interface Specification and the
faults' descriptions, not from the repaired RTL, and were run on the RTL of
93ed905 (before the repairs) and of 33d5065. Their verdict lines are given
in the following table.

=====================  ===============================  ==========================
Test                   RTL of 93ed905                   RTL of 33d5065
=====================  ===============================  ==========================
reg_reset_reply        FAIL, 23 of 108 accesses ended   PASS, 108 accesses, 36
                       wrongly (reg_rdata 0,            fall positions each
                       reg_error 0)
trailer_events         FAIL, PACKET_COUNT 1 and         PASS
                       IRQ_STATUS 0x6 with the
                       descriptor on offer
bitmap_length_reject   FAIL, 4 of 5 cases read 10       PASS, 5 cases
=====================  ===============================  ==========================

``reg_reset_reply`` sweeps the fall of ``rst_core_n`` (20 ns low) across
each of three accesses (read ID, write ID, read 0x3FF) in sixths of a
``clk_reg`` cycle. On the old RTL 8, 8 and 7 of the 36 positions failed,
at falls 2.10 to 3.27 ``clk_reg`` cycles after the request. The fault's
description gives a header straight behind a group chunk as recording 11
on the old RTL; the bench found 10 there too, and 11 only behind a group
chunk that closes a long group, whose zero fill keeps lane 1 busy, so that
the header is written a cycle after its decide cycle.

What the tests leave out: accesses that start during the core reset or
near its rise, ``rst_reg_n``, four-state logic and other clock ratios
(``reg_reset_reply``); row-ID mode and a packet without a data beat
(``trailer_events``).

``make fault-mutants`` (``tests/run_fault_mutants.sh``) runs the tests on
copies of the RTL, each patched by one case of ``tests/cases/fault_mutants``,
and requires the case's test to fail with the named check. Three cases undo
one repair each (each patch is ``git diff 33d5065 93ed905`` over that
repair's files), and six move or drop the combiner's packet events. On
b25e81f's RTL every case failed as named (``FAULT MUTANTS PASS``, 5 minutes
at four threads), and the runner was seen to fail on a patch without
effect, a patch that does not apply, a wrong check, a wrong detail and a
missing header. The cases and the hold points or checks that they trip are
given in the following table.

=====================  =====================  ==========================================
Case                   Test                   Failing check
=====================  =====================  ==========================================
revert_reg_reply       reg_reset_reply        23 of 108 accesses, neither the true reply
                                              nor ``reg_error``
revert_trailer_events  trailer_events         descriptor offered
revert_bitmap_code     bitmap_length_reject   4 of 5 cases, LAST_REJECT 0xA
event_abort_marker     trailer_events         abort marker taken
event_any_beat         trailer_events         data beat 0 offered
event_trailer_offered  trailer_events         trailer offered
event_no_packet_done   trailer_events         PACKET_COUNT after the trailer
event_no_lane_error    trailer_events         IRQ_STATUS after the trailer
event_none             trailer_events         ``reg_irq`` after the trailer
=====================  =====================  ==========================================

What the cases leave out: the ``reg_irq`` check before the trailer's
transfer cannot fail on its own (an early rise is caught at the trailer
hold point), and no case trips ``trailer_events``' checks of the egress
beats themselves (descriptor, beat count, the trailer's ``tlast``,
``tkeep`` and lane_error field). Of ``reg_reset_reply``'s reasons, "reply
not 0 with ``reg_error``" and "no ``reg_error`` from the third edge" were
never seen to fail. The old RTL passes ``bitmap_length_reject``' case of a
group chunk closing a long group. ``make ci`` does not run the cases
(about 5 minutes).

The model needed no change: it raises the packet events and the
reject code at transaction level, as the repaired RTL does. Before any
layout, on 33d5065: the locked bench (``signoff run --only
lock,design,bench``) passed on all three levels, ``coverage`` and
``mutants`` on the top passed (the survivor is 25, as before, listed in
``tb/pending``), and ``make xcheck`` passed.

3 Layout run
============

The levels were built with the committed flow and ECO rounds (``make
views-cpe_lane``, ``make views-cpe_combiner``, then ``make final-cpe_top``)
on a machine whose build folder was empty, so the lane was rebuilt as well.
Every stage ran at six threads, as ``flow/stage.sh`` and ``flow/eco.sh``
pin them.

3.1 Lane
--------

The lane's RTL is unchanged. Rebuilt from synthesis through its ECO round,
it gives SIGNOFF PASS (``signoff run``, every check, 29 passed) with
figures equal to those that ``runs/signoff.csv`` holds for it: setup
+62.8 ps at SS, hold +13.5 ps at FF, 9,630 cells after synthesis, a cell
area of 1,361.35 um2, 65,768 um of wire and 35.575 mW. The databases of the
earlier build were not on this machine, so they were not compared by
SHA-256.

3.2 Combiner
------------

The combiner was built from synthesis through its ECO round (SLVT swaps on
the ``egress_tready`` enable path and the BUFx12 at its tree's root, with
the committed settings), and gives SIGNOFF PASS (every check, 29 passed).
Its figures against the combiner of release 1.1 and 1.2 are given in the
following table (``signoff run``, SS for setup, FF for hold).

=========================  ==============  ==============
Figure                     Release 1.2     This run
=========================  ==============  ==============
Setup WNS, func, SS        +23.8 ps        +32.8 ps
Hold WNS, func, FF         +7.1 ps         +7.6 ps
Cells after synthesis      19,329          19,231
Cell area                  2,947.3 um2     2,922.5 um2
Utilization                53.9%           53.5%
Wire length                138,966 um      137,421 um
Power (TT, bench)          35.99 mW        35.97 mW
=========================  ==============  ==============

Its detailed route ended with 0 violations after the sixth optimization
iteration of the base run (7,153 after the first) and after the sixth
stubborn-tile iteration of the ECO round.

3.3 Top
-------

The top was synthesized from 33d5065's RTL on the partitions' new views and
taken through the committed stages (run 95c90d4). Its tree stage put the
registers' clock at 581 ps, with 400 delay buffers, and the partitions'
pins at 409 to 424 ps (572 to 587 ps with their own latency). The stage's
setup repair started at -168.3 ps on 197 endpoints (worst into
``u_ingress.u_out_gate``), and its hold repair inserted 3,882 buffers
(3,812 in release 1.2's run) and ended at +5.0 ps of hold in the flow's
own estimate.

Both global routes of the route stage ended with overflow, 70 and 67
gcells (release 1.2's run 5b4da55 had none in either). The overflow lies in
the row channel under the combiner's south-east corner, between x = 220
and 240 um and y = 108 and 125 um, and its nets are ``u_lane3``'s and
``u_lane2``'s links, ``u_lane3``'s queue entries and their entry clocks.
The placed cells of the tree stage's database, counted in 6 um squares,
fill that part of the channel to 34 to 61% of its area, and the cells
there are mostly ``g_path[3]``'s (``u_lane3``'s queue). In run 5b4da55 that
queue stood in the egress area north of the channel; the band east of the
combiner is held to half density for the same reason, and with it full the
queue took the next free area along its links. The repair after global
route then worked through 11,000 of 37,324 nets in 15 minutes, inserting
512 buffers, and the run was stopped there: a detailed route on this
placement would start with the overflow, and the stage would not have
ended in the session.

The fix holds the row channel under the combiner, from ``u_lane2``'s
link pins (x = 184.6 um) east, to a fifth of its area during global
placement (``flow/top_scripts/floorplan.tcl``, commit e9649d9), the rest
of the channel staying at half. Its trial from the floorplan stage is
given in section 3.4.

3.4 Top, trial of the row channel at a fifth
--------------------------------------------

The top was taken again from its floorplan stage with the fix (synthesis
unchanged). The placed cells in the same 6 um squares of the row channel
under the combiner's east part fill 30 to 39% of their area, and the cells
there are mostly ``g_path[2]``'s, with ``u_lane3``'s queue gone from it.
The figures of both runs are given in the following table (the flow's own
figures; the failing endpoints in parentheses).

===================================  ==================  ==================
Figure                               Run 95c90d4         Trial
===================================  ==================  ==================
Tree stage: setup repair start       -168.3 ps (197)     -148.5 ps (123)
Tree stage: setup after repair       not read            +0.2 ps
Tree stage: hold buffers             3,882               3,535
Tree stage: hold after repair        +5.0 ps             +1.1 ps
Tree stage: delay buffers            400                 342
First global route overflow          70 gcells           0
First global route wire length       670,145 um          595,400 um
First global route run time          14 min              5.4 min
===================================  ==================  ==================

The stage's second global route also had no overflow (4.3 minutes). The
repair after it resized 354 cells and inserted 1,329 buffers in 759 s, and
its setup repair started at -185.3 ps on 298 endpoints (worst into
``u_records.out_data[44]``), against -409.4 ps on 608 endpoints in
release 1.2's run 5b4da55 (Release 1.2 Record, section 7.5). It ended at
-128.8 ps on 2 endpoints (202 cells resized, 102 buffers inserted, 583 s
with the hold repair), the worst at ``u_combiner/scan_in[1]``, the long
wire that the second ECO round gives a repeater. The hold repair inserted
450 buffers and left ``egress_tready`` into ``u_combiner`` at -13.8 ps in
the flow's estimate (RSZ-0064). The route is given in section 3.5.

The placement of the tree stage is drawn in
``runs/img/cpe_top_repair_trial_cts.png`` (cell outlines, drawn with
``flow/top_scripts/layout_png.py``).

3.5 Top, routed base and ECO rounds
-----------------------------------

The trial of section 3.4 is the committed flow (e9649d9), and its route
stage went on to the end. The global route stage took 44 minutes. The
detailed route took 67 minutes: 16,138 violations after the first pass,
2,296, 2,004 and 78 after the next three, and 0 after the sixth
(stubborn tiles), with 525,171 um of wire and 469,943 vias. The
base final's figures are given in the following table (the flow's own
report, ``6_finish.rpt``, of the base and of the first ECO round).

================================  ==============================  ==============================
Figure                            Base final                      ECO round 1
================================  ==============================  ==============================
Setup WNS / TNS (flow SDC, SS)    -96.5 ps / -300 ps              -143.9 ps / -279 ps
Worst setup endpoint              ``u_combiner/scan_in[1]``       ``u_combiner/scan_in[1]``
Next setup endpoint               ``g_path[2]``'s queue           not read
                                  ``staged``, -36.9 ps
Hold WNS (FF)                     +0.9 ps                         -2.4 ps
Worst hold endpoint               ``u_combiner/egress_tready``    ``u_combiner/egress_tready``
Cells (with taps, no fill)        44,034                          not read
Cell area / utilization           58,114 um2, 66%                 not read
IR drop, VDD / VSS (flow, SS)     not read                        1.37% / 1.33%
================================  ==============================  ==============================

The base final misses setup at 20 endpoints (an OpenROAD session with the
flow's SDC and the final's SPEF at SS): after the scan link, ``g_path[2]``'s
queue ``staged`` from ``u_parser``'s head registers (-36.9 ps), the
ingress clock gates' enables (-26.5 and -13.3 ps), ``g_path[3]``'s port
slice (-21.7 to -8.4 ps), ``scan_out[0]`` (-12.4 ps), and the record
slice, ``u_parser.next_row`` and one ingress register at -8.5 ps or
better. The first
round (clock balance with 22 delay buffers, useful skew on 115 sinks,
225 slew buffers, setup and hold repairs with 59 and 390 buffers) left
the scan link worse, since its repair moved cells along that wire. Its
detailed route stopped on DRT-1231 (no access point on
``g_path[2].u_queue.staged_entry[228]/SE``) and went on in a session of
its own, as the round's script does, to 0 violations. The layout of the
base final is drawn in ``runs/img/cpe_top_repair_base_final.png``
(cell outlines, M3 and M4).

The second round stopped in its own step with EST-0104 (inconsistent
parasitics state) at the repeater into ``u_combiner/scan_in[1]``. Its
port-hold step had swapped the two buffers after ``egress_tready`` to RVT
(hold 2.8 to 8.1 ps, setup 32.8 to 13.2 ps in the round's timing) with
``replace_cell``, which leaves their nets' parasitics marked invalid, and
the resizer refuses that state. Commit 0d90fee makes the estimate again
and reads the routed SPEF over it after any swap at a pin, as the third
round's own step already does after its edits. The first round, whose key
holds that file, was run again from the base final in the checkout's
build. The step is not taken in the first round (``ECO_PORT_HOLD`` is
unset there), so its result cannot change.

So that the later rounds need not wait for that run, the second and third
rounds were run ahead in a copy of the build (``flow/eco.sh cpe_top
WORK`` on a copy of ``build/cpe_top``), in which the first round's stamp
was written by hand with the key of its new inputs, over its database of
before. In that copy the second round put a BUFx4 halfway along the
99.3 um wire from ``wire3502`` into ``u_combiner/scan_in[1]`` (setup
-143.9 to +130.6 ps in the round's own timing), swapped the two buffers
after ``egress_tready`` to RVT, and found no sink for the useful skew: the
misses left after the first round all start at ``ingress_tdata``, which
the step leaves alone. Its final reads -40.6 ps of setup (TNS -135.3 ps)
on 8 endpoints, all ingress registers (``u_ingress.skid_data`` and
``u_ingress.held``, worst ``skid_data[239]``), and +3.0 ps of hold on
``egress_tready`` into ``u_combiner``, in the flow's report. The worst
path runs from the port through 7 hold buffers of the tree stage into a
register whose clock arrives 70 ps before the ports' reference.

The third round's own step, with release 1.2's settings, put the
partitions' clock pins 48.1 ps apart at SS (from 26.0 ps) in its own
timing, against the own check's 30 ps, and it was stopped there. Its
hold-buffer trim, before it was stopped, took 25 hold buffers off the
ingress paths, which brought the 7 missing ingress registers to +56.1 ps
of setup or more in its own timing (``skid_data[239]`` -40.6 to +91.7 ps,
with 71.6 ps of hold). The eighth miss, ``u_ingress.u_out_gate.u_icg/ENA``
at -11.8 ps, has no hold buffer on its path and was left: it runs from
``g_path[3].u_queue.staged`` (clock at 638.6 ps) through about 150 ps of
buffered wire (``place7477``, ``rebuffer10003``, ``place7475``) into the
ingress clock gate (clock at 381.0 ps): from (259, 116) um in the row
channel through repeaters at x = 210, 106 and 14 um
into the west strip, up to y = 186 um and back down 66 um to the gate at
(7, 119) um. It is the same group that release 1.2's base missed by
30.0 ps (Release 1.2 Record, section 7.5). The third round
repairs no setup, so unless the final views move it, that miss reaches
sign-off. Commit c0c12bd leaves the pins' delay cells as the tree left
them, and the round was started again with it in the copy of the build:
the pins then stay 26.0 ps apart at SS, the ``egress_tready`` buffers take
BUFx4 LVT, and the trim again takes 25 hold buffers out. Its detailed
route stopped on DRT-1231 (``g_path[2].u_queue.g_entry[2].stored[201]/SE``)
and went on in a session of its own, which had not ended when the
session's work was committed; the run ends with the session.

The rerun of the first round in the checkout's build was stopped with the
first trial of the third round, as both had been started in one process
group and the group was ended; that rerun had not finished its detailed
route. So the checkout's build holds the base final and no finished ECO
round. What is left: the first round there (``make final-cpe_top``), a
check that its ``6_final.odb`` equals the copy's first round by SHA-256
(the copy's later rounds are then taken over with their stamps, whose
keys are equal), the third round's end, ``signoff run``, ``make
own-checks`` and ``make handoff``.

4 Open
======

The items left open by this pass are given in the following table.

================================  ============================================================
Item                              State
================================  ============================================================
Top of the repaired RTL           routed (section 3.5) and not signed off. The partitions
                                  sign off. The ECO rounds in the checkout's build (the
                                  second ran ahead in a copy, the third was running there),
                                  ``signoff run``,
                                  ``make own-checks`` (flat timing in every lane context
                                  among them) and ``make handoff`` have still to run on it.
                                  Every top sign-off figure of the README and the integration
                                  notes is of a top built before the repairs
Ingress clock gate                ``u_ingress.u_out_gate.u_icg/ENA`` misses setup by 11.8 ps
                                  after the second round (flow's report, base views), from
                                  ``g_path[3]``'s queue; the third round repairs no setup
ECO round settings                ``flow/cpe_top/eco3_args`` no longer edits the pins' delay
                                  cells (c0c12bd); it still maps the buffers after
                                  ``egress_tready`` to BUFx4 LVT, as read from run b3497b6,
                                  which this run's sign-off has to confirm
Fault tests                       they cover the rated clocks, one reset length and bitmap
                                  mode only (section 2); ``make fault-mutants`` reruns them on
                                  the RTL with each repair undone, and ``make ci`` does not
Release 1.2 build                 not made; the items of the Release 1.2 Record, section 9,
                                  stand
================================  ============================================================
