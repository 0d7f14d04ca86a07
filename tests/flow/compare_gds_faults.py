import os
import sys

import pya

USAGE = "usage: $PYTHON_EXE tests/flow/compare_gds_faults.py BASE.gds OUT_DIR"

SITE_UM = 0.054  # placement site of the ASAP7 standard cells
M2_PITCH_UM = 0.036
M2 = pya.LayerInfo(20, 0)
UNMAPPED = pya.LayerInfo(123, 0)  # a layer number that the ASAP7 layer map does not name
MOVED_MASTER = "BUFx2_ASAP7_75t_L"


def write(layout, path, library_name="LIB"):
    options = pya.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_libname = library_name
    layout.write(path, options)
    print(f"wrote {path}")


def main(arguments):
    if len(arguments) != 2:
        sys.exit(USAGE)
    base_path, out = arguments
    if not os.path.isfile(base_path):
        sys.exit(f"compare_gds_faults: no file {base_path}")
    os.makedirs(out, exist_ok=True)
    layout = pya.Layout()
    layout.read(base_path)
    top = layout.top_cell()
    dbu = layout.dbu

    # UNCHANGED COPY
    # Written again by KLayout, with a new date and another library name, so its bytes differ from the base.
    write(layout, os.path.join(out, "same.gds"), "MGU_COPY")

    # STANDARD CELL MOVED BY ONE SITE
    # The lowest, then westmost, buffer of its kind is taken, so each run moves the same cell.
    master = layout.cell(MOVED_MASTER)
    if master is None:
        sys.exit(f"compare_gds_faults: no cell {MOVED_MASTER} in {base_path}")
    buffers = [instance for instance in top.each_inst() if instance.cell_index == master.cell_index()]
    if not buffers:
        sys.exit(f"compare_gds_faults: no placement of {MOVED_MASTER} in {top.name}")
    buffer = min(buffers, key=lambda instance: (instance.trans.disp.y, instance.trans.disp.x))
    original = buffer.trans
    step = round(SITE_UM / dbu)
    buffer.trans = pya.Trans(pya.Vector(step, 0)) * original
    print(f"moved {MOVED_MASTER} at {original.disp.x * dbu:.3f} {original.disp.y * dbu:.3f} um "
          f"by {step * dbu:.3f} um east")
    write(layout, os.path.join(out, "moved.gds"))
    buffer.trans = original

    # ONE M2 WIRE MOVED BY ONE TRACK
    # Shapes of 10 um and more are left out, so the wire is a signal and not a rail.
    m2 = layout.find_layer(M2)
    if m2 is None:
        sys.exit(f"compare_gds_faults: no M2 layer in {base_path}")
    wires = [shape for shape in top.shapes(m2).each(pya.Shapes.SBoxes | pya.Shapes.SPolygons | pya.Shapes.SPaths)
             if shape.bbox().width() < round(10.0 / dbu)]
    if not wires:
        sys.exit(f"compare_gds_faults: no M2 wire in {top.name}")
    wire = min(wires, key=lambda shape: (shape.bbox().bottom, shape.bbox().left))
    box = wire.bbox()
    pitch = round(M2_PITCH_UM / dbu)
    wire.transform(pya.Trans(0, pitch))
    print(f"moved M2 wire {box.left * dbu:.3f} {box.bottom * dbu:.3f} to {box.right * dbu:.3f} {box.top * dbu:.3f} um "
          f"by {pitch * dbu:.3f} um north")
    write(layout, os.path.join(out, "metal.gds"))
    wire.transform(pya.Trans(0, -pitch))

    # SHAPE ON A LAYER OUTSIDE THE MAP
    unmapped = layout.layer(UNMAPPED)
    top.shapes(unmapped).insert(pya.Box(0, 0, round(1.0 / dbu), round(1.0 / dbu)))
    write(layout, os.path.join(out, "unmapped.gds"))


if __name__ == "__main__":
    main(sys.argv[1:])
