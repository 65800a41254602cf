#!/usr/bin/env python3

import argparse
import os
import re
import sys
from collections import defaultdict
from pathlib import Path
from xml.etree import ElementTree

import klayout.db as db

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}

# the implant that each flavour draws; RVT is the base device and draws none
OWN_LAYER = {"SL": "SLVT", "L": "LVT", "R": None}

SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R)$")


def layer_names(path):
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        source = re.match(r"(\d+)/(\d+)", entry.findtext("source") or "")
        words = (entry.findtext("name") or "").replace("/", " ").split()
        if source and len(words) >= 3:
            names[int(source[1]), int(source[2])] = " ".join(words[2:])
    return names


def read_library(path, tag):
    layout = db.Layout()
    layout.read(str(path))
    cells = {}
    for cell in layout.each_cell():
        match = SUFFIX.search(cell.name)
        if match and match[1] == tag:
            cells[cell.name[:match.start()]] = cell
        elif match:
            raise ValueError(f"{path} holds {cell.name}, a cell of another flavour")
    if not cells:
        raise ValueError(f"{path} holds no cell of the {FLAVOURS[tag]} flavour")
    return layout, cells


def shapes(layout, cell, layer):
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region(), frozenset()
    region = db.Region(cell.begin_shapes_rec(index))
    region.merge()
    texts = set()
    iterator = cell.begin_shapes_rec(index)
    while not iterator.at_end():
        shape = iterator.shape()
        if shape.is_text():
            text = shape.text.transformed(iterator.trans())
            texts.add((text.string, text.x, text.y))
        iterator.next()
    return region, frozenset(texts)


def main():
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", action="append", default=[], metavar="TAG=PATH",
                        help="a library in place of the kit's, with TAG one of SL, L, R")
    parser.add_argument("--lyp", default=str(platform / "KLayout" / "asap7.lyp"))
    args = parser.parse_args()

    paths = {tag: platform / "gds" / f"asap7sc7p5t_28_{tag}_220121a.gds" for tag in FLAVOURS}
    for item in args.gds:
        tag, _, path = item.partition("=")
        if tag not in FLAVOURS or not path:
            parser.error(f"--gds {item}: not TAG=PATH with TAG one of {', '.join(FLAVOURS)}")
        paths[tag] = Path(path)

    try:
        names = layer_names(args.lyp)
        libraries = {tag: read_library(path, tag) for tag, path in paths.items()}
    except (OSError, RuntimeError, ValueError, ElementTree.ParseError) as error:
        sys.exit(f"vt flavours: {error}")

    vt_layers = {layer for layer, name in names.items() if re.fullmatch(r"\w*VT drawing", name)}
    boundary = [layer for layer, name in names.items() if name == "BOUNDARY drawing"]
    if not vt_layers or len(boundary) != 1:
        sys.exit(f"vt flavours: {args.lyp} names no threshold-voltage layers or no single boundary layer")
    boundary = boundary[0]
    by_name = {name.split()[0]: layer for layer, name in names.items() if layer in vt_layers}
    for tag, own in OWN_LAYER.items():
        if own is not None and own not in by_name:
            sys.exit(f"vt flavours: {args.lyp} has no {own} layer for the {FLAVOURS[tag]} flavour")

    def label(layer):
        return f"{layer[0]}/{layer[1]} ({names.get(layer, 'unnamed')})"

    for tag, (layout, cells) in libraries.items():
        print(f"{FLAVOURS[tag]}: {len(cells)} cells in {paths[tag]}")
    common = sorted(set.intersection(*(set(cells) for _, cells in libraries.values())))
    for tag, (_, cells) in libraries.items():
        alone = sorted(set(cells) - set(common))
        if alone:
            print(f"{FLAVOURS[tag]}: {len(alone)} cells not in every flavour: {', '.join(alone[:10])}")
    if not common:
        sys.exit("vt flavours: no cell is in all three libraries")
    print(f"cells in all three flavours: {len(common)}")

    layers = set()
    for layout, _ in libraries.values():
        layers |= {(info.layer, info.datatype) for info in layout.layer_infos()}
    print(f"layers compared: {len(layers)}, {', '.join(label(layer) for layer in sorted(layers))}")

    differing = defaultdict(list)
    exceptions = []
    outline_held = defaultdict(int)
    for base in common:
        drawn = {tag: {layer: shapes(layout, cells[base], layer) for layer in layers | vt_layers | {boundary}}
                 for tag, (layout, cells) in libraries.items()}
        reference = drawn["R"]
        for layer in sorted(layers):
            for tag in ("SL", "L"):
                region, texts = drawn[tag][layer]
                if not (region ^ reference[layer][0]).is_empty() or texts != reference[layer][1]:
                    differing[layer].append(base)
                    break

        for tag in FLAVOURS:
            outline = drawn[tag][boundary][0]
            if outline.is_empty():
                exceptions.append(f"{base} ({FLAVOURS[tag]}): no outline on {label(boundary)}")
                continue
            held = True
            for layer in sorted(vt_layers):
                region = drawn[tag][layer][0]
                own = by_name.get(OWN_LAYER[tag]) == layer
                if own and not (region ^ outline).is_empty():
                    exceptions.append(f"{base} ({FLAVOURS[tag]}): {label(layer)} is not the outline "
                                      f"({region.area()} against {outline.area()} dbu2)")
                    held = False
                elif not own and not region.is_empty():
                    exceptions.append(f"{base} ({FLAVOURS[tag]}): shapes on {label(layer)}")
                    held = False
            outline_held[tag] += held

    print("layers that differ between flavours:")
    for layer in sorted(differing):
        kind = "threshold voltage" if layer in vt_layers else "OTHER"
        print(f"  {label(layer)}: {len(differing[layer])} of {len(common)} cells, {kind}")
    for tag, own in OWN_LAYER.items():
        drawn = f"only {label(by_name[own])}, exactly the outline" if own else "no threshold-voltage layer"
        print(f"{FLAVOURS[tag]}: {drawn} in {outline_held[tag]} of {len(common)} cells")
    print(f"exceptions: {len(exceptions)}")
    for line in exceptions:
        print(f"  {line}")

    others = sorted(layer for layer in differing if layer not in vt_layers)
    if others:
        for layer in others:
            print(f"FAIL {label(layer)} differs between flavours in {', '.join(differing[layer][:10])}")
        sys.exit(1)
    if exceptions:
        sys.exit(1)
    print("PASS the flavours differ on the threshold-voltage layers alone")


if __name__ == "__main__":
    main()
