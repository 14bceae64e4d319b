..
   ===========================================================================
   top_first_pass.rst
   Run record of the top's first pass from placement to sign-off
   ===========================================================================

========================================
Run record: first full pass of the top
========================================

1 What was run
==============

The top was built by ``make finish-cpe_top`` (``flow/stage.sh``, six threads
a stage) against the routed partitions' views of ``partition_signoff.rst``,
each Liberty view written in an OpenROAD session of its own from the
routed database and its SPEF, with ``set_driving_cell`` turned off. The
flow inputs are those of commit 5ab7d1c. The sign-off ran as ``signoff run
signoff/cpe_top.toml -j 4 --out build/signoff/cpe_top --record``.

2 Clock tree
============

Four trials of the top's tree were judged after the tree's repair, with
placement parasitics. The table gives the worst slacks at the end of each.

=====  =============================================  ===========  ==========
Trial  Tree                                           Setup (ps)   Hold (ps)
=====  =============================================  ===========  ==========
1      stock, partitions balanced by their latency    -167.5       not run
2      1 with the queues' write stage (0343c03)       -24.6        -63.6
3      partitions off the tree, hung on the trunk     -126.9       -94.4
4      3 with each gate's branch delayed to the mean  -16.2        -65.2
=====  =============================================  ===========  ==========

In trial 1 the tree builder balanced the register tree against the
partitions' insertion delay of about 190 ps. The lane queues' entry gates
were clocked ahead of the parser flops that drove their enables, and the
enables missed setup by up to 167 ps, so each queue now registers its write
before the gates (0343c03). The tree is now built for the top's own sinks,
and each partition's clock pin is hung on the trunk net whose arrival plus
the partition's latency meets the mean of the top's flops. Each clock gate
then gets delay buffers until its branch meets the free flops. The hold
misses left come from the register tree's own spread, about 130 ps at FF
between leaves, on scan inputs between neighbouring flops of different
leaves. The hold repair of the first full run stopped at its default limit
of 20% of the instances (RSZ-0060) and now may add 60%.

3 Results so far
================

The results of the full runs are given in the following table. The
sign-off command has not run on the top, because no run reached the final
stage.

==================================  ==========================================
Figure                              Value
==================================  ==========================================
Standard cells after the tree       38,941 (SLVT 4.2%)
Utilization of the L-shaped core    77.5% (64.4% of its bounding box)
Hold buffers of the tree's repair   3,438
Setup WNS after the tree            -101.2 ps (ingress skid gate enable)
Hold WNS after the tree             -91.6 ps (scan inputs between leaves)
Global route overflow               36 gcells (6 at most on one), 566.8 mm
Channels                            9.98 to 10.56 um, 15 sides, no miss
Scan flush, top tree netlist        12 of 12 chains, 15,654 flops, PASS
==================================  ==========================================

The first full run stopped in the tree's repair at RSZ-0060 and the second
at GRT-0116. The third, allowed to end its global route with overflow,
repaired slew and capacitance with 1,347 buffers and then stopped in the
incremental route at GRT-0232 (congestion too high, with a hint to lower
the layer adjustment from 25% to 22%). The fourth skipped the repair after
global routing. Its global route again ended with overflow after 18 min 40 s
of iterations, and the flow's incremental route around the power recovery
step, which follows every global route and does not take the overflow
allowance, stopped at GRT-0116. The top therefore ends this pass at its
global route, without detailed routing, GDS or a sign-off run. Each global
route of the top takes about 20 minutes of single-threaded iterations. The scan flush ran on the netlist of
the top after its tree, linked with both partitions' final netlists, in
Verilator, since the top's final netlist did not exist yet.

The flat timing script (``flow/checks/run_flat_timing.sh``) ran on the
top's netlist after its tree, with placement-estimated parasitics for the
top (written by ``estimate_parasitics -placement -spef_file``) and the
partitions' final netlists and extracted SPEF, each copy read by path.
The top's figures are therefore estimates. The summary reads::

    func slow    setup  spef    0  104666    -101.2     -1709.2       74
    func fast    hold   spef    0  104666     -91.6     -6806.6      337
    shift slow   setup  spef    0  104666    5081.5         0.0        0
    shift fast   hold   spef    0  104666     -91.6     -6848.2      339

The worst paths that cross each partition's boundary, in each placed
context, are given in the following table (slack in ps, func mode, setup
at SS and hold at FF). Every one is met, so the misses are the top's own.

==============  ========  =========  =======  ========
Partition       Setup in  Setup out  Hold in  Hold out
==============  ========  =========  =======  ========
``u_lane0``     +130.9    +168.3     +100.9   +20.5
``u_lane1``     +311.5    +303.7     +17.3    +23.8
``u_lane2``     +212.2    +246.2     +23.7    +31.9
``u_lane3``     +94.3     +38.3      +20.9    +30.1
``u_combiner``  +39.8     +107.0     +7.1     +31.7
==============  ========  =========  =======  ========

In shift mode the boundary setup slacks are 5.2 to 5.8 ns and the hold
slacks those of func mode.

4 What follows
==============

- The channels must carry the top's cells and wires without overflow
  before the top can be routed. The remedies, in order, are to keep the
  top's cells (hold buffers and the queues' write stage among them) out of
  the row channel west of the combiner, to widen that channel to its 12 um
  limit, and to lower the hold buffer count by a better tree, as below.

- The ingress skid gate's enable, like the queue gates' before it, comes from
  a long path through the parser and misses setup once the tree is built. It
  needs a registered enable, which is an RTL change after the freeze, with
  this run as its reason.
- The register tree's spread of about 130 ps at FF needs a tree built along
  the channels (a trunk per channel, with the sinks of each channel on its
  own branch) rather than more hold buffers.
- Flat timing with the top's extracted SPEF, the clock arrival at the
  partition pins, the channel-cut check on the top's own global route, the
  IR split and the top's full sign-off run on the routed top once it
  exists. Of these only the flat timing has run, on the estimate above.
