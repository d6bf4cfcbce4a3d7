#!/usr/bin/env python3
# Idle power against full load

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LEVELS = ["fft_lane", "fft_split", "fft_engine"]
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIBRARY_DIR = FLOW_HOME / "platforms/asap7/lib/NLDM"
LIBRARY_GROUPS = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SEQ": "220123", "SIMPLE": "211120"}
PERIOD_NS = 0.909
ROUTED_STAGES = ["7_eco", "6_final"]
INPUTS = ["clk", "rst_n", "reg_clk", "reg_rst_n", "s_axis_tdata", "s_axis_tvalid", "s_axis_tlast", "m_axis_tready",
          "reg_req", "reg_write", "reg_addr", "reg_wdata", "scan_en", "scan_in"]
OUTPUTS = ["s_axis_tready", "m_axis_tdata", "m_axis_tvalid", "m_axis_tlast", "reg_ack", "reg_rdata"]


def say(message):
    print(f"idle_power: {message}", flush=True)


def fail(message):
    say(f"FAIL {message}")
    say("result=FAIL")
    sys.exit(1)


def run(command, log, cwd=ROOT, env=None, timeout=None):
    with open(log, "w") as output:
        try:
            return subprocess.run(command, cwd=cwd, env=env, stdout=output, stderr=subprocess.STDOUT,
                                  timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            say(f"{command[0]} timed out after {timeout} s, log in {log}")
            return -1


def tail(path, lines=8):
    text = Path(path).read_text(errors="replace").splitlines()
    for line in text[-lines:]:
        print(f"  {line}")


def newer(target, sources):
    if not target.exists():
        return False
    stamp = target.stat().st_mtime
    return all(source.stat().st_mtime < stamp for source in sources)


def routed_stage(results):
    """The newest routed stage of a level, the ECO stage ahead of final."""
    return next((stage for stage in ROUTED_STAGES if (results / f"{stage}.v").exists()), ROUTED_STAGES[-1])


def parse_arguments():
    parser = argparse.ArgumentParser(description="Idle standard-cell power against full load")
    parser.add_argument("--netlists", type=Path, help="folder of LEVEL.v netlists instead of each level's routed netlist")
    parser.add_argument("--from-databases", action="store_true",
                        help="write the netlists into --netlists from each level's newest database")
    parser.add_argument("--parasitics", type=Path, help="folder of LEVEL.spef files instead of each level's routed parasitics")
    parser.add_argument("--no-parasitics", action="store_true", help="take pin loads only")
    parser.add_argument("--out", type=Path, default=ROOT / "build/idle_power")
    parser.add_argument("--limit", type=float, default=15.0, help="idle power as a percentage of full load")
    parser.add_argument("--scope", default="idle_power_replay/dut", help="the engine's scope in the dump")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--rtl-copy", type=Path, default=ROOT,
                        help="folder whose rtl/ and tb/ the workload is recorded on, such as stepping B's patched "
                             "copy that make eco-rtl writes (build/eco); the replay compares the netlists with it")
    return parser.parse_args()


def find_inputs(arguments):
    netlists = {}
    parasitics = {}
    for level in LEVELS:
        results = ROOT / f"build/{level}/results/asap7/{level}/base"
        stage = routed_stage(results)
        netlists[level] = (arguments.netlists / f"{level}.v") if arguments.netlists else results / f"{stage}.v"
        if arguments.no_parasitics:
            continue
        if arguments.parasitics:
            parasitics[level] = arguments.parasitics / f"{level}.spef"
        elif not arguments.netlists:
            parasitics[level] = results / f"{stage}.spef"
        elif (arguments.netlists / f"{level}.spef").exists():
            parasitics[level] = arguments.netlists / f"{level}.spef"
    return netlists, parasitics


def write_netlists(arguments, netlists):
    arguments.netlists.mkdir(parents=True, exist_ok=True)
    for level in LEVELS:
        results = ROOT / f"build/{level}/results/asap7/{level}/base"
        databases = [results / f"{stage}.odb" for stage in ROUTED_STAGES + ["5_route", "4_cts", "3_place"]]
        database = next((path for path in databases if path.exists()), None)
        if database is None:
            fail(f"no database for {level} in {results}")
        netlist = netlists[level]
        if not newer(netlist, [database]):
            say(f"writing {netlist} from {database}")
            env = dict(os.environ, NETLIST_DATABASE=str(database), NETLIST_FILE=str(netlist))
            status = run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1",
                          "scripts/write_netlist.tcl"], arguments.out / f"write_{level}.log", env=env)
            if status != 0:
                tail(arguments.out / f"write_{level}.log")
                fail(f"writing the {level} netlist")
        say(f"{level} netlist from {database}")

        # Keep the parasitics beside the netlist only where the database is final
        spef = arguments.netlists / f"{level}.spef"
        spef.unlink(missing_ok=True)
        routed_spef = database.with_suffix(".spef")
        if database.stem in ROUTED_STAGES and routed_spef.exists():
            spef.symlink_to(routed_spef.resolve())
            say(f"{level} parasitics from {routed_spef}")


def typical_libraries():
    libraries = []
    for group, version in LIBRARY_GROUPS.items():
        for threshold in ("LVT", "RVT", "SLVT"):
            found = sorted(LIBRARY_DIR.glob(f"asap7sc7p5t_{group}_{threshold}_TT_nldm_{version}.lib*"))
            if len(found) != 1:
                fail(f"expected one typical Liberty file for {group} {threshold}, found {len(found)}")
            libraries.append(found[0])
    return libraries


DUMP_BLOCK = """\
  // Waveform dump
  initial begin
    string dump_file;
    if ($value$plusargs("dump=%s", dump_file)) begin
      $dumpfile(dump_file);
      $dumpvars(0, fft_engine_tb);
      $display("tb: dump into %s", dump_file);
    end
  end

"""


def bench_with_dump(folder, root):
    # Copy the testbench with a dump of its own signals
    # The dump stays out of tb/, because the bench itself must write no file.
    folder.mkdir(parents=True, exist_ok=True)
    text = (root / "tb/fft_engine_tb.sv").read_text()
    if "  // Main\n" not in text:
        fail("the testbench has no '// Main' section to put the dump ahead of")
    copy = folder / "fft_engine_tb.sv"
    patched = text.replace("  // Main\n", DUMP_BLOCK + "  // Main\n", 1)
    if not copy.exists() or copy.read_text() != patched:
        copy.write_text(patched)
    return copy


def record_workload(arguments):
    # Build the testbench on the RTL with its own signals traced
    root = arguments.rtl_copy.resolve()
    rtl = sorted((root / "rtl").glob("*.sv"))
    if not rtl:
        fail(f"no RTL in {root / 'rtl'}")
    sources = [root / "rtl/fft_pkg.sv"] + [path for path in rtl if path.name != "fft_pkg.sv"]
    sources.append(root / "tb/models/fakeram_256x64.v")
    sources.append(FLOW_HOME / "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v")
    sources.append(bench_with_dump(arguments.out / "rtl", root))
    say(f"recording the workload on the RTL in {root}")
    binary = arguments.out / "rtl/fft_engine_tb"
    # The build is named by its sources' paths and contents, since a copy of
    # the RTL can be older than a build from another copy
    stamp = arguments.out / "rtl/sources.txt"
    listing = "".join(f"{source} {hashlib.sha256(source.read_bytes()).hexdigest()}\n" for source in sources)
    if not stamp.exists() or stamp.read_text() != listing:
        binary.unlink(missing_ok=True)
    if not newer(binary, sources):
        say("building the testbench on the RTL")
        command = ["verilator", "--binary", "--timing", "--assert", "--trace", "--trace-depth", "1", "-Wno-fatal",
                   "-j", str(arguments.threads), "--Mdir", str(arguments.out / "rtl"), "--top-module",
                   "fft_engine_tb", "-o", "fft_engine_tb"] + [str(source) for source in sources]
        if run(command, arguments.out / "rtl_build.log") != 0 or not binary.exists():
            tail(arguments.out / "rtl_build.log")
            fail("building the testbench on the RTL")
        stamp.write_text(listing)

    # Run the workload and record the ports
    plusargs = workload_plusargs()
    ports = arguments.out / "ports.vcd"
    log = arguments.out / "workload.log"
    status = 0
    if newer(ports, [binary]) and newer(log, [binary]):
        say(f"ports recorded in {ports} are up to date")
    else:
        say(f"running {' '.join(plusargs)} on the RTL, ports into {ports}")
        status = run([str(binary)] + plusargs + [f"+period_ns={PERIOD_NS}", f"+dump={ports}"], log, timeout=1800)
    text = log.read_text(errors="replace")
    last = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")][-1:]
    if status != 0 or last != ["BENCH PASS"] or "BENCH FAIL" in text:
        tail(log)
        fail(f"the workload run did not pass, log in {log}")
    if "tb: dump into" not in text or not newer(ports, [binary]):
        fail(f"the testbench wrote no {ports}; its copy lacks the dump block")
    return figures(text), ports


def read_ports(ports):
    # Take the testbench's own signals, which carry the same names as the ports
    names = {}
    scope = []
    widths = {}
    with open(ports) as vcd:
        for line in vcd:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var" and scope == ["fft_engine_tb"]:
                name = words[4]
                if name in INPUTS or name in OUTPUTS:
                    names.setdefault(words[3], []).append(name)
                    widths[name] = int(words[2])
            elif words[0] == "$enddefinitions":
                break
        missing = [name for name in INPUTS + OUTPUTS if name not in widths]
        if missing:
            fail(f"{ports} lacks {', '.join(missing)}")

        time = 0
        block = []
        for line in vcd:
            line = line.strip()
            if not line or line.startswith("$"):
                continue
            if line[0] == "#":
                if block:
                    yield time, block
                time = int(line[1:])
                block = []
            elif line[0] in "bB":
                bits, code = line[1:].split()
                if code in names:
                    value = int(bits.replace("x", "0").replace("z", "0"), 2)
                    block.extend((name, value) for name in names[code])
            elif line[0] in "01xz":
                code = line[1:]
                if code in names:
                    block.extend((name, 1 if line[0] == "1" else 0) for name in names[code])
        if block:
            yield time, block


def write_events(arguments, ports, windows):
    # Turn the recorded ports into one replay for each window
    events = {window: arguments.out / f"events_{window}.txt" for window in ("busy", "idle")}
    if all(newer(path, [ports]) for path in events.values()):
        say("replay events are up to date")
        return events
    period_ps = PERIOD_NS * 1000.0
    files = {}
    limits = {}
    dumping = {}
    for window in ("busy", "idle"):
        files[window] = open(arguments.out / f"events_{window}.txt", "w")
        limits[window] = (round(windows[f"{window}_start_ns"] * 1000), round(windows[f"{window}_end_ns"] * 1000))
        dumping[window] = False
    state = {name: 0 for name in INPUTS + OUTPUTS}
    resets_high_since = None
    checks = 0
    for time, changes in read_ports(ports):
        lines = []
        for name, value in changes:
            falling = name in ("clk", "reg_clk") and state[name] == 1 and value == 0
            state[name] = value
            if name in ("clk", "reg_clk"):
                lines.append((time, f"{name} {value:x}"))
            elif name in INPUTS:
                # Apply data 1 ps after the edge that the testbench drove it on.
                lines.append((time + 1, f"{name} {value:x}"))
            if falling:
                lines.append((time, "fall " + name))

        # Compare the outputs at the falling edge of their own clock, once both resets have settled
        if state["rst_n"] and state["reg_rst_n"]:
            if resets_high_since is None:
                resets_high_since = time
        else:
            resets_high_since = None
        settled = resets_high_since is not None and time >= resets_high_since + 100 * period_ps
        output = []
        for event_time, text in lines:
            if text == "fall clk":
                if settled:
                    value = (state["s_axis_tready"] << 258) | (state["m_axis_tvalid"] << 257) \
                        | (state["m_axis_tlast"] << 256) | state["m_axis_tdata"]
                    output.append((event_time, f"core {value:x}"))
                    checks += 1
            elif text == "fall reg_clk":
                if settled:
                    value = (state["reg_ack"] << 32) | state["reg_rdata"]
                    output.append((event_time, f"register {value:x}"))
                    checks += 1
            else:
                output.append((event_time, text))
        output.sort(key=lambda event: event[0])
        for window, handle in files.items():
            start, end = limits[window]
            if time >= start and not dumping[window]:
                handle.write(f"{start} dump 0\n")
                dumping[window] = True
            if time < end:
                handle.writelines(f"{event_time} {text}\n" for event_time, text in output)
    for window, handle in files.items():
        if not dumping[window]:
            fail(f"the recorded ports end before the {window} window")
        handle.write(f"{limits[window][1]} end 0\n")
        handle.close()
    say(f"replay events written with {checks} output comparisons")
    return {window: arguments.out / f"events_{window}.txt" for window in files}


def build_simulation(arguments, netlists):
    # Make cell models from the typical Liberty files
    models = arguments.out / "cells.v"
    libraries = typical_libraries()
    if not newer(models, libraries):
        say(f"writing cell models into {models}")
        commands = " ".join(f"read_liberty -ignore_miss_func {library};" for library in libraries)
        status = run(["yosys", "-q", "-p", f"{commands} write_verilog -noattr {models}"], arguments.out / "models.log")
        if status != 0:
            tail(arguments.out / "models.log")
            fail("writing the cell models")

    # Build the replay around the netlists
    sources = [models, ROOT / "scripts/idle_power_cells.v", ROOT / "tb/models/fakeram_256x64.v"]
    sources += [netlists[level] for level in LEVELS]
    sources.append(ROOT / "scripts/idle_power_replay.sv")
    for source in sources:
        if not source.exists():
            fail(f"missing {source}")
    binary = arguments.out / "netlist/idle_power_replay"
    if newer(binary, sources):
        say(f"netlist simulation {binary} is up to date")
        return binary
    say(f"building the netlist simulation in {binary.parent}, about half an hour")
    # Trace names with a leading underscore too, because most cells of the
    # partitions carry one. Compile without optimization to shorten the
    # build, since the replay runs only a few microseconds.
    command = ["verilator", "--binary", "--timing", "--trace", "--trace-underscore", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_GLOBAL=-O0",
               "--verilate-jobs", "1", "--build-jobs", str(arguments.threads), "--Mdir", str(binary.parent),
               "--top-module", "idle_power_replay", "-o", binary.name] + [str(source) for source in sources]
    status = run(command, arguments.out / "netlist_build.log")
    if status != 0 or not binary.exists():
        tail(arguments.out / "netlist_build.log")
        fail("building the netlist simulation")
    return binary


def workload_plusargs():
    design = json.loads((ROOT / "designs/fft_engine.json").read_text())
    for plusargs in design["bench"]["plusargs"]:
        if "+test=workload" in plusargs.split():
            return plusargs.split()
    fail("designs/fft_engine.json has no workload run")


def replay(binary, window, events, dump, log):
    command = [str(binary), f"+events={events}", f"+dump={dump}"]
    return subprocess.Popen(command, cwd=ROOT, stdout=open(log, "w"), stderr=subprocess.STDOUT)


def check_replay(window, status, log):
    text = Path(log).read_text(errors="replace")
    match = re.search(r"^replay: (\d+) checks, (\d+) mismatches", text, re.M)
    if status != 0 or not match or "dump ended" not in text or "FAIL" in text:
        tail(log)
        fail(f"the {window} replay did not finish, log in {log}")
    checks, mismatches = int(match.group(1)), int(match.group(2))
    say(f"{window} replay: {checks} output comparisons, {mismatches} mismatches")
    if checks == 0 or mismatches:
        tail(log)
        fail(f"the netlist does not follow the RTL in the {window} replay, log in {log}")


def figures(text):
    found = dict(re.findall(r"^FIGURE (\w+) ([-\d.]+)$", text, re.M))
    for name in ("busy_start_ns", "busy_end_ns", "idle_start_ns", "idle_end_ns"):
        if name not in found:
            fail(f"the workload run printed no FIGURE {name}")
    return {name: float(value) for name, value in found.items()}


def measure_power(arguments, window, vcd, netlists, parasitics):
    env = dict(os.environ, FLOW_HOME=str(FLOW_HOME), POWER_WINDOW=window, POWER_VCD=str(vcd),
               POWER_SCOPE=arguments.scope, POWER_REPORT_DIR=str(arguments.out))
    for level in LEVELS:
        env[f"POWER_NETLIST_{level}"] = str(netlists[level])
        if level in parasitics:
            env[f"POWER_SPEF_{level}"] = str(parasitics[level])
    log = arguments.out / f"power_{window}.log"
    return subprocess.Popen(["sta", "-no_init", "-exit", "-threads", "1", "scripts/idle_power.tcl"], cwd=ROOT,
                            env=env, stdout=open(log, "w"), stderr=subprocess.STDOUT), log


def read_power(arguments, window, log):
    text = Path(log).read_text(errors="replace")

    # Check that the dump reached the cells
    # The report has no vcd line when the dump matched no pin.
    match = re.search(r"^\s*vcd\s+(\d+)", text, re.M)
    unannotated = re.search(r"^\s*unannotated\s+(\d+)", text, re.M)
    if not unannotated:
        tail(log)
        fail(f"{window}: unparsed activity annotation, log in {log}")
    annotated = int(match.group(1)) if match else 0
    missing = int(unannotated.group(1))
    share = 100.0 * annotated / max(1, annotated + missing)
    say(f"{window}: {annotated} pins annotated from the dump, {missing} not ({share:.1f}%)")
    if share < 95.0:
        fail(f"{window}: only {share:.1f}% of pins take their activity from the dump (scope {arguments.scope})")

    # Take the design's power groups
    report = arguments.out / f"power_{window}.json"
    if not report.exists():
        tail(log)
        fail(f"{window}: no power report, log in {log}")
    groups = json.loads(report.read_text())
    total = groups["Total"]["total"] if "Total" in groups else None
    macro = groups["Macro"]["total"] if "Macro" in groups else None
    if total is None or macro is None:
        fail(f"{window}: unparsed power report {report}")
    return total - macro, macro


def main():
    arguments = parse_arguments()
    arguments.out = arguments.out.resolve()
    arguments.out.mkdir(parents=True, exist_ok=True)
    if arguments.from_databases and not arguments.netlists:
        fail("--from-databases needs --netlists")
    if arguments.netlists:
        arguments.netlists = arguments.netlists.resolve()
    netlists, parasitics = find_inputs(arguments)
    if arguments.from_databases:
        write_netlists(arguments, netlists)
        netlists, parasitics = find_inputs(arguments)
    for path in list(netlists.values()) + list(parasitics.values()):
        if not path.exists():
            fail(f"missing {path}")

    # Record the workload on the RTL and replay its windows on the netlists
    windows, ports = record_workload(arguments)
    say(f"busy window {windows['busy_start_ns']} to {windows['busy_end_ns']} ns, "
        f"idle window {windows['idle_start_ns']} to {windows['idle_end_ns']} ns")
    events = write_events(arguments, ports, windows)
    binary = build_simulation(arguments, netlists)
    dumps = {window: arguments.out / f"{window}.vcd" for window in events}
    logs = {window: arguments.out / f"replay_{window}.log" for window in events}
    runs = {}
    for window in events:
        if newer(dumps[window], [binary, events[window]]) and newer(logs[window], [binary, events[window]]):
            say(f"{window} dump is up to date")
        else:
            say(f"replaying the {window} window on the netlists")
            runs[window] = replay(binary, window, events[window], dumps[window], logs[window])
    for window in events:
        check_replay(window, runs[window].wait() if window in runs else 0, logs[window])
        say(f"{window} dump of {dumps[window].stat().st_size / 1e6:.0f} MB")

    # Map each window's activity and report its power
    say("reporting power at the typical corner")
    sessions = {window: measure_power(arguments, window, dumps[window], netlists, parasitics) for window in dumps}
    power = {}
    for window, (process, log) in sessions.items():
        if process.wait() != 0:
            tail(log)
            fail(f"{window}: the power session failed, log in {log}")
        power[window] = read_power(arguments, window, log)
        say(f"{window}: standard cells {power[window][0] * 1e3:.2f} mW, banks {power[window][1] * 1e3:.2f} mW left out")

    # Compare idle with full load
    busy = power["busy"][0]
    idle = power["idle"][0]
    if busy <= 0.0:
        fail("no standard-cell power under full load")
    ratio = 100.0 * idle / busy
    loads = f"{len(parasitics)}_of_{len(LEVELS)}_levels" if parasitics else "none"
    result = "PASS"
    if ratio > arguments.limit:
        say(f"FAIL idle power is {ratio:.2f}% of full load, over {arguments.limit:g}%")
        result = "FAIL"
    # A pass rests on every level's extracted parasitics, not on pin loads alone.
    if len(parasitics) < len(LEVELS):
        missing = ", ".join(level for level in LEVELS if level not in parasitics)
        say(f"FAIL no parasitics for {missing}, so the figures are estimates")
        result = "FAIL"
    say(f"busy_mw={busy * 1e3:.2f} idle_mw={idle * 1e3:.2f} ratio_pct={ratio:.2f} limit_pct={arguments.limit:g} "
        f"parasitics={loads} result={result}")
    sys.exit(0 if result == "PASS" else 1)


if __name__ == "__main__":
    main()
