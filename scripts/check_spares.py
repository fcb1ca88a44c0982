#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import Counter, defaultdict

GROUP_SPREAD = 5.0
GRID = 20.0
PAIR_SPACING = 2.0
AREA_SHARE = (0.01, 0.03)
REVISION_BITS = 8
REVISION_MASTERS = {"high": "TIEHIx1_ASAP7_75t_R", "low": "TIELOx1_ASAP7_75t_R"}
PHYSICAL_PREFIXES = ("FILLER", "DECAP", "TAPCELL")
PORT = "PIN"
SUPPLY = ("POWER", "GROUND")

SPARE_NAME = re.compile(r"spare_(\d\d)_(?:(tie)|([a-z0-9]+)_(\d+))$")
REVISION_NAME = re.compile(r"u_sequencer[./]u_revision[./]rev_bit\[(\d+)\][./]u_(high|low)$")
READ_VALUE_NAME = re.compile(r"u_sequencer[./]read_value\[(\d+)\]")
VERILOG_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|(\d+)|"
                           r"(//[^\n]*|/\*.*?\*/)|(\S)", re.S)


class CheckError(Exception):
    pass


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = None
        self.height = None
        self.pins = {}

    def signal_pins(self, wanted):
        return [pin for pin, (direction, use) in self.pins.items() if direction == wanted and use not in SUPPLY]

    def inputs(self):
        return self.signal_pins("INPUT")

    def outputs(self):
        return self.signal_pins("OUTPUT")

    def direction(self, pin):
        return self.pins.get(pin, (None, None))[0]

    def is_macro(self):
        return self.kind == "BLOCK"

    def is_physical(self):
        return self.name.startswith(PHYSICAL_PREFIXES)

    def is_flop(self):
        return "CLK" in self.pins


class Connectivity:
    def __init__(self, source):
        self.source = source
        self.pins = defaultdict(list)
        self.net_of = {}

    def connect(self, net, instance, pin):
        self.pins[net].append((instance, pin))
        self.net_of[instance, pin] = net

    def others(self, instance, pin):
        net = self.net_of.get((instance, pin))
        if net is None:
            return []
        return [entry for entry in self.pins[net] if entry != (instance, pin)]


def read_lef(paths):
    masters = {}
    for path in paths:
        found = 0
        macro = None
        pin = None
        try:
            stream = open(path)
        except OSError as error:
            raise CheckError(f"can't read LEF {path}: {error.strerror}")
        with stream:
            for line in stream:
                words = line.split("#", 1)[0].split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = Master(words[1])
                    masters[macro.name] = macro
                    found += 1
                    pin = None
                elif macro is None:
                    continue
                elif words[0] == "END" and len(words) > 1:
                    if pin is not None and words[1] == pin:
                        pin = None
                    elif words[1] == macro.name:
                        macro = None
                elif words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                    macro.pins[pin] = [None, "SIGNAL"]
                elif pin is not None and words[0] == "DIRECTION":
                    macro.pins[pin][0] = words[1]
                elif pin is not None and words[0] == "USE":
                    macro.pins[pin][1] = words[1]
                elif pin is None and words[0] == "CLASS" and not macro.kind:
                    macro.kind = words[1]
                elif pin is None and words[0] == "SIZE" and len(words) >= 4:
                    macro.width = float(words[1])
                    macro.height = float(words[3])
        if found == 0:
            raise CheckError(f"no MACRO in LEF {path}")
    for master in masters.values():
        master.pins = {pin: tuple(value) for pin, value in master.pins.items()}
    return masters


def read_settings(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"can't read settings {path}: {error.strerror}")
    mix_match = re.search(r"^\s*set\s+spares\(mix\)\s+\{([^}]*)\}", text, re.M)
    tie_match = re.search(r"^\s*set\s+spares\(tie\)\s+(\S+)", text, re.M)
    if not mix_match or not tie_match:
        raise CheckError(f"{path} sets no spares(mix) or spares(tie)")
    words = mix_match.group(1).split()
    if not words or len(words) % 3 != 0:
        raise CheckError(f"{path}: spares(mix) is not a list of master, count and kind")
    mix = {}
    for master, count, kind in zip(words[0::3], words[1::3], words[2::3]):
        if not count.isdigit() or kind in mix or kind == "tie":
            raise CheckError(f"{path}: can't read spares(mix) entry {master} {count} {kind}")
        mix[kind] = (master, int(count))
    return mix, tie_match.group(1)


def unescape(name):
    return name.replace("\\", "")


def def_statements(stream, section):
    statement = []
    skipping = False
    for line in stream:
        if skipping:
            if line.rstrip().endswith(";"):
                yield statement
                statement = []
                skipping = False
            continue
        words = line.split()
        if not words:
            continue
        if not statement and words[0] == "END":
            if len(words) > 1 and words[1] == section:
                return
            raise CheckError(f"unexpected {' '.join(words[:3])} in {section}")
        for index, word in enumerate(words):
            if word == ";":
                yield statement
                statement = []
            elif word == "+" and section == "NETS":
                # The wiring and options after the first "+" are skipped; only the pin list matters here.
                if words[-1] == ";" and index < len(words) - 1:
                    yield statement
                    statement = []
                else:
                    skipping = True
                break
            else:
                statement.append(word)
    raise CheckError(f"the DEF ends inside {section}")


def read_def(path):
    units = None
    components = {}
    nets = Connectivity("layout")
    seen = set()
    try:
        stream = open(path)
    except OSError as error:
        raise CheckError(f"can't read DEF {path}: {error.strerror}")
    with stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) > 3:
                units = float(words[3])
            elif words[0] == "COMPONENTS":
                seen.add("COMPONENTS")
                for statement in def_statements(stream, "COMPONENTS"):
                    if len(statement) < 3 or statement[0] != "-":
                        raise CheckError(f"can't read component {' '.join(statement[:4])}")
                    name = unescape(statement[1])
                    if name in components:
                        raise CheckError(f"component {name} is twice in the DEF")
                    place = None
                    for index, word in enumerate(statement):
                        if word in ("PLACED", "FIXED", "COVER") and index + 5 < len(statement):
                            place = (float(statement[index + 2]), float(statement[index + 3]), statement[index + 5])
                    components[name] = (statement[2], place)
            elif words[0] == "NETS":
                seen.add("NETS")
                for statement in def_statements(stream, "NETS"):
                    if len(statement) < 2 or statement[0] != "-":
                        raise CheckError(f"can't read net {' '.join(statement[:4])}")
                    net = unescape(statement[1])
                    index = 2
                    while index < len(statement):
                        if statement[index] != "(" or index + 3 >= len(statement) or statement[index + 3] != ")":
                            raise CheckError(f"can't read the pins of net {net}")
                        instance, pin = statement[index + 1], unescape(statement[index + 2])
                        nets.connect(net, PORT if instance == "PIN" else unescape(instance), pin)
                        index += 4
            elif words[0] == "SPECIALNETS":
                for line in stream:
                    if line.split()[:2] == ["END", "SPECIALNETS"]:
                        break
                else:
                    raise CheckError(f"{path} ends inside SPECIALNETS")
    missing = [name for name, present in (("UNITS", units), ("COMPONENTS", "COMPONENTS" in seen),
                                          ("NETS", "NETS" in seen)) if not present]
    if missing:
        raise CheckError(f"{path} has no {', '.join(missing)}")
    return units, components, nets


class Netlist:
    def __init__(self):
        self.instances = {}
        self.ports = set()
        self.vectors = {}
        self.alias = {}

    def find(self, net):
        root = net
        while self.alias.get(root, root) != root:
            root = self.alias[root]
        while self.alias.get(net, net) != root:
            self.alias[net], net = root, self.alias[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.alias[second] = first


def verilog_tokens(text):
    tokens = []
    for match in VERILOG_TOKEN.finditer(text):
        escaped, word, constant, number, comment, symbol = match.groups()
        if comment:
            continue
        if escaped is not None:
            tokens.append(("id", escaped))
        elif word is not None:
            tokens.append(("id", word))
        elif constant is not None:
            tokens.append(("const", constant))
        elif number is not None:
            tokens.append(("num", number))
        else:
            tokens.append(("sym", symbol))
    return tokens


def read_netlist(path, masters):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"can't read netlist {path}: {error.strerror}")
    tokens = verilog_tokens(text)
    netlist = Netlist()
    position = 0

    def peek(offset=0):
        return tokens[position + offset] if position + offset < len(tokens) else ("end", "")

    def take(expected=None):
        nonlocal position
        token = peek()
        if token[0] == "end" or (expected is not None and token[1] != expected):
            raise CheckError(f"{path}: expected {expected or 'more'} near token {position}, found {token[1]!r}")
        position += 1
        return token

    def integer():
        kind, value = take()
        if kind != "num":
            raise CheckError(f"{path}: expected a number, found {value!r}")
        return int(value)

    def expression():
        if peek()[1] == "{":
            take("{")
            bits = []
            while True:
                bits += expression()
                if peek()[1] == ",":
                    take(",")
                    continue
                take("}")
                return bits
        kind, value = take()
        if kind == "const":
            width = value.partition("'")[0]
            return ["const"] * (int(width) if width else 1)
        if kind != "id":
            raise CheckError(f"{path}: can't read a connection at {value!r}")
        if peek()[1] == "[":
            take("[")
            high = integer()
            low = high
            if peek()[1] == ":":
                take(":")
                low = integer()
            take("]")
            step = -1 if high >= low else 1
            return [f"{value}[{k}]" for k in range(high, low + step, step)]
        if value in netlist.vectors:
            high, low = netlist.vectors[value]
            step = -1 if high >= low else 1
            return [f"{value}[{k}]" for k in range(high, low + step, step)]
        return [value]

    take("module")
    take()
    while peek()[1] != ";":
        take()
    take(";")
    while True:
        kind, word = take()
        if word == "endmodule":
            break
        if word == "module":
            raise CheckError(f"{path} holds more than one module; a flat netlist is expected")
        if word in ("input", "output", "inout", "wire"):
            vector = None
            if peek()[1] == "[":
                take("[")
                high = integer()
                take(":")
                low = integer()
                take("]")
                vector = (high, low)
            while True:
                name = take()[1]
                if vector:
                    netlist.vectors[name] = vector
                if word != "wire":
                    netlist.ports.update(expression_bits(name, vector))
                if peek()[1] == ",":
                    take(",")
                    continue
                take(";")
                break
        elif word == "assign":
            left = expression()
            take("=")
            right = expression()
            take(";")
            if len(left) != len(right):
                raise CheckError(f"{path}: an assign of {len(right)} bits to {len(left)}")
            for first, second in zip(left, right):
                if "const" not in (first, second):
                    netlist.join(first, second)
        elif kind == "id":
            master_name = word
            instance = take()[1]
            if instance in netlist.instances:
                raise CheckError(f"{path}: instance {instance} is twice in the netlist")
            master = masters.get(master_name)
            if master is None:
                raise CheckError(f"{path}: cell {master_name} of {instance} is in none of the LEFs")
            take("(")
            connections = {}
            while peek()[1] != ")":
                if peek()[1] != ".":
                    raise CheckError(f"{path}: {instance} connects by position, not by name")
                take(".")
                pin = take()[1]
                take("(")
                bits = expression() if peek()[1] != ")" else []
                take(")")
                if len(bits) == 1 and pin in master.pins:
                    connections[pin] = bits[0]
                else:
                    for index, bit in enumerate(bits):
                        connections[f"{pin}[{len(bits) - 1 - index}]"] = bit
                if peek()[1] == ",":
                    take(",")
            take(")")
            take(";")
            netlist.instances[instance] = (master_name, connections)
        else:
            raise CheckError(f"{path}: can't read a statement at {word!r}")

    view = Connectivity("netlist")
    for name in netlist.ports:
        view.connect(netlist.find(name), PORT, name)
    for instance, (master_name, connections) in netlist.instances.items():
        master = masters[master_name]
        for pin, bit in connections.items():
            if pin not in master.pins:
                raise CheckError(f"{path}: {instance} connects pin {pin}, which {master_name} lacks")
            if bit == "const":
                connections[pin] = bit
                view.net_of[instance, pin] = bit
                continue
            net = netlist.find(bit)
            connections[pin] = net
            view.connect(net, instance, pin)
    return netlist, view


def expression_bits(name, vector):
    if not vector:
        return [name]
    high, low = vector
    step = -1 if high >= low else 1
    return [f"{name}[{k}]" for k in range(high, low + step, step)]


def center(place, master, units):
    x, y, orient = place
    width, height = master.width, master.height
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / units + width / 2, y / units + height / 2


def percentile(values, share):
    return values[min(len(values) - 1, int(math.ceil(share * len(values))) - 1)]


def nearest_groups(points, group_centers, pitch):
    grid = defaultdict(list)
    for name, (x, y) in group_centers.items():
        grid[int(x // pitch), int(y // pitch)].append((x, y, name))
    result = []
    for cell, (x, y) in points:
        column, row = int(x // pitch), int(y // pitch)
        best = (math.inf, None)
        ring = 0
        # A group beyond ring r is at least r pitches away, so the search stops once the best is that near.
        while True:
            for i in range(column - ring, column + ring + 1):
                edge = i in (column - ring, column + ring)
                for j in range(row - ring, row + ring + 1) if edge else (row - ring, row + ring):
                    for gx, gy, name in grid.get((i, j), ()):
                        distance = math.hypot(x - gx, y - gy)
                        if distance < best[0]:
                            best = (distance, name)
            if best[0] <= ring * pitch:
                break
            ring += 1
        result.append((best[0], cell, best[1]))
    return result


def check_ties(view, masters, groups, components, used):
    problems = defaultdict(list)
    inputs = 0
    outputs = 0
    for group, members in sorted(groups.items()):
        tie_net = f"spare_{group}_tie_net"
        tie = f"spare_{group}_tie"
        allowed = set()
        if tie in members:
            for pin in masters[components[tie]].outputs():
                allowed.add((tie, pin))
                if view.net_of.get((tie, pin)) != tie_net:
                    problems["tie nets"].append(f"{tie} {pin} is not on {tie_net}")
        else:
            problems["tie nets"].append(f"group {group} has no tie cell")
        for member in members:
            if member == tie:
                continue
            master = masters[components[member]]
            taken = used.get(member, set())
            for pin in master.inputs():
                inputs += 1
                net = view.net_of.get((member, pin))
                if net is None:
                    problems["inputs open"].append(f"{member} {pin}")
                elif pin in taken:
                    if net == tie_net:
                        problems["used inputs on tie"].append(f"{member} {pin}")
                else:
                    allowed.add((member, pin))
                    if net != tie_net:
                        problems["inputs off tie"].append(f"{member} {pin} on {net}")
            for pin in master.outputs():
                outputs += 1
                others = view.others(member, pin)
                if pin in taken:
                    if not others:
                        problems["used outputs open"].append(f"{member} {pin}")
                elif others:
                    problems["outputs"].append(f"{member} {pin} drives {' '.join(map(' '.join, others[:2]))}")
        for member in sorted(set(used) & set(members)):
            for pin in sorted(used[member] - set(masters[components[member]].inputs())
                              - set(masters[components[member]].outputs())):
                problems["used pins unknown"].append(f"{member} {pin}")
        strangers = [entry for entry in view.pins.get(tie_net, []) if entry not in allowed]
        if strangers:
            problems["tie nets"].append(f"{tie_net} also has {' '.join(map(' '.join, strangers[:2]))}"
                                        f"{' ...' if len(strangers) > 2 else ''} ({len(strangers)} pins)")
    return inputs, outputs, problems


def revision_drivers(view, masters, cells, master_of):
    drivers = {}
    problems = []
    for bit in range(REVISION_BITS):
        driving = []
        for side in ("high", "low"):
            name = cells.get((bit, side))
            if name is None:
                continue
            loads = sum(len(view.others(name, pin)) for pin in masters[master_of(name)].outputs())
            if loads:
                driving.append(side)
        if len(driving) == 1:
            drivers[bit] = driving[0]
        else:
            problems.append(f"bit {bit}: {len(driving)} cells drive")
    return drivers, problems


def cone(netlist, masters, start):
    cells = set()
    seen = set()
    stack = [start]
    while stack:
        net = stack.pop()
        if net in seen or net == "const":
            continue
        seen.add(net)
        for instance in netlist.drivers.get(net, ()):
            if instance in cells:
                continue
            master_name, connections = netlist.instances[instance]
            master = masters[master_name]
            if master.is_macro() or master.is_flop():
                continue
            cells.add(instance)
            for pin, source in connections.items():
                if master.direction(pin) == "INPUT":
                    stack.append(source)
    return cells


class Report:
    def __init__(self):
        self.lines = []
        self.failed = []

    def add(self, text, problems):
        for tag in problems:
            if tag not in self.failed:
                self.failed.append(tag)
        self.lines.append(f"{text}: {'FAIL' if problems else 'pass'}")


def check_netlist_match(report, masters, components, netlist):
    layout_cells = {name for name, (master, _) in components.items() if not masters[master].is_physical()}
    netlist_cells = {name for name, (master, _) in netlist.instances.items() if not masters[master].is_physical()}
    only_layout = sorted(layout_cells - netlist_cells)
    only_netlist = sorted(netlist_cells - layout_cells)
    if only_layout or only_netlist:
        report.add(f"netlist: {len(only_layout)} cells only in the layout, {len(only_netlist)} only in the netlist "
                   f"(first {(only_layout + only_netlist)[0]})", ["netlist match"])
    else:
        report.add(f"netlist: {len(netlist_cells)} logic cells, the same as the layout's", [])


def check_groups(report, components, netlist, mix, tie_master):
    groups = defaultdict(list)
    strays = []
    for name in components:
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match or (match.group(3) and match.group(3) not in mix):
            strays.append(name)
        else:
            groups[match.group(1)].append(name)

    # numbering, and the same spares in the netlist
    problems = []
    if strays:
        problems.append(f"unknown spare names {' '.join(strays[:3])}")
    numbers = sorted(int(group) for group in groups)
    if not numbers:
        problems.append("no spare group")
    elif numbers != list(range(len(numbers))):
        gaps = sorted(set(range(numbers[-1] + 1)) - set(numbers))
        problems.append(f"group numbers skip {' '.join(f'{n:02d}' for n in gaps[:5])}")
    in_netlist = {name for name in netlist.instances if name.startswith("spare_")}
    in_layout = {name for name in components if name.startswith("spare_")}
    if in_layout != in_netlist:
        problems.append(f"{len(in_netlist - in_layout)} spares only in the netlist, "
                        f"{len(in_layout - in_netlist)} only in the layout")

    # each group against the mix
    wrong = []
    for group, members in sorted(groups.items()):
        wanted = {f"spare_{group}_tie": tie_master}
        for kind, (master, count) in mix.items():
            wanted.update({f"spare_{group}_{kind}_{k}": master for k in range(count)})
        if set(members) != set(wanted) or any(components[name][0] != master for name, master in wanted.items()):
            wrong.append(group)
    tags = ["groups"] if problems else []
    if wrong:
        problems.append(f"{len(wrong)} groups differ from the mix ({' '.join(wrong[:5])})")
        tags.append("mix")

    totals = Counter(components[name][0] for members in groups.values() for name in members)
    per_group = sum(count for _, count in mix.values())
    report.add(f"groups: {len(groups)}, {per_group} spares and 1 tie cell each, {sum(totals.values())} cells in all: "
               + ", ".join(f"{master} {count}" for master, count in sorted(totals.items()))
               + "".join(f"; {problem}" for problem in problems),
               tags)
    return groups, strays


def check_area(report, masters, components, spare_names):
    base = [name for name, (master, _) in components.items()
            if name not in spare_names and not masters[master].is_macro() and not masters[master].is_physical()]

    def area(names):
        return sum(masters[components[name][0]].width * masters[components[name][0]].height for name in names)

    spare_area = area(spare_names)
    base_area = area(base)
    share = spare_area / base_area if base_area else math.inf
    low, high = AREA_SHARE
    report.add(f"area: spares {spare_area:.1f} um2 with the tie cells, {100 * share:.2f}% of the other standard "
               f"cells' {base_area:.1f} um2 (from {100 * low:.0f}% to {100 * high:.0f}%)",
               [] if low <= share <= high else ["area"])
    return base


def check_spread(report, masters, components, units, groups):
    centers = {}
    spread = (0.0, None)
    unplaced = [name for members in groups.values() for name in members if components[name][1] is None]
    for group, members in sorted(groups.items()):
        places = {name: center(components[name][1], masters[components[name][0]], units) for name in members
                  if components[name][1] is not None}
        if not places:
            continue
        cx = sum(x for x, _ in places.values()) / len(places)
        cy = sum(y for _, y in places.values()) / len(places)
        centers[group] = (cx, cy)
        for name, (x, y) in places.items():
            if math.hypot(x - cx, y - cy) > spread[0]:
                spread = (math.hypot(x - cx, y - cy), name)
    report.add(f"spread: {spread[1]} farthest from its group's center, {spread[0]:.2f} um"
               + (f", {len(unplaced)} spares unplaced" if unplaced else "")
               + f" (at most {GROUP_SPREAD:.0f} um)",
               ["spread"] if spread[0] > GROUP_SPREAD or unplaced else [])
    return centers


def check_reach(report, masters, components, units, base, centers, limit):
    points = {}
    unplaced = []
    for name in base:
        master, place = components[name]
        if place is None:
            unplaced.append(name)
        else:
            points[name] = center(place, masters[master], units)
    if not centers or not points:
        report.add(f"reach: {len(points)} cells, {len(centers)} groups", ["reach"])
        return
    reach = sorted(nearest_groups(points.items(), centers, GRID))
    distances = [distance for distance, _, _ in reach]
    farthest, cell, group = reach[-1]
    x, y = points[cell]
    report.add(f"reach: {len(points)} cells, farthest {farthest:.2f} um ({cell} at ({x:.2f}, {y:.2f}) "
               f"from spare_{group}), median {percentile(distances, 0.5):.2f} um, "
               f"90% {percentile(distances, 0.9):.2f} um, 99% {percentile(distances, 0.99):.2f} um"
               + (f", {len(unplaced)} cells unplaced" if unplaced else "")
               + f" (at most {limit:g} um)",
               ["reach"] if farthest > limit or unplaced else [])
    top = int(limit // 5)
    bins = Counter(min(int(distance // 5), top) for distance in distances)
    report.lines.append("  distances: " + ", ".join(f"{5 * k}-{5 * k + 5} um {bins[k]}" for k in range(top))
                        + f", over {5 * top} um {bins[top]}")


# A metal-only ECO's patch names the spare pins that it connects, in lines 'connect INSTANCE PIN NET'.
def read_used(path):
    used = defaultdict(set)
    if path is None:
        return used
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if len(words) == 4 and words[0] == "connect" and words[1].startswith("spare_"):
                used[words[1]].add(words[2])
    if not used:
        raise CheckError(f"the patch {path} connects no spare")
    return used


def report_used(report, groups, components, used):
    unknown = sorted(name for name in used if not any(name in members for members in groups.values()))
    lines = []
    for group, members in sorted(groups.items()):
        taken = sorted(name for name in members if name in used)
        if not taken:
            continue
        kinds = Counter(SPARE_NAME.match(name).group(3) or "tie" for name in taken)
        left = Counter(SPARE_NAME.match(name).group(3) or "tie" for name in members if name not in used)
        lines.append(f"group {group} uses " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items()))
                     + "; left " + ", ".join(f"{kind} {count}" for kind, count in sorted(left.items())))
    report.add(f"used: {len(used)} spares of {len(lines)} groups"
               + (f"; not spares of any group: {' '.join(unknown[:3])}" if unknown else ""),
               ["used"] if unknown else [])
    report.lines.extend("  " + line for line in lines)


def check_revision(report, masters, components, units, layout, netlist, logical, expected):
    cells = {}
    problems = []
    for name in components:
        match = REVISION_NAME.match(name)
        if match:
            bit, side = int(match.group(1)), match.group(2)
            if (bit, side) in cells or bit >= REVISION_BITS:
                problems.append(f"extra {name}")
            cells[bit, side] = name
    for bit in range(REVISION_BITS):
        for side, master in REVISION_MASTERS.items():
            name = cells.get((bit, side))
            if name is None:
                problems.append(f"bit {bit} {side} missing")
            elif components[name][0] != master:
                problems.append(f"{name} is {components[name][0]}")
            elif name not in netlist.instances or netlist.instances[name][0] != master:
                problems.append(f"{name} differs in the netlist")
    if problems:
        report.add(f"revision cells: {'; '.join(problems[:3])}", ["revision cells"])
        return
    failed = []
    text = []

    # one driver a bit, the same in the layout and the netlist
    drivers, problems = revision_drivers(layout, masters, cells, lambda name: components[name][0])
    logical_drivers, logical_problems = revision_drivers(logical, masters, cells,
                                                         lambda name: netlist.instances[name][0])
    problems += [f"netlist {problem}" for problem in logical_problems]
    if not problems and logical_drivers != drivers:
        problems.append("the netlist's drivers differ from the layout's")
    if problems:
        failed.append("revision drivers")
    value = None
    if len(drivers) == REVISION_BITS:
        value = sum(1 << bit for bit, side in drivers.items() if side == "high")
        if value != expected:
            failed.append("revision value")
    text.append(f"value {f'0x{value:02x} (bits 7 to 0 {value:08b})' if value is not None else 'unknown'}, "
                f"expected 0x{expected:02x}")
    text.append("; ".join(problems[:3]) if problems else "one cell of each bit drives, the other is open")

    # pairs
    spacing = (0.0, None)
    for bit in range(REVISION_BITS):
        high, low = cells[bit, "high"], cells[bit, "low"]
        if components[high][1] is None or components[low][1] is None:
            spacing = (math.inf, bit)
            continue
        hx, hy = center(components[high][1], masters[components[high][0]], units)
        lx, ly = center(components[low][1], masters[components[low][0]], units)
        if math.hypot(hx - lx, hy - ly) >= spacing[0]:
            spacing = (math.hypot(hx - lx, hy - ly), bit)
    if spacing[0] > PAIR_SPACING:
        failed.append("revision spacing")
    text.append(f"pairs at most {spacing[0]:.2f} um apart (bit {spacing[1]}, limit {PAIR_SPACING:.0f} um)")

    # cones of the read data registers
    netlist.drivers = defaultdict(list)
    registers = defaultdict(list)
    for instance, (master_name, connections) in netlist.instances.items():
        master = masters[master_name]
        for pin, net in connections.items():
            if master.direction(pin) == "OUTPUT":
                netlist.drivers[net].append(instance)
        match = READ_VALUE_NAME.match(instance)
        if match and master.is_flop() and "D" in connections:
            registers[int(match.group(1))].append(instance)
    problems = []
    cones = {}
    for bit in sorted(set(range(REVISION_BITS)) | set(registers)):
        if len(registers[bit]) != 1:
            problems.append(f"{len(registers[bit])} registers read_value[{bit}]")
        else:
            cones[bit] = cone(netlist, masters, netlist.instances[registers[bit][0]][1]["D"])
    for bit, side in sorted(logical_drivers.items()):
        driver = cells[bit, side]
        if bit in cones and driver not in cones[bit]:
            problems.append(f"bit {bit} driver not in read_value[{bit}]'s cone")
        for other, members in sorted(cones.items()):
            if other != bit and driver in members:
                problems.append(f"bit {bit} driver in read_value[{other}]'s cone")
    if problems:
        failed.append("revision cones")
    text.append("; ".join(problems[:3]) if problems
                else f"each driver in its own bit's cone and in none of the other {len(cones) - 1} read_value cones")
    report.add("revision: " + "; ".join(text), failed)


def run(args):
    masters = read_lef(args.lef)
    mix, tie_master = read_settings(args.settings)
    for master in [tie_master, *REVISION_MASTERS.values(), *(entry[0] for entry in mix.values())]:
        if master not in masters:
            raise CheckError(f"cell {master} is in none of the LEFs")
    units, components, layout = read_def(args.def_file)
    for name, (master, _) in components.items():
        if master not in masters:
            raise CheckError(f"cell {master} of {name} is in none of the LEFs")
        if masters[master].width is None:
            raise CheckError(f"cell {master} has no SIZE in the LEFs")
    netlist, logical = read_netlist(args.netlist, masters)
    for master_name in {master for master, _ in components.values()} | {m for m, _ in netlist.instances.values()}:
        for pin, (direction, use) in masters[master_name].pins.items():
            if direction is None and use not in SUPPLY:
                raise CheckError(f"pin {pin} of {master_name} has no DIRECTION in the LEFs")

    report = Report()
    check_netlist_match(report, masters, components, netlist)
    groups, strays = check_groups(report, components, netlist, mix, tie_master)
    spare_names = {name for members in groups.values() for name in members} | set(strays)
    base = check_area(report, masters, components, spare_names)
    centers = check_spread(report, masters, components, units, groups)
    check_reach(report, masters, components, units, base, centers, args.max_distance)
    spare_masters = {name: components[name][0] for members in groups.values() for name in members}
    used = read_used(args.patch)
    if args.patch is not None:
        report_used(report, groups, components, used)
    for view in (layout, logical):
        inputs, outputs, problems = check_ties(view, masters, groups, spare_masters, used)
        report.add(f"ties in the {view.source}: {inputs} spare inputs, {outputs} spare outputs"
                   + ("".join(f"; {tag} {len(items)} (first {items[0]})" for tag, items in problems.items())
                      or (", the patch's pins connected, all other inputs on their group's tie net, all other "
                          "outputs open" if used else ", all inputs on their group's tie net, all outputs open")),
                   list(problems))
    check_revision(report, masters, components, units, layout, netlist, logical, args.revision)
    return report


def main():
    parser = argparse.ArgumentParser(description="Checks the spare cell groups and the revision cells of a layout and "
                                     "its netlist.")
    parser.add_argument("--def", dest="def_file", required=True, help="layout DEF")
    parser.add_argument("--netlist", required=True, help="gate-level Verilog of the same layout")
    parser.add_argument("--settings", required=True, help="the flow's settings.tcl, for spares(mix) and spares(tie)")
    parser.add_argument("--lef", action="append", required=True, help="a cell or macro LEF; repeat for each")
    parser.add_argument("--revision", type=lambda text: int(text, 0), default=0x01, help="expected revision value")
    parser.add_argument("--max-distance", type=float, default=30.0, help="farthest a cell may be from a group, um")
    parser.add_argument("--patch", help="a metal-only ECO's patch, whose connected spare pins are in use")
    # A usage error is a failed check too, so it exits 1 rather than argparse's 2.
    parser.error = lambda message: (print(f"spares check: FAIL (can't run: {message})"), sys.exit(1))
    args = parser.parse_args()
    try:
        report = run(args)
    except CheckError as error:
        print(f"spares check: FAIL (can't run: {error})")
        return 1
    except Exception as error:
        print(f"spares check: FAIL (can't run: {type(error).__name__} {error})")
        return 1
    for line in report.lines:
        print(line)
    print(f"spares check: FAIL ({', '.join(report.failed)})" if report.failed else "spares check: pass")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
