#!/usr/bin/env python3

import argparse
import gzip
import re
import sys

# Ulexite-WSB requirements, Floorplan: SLVT at most 35 % of cells and hold
# buffers under 7 % of cell area.
SLVT_LIMIT_PCT = 35.0
HOLD_LIMIT_PCT = 7.0

# Physical-only classes that are neither counted nor measured. Blocks (SRAMs
# and hardened slices) are left out too, since the limits are on cells.
SKIPPED_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP", "BLOCK", "PAD", "COVER")

# The hold repair names each buffer it inserts hold<number>, so a register
# such as hold_cycles[0] is not one of them.
HOLD_NAME = re.compile(r"^hold\d+$")

results = []


def item(ok, name, detail):
    results.append(ok)
    print(f"{'PASS' if ok else 'FAIL'} {name} {detail}")


def finish():
    failed = results.count(False)
    print(f"cell mix check: {len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_lef(path, masters):
    name = None
    with open_text(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                name = words[1]
                masters[name] = {"class": "", "area": None}
            elif name and words[0] == "CLASS":
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE" and len(words) >= 4:
                masters[name]["area"] = float(words[1]) * float(words[3])
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None


def def_instances(path):
    instances = []
    inside = False
    with open_text(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                words = line.split()
                if len(words) >= 3 and words[0] == "-":
                    instances.append((words[1], words[2]))
    if not inside:
        raise ValueError("no COMPONENTS section")
    return instances


def verilog_instances(path, masters):
    instances = []
    pattern = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open_text(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(1) in masters:
                instances.append((match.group(2).lstrip("\\"), match.group(1)))
    return instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="final DEF or Verilog netlist of the level")
    parser.add_argument("--lef", action="append", default=[], help="cell and macro LEF, once a file")
    parser.add_argument("--name", default="", help="level name for the items")
    args = parser.parse_args()
    level = args.name or args.layout

    masters = {}
    for path in args.lef:
        try:
            read_lef(path, masters)
        except OSError as error:
            item(False, f"inputs/{level}", f"cannot read LEF {path}: {error}")
            finish()
    if not any(entry["class"] == "CORE" for entry in masters.values()):
        item(False, f"inputs/{level}", "no standard cell in the LEF files given")
        finish()

    try:
        if re.search(r"\.def(\.gz)?$", args.layout):
            instances = def_instances(args.layout)
        else:
            instances = verilog_instances(args.layout, masters)
    except (OSError, ValueError) as error:
        item(False, f"inputs/{level}", f"cannot read {args.layout}: {error}")
        finish()

    unknown = sorted({master for _, master in instances if master not in masters or masters[master]["area"] is None})
    if unknown:
        item(False, f"inputs/{level}", f"{len(unknown)} masters without a LEF size, first {unknown[0]}")
        finish()

    cells = 0
    slvt = 0
    cell_area = 0.0
    hold_buffers = 0
    hold_area = 0.0
    skipped = 0
    for name, master in instances:
        entry = masters[master]
        if entry["class"].startswith(SKIPPED_CLASSES):
            skipped += 1
            continue
        cells += 1
        cell_area += entry["area"]
        if master.endswith("_SL"):
            slvt += 1
        if HOLD_NAME.match(name):
            hold_buffers += 1
            hold_area += entry["area"]
    if cells == 0:
        item(False, f"inputs/{level}", f"no standard cell instance in {args.layout}")
        finish()
    item(True, f"inputs/{level}", f"{cells} cells, {cell_area:.1f} um2, {skipped} taps, fillers, endcaps and blocks left out")

    slvt_pct = 100.0 * slvt / cells
    item(slvt_pct <= SLVT_LIMIT_PCT, f"slvt_share/{level}",
         f"{slvt} of {cells} cells ({slvt_pct:.1f} %), limit {SLVT_LIMIT_PCT:.0f} %")
    hold_pct = 100.0 * hold_area / cell_area
    item(hold_pct < HOLD_LIMIT_PCT, f"hold_buffer_area/{level}",
         f"{hold_buffers} buffers, {hold_area:.1f} of {cell_area:.1f} um2 ({hold_pct:.2f} %), limit {HOLD_LIMIT_PCT:.0f} %")
    finish()


if __name__ == "__main__":
    main()
