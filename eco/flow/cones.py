#!/usr/bin/env python3
"""Cone comparison for the parity ECO: frozen and patched netlists against the frozen database."""

import argparse
import collections
import gzip
import hashlib
import random
import re
import subprocess
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
BUFFER = re.compile(r"^(BUF|HB\d)")
TIE = re.compile(r"^TIE(HI|LO)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SYMMETRIC = re.compile(r"^(N?AND\d|N?OR\d|XN?OR\d|MAJI?|FA|HA)$")
SUM_OF_PRODUCTS = re.compile(r"^(AOI?|OAI?)\d+$")
SCAN_PINS = {"SE", "SI"}

# Random simulation: 4096 patterns at each of three input biases (one half, seven eighths, one eighth)
PATTERNS = 4096
WIDTH = 3 * PATTERNS
ALL = (1 << WIDTH) - 1
# A net that is 1 (or 0) in fewer patterns than this is matched by structure only, because its
# rare cases may never have been drawn.
RARE = 32


def plain(name):
    return name.replace("\\", "")


def base_name(name):
    """Register name without the synthesis cell suffix, which follows the register's enable and reset."""
    return re.sub(r"\$_\w+_$", "", name)


def cell_class(master):
    stem = re.sub(r"_ASAP7_75t_\w+$", "", master)
    match = re.match(r"^(.*?)(x\d+(p\d+)?f?(DC)?|xp\d+)$", stem)
    return match.group(1) if match else stem


def digest(*parts):
    return hashlib.blake2b(repr(parts).encode(), digest_size=12).hexdigest()


def stimulus(*parts):
    draw = random.Random(digest(*parts))
    words = [draw.getrandbits(PATTERNS) for _ in range(7)]
    half = words[0]
    high = words[1] | words[2] | words[3]
    low = words[4] & words[5] & words[6]
    return half | (high << PATTERNS) | (low << 2 * PATTERNS)


def rich(value):
    ones = bin(value).count("1")
    return RARE <= ones <= WIDTH - RARE


def prefix(expression):
    """Liberty function (!, *, + and brackets) in SMT-LIB prefix form, pins as {PIN}"""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+()]", expression)
    position = 0

    def factor():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "!":
            return f"(not {factor()})"
        if token == "(":
            inner = alternatives()
            position += 1
            return inner
        if token in ("0", "1"):
            return "true" if token == "1" else "false"
        return "{" + token + "}"

    def product():
        nonlocal position
        terms = [factor()]
        while position < len(tokens) and tokens[position] == "*":
            position += 1
            terms.append(factor())
        return terms[0] if len(terms) == 1 else f"(and {' '.join(terms)})"

    def alternatives():
        nonlocal position
        terms = [product()]
        while position < len(tokens) and tokens[position] == "+":
            position += 1
            terms.append(product())
        return terms[0] if len(terms) == 1 else f"(or {' '.join(terms)})"

    return alternatives()


def read_functions(paths):
    """Output functions of the standard cells, as Python functions of their input pins"""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            cell = pin = None
            for line in file:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell:
                    expression = match.group(1)
                    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
                    body = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                    function = eval(f"lambda {', '.join(names)}: ALL & ({body})")
                    function.smt = prefix(expression)
                    functions[(cell, pin)] = (names, function)
    return functions


class Netlist:
    def __init__(self, directions, functions):
        self.directions = directions
        self.functions = functions
        self.masters = {}
        self.pins = collections.defaultdict(dict)
        self.ports = {}
        self.odb_names = {}
        self.odb_nets = {}

    def kind(self, inst):
        master = self.masters[inst]
        if master.startswith("fake"):
            return "macro"
        if SEQUENTIAL.match(master):
            return "seq"
        if TIE.match(master):
            return "tie"
        if PHYSICAL.match(master):
            return "physical"
        if BUFFER.match(master):
            return "buffer"
        return "comb"

    def direction(self, inst, pin):
        return self.directions[self.masters[inst]].get(pin)

    def index(self):
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for port, (direction, net) in self.ports.items():
            if direction == "INPUT":
                self.driver[net] = ("port", port)
            else:
                self.loads[net].append(("port", port))
        for inst, pins in self.pins.items():
            for pin, net in pins.items():
                direction = self.direction(inst, pin)
                if direction is None:
                    raise SystemExit(f"no pin {pin} on {self.masters[inst]} ({inst})")
                if direction == "OUTPUT":
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))

    def signatures(self):
        """Structural signature and simulated value of every net. Buffers and inverter pairs pass
        through, gates are compared by function and not by drive or threshold, and inputs that
        commute are sorted."""
        self.signature = {}
        self.value = {}
        self.depth = {}
        self.leaves = set()
        inverse = {}
        for start in list(self.driver):
            stack = [start]
            while stack:
                net = stack[-1]
                if net in self.signature:
                    stack.pop()
                    continue
                source = self.driver.get(net)
                leaf = None
                if source is None:
                    leaf = ("open", net)
                elif source[0] == "port":
                    leaf = ("port", source[1])
                else:
                    inst, pin = source
                    kind = self.kind(inst)
                    if kind in ("seq", "macro"):
                        leaf = ("state", base_name(inst), pin)
                    elif kind == "tie":
                        high = self.masters[inst].startswith("TIEHI")
                        self.signature[net] = digest("const", high)
                        self.value[net] = ALL if high else 0
                        self.depth[net] = 0
                        stack.pop()
                        continue
                if leaf:
                    self.leaves.add(net)
                    self.signature[net] = digest(*leaf)
                    self.value[net] = stimulus(*leaf)
                    self.depth[net] = 0
                    stack.pop()
                    continue
                inputs = {p: n for p, n in self.pins[inst].items() if self.direction(inst, p) != "OUTPUT"}
                waiting = [n for n in inputs.values() if n not in self.signature]
                if waiting:
                    if len(stack) > 200000:
                        raise SystemExit(f"combinational loop through {inst}")
                    stack.extend(waiting)
                    continue
                stack.pop()
                names, function = self.functions[(self.masters[inst], pin)]
                self.value[net] = function(*[self.value[inputs[name]] for name in names])
                cls = cell_class(self.masters[inst])
                if kind == "buffer":
                    (only,) = inputs.values()
                    self.signature[net] = self.signature[only]
                    self.depth[net] = self.depth[only] + 1
                    continue
                if cls == "INV":
                    (only,) = inputs.values()
                    parent = self.signature[only]
                    if parent in inverse:
                        self.signature[net] = inverse[parent]
                    else:
                        self.signature[net] = digest("INV", parent)
                        inverse[self.signature[net]] = parent
                    self.depth[net] = self.depth[only] + 1
                    continue
                if SYMMETRIC.match(cls):
                    canonical = tuple(sorted(self.signature[n] for n in inputs.values()))
                elif SUM_OF_PRODUCTS.match(cls):
                    groups = collections.defaultdict(list)
                    for p, n in inputs.items():
                        groups[p.rstrip("0123456789")].append(self.signature[n])
                    canonical = tuple(sorted(tuple(sorted(group)) for group in groups.values()))
                else:
                    canonical = tuple(sorted((p, self.signature[n]) for p, n in inputs.items()))
                self.signature[net] = digest(cls, pin, canonical)
                self.depth[net] = 0

    def smt(self, nets, tag, out, written):
        """SMT-LIB definitions of the cones of nets, leaves shared between netlists by signature"""
        stack = list(nets)
        while stack:
            net = stack[-1]
            if (tag, net) in written:
                stack.pop()
                continue
            symbol = f"{tag}{self.number(net)}"
            if net in self.leaves:
                leaf = f"l{self.signature[net]}"
                if leaf not in written:
                    out.write(f"(declare-const {leaf} Bool)\n")
                    written.add(leaf)
                out.write(f"(define-fun {symbol} () Bool {leaf})\n")
                written.add((tag, net))
                stack.pop()
                continue
            inst, pin = self.driver[net]
            if self.kind(inst) == "tie":
                out.write(f"(define-fun {symbol} () Bool {'true' if self.masters[inst].startswith('TIEHI') else 'false'})\n")
                written.add((tag, net))
                stack.pop()
                continue
            inputs = {p: n for p, n in self.pins[inst].items() if self.direction(inst, p) != "OUTPUT"}
            waiting = [n for n in inputs.values() if (tag, n) not in written]
            if waiting:
                stack.extend(waiting)
                continue
            stack.pop()
            names, function = self.functions[(self.masters[inst], pin)]
            body = function.smt
            for name in names:
                body = body.replace("{" + name + "}", f"{tag}{self.number(inputs[name])}")
            out.write(f"(define-fun {symbol} () Bool {body})\n")
            written.add((tag, net))

    def number(self, net):
        if not hasattr(self, "numbers"):
            self.numbers = {}
        return self.numbers.setdefault(net, len(self.numbers))

    def same(self, net, other, other_net):
        """Equal by simulation where the value is rich enough, else by structure"""
        if net is None or other_net is None:
            return net is None and other_net is None
        value = self.value.get(net)
        if value is None or value != other.value.get(other_net):
            return False
        return rich(value) or self.signature[net] == other.signature[other_net]

    def endpoints(self, scan=False):
        """Net at every register and macro input and every output port"""
        ends = {}
        for inst in self.pins:
            if self.kind(inst) not in ("seq", "macro"):
                continue
            for pin, net in self.pins[inst].items():
                if self.direction(inst, pin) == "OUTPUT" or (scan and pin in SCAN_PINS):
                    continue
                ends[(base_name(inst), pin)] = net
        for port, (direction, net) in self.ports.items():
            if direction == "OUTPUT" and not port.startswith("scan_out"):
                ends[("port", port)] = net
        return ends


def read_masters(path):
    directions = collections.defaultdict(dict)
    with open(path) as file:
        for line in file:
            if line.startswith("M "):
                _, master, pin, direction = tcl_words(line)
                directions[master][pin] = direction
    return directions


def tcl_words(line):
    words = []
    position = 0
    line = line.rstrip("\n")
    while position < len(line):
        if line[position] == " ":
            position += 1
            continue
        if line[position] == "{":
            end = line.index("}", position)
            words.append(line[position + 1:end])
            position = end + 1
        else:
            end = line.find(" ", position)
            end = len(line) if end < 0 else end
            words.append(line[position:end])
            position = end
    return words


def read_database(path, directions, functions):
    netlist = Netlist(directions, functions)
    with open(path) as file:
        for line in file:
            words = tcl_words(line)
            if words[0] == "P":
                netlist.ports[plain(words[1])] = (words[2], plain(words[3]))
                netlist.odb_nets[plain(words[3])] = words[3]
            elif words[0] == "I":
                netlist.masters[plain(words[1])] = words[2]
                netlist.odb_names[plain(words[1])] = words[1]
            elif words[0] == "C":
                netlist.pins[plain(words[1])][words[2]] = plain(words[3])
                netlist.odb_nets[plain(words[3])] = words[3]
    netlist.index()
    netlist.signatures()
    return netlist


TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhdBHD][0-9a-fA-FxXzZ_]+|\d+|[\[\]():;,.{}#=]")


def read_verilog(path, directions, functions):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    netlist = Netlist(directions, functions)
    position = 0

    def take(expected=None):
        nonlocal position
        token = tokens[position]
        position += 1
        if expected is not None and token != expected:
            raise SystemExit(f"{path}: expected {expected}, found {token}")
        return token

    def reference():
        token = take()
        if token == "{":
            bits = []
            while True:
                bits.extend(reference())
                if take() == "}":
                    return bits
        if re.match(r"\d+'", token):
            value = int(token.split("'")[1][1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[token.split("'")[1][0].lower()])
            width = int(token.split("'")[0])
            return [f"const{(value >> bit) & 1}" for bit in reversed(range(width))]
        name = token[1:] if token.startswith("\\") else token
        if tokens[position] == "[":
            take("[")
            index = take()
            if tokens[position] == ":":
                raise SystemExit(f"{path}: part select of {name} is not handled")
            take("]")
            name = f"{name}[{index}]"
        elif name in widths:
            high, low = widths[name]
            return [f"{name}[{bit}]" for bit in range(high, low - 1 if high >= low else low + 1, -1 if high >= low else 1)]
        return [name]

    widths = {}
    take("module")
    take()
    while take() != ";":
        pass
    while tokens[position] != "endmodule":
        token = take()
        if token in ("input", "output", "wire"):
            span = None
            if tokens[position] == "[":
                take("[")
                high = int(take())
                take(":")
                low = int(take())
                take("]")
                span = (high, low)
            while True:
                name = take()
                name = name[1:] if name.startswith("\\") else name
                if span:
                    widths[name] = span
                if token != "wire":
                    bits = [f"{name}[{bit}]" for bit in (range(span[0], span[1] - 1, -1) if span[0] >= span[1] else range(span[0], span[1] + 1))] if span else [name]
                    for bit in bits:
                        netlist.ports[bit] = ("INPUT" if token == "input" else "OUTPUT", bit)
                if take() == ";":
                    break
        elif token == "assign":
            raise SystemExit(f"{path}: assign statements are not handled")
        else:
            master = token
            inst = take()
            inst = inst[1:] if inst.startswith("\\") else inst
            netlist.masters[inst] = master
            take("(")
            while tokens[position] != ")":
                take(".")
                pin = take()
                take("(")
                if tokens[position] == ")":
                    take(")")
                else:
                    bits = reference()
                    take(")")
                    if len(bits) == 1 and pin in directions[master]:
                        netlist.pins[inst][pin] = bits[0]
                    else:
                        for offset, bit in enumerate(bits):
                            netlist.pins[inst][f"{pin}[{len(bits) - 1 - offset}]"] = bit
                if tokens[position] == ",":
                    take(",")
            take(")")
            take(";")
    # Literal constants are driven by a tie of their own
    for value in (0, 1):
        netlist.masters[f"const{value}_tie"] = f"TIE{'HI' if value else 'LO'}x1_ASAP7_75t_R"
        netlist.pins[f"const{value}_tie"]["H" if value else "L"] = f"const{value}"
    netlist.index()
    netlist.signatures()
    return netlist


def prove(pairs, first, second, path):
    """Formal check of net pairs (first net, second net, complemented) that simulation found equal;
    returns the pairs proven. Simulation alone let through nets that differ in one pattern of 12,288."""
    if not pairs:
        return set()
    written = set()
    with open(path, "w") as out:
        out.write("(set-option :timeout 20000)\n")
        first.smt([a for a, _, _ in pairs], "a", out, written)
        second.smt([b for _, b, _ in pairs], "b", out, written)
        for a, b, complemented in pairs:
            right = f"(not b{second.number(b)})" if complemented else f"b{second.number(b)}"
            out.write(f"(push)(assert (xor a{first.number(a)} {right}))(check-sat)(pop)\n")
    result = subprocess.run(["z3", "-smt2", path], capture_output=True, text=True, check=False)
    answers = result.stdout.split()
    if len(answers) != len(pairs):
        raise SystemExit(f"the prover answered {len(answers)} of {len(pairs)} checks: {result.stderr.strip()[:400]}")
    return {pair for pair, answer in zip(pairs, answers) if answer == "unsat"}


def clock_root(netlist, net):
    """The port or clock gate output at the root of a clock net, through the buffers of the tree"""
    while True:
        source = netlist.driver.get(net)
        if source is None or source[0] == "port":
            return source
        if netlist.kind(source[0]) != "buffer":
            return (base_name(source[0]), source[1])
        net = next(n for p, n in netlist.pins[source[0]].items() if netlist.direction(source[0], p) != "OUTPUT")


def tcl(word):
    return "{" + word + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--database", required=True, help="connectivity dump of the frozen routed database")
    parser.add_argument("--frozen", required=True, help="frozen synthesized netlist")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--changes", required=True, help="Tcl file of the edits for the database")
    parser.add_argument("--report", required=True, help="text report of the changed endpoints")
    parser.add_argument("libraries", nargs="+", help="Liberty files of the standard cells")
    args = parser.parse_args()

    directions = read_masters(args.database)
    functions = read_functions(args.libraries)
    database = read_database(args.database, directions, functions)
    frozen = read_verilog(args.frozen, directions, functions)
    patched = read_verilog(args.patched, directions, functions)

    frozen_ends = frozen.endpoints()
    patched_ends = patched.endpoints()
    database_ends = database.endpoints(scan=True)

    # Endpoints whose cone differs between the two synthesized netlists. Equal values where the
    # structure differs are proven before the endpoint counts as unchanged.
    work = args.changes + ".smt2"

    def differing(first, first_ends, second, second_ends, keys):
        differ = set()
        checks = {}
        for key in keys:
            net, other = first_ends[key], second_ends.get(key)
            if not first.same(net, second, other):
                differ.add(key)
            elif net is not None and first.signature[net] != second.signature[other]:
                checks[key] = (net, other, False)
        proven = prove(sorted(set(checks.values())), first, second, work)
        differ.update(key for key, pair in checks.items() if pair not in proven)
        return sorted(differ), sum(1 for pair in checks.values() if pair in proven)

    changed, proofs = differing(patched, patched_ends, frozen, frozen_ends, sorted(patched_ends))
    unmatched, _ = differing(frozen, frozen_ends, database, database_ends, sorted(key for key in frozen_ends if key in database_ends))

    # Registers by name, without the synthesis suffix
    def registers(netlist):
        return {base_name(inst): inst for inst in netlist.pins if netlist.kind(inst) == "seq"}

    database_registers = registers(database)
    patched_registers = registers(patched)
    frozen_registers = registers(frozen)
    added_registers = sorted(name for name in patched_registers if name not in database_registers)
    removed_registers = sorted(name for name in frozen_registers if name not in patched_registers and name in database_registers)
    for name in added_registers:
        if not re.match(r"^DFF(H|L)QN", patched.masters[patched_registers[name]]):
            raise SystemExit(f"new register {name} is a {patched.masters[patched_registers[name]]}, which the ECO does not handle")
    for inst in patched.pins:
        if patched.kind(inst) == "macro" and inst not in database.masters:
            raise SystemExit(f"new macro {inst}")

    # Database nets by structure and by value, the nearest to the driving gate first, never a port's own net
    port_nets = {net for _, net in database.ports.values()}
    by_signature = {}
    by_value = {}
    for net, signature in database.signature.items():
        if net in port_nets:
            continue
        rank = (database.depth[net], net)
        if signature not in by_signature or rank < by_signature[signature][0]:
            by_signature[signature] = (rank, net)
        value = database.value[net]
        if rich(value) and (value not in by_value or rank < by_value[value][0]):
            by_value[value] = (rank, net)

    # A match by value stands once proven. Until then it is used, and a match that fails its proof
    # sends the cone search round again without it.
    proven = set()
    refuted = set()
    pending = set()

    def value_match(net, complemented):
        value = patched.value[net] ^ (ALL if complemented else 0)
        if not rich(value) or value not in by_value:
            return None
        pair = (net, by_value[value][1], complemented)
        if pair in refuted:
            return None
        if pair not in proven:
            pending.add(pair)
        return pair[1]

    def in_database(net):
        signature = patched.signature[net]
        if signature in by_signature:
            return by_signature[signature][1]
        return value_match(net, False)

    def search():
        new_cells = {}
        new_nets = {}
        connections = []
        clock_pins = []
        inverters = {}

        def resolve(net):
            found = in_database(net)
            if found is not None:
                return ("db", database.odb_nets[found])
            if net in new_nets:
                return new_nets[net]
            # A net whose complement the database has costs one inverter instead of its cone
            complement = value_match(net, True)
            if complement is not None:
                if complement not in inverters:
                    inverters[complement] = ("new", f"eco_net_{len(new_nets)}_inverted")
                    name = f"eco_inverter_{len(inverters)}"
                    new_cells[name] = {"A": ("db", database.odb_nets[complement]), "Y": inverters[complement]}
                    patched.masters[name] = "INVx2_ASAP7_75t_R"
                new_nets[net] = inverters[complement]
                return new_nets[net]
            inst, pin = patched.driver[net]
            if inst == "port":
                raise SystemExit(f"port {pin} has no net in the database")
            new_nets[net] = ("new", f"eco_net_{len(new_nets)}")
            kind = patched.kind(inst)
            if kind == "seq":
                if base_name(inst) not in added_registers:
                    raise SystemExit(f"register {inst} output {pin} has no match in the database")
                return new_nets[net]
            if kind == "macro":
                raise SystemExit(f"macro pin {inst}/{pin} has no match in the database")
            if inst not in new_cells:
                new_cells[inst] = {}
                for input_pin, input_net in patched.pins[inst].items():
                    if patched.direction(inst, input_pin) != "OUTPUT":
                        new_cells[inst][input_pin] = resolve(input_net)
                for output_pin, output_net in patched.pins[inst].items():
                    if patched.direction(inst, output_pin) == "OUTPUT" and output_net != net:
                        if output_net not in new_nets:
                            new_nets[output_net] = ("new", f"eco_net_{len(new_nets)}")
                        new_cells[inst][output_pin] = new_nets[output_net]
            new_cells[inst][pin] = new_nets[net]
            return new_nets[net]

        for key in changed:
            owner, pin = key
            if owner in added_registers:
                continue
            if owner == "port":
                net = patched.ports[pin][1]
            else:
                net = patched.pins[patched_registers.get(owner, owner)][pin]
            if pin == "CLK":
                clock_pins.append((owner, pin, clock_root(patched, net)))
                continue
            connections.append((owner, pin, resolve(net)))

        # New registers: the scan twin of their flop, with data from the cone and a clock leaf chosen by place
        new_registers = []
        for name in added_registers:
            inst = patched_registers[name]
            pins = {}
            for pin, net in patched.pins[inst].items():
                if patched.direction(inst, pin) == "OUTPUT":
                    if net not in new_nets:
                        new_nets[net] = ("new", f"eco_net_{len(new_nets)}")
                    pins[pin] = new_nets[net]
                elif pin != "CLK":
                    pins[pin] = resolve(net)
            new_registers.append((inst, patched.masters[inst], pins, clock_root(patched, patched.pins[inst]["CLK"])))
        return new_cells, connections, clock_pins, new_registers

    sys.setrecursionlimit(100000)
    rounds = 0
    while True:
        rounds += 1
        pending.clear()
        new_cells, connections, clock_pins, new_registers = search()
        if not pending:
            break
        checked = sorted(pending)
        passed = prove(checked, patched, database, work)
        proven.update(passed)
        refuted.update(pair for pair in checked if pair not in passed)
        print(f"round {rounds}: {len(passed)} of {len(checked)} matches by value proven", flush=True)

    # Clock leaves of the database by root: nets that feed register clock pins
    clock_leaves = collections.defaultdict(set)
    for inst in database.pins:
        if database.kind(inst) == "seq" and "CLK" in database.pins[inst]:
            net = database.pins[inst]["CLK"]
            clock_leaves[clock_root(database, net)].add(database.odb_nets[net])
    for _, _, _, signature in new_registers:
        if signature not in clock_leaves:
            raise SystemExit("a new register has a clock that no register of the database has")
    for owner, pin, signature in clock_pins:
        if signature not in clock_leaves:
            raise SystemExit(f"{owner}/{pin} takes a clock that no register of the database has")

    # Edits for the database
    def odb_inst(name):
        inst = database_registers.get(name, name)
        return database.odb_names[inst]

    def tcl_net(target):
        return "{" + target[0] + " " + tcl(target[1]) + "}"

    with open(args.changes, "w") as out:
        out.write("set eco_cells {\n")
        for number, (inst, pins) in enumerate(sorted(new_cells.items())):
            listing = " ".join(f"{tcl(pin)} {tcl_net(target)}" for pin, target in sorted(pins.items()))
            out.write(f"  {{eco_cell_{number} {patched.masters[inst]} {{{listing}}}}}\n")
        out.write("}\n")
        out.write("set eco_registers {\n")
        for inst, master, pins, signature in new_registers:
            listing = " ".join(f"{tcl(pin)} {tcl_net(target)}" for pin, target in sorted(pins.items()))
            leaves = " ".join(tcl(net) for net in sorted(clock_leaves[signature]))
            odb_name = inst.replace("[", "\\[").replace("]", "\\]")
            out.write(f"  {{{tcl(odb_name)} {master} {{{listing}}} {{{leaves}}}}}\n")
        out.write("}\n")
        out.write("set eco_connections {\n")
        for owner, pin, target in connections:
            where = f"port {tcl(pin)}" if owner == "port" else f"{tcl(odb_inst(owner))} {tcl(pin)}"
            out.write(f"  {{{where} {tcl_net(target)}}}\n")
        out.write("}\n")
        out.write("set eco_clock_pins {\n")
        for owner, pin, signature in clock_pins:
            leaves = " ".join(tcl(net) for net in sorted(clock_leaves[signature]))
            out.write(f"  {{{tcl(odb_inst(owner))} {tcl(pin)} {{{leaves}}}}}\n")
        out.write("}\n")
        out.write("set eco_removed_registers {\n")
        for name in removed_registers:
            out.write(f"  {tcl(odb_inst(name))}\n")
        out.write("}\n")

    with open(args.report, "w") as out:
        out.write(f"endpoints compared {len(patched_ends)}\n")
        out.write(f"endpoints changed {len(changed)} ({proofs} proven unchanged where only the structure differs)\n")
        out.write(f"matches by value proven {len(proven)}, refuted {len(refuted)}, in {rounds} rounds\n")
        out.write(f"database endpoints unlike the frozen netlist {len(unmatched)}\n")
        out.write(f"registers added {len(added_registers)}\n")
        out.write(f"registers removed {len(removed_registers)}\n")
        out.write(f"cells added {len(new_cells)}\n")
        out.write(f"endpoints reconnected {len(connections)}\n")
        out.write(f"clock pins reconnected {len(clock_pins)}\n")
        for owner, pin in changed:
            out.write(f"changed {owner}/{pin}\n")
        for name in added_registers:
            out.write(f"added register {name}\n")
        for name in removed_registers:
            out.write(f"removed register {name}\n")
        for owner, pin in unmatched[:200]:
            out.write(f"unmatched {owner}/{pin}\n")
    print("\n".join(open(args.report).read().splitlines()[:8]))


if __name__ == "__main__":
    main()
