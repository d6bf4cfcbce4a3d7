#!/usr/bin/env python3
"""Scan shift simulation"""

import argparse
import os
import random
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist  # noqa: E402
from gate_netlist import BUFFER, INVERTER, base_cell  # noqa: E402

ROOT = gate_netlist.ROOT
LEVELS = ("fft_lane", "fft_split", "fft_engine")
PARTITIONS = ("fft_lane", "fft_split")
STAGES = ("7_eco", "6_final", "5_3_fillcell", "5_2_route", "5_1_grt", "4_1_cts")
SHIFT_HALF_PERIOD_NS = 5
TIMEOUT_S = 3 * 3600


def log(message):
    print("scan_shift: " + message, flush=True)


def results_dir(level):
    return os.path.join(ROOT, "build", level, "results", "asap7", level, "base")


def level_netlist(level, work):
    """The level's newest netlist with stitched chains, written from its database if needed."""
    results = results_dir(level)
    for stage in STAGES:
        netlist = os.path.join(results, stage + ".v")
        database = os.path.join(results, stage + ".odb")
        if os.path.exists(netlist) and (not os.path.exists(database)
                                        or os.path.getmtime(netlist) >= os.path.getmtime(database)):
            return netlist
        if os.path.exists(database):
            return write_netlist(database, os.path.join(work, "%s_%s.v" % (level, stage)))
    raise FileNotFoundError("no database with scan chains for %s (looked for %s in %s)"
                            % (level, ", ".join(STAGES), results))


def write_netlist(database, netlist):
    if os.path.exists(netlist) and os.path.getmtime(netlist) >= os.path.getmtime(database):
        return netlist
    os.makedirs(os.path.dirname(netlist), exist_ok=True)
    log("writing %s from %s" % (os.path.relpath(netlist, ROOT), os.path.relpath(database, ROOT)))
    script = netlist + ".tcl"
    with open(script, "w") as handle:
        handle.write("read_db {%s}\nwrite_verilog {%s}\n" % (database, netlist))
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", script],
                            capture_output=True, text=True, timeout=1800)
    if result.returncode != 0 or not os.path.exists(netlist):
        raise RuntimeError("openroad could not write %s:\n%s%s" % (netlist, result.stdout[-2000:], result.stderr[-2000:]))
    return netlist


class ChainError(Exception):
    pass


def trace_chains(flat, connectivity):
    """Follow every scan_in bit through SI and QN pins to a scan_out bit."""
    width = len(flat.top.bits("scan_in")) if "scan_in" in flat.top.directions else 0
    if width == 0 or "scan_out" not in flat.top.directions:
        raise ChainError("%s has no scan_in and scan_out ports" % flat.top.name)
    scan_out_bits = {}
    for bit in flat.top.bits("scan_out"):
        scan_out_bits.setdefault(flat.ports[bit], []).append(int(bit.split("[")[1].rstrip("]")))

    chains = []
    errors = []
    on_chain = set()
    for index in range(width):
        net = flat.ports["scan_in[%d]" % index]
        flops = []
        inverters = 0
        visited = set()
        error = None
        end = None
        while error is None and end is None:
            stages, ports, inverted = next_stages(flat, connectivity, net, scan_out_bits)
            targets = ["%s/SI" % flat.cells[cell][1] for cell, _ in stages] + ["scan_out[%d]" % p for p in ports]
            where = flat.cells[flops[-1]][1] if flops else "scan_in[%d]" % index
            if len(targets) == 0:
                error = "chain %d ends at %s, which reaches no scan input and no scan_out" % (index, where)
            elif len(targets) > 1:
                error = "chain %d forks after %s into %s" % (index, where, ", ".join(targets[:4]))
            elif ports:
                inverters += inverted[0]
                end = ports[0]
            else:
                cell, inversion = stages[0]
                if cell in visited:
                    error = "chain %d loops at %s" % (index, flat.cells[cell][1])
                    break
                visited.add(cell)
                flops.append(cell)
                inverters += inversion
                qn = flat.cells[cell][2].get("QN")
                if not qn:
                    error = "chain %d: %s has no QN connection" % (index, flat.cells[cell][1])
                    break
                net = qn[0]
        if error is None and end != index:
            error = "chain %d from scan_in[%d] arrives at scan_out[%d]" % (index, index, end)
        if error is not None:
            errors.append(error)
            continue
        if not flops:
            errors.append("chain %d has no scan flop between scan_in[%d] and scan_out[%d]" % (index, index, index))
            continue
        on_chain.update(flops)
        # Every SDFH stage inverts, since only QN exists.
        parity = (len(flops) + inverters) % 2
        chains.append({"index": index, "flops": flops, "length": len(flops),
                       "inverters": inverters, "parity": parity,
                       "clocks": sorted(clock_ports(flat, connectivity, flops))})
    spare = [cell for cell, (cell_type, path, pins) in enumerate(flat.cells)
             if base_cell(cell_type).startswith("SDFH") and cell not in on_chain]
    return width, chains, errors, spare


def next_stages(flat, connectivity, net, scan_out_bits):
    """SI pins and scan_out bits that a net reaches through buffers and inverters."""
    stages, ports, port_inversions = [], [], []
    frontier = [(net, 0)]
    seen = set()
    while frontier:
        current, inversion = frontier.pop()
        if current in seen:
            continue
        seen.add(current)
        for port in scan_out_bits.get(current, []):
            ports.append(port)
            port_inversions.append(inversion)
        for cell, pin in connectivity.loads.get(current, []):
            cell_type = base_cell(flat.cells[cell][0])
            if pin == "SI" and cell_type.startswith("SDFH"):
                stages.append((cell, inversion))
            elif pin == "A" and (BUFFER.match(cell_type) or INVERTER.match(cell_type)):
                flip = 1 if INVERTER.match(cell_type) else 0
                for driven in connectivity.outputs[cell]:
                    frontier.append((driven, inversion ^ flip))
    return stages, ports, port_inversions


def clock_ports(flat, connectivity, flops):
    """Clock ports behind the flops' CLK pins, through buffers and clock gates."""
    ports = set()
    cache = {}
    for cell in flops:
        net = flat.cells[cell][2].get("CLK", [None])[0]
        path = []
        source = None
        for _ in range(64):
            if net is None or net in cache:
                source = cache.get(net)
                break
            path.append(net)
            names = connectivity.input_ports.get(net)
            if names:
                source = names[0]
                break
            drivers = connectivity.drivers.get(net, [])
            if len(drivers) != 1:
                break
            driver = drivers[0][0]
            pins = flat.cells[driver][2]
            net = (pins.get("CLK") or pins.get("A") or [None])[0]
        for step in path:
            cache[step] = source
        ports.add(source or "unknown")
    return ports


def find_statement(text, name):
    """Span of the instance statement that creates instance name."""
    escaped = re.escape("\\" + name) + r"\s" if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) \
        else r"(?<![\w$\\])" + re.escape(name) + r"\s*\("
    match = re.search(escaped, text)
    if match is None:
        raise ChainError("instance %s not found in the netlist text" % name)
    end = text.index(");", match.end())
    return match.start(), end + 2


def pin_text(statement, pin):
    match = re.search(r"\.%s\s*\(((?:\\\S+\s|[^()\\])*)\)" % pin, statement)
    if match is None:
        raise ChainError("pin %s not found in %s" % (pin, statement[:80]))
    return match


def apply_fault(fault, level, netlists, work):
    """Write a copy of the level's netlist with one scan flop disturbed."""
    modules = gate_netlist.read_modules(netlists)
    top_module = modules[level]
    flat = gate_netlist.FlatNetlist(modules, top_module.name)
    connectivity = gate_netlist.Connectivity(flat, gate_netlist.model_directions())
    width, chains, errors, spare = trace_chains(flat, connectivity)
    own = {name for _, name, _ in top_module.instances}
    for chain in chains:
        flops = [cell for cell in chain["flops"] if flat.cells[cell][1] in own]
        if len(flops) > 3:
            break
    else:
        raise ChainError("no chain of the level's own flops to disturb")
    middle = len(flops) // 2
    target, previous = flat.cells[flops[middle]][1], flat.cells[flops[middle - 1]][1]
    with open(netlists[0]) as handle:
        text = handle.read()
    start, end = find_statement(text, target)
    statement = text[start:end]
    if fault == "si":
        prev_start, prev_end = find_statement(text, previous)
        new_source = pin_text(text[prev_start:prev_end], "SI").group(1)
        match = pin_text(statement, "SI")
        log("fault si: %s SI reconnected from %s to %s (the SI net of %s)"
            % (target, match.group(1).strip(), new_source.strip(), previous))
        statement = statement[:match.start(1)] + new_source + statement[match.end(1):]
    else:
        match = pin_text(statement, "SE")
        log("fault se: %s SE disconnected from %s and tied low" % (target, match.group(1).strip()))
        statement = statement[:match.start(1)] + "1'b0" + statement[match.end(1):]
    faulty = os.path.join(work, "fault_%s_%s" % (fault, os.path.basename(netlists[0])))
    with open(faulty, "w") as handle:
        handle.write(text[:start] + statement + text[end:])
    return [faulty] + list(netlists[1:])


def write_testbench(flat, work, cycles):
    top = flat.top
    width = len(top.bits("scan_in"))
    connections = []
    for port in top.port_order:
        direction = top.directions[port]
        size = len(top.bits(port))
        if direction == "output":
            value = "scan_out_value" if port == "scan_out" else ""
        elif port in ("clk", "reg_clk"):
            value = "clk"
        elif port in ("rst_n", "reg_rst_n", "scan_en"):
            value = "1'b1"
        elif port == "scan_in":
            value = "scan_in_value"
        else:
            value = "%d'd0" % size
        connections.append("    .%s(%s)" % (port, value))
    path = os.path.join(work, "scan_shift_tb.v")
    with open(path, "w") as handle:
        handle.write("""`timescale 1ns/1ps
module scan_shift_tb;
  localparam integer CYCLES = %(cycles)d;
  reg clk = 1'b0;
  reg [%(msb)d:0] pattern [0:CYCLES];
  reg [%(msb)d:0] scan_in_value;
  wire [%(msb)d:0] scan_out_value;
  integer cycle;
  integer observed;

  %(top)s dut (
%(connections)s
  );

  always #%(half)d clk = ~clk;

  // Shift one pattern bit into every chain each cycle
  initial begin
    $readmemh("stimulus.hex", pattern);
    observed = $fopen("observed.txt", "w");
    scan_in_value = pattern[0];
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      @(posedge clk);
      @(negedge clk);
      $fdisplay(observed, "%%b", scan_out_value);
      scan_in_value = pattern[cycle + 1];
      if (cycle %% 250 == 0) begin
        $display("scan_shift: cycle %%0d of %%0d", cycle, CYCLES);
        $fflush();
      end
    end
    $fclose(observed);
    $display("scan_shift: simulation done");
    $finish;
  end
endmodule
""" % {"cycles": cycles, "msb": width - 1, "top": top.name, "half": SHIFT_HALF_PERIOD_NS,
       "connections": ",\n".join(connections)})
    return path


def check_level(level, netlists, work, fault, seed, extra):
    os.makedirs(work, exist_ok=True)
    if fault:
        netlists = apply_fault(fault, level, netlists, work)
    log("%s: reading %s" % (level, ", ".join(os.path.relpath(n, ROOT) for n in netlists)))
    modules = gate_netlist.read_modules(netlists)
    flat = gate_netlist.FlatNetlist(modules, level)
    directions = gate_netlist.model_directions()
    connectivity = gate_netlist.Connectivity(flat, directions)
    if connectivity.missing:
        log("%s: FAIL no model for cells %s" % (level, ", ".join(connectivity.missing[:8])))
        return False
    log("%s: %d cells after flattening" % (level, len(flat.cells)))

    # Trace the chains in the netlist
    width, chains, errors, spare = trace_chains(flat, connectivity)
    for chain in chains:
        log("%s: chain %d, %d flops, %d inverters, clock %s, %s to %s"
            % (level, chain["index"], chain["length"], chain["inverters"], "+".join(chain["clocks"]),
               flat.cells[chain["flops"][0]][1], flat.cells[chain["flops"][-1]][1]))
    if not errors:
        log("%s: %d scan flops on no chain (spares)" % (level, len(spare)))
    for error in errors:
        log("%s: FAIL %s" % (level, error))
    if not chains:
        return False
    if errors:
        log("%s: shifting through the %d chains that were traced" % (level, len(chains)))

    # Shift a random pattern through every chain
    cycles = max(chain["length"] for chain in chains) + extra
    generator = random.Random(seed)
    pattern = [generator.getrandbits(width) for _ in range(cycles + 1)]
    with open(os.path.join(work, "stimulus.hex"), "w") as handle:
        handle.write("\n".join("%x" % word for word in pattern) + "\n")
    copies, wrappers = gate_netlist.simulation_sources(netlists, work, directions)
    testbench = write_testbench(flat, work, cycles)
    models = gate_netlist.kit_models()
    command = ["iverilog", "-g2012", "-o", os.path.join(work, "scan_shift.vvp"), "-s", "scan_shift_tb",
               testbench, wrappers] + copies + [gate_netlist.BANK_MODEL] + models
    log("%s: compiling %d files with Icarus" % (level, len(command) - 6))
    result = subprocess.run(command, capture_output=True, text=True, cwd=work)
    with open(os.path.join(work, "iverilog.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0:
        log("%s: FAIL Icarus could not compile (see %s)" % (level, os.path.join(work, "iverilog.log")))
        print("\n".join(line for line in result.stderr.splitlines() if "error" in line.lower())[:3000])
        return False
    observed_path = os.path.join(work, "observed.txt")
    if os.path.exists(observed_path):
        os.remove(observed_path)
    log("%s: shifting %d cycles" % (level, cycles))
    start = time.time()
    with open(os.path.join(work, "vvp.log"), "w") as handle:
        process = subprocess.Popen(["timeout", str(TIMEOUT_S), "vvp", "-n", "scan_shift.vvp"], cwd=work,
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            handle.write(line)
            if line.startswith("scan_shift:"):
                print(line.rstrip(), flush=True)
        status = process.wait()
    log("%s: simulation took %.0f s" % (level, time.time() - start))
    if status != 0 or not os.path.exists(observed_path):
        log("%s: FAIL the simulation ended with status %d" % (level, status))
        return False
    with open(observed_path) as handle:
        observed = [line.strip() for line in handle if line.strip()]
    if len(observed) != cycles:
        log("%s: FAIL %d of %d cycles observed" % (level, len(observed), cycles))
        return False

    # Compare each scan_out with its scan_in, delayed by the chain's length
    passed = not errors
    for chain in chains:
        index, length, parity = chain["index"], chain["length"], chain["parity"]
        column = width - 1 - index
        mismatches = []
        for cycle, word in enumerate(observed):
            seen = word[column].lower()
            if cycle < length - 1:
                expected = "x"
            else:
                expected = str(((pattern[cycle - length + 1] >> index) & 1) ^ parity)
            if seen != expected:
                mismatches.append((cycle, expected, seen))
        compared = cycles - length + 1
        if mismatches:
            passed = False
            cycle, expected, seen = mismatches[0]
            log("%s: FAIL chain %d, %d of %d cycles differ, first at cycle %d (expected %s, saw %s)"
                % (level, index, len(mismatches), cycles, cycle, expected, seen))
        else:
            log("%s: chain %d passes, %d bits out after %d cycles, %s"
                % (level, index, compared, length, "inverted" if parity else "not inverted"))
    return passed


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a level.")
    parser.add_argument("--level", default="all", choices=LEVELS + ("all",))
    parser.add_argument("--netlist", nargs="+",
                        help="the level's netlist, followed at the top by the partitions' netlists")
    parser.add_argument("--fault", choices=("si", "se"),
                        help="reconnect one SI to its neighbour's SI net, or tie one SE low, in a copy")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--extra", type=int, default=256, help="cycles beyond the longest chain")
    parser.add_argument("--work", help="output folder (default build/h3/scan_<level>)")
    args = parser.parse_args()

    # Check each level on its newest netlist with chains
    levels = LEVELS if args.level == "all" else (args.level,)
    if args.netlist and len(levels) != 1:
        parser.error("--netlist needs one --level")
    results = {}
    for level in levels:
        name = level + ("-" + args.fault if args.fault else "")
        work = args.work or os.path.join(ROOT, "build", "h3", "scan_" + name)
        if args.work and len(levels) > 1:
            work = os.path.join(args.work, name)
        os.makedirs(work, exist_ok=True)
        work = os.path.abspath(work)
        try:
            if args.netlist:
                netlists = [os.path.abspath(path) for path in args.netlist]
            else:
                netlists = [level_netlist(level, work)]
                if level == "fft_engine":
                    netlists += [level_netlist(partition, os.path.join(ROOT, "build", "h3", "scan_" + partition))
                                 for partition in PARTITIONS]
            for netlist in netlists:
                if not os.path.exists(netlist):
                    raise FileNotFoundError(netlist)
            results[level] = check_level(level, netlists, work, args.fault, args.seed, args.extra)
        except (FileNotFoundError, RuntimeError, ChainError, ValueError, subprocess.TimeoutExpired) as error:
            log("%s: FAIL %s" % (level, error))
            results[level] = False

    # Summarize
    for level in levels:
        log("%-10s %s" % (level, "PASS" if results[level] else "FAIL"))
    sys.exit(0 if all(results.values()) else 1)


if __name__ == "__main__":
    main()
