#!/usr/bin/env python3
# =============================================================================
# check_handoff_sdc.py
# Port slacks under sign-off and plain SDCs compared
# =============================================================================
"""Usage: check_handoff_sdc.py TABLE NAME SIGNOFF_TSV PLAIN_TSV PLAIN_SDC [NAME ...]

Each TSV is written by check_handoff_sdc.tcl. Fails unless the plain SDC holds
only SDC commands with literal values and named objects, every port has the
same checks under both files, and each check's worst slack agrees within
HANDOFF_TOLERANCE_PS (1.0).
"""

import os
import re
import sys

TOLERANCE = float(os.environ.get("HANDOFF_TOLERANCE_PS", "1.0"))

COMMANDS = {
    "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency",
    "set_clock_transition", "set_propagated_clock", "set_clock_groups", "set_clock_sense",
    "set_case_analysis", "set_driving_cell", "set_drive", "set_load", "set_input_transition",
    "set_timing_derate", "set_input_delay", "set_output_delay", "set_false_path",
    "set_max_delay", "set_min_delay", "set_multicycle_path", "set_disable_timing",
    "set_max_transition", "set_max_capacitance", "set_max_fanout", "set_ideal_network",
    "group_path", "set_units", "set_min_pulse_width", "set_clock_gating_check",
    "set_logic_zero", "set_logic_one", "set_sense", "set_data_check", "set_max_time_borrow",
    "set_resistance", "set_port_fanout_number", "set_wire_load_model", "set_operating_conditions",
}
QUERIES = {"get_ports", "get_pins", "get_clocks", "get_lib_cells", "get_cells", "get_nets"}


def plain_problems(path):
    """Lines of the SDC that are not a standard command with literal words."""
    problems = []
    with open(path) as handle:
        text = handle.read()
    commands = re.sub(r"\\\n\s*", " ", text).splitlines()
    for line in commands:
        stripped = line.strip()
        if not stripped or stripped.startswith("#"):
            continue
        words = stripped.split()
        if words[0] not in COMMANDS:
            problems.append(f"not an SDC command: {stripped[:80]}")
        if re.search(r"[$;]|\bexpr\b|::", stripped):
            problems.append(f"variable, expression or namespace: {stripped[:80]}")
        for query in re.findall(r"\[([A-Za-z_:][\w:]*)\s", stripped):
            if query not in QUERIES:
                problems.append(f"[{query} ...] is not a query by name: {stripped[:80]}")
        for names in re.findall(r"\[get_\w+ \{([^}]*)\}\]", stripped):
            if re.search(r"[*?]", names):
                problems.append(f"pattern in place of names: {stripped[:80]}")
    return problems


def read_checks(path):
    """Header fields and {(port, direction, side, check, launch, capture): slack}."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("# "):
        raise ValueError(f"{path}: no header line")
    header = lines[0][2:].split()
    if len(header) != 8 or header[4] != "ports" or header[6] != "warnings":
        raise ValueError(f"{path}: header not understood: {lines[0]}")
    checks = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 7:
            raise ValueError(f"{path}:{number}: expected 7 fields: {line}")
        key = tuple(fields[:6])
        if key in checks:
            raise ValueError(f"{path}:{number}: repeated check: {line}")
        checks[key] = float(fields[6])
    return {"ports": int(header[5]), "warnings": int(header[7])}, checks


def worst_by_port(checks):
    worst = {}
    for (port, _direction, side, *_rest), slack in checks.items():
        key = (port, side)
        worst[key] = min(slack, worst.get(key, slack))
    return worst


def compare(name, signoff_path, plain_path, plain_sdc):
    """Table row, list of (difference, name, check) and list of failures."""
    failures = [f"{name}: {problem}" for problem in plain_problems(plain_sdc)]
    signoff_header, signoff = read_checks(signoff_path)
    plain_header, plain = read_checks(plain_path)

    if plain_header["warnings"]:
        failures.append(f"{name}: {plain_header['warnings']} warnings reading the plain SDC")
    if signoff_header["ports"] != plain_header["ports"]:
        failures.append(f"{name}: {signoff_header['ports']} ports under sign-off, {plain_header['ports']} plain")
    if not signoff:
        failures.append(f"{name}: no port check under the sign-off SDC")

    only_signoff = sorted(set(signoff) - set(plain))
    only_plain = sorted(set(plain) - set(signoff))
    for key in only_signoff[:5]:
        failures.append(f"{name}: only under sign-off: {' '.join(key)}")
    for key in only_plain[:5]:
        failures.append(f"{name}: only under the plain SDC: {' '.join(key)}")

    differences = []
    for key in sorted(set(signoff) & set(plain)):
        differences.append((plain[key] - signoff[key], name, " ".join(key)))
    for difference, _name, check in differences:
        if abs(difference) > TOLERANCE:
            failures.append(f"{name}: {check} differs by {difference:+.2f} ps")

    # Each port's worst setup and hold, whatever the check
    worst_signoff = worst_by_port(signoff)
    worst_plain = worst_by_port(plain)
    for key in sorted(set(worst_signoff) | set(worst_plain)):
        if key not in worst_signoff or key not in worst_plain:
            failures.append(f"{name}: {key[0]} has a {key[1]} check under one file only")
            continue
        difference = worst_plain[key] - worst_signoff[key]
        if abs(difference) > TOLERANCE:
            failures.append(f"{name}: worst {key[1]} slack of {key[0]} differs by {difference:+.2f} ps")

    largest = {}
    for side in ("setup", "hold"):
        side_differences = [item for item in differences if f" {side} " in item[2]]
        largest[side] = max(side_differences, key=lambda item: abs(item[0]), default=None)

    def cell(item):
        return "-" if item is None else f"{item[0]:+.3f}"

    checked = len({key[0] for key in signoff})
    row = (f"{name:<24} {signoff_header['ports']:>6} {checked:>7} {len(signoff):>7}"
           f" {len(only_signoff) + len(only_plain):>9}"
           f" {cell(largest['setup']):>9} {cell(largest['hold']):>9}  {'FAIL' if failures else 'pass'}")
    return row, differences, failures


def main(arguments):
    if len(arguments) < 5 or (len(arguments) - 1) % 4:
        print(__doc__, file=sys.stderr)
        return 2
    table = arguments[0]
    rows, everything, failures = [], [], []
    for index in range(1, len(arguments), 4):
        name, signoff_path, plain_path, plain_sdc = arguments[index:index + 4]
        try:
            row, differences, found = compare(name, signoff_path, plain_path, plain_sdc)
        except (OSError, ValueError) as error:
            row, differences, found = f"{name:<24} {'cannot compare':>58}  FAIL", [], [f"{name}: {error}"]
        rows.append(row)
        everything.extend(differences)
        failures.extend(found)

    lines = [f"Port slacks, plain SDC minus sign-off SDC (ps), tolerance {TOLERANCE} ps", "",
             f"{'file':<24} {'ports':>6} {'timed':>7} {'checks':>7} {'unmatched':>9} {'setup':>9} {'hold':>9}  result"]
    lines += rows
    lines += ["", "Largest differences", ""]
    for difference, name, check in sorted(everything, key=lambda item: -abs(item[0]))[:10]:
        lines.append(f"{difference:+9.3f}  {name:<24} {check}")
    if failures:
        lines += ["", f"{len(failures)} failures"] + failures[:50]
    text = "\n".join(lines) + "\n"
    with open(table, "w") as handle:
        handle.write(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
