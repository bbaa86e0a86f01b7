#!/usr/bin/env python3
"""Holds a placed database and its flow settings to the floorplan and scan targets.

    python3 scripts/check_floorplan.py fbc_enc build/fbc_enc/3_place.odb

The settings are read from flow/LEVEL/settings.tcl and the routing layers from
signoff/LEVEL.limits.toml. Every failed item is listed and the exit status is 1.
"""

import argparse
import fnmatch
import os
import re
import sys
import tomllib
from pathlib import Path

try:
    import odb
except ImportError:
    # odb exists only inside OpenROAD's own Python
    os.execvp("openroad", ["openroad", "-exit", "-no_init", "-python", __file__, *sys.argv[1:]])

# the specification's floorplan targets for each level
TARGETS = {
    "fbc_enc": {"utilization": 53.0, "aspect": 1.5, "pin_edge": "east"},
}


def read_settings(path):
    """The 'set NAME VALUE' lines of a Tcl settings file, a braced value as a list."""
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if not match or "$" in match[2] or "[" in match[2]:
            continue
        value = match[2]
        settings[match[1]] = value[1:-1].split() if value.startswith("{") else value
    return settings


class Findings:
    def __init__(self):
        self.failed = []

    def check(self, passed, text):
        print(("pass  " if passed else "FAIL  ") + text)
        if not passed:
            self.failed.append(text)


def microns(value, dbu):
    return value / dbu


def overlap(one, other):
    return one[0] < other[2] and other[0] < one[2] and one[1] < other[3] and other[1] < one[3]


def box(rect):
    return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("odb")
    parser.add_argument("--settings", help="default flow/LEVEL/settings.tcl")
    parser.add_argument("--pin-order", help="default flow/LEVEL/pin_order.tcl")
    parser.add_argument("--limits", help="default signoff/LEVEL.limits.toml")
    parser.add_argument("--tolerance", type=float, default=1.0, help="utilization points")
    args = parser.parse_args()
    args.settings = args.settings or f"flow/{args.level}/settings.tcl"
    args.pin_order = args.pin_order or f"flow/{args.level}/pin_order.tcl"
    args.limits = args.limits or f"signoff/{args.level}.limits.toml"
    target = TARGETS[args.level]
    args.utilization, args.aspect, args.pin_edge = target["utilization"], target["aspect"], target["pin_edge"]

    for path in (args.odb, args.settings, args.pin_order, args.limits):
        if not Path(path).is_file():
            sys.exit(f"check_floorplan: {path} does not exist")
    settings = read_settings(args.settings) | read_settings(args.pin_order)
    limits = tomllib.loads(Path(args.limits).read_text())
    needed = ["utilization", "placement_growth", "aspect", "halo_x", "halo_y", "pin_edge", "pin_layers", "signal_layers",
              "clock_layers", "supply_layer", "macro_orientation", "middle_column", "scan_keep", "core_margin"]
    missing = [name for name in needed if name not in settings]
    if missing or "routing" not in limits:
        sys.exit(f"check_floorplan: settings lack {missing} or the limits lack [routing]")

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    if db.getChip() is None or db.getChip().getBlock() is None:
        sys.exit(f"check_floorplan: {args.odb} holds no design")
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    die = box(block.getDieArea())
    core = box(block.getCoreArea())
    width, height = microns(die[2] - die[0], dbu), microns(die[3] - die[1], dbu)
    found = Findings()

    # settings against the targets
    found.check(abs(float(settings["utilization"]) * 100 - args.utilization) < 0.05,
                f"utilization setting {settings['utilization']} (target {args.utilization}%)")
    found.check(abs(float(settings["aspect"]) - args.aspect) < 0.01,
                f"aspect setting {settings['aspect']} (target {args.aspect})")
    found.check(settings["pin_edge"] == args.pin_edge, f"pin edge setting {settings['pin_edge']} (target {args.pin_edge})")

    def level(name):
        layer = tech.findLayer(name)
        if layer is None or layer.getRoutingLevel() == 0:
            sys.exit(f"check_floorplan: {name} is no routing layer")
        return layer.getRoutingLevel()

    top = level(limits["routing"]["top_layer"])
    top_supply = level(limits["routing"]["top_supply_layer"])
    for key in ("signal_layers", "clock_layers"):
        highest = settings[key].split("-")[-1]
        found.check(level(highest) <= top, f"{key} {settings[key]} end at or below {limits['routing']['top_layer']}")
    found.check(level(settings["supply_layer"]) <= top_supply,
                f"supply straps on {settings['supply_layer']}, at or below {limits['routing']['top_supply_layer']}")
    found.check(all(level(name) <= top for name in settings["pin_layers"]), f"pin layers {settings['pin_layers']}")

    # outline and utilization
    found.check(abs(height / width - args.aspect) <= 0.05 * args.aspect,
                f"die {width:.3f} x {height:.3f} um, aspect {height / width:.3f} (target {args.aspect})")
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts())
    utilization = 100.0 * used / core_area
    # The outline is sized for the target after routing, with the growth from
    # the floorplan to the routed design that the settings give, so a placed
    # design lies between the target less that growth and the target.
    growth = float(settings["placement_growth"])
    lowest = args.utilization / (1 + growth) - args.tolerance
    highest = args.utilization + args.tolerance
    found.check(lowest <= utilization <= highest,
                f"utilization {utilization:.2f}% of the core, cells, taps and macros "
                f"({lowest:.2f} to {highest:.2f}, the target {args.utilization}% after a growth of {100 * growth:.1f}%)")
    unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
    found.check(not unplaced, f"every instance placed ({len(unplaced)} not, first {unplaced[:3]})")

    # macros: inside the die, on the grid, apart, pins facing the logic, kept out
    grid = tech.getManufacturingGrid()
    halo_x, halo_y = (round(float(settings[key]) * dbu) for key in ("halo_x", "halo_y"))
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    found.check(len(macros) > 0, f"{len(macros)} macros")
    edge_side = {"east": 2, "west": 0}
    for index, macro in enumerate(macros):
        name = macro.getName()
        outline = box(macro.getBBox())
        found.check(macro.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{name} fixed in place")
        found.check(die[0] <= outline[0] and die[1] <= outline[1] and outline[2] <= die[2] and outline[3] <= die[3],
                    f"{name} inside the die")
        found.check(outline[0] % grid == 0 and outline[1] % grid == 0, f"{name} on the manufacturing grid")
        found.check(macro.getOrient() == settings["macro_orientation"],
                    f"{name} orientation {macro.getOrient()} (setting {settings['macro_orientation']})")
        pins = [box(iterm.getBBox()) for iterm in macro.getITerms() if iterm.getSigType() == "SIGNAL"]
        side = edge_side.get(args.pin_edge)
        if side is not None:
            facing = all(abs(pin[side] - outline[side]) <= 0.05 * dbu for pin in pins)
            found.check(bool(pins) and facing, f"{name} has its pins on its {args.pin_edge} side, toward the logic")
        touched = [other.getName() for other in macros if other != macro and overlap(outline, box(other.getBBox()))]
        found.check(not touched, f"{name} overlaps no other macro {touched}")
        kept = (outline[0] - halo_x, outline[1] - halo_y, outline[2] + halo_x, outline[3] + halo_y)
        rows = [row.getName() for row in block.getRows() if overlap(box(row.getBBox()), kept)]
        found.check(not rows, f"{name} keep-out of {settings['halo_x']} x {settings['halo_y']} um free of rows ({len(rows)} rows)")
        cells = [inst.getName() for inst in block.getInsts()
                 if not inst.getMaster().isBlock() and inst.isPlaced() and overlap(box(inst.getBBox()), kept)]
        found.check(not cells, f"{name} keep-out free of cells ({len(cells)}, first {cells[:3]})")

    # macro columns: staging against the west edge, the rest about midway
    west = [macro for macro in macros if macro.getBBox().xMin() == core[0]]
    middle = [macro for macro in macros if macro not in west]
    found.check(len(west) == 4, f"{len(west)} macros flush with the core's west edge (staging column of 4)")
    centre = float(settings["middle_column"]) * (die[2] - die[0])
    for macro in middle:
        offset = abs((macro.getBBox().xMin() + macro.getBBox().xMax()) / 2 - centre) / (die[2] - die[0])
        found.check(offset <= 0.1, f"{macro.getName()} in the middle column ({offset * 100:.1f}% of the width off)")

    # pins
    die_edge = {"east": (2, die[2]), "west": (0, die[0]), "north": (3, die[3]), "south": (1, die[1])}[args.pin_edge]
    signal_terms = [term for term in block.getBTerms() if term.getSigType() not in ("POWER", "GROUND")]
    for term in signal_terms:
        shapes = [(box(pin_box), pin_box.getTechLayer().getName()) for pin in term.getBPins() for pin_box in pin.getBoxes()]
        placed = bool(shapes) and all(pin.getPlacementStatus() in ("PLACED", "FIRM", "LOCKED") for pin in term.getBPins())
        on_edge = placed and all(shape[die_edge[0]] == die_edge[1] for shape, _ in shapes)
        on_layer = placed and all(layer in settings["pin_layers"] for _, layer in shapes)
        if not (on_edge and on_layer):
            found.check(False, f"pin {term.getName()} on the {args.pin_edge} edge on {settings['pin_layers']}")
    found.check(bool(signal_terms), f"{len(signal_terms)} signal pins checked for edge and layer")
    clock = block.findBTerm("clk")
    if clock is not None and clock.getBPins():
        centre_y = sum(box(pin_box)[1] + box(pin_box)[3] for pin in clock.getBPins() for pin_box in pin.getBoxes()) / 2
        found.check(abs(centre_y - (die[1] + die[3]) / 2) <= 1.0 * dbu, "clk at the middle of its edge")

    # supply wires within the partition's layers
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for wire in net.getSWires():
            layers = {shape.getTechLayer().getName() for shape in wire.getWires() if shape.getTechLayer() is not None
                      and shape.getTechLayer().getRoutingLevel() > top_supply}
            found.check(not layers, f"supply net {net.getName()} has no wire above {limits['routing']['top_supply_layer']} {sorted(layers)}")

    # scan flops
    flops = [inst for inst in block.getInsts() if re.match(r"(SDF|DFF|DHL|DLL)", inst.getMaster().getName())]
    scan = [inst for inst in flops if inst.getMaster().getName().startswith("SDF")]
    kept = [inst for inst in flops if inst not in scan
            and any(fnmatch.fnmatchcase(inst.getName(), pattern) for pattern in settings["scan_keep"])]
    plain = [inst.getName() for inst in flops if inst not in scan and inst not in kept]
    share = 100.0 * len(scan) / max(len(flops), 1)
    found.check(bool(scan) and not plain,
                f"scan flops {len(scan)} of {len(flops)} ({share:.2f}%), {len(kept)} synchronizer flops kept; "
                f"{len(plain)} others not scan, first {plain[:3]}")

    if found.failed:
        print(f"check_floorplan: {len(found.failed)} failed")
        sys.exit(1)
    print("check_floorplan: all passed")


main()
