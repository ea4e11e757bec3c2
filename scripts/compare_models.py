#!/usr/bin/env python3
"""Compare two timing models of the block, table by table.

The two models must hold the same pins, the same arcs in the same order and
the same tables. The writer picks each table's index points from the delays
it finds, so two models of one design can sample a table at different
points. Each table is therefore compared at the index points that both
models hold, and a table with no common point fails.
"""

import argparse
import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|[{}();:,]|\\|[^\s{}();:,"\\]+', re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith("/*") or token == "\\":
            continue
        yield token


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.complex = {}
        self.groups = []


def parse(text):
    """Parse Liberty into nested groups; return the top-level groups."""
    stream = list(tokens(text))
    position = 0
    root = Group("root", [])
    stack = [root]
    while position < len(stream):
        token = stream[position]
        if token == "}":
            stack.pop()
            position += 1
            if not stack:
                raise ValueError("unbalanced braces")
            continue
        name = token
        position += 1
        if position >= len(stream):
            raise ValueError(f"statement {name} ends the file")
        if stream[position] == ":":
            end = stream.index(";", position)
            stack[-1].attrs[name] = " ".join(stream[position + 1:end]).strip('"')
            position = end + 1
        elif stream[position] == "(":
            end = stream.index(")", position)
            args = [t.strip('"') for t in stream[position + 1:end] if t != ","]
            position = end + 1
            if position < len(stream) and stream[position] == "{":
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            else:
                if position < len(stream) and stream[position] == ";":
                    position += 1
                stack[-1].complex.setdefault(name, []).append(args)
        else:
            raise ValueError(f"cannot read the statement at {name!r}")
    if len(stack) != 1:
        raise ValueError("unbalanced braces")
    return root


def numbers(args):
    return [float(value) for arg in args for value in arg.split(",") if value.strip()]


def table(group, templates):
    """Return the index lists and the rows of one table."""
    if group.args == ["scalar"]:
        return [0.0], [0.0], [numbers(group.complex["values"][0])]
    template = templates.get(group.args[0] if group.args else "", {})
    index_1 = numbers(group.complex["index_1"][0]) if "index_1" in group.complex else template.get("index_1", [])
    index_2 = numbers(group.complex["index_2"][0]) if "index_2" in group.complex else template.get("index_2", [])
    rows = [numbers([row]) for row in group.complex["values"][0]]
    if index_2:
        if len(rows) != len(index_1) or any(len(row) != len(index_2) for row in rows):
            raise ValueError(f"{group.kind} table does not fit its indices")
    else:
        rows = [numbers(group.complex["values"][0])]
        if len(rows[0]) != len(index_1):
            raise ValueError(f"{group.kind} table does not fit its indices")
        rows = [[value] for value in rows[0]]
        index_2 = [0.0]
    return index_1, index_2, rows


def model(path):
    with open(path) as handle:
        root = parse(handle.read())
    libraries = [g for g in root.groups if g.kind == "library"]
    if len(libraries) != 1:
        raise ValueError(f"{path}: {len(libraries)} libraries")
    library = libraries[0]
    templates = {}
    for group in library.groups:
        if group.kind == "lu_table_template":
            templates[group.args[0]] = {key: numbers(group.complex[key][0])
                                        for key in ("index_1", "index_2") if key in group.complex}
    cells = [g for g in library.groups if g.kind == "cell"]
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells")
    arcs = {}
    pins = []
    for group in cells[0].groups:
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            pins.extend(g for g in group.groups if g.kind == "pin")
    for pin in pins:
        seen = {}
        for timing in pin.groups:
            if timing.kind != "timing":
                continue
            key = (pin.args[0], timing.attrs.get("related_pin"), timing.attrs.get("timing_type"),
                   timing.attrs.get("timing_sense"), "sdf_cond" in timing.attrs)
            seen[key] = seen.get(key, 0) + 1
            tables = {}
            for group in timing.groups:
                tables[group.kind] = table(group, templates)
            arcs[key + (seen[key],)] = tables
    return library.attrs.get("time_unit"), arcs


def common(first, second, tolerance=1e-3):
    pairs = []
    for i, a in enumerate(first):
        for j, b in enumerate(second):
            if abs(a - b) <= tolerance * max(1.0, abs(a)):
                pairs.append((i, j))
                break
    return pairs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference")
    parser.add_argument("other")
    parser.add_argument("--tolerance", type=float, default=0.5, help="largest difference, in the models' time unit")
    options = parser.parse_args()

    unit_a, arcs_a = model(options.reference)
    unit_b, arcs_b = model(options.other)
    failures = []
    if unit_a != unit_b:
        failures.append(f"time units differ: {unit_a} and {unit_b}")
    if set(arcs_a) != set(arcs_b):
        only_a = sorted(set(arcs_a) - set(arcs_b))
        only_b = sorted(set(arcs_b) - set(arcs_a))
        failures.append(f"arcs differ: {len(only_a)} only in the first, {len(only_b)} only in the second, "
                        f"such as {(only_a + only_b)[:2]}")
    compared = 0
    worst = (0.0, None)
    for key in sorted(set(arcs_a) & set(arcs_b), key=str):
        tables_a, tables_b = arcs_a[key], arcs_b[key]
        if set(tables_a) != set(tables_b):
            failures.append(f"{key}: tables differ: {sorted(tables_a)} and {sorted(tables_b)}")
            continue
        for kind in tables_a:
            index_1a, index_2a, rows_a = tables_a[kind]
            index_1b, index_2b, rows_b = tables_b[kind]
            points = [(i, k, j, l) for i, k in common(index_1a, index_1b) for j, l in common(index_2a, index_2b)]
            if not points:
                failures.append(f"{key} {kind}: no common index point")
                continue
            for i, k, j, l in points:
                compared += 1
                difference = abs(rows_a[i][j] - rows_b[k][l])
                if difference > worst[0]:
                    worst = (difference, f"{key[0]} from {key[1]} {key[2]} {kind} at {index_1a[i]}, {index_2a[j]}: "
                                         f"{rows_a[i][j]} and {rows_b[k][l]}")
    if not compared:
        failures.append("no table point compared")
    if worst[0] > options.tolerance:
        failures.append(f"largest difference {worst[0]:.2f} over {options.tolerance}: {worst[1]}")
    print(f"Models: {len(arcs_a)} arcs, {compared} common table points, largest difference {worst[0]:.2f} "
          f"({worst[1] or 'none'})")
    for failure in failures:
        print(f"  FAIL  {failure}")
    if failures:
        sys.exit(1)
    print(f"Models: equal within {options.tolerance} at every common point")


if __name__ == "__main__":
    main()
