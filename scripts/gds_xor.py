#!/usr/bin/env python3
import argparse
import collections
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

# layer classes by the name that the platform's layer map gives a layer, without its purpose
CLASSES = [
    ("metal", False, r"M[0-9]+"),
    ("via", False, r"V[1-9][0-9]*"),
    ("middle of line", True, r"LIG|LISD|V0"),
    ("front end", True, r"well|fin|Gate|Dummy|GCut|Active|Nselect|Pselect|P_SUB|SDT|SLVT|LVT|SRAMVT"),
    ("outline", True, r"BOUNDARY|DIEAREA|Die Area"),
]


def read_layer_map(platform):
    names = {}

    # layer properties, named like "19   / 0     M1 drawing"
    properties = ElementTree.parse(platform / "KLayout" / "asap7.lyp").getroot()
    for entry in properties.iter("properties"):
        source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").strip()
        if source and name:
            names[(int(source.group(1)), int(source.group(2)))] = name

    # the LEF/DEF map of the technology file names the layers that the layer properties leave unnamed
    technology = ElementTree.parse(platform / "KLayout" / "asap7.lyt").getroot()
    for mapping in technology.iter("layer-map"):
        for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", mapping.text or ""):
            names.setdefault((int(layer), int(datatype)), name)
    return names


def classify(name):
    if name is None:
        return None, None
    for kind, compared, pattern in CLASSES:
        if re.fullmatch(rf"({pattern})(\s.*|\.\w+)?", name):
            return kind, compared
    return None, None


def read_gds(path, top_name, options):
    layout = db.Layout()
    layout.read(str(path), options)
    tops = [cell for cell in layout.top_cells() if cell.name == top_name] if top_name else layout.top_cells()
    if len(tops) != 1:
        found = ", ".join(cell.name for cell in layout.top_cells())
        raise SystemExit(f"gds_xor: {path} has no single top cell{' ' + top_name if top_name else ''} (top cells: {found})")
    return layout, tops[0]


def drawn_layers(layout, top):
    found = set()
    for index in layout.layer_indexes():
        if not top.begin_shapes_rec(index).at_end():
            info = layout.get_info(index)
            found.add((info.layer, info.datatype))
    return found


def empty_cells(layout, top):
    return {cell.name for cell in layout.each_cell()
            if cell.cell_index() != top.cell_index() and cell.is_leaf() and cell.bbox().empty()}


def placements(layout, top, names):
    found = collections.Counter()
    cells = [layout.cell(name).cell_index() for name in names if layout.has_cell(name)]
    if not cells:
        return found
    iterator = top.begin_instances_rec()
    iterator.targets = cells
    while not iterator.at_end():
        trans = iterator.dtrans() * iterator.inst_dtrans()
        found[f"{iterator.inst_cell().name} {trans}"] += 1
        iterator.next()
    return found


def box_text(box):
    return f"({box.left:.3f}, {box.bottom:.3f}; {box.right:.3f}, {box.top:.3f}) um"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", type=Path)
    parser.add_argument("stepping", type=Path)
    parser.add_argument("--top", help="top cell, the only one if not given")
    parser.add_argument("--platform", type=Path, default=Path("/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--tile", type=float, default=100.0, help="tile size in um")
    args = parser.parse_args()
    start = time.time()

    for path in (args.base, args.stepping):
        if not path.is_file():
            raise SystemExit(f"gds_xor: no file {path}")
    names = read_layer_map(args.platform)
    # both files are read alike and flattened from the same top cell, so that a partition
    # merged into the top counts as the top's own geometry
    options = db.LoadLayoutOptions()
    options.properties_enabled = False
    base, base_top = read_gds(args.base, args.top, options)
    stepping, stepping_top = read_gds(args.stepping, args.top, options)
    print(f"gds_xor: base {args.base}, stepping {args.stepping}, top cell {base_top.name}")
    if abs(base.dbu - stepping.dbu) > 1e-12:
        raise SystemExit(f"gds_xor: database units differ, {base.dbu} and {stepping.dbu} um")
    failed = 0

    # every drawn layer of either file, classified by its name in the layer map
    compared = []
    for layer in sorted(drawn_layers(base, base_top) | drawn_layers(stepping, stepping_top)):
        name = names.get(layer)
        kind, keep = classify(name)
        label = f"{layer[0]}/{layer[1]} {name or '(not in the layer map)'}"
        if kind is None:
            print(f"FAIL  {label}: no class for this layer")
            failed += 1
        elif keep:
            print(f"compare    {label}: {kind}")
            compared.append(layer)
        else:
            print(f"leave out  {label}: {kind}")

    # flat XOR, tile by tile, of both files' geometry below the top cell
    processor = db.TilingProcessor()
    processor.dbu = base.dbu
    processor.tile_size(args.tile, args.tile)
    processor.threads = args.threads
    differences = {}
    script = []
    for number, (layer, datatype) in enumerate(compared):
        processor.input(f"a{number}", base, base_top.cell_index(), base.layer(layer, datatype))
        processor.input(f"b{number}", stepping, stepping_top.cell_index(), stepping.layer(layer, datatype))
        differences[(layer, datatype)] = db.Region()
        processor.output(f"x{number}", differences[(layer, datatype)])
        script.append(f"_output(x{number}, (a{number} ^ b{number}) & _tile, false)")
    if script:
        processor.queue("; ".join(script) + ";")
        processor.execute("gds_xor")

    region = db.DBox()
    for layer, difference in differences.items():
        difference.merge()
        if difference.is_empty():
            continue
        box = difference.bbox().to_dtype(base.dbu)
        region += box
        area = difference.area() * base.dbu * base.dbu
        print(f"FAIL  {layer[0]}/{layer[1]} {names[layer]}: {difference.count()} shapes differ, "
              f"{area:.4f} um2 within {box_text(box)}")
        failed += 1

    # the platform's SRAM cells are empty in the GDS, so the XOR can't see them move and their
    # placements are compared instead
    empty = sorted(empty_cells(base, base_top) | empty_cells(stepping, stepping_top))
    base_places = placements(base, base_top, empty)
    stepping_places = placements(stepping, stepping_top, empty)
    print(f"compare    placements of {sum(base_places.values())} instances of empty cells: "
          f"{', '.join(empty) or 'none'}")
    for place in sorted(base_places - stepping_places):
        print(f"FAIL  {place} in the base only")
        failed += 1
    for place in sorted(stepping_places - base_places):
        print(f"FAIL  {place} in the stepping only")
        failed += 1

    elapsed = time.time() - start
    if failed:
        if not region.empty():
            print(f"gds_xor: differences within {box_text(region)}")
        print(f"gds_xor: FAIL, {failed} findings on {len(compared)} compared layers, {elapsed:.0f} s")
        return 1
    print(f"gds_xor: PASS, {len(compared)} layers compared, no difference, {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
