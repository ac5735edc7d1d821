#!/usr/bin/env python3
"""Write wrappers that give the kit's RVT cell models the LVT and SLVT names.

The kit ships behavioral models for the RVT cells only. A netlist that mixes
thresholds instantiates the same cells with the _L and _SL suffixes, and each
wrapper passes every pin to the RVT model.
"""

import re
import sys
from pathlib import Path

HEADER = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\s*(?:\(([^)]*)\))?\s*;", re.M)
DIRECTION = re.compile(r"^\s*(input|output|inout)\s+([^;]+);", re.M)
FLAVORS = ("L", "SL")


def cells(text):
    for match in HEADER.finditer(text):
        body = text[match.end():text.index("endmodule", match.end())]
        directions = {}
        for kind, names in DIRECTION.findall(body):
            for name in names.split(","):
                directions[name.strip()] = kind
        pins = [pin.strip() for pin in (match.group(2) or "").split(",") if pin.strip()]
        yield match.group(1), pins, directions


def wrapper(base, flavor, pins, directions):
    if not pins:
        return f"module {base}_ASAP7_75t_{flavor};\nendmodule"
    lines = [f"module {base}_ASAP7_75t_{flavor} ({', '.join(pins)});"]
    for pin in pins:
        lines.append(f"  {directions[pin]} {pin};")
    connections = ", ".join(f".{pin}({pin})" for pin in pins)
    lines.append(f"  {base}_ASAP7_75t_R u_rvt ({connections});")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: cell_flavors.py OUTPUT MODEL.v ...")
    output = Path(sys.argv[1])
    seen = set()
    modules = []
    for model in sys.argv[2:]:
        for base, pins, directions in cells(Path(model).read_text()):
            if base in seen:
                continue
            seen.add(base)
            for flavor in FLAVORS:
                modules.append(wrapper(base, flavor, pins, directions))
    if not modules:
        sys.exit("no RVT cell found in the models")
    output.write_text("`timescale 1ns/10ps\n" + "\n\n".join(modules) + "\n")
    print(f"{len(seen)} cells, {len(modules)} wrappers in {output}")


if __name__ == "__main__":
    main()
