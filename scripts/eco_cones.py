#!/usr/bin/env python3
"""Registers whose next state differs between two netlists of a level, and the new fan-in cones or single gates that patch them."""

import argparse
import random
import re
import sys
from pathlib import Path

WIDTH = 4096
MASK = (1 << WIDTH) - 1


# cell functions from Liberty
def liberty_cells(paths, wanted):
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            body = group_body(text, match.end() - 1)
            sequential = re.search(r"\b(ff|latch|statetable|ff_bank|latch_bank)\s*\(", body) is not None
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                pin_body = group_body(body, pin.end() - 1)
                direction = re.search(r"\bdirection\s*:\s*(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else "",
                                      function.group(1) if function else None)
            cells[name] = {"sequential": sequential, "pins": pins}
    return cells


def group_body(text, brace):
    depth = 0
    for index in range(brace, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[brace + 1:index]
    raise SystemExit(f"FAIL: unbalanced Liberty group at offset {brace}")


# Liberty Boolean expressions: ! and ' invert, * & and juxtaposition are AND, + | are OR, ^ is XOR
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            node = sum_term()
            if take() != ")":
                raise ValueError(text)
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif re.match(r"[A-Za-z_]", token):
            node = ("pin", token)
        else:
            raise ValueError(text)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def xor_term():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def product():
        node = xor_term()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, xor_term())
        return node

    def sum_term():
        node = product()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, product())
        return node

    tree = sum_term()
    if position != len(tokens):
        raise ValueError(text)
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return MASK if tree[1] else 0
    if kind == "not":
        return evaluate(tree[1], values) ^ MASK
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


# flat gate-level netlists as written by Yosys and OpenROAD
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def expand_ranges(declarations, text):
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|wire)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = clean(name)
            if direction == "wire" and name in declarations:
                continue
            if msb:
                high, low = int(msb), int(lsb)
                step = 1 if high >= low else -1
                declarations[name] = (direction, [f"{name}[{bit}]" for bit in range(high, low - step, -step)])
            else:
                declarations[name] = (direction, [name])


def connection_bits(expression, declarations):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        bits = []
        for part in re.findall(r"\\\S+\s|[^,{}\s]+", expression[1:-1]):
            bits.extend(connection_bits(part, declarations))
        return bits
    constant = re.fullmatch(r"(\d+)'b([01]+)", expression)
    if constant:
        return [f"1'b{bit}" for bit in constant.group(2)]
    name = clean(expression)
    selected = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", name)
    if selected and selected.group(1) in declarations:
        high, low = int(selected.group(2)), int(selected.group(3))
        step = 1 if high >= low else -1
        return [f"{selected.group(1)}[{bit}]" for bit in range(high, low - step, -step)]
    if name in declarations and len(declarations[name][1]) > 1:
        return list(declarations[name][1])
    return [name]


def read_netlist(path, module):
    text = Path(path).read_text()
    match = re.search(rf"^module\s+{re.escape(module)}\s*\(", text, re.M)
    if not match:
        raise SystemExit(f"FAIL: no module {module} in {path}")
    text = text[match.start():text.index("endmodule", match.start())]
    declarations = {}
    expand_ranges(declarations, text)
    instances = {}
    body = re.sub(r"^\s*(input|output|wire)[^;]*;", "", text, flags=re.M)
    for cell, name, pins in re.findall(rf"^\s*({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*?)\);", body, re.M | re.S):
        if cell == "module":
            continue
        connections = {}
        for pin, expression in re.findall(r"\.([A-Za-z0-9_]+)\s*\(((?:[^()]|\([^()]*\))*)\)", pins):
            connections[pin] = connection_bits(expression, declarations)
        instances[clean(name)] = (cell, connections)
    if re.search(r"^\s*assign\b", body, re.M):
        raise SystemExit(f"FAIL: {path} has assign statements, which this comparison does not read")
    ports = {name: bits for name, (direction, bits) in declarations.items() if direction in ("input", "output")}
    directions = {name: direction for name, (direction, bits) in declarations.items()}
    return instances, ports, directions


class Netlist:
    def __init__(self, path, module, cells, macro_outputs):
        self.instances, self.ports, self.directions = read_netlist(path, module)
        self.driver = {}
        self.endpoints = {}
        self.leaves = {}
        self.macros = {cell for cell, _ in self.instances.values() if cell not in cells}
        for name, bits in self.ports.items():
            for bit in bits:
                if self.directions[name] == "input":
                    self.leaves[bit] = ("port", bit, "")
                else:
                    self.endpoints[("port", bit, "")] = bit
        for name, (cell, connections) in self.instances.items():
            library = cells.get(cell)
            for pin, bits in connections.items():
                if len(bits) == 1:
                    keys = [(pin, bits[0])]
                else:
                    keys = [(f"{pin}[{len(bits) - 1 - index}]", bit) for index, bit in enumerate(bits)]
                for pin_name, bit in keys:
                    if library is None:
                        if (cell, pin) in macro_outputs:
                            self.leaves[bit] = ("macro", name, pin_name)
                        else:
                            self.endpoints[("macro", name, pin_name)] = bit
                        continue
                    direction, function = library["pins"].get(pin, ("", None))
                    if direction == "output":
                        if library["sequential"] or function is None:
                            self.leaves[bit] = ("register", name, pin_name)
                        else:
                            self.driver[bit] = (name, pin, parse_function(function))
                    elif library["sequential"]:
                        self.endpoints[("register", name, pin_name)] = bit


def macro_outputs_from_lefs(paths):
    outputs = set()
    for path in paths:
        text = Path(path).read_text()
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", macro.group(2), re.M | re.S):
                if re.search(r"DIRECTION\s+OUTPUT", pin.group(2)):
                    outputs.add((macro.group(1), pin.group(1).split("[")[0]))
    return outputs


# bit-parallel simulation from random leaf values, keyed by name so that both netlists see the same
def leaf_value(key, seed):
    generator = random.Random(f"{seed}:{key}")
    return generator.getrandbits(WIDTH)


def simulate(netlist, seed):
    values = {"1'b0": 0, "1'b1": MASK}
    for bit, key in netlist.leaves.items():
        values[bit] = leaf_value(key, seed)
    sys.setrecursionlimit(100000)

    def value(bit):
        if bit in values:
            return values[bit]
        if bit not in netlist.driver:
            raise SystemExit(f"FAIL: net {bit} has no driver")
        name, pin, tree = netlist.driver[bit]
        cell, connections = netlist.instances[name]
        inputs = {input_pin: value(bits[0]) for input_pin, bits in connections.items() if input_pin != pin}
        values[bit] = evaluate(tree, inputs)
        return values[bit]

    return {key: value(bit) for key, bit in netlist.endpoints.items()}, value


def cone(netlist, bit, cells, kept):
    stack = [bit]
    seen = set()
    while stack:
        net = stack.pop()
        if net in netlist.leaves or net in kept or net.startswith("1'b") or net not in netlist.driver:
            continue
        name = netlist.driver[net][0]
        if name in seen:
            continue
        seen.add(name)
        cell, connections = netlist.instances[name]
        for pin, bits in connections.items():
            direction = cells[cell]["pins"].get(pin, ("", None))[0]
            if direction == "input":
                stack.extend(bits)
    return seen


# Nets of the new cone whose function the layout already has, under the base netlist's name and
# from the same driver, are read from there, so that only the part of each cone that is new is
# copied. Their values come from the layout's own netlist: the base netlist may be a later synthesis
# than the one the layout was built from, in which the same names stand for other logic.
def layout_nets(old, layout, layout_value):
    nets = {}
    for bit, (name, pin, _) in sorted(layout.driver.items()):
        if bit in old.driver and old.driver[bit][:2] == (name, pin):
            nets[bit] = layout_value(bit)
    return nets


def kept_nets(new, new_value, nets):
    by_value = {}
    for bit, value in nets.items():
        by_value.setdefault(value, bit)
    kept = {}
    for bit in new.driver:
        value = new_value(bit)
        if value in by_value and value not in (0, MASK):
            kept[bit] = by_value[value]
    return kept


# An endpoint whose new function is its old one with one more term ANDed or ORed in keeps its sized
# cone in the layout and takes one gate, either at its own pin or at an input of the layout's cell
# that drives it, so that its path grows by a gate at most and not by a copy of the cone at
# synthesis sizes. flow/eco_patch.tcl takes the option with the most setup slack.
def gating_term(function, new_endpoint, candidates):
    for inverted in (False, True):
        for reference, value in candidates:
            term = value ^ MASK if inverted else value
            if term in (0, MASK):
                continue
            for operation in ("and", "or"):
                if function(operation, term) == new_endpoint:
                    return operation, reference, inverted
    return None


def gating_options(key, old_endpoint, new_endpoint, layout, layout_value, candidates):
    combine = {"and": lambda a, b: a & b, "or": lambda a, b: a | b}
    kind, name, pin = key
    options = []
    term = gating_term(lambda operation, term: combine[operation](old_endpoint, term), new_endpoint, candidates)
    if term:
        options.append(((kind, name, pin),) + term)
    if layout is None or key not in layout.endpoints:
        return options
    bit = layout.endpoints[key]
    if bit not in layout.driver or layout_value(bit) != old_endpoint:
        return options
    driver, output, tree = layout.driver[bit]
    cell, connections = layout.instances[driver]
    inputs = {input_pin: layout_value(bits[0]) for input_pin, bits in connections.items() if input_pin != output}
    for input_pin in sorted(inputs):
        def function(operation, term):
            values = dict(inputs)
            values[input_pin] = combine[operation](values[input_pin], term)
            return evaluate(tree, values)
        term = gating_term(function, new_endpoint, candidates)
        if term:
            options.append((("pin", driver, input_pin),) + term)
    return options


def gate_cells(names, cells):
    expected = {"and": lambda a, b: a & b, "or": lambda a, b: a | b, "inverter": lambda a, b: a ^ MASK}
    gates = {}
    for role, name in zip(("and", "or", "inverter"), names):
        if name not in cells:
            raise SystemExit(f"FAIL: no Liberty cell {name} for the {role} gate")
        outputs = [(pin, function) for pin, (direction, function) in cells[name]["pins"].items() if direction == "output"]
        inputs = sorted(pin for pin, (direction, _) in cells[name]["pins"].items() if direction == "input")
        a = leaf_value("a", "gate")
        b = leaf_value("b", "gate")
        values = dict(zip(inputs, (a, b)))
        if len(outputs) != 1 or outputs[0][1] is None or evaluate(parse_function(outputs[0][1]), values) != expected[role](a, b):
            raise SystemExit(f"FAIL: {name} is not a two-input {role} gate")
        gates[role] = (name, inputs, outputs[0][0])
    return gates


def tcl_word(text):
    return "{" + text + "}" if re.search(r"[\s\[\]$\\{}\"]", text) or not text else text


def reference(netlist, bit, kept):
    if bit in kept:
        return f"{{net {tcl_word(kept[bit])} {{}}}}"
    if bit in netlist.leaves:
        kind, name, pin = netlist.leaves[bit]
        return f"{{{kind} {tcl_word(name)} {tcl_word(pin)}}}"
    if bit.startswith("1'b"):
        raise SystemExit(f"FAIL: a cone reads the constant {bit} directly; constants come from tie cells")
    return f"{{cone {tcl_word(bit)} {{}}}}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="netlist the layout was built from")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="*", default=[], help="abstracts of the level's macros")
    parser.add_argument("--layout", help="the base layout's netlist, whose nets a cone or a gate may read")
    parser.add_argument("--gate-cells", nargs=3, required=True, metavar=("AND", "OR", "INVERTER"),
                        help="cells of an endpoint's gate")
    parser.add_argument("--seed", default="eco")
    parser.add_argument("--out", required=True, help="patch description, read by flow/eco_patch.tcl")
    arguments = parser.parse_args()

    names = set(arguments.gate_cells)
    for path in (arguments.old, arguments.new, arguments.layout or arguments.new):
        names.update(re.findall(r"^\s*([A-Za-z0-9_]+)\s+\S+\s*\(", Path(path).read_text(), re.M))
    cells = liberty_cells(arguments.liberty, names)
    macro_outputs = macro_outputs_from_lefs(arguments.lef)
    old = Netlist(arguments.old, arguments.top, cells, macro_outputs)
    new = Netlist(arguments.new, arguments.top, cells, macro_outputs)
    if old.macros != new.macros:
        raise SystemExit(f"FAIL: the netlists use different macros: {sorted(old.macros ^ new.macros)}")
    missing_abstract = {macro for macro in new.macros if not any(m == macro for m, _ in macro_outputs)}
    if missing_abstract:
        raise SystemExit(f"FAIL: no abstract names the outputs of {sorted(missing_abstract)}")

    # registers and endpoints by name
    def registers(netlist):
        return {name for kind, name, _ in netlist.endpoints if kind == "register"}
    added = sorted(registers(new) - registers(old))
    removed = sorted(registers(old) - registers(new))
    common = set(old.endpoints) & set(new.endpoints)
    only_new = sorted(key for key in set(new.endpoints) - set(old.endpoints) if key[1] not in added)
    if only_new:
        raise SystemExit(f"FAIL: endpoints of the new netlist that the old lacks: {only_new[:5]}")
    old_leaves = set(old.leaves.values())
    unknown_leaves = sorted(key for key in new.leaves.values() if key not in old_leaves and key[1] not in added)
    if unknown_leaves:
        raise SystemExit(f"FAIL: leaves of the new netlist that the old lacks: {unknown_leaves[:5]}")

    old_values, old_value = simulate(old, arguments.seed)
    new_values, new_value = simulate(new, arguments.seed)
    changed = sorted(key for key in common if old_values[key] != new_values[key])
    changed += sorted(key for key in new.endpoints if key[1] in added)

    layout = None
    layout_value = None
    nets = {}
    if arguments.layout:
        layout = Netlist(arguments.layout, arguments.top, cells, macro_outputs)
        _, layout_value = simulate(layout, arguments.seed)
        nets = layout_nets(old, layout, layout_value)
    kept = kept_nets(new, new_value, nets)

    # one gate where it serves, else the new cone
    gates = gate_cells(arguments.gate_cells, cells)
    candidates = [(f"{{{kind} {tcl_word(name)} {tcl_word(pin)}}}", leaf_value((kind, name, pin), arguments.seed))
                  for kind, name, pin in sorted(set(old.leaves.values()) & set(new.leaves.values()))]
    candidates += [(f"{{net {tcl_word(bit)} {{}}}}", value) for bit, value in nets.items()]
    lines = []
    gate_lines = []
    gated = 0
    patch_cells = set()
    for key in changed:
        kind, name, pin = key
        options = []
        if kind == "register" and key in common:
            options = gating_options(key, old_values[key], new_values[key], layout, layout_value, candidates)
        if not options:
            patch_cells |= cone(new, new.endpoints[key], cells, kept)
            lines.append(f"endpoint {kind} {tcl_word(name)} {tcl_word(pin)} {reference(new, new.endpoints[key], kept)}")
            continue
        gate = f"_gate{gated}_"
        gated += 1
        for (pin_kind, owner, owner_pin), operation, term_reference, inverted in options:
            print(f"gate option: {kind} {name} {pin} at {owner}/{owner_pin}, {operation}"
                  f" {'not ' if inverted else ''}{term_reference}")
            master, inputs, output = gates[operation]
            inverter = ""
            if inverted:
                inverter_master, inverter_inputs, inverter_output = gates["inverter"]
                inverter = " ".join([inverter_master, *inverter_inputs, inverter_output])
            gate_lines.append(f"gate {gate} {{{pin_kind} {tcl_word(owner)} {tcl_word(owner_pin)}}}"
                              f" {{{' '.join([master, *inputs, output])}}} {{{inverter}}} {term_reference}")
    for name in sorted(patch_cells):
        cell, connections = new.instances[name]
        pins = []
        for pin, bits in sorted(connections.items()):
            direction = cells[cell]["pins"].get(pin, ("", None))[0]
            pins.append(f"{pin} {direction} {reference(new, bits[0], kept)}")
        lines.append(f"cell {tcl_word(name)} {cell} {{{' '.join(pins)}}}")
    lines += gate_lines
    for name in added:
        lines.append(f"new_register {tcl_word(name)} {new.instances[name][0]}")
    for name in removed:
        lines.append(f"removed_register {tcl_word(name)}")
    Path(arguments.out).write_text("\n".join(lines) + "\n")

    print(f"endpoints compared: {len(common)}, {WIDTH} random patterns")
    for kind, name, pin in changed:
        print(f"changed: {kind} {name} {pin}")
    print(f"registers added: {len(added)}, removed: {len(removed)}")
    print(f"endpoints gated: {gated}")
    print(f"cone cells to copy: {len(patch_cells)}")
    if not changed and not added and not removed:
        print("FAIL: no register or output differs between the netlists")
        return 1
    print(f"PASS: {len(changed)} endpoints changed, patch in {arguments.out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL: {type(error).__name__}: {error}")
        sys.exit(1)
