#!/usr/bin/env python3
"""Compare the masks of a base GDS and a metal-only ECO GDS of the block, layer by layer."""

import argparse
import gzip
import re
import sys
import time
from collections import Counter, defaultdict

import klayout.db as db

METAL = re.compile(r"M[1-9]|V[1-8]")
GDS_HEADER = b"\x00\x06\x00\x02"
LIST_LIMIT = 10


class CompareError(Exception):
    pass


def layer_names(path):
    """Names by (layer, datatype), from a map file or the layer map of a KLayout technology file."""
    names = defaultdict(list)
    with open(path) as handle:
        text = handle.read()
    for name, layer, datatype in re.findall(r"([\w.]+)\s*:\s*(\d+)/(\d+)", text):
        key = (int(layer), int(datatype))
        if name not in names[key]:
            names[key].append(name)
    if not names:
        raise CompareError(f"{path} names no layer")
    return dict(names)


def is_metal(names):
    # a layer that the map does not name, or names once as a base layer, counts as base
    return bool(names) and all(METAL.fullmatch(name.split(".")[0]) for name in names)


def check_header(path):
    try:
        with open(path, "rb") as handle:
            start = handle.read(2)
            handle.seek(0)
            if start == b"\x1f\x8b":
                head = gzip.GzipFile(fileobj=handle).read(4)
            else:
                head = handle.read(4)
    except OSError as error:
        raise CompareError(f"cannot read {path}: {error.strerror or error}")
    except EOFError as error:
        raise CompareError(f"cannot read {path}: {error}")
    if head != GDS_HEADER:
        raise CompareError(f"{path} is not a GDS file (it does not start with a HEADER record)")


def read_gds(path):
    check_header(path)
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CompareError(f"cannot read {path}: {str(error).splitlines()[0]}")
    tops = layout.top_cells()
    if not tops:
        raise CompareError(f"{path} has no top cell")
    if len(tops) > 1:
        raise CompareError(f"{path} has {len(tops)} top cells: {' '.join(sorted(c.name for c in tops)[:LIST_LIMIT])}")
    return layout


def microns(layout, value):
    return f"{value * layout.dbu:.4f}".rstrip("0").rstrip(".")


def place_text(layout, box):
    return (f"({microns(layout, box.left)}, {microns(layout, box.bottom)}; "
            f"{microns(layout, box.right)}, {microns(layout, box.top)})")


def plural(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


def wiring_cells(layout, metal_layers):
    """Cells whose shapes, their children's included, all lie on metal and via layers: the router's vias."""
    wiring = set()
    indexes = [(index, layout.get_info(index)) for index in layout.layer_indexes()]
    for cell in layout.each_cell():
        used = [info for index, info in indexes if not cell.bbox(index).empty()]
        if used and all((info.layer, info.datatype) in metal_layers for info in used):
            wiring.add(cell.cell_index())
    return wiring


def multiplicities(layout, top):
    """How often each cell is placed in the flattened top cell."""
    counts = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        if index == top.cell_index():
            continue
        total = 0
        for parent in layout.cell(index).each_parent_inst():
            total += counts.get(parent.parent_cell_index(), 0) * parent.child_inst().size()
        counts[index] = total
    return counts


def flat_shape_count(layout, counts, layer_index):
    return sum(count * layout.cell(index).shapes(layer_index).size() for index, count in counts.items() if count)


def hierarchy_differences(base_top, eco_top):
    """Every shape and instance that differs between cells of the same name, from KLayout's layout diff."""
    diff = db.LayoutDiff()
    state = {"cell": None, "layer": None}
    shapes = []
    instances = []
    errors = []

    # an exception inside an event does not reach compare, so it is kept and raised after;
    # the diff passes as many arguments as a handler names, hence the fixed signatures
    def keep(function, *arguments):
        try:
            function(*arguments)
        except Exception as error:
            errors.append(f"{type(error).__name__}: {error}")

    def begin_cell(cell_a, cell_b):
        state["cell"] = (cell_a or cell_b).name

    def begin_layer(info):
        state["layer"] = (info.layer, info.datatype)

    def add_shape(side, item):
        shapes.append((side, state["cell"], state["layer"], item.bbox()))

    # the diff hands out references to its own objects, which are gone after the event
    def add_instance(side, array):
        instances.append((side, state["cell"], array.dup()))

    def shape_handler(side):
        return lambda item, prop_id: keep(add_shape, side, item)

    def instance_handler(side):
        return lambda array, prop_id: keep(add_instance, side, array)

    diff.on_begin_cell += lambda cell_a, cell_b: keep(begin_cell, cell_a, cell_b)
    diff.on_begin_layer += lambda info, index_a, index_b: keep(begin_layer, info)
    for kind in ("box", "polygon", "path", "text", "edge", "edge_pair"):
        getattr(diff, f"on_{kind}_in_a_only").add(shape_handler("base"))
        getattr(diff, f"on_{kind}_in_b_only").add(shape_handler("eco"))
    diff.on_instance_in_a_only += instance_handler("base")
    diff.on_instance_in_b_only += instance_handler("eco")

    flags = (db.LayoutDiff.Verbose | db.LayoutDiff.NoLayerNames | db.LayoutDiff.NoProperties
             | db.LayoutDiff.NoTextDetails | db.LayoutDiff.DontSummarizeMissingLayers)
    identical = diff.compare(base_top, eco_top, flags, 0)
    if errors:
        raise CompareError(f"the layout diff failed: {errors[0]}")
    return identical, shapes, instances


def placements(layout, top, cell_name):
    """Boxes in the top cell that every placement of a cell covers."""
    cell = layout.cell(cell_name)
    if cell is None or cell.bbox().empty():
        return []
    iterator = db.RecursiveInstanceIterator(layout, top)
    iterator.targets = [cell.cell_index()]
    boxes = []
    while not iterator.at_end():
        boxes.append((iterator.trans() * iterator.inst_trans() * cell.bbox()))
        iterator.next()
    return boxes


def difference_windows(layouts, tops, shapes, instances):
    """Boxes of the top cell, per layer and for every layer, outside of which the flattened layouts are equal.

    Outside them both top cells hold the same shapes and the same placements of masters that the diff found
    equal, so the xor there is empty; --full computes it on the whole block instead.
    """
    per_layer = defaultdict(list)
    every_layer = []
    dirty = set()
    top_name = tops["base"].name
    for side, cell, layer, box in shapes:
        if cell == top_name:
            per_layer[layer].append(box.enlarged(1, 1))
        else:
            dirty.add(cell)
    for side, cell, array in instances:
        if cell == top_name:
            every_layer.append(array.bbox(layouts[side]).enlarged(1, 1))
        else:
            dirty.add(cell)
    for cell in dirty:
        for side in ("base", "eco"):
            every_layer.extend(box.enlarged(1, 1) for box in placements(layouts[side], tops[side], cell))
    return per_layer, every_layer, dirty


def instance_name(layout, top, array):
    box = array.bbox(layout)
    for inst in top.each_overlapping_inst(box):
        if inst.cell_index == array.cell_index and inst.cell_inst == array:
            name = inst.property(1)
            if name is not None:
                return str(name)
    return None


def instance_check(layouts, tops, wiring, instances):
    """Placed cells, fill included, that are not in both top cells with the same master, place and orientation."""
    top_name = tops["base"].name
    only = {"base": [], "eco": []}
    for side, cell, array in instances:
        if cell == top_name and array.cell_index not in wiring[side]:
            only[side].append(array)

    lines = []
    moved = defaultdict(list)
    for array in only["eco"]:
        moved[layouts["eco"].cell(array.cell_index).name].append(array)
    for array in only["base"]:
        master = layouts["base"].cell(array.cell_index).name
        name = instance_name(layouts["base"], tops["base"], array)
        label = f"{name} ({master})" if name else master
        where = position(layouts["base"], array)
        if moved[master]:
            other = moved[master].pop(0)
            lines.append(f"{label} at {where} in base is at {position(layouts['eco'], other)} in eco")
        else:
            lines.append(f"{label} at {where} is missing from eco")
    for master, arrays in moved.items():
        for array in arrays:
            name = instance_name(layouts["eco"], tops["eco"], array)
            label = f"{name} ({master})" if name else master
            lines.append(f"{label} at {position(layouts['eco'], array)} is only in eco")
    return lines


def position(layout, array):
    trans = array.trans
    text = f"({microns(layout, trans.disp.x)}, {microns(layout, trans.disp.y)}) {trans.to_s().split()[0]}"
    if array.is_complex():
        text += f" turned {array.cplx_trans.angle:g} degrees, magnified {array.cplx_trans.mag:g}"
    if array.is_regular_array():
        text += f" array {array.na}x{array.nb}"
    return text


def layer_xor(layouts, tops, indexes, window, threads, tile):
    """XOR of the flattened layer, inside the window unless it is None, and the count of texts that differ."""
    def iterator(side):
        if window is None:
            return db.RecursiveShapeIterator(layouts[side], tops[side], indexes[side])
        return db.RecursiveShapeIterator(layouts[side], tops[side], indexes[side], window, False)

    shapes = {side: iterator(side) for side in ("base", "eco")}
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.tile_size(tile, tile)
    processor.dbu = layouts["base"].dbu
    processor.input("a", shapes["base"])
    processor.input("b", shapes["eco"])
    result = db.Region()
    processor.output("x", result)
    if window is None:
        processor.queue("_output(x, a ^ b)")
    else:
        processor.input("w", window)
        processor.queue("_output(x, (a ^ b) & w)")
    processor.execute("mask xor")
    result.merge()

    texts = {}
    for side in ("base", "eco"):
        found = Counter()
        texts_iterator = iterator(side)
        texts_iterator.shape_flags = db.Shapes.STexts
        while not texts_iterator.at_end():
            text = texts_iterator.shape().text.transformed(texts_iterator.trans())
            found[(text.string, text.x, text.y)] += 1
            texts_iterator.next()
        texts[side] = found
    text_changes = sum(((texts["base"] - texts["eco"]) + (texts["eco"] - texts["base"])).values())
    return result, text_changes


def compare(args, lines):
    started = time.monotonic()
    names = layer_names(args.map)
    metal_layers = {key for key, value in names.items() if is_metal(value)}

    # both files, checked before the first long read
    check_header(args.base)
    check_header(args.eco)
    layouts = {"base": read_gds(args.base), "eco": read_gds(args.eco)}
    tops = {side: layout.top_cell() for side, layout in layouts.items()}
    if tops["base"].name != tops["eco"].name:
        raise CompareError(f"the top cells differ: {tops['base'].name} in base, {tops['eco'].name} in eco")
    base = layouts["base"]
    if abs(base.dbu - layouts["eco"].dbu) > 1e-12:
        raise CompareError(f"the database units differ: {base.dbu:g} um in base, {layouts['eco'].dbu:g} um in eco")
    lines.append(f"top cell {tops['base'].name} in both, database unit {base.dbu:g} um")
    read_done = time.monotonic()

    # layers of either file, in both layouts
    keys = set()
    for layout in layouts.values():
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    indexes = {key: {side: layout.layer(*key) for side, layout in layouts.items()} for key in sorted(keys)}

    # placed cells
    wiring = {side: wiring_cells(layout, metal_layers) for side, layout in layouts.items()}
    identical, shapes, instances = hierarchy_differences(tops["base"], tops["eco"])
    counts = {side: multiplicities(layout, tops[side]) for side, layout in layouts.items()}
    for side in layouts:
        placed = sum(count for index, count in counts[side].items()
                     if index not in wiring[side] and index != tops[side].cell_index())
        vias = sum(counts[side].get(index, 0) for index in wiring[side])
        lines.append(f"{side}: {placed} placed cells and {vias} vias in the flattened top cell")
    failures = []
    placed_lines = instance_check(layouts, tops, wiring, instances)
    if placed_lines:
        failures.append(f"{plural(len(placed_lines), 'placed cell')} moved, missing or added")
        for line in placed_lines[:LIST_LIMIT]:
            lines.append(f"FAIL instance {line}")
        if len(placed_lines) > LIST_LIMIT:
            lines.append(f"FAIL instance: {len(placed_lines) - LIST_LIMIT} more not listed")
    else:
        lines.append("placed cells: the same masters in the same places and orientations")

    # windows of the xor
    whole = args.full or (not identical and not shapes and not instances)
    if whole:
        reason = "as asked" if args.full else "because the layout diff found differences it did not list"
        per_layer, every_layer = {}, []
        lines.append(f"xor: the whole flattened top cell on every layer, {reason}")
    else:
        per_layer, every_layer, dirty = difference_windows(layouts, tops, shapes, instances)
        windows = len(every_layer) + sum(map(len, per_layer.values()))
        if windows:
            lines.append(f"xor: the flattened top cell in {plural(windows, 'window')} around the "
                         f"{plural(len(shapes), 'shape')} and {plural(len(instances), 'instance')} that differ "
                         f"and the placements of {plural(len(dirty), 'changed master')}")
        else:
            lines.append("xor: none needed, the layout diff finds both hierarchies equal")
    diff_done = time.monotonic()

    # layer by layer
    header = f"{'layer':<12} {'gds':<8} {'class':<6} {'status':<8} {'xor_um2':>12} {'shapes_base':>12} {'shapes_eco':>12}"
    lines.append(f"{header}  where")
    changed = {"metal": [], "base": []}
    for key, index in indexes.items():
        gds = f"{key[0]}/{key[1]}"
        name = "/".join(names.get(key, []))
        kind = "metal" if key in metal_layers else "base"
        before = flat_shape_count(base, counts["base"], index["base"])
        after = flat_shape_count(layouts["eco"], counts["eco"], index["eco"])
        boxes = every_layer + per_layer.get(key, [])
        area = 0.0
        where = ""
        # where the flat shape counts differ and the diff saw nothing, the whole layer is compared
        if whole or boxes or before != after:
            window = None
            if boxes:
                window = db.Region(boxes)
                window.merge()
            try:
                result, text_changes = layer_xor(layouts, tops, index, window, args.threads, args.tile)
            except RuntimeError as error:
                raise CompareError(f"the xor of {name or gds} failed: {str(error).splitlines()[0]}")
            area = result.area() * base.dbu * base.dbu
            parts = []
            if not result.is_empty():
                parts.append(f"{plural(result.count(), 'polygon')} within {place_text(base, result.bbox())}")
            if text_changes:
                parts.append(f"{plural(text_changes, 'text')} moved or changed")
            where = ", ".join(parts)
        status = "changed" if where else "same"
        lines.append(f"{name or '(unnamed)':<12} {gds:<8} {kind:<6} {status:<8} {area:>12.6f} "
                     f"{before:>12} {after:>12}  {where}".rstrip())
        if where:
            changed[kind].append((name or gds, area, where))
    xor_done = time.monotonic()

    for label, area, where in changed["base"]:
        lines.append(f"FAIL base layer {label} changed: xor {area:.6f} um2, {where}")
    if changed["base"]:
        failures.append(f"base layers changed: {' '.join(label for label, *_ in changed['base'])}")
    lines.append(f"time: read {read_done - started:.1f} s, hierarchy {diff_done - read_done:.1f} s, "
                 f"xor {xor_done - diff_done:.1f} s on {args.threads} threads, total {xor_done - started:.1f} s")
    metal_text = " ".join(label for label, *_ in changed["metal"]) or "none"
    if failures:
        lines.append(f"FAIL masks: {'; '.join(failures)}; metal and via layers changed: {metal_text}")
        return False
    lines.append(f"masks PASS: changed metal and via layers: {metal_text}")
    return True


def write_copy(args):
    """A copy of the base GDS with a placed cell moved or shapes added, for the report's own test."""
    metal_layers = {key for key, value in layer_names(args.map).items() if is_metal(value)}
    layout = read_gds(args.base)
    top = layout.top_cell()

    if args.move_one is not None:
        wiring = wiring_cells(layout, metal_layers)
        placed = [inst for inst in top.each_inst() if inst.cell_index not in wiring]
        if not 0 <= args.move_one < len(placed):
            raise CompareError(f"the top cell has {len(placed)} placed cells, no number {args.move_one}")
        target = placed[args.move_one]
        before = position(layout, target.cell_inst)
        target.transform(db.DTrans(args.step[0], args.step[1]))
        print(f"moved {target.property(1) or 'instance'} ({target.cell.name}) "
              f"from {before} to {position(layout, target.cell_inst)}")

    for layer, *corners in args.add_box or []:
        match = re.fullmatch(r"(\d+)/(\d+)", layer)
        if not match:
            raise CompareError(f"--add-box takes the layer as LAYER/DATATYPE, not {layer}")
        box = db.DBox(*map(float, corners))
        top.shapes(layout.layer(int(match.group(1)), int(match.group(2)))).insert(box)
        print(f"added {box} um on {layer}")

    layout.write(args.write)
    print(f"wrote {args.write}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="GDS of the routed base")
    parser.add_argument("--eco", help="GDS of the ECO layout")
    parser.add_argument("--map", required=True, help="layer map (.map, or a KLayout .lyt with its layer map)")
    parser.add_argument("--out", help="report file; the report is printed as well")
    parser.add_argument("--full", action="store_true",
                        help="xor every layer over the whole block, not only where the hierarchies differ")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=20.0, help="tile edge of the xor, um")
    parser.add_argument("--write", metavar="COPY", help="write a changed copy of --base instead of a report")
    parser.add_argument("--move-one", type=int, metavar="INDEX",
                        help="with --write: move the placed cell of this index in the top cell")
    parser.add_argument("--step", type=float, nargs=2, default=[0.054, 0.0], metavar=("DX", "DY"),
                        help="move of --move-one in um, one site by default")
    parser.add_argument("--add-box", nargs=5, action="append", metavar=("LAYER/DATATYPE", "X1", "Y1", "X2", "Y2"),
                        help="with --write: add a box in um to the top cell; may be repeated")
    args = parser.parse_args()

    if args.write:
        if args.move_one is None and not args.add_box:
            parser.error("--write needs --move-one or --add-box")
        try:
            write_copy(args)
        except CompareError as error:
            print(f"FAIL {error}")
            sys.exit(1)
        return
    if not args.eco or not args.out:
        parser.error("the report needs --eco and --out")
    if args.threads < 1:
        parser.error("--threads takes 1 or more")

    lines = [f"mask report: base {args.base}, eco {args.eco}, map {args.map}"]
    try:
        passed = compare(args, lines)
    except CompareError as error:
        lines.append(f"FAIL {error}")
        passed = False
    except Exception as error:
        lines.append(f"FAIL the comparison stopped: {type(error).__name__}: {error}")
        passed = False

    text = "\n".join(lines) + "\n"
    print(text, end="")
    with open(args.out, "w") as handle:
        handle.write(text)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
