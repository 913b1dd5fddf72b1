#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Write the cells that an ECO log removed and the registers "
                                     "that it added into the except list of a sign-off configuration's [frozen].")
    parser.add_argument("--log", required=True, action="append")
    parser.add_argument("--pattern", action="append", default=[],
                        help="a name with a wildcard that goes into the list as it is")
    parser.add_argument("--config", required=True)
    arguments = parser.parse_args()

    names = []
    for log in arguments.log:
        found = 0
        for line in open(log):
            match = re.match(r"(Removed|Register|Clock buffer): (\S+)", line)
            if match and not any(fnmatch.fnmatchcase(match.group(2), pattern) for pattern in arguments.pattern):
                names.append(match.group(2).replace("\\", ""))
                found += 1
        if not found:
            sys.exit(f"frozen_except: {log} names no removed cell, new register or clock buffer")
    names += arguments.pattern

    text = open(arguments.config).read()
    frozen = re.search(r"^\[frozen\]\n.*?\n\n", text, re.M | re.S)
    if not frozen:
        sys.exit(f"frozen_except: {arguments.config} has no [frozen] table")
    table = re.sub(r"^except = \[.*?\]\n", "", frozen.group(0)[:-1], flags=re.M | re.S)
    lines = ["except = ["]
    for name in sorted(set(names)):
        entry = f'"{name}", '
        if len(lines[-1]) + len(entry) > 100:
            lines[-1] = lines[-1].rstrip()
            lines.append("  ")
        lines[-1] += entry
    lines[-1] = lines[-1].rstrip().rstrip(",")
    lines.append("]")
    table += "\n".join(lines) + "\n\n"
    open(arguments.config, "w").write(text[:frozen.start()] + table + text[frozen.end():])
    print(f"frozen_except: {len(set(names))} names written to {arguments.config}")


if __name__ == "__main__":
    main()
