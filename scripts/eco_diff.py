#!/usr/bin/env python3
"""Functional netlist difference for an ECO, and the cone that the database edit inserts.

Usage: eco_diff.py BASE.v PATCHED.v START.v PREFIX OUT_DIR LIBERTY..

A net is named by its structure: the output of a register, macro or clock gate by that instance
and pin, a port by its name, and a gate's output by its cell's function and the names of its
inputs. Buffers pass their input's name on, and drive strength and threshold voltage are left
out, because synthesis sizes the same logic differently from run to run. An endpoint (a data or
enable pin of a register, macro or clock gate, or an output port) whose inputs are named alike in
both netlists has an unchanged cone.

An endpoint whose inputs are named differently is compared on random patterns first. Patterns find
a change that shows often, but not one that needs many bits at once, such as a register file's
read of one address in one state of its handshake. So an endpoint that the patterns leave equal
counts as changed where its new cone reads a register that only the patched netlist has, and
otherwise, where both cones are small enough, its equality is proved with the SAT solver z3. A
counterexample makes it changed. Larger cones (products and sums), and the few that the solver
leaves undecided within its time, are listed and left to the patterns and to the proof of the
ECO's netlist against the patched RTL.
"""
import ast
import gzip
import hashlib
import random
import re
import subprocess
import sys
from collections import defaultdict

# Patterns of the random simulation, one bit each
WIDTH = 4096
MASK = (1 << WIDTH) - 1
# Inputs held at 0 in the functional mode
FUNCTIONAL_ZEROS = {"scan_en", "scan_mode"}
# Largest cone, in gates of either netlist, whose equality is proved, and the solver's time for one
PROOF_GATES = 100
PROOF_TIMEOUT_MS = 500


def read_liberty(paths):
    """Pin directions of each cell, and which cells hold state (a pin marked as a clock)."""
    directions = {}
    functions = {}
    stateful = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as text:
            for line in text:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    directions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(2)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and cell and pin:
                    directions[cell].setdefault(pin, match.group(1))
                    continue
                if cell and pin and re.match(r"\s*clock\s*:\s*\"?true", line):
                    stateful.add(cell)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    functions.setdefault(cell, {}).setdefault(pin, match.group(1))
    return directions, functions, stateful


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        return name[1:].strip()
    return name


def split_connection(text):
    text = text.strip()
    if text.startswith("{"):
        return [unescape(part) for part in text[1:-1].split(",") if part.strip()]
    if text == "":
        return []
    return [unescape(text)]


def read_netlist(path, directions):
    """Ports with their direction, and instances as name -> (master, {pin: [nets]})."""
    text = open(path).read()
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", text, re.M):
        for name in names.split(","):
            name = unescape(name)
            if width:
                high, low = map(int, re.findall(r"\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for master, name, body in pattern.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        if master not in directions:
            sys.exit(f"eco_diff: {path}: no Liberty view of {master}")
        pins = {}
        for pin, connection in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body):
            pins[pin] = split_connection(connection)
        instances[unescape(name)] = (master, pins)
    return ports, instances


def family(master):
    """The cell's function without drive strength or threshold voltage."""
    return re.sub(r"(x\d*p?\d+f?)?_ASAP7_75t_[A-Z]+$", "", master)


def random_word(name):
    """The same random patterns for a register output or port of the same name in both netlists.

    Half the patterns are even. In a quarter each bit is 1 with odds of 31 in 32, and in the last
    quarter 1 in 32, so that long carries and wide products of a word are seen as well.
    """
    seed = int.from_bytes(hashlib.sha1(repr(name).encode()).digest()[:8], "big")
    draw = random.Random(seed)
    quarter = WIDTH // 4
    even = draw.getrandbits(2 * quarter)
    ones = ~0
    zeros = -1
    for _ in range(5):
        word = draw.getrandbits(quarter)
        ones &= ~word
        zeros &= word
    ones = ~ones & ((1 << quarter) - 1)
    return even | (ones << (2 * quarter)) | ((zeros & ((1 << quarter) - 1)) << (3 * quarter))


class Netlist:
    def __init__(self, path, directions, functions, stateful):
        self.ports, self.instances = read_netlist(path, directions)
        self.directions = directions
        self.functions = functions
        self.compiled = {}
        self.values = {}
        self.stateful = stateful
        self.driver = {}
        self.loads = defaultdict(list)
        for name, direction in self.ports.items():
            if direction == "input":
                self.driver[name] = ("port", name)
            else:
                self.loads[name].append(("port", name))
        for name, (master, pins) in self.instances.items():
            for pin, nets in pins.items():
                direction = directions[master].get(pin)
                if direction is None:
                    sys.exit(f"eco_diff: {master} has no pin {pin}")
                bits = [f"{pin}[{len(nets) - 1 - index}]" if len(nets) > 1 else pin for index in range(len(nets))]
                for bit, net in zip(bits, nets):
                    if direction == "output":
                        self.driver[net] = (name, bit)
                    else:
                        self.loads[net].append((name, bit))
        self.names = {}

    def is_state(self, instance):
        return self.instances[instance][0] in self.stateful

    def is_buffer(self, master):
        return family(master) in ("BUF", "HB1", "HB2", "HB3", "HB4")

    def clock_pins(self, master):
        return {"CLK", "clk"} if master in self.stateful else set()

    def inputs(self, instance):
        master, pins = self.instances[instance]
        for pin, nets in sorted(pins.items()):
            if self.directions[master][pin] == "output":
                continue
            for index, net in enumerate(nets):
                bit = f"{pin}[{len(nets) - 1 - index}]" if len(nets) > 1 else pin
                yield bit, net

    def name_of(self, net):
        """Structural name of a net, without recursion."""
        if net in self.names:
            return self.names[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.names:
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None:
                self.names[current] = ("undriven", current)
                stack.pop()
                continue
            instance, pin = driver
            if instance == "port":
                self.names[current] = ("port", pin)
                stack.pop()
                continue
            if self.is_state(instance):
                self.names[current] = ("state", instance, pin)
                stack.pop()
                continue
            pending = [source for _, source in self.inputs(instance) if source not in self.names]
            if pending:
                stack.extend(pending)
                continue
            master = self.instances[instance][0]
            inputs = tuple((bit, self.names[source]) for bit, source in self.inputs(instance))
            if self.is_buffer(master) and len(inputs) == 1:
                self.names[current] = inputs[0][1]
            else:
                digest = hashlib.sha1(repr((family(master), pin, inputs)).encode()).hexdigest()
                self.names[current] = ("gate", digest)
            stack.pop()
        return self.names[net]

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            text = self.functions.get(master, {}).get(pin)
            if text is None:
                sys.exit(f"eco_diff: no function for {master}/{pin}")
            expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
            expression = re.sub(r"\b1\b", "MASK", expression)
            self.compiled[key] = compile(expression, f"{master}/{pin}", "eval")
        return self.compiled[key]

    def value_of(self, net):
        """Values of a net on the random patterns, from register outputs and ports."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None:
                self.values[current] = 0
                stack.pop()
                continue
            instance, pin = driver
            if instance == "port":
                self.values[current] = 0 if pin in FUNCTIONAL_ZEROS else random_word(("port", pin))
                stack.pop()
                continue
            if self.is_state(instance):
                self.values[current] = random_word(("state", instance, pin))
                stack.pop()
                continue
            pending = [source for _, source in self.inputs(instance) if source not in self.values]
            if pending:
                stack.extend(pending)
                continue
            master = self.instances[instance][0]
            scope = {bit: self.values[source] for bit, source in self.inputs(instance)}
            scope["MASK"] = MASK
            self.values[current] = eval(self.function(master, pin), {}, scope) & MASK
            stack.pop()
        return self.values[net]

    def endpoint_net(self, instance, bit):
        if instance == "port":
            return bit
        pins = self.instances[instance][1]
        pin = bit.split("[")[0]
        nets = pins[pin]
        index = int(bit.split("[")[1][:-1]) if "[" in bit else 0
        return nets[len(nets) - 1 - index] if len(nets) > 1 else nets[0]

    def endpoints(self):
        """Every data, enable or macro input and every output port, with the names of its inputs."""
        result = {}
        for instance, (master, pins) in self.instances.items():
            if not self.is_state(instance):
                continue
            for bit, net in self.inputs(instance):
                if bit in self.clock_pins(master):
                    continue
                result[(instance, bit)] = self.name_of(net)
        for port, direction in self.ports.items():
            if direction == "output":
                result[("port", port)] = self.name_of(port) if port in self.driver else ("undriven", port)
        return result

    def cone(self, nets):
        """Gates behind the given nets, back to state outputs and ports."""
        gates = []
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            driver = self.driver.get(net)
            if driver is None or driver[0] == "port" or self.is_state(driver[0]):
                continue
            instance = driver[0]
            if instance in seen:
                continue
            seen.add(instance)
            gates.append(instance)
            stack.extend(source for _, source in self.inputs(instance))
        return gates


def smt_function(text, pins):
    """A Liberty function as an SMT-LIB Boolean term over the given pin terms."""
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")

    def term(node):
        if isinstance(node, ast.BinOp):
            operator = {ast.BitAnd: "and", ast.BitOr: "or", ast.BitXor: "xor"}[type(node.op)]
            return f"({operator} {term(node.left)} {term(node.right)})"
        if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.Invert):
            return f"(not {term(node.operand)})"
        if isinstance(node, ast.Name):
            return pins[node.id]
        if isinstance(node, ast.Constant):
            return "true" if node.value else "false"
        sys.exit(f"eco_diff: function {text!r} has a form that the proof does not read")

    return term(ast.parse(expression.strip(), mode="eval").body)


class Proof:
    """Equality of endpoint pairs of two netlists, over shared register outputs and ports, by z3."""

    def __init__(self, first, second):
        self.netlists = (first, second)
        self.defined = [{}, {}]
        self.leaves = {}
        self.lines = []
        self.queries = []

    def leaf(self, name):
        if name not in self.leaves:
            self.leaves[name] = f"l{len(self.leaves)}"
            self.lines.append(f"(declare-const {self.leaves[name]} Bool)")
        return self.leaves[name]

    def net(self, side, net):
        """The term of a net, defining the gates behind it first."""
        netlist = self.netlists[side]
        defined = self.defined[side]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in defined:
                stack.pop()
                continue
            driver = netlist.driver.get(current)
            if driver is None:
                defined[current] = "false"
            elif driver[0] == "port":
                defined[current] = "false" if driver[1] in FUNCTIONAL_ZEROS else self.leaf(("port", driver[1]))
            elif netlist.is_state(driver[0]):
                defined[current] = self.leaf(("state", driver[0], driver[1]))
            else:
                pending = [source for _, source in netlist.inputs(driver[0]) if source not in defined]
                if pending:
                    stack.extend(pending)
                    continue
                master = netlist.instances[driver[0]][0]
                text = netlist.functions.get(master, {}).get(driver[1])
                if text is None:
                    sys.exit(f"eco_diff: no function for {master}/{driver[1]}")
                pins = {bit: defined[source] for bit, source in netlist.inputs(driver[0])}
                name = f"n{side}_{len(defined)}"
                self.lines.append(f"(define-fun {name} () Bool {smt_function(text, pins)})")
                defined[current] = name
            stack.pop()
        return defined[net]

    def add(self, key, first_net, second_net):
        self.queries.append((key, self.net(0, first_net), self.net(1, second_net)))

    def run(self):
        """Each query's answer: unsat (equal), sat (a counterexample) or unknown."""
        if not self.queries:
            return {}
        script = [f"(set-option :timeout {PROOF_TIMEOUT_MS})"] + self.lines
        for _, first, second in self.queries:
            script.append(f"(push 1) (assert (xor {first} {second})) (check-sat) (pop 1)")
        try:
            result = subprocess.run(["z3", "-in", "-smt2"], input="\n".join(script) + "\n", capture_output=True,
                                    text=True, check=False)
        except FileNotFoundError:
            sys.exit("eco_diff: the SAT solver z3 is not installed")
        answers = result.stdout.split()
        if len(answers) != len(self.queries) or any(answer not in ("sat", "unsat", "unknown") for answer in answers):
            sys.exit(f"eco_diff: z3 gave {len(answers)} answers to {len(self.queries)} queries: "
                     f"{result.stdout[:200]!r} {result.stderr[:200]!r}")
        return {key: answer for (key, _, _), answer in zip(self.queries, answers)}


def tcl(item, top=False):
    """A Tcl word, or a list of them."""
    if isinstance(item, list):
        text = " ".join(tcl(part) for part in item)
        return text if top else "{" + text + "}"
    if re.fullmatch(r"[\w.:/-]+", item):
        return item
    return "{" + item + "}"


def main():
    base_path, patched_path, start_path, prefix, out_dir = sys.argv[1:6]
    directions, functions, stateful = read_liberty(sys.argv[6:])
    base = Netlist(base_path, directions, functions, stateful)
    patched = Netlist(patched_path, directions, functions, stateful)
    start = Netlist(start_path, directions, functions, stateful)

    # Endpoints whose structure differs are compared on random patterns, and only those whose values
    # differ count as changed. The routed netlist's equivalence with the patched RTL proves the rest.
    base_ends = base.endpoints()
    patched_ends = patched.endpoints()
    restructured = sorted(key for key in patched_ends if base_ends.get(key) != patched_ends[key])
    differing = [key for key in restructured if key in base_ends
                 and base.value_of(base.endpoint_net(*key)) != patched.value_of(patched.endpoint_net(*key))]

    # A word changes as a whole: a carry into its upper bits can be too rare for the patterns.
    def word(key):
        return (key[0] if key[0] != "port" else "port", re.sub(r"\[\d+\]($|\$)", r"\1", key[1] if key[0] == "port" else key[0]), key[1] if key[0] != "port" else "")

    # Endpoints that the patterns leave equal: one that reads a register of the patched netlist alone
    # has changed, and the rest are proved where their cones are small.
    # A register is new where the base netlist has no bit of its word. A bit that synthesis kept in one
    # netlist and joined to an equal one in the other is no new logic, and only patterns judge it.
    base_states_all = {name for name in base.instances if base.is_state(name)}
    base_words = {re.sub(r"\[\d+\]", "", name.split("$")[0]) for name in base_states_all}

    def is_new_register(name):
        return name not in base_states_all and re.sub(r"\[\d+\]", "", name.split("$")[0]) not in base_words

    unsettled = [key for key in restructured if key in base_ends and key not in set(differing)]
    reading_new = []
    proof = Proof(base, patched)
    unproved = []
    for key in unsettled:
        patched_cone = patched.cone([patched.endpoint_net(*key)])
        sources = {patched.driver.get(net) for gate in patched_cone for _, net in patched.inputs(gate)}
        sources.add(patched.driver.get(patched.endpoint_net(*key)))
        if any(source and source[0] != "port" and patched.is_state(source[0]) and is_new_register(source[0])
               for source in sources):
            reading_new.append(key)
            continue
        if max(len(patched_cone), len(base.cone([base.endpoint_net(*key)]))) > PROOF_GATES:
            unproved.append(key)
            continue
        proof.add(key, base.endpoint_net(*key), patched.endpoint_net(*key))
    answers = proof.run()
    disproved = sorted(key for key, answer in answers.items() if answer == "sat")
    undecided = sorted(key for key, answer in answers.items() if answer == "unknown")
    differing = sorted(set(differing) | set(reading_new) | set(disproved))

    changed_words = {word(key) for key in differing}
    changed = sorted(key for key in restructured if key in base_ends and word(key) in changed_words)

    # Registers that only the patched netlist has join the edit where a changed cone reads them, and then
    # their own cones too.
    while True:
        cone_gates = patched.cone([patched.endpoint_net(*key) for key in changed])
        needed = set()
        for gate in cone_gates:
            for _, net in patched.inputs(gate):
                driver = patched.driver.get(net)
                if driver and driver[0] != "port" and patched.is_state(driver[0]) and driver[0] not in base_states_all:
                    needed.add(driver[0])
        for key in list(changed):
            driver = patched.driver.get(patched.endpoint_net(*key))
            if driver and driver[0] != "port" and patched.is_state(driver[0]) and driver[0] not in base_states_all:
                needed.add(driver[0])
        more = sorted(key for key in patched_ends if key[0] in needed and key not in changed)
        if not more:
            break
        changed = sorted(set(changed) | set(more))
    gone = sorted(key for key in base_ends if key not in patched_ends)

    base_states = {name for name in base.instances if base.is_state(name)}
    patched_states = {name for name in patched.instances if patched.is_state(name)}
    new_states = sorted(name for name in patched_states - base_states if any(key[0] == name for key in changed))
    unpaired_states = sorted(patched_states - base_states - set(new_states))
    removed_states = sorted(base_states - patched_states)

    # Old cone: gates of the start database that feed only changed or removed endpoints, which the edit
    # sweeps
    def dead_cone(netlist, keys):
        keys = [key for key in keys if key[0] == "port" or key[0] in netlist.instances]
        gates = netlist.cone([netlist.endpoint_net(*key) for key in keys])
        targets = set(keys)
        dead = set()
        growing = True
        while growing:
            growing = False
            for gate in gates:
                if gate in dead:
                    continue
                master, pins = netlist.instances[gate]
                outputs = [net for pin, nets in pins.items() if directions[master][pin] == "output" for net in nets]
                if all(load in targets or load[0] in dead for net in outputs for load in netlist.loads[net]):
                    dead.add(gate)
                    growing = True
        return dead

    dead = dead_cone(start, changed + gone)

    # A net of the start database stands in for a net of the new cone, and an old gate's input is left
    # as it is, only where the two are equal. Patterns show that for large cones; small ones are proved,
    # because a change that the patterns miss would otherwise pass through here unseen.
    proved = {}
    proof_counts = defaultdict(int)

    def equal(start_net, patched_net):
        if (start_net, patched_net) in proved:
            return proved[(start_net, patched_net)]
        if start.value_of(start_net) != patched.value_of(patched_net):
            answer = False
        elif max(len(start.cone([start_net])), len(patched.cone([patched_net]))) > PROOF_GATES:
            answer = True
            proof_counts["large"] += 1
        else:
            pair = Proof(start, patched)
            pair.add("pair", start_net, patched_net)
            answer = pair.run()["pair"] == "unsat"
            proof_counts["proved" if answer else "refused"] += 1
        proved[(start_net, patched_net)] = answer
        return answer

    # Nets of the start database by their values. A net of the new cone whose values a gate of the old
    # cone gives, or an inverter or buffer right behind one of the new cone's registers, is taken from
    # that gate, and only the rest is copied. Gates elsewhere are not taken, because their nets would
    # then run across the block to the decision. Nets that are nearly constant on the patterns are never
    # taken, since a rare difference could hide in them.
    leaves = set()
    for gate in patched.cone([patched.endpoint_net(*key) for key in changed]):
        for _, net in patched.inputs(gate):
            driver = patched.driver.get(net)
            if driver and driver[0] != "port" and patched.is_state(driver[0]):
                leaves.add(driver[0])
    local = set(dead)
    for instance, (master, pins) in start.instances.items():
        if start.is_state(instance) or family(master) not in ("INV", "BUF"):
            continue
        sources = [net for _, net in start.inputs(instance)]
        driver = start.driver.get(sources[0]) if len(sources) == 1 else None
        if driver and driver[0] in leaves:
            local.add(instance)
    existing = {}
    least = WIDTH // 64
    for instance in sorted(local):
        master, pins = start.instances[instance]
        for pin, nets in sorted(pins.items()):
            if directions[master][pin] != "output" or len(nets) != 1 or nets[0] not in start.driver:
                continue
            value = start.value_of(nets[0])
            if least <= bin(value).count("1") <= WIDTH - least:
                existing.setdefault(value, (instance, pin))

    gates = []
    copies = {}
    net_names = {}
    reused = set()

    def reference(net):
        driver = patched.driver.get(net)
        if driver is None:
            sys.exit(f"eco_diff: net {net} of the cone has no driver")
        if net in net_names:
            return ["new", net_names[net]]
        instance, pin = driver
        if instance != "port" and patched.is_state(instance):
            return ["pin", instance, pin]
        value = patched.value_of(net)
        if value in existing and equal(start.instances[existing[value][0]][1][existing[value][1]][0], net):
            reused.add(existing[value])
            return ["pin", *existing[value]]
        if instance == "port":
            return ["port", pin]
        net_names[net] = f"{prefix}n{len(net_names) + 1}"
        if instance not in copies:
            copies[instance] = f"{prefix}c{len(copies) + 1}"
            gates.append(instance)
        return ["new", net_names[net]]

    # Rewiring
    # Where a changed endpoint's old gate, in the start database, is the same function as its new gate
    # and feeds nothing else, the old gate stays and only its inputs whose values differ are wired to
    # the new cone. The same is tried on those inputs' own gates, a few levels down.
    def behind_buffers(netlist, net):
        while True:
            driver = netlist.driver.get(net)
            if driver is None or driver[0] == "port" or netlist.is_state(driver[0]):
                return None
            master = netlist.instances[driver[0]][0]
            sources = [source for _, source in netlist.inputs(driver[0])]
            if netlist.is_buffer(master) and len(sources) == 1:
                net = sources[0]
                continue
            return driver

    def sole_load(netlist, net, load):
        """Whether the net, through buffers, reaches only the given load."""
        reached = []
        stack = [net]
        while stack:
            current = stack.pop()
            for instance, pin in netlist.loads[current]:
                if instance != "port" and not netlist.is_state(instance) \
                        and netlist.is_buffer(netlist.instances[instance][0]):
                    stack.extend(nets[0] for name, nets in netlist.instances[instance][1].items()
                                 if directions[netlist.instances[instance][0]][name] == "output")
                else:
                    reached.append((instance, pin))
        return reached == [load]

    rewires = []

    def rewire(old_net, new_net, load, depth):
        """Rewire the old gate behind old_net to compute new_net's values, or return False."""
        old = behind_buffers(start, old_net)
        new = behind_buffers(patched, new_net)
        if old is None or new is None or depth > 4 or old[0] not in dead:
            return False
        old_master, old_pins = start.instances[old[0]]
        new_master, new_pins = patched.instances[new[0]]
        if family(old_master) != family(new_master) or old[1] != new[1] or set(old_pins) != set(new_pins):
            return False
        if not sole_load(start, start.instances[old[0]][1][old[1]][0], load):
            return False
        plan = []
        for pin in sorted(old_pins):
            if directions[old_master][pin] == "output":
                continue
            old_input = old_pins[pin][0]
            new_input = new_pins[pin][0]
            if equal(old_input, new_input):
                continue
            plan.append((pin, old_input, new_input))
        inputs = [pin for pin in old_pins if directions[old_master][pin] != "output"]
        if len(plan) == len(inputs):
            return False
        for pin, old_input, new_input in plan:
            if not rewire(old_input, new_input, (old[0], pin), depth + 1):
                rewires.append(["rewire", old[0], pin, reference(new_input)])
        return True

    # The pairs that the cone's build will ask about, proved in one run of the solver: nets of the new
    # cone against the start database's nets of the same values, and the inputs of the changed
    # endpoints' old and new gates, pin by pin
    pairs = []
    for gate in patched.cone([patched.endpoint_net(*key) for key in changed]):
        for _, nets in patched.instances[gate][1].items():
            for net in nets:
                if net in patched.driver and patched.value_of(net) in existing:
                    instance, pin = existing[patched.value_of(net)]
                    pairs.append((start.instances[instance][1][pin][0], net))
    for key in changed:
        if key[0] not in start.instances:
            continue
        old = behind_buffers(start, start.endpoint_net(*key))
        new = behind_buffers(patched, patched.endpoint_net(*key))
        if old is None or new is None or set(start.instances[old[0]][1]) != set(patched.instances[new[0]][1]):
            continue
        for pin, nets in start.instances[old[0]][1].items():
            if pin != old[1]:
                pairs.append((nets[0], patched.instances[new[0]][1][pin][0]))
    batch = Proof(start, patched)
    for start_net, patched_net in sorted(set(pairs)):
        if (start_net, patched_net) in proved:
            continue
        if start.value_of(start_net) != patched.value_of(patched_net):
            proved[(start_net, patched_net)] = False
        elif max(len(start.cone([start_net])), len(patched.cone([patched_net]))) > PROOF_GATES:
            proved[(start_net, patched_net)] = True
            proof_counts["large"] += 1
        else:
            batch.add((start_net, patched_net), start_net, patched_net)
    for pair, answer in batch.run().items():
        proved[pair] = answer == "unsat"
        proof_counts["proved" if answer == "unsat" else "refused"] += 1

    # Endpoints first, then each copied gate's inputs, which may copy further gates
    lines = []
    for key in changed:
        if key[0] not in start.instances or not rewire(start.endpoint_net(*key), patched.endpoint_net(*key), key, 0):
            lines.append(["endpoint", key[0], key[1], reference(patched.endpoint_net(*key))])
    inputs = {}
    done = 0
    while done < len(gates):
        gate = gates[done]
        done += 1
        master, pins = patched.instances[gate]
        inputs[gate] = []
        for pin, nets in sorted(pins.items()):
            if len(nets) != 1:
                sys.exit(f"eco_diff: gate {gate} has a bus pin {pin}")
            if directions[master][pin] != "output":
                inputs[gate].append([pin] + reference(nets[0]))
    cell_lines = []
    for gate in gates:
        master, pins = patched.instances[gate]
        outputs = [[pin, "new", net_names[nets[0]]] for pin, nets in sorted(pins.items())
                   if directions[master][pin] == "output" and nets[0] in net_names]
        cell_lines.append(["cell", copies[gate], master] + inputs[gate] + outputs)
    lines = cell_lines + rewires + lines
    for instance in new_states:
        master, pins = patched.instances[instance]
        clock = patched.driver.get(pins["CLK"][0]) if "CLK" in pins else None
        if clock is None:
            sys.exit(f"eco_diff: new register {instance} has no driven clock pin")
        clock_reference = ["port", clock[1]] if clock[0] == "port" else ["pin", clock[0], clock[1]]
        lines.append(["state", instance, master, clock_reference])
    for instance in removed_states:
        lines.append(["removed", instance])

    with open(f"{out_dir}/cone.txt", "w") as cone:
        cone.write("# generated by scripts/eco_diff.py; one Tcl list a line\n")
        for line in lines:
            cone.write(tcl(line, top=True) + "\n")

    usage = defaultdict(int)
    for gate in gates:
        usage[patched.instances[gate][0]] += 1
    with open(f"{out_dir}/diff.txt", "w") as report:
        report.write("# generated by scripts/eco_diff.py\n")
        report.write(f"endpoints_compared {len(patched_ends)}\n")
        report.write(f"endpoints_restructured {len(restructured)}\n")
        report.write(f"endpoints_reading_new_registers {len(reading_new)}\n")
        report.write(f"endpoints_proved_equal {sum(1 for answer in answers.values() if answer == 'unsat')}\n")
        report.write(f"endpoints_disproved {len(disproved)}\n")
        report.write(f"endpoints_undecided {len(undecided)}\n")
        report.write(f"endpoints_unproved_large {len(unproved)}\n")
        report.write(f"endpoints_differing {len(differing)}\n")
        report.write(f"endpoints_changed {len(changed)}\n")
        report.write(f"endpoints_removed {len(gone)}\n")
        report.write(f"registers_new {len(new_states)}\n")
        report.write(f"registers_removed {len(removed_states)}\n")
        report.write(f"registers_left_out {len(unpaired_states)}\n")
        report.write(f"cone_cells_new {len(gates)}\n")
        report.write(f"cone_nets_taken_from_start {len(reused)}\n")
        report.write(f"pins_rewired {len(rewires)}\n")
        report.write(f"pairs_proved_equal {proof_counts['proved']}\n")
        report.write(f"pairs_refused {proof_counts['refused']}\n")
        report.write(f"pairs_large_by_patterns {proof_counts['large']}\n")
        report.write(f"cone_cells_old {len(dead)}\n")
        for instance, bit in changed:
            report.write(f"changed {instance}/{bit}\n")
        for instance, bit in disproved:
            report.write(f"disproved {instance}/{bit}\n")
        for instance, bit in undecided:
            report.write(f"undecided {instance}/{bit}\n")
        for instance, bit in gone:
            report.write(f"removed_endpoint {instance}/{bit}\n")
        for instance in new_states:
            report.write(f"new_register {instance}\n")
        for instance in unpaired_states:
            report.write(f"left_out_register {instance}\n")
        for master in sorted(usage):
            report.write(f"new_cell_master {master} {usage[master]}\n")
    print(f"eco_diff: {len(restructured)} restructured and {len(changed)} changed endpoints of {len(patched_ends)}, {len(gates)} gates in the new cone, "
          f"{len(dead)} in the old one, {len(new_states)} new and {len(removed_states)} removed registers")


if __name__ == "__main__":
    main()
