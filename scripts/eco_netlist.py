#!/usr/bin/env python3
"""The ECO's cone applied to a gate netlist: the netlist that the routed database should equal.

Usage: eco_netlist.py NETLIST.v CONE.txt OUT.v LIBERTY..

The cone file is eco_diff.py's, made with this netlist as the start. New gates and nets are added,
endpoint and rewired pins take their new nets, and gates whose outputs lose every load are removed,
then the gates behind them, as the database edit does.
"""
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from eco_diff import read_liberty, unescape  # noqa: E402

def tcl_split(text):
    """Words of a Tcl list whose words are plain or in braces."""
    words = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        if text[index] == "{":
            depth = 0
            for end in range(index, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            words.append(text[index + 1:end])
            index = end + 1
        else:
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            words.append(text[index:end])
            index = end
    return words


BLOCK = re.compile(r"^(\s*)(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)")


def main():
    netlist_path, cone_path, out_path = sys.argv[1:4]
    directions, _, stateful = read_liberty(sys.argv[4:])
    text = open(netlist_path).read()

    # Instances with their pins' connection text
    blocks = {}
    order = []
    for match in BLOCK.finditer(text):
        master, raw_name, body = match.group(2), match.group(3), match.group(4)
        if master in ("module", "input", "output", "wire"):
            continue
        name = unescape(raw_name)
        pins = {pin: connection.strip() for pin, connection in PIN.findall(body)}
        blocks[name] = {"master": master, "raw": raw_name, "pins": pins, "span": match.span()}
        order.append(name)
    first = min(block["span"][0] for block in blocks.values())
    last = max(block["span"][1] for block in blocks.values())

    def net_of(connection):
        return unescape(connection) if not connection.startswith("{") else None

    new_nets = []
    added = []

    def reference(words):
        kind = words[0]
        if kind == "new":
            if words[1] not in new_nets:
                new_nets.append(words[1])
            return words[1]
        if kind == "port":
            return words[1]
        block = blocks[words[1]]
        connection = block["pins"].get(words[2], "")
        if connection == "":
            connection = f"{words[1]}_{words[2]}_eco".replace(".", "_").replace("[", "_").replace("]", "_").replace("$", "_")
            new_nets.append(connection)
            block["pins"][words[2]] = connection
        return connection

    released = []
    dropped = []
    for line in open(cone_path):
        if line.startswith("state "):
            words = tcl_split(line.strip())
            blocks[words[1]] = {"master": words[2], "raw": None, "pins": {"CLK": ("ref", tcl_split(words[3]))},
                                "span": None}
            order.append(words[1])
    for line in open(cone_path):
        if line.startswith("#") or not line.strip():
            continue
        words = tcl_split(line.strip())
        kind = words[0]
        if kind == "cell":
            name, master = words[1], words[2]
            pins = {}
            for connection in words[3:]:
                connection = tcl_split(connection)
                pins[connection[0]] = connection[1:]
            added.append((name, master, pins))
        elif kind in ("endpoint", "rewire"):
            instance, pin, target = words[1], words[2], tcl_split(words[3])
            if instance == "port":
                sys.exit("eco_netlist: an output port as an endpoint is not handled")
            old = blocks[instance]["pins"].get(pin, "")
            if old:
                released.append(net_of(old))
            blocks[instance]["pins"][pin] = ("ref", target)
        elif kind == "removed":
            dropped.append(words[1])
        elif kind != "state":
            sys.exit(f"eco_netlist: unknown line in the cone file: {line.strip()}")
    if not added and not dropped and not any(line.startswith(("endpoint ", "rewire ")) for line in open(cone_path)):
        sys.exit(f"eco_netlist: the cone file {cone_path} changes nothing")

    for name, master, pins in added:
        blocks[name] = {"master": master, "raw": None, "pins": {pin: ("ref", target) for pin, target in pins.items()},
                        "span": None}
        order.append(name)
    for block in blocks.values():
        for pin, connection in list(block["pins"].items()):
            if isinstance(connection, tuple):
                block["pins"][pin] = reference(connection[1])

    # Loads and drivers after the edit
    def build():
        loads = {}
        drivers = {}
        for name, block in blocks.items():
            for pin, connection in block["pins"].items():
                net = net_of(connection)
                if net is None:
                    continue
                if directions[block["master"]].get(pin) == "output":
                    drivers.setdefault(net, []).append(name)
                else:
                    loads.setdefault(net, []).append(name)
        return loads, drivers

    removed = set()
    for name in dropped:
        removed.add(name)
        for pin, connection in blocks[name]["pins"].items():
            if directions[blocks[name]["master"]].get(pin) != "output" and net_of(connection):
                released.append(net_of(connection))
    ports = set(re.findall(r"^\s*output\s+(?:\[\d+:\d+\]\s+)?([^;]+);", text, re.M))
    port_names = {unescape(name) for group in ports for name in group.split(",")}
    loads, drivers = build()
    pending = [net for net in released if net]
    while pending:
        net = pending.pop()
        if loads.get(net) or net.split("[")[0] in port_names:
            continue
        for driver in drivers.get(net, []):
            block = blocks[driver]
            if driver in removed or block["master"] in stateful:
                continue
            outputs = [net_of(c) for p, c in block["pins"].items() if directions[block["master"]].get(p) == "output"]
            if any(loads.get(output) for output in outputs if output):
                continue
            removed.add(driver)
            for pin, connection in block["pins"].items():
                source = net_of(connection)
                if directions[block["master"]].get(pin) != "output" and source:
                    loads[source] = [load for load in loads.get(source, []) if load != driver]
                    pending.append(source)

    # Netlist text: declarations as they were with the new wires, then every instance
    def escape(name):
        return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "

    lines = [text[:first].rstrip("\n")]
    lines += [f"  wire {net};" for net in new_nets]
    for name in order:
        if name in removed:
            continue
        block = blocks[name]
        raw = block["raw"] if block["raw"] else escape(name)
        pins = ",\n".join(f"    .{pin}({connection})" for pin, connection in block["pins"].items())
        lines.append(f"  {block['master']} {raw} (\n{pins}\n  );")
    lines.append(text[last:].lstrip("\n").rstrip("\n"))
    open(out_path, "w").write("\n".join(lines) + "\n")
    print(f"eco_netlist: {len(added)} cells added, {len(removed)} removed, {len(new_nets)} nets added")


if __name__ == "__main__":
    main()
