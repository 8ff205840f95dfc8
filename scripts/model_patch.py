#!/usr/bin/env python3
# =============================================================================
# model_patch.py
# Measured tables and limits into a timing view
# =============================================================================
"""Usage: model_patch.py RAW.lib TABLE.tsv OUT.lib

RAW.lib comes from write_timing_model and TABLE.tsv from flow/common/model.tcl.
Every timing group of RAW.lib is written again from the measured points:
setup and hold checks over the clock and data slews, clock tree paths over
the clock slew, and a latest and an earliest clock-to-output arc over the
clock slew and the output load. The script fails when a group of the view
is left without a value at any index point, when a measured value matches
no group, or when the view holds a timing type it does not know. A check
for which STA finds no register check ('skip' rows) is removed.
"""

import re
import sys

CHECKS = ("setup_rising", "hold_rising")
TREES = ("min_clock_tree_path", "max_clock_tree_path")


class ViewError(Exception):
    pass


def close_of(text, start):
    """Index of the brace that closes the group opened at text[start]."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise ViewError("unbalanced group")


def groups(text, name):
    """(start, end, argument) of every group 'name(argument) {...}' in text."""
    found = []
    for match in re.finditer(r'\b%s\s*\(\s*"?([^")]*)"?\s*\)\s*\{' % name, text):
        end = close_of(text, match.end() - 1)
        found.append((match.start(), end + 1, match.group(1)))
    return found


def line_indent(text, position):
    """White space before text[position] on its line."""
    line = text.rfind("\n", 0, position) + 1
    return text[line:position]


def number(value):
    return "%.5f" % value


# -----------------------------------------------------------------------------
# Measured points
# -----------------------------------------------------------------------------
def read_points(path):
    axes, checks, trees, arcs, noarcs, skips, kit = {}, {}, {}, {}, set(), set(), None

    def put(store, key, value, number_of_line):
        if key in store:
            raise ViewError("%s:%d measures %s twice" % (path, number_of_line, " ".join(map(str, key))))
        store[key] = value

    with open(path) as handle:
        for count, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] == "axis" and len(fields) == 3:
                    axes[fields[1]] = [float(value) for value in fields[2].split(",")]
                elif fields[0] == "kit" and len(fields) == 3 and fields[1] == "max_transition":
                    kit = float(fields[2])
                elif fields[0] == "check" and len(fields) == 8:
                    _, pin, related, kind, edge, clock_slew, data_slew, value = fields
                    put(checks, (pin, related, kind, edge, float(clock_slew), float(data_slew)), float(value), count)
                elif fields[0] == "tree" and len(fields) == 6:
                    _, pin, kind, edge, clock_slew, value = fields
                    put(trees, (pin, kind, edge, float(clock_slew)), float(value), count)
                elif fields[0] == "arc" and len(fields) == 8:
                    _, pin, side, edge, clock_slew, load, delay, slew = fields
                    put(arcs, (pin, side, edge, float(clock_slew), float(load)), (float(delay), float(slew)), count)
                elif fields[0] == "noarc" and len(fields) == 6:
                    noarcs.add(fields[1])
                elif fields[0] == "skip" and len(fields) == 6:
                    skips.add(tuple(fields[1:5]))
                else:
                    raise ValueError
            except ValueError:
                raise ViewError("%s:%d unreadable: %s" % (path, count, line.strip()))
    for name in ("clock_slew", "data_slew", "load"):
        values = axes.get(name)
        if not values or len(values) < 2 or values != sorted(set(values)):
            raise ViewError("%s: axis %s missing, shorter than two points or not increasing" % (path, name))
    if kit is None:
        raise ViewError("%s: no kit max_transition" % path)
    return axes, checks, trees, arcs, noarcs, skips, kit


# -----------------------------------------------------------------------------
# Groups
# -----------------------------------------------------------------------------
def index_line(pad, name, values):
    return '%s%s("%s");' % (pad, name, ", ".join(number(value) for value in values))


def table_1d(pad, name, template, index, values):
    return "\n".join([
        "%s%s(%s) {" % (pad, name, template),
        index_line(pad + "  ", "index_1", index),
        '%s  values("%s");' % (pad, ", ".join(number(value) for value in values)),
        "%s}" % pad])


def table_2d(pad, name, template, index_1, index_2, rows):
    lines = ["%s%s(%s) {" % (pad, name, template),
             index_line(pad + "  ", "index_1", index_1),
             index_line(pad + "  ", "index_2", index_2)]
    body = ['"%s"' % ", ".join(number(value) for value in row) for row in rows]
    lines.append("%s  values(%s);" % (pad, (", \\\n%s         " % pad).join(body)))
    lines.append("%s}" % pad)
    return "\n".join(lines)


def attributes(timing):
    """Simple attributes of a timing group, its tables left out."""
    inside = timing[timing.index("{") + 1:timing.rindex("}")]
    for start, end, _ in reversed(groups(inside, r"\w+")):
        inside = inside[:start] + inside[end:]
    return [line.strip() for line in inside.splitlines() if line.strip()]


def timing_group(pad, kept, extra, tables):
    """A timing group that starts where the one it replaces began."""
    lines = ["timing() {"]
    lines += ["%s  %s" % (pad, line) for line in kept + extra]
    lines += tables
    lines.append("%s}" % pad)
    return "\n".join(lines)


def grid(store, key, first, second, what):
    rows = []
    for one in first:
        row = []
        for two in second:
            full = key + (one, two)
            if full not in store:
                raise ViewError("no measured %s at %s, %g and %g" % (what, " ".join(key), one, two))
            row.append(store.pop(full))
        rows.append(row)
    return rows


def main():
    raw_path, table_path, out_path = sys.argv[1:4]
    with open(raw_path) as handle:
        text = handle.read()
    axes, checks, trees, arcs, noarcs, skips, kit = read_points(table_path)
    clock_axis, data_axis, load_axis = axes["clock_slew"], axes["data_slew"], axes["load"]
    related_clocks = sorted({key[1] for key in checks} | {key[0] for key in trees})

    edits = []
    counts = {}
    removed = []
    for pin_start, pin_end, pin in groups(text, "pin"):
        body = text[pin_start:pin_end]
        direction = re.search(r"\bdirection\s*:\s*(\w+)\s*;", body)
        own = re.search(r"\bcapacitance\s*:\s*([0-9.eE+-]+)\s*;", body)
        if not direction or not own:
            raise ViewError("pin %s has no direction or capacitance" % pin)
        direction = direction.group(1)
        capacitance = float(own.group(1))
        checked = False
        arc_seen = False
        for start, end, _ in groups(body, "timing"):
            timing = body[start:end]
            pad = line_indent(body, start)
            kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", timing)
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', timing)
            kind = kind.group(1) if kind else "combinational"
            related = related.group(1) if related else pin
            kept = attributes(timing)
            if kind in CHECKS:
                gone = [(pin, related, kind, edge) in skips for edge in ("rise", "fall")]
                if all(gone):
                    edits.append((pin_start + start, pin_start + end, None))
                    removed.append("%s %s %s" % (pin, related, kind))
                    continue
                if any(gone):
                    raise ViewError("%s %s %s has a register check for one data edge only" % (pin, kind, related))
                tables = [table_2d(pad + "  ", table, "check_" + related, clock_axis, data_axis,
                                   grid(checks, (pin, related, kind, edge), clock_axis, data_axis, kind))
                          for table, edge in (("rise_constraint", "rise"), ("fall_constraint", "fall"))]
                edits.append((pin_start + start, pin_start + end, timing_group(pad, kept, [], tables)))
                checked = True
            elif kind in TREES:
                tables = []
                for table, edge in (("cell_rise", "rise"), ("cell_fall", "fall")):
                    values = []
                    for slew in clock_axis:
                        key = (pin, kind, edge, slew)
                        if key not in trees:
                            raise ViewError("no measured %s %s at %s, clock slew %g" % (kind, edge, pin, slew))
                        values.append(trees.pop(key))
                    tables.append(table_1d(pad + "  ", table, "tree_" + pin, clock_axis, values))
                edits.append((pin_start + start, pin_start + end, timing_group(pad, kept, [], tables)))
            elif kind == "rising_edge":
                if arc_seen:
                    raise ViewError("%s has more than one rising_edge arc" % pin)
                arc_seen = True
                if pin in noarcs:
                    raise ViewError("%s has an arc in the view but no arrival in STA at some point" % pin)
                index_2 = [load + capacitance for load in load_axis]
                versions = []
                for side in ("max", "min"):
                    tables = []
                    for table, edge, part in (("cell_rise", "rise", 0), ("rise_transition", "rise", 1),
                                              ("cell_fall", "fall", 0), ("fall_transition", "fall", 1)):
                        rows = []
                        for slew in clock_axis:
                            row = []
                            for load in load_axis:
                                key = (pin, side, edge, slew, load)
                                if key not in arcs:
                                    raise ViewError("no measured %s %s arrival at %s, %g ps and %g fF" % (
                                        side, edge, pin, slew, load))
                                row.append(arcs[key][part])
                            rows.append(row)
                        tables.append(table_2d(pad + "  ", table, "arc_" + related, clock_axis, index_2, rows))
                    # OpenSTA merges arcs that differ in nothing else and would
                    # keep only the first for min analysis too.
                    extra = ['sdf_cond : "earliest_path";'] if side == "min" else []
                    versions.append(timing_group(pad, [line for line in kept if not line.startswith("sdf_cond")],
                                                 extra, tables))
                for key in [key for key in arcs if key[0] == pin]:
                    del arcs[key]
                edits.append((pin_start + start, pin_start + end, ("\n" + pad).join(versions)))
            else:
                raise ViewError("%s has a %s group, which the view tables do not cover" % (pin, kind))

        # Limits after the pin's capacitance
        if direction == "input":
            if pin in related_clocks:
                limit = ("max_transition", clock_axis[-1])
            elif checked:
                limit = ("max_transition", data_axis[-1])
            else:
                limit = ("max_transition", kit)
        elif direction == "output":
            limit = ("max_capacitance", load_axis[-1] + capacitance)
        else:
            raise ViewError("pin %s is %s" % (pin, direction))
        if re.search(r"\b%s\s*:" % limit[0], body):
            raise ViewError("pin %s already has a %s" % (pin, limit[0]))
        at = pin_start + own.end()
        edits.append((at, at, "\n%s%s : %s;" % (line_indent(body, own.start()), limit[0], number(limit[1]))))
        counts[limit[0]] = counts.get(limit[0], 0) + 1

    left = ["check %s" % " ".join(map(str, key)) for key in checks]
    left += ["tree %s" % " ".join(map(str, key)) for key in trees]
    left += ["arc %s" % " ".join(map(str, key)) for key in arcs]
    if left:
        for item in left[:20]:
            print("model_patch: measured value matches nothing in the view: %s" % item, file=sys.stderr)
        raise ViewError("%d measured values match nothing in the view" % len(left))

    for begin, finish, value in sorted(edits, key=lambda edit: (edit[0], edit[1]), reverse=True):
        if value is None:
            text = text[:begin].rstrip(" ") + text[finish:].lstrip("\n")
        else:
            text = text[:begin] + value + text[finish:]

    # Templates in place of the writer's own
    templates = groups(text, "lu_table_template")
    if not templates:
        raise ViewError("%s has no lu_table_template" % raw_path)
    pad = line_indent(text, templates[0][0])
    ours = []
    for clock in related_clocks:
        ours.append("\n".join([
            "%slu_table_template(check_%s) {" % (pad, clock),
            "%s  variable_1 : related_pin_transition;" % pad,
            "%s  variable_2 : constrained_pin_transition;" % pad,
            index_line(pad + "  ", "index_1", clock_axis),
            index_line(pad + "  ", "index_2", data_axis),
            "%s}" % pad]))
        ours.append("\n".join([
            "%slu_table_template(tree_%s) {" % (pad, clock),
            "%s  variable_1 : input_net_transition;" % pad,
            index_line(pad + "  ", "index_1", clock_axis),
            "%s}" % pad]))
        ours.append("\n".join([
            "%slu_table_template(arc_%s) {" % (pad, clock),
            "%s  variable_1 : input_net_transition;" % pad,
            "%s  variable_2 : total_output_net_capacitance;" % pad,
            index_line(pad + "  ", "index_1", clock_axis),
            index_line(pad + "  ", "index_2", load_axis),
            "%s}" % pad]))
    for start, end, name in reversed(templates):
        text = text[:start].rstrip(" ") + text[end:].lstrip("\n")
    for start, end, name in templates:
        if re.search(r"\(\s*%s\s*\)" % re.escape(name), text):
            raise ViewError("template %s is still in use" % name)
    first = templates[0][0] - len(pad)
    text = text[:first] + "\n".join(ours) + "\n" + text[first:]

    with open(out_path, "w") as handle:
        handle.write(text)

    for item in removed:
        print("model_patch: removed %s, which STA finds no register check for" % item)
    points = len(clock_axis) * len(data_axis)
    print("model_patch: %d check groups over %d points, %d clock tree paths over %d, %d outputs with two arcs over %d" % (
        sum(1 for edit in edits if edit[2] and "rise_constraint" in edit[2]), points,
        sum(1 for edit in edits if edit[2] and "clock_tree_path" in edit[2]), len(clock_axis),
        sum(1 for edit in edits if edit[2] and "earliest_path" in edit[2]), len(clock_axis) * len(load_axis)))
    print("model_patch: %s" % ", ".join("%d %s" % (count, name) for name, count in sorted(counts.items())))


if __name__ == "__main__":
    try:
        main()
    except (ViewError, OSError) as error:
        sys.exit("model_patch: %s" % error)
