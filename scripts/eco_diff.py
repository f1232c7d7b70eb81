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
leaves undecided within its time, are tried once more over the nets that both netlists name alike
(cut points), and those still open are listed and left to the patterns and to the proof of the ECO's
netlist against the patched RTL.

The cone keeps as much of the start database as it can. A changed endpoint's old gate stays where it
computes the new gate's function with its inputs in some order, or where one input of its own small
cone can take a net of the new cone. Each net of the new cone is then taken from the start
database where a net there has the same structural name, or the same values and a proof of
equality, and only the rest is copied. Nothing rests on the patterns alone. The proof is z3's, and
for the larger cones that it leaves open (a multiplier that synthesis built anew, say) ABC's
fraiging prover on a miter of the two cones, run through yosys.
"""
import ast
import gzip
import hashlib
import itertools
import random
import re
import os
import subprocess
import sys
import tempfile
from collections import defaultdict

# Patterns of the random simulation, one bit each
WIDTH = 4096
MASK = (1 << WIDTH) - 1
# Inputs held at 0 in the functional mode. Sign-off compares the layout with scan_en = 0 alone, so
# scan_mode stays free here too: a start net that equals a new cone's net only with scan_mode = 0
# (the reset synchronizer's output ahead of its scan bypass) is never taken for it.
FUNCTIONAL_ZEROS = {"scan_en"}
# Largest cone, in gates of either netlist, whose equality is proved, and the solver's time for one
PROOF_GATES = 100
PROOF_TIMEOUT_MS = 500
# Largest cone behind the cut points that is proved, and the nets of the start database of the same
# values that are tried for each net of the new cone
CUT_PROOF_GATES = 400
REUSE_CANDIDATES = 6
# Largest cone of a net of the start database, or of the new cone, whose equality is proved. Such pairs
# have far fewer arithmetic cones than endpoints, and the solver settles most within milliseconds.
# The bad cases set it to 0 once, so that every pair goes to the miter proof below.
PAIR_PROOF_GATES = int(os.environ.get("ECO_DIFF_PAIR_PROOF_GATES", "2000"))
# Largest cone of a pair, in gates of either netlist, that goes to ABC's fraiging prover where z3
# leaves it open, and ABC's time for one run in seconds
SWEEP_GATES = 5000
SWEEP_TIMEOUT_S = 300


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

    def names_all(self):
        """Structural names of every gate output."""
        return {self.name_of(net) for net, driver in self.driver.items()
                if driver[0] != "port" and not self.is_state(driver[0])}

    def cone_size(self, nets, limit, stop=None):
        """Gates behind the given nets, counted to just past the limit, not behind nets that stop says."""
        seen = set()
        stack = list(nets)
        while stack and len(seen) <= limit:
            net = stack.pop()
            driver = self.driver.get(net)
            if driver is None or driver[0] == "port" or self.is_state(driver[0]) or driver[0] in seen:
                continue
            if stop is not None and stop(net):
                continue
            seen.add(driver[0])
            stack.extend(source for _, source in self.inputs(driver[0]))
        return len(seen)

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


PIN_MAPS = {}


def pin_maps(netlist, old_master, old_pin, old_inputs, new_master, new_pin, new_inputs):
    """Orders of the new gate's inputs on the old gate's pins under which the old cell computes the new one.

    Each is a dict from an old input pin to the new input pin whose net it takes.
    """
    key = (old_master, old_pin, tuple(old_inputs), new_master, new_pin, tuple(new_inputs))
    if key not in PIN_MAPS:
        result = []
        if len(old_inputs) == len(new_inputs) and len(old_inputs) <= 6:
            count = len(new_inputs)
            rows = 1 << count
            full = (1 << rows) - 1
            variables = [sum(1 << row for row in range(rows) if row >> index & 1) for index in range(count)]

            def table(master, pin, scope):
                return eval(netlist.function(master, pin), {}, dict(scope, MASK=full)) & full

            target = table(new_master, new_pin, {pin: variables[index] for index, pin in enumerate(new_inputs)})
            for order in itertools.permutations(range(count)):
                if table(old_master, old_pin, {pin: variables[order[index]] for index, pin in enumerate(old_inputs)}) == target:
                    result.append({pin: new_inputs[order[index]] for index, pin in enumerate(old_inputs)})
        PIN_MAPS[key] = result
    return [dict(mapping) for mapping in PIN_MAPS[key]]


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
    """Equality of net pairs of two netlists, over shared register outputs and ports, by z3.

    With cut points, a gate net whose structural name both netlists hold is a free leaf, named by
    that structure. Such nets are the same function of the same registers on both sides, so a pair
    proved equal over them is equal, while a counterexample over them may not be a real one.
    """

    def __init__(self, first, second, shared=None):
        self.netlists = (first, second)
        self.shared = shared
        self.defined = [{}, {}]
        self.tops = [{}, {}]
        self.leaves = {}
        self.lines = []
        self.queries = []

    def leaf(self, name):
        if name not in self.leaves:
            self.leaves[name] = f"l{len(self.leaves)}"
            self.lines.append(f"(declare-const {self.leaves[name]} Bool)")
        return self.leaves[name]

    def cut(self, side, net):
        if self.shared is None:
            return False
        name = self.netlists[side].name_of(net)
        return name[0] == "gate" and name in self.shared

    def gate_term(self, side, instance, pin, inputs):
        netlist = self.netlists[side]
        master = netlist.instances[instance][0]
        text = netlist.functions.get(master, {}).get(pin)
        if text is None:
            sys.exit(f"eco_diff: no function for {master}/{pin}")
        return smt_function(text, inputs)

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
            elif self.cut(side, current):
                defined[current] = self.leaf(netlist.name_of(current))
            else:
                pending = [source for _, source in netlist.inputs(driver[0]) if source not in defined]
                if pending:
                    stack.extend(pending)
                    continue
                pins = {bit: defined[source] for bit, source in netlist.inputs(driver[0])}
                name = f"n{side}_{len(defined)}"
                self.lines.append(f"(define-fun {name} () Bool {self.gate_term(side, driver[0], driver[1], pins)})")
                defined[current] = name
            stack.pop()
        return defined[net]

    def top(self, side, net):
        """The term of a compared net: its own gate is never a cut point, the gates behind it may be."""
        netlist = self.netlists[side]
        if net in self.tops[side]:
            return self.tops[side][net]
        driver = netlist.driver.get(net)
        if self.shared is None or driver is None or driver[0] == "port" or netlist.is_state(driver[0]):
            term = self.net(side, net)
        else:
            sources = [source for _, source in netlist.inputs(driver[0])]
            if netlist.is_buffer(netlist.instances[driver[0]][0]) and len(sources) == 1:
                term = self.top(side, sources[0])
            else:
                pins = {bit: self.net(side, source) for bit, source in netlist.inputs(driver[0])}
                term = f"t{side}_{len(self.tops[side])}"
                self.lines.append(f"(define-fun {term} () Bool {self.gate_term(side, driver[0], driver[1], pins)})")
        self.tops[side][net] = term
        return term

    def size(self, side, net, limit):
        """Gates behind a compared net, up to the cut points, counted to just past the limit."""
        netlist = self.netlists[side]
        driver = netlist.driver.get(net)
        while driver is not None and driver[0] != "port" and not netlist.is_state(driver[0]):
            sources = [source for _, source in netlist.inputs(driver[0])]
            if not (netlist.is_buffer(netlist.instances[driver[0]][0]) and len(sources) == 1):
                break
            driver = netlist.driver.get(sources[0])
        if driver is None or driver[0] == "port" or netlist.is_state(driver[0]):
            return 0
        stop = (lambda current: self.cut(side, current)) if self.shared is not None else None
        return netlist.cone_size([source for _, source in netlist.inputs(driver[0])], limit, stop) + 1

    def add(self, key, first_net, second_net):
        self.queries.append((key, self.top(0, first_net), self.top(1, second_net)))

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


def prove_pairs(first, second, pairs, shared, whole_limit=PROOF_GATES):
    """Answers for pairs of nets (first's, second's): unsat, sat, unknown or large.

    Each pair is tried over the cut points first, where its cones are small enough there. A pair
    left open is tried again over whole cones where those are small, and only that run can refute.
    """
    answers = {}
    cut = Proof(first, second, shared)
    for pair in pairs:
        if max(cut.size(0, pair[0], CUT_PROOF_GATES), cut.size(1, pair[1], CUT_PROOF_GATES)) <= CUT_PROOF_GATES:
            cut.add(pair, *pair)
    for pair, answer in cut.run().items():
        if answer == "unsat":
            answers[pair] = "unsat"
    whole = Proof(first, second)
    for pair in pairs:
        if pair in answers:
            continue
        if max(first.cone_size([pair[0]], whole_limit), second.cone_size([pair[1]], whole_limit)) > whole_limit:
            answers[pair] = "large"
        else:
            whole.add(pair, *pair)
    answers.update(whole.run())
    return answers


def verilog_function(text, pins):
    """A Liberty function as a Verilog expression over the given wire names."""
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([A-Za-z_]\w*)\b", lambda match: pins[match.group(1)], expression)


def miter_proof(first, second, pairs, folder, inverted=False):
    """Whether every pair is equal, by ABC's fraiging prover on one miter of whole cones.

    Two syntheses of one multiplier differ in part of their partial sums, and z3 can't compare them
    within its time, where fraiging finds the inner nets that are equal and proves the rest over them.
    Returns unsat (all equal), sat (some pair differs) or unknown.
    """
    leaves = {}
    lines = []
    defined = [{}, {}]

    def leaf(key):
        if key not in leaves:
            leaves[key] = f"leaf_{len(leaves)}"
        return leaves[key]

    def term(side, net):
        netlist = (first, second)[side]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in defined[side]:
                stack.pop()
                continue
            driver = netlist.driver.get(current)
            if driver is None:
                defined[side][current] = "1'b0"
            elif driver[0] == "port":
                defined[side][current] = "1'b0" if driver[1] in FUNCTIONAL_ZEROS else leaf(("port", driver[1]))
            elif netlist.is_state(driver[0]):
                defined[side][current] = leaf(("state", driver[0], driver[1]))
            else:
                pending = [source for _, source in netlist.inputs(driver[0]) if source not in defined[side]]
                if pending:
                    stack.extend(pending)
                    continue
                pins = {bit: defined[side][source] for bit, source in netlist.inputs(driver[0])}
                text = netlist.functions[netlist.instances[driver[0]][0]][driver[1]]
                name = f"net_{side}_{len(defined[side])}"
                lines.append(f"  wire {name} = {verilog_function(text, pins)};")
                defined[side][current] = name
            stack.pop()
        return defined[side][net]

    differences = [f"({term(0, pair[0])} ^ {'~' if inverted else ''}{term(1, pair[1])})" for pair in pairs]
    ports = [f"input {name}" for name in leaves.values()] + ["output differ"]
    with open(f"{folder}/miter.v", "w") as text:
        text.write("module miter (" + ", ".join(ports) + ");\n" + "\n".join(lines) + "\n")
        text.write("  assign differ = " + " | ".join(differences) + ";\nendmodule\n")
    try:
        subprocess.run(["yosys", "-q", "-p", f"read_verilog {folder}/miter.v; proc; flatten; aigmap; write_aiger -zinit {folder}/miter.aig"],
                       check=True, capture_output=True, timeout=SWEEP_TIMEOUT_S)
        result = subprocess.run(["yosys-abc", "-c", f"read {folder}/miter.aig; strash; dprove"], capture_output=True,
                                text=True, timeout=SWEEP_TIMEOUT_S, check=False)
    except FileNotFoundError:
        sys.exit("eco_diff: yosys and yosys-abc are needed for the larger proofs")
    except (subprocess.TimeoutExpired, subprocess.CalledProcessError):
        return "unknown"
    verdicts = re.findall(r"^(UNSATISFIABLE|SATISFIABLE|UNDECIDED)\b", result.stdout, re.M)
    if result.returncode != 0 or len(verdicts) != 1:
        return "unknown"
    return {"UNSATISFIABLE": "unsat", "SATISFIABLE": "sat"}.get(verdicts[0], "unknown")


def miter_pairs(first, second, pairs, parent, inverted=False):
    """Answers for pairs by the miter proof, in groups: a group that differs or stays open is split
    until each part is settled."""
    answers = {}
    pairs = sorted(pairs)
    with tempfile.TemporaryDirectory(dir=parent) as folder:
        groups = [pairs[index:index + 64] for index in range(0, len(pairs), 64)]
        while groups:
            group = groups.pop()
            verdict = miter_proof(first, second, group, folder, inverted)
            if verdict != "unsat" and len(group) > 1:
                groups += [group[:len(group) // 2], group[len(group) // 2:]]
            else:
                answers.update({pair: verdict for pair in group})
    return answers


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
        if max(len(patched_cone), base.cone_size([base.endpoint_net(*key)], PROOF_GATES)) > PROOF_GATES:
            unproved.append(key)
            continue
        proof.add(key, base.endpoint_net(*key), patched.endpoint_net(*key))
    answers = proof.run()

    # Larger cones are proved over the nets that both netlists name alike, where what lies between is
    # small. A counterexample there is not a real one, so those left open stay with the patterns.
    cut_answers = prove_pairs(base, patched, [(base.endpoint_net(*key), patched.endpoint_net(*key)) for key in unproved],
                              base.names_all() & patched.names_all())
    proved_over_cuts = [key for key in unproved
                        if cut_answers.get((base.endpoint_net(*key), patched.endpoint_net(*key))) == "unsat"]
    unproved = sorted(set(unproved) - set(proved_over_cuts))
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

    # Equal nets
    # A net of the start database stands in for a net of the new cone, and an old gate's input is left
    # as it is, only where the two are proved equal: by the same structural name, or by z3. Nets that
    # only the patterns find equal are never taken, because a rare difference could hide in them.
    shared = start.names_all() & patched.names_all()
    proved = {}
    proof_counts = defaultdict(int)

    def settle(pairs):
        """Proves the pairs not yet settled, in one run of the solver."""
        open_pairs = []
        for start_net, patched_net in sorted(set(pairs)):
            if (start_net, patched_net) in proved:
                continue
            if start.value_of(start_net) != patched.value_of(patched_net):
                proved[(start_net, patched_net)] = False
            elif start.name_of(start_net) == patched.name_of(patched_net) and start.name_of(start_net)[0] != "undriven":
                proved[(start_net, patched_net)] = True
                proof_counts["named"] += 1
            else:
                open_pairs.append((start_net, patched_net))
        answers = prove_pairs(start, patched, open_pairs, shared, PAIR_PROOF_GATES)
        hard = [pair for pair, answer in answers.items() if answer in ("unknown", "large")
                and max(start.cone_size([pair[0]], SWEEP_GATES), patched.cone_size([pair[1]], SWEEP_GATES)) <= SWEEP_GATES]
        for pair, answer in miter_pairs(start, patched, hard, out_dir).items():
            answers[pair] = answer
            proof_counts["fraiged"] += answer == "unsat"
        for pair, answer in answers.items():
            proved[pair] = answer == "unsat"
            proof_counts[{"unsat": "proved", "large": "large"}.get(answer, "refused")] += 1

    def equal(start_net, patched_net):
        settle([(start_net, patched_net)])
        return proved[(start_net, patched_net)]

    # Rewiring
    # Where a changed endpoint's old gate, in the start database, computes its new gate's function
    # with the inputs in some order, and feeds nothing else, the old gate stays and only its inputs
    # that are not proved equal are wired to the new cone. The same is tried on those inputs' own
    # gates, a few levels down. Symmetric pins (the two legs of an AO22, say) are matched whichever
    # way synthesis wrote them.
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

    def other_outputs_free(netlist, instance, pin):
        master, pins = netlist.instances[instance]
        return all(not netlist.loads[net] for name, nets in pins.items()
                   if name != pin and directions[master][name] == "output" for net in nets)

    def input_pins(netlist, instance):
        master, pins = netlist.instances[instance]
        return sorted(pin for pin in pins if directions[master][pin] != "output")

    rewired = {}
    plans = []

    def rewire(old_net, new_net, load, depth, endpoint):
        """Plans the old gate behind old_net to compute new_net's values, or returns False."""
        old = behind_buffers(start, old_net)
        new = behind_buffers(patched, new_net)
        if old is None or new is None or depth > 4 or old[0] not in dead or old[0] in rewired:
            return False
        old_master, old_pins = start.instances[old[0]]
        new_master, new_pins = patched.instances[new[0]]
        if not other_outputs_free(start, old[0], old[1]) or not sole_load(start, old_pins[old[1]][0], load):
            return False
        maps = pin_maps(start, old_master, old[1], input_pins(start, old[0]), new_master, new[1],
                        input_pins(patched, new[0]))
        if not maps:
            return substitute(old, old_net, new_net, depth, endpoint)

        # The order that leaves most inputs in place, judged by values and then proved
        def kept(mapping):
            return [pin for pin, other in mapping.items()
                    if start.value_of(old_pins[pin][0]) == patched.value_of(new_pins[other][0])]

        maps.sort(key=lambda mapping: -len(kept(mapping)))
        settle([(old_pins[pin][0], new_pins[other][0]) for mapping in maps[:4] for pin, other in mapping.items()])
        best = max(maps[:4], key=lambda mapping: sum(equal(old_pins[pin][0], new_pins[other][0]) for pin, other in mapping.items()))
        rewired[old[0]] = endpoint
        for pin in sorted(best):
            old_input = old_pins[pin][0]
            new_input = new_pins[best[pin]][0]
            if equal(old_input, new_input):
                continue
            if not rewire(old_input, new_input, (old[0], pin), depth + 1, endpoint):
                plans.append((old[0], pin, new_input, endpoint))
        return True

    # Where no order of inputs fits, one input of a gate in the old gate's own cone (up to two levels
    # down, through gates that feed nothing else) may take a net of the new gate's cone, one of its
    # inputs or theirs, so that the old gate then gives the new function. An example is a register's
    # hold mux that keeps its hold leg while only the AND of its load leg reads the saturated level.
    # Values pick the candidates, and z3 proves the one taken.
    def own_cone(root):
        depths = {root: 0}
        frontier = [root]
        for depth in (1, 2):
            following = []
            for gate in frontier:
                for pin, net in start.inputs(gate):
                    driver = behind_buffers(start, net)
                    if driver is None or driver[0] in depths or driver[0] not in dead or driver[0] in rewired:
                        continue
                    if not other_outputs_free(start, *driver) or not sole_load(start, start.instances[driver[0]][1][driver[1]][0], (gate, pin)):
                        continue
                    depths[driver[0]] = depth
                    following.append(driver[0])
            frontier = following
        return depths

    def value_with(net, own, change):
        driver = behind_buffers(start, net)
        if driver is None or driver[0] not in own:
            return start.value_of(net)
        scope = {pin: change[2] if (driver[0], pin) == change[:2] else value_with(source, own, change)
                 for pin, source in start.inputs(driver[0])}
        return eval(start.function(start.instances[driver[0]][0], driver[1]), {}, dict(scope, MASK=MASK)) & MASK

    def substitute(old, old_net, new_net, depth, endpoint):
        new = behind_buffers(patched, new_net)
        nearby = []
        for _, net in patched.inputs(new[0]):
            nearby.append(net)
            driver = behind_buffers(patched, net)
            if driver is not None:
                nearby.extend(source for _, source in patched.inputs(driver[0]))
        nearby = [net for net in dict.fromkeys(nearby) if net in patched.driver]
        own = own_cone(old[0])
        target = patched.value_of(new_net)
        trials = []
        for gate in sorted(own, key=lambda name: own[name]):
            for pin, source in start.inputs(gate):
                for net in nearby:
                    value = patched.value_of(net)
                    if value != start.value_of(source) and value_with(old_net, own, (gate, pin, value)) == target:
                        trials.append((gate, pin, net))
        if not trials or patched.cone_size([new_net], PAIR_PROOF_GATES) > PAIR_PROOF_GATES:
            return False
        proof = Proof(start, patched)

        def term(net, change):
            driver = behind_buffers(start, net)
            if driver is None or driver[0] not in own:
                return proof.net(0, net)
            inputs = {pin: proof.net(1, change[2]) if (driver[0], pin) == change[:2] else term(source, change)
                      for pin, source in start.inputs(driver[0])}
            return proof.gate_term(0, driver[0], driver[1], inputs)

        for trial in trials[:8]:
            proof.queries.append((trial, term(old_net, trial), proof.top(1, new_net)))
        answers = proof.run()
        chosen = [trial for trial in trials[:8] if answers.get(trial) == "unsat"]
        if not chosen:
            return False
        proof_counts["substituted"] += 1
        gate, pin, net = chosen[0]
        for name in own:
            rewired[name] = endpoint
        source = dict(start.inputs(gate))[pin]
        if not rewire(source, net, (gate, pin), depth + 1, endpoint):
            plans.append((gate, pin, net, endpoint))
        return True

    endpoint_plans = []
    for key in changed:
        if key[0] not in start.instances or not rewire(start.endpoint_net(*key), patched.endpoint_net(*key), key, 0, key):
            endpoint_plans.append(key)

    # Candidates of the start database for each net of the new cone: the net of the same structural
    # name, else nets of the same values, gates of the old cone first. A rewired gate computes a new
    # function, so it stands in for nothing.
    by_name = {}
    by_value = defaultdict(list)
    leaves = set()
    for gate in patched.cone([patched.endpoint_net(*key) for key in changed]):
        for _, net in patched.inputs(gate):
            driver = patched.driver.get(net)
            if driver and driver[0] != "port" and patched.is_state(driver[0]):
                leaves.add(driver[0])

    def rank(instance):
        if instance in dead:
            return 0
        sources = [net for _, net in start.inputs(instance)]
        driver = start.driver.get(sources[0]) if len(sources) == 1 else None
        return 1 if driver and driver[0] in leaves else 2

    for instance in sorted(start.instances, key=lambda name: (rank(name), name) if not start.is_state(name) else (3, name)):
        if start.is_state(instance) or instance in rewired:
            continue
        master, pins = start.instances[instance]
        for pin, nets in sorted(pins.items()):
            if directions[master][pin] != "output" or len(nets) != 1 or nets[0] not in start.driver:
                continue
            name = start.name_of(nets[0])
            if name[0] == "gate":
                by_name.setdefault(name, (instance, pin))
            value = start.value_of(nets[0])
            if value not in (0, MASK) and len(by_value[value]) < REUSE_CANDIDATES:
                by_value[value].append((instance, pin))

    def candidates(net):
        name = patched.name_of(net)
        if name in by_name:
            return [by_name[name]]
        return by_value.get(patched.value_of(net), [])

    targets = [patched.endpoint_net(*key) for key in endpoint_plans] + [net for _, _, net, _ in plans]
    settle([(start.instances[instance][1][pin][0], net) for gate in patched.cone(targets)
            for _, nets in patched.instances[gate][1].items() for net in nets if net in patched.driver
            for instance, pin in candidates(net)] +
           [(start.instances[instance][1][pin][0], net) for net in targets if net in patched.driver
            for instance, pin in candidates(net)])

    gates = []
    copies = {}
    net_names = {}
    reused = set()
    references = {}

    inverter_master = max((master for master, _ in start.instances.values() if family(master) == "INV"),
                          key=lambda master: sum(1 for other, _ in start.instances.values() if other == master))
    inverters = {}
    complements = {}

    def complement(start_net, patched_net):
        """Whether a start net is proved the complement of a net of the new cone."""
        key = (start_net, patched_net)
        if key not in complements:
            answer = "large"
            if max(start.cone_size([start_net], PAIR_PROOF_GATES), patched.cone_size([patched_net], PAIR_PROOF_GATES)) <= PAIR_PROOF_GATES:
                proof = Proof(start, patched)
                proof.queries.append((key, proof.top(0, start_net), f"(not {proof.top(1, patched_net)})"))
                answer = proof.run()[key]
            if answer in ("unknown", "large") and max(start.cone_size([start_net], SWEEP_GATES),
                                                     patched.cone_size([patched_net], SWEEP_GATES)) <= SWEEP_GATES:
                answer = miter_pairs(start, patched, [key], out_dir, inverted=True)[key]
                proof_counts["fraiged"] += answer == "unsat"
            complements[key] = answer == "unsat"
        return complements[key]

    def reference(net):
        if net in references:
            return references[net]
        driver = patched.driver.get(net)
        if driver is None:
            sys.exit(f"eco_diff: net {net} of the cone has no driver")
        instance, pin = driver
        if instance == "port":
            result = ["port", pin]
        elif patched.is_state(instance):
            result = ["pin", instance, pin]
        else:
            result = None
            for candidate in candidates(net):
                if equal(start.instances[candidate[0]][1][candidate[1]][0], net):
                    reused.add(candidate)
                    result = ["pin", *candidate]
                    break
            if result is None:
                # A start net of the complementary values, proved so, is taken through a new inverter
                for candidate in by_value.get(~patched.value_of(net) & MASK, []):
                    if complement(start.instances[candidate[0]][1][candidate[1]][0], net):
                        reused.add(candidate)
                        net_names[net] = f"{prefix}n{len(net_names) + 1}"
                        name = f"{prefix}i{len(inverters) + 1}"
                        inverters[name] = (candidate, net_names[net])
                        result = ["new", net_names[net]]
                        break
            if result is None:
                net_names[net] = f"{prefix}n{len(net_names) + 1}"
                if instance not in copies:
                    copies[instance] = f"{prefix}c{len(copies) + 1}"
                    gates.append(instance)
                result = ["new", net_names[net]]
        references[net] = result
        return result

    # Endpoints and rewired pins first, then each copied gate's inputs, which may copy further gates
    lines = []
    for key in endpoint_plans:
        lines.append(["endpoint", key[0], key[1], reference(patched.endpoint_net(*key))])
    rewires = [["rewire", instance, pin, reference(net)] for instance, pin, net, _ in plans]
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
    for name, (candidate, output) in inverters.items():
        cell_lines.append(["cell", name, inverter_master, ["A", "pin", *candidate], ["Y", "new", output]])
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
    usage[inverter_master] += len(inverters)

    # New cells by the units whose endpoints they feed: a unit is an endpoint's instance path without
    # its last name. A cell that feeds several units is counted once, under all of them joined by +.
    def unit(instance):
        return instance.rsplit(".", 1)[0] if "." in instance else "top"

    new_drivers = {name: patched.driver[net][0] for net, name in net_names.items()}
    for name, (candidate, output) in inverters.items():
        new_drivers[output] = name
        inputs[name] = [["A", "pin", *candidate]]
    served = defaultdict(set)
    roots = [(key, reference(patched.endpoint_net(*key))) for key in endpoint_plans]
    roots += [(endpoint, references[net]) for _, _, net, endpoint in plans]
    for endpoint, target in roots:
        stack = [target]
        while stack:
            current = stack.pop()
            if current[0] != "new":
                continue
            gate = new_drivers[current[1]]
            if unit(endpoint[0]) in served[gate]:
                continue
            served[gate].add(unit(endpoint[0]))
            stack.extend(connection[1:] for connection in inputs[gate])
    by_unit = defaultdict(int)
    for gate in gates + list(inverters):
        by_unit["+".join(sorted(served[gate])) or "none"] += 1
    for instance in new_states:
        by_unit[unit(instance) + " registers"] += 1
    with open(f"{out_dir}/diff.txt", "w") as report:
        report.write("# generated by scripts/eco_diff.py\n")
        report.write(f"endpoints_compared {len(patched_ends)}\n")
        report.write(f"endpoints_restructured {len(restructured)}\n")
        report.write(f"endpoints_reading_new_registers {len(reading_new)}\n")
        report.write(f"endpoints_proved_equal {sum(1 for answer in answers.values() if answer == 'unsat')}\n")
        report.write(f"endpoints_disproved {len(disproved)}\n")
        report.write(f"endpoints_undecided {len(undecided)}\n")
        report.write(f"endpoints_proved_over_cuts {len(proved_over_cuts)}\n")
        report.write(f"endpoints_unproved_large {len(unproved)}\n")
        report.write(f"endpoints_differing {len(differing)}\n")
        report.write(f"endpoints_changed {len(changed)}\n")
        report.write(f"endpoints_removed {len(gone)}\n")
        report.write(f"registers_new {len(new_states)}\n")
        report.write(f"registers_removed {len(removed_states)}\n")
        report.write(f"registers_left_out {len(unpaired_states)}\n")
        report.write(f"cone_cells_new {len(gates) + len(inverters)}\n")
        report.write(f"cone_inverters_on_start_nets {len(inverters)}\n")
        report.write(f"cone_nets_taken_from_start {len(reused)}\n")
        report.write(f"pins_rewired {len(rewires)}\n")
        report.write(f"pairs_proved_equal {proof_counts['proved']}\n")
        report.write(f"pairs_refused {proof_counts['refused']}\n")
        report.write(f"pairs_named_alike {proof_counts['named']}\n")
        report.write(f"pairs_large_not_taken {proof_counts['large']}\n")
        report.write(f"pairs_proved_by_fraiging {proof_counts['fraiged']}\n")
        report.write(f"old_gates_rewired {len(rewired)}\n")
        report.write(f"old_cones_with_one_input_substituted {proof_counts['substituted']}\n")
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
        for name in sorted(by_unit):
            report.write(f"new_cells_unit {name} {by_unit[name]}\n")
    print(f"eco_diff: {len(restructured)} restructured and {len(changed)} changed endpoints of {len(patched_ends)}, {len(gates) + len(inverters)} gates in the new cone, "
          f"{len(dead)} in the old one, {len(new_states)} new and {len(removed_states)} removed registers")


if __name__ == "__main__":
    main()
