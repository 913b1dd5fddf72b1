#!/usr/bin/env python3
import argparse
import random
import re
import sys
from collections import defaultdict

WIDTH = 1 << 16


# LIBRARY VIEWS

def read_lef_directions(paths):
    directions = defaultdict(dict)
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


def read_liberty(path):
    cells = {}
    name = None
    pin = None
    depth = 0
    cell_depth = pin_depth = None
    for line in open(path):
        stripped = line.strip()
        match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", stripped)
        if match and cell_depth is None:
            name = match.group(1)
            cells[name] = {"functions": {}, "kind": "logic"}
            cell_depth = depth
        elif name is not None:
            match = re.match(r"pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", stripped)
            if match and pin_depth is None:
                pin = match.group(1)
                pin_depth = depth
            if re.match(r"(ff|ff_bank)\s*\(", stripped):
                cells[name]["kind"] = "register"
            elif re.match(r"(latch|statetable)\s*\(", stripped) or "clock_gating_integrated_cell" in stripped:
                if cells[name]["kind"] != "register":
                    cells[name]["kind"] = "latch"
            match = re.match(r"function\s*:\s*\"([^\"]*)\"", stripped)
            if match and pin is not None:
                cells[name]["functions"][pin] = match.group(1)
        depth += line.count("{") - line.count("}")
        if pin_depth is not None and depth <= pin_depth:
            pin = None
            pin_depth = None
        if cell_depth is not None and depth <= cell_depth:
            name = None
            cell_depth = None
    return cells


def compile_function(text):
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", text)))
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    return eval(f"lambda {', '.join(names)}: {expression}"), names


# NETLIST

TOKEN = re.compile(r"\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ]+|[{},]")


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def parse_expression(text, buses):
    bits = []
    for token in TOKEN.findall(text):
        if token in "{},":
            continue
        if "'" in token:
            width, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0]]
            number = int(value[1:], base)
            bits.extend(f"1'b{(number >> i) & 1}" for i in reversed(range(int(width))))
            continue
        name = clean(token)
        if name in buses:
            high, low = buses[name]
            step = -1 if high >= low else 1
            bits.extend(f"{name}[{i}]" for i in range(high, low + step, step))
        else:
            bits.append(name)
    return bits


class Netlist:
    def __init__(self, path, directions, liberty):
        text = open(path).read()
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        self.inputs = []
        self.outputs = []
        self.cells = {}
        self.port_nets = {}
        buses = {}
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            keyword = statement.split()[0]
            if keyword in ("input", "output", "inout", "wire"):
                match = re.match(r"\w+\s*(?:\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
                names = [clean(n) for n in match.group(3).split(",")]
                for name in names:
                    if match.group(1) is not None:
                        high, low = int(match.group(1)), int(match.group(2))
                        buses[name] = (high, low)
                        step = -1 if high >= low else 1
                        bits = [f"{name}[{i}]" for i in range(high, low + step, step)]
                    else:
                        bits = [name]
                    if keyword == "input":
                        self.inputs.extend(bits)
                    elif keyword == "output":
                        self.outputs.extend(bits)
                continue
            match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", statement, re.S)
            if not match:
                raise SystemExit(f"cone_patch: unparsed statement: {statement[:80]}")
            master, name = match.group(1), clean(match.group(2))
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\\\S+\s)*)\)", match.group(3)):
                bits = parse_expression(expression, buses)
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
            self.cells[name] = (master, pins)

        self.index(directions, liberty)

    @classmethod
    def from_def(cls, path, directions, liberty):
        netlist = cls.__new__(cls)
        netlist.inputs = []
        netlist.outputs = []
        netlist.cells = {}
        netlist.port_nets = {}
        section = None
        statement = ""
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "PINS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            text, statement = statement, ""
            if section == "COMPONENTS":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", text)
                if match:
                    netlist.cells[match.group(1).replace("\\", "")] = (match.group(2), {})
            elif section == "PINS":
                name = re.match(r"\s*-\s+(\S+)", text)
                direction = re.search(r"\+\s+DIRECTION\s+(\w+)", text)
                special = re.search(r"\+\s+SPECIAL|\+\s+USE\s+(POWER|GROUND)", text)
                if name and direction and not special:
                    port = name.group(1).replace("\\", "")
                    (netlist.inputs if direction.group(1) == "INPUT" else netlist.outputs).append(port)
            else:
                # Connections come before the first property of the net
                head = re.split(r"\n\s*\+|\s\+\s", text, maxsplit=1)[0]
                match = re.match(r"\s*-\s+(\S+)", head)
                net = match.group(1).replace("\\", "")
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[match.end():]):
                    if inst == "PIN":
                        netlist.port_nets[pin.replace("\\", "")] = net
                        continue
                    netlist.cells[inst.replace("\\", "")][1][pin.replace("\\", "")] = net
        netlist.index(directions, liberty)
        return netlist

    def index(self, directions, liberty):
        self.drivers = {}
        self.loads = defaultdict(list)
        for port in self.inputs:
            self.drivers[self.port_nets.get(port, port)] = ("port", port)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if self.direction(master, pin, directions) == "output":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.liberty = liberty

    @staticmethod
    def direction(master, pin, directions):
        pins = directions.get(master, {})
        if pin in pins:
            return pins[pin]
        bus = re.sub(r"\[\d+\]$", "", pin)
        for name, direction in pins.items():
            if re.sub(r"\[\d+\]$", "", name) == bus:
                return direction
        raise SystemExit(f"cone_patch: no direction for {master}/{pin}")

    def kind(self, name):
        master = self.cells[name][0]
        if master not in self.liberty:
            return "macro"
        return self.liberty[master]["kind"]


# LEAVES AND ENDPOINTS

def leaf_key(netlist, net):
    """The leaf behind a net, or None for a net driven by logic."""
    if net in ("1'b0", "1'b1"):
        return ("const", net[-1])
    driver = netlist.drivers.get(net)
    if driver is None:
        return ("const", "0")
    if driver[0] == "port":
        return ("port", driver[1])
    name, pin = driver
    kind = netlist.kind(name)
    if kind == "logic":
        function = netlist.liberty[netlist.cells[name][0]]["functions"].get(pin)
        if function in ("0", "1"):
            return ("const", function)
        return None
    return ("pin", name, pin)


def endpoints(netlist):
    points = {}
    for name, (master, pins) in netlist.cells.items():
        kind = netlist.kind(name)
        if kind == "logic":
            continue
        for pin, net in pins.items():
            if Netlist.direction(master, pin, DIRECTIONS) != "output":
                points[("pin", name, pin)] = net
    for port in netlist.outputs:
        points[("port", port)] = netlist.port_nets.get(port, port)
    return points


class Simulator:
    def __init__(self, netlist, values, indices):
        self.netlist = netlist
        self.values = values
        self.indices = indices
        self.cache = {}
        self.support_cache = {}
        self.functions = {}

    def leaf_value(self, key):
        if key[0] == "const":
            return (1 << WIDTH) - 1 if key[1] == "1" else 0
        if key[0] == "pin":
            name, pin = key[1], key[2]
            if self.netlist.kind(name) == "register":
                state = self.values[("state", name)]
                return state ^ ((1 << WIDTH) - 1) if pin.endswith("_N") else state
        return self.values[key]

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            self.functions[key] = compile_function(self.netlist.liberty[master]["functions"][pin])
        return self.functions[key]

    def value(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.cache:
                stack.pop()
                continue
            key = leaf_key(self.netlist, top)
            if key is not None:
                if key[0] == "pin" and self.netlist.kind(key[1]) == "register":
                    support = 1 << self.indices[("state", key[1])]
                elif key[0] == "const":
                    support = 0
                else:
                    support = 1 << self.indices[key]
                self.cache[top] = self.leaf_value(key)
                self.support_cache[top] = support
                stack.pop()
                continue
            name, pin = self.netlist.drivers[top]
            master, pins = self.netlist.cells[name]
            function, inputs = self.function(master, pin)
            missing = [pins[i] for i in inputs if pins[i] not in self.cache]
            if missing:
                stack.extend(missing)
                continue
            self.cache[top] = function(*[self.cache[pins[i]] for i in inputs]) & ((1 << WIDTH) - 1)
            support = 0
            for i in inputs:
                support |= self.support_cache[pins[i]]
            self.support_cache[top] = support
            stack.pop()
        return self.cache[net], self.support_cache[net]


def random_values(keys, seed):
    generator = random.Random(seed)
    quarter = WIDTH // 4
    values = {}
    for key in keys:
        words = [generator.getrandbits(quarter) for _ in range(5)]
        # Two quarters at one half, one sparse (1 in 8) and one dense (7 in 8)
        sparse = words[2] & words[3] & words[4]
        dense = words[2] | words[3] | words[4]
        values[key] = words[0] | (words[1] << quarter) | (sparse << 2 * quarter) | (dense << 3 * quarter)
    return values


# PATCH

def cone(netlist, net, cells, reused):
    stack = [net]
    seen = set()
    while stack:
        top = stack.pop()
        if top in seen:
            continue
        seen.add(top)
        if leaf_key(netlist, top) is not None or top in reused:
            continue
        name, _ = netlist.drivers[top]
        if name in cells:
            continue
        cells.add(name)
        stack.extend(netlist.cells[name][1].values())


def tcl_word(text):
    return "{" + text + "}"


def main():
    global DIRECTIONS
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--start-def", required=True)
    parser.add_argument("--prefix", default="timeout_")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    sys.setrecursionlimit(100000)
    DIRECTIONS = read_lef_directions(arguments.lef)
    liberty = read_liberty(arguments.liberty)
    old = Netlist(arguments.old, DIRECTIONS, liberty)
    new = Netlist(arguments.new, DIRECTIONS, liberty)
    database = Netlist.from_def(arguments.start_def, DIRECTIONS, liberty)
    old_points = endpoints(old)
    new_points = endpoints(new)
    database_points = endpoints(database)

    # Leaves of all three netlists share one random value each
    keys = set()
    for netlist in (old, new, database):
        for name in netlist.cells:
            kind = netlist.kind(name)
            if kind == "register":
                keys.add(("state", name))
            elif kind != "logic":
                master, pins = netlist.cells[name]
                for pin in pins:
                    if Netlist.direction(master, pin, DIRECTIONS) == "output":
                        keys.add(("pin", name, pin))
        keys.update(("port", port) for port in netlist.inputs)
    keys = sorted(keys)
    values = random_values(keys, arguments.seed)
    indices = {key: index for index, key in enumerate(keys)}
    old_sim = Simulator(old, values, indices)
    new_sim = Simulator(new, values, indices)
    database_sim = Simulator(database, values, indices)

    # DATABASE AGAINST THE OLD NETLIST
    # Every endpoint of the old netlist must have the same function in the
    # routed database, scan outputs aside, or the patch would be made against
    # another design.
    differ = []
    for point, net in sorted(old_points.items()):
        if point[0] == "port" and point[1].startswith("scan_out"):
            continue
        if point not in database_points:
            differ.append(point)
        elif old_sim.value(net)[0] != database_sim.value(database_points[point])[0]:
            differ.append(point)
    print(f"Database: {len(old_points)} endpoints of the old netlist compared, {len(differ)} differ")
    for point in differ[:20]:
        print("Differs: " + " ".join(point[1:]))
    if differ:
        raise SystemExit("cone_patch: the database is not the old netlist")

    # CHANGED ENDPOINTS
    # An endpoint that reads a register which the old netlist lacks has
    # changed, however seldom the random values reach it through that
    # register. The row-limit patch's flag changes the statistics queue only
    # when a closure request meets the flag, which 65,536 vectors missed in
    # seven of the queue's eight entries.
    new_states = 0
    for name in new.cells:
        if new.kind(name) == "register" and name not in old.cells:
            new_states |= 1 << indices[("state", name)]
    changed = []
    added = []
    for point, net in sorted(new_points.items()):
        if point not in old_points:
            added.append(point)
            continue
        old_value, old_support = old_sim.value(old_points[point])
        new_value, new_support = new_sim.value(net)
        if old_value != new_value or new_support & new_states:
            changed.append(point)
        elif old_support != new_support:
            # A leaf that only one side reads must leave that side's value
            # unchanged when it flips, or the two differ.
            for index in range(max(old_support, new_support).bit_length()):
                if not ((old_support ^ new_support) >> index) & 1:
                    continue
                netlist, start, value = (old, old_points[point], old_value) if (old_support >> index) & 1 \
                    else (new, net, new_value)
                flipped = dict(values)
                flipped[keys[index]] ^= (1 << WIDTH) - 1
                if Simulator(netlist, flipped, indices).value(start)[0] != value:
                    changed.append(point)
                    break
    removed_cells = sorted({p[1] for p in old_points if p[0] == "pin" and p[1] not in new.cells})
    added_cells = sorted({p[1] for p in added if p[0] == "pin"})
    for name in added_cells:
        if new.kind(name) != "register":
            raise SystemExit(f"cone_patch: new {new.kind(name)} {name} is not supported")
    for name in removed_cells:
        if old.kind(name) != "register":
            raise SystemExit(f"cone_patch: removed {old.kind(name)} {name} is not supported")
    for point in changed:
        if point[0] == "pin" and new.kind(point[1]) == "register" and point[2] == "CLK":
            raise SystemExit(f"cone_patch: clock of {point[1]} changed, which is not supported")

    # LOGIC THAT STAYS
    # A net of the new cones whose value and support match a net of the
    # routed database is taken from there. The database is simulated itself,
    # since the back end resized, buffered and restructured its logic.
    full = (1 << WIDTH) - 1
    for net in database_points.values():
        database_sim.value(net)
    old_nets = {}
    for net, value in database_sim.cache.items():
        driver = database.drivers.get(net)
        if leaf_key(database, net) is not None or driver is None or value in (0, full):
            continue
        old_nets.setdefault((value, database_sim.support_cache[net]), driver)

    def reusable(net):
        if leaf_key(new, net) is not None:
            return None
        return old_nets.get(new_sim.value(net))

    # CONES
    # The pins of new registers are connected like changed ones; their clock
    # is left to the ECO, which takes the nearest leaf of the tree.
    targets = [p for p in changed] + [p for p in added if not (p[0] == "pin" and p[2] == "CLK")]
    reused = {}
    stack = [new_points[p] for p in targets]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen or leaf_key(new, net) is not None:
            continue
        seen.add(net)
        match = reusable(net)
        if match:
            reused[net] = match
            continue
        name, _ = new.drivers[net]
        stack.extend(new.cells[name][1].values())
    cells = set()
    for point in targets:
        cone(new, new_points[point], cells, reused)

    net_names = {}

    def reference(net):
        if net in reused:
            return f"pin {tcl_word(reused[net][0])} {reused[net][1]}"
        key = leaf_key(new, net)
        if key is None:
            if net not in net_names:
                net_names[net] = renamed(net)
            return f"net {tcl_word(net_names[net])}"
        if key[0] == "const":
            return f"const {key[1]}"
        if key[0] == "port":
            return f"port {tcl_word(key[1])}"
        return f"pin {tcl_word(key[1])} {key[2]}"

    def renamed(name):
        head, dot, tail = name.rpartition(".")
        return f"{head}{dot}{arguments.prefix}{tail}"

    lines = []
    lines.append("set timeout_cells {")
    for name in sorted(cells):
        master, pins = new.cells[name]
        connections = " ".join(f"{pin} {{{reference(net)}}}" for pin, net in sorted(pins.items()))
        lines.append(f"  {{{tcl_word(renamed(name))} {master} {{{connections}}}}}")
    lines.append("}")
    lines.append("set timeout_registers {")
    for name in added_cells:
        master, pins = new.cells[name]
        connections = " ".join(f"{pin} {{{reference(net)}}}" for pin, net in sorted(pins.items())
                               if Netlist.direction(master, pin, DIRECTIONS) != "output")
        lines.append(f"  {{{tcl_word(name)} {master} {{{connections}}}}}")
    lines.append("}")
    lines.append("set timeout_endpoints {")
    for point in changed:
        net = new_points[point]
        if point[0] == "pin":
            lines.append(f"  {{pin {tcl_word(point[1])} {point[2]} {{{reference(net)}}}}}")
        else:
            lines.append(f"  {{port {tcl_word(point[1])} {{{reference(net)}}}}}")
    lines.append("}")
    lines.append("set timeout_removed {")
    for name in removed_cells:
        lines.append(f"  {tcl_word(name)}")
    lines.append("}")
    with open(arguments.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    # SUMMARY
    units = defaultdict(int)
    for point in changed:
        units[point[1].split(".")[0]] += 1
    print(f"Compared: {len(old_points)} old and {len(new_points)} new endpoints, {WIDTH} random vectors")
    print(f"Patch: {len(changed)} endpoints changed, {len(added_cells)} registers added, "
          f"{len(removed_cells)} removed, {len(cells)} cone cells, {len(reused)} nets of the database reused")
    print("Changed by unit: " + ", ".join(f"{unit} {count}" for unit, count in sorted(units.items())))
    for point in changed:
        print("Changed: " + " ".join(point[1:]))
    for name in added_cells:
        print(f"Added: {name} {new.cells[name][0]}")
    for name in removed_cells:
        print(f"Removed: {name}")


if __name__ == "__main__":
    main()
