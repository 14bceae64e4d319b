..
   ===========================================================================
   fourth_pass.rst
   Run record: the top's scan links, clock taps and ECO round, runs 8 to 10
   ===========================================================================

========================================================================
Run record: the top's scan links, clock taps and ECO round, runs 8 to 10
========================================================================

1 Causes in run 7c
==================

1.1 The worst path
------------------

Run 7c's worst setup path (-378.4 ps at SS, ``runs/third_pass.rst`` 4.3)
starts at ``g_path[2].u_queue.staged`` in the strip, at (20.0, 55.4) um.
Its output net drives a buffer (``place6788``, 67.6 fF of load), whose
wire runs to the hold buffer ``hold18836`` in the south channel at
(68.7, 8.9) um: 505 ps of delay and 977 ps of slew at that buffer's input.
The path's functional loads hang behind that hold buffer and a second one.
The hold buffers belong to a scan link: ``staged``'s output also fed the
scan input of the chain's next flop, 60 um away beyond ``u_lane1``'s
corner.

1.2 The scan links
------------------

The top's two chains were stitched in one serpentine over 2.7 um bands
across the whole die, so each band went from the strip across ``u_lane1``
or ``u_lane0`` to the next channel. On run 7c's placed database (read by
an own script from each flop's scan input to its driver) the links were
as given in the following table.

=============  ==========  ==========  ==========  ==========  ==============
Run            Links       Wire        Median      99th pct.   Over 40 um
=============  ==========  ==========  ==========  ==========  ==============
7c             7,298       15,473 um   1.4 um      45.7 um     74, up to 101.5 um
8              7,298       10,855 um   1.3 um      4.5 um      5, each behind a link buffer
=============  ==========  ==========  ==========  ==========  ==============

In run 8 the chains run region by region along the channels (the regions
of the clock tree, with the strip cut at the row channel), each region in a
serpentine across it, and a link over 25 um gets a buffer beside its
driving flop (commit e3a4dd4). The channels form a grid with four
junctions of odd degree, so one hop (the south channel between ``col_l1``
and ``col_l2``, 116 um) cannot be avoided; it and the other long links are
behind link buffers.

The tree stage's hold repair still found 7,166 endpoints, almost all scan
inputs, and inserted 9,866 hold buffers (run 7c: 7,091 and 9,531): the count did not
fall with the links' wire, so those misses do not come from the links'
length.

1.3 Routing over the partitions
-------------------------------

A partition blocks M1 to M6, and the top routes on M2 to M7, so over a
partition it has M7 alone, which runs north and south, and every
east-west net goes round the partitions through the channels. Run 7c's
global route read 567,288 um of wire. Runs 8 and 9 routed on M2 to M8
(commit e3a4dd4): M8 runs east and west over every partition between the
grid's straps. The requirements give the top M7 as its top signal layer
and M8 and M9 to power, and the top's locked limits hold ``top_layer`` at
M7; the full sign-off of round 9c (section 5) failed its routing check on
407 nets above M7. Run 10 (commit 8acadeb) routes up to M7 again.
The repair after global routing keeps a slew margin of 40% (20% before),
since 34 pins of run 7c were over the limit once routed.

2 Run 8 to global route
=======================

Run 8 ran from synthesis through the tree stage in the top's build folder,
and its global route stage in a trial folder from that tree database, both
with the flow of commit e3a4dd4 (section 2.2). The flow's own
figures after the global route stage, against run 7c's, are given in the
following table.

==============================================  ===============  ===============
Figure (the flow's own)                         Run 7c           Run 8
==============================================  ===============  ===============
Setup WNS after the tree, SS                    -86.4 ps         -0.7 ps
Hold buffers of the tree stage                  9,531            9,866
Global route wirelength                         567,288 um       436,906 um
Setup WNS before the global-route repair        -359.0 ps        -5.9 ps
Setup WNS after it                              -413.0 ps        +21.3 ps
Hold WNS after it                               -74.0 ps         -14.2 ps
Standard-cell area                              6,265 um2        5,875 um2
==============================================  ===============  ===============

The setup figures after the tree and after the repair are with the tree's
placement parasitics and the global route's parasitics, at the end of
each stage (the stage's metrics).

2.1 Clock balance on the global route (not kept)
------------------------------------------------

A first form of the top's clock balance ran in the global route stage's
hook: a global route of its own, the arrivals read on its parasitics, then
delay buffers ahead of early leaves, regions and partition buffers. On run
8's tree database it read the regions' means from 525 to 577 ps and the
partition pins with their latency from 528 to 558 ps at SS, and added 231
buffers. A second global route from scratch then read the regions from 581
to 633 ps and the partition pins from 560 to 644 ps: the spread was not
smaller, and every region had moved by up to 86 ps against the first
route. Resuming the route after each change instead rerouted the spine's
nets round the channels (every partition pin 58 ps later) and stopped the
flow with EST-0104. The balance was moved to the ECO round on the routed
database (section 4).

2.2 Flow inputs
---------------

The tree stage of run 8 ran in the top's build folder from the committed
scripts. Its global route and detailed route ran in a trial folder with the
same settings, before the top's global-route hook moved from ``late.mk`` to
the top's ``config.mk`` (commit e3a4dd4), which changes no setting of the
earlier stages. The stage keys of the build folder were written from the
committed inputs of e3a4dd4.

3 Runs 8 and 9 routed
=====================

Both runs routed without violations. Run 8 is the flow of commit e3a4dd4.
Run 9 (commit d9c3999) starts from run 8's placement and adds a tap
beside each spine buffer: in run 8 the spine's second net also carried the
regional roots north and south of it (72 fF in all), and the third spine
buffer's input read 229 ps of slew and 76.6 ps of wire delay at FF. A
wire's delay does not shrink at FF as a delay buffer's does, so the
regions behind that net were late at FF against those behind delay chains.
With the taps, the tree stage read the top's flops at 487 ps at SS against
529 ps, with 78 delay buffers against 101.

The sign-off command's timing, electrical and clock checks
(``signoff run --only slack,clocks,electrical``) read the finished
databases as given in the following table, against run 7c's full
sign-off.

=============================  =====================  =====================  =====================
Figure                         Run 7c                 Run 8                  Run 9
=============================  =====================  =====================  =====================
Setup WNS, func, SS            -378.4 ps (387)        -49.2 ps (56)          -85.0 ps (6)
Setup TNS, func, SS            -76.56 ns              -1.293 ns              -0.101 ns
Hold WNS, func, FF             -67.5 ps (76)          -55.3 ps (723)         met
Slew over 320 ps, SS           34 pins, 978 ps        22 pins, 486 ps        22 pins, 657 ps
Port skew, SS (47.2 ps)        86.5 ps (5)            72.9 ps (6)            80.1 ps (45)
Clock pin slew, TT (60 ps)     62.7 ps (2)            met                    met
=============================  =====================  =====================  =====================

In run 9 the worst setup path and the worst slew pins sit on wires from
the strip to ``col_l1``, 113 um across ``u_lane1``: ``place5306`` at
(18.4, 102.3) um drives ``place5305`` at (133.0, 111.0) um, which read
657 ps of slew at SS. The port skew miss is the late one:
``u_ingress.held[16]``, behind the gated branch of the ingress capture
registers, 80 ps after the port registers' mean at SS.

4 ECO rounds
============

The top's ECO round (``flow/eco.sh``) starts from the finished database
and the flow's extracted SPEF. Its own step (``flow/cpe_top/eco_pre_repair.tcl``)
balances the clock on the extracted arrivals before the round's slew,
setup and hold repairs, then the changed nets are routed again. The
round's own summary (the flow's extraction after the round's detailed
route) and the sign-off checks read the rounds as given in the following
table.

======  ===========================================  ==========  ==========  ======  ============
Round   Start, own step, margins                     Setup SS    Hold        Slews   Port skew SS
======  ===========================================  ==========  ==========  ======  ============
8       run 8; balance to the nearest buffer         -5.4 (2)    -25.6 FF    17      63.7 (3)
9       run 9; balance below each target             -57.4 (1)   -3.2 SS     19      74.9 (6)
9b      run 9; as 9, port leaves; 40 ps, 40%         -31.3 (1)   -0.7 FF     19      75.7 (124)
9c      run 9; as 9b, long wires buffered            +16.0       -0.6 FF     0       75.7 (122)
======  ===========================================  ==========  ==========  ======  ============

Setup and hold are in ps with the failing endpoints in brackets, slews are
the pins over 320 ps at SS, and port skew is the worst port register's
distance from the port registers' mean at SS (limit 47.2 ps) with the
registers over it. The rounds 8 and 9 are those of commits 2ea00a5 and
d9c3999, the rounds 9b and 9c ran in trial folders from run 9's finished
database, and round 9c is the round of commit 407b773 (section 5). Commit
637c4f5 took round 9b's port step out again.

Every round routed without violations. In round 8 the hold misses are
``egress_tready`` into ``u_combiner`` (-25.6 ps at FF) and
``u_ingress.held`` to a queue staging register (-22.9 ps at SS); the
former has -1.1 ps of setup at SS on the same path, so no delay mends it
at the top. In round 9 the setup miss and the slew misses are the long
wires of section 3, which the round's slew repair left as they were, and
the port skew miss is ``u_ingress.held[16]`` again: the balance only
delays leaves that are early against their region.

Round 9b adds a step for the port registers: each leaf that holds some is
delayed up to 20 ps before the latest such leaf. The step read the latest
port leaf at 565 ps and added 25 buffers; sign-off then read 122 to 124
port registers over the limit against 6, with the worst unchanged at
75.7 ps. The step's own arrivals (the flow's extraction) put the latest
port leaf at 565 ps where sign-off put the latest port register at 548 ps
and their mean at 472 ps; why the step found so few leaves to delay was not
found. The late branch itself, behind ``u_ingress.u_out_gate``, cannot be
made earlier by adding buffers. The step was taken out again (commit
637c4f5), and the miss is open.

Round 9c adds buffers halfway along long wires: each data pin over the
slew limit at SS whose driver stands over 40 um away. It placed 19, the
round's legalization moved them to rows outside ``u_lane1``, and every
slew miss and the setup miss of section 3 went.

5 Sign-off of round 9c
======================

The sign-off command ran in full on round 9c's database (``signoff run
signoff/cpe_top.toml -j 6 --record``, commit 407b773, the top's final then
being its ECO round). Its verdict was SIGNOFF FAIL, on the checks given in
the following table; the other 24 passed, among them lvs, equiv, rtl,
gatesim, crossings, ir and power (196.1 mW).

============  ==================================================================
Check         Worst item
============  ==================================================================
routing       ``top_layer``: 407 nets above M7, on M8 (the top's locked limit is M7)
drc           M8.S.5: 227 markers, M8.S.4: 3, M8 signal wires beside the grid's
              M8 straps (185 of 925 windows read)
electrical    the pending row ``cpe_top:electrical`` named no failing item: every
              slew limit was met
slack         hold -0.6 ps at FF (func) on one scan input; hold -6.0 ps at FF in
              shift mode, ``rst_reg_n`` to ``u_reg_reset_sync.stage1``; setup met
              (+16.0 ps at SS)
clocks        port skew 75.7 ps at SS against 47.2 ps (122 port registers),
              59.7 ps at TT, 50.8 ps at FF, ``u_ingress.held[16]`` late
============  ==================================================================

Routing on M8 breaks the requirements' layer rule, and its wires beside
the straps break the deck's M8 spacing, so runs 8 and 9 are trials only.
The figures that the run wrote to ``runs/signoff.csv`` were not kept
there: that file keeps the figures of a run of the committed flow.

6 Own checks on round 9c
========================

The own checks of the top ran on round 9c's database (trial, M8). Their
figures are given in the following table.

======================================  ================================================  =======
Check                                   Figure                                            Verdict
======================================  ================================================  =======
Utilization and SLVT (``usage.py``)     77.5% of the L-shaped core, SLVT 5.1%             pass
Rail vias (``rail_vias.py``)            5.08 um (VDD), 4.89 um (VSS)                      pass
Scan flush (``run_scan_flush.sh``)      12 of 12 chains, 15,654 flops                     pass
Channels (``check_channels.py``)        every channel at most 12 um                       pass
Channel cuts (``run_channel_cuts.sh``)  no overflow on 10 cuts                            pass
Flat timing (``run_flat_timing.sh``)    setup -15.7 ps, hold -0.6 ps, shift hold -6.0 ps  MISS
Clock pins of the partitions            spread 35.3 ps at FF against 30 ps                MISS
IR split (``ir_split.py``)              2.21% (VDD), 2.39% (VSS) against 3%               pass
======================================  ================================================  =======

The flat setup miss ends inside ``u_combiner``; the lanes' boundaries met
setup and hold in both modes (run 7c: -243.4 ps into ``u_lane0`` from
``scan_in[0]``). The sign-off's drop check read 1.77% on VDD and 1.98% on
VSS (limit 2.2%).

7 Run 10
========

Run 10 is the flow of commit 8acadeb: signals on M2 to M7 again, with the
scan stitch by region, the spine taps, the global-route margins and the
ECO round's steps of runs 8 and 9. It ran in a trial folder from
synthesis. Its figures, the flow's own, are given in the following table.

==========================================  ======================================
Stage                                       Figure
==========================================  ======================================
Placement                                   7 scan link buffers
Tree                                        75 leaves split by 239 buffers, 78 delay
                                            buffers, 10,104 hold buffers; setup
                                            +7.3 ps, hold +3.7 ps
Global route                                501,540 um, no overflow (run 7c:
                                            567,288 um with M7 only)
Repair after it                             823 slew and 10 capacitance misses,
                                            1,633 buffers on 716 nets
Incremental route after the repair          not finished after 38 minutes; stopped
==========================================  ======================================

The incremental route after run 7c's repair (1,426 buffers) took 83 s;
that of run 10 was stopped at the session's end, before its congestion
report was written, so its cause is not known. The next run starts there.

8 What follows
==============

- Run 10's global route stage: find why the incremental route after the
  slew repair does not end (its congestion report), then take the run
  through the ECO round and the full sign-off.
- Port skew: the ingress capture registers behind ``u_ingress.u_out_gate``
  are 75 to 80 ps after the port registers' mean at SS; the tree stage's
  gate balance only delays gates that are early, so the free port
  registers need delaying to that branch, or the branch a shallower tree.
- The hold miss in shift mode from ``rst_reg_n`` to the register domain's
  reset synchronizer (-6.0 ps at FF): the ECO round repairs hold in
  functional mode only.
- The flat setup miss into ``u_combiner`` (-15.7 ps in round 9c) and the
  partition pins' spread (35.3 ps at FF against 30 ps).

The routed top of round 9c (trial, M8) is shown in the following picture.

.. image:: img/cpe_top_run9.png
