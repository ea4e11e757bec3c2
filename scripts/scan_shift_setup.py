"""Dorado-OFM scan shift inputs."""

import argparse
import glob
import os
import re
import sys

CHAIN_COUNT = 16
FLAVOURS = ("L", "SL")
MODEL_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
STITCH_LINE = re.compile(r"^Stitch: chain (\d+) on (\w+), (\d+) flops$")
SCAN_CELL = re.compile(r"^\s*(SDF[HL]x\w+_ASAP7_75t_\w+)\s")
MODULE = re.compile(r"^module\s+(\w+)", re.MULTILINE)


def read_stitch_report(path):
    chains = {}
    for line in open(path):
        match = STITCH_LINE.match(line.strip())
        if match:
            chains[int(match.group(1))] = (match.group(2), int(match.group(3)))
    missing = [index for index in range(CHAIN_COUNT) if index not in chains]
    if missing:
        sys.exit(f"Scan shift: {path} reports no chain {' '.join(map(str, missing))}")
    return chains


def count_scan_flops(path):
    count = 0
    with open(path) as netlist:
        for line in netlist:
            if SCAN_CELL.match(line):
                count += 1
    return count


def split_modules(text):
    """Yield (module name or None, text) pieces of a model file."""
    piece = []
    name = None
    for line in text.splitlines(keepends=True):
        match = MODULE.match(line)
        if match:
            yield None, "".join(piece)
            piece = []
            name = match.group(1)
        piece.append(line)
        if line.startswith("endmodule"):
            yield name, "".join(piece)
            piece = []
            name = None
    yield None, "".join(piece)


def write_cell_models(platform_dir, skip, path):
    sources = []
    for group in MODEL_GROUPS:
        found = sorted(glob.glob(os.path.join(platform_dir, "verilog", "stdcell", f"asap7sc7p5t_{group}_RVT_*.v")))
        if len(found) != 1:
            sys.exit(f"Scan shift: expected one {group} model file in {platform_dir}, found {len(found)}")
        sources.append(open(found[0]).read())

    # Copy the RVT models once for each threshold flavour
    # The kit has behavioural models for RVT alone. The LVT and SLVT cells of
    # the same name have the same function.
    modules = 0
    with open(path, "w") as out:
        for flavour in FLAVOURS:
            for text in sources:
                text = text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}")
                for name, piece in split_modules(text):
                    if name in skip:
                        continue
                    out.write(piece)
                    modules += name is not None
    return modules


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stitch-report", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    for path in [options.netlist, options.stitch_report] + options.models:
        if not os.path.exists(path):
            sys.exit(f"Scan shift: {path} is missing")
    os.makedirs(options.out, exist_ok=True)

    # Read the chain lengths from the stitch report
    chains = read_stitch_report(options.stitch_report)
    reported = sum(flops for _, flops in chains.values())
    found = count_scan_flops(options.netlist)
    print(f"Scan shift: {CHAIN_COUNT} chains with {reported} flops reported, {found} scan flops in the netlist")
    if reported != found:
        sys.exit("Scan shift: the stitch report and the netlist disagree on the number of scan flops")
    with open(os.path.join(options.out, "chains.txt"), "w") as table:
        for index in range(CHAIN_COUNT):
            clock, flops = chains[index]
            table.write(f"{index} {clock} {flops}\n")

    # Copy the cell models, leaving out those that the testbench models define
    skip = set()
    for path in options.models:
        skip.update(MODULE.findall(open(path).read()))
    modules = write_cell_models(options.platform, skip, os.path.join(options.out, "cells.v"))
    print(f"Scan shift: {modules} cell models written for {', '.join(FLAVOURS)}")


if __name__ == "__main__":
    main()
