#!/usr/bin/env python3
"""Supply pins for the Liberty views of write_timing_model: added in place (add) and checked (check)."""
import argparse
import os
import re
import sys
import tempfile

# Nominal supply of the kit's Liberty at each corner (voltage_map and nom_voltage of its headers)
CORNER_VOLTAGE = {"SS": 0.63, "TT": 0.7, "FF": 0.77}
POWER, GROUND = "VDD", "VSS"
NOTE = "/* voltage_map, pg_pin groups and related supply pins added by scripts/liberty_pg_pins.py */"

GROUP_OPEN = re.compile(r'^(\s*)(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$')


def fail(message):
    print(f"liberty_pg_pins: {message}", file=sys.stderr)
    sys.exit(1)


def add(corner, path):
    with open(path) as channel:
        lines = channel.read().split("\n")
    text = "\n".join(lines)
    if "pg_pin" in text or "voltage_map" in text:
        fail(f"{path} already has supply groups")
    nominal = re.search(r"^\s*nom_voltage\s*:\s*([\d.]+)\s*;", text, re.M)
    if not nominal:
        fail(f"no nom_voltage in {path}")
    voltage = CORNER_VOLTAGE[corner]
    if abs(float(nominal.group(1)) - voltage) > 1e-6:
        fail(f"{path} has nom_voltage {nominal.group(1)}, corner {corner} is {voltage} V")

    output = [NOTE]
    stack = []
    cells = 0
    supplies = set()
    skip_depth = None
    for line in lines:
        opened = GROUP_OPEN.match(line)
        opens = line.count("{")
        closes = line.count("}")

        # The supply pins come out of write_timing_model as plain inputs
        if opened and opened.group(2) == "pin" and stack[-1:] == ["cell"] and opened.group(3) in (POWER, GROUND):
            name = opened.group(3)
            indent = opened.group(1)
            kind = "primary_power" if name == POWER else "primary_ground"
            output += [f"{indent}pg_pin ({name}) {{", f"{indent}  pg_type : {kind};",
                       f'{indent}  voltage_name : "{name}";', f"{indent}}}"]
            supplies.add(name)
            skip_depth = len(stack)
        if opened:
            stack.append(opened.group(2))
        else:
            stack += ["?"] * opens
        del stack[len(stack) - closes:]
        if skip_depth is not None:
            if len(stack) == skip_depth:
                skip_depth = None
            continue

        output.append(line)
        if opened and opened.group(2) in ("pin", "bus") and stack[-2:-1] in (["cell"], ["bus"]):
            indent = opened.group(1) + "  "
            output += [f"{indent}related_power_pin : {POWER};", f"{indent}related_ground_pin : {GROUND};"]
        if opened and opened.group(2) == "cell":
            cells += 1
        if re.match(r"^\s*voltage_unit\s*:", line):
            indent = re.match(r"^(\s*)", line).group(1)
            output += [f"{indent}voltage_map ({POWER}, {voltage:g});", f"{indent}voltage_map ({GROUND}, 0);"]

    if stack:
        fail(f"unbalanced groups in {path}")
    if cells != 1:
        fail(f"{path} has {cells} cells, expected 1")
    if supplies != {POWER, GROUND}:
        fail(f"{path} has supply pins {sorted(supplies)}, expected {POWER} and {GROUND}")
    if not any(line.lstrip().startswith("voltage_map") for line in output):
        fail(f"no voltage_unit in {path} to place voltage_map after")

    directory = os.path.dirname(os.path.abspath(path))
    with tempfile.NamedTemporaryFile("w", dir=directory, delete=False) as channel:
        channel.write("\n".join(output))
    os.chmod(channel.name, os.stat(path).st_mode & 0o777)
    os.replace(channel.name, path)
    print(f"{path}: voltage_map {POWER} {voltage:g} V, {GROUND} 0 V, pg_pin {POWER} and {GROUND}")


# Check
# A small reader of the group tree, apart from the writer above, so that the check does not
# share its line patterns.
TOKEN = re.compile(r'/\*.*?\*/|"(?:\\.|[^"\\])*"|[{}();:,]|\\\n|[^\s{}();:,"]+', re.S)


def parse(path):
    with open(path) as channel:
        tokens = [token for token in TOKEN.findall(channel.read()) if not token.startswith("/*") and token != "\\\n"]
    root = {"type": "root", "name": "", "attributes": {}, "complex": [], "groups": []}
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            if not stack:
                raise ValueError("unbalanced }")
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        word = token
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            # Values end at ";" or at the next attribute's name, since some writers leave out the ";"
            value = []
            position += 2
            while position < len(tokens) and tokens[position] not in (";", "}") \
                    and not (value and tokens[position + 1:position + 2] in ([":"], ["("])):
                value.append(tokens[position])
                position += 1
            stack[-1]["attributes"][word] = " ".join(value).strip('"')
            continue
        if following == "(":
            close = tokens.index(")", position + 2)
            arguments = [item.strip('"') for item in tokens[position + 2:close] if item != ","]
            position = close + 1
            if position < len(tokens) and tokens[position] == "{":
                group = {"type": word, "name": arguments[0] if arguments else "", "attributes": {},
                         "complex": [], "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1]["complex"].append((word, arguments))
            continue
        raise ValueError(f"unparsed token {word!r} near token {position}")
    if len(stack) != 1:
        raise ValueError("unclosed group at end of file")
    return root


def check(path):
    try:
        root = parse(path)
    except (ValueError, OSError) as error:
        return [f"cannot read {path}: {error}"]
    problems = []
    libraries = [group for group in root["groups"] if group["type"] == "library"]
    if len(libraries) != 1:
        return [f"{path} has {len(libraries)} library groups"]
    library = libraries[0]
    voltages = {arguments[0]: arguments[1] for word, arguments in library["complex"]
                if word == "voltage_map" and len(arguments) == 2}
    cells = [group for group in library["groups"] if group["type"] == "cell"]
    if not cells:
        problems.append("no cell")
    signals = 0
    for cell in cells:
        pg_pins = {group["name"]: group["attributes"] for group in cell["groups"] if group["type"] == "pg_pin"}
        for name, kind in ((POWER, "primary_power"), (GROUND, "primary_ground")):
            if name not in pg_pins:
                problems.append(f"cell {cell['name']}: no pg_pin {name}")
                continue
            if pg_pins[name].get("pg_type") != kind:
                problems.append(f"cell {cell['name']}: pg_pin {name} is not {kind}")
            voltage_name = pg_pins[name].get("voltage_name")
            if voltage_name not in voltages:
                problems.append(f"cell {cell['name']}: pg_pin {name} names voltage {voltage_name}, not in voltage_map")
        pending = [group for group in cell["groups"] if group["type"] in ("pin", "bus")]
        while pending:
            group = pending.pop()
            label = f"{group['type']} {group['name']}"
            if group["type"] == "pin" and group["name"] in (POWER, GROUND):
                problems.append(f"{label} is a signal pin")
                continue
            if group["type"] == "pin":
                signals += 1
            for attribute, supply in (("related_power_pin", POWER), ("related_ground_pin", GROUND)):
                stated = group["attributes"].get(attribute)
                if stated is None:
                    problems.append(f"{label}: no {attribute}")
                elif stated != supply:
                    problems.append(f"{label}: {attribute} is {stated}, not {supply}")
            pending += [member for member in group["groups"] if member["type"] == "pin"]
    for name in (POWER, GROUND):
        if name not in voltages:
            problems.append(f"no voltage_map for {name}")
    nominal = library["attributes"].get("nom_voltage")
    try:
        if POWER in voltages and abs(float(voltages[POWER]) - float(nominal)) > 1e-6:
            problems.append(f"voltage_map {POWER} {voltages[POWER]} differs from nom_voltage {nominal}")
        if GROUND in voltages and float(voltages[GROUND]) != 0:
            problems.append(f"voltage_map {GROUND} is {voltages[GROUND]}, not 0")
    except (TypeError, ValueError):
        problems.append(f"voltage_map or nom_voltage is no number (nom_voltage {nominal})")
    if signals == 0:
        problems.append("no signal pins")
    if not problems:
        print(f"{path}: pg_pin {POWER} and {GROUND}, voltage_map {POWER} {voltages[POWER]} V and "
              f"{GROUND} {voltages[GROUND]} V, {signals} signal pins with both related supply pins")
    return problems


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    adding = commands.add_parser("add")
    adding.add_argument("corner", choices=sorted(CORNER_VOLTAGE))
    adding.add_argument("file")
    checking = commands.add_parser("check")
    checking.add_argument("files", nargs="+")
    arguments = parser.parse_args()
    if arguments.command == "add":
        add(arguments.corner, arguments.file)
        return
    failed = False
    for path in arguments.files:
        problems = check(path)
        for problem in problems[:10]:
            print(f"{path}: {problem}")
        if len(problems) > 10:
            print(f"{path}: {len(problems) - 10} more problems")
        failed = failed or bool(problems)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
