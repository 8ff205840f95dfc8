#!/usr/bin/env python3
# =============================================================================
# spef_port_coupling.py
# Coupling at port nodes of a block SPEF made grounded
# =============================================================================
"""Usage: spef_port_coupling.py IN.spef OUT.spef

OpenSTA drops a coupling capacitor that touches a port node when it reads a
block's SPEF with read_spef -path, because that node is then a hierarchical
pin. In run P34 the tile's out_valid net lost 3.18 fF of its 7.77 fF that
way in every flat session, and flat read its setup 6.5 ps better than the
tile's views. OpenSTA counts coupling as grounded in any case, so each such
capacitor is written as a grounded one on the node of the net whose section
holds it. A port node is one without a colon, since internal and instance
nodes are written net:index and instance:pin.
"""

import sys


def own_node(net, connections, first, second):
    for node in (first, second):
        if node in connections or node.startswith(net + ":"):
            return node
    raise ValueError(f"coupling capacitor {first} {second} names no node of net {net}")


def rewrite(lines):
    net = None
    section = None
    connections = set()
    changed = 0
    for line in lines:
        fields = line.split()
        if line.startswith("*D_NET"):
            net, section, connections = fields[1], None, set()
        elif line.startswith("*CONN"):
            section = "conn"
        elif line.startswith("*CAP"):
            section = "cap"
        elif line.startswith("*RES") or line.startswith("*END"):
            section = None
        elif section == "conn" and len(fields) >= 2:
            connections.add(fields[1])
        elif section == "cap" and len(fields) == 4 and (":" not in fields[1] or ":" not in fields[2]):
            node = own_node(net, connections, fields[1], fields[2])
            line = f"{fields[0]} {node} {fields[3]}\n"
            changed += 1
        yield line
    rewrite.changed = changed


def main(argv):
    if len(argv) != 3:
        sys.exit(__doc__)
    with open(argv[1]) as source, open(argv[2], "w") as target:
        target.writelines(rewrite(source))
    print(f"spef_port_coupling: {rewrite.changed} coupling capacitors at port nodes made grounded")


if __name__ == "__main__":
    main(sys.argv)
