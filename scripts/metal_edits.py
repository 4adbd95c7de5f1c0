#!/usr/bin/env python3
import math
import re
import sys
from collections import defaultdict

import eco_cones as cones


class MetalPatch(cones.Patch):
    def __init__(self, args, masters):
        if not args.spare_prefix:
            raise SystemExit("a metal-only edit needs --spare-prefix")
        self.rare = []
        self.muxes = []
        self.unloaded = []
        super().__init__(args, masters)
        self.spare_masters = {self.spare_cells[name][0] for name in self.spares}
        wide = self.args.and_masters[1:] + self.args.nor_masters[1:]
        if not set(wide) <= self.spare_masters:
            self.args.condition_inputs = min(self.args.condition_inputs, 2)
        if not self.spares:
            raise SystemExit(f"no free spare cell named {args.spare_prefix}* in {args.base}")

    # Spares that nothing reads leave the model of the base before it is simulated, so the spare
    # gates and the tie cells are noted first.
    def pass_over_spares(self, prefix):
        self.spare_cells = {name: (master_name, dict(pins)) for name, (master_name, pins) in self.base.instances.items()
                            if name.startswith(prefix)}
        result = super().pass_over_spares(prefix)
        self.spares = {}
        for name, (master_name, pins) in self.spare_cells.items():
            master = self.masters[master_name]
            if name not in self.base.instances and master.kind == "comb" and master.inputs and master.outputs:
                self.spares[name] = master_name
        # the tie cells of the identification word stay its own, each read by its bit alone
        held = re.compile(self.args.held) if self.args.held else None
        ties = {self.args.tie_high: cones.MASK, self.args.tie_low: 0}
        self.tie_nets = {0: [], cones.MASK: []}
        for name, (master_name, pins) in self.base.instances.items():
            if master_name in ties and not (held and held.fullmatch(name)):
                self.tie_nets[ties[master_name]] += list(pins.values())
        return result

    # constants come from the tie cells already in the layout
    def constant(self, value, anchor, cone):
        nets = self.tie_nets[cones.MASK if value else 0]
        if not nets:
            raise SystemExit(f"no tie net of value {1 if value else 0} in the base")
        return self.base_net(self.nearest(nets, anchor))

    # no new register can be made without a new cell
    def register(self, name, anchor):
        raise SystemExit(f"the change needs the new register {name}, which a metal-only edit can not make")

    # no base cell goes: those left without loads stay in place
    def sweep(self):
        super().sweep()
        self.unloaded = self.removed
        self.removed = []

    # a copy of a driver would need a spare of its master, so the net takes the load itself
    def duplicate(self, net, anchor, cone):
        self.reused.add(net)
        return net

    # masters that no spare has: another drive of the same function, or an inverter and a gate
    def new_cell(self, master, pins, anchor, name=None):
        if master not in self.spare_masters:
            same = sorted(spare for spare in self.spare_masters if re.sub(r"_\d+$", "", spare) == re.sub(r"_\d+$", "", master))
            if same:
                master = same[0]
        plan = SUBSTITUTES.get(master)
        if name or master in self.spare_masters or plan is None \
                or not {plan[1], self.args.inverter} <= self.spare_masters:
            return super().new_cell(master, pins, anchor, name)
        inverted, gate, names = plan
        source = pins[inverted]
        value = self.new_signature.get(source, self.base_signature.get(source, 0))
        middle = self.new_net()
        self.new_signature[middle] = cones.MASK ^ value
        self.new_cell(self.args.inverter, {"A": source, "Y": middle}, anchor)
        return super().new_cell(gate, {names[pin]: (middle if pin == inverted else net) for pin, net in pins.items()}, anchor)

    # Without a spare of the and-not master, a condition of one true and one inverted literal is
    # built as its complement, so that the endpoint takes it through one and2 rather than two
    # more stages.
    def conjunction(self, inputs, anchor, cone):
        negative = [net for net, inverted in inputs if inverted]
        positive = [net for net, inverted in inputs if not inverted]
        if len(positive) != 1 or len(negative) != 1 or self.args.and_not in self.spare_masters \
                or self.args.nand not in self.spare_masters:
            return super().conjunction(inputs, anchor, cone)
        output = self.new_net()
        cone.append(self.new_cell(self.args.nand, {"A": positive[0], "B": self.invert(negative[0], anchor, cone),
                                                   "Y": output}, anchor))
        return output, False

    # of equal nets, one that a buffer or a larger cell drives
    def nearest(self, candidates, anchor, added=1):
        def drive(net):
            driver = self.base_drivers.get(net)
            found = re.search(r"_(\d+)$", self.base.instances[driver[0]][0]) if driver and driver[0] else None
            return int(found.group(1)) if found else 0

        def distance(net):
            position = self.driver_position(net)
            if position is None or anchor is None:
                return math.inf
            return abs(position[0] - anchor[0]) + abs(position[1] - anchor[1])
        return min(candidates, key=lambda net: (self.fanout.get(net, 0) + added > self.args.max_fanout,
                                                drive(net) < 2, distance(net), net))

    # An endpoint that keeps its old value wherever an existing net (the select) is 1, and equals
    # another existing net elsewhere, takes one mux2 of both.
    def mux(self, old, net, anchor, cone):
        if self.args.mux is None or self.args.mux not in self.spare_masters:
            return None
        before = self.base_signature[old]
        after = self.signature[net]
        differ = before ^ after
        if not differ:
            return None
        limit = self.base_level[old] + self.args.level_margin
        pool = set()
        for item in self.patched_cone(net):
            value = self.signature.get(item)
            if value is None or cones.weak(value):
                continue
            for candidate in self.by_signature.get(value, []) + self.by_signature.get(cones.MASK ^ value, []):
                if self.base_level.get(candidate, 0) <= limit and candidate != old:
                    pool.add(candidate)
        found = []
        for select in sorted(pool):
            value = self.value_of(select)
            for keep_when in (1, 0):
                kept = value if keep_when else cones.MASK ^ value
                if differ & kept:
                    continue
                other = cones.MASK ^ kept
                for source in sorted(pool):
                    if source != select and not self.held(source) and (self.value_of(source) ^ after) & other == 0:
                        found.append((self.distance(select, anchor) + self.distance(source, anchor), select, keep_when, source))
        if not found:
            return None
        _, select, keep_when, source = min(found)
        anchor = self.centre([anchor] + [self.driver_position(item) for item in (select, source, old)])
        if self.available(self.args.mux, anchor):
            output = self.new_net()
            pins = {"S": self.base_net(select), "X": output}
            pins["A1" if keep_when else "A0"] = self.base_net(old)
            pins["A0" if keep_when else "A1"] = self.base_net(source)
            cone.append(self.new_cell(self.args.mux, pins, anchor))
            self.new_signature[output] = after
            self.muxes.append((old, select, keep_when, source, self.args.mux))
            return output
        # Where no mux2 is in reach and the endpoint only loses ones, the same select is built as
        # old & (select | other) from an or-and-invert gate and an inverter, which spares have more of.
        if before & ~after & cones.MASK != differ or keep_when != 1 or not self.available(self.args.or_and_invert, anchor):
            return None
        inverse = self.new_net()
        self.new_signature[inverse] = cones.MASK ^ after
        cone.append(self.new_cell(self.args.or_and_invert, {"A1": self.base_net(select), "A2": self.base_net(source),
                                                              "B1": self.base_net(old), "Y": inverse}, anchor))
        output = self.new_net()
        self.new_signature[output] = after
        cone.append(self.new_cell(self.args.inverter, {"A": inverse, "Y": output}, anchor))
        self.muxes.append((old, select, keep_when, source, f"{self.args.or_and_invert} and {self.args.inverter}"))
        return output

    # A register's output and the logic in front of it agree on every pattern where a rare
    # condition, such as a clearing write, is not drawn, so the other net is never a register's.
    def held(self, net):
        driver = self.base_drivers.get(net)
        return bool(driver and driver[0]) and self.masters[self.base.instances[driver[0]][0]].kind == "register"

    # a free spare of the master within reach of a place, less those that earlier edits there took
    def available(self, master, anchor):
        if master not in self.spare_masters or anchor is None:
            return False
        reach = self.args.reach * self.units
        near = sum(1 for name, spare_master in self.spares.items()
                   if spare_master == master and name in self.positions and self.span_to(name, anchor) <= reach)
        taken = sum(1 for cell in self.new_cells.values()
                    if cell["master"] == master and cell["position"] is not None
                    and abs(cell["position"][0] - anchor[0]) + abs(cell["position"][1] - anchor[1]) <= reach)
        return near > taken

    # An endpoint whose change is seen on too few patterns for a condition to be chosen by them
    # takes a base net whose signature equals the change exactly, with one gate. The equivalence
    # check of the revision decides whether the net is the right one.
    def difference(self, old, net, anchor, cone):
        if old not in self.base_signature or net in cones.CONSTANTS or net in self.reading_nets:
            return None
        result = self.mux(old, net, anchor, cone) or super().difference(old, net, anchor, cone)
        if result is not None:
            return result
        before = self.base_signature[old]
        after = self.signature[net]
        lost = before & ~after & cones.MASK
        gained = after & ~before & cones.MASK
        if (lost and gained) or not (lost or gained):
            return None
        target = lost or gained
        limit = self.base_level[old] + self.args.level_margin
        same = []
        inverse = []
        for candidate, value in self.base_signature.items():
            if candidate in cones.CONSTANTS or candidate not in self.base_drivers or candidate == old:
                continue
            if self.base_level.get(candidate, 0) > limit:
                continue
            if value == target:
                same.append(candidate)
            elif value == cones.MASK ^ target:
                inverse.append(candidate)
        if not same and not inverse:
            return None
        positive = bool(same)
        condition = self.base_net(self.nearest(same or inverse, anchor))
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
        self.new_signature[output] = after
        cone.append(cell)
        self.differences += 1
        self.rare.append((old, condition, positive, bool(lost), target.bit_count(), self.new_cells[cell]["master"]))
        return output

    # A base net that the edits load beyond the fanout limit passes its new loads to one spare
    # buffer, because a copy of its driver would need a spare of the driver's master.
    def limit_fanout(self):
        users = defaultdict(list)
        for name, cell in self.new_cells.items():
            for pin in self.masters[cell["master"]].inputs:
                net = cell["pins"].get(pin)
                if net in self.base_drivers and net not in cones.CONSTANTS:
                    users[net].append((name, pin))
        gone = set(self.disconnections)
        for net, loads in sorted(users.items()):
            kept = [load for load in self.base_loads.get(net, []) if load[0] is not None and load not in gone]
            added = [base_name for base_name, _, target in self.connections if target == net]
            if len(kept) + len(added) + len(loads) <= self.args.max_fanout or len(loads) < 2:
                continue
            if self.args.buffer not in self.spare_masters:
                self.notes.append(f"{net} drives {len(kept) + len(added) + len(loads)} loads, and no spare buffer takes them")
                continue
            output = self.new_net()
            self.new_signature[output] = self.value_of(net)
            anchor = self.centre([self.new_cells[name]["position"] for name, _ in loads])
            self.new_cell(self.args.buffer, {"A": net, "X": output}, anchor)
            for name, pin in loads:
                self.new_cells[name]["pins"][pin] = output
            self.notes.append(f"{net}: {len(loads)} new loads through a spare buffer")

    # points that a new cell joins: the drivers of its inputs and the loads of its output
    def joined(self, name, mapped):
        return self.centre(self.joined_points(name, mapped))

    # distance of a spare from the nearest point that the cell joins
    def reach_of(self, spare, points):
        return min((self.span_to(spare, point) for point in points), default=math.inf)

    def joined_points(self, name, mapped):
        def place(other):
            if other in mapped:
                return self.positions[mapped[other]]
            return self.new_cells[other]["position"]

        cell = self.new_cells[name]
        master = self.masters[cell["master"]]
        points = []
        for pin, net in cell["pins"].items():
            if pin in master.outputs:
                points += [self.positions.get(base_name) for base_name, _, target in self.connections if target == net]
                points += [place(other) for other, item in self.new_cells.items()
                           if other != name and net in [item["pins"].get(input_pin)
                                                        for input_pin in self.masters[item["master"]].inputs]]
                continue
            driver = self.base_drivers.get(net)
            if driver and driver[0] and driver[0] in self.base.instances:
                points.append(self.positions.get(driver[0]))
            points += [place(other) for other, item in self.new_cells.items()
                       if other != name and net in [item["pins"].get(output_pin)
                                                    for output_pin in self.masters[item["master"]].outputs]]
        return [point for point in points if point is not None]

    # Every new cell takes the free spare of its own master nearest to the pins it joins, one within
    # reach of at least one of them.
    def map_spares(self):
        free = defaultdict(list)
        for spare, master_name in self.spares.items():
            if spare in self.positions:
                free[master_name].append(spare)
        self.free_before = {master_name: len(names) for master_name, names in free.items()}
        reach = self.args.reach * self.units
        mapped = {}
        self.distances = {}
        pending = list(self.new_cells)
        # from the endpoints back, each cell beside the loads of its output
        while pending:
            placed = {name: self.loads_placed(name, mapped) for name in pending}
            name = max(pending, key=lambda item: (placed[item][0], -pending.index(item)))
            pending.remove(name)
            master_name = self.new_cells[name]["master"]
            anchor = self.centre(placed[name][1]) if placed[name][1] else self.joined(name, mapped)
            if anchor is None:
                raise SystemExit(f"new cell {name} ({master_name}) joins no placed pin")
            candidates = sorted(free.get(master_name, []), key=lambda spare: (self.span_to(spare, anchor), spare))
            if not candidates:
                raise SystemExit(f"no free spare {master_name} for new cell {name} near "
                                 f"({anchor[0] / self.units:.1f}, {anchor[1] / self.units:.1f}) um; free spares by master: "
                                 + ", ".join(f"{key} {len(value)}" for key, value in sorted(free.items())))
            points = self.joined_points(name, mapped)
            inside = [spare for spare in candidates if self.reach_of(spare, points) <= reach]
            if not inside:
                nearest = min(candidates, key=lambda spare: self.reach_of(spare, points))
                raise SystemExit(f"no free spare {master_name} within {self.args.reach:.0f} um of the pins that new cell "
                                 f"{name} joins, around ({anchor[0] / self.units:.1f}, {anchor[1] / self.units:.1f}) um: "
                                 f"the nearest, {nearest}, is {self.reach_of(nearest, points) / self.units:.0f} um away")
            spare = inside[0]
            free[master_name].remove(spare)
            mapped[name] = spare

        # Spares have the smallest drive, so the first choice is refined for short wires out of
        # them: each cell in turn takes the free spare of its master, within reach, that gives the
        # least wire, a wire that a spare drives weighing three times one that a base cell drives.
        for _ in range(10):
            changed = False
            for name in self.new_cells:
                master_name = self.new_cells[name]["master"]
                points = self.joined_points(name, mapped)
                best = (self.wire(mapped), mapped[name])
                for spare in free[master_name]:
                    if self.reach_of(spare, points) > reach:
                        continue
                    trial = dict(mapped)
                    trial[name] = spare
                    best = min(best, (self.wire(trial), spare))
                if best[1] != mapped[name]:
                    free[master_name].append(mapped[name])
                    free[master_name].remove(best[1])
                    mapped[name] = best[1]
                    changed = True
            if not changed:
                break
        self.buffer_long_wires(mapped, free)
        for name in self.new_cells:
            self.distances[name] = self.reach_of(mapped[name], self.joined_points(name, mapped)) / self.units
        self.mapped = mapped
        self.free_after = {master_name: len(names) for master_name, names in free.items()}

    # A long wire out of a spare, or out of a base cell of the smallest drives that the edits tap
    # far away, is driven instead by a spare buffer beside its source, so that the source sees only
    # a short wire.
    def buffer_long_wires(self, mapped, free):
        self.buffers = []
        master_name = self.args.buffer
        if master_name not in self.spare_masters:
            return
        limit = self.args.buffer_over * self.units
        drivers = {}
        for name, cell in self.new_cells.items():
            for pin in self.masters[cell["master"]].outputs:
                if pin in cell["pins"]:
                    drivers[cell["pins"][pin]] = name

        def source_of(net):
            if net in drivers:
                return self.positions[mapped[drivers[net]]], True
            driver = self.base_drivers.get(net)
            if not driver or not driver[0] or driver[0] not in self.positions:
                return None, False
            drive = re.search(r"_(\d+)$", self.base.instances[driver[0]][0])
            return self.positions[driver[0]], bool(drive) and int(drive.group(1)) <= 2

        def buffered(net, source, sink):
            # a wire out of the weak source weighs three times one out of the buffer
            spares = sorted(free.get(master_name, []),
                            key=lambda spare: (3 * self.span_to(spare, source) + self.span_to(spare, sink), spare))
            if not spares or 3 * self.span_to(spares[0], source) + self.span_to(spares[0], sink) \
                    >= 3 * self.span_to_point(sink, source):
                return None
            output = self.new_net()
            self.new_signature[output] = self.value_of(net)
            name = self.new_cell(master_name, {"A": net, "X": output}, source)
            free[master_name].remove(spares[0])
            mapped[name] = spares[0]
            drivers[output] = name
            self.buffers.append((net, spares[0], output))
            return output

        # The longest wires take the nearest buffers first, a wire out of a spare counting three
        # times one out of a base cell, since a spare has the smallest drive.
        wires = []
        for name in list(self.new_cells):
            cell = self.new_cells[name]
            if cell["master"] == master_name:
                continue
            sink = self.positions[mapped[name]]
            for pin in self.masters[cell["master"]].inputs:
                net = cell["pins"].get(pin)
                source, weak = source_of(net)
                if source is None or not weak or self.span_to_point(sink, source) <= limit:
                    continue
                weight = 3 if net in drivers else 1
                wires.append((weight * self.span_to_point(sink, source), name, pin, net, source, sink))
        for index, (base_name, pin, net) in enumerate(self.connections):
            source, weak = source_of(net)
            if net not in drivers or base_name not in self.positions or self.new_cells[drivers[net]]["master"] == master_name:
                continue
            sink = self.positions[base_name]
            if self.span_to_point(sink, source) <= limit:
                continue
            wires.append((3 * self.span_to_point(sink, source), index, pin, net, source, sink))
        for _, owner, pin, net, source, sink in sorted(wires, key=lambda wire: (-wire[0], str(wire[1]), wire[2])):
            output = buffered(net, source, sink)
            if not output:
                continue
            if isinstance(owner, int):
                self.connections[owner] = (self.connections[owner][0], pin, output)
            else:
                self.new_cells[owner]["pins"][pin] = output

    def wire(self, mapped):
        drivers = {}
        for name, cell in self.new_cells.items():
            for pin in self.masters[cell["master"]].outputs:
                if pin in cell["pins"]:
                    drivers[cell["pins"][pin]] = name
        total = 0
        for name, cell in self.new_cells.items():
            x, y = self.positions[mapped[name]]
            for pin, net in cell["pins"].items():
                if pin in self.masters[cell["master"]].outputs:
                    continue
                if net in drivers:
                    source, weight = self.positions[mapped[drivers[net]]], 3
                else:
                    driver = self.base_drivers.get(net)
                    source, weight = (self.positions.get(driver[0]) if driver and driver[0] else None), 1
                if source is not None:
                    total += weight * (abs(source[0] - x) + abs(source[1] - y))
        for base_name, _, net in self.connections:
            if net in drivers and base_name in self.positions:
                x, y = self.positions[mapped[drivers[net]]]
                total += 3 * (abs(self.positions[base_name][0] - x) + abs(self.positions[base_name][1] - y))
        return total

    # whether every load of a cell's output is placed, and where those that are stand
    def loads_placed(self, name, mapped):
        cell = self.new_cells[name]
        points = []
        missing = 0
        for pin, net in cell["pins"].items():
            if pin not in self.masters[cell["master"]].outputs:
                continue
            points += [self.positions.get(base_name) for base_name, _, target in self.connections if target == net]
            for other, item in self.new_cells.items():
                if other != name and net in [item["pins"].get(input_pin) for input_pin in self.masters[item["master"]].inputs]:
                    if other in mapped:
                        points.append(self.positions[mapped[other]])
                    else:
                        missing += 1
        points = [point for point in points if point is not None]
        return (missing == 0 and bool(points), points)

    def span_to_point(self, point, anchor):
        return abs(point[0] - anchor[0]) + abs(point[1] - anchor[1])

    def span_to(self, spare, anchor):
        x, y = self.positions[spare]
        return abs(x - anchor[0]) + abs(y - anchor[1])


SUBSTITUTES = {
    "sg13g2_nor2b_1": ("B_N", "sg13g2_nor2_1", {"A": "A", "B_N": "B", "Y": "Y"}),
    "sg13g2_nand2b_1": ("A_N", "sg13g2_nand2_1", {"A_N": "A", "B": "B", "Y": "Y"}),
    "sg13g2_nand3b_1": ("A_N", "sg13g2_nand3_1", {"A_N": "A", "B": "B", "C": "C", "Y": "Y"}),
}


def tcl(name):
    return "{" + name + "}"


def write_edits(patch, path):
    lines = ["set block [ord::get_db_block]", ""]
    lines.append("# nets")
    for net in patch.new_nets:
        lines.append(f"odb::dbNet_create $block {tcl(net)}")
    lines.append("")
    lines.append("# spares, inputs moved off their tie nets")
    for name, cell in patch.new_cells.items():
        spare = patch.mapped[name]
        lines.append(f"set inst [$block findInst {tcl(spare)}]")
        for pin, net in sorted(cell["pins"].items()):
            lines.append(f"[$inst findITerm {pin}] disconnect")
            lines.append(f"[$inst findITerm {pin}] connect [$block findNet {tcl(net)}]")
    lines.append("")
    lines.append("# endpoints")
    for name, pin in patch.disconnections:
        lines.append(f"[[$block findInst {tcl(name)}] findITerm {pin}] disconnect")
    for name, pin, net in patch.connections:
        lines.append(f"[[$block findInst {tcl(name)}] findITerm {pin}] connect [$block findNet {tcl(net)}]")
    touched = set(patch.new_nets) | patch.reused
    touched |= {net for net in (patch.original_pins.get(key) for key in patch.disconnections) if net}
    for name in patch.new_cells:
        spare_pins = patch.spare_cells[patch.mapped[name]][1]
        touched |= {net for net in spare_pins.values() if net not in cones.CONSTANTS}
    lines.append("")
    lines.append("set metal_spares {" + " ".join(tcl(patch.mapped[name]) for name in patch.new_cells) + "}")
    lines.append("set metal_nets {" + " ".join(tcl(net) for net in sorted(touched) if net not in cones.CONSTANTS) + "}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return touched


def write_report(patch, path, touched):
    units = patch.units
    used = defaultdict(int)
    for cell in patch.new_cells.values():
        used[cell["master"]] += 1
    groups = defaultdict(list)
    for base_name, pin, _ in patch.changed:
        groups[re.sub(r"\[\d+\]", "[*]", f"{cones.register_key(base_name)}/{pin}")].append(base_name)
    lines = [
        f"changed endpoints {len(patch.changed)}",
        f"spares used {len(patch.new_cells)}",
        f"endpoints mended by substitution {len(patch.rewired_endpoints)}",
        f"endpoints mended by one gate {patch.differences + len(patch.muxes)}, of them {len(patch.muxes)} by a select"
        f" and {len(patch.rare)} on a rare change",
        f"base nets reused {len(patch.reused)}",
        f"base cells left without loads {len(patch.unloaded)}",
        f"nets touched {len(touched)}",
        "",
        "endpoint groups",
    ]
    for group, members in sorted(groups.items()):
        cells = len({cell for name in members
                     for cell in patch.endpoint_cones.get(f"{name}/{group.rsplit('/', 1)[1]}", [])})
        lines.append(f"  {group}: {len(members)} endpoints, {cells} cells")
    lines.append("")
    lines.append("spares used (new cell, master, spare, x and y of the spare in um, distance to the nearest pin it joins in um)")
    for name, cell in patch.new_cells.items():
        spare = patch.mapped[name]
        x, y = patch.positions[spare]
        lines.append(f"  {name} {cell['master']} {spare} {x / units:.2f} {y / units:.2f} {patch.distances[name]:.1f}")
    lines.append("")
    lines.append("long wires driven by a spare buffer (net, buffer, new net)")
    for net, spare, output in patch.buffers:
        lines.append(f"  {net} {spare} {output}")
    lines.append("")
    lines.append("spares by master (used, free before, free after)")
    for master_name in sorted(set(patch.free_before) | set(used)):
        lines.append(f"  {master_name} {used.get(master_name, 0)} {patch.free_before.get(master_name, 0)} "
                     f"{patch.free_after.get(master_name, 0)}")
    lines.append("")
    lines.append("endpoints mended by a select (old net, select, old kept while the select is, other net, cells)")
    for old, select, keep_when, source, cells in patch.muxes:
        lines.append(f"  {old} {select} {keep_when} {source} {cells}")
    lines.append("")
    lines.append("rare changes mended by one gate (old net, condition, polarity, kind, patterns, master)")
    for old, condition, positive, lost, count, master_name in patch.rare:
        lines.append(f"  {old} {'' if positive else '!'}{condition} {'cleared' if lost else 'set'} {count} {master_name}")
    lines.append("")
    lines.append("conditions of the one-gate endpoints")
    for condition, inputs in patch.condition_inputs.items():
        lines.append(f"  {condition}: " + " & ".join(("!" if inverted else "") + net for net, inverted in inputs))
    lines.append("")
    lines.append("base cells left without loads")
    for name in patch.unloaded:
        lines.append(f"  {name} {patch.base.instances[name][0]}")
    for note in patch.notes:
        lines.append(f"note: {note}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:7]))
    for note in patch.notes:
        print(f"note: {note}")


def main():
    parser = cones.options()
    parser.description = "metal-only ECO: the edits of a functional change mapped onto free spare cells"
    parser.add_argument("--mux", default="sg13g2_mux2_1", help="master of the one-cell select between two existing nets")
    parser.add_argument("--nand", default="sg13g2_nand2_1")
    parser.add_argument("--or-and-invert", default="sg13g2_o21ai_1")
    parser.add_argument("--buffer", default="sg13g2_buf_4", help="master of the spare buffers for long wires")
    parser.add_argument("--buffer-over", type=float, default=150.0,
                        help="wire length in um above which a weak source gets a spare buffer")
    parser.add_argument("--reach", type=float, default=500.0,
                        help="farthest distance of a spare from the nearest pin that it joins, in um")
    args = parser.parse_args()
    sys.setrecursionlimit(100000)

    masters = cones.read_liberty(args.liberty)
    masters["assign"] = cones.assign_master()
    patch = MetalPatch(args, masters)
    patch.run()
    if not patch.changed:
        raise SystemExit(f"{args.patched} does not differ from {args.base}")
    patch.limit_fanout()
    patch.map_spares()
    touched = write_edits(patch, args.edits)
    write_report(patch, args.report, touched)


if __name__ == "__main__":
    main()
