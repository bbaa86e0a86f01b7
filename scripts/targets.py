#!/usr/bin/env python3
"""Reports the specification's targets that sign-off does not measure, one line each."""

import argparse
import json
import math
import re
import subprocess
import sys
from pathlib import Path

PHYSICAL_TYPES = {"CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "CORE_ANTENNACELL"}
PHYSICAL_NAMES = re.compile(r"^(DECAP|FILLER)")
# cells added to fix hold: hold repair names them hold<N>, and the eco stages
# name their delay cells eco_hold_<N>
HOLD_BUFFER = re.compile(r"(^|/)(hold|eco_hold_)\d+$")
DUMP_MARK = "TARGETS "
# spare cells are named spare_c<cluster>_<function>_<k>, with tie cells beside them
SPARE = re.compile(r"^spare_c(\d+)_([a-z0-9]+)_\d+$")
TIE_NET = re.compile(r"^spare_c\d+_low_\d+$")
SPARE_FUNCTIONS = [("inverter", r"INV"), ("buffer", r"BUF"), ("nand2", r"NAND2x"), ("nor2", r"NOR2x"),
                   ("aoi", r"AOI\d"), ("oai", r"OAI\d"), ("xor", r"X(N)?OR\d"), ("flop", r"(S)?DFF|SDFH")]
SPARE_REACH_UM = 25.0
SPARE_SHARE_MIN = 1.0


def dump(path):
    """Areas, counts and block outlines of one database, printed as JSON inside openroad's Python."""
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        sys.exit(f"{path} holds no design")
    dbu = block.getDbUnitsPerMicron()
    die, core = block.getDieArea(), block.getCoreArea()
    found = {"die": [die.xMin() / dbu, die.yMin() / dbu, die.xMax() / dbu, die.yMax() / dbu],
             "core_area": core.dx() / dbu * core.dy() / dbu,
             "cells": 0, "cell_area": 0.0, "tap_area": 0.0, "macro_area": 0.0, "slvt_cells": 0,
             "hold_buffers": 0, "hold_area": 0.0, "blocks": [], "spares": [], "rows": []}
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() / dbu * master.getHeight() / dbu
        spare = SPARE.match(inst.getName())
        if spare and not master.getName().startswith("TIE"):
            box = inst.getBBox()
            # A spare gate is in use once a fix has put its output on a net. A
            # spare flop is clocked and on a chain from the start, so it is in
            # use once its D leaves the tie net.
            if inst.findITerm("D") is not None:
                net = inst.findITerm("D").getNet()
                used = net is None or not TIE_NET.match(net.getName())
            else:
                used = any(term.isOutputSignal() and term.getNet() is not None for term in inst.getITerms())
            found["spares"].append([int(spare.group(1)), master.getName(),
                                    (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu,
                                    spare.group(2), used])
        if master.isBlock():
            found["macro_area"] += area
            box = inst.getBBox()
            found["blocks"].append({"name": inst.getName(), "master": master.getName(),
                                    "box": [box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu]})
        elif master.getType() == "CORE_WELLTAP":
            found["tap_area"] += area
        elif master.getType() in PHYSICAL_TYPES or PHYSICAL_NAMES.match(master.getName()):
            continue
        else:
            found["cells"] += 1
            found["cell_area"] += area
            found["slvt_cells"] += master.getName().endswith("_SL")
            if HOLD_BUFFER.search(inst.getName()):
                found["hold_buffers"] += 1
                found["hold_area"] += area
    covers = [block["box"] for block in found["blocks"]]
    covers += [[b.getBBox().xMin() / dbu, b.getBBox().yMin() / dbu, b.getBBox().xMax() / dbu, b.getBBox().yMax() / dbu]
               for b in block.getBlockages() if not b.isSoft()]
    pieces = []
    for row in block.getRows():
        box = row.getBBox()
        cut = [[box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu]]
        for x0, y0, x1, y1 in covers:
            kept = []
            for piece in cut:
                if y1 <= piece[1] or y0 >= piece[3] or x1 <= piece[0] or x0 >= piece[2]:
                    kept.append(piece)
                    continue
                if x0 > piece[0]:
                    kept.append([piece[0], piece[1], x0, piece[3]])
                if x1 < piece[2]:
                    kept.append([x1, piece[1], piece[2], piece[3]])
            cut = kept
        pieces += cut
    # rows of equal extent one above the other become one rectangle
    for piece in sorted(pieces, key=lambda piece: (piece[0], piece[2], piece[1])):
        last = found["rows"][-1] if found["rows"] else None
        if last and last[0] == piece[0] and last[2] == piece[2] and abs(last[3] - piece[1]) < 1e-6:
            last[3] = piece[3]
        else:
            found["rows"].append(piece)
    print(DUMP_MARK + json.dumps(found))


class Missing(Exception):
    """An input that could not be read. The target is then a miss with this reason."""


def read_database(path):
    if not Path(path).is_file():
        raise Missing(f"missing {path}")
    if path.endswith(".json"):
        # a dump written by --dump, as the test cases hold
        text = Path(path).read_text()
        return json.loads(text[text.index("{"):])
    try:
        run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-python", __file__, "--dump", path],
                             capture_output=True, text=True, timeout=900)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Missing(f"openroad could not read {path}: {error}")
    lines = [line for line in run.stdout.splitlines() if line.startswith(DUMP_MARK)]
    if run.returncode != 0 or not lines:
        last = (run.stderr.strip() or run.stdout.strip()).splitlines()[-1:] or ["no output"]
        raise Missing(f"openroad could not read {path}: {last[0]}")
    return json.loads(lines[0][len(DUMP_MARK):])


def read_text(path):
    if not Path(path).is_file():
        raise Missing(f"missing {path}")
    return Path(path).read_text()


class Table:
    def __init__(self, pending):
        self.pending = pending
        self.failed = []

    def line(self, key, where, figure, limit, passed, source):
        status = "PASS" if passed else "OPEN" if key in self.pending else "MISS"
        if status == "MISS":
            self.failed.append(key)
        print(f"{status:<5} {key:<22} {where:<12} {figure:>12}  {limit:<14} {source}")

    def miss(self, key, where, reason):
        self.line(key, where, "-", "-", False, reason)


def measure(table, keys, where, function, *inputs):
    """Runs one measurement, so that an input that can't be read is a miss of these targets alone."""
    try:
        for found in inputs:
            if isinstance(found, Missing):
                raise found
        function(*inputs)
    except Missing as reason:
        for key in keys:
            table.miss(key, where, str(reason))


def attempt(reader, path):
    try:
        return reader(path)
    except Missing as reason:
        return reason


def pending_keys(paths):
    keys = set()
    for path in paths:
        if Path(path).is_file():
            for line in Path(path).read_text().splitlines():
                if line.strip() and not line.lstrip().startswith("#"):
                    keys.add(line.split()[0])
    return keys


def partition_outline(table, args, partition):
    left, bottom, right, top = partition["die"]
    width, height = right - left, top - bottom
    outline = f"{args.partition_odb}, outline {width:.3f} x {height:.3f} um"
    used = partition["cell_area"] + partition["tap_area"] + partition["macro_area"]
    utilization = 100 * used / partition["core_area"]
    table.line("partition_utilization", args.partition, f"{utilization:.2f} %", "53 +- 1 %",
               abs(utilization - 53) <= 1, outline)
    aspect = height / width
    table.line("partition_aspect", args.partition, f"{aspect:.3f}", "1.5 +- 5 %", abs(aspect - 1.5) <= 0.075, outline)


def channels(table, args, top):
    boxes = sorted((block["name"], block["box"]) for block in top["blocks"] if block["master"] == args.partition)
    if len(boxes) < 2:
        raise Missing(f"fewer than two {args.partition} blocks in {args.top_odb}")
    plain, spine = [], []
    for index, (name, one) in enumerate(boxes):
        for other_name, other in boxes[index + 1:]:
            if min(one[2], other[2]) > max(one[0], other[0]):
                gap = max(other[1] - one[3], one[1] - other[3])
                plain.append((gap, f"{name}-{other_name}"))
            elif min(one[3], other[3]) > max(one[1], other[1]):
                gap = max(other[0] - one[2], one[0] - other[2])
                spine.append((gap, f"{name}-{other_name}"))
    if not plain:
        raise Missing(f"no partitions stacked on one side of the spine in {args.top_odb}")
    widest, pair = max(plain)
    table.line("channel_width", args.top, f"{widest:.3f} um", "at most 12 um", widest <= 12,
               f"{args.top_odb}, {pair}, {len(plain)} channels")
    if spine:
        narrowest, pair = min(spine)
        print(f"{'INFO':<5} {'spine_width':<22} {args.top:<12} {narrowest:>9.3f} um  {'-':<14} {args.top_odb}, {pair}")


def cell_mix(table, level, path, found):
    if not found["cells"]:
        raise Missing(f"no cells in {path}")
    share = 100 * found["hold_area"] / found["cell_area"]
    table.line("hold_buffer_area", level, f"{share:.2f} %", "under 10 %", share < 10,
               f"{path}, {found['hold_buffers']} hold buffers of {found['hold_area']:.1f} um2 in {found['cell_area']:.1f} um2")
    share = 100 * found["slvt_cells"] / found["cells"]
    table.line("slvt_share", level, f"{share:.2f} %", "at most 28 %", share <= 28,
               f"{path}, {found['slvt_cells']} of {found['cells']} cells")


def spare_function(master):
    for function, pattern in SPARE_FUNCTIONS:
        if re.match(pattern, master):
            return function
    return "other"


def spares(table, level, path, found):
    """Spare cells by function, their share of the cells, and the reach from every row site to a full cluster."""
    if not found["rows"]:
        raise Missing(f"no rows in {path}")
    counts, clusters, cells, used = {}, {}, {}, {}
    # dumps written before use was recorded hold four fields a spare
    recorded = all(len(spare) == 6 for spare in found["spares"])
    for spare in found["spares"]:
        cluster, master, x, y = spare[:4]
        function = spare_function(master)
        counts[function] = counts.get(function, 0) + 1
        if recorded:
            cells[spare[4]] = cells.get(spare[4], 0) + 1
            used[spare[4]] = used.get(spare[4], 0) + spare[5]
        entry = clusters.setdefault(cluster, {"functions": set(), "x": [], "y": []})
        entry["functions"].add(function)
        entry["x"].append(x)
        entry["y"].append(y)
    required = {function for function, pattern in SPARE_FUNCTIONS}
    missing = sorted(required - set(counts))
    total = len(found["spares"])
    share = 100 * total / found["cells"] if found["cells"] else 0.0
    mix = " ".join(f"{function} {counts.get(function, 0)}" for function, pattern in SPARE_FUNCTIONS + [("other", "")])
    table.line("spare_cells", level, f"{share:.2f} %", "at least 1 %", share >= SPARE_SHARE_MIN and not missing,
               f"{path}, {total} spares in {len(clusters)} clusters: {mix}"
               + (f", no {' '.join(missing)}" if missing else ""))
    if recorded:
        table.line("spare_use", level, f"{sum(used.values())} used", "counted", True,
                   f"{path}, used and left by cell function: "
                   + ", ".join(f"{name} {used[name]}/{cells[name] - used[name]}" for name in sorted(cells)))
    else:
        table.miss("spare_use", level, f"{path} does not record which spares are in use")

    # reach counts every spare, used or not, as placed
    full = [(sum(entry["x"]) / len(entry["x"]), sum(entry["y"]) / len(entry["y"]))
            for entry in clusters.values() if entry["functions"] >= required]
    if not full:
        table.line("spare_reach", level, "-", f"at most {SPARE_REACH_UM:.0f} um", False, f"{path}, no cluster holds every function")
        return
    worst, where, sites = 0.0, None, 0
    for x0, y0, x1, y1 in found["rows"]:
        columns = max(1, math.ceil(x1 - x0))
        lines = max(1, math.ceil(y1 - y0))
        for i in range(columns + 1):
            x = x0 + (x1 - x0) * i / columns
            for j in range(lines + 1):
                y = y0 + (y1 - y0) * j / lines
                distance = min(abs(x - cx) + abs(y - cy) for cx, cy in full)
                sites += 1
                if distance > worst:
                    worst, where = distance, (x, y)
    table.line("spare_reach", level, f"{worst:.1f} um", f"at most {SPARE_REACH_UM:.0f} um", worst <= SPARE_REACH_UM,
               f"{path}, {len(full)} full clusters, {sites} row points, farthest at ({where[0]:.1f}, {where[1]:.1f}) um")


def ir_drop(table, args):
    drops, sources = {}, []
    for level, path in ((args.partition, args.partition_report), (args.top, args.top_report)):
        try:
            report = json.loads(read_text(path))
        except json.JSONDecodeError as error:
            raise Missing(f"unreadable {path}: {error}")
        items = report.get("checks", {}).get("ir", {}).get("items", [])
        rails = [item for item in items if item.get("name", "").startswith("drop/")]
        if not rails:
            raise Missing(f"no ir drop items in {path}")
        for item in rails:
            value = re.match(r"\s*([-+0-9.eE]+) %", item.get("text", ""))
            if item.get("status") == "error" or not value:
                raise Missing(f"{path}: {item['name']} has no figure ({item.get('text', '')})")
            drops.setdefault(item["name"].removeprefix("drop/"), {})[level] = float(value[1])
        sources.append(f"{path} ({report.get('verdict', 'no verdict')})")
    for rail, levels in sorted(drops.items()):
        if len(levels) < 2:
            table.miss("ir_drop", rail, f"{rail} is measured only at {', '.join(levels)}")
            continue
        total = sum(levels.values())
        parts = " + ".join(f"{levels[level]:.3f} at {level}" for level in (args.partition, args.top))
        table.line("ir_drop", rail, f"{total:.3f} %", "at most 2 %", total <= 2, f"{parts}; {', '.join(sources)}")


def flat_clock(table, args):
    text = read_text(args.flat_summary)
    if re.search(r"^parasitics none", text, re.M):
        raise Missing(f"{args.flat_summary} comes from a run without parasitics")
    rows = [line.split() for line in text.splitlines()]
    header = next((row for row in rows if row[:1] == ["figure"]), None)
    if not header:
        raise Missing(f"no figure table in {args.flat_summary}")
    runs = header[1:]
    wanted = {f"{mode}_{corner}" for mode in ("func", "shift") for corner in ("slow", "fast")}
    if not wanted <= set(runs):
        raise Missing(f"{args.flat_summary} lacks the runs {', '.join(sorted(wanted - set(runs)))}")
    for key, figure, limit in (("clock_insertion", "clk_insertion_max_ps", 595), ("register_window", "clk_arrival_spread_ps", 100)):
        row = next((row for row in rows if row[:1] == [figure]), None)
        values = dict(zip(runs, row[1:])) if row else {}
        try:
            worst, run = max((float(values[run]), run) for run in runs)
        except (KeyError, ValueError):
            table.miss(key, "flat", f"{figure} is not measured in every run of {args.flat_summary}")
            continue
        table.line(key, "flat", f"{worst:.1f} ps", f"at most {limit} ps", worst <= limit, f"{args.flat_summary}, {run}")

    # skew over every clk sink, the register files included
    earliest = next((row for row in rows if row[:1] == ["clk_insertion_min_ps"]), None)
    latest = next((row for row in rows if row[:1] == ["clk_insertion_max_ps"]), None)
    try:
        spreads = [(float(high) - float(low), run, float(low), float(high))
                   for run, low, high in zip(runs, earliest[1:], latest[1:], strict=True)]
    except (TypeError, ValueError):
        table.miss("clock_skew", "flat", f"clk insertion is not measured in every run of {args.flat_summary}")
    else:
        worst, run, low, high = max(spreads)
        table.line("clock_skew", "flat", f"{worst:.1f} ps", "at most 100 ps", worst <= 100,
                   f"{args.flat_summary}, {run}, every clk sink from {low:.1f} to {high:.1f} ps")

    # The register files are clocked early for their hold time on writes
    # (specification, section Clock tree). One may stand ahead of the register
    # window by at most 150 ps, or inside it, but never after it.
    figures = {}
    for figure in ("clk_window_min_ps", "clk_window_max_ps", "clk_register_file_min_ps", "clk_register_file_max_ps"):
        row = next((row for row in rows if row[:1] == [figure]), None)
        figures[figure] = dict(zip(runs, row[1:])) if row else {}
    for run in runs:
        try:
            start = float(figures["clk_window_min_ps"][run])
            end = float(figures["clk_window_max_ps"][run])
            earliest = float(figures["clk_register_file_min_ps"][run])
            latest = float(figures["clk_register_file_max_ps"][run])
        except (KeyError, ValueError):
            table.miss("register_file_clock", run, f"register file arrivals are not measured in {args.flat_summary}")
            continue
        lead = start - earliest
        placed = "after the window" if latest > end else "inside the window" if latest > start else "ahead of the window"
        table.line("register_file_clock", run, f"{earliest:.1f} to {latest:.1f} ps, up to {lead:.1f} ps ahead, the latest {placed}",
                   "at most 150 ps ahead of the register window, none after it", lead <= 150 and latest <= end,
                   f"{args.flat_summary}, register window {start:.1f} to {end:.1f} ps")


def tap_spread(table, args):
    lines = [line.split() for line in read_text(args.taps).splitlines() if line.strip()]
    if not lines or lines[0] != ["corner", "tap", "pin", "arrival_ps"]:
        raise Missing(f"{args.taps} does not begin with the header 'corner tap pin arrival_ps'")
    corners = {}
    for row in lines[1:]:
        try:
            if len(row) != 4 or not math.isfinite(float(row[3])):
                raise ValueError
        except ValueError:
            raise Missing(f"unreadable row in {args.taps}: {' '.join(row)}")
        # the tap report's own spread rows are left out and the spread is taken afresh
        if row[1] != "spread":
            corners.setdefault(row[0], []).append(float(row[3]))
    if not corners:
        raise Missing(f"no taps in {args.taps}")
    for corner, arrivals in sorted(corners.items()):
        if len(arrivals) < 2:
            table.miss("tap_spread", corner, f"only one tap at {corner} in {args.taps}")
            continue
        spread = max(arrivals) - min(arrivals)
        table.line("tap_spread", corner, f"{spread:.1f} ps", "at most 20 ps", spread <= 20,
                   f"{args.taps}, {len(arrivals)} taps from {min(arrivals):.1f} to {max(arrivals):.1f} ps")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition", default="fbc_enc")
    parser.add_argument("--top", default="thyme_fbc")
    parser.add_argument("--partition-odb", default="build/fbc_enc/6_final.odb")
    parser.add_argument("--top-odb", default="build/thyme_fbc/6_final.odb")
    parser.add_argument("--partition-report", default="build/signoff/fbc_enc/report.json")
    parser.add_argument("--top-report", default="build/signoff/thyme_fbc/report.json")
    parser.add_argument("--flat-summary", default="build/flat/summary.txt")
    parser.add_argument("--taps", default="build/thyme_fbc/reports/taps.txt")
    parser.add_argument("--pending", nargs="*", default=["signoff/pending", "tb/pending"])
    parser.add_argument("--spares-only", nargs="+", metavar="LEVEL",
                        help="judge only the spare cells of these levels, as on a placed database")
    parser.add_argument("--dump", help=argparse.SUPPRESS)
    args = parser.parse_args()
    if args.dump:
        dump(args.dump)
        return 0

    table = Table(pending_keys(args.pending))
    if args.spares_only:
        for level, path in ((args.partition, args.partition_odb), (args.top, args.top_odb)):
            if level in args.spares_only:
                found = attempt(read_database, path)
                measure(table, ["spare_cells", "spare_use", "spare_reach"], level, lambda found: spares(table, level, path, found), found)
        return finish(table)
    partition = attempt(read_database, args.partition_odb)
    top = attempt(read_database, args.top_odb)
    measure(table, ["partition_utilization", "partition_aspect"], args.partition,
            lambda found: partition_outline(table, args, found), partition)
    measure(table, ["channel_width"], args.top, lambda found: channels(table, args, found), top)
    for level, path, found in ((args.partition, args.partition_odb, partition), (args.top, args.top_odb, top)):
        measure(table, ["hold_buffer_area", "slvt_share"], level, lambda found: cell_mix(table, level, path, found), found)
    for level, path, found in ((args.partition, args.partition_odb, partition), (args.top, args.top_odb, top)):
        measure(table, ["spare_cells", "spare_use", "spare_reach"], level, lambda found: spares(table, level, path, found), found)
    measure(table, ["ir_drop"], "VDD VSS", lambda: ir_drop(table, args))
    measure(table, ["clock_insertion", "register_window", "clock_skew", "register_file_clock"], "flat",
            lambda: flat_clock(table, args))
    measure(table, ["tap_spread"], "all", lambda: tap_spread(table, args))

    return finish(table)


def finish(table):
    if table.failed:
        print(f"MISS {len(table.failed)} targets: {', '.join(sorted(set(table.failed)))}")
        return 1
    print("PASS every target is met or open in the pending list")
    return 0


if __name__ == "__main__":
    sys.exit(main())
