#!/usr/bin/env python3

import argparse
import re
import sys

# Ulexite-WSB specification, Power: 2.4 % of the supply at the sustained-write
# power, shared as 2.0 % for the top (bumps to slice pins) and 0.4 % for the
# slice (its pins to its cells).
TOP_SHARE_PCT = 2.0
SLICE_SHARE_PCT = 0.4
TOTAL_PCT = 2.4

results = []


def item(ok, name, detail):
    results.append(ok)
    print(f"{'PASS' if ok else 'FAIL'} {name} {detail}")


def finish():
    failed = results.count(False)
    print(f"ir levels check: {len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


def read_report(path, level, pattern):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        item(False, f"inputs/{level}", f"cannot read {path}: {error.strerror}")
        return None
    supply = re.search(r"^supply\s+([0-9.]+) V", text, re.MULTILINE)
    if not supply:
        item(False, f"inputs/{level}", f"no supply line in {path}")
        return None
    figures = {"supply_mv": 1e3 * float(supply.group(1))}
    for net in ("VDD", "VSS"):
        match = re.search(rf"^{net}\s+{pattern}", text, re.MULTILINE)
        if not match:
            item(False, f"inputs/{level}", f"no {net} drop in {path}")
            return None
        figures[net] = [float(value) for value in match.groups()]
    item(True, f"inputs/{level}", f"{path} at {figures['supply_mv']:.0f} mV")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top_report", help="the top's drop report")
    parser.add_argument("slice_report", help="the slice's drop report")
    args = parser.parse_args()

    top = read_report(args.top_report, "top", r"worst ([0-9.]+) mV \([0-9.]+%\), at slice pins ([0-9.]+) mV")
    slice_ = read_report(args.slice_report, "slice", r"worst ([0-9.]+) mV")
    if top is None or slice_ is None:
        finish()

    # The drops add in volts. The sum is judged against the lower of the two
    # supplies, which gives the larger share.
    supply_mv = min(top["supply_mv"], slice_["supply_mv"])
    for net in ("VDD", "VSS"):
        top_worst, top_at_pins = top[net]
        slice_worst = slice_[net][0]
        top_pct = 100 * top_worst / top["supply_mv"]
        slice_pct = 100 * slice_worst / slice_["supply_mv"]
        item(top_pct <= TOP_SHARE_PCT, f"top/{net}",
             f"{top_worst:.2f} mV ({top_pct:.2f} %), share {TOP_SHARE_PCT} %")
        item(slice_pct <= SLICE_SHARE_PCT, f"slice/{net}",
             f"{slice_worst:.2f} mV ({slice_pct:.2f} %), share {SLICE_SHARE_PCT} %")
        total = top_at_pins + slice_worst
        total_pct = 100 * total / supply_mv
        item(total_pct <= TOTAL_PCT, f"levels/{net}",
             f"{top_at_pins:.2f} mV at the slice pins and {slice_worst:.2f} mV inside, "
             f"{total:.2f} mV ({total_pct:.2f} % of {supply_mv:.0f} mV), limit {TOTAL_PCT} %")
    finish()


if __name__ == "__main__":
    main()
