#!/usr/bin/env python3
"""Timing of a filled layout with the fill left out and with the fill taken
as grounded metal, in every mode at every corner."""
import argparse
import concurrent.futures
import os
import re
import shlex
import subprocess
import sys

import spef_connected

HERE = os.path.dirname(os.path.abspath(__file__))
CORNERS = ('slow', 'typ', 'fast')
CLOCK_SLEW_TYPICAL = 0.150   # ns at the clock pins of registers, the sign-off's bar
MODES = ('func', 'shift')
EXTRACTIONS = ('without', 'grounded')
TIMING = re.compile(r'^Timing (\S+) (\S+) (\S+) (setup|hold): worst (-?[0-9.]+) ns, total (-?[0-9.]+) ns, '
                    r'(\d+) failing, (\S+) -> (\S+)$')
CLOCK = re.compile(r'^Clock (\S+) (\S+) (\S+): worst register clock slew ([0-9.]+) ns at (\S+)$')
LIMITS = re.compile(r'^Limits (\S+) (\S+) (\S+): (\d+) slew, (\d+) capacitance, (\d+) fanout misses$')


def run(command, env, log):
    with open(log, 'w') as handle:
        result = subprocess.run(command, env=env, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise RuntimeError(f'{" ".join(command)} failed, see {log}')
    return open(log).read()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--sdc', required=True)
    parser.add_argument('--grade', required=True)
    parser.add_argument('--rules', nargs=3, required=True, metavar=('SLOW', 'TYP', 'FAST'),
                        help='extraction rules of the slow, typical and fast corners')
    parser.add_argument('--build', required=True)
    parser.add_argument('--jobs', type=int, default=4)
    parser.add_argument('--reuse', action='store_true', help='time the SPEF files that the build folder holds')
    args = parser.parse_args()

    command = shlex.split(os.environ.get('PNR_COMMAND', ''))
    if not command:
        sys.exit('fill_timing: PNR_COMMAND names no tool')
    if '=' in command[0]:
        command.insert(0, 'env')
    # The sign-off extracts with OpenRCX, and so does this script, so that
    # both start from the same parasitics of the layout without fill.
    extractor = shlex.split(os.environ.get('EXTRACT_COMMAND', 'openroad -no_splash -exit'))
    os.makedirs(args.build, exist_ok=True)
    rules = dict(zip(CORNERS, args.rules))
    env = dict(os.environ, DEF=os.path.abspath(args.def_file), SDC=os.path.abspath(args.sdc), GRADE=args.grade)

    def extract(corner, extraction):
        spef = os.path.join(args.build, f'{extraction}_{corner}.spef')
        run(extractor + [os.path.join(HERE, 'fill_extract.tcl')],
            dict(env, RULES=rules[corner], SPEF=spef, GROUND_FILL='1' if extraction == 'grounded' else '0'),
            os.path.join(args.build, f'extract_{extraction}_{corner}.log'))
        return spef

    def time(corner, mode, extraction):
        return run(command + [os.path.join(HERE, 'fill_sta.tcl')],
                   dict(env, SPEF=os.path.join(args.build, f'{extraction}_{corner}.spef'), CORNER=corner, MODE=mode,
                        LABEL=extraction),
                   os.path.join(args.build, f'sta_{extraction}_{mode}_{corner}.log'))

    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        if not args.reuse:
            list(pool.map(lambda job: extract(*job), [(c, e) for c in CORNERS for e in EXTRACTIONS]))
        logs = list(pool.map(lambda job: time(*job), [(c, m, e) for c in CORNERS for m in MODES for e in EXTRACTIONS]))

    timing = {}
    clocks = {}
    limits = {}
    for log in logs:
        for line in log.splitlines():
            if match := TIMING.match(line):
                extraction, mode, corner, side, worst, total, failing, start, end = match.groups()
                timing[extraction, mode, corner, side] = (float(worst), float(total), int(failing), start, end)
            elif match := CLOCK.match(line):
                extraction, mode, corner, slew, pin = match.groups()
                clocks[extraction, mode, corner] = (float(slew), pin)
            elif match := LIMITS.match(line):
                extraction, mode, corner = match.groups()[:3]
                limits[extraction, mode, corner] = sum(int(count) for count in match.groups()[3:])

    failures = []
    nets, broken = spef_connected.disconnected(os.path.join(args.build, 'without_slow.spef'))
    print(f'Connected: {nets - len(broken)} of {nets} nets have every pin joined by resistors')
    failures += [f'net {name} reads as open' for name in broken]
    if nets == 0:
        failures.append('no net in the slow corner SPEF')
    print(f'{"mode":6} {"corner":6} {"side":6} {"without fill":>13} {"grounded fill":>14} {"change":>8}  worst path with grounded fill')
    for mode in MODES:
        for corner in CORNERS:
            for side in ('setup', 'hold'):
                keys = [(extraction, mode, corner, side) for extraction in EXTRACTIONS]
                missing = [key for key in keys if key not in timing]
                if missing:
                    failures.append(f'no figure for {" ".join(missing[0])}')
                    continue
                without, grounded = (timing[key] for key in keys)
                print(f'{mode:6} {corner:6} {side:6} {without[0]:+13.3f} {grounded[0]:+14.3f} '
                      f'{grounded[0] - without[0]:+8.3f}  {grounded[3]} -> {grounded[4]}')
                for extraction, figures in zip(EXTRACTIONS, (without, grounded)):
                    if figures[0] < 0.0:
                        failures.append(f'{side} {figures[0]:+.3f} ns in {mode} at {corner}, fill {extraction}')
    print()
    print(f'{"mode":6} {"corner":6} {"clock slew without":>19} {"grounded":>9}  limit misses')
    for mode in MODES:
        for corner in CORNERS:
            keys = [(extraction, mode, corner) for extraction in EXTRACTIONS]
            if any(key not in clocks or key not in limits for key in keys):
                failures.append(f'no clock slew or limits for {mode} at {corner}')
                continue
            print(f'{mode:6} {corner:6} {clocks[keys[0]][0]:19.3f} {clocks[keys[1]][0]:9.3f}  '
                  f'{limits[keys[0]]}, {limits[keys[1]]}')
            for key in keys:
                if corner == 'typ' and clocks[key][0] > CLOCK_SLEW_TYPICAL:
                    failures.append(f'clock slew {clocks[key][0]:.3f} ns at {clocks[key][1]} in {mode}, fill {key[0]}')
                if limits[key]:
                    failures.append(f'{limits[key]} limit misses in {mode} at {corner}, fill {key[0]}')
    if failures:
        print('\n'.join(f'FAIL {failure}' for failure in failures))
        sys.exit(1)
    print('Fill timing: every mode meets its grade at every corner, with the fill left out and grounded')


if __name__ == '__main__':
    main()
