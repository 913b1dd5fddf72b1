#!/usr/bin/env python3
import argparse
import re
import sys


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"^DIEAREA (.*?) ;", text, re.M)
    if not units or not die:
        raise ValueError(f"{path}: no UNITS or DIEAREA")
    rows = re.findall(r"^ROW \S+ (\S+) (\S+) (\S+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not rows or not components or not pins:
        raise ValueError(f"{path}: no ROW, COMPONENTS or PINS")

    macros = {}
    for entry in components.group(1).split(";"):
        found = re.search(r"- (\S+) (RM_IHPSG13_\S+)\s.*?\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", entry, re.S)
        if found:
            macros[found.group(1)] = found.group(2, 3, 4, 5)

    placed_pins = {}
    for entry in pins.group(1).split(";\n"):
        name = re.search(r"- (\S+)", entry)
        if not name or name.group(1) in ("VDD", "VSS"):
            continue
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", entry)
        placed_pins[name.group(1)] = (layer.group(1) if layer else None,) + (place.groups() if place else (None,))
    return {"units": units.group(1), "die": die.group(1), "rows": rows, "macros": macros, "pins": placed_pins}


def compare(reference, layout):
    problems = []
    for key in ("units", "die"):
        if reference[key] != layout[key]:
            problems.append(f"{key}: {layout[key]}, reference {reference[key]}")
    if reference["rows"] != layout["rows"]:
        problems.append(f"rows: {len(layout['rows'])} differ from the reference's {len(reference['rows'])}")
    for name in sorted(set(reference["macros"]) | set(layout["macros"])):
        if reference["macros"].get(name) != layout["macros"].get(name):
            problems.append(f"macro {name}: {layout['macros'].get(name)}, reference {reference['macros'].get(name)}")
    for name in sorted(set(reference["pins"]) | set(layout["pins"])):
        if reference["pins"].get(name) != layout["pins"].get(name):
            problems.append(f"pin {name}: {layout['pins'].get(name)}, reference {reference['pins'].get(name)}")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="DEF whose die, rows, macros and pins must be kept")
    parser.add_argument("layout", help="DEF to hold to the reference")
    args = parser.parse_args()
    try:
        reference = read_def(args.reference)
        layout = read_def(args.layout)
    except (OSError, ValueError) as error:
        print(f"outline check: FAIL: {error}")
        return 1
    problems = compare(reference, layout)
    for problem in problems[:40]:
        print("FAIL " + problem)
    if len(problems) > 40:
        print(f"FAIL and {len(problems) - 40} more")
    print(f"die {layout['die']}, {len(layout['rows'])} rows, {len(layout['macros'])} macros, {len(layout['pins'])} pins "
          f"held to {args.reference}")
    print("outline check: " + ("FAIL" if problems else "PASS"))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
