..
   ===========================================================================
   release_1_2.rst
   Release record: Fellah-CPE 1.2, four lanes at the stated rates
   ===========================================================================

==============================
Fellah-CPE Release 1.2 Record
==============================

Release 1.2 is a functional ECO of release 1.1 (commit b5e37f1) on the
ingress path. Four lanes fell short of the stated rates on the bench's
2,048-row pages, and far short on longer pages. A per-cycle trace found
three causes, and each is fixed in the RTL: the lane decoder lost a cycle at
every page boundary, the parser took two cycles for every chunk header, and
the lane queues held too few beats for a turn of more than four payload
beats. No port, pin order or outline changes, and the function, the model
and the vectors stay. The ingress contract under which four lanes keep the
rates is stated in the Interface Specification, section 7.2.

This record gives the trace, the sweep before and after, the contract, the
changes, the capacity evaluation, the checks before layout and the
re-closure of the levels that the change reaches.

1 Changes
=========

The commits of the ECO are given in the following table. Each RTL commit
names the trace or sweep figure that it answers.

========  ======================================================================
Commit    Change
========  ======================================================================
0f5a43d   open items move to ``tb/pending``, which the lock holds
c5c14cb   per-cycle rate probe (``tests/trace/``) and lost-cycle counts
c79221d   lane: the decoder counts a page's rows, one cycle a page boundary
6225725   top: the parser takes the first payload beat in its decide cycle
c89759b   four-lane sweep against page length, judged in CI (``make rates``)
03f192a   top: lane queues of six entries
71d615d   top: header and fill entries take the payload stage's upper bits
========  ======================================================================

The locked testbench is unchanged (``signoff lock``: 0 of 68 locked files
missing or changed). New tests and sweeps are under ``tests/``.

2 Trace
=======

2.1 Method
----------

``tests/run_rate_trace.sh`` binds ``tests/trace/cpe_rate_probe.sv`` into the
top of a copy of the bench and runs the workload test. The probe writes one
line a cycle: the parser's state and ingress handshake, each lane queue's
occupancy, write stage and full flag, each lane port's valid and ready at
the top's slice and at the lane, and each lane decoder's state, actions and
window flags. ``tests/rate_trace.py`` charges each cycle of a set's ingress
window to the parser's work and to each decoder's work or loss. A cycle in
which a decoder waits for payload or for a header is charged to what the
parser was doing in that cycle.

2.2 Before (release 1.1 RTL)
----------------------------

On ``fourlane_runs`` (32 runs of 64 rows a page, width 10, four payload
beats), each lane's cycles of the 2,159-cycle window were spent as the
following table gives (lane 0).

======================================  ======  ===================================
Class                                   Cycles  Cause
======================================  ======  ===================================
Run header decoded                      2,024
Item decoded past the page's end        63      end report a cycle late (decoder)
Page open                               64      page boundary (decoder)
Starved, parser in header cycles        3       window start
Starved, in flight                      4       window start
======================================  ======  ===================================

A page boundary cost two cycles: the page open and one dead item. Code
extraction reported a page's end two cycles after the final item, so the
decoder issued one item past the end before it could open the next page.
This was the same with one lane (``workload_rle``: 47 items past the end
and 48 page opens for 48 pages), so the reading that one lane loses one
cycle a boundary and four lanes two is disproved. One lane reads 0.99 on
that set because its pages hold about 124 runs. The queue's full flag is
not early: a staged write counts as a used entry, and four entries are
used before the queue reports full.

The parser spent 256 cycles of the window waiting with a header beat at its
input (one a chunk), because it read the header in one cycle and took it in
the next. On ``fourlane`` (10-bit codes, four payload beats a page) this held
a round of four pages to 24 cycles against 19 cycles of lane work, and each
lane starved 4 cycles a page (420 in the window) with the parser on other
lanes' chunks.

On 64-run pages (8 payload beats a page, 9 queue entries with the header),
each lane starved for about 1,900 of the 7,286 cycles while the parser was
held on another lane's full queue, and for 640 more while it wrote another
lane's chunk. The parser was held 4,726 cycles in all. The cycles follow
the payload beats, as the release 1.1 record read: a turn longer than the
queue keeps the parser on that lane until the lane has worked through all
but the queued entries, and the other lanes run dry.

2.3 After
---------

With the three changes, ``fourlane_runs`` takes 2,082 cycles, with one page
open a page and no item past the end (lane 0: 2,011 run headers, 63 page
opens, 7 cycles starved at the window's start). The parser takes a beat in
every cycle that a lane can take one. On 64-run pages the set takes 4,139
cycles (64 page opens a lane, at most 29 cycles starved), and on
``fourlane`` the parser takes an ingress beat in 2,100 of the 2,102 cycles,
so that set is bound by the ingress. A page boundary costs one cycle with
one lane (``workload_rle``: 48 page opens, no item past the end) and with
four.

An excerpt of the trace on ``fourlane_runs`` at commit 03f192a, lane 0, around
its page boundary at cycle 19514, is given below (``tests/rate_trace.py
TRACE --show 0 19508 19520``). Used is the queue's occupancy, and Port and
Lane give valid and ready at the top's slice and at the lane. The lane
decodes a run header in every cycle but the page open, and its queue holds
four to six entries.

::

    Cycle   Parser  Own  Take  | Used  Staged Full | Port  Lane  | Dec    Mode Issue Open End  Class
    19508   PAY     3    1     | 4     0      0    | 1/0   1/0   | DECODE 0    1     0    0    run header
    19509   HEAD    3    1     | 4     0      0    | 1/1   1/1   | DECODE 0    1     0    0    run header
    19510   DECIDE  0    0     | 4     0      0    | 1/1   1/1   | DECODE 0    1     0    0    run header
    19511   PAY     0    0     | 4     1      0    | 1/0   1/0   | DECODE 0    1     0    0    run header
    19512   PAY     0    0     | 4     0      0    | 1/0   1/0   | DECODE 0    1     0    0    run header
    19513   PAY     0    0     | 4     0      0    | 1/0   1/0   | DECODE 0    1     0    0    run header
    19514   PAY     0    1     | 4     0      0    | 1/0   1/0   | DECODE 0    0     1    1    page open
    19515   PAY     0    1     | 4     0      0    | 1/1   1/1   | DECODE 0    1     0    0    run header
    19516   PAY     0    1     | 4     1      0    | 1/1   1/1   | DECODE 0    1     0    0    run header
    19517   PAY     0    0     | 5     1      1    | 1/1   1/1   | DECODE 0    1     0    0    run header
    19518   PAY     0    0     | 6     0      1    | 1/1   1/1   | DECODE 0    1     0    0    run header
    19519   PAY     0    0     | 6     0      1    | 1/0   1/0   | DECODE 0    1     0    0    run header
    19520   PAY     0    1     | 5     0      0    | 1/1   1/1   | DECODE 0    1     0    0    run header

3 Sweep
=======

``tests/run_chunk_sweep.sh`` runs the locked bench's workload test on copies
of the sources in which the sets ``fourlane_runs`` and ``fourlane`` give each
lane one page a turn of 1 to 16 payload beats: repeated 64-row runs, or one
bit-packed run of random codes, at widths 1, 4 and 10. Every bench run
passed. Each point runs at two lengths of its set, and the steady rate is
taken between them, which removes the ramp at the window's start and the
work still queued at its end. The bench's own window rate reads higher on
slowly drained sets: width-1 codes read up to 6.32 codes a cycle a lane over
the window, above the lane's six. A run-header turn of more than one
4,096-row page (7 beats and more at widths 1 and 4, 9 and more at width 10)
breaks the page rule, which fills the lanes still to send and rejects their
pages, so such points are listed as beyond the rule and not run.

The steady run-header rates before (release 1.1 RTL, b5e37f1) and after
(commit 03f192a, and the same at every point at 71d615d) are given in the
following table.

======  ================  ================  ================
Beats   Width 1           Width 4           Width 10
        before / after    before / after    before / after
======  ================  ================  ================
1       0.8333 / 0.9091   0.8333 / 0.9091   0.6667 / 0.8889
2       0.9130 / 0.9545   0.9130 / 0.9545   0.8889 / 0.9412
3       0.9412 / 0.9697   0.9412 / 0.9697   0.9231 / 0.9600
4       0.9545 / 0.9767   0.9545 / 0.9767   0.9412 / 0.9697
5       0.9636 / 0.9815   0.9636 / 0.9815   0.9524 / 0.9756
6       0.9697 / 0.9846   0.9697 / 0.9846   0.9231 / 0.9796
7       beyond the rule   beyond the rule   0.6829 / 0.9825
8       beyond the rule   beyond the rule   0.5614 / 0.9846
======  ================  ================  ================

The steady code rates are given in the following table.

======  ================  ================  ================
Beats   Width 1           Width 4           Width 10
        before / after    before / after    before / after
======  ================  ================  ================
1       5.51 / 5.64       4.31 / 4.67       2.00 / 3.00
2       5.79 / 5.86       5.22 / 5.45       3.00 / 4.00
3       5.83 / 5.88       5.41 / 5.58       3.60 / 4.50
4       5.89 / 5.93       5.51 / 5.64       4.00 / 4.80
5       5.91 / 5.93       5.67 / 5.78       3.33 / 5.00
6       5.91 / 5.94       5.70 / 5.78       2.92 / 5.43
7       5.94 / 5.96       4.54 / 5.79       2.44 / 5.50
8       5.03 / 5.96       3.57 / 5.86       2.27 / 4.55
9       3.99 / 5.96       3.14 / 5.86       2.15 / 3.50
10      3.41 / 5.97       2.81 / 4.79       2.07 / 3.10
11      3.06 / 4.96       2.60 / 4.02       2.00 / 2.92
12      2.82 / 4.15       2.46 / 3.50       1.95 / 2.71
13      2.63 / 3.65       2.33 / 3.17       1.91 / 2.48
14      2.50 / 3.31       2.24 / 2.95       1.84 / 2.38
15      2.39 / 3.06       2.18 / 2.76       1.81 / 2.29
16      2.31 / 2.87       2.11 / 2.62       1.82 / 2.23
======  ================  ================  ================

The bench's ``fourlane_runs`` set (4 beats at width 10) reads 0.9697 steady
and 0.98 in the bench's FIGURE line (window rate 0.9837 at 03f192a, against
0.9486 before). Its ``fourlane`` set reads 4.80 codes a cycle a lane (4.00
before). ``make rates`` runs the reduced set (width 10 at 2, 3 and 8 beats,
run headers at width 4 and 2 beats, codes at width 1 and 8 beats) with the
judge in every CI run, and ``make rates-full`` every point.

Four lanes miss 0.95 run headers at one payload beat at every width and at
two beats at width 10, and 3.9 codes at one beat at width 10, after the
change as before. These are outside the contract of section 4, because the
lane's page boundary and the ingress bound them. At one beat a page holds
10 runs (8 at width 10), which read at most 10 / 11 = 0.9091 (8 / 9 =
0.8889), and a turn of one beat of 10-bit codes carries 24 codes in two
ingress cycles a lane, 3.0 codes a cycle a lane.

4 Ingress contract
==================

The contract is stated in the Interface Specification, section 7.2, and
given to the teams that feed the ingress in the Integration Notes, section
10. The source sends the pages of the enabled lanes in rotation, one page a
turn, each of at most 8 payload beats. A page of repeated runs takes at
least 2 payload beats at widths 1 to 8 and 3 at widths 9 and 10, and a page
of bit-packed codes at width 9 or 10 at least 2. Inside the contract the
sweep reads at least 0.9545 run headers and 4.00 codes a cycle a lane at
widths 1, 4 and 10 (``make rates-full``, 39 points judged, no miss).

Past 8 beats, a round of four turns of ``E = P + 1`` queue entries takes
``T = 4 max(E, (E - C) d + L)`` cycles, with ``C`` = 9 entries (the queue's
six, the parser's payload stage and about two in the port slices and the
decoder's window), ``d`` the lane's cycles a payload beat at its full rate
and ``L`` = 10 cycles. The two constants come from two points of the sweep
at six entries (widths 1 and 10 at 12 beats), with ``C`` taken as the depth
plus 3. Against the sweep at six entries from 9 to 16 beats, the formula
reads within 3.4% of the steady rate, except at width 10 and 9 and 10 beats
(10.8% and 6.4% high) and at width 4 and 10 beats (4.4% high). Against the
sweeps at 4, 7 and 8 entries it reads within 11.1%, highest at the first
lengths past each depth's bound at width 10. It reads high where a turn's
own ingress cycles and the wait for the lane overlap, which the maximum
leaves out.

6 Checks before layout
======================

The changed RTL at commits 03f192a and 71d615d passed the following before the
re-closure's first flow stage. The lane's coverage and mutants ran at commit
c79221d, whose lane sources differ from 03f192a's only in the top's queue
depth in ``cpe_pkg``. The combiner's sources are unchanged but for that
line, and its coverage and mutants were not run again.

=================================================  ====================================================
Check                                              Result
=================================================  ====================================================
Top: lock, design, bench, coverage, mutants        pass; bench 14 of 14, coverage 3 of 3, mutants
                                                   96.7% all, 100% control (survivor 25, a scan-enable
                                                   term, as in release 1.1)
Lane: lock, design, bench                          pass; 13 of 13 (through the top's bench)
Lane: coverage, mutants                            pass at commit c79221d; survivors 12, 16, 28, 101,
                                                   102 and 103, the same as release 1.1's
Combiner: lock, design, bench                      pass; 13 of 13
Four-state reset check (``tb/run_xcheck.sh``)      XCHECK PASS
Credit loop (``tests/run_credit_loop.sh``)         CREDIT LOOP PASS, round trip 5 cycles, limit 8
Model and vectors (``make model vectors-check``)   pass; the committed vectors equal the generator's
Rates (``make rates``)                             pass; 7 points judged inside the contract
=================================================  ====================================================

Each row of the first three is ``signoff run signoff/LEVEL.toml --only``
with the checks named.

``make ci`` as a whole ran in the CI runs listed in section 9.

The top's RTL changes of section 7.4 (commits a966483, 86c7137 and 92b583d)
touch only the top's sources (``cpe_beat_queue``, ``cpe_width_conv`` and
``cpe_top``), and at commit 92b583d the following were run again: the top's
lock, design, bench, coverage and mutants (pass; bench 14 of 14, lines
99.2%, branches 98.4%, mutants 96.7% all, 29 of 30, and 100% control,
survivor 25 as before), the four-state reset check (XCHECK PASS; it had
failed to compile at 86c7137, which 92b583d fixed), the credit loop (CREDIT
LOOP PASS), ``make rates`` (7 points inside the contract), ``make rates-full`` (39
points inside the contract, and every steady rate of section 3's tables
the same to the digits given) and ``make vectors-check`` (pass). The bench's four-lane figures are unchanged (0.98
run headers and 4.8 codes a cycle a lane). The lane and combiner sources
are unchanged, and their checks were not run again.

5 Capacity
==========

5.1 At the top
--------------

The lane queues sit at the top, in the west strip and the south channel.
Copies of the top at queue depths of 6, 7 and 8 (``LANE_QUEUE_BEATS``) were
taken through synthesis, floorplan, placement and the clock tree with the
committed flow, on the partitions' release 1.1 views. The runs marked
``p`` carry the parser's payload stage with its earlier entry select
(commit 6225725), the runs marked ``d`` the release 1.1 parser. The results
are given in the following table, with the release 1.1 build's own stages.

=============================  ============  ========  ========  ============  ============  ============
Figure                         1.1 (4)       d, 6      d, 8      p, 6          p, 7          p, 8
=============================  ============  ========  ========  ============  ============  ============
Queue flops (four queues)      4,736         6,864     8,992     7,440         8,504         9,568
Cells, placed                  29,737        33,930    37,662    37,664        38,765        40,883
Cell area, placed (um2)        4,459         5,473     6,491     6,005         6,428         6,969
Setup WNS, placed (ps)         -17.5         -77.1     +15.1     -39.2         -1.9          -1.7
Hold buffers, tree stage       3,012         not run   not run   3,738         4,752         1,167
Setup / hold after the tree    -6.9 / +12.6  not run   not run   -6.4 / +6.5   -67.1 / -3.2  -22.2 / +6.4
(ps, the stage's repair)
=============================  ============  ========  ========  ============  ============  ============

Every run placed and legalized inside the locked outline and channels, so
the top holds queues of 8 entries (a bound of 11 beats in the sweep) as
well as 6. Each entry of the four queues costs about 510 um2 of placed cell
area (1,014 um2 for two, 2,032 for four). Setup and hold after the tree
differ more between runs of one depth than between depths: the hold buffers
of the tree stage follow the tree's balance, and 1.1's own build gave 3,012.
Six entries were taken, the smallest depth that holds the contract's 8
beats, because the top closes with the least margin of the three levels
(setup +13.3 ps, hold +4.2 ps in release 1.1) and every entry adds flops and
hold buffers at the top. The 8-beat cost, 1,014 um2 and 2,128 flops over
four queues, is the sizing for a derivative. The entry select of the
payload stage was then changed (commit 71d615d), which took the parser's
cost at synthesis from 470 um2 and 3,500 cells to 124 um2 and 874 cells.

5.2 Inside the lane
-------------------

Buffering behind the lane port cannot hold a longer turn. The top's 256-bit
queue empties into the 64-bit lane port at one entry every four cycles, so
a turn of 8 payload beats holds the parser for about 21 cycles whatever the
lane can take, and four turns take about 84 cycles against the 64 of a
lane's page. With the top's queues at four entries, a lane FIFO of 8 beats
or more read 0.7625 run headers a cycle a lane on 64-run pages at every
depth swept (2 to 128 beats), and 48-run pages stayed at 0.9239. Two lane
FIFOs were placed at the lane's locked outline, on a copy at commit
c79221d (``runs/whatif/lane_input_flops.patch``, with
``LANE_INPUT_BEATS`` at 32 or 8). The results are given in the following
table.

==================================  ============  ============  ============  ============
Figure                              c79221d       32 beats,     8 beats,      32 beats, a
                                                  flops         flops         128x64 file
==================================  ============  ============  ============  ============
Cells, synthesized                  9,630         13,887        10,723        11,247
Cell area (um2)                     1,130.5       2,034.6       1,354.8       1,315.5
Outline derived without the lock    103.68 x      113.40 x      106.38 x      108.54 x
(core, um)                          98.82         108.00        100.98        103.14
Utilization at the locked outline   53.3%, pass   63.8%, fails  55.9%, pass   58.1%, fails
Setup WNS after placement repair    +32.1 ps      +15.9 ps      +49.6 ps      +51.6 ps
Rate, 64-run pages                  0.5622        0.7625        0.7625        0.7625
==================================  ============  ============  ============  ============

The flop FIFO of 32 beats breaks the lane's utilization target of 54% by
9.8 points and its outline, and the 8-beat FIFO keeps both but not the rate.

5.3 In a two-port SRAM
----------------------

A ``fakeregfile_128x64`` (8.36 x 33.6 um) in the lane fits beside the
middle column's lower SRAM, mirrored, with its pins east into the east
channel (``runs/whatif/lane_input_regfile.patch``, the last column of the
table above). It legalized with no cell in any keep-out, but the lane then
holds seven macros against the floorplan checker's six and sits at 58.1%,
and it reads 0.7625 for the reason of section 5.2. At the top, a queue of
256-bit entries in two-port SRAMs needs four 64-bit macros a lane, sixteen
in all, to be written at one beat a cycle. They would stand in the 10 to
12 um channels, which carry the top's cells and wires, or in the 20 um west
strip beside the parser. No top run was made with SRAMs, so this option
was not evaluated at placement.

7 Re-closure
============

7.1 Partitions
--------------

The lane's RTL changed (commit c79221d), and ``cpe_pkg`` changed for every
level (commit 03f192a), so both partitions were rebuilt with the committed
flow and ECO rounds (``make final-cpe_lane final-cpe_combiner``, started at
commit 03f192a, whose lane and combiner sources and flow equal those of the
later commits) and signed off with ``signoff run --record``. The lane's
outline stays 105.84 x 100.98 um: the flow derived it from the new netlist
as before (cell area 1,222.3 against 1,218.9 um2).

The combiner's sources are unchanged but for the package's queue depth,
which it does not read. Its floorplan, placement and tree databases, its
final database and its final netlist equal release 1.1's by SHA-256, and
its sign-off figures are release 1.1's.

The partitions' figures against release 1.1 are given in the following
table, from ``signoff run`` on each level's final.

===========================  ==================  ==================
Figure                       cpe_lane 1.1 / 1.2  cpe_combiner 1.1 /
                                                 1.2
===========================  ==================  ==================
Verdict                      PASS / PASS         PASS / PASS
Setup, func SS               +77.0 / +62.8 ps    +23.8 / +23.8 ps
Hold, func FF                +12.8 / +13.5 ps    +7.1 / +7.1 ps
Utilization                  54.8% / 54.9%       53.9% / 53.9%
Placed cells                 10,387 / 10,537     21,540 / 21,540
Synthesized cells            9,514 / 9,630       19,329 / 19,329
IR drop, VDD / VSS           0.444 / 0.406% to   0.335 / 0.316%, same
                             0.662 / 0.633%
Power (TT)                   35.56 / 35.58 mW    35.93 / 35.99 mW
Clock latency (mean, SS)     200.2 / 179.8 ps    unchanged
===========================  ==================  ==================

The lane's worst setup path is the same in both releases, from ``in_valid``
into the input slice's skid register (``u_input.skid_data``), which the
change does not touch. In the rebuilt lane the path's data delay is 21 ps
longer (the slice's load enable drives 66 loads through one buffer), and
its capture clock 16.4 ps earlier against 23.3 ps for the port budget's
reference register, so the path lost 14.2 ps. The lane's worst IR
drop moved from the macro tree's buffer ``clkbuf_macro_1`` (3.1 mV) to the
builder's gated tree root ``clkbuf_0_u_builder.clk_stage`` at (73.3, 92.6),
4.6 mV, under the 0.8% limit. The combiner's power reads 0.06 mW more
because the bench's four-lane sets, whose activity it uses, now run faster.
Neither was changed further.

7.2 Top, tree stage
-------------------

The top's first run at six entries (commit 71d615d) ended its tree stage at
-239.2 ps setup and -15.2 ps hold after the stage's repair, against -6.9
and +12.6 ps in release 1.1. Two causes were found in the paths and fixed
in turn; a trial of each from the same placement decided it.

- The queue gates' region copies (``flow/top_scripts/cts_pre.tcl``) hung on
  their gate's enable net, driven by a NAND2x1 sized for one gate, and 123
  enables read up to 1.4 ns of slew. The copies reach flops up to 250 um
  away, because synthesis and placement spread each entry's 263 flops by
  bit over the channels. The flow now repairs the new loads before the
  tree (commit 45dd14c): -71.7 / -19.8 ps, 3,755 hold buffers.
- The worst path then ran from the core reset flop through about 600 ps of
  buffers into the same enables, since a gate's reset opens it. The queue
  entries and the payload stage hold no reset, so their gates no longer
  take it (commit 7a12b17): -17.6 / +1.4 ps, 3,812 hold buffers.

The placement of that run is the re-closure's; its stages after the tree
follow in section 7.3.

7.3 Top, routed
---------------

From that tree stage the top's global route ended with no overflow at
-165.5 ps of setup and -3.2 ps of hold (the flow's figures), against -98.4
and +2.7 ps in release 1.1. The
routed base final has no routing violation and reads -186.7 ps of setup
(TNS -9,367 ps) and -2.8 ps of hold in the flow's own report, against
-98.8 ps (TNS -2,843 ps) for release 1.1's base final at sign-off. Its 160
failing setup endpoints fall into the groups of the following table (an
OpenROAD session on the base final with the flow's SDC and SPEF at SS).

======================================================  =========  ======
Path group                                              Worst      Ends
======================================================  =========  ======
lane queue's read pointer into the port slice           -186.7 ps  82
(``g_path[*].u_queue.read_ptr`` to ``u_port``)
``u_combiner/scan_out`` to ``scan_out`` (shift path     -169.5 ps  2
timed at the functional period by the flow)
``u_combiner/grp_ready`` into the record slice          -108.8 ps  63
(``u_records.out_data``)
width converter's part counter into the port slice      -48.9 ps   2
core reset flop into ``u_reg_file.packet_seen``         -48.2 ps   1
payload stage into the queues' write stage              -18.6 ps   3
others                                                  -31.9 ps   7
======================================================  =========  ======

The queue's read path is the cause that the change brings. Synthesis and
placement spread each entry's 263 flops by bit over the channels between
the strip and the lane ports, up to 250 um from the queue's pointers, and
the read pointer's one-hot select drives every bit of six entries. On the
worst path the select takes 370 ps of buffers from the pointer, and the
selected bit 350 ps of wire and buffers to the port slice in the south
channel, in a path of 976 ps against the 943 ps period. The record slice
from the combiner's ``grp_ready`` lost its place near the combiner to the
queues' cells. Neither was fixed in this session (section 9).

7.4 Top, causes of the routed miss and the changes
--------------------------------------------------

The paths of the routed base of section 7.3 were read in an OpenROAD session
(SS, the flow's SDC and SPEF) together with the placement of its cells by
region, and three causes were found.

- Synthesis merged the four queues' staged entries. The parser gives every
  lane the same upper 192 bits of an entry, so the staged-entry registers of
  lanes 0 to 2 kept 71 flops each and lane 3's 263 flops drove the entries of
  all four queues (24 loads a bit). Placement then drew each queue's entries
  towards the others: lane 1's reached the column channel east of ``u_lane0``
  while its port slice sits in the south channel, and the worst path's wire
  ran round ``u_lane0`` (the top routes only M7, north and south, over a
  partition, which the placer's wire estimate does not see). Release 1.1's
  netlist merged them too; at four entries the queues were smaller and
  stayed nearer their ports.
- Each read-pointer line drove 263 loads, and the part select followed the
  entry select: on the placed top (ideal clocks) the read pointer's buffer
  tree took 190 to 260 ps of the port slices' 880 ps paths, and on lane 3 the
  part select's tree 265 ps.
- The record slice sat half in the strip beside the parser; its flops' enable
  logic takes ``grp_ready`` from the combiner, late, and the parser's state,
  and the worst path carried 700 ps of wire.

Besides these, the path crossed from the strip's region of the tree to the
south channel's, and the launch came 78 ps after the capture: the tree's
latency was 648 ps, set by the gated branches of ``south_c`` (628 ps), and the
timing derates of 5% apply to the parts of the tree that the two regions do
not share.

Trials from one synthesis each (experiment copies outside the checkout,
placement and tree stage, and the first global route where noted) decided
the changes. The port slices' worst setup of lanes 0 to 3 and the record
slice's are at placement with ideal clocks; the tree stage's figures are the
flow's after its repair.

===============================  ===========================  ============  ============  ===============
Trial                            Port slices, lanes 0 to 3    Record slice  Tree stage    First global
                                 (placement, ps)              (placement)   setup / hold  route overflow
===============================  ===========================  ============  ============  ===============
Section 7.3's run (7a12b17)      +109.8/+4.6/+42.2/+71.0      +122.3 ps     -17.6 / +1.4  none at the end
A: staged entries kept apart     +156.3/+202.3/+52.3/+75.1    +128.7 ps     +2.9 / -40.7  12 gcells
B: A, select by entry and part,  +188.3/+196.9/+109.8/+126.3  +41.4 ps      -16.3 / +1.6  128 gcells
slice moved (4 levels of gates)
C: B, slice moved (8 levels),    not read                     not read      -7.0 / +9.1   153 gcells
commit a2566aa
D: C, row channel east of the    +222.5/+190.8/+128.1/+76.5   +107.4 ps     -7.7 / +5.7   none
combiner at half density
===============================  ===========================  ============  ============  ===============

Trial A's hold figure is one scan input, ``u_reg_core.ack_rdata[2]/SI``, that
the stage's repair left (-40.7 ps after legalization); the trial was not
followed further. In
trial B the slice's enable gates, which also take the parser's state, stayed
in the strip, since the move took only four levels of gates; eight took
them (465 gates on that netlist, as twelve did). Trials B and C overflowed
where ``u_lane3``'s queue sat in the row channel east of the combiner, on the
path of ``u_lane2``'s and ``u_lane3``'s links: 99 of the overflowing gcells of
B's second global route lay between x = 200 and 270 um, on the links' wires,
the queue's entry clocks and its staged entry. Held to half density in
global placement, as the channels between partitions are, the band moved
most of that queue north into the egress area (trial D). The tree's latency
fell from 648 ps to 552 ps (trial D), and its gate copies from 127 to 90.

The changes, each in its own commit:

========  ======================================================================
Commit    Change
========  ======================================================================
a966483   top: each lane queue's staged entry is kept apart (``keep``); 576 flops
86c7137   top: the head select is registered by entry and 64-bit part
92b583d   top: the select lines as one vector, which Icarus compiles (xcheck)
a2566aa   flow: the record slice is moved beside the combiner's group pins
99a05a2   floorplan: the row channel east of the combiner at half density
========  ======================================================================

The RTL changes keep the function: the select equals the pointer's line
and the converter's part in every cycle, and the kept registers are copies.
The checks before layout were run again on 92b583d (section 6).

7.5 Top, the runs on the changes
--------------------------------

Two runs of the top were made on the changes from one synthesis of commit
92b583d's RTL (the floorplan and place stages of both read commit
99a05a2's floorplan).

- Run 99a05a2 (the checkout's build): placement and tree stage as trial D
  (tree stage -11.6 / +4.0 ps, 80 gate copies, latency 576 ps). Both of
  its global routes had no overflow. Its repair started at -447.1 ps (605
  endpoints, worst into ``u_records.skid_data``) and ended at -147.7 ps
  (116 endpoints, worst ``u_combiner/scan_in[1]``), and the hold repair
  inserted 422 buffers to -4.2 ps. The incremental global route after the
  hold repair then ran for 65 minutes in FastRoute's maze routing of
  congestion nets, single-threaded, without an end, and the run was
  stopped. Its placement had put about 200 cells into each 10 x 4 um of the
  column channel at the combiner's group pins, where the record slice had
  been moved as a block of five columns 1.2 um apart, against about 35
  cells elsewhere in the channel.
- Run 5b4da55 (exp E, the committed flow): the slice's flops in four
  columns 1.6 um apart and rows 0.81 um apart, about half density (100 to
  145 cells each 10 x 4 um). Placement (ideal clocks): port slices of
  lanes 0 to 3 at +192.2/+200.8/+158.9/+99.8 ps, the record slice at
  +147.4 ps, the parser at +17.3 ps and ``u_lane3``'s queue write stage at
  +5.4 ps; 506 gates moved with the slice's 150 flops. Tree stage: -12.5 /
  +3.5 ps, 80 gate copies, 451 delay buffers, latency 577 ps. Global route:
  no overflow in either pass; the repair started at -409.4 ps (608
  endpoints, worst into ``u_records.skid_data``) and ended at -42.2 ps
  (138 endpoints, worst into ``u_records.out_data``), with 421 hold
  buffers to +2.9 ps; the incremental routes after the repairs took 67 s
  and 35 s.

Run 5b4da55's detailed route ended with no violation (the router's count
fell from 17,292 to 0 in seven iterations). Its base final reads -87.2 ps
of setup (TNS -8,559 ps, 229 endpoints) and -6.3 ps of hold (4 endpoints)
in the flow's own report, against -186.7 ps (TNS -9,367 ps) for section
7.3's base and -98.8 ps (TNS -2,843 ps) for release 1.1's. Its failing
setup endpoints fall into the groups of the following table (an OpenROAD
session on the base final with the flow's SDC and SPEF at SS).

======================================================  =========  ======
Path group                                              Worst      Ends
======================================================  =========  ======
record slice's ``skid_valid`` into its own data         -87.2 ps   147
(``u_records.skid_data``, ``u_records.out_data``)
``ingress_tdata`` into the ingress register             -70.0 ps   22
``u_parser.stage_entry``/``stage_lane`` into a queue's  -38.0 ps   3
write stage
record slice's ``skid_valid`` into the parser           -34.2 ps   38
(``group_end``, ``next_row``, ``group_lanes``)
a queue's ``used`` into ``u_ingress.u_out_gate``        -30.0 ps   1
head select into the port slices                        -22.7 ps   6
others                                                  -9.3 ps    12
======================================================  =========  ======

The base final's layout, drawn with ``flow/top_scripts/layout_png.py``
(cell outlines, M3 and M4), is ``runs/img/cpe_top_r12_5b4da55_base.png``:
``u_lane3``'s queue stands in the egress area north of the row channel, and
the record slice in the column channel west of the combiner.

The queues' read path, the first base's cause, is down to 6 endpoints at
-22.7 ps. The worst group is new: ``skid_valid`` drives the slice's enables
beside the combiner and, as ``record_ready``, the parser in the strip, and
the repair's buffers follow the net's Steiner tree from the slice into the
strip and back (about 150 um each way), so the slice's own enables hang
behind the parser's branch.

The ECO rounds of the committed flow (``flow/eco.sh``, the round settings of
release 1.1 unchanged) ran on that base final. Round 1 (clock balance,
slew, setup and hold repairs; its detailed route went on in a session of
its own after DRT-1231 on ``g_path[1].u_queue.g_entry[4].stored[57]/D``)
ended at -11.9 ps of setup (TNS -68.8 ps, 10 endpoints) and -16.7 ps of
hold (1 endpoint) in the flow's report, against release 1.1's round 1 at
-10.5 / -0.9 ps. Round 2 (useful skew on 14 sinks, the port-hold step, and the repeater
into ``u_combiner/scan_in[1]``, whose wire was 77.7 um) ended at +0.4 ps of
setup (TNS 0) and -10.1 ps of hold (1 endpoint), and round 3 (the
partitions' final views, their clock pins, hold repair) at +0.4 / -10.6 ps
(1 endpoint), both in the flow's report.

A sign-off run of round 3's final (``signoff run signoff/cpe_top.toml
--only`` with every check but ``coverage``, ``mutants``, ``drc``,
``record``, ``rebuilt`` and ``faults``, -j 8, on the checkout at 5b4da55
with the trial's build moved into it; the stage keys are the same) gave
SIGNOFF FAIL, not signed off, with 23 checks passing:

- ``slack`` open (on the pending list): setup in ``func`` at SS -8.9 ps on
  4 of 21,615 endpoints (TNS -16.4 ps), all from ``ingress_tdata`` into the
  ingress register (worst ``ingress_tdata[219]`` into
  ``u_ingress.skid_data[219]``); hold +2.0 ps at FF (``egress_tready`` into
  ``u_combiner``, as in release 1.1). The other 29 items pass.
- ``structure`` failed: one undriven pin, ``wire9546.A``. Placement's
  repair had put ``wire9546`` and ``wire9545`` on the scan link into
  ``u_station3.skid_valid/SI``; the tree stage's restitch of the chains by
  clock leaf (``flow/top_scripts/cts_scan.tcl``) took that link's ends away
  and left the two buffers, the first with no driver and the second with
  no load. They carry no signal.
- ``levels`` failed: the partitions' sign-off reports in the build predate
  the top's RTL commits, which their design check reads as changed inputs;
  the partitions' own sources are unchanged, and their sign-off was not run
  again.
- Passed: placement, size, grid, design, equiv, crossings, parasitics,
  electrical, corners, macros, routing, power (196.5 mW), gatesim, clocks,
  constrained, exceptions, sdc, rtl, ir, lvs, goals, bench and lock.
- ``drc`` was started in a sign-off run of its own (``--only drc``, -j 4)
  and stopped after 26 minutes, with 84 of its 185 windows run, so that the
  session could end between runs; it gave no verdict, and it is not run.


7.6 Against release 1.1
-----------------------

The figures that the re-closure has reached so far are given against
release 1.1 in the following table. The top's rows up to the routed base
are the flow's own figures (the first run's, 7a12b17, unless named); the
last rows are the partial sign-off of section 7.5 on run 5b4da55's third
ECO round. The own checks (clock-pin spread, flat timing) and the hold
buffer counts after the ECO rounds were not read.

==================================  =====================  =====================
Figure                              Release 1.1            Release 1.2 so far
==================================  =====================  =====================
Lane setup / hold (sign-off)        +77.0 / +12.8 ps       +62.8 / +13.5 ps
Lane hold buffers (final)           1,015                  1,049
Lane SLVT share                     18.6%                  9.6%
Combiner setup / hold (sign-off)    +23.8 / +7.1 ps        same database
Top, tree stage, setup / hold       -6.9 / +12.6 ps        -17.6 / +1.4 ps; 5b4da55: -12.5 / +3.5 ps
Top hold buffers, tree stage        3,012                  3,812
Top, global route, setup / hold     -98.4 / +2.7 ps        -165.5 / -3.2 ps; 5b4da55: -42.2 / +2.9 ps
Top cells at placement              29,737                 34,908
Top cell area at placement          4,459 um2              5,622 um2
Top, routed base, setup             -98.8 ps (sign-off)    -87.2 ps (flow, 5b4da55)
Top, after its third ECO round      +13.3 / +4.2 ps        -8.9 / +2.0 ps (sign-off
(sign-off setup / hold)                                    ``slack``, not signed off)
Top power (TT, bench workload)      192.7 mW               196.5 mW (sign-off ``power``)
==================================  =====================  =====================

8 Release build
===============

No release build was made. The clean checkout's ``make signoff`` of the
release commit needs a top that closes with the committed flow and ECO
rounds, and the top does not yet: after its third ECO round it misses
setup by 8.9 ps on four ingress port paths and fails ``structure`` on the
tree stage's dangling scan-link buffers (section 7.5). The
release 1.2 build, the ``--release`` runs, the hand-off with both
comparisons and the TT SDC comparison, and the SHA-256 comparison against
release 1.1 remain to be done.

9 Open items
============

The items still open are given in the following table, each with its
reason.

===================================  ==============================================================
Item                                 State and reason
===================================  ==============================================================
Top closure at six queue entries     open, listed in ``tb/pending`` (``cpe_top:slack``). Run 5b4da55
                                     after its three ECO rounds misses setup in ``func`` at SS by
                                     8.9 ps on 4 endpoints, all from ``ingress_tdata`` into the
                                     ingress register; hold passes at +2.0 ps (section 7.5). The
                                     record slice's ``skid_valid`` net, whose buffers run through
                                     the strip and back, set the routed base's worst group
                                     (section 7.5). Not yet worked on: the ingress port paths,
                                     the own checks, the full sign-off with ``drc``
Top structure                        fails, listed in ``tb/pending`` (``cpe_top:structure``): the
                                     tree stage's restitch of the scan chains leaves repair
                                     buffers of a removed link (``wire9546``, ``wire9545``) without
                                     driver or load (section 7.5); ``cts_scan.tcl`` is to remove
                                     them
Partitions' sign-off reports         ``levels`` fails, listed in ``tb/pending``
                                     (``cpe_top:levels``): the lane's and combiner's sign-off
                                     reports predate the top's RTL commits, which their design
                                     check reads; their own sources are unchanged, and they were
                                     not signed off again
Release 1.2 build and hand-off       not made (section 8)
Shortest pages                       four lanes miss 0.95 run headers at one payload beat (0.9091,
                                     0.8889 at width 10) and at two beats at width 10 (0.9412), and
                                     3.9 codes at one beat at width 10 (3.00). The lane's page open
                                     and the ingress's header beat bound them, and the contract
                                     excludes them (section 4)
Formula past the contract            reads up to 10.8% high at the first lengths past 8 beats at
                                     width 10 (section 4)
Widths not swept                     the sweep covers widths 1, 4 and 10 only, as asked
Lane setup margin                    +62.8 ps against +77.0 ps, from the rebuilt placement and tree on
                                     a path that the change does not touch (section 7.1)
Lane IR drop                         0.662% against 0.444% (limit 0.8%), at a gated tree root
                                     (section 7.1)
Mutant survivors                     lane 12, 16, 28, 101, 102 and 103, top 25, as in release 1.1,
                                     each listed in ``tb/pending`` with its mutation; no better test
                                     yet. The combiner's mutants were not run again (section 6)
From release 1.1                     the tree stage's hold buffers (3,812 at six entries) against
                                     "hundreds", the block Liberty's scalar arcs, the partitions'
                                     views against flat timing, the kit ICG's falling-arc condition
                                     in shift mode, the TT hand-off SDCs, ``flow_top.sdc``'s one hold
                                     path and DRT-1231 (Release 1.1 Record, section 9)
===================================  ==============================================================
