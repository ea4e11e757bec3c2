#!/usr/bin/env python3
# Routed wires over the sensor keep-out

import argparse
import re
import sys

BLOCKED = {"M1", "M2", "M3", "M4"}


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--centre-x", type=float, default=0.4, help="keep-out centre as a share of the die width")
    parser.add_argument("--centre-y", type=float, default=0.5, help="keep-out centre as a share of the die height")
    parser.add_argument("--half", type=float, default=14.0, help="half side of the keep-out with its halo, in um")
    return parser.parse_args()


def via_layers(name):
    # Vias of the kit are named by their two metals, such as VIA12 or M4_M5
    digits = re.findall(r"\d", re.sub(r"_\d+$", "", name.upper().replace("VIA", "")))
    return {f"M{digit}" for digit in digits[:2]}


def main():
    args = parse_args()
    units = None
    die = None
    section = None
    statement = []
    nets = 0
    segments = 0
    hits = []

    with open(args.def_file) as handle:
        text = handle.read()

    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        sys.exit("Keep-out wires: no UNITS line in the DEF")
    units = int(match.group(1))
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not match:
        sys.exit("Keep-out wires: no DIEAREA line in the DEF")
    die = [int(value) for value in match.groups()]
    width = die[2] - die[0]
    height = die[3] - die[1]
    half = round(args.half * units)
    centre_x = round(args.centre_x * width)
    centre_y = round(args.centre_y * height)
    box = (centre_x - half, centre_y - half, centre_x + half, centre_y + half)
    print(f"Keep-out wires: box ({box[0] / units:.3f}, {box[1] / units:.3f}) ({box[2] / units:.3f}, {box[3] / units:.3f}) um")

    def overlaps(x0, y0, x1, y1):
        return min(x0, x1) < box[2] and box[0] < max(x0, x1) and min(y0, y1) < box[3] and box[1] < max(y0, y1)

    def inside(x, y):
        return box[0] < x < box[2] and box[1] < y < box[3]

    def check_statement(words):
        nonlocal segments
        name = words[1]
        position = 0
        while position < len(words):
            if words[position] in ("ROUTED", "NEW", "FIXED", "COVER"):
                layer = words[position + 1]
                position += 2
                last = None
                while position < len(words) and words[position] not in ("NEW", ";") and \
                        not (words[position] == "+" and words[position + 1] not in ("SHAPE", "MASK", "STYLE")):
                    word = words[position]
                    if word == "(":
                        end = words.index(")", position)
                        values = words[position + 1:end]
                        x = last[0] if values[0] == "*" else int(values[0])
                        y = last[1] if values[1] == "*" else int(values[1])
                        if last is not None and layer in BLOCKED:
                            segments += 1
                            if overlaps(last[0], last[1], x, y):
                                hits.append(f"{name} {layer}")
                        last = (x, y)
                        position = end + 1
                    elif word == "RECT":
                        end = words.index(")", position)
                        values = [int(value) for value in words[position + 2:end]]
                        if last is not None and layer in BLOCKED and overlaps(last[0] + values[0], last[1] + values[1],
                                                                               last[0] + values[2], last[1] + values[3]):
                            hits.append(f"{name} {layer} patch")
                        position = end + 1
                    elif word == "+" and words[position + 1] in ("SHAPE", "MASK", "STYLE"):
                        position += 3
                    elif re.fullmatch(r"-?\d+", word):
                        position += 1
                    elif word in ("MASK", "STYLE", "SHAPE", "TAPER", "TAPERRULE", "VIRTUAL"):
                        position += 1 if word == "TAPER" else 2
                    else:
                        # A via stands at the last point
                        if last is not None and via_layers(word) & BLOCKED and inside(*last):
                            hits.append(f"{name} via {word}")
                        position += 1
            else:
                position += 1

    for line in text.splitlines():
        stripped = line.strip()
        if stripped.startswith("NETS ") or stripped.startswith("SPECIALNETS "):
            section = stripped.split()[0]
            continue
        if stripped.startswith("END NETS") or stripped.startswith("END SPECIALNETS"):
            section = None
            continue
        if section is None:
            continue
        statement.extend(stripped.replace("(", " ( ").replace(")", " ) ").split())
        if stripped.endswith(";"):
            if statement and statement[0] == "-":
                nets += 1
                check_statement(statement)
            statement = []

    if nets == 0:
        sys.exit("Keep-out wires: no nets read from the DEF")
    if segments == 0:
        sys.exit("Keep-out wires: no routed segment on M1 to M4 read from the DEF")
    print(f"Keep-out wires: {nets} nets, {segments} segments on M1 to M4 read")
    if hits:
        for hit in hits[:20]:
            print(f"  FAIL  {hit}")
        sys.exit(f"Keep-out wires: {len(hits)} wires or vias on M1 to M4 over the keep-out")
    print("Keep-out wires: none on M1 to M4 over the keep-out")


if __name__ == "__main__":
    main()
