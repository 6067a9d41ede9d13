#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

KEPT = "kept"
RECUT = "re-cut"

# LAYER TABLE
# Numbers and names as asap7.lyp and the LEF/DEF layer map of asap7.lyt give them. A metal-only ECO
# may redraw only the drawing purpose of V1 to V6 and M2 to M7. Pins and labels on those layers are
# kept too, because the flow draws pin shapes and labels (251 and 2) only for the block's ports, and
# the cells carry their own M2 pin labels on 20/251. The router's wires and vias all go on purpose 0.
BASE_LAYERS = {
    (1, 0): "well",
    (1, 251): "well pin",
    (2, 0): "fin",
    (3, 251): "P_SUB pin",
    (7, 0): "Gate",
    (7, 2): "Gate label",
    (7, 3): "Gate net",
    (7, 251): "Gate pin",
    (8, 0): "Dummy",
    (10, 0): "GCut",
    (11, 0): "Active",
    (12, 0): "Nselect",
    (13, 0): "Pselect",
    (16, 0): "LIG",
    (16, 2): "LIG label",
    (16, 3): "LIG net",
    (16, 4): "LIG blockage",
    (16, 251): "LIG pin",
    (17, 0): "LISD",
    (17, 2): "LISD label",
    (17, 3): "LISD net",
    (17, 4): "LISD blockage",
    (17, 251): "LISD pin",
    (29, 0): "V0.LABEL",
    (88, 0): "SDT",
    (88, 4): "SDT blockage",
    (97, 0): "SLVT",
    (98, 0): "LVT",
    (99, 0): "SRAMDRC",
    (100, 0): "BOUNDARY",
    (101, 0): "TEXT",
    (110, 0): "SRAMVT",
    (235, 0): "DIEAREA",
    (235, 5): "Die Area",
}

STACK = [
    ("V0", 18, KEPT),
    ("M1", 19, KEPT),
    ("V1", 21, RECUT),
    ("M2", 20, RECUT),
    ("V2", 25, RECUT),
    ("M3", 30, RECUT),
    ("V3", 35, RECUT),
    ("M4", 40, RECUT),
    ("V4", 45, RECUT),
    ("M5", 50, RECUT),
    ("V5", 55, RECUT),
    ("M6", 60, RECUT),
    ("V6", 65, RECUT),
    ("M7", 70, RECUT),
    ("V7", 75, KEPT),
    ("M8", 80, KEPT),
    ("V8", 85, KEPT),
    ("M9", 90, KEPT),
    ("V9", 95, KEPT),
]
METAL_PURPOSES = {0: "", 2: " label", 3: " net", 4: " blockage", 251: " pin"}
VIA_PURPOSES = {0: "", 4: " blockage", 251: " pin"}
SUPPLY_NETS = ("VDD", "VSS")
NET_PROPERTY = 1


def layer_table():
    table = {key: (name, KEPT) for key, name in BASE_LAYERS.items()}
    for name, number, drawing in STACK:
        purposes = VIA_PURPOSES if name.startswith("V") else METAL_PURPOSES
        for datatype, suffix in purposes.items():
            table[(number, datatype)] = (name + suffix, drawing if datatype == 0 else KEPT)
    return table


def kit_layers(technology_file):
    technology = db.Technology()
    technology.load(technology_file)
    options = technology.load_layout_options
    layer_map = options.lefdef_config.layer_map
    mapped = {}
    for line in layer_map.to_string().splitlines():
        name, _, target = line.partition(":")
        layer, datatype = target.strip().split("/")
        mapped[name.strip()] = (int(layer), int(datatype))

    # The properties file names each layer as "19   / 0     M1 drawing".
    properties_file = os.path.join(os.path.dirname(technology_file), technology.layer_properties_file)
    named = {}
    for entry in ElementTree.parse(properties_file).getroot().iter("properties"):
        source = entry.findtext("source")
        if not source:
            continue
        layer, datatype = source.split("@")[0].split("/")
        title = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "")
        named[(int(layer), int(datatype))] = title
    return mapped, named, properties_file


def check_table(table, technology_file, report):
    mapped, named, properties_file = kit_layers(technology_file)
    kit = set(named) | set(mapped.values())
    missing = sorted(kit - set(table))
    extra = sorted(set(table) - kit)
    numbers = {name: number for name, number, _ in STACK}
    wrong = []
    for name, (layer, datatype) in mapped.items():
        metal, _, purpose = name.partition(".")
        expected = {"": 0, "PIN": 251, "LABEL": 2}.get(purpose)
        if metal not in numbers or (purpose and not metal.startswith("M")):
            continue
        if (numbers[metal], expected) != (layer, datatype):
            wrong.append(f"{name} is {layer}/{datatype}")
    for key, title in named.items():
        if title and key in table and title.split()[0].lower() != table[key][0].split()[0].lower():
            wrong.append(f"{key[0]}/{key[1]} is {title}")
    report.check(not (missing or extra or wrong),
                 f"layer table against {os.path.basename(technology_file)} and {os.path.basename(properties_file)}"
                 + (f": kit layers not in the table {missing}" if missing else "")
                 + (f": table layers not in the kit {extra}" if extra else "")
                 + (f": differ, {', '.join(wrong)}" if wrong else f", {len(table)} layers"))


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, ok, text):
        print(("ok    " if ok else "FAIL  ") + text, flush=True)
        self.failures += not ok


def read_gds(path):
    if not os.path.isfile(path):
        sys.exit(f"gds layers: no file {path}")
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"gds layers: {path} has {len(tops)} top cells")
    present = {(layout.get_info(index).layer, layout.get_info(index).datatype) for index in layout.layer_indexes()}
    return layout, tops[0], present


def layer_index(layout, key):
    found = layout.find_layer(*key)
    return layout.layer(*key) if found is None else found


# POLYGON XOR
# Both top cells are flattened tile by tile, every layer in one pass. The tiles clip the result, so
# the difference is merged afterwards before its polygons are counted.
def xor_layers(base, eco, keys, threads, tile_um):
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.dbu = base[0].dbu
    processor.tile_size(tile_um, tile_um)
    results = {}
    for number, key in enumerate(keys):
        processor.input(f"a{number}", base[1].begin_shapes_rec(layer_index(base[0], key)))
        processor.input(f"b{number}", eco[1].begin_shapes_rec(layer_index(eco[0], key)))
        results[key] = db.Region()
        processor.output(f"o{number}", results[key])
        processor.queue(f"_output(o{number}, a{number} ^ b{number})")
    processor.execute("gds layer xor")
    for region in results.values():
        region.merge()
    return results


# LABELS
# Texts are compared as placed strings, since a polygon XOR does not see them.
def labels(layout, top, key):
    texts = db.Texts(top.begin_shapes_rec(layer_index(layout, key)))
    return collections.Counter((text.string, text.x, text.y, text.trans.rot) for text in texts.each())


def label_difference(base, eco, key):
    before, after = labels(*base[:2], key), labels(*eco[:2], key)
    return sum((before - after).values()), sum((after - before).values()), sum(before.values())


# SUPPLY WIRES
# The grid's straps and followpins on M2 to M7 are the top's own shapes with the net name that the
# DEF reader attaches. Its vias are via cells without a net, so the DEF's special nets cover them.
def supply_wires(layout, top, key):
    regions = {net: db.Region() for net in SUPPLY_NETS}
    for shape in top.shapes(layer_index(layout, key)).each():
        net = shape.property(NET_PROPERTY)
        if net in regions:
            regions[net].insert(shape.polygon)
    return regions


# SPECIAL NETS
def def_sections(path):
    if not os.path.isfile(path):
        sys.exit(f"gds layers: no file {path}")
    sections = {"VIAS": [], "SPECIALNETS": []}
    current = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if current is None and words[0] in sections:
                current = words[0]
            elif current is not None and words[:2] == ["END", current]:
                current = None
                if words[1] == "SPECIALNETS":
                    break
                continue
            if current is not None:
                sections[current].extend(words)
    if not sections["SPECIALNETS"]:
        sys.exit(f"gds layers: {path} has no SPECIALNETS section")
    return sections


def statements(words):
    chunk = []
    for word in words:
        if word == ";":
            yield chunk
            chunk = []
        else:
            chunk.append(word)
    if chunk:
        yield chunk


def special_nets(words):
    nets = {}
    for statement in list(statements(words))[1:]:
        segments = [[]]
        for position, word in enumerate(statement):
            starts = word == "NEW" or (word == "+" and position + 1 < len(statement)
                                       and statement[position + 1] in ("ROUTED", "FIXED", "COVER", "SHIELD",
                                                                      "POLYGON", "RECT"))
            if starts:
                segments.append([])
            segments[-1].append(word)
        nets[statement[1]] = (segments[0], collections.Counter(" ".join(segment) for segment in segments[1:]))
    return nets


def via_rules(words):
    return {statement[1]: statement for statement in statements(words) if statement and statement[0] == "-"}


def compare_special_nets(base_def, eco_def, report):
    base, eco = def_sections(base_def), def_sections(eco_def)
    report.check(base["SPECIALNETS"][:2] == eco["SPECIALNETS"][:2],
                 f"SPECIALNETS count {' '.join(base['SPECIALNETS'][:2])} against {' '.join(eco['SPECIALNETS'][:2])}")
    base_nets, eco_nets = special_nets(base["SPECIALNETS"]), special_nets(eco["SPECIALNETS"])
    used = set()
    for name in sorted(set(base_nets) | set(eco_nets)):
        if name not in base_nets or name not in eco_nets:
            report.check(False, f"SPECIALNETS {name} only in the {'ECO' if name in eco_nets else 'base'} DEF")
            continue
        (base_header, base_segments), (eco_header, eco_segments) = base_nets[name], eco_nets[name]
        for segments in (base_segments, eco_segments):
            used.update(word for segment in segments for word in segment.split())
        removed, added = base_segments - eco_segments, eco_segments - base_segments
        text = f"SPECIALNETS {name}: {sum(base_segments.values())} segments"
        if base_header != eco_header:
            text += f", header '{' '.join(base_header)}' against '{' '.join(eco_header)}'"
        if removed or added:
            text += f", {sum(removed.values())} only in the base DEF, {sum(added.values())} only in the ECO's"
            text += "".join(f"\n        base {segment}" for segment in list(removed)[:3])
            text += "".join(f"\n        eco  {segment}" for segment in list(added)[:3])
        report.check(base_header == eco_header and not removed and not added, text)

    # The grid's generated vias are defined in the DEF itself.
    base_vias, eco_vias = via_rules(base["VIAS"]), via_rules(eco["VIAS"])
    changed = sorted(name for name in (set(base_vias) | set(eco_vias)) & used
                     if base_vias.get(name) != eco_vias.get(name))
    report.check(not changed, f"VIAS of the special nets: {len(set(base_vias) & used)} same"
                 + (f", differ: {' '.join(changed)}" if changed else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="GDS of the released layout")
    parser.add_argument("--eco", required=True, help="GDS of the metal-only ECO")
    parser.add_argument("--base-def", help="DEF of the released layout, for its special nets")
    parser.add_argument("--eco-def", help="DEF of the ECO, for its special nets")
    parser.add_argument("--technology", help="the platform's KLayout .lyt, to hold the layer table to the kit")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile-um", type=float, default=40.0)
    args = parser.parse_args()
    if bool(args.base_def) != bool(args.eco_def):
        sys.exit("gds layers: give --base-def and --eco-def together")

    started = time.time()
    report = Report()
    table = layer_table()
    if args.technology:
        check_table(table, args.technology, report)
    else:
        print("note  no technology file given, so the layer table was not held to the kit")

    # READ
    base = read_gds(args.base)
    eco = read_gds(args.eco)
    print(f"base  {args.base}: {base[1].name}, {len(base[2])} layers")
    print(f"eco   {args.eco}: {eco[1].name}, {len(eco[2])} layers")
    report.check(base[1].name == eco[1].name and base[0].dbu == eco[0].dbu,
                 f"top cell {base[1].name} against {eco[1].name}, dbu {base[0].dbu} against {eco[0].dbu}")
    if base[0].dbu != eco[0].dbu:
        return 1

    # XOR
    keys = sorted(base[2] | eco[2])
    differences = xor_layers(base, eco, keys, args.threads, args.tile_um)
    unit = base[0].dbu ** 2
    print(f"\n{'layer':16} {'gds':8} {'class':8} {'state':8} {'polygons':>9} {'area um2':>10} {'labels':>16}  within")
    recut = []
    findings = []
    kept = kept_same = 0
    for key in keys:
        name, role = table.get(key, ("unknown", "unknown"))
        region = differences[key]
        removed, added, total = label_difference(base, eco, key)
        state = "same" if region.is_empty() and not removed and not added else "differs"
        where = "" if region.is_empty() else str(region.bbox().to_dtype(base[0].dbu))
        labels_text = f"-{removed} +{added} of {total}" if removed or added else f"{total}"
        print(f"{name:16} {key[0]:>3}/{key[1]:<4} {role:8} {state:8} {region.count():>9} "
              f"{region.area() * unit:>10.4f} {labels_text:>16}  {where}")
        kept += role == KEPT
        kept_same += role == KEPT and state == "same"
        if role == RECUT and state == "differs":
            recut.append(name)
        elif role == KEPT and state == "differs":
            findings.append(f"{name} ({key[0]}/{key[1]}) is kept and differs: {region.count()} polygons, "
                            f"{region.area() * unit:.4f} um2, labels -{removed} +{added}, within {where or '-'}")
        elif role != KEPT and role != RECUT:
            sides = " and ".join(side for side, found in (("base", base), ("ECO", eco)) if key in found[2])
            findings.append(f"layer {key[0]}/{key[1]} in the {sides} GDS is not in the layer table ({state})")
    print()
    for text in findings:
        report.check(False, text)
    report.check(not findings, f"{kept_same} of {kept} kept layers in the two files the same")

    # SUPPLY GRID
    counts = collections.Counter()
    moved_layers = 0
    for name, number, role in STACK:
        if role != RECUT or not name.startswith("M"):
            continue
        before, after = supply_wires(*base[:2], (number, 0)), supply_wires(*eco[:2], (number, 0))
        for net in SUPPLY_NETS:
            counts[net] += before[net].count()
            moved = before[net] ^ after[net]
            if not moved.is_empty():
                moved_layers += 1
                report.check(False, f"{net} wires on {name}: {before[net].count()} in the base GDS, "
                                    f"{after[net].count()} in the ECO's, {moved.area() * unit:.4f} um2 of difference")
    found = ", ".join(f"{net} {counts[net]}" for net in SUPPLY_NETS)
    if not all(counts.values()):
        report.check(False, f"supply wires named in the base GDS on M2 to M7: {found}, too few to compare")
    elif not moved_layers:
        report.check(True, f"supply wires on M2 to M7 the same: {found}")
    if args.base_def:
        compare_special_nets(args.base_def, args.eco_def, report)
    else:
        print("note  no DEF pair given, so the grid's own vias on V1 to V6 were not told apart from the router's")

    print(f"\nre-cut masks: {' '.join(recut) if recut else 'none'}")
    print(f"{time.time() - started:.0f} s, {args.threads} threads, {args.tile_um:g} um tiles")
    print(f"FAIL  {report.failures} failed" if report.failures else "PASS  no kept layer differs")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
