..
   ===========================================================================
   interface.rst
   Fellah-CPE ports, packets, registers and resets
   ===========================================================================

====================================
Fellah-CPE Interface Specification
====================================

1 Overview
==========

Fellah-CPE takes dictionary-coded column chunks on a 256-bit AXI4-Stream
ingress, evaluates a per-column predicate on every row, combines up to four
columns by AND and returns the result for each row group on a 256-bit
AXI4-Stream egress, either as bitmaps or as packed 32-bit row IDs. A register
port on its own clock gives global control, interrupts, counters and
identification. Every per-query setting travels in-band with the data.

This document gives what is seen at the ports of ``cpe_top``. Bit numbers are
little-endian throughout. Byte ``i`` of a beat is ``tdata[8i+7:8i]``, and a
field written ``[hi:lo]`` is taken from ``tdata``.

2 Ports
=======

The signal ports of ``cpe_top`` are listed in the following table.

============================  =====  ========  ==========================================
Port                          Dir    Clock     Function
============================  =====  ========  ==========================================
``clk_core``                  in               core clock, 1.06 GHz
``rst_core_n``                in     async     core reset, active low
``ingress_tdata[255:0]``      in     clk_core  ingress data
``ingress_tkeep[31:0]``       in     clk_core  ingress byte enables
``ingress_tlast``             in     clk_core  last beat of a chunk
``ingress_tvalid``            in     clk_core  ingress beat valid
``ingress_tready``            out    clk_core  ingress beat accepted
``egress_tdata[255:0]``       out    clk_core  egress data
``egress_tkeep[31:0]``        out    clk_core  egress byte enables
``egress_tlast``              out    clk_core  last beat of a packet
``egress_tvalid``             out    clk_core  egress beat valid
``egress_tready``             in     clk_core  egress beat accepted
``clk_reg``                   in               register port clock, 200 MHz
``rst_reg_n``                 in     async     register port reset, active low
``reg_req``                   in     clk_reg   access request
``reg_write``                 in     clk_reg   1 for a write, 0 for a read
``reg_addr[9:0]``             in     clk_reg   register word address
``reg_wdata[31:0]``           in     clk_reg   write data
``reg_ack``                   out    clk_reg   access complete, one cycle
``reg_rdata[31:0]``           out    clk_reg   read data, valid with ``reg_ack``
``reg_error``                 out    clk_reg   access failed, valid with ``reg_ack``
``reg_irq``                   out    clk_reg   interrupt level
``scan_en``                   in               scan shift enable
``test_mode``                 in               test mode, bypasses reset synchronizers
``scan_in[11:0]``             in               scan chain inputs
``scan_out[11:0]``            out              scan chain outputs
============================  =====  ========  ==========================================

``clk_core`` may run at any frequency from 500 MHz to 1.06 GHz and ``clk_reg``
at any frequency up to 200 MHz, at any phase to each other.

In functional mode ``scan_en`` and ``test_mode`` are 0. A beat is transferred
on a rising ``clk_core`` edge at which both ``tvalid`` and ``tready`` are 1.
The ingress source may withdraw nothing once offered, and ``tkeep`` must be
all ones on every beat but the last of a chunk, whose valid bytes start at
byte 0 and are contiguous.

3 Ingress chunks
================

3.1 Header beat
---------------

Every chunk is one ingress packet. Its first beat is the header, whose fields
are given in the following table. Bits that no field names are ignored and
should be 0. The ``tkeep`` of a header beat is ignored.

=========  =============  =========================================================
Bits       Field          Meaning
=========  =============  =========================================================
[31:0]     sync           ``0xC3A5_5A3C``
[35:32]    kind           1 group, 2 bitmap, 3 page, 4 end of group
[39:36]    lane           lane of a bitmap or page chunk, 0 to 3
=========  =============  =========================================================

The group chunk opens a row group. It is a single beat.

=========  =============  =========================================================
Bits       Field          Meaning
=========  =============  =========================================================
[95:64]    row_base       first row of the group
[127:96]   row_count      rows in the group, at least 1
[131:128]  lanes          enabled lanes, bit ``i`` for lane ``i``, not zero
[132]      mode           0 bitmap, 1 row ID
=========  =============  =========================================================

The bitmap chunk loads the qualifying bitmap of one lane. Its header holds
the predicate mask and the invert flag, and it carries exactly 64 payload
beats with all bytes valid (2,048 bytes). Payload bytes ``2c`` and ``2c+1``
hold the 16 predicate bits of code ``c`` as a little-endian 16-bit value.

=========  =============  =========================================================
Bits       Field          Meaning
=========  =============  =========================================================
[79:64]    mask           predicate mask
[80]       invert         invert the lookup result
=========  =============  =========================================================

The page chunk carries one column page for one lane.

=========  =============  =========================================================
Bits       Field          Meaning
=========  =============  =========================================================
[67:64]    width          code width in bits, 1 to 10
[95:80]    row_count      rows in the page, 1 to 4,096
[127:96]   row_base       first row of the page
[159:128]  payload_bytes  payload length in bytes
=========  =============  =========================================================

The end chunk closes the open row group. It is a single beat with no other
field.

3.2 Page payload
----------------

The payload starts after the header beat and is the RLE/bit-packed hybrid
encoding of the page's dictionary codes. It is a sequence of runs, each
starting with a ULEB128 run header of one to three bytes.

- An even header ``2n`` is a repeated run of ``n`` rows. The value follows in
  ``ceil(width/8)`` bytes, little-endian, and its bits above ``width`` are
  ignored.
- An odd header ``2g+1`` is a bit-packed run of ``g`` groups of eight codes.
  The codes follow in ``g * width`` bytes, packed from the least significant
  bit of the first byte, code ``i`` in bits ``[i*width+width-1 : i*width]`` of
  the run's bit stream.

Runs are decoded in order until the page's row count is reached. Codes beyond
the row count (the padding of the last group, or the tail of a long run) are
ignored, and bytes left after the row count is reached are discarded. A run
of zero rows or groups is legal and produces no rows.

A code ``c`` (zero-extended to 10 bits) selects its row when
``((P[c] & mask) != 0) XOR invert``, where ``P[c]`` is the code's 16-bit entry
in the lane's bitmap.

A page decoding error is one of these:

- the payload ends (``tlast``) before the row count is reached, an empty
  payload included,
- a run header is longer than three bytes.

A bit-packed code counts as given only when all its bits are in the payload,
and a repeated run only when its whole value is. The value bytes follow a
repeated run of zero rows too.

The page then still produces exactly its row count of rows. Every row that
the payload did not give is 0, and the rest of the payload is discarded.

3.3 Header checks
-----------------

The parser checks every header before it acts on it. A chunk that fails any
check is rejected. A rejected chunk is discarded up to its ``tlast``, never
reaches a lane, increments ``REJECT_COUNT``, sets ``IRQ_STATUS.rejected`` and
writes ``LAST_REJECT``. If a group is open, its trailer gets the ``rejected``
flag. Where several checks fail, the lowest reason code is recorded.

======  ===================  ==============================================================
Code    Check                Fails when
======  ===================  ==============================================================
1       sync                 sync field is not ``0xC3A5_5A3C``
2       kind                 kind is not 1 to 4
3       single beat          a group or end header does not carry ``tlast``
4       lane                 a bitmap or page names a lane above 3
5       group fields         group row_count is 0, lanes is 0, or row_base + row_count > 2^32
6       no group             a page or end chunk arrives with no open group
7       lane disabled        a page names a lane that the open group does not enable
8       width                page width is 0 or above 10
9       page rows            page row_count is 0 or above 4,096
10      row order            page row_base is below the lane's next row, or its last row
                             lies beyond the group's last row
11      bitmap length        a bitmap payload is not exactly 64 full beats
======  ===================  ==============================================================

Code 11 is found at the chunk's end, after its beats have reached the lane.
Ingress accepts one beat a cycle, so a chunk of any length is always drained.

Every chunk that is not discarded while hunting (section 6.1) counts exactly
once, in ``CHUNK_COUNT`` or in ``REJECT_COUNT``. A bitmap chunk is counted at
its end. A page for a lane without a valid bitmap counts as passed. A register
read that starts after the ingress has accepted the third beat after a
chunk's last beat shows that chunk in the counters, ``LAST_REJECT``,
``BITMAP_VALID`` and ``IRQ_STATUS.rejected``.

3.4 Bitmap validity
-------------------

Each lane has a bitmap-valid bit, readable in ``BITMAP_VALID``. It is cleared
by reset, when a bitmap load for the lane starts, and when a bitmap chunk for
the lane is rejected. A chunk rejected with code 1 or 2, and a bitmap chunk
rejected with code 4, clear all four bits, because the lane that they were
meant for is not known. Code 11 clears the chunk's own lane. The bit is set only after a bitmap chunk with exactly 64 full
beats ends. A page for a lane whose bit is clear passes its checks but is not
decoded. Its rows are 0, its payload is discarded, and its group's trailer
gets the ``no_bitmap`` flag.

3.5 Row groups, page order and zero fill
----------------------------------------

Between a group chunk and the group's close, each enabled lane has a next row,
which starts at the group's row_base. A page that passes its checks moves its
lane's next row to its last row plus one. The group closes when every enabled
lane's next row passes the group's last row, at an end chunk, or at the next
group chunk that passes its checks. At an end or group chunk every enabled
lane that has not reached the group's end is zero-filled up to it.

The parser zero-fills, so that every enabled lane gives every row of its
group in order.

- A page whose row_base lies above its lane's next row first fills the gap.
- The page rule holds each page within 4,096 rows of the least advanced
  enabled lane. With ``E = row_base + row_count``, a page for which
  ``E - N > 4096``, where ``N`` is the smallest next row of the enabled lanes,
  first fills every enabled lane whose next row is below ``E - 4096`` up to
  row ``E - 4096``.

A zero-filled row is 0 in the result, and the group's trailer gets the
``filled`` flag. A rejected page is therefore lost only for its own rows, and
a lane that sends nothing for a group returns zeros for the group.

Filling takes the parser one cycle for each zero page of up to 4,096 rows,
with the lanes filled side by side. A lane works through its fill at one
64-row word a cycle at most, and fewer in row-ID mode, and a fill longer than
its queue holds (about 40,000 rows) holds the ingress until the lane is
within that many rows of the fill's end.

The source must send each group's pages in row order for each lane. Pages for
different lanes may be interleaved in any order that keeps the page rule.
Section 7.2 gives the page lengths at which four lanes keep their full rate.

The payload length of a page is checked against ``payload_bytes``, also for
a page that is not decoded. A mismatch gives the trailer the ``length`` flag
and does not reject the page. The flags of the page that closes a group go
into that group's trailer.

Because a group closes by itself once every enabled lane has reached its end,
an end chunk sent after that finds no open group and is rejected with code 6.
A source sends an end chunk only for a group that it ends early.

4 Egress packets
================

4.1 Packet format
-----------------

Each row group leaves as one egress packet: a descriptor beat, the data beats
and a trailer beat, which carries ``tlast``. The descriptor and trailer have
all bytes valid. Bits not named are 0.

Descriptor beat:

=========  =============  =========================================================
Bits       Field          Meaning
=========  =============  =========================================================
[31:0]     sync           ``0x3CA5_5AC3``
[47:32]    sequence       packet number since the core reset, from 0, wrapping
[51:48]    kind           1
[55:52]    lanes          enabled lanes of the group
[56]       mode           0 bitmap, 1 row ID
[95:64]    row_base       the group's row_base
[127:96]   row_count      the group's row_count
=========  =============  =========================================================

Trailer beat:

=========  =============  =========================================================
Bits       Field          Meaning
=========  =============  =========================================================
[31:0]     sync           ``0x3CA5_5AC3``
[47:32]    sequence       same as the descriptor's
[51:48]    kind           2
[55:52]    lane_error     lane ``i`` had a page decoding error (section 3.2)
[56]       rejected       a chunk was rejected while the group was open
[57]       filled         rows of the group were zero-filled
[58]       no_bitmap      a page was not decoded because its lane had no valid bitmap
[59]       length         a page's payload length differed from payload_bytes
[95:64]    result_count   selected rows in the group
=========  =============  =========================================================

Row ``r`` of the group is selected when it is selected in every enabled lane.
Word ``k`` of the group covers rows ``row_base + 64k`` to ``row_base + 64k + 63``,
bit ``b`` for row ``row_base + 64k + b``. Bits for rows beyond the row count are 0.

In bitmap mode data beat ``j`` carries words ``4j`` to ``4j+3``, word ``4j+i``
in bits ``[64i+63:64i]``. There are ``ceil(row_count/64)`` words. The last data
beat has ``tkeep`` set for its valid words only (8 bytes a word).

In row-ID mode each data beat carries eight row IDs in ascending order, ID
``i`` in bits ``[32i+31:32i]``. A row ID is the row's absolute number. The last
data beat has ``tkeep`` set for its valid IDs only (4 bytes an ID). A group
with no selected row has no data beat.

4.2 Abort marker
----------------

After every core reset, the first beat that egress offers is the abort marker,
with ``tlast`` 1, ``tkeep`` all zero and ``tdata`` 0. This combination is
reserved for it. A packet cut by the core reset ends without its trailer, and
the DMA drops any open packet at the marker.

5 Registers
===========

5.1 Register port
-----------------

An access starts in a ``clk_reg`` cycle in which ``reg_req`` is 1 and no access
is in progress. The requester holds ``reg_req``, ``reg_write``, ``reg_addr``
and ``reg_wdata`` until the cycle in which ``reg_ack`` is 1, which ends the
access. ``reg_ack`` is 1 for exactly one cycle for each access, and
``reg_rdata`` and ``reg_error`` are valid in that cycle. ``reg_rdata`` is 0
for a write or a failed access. If ``reg_req`` is 1 in the cycle after
``reg_ack``, a new access starts with the values then present.

The register file lives in the ``clk_core`` domain, and each access crosses by
a four-phase handshake, so an access takes at most eight ``clk_reg`` cycles at
1.06 GHz and 200 MHz, and at most ten at any clocks that section 2 allows.
Accesses are performed in order, one at a time.

``reg_irq`` is 1 when ``IRQ_STATUS & IRQ_ENABLE`` is not zero. It follows the
core within ten ``clk_reg`` cycles, and in the cycle of ``reg_ack`` it shows
the level after the access. So after a write that clears the last pending
bit, ``reg_irq`` is 0 in the cycle of ``reg_ack``.

5.2 Register map
----------------

The registers are given in the following table. ``reg_addr`` is a word
address. Bits that no field names read 0, and writes to them are ignored. An
access to an address not listed, and a write to a read-only register, ends
with ``reg_error`` 1 and changes nothing.

=======  ================  ======  ============  ==================================================
Addr     Name              Access  Reset         Contents
=======  ================  ======  ============  ==================================================
0x000    ``ID``            RO      0x4350_4501   identification
0x001    ``CONTROL``       RW      0x0000_0001   [0] ingress_enable, [1] clear_counters (reads 0)
0x002    ``IRQ_STATUS``    RW1C    0             [0] rejected, [1] lane_error, [2] packet_done
0x003    ``IRQ_ENABLE``    RW      0             [2:0] enables for ``IRQ_STATUS``
0x004    ``CHUNK_COUNT``   RO      0             chunks that passed their checks
0x005    ``REJECT_COUNT``  RO      0             chunks rejected
0x006    ``PACKET_COUNT``  RO      0             egress packets completed
0x007    ``BITMAP_VALID``  RO      0             [3:0] bitmap-valid bit of each lane
0x008    ``LAST_REJECT``   RO      0             [3:0] reason code of the last rejected chunk
=======  ================  ======  ============  ==================================================

``IRQ_STATUS.rejected`` is set when a chunk is rejected, ``lane_error`` when a
trailer with a non-zero ``lane_error`` field is sent, and ``packet_done`` when
any trailer is sent. Counters are 32 bits and wrap.

With ``ingress_enable`` 0, ``ingress_tready`` is 0 and the engine finishes the
work it holds. Writing 1 to ``clear_counters`` sets the three counters to 0.

5.3 Requests that meet
----------------------

- An event that sets an ``IRQ_STATUS`` bit in the same cycle as a write of 1
  to that bit leaves the bit set.
- A counter event in the same cycle as ``clear_counters`` is not counted.
- A bitmap load that ends in the same cycle as a read of ``BITMAP_VALID``
  reads the value before that cycle.
- A bitmap chunk for a lane and pages for that lane are handled in ingress
  order, so a page sent after a bitmap chunk is looked up in that bitmap.

6 Resets
========

6.1 Core reset
--------------

``rst_core_n`` resets the parser, lanes, combiner and registers. It is
synchronized on both edges to ``clk_core`` and to ``clk_reg``. Its minimum
length is 16 ``clk_core`` cycles and 4 ``clk_reg`` cycles.

- ``ingress_tready`` and ``egress_tvalid`` are 0 after the third rising
  ``clk_core`` edge that follows the fall of ``rst_core_n``, and stay 0 until
  the third edge after it rises. No beat is transferred at an edge in
  between.
- The state of every chunk, row group and packet is lost. After the reset the
  parser takes a beat as a header only when it carries the sync field and
  passes the header checks of section 3.3, and otherwise discards beats up to
  the next ``tlast``. A beat discarded so changes no counter, flag or
  bitmap-valid bit. Hunting ends at the first header that passes checks 1
  to 10. Bitmap-valid bits are 0, and the first egress beat is the abort
  marker.
- Registers return to their reset values. An access in progress, or one that
  starts while the core is in reset, ends with ``reg_error`` 1, and is not
  performed after the reset, from the third rising ``clk_reg`` edge after
  ``rst_core_n`` falls until at most the third after it rises. An access is
  never performed twice.

6.2 Register port reset
-----------------------

``rst_reg_n`` resets the register port logic in the ``clk_reg`` domain only.
It is synchronized on both edges to ``clk_reg``, and its minimum length is 4
``clk_reg`` cycles. ``reg_ack`` is 0 from the third rising ``clk_reg`` edge
after ``rst_reg_n`` falls until the reset is released, so no access completes
in between. An access in progress is abandoned and may or may not have been
performed. Core traffic and registers are not affected. An access may start
in the first cycle after the reset is released.

``clk_reg`` may stop at any time without effect on the core. An access in
progress completes once ``clk_reg`` runs again, and ``reg_irq`` keeps its
level meanwhile. ``rst_reg_n`` takes effect only while ``clk_reg`` runs. The
4 ``clk_reg`` cycles of a core reset (section 6.1) must be running cycles,
because an access in progress during a core reset that the register port
does not see never ends until ``rst_reg_n`` abandons it.

6.3 Both resets
---------------

Both resets may be asserted in any order and overlap. The outcome is the sum
of the two above.

7 Throughput
============

7.1 Lane rates
--------------

A lane decodes ``CODES_PER_CYCLE`` codes a cycle (six as delivered) on
bit-packed data and one run header a cycle on repeated runs of up to 64 rows.
A page boundary costs the lane one cycle, whether one lane is enabled or four,
and the header of a bit-packed run costs one more. A page of ``R`` repeated
runs therefore takes ``R + 1`` lane cycles. The figures of sections 7.2 and
7.3 are for six codes a cycle.

7.2 Ingress contract
--------------------

With four lanes enabled the lanes share the ingress, which carries one beat a
cycle. The parser takes a page chunk that passes its checks, with ``P``
payload beats, in ``P + 1`` cycles, unless it fills rows, closes its group or
finds its lane's queue full. The times of other chunks are not part of the
contract. A bitmap chunk, for example, takes about four cycles a payload
beat, because the lane port carries 64 bits a cycle. A turn is the page that
one lane's column sends before the next lane's page, with the pages of the
enabled lanes sent in rotation. Four lanes keep at least 0.95 run headers and
3.9 codes a cycle a lane when every turn keeps the limits in the following
table.

====================================  =========  ==============================
Turn                                  Payload    Reason
                                      beats
====================================  =========  ==============================
Any page, longest                     8          the lane's queue
Repeated runs at widths 1 to 8        2 or more  the page boundary (21 runs)
Repeated runs at widths 9 and 10      3 or more  the page boundary (24 runs)
Bit-packed codes at widths 8 to 10    2 or more  the ingress's 256 bits a cycle
====================================  =========  ==============================

A page of 4,096 rows of 64-row runs takes 6 payload beats at widths 1 to 8
and 8 at widths 9 and 10, so every such page keeps the upper limit. The
lower limits follow from arithmetic. A page of ``R`` runs reads ``R / (R + 1)``
run headers a cycle, which is 0.95 from 19 runs. A turn of ``P`` beats of
``w``-bit codes carries at most ``8 floor((32 P - 1) / w)`` codes, in whole
groups after a one-byte run header, in the ``4 (P + 1)`` cycles of a round of
four turns. At one beat this is 24 codes, or 3.0 codes a cycle a lane, at
widths 8 to 10, and at two beats it is at least 4.0.

The rates at the ends of the contract are given in the following table, from
the steady rates of the four-lane sweep at widths 1, 4 and 10 (Release 1.2
Record, section 3). Widths between those were not swept. The figures are
the steady rates, in bitmap mode, of pages in rotation that fill their
payload beats with 64-row runs or with one bit-packed run. Only 0.95 and 3.9
are limits.

===================  ======  =========  =========  =========
Kind                 Width   Shortest   Longest    Rate at both ends
===================  ======  =========  =========  =========
Run headers          1, 4    2          6          0.9545, 0.9846
Run headers          10      3          8          0.9600, 0.9846
Codes                1       1          8          5.64, 5.96
Codes                4       1          8          4.67, 5.86
Codes                10      2          8          4.00, 4.55
===================  ======  =========  =========  =========

7.3 Rate past the contract
--------------------------

A turn of ``E = P + 1`` queue entries (its header and its payload beats) that
is longer than the ``C`` entries a lane can absorb holds the ingress until
the lane has worked through all but ``C`` of them, and the lanes behind it
wait. A round of four turns then takes

    ``T = 4 max(E, (E - C) d + L)`` cycles,

where ``W`` is the lane's cycles for the page at its full rate, ``d = W / P``,
``C`` is the queue depth plus 3 (9 entries, with the parser's payload stage,
the lane port's register slices and the decoder's window) and ``L`` is 10
cycles of latency at the start of a turn. Where ``T`` exceeds ``W``, the
lane's rate is its full rate times ``W / T``. A turn is absorbed while ``E <= C``, which is the 8 payload
beats of the contract.

Against the sweep at widths 1, 4 and 10 from 9 to 16 beats, the formula
reads within 3.4% of the steady rate, except at 9 and 10 beats at width 10
and 10 beats at width 4, where it reads up to 10.8% high. At width 10, a
turn of 12 payload beats reads 2.71 codes a cycle a lane (2.75 by the
formula), and a turn of 16 reads 2.23.
