#!/usr/bin/env python3

import argparse
import os
import re
import resource
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

PURPOSES = {"drawing": "", "pin": "pin", "label": "label", "net": "net", "blockage": "blockage"}
WIRING = re.compile(r"[MV][1-9]")
TEXT_KEY = "text"


class CannotCompare(Exception):
    pass


# KIT LAYER NAMES
def kit_name(label):
    words = label.split()
    if len(words) > 1 and words[-1].lower() in PURPOSES:
        purpose = PURPOSES[words[-1].lower()]
        base = "_".join(words[:-1])
        return f"{base}.{purpose}" if purpose else base
    return "_".join(words)


def read_names(tech_path):
    if not os.path.isfile(tech_path):
        raise CannotCompare(f"cannot read technology file {tech_path}")
    try:
        tech = ElementTree.parse(tech_path).getroot()
        properties_file = (tech.findtext("layer-properties_file") or "").strip()
        if not properties_file:
            raise CannotCompare(f"no layer properties file named in {tech_path}")
        properties_path = os.path.join(os.path.dirname(tech_path), properties_file)
        properties = ElementTree.parse(properties_path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CannotCompare(f"cannot read layer names: {error}")

    # The layer properties give the kit names. The LEF/DEF map of the
    # technology file only fills in numbers that they leave unnamed (235/0).
    names = {}
    for entry in properties.iter("properties"):
        source = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", (entry.findtext("source") or "").strip())
        label = re.sub(r"^\d+\s*/\s*\d+\s*", "", (entry.findtext("name") or "").strip())
        if source and label:
            names.setdefault((int(source[1]), int(source[2])), kit_name(label))
    count = len(names)
    if not count:
        raise CannotCompare(f"no layer named in {properties_path}")
    for layer_map in tech.iterfind("reader-options/lefdef/layer-map"):
        for name, layer, datatype in re.findall(r"'\s*([^':]+?)\s*:\s*(\d+)/(\d+)\s*'", layer_map.text or ""):
            names.setdefault((int(layer), int(datatype)), name)
    sources = f"{count} from {properties_path}, {len(names) - count} from the LEF/DEF map of {tech_path}"
    return names, sources


def layer_class(name):
    return "wiring" if WIRING.fullmatch(name.split(".")[0]) else "base"


# LAYOUTS
def read_layout(path, top_name):
    if not os.path.isfile(path):
        raise CannotCompare(f"cannot read {path}: no such file")
    with open(path, "rb") as handle:
        if handle.read(4) != b"\x00\x06\x00\x02":
            print("gds_layers: the file does not start with a GDS header record", file=sys.stderr)
            raise CannotCompare(f"cannot read {path} as GDS")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        print(f"gds_layers: {str(error).strip().splitlines()[0]}", file=sys.stderr)
        raise CannotCompare(f"cannot read {path} as GDS")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise CannotCompare(f"cannot find top cell {top_name} in {path}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise CannotCompare(f"cannot choose a top cell in {path}: {len(tops)} top cells, give --top")
        top = tops[0]
    return layout, top


def layer_numbers(layout, path):
    numbers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer < 0 or info.datatype < 0:
            raise CannotCompare(f"cannot compare layer '{info}' of {path}: it has no GDS number")
        numbers[(info.layer, info.datatype)] = index
    return numbers


def kinds_below(layout, top, index):
    # Only own shapes are looked at, so this is cheap even with a million
    # instances. It spares building deep layers that would stay empty.
    polygons = texts = False
    for cell_index in [top.cell_index()] + list(top.called_cells()):
        shapes = layout.cell(cell_index).shapes(index)
        if shapes.is_empty():
            continue
        polygons = polygons or next(iter(shapes.each(db.Shapes.SRegions)), None) is not None
        texts = texts or next(iter(shapes.each(db.Shapes.STexts)), None) is not None
        if polygons and texts:
            break
    return polygons, texts


def deep_shapes(top, index, store, kinds):
    polygons, texts = kinds
    region = db.Region(top.begin_shapes_rec(index), store) if polygons else db.Region()
    labels = db.Texts(top.begin_shapes_rec(index), store) if texts else db.Texts()
    return region, labels


# COMPARISON
def compare_layer(old, new, key, store):
    old_layout, old_top, old_numbers = old
    new_layout, new_top, new_numbers = new
    old_kinds = kinds_below(old_layout, old_top, old_numbers[key])
    new_kinds = kinds_below(new_layout, new_top, new_numbers[key])
    kinds = (old_kinds[0] or new_kinds[0], old_kinds[1] or new_kinds[1])
    old_region, old_texts = deep_shapes(old_top, old_numbers[key], store, kinds)
    new_region, new_texts = deep_shapes(new_top, new_numbers[key], store, kinds)

    difference = old_region ^ new_region

    # Texts are compared as small squares that carry the string, so that a
    # label which moves or changes its string is found. Orientation and
    # size of a label are not compared.
    unmatched = 0
    if kinds[1]:
        old_marks = old_texts.polygons(1, TEXT_KEY)
        new_marks = new_texts.polygons(1, TEXT_KEY)
        same = db.Region.SamePropertiesConstraint
        unmatched = old_marks.not_(new_marks, same).count() + new_marks.not_(old_marks, same).count()

    return {
        "old": old_region.count() + old_texts.count(),
        "new": new_region.count() + new_texts.count(),
        "xor_area": difference.area() * old_layout.dbu ** 2,
        "unmatched": unmatched,
        "differs": not difference.is_empty() or unmatched > 0,
    }


def compare(arguments, names, out):
    old_layout, old_top = read_layout(arguments.old, arguments.top)
    new_layout, new_top = read_layout(arguments.new, arguments.top)
    if abs(old_layout.dbu - new_layout.dbu) > 1e-12:
        raise CannotCompare(f"cannot compare database units {old_layout.dbu} and {new_layout.dbu} um")
    old_numbers = layer_numbers(old_layout, arguments.old)
    new_numbers = layer_numbers(new_layout, arguments.new)
    keys = sorted(set(old_numbers) | set(new_numbers))

    unnamed = [f"{layer}/{datatype}" for layer, datatype in keys if (layer, datatype) not in names]
    if unnamed:
        raise CannotCompare(f"cannot name layers {' '.join(unnamed)}: not in the kit layer names (give --name)")
    if old_top.bbox().empty() and new_top.bbox().empty():
        raise CannotCompare(f"cannot compare: top cell {old_top.name} draws nothing in either file")

    # A layer that one file lacks is added to it empty, so that both sides
    # are deep layers of the same store.
    for layout, numbers in ((old_layout, old_numbers), (new_layout, new_numbers)):
        for layer, datatype in keys:
            if (layer, datatype) not in numbers:
                numbers[(layer, datatype)] = layout.layer(db.LayerInfo(layer, datatype))

    out(f"old: {arguments.old} (top cell {old_top.name})")
    out(f"new: {arguments.new} (top cell {new_top.name})")
    out("")
    out(f"{'layer':<14} {'gds':>7} {'class':<6} {'old shapes':>11} {'new shapes':>11} {'xor um2':>10} "
        f"{'xor texts':>10} {'differs'}")

    store = db.DeepShapeStore()
    store.threads = arguments.threads
    old = (old_layout, old_top, old_numbers)
    new = (new_layout, new_top, new_numbers)
    differing = {"base": [], "wiring": []}
    for key in keys:
        name = names[key]
        klass = layer_class(name)
        result = compare_layer(old, new, key, store)
        if result["differs"]:
            differing[klass].append(name)
        out(f"{name:<14} {key[0]:>3}/{key[1]:<3} {klass:<6} {result['old']:>11} {result['new']:>11} "
            f"{result['xor_area']:>10.4f} {result['unmatched']:>10} {'yes' if result['differs'] else 'no'}")
    return len(keys), differing


# REPORT
def main():
    parser = argparse.ArgumentParser(description="Per-layer comparison of two GDS files below a top cell.")
    parser.add_argument("old", help="GDS of the earlier release")
    parser.add_argument("new", help="GDS of the new release")
    parser.add_argument("--top", help="top cell, needed when a file has more than one")
    parser.add_argument("--tech", help="KLayout technology file of the kit (.lyt), default that of the ASAP7 platform")
    parser.add_argument("--name", action="append", default=[], metavar="LAYER/DATATYPE=NAME",
                        help="name of a layer that the kit files leave out, repeated")
    parser.add_argument("--expect-wiring-only", action="store_true", help="exit 1 when a base layer differs")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", help="report file, written as well as printed")
    arguments = parser.parse_args()

    lines = []

    def out(line):
        print(line, flush=True)
        lines.append(line)

    def finish(summary, status):
        out(summary)
        if arguments.out:
            try:
                with open(arguments.out, "w") as handle:
                    handle.write("\n".join(lines) + "\n")
            except OSError as error:
                print(f"gds_layers: FAIL cannot write {arguments.out}: {error}")
                return 2
        return status

    start = time.time()
    try:
        tech = arguments.tech
        if not tech:
            platform = os.environ.get("PLATFORM_DIR")
            if not platform:
                platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
            tech = os.path.join(platform, "KLayout", "asap7.lyt")
        names, sources = read_names(tech)
        for entry in arguments.name:
            match = re.fullmatch(r"(\d+)/(\d+)=(\S+)", entry)
            if not match:
                raise CannotCompare(f"cannot read --name {entry}: give LAYER/DATATYPE=NAME")
            names[(int(match[1]), int(match[2]))] = match[3]
        out(f"layer names: {sources}, {len(arguments.name)} from the command line")
        count, differing = compare(arguments, names, out)
    except CannotCompare as error:
        return finish(f"gds_layers: FAIL {error}", 2)
    except Exception as error:
        return finish(f"gds_layers: FAIL cannot compare: {type(error).__name__}: {error}", 2)

    peak = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024 ** 2
    out("")
    out(f"run time {time.time() - start:.0f} s, peak memory {peak:.1f} GB, {count} layers compared")
    base = " ".join(differing["base"])
    wiring = " ".join(differing["wiring"])
    verdict = ("FAIL ", "PASS ") if arguments.expect_wiring_only else ("", "")
    if base:
        status = 1 if arguments.expect_wiring_only else 0
        return finish(f"gds_layers: {verdict[0]}base layers differ: {base}", status)
    if wiring:
        return finish(f"gds_layers: {verdict[1]}only wiring layers differ: {wiring}", 0)
    return finish(f"gds_layers: {verdict[1]}no layer differs", 0)


if __name__ == "__main__":
    sys.exit(main())
