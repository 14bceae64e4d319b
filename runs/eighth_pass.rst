..
   ===========================================================================
   eighth_pass.rst
   Run record: flat timing into the combiner, and the clean rebuild
   ===========================================================================

=====================================================================
Run record: flat timing into the combiner, and the clean rebuild
=====================================================================

The top's final of the seventh pass (run 16 after its second ECO round,
flow of 64c59b5) signed off, but two own checks missed: flat timing across
both levels (func setup at SS, -41.1 ps from ``scan_in[9]`` into the
combiner, -4.6 ps from ``egress_tready``) and the spread of the
partitions' clock pins. This pass reads those misses back to their causes,
changes the top's second ECO round at the first of them, and rebuilds every
level from a clean checkout for release 1.0 (Fellah-CPE Release 1.0
Record). The partitions are those of the fifth pass (lane 84c5699,
combiner 63601d8), unchanged.

1 The sign-off command's corrected notes
========================================

The sign-off command, now at version 1.6d, says in its notes on closing
that a partition's timing views must be written one corner to a session,
since with several corners loaded the fast view takes the slow corner's
clock-to-output and hides hold misses at the top, and that a view must be
written from constraints without ``set_driving_cell``. ``flow/write_views.sh``
was read against both: it writes each Liberty view in an OpenROAD session
of its own with one corner's libraries, and reads the level's constraints
with ``set_driving_cell`` made a no-op. Nothing was changed. The notes also
ask for every 'tool:' pending row to be tried again; ``signoff/pending``
holds none.

2 Flat setup from scan_in[9] into u_combiner
============================================

2.1 Cause
---------

Flat timing (``flow/checks/run_flat_timing.sh``, both netlists with every
copy's SPEF) on the seventh pass's final, func mode at SS, worst path:

::

    377.4  935.5 v input external delay
     38.9  974.3 v scan_in[9] (in)
     70.8 1045.1 v input321/Y (BUFx4_ASAP7_75t_L)          58.5 fF
                   u_combiner/scan_in[1] (cpe_combiner)
    304.9 1350.0 v u_combiner/hold3885/Y (BUFx2_ASAP7_75t_R)
    ...
          1466.5   data arrival time       1425.4 required    -41.1 slack

The net from the port's input buffer to the combiner's pin (``net320``)
runs from ``input321`` at (20.5, 108.8) um in the west channel along the
row channel to the pin at (137.9, 144.5) um on the combiner's west edge:
152.8 um between driver and pin, 6.95 kOhm and 57.5 fF in the final SPEF.
The 304.9 ps on the combiner's first cell is that wire with the slew it
leaves at the pin. The combiner's view gives ``scan_in[1]`` a scalar setup
arc (-50.7 ps rise, -42.2 ps fall, ``cpe_combiner_slow.lib``), so the
ECO round's own timing and sign-off, which both time the partition by its
view, read the path as met (+67.4 ps at the pin in the round's timing).

2.2 Change
----------

``flow/cpe_top/eco_pre_repair.tcl`` takes a list of partition pins,
``ECO_REPEATER_PINS``, and puts a BUFx4 halfway between each pin and its
driver, which the round's legalization moves to the nearest free row
(FLW 765 to 767). ``flow/cpe_top/eco2_args`` names
``u_combiner/scan_in[1]``. The second round keeps its other steps as they
were. A trial of the same step as a third round (``eco3``, on round 2's final)
gave the same flat timing (-4.9 ps, the path below at +127.5 ps) and, in
OpenROAD with the sign-off's libraries, views and constraints, setup above
+10 ps at SS and hold +3.8 ps at FF; its full sign-off was stopped
unfinished. A third round would have changed ``flow/eco.sh``, which the
lane's ECO round reads too, so the step went into round 2 instead.

2.3 Result
----------

Round 2 ran again on round 1's database (``flow/eco.sh cpe_top``, six
threads, round 1 current): the useful skew again put 3 clock buffers on 2
sinks and the port hold step swapped the same two buffers on
``egress_tready`` to RVT; the repeater (``eco_repeater12636``) moved 6.1 um
in legalization, and the detailed route ended with 0 violations. Its
figures (the round's log): FLW 766, setup at the pin 67.4 to 166.5 ps in
the round's own timing.

Flat timing on the new final, the same path:

::

     62.6 1037.2 v input321/Y (BUFx4_ASAP7_75t_L)
     79.5 1116.7 v eco_repeater12636/Y (BUFx4_ASAP7_75t_L)
     71.6 1188.3 v u_combiner/hold3885/Y (BUFx2_ASAP7_75t_R)
          1297.9   data arrival time       1425.4 required    +127.5 slack

=============================  ==================  ==================
Flat timing, slack in ps       Round 2 as it was   Round 2, repeater
=============================  ==================  ==================
func SS setup, WNS             -41.1               -4.9
func SS setup, TNS             -46.3               -6.1
func SS setup, failing ends    4                   3
scan_in[9] into u_combiner     -41.1               +127.5
func FF hold, WNS              +5.9                +5.9
shift SS setup, WNS            +4,973.8            +4,973.5
shift FF hold, WNS             +5.9                +5.9
=============================  ==================  ==================

The three ends left are ``egress_tready`` into the combiner's egress skid
registers (-4.9, -0.7 and -0.4 ps; the seventh pass read -4.6, -0.4 and
-0.1 ps): section 3.

3 egress_tready: setup and hold through one pin
================================================

Flat timing on the new final (func, setup at SS, hold at FF):

- Setup, -4.9 ps, into ``u_combiner/u_egress.skid_data[173]``: 470 ps of
  input delay, 76.5 ps at the top with the port (``hold9049`` BUFx2 SLVT, ``input3``
  BUFx3 RVT, ``hold9050`` BUFx6f RVT), then inside the combiner an OR4x2
  (86.9 ps) and a BUFx24 that drives 136 loads, to 174 skid registers.
- Hold, +5.9 ps, into ``u_combiner/u_egress.skid_valid``: the same three
  cells at the top (31.6 ps at FF, port included), then four cells inside the combiner.

Both paths share every cell at the top and the partition pin, so no change
at the top moves one without the other. The sum of the two slacks is 1.0
ps; sign-off's hold figure at that pin, from the combiner's view, is 2.1 ps
below the flat one (+3.8 ps), so no delay at the top meets both in flat
timing and sign-off together. Of the window, about 50 ps at SS goes to
the 5% derate on the clock paths below their common point (the launch
reference at 558.1 ps late, the capture at 514.5 ps early). The cause
stands inside the combiner: its budget for ``egress_tready`` leaves a short
path to ``skid_valid`` and a long one to the skid data. Mending it needs a
combiner rerun (hold delay on the ``skid_valid`` path, a faster enable
tree for the skid data), new views and the top timed again. It was not
done in this pass.

A what-if on the combiner's final (OpenROAD, SS libraries, its own SPEF
and func constraints, nothing written back) read its worst setup, the same
``egress_tready`` path into ``skid_data[173]``, at +18.4 ps, and at
+25.3 ps, now into ``u_egress.egress_tdata[181]``, with the OR4x2
(``_25302_``) swapped to its SLVT flavour: at least 6.9 ps more on the
skid data paths, enough for the flat miss of 4.9 ps, and nothing taken
from the hold path, which does not pass that gate. A swap
of flavour needs no new routing. It changes the combiner's views,
though, and the top's synthesis reads them, so the top is rebuilt after
it: about three and a half hours with the sign-offs, more than this
session had left.

4 The partitions' clock pins
============================

``flow/checks/run_clock_ports.sh`` on the final reads (late arrival at the
pin, and the midpoint of the view's clock tree path):

=============  ==========  ==========  ==========  ==========
Pin            SS pin      SS tree     FF pin      FF tree
=============  ==========  ==========  ==========  ==========
u_lane0        353.1       183.5       196.8       121.0
u_lane1        353.6       183.5       196.9       121.0
u_lane2        347.4       183.5       213.2       121.0
u_lane3        351.4       183.5       231.4       121.0
u_combiner     396.8       154.4       237.8       95.7
=============  ==========  ==========  ==========  ==========

Registers in step across the partitions need the combiner's pin 29.1 ps
after the lanes' at SS and 25.3 ps at FF, from the views alone; the
check's limit is 30 ps on the pins themselves, which leaves under 1 ps at
SS for the top's own spread. At SS the combiner's pin stands 43.2 to 49.4
ps after the lanes' (its registers about 12 to 17 ps after theirs); at FF
u_lane3's pin stands 34.6 ps after u_lane0's, where at SS it stands 1.7
ps before it. From the clock port to the pin, u_lane3's path has 9 cells
(one BUFx2 delay cell) on nets whose pin boxes add up to 329 um, and
u_lane0's 12 cells (eight BUFx2) on 144 um (half-perimeters of each net's
pins in ``6_final.odb``, not routed lengths): wire and delay cells scale
differently between the corners. No change was made. The
check misses as before (49.5 ps at SS, 41.0 ps at FF). Meeting it needs
the combiner's own insertion delay raised toward the lane's, at the
combiner's root, so that the pins can be driven together, and paths of like
make-up from the spine to every pin.

5 Sign-off of the new final
===========================

The full sign-off of the new final with ``--record`` (``signoff run
signoff/cpe_top.toml -j 6 --record``, flow of 17a175f) gave **SIGNOFF
PASS**: 29 checks passed, none open, ``signoff/pending`` empty. The
figures in ``runs/signoff.csv`` are this run's. Against the seventh pass's
final (same base run, round 2 without the repeater):

=====================  ==========================  ==========================
Check                  Round 2 as it was           Round 2, repeater
=====================  ==========================  ==========================
setup, func, SS        +10.6 ps, into              +13.3 ps, into
                       ``g_path[1].u_port.``       ``g_path[1].u_port.``
                       ``out_data[52]``            ``skid_data[44]``
setup, func, TT        +132.3 ps                   +131.5 ps
hold, func and shift,  +3.8 ps, ``egress_tready``  +3.8 ps, ``egress_tready``
FF
hold, TT / SS          +17.3 / +29.3 ps            +16.6 / +29.3 ps
port skew, SS/TT/FF    19.4 / 24.8 / 27.7 ps       19.4 / 24.8 / 27.7 ps
clock slew, TT         36.6 ps                     36.6 ps
worst slew, SS         252.3 ps                    252.3 ps
IR drop, VDD / VSS     1.678% / 1.951%             1.678% / 1.951%
DRC, routing           0, 0                        0, 0
power                  192.7 mW                    192.7 mW
cells placed           30,554                      30,555
wire length            395,069 um                  394,898 um
=====================  ==========================  ==========================

Both worst setup paths start at ``g_path[1].u_conv.entry_part[1]``. The
gain at SS comes with the rerouted nets of the round; why the path into
``out_data[52]`` moved was not traced.

6 Own checks on the new final
=============================

``make own-checks`` on the new final, and ``flow/checks/ir_split.py``
again once the sign-off report was written:

=====================================  ======================================
Check                                  Result
=====================================  ======================================
Utilization and SLVT share             pass; top 77.2% of the core, SLVT
                                       7.5% of 30,555 cells; lane 54.8%,
                                       SLVT 18.6%; combiner 53.9%, SLVT 6.1%
Rail reach                             pass; top 5.08 um (VDD), lane 4.81
                                       um (VDD), combiner 2.68 um (VSS)
Scan flush, final netlists             pass; 12 of 12 chains, 15,654 flops
Channels                               pass; 9.98 to 10.56 um
Channel cuts (global route)            pass; no overflow on 10 cuts
Credit loop                            pass; round trip 5 cycles (limit 8)
Flat timing, both levels               MISS: func setup at SS -4.9 ps
                                       (3 endpoints, TNS -6.1 ps), all
                                       ``egress_tready`` into the
                                       combiner's egress skid registers;
                                       hold +5.9 ps at FF in func and shift
Partition clock pins                   MISS: spread 49.5 ps at SS, 41.0 ps
                                       at FF (limit 30 ps)
IR split                               pass; VDD 2.12%, VSS 2.36% (3.0%)
=====================================  ======================================

7 What was not done, and what is next
=====================================

- Flat setup from ``egress_tready`` into the combiner (-4.9 ps) stays: the
  fix is in the combiner (section 3). The next step is an ECO round on the
  combiner's final that swaps the OR4x2 on its ``egress_tready`` enable
  path to SLVT (+6.9 ps or more in the combiner's own timing), then its
  views, the top rebuilt on them and every level signed off again.
- The partitions' clock pins miss as before (section 4).
- ``flow_top.sdc`` still covers shift-mode hold from ``rst_reg_n`` only.
- The cause of DRT-1231 on ``u_records.out_data[54]/D`` (seventh pass) was
  not found; this pass's route did not stop on it.
