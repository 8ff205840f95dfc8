#!/usr/bin/env python3
# =============================================================================
# port_budgets.py
# Datasheet table of port budgets from the clock port
# =============================================================================
"""Usage: port_budgets.py BUDGETS_DIR OUT.rst

BUDGETS_DIR holds the <level>_<mode>_<corner>.budgets.tsv lists that
scripts/handoff_sdc.sh writes. Every list of both levels, both modes and the
three corners must be there.
"""

import os
import sys

LEVELS = ("vcvt", "vcvt_tile")
MODES = ("func", "shift")
CORNERS = ("ss", "tt", "ff")
FIELDS = ("level", "mode", "corner", "label", "ports", "direction", "clock", "side",
          "budget", "reference", "early", "late", "from_port")
# The runs whose final databases the table is generated from, named in its
# text: the release runs of release 1.3.
RUNS = {"vcvt": "P27", "vcvt_tile": "T12"}


def read_budgets(directory, level, mode, corner):
    path = os.path.join(directory, f"{level}_{mode}_{corner}.budgets.tsv")
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle.read().splitlines(), start=1):
            fields = line.split("\t")
            if len(fields) != len(FIELDS):
                raise ValueError(f"{path}:{number}: expected {len(FIELDS)} fields: {line}")
            row = dict(zip(FIELDS, fields))
            for name in ("budget", "early", "late", "from_port"):
                row[name] = float(row[name])
            if row["side"] not in ("min", "max") or row["direction"] not in ("input", "output"):
                raise ValueError(f"{path}:{number}: not understood: {line}")
            rows.append(row)
    if not rows:
        raise ValueError(f"{path}: no port budget")
    return rows


def number(value):
    text = f"{value:.1f}"
    return "0.0" if text == "-0.0" else text


def groups(directory, level):
    """Rows in file order: (mode, ports, direction, clock) with budgets and figures."""
    table = {}
    for mode in MODES:
        for corner in CORNERS:
            for row in read_budgets(directory, level, mode, corner):
                key = (mode, row["ports"], row["direction"], row["clock"])
                entry = table.setdefault(key, {"budget": {}, "figures": {}})
                previous = entry["budget"].setdefault(row["side"], row["budget"])
                if previous != row["budget"]:
                    raise ValueError(f"{level} {key}: budget {previous} and {row['budget']}")
                entry["figures"][(corner, row["side"])] = row["from_port"]
                if row["reference"] == "-":
                    entry["unreferenced"] = True
    for key, entry in table.items():
        for corner in CORNERS:
            for side in ("min", "max"):
                if (corner, side) not in entry["figures"]:
                    raise ValueError(f"{level} {key}: no {side} figure at {corner.upper()}")
    return table


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def level_table(directory, level):
    """Table lines and the modes whose budgets found no reference register."""
    header = ["Ports", "Mode", "Clock", "Direction", "Budget min / max"]
    header += [f"{corner.upper()} min / max" for corner in CORNERS]
    rows = []
    unreferenced = set()
    for (mode, ports, direction, clock), entry in groups(directory, level).items():
        if entry.get("unreferenced"):
            unreferenced.add(mode)
        budget = entry["budget"]
        figures = entry["figures"]
        rows.append([
            ports, mode, clock, direction,
            f"{number(budget.get('min', 0.0))} / {number(budget.get('max', 0.0))}",
        ] + [f"{number(figures[(corner, 'min')])} / {number(figures[(corner, 'max')])}" for corner in CORNERS])
    return rst_table(header, rows), sorted(unreferenced)


def moved_references(directory, level):
    """Clocks whose reference register in shift mode is not that of func mode."""
    moved = set()
    for corner in CORNERS:
        references = {}
        for mode in MODES:
            for row in read_budgets(directory, level, mode, corner):
                references.setdefault(mode, {})[row["clock"]] = row["reference"]
        for clock, pin in references["shift"].items():
            if pin != "-" and references["func"].get(clock) not in (None, pin):
                moved.add(clock)
    return sorted(moved)


def note(directory, level, modes):
    lines = []
    if modes:
        lines += ["", f"In {' and '.join(modes)} mode no rising clock edge reached a register of ``{level}``",
                  "in the sessions that measured these figures, so those budgets count from the ideal edge",
                  "at the clock port."]
    moved = moved_references(directory, level)
    if moved:
        clocks = " and ".join(f"``{clock}``" for clock in moved)
        lines += ["", f"In shift mode the register nearest the mean arrival of {clocks} is not that of func",
                  "mode at every corner, so the figures of the two modes differ for the same budget."]
    return lines


def main(arguments):
    if len(arguments) != 2:
        print(__doc__, file=sys.stderr)
        return 2
    directory, out = arguments
    lines = [
        ".. Generated by scripts/port_budgets.py from the budget lists that scripts/handoff_sdc.sh",
        "   writes on the final databases (make port-budgets). Do not edit.",
        "",
        f"The port budgets of ``vcvt`` are listed below in ps, from run {RUNS['vcvt']}. Each budget is that",
        "of the mode's constraints, which count it from the clock pin of the register nearest the",
        "mean clock arrival. The figures at each corner are the same budgets as input and output",
        "delays from the ideal edge at the clock port, as the hand-off SDCs give them. In shift mode",
        "the register is picked with the case on ``scan_en`` set on its loads other than the clock",
        "gates, so that every gated register takes the clock.",
        "",
    ]
    table, modes = level_table(directory, "vcvt")
    lines += table + note(directory, "vcvt", modes)
    lines += [
        "",
        f"The port budgets of ``vcvt_tile`` are listed below in the same way, from run {RUNS['vcvt_tile']}.",
        "",
    ]
    table, modes = level_table(directory, "vcvt_tile")
    lines += table + note(directory, "vcvt_tile", modes)
    text = "\n".join(lines) + "\n"
    os.makedirs(os.path.dirname(out) or ".", exist_ok=True)
    with open(out + ".tmp", "w") as handle:
        handle.write(text)
    os.replace(out + ".tmp", out)
    print(f"port_budgets: wrote {out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv[1:]))
    except (OSError, ValueError) as error:
        print(f"port_budgets: {error}", file=sys.stderr)
        sys.exit(1)
