# ============================================================================
# cpe_model.py
# Fellah-CPE behavioural reference model
# ============================================================================

import os
import re

# ============================================================================
# Constants
# ============================================================================

INGRESS_SYNC = 0xC3A55A3C
EGRESS_SYNC  = 0x3CA55AC3

KIND_GROUP  = 1
KIND_BITMAP = 2
KIND_PAGE   = 3
KIND_END    = 4

MODE_BITMAP = 0
MODE_ROW_ID = 1

LANES            = 4
BEAT_BYTES       = 32
FULL_KEEP        = (1 << BEAT_BYTES) - 1
BEAT_MASK        = (1 << 256) - 1
WORD_ROWS        = 64
WORDS_PER_BEAT   = 4
IDS_PER_BEAT     = 8
PAGE_ROWS_MAX    = 4096
WIDTH_MAX        = 10
BITMAP_BEATS     = 64
BITMAP_CODES     = 1024
HEADER_BYTES_MAX = 3
ROW_LIMIT        = 1 << 32
SEQUENCE_MASK    = 0xFFFF
COUNTER_MASK     = 0xFFFFFFFF

CODES_PER_CYCLE_DEFAULT = 4
CODES_PER_CYCLE_ACCEPTED = (3, 4, 5, 6)

# Reason codes
REASON_SYNC          = 1
REASON_KIND          = 2
REASON_SINGLE_BEAT   = 3
REASON_LANE          = 4
REASON_GROUP_FIELDS  = 5
REASON_NO_GROUP      = 6
REASON_LANE_DISABLED = 7
REASON_WIDTH         = 8
REASON_PAGE_ROWS     = 9
REASON_ROW_ORDER     = 10
REASON_BITMAP_LENGTH = 11

# IRQ_STATUS bits
IRQ_REJECTED    = 1 << 0
IRQ_LANE_ERROR  = 1 << 1
IRQ_PACKET_DONE = 1 << 2

# Trailer flags from bit 56 up
TRAILER_FLAGS = ("rejected", "filled", "no_bitmap", "length")

ABORT_MARKER = (0, 0, True)


def package_codes_per_cycle(package_path=None):
    """CODES_PER_CYCLE as set in cpe_pkg, or the default if it cannot be read."""
    if package_path is None:
        here = os.path.dirname(os.path.abspath(__file__))
        package_path = os.path.join(here, "..", "rtl", "cpe_pkg.sv")
    try:
        with open(package_path) as handle:
            text = handle.read()
    except OSError:
        return CODES_PER_CYCLE_DEFAULT
    match = re.search(r"CODES_PER_CYCLE\s*=\s*(\d+)", text)
    if match is None:
        return CODES_PER_CYCLE_DEFAULT
    return int(match.group(1))


def check_codes_per_cycle(codes_per_cycle):
    if codes_per_cycle not in CODES_PER_CYCLE_ACCEPTED:
        raise ValueError("CODES_PER_CYCLE must be 3 to 6, not %r" % (codes_per_cycle,))


def field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def value_bytes(width):
    return (width + 7) // 8


# ============================================================================
# Encoder
# ============================================================================

def uleb128(value, length=None):
    """ULEB128 bytes of value. A length pads the encoding with continuation bytes."""
    out = bytearray()
    while True:
        byte = value & 0x7F
        value >>= 7
        more = value != 0 or (length is not None and len(out) + 1 < length)
        out.append(byte | 0x80 if more else byte)
        if not more:
            break
    if length is not None and len(out) != length:
        raise ValueError("value does not fit in %d ULEB128 bytes" % length)
    return bytes(out)


def pack_codes(codes, width):
    """Bit-pack codes from the least significant bit of the first byte."""
    code_mask = (1 << width) - 1
    out = bytearray()
    for start in range(0, len(codes), 8):
        group = 0
        for index, code in enumerate(codes[start:start + 8]):
            group |= (code & code_mask) << (index * width)
        out += group.to_bytes(width, "little")
    return bytes(out)


def rle_run(count, value, header_bytes=None):
    return ("rle", count, value, header_bytes)


def bp_run(codes, header_bytes=None, groups=None):
    return ("bp", list(codes), groups, header_bytes)


def encode_runs(width, runs):
    """Page payload for a list of runs.

    A repeated run is ("rle", rows, value, header_bytes) and a bit-packed run
    is ("bp", codes, groups, header_bytes). Codes are padded with zeros to a
    whole number of groups. A groups value other than None is written in the
    header as given, whatever the number of codes (for malformed pages).
    """
    out = bytearray()
    for run in runs:
        if run[0] == "rle":
            _, count, value, header_bytes = run
            out += uleb128(count << 1, header_bytes)
            out += (value & ((1 << (8 * value_bytes(width))) - 1)).to_bytes(value_bytes(width), "little")
        elif run[0] == "bp":
            _, codes, groups, header_bytes = run
            padded = list(codes) + [0] * ((-len(codes)) % 8)
            if groups is None:
                groups = len(padded) // 8
            out += uleb128((groups << 1) | 1, header_bytes)
            out += pack_codes(padded, width)
        else:
            raise ValueError("unknown run kind %r" % (run[0],))
    return bytes(out)


def bitmap_payload(entries):
    """2,048 payload bytes from 1,024 predicate entries (list or dict by code)."""
    table = [0] * BITMAP_CODES
    if isinstance(entries, dict):
        for code, bits in entries.items():
            table[int(code)] = bits
    else:
        for code, bits in enumerate(entries):
            table[code] = bits
    out = bytearray()
    for bits in table:
        out += (bits & 0xFFFF).to_bytes(2, "little")
    return bytes(out)


# ============================================================================
# Header builders
# ============================================================================

def chunk_header(kind, lane=0, sync=INGRESS_SYNC):
    return (sync & 0xFFFFFFFF) | (kind & 0xF) << 32 | (lane & 0xF) << 36


def group_header(row_base, row_count, lanes, mode, sync=INGRESS_SYNC, kind=KIND_GROUP):
    data = chunk_header(kind, 0, sync)
    data |= (row_base & 0xFFFFFFFF) << 64
    data |= (row_count & 0xFFFFFFFF) << 96
    data |= (lanes & 0xF) << 128
    data |= (mode & 1) << 132
    return data


def bitmap_header(lane, mask, invert, sync=INGRESS_SYNC, kind=KIND_BITMAP):
    data = chunk_header(kind, lane, sync)
    data |= (mask & 0xFFFF) << 64
    data |= (invert & 1) << 80
    return data


def page_header(lane, width, row_count, row_base, payload_bytes, sync=INGRESS_SYNC, kind=KIND_PAGE):
    data = chunk_header(kind, lane, sync)
    data |= (width & 0xF) << 64
    data |= (row_count & 0xFFFF) << 80
    data |= (row_base & 0xFFFFFFFF) << 96
    data |= (payload_bytes & 0xFFFFFFFF) << 128
    return data


def end_header(sync=INGRESS_SYNC, kind=KIND_END):
    return chunk_header(kind, 0, sync)


# ============================================================================
# Chunk builders
# ============================================================================

def chunk_beats(header, payload=b"", extra_beats=0):
    """Header beat followed by the payload in 32-byte beats, tlast on the last.

    extra_beats appends that many full zero beats (used to give a single-beat
    kind a payload).
    """
    beats = [[header, FULL_KEEP, False]]
    for offset in range(0, len(payload), BEAT_BYTES):
        piece = payload[offset:offset + BEAT_BYTES]
        beats.append([int.from_bytes(piece, "little"), (1 << len(piece)) - 1, False])
    for _ in range(extra_beats):
        beats.append([0, FULL_KEEP, False])
    beats[-1][2] = True
    return [tuple(beat) for beat in beats]


def group_chunk(row_base, row_count, lanes, mode, **header_fields):
    return chunk_beats(group_header(row_base, row_count, lanes, mode, **header_fields))


def end_chunk(**header_fields):
    return chunk_beats(end_header(**header_fields))


def bitmap_chunk(lane, mask, invert, entries, beats=BITMAP_BEATS, last_keep=FULL_KEEP, **header_fields):
    """Bitmap load. beats and last_keep other than the defaults make it malformed."""
    payload = bitmap_payload(entries)
    payload += bytes(max(0, beats - BITMAP_BEATS) * BEAT_BYTES)
    payload = payload[:beats * BEAT_BYTES]
    chunk = list(chunk_beats(bitmap_header(lane, mask, invert, **header_fields), payload))
    if beats and last_keep != FULL_KEEP:
        data, _, last = chunk[-1]
        chunk[-1] = (data & ((1 << (8 * bin(last_keep).count("1"))) - 1), last_keep, last)
    return chunk


def page_chunk(lane, width, row_base, row_count, payload, payload_bytes=None, **header_fields):
    if payload_bytes is None:
        payload_bytes = len(payload)
    header = page_header(lane, width, row_count, row_base, payload_bytes, **header_fields)
    return chunk_beats(header, payload)


# ============================================================================
# Page decoder
# ============================================================================

class PageDecode:
    """Codes that a page payload gives, in row order, and how they were given."""

    def __init__(self):
        self.codes = []
        self.error = False
        self.runs = []
        self.bp_codes = 0
        self.rle_headers = 0


def read_run_header(payload, position):
    """Returns (value, new position, error)."""
    value = 0
    for index in range(HEADER_BYTES_MAX):
        if position >= len(payload):
            return 0, position, True
        byte = payload[position]
        position += 1
        value |= (byte & 0x7F) << (7 * index)
        if not byte & 0x80:
            return value, position, False
    return 0, position, True


def decode_page(width, row_count, payload):
    result = PageDecode()
    codes = result.codes
    code_mask = (1 << width) - 1
    position = 0

    while len(codes) < row_count:
        header, position, error = read_run_header(payload, position)
        if error:
            result.error = True
            break
        remaining = row_count - len(codes)

        # Repeated run
        if header & 1 == 0:
            size = value_bytes(width)
            if position + size > len(payload):
                result.error = True
                break
            value = int.from_bytes(payload[position:position + size], "little") & code_mask
            position += size
            rows = min(header >> 1, remaining)
            codes.extend([value] * rows)
            result.rle_headers += 1
            result.runs.append(("rle", rows))
            continue

        # Bit-packed run, group by group. A code is given only when all of
        # its bits are inside the payload.
        groups = header >> 1
        wanted = min(8 * groups, remaining)
        given = 0
        for group in range((wanted + 7) // 8):
            start = position + group * width
            piece = payload[start:start + width]
            bits = int.from_bytes(piece, "little")
            count = min(8, wanted - 8 * group)
            complete = min(count, (8 * len(piece)) // width)
            for index in range(complete):
                codes.append((bits >> (index * width)) & code_mask)
            given += complete
            if complete < count:
                result.error = True
                break
        result.bp_codes += given
        result.runs.append(("bp", given))
        if result.error:
            break
        position += groups * width

    return result


# ============================================================================
# Throughput helper
# ============================================================================

def run_cycles(kind, count, codes_per_cycle):
    """Ideal lane cycles for one run.

    A bit-packed run takes one cycle for its header and then
    ceil(codes / CODES_PER_CYCLE). A repeated run is decoded with its value in
    one header cycle, and its fill takes a cycle for each 64-row word, so it
    takes max(1, ceil(rows / 64)).
    """
    check_codes_per_cycle(codes_per_cycle)
    if kind == "bp":
        return 1 + -(-count // codes_per_cycle)
    return max(1, -(-count // WORD_ROWS))


def page_cycles(runs, codes_per_cycle):
    return sum(run_cycles(kind, count, codes_per_cycle) for kind, count in runs)


def ideal_page_cycles(width, row_count, payload, codes_per_cycle):
    return page_cycles(decode_page(width, row_count, payload).runs, codes_per_cycle)


# ============================================================================
# Row group
# ============================================================================

class Group:

    def __init__(self, row_base, row_count, lanes, mode):
        self.row_base = row_base
        self.row_count = row_count
        self.lanes = lanes
        self.mode = mode
        self.next_row = [row_base] * LANES
        self.selection = [0] * LANES
        self.filled_rows = [0] * LANES
        self.lane_error = 0
        self.flags = dict((name, False) for name in TRAILER_FLAGS)

    @property
    def last_row(self):
        return self.row_base + self.row_count - 1

    def enabled(self):
        return [lane for lane in range(LANES) if self.lanes >> lane & 1]

    def fill(self, lane, row):
        if self.next_row[lane] < row:
            self.filled_rows[lane] += row - self.next_row[lane]
            self.next_row[lane] = row
            self.flags["filled"] = True

    def complete(self):
        return all(self.next_row[lane] > self.last_row for lane in self.enabled())

    def result(self):
        combined = (1 << self.row_count) - 1
        for lane in self.enabled():
            combined &= self.selection[lane]
        return combined


# ============================================================================
# Reference model
# ============================================================================

class CpeModel:
    """Behaviour of cpe_top from a core reset, one ingress beat at a time."""

    HEADER = "header"
    DISCARD = "discard"
    BITMAP = "bitmap"
    PAGE = "page"

    def __init__(self, codes_per_cycle=CODES_PER_CYCLE_DEFAULT):
        check_codes_per_cycle(codes_per_cycle)
        self.codes_per_cycle = codes_per_cycle
        self.reset()

    def reset(self):
        self.egress = [ABORT_MARKER]
        self.state = self.HEADER
        self.hunting = True
        self.group = None
        self.sequence = 0

        self.chunk_count = 0
        self.reject_count = 0
        self.packet_count = 0
        self.last_reject = 0
        self.irq_status = 0

        self.bitmap_valid = [False] * LANES
        self.lookup = [None] * LANES

        self.bp_codes = 0
        self.rle_headers = 0
        self.lane_cycles = [0] * LANES

        self.chunk = None
        self.chunk_beats = []

    # ------------------------------------------------------------------------
    # Ingress
    # ------------------------------------------------------------------------

    def push(self, data, keep, last):
        if self.state == self.HEADER:
            self._header(data, last)
        elif self.state == self.DISCARD:
            if last:
                self.state = self.HEADER
        else:
            self.chunk_beats.append((data, keep))
            if last:
                self._chunk_end()

    def run(self, beats):
        for beat in beats:
            self.push(beat[0], beat[1], beat[2])
        return self.egress

    def _header(self, data, last):
        header = {
            "sync": field(data, 0, 32),
            "kind": field(data, 32, 4),
            "lane": field(data, 36, 4),
        }
        kind = header["kind"]
        if kind == KIND_GROUP:
            header.update(row_base=field(data, 64, 32), row_count=field(data, 96, 32),
                          lanes=field(data, 128, 4), mode=field(data, 132, 1))
        elif kind == KIND_BITMAP:
            header.update(mask=field(data, 64, 16), invert=field(data, 80, 1))
        elif kind == KIND_PAGE:
            header.update(width=field(data, 64, 4), row_count=field(data, 80, 16),
                          row_base=field(data, 96, 32), payload_bytes=field(data, 128, 32))

        reason = self.check(header, last)
        if reason:
            # While hunting, a failing beat is dropped silently
            if not self.hunting:
                self._reject(reason, header)
            self.state = self.HEADER if last else self.DISCARD
            return
        self.hunting = False

        if kind == KIND_GROUP:
            self._group(header)
        elif kind == KIND_END:
            self.chunk_count = (self.chunk_count + 1) & COUNTER_MASK
            self._close()
        else:
            self.chunk = header
            self.chunk_beats = []
            if kind == KIND_BITMAP:
                self.bitmap_valid[header["lane"]] = False
                self.state = self.BITMAP
            else:
                self._page_start(header)
                self.state = self.PAGE
            if last:
                self._chunk_end()

    def check(self, header, last):
        """Lowest failing reason code of a header, or 0."""
        kind = header["kind"]
        group = self.group
        if header["sync"] != INGRESS_SYNC:
            return REASON_SYNC
        if kind not in (KIND_GROUP, KIND_BITMAP, KIND_PAGE, KIND_END):
            return REASON_KIND
        if kind in (KIND_GROUP, KIND_END) and not last:
            return REASON_SINGLE_BEAT
        if kind in (KIND_BITMAP, KIND_PAGE) and header["lane"] >= LANES:
            return REASON_LANE
        if kind == KIND_GROUP:
            if header["row_count"] == 0 or header["lanes"] == 0:
                return REASON_GROUP_FIELDS
            if header["row_base"] + header["row_count"] > ROW_LIMIT:
                return REASON_GROUP_FIELDS
        if kind in (KIND_PAGE, KIND_END) and group is None:
            return REASON_NO_GROUP
        if kind == KIND_PAGE:
            lane = header["lane"]
            if not group.lanes >> lane & 1:
                return REASON_LANE_DISABLED
            if not 1 <= header["width"] <= WIDTH_MAX:
                return REASON_WIDTH
            if not 1 <= header["row_count"] <= PAGE_ROWS_MAX:
                return REASON_PAGE_ROWS
            page_last = header["row_base"] + header["row_count"] - 1
            if header["row_base"] < group.next_row[lane] or page_last > group.last_row:
                return REASON_ROW_ORDER
        return 0

    def _reject(self, reason, header):
        self.reject_count = (self.reject_count + 1) & COUNTER_MASK
        self.last_reject = reason
        self.irq_status |= IRQ_REJECTED
        if self.group is not None:
            self.group.flags["rejected"] = True

        # A chunk whose sync or kind fails might have been a bitmap load for
        # any lane, so every bitmap is dropped
        if reason in (REASON_SYNC, REASON_KIND):
            self.bitmap_valid = [False] * LANES
        elif reason == REASON_LANE and header["kind"] == KIND_BITMAP:
            self.bitmap_valid = [False] * LANES
        elif reason == REASON_BITMAP_LENGTH:
            self.bitmap_valid[header["lane"]] = False

    def _chunk_end(self):
        self.state = self.HEADER
        if self.chunk["kind"] == KIND_BITMAP:
            self._bitmap_end()
        else:
            self._page_end()
        self.chunk = None
        self.chunk_beats = []

    # ------------------------------------------------------------------------
    # Bitmap load
    # ------------------------------------------------------------------------

    def _bitmap_end(self):
        header = self.chunk
        beats = self.chunk_beats
        if len(beats) != BITMAP_BEATS or any(keep != FULL_KEEP for _, keep in beats):
            self._reject(REASON_BITMAP_LENGTH, header)
            return
        payload = b"".join(data.to_bytes(BEAT_BYTES, "little") for data, _ in beats)
        mask = header["mask"]
        invert = bool(header["invert"])
        table = []
        for code in range(BITMAP_CODES):
            bits = payload[2 * code] | payload[2 * code + 1] << 8
            table.append(((bits & mask) != 0) != invert)
        lane = header["lane"]
        self.lookup[lane] = table
        self.bitmap_valid[lane] = True
        self.chunk_count = (self.chunk_count + 1) & COUNTER_MASK
        self.lane_cycles[lane] += BITMAP_BEATS * BEAT_BYTES // 8

    # ------------------------------------------------------------------------
    # Pages and groups
    # ------------------------------------------------------------------------

    def _group(self, header):
        if self.group is not None:
            self._close()
        self.group = Group(header["row_base"], header["row_count"], header["lanes"], header["mode"])
        self.chunk_count = (self.chunk_count + 1) & COUNTER_MASK

    def _page_start(self, header):
        group = self.group
        lane = header["lane"]
        page_last = header["row_base"] + header["row_count"] - 1

        # Page rule, then the page's own gap
        lowest = page_last + 1 - PAGE_ROWS_MAX
        for other in group.enabled():
            group.fill(other, lowest)
        group.fill(lane, header["row_base"])

        group.next_row[lane] = page_last + 1
        header["decoded"] = self.bitmap_valid[lane]
        self.chunk_count = (self.chunk_count + 1) & COUNTER_MASK

    def _page_end(self):
        header = self.chunk
        group = self.group
        lane = header["lane"]

        payload = bytearray()
        for data, keep in self.chunk_beats:
            if keep == FULL_KEEP:
                payload += data.to_bytes(BEAT_BYTES, "little")
                continue
            for index in range(BEAT_BYTES):
                if keep >> index & 1:
                    payload.append(data >> (8 * index) & 0xFF)
        if len(payload) != header["payload_bytes"]:
            group.flags["length"] = True

        if header["decoded"]:
            decode = decode_page(header["width"], header["row_count"], bytes(payload))
            table = self.lookup[lane]
            text = "".join("1" if table[code] else "0" for code in reversed(decode.codes))
            bits = int(text, 2) if text else 0
            group.selection[lane] |= bits << (header["row_base"] - group.row_base)
            if decode.error:
                group.lane_error |= 1 << lane
            self.bp_codes += decode.bp_codes
            self.rle_headers += decode.rle_headers
            self.lane_cycles[lane] += page_cycles(decode.runs, self.codes_per_cycle)
        else:
            group.flags["no_bitmap"] = True
            self.lane_cycles[lane] += -(-header["row_count"] // WORD_ROWS)

        if group.complete():
            self._close()

    def _close(self):
        """Zero-fill every enabled lane to the group's end and send the packet."""
        group = self.group
        for lane in group.enabled():
            group.fill(lane, group.last_row + 1)
            self.lane_cycles[lane] += -(-group.filled_rows[lane] // WORD_ROWS)
        self.group = None
        self._send(group)

    # ------------------------------------------------------------------------
    # Egress
    # ------------------------------------------------------------------------

    def _send(self, group):
        result = group.result()
        result_count = result.bit_count()
        sequence = self.sequence

        descriptor = EGRESS_SYNC | sequence << 32 | 1 << 48
        descriptor |= group.lanes << 52 | group.mode << 56
        descriptor |= group.row_base << 64 | group.row_count << 96
        self.egress.append((descriptor, FULL_KEEP, False))

        if group.mode == MODE_BITMAP:
            words = -(-group.row_count // WORD_ROWS)
            for first in range(0, words, WORDS_PER_BEAT):
                count = min(WORDS_PER_BEAT, words - first)
                data = (result >> (WORD_ROWS * first)) & ((1 << (WORD_ROWS * count)) - 1)
                self.egress.append((data, (1 << (8 * count)) - 1, False))
        else:
            text = bin(result)[:1:-1]
            ids = [group.row_base + offset for offset, bit in enumerate(text) if bit == "1"]
            for first in range(0, len(ids), IDS_PER_BEAT):
                chunk = ids[first:first + IDS_PER_BEAT]
                data = 0
                for index, row in enumerate(chunk):
                    data |= row << (32 * index)
                self.egress.append((data, (1 << (4 * len(chunk))) - 1, False))

        flags = 0
        for index, name in enumerate(TRAILER_FLAGS):
            if group.flags[name]:
                flags |= 1 << index
        trailer = EGRESS_SYNC | sequence << 32 | 2 << 48
        trailer |= group.lane_error << 52 | flags << 56
        trailer |= result_count << 64
        self.egress.append((trailer, FULL_KEEP, True))

        self.sequence = (sequence + 1) & SEQUENCE_MASK
        self.packet_count = (self.packet_count + 1) & COUNTER_MASK
        self.irq_status |= IRQ_PACKET_DONE
        if group.lane_error:
            self.irq_status |= IRQ_LANE_ERROR

    # ------------------------------------------------------------------------
    # Register view
    # ------------------------------------------------------------------------

    def registers(self):
        valid = sum(1 << lane for lane in range(LANES) if self.bitmap_valid[lane])
        return {
            "CHUNK_COUNT": self.chunk_count,
            "REJECT_COUNT": self.reject_count,
            "PACKET_COUNT": self.packet_count,
            "BITMAP_VALID": valid,
            "LAST_REJECT": self.last_reject,
            "IRQ_STATUS": self.irq_status,
        }

    def group_open(self):
        return self.group is not None


# ============================================================================
# Egress parser
# ============================================================================

class EgressError(Exception):
    pass


def parse_egress(beats):
    """Split an egress stream into packets. The abort marker must come first."""
    if not beats or tuple(beats[0]) != ABORT_MARKER:
        raise EgressError("stream does not start with the abort marker")
    packets = []
    index = 1
    while index < len(beats):
        data, keep, last = beats[index]
        if field(data, 0, 32) != EGRESS_SYNC or field(data, 48, 4) != 1 or keep != FULL_KEEP or last:
            raise EgressError("beat %d is not a descriptor" % index)
        packet = {
            "sequence": field(data, 32, 16),
            "lanes": field(data, 52, 4),
            "mode": field(data, 56, 1),
            "row_base": field(data, 64, 32),
            "row_count": field(data, 96, 32),
        }
        data_beats = []
        index += 1
        while True:
            if index >= len(beats):
                raise EgressError("packet %d has no trailer" % packet["sequence"])
            data, keep, last = beats[index]
            index += 1
            if last:
                break
            data_beats.append((data, keep))
        if field(data, 0, 32) != EGRESS_SYNC or field(data, 48, 4) != 2 or keep != FULL_KEEP:
            raise EgressError("packet %d ends without a trailer" % packet["sequence"])
        if field(data, 32, 16) != packet["sequence"]:
            raise EgressError("packet %d trailer sequence differs" % packet["sequence"])
        packet["lane_error"] = field(data, 52, 4)
        packet["flags"] = [name for bit, name in enumerate(TRAILER_FLAGS) if data >> (56 + bit) & 1]
        packet["result_count"] = field(data, 64, 32)

        if packet["mode"] == MODE_BITMAP:
            words = []
            for data, keep in data_beats:
                count = bin(keep).count("1") // 8
                words += [field(data, WORD_ROWS * slot, WORD_ROWS) for slot in range(count)]
            packet["words"] = words
        else:
            ids = []
            for data, keep in data_beats:
                count = bin(keep).count("1") // 4
                ids += [field(data, 32 * slot, 32) for slot in range(count)]
            packet["ids"] = ids
        packet["data_beats"] = len(data_beats)
        packets.append(packet)
    return packets


# ============================================================================
# Vector files
# ============================================================================

def in_line(gap, data, keep, last):
    return "%02x%02x%08x%064x" % (gap, 1 if last else 0, keep, data)


def out_line(data, keep, last):
    return "%02x%08x%064x" % (1 if last else 0, keep, data)


IN_SENTINEL = "%02x%02x%08x%064x" % (0, 0xFF, 0, 0)
OUT_SENTINEL = "%02x%08x%064x" % (0xFF, 0, 0)


def meta_words(ingress_beats, model):
    registers = model.registers()
    return [
        ingress_beats,
        len(model.egress),
        model.bp_codes,
        model.rle_headers,
        registers["CHUNK_COUNT"],
        registers["REJECT_COUNT"],
        registers["PACKET_COUNT"],
        registers["BITMAP_VALID"] << 4 | registers["LAST_REJECT"],
    ]


def read_in_file(path):
    """Ingress beats of a .in file as (gap, data, keep, last), sentinel removed."""
    beats = []
    with open(path) as handle:
        lines = handle.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[-1] != IN_SENTINEL:
        raise ValueError("%s does not end with the sentinel" % path)
    for number, line in enumerate(lines[:-1]):
        if len(line) != 76 or not re.fullmatch(r"[0-9a-f]+", line):
            raise ValueError("%s line %d is malformed" % (path, number + 1))
        flags = int(line[2:4], 16)
        if flags & 0xFE:
            raise ValueError("%s line %d has unknown flags" % (path, number + 1))
        beats.append((int(line[0:2], 16), int(line[12:76], 16), int(line[4:12], 16), bool(flags & 1)))
    return beats


def read_out_file(path):
    beats = []
    with open(path) as handle:
        lines = handle.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[-1] != OUT_SENTINEL:
        raise ValueError("%s does not end with the sentinel" % path)
    for number, line in enumerate(lines[:-1]):
        if len(line) != 74 or not re.fullmatch(r"[0-9a-f]+", line):
            raise ValueError("%s line %d is malformed" % (path, number + 1))
        flags = int(line[0:2], 16)
        if flags & 0xFE:
            raise ValueError("%s line %d has unknown flags" % (path, number + 1))
        beats.append((int(line[10:74], 16), int(line[2:10], 16), bool(flags & 1)))
    return beats


def read_meta_file(path):
    with open(path) as handle:
        lines = handle.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if len(lines) != 8 or not all(re.fullmatch(r"[0-9a-f]{8}", line) for line in lines):
        raise ValueError("%s is not 8 lines of 8 hex digits" % path)
    return [int(line, 16) for line in lines]
