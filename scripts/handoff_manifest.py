import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
from collections import Counter

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--folder", required=True, help="the level's hand-off folder")
parser.add_argument("--build", required=True, help="the level's build folder")
parser.add_argument("--stamp", required=True, help="the finish stage's input stamp")
parser.add_argument("--inputs-root", default=".", help="the checkout that the stamp's paths are relative to")
parser.add_argument("--views-script", required=True)
parser.add_argument("--gds-log", required=True)
parser.add_argument("--supply-layers", nargs="+", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

level = arguments.level
folder = arguments.folder
build = arguments.build
errors = []


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*command):
    return subprocess.run(["git", *command], check=True, capture_output=True, text=True).stdout


# files and where each comes from
copies = {
    f"{level}.gds": "final.gds",
    f"{level}_SS_rcmax.spef": "final.spef",
}
written = {
    f"{level}.lef": arguments.views_script,
    f"{level}_SS.lib": arguments.views_script,
    f"{level}_TT.lib": arguments.views_script,
    f"{level}_FF.lib": arguments.views_script,
    f"{level}_shift_SS.lib": arguments.views_script,
    f"{level}_shift_FF.lib": arguments.views_script,
    f"{level}.v": "flow/handoff_netlist.tcl",
    f"{level}_physical.v": "flow/handoff_netlist.tcl",
    f"{level}_FF_rcmin.spef": "flow/handoff_spef.tcl",
    f"{level}.func.sdc": "flow/handoff_sdc.tcl",
    f"{level}.shift.sdc": "flow/handoff_sdc.tcl",
}
files = []
for name in sorted({**copies, **written}):
    path = os.path.join(folder, name)
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        errors.append(f"{path} is missing or empty")
        continue
    entry = {"name": name, "bytes": os.path.getsize(path), "sha256": sha256(path)}
    if name in copies:
        original = os.path.join(build, copies[name])
        entry["from"] = f"copy of {original}"
        if not os.path.isfile(original) or sha256(original) != entry["sha256"]:
            errors.append(f"{path} differs from {original}")
    else:
        entry["from"] = f"{written[name]} on {os.path.join(build, 'final.odb')}"
    files.append(entry)

# the database and the flow inputs recorded in its stamp
database = os.path.join(build, "final.odb")
source = {"database": database}
if os.path.isfile(database):
    source["database_sha256"] = sha256(database)
else:
    errors.append(f"{database} is missing")
if os.path.isfile(arguments.stamp):
    source["stamp"] = arguments.stamp
    source["stamp_sha256"] = sha256(arguments.stamp)
    changed = []
    for line in open(arguments.stamp):
        digest, path = line.split(maxsplit=1)
        path = os.path.normpath(os.path.join(arguments.inputs_root, path.strip()))
        if not os.path.isfile(path) or sha256(path) != digest:
            changed.append(path)
    source["flow_inputs_changed_since_build"] = changed
else:
    errors.append(f"{arguments.stamp} is missing")

# Liberty: every clock pin carries its insertion, earliest no later than latest
views = {"SS": f"{level}_SS.lib", "TT": f"{level}_TT.lib", "FF": f"{level}_FF.lib",
         "shift SS": f"{level}_shift_SS.lib", "shift FF": f"{level}_shift_FF.lib"}
clock_tree = {}
for view, name in views.items():
    path = os.path.join(folder, name)
    if not os.path.isfile(path):
        continue
    text = open(path).read()
    for pin, body in re.findall(r'\n    pin\("(\w+)"\) \{(.*?)\n    \}', text, re.S):
        if not re.search(r"clock\s*:\s*true", body):
            continue
        arcs = {}
        for kind, rise, fall in re.findall(
            r"timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(\"([^\"]+)\"\);"
            r"\s*\}\s*cell_fall\(scalar\) \{\s*values\(\"([^\"]+)\"\);", body):
            arcs[kind] = (float(rise), float(fall))
        if set(arcs) != {"min", "max"}:
            errors.append(f"{path}: clock pin {pin} has no min and max clock tree path")
            continue
        for index, edge in enumerate(("rise", "fall")):
            if arcs["min"][index] > arcs["max"][index]:
                errors.append(f"{path}: {pin} {edge} clock tree path min {arcs['min'][index]} "
                              f"over max {arcs['max'][index]}")
        clock_tree.setdefault(pin, {})[view] = {
            "rise_ps": [arcs["min"][0], arcs["max"][0]], "fall_ps": [arcs["min"][1], arcs["max"][1]]}
    if not any(view in value for value in clock_tree.values()):
        errors.append(f"{path}: no clock pin with clock tree path arcs")

# Shift views: every bit of the scan ports in the logical netlist has its arcs to a clock of the
# view, setup and hold at the inputs and clock-to-output at the outputs. scan_mode is static in
# both modes and has none.
scan_arcs = {"scan_in": {"setup", "hold"}, "scan_en": {"setup", "hold"}, "scan_out": {"clock-to-output"}}
scan_bits = {}
netlist = os.path.join(folder, f"{level}.v")
if os.path.isfile(netlist):
    header = open(netlist).read().split(");", 1)[-1]
    for port in scan_arcs:
        match = re.search(rf"^\s*(?:input|output)\s+(?:\[(\d+):(\d+)\]\s+)?{port}\s*;", header, re.M)
        if not match:
            errors.append(f"{netlist}: no port {port}")
        elif match.group(1) is None:
            scan_bits[port] = [port]
        else:
            first, last = sorted((int(match.group(1)), int(match.group(2))))
            scan_bits[port] = [f"{port}[{bit}]" for bit in range(first, last + 1)]


def arc_kinds(body, clocks):
    kinds = set()
    for related, kind in re.findall(r'related_pin : "(\w+)";\s*timing_type : (\w+);', body):
        if related not in clocks:
            continue
        if kind.startswith("setup_"):
            kinds.add("setup")
        elif kind.startswith("hold_"):
            kinds.add("hold")
        elif kind in ("rising_edge", "falling_edge"):
            kinds.add("clock-to-output")
    return kinds


scan_timing = {}
for corner in ("SS", "FF"):
    path = os.path.join(folder, f"{level}_shift_{corner}.lib")
    if not os.path.isfile(path) or not scan_bits:
        continue
    text = open(path).read()
    clocks = {pin for pin, body in re.findall(r'\n    pin\("(\w+)"\) \{(.*?)\n    \}', text, re.S)
              if re.search(r"clock\s*:\s*true", body)}
    pins = dict(re.findall(r'\n    pin\("([\w\[\]]+)"\) \{(.*?)\n    \}', text, re.S))
    timed = {}
    for port, kinds in scan_arcs.items():
        if port not in scan_bits:
            continue
        bits = scan_bits[port]
        lacking = [bit for bit in bits if kinds - arc_kinds(pins.get(bit, ""), clocks)]
        if lacking:
            errors.append(f"{path}: {len(lacking)} of {len(bits)} bits of {port} lack their "
                          f"{' and '.join(sorted(kinds))} arcs to a clock, such as {lacking[0]}")
        timed[port] = f"{len(bits) - len(lacking)} of {len(bits)} bits"
    scan_timing[f"shift {corner}"] = timed

# LEF: signal pins by edge, and supply straps on the named layers, stubs at the edge aside
pins_by_edge = Counter()
supply_shapes = {}
lef = os.path.join(folder, f"{level}.lef")
if os.path.isfile(lef):
    text = open(lef).read()
    size = re.search(r"SIZE (\S+) BY (\S+) ;", text)
    width, height = float(size.group(1)), float(size.group(2))
    for pin, body in re.findall(r"^  PIN (\S+)$(.*?)^  END \1$", text, re.S | re.M):
        layer = None
        for line in body.split("\n"):
            match = re.match(r"\s*LAYER (\S+) ;", line)
            if match:
                layer = match.group(1)
                continue
            match = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
            if not match:
                continue
            x1, y1, x2, y2 = map(float, match.groups())
            if "USE POWER" in body or "USE GROUND" in body:
                if layer in arguments.supply_layers and max(x2 - x1, y2 - y1) >= 10.0:
                    supply_shapes.setdefault(pin, Counter())[layer] += 1
                continue
            edges = [edge for edge, touches in (("west", x1 <= 0.0), ("east", x2 >= width),
                                                 ("south", y1 <= 0.0), ("north", y2 >= height)) if touches]
            pins_by_edge["+".join(edges) or "inside"] += 1
    for pin in ("VDD", "VSS"):
        for layer in arguments.supply_layers:
            if supply_shapes.get(pin, Counter())[layer] == 0:
                errors.append(f"{lef}: {pin} has no strap on {layer}")

# netlists: what the physical netlist holds beyond the logical one
instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\S+)\s*\(", re.M)


def masters(path):
    if not os.path.isfile(path):
        return Counter()
    text = open(path).read()
    return Counter(master for master, name in instance.findall(text)
                   if master not in ("module", "input", "output", "inout", "wire", "assign"))


logical = masters(os.path.join(folder, f"{level}.v"))
physical = masters(os.path.join(folder, f"{level}_physical.v"))
physical_only = {name: count - logical[name] for name, count in sorted(physical.items()) if count > logical[name]}
ties = {name: count for name, count in sorted(logical.items()) if name.startswith("TIE")}
if physical and not physical_only:
    errors.append("the physical netlist holds no cell beyond the logical one")

# SPEF: whether the fast corner's extraction matches the finish stage's apart from the date


def same_extraction(first, second):
    with open(first) as one, open(second) as other:
        for line, line_other in zip(one, other):
            if line != line_other and not (line.startswith("*DATE") and line_other.startswith("*DATE")):
                return False
        return one.readline() == "" and other.readline() == ""


spef_max = os.path.join(folder, f"{level}_SS_rcmax.spef")
spef_min = os.path.join(folder, f"{level}_FF_rcmin.spef")
spef_same = os.path.isfile(spef_max) and os.path.isfile(spef_min) and same_extraction(spef_max, spef_min)

empty_cells = []
if os.path.isfile(arguments.gds_log):
    for line in open(arguments.gds_log):
        match = re.match(r"(\S+) has no layout and stays an empty cell", line)
        if match:
            empty_cells.append(match.group(1))
else:
    errors.append(f"{arguments.gds_log} is missing")

if errors:
    for error in errors:
        print(f"error: {error}")
    sys.exit(1)

notes = [
    f"The GDS is the build's final stream. " + (
        f"{', '.join(empty_cells)} {'stays an empty cell' if len(empty_cells) == 1 else 'stay empty cells'}, "
        "since the kit has no layout for the SRAM macros, and is judged by its LEF pins."
        if empty_cells else "Every cell in it has its layout."),
    f"{level}.v is the logical netlist without supply pins. {level}_physical.v adds the supply pins and "
    "the physical-only cells, which are the kit's tap, decap and filler cells in both threshold "
    "flavours. Tie cells drive constant nets and are in both.",
    "The platform's extraction rules hold a single RC model. The slow corner's maximum RC is the finish "
    "stage's extraction, and the fast corner's minimum RC is extracted again from the same rules, "
    + ("which gives the same parasitics." if spef_same else "which gives different parasitics."),
    "The Liberty views are written one corner and mode a session, and the abstract LEF with the slow "
    "functional view. The functional views come from the functional constraints. The shift views come "
    "from the shift constraints with scan_en left free, so that scan_in, scan_en and scan_out carry arcs "
    "at the shift clock.",
    "The SDC files are written from the committed constraints on the final database with propagated "
    "clocks, and state the clocks' insertion at the end.",
]

status = git("status", "--porcelain")
manifest = {
    "level": level,
    "commit": git("rev-parse", "HEAD").strip(),
    "tree_dirty": bool(status.strip()),
    "dirty_paths": [line[3:] for line in status.splitlines()],
    "source": source,
    "files": files,
    "physical_only_cells": physical_only,
    "tie_cells": ties,
    "signal_pins_by_edge": dict(sorted(pins_by_edge.items())),
    "supply_straps": {pin: dict(sorted(layers.items())) for pin, layers in sorted(supply_shapes.items())},
    "clock_tree_path": clock_tree,
    "shift_scan_ports": scan_timing,
    "min_rc_equals_max_rc": spef_same,
    "notes": notes,
}
with open(arguments.out, "w") as stream:
    json.dump(manifest, stream, indent=2)
    stream.write("\n")
print(f"{arguments.out}: {len(files)} files, commit {manifest['commit'][:7]}"
      f"{' with local changes' if manifest['tree_dirty'] else ''}")
