#!/usr/bin/env python3
# ==============================================================================
# floorplan_bad.py             Bad floorplans made from a placed DEF
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a placed DEF with a macro or a supply trunk moved.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--macro", help="pattern of the macro instance to move")
    parser.add_argument("--macro-dy", type=float, default=0.0, help="move of the macro to the north, in um")
    parser.add_argument("--trunk", type=int, help="index from the west of the TopMetal1 trunk to move")
    parser.add_argument("--trunk-dx", type=float, default=0.0, help="move of that trunk to the east, in um")
    args = parser.parse_args()

    text = Path(args.def_file).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])

    if args.macro:
        pattern = re.compile(r"(-\s+(\S+)\s+\S+\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*-?\d+\s+)(-?\d+)(\s*\))")
        moved = 0

        def move(match):
            nonlocal moved
            if not re.search(args.macro, match[2].replace("\\", "")):
                return match[0]
            moved += 1
            return f"{match[1]}{int(match[3]) + round(args.macro_dy * units)}{match[4]}"

        text = pattern.sub(move, text)
        if moved != 1:
            sys.exit(f"FAIL: {moved} instances match {args.macro}, not one")

    if args.trunk is not None:
        stripe = re.compile(r"(TopMetal1\s+19000\s+\+\s+SHAPE\s+STRIPE\s+\(\s*)(-?\d+)(\s+-?\d+\s*\)\s+\(\s*)(-?\d+)")
        xs = sorted({int(match[2]) for match in stripe.finditer(text)})
        trunks = []
        for x in xs:
            if trunks and x - trunks[-1][-1] <= 21 * units:
                trunks[-1].append(x)
            else:
                trunks.append([x])
        if args.trunk >= len(trunks):
            sys.exit(f"FAIL: {len(trunks)} trunks, no trunk {args.trunk}")
        chosen = set(trunks[args.trunk])
        shift = round(args.trunk_dx * units)

        def move_stripe(match):
            if int(match[2]) not in chosen:
                return match[0]
            return f"{match[1]}{int(match[2]) + shift}{match[3]}{int(match[4]) + shift}"

        text = stripe.sub(move_stripe, text)

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    print(f"wrote {args.out}")


if __name__ == "__main__":
    main()
