..
   ===========================================================================
   release_1_0.rst
   Release record: Fellah-CPE 1.0
   ===========================================================================

==============================
Fellah-CPE Release 1.0 Record
==============================

Release 1.0 of the block is commit af4bdb9, built from a clean checkout
by ``make signoff`` and checked by ``signoff run --release`` on every
level. This record names the run, the verdict of each level, the
hand-off views and what stays open.

1 The run
=========

- A clone of the repository into an empty folder, with no ``build``
  folder, at 390a361, the then newest commit. ``make -j3 signoff`` built
  both partitions side by side, then the top, each stage at six threads
  (``flow/stage.sh``, ``flow/eco.sh``).
- While the top's clock tree stage ran, the clone moved to 17a175f (the
  repeater into ``u_combiner/scan_in[1]`` in the top's second ECO round),
  and while its first ECO round ran, to af4bdb9 (records and documents
  only). The files that those commits change are read by the top's ECO
  rounds alone (``flow/cpe_top/eco_pre_repair.tcl``,
  ``flow/cpe_top/eco2_args``), and neither round had started when they
  changed; every later file is a record or a document. The build is
  therefore the one that a clean checkout of af4bdb9 gives.
- The sign-off's lock check compared the limits in ``signoff/`` with the
  locked copy on every level (PASS).

2 Same databases as the records
===============================

Every level's databases from the clean build were compared, by SHA-256,
with those of the working build that the records of the fifth, seventh and
eighth passes were read from (the GDS files record by record, with the
date fields of their BGNLIB and BGNSTR records left out):

===============================================  ===========================
File                                             Clean build against records
===============================================  ===========================
``cpe_lane`` final database and netlist (ECO     equal
round)
``cpe_combiner`` final database and netlist      equal
GDS of every level                               equal but for the dates of
                                                 the library and structure
                                                 records
``cpe_lane`` and ``cpe_combiner`` views:         equal
abstract LEF, Liberty at SS, TT and FF
``cpe_top`` synthesis netlist, floorplan and     equal
placed databases
``cpe_top`` routed and finished databases        equal
(``5_route.odb``, ``6_final.odb``)
``cpe_top`` ECO rounds 1 and 2, database and     equal
netlist
``cpe_top`` SPEF, variant base                   equal but for the
                                                 ``*DATE`` line
===============================================  ===========================

The layout picture of the eighth pass's record
(``runs/img/cpe_top_run16r2b.png``) is therefore that of the release's
top. The flow repeats exactly at six threads, and the top's run 16 of
the records is what a clean build of this commit gives. The stage keys of
the top's finish stage and its ECO rounds differ between the two builds,
because that stage hashes the partitions' GDS files, which carry the date
they were written; a clean build rebuilds every stage in any case.

3 Verdicts
==========

``make signoff`` ran ``signoff run`` in full on each level (``-j 6``), then
``make own-checks``. ``signoff run --release`` ran on each level in a
folder of its own (``--out``), the lane's and the combiner's beside the
top's flow, the top's once its second ECO round was written. The lane's and the
combiner's ``--release`` runs ran while the clone stood at 390a361; the
commits after it change none of the files that they read but the top's
rows of ``runs/signoff.csv``.

==============  ====================  ====================  ===============
Level           ``signoff run``       ``--release``         Record check
==============  ====================  ====================  ===============
cpe_lane        SIGNOFF PASS, 29      SIGNOFF PASS, 29      18 of 18
                checks                checks                figures
cpe_combiner    SIGNOFF PASS, 29      SIGNOFF PASS, 29      18 of 18
                checks                checks                figures
cpe_top         SIGNOFF PASS, 30      SIGNOFF PASS, 30      19 of 19
                checks                checks                figures
==============  ====================  ====================  ===============

Every figure of the top's ``--release`` run and of ``make signoff``'s run
equals the one that ``runs/signoff.csv`` and the eighth pass's record give
(the working build's recording run of the same databases), but the RTL
simulation's run time. The main figures of the release:

==================================  =========================================
Figure                              Release 1.0
==================================  =========================================
cpe_lane                            setup +77.0 ps (SS), hold +12.8 ps (FF);
                                    IR drop 0.44%; utilization 54.8%; power
                                    35.6 mW; DRC 0
cpe_combiner                        setup +18.4 ps (SS), hold +9.3 ps (FF);
                                    IR drop 0.33%; utilization 53.9%; power
                                    35.9 mW; DRC 0
cpe_top, setup                      +13.3 ps at SS (TNS 0), +131.5 ps at TT
cpe_top, hold                       +3.8 ps at FF in func and shift, +16.6 ps
                                    at TT, +29.3 ps at SS
cpe_top, clocks                     port skew 19.4 / 24.8 / 27.7 ps at SS /
                                    TT / FF (limit 47.2 ps); clock slew 36.6
                                    ps at TT (60 ps); latency 507.8 ps at SS
cpe_top, electrical                 worst slew 252.3 ps at SS (320 ps)
cpe_top, IR drop                    VDD 1.678%, VSS 1.951% (2.2%)
cpe_top, DRC and routing            0 and 0; no signal above M7
cpe_top, power                      192.7 mW (TT, bench workload)
cpe_top, cells                      30,555 placed, utilization 77.2% of the
                                    core, SLVT 7.5%
==================================  =========================================

4 Own checks
============

``make own-checks``, the last step of ``make signoff``, on the clean
build. ``make signoff`` ended with ``make signoff: failed: own-checks``
(exit status 2 from make), for the two misses below; every sign-off run
before it passed.

=====================================  ======================================
Check                                  Result
=====================================  ======================================
Utilization and SLVT share             pass; lane 54.8% (SLVT 18.6%),
                                       combiner 53.9% (SLVT 6.1%), top 77.2%
                                       of the core (SLVT 7.5%)
Rail reach                             pass; lane 4.81 um, combiner 2.68 um,
                                       top 5.08 um (limit 15 um)
Scan flush, final netlists             pass on every level; top 12 of 12
                                       chains, 15,654 flops
Channels                               pass
Channel cuts (global route)            pass; no overflow on 10 cuts
Credit loop                            pass; round trip 5 cycles (limit 8)
Flat timing, both levels               MISS: func setup at SS -4.9 ps (3
                                       endpoints, TNS -6.1 ps),
                                       ``egress_tready`` into the combiner's
                                       egress skid registers; hold +5.9 ps
Partition clock pins                   MISS: spread 49.5 ps at SS, 41.0 ps at
                                       FF (limit 30 ps)
IR split                               pass; every rail within 3.0%
=====================================  ======================================

5 Hand-off views
================

``make handoff`` in the same clone, at af4bdb9 with a clean tree, ran its
negative tests (the block LEF's, the boundary check's, the interface slack
script's on a report with a missing section, the pin order's), the pin
order check (``doc/pins`` equal to the final layouts) and
``flow/handoff/handoff.sh``: 33 files in ``build/handoff``, named in its
``MANIFEST.txt`` with their sizes, SHA-256 and what made each. The
manifest names commit af4bdb9 and each level's final database with its
stage keys: the lane's ECO round (``eco``), the combiner's base run and
the top's rounds ``eco`` and ``eco2``.

========================  =====================================================
Level                     Views
========================  =====================================================
cpe_lane, cpe_combiner    GDS, final netlist, SPEF at SS, TT and FF (extracted
                          from the final database), SDC of func and shift,
                          abstract LEF and Liberty at SS, TT and FF (from
                          ``flow/write_views.sh``, one corner a session)
cpe_top                   GDS, final netlist, SPEF at SS, TT and FF, SDC of
                          func and shift, the block's abstract LEF (bounding
                          box, obstructions clipped to the L) and its Liberty
                          at SS, TT and FF, one corner a session
========================  =====================================================

The hand-off folder is built output and is not committed.

6 Open items
============

``signoff/pending`` is empty: no sign-off item is open on any level. Two
own checks miss, and the release stands with them named:

- Flat timing across both levels: ``func`` setup at SS misses by 4.9 ps
  on 3 endpoints, ``egress_tready`` into the combiner's egress skid
  registers (Run record: flat timing into the combiner, and the clean
  rebuild, section 3). Its mend is in the combiner.
- Partition clock pins: spread 49.5 ps at SS and 41.0 ps at FF against
  the own limit of 30 ps (same record, section 4).

Noticed in this run, not changed:

- ``make signoff`` runs its three sign-offs one after another and the
  ``--release`` runs are separate commands; the release took about three
  hours and a quarter on this machine, with the partitions side by side.
- The top's finish key hashes the partitions' GDS, whose date records
  change at every write, so rewriting a partition's GDS with the same
  content reruns the top's finish stage and its ECO rounds.
- The checks that the ``--release`` runs read as not applicable, with the
  command's reasons: ``frozen`` (the configuration freezes nothing),
  ``rebuilt`` (no view is listed to be rebuilt), ``antenna`` (the kit has
  no antenna rules), ``faults`` (the project lists no fault of its own)
  on every level, and ``levels`` on the partitions (no hardened block
  below them).
