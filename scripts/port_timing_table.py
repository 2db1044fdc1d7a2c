#!/usr/bin/env python3
import argparse
import hashlib
import pathlib
import re
import sys
import textwrap

LEVELS = ("rainy_dtf", "dtf_tile")
TITLES = {"rainy_dtf": "Macro ``rainy_dtf``", "dtf_tile": "Tile ``dtf_tile``"}
CORNERS = ("SS", "FF")
CLOCK = "clk"
# The macro's table holds the stream and the results. The tile's holds every port with a budget.
REPORTED = {
    "rainy_dtf": ["in_valid", "in_first", "in_last", "in_keep", "in_data",
                  "out_valid", "out_last", "out_drop", "out_data"],
    "dtf_tile": None,
}
PORT_ARCS = {"input": ("setup_rising", "hold_rising"), "output": ("rising_edge",)}
CLOCK_ARCS = ("min_clock_tree_path", "max_clock_tree_path", "minimum_period", "min_pulse_width")
CLOCK_TRANSITION = {"related_pin_transition", "input_net_transition"}
LOAD = "total_output_net_capacitance"
SLEW = "constrained_pin_transition"


class Failure(Exception):
    pass


# LIBERTY
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def tokens(text):
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"\\[ \t]*\r?\n", " \n", text)
    line = 1
    position = 0
    found = []
    for match in TOKEN.finditer(text):
        line += text.count("\n", position, match.start())
        position = match.start()
        found.append((match.group(0), line))
    return found


class Group:
    def __init__(self, kind, args, line):
        self.kind, self.args, self.line = kind, args, line
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def name(self):
        return self.args[0] if self.args else ""


def unquote(word):
    return word[1:-1] if word.startswith('"') and word.endswith('"') else word


PARSED = {}


def parse_liberty(path):
    if path not in PARSED:
        PARSED[path] = parse_file(path)
    return PARSED[path]


def parse_file(path):
    stream = tokens(pathlib.Path(path).read_text())
    position = 0

    def fail(message):
        line = stream[min(position, len(stream) - 1)][1] if stream else 0
        raise Failure(f"{path}:{line}: {message}")

    def statements(parent):
        nonlocal position
        while position < len(stream):
            word, line = stream[position]
            if word == "}":
                position += 1
                return
            if word in "{}();:,":
                fail(f"unexpected '{word}'")
            position += 1
            if position >= len(stream):
                fail("file ends inside a statement")
            mark = stream[position][0]
            if mark == ":":
                position += 1
                value = []
                while position < len(stream) and stream[position][0] != ";" and stream[position][1] == line:
                    value.append(unquote(stream[position][0]))
                    position += 1
                if position < len(stream) and stream[position][0] == ";":
                    position += 1
                parent.attributes[word] = " ".join(value)
            elif mark == "(":
                position += 1
                args = []
                while position < len(stream) and stream[position][0] != ")":
                    if stream[position][0] != ",":
                        args.append(unquote(stream[position][0]))
                    position += 1
                position += 1
                if position < len(stream) and stream[position][0] == "{":
                    position += 1
                    group = Group(word, args, line)
                    parent.groups.append(group)
                    statements(group)
                else:
                    if position < len(stream) and stream[position][0] == ";":
                        position += 1
                    parent.complex[word] = args
            else:
                fail(f"'{word}' is followed by '{mark}'")
        if parent.kind != "file":
            fail(f"group {parent.kind}({parent.name()}) from line {parent.line} is not closed")

    top = Group("file", [], 0)
    statements(top)
    libraries = top.children("library")
    if len(libraries) != 1:
        raise Failure(f"{path}: expected one library group, found {len(libraries)}")
    return libraries[0]


def numbers(text, where):
    try:
        return [float(value) for value in text.replace(",", " ").split()]
    except ValueError:
        raise Failure(f"{where}: '{text}' is not a list of numbers") from None


class Table:
    def __init__(self, group, templates, where):
        template = group.name()
        self.variables, indexes = [], []
        if template != "scalar":
            if template not in templates:
                raise Failure(f"{where}: table template '{template}' is not defined")
            self.variables, indexes = templates[template]
        indexes = list(indexes)
        for axis in range(len(self.variables)):
            key = f"index_{axis + 1}"
            if key in group.complex:
                indexes[axis] = numbers(",".join(group.complex[key]), f"{where} {key}")
        if "values" not in group.complex:
            raise Failure(f"{where}: {group.kind} has no values")
        rows = [numbers(row, f"{where} values") for row in group.complex["values"]]
        shape = [len(index) for index in indexes]
        if not self.variables:
            expected = [[1]]
        elif len(shape) == 1:
            expected = [[shape[0]]]
            rows = [sum(rows, [])]
        else:
            expected = [[shape[1]] * shape[0]]
        if [[len(row) for row in rows]] != expected:
            raise Failure(f"{where}: {group.kind} values do not fill its {' x '.join(map(str, shape)) or 'scalar'} table")
        self.indexes = indexes
        self.rows = rows

    @classmethod
    def line(cls, variables, indexes, values):
        table = cls.__new__(cls)
        table.variables, table.indexes, table.rows = variables, indexes, [values]
        return table

    def points(self):
        if not self.variables:
            yield {}, self.rows[0][0]
        elif len(self.variables) == 1:
            for x, value in zip(self.indexes[0], self.rows[0]):
                yield {self.variables[0]: x}, value
        else:
            for x, row in zip(self.indexes[0], self.rows):
                for y, value in zip(self.indexes[1], row):
                    yield {self.variables[0]: x, self.variables[1]: y}, value

    # Linear along a one-dimensional table, and extended past its ends
    def at(self, x):
        if not self.variables:
            return self.rows[0][0]
        xs, ys = self.indexes[0], self.rows[0]
        if len(xs) == 1:
            return ys[0]
        for lower in range(len(xs) - 1):
            if x <= xs[lower + 1] or lower == len(xs) - 2:
                x0, x1, y0, y1 = xs[lower], xs[lower + 1], ys[lower], ys[lower + 1]
                return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


def templates_of(library, path):
    found = {}
    for kind in ("lu_table_template", "power_lut_template"):
        for group in library.children(kind):
            count = sum(1 for key in group.attributes if re.fullmatch(r"variable_\d", key))
            variables = [group.attributes[f"variable_{axis}"] for axis in range(1, count + 1)]
            indexes = [numbers(",".join(group.complex.get(f"index_{axis}", [])), f"{path} {group.name()}")
                       for axis in range(1, count + 1)]
            found[group.name()] = (variables, indexes)
    return found


def cell_pins(library, cell_name, path):
    cells = [cell for cell in library.children("cell") if cell.name() == cell_name]
    if len(cells) != 1:
        raise Failure(f"{path}: expected one cell {cell_name}, found {len(cells)}")
    pins = {}
    for pin in cells[0].children("pin"):
        pins[pin.name()] = pin
    for bus in cells[0].children("bus"):
        bits = bus.children("pin")
        if not bits:
            raise Failure(f"{path}:{bus.line}: bus {bus.name()} lists no bits")
        for pin in bits:
            if "direction" not in pin.attributes and "direction" in bus.attributes:
                pin.attributes["direction"] = bus.attributes["direction"]
            pins[pin.name()] = pin
    return pins


# ARCS OF ONE VIEW
def tables(group, kinds, templates, where):
    found = [Table(table, templates, f"{where}, {table.kind}") for table in group.groups if table.kind in kinds]
    if not found:
        raise Failure(f"{where}: none of {', '.join(kinds)}")
    return found


def read_view(path, level, ports):
    library = parse_liberty(path)
    templates = templates_of(library, path)
    pins = cell_pins(library, level, path)
    if CLOCK not in pins:
        raise Failure(f"{path}: no pin {CLOCK}")

    clocks = {}
    for name, pin in pins.items():
        if pin.attributes.get("clock") != "true":
            continue
        arcs = {}
        for timing in pin.children("timing"):
            kind = timing.attributes.get("timing_type", "")
            where = f"{path}:{timing.line} pin {name} {kind}"
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                arcs[kind] = tables(timing, ("cell_rise",), templates, where)[0]
            elif kind == "minimum_period":
                arcs[kind] = tables(timing, ("rise_constraint",), templates, where)[0]
            elif kind not in CLOCK_ARCS:
                raise Failure(f"{where}: timing group on a clock pin not understood")
        clocks[name] = arcs
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        if kind not in clocks[CLOCK]:
            raise Failure(f"{path}: pin {CLOCK} has no {kind}")

    arcs = {}
    for name in ports:
        if name not in pins:
            raise Failure(f"{path}: no pin {name}")
        pin = pins[name]
        direction = pin.attributes.get("direction")
        if direction not in PORT_ARCS:
            raise Failure(f"{path}:{pin.line}: pin {name} has direction '{direction}'")
        found = {kind: [] for kind in PORT_ARCS[direction]}
        for timing in pin.children("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            related = timing.attributes.get("related_pin", "")
            where = f"{path}:{timing.line} pin {name} {kind}"
            if related != CLOCK or kind not in found:
                raise Failure(f"{where}: timing group related to '{related}' not understood")
            kinds = ("cell_rise", "cell_fall") if direction == "output" else ("rise_constraint", "fall_constraint")
            found[kind] += tables(timing, kinds, templates, where)
        limit = pin.attributes.get("max_transition")
        arcs[name] = (direction, found, float(limit) if limit and direction == "input" else None)
    return clocks, arcs


# CONSTRAINTS
def tcl_lines(path):
    text = pathlib.Path(path).read_text()
    text = re.sub(r"\\\n", " ", text)
    return [line.strip() for line in text.splitlines() if line.strip() and not line.strip().startswith("#")]


def port_patterns(text, where):
    braced = re.fullmatch(r"\[get_ports \{(.*)\}\]", text)
    bare = re.fullmatch(r"\[get_ports (\S+)\]", text)
    if braced:
        return braced.group(1).split()
    if bare:
        return [bare.group(1)]
    raise Failure(f"{where}: cannot read the ports of '{text}'")


def glob(pattern):
    return re.compile("".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in pattern) + "$")


def read_constraints(level, directory, exceptions):
    func = f"{directory}/{level}.func.sdc"
    ports_path = f"{directory}/{level}.ports.sdc"
    for path in (func, ports_path):
        if not pathlib.Path(path).is_file():
            raise Failure(f"{path}: not found")

    variables = {}
    period = None
    uncertainty = {}
    derate = {}
    for line in tcl_lines(func):
        factor = re.fullmatch(r"set_timing_derate -(early|late) -cell_delay ([\d.]+)", line)
        if factor:
            derate[factor.group(1)] = float(factor.group(2))
        clock = re.match(rf"create_clock -name {CLOCK} -period ([\d.]+)", line)
        if clock:
            period = float(clock.group(1))
        margin = re.match(r"set_clock_uncertainty -(setup|hold) ([\d.]+) \[(?:get_clocks " + CLOCK + r"|all_clocks)\]", line)
        if margin:
            uncertainty[margin.group(1)] = float(margin.group(2))
        value = re.match(r"set (\w+) ([\d.]+)$", line)
        if value:
            variables[value.group(1)] = float(value.group(2))
    if period is None or set(uncertainty) != {"setup", "hold"}:
        raise Failure(f"{func}: no period or uncertainty of {CLOCK}")
    if set(derate) != {"early", "late"}:
        raise Failure(f"{func}: no early and late cell derate for the whole design")

    cycles = []
    for path in (func, *exceptions):
        if not pathlib.Path(path).is_file():
            raise Failure(f"{path}: not found")
        for line in tcl_lines(path):
            multicycle = re.fullmatch(r"set_multicycle_path (\d+) -setup -(from|to) (\[get_ports .*\])", line)
            if multicycle:
                count, side, target = multicycle.groups()
                patterns = [glob(pattern) for pattern in port_patterns(target, path)]
                cycles.append(("input" if side == "from" else "output", int(count), patterns, path))

    def number(word, where):
        if word.startswith("$"):
            if word[1:] not in variables:
                raise Failure(f"{where}: {word} is not set")
            return variables[word[1:]]
        return float(word)

    collections = {}
    budgets = []
    load = None
    for line in tcl_lines(ports_path):
        value = re.match(r"set (\w+) ([\d.]+)$", line)
        if value:
            variables[value.group(1)] = float(value.group(2))
        collection = re.match(r"set (\w+) (\[get_ports .*\])$", line)
        if collection:
            collections[collection.group(1)] = port_patterns(collection.group(2), ports_path)
        port_load = re.match(r"set_load ([\d.]+) \[all_outputs\]", line)
        if port_load:
            load = float(port_load.group(1))
        delay = re.match(r"set_(input|output)_delay (.*)-(max|min) (\S+) (.+)$", line)
        if delay:
            kind, options, bound, amount, target = delay.groups()
            named = re.fullmatch(r"\$(\w+)", target)
            if named and named.group(1) in collections:
                patterns = collections[named.group(1)]
            else:
                patterns = port_patterns(target, ports_path)
            reference = re.search(r"\{\*\}\$(\w+)|-clock (\w+)", options)
            clock = (reference.group(1) or reference.group(2)) if reference else None
            budgets.append((kind, bound, number(amount, ports_path), [glob(pattern) for pattern in patterns], clock))
    if load is None:
        raise Failure(f"{ports_path}: no set_load on the outputs")
    return {"period": period, "uncertainty": uncertainty, "budgets": budgets, "load": load, "derate": derate,
            "cycles": cycles, "files": (func, ports_path)}


# The variable that holds the core clock's reference, such as core in {*}$core
def core_clock_variable(level, directory):
    for line in tcl_lines(f"{directory}/{level}.ports.sdc") + tcl_lines(f"{directory}/{level}.func.sdc"):
        match = re.match(rf"set (\w+) \[at_mean_arrival {CLOCK}\]", line)
        if match:
            return match.group(1)
    return None


def budget_of(bit, kind, constraints, core):
    found = {}
    for budget_kind, bound, amount, patterns, clock in constraints["budgets"]:
        if budget_kind == kind and clock in (core, CLOCK) and any(pattern.match(bit) for pattern in patterns):
            found[bound] = amount
    return found


def cycles_of(bit, kind, constraints):
    found = 1
    for cycle_kind, count, patterns, _ in constraints["cycles"]:
        if cycle_kind == kind and any(pattern.match(bit) for pattern in patterns):
            found = count
    return found


# MARGINS
# Entries of a constraint table with the data transition no larger than the pin's max_transition,
# the limit itself read by linear interpolation
def within(table, limit):
    if limit is None or SLEW not in table.variables:
        return list(table.points())
    axis = table.variables.index(SLEW)
    if len(table.variables) == 1:
        lines = [({}, table.rows[0])]
    elif axis == 1:
        lines = [({table.variables[0]: x}, row) for x, row in zip(table.indexes[0], table.rows)]
    else:
        lines = [({table.variables[1]: y}, [row[column] for row in table.rows])
                 for column, y in enumerate(table.indexes[1])]
    found = []
    for point, values in lines:
        slews = table.indexes[axis]
        found += [(dict(point, **{SLEW: x}), value) for x, value in zip(slews, values) if x <= limit]
        if slews[0] < limit < slews[-1] and limit not in slews:
            curve = Table.line([SLEW], [slews], values)
            found.append((dict(point, **{SLEW: limit}), curve.at(limit)))
    return found


# Entries of a delay table with its load axis read at one load
def at_load(table, load):
    if LOAD not in table.variables:
        return list(table.points())
    axis = table.variables.index(LOAD)
    if len(table.variables) == 1:
        lines = [({}, table.rows[0])]
    elif axis == 1:
        lines = [({table.variables[0]: x}, row) for x, row in zip(table.indexes[0], table.rows)]
    else:
        lines = [({table.variables[1]: y}, [row[column] for row in table.rows])
                 for column, y in enumerate(table.indexes[1])]
    found = []
    for point, values in lines:
        curve = Table.line([LOAD], [table.indexes[axis]], values)
        found.append((point, curve.at(load)))
    return found


def evaluate(direction, arcs, mean, budget, constraints, cycles, limit=None):
    period = constraints["period"] * cycles
    setup_uncertainty = constraints["uncertainty"]["setup"]
    hold_uncertainty = constraints["uncertainty"]["hold"]
    result = {}
    if direction == "input":
        setups = [point for table in arcs["setup_rising"] for point in within(table, limit)]
        holds = [point for table in arcs["hold_rising"] for point in within(table, limit)]
        if setups:
            result["setup"] = max(value for _, value in setups)
            result["setup_margin"] = min(
                period - setup_uncertainty - budget["max"] - value - mean for _, value in setups)
        if holds:
            result["hold"] = max(value for _, value in holds)
            result["hold_margin"] = min(
                mean + budget["min"] - value - hold_uncertainty for _, value in holds)
    else:
        delays = [entry for table in arcs["rising_edge"] for entry in at_load(table, constraints["load"])]
        if delays:
            slow, fast = constraints["derate"]["late"], constraints["derate"]["early"]
            result["latest"] = max(value for _, value in delays) * slow
            result["earliest"] = min(value for _, value in delays) * fast
            result["setup_margin"] = min(
                period - setup_uncertainty - budget["max"] + mean - value * slow for _, value in delays)
            result["hold_margin"] = min(
                value * fast - mean - budget["min"] - hold_uncertainty for _, value in delays)
            result["table_latest"] = max(value for table in arcs["rising_edge"] for _, value in table.points()) * slow
    return result


# PORT GROUPS
BIT = re.compile(r"^(\w+)\[(\d+)\]$")


def port_of(bit):
    match = BIT.match(bit)
    return match.group(1) if match else bit


def bit_ranges(bits):
    numbered = sorted(int(BIT.match(bit).group(2)) for bit in bits if BIT.match(bit))
    spans = []
    for number in numbered:
        if spans and number == spans[-1][1] + 1:
            spans[-1][1] = number
        else:
            spans.append([number, number])
    return ", ".join(f"{low}" if low == high else f"{low}:{high}" for low, high in spans)


def span(values, digits=1):
    low, high = min(values), max(values)
    if round(low, digits) == round(high, digits):
        return f"{low:.{digits}f}"
    return f"{low:.{digits}f} to {high:.{digits}f}"


def table(header, body):
    widths = [max(len(cell) for cell in column) for column in zip(header, *body)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return [rule, line(header), rule, *(line(cells) for cells in body), rule]


def digest(path):
    return hashlib.sha256(pathlib.Path(path).read_bytes()).hexdigest()[:12]


# ONE LEVEL
# Mean clock arrival at the level's own registers, by corner, from the final clock report
REPORT_ROW = re.compile(r"^(\S+)\s+(SS|FF|TT)\s+registers\s+\d+\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+[-\d.]+\s*$")


def read_means(path):
    if not pathlib.Path(path).is_file():
        raise Failure(f"{path}: clock report not found")
    means = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = REPORT_ROW.match(line)
        if match and match.group(1) == CLOCK:
            means[match.group(2)] = float(match.group(4))
    missing = [corner for corner in CORNERS if corner not in means]
    if missing:
        raise Failure(f"{path}: no mean arrival of {CLOCK} at {', '.join(missing)}")
    return means


def level_section(level, build, constraint_dir, exceptions):
    constraints = read_constraints(level, constraint_dir, exceptions)
    core = core_clock_variable(level, constraint_dir)
    views = {corner: f"{build}/{level}/handoff/{level}_{corner.lower()}.lib" for corner in CORNERS}
    for path in views.values():
        if not pathlib.Path(path).is_file():
            raise Failure(f"{path}: view not found")
    report = f"{build}/{level}/reports/final_clock.txt"
    means = read_means(report)

    # Ports in the order of their budgets
    directions = read_view_ports(views["SS"], level)
    budgeted = []
    for bit, direction in directions.items():
        if budget_of(bit, "input" if direction == "input" else "output", constraints, core):
            budgeted.append(bit)
    wanted = REPORTED[level]
    if wanted is not None:
        unknown = [port for port in wanted if not any(port_of(bit) == port for bit in directions)]
        if unknown:
            raise Failure(f"{views['SS']}: no ports {', '.join(unknown)}")
        bits = [bit for port in wanted for bit in directions if port_of(bit) == port]
    else:
        bits = [bit for bit in directions if bit in budgeted and bit != CLOCK]
    order = []
    for *_, patterns, _ in constraints["budgets"]:
        for bit in bits:
            port = port_of(bit)
            if port not in order and any(pattern.match(bit) for pattern in patterns):
                order.append(port)
    missing = sorted({port_of(bit) for bit in bits} - set(order))
    if missing:
        raise Failure(f"{constraints['files'][1]}: no budget for {', '.join(missing)}")

    results = {}
    clocks = {}
    limits = set()
    largest_load = 0.0
    for corner, path in views.items():
        clock_arcs, arcs = read_view(path, level, bits)
        clocks[corner] = clock_arcs
        for bit in bits:
            direction, found, limit = arcs[bit]
            if direction == "input":
                limits.add(limit)
            if direction == "output" and found["rising_edge"]:
                largest_load = max(largest_load, largest_index(found["rising_edge"], {LOAD}))
            budget = budget_of(bit, direction, constraints, core)
            if set(budget) != {"max", "min"}:
                raise Failure(f"{constraints['files'][1]}: {bit} lacks a -max or -min {direction} delay")
            cycles = cycles_of(bit, direction, constraints)
            figures = evaluate(direction, found, means[corner], budget, constraints, cycles, limit)
            results[(corner, bit)] = (direction, dict(budget, cycles=cycles), figures)
    if len(limits) != 1 or None in limits:
        raise Failure(f"{level}: the hand-off views give the inputs no single max_transition")
    return {"level": level, "constraints": constraints, "views": views, "clocks": clocks, "means": means,
            "report": report, "order": order, "bits": bits, "results": results, "largest_load": largest_load,
            "limit": limits.pop(), "derivation": read_derivations(level, build)}


# INPUT TRANSITION
DERIVED_LIMIT = re.compile(r"^limit corner (\S+) check (\S+) slew_ps ([-\d.]+) bound (\S+) binding (\S+) "
                           r"slack_ps ([-\d.]+)")
DERIVED_VALUE = re.compile(r"^(driver|block) (?:(\S+) )?(\S+) slew_ps ([-\d.]+)$")


def read_derivations(level, build):
    found = {}
    for corner in CORNERS:
        path = pathlib.Path(f"{build}/{level}/input_transition_{corner.lower()}.txt")
        if not path.is_file():
            raise Failure(f"{path}: not found, run make input-limits")
        entry = {"path": str(path), "drivers": {}, "blocks": {}}
        for line in path.read_text().splitlines():
            limit = DERIVED_LIMIT.match(line)
            value = DERIVED_VALUE.match(line)
            if limit:
                keys = ("corner", "check", "slew", "bound", "binding", "slack")
                entry.update(dict(zip(keys, limit.groups())))
            elif value and value.group(1) == "driver":
                entry["drivers"][value.group(3)] = float(value.group(4))
            elif value:
                entry["blocks"][value.group(3)] = float(value.group(4))
        if "slew" not in entry:
            raise Failure(f"{path}: no limit line")
        found[corner] = entry
    return found


def read_view_ports(path, level):
    library = parse_liberty(path)
    return {name: pin.attributes.get("direction") for name, pin in cell_pins(library, level, path).items()}


# DOCUMENT
def paragraph(text):
    return textwrap.wrap(text, 78) + [""]


def largest_index(tables, variables):
    return max(value for table in tables for axis, index in zip(table.variables, table.indexes)
               if axis in variables for value in index)


def render_level(section):
    level = section["level"]
    constraints = section["constraints"]
    title = TITLES[level]
    lines = [title, "-" * len(title), ""]
    views = " and ".join(f"``{path}`` (SHA-256 {digest(path)}...)" for path in section["views"].values())
    lines += paragraph(f"From {views}, with the budgets of ``{constraints['files'][1]}``.")
    lines += paragraph(
        f"``{constraints['files'][0]}`` gives a period of {constraints['period']:g} ps, uncertainties of "
        f"{constraints['uncertainty']['setup']:g} ps (setup) and {constraints['uncertainty']['hold']:g} ps "
        f"(hold), and cell derates of {constraints['derate']['early']:g} (early) and "
        f"{constraints['derate']['late']:g} (late).")

    clock_rows = []
    for corner in CORNERS:
        for name, arcs in section["clocks"][corner].items():
            cells = [f"``{name}``", corner]
            for kind in ("min_clock_tree_path", "max_clock_tree_path", "minimum_period"):
                if kind in arcs:
                    cells.append(span([value for _, value in arcs[kind].points()]))
                else:
                    cells.append("--")
            cells.append(f"{section['means'][corner]:.1f}" if name == CLOCK else "--")
            clock_rows.append(cells)
    lines += paragraph("Insertion delay of the rising clock edge, from an ideal edge to the largest transition "
                       "of the view at the clock pin, the least period of the view, and the mean arrival M "
                       f"at the registers from ``{section['report']}``:")
    lines += table(["clock", "corner", "min_clock_tree_path (ps)", "max_clock_tree_path (ps)",
                    "minimum_period (ps)", "M (ps)"], clock_rows)
    lines.append("")

    inputs, outputs, silent = [], [], []
    for port in section["order"]:
        bits = [bit for bit in section["bits"] if port_of(bit) == port]
        for corner in CORNERS:
            entries = [section["results"][(corner, bit)] for bit in bits]
            direction, budget = entries[0][0], entries[0][1]
            timed = [(bit, figures) for bit, (_, _, figures) in zip(bits, entries) if figures]
            quiet = [bit for bit, (_, _, figures) in zip(bits, entries) if not figures]
            if quiet and corner == CORNERS[0]:
                silent.append(f"``{port}[{bit_ranges(quiet)}]``" if BIT.match(quiet[0]) else f"``{port}``")
            if not timed:
                continue
            budgets = {(entry[1]["max"], entry[1]["min"], entry[1]["cycles"]) for entry in entries}
            if len(budgets) != 1:
                raise Failure(f"{port}: bits with different budgets or cycles")
            label = f"``{port}``" if len(bits) == 1 else f"``{port}[{bit_ranges([bit for bit, _ in timed])}]``"
            if budget["cycles"] > 1:
                label += f" ({budget['cycles']} cycles)"
            cells = [label, corner, f"{budget['max']:.0f} / {budget['min']:.0f}"]
            figures = [figures for _, figures in timed]
            keys = ("setup", "hold") if direction == "input" else ("latest", "earliest")
            cells += [span([f[key] for f in figures if key in f]) if any(key in f for f in figures) else "--"
                      for key in keys]
            cells += [f"{min(f[key] for f in figures if key in f):.1f}" if any(key in f for f in figures) else "--"
                      for key in ("setup_margin", "hold_margin")]
            (inputs if direction == "input" else outputs).append(cells)

    lines += input_transition_lines(section)
    if inputs:
        lines += paragraph(f"Inputs, setup and hold to the rising edge of ``clk``, at input transitions up to "
                           f"{section['limit']:g} ps:")
        lines += table(["ports", "corner", "budget max / min (ps)", "setup (ps)", "hold (ps)",
                        "setup margin (ps)", "hold margin (ps)"], inputs)
        lines.append("")
    if outputs:
        lines += paragraph(f"Outputs, clock to output from the rising edge of ``clk`` at "
                           f"{constraints['load']:g} fF:")
        lines += table(["ports", "corner", "budget max / min (ps)", "latest (ps)", "earliest (ps)",
                        "setup margin (ps)", "hold margin (ps)"], outputs)
        lines.append("")
        worst = {}
        for (corner, _), (direction, _, figures) in section["results"].items():
            if direction == "output" and "table_latest" in figures:
                worst[corner] = max(worst.get(corner, 0), figures["table_latest"])
        lines += paragraph(f"At the largest load of the views ({section['largest_load']:g} fF) the latest "
                           f"output is " + " and ".join(f"{worst[corner]:.1f} ps at {corner}" for corner in CORNERS
                                                        if corner in worst) + ".")
    if silent:
        lines += paragraph(f"The views hold no arc to ``clk`` for {', '.join(silent)}.")
    return lines


def driver_cell(constraints):
    for line in tcl_lines(constraints["files"][1]):
        match = re.search(r"set_driving_cell -lib_cell (\S+)", line)
        if match:
            return match.group(1)
    raise Failure(f"{constraints['files'][1]}: no driving cell")


def input_transition_lines(section):
    derivation = section["derivation"]
    lines = paragraph(
        f"The hand-off views give every data input a max_transition of {section['limit']:g} ps, the largest "
        f"transition at which every input budget holds on the routed level at SS (setup) and FF (hold), "
        f"rounded down to the picosecond (``make input-limits``, from "
        + " and ".join(f"``{entry['path']}``" for entry in derivation.values())
        + "). The clock inputs keep the view's own max_transition. The driver column gives the transition of "
        f"``{driver_cell(section['constraints'])}`` at the inputs of the level, as the constraints drive them.")
    rows = []
    for corner, entry in derivation.items():
        slew = f"{float(entry['slew']):.1f}"
        if entry["bound"] == "index":
            slew = f"above {slew}"
        drivers = entry["drivers"]
        worst = max(drivers, key=drivers.get)
        rows.append([corner, entry["check"], slew, f"``{entry['binding']}``", f"{float(entry['slack']):.2f}",
                     f"{min(drivers.values()):.1f} to {drivers[worst]:.1f} (``{worst}``)"])
    lines += table(["corner", "check", "limit (ps)", "input with least slack", "its slack (ps)",
                    "driver transition (ps)"], rows)
    lines.append("")
    blocks = {corner: entry["blocks"] for corner, entry in derivation.items() if entry["blocks"]}
    if blocks:
        lines += paragraph("The largest transition that the level drives into the blocks' data inputs is "
                           + " and ".join(f"{max(pins.values()):.1f} ps at {corner} "
                                          f"(``{max(pins, key=pins.get)}``)" for corner, pins in blocks.items())
                           + ".")
    return lines


def bullet(text):
    return textwrap.wrap(text, 78, initial_indent="- ", subsequent_indent="  ")


def document(sections, command):
    lines = [
        f".. Generated by ``{command}`` (scripts/port_timing_table.py). Do not edit by hand.",
        "",
        "Rainy-DTF port timing",
        "=====================",
        "",
    ]
    lines += paragraph(
        "The hand-off views of each level time its ports against the rising edge of ``clk`` at the clock pin. "
        "The budgets of the constraints are counted from the mean clock arrival at the level's own registers "
        "instead, so the insertion delay of the view is added back before the two are compared.")
    lines += bullet("Setup, hold and clock to output are the worst entry of each table over its transition "
                    "indexes, rise and fall, and then the least and the greatest over the bits of the port. "
                    "The data transition of an input is taken up to the max_transition of its pin, the limit "
                    "itself read by linear interpolation.")
    lines += bullet("Outputs are read at the load of the constraints (``set_load``), by linear interpolation "
                    "on the load index of the view.")
    lines += bullet("The cell derates of the constraints are applied to clock to output, as a timer applies "
                    "them to the delay arcs of any cell. Setup and hold are checks and are taken as they stand.")
    lines.append("")
    lines += paragraph("The margins are found as below, with T the clock period times the cycles of a "
                       "multicycle path and M the mean clock arrival at the level's own registers at the "
                       "corner, from the final stage's clock report, which is where the budgets count from. "
                       "The least margin over every table entry and every bit is given. The view's "
                       "min_clock_tree_path and max_clock_tree_path span the earliest and the latest "
                       "register, which at the top lie apart on purpose (floorplan notes, Clock trees).")
    lines += table(["check", "margin"], [
        ["input setup", "T - setup uncertainty - max budget - setup - M"],
        ["input hold", "M + min budget - hold - hold uncertainty"],
        ["output setup", "T - setup uncertainty - max budget + M - latest"],
        ["output hold", "earliest - M - min budget - hold uncertainty"],
    ])
    lines.append("")
    exceptions = sorted({path for section in sections for *_, path in section["constraints"]["cycles"]})
    lines += paragraph("The multicycle paths of the ports are read from "
                       + " and ".join(f"``{path}``" for path in exceptions)
                       + ". Figures that pass through the SRAM rest on its typical-only model and are estimates.")
    for section in sections:
        lines += render_level(section)
    while lines[-1] == "":
        lines.pop()
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--exceptions", nargs="*", default=["flow/constraints.tcl"],
                        help="further files whose multicycle paths on ports apply to the views")
    parser.add_argument("--out", required=True)
    parser.add_argument("--command", default="make port-table")
    args = parser.parse_args()

    try:
        sections = [level_section(level, args.build, args.constraints, args.exceptions) for level in LEVELS]
    except Failure as failure:
        print(f"port_timing_table.py: FAIL {failure}", file=sys.stderr)
        sys.exit(1)
    pathlib.Path(args.out).write_text(document(sections, args.command))
    print(f"port_timing_table.py: wrote {args.out}")


if __name__ == "__main__":
    main()
