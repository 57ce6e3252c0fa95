#!/usr/bin/env python3
"""Count input pins near their cumulative antenna limit in a `check_antennas -verbose` report.

Usage: antenna_near.py REPORT [REPORT ...]

For each pin, the worst layer is the one with the highest cumulative area ratio against the required
cumulative ratio that the report gives for it (the report's required ratio is the rule in the database that
was checked, so a report written with the kit's rules gives shares of the kit's limits). Prints, for each
report, the number of pins over 80, 90, 95 and 99% of that limit and the six nearest pins. Exits 1 on an
empty report or one without a single cumulative ratio, so that a report in another format is not read as
"no pin near the limit".
"""
import re
import sys

PIN = re.compile(r"\s+Pin:\s+(\S+)")
LAYER = re.compile(r"\s+Layer:\s+(\S+)")
CUMULATIVE = re.compile(r"\s+Cumulative area ratio:\s+([0-9.]+)")
REQUIRED = re.compile(r"\s+Required ratio:\s+([0-9.]+) \(Cumulative area\)")


def scan(path):
    worst, pin, layer, cumulative, ratios = {}, None, None, None, 0
    with open(path) as report:
        for line in report:
            if match := PIN.match(line):
                pin = match.group(1)
            elif match := LAYER.match(line):
                layer, cumulative = match.group(1), None
            elif match := CUMULATIVE.match(line):
                cumulative = float(match.group(1))
            elif (match := REQUIRED.match(line)) and cumulative is not None:
                required = float(match.group(1))
                ratios += 1
                if required > 0 and cumulative / required > worst.get(pin, (0.0,))[0]:
                    worst[pin] = (cumulative / required, layer, cumulative, required)
    if ratios == 0:
        sys.exit(f"antenna_near: no cumulative area ratio in {path}")
    return worst


for path in sys.argv[1:] or sys.exit(__doc__):
    worst = scan(path)
    shares = [share for share, *_ in worst.values()]
    print(path, " ".join(f"over {limit}%: {sum(share > limit / 100 for share in shares)}" for limit in (80, 90, 95, 99)))
    for pin, (share, layer, cumulative, required) in sorted(worst.items(), key=lambda item: -item[1][0])[:6]:
        print(f"  {pin} {layer} {cumulative:.2f} of {required:.2f} ({100 * share:.2f}%)")
