#!/usr/bin/env python3
# ============================================================================
# derive_plan.py
# cpe_top outline and partition origins from partition LEFs
# ============================================================================

import json
import math
import re
import sys

# Plan rules, in um
STRIP = 20.0          # west strip for the parser, queues and register block
STRIP_GAP = 2.0       # strip to the west partitions
CHANNEL = 10.0        # row and column channels
SOUTH = 10.0          # south channel under the lower row
NORTH_MIN = 10.0      # least band above the upper row
EAST_MIN = 2.0        # least margin east of u_lane3
NOTCH_GAP_MIN = 10.0  # combiner east edge to the notch
LIMIT = 12.0          # widest channel
CORE_MARGIN = 1.0     # die to core, before snapping to the site grid
SITE_X, SITE_Y = 0.054, 0.270
TRACK = 0.048         # M4 and M5 pin tracks
HEIGHT_STEP = 0.2     # H, so that W = 3H/2 stays on a 0.3 um step


def up(value):
    return round(math.ceil(value / TRACK - 1e-6) * TRACK, 4)


def down(value):
    return round(math.floor(value / TRACK + 1e-6) * TRACK, 4)


def outline(path, name):
    text = open(path).read()
    found = re.search(r"MACRO\s+%s\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % name, text, re.S)
    if not found:
        sys.exit(f"derive_plan.py: no SIZE for {name} in {path}")
    return float(found[1]), float(found[2])


def derive(lane_lef, combiner_lef):
    lane_w, lane_h = outline(lane_lef, "cpe_lane")
    comb_w, comb_h = outline(combiner_lef, "cpe_combiner")

    # Height: the lower row and a full row channel fit under the notch, the
    # upper row under the die's top, the lanes across the width, and the
    # combiner west of the notch
    x_west = up(STRIP + STRIP_GAP)
    y_upper = up(SOUTH) + lane_h + CHANNEL
    bounds = {
        "row channel under the notch": 2 * y_upper,
        "upper row and north band": y_upper + max(lane_h, comb_h) + NORTH_MIN,
        "three lanes across W": (x_west + 3 * lane_w + 2 * CHANNEL + EAST_MIN) / 1.5,
        "combiner west of the notch": x_west + lane_w + CHANNEL + comb_w + NOTCH_GAP_MIN,
    }
    height = round(math.ceil(max(bounds.values()) / HEIGHT_STEP - 1e-9) * HEIGHT_STEP, 4)
    width = round(1.5 * height, 4)
    notch_x, notch_y = 2 * width / 3, height / 2

    # Spare height is split between the south and row channels
    spare_y = notch_y - y_upper
    south = up(SOUTH) + spare_y / 2
    row_channel = CHANNEL + spare_y / 2

    # Upper row from the strip. Spare width goes to the notch gap, then to
    # the column channel, then to the strip.
    x1 = x_west
    x_comb = up(x1 + lane_w + CHANNEL)
    spare_upper = notch_x - x_comb - comb_w - LIMIT
    if spare_upper > 0:
        x_comb = max(x_comb, down(x1 + lane_w + min(LIMIT, CHANNEL + spare_upper)))
        spare_upper = notch_x - x_comb - comb_w - LIMIT
    if spare_upper > 0:
        x1 = up(x1 + spare_upper)
        x_comb = down(x1 + lane_w + LIMIT)

    # Lower row from the east edge. Spare width goes to the east margin up
    # to a channel's width, and the rest widens the strip under the row
    # channel, where the register block and the lane queues sit.
    span = 3 * lane_w + 2 * CHANNEL
    east = EAST_MIN + min(max(width - x_west - span - EAST_MIN, 0), LIMIT - EAST_MIN)
    x_lower = up(width - east - span)
    x2 = up(x_lower + lane_w + CHANNEL)
    x3 = up(x2 + lane_w + CHANNEL)
    y_lower = up(south)
    y_upper = up(y_lower + lane_h + row_channel)

    places = {
        "u_lane1": (x_lower, y_lower, "R0"),
        "u_lane2": (x2, y_lower, "R0"),
        "u_lane3": (x3, y_lower, "MY"),
        "u_lane0": (x1, y_upper, "MX"),
        "u_combiner": (x_comb, y_upper, "R0"),
    }
    return {
        "lane": [lane_w, lane_h], "combiner": [comb_w, comb_h], "bounds": bounds,
        "width": width, "height": height, "notch": [notch_x, notch_y],
        "strip_upper": x1 - STRIP_GAP, "strip_lower": x_lower - STRIP_GAP,
        "south": y_lower, "row_channel": y_upper - y_lower - lane_h, "upper_channel": x_comb - x1 - lane_w,
        "lower_channels": [x2 - x_lower - lane_w, x3 - x2 - lane_w],
        "north": height - y_upper - max(lane_h, comb_h),
        "east": width - x3 - lane_w, "notch_gap": notch_x - x_comb - comb_w,
        "places": places,
    }


def snap(value, step, upward):
    count = value / step
    return round((math.ceil(count - 1e-6) if upward else math.floor(count + 1e-6)) * step, 4)


def polygon(plan, kind, shape):
    width, height = plan["width"], plan["height"]
    notch_x, notch_y = plan["notch"]
    if kind == "core":
        low_x, low_y = snap(CORE_MARGIN, SITE_X, True), snap(CORE_MARGIN, SITE_Y, True)
        width, height = snap(width - CORE_MARGIN, SITE_X, False), snap(height - CORE_MARGIN, SITE_Y, False)
        notch_x, notch_y = snap(notch_x - CORE_MARGIN, SITE_X, False), snap(notch_y - CORE_MARGIN, SITE_Y, False)
    else:
        low_x = low_y = 0.0
    if shape == "rectangle":
        points = [low_x, low_y, width, height]
    else:
        points = [low_x, low_y, width, low_y, width, notch_y, notch_x, notch_y, notch_x, height, low_x, height]
    return " ".join(f"{value:g}" for value in points)


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: derive_plan.py die|core polygon|rectangle LANE_LEF COMBINER_LEF\n"
                 "       derive_plan.py json|tcl LANE_LEF COMBINER_LEF")
    if sys.argv[1] == "json":
        print(json.dumps(derive(sys.argv[2], sys.argv[3]), indent=1))
        return
    if sys.argv[1] == "tcl":
        plan = derive(sys.argv[2], sys.argv[3])
        places = " ".join(f"{name} {{{x:.4f} {y:.4f} {orient}}}" for name, (x, y, orient) in plan["places"].items())
        print(f"width {plan['width']:g} height {plan['height']:g} notch_x {plan['notch'][0]:g} "
              f"notch_y {plan['notch'][1]:g} places {{{places}}}")
        return
    kind, shape = sys.argv[1], sys.argv[2]
    if kind not in ("die", "core") or shape not in ("polygon", "rectangle"):
        sys.exit(f"derive_plan.py: unknown request {kind} {shape}")
    print(polygon(derive(sys.argv[3], sys.argv[4]), kind, shape))


if __name__ == "__main__":
    main()
