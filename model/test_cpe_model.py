# ============================================================================
# test_cpe_model.py
# Unit tests of the Fellah-CPE reference model
# ============================================================================

import json
import os
import random
import sys
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, ".."))
CASES = os.path.join(ROOT, "tests", "cases")
VECTORS = os.path.join(ROOT, "tb", "vectors")
sys.path.insert(0, HERE)

import cpe_model as cpe

VECTOR_SETS = (
    "workload_bp", "workload_rle", "fourlane",
    "random1", "random2", "random3",
    "errors", "review", "reset_pre", "reset_post", "resync",
    "values", "groups", "rowid",
)


# ============================================================================
# Case files
# ============================================================================

def number(value):
    if isinstance(value, str):
        return int(value, 0)
    return value


def hex_bytes(text):
    return bytes.fromhex("".join(text.split()))


def load_cases(name):
    """Cases of a file with the file's prefix, suffix and expectations merged in."""
    with open(os.path.join(CASES, name)) as handle:
        document = json.load(handle)
    cases = []
    for case in document["cases"]:
        expect = dict(document.get("expect", {}))
        registers = dict(expect.get("registers", {}))
        registers.update(case.get("expect", {}).get("registers", {}))
        expect.update(case.get("expect", {}))
        expect["registers"] = registers
        chunks = case.get("prefix", document.get("prefix", []))
        chunks = chunks + case["chunks"] + case.get("suffix", document.get("suffix", []))
        cases.append({"name": case["name"], "chunks": chunks, "expect": expect})
    return cases


def beat_data(value):
    """A beat's tdata from a number or from a map of "low:width" fields."""
    if isinstance(value, dict):
        data = 0
        for key, field_value in value.items():
            low, width = (int(part) for part in key.split(":"))
            data |= (number(field_value) & ((1 << width) - 1)) << low
        return data
    return number(value)


def build_chunk(spec):
    overrides = {}
    for key in ("sync", "kind"):
        if key in spec:
            overrides[key] = number(spec[key])
    kind = spec["type"]

    if kind == "raw":
        return [(beat_data(data), number(keep), bool(last)) for data, keep, last in spec["beats"]]
    if kind == "group":
        header = cpe.group_header(number(spec["row_base"]), number(spec["row_count"]),
                                  number(spec["lanes"]), number(spec["mode"]), **overrides)
        return cpe.chunk_beats(header, extra_beats=spec.get("extra_beats", 0))
    if kind == "end":
        return cpe.chunk_beats(cpe.end_header(**overrides), extra_beats=spec.get("extra_beats", 0))
    if kind == "bitmap":
        entries = dict((int(code), number(bits)) for code, bits in spec["entries"].items())
        return cpe.bitmap_chunk(spec["lane"], number(spec["mask"]), spec["invert"], entries,
                                beats=spec.get("beats", cpe.BITMAP_BEATS),
                                last_keep=number(spec.get("last_keep", cpe.FULL_KEEP)), **overrides)
    if kind == "page":
        payload = hex_bytes(spec["payload"]) + bytes(spec.get("pad", 0))
        payload_bytes = spec.get("payload_bytes")
        return cpe.page_chunk(spec["lane"], spec["width"], number(spec["row_base"]),
                              number(spec["row_count"]), payload,
                              payload_bytes=None if payload_bytes is None else number(payload_bytes),
                              **overrides)
    raise ValueError("unknown chunk type %r" % kind)


def build_beats(chunks):
    beats = []
    for spec in chunks:
        beats += build_chunk(spec)
    return beats


def selected_rows(packet):
    if packet["mode"] == cpe.MODE_ROW_ID:
        return list(packet["ids"])
    rows = []
    for index, word in enumerate(packet["words"]):
        for bit in range(cpe.WORD_ROWS):
            if word >> bit & 1:
                rows.append(packet["row_base"] + cpe.WORD_ROWS * index + bit)
    return rows


def ranges_of(rows):
    ranges = []
    for row in rows:
        if ranges and ranges[-1][1] + 1 == row:
            ranges[-1][1] = row
        else:
            ranges.append([row, row])
    return ranges


def compare(expect, model):
    """Differences between a case's expectations and the model, as text lines."""
    problems = []

    for name, value in sorted(expect.get("registers", {}).items()):
        actual = model.registers()[name]
        if actual != number(value):
            problems.append("%s is %#x, expected %#x" % (name, actual, number(value)))

    if "egress" in expect:
        wanted = [(number(data), number(keep), bool(last)) for data, keep, last in expect["egress"]]
        if wanted != model.egress:
            problems.append("egress beats differ: %d expected, %d given" % (len(wanted), len(model.egress)))
            for index, (left, right) in enumerate(zip(wanted, model.egress)):
                if left != right:
                    problems.append("  first difference at beat %d: %#x %#x %d" % ((index,) + right))
                    break

    if model.group_open() != expect.get("group_open", False):
        problems.append("group left open is %s" % model.group_open())

    if "packets" in expect:
        try:
            packets = cpe.parse_egress(model.egress)
        except cpe.EgressError as error:
            return problems + ["egress does not parse: %s" % error]
        if len(packets) != len(expect["packets"]):
            problems.append("%d packets, expected %d" % (len(packets), len(expect["packets"])))
        for index, (wanted, packet) in enumerate(zip(expect["packets"], packets)):
            for key, value in sorted(wanted.items()):
                if key == "flags":
                    actual, value = sorted(packet["flags"]), sorted(value)
                elif key == "words":
                    actual, value = packet.get("words"), [number(word) for word in value]
                elif key == "selected_ranges":
                    actual = ranges_of(selected_rows(packet))
                else:
                    actual, value = packet.get(key), number(value)
                if actual != value:
                    problems.append("packet %d %s is %r, expected %r" % (index, key, actual, value))
    return problems


def run_case(case, codes_per_cycle=cpe.CODES_PER_CYCLE_DEFAULT):
    model = cpe.CpeModel(codes_per_cycle)
    model.run(build_beats(case["chunks"]))
    return model


class CaseFileTest(unittest.TestCase):

    def check_file(self, name):
        cases = load_cases(name)
        self.assertTrue(cases, "%s holds no case" % name)
        for case in cases:
            with self.subTest(case=case["name"]):
                problems = compare(case["expect"], run_case(case))
                self.assertEqual(problems, [], "\n".join(problems))


# ============================================================================
# Feature tests on hand-made cases
# ============================================================================

class EgressLayout(CaseFileTest):

    def test_abort_marker_and_packet_layout(self):
        self.check_file("egress_layout.json")

    def test_sequence_wraps_at_16_bits(self):
        model = cpe.CpeModel()
        model.sequence = 0xFFFF
        model.run(cpe.group_chunk(0, 1, 1, 0) + cpe.group_chunk(1, 1, 1, 0) + cpe.end_chunk())
        packets = cpe.parse_egress(model.egress)
        self.assertEqual([packet["sequence"] for packet in packets], [0xFFFF, 0])

    def test_counters_wrap_at_32_bits(self):
        model = cpe.CpeModel()
        model.run(cpe.group_chunk(0, 1, 1, 0))
        model.reject_count = 0xFFFFFFFF
        model.run(cpe.end_chunk(kind=0))
        self.assertEqual(model.registers()["REJECT_COUNT"], 0)


class HeaderChecks(CaseFileTest):

    def test_reason_codes(self):
        self.check_file("header_checks.json")

    def test_every_reason_code_is_covered(self):
        covered = set()
        for case in load_cases("header_checks.json"):
            covered.add(case["expect"]["registers"].get("LAST_REJECT"))
        self.assertTrue(set(range(1, 12)) <= covered, sorted(covered - {None}))


class Hunting(CaseFileTest):

    def test_hunting_and_discard(self):
        self.check_file("hunting.json")


class BitmapValidity(CaseFileTest):

    def test_bitmap_valid_bits(self):
        self.check_file("bitmap_validity.json")


class ZeroFill(CaseFileTest):

    def test_fill_and_close(self):
        self.check_file("fill.json")


class PayloadLength(CaseFileTest):

    def test_length_flag(self):
        self.check_file("length.json")


class Decoding(CaseFileTest):

    def test_hand_made_pages(self):
        self.check_file("decode.json")

    def test_random_pages_against_a_bit_string_decoder(self):
        generator = random.Random(7)
        for width in range(1, cpe.WIDTH_MAX + 1):
            for _ in range(20):
                runs, codes = [], []
                for _ in range(generator.randint(1, 6)):
                    if generator.random() < 0.5:
                        count = generator.randint(0, 300)
                        value = generator.getrandbits(width)
                        runs.append(cpe.rle_run(count, value))
                        codes += [value] * count
                    else:
                        run = [generator.getrandbits(width) for _ in range(8 * generator.randint(0, 9))]
                        runs.append(cpe.bp_run(run))
                        codes += run
                payload = cpe.encode_runs(width, runs)
                with self.subTest(width=width):
                    self.assertEqual(reference_decode(width, len(codes), payload), codes)
                    decode = cpe.decode_page(width, len(codes), payload)
                    self.assertFalse(decode.error)
                    self.assertEqual(decode.codes, codes)

    def test_truncated_pages_give_a_prefix(self):
        generator = random.Random(11)
        for width in range(1, cpe.WIDTH_MAX + 1):
            codes = [generator.getrandbits(width) for _ in range(64)]
            payload = cpe.encode_runs(width, [cpe.bp_run(codes[:32]), cpe.rle_run(16, codes[32]),
                                              cpe.bp_run(codes[48:])])
            for cut in range(len(payload)):
                decode = cpe.decode_page(width, 64, payload[:cut])
                self.assertTrue(decode.error)
                self.assertLess(len(decode.codes), 64)
                expected = codes[:32] + [codes[32]] * 16 + codes[48:]
                self.assertEqual(decode.codes, expected[:len(decode.codes)])


    def test_value_bits_above_the_width_are_ignored(self):
        generator = random.Random(13)
        for width in range(1, cpe.WIDTH_MAX):
            size = 8 * cpe.value_bytes(width)
            runs, codes = [], []
            for _ in range(30):
                value = generator.getrandbits(size) | 1 << width
                count = generator.randint(1, 100)
                runs.append(cpe.rle_run(count, value))
                codes += [value & ((1 << width) - 1)] * count
            payload = cpe.encode_runs(width, runs)
            with self.subTest(width=width):
                self.assertEqual(reference_decode(width, len(codes), payload), codes)
                self.assertEqual(cpe.decode_page(width, len(codes), payload).codes, codes)

    def test_four_byte_header_zeroes_the_rest_of_the_page(self):
        payload = cpe.encode_runs(3, [cpe.rle_run(10, 5)]) + bytes([0x80, 0x80, 0x80, 0x01, 0x06, 0x07])
        decode = cpe.decode_page(3, 64, payload)
        self.assertTrue(decode.error)
        self.assertEqual(decode.codes, [5] * 10)


class LaneErrors(unittest.TestCase):

    def test_trailer_names_the_lanes_with_errors(self):
        beats = []
        for lane in range(cpe.LANES):
            beats += cpe.bitmap_chunk(lane, 1, 1, {})
        expected = []
        for index in range(16):
            beats += cpe.group_chunk(64 * index, 40, 0xF, index % 2)
            for lane in range(cpe.LANES):
                payload = cpe.encode_runs(4, [cpe.rle_run(40, lane)])
                if index >> lane & 1:
                    payload = payload[:1] if lane % 2 else bytes([0x80, 0x80, 0x80, 0x00, 0x11])
                beats += cpe.page_chunk(lane, 4, 64 * index, 40, payload)
            expected.append(index)
        model = cpe.CpeModel()
        model.run(beats)
        packets = cpe.parse_egress(model.egress)
        self.assertEqual([packet["lane_error"] for packet in packets], expected)
        for index, packet in enumerate(packets):
            count = 0 if index else 40
            self.assertEqual(packet["result_count"], count)
        self.assertTrue(model.registers()["IRQ_STATUS"] & cpe.IRQ_LANE_ERROR)


class RowIds(unittest.TestCase):

    def test_every_popcount_and_beat_slot(self):
        generator = random.Random(17)
        beats = cpe.bitmap_chunk(0, 1, 0, {1: 1})
        row_base = 0x7FFF_FFC5
        words = []
        for popcount in range(65):
            words.append(sum(1 << bit for bit in generator.sample(range(64), popcount)))
        codes = [words[index // 64] >> (index % 64) & 1 for index in range(64 * len(words))]
        beats += cpe.group_chunk(row_base, len(codes), 1, cpe.MODE_ROW_ID)
        for first in range(0, len(codes), cpe.PAGE_ROWS_MAX):
            part = codes[first:first + cpe.PAGE_ROWS_MAX]
            beats += cpe.page_chunk(0, 1, row_base + first, len(part), cpe.encode_runs(1, [cpe.bp_run(part)]))
        model = cpe.CpeModel()
        model.run(beats)
        packet = cpe.parse_egress(model.egress)[0]
        rows = [row_base + index for index, code in enumerate(codes) if code]
        self.assertEqual(packet["ids"], rows)
        self.assertEqual(packet["result_count"], len(rows))
        self.assertEqual(packet["data_beats"], -(-len(rows) // cpe.IDS_PER_BEAT))
        data, keep, _ = model.egress[-2]
        self.assertEqual(keep, (1 << (4 * (len(rows) % 8 or 8))) - 1)

    def test_group_without_selected_rows_has_no_data_beat(self):
        beats = cpe.bitmap_chunk(2, 1, 0, {1: 1})
        beats += cpe.group_chunk(100, 64, 0b0100, cpe.MODE_ROW_ID)
        beats += cpe.page_chunk(2, 1, 100, 64, cpe.encode_runs(1, [cpe.rle_run(64, 0)]))
        model = cpe.CpeModel()
        model.run(beats)
        packet = cpe.parse_egress(model.egress)[0]
        self.assertEqual(packet["data_beats"], 0)
        self.assertEqual(packet["result_count"], 0)


class Lookup(CaseFileTest):

    def test_mask_invert_and_lanes(self):
        self.check_file("lookup.json")


class Encoder(unittest.TestCase):

    def test_runs_to_bytes(self):
        with open(os.path.join(CASES, "encoder.json")) as handle:
            document = json.load(handle)
        for item in document["runs"]:
            runs = []
            for run in item["runs"]:
                header_bytes = None
                if run[0] == "rle":
                    if len(run) > 3:
                        header_bytes = run[3]
                    runs.append(cpe.rle_run(run[1], number(run[2]), header_bytes))
                else:
                    if len(run) > 2:
                        header_bytes = run[2]
                    runs.append(cpe.bp_run(run[1], header_bytes))
            with self.subTest(bytes=item["bytes"]):
                self.assertEqual(cpe.encode_runs(item["width"], runs).hex(), item["bytes"])

    def test_bitmap_payload(self):
        with open(os.path.join(CASES, "encoder.json")) as handle:
            document = json.load(handle)
        for item in document["bitmaps"]:
            entries = dict((int(code), number(bits)) for code, bits in item["entries"].items())
            payload = cpe.bitmap_payload(entries)
            self.assertEqual(len(payload), 2048)
            for offset, text in item["bytes_at"].items():
                self.assertEqual(payload[int(offset)], int(text, 16))

    def test_header_builders_round_trip(self):
        data = cpe.page_header(2, 7, 4096, 0x12345678, 0x9ABC)
        self.assertEqual(cpe.field(data, 0, 32), cpe.INGRESS_SYNC)
        self.assertEqual(cpe.field(data, 32, 4), cpe.KIND_PAGE)
        self.assertEqual(cpe.field(data, 36, 4), 2)
        self.assertEqual(cpe.field(data, 64, 4), 7)
        self.assertEqual(cpe.field(data, 80, 16), 4096)
        self.assertEqual(cpe.field(data, 96, 32), 0x12345678)
        self.assertEqual(cpe.field(data, 128, 32), 0x9ABC)
        data = cpe.group_header(5, 6, 0xA, 1)
        self.assertEqual([cpe.field(data, 64, 32), cpe.field(data, 96, 32), cpe.field(data, 128, 4),
                          cpe.field(data, 132, 1)], [5, 6, 0xA, 1])
        data = cpe.bitmap_header(3, 0xBEEF, 1)
        self.assertEqual([cpe.field(data, 36, 4), cpe.field(data, 64, 16), cpe.field(data, 80, 1)],
                         [3, 0xBEEF, 1])

    def test_uleb128(self):
        self.assertEqual(cpe.uleb128(0).hex(), "00")
        self.assertEqual(cpe.uleb128(127).hex(), "7f")
        self.assertEqual(cpe.uleb128(128).hex(), "8001")
        self.assertEqual(cpe.uleb128(2, 3).hex(), "828000")
        self.assertEqual(cpe.uleb128((1 << 21) - 1).hex(), "ffff7f")
        with self.assertRaises(ValueError):
            cpe.uleb128(1 << 14, 2)


class Throughput(unittest.TestCase):

    def test_ideal_cycles_at_every_accepted_rate(self):
        with open(os.path.join(CASES, "throughput.json")) as handle:
            document = json.load(handle)
        for item in document["cases"]:
            payload = hex_bytes(item["payload"]) + bytes(item.get("pad", 0))
            decode = cpe.decode_page(item["width"], item["row_count"], payload)
            self.assertFalse(decode.error, item["name"])
            self.assertEqual(decode.bp_codes, item["bp_codes"], item["name"])
            self.assertEqual(decode.rle_headers, item["rle_headers"], item["name"])
            for rate in cpe.CODES_PER_CYCLE_ACCEPTED:
                with self.subTest(case=item["name"], rate=rate):
                    cycles = cpe.ideal_page_cycles(item["width"], item["row_count"], payload, rate)
                    self.assertEqual(cycles, item["cycles"][str(rate)])

    def test_rates_outside_3_to_6_are_refused(self):
        for rate in (0, 2, 7, 8):
            with self.assertRaises(ValueError):
                cpe.CpeModel(rate)
            with self.assertRaises(ValueError):
                cpe.run_cycles("bp", 8, rate)

    def test_behaviour_does_not_depend_on_the_rate(self):
        cases = load_cases("fill.json") + load_cases("decode.json")
        for case in cases:
            reference = run_case(case, 4)
            for rate in cpe.CODES_PER_CYCLE_ACCEPTED:
                model = run_case(case, rate)
                self.assertEqual(model.egress, reference.egress, case["name"])
                self.assertEqual(model.registers(), reference.registers(), case["name"])

    def test_package_value_is_accepted(self):
        self.assertIn(cpe.package_codes_per_cycle(), cpe.CODES_PER_CYCLE_ACCEPTED)


class BadExpected(unittest.TestCase):

    def test_wrong_expected_values_are_caught(self):
        cases = load_cases("bad_expected.json")
        self.assertTrue(cases)
        for case in cases:
            problems = compare(case["expect"], run_case(case))
            self.assertTrue(any("words" in problem for problem in problems), problems)
            self.assertTrue(any("result_count" in problem for problem in problems), problems)


# ============================================================================
# Independent decoder on a bit string
# ============================================================================

def reference_decode(width, row_count, payload):
    bits = "".join(format(byte, "08b")[::-1] for byte in payload)
    codes = []
    position = 0
    while len(codes) < row_count:
        header, shift = 0, 0
        while True:
            byte = int(bits[position:position + 8][::-1], 2)
            position += 8
            header |= (byte & 0x7F) << shift
            shift += 7
            if byte < 0x80:
                break
        if header % 2 == 0:
            size = 8 * ((width + 7) // 8)
            value = int(bits[position:position + width][::-1], 2)
            position += size
            codes += [value] * (header // 2)
        else:
            for _ in range(8 * (header // 2)):
                codes.append(int(bits[position:position + width][::-1], 2))
                position += width
    return codes[:row_count]


# ============================================================================
# Committed vectors
# ============================================================================

class Vectors(unittest.TestCase):

    def test_vectors_match_the_model(self):
        for name in VECTOR_SETS:
            with self.subTest(vector_set=name):
                base = os.path.join(VECTORS, name)
                for suffix in (".in", ".out", ".meta"):
                    self.assertTrue(os.path.isfile(base + suffix), "missing " + base + suffix)
                ingress = cpe.read_in_file(base + ".in")
                egress = cpe.read_out_file(base + ".out")
                meta = cpe.read_meta_file(base + ".meta")
                self.assertTrue(all(0 <= gap <= 255 for gap, _, _, _ in ingress))
                model = cpe.CpeModel()
                model.run([(data, keep, last) for _, data, keep, last in ingress])
                self.assertEqual(egress, model.egress)
                self.assertEqual(meta, cpe.meta_words(len(ingress), model))
                self.assertEqual(egress[0], cpe.ABORT_MARKER)
                cpe.parse_egress(egress)

    def test_vectors_are_up_to_date(self):
        sys.path.insert(0, os.path.join(ROOT, "tb"))
        import gen_vectors
        for name, build in gen_vectors.SETS:
            with self.subTest(vector_set=name):
                stream = build()
                ingress = cpe.read_in_file(os.path.join(VECTORS, name + ".in"))
                self.assertEqual(ingress, stream.beats)

    def test_vector_folder_size(self):
        total = sum(os.path.getsize(os.path.join(VECTORS, name)) for name in os.listdir(VECTORS))
        self.assertLess(total, 8 * 1024 * 1024)


if __name__ == "__main__":
    unittest.main()
