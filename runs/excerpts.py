"""Write the committed excerpts of one run: runs/RUN/{layout.png, worst_paths.txt, congestion.txt, clock_tree.txt}.

Usage (from the repository root, after make signoff): python3 runs/excerpts.py RUN [BUILD]

The layout picture comes from flow/picture_dump.tcl and flow/picture.py, the clock figures from
tests/flow/clock_report.tcl on the final database, and the rest from the logs and sign-off reports of the
build folder. Every section that cannot be found stops the script with an error.
"""

import json
import os
import re
import subprocess
import sys
from pathlib import Path


def fail(message):
    sys.exit("excerpts: " + message)


def read(path):
    if not path.is_file():
        fail("missing %s" % path)
    return path.read_text()


def first_path(report, group):
    """The first full path of a path group in an OpenSTA report."""
    blocks = re.split(r"\n(?=Startpoint: )", report)
    for block in blocks:
        if re.search(r"^Path Group: %s$" % re.escape(group), block, re.M):
            end = block.find("slack (")
            if end < 0:
                fail("no slack line in a path of group %s" % group)
            return block[: block.index("\n", end) + 1].strip("\n")
    fail("no path of group %s" % group)


def main():
    if len(sys.argv) not in (2, 3):
        fail("usage: python3 runs/excerpts.py RUN [BUILD]")
    run = sys.argv[1]
    build = Path(sys.argv[2] if len(sys.argv) == 3 else "build")
    out = Path("runs") / run
    out.mkdir(parents=True, exist_ok=True)
    signoff = build / "signoff" / "full"

    # WORST PATHS
    sections = []
    for mode, corner, side in (("func", "SS", "setup"), ("func", "FF", "hold"), ("shift", "SS", "setup"),
                               ("shift", "FF", "hold")):
        name = "timing/%s/%s/%s.rpt" % (mode, corner, side)
        path = first_path(read(signoff / name), "clk")
        sections.append("== %s, mode %s, corner %s, worst path of clk (sign-off run of %s, report %s)\n\n%s\n"
                        % (side, mode, corner, run, name, path))
    (out / "worst_paths.txt").write_text("\n".join(sections))

    # CONGESTION
    log = read(build / "route" / "route.log")
    tables = re.findall(r"^Layer +Resource +Demand.*?\n.*?^Total .*?\n", log, re.M | re.S)
    lengths = re.findall(r"^\[INFO GRT-0018\] Total wirelength: .*$", log, re.M)
    routed = re.findall(r"^Total wire length = .*$", log, re.M)
    if not tables or not lengths or not routed:
        fail("no global-route table, global wire length or routed wire length in route.log")
    (out / "congestion.txt").write_text(
        "== global routing congestion, run %s (build/route/route.log)\n\n%s%s\n\n== detailed routing\n\n%s\n"
        % (run, tables[-1], lengths[-1], routed[-1]))

    # CLOCK TREE
    trunk = read(build / "cts" / "trunk.rpt")
    environment = dict(os.environ, CHECK_DB=str(build / "final" / "mgu.odb"))
    report = subprocess.run(["openroad", "-exit", "-no_init", "-threads", os.environ.get("THREADS", "8"),
                             "tests/flow/clock_report.tcl"], env=environment, capture_output=True, text=True)
    lines = [line for line in report.stdout.splitlines() if line.startswith("clk at SS")]
    if report.returncode != 0 or not lines:
        fail("tests/flow/clock_report.tcl gave no clock line (exit %d)" % report.returncode)
    checks = json.loads(read(signoff / "report.json"))["checks"]
    if "clocks" not in checks:
        fail("no clocks check in the sign-off report")
    clocks = checks["clocks"]
    items = "\n".join("        %s %s: %s" % (item["status"], item["name"], item["text"]) for item in clocks["items"])
    (out / "clock_tree.txt").write_text(
        "== clock tree, run %s (build/cts/trunk.rpt, estimated at SS)\n\n%s\n"
        "== tests/flow/clock_report.tcl on build/final/mgu.odb with its SPEF\n\n%s\n\n"
        "== sign-off clocks check\n\n%s  clocks\n%s\n" % (run, trunk, "\n".join(lines), clocks["status"].upper(), items))

    # LAYOUT PICTURE
    tsv = build / "final" / "picture.tsv"
    environment = dict(os.environ, PICTURE_DB=str(build / "final" / "mgu.odb"), PICTURE_TSV=str(tsv))
    subprocess.run(["openroad", "-exit", "-no_init", "flow/picture_dump.tcl"], env=environment, check=True,
                   capture_output=True)
    python = os.environ.get("PYTHON_EXE", "python3")
    subprocess.run([python, "flow/picture.py", str(tsv), str(out / "layout.png")], check=True)
    if not (out / "layout.png").is_file():
        fail("no layout picture written")
    print("excerpts of %s written to %s" % (run, out))


if __name__ == "__main__":
    main()
