#!/usr/bin/env python3
# =============================================================================
# change_view.py
# Copy of a timing view with one defect made
# =============================================================================
"""Usage: tests/model/change_view.py IN.lib OUT.lib CASE.txt

The case file holds one change, its first word naming it:
  shift PIN TYPE TABLE PS             every value of one table moved
  point PIN TYPE TABLE CLOCK DATA PS  one value moved, found by its indices
  drop PIN TYPE                       one timing group left out
  drop_attribute PIN NAME             one pin attribute left out
  move_attribute PIN NAME AMOUNT      one numeric pin attribute moved
  garbage PIN                         an unreadable line in a pin
  flatten_load                        every load column set to the first
  scalar CLOCK DATA                   checks and tree paths taken at one
                                      clock and data slew, arcs at one clock
                                      slew over load, no limits (release 1.3)
TYPE may be TYPE/COND for the timing group with that sdf_cond.
"""

import re
import sys


class Group:
    def __init__(self, kind, argument, first, parent):
        self.kind = kind
        self.argument = argument
        self.first = first
        self.last = None
        self.parent = parent
        self.children = []
        self.attributes = {}
        self.complex = {}


def logical_lines(lines):
    """Statements one a line after continuations, with their line span"""
    result = []
    pending = ""
    first = 0
    for number, line in enumerate(lines):
        if not pending:
            first = number
        stripped = re.sub(r"/\*.*?\*/", "", line)
        if stripped.rstrip().endswith("\\"):
            pending += stripped.rstrip()[:-1] + " "
            continue
        pending += stripped
        result.append((first, number, pending.strip()))
        pending = ""
    return result


def parse(lines):
    root = Group("root", "", 0, None)
    current = root
    for first, last, text in logical_lines(lines):
        if not text:
            continue
        head = re.match(r"^(\w+)\s*\(\s*(.*?)\s*\)\s*\{$", text)
        if head:
            group = Group(head.group(1), head.group(2).strip('"'), first, current)
            current.children.append(group)
            current = group
            continue
        if text == "}":
            current.last = last
            current = current.parent
            continue
        simple = re.match(r"^(\w+)\s*:\s*(.*?)\s*;?$", text)
        if simple:
            current.attributes[simple.group(1)] = (simple.group(2).strip('"'), first, last)
            continue
        complex_ = re.match(r"^(\w+)\s*\((.*)\)\s*;?$", text)
        if complex_:
            current.complex[complex_.group(1)] = (complex_.group(2), first, last)
            continue
        sys.exit(f"change_view: line {first + 1}: cannot read '{text}'")
    return root


def walk(group, kind):
    for child in group.children:
        if child.kind == kind:
            yield child
        yield from walk(child, kind)


def numbers(text):
    return [float(item) for item in text.replace('"', "").split(",") if item.strip()]


def rows_of(text):
    quoted = re.findall(r'"([^"]*)"', text)
    return [numbers(row) for row in (quoted or [text])]


class Table:
    def __init__(self, group, templates):
        self.group = group
        self.name = group.kind
        template = group.argument
        self.variables = []
        self.indices = []
        if template != "scalar":
            layout = templates[template]
            for number in (1, 2, 3):
                variable = layout.attributes.get(f"variable_{number}")
                if not variable:
                    break
                self.variables.append(variable[0])
                own = group.complex.get(f"index_{number}") or layout.complex.get(f"index_{number}")
                self.indices.append(numbers(own[0]))
        self.values = rows_of(group.complex["values"][0])

    def axis(self, variable):
        return self.variables.index(variable) if variable in self.variables else None


def fraction(axis, value):
    if len(axis) == 1:
        return 0, 0.0
    index = 0
    while index < len(axis) - 2 and value > axis[index + 1]:
        index += 1
    return index, (value - axis[index]) / (axis[index + 1] - axis[index])


def lookup(table, point):
    """Linear lookup with extrapolation, point by variable name"""
    if not table.variables:
        return table.values[0][0]
    if len(table.variables) == 1:
        index, part = fraction(table.indices[0], point[table.variables[0]])
        row = table.values[0]
        return row[index] + part * (row[min(index + 1, len(row) - 1)] - row[index])
    row, row_part = fraction(table.indices[0], point[table.variables[0]])
    column, column_part = fraction(table.indices[1], point[table.variables[1]])
    values = table.values
    next_row = min(row + 1, len(values) - 1)
    next_column = min(column + 1, len(values[0]) - 1)
    low = values[row][column] + column_part * (values[row][next_column] - values[row][column])
    high = values[next_row][column] + column_part * (values[next_row][next_column] - values[next_row][column])
    return low + row_part * (high - low)


def indent_of(line):
    return line[: len(line) - len(line.lstrip())]


def values_lines(indent, rows):
    texts = ['"' + ", ".join(f"{value:.5f}" for value in row) + '"' for row in rows]
    if len(texts) == 1:
        return [f"{indent}values({texts[0]});"]
    result = [f"{indent}values({texts[0]}, \\"]
    for text in texts[1:-1]:
        result.append(f"{indent}       {text}, \\")
    result.append(f"{indent}       {texts[-1]});")
    return result


class View:
    def __init__(self, path):
        with open(path) as handle:
            self.lines = handle.read().split("\n")
        self.root = parse(self.lines)
        self.templates = {group.argument: group for group in walk(self.root, "lu_table_template")}
        self.edits = []

    def pin(self, name):
        found = [group for group in walk(self.root, "pin") if group.argument == name]
        if len(found) != 1:
            sys.exit(f"change_view: {len(found)} pins named {name}")
        return found[0]

    def timing(self, pin_name, kind):
        timing_type, _, condition = kind.partition("/")
        found = []
        for group in self.pin(pin_name).children:
            if group.kind != "timing":
                continue
            if group.attributes.get("timing_type", ("",))[0] != timing_type:
                continue
            if group.attributes.get("sdf_cond", ("",))[0] != condition:
                continue
            found.append(group)
        if len(found) != 1:
            sys.exit(f"change_view: {len(found)} {kind} groups on pin {pin_name}")
        return found[0]

    def table(self, pin_name, kind, name):
        found = [group for group in self.timing(pin_name, kind).children if group.kind == name]
        if len(found) != 1:
            sys.exit(f"change_view: {len(found)} {name} tables in {kind} of {pin_name}")
        return Table(found[0], self.templates)

    def tables(self):
        for timing in walk(self.root, "timing"):
            for group in timing.children:
                if "values" in group.complex:
                    yield timing, Table(group, self.templates)

    def replace(self, first, last, new_lines):
        self.edits.append((first, last, new_lines))

    def set_values(self, table, rows):
        _, first, last = table.group.complex["values"]
        self.replace(first, last, values_lines(indent_of(self.lines[first]), rows))

    def write(self, path):
        lines = list(self.lines)
        for first, last, new_lines in sorted(self.edits, reverse=True):
            lines[first : last + 1] = new_lines
        with open(path, "w") as handle:
            handle.write("\n".join(lines))


def position(axis, value, what):
    for index, point in enumerate(axis):
        if abs(point - value) < 1e-6:
            return index
    sys.exit(f"change_view: {value} is not an index point of the {what} axis {axis}")


def scalar(view, clock, data):
    """The view as release 1.3 wrote it"""
    point = {
        "related_pin_transition": clock,
        "constrained_pin_transition": data,
        "input_net_transition": clock,
    }
    loads = None
    for timing, table in view.tables():
        group = table.group
        indent = indent_of(view.lines[group.first])
        load_axis = table.axis("total_output_net_capacitance")
        if load_axis is None:
            value = lookup(table, point)
            view.replace(group.first, group.last, [
                f"{indent}{table.name}(scalar) {{",
                f'{indent}  values("{value:.5f}");',
                f"{indent}}}",
            ])
            continue
        index = table.indices[load_axis]
        row = [lookup(table, dict(point, total_output_net_capacitance=load)) for load in index]
        loads = loads or index
        view.replace(group.first, group.last, [
            f"{indent}{table.name}(model_check_load) {{",
            f'{indent}  index_1("' + ", ".join(f"{load:.5f}" for load in index) + '");',
            f'{indent}  values("' + ", ".join(f"{value:.5f}" for value in row) + '");',
            f"{indent}}}",
        ])
    for pin in walk(view.root, "pin"):
        for name in ("max_transition", "max_capacitance"):
            if name in pin.attributes:
                _, first, last = pin.attributes[name]
                view.replace(first, last, [])
    if loads:
        library = next(walk(view.root, "library"))
        anchor = next(iter(view.templates.values()), None)
        line = anchor.first if anchor else library.first + 1
        indent = indent_of(view.lines[line])
        view.replace(line, line - 1, [
            f"{indent}lu_table_template(model_check_load) {{",
            f"{indent}  variable_1 : total_output_net_capacitance;",
            f'{indent}  index_1("' + ", ".join(f"{load:.5f}" for load in loads) + '");',
            f"{indent}}}",
        ])


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    source, target, case_file = sys.argv[1:]
    with open(case_file) as handle:
        words = [word for line in handle if not re.match(r"^\s*(#.*)?$", line) for word in line.split()]
    if not words:
        sys.exit(f"change_view: {case_file} holds no change")
    change, arguments = words[0], words[1:]
    expected = {"shift": 4, "point": 6, "drop": 2, "drop_attribute": 2, "move_attribute": 3, "garbage": 1,
                "flatten_load": 0, "scalar": 2}
    if expected.get(change) != len(arguments):
        sys.exit(f"change_view: {case_file}: '{' '.join(words)}' is not a change it knows")
    view = View(source)

    if change == "shift":
        pin, kind, name, amount = arguments
        table = view.table(pin, kind, name)
        view.set_values(table, [[value + float(amount) for value in row] for row in table.values])
    elif change == "point":
        pin, kind, name, clock, data, amount = arguments
        table = view.table(pin, kind, name)
        if table.variables != ["related_pin_transition", "constrained_pin_transition"]:
            sys.exit(f"change_view: {name} of {kind} at {pin} is over {table.variables}")
        row = position(table.indices[0], float(clock), "clock")
        column = position(table.indices[1], float(data), "data")
        rows = [list(values) for values in table.values]
        rows[row][column] += float(amount)
        view.set_values(table, rows)
    elif change == "drop":
        pin, kind = arguments
        group = view.timing(pin, kind)
        view.replace(group.first, group.last, [])
    elif change == "drop_attribute":
        pin, name = arguments
        group = view.pin(pin)
        if name not in group.attributes:
            sys.exit(f"change_view: pin {pin} has no {name}")
        _, first, last = group.attributes[name]
        view.replace(first, last, [])
    elif change == "move_attribute":
        pin, name, amount = arguments
        group = view.pin(pin)
        if name not in group.attributes:
            sys.exit(f"change_view: pin {pin} has no {name}")
        value, first, last = group.attributes[name]
        if first != last:
            sys.exit(f"change_view: {name} of pin {pin} spans lines {first} to {last}")
        line = view.lines[first]
        view.replace(first, last, [f"{indent_of(line)}{name} : {float(value) + float(amount):.5f};"])
    elif change == "garbage":
        group = view.pin(arguments[0])
        line = group.first + 1
        view.replace(line, line - 1, [indent_of(view.lines[line]) + "timing_type hold_rising"])
    elif change == "flatten_load":
        count = 0
        for timing, table in view.tables():
            axis = table.axis("total_output_net_capacitance")
            if axis is None:
                continue
            if axis == len(table.variables) - 1:
                rows = [[row[0]] * len(row) for row in table.values]
            else:
                rows = [list(table.values[0]) for row in table.values]
            view.set_values(table, rows)
            count += 1
        if not count:
            sys.exit("change_view: no table over load in the view")
    elif change == "scalar":
        scalar(view, float(arguments[0]), float(arguments[1]))

    view.write(target)
    print(f"change_view: {' '.join(words)} in {target}")


if __name__ == "__main__":
    main()
