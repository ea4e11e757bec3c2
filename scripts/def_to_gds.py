"""Dorado-OFM DEF to GDS."""

import argparse
import collections
import os
import re
import resource
import sys
import time

import klayout.db as db

WIRE_LAYER = re.compile(r"(?:^|\s)(?:ROUTED|FIXED|COVER|NEW|NOSHIELD)\s+([^\s()+;]+)")
SHAPE_LAYER = re.compile(r"\+\s+(?:RECT|POLYGON)\s+([^\s()+;]+)")
SHIELD_LAYER = re.compile(r"\+\s+SHIELD\s+\S+\s+([^\s()+;]+)")
VIA_AFTER_POINT = re.compile(r"\)\s+(?:MASK\s+\d+\s+)?([A-Za-z_][^\s()+;]*)")
VIA_STATEMENT = re.compile(r"\+\s+VIA\s+([^\s()+;]+)")
ROUTE_KEYWORDS = {"NEW", "MASK", "RECT", "VIRTUAL", "TAPER", "TAPERRULE", "STYLE", "SHAPE", "DO", "BY", "STEP"}

started = time.time()


def report(message):
    print(f"GDS: {message} ({time.time() - started:.1f} s)", flush=True)


def fail(message):
    sys.exit(f"GDS: error: {message}")


def names(counts, limit=8):
    listed = sorted(counts, key=lambda name: (-counts[name], name))
    text = ", ".join(f"{name} ({counts[name]})" for name in listed[:limit])
    if len(listed) > limit:
        text += f" and {len(listed) - limit} more"
    return text


def read_lef(paths):
    """Return the macros and the via layers that the LEF files define."""
    macros = {}
    vias = {}
    for path in paths:
        block = None
        via = None
        with open(path) as lef:
            for line in lef:
                tokens = line.split()
                if not tokens:
                    continue
                if block is None and tokens[0] == "PROPERTYDEFINITIONS":
                    block = tokens[0]
                elif block is None and tokens[0] in ("MACRO", "VIARULE") and len(tokens) > 1:
                    block = tokens[1]
                    if tokens[0] == "MACRO":
                        macros.setdefault(block, path)
                elif block is None and tokens[0] == "VIA" and len(tokens) > 1 and not line.rstrip().endswith(";"):
                    block = via = tokens[1]
                    vias[via] = set()
                elif via is not None and tokens[0] == "LAYER" and len(tokens) > 1:
                    vias[via].add(tokens[1].rstrip(";"))
                elif block is not None and tokens[0] == "END" and tokens[1:2] == [block]:
                    block = via = None
    return macros, vias


def read_def(path):
    """Return the design name, the macro counts, the DEF vias and what the routing uses."""
    design = None
    macros = collections.Counter()
    def_vias = {}
    wire_layers = set()
    via_uses = collections.Counter()
    section = None
    statement = []
    with open(path) as def_file:
        for line in def_file:
            tokens = line.split()
            if not tokens:
                continue
            if section is None:
                if tokens[0] == "DESIGN" and len(tokens) > 1:
                    design = tokens[1]
                elif tokens[0] in ("COMPONENTS", "VIAS", "NETS", "SPECIALNETS"):
                    section = tokens[0]
                continue
            if tokens[0] == "END" and tokens[1:2] == [section]:
                section = None
                continue

            if section == "COMPONENTS":
                statement += tokens
                if line.rstrip().endswith(";"):
                    if statement[0] == "-" and len(statement) > 2:
                        macros[statement[2]] += 1
                    statement = []
            elif section == "VIAS":
                statement += tokens
                if line.rstrip().endswith(";"):
                    layers = set()
                    for index, token in enumerate(statement):
                        if token in ("RECT", "POLYGON") and index + 1 < len(statement):
                            layers.add(statement[index + 1])
                        elif token == "LAYERS":
                            layers.update(statement[index + 1:index + 4])
                    def_vias[statement[1]] = layers
                    statement = []
            else:
                if ")" not in line and "ROUTED" not in line and "VIA" not in line:
                    continue
                wire_layers.update(WIRE_LAYER.findall(line))
                if section == "SPECIALNETS":
                    wire_layers.update(SHAPE_LAYER.findall(line))
                    wire_layers.update(SHIELD_LAYER.findall(line))
                    via_uses.update(VIA_STATEMENT.findall(line))
                for token in VIA_AFTER_POINT.findall(line):
                    if token not in ROUTE_KEYWORDS:
                        via_uses[token] += 1
    return design, macros, def_vias, wire_layers, via_uses


parser = argparse.ArgumentParser(description="Stream a placed or routed DEF to GDS with the cell layouts merged in.")
parser.add_argument("--def", dest="def_path", required=True, help="DEF of the layout")
parser.add_argument("--lyt", required=True, help="KLayout technology file with the LEF/DEF layer map")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
parser.add_argument("--gds", nargs="+", required=True, help="cell libraries to merge")
parser.add_argument("--abstract", nargs="*", default=[], help="macros kept as their LEF abstract")
parser.add_argument("--top", required=True, help="top cell name, which must match the DEF design")
parser.add_argument("--output", required=True, help="GDS to write")
args = parser.parse_args()

# Check the inputs
inputs = [args.def_path, args.lyt] + args.lef + args.gds
missing = [path for path in inputs if not os.path.isfile(path)]
if missing:
    fail("missing input " + ", ".join(missing))

# Scan the LEF and DEF text
lef_macros, lef_vias = read_lef(args.lef)
report(f"{len(args.lef)} LEF files define {len(lef_macros)} macros and {len(lef_vias)} vias")
design, macros, def_vias, wire_layers, via_uses = read_def(args.def_path)
report(f"DEF {args.def_path}: design {design}, {sum(macros.values())} instances of {len(macros)} macros, "
       f"{sum(via_uses.values())} via uses of {len(via_uses)} vias, wires on {len(wire_layers)} layers")
if design != args.top:
    fail(f"DEF design is {design}, expected {args.top}")
no_lef = {name: count for name, count in macros.items() if name not in lef_macros}
if no_lef:
    fail(f"macros used in the DEF but defined in no LEF, with instance counts: {names(no_lef)}")
via_layers = {**lef_vias, **def_vias}
unknown_vias = {name: count for name, count in via_uses.items() if name not in via_layers}
if unknown_vias:
    fail(f"vias used in the DEF but defined in neither the DEF nor a LEF, with use counts: {names(unknown_vias)}")
routed_layers = set(wire_layers)
for name in via_uses:
    routed_layers.update(via_layers[name])

# Set up the reader from the technology file
# The LEF list is replaced with absolute paths, because the technology file
# gives its own relative to the DEF folder and loses the vias elsewhere.
technology = db.Technology()
technology.load(os.path.abspath(args.lyt))
load_options = technology.load_layout_options
config = load_options.lefdef_config
layer_map = config.layer_map.dup()
config.lef_files = [os.path.abspath(path) for path in args.lef]
config.read_lef_with_def = False

# Read every macro as its LEF abstract
# The library layouts replace the standard cells further down.
config.macro_resolution_mode = 1

# Leave out blockages
# The layer map has no GDS layer for them, so the reader would invent one.
config.produce_placement_blockages = False
config.produce_blockages = False
load_options.lefdef_config = config

# Map the routed layers to GDS layers
gds_layers = {}
for name in sorted(routed_layers):
    logical = layer_map.logical(db.LayerInfo(name))
    if logical < 0:
        fail(f"layer {name} carries routing in the DEF but has no entry in the layer map of {args.lyt}")
    target = layer_map.mapping(logical)
    gds_layers[name] = (target.layer, target.datatype)

# Read the DEF
layout = db.Layout()
layout.read(args.def_path, load_options)
report(f"read DEF into {layout.cells()} cells at {layout.dbu} um")
top = layout.cell(args.top)
if top is None:
    fail(f"no cell {args.top} after reading the DEF")
macro_cells = {}
for name in macros:
    cell = layout.cell(name)
    if cell is None or cell.is_ghost_cell():
        fail(f"macro {name} has no cell after reading the DEF")
    macro_cells[name] = cell

# Read the cell libraries
library_cells = {}
for path in args.gds:
    library = db.Layout()
    library.read(path)
    if abs(library.dbu - layout.dbu) > 1e-12:
        fail(f"{path} has a database unit of {library.dbu} um, the DEF was read at {layout.dbu} um")
    for cell in library.each_cell():
        if cell.name in library_cells:
            fail(f"cell {cell.name} is in both {library_cells[cell.name][0]} and {path}")
        library_cells[cell.name] = (path, library, cell)
    report(f"read {library.cells()} cells from {path}")

# Replace the LEF abstracts with the library layouts
no_layout = {}
replaced = 0
layout.start_changes()
for name, cell in sorted(macro_cells.items()):
    if name in library_cells:
        source = library_cells[name][2]
        if source.bbox().empty():
            no_layout[name] = macros[name]
            continue
        cell.clear()
        cell.copy_tree(source)
        replaced += 1
    elif name not in args.abstract:
        no_layout[name] = macros[name]
layout.end_changes()
if no_layout:
    fail(f"macros used in the DEF without layout in {' '.join(args.gds)}, with instance counts: {names(no_layout)}")
report(f"merged the layout of {replaced} cells")
for name in sorted(set(args.abstract) & set(macro_cells)):
    if name in library_cells:
        continue
    cell = macro_cells[name]
    layers = sorted(str(layout.get_info(index)) for index in layout.layer_indexes() if not cell.shapes(index).is_empty())
    if not layers:
        fail(f"{name} is to be kept as its LEF abstract, but the reader gave it no shapes")
    report(f"{name}: {macros[name]} instances kept as LEF abstract on {' '.join(layers)}")

# Check the routing of every routed layer
# Shapes inside the cells and macros do not count, only the top and its vias.
excluded = [cell.cell_index() for cell in macro_cells.values()]
empty = []
for name, (number, datatype) in sorted(gds_layers.items(), key=lambda item: item[1]):
    index = layout.find_layer(number, datatype)
    if index is None:
        empty.append(name)
        continue
    shapes = top.begin_shapes_rec(index)
    shapes.unselect_cells(excluded)
    if shapes.at_end():
        empty.append(name)
if empty:
    fail(f"the DEF routes on {' '.join(empty)} but the GDS has no wires or vias there")
report(f"routing present on {' '.join(sorted(gds_layers, key=lambda name: gds_layers[name]))}")

# Check the top cell
tops = [cell.name for cell in layout.top_cells()]
if tops != [args.top]:
    fail(f"top cells are {' '.join(tops)}, expected only {args.top}")

# Write the GDS
# Time stamps are left out, so the same DEF gives the same file.
save_options = technology.save_layout_options
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
partial = args.output + ".partial"
layout.write(partial, save_options)
os.replace(partial, args.output)
peak = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024
report(f"wrote {args.output}, {os.path.getsize(args.output) / 1e6:.1f} MB, top {args.top}, peak memory {peak:.0f} MB")
