#!/usr/bin/env python3
"""Parity ECO as a netlist patch on the frozen routed slice: new gates at a few rectification points."""

import argparse
import collections
import re
import subprocess
import sys
import time

from cones import ALL, SCAN_PINS, Netlist, base_name, clock_root, read_database, read_functions, read_masters, read_verilog, tcl

STREAMS = 48
ENTRY_W = 16
CELL_W = 9

BUFFER_OR_INVERTER = re.compile(r"^(BUF|HB\d|INV)")
JOBS = 4


def prove(pairs, first, second, path, assume=()):
    """Net pairs (first net, second net, complemented) proven equal, in JOBS prover runs at once,
    under assumptions given as lists of leaf nets of the second netlist of which one is true"""
    chunks = [pairs[index::JOBS] for index in range(JOBS)]
    runs = []
    for index, chunk in enumerate(chunks):
        if not chunk:
            continue
        written = set()
        name = f"{path}.{index}"
        with open(name, "w") as out:
            out.write("(set-option :timeout 20000)\n")
            for leaves in assume:
                for leaf in leaves:
                    symbol = f"l{second.signature[leaf]}"
                    if symbol not in written:
                        out.write(f"(declare-const {symbol} Bool)\n")
                        written.add(symbol)
                out.write(f"(assert (or {' '.join(f'l{second.signature[leaf]}' for leaf in leaves)}))\n")
            first.smt([a for a, _, _ in chunk], "a", out, written)
            second.smt([b for _, b, _ in chunk], "b", out, written)
            for a, b, complemented in chunk:
                right = f"(not b{second.number(b)})" if complemented else f"b{second.number(b)}"
                out.write(f"(push)(assert (xor a{first.number(a)} {right}))(check-sat)(pop)\n")
        runs.append((chunk, subprocess.Popen(["z3", "-smt2", name], stdout=subprocess.PIPE, stderr=subprocess.PIPE, text=True)))
    proven = set()
    for chunk, run in runs:
        output, errors = run.communicate()
        answers = output.split()
        if len(answers) != len(chunk):
            raise SystemExit(f"the prover answered {len(answers)} of {len(chunk)} checks: {errors.strip()[:400]}")
        proven.update(pair for pair, answer in zip(chunk, answers) if answer == "unsat")
    return proven


class Patch:
    """New cells and pin moves on the frozen database, kept as a netlist that can be simulated"""

    def __init__(self, database, probe):
        self.database = database
        self.probe = probe
        self.cells = {}
        self.registers = {}
        self.moves = []
        self.count = 0
        self.found = {}
        self.inverters = {}
        self.checks = []

    # Nets of the frozen database by function

    def match(self):
        """Database nets equal to each probe port, and those equal to its complement, in one proof"""
        by_value = collections.defaultdict(list)
        for net, value in self.database.value.items():
            by_value[value].append(net)
        pairs = []
        for port, (_, net) in sorted(self.probe.ports.items()):
            if not port.startswith("probe_"):
                continue
            # A rare value still singles out few nets, and the proof settles them.
            value = self.probe.value[net]
            if value in (0, ALL):
                raise SystemExit(f"{port} is constant in simulation")
            pairs += [(net, other, False) for other in sorted(by_value[value])]
            pairs += [(net, other, True) for other in sorted(by_value[value ^ ALL])]
        proven = prove(pairs, self.probe, self.database, self.work)
        for port, (_, net) in sorted(self.probe.ports.items()):
            if not port.startswith("probe_"):
                continue
            same = [other for probe, other, complemented in pairs if probe == net and not complemented and (probe, other, complemented) in proven]
            complement = [other for probe, other, complemented in pairs if probe == net and complemented and (probe, other, complemented) in proven]
            refuted = sum(1 for pair in pairs if pair[0] == net and pair not in proven)
            self.checks.append((port, len(same), len(complement), refuted))
            self.found[port] = (same, complement)

    def classes(self, port):
        return self.found[port]

    def depth(self, net):
        """Gates between a net and the registers, ports and macros behind it, on the longest way"""
        if not hasattr(self, "depths"):
            self.depths = {}
        work = [net]
        while work:
            top = work[-1]
            if top in self.depths:
                work.pop()
                continue
            inst, _ = self.database.driver.get(top, ("port", None))
            if inst == "port" or self.database.kind(inst) not in ("comb", "buffer"):
                self.depths[top] = 0
                work.pop()
                continue
            inputs = [n for p, n in self.database.pins[inst].items() if self.database.direction(inst, p) != "OUTPUT"]
            missing = [n for n in inputs if n not in self.depths]
            if missing:
                work += missing
                continue
            self.depths[top] = 1 + max((self.depths[n] for n in inputs), default=0)
            work.pop()
        return self.depths[net]

    def cone(self, nets):
        """Gates in the fan-in of nets, up to registers, macros and ports"""
        gates = set()
        work = list(nets)
        seen = set()
        while work:
            net = work.pop()
            if net in seen:
                continue
            seen.add(net)
            inst, _ = self.database.driver.get(net, ("port", None))
            if inst == "port" or self.database.kind(inst) not in ("comb", "buffer"):
                continue
            gates.add(inst)
            work += [n for p, n in self.database.pins[inst].items() if self.database.direction(inst, p) != "OUTPUT"]
        return gates

    def roots(self, port):
        """Nets of either polarity whose driver is no buffer or inverter of another net of the class"""
        same, complement = self.classes(port)
        members = set(same) | set(complement)
        result = []
        for net in same + complement:
            inst, _ = self.database.driver[net]
            if inst != "port" and BUFFER_OR_INVERTER.match(self.database.masters[inst]):
                (source,) = [n for p, n in self.database.pins[inst].items() if self.database.direction(inst, p) != "OUTPUT"]
                if source in members:
                    continue
            result.append((net, net in same))
        return result

    def positive(self, port):
        same, complement = self.classes(port)
        if same:
            return same[0]
        if not complement:
            raise SystemExit(f"{port} has no net in the database")
        return self.invert(complement[0])

    def negative(self, port):
        same, complement = self.classes(port)
        if complement:
            return complement[0]
        if not same:
            raise SystemExit(f"{port} has no net in the database")
        return self.invert(same[0])

    def register_output(self, name):
        """Inverted output of a frozen register, found by its name without the synthesis suffix"""
        for inst, master in self.database.masters.items():
            if base_name(inst) == name and self.database.kind(inst) == "seq":
                return self.database.pins[inst]["QN"]
        raise SystemExit(f"register {name} is not in the database")

    def register_input(self, name):
        for inst in self.database.masters:
            if base_name(inst) == name and self.database.kind(inst) == "seq":
                return inst
        raise SystemExit(f"register {name} is not in the database")

    # New logic

    def gate(self, master, vt="R", **inputs):
        self.count += 1
        output = f"eco_parity_net_{self.count}"
        pins = dict(inputs)
        pins["Y"] = output
        self.cells[f"eco_parity_{self.count}"] = (f"{master}_ASAP7_75t_{vt}", pins)
        return output

    def clone(self, net):
        """A copy of the gate that drives a frozen net, at the next drive strength in SLVT"""
        inst, pin = self.database.driver[net]
        master = self.database.masters[inst]
        match = re.match(r"^(\w+?)x(\d+)_ASAP7_75t_\w+$", master)
        if pin != "Y" or not match:
            raise SystemExit(f"{inst} ({master}) cannot be copied")
        stem, size = match.group(1), int(match.group(2))
        for drive in (size + 1, size + 2, size):
            if f"{stem}x{drive}_ASAP7_75t_SL" in self.database.directions:
                inputs = {p: n for p, n in self.database.pins[inst].items() if p != pin}
                return self.gate(f"{stem}x{drive}", "SL", **inputs)
        raise SystemExit(f"{inst} ({master}) has no SLVT twin")

    def best(self, port, positive):
        """A net of the wanted polarity whose driver is no buffer or inverter of its class, else an
        inverter of one"""
        roots = self.roots(port)
        for net, same in roots:
            if same == positive:
                return net
        return self.positive(port) if positive else self.negative(port)

    def invert(self, net, master="INVx1"):
        if net not in self.inverters:
            self.inverters[net] = self.gate(master, A=net)
        return self.inverters[net]

    def xor_tree(self, nets, vt="R"):
        while len(nets) > 1:
            nets = [self.gate("XOR2x1", vt, A=nets[i], B=nets[i + 1]) if i + 1 < len(nets) else nets[i] for i in range(0, len(nets), 2)]
        return nets[0]

    def move_loads(self, net, replacement):
        """Every load of a frozen net moves to its replacement, scan inputs apart"""
        for inst, pin in self.database.loads[net]:
            if pin not in SCAN_PINS:
                self.moves.append((inst, pin, replacement))

    def move_pin(self, inst, pin, replacement):
        self.moves.append((inst, pin, replacement))

    def netlist(self):
        """The database with the patch applied"""
        patched = Netlist(self.database.directions, self.database.functions)
        patched.masters = dict(self.database.masters)
        patched.pins = collections.defaultdict(dict, {inst: dict(pins) for inst, pins in self.database.pins.items()})
        patched.ports = dict(self.database.ports)
        for inst, pin, net in self.moves:
            if inst == "port":
                patched.ports[pin] = (patched.ports[pin][0], net)
            else:
                patched.pins[inst][pin] = net
        for name, (master, pins) in list(self.cells.items()) + list(self.registers.items()):
            patched.masters[name] = master
            patched.pins[name] = dict(pins)
        patched.index()
        patched.signatures()
        return patched


def build(patch, database, streams):
    # Parity of the next cell on every next-pointer write, into bit 9 of each entry. The cell is the
    # bank bit over the head of that bank's free list, so the trees run on both heads and the late
    # bank choice only selects: the parity is that of head 0 for bank 0 and the inverse of that of
    # head 1 for bank 1.
    macro = next(inst for inst, master in database.masters.items() if master.startswith("fake") and inst.startswith("u_next_ptr."))
    heads = []
    for bank in range(2):
        # The head is the first prefetched number, or the next fresh one when nothing is prefetched.
        # Eight inverted register outputs have the parity of the register.
        unit = f"u_free_list{bank}"
        prefetched = patch.xor_tree([patch.register_output(f"{unit}.prefetch[0][{bit}]") for bit in range(CELL_W - 1)])
        fresh = patch.xor_tree([patch.register_output(f"{unit}.fresh[{bit}]") for bit in range(CELL_W - 1)])
        count = [patch.register_output(f"{unit}.prefetch_count[{bit}]") for bit in range(2)]
        heads.append(patch.gate("AO22x1", A1=prefetched, A2=patch.gate("NAND2x1", A=count[0], B=count[1]), B1=fresh, B2=patch.gate("AND2x2", A=count[0], B=count[1])))
    write_parity = patch.gate("AO22x2", A1=heads[0], A2=patch.negative("probe_write_bank"), B1=patch.invert(heads[1]), B2=patch.positive("probe_write_bank"))
    write_parity = patch.gate("BUFx4f", A=write_parity)
    for entry in range(4):
        patch.move_pin(macro, f"wdata_in[{entry * ENTRY_W + CELL_W}]", write_parity)

    # Check of the word read for the cell served at the last edge: a tree on each entry of the macro
    # word, then an AND-OR select by the entry, whose selects also carry the bypass, since these
    # come from registers. The hold of the serve takes a copy of its own.
    read_entry = [patch.register_output(f"u_next_ptr.read_entry[{bit}]") for bit in range(2)]
    entry_bits = [(net, patch.invert(net)) for net in read_entry]
    no_bypass = patch.register_output("u_next_ptr.bypass_valid")
    selects = [patch.gate("AND3x1", A=entry_bits[0][entry & 1], B=entry_bits[1][entry >> 1], C=no_bypass) for entry in range(4)]
    entries = [patch.xor_tree([database.pins[macro][f"rdata_out[{entry * ENTRY_W + bit}]"] for bit in range(CELL_W + 1)], "SL") for entry in range(4)]
    low_pair = patch.gate("AOI22x1", "SL", A1=entries[0], A2=selects[0], B1=entries[1], B2=selects[1])
    high_pair = patch.gate("AOI22x1", "SL", A1=entries[2], A2=selects[2], B1=entries[3], B2=selects[3])
    hold_error = patch.gate("NAND2x2", "SL", A=low_pair, B=high_pair)
    next_error = patch.gate("NAND2x2", A=low_pair, B=high_pair)

    # The loop serves nothing when every lane that has work goes on from a failed word: the drop
    # lane when it served at the last edge, and the DRR lane when it continues its turn from the word.
    # The serve's last gate is rebuilt with the hold in it, and the DRR lane's want, the latest
    # signal of the serve, enters that gate directly. So do the two late inputs of the frozen gate
    # that tells whether the DRR lane goes on from the word, whose net also drives the read address
    # of the loop; its shallowest input joins the error beside it.
    drop_word = patch.gate("NOR2x1", A=patch.register_output("u_dequeue.last_valid"), B=patch.register_output("u_dequeue.last_drop"))
    no_drop = patch.best("probe_drop_want", False)
    no_drr = patch.best("probe_drr_want", False)
    no_space = patch.best("probe_queue_space", False)
    drr_word = patch.best("probe_drr_word", True)
    inst, _ = database.driver[drr_word]
    if not database.masters[inst].startswith("AND3"):
        raise SystemExit(f"{inst} ({database.masters[inst]}) drives the DRR lane's word flag, an AND3 is expected")
    drr_inputs = sorted((database.pins[inst][pin] for pin in "ABC"), key=patch.depth)
    held_drr = patch.gate("AND3x1", "SL", A=hold_error, B=no_drop, C=drr_inputs[0])
    for net, positive in patch.roots("probe_serve_valid"):
        if positive:
            held_drop = patch.gate("AND3x1", "SL", A=hold_error, B=drop_word, C=no_drr)
            held = patch.gate("AO21x2", "SL", A1=held_drr, A2=patch.clone(drr_word), B=held_drop)
            replacement = patch.gate("AND2x2", "SL", A=net, B=patch.invert(held))
        else:
            drop_side = patch.gate("AO21x1", "SL", A1=hold_error, A2=drop_word, B=no_drop)
            replacement = patch.gate("AO322x2", "SL", A1=held_drr, A2=drr_inputs[1], A3=drr_inputs[2],
                                     B1=no_drr, B2=drop_side, C1=no_space, C2=no_space)
        patch.move_loads(net, replacement)

    # The pick is not loaded with the stream whose head would come from the failed word
    pick = patch.register_input("u_drr.pick_valid")
    hit_error = patch.gate("AND2x2", A=patch.positive("probe_hit"), B=next_error)
    pick_kept = patch.gate("OAI21x1", A1=patch.register_output("u_drr.pick_valid"), A2=patch.positive("probe_pick_take"), B=hit_error)
    patch.move_pin(pick, "D", patch.gate("AND2x2", A=database.pins[pick]["D"], B=pick_kept))

    # Parity error out of reset: the word named the next cell of a stream that still has cells
    prior = patch.register_input("u_dequeue.prior_valid")
    parity_error = patch.gate("AND2x2", A=database.pins[prior]["D"], B=next_error)
    status = patch.register_input("u_regs.status[3]")
    patch.move_pin(status, "D", patch.gate("OR2x2", A=database.pins[status]["D"], B=parity_error))

    # Stream decode of the error, by the low and the high three bits of the stream. The stream's own
    # nonempty flag stands in for the select by the stream, which comes late. The stream register
    # gets one inverter of ours per bit, since its lines also carry the frozen select.
    last_stream = []
    for bit in range(6):
        positive = patch.gate("INVx2", A=patch.register_output(f"u_dequeue.last_stream[{bit}]"))
        last_stream.append((patch.gate("INVx2", A=positive), positive))

    def decode(value, first):
        """Pins B to D of a gate that matches three bits of the stream with a value"""
        return {letter: last_stream[first + bit][(value >> bit) & 1] for letter, bit in zip("BCD", range(3))}

    last_valid = patch.invert(patch.register_output("u_dequeue.last_valid"))
    error_low = [patch.gate("AND4x1", A=last_valid, **decode(value, 0)) for value in range(8)]
    error_high = [patch.gate("AND4x1", A=next_error, **decode(value, 3)) for value in range(streams // 8)]

    # Broken flag of each stream, held inverted as the fault flags. The fault flag is set at the
    # break and while the stream is broken, so the stream reads as faulted with no further gates
    # and takes no RESUME.
    reset = patch.negative("probe_reset_n")
    broken = []
    for stream in range(streams):
        name = next(inst for inst in patch.patched_registers if base_name(inst) == f"u_queue_state.broken[{stream}]")
        output = f"eco_parity_broken_{stream}"
        breaks = patch.gate("NAND3x1", A=error_high[stream // 8], B=error_low[stream % 8], C=patch.positive(f"probe_nonempty[{stream}]"))
        hold = patch.gate("AOI21x1", A1=output, A2=breaks, B=reset)
        patch.registers[name] = ("DFFHQNx2_ASAP7_75t_R", {"D": hold, "QN": output, "CLK": None})
        broken.append(output)

        faulted = patch.register_input(f"u_queue_state.faulted[{stream}]")
        patch.move_pin(faulted, "D", patch.gate("OR2x2", A=database.pins[faulted]["D"], B=hold))

    # Broken flag of a stream chosen by a stream register (inverted bits), through a decode of its
    # own and a tree of inverting gates. No stream past the last one is broken.
    def broken_of(inverted):
        lines = [(net, patch.gate("INVx2", A=net)) for net in inverted]

        def not_decode(value, first):
            return patch.gate("NAND3x1", **{letter: lines[first + bit][(value >> bit) & 1] for letter, bit in zip("ABC", range(3))})

        low = [not_decode(value, 0) for value in range(8)]
        high = [not_decode(value, 3) for value in range(streams // 8)]
        level = [patch.gate("NOR3x1", A=broken[stream], B=low[stream % 8], C=high[stream // 8]) for stream in range(streams)]
        positive = True
        while len(level) > 1:
            kind = "NOR" if positive else "NAND"
            groups = [level[i:i + 3] for i in range(0, len(level), 3)]
            level = [patch.gate(f"{kind}{len(group)}x1", **dict(zip("ABC", group))) if len(group) > 1 else patch.invert(group[0]) for group in groups]
            positive = not positive
        return level[0] if positive else patch.invert(level[0])

    # The drop lane leaves a stream that breaks, also one that it starts on at the same edge: its
    # active flag is cleared when the error names the stream that its register takes. This keeps
    # the broken flags out of the lane choice. The search for the next stream to drop takes the flag
    # of each stream: a flushing flag is masked where it enters the logic of the drop lane's
    # registers outside the drop lane's own want, and nowhere else.
    same_bits = []
    for bit in range(6):
        taken = database.pins[patch.register_input(f"u_dequeue.drop_stream[{bit}]")]["D"]
        same_bits.append(patch.gate("XNOR2x1", "SL", A=last_stream[bit][1], B=taken))
    same_low = patch.gate("AND3x1", "SL", A=same_bits[0], B=same_bits[1], C=same_bits[2])
    same_high = patch.gate("AND3x1", "SL", A=same_bits[3], B=same_bits[4], C=same_bits[5])
    active = patch.register_input("u_dequeue.drop_active")
    leaves = patch.gate("NAND3x1", "SL", A=parity_error, B=same_low, C=same_high)
    patch.move_pin(active, "D", patch.gate("AND2x2", "SL", A=database.pins[active]["D"], B=leaves))
    drop_registers = [inst for inst in database.masters if database.kind(inst) == "seq"
                      and re.match(r"^u_dequeue\.drop_(stream|head|active)\b", base_name(inst))]
    search = patch.cone([database.pins[inst]["D"] for inst in drop_registers]) - patch.cone(sum(patch.classes("probe_drop_want"), []))
    for stream in range(streams):
        same, complement = patch.classes(f"probe_flushing[{stream}]")
        members = set(same) | set(complement)
        replacements = {}
        for net in same + complement:
            for inst, pin in database.loads[net]:
                if inst not in search or any(other in members for p, other in database.pins[inst].items() if database.direction(inst, p) == "OUTPUT"):
                    continue
                if net not in replacements:
                    if net in same:
                        replacements[net] = patch.gate("AND2x2", A=net, B=broken[stream])
                    else:
                        replacements[net] = patch.gate("OR2x2", A=net, B=patch.invert(broken[stream]))
                patch.move_pin(inst, pin, replacements[net])
        if not replacements:
            raise SystemExit(f"the flushing flag of stream {stream} does not enter the drop search")

    # The fault state that an arriving cell meets, for its credit and its placement: a RESUME in the
    # same cycle may not clear it for a broken stream. The fault state has only about 60 ps of slack,
    # so the flag is selected by the cell's stream beside it. A cell of an unknown stream keeps the
    # frozen fault state.
    cell_bad = broken_of([patch.register_output(f"u_input.cell_stream[{bit}]") for bit in range(6)])
    for net, positive in patch.roots("probe_faulted_cell"):
        if positive:
            patch.move_loads(net, patch.gate("OR2x2", A=net, B=cell_bad))
        else:
            patch.move_loads(net, patch.gate("AND2x2", A=net, B=patch.invert(cell_bad)))


def log(text):
    print(f"{time.strftime('%H:%M:%S')} {text}", file=sys.stderr, flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--database", required=True, help="connectivity dump of the frozen routed database")
    parser.add_argument("--probe", required=True, help="frozen RTL synthesized with its rectification signals on probe ports")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--changes", required=True, help="Tcl file of the edits for the database")
    parser.add_argument("--report", required=True, help="text report")
    parser.add_argument("libraries", nargs="+", help="Liberty files of the standard cells")
    args = parser.parse_args()

    sys.setrecursionlimit(100000)
    log("start")
    directions = read_masters(args.database)
    functions = read_functions(args.libraries)
    database = read_database(args.database, directions, functions)
    probe = read_verilog(args.probe, directions, functions)
    reference = read_verilog(args.patched, directions, functions)

    log("netlists read")
    patch = Patch(database, probe)
    patch.work = args.changes + ".smt2"
    patch.patched_registers = [inst for inst in reference.pins if reference.kind(inst) == "seq"]
    patch.match()
    log(f"{len(patch.found)} probes matched")
    build(patch, database, STREAMS)

    # Clock of the new registers: in the comparison the leaf of the faulted flag of the same stream,
    # in the layout the nearest leaf of the same root
    clocks = {}
    for name, (master, pins) in patch.registers.items():
        stream = re.search(r"\[(\d+)\]", name).group(1)
        faulted = patch.register_input(f"u_queue_state.faulted[{stream}]")
        pins["CLK"] = database.pins[faulted]["CLK"]
        root = clock_root(database, pins["CLK"])
        clocks[name] = sorted({database.odb_nets[database.pins[inst]["CLK"]] for inst in database.pins
                               if database.kind(inst) == "seq" and "CLK" in database.pins[inst] and clock_root(database, database.pins[inst]["CLK"]) == root})

    # Every endpoint of the patched RTL against the patched database
    log(f"{len(patch.cells)} cells built")
    result = patch.netlist()
    log("patched database simulated")
    reference_ends = reference.endpoints()
    result_ends = result.endpoints(scan=True)
    differ = []
    checks = {}
    for key, net in sorted(reference_ends.items()):
        if key[1] in SCAN_PINS:
            continue
        other = result_ends.get(key)
        if other is None or not reference.same(net, result, other):
            differ.append(key)
        elif reference.signature[net] != result.signature[other]:
            checks[key] = (net, other, False)
    proven = prove(sorted(set(checks.values())), reference, result, patch.work)
    differ += [key for key, pair in checks.items() if pair not in proven]

    # The RTL reads the fault state of the arriving cell's stream for every cell, known or not, and
    # leaves it open for streams 48 to 63. Endpoints that differ are proven again for known streams.
    unknown = [patch.register_output(f"u_input.cell_stream[{bit}]") for bit in (4, 5)]
    pairs = {key: (reference_ends[key], result_ends[key], False) for key in differ if key in result_ends}
    open_only = prove(sorted(set(pairs.values())), reference, result, patch.work, assume=[unknown])
    open_keys = sorted(key for key, pair in pairs.items() if pair in open_only)
    differ = sorted(key for key in differ if key not in open_keys)
    log("endpoints compared")
    missing = sorted(key for key in result_ends if key not in reference_ends and key[0] != "port")

    with open(args.report, "w") as out:
        for port, same, complement, refuted in patch.checks:
            out.write(f"probe {port}: {same} nets equal, {complement} complemented, {refuted} refuted\n")
        out.write(f"cells added {len(patch.cells)}\n")
        out.write(f"registers added {len(patch.registers)}\n")
        out.write(f"pins moved {len(patch.moves)}\n")
        out.write(f"endpoints compared {len(reference_ends)}, {len(checks)} proven where the structure differs\n")
        out.write(f"endpoints that differ only for unknown cell streams {len(open_keys)}\n")
        out.write(f"endpoints that differ {len(differ)}\n")
        out.write(f"database endpoints the patched RTL lacks {len(missing)}\n")
        for owner, pin in sorted(differ):
            out.write(f"differs {owner}/{pin}\n")
        for owner, pin in missing[:50]:
            out.write(f"lacks {owner}/{pin}\n")
    print("\n".join(line for line in open(args.report).read().splitlines() if not line.startswith("probe"))[:3000])
    if differ:
        raise SystemExit(f"{len(differ)} endpoints differ from the patched RTL, see {args.report}")

    # Edits for the database, in the form that eco.tcl takes
    def odb_net(net):
        if net.startswith("eco_parity"):
            return "{new " + tcl(net) + "}"
        return "{db " + tcl(database.odb_nets[net]) + "}"

    with open(args.changes, "w") as out:
        out.write("set eco_cells {\n")
        for name, (master, pins) in patch.cells.items():
            listing = " ".join(f"{tcl(pin)} {odb_net(net)}" for pin, net in sorted(pins.items()))
            out.write(f"  {{{name} {master} {{{listing}}}}}\n")
        out.write("}\n")
        out.write("set eco_registers {\n")
        for name, (master, pins) in patch.registers.items():
            listing = " ".join(f"{tcl(pin)} {odb_net(net)}" for pin, net in sorted(pins.items()) if pin != "CLK")
            odb_name = name.replace("[", "\\[").replace("]", "\\]")
            leaves = " ".join(tcl(net) for net in clocks[name])
            out.write(f"  {{{tcl(odb_name)} {master} {{{listing}}} {{{leaves}}}}}\n")
        out.write("}\n")
        out.write("set eco_connections {\n")
        for inst, pin, net in patch.moves:
            where = f"port {tcl(pin)}" if inst == "port" else f"{tcl(database.odb_names[inst])} {tcl(pin)}"
            out.write(f"  {{{where} {odb_net(net)}}}\n")
        out.write("}\n")
        out.write("set eco_clock_pins {}\n")
        out.write("set eco_removed_registers {}\n")


if __name__ == "__main__":
    main()
