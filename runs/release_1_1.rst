..
   ===========================================================================
   release_1_1.rst
   Release record: Fellah-CPE 1.1
   ===========================================================================

==============================
Fellah-CPE Release 1.1 Record
==============================

Release 1.1 of the block is commit b5e37f1, built from a clean checkout by
``make signoff`` and checked by ``signoff run --release`` on every level.
It is the tenth pass's design (Tenth Pass Record), with hand-off SDCs that
load without the sign-off installation and a block Liberty written from
flat timing. Every level gives SIGNOFF PASS and every own check passes, so
the assembled block closes flat. This record names the run, the verdict
and figures of each level, the hand-off views and what stays open.

1 The run
=========

- A clone of the repository into an empty folder, with no ``build``
  folder, at 1e31414, the then newest commit, at 06:39 UTC. ``make -j3
  signoff`` built both partitions side by side, then the top, each stage
  and ECO round at six threads (``flow/stage.sh``, ``flow/eco.sh``).
- At 09:05, while the top's finish stage ran, the clone moved to a8b8737,
  and at 09:38, while the top's first ECO round ran, to b5e37f1. The four
  commits after 1e31414 add the hand-off's SDC writer and flat Liberty
  writer (a late and early pair for each corner) with their checks and
  negative cases, the hold-buffer count of the usage check, the bench's
  rate sweep, the Makefile's hand-off and negative-test lines, the Block
  Specification's cell counts and the integration notes. No flow stage,
  ECO round or sign-off configuration reads any of these files, and the
  usage check and the hand-off first ran after the moves. The build is
  therefore the one that a clean checkout of b5e37f1 gives.
- ``signoff run --release`` ran on each level in a folder of its own
  (``--out``). The partitions' runs started beside the top's flow at
  08:02, once their ECO rounds were stamped, at 1e31414, whose sign-off
  inputs are those of b5e37f1, and passed at 08:12 (lane) and 08:15
  (combiner). The top's ran beside ``make signoff``'s own sign-off runs,
  from 10:24, once its third round was stamped, and passed at 11:06.
- ``make signoff`` exited 0 at 11:31 UTC, after 4 h 51 min (17,483 s),
  with the other runs beside it. ``make handoff HANDOFF_BUILD=`` ran in
  the same clone beside its sign-off runs, from 10:24, once the top's
  third round was stamped, and exited 0 after 29 minutes.
- The clone holds no copy of the locked limits, so the sign-off runs there
  read ``lock`` as not applicable. ``signoff lock`` in the working
  checkout, whose ``signoff/`` equals the clone's, read LOCK PASS (0 of 3
  locked files missing or changed).

2 Same databases as the records
===============================

Every database of the clean build was compared by SHA-256 with the working
build's, from which the tenth pass's records were read. SPEF files were
compared without their ``*DATE`` line, and GDS files record by record with
the dates of their BGNLIB and BGNSTR records left out. Of 125 files, 94
are equal byte for byte, 13 SPEF files equal but for the ``*DATE`` line,
and the rest as the following table gives.

===============================================  ===========================
File                                             Clean build against records
===============================================  ===========================
Every level's synthesis netlist, floorplan,      equal
placed, clock-tree and routed databases
(``5_route.odb``), finished databases and
netlists, ECO rounds' databases and netlists
The top's final (run 16 after its third round,   equal; SHA-256 of the
``eco3/6_final.odb``)                            database 9ca0f82e...,
                                                 round stamp f4a3f3487a82c6eb
                                                 in both builds
Partition views in ``build/views`` and           equal
``build/views/final``: abstract LEF, Liberty
at SS, TT and FF
GDS of both partitions (base and ECO) and the    equal but for the dates
top's final                                      of the library and
                                                 structure records
GDS of the top's finish stage and first two      differ in the merged
ECO rounds                                       ``cpe_combiner`` cell
Global-route databases (``5_1_grt.odb``) of      differ in byte order and
the combiner's and the top's base runs           length
===============================================  ===========================

The top's intermediate GDS files of the working build were merged while
the combiner's final was its base run, and were not written again when
its ECO round came back. The clean build merged the combiner's ECO layout
into every one of them, as into the final. The ``cpe_combiner`` cell of the
clean build's finish-stage GDS equals that of both builds' final GDS
(hashed shape by shape with KLayout), and the working build's equals
neither. The global-route databases differed between release 1.0's clean
build and the working build in the same way, and the routed databases
made from them are equal, so the difference does not reach the layout.

The layout picture of the tenth pass's record
(``runs/img/cpe_top_run16_eco3.png``) is therefore that of the release's
top, and the flow repeats exactly at six threads from a clean checkout.

3 Verdicts
==========

``make signoff`` ran ``signoff run`` in full on each level (``-j 6``), then
``make own-checks``. The ``--release`` runs ran in folders of their own
(section 1). The clone has no locked limits to compare, so ``lock`` reads
as not applicable there (section 1).

==============  ====================  ====================  ===============
Level           ``signoff run``       ``--release``         Record check
==============  ====================  ====================  ===============
cpe_lane        SIGNOFF PASS, 28      SIGNOFF PASS, 28      18 of 18
                checks                checks                figures
cpe_combiner    SIGNOFF PASS, 28      SIGNOFF PASS, 28      18 of 18
                checks                checks                figures
cpe_top         SIGNOFF PASS, 29      SIGNOFF PASS, 29      19 of 19
                checks                checks                figures
==============  ====================  ====================  ===============

Every figure of the ``--release`` runs equals the tenth pass's
(``runs/signoff.csv``) but the simulations' run times. Worst slack in ps
of each mode and corner, from the ``--release`` runs, is given in the
following table: setup and hold to registers, and setup and hold at
output ports. Every figure is positive, so TNS is 0 in every mode and
corner.

==============  =====  ======  ========  =======  ============  ===========
Level           Mode   Corner  Setup     Hold     Output setup  Output hold
==============  =====  ======  ========  =======  ============  ===========
cpe_lane        func   SS      +77.0     +33.1    +187.9        +109.0
cpe_lane        func   TT      +165.0    +20.7    +237.2        +73.6
cpe_lane        func   FF      +202.5    +12.8    +262.4        +53.4
cpe_lane        shift  SS      +5661.9   +33.1    +5772.8       +109.0
cpe_lane        shift  TT      +5749.9   +20.7    +5822.1       +73.6
cpe_lane        shift  FF      +5787.4   +12.8    +5847.3       +53.4
cpe_combiner    func   SS      +23.8     +22.5    +145.3        +102.0
cpe_combiner    func   TT      +94.4     +15.8    +219.1        +69.8
cpe_combiner    func   FF      +128.7    +7.1     +261.0        +50.9
cpe_combiner    shift  SS      +5608.7   +22.5    +5704.4       +102.0
cpe_combiner    shift  TT      +5679.3   +15.8    +5777.8       +69.8
cpe_combiner    shift  FF      +5713.6   +7.1     +5818.6       +50.9
cpe_top         func   SS      +13.3     +29.3    +18.4         +101.7
cpe_top         func   TT      +133.1    +17.6    +122.8        +68.3
cpe_top         func   FF      +174.0    +4.2     +193.3        +49.2
cpe_top         shift  SS      +4986.1   +29.3    +5452.4       +101.7
cpe_top         shift  TT      +5252.2   +17.6    +5556.8       +68.3
cpe_top         shift  FF      +5398.6   +4.2     +5627.3       +49.2
==============  =====  ======  ========  =======  ============  ===========

The other figures of each level are given in the following table.

====================  ==================  ==================  ==================
Figure                cpe_lane            cpe_combiner        cpe_top
====================  ==================  ==================  ==================
Hold buffers (final)  1,015               1,442               3,724
Utilization           54.8% (54%)         53.9% (52%)         77.2% of the core
Placed cells          10,387              21,540              30,586
DRC, route            0, 0                0, 0                0, 0
IR drop, VDD / VSS    0.444% / 0.406%     0.335% / 0.316%     1.679% / 1.951%
Power (TT)            35.56 mW            35.93 mW            192.73 mW
Port skew, SS/TT/FF   7.2 / 8.9 / 9.9 ps  25.6 / 17.1 / 14.1  19.6 / 25.0 / 27.8
                                          ps                  ps
Worst slew, SS        255.2 ps            267.6 ps            289.9 ps
Mutants, all /        90.0% / 85.0%       86.7% / 100%        96.7% / 100%
control
====================  ==================  ==================  ==================

The top's worst hold in both modes at FF is at ``egress_tready`` into
``u_combiner``; its worst slew at SS is at ``eco_shift_hold12668/A``.

4 Own checks
============

``make own-checks``, the last step of ``make signoff``, on the clean build.
Every check passed, and ``make signoff`` exited 0.

=====================================  ======================================
Check                                  Result
=====================================  ======================================
Utilization and SLVT share             pass; lane 54.8% (SLVT 18.6%),
                                       combiner 53.9% against 52% within 2
                                       points (SLVT 6.1%), top 77.2% of the
                                       core (SLVT 7.5%)
Rail reach                             pass; lane 4.81 um, combiner 2.68 um,
                                       top 5.08 um (limit 15 um)
Scan flush, final netlists             pass on every level; lane 1,245 and
                                       combiner 3,374 flops on 2 chains each,
                                       top 12 of 12 chains, 15,654 flops
Channels                               pass; 15 channel sides, 9.98 to
                                       10.56 um (limit 12 um)
Channel cuts (global route)            pass; no overflow on 10 cuts
Credit loop                            pass; round trip 5 cycles (limit 8),
                                       and the limit of 4 fails as it must
Flat timing, both levels               pass; func setup +1.2 ps at SS into
                                       ``u_combiner``, hold +8.5 ps at FF in
                                       func and shift, shift setup
                                       +4,971.4 ps; 93,702 cells, every
                                       driver annotated
Partition clock pins                   pass; spread 21.9 ps late and 19.0 ps
                                       early at SS, 18.2 and 16.0 ps at FF
                                       (limit 30 ps)
IR split                               pass; every rail within 3.0% (VDD
                                       2.122%, VSS 2.357% with the lane's
                                       drop added to the top's)
=====================================  ======================================

Each figure equals the tenth pass's. The flat sessions count three
unconstrained endpoints in ``func``, as in the tenth pass.

5 Hand-off views
================

``make handoff HANDOFF_BUILD=`` in the same clone, at b5e37f1 with a clean
tree, beside the sign-off runs, ran its negative tests (the block LEF's,
the hand-off SDC check's, the block Liberty comparison's, the boundary
check's, the interface slack script's and the pin order's), the pin order
check (``doc/pins`` equal to the final layouts), ``flow/handoff/handoff.sh``
and the two comparisons below, and exited 0 after 29 minutes. It wrote 48
files into ``build/handoff``, each named in its ``MANIFEST.txt`` with its
size, SHA-256 and what made it.

========================  =====================================================
Level                     Views
========================  =====================================================
cpe_lane, cpe_combiner    GDS, final netlist, SPEF at SS, TT and FF (extracted
                          from the final database), SDC of func and shift at
                          SS, TT and FF (``flow/handoff/write_sdcs.sh``),
                          abstract LEF and Liberty at SS, TT and FF (from
                          ``flow/write_views.sh``, one corner a session)
cpe_top                   GDS, final netlist, SPEF at SS, TT and FF, SDC of
                          func and shift at SS, TT and FF, the block's
                          abstract LEF (bounding box, obstructions clipped to
                          the L) and its Liberty at SS, TT and FF as a late
                          and early pair, from flat timing
========================  =====================================================

The hand-off folder is built output and is not committed.

5.1 Constraints
---------------

Each hand-off SDC is the level's constraints with every port budget's
reference register resolved into figures at one corner: the budget plus
the register's late clock arrival for ``-max`` and its early arrival for
``-min``, added for an input and taken off for an output, as OpenSTA
counts a reference pin. Each file names in its header the register and
its arrivals, the script that wrote it and the database. The writer
rejects an SDC that sources, reads or names a file, calls the sign-off's
procedures, or uses a reference pin or a Tcl variable; its negative case
(``tests/cases/handoff_sdc_outside.sdc``) is rejected on each of those
grounds.

``flow/checks/handoff_sdc_compare.sh`` read the worst port-to-register and
register-to-port slack, setup and hold, of every level in both modes at SS
and FF. The project's side is OpenROAD on the final database with the
project's constraints as sign-off reads them. The hand-off's side is
OpenSTA reading only the hand-off folder's netlist, SPEF, SDC and, for the
top, the partitions' Liberty views, with the kit's libraries. Both time
the kit's sequential Liberty without the clock gate's falling-arc
condition, as sign-off does. The following table gives the project's
worst slacks in ps (port to register and register to port, setup and
hold), the largest difference of the four worst slacks between the two
sides, and the largest difference of any port's own worst slack.

============  =====  ======  ========  ========  ========  ========  ==========  =====  ==========
Level         Mode   Corner  In setup  In hold   Out       Out hold  Largest     Ports  Largest
                                                 setup               difference         port diff.
============  =====  ======  ========  ========  ========  ========  ==========  =====  ==========
cpe_lane      func   SS      77.0      33.1      187.9     109.0     0.0001      179    0.0001
cpe_lane      func   FF      202.5     18.0      262.4     53.4      0.0001      179    0.0001
cpe_lane      shift  SS      5661.9    33.1      5772.8    109.0     0.0004      179    0.0010
cpe_lane      shift  FF      5787.4    18.0      5847.3    53.4      0.0004      179    0.0010
cpe_combiner  func   SS      23.8      22.5      145.3     102.0     0.0001      776    0.0001
cpe_combiner  func   FF      128.7     7.1       261.0     50.9      0.0002      776    0.0002
cpe_combiner  shift  SS      5608.7    22.5      5704.4    102.0     0.0005      776    0.0010
cpe_combiner  shift  FF      5713.6    7.1       5818.6    50.9      0.0005      776    0.0010
cpe_top       func   SS      40.3      31.3      18.4      101.7     0.0001      689    0.0002
cpe_top       func   FF      174.0     4.2       193.3     49.2      0.0001      689    0.0001
cpe_top       shift  SS      4986.1    31.3      5452.4    101.7     0.0001      689    0.0001
cpe_top       shift  FF      5398.6    4.2       5627.3    49.2      0.0005      689    0.0010
============  =====  ======  ========  ========  ========  ========  ==========  =====  ==========

Every difference is at most 0.001 ps, against the limit of 1 ps, and the
check passed. The reference register changes between corners (the lane's
is ``u_decoder.item_data[33]`` at SS and ``u_lookup.mask[13]`` at FF), so
each corner has its own file. The TT files are written but not compared.

5.2 Block Liberty against flat timing
-------------------------------------

The ports of ``cpe_top`` whose first or last register lies in a partition
are ``egress_tready`` and ``scan_in[0]`` to ``scan_in[9]`` (inputs), and
the egress data, keep, last and valid outputs and ``scan_out[0]`` to
``scan_out[9]``. ``flow/checks/block_lib_compare.sh`` gives each of them
the model's setup, hold and clock-to-output figures beside flat timing's
(both levels' netlists, every copy's SPEF), in ``func`` at SS and FF, with
no delay from the clock's edge at the port and no clock uncertainty. The
following table gives the most optimistic figure of each kind, before (the
Liberty written on the partitions' views, as release 1.0 handed it off and
as the hand-off still writes it into its work folder) and after (the pair
written from flat timing). Optimism is how much better the model reads
than flat timing, in ps. Setup and the late clock to output are read from
the library read with ``-max``, hold and the early clock to output from
the one read with ``-min``; the views-based model has one library a
corner, so it stands for both.

=======  ==================  ===================================  =========
Corner   Figure (count)      Before: most optimistic              After
=======  ==================  ===================================  =========
SS       setup (22)          +114.22 at ``scan_in[8]``            +0.00
SS       hold (22)           +36.37 at ``egress_tready``          +0.00
SS       late output (600)   +105.85 at ``scan_out[4]``           +0.00
SS       early output (600)  +77.63 at ``scan_out[0]``            +0.00
FF       setup (22)          +81.35 at ``scan_in[0]``             +0.00
FF       hold (22)           +22.33 at ``egress_tready``          +0.00
FF       late output (600)   +60.24 at ``scan_out[4]``            +0.00
FF       early output (600)  +49.47 at ``scan_out[0]``            +0.00
=======  ==================  ===================================  =========

Before, 2,481 figures read better than flat timing by over 0.05 ps and
the check failed; after, none did and it passed. At ``egress_tready``,
which enters ``u_combiner`` unregistered, the figures are the following.

=======  =====  ===========================  ===========================
Corner   Edge   Setup: before, after, flat   Hold: before, after, flat
=======  =====  ===========================  ===========================
SS       rise   -159.61, -115.27, -115.27    398.33, 434.69, 434.69
SS       fall   -154.71, -110.34, -110.34    367.69, 403.82, 403.82
FF       rise   -64.14, -36.25, -36.25       252.47, 274.80, 274.80
FF       fall   -70.85, -42.98, -42.98       240.17, 261.83, 261.83
=======  =====  ===========================  ===========================

The block's derates are in the flat pair's arcs, so the chip must not
derate ``cpe_top`` again, and each corner's pair is read with ``-max`` and
``-min`` because OpenSTA reads one clock-to-output table an arc and
ignores ``min_delay_flag`` on a second one.

The model written on the views read ``egress_tready`` 44.4 ps better in
setup and 36.4 ps better in hold than flat timing at SS, and the block's
outputs up to 105.9 ps better. Its clock-to-output arcs were the late
paths at every corner, so hold at the outputs was read from the late
paths too. The flat pair equals flat timing within 0.0001 ps at every
listed port.


In a what-if of the same comparison with a 30 ps transition set at every
input, the clock's included, flat timing read up to 9.2 ps worse than the
model (``scan_out[4]``, late, SS), 6.4 ps in hold (``scan_in[5]``, SS),
3.7 ps in setup (``scan_in[0]``, FF) and 3.1 ps in hold at
``egress_tready``. The model's scalar arcs carry no input slew, which
stays open (section 9).

6 Placed cells and macros
=========================

The usage check (``flow/checks/usage.py``) counted each level's routed
database in ``make own-checks``. The following table gives the counts of
one copy and, in the last row, the sum over every copy: four lanes, one
combiner and the top.

==============  ======  ==============  =============  =============  ============  ======
Level           Copies  Standard cells  Hold buffers   Tap and end    Fill and      SRAMs
                                        (of the cells) cap cells      decap cells
==============  ======  ==============  =============  =============  ============  ======
cpe_lane        4       10,387          1,015          1,633          20,899        6
cpe_combiner    1       21,540          1,442          1,898          27,999        4
cpe_top         1       30,586          3,724          6,411          69,348        0
Every copy              93,674          9,226          14,841         180,943       28
==============  ======  ==============  =============  =============  ============  ======

The plan estimated about 115,000 placed cells and 20 SRAM macros, with the
lane parameter ``CODES_PER_CYCLE`` at 4, which sets four bitmap SRAMs a
lane. Trial synthesis gave about 9,500 lane cells at every accepted value
of the parameter from 3 to 6, so 6, the upper end, was taken as the value
nearest the estimate. The block therefore places 93,674 standard cells
(108,515 with tap and end-cap cells, 84,448 without hold buffers) and 28
macros: 24 single-port ``fakeram_256x64`` and four two-port
``fakeregfile_128x64``. The Block Specification's estimate is corrected to
these counts, with that reason. The design is neither padded nor cut to
meet the plan's figure.

7 Four-lane run-header rate
===========================

The bench's four-lane figure comes from the set ``fourlane_runs``: four
lanes, 64 rounds of one page a lane, each page of 32 repeated 64-row runs
(2,048 rows) at width 10. It reads 0.9486 run headers a cycle a lane
(8,192 headers a lane over 2,159 cycles), below the bench's 0.95, and the
bench prints it rounded to 0.95. ``tests/run_rate_sweep.sh`` runs the
workload test on copies of the sources with other page lengths and gave
the following figures.

==============  ======  ======  ===========  =======================
Runs a page     Rows    Cycles  Run headers  Headers a cycle a lane
==============  ======  ======  ===========  =======================
32              2,048   2,159   8,192        0.9486
33              2,112   2,304   8,448        0.9167
34              2,176   2,304   8,704        0.9444
35              2,240   2,363   8,960        0.9479
36              2,304   2,425   9,216        0.9501
37              2,368   2,489   9,472        0.9514
38              2,432   2,551   9,728        0.9534
40              2,560   2,677   10,240       0.9563
41              2,624   3,325   10,496       0.7892
48              3,072   3,325   12,288       0.9239
64              4,096   7,286   16,384       0.5622
==============  ======  ======  ===========  =======================

Each page boundary costs cycles beyond one a run header. Over the set's
window the cost is 1.73 cycles a page at 32 runs (the 1.8 of the Fifth
Pass Record, section 7.2). In a what-if on a copy of the generator with
16 to 128 rounds, the cycles beyond the headers grew by exactly 2.0 a page
at every length from 32 to 40 runs, less a constant of 5 to 17 cycles
from the window's end. The figure meets 0.95 from 2,304-row pages (36
runs) at the set's 64 rounds, from 37 runs at 128 rounds, and, at 2.0
cycles a boundary, from 38 runs (2,432 rows) on a long stream. Pages of
more than 40 runs, which take six or more 32-byte payload beats at width
10, read far less: 0.79 at 41 runs and 0.56 at 64. That fall was not
diagnosed. The figure stays an open miss of the bench's target on
2,048-row pages. The requirements state the rate for a lane, which reads
0.99 (one lane, pages of up to 4,096 rows).

8 The -1,322.9 ps reading of report_worst_slack
===============================================

The ninth pass's what-if sessions read ``report_worst_slack -max`` as
-1,322.9 ps after their own edits, where the worst path reported was
+23.5 ps. Those sessions were OpenROAD with the kit's SS Liberty and the
partitions' SS views, ``read_db``, ``estimate_parasitics -placement`` and
``read_spef`` of the database's SPEF, the top's ``func`` constraints and
propagated clocks, then the edits (16 detour buffers and 70 cells swapped
to SLVT) in the same session. A session of that kind on the top's final
(run 16 after its third round, with the partitions' final views) and no
edits read:

.. code-block:: text

   worst slack max 13.31
   tns max 0.00
   13.3   slack (MET)

which equals sign-off's +13.306 ps. The reading does not recur on the
final, which carries none of those edits. The cause in the edited session
was not traced.

9 Open items
============

``signoff/pending`` is empty, every level gives SIGNOFF PASS, and every own
check passes. The following stay open, each with its reason.

- Four-lane run-header rate: 0.9486 on the bench's 2,048-row pages against
  the bench's 0.95 (section 7). Each page boundary costs about 2 cycles,
  and the figure meets from 2,304-row pages. Pages of more than 40 runs
  read 0.79 and less, which was not diagnosed.
- The top's tree stage inserts 3,012 hold buffers against the "hundreds"
  that its issue asked for (run 16, Sixth Pass Record, section 4); the
  final holds 3,724.
- Thin margins into the combiner: flat setup +1.2 ps at SS in ``func``
  from ``egress_tready`` into ``u_combiner``, and sign-off hold +4.2 ps at
  FF on the same port. Both paths share every cell at the top.
- The top's worst slew at SS is 289.9 ps against 320 ps, at one of its
  third round's shift-mode hold buffers, on a long net that an INVx1
  drives.
- Mutants that survive the partitions' mutation runs, which pass their
  limits: six in the lane (12, 16 and 28 of all, 101, 102 and 103 of the
  control mutants, in ``rtl/cpe_lane_decoder.sv`` and
  ``rtl/cpe_lane_builder.sv``) and four in the combiner (4, 8, 16 and 29,
  in ``rtl/cpe_combiner_align.sv``, ``rtl/cpe_clock_gate.sv`` and
  ``rtl/cpe_combiner_buffer.sv``). They have no better test yet.
- The block Liberty's setup, hold and clock-to-output arcs are scalar and
  measured at an ideal input transition. In a what-if with 30 ps at every
  input, the clock's included, flat timing read up to 9.2 ps worse than
  the model (``scan_out[4]``, late, SS), and 3.1 ps worse in hold at
  ``egress_tready`` (section 5).
- The partitions' views, which the top's sign-off reads, read the
  partitions' boundaries up to 96.4 ps better in setup and 7.0 ps in hold
  than flat timing (Tenth Pass Record). Flat timing is the authority
  there, and it meets.
- A chip that reads the kit's clock-gate Liberty as shipped leaves the
  registers behind the gates untimed in ``shift`` mode; the integration
  notes tell the chip to remove the condition, as sign-off does.
- The hand-off SDCs of the typical corner are written but not compared.
- Still open from earlier passes: ``flow_top.sdc`` covers only
  ``rst_reg_n``'s shift hold, and the cause of DRT-1231 is unknown.

Noticed in this run:

- The global-route databases (``5_1_grt.odb``) of the combiner's and the
  top's base runs differ from the working build's in byte order and
  length (176 bytes in the combiner's), as they differed between release
  1.0's clean build and the working build. The routed databases made from
  them are equal, so the difference does not reach the layout.
