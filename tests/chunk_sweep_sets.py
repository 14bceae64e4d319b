#!/usr/bin/env python3
# ============================================================================
# chunk_sweep_sets.py
# Four-lane vector sets of one turn length
# ============================================================================
#
# Usage: tests/chunk_sweep_sets.py --vectors FOLDER [--sources ROOT] [--scale N]
#                                  [--run-rows ROWS] KIND WIDTH BEATS
#        tests/chunk_sweep_sets.py --page-beats [--run-rows ROWS] KIND WIDTH
#
# Writes the fourlane_runs set (KIND runs, repeated runs of ROWS rows, 64 by
# default) or the fourlane set (KIND codes, one bit-packed run a page) into
# FOLDER, each lane's turn taking BEATS payload beats. --scale multiplies the
# rounds, so that the sweep can take the steady rate between two lengths of
# one set. The generator, model, bench and package are read from ROOT, the
# repository by default. The last line printed starts with "point" and gives
# the figures that the sweep reads. Exit status 3 for a run-header turn that
# needs more than one page, which the page rule does not allow.
# --page-beats prints the payload beats of a full 4,096-row page of KIND at
# WIDTH and writes nothing.

import argparse
import importlib
import os
import re
import sys

sys.dont_write_bytecode = True
REPOSITORY = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

SET_NAMES     = {"runs": "fourlane_runs", "codes": "fourlane"}
SEEDS         = {"runs": 113, "codes": 103}
RUN_ROWS      = 64
GROUPS_MAX    = 512
TARGET_CYCLES = 2500
ROUNDS_MIN    = 4
PAGE_RULE     = 3
BOUNDARY_COST = 2
CHUNK_IDLE    = 1
QUEUE_SLACK   = 1


class SweepError(Exception):
    pass


class PageRuleError(SweepError):
    pass


# ============================================================================
# Sources
# ============================================================================

def load_sources(root):
    for path in ("tb/gen_vectors.py", "model/cpe_model.py"):
        if not os.path.isfile(os.path.join(root, path)):
            raise SweepError("%s holds no %s" % (root, path))
    sys.path.insert(0, os.path.join(root, "model"))
    sys.path.insert(0, os.path.join(root, "tb"))
    vectors = importlib.import_module("gen_vectors")
    cpe = importlib.import_module("cpe_model")
    if vectors.cpe is not cpe:
        raise SweepError("gen_vectors.py and cpe_model.py come from different trees")
    return vectors, cpe


def read_parameter(path, name):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise SweepError("cannot read %s: %s" % (path, error))
    match = re.search(r"localparam\s+int\s+%s\s*=\s*(\d+)\s*;" % name, text)
    if match is None:
        raise SweepError("%s sets no %s" % (path, name))
    return int(match.group(1))


class Limits:

    def __init__(self, root, cpe):
        bench = os.path.join(root, "tb", "cpe_tb.sv")
        package = os.path.join(root, "rtl", "cpe_pkg.sv")
        self.in_depth = read_parameter(bench, "IN_DEPTH")
        self.out_depth = read_parameter(bench, "OUT_DEPTH")
        self.queue_beats = read_parameter(package, "LANE_QUEUE_BEATS")
        self.codes_per_cycle = read_parameter(package, "CODES_PER_CYCLE")
        cpe.check_codes_per_cycle(self.codes_per_cycle)


# ============================================================================
# Turn plans
# ============================================================================

def payload_beats(cpe, size):
    return -(-size // cpe.BEAT_BYTES)


class Turn:
    """One lane's turn: the rows of each page and what the turn decodes."""

    def __init__(self, kind, width, beats, pages, count, run_rows=RUN_ROWS):
        self.kind = kind
        self.width = width
        self.beats = beats
        self.pages = pages
        self.count = count
        self.run_rows = run_rows

    @property
    def rows(self):
        return sum(self.pages)

    def describe(self):
        if self.kind == "runs":
            sizes = "+".join(str(rows // self.run_rows) for rows in self.pages)
            return "%d runs of %d rows a turn, pages of %s runs" % (self.count, self.run_rows, sizes)
        return "%d codes a turn, one page of %d groups" % (self.count, self.count // 8)


def run_bytes_of(cpe, width, run_rows):
    size = len(cpe.encode_runs(width, [cpe.rle_run(run_rows, 0)]))
    expected = len(cpe.uleb128(run_rows << 1)) + cpe.value_bytes(width)
    if size != expected:
        raise SweepError("a %d-row run at width %d takes %d bytes, not %d" % (run_rows, width, size, expected))
    return size


def runs_turn(cpe, width, beats, run_rows=RUN_ROWS):
    run_bytes = run_bytes_of(cpe, width, run_rows)
    page_runs = cpe.PAGE_ROWS_MAX // run_rows

    # A lane's second page in one turn lies more than 4,096 rows ahead of
    # the lanes still to send, so the page rule fills them and rejects their
    # pages for row order
    if beats * cpe.BEAT_BYTES // run_bytes > page_runs:
        raise PageRuleError("a turn of %d beats holds more than the %d runs of one 4,096-row page" % (beats, page_runs))

    # Full pages first; a page rounded up to whole beats can push the turn past its beats
    runs = beats * cpe.BEAT_BYTES // run_bytes
    while runs > 0:
        pages = [page_runs] * (runs // page_runs)
        if runs % page_runs:
            pages.append(runs % page_runs)
        used = sum(payload_beats(cpe, count * run_bytes) for count in pages)
        if used <= beats:
            break
        runs -= 1
    if runs == 0 or used != beats:
        raise SweepError("runs at width %d fill %d payload beats of a %d-beat turn" % (width, used if runs else 0, beats))
    return Turn("runs", width, beats, [run_rows * count for count in pages], runs, run_rows)


def codes_turn(cpe, width, beats):
    room = beats * cpe.BEAT_BYTES
    groups = 0
    for count in range(1, GROUPS_MAX + 1):
        if len(cpe.uleb128(count << 1 | 1)) + count * width <= room:
            groups = count
    if groups == 0:
        raise SweepError("no group of 8 codes at width %d fits in %d bytes" % (width, room))
    size = len(cpe.uleb128(groups << 1 | 1)) + groups * width
    if payload_beats(cpe, size) != beats:
        raise SweepError("%d groups at width %d take %d payload beats, not %d" % (
            groups, width, payload_beats(cpe, size), beats))
    return Turn("codes", width, beats, [8 * groups], 8 * groups)


def full_page_beats(cpe, kind, width, run_rows):
    """Payload beats of a 4,096-row page of one kind."""
    if kind == "runs":
        size = cpe.PAGE_ROWS_MAX // run_rows * run_bytes_of(cpe, width, run_rows)
    else:
        groups = cpe.PAGE_ROWS_MAX // 8
        size = len(cpe.uleb128(groups << 1 | 1)) + groups * width
    return payload_beats(cpe, size)


# ============================================================================
# Rounds
# ============================================================================

def round_cycles(turn, limits):
    """Rough cycles a round of four turns takes on the bench."""
    pages = len(turn.pages)
    turn_beats = turn.beats + pages
    ingress = turn_beats + CHUNK_IDLE * pages
    if turn.kind == "runs":
        work = turn.count + BOUNDARY_COST * pages
    else:
        work = 1 + -(-turn.count // limits.codes_per_cycle) + BOUNDARY_COST

    # A turn longer than the lane queue holds the ingress until the lane has
    # worked through all but the queued beats, so the lanes after it wait.
    # One beat of slack beyond the queue fits the windows the bench reads.
    held = work * max(0, turn_beats - limits.queue_beats - QUEUE_SLACK) / turn_beats
    return max(work, 4 * max(ingress, held))


def rounds_for(turn, limits):
    return max(ROUNDS_MIN, int(round(TARGET_CYCLES / round_cycles(turn, limits))))


# ============================================================================
# Set
# ============================================================================

def build(vectors, cpe, turn, rounds):
    stream = vectors.Stream(SEEDS[turn.kind])
    generator = stream.random
    for lane in range(cpe.LANES):
        stream.bitmap(lane, vectors.random_predicate(generator, bits=2, invert=0))

    stream.group(0, turn.rows * rounds, 0xF, cpe.MODE_BITMAP)
    for index in range(rounds):
        for lane in range(cpe.LANES):
            row = turn.rows * index
            used = 0
            for rows in turn.pages:
                if turn.kind == "runs":
                    runs = vectors.rle_page(generator, turn.width, [turn.run_rows] * (rows // turn.run_rows))
                else:
                    runs = [cpe.bp_run([generator.getrandbits(turn.width) for _ in range(rows)])]
                used += payload_beats(cpe, len(cpe.encode_runs(turn.width, runs)))
                stream.page(lane, turn.width, row, rows, runs)
                row += rows
            if used != turn.beats:
                raise SweepError("a turn took %d payload beats, not %d" % (used, turn.beats))
    return stream


def verify(cpe, turn, rounds, stream, limits):
    """The model must decode every page of the set into one clean packet."""
    model = stream.model
    registers = model.registers()
    sent = cpe.LANES * rounds * turn.count
    decoded = model.rle_headers if turn.kind == "runs" else model.bp_codes
    other = model.bp_codes if turn.kind == "runs" else model.rle_headers

    # A turn of more than 4,096 rows breaks the page rule: the lanes still to
    # send are zero-filled and their pages rejected for row order
    if registers["REJECT_COUNT"]:
        detail = "the model rejects %d chunks, last reason %d" % (registers["REJECT_COUNT"], registers["LAST_REJECT"])
        if turn.rows > cpe.PAGE_ROWS_MAX:
            detail += "; a turn of %d rows is more than the page rule's %d" % (turn.rows, cpe.PAGE_ROWS_MAX)
        raise SweepError(detail)
    try:
        packets = cpe.parse_egress(model.egress)
    except cpe.EgressError as error:
        raise SweepError("the model's egress does not parse: %s" % error)
    if len(packets) != 1 or model.group_open():
        raise SweepError("the set gives %d packets, not one closed group" % len(packets))
    if packets[0]["flags"] or packets[0]["lane_error"]:
        raise SweepError("the packet has flags %s, lane errors %x" % (packets[0]["flags"], packets[0]["lane_error"]))
    if decoded != sent or other:
        raise SweepError("the model decodes %d of the %d %s sent, and %d of the other kind" % (
            decoded, sent, turn.kind, other))

    if len(stream.beats) + 1 > limits.in_depth:
        raise SweepError("%d ingress beats and the sentinel are more than the bench's %d" % (
            len(stream.beats), limits.in_depth))
    if len(model.egress) + 1 > limits.out_depth:
        raise SweepError("%d egress beats and the sentinel are more than the bench's %d" % (
            len(model.egress), limits.out_depth))
    return sent


def estimate(vectors, cpe, stream, limits):
    model = cpe.CpeModel(limits.codes_per_cycle)
    model.run([(data, keep, last) for _, data, keep, last in stream.beats])
    return vectors.estimate_cycles(stream, model)


# ============================================================================
# Main
# ============================================================================

def check_options(cpe, args):
    if not 1 <= args.width <= cpe.WIDTH_MAX:
        raise SweepError("width %d is outside 1 to %d" % (args.width, cpe.WIDTH_MAX))
    if not 1 <= args.run_rows <= cpe.PAGE_ROWS_MAX:
        raise SweepError("runs of %d rows are outside 1 to %d" % (args.run_rows, cpe.PAGE_ROWS_MAX))


def main():
    parser = argparse.ArgumentParser(description="Four-lane vector set of one turn length")
    parser.add_argument("kind", choices=sorted(SET_NAMES))
    parser.add_argument("width", type=int)
    parser.add_argument("beats", type=int, nargs="?")
    parser.add_argument("--vectors", help="folder that receives the set")
    parser.add_argument("--sources", default=REPOSITORY, help="copy of the repository to import from")
    parser.add_argument("--scale", type=int, default=1, help="multiplies the rounds")
    parser.add_argument("--run-rows", type=int, default=RUN_ROWS, help="rows of each repeated run")
    parser.add_argument("--page-beats", action="store_true", help="print the payload beats of a full page")
    args = parser.parse_args()

    if args.page_beats:
        if args.beats is not None or args.vectors is not None:
            sys.exit("chunk_sweep_sets: --page-beats takes no BEATS or --vectors")
        try:
            _, cpe = load_sources(os.path.realpath(args.sources))
            check_options(cpe, args)
            print(full_page_beats(cpe, args.kind, args.width, args.run_rows))
        except (SweepError, ValueError) as error:
            sys.exit("chunk_sweep_sets: %s at width %d: %s" % (args.kind, args.width, error))
        return 0
    if args.beats is None or args.vectors is None:
        sys.exit("chunk_sweep_sets: give BEATS and --vectors, or --page-beats")

    folder = os.path.realpath(args.vectors)
    sources = os.path.realpath(args.sources)

    # The committed vectors are locked; a slip of --vectors must not rewrite them
    if folder in (os.path.realpath(os.path.join(REPOSITORY, "tb", "vectors")),
                  os.path.realpath(os.path.join(sources, "tb", "vectors"))):
        sys.exit("chunk_sweep_sets: %s is a source tree's own vector folder" % folder)
    if not os.path.isdir(folder):
        sys.exit("chunk_sweep_sets: no folder %s" % folder)

    try:
        vectors, cpe = load_sources(sources)
        limits = Limits(sources, cpe)
        check_options(cpe, args)
        if args.beats < 1:
            raise SweepError("a turn takes at least one payload beat")
        if args.kind == "runs":
            turn = runs_turn(cpe, args.width, args.beats, args.run_rows)
        else:
            turn = codes_turn(cpe, args.width, args.beats)

        # Rounds, cut back where the estimate passes the generator's budget
        if args.scale < 1:
            raise SweepError("the scale must be at least 1")
        rounds = rounds_for(turn, limits) * args.scale
        while True:
            stream = build(vectors, cpe, turn, rounds)
            sent = verify(cpe, turn, rounds, stream, limits)
            cycles = estimate(vectors, cpe, stream, limits)
            if cycles <= vectors.CYCLE_BUDGET:
                break
            fewer = min(rounds - 1, rounds * vectors.CYCLE_BUDGET * 9 // (cycles * 10))
            if fewer < 2:
                raise SweepError("two rounds need about %d cycles, above %d" % (cycles, vectors.CYCLE_BUDGET))
            rounds = fewer

        vectors.write_set(folder, SET_NAMES[args.kind], stream)
    except PageRuleError as error:
        print("chunk_sweep_sets: %s at width %d, %d beats: %s" % (args.kind, args.width, args.beats, error))
        return PAGE_RULE
    except (SweepError, RuntimeError, ValueError) as error:
        sys.exit("chunk_sweep_sets: %s at width %d, %d beats: %s" % (args.kind, args.width, args.beats, error))

    print("%s: %s, %d rows a page, %d rounds, %d %s, %d ingress beats, ~%d cycles" % (
        SET_NAMES[args.kind], turn.describe(), max(turn.pages), rounds, sent, args.kind,
        len(stream.beats), cycles))
    print("point %s %d %d %d %d %d %d %d" % (
        args.kind, args.width, args.beats, len(turn.pages), max(turn.pages), rounds, sent, len(stream.beats)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
