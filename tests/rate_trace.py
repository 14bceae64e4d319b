#!/usr/bin/env python3
# ============================================================================
# rate_trace.py
# Lost-cycle counts from a rate trace
# ============================================================================
#
# Usage: tests/rate_trace.py TRACE BENCH_LOG [SET ...]
#        tests/rate_trace.py TRACE --show LANE FIRST LAST
#
# Reads the per-cycle trace of tests/run_rate_trace.sh and the bench log
# that names each set's ingress window, and prints for each set how the
# parser and each lane's decoder spent every cycle of the window. A cycle in
# which a decoder waits for payload or for a header is charged to what the
# parser was doing then. Exit status 1 when a file or a window cannot be
# read, or when a line of the trace does not parse. --show prints one lane's
# line for each cycle from FIRST to LAST.

import re
import sys

FIELDS = 31
LANES = 4

PARSER_STATES = ["HEAD", "DECIDE", "FILL", "CLOSE", "OPEN", "WRITE", "PAY", "DISC"]
IDLE, DECODE, FILL, DRAIN, LOAD = range(5)
RUN_HEADER, RUN_PACKED, RUN_REPEAT = range(3)

# Classes in print order
WORK = ["run header", "packed header", "codes step", "repeat step"]
LOST = ["past end", "page open", "end wait", "load", "zero fill", "drain",
        "credit", "starved: parser blocked by full queue", "starved: parser header cycles",
        "starved: parser on other lane", "starved: parser on own lane", "starved: ingress empty",
        "starved: in flight", "other"]


def fail(message):
    print("RATE TRACE FAIL: " + message)
    sys.exit(1)


def bit(value, index):
    return (value >> index) & 1


def windows(log_path):
    found = {}
    pattern = re.compile(r"^set (\S+): \d+ ingress beats, \d+ egress beats, ingress from cycle (-?\d+) to (-?\d+)")
    try:
        with open(log_path) as handle:
            for line in handle:
                match = pattern.match(line)
                if match:
                    found[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    except OSError as error:
        fail("cannot read %s: %s" % (log_path, error))
    return found


def parser_class(row):
    state = PARSER_STATES[row["parser_state"]]
    moved = row["parser_valid"] and row["parser_ready"]
    if not row["parser_valid"] and state in ("HEAD", "DECIDE", "PAY", "DISC"):
        return "ingress empty"
    if state == "HEAD":
        return "header beat taken" if moved else "header wait"
    if state == "DECIDE":
        return "decide, payload beat taken" if moved else "decide, no beat taken"
    if state == "PAY":
        if moved:
            return "payload beat taken"
        return "payload held: lane %d busy" % row["parser_own"]
    return state.lower()


PARSER_LIST = ["header beat taken", "header wait", "decide, payload beat taken", "decide, no beat taken",
               "payload beat taken"] + ["payload held: lane %d busy" % lane for lane in range(LANES)] + \
              ["fill", "write", "close", "open", "disc", "ingress empty"]


def starved_cause(row, lane):
    state, own, parser_valid = row["parser_state"], row["parser_own"], row["parser_valid"]
    queue_empty = ((row["queue_used"] >> (8 * lane)) & 0xFF) == 0 and not bit(row["queue_staged"], lane)
    if not queue_empty:
        return "starved: in flight"
    if PARSER_STATES[state] in ("HEAD", "DECIDE"):
        return "starved: parser header cycles" if parser_valid else "starved: ingress empty"
    if PARSER_STATES[state] in ("PAY", "WRITE", "FILL"):
        if own == lane:
            return "starved: parser on own lane"
        if bit(row["queue_full"], own):
            return "starved: parser blocked by full queue"
        if not parser_valid:
            return "starved: ingress empty"
        return "starved: parser on other lane"
    return "other"


def classify(row, lane):
    state = (row["decoder_state"] >> (3 * lane)) & 7
    mode = (row["decoder_mode"] >> (2 * lane)) & 3
    act = bit(row["act_decode"], lane)
    exhausted = bit(row["decoder_exhausted"], lane)
    if act:
        if exhausted:
            return "past end", 0
        if mode == RUN_HEADER:
            return ("run header" if bit(row["head_run"], lane) else "packed header"), 0
        if mode == RUN_PACKED:
            return "codes step", (row["step_codes"] >> (3 * lane)) & 7
        return "repeat step", 0
    if bit(row["decoder_start"], lane):
        return "page open", 0
    if state == LOAD:
        return "load", 0
    if state == FILL:
        return "zero fill", 0
    if state == DRAIN:
        return "drain", 0
    if not bit(row["budget_ok"], lane):
        return "credit", 0
    if bit(row["decoder_ending"], lane):
        if not bit(row["next_valid"], lane):
            return starved_cause(row, lane), 0
        return "other", 0
    if state == DECODE:
        if bit(row["decoder_dry"], lane) or (bit(row["decoder_tail"], lane) and exhausted):
            return "end wait", 0
        if not bit(row["decoder_room"], lane):
            return starved_cause(row, lane), 0
        return "other", 0
    if state == IDLE:
        if not bit(row["next_valid"], lane):
            return starved_cause(row, lane), 0
        return "other", 0
    return "other", 0


NAMES = ["cycle", "parser_state", "parser_own", "parser_flags", "queue_write", "queue_full",
         "queue_staged", "queue_valid", "queue_used", "port_valid", "port_ready", "lane_valid",
         "lane_ready", "beat_valid", "beat_ready", "decoder_state", "decoder_mode", "act_decode",
         "decoder_start", "decoder_ending", "decoder_room", "decoder_tail", "decoder_dry",
         "decoder_exhausted", "budget_ok", "next_valid", "chunk_open", "step_codes", "head_run"]


def parse(line, number):
    fields = line.split()
    if len(fields) != len(NAMES):
        fail("line %d of the trace has %d fields, not %d" % (number, len(fields), len(NAMES)))
    row = {}
    try:
        row["cycle"] = int(fields[0])
        row["parser_state"] = int(fields[1])
        row["parser_own"] = int(fields[2])
        if not re.fullmatch(r"[01]{2}", fields[3]):
            raise ValueError(fields[3])
        row["parser_valid"] = int(fields[3][0])
        row["parser_ready"] = int(fields[3][1])
        for name, text in zip(NAMES[4:], fields[4:]):
            row[name] = int(text, 16)
    except ValueError:
        fail("line %d of the trace does not parse: %s" % (number, line.strip()))
    return row


DECODER_STATES = ["IDLE", "DECODE", "FILL", "DRAIN", "LOAD"]


def show(trace_path, lane, first, last):
    print("%-7s %-7s %-4s %-5s | %-5s %-6s %-4s | %-5s %-5s | %-6s %-4s %-5s %-4s %-4s %-5s" % (
        "Cycle", "Parser", "Own", "Take", "Used", "Staged", "Full", "Port", "Lane", "Dec", "Mode", "Issue",
        "Open", "End", "Class"))
    with open(trace_path) as handle:
        for number, line in enumerate(handle, 1):
            row = parse(line, number)
            if not first <= row["cycle"] <= last:
                continue
            state = (row["decoder_state"] >> (3 * lane)) & 7
            kind, _ = classify(row, lane)
            print("%-7d %-7s %-4d %-5d | %-5d %-6d %-4d | %d/%-3d %d/%-3d | %-6s %-4d %-5d %-4d %-4d %s" % (
                row["cycle"], PARSER_STATES[row["parser_state"]], row["parser_own"],
                row["parser_valid"] & row["parser_ready"],
                (row["queue_used"] >> (8 * lane)) & 0xFF, bit(row["queue_staged"], lane), bit(row["queue_full"], lane),
                bit(row["port_valid"], lane), bit(row["port_ready"], lane),
                bit(row["lane_valid"], lane), bit(row["lane_ready"], lane),
                DECODER_STATES[state] if state < len(DECODER_STATES) else state,
                (row["decoder_mode"] >> (2 * lane)) & 3, bit(row["act_decode"], lane),
                bit(row["decoder_start"], lane), bit(row["decoder_ending"], lane), kind))


def main(arguments):
    if len(arguments) == 5 and arguments[1] == "--show":
        try:
            show(arguments[0], int(arguments[2]), int(arguments[3]), int(arguments[4]))
        except (OSError, ValueError) as error:
            fail("cannot show the trace: %s" % error)
        return
    if len(arguments) < 2:
        fail("usage: rate_trace.py TRACE BENCH_LOG [SET ...]")
    trace_path, log_path = arguments[0], arguments[1]
    found = windows(log_path)
    sets = arguments[2:] or sorted(found)
    for name in sets:
        if name not in found:
            fail("the bench log gives no window for set %s" % name)

    counts = {name: [dict() for _ in range(LANES)] for name in sets}
    parser = {name: dict() for name in sets}
    codes = {name: [0] * LANES for name in sets}
    seen = {name: 0 for name in sets}
    try:
        with open(trace_path) as handle:
            for number, line in enumerate(handle, 1):
                row = parse(line, number)
                for name in sets:
                    first, last = found[name]
                    if first <= row["cycle"] <= last:
                        seen[name] += 1
                        kind = parser_class(row)
                        parser[name][kind] = parser[name].get(kind, 0) + 1
                        for lane in range(LANES):
                            kind, count = classify(row, lane)
                            counts[name][lane][kind] = counts[name][lane].get(kind, 0) + 1
                            codes[name][lane] += count
    except OSError as error:
        fail("cannot read %s: %s" % (trace_path, error))

    for name in sets:
        first, last = found[name]
        window = last - first + 1
        if seen[name] != window:
            fail("set %s: the trace holds %d of the window's %d cycles" % (name, seen[name], window))
        print("Set %s, cycles %d to %d (%d cycles)" % (name, first, last, window))
        print("  %-40s %8s" % ("Parser", "Cycles"))
        for kind in PARSER_LIST:
            if parser[name].get(kind):
                print("  %-40s %8d" % (kind, parser[name][kind]))
        for kind in sorted(set(parser[name]) - set(PARSER_LIST)):
            fail("set %s: parser class %s has no place in the table" % (name, kind))
        print("  %-40s %8s %8s %8s %8s" % ("Class", "Lane 0", "Lane 1", "Lane 2", "Lane 3"))
        for kind in WORK + LOST:
            values = [counts[name][lane].get(kind, 0) for lane in range(LANES)]
            if any(values):
                print("  %-40s %8d %8d %8d %8d" % (kind, *values))
        print("  %-40s %8d %8d %8d %8d" % ("codes", *codes[name]))
        print()


if __name__ == "__main__":
    main(sys.argv[1:])
