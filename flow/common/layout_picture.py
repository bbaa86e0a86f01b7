#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

ORIENTATIONS = {
    "N": db.Trans.R0,
    "W": db.Trans.R90,
    "S": db.Trans.R180,
    "E": db.Trans.R270,
    "FN": db.Trans.M90,
    "FS": db.Trans.M0,
    "FW": db.Trans.M45,
    "FE": db.Trans.M135,
}

CLOCK_NETS = "clk clock_trunk_* clock_bar clock_leg_* clock_tap_* clock_spine*"
CLOCK_CELLS = "htree_*"
PIN_GROUPS = "eviction=ev* AXI=m_axi_* APB=apb_*"


def fail(message):
    sys.exit(f"FAIL {message}")


def kit_layers(technology):
    with open(technology) as handle:
        text = handle.read()
    block = re.search(r"<lefdef>.*?<layer-map>(.*?)</layer-map>", text, re.S)
    if block is None:
        fail(f"no LEF/DEF layer map in {technology}")
    layers = {}
    for name, number, datatype in re.findall(r"'([^' ]+) : (\d+)/(\d+)'", block.group(1)):
        layers[name] = (int(number), int(datatype))
    return layers


def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro is not None:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def read_def(path, wanted_net, wanted_component):
    units = None
    section = None
    statement = None
    statements = {"COMPONENTS": [], "PINS": [], "NETS": []}

    with open(path) as handle:
        for line in handle:
            if statement is not None:
                words = line.split()
                statement.extend(words)
                if words and words[-1] == ";":
                    statements[section].append(statement)
                    statement = None
                continue

            text = line.lstrip()
            if text.startswith("- "):
                if section is None:
                    continue
                words = text.split()
                name = words[1]
                if section == "PINS" or (section == "NETS" and wanted_net(name)) or (
                    section == "COMPONENTS" and wanted_component(name, words[2])
                ):
                    if words[-1] == ";":
                        statements[section].append(words)
                    else:
                        statement = words
                continue

            words = text.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] in statements:
                section = words[0]
            elif words[0] == "END":
                section = None

    if units is None:
        fail(f"no UNITS in {path}")
    return units, statements


def placement(tokens, index):
    # tokens[index] is PLACED, FIXED or COVER: ( x y ) orientation
    x, y = float(tokens[index + 2]), float(tokens[index + 3])
    return x, y, tokens[index + 5]


def pin_shapes(pins, units):
    shapes = []
    for tokens in pins:
        if "USE" in tokens and tokens[tokens.index("USE") + 1] in ("POWER", "GROUND"):
            continue
        rectangles = []
        index = 0
        while index < len(tokens):
            word = tokens[index]
            if word == "PORT":
                rectangles = []
            elif word == "LAYER":
                first = tokens.index("(", index)
                x1, y1 = float(tokens[first + 1]), float(tokens[first + 2])
                x2, y2 = float(tokens[first + 5]), float(tokens[first + 6])
                rectangles.append(db.DBox(x1 / units, y1 / units, x2 / units, y2 / units))
                index = first + 7
                continue
            elif word in ("PLACED", "FIXED", "COVER"):
                x, y, orientation = placement(tokens, index)
                trans = db.DTrans(ORIENTATIONS[orientation], db.DVector(x / units, y / units))
                shapes.extend((tokens[1], trans * box) for box in rectangles)
            index += 1
    return shapes


def clock_segments(nets, layer_names, units):
    segments = []
    for tokens in nets:
        layer = None
        last = None
        virtual = False
        index = 0
        while index < len(tokens):
            word = tokens[index]
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
                layer = tokens[index + 1]
                last = None
                index += 2
                continue
            if word == "RECT":
                index += 6
                continue
            if word == "VIRTUAL":
                virtual = True
            elif word == "(" and layer is not None:
                x = last[0] if tokens[index + 1] == "*" else float(tokens[index + 1]) / units
                y = last[1] if tokens[index + 2] == "*" else float(tokens[index + 2]) / units
                if last is not None and not virtual and layer in layer_names:
                    segments.append((tokens[1], layer, last, (x, y)))
                last = (x, y)
                virtual = False
                index = tokens.index(")", index)
            index += 1
    return segments


def placed_cells(components, units):
    cells = []
    for tokens in components:
        for keyword in ("PLACED", "FIXED"):
            if keyword in tokens:
                x, y, orientation = placement(tokens, tokens.index(keyword))
                cells.append((tokens[1], tokens[2], x / units, y / units, orientation))
    return cells


def placed_centre(size, x, y, orientation):
    if orientation in ("E", "W", "FE", "FW"):
        return db.DPoint(x + size.height() / 2, y + size.width() / 2)
    return db.DPoint(x + size.width() / 2, y + size.height() / 2)


def centred_text(label, point, horizontal=db.HAlign.HAlignCenter, vertical=db.VAlign.VAlignCenter):
    text = db.DText(label, db.DTrans(db.DVector(point)))
    text.halign = horizontal
    text.valign = vertical
    return text


def free_spot(outline, blocked, size):
    # the centre of a partition usually falls on a macro column
    for fraction in (0.5, 0.7, 0.3, 0.8, 0.2):
        point = db.DPoint(outline.left + fraction * outline.width(), outline.center().y)
        label = db.DBox(point, point).enlarged(size.x / 2, size.y / 2)
        if not any(box.overlaps(label) for box in blocked):
            return point
    return outline.center()


def group_label(label, boxes, die, outline, gap):
    group = db.DBox()
    for box in boxes:
        group += box
    centre = group.center()
    if not die.inside(centre):
        return centred_text(label, centre)
    if group.width() < group.height():
        if centre.x > outline.center().x:
            return centred_text(label, db.DPoint(group.left - gap, centre.y), db.HAlign.HAlignRight)
        return centred_text(label, db.DPoint(group.right + gap, centre.y), db.HAlign.HAlignLeft)
    if centre.y > outline.center().y:
        return centred_text(label, db.DPoint(centre.x, group.bottom - gap), vertical=db.VAlign.VAlignTop)
    return centred_text(label, db.DPoint(centre.x, group.top + gap), vertical=db.VAlign.VAlignBottom)


def instance_boxes(cell, boundary, standard_cells, skipped):
    region = db.Region()
    for instance in cell.each_inst():
        child = instance.cell
        if child.cell_index() in standard_cells and not matches(child.name, skipped):
            region.insert(instance.bbox(boundary))
    return region.merged()


def main():
    parser = argparse.ArgumentParser(description="Render a routed top with its partitions to a small PNG.")
    parser.add_argument("--gds", required=True, help="streamed top GDS with the partitions' layouts")
    parser.add_argument("--def", dest="def_file", required=True, help="the top's routed DEF")
    parser.add_argument("--technology", required=True, help="the kit's KLayout technology file (.lyt)")
    parser.add_argument("--lef", nargs="*", default=[], help="LEFs of macros without a layout of their own")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--height", type=int, default=1100)
    parser.add_argument("--clock-nets", default=CLOCK_NETS)
    parser.add_argument("--clock-cells", default=CLOCK_CELLS)
    parser.add_argument("--clock-layers", default="M6 M7")
    parser.add_argument("--power-layers", default="M8 M9", help="drawn as centre lines; empty to leave out")
    parser.add_argument("--pin-groups", default=PIN_GROUPS, help="labels of pin groups, as label=pattern,pattern")
    parser.add_argument("--skip-cells", default="FILLER*", help="cells left out of the cell area, so that it shows where logic stands")
    args = parser.parse_args()

    for path in [args.gds, args.def_file, args.technology, *args.lef]:
        if not os.path.isfile(path):
            fail(f"no input {path}")

    # kit layers
    kit = kit_layers(args.technology)
    clock_layers = args.clock_layers.split()
    power_layers = args.power_layers.split()
    for name in ["BOUNDARY", "DIEAREA", *clock_layers, *power_layers]:
        if name not in kit:
            fail(f"layer {name} is not in the layer map of {args.technology}")

    # source layout
    source = db.Layout()
    source.read(args.gds)
    if len(source.top_cells()) != 1:
        fail(f"{args.gds} has {len(source.top_cells())} top cells")
    top = source.top_cell()
    source_layer = {}
    for name in ["BOUNDARY", "DIEAREA", *power_layers]:
        index = source.find_layer(*kit[name])
        if index is None:
            fail(f"layer {name} {kit[name][0]}/{kit[name][1]} is absent from {args.gds}")
        source_layer[name] = index
    boundary = source_layer["BOUNDARY"]
    outline = source_layer["DIEAREA"]
    standard_cells = {cell.cell_index() for cell in source.each_cell() if not cell.shapes(boundary).is_empty()}
    skipped = args.skip_cells.split()

    partitions = []
    for instance in top.each_inst():
        child = instance.cell
        if not child.shapes(outline).is_empty() and child.cell_index() not in standard_cells:
            partitions.append(instance)
    if not partitions:
        fail(f"no partition with a {kit['DIEAREA']} outline in {args.gds}")

    # design data
    net_patterns = args.clock_nets.split()
    cell_patterns = args.clock_cells.split()
    partition_names = {instance.cell.name for instance in partitions}
    units, statements = read_def(
        args.def_file,
        lambda name: matches(name, net_patterns),
        lambda name, cell: cell in partition_names or matches(name, cell_patterns),
    )
    segments = clock_segments(statements["NETS"], clock_layers, units)
    if not segments:
        fail(f"no wires on {args.clock_layers} for the nets {args.clock_nets} in {args.def_file}")
    pins = pin_shapes(statements["PINS"], units)
    if not pins:
        fail(f"no signal pins in {args.def_file}")
    components = placed_cells(statements["COMPONENTS"], units)
    sizes = macro_sizes(args.lef)

    # picture layers, drawn bottom to top
    layout = db.Layout()
    layout.dbu = source.dbu
    picture = layout.create_cell(top.name)
    styles = [
        ("partition cells", 0xa9c4de, 0xa9c4de, 0),
        ("spine cells", 0xe8962e, 0xe8962e, 0),
        ("register files", 0x22338a, 0x101a50, 1),
        ("partition outline", None, 0x303030, 2),
        ("die outline", None, 0x000000, 2),
        ("power", None, 0x606060, 1),
        ("clock", 0xe0001b, 0xe0001b, 0),
        ("clock buffers", 0xe0001b, 0x000000, 1),
        ("pins", 0x00a651, 0x00502a, 1),
        ("text", None, 0x000000, 1),
    ]
    layer = {}
    for number, (name, _, _, _) in enumerate(styles, 1):
        layer[name] = layout.layer(number, 0, name)

    # cell area
    picture.shapes(layer["spine cells"]).insert(instance_boxes(top, boundary, standard_cells, skipped))
    for shape in top.shapes(outline).each():
        picture.shapes(layer["die outline"]).insert(shape.polygon)
    die = top.dbbox_per_layer(outline)
    die_polygons = [shape.dpolygon for shape in top.shapes(outline).each()]
    if len(die_polygons) != 1:
        fail(f"{top.name} has {len(die_polygons)} shapes on {kit['DIEAREA']}, not one")

    # partitions and their macros
    for instance in partitions:
        child = instance.cell
        cells = instance_boxes(child, boundary, standard_cells, skipped)
        macros = db.Region()
        for inner in child.each_inst():
            macro = inner.cell
            if macro.cell_index() in standard_cells or not macro.bbox().empty():
                continue
            # the register files are streamed as empty cells, so their outline comes from the LEF
            if macro.name not in sizes:
                fail(f"{macro.name} has no layout in {args.gds} and no SIZE in the given LEFs")
            width, height = sizes[macro.name]
            macros.insert(db.DBox(0, 0, width, height).to_itype(source.dbu).transformed(inner.cplx_trans))
        if macros.is_empty():
            fail(f"no register-file macros found in {child.name}")
        trans = instance.cplx_trans
        picture.shapes(layer["partition cells"]).insert(cells.transformed(trans))
        picture.shapes(layer["register files"]).insert(macros.transformed(trans))
        picture.shapes(layer["partition outline"]).insert(
            db.Region(child.shapes(outline)).transformed(trans)
        )

    # power mesh as centre lines
    for name in power_layers:
        for shape in top.shapes(source_layer[name]).each():
            box = shape.dbbox()
            centre = box.center()
            if box.width() > box.height():
                strap = db.DEdge(box.left, centre.y, box.right, centre.y)
            else:
                strap = db.DEdge(centre.x, box.bottom, centre.x, box.top)
            picture.shapes(layer["power"]).insert(strap)

    # clock tree
    wire = 1.2
    for _, _, start, end in segments:
        path = db.DPath([db.DPoint(*start), db.DPoint(*end)], wire, wire / 2, wire / 2)
        picture.shapes(layer["clock"]).insert(path)
    marker = 3.0
    buffers = [component for component in components if component[1] not in partition_names]
    if not buffers:
        fail(f"no cells {args.clock_cells} in {args.def_file}")
    for _, cell_name, x, y, orientation in buffers:
        cell = source.cell(cell_name)
        if cell is None:
            fail(f"{cell_name} is not in {args.gds}")
        centre = placed_centre(cell.dbbox_per_layer(boundary), x, y, orientation)
        picture.shapes(layer["clock buffers"]).insert(db.DBox(centre, centre).enlarged(marker / 2, marker / 2))

    # pins, enlarged
    grow = 0.8
    for _, box in pins:
        picture.shapes(layer["pins"]).insert(box.enlarged(grow, grow))

    # labels
    text = picture.shapes(layer["text"])
    register_files = [shape.dbbox() for shape in picture.shapes(layer["register files"]).each()]
    for name, cell_name, x, y, orientation in components:
        if cell_name in partition_names:
            size = source.cell(cell_name).dbbox_per_layer(outline)
            centre = placed_centre(size, x, y, orientation)
            placed = db.DBox(centre, centre).enlarged(size.width() / 2, size.height() / 2)
            text.insert(centred_text(name, free_spot(placed, register_files, db.DVector(16.0, 5.0))))
    for group in args.pin_groups.split():
        label, _, patterns = group.partition("=")
        boxes = [box for name, box in pins if matches(name, patterns.split(","))]
        if not boxes:
            fail(f"no pins {patterns} in {args.def_file}")
        text.insert(group_label(label, boxes, die_polygons[0], die, 2.0))

    # legend under the die
    entries = [
        ("spine cells", f"{top.name} cells"),
        ("partition cells", f"{', '.join(sorted(partition_names))} cells"),
        ("register files", "register files"),
        ("clock", f"clock tree on {'/'.join(clock_layers)}, buffers"),
        ("pins", "pins, enlarged"),
    ]
    if power_layers:
        entries.append(("power", f"{'/'.join(power_layers)} straps"))
    column_width = die.width() / 3
    for number, (name, label) in enumerate(entries):
        corner = db.DPoint(die.left + (number % 3) * column_width, die.bottom - 8.0 - (number // 3) * 7.0)
        picture.shapes(layer[name]).insert(db.DBox(corner, corner + db.DVector(5.0, 3.0)))
        text.insert(centred_text(label, corner + db.DVector(7.0, 1.5), db.HAlign.HAlignLeft))

    # render
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-font", "0")
    view.set_config("apply-text-trans", "true")
    view.clear_layers()
    for number, (name, fill, frame, width) in enumerate(styles, 1):
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@1"
        node.name = name
        node.frame_color = frame
        node.width = width
        if fill is None:
            node.dither_pattern = 1
            node.fill_color = frame
        else:
            node.dither_pattern = 0
            node.fill_color = fill
        node.text_color = 0x000000
        if name == "power":
            node.line_style = 2
        view.insert_layer(view.end_layers(), node)
    view.max_hier()

    target = die.enlarged(4.0, 4.0)
    target.bottom = die.bottom - 24.0
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    view.save_image_with_options(args.out, args.width, args.height, 0, 2, 0, target, False)
    if not os.path.isfile(args.out):
        fail(f"no picture written to {args.out}")


if __name__ == "__main__":
    main()
