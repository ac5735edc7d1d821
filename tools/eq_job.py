"""Writes the equivalence job of one level: python3 tools/eq_job.py LEVEL JOB WALL LIB..."""
import sys

level, job, wall = sys.argv[1], sys.argv[2], sys.argv[3]
libraries = sys.argv[4:]

clocks = {"wsb_slice": ["core_clk"], "wsb_top": ["core_clk", "tck"]}[level]
constants = {"wsb_slice": {"scan_en": 0}, "wsb_top": {"scan_en": 0, "test_mode": 0}}[level]

lines = [
    "input_paths:",
    "  - ['in/ref.v', 'in/ref.v.boxes']",
    "  - ['in/netlist.v', 'in/ref.v.boxes']",
    f"verilog_design1_top: '{level}'",
    f"verilog_design2_top: '{level}'",
    "liberty_files: [" + ", ".join(f"'{path}'" for path in libraries) + "]",
    "mode: replace",
    "golden_x: dont_care",
    "coarse_cells: true",
    "clock: [" + ", ".join(f"'{clock}'" for clock in clocks) + "]",
    "constants: {" + ", ".join(f"{name}: {value}" for name, value in constants.items()) + "}",
    "hints: ['in/stages']",
    "threads: 4",
    f"budget_wall_s: {wall}",
    "report_json: report.json",
    "log_file: eqcheck_detail.log",
]
# the top has core_clk, tck and the divided cfg_clk, whose crossings the
# sign-off command judges instead
if len(clocks) > 1:
    lines.append("control_rule: off")
with open(job, "w") as out:
    out.write("\n".join(lines) + "\n")
