#!/usr/bin/env python3
"""Stand-in abstract of the lane, for the top's floorplan before the lane's own views exist."""

import argparse
import re
from pathlib import Path

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
PIN_LAYER = "M5"
PIN_WIDTH = 0.024
PIN_DEPTH = 0.3
# Pin centres sit on the top's M5 tracks (offset 0.012, pitch 0.048) whenever the lane's
# origin is a multiple of 0.048, in R0 and in MY alike, because the width is 0.024 off that pitch.
TRACK_OFFSET = 0.012
TRACK_PITCH = 0.048
PIN_STEP = 2
PIN_END_GAP = 0.6
BLOCKED = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]


def ports_of(rtl, module):
    text = Path(rtl).read_text()
    header = re.search(rf"module\s+{module}\s*\((.*?)\);", text, re.S)
    if header is None:
        raise SystemExit(f"lane_standin: no module {module} in {rtl}")
    ports = []
    for line in header.group(1).splitlines():
        found = re.match(r"\s*(input|output)\s+logic\s*(\[(\d+):(\d+)\])?\s*(\w+)", line)
        if not found:
            continue
        direction, _, high, low, name = found.groups()
        if high is None:
            ports.append((name, direction))
            continue
        for bit in range(int(low), int(high) + 1):
            ports.append((f"{name}[{bit}]", direction))
    return ports


def rect(x1, y1, x2, y2):
    return f"RECT {x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f} ;"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True, help="the lane's RTL file")
    parser.add_argument("--sites", type=int, default=1700)
    parser.add_argument("--rows", type=int, default=267)
    parser.add_argument("--strap-width", type=float, default=0.544)
    parser.add_argument("--strap-pitch", type=float, default=5.4)
    parser.add_argument("--strap-offset", type=float, default=1.35)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    width = round(args.sites * SITE_WIDTH, 3)
    height = round(args.rows * ROW_HEIGHT, 3)
    ports = ports_of(args.rtl, "sova_lane")

    # signal pins from the east corner of the north edge westwards, in port order
    first_track = int((width - PIN_END_GAP - TRACK_OFFSET) / TRACK_PITCH)
    pins = []
    for index, (name, direction) in enumerate(ports):
        centre = TRACK_OFFSET + (first_track - PIN_STEP * index) * TRACK_PITCH
        pins.append((name, direction, centre))
    pin_west = min(centre for _, _, centre in pins) - 0.2
    pin_east = max(centre for _, _, centre in pins) + 0.2

    # supply straps, VDD then VSS half a pitch on
    straps = {"VDD": [], "VSS": []}
    x = args.strap_offset
    while x + args.strap_width <= width:
        straps["VDD"].append(x)
        if x + args.strap_pitch / 2 + args.strap_width <= width:
            straps["VSS"].append(x + args.strap_pitch / 2)
        x += args.strap_pitch

    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "", "MACRO sova_lane",
             "  CLASS BLOCK ;", "  ORIGIN 0 0 ;", "  FOREIGN sova_lane 0 0 ;",
             f"  SIZE {width:.3f} BY {height:.3f} ;", "  SYMMETRY X Y ;"]
    for name, direction, centre in pins:
        use = "CLOCK" if name == "clk" else "SIGNAL"
        lines += [f"  PIN {name}", f"    DIRECTION {direction.upper()} ;", f"    USE {use} ;",
                  "    PORT", f"      LAYER {PIN_LAYER} ;",
                  "        " + rect(centre - PIN_WIDTH / 2, height - PIN_DEPTH, centre + PIN_WIDTH / 2, height),
                  "    END", f"  END {name}"]
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;"]
        for left in straps[net]:
            lines += ["    PORT", "      LAYER M7 ;", "        " + rect(left, 0, left + args.strap_width, height), "    END"]
        lines.append(f"  END {net}")

    # M1 to M7 blocked, less the pin corner on M5 and the straps on M7
    lines.append("  OBS")
    for layer in BLOCKED:
        lines.append(f"    LAYER {layer} ;")
        if layer == PIN_LAYER:
            lines.append("      " + rect(0, 0, width, height - PIN_DEPTH - 0.1))
            lines.append("      " + rect(0, height - PIN_DEPTH - 0.1, pin_west, height))
            lines.append("      " + rect(pin_east, height - PIN_DEPTH - 0.1, width, height))
        elif layer == "M7":
            edges = sorted(straps["VDD"] + straps["VSS"])
            gap_start = 0.0
            for left in edges:
                if left > gap_start:
                    lines.append("      " + rect(gap_start, 0, left, height))
                gap_start = left + args.strap_width
            if gap_start < width:
                lines.append("      " + rect(gap_start, 0, width, height))
        else:
            lines.append("      " + rect(0, 0, width, height))
    lines += ["  END", "END sova_lane", "", "END LIBRARY", ""]

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines))
    print(f"lane_standin: {width:.3f} x {height:.3f} um, {len(pins)} pins from x {pin_west:.3f} to {pin_east:.3f}, "
          f"{len(straps['VDD'])} VDD and {len(straps['VSS'])} VSS straps")


if __name__ == "__main__":
    main()
