import argparse
import bisect
import re
import sys


def fail(message):
    print(f"liberty check: FAIL, {message}")
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not text.strip():
        fail(f"{path} is empty")
    return text


# liberty groups as (name, argument, attributes, children)
def parse_liberty(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    position = 0

    def group(name, argument):
        nonlocal position
        attributes, children = {}, []
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return (name, argument, attributes, children)
            key = token
            position += 1
            if tokens[position] == ":":
                value = tokens[position + 1].strip('"')
                position += 2
                if tokens[position] == ";":
                    position += 1
                attributes[key] = value
                continue
            if tokens[position] != "(":
                raise ValueError(f"unexpected {tokens[position]} after {key}")
            end = tokens.index(")", position)
            values = [item.strip('"') for item in tokens[position + 1:end] if item != ","]
            position = end + 1
            if position < len(tokens) and tokens[position] == "{":
                position += 1
                children.append(group(key, values[0] if values else ""))
            else:
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                attributes.setdefault(key, values)
        return (name, argument, attributes, children)

    while tokens[position] != "library":
        position += 1
    position += 1
    end = tokens.index(")", position)
    position = end + 2
    return group("library", tokens[end - 1])


def numbers(values):
    return [float(item) for value in values for item in value.split(",") if item.strip()]


def table_value(table, templates, load):
    name, template_name, attributes, _ = table
    template = templates.get(template_name, {})
    index_1 = numbers(attributes.get("index_1", template.get("index_1", [])))
    index_2 = numbers(attributes.get("index_2", template.get("index_2", [])))
    values = numbers(attributes["values"])
    if not index_1 or index_1[0] != 0.0:
        raise ValueError(f"{name} has no first index at zero transition")
    variable_2 = template.get("variable_2", "")
    if not index_2:
        return values[0]
    row = values[:len(index_2)]
    if variable_2 != "total_output_net_capacitance":
        if index_2[0] != 0.0:
            raise ValueError(f"{name} has no second index at zero transition")
        return row[0]
    at = min(max(bisect.bisect_right(index_2, load) - 1, 0), len(index_2) - 2)
    low, high = index_2[at], index_2[at + 1]
    return row[at] + (row[at + 1] - row[at]) * (load - low) / (high - low)


def model_figures(library, load):
    templates = {}
    for child in library[3]:
        if child[0] == "lu_table_template":
            templates[child[1]] = child[2]
    pins = {}

    def walk(group):
        for child in group[3]:
            if child[0] == "pin":
                pins[child[1]] = child
            elif child[0] in ("cell", "bus"):
                walk(child)
    walk(library)

    figures = {}
    for pin_name, pin in pins.items():
        for timing in pin[3]:
            if timing[0] != "timing":
                continue
            kind = timing[2].get("timing_type", "")
            clock = timing[2].get("related_pin", "")
            early = "sdf_cond" in timing[2]
            tables = {table[0]: table for table in timing[3]}
            if kind in ("setup_rising", "hold_rising"):
                figure = kind.split("_")[0]
                names = ("rise_constraint", "fall_constraint")
            elif kind == "rising_edge":
                figure = "clock_to_output_min" if early else "clock_to_output_max"
                names = ("cell_rise", "cell_fall")
            else:
                continue
            values = [table_value(tables[name], templates, load) for name in names if name in tables]
            if not values:
                raise ValueError(f"{pin_name} {kind} has no table")
            value = min(values) if figure == "clock_to_output_min" else max(values)
            figures[(pin_name, clock, figure)] = value
    return figures


arguments = argparse.ArgumentParser()
arguments.add_argument("--model", required=True)
arguments.add_argument("--timing", required=True)
arguments.add_argument("--sdc", required=True)
arguments.add_argument("--corner", required=True)
arguments.add_argument("--tolerance", type=float, required=True)
options = arguments.parse_args()

sdc = read_text(options.sdc)
match = re.search(r"^set_load\s+(?:-pin_load\s+)?([0-9.eE+-]+)\s+\[all_outputs\]", sdc, re.M)
if not match:
    fail(f"no set_load on all outputs in {options.sdc}")
load = float(match.group(1))

try:
    model = model_figures(parse_liberty(read_text(options.model)), load)
except (ValueError, IndexError, KeyError) as error:
    fail(f"cannot parse {options.model}: {error}")

rows = []
for line in read_text(options.timing).splitlines():
    fields = line.split()
    if len(fields) != 5:
        fail(f"unparsed line in {options.timing}: {line}")
    port, clock, figure, value, macro = fields
    rows.append((port, clock, figure, float(value), macro == "1"))

missed = 0
print(f"corner {options.corner}, load {load * 1000:.1f} fF, ideal transitions, tolerance {options.tolerance * 1000:.0f} ps")
print(f"{'port':14} {'clock':8} {'figure':20} {'model':>8} {'sta':>8} {'diff':>8}")
for port, clock, figure, value, macro in rows:
    key = (port, clock, figure)
    if key not in model:
        print(f"{port:14} {clock:8} {figure:20} {'none':>8} {value:8.3f}  FAIL, the model has no such arc")
        missed += 1
        continue
    difference = model[key] - value
    verdict = "estimate, SRAM on the path" if macro else ""
    if abs(difference) > options.tolerance:
        verdict = "FAIL " + verdict
        missed += 1
    print(f"{port:14} {clock:8} {figure:20} {model[key]:8.3f} {value:8.3f} {difference * 1000:6.1f}ps {verdict}".rstrip())

if not rows:
    fail(f"no port in {options.timing}")
if missed:
    fail(f"{missed} of {len(rows)} figures at {options.corner} differ from the routed design's timing by more than {options.tolerance * 1000:.0f} ps")
print(f"liberty check: PASS at {options.corner}, {len(rows)} figures within {options.tolerance * 1000:.0f} ps")
