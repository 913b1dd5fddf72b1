#!/usr/bin/env python3
import argparse
import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
SRAM_LEF = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
SRAM_CELLS = [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
]

# DEF orientation and pin edge of each macro
MACROS = {
    "u_rb0": ("N", "south"),
    "u_rb1": ("N", "south"),
    "u_rb2": ("N", "south"),
    "u_rb3": ("FS", "north"),
    "u_rb4": ("FS", "north"),
    "u_rb5": ("FS", "north"),
    "u_rl0": ("N", "south"),
    "u_rl1": ("FS", "north"),
    "u_st": ("N", "south"),
    "u_pt": ("FS", "north"),
}

PIN_SIDES = [
    ("west", re.compile(r"pix_in_")),
    ("east", re.compile(r"pix_out_|defect_")),
    ("south", re.compile(r"s_axi_|irq$|clk$|rst_n$|test_mode$|scan_")),
]

ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+([^\s{;]+)", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef(paths):
    sizes = {}
    outputs = {}
    for path in paths:
        text = open(path).read()
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name = macro.group(1)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", macro.group(2))
            sizes[name] = (float(size.group(1)), float(size.group(2)))
            outputs[name] = set(re.findall(r"PIN (\S+)\s+DIRECTION OUTPUT", macro.group(2)))
    return sizes, outputs


def read_def(path):
    text = open(path).read()
    design = {"components": {}, "pins": {}, "nets": {}, "rows": []}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design["die"] = die

    for row in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (float(v) for v in row.groups())
        design["rows"].append((x / units, y / units, (x + count_x * step_x) / units, y / units))
    design["row_height"] = 0.0

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if section:
        for entry in section.group(1).split(";"):
            match = re.search(r"- (\S+) (\S+)", entry)
            if not match:
                continue
            name = match.group(1).replace("\\", "")
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", entry)
            if place:
                design["components"][name] = (match.group(2), float(place.group(1)) / units,
                                              float(place.group(2)) / units, place.group(3))
            else:
                design["components"][name] = (match.group(2), None, None, None)

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if section:
        for entry in section.group(1).split(";"):
            name = re.search(r"- (\S+)", entry)
            layer = re.search(r"\+ LAYER (\S+)", entry)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", entry)
            if name and place:
                design["pins"][name.group(1).replace("\\", "")] = (
                    layer.group(1) if layer else "", float(place.group(1)) / units, float(place.group(2)) / units)

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if section:
        for entry in section.group(1).split(";\n"):
            name = re.search(r"- (\S+)", entry)
            if name:
                design["nets"][name.group(1).replace("\\", "")] = [
                    (inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", entry)]
    return design


def pending_keys():
    keys = set()
    if os.path.exists("signoff/pending"):
        for line in open("signoff/pending"):
            words = line.split()
            if words and not line.startswith("#"):
                keys.add(words[0])
    return keys


def macro_box(component, sizes):
    master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check(args):
    problems = []
    settings = read_settings(args.settings)
    lefs = [os.path.join(PLATFORM, "lef", "sg13g2_stdcell.lef")]
    lefs += [os.path.join(SRAM_LEF, cell + ".lef") for cell in SRAM_CELLS]
    sizes, outputs = read_lef(lefs)
    placed = read_def(args.placed)
    floorplan = read_def(args.floorplan) if args.floorplan else placed

    # CORE
    if not floorplan["rows"]:
        problems.append("floorplan: no rows")
        return problems
    core = (min(r[0] for r in floorplan["rows"]), min(r[1] for r in floorplan["rows"]),
            max(r[2] for r in floorplan["rows"]), max(r[3] for r in floorplan["rows"]) + sizes["sg13g2_inv_1"][1])
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]

    # UTILIZATION AND ASPECT
    target = float(settings["CORE_UTILIZATION"])
    area = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in floorplan["components"].values() if c[0] in sizes)
    utilization = 100.0 * area / (core_width * core_height)
    if abs(utilization - target) > 3.0:
        problems.append(("floorplan_utilization", f"utilization {utilization:.1f}% of the core, target {target:.0f} +- 3"))
    aspect = core_width / core_height
    target_aspect = float(settings["CORE_ASPECT_RATIO"])
    if abs(aspect - target_aspect) > 0.1:
        problems.append(f"core aspect {aspect:.2f} (width over height), target {target_aspect} +- 0.1")

    # MACROS
    halo = float(settings["MACRO_HALO"])
    channel = float(settings["MACRO_CHANNEL"])
    boxes = {}
    for key, (orient, pin_edge) in MACROS.items():
        found = [name for name, c in placed["components"].items()
                 if c[0] in SRAM_CELLS and re.search(r"(^|\.)%s\." % key, name)]
        if len(found) != 1:
            problems.append(f"macro {key}: {len(found)} instances found")
            continue
        component = placed["components"][found[0]]
        box = macro_box(component, sizes)
        boxes[key] = (box, pin_edge)
        if component[3] != orient:
            problems.append(f"macro {key}: orientation {component[3]}, expected {orient}")
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            problems.append(f"macro {key}: outside the core")
    for key, (box, pin_edge) in boxes.items():
        front = {"south": (box[0], box[1] - channel, box[2], box[1]),
                 "north": (box[0], box[3], box[2], box[3] + channel)}[pin_edge]
        if front[1] < core[1] or front[3] > core[3]:
            problems.append(f"macro {key}: pin edge faces the core edge")
        for other, (other_box, _) in boxes.items():
            if other != key and overlaps(front, other_box):
                problems.append(f"macro {key}: {other} lies in the {channel:.0f} um channel before its pins")
    for key in ("u_rb0", "u_rb1", "u_rb2"):
        if key in boxes and abs(boxes[key][0][3] - core[3]) > 1.0:
            problems.append(f"macro {key}: not on the north core edge")
    for key in ("u_rb3", "u_rb4", "u_rb5"):
        if key in boxes and abs(boxes[key][0][1] - core[1]) > 1.0:
            problems.append(f"macro {key}: not on the south core edge")
    for key in ("u_rl0", "u_rl1", "u_st", "u_pt"):
        if key in boxes and (boxes[key][0][0] + boxes[key][0][2]) / 2 < (core[0] + core[2]) / 2:
            problems.append(f"macro {key}: not in the east half")

    # KEEP-OUTS
    keep_outs = [(key, (b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo)) for key, (b, _) in boxes.items()]
    intruders = 0
    for name, component in placed["components"].items():
        if component[0] in SRAM_CELLS or component[0] not in sizes or component[1] is None:
            continue
        width, height = sizes[component[0]]
        box = (component[1], component[2], component[1] + width, component[2] + height)
        if any(overlaps(box, keep_out) for _, keep_out in keep_outs):
            intruders += 1
    if intruders:
        problems.append(f"{intruders} cells inside the {halo:.0f} um macro keep-outs")

    # PINS
    die = placed["die"]
    for name, (layer, x, y) in placed["pins"].items():
        if name in ("VDD", "VSS"):
            continue
        if layer and layer not in ROUTING_LAYERS:
            problems.append(f"pin {name}: on {layer}")
        side = {die[0]: "west", die[2]: "east"}.get(x) or {die[1]: "south", die[3]: "north"}.get(y)
        if side is None:
            side = min((abs(x - die[0]), "west"), (abs(x - die[2]), "east"),
                       (abs(y - die[1]), "south"), (abs(y - die[3]), "north"))[1]
        for expected, pattern in PIN_SIDES:
            if pattern.match(name):
                if side != expected:
                    problems.append(f"pin {name}: on the {side} edge, expected {expected}")
                elif expected == "south" and "u_rb5" in boxes and x < boxes["u_rb5"][0][2]:
                    problems.append(f"pin {name}: west of RB5")
                break

    # SCAN CHAINS
    chains = int(settings["SCAN_CHAINS"])
    pin_nets = {}
    for net, terminals in placed["nets"].items():
        for inst, pin in terminals:
            pin_nets[(inst, pin)] = net
    drivers = {}
    for net, terminals in placed["nets"].items():
        for inst, pin in terminals:
            if inst == "PIN" or pin in outputs.get(placed["components"].get(inst, ("",))[0], set()):
                drivers[net] = (inst, pin)

    def clock_port(net):
        for _ in range(64):
            inst, pin = drivers.get(net, (None, None))
            if inst is None:
                return None
            if inst == "PIN":
                return pin
            master = placed["components"][inst][0]
            net = pin_nets.get((inst, "CLK" if "slgcp" in master else "A"))
        return None

    def loads_through_buffers(net):
        loads = []
        pending = [net]
        visited = set()
        while pending:
            current = pending.pop()
            if current is None or current in visited:
                continue
            visited.add(current)
            for inst, pin in placed["nets"].get(current, []):
                master = placed["components"].get(inst, ("",))[0]
                if re.match(r"sg13g2_(buf|inv|dly)", master) and pin == "A":
                    pending.append(pin_nets.get((inst, "X" if "inv" not in master else "Y")))
                elif (inst, pin) not in ((d[0], d[1]) for d in [drivers.get(current, ("", ""))]):
                    loads.append((inst, pin))
        return loads

    scan_flops = {name for name, c in placed["components"].items() if c[0].startswith("sg13g2_sdf")}
    seen = set()
    for index in range(chains):
        scan_out = ("PIN", f"scan_out[{index}]")
        loads = loads_through_buffers(pin_nets.get(("PIN", f"scan_in[{index}]")))
        chain = []
        ended = False
        while True:
            flops = [inst for inst, pin in loads if pin == "SCD" and inst in scan_flops]
            if len(flops) != 1:
                break
            flop = flops[0]
            if flop in seen:
                problems.append(f"scan chain {index}: meets {flop} twice")
                break
            chain.append(flop)
            seen.add(flop)
            loads = loads_through_buffers(pin_nets.get((flop, "Q")))
            if scan_out in loads:
                ended = True
                break
        if not ended:
            problems.append(f"scan chain {index}: not found from scan_in[{index}] to scan_out[{index}]")
            continue
        wanted = "s_axi_aclk" if index == chains - 1 else "clk"
        strangers = [f for f in chain if clock_port(pin_nets.get((f, "CLK"))) != wanted]
        if strangers:
            problems.append(f"scan chain {index}: {len(strangers)} flops not on {wanted}, such as {strangers[0]}")
        if re.search(r"reset_sync\.first_stage", chain[-1]):
            problems.append(f"scan chain {index}: ends on {chain[-1]}")
    # Spare flops hold a constant and stay out of the chains, with their scan
    # pins tied low.
    spares = {name for name in scan_flops if args.spares and name.startswith(args.spares)}
    for flop in sorted(spares & seen):
        problems.append(f"spare flop {flop} is on a scan chain")
    for flop in sorted(spares):
        for pin in ("SCE", "SCD"):
            driver = drivers.get(pin_nets.get((flop, pin)), ("", ""))[0]
            if not placed["components"].get(driver, ("",))[0].startswith("sg13g2_tielo"):
                problems.append(f"spare flop {flop}: {pin} is not tied low")
    missing = scan_flops - seen - spares
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
    plain = [name for name, c in placed["components"].items() if re.match(r"sg13g2_df", c[0])]
    if plain:
        problems.append(f"{len(plain)} flops without scan, such as {plain[0]}")

    # ROUTING LAYERS
    layers = (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER"))
    if layers != ("Metal1", "Metal5"):
        problems.append(f"signal routing layers {layers[0]} to {layers[1]}, expected Metal1 to Metal5")

    print(f"core {core_width:.1f} x {core_height:.1f} um, aspect {aspect:.2f}, utilization {utilization:.1f}%, "
          f"{len(boxes)} macros, {len(seen)} scan flops on {chains} chains"
          + (f", {len(spares)} spare flops off them" if args.spares else ""))
    return problems


def main():
    parser = argparse.ArgumentParser(description="Checks a placed DEF against the floorplan and scan targets.")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--floorplan", help="DEF at the floorplan, for utilization")
    parser.add_argument("--spares", help="name prefix of spare flops, which must stay off the chains")
    problems = check(parser.parse_args())
    listed = pending_keys()
    failures = 0
    for problem in problems:
        key, text = problem if isinstance(problem, tuple) else (None, problem)
        if key in listed:
            print(f"LISTED {text} ({key} in signoff/pending)")
        else:
            print("FAIL " + text)
            failures += 1
    print("floorplan check: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
