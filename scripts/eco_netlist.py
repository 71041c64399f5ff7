#!/usr/bin/env python3
# Functional ECO patch

import argparse
import hashlib
import heapq
import json
import os
import re
import subprocess
import sys
import tempfile

import numpy

# Cell classes of the kit
FLOP = re.compile(r"^sg13g2_s?df")
LATCH = re.compile(r"^sg13g2_dl[hl]")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp")
BUFFER = re.compile(r"^sg13g2_(buf_\d+|dlygate\w+)$")
TIE = {"sg13g2_tiehi": 1, "sg13g2_tielo": 0}
MACRO = re.compile(r"^RM_")

def flatten(netlist, liberty, work):
    """Flatten a netlist with the synthesis suite and return its cells, ports and pin directions."""
    out = os.path.join(work, os.path.basename(netlist) + ".json")
    script = "".join(f"read_liberty -lib {lib}; " for lib in liberty)
    script += f"read_verilog {netlist}; hierarchy -top pka; flatten -separator / -noscopeinfo; write_json {out}"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"eco: FAIL, flattening {netlist} failed:\n{result.stderr[-2000:]}")
    with open(out) as handle:
        design = json.load(handle)
    directions = {}
    for name, module in design["modules"].items():
        if name != "pka":
            directions[name] = {pin: port["direction"] for pin, port in module["ports"].items()}
    top = design["modules"]["pka"]
    return top, directions


class Netlist:
    """One flat netlist, with the driver of every bit."""

    def __init__(self, label, top, directions):
        self.label = label
        self.top = top
        self.directions = directions
        self.cells = {}
        self.driver = {}
        self.ports = {}
        self.names = {}
        for name, port in top["ports"].items():
            self.ports[name] = port
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    self.driver[bit] = ("port", port_bit_name(name, index, len(port["bits"])))
        for name, cell in top["cells"].items():
            kind = cell["type"]
            if kind not in directions:
                sys.exit(f"eco: FAIL, {label}: cell {name} of unknown type {kind}")
            pins = {}
            for pin, bits in cell["connections"].items():
                if len(bits) != 1:
                    # Macro buses: expand to pin[index]
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{index}]"] = (bit, directions[kind][pin])
                else:
                    pins[pin] = (bits[0], directions[kind][pin])
            self.cells[name] = (kind, pins)
            for pin, (bit, direction) in pins.items():
                if direction == "output" and not isinstance(bit, str):
                    if bit in self.driver:
                        sys.exit(f"eco: FAIL, {label}: bit {bit} has two drivers")
                    self.driver[bit] = ("cell", name, pin)
        for name, net in top["netnames"].items():
            for bit in net["bits"]:
                if not isinstance(bit, str):
                    self.names.setdefault(bit, name)

    def kind(self, name):
        return self.cells[name][0]

    def inputs_of(self, bit):
        source = self.driver.get(bit)
        if source is None or source[0] == "port":
            return []
        name = source[1]
        kind, pins = self.cells[name]
        if is_leaf(kind):
            return []
        return [b for p, (b, d) in pins.items() if d == "input"]

    def endpoints(self):
        """Return every input pin of a register, latch, clock gate or macro, and every output port bit."""
        points = {}
        for name, (kind, pins) in self.cells.items():
            if is_leaf(kind) and kind not in TIE:
                for pin, (bit, direction) in pins.items():
                    if direction == "input":
                        points[(name, pin)] = bit
        for name, port in self.ports.items():
            if port["direction"] == "output":
                for index, bit in enumerate(port["bits"]):
                    points[("port", port_bit_name(name, index, len(port["bits"])))] = bit
        return points


def read_functions(liberty):
    """Return the output function of every combinational cell in the libraries, as Python expressions."""
    functions = {}
    for path in liberty:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            name = match.group(1)
            end = text.find("\n  cell", match.end())
            body = text[match.end():end if end > 0 else len(text)]
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)function\s*:\s*\"([^\"]*)\"", body, re.S):
                if "pin (" in pin.group(2) or "pin(" in pin.group(2):
                    continue
                expression = pin.group(3).replace("!", "~").replace("*", "&").replace("+", "|")
                functions[(name, pin.group(1))] = expression
    return functions


class Simulation:
    """Values of every bit of a netlist under shared random values of its registers, ports and macro outputs."""

    WORDS = 512

    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions
        self.values = {}
        self.compiled = {}

    def leaf_value(self, entry):
        seed = int.from_bytes(hashlib.sha256(repr(entry).encode()).digest()[:8], "little")
        return numpy.random.default_rng(seed).integers(0, 2**63, self.WORDS, dtype=numpy.uint64) * numpy.uint64(2) \
            + numpy.random.default_rng(seed + 1).integers(0, 2, self.WORDS, dtype=numpy.uint64)

    def value(self, bit):
        if isinstance(bit, str):
            if bit not in ("0", "1"):
                return None
            return numpy.full(self.WORDS, 0 if bit == "0" else 2**64 - 1, dtype=numpy.uint64)
        if bit in self.values:
            return self.values[bit]
        stack = [bit]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            pending = [b for b in self.netlist.inputs_of(top) if not isinstance(b, str) and b not in self.values]
            if pending:
                stack.extend(pending)
                continue
            self.values[top] = self.evaluate(top)
            stack.pop()
        return self.values[bit]

    def evaluate(self, bit):
        netlist = self.netlist
        source = netlist.driver.get(bit)
        if source is None:
            return None
        if source[0] == "port":
            return self.leaf_value(("port", source[1]))
        name, pin = source[1], source[2]
        kind, pins = netlist.cells[name]
        if kind in TIE:
            return self.value(str(TIE[kind]))
        if is_leaf(kind):
            return self.leaf_value(("leaf", name, pin))
        key = (kind, pin)
        if key not in self.functions:
            sys.exit(f"eco: FAIL, no function for {kind} pin {pin} in the libraries")
        if key not in self.compiled:
            arguments = sorted(p for p, (b, d) in pins.items() if d == "input")
            self.compiled[key] = (arguments, eval(f"lambda {', '.join(arguments)}: {self.functions[key]}"))
        arguments, function = self.compiled[key]
        inputs = [self.value(pins[a][0]) for a in arguments]
        if any(v is None for v in inputs):
            return None
        return function(*inputs)

    def cell_value(self, name, pin, values):
        """Evaluate a combinational cell's output with its inputs taken from a table of bit values."""
        kind, pins = self.netlist.cells[name]
        if BUFFER.match(kind):
            return values(pins["A"][0], "A")
        if (kind, pin) not in self.compiled:
            self.evaluate(pins[pin][0])
        arguments, function = self.compiled[(kind, pin)]
        return function(*[values(pins[a][0], a) for a in arguments])


def smt_function(expression, arguments):
    """Translate a Liberty function into an SMT-LIB term over the given argument terms."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z_0-9]*|[!*+^()|&~]|\S", expression)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def factor():
        token = take()
        if token in ("!", "~"):
            return f"(not {factor()})"
        if token == "(":
            inner = disjunction()
            take()
            return inner
        if token in ("0", "1"):
            return "true" if token == "1" else "false"
        return arguments[token]

    def conjunction():
        terms = [factor()]
        while peek() in ("*", "&"):
            take()
            terms.append(factor())
        return terms[0] if len(terms) == 1 else f"(and {' '.join(terms)})"

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        result = terms[0]
        for term in terms[1:]:
            result = f"(xor {result} {term})"
        return result

    def disjunction():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else f"(or {' '.join(terms)})"

    return disjunction()


class Prover:
    """Proves cones of two netlists equal with an SMT solver, leaves shared by name."""

    def __init__(self, functions):
        self.functions = functions
        self.solver = subprocess.Popen(["z3", "-in", "-smt2"], stdin=subprocess.PIPE, stdout=subprocess.PIPE,
                                       text=True, bufsize=1)
        self.leaves = {}
        self.checks = 0

    def leaf(self, entry):
        if entry not in self.leaves:
            name = f"leaf{len(self.leaves)}"
            self.leaves[entry] = name
            self.solver.stdin.write(f"(declare-const {name} Bool)\n")
        return self.leaves[entry]

    def term(self, netlist, tag, bit, lines, memo, overrides):
        """Return the term of a bit, defining the cells of its cone in lines."""
        if isinstance(bit, str):
            if bit not in ("0", "1"):
                raise ValueError(f"undefined constant {bit}")
            return "true" if bit == "1" else "false"
        key = (tag, bit)
        if key in memo:
            return memo[key]
        stack = [bit]
        while stack:
            top = stack[-1]
            if (tag, top) in memo:
                stack.pop()
                continue
            source = netlist.driver.get(top)
            if source is None:
                raise ValueError(f"bit {top} of {netlist.label} has no driver")
            if source[0] == "port":
                memo[(tag, top)] = self.leaf(("port", source[1]))
                stack.pop()
                continue
            name, out_pin = source[1], source[2]
            kind, pins = netlist.cells[name]
            if kind in TIE:
                memo[(tag, top)] = "true" if TIE[kind] else "false"
                stack.pop()
                continue
            if is_leaf(kind):
                memo[(tag, top)] = self.leaf(("leaf", name, out_pin))
                stack.pop()
                continue
            inputs = {p: b for p, (b, d) in pins.items() if d == "input"}
            arguments = {}
            pending = []
            for pin, input_bit in inputs.items():
                if (name, pin) in overrides:
                    arguments[pin] = overrides[(name, pin)]
                elif isinstance(input_bit, str):
                    arguments[pin] = "true" if input_bit == "1" else "false"
                elif (tag, input_bit) in memo:
                    arguments[pin] = memo[(tag, input_bit)]
                else:
                    pending.append(input_bit)
            if pending:
                stack.extend(pending)
                continue
            if BUFFER.match(kind):
                body = arguments["A"]
            else:
                body = smt_function(self.functions[(kind, out_pin)], arguments)
            net = f"{tag}{top}"
            lines.append(f"(define-fun {net} () Bool {body})")
            memo[(tag, top)] = net
            stack.pop()
        return memo[key]

    def equal(self, pairs):
        """Prove each pair of bits equal, or opposite where invert is set.

        A pair is (netlist, bit, overrides, netlist, bit, invert). Overrides put a bit of another netlist on
        input pins of the first one's cells, given as {(cell, pin): (netlist, bit)}."""
        lines = []
        memo = {}
        differences = []
        for index, (left, left_bit, left_overrides, right, right_bit, invert) in enumerate(pairs):
            overrides = {}
            for pin, (net, bit) in (left_overrides or {}).items():
                overrides[pin] = self.term(net, f"{net.label}_", bit, lines, memo, {})
            left_tag = f"{left.label}{index}_" if overrides else f"{left.label}_"
            a = self.term(left, left_tag, left_bit, lines, memo, overrides)
            b = self.term(right, f"{right.label}_", right_bit, lines, memo, {})
            differences.append(f"(not (= {a} {'(not ' + b + ')' if invert else b}))")
        script = "(push)\n" + "\n".join(lines) + f"\n(assert (or false {' '.join(differences)}))\n(check-sat)\n(pop)\n"
        self.solver.stdin.write(script)
        self.solver.stdin.flush()
        answer = self.solver.stdout.readline().strip()
        self.checks += 1
        if answer not in ("sat", "unsat"):
            sys.exit(f"eco: FAIL, the solver answered {answer!r}")
        return answer == "unsat"


def fingerprint(vector):
    return hashlib.sha256(vector.tobytes()).hexdigest()


def is_leaf(kind):
    return bool(FLOP.match(kind) or LATCH.match(kind) or CLOCK_GATE.match(kind) or MACRO.match(kind)) or kind in TIE


def port_bit_name(name, index, width):
    return name if width == 1 else f"{name}[{index}]"


def main():
    parser = argparse.ArgumentParser(description="Functional ECO patch")
    parser.add_argument("--frozen", required=True, help="synthesized netlist of the frozen RTL")
    parser.add_argument("--changed", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--layout", required=True, help="netlist of the routed database")
    parser.add_argument("--points", required=True, help="changed points of the two syntheses, one 'cell role' a line")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--out", required=True, help="folder for the patch and its summary")
    parser.add_argument("--exact", help="endpoints whose cones are copied whole, one 'cell role' a line")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # Flatten all three netlists
    with tempfile.TemporaryDirectory() as work:
        print("eco: flattening the netlists", flush=True)
        frozen = Netlist("frozen", *flatten(args.frozen, args.liberty, work))
        changed = Netlist("changed", *flatten(args.changed, args.liberty, work))
        layout = Netlist("layout", *flatten(args.layout, args.liberty, work))

    # Take the changed endpoints from the equivalence check of the two syntheses
    differences = []
    with open(args.points) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                differences.append(line.split())
    if not differences:
        sys.exit("eco: FAIL, the equivalence check lists no changed point")
    frozen_points = frozen.endpoints()
    changed_points = changed.endpoints()
    if set(frozen_points) != set(changed_points):
        for point in sorted(set(changed_points) ^ set(frozen_points)):
            print(f"eco: endpoint {point[0]}/{point[1]} is in one netlist only", flush=True)
        sys.exit("eco: FAIL, the changed RTL adds or removes registers, macro pins or ports, which this patch "
                 "does not place")
    by_key = {}
    for name, pin in changed_points:
        by_key.setdefault(re.sub(r"[./]", ".", name), []).append((name, pin))
    moved = []
    for cell, role in differences:
        candidates = by_key.get(re.sub(r"[./]", ".", cell), [])
        if not candidates:
            sys.exit(f"eco: FAIL, changed point {cell} matches no endpoint")
        kind = changed.kind(candidates[0][0])
        pin = {"data": "D", "input": "GATE"}.get(role) if not MACRO.match(kind) else role
        point = (candidates[0][0], pin)
        if point not in changed_points:
            sys.exit(f"eco: FAIL, changed point {cell} has no pin {pin}")
        moved.append(point)
    print(f"eco: {len(moved)} of {len(changed_points)} endpoints have a changed cone", flush=True)

    # Endpoints that a proof of an earlier patch found wrong get their whole cone copied
    exact = set()
    if args.exact and os.path.exists(args.exact):
        with open(args.exact) as handle:
            for line in handle:
                if line.strip() and not line.startswith("#"):
                    cell, role = line.split()
                    candidates = by_key.get(re.sub(r"[./]", ".", cell), [])
                    if candidates:
                        kind = changed.kind(candidates[0][0])
                        pin = {"data": "D", "input": "GATE"}.get(role) if not MACRO.match(kind) else role
                        exact.add((candidates[0][0], pin))
    print(f"eco: {len(exact)} endpoints take their whole cone", flush=True)

    # Simulate the routed and the changed netlist on the same random values of their registers and ports
    print("eco: simulating the routed and the changed netlist", flush=True)
    functions = read_functions(args.liberty)
    layout_points = layout.endpoints()
    layout_sim = Simulation(layout, functions)
    changed_sim = Simulation(changed, functions)
    available = {}
    for bit, source in sorted(layout.driver.items(), key=lambda item: str(item[1])):
        vector = layout_sim.value(bit)
        if vector is None:
            continue
        root = source[0] == "port" or not BUFFER.match(layout.kind(source[1]))
        key = fingerprint(vector)
        if key not in available or (root and not available[key][1]):
            available[key] = (source, root)
    ones = numpy.full(Simulation.WORDS, 2**64 - 1, dtype=numpy.uint64)
    zeros = numpy.zeros(Simulation.WORDS, dtype=numpy.uint64)

    # Find where the changed logic can feed the layout's own cells
    # A net of the changed netlist may take the place of a layout net on those of its loads that reach changed
    # endpoints alone. Each round takes the replacement that gives the most endpoints their changed function and
    # breaks none, so that the layout keeps its own data paths and only the changed control reaches them.
    loose = [point for point in moved if point not in exact]
    targets = {point: changed_sim.value(changed_points[point]) for point in loose}
    layout_sim.value  # values of every layout bit are cached above
    loads = {}
    for name, (kind, pins) in layout.cells.items():
        for pin, (bit, direction) in pins.items():
            if direction == "input" and not isinstance(bit, str):
                loads.setdefault(bit, []).append((name, pin))
    endpoint_of = {}
    for point, bit in layout_points.items():
        endpoint_of.setdefault(point, bit)

    def fanin_cells(bits):
        seen = set()
        stack = [b for b in bits if not isinstance(b, str)]
        while stack:
            bit = stack.pop()
            source = layout.driver.get(bit)
            if source is None or source[0] != "cell" or source[1] in seen:
                continue
            if is_leaf(layout.kind(source[1])):
                continue
            seen.add(source[1])
            stack.extend(b for p, (b, d) in layout.cells[source[1]][1].items() if d == "input" and not isinstance(b, str))
        return seen

    moved_set = set(loose)
    shared = fanin_cells([bit for point, bit in layout_points.items() if point not in moved_set])
    exclusive = fanin_cells([layout_points[point] for point in loose]) - shared
    order = []
    placed = set()
    for name in sorted(exclusive):
        stack = [(name, False)]
        while stack:
            cell, expanded = stack.pop()
            if cell in placed:
                continue
            if expanded:
                placed.add(cell)
                order.append(cell)
                continue
            stack.append((cell, True))
            for pin, (bit, direction) in layout.cells[cell][1].items():
                source = layout.driver.get(bit) if direction == "input" and not isinstance(bit, str) else None
                if source and source[0] == "cell" and source[1] in exclusive and source[1] not in placed:
                    stack.append((source[1], False))
    output_of = {}
    for cell in exclusive:
        for pin, (bit, direction) in layout.cells[cell][1].items():
            if direction == "output":
                output_of[cell] = (pin, bit)
    point_loads = {}
    for point in loose:
        point_loads.setdefault(layout_points[point], []).append(point)

    # Candidate replacements from the changed cones
    changed_cone = set()
    stack = [changed_points[point] for point in loose]
    while stack:
        bit = stack.pop()
        if isinstance(bit, str) or bit in changed_cone:
            continue
        changed_cone.add(bit)
        source = changed.driver.get(bit)
        if source and source[0] == "cell" and not is_leaf(changed.kind(source[1])):
            stack.extend(b for p, (b, d) in changed.cells[source[1]][1].items() if d == "input")
    candidates = {}
    for bit in sorted(changed_cone):
        vector = changed_sim.value(bit)
        if vector is not None:
            candidates.setdefault(fingerprint(vector), bit)
    candidate_bits = list(candidates.values())
    matrix = numpy.array([changed_sim.value(bit) for bit in candidate_bits])

    # Values of the exclusive cells under the replacements taken so far
    position = {cell: index for index, cell in enumerate(order)}
    inputs_of_cell = {cell: [(pin, bit) for pin, (bit, direction) in layout.cells[cell][1].items()
                             if direction == "input"] for cell in order}
    base = {}
    pin_override = {}
    pin_source = {}
    refused = set()
    prover = Prover(functions)

    def bit_value(bit, local):
        if isinstance(bit, str):
            return layout_sim.value(bit)
        if bit in local:
            return local[bit]
        if bit in base:
            return base[bit]
        return layout_sim.values[bit]

    def evaluate_from(pins, replacement):
        """Recompute the cells after some pins take a replacement, and return the changed output bits."""
        local = {}
        extra = dict(pin_override)
        for pin in pins:
            extra[pin] = replacement
        start = sorted({position[c] for c, p in pins if c in position})
        pending = set(start)
        heap = list(start)
        heapq.heapify(heap)
        while heap:
            index = heapq.heappop(heap)
            cell = order[index]
            out_pin, out_bit = output_of[cell]
            result = layout_sim.cell_value(cell, out_pin,
                                           lambda bit, pin: extra.get((cell, pin), bit_value(bit, local)))
            old = bit_value(out_bit, local)
            if numpy.array_equal(result, old):
                continue
            local[out_bit] = result
            for load_cell, load_pin in loads.get(out_bit, []):
                if load_cell in position and position[load_cell] not in pending:
                    pending.add(position[load_cell])
                    heapq.heappush(heap, position[load_cell])
        return local

    def endpoint_values(pins, replacement, local):
        result = {}
        for point in loose:
            if point in pins:
                result[point] = replacement
            elif point in pin_override:
                result[point] = pin_override[point]
            else:
                result[point] = bit_value(layout_points[point], local)
        return result

    def mismatch(values):
        return sum(int(numpy.bitwise_count(values[p] ^ targets[p]).sum()) for p in loose)

    # Reach of each net's exclusive loads, which the replacements do not change
    net_bits = set()
    for cell in exclusive:
        for pin, bit in inputs_of_cell[cell]:
            if not isinstance(bit, str):
                net_bits.add(bit)
    net_bits.update(layout_points[point] for point in loose)
    reach = {}
    for bit in net_bits:
        points = set(point_loads.get(bit, []))
        frontier = [c for c, p in loads.get(bit, []) if c in exclusive]
        seen = set()
        while frontier:
            cell = frontier.pop()
            if cell in seen:
                continue
            seen.add(cell)
            out_bit = output_of[cell][1]
            frontier.extend(c for c, p in loads.get(out_bit, []) if c in exclusive)
            points.update(point_loads.get(out_bit, []))
        reach[bit] = points

    state = endpoint_values([], None, {})
    substitutions = []
    fixed = {point for point in loose if numpy.array_equal(state[point], targets[point])}
    distance = mismatch(state)
    for round_number in range(200):
        found = []
        for bit in sorted(net_bits, key=str):
            open_points = [p for p in reach[bit] if p not in fixed]
            if not open_points:
                continue
            pins = [(c, p) for c, p in loads.get(bit, []) if c in exclusive and (c, p) not in pin_override] + \
                [point for point in point_loads.get(bit, []) if point not in fixed and point not in pin_override]
            if not pins:
                continue
            mask = numpy.zeros(Simulation.WORDS, dtype=numpy.uint64)
            for point in open_points:
                mask |= state[point] ^ targets[point]
            value = bit_value(bit, {})
            differs = (matrix ^ value) & ~mask
            for index in numpy.flatnonzero(~differs.any(axis=1)):
                replacement = matrix[index]
                if numpy.array_equal(replacement, value) or (bit, candidate_bits[index]) in refused:
                    continue
                local = evaluate_from(pins, replacement)
                result = endpoint_values(pins, replacement, local)
                if any(not numpy.array_equal(result[p], targets[p]) for p in reach[bit] if p in fixed):
                    continue
                gained = [p for p in open_points if numpy.array_equal(result[p], targets[p])]
                closer = sum(int(numpy.bitwise_count(state[p] ^ targets[p]).sum())
                             - int(numpy.bitwise_count(result[p] ^ targets[p]).sum()) for p in open_points)
                if closer <= 0:
                    continue
                score = (len(gained), closer, fingerprint(replacement) in available, -len(pins))
                found.append((score, bit, pins, candidate_bits[index], replacement))
        if not found:
            break

        # Take the best replacement, then others whose loads and reach it does not touch
        found.sort(key=lambda item: item[0], reverse=True)
        touched_points = set()
        touched_pins = set()
        taken = 0
        for score, net_bit, pins, bit, replacement in found:
            if reach[net_bit] & touched_points or set(pins) & touched_pins:
                continue
            if any(pin in pin_override for pin in pins):
                continue
            local = evaluate_from(pins, replacement)
            result = endpoint_values(pins, replacement, local)
            if any(not numpy.array_equal(result[p], targets[p]) for p in fixed):
                continue
            if mismatch(result) >= distance:
                continue

            # Prove every endpoint that the replacement leaves right, or refuse it
            sources = {pin: (changed, source_bit) for pin, source_bit in pin_source.items()}
            sources.update({pin: (changed, bit) for pin in pins})
            pairs = []
            for point in reach[net_bit]:
                if not numpy.array_equal(result[point], targets[point]):
                    continue
                if point in sources:
                    pairs.append((changed, sources[point][1], None, changed, changed_points[point], False))
                else:
                    pairs.append((layout, layout_points[point], sources, changed, changed_points[point], False))
            if not prover.equal(pairs):
                refused.add((net_bit, bit))
                continue
            for pin in pins:
                pin_override[pin] = replacement
                pin_source[pin] = bit
            base.update(local)
            state = result
            fixed.update(p for p in loose if numpy.array_equal(state[p], targets[p]))
            distance = mismatch(state)
            substitutions.append((pins, bit))
            touched_points |= reach[net_bit]
            touched_pins |= set(pins)
            taken += 1
        print(f"eco: round {round_number + 1}: {taken} replacements, {len(fixed)} endpoints right, "
              f"{distance} bits to go", flush=True)
        if taken == 0:
            break
    print(f"eco: {len(fixed)} of {len(loose)} changed endpoints reached through the layout's own cells, "
          f"{len(refused)} replacements refused by proof", flush=True)

    # Build the patch
    # A bit of the changed netlist reuses the routed net of equal function, or one of the opposite function
    # through a new inverter, and only the rest of its cone is added.
    cells = []
    nets = {}
    rewires = []
    counter = {"inverters": 0, "ties": 0}

    def layout_bit(source):
        return layout.cells[source[1]][1][source[2]][0]

    def existing(source):
        return f"port {source[1]}" if source[0] == "port" else f"pin {source[1]} {source[2]}"

    used = set()

    def unique(name):
        candidate, number = name, 1
        while candidate in used:
            number += 1
            candidate = f"{name}_{number}"
        used.add(candidate)
        return candidate

    def reference(bit, whole=False):
        """Return the net that carries a bit of the changed netlist in the patched layout, adding cells as needed.

        With whole set, only registers, macros and ports of the layout are reused, and the rest of the cone is
        copied, so that the copy is exact whatever the random values missed."""
        vector = changed_sim.value(bit)
        if vector is None:
            sys.exit(f"eco: FAIL, bit {bit} of the changed netlist has no defined value")
        key = ("constant", bit) if isinstance(bit, str) else ("bit", bit, whole)
        if key in nets:
            return nets[key]
        source = changed.driver.get(bit) if not isinstance(bit, str) else None
        leaf_source = source is not None and (source[0] == "port" or is_leaf(changed.kind(source[1])))
        match = available.get(fingerprint(vector)) if not whole and not leaf_source else None
        if match and match[0][0] == "cell" and \
                prover.equal([(layout, layout_bit(match[0]), None, changed, bit, False)]):
            nets[key] = existing(match[0])
            return nets[key]
        if match and match[0][0] == "port" and source[0] == "port" and source[1] == match[0][1]:
            nets[key] = existing(match[0])
            return nets[key]
        if leaf_source:
            kind = None if source[0] == "port" else changed.kind(source[1])
            if kind in TIE:
                source = None
                bit = str(TIE[kind])
            elif source[0] == "port":
                nets[key] = f"port {source[1]}"
                return nets[key]
            elif source[1] not in layout.cells:
                sys.exit(f"eco: FAIL, register or macro {source[1]} of the changed netlist is not in the layout")
            else:
                nets[key] = f"pin {source[1]} {source[2]}"
                return nets[key]
        for constant, cell_kind, pin in ((zeros, "sg13g2_tielo", "L_LO"), (ones, "sg13g2_tiehi", "L_HI")):
            if isinstance(bit, str) and bit == ("0" if cell_kind == "sg13g2_tielo" else "1"):
                name = unique(f"eco_tie_{counter['ties']}")
                counter["ties"] += 1
                cells.append((name, cell_kind, [(pin, f"net {name}_{pin}")]))
                nets[key] = f"net {name}_{pin}"
                return nets[key]
        complement = available.get(fingerprint(~vector)) if not whole and not leaf_source else None
        if complement and complement[0][0] == "cell" and \
                prover.equal([(layout, layout_bit(complement[0]), None, changed, bit, True)]):
            name = unique(f"eco_inverter_{counter['inverters']}")
            counter["inverters"] += 1
            cells.append((name, "sg13g2_inv_1", [("Y", f"net {name}_Y"), ("A", existing(complement[0]))]))
            nets[key] = f"net {name}_Y"
            return nets[key]
        if source is None or source[0] != "cell":
            sys.exit(f"eco: FAIL, bit {bit} of the changed netlist is a port or leaf that the layout lacks")
        name, out_pin = source[1], source[2]
        kind, pins = changed.cells[name]
        if is_leaf(kind):
            sys.exit(f"eco: FAIL, register or macro {name} of the changed netlist is missing from the layout")
        if BUFFER.match(kind):
            return reference(pins["A"][0], whole)
        path, _, leaf = name.rpartition("/")
        new_name = unique(f"{path}/eco_{leaf}" if path else f"eco_{leaf}")
        nets[key] = f"net {new_name}_{out_pin}"
        connections = [(out_pin, nets[key])]
        for pin, (input_bit, direction) in sorted(pins.items()):
            if direction == "input":
                connections.append((pin, reference(input_bit, whole)))
        cells.append((new_name, kind, connections))
        return nets[key]

    for pins, bit in substitutions:
        for pin in pins:
            rewires.append((pin, reference(bit)))
    for point in moved:
        if point in fixed:
            continue
        if point not in layout_points:
            sys.exit(f"eco: FAIL, endpoint {point[0]}/{point[1]} is not in the routed netlist")
        target = changed_points[point]
        current = layout_sim.value(layout_points[point])
        if point not in exact and current is not None and numpy.array_equal(current, changed_sim.value(target)):
            print(f"eco: endpoint {point[0]}/{point[1]} already has the changed function", flush=True)
            continue
        rewires.append((point, reference(target, point in exact)))

    # Write the patch
    patch = os.path.join(args.out, "patch.txt")
    with open(patch, "w") as handle:
        handle.write("# Functional ECO patch, written by scripts/eco_netlist.py\n")
        for name, kind, connections in cells:
            handle.write(f"cell {name} {kind}\n")
        for name, kind, connections in cells:
            for pin, ref in connections:
                handle.write(f"connect {name} {pin} {ref}\n")
        for point, ref in rewires:
            owner = "port" if point[0] == "port" else point[0]
            handle.write(f"rewire {owner} {point[1]} {ref}\n")

    # Write the patched netlist, for the proof against the changed synthesis
    top = json.loads(json.dumps(layout.top))
    next_bit = 2 + max(bit for _, (kind, pins) in layout.cells.items() for bit, _ in pins.values()
                       if not isinstance(bit, str))
    new_bits = {}

    def bit_of(ref):
        kind, *rest = ref.split(" ")
        if kind == "net":
            if rest[0] not in new_bits:
                new_bits[rest[0]] = next_bit + len(new_bits)
            return new_bits[rest[0]]
        if kind == "pin":
            return layout.cells[rest[0]][1][rest[1]][0]
        return layout.ports[rest[0]]["bits"][0]

    for name, kind, connections in cells:
        top["cells"][name] = {"hide_name": 0, "type": kind, "parameters": {}, "attributes": {},
                              "port_directions": layout.directions.get(kind) or changed.directions[kind],
                              "connections": {pin: [bit_of(ref)] for pin, ref in connections}}
    for point, ref in rewires:
        if point[0] == "port" or "[" in point[1]:
            sys.exit(f"eco: FAIL, the patched netlist cannot rewire {point[0]} {point[1]}")
        top["cells"][point[0]]["connections"][point[1]] = [bit_of(ref)]
    for name, bit in new_bits.items():
        top["netnames"][name] = {"hide_name": 0, "bits": [bit], "attributes": {}}
    patched_json = os.path.join(args.out, "patched.json")
    with open(patched_json, "w") as handle:
        json.dump({"modules": {"pka": top}}, handle)
    script = "".join(f"read_liberty -lib {lib}; " for lib in args.liberty)
    script += f"read_json {patched_json}; write_verilog -noattr {os.path.join(args.out, 'patched.v')}"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"eco: FAIL, writing the patched netlist failed:\n{result.stderr[-2000:]}")

    summary = {
        "endpoints": len(changed_points),
        "changed_endpoints": [f"{a}/{b}" for a, b in moved],
        "rewired_pins": len(rewires),
        "cells_added": len(cells),
        "added_by_type": {},
    }
    for name, kind, connections in cells:
        summary["added_by_type"][kind] = summary["added_by_type"].get(kind, 0) + 1
    with open(os.path.join(args.out, "patch.json"), "w") as handle:
        json.dump(summary, handle, indent=1, sort_keys=True)
    print(f"eco: {len(rewires)} endpoint pins rewired, {len(cells)} cells added", flush=True)
    for kind, count in sorted(summary["added_by_type"].items()):
        print(f"eco:   {kind} {count}", flush=True)
    print(f"eco: wrote {patch}", flush=True)


if __name__ == "__main__":
    main()
