#!/usr/bin/env python3
# ============================================================================
# check_chunk_rates.py
# Chunk sweep rates against their limits
# ============================================================================
#
# Usage: tests/check_chunk_rates.py CSV --runs-min RATE --codes-min RATE
#                                   (--from-beats A --to-beats B | --contract B)
#                                   [--widths LIST] [--beats LIST]
#
# Every point of the CSV from A to B beats must meet its kind's minimum at
# its steady rate, and each kind must have a point at every width of LIST
# (1,4,10 by default) and every beat count of LIST inside the range (each
# whole number by default). A run-header turn longer than one 4,096-row page
# breaks the page rule, so run headers are required only up to that page.
# --contract B judges each kind and width from the shortest page of the
# ingress contract (Interface Specification, section 7.2) up to B beats.

import argparse
import sys

HEADER    = ("kind,width,beats,pages_a_turn,rows_a_page,rounds,cycles,count,"
             "rounds_short,cycles_short,count_short,window_rate,steady_rate")
KINDS     = ("runs", "codes")
WIDTHS    = "1,4,10"
TOLERANCE = 0.00005


class Malformed(Exception):
    pass


def shortest(kind, width):
    """Shortest page of the ingress contract, in payload beats."""
    if kind == "runs":
        return 2 if width <= 8 else 3
    return 1 if width <= 7 else 2


def page_beats(width):
    """Payload beats of a 4,096-row page of 64-row runs."""
    run_bytes = 2 + -(-width // 8)
    return 64 * run_bytes // 32


def whole_list(text, name):
    try:
        values = [int(item) for item in text.split(",")]
    except ValueError:
        sys.exit("check_chunk_rates: %s must be a comma-separated list of whole numbers, not %s" % (name, text))
    return values


# ============================================================================
# Reading
# ============================================================================

def parse_row(line):
    fields = line.split(",")
    if len(fields) != len(HEADER.split(",")):
        raise Malformed("%d fields, not %d" % (len(fields), len(HEADER.split(","))))
    kind = fields[0]
    if kind not in KINDS:
        raise Malformed("kind %r is neither runs nor codes" % kind)
    try:
        width, beats, pages, rows, rounds, cycles, count, rounds_short, cycles_short, count_short = (
            int(item) for item in fields[1:11])
        window = float(fields[11])
        rate = float(fields[12])
    except ValueError:
        raise Malformed("a figure is not a number")
    if not 1 <= width <= 10 or min(beats, pages, rows, rounds, cycles, count) < 1 \
            or min(rounds_short, cycles_short, count_short) < 1:
        raise Malformed("a figure is out of range")
    if rounds <= rounds_short or cycles <= cycles_short or count <= count_short:
        raise Malformed("the longer set is not longer than the shorter one")
    for text, value in ((fields[11], window), (fields[12], rate)):
        if text != "%.4f" % value:
            raise Malformed("rate %s is not given to four decimals" % text)

    # The window rate is the count over the window and four lanes, the
    # steady rate the same between the two lengths of the set
    expected = count / cycles / 4
    if abs(window - expected) > TOLERANCE:
        raise Malformed("window rate %s is not %d over %d cycles and 4 lanes (%.4f)" % (fields[11], count, cycles, expected))
    expected = (count - count_short) / (cycles - cycles_short) / 4
    if abs(rate - expected) > TOLERANCE:
        raise Malformed("steady rate %s is not %d over %d cycles and 4 lanes (%.4f)" % (
            fields[12], count - count_short, cycles - cycles_short, expected))
    return kind, width, beats, rate


def read_points(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        sys.exit("check_chunk_rates: cannot read %s: %s" % (path, error))

    points = {}
    problems = []
    if not lines:
        problems.append("%s is empty" % path)
        return points, problems
    if lines[0].strip() != HEADER:
        problems.append("line 1 is not the header %s" % HEADER)
    for number, line in enumerate(lines[1:], 2):
        try:
            kind, width, beats, rate = parse_row(line.strip())
        except Malformed as error:
            problems.append("line %d malformed, %s: %s" % (number, error, line))
            continue
        if (kind, width, beats) in points:
            problems.append("line %d repeats %s at width %d, %d beats" % (number, kind, width, beats))
            continue
        points[(kind, width, beats)] = rate
    if not points and len(lines) == 1:
        problems.append("%s holds no point" % path)
    return points, problems


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Judge a chunk sweep CSV against rate limits")
    parser.add_argument("csv")
    parser.add_argument("--runs-min", type=float, required=True, help="run headers a cycle a lane")
    parser.add_argument("--codes-min", type=float, required=True, help="codes a cycle a lane")
    parser.add_argument("--from-beats", type=int)
    parser.add_argument("--to-beats", type=int)
    parser.add_argument("--contract", type=int, help="longest page of the contract, in payload beats")
    parser.add_argument("--widths", default=WIDTHS, help="widths each kind must have, comma-separated")
    parser.add_argument("--beats", help="beat counts each kind must have, comma-separated")
    args = parser.parse_args()

    if args.contract is not None:
        if args.from_beats is not None or args.to_beats is not None:
            sys.exit("check_chunk_rates: --contract takes no --from-beats or --to-beats")
        args.from_beats, args.to_beats = 1, args.contract
    elif args.from_beats is None or args.to_beats is None:
        sys.exit("check_chunk_rates: give --from-beats and --to-beats, or --contract")
    if args.from_beats < 1 or args.to_beats < args.from_beats:
        sys.exit("check_chunk_rates: the range %d to %d beats is empty" % (args.from_beats, args.to_beats))

    def inside(kind, width, beats):
        low = shortest(kind, width) if args.contract is not None else args.from_beats
        high = args.to_beats
        if kind == "runs":
            high = min(high, page_beats(width))
        return low <= beats <= high
    minimum = {"runs": args.runs_min, "codes": args.codes_min}
    widths = whole_list(args.widths, "--widths")
    if args.beats is None:
        wanted_beats = list(range(args.from_beats, args.to_beats + 1))
    else:
        wanted_beats = [beats for beats in whole_list(args.beats, "--beats") if args.from_beats <= beats <= args.to_beats]

    points, problems = read_points(args.csv)
    for problem in problems:
        print("MALFORMED  %s" % problem)

    # Points missing inside the range
    missing = []
    for kind in KINDS:
        for width in widths:
            for beats in wanted_beats:
                if not inside(kind, width, beats):
                    continue
                if (kind, width, beats) not in points:
                    missing.append((kind, width, beats))
                    print("MISSING  %s at width %d, %d beats" % (kind, width, beats))

    # Limits
    judged = 0
    misses = 0
    for (kind, width, beats), rate in sorted(points.items()):
        if not inside(kind, width, beats):
            continue
        judged += 1
        if rate < minimum[kind]:
            misses += 1
            print("MISS  %s at width %d, %d beats: %.4f below %g" % (kind, width, beats, rate, minimum[kind]))

    scope = ("inside the contract of %d beats" % args.contract if args.contract is not None
             else "from %d to %d beats" % (args.from_beats, args.to_beats))
    summary = "%d points judged %s, %d misses, %d missing, %d malformed" % (
        judged, scope, misses, len(missing), len(problems))
    if problems or missing or misses or judged == 0:
        print("chunk rates FAILED: %s%s" % (summary, ", none in the range" if judged == 0 else ""))
        return 1
    print("chunk rates passed: %s" % summary)
    return 0


if __name__ == "__main__":
    sys.exit(main())
