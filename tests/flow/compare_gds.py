import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from concurrent.futures import ThreadPoolExecutor

import pya

USAGE = """usage: $PYTHON_EXE tests/flow/compare_gds.py [--full] BASE.gds NEW.gds

Compares the flattened layout of the top cells layer by layer (XOR of merged
shapes, and labels). Layers from M1 up may differ; any other layer may not.
--full XORs every layer over the whole block instead of around the changed
placements. Exit 0 for GDS SAME or GDS METAL ONLY, 1 for GDS BASE CHANGED,
2 on any error."""

# Metal and via layers of M1 and above, by GDS layer number, every datatype. Every other layer of the layer map is
# a base layer (wells, fins, gate, active, implants, local interconnect, V0, boundaries), which a metal-only change
# must leave as it was.
ROUTING_LAYERS = {
    19: "M1", 21: "V1", 20: "M2", 25: "V2", 30: "M3", 35: "V3", 40: "M4", 45: "V4", 50: "M5",
    55: "V5", 60: "M6", 65: "V6", 70: "M7", 75: "V7", 80: "M8", 85: "V8", 90: "M9", 95: "V9",
}

THREADS = 4
TILE_UM = 20.0
WINDOW_LIMIT = 10000  # changed placements on one layer beyond which the layer is compared in full
GDS_HEADER = b"\x00\x06\x00\x02"


class CompareError(Exception):
    pass


# LAYER MAP
# The layer properties of the platform name most layers. The LEF/DEF map of its technology file names the few that
# the layer properties leave unnamed (the die area on 235/0, which only the DEF stream writes).
def read_layer_map():
    platform = os.environ.get("PLATFORM_DIR") or (
        os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7") if os.environ.get("FLOW_HOME") else "")
    if not platform:
        raise CompareError("neither PLATFORM_DIR nor FLOW_HOME is set, so the ASAP7 layer map cannot be found")
    properties = os.path.join(platform, "KLayout", "asap7.lyp")
    technology = os.path.join(platform, "KLayout", "asap7.lyt")
    for path in (properties, technology):
        if not os.path.isfile(path):
            raise CompareError(f"layer map {path} not found")

    names = {}
    for node in ElementTree.parse(properties).getroot().iter("properties"):
        source = node.findtext("source", "")
        match = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", source)
        name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", node.findtext("name", ""))  # names repeat the layer number
        if match and name.strip():
            names[(int(match.group(1)), int(match.group(2)))] = " ".join(name.split())

    lefdef = ElementTree.parse(technology).getroot().find("reader-options/lefdef/layer-map")
    if lefdef is None or not lefdef.text:
        raise CompareError(f"no LEF/DEF layer map in {technology}")
    for name, layer, datatype in re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", lefdef.text):
        names.setdefault((int(layer), int(datatype)), name.strip())

    for number, routing_name in ROUTING_LAYERS.items():
        map_name = names.get((number, 0), "")
        if map_name.split(" ")[0].upper() != routing_name:
            raise CompareError(f"layer map names {number}/0 '{map_name}', expected {routing_name}")
    return names


# READING
def read_gds(path):
    if not os.path.isfile(path):
        raise CompareError(f"{path}: no such file")
    with open(path, "rb") as stream:
        if stream.read(4) != GDS_HEADER:
            raise CompareError(f"{path}: not a GDSII stream")
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CompareError(f"{path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CompareError(f"{path}: {len(tops)} top cells ({' '.join(cell.name for cell in tops[:5])})")
    if tops[0].bbox().empty():
        raise CompareError(f"{path}: top cell {tops[0].name} is empty")
    return layout


def layers_of(layout, path, names):
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        if info.layer < 0 or key not in names:
            raise CompareError(f"{path}: layer {info} is not in the ASAP7 layer map")
        layers[key] = index
    return layers


def text_key(text):
    return (text.string, text.x, text.y)


def cell_texts(cell, index):
    texts = collections.Counter()
    if index is not None:
        for text in pya.Texts(cell.begin_shapes_rec(index)).each():
            texts[text_key(text)] += 1
    return texts


# TOP CELL PLACEMENTS
# A placement is the child cell's name with one transformation, array members counted one by one.
def placements(layout, top):
    names = {cell.cell_index(): cell.name for cell in layout.each_cell()}
    keys = collections.Counter()
    for instance in top.each_inst():
        name = names[instance.cell_index]
        if instance.is_regular_array() or instance.is_complex():
            for trans in instance.cell_inst.each_cplx_trans():
                keys[placement_key(name, trans)] += 1
        else:
            trans = instance.trans
            keys[(name, trans.disp.x, trans.disp.y, trans.rot)] += 1
    return keys


def placement_key(name, trans):
    if trans.is_complex():
        return (name, trans.to_s())
    simple = trans.s_trans()
    return (name, simple.disp.x, simple.disp.y, simple.rot)


def placement_trans(key):
    if len(key) == 2:
        return pya.ICplxTrans.from_s(key[1])
    name, x, y, code = key
    return pya.ICplxTrans(pya.Trans(code % 4, code >= 4, x, y))


# FLAT OCCURRENCES
# Flat shape counts come from the hierarchy, cell shapes times cell occurrences, so nothing is flattened for them.
def occurrences(layout, top, keys):
    by_name = collections.Counter()
    for (name, *_), count in keys.items():
        by_name[name] += count
    counts = collections.Counter()
    counts[top.cell_index()] = 1
    for name, count in by_name.items():
        counts[layout.cell(name).cell_index()] += count
    for cell_index in layout.each_cell_top_down():
        if cell_index == top.cell_index() or not counts[cell_index]:
            continue
        for instance in layout.cell(cell_index).each_inst():
            counts[instance.cell_index] += counts[cell_index] * instance.size()
    return counts


def flat_counts(layout, counts, index):
    shapes = texts = 0
    if index is None:
        return 0, 0
    for cell_index, count in counts.items():
        cell_shapes = layout.cell(cell_index).shapes(index)
        cell_text_count = sum(1 for _ in cell_shapes.each(pya.Shapes.STexts))
        texts += count * cell_text_count
        shapes += count * (cell_shapes.size() - cell_text_count)
    return shapes, texts


# FULL COMPARISON
# One tiled pass XORs every layer given, with shapes taken from the whole hierarchy in each tile.
def full_xor(base, new, layer_pairs):
    processor = pya.TilingProcessor()
    processor.dbu = base.layout.dbu
    processor.tile_size(TILE_UM, TILE_UM)
    processor.threads = THREADS
    results = {}
    script = []
    for number, (key, base_index, new_index) in enumerate(layer_pairs):
        processor.input(f"a{number}", base.layout, base.top.cell_index(), base_index)
        processor.input(f"b{number}", new.layout, new.top.cell_index(), new_index)
        results[key] = pya.Region()
        processor.output(f"x{number}", results[key])
        script.append(f"_output(x{number}, a{number} ^ b{number});")
    processor.queue(" ".join(script))
    processor.execute("compare_gds")
    return results


class Side:
    def __init__(self, path, layout, names):
        self.layout = layout
        self.top = layout.top_cell()
        self.layers = layers_of(layout, path, names)
        self.keys = None
        self.counts = None

    def index(self, key):
        return self.layers.get(key)

    def ensure(self, key):
        if key not in self.layers:
            self.layers[key] = self.layout.layer(pya.LayerInfo(*key))
        return self.layers[key]

    def child_names(self):
        return {self.layout.cell(index).name for index in self.top.called_cells()}


def compare(base_path, new_path, full):
    start = time.time()
    names = read_layer_map()
    with ThreadPoolExecutor(2) as pool:
        base_layout, new_layout = pool.map(read_gds, (base_path, new_path))
    base = Side(base_path, base_layout, names)
    new = Side(new_path, new_layout, names)
    if base.layout.dbu != new.layout.dbu:
        raise CompareError(f"database units differ: {base.layout.dbu} and {new.layout.dbu} um")
    print(f"base {base_path}: top cell {base.top.name}, dbu {base.layout.dbu} um")
    print(f"new  {new_path}: top cell {new.top.name}, dbu {new.layout.dbu} um")
    print(f"read in {time.time() - start:.1f} s")

    # PLACEMENTS
    for side in (base, new):
        side.keys = placements(side.layout, side.top)
        side.counts = occurrences(side.layout, side.top, side.keys)
    only_base = base.keys - new.keys
    only_new = new.keys - base.keys
    only_base_cells = collections.Counter()
    only_new_cells = collections.Counter()
    for only, cells in ((only_base, only_base_cells), (only_new, only_new_cells)):
        for (name, *_), count in only.items():
            cells[name] += count
    print(f"top placements {sum(base.keys.values())} base, {sum(new.keys.values())} new, "
          f"{sum(only_base.values())} only in base, {sum(only_new.values())} only in new")

    # CELL DEFINITIONS
    # A cell of the same name whose content differs on a layer sends that layer to the full comparison.
    all_layers = sorted(set(base.layers) | set(new.layers))
    changed_cells = collections.defaultdict(list)
    common_cells = sorted(base.child_names() & new.child_names())
    for name in common_cells:
        base_cell = base.layout.cell(name)
        new_cell = new.layout.cell(name)
        for key in all_layers:
            base_index, new_index = base.index(key), new.index(key)
            base_region = pya.Region(base_cell.begin_shapes_rec(base_index)) if base_index is not None else pya.Region()
            new_region = pya.Region(new_cell.begin_shapes_rec(new_index)) if new_index is not None else pya.Region()
            texts_differ = cell_texts(base_cell, base_index) != cell_texts(new_cell, new_index)
            if texts_differ or not (base_region ^ new_region).is_empty():
                changed_cells[key].append(name)
    for key, cells in changed_cells.items():
        print(f"cell definitions differ on {key[0]}/{key[1]}: {' '.join(cells[:10])}")
    print(f"placements and {len(common_cells)} cell definitions compared at {time.time() - start:.1f} s")

    # LAYERS
    # Without a changed cell on a layer, the flat layouts can differ only where the top cells' own shapes differ or
    # where a placement is in one file alone, so the XOR is taken in those windows.
    results = {}
    full_layers = []
    for key in all_layers:
        base_index, new_index = base.index(key), new.index(key)
        changed_count = sum(count for side, only in ((base, only_base_cells), (new, only_new_cells))
                            if side.index(key) is not None for name, count in only.items()
                            if not side.layout.cell(name).bbox(side.index(key)).empty())
        if full or changed_cells[key] or changed_count > WINDOW_LIMIT:
            full_layers.append(key)
            continue
        changed = [(side, item) for side, only in ((base, only_base), (new, only_new)) if side.index(key) is not None
                   for item in only.elements() if not side.layout.cell(item[0]).bbox(side.index(key)).empty()]

        base_top = pya.Region(base.top.shapes(base_index)) if base_index is not None else pya.Region()
        new_top = pya.Region(new.top.shapes(new_index)) if new_index is not None else pya.Region()
        window = base_top ^ new_top
        base_texts = collections.Counter()
        new_texts = collections.Counter()
        for side, texts, index in ((base, base_texts, base_index), (new, new_texts, new_index)):
            if index is None:
                continue
            for shape in side.top.shapes(index).each(pya.Shapes.STexts):
                texts[text_key(shape.text)] += 1
        for side, item in changed:
            cell = side.layout.cell(item[0])
            trans = placement_trans(item)
            window.insert(cell.bbox(side.index(key)).transformed(trans))
            texts = base_texts if side is base else new_texts
            for text in pya.Texts(cell.begin_shapes_rec(side.index(key))).each():
                texts[text_key(text.transformed(trans))] += 1

        xor = pya.Region()
        if not window.is_empty():
            window.merge()
            flat = []
            for side in (base, new):
                index = side.index(key)
                if index is None:
                    flat.append(pya.Region())
                else:
                    iterator = pya.RecursiveShapeIterator(side.layout, side.top, index, window, False)
                    flat.append(pya.Region(iterator) & window)
            xor = flat[0] ^ flat[1]
        results[key] = (xor, base_texts != new_texts)

    if full_layers:
        layer_pairs = [(key, base.ensure(key), new.ensure(key)) for key in full_layers]
        for key, xor in full_xor(base, new, layer_pairs).items():
            base_texts = cell_texts(base.top, base.index(key))
            new_texts = cell_texts(new.top, new.index(key))
            results[key] = (xor, base_texts != new_texts)
    print(f"{len(all_layers) - len(full_layers)} layers compared in windows, {len(full_layers)} in full, "
          f"{THREADS} threads, {TILE_UM:g} um tiles")

    # REPORT
    print(f"{'layer':>7}  {'name':<18} {'class':<6} {'shapes base':>12} {'shapes new':>12} "
          f"{'texts base':>10} {'texts new':>10} {'xor um2':>12}  result")
    area_scale = base.layout.dbu ** 2
    differing = []
    for key in all_layers:
        xor, texts_differ = results[key]
        base_shapes, base_text_count = flat_counts(base.layout, base.counts, base.index(key))
        new_shapes, new_text_count = flat_counts(new.layout, new.counts, new.index(key))
        routing = key[0] in ROUTING_LAYERS
        different = not xor.is_empty() or texts_differ
        if different:
            differing.append((key, routing))
        print(f"{key[0]:>4}/{key[1]:<3} {names[key]:<18} {'metal' if routing else 'base':<6} {base_shapes:>12} "
              f"{new_shapes:>12} {base_text_count:>10} {new_text_count:>10} {xor.area() * area_scale:>12.5f}  "
              f"{'DIFFERENT' if different else 'SAME'}{' (labels)' if texts_differ else ''}")

    def label(key):
        return f"{names[key]} {key[0]}/{key[1]}"

    print(f"differing layers: {', '.join(label(key) for key, _ in differing) or 'none'}")
    print(f"compared in {time.time() - start:.1f} s")
    base_changed = [key for key, routing in differing if not routing]
    if base_changed:
        print(f"GDS BASE CHANGED (layers: {', '.join(label(key) for key in base_changed)})")
        return 1
    if differing:
        print(f"GDS METAL ONLY (layers: {', '.join(label(key) for key, _ in differing)})")
        return 0
    print("GDS SAME")
    return 0


def main(arguments):
    full = "--full" in arguments
    paths = [argument for argument in arguments if argument != "--full"]
    if len(paths) != 2 or any(path.startswith("-") for path in paths):
        print(USAGE)
        print("GDS COMPARE ERROR")
        return 2
    try:
        return compare(paths[0], paths[1], full)
    except Exception as error:
        print(f"ERROR {type(error).__name__}: {error}")
        print("GDS COMPARE ERROR")
        return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
