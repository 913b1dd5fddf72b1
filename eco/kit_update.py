import argparse
import re
import sys
from pathlib import Path

CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
SCALED_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
CAPACITANCE_SCALE = 1.12
# The sign-off command times the kit's rules as nominal, with their
# capacitance times these at the slow and fast corners, but takes a project's
# own rules as given. The update's rules are therefore written for each.
RC_CORNERS = {"nom": 1.0, "max": 1.12, "min": 0.88}
# A delay gate is a buffer at least this many times slower, unloaded, than
# the fastest buffer of the kit.
DELAY_GATE_RATIO = 2.0


class KitError(Exception):
    pass


# LIBERTY READER
TOKEN = re.compile(
    r'\s*(?:'
    r'(?P<open>[A-Za-z_][\w.]*)\s*\((?P<args>[^()]*)\)\s*\{'
    r'|(?P<close>\})'
    r'|(?P<simple>[A-Za-z_][\w.]*)\s*:\s*(?P<value>"[^"]*"|[^;{}]*?)\s*;'
    r'|(?P<complex>[A-Za-z_][\w.]*)\s*\((?P<values>(?:[^()"]|"[^"]*")*)\)\s*;?'
    r')', re.S)


class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    if not path.is_file():
        raise KitError(f"no Liberty file {path}")
    text = path.read_text(errors="replace")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    root = Group("root", "")
    stack = [root]
    position = 0
    end = len(text.rstrip())
    while position < end:
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise KitError(f"{path}: cannot read Liberty near line {line}")
        if match.group("open"):
            group = Group(match.group("open"), match.group("args").strip().strip('"'))
            stack[-1].groups.append(group)
            stack.append(group)
        elif match.group("close"):
            if len(stack) == 1:
                raise KitError(f"{path}: unbalanced braces")
            stack.pop()
        elif match.group("simple"):
            stack[-1].attributes[match.group("simple")] = match.group("value").strip('"')
        else:
            stack[-1].attributes[match.group("complex")] = match.group("values")
        position = match.end()
    libraries = root.children("library")
    if len(stack) != 1 or len(libraries) != 1:
        raise KitError(f"{path}: not one complete library group")
    return libraries[0]


def first_value(group):
    numbers = re.findall(r"[-+0-9.eE]+", group.attributes.get("values", ""))
    if not numbers:
        raise KitError(f"table {group.kind} without values")
    return float(numbers[0])


def simplify(function):
    function = re.sub(r"\s+", "", function)
    while function.startswith("(") and function.endswith(")"):
        function = function[1:-1]
    return re.sub(r"!\((\w+)\)", r"!\1", function)


# CELL QUERY
# Single-input cells whose output is the input (buffers, delay gates) or its
# complement (inverters), with drive and unloaded delay, from one Liberty file.
def single_input_cells(library):
    cells = {}
    for cell in library.children("cell"):
        if any(cell.children(kind) for kind in ("ff", "latch", "statetable")):
            continue
        pins = cell.children("pin")
        inputs = [pin for pin in pins if pin.attributes.get("direction") == "input"]
        outputs = [pin for pin in pins if pin.attributes.get("direction") == "output"]
        if len(inputs) != 1 or len(outputs) != 1:
            continue
        output = outputs[0]
        if "three_state" in output.attributes or "function" not in output.attributes:
            continue
        name = inputs[0].name
        function = simplify(output.attributes["function"])
        if function == name:
            kind = "buffer"
        elif function in (f"!{name}", f"{name}'"):
            kind = "inverter"
        else:
            continue
        if "max_capacitance" not in output.attributes:
            raise KitError(f"{cell.name}: output {output.name} has no max_capacitance")
        delays = []
        for timing in output.children("timing"):
            for table in timing.children("cell_rise") + timing.children("cell_fall"):
                delays.append(first_value(table))
        if not delays:
            raise KitError(f"{cell.name}: no delay table")
        cells[cell.name] = {
            "kind": kind,
            "input": name,
            "output": output.name,
            "max_capacitance": float(output.attributes["max_capacitance"]),
            "area": float(cell.attributes.get("area", "0")),
            "delay": sum(delays) / len(delays),
        }
    if not cells:
        raise KitError("no buffer or inverter in the library")
    return cells


# The kit's cells of drive N allow N times the output load of its weakest
# buffer or inverter, so drive follows from max_capacitance.
def classify(cells):
    unit = min(cell["max_capacitance"] for cell in cells.values())
    fastest = min(cell["delay"] for cell in cells.values() if cell["kind"] == "buffer")
    for cell in cells.values():
        cell["drive"] = round(cell["max_capacitance"] / unit)
        if cell["kind"] == "buffer" and cell["delay"] >= DELAY_GATE_RATIO * fastest:
            cell["kind"] = "delay"
    banned = {}
    for name, cell in sorted(cells.items()):
        if cell["kind"] == "delay":
            banned[name] = "delay"
        elif cell["drive"] == 1:
            banned[name] = f"{cell['kind']}1"
    replacements = {}
    for name in banned:
        cell = cells[name]
        kind = "buffer" if cell["kind"] == "delay" else cell["kind"]
        allowed = [other for other in cells if other not in banned and cells[other]["kind"] == kind
                   and (cells[other]["input"], cells[other]["output"]) == (cell["input"], cell["output"])]
        if not allowed:
            raise KitError(f"{name}: no allowed {kind} with pins {cell['input']} and {cell['output']}")
        replacements[name] = min(allowed, key=lambda other: (cells[other]["drive"], cells[other]["area"]))
    return banned, replacements


def liberty_files(platform, pdk):
    paths = []
    for corner in CORNERS:
        paths.append(platform / "lib" / f"sg13g2_stdcell_{corner}.lib")
        paths.append(pdk / "libs.ref" / "sg13g2_stdcell" / "lib" / f"sg13g2_stdcell_{corner}.lib")
    return paths


# Every corner of the flow's and the kit's Liberty must give the same set.
def banned_cells(platform, pdk, log=None):
    result = None
    for path in liberty_files(platform, pdk):
        cells = single_input_cells(read_liberty(path))
        banned, replacements = classify(cells)
        if result is None:
            result = (banned, replacements, cells)
            first = path
        elif (banned, replacements) != result[:2]:
            raise KitError(f"{path} bans other cells than {first}")
        if log:
            log(f"kit_update: {path}: {len(banned)} banned of {len(cells)} buffers, inverters and delay gates")
    return result


# RC FOR THE FLOW'S ESTIMATES
def scale_set_rc(source, target, corner="nom"):
    if not source.is_file():
        raise KitError(f"no RC settings {source}")
    found = set()
    lines = []
    for line in source.read_text().splitlines():
        match = re.match(r"(\s*set_layer_rc\s+-layer\s+(\S+)\s.*-capacitance\s+)(\S+)(.*)", line)
        wire = re.match(r"(\s*set_wire_rc\s.*-capacitance\s+)(\S+)(.*)", line)
        if match and match.group(2) in SCALED_LAYERS:
            found.add(match.group(2))
            line = f"{match.group(1)}{float(match.group(3)) * CAPACITANCE_SCALE * RC_CORNERS[corner]:.6g}{match.group(4)}"
        elif wire:
            # Signal and clock routes lie on Metal1 to Metal5 alone.
            line = f"{wire.group(1)}{float(wire.group(2)) * CAPACITANCE_SCALE * RC_CORNERS[corner]:.6g}{wire.group(3)}"
        lines.append(line)
    missing = [layer for layer in SCALED_LAYERS if layer not in found]
    if missing:
        raise KitError(f"{source}: no set_layer_rc capacitance for {' '.join(missing)}")
    target.write_text("\n".join(lines) + "\n")
    return len(found)


# EXTRACTION RULES
def routing_layers(tech_lef):
    if not tech_lef.is_file():
        raise KitError(f"no technology LEF {tech_lef}")
    layers = []
    layer = None
    for line in tech_lef.read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif words[:2] == ["TYPE", "ROUTING"] and layer:
            layers.append(layer)
    return layers


# A capacitance table line is: distance, coupling and fringe capacitance per
# um, resistance per um. The two capacitances of a wire on a scaled layer
# take the update and the corner's factor, those on other layers the corner's
# alone. RESOVER tables hold two distances and a resistance.
def scale_rules(source, target, layers, corner):
    if not source.is_file():
        raise KitError(f"no extraction rules {source}")
    lines = source.read_text().splitlines()
    count = next((int(line.split()[1]) for line in lines if line.startswith("LayerCount")), None)
    if count != len(layers):
        raise KitError(f"{source}: LayerCount {count}, but the technology LEF has {len(layers)} routing layers")
    levels = {str(level): name for level, name in enumerate(layers, 1)}
    scaled = {name: 0 for name in SCALED_LAYERS}
    layer = None
    factor = None
    resistance_table = False
    in_table = False
    output = []
    for line in lines:
        words = line.split()
        if words[:1] == ["Metal"] and len(words) >= 3:
            layer = levels.get(words[1])
            if layer is None:
                raise KitError(f"{source}: metal level {words[1]} has no routing layer")
            factor = RC_CORNERS[corner] * (CAPACITANCE_SCALE if layer in SCALED_LAYERS else 1.0)
            resistance_table = words[2] == "RESOVER"
        elif words[:1] == ["DIST"]:
            in_table = True
        elif words[:2] == ["END", "DIST"]:
            in_table = False
        elif in_table and not resistance_table:
            if len(words) != 4:
                raise KitError(f"{source}: table line '{line}' under {layer}")
            coupling = float(words[1]) * factor
            fringe = float(words[2]) * factor
            if layer in SCALED_LAYERS:
                scaled[layer] += 1
            if factor != 1.0:
                line = f"{words[0]} {coupling:.6g} {fringe:.6g} {words[3]}"
        output.append(line)
    empty = [name for name, lines_scaled in scaled.items() if lines_scaled == 0]
    if empty:
        raise KitError(f"{source}: no capacitance table for {' '.join(empty)}")
    target.write_text("\n".join(output) + "\n")
    return scaled


# OUTPUTS
def write_kit_tcl(path, banned, replacements, set_rc, rules):
    lines = [
        "# DONT USE",
        "set ECO_BANNED_CELLS {" + " ".join(banned) + "}",
        "",
        "# REPLACEMENTS AND KINDS",
        "set ECO_REPLACEMENTS {" + " ".join(f"{cell} {replacements[cell]}" for cell in banned) + "}",
        "set ECO_BANNED_KINDS {" + " ".join(f"{cell} {banned[cell]}" for cell in banned) + "}",
        "",
        "# SCALED RC",
        f"set ECO_SET_RC {set_rc}",
        f"set ECO_RCX {rules}",
    ]
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", type=Path, required=True, help="the flow's IHP SG13G2 platform folder")
    parser.add_argument("--pdk", type=Path, required=True, help="the installed ihp-sg13g2 kit folder")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    try:
        banned, replacements, cells = banned_cells(args.platform, args.pdk, log=print)
        flow_rules = args.platform / "rcx_patterns.rules"
        signoff_rules = args.pdk / "libs.tech" / "librelane" / "openrcx" / "IHP_rcx_patterns.rules"
        for path in (flow_rules, signoff_rules):
            if not path.is_file():
                raise KitError(f"no extraction rules {path}")
        # One scaled file stands for the router's and the sign-off's extraction.
        if flow_rules.read_bytes() != signoff_rules.read_bytes():
            raise KitError(f"{flow_rules} and {signoff_rules} differ")
        layers = routing_layers(args.platform / "lef" / "sg13g2_tech.lef")

        args.out.mkdir(parents=True, exist_ok=True)
        set_rc = (args.out / "setRC.tcl").resolve()
        rules = (args.out / "rcx_patterns.rules").resolve()
        scaled_rc = scale_set_rc(args.platform / "setRC.tcl", set_rc)
        for corner in RC_CORNERS:
            suffix = "" if corner == "nom" else f"_{corner}"
            if suffix:
                # Estimates at each corner's factor, for a flow built on the update
                scale_set_rc(args.platform / "setRC.tcl", args.out / f"setRC{suffix}.tcl", corner)
            scaled = scale_rules(flow_rules, args.out / f"rcx_patterns{suffix}.rules", layers, corner)
    except KitError as error:
        sys.exit(f"kit_update: FAIL: {error}")

    (args.out / "dont_use.txt").write_text("".join(f"{cell}\n" for cell in banned))
    with open(args.out / "banned_cells.tsv", "w") as table:
        table.write("cell\tkind\tdrive\tunloaded_delay_ns\treplacement\n")
        for cell in banned:
            table.write(f"{cell}\t{banned[cell]}\t{cells[cell]['drive']}\t{cells[cell]['delay']:.4f}\t{replacements[cell]}\n")
    write_kit_tcl(args.out / "kit.tcl", banned, replacements, set_rc, rules)

    for name, cell in sorted(cells.items(), key=lambda item: (item[1]["kind"], item[1]["drive"], item[0])):
        state = f"banned, becomes {replacements[name]}" if name in banned else "allowed"
        print(f"kit_update: {name}: {cell['kind']}, drive {cell['drive']}, unloaded {cell['delay']:.3f} ns, {state}")
    print(f"kit_update: setRC: capacitance x{CAPACITANCE_SCALE} on {scaled_rc} layers and the wire averages")
    print("kit_update: rules: capacitance x1.12 in " + ", ".join(f"{count} lines of {layer}" for layer, count in scaled.items())
          + "; copies for the corners: " + ", ".join(f"{corner} x{scale}" for corner, scale in RC_CORNERS.items()))
    print(f"kit_update: PASS: {len(banned)} banned cells, written to {args.out}")


if __name__ == "__main__":
    main()
