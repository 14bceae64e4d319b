..
   ===========================================================================
   specification.rst
   Fellah-CPE block specification and plan
   ===========================================================================

=================================
Fellah-CPE Block Specification
=================================

1 Design
========

Fellah-CPE evaluates predicates on dictionary-coded Parquet column chunks for a
storage-networking DPU, which carries two engines, one per storage port pair.
What is seen at the block's ports is given in the Fellah-CPE Interface
Specification. This document gives the structure behind it: the levels, the
partition ports, the pipelines, the memories, the floorplan and the clocking.

The design has three levels. Their names are used unchanged for the modules,
the sign-off configurations, the design files and the build folders, as
listed in the following table.

================  ==================================  ==============  ==============================
Level             Instances                           Placed cells    SRAMs
================  ==================================  ==============  ==============================
``cpe_lane``      4 (``u_lane0`` to ``u_lane3``)      10,387 each     6 x ``fakeram_256x64`` each
``cpe_combiner``  1 (``u_combiner``)                  21,540          4 x ``fakeregfile_128x64``
``cpe_top``       1                                   30,586 own      none
================  ==================================  ==============  ==============================

The lane parameter ``CODES_PER_CYCLE`` sets the codes looked up per cycle and
the number of bitmap copies in a lane. It is held in the package ``cpe_pkg``,
because a hardened block is instantiated without parameter overrides. Trial
synthesis gave about 9,500 lane cells at every accepted value from 3 to 6,
well below the plan's 21,000, so the value nearest the plan, 6, is used. The
block therefore holds 24 ``fakeram_256x64`` and four ``fakeregfile_128x64``,
and a lane decodes six codes a cycle on bit-packed data.

The placed cells of the table are the standard cells of each level's routed
database, hold buffers included and tap, end-cap and fill cells left out.
The plan estimated about 115,000 placed cells and 20 SRAMs for the block, at
21,000 cells a lane and four SRAMs a lane. With the parameter at the upper end
of its range, the block places 93,674 standard cells over every copy (108,515
with its 14,841 tap and end-cap cells) and 28 SRAMs, so the estimate is
corrected to these figures. Each lane stays near half of its planned 21,000
cells at every value of the parameter, as trial synthesis showed, and the
extra bitmap copies of the upper value are SRAMs rather than cells. The
design is neither padded nor cut to meet the estimate.

2 Top level
===========

The top holds the ingress register, the parser, one queue of six 256-bit
beats for each lane, four width converters, the lane port slices, the
station on ``u_lane3``'s lane port, the link and credit stations, the register
port crossing, the core-domain register file, the reset synchronizers and the
scan ports.

The parser takes one ingress beat a cycle. It reads and takes a chunk's
header beat in one cycle and checks it in the next, in which it also takes
the first payload beat, so a chunk of ``P`` payload beats takes ``P + 1``
cycles. It writes a 64-bit lane header into the queue of the lane that the
chunk names, and writes the payload beats after it through a one-beat
payload stage, a cycle after it takes each. A beat taken before its header
is written waits in the stage, and a lane with a staged beat takes no fill
or header before it, so that every queue receives its entries in order. It
writes fill headers (zero pages) into lane queues where the interface
specification asks for zero fill, one a cycle. It sends group records to the combiner. Each lane's width converter
reads its queue and sends the lane header and the payload to the lane over
the 64-bit lane port.

Each queue entry is written through its own clock gate. Because the gates
are clocked ahead of the flops, a write is first registered in a one-beat
write stage at the queue's input and reaches its entry in the next cycle.
A beat therefore becomes readable two cycles after the parser writes it. A
staged write counts as a used entry, so the queue holds its full depth.
Each queue keeps a write stage of its own, although the parser gives every
lane the same upper 192 bits, so that placement keeps each queue between
the parser and its lane's port slice. The queue's head is read through a
registered one-hot select for each entry and 64-bit part, set from the next
read pointer and the width converter's next part, so that a select line
drives 64 entry bits rather than an entry's 263.

2.1 Lane queue depth
--------------------

The queue depth follows from the ingress contract of the Interface
Specification, section 7.2. A lane absorbs a turn of ``P`` payload beats,
which takes ``E = P + 1`` entries with its header, while ``E`` is at most
``C = D + 3``: the queue's ``D`` entries, the parser's payload stage and
about two entries in the lane port's register slices and the decoder's
window. The contract's 8 payload beats therefore need ``D = 6``. The four
queues of six entries held 6,864 flops with the release 1.1 parser, and
placement gave them 1,014 um2 more cell area than four queues of four
entries. With each queue's write stage kept apart and the head select
registered by entry and part, they hold 7,536 flops (576 in the three
write stages that synthesis had merged, 96 in the selects). The depths
placed with the release 1.1 parser are given in the following table, with the longest turn
that keeps the rates at widths 1, 4 and 10 in the sweep of the release 1.2
RTL at that depth (Release 1.2 Record, sections 3 and 5).

=====  ==============  ==================  ==============================
Depth  Longest turn    Flops, four queues  Cell area beyond four entries
=====  ==============  ==================  ==============================
4      5 beats         4,736               0 um2
6      8 beats         6,864               1,014 um2
8      11 beats        8,992               2,032 um2
=====  ==============  ==================  ==============================

3 Partition ports
=================

3.1 Lane port
-------------

The lane port runs from the top to each lane. A beat is transferred on a
``clk_core`` edge where ``in_valid`` and ``in_ready`` are both 1. Every hop of
it (the top's slice, the station and the lane's input register) is a register
slice with a two-entry skid buffer whose ``in_ready`` comes straight from a
flop.

==================  =====  ========================================================
Port                Dir    Function
==================  =====  ========================================================
``in_data[63:0]``   in     lane header or payload bytes
``in_valid``        in     beat valid
``in_ready``        out    beat accepted, from a flop
``in_header``       in     the beat is a lane header
``in_last``         in     last payload beat of a chunk
``in_bytes[2:0]``   in     valid payload bytes minus one, from byte 0
==================  =====  ========================================================

A chunk for a lane is one header beat followed by its payload beats, the last
with ``in_last``. A header with ``in_last`` set has no payload. Every payload
beat but the last carries 8 bytes, and ``in_bytes`` counts only on the beat
with ``in_last``. A zero page has width 0 and at most 4,096 rows, so a longer
fill is sent as several zero pages. The lane header
is given in the following table.

=========  ============  ===============================================================
Bits       Field         Meaning
=========  ============  ===============================================================
[1:0]      kind          0 page, 1 bitmap load, 2 zero page (no payload)
[2]        last          the page ends at its group's last row
[7:4]      width         code width of a page, 1 to 10
[20:8]     row_count     rows of a page or zero page, 1 to 4,096
[63:32]    row_base      first row of a page or zero page
[23:8]     mask          predicate mask of a bitmap load (overlaps row_count)
[24]       invert        invert flag of a bitmap load
=========  ============  ===============================================================

A bitmap load carries 256 payload beats of 8 bytes, and beat ``a`` is written
to address ``a`` of every bitmap copy. A page or a zero page gives exactly its
row count of rows. After a page with ``last``, the lane's next word starts at
the next page's row_base. Otherwise the next page continues the current word.

3.2 Selection link
------------------

Each lane sends 64-row selection words to the combiner under credit. A word is
sent in a cycle with ``sel_valid`` 1, and only while the lane holds a credit.
The lane starts with 128 credits after reset. The combiner returns one credit
with a one-cycle ``sel_credit`` pulse for each word that it reads from the
lane's buffer.

===================  =====  ==============================================================
Port                 Dir    Function
===================  =====  ==============================================================
``sel_valid``        out    word valid
``sel_last``         out    last word of the lane's part of a group
``sel_word[63:0]``   out    selection bits, bit ``b`` for row ``sel_row + b``
``sel_row[31:0]``    out    row of bit 0
``sel_error``        out    with ``sel_last``: a page of the group had a decoding error
``sel_credit``       in     one credit returned
===================  =====  ==============================================================

The combiner has these ports once for each lane, packed as buses indexed by
lane (``sel_word[64*i+63:64*i]`` for lane ``i``).

The credit loop holds these register stages: lane output, forward station,
combiner input, buffer write, credit register, return station, lane credit
input and credit counter. That is 8 cycles, within the limit of 8.

3.3 Group records
-----------------

The parser sends two records for each group to the combiner over a valid and
ready port: an open record when the group chunk passes its checks, and a
close record when the group closes.

=====================  =====  =========================================================
Port                   Dir    Function
=====================  =====  =========================================================
``grp_valid``          in     record valid
``grp_ready``          out    record accepted
``grp_close``          in     0 open record, 1 close record
``grp_row[31:0]``      in     open: row_base
``grp_count[31:0]``    in     open: row_count
``grp_lanes[3:0]``     in     open: enabled lanes
``grp_mode``           in     open: 0 bitmap, 1 row ID
``grp_flags[3:0]``     in     close: rejected, filled, no_bitmap, length (bits 0 to 3)
=====================  =====  =========================================================

The combiner writes the descriptor when it starts a group's words, and the
trailer after the group's last word and its close record.

3.4 Other partition ports
-------------------------

Every partition has ``clk_core``, ``rst_core_n`` (synchronized in the top and
registered once inside), ``scan_en``, ``test_mode``, ``scan_in[1:0]`` and
``scan_out[1:0]``. Events leave partitions as one-cycle pulses on ``stat_*``:
``stat_decode_error`` from a lane, and ``stat_packet_done`` and
``stat_lane_error`` from the combiner. The combiner drives the ``egress_*``
ports of the top directly.

4 Lane pipeline
===============

The lane pipeline is given in the following table.

=======  ==============================================================================
Stage    Work
=======  ==============================================================================
L0       input register with a two-entry skid buffer, ``in_ready`` from a flop
L1       128-bit window and bit offset. A run header is decoded at the offset, and
         the offset advances by the consumed bits: 8 x (header bytes + value bytes)
         for a header, and min(CODES_PER_CYCLE, codes left in the run) x width in
         a bit-packed run. This add and the header length select form the lane's
         one-cycle loop. The page's rows are counted here, so the next page starts
         in the cycle after the final item
L2       code extraction from the aligned bits, with the row position
L3       SRAM address registers, one copy for each code. A repeated run uses copy 0
L4       SRAM read, captured in the next cycle. The 16-bit slice chosen by
         ``code[1:0]`` is masked, reduced and optionally inverted
L5       word builder. Selection bits, or a run's fill of up to 64 rows, land in a
         128-bit staging register at the row offset. A run of more than 64 rows
         takes a cycle for each 64-row word
L6       link output register and credit counter
=======  ==============================================================================

5 Combiner pipeline
===================

=======  ==============================================================================
Stage    Work
=======  ==============================================================================
C0       link input registers. Inside a group each word must follow the one before
         by 64 rows, and a break sets the lane's error flag of the group
C1       buffer write, one ``fakeregfile_128x64`` for each lane
C2       when every enabled lane has a word at its head and C3 is certain to take
         the read data in the next cycle, all heads are read and their credits
         returned. C3 is certain of room when C3 and the two prefix-count stages
         will not all hold a word in the next cycle, or, in bitmap mode, when the
         egress skid entry is empty, so that the word leaving them retires. A
         bitmap group is then read at one word a cycle
C3       heads captured and ANDed. A disabled lane counts as all ones
C4       bitmap packing (four words a beat) or row-ID compaction (eight IDs a beat,
         by a two-stage prefix count)
C5       egress register with a two-entry skid buffer
=======  ==============================================================================

6 Memories
==========

The SRAMs are the kit's fakeram macros, each behind a wrapper, as listed in the
following table.

======================  ========================  =============  =====  =================================
Use                     Macro                     Size (um)      Count  Timing
======================  ========================  =============  =====  =================================
Lane bitmap copies      ``fakeram_256x64``        16.72 x 42.0   24     clock to output 218 ps
Combiner lane buffers   ``fakeregfile_128x64``    8.36 x 33.6    4      read and write clocks on clk_core
======================  ========================  =============  =====  =================================

The kit's behavioural model of ``fakeram_256x64`` ORs each write into the
memory, and that of ``fakeregfile_128x64`` has a single port, so the project
keeps its own models of both, with plain overwrite, for every simulation.
Read data is valid only in the cycle after a read.

7 Clocks, resets and modes
==========================

============  ==================  ============  =====================================
Clock         Functional period   Shift period  Contents
============  ==================  ============  =====================================
``clk_core``  0.9434 ns           10 ns         parser, lanes, combiner, registers
``clk_reg``   5.0 ns              10 ns         register port crossing only
============  ==================  ============  =====================================

The clocks are asynchronous to each other. Setup is closed at SS (0.63 V,
100 C) and hold at FF, with extracted parasitics, 5% OCV derates and an
uncertainty of 28 ps for setup and 8 ps for hold in every mode.

Each reset is synchronized on both edges by a two-stage synchronizer
(``cpe_reset_sync``), which ``test_mode`` bypasses. Its output clears the
port flops (``ingress_tready``, the egress valid and ``reg_ack``) one cycle
before a further register stage resets the rest of the domain, so that no
port accepts a transfer while the logic behind it is in reset. All flops use
a synchronous reset, because no ASAP7 scan flop has an asynchronous one.

Clock gates (``cpe_clock_gate``) are ICG cells whose enable is ORed with the
domain's reset, and whose test enable is ``scan_en`` or ``test_mode``.

Modes are ``func`` (``scan_en`` and ``test_mode`` 0) and ``shift`` (both 1,
both clocks at 100 MHz).

Scan is inserted by the flow. Every flop becomes an ``SDFH`` scan flop and
stands on exactly one chain, and chain ``k`` runs from ``scan_in[k]`` to
``scan_out[k]``. Chains are stitched by location, so their lengths and their
polarity (``SDFH`` has only an inverted output, so each stage may invert)
are properties of the netlist and are traced from it by the scan flush
check. The chains are given in the following table.

=======  ===============================  ==============================
Chain    Runs through                     Clock
=======  ===============================  ==============================
0, 1     ``u_lane0``, two chains          ``clk_core``
2, 3     ``u_lane1``                      ``clk_core``
4, 5     ``u_lane2``                      ``clk_core``
6, 7     ``u_lane3``                      ``clk_core``
8, 9     ``u_combiner``                   ``clk_core``
10       the top's own core-domain flops  ``clk_core``
11       the top's register-port flops    ``clk_reg``
=======  ===============================  ==============================

No chain crosses from one clock to the other, and no chain ends on the first
stage of a synchronizer.

The top's chains 10 and 11 run through the top's cell regions (top
floorplan, section 10) one after another, along each channel in turn, each
region in a serpentine over 2.7 um bands across it. A link longer than
25 um gets a buffer beside its driving flop, so that the flop's functional
net does not carry the link's wire. Up to run 7c the chains ran in one
serpentine over the whole die, and 74 links crossed a partition with up to
101 um of wire on a functional net. In shift mode both clocks run in phase, and the
functional inputs and resets have no effect on the shifted data.

8 Register crossing
===================

The register port (``u_reg_port``) runs on ``clk_reg`` and the register
file behind ``u_reg_core`` on ``clk_core``. An access crosses by a
four-phase handshake, idle at 0, on the signals given in the following
table.

======================================  =========  ====================================================
Signal                                  Toward     Crossing
======================================  =========  ====================================================
``req``                                 core       two-stage synchronizer without reset
``req_write``, ``req_addr``,            core       held from the access's start while ``req`` is 1
``req_wdata``
``ack``                                 port       two-stage synchronizer without reset
``ack_rdata``, ``ack_error``,           port       held while ``ack`` is 1
``ack_irq``
``irq_level``                           port       two-stage synchronizer, reset by the port's reset
core-in-reset flag                      port       ``rst_core_n`` on both edges to ``clk_reg``
======================================  =========  ====================================================

The core performs an access when it sees the request high in its idle
state, and raises the acknowledge two cycles later. The port ends the
access and drops the request when it sees the acknowledge, and the core
drops the acknowledge when it sees the request fall. While the flag shows
the core in reset, the port ends every access with ``reg_error`` 1.

Two waits guard the handshake across a reset of one side. After a core
reset the core waits until it has seen the request low before it takes
one (the replay guard), so a request held from before the reset is never
performed a second time. After a port reset a new access raises its
request only once the acknowledge of an abandoned access reads low, so it
never completes on the old reply.

Neither wait is reached by a reset of its allowed length. A core reset of
at least 4 ``clk_reg`` cycles outlasts the three ``clk_reg`` edges in which
the port sees the flag and drops the request and the two ``clk_core``
cycles in which the core reads it low, and a port reset of 4 cycles holds
a new access back until the core has dropped the acknowledge of the
abandoned one. The top's coverage in the sign-off of round 9c (commit
407b773) shows the port's wait never taken and the replay guard taken
once, at power-on before any reset, from the bench's random initial state.
