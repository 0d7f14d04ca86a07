"""Cells per operator instance: synthesis with each operator and table kept as a module of its own.

Usage (from the repository root, with the environment of make): python3 runs/size_by_operator.py
Writes build/size/synth_kept.tcl, build/size/units.stat and build/size/operators.txt.
"""
import collections
import os
import re
import subprocess
import sys

KEPT = "mgu_fmul mgu_fadd mgu_rsqrt_table mgu_srgb_encode_table mgu_srgb_decode_table"


def parse(path):
    modules = collections.OrderedDict()
    name = None
    for line in open(path):
        heading = re.match(r"^=== (.+) ===", line)
        if heading:
            name = heading.group(1)
            modules[name] = collections.Counter()
            continue
        if name is None or name == "design hierarchy":
            continue
        total = re.match(r"^\s+(\d+)\s+cells$", line)
        if total:
            modules[name]["cells"] = int(total.group(1))
            continue
        cell = re.match(r"^\s+(\d+)\s+(\S+_ASAP7_75t_L|fakeram7_256x32)$", line)
        if cell:
            kind = "flop" if cell.group(2).startswith("DFF") else "other"
            modules[name][kind] += int(cell.group(1))
    modules.pop("design hierarchy", None)
    if not modules:
        sys.exit(f"no module statistics in {path}")
    return modules


def main():
    script = open("flow/synth.tcl").read()
    units_line = "mgu_skid_buffer mgu_sync mgu_reset_sync}"
    if units_line not in script or "set out build/synth" not in script:
        sys.exit("flow/synth.tcl no longer has the unit list or output folder this script edits")
    script = script.replace(units_line, units_line[:-1] + " " + KEPT + "}")
    script = script.replace("set out build/synth", "set out build/size")
    os.makedirs("build/size", exist_ok=True)
    with open("build/size/synth_kept.tcl", "w") as handle:
        handle.write(script)
    subprocess.run(["yosys", "-q", "-l", "build/size/synth.log", "-c", "build/size/synth_kept.tcl"], check=True)
    modules = parse("build/size/units.stat")
    lines = []
    for name, counts in modules.items():
        lines.append(f"{name:64s} {counts['cells']:7d} cells {counts['flop']:6d} flops")
    lines.append(f"total {sum(counts['cells'] for counts in modules.values())}")
    with open("build/size/operators.txt", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[-1:]))


if __name__ == "__main__":
    main()
