#!/usr/bin/env python3
"""Netlist change of engineering change 1 against the base block's final netlist, for the layout ECO."""

import argparse
import hashlib
import random
import re
import sys
from collections import defaultdict

WIDTH_SEGMENTS = (
    ("uniform", 2048),
    ("sparse", 1024),
    ("dense", 1024),
    ("small", 2048),
    ("near_full", 1024),
    ("rare", 1024),
    ("quiet", 4096),
    ("equal", 2048),
)
WIDTH = sum(count for _, count in WIDTH_SEGMENTS)
MASK = (1 << WIDTH) - 1
EQUAL_SEED = 1
# A cut at a net that is almost constant would hide a decode of a rare value, so such
# nets are copied rather than matched.
MIN_ONES = WIDTH // 64


def fail(message):
    print(f"FAIL eco1_diff: {message}")
    sys.exit(1)


# Liberty
def liberty_function(text):
    if "'" in text:
        fail(f"postfix negation in liberty function {text}")
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[()!&|^*+]|\d", text)
    out = []
    previous = None
    for token in tokens:
        operand_start = token == "(" or token == "!" or re.match(r"[A-Za-z_0-9]", token)
        if previous is not None and operand_start and (previous == ")" or re.match(r"[A-Za-z_0-9]", previous)):
            out.append("&")
        if token in ("*", "&"):
            out.append("&")
        elif token in ("+", "|"):
            out.append("|")
        elif token == "!":
            out.append("~")
        elif token == "1":
            out.append("MASK")
        elif token == "0":
            out.append("0")
        else:
            out.append(token if token in "()^" else f"v['{token}']")
        previous = token
    return " ".join(out)


def read_liberty(path, cells):
    depth = 0
    cell = None
    cell_depth = 0
    pin = None
    pin_depth = 0
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            match = re.match(r'cell\s*\(\s*"?([\w]+)"?\s*\)', stripped)
            if match and cell is None:
                cell = {"name": match.group(1), "pins": {}, "sequential": False}
                cells[cell["name"]] = cell
                cell_depth = depth
            elif cell is not None:
                match = re.match(r'(pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)', stripped)
                if match and pin is None:
                    pin = {"direction": None, "function": None, "bus": match.group(1) == "bus"}
                    cell["pins"][match.group(2)] = pin
                    pin_depth = depth
                elif re.match(r"(ff|latch|ff_bank|latch_bank|statetable)\s*\(", stripped) or "clock_gating_integrated_cell" in stripped:
                    cell["sequential"] = True
                elif pin is not None:
                    match = re.match(r'direction\s*:\s*"?(\w+)"?', stripped)
                    if match:
                        pin["direction"] = match.group(1)
                    match = re.match(r'function\s*:\s*"([^"]*)"', stripped)
                    if match and pin["function"] is None:
                        pin["function"] = match.group(1)
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None


# Verilog
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[\[\](){},.;:=]|\S")


def tokens_of(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


class Netlist:
    def __init__(self, path, library):
        self.ranges = {}
        self.ports = {}
        self.instances = {}
        self.aliases = []
        self.parse(list(tokens_of(path)), library)

    def bits(self, name, low=None, high=None):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            if high is None:
                high, low = msb, lsb
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        if high is not None:
            return [f"{name}[{index}]" for index in range(high, low - 1, -1)]
        return [name]

    def expression(self, tokens, position):
        token = tokens[position]
        if token == "{":
            bits = []
            position += 1
            while tokens[position] != "}":
                part, position = self.expression(tokens, position)
                bits.extend(part)
                if tokens[position] == ",":
                    position += 1
            return bits, position + 1
        match = re.match(r"(\d+)'[sS]?([bBhHdD])([0-9a-fA-FxXzZ_]+)", token)
        if match:
            width = int(match.group(1))
            base = {"b": 2, "h": 16, "d": 10}[match.group(2).lower()]
            value = int(re.sub(r"[xXzZ_]", "0", match.group(3)), base)
            return [f"1'b{(value >> index) & 1}" for index in range(width - 1, -1, -1)], position + 1
        name = token
        position += 1
        if tokens[position] == "[":
            high = int(tokens[position + 1])
            if tokens[position + 2] == ":":
                low = int(tokens[position + 3])
                return self.bits(name, low, high), position + 5
            return [f"{name}[{high}]"], position + 3
        return self.bits(name), position

    def parse(self, tokens, library):
        position = tokens.index(";") + 1
        while position < len(tokens):
            token = tokens[position]
            if token == "endmodule":
                break
            if token in ("input", "output", "wire", "inout"):
                position += 1
                rng = None
                if tokens[position] == "[":
                    rng = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                names = []
                while tokens[position] != ";":
                    if tokens[position] != ",":
                        names.append(tokens[position])
                    position += 1
                for name in names:
                    if rng:
                        self.ranges[name] = rng
                    if token != "wire":
                        self.ports[name] = token
                position += 1
            elif token == "assign":
                left, position = self.expression(tokens, position + 1)
                right, position = self.expression(tokens, position + 1)
                self.aliases.extend(zip(left, right))
                position += 1
            else:
                cell, name = token, tokens[position + 1]
                position += 3
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] == ".":
                        pin = tokens[position + 1]
                        position += 3
                        if tokens[position] == ")":
                            position += 1
                        else:
                            bits, position = self.expression(tokens, position)
                            position += 1
                            if len(bits) == 1 and not library.get(cell, {}).get("pins", {}).get(pin, {}).get("bus"):
                                pins[pin] = bits[0]
                            else:
                                for index, bit in enumerate(bits):
                                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                    else:
                        position += 1
                position += 2
                if cell in library or pins:
                    self.instances[name] = (cell, pins)
        self.resolve(library)

    def resolve(self, library):
        # assign a = b makes a a name of b
        root = {}

        def find(net):
            while net in root:
                net = root[net]
            return net

        for left, right in self.aliases:
            a, b = find(left), find(right)
            if a != b:
                if a.startswith("1'b"):
                    root[b] = a
                else:
                    root[a] = b
        self.find = find
        self.drivers = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            info = library.get(cell)
            if info is None and not pins:
                continue
            if info is None:
                fail(f"cell {cell} of {name} is in no liberty")
            for pin, net in list(pins.items()):
                net = find(net)
                pins[pin] = net
                direction = info["pins"].get(re.sub(r"\[\d+\]$", "", pin), {}).get("direction")
                if direction == "output":
                    self.drivers[net] = (name, pin)
                elif direction == "input":
                    self.loads[net].append((name, pin))
        self.port_bits = {}
        for name, direction in self.ports.items():
            for bit in self.bits(name):
                self.port_bits[bit] = (direction, find(bit))


def bus_of(key):
    match = re.match(r"(.*)\[(\d+)\](\$\S*)?$", key)
    if match:
        return match.group(1), int(match.group(2))
    return key, None


def random_value(key):
    bus, bit = bus_of(key)
    seed = int.from_bytes(hashlib.sha256(bus.encode()).digest()[:8], "little")
    bit_seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
    value = 0
    offset = 0
    rng_bus = random.Random(seed)
    rng = random.Random(bit_seed)
    for kind, count in WIDTH_SEGMENTS:
        if kind == "uniform":
            part = rng.getrandbits(count)
        elif kind == "sparse":
            part = rng.getrandbits(count) & rng.getrandbits(count) & rng.getrandbits(count)
        elif kind == "dense":
            part = rng.getrandbits(count) | rng.getrandbits(count) | rng.getrandbits(count)
        elif kind == "rare":
            part = 0
            for _ in range(2):
                part |= rng.getrandbits(count) & rng.getrandbits(count) & rng.getrandbits(count) & rng.getrandbits(count) & rng.getrandbits(count)
        elif kind == "equal":
            # Every bus carries the same value in a vector, so that compares of equal sums,
            # where > and >= part, are seen often
            shared = random.Random(EQUAL_SEED)
            part = 0
            for index in range(count):
                common = shared.getrandbits(64)
                if bit is None:
                    level = rng.getrandbits(1)
                else:
                    level = (common >> bit) & 1 if bit < 64 else 0
                part |= level << index
        elif kind == "quiet":
            # Buses hold small integers and single flops are mostly clear, so that idle
            # conditions, which AND many clear flops, hold often
            part = 0
            for index in range(count):
                small = rng_bus.randrange(16)
                if bit is None:
                    level = int(small == 0)
                else:
                    level = ((small >> bit) & 1) if bit < 4 else 0
                part |= level << index
        else:
            # A bus holds a small integer or its complement, so that compares against
            # small constants such as register addresses are seen both ways
            part = 0
            for index in range(count):
                small = rng_bus.randrange(16)
                position = bit or 0
                level = ((small >> position) & 1) if position < 4 else 0
                if kind == "near_full":
                    level ^= 1
                part |= level << index
        value |= part << offset
        offset += count
    return value


def simulate(netlist, library, fixed, aliases=None):
    """Signature of every net; fixed maps port bits to constant values."""
    aliases = aliases or {}
    values = {"1'b0": 0, "1'b1": MASK}
    state_keys = {}
    for bit, (direction, net) in netlist.port_bits.items():
        if direction == "input":
            values[net] = fixed.get(bit, None) if bit in fixed else random_value("port:" + bit)
    for name, (cell, pins) in netlist.instances.items():
        info = library[cell]
        if not info["sequential"] and not re.search(r"sram", cell):
            continue
        for pin, net in pins.items():
            pin_info = info["pins"].get(re.sub(r"\[\d+\]$", "", pin), {})
            if pin_info.get("direction") != "output":
                continue
            function = pin_info.get("function") or ""
            if function.strip() in ("IQ", "IQ_N"):
                value = random_value("state:" + aliases.get(name, name))
                state_keys[net] = "state:" + name
                values[net] = value if function.strip() == "IQ" else value ^ MASK
            else:
                values[net] = random_value(f"pin:{name}/{pin}")
                state_keys[net] = f"pin:{name}/{pin}"
    functions = {}
    sys.setrecursionlimit(100000)

    def value_of(net):
        if net in values:
            return values[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in values:
                stack.pop()
                continue
            driver = netlist.drivers.get(top)
            if driver is None:
                values[top] = 0
                stack.pop()
                continue
            name, pin = driver
            cell, pins = netlist.instances[name]
            info = library[cell]
            inputs = {p: n for p, n in pins.items() if info["pins"].get(p, {}).get("direction") == "input"}
            missing = [n for n in inputs.values() if n not in values]
            if missing:
                stack.extend(missing)
                if len(stack) > 10 * len(netlist.instances) + 100:
                    fail(f"combinational loop at {top}")
                continue
            function = info["pins"][pin]["function"]
            if function is None:
                fail(f"{cell}/{pin} has no function")
            code = functions.get((cell, pin))
            if code is None:
                code = compile(liberty_function(function), f"{cell}/{pin}", "eval")
                functions[(cell, pin)] = code
            v = {p: values[n] for p, n in inputs.items()}
            values[top] = eval(code, {"MASK": MASK, "v": v}) & MASK
            stack.pop()
        return values[net]

    for net in list(netlist.drivers) + list(netlist.loads):
        value_of(net)
    return values, state_keys


def kind_of(cell):
    return re.sub(r"^sky130_fd_sc_hd__s?(\w+?)_\d+$", r"\1", cell)


def sequential_inputs(netlist, library):
    pins = {}
    for name, (cell, connections) in netlist.instances.items():
        info = library[cell]
        if not info["sequential"] and "sram" not in cell:
            continue
        for pin, net in connections.items():
            if pin in ("SCD", "SCE") or pin.startswith("CLK") or pin in ("GATE_N",):
                continue
            if info["pins"].get(re.sub(r"\[\d+\]$", "", pin), {}).get("direction") == "input":
                pins[(name, pin)] = net
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    library = {}
    for path in args.liberty:
        read_liberty(path, library)
    old = Netlist(args.old, library)
    new = Netlist(args.new, library)
    fixed = {"test_mode": 0}
    old_values, old_states = simulate(old, library, fixed)
    new_values, new_states = simulate(new, library, fixed)

    # Registers that synthesis merged under another name of the same bit
    # A flat resynthesis keeps one of several equivalent flops, not always the same one.
    # A new register that the old netlist lacks by name takes the name of an old one that
    # is missing from the new netlist and whose inputs have the same signatures.
    old_inputs = sequential_inputs(old, library)
    new_inputs = sequential_inputs(new, library)
    aliases = {}
    for _ in range(4):
        old_names = {name for name, _ in old_inputs}
        new_names = {name for name, _ in new_inputs}
        unmatched_new = sorted(new_names - old_names - set(aliases))
        unmatched_old = sorted(old_names - new_names - set(aliases.values()))
        found = False
        for name in unmatched_new:
            pins = {pin: new_values[net] for (n, pin), net in new_inputs.items() if n == name}
            for other in unmatched_old:
                if other in aliases.values():
                    continue
                other_pins = {pin: old_values[net] for (n, pin), net in old_inputs.items() if n == other}
                if set(pins) <= set(other_pins) and all(other_pins[p] == v for p, v in pins.items()) \
                        and kind_of(new.instances[name][0]) == kind_of(old.instances[other][0]):
                    aliases[name] = other
                    found = True
                    break
        if not found:
            break
        new_values, new_states = simulate(new, library, fixed, aliases)
    for name, other in sorted(aliases.items()):
        print(f"eco1_diff: new register {name} is old register {other}")
    clock_values = {new_values[new.find(port)] for port in ("clk", "ring_clk")}

    # Taint
    # A net whose cone holds a new register is tainted. It counts as changed whatever its
    # signature, and is never a cut point.
    old_inputs = sequential_inputs(old, library)
    new_inputs = sequential_inputs(new, library)
    old_registers = {name for name, _ in old_inputs}
    added = sorted({name for name, _ in new_inputs} - old_registers - set(aliases))
    tainted = {}
    for net, key in new_states.items():
        tainted[net] = key[6:] in added if key.startswith("state:") else new.drivers[net][0] in added
    for bit, (direction, net) in new.port_bits.items():
        if direction == "input":
            tainted[net] = False
    tainted["1'b0"] = tainted["1'b1"] = False

    def taint_of(net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in tainted:
                stack.pop()
                continue
            driver = new.drivers.get(top)
            if driver is None:
                tainted[top] = False
                stack.pop()
                continue
            cell, pins = new.instances[driver[0]]
            inputs = [n for p, n in pins.items() if library[cell]["pins"].get(p, {}).get("direction") == "input"]
            pending = [n for n in inputs if n not in tainted]
            if pending:
                stack.extend(pending)
                continue
            tainted[top] = any(tainted[n] for n in inputs)
            stack.pop()
        return tainted[net]

    # Register inputs and ports are compared on a second, independent set of values too,
    # since an address decode can differ on states that the first set seldom reaches.
    old_second, new_second = second_signatures(old, new, library, fixed, aliases)
    changed = []
    for key, net in sorted(new_inputs.items()):
        name, pin = key
        if name in added:
            continue
        old_key = (aliases.get(name, name), pin)
        if old_key not in old_inputs:
            fail(f"{name}/{pin} is not in the old netlist")
        if taint_of(net) or new_values[net] != old_values[old_inputs[old_key]] \
                or new_second[net] != old_second[old_inputs[old_key]]:
            changed.append(key)
    changed = [(name, None) for name in added] + changed
    missing = sorted(old_registers - {name for name, _ in new_inputs} - set(aliases.values())
                     - {name for name, (cell, _) in old.instances.items() if not re.search(r"df|dl|sram", cell)})
    missing = [name for name in missing if name != "scan_lockup_latch"]
    for bit, (direction, net) in sorted(new.port_bits.items()):
        if direction != "output" or bit.startswith("scan_out"):
            continue
        if taint_of(net) or new_values[net] != old_values[old.port_bits[bit][1]] \
                or new_second[net] != old_second[old.port_bits[bit][1]]:
            changed.append(("port", bit))

    # Old nets by signature. Clock nets and almost constant nets are never cut points.
    # A cut point must also match on a second, independent set of values, since a decode
    # that the first set never reaches would otherwise pass for an old net.
    index = defaultdict(list)
    for net, value in old_values.items():
        if net.startswith("1'b") or value in clock_values:
            continue
        ones = bin(value).count("1")
        if MIN_ONES <= ones <= WIDTH - MIN_ONES:
            index[(value, old_second.get(net))].append(net)

    def old_candidates(net):
        # Nets of matched old cells first, then buffered copies
        found = index.get((new_values[net], new_second.get(net)), [])
        plain = [n for n in found if n in old.drivers and not re.search(
            r"__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)", old.instances[old.drivers[n][0]][0])]
        return plain + [n for n in found if n not in plain]

    # Cone copy
    # A cut point that the recheck below finds different is refused, and the copy is made
    # again with its cone copied instead.
    refused = set()
    copied = {}
    net_map = {}
    cuts = {}

    def map_net(net):
        if net in net_map:
            return net_map[net]
        if net.startswith("1'b"):
            result = ("const", net[-1])
        elif new.port_bits.get(net, ("", ""))[0] == "input" or any(
                d == "input" and n == net for d, n in new.port_bits.values()):
            port = next(bit for bit, (d, n) in new.port_bits.items() if d == "input" and n == net)
            if port in ("clk", "ring_clk"):
                result = ("clock", port)
            else:
                candidates = old_candidates(net) if port != "test_mode" else []
                result = ("old", [old.port_bits[port][1]] + [c for c in candidates if c != old.port_bits[port][1]])
        elif net in new_states and new_states[net].startswith("state:") and new_states[net][6:] in old_registers:
            name = new_states[net][6:]
            cell, pins = old.instances[name]
            pin = new.drivers[net][1]
            result = ("old", [pins[pin]])
        elif net in new_states and new_states[net].startswith("pin:") and new.drivers[net][0] in old.instances:
            name, pin = new.drivers[net]
            result = ("old", [old.instances[name][1][pin]])
        else:
            candidates = old_candidates(net)
            if candidates and net not in new_states and not taint_of(net) and net not in refused:
                cuts[net] = candidates
                result = ("old", candidates)
            else:
                driver = new.drivers.get(net)
                if driver is None:
                    fail(f"net {net} has no driver in the new netlist")
                result = ("new", net)
                copy(driver[0])
        net_map[net] = result
        return result

    def copy(name):
        if name in copied:
            return
        copied[name] = None
        cell, pins = new.instances[name]
        info = library[cell]
        for pin, net in pins.items():
            if info["pins"].get(pin, {}).get("direction") == "input":
                map_net(net)
        copied[name] = True

    for attempt in range(1, 17):
        copied = {}
        net_map = {}
        cuts = {}
        for name in added:
            copy(name)
        for key in changed:
            if key[1] is None:
                continue
            if key[0] == "port":
                map_net(new.port_bits[key[1]][1])
            else:
                map_net(new_inputs[key])

        # Check: the old netlist with the patch applied against the new one
        try:
            patched_count = check_patch(old, new, library, copied, net_map, changed, added, new_inputs, aliases)
            break
        except Mismatch as error:
            where = f"{error.key[0]}/{error.key[1]}"
            if error.cuts:
                refused.update(error.cuts)
                print(f"eco1_diff: recheck differs at {where}, cut points refused: {' '.join(error.cuts)}")
            elif error.key not in changed and error.key in new_inputs:
                # An input that both signatures took as unchanged differs on the recheck
                changed.append(error.key)
                print(f"eco1_diff: recheck differs at {where}, which is now taken as changed")
            else:
                fail(f"patched netlist differs from the new one at {where}; {error.detail}")
    else:
        fail("the recheck still differs after 16 copies")

    def tcl_net(ref):
        kind, value = ref
        if kind == "old":
            return "{old {" + " ".join("{" + n + "}" for n in value) + "}}"
        if kind == "new":
            return "{new {eco1_" + value + "}}"
        if kind == "clock":
            return "{clock " + value + "}"
        return "{const " + value + "}"

    with open(args.tcl, "w") as out:
        out.write("# Generated by eco/eco1_diff.py from the base block's and the resynthesized netlists\n")
        out.write("set eco_cells {\n")
        for name in copied:
            cell, pins = new.instances[name]
            info = library[cell]
            connections = []
            for pin, net in sorted(pins.items()):
                direction = info["pins"].get(pin, {}).get("direction")
                if direction == "input":
                    connections.append(f"{pin} {tcl_net(map_net(net))}")
                elif direction == "output":
                    connections.append(f"{pin} {{new {{eco1_{net}}}}}")
            kind = "register" if name in added else "logic"
            new_name = name if name in added or info["sequential"] else "eco1_" + name
            out.write(f"  {{{{{new_name}}} {cell} {kind} {{{' '.join(connections)}}}}}\n")
        out.write("}\n")
        out.write("set eco_reconnect {\n")
        for key in changed:
            if key[0] == "port":
                out.write(f"  {{port {{{key[1]}}} {tcl_net(map_net(new.port_bits[key[1]][1]))}}}\n")
            elif key[0] not in added:
                out.write(f"  {{pin {{{aliases.get(key[0], key[0])}}} {key[1]} {tcl_net(map_net(new_inputs[key]))}}}\n")
        out.write("}\n")

    logic = [n for n in copied if n not in added]
    coverage = {}
    for name in added:
        cell, pins = new.instances[name]
        for pin in ("GATE", "D"):
            if pin in pins:
                coverage[f"{name}/{pin}"] = bin(new_values[pins[pin]]).count("1")
    with open(args.report, "w") as report:
        report.write(f"old cells {len(old.instances)}, new cells {len(new.instances)}, vectors {WIDTH}\n")
        report.write(f"registers added {len(added)}: {' '.join(added)}\n")
        report.write(f"register inputs and ports changed {len([k for k in changed if k[0] not in added])}\n")
        for key in changed:
            if key[0] not in added:
                report.write(f"  changed {key[0]}/{key[1]}\n")
        report.write(f"registers of the old netlist missing from the new one {len(missing)}\n")
        for name in missing:
            report.write(f"  missing {name}\n")
        report.write(f"cells copied {len(copied)} ({len(added)} registers, {len(logic)} logic)\n")
        kinds = defaultdict(int)
        for name in logic:
            kinds[new.instances[name][0]] += 1
        for cell, count in sorted(kinds.items()):
            report.write(f"  {cell} {count}\n")
        report.write(f"cut points {len(cuts)}\n")
        for net, candidates in sorted(cuts.items()):
            report.write(f"  cut {net} -> {candidates[0]} ({len(candidates)} candidates)\n")
        for key, ones in coverage.items():
            report.write(f"  ones {key} {ones} of {WIDTH}\n")
        report.write(f"patched check: {patched_count} register inputs and ports compared, all equal\n")
    print(open(args.report).read().splitlines()[0])
    print(f"eco1_diff: {len(added)} registers added, {len(logic)} logic cells, "
          f"{len([k for k in changed if k[0] not in added])} pins changed, {len(cuts)} cut points, {len(missing)} registers missing")
    if missing:
        fail(f"{len(missing)} registers of the base block are missing from the new netlist")


class Mismatch(Exception):
    def __init__(self, key, cuts, detail):
        super().__init__(f"{key[0]}/{key[1]}")
        self.key = key
        self.cuts = cuts
        self.detail = detail


def second_signatures(old, new, library, fixed, aliases):
    """Signatures of both netlists from a second, independent set of values."""
    global random_value
    original = random_value

    def reseeded(key):
        return original("second:" + key)

    random_value = reseeded
    try:
        old_values, _ = simulate(old, library, fixed)
        new_values, _ = simulate(new, library, fixed, aliases)
        return old_values, new_values
    finally:
        random_value = original


def check_patch(old, new, library, copied, net_map, changed, added, new_inputs, aliases):
    """Simulate the old netlist with the patch applied, from fresh values, against the new one."""
    global random_value
    original = random_value

    def reseeded(key):
        return original("recheck:" + key)

    random_value = reseeded
    try:
        patched = Netlist.__new__(Netlist)
        patched.ranges = dict(old.ranges)
        patched.ports = dict(old.ports)
        patched.aliases = []
        patched.instances = {name: (cell, dict(pins)) for name, (cell, pins) in old.instances.items()}

        def resolve(ref):
            kind, value = ref
            if kind == "old":
                return value[0]
            if kind == "new":
                return "eco1_" + value
            if kind == "clock":
                return old.port_bits[value][1]
            return "1'b" + value

        for name in copied:
            cell, pins = new.instances[name]
            info = library[cell]
            connections = {}
            for pin, net in pins.items():
                direction = info["pins"].get(pin, {}).get("direction")
                if direction == "input":
                    connections[pin] = resolve(net_map[net]) if net in net_map else resolve(("old", [net]))
                elif direction == "output":
                    connections[pin] = "eco1_" + net
            patched.instances[name if name in added or info["sequential"] else "eco1_" + name] = (cell, connections)
        for key in changed:
            if key[0] == "port":
                continue
            if key[0] in added:
                continue
            patched.instances[aliases.get(key[0], key[0])][1][key[1]] = resolve(net_map[new_inputs[key]])
        port_nets = {}
        for key in changed:
            if key[0] == "port":
                port_nets[key[1]] = resolve(net_map[new.port_bits[key[1]][1]])
        patched.resolve(library)
        for bit, net in port_nets.items():
            patched.port_bits[bit] = ("output", net)
        # Outputs of new registers are reached through their own names
        fixed = {"test_mode": 0}
        patched_values, _ = simulate(patched, library, fixed)
        new_values, _ = simulate(new, library, fixed, aliases)
        def first_differences(net):
            # Mapped nets in the new cone whose values differ while their own inputs agree
            found = []
            seen = set()
            stack = [net]
            while stack:
                top = stack.pop()
                if top in seen:
                    continue
                seen.add(top)
                if top in net_map:
                    mapped = resolve(net_map[top])
                    if mapped in patched_values and patched_values[mapped] == new_values.get(top):
                        continue
                    if net_map[top][0] != "new":
                        found.append((top, "cut"))
                        continue
                driver = new.drivers.get(top)
                if driver is None:
                    found.append((top, "no driver"))
                    continue
                cell, pins = new.instances[driver[0]]
                if library[cell]["sequential"]:
                    found.append((top, "register"))
                    continue
                stack.extend(n for p, n in pins.items() if library[cell]["pins"].get(p, {}).get("direction") == "input")
            return found

        count = 0
        patched_inputs = sequential_inputs(patched, library)
        for key, net in new_inputs.items():
            target = (aliases.get(key[0], key[0]), key[1])
            target = target if target[0] in patched.instances else None
            if target is None or target not in patched_inputs:
                fail(f"patched netlist lacks {key[0]}/{key[1]}")
            if patched_values[patched_inputs[target]] != new_values[net]:
                found = first_differences(net)
                raise Mismatch(key, [n for n, kind in found if kind == "cut"],
                               ", ".join(f"{n} ({kind})" for n, kind in found[:6]) or "no mapped net differs")
            count += 1
        for bit, (direction, net) in new.port_bits.items():
            if direction == "output" and not bit.startswith("scan_out"):
                if patched_values[patched.port_bits[bit][1]] != new_values[net]:
                    fail(f"patched netlist differs from the new one at port {bit}")
                count += 1
        return count
    finally:
        random_value = original


if __name__ == "__main__":
    main()
