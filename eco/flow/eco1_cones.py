import gzip
import heapq
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

# Registers, SRAMs and ports keep their names from one synthesis to the next, while gates and nets do not, and a
# small change of the RTL moves the mapping of logic far from it. An endpoint therefore counts as unchanged only
# where its new cone is proven equal to the old one, and as changed where simulation or the search finds a
# pattern that tells them apart. One that neither settles is taken as changed. The changed cones are written as
# a plan of edits on the layout's netlist, one Tcl list a line.
if len(sys.argv) < 7:
    raise SystemExit("usage: eco1_cones.py NAME OLD_SYNTH NEW_SYNTH LAYOUT_NETLIST PLAN LEF... LIBERTY...")
eco_name, old_path, new_path, layout_path, plan_path = sys.argv[1:6]
lef_paths = [path for path in sys.argv[6:] if path.endswith(".lef")]
liberty_paths = [path for path in sys.argv[6:] if not path.endswith(".lef")]

PATTERN_BITS = 1024
TABLE_INPUTS = 12
SEARCH_CONFLICTS = 20000
CONE_LIMIT = 2000


# LIBRARY
# Pin directions and uses come from the LEF views. A cell with a clock pin, or a block, holds state, and its
# outputs end a cone. Logic functions come from Liberty, and are the same for every size and flavour.
def read_lefs(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = {"class": "", "pins": {}}
                masters[words[1]] = master
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master["class"] = " ".join(words[1:])
            elif words[0] == "PIN":
                pin = words[1]
                master["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
            elif words[0] == "DIRECTION" and pin:
                master["pins"][pin]["direction"] = words[1]
            elif words[0] == "USE" and pin:
                master["pins"][pin]["use"] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


def translate(expression):
    # Liberty's operators become Python's on bit vectors: ! and ' invert, * and & join, + and | choose, ^ differs.
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ""

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(MASK ^ {primary()})"
        if token == "(":
            inner = choice()
            take()
            value = inner
        elif token in ("0", "1"):
            value = "0" if token == "0" else "MASK"
        else:
            value = f"v['{token}']"
        while peek() == "'":
            take()
            value = f"(MASK ^ {value})"
        return value

    def product():
        value = primary()
        while peek() in ("*", "&") or re.match(r"[A-Za-z_!(01]", peek() or " "):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {primary()})"
        return value

    def difference():
        value = product()
        while peek() == "^":
            take()
            value = f"({value} ^ {product()})"
        return value

    def choice():
        value = difference()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {difference()})"
        return value

    return choice()


def read_functions(paths):
    functions = defaultdict(dict)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                named = re.match(r"\s*(cell|pin)\s*\(\s*\"?([^\")\s]+)", line)
                if named:
                    if named[1] == "cell":
                        cell = base_name(named[2])
                    else:
                        pin = named[2]
                    continue
                found = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
                if found and cell and pin:
                    functions[cell][pin] = eval(f"lambda v, MASK: {translate(found[1])}")
    return functions


def base_name(master):
    return re.sub(r"_ASAP7_75t_[A-Z]+$", "", master)


def family(master):
    name = re.sub(r"x\d*p?\d*(f|DC)?$", "", base_name(master))
    if name.startswith("CKINVDC"):
        return "INV"
    if name == "BUF" or re.fullmatch(r"HB\d", name):
        return "BUF"
    return name


masters = read_lefs(lef_paths)
functions = read_functions(liberty_paths)
masters["assign"] = {"class": "CORE", "pins": {"A": {"direction": "INPUT", "use": "SIGNAL"},
                                                 "Y": {"direction": "OUTPUT", "use": "SIGNAL"}}}


def kind(master):
    if master == "assign":
        return "buffer"
    info = masters.get(master)
    if info is None:
        raise SystemExit(f"ECO FAIL cones: no LEF view of {master}")
    if info["class"].startswith("BLOCK"):
        return "block"
    if "TIELOW" in info["class"] or "TIEHIGH" in info["class"]:
        return "tie"
    if any(pin["use"] == "CLOCK" for pin in info["pins"].values()):
        return "gate" if family(master) == "ICG" else "register"
    if family(master) == "BUF":
        return "buffer"
    return "logic"


def outputs(master):
    return [name for name, pin in masters[master]["pins"].items() if pin["direction"] == "OUTPUT"]


def inputs(master):
    return sorted(name for name, pin in masters[master]["pins"].items()
                  if pin["direction"] == "INPUT" and pin["use"] not in ("POWER", "GROUND"))


def bus_pins(master):
    buses = defaultdict(list)
    for name in masters[master]["pins"]:
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        if match:
            buses[match[1]].append(int(match[2]))
    return {bus: sorted(bits, reverse=True) for bus, bits in buses.items()}


# NETLIST
# Flat structural Verilog as synthesis and the layout write it. Names are kept in the layout's form: an escaped
# identifier loses its backslash and has its brackets escaped, and a bit of a vector keeps plain brackets.
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, name, constant, number, mark = match.groups()
        if escaped is not None:
            yield "name", escaped.replace("[", "\\[").replace("]", "\\]")
        elif name is not None:
            yield "name", name
        elif constant is not None:
            yield "constant", constant
        elif number is not None:
            yield "number", number
        else:
            yield "mark", mark


class Netlist:
    def __init__(self, path):
        self.path = path
        self.vectors = {}
        self.ports = {}
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.read(list(tokens(Path(path).read_text())))
        for name, (master, pins) in self.cells.items():
            directions = masters[master]["pins"]
            for pin, net in pins.items():
                if net is None:
                    continue
                if directions[pin]["direction"] == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.order = self.sort()

    def read(self, words):
        position = 0

        def take():
            nonlocal position
            position += 1
            return words[position - 1]

        def peek():
            return words[position] if position < len(words) else ("mark", "")

        def bits(name):
            if name in self.vectors:
                high, low = self.vectors[name]
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            return [name]

        def expression():
            kind_, value = take()
            if (kind_, value) == ("mark", "{"):
                parts = []
                while True:
                    parts += expression()
                    if take()[1] == "}":
                        return parts
            if kind_ == "constant":
                width, digits = value.split("'")
                number = int(digits[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[digits[0].lower()])
                return [f"1'b{(number >> index) & 1}" for index in reversed(range(int(width)))]
            if peek() == ("mark", "["):
                take()
                high = int(take()[1])
                if take()[1] == ":":
                    low = int(take()[1])
                    take()
                    step = -1 if high >= low else 1
                    return [f"{value}[{index}]" for index in range(high, low + step, step)]
                return [f"{value}[{high}]"]
            return bits(value)

        while position < len(words):
            kind_, value = take()
            if value == "module":
                while take()[1] != ";":
                    pass
            elif value == "endmodule":
                continue
            elif value in ("input", "output", "inout", "wire"):
                span = None
                if peek() == ("mark", "["):
                    take()
                    high = int(take()[1])
                    take()
                    low = int(take()[1])
                    take()
                    span = (high, low)
                while True:
                    name = take()[1]
                    if span:
                        self.vectors[name] = span
                    if value != "wire":
                        for bit in bits(name):
                            self.ports[bit] = value
                    if take()[1] == ";":
                        break
            elif value == "assign":
                target = expression()
                take()
                source = expression()
                take()
                for left, right in zip(target, source):
                    self.cells[f"assign {left}"] = ("assign", {"A": right, "Y": left})
            elif kind_ == "name":
                master = value
                name = take()[1]
                take()
                pins = {}
                buses = bus_pins(master)
                while peek() != ("mark", ")"):
                    if peek() == ("mark", ","):
                        take()
                        continue
                    take()
                    pin = take()[1]
                    take()
                    nets = [] if peek() == ("mark", ")") else expression()
                    take()
                    if pin in buses:
                        for index, net in zip(buses[pin], nets):
                            pins[f"{pin}[{index}]"] = net
                    else:
                        pins[pin] = nets[0] if nets else None
                take()
                take()
                self.cells[name] = (master, pins)

    def source(self, net):
        # The driving cell's kind, or None for an input port, an open net or a constant.
        if net is None or net.startswith("1'b") or net not in self.driver:
            return None
        return kind(self.cells[self.driver[net][0]][0])

    def canonical(self, net):
        while self.source(net) == "buffer":
            net = self.cells[self.driver[net][0]][1].get("A")
        return net

    def fanin(self, net):
        name, _ = self.driver[net]
        master, pins = self.cells[name]
        return [(pin, self.canonical(pins.get(pin))) for pin in inputs(master)]

    def is_leaf(self, net):
        return self.source(net) not in ("logic",)

    def sort(self):
        # Canonical logic nets, each after the nets of its fan-in.
        order = []
        done = set()
        for start in self.driver:
            start = self.canonical(start)
            if start in done or self.is_leaf(start):
                continue
            stack = [(start, False)]
            while stack:
                net, expanded = stack.pop()
                if net in done:
                    continue
                if expanded:
                    done.add(net)
                    order.append(net)
                    continue
                stack.append((net, True))
                for _, child in self.fanin(net):
                    if child is not None and child not in done and not self.is_leaf(child):
                        if len(stack) > 10 * len(self.driver):
                            raise SystemExit(f"ECO FAIL cones: a loop through {net} in {self.path}")
                        stack.append((child, False))
        return order


def leaf_key(netlist, net):
    if net is None:
        return ("open",)
    if net.startswith("1'b"):
        return ("constant", net[-1])
    source = netlist.source(net)
    if source is None:
        return ("port", net) if netlist.ports.get(net) == "input" else ("open", netlist.path, net)
    name, pin = netlist.driver[net]
    master = netlist.cells[name][0]
    if source == "tie":
        return ("constant", "1" if "TIEHIGH" in masters[master]["class"] else "0")
    return ("state", name, pin)


# STRUCTURE
# A gate is known by its kind and the names of its inputs, and a cone's structure by a number, the same for equal
# structure in any of the three netlists. Drive strength and flavour are left out, buffers passed through and
# the inputs of symmetric gates sorted.
signatures = {}
SYMMETRIC = re.compile(r"(AND|OR|NAND|NOR|XOR|XNOR)\d+|MAJI?|FA|HA")
GROUPED = re.compile(r"(AO|OA|AOI|OAI)\d+")


def intern(key):
    return signatures.setdefault(key, len(signatures))


def gate_key(netlist, net, identity):
    name, pin = netlist.driver[net]
    group = family(netlist.cells[name][0])
    children = []
    for input_pin, child in netlist.fanin(net):
        value = ("leaf", leaf_key(netlist, child)) if netlist.is_leaf(child) else identity(child)
        if value is None:
            return None
        children.append((input_pin, str(value)))
    if SYMMETRIC.fullmatch(group):
        return (group, pin, tuple(sorted(child for _, child in children)))
    if GROUPED.fullmatch(group):
        groups = defaultdict(list)
        for input_pin, child in children:
            groups[input_pin.rstrip("0123456789")].append(child)
        return (group, pin, tuple((letter, tuple(sorted(groups[letter]))) for letter in sorted(groups)))
    return (group, pin, tuple(children))


def structure(netlist):
    values = {}
    for net in netlist.order:
        values[net] = intern(gate_key(netlist, net, values.get))
    return values


def structure_of(netlist, values, net):
    net = netlist.canonical(net)
    return values[net] if net in values else intern(("leaf", leaf_key(netlist, net)))


# SIMULATION
# Every leaf gets the same random bits in each netlist, in four quarters with ones at 1/2, 1/8, 7/8 and 1/32 of
# the patterns, so that wide conditions are met now and then.
MASK = (1 << (4 * PATTERN_BITS)) - 1
draw = random.Random(1)
leaf_values = {("constant", "0"): 0, ("constant", "1"): MASK}


def random_bits():
    quarters = []
    for ones in (1, 3, -3, 5):
        bits = draw.getrandbits(PATTERN_BITS)
        for _ in range(abs(ones) - 1):
            bits = bits & draw.getrandbits(PATTERN_BITS) if ones > 0 else bits | draw.getrandbits(PATTERN_BITS)
        quarters.append(bits)
    return sum(bits << (index * PATTERN_BITS) for index, bits in enumerate(quarters))


def leaf_value(key, values=leaf_values):
    if key not in values:
        values[key] = random_bits()
    return values[key]


def evaluate(netlist, net, inputs_of, mask):
    name, pin = netlist.driver[net]
    master = netlist.cells[name][0]
    function = functions.get(base_name(master), {}).get(pin)
    if function is None:
        raise SystemExit(f"ECO FAIL cones: no logic function for {master}/{pin}")
    return function({input_pin: inputs_of(child) for input_pin, child in netlist.fanin(net)}, mask)


def simulate(netlist):
    values = {}

    def value_of(net):
        return values[net] if net in values else leaf_value(leaf_key(netlist, net))

    for net in netlist.order:
        values[net] = evaluate(netlist, net, value_of, MASK)
    return values


def value_of(netlist, values, net):
    net = netlist.canonical(net)
    return values[net] if net in values else leaf_value(leaf_key(netlist, net))


# SATISFIABILITY
# A small conflict-driven search with two watched literals, 1-UIP learning, activity order and restarts. It answers
# True or False, or None once it has met the conflict limit.
def satisfiable(clauses, count, conflict_limit):
    assign = [0] * (count + 1)
    level = [0] * (count + 1)
    reason = [None] * (count + 1)
    activity = [0.0] * (count + 1)
    queue = [(0.0, variable) for variable in range(1, count + 1)]
    watches = defaultdict(list)
    trail = []
    limits = []
    database = []
    bump = 1.0
    head = 0

    def value(literal):
        side = assign[abs(literal)]
        return side if literal > 0 else -side

    def enqueue(literal, why):
        variable = abs(literal)
        assign[variable] = 1 if literal > 0 else -1
        level[variable] = len(limits)
        reason[variable] = why
        trail.append(literal)

    def add(clause):
        database.append(clause)
        for literal in clause[:2]:
            watches[-literal].append(len(database) - 1)
        return len(database) - 1

    def propagate():
        nonlocal head
        while head < len(trail):
            false_literal = -trail[head]
            head += 1
            watching = watches[-false_literal]
            kept = []
            position = 0
            while position < len(watching):
                index = watching[position]
                position += 1
                clause = database[index]
                if clause[0] == false_literal:
                    clause[0], clause[1] = clause[1], clause[0]
                if value(clause[0]) == 1:
                    kept.append(index)
                    continue
                for other in range(2, len(clause)):
                    if value(clause[other]) != -1:
                        clause[1], clause[other] = clause[other], clause[1]
                        watches[-clause[1]].append(index)
                        break
                else:
                    kept.append(index)
                    if value(clause[0]) == -1:
                        watches[-false_literal] = kept + watching[position:]
                        return index
                    enqueue(clause[0], index)
            watches[-false_literal] = kept
        return None

    def analyze(conflict):
        nonlocal bump
        seen = set()
        learnt = [None]
        counter = 0
        literal = None
        index = len(trail) - 1
        clause = database[conflict]
        while True:
            for other in (clause if literal is None else clause[1:]):
                variable = abs(other)
                if variable in seen or level[variable] == 0:
                    continue
                seen.add(variable)
                activity[variable] += bump
                heapq.heappush(queue, (-activity[variable], variable))
                if level[variable] == len(limits):
                    counter += 1
                else:
                    learnt.append(other)
            while abs(trail[index]) not in seen:
                index -= 1
            literal = trail[index]
            index -= 1
            counter -= 1
            if counter == 0:
                break
            clause = database[reason[abs(literal)]]
            if clause[0] != literal:
                position = clause.index(literal)
                clause[0], clause[position] = clause[position], clause[0]
        learnt[0] = -literal
        bump *= 1.05
        if len(learnt) > 1:
            deepest = max(range(1, len(learnt)), key=lambda position: level[abs(learnt[position])])
            learnt[1], learnt[deepest] = learnt[deepest], learnt[1]
        return learnt, level[abs(learnt[1])] if len(learnt) > 1 else 0

    def backtrack(target):
        nonlocal head
        while len(limits) > target:
            start = limits.pop()
            for literal in trail[start:]:
                variable = abs(literal)
                assign[variable] = 0
                reason[variable] = None
                heapq.heappush(queue, (-activity[variable], variable))
            del trail[start:]
        head = min(head, len(trail))

    for clause in clauses:
        clause = list(dict.fromkeys(clause))
        if any(-literal in clause for literal in clause):
            continue
        if len(clause) > 1:
            add(clause)
        elif value(clause[0]) == -1:
            return False
        elif value(clause[0]) == 0:
            enqueue(clause[0], None)

    conflicts = 0
    restart = 100
    while True:
        conflict = propagate()
        if conflict is not None:
            conflicts += 1
            if not limits:
                return False
            if conflicts > conflict_limit:
                return None
            learnt, back = analyze(conflict)
            backtrack(back)
            enqueue(learnt[0], add(learnt) if len(learnt) > 1 else None)
            if conflicts >= restart:
                restart += restart // 2
                backtrack(0)
            continue
        variable = 0
        while queue:
            _, candidate = heapq.heappop(queue)
            if assign[candidate] == 0:
                variable = candidate
                break
        if not variable:
            return True
        limits.append(len(trail))
        enqueue(-variable, None)


# Each cell output becomes clauses from covers of its on-set and its off-set, grown cube by cube from the truth
# table.
covers = {}


def cell_cover(master, pin, output):
    key = (base_name(master), pin, output)
    if key not in covers:
        names = inputs(master)
        size = 1 << len(names)
        table = functions[base_name(master)][pin](
            {name: sum(1 << row for row in range(size) if row >> index & 1) for index, name in enumerate(names)},
            (1 << size) - 1)
        rows = {row for row in range(size) if (table >> row & 1) == output}
        left = set(rows)
        cubes = []
        while left:
            row = min(left)
            cube = {index: row >> index & 1 for index in range(len(names))}
            for index in range(len(names)):
                trial = {other: bit for other, bit in cube.items() if other != index}
                if all(candidate in rows for candidate in range(size)
                       if all(candidate >> other & 1 == bit for other, bit in trial.items())):
                    cube = trial
            left -= {candidate for candidate in range(size)
                     if all(candidate >> other & 1 == bit for other, bit in cube.items())}
            cubes.append(cube)
        covers[key] = (names, cubes)
    return covers[key]


# PROOF
# New nets are matched to old nets bottom up: by structure once their inputs are matched, or, for the cones of
# endpoints that differ in structure alone, by simulated value where both cones, cut at matched nets, agree on
# every input. Small cuts are checked on all patterns, larger ones by a search for a differing pattern.
old = Netlist(old_path)
new = Netlist(new_path)
layout = Netlist(layout_path)
old_structure = structure(old)
new_structure = structure(new)
layout_structure = structure(layout)
old_values = simulate(old)
new_values = simulate(new)


old_by_key = {}
old_inverse = {}
old_by_value = defaultdict(list)
for net in old.order:
    old_by_value[old_values[net]].append(net)
    old_by_key.setdefault(gate_key(old, net, lambda child: child), net)
    name, _ = old.driver[net]
    if family(old.cells[name][0]) == "INV":
        child = old.fanin(net)[0][1]
        old_inverse.setdefault(child, net)
        old_inverse.setdefault(net, child)

# A match pairs a new net with an old net and says whether one is the other's complement. The stops of a cone
# are the matched nets, each a variable named after its old net.
match = {}
new_stops = {}
old_stops = {}


def record(new_net, old_net, flip):
    if flip and old_net in old_inverse:
        old_net, flip = old_inverse[old_net], 0
    match[new_net] = (old_net, flip)
    new_stops[new_net] = (("old", old_net), flip)
    old_stops[old_net] = (("old", old_net), 0)


def plain_match(child):
    found = match.get(child)
    return found[0] if found and not found[1] else None


def match_by_structure(net):
    if net in match:
        return match[net]
    candidate = old_by_key.get(gate_key(new, net, plain_match))
    if candidate is not None:
        record(net, candidate, 0)
    elif family(new.cells[new.driver[net][0]][0]) == "INV":
        child = new.fanin(net)[0][1]
        if new.is_leaf(child):
            found = old_leaves.get(leaf_key(new, child))
            if found is not None:
                record(net, found, 1)
        elif child in match:
            record(net, match[child][0], 1 - match[child][1])
    return match.get(net)


old_leaves = {}
for net in list(old.driver) + list(old.ports):
    if old.is_leaf(net) and old.canonical(net) == net:
        old_leaves.setdefault(leaf_key(old, net), net)
for net in new.order:
    match_by_structure(net)
structural = len(match)


def cone(netlist, root, stops, limit):
    # The logic between a net and its cut, in order, and the cut's variables with their polarity.
    nodes = []
    variables = {}
    seen = set()
    stack = [(root, False)]
    while stack:
        net, expanded = stack.pop()
        if expanded:
            nodes.append(net)
            continue
        if net in seen:
            continue
        seen.add(net)
        if net != root and net in stops:
            variables[net] = stops[net]
            continue
        if netlist.is_leaf(net):
            variables[net] = (leaf_key(netlist, net), 0)
            continue
        if len(seen) > limit:
            return None
        stack.append((net, True))
        for _, child in netlist.fanin(net):
            stack.append((child, False))
    return nodes, variables


def equal_on_all(cones, keys, flip):
    size = 1 << len(keys)
    mask = (1 << size) - 1
    patterns = {("constant", "0"): 0, ("constant", "1"): mask}
    for index, key in enumerate(keys):
        block = (1 << (1 << index)) - 1
        patterns[key] = sum(block << start for start in range(1 << index, size, 2 << index))
    results = []
    for netlist, (nodes, variables), root in cones:
        values = {net: patterns[key] ^ (mask if inverted else 0) for net, (key, inverted) in variables.items()}
        for net in nodes:
            values[net] = evaluate(netlist, net, values.__getitem__, mask)
        results.append(values[root])
    return results[0] == results[1] ^ (mask if flip else 0)


def equal_by_search(new_net, old_net, flip):
    # Both cones go down to the leaves in one set of clauses, and each new net already matched takes its old
    # net's variable, so that the search meets little but the part that differs.
    numbers = {}
    clauses = []

    def variable(name):
        if name not in numbers:
            numbers[name] = len(numbers) + 1
        return numbers[name]

    def encode(netlist, root, literal_of):
        stack = [root]
        while stack:
            net = stack[-1]
            if literal_of(net, False) is not None:
                stack.pop()
                continue
            pending = [child for _, child in netlist.fanin(net) if literal_of(child, False) is None]
            if pending:
                stack += pending
                continue
            stack.pop()
            output = variable((netlist.path, net))
            name, pin = netlist.driver[net]
            fanin = dict(netlist.fanin(net))
            for value in (1, 0):
                names, cubes = cell_cover(netlist.cells[name][0], pin, value)
                for cube in cubes:
                    clause = [-literal_of(fanin[names[index]], True) if bit else literal_of(fanin[names[index]], True)
                              for index, bit in cube.items()]
                    clauses.append(clause + [output if value else -output])
        return literal_of(root, True)

    def leaf_literal(netlist, net):
        key = leaf_key(netlist, net)
        if key[0] == "constant":
            literal = variable(("constant",))
            if [literal] not in clauses:
                clauses.append([literal])
            return literal if key[1] == "1" else -literal
        return variable(key)

    def old_literal(net, create):
        if old.is_leaf(net):
            return leaf_literal(old, net)
        if (old.path, net) in numbers:
            return numbers[(old.path, net)]
        return encode(old, net, old_literal) if create else None

    def new_literal(net, create):
        if new.is_leaf(net):
            return leaf_literal(new, net)
        if net in match:
            partner, inverted = match[net]
            literal = old_literal(partner, True)
            return -literal if inverted else literal
        if (new.path, net) in numbers:
            return numbers[(new.path, net)]
        return encode(new, net, new_literal) if create else None

    new_root = encode(new, new_net, new_literal) if not new.is_leaf(new_net) else leaf_literal(new, new_net)
    old_root = old_literal(old_net, True)
    if flip:
        old_root = -old_root
    if new_root == old_root:
        return True
    clauses += [[new_root, old_root], [-new_root, -old_root]]
    differs = satisfiable(clauses, len(numbers), SEARCH_CONFLICTS)
    return None if differs is None else not differs


def prove(new_net, old_net, flip):
    # Cones cut at matched nets are first compared on every pattern of the cut, which proves most pairs at once.
    # The nets of a cut are free there and may part where the logic below ties them, so a pair that differs is
    # searched again down to the leaves.
    new_cone = cone(new, new_net, new_stops, CONE_LIMIT)
    old_cone = cone(old, old_net, old_stops, CONE_LIMIT)
    if new_cone is not None and old_cone is not None:
        keys = sorted({key for key, _ in new_cone[1].values()} | {key for key, _ in old_cone[1].values()}, key=str)
        variables = [key for key in keys if key[0] != "constant"]
        cones = [(new, new_cone, new_net), (old, old_cone, old_net)]
        if len(variables) <= TABLE_INPUTS and equal_on_all(cones, variables, flip):
            return True
    return equal_by_search(new_net, old_net, flip)


supports = {}


def support(netlist, root):
    # The leaves below a net, as a set of names.
    stack = [(root, False)]
    while stack:
        net, expanded = stack.pop()
        if (netlist.path, net) in supports:
            continue
        if netlist.is_leaf(net):
            supports[(netlist.path, net)] = frozenset([leaf_key(netlist, net)])
        elif expanded:
            supports[(netlist.path, net)] = frozenset().union(
                *(supports[(netlist.path, child)] for _, child in netlist.fanin(net)))
        else:
            stack.append((net, True))
            stack += [(child, False) for _, child in netlist.fanin(net)]
    return supports[(netlist.path, root)]


def prove_endpoint(new_net, old_net):
    # Inner nets of the new cone are first matched to nets of the old cone, so that the last proof is small.
    new_cone = cone(new, new_net, new_stops, CONE_LIMIT)
    old_cone = cone(old, old_net, old_stops, CONE_LIMIT)
    if new_cone is None or old_cone is None:
        return None
    partners = defaultdict(list)
    for net in old_cone[0] + [net for net, (key, _) in old_cone[1].items() if key[0] == "old"]:
        partners[value_of(old, old_values, net)].append((net, 0))
        partners[MASK ^ value_of(old, old_values, net)].append((net, 1))
    for net in new_cone[0][:-1]:
        if match_by_structure(net) is not None:
            continue
        leaves = support(new, net)
        candidates = sorted(partners.get(new_values[net], []),
                            key=lambda partner: support(old, partner[0]) != leaves)
        for flip in (0, 1):
            candidates += [(other, flip) for other in old_by_value.get(new_values[net] ^ (MASK * flip), [])
                           if support(old, other) == leaves and (other, flip) not in candidates]
        for candidate, flip in candidates[:4]:
            if prove(net, candidate, flip) is True:
                record(net, candidate, flip)
                break
    return True if match_by_structure(new_net) == (old_net, 0) else prove(new_net, old_net, 0)


# ENDPOINTS
# Data and reset inputs of registers, SRAM inputs, clock gate enables and output ports. Scan pins are left out.
# A clock gate is known by the registers that it clocks, since inferred gates are numbered in synthesis order.
def clocked_registers(netlist, gate):
    found = set()
    nets = [netlist.cells[gate][1].get("GCLK")]
    while nets:
        net = nets.pop()
        for name, pin in netlist.loads.get(net, []):
            master, pins = netlist.cells[name]
            role = kind(master)
            if role == "buffer" or family(master) == "INV":
                nets += [pins[output] for output in outputs(master) if pins.get(output)]
            elif role in ("register", "block") and masters[master]["pins"][pin]["use"] == "CLOCK":
                found.add(name)
    return frozenset(found) or gate


def endpoints(netlist):
    points = {}
    gates = {}
    for name, (master, pins) in netlist.cells.items():
        role = kind(master)
        if role == "gate":
            registers = clocked_registers(netlist, name)
            gates[registers] = name
            points[("gate", registers)] = pins.get("ENA")
        elif role in ("register", "block"):
            for pin in inputs(master):
                if masters[master]["pins"][pin]["use"] != "CLOCK" and pin not in ("SE", "SI"):
                    points[("pin", name, pin)] = pins.get(pin)
    for port, direction in netlist.ports.items():
        if direction == "output":
            points[("port", port)] = port
    return points, gates


old_points, old_gates = endpoints(old)
new_points, new_gates = endpoints(new)


def ordered(key):
    # Endpoints sorted by name, a clock gate by the names of its registers, so that the plan is the same each run.
    return key[0], sorted(key[1]) if isinstance(key[1], frozenset) else list(key[1:])


def describe(key):
    if key[0] == "gate":
        if isinstance(key[1], str):
            return f"{key[1]}/ENA"
        return f"{old_gates[key[1]]}/ENA ({len(key[1])} registers)"
    if key[0] == "port":
        return f"output {key[1]}"
    return f"{key[1]}/{key[2]}"


# Registers and clock gates must pair one to one. A change that adds or removes a register, or gates registers
# in other groups, needs scan and clock tree work that this stage does not do.
registers_old = {name for name, (master, _) in old.cells.items() if kind(master) == "register"}
registers_new = {name for name, (master, _) in new.cells.items() if kind(master) == "register"}
faults = [f"register {name} is new" for name in sorted(registers_new - registers_old)]
faults += [f"register {name} is gone" for name in sorted(registers_old - registers_new)]
faults += [f"clock gate {new_gates[key]} gates registers that no old gate gates together"
           for key in sorted(set(new_gates) - set(old_gates), key=lambda key: ordered(("gate", key)))]
faults += [f"clock gate {old_gates[key]} is gone"
           for key in sorted(set(old_gates) - set(new_gates), key=lambda key: ordered(("gate", key)))]
if faults:
    for fault in faults[:20]:
        print(f"ECO FAIL cones: {fault}")
    raise SystemExit(f"ECO FAIL cones: {len(faults)} changes to registers or clock gates, which would need new "
                     "scan flops on a chain and clock tree work; this stage adds none")
print(f"registers: {len(registers_new)} in both netlists, none added or removed; clock gates: {len(new_gates)}, "
      "each gating the same registers")

def same(new_net, old_net):
    if new.is_leaf(new_net) or old.is_leaf(old_net):
        return new.is_leaf(new_net) and old.is_leaf(old_net) and leaf_key(new, new_net) == leaf_key(old, old_net)
    return match.get(new_net) == (old_net, 0)


changed = []
unproven = []
proven = 0
for key in sorted(new_points, key=ordered):
    new_net = new.canonical(new_points[key])
    old_net = old.canonical(old_points[key]) if key in old_points else None
    if old_net is not None and same(new_net, old_net):
        continue
    if old_net is not None and value_of(new, new_values, new_net) == value_of(old, old_values, old_net):
        verdict = None if new.is_leaf(new_net) or old.is_leaf(old_net) else prove_endpoint(new_net, old_net)
        if verdict:
            proven += 1
            continue
        if verdict is None:
            unproven.append(key)
    changed.append(key)

print(f"nets: {len(new.order)} in the new netlist, {structural} matched to old nets by structure, "
      f"{len(match) - structural} more by proof")
print(f"endpoints: {len(new_points)} compared, {proven} equal by proof alone, {len(changed)} changed, "
      f"{len(unproven)} of them taken as changed without a difference found")
for key in changed:
    print(f"changed: {describe(key)}{' (no difference found)' if key in unproven else ''}")


# LAYOUT NETS
# A cone that the layout already holds is taken from the net of its own driver, ahead of any repair buffer. An
# input port is taken behind its port buffer, since the port's own net keeps that buffer alone.
layout_nets = {}
for net in list(layout.driver) + list(layout.ports):
    if layout.source(net) == "tie" or (net in layout.ports and layout.ports[net] != "input"
                                       and layout.source(net) is None):
        continue
    source = layout.source(net)
    if source is None:
        rank = 2
    elif source == "buffer":
        feed = layout.cells[layout.driver[net][0]][1].get("A")
        rank = 1 if layout.ports.get(feed) == "input" else 3
    else:
        rank = 0
    value = structure_of(layout, layout_structure, net)
    if value not in layout_nets or rank < layout_nets[value][0]:
        layout_nets[value] = (rank, net)


def layout_net(new_net):
    value = structure_of(new, new_structure, new_net)
    if value in layout_nets:
        return layout_nets[value][1]
    partner = match.get(new_net)
    if partner is not None and not partner[1]:
        value = structure_of(old, old_structure, partner[0])
        if value in layout_nets:
            return layout_nets[value][1]
    return None


def layout_endpoint(key):
    if key[0] == "gate":
        name, pin = old_gates[key[1]], "ENA"
    elif key[0] == "pin":
        name, pin = key[1], key[2]
    else:
        driver = layout.driver.get(key[1])
        if driver and kind(layout.cells[driver[0]][0]) == "buffer":
            return driver[0], "A"
        return None, key[1]
    if name not in layout.cells:
        raise SystemExit(f"ECO FAIL cones: {name} is not in the layout")
    return name, pin


# PLAN
# New cells copy the new netlist's gates wherever the layout holds no net of the same cone. Each is named after
# the unit of the first endpoint that needs it.
plan = []
made_nets = {}
made_cells = {}
counts = defaultdict(int)


def unit_of(key):
    name = key[1] if key[0] in ("pin", "port") or isinstance(key[1], str) else min(key[1])
    return name.split(".")[0] if "." in name else "top"


def resolve(net):
    net = new.canonical(net)
    found = made_nets[net] if net in made_nets else layout_net(net)
    if found is None:
        raise SystemExit(f"ECO FAIL cones: {net} of the new netlist has no net in the plan or the layout")
    return found


def realize(root, unit):
    stack = [new.canonical(root)]
    while stack:
        net = stack[-1]
        if net in made_nets or layout_net(net) is not None:
            stack.pop()
            continue
        if new.is_leaf(net):
            if leaf_key(new, net)[0] == "constant":
                tie = "TIEHIx1_ASAP7_75t_R" if leaf_key(new, net)[1] == "1" else "TIELOx1_ASAP7_75t_R"
                counts[unit] += 1
                cell_name = f"{eco_name}_{unit}_{counts[unit]}"
                made_cells[("tie", net)] = (cell_name, tie, {outputs(tie)[0]: f"{cell_name}_{outputs(tie)[0]}"})
                made_nets[net] = f"{cell_name}_{outputs(tie)[0]}"
                plan.append(["net", made_nets[net]])
                stack.pop()
                continue
            raise SystemExit(f"ECO FAIL cones: {net} of the new netlist ({leaf_key(new, net)}) is not in the layout")
        pending = [child for _, child in new.fanin(net)
                   if child is not None and child not in made_nets and layout_net(child) is None]
        if pending:
            stack += pending
            continue
        stack.pop()
        name, pin = new.driver[net]
        master = new.cells[name][0]
        if name not in made_cells:
            counts[unit] += 1
            made_cells[name] = (f"{eco_name}_{unit}_{counts[unit]}", master, {})
        cell_name, _, connected = made_cells[name]
        connected[pin] = f"{cell_name}_{pin}"
        made_nets[net] = connected[pin]
        plan.append(["net", connected[pin]])
    return resolve(root)


reconnections = []
for key in changed:
    instance, pin = layout_endpoint(key)
    current = layout.cells[instance][1].get(pin) if instance else pin
    target = realize(new_points[key], unit_of(key))
    if target == current:
        continue
    reconnections.append(["reconnect", instance, pin, target] if instance else ["drive", pin, target])

for name, (cell_name, master, connected) in made_cells.items():
    words = ["cell", cell_name, master]
    if name in new.cells:
        pins = new.cells[name][1]
        for input_pin in inputs(master):
            if pins.get(input_pin):
                words += [input_pin, resolve(pins[input_pin])]
    for output_pin, net in connected.items():
        words += [output_pin, net]
    plan.append(words)
plan += reconnections


def tcl_word(word):
    if re.search(r"[\s{}]", word):
        raise SystemExit(f"ECO FAIL cones: the name {word} can't be written to the plan")
    return "{" + word + "}"


with open(plan_path, "w") as handle:
    for words in plan:
        handle.write(" ".join(tcl_word(word) for word in words) + "\n")
print(f"plan: {len(made_cells)} new cells, {len(reconnections)} endpoints reconnected")
for words in plan:
    if words[0] == "cell":
        print("cell:", " ".join(words[1:]))
