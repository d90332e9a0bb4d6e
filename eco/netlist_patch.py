#!/usr/bin/env python3
"""Functional patch between two flat synthesized netlists of the top.

ABC maps the two netlists differently throughout, so cones are compared by function. Both
netlists are simulated on the same random words, with every register output, partition
output and input port given a word that depends only on its name, in 16 segments whose
densities differ from leaf to leaf. Every register pin,
partition input and output port is an endpoint, and one whose word differs from the
released netlist's (or that the released netlist lacks) gets its new cone. A net of that
cone whose word a released net already carries is reused through that net's driver, so
only new logic is written. Equal words are not a proof: the sign-off equivalence check
proves the patched layout against the patched synthesis.

usage: netlist_patch.py RELEASED.v PATCHED.v PATCH.json [--rename OLD=NEW] LIBERTY...
"""
import hashlib
import json
import os
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(200000)

IDENT = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"


# Liberty: pin directions and the kind of each cell
def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = group_body(text, match.end())
            pins = {}
            for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                pin_body = group_body(body, pin.end())
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin_body)
                if pin.group(2) not in pins:
                    pins[pin.group(2)] = (direction.group(1) if direction else "input",
                                          function.group(1).strip() if function else None)
            sequential = bool(re.search(r"\b(ff|latch|ff_bank|latch_bank)\s*\(", body)) or \
                "clock_gating_integrated_cell" in body
            outputs = [pin for pin, (direction, _) in pins.items() if direction == "output"]
            kind = "sequential" if sequential else "logic"
            if not sequential and len(outputs) == 1:
                function = pins[outputs[0]][1]
                inputs = [pin for pin, (direction, _) in pins.items() if direction == "input"]
                if function in ("1", "0"):
                    kind = "tie" + function
                elif len(inputs) == 1 and function == inputs[0]:
                    kind = "buffer"
            if not outputs:
                kind = "physical"
            cells[name] = {"pins": pins, "kind": kind}
    return cells


def escaped(identifier):
    """An escaped Verilog name as the database spells it, with its brackets escaped."""
    if not identifier.startswith("\\"):
        return identifier
    return identifier[1:].strip().replace("[", "\\[").replace("]", "\\]")


def group_body(text, start):
    depth = 1
    index = start
    while depth:
        char = text[index]
        depth += char == "{"
        depth -= char == "}"
        index += 1
    return text[start:index]


def bits_of(expression, widths):
    expression = expression.strip()
    if expression.startswith("{"):
        parts = split_top(expression[1:-1])
        bits = []
        for part in parts:
            bits.extend(bits_of(part, widths))
        return bits
    constant = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-FxXzZ_]+)", expression)
    if constant:
        width = int(constant.group(1))
        digits = constant.group(3).replace("_", "")
        value = int(digits, 2 if constant.group(2) == "b" else 16)
        return [f"const{(value >> bit) & 1}" for bit in reversed(range(width))]
    if expression.startswith("\\"):
        return [escaped(expression)]
    select = re.fullmatch(r"([A-Za-z_][A-Za-z0-9_$]*)\s*\[(\d+)\]", expression)
    if select:
        return [f"{select.group(1)}[{select.group(2)}]"]
    span = re.fullmatch(r"([A-Za-z_][A-Za-z0-9_$]*)\s*\[(\d+):(\d+)\]", expression)
    if span:
        high, low = int(span.group(2)), int(span.group(3))
        step = -1 if high >= low else 1
        return [f"{span.group(1)}[{bit}]" for bit in range(high, low + step, step)]
    if expression in widths:
        high, low = widths[expression]
        step = -1 if high >= low else 1
        return [f"{expression}[{bit}]" for bit in range(high, low + step, step)]
    return [expression]


def split_top(text):
    parts = []
    depth = 0
    current = ""
    for char in text:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    if current.strip():
        parts.append(current)
    return parts


class Netlist:
    def __init__(self, path, cells):
        text = open(path).read()
        text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        self.widths = {}
        self.ports = {}
        for match in re.finditer(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(" + IDENT + r")\s*;", text, re.M):
            name = match.group(4).lstrip("\\").strip()
            if match.group(2) is not None:
                self.widths[name] = (int(match.group(2)), int(match.group(3)))
            if match.group(1) in ("input", "output"):
                self.ports[name] = match.group(1)
        if re.search(r"^\s*assign\b", text, re.M):
            raise SystemExit(f"{path}: assign statements are not handled")
        self.instances = {}
        body = text[text.index(");", text.index("module")) + 2:]
        for match in re.finditer(r"(" + IDENT + r")\s+(" + IDENT + r")\s*\((.*?)\)\s*;", body, re.S):
            cell = match.group(1)
            name = escaped(match.group(2))
            if cell in ("module", "input", "output", "wire", "inout"):
                continue
            connections = {}
            for pin in re.finditer(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", match.group(3)):
                if pin.group(2).strip():
                    connections[pin.group(1)] = bits_of(pin.group(2), self.widths)
            self.instances[name] = (cell, connections)
        self.cells = cells
        self.driver = {}
        for name, (cell, connections) in self.instances.items():
            for pin, nets in connections.items():
                direction = self.direction(cell, pin)
                if direction == "output":
                    for bit, net in enumerate(reversed(nets)):
                        self.driver[net] = (name, pin, bit, len(nets))
        for port, direction in self.ports.items():
            if direction == "input":
                for net in self.port_bits(port):
                    self.driver[net] = ("port", net, 0, 1)
        self.memo = {}

    def port_bits(self, port):
        if port in self.widths:
            return bits_of(port, self.widths)
        return [port]

    def direction(self, cell, pin):
        if cell not in self.cells:
            raise SystemExit(f"no Liberty view for {cell}")
        return self.cells[cell]["pins"][pin][0]

    def kind(self, cell):
        return self.cells[cell]["kind"]

    # The name that a register keeps through the flow, without Yosys's cell suffix
    @staticmethod
    def register_name(instance):
        return re.sub(r"\$_[A-Z0-9_]+_$", "", instance)

    def root(self, net):
        """The net behind any chain of buffers, and its driver."""
        while True:
            driver = self.driver.get(net)
            if driver is None or driver[0] == "port":
                return net, driver
            cell = self.instances[driver[0]][0]
            if self.kind(cell) != "buffer":
                return net, driver
            inputs = [pin for pin in self.instances[driver[0]][1] if self.direction(cell, pin) == "input"]
            net = self.instances[driver[0]][1][inputs[0]][0]

    def evaluate(self, net, leaf_word):
        """The random word of a net, with leaves from leaf_word(kind, name)."""
        if net.startswith("const"):
            return MASK if net == "const1" else 0
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None:
                raise SystemExit(f"net {current} has no driver")
            if driver[0] == "port":
                self.memo[current] = leaf_word("port:" + current)
                stack.pop()
                continue
            instance, pin, bit, width = driver
            cell, connections = self.instances[instance]
            kind = self.kind(cell)
            if kind == "tie1":
                self.memo[current] = MASK
            elif kind == "tie0":
                self.memo[current] = 0
            elif kind == "sequential" or cell not in LOGIC_CELLS:
                label = self.register_name(instance) if kind == "sequential" else instance
                self.memo[current] = leaf_word(f"{label}:{pin}:{bit}")
            else:
                inputs = [p for p in connections if self.direction(cell, p) == "input"]
                missing = [connections[p][0] for p in inputs
                           if connections[p][0] not in self.memo and not connections[p][0].startswith("const")]
                if missing:
                    stack.extend(missing)
                    continue
                values = {p: (self.memo[connections[p][0]] if not connections[p][0].startswith("const")
                              else (MASK if connections[p][0] == "const1" else 0)) for p in inputs}
                self.memo[current] = FUNCTIONS[cell][pin](values)
            stack.pop()
        return self.memo[net]

    def endpoints(self):
        """Every input pin of a register, partition or clock gate, and every output port bit."""
        found = {}
        for name, (cell, connections) in self.instances.items():
            kind = self.kind(cell)
            if kind == "sequential" or (cell not in LOGIC_CELLS and kind != "physical"):
                label = self.register_name(name) if kind == "sequential" else name
                for pin, nets in connections.items():
                    if self.direction(cell, pin) != "input":
                        continue
                    for bit, net in enumerate(reversed(nets)):
                        found[(label, pin, bit)] = net
        for port, direction in self.ports.items():
            if direction == "output":
                for net in self.port_bits(port):
                    found[("port", net, 0)] = net
        return found


# A word is 16 segments of 2,048 bits: the first uniform, and in each of the others a leaf
# takes one of the densities 1/2, 1/8, 7/8, 1/32 and 31/32, chosen by its name. With the
# uniform segment alone, a released net that differs from a new one only under a rare
# condition (a register write decoded from several bits) carried the same word and was
# reused, and the sign-off equivalence check found two read-data bits wrong.
SEGMENT = 2048
SEGMENTS = 16
WIDTH = SEGMENTS * SEGMENT
MASK = (1 << WIDTH) - 1
LOGIC_CELLS = set()
FUNCTIONS = {}


def compile_function(text):
    """A Liberty function as a Python function of a dict of input words."""
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b", r"values['\1']", expression)
    code = compile(f"({expression}) & MASK", "<liberty>", "eval")
    return lambda values: eval(code, {"MASK": MASK}, {"values": values})


def leaf_words(renames):
    def word(key):
        name = key
        for old, new in renames:
            if name.startswith(old + "\\["):
                name = new + name[len(old):]
        def part(tag):
            digest = hashlib.shake_256((tag + name).encode()).digest(SEGMENT // 8)
            return int.from_bytes(digest, "little")
        # The first segment is uniform; in the others each leaf takes a density of its own.
        word = part("")
        for segment in range(1, SEGMENTS):
            tag = f"{segment}:"
            mode = part(tag + "mode") % 5
            if mode == 0:
                value = part(tag + "a")
            elif mode == 1:
                value = part(tag + "a") & part(tag + "b") & part(tag + "c")
            elif mode == 2:
                value = part(tag + "a") | part(tag + "b") | part(tag + "c")
            elif mode == 3:
                value = part(tag + "a") & part(tag + "b") & part(tag + "c") & part(tag + "d") & part(tag + "e")
            else:
                value = part(tag + "a") | part(tag + "b") | part(tag + "c") | part(tag + "d") | part(tag + "e")
            word |= value << segment * SEGMENT
        return word
    return word


def main():
    arguments = sys.argv[1:]
    renames = []
    while "--rename" in arguments:
        index = arguments.index("--rename")
        old, new = arguments[index + 1].split("=")
        renames.append((old, new))
        del arguments[index:index + 2]
    released_path, patched_path, output_path = arguments[:3]
    cells = read_liberty(arguments[3:])
    for name, cell in cells.items():
        if not name.startswith("sg13g2_") or cell["kind"] in ("sequential", "physical"):
            continue
        LOGIC_CELLS.add(name)
        FUNCTIONS[name] = {pin: compile_function(function) for pin, (direction, function) in cell["pins"].items()
                           if direction == "output" and function}
    released = Netlist(released_path, cells)
    patched = Netlist(patched_path, cells)
    released_word = leaf_words(renames)
    patched_word = leaf_words([])

    released_ends = released.endpoints()
    patched_ends = patched.endpoints()

    # Registers by name in both netlists, the released ones under their new names
    def renamed(label):
        for old, new in renames:
            if label.startswith(old + "\\["):
                return new + label[len(old):]
        return label

    released_registers = {renamed(Netlist.register_name(name)): name for name, (cell, _) in released.instances.items()
                          if released.kind(cell) == "sequential"}
    patched_registers = {Netlist.register_name(name): name for name, (cell, _) in patched.instances.items()
                         if patched.kind(cell) == "sequential"}
    removed = sorted(set(released_registers) - set(patched_registers))
    added = sorted(set(patched_registers) - set(released_registers))
    released_ends = {(renamed(label), pin, bit): net for (label, pin, bit), net in released_ends.items()}

    # Endpoints whose function changed
    changed = []
    for key, net in sorted(patched_ends.items()):
        if key in released_ends and \
                released.evaluate(released_ends[key], released_word) == patched.evaluate(net, patched_word):
            continue
        changed.append(key)

    # Words that the released netlist already carries, with a driver to reuse. A register's
    # own output or a partition pin is preferred to a gate that carries the same word.
    reusable = {}
    for net, driver in released.driver.items():
        if driver[0] == "port":
            reusable.setdefault(released.evaluate(net, released_word), {"port": net})
            continue
        instance, pin, bit, width = driver
        cell = released.instances[instance][0]
        if released.kind(cell) in ("tie0", "tie1", "buffer"):
            continue
        word = released.evaluate(net, released_word)
        if word in (0, MASK):
            continue
        reference = {"instance": instance, "pin": pin if width == 1 else f"{pin}[{bit}]"}
        if released.kind(cell) == "sequential":
            reference["register"] = Netlist.register_name(instance)
        if word not in reusable or "register" in reference:
            reusable[word] = reference

    gates = {}

    def reference(net):
        if net.startswith("const"):
            return {"constant": int(net[-1])}
        root, driver = patched.root(net)
        word = patched.evaluate(root, patched_word)
        if word in (0, MASK):
            return {"constant": int(word == MASK)}
        if word in reusable:
            return reusable[word]
        if driver is None or driver[0] == "port":
            raise SystemExit(f"net {root} has no driver that the released netlist knows")
        instance, pin, bit, width = driver
        cell, connections = patched.instances[instance]
        if patched.kind(cell) == "sequential":
            return {"new_register": instance, "pin": pin}
        if cell not in LOGIC_CELLS:
            raise SystemExit(f"net {root} comes from {instance}, which the released netlist lacks")
        if instance not in gates:
            gates[instance] = None
            pins = {}
            for gate_pin, gate_nets in connections.items():
                if patched.direction(cell, gate_pin) == "input":
                    pins[gate_pin] = reference(gate_nets[0])
                else:
                    pins[gate_pin] = {"new_net": gate_nets[0]}
            gates[instance] = {"cell": cell, "pins": pins}
        return {"new_net": root}

    endpoints = []
    for key in changed:
        label, pin, bit = key
        if label == "port":
            endpoints.append({"port": pin, "net": reference(patched_ends[key])})
            continue
        name = patched_registers.get(label, label)
        width = len(patched.instances[name][1][pin])
        entry = {"instance": name, "pin": pin if width == 1 else f"{pin}[{bit}]",
                 "net": reference(patched_ends[key])}
        if label in patched_registers:
            entry["register"] = label
            entry["released"] = released_registers.get(label)
        endpoints.append(entry)

    new_registers = []
    for label in added:
        name = patched_registers[label]
        cell, connections = patched.instances[name]
        new_registers.append({"instance": name, "register": label, "cell": cell})

    changed_registers = sorted({e["register"] for e in endpoints if e.get("register")} - set(added))
    renamed_registers = {label: {"released": released_registers[label], "patched": patched_registers[label]}
                         for label in changed_registers if released_registers[label] != patched_registers[label]}

    patch = {
        "released": os.path.relpath(released_path),
        "patched": os.path.relpath(patched_path),
        "renames": [f"{old}={new}" for old, new in renames],
        "summary": {
            "endpoints_changed": len(changed),
            "registers_added": len(added),
            "registers_removed": len(removed),
            "registers_changed": len(changed_registers),
            "registers_renamed": len(renamed_registers),
            "gates_added": len(gates),
        },
        "removed_registers": removed,
        "new_registers": new_registers,
        "changed_registers": changed_registers,
        "renamed_registers": renamed_registers,
        "gates": gates,
        "endpoints": endpoints,
    }
    with open(output_path, "w") as handle:
        json.dump(patch, handle, indent=1, sort_keys=True)
    for key, value in patch["summary"].items():
        print(f"{key} {value}")
    by_group = defaultdict(int)
    for endpoint in endpoints:
        label = endpoint.get("register") or endpoint.get("instance") or endpoint.get("port")
        by_group[re.sub(r"\[\d+\]", "", label) + "/" + re.sub(r"\[\d+\]", "", endpoint["pin"])] += 1
    for group, count in sorted(by_group.items()):
        print(f"endpoints {group} {count}")
    by_cell = defaultdict(int)
    for gate in gates.values():
        by_cell[gate["cell"]] += 1
    print("gates " + " ".join(f"{cell}:{count}" for cell, count in sorted(by_cell.items())))
    if removed:
        raise SystemExit("registers removed from the released netlist: " + " ".join(removed[:20]))


if __name__ == "__main__":
    main()
