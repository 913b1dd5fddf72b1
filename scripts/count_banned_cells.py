import argparse
import os
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "eco"))
from kit_update import KitError, banned_cells  # noqa: E402

KINDS = {"delay": "delay cells", "buffer1": "drive-1 buffers", "inverter1": "drive-1 inverters"}


def def_masters(path):
    masters = Counter()
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            return masters
        elif inside:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if match:
                masters[match.group(2)] += 1
    raise ValueError("no COMPONENTS section")


def verilog_masters(path):
    masters = Counter()
    for line in open(path):
        match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", line)
        if match and match.group(1) not in ("module", "assign"):
            masters[match.group(1)] += 1
    if not masters:
        raise ValueError("no cell instances")
    return masters


def main():
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
    pdk = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2"
    parser = argparse.ArgumentParser(description="Counts the cells that the kit update bans in a DEF or netlist.")
    parser.add_argument("--platform", type=Path, default=platform)
    parser.add_argument("--pdk", type=Path, default=pdk)
    parser.add_argument("layouts", nargs="+", help="DEF or Verilog netlist")
    args = parser.parse_args()

    try:
        banned = banned_cells(args.platform, args.pdk)[0]
    except KitError as error:
        sys.exit(f"BANNED CELLS FAIL: the kit query failed: {error}")

    total = 0
    for path in args.layouts:
        try:
            masters = def_masters(path) if path.endswith(".def") else verilog_masters(path)
        except (OSError, ValueError) as error:
            sys.exit(f"BANNED CELLS FAIL: {path}: {error}")
        counts = Counter()
        for cell, kind in banned.items():
            counts[kind] += masters[cell]
            if masters[cell]:
                print(f"{path}: {masters[cell]} {cell}")
        print(f"{path}: " + ", ".join(f"{counts[kind]} {label}" for kind, label in KINDS.items())
              + f", of {sum(masters.values())} instances")
        total += sum(counts.values())

    if total:
        sys.exit(f"BANNED CELLS FAIL: {total} instances of {len(banned)} banned cells")
    print(f"BANNED CELLS PASS: none of {len(banned)} banned cells ({' '.join(banned)})")


if __name__ == "__main__":
    main()
