#!/usr/bin/env python3
"""Pin tables, the chip abstract, port budgets and the manifest of the hand-off views."""

import argparse
import csv
import hashlib
import json
import os
import re
import subprocess
import sys
from pathlib import Path

MANIFEST_FIELDS = ["file", "level", "database", "database_sha256", "file_sha256", "written_by"]
PIN_FIELDS = ["port", "direction", "layer", "x_um", "y_um", "side"]
MODES = ["func", "shift"]
CHIP_OBSTRUCTED = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]


class Refused(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def relative(path):
    return os.path.relpath(os.path.abspath(path))


def in_handoff(manifest, path):
    return os.path.relpath(os.path.abspath(path), os.path.abspath(Path(manifest).parent))


# database facts, inside openroad's python

def edge_names(points):
    """Names each edge of a rectilinear outline by the side that it faces. Edges
    inside the bounding box belong to the notch."""
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    left, right, bottom, top = min(xs), max(xs), min(ys), max(ys)
    edges = []
    inner_vertical = []
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if (x0, y0) == (x1, y1):
            continue
        if y0 == y1:
            name = "north" if y0 == top else "south" if y0 == bottom else "notch top"
        elif x0 == x1:
            name = "east" if x0 == right else "west" if x0 == left else None
            if name is None:
                inner_vertical.append(len(edges))
        else:
            raise Refused(f"outline edge {(x0, y0)} to {(x1, y1)} is not rectilinear")
        edges.append([name, x0, y0, x1, y1])
    if len(inner_vertical) not in (0, 2):
        raise Refused(f"outline has {len(inner_vertical)} inner vertical edges, one notch has two")
    for index, name in zip(sorted(inner_vertical, key=lambda index: edges[index][1]), ["notch west", "notch east"]):
        edges[index][0] = name
    return edges


def side_of(box, edges):
    x0, y0, x1, y1 = box
    for name, ex0, ey0, ex1, ey1 in edges:
        low_x, high_x = sorted((ex0, ex1))
        low_y, high_y = sorted((ey0, ey1))
        if ey0 == ey1 and ey0 in (y0, y1) and low_x <= x0 and x1 <= high_x:
            return name
        if ex0 == ex1 and ex0 in (x0, x1) and low_y <= y0 and y1 <= high_y:
            return name
    return None


def database(args):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        raise Refused(f"{args.database} holds no design")
    if block.getName() != args.level:
        raise Refused(f"{args.database} holds {block.getName()}, not {args.level}")
    units = block.getDbUnitsPerMicron()
    points = [(point.getX(), point.getY()) for point in block.getDieAreaPolygon().getPoints()]
    if points[0] == points[-1]:
        points = points[:-1]
    edges = edge_names(points)

    rows = []
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for pin in term.getBPins() for box in pin.getBoxes()]
        if not boxes:
            raise Refused(f"port {term.getName()} has no pin shape")
        box = boxes[0]
        corners = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
        side = side_of(corners, edges)
        if side is None:
            raise Refused(f"port {term.getName()} at {[value / units for value in corners]} lies on no edge")
        rows.append({"port": term.getName(), "direction": term.getIoType().lower(),
                     "layer": box.getTechLayer().getName(),
                     "x_um": f"{(box.xMin() + box.xMax()) / 2 / units:.3f}",
                     "y_um": f"{(box.yMin() + box.yMax()) / 2 / units:.3f}", "side": side})
    rows.sort(key=lambda row: natural(row["port"]))
    with open(args.pins, "w", newline="") as stream:
        writer = csv.DictWriter(stream, PIN_FIELDS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    print(f"{len(rows)} pins written to {args.pins}")

    if args.abstract:
        write_chip_abstract(args, block, points, units)


def write_chip_abstract(args, block, points, units):
    """The abstract with M1 to M7 obstructed over the die outline alone, so that
    the notch stays open, the M8 straps as obstructions and the M9 straps as the
    supply pins that pdngen made."""
    lines = Path(args.abstract).read_text().splitlines()
    starts = [index for index, line in enumerate(lines) if line.strip() == "OBS"]
    if len(starts) != 1:
        raise Refused(f"{args.abstract} has {len(starts)} OBS sections")
    start = starts[0]
    end = next((index for index in range(start, len(lines)) if lines[index].strip() == "END"), None)
    if end is None:
        raise Refused(f"{args.abstract} has an OBS section without END")

    outline = " ".join(f"{x / units:.3f} {y / units:.3f}" for x, y in points)
    obstruction = ["  OBS"]
    for layer in CHIP_OBSTRUCTED:
        obstruction += [f"    LAYER {layer} ;", f"      POLYGON {outline} ;"]
    straps = []
    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        if net is None:
            raise Refused(f"no supply net {name}")
        for wire in net.getSWires():
            for box in wire.getWires():
                if not box.isVia() and box.getTechLayer().getName() == "M8":
                    straps.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    if not straps:
        raise Refused("no M8 supply strap found")
    obstruction.append("    LAYER M8 ;")
    obstruction += [f"      RECT {x0 / units:.3f} {y0 / units:.3f} {x1 / units:.3f} {y1 / units:.3f} ;"
                     for x0, y0, x1, y1 in sorted(straps)]
    obstruction.append("  END")
    Path(args.lef).write_text("\n".join(lines[:start] + obstruction + lines[end + 1:]) + "\n")
    print(f"{args.lef}: M1 to M7 over the die outline, {len(straps)} M8 straps")


# port budgets

def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def sdc_commands(path):
    text = Path(path).read_text().replace("\\\n", " ")
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if line and not line.startswith("#"):
            yield number, line


PORTS = re.compile(r"\[get_ports \{([^}]*)\}\]")
CLOCK = re.compile(r"-clock \[get_clocks \{([^}]*)\}\]")


def ports_in(text):
    return [name for group in PORTS.findall(text) for name in group.split()]


def read_mode(path):
    """Clock, delays, driver, load and exceptions of each port in one mode."""
    found = {}

    def entry(port):
        return found.setdefault(port, {"clock": set(), "max": set(), "min": set(), "driver": set(),
                                       "load": set(), "exceptions": []})

    for number, line in sdc_commands(path):
        command = line.split()[0]
        ports = ports_in(line)
        if command in ("set_input_delay", "set_output_delay"):
            value = float(line.split()[1])
            clock = CLOCK.search(line)
            sides = [side for side in ("max", "min") if f"-{side}" in line.split()] or ["max", "min"]
            if not clock or not ports or re.search(r"\s-(rise|fall|clock_fall)\b", line):
                raise Refused(f"{path}:{number}: port delay not understood: {line[:120]}")
            for port in ports:
                entry(port)["clock"].add(clock.group(1))
                for side in sides:
                    entry(port)[side].add(value)
        elif command == "set_driving_cell":
            cell = re.search(r"-lib_cell (\S+)", line)
            pin = re.search(r"-pin \{?(\w+)\}?", line)
            if not cell or not ports:
                raise Refused(f"{path}:{number}: driving cell not understood: {line[:120]}")
            for port in ports:
                entry(port)["driver"].add(cell.group(1) + (f"/{pin.group(1)}" if pin else ""))
        elif command == "set_load":
            load = re.search(r"-pin_load (\S+)", line)
            if not load or not ports:
                raise Refused(f"{path}:{number}: load not understood: {line[:120]}")
            for port in ports:
                entry(port)["load"].add(float(load.group(1)))
        elif command == "create_clock":
            name = re.search(r"-name (\S+)", line)
            period = re.search(r"-period (\S+)", line)
            for port in ports:
                entry(port)["exceptions"].append(f"clock {name.group(1)} of {float(period.group(1)):g} ps")
        elif command == "set_case_analysis":
            for port in ports:
                entry(port)["exceptions"].append(f"held at {line.split()[1]}")
        elif command in ("set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path"):
            if not ports:
                continue
            words = line.split()
            if command == "set_false_path":
                note = "no " + ("hold check" if "-hold" in words else "setup check" if "-setup" in words else "timing")
            elif command == "set_multicycle_path":
                check = "hold" if "-hold" in words else "setup"
                value = next(word for word in words[1:] if re.fullmatch(r"\d+", word))
                note = f"{check} multicycle {value}"
            else:
                note = f"{command[4:].replace('_', ' ')} {float(words[-1]):g} ps"
            if "-ignore_clock_latency" in words:
                note += " without clock latency"
            for port in ports:
                entry(port)["exceptions"].append(note)
        elif ports:
            raise Refused(f"{path}:{number}: {command} names ports and is not read here")
    return found


def budgets(args):
    pins = list(csv.DictReader(open(args.pins)))
    modes = {}
    for given in args.sdc:
        mode, _, path = given.partition("=")
        modes[mode] = read_mode(path)
    fields = ["port", "direction", "side", "layer", "x_um", "y_um", "driver", "load_ff"]
    for mode in modes:
        fields += [f"{mode}_clock", f"{mode}_max_ps", f"{mode}_min_ps", f"{mode}_exceptions"]

    rows = []
    for pin in pins:
        port = pin["port"]
        row = {key: pin[key] for key in ("port", "direction", "side", "layer", "x_um", "y_um")}
        drivers, loads = set(), set()
        for mode, found in modes.items():
            constraint = found.get(port)
            if constraint is None or not (constraint["clock"] or constraint["exceptions"]):
                raise Refused(f"port {port} has no clock, delay or exception in mode {mode}")
            for side in ("max", "min"):
                if len(constraint[side]) > 1:
                    raise Refused(f"port {port} has {side} delays {sorted(constraint[side])} in mode {mode}")
            row[f"{mode}_clock"] = " ".join(sorted(constraint["clock"]))
            row[f"{mode}_max_ps"] = " ".join(f"{value:g}" for value in constraint["max"])
            row[f"{mode}_min_ps"] = " ".join(f"{value:g}" for value in constraint["min"])
            row[f"{mode}_exceptions"] = "; ".join(constraint["exceptions"])
            drivers |= constraint["driver"]
            loads |= constraint["load"]
        if pin["direction"] == "input" and len(drivers) != 1:
            raise Refused(f"input {port} has drivers {sorted(drivers)}")
        if pin["direction"] == "output" and len(loads) != 1:
            raise Refused(f"output {port} has loads {sorted(loads)}")
        row["driver"] = " ".join(sorted(drivers))
        row["load_ff"] = " ".join(f"{value:g}" for value in sorted(loads))
        rows.append(row)

    unknown = sorted(set().union(*modes.values()) - {pin["port"] for pin in pins})
    if unknown:
        raise Refused(f"the constraints name ports that the database lacks: {unknown[:5]}")
    with open(args.out, "w", newline="") as stream:
        writer = csv.DictWriter(stream, fields, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    print(f"{len(rows)} ports written to {args.out}")


# manifest

def manifest_rows(path):
    if not Path(path).is_file():
        return []
    return list(csv.DictReader(open(path)))


def add_rows(manifest, rows):
    written = {row["file"] for row in rows}
    kept = [row for row in manifest_rows(manifest) if row["file"] not in written]
    with open(manifest, "w", newline="") as stream:
        writer = csv.DictWriter(stream, MANIFEST_FIELDS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(kept + rows)


def record(args):
    now = sha256(args.database)
    if now != args.database_sha:
        raise Refused(f"{args.database} changed while its views were written ({args.database_sha[:12]} to {now[:12]})")
    rows = []
    for path in args.files:
        if not Path(path).is_file() or Path(path).stat().st_size == 0:
            raise Refused(f"{path} is missing or empty")
        rows.append({"file": in_handoff(args.manifest, path), "level": args.level, "database": relative(args.database),
                     "database_sha256": now, "file_sha256": sha256(path), "written_by": args.by})
    add_rows(args.manifest, rows)


def copy(args):
    """Copies files that sign-off or the flow wrote. Their database is the one
    that the sign-off report lists, which also pins the layout it read."""
    try:
        inputs = json.loads(Path(args.report).read_text())["inputs"]
    except (OSError, ValueError, KeyError) as error:
        raise Refused(f"cannot read the inputs of {args.report}: {error}")
    key = relative(args.database)
    if key not in inputs:
        raise Refused(f"{args.report} lists no {key}")
    pairs = list(zip(args.files[::2], args.files[1::2]))
    if len(args.files) % 2:
        raise Refused("copy takes pairs of source and target")
    rows = []
    for source, target in pairs:
        if not Path(source).is_file() or Path(source).stat().st_size == 0:
            raise Refused(f"{source} is missing or empty")
        listed = inputs.get(relative(source))
        if listed is not None and listed != sha256(source):
            raise Refused(f"{source} differs from the one that {args.report} was run on")
        subprocess.run(["cp", "--reflink=auto", source, target], check=True)
        rows.append({"file": in_handoff(args.manifest, target), "level": args.level, "database": key,
                     "database_sha256": inputs[key], "file_sha256": sha256(target),
                     "written_by": f"copy of {relative(source)}"})
    add_rows(args.manifest, rows)


def liberty_note(args):
    facts = dict(line.split() for line in Path(args.facts).read_text().splitlines() if line.strip())
    if "port_paths" not in facts:
        raise Refused(f"{args.facts} gives no port_paths")
    paths = int(facts["port_paths"])
    if paths:
        tail = (f"{paths} or more port paths pass a register file, and every arc on them is an estimate.")
    else:
        tail = "No port path reaches or leaves a register file, so no arc here rests on that view."
    for path in args.files:
        corner = re.search(r"_(slow|typical|fast)\.lib$", path)
        if not corner:
            raise Refused(f"{path} names no corner")
        note = ("/*\n"
                f" fbc_enc at the {corner.group(1)} corner, written by write_timing_model in a session with\n"
                f" that corner alone, from {args.database} (sha256 {args.database_sha})\n"
                f" and its parasitics, constrained by {args.sdc}, which sets no driving cell.\n"
                " The register files (fakeregfile_64x64, fakeregfile_128x64) have a typical view\n"
                " only, which is read at every corner, so figures that rest on it are estimates.\n"
                f" {tail}\n"
                "*/\n")
        text = Path(path).read_text()
        if not text.startswith("library"):
            raise Refused(f"{path} does not start with its library group")
        Path(path).write_text(note + text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    step = commands.add_parser("database", help="pin table, and the chip abstract of the top (openroad -python)")
    step.add_argument("--level", required=True)
    step.add_argument("--database", required=True)
    step.add_argument("--pins", required=True)
    step.add_argument("--abstract", help="write_abstract_lef output whose obstructions are replaced")
    step.add_argument("--lef")
    step.set_defaults(run=database)

    step = commands.add_parser("budgets", help="port budgets from the written constraints and the pin table")
    step.add_argument("--pins", required=True)
    step.add_argument("--sdc", action="append", required=True, help="MODE=PATH")
    step.add_argument("--out", required=True)
    step.set_defaults(run=budgets)

    step = commands.add_parser("record", help="manifest rows of views written from a database")
    step.add_argument("--manifest", required=True)
    step.add_argument("--level", required=True)
    step.add_argument("--database", required=True)
    step.add_argument("--database-sha", required=True, help="its checksum before the views were written")
    step.add_argument("--by", required=True)
    step.add_argument("files", nargs="+")
    step.set_defaults(run=record)

    step = commands.add_parser("copy", help="copy of files from the flow or sign-off, with manifest rows")
    step.add_argument("--manifest", required=True)
    step.add_argument("--level", required=True)
    step.add_argument("--database", required=True)
    step.add_argument("--report", required=True, help="sign-off report.json of that level")
    step.add_argument("files", nargs="+", help="SOURCE TARGET pairs")
    step.set_defaults(run=copy)

    step = commands.add_parser("liberty-note", help="header note of the partition's timing models")
    step.add_argument("--facts", required=True)
    step.add_argument("--database", required=True)
    step.add_argument("--database-sha", required=True)
    step.add_argument("--sdc", required=True)
    step.add_argument("files", nargs="+")
    step.set_defaults(run=liberty_note)

    args = parser.parse_args()
    try:
        args.run(args)
    except (Refused, OSError, ValueError, KeyError, subprocess.CalledProcessError) as error:
        print(f"FAIL {args.command}: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
