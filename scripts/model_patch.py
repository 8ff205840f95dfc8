#!/usr/bin/env python3
# =============================================================================
# model_patch.py
# Measured checks and clock-tree paths into a timing model
# =============================================================================
"""Usage: model_patch.py RAW.lib TABLE.tsv OUT.lib

RAW.lib comes from write_timing_model and TABLE.tsv from flow/common/model.tcl.
Every 'check' and 'tree' row must replace exactly one value, and every setup
or hold check of the model must be replaced, or the script fails. A check
for which STA finds no register check ('skip' rows, for example at a port
held by case analysis) is removed from the model.
"""

import re
import sys


def blocks(text, start):
    """Index of the brace that closes the group opened at text[start]."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError("unbalanced group")


def groups(text, name):
    """(start, end, argument) of every group 'name(argument) {...}' in text."""
    for match in re.finditer(r'\b%s\("?([^")]*)"?\)\s*\{' % name, text):
        end = blocks(text, match.end() - 1)
        yield match.start(), end + 1, match.group(1)


def indent(text, position):
    """Columns of white space before text[position] on its line."""
    line = text.rfind("\n", 0, position) + 1
    return position - line


def interpolate(loads, values, load):
    """Linear interpolation in a one-dimensional table, extrapolated at
    its ends as a Liberty reader does."""
    index = 1
    while index < len(loads) - 1 and loads[index] < load:
        index += 1
    low, high = loads[index - 1], loads[index]
    return values[index - 1] + (values[index] - values[index - 1]) * (load - low) / (high - low)


def output_arcs(timing, pin, arcs, capacitance):
    """The timing group shifted to the latest path's arrival at the
    measured load, and a copy shifted to the earliest path's. A consumer
    looks the tables up at its load plus the pin's own capacitance, so the
    shift is taken there. The copy
    carries an sdf_cond of its own, since OpenSTA merges arcs that differ
    in nothing else and would keep only the first for min analysis too."""
    versions = []
    for side in ("max", "min"):
        text = timing
        for table, edge in (("cell_rise", "rise"), ("cell_fall", "fall")):
            found = re.search(r'%s\(\w+\)\s*\{\s*index_1\("([^"]+)"\);\s*values\("([^"]+)"\)' % table, text)
            if not found:
                sys.exit("model_patch: %s has no one-dimensional %s" % (pin, table))
            if (pin, side, edge) not in arcs:
                sys.exit("model_patch: no measured %s %s arrival at %s" % (side, edge, pin))
            load, arrival = arcs[(pin, side, edge)]
            load += capacitance
            loads = [float(value) for value in found.group(1).split(",")]
            values = [float(value) for value in found.group(2).split(",")]
            offset = arrival - interpolate(loads, values, load)
            shifted = ",".join("%.5f" % (value + offset) for value in values)
            text = text[:found.start(2)] + shifted + text[found.end(2):]
            shifts.append((offset, pin, side, edge))
        if side == "min":
            kind = re.search(r"timing_type\s*:\s*rising_edge\s*;", text)
            text = text[:kind.end()] + '\n%ssdf_cond : "earliest_path";' % (" " * indent(text, kind.start())) + text[kind.end():]
        versions.append(text)
    return versions


shifts = []


def main():
    raw_path, table_path, out_path = sys.argv[1:4]
    with open(raw_path) as handle:
        text = handle.read()

    wanted = {}
    skipped = []
    arcs = {}
    with open(table_path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "check" and len(fields) == 6:
                _, pin, related, kind, edge, value = fields
                wanted[(pin, related, kind, edge)] = float(value)
            elif fields[0] == "tree" and len(fields) == 5:
                _, pin, kind, edge, value = fields
                wanted[(pin, pin, kind, edge)] = float(value)
            elif fields[0] == "skip" and len(fields) == 6:
                skipped.append(tuple(fields[1:5]))
            elif fields[0] == "arc" and len(fields) == 6:
                _, pin, load, side, edge, value = fields
                arcs[(pin, side, edge)] = (float(load), float(value))
            elif fields[0] == "noarc" and len(fields) == 4:
                continue
            else:
                sys.exit("model_patch: %s:%d unreadable: %s" % (table_path, number, line.strip()))

    used = set()
    unmatched = []
    edits = []
    removals = []
    for pin_start, pin_end, pin in groups(text, "pin"):
        body = text[pin_start:pin_end]
        for start, end, _ in groups(body, "timing"):
            timing = body[start:end]
            kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", timing)
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', timing)
            if not kind:
                continue
            kind = kind.group(1)
            if kind == "rising_edge":
                own = re.search(r"\bcapacitance\s*:\s*([0-9.eE+-]+)\s*;", body)
                latest, earliest = output_arcs(timing, pin, arcs, float(own.group(1)) if own else 0.0)
                edits.append((pin_start + start, pin_start + end, latest + "\n" + " " * indent(body, start) + earliest, (pin, "arcs", kind)))
                continue
            related = related.group(1) if related else pin
            if kind not in ("setup_rising", "hold_rising", "min_clock_tree_path", "max_clock_tree_path"):
                continue
            tables = {"setup_rising": ("rise_constraint", "fall_constraint"),
                      "hold_rising": ("rise_constraint", "fall_constraint")}.get(kind, ("cell_rise", "cell_fall"))
            gone = [(pin, related, kind, edge) in skipped for edge in ("rise", "fall")]
            if all(gone):
                removals.append((pin_start + start, pin_start + end, (pin, related, kind)))
                continue
            if any(gone):
                sys.exit("model_patch: %s %s %s has a register check for one data edge only" % (pin, kind, related))
            for table, edge in zip(tables, ("rise", "fall")):
                key = (pin, related, kind, edge)
                found = re.search(r'%s\(scalar\)\s*\{\s*values\("([^"]+)"\)' % table, timing)
                if not found:
                    sys.exit("model_patch: %s %s %s has no scalar %s" % (pin, kind, related, table))
                if key not in wanted:
                    if kind.endswith("_rising") and key not in skipped:
                        unmatched.append(key)
                    continue
                offset = pin_start + start + found.start(1)
                edits.append((offset, offset + len(found.group(1)), "%.5f" % wanted[key], key))
                used.add(key)

    if unmatched:
        for key in unmatched:
            print("model_patch: no measured value for %s %s %s %s" % key, file=sys.stderr)
        sys.exit(1)
    missing = set(wanted) - used
    if missing:
        for key in sorted(missing):
            print("model_patch: measured value matches nothing in the model: %s %s %s %s" % key, file=sys.stderr)
        sys.exit(1)

    largest = {}
    changes = [(begin, finish, value, key) for begin, finish, value, key in edits]
    changes += [(begin, finish, None, key) for begin, finish, key in removals]
    for begin, finish, value, key in sorted(changes, reverse=True):
        if key[1] == "arcs":
            text = text[:begin] + value + text[finish:]
            continue
        if value is None:
            text = text[:begin].rstrip(" ") + text[finish:].lstrip("\n")
            print("model_patch: removed %s %s %s, which STA finds no register check for" % key)
            continue
        change = float(value) - float(text[begin:finish])
        kind = key[2]
        if abs(change) > abs(largest.get(kind, (0.0, None))[0]):
            largest[kind] = (change, key)
        text = text[:begin] + value + text[finish:]
    for side in ("max", "min"):
        moved = [shift for shift in shifts if shift[2] == side]
        if moved:
            largest_shift = max(moved, key=lambda shift: abs(shift[0]))
            print("model_patch: rising_edge %s       %5d outputs, largest shift %+8.2f ps at %s %s" % (
                side, len(moved) // 2, largest_shift[0], largest_shift[1], largest_shift[3]))
    for kind, (change, key) in sorted(largest.items()):
        print("model_patch: %-20s %5d values, largest change %+8.2f ps at %s %s" % (
            kind, sum(1 for edit in edits if edit[3][2] == kind), change, key[0], key[3]))

    with open(out_path, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
