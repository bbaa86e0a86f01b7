#!/usr/bin/env python3
"""Checks that the hand-off views are complete and agree with each other and with their databases."""

import argparse
import csv
import hashlib
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

LEVELS = ("fbc_enc", "thyme_fbc")
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
DUMP_MARK = "HANDOFF "
TECHNOLOGY_LEF = "platforms/asap7/lef/asap7_tech_1x_201209.lef"
# the partition's outline and pins lie on a 1 nm grid, the layouts on 0.25 nm
TOLERANCE_UM = 0.0015


def expected_files(level):
    names = [f"{level}.gds", f"{level}.lef", f"{level}.v", f"{level}_func.sdc", f"{level}_shift.sdc",
             f"{level}_pins.csv", f"{level}_budgets.csv"]
    names += [f"{level}_{corner}.spef" for corner in CORNERS.values()]
    if level == "fbc_enc":
        names += [f"fbc_enc_{corner}.lib" for corner in CORNERS]
        names += [f"fbc_enc_clock_{corner}.txt" for corner in CORNERS]
    return names


class Unreadable(Exception):
    pass


def dump(path):
    """Outline, ports and blocks of one database, printed as JSON inside openroad's python."""
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        sys.exit(f"{path} holds no design")
    units = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    found = {"name": block.getName(),
             "die": [die.xMin() / units, die.yMin() / units, die.xMax() / units, die.yMax() / units],
             "polygon": [[point.getX() / units, point.getY() / units]
                         for point in block.getDieAreaPolygon().getPoints()],
             "ports": {}, "blocks": [], "masters": {}}
    for term in block.getBTerms():
        boxes = [[box.getTechLayer().getName(), box.xMin() / units, box.yMin() / units, box.xMax() / units,
                  box.yMax() / units] for pin in term.getBPins() for box in pin.getBoxes()]
        found["ports"][term.getName()] = {"direction": term.getIoType().lower(), "use": term.getSigType(),
                                          "boxes": boxes}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            box = inst.getBBox()
            found["blocks"].append({"name": inst.getName(), "master": master.getName(),
                                    "orient": inst.getOrient(),
                                    "box": [box.xMin() / units, box.yMin() / units, box.xMax() / units,
                                            box.yMax() / units]})
            found["masters"][master.getName()] = [master.getWidth() / units, master.getHeight() / units]
    print(DUMP_MARK + json.dumps(found))


def dump_abstracts(paths):
    """Masters of the abstracts as openroad's LEF reader sees them, printed as JSON."""
    import odb

    db = odb.dbDatabase.create()
    odb.read_lef(db, os.path.join(os.environ["FLOW_HOME"], TECHNOLOGY_LEF))
    if db.getTech() is None:
        sys.exit("the kit's technology LEF could not be read")
    found = {}
    for path in paths:
        library = odb.read_lef(db, path)
        if library is None:
            sys.exit(f"{path} could not be read")
        for master in library.getMasters():
            units = db.getTech().getDbUnitsPerMicron()
            found[master.getName()] = {"size": [master.getWidth() / units, master.getHeight() / units],
                                       "pins": sorted(term.getName() for term in master.getMTerms()),
                                       "polygons": len(list(master.getPolygonObstructions()))}
    print(DUMP_MARK + json.dumps(found))


def openroad_dump(flag, paths):
    try:
        run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-python", __file__, flag, *paths],
                             capture_output=True, text=True, timeout=900)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Unreadable(f"openroad could not read {' '.join(paths)}: {error}")
    lines = [line for line in run.stdout.splitlines() if line.startswith(DUMP_MARK)]
    if run.returncode != 0 or not lines:
        last = (run.stderr.strip() or run.stdout.strip()).splitlines()[-1:] or ["no output"]
        raise Unreadable(f"openroad could not read {' '.join(paths)}: {last[0]}")
    return json.loads(lines[0][len(DUMP_MARK):])


def read_database(path):
    if not Path(path).is_file():
        raise Unreadable(f"missing database {path}")
    return openroad_dump("--dump", [path])


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = 1 if lsb >= msb else -1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


# readers of the views

def read_netlist(path, module):
    text = Path(path).read_text()
    start = re.search(rf"^module\s+{re.escape(module)}\s*\(", text, re.M)
    if not start:
        raise Unreadable(f"{path} has no module {module}")
    body = text[start.end():]
    body = body[:body.index("endmodule")]
    ports = {}
    for kind, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", body, re.M):
        for name in names.replace(",", " ").split():
            for bit in bits(name.lstrip("\\"), int(msb) if msb else None, int(lsb) if lsb else None):
                ports[bit] = kind
    if not ports:
        raise Unreadable(f"{path} declares no port of {module}")
    return ports


def read_lef(path, macro):
    found = {"size": None, "pins": {}, "obstructions": {}}
    pin = None
    layer = None
    section = None
    seen = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            seen = words[1] == macro
            continue
        if not seen:
            continue
        if words[0] == "SIZE":
            found["size"] = [float(words[1]), float(words[3])]
        elif words[0] == "PIN":
            pin = words[1]
            section = "pin"
            found["pins"][pin] = {"direction": None, "use": "SIGNAL", "shapes": []}
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "END" and len(words) == 2 and words[1] == pin:
            section = None
        elif words[0] == "DIRECTION" and section == "pin":
            found["pins"][pin]["direction"] = words[1].lower()
        elif words[0] == "USE" and section == "pin":
            found["pins"][pin]["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON"):
            try:
                values = [float(word) for word in words[1:]]
            except ValueError:
                raise Unreadable(f"{path}:{number}: shape not understood")
            if section == "pin":
                found["pins"][pin]["shapes"].append([layer] + values)
            elif section == "obs":
                found["obstructions"].setdefault(layer, []).append([words[0]] + values)
    if found["size"] is None:
        raise Unreadable(f"{path} has no macro {macro} with a SIZE")
    return found


def read_liberty(path):
    text = Path(path).read_text()
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
    if not voltage:
        raise Unreadable(f"{path} gives no nom_voltage")
    pins = {}
    chunks = re.split(r"\bpin\(\"?([^\")]+)\"?\)\s*\{", text)
    for name, chunk in zip(chunks[1::2], chunks[2::2]):
        chunk = re.split(r"\bbus\(", chunk)[0]
        direction = re.search(r"direction\s*:\s*(\w+)", chunk)
        related = set(re.findall(r"related_pin\s*:\s*\"?(\w+)\"?", chunk))
        delays = [float(value) for table in re.findall(r"cell_(?:rise|fall)\([^)]*\)\s*\{[^}]*?values\(([^)]*)\)", chunk)
                  for value in re.findall(r"-?[\d.]+", table.replace('"', " "))]
        pins[name] = {"direction": direction.group(1) if direction else None, "related": related,
                      "delays": delays}
    if not pins:
        raise Unreadable(f"{path} has no pin")
    return {"voltage": float(voltage.group(1)), "pins": pins, "head": text[:2000]}


def read_spef(path):
    names = {}
    ports = {}
    design = None
    section = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*D_NET"):
                break
            words = line.split()
            if not words:
                continue
            if words[0] == "*DESIGN":
                design = words[1].strip('"')
            elif words[0] in ("*NAME_MAP", "*PORTS"):
                section = words[0]
            elif words[0].startswith("*") and words[0][1:].isdigit() and section == "*NAME_MAP":
                names[words[0]] = words[1]
            elif section == "*PORTS" and len(words) >= 2:
                ports[names.get(words[0], words[0]).replace("\\", "")] = words[1]
    if design is None or not ports:
        raise Unreadable(f"{path} has no *DESIGN or no *PORTS")
    return design, ports


def read_csv(path, key):
    with open(path, newline="") as stream:
        rows = list(csv.DictReader(stream))
    if not rows or key not in rows[0]:
        raise Unreadable(f"{path} has no rows or no column {key}")
    return rows


def read_gds(path):
    import klayout.db as kdb

    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Unreadable(f"{path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Unreadable(f"{path} has {len(tops)} top cells")
    return layout


# checks

class Report:
    def __init__(self):
        self.failed = 0

    def line(self, passed, what, detail=""):
        self.failed += not passed
        print(f"{'pass' if passed else 'FAIL'} {what}" + (f": {detail}" if detail else ""))

    def same_set(self, what, reference, found):
        missing = sorted(set(reference) - set(found))
        extra = sorted(set(found) - set(reference))
        detail = f"{len(found)} ports"
        if missing:
            detail += f", {len(missing)} missing ({', '.join(missing[:4])})"
        if extra:
            detail += f", {len(extra)} extra ({', '.join(extra[:4])})"
        self.line(not missing and not extra, what, detail)


def close(first, second):
    return all(abs(a - b) <= TOLERANCE_UM for a, b in zip(first, second)) and len(first) == len(second)


def attempt(report, what, function, *arguments):
    try:
        return function(*arguments)
    except (Unreadable, OSError, ValueError, KeyError, IndexError) as error:
        report.line(False, what, f"cannot read: {error}")
        return None


def check_files(report, handoff):
    for level in LEVELS:
        folder = handoff / level
        expected = set(expected_files(level))
        present = {path.name for path in folder.iterdir()} if folder.is_dir() else set()
        empty = sorted(name for name in expected & present if (folder / name).stat().st_size == 0)
        missing = sorted(expected - present)
        extra = sorted(present - expected)
        detail = f"{len(expected & present)} of {len(expected)} in {folder}"
        for label, names in (("missing", missing), ("empty", empty), ("unexpected", extra)):
            if names:
                detail += f", {label} {', '.join(names)}"
        report.line(not missing and not empty and not extra, f"files {level}", detail)


def check_manifest(report, handoff, databases):
    rows = read_csv(handoff / "manifest.csv", "file")
    listed = {}
    for row in rows:
        listed.setdefault(row["file"], []).append(row)
    for level in LEVELS:
        database = databases[level]
        current = sha256(database)
        for name in expected_files(level):
            path = f"{level}/{name}"
            entries = listed.get(path, [])
            if len(entries) != 1:
                report.line(False, f"manifest {name}", f"{len(entries)} rows for {path}")
                continue
            row = entries[0]
            problems = []
            if row["level"] != level:
                problems.append(f"level {row['level']}")
            if os.path.relpath(row["database"]) != os.path.relpath(database):
                problems.append(f"written from {row['database']}")
            if row["database_sha256"] != current:
                problems.append(f"written from database {row['database_sha256'][:12]}, which is now {current[:12]}")
            if not (handoff / level / name).is_file() or row["file_sha256"] != sha256(handoff / level / name):
                problems.append("changed since it was written")
            report.line(not problems, f"manifest {name}", "; ".join(problems) or
                        f"{database} {current[:12]}, {row['written_by']}")


def check_ports(report, handoff, level, facts):
    folder = handoff / level
    netlist = attempt(report, f"netlist {level}", read_netlist, folder / f"{level}.v", level)
    if netlist is None:
        return
    database = {name: port for name, port in facts["ports"].items() if port["use"] not in ("POWER", "GROUND")}
    report.same_set(f"ports {level}: database against netlist", netlist, database)
    report.line(all(database[name]["direction"] == netlist[name] for name in set(netlist) & set(database)),
                f"directions {level}: database against netlist")

    lef = attempt(report, f"lef {level}", read_lef, folder / f"{level}.lef", level)
    if lef is not None:
        signals = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
        report.same_set(f"ports {level}: lef against netlist", netlist, signals)
        wrong = [name for name in set(netlist) & set(signals) if signals[name]["direction"] != netlist[name]]
        report.line(not wrong, f"directions {level}: lef against netlist", ", ".join(sorted(wrong)[:4]))
        supplies = {name: pin["use"] for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")}
        report.line(supplies == SUPPLIES, f"supply pins {level}: lef",
                    ", ".join(f"{name} {use}" for name, use in sorted(supplies.items())))
        moved = []
        for name in set(signals) & set(database):
            boxes = [box[1:] for box in database[name]["boxes"]]
            shapes = [shape[1:] for shape in signals[name]["shapes"]]
            if not shapes or not any(close(shape, box) for shape in shapes for box in boxes):
                moved.append(name)
        report.line(not moved, f"pin shapes {level}: lef against database",
                    f"{len(moved)} differ ({', '.join(sorted(moved)[:4])})" if moved else "")

    if level == "fbc_enc":
        for corner, tag in CORNERS.items():
            liberty = attempt(report, f"liberty {corner}", read_liberty, folder / f"fbc_enc_{corner}.lib")
            if liberty is None:
                continue
            signals = {name: pin for name, pin in liberty["pins"].items() if name not in SUPPLIES}
            report.same_set(f"ports fbc_enc: liberty {corner} against netlist", netlist, signals)
            wrong = [name for name in set(netlist) & set(signals) if signals[name]["direction"] != netlist[name]]
            report.line(not wrong, f"directions fbc_enc: liberty {corner}", ", ".join(sorted(wrong)[:4]))
            clockless = [name for name, pin in signals.items() if name != "clk" and "clk" not in pin["related"]]
            report.line("clk" in signals and not clockless, f"arcs against clk: liberty {corner}",
                        f"{len(clockless)} pins without ({', '.join(sorted(clockless)[:4])})" if clockless else "")
            report.line("estimate" in liberty["head"], f"typical-only note: liberty {corner}")

    for name, key in ((f"{level}_pins.csv", "port"), (f"{level}_budgets.csv", "port")):
        rows = attempt(report, name, read_csv, folder / name, key)
        if rows is None:
            continue
        ports = [row[key] for row in rows]
        report.same_set(f"ports {level}: {name} against netlist", netlist, ports)
        report.line(len(ports) == len(set(ports)), f"one row a port: {name}")

    for tag in CORNERS.values():
        spef = attempt(report, f"spef {level} {tag}", read_spef, folder / f"{level}_{tag}.spef")
        if spef is None:
            continue
        design, ports = spef
        report.line(design == level, f"design {level}: spef {tag}", design)
        report.same_set(f"ports {level}: spef {tag} against netlist", netlist, ports)

    for mode in ("func", "shift"):
        text = attempt(report, f"sdc {level} {mode}", Path.read_text, folder / f"{level}_{mode}.sdc")
        if text is not None:
            report.line(re.search(rf"^current_design {level}$", text, re.M) is not None
                        and "create_clock" in text and "set_units -time ps" in text,
                        f"sdc {level} {mode}: design, units and clock")


def check_corners(report, handoff):
    """The fast model must not carry the slow clock-to-output, which happens when
    one session holds several corners."""
    models = {}
    for corner in CORNERS:
        liberty = attempt(report, f"liberty {corner}", read_liberty, handoff / "fbc_enc" / f"fbc_enc_{corner}.lib")
        if liberty is None:
            return
        models[corner] = liberty
    voltages = [models[corner]["voltage"] for corner in CORNERS]
    report.line(voltages == sorted(set(voltages)), "liberty corners: voltages rise from slow to fast",
                ", ".join(f"{value:g} V" for value in voltages))
    means = {}
    for corner, liberty in models.items():
        delays = [delay for pin in liberty["pins"].values() for delay in pin["delays"]]
        if not delays:
            report.line(False, f"liberty {corner}: clock-to-output tables", "none found")
            return
        means[corner] = sum(delays) / len(delays)
    report.line(means["fast"] < means["typical"] < means["slow"], "liberty corners: clock-to-output falls from slow to fast",
                ", ".join(f"{corner} {value:.1f} ps" for corner, value in means.items()))


def check_budgets(report, handoff, level):
    folder = handoff / level
    pins = {row["port"]: row for row in read_csv(folder / f"{level}_pins.csv", "port")}
    rows = read_csv(folder / f"{level}_budgets.csv", "port")
    wrong = []
    for row in rows:
        pin = pins.get(row["port"])
        if pin is None:
            continue
        if any(row[key] != pin[key] for key in ("direction", "side", "layer", "x_um", "y_um")):
            wrong.append(f"{row['port']} placed differently")
        for mode in ("func", "shift"):
            if not (row[f"{mode}_clock"] or row[f"{mode}_exceptions"]):
                wrong.append(f"{row['port']} unconstrained in {mode}")
            if row[f"{mode}_clock"] and not row[f"{mode}_exceptions"] and not row[f"{mode}_max_ps"]:
                wrong.append(f"{row['port']} without delay in {mode}")
        if row["direction"] == "input" and not row["driver"]:
            wrong.append(f"{row['port']} without driver")
        if row["direction"] == "output" and not row["load_ff"]:
            wrong.append(f"{row['port']} without load")
    report.line(not wrong, f"budgets {level}: place, clock, delay, driver and load of every port",
                "; ".join(wrong[:4]) + (f" and {len(wrong) - 4} more" if len(wrong) > 4 else ""))


def check_outlines(report, handoff, partition, top):
    lef = attempt(report, "lef fbc_enc", read_lef, handoff / "fbc_enc" / "fbc_enc.lef", "fbc_enc")
    if lef is not None:
        left, bottom, right, upper = partition["die"]
        outline = [right - left, upper - bottom]
        report.line(close(lef["size"], outline), "partition lef size against the partition database",
                    f"{lef['size']} and {outline}")
        master = top["masters"].get("fbc_enc")
        report.line(master is not None and close(lef["size"], master), "partition lef size against the top database",
                    f"{lef['size']} and master {master}")
        blocks = [block for block in top["blocks"] if block["master"] == "fbc_enc"]
        sizes = [[block["box"][2] - block["box"][0], block["box"][3] - block["box"][1]] for block in blocks]
        report.line(len(blocks) == 4 and all(close(lef["size"], size) for size in sizes),
                    "partition lef size against its four instances in the top database",
                    ", ".join(f"{block['name']} {block['orient']}" for block in blocks))
    chip = attempt(report, "lef thyme_fbc", read_lef, handoff / "thyme_fbc" / "thyme_fbc.lef", "thyme_fbc")
    if chip is not None:
        left, bottom, right, upper = top["die"]
        report.line(close(chip["size"], [right - left, upper - bottom]), "top lef size against the top database",
                    f"{chip['size']}")
        polygon = [value for point in top["polygon"][:-1] for value in point] \
            if top["polygon"][0] == top["polygon"][-1] else [value for point in top["polygon"] for value in point]
        covered = [layer for layer, shapes in chip["obstructions"].items()
                   if any(shape[0] == "POLYGON" and close(shape[1:], polygon) for shape in shapes)]
        report.line(covered == [f"M{index}" for index in range(1, 8)],
                    "top lef obstructs M1 to M7 over the die outline and no other layer", ", ".join(covered))
        for name in SUPPLIES:
            shapes = sorted(tuple([shape[0]] + [round(value, 3) for value in shape[1:]])
                            for shape in chip["pins"].get(name, {}).get("shapes", []))
            boxes = sorted(tuple([box[0]] + [round(value, 3) for value in box[1:]])
                           for box in top["ports"].get(name, {}).get("boxes", []))
            straps = sum(shape[0] == "M9" for shape in shapes)
            report.line(bool(shapes) and shapes == boxes and straps > 0,
                        f"top lef {name} pins are the power plan's pins", f"{len(shapes)} shapes, {straps} on M9")


def check_abstracts_read(report, handoff):
    """Both abstracts through openroad's LEF reader, which must see what the
    line reader above sees."""
    paths = [str(handoff / level / f"{level}.lef") for level in LEVELS]
    masters = openroad_dump("--lef-dump", paths)
    for level, path in zip(LEVELS, paths):
        seen = masters.get(level)
        parsed = read_lef(path, level)
        same = seen is not None and close(seen["size"], parsed["size"]) and seen["pins"] == sorted(parsed["pins"])
        detail = f"{len(seen['pins'])} pins, {seen['polygons']} polygon obstructions" if seen else "no such macro"
        report.line(same, f"lef {level} read by openroad", detail)


def check_layouts(report, handoff, partition, top):
    part = attempt(report, "gds fbc_enc", read_gds, str(handoff / "fbc_enc" / "fbc_enc.gds"))
    chip = attempt(report, "gds thyme_fbc", read_gds, str(handoff / "thyme_fbc" / "thyme_fbc.gds"))
    if part is None or chip is None:
        return
    part_top = part.top_cells()[0]
    box = part_top.dbbox()
    report.line(part_top.name == "fbc_enc" and close([box.left, box.bottom, box.right, box.top], partition["die"]),
                "partition gds: top cell and outline", f"{part_top.name} {box}")
    chip_top = chip.top_cells()[0]
    box = chip_top.dbbox()
    left, bottom, right, upper = top["die"]
    inside = (box.left <= left + TOLERANCE_UM and box.bottom <= bottom + TOLERANCE_UM and box.right >= right - TOLERANCE_UM
              and box.top >= upper - TOLERANCE_UM and max(left - box.left, bottom - box.bottom, box.right - right,
                                                           box.top - upper) < 0.1)
    report.line(chip_top.name == "thyme_fbc" and inside, "top gds: top cell and outline", f"{chip_top.name} {box}")
    placed = chip.cell("fbc_enc")
    if placed is None or placed.is_empty():
        report.line(False, "top gds holds the partition layout", "no cell fbc_enc or an empty one")
        return
    same = placed.child_instances() == part_top.child_instances() and placed.dbbox() == part_top.dbbox()
    report.line(same, "top gds holds the partition layout of the partition gds",
                f"{placed.child_instances()} and {part_top.child_instances()} cell placements")
    boxes = sorted([inst.dbbox().left, inst.dbbox().bottom, inst.dbbox().right, inst.dbbox().top]
                   for inst in chip_top.each_inst() if inst.cell.name == "fbc_enc")
    expected = sorted(block["box"] for block in top["blocks"] if block["master"] == "fbc_enc")
    report.line(len(boxes) == len(expected) == 4 and all(close(a, b) for a, b in zip(boxes, expected)),
                "top gds places the four partitions where the top database does",
                f"{len(boxes)} placed")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", default="build/handoff")
    parser.add_argument("--partition-database", default="build/fbc_enc/6_final.odb")
    parser.add_argument("--top-database", default="build/thyme_fbc/6_final.odb")
    parser.add_argument("--dump", help=argparse.SUPPRESS)
    parser.add_argument("--lef-dump", nargs="+", help=argparse.SUPPRESS)
    args = parser.parse_args()
    if args.dump:
        dump(args.dump)
        return
    if args.lef_dump:
        dump_abstracts(args.lef_dump)
        return

    start = time.time()
    report = Report()
    handoff = Path(args.handoff)
    databases = {"fbc_enc": args.partition_database, "thyme_fbc": args.top_database}
    check_files(report, handoff)
    attempt(report, "manifest", check_manifest, report, handoff, databases)
    facts = {}
    for level, path in databases.items():
        facts[level] = attempt(report, f"database {level}", read_database, path)
        if facts[level] is not None and facts[level]["name"] != level:
            report.line(False, f"database {level}", f"{path} holds {facts[level]['name']}")
            facts[level] = None
    for level in LEVELS:
        if facts[level] is not None:
            check_ports(report, handoff, level, facts[level])
        attempt(report, f"budgets {level}", check_budgets, report, handoff, level)
    check_corners(report, handoff)
    if facts["fbc_enc"] is not None and facts["thyme_fbc"] is not None:
        check_outlines(report, handoff, facts["fbc_enc"], facts["thyme_fbc"])
        attempt(report, "lef read by openroad", check_abstracts_read, report, handoff)
        check_layouts(report, handoff, facts["fbc_enc"], facts["thyme_fbc"])
    else:
        report.line(False, "outlines and layouts", "a database could not be read")

    elapsed = time.time() - start
    if report.failed:
        print(f"HANDOFF FAIL: {report.failed} checks failed ({elapsed:.0f} s)")
        sys.exit(1)
    print(f"HANDOFF PASS ({elapsed:.0f} s)")


if __name__ == "__main__":
    main()
