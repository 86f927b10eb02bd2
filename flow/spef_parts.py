#!/usr/bin/env python3
# Nets extracted in parts
import re
import sys


def root(parent, node):
    while parent.get(node, node) != node:
        node = parent[node]
    return node


def broken_nets(path):
    names = {}
    broken = []
    nets = 0
    section = None
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        keyword = fields[0]

        # name map
        if keyword == "*NAME_MAP":
            section = "map"
        elif section == "map" and len(fields) == 2 and re.fullmatch(r"\*\d+", keyword):
            names[keyword] = re.sub(r"\\(.)", r"\1", fields[1])

        # one net: its pins and the resistors between its nodes
        elif keyword == "*D_NET":
            net = names.get(fields[1], fields[1])
            pins = []
            parent = {}
            section = None
            nets += 1
        elif keyword in ("*CONN", "*CAP", "*RES"):
            section = keyword
        elif section == "*CONN" and keyword in ("*I", "*P"):
            pins.append(fields[1])
        elif section == "*RES" and len(fields) >= 4:
            first = root(parent, fields[1])
            second = root(parent, fields[2])
            if first != second:
                parent[first] = second

        # a net whose pins fall in more than one piece
        elif keyword == "*END":
            if len({root(parent, pin) for pin in pins}) > 1:
                broken.append(net)
            section = None
    if nets == 0:
        sys.exit(f"{path}: no net found")
    return broken


for name in broken_nets(sys.argv[1]):
    print(name)
