..
   ===========================================================================
   partition_signoff.rst
   Run record of the partitions from placement to sign-off
   ===========================================================================

==========================================
Run record: partitions routed and signed
==========================================

1 What was run
==============

Each partition was taken through ``make finish-LEVEL`` (``flow/stage.sh``,
six threads a stage): synthesis, floorplan, placement, the clock tree with
the SRAM clock pins hung on register leaves, global routing with repair,
detailed routing, fill, the final report and the GDS merge. A database is
saved after every stage. The full sign-off then ran as ``signoff run
signoff/LEVEL.toml -j 4 --out build/signoff/LEVEL --record``, in both modes
(func and shift) at SS, TT and FF. The scan flush (``tests/scan``) and the
usage check (``flow/checks/usage.py``) ran on the final databases and
netlists.

Two rounds were run, and the flow settings changed between them as given
in section 3. A first lane run of e98a5b5 was stopped in detailed routing
(section 3).

============  ==========================================  ==========================
Round         Flow inputs                                 Levels
============  ==========================================  ==========================
1             e98a5b5 (combiner), 4efa82f (lane)          both
2             fb21517                                     both, the one reported
============  ==========================================  ==========================

The lane of 4efa82f was signed off in full except for the run record (the
``record`` check asks for ``runs/signoff.csv``, which did not exist yet),
and was then rebuilt with the settings of fb21517 so that one set of flow
scripts serves both partitions.

2 Results
=========

The sign-off figures of round 2 are given in the following table. Setup is
at SS and hold at FF. TNS is 0 wherever the slack is positive.

===============================  ===================  ===================
Figure                           ``cpe_lane``         ``cpe_combiner``
===============================  ===================  ===================
Verdict                          SIGNOFF PASS         SIGNOFF FAIL
Setup WNS, func / shift          +82.4 / +5,667 ps    +37.3 / +5,622 ps
Hold WNS, func / shift           +6.8 / +6.8 ps       +7.5 / +7.5 ps
Placed cells                     10,381               24,173
Utilization (target 54%, 52%)    54.8%                57.5%
SLVT share of standard cells     18.6%                5.1%
Wire length                      65.5 mm              141.9 mm
Router and DRC violations        0, 0                 0, 0
Static IR drop, worst rail       0.36%                0.89% (VSS)
Power, TT, bench workload        36.0 mW              37.7 mW
Clock latency, skew              199 ps, 20 ps        210 ps, 75 ps
Clock slew, worst                38.3 ps              63.4 ps
Port register skew               11.6 ps              14.8 ps
Scan chains, flops               2, 623 and 622       2, 1,687 and 1,687
===============================  ===================  ===================

The combiner misses three checks:

- ``ir``: 0.80% on VDD and 0.89% on VSS against 0.8%, at the leaf clock
  buffer ``clkbuf_leaf_55_clk_core_regs`` (10.1, 70.5 um), beside the
  westmost register file.
- ``clocks``: 3 of 3,374 clock pins at 63.4 ps of slew at TT against 60 ps,
  under the word gate of the fourth lane buffer.
- ``mutants``: 25 of 30 mutants caught (83.3% against 85%). The survivors
  are two credits stuck at 1, a bit of the tail-row test, a group-open
  update and one word gate stuck open.

The own usage check also fails on the combiner's utilization, 57.5% against
52% within 2 points. It was 51.3% when placed. The tree's hold repair added
4,072 buffers (about 7% of the area), because the clock-gated branches
arrive up to 50 ps ahead of the free ones.

3 Causes and fixes
==================

Round 1 found the following, and round 2 carries the fixes.

- The lane's stacked SRAMs abutted, and the upper one's ``rd_out[0]`` pin on
  M4 lies 48 nm above its edge. Detailed routing kept three M4 spacing
  violations there through 35 stubborn-tile iterations. The two SRAMs of a
  column now stand a row apart (4efa82f).
- The combiner had 65 pins up to 40 ps over the 320 ps slew limit (mostly the
  scan enable tree), egress_tready paths 12 ps short of setup, six clock pins
  at 75 ps of slew and 0.84% of VDD drop at a register file. Repair now keeps
  20% of slew and capacitance in hand and 20 ps of setup at global route, the
  tree clusters at most 12 sinks within 30 um, and M5 is three times as
  dense over the macros (fb21517). Round 2 cleared the slew and setup misses
  and moved the worst drop from the register file to a clock buffer.

The excerpt below is from round 1's combiner report::

    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 65 pins over; worst clone6672/A 0.3597 ns (at most 0.32)
    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.011967 ns (at least 0), egress_tready to u_egress.egress_tdata[17]$_DFFE_PP_/D
    FAIL  ir           1 of 2 items passed
            fail drop/VDD: 0.83629 % (at most 0.8), 5.85 mV at g_lane[0].u_buffer.u_buffer.u_ram

and this from round 2's::

    FAIL  clocks       8 of 10 items passed
            fail slew/func/TT: 63.379 ps (at most 60), g_lane[3].u_buffer.write_pointer[4]$_SDFFE_PP0P_/CLK; 3 of 3374 pins over
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 0.80357 % (at most 0.8), 5.62 mV at clkbuf_leaf_55_clk_core_regs (10.098, 70.47)
            fail drop/VSS: 0.88514 % (at most 0.8), 6.2 mV at clkbuf_leaf_55_clk_core_regs (10.098, 70.74)
    SIGNOFF PASS cpe_lane: 27 passed

4 Combiner trial
================

A trial of the combiner with the core's M5 straps at 2.7 um pitch in place
of 5.4 um, and the tree's clusters at 10 sinks within 20 um, was built in a
scratch folder from the flow of fb21517 with those two settings given on
make's command line, and judged by ``signoff run --only
ir,clocks,slack,electrical,drc``. Its static drop fell to 0.42% (2.9 mV),
within the 0.8% share, and slack, electrical checks and DRC passed
(setup +24.7 ps, hold +4.9 ps). The clock slew still failed at two pins,
67.8 ps at TT, so the smaller clusters do not cure it. These settings are
not committed yet.

5 What follows
==============

- Combiner: M5 at half the core pitch (section 4) for the drop; the clock
  pins over the slew limit lie under clock gates and need the gates' own
  branches looked at, since smaller clusters did not help; and a balance of
  the gated branches, as the top now does,
  which should also return most of the 4,072 hold buffers and bring the
  utilization back towards 52%.
- The mutation survivors need better tests. The design is not changed for
  them.
- The lane's hold slack at FF is +6.8 ps alone. Flat timing is to show
  whether that holds in each lane context.
