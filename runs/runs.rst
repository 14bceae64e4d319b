..
   ===========================================================================
   runs.rst
   Table of the flow runs that decided something
   ===========================================================================

====================
Fellah-CPE Run Table
====================

Each run that decided something is listed in the following table, with its
record. WNS and TNS are setup at SS in functional mode, hold is at FF before
the clock tree (after it, with the tree's own hold repair, for the cts rows),
and utilization is the cells, taps and macros over the core.
From run 9 on, the figures of routed runs are the sign-off command's:
setup at SS and hold at FF in functional mode, with extracted parasitics.
Rows 25 to 27 are the top's run 7 and its trials 7b and 7c after the flow's
global route stage (the flow's own figures), and rows 28 and 29 run 7c.
Rows 30 to 37 are the top's runs 8 and 9 and their ECO rounds, which routed
signals on M8 against the requirements' layers and are trials only: the
global route rows give the flow's own figures, the finish and ECO rows
those of the sign-off command's slack, clocks and electrical checks, and
row 37 the full sign-off of round 9c. Rows 38 to 41 are trials of the top's
tree stage on run 10's placement (runs 12b and 13; row 40 gives the flow's
own figures), and rows 44 to 46 are run 14 with signals on M2 to M7.
Rows 47 to 49 are run 15 (row 49 from ``signoff run --only`` of the slack,
clocks, electrical and ir checks), rows 50 to 52 run 16's base run and
row 53 its ECO round, each with the full sign-off. Rows 54 to 56 are run
16's useful-skew rounds (``seventh_pass.rst`` 4): round 1 with the full
sign-off (not recorded), the first trial of round 2 that ran the repairs
(sign-off's timing on the round's own SPEF) and round 2 with the full
sign-off. Row 57 is round 2 again with a repeater into
``u_combiner/scan_in[1]`` (``eighth_pass.rst`` 5), the top's final, with
the full sign-off. Rows 58 to 60 are release 1.0, the clean checkout's
``make signoff`` (``release_1_0.rst``), whose databases equal those of
rows 42, 43 and 57. Rows 61 to 66 are the ninth pass
(``ninth_pass.rst``): the combiner's ECO round with the full sign-off, and
the top's run 17 on its views, whose rows give the flow's own figures
(row 62) or those of an OpenROAD session with sign-off's libraries and
the final's SPEF (func, SS and FF), not of the sign-off command; row 66 is
the last trial of run 17's second round. Run 17 did not close, and the
pass's flow commits were reverted (``ninth_pass.rst`` 4). Rows 67 and 68
are the tenth pass (``tenth_pass.rst``): the combiner's ECO round again
and the top's third ECO round on run 16's routed database, each with the
full sign-off; they are the finals on main. Rows 69 to 71 are release 1.1,
the clean checkout's ``make signoff`` (``release_1_1.rst``), whose
databases equal those of rows 42, 67 and 68. From row 72 on the rows are
release 1.2's functional ECO in the working build (``release_1_2.rst``):
the partitions' sign-off, and the top's tree stage at six queue entries
before and after the two fixes of section 7.2 (the stage's own figures
after its repair). Rows 77 to 82 are the top at six entries in the flow's
own figures: row 77 the routed base of section 7.3, rows 78 and 79 the
run on commit 99a05a2 (its global-route row gives the repair's end; the
stage's last incremental route did not end and the run was stopped), and
rows 80 to 82 the run on the committed flow, 5b4da55 (``release_1_2.rst``
7.3 to 7.5). Rows 83 to 85 are that run's
three ECO rounds (the flow's own figures), and row 86 a sign-off run of
round 3's final with every check but ``coverage``, ``mutants``, ``drc``,
``record``, ``rebuilt`` and ``faults`` (SIGNOFF FAIL: ``slack`` open,
``structure`` and ``levels`` failed). Rows 87 and 88 are the partitions'
sign-off again on the checkout at e0400d4 (their databases are section
7.1's). Rows 89 to 92 are the top's third ECO round with its new own step
(``release_1_2.rst`` 7.7, 7.8): row 89 the trial copy of b9e631e's round
(``signoff run --only`` of structure, slack, electrical and corners), row
90 the trial with the detour edit (the round's own routed figures; left
out), row 91 b9e631e's round in the checkout's build with the full
sign-off (SIGNOFF FAIL on ``record`` only, then two own checks failed),
and row 92 b3497b6's round with the full sign-off (SIGNOFF PASS) and
every own check passing; it is the working build's final. Row 93 is a
trial of b3497b6's round with the detour edit and the shift-mode step's
buffers at the partition pins (``signoff run --only`` of structure, slack,
electrical and corners); it was not taken. Rows 94 to 97 are the RTL
repairs of 33d5065 (``eleventh_pass.rst``), built on a new machine from an
empty build folder: rows 94 and 95 the partitions with the full sign-off,
row 96 the top's first global route in the flow's own figures (the run
was stopped in the repair after it), and row 97 the trial of the row
channel held to a fifth under the combiner. Rows 98 and 99 are that
trial's routed base and first ECO round, in the flow's own figures
(``6_finish.rpt``), and row 100 its second round, run ahead in a copy of
the build on the first round's database (same figures). Rows 101 to 106
are that run's third round (``eleventh_pass.rst`` 3.6, 3.7): rows 101 and
102 with the settings of c0c12bd and b25e81f in a copy of the build, row
103 with those of fd0996f in the checkout's build (each the round's own
routed figures), row 104 that final's sign-off run with ``--record``
(SIGNOFF PASS, three own checks missed), row 105 the round with 4af7745's
settings (the round's own routed figures) and row 106 its full sign-off.

===  ==========  ==============  ===========  =========  ======  ========  ========  =====  ===============  ==========================
Run  Commit      Level           Stage        WNS (ps)   TNS     Hold      Overflow  DRC    Utilization      Record
===  ==========  ==============  ===========  =========  ======  ========  ========  =====  ===============  ==========================
1    55be326     cpe_lane        synthesis    n/a        n/a     n/a       n/a       n/a    n/a              ``trial_synthesis.rst``
2    b149c8e     cpe_lane        placement    +118.9     0       -6.0      n/a       n/a    53.1%            ``placement.rst`` 3
3    b149c8e     cpe_combiner    placement    +30.9      0       -11.8     n/a       n/a    51.4%            ``placement.rst`` 2
4    166ec09     cpe_lane        placement    +113.1     0       -11.6     n/a       n/a    53.3%            ``placement.rst`` 2
5    dfbbfad     cpe_top         floorplan    failed     n/a     n/a       n/a       n/a    n/a              ``placement.rst`` 5
6    dfbbfad     cpe_top         placement    +1.5       0       -3.2      n/a       n/a    62.6%            ``placement.rst`` 5
7    f324a56     cpe_lane        cts          +48.2      0       -17.3     n/a       n/a    53.9%            ``cts_trial.rst``
8    f324a56     cpe_combiner    cts          -3.0       -6.1    -9.0      n/a       n/a    53.2%            ``cts_trial.rst``
9    e98a5b5     cpe_combiner    sign-off     -12.0      -239    met       0         n/a    n/a              ``partition_signoff.rst``
10   4efa82f     cpe_lane        sign-off     +68.2      0       +2.8      0         0      54.7%            ``partition_signoff.rst``
11   fb21517     cpe_lane        sign-off     +82.4      0       +6.8      0         0      54.8%            ``partition_signoff.rst``
12   fb21517     cpe_combiner    sign-off     +37.3      0       +7.5      0         0      57.5%            ``partition_signoff.rst``
13   0343c03     cpe_top         cts          -24.6      n/a     -63.6     n/a       n/a    n/a              ``top_first_pass.rst`` 2
14   ba8e105     cpe_top         cts          -16.2      n/a     -65.2     n/a       n/a    n/a              ``top_first_pass.rst`` 2
15   997a240     cpe_top         cts          -101.2     n/a     -91.6     n/a       n/a    77.5%            ``top_first_pass.rst`` 3
16   28f5442     cpe_top         global rte   n/a        n/a     n/a       36        n/a    n/a              ``top_first_pass.rst`` 3
17   14a8448     cpe_combiner    sign-off     +0.4       0       +8.6      0         0      57.5%            ``second_pass.rst`` 1.1
18   14a8448     cpe_lane        sign-off     +79.6      0       +1.6      0         0      54.8%            ``second_pass.rst`` 1.2
19   e76033d     cpe_lane        ECO          +80.3      0       +12.7     0         0      54.8%            ``second_pass.rst`` 1.2
20   30bcef3     cpe_top         global rte   -1,088.6   n/a     -694.6    0         n/a    n/a              ``second_pass.rst`` 2.2
21   e76033d     cpe_top         cts          -18.0      n/a     -12.8     0         n/a    n/a              ``second_pass.rst`` 2.2
22   e76033d     cpe_top         cts          -1.4       n/a     +12.8     0         n/a    n/a              ``second_pass.rst`` 2.3
23   efaa6dd     cpe_top         finish       -267.7     -47077  -91.1     0         0      77.9%            ``second_pass.rst`` 2.5
24   efaa6dd     cpe_top         sign-off     -267.7     -47050  -99.2     0         0      77.9%            ``second_pass.rst`` 2.6
25   c7a6b2f     cpe_top         global rte   -124.5     n/a     -512.4    0         n/a    n/a              ``third_pass.rst`` 3
26   c7a6b2f     cpe_top         global rte   -81.6      n/a     -508.2    0         n/a    n/a              ``third_pass.rst`` 3
27   f80d0f2     cpe_top         global rte   -106.4     n/a     -47.7     0         n/a    n/a              ``third_pass.rst`` 3
28   f80d0f2     cpe_top         finish       -378.4     -76636  -73.9     0         0      78.0%            ``third_pass.rst`` 4.2
29   4c1e8f1     cpe_top         sign-off     -378.4     -76560  -67.5     0         0      78.0%            ``third_pass.rst`` 4.3
30   e3a4dd4     cpe_top         global rte   +21.3      0       -14.2     0         n/a    n/a              ``fourth_pass.rst`` 2
31   e3a4dd4     cpe_top         finish       -49.2      -1293   -55.3     0         0      n/a              ``fourth_pass.rst`` 3
32   d9c3999     cpe_top         global rte   +20.4      0       +5.4      0         n/a    n/a              ``fourth_pass.rst`` 3
33   d9c3999     cpe_top         finish       -85.0      -101    met       0         0      n/a              ``fourth_pass.rst`` 3
34   2ea00a5     cpe_top         ECO          -5.4       -7      -25.6     0         0      n/a              ``fourth_pass.rst`` 4
35   d9c3999     cpe_top         ECO          -57.4      -57     -1.7      0         0      n/a              ``fourth_pass.rst`` 4
36   407b773     cpe_top         ECO          -31.3      -31     -0.7      0         0      n/a              ``fourth_pass.rst`` 4
37   407b773     cpe_top         sign-off     +16.0      0       -0.6      0         230    77.5%            ``fourth_pass.rst`` 5
38   d539266     cpe_top         cts          +5.0       n/a     +6.3      n/a       n/a    n/a              ``fifth_pass.rst`` 1
39   d539266     cpe_top         global rte   -30.3      -229    -2.3      0         n/a    n/a              ``fifth_pass.rst`` 2
40   d539266     cpe_top         finish       -100.2     -10928  -33.1     0         0      n/a              ``fifth_pass.rst`` 3
41   33104b3     cpe_top         cts          -24.6      n/a     -3.7      n/a       n/a    n/a              ``fifth_pass.rst`` 4
42   84c5699     cpe_lane        sign-off     +77.0      0       +12.8     0         0      54.8%            ``fifth_pass.rst`` 7.1
43   63601d8     cpe_combiner    sign-off     +18.4      0       +9.3      0         0      53.9%            ``fifth_pass.rst`` 7.3
44   63601d8     cpe_top         cts          -5.0       n/a     +12.8     n/a       n/a    n/a              ``fifth_pass.rst`` 9
45   63601d8     cpe_top         global rte   -216.9     -3024   -95.7     0         n/a    n/a              ``fifth_pass.rst`` 9
46   63601d8     cpe_top         sign-off     -122.3     -2672   -5.6      0         0      77.3%            ``fifth_pass.rst`` 9
47   d0a1f76     cpe_top         cts          -4.4       n/a     +11.7     n/a       n/a    n/a              ``sixth_pass.rst`` 3
48   d0a1f76     cpe_top         global rte   -9.9       -35     -41.6     0         n/a    n/a              ``sixth_pass.rst`` 3
49   d0a1f76     cpe_top         sign-off     -48.4      -4002   -39.1     0         n/a    n/a              ``sixth_pass.rst`` 3
50   e3921bf     cpe_top         cts          -6.9       n/a     +12.6     n/a       n/a    n/a              ``sixth_pass.rst`` 4
51   e3921bf     cpe_top         global rte   -98.4      -191    +2.7      0         n/a    n/a              ``sixth_pass.rst`` 4
52   e3921bf     cpe_top         sign-off     -98.8      -2843   +1.6      0         0      n/a              ``sixth_pass.rst`` 4
53   e3921bf     cpe_top         ECO          -128.4     -608    -7.0      0         0      77.2%            ``sixth_pass.rst`` 5
54   2e007f6     cpe_top         ECO 1        -10.5      -12     -0.9      0         0      77.2%            ``seventh_pass.rst`` 4.3
55   2e007f6     cpe_top         ECO 2 trial  -32.1      n/a     -0.8      0         n/a    n/a              ``seventh_pass.rst`` 4.2
56   64c59b5     cpe_top         ECO 2        +10.6      0       +3.8      0         0      77.2%            ``seventh_pass.rst`` 4.4
57   17a175f     cpe_top         ECO 2        +13.3      0       +3.8      0         0      77.2%            ``eighth_pass.rst`` 5
58   af4bdb9     cpe_lane        release      +77.0      0       +12.8     0         0      54.8%            ``release_1_0.rst`` 3
59   af4bdb9     cpe_combiner    release      +18.4      0       +9.3      0         0      53.9%            ``release_1_0.rst`` 3
60   af4bdb9     cpe_top         release      +13.3      0       +3.8      0         0      77.2%            ``release_1_0.rst`` 3
61   a5a1ce3     cpe_combiner    ECO          +23.8      0       +7.1      0         0      53.9%            ``ninth_pass.rst`` 1.4
62   bb64fc8     cpe_top         global rte   -143.2     n/a     +11.5     0         n/a    n/a              ``ninth_pass.rst`` 3.1
63   bb64fc8     cpe_top         finish       -221.8     n/a     n/a       0         n/a    n/a              ``ninth_pass.rst`` 3.1
64   bb64fc8     cpe_top         ECO 1        -73.1      -346    n/a       0         n/a    n/a              ``ninth_pass.rst`` 3.3
65   bb64fc8     cpe_top         ECO 2        -51.4      -201    n/a       0         n/a    n/a              ``ninth_pass.rst`` 3.3
66   6885b54     cpe_top         ECO 2        -17.8      -36     +9.3      0         n/a    n/a              ``ninth_pass.rst`` 3.4
67   62a1ea7     cpe_combiner    ECO          +23.8      0       +7.1      0         0      53.9%            ``tenth_pass.rst`` 3
68   257e411     cpe_top         ECO 3        +13.3      0       +4.2      0         0      77.2%            ``tenth_pass.rst`` 3
69   b5e37f1     cpe_lane        release      +77.0      0       +12.8     0         0      54.8%            ``release_1_1.rst`` 3
70   b5e37f1     cpe_combiner    release      +23.8      0       +7.1      0         0      53.9%            ``release_1_1.rst`` 3
71   b5e37f1     cpe_top         release      +13.3      0       +4.2      0         0      77.2%            ``release_1_1.rst`` 3
72   03f192a     cpe_lane        sign-off     +62.8      0       +13.5     0         0      54.9%            ``release_1_2.rst`` 7.1
73   03f192a     cpe_combiner    sign-off     +23.8      0       +7.1      0         0      53.9%            ``release_1_2.rst`` 7.1
74   71d615d     cpe_top         cts          -239.2     n/a     -15.2     n/a       n/a    n/a              ``release_1_2.rst`` 7.2
75   45dd14c     cpe_top         cts          -71.7      n/a     -19.8     n/a       n/a    n/a              ``release_1_2.rst`` 7.2
76   7a12b17     cpe_top         cts          -17.6      n/a     +1.4      n/a       n/a    n/a              ``release_1_2.rst`` 7.2
77   7a12b17     cpe_top         finish       -186.7     -9367   -2.8      0         0      n/a              ``release_1_2.rst`` 7.3
78   99a05a2     cpe_top         cts          -11.6      n/a     +4.0      n/a       n/a    n/a              ``release_1_2.rst`` 7.5
79   99a05a2     cpe_top         global rte   -147.7     n/a     -4.2      0         n/a    n/a              ``release_1_2.rst`` 7.5
80   5b4da55     cpe_top         cts          -12.5      n/a     +3.5      n/a       n/a    n/a              ``release_1_2.rst`` 7.5
81   5b4da55     cpe_top         global rte   -42.2      n/a     +2.9      0         n/a    n/a              ``release_1_2.rst`` 7.5
82   5b4da55     cpe_top         finish       -87.2      -8559   -6.3      0         0      n/a              ``release_1_2.rst`` 7.5
83   5b4da55     cpe_top         ECO 1        -11.9      -69     -16.7     0         n/a    n/a              ``release_1_2.rst`` 7.5
84   5b4da55     cpe_top         ECO 2        +0.4       0       -10.1     0         n/a    n/a              ``release_1_2.rst`` 7.5
85   5b4da55     cpe_top         ECO 3        +0.4       0       -10.6     0         n/a    n/a              ``release_1_2.rst`` 7.5
86   5b4da55     cpe_top         sign-off     -8.9       -16     +2.0      0         n/a    n/a              ``release_1_2.rst`` 7.5
87   e0400d4     cpe_lane        sign-off     +62.8      0       +13.5     0         0      54.9%            ``release_1_2.rst`` 7.8
88   e0400d4     cpe_combiner    sign-off     +23.8      0       +7.1      0         0      53.9%            ``release_1_2.rst`` 7.8
89   b9e631e     cpe_top         ECO 3        +5.6       0       +3.7      0         n/a    n/a              ``release_1_2.rst`` 7.7
90   b9e631e     cpe_top         ECO 3 trial  -473.5     n/a     -4.7      0         n/a    n/a              ``release_1_2.rst`` 7.7
91   b9e631e     cpe_top         sign-off     +5.6       0       +3.7      0         0      79.7%            ``release_1_2.rst`` 7.7
92   b3497b6     cpe_top         sign-off     +5.6       0       +3.7      0         0      79.7%            ``release_1_2.rst`` 7.8
93   b3497b6     cpe_top         ECO 3 trial  +6.3       0       +3.0      0         n/a    n/a              ``release_1_2.rst`` 7.7
94   95c90d4     cpe_lane        sign-off     +62.8      0       +13.5     0         0      54.9%            ``eleventh_pass.rst`` 3.1
95   95c90d4     cpe_combiner    sign-off     +32.8      0       +7.6      0         0      53.5%            ``eleventh_pass.rst`` 3.2
96   95c90d4     cpe_top         global rte   n/a        n/a     n/a       70        n/a    n/a              ``eleventh_pass.rst`` 3.3
97   e9649d9     cpe_top         global rte   n/a        n/a     n/a       0         n/a    n/a              ``eleventh_pass.rst`` 3.4
98   e9649d9     cpe_top         finish       -96.5      -300    +0.9      0         0      66.0%            ``eleventh_pass.rst`` 3.5
99   e9649d9     cpe_top         ECO 1        -143.9     -279    -2.4      0         0      n/a              ``eleventh_pass.rst`` 3.5
100  0d90fee     cpe_top         ECO 2 copy   -40.6      -135    +3.0      0         0      n/a              ``eleventh_pass.rst`` 3.5
101  c0c12bd     cpe_top         ECO 3 copy   -11.6      -12     -0.4      0         0      n/a              ``eleventh_pass.rst`` 3.6
102  b25e81f     cpe_top         ECO 3 copy   +9.9       0       +4.9      0         0      n/a              ``eleventh_pass.rst`` 3.6
103  fd0996f     cpe_top         ECO 3        +9.6       0       +5.0      0         0      n/a              ``eleventh_pass.rst`` 3.6
104  fd0996f     cpe_top         sign-off     +9.6       0       +6.5      0         0      79.6%            ``eleventh_pass.rst`` 3.6
105  4af7745     cpe_top         ECO 3 copy   +9.2       0       +5.0      0         0      n/a              ``eleventh_pass.rst`` 3.7
106  4af7745     cpe_top         sign-off     +9.2       0       +6.5      0         0      79.6%            ``eleventh_pass.rst`` 3.7
===  ==========  ==============  ===========  =========  ======  ========  ========  =====  ===============  ==========================
