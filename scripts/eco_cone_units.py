#!/usr/bin/env python3
"""New cells of an ECO cone by the units whose registers they feed.

Usage: eco_cone_units.py START.v CONE.txt LIBERTY..

The cone file is eco_diff.py's, made against START.v. A unit is a register's instance path without
its last name. A cell that feeds several units is counted once, under all of them joined by +, and a
new register under its own unit.
"""
import sys
from collections import Counter, defaultdict

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from eco_diff import Netlist, read_liberty  # noqa: E402
from eco_netlist import tcl_split  # noqa: E402


def unit(instance):
    return instance.rsplit(".", 1)[0] if "." in instance else "top"


def main():
    start_path, cone_path = sys.argv[1:3]
    directions, functions, stateful = read_liberty(sys.argv[3:])
    start = Netlist(start_path, directions, functions, stateful)

    # Registers that an old gate feeds, through gates
    def registers_behind(instance):
        found = set()
        seen = set()
        stack = [instance]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            master, pins = start.instances[current]
            for pin, nets in pins.items():
                if directions[master][pin] != "output":
                    continue
                for net in nets:
                    for load, _ in start.loads[net]:
                        if load == "port":
                            found.add("port")
                        elif start.is_state(load):
                            found.add(load)
                        else:
                            stack.append(load)
        return found

    cells = {}
    driver = {}
    roots = []
    registers = []
    for line in open(cone_path):
        if line.startswith("#") or not line.strip():
            continue
        words = tcl_split(line.strip())
        if words[0] == "cell":
            connections = [tcl_split(connection) for connection in words[3:]]
            cells[words[1]] = [connection[1:] for connection in connections
                               if directions[words[2]][connection[0]] != "output"]
            for connection in connections:
                if directions[words[2]][connection[0]] == "output":
                    driver[connection[2]] = words[1]
        elif words[0] == "endpoint":
            roots.append(({unit(words[1])}, tcl_split(words[3])))
        elif words[0] == "rewire":
            roots.append(({unit(name) for name in registers_behind(words[1])}, tcl_split(words[3])))
        elif words[0] == "state":
            registers.append(words[1])

    served = defaultdict(set)
    for units, target in roots:
        stack = [target]
        while stack:
            current = stack.pop()
            if current[0] != "new" or current[1] not in driver:
                continue
            cell = driver[current[1]]
            if units <= served[cell]:
                continue
            served[cell] |= units
            stack.extend(cells[cell])
    counts = Counter("+".join(sorted(served[cell])) or "none" for cell in cells)
    counts.update(unit(name) + " registers" for name in registers)
    for name in sorted(counts):
        print(f"{counts[name]:5d} {name}")
    print(f"{len(cells):5d} cells, {len(registers)} registers, {len(cells) + len(registers)} in all")


if __name__ == "__main__":
    main()
