#!/usr/bin/env python3
"""Spare cell map"""

import argparse
import hashlib
import json
import os
import pathlib
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent
LEVELS = ("fft_lane", "fft_split", "fft_engine")
NAME = re.compile(r"^spare_(.+)_([a-z]+\d*)_(\d+)$")
TIE_NET = re.compile(r"^spare_.*_zero_")
TAKEN_KINDS = re.compile(r"\^\(([A-Z0-9]+(?:\|[A-Z0-9]+)+)\)x")
GROUP_LABELS = re.compile(r"set group_labels \{([^}]*)\}")
GROUP_TAKES = re.compile(r"group_spare (\$?\w+) ([A-Z0-9]+)\]")
COLUMNS = ("level", "instance", "group", "cell", "kind", "x_um", "y_um", "orient", "clock", "clock_driver",
           "chain_a", "nearest_chain", "respin", "stepping_b", "chain_b")


def log(message):
    print("spare_map: " + message, flush=True)


# Database facts, gathered inside openroad -python

def dump(database):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    unit = block.getDbUnitsPerMicron()
    facts = {"design": block.getName(), "cells": {}, "spares": [], "places": {}, "macros": []}

    for inst in block.getInsts():
        name = inst.getName()
        master = inst.getMaster()
        x, y = inst.getLocation()
        facts["cells"][name] = [master.getName(), x, y, inst.getOrient()]
        box = inst.getBBox()
        if master.isBlock():
            facts["macros"].append([name, master.getName(), x / unit, y / unit, inst.getOrient()])
        if check_floorplan.is_flop(master.getName()):
            facts["places"][name] = [(box.xMin() + box.xMax()) / 2 / unit, (box.yMin() + box.yMax()) / 2 / unit]
        if not name.startswith("spare_"):
            continue
        pins = {}
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            loads = 0
            if net is not None and iterm.isOutputSignal():
                loads = len(net.getITerms()) + len(net.getBTerms()) - 1
            pins[iterm.getMTerm().getName()] = [net.getName() if net is not None else "",
                                                iterm.isOutputSignal(), loads]
        spare = {"name": name, "master": master.getName(), "x": box.xMin() / unit, "y": box.yMin() / unit,
                 "orient": inst.getOrient(), "pins": pins}
        clock = inst.findITerm("CLK")
        if clock is not None and clock.getNet() is not None:
            spare["clock"] = check_floorplan.source(clock.getNet())[1]
            drivers = [iterm for iterm in clock.getNet().getITerms() if iterm.isOutputSignal()]
            spare["driver"] = drivers[0].getInst().getName() if drivers else ""
        facts["spares"].append(spare)

    flops, _ = check_floorplan.flop_facts(block)
    chains = check_floorplan.trace_chains({"flops": flops, "scan": check_floorplan.scan_facts(block)})
    facts["clocks"] = {flop["name"]: flop["clock"] for flop in flops}
    facts["chains"] = [{"start": chain["start"], "flops": chain["flops"], "problems": chain["problems"]}
                       for chain in chains]
    return facts


def gather(database, work):
    """Facts of a database, kept in the work folder until the database changes."""
    database = pathlib.Path(database).resolve()
    status = database.stat()
    key = hashlib.sha1(f"{database}:{status.st_size}:{status.st_mtime_ns}".encode()).hexdigest()[:16]
    cache = pathlib.Path(work) / f"spare_facts_{key}.json"
    if cache.exists():
        log(f"facts of {database} from {cache}")
        return json.loads(cache.read_text())
    log(f"reading {database}")
    command = ["openroad", "-python", "-no_splash", "-threads", "1", str(pathlib.Path(__file__).resolve()),
               "--dump", str(database)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=3600)
    for line in result.stdout.splitlines():
        if line.startswith("FACTS "):
            cache.parent.mkdir(parents=True, exist_ok=True)
            cache.write_text(line[6:])
            return json.loads(line[6:])
    raise RuntimeError(f"openroad gave no facts for {database} (exit {result.returncode}): "
                       f"{result.stderr.strip()[-400:]}")


# Stepping B against stepping A

def spare_kind(name):
    match = NAME.match(name)
    return match.group(2) if match else "other"


def spare_group(name):
    match = NAME.match(name)
    return match.group(1) if match else "-"


def free_in(spare):
    """A spare is free while every input but CLK and SE is on its tie net and its output drives nothing."""
    for pin, (net, output, loads) in spare["pins"].items():
        if output and loads > 0:
            return False
        if not output and pin not in ("CLK", "SE") and not TIE_NET.match(net):
            return False
    return True


def used_spares(facts_a, facts_b):
    """Spares whose connections differ in stepping B, and problems with them."""
    before = {spare["name"]: spare for spare in facts_a["spares"]}
    used = {}
    problems = []
    for spare in facts_b["spares"]:
        old = before.get(spare["name"])
        if old is None or old["pins"] == spare["pins"] or spare_kind(spare["name"]) == "tielo":
            continue
        used[spare["name"]] = spare
        if not free_in(old):
            problems.append(f"stepping B uses {spare['name']}, which stepping A already used")
    return used, problems


def respin_spares(respin):
    """The spare kinds that the respin script takes from the grid, and the groups' spares that it names.

    A group spare is named by its label and kind, as group_spare takes it; a label given as a foreach
    variable stands for each value of that loop."""
    text = pathlib.Path(respin).read_text()
    kinds = sorted({kind for match in TAKEN_KINDS.finditer(text) for kind in match.group(1).split("|")})
    labels = GROUP_LABELS.search(text)
    labels = labels.group(1).split() if labels else []
    named = set()
    for label, kind in GROUP_TAKES.findall(text):
        if not label.startswith("$"):
            named.add((label, kind))
            continue
        loop = re.search(r"foreach [^\n]*\b%s \{([^}]*)\}" % re.escape(label[1:]), text)
        if loop is None:
            raise ValueError(f"{respin}: group_spare {label} {kind} takes a label that no foreach lists")
        named.update((value, kind) for value in loop.group(1).split())
    unknown = sorted(label for label, _ in named if label not in labels)
    if unknown:
        raise ValueError(f"{respin}: group_spare takes labels {', '.join(unknown)} outside group_labels")
    return kinds, labels, sorted(named)


def group_member(facts, label, kind):
    """The stepping A spare of a group label and kind, named as the respin finds it."""
    found = [spare for spare in facts["spares"]
             if re.fullmatch(rf"spare_{re.escape(label)}_[a-z0-9]+_0", spare["name"])
             and spare["master"].startswith(kind + "x")]
    return found[0]["name"] if len(found) == 1 else None


# Map

def chain_positions(facts):
    positions = {}
    for chain in facts["chains"]:
        for index, flop in enumerate(chain["flops"], 1):
            positions[flop] = (chain["start"], index, len(chain["flops"]))
    return positions


def nearest_chain(spare, facts, positions):
    """The chain flop on the same clock nearest the spare flop, measured along x and y as routes run."""
    here = (spare["x"], spare["y"])
    best = None
    for flop, (start, index, length) in positions.items():
        if facts["clocks"].get(flop) != spare.get("clock"):
            continue
        place = facts["places"].get(flop)
        if place is None:
            continue
        distance = abs(place[0] - here[0]) + abs(place[1] - here[1])
        if best is None or distance < best[0]:
            best = (distance, start, index, length)
    if best is None:
        return "none"
    return f"{best[1]} after {best[2]} of {best[3]} ({best[0]:.1f} um)"


def level_rows(level, facts, stepping_b=None, used=None, named=()):
    positions = chain_positions(facts)
    positions_b = chain_positions(stepping_b) if stepping_b else {}
    rows = []
    # Names sort by their parts, numbers by value; a number and a word at the
    # same place (spare_0_7_sdfh_1 against spare_input_valid_and2_0) sort
    # numbers first
    for spare in sorted(facts["spares"], key=lambda spare: [(0, int(part), "") if part.isdigit() else (1, 0, part)
                                                            for part in spare["name"].split("_")]):
        kind = spare_kind(spare["name"])
        flop = "clock" in spare
        chain_a = positions.get(spare["name"])
        row = {"level": level, "instance": spare["name"], "group": spare_group(spare["name"]),
               "cell": spare["master"], "kind": kind,
               "x_um": f"{spare['x']:.3f}", "y_um": f"{spare['y']:.3f}", "orient": spare["orient"],
               "clock": spare.get("clock", "-"), "clock_driver": spare.get("driver", "-") if flop else "-",
               "chain_a": f"{chain_a[0]} {chain_a[1]} of {chain_a[2]}" if chain_a else ("none" if flop else "-"),
               "nearest_chain": nearest_chain(spare, facts, positions) if flop and not chain_a else "-"}
        row["respin"] = "named" if spare["name"] in named else ("grid" if used is not None else "-")
        if used is None:
            row["stepping_b"] = "no (partition unchanged)"
            row["chain_b"] = "-"
        elif kind == "tielo":
            row["stepping_b"] = "tie of its group"
            row["chain_b"] = "-"
        else:
            row["stepping_b"] = "used" if spare["name"] in used else "free"
            chain_b = positions_b.get(spare["name"])
            row["chain_b"] = f"{chain_b[0]} {chain_b[1]} of {chain_b[2]}" if chain_b else ("none" if flop else "-")
        rows.append(row)
    return rows


def apply_fault(facts_a, used):
    spare = next(spare for spare in facts_a["spares"] if spare["name"] in used)
    for entry in spare["pins"].values():
        if entry[1]:
            entry[2] = 1
    return f"gave {spare['name']}'s output a load in stepping A"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", action="append", default=[], metavar="LEVEL=DATABASE",
                        help="a level's stepping A database; give fft_lane, fft_split and fft_engine")
    parser.add_argument("--stepping-b", required=True, help="the top's stepping B database from make respin")
    parser.add_argument("--respin", default=str(ROOT / "flow" / "eco" / "respin.tcl"))
    parser.add_argument("--output", required=True, help="the map to write (tab-separated)")
    parser.add_argument("--work", default=str(ROOT / "build" / "handoff" / "work"))
    parser.add_argument("--fault", choices=("busy-spare",),
                        help="load a spare that stepping B uses in stepping A, to see the check fail")
    parser.add_argument("--dump", help=argparse.SUPPRESS)
    if "--dump" in sys.argv:
        print("FACTS " + json.dumps(dump(sys.argv[sys.argv.index("--dump") + 1])), flush=True)
        os._exit(0)
    arguments = parser.parse_args()

    databases = {}
    for item in arguments.level:
        level, _, database = item.partition("=")
        if level not in LEVELS or not database:
            parser.error(f"--level wants LEVEL=DATABASE with LEVEL one of {', '.join(LEVELS)}")
        databases[level] = pathlib.Path(database)
    if set(databases) != set(LEVELS):
        parser.error("the map needs a database for each of " + ", ".join(LEVELS))

    # Check the databases
    problems = [f"{level}: {database} is missing" for level, database in databases.items() if not database.exists()]
    stepping_b = pathlib.Path(arguments.stepping_b)
    if not stepping_b.exists():
        problems.append(f"fft_engine: stepping B database {stepping_b} is missing; run make respin")
    elif databases["fft_engine"].exists() and stepping_b.stat().st_mtime < databases["fft_engine"].stat().st_mtime:
        problems.append(f"fft_engine: stepping B database {stepping_b} is older than stepping A "
                        f"{databases['fft_engine']}; run make respin")
    if problems:
        for problem in problems:
            log("FAIL " + problem)
        return 1

    # Read the respin's spare list
    try:
        kinds, labels, named = respin_spares(arguments.respin)
    except ValueError as error:
        log(f"FAIL {error}")
        return 1
    if not kinds and not named:
        log(f"FAIL {arguments.respin} takes no spare kind from the grid and names no spare group")
        return 1
    log(f"{arguments.respin} takes free grid spares of kinds {', '.join(kinds) or 'none'}, keeps the groups "
        f"{', '.join(labels) or 'none'}, and names {', '.join(f'{label} {kind}' for label, kind in named) or 'none'}")

    # Find the spares that stepping B uses
    facts_a = gather(databases["fft_engine"], arguments.work)
    facts_b = gather(stepping_b, arguments.work)
    used, spare_problems = used_spares(facts_a, facts_b)
    if arguments.fault:
        log("fault " + apply_fault(facts_a, used))
        used, spare_problems = used_spares(facts_a, facts_b)
    named_spares = set()
    for label, kind in named:
        name = group_member(facts_a, label, kind)
        if name is None:
            spare_problems.append(f"{arguments.respin} takes the {kind} of group {label}, which stepping A lacks")
            continue
        named_spares.add(name)
        if name not in used:
            spare_problems.append(f"{arguments.respin} takes {name}, which stepping B does not use; "
                                  "stepping B is older than the script")
    for problem in spare_problems:
        log("FAIL " + problem)
    log(f"stepping B uses {len(used)} spares: {', '.join(sorted(used))}")

    # Map every level
    rows = []
    origins = []
    for level in LEVELS:
        facts = facts_a if level == "fft_engine" else gather(databases[level], arguments.work)
        broken = [problem for chain in facts["chains"] for problem in chain["problems"]]
        if broken:
            log(f"FAIL {level}: {len(broken)} chain problems, first {broken[0]}")
            spare_problems.extend(broken)
        if level == "fft_engine":
            level_table = level_rows(level, facts, facts_b, used, named_spares)
            origins = sorted(facts["macros"])
        else:
            level_table = level_rows(level, facts)
        counts = {}
        for row in level_table:
            counts[row["kind"]] = counts.get(row["kind"], 0) + 1
        log(f"{level}: {len(level_table)} spares ({', '.join(f'{kind} {n}' for kind, n in sorted(counts.items()))})")
        if not level_table:
            spare_problems.append(f"{level} has no spare cells")
        rows.extend(level_table)

    if spare_problems:
        log(f"FAIL map not written, {len(spare_problems)} problems")
        return 1
    output = pathlib.Path(arguments.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    with open(output, "w") as handle:
        handle.write("# Spare cells of every level\n")
        handle.write("# Generated by scripts/spare_map.py; write it again with make handoff rather than edit it.\n")
        for level in LEVELS:
            handle.write(f"# {level} stepping A: {databases[level]}\n")
        handle.write(f"# fft_engine stepping B: {stepping_b}, with the spares that {arguments.respin} joined; "
                     "respin is named for the group spares that the script takes by name, grid for the rest\n")
        handle.write("# x_um and y_um are the lower left corner in the level's own frame. Partition origins "
                     "at the top:\n")
        for name, master, x, y, orient in origins:
            handle.write(f"#   {name} {master} ({x:.3f}, {y:.3f}) {orient}\n")
        handle.write("# chain_a and chain_b give scan_in[k] and the position from scan_in among the level's "
                     "own flops; nearest_chain is the chain flop on the same clock nearest a spare flop "
                     "along x and y.\n")
        handle.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            handle.write("\t".join(str(row[column]) for column in COLUMNS) + "\n")
    log(f"PASS wrote {output} ({len(rows)} spares, {len(used)} used in stepping B)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
