# ==============================================================================
# eco_patch.py : functional patch of the routed netlist
# ==============================================================================

import argparse
import gzip
import hashlib
import itertools
import re
import shutil
import subprocess
import sys
import tempfile

import numpy as np

# Random simulation width in 64-bit words, the gate limit of one proof, and
# the fan-out up to which pins share one driving copy.
WORDS             = 32
MAX_PROOF_GATES   = 40000
MAX_SHARED_FANOUT = 24


def fail(message):
    sys.exit(f"eco_patch: {message}")


# ==============================================================================
# Liberty
# ==============================================================================

class Expr:
    """Boolean function of a cell output, over the cell's input pins."""

    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^()&|']|\S", text)
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise ValueError(f"cannot parse function '{text}'")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        node = self.parse_xor()
        while self.peek() in ("+", "|"):
            self.take()
            node = ("or", node, self.parse_xor())
        return node

    def parse_xor(self):
        node = self.parse_and()
        while self.peek() == "^":
            self.take()
            node = ("xor", node, self.parse_and())
        return node

    def parse_and(self):
        node = self.parse_not()
        while self.peek() in ("*", "&"):
            self.take()
            node = ("and", node, self.parse_not())
        return node

    def parse_not(self):
        if self.peek() == "!":
            self.take()
            return ("not", self.parse_not())
        node = self.parse_atom()
        while self.peek() == "'":
            self.take()
            node = ("not", node)
        return node

    def parse_atom(self):
        token = self.take()
        if token == "(":
            node = self.parse_or()
            if self.take() != ")":
                raise ValueError("unbalanced parentheses")
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise ValueError(f"unexpected token {token}")
        return ("pin", token)

    def inputs(self, node=None):
        node = self.tree if node is None else node
        if node[0] == "pin":
            return {node[1]}
        if node[0] == "const":
            return set()
        return set().union(*(self.inputs(child) for child in node[1:]))

    def evaluate(self, values, node=None):
        node = self.tree if node is None else node
        kind = node[0]
        if kind == "pin":
            return values[node[1]]
        if kind == "const":
            return np.full(WORDS, np.uint64(0) - np.uint64(node[1]), dtype=np.uint64)
        if kind == "not":
            return ~self.evaluate(values, node[1])
        left = self.evaluate(values, node[1])
        right = self.evaluate(values, node[2])
        if kind == "and":
            return left & right
        if kind == "or":
            return left | right
        return left ^ right

    def smt(self, names, node=None):
        node = self.tree if node is None else node
        kind = node[0]
        if kind == "pin":
            return names[node[1]]
        if kind == "const":
            return "true" if node[1] else "false"
        if kind == "not":
            return f"(not {self.smt(names, node[1])})"
        return f"({kind} {self.smt(names, node[1])} {self.smt(names, node[2])})"


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.buses = {}
        self.kind = "logic"


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        types = {}
        for match in re.finditer(r"\btype\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}", text, re.S):
            high = re.search(r"bit_from\s*:\s*(\d+)", match.group(2))
            low = re.search(r"bit_to\s*:\s*(\d+)", match.group(2))
            if high and low:
                types[match.group(1)] = (int(high.group(1)), int(low.group(1)))
        chunks = re.split(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text)
        for index in range(1, len(chunks), 2):
            cell = Cell(chunks[index])
            body = chunks[index + 1]
            if re.search(r"\bff\s*\(", body):
                cell.kind = "flop"
            if "clock_gating_integrated_cell" in body:
                cell.kind = "gate"
            if re.search(r"\btype\s*:\s*ram\b", body) or "memory" in body.split("pin", 1)[0]:
                cell.kind = "macro"
            pieces = re.split(r"\n\s*(pin|bus)\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", body)
            for part in range(1, len(pieces), 3):
                group, pin, pin_body = pieces[part], pieces[part + 1], pieces[part + 2]
                direction = re.search(r"\bdirection\s*:\s*(\w+)", pin_body)
                direction = direction.group(1) if direction else ""
                if group == "bus":
                    bus_type = re.search(r"\bbus_type\s*:\s*(\w+)", pin_body)
                    cell.buses[pin] = types[bus_type.group(1)]
                if direction == "input":
                    cell.inputs.append(pin)
                elif direction == "output":
                    function = re.search(r"(?<![\w])function\s*:\s*\"([^\"]*)\"", pin_body)
                    cell.outputs[pin] = Expr(function.group(1)) if function else None
            if cell.kind == "logic" and any(expr is None for expr in cell.outputs.values()):
                fail(f"cell {cell.name} has an output without a function")
            cells.setdefault(cell.name, cell)
    return cells


# ==============================================================================
# Verilog netlist
# ==============================================================================

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=#]")


class Instance:
    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.cells = cells
        self.inputs = []
        self.outputs = []
        self.ranges = {}
        self.instances = {}
        self.driver = {}
        self.loads = {}
        self.out_port_net = {}
        self.parse()
        self.connect()

    def parse(self):
        with open(self.path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = TOKEN.findall(text)
        self.tokens = tokens
        position = tokens.index(";", tokens.index("module")) + 1
        while tokens[position] != "endmodule":
            word = tokens[position]
            if word in ("input", "output", "inout", "wire"):
                position = self.declaration(position)
            elif word == "assign":
                fail(f"{self.path}: assign statements are not handled")
            else:
                position = self.instance(position)

    def declaration(self, position):
        tokens = self.tokens
        kind = tokens[position]
        position += 1
        bits = None
        if tokens[position] == "[":
            bits = (int(tokens[position + 1]), int(tokens[position + 3]))
            position += 5
        while True:
            name = self.identifier(tokens[position])
            position += 1
            if bits:
                self.ranges[name] = bits
            names = self.expand_whole(name) if bits else [name]
            if kind == "input":
                self.inputs.extend(names)
            elif kind == "output":
                self.outputs.extend(names)
            elif kind == "inout":
                fail(f"{self.path}: inout port {name} is not handled")
            if tokens[position] == ";":
                return position + 1
            position += 1

    @staticmethod
    def identifier(token):
        return token[1:] if token.startswith("\\") else token

    def expand_whole(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def expression(self, position):
        tokens = self.tokens
        token = tokens[position]
        if token == "{":
            bits = []
            position += 1
            while True:
                part, position = self.expression(position)
                bits.extend(part)
                if tokens[position] == "}":
                    return bits, position + 1
                position += 1
        if "'" in token:
            width, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            width = int(width)
            return [f"1'b{(number >> bit) & 1}" for bit in range(width - 1, -1, -1)], position + 1
        name = self.identifier(token)
        position += 1
        if position < len(tokens) and tokens[position] == "[" and not token.startswith("\\"):
            high = int(tokens[position + 1])
            if tokens[position + 2] == ":":
                low = int(tokens[position + 3])
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)], position + 5
            return [f"{name}[{high}]"], position + 3
        return self.expand_whole(name), position

    def instance(self, position):
        tokens = self.tokens
        cell_name = tokens[position]
        name = self.identifier(tokens[position + 1])
        if tokens[position + 2] != "(":
            fail(f"{self.path}: cannot read the instance {name}")
        # Taps and fill have no Liberty view and no signal pins.
        if cell_name not in self.cells:
            if tokens[position + 3] != ")":
                fail(f"{self.path}: no Liberty cell {cell_name} for {name}")
            return position + 5
        cell = self.cells[cell_name]
        instance = Instance(name, cell)
        position += 3
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != ".":
                fail(f"{self.path}: positional connection at {name}")
            pin = tokens[position + 1]
            position += 3
            if tokens[position] == ")":
                position += 1
                continue
            bits, position = self.expression(position)
            position += 1
            if pin in cell.buses:
                high, low = cell.buses[pin]
                step = -1 if high >= low else 1
                names = [f"{pin}[{bit}]" for bit in range(high, low + step, step)]
                if len(names) != len(bits):
                    fail(f"{self.path}: {name}.{pin} has {len(bits)} bits")
                for pin_bit, net in zip(names, bits):
                    instance.pins[pin_bit] = net
            else:
                if len(bits) != 1:
                    fail(f"{self.path}: {name}.{pin} has {len(bits)} bits")
                instance.pins[pin] = bits[0]
        if tokens[position + 1] != ";":
            fail(f"{self.path}: no ';' after {name}")
        self.instances[name] = instance
        return position + 2

    def output_pins(self, instance):
        cell = instance.cell
        for pin, net in instance.pins.items():
            if pin.split("[")[0] in cell.outputs:
                yield pin, net

    def connect(self):
        for port in self.inputs:
            self.driver[port] = ("port", port)
        for instance in self.instances.values():
            cell = instance.cell
            for pin, net in instance.pins.items():
                if net.startswith("1'b"):
                    continue
                if pin.split("[")[0] in cell.outputs:
                    if net in self.driver:
                        fail(f"{self.path}: net {net} has two drivers")
                    self.driver[net] = ("pin", instance.name, pin)
                else:
                    self.loads.setdefault(net, []).append((instance.name, pin))
        for port in self.outputs:
            self.loads.setdefault(port, []).append(("port", port))


# ==============================================================================
# Simulation
# ==============================================================================

def register_key(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def is_buffer(cell):
    return re.match(r"(BUF|HB)", cell.name) is not None


# Registers that the ECO adds. They are mostly 1 in the random states, so
# that the states in which the change acts are seen often.
ACTIVE_KEYS = set()


def random_words(key):
    """Random words of a leaf, the same in every netlist. A quarter of the
    words are biased, so that wide terms and rare states are seen."""
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
    generator = np.random.default_rng(seed)

    def draw():
        return generator.integers(0, 2**63, size=WORDS, dtype=np.uint64) * np.uint64(2) \
            + generator.integers(0, 2, size=WORDS, dtype=np.uint64)

    words = draw()
    if key in ACTIVE_KEYS:
        return words | draw() | draw()
    for word in range(WORDS // 4):
        other = generator.integers(0, 2**63, dtype=np.uint64) * np.uint64(2)
        if word % 2:
            words[word] &= other
        else:
            words[word] |= other
    return words


def constant_words(bit):
    return np.full(WORDS, np.uint64(0) - np.uint64(bit), dtype=np.uint64)


def signature(words):
    return words.tobytes()


class Model:
    """Random simulation of one netlist in functional mode (scan_en low).
    Registers named in zero hold 0."""

    def __init__(self, netlist, zero=()):
        self.netlist = netlist
        self.zero = set(zero)
        self.values = {}
        self.registers = {}
        self.gates = {}
        for instance in netlist.instances.values():
            if instance.cell.kind == "flop":
                key = register_key(instance.name)
                if key in self.registers:
                    fail(f"{netlist.path}: two registers named {key}")
                self.registers[key] = instance
            elif instance.cell.kind == "gate":
                self.gates[instance.name] = instance

    def source(self, net):
        """Leaf key of a net that no logic cell drives, or None."""
        if net.startswith("1'b"):
            return "const:" + net[-1]
        driver = self.netlist.driver.get(net)
        if driver is None:
            return "const:0"
        if driver[0] == "port":
            return "const:0" if driver[1] == "scan_en" else "in:" + driver[1]
        instance = self.netlist.instances[driver[1]]
        kind = instance.cell.kind
        if kind == "flop":
            return "reg:" + register_key(instance.name)
        if kind == "macro":
            return f"mac:{instance.name}:{driver[2]}"
        if kind == "gate":
            return "clk:" + instance.name
        return None

    def leaf_value(self, key):
        if key.startswith("const:"):
            return constant_words(int(key[-1]))
        if key.startswith("reg:"):
            # Flops drive QN, the complement of the stored bit.
            state = np.zeros(WORDS, dtype=np.uint64) if key in self.zero else random_words(key)
            return ~state
        return random_words(key)

    def inputs(self, instance, pin):
        expr = instance.cell.outputs[pin.split("[")[0]]
        return expr, {input_pin: instance.pins.get(input_pin, "1'b0") for input_pin in expr.inputs()}

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            key = self.source(current)
            if key is not None:
                stack.pop()
                self.values[current] = self.leaf_value(key)
                continue
            _, name, pin = self.netlist.driver[current]
            expr, inputs = self.inputs(self.netlist.instances[name], pin)
            missing = [input_net for input_net in inputs.values() if input_net not in self.values]
            if missing:
                if len(stack) > 200000:
                    fail(f"{self.netlist.path}: combinational loop near {name}")
                stack.extend(missing)
                continue
            stack.pop()
            self.values[current] = expr.evaluate({pin_name: self.values[input_net]
                                                  for pin_name, input_net in inputs.items()})
        return self.values[net]

    def endpoints(self):
        """Every register, gate enable, macro input and output port, with its net."""
        points = {}
        for key, instance in self.registers.items():
            points["reg:" + key] = instance.pins.get("D", "1'b0")
        for name, instance in self.gates.items():
            points["ena:" + name] = instance.pins.get("ENA", "1'b0")
        for instance in self.netlist.instances.values():
            if instance.cell.kind == "macro":
                for pin, net in instance.pins.items():
                    if pin.split("[")[0] in instance.cell.inputs and pin != "clk":
                        points[f"mac:{instance.name}:{pin}"] = net
        for port in self.netlist.outputs:
            if not port.startswith("scan_out"):
                points["out:" + port] = port
        return points

    def clock_source(self, net):
        """Clock gate or port behind a clock pin, through buffers and inverter pairs."""
        inverted = False
        for _ in range(64):
            driver = self.netlist.driver.get(net)
            if driver is None:
                return "none"
            if driver[0] == "port":
                return ("!" if inverted else "") + driver[1]
            instance = self.netlist.instances[driver[1]]
            if instance.cell.kind == "gate":
                return ("!" if inverted else "") + instance.name
            if is_buffer(instance.cell):
                net = instance.pins["A"]
            elif re.match(r"(INV|CKINV)", instance.cell.name):
                net = instance.pins["A"]
                inverted = not inverted
            else:
                return "logic:" + instance.name
        return "deep"

    def logic_readers(self, net, stop=frozenset()):
        if net in stop:
            return
        for load in self.netlist.loads.get(net, []):
            if load[0] != "port":
                instance = self.netlist.instances[load[0]]
                if instance.cell.kind == "logic":
                    yield instance

    def forward(self, nets, limit, stop=frozenset()):
        """Logic cells in the fan-out of nets, in topological order, or None
        beyond limit cells. Nets in stop pass nothing on."""
        order = []
        seen = set()
        for net in nets:
            for root in self.logic_readers(net):
                if root.name in seen:
                    continue
                seen.add(root.name)
                stack = [(root, iter([out for _, out in self.netlist.output_pins(root)]), None)]
                while stack:
                    instance, outputs, readers = stack[-1]
                    advanced = False
                    while not advanced:
                        if readers is None:
                            output = next(outputs, None)
                            if output is None:
                                break
                            readers = self.logic_readers(output, stop)
                        child = next(readers, None)
                        if child is None:
                            readers = None
                            continue
                        if child.name not in seen:
                            seen.add(child.name)
                            stack[-1] = (instance, outputs, readers)
                            stack.append((child, iter([out for _, out in self.netlist.output_pins(child)]), None))
                            advanced = True
                    if not advanced:
                        stack.pop()
                        order.append(instance)
                        if len(order) > limit:
                            return None
        order.reverse()
        return order

    def backward(self, nets):
        """Nets in the logic fan-in of nets, leaves included."""
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.source(net) is not None:
                continue
            _, name, pin = self.netlist.driver[net]
            stack.extend(self.inputs(self.netlist.instances[name], pin)[1].values())
        return seen


# ==============================================================================
# Proof of cut points
# ==============================================================================

class Prover:
    """Proves that nets of the new netlist equal nets of the routed one."""

    def __init__(self, models, overrides=None):
        self.models = models
        self.overrides = {} if overrides is None else overrides
        self.lines = []
        self.defined = set()
        self.checks = []

    @staticmethod
    def symbol(text):
        return "|" + text.replace("|", "_").replace("\\", "_") + "|"

    def define(self, tag, net):
        model = self.models[tag]
        stack = [net]
        count = 0
        while stack:
            current = stack[-1]
            symbol = self.symbol(tag + ":" + current)
            if symbol in self.defined:
                stack.pop()
                continue
            key = model.source(current)
            if key is not None:
                stack.pop()
                self.defined.add(symbol)
                if key.startswith("const:"):
                    body = "true" if key[-1] == "1" else "false"
                else:
                    leaf = self.symbol(key)
                    if leaf not in self.defined:
                        self.defined.add(leaf)
                        self.lines.append(f"(declare-const {leaf} Bool)")
                    body = f"(not {leaf})" if key.startswith("reg:") else leaf
                self.lines.append(f"(define-fun {symbol} () Bool {body})")
                continue
            _, name, pin = model.netlist.driver[current]
            expr, inputs = model.inputs(model.netlist.instances[name], pin)
            names = {}
            for pin_name, input_net in inputs.items():
                override = self.overrides.get((name, pin_name)) if tag == "patched" else None
                if override is None:
                    names[pin_name] = self.symbol(tag + ":" + input_net)
                elif override[0] == "const":
                    names[pin_name] = "true" if override[1] == "1" else "false"
                elif override[0] == "gate":
                    names[pin_name] = self.gate_expression(override)
                    if names[pin_name] is None:
                        return False
                else:
                    if not self.define(override[0], override[1]):
                        return False
                    names[pin_name] = self.symbol(override[0] + ":" + override[1])
                    if override[2]:
                        names[pin_name] = f"(not {names[pin_name]})"
            missing = [input_net for pin_name, input_net in inputs.items()
                       if (tag != "patched" or (name, pin_name) not in self.overrides)
                       and self.symbol(tag + ":" + input_net) not in self.defined]
            if missing:
                stack.extend(missing)
                continue
            stack.pop()
            count += 1
            if count > MAX_PROOF_GATES:
                return False
            self.defined.add(symbol)
            self.lines.append(f"(define-fun {symbol} () Bool {expr.smt(names)})")
        return True

    def gate_expression(self, reference):
        """A routed net in the patched netlist, and-ed with the complement of
        a term of the new registers or or-ed with it."""
        _, net, (mode, term) = reference
        parts = term if isinstance(term, tuple) else (term,)
        if not (self.define("patched", net) and all(self.define("new", part.lstrip("!")) for part in parts)):
            return None
        term_text = " ".join(f"(not {self.symbol('new:' + part[1:])})" if part.startswith("!")
                             else self.symbol("new:" + part) for part in parts)
        if len(parts) > 1:
            term_text = f"(or {term_text})"
        if mode == "and":
            return f"(and {self.symbol('patched:' + net)} (not {term_text}))"
        return f"(or {self.symbol('patched:' + net)} {term_text})"

    def prove_endpoints(self, points):
        """For each (new net, patched reference) pair, whether they are equal;
        a reference is a patched net or an override of an endpoint pin."""
        solver = shutil.which("z3")
        if solver is None:
            fail("the SMT solver z3 is not installed, so the patch cannot be proved")
        self.lines, self.defined = [], set()
        checks = []
        for new_net, reference in points:
            kind, source, inverted = reference
            if not self.define("new", new_net):
                checks.append(None)
                continue
            if kind == "const":
                right = "true" if source == "1" else "false"
            elif kind == "gate":
                right = self.gate_expression(reference)
                if right is None:
                    checks.append(None)
                    continue
            else:
                if not self.define(kind, source):
                    checks.append(None)
                    continue
                right = self.symbol(kind + ":" + source)
            if inverted and kind != "gate":
                right = f"(not {right})"
            checks.append(f"(not (= {self.symbol('new:' + new_net)} {right}))")
        queries = []
        for check in checks:
            if check is not None:
                queries += ["(push 1)", f"(assert {check})", "(check-sat)", "(pop 1)"]
        with tempfile.NamedTemporaryFile("w", suffix=".smt2", delete=False) as handle:
            handle.write("\n".join(self.lines + queries) + "\n")
            path = handle.name
        result = subprocess.run([solver, "-smt2", path], capture_output=True, text=True, timeout=3600)
        answers = iter(result.stdout.split())
        proved = []
        for check in checks:
            if check is None:
                proved.append(False)
                continue
            answer = next(answers, None)
            if answer not in ("sat", "unsat"):
                fail(f"the solver gave no answer for an endpoint: {result.stdout[-200:]} {result.stderr[-200:]}")
            proved.append(answer == "unsat")
        return proved

    def prove(self, pairs):
        """Answers, for each (new net, routed net, inverted), whether they are equal."""
        if not pairs:
            return []
        solver = shutil.which("z3")
        if solver is None:
            fail("the SMT solver z3 is not installed, so no cut point can be proved")
        self.lines, self.defined = [], set()
        usable = []
        rights = []
        for new_net, routed_net, inverted, *tag in pairs:
            if tag == ["gate"]:
                net, mode, term = routed_net
                right = self.gate_expression(("gate", net, (mode, term))) if self.define("new", new_net) else None
                usable.append(right is not None)
                rights.append(right)
                continue
            usable.append(self.define("new", new_net) and self.define((tag or ["routed"])[0], routed_net))
            rights.append(self.symbol((tag or ["routed"])[0] + ":" + routed_net))
        lines = list(self.lines)
        for (new_net, routed_net, inverted, *tag), ok, right in zip(pairs, usable, rights):
            if not ok:
                continue
            left = self.symbol("new:" + new_net)
            if inverted:
                right = f"(not {right})"
            lines += ["(push 1)", f"(assert (not (= {left} {right})))", "(check-sat)", "(pop 1)"]
        with tempfile.NamedTemporaryFile("w", suffix=".smt2", delete=False) as handle:
            handle.write("\n".join(lines) + "\n")
            path = handle.name
        result = subprocess.run([solver, "-smt2", path], capture_output=True, text=True, timeout=1200)
        answers = iter(result.stdout.split())
        proved = []
        for ok in usable:
            if not ok:
                proved.append(False)
                continue
            answer = next(answers, None)
            if answer not in ("sat", "unsat"):
                fail(f"the solver gave no answer for a cut point: {result.stdout[-200:]} {result.stderr[-200:]}")
            proved.append(answer == "unsat")
        return proved


# ==============================================================================
# Patch
# ==============================================================================

def db_name(name):
    """Database name of a netlist instance: escaped names keep their brackets escaped."""
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_word(text):
    return "{" + text + "}"


def reference_word(reference):
    return "{" + " ".join(tcl_word(part) for part in reference) + "}"


class Patch:
    """New cells of one resolution pass, with the cut points that they rely on."""

    def __init__(self, new, routed, index, rejected, patched_index=None):
        self.new = new
        self.routed = routed
        self.index = index
        self.rejected = rejected
        self.patched_index = patched_index or {}
        self.allow_patched = False
        self.terms = {}
        self.resolved = {}
        self.cells = []
        self.nets = []
        self.cut_points = []
        self.split_nets = set()
        self.gate_index = {}
        self.requests = {}
        self.unpatched = {}
        self.base_copies = {}

    def new_net(self):
        name = f"eco_net_{len(self.nets) + 1}"
        self.nets.append(name)
        return name

    def routed_driver(self, net):
        driver = self.routed.netlist.driver[net]
        if driver[0] == "port":
            return ["port", driver[1]]
        return ["pin", db_name(driver[1]), driver[2]]

    def match(self, net):
        words = self.new.value(net)
        for inverted, key in ((False, signature(words)), (True, signature(~words))):
            for _, _, candidate in self.index.get(key, []):
                if (net, candidate, inverted) not in self.rejected:
                    return (candidate, inverted)
        if self.allow_patched:
            for inverted, key in ((False, signature(words)), (True, signature(~words))):
                gate = self.gate_index.get(key)
                if gate is not None and (net, gate, inverted, "gate") not in self.rejected:
                    return (gate, inverted, "gate")
            for inverted, key in ((False, signature(words)), (True, signature(~words))):
                for _, _, candidate in self.patched_index.get(key, []):
                    if (net, candidate, inverted, "patched") not in self.rejected:
                        return (candidate, inverted, "patched")
        return None

    def copy_driver(self, reference):
        """A copy of the patch cell that drives a reference, with an output of its own."""
        if reference[0] != "new":
            return reference
        for name, master, connections in list(self.cells):
            for pin, target in connections:
                if target == reference and pin in ("Y", "QN"):
                    output = self.new_net()
                    copy = [(other_pin, ["new", output] if other_pin == pin else other)
                            for other_pin, other in connections]
                    self.cells.append((f"{name}_copy{len(self.cells)}", master, copy))
                    return ["new", output]
        return reference

    def invert(self, reference):
        output = self.new_net()
        self.cells.append((f"eco_inv_{len(self.cells) + 1}", "INVx1_ASAP7_75t_R",
                           [("A", reference), ("Y", ["new", output])]))
        return ["new", output]

    def uninvert(self, reference):
        """The complement of a reference: the input of the patch inverter that
        drives it, or a new inverter."""
        for _, master, connections in self.cells:
            pins = dict(connections)
            if master.startswith("INV") and pins.get("Y") == reference:
                return pins["A"]
        return self.invert(reference)

    def any_of(self, references):
        """The or of several references: a NAND of the inputs of their patch
        inverters, or a chain of OR gates."""
        inputs = []
        for reference in references:
            for _, master, connections in self.cells:
                pins = dict(connections)
                if master.startswith("INV") and pins.get("Y") == reference:
                    inputs.append(pins["A"])
                    break
        output = self.new_net()
        if len(inputs) == len(references) and len(inputs) in (2, 3):
            pins = list(zip("ABC", inputs))
            self.cells.append((f"eco_any_{len(self.cells) + 1}", f"NAND{len(inputs)}x1_ASAP7_75t_R", pins + [("Y", ["new", output])]))
            return ["new", output]
        result = references[0]
        for reference in references[1:]:
            output = self.new_net()
            self.cells.append((f"eco_any_{len(self.cells) + 1}", "OR2x2_ASAP7_75t_SL",
                               [("A", result), ("B", reference), ("Y", ["new", output])]))
            result = ["new", output]
        return result

    def gate(self, net, mode, term):
        """A routed net and-ed with the complement of a new term or or-ed with it."""
        key = (net, mode, term)
        if key not in self.terms:
            output = self.new_net()
            master = "OR2x2_ASAP7_75t_SL"
            if isinstance(term, tuple):
                source = self.any_of([self.invert(self.resolve(part[1:])) if part.startswith("!")
                                      else self.resolve(part) for part in term])
            else:
                source = self.resolve(term)
            if mode == "and":
                master = "AND2x2_ASAP7_75t_SL"
                source = self.uninvert(source)
            self.cells.append((f"eco_gate_{len(self.cells) + 1}", master,
                               [("A", self.routed_driver(net)), ("B", source), ("Y", ["new", output])]))
            self.terms[key] = ["new", output]
        return self.terms[key]

    def request_gate(self, net, inverted):
        """One gate of a substituted register and a new register's QN for
        a gated copy, or None."""
        if net not in self.requests:
            return None
        stored, force, complement = self.requests[net]
        positive = complement == inverted
        key = ("request", stored[1], True, "gate")
        if key not in self.terms:
            output = self.new_net()
            self.cells.append((f"eco_request_{len(self.cells) + 1}", "AND2x6_ASAP7_75t_SL",
                               [("A", stored), ("B", self.resolved[force]), ("Y", ["new", output])]))
            self.terms[key] = ["new", output]
        if positive:
            return self.terms[key]
        # The complement is an inverter on the gate, so that the register
        # drives one gate a lane.
        complement_key = ("request", stored[1], False, "gate")
        if complement_key not in self.terms:
            output = self.new_net()
            self.cells.append((f"eco_request_{len(self.cells) + 1}", "INVx8_ASAP7_75t_SL",
                               [("A", self.terms[key]), ("Y", ["new", output])]))
            self.terms[complement_key] = ["new", output]
        return self.terms[complement_key]

    def reference(self, kind, source, inverted):
        """Reference of a substitute signal: a new net, a routed net or a constant."""
        if kind == "new":
            gate = self.request_gate(source, inverted)
            if gate is not None:
                return gate
        if kind == "gate":
            return self.gate(source, *inverted)
        if kind == "const":
            reference = ["const", source]
        elif kind == "routed":
            reference = self.base_copy(source)
        else:
            reference = self.resolve(source)
        return self.invert(reference) if inverted else reference

    def base_copy(self, net):
        """A routed net as the base computes it: the patched cells up to it
        are copied, and the copies read the pins' unpatched nets."""
        if net not in self.split_nets:
            return self.routed_driver(net)
        if net not in self.base_copies:
            netlist = self.routed.netlist
            _, name, _ = netlist.driver[net]
            instance = netlist.instances[name]
            connections = []
            for pin, input_net in sorted(instance.pins.items()):
                if pin in instance.cell.outputs:
                    continue
                connections.append((pin, self.base_copy(self.unpatched.get((name, pin), input_net))))
            for pin, output in netlist.output_pins(instance):
                copy = self.new_net()
                connections.append((pin, ["new", copy]))
                self.base_copies[output] = ["new", copy]
            self.cells.append((db_name(f"eco_split_{name}"), instance.cell.name, connections))
        return self.base_copies[net]

    def resolve(self, net):
        """Reference of a new net's signal in the patched layout."""
        new = self.new
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.resolved:
                stack.pop()
                continue
            key = new.source(current)
            if key is not None:
                stack.pop()
                if key.startswith("const:"):
                    self.resolved[current] = ["const", key[-1]]
                elif key.startswith("in:"):
                    self.resolved[current] = ["port", key[3:]]
                elif key.startswith("reg:"):
                    flop = self.routed.registers.get(key[4:])
                    if flop is None:
                        fail(f"register {key[4:]} is read before it is made")
                    self.resolved[current] = ["pin", db_name(flop.name), "QN"]
                elif key.startswith("mac:"):
                    _, instance, pin = key.split(":", 2)
                    self.resolved[current] = ["pin", db_name(instance), pin]
                else:
                    fail(f"new logic reads the clock {key}")
                continue

            _, name, pin = new.netlist.driver[current]
            instance = new.netlist.instances[name]
            if is_buffer(instance.cell):
                source = instance.pins["A"]
                if source not in self.resolved:
                    stack.append(source)
                    continue
                stack.pop()
                self.resolved[current] = self.resolved[source]
                continue

            match = self.match(current)
            if match is not None:
                stack.pop()
                candidate, inverted = match[:2]
                self.cut_points.append((current, *match))
                if match[2:] == ("gate",):
                    reference = self.terms[candidate]
                else:
                    reference = self.routed_driver(candidate)
                self.resolved[current] = self.invert(reference) if inverted else reference
                continue

            _, inputs = new.inputs(instance, pin)
            missing = [input_net for input_net in inputs.values() if input_net not in self.resolved]
            if missing:
                stack.extend(missing)
                continue
            stack.pop()
            connections = [(input_pin, self.resolved[input_net]) for input_pin, input_net in inputs.items()]
            for output_pin, output_net in new.netlist.output_pins(instance):
                output = self.new_net()
                connections.append((output_pin, ["new", output]))
                self.resolved[output_net] = ["new", output]
            self.cells.append((db_name(f"eco_{name}"), instance.cell.name, connections))
        return self.resolved[net]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="synthesized netlist of the base")
    parser.add_argument("--new", required=True, help="synthesized netlist of the ECO revision")
    parser.add_argument("--routed", required=True, help="netlist of the routed base")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--patch", required=True, help="patch for the layout script")
    parser.add_argument("--report", required=True)
    parser.add_argument("--substitute", action="append",
                        help="register whose loads may take a gated copy of it instead of the counterparts")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.lib)
    base_netlist = Netlist(arguments.base, cells)
    new_netlist = Netlist(arguments.new, cells)
    routed_netlist = Netlist(arguments.routed, cells)
    base = Model(base_netlist)
    new = Model(new_netlist)
    routed = Model(routed_netlist)

    # ==========================================================================
    # Changed and new registers
    # ==========================================================================

    base_points = base.endpoints()
    new_points = new.endpoints()
    routed_points = routed.endpoints()

    for key in base_points:
        if key not in routed_points:
            fail(f"{key} of the base netlist is missing from the routed one")
        if signature(base.value(base_points[key])) != signature(routed.value(routed_points[key])):
            fail(f"the routed netlist differs from the base netlist at {key}")

    removed = sorted(set(base_points) - set(new_points))
    if removed:
        fail("the ECO removes endpoints, which the patch does not handle: " + " ".join(removed[:10]))
    added = sorted(set(new_points) - set(base_points))
    ACTIVE_KEYS.update("reg:" + key[4:] for key in added)
    new.values.clear()
    for key in added:
        if not key.startswith("reg:"):
            fail(f"the ECO adds {key}; only new registers are handled")
    goal = {key: signature(new.value(net)) for key, net in new_points.items()}
    changed = sorted(key for key in base_points if signature(base.value(base_points[key])) != goal[key])

    # Clocks of every common register must stay, and new ones name their gate.
    new_clock = {}
    for key, instance in new.registers.items():
        source = new.clock_source(instance.pins["CLK"])
        if key in base.registers:
            if source != base.clock_source(base.registers[key].pins["CLK"]):
                fail(f"register {key} changes its clock to {source}")
        else:
            new_clock[key] = source
            if source.startswith(("!", "logic:", "none", "deep")):
                fail(f"new register {key} has an unsupported clock {source}")

    # ==========================================================================
    # Signals of the routed netlist
    # ==========================================================================

    # Nets driven by logic, flops, macros or ports, by value; unbuffered nets
    # and small fan-outs come first.
    def index_nets(excluded):
        table = {}
        for net, driver in routed_netlist.driver.items():
            if net in excluded:
                continue
            rank = 0
            if driver[0] == "pin":
                instance = routed_netlist.instances[driver[1]]
                if instance.cell.kind == "gate":
                    continue
                rank = 1 if is_buffer(instance.cell) else 0
            words = routed.value(net)
            if not words.any() or not (~words).any():
                continue
            fanout = len(routed_netlist.loads.get(net, []))
            table.setdefault(signature(words), []).append((rank, fanout, net))
        for candidates in table.values():
            candidates.sort()
        return table

    index = index_nets(set())

    # ==========================================================================
    # Counterparts
    # ==========================================================================

    # A changed net of the new netlist that equals a routed net while the new
    # registers hold their reset value 0 is taken as the new version of that
    # net. Every load pin of every counterpart takes its new net at once, and
    # the pins that spoil an endpoint which the ECO leaves alone, or that the
    # others make needless, are then given back.
    reset = Model(new_netlist, zero={"reg:" + key[4:] for key in added})

    changed_nets = set()
    stack = [new_points[key] for key in changed]
    while stack:
        net = stack.pop()
        if net in changed_nets or new.source(net) is not None:
            continue
        if signature(new.value(net)) in index:
            continue
        changed_nets.add(net)
        _, name, pin = new_netlist.driver[net]
        stack.extend(new.inputs(new_netlist.instances[name], pin)[1].values())

    new_level = {}
    for net in changed_nets:
        stack = [net]
        while stack:
            current = stack[-1]
            if current in new_level:
                stack.pop()
                continue
            if current not in changed_nets:
                new_level[current] = 0
                stack.pop()
                continue
            _, name, pin = new_netlist.driver[current]
            inputs = list(new.inputs(new_netlist.instances[name], pin)[1].values())
            missing = [input_net for input_net in inputs if input_net not in new_level]
            if missing:
                stack.extend(missing)
                continue
            stack.pop()
            new_level[current] = 1 + max([new_level[input_net] for input_net in inputs] or [0])

    region = routed.backward([routed_points[key] for key in changed])

    def endpoint_pin(key):
        kind, rest = key.split(":", 1)
        if kind == "reg":
            return (routed.registers[rest].name, "D")
        if kind == "ena":
            return (rest, "ENA")
        if kind == "mac":
            return tuple(rest.split(":", 1))
        return ("port", rest)

    pin_endpoint = {endpoint_pin(key): key for key in routed_points}

    def cone(instances):
        """Logic cells from the given ones on, in topological order."""
        starts = [instance for instance in instances if instance.cell.kind == "logic"]
        outputs = [out for instance in starts for _, out in routed_netlist.output_pins(instance)]
        order = routed.forward(outputs, 10**7)
        seen = {instance.name for instance in order}
        return [instance for instance in starts if instance.name not in seen] + order


    # Scan inputs stay on their routed nets, so that the chains keep their order.
    def functional_loads(net):
        loads = []
        for load in routed_netlist.loads.get(net, []):
            if load[0] == "port":
                if not load[1].startswith("scan_out"):
                    loads.append(load)
                continue
            instance = routed_netlist.instances[load[0]]
            if instance.cell.kind == "flop" and load[1] in ("SI", "SE", "CLK"):
                continue
            if instance.cell.kind == "logic" or load in pin_endpoint:
                loads.append(load)
        return loads

    overrides = {}
    origin = {}
    if not arguments.substitute:
        for net in sorted(changed_nets, key=lambda name: (new_level[name], name)):
            _, name, _ = new_netlist.driver[net]
            if is_buffer(new_netlist.instances[name].cell):
                continue
            for _, _, candidate in index.get(signature(reset.value(net)), []):
                if candidate not in region:
                    continue
                for load in functional_loads(candidate):
                    if load not in overrides:
                        overrides[load] = ("new", net, False)
                        origin[load] = candidate

        # A routed net without a counterpart is matched where its loads see it:
        # a changed net whose reset value agrees with it in the states where
        # flipping it changes an endpoint, and whose new value does not.
        candidates = [net for net in changed_nets
                      if not is_buffer(new_netlist.instances[new_netlist.driver[net][1]].cell)]
        candidates.sort(key=lambda name: (new_level[name], name))
        reset_matrix = np.array([reset.value(net) for net in candidates], dtype=np.uint64)
        new_matrix = np.array([new.value(net) for net in candidates], dtype=np.uint64)
        endpoint_nets = set(routed_points.values())
        covered = {origin[load] for load in overrides}

        def flip_seen(loads, value):
            """States in which the given pins, flipped together, change an endpoint."""
            flipped = {}
            starts = []
            for load in loads:
                if load in pin_endpoint:
                    continue
                starts.append(routed_netlist.instances[load[0]])
            seen = np.zeros(WORDS, dtype=np.uint64)
            for load in loads:
                if load in pin_endpoint:
                    seen = np.full(WORDS, np.uint64(0xFFFFFFFFFFFFFFFF), dtype=np.uint64)
            order = cone(starts)
            if len(order) > 2000:
                return None
            flipped_pins = set(loads)
            for instance in order:
                for pin, output in routed_netlist.output_pins(instance):
                    expr, inputs = routed.inputs(instance, pin)
                    values = {}
                    for pin_name, input_net in inputs.items():
                        if (instance.name, pin_name) in flipped_pins:
                            values[pin_name] = ~value
                        elif input_net in flipped:
                            values[pin_name] = flipped[input_net]
                        else:
                            values[pin_name] = routed.value(input_net)
                    flipped[output] = expr.evaluate(values)
            for output, words in flipped.items():
                if output in endpoint_nets:
                    seen |= words ^ routed.value(output)
            return seen

        for net in sorted(region):
            if net in covered or net not in routed_netlist.driver or routed.source(net) is not None \
                    and not routed.source(net).startswith("reg:"):
                continue
            value = routed.value(net)
            loads = functional_loads(net)
            if not loads or loads[0] in overrides or loads[0][0] == "port":
                continue
            seen = flip_seen(loads, value)
            if seen is None or not seen.any():
                continue
            agree = ~((reset_matrix ^ value) & seen).any(axis=1) & ((new_matrix ^ value) & seen).any(axis=1)
            rows = np.nonzero(agree)[0]
            if len(rows) == 0:
                continue
            for load in loads:
                overrides[load] = ("new", candidates[rows[0]], False)
                origin[load] = net

    # ==========================================================================
    # Substituted registers
    # ==========================================================================

    # A register named by --substitute is read by the new revision both as it
    # is and through a gated copy (a new signal that implies it). Every load
    # in its buffer and inverter tree starts on the new signal, and the pins
    # are then settled one at a time by simulation.
    family = {}
    tree_cells = {}
    signals = {}

    def popcount(words):
        return int(np.unpackbits(words.view(np.uint8)).sum())

    def signal_reference(register, inverted):
        nets = signals[register]
        if inverted in nets:
            return ("new", nets[inverted], False)
        return ("new", nets[not inverted], True)

    def walk_tree(register, net, inverted):
        for load in routed_netlist.loads.get(net, []):
            if load[0] == "port":
                continue
            instance = routed_netlist.instances[load[0]]
            if instance.cell.kind == "flop" and load[1] in ("SI", "SE", "CLK"):
                continue
            inverter = re.match(r"(INV|CKINV)", instance.cell.name) is not None
            if instance.cell.kind == "logic" and (is_buffer(instance.cell) or inverter) and load[1] == "A":
                tree_cells[instance.name] = (register, inverted)
                walk_tree(register, instance.pins["Y"], inverted ^ inverter)
            elif instance.cell.kind == "logic" or load in pin_endpoint:
                family[load] = (register, inverted)

    for register in arguments.substitute or []:
        flop = routed.registers.get(register)
        if flop is None or register not in new.registers:
            fail(f"register {register} to substitute is not in both netlists")
        stored = ~routed.value(flop.pins["QN"])
        # The copy may read only the register itself and the new registers,
        # so that a wider term of the window's own logic is never taken.
        allowed = {"reg:" + register} | {"reg:" + key[4:] for key in added}
        options = []
        for net in sorted(changed_nets):
            words = new.value(net)
            for value in (words, ~words):
                if not value.any() or (value & ~stored).any() or signature(value) == signature(stored):
                    continue
                options.append((-popcount(value), net, value))
        best = None
        for count, net, value in sorted(options, key=lambda option: (option[0], option[1])):
            leaves = {new.source(leaf) for leaf in new.backward([net]) if new.source(leaf)}
            if {leaf for leaf in leaves if not leaf.startswith("const:")} <= allowed:
                best = (-count, value)
                break
        if best is None:
            fail(f"no new signal gates the register {register}")
        wanted = signature(best[1])
        nets = {}
        for net in sorted(changed_nets):
            words = new.value(net)
            for inverted, value in ((False, words), (True, ~words)):
                if signature(value) != wanted:
                    continue
                cell = new_netlist.instances[new_netlist.driver[net][1]].cell
                rank = (is_buffer(cell), len(new.backward([net])), net)
                if inverted not in nets or rank < nets[inverted][0]:
                    nets[inverted] = (rank, net)
        signals[register] = {inverted: net for inverted, (_, net) in nets.items()}
        walk_tree(register, flop.pins["QN"], True)

    # A copy that is the register and-ed with a new register's QN is made as
    # one gate on the register's strongest inverter and that QN.
    requests = {}
    for register, nets in signals.items():
        flop = routed.registers[register]
        stored = ~routed.value(flop.pins["QN"])
        inverters = []
        for load in routed_netlist.loads.get(flop.pins["QN"], []):
            if load[0] == "port" or load[1] != "A":
                continue
            drive = re.match(r"INVx(\d+)", routed_netlist.instances[load[0]].cell.name)
            if drive:
                inverters.append((-int(drive.group(1)), load[0]))
        if not inverters:
            continue
        inverter = routed_netlist.instances[sorted(inverters)[0][1]]
        for key in added:
            force = new.registers[key[4:]].pins["QN"]
            for complement, net in nets.items():
                value = ~new.value(net) if complement else new.value(net)
                if signature(value) == signature(stored & new.value(force)):
                    requests[net] = (inverter.pins["Y"], force, complement)
        print(f"request gate for {register}: {'yes' if any(net in requests for net in nets.values()) else 'no'}",
              flush=True)

    for load, (register, inverted) in family.items():
        overrides[load] = signal_reference(register, inverted)
        origin[load] = routed_netlist.instances[load[0]].pins[load[1]]

    def source_value(reference):
        kind, source, inverted = reference
        if kind == "gate":
            mode, term = inverted
            if isinstance(term, tuple):
                words = constant_words(0)
                for part in term:
                    words = words | (~new.value(part[1:]) if part.startswith("!") else new.value(part))
                term = words
            else:
                term = new.value(term)
            return net_value(source) & ~term if mode == "and" else net_value(source) | term
        if kind == "const":
            value = constant_words(int(source))
        else:
            value = (new if kind == "new" else routed).value(source)
        return ~value if inverted else value

    patched = {}

    def net_value(net):
        return patched[net] if net in patched else routed.value(net)

    def pin_value(load):
        if load in overrides:
            return source_value(overrides[load])
        if load[0] == "port":
            return net_value(load[1])
        return net_value(routed_netlist.instances[load[0]].pins.get(load[1], "1'b0"))

    def endpoint_right(key):
        return signature(pin_value(endpoint_pin(key))) == goal[key]

    def resimulate(instances):
        """Recomputes the cone of the given cells; returns the endpoints that it reaches."""
        order = cone(instances)
        reached = set()
        for instance in order:
            for pin, output in routed_netlist.output_pins(instance):
                expr, inputs = routed.inputs(instance, pin)
                patched[output] = expr.evaluate({pin_name: pin_value((instance.name, pin_name))
                                                 for pin_name in inputs})
                for load in routed_netlist.loads.get(output, []):
                    if load in pin_endpoint:
                        reached.add(pin_endpoint[load])
        for instance in instances:
            for pin in instance.pins:
                if (instance.name, pin) in pin_endpoint:
                    reached.add(pin_endpoint[(instance.name, pin)])
        return reached

    def instances_of(loads):
        return [routed_netlist.instances[load[0]] for load in loads if load[0] != "port"]

    def port_endpoints(loads):
        return {pin_endpoint[load] for load in loads if load[0] == "port" and load in pin_endpoint}

    reached = resimulate(instances_of(overrides)) | port_endpoints(overrides)

    # Each pin of a substituted register's tree takes the register or its new
    # signal, whichever leaves fewer wrong bits at the endpoints that it reaches.
    if family:
        def wrong_bits(key):
            return popcount(np.frombuffer(goal[key], dtype=np.uint64) ^ pin_value(endpoint_pin(key)))

        score = {key: wrong_bits(key) for key in reached}
        for sweep in range(4):
            toggled = 0
            for load in sorted(family):
                saved = dict(patched)
                if load in overrides:
                    kept = overrides.pop(load)
                else:
                    kept = None
                    overrides[load] = signal_reference(*family[load])
                touched = resimulate(instances_of([load])) | port_endpoints([load])
                trial = {key: wrong_bits(key) for key in touched}
                if sum(trial.values()) < sum(score.get(key, 0) for key in touched):
                    score.update(trial)
                    reached |= touched
                    toggled += 1
                    continue
                if kept is None:
                    del overrides[load]
                else:
                    overrides[load] = kept
                patched.clear()
                patched.update(saved)
            print(f"substitution sweep {sweep + 1}: {toggled} pins changed, "
                  f"{sum(1 for value in score.values() if value)} endpoints wrong", flush=True)
            if not toggled:
                break
        for load in family:
            if load not in overrides:
                origin.pop(load, None)

    # Pins that spoil an untouched endpoint go back, until none is spoiled.
    while True:
        spoiled = {key for key in reached if key not in changed and not endpoint_right(key)}
        if not spoiled:
            break
        culprits = []
        for load in overrides:
            if load[0] == "port":
                hit = pin_endpoint.get(load) in spoiled
            else:
                instance = routed_netlist.instances[load[0]]
                hit = (load in pin_endpoint and pin_endpoint[load] in spoiled) or any(
                    pin_endpoint.get(reader) in spoiled
                    for other in cone([instance])
                    for _, out in routed_netlist.output_pins(other)
                    for reader in routed_netlist.loads.get(out, []))
            if hit:
                culprits.append(load)
        if not culprits:
            fail("endpoints are spoiled by no override")
        for load in culprits:
            del overrides[load]
        reached |= resimulate(instances_of(culprits))

    wrong = {key for key in changed if not endpoint_right(key)}

    def try_release(loads):
        """Gives the pins back if no endpoint turns wrong; True when done."""
        kept = {load: overrides.pop(load) for load in loads}
        saved = dict(patched)
        touched = resimulate(instances_of(loads)) | port_endpoints(loads)
        if any(key not in wrong and not endpoint_right(key) for key in touched):
            overrides.update(kept)
            patched.clear()
            patched.update(saved)
            return False
        wrong.difference_update({key for key in touched if key in wrong and endpoint_right(key)})
        return True

    # Needless pins go back from the registers towards the changes, a whole
    # counterpart at a time and then pin by pin.
    groups = {}
    for load, (_, net, _) in overrides.items():
        groups.setdefault((origin[load], net), []).append(load)
    for (candidate, net), loads in sorted(groups.items(), key=lambda item: (-new_level.get(item[0][1], 0), item[0])):
        if try_release(loads):
            continue
        for load in loads:
            try_release([load])

    # A buffer or inverter of such a tree whose every load takes the new
    # signal takes it at its input instead, so that the tree stays whole.
    merged = True
    while family and merged:
        merged = False
        for name, (register, inverted) in sorted(tree_cells.items()):
            instance = routed_netlist.instances[name]
            loads = routed_netlist.loads.get(instance.pins["Y"], [])
            if not loads or (name, "A") in overrides or any(load not in overrides for load in loads):
                continue
            for load in loads:
                del overrides[load]
                origin.pop(load, None)
            overrides[(name, "A")] = signal_reference(register, inverted)
            origin[(name, "A")] = instance.pins["A"]
            merged = True

    # ==========================================================================
    # Endpoints left
    # ==========================================================================

    # An endpoint still wrong whose new value is its routed value or-ed with
    # a term of the new registers alone, or and-ed with the complement of
    # one, takes one gate on its routed net and keeps the rest of its cone.
    added_leaves = {"reg:" + key[4:] for key in added}
    terms = []
    seen = set()
    frontier = [new.registers[key[4:]].pins["QN"] for key in added]
    for depth in range(3):
        following = []
        for net in frontier:
            if net in seen:
                continue
            seen.add(net)
            leaves = {new.source(leaf) for leaf in new.backward([net]) if new.source(leaf)}
            if not {leaf for leaf in leaves if not leaf.startswith("const:")} <= added_leaves:
                continue
            terms.append(net)
            for reader in new.logic_readers(net):
                following += [out for _, out in new_netlist.output_pins(reader)]
        frontier = following

    # Random states rarely leave every other input of such a gate idle, so
    # each choice, single terms and then pairs, is proved before it is taken.
    gated = []
    term_prover = Prover({"new": new, "routed": routed, "patched": routed}, overrides)
    choices = list(terms) + [(first, second) for one, two in itertools.combinations(terms, 2)
                             for first in (one, "!" + one) for second in (two, "!" + two)]
    for key in sorted(wrong):
        load = endpoint_pin(key)
        if load[0] == "port" or load in overrides:
            continue
        net = routed_points[key]
        for term in choices:
            if isinstance(term, tuple):
                value = source_value(("gate", "1'b0", ("or", term)))
            else:
                value = new.value(term)
            choice = None
            if signature(net_value(net) | value) == goal[key]:
                choice = "or"
            elif signature(net_value(net) & ~value) == goal[key]:
                choice = "and"
            if choice and term_prover.prove_endpoints([(new_points[key], ("gate", net, (choice, term)))])[0]:
                overrides[load] = ("gate", net, (choice, term))
                origin[load] = net
                gated.append(key)
                break
    wrong.difference_update(gated)

    # Each endpoint still wrong takes its new net, at the highest net of its
    # buffer tree that serves only endpoints of the same new value, so that
    # hold buffers stay in place.
    load_goal = {endpoint_pin(key): goal[key] for key in wrong}

    def buffer_sinks(net):
        sinks = []
        for load in routed_netlist.loads.get(net, []):
            if load[0] != "port" and is_buffer(routed_netlist.instances[load[0]].cell):
                output = routed_netlist.instances[load[0]].pins.get("Y")
                sinks.extend(buffer_sinks(output) if output else [None])
            else:
                sinks.append(load)
        return sinks

    alone = []
    for key in sorted(wrong):
        load = endpoint_pin(key)
        net = routed_points[key]
        top = None
        current = net
        while True:
            sinks = buffer_sinks(current)
            if not sinks or any(sink is None or load_goal.get(sink) != goal[key] for sink in sinks):
                break
            top = current
            driver = routed_netlist.driver.get(current)
            if driver is None or driver[0] != "pin" or not is_buffer(routed_netlist.instances[driver[1]].cell):
                break
            current = routed_netlist.instances[driver[1]].pins["A"]
        for pin in ([load] if top is None else routed_netlist.loads[top]):
            if pin not in overrides:
                overrides[pin] = ("new", new_points[key], False)
                origin[pin] = net if top is None else top
        alone.append(key)
    resimulate(instances_of(overrides))

    # ==========================================================================
    # Split of shared cells
    # ==========================================================================

    # A cell that a gated copy reaches and that feeds both endpoints needing
    # the copy and endpoints right without it keeps the copy. The second
    # group reads a copy of the base cells up to it, so that the new
    # registers never reach their own data through the request trees.
    split_nets = set()
    split_cells = set()
    substituted = [load for load in overrides if load in family and load[0] != "port"]
    others = [load for load in overrides if load not in family]
    shared_cone = cone(instances_of(substituted))
    shared_names = {instance.name for instance in shared_cone}
    if substituted and not any(load[0] in shared_names for load in others):
        right_gated = {key for key in reached if endpoint_right(key)}
        kept = {load: overrides.pop(load) for load in substituted}
        patched.clear()
        resimulate(instances_of(list(overrides) + substituted))
        ungated_right = {key for key in reached if endpoint_right(key)}
        # An endpoint that is right without the copy once and-ed with the
        # complement of a new register term, or or-ed with one, takes that
        # gate at its pin instead.
        endpoint_gates = {}
        for key in sorted(reached - ungated_right):
            load = endpoint_pin(key)
            if load[0] == "port" or load in overrides:
                continue
            value = pin_value(load)
            for term in terms:
                words = new.value(term)
                if signature(value & ~words) == goal[key]:
                    endpoint_gates[key] = ("and", term)
                    break
                if signature(value | words) == goal[key]:
                    endpoint_gates[key] = ("or", term)
                    break
        ungated_right |= set(endpoint_gates)
        # Only the new registers' own unit is split off, since its registers
        # are the ones that the new state reaches again through the trees.
        units = {key[4:].rsplit(".", 1)[0] for key in added if "." in key}
        ungated_right = {key for key in ungated_right
                         if key.startswith("reg:") and key[4:].rsplit(".", 1)[0] in units}
        overrides.update(kept)
        patched.clear()
        resimulate(instances_of(overrides))
        reach_of = {}
        for instance in reversed(shared_cone):
            needing, free = set(), set()
            for _, out in routed_netlist.output_pins(instance):
                for reader in routed_netlist.loads.get(out, []):
                    if reader in overrides:
                        continue
                    if reader in pin_endpoint:
                        key = pin_endpoint[reader]
                        (free if key in ungated_right and key in right_gated else needing).add(key)
                    elif reader[0] in reach_of:
                        needing |= reach_of[reader[0]][0]
                        free |= reach_of[reader[0]][1]
            reach_of[instance.name] = (needing, free)
        split = {}
        for instance in shared_cone:
            needing, free = reach_of[instance.name]
            if not (needing and free):
                continue
            split_cells.add(instance.name)
            for _, out in routed_netlist.output_pins(instance):
                for reader in routed_netlist.loads.get(out, []):
                    if reader in overrides or reader[0] == "port":
                        continue
                    if reader in pin_endpoint:
                        if pin_endpoint[reader] in free:
                            split[reader] = out
                    elif reader[0] in reach_of and not reach_of[reader[0]][0] and reach_of[reader[0]][1]:
                        split[reader] = out
        free_keys = set()
        for instance in shared_cone:
            free_keys |= reach_of[instance.name][1]
        released = [load for load in substituted
                    if not reach_of[load[0]][0] and reach_of[load[0]][1] and load not in pin_endpoint]
        if split or released:
            saved = dict(overrides)
            saved_origin = dict(origin)
            for load in released:
                del overrides[load]
                origin.pop(load, None)
            for load, net in split.items():
                overrides[load] = ("routed", net, False)
                origin[load] = net
            for key, (choice, term) in endpoint_gates.items():
                if key in free_keys:
                    overrides[endpoint_pin(key)] = ("gate", routed_points[key], (choice, term))
                    origin[endpoint_pin(key)] = routed_points[key]
                    gated.append(key)
            patched.clear()
            touched = resimulate(instances_of(list(overrides) + released)) | port_endpoints(overrides)
            if any(not endpoint_right(key) for key in touched | reached):
                print("split left endpoints wrong, so it is undone", flush=True)
                overrides.clear()
                overrides.update(saved)
                origin.clear()
                origin.update(saved_origin)
                patched.clear()
                resimulate(instances_of(overrides))
                split, released = {}, []
            else:
                reached |= touched
                for instance in shared_cone:
                    if instance.name in split_cells:
                        split_nets.update(out for _, out in routed_netlist.output_pins(instance))
        print(f"split: {len(split_cells)} shared cells, {len(split)} pins to base copies, "
              f"{sum(1 for key in endpoint_gates if key in free_keys)} endpoints gated, "
              f"{len(released)} pins back on their register", flush=True)
        unpatched = {load: routed_netlist.instances[load[0]].pins[load[1]] for load in overrides if load[0] != "port"}
    else:
        unpatched = {}

    # ==========================================================================
    # Proof
    # ==========================================================================

    # Every endpoint that an override reaches is proved in the patched netlist.
    prover = Prover({"new": new, "routed": routed, "patched": routed}, overrides)
    reach = set(port_endpoints(overrides))
    for instance in cone(instances_of(overrides)):
        for _, out in routed_netlist.output_pins(instance):
            reach.update(pin_endpoint[load] for load in routed_netlist.loads.get(out, []) if load in pin_endpoint)
    reach.update(pin_endpoint[load] for load in overrides if load in pin_endpoint)
    reach = sorted(reach)

    def patched_reference(key):
        load = endpoint_pin(key)
        if load in overrides:
            return overrides[load]
        return ("patched", routed_points[key], False)

    # An endpoint that the proof refutes, where the random states missed a
    # case, takes its new net alone.
    refuted = []
    proved = prover.prove_endpoints([(new_points[key], patched_reference(key)) for key in reach])
    for key, ok in zip(reach, proved):
        if not ok:
            overrides[endpoint_pin(key)] = ("new", new_points[key], False)
            origin[endpoint_pin(key)] = routed_points[key]
            refuted.append(key)
            alone.append(key)
    if refuted:
        proved = prover.prove_endpoints([(new_points[key], patched_reference(key)) for key in refuted])
        if not all(proved):
            fail("an endpoint that takes its new net alone is not proved")
    missing = [key for key in changed if key not in reach]
    if missing:
        fail(f"{len(missing)} changed endpoints are not reached by the patch, first {missing[0]}")

    # ==========================================================================
    # Cones, with every cut point proved
    # ==========================================================================

    # Nets downstream of an override take other values, so no cut point may
    # use them.
    disturbed = set()
    for instance in cone(instances_of(overrides)):
        disturbed.update(out for _, out in routed_netlist.output_pins(instance))
    index = index_nets(disturbed)

    # A disturbed net may still serve a new register's data, by its value in
    # the patched netlist, since the registers' cones are made after the
    # moves and no move reads them.
    patched.clear()
    resimulate(instances_of(overrides))
    patched_index = {}
    for net in disturbed:
        driver = routed_netlist.driver.get(net)
        if net not in patched or driver is None or driver[0] != "pin":
            continue
        words = patched[net]
        if not words.any() or not (~words).any():
            continue
        rank = 1 if is_buffer(routed_netlist.instances[driver[1]].cell) else 0
        patched_index.setdefault(signature(words), []).append(
            (rank, len(routed_netlist.loads.get(net, [])), net))
    for candidates in patched_index.values():
        candidates.sort()

    # Pins that read one new signal are grouped by their routed net. Groups
    # share one driver up to a fan-out like the base's, and a further group
    # gets a copy of the driving cell, as the routed clones did.
    by_source = {}
    for load, reference in overrides.items():
        by_source.setdefault(reference, {}).setdefault(origin[load], []).append(load)

    cut_prover = Prover({"new": new, "routed": routed, "patched": routed}, overrides)
    rejected = set()
    for attempt in range(6):
        patch = Patch(new, routed, index, rejected, patched_index)
        patch.split_nets = split_nets
        for net, (stored, force, complement) in requests.items():
            patch.requests[net] = (patch.routed_driver(stored), force, complement)
        patch.unpatched = unpatched
        for key in added:
            instance = new.registers[key[4:]]
            patch.resolved[instance.pins["QN"]] = ["new", patch.new_net()]
        moves = []
        for reference, by_origin in sorted(by_source.items()):
            target = patch.reference(*reference)
            fanout = 0
            for net, loads in sorted(by_origin.items()):
                if fanout and fanout + len(loads) > MAX_SHARED_FANOUT:
                    target = patch.copy_driver(target)
                    fanout = 0
                fanout += len(loads)
                moves.append((net, loads, target))
        # The new registers may read a gate made for an endpoint.
        for gate_key in patch.terms:
            if len(gate_key) == 3:
                net, mode, term = gate_key
                patch.gate_index.setdefault(signature(source_value(("gate", net, (mode, term)))), gate_key)
        patch.allow_patched = True
        registers_out = []
        for key in added:
            instance = new.registers[key[4:]]
            data = patch.resolve(instance.pins["D"])
            registers_out.append((db_name(instance.name), instance.cell.name, data,
                                  patch.resolved[instance.pins["QN"]], db_name(new_clock[key[4:]])))
        answers = cut_prover.prove(patch.cut_points)
        failed = [point for point, ok in zip(patch.cut_points, answers) if not ok]
        if not failed:
            break
        rejected.update(failed)
    else:
        fail("cut points are still unproved after six passes")

    # ==========================================================================
    # Patch file
    # ==========================================================================

    # Cells left without a reader, such as an inverter that a gate made
    # needless, are dropped with their nets.
    while True:
        used = {tuple(reference) for _, _, data, output, _ in registers_out for reference in (data,)}
        used |= {tuple(target) for _, _, target in moves}
        for _, _, connections in patch.cells:
            used |= {tuple(reference) for pin, reference in connections if pin not in ("Y", "QN", "CON", "SN")}
        dead = [cell for cell in patch.cells
                if all(tuple(reference) not in used for pin, reference in cell[2] if pin in ("Y", "QN", "CON", "SN"))]
        if not dead:
            break
        for cell in dead:
            patch.cells.remove(cell)
    used |= {tuple(output) for _, _, _, output, _ in registers_out}
    for _, _, connections in patch.cells:
        used |= {tuple(reference) for _, reference in connections}
    patch.nets = [net for net in patch.nets if ("new", net) in used]

    with open(arguments.patch, "w") as handle:
        handle.write("# Patch of the routed netlist, from the two synthesized netlists.\n")
        for net in patch.nets:
            handle.write(f"net {tcl_word(net)}\n")
        for name, master, data, output, clock in registers_out:
            handle.write(f"register {tcl_word(name)} {tcl_word(master)} {reference_word(data)} "
                         f"{reference_word(output)} {tcl_word(clock)}\n")
        for name, master, connections in patch.cells:
            words = " ".join(f"{tcl_word(pin)} {reference_word(reference)}" for pin, reference in connections)
            handle.write(f"cell {tcl_word(name)} {tcl_word(master)} {{{words}}}\n")
        for net, loads, target in moves:
            words = " ".join(reference_word([db_name(instance) if instance != "port" else "port", pin])
                             for instance, pin in loads)
            handle.write(f"move {tcl_word(net)} {reference_word(patch.routed_driver(net))} "
                         f"{{{words}}} {reference_word(target)}\n")

    # ==========================================================================
    # Report
    # ==========================================================================

    report = [f"{'item':<32} {'count':>8}"]
    for item, count in (("endpoints_compared", len(base_points)), ("endpoints_changed", len(changed)),
                        ("registers_added", len(added)), ("pins_moved", len(overrides)),
                        ("nets_losing_pins", len(moves)), ("endpoints_gated", len(gated)), ("endpoints_alone", len(alone)),
                        ("endpoints_proved", len(reach)), ("endpoints_refuted", len(refuted)),
                        ("patch_cells", len(patch.cells)), ("cells_split", len(patch.base_copies)),
                        ("patch_nets", len(patch.nets)), ("cut_points", len(patch.cut_points)),
                        ("cut_points_patched", sum(1 for point in patch.cut_points if len(point) > 3)),
                        ("cut_points_refuted", len(rejected))):
        report.append(f"{item:<32} {count:>8}")
    report.append("")
    report.append("Changed endpoints, by register or pin name")
    report += [f"  {key}" for key in changed]
    report.append("New registers and their clock")
    report += [f"  {key[4:]}  {new_clock[key[4:]]}" for key in added]
    report.append("Substituted registers and their new signals")
    for register, nets in sorted(signals.items()):
        report.append(f"  {register}  " + " ".join(f"{net}{' inverted' if inverted else ''}"
                                                  for inverted, net in sorted(nets.items())))
    report.append("Moved pins: routed net, pins, new signal")
    for reference, by_origin in sorted(by_source.items()):
        for net, loads in sorted(by_origin.items()):
            if reference[0] == "gate":
                report.append(f"  {net}  {len(loads)}  {reference[2][0]} {reference[2][1]}")
                continue
            report.append(f"  {net}  {len(loads)}  {reference[1]}{' inverted' if reference[2] else ''}")
    report.append("Endpoints that take their new net alone")
    report += [f"  {key}" for key in alone]
    report.append("Patch cells")
    report += [f"  {master:<24} {name}" for name, master, _ in patch.cells]
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(report) + "\n")


if __name__ == "__main__":
    main()
