#!/usr/bin/env python3
# =============================================================================
# top_table.py
# Tables of a top run from its timing sessions
# =============================================================================

import argparse
import collections
import pathlib
import re
import statistics
import sys

CORNERS = ("FF", "TT", "SS")
CLASSES = ("sram_inputs", "tile_inputs", "port_registers", "top_registers", "output_ports")
TITLES = {
    "before_repair": "before repair",
    "global_route": "global route",
    "eco_input": "ECO input",
    "final": "final",
}


class TableError(Exception):
    pass


def read_session(path):
    if not path.is_file():
        raise TableError(f"{path} does not exist")
    session = {"hold": {}, "tile_pins": [], "sram_pins": [], "hold_buffers": {}}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        kind = fields[0]
        try:
            if kind == "hold" and len(fields) == 4:
                session["hold"][fields[2]] = (fields[1], float(fields[3]))
            elif kind in ("tile_pins", "sram_pins") and len(fields) == 4:
                session[kind].append((fields[1], float(fields[2]), float(fields[3])))
            elif kind == "registers" and len(fields) == 5:
                session["registers"] = tuple(float(value) for value in fields[1:])
            elif kind == "port_skew" and len(fields) == 5:
                session["port_skew"] = (float(fields[1]), float(fields[2]), float(fields[3]), fields[4])
            elif kind in ("sram_read_setup", "sram_read_hold", "sram_input_setup") and len(fields) == 3:
                session[kind] = (fields[1], float(fields[2]))
            elif kind == "clock_buffers" and len(fields) == 3:
                session["clock_buffers"] = (int(fields[1]), int(fields[2]))
            elif kind == "hold_buffer" and len(fields) == 3:
                session["hold_buffers"][fields[1]] = fields[2]
            else:
                raise ValueError
        except ValueError:
            raise TableError(f"{path}:{number}: unparsed line: {line}") from None
    for key in ("registers", "port_skew", "sram_read_setup", "sram_read_hold", "sram_input_setup", "clock_buffers"):
        if key not in session:
            raise TableError(f"{path}: no {key} row")
    if not session["hold"] or not session["tile_pins"] or not session["sram_pins"]:
        raise TableError(f"{path}: no hold, tile pin or SRAM pin rows")
    return session


def table(title, header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines += [rule, ""]
    return "\n".join(lines)


def by_class(session):
    slacks = collections.defaultdict(list)
    for kind, slack in session["hold"].values():
        slacks[kind].append(slack)
    return slacks


def hold_buffers(session):
    counts = collections.Counter(session["hold_buffers"].values())
    rows = [[kind, counts.get(kind, 0)] for kind in CLASSES + ("mixed",)]
    rows.append(["total", sum(counts.values())])
    return rows


def shift_rows(sessions, later):
    """Per class and corner, how far hold slack falls from the global routes
    to a later stage, over the endpoints within 60 ps on the global routes."""
    rows = []
    for kind in CLASSES:
        row = [kind]
        for corner in CORNERS:
            early = sessions[("global_route", corner)]["hold"]
            late = sessions[(later, corner)]["hold"]
            drops = [early[pin][1] - late[pin][1] for pin in early
                     if early[pin][0] == kind and pin in late and early[pin][1] < 60.0]
            if drops:
                drops.sort()
                row.append(f"{statistics.median(drops):.1f} / {drops[int(0.99 * (len(drops) - 1))]:.1f} "
                           f"/ {drops[-1]:.1f} ({len(drops)})")
            else:
                row.append("none within 60 ps")
        rows.append(row)
    return rows


def power_rows(folder):
    path = folder / "breakdown.log"
    if not path.is_file():
        raise TableError(f"{path} does not exist")
    values = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) >= 13 and fields[0] == "breakdown":
            values[(fields[1], fields[2], fields[3], fields[4])] = float(fields[12])
    rows = []
    for part, row in [("top_own", name) for name in ("clock", "combinational", "sequential", "standard_cells")] + \
                     [("top_origin", name) for name in ("clock_tree", "hold_buffers", "design_repair",
                                                        "port_buffers", "logic", "leakage")] + \
                     [("vcvt", "clock"), ("tiles", "clock")]:
        cells = [f"{part} {row}"]
        for window in ("workload", "idle"):
            key = (window, "tt", part, row)
            if key not in values:
                raise TableError(f"{path}: no {window} tt {part} {row} line")
            cells.append(f"{values[key]:.3f}")
        rows.append(cells)
    return rows


def eco_rows(log):
    if not log.is_file():
        return [["ECO", "not run"]]
    text = log.read_text()
    placed = re.search(r"^eco: (\d+) hold buffers placed at (\d+) endpoints$", text, re.M)
    skipped = re.search(r"^eco: skipped", text, re.M)
    if skipped:
        return [["ECO", "skipped"]]
    if not placed:
        return [["ECO", "no result line in eco.log (not finished)"]]
    iterations = len(re.findall(r"DRT-0195\] Start \S+ (?:optimization|guides tiles) iteration", text))
    violations = re.findall(r"DRT-0199\]\s+Number of violations = (\d+)", text)
    left = len(re.findall(r"^eco: left for setup:", text, re.M))
    return [["hold buffers placed", placed.group(1)], ["endpoints", placed.group(2)],
            ["left for setup", str(left)], ["routing iterations", str(iterations)],
            ["violations after routing", violations[-1] if violations else "none reported"]]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--run", required=True, type=pathlib.Path)
    parser.add_argument("--stages", required=True, nargs="+")
    parser.add_argument("--power", type=pathlib.Path)
    arguments = parser.parse_args()

    sessions = {}
    for stage in arguments.stages:
        for corner in CORNERS:
            sessions[(stage, corner)] = read_session(arguments.out / f"{stage}_{corner}.tsv")
    stages = arguments.stages
    latest = stages[-1]
    after = [stage for stage in ("eco_input", "final") if stage in stages]

    parts = [f"Top run {arguments.run}: stages {', '.join(TITLES[stage] for stage in stages)}.", ""]

    cells = (arguments.out / "cells.txt").read_text().splitlines()
    parts.append(f"Standard cells by origin at the {TITLES[latest]} stage:")
    parts.append("")
    parts += ["    " + line for line in cells]
    parts.append("")
    parts.append(table(f"Hold buffers at the {TITLES[latest]} stage, by the class of the endpoints they feed:",
                       ["Class", "Buffers"], hold_buffers(sessions[(latest, "FF")])))

    rows = []
    for kind in CLASSES:
        for corner in CORNERS:
            row = [kind, corner]
            for stage in stages:
                slacks = by_class(sessions[(stage, corner)]).get(kind, [])
                if slacks:
                    row.append(f"{min(slacks):.1f} ({sum(1 for slack in slacks if slack < 8.0)})")
                else:
                    row.append("none")
            rows.append(row)
    parts.append(table("Worst hold slack in ps by endpoint class, with the clock's 8 ps of uncertainty and no "
                       "repair margin, and in brackets the endpoints under 8 ps:",
                       ["Class", "Corner"] + [TITLES[stage] for stage in stages], rows))

    for later in after:
        parts.append(table(f"Fall of hold slack in ps from the global routes to the {TITLES[later]} stage, as "
                           "median / 99th percentile / largest over the endpoints within 60 ps on the global "
                           "routes (their number in brackets):",
                           ["Class"] + list(CORNERS), shift_rows(sessions, later)))

    rows = []
    for stage in after:
        for corner in CORNERS:
            session = sessions[(stage, corner)]
            count, mean, low, high = session["registers"]
            port_count, port_mean, port_skew, _ = session["port_skew"]
            tile_slews = [slew for _, _, slew in session["tile_pins"]]
            tile_mean = statistics.mean(arrival for _, arrival, _ in session["tile_pins"])
            sram_mean = statistics.mean(arrival for _, arrival, _ in session["sram_pins"])
            rows.append([TITLES[stage], corner, f"{mean:.1f}", f"{low:.1f} to {high:.1f}",
                         f"{port_skew:.1f} ({int(port_count)})", f"{tile_mean:.1f}",
                         f"{min(tile_slews):.1f} to {max(tile_slews):.1f}", f"{mean - sram_mean:.1f}"])
    parts.append(table("Clock arrivals in ps: the top's register clock pins (mean and range), the largest "
                       "distance of a port register from their mean, the tiles' clock pins (mean arrival and "
                       "slew range) and the SRAMs' lead on the registers' mean:",
                       ["Stage", "Corner", "Registers", "Range", "Port skew", "Tile pins", "Tile slew",
                        "SRAM lead"], rows))

    rows = []
    for stage in after:
        session = sessions[(stage, "FF")]
        rows.append([TITLES[stage], *session["clock_buffers"]])
    parts.append(table("Clock buffers of the top and the most buffers and gates from the clock port to a "
                       "clock pin:", ["Stage", "Buffers", "Levels"], rows))

    rows = []
    for stage in after:
        sram_hold = [f"{min(by_class(sessions[(stage, corner)])['sram_inputs']):.1f}" for corner in CORNERS]
        rows.append([TITLES[stage], f"{sessions[(stage, 'SS')]['sram_read_setup'][1]:.1f}",
                     f"{sessions[(stage, 'FF')]['sram_read_hold'][1]:.1f}",
                     f"{sessions[(stage, 'SS')]['sram_input_setup'][1]:.1f}", *sram_hold])
    parts.append(table("SRAM read data and inputs in ps: worst setup slack at SS and hold slack at FF from the "
                       "SRAM outputs, and worst setup slack at SS and hold slack at each corner at the SRAM "
                       "inputs:", ["Stage", "Read setup SS", "Read hold FF", "Input setup SS"] +
                       [f"Input hold {corner}" for corner in CORNERS], rows))

    if arguments.power:
        parts.append(table(f"Power at TT in mW from {arguments.power}, full load and idle:",
                           ["Part and row", "Full load", "Idle"], power_rows(arguments.power)))

    parts.append(table("Hold ECO on the routed top:", ["Item", "Value"], eco_rows(arguments.run / "eco.log")))
    print("\n".join(parts))


if __name__ == "__main__":
    try:
        main()
    except TableError as error:
        print(f"TABLE FAIL: {error}", file=sys.stderr)
        sys.exit(1)
