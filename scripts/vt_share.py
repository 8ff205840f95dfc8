#!/usr/bin/env python3
# =============================================================================
# vt_share.py
# Threshold-voltage mix of a level's netlist
# =============================================================================
#
# Usage: scripts/vt_share.py NETLIST.v

import re
import sys

SLVT_LIMIT_PCT = 28.0

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
KIT_CELL = re.compile(r"^\w+_ASAP7_75t_(\w+)$")

# Taps, fillers and decaps have no signal pin and their number follows the
# free area of the row, not the logic, so they would only dilute the share.
PHYSICAL = re.compile(r"^(TAPCELL|TAPCELL_WITH_FILLER|FILLER|FILLERxp5|DECAPx\d+b?)_ASAP7_75t_\w+$")
MACROS = {"vcvt_tile", "fakeregfile_128x64"}

DECLARATIONS = {
    "input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign",
    "parameter", "localparam", "defparam", "genvar", "integer", "specify", "endspecify",
}


def tokens(text):
    """Identifiers, escaped identifiers and single characters, without comments or attributes."""
    pattern = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|\\\S+|[A-Za-z_][\w$]*|\"[^\"]*\"|\S", re.S)
    for match in pattern.finditer(text):
        token = match.group()
        if not token.startswith(("//", "/*", "(*")):
            yield token


def statements(text):
    statement = []
    for token in tokens(text):
        if token == ";":
            yield statement
            statement = []
        elif token == "endmodule":
            if statement:
                yield statement
            yield [token]
            statement = []
        else:
            statement.append(token)
    if statement:
        yield statement


def instance_types(text):
    """Cell or module name of every instance in every module of a netlist."""
    inside = False
    for statement in statements(text):
        if not statement:
            continue
        head = statement[0]
        if head == "module":
            inside = True
        elif head == "endmodule":
            inside = False
        elif not inside:
            raise ValueError("statement outside a module: " + " ".join(statement[:8]))
        elif head in DECLARATIONS:
            continue
        elif len(statement) >= 3 and (statement[1] == "#" or statement[2] in ("(", "[")):
            yield head
        else:
            raise ValueError("unreadable statement: " + " ".join(statement[:8]))


def main():
    if len(sys.argv) != 2:
        print("usage: scripts/vt_share.py NETLIST.v", file=sys.stderr)
        return 2
    path = sys.argv[1]
    try:
        with open(path) as handle:
            text = handle.read()
        types = list(instance_types(text))
    except (OSError, ValueError) as error:
        print(f"VT SHARE FAIL: {path}: {error}")
        return 1

    # Count by flavour
    counts = {name: 0 for name in FLAVOURS.values()}
    physical = {}
    macros = {}
    unknown = {}
    for cell in types:
        match = KIT_CELL.match(cell)
        if cell in MACROS:
            macros[cell] = macros.get(cell, 0) + 1
        elif PHYSICAL.match(cell):
            kind = re.match(r"[A-Z]+", cell).group()
            physical[kind] = physical.get(kind, 0) + 1
        elif match and match.group(1) in FLAVOURS:
            counts[FLAVOURS[match.group(1)]] += 1
        else:
            unknown[cell] = unknown.get(cell, 0) + 1

    # Figures
    total = sum(counts.values())
    for name, count in counts.items():
        share = 100.0 * count / total if total else 0.0
        print(f"{name:<5} {count:>8} cells  {share:6.2f}%")
    slvt_share = 100.0 * counts["SLVT"] / total if total else 0.0
    print(f"slvt_share_pct {slvt_share:.2f} (limit {SLVT_LIMIT_PCT:.0f}, {total} standard cells)")
    excluded = ", ".join(f"{kind} {count}" for kind, count in sorted(physical.items())) or "none"
    print(f"not counted: physical-only cells {excluded}; macros "
          + (", ".join(f"{name} {count}" for name, count in sorted(macros.items())) or "none"))

    # Verdict
    failures = []
    if unknown:
        failures.append("unrecognised cells " + ", ".join(f"{name} ({count})" for name, count in sorted(unknown.items())))
    if total == 0:
        failures.append("no standard cell counted")
    elif 100 * counts["SLVT"] > SLVT_LIMIT_PCT * total:
        failures.append(f"SLVT share {slvt_share:.2f}% exceeds {SLVT_LIMIT_PCT:.0f}%")
    for failure in failures:
        print(f"VT SHARE FAIL: {failure}")
    if failures:
        return 1
    print("VT SHARE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
