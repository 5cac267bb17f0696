#!/usr/bin/env python3
"""Compare two GDS files of one design: the top cell's shapes and placements, and every cell below it."""

import argparse
import collections
import json
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

PURPOSES = {"drawing": "", "pin": ".PIN", "label": ".LABEL", "net": ".NET", "blockage": ".BLOCKAGE"}
SAMPLES = 20


class CompareError(Exception):
    pass


class Parser(argparse.ArgumentParser):
    def error(self, message):
        self.print_usage(sys.stderr)
        print(f"FAIL: {message}")
        sys.exit(2)


def default_tech():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        return None
    return os.path.join(flow_home, "platforms", "asap7", "KLayout", "asap7.lyt")


def read_layer_names(tech):
    root = ElementTree.parse(tech).getroot()
    names = {}

    # layer properties first
    properties = root.findtext("layer-properties_file")
    if properties:
        path = os.path.join(os.path.dirname(tech), properties)
        if os.path.isfile(path):
            for entry in ElementTree.parse(path).getroot().iter("properties"):
                source = re.fullmatch(r"(\d+)/(\d+)@\d+", (entry.findtext("source") or "").strip())
                label = re.fullmatch(r"\s*\d+\s*/\s*\d+\s+(.+?)\s*", entry.findtext("name") or "")
                if not source or not label:
                    continue
                words = label.group(1).split()
                purpose = PURPOSES.get(words[-1].lower()) if len(words) > 1 else None
                name = "_".join(words[:-1]) + purpose if purpose is not None else "_".join(words)
                names[(int(source.group(1)), int(source.group(2)))] = name

    # the flow's layer map wins
    mapping = root.findtext("reader-options/lefdef/layer-map") or ""
    for name, layer, datatype in re.findall(r"'\s*([^':]+?)\s*:\s*(\d+)/(\d+)\s*'", mapping):
        names[(int(layer), int(datatype))] = name
    return names


def read_layout(path, role):
    if not os.path.exists(path):
        raise CompareError(f"{role} file {path} does not exist")
    if not os.path.isfile(path):
        raise CompareError(f"{role} file {path} is not a regular file")
    if not os.access(path, os.R_OK):
        raise CompareError(f"{role} file {path} is not readable")
    if os.path.getsize(path) == 0:
        raise CompareError(f"{role} file {path} is empty")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CompareError(f"{role} file {path} could not be read: {str(error).splitlines()[0]}")
    if layout.cells() == 0:
        raise CompareError(f"{role} file {path} holds no cells")
    return layout


def cell_content(layout, cell, child_names):
    # Boxes and paths become normalized polygons, so equal outlines match whatever their record
    # type or point order, and properties are ignored. Keys are text forms because Python hashes
    # strings far faster than it calls into KLayout.
    shapes = collections.defaultdict(collections.Counter)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        areas = shapes[(info.layer, info.datatype, "shapes")]
        texts = shapes[(info.layer, info.datatype, "texts")]
        for shape in cell.shapes(index).each():
            if shape.is_text():
                text = shape.text
                texts[(text.string, str(text.trans), text.size, text.font, int(text.halign), int(text.valign))] += 1
                continue
            polygon = shape.polygon
            if polygon is None:
                raise CompareError(f"{cell.name} has a shape on {info.layer}/{info.datatype} that is neither text nor area: {shape}")
            areas[str(polygon)] += 1

    # The array's text is "#index transformation [repetition]", and the index differs between files.
    placements = collections.Counter()
    for instance in cell.each_inst():
        placement = str(instance.cell_inst).split(" ", 1)[1]
        placements[(child_names[instance.cell_index], placement)] += 1
    return {key: counter for key, counter in shapes.items() if counter}, placements


def cell_names(layout):
    return {index: layout.cell_name(index) for index in range(layout.cells())}


def difference(base, other):
    if base == other:
        return collections.Counter(), collections.Counter()
    only_base = base - other
    only_other = other - base
    return only_base, only_other


def describe(kind, key, dbu):
    if kind == "texts":
        string, transformation, *_ = key
        return f"text '{string}' {db.Trans.from_s(transformation).to_dtype(dbu)}"
    polygon = db.Polygon.from_s(key)
    return f"{polygon.num_points()} points, box {polygon.bbox().to_dtype(dbu)}"


def describe_placement(key, dbu):
    name, placement = key
    transformation, _, repetition = placement.partition(" [")
    text = f"{name} {db.ICplxTrans.from_s(transformation).to_itrans(dbu)}"
    if repetition:
        text += f" array [{repetition}"
    return text


def compare_top(base_layout, other_layout, top, layer_names):
    dbu = base_layout.dbu
    base_shapes, base_placements = cell_content(base_layout, base_layout.cell(top), cell_names(base_layout))
    other_shapes, other_placements = cell_content(other_layout, other_layout.cell(top), cell_names(other_layout))

    # shapes by layer
    layers = []
    for key in sorted(set(base_shapes) | set(other_shapes)):
        layer, datatype, kind = key
        base = base_shapes.get(key, collections.Counter())
        other = other_shapes.get(key, collections.Counter())
        only_base, only_other = difference(base, other)
        layers.append({
            "layer": layer,
            "datatype": datatype,
            "name": layer_names.get((layer, datatype), f"{layer}/{datatype}"),
            "kind": kind,
            "base": sum(base.values()),
            "other": sum(other.values()),
            "only_base": sum(only_base.values()),
            "only_other": sum(only_other.values()),
            "samples_only_base": [describe(kind, item, dbu) for item in list(only_base.elements())[:SAMPLES]],
            "samples_only_other": [describe(kind, item, dbu) for item in list(only_other.elements())[:SAMPLES]],
        })

    # placements by child cell name
    removed, added = difference(base_placements, other_placements)
    by_cell = collections.defaultdict(lambda: {"base": 0, "other": 0, "added": 0, "removed": 0})
    for counter, field in ((base_placements, "base"), (other_placements, "other"), (added, "added"), (removed, "removed")):
        for key, count in counter.items():
            by_cell[key[0]][field] += count
    placements = {
        "base": sum(base_placements.values()),
        "other": sum(other_placements.values()),
        "added": sum(added.values()),
        "removed": sum(removed.values()),
        "by_cell": [dict(cell=name, **counts) for name, counts in sorted(by_cell.items()) if counts["added"] or counts["removed"]],
        "samples_added": [describe_placement(key, dbu) for key in list(added.elements())[:SAMPLES]],
        "samples_removed": [describe_placement(key, dbu) for key in list(removed.elements())[:SAMPLES]],
    }
    return layers, placements


def compare_cells(base_layout, other_layout, top):
    base_top = base_layout.cell(top)
    other_top = other_layout.cell(top)
    base_below = {base_layout.cell_name(index) for index in base_top.called_cells()}
    other_below = {other_layout.cell_name(index) for index in other_top.called_cells()}
    base_cell_names = cell_names(base_layout)
    other_cell_names = cell_names(other_layout)
    changed = []

    # A cell's own content only, so a change deep down is reported once, at the cell that holds it.
    for name in sorted(base_below & other_below):
        base_shapes, base_placements = cell_content(base_layout, base_layout.cell(name), base_cell_names)
        other_shapes, other_placements = cell_content(other_layout, other_layout.cell(name), other_cell_names)
        shapes = 0
        for key in set(base_shapes) | set(other_shapes):
            only_base, only_other = difference(base_shapes.get(key, collections.Counter()), other_shapes.get(key, collections.Counter()))
            shapes += sum(only_base.values()) + sum(only_other.values())
        only_base, only_other = difference(base_placements, other_placements)
        placements = sum(only_base.values()) + sum(only_other.values())
        if shapes or placements:
            changed.append({"cell": name, "shapes": shapes, "placements": placements})
    return {
        "compared": len(base_below & other_below),
        "changed": changed,
        "only_base": sorted(base_below - other_below),
        "only_other": sorted(other_below - base_below),
    }


def expected_keys(text, layer_names):
    by_name = {name.lower(): key for key, name in layer_names.items()}
    keys = set()
    for item in filter(None, (part.strip() for part in text.split(","))):
        number = re.fullmatch(r"(\d+)/(\d+)", item)
        if number:
            keys.add((int(number.group(1)), int(number.group(2))))
        elif item.lower() in by_name:
            keys.add(by_name[item.lower()])
        else:
            raise CompareError(f"--expect-layers names {item}, which is neither a known layer name nor layer/datatype")
    return keys


def print_table(result):
    print(f"base   {result['base']}")
    print(f"other  {result['other']}")
    print(f"top    {result['top']}, database unit {result['dbu']} um")
    print()
    print(f"{'layer':<12} {'number':>7} {'kind':<6} {'base':>8} {'other':>8} {'only base':>10} {'only other':>11}")
    for row in result["layers"]:
        mark = "" if row["only_base"] == row["only_other"] == 0 else "  differs"
        print(f"{row['name']:<12} {str(row['layer']) + '/' + str(row['datatype']):>7} {row['kind']:<6} {row['base']:>8} {row['other']:>8} "
              f"{row['only_base']:>10} {row['only_other']:>11}{mark}")

    placements = result["placements"]
    print()
    print(f"placements in {result['top']}: base {placements['base']}, other {placements['other']}, "
          f"added {placements['added']}, removed {placements['removed']}")
    if placements["by_cell"]:
        print(f"  {'cell':<40} {'base':>8} {'other':>8} {'added':>7} {'removed':>8}")
        for row in placements["by_cell"]:
            print(f"  {row['cell']:<40} {row['base']:>8} {row['other']:>8} {row['added']:>7} {row['removed']:>8}")

    cells = result["cells"]
    print()
    print(f"cells below {result['top']}: {cells['compared']} in both, {len(cells['changed'])} changed, "
          f"{len(cells['only_base'])} only in base, {len(cells['only_other'])} only in other")
    for row in cells["changed"]:
        print(f"  changed     {row['cell']}: {plural(row['shapes'], 'shape')} and {plural(row['placements'], 'placement')} differ")
    for name in cells["only_base"]:
        print(f"  only base   {name}")
    for name in cells["only_other"]:
        print(f"  only other  {name}")
    for role, names in result["other_top_cells"].items():
        if names:
            print(f"note: the {role} file has cells outside {result['top']}, not compared: {', '.join(names[:10])}")


def plural(count, word):
    return f"{count} {word}" + ("" if count == 1 else "s")


def summary(result):
    differing = collections.OrderedDict()
    for row in result["layers"]:
        count = row["only_base"] + row["only_other"]
        if count:
            differing[row["name"]] = differing.get(row["name"], 0) + count
    parts = [f"{name} {plural(count, 'shape') if index == 0 else count}" for index, (name, count) in enumerate(differing.items())]
    layers = f"{plural(len(differing), 'layer')} {'differs' if len(differing) == 1 else 'differ'}"
    if parts:
        layers += f" ({', '.join(parts)})"
    placements = result["placements"]
    cells = result["cells"]
    text = (f"GDS DIFF: {layers}, {plural(placements['added'], 'placement')} added, {placements['removed']} removed, "
            f"{plural(len(cells['changed']), 'cell')} changed")
    if cells["only_base"] or cells["only_other"]:
        text += f", {plural(len(cells['only_base']), 'cell')} only in base, {len(cells['only_other'])} only in other"
    return text


def judge(result, arguments, layer_names):
    text = summary(result)
    differing = {(row["layer"], row["datatype"]) for row in result["layers"] if row["only_base"] or row["only_other"]}
    if arguments.expect_same:
        cells = result["cells"]
        placements = result["placements"]
        same = not differing and not placements["added"] and not placements["removed"] \
            and not cells["changed"] and not cells["only_base"] and not cells["only_other"]
        return ("PASS: " if same else "FAIL: ") + text + ("" if same else ", expected no difference"), same
    if arguments.expect_layers is not None:
        unexpected = differing - expected_keys(arguments.expect_layers, layer_names)
        if unexpected:
            listed = ", ".join(layer_names.get(key, f"{key[0]}/{key[1]}") for key in sorted(unexpected))
            return f"FAIL: {text}, not expected on {listed}", False
        return f"PASS: {text}", True
    return text, True


def write_json(path, result):
    with open(path, "w") as stream:
        json.dump(result, stream, indent=1)
        stream.write("\n")


def run(arguments):
    started = time.monotonic()
    tech = arguments.tech or default_tech()
    layer_names = {}
    if tech and os.path.isfile(tech):
        layer_names = read_layer_names(tech)
    elif arguments.tech:
        raise CompareError(f"technology file {arguments.tech} does not exist")
    else:
        print("note: no KLayout technology file found, layers are shown by number")
    if arguments.expect_layers is not None:
        expected_keys(arguments.expect_layers, layer_names)

    # read and check both files
    base_layout = read_layout(arguments.base, "base")
    other_layout = read_layout(arguments.other, "other")
    missing = [role for role, layout in (("base", base_layout), ("other", other_layout)) if not layout.has_cell(arguments.top)]
    if missing:
        raise CompareError(f"no cell {arguments.top} in the {' and '.join(missing)} file" + ("s" if len(missing) > 1 else ""))
    if abs(base_layout.dbu - other_layout.dbu) > 1e-12:
        raise CompareError(f"database units differ: base {base_layout.dbu} um, other {other_layout.dbu} um")
    for role, layout in (("base", base_layout), ("other", other_layout)):
        if layout.cell(arguments.top).is_empty():
            raise CompareError(f"top cell {arguments.top} is empty in the {role} file")
    unplaced = {role: sorted(cell.name for cell in layout.top_cells() if cell.name != arguments.top)
                for role, layout in (("base", base_layout), ("other", other_layout))}
    read = time.monotonic()

    # top cell, then the cells below it
    layers, placements = compare_top(base_layout, other_layout, arguments.top, layer_names)
    compared_top = time.monotonic()
    cells = compare_cells(base_layout, other_layout, arguments.top)
    finished = time.monotonic()

    result = {
        "base": os.path.abspath(arguments.base),
        "other": os.path.abspath(arguments.other),
        "top": arguments.top,
        "dbu": base_layout.dbu,
        "layers": layers,
        "placements": placements,
        "cells": cells,
        "other_top_cells": unplaced,
        "seconds": {
            "read": round(read - started, 2),
            "top": round(compared_top - read, 2),
            "cells": round(finished - compared_top, 2),
            "total": round(finished - started, 2),
        },
    }
    verdict, passed = judge(result, arguments, layer_names)
    result["verdict"] = verdict
    print_table(result)
    if arguments.json:
        write_json(arguments.json, result)
    seconds = result["seconds"]
    print()
    print(f"time: read {seconds['read']} s, top cell {seconds['top']} s, cells {seconds['cells']} s, total {seconds['total']} s")
    print(verdict)
    return 0 if passed else 1


def main():
    parser = Parser(description=__doc__)
    parser.add_argument("base", help="GDS before the change")
    parser.add_argument("other", help="GDS after the change")
    parser.add_argument("--top", required=True, help="top cell name")
    parser.add_argument("--tech", help="KLayout technology file for layer names (default: the ASAP7 one under FLOW_HOME)")
    expectation = parser.add_mutually_exclusive_group()
    expectation.add_argument("--expect-layers", metavar="LIST",
                             help="comma-separated layers (M2, M2.PIN or 20/0) that may differ in the top cell; an empty list allows none. "
                                  "Placements and cells are reported but not judged")
    expectation.add_argument("--expect-same", action="store_true",
                             help="pass only if nothing differs: top cell shapes, placements and every cell below")
    parser.add_argument("--json", metavar="FILE", help="write the full result here")
    arguments = parser.parse_args()

    try:
        return run(arguments)
    except CompareError as error:
        verdict = f"FAIL: could not compare: {error}"
    except Exception as error:
        verdict = f"FAIL: could not compare: {type(error).__name__}: {error}"

    # overwrite any earlier result
    if arguments.json:
        try:
            write_json(arguments.json, {"base": arguments.base, "other": arguments.other, "top": arguments.top, "verdict": verdict})
        except OSError as write_error:
            print(f"could not write {arguments.json}: {write_error}")
    print(verdict)
    return 2


if __name__ == "__main__":
    sys.exit(main())
