#!/usr/bin/env python3
"""Macros and supply wiring of an ECO layout against its start layout, both as DEF."""

import argparse
import fnmatch
import re
import sys


def statements(text, section):
    """The statements of one DEF section, each as one whitespace-normalized string."""
    match = re.search(r"^\s*%s\s+\d+\s*;(.*?)^\s*END\s+%s\b" % (section, section), text, re.S | re.M)
    if match is None:
        return None
    body = " ".join(match.group(1).split())
    return [item.strip() for item in body.split(";") if item.strip()]


def macros(text, patterns):
    placed = {}
    for item in statements(text, "COMPONENTS") or []:
        fields = item.lstrip("- ").split()
        if len(fields) < 2 or not any(fnmatch.fnmatch(fields[1], p) for p in patterns):
            continue
        placed[fields[0]] = " ".join(fields[1:])
    return placed


def supply_nets(text, nets):
    wiring = {}
    for item in statements(text, "SPECIALNETS") or []:
        name = item.lstrip("- ").split()[0]
        if name in nets:
            wiring[name] = item
    return wiring


def via_rules(text):
    rules = {}
    for item in statements(text, "VIAS") or []:
        rules[item.lstrip("- ").split()[0]] = item
    return rules


def first_difference(start, final):
    words_start = start.split()
    words_final = final.split()
    for index, (a, b) in enumerate(zip(words_start, words_final)):
        if a != b:
            return "word %d: %s against %s (... %s)" % (index, b, a, " ".join(words_start[max(0, index - 8):index + 4]))
    return "lengths %d against %d words" % (len(words_final), len(words_start))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--macros", default="fakeram*", help="comma-separated master patterns")
    parser.add_argument("--nets", default="VDD,VSS")
    args = parser.parse_args()

    texts = {}
    for role, path in (("start", args.start), ("final", args.final)):
        with open(path) as handle:
            texts[role] = handle.read()
        for section in ("COMPONENTS", "SPECIALNETS"):
            if statements(texts[role], section) is None:
                print("FAIL %s: no %s section in %s" % (role, section, path))
                return 1

    faults = []
    patterns = args.macros.split(",")
    nets = args.nets.split(",")

    # Macros: master, status, place and orientation
    start_macros = macros(texts["start"], patterns)
    final_macros = macros(texts["final"], patterns)
    if not start_macros:
        print("FAIL: no macro of %s in the start layout" % args.macros)
        return 1
    for name in sorted(set(start_macros) | set(final_macros)):
        if name not in final_macros:
            faults.append("macro %s removed" % name)
        elif name not in start_macros:
            faults.append("macro %s added" % name)
        elif start_macros[name] != final_macros[name]:
            faults.append("macro %s: %s, was %s" % (name, final_macros[name], start_macros[name]))

    # Supply wiring: every special wire and via of each net, and the via rules that they use
    start_wiring = supply_nets(texts["start"], nets)
    final_wiring = supply_nets(texts["final"], nets)
    start_vias = via_rules(texts["start"])
    final_vias = via_rules(texts["final"])
    used_vias = set()
    for net in nets:
        if net not in start_wiring or net not in final_wiring:
            faults.append("supply net %s missing from the %s layout" % (net, "start" if net not in start_wiring else "final"))
            continue
        if start_wiring[net] != final_wiring[net]:
            faults.append("supply net %s wiring differs at %s" % (net, first_difference(start_wiring[net], final_wiring[net])))
        used_vias.update(word for word in start_wiring[net].split() if word in start_vias)
    for name in sorted(used_vias):
        if start_vias[name] != final_vias.get(name):
            faults.append("via rule %s of the supply wiring differs" % name)

    wires = sum(start_wiring.get(net, "").count(" NEW ") + 1 for net in nets)
    print("macros compared: %d; supply nets compared: %s, %d wire and via statements; via rules: %d"
          % (len(start_macros), ",".join(nets), wires, len(used_vias)))
    for fault in faults:
        print("FAIL " + fault)
    if faults:
        return 1
    print("PASS macros and supply wiring unchanged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
