#!/usr/bin/env python3
# Margined Liberty views

import argparse
import math
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--raw", required=True, help="view written by write_timing_model")
parser.add_argument("--flat", required=True, help="port slack of the flat block under every condition")
parser.add_argument("--view", required=True, help="port slack of the raw view under the same conditions")
parser.add_argument("--first-view", help="port slack of this script's first views under the driving cells")
parser.add_argument("--drivers", required=True, help="driver and internal load of each output")
parser.add_argument("--leakage", required=True)
parser.add_argument("--lef", required=True, help="the block's abstract, for its footprint")
parser.add_argument("--cell-libs", required=True, nargs="+", help="the corner's cell libraries")
parser.add_argument("--guard", type=float, default=0.002, help="pessimism added to every arc, ns")
parser.add_argument("--library", required=True, help="library name stem of the written views")
parser.add_argument("--max-out", required=True)
parser.add_argument("--min-out", required=True)
arguments = parser.parse_args()
UNTIMED = 1e20

# Take the drive grid from its own file, which the timing runs read as well
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from view_grid import DRIVING_CELLS, HALFWAY, SLEWS, condition  # noqa: E402


def fail(message):
    sys.exit(f"margin: FAIL {message}")


# Parse the raw view into groups of lines
class Group:
    def __init__(self, header):
        self.header = header
        self.items = []

    def groups(self, kind):
        return [item for item in self.items if isinstance(item, Group) and item.header.startswith(kind)]

    def attribute(self, name):
        for item in self.items:
            if isinstance(item, str) and re.match(rf"{name}\s*:", item):
                return item.split(":", 1)[1].strip().rstrip(";").strip().strip('"')
        return None


root = Group("")
stack = [root]
for line in open(arguments.raw):
    text = line.strip()
    if not text:
        continue
    if text.endswith("{"):
        group = Group(text[:-1].strip())
        stack[-1].items.append(group)
        stack.append(group)
    elif text == "}":
        stack.pop()
    else:
        stack[-1].items.append(text)
if len(stack) != 1 or len(root.groups("library")) != 1:
    fail(f"unbalanced groups in {arguments.raw}")
library = root.groups("library")[0]
cells = library.groups("cell")
if len(cells) != 1:
    fail(f"{len(cells)} cells in {arguments.raw}")
cell = cells[0]


def write(group, handle, depth):
    handle.write("  " * depth + group.header + " {\n")
    for item in group.items:
        if isinstance(item, Group):
            write(item, handle, depth + 1)
        else:
            handle.write("  " * (depth + 1) + item + "\n")
    handle.write("  " * depth + "}\n")


# Read the slack grids
def slack(path):
    figures = {}
    derates = None
    for line in open(path):
        fields = line.split()
        if line.startswith("# derate"):
            derates = (float(fields[2]), float(fields[3]))
            continue
        if len(fields) != 6:
            fail(f"unparsed line in {path}: {line.strip()}")
        figures[(fields[0], fields[1])] = [float(value) for value in fields[2:]]
    if derates is None:
        fail(f"no derate line in {path}")
    return figures, derates


flat, derates = slack(arguments.flat)
view, view_derates = slack(arguments.view)
if derates != view_derates:
    fail("flat and view timed with different derates")
derate_early, derate_late = derates
for data in HALFWAY:
    for clock in HALFWAY:
        if not any(key[0] == condition(data, clock) for key in flat):
            fail(f"condition {condition(data, clock)} missing from {arguments.flat}")
first_view = slack(arguments.first_view)[0] if arguments.first_view else {}

# Slack columns: setup rise, setup fall, hold rise, hold fall
COLUMN = {("setup", "rise"): 0, ("setup", "fall"): 1, ("hold", "rise"): 2, ("hold", "fall"): 3}
notes = []


def excess(port, check, edge, key, views=None):
    """View slack less flat slack, or None where either side is untimed."""
    column = COLUMN[(check, edge)]
    views = view if views is None else views
    if (key, port) not in flat or (key, port) not in views:
        return None
    flat_value = flat[(key, port)][column]
    view_value = views[(key, port)][column]
    if abs(flat_value) >= UNTIMED or abs(view_value) >= UNTIMED:
        return None
    return view_value - flat_value


def needed(port, check, edge, data, clock):
    shift = excess(port, check, edge, condition(data, clock))
    if shift is None:
        notes.append(f"{port} {check} {edge} untimed at {condition(data, clock)}")
        return 0.0
    return shift + arguments.guard


def allowance(port, check, edge):
    """Optimism left in the first views under any driving cell."""
    shifts = [excess(port, check, edge, cell, first_view) for cell in DRIVING_CELLS]
    shifts = [shift for shift in shifts if shift is not None]
    return max([0.0] + [shift + arguments.guard for shift in shifts])


def raise_for_halfway(values, required):
    """Raise a grid so that it interpolates to at least the required figure halfway too."""
    rows, columns = len(values), len(values[0])
    lift = [[0.0] * columns for _ in range(rows)]
    for row in range(max(rows - 1, 1)):
        for column in range(max(columns - 1, 1)):
            corners = [(row + down, column + right) for down in (0, 1) for right in (0, 1)
                       if row + down < rows and column + right < columns]
            deficit = 0.0
            for down in (0, 0.5, 1):
                for right in (0, 0.5, 1):
                    if (rows == 1 and down) or (columns == 1 and right):
                        continue
                    low = values[row][column] * (1 - right) + values[row][min(column + 1, columns - 1)] * right
                    high = (values[min(row + 1, rows - 1)][column] * (1 - right)
                            + values[min(row + 1, rows - 1)][min(column + 1, columns - 1)] * right)
                    deficit = max(deficit, required(row + down, column + right) - (low * (1 - down) + high * down))
            for corner in corners:
                lift[corner[0]][corner[1]] = max(lift[corner[0]][corner[1]], deficit)
    return [[value + lift[row][column] for column, value in enumerate(line)] for row, line in enumerate(values)]


def at(position):
    """Transition at a grid position, halfway points included."""
    whole = int(position)
    return SLEWS[whole] if position == whole else (SLEWS[whole] + SLEWS[whole + 1]) / 2


def table(index_1, index_2, rows):
    values = ", ".join('"' + ",".join(f"{value:.5f}" for value in row) + '"' for row in rows)
    return [f'index_1("{", ".join(f"{value:g}" for value in index_1)}");',
            f'index_2("{", ".join(f"{value:g}" for value in index_2)}");',
            f"values({values});"]


def scalar(group):
    match = re.match(r'values\("([-\d.eE+]+)"\);', group.items[-1])
    if not match:
        fail(f"no scalar in {group.header}")
    return float(match.group(1))


def vector(group):
    index = next(item for item in group.items if item.startswith("index_1"))
    values = next(item for item in group.items if item.startswith("values"))
    return ([float(value) for value in re.search(r'"(.*)"', index).group(1).split(",")],
            [float(value) for value in re.search(r'"(.*)"', values).group(1).split(",")])


# Read the corner's cell limits
cell_text = "".join(open(path).read() for path in arguments.cell_libs)
default_transition = float(re.search(r"default_max_transition\s*:\s*([\d.]+)", cell_text).group(1))
default_capacitance = float(re.search(r"default_max_capacitance\s*:\s*([\d.]+)", cell_text).group(1))


def pin_capacitance_limit(cell_name, pin_name):
    body = re.search(rf"\bcell\s*\(\s*\"?{cell_name}\"?\s*\)\s*\{{(.*?)\n  \}}", cell_text, re.S)
    if not body:
        fail(f"no cell {cell_name} in the corner's libraries")
    pin = re.search(rf"\bpin\s*\(\s*\"?{pin_name}\"?\s*\)\s*\{{(.*?)\n    \}}", body.group(1), re.S)
    if not pin:
        fail(f"no pin {pin_name} of {cell_name}")
    limit = re.search(r"max_capacitance\s*:\s*([\d.]+)", pin.group(1))
    return float(limit.group(1)) if limit else default_capacitance


drivers = {}
for line in open(arguments.drivers):
    port, cell_name, pin_name, internal = line.split()
    drivers[port] = (cell_name, pin_name, float(internal))

# Templates over the clock and data transition at the pins
max_transition = math.floor(default_transition * 10) / 10
if SLEWS[-1] != max_transition:
    fail(f"the grid must end at the inputs' max_transition of {max_transition} ns")
templates = [
    "lu_table_template(constraint_grid) {",
    "variable_1 : related_pin_transition;",
    "variable_2 : constrained_pin_transition;",
    f'index_1("{", ".join(f"{value:g}" for value in SLEWS)}");',
    f'index_2("{", ".join(f"{value:g}" for value in SLEWS)}");',
    "}",
]
position = next(number for number, item in enumerate(library.items) if isinstance(item, Group))
template_group = Group("lu_table_template(constraint_grid)")
template_group.items = templates[1:-1]
library.items.insert(position, template_group)

# Cell area and leakage
leakage = float(open(arguments.leakage).read().split()[1])
size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", open(arguments.lef).read(), re.M)
if not size:
    fail(f"no SIZE in {arguments.lef}")
footprint = float(size.group(1)) * float(size.group(2))
for number, item in enumerate(cell.items):
    if isinstance(item, str) and item.startswith("area"):
        cell.items[number] = f"area : {footprint:.3f};"
cell.items.insert(1, f"cell_leakage_power : {leakage * 1e12:.1f};")


# Walk every pin, in buses too
def pins(group):
    for item in group.items:
        if isinstance(item, Group):
            if item.header.startswith("pin("):
                yield item
            elif item.header.startswith("bus("):
                yield from pins(item)


def pin_name(group):
    return re.match(r'pin\("(.*)"\)', group.header).group(1)


early_tables = {}
largest = {"input": 0.0, "output": 0.0}
for pin in pins(cell):
    name = pin_name(pin)
    direction = pin.attribute("direction")
    if name in ("VDD", "VSS"):
        continue
    if direction == "input":
        pin.items.insert(1, f"max_transition : {max_transition:g};")
        for timing in pin.groups("timing"):
            kind = timing.attribute("timing_type")
            if kind not in ("setup_rising", "hold_rising", "recovery_rising", "removal_rising"):
                continue
            check = "setup" if kind in ("setup_rising", "recovery_rising") else "hold"
            for constraint in timing.groups("rise_constraint") + timing.groups("fall_constraint"):
                edge = "rise" if constraint.header.startswith("rise") else "fall"
                base = scalar(constraint)
                extra = allowance(name, check, edge)

                def required(row, column):
                    return needed(name, check, edge, at(column), at(row))

                rows = raise_for_halfway([[required(row, column) for column in range(len(SLEWS))]
                                          for row in range(len(SLEWS))], required)
                rows = [[math.ceil((base + value + extra) * 1e5) / 1e5 for value in line] for line in rows]
                largest["input"] = max([largest["input"]] + [abs(value - base) for line in rows for value in line])
                constraint.header = f"{edge}_constraint(constraint_grid)"
                constraint.items = table(SLEWS, SLEWS, rows)
    elif direction == "output":
        if name not in drivers:
            fail(f"no driver recorded for {name}")
        cell_name, lib_pin, internal = drivers[name]
        for timing in pin.groups("timing"):
            if timing.attribute("timing_type") != "rising_edge":
                continue
            for delay in timing.groups("cell_rise") + timing.groups("cell_fall"):
                edge = "rise" if delay.header.startswith("cell_rise") else "fall"
                loads, base = vector(delay)
                shifts = {}
                for check, derate, extra in [("setup", derate_late, allowance(name, "setup", edge)),
                                             ("hold", derate_early, allowance(name, "hold", edge))]:

                    # A slow edge on another input can slow a shared gate's output, so take the
                    # worst over every data transition
                    def required(row, column):
                        return max(needed(name, check, edge, data, at(row)) for data in HALFWAY) / derate

                    column = raise_for_halfway([[required(row, 0)] for row in range(len(SLEWS))], required)
                    shifts[check] = [line[0] + extra / derate for line in column]
                    largest["output"] = max(largest["output"], max(abs(value) for value in shifts[check]))
                late_rows = [[math.ceil((value + shift) * 1e5) / 1e5 for value in base] for shift in shifts["setup"]]
                early_rows = [[math.floor((value - shift) * 1e5) / 1e5 for value in base] for shift in shifts["hold"]]
                header = f"{delay.header.split('(')[0]}(delay_grid)"
                delay.header = header
                delay.items = table(SLEWS, loads, late_rows)
                early_tables[(name, id(timing), edge)] = table(SLEWS, loads, early_rows)
        limit = pin_capacitance_limit(cell_name, lib_pin)
        pin.items.insert(1, f"max_capacitance : {limit - internal:.4f};")
        pin.cap_limit = limit - internal

# Delay template over the clock transition and the load
delay_loads = None
for pin in pins(cell):
    for timing in pin.groups("timing"):
        for delay in timing.groups("cell_rise"):
            if delay.header.endswith("(delay_grid)"):
                delay_loads = re.search(r'index_2\("(.*)"\)', delay.items[1]).group(1)
                break
if delay_loads is None:
    fail("no output delay arcs in the view")
delay_template = Group("lu_table_template(delay_grid)")
delay_template.items = ["variable_1 : input_net_transition;", "variable_2 : total_output_net_capacitance;",
                        f'index_1("{", ".join(f"{value:g}" for value in SLEWS)}");',
                        f'index_2("{delay_loads}");']
library.items.insert(position, delay_template)

# Keep every output's max_capacitance inside its delay table
top_load = max(float(value) for value in delay_loads.split(","))
for pin in pins(cell):
    if hasattr(pin, "cap_limit"):
        for number, item in enumerate(pin.items):
            if isinstance(item, str) and item.startswith("max_capacitance"):
                pin.items[number] = f"max_capacitance : {min(pin.cap_limit, top_load):.4f};"


# Write the late view, then the early one with its own output delays
def rename(stem):
    library.header = f"library ({stem})"


rename(f"{arguments.library}_max")
with open(arguments.max_out, "w") as handle:
    write(library, handle, 0)
for pin in pins(cell):
    for timing in pin.groups("timing"):
        for delay in timing.groups("cell_rise") + timing.groups("cell_fall"):
            edge = "rise" if delay.header.startswith("cell_rise") else "fall"
            key = (pin_name(pin), id(timing), edge)
            if key in early_tables:
                delay.items = early_tables[key]
rename(f"{arguments.library}_min")
with open(arguments.min_out, "w") as handle:
    write(library, handle, 0)

for note in sorted(set(notes))[:20]:
    print(f"margin: note {note}")
print(f"margin: {arguments.max_out} and {arguments.min_out} written, largest correction "
      f"{largest['input']:.3f} ns at inputs and {largest['output']:.3f} ns at outputs, "
      f"{len(set(notes))} untimed entries kept unshifted")
