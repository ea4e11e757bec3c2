#!/usr/bin/env python3
# Bank abstract with spaced supply straps

import argparse
import re
import sys

SPACING = 0.040
STEP = 0.001

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True, help="the memory's LEF from the kit")
parser.add_argument("--output", required=True)
parser.add_argument("--layer", default="M4", help="layer of the signal pins and the straps")
args = parser.parse_args()

rect_pattern = re.compile(r"^(\s*RECT\s+)([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)(\s*;.*)$")


def fail(message):
    print(f"Bank abstract: FAIL {message}")
    sys.exit(1)


# Collect every pin rectangle on the layer
with open(args.lef) as lef:
    lines = lef.read().splitlines()

shapes = []
pin = None
layer = None
use = {}
for number, line in enumerate(lines):
    words = line.split()
    if not words:
        continue
    if words[0] == "PIN":
        pin = words[1]
    elif words[0] == "END" and len(words) > 1 and words[1] == pin:
        pin = None
    elif words[0] == "USE" and pin:
        use[pin] = words[1]
    elif words[0] == "LAYER":
        layer = words[1]
    elif words[0] == "OBS":
        pin = None
    match = rect_pattern.match(line)
    if match and pin and layer == args.layer:
        box = [float(value) for value in match.group(2, 3, 4, 5)]
        shapes.append((pin, number, box))

supply = [shape for shape in shapes if use.get(shape[0]) in ("POWER", "GROUND")]
signal = [shape for shape in shapes if use.get(shape[0]) not in ("POWER", "GROUND")]
print(f"Bank abstract: {len(signal)} signal and {len(supply)} supply shapes on {args.layer}")
if not supply or not signal:
    fail("no supply or no signal shapes found")


def overlap(low_a, high_a, low_b, high_b):
    return low_a < high_b and low_b < high_a


def gap(box_a, box_b):
    """Return the x and y gaps between two boxes (negative where they overlap)."""
    return (max(box_a[0] - box_b[2], box_b[0] - box_a[2]), max(box_a[1] - box_b[3], box_b[1] - box_a[3]))


# Pull each strap end back from the signal pins in its track
edits = {}
for name, number, box in supply:
    new_box = list(box)
    for _, _, pin_box in signal:
        if not overlap(box[1], box[3], pin_box[1], pin_box[3]):
            continue
        if pin_box[2] <= new_box[0] < pin_box[2] + SPACING - STEP / 2:
            new_box[0] = pin_box[2] + SPACING
        elif pin_box[0] - SPACING + STEP / 2 < new_box[2] <= pin_box[0]:
            new_box[2] = pin_box[0] - SPACING
        elif overlap(new_box[0], new_box[2], pin_box[0], pin_box[2]):
            fail(f"{name} strap at line {number + 1} covers a signal pin")
    if new_box != box:
        if new_box[2] - new_box[0] < (box[2] - box[0]) / 2:
            fail(f"{name} strap at line {number + 1} would lose more than half its length")
        edits[number] = new_box

# Check every supply shape against every signal pin
for name, number, box in supply:
    box = edits.get(number, box)
    for pin_name, _, pin_box in signal:
        x_gap, y_gap = gap(box, pin_box)
        if max(x_gap, y_gap) < SPACING - STEP / 2 and min(x_gap, y_gap) < 0:
            fail(f"{name} strap at line {number + 1} stands {max(x_gap, y_gap) * 1000:.0f} nm from {pin_name}")

# Write the copy
for number, box in edits.items():
    match = rect_pattern.match(lines[number])
    lines[number] = match.group(1) + " ".join(f"{value:.3f}" for value in box) + match.group(6)
with open(args.output, "w") as output:
    output.write("\n".join(lines) + "\n")
print(f"Bank abstract: {len(edits)} supply straps shortened to {SPACING * 1000:.0f} nm from the pins, written to {args.output}")
