"""Copies a netlist with its scan_out port turned into a wire, for the equivalence check."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
text = re.sub(r"\boutput\s+(\[[^\]]+\]\s*)?scan_out\s*;", lambda m: "wire " + (m.group(1) or "") + "scan_out;", text)
header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
if header:
    ports = [port.strip() for port in header.group(1).split(",")]
    kept = ", ".join(port for port in ports if port and port != "scan_out")
    text = text[: header.start(1)] + kept + text[header.end(1):]
open(target, "w").write(text)
