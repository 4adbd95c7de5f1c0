#!/usr/bin/env python3
import argparse
import math
import random
import re
import sys
from collections import defaultdict

BLOCK = 8192
# probability of a one in each block of patterns, so that conditions that need
# many ones or many zeros at once still occur
BIASES = [(1, 1), (1, 1), (2, 0), (2, 1), (3, 0), (3, 1), (5, 0), (5, 1)]
WIDTH = BLOCK * len(BIASES)
MASK = (1 << WIDTH) - 1
WEAK = 64
WINDOW = (1 << 64) - 1
CONSTANTS = {"1'b0": 0, "1'b1": MASK}


# Liberty

LIB_TOKEN = re.compile(r'(\w+)\s*\(([^()]*)\)\s*\{|(\})|(\w+)\s*:\s*("[^"]*"|[^;{}]*?)\s*;|\w+\s*\([^;{}]*\)\s*;', re.S)


class Master:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.clock_pins = set()
        self.kind = "comb"
        self.evaluate = None

    def is_buffer(self):
        return self.kind == "comb" and len(self.inputs) == 1 and list(self.outputs.values()) == [self.inputs[0]]

    def is_inverter(self):
        return (self.kind == "comb" and len(self.inputs) == 1
                and list(self.outputs.values()) in (["!" + self.inputs[0]], ["!(" + self.inputs[0] + ")"]))


def read_liberty(paths):
    masters = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
        types = {}
        stack = []
        for match in LIB_TOKEN.finditer(text):
            group, argument, close, key, value = match.groups()
            if group:
                stack.append({"group": group, "name": argument.strip().strip('"'), "attrs": {}, "items": []})
            elif close:
                node = stack.pop()
                if stack:
                    stack[-1]["items"].append(node)
                if node["group"] == "type":
                    types[node["name"]] = int(node["attrs"].get("bit_width", "1"))
                elif node["group"] == "cell":
                    masters[node["name"]] = build_master(node, types)
            elif key and stack:
                stack[-1]["attrs"][key] = value.strip().strip('"')
    return masters


def build_master(node, types):
    master = Master(node["name"])
    groups = {item["group"] for item in node["items"]}
    for item in node["items"]:
        if item["group"] not in ("pin", "bus"):
            continue
        direction = item["attrs"].get("direction")
        names = [item["name"]]
        if item["group"] == "bus":
            width = types.get(item["attrs"].get("bus_type"), 1)
            names = [f"{item['name']}[{bit}]" for bit in range(width)]
        for name in names:
            if direction == "input":
                master.inputs.append(name)
                if item["attrs"].get("clock") == "true":
                    master.clock_pins.add(name)
            elif direction == "output":
                master.outputs[name] = item["attrs"].get("function")
    if "clock_gating_integrated_cell" in node["attrs"]:
        master.kind = "gate"
    elif groups & {"ff", "latch", "ff_bank", "latch_bank"}:
        master.kind = "register"
    elif "statetable" in groups or any(function is None for function in master.outputs.values()):
        master.kind = "macro" if master.outputs else "none"
    elif not master.outputs:
        master.kind = "none"
    if master.kind == "comb":
        master.evaluate = {pin: compile_function(function, master.inputs)
                           for pin, function in master.outputs.items()}
    return master


FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_]\w*|[01]|[!()*&+|^'])")


def compile_function(text, inputs):
    tokens = FUNCTION_TOKEN.findall(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def factor():
        token = take()
        if token == "!":
            result = f"(M ^ {factor()})"
        elif token == "(":
            result = expression()
            take()
        elif token in ("0", "1"):
            result = "0" if token == "0" else "M"
        else:
            result = f"v[{inputs.index(token)}]"
        while peek() == "'":
            take()
            result = f"(M ^ {result})"
        return result

    def product():
        result = factor()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {factor()})"
        return result

    def exclusive():
        result = product()
        while peek() == "^":
            take()
            result = f"({result} ^ {product()})"
        return result

    def expression():
        result = exclusive()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {exclusive()})"
        return result

    source = expression()
    return eval(f"lambda v: {source}", {"M": MASK})


# netlists

NETLIST_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


class Netlist:
    def __init__(self):
        self.ports = {}
        self.instances = {}
        self.ranges = {}

    def drivers_and_loads(self, masters):
        drivers = {}
        loads = defaultdict(list)
        for name, (master_name, pins) in self.instances.items():
            master = masters[master_name]
            for pin, net in pins.items():
                if pin in master.outputs:
                    drivers[net] = (name, pin)
                elif pin in master.inputs:
                    loads[net].append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                drivers[port] = (None, port)
            else:
                loads[port].append((None, port))
        return drivers, loads


def read_netlist(path):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
    tokens = []
    for escaped, word, constant, number, symbol in NETLIST_TOKEN.findall(text):
        tokens.append(escaped or word or constant or number or symbol)
    netlist = Netlist()
    position = 0

    def take(expected=None):
        nonlocal position
        token = tokens[position]
        position += 1
        if expected is not None and token != expected:
            raise SyntaxError(f"{path}: expected {expected} at token {position}, found {token}")
        return token

    def bits(name):
        if name in netlist.ranges:
            high, low = netlist.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def constant_bits(token):
        width, base, digits = re.fullmatch(r"(\d*)'([bBhHdD])(\w+)", token).groups()
        value = int(digits.replace("_", ""), {"b": 2, "h": 16, "d": 10}[base.lower()])
        width = int(width) if width else 32
        return [f"1'b{(value >> index) & 1}" for index in range(width - 1, -1, -1)]

    def expression():
        token = take()
        if token == "{":
            result = []
            while True:
                result += expression()
                if take() == "}":
                    return result
        if "'" in token:
            return constant_bits(token)
        if tokens[position] == "[":
            take("[")
            high = int(take())
            low = high
            if tokens[position] == ":":
                take(":")
                low = int(take())
            take("]")
            step = -1 if high >= low else 1
            return [f"{token}[{index}]" for index in range(high, low + step, step)]
        return bits(token)

    def declaration(kind):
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
            if span:
                netlist.ranges[name] = span
            if kind in ("input", "output", "inout"):
                for bit in bits(name):
                    netlist.ports[bit] = kind
            if take() == ";":
                return

    take("module")
    take()
    while take() != ";":
        pass
    while True:
        token = take()
        if token == "endmodule":
            break
        if token in ("input", "output", "inout", "wire"):
            declaration(token)
        elif token == "assign":
            target = expression()
            take("=")
            source = expression()
            take(";")
            for target_bit, source_bit in zip(target, source):
                netlist.instances[f"assign:{target_bit}"] = ("assign", {"A": source_bit, "X": target_bit})
        else:
            master = token
            if tokens[position] == "#":
                depth = 0
                while True:
                    symbol = take()
                    depth += symbol == "("
                    depth -= symbol == ")"
                    if symbol == ")" and depth == 0:
                        break
            name = take()
            take("(")
            pins = {}
            while tokens[position] != ")":
                take(".")
                pin = take()
                take("(")
                nets = [] if tokens[position] == ")" else expression()
                take(")")
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    for index, net in enumerate(nets):
                        pins[f"{pin}[{len(nets) - 1 - index}]"] = net
                if tokens[position] == ",":
                    take(",")
            take(")")
            take(";")
            netlist.instances[name] = (master, pins)
    return netlist


def assign_master():
    master = Master("assign")
    master.inputs = ["A"]
    master.outputs = {"X": "A"}
    master.evaluate = {"X": lambda v: v[0]}
    return master


# signatures

def register_key(name):
    return re.sub(r"\$_\w+$", "", name)


def random_value(key, seed):
    generator = random.Random(f"{seed}:{key}")
    value = 0
    for index, (count, invert) in enumerate(BIASES):
        word = generator.getrandbits(BLOCK)
        for _ in range(count - 1):
            word = word | generator.getrandbits(BLOCK) if invert else word & generator.getrandbits(BLOCK)
        value |= word << (index * BLOCK)
    return value


def simulate(netlist, masters, seed, cleared=(), held=None):
    drivers, loads = netlist.drivers_and_loads(masters)
    signature = dict(CONSTANTS)
    for port, direction in netlist.ports.items():
        if direction == "input":
            signature[port] = random_value("port:" + port, seed)
    for name, (master_name, pins) in netlist.instances.items():
        master = masters[master_name]
        if master.kind == "register":
            state = 0 if name in cleared else random_value("register:" + register_key(name), seed)
            for pin, function in master.outputs.items():
                if pin in pins:
                    signature[pins[pin]] = state if function in ("IQ", "IQ0") else MASK ^ state
        elif master.kind == "macro" or (held and held.fullmatch(name)):
            for pin in master.outputs:
                if pin in pins:
                    signature[pins[pin]] = random_value(f"macro:{name}/{pin}", seed)
    level = {net: 0 for net in signature}
    undriven = []
    loops = []
    for start in list(drivers) + [net for net in loads]:
        if start in signature:
            continue
        stack = [start]
        active = set()
        while stack:
            net = stack[-1]
            if net in signature:
                stack.pop()
                continue
            driver = drivers.get(net)
            if driver is None or driver[0] is None:
                signature[net] = 0
                undriven.append(net)
                stack.pop()
                continue
            name, _ = driver
            master_name, pins = netlist.instances[name]
            master = masters[master_name]
            inputs = [pins.get(pin, "1'b0") for pin in master.inputs]
            missing = [input_net for input_net in inputs if input_net not in signature]
            if missing:
                if net in active:
                    loops.append(name)
                    signature[net] = 0
                    stack.pop()
                    continue
                active.add(net)
                stack.extend(missing)
                continue
            values = [signature[input_net] for input_net in inputs]
            depth = 1 + max((level.get(input_net, 0) for input_net in inputs), default=0)
            if master.kind == "gate":
                clock = [signature[pins[pin]] for pin in master.clock_pins if pin in pins]
                enable = 0
                for pin in master.inputs:
                    if pin not in master.clock_pins and pin in pins:
                        enable |= signature[pins[pin]]
                for pin in master.outputs:
                    if pin in pins:
                        signature[pins[pin]] = (clock[0] if clock else 0) & enable
                        level[pins[pin]] = depth
            else:
                for pin, evaluate in master.evaluate.items():
                    if pin in pins:
                        signature[pins[pin]] = evaluate(values)
                        level[pins[pin]] = depth
            if net not in signature:
                signature[net] = 0
            stack.pop()
    return signature, level, drivers, loads, undriven, loops


# the port or clock gate behind a clock net, through buffers, inverters and assigns
def clock_root(netlist, masters, drivers, net):
    inverted = False
    for _ in range(100):
        driver = drivers.get(net)
        if driver is None or driver[0] is None:
            return (net, inverted)
        master_name, pins = netlist.instances[driver[0]]
        master = masters[master_name]
        if master.kind == "gate":
            return ("gate:" + register_key(driver[0]), inverted)
        if master.is_inverter():
            inverted = not inverted
        elif not (master.is_buffer() or master_name == "assign"):
            return ("logic:" + net, inverted)
        net = pins[master.inputs[0]]
    return (None, inverted)


def weak(value):
    ones = value.bit_count()
    return ones < WEAK or WIDTH - ones < WEAK


# placement of the base

def read_positions(path):
    positions = {}
    units = 1000
    inside = False
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = component.match(line)
                if match:
                    positions[match.group(1).replace("\\", "")] = (int(match.group(3)), int(match.group(4)))
    return positions, units


# the patch

class Patch:
    def __init__(self, args, masters):
        self.args = args
        self.masters = masters
        self.base = read_netlist(args.base)
        self.patched = read_netlist(args.patched)
        for netlist in (self.base, self.patched):
            for master_name, _ in netlist.instances.values():
                if master_name not in masters:
                    raise SystemExit(f"no Liberty cell {master_name}")
        self.spare_flops, self.spares_used = self.pass_over_spares(args.spare_prefix) if args.spare_prefix else (set(), [])
        # held cells, such as the tie cells of an identification word, are read as named sources
        self.held_cells = re.compile(args.held) if args.held else None
        self.base_signature, self.base_level, self.base_drivers, self.base_loads, base_undriven, base_loops = \
            simulate(self.base, masters, args.seed, held=self.held_cells)
        self.signature, self.level, self.drivers, self.loads, undriven, loops = \
            simulate(self.patched, masters, args.seed, held=self.held_cells)
        self.notes = []
        if base_undriven or undriven:
            self.notes.append(f"undriven nets read as 0: base {len(base_undriven)}, patched {len(undriven)}")
        if base_loops or loops:
            self.notes.append(f"combinational loops cut: base {len(base_loops)}, patched {len(loops)}")
        self.positions, self.units = read_positions(args.placement)

        # base nets by signature, weak ones left out since a rare condition can hide a difference
        self.by_signature = defaultdict(list)
        for net, value in self.base_signature.items():
            if net in CONSTANTS or weak(value) or net not in self.base_drivers \
                    or self.base_drivers[net][0] in self.spare_flops:
                continue
            self.by_signature[value].append(net)
        self.fanout = {net: len(pins) for net, pins in self.base_loads.items()}
        self.original_pins = {(name, pin): net for name, (_, pins) in self.base.instances.items()
                              for pin, net in pins.items()}
        self.new_signature = {}

        self.new_cells = {}
        self.new_nets = []
        self.realised = {}
        self.connections = []
        self.disconnections = []
        self.removed = []
        self.reused = set()
        self.inverted = {}
        self.endpoint_cones = {}
        self.register_map = {}
        self.cell_count = 0
        self.differences = 0
        self.condition_inputs = {}

    # Spares that nothing reads are left out of the comparison and the patch. Their gates and ties
    # go from the base, and their flops keep only their places in the scan chains, with the tied
    # inputs as constants. A spare that is read stays, and is compared like any other cell.
    def pass_over_spares(self, prefix):
        instances = self.base.instances
        drivers, loads = self.base.drivers_and_loads(self.masters)
        named = {name for name in instances if name.startswith(prefix)}

        def readers(name):
            master_name, pins = instances[name]
            return [load for pin in self.masters[master_name].outputs if pin in pins for load in loads.get(pins[pin], [])]

        # scan data pins and ports, also behind the hold buffers of the shift path
        def scan_only(name, depth=0):
            for load, pin in readers(name):
                if load is None or pin == "SCD":
                    continue
                load_master = self.masters[instances[load][0]]
                if depth > 20 or not (load_master.is_buffer() or load_master.is_inverter()) or not scan_only(load, depth + 1):
                    return False
            return True

        unused = set()
        for name in named:
            master_name, pins = instances[name]
            master = self.masters[master_name]
            if master.kind == "register":
                tied = all(drivers.get(pins.get(pin), (None,))[0] in named for pin in ("D", "RESET_B"))
                if tied and scan_only(name):
                    unused.add(name)
            elif master.kind == "comb" and master.inputs and not readers(name):
                unused.add(name)
        for name in named - unused:
            master_name, _ = instances[name]
            if self.masters[master_name].kind == "comb" and not self.masters[master_name].inputs:
                if all(load in unused for load, _ in readers(name)):
                    unused.add(name)

        flops = set()
        for name in sorted(unused):
            master_name, pins = instances[name]
            if self.masters[master_name].kind == "register":
                pins["D"] = "1'b0"
                pins["RESET_B"] = "1'b1"
                flops.add(name)
            else:
                del instances[name]
        self.spares_passed = len(unused)
        return flops, sorted(named - unused)

    # shared points
    def boundary(self, netlist):
        found = {}
        for name, (master_name, pins) in netlist.instances.items():
            if name in self.spare_flops:
                continue
            if self.masters[master_name].kind in ("register", "macro", "gate"):
                found[register_key(name)] = name
        return found

    def position_of(self, name):
        if name in self.positions:
            return self.positions[name]
        if name in self.new_cells:
            return self.new_cells[name]["position"]
        return None

    def driver_position(self, net):
        driver = self.base_drivers.get(net)
        if driver and driver[0]:
            return self.positions.get(driver[0])
        return None

    def nearest(self, candidates, anchor, added=1):
        def distance(net):
            position = self.driver_position(net)
            if position is None or anchor is None:
                return math.inf
            return abs(position[0] - anchor[0]) + abs(position[1] - anchor[1])
        ranked = sorted(candidates, key=lambda net: (self.fanout.get(net, 0) + added > self.args.max_fanout,
                                                     distance(net), net))
        return ranked[0]

    def new_net(self):
        name = f"{self.args.prefix}_net_{len(self.new_nets) + 1}"
        self.new_nets.append(name)
        return name

    def new_cell(self, master, pins, anchor, name=None):
        self.cell_count += 1
        name = name or f"{self.args.prefix}_cell_{self.cell_count}"
        self.new_cells[name] = {"master": master, "pins": pins, "position": anchor}
        for pin, net in pins.items():
            if pin in self.masters[master].inputs and net in self.fanout:
                self.fanout[net] += 1
        return name

    def base_net(self, net):
        self.reused.add(net)
        self.fanout[net] = self.fanout.get(net, 0) + 1
        return net

    # a net of the patched netlist as a net of the patched database
    def realise(self, net, anchor, cone):
        value = self.signature[net]
        if net in CONSTANTS:
            return self.constant(value, anchor, cone)
        # a net that reads a new register has no counterpart in the base, whatever its signature
        reads = net in self.reading_nets
        key = ("reads", net) if reads else value
        if key in self.realised:
            return self.realised[key]
        # a base net far deeper than the patched one would lengthen the path, so its cone is copied
        limit = self.level.get(net, 0) + self.args.level_margin
        same = [] if reads else \
            [candidate for candidate in self.by_signature.get(value, []) if self.base_level[candidate] <= limit]
        inverse = [] if reads else \
            [candidate for candidate in self.by_signature.get(MASK ^ value, []) if self.base_level[candidate] < limit]
        if same:
            result = self.base_net(self.nearest(same, anchor))
            self.realised[key] = result
            return result
        if inverse:
            source = self.base_net(self.nearest(inverse, anchor))
            output = self.invert(source, anchor, cone)
            self.realised[key] = output
            return output
        if not reads:
            for known, net_made in self.new_signature.items():
                if net_made == value:
                    self.realised[key] = known
                    return known
        driver = self.drivers.get(net)
        if driver is None or driver[0] is None:
            raise SystemExit(f"patched net {net} has no driver and no counterpart in the base")
        name, pin = driver
        master_name, pins = self.patched.instances[name]
        master = self.masters[master_name]
        if master.kind == "register":
            output = self.register(name, anchor)
            self.new_signature[output] = value
            self.realised[key] = output
            return output
        if master.kind != "comb":
            raise SystemExit(f"patched {master.kind} {name} has no counterpart in the base")
        if master.is_buffer() or master_name == "assign":
            result = self.realise(pins[master.inputs[0]], anchor, cone)
            self.realised[key] = result
            return result
        connected = {pin: self.realise(pins.get(pin, "1'b0"), anchor, cone) for pin in master.inputs}
        output = self.new_net()
        connected[next(pin for pin in master.outputs if pins.get(pin) == net)] = output
        self.new_signature[output] = value
        self.realised[key] = output
        cone.append(self.new_cell(master_name, connected, anchor))
        return output

    def value_of(self, net):
        if net in self.new_signature:
            return self.new_signature[net]
        return self.base_signature[net]

    def invert(self, source, anchor, cone):
        if source not in self.inverted:
            output = self.new_net()
            cone.append(self.new_cell(self.args.inverter, {"A": source, "Y": output}, anchor))
            self.inverted[source] = output
            self.new_signature[output] = MASK ^ self.value_of(source)
        return self.inverted[source]

    def constant(self, value, anchor, cone):
        tie = self.args.tie_high if value else self.args.tie_low
        pin = self.args.tie_high_pin if value else self.args.tie_low_pin
        output = self.new_net()
        cone.append(self.new_cell(tie, {pin: output}, anchor))
        self.new_signature[output] = value
        return output

    def gather_candidates(self):
        self.literals = []
        for value, nets in self.by_signature.items():
            self.literals.append((value, nets, value & WINDOW))
        self.conditions = []

    # An endpoint that only loses ones (or only gains them) is mended with one gate between its old
    # net and a condition, so that the old cone stays as it is. The condition is an AND of a few
    # existing nets that is true wherever the endpoint changed and false wherever it must stay 1
    # (or 0), chosen greedily on the signatures.
    def difference(self, old, net, anchor, cone):
        span = self.span(old, net)
        if span is None:
            return None
        lost, target, care = span
        found = self.condition(target, care, self.base_level[old] + self.args.level_margin, anchor, cone)
        if found is None:
            return None
        condition, positive = found
        self.base_net(old)
        output = self.new_net()
        if lost and positive:
            cell = self.new_cell(self.args.and_not, {"A": condition, "B_N": old, "Y": output}, anchor)
        elif lost:
            cell = self.new_cell(self.args.and_gate, {"A": old, "B": condition, "X": output}, anchor)
        elif positive:
            cell = self.new_cell(self.args.or_gate, {"A": old, "B": condition, "X": output}, anchor)
        else:
            cell = self.new_cell(self.args.or_not, {"A_N": old, "B": condition, "Y": output}, anchor)
        self.new_signature[output] = self.signature[net]
        cone.append(cell)
        self.differences += 1
        return output

    # patterns where the endpoint changed, and where it must keep its old value
    def span(self, old, net):
        if old not in self.base_signature or net in CONSTANTS or net in self.reading_nets:
            return None
        before = self.base_signature[old]
        after = self.signature[net]
        lost = before & ~after & MASK
        gained = after & ~before & MASK
        if lost and gained:
            return None
        target = lost or gained
        # a rare difference is seen at too few patterns to choose a condition by
        if target.bit_count() < 4 * WEAK:
            return None
        return lost, target, after if lost else MASK ^ after

    # literals that can serve the conditions of several endpoints, such as a lane's underrun
    def share_literals(self, changed):
        targets = []
        for base_name, pin, net in changed:
            span = self.span(self.base.instances[base_name][1].get(pin), net)
            if span:
                targets.append((span[1], span[1] & WINDOW))
        self.popular = set()
        for value, nets, window in self.literals:
            for inverted in (False, True):
                literal_value = MASK ^ value if inverted else value
                literal_window = literal_value & WINDOW
                covered = sum(1 for target, target_window in targets
                              if literal_window & target_window == target_window and literal_value & target == target)
                if covered >= 2:
                    self.popular.add((value, inverted))

    def condition(self, target, care, depth, anchor, cone):
        for value, condition, positive in self.conditions:
            if value & target == target and value & care == 0:
                return condition, positive
        target_window = target & WINDOW
        literals = []
        for value, nets, window in self.literals:
            nets = [net for net in nets if self.base_level[net] < depth]
            if not nets:
                continue
            if window & target_window == target_window and value & target == target:
                literals.append((value, nets, False, (value, False) in self.popular))
            elif window & target_window == 0 and value & target == 0:
                literals.append((MASK ^ value, nets, True, (value, True) in self.popular))
        chosen = self.cover([literal for literal in literals if literal[3]], care) or self.cover(literals, care)
        if not chosen:
            return None
        inputs = [(self.base_net(self.nearest(nets, anchor)), inverted) for _, nets, inverted, _ in chosen]
        current = MASK
        for value, _, _, _ in chosen:
            current &= value
        condition, positive = self.conjunction(inputs, anchor, cone)
        self.new_signature[condition] = current if positive else MASK ^ current
        self.conditions.append((current, condition, positive))
        self.condition_inputs[condition] = inputs
        return condition, positive

    # greedy: each literal takes away as many of the patterns that must stay as it can
    def cover(self, literals, care):
        chosen = []
        current = MASK
        for _ in range(self.args.condition_inputs):
            remaining = (current & care).bit_count()
            if remaining == 0:
                return chosen
            best = min(literals, key=lambda literal: ((current & literal[0] & care).bit_count(), literal[2],
                                                      min(self.base_level[net] for net in literal[1])),
                       default=None)
            if best is None or (current & best[0] & care).bit_count() >= remaining:
                return None
            chosen.append(best)
            current &= best[0]
        return chosen if current & care == 0 else None

    # an AND of literals in one cell where the library has one, as the condition or its complement
    def conjunction(self, inputs, anchor, cone):
        negative = [net for net, inverted in inputs if inverted]
        positive = [net for net, inverted in inputs if not inverted]
        if len(inputs) == 1 and not negative:
            return positive[0], True
        if len(inputs) == 1:
            return negative[0], False
        output = self.new_net()
        if not negative:
            master = self.args.and_masters[len(inputs) - 2]
            pins, result = dict(zip(self.masters[master].inputs, positive)), True
        elif not positive:
            master = self.args.nor_masters[len(inputs) - 2]
            pins, result = dict(zip(self.masters[master].inputs, negative)), True
        elif len(inputs) == 2:
            master = self.args.and_not
            pins, result = {"A": negative[0], "B_N": positive[0]}, True
        elif len(inputs) == 3 and len(negative) == 1:
            master = self.args.nand_not
            pins, result = {"A_N": negative[0], "B": positive[0], "C": positive[1]}, False
        else:
            master = self.args.and_masters[len(inputs) - 2]
            nets = positive + [self.invert(net, anchor, cone) for net in negative]
            pins, result = dict(zip(self.masters[master].inputs, nets)), True
        pins[next(iter(self.masters[master].outputs))] = output
        cone.append(self.new_cell(master, pins, anchor))
        return output, result

    # new registers become scan flops beside a flop of the same clock
    def register(self, name, anchor):
        if name in self.register_map:
            return self.register_map[name]["output"]
        master_name, pins = self.patched.instances[name]
        master = self.masters[master_name]
        twin = re.sub(r"^sg13g2_(dfrbpq?_[12])$", r"sg13g2_s\1", master_name)
        if twin not in self.masters:
            raise SystemExit(f"no scan twin for {master_name} of {name}")
        outputs = [pin for pin in master.outputs if pin in pins]
        output_net = self.new_net()
        self.register_map[name] = {"output": output_net, "twin": twin, "anchor": anchor}
        self.new_signature[output_net] = self.signature[pins[outputs[0]]]
        return output_net

    # A new register stands among the registers of its own module, so that the logic that reads it
    # stays local there and only its next-state inputs cross the die.
    def module_anchor(self, name):
        stem = name.split("$")[0]
        if "." not in stem:
            return None
        prefix = stem.rsplit(".", 1)[0] + "."
        points = [self.positions[base] for base, (master_name, _) in self.base.instances.items()
                  if base.startswith(prefix) and base in self.positions and self.masters[master_name].kind == "register"]
        if not points:
            return None
        xs = sorted(point[0] for point in points)
        ys = sorted(point[1] for point in points)
        return (xs[len(xs) // 2], ys[len(ys) // 2])

    def build_registers(self):
        done = set()
        while len(done) < len(self.register_map):
            for name in list(self.register_map):
                if name in done:
                    continue
                done.add(name)
                entry = self.register_map[name]
                master_name, pins = self.patched.instances[name]
                master = self.masters[master_name]
                clock_pin = next(iter(master.clock_pins))
                neighbour = self.clock_neighbour(self.patched_clock(pins[clock_pin]), entry["anchor"], name)
                neighbour_pins = self.base.instances[neighbour][1]
                # beside its clock neighbour, so that the leaf gains no long wire
                anchor = self.positions.get(neighbour) or entry["anchor"]
                entry["anchor"] = anchor
                cone = []
                connected = {}
                for pin in master.inputs:
                    if pin in master.clock_pins:
                        continue
                    connected[pin] = self.realise(pins.get(pin, "1'b0"), anchor, cone)
                connected[outputs_of(master, pins)[0]] = entry["output"]
                connected[clock_pin] = self.base_net(neighbour_pins[clock_pin])
                connected["SCE"] = self.base_net(neighbour_pins["SCE"])
                # inserted ahead of the neighbour in its chain
                connected["SCD"] = self.base_net(neighbour_pins["SCD"])
                neighbour_pins["SCD"] = entry["output"]
                self.disconnections.append((neighbour, "SCD"))
                self.connections.append((neighbour, "SCD", neighbour_pins["SCD"]))
                self.new_cell(entry["twin"], connected, anchor, name=name)
                self.endpoint_cones[name] = cone
                entry["neighbour"] = neighbour

    def patched_clock(self, net):
        return clock_root(self.patched, self.masters, self.drivers, net)

    def base_clock(self, net):
        return clock_root(self.base, self.masters, self.base_drivers, net)

    # The new flop goes ahead of a flop of its clock in that flop's chain, so that both share a
    # clock leaf and the shift path into the neighbour keeps its hold. Its scan input then reads
    # the neighbour's predecessor, which must not be the first stage of a synchronizer.
    def clock_neighbour(self, clock, anchor, name):
        candidates = []
        for base_name, (master_name, pins) in self.base.instances.items():
            if self.masters[master_name].kind != "register" or "SCD" not in pins or base_name in self.spare_flops:
                continue
            clock_net = pins.get("CLK")
            if clock_net is None or self.base_clock(clock_net) != clock:
                continue
            position = self.positions.get(base_name)
            if position is None:
                continue
            full = self.fanout.get(clock_net, 0) + 1 > self.args.max_fanout \
                or self.fanout.get(pins["SCE"], 0) + 1 > self.args.max_fanout
            # a leaf driven by a small buffer has no slew to spare for another sink
            driver = self.base_drivers.get(clock_net)
            weak = driver is None or driver[0] is None \
                or re.search(r"_(1|2)$", self.base.instances[driver[0]][0]) is not None
            distance = abs(position[0] - anchor[0]) + abs(position[1] - anchor[1]) if anchor else 0
            candidates.append((full, distance + (200 * self.units if weak else 0), base_name))
        # A predecessor that reads ports or other clocks, gated ones included, but is no first stage
        # of a synchronizer also serves. It counts as 250 um further than one that reads its own
        # clock alone, the kind that every signed-off revision took. Where the register block's
        # chains ran through the first kind only, that kind alone put the flags 500 um from their logic.
        best = None
        for full, distance, base_name in sorted(candidates):
            if best is not None and (full, distance) >= best[0]:
                break
            source = self.scan_source(self.base.instances[base_name][1]["SCD"])
            if self.internal(source):
                key = (full, distance)
            elif self.not_synchronizer(source):
                key = (full, distance + 250 * self.units)
            else:
                continue
            if best is None or key < best[0]:
                best = (key, base_name)
        if best is None:
            raise SystemExit(f"no flop of the same clock as {name} in the base")
        return best[1]

    def scan_source(self, net):
        for _ in range(100):
            driver = self.base_drivers.get(net)
            if driver is None or driver[0] is None:
                return None
            master_name, pins = self.base.instances[driver[0]]
            master = self.masters[master_name]
            if master.kind == "register":
                return driver[0]
            if master.kind != "comb" or len(master.inputs) != 1:
                return None
            net = pins[master.inputs[0]]
        return None

    # a register whose data comes from registers of its own clock alone
    def internal(self, name):
        if name is None:
            return False
        master_name, pins = self.base.instances[name]
        clock = self.base_clock(pins["CLK"])
        pending = [pins["D"]]
        seen = set()
        registers = 0
        while pending and len(seen) < 5000:
            net = pending.pop()
            if net in seen or net in CONSTANTS:
                continue
            seen.add(net)
            driver = self.base_drivers.get(net)
            if driver is None or driver[0] is None:
                return False
            source_master, source_pins = self.base.instances[driver[0]]
            kind = self.masters[source_master].kind
            if kind == "register":
                registers += 1
                if self.base_clock(source_pins["CLK"]) != clock:
                    return False
            elif kind == "comb":
                pending += [source_pins[pin] for pin in self.masters[source_master].inputs if pin in source_pins]
            elif kind != "macro":
                return False
        return registers > 0

    # The first stage of a synchronizer takes its data straight, through buffers and inverters
    # alone, from a register of another clock domain or from a port, or holds a constant as a reset
    # synchronizer does. A clock gate starts no domain of its own.
    def not_synchronizer(self, name):
        if name is None:
            return False
        pins = self.base.instances[name][1]
        domain = self.base_domain(pins["CLK"])
        net = pins["D"]
        for _ in range(100):
            if net in CONSTANTS:
                return False
            driver = self.base_drivers.get(net)
            if driver is None or driver[0] is None:
                return False
            source_master, source_pins = self.base.instances[driver[0]]
            master = self.masters[source_master]
            if master.kind == "register":
                return self.base_domain(source_pins["CLK"]) == domain
            if not (master.is_buffer() or master.is_inverter() or source_master == "assign"):
                break
            net = source_pins[master.inputs[0]]
        pending = [net]
        seen = set()
        while pending and len(seen) < 5000:
            net = pending.pop()
            if net in seen or net in CONSTANTS:
                continue
            seen.add(net)
            driver = self.base_drivers.get(net)
            if driver is None or driver[0] is None:
                continue
            source_master, source_pins = self.base.instances[driver[0]]
            kind = self.masters[source_master].kind
            if kind in ("register", "macro"):
                return True
            if kind == "comb":
                pending += [source_pins[pin] for pin in self.masters[source_master].inputs if pin in source_pins]
        return False

    def base_domain(self, net):
        for _ in range(100):
            driver = self.base_drivers.get(net)
            if driver is None or driver[0] is None:
                return net
            master_name, pins = self.base.instances[driver[0]]
            master = self.masters[master_name]
            if master.kind == "gate":
                net = pins[next(iter(master.clock_pins))]
            elif master.is_buffer() or master.is_inverter() or master_name == "assign":
                net = pins[master.inputs[0]]
            else:
                return "logic:" + net
        return "loop:" + net

    # endpoints
    def compare(self):
        base_boundary = self.boundary(self.base)
        patched_boundary = self.boundary(self.patched)
        changed = []
        new_registers = []
        for key, name in sorted(patched_boundary.items()):
            master_name, pins = self.patched.instances[name]
            master = self.masters[master_name]
            if key not in base_boundary:
                if master.kind != "register":
                    raise SystemExit(f"new {master.kind} {name}: only registers can be added")
                new_registers.append(name)
                continue
            base_name = base_boundary[key]
            base_pins = self.base.instances[base_name][1]
            for pin in master.inputs:
                net = pins.get(pin, "1'b0")
                base_net = base_pins.get(pin, "1'b0")
                if pin in master.clock_pins:
                    if self.patched_clock(net) != self.base_clock(base_net):
                        raise SystemExit(f"clock of {name} changed: the clock tree is frozen")
                elif self.signature[net] != self.base_signature.get(base_net):
                    changed.append((base_name, pin, net))
        missing = sorted(set(base_boundary) - set(patched_boundary))
        if missing:
            self.notes.append(f"{len(missing)} registers or macros of the base have no counterpart, first {missing[0]}")
        for port, direction in sorted(self.patched.ports.items()):
            if direction != "output" or any(re.fullmatch(pattern, port) for pattern in self.args.ignore_port):
                continue
            if self.signature.get(port) != self.base_signature.get(port):
                raise SystemExit(f"output {port} changed: ports are frozen")
        return changed, new_registers

    # patched nets that read a new register, through logic and clock gates
    def reading(self, new_registers):
        loads = defaultdict(list)
        for name, (master_name, pins) in self.patched.instances.items():
            master = self.masters[master_name]
            if master.kind not in ("comb", "gate"):
                continue
            for pin in master.inputs:
                if pin in pins:
                    loads[pins[pin]].append(name)
        found = set()
        pending = []
        for name in new_registers:
            master_name, pins = self.patched.instances[name]
            pending += [pins[pin] for pin in outputs_of(self.masters[master_name], pins)]
        while pending:
            net = pending.pop()
            if net in found:
                continue
            found.add(net)
            for name in loads.get(net, []):
                master_name, pins = self.patched.instances[name]
                pending += [pins[pin] for pin in outputs_of(self.masters[master_name], pins)]
        return found

    def run(self):
        changed, new_registers = self.compare()
        reading = self.reading(new_registers)
        self.reading_nets = reading
        # an endpoint that reads a new register has changed even where the patterns missed it
        base_boundary = self.boundary(self.base)
        listed = {(base_name, pin) for base_name, pin, _ in changed}
        for key, name in sorted(self.boundary(self.patched).items()):
            if key not in base_boundary:
                continue
            master_name, pins = self.patched.instances[name]
            master = self.masters[master_name]
            for pin in master.inputs:
                if pin in master.clock_pins or (base_boundary[key], pin) in listed:
                    continue
                if pins.get(pin) in reading:
                    changed.append((base_boundary[key], pin, pins[pin]))
        self.changed = changed
        self.new_registers = new_registers

        self.gather_candidates()
        remaining = self.rewire(changed)
        self.share_literals(remaining)
        for base_name, pin, net in remaining:
            anchor = self.positions.get(base_name)
            cone = []
            old = self.base.instances[base_name][1].get(pin)
            result = self.difference(old, net, anchor, cone)
            if result is None:
                result = self.realise(net, anchor, cone)
            self.disconnections.append((base_name, pin))
            self.connections.append((base_name, pin, result))
            self.base.instances[base_name][1][pin] = result
            if old in self.fanout:
                self.fanout[old] -= 1
            self.endpoint_cones[f"{base_name}/{pin}"] = cone
        for name in new_registers:
            if name not in self.register_map:
                self.register(name, None)
        for name, entry in self.register_map.items():
            entry["anchor"] = self.module_anchor(name) or entry["anchor"]
            if entry["anchor"] is None:
                entry["anchor"] = self.centre([self.positions[base] for base, _, _ in changed] or [(0, 0)])
        self.build_registers()
        self.split_fanout()
        self.sweep()
        self.place()

    # Rectification by substitution. The loads that a base net has inside the changed cones move to
    # another net, an existing one or a cheap one of the patch, where re-simulating the cone with
    # that net in place gives every endpoint those loads reach its patched signature. Moving an input
    # pin adds no cell, and the old driver is swept once it has no loads.
    def rewire(self, changed):
        self.rewired = []
        self.rewired_endpoints = set()
        self.live_loads = defaultdict(list)
        for name, (master_name, pins) in self.base.instances.items():
            master = self.masters[master_name]
            for pin, net in pins.items():
                if pin in master.inputs and pin not in master.clock_pins:
                    self.live_loads[net].append((name, pin))
        for port, direction in self.base.ports.items():
            if direction == "output":
                self.live_loads[port].append((None, port))
        pending = {(name, pin): net for name, pin, net in changed}
        self.cleared_signature = {}
        if self.new_registers:
            self.cleared_signature = simulate(self.patched, self.masters, self.args.seed, set(self.new_registers),
                                              held=self.held_cells)[0]
        self.patched_cones = {}
        self.copy_costs = {}
        # lazy greedy: the cheapest substitution for each endpoint it mends goes first, checked again
        # against the netlist as it stands when its turn comes
        for _ in range(self.args.rewire_rounds):
            cone, depth, reach = self.changed_cone(pending)
            ranked = []
            for net in depth:
                found = self.substitute(net, self.moved_loads(net, cone, pending), pending)
                if found:
                    ranked.append((found[1] / len(found[0]), -len(found[0]), net))
            progress = False
            for ratio, _, net in sorted(ranked):
                if not pending:
                    break
                loads = self.moved_loads(net, cone, pending)
                found = self.substitute(net, loads, pending)
                if found is None or found[1] / len(found[0]) > ratio:
                    continue
                fixed, cost, target, kind = found
                self.apply_rewire(net, loads, target, kind, fixed, pending)
                progress = True
            if not progress:
                break
        return [(name, pin, net) for name, pin, net in changed if (name, pin) not in self.rewired_endpoints]

    def moved_loads(self, net, cone, pending):
        loads = [load for load in self.live_loads.get(net, [])
                 if load[0] is not None and (load[0] in cone or load in pending)]
        return [] if any(name in self.removed for name, _ in loads) else loads

    # base cells that would be left without loads
    def swept(self, net, loads):
        gone = set(loads)
        pending = [net]
        count = 0
        seen = set()
        while pending and count < 50:
            item = pending.pop()
            if item in seen or item in CONSTANTS:
                continue
            seen.add(item)
            if not all(load in gone for load in self.live_loads.get(item, [])):
                continue
            name = self.live_driver(item)
            if name is None or name in self.removed:
                continue
            master_name, pins = self.base.instances[name]
            master = self.masters[master_name]
            if master.kind != "comb" or master_name == "assign":
                continue
            if self.held_cells and self.held_cells.fullmatch(name):
                continue
            if not all(all(load in gone for load in self.live_loads.get(pins[pin], []))
                       for pin in master.outputs if pin in pins):
                continue
            count += 1
            for pin in master.inputs:
                if pin in pins:
                    gone.add((name, pin))
                    pending.append(pins[pin])
        return count

    # comb cells and nets behind the pending endpoints, with their depth and how many endpoints they reach
    def changed_cone(self, pending):
        cone = set()
        depth = {}
        reach = defaultdict(int)
        for name, pin in pending:
            start = self.base.instances[name][1].get(pin)
            frontier = [start]
            seen = {start}
            for level in range(1, self.args.rewire_depth + 1):
                following = []
                for net in frontier:
                    if net in CONSTANTS:
                        continue
                    depth[net] = min(depth.get(net, level), level)
                    reach[net] += 1
                    driver = self.base_drivers.get(net)
                    if not driver or driver[0] is None or driver[0] in self.removed:
                        continue
                    master_name, pins = self.base.instances[driver[0]]
                    if self.masters[master_name].kind != "comb":
                        continue
                    cone.add(driver[0])
                    for input_pin in self.masters[master_name].inputs:
                        source = pins.get(input_pin)
                        if source is not None and source not in seen:
                            seen.add(source)
                            following.append(source)
                frontier = following
        return cone, depth, reach

    def pin_value(self, key, overrides, values):
        if key in overrides:
            return overrides[key]
        name, pin = key
        net = pin if name is None else self.base.instances[name][1].get(pin, "1'b0")
        return values[net] if net in values else self.value_of(net)

    # signatures of the fanout of some overridden load pins, and of the endpoints they reach
    def propagate(self, overrides):
        region = set()
        endpoints = set()
        pending = list(overrides)
        while pending:
            name, pin = pending.pop()
            if name is None:
                endpoints.add((name, pin))
                continue
            master_name, pins = self.base.instances[name]
            master = self.masters[master_name]
            if master.kind != "comb":
                if pin not in master.clock_pins:
                    endpoints.add((name, pin))
                continue
            if name in region:
                continue
            region.add(name)
            if len(region) > self.args.rewire_region:
                return None
            for output in outputs_of(master, pins):
                pending += self.live_loads.get(pins[output], [])
        # topological order inside the region
        inputs_inside = {}
        users = defaultdict(list)
        for name in region:
            master_name, pins = self.base.instances[name]
            master = self.masters[master_name]
            count = 0
            for pin in master.inputs:
                driver = self.live_driver(pins.get(pin))
                if driver in region:
                    count += 1
                    users[driver].append(name)
            inputs_inside[name] = count
        ready = [name for name, count in inputs_inside.items() if count == 0]
        values = {}
        done = 0
        while ready:
            name = ready.pop()
            done += 1
            master_name, pins = self.base.instances[name]
            master = self.masters[master_name]
            arguments = [self.pin_value((name, pin), overrides, values) for pin in master.inputs]
            for pin, evaluate in master.evaluate.items():
                if pin in pins:
                    values[pins[pin]] = evaluate(arguments)
            for user in users[name]:
                inputs_inside[user] -= 1
                if inputs_inside[user] == 0:
                    ready.append(user)
        if done != len(region):
            return None
        return values, {key: self.pin_value(key, overrides, values) for key in endpoints}

    def live_driver(self, net):
        driver = self.base_drivers.get(net)
        return driver[0] if driver else None

    def endpoint_target(self, key, pending):
        if key in pending:
            return self.signature[pending[key]]
        return self.pin_value(key, {}, {})

    # the signature that the moved loads need, as patterns that must be one and patterns that must be zero
    def substitute(self, net, loads, pending):
        old = self.value_of(net)
        flipped = MASK ^ old
        result = self.propagate({load: flipped for load in loads})
        if result is None:
            return None
        values, endpoints = result
        # An endpoint that reads a new register takes a net of the patch that equals the moved net
        # on every pattern once the new registers are cleared, so that it differs only through them.
        # The others must show their change on enough patterns, because a net that fits only where
        # the patterns look can differ at a rare address or state. Without the first rule two
        # read-data bits failed the equivalence check.
        fixed = [key for key in endpoints if key in pending]
        reads = any(pending[key] in self.reading_nets for key in fixed)
        seen = [key for key in fixed
                if (self.pin_value(key, {}, {}) ^ self.signature[pending[key]]).bit_count() >= 4 * WEAK]
        if not (reads or seen):
            return None
        keep = MASK
        flip = MASK
        for key, value in endpoints.items():
            want = self.endpoint_target(key, pending)
            keep &= MASK ^ (self.pin_value(key, {}, {}) ^ want)
            flip &= MASK ^ (value ^ want)
        if keep | flip != MASK:
            return None
        only_keep = keep & ~flip & MASK
        only_flip = flip & ~keep & MASK
        one = (only_keep & old) | (only_flip & flipped)
        zero = (only_keep & flipped) | (only_flip & old)
        region_nets = set(values) | {net}
        found = self.find_target(one, zero, net, loads, fixed, pending, region_nets, reads)
        if found is None:
            return None
        cost, target, kind = found
        cost += self.swept(net, loads)
        # an endpoint that reads a new register otherwise has its whole cone copied
        if cost > (sum(min(self.copy_cost(pending[key], self.args.rewire_depth), 20) for key in fixed) if reads
                   else len(fixed)):
            return None
        return fixed, cost, target, kind

    def patched_cone(self, net):
        if net in self.patched_cones:
            return self.patched_cones[net]
        found = []
        frontier = [net]
        seen = {net}
        for _ in range(self.args.rewire_depth):
            following = []
            for item in frontier:
                found.append(item)
                driver = self.drivers.get(item)
                if not driver or driver[0] is None:
                    continue
                master_name, pins = self.patched.instances[driver[0]]
                if self.masters[master_name].kind != "comb":
                    continue
                for pin in self.masters[master_name].inputs:
                    source = pins.get(pin)
                    if source is not None and source not in seen:
                        seen.add(source)
                        following.append(source)
            frontier = following
        self.patched_cones[net] = found
        return found

    # cells that copying a patched net would add, where no base net stands in for it
    def copy_cost(self, net, limit):
        if net in self.copy_costs:
            return self.copy_costs[net]
        self.copy_costs[net] = math.inf
        cost = math.inf
        value = self.signature.get(net)
        driver = self.drivers.get(net)
        if net in CONSTANTS:
            cost = 1
        elif value is None:
            cost = math.inf
        elif net in self.reading_nets and driver and driver[0] in self.new_registers:
            cost = 0
        elif net in self.reading_nets:
            cost = self.copy_inputs(driver, limit)
        elif self.by_signature.get(value):
            cost = 0
        elif self.by_signature.get(MASK ^ value):
            cost = 1
        else:
            cost = self.copy_inputs(driver, limit)
        self.copy_costs[net] = cost
        return cost

    def copy_inputs(self, driver, limit):
        if not driver or driver[0] is None or limit <= 0:
            return math.inf
        master_name, pins = self.patched.instances[driver[0]]
        master = self.masters[master_name]
        if master.kind != "comb":
            return math.inf
        extra = 0 if master.is_buffer() or master_name == "assign" else 1
        return extra + sum(self.copy_cost(pins.get(pin, "1'b0"), limit - 1) for pin in master.inputs)

    def fits(self, value, one, zero):
        return value & zero == 0 and one & ~value & MASK == 0

    def find_target(self, one, zero, net, loads, fixed, pending, region_nets, reads):
        limit = self.base_level.get(net, 0) + self.args.level_margin
        anchor = self.centre([self.positions.get(name) for name, _ in loads])
        options = []
        base_pool = set()
        patched_pool = []
        for key in fixed:
            for item in self.patched_cone(pending[key]):
                patched_pool.append(item)
                value = self.signature.get(item)
                if value is not None and item not in self.reading_nets and not reads:
                    base_pool.update(self.by_signature.get(value, []))
                    base_pool.update(self.by_signature.get(MASK ^ value, []))
        for candidate in base_pool:
            if candidate in region_nets or candidate in CONSTANTS or candidate not in self.base_drivers:
                continue
            if self.base_level.get(candidate, 0) > limit or self.live_driver(candidate) in self.removed:
                continue
            value = self.value_of(candidate)
            full = self.fanout.get(candidate, 0) + len(loads) > self.args.max_fanout
            if self.fits(value, one, zero):
                options.append((int(full), self.distance(candidate, anchor), candidate, "base"))
            elif self.fits(MASK ^ value, one, zero):
                options.append((1 + int(full and candidate not in self.inverted), self.distance(candidate, anchor),
                                candidate, "invert"))
        for candidate in patched_pool:
            value = self.signature.get(candidate)
            if value is None or (candidate in self.reading_nets) != reads or not self.fits(value, one, zero):
                continue
            if reads and self.cleared_signature.get(candidate) != self.value_of(net):
                continue
            if self.level.get(candidate, 0) > limit + 1:
                continue
            cost = self.copy_cost(candidate, self.args.rewire_depth)
            if cost < math.inf:
                options.append((max(cost, 1), 0, candidate, "copy"))
        if not options:
            return None
        cost, _, target, kind = min(options)
        return cost, target, kind

    def distance(self, net, anchor):
        position = self.driver_position(net)
        if position is None or anchor is None:
            return math.inf
        return abs(position[0] - anchor[0]) + abs(position[1] - anchor[1])

    def connect(self, name, pin, net):
        if (name, pin) not in self.disconnections:
            self.disconnections.append((name, pin))
        self.connections = [entry for entry in self.connections if entry[:2] != (name, pin)]
        self.connections.append((name, pin, net))

    def apply_rewire(self, net, loads, target, kind, fixed, pending):
        anchor = self.centre([self.positions.get(name) for name, _ in loads])
        cone = []
        if kind == "base":
            if self.fanout.get(target, 0) + len(loads) > self.args.max_fanout:
                result = self.duplicate(target, anchor, cone)
            else:
                self.reused.add(target)
                result = target
        elif kind == "invert":
            result = self.invert(self.base_net(target), anchor, cone)
        else:
            result = self.realise(target, anchor, cone)
            if result in self.base_drivers and self.fanout.get(result, 0) + len(loads) > self.args.max_fanout:
                result = self.duplicate(result, anchor, cone)
        value = self.value_of(result)
        propagated = self.propagate({load: value for load in loads})
        values, endpoints = propagated
        for key, endpoint_value in endpoints.items():
            if endpoint_value != self.endpoint_target(key, pending):
                raise SystemExit(f"substitution of {net} by {result} misses endpoint {key}")
        for name, pin in loads:
            self.base.instances[name][1][pin] = result
            self.live_loads[net].remove((name, pin))
            self.live_loads[result].append((name, pin))
            self.fanout[net] = self.fanout.get(net, 1) - 1
            self.fanout[result] = self.fanout.get(result, 0) + 1
            self.connect(name, pin, result)
        for changed_net, changed_value in values.items():
            old = self.base_signature.get(changed_net)
            if old == changed_value or changed_net not in self.base_signature:
                continue
            if changed_net in self.by_signature.get(old, []):
                self.by_signature[old].remove(changed_net)
            self.base_signature[changed_net] = changed_value
        for key in fixed:
            del pending[key]
            self.rewired_endpoints.add(key)
            self.endpoint_cones[f"{key[0]}/{key[1]}"] = cone
        self.rewired.append((net, result, len(loads), [f"{name}/{pin}" for name, pin in fixed], len(cone)))

    # a copy of a driver, for a net that has no fanout to spare
    def duplicate(self, net, anchor, cone):
        name = self.live_driver(net)
        master_name, pins = self.base.instances[name]
        master = self.masters[master_name]
        if master.kind != "comb":
            self.reused.add(net)
            return net
        output = self.new_net()
        connected = {pin: self.base_net(pins[pin]) for pin in master.inputs if pin in pins}
        output_pin = next(pin for pin in master.outputs if pins.get(pin) == net)
        connected[output_pin] = output
        cone.append(self.new_cell(master_name, connected, anchor))
        self.new_signature[output] = self.value_of(net)
        return output

    # nets of the patch above the fanout limit get copies of their driver
    def split_fanout(self):
        loads = defaultdict(list)
        drivers = {}
        for name, cell in self.new_cells.items():
            master = self.masters[cell["master"]]
            for pin, net in cell["pins"].items():
                if pin in master.outputs:
                    drivers[net] = name
                else:
                    loads[net].append((name, pin))
        for base_name, pin, net in self.connections:
            loads[net].append((base_name, pin))
        for net, pins in list(loads.items()):
            driver = drivers.get(net)
            if driver is None or len(pins) <= self.args.max_fanout or driver in self.register_map:
                continue
            cell = self.new_cells[driver]
            output_pin = next(pin for pin, value in cell["pins"].items() if value == net)
            groups = [pins[index:index + self.args.max_fanout] for index in range(0, len(pins), self.args.max_fanout)]
            for group in groups[1:]:
                copy_net = self.new_net()
                self.new_signature[copy_net] = self.new_signature.get(net, 0)
                copy_pins = dict(cell["pins"])
                copy_pins[output_pin] = copy_net
                self.new_cell(cell["master"], copy_pins, cell["position"])
                for load_name, load_pin in group:
                    if load_name in self.new_cells:
                        self.new_cells[load_name]["pins"][load_pin] = copy_net
                    else:
                        self.connections = [(name, pin, copy_net if (name, pin) == (load_name, load_pin) else value)
                                            for name, pin, value in self.connections]
                        self.base.instances[load_name][1][load_pin] = copy_net
            self.notes.append(f"{net} split into {len(groups)} drivers for {len(pins)} loads")

    # base cells without loads once the endpoints have moved
    def sweep(self):
        loads = defaultdict(set)
        for name, (master_name, pins) in self.base.instances.items():
            master = self.masters[master_name]
            for pin, net in pins.items():
                if pin in master.inputs:
                    loads[net].add((name, pin))
        for port, direction in self.base.ports.items():
            if direction == "output":
                loads[port].add((None, port))
        for cell in self.new_cells.values():
            master = self.masters[cell["master"]]
            for pin, net in cell["pins"].items():
                if pin in master.inputs:
                    loads[net].add(("new", pin))
        pending = sorted({old for old in (self.base_drivers_net(name, pin) for name, pin in self.disconnections) if old})
        while pending:
            net = pending.pop()
            if loads.get(net):
                continue
            driver = self.base_drivers.get(net)
            if not driver or driver[0] is None or driver[0] in self.removed:
                continue
            name = driver[0]
            master_name, pins = self.base.instances[name]
            master = self.masters[master_name]
            if master.kind != "comb" or master_name == "assign":
                continue
            if any(loads.get(pins[pin]) for pin in master.outputs if pin in pins):
                continue
            self.removed.append(name)
            for pin in master.inputs:
                if pin in pins:
                    loads[pins[pin]].discard((name, pin))
                    pending.append(pins[pin])

    # base nets whose every pin went with the edits
    def empty_nets(self):
        removed = set(self.removed)
        disconnected = set(self.disconnections)
        used = set()
        for cell in self.new_cells.values():
            used |= set(cell["pins"].values())
        used |= {net for _, _, net in self.connections}
        candidates = {self.original_pins[key] for key in disconnected if key in self.original_pins}
        for name in removed:
            candidates |= set(self.base.instances[name][1].values())
        empty = []
        for net in sorted(candidates - used - set(CONSTANTS)):
            pins = []
            if net in self.base_drivers:
                pins.append(self.base_drivers[net])
            pins += self.base_loads.get(net, [])
            if all(name is not None and (name in removed or (name, pin) in disconnected) for name, pin in pins):
                empty.append(net)
        return empty

    def base_drivers_net(self, name, pin):
        return self.original_pins.get((name, pin))

    # each new cell at the centre of what it connects to
    def centre(self, points):
        points = [point for point in points if point is not None]
        if not points:
            return None
        return (sum(point[0] for point in points) // len(points), sum(point[1] for point in points) // len(points))

    def place(self):
        users = defaultdict(list)
        for name, cell in self.new_cells.items():
            for net in cell["pins"].values():
                users[net].append(name)
        for base_name, pin, net in self.connections:
            users[net].append(base_name)
        for _ in range(30):
            moved = {}
            for name, cell in self.new_cells.items():
                if name in self.register_map:
                    continue
                points = []
                for net in cell["pins"].values():
                    if net in self.base_drivers and self.fanout.get(net, 0) > self.args.max_fanout * 4:
                        continue
                    if net in self.base_drivers and self.base_drivers[net][0]:
                        points.append(self.positions.get(self.base_drivers[net][0]))
                    for user in users[net]:
                        if user != name:
                            points.append(self.position_of(user))
                moved[name] = self.centre(points) or cell["position"]
            for name, position in moved.items():
                self.new_cells[name]["position"] = position


def outputs_of(master, pins):
    return [pin for pin in master.outputs if pin in pins]


def tcl(name):
    return "{" + name + "}"


def write_edits(patch, path):
    masters = patch.masters
    lines = ["set block [ord::get_db_block]", "set db [ord::get_db]", ""]
    lines.append("# nets")
    for net in patch.new_nets:
        lines.append(f"odb::dbNet_create $block {tcl(net)}")
    lines.append("")
    lines.append("# cells")
    for name, cell in patch.new_cells.items():
        x, y = cell["position"] or (0, 0)
        # brackets of a register's name are escaped in the database, as the base's are, or the
        # netlist and the parasitics written from it would name the register differently
        stored = re.sub(r"([\[\]])", r"\\\1", name)
        lines.append(f"set inst [odb::dbInst_create $block [$db findMaster {cell['master']}] {tcl(stored)}]")
        lines.append(f"$inst setLocation {x} {y}")
        for pin, net in sorted(cell["pins"].items()):
            lines.append(f"[$inst findITerm {pin}] connect [$block findNet {tcl(net)}]")
    lines.append("")
    lines.append("# endpoints")
    for name, pin in patch.disconnections:
        lines.append(f"[[$block findInst {tcl(name)}] findITerm {pin}] disconnect")
    for name, pin, net in patch.connections:
        lines.append(f"[[$block findInst {tcl(name)}] findITerm {pin}] connect [$block findNet {tcl(net)}]")
    lines.append("")
    lines.append("# cells without loads")
    for name in patch.removed:
        lines.append(f"odb::dbInst_destroy [$block findInst {tcl(name)}]")
    empty = patch.empty_nets()
    for net in empty:
        lines.append(f"odb::dbNet_destroy [$block findNet {tcl(net)}]")
    touched = set(patch.new_nets) | patch.reused
    touched |= {net for net in (patch.original_pins.get(key) for key in patch.disconnections) if net}
    for name in patch.removed:
        master_name, pins = patch.base.instances[name]
        touched |= {net for pin, net in pins.items() if net not in CONSTANTS}
    touched -= set(empty)
    lines.append("")
    lines.append("set eco_cells {" + " ".join(tcl(name) for name in patch.new_cells) + "}")
    lines.append("set eco_removed {" + " ".join(tcl(name) for name in patch.removed) + "}")
    lines.append("set eco_nets {" + " ".join(tcl(net) for net in sorted(touched) if net not in CONSTANTS) + "}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return touched


def write_report(patch, path, touched):
    counts = defaultdict(int)
    for cell in patch.new_cells.values():
        counts[cell["master"]] += 1
    groups = defaultdict(list)
    for base_name, pin, _ in patch.changed:
        groups[re.sub(r"\[\d+\]", "[*]", f"{register_key(base_name)}/{pin}")].append(base_name)
    lines = [
        f"changed endpoints {len(patch.changed)}",
        f"new registers {len(patch.new_registers)}",
        f"cells added {len(patch.new_cells)}",
        f"cells removed {len(patch.removed)}",
        f"endpoints mended by substitution {len(patch.rewired_endpoints)}",
        f"endpoints mended by one gate {patch.differences}",
        f"base nets reused {len(patch.reused)}",
        f"nets touched {len(touched)}",
        "",
        "endpoint groups",
    ]
    for group, members in sorted(groups.items()):
        cells = len({cell for name in members
                     for cell in patch.endpoint_cones.get(f"{name}/{group.rsplit('/', 1)[1]}", [])})
        lines.append(f"  {group}: {len(members)} endpoints, {cells} cells")
    lines.append("")
    lines.append("new registers")
    for name, entry in patch.register_map.items():
        lines.append(f"  {name}: {entry['twin']}, clock and scan beside {entry['neighbour']}, "
                     f"{len(patch.endpoint_cones.get(name, []))} cells in its cone")
    lines.append("")
    lines.append("substitutions")
    for net, target, loads, endpoints, cells in patch.rewired:
        group = sorted({re.sub(r"\[\d+\]", "[*]", register_key(endpoint)) for endpoint in endpoints})
        lines.append(f"  {net} -> {target}: {loads} loads, {len(endpoints)} endpoints ({', '.join(group)}), "
                     f"{cells} cells")
    lines.append("")
    lines.append("conditions of the one-gate endpoints")
    for condition, inputs in patch.condition_inputs.items():
        lines.append(f"  {condition}: " + " & ".join(("!" if inverted else "") + net for net, inverted in inputs))
    lines.append("")
    lines.append("cells added by master")
    for master, count in sorted(counts.items(), key=lambda item: -item[1]):
        lines.append(f"  {master} {count}")
    lines.append("")
    lines.append("cells removed")
    for name in patch.removed:
        lines.append(f"  {name} {patch.base.instances[name][0]}")
    if patch.args.spare_prefix:
        lines.append(f"spares passed over: {patch.spares_passed} unused, {len(patch.spares_used)} in use "
                     f"(prefix {patch.args.spare_prefix})")
        for name in patch.spares_used:
            lines.append(f"  in use: {name} {patch.base.instances[name][0]}")
    for note in patch.notes:
        lines.append(f"note: {note}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:7]))
    for note in patch.notes:
        print(f"note: {note}")


def options():
    parser = argparse.ArgumentParser(description="functional ECO by signatures, written as odb edits")
    parser.add_argument("--base", required=True, help="netlist of the routed base")
    parser.add_argument("--placement", required=True, help="DEF of the routed base")
    parser.add_argument("--patched", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--budget", type=int, default=250)
    parser.add_argument("--expect-unchanged", action="store_true",
                        help="fail unless the netlists agree, as for the base against its own synthesis")
    parser.add_argument("--max-fanout", type=int, default=8)
    parser.add_argument("--ignore-port", action="append", default=[], help="output ports left out, as a regular expression")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--spare-prefix", help="name prefix of the base's spare cells, passed over while unused")
    parser.add_argument("--held", help="cells read as named sources and never swept, as a regular expression")
    parser.add_argument("--inverter", default="sg13g2_inv_1")
    parser.add_argument("--and-masters", nargs=3, default=["sg13g2_and2_1", "sg13g2_and3_1", "sg13g2_and4_1"])
    parser.add_argument("--condition-inputs", type=int, default=4)
    parser.add_argument("--level-margin", type=int, default=2, help="levels of logic that a reused net may add")
    parser.add_argument("--rewire-depth", type=int, default=6, help="levels of the changed cones searched for substitutions")
    parser.add_argument("--rewire-rounds", type=int, default=3)
    parser.add_argument("--rewire-region", type=int, default=3000, help="most cells re-simulated for one substitution")
    parser.add_argument("--nor-masters", nargs=3, default=["sg13g2_nor2_1", "sg13g2_nor3_1", "sg13g2_nor4_1"])
    parser.add_argument("--and-not", default="sg13g2_nor2b_1")
    parser.add_argument("--nand-not", default="sg13g2_nand3b_1")
    parser.add_argument("--and-gate", default="sg13g2_and2_1")
    parser.add_argument("--or-not", default="sg13g2_nand2b_1")
    parser.add_argument("--or-gate", default="sg13g2_or2_1")
    parser.add_argument("--tie-high", default="sg13g2_tiehi")
    parser.add_argument("--tie-high-pin", default="L_HI")
    parser.add_argument("--tie-low", default="sg13g2_tielo")
    parser.add_argument("--tie-low-pin", default="L_LO")
    parser.add_argument("--seed", default="1")
    return parser


def main():
    args = options().parse_args()
    sys.setrecursionlimit(100000)

    masters = read_liberty(args.liberty)
    masters["assign"] = assign_master()
    patch = Patch(args, masters)
    patch.run()
    touched = write_edits(patch, args.edits)
    write_report(patch, args.report, touched)
    if args.expect_unchanged and (patch.changed or patch.new_registers):
        sys.exit(f"the base differs from {args.patched} at {len(patch.changed)} endpoints "
                 f"and {len(patch.new_registers)} registers, see {args.report}")
    total = len(patch.new_cells) + len(patch.removed)
    if total > args.budget:
        print(f"over budget: {total} cells added and removed against {args.budget}, see {args.report}")


if __name__ == "__main__":
    main()
