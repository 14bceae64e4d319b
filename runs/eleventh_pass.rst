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

The first round was then run again in the checkout's build (``make
final-cpe_top``). Its ``6_final.odb``, ``6_final.v`` and ``6_final.sdc``
equal the copy's by SHA-256 (the SPEF differs in its ``*DATE`` line and the
GDS in its time stamps), so the copy's second round, whose stamp holds the
same key, was taken over with its results. The second round run again in
another copy, from the checkout's first round, gave a ``6_final.odb``
equal by SHA-256 to the one taken over.

3.6 Top, third ECO round
------------------------

The third round with c0c12bd's settings ended in the copy of the build
with 0 route violations and two misses in the flow's figures: -11.6 ps of
setup at the ingress output clock gate's enable and -0.4 ps of hold on
``egress_tready`` into ``u_combiner``. The round's hold repair inserted
131 buffers elsewhere and none on that port's path (RSZ-0064). What-ifs on
that final (OpenROAD, the routed SPEF, one corner a session) gave the
enable's slack in the following table.

========================================================  ============
Change                                                    Enable setup
========================================================  ============
None                                                      -11.6 ps
BUFx6f SLVT beside the enable's driver                    -11.7 ps
BUFx12f SLVT beside the enable's driver                   -11.5 ps
BUFx6f SLVT halfway along the 66 um enable net            -17.0 ps
BUFx4 SLVT beside the gate                                -38.0 ps
ICGx2 LVT in place of ICGx1 LVT                           -11.5 ps
ICGx1 SLVT in place of ICGx1 LVT                          -4.9 ps
ICGx1 SLVT, and ``g_path[3].u_queue.staged`` as SDFHx1    +9.8 ps
SLVT
========================================================  ============

A repeater takes from the driver's delay what it adds itself, and the gate
and the launching register were the path's only cells that were not SLVT.
With both swaps, and the port's BUFx2 SLVT hold buffer ahead of the two
mapped buffers as BUFx4 LVT, no endpoint read under 0 ps at either corner:
+4.6 ps of hold and +38.0 ps of setup on ``egress_tready``, +24.2 ps of
setup at the register's input. Commit b25e81f adds these to the round's
settings (``ECO_CELL_MASTER`` and ``ECO_PORT_CELL_MAP``); the first trial
stopped with FLW-0828 because the database escapes the brackets of
``g_path\[3\]``, which the step now tries. The round with these
settings, in the copy, read +9.9 ps of setup and +4.9 ps of hold in its
own routed figures (27 hold buffers taken out, 141 inserted), and was
taken over into the checkout's build.

Its sign-off failed. ``g_path[2].u_queue.g_entry[1].u_gate.u_icg`` has its
CLK pin on no net, so its 106 flops are unclocked: ``structure``
(undriven), ``crossings``, ``constrained``, ``equiv`` and ``rtl`` (106
clocks differ, and 1,443 registers' next states differ from the RTL),
and ``gatesim``, ``power`` and ``ir`` (the workload and nine other
tests fail on the final netlist, such as egress beat 2 of ``fourlane``). ``lock``,
``placement``, ``size``, ``design``, ``grid``, ``parasitics``,
``electrical``, ``slack``, ``corners``, ``bench``, ``macros``,
``coverage``, ``exceptions``, ``clocks``, ``sdc``, ``routing``,
``mutants`` and ``lvs`` passed. The run was stopped after ``rtl``, so its
later checks did not run on that final.

The gate's CLK pin is on ``clk_core`` in the placed database and on no
net from the tree stage's database on, through the route stage and every
ECO round. The tree stage's own step gives each region's gates their own
net, and the tree builder then built region ``south_c``'s gate tree
(6 sinks, CTS-0011) with branches for five gates. The lost gate had been
placed 0.54 um from entry 4's gate. No stage or round checked that every
clock pin has a net, and the flow's timing reports do not list unclocked
flops as misses. Commit fd0996f connects such a gate, in the third round's
own step, to the clock net of the nearest clocked gate (here entry 4's,
the last delay cell of its balanced branch), so that its flops meet their
region's arrival, and stops the round (FLW-0835) when a clock pin of a
gate or flop is left on no net. Run on the second round's final, that
check stops, as it must. The tree stage itself is unchanged, since a
change there would rebuild the top from its tree stage.

The round with fd0996f's settings, run in the checkout's build from the
second round's final, connected the gate to ``clock_delay_net_96`` (entry
4's gate, 0.54 um away), took out 27 hold buffers, and its hold repair
started at -5.0 ps on entry 1's scan and data inputs. Its own figures read
+9.6 ps of setup and +5.0 ps of hold (262 cells added, 27 removed, 5
resized, 545 nets routed again); the detailed route stopped on DRT-1231 at
two scan and enable pins of ``g_path[2]``'s queue entries and ended with 0
violations in a second session. The flow's final report, which loads both
corners in one session, read -1.1 ps of hold on ``egress_tready``; sign-off
reads +6.5 ps there, one corner at a time.

``signoff run`` on that final passed every check but ``record``: the wire
length, 530,725 um, was 2.2% under the 542,761 um that ``runs/signoff.csv``
held from run b3497b6. Run again with ``--record``, which writes the run's
figures and does not compare them, it gave SIGNOFF PASS (29 checks passed;
setup +9.6 ps at SS on the ingress output clock gate's enable, hold +6.5 ps
at FF on ``egress_tready``, VDD / VSS drop 1.682% / 1.953%, 196.3 mW).

``make own-checks`` on that final missed three checks:

* ``scan:cpe_top``: chain 10 forked after 8,058 flops, and 2,248 scan flops
  were on no chain. The tree stage's restitch (``cts_scan.tcl``) groups
  flops by the clock port behind them; behind the gate without a clock it
  found none, so the 106 flops of ``g_path[2]``'s entry 1 kept the scan
  nets of the placement's chain order, whose flops the restitch had given
  new successors. The same fork stands in the base final and in the second
  round's final, so it comes from the tree stage.
* Flat timing: -25.2 ps of setup at SS from ``u_records.out_valid`` into
  ``u_combiner`` (``grp_valid`` to ``u_records.fill[1]``). The net ran
  through four repair buffers 118 um west of the combiner and back to an
  inverter at x = 20 um, which drove 118 um of wire to the pin (702 ps of
  slew there). Sign-off on the partitions' views read +79.6 ps on that path:
  the view's setup arc does not carry that slew into the combiner's input
  buffer, which flat timing shows at 332 ps.
* Partition clock pins at FF: a late spread of 33.3 ps against 30 ps
  (``u_lane1`` 243.9 ps, ``u_lane3`` 277.2 ps; early 28.7 ps; SS 26.0 /
  21.9 ps). c0c12bd had judged the pins on the early arrivals at FF only.
  ``u_lane0`` and ``u_lane1`` sit behind twelve BUFx2 RVT delay cells each,
  which are twice as fast at FF as at SS, and ``u_lane3`` behind three and
  the spine's long wire.

3.7 Top, third ECO round with the chain and pin edits
-----------------------------------------------------

Commit 4af7745 adds three edits to the third round's own step, each read
first in a what-if on fd0996f's final (OpenROAD, the routed SPEF, one
corner a session) where it could be:

* The flops behind a gate that had no clock leave their old scan nets and
  join their clock port's chain in the order of a nearest-neighbour walk,
  ahead of the chain flop nearest to them. The step then traces every
  chain from ``scan_in`` to ``scan_out`` and stops the round on a fork, a
  break, a loop or a scan flop on no chain (FLW-0845 to FLW-0849). Run on
  the second round's final, the trace stops with FLW-0846 (chain 10 reaches
  2 scan inputs after 8,058 flops).
* ``ECO_DETOUR_PINS=u_combiner/grp_valid``: the four one-load buffers ahead
  of the inverter that drives the pin are taken out, and the inverter
  takes their input net and moves beside the pin.
* ``ECO_PIN_DELAY_CELLS``: six of the twelve delay cells ahead of
  ``u_lane0`` and of ``u_lane1``, those nearest each partition's clock
  buffer, take BUFx4 LVT.

The what-ifs of the delay cells (``runs/whatif/top_pin_delay_cells.tcl``)
gave the figures in the following table
(late arrivals, spread over the five partition pins; hold is the worst
into the partition at FF on the views).

======================  ===============  ===============  =============  =============
Delay cells as BUFx4    Spread FF        Spread SS        Hold into      Hold into
LVT, each lane          late / early     late / early     ``u_lane0``    ``u_lane1``
======================  ===============  ===============  =============  =============
None                    33.3 / 28.7 ps   26.0 / 21.9 ps   not read       not read
6 of 12                 21.2 / 16.4 ps   23.8 / 24.2 ps   +8.1 ps        +11.9 ps
12 of 12                17.4 / 15.0 ps   22.9 / 26.3 ps   -4.8 ps        -2.6 ps
======================  ===============  ===============  =============  =============

The round ran in a copy of the build from the second round's final and
was taken over with its stamp, whose key ``flow/eco.sh`` computes equal in
the checkout's build. Its step stitched the 106 flops into chain 10 ahead
of ``g_path[2].u_queue.staged_entry[76]`` with no link buffer, and the
trace found 12 chains holding every scan flop (10,306 top flops on chain
10, 61 on chain 11). It took out ``wire9901``, ``wire14089``,
``wire14090`` and ``wire9902`` and moved ``_27595_`` from (20.0, 163.9)
to (134.5, 156.1) um, and set the pins at 455.2 / 229.2 (``u_lane0``) and
447.5 / 226.2 ps (``u_lane1``), late at SS and early at FF, as the
what-if had read. Its own figures read +9.2 ps of setup and +5.0 ps of
hold routed (188 cells added, 31 removed, 17 resized, 595 nets routed
again), and the detailed route ended with 0 violations in a second
session, after the first stopped on DRT-1231.

``make own-checks`` on this final (commit 4af7745):

* Scan flush: 12 chains, 18,781 of 18,781 scan flops, every chain passes.
* Flat timing: setup +1.8 ps at SS (``egress_tready`` into ``u_combiner``,
  ``u_egress.skid_data[17]``), hold +6.8 ps at FF. The path from
  ``u_records.out_valid`` is not among the 60 worst; on the views it
  reaches ``u_combiner/grp_valid`` at 740.1 ps with 17.6 ps of slew
  (1,218.7 ps and 702.4 ps before) and reads +542.0 ps.
* Partition clock pins: spread 24.1 / 24.4 ps at SS and 20.9 / 16.1 ps at
  FF (late / early), against 30 ps.
* Utilization and SLVT share, rail vias, channels, channel cuts and the
  credit loop pass as before.
* The levels' IR drops (``ir_split.py``, read once every level's sign-off
  report stood): 2.343% on VDD and 2.586% on VSS for the top with the
  lane's drop added, against 3.0%.

``signoff run`` on this final with ``--record`` (commit 4af7745) gives
SIGNOFF PASS: 29 checks passed, and ``record`` wrote the run's figures to
``runs/signoff.csv`` (wire length 530,319 um, 0.07% under fd0996f's
final). Its figures: setup +9.2 ps at SS on the ingress output clock
gate's enable, hold +6.5 ps at FF on ``egress_tready`` into
``u_combiner`` (``func`` and ``shift``), 0 route violations and 0 opens,
VDD / VSS drop 1.682% / 1.954% against 2.2%, 196.3 mW at TT on the bench
workload, port skew of ``clk_core`` 20.7 / 21.8 / 22.4 ps at SS / TT / FF
against 47.2 ps, clock slew 45.1 ps at TT against 60 ps, and a worst data
slew of 275.3 ps at SS against 320 ps. The deck of ``drc`` ran on 185 of the
die's 925 windows (the command's draw), and 196,344 markers lie in 18
rules that the command does not judge. The lane (``signoff run`` at
4af7745, every check, 29 passed) and the combiner (the same, 29 passed, setup +32.8 ps, hold +7.6 ps) give
SIGNOFF PASS on their unchanged databases.

``make handoff`` on these finals (``HANDOFF_BUILD=``, the databases as
they stand) passed: the hand-off SDCs' worst port slacks equal the
project's constraints' within 0.001 ps at every level, mode and corner,
and no figure of the block's Liberty reads more optimistic than flat
timing by over 0.05 ps. ``make pin-orders``
wrote ``doc/pins/cpe_combiner.csv`` again: the combiner's 85 west-edge
pins (group records, reset, test and event pins) stand at y = 34.0 to
42.1 um (14.8 to 22.9 um in the table of commit 6e000db). The pin placer puts them anywhere in their
band of the west edge (0.05 to 0.60 of the height), and the combiner of
this RTL was placed anew; the committed table had not been written again
since, and the hand-off's own check of it failed until it was.

4 Open
======

The items left open by this pass are given in the following table.

================================  ============================================================
Item                              State
================================  ============================================================
Top tree stage                    the tree builder dropped one clock gate of region
                                  ``south_c`` from its tree (CTS-0011, five branches for six
                                  gates), and the restitch (``cts_scan.tcl``) leaves the flops
                                  of a gate without a clock off their chain. The third ECO
                                  round's own step mends both on the routed database (sections
                                  3.6, 3.7); the tree stage is unchanged, since a change there
                                  rebuilds the top from that stage. The next layout run of the
                                  top needs a check of every clock pin after the tree builder,
                                  and the connection ahead of the restitch
Top margins                       setup +9.2 ps at SS on the ingress output clock gate's
                                  enable, hold +6.5 ps at FF on ``egress_tready`` (sign-off);
                                  flat timing +1.8 ps of setup at SS on ``egress_tready`` into
                                  ``u_combiner``, the port whose hold the round's buffers hold
Flow's final report               it loads both corners in one session and read -1.1 ps of
                                  hold on ``egress_tready`` on fd0996f's final where sign-off,
                                  one corner at a time, read +6.5 ps; the rounds judge hold by
                                  their own step's figures and by sign-off
Clean-checkout build              no build of the repaired RTL from a clean checkout (``make
                                  signoff``) has been made; the figures are of the working
                                  build, whose stages and rounds ran on the committed flow
Fault tests                       they cover the rated clocks, one reset length and bitmap
                                  mode only (section 2); ``make fault-mutants`` reruns them on
                                  the RTL with each repair undone, and ``make ci`` does not
Release 1.2 build                 not made; the items of the Release 1.2 Record, section 9,
                                  stand
================================  ============================================================
