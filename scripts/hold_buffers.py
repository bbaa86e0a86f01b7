#!/usr/bin/env python3
"""Sorts the hold buffers of a top database by the path that each one serves."""

import argparse
import collections
import json
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from targets import HOLD_BUFFER, PHYSICAL_NAMES, PHYSICAL_TYPES  # noqa: E402

DUMP_MARK = "HOLDBUFFERS "
PASSING = re.compile(r"^(BUF|INV|CKINV|HB)")
# a trace that reaches more nets than this through logic is left untraced
CONE_LIMIT = 2000
CLASSES = [
    ("eviction_inputs", "driver is a top input ev*"),
    ("spine_to_partition", "load is a partition input"),
    ("partition_to_spine", "driver is a partition output"),
    ("inside_spine", "spine register to spine register"),
    ("other_ports", "other top inputs and outputs"),
    ("untraced", "no driver or load found"),
]


def is_register(master):
    return not master.isBlock() and any(term.getSigType() == "CLOCK" for term in master.getMTerms())


def passes(inst):
    return bool(PASSING.match(inst.getMaster().getName()) or HOLD_BUFFER.search(inst.getName()))


def signal_nets(inst, output):
    nets = []
    for pin in inst.getITerms():
        wanted = pin.isOutputSignal() if output else pin.isInputSignal()
        if wanted and pin.getNet() is not None:
            nets.append(pin.getNet())
    return nets


def trace(net, forward):
    """Registers, partition pins and ports reached from a net, forward to loads or back to drivers. Buffers,
    inverters and delay cells are passed, and so is other logic, which is then reported as crossed."""
    ends, crossed, seen, stack = [], False, set(), [net]
    while stack:
        net = stack.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        if len(seen) > CONE_LIMIT:
            return ends, crossed, f"over {CONE_LIMIT} nets through logic"

        for port in net.getBTerms():
            direction = port.getIoType()
            if direction == "INOUT" or direction == ("OUTPUT" if forward else "INPUT"):
                ends.append(["port", port.getName(), direction])

        for pin in net.getITerms():
            if not (pin.isInputSignal() if forward else pin.isOutputSignal()):
                continue
            inst = pin.getInst()
            master = inst.getMaster()
            if master.isBlock():
                ends.append(["partition", inst.getName(), pin.getMTerm().getName()])
            elif is_register(master):
                ends.append(["register", inst.getName(), pin.getMTerm().getName()])
            else:
                nets = signal_nets(inst, forward)
                if not forward and not nets:
                    ends.append(["constant", inst.getName(), master.getName()])
                crossed |= not passes(inst)
                stack.extend(nets)
    return ends, crossed, None


def dump(path):
    """Cell area and the trace of every hold buffer, printed as JSON inside openroad's Python."""
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        sys.exit(f"{path} holds no design")
    dbu = block.getDbUnitsPerMicron()
    found = {"design": block.getName(), "cell_area": 0.0, "hold_buffers": 0, "hold_area": 0.0, "traces": []}

    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() / dbu * master.getHeight() / dbu
        physical = master.getType() in PHYSICAL_TYPES or PHYSICAL_NAMES.match(master.getName())
        if not master.isBlock() and not physical:
            found["cell_area"] += area
            if HOLD_BUFFER.search(inst.getName()):
                found["hold_buffers"] += 1
                found["hold_area"] += area

        # every instance with a hold name is traced, so that the count above can check the classes
        if not HOLD_BUFFER.search(inst.getName()):
            continue
        record = {"name": inst.getName(), "master": master.getName(), "area": area,
                  "drivers": [], "loads": [], "logic_before": False, "logic_after": False, "reason": None}
        inputs, outputs = signal_nets(inst, False), signal_nets(inst, True)
        if master.isBlock() or len(inputs) != 1 or len(outputs) != 1:
            record["reason"] = f"{len(inputs)} input and {len(outputs)} output nets"
        else:
            record["drivers"], record["logic_before"], cut_back = trace(inputs[0], False)
            record["loads"], record["logic_after"], cut_forward = trace(outputs[0], True)
            record["reason"] = cut_back or cut_forward
        found["traces"].append(record)

    print(DUMP_MARK + json.dumps(found))


def read_database(path, threads):
    if not Path(path).is_file():
        sys.exit(f"FAIL missing {path}")
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(threads),
               "-python", __file__, "--dump", path]
    try:
        run = subprocess.run(command, capture_output=True, text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        sys.exit(f"FAIL openroad could not read {path}: {error}")
    lines = [line for line in run.stdout.splitlines() if line.startswith(DUMP_MARK)]
    if run.returncode != 0 or not lines:
        text = (run.stderr.strip() or run.stdout.strip()).splitlines()
        reason = next((line.strip() for line in text if "what():" in line), text[-1] if text else "no output")
        sys.exit(f"FAIL openroad could not read {path} (exit {run.returncode}): {reason}")
    return json.loads(lines[0][len(DUMP_MARK):])


def bus(name):
    return re.sub(r"\\?\[\d+\\?\]$", "", name)


def classify(record):
    """The class and the group within it, in the order of CLASSES."""
    if record["reason"]:
        return "untraced", record["reason"]
    drivers, loads = record["drivers"], record["loads"]
    if not drivers:
        return "untraced", "no driver"
    if not loads:
        return "untraced", "no load"

    inputs = [end for end in drivers if end[0] == "port"]
    outputs = [end for end in loads if end[0] == "port"]
    for end in inputs:
        if end[1].startswith("ev"):
            return "eviction_inputs", bus(end[1])
    for end in loads:
        if end[0] == "partition":
            return "spine_to_partition", f"{end[1]} {bus(end[2])}"
    for end in drivers:
        if end[0] == "partition":
            return "partition_to_spine", f"{end[1]} {bus(end[2])}"
    register_pins = sorted({end[2] for end in loads if end[0] == "register"})
    if register_pins and any(end[0] == "register" for end in drivers):
        return "inside_spine", "register " + "+".join(register_pins)
    if inputs:
        return "other_ports", "input " + bus(inputs[0][1])
    if outputs:
        return "other_ports", "output " + bus(outputs[0][1])
    return "untraced", "drivers " + ", ".join(sorted({end[0] for end in drivers}))


def scan_shift(record):
    loads = record["loads"]
    return bool(loads) and all(end[0] == "register" and end[2] == "SI" for end in loads)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database", nargs="?", default="build/thyme_fbc/6_final.odb")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--list", help="write one line for each hold buffer to this file")
    parser.add_argument("--dump", help=argparse.SUPPRESS)
    args = parser.parse_args()
    if args.dump:
        dump(args.dump)
        return 0

    start = time.monotonic()
    found = read_database(args.database, args.threads)
    rows = {name: collections.Counter() for name, _ in CLASSES}
    areas = collections.Counter()
    groups = collections.defaultdict(collections.Counter)
    untraced = []
    listing = []
    for record in found["traces"]:
        name, group = classify(record)
        row = rows[name]
        row["buffers"] += 1
        row["delay_cells"] += record["master"].startswith("HB")
        row["slvt"] += record["master"].endswith("_SL")
        row["scan_shift"] += scan_shift(record)
        row["logic_before"] += record["logic_before"]
        row["logic_after"] += record["logic_after"]
        areas[name] += record["area"]
        groups[name][group] += 1
        if name == "untraced":
            untraced.append(f"{record['name']} {record['master']}: {group}")
        drivers = ", ".join(" ".join(end) for end in record["drivers"])
        loads = ", ".join(" ".join(end) for end in record["loads"])
        listing.append("\t".join([record["name"], record["master"], name, group, drivers, loads]))

    # table
    cell_area = found["cell_area"]
    if not cell_area:
        print(f"FAIL no cells in {args.database}")
        return 1
    print(f"hold buffers of {found['design']} in {args.database}, cell area {cell_area:.1f} um2")
    print(f"{'class':<20} {'buffers':>7} {'area_um2':>9} {'share_%':>7} {'HB':>5} {'SLVT':>5} {'SI':>5} {'before':>6} {'after':>6}  paths")
    total = collections.Counter()
    total_area = 0.0
    for name, text in CLASSES:
        row = rows[name]
        total.update(row)
        total_area += areas[name]
        print(f"{name:<20} {row['buffers']:>7} {areas[name]:>9.1f} {100 * areas[name] / cell_area:>7.2f} "
              f"{row['delay_cells']:>5} {row['slvt']:>5} {row['scan_shift']:>5} {row['logic_before']:>6} {row['logic_after']:>6}  {text}")
    print(f"{'total':<20} {total['buffers']:>7} {total_area:>9.1f} {100 * total_area / cell_area:>7.2f} "
          f"{total['delay_cells']:>5} {total['slvt']:>5} {total['scan_shift']:>5} {total['logic_before']:>6} {total['logic_after']:>6}")
    print("HB and SLVT count cells of those kinds, SI the buffers whose every load is a scan input, "
          "before and after the buffers with a logic gate on the driver or load side")

    # groups
    for name, _ in CLASSES:
        for group, count in sorted(groups[name].items(), key=lambda item: (-item[1], item[0])):
            print(f"GROUP {name:<20} {count:>6}  {group}")
    for line in untraced:
        print(f"UNTRACED {line}")

    if args.list:
        Path(args.list).parent.mkdir(parents=True, exist_ok=True)
        Path(args.list).write_text("buffer\tmaster\tclass\tgroup\tdrivers\tloads\n" + "\n".join(listing) + "\n")

    # the classes against the count of the target script
    expected = found["hold_buffers"]
    print(f"run time {time.monotonic() - start:.1f} s")
    if total["buffers"] != expected or abs(total_area - found["hold_area"]) > 1e-3:
        print(f"FAIL the classes hold {total['buffers']} buffers of {total_area:.1f} um2, "
              f"the cell area holds {expected} of {found['hold_area']:.1f} um2")
        return 1
    print(f"PASS {expected} hold buffers of {found['hold_area']:.1f} um2 ({100 * found['hold_area'] / cell_area:.2f} % "
          f"of cell area) sorted, {rows['untraced']['buffers']} of them untraced")
    return 0


if __name__ == "__main__":
    sys.exit(main())
