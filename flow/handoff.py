import hashlib
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

final = Path("build/final")
handoff = Path("build/handoff")
signoff_report = Path("build/signoff/full/report.json")

copies = {
    "mgu.gds": final / "mgu.gds",
    "mgu_ss.lib": final / "mgu_ss.lib",
    "mgu_ff.lib": final / "mgu_ff.lib",
    "mgu_ss.spef": final / "mgu_ss.spef",
    "mgu_ff.spef": final / "mgu_ff.spef",
    "datapath.tcl": Path("flow/datapath.tcl"),
}
# Written by flow/views.tcl and flow/modes.tcl.
written = ["mgu.lef", "mgu.v", "mgu_physical.v", "mgu_func.sdc", "mgu_shift.sdc", "datapath_slots.tsv"]
views = sorted([*copies, *written, "signoff.txt", "README"])

# Anything that ties a constraint file to this machine or to the project's Tcl.
forbidden = [r"/work", r"/var", r"/opt", r"/home", r"/tmp", r"proc", r"\$::", r"\bsource\s", r"clock_arrival",
             r"clock_tree_built"]

readme = """\
MGU hand-off views
==================

These are the views of the MGU hard macro on ASAP7, written from the final
routed and extracted database of the flow. MANIFEST gives the commit they were
built from, with the size and SHA-256 of every file, and signoff.txt the
sign-off of that database.

Files
-----

==================== =========================================================
file                 contents
==================== =========================================================
mgu.gds              layout of the macro merged with the standard cells
mgu.lef              abstract with the outline, pins and obstructions
mgu_ss.lib           timing model at SS (0.63 V, 100 C)
mgu_ff.lib           timing model at FF
mgu.v                flat netlist without fillers, tap cells and decaps
mgu_physical.v       flat netlist of every placed cell
mgu_ss.spef          parasitics for the SS corner
mgu_ff.spef          parasitics for the FF corner
mgu_func.sdc         constraints of the functional mode
mgu_shift.sdc        constraints of scan shift
datapath.tcl         placement script of the filter lanes' pipeline registers
datapath_slots.tsv   slot of every scripted register in the routed macro
signoff.txt          sign-off verdict and figures, or why they are missing
==================== =========================================================

Layout
------

The SRAM (``fakeram7_256x32``) has no layout in the ASAP7 platform. Its
instances stay empty cells in mgu.gds, so the chip must merge the SRAM's own
layout under that cell name before DRC and LVS.

The abstract has the signal pins at their routed positions on {signal_layers}
and the VDD and VSS straps as supply pins on {supply_layers}. One obstruction
over the whole outline covers each routing layer from {lowest_cover} to {highest_cover},
so the chip routes nothing over the macro on those layers and its grid can
reach the supply pins.

Timing
------

Each timing model was written in a session of its own corner, from the
extracted design in the functional mode with the clock tree propagated.
Inputs carry setup and hold to their clock, and ``clk`` and ``pclk`` their
nominal insertion delay. Each output carries two clock-to-output arcs, one
for the longest path and one, with an SDF condition of the functional mode,
for the shortest. ``scan_en`` has no arc, because the functional mode holds
it at 0.

The arcs carry the block's derates (5% on cells and wires, 10% on the SRAM).
Each one was moved so that it gives the block's own slack at its corner, with
a BUFx2 driving every input, the port delays counted from the clock pins, and
at each load of the output tables. The driver's own delay is not in the arcs,
because the chip times its own drivers, and the chip must not derate the
macro's arcs again. The setup arcs of ``rst_n`` and ``presetn`` hold their
delay to the reset synchronizers without clock latency, so they match a
maximum delay of one core period that ignores the clock latency, as in the
block's own constraints.

The platform's extraction rules hold a single RC corner, so mgu_ff.spef is the
same extraction as mgu_ss.spef. The corners differ in their cell libraries
only.

The SDC files were written by OpenROAD from the project's constraints of each
mode, against the built clock tree. Port delays refer to the clock pin of a
register near the mean clock arrival (``-reference_pin``). ``scan_en`` is held
at 0 in the functional mode and at 1 in scan shift. In scan shift OpenSTA
passes no clock through a clock gate whose SE is held at 1, so the registers
behind the gates have no check in that mode.

Datapath placement
------------------

datapath.tcl runs inside the project's flow on the scanned netlist. The slot
list gives its result in the routed macro (lower-left corner in microns and
orientation), with instance names as in mgu.v.

Spare cells
-----------

The macro holds 26 islands of spare cells for metal-only fixes, named
``spare_NN_KIND_N`` in both netlists, with their tie nets ``spare_NN_tie_N``.
Every input is tied low by a tie cell of its island, the outputs are open, and
the spare flip-flops have their clock tied off, so they are not in the timing
views, the clock tree or the scan chains. The abstract covers them like the
rest of the macro.
"""


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def fail(message):
    print(f"handoff: {message}")
    sys.exit(1)


def signoff_summary():
    database = final / "mgu.odb"
    if not signoff_report.exists():
        return (f"No sign-off report was present ({signoff_report}) when these views were packaged.\n"
                "make signoff packages them again once the sign-off command has run.\n"), None
    report = json.loads(signoff_report.read_text())
    judged = report.get("inputs", {}).get(str(database))
    if judged != sha256(database):
        return (f"The sign-off report {signoff_report} judged another database ({judged}), so it is left out.\n"), None

    lines = [f"Sign-off of {report['name']}: {report['verdict']}", f"database {database} sha256 {judged}", ""]
    for name, check in report["checks"].items():
        lines.append(f"{check['status']:<8} {name}")
    lines.append("")
    for name, value in report["figures"].items():
        lines.append(f"{name:<40} {value}")
    return "\n".join(lines) + "\n", signoff_report


def package():
    handoff.mkdir(parents=True, exist_ok=True)
    for name, source in copies.items():
        if not source.is_file():
            fail(f"{source} is missing")
        shutil.copyfile(source, handoff / name)

    for mode in ["func", "shift"]:
        sdc = handoff / f"mgu_{mode}.sdc"
        if not sdc.is_file():
            fail(f"{sdc} is missing")
        text = sdc.read_text()
        found = [pattern for pattern in forbidden if re.search(pattern, text)]
        if found:
            fail(f"{sdc} is not self-contained, it holds {found}")

    summary, report = signoff_summary()
    (handoff / "signoff.txt").write_text(summary)
    (handoff / "signoff_report.json").unlink(missing_ok=True)
    if report:
        shutil.copyfile(report, handoff / "signoff_report.json")
    # The layer names in the README are read from the abstract.
    abstract = (handoff / "mgu.lef").read_text()
    layers = {"SIGNAL": set(), "SUPPLY": set()}
    for use, body in re.findall(r"\n  PIN \S+\n.*?USE (\w+) ;(.*?)\n  END ", abstract, re.S):
        layers["SIGNAL" if use == "SIGNAL" else "SUPPLY"].update(re.findall(r"LAYER (\S+) ;", body))
    obstructions = re.search(r"\n  OBS\n(.*?)\n  END\n", abstract, re.S)
    covered = re.findall(r"LAYER (\S+) ;", obstructions.group(1)) if obstructions else []
    if not layers["SIGNAL"] or not layers["SUPPLY"] or not covered:
        fail(f"{handoff / 'mgu.lef'} lacks signal pins, supply pins or obstructions")
    (handoff / "README").write_text(readme.format(signal_layers=" and ".join(sorted(layers["SIGNAL"])),
                                                  supply_layers=" and ".join(sorted(layers["SUPPLY"])),
                                                  lowest_cover=covered[0], highest_cover=covered[-1]))


def manifest():
    names = list(views)
    if (handoff / "signoff_report.json").exists():
        names.append("signoff_report.json")
    rows = []
    for name in sorted(names):
        path = handoff / name
        if not path.is_file() or path.stat().st_size == 0:
            fail(f"{path} is missing or empty")
        rows.append(f"{path.stat().st_size:>12}  {sha256(path)}  {name}")

    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True,
                             check=True).stdout.strip()
    header = [f"commit {commit}" + (" with local changes to tracked files" if changes else ""), "",
              f"{'bytes':>12}  {'sha256':<64}  file"]
    (handoff / "MANIFEST").write_text("\n".join(header + rows) + "\n")
    print(f"handoff: {len(rows)} files in {handoff}, commit {commit}")


# Every file that MANIFEST lists must still be there at its size.
def verify():
    listing = handoff / "MANIFEST"
    if not listing.is_file():
        fail(f"{listing} is missing")
    names = set()
    for line in listing.read_text().splitlines()[3:]:
        size, _, name = line.split()
        names.add(name)
        path = handoff / name
        if not path.is_file() or path.stat().st_size != int(size) or int(size) == 0:
            fail(f"{path} is missing, empty or changed since {listing} was written")
    missing = sorted(set(views) - names)
    if missing:
        fail(f"{listing} lacks {missing}")


steps = {"package": package, "manifest": manifest, "verify": verify}
if len(sys.argv) != 2 or sys.argv[1] not in steps:
    fail(f"usage: handoff.py {'|'.join(steps)}")
steps[sys.argv[1]]()
