#!/usr/bin/env python3
# ============================================================================
# scan_flush.py
# Scan chain tracer and flush bench generator
# ============================================================================

import argparse
import gzip
import json
import os
import re
import sys


class FlushError(Exception):
    pass


# ============================================================================
# Liberty functions
# ============================================================================

def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise FlushError(f"unreadable Liberty function '{text}'")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        token = peek()
        position += 1
        return token

    def primary():
        token = take()
        if token == "(":
            node = expression()
            if take() != ")":
                raise FlushError(f"unbalanced Liberty function '{text}'")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token is not None and re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise FlushError(f"unreadable Liberty function '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def unary():
        if peek() == "!":
            take()
            return ("not", unary())
        return primary()

    def exclusive():
        terms = [unary()]
        while peek() == "^":
            take()
            terms.append(unary())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    # Adjacent operands are an implicit AND in Liberty
    def product():
        terms = [exclusive()]
        while peek() in ("*", "&", "!", "(") or (peek() and re.match(r"[A-Za-z_01]", peek())):
            if peek() in ("*", "&"):
                take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def expression():
        terms = [product()]
        while peek() in ("+", "|"):
            take()
            terms.append(product())
        return terms[0] if len(terms) == 1 else ("or", terms)

    tree = expression()
    if position != len(tokens):
        raise FlushError(f"unreadable Liberty function '{text}'")
    return tree


def verilog_of(node):
    kind = node[0]
    if kind == "const":
        return f"1'b{node[1]}"
    if kind == "var":
        return node[1]
    if kind == "not":
        return f"~{verilog_of(node[1])}"
    joiner = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + joiner.join(verilog_of(term) for term in node[1]) + ")"


def evaluate(node, values):
    kind = node[0]
    if kind == "const":
        return node[1]
    if kind == "var":
        return values[node[1]]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    results = [evaluate(term, values) for term in node[1]]
    if kind == "and":
        return int(all(results))
    if kind == "or":
        return int(any(results))
    return sum(results) % 2


def variables(node):
    if node[0] == "var":
        return {node[1]}
    if node[0] == "const":
        return set()
    if node[0] == "not":
        return variables(node[1])
    found = set()
    for term in node[1]:
        found |= variables(term)
    return found


# ============================================================================
# Liberty cells
# ============================================================================

def liberty_lines(handle):
    in_string = False
    for line in handle:
        code = []
        position = 0
        while position < len(line):
            quote = line.find('"', position)
            if in_string:
                if quote < 0:
                    break
                in_string = False
            else:
                code.append(line[position:] if quote < 0 else line[position:quote])
                if quote < 0:
                    break
                in_string = True
            position = quote + 1
        yield line, "".join(code).split("/*")[0]


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        stack = []
        cell = None
        with opener(path, "rt") as handle:
            for line, code in liberty_lines(handle):
                if "{" in code:
                    opens = re.match(r'\s*(\w+)\s*\(\s*"?([^)"]*)"?\s*\)', line)
                    group = opens.group(1) if opens else "group"
                    argument = opens.group(2).strip() if opens else ""
                    stack.append(group)
                    if group == "cell" and len(stack) == 2:
                        cell = None
                        if argument in wanted and argument not in cells:
                            cell = {"pins": {}, "ff": None, "latch": None, "icg": None, "lib": path}
                            cells[argument] = cell
                    elif cell is not None and len(stack) == 3:
                        if group == "pin":
                            cell["pins"][argument] = {}
                            cell["_pin"] = argument
                        elif group in ("ff", "latch"):
                            cell[group] = {"states": [name.strip() for name in argument.split(",")]}
                        elif group == "statetable":
                            cell["statetable"] = True
                    for _ in range(code.count("}")):
                        stack.pop()
                    continue
                if "}" in code:
                    for _ in range(code.count("}")):
                        stack.pop()
                    continue
                if cell is None or len(stack) != 2 and len(stack) != 3:
                    continue
                attribute = re.match(r'\s*(\w+)\s*:\s*"?([^";]*)"?\s*;', line)
                if not attribute:
                    continue
                name, value = attribute.group(1), attribute.group(2).strip()
                if len(stack) == 2 and name == "clock_gating_integrated_cell":
                    cell["icg"] = {"style": value}
                elif len(stack) == 3 and stack[2] == "pin":
                    cell["pins"][cell["_pin"]][name] = value
                elif len(stack) == 3 and stack[2] in ("ff", "latch") and cell[stack[2]] is not None:
                    cell[stack[2]][name] = value
        if stack:
            raise FlushError(f"unbalanced groups in {path}")
    for cell in cells.values():
        cell.pop("_pin", None)
    return cells


def classify(name, cell):
    pins = cell["pins"]
    inputs = [pin for pin, data in pins.items() if data.get("direction") == "input"]
    outputs = [pin for pin, data in pins.items() if data.get("direction") == "output"]
    cell["inputs"] = inputs
    cell["outputs"] = outputs
    cell["kind"] = "logic"

    if cell["icg"] is not None:
        cell["kind"] = "icg"
        roles = {}
        for pin, data in pins.items():
            for role in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin"):
                if data.get(role) == "true":
                    roles[role] = pin
        if len(roles) != 4 or not cell["icg"]["style"].startswith("latch_posedge"):
            raise FlushError(f"clock gate {name} is not a posedge latch gate with a test pin")
        cell["icg"].update(roles)
        return

    if cell["ff"] is not None or cell["latch"] is not None:
        group = cell["ff"] or cell["latch"]
        if "clear" in group or "preset" in group:
            raise FlushError(f"{name} has an asynchronous clear or preset")
        cell["kind"] = "flop" if cell["ff"] is not None else "latch"

        # ASAP7 names the scan pins SI and SE and gives no test_cell group
        if cell["kind"] == "flop" and "SI" in inputs and "SE" in inputs:
            cell["kind"] = "scan"
            scan_parity(name, cell)
        return

    if cell.get("statetable"):
        raise FlushError(f"{name} has a state table that has no model here")

    if len(inputs) == 1 and len(outputs) == 1:
        function = pins[outputs[0]].get("function")
        if function:
            tree = parse_function(function)
            if tree == ("var", inputs[0]):
                cell["kind"] = "buffer"
            elif tree == ("not", ("var", inputs[0])):
                cell["kind"] = "inverter"


def scan_parity(name, cell):
    group = cell["ff"]
    state, complement = group["states"][0], group["states"][1]
    next_state = parse_function(group["next_state"])
    others = sorted(variables(next_state) - {"SE", "SI"})

    # With SE high the next state must follow SI alone, whatever the data
    captured = {}
    for scan_bit in (0, 1):
        seen = set()
        for combination in range(1 << len(others)):
            values = {pin: (combination >> index) & 1 for index, pin in enumerate(others)}
            values.update({"SE": 1, "SI": scan_bit})
            seen.add(evaluate(next_state, values))
        if len(seen) != 1:
            raise FlushError(f"{name} does not select SI when SE is high")
        captured[scan_bit] = seen.pop()

    cell["scan_outputs"] = {}
    for pin in cell["outputs"]:
        tree = parse_function(cell["pins"][pin]["function"])
        results = [evaluate(tree, {state: captured[bit], complement: 1 - captured[bit]}) for bit in (0, 1)]
        if results == [0, 1]:
            cell["scan_outputs"][pin] = 0
        elif results == [1, 0]:
            cell["scan_outputs"][pin] = 1
    if not cell["scan_outputs"]:
        raise FlushError(f"{name} has no output that follows SI")


# ============================================================================
# Netlist reading
# ============================================================================

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{},;.:=#]")


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    tokens = []
    for token in TOKEN.findall(text):
        # Escaped names keep a trailing space, so that the scalar "\a[0] "
        # differs from bit 0 of the bus "\a "
        tokens.append(token + " " if token.startswith("\\") else token)
    return tokens


def constant_bits(token):
    match = re.match(r"(\d+)'[sS]?([bBoOdDhH])(.+)", token)
    width, base, digits = int(match.group(1)), match.group(2).lower(), match.group(3).replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(d, 16), "04b") if d in "0123456789abcdefABCDEF" else d * 4 for d in digits)
    elif base == "o":
        bits = "".join(format(int(d, 8), "03b") if d in "01234567" else d * 3 for d in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits[-width:].rjust(width, "0")
    return [f"1'b{bit.lower()}" for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def read_netlists(paths):
    modules = {}
    for path in paths:
        if not os.path.isfile(path):
            raise FlushError(f"no netlist {path}")
        with open(path) as handle:
            tokens = tokenize(handle.read())
        position = 0
        while position < len(tokens):
            if tokens[position] != "module":
                position += 1
                continue
            module, position = read_module(tokens, position + 1)
            # An empty module is a black box of a partition, which the
            # partition's own netlist replaces
            known = modules.get(module.name)
            if known is not None and known.instances and module.instances:
                raise FlushError(f"module {module.name} is defined twice")
            if known is None or not known.instances:
                modules[module.name] = module
    return modules


def read_module(tokens, position):
    module = Module(tokens[position].strip())
    position += 1
    if tokens[position] == "(":
        while tokens[position] != ")":
            position += 1
            if tokens[position] not in (",", ")"):
                module.ports.append(tokens[position])
        position += 1
    position += 1

    while tokens[position] != "endmodule":
        keyword = tokens[position]
        end = tokens.index(";", position)
        statement = tokens[position:end]
        position = end + 1
        if keyword in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
            body = statement[1:]
            bounds = None
            if body and body[0] == "[":
                bounds = (int(body[1]), int(body[3]))
                body = body[5:]
            for name in body:
                if name == ",":
                    continue
                if keyword in ("input", "output", "inout"):
                    module.direction[name] = keyword
                if bounds is not None:
                    module.ranges[name] = bounds
        elif keyword == "assign":
            equals = statement.index("=")
            module.assigns.append((statement[1:equals], statement[equals + 1:]))
        else:
            read_instance(module, statement)
    return module, position + 1


def read_instance(module, statement):
    cell = statement[0].strip()
    index = 1
    if statement[index] == "#":
        depth = 0
        while True:
            index += 1
            if statement[index] == "(":
                depth += 1
            elif statement[index] == ")":
                depth -= 1
                if depth == 0:
                    break
        index += 1
    name = statement[index].strip()
    index += 1
    if statement[index] != "(":
        raise FlushError(f"{module.name}: unreadable instance {cell} {name}")
    pins = {}
    index += 1
    while index < len(statement) - 1:
        if statement[index] == ",":
            index += 1
            continue
        if statement[index] != ".":
            raise FlushError(f"{module.name}: instance {name} uses connection by order")
        pin = statement[index + 1].strip()
        depth = 0
        start = index + 2
        index = start
        while True:
            if statement[index] == "(":
                depth += 1
            elif statement[index] == ")":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        pins[pin] = statement[start + 1:index]
        index += 1
    module.instances.append({"cell": cell, "name": name, "pins": pins})


def expression_bits(module, tokens):
    if not tokens:
        return []
    if tokens[0] == "{":
        bits = []
        depth = 0
        start = 1
        for index in range(1, len(tokens)):
            if tokens[index] == "{":
                depth += 1
            elif tokens[index] == "}":
                depth -= 1
            if depth < 0 or (depth == 0 and tokens[index] == ","):
                bits.extend(expression_bits(module, tokens[start:index]))
                start = index + 1
            if depth < 0:
                break
        return bits
    first = tokens[0]
    if "'" in first:
        return constant_bits(first)
    base = first
    if len(tokens) == 1:
        if base in module.ranges:
            high, low = module.ranges[base]
            step = -1 if high >= low else 1
            return [f"{base}[{bit}]" for bit in range(high, low + step, step)]
        return [base]
    if len(tokens) == 4 and tokens[1] == "[":
        return [f"{base}[{int(tokens[2])}]"]
    if len(tokens) == 6 and tokens[1] == "[" and tokens[3] == ":":
        high, low = int(tokens[2]), int(tokens[4])
        step = -1 if high >= low else 1
        return [f"{base}[{bit}]" for bit in range(high, low + step, step)]
    raise FlushError(f"{module.name}: unreadable net expression {' '.join(tokens)}")


def port_bits(module, port):
    if port in module.ranges:
        high, low = module.ranges[port]
        step = -1 if high >= low else 1
        return [f"{port}[{bit}]" for bit in range(high, low + step, step)]
    return [port]


# ============================================================================
# Design database
# ============================================================================

def macro_ports(path):
    with open(path) as handle:
        text = handle.read()
    ports = {}
    for direction, high, low, name in re.findall(
            r"\b(input|output|inout)\s+(?:reg|wire|logic)?\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(\w+)", text):
        ports[name] = {"direction": direction, "range": (int(high), int(low)) if high else None}
    return ports


class Design:
    def __init__(self, root, netlists, liberty_paths, macro_dirs):
        self.modules = read_netlists(netlists)
        if root not in self.modules:
            raise FlushError(f"no module {root} in {' '.join(netlists)}")
        self.root = root

        used = set()
        self.reached = set()
        self.walk_modules(root, used)
        leaf_cells = used - set(self.modules)

        self.cells = read_liberty(liberty_paths, leaf_cells)
        for name, cell in self.cells.items():
            classify(name, cell)

        self.macros = {}
        self.physical = set()
        for name in sorted(leaf_cells - set(self.cells)):
            model = next((os.path.join(folder, name + ".v") for folder in macro_dirs
                          if os.path.isfile(os.path.join(folder, name + ".v"))), None)
            if model:
                self.macros[name] = {"model": model, "ports": macro_ports(model)}
            elif self.connected_anywhere(name):
                raise FlushError(f"no Liberty cell or model for {name}")
            else:
                self.physical.add(name)

        self.index = {name: self.build_index(self.modules[name]) for name in self.reached}
        self.connections = {}

    def walk_modules(self, name, used):
        if name in self.reached:
            return
        self.reached.add(name)
        for instance in self.modules[name].instances:
            used.add(instance["cell"])
            if instance["cell"] in self.modules:
                self.walk_modules(instance["cell"], used)

    def connected_anywhere(self, cell):
        for name in self.reached:
            for instance in self.modules[name].instances:
                if instance["cell"] == cell and any(instance["pins"].values()):
                    return True
        return False

    def pin_direction(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].direction.get(pin)
        if cell in self.cells:
            return self.cells[cell]["pins"].get(pin, {}).get("direction")
        if cell in self.macros:
            return self.macros[cell]["ports"].get(pin, {}).get("direction")
        return None

    def pin_width_bits(self, cell, pin):
        if cell in self.modules:
            return port_bits(self.modules[cell], pin)
        if cell in self.macros:
            bounds = self.macros[cell]["ports"].get(pin, {}).get("range")
            if bounds:
                high, low = bounds
                step = -1 if high >= low else 1
                return [f"{pin}[{bit}]" for bit in range(high, low + step, step)]
        return [pin]

    # Per module: input loads of every net, output nets of every instance pin
    # and the module's own output port bits
    def build_index(self, module):
        loads = {}
        outputs = {}
        for number, instance in enumerate(module.instances):
            cell = instance["cell"]
            for pin, tokens in instance["pins"].items():
                direction = self.pin_direction(cell, pin)
                if direction is None:
                    raise FlushError(f"{module.name}: {cell} has no pin {pin} ({instance['name']})")
                nets = expression_bits(module, tokens)
                inner = self.pin_width_bits(cell, pin)
                if nets and len(nets) != len(inner):
                    raise FlushError(f"{module.name}: {instance['name']}.{pin} has {len(nets)} bits for {len(inner)}")
                for net, bit in zip(nets, inner):
                    if direction == "input":
                        loads.setdefault(net, []).append((number, bit))
                    else:
                        outputs[(number, bit)] = net
        for left, right in module.assigns:
            for target, source in zip(expression_bits(module, left), expression_bits(module, right)):
                loads.setdefault(source, []).append(("assign", target))
        port_nets = {}
        for port in module.ports:
            if module.direction.get(port) == "output":
                for bit in port_bits(module, port):
                    port_nets[bit] = True
        return {"loads": loads, "outputs": outputs, "port_nets": port_nets}

    def instance_connection(self, module_name, number):
        key = (module_name, number)
        if key not in self.connections:
            module = self.modules[module_name]
            instance = module.instances[number]
            mapping = {}
            for pin, tokens in instance["pins"].items():
                for net, bit in zip(expression_bits(module, tokens), self.pin_width_bits(instance["cell"], pin)):
                    mapping[bit] = net
            self.connections[key] = mapping
        return self.connections[key]

    # Every scan flop under the root, with its hierarchical path
    def scan_flops(self):
        found = []
        others = []
        self.collect(self.root, (), found, others)
        return found, others

    def collect(self, module_name, path, found, others):
        module = self.modules[module_name]
        for number, instance in enumerate(module.instances):
            cell = instance["cell"]
            if cell in self.modules:
                self.collect(cell, path + ((module_name, number),), found, others)
            elif cell in self.cells:
                kind = self.cells[cell]["kind"]
                if kind == "scan":
                    found.append((path, module_name, number))
                elif kind in ("flop", "latch"):
                    others.append(display_name(self, path, module_name, number))


def display_name(design, path, module_name, number):
    parts = [design.modules[parent].instances[index]["name"] for parent, index in path]
    parts.append(design.modules[module_name].instances[number]["name"])
    return "/".join(part.strip().lstrip("\\") for part in parts)


# ============================================================================
# Chain tracing
# ============================================================================

class Tracer:
    def __init__(self, design):
        self.design = design

    # Endpoints reached from one net through buffers, inverters, assigns and
    # partition ports: scan inputs of flops and scan_out bits of the root
    def endpoints(self, path, module_name, net, parity):
        design = self.design
        found = []
        pending = [(path, module_name, net, parity)]
        seen = set()
        while pending:
            path, module_name, net, parity = pending.pop()
            key = (path, module_name, net)
            if key in seen:
                continue
            seen.add(key)
            module = design.modules[module_name]
            index = design.index[module_name]

            if net in index["port_nets"]:
                if not path:
                    if net.startswith("scan_out["):
                        found.append(("port", net, parity))
                else:
                    parent_name, number = path[-1]
                    mapping = design.instance_connection(parent_name, number)
                    if net in mapping:
                        pending.append((path[:-1], parent_name, mapping[net], parity))

            for number, pin in index["loads"].get(net, []):
                if number == "assign":
                    pending.append((path, module_name, pin, parity))
                    continue
                instance = module.instances[number]
                cell = instance["cell"]
                if cell in design.modules:
                    pending.append((path + ((module_name, number),), cell, pin, parity))
                    continue
                data = design.cells.get(cell)
                if data is None:
                    continue
                if data["kind"] == "scan" and pin == "SI":
                    found.append(("flop", (path, module_name, number), parity))
                elif data["kind"] in ("buffer", "inverter"):
                    output = index["outputs"].get((number, data["outputs"][0]))
                    if output is not None:
                        flip = 1 if data["kind"] == "inverter" else 0
                        pending.append((path, module_name, output, parity ^ flip))
        return found

    def trace(self, chain):
        design = self.design
        result = {"index": chain, "flops": [], "parity": 0, "status": "PASS", "reason": ""}
        root = design.modules[design.root]
        net = f"scan_in[{chain}]"
        if net not in port_bits(root, "scan_in"):
            result.update(status="FAIL", reason=f"no port {net}")
            return result
        path, module_name, parity = (), design.root, 0
        on_chain = set()
        while True:
            found = self.endpoints(path, module_name, net, parity)
            if not found:
                where = net.strip() if not path else display_name(design, path[:-1], *path[-1]) + "/" + net.strip()
                result.update(status="FAIL", reason=f"net {where} reaches no scan input and no scan output")
                break
            if len(found) > 1:
                result.update(status="FAIL", reason=f"chain forks after {len(result['flops'])} flops into {len(found)} scan inputs or outputs")
                break
            kind, target, parity = found[0]
            if kind == "port":
                if target != f"scan_out[{chain}]":
                    result.update(status="FAIL", reason=f"chain ends at {target}")
                elif not result["flops"]:
                    result.update(status="FAIL", reason="chain holds no flop")
                break
            if target in on_chain:
                result.update(status="FAIL", reason=f"chain loops back to {display_name(design, *target)}")
                break
            on_chain.add(target)
            result["flops"].append(target)
            path, module_name, number = target
            cell = design.cells[design.modules[module_name].instances[number]["cell"]]
            index = design.index[module_name]
            outputs = [(pin, flip) for pin, flip in cell["scan_outputs"].items()
                       if (number, pin) in index["outputs"]]
            if len(outputs) != 1:
                result.update(status="FAIL", reason=f"{display_name(design, *target)} drives {len(outputs)} scan outputs")
                break
            pin, flip = outputs[0]
            net = index["outputs"][(number, pin)]
            parity ^= flip
        result["parity"] = parity
        return result


# ============================================================================
# Shift mode from the constraints
# ============================================================================

def read_shift_constraints(path):
    if not os.path.isfile(path):
        raise FlushError(f"no shift constraints {path}")
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"\\\n", " ", text)
    held = {}
    clocks = []
    for line in text.splitlines():
        line = line.split("#")[0]
        ports = re.search(r"\[get_ports\s+\{?([^\]}]+)\}?\s*\]", line)
        if not ports:
            continue
        names = ports.group(1).split()
        case = re.match(r"\s*set_case_analysis\s+(\S+)", line)
        if case:
            value = {"1": 1, "one": 1, "0": 0, "zero": 0}.get(case.group(1))
            if value is None:
                raise FlushError(f"case value {case.group(1)} in {path} is not a constant")
            for name in names:
                held[name] = value
        elif re.match(r"\s*create_clock\b", line):
            clocks.extend(names)
    if held.get("scan_en") != 1:
        raise FlushError(f"{path} does not hold scan_en at 1")
    if not clocks:
        raise FlushError(f"{path} defines no clock port")
    return held, clocks


# ============================================================================
# Generated sources
# ============================================================================

def write_cell_models(design, path):
    lines = ["// Cell models generated from Liberty functions", ""]
    for name in sorted(design.cells):
        cell = design.cells[name]
        ports = [f"input {pin}" for pin in cell["inputs"]] + [f"output {pin}" for pin in cell["outputs"]]
        lines.append(f"module {name} ({', '.join(ports)});")
        kind = cell["kind"]
        if kind == "icg":
            icg = cell["icg"]
            clock, enable, test, out = (icg["clock_gate_clock_pin"], icg["clock_gate_enable_pin"],
                                        icg["clock_gate_test_pin"], icg["clock_gate_out_pin"])
            # The Liberty view gives a state table, so the gate is written
            # by hand as a latch open while the clock is low
            lines.append("  reg open;")
            lines.append(f"  always_latch if (!{clock}) open = {enable} | {test};")
            lines.append(f"  assign {out} = {clock} & open;")
        elif kind in ("flop", "scan", "latch"):
            group = cell["ff"] or cell["latch"]
            state, complement = group["states"]
            lines.append(f"  reg {state};")
            lines.append(f"  wire {complement} = ~{state};")
            if kind == "latch":
                enable = verilog_of(parse_function(group["enable"]))
                data = verilog_of(parse_function(group["data_in"]))
                lines.append(f"  always_latch if ({enable}) {state} = {data};")
            else:
                clock = parse_function(group["clocked_on"])
                if clock[0] == "var":
                    edge = f"posedge {clock[1]}"
                elif clock[0] == "not" and clock[1][0] == "var":
                    edge = f"negedge {clock[1][1]}"
                else:
                    raise FlushError(f"{name} is clocked on {group['clocked_on']}")
                lines.append(f"  always @({edge}) {state} <= {verilog_of(parse_function(group['next_state']))};")
            for pin in cell["outputs"]:
                lines.append(f"  assign {pin} = {verilog_of(parse_function(cell['pins'][pin]['function']))};")
        else:
            for pin in cell["outputs"]:
                function = cell["pins"][pin].get("function")
                if function is None:
                    raise FlushError(f"{name}.{pin} has no function")
                lines.append(f"  assign {pin} = {verilog_of(parse_function(function))};")
        lines.append("endmodule")
        lines.append("")
    for name in sorted(design.physical):
        lines.append(f"module {name};")
        lines.append("endmodule")
        lines.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def write_wrapper(design, held, clocks, path):
    root = design.modules[design.root]
    chains = len(port_bits(root, "scan_in"))
    if "scan_out" not in root.direction or len(port_bits(root, "scan_out")) != chains:
        raise FlushError(f"{design.root} has no scan_out as wide as scan_in")
    for name in list(held) + clocks:
        base = name.split("[")[0]
        if root.direction.get(base) != "input":
            raise FlushError(f"shift constraints name {name}, which is no input of {design.root}")

    connections = []
    stimulus = 0
    held_list = []
    for port in root.ports:
        direction = root.direction.get(port)
        if port in ("scan_in", "scan_out"):
            connections.append(f"    .{port}({port})")
            continue
        if direction != "input":
            connections.append(f"    .{port}()")
            continue
        bits = []
        for bit in port_bits(root, port):
            if bit in clocks:
                bits.append("clock")
            elif bit in held:
                bits.append(f"1'b{held[bit]}")
                held_list.append(f"{bit}={held[bit]}")
            else:
                bits.append(f"stimulus[{stimulus}]")
                stimulus += 1
        connections.append(f"    .{port}({bits[0] if len(bits) == 1 else '{' + ', '.join(bits) + '}'})")

    width = max(stimulus, 1)
    lines = [
        "module scan_flush_dut (",
        "  input  clock,",
        f"  input  [{chains - 1}:0] scan_in,",
        f"  output [{chains - 1}:0] scan_out,",
        f"  input  [{width - 1}:0] stimulus",
        ");",
        f"  {design.root} u_design (",
        ",\n".join(connections),
        "  );",
        "endmodule",
        "",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return chains, width, held_list


# ============================================================================
# Commands
# ============================================================================

def liberty_files(folder):
    paths = []
    for name in sorted(os.listdir(folder)):
        if "_TT_" in name and "FAKE" not in name and re.search(r"\.lib(\.gz)?$", name):
            paths.append(os.path.join(folder, name))
    if not paths:
        raise FlushError(f"no Liberty files in {folder}")
    return paths


def command_prepare(arguments):
    held, clocks = read_shift_constraints(arguments.sdc)
    design = Design(arguments.level, arguments.netlist, liberty_files(arguments.liberty), arguments.models)
    os.makedirs(arguments.out, exist_ok=True)

    tracer = Tracer(design)
    root = design.modules[design.root]
    chains = len(port_bits(root, "scan_in"))
    results = [tracer.trace(chain) for chain in range(chains)]

    flops, others = design.scan_flops()
    chained = set()
    for result in results:
        chained.update(result["flops"])
    loose = [display_name(design, *flop) for flop in flops if flop not in chained]

    write_cell_models(design, os.path.join(arguments.out, "scan_cells.v"))
    _, width, held_list = write_wrapper(design, held, clocks, os.path.join(arguments.out, "scan_flush_dut.sv"))

    sources = [os.path.join(arguments.out, "scan_cells.v")]
    sources += sorted(data["model"] for data in design.macros.values())
    sources += [os.path.abspath(path) for path in arguments.netlist]
    sources.append(os.path.join(arguments.out, "scan_flush_dut.sv"))
    with open(os.path.join(arguments.out, "sources.txt"), "w") as handle:
        handle.write("\n".join(os.path.abspath(path) for path in sources) + "\n")
    with open(os.path.join(arguments.out, "parameters.sh"), "w") as handle:
        handle.write(f"chains={chains}\ninputs={width}\n")

    with open(os.path.join(arguments.out, "chains.txt"), "w") as handle:
        for result in results:
            length = len(result["flops"]) if result["status"] == "PASS" else -1
            handle.write(f"{result['index']} {length} {result['parity']}\n")
    with open(os.path.join(arguments.out, "chain_order.txt"), "w") as handle:
        for result in results:
            for position, flop in enumerate(result["flops"]):
                handle.write(f"{result['index']} {position} {display_name(design, *flop)}\n")

    summary = {
        "level": arguments.level,
        "chains": [{key: result[key] for key in ("index", "parity", "status", "reason")}
                   | {"flops": len(result["flops"])} for result in results],
        "scan_flops": len(flops),
        "loose": loose,
        "non_scan": others,
        "held": held_list,
        "clocks": clocks,
        "inputs": width,
        "macros": {name: data["model"] for name, data in design.macros.items()},
    }
    with open(os.path.join(arguments.out, "trace.json"), "w") as handle:
        json.dump(summary, handle, indent=1)

    print(f"traced {chains} chains, {len(flops)} scan flops, {len(loose)} on no chain, "
          f"{len(others)} flops without scan, shift holds {' '.join(held_list)}, clocks {' '.join(clocks)}")
    print(f"parameters CHAINS={chains} INPUTS={width}")
    for name, data in sorted(design.macros.items()):
        print(f"macro {name} {data['model']}")


def command_report(arguments):
    with open(os.path.join(arguments.out, "trace.json")) as handle:
        summary = json.load(handle)
    simulated = {}
    problems = []
    for log in arguments.log:
        finished = False
        if os.path.isfile(log):
            with open(log) as handle:
                for line in handle:
                    match = re.match(r"\s*CHAIN (\d+) checked (\d+) errors (\d+) unknown (\d+) first (-?\d+)", line)
                    if match:
                        simulated.setdefault(int(match.group(1)), []).append([int(value) for value in match.groups()[1:]])
                    if line.startswith("FLUSH DONE"):
                        finished = True
        if not finished and not arguments.status:
            problems.append(f"simulation {os.path.basename(log)} did not finish")
    if arguments.status:
        problems.append(arguments.status)
    if not arguments.log and not arguments.status:
        problems.append("no simulation log")

    print(f"{'chain':>5}  {'flops':>6}  {'parity':<6}  result")
    failed = bool(problems)
    for chain in summary["chains"]:
        index = chain["index"]
        status = chain["status"]
        reason = chain["reason"]
        if status == "PASS":
            runs = simulated.get(index, [])
            if len(runs) != len(arguments.log) or not runs:
                status, reason = "FAIL", "not simulated"
            for checked, errors, unknown, first in runs:
                if checked == 0:
                    status, reason = "FAIL", "no cycle checked"
                elif errors or unknown:
                    status = "FAIL"
                    reason = f"{errors} of {checked} bits wrong, {unknown} unknown, first at shift {first}"
                    break
        failed |= status != "PASS"
        parity = "odd" if chain["parity"] else "even"
        print(f"{index:>5}  {chain['flops']:>6}  {parity:<6}  {status}{'  ' + reason if reason else ''}")

    if summary["loose"]:
        failed = True
        shown = ", ".join(summary["loose"][:5])
        problems.append(f"{len(summary['loose'])} scan flops on no chain ({shown}{', ...' if len(summary['loose']) > 5 else ''})")
    if summary["non_scan"]:
        failed = True
        shown = ", ".join(summary["non_scan"][:5])
        problems.append(f"{len(summary['non_scan'])} flops without scan ({shown})")
    for problem in problems:
        print(f"problem: {problem}")
    chained = sum(chain["flops"] for chain in summary["chains"])
    verdict = "FAIL" if failed else "PASS"
    print(f"verdict {summary['level']}: {verdict}, {len(summary['chains'])} chains, "
          f"{chained} of {summary['scan_flops']} scan flops on chains")
    return 1 if failed else 0


# Netlist copies with one fault each, for the negative test
def command_corrupt(arguments):
    with open(os.path.join(arguments.out_trace, "chain_order.txt")) as handle:
        order = [line.split(" ", 2) for line in handle.read().splitlines()]
    chain_zero = [entry[2] for entry in order if entry[0] == "0"]
    if len(chain_zero) < 3:
        raise FlushError("chain 0 is too short to corrupt")
    victim = chain_zero[len(chain_zero) // 2]
    if "/" in victim:
        raise FlushError("the fault must be placed in a partition's own netlist")
    with open(arguments.netlist) as handle:
        text = handle.read()
    found = None
    for written in ("\\" + victim + " ", victim):
        found = re.search(r"[ \t]" + re.escape(written) + r"\s*\(", text)
        if found:
            break
    if found is None:
        raise FlushError(f"instance {victim} not found in {arguments.netlist}")
    start = found.start()
    end = text.index(";", start)
    pin = {"open-si": "SI", "tie-se": "SE"}[arguments.fault]
    value = "scan_negative_open" if arguments.fault == "open-si" else "1'b0"
    changed, count = re.subn(r"\.%s\(([^()]*)\)" % pin, f".{pin}({value})", text[start:end])
    if count != 1:
        raise FlushError(f"{victim} has no {pin} pin")
    text = text[:start] + changed + text[end:]
    if arguments.fault == "open-si":
        text = re.sub(r"(\n\s*wire\s)", r"\n wire scan_negative_open;\1", text, count=1)
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(f"{arguments.fault}: {victim}.{pin} now on {value}")


def main():
    parser = argparse.ArgumentParser(description="Scan chain tracer and flush bench generator")
    commands = parser.add_subparsers(dest="command", required=True)

    prepare = commands.add_parser("prepare")
    prepare.add_argument("--level", required=True)
    prepare.add_argument("--netlist", action="append", required=True)
    prepare.add_argument("--sdc", required=True)
    prepare.add_argument("--liberty", required=True)
    prepare.add_argument("--models", action="append", default=[])
    prepare.add_argument("--out", required=True)

    report = commands.add_parser("report")
    report.add_argument("--out", required=True)
    report.add_argument("--log", action="append", default=[])
    report.add_argument("--status", default="")

    corrupt = commands.add_parser("corrupt")
    corrupt.add_argument("--netlist", required=True)
    corrupt.add_argument("--out-trace", required=True)
    corrupt.add_argument("--fault", choices=["open-si", "tie-se"], required=True)
    corrupt.add_argument("--out", required=True)

    arguments = parser.parse_args()
    try:
        if arguments.command == "prepare":
            command_prepare(arguments)
        elif arguments.command == "report":
            return command_report(arguments)
        else:
            command_corrupt(arguments)
    except FlushError as error:
        print(f"error: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
