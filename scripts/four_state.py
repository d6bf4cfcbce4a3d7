#!/usr/bin/env python3
"""Four-state reset simulation"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist  # noqa: E402

ROOT = gate_netlist.ROOT
LANES = 4
TIMEOUT_S = 3 * 3600

# Control signals that must be known in every cycle once the resets end
TOP_CONTROL = ["s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "reg_ack"]
LANE_CONTROL = ["clk", "rst_n", "seq_init", "seq_compute_valid", "seq_unload_valid",
                "xbar_in_valid", "seq_init_busy", "xbar_out_valid"]
SPLIT_CONTROL = ["clk", "rst_n", "seq_init", "pair_in_valid", "pair_in_mirror_valid",
                 "seq_init_busy", "spec_out_valid"]

# Fields that must be known only while their valid is 1
TOP_QUALIFIED = [("m_axis_tdata", "m_axis_tvalid"), ("reg_rdata", "reg_ack")]
LANE_QUALIFIED = [("xbar_in_load", "xbar_in_valid"), ("xbar_out_tag", "xbar_out_valid")]
SPLIT_QUALIFIED = [("spec_out_last", "spec_out_valid")]

# Each fault removes one reset from a copy of the RTL
FAULTS = {
    "closed-gates": ("sequencer.sv",
                     "      lane_clock_enable <= 1'b1;\n      split_clock_enable <= 1'b1;\n",
                     "      lane_clock_enable <= 1'b0;\n      split_clock_enable <= 1'b0;\n"),
    "tvalid-reset": ("output_port.sv",
                     "      m_axis_tvalid <= 1'b0;\n",
                     "      m_axis_tvalid <= m_axis_tvalid;\n"),
}

# RTL runs past table generation (at most 6,000 cycles), gates only past the first accesses
DEFAULT_CYCLES = (7000, 600)

STATUS_ADDRESS = 0x08
CONTROL_ADDRESS = 0x04


def log(message):
    print("four_state: " + message, flush=True)


def minimum_reset_ns():
    """Both resets' minimum length, as the interface guide states it."""
    path = os.path.join(ROOT, "doc", "interface.rst")
    with open(path) as handle:
        text = " ".join(handle.read().split())
    match = re.search(r"each must stay low for at least (\d+(?:\.\d+)?) ns", text)
    if match is None:
        raise ValueError("%s states no minimum reset length" % path)
    return float(match.group(1))


def rtl_sources(work, fault):
    with open(os.path.join(ROOT, "designs", "fft_engine.json")) as handle:
        files = [os.path.join(ROOT, name) for name in json.load(handle)["files"]]
    if fault is None:
        return files
    name, old, new = FAULTS[fault]
    copy = os.path.join(work, "rtl")
    if os.path.exists(copy):
        shutil.rmtree(copy)
    shutil.copytree(os.path.join(ROOT, "rtl"), copy)
    path = os.path.join(copy, name)
    with open(path) as handle:
        text = handle.read()
    if text.count(old) != 1:
        raise ValueError("fault %s does not apply to rtl/%s" % (fault, name))
    with open(path, "w") as handle:
        handle.write(text.replace(old, new))
    log("fault %s applied to %s" % (fault, os.path.relpath(path, ROOT)))
    return [os.path.join(copy, os.path.basename(name)) for name in files]


def monitored():
    control = [("dut." + name, name) for name in TOP_CONTROL]
    qualified = [("dut." + field, "dut." + valid, field) for field, valid in TOP_QUALIFIED]
    for lane in range(LANES):
        scope = "dut.u_lane%d." % lane
        control += [(scope + name, "u_lane%d.%s" % (lane, name)) for name in LANE_CONTROL]
        qualified += [(scope + field, scope + valid, "u_lane%d.%s" % (lane, field)) for field, valid in LANE_QUALIFIED]
    control += [("dut.u_split." + name, "u_split." + name) for name in SPLIT_CONTROL]
    qualified += [("dut.u_split." + field, "dut.u_split." + valid, "u_split." + field)
                  for field, valid in SPLIT_QUALIFIED]
    return control, qualified


def write_testbench(work, reset_ns, cycles):
    control, qualified = monitored()
    checks = []
    for index, (signal, label) in enumerate(control):
        checks.append("    if ((^%s) === 1'bx) note(%d, \"%s\");" % (signal, index, label))
    for offset, (signal, valid, label) in enumerate(qualified):
        index = len(control) + offset
        checks.append("    if (%s === 1'b1 && (^%s) === 1'bx) note(%d, \"%s\");" % (valid, signal, index, label))
    reports = []
    for index, (_, label) in enumerate(control):
        reports.append("    report(%d, \"%s\");" % (index, label))
    for offset, (_, _, label) in enumerate(qualified):
        reports.append("    report(%d, \"%s (while valid)\");" % (len(control) + offset, label))
    total = len(control) + len(qualified)
    path = os.path.join(work, "four_state_tb.sv")
    with open(path, "w") as handle:
        handle.write("""`timescale 1ns/1ps
module four_state_tb;
  localparam integer SIGNALS = %(total)d;
  localparam integer CYCLES = %(cycles)d;
  localparam real RESET_NS = %(reset_ns)f;

  reg clk = 1'b0;
  reg reg_clk = 1'b0;
  reg rst_n = 1'b0;
  reg reg_rst_n = 1'b0;
  reg [255:0] s_axis_tdata = {256{1'bx}};
  reg s_axis_tvalid = 1'b0;
  reg s_axis_tlast = 1'bx;
  reg m_axis_tready = 1'b1;
  reg reg_req = 1'b0;
  reg reg_write = 1'bx;
  reg [7:0] reg_addr = 8'bx;
  reg [31:0] reg_wdata = 32'bx;
  reg scan_en = 1'b0;
  reg [23:0] scan_in = 24'bx;
  wire s_axis_tready;
  wire [255:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [23:0] scan_out;

  integer unknown_count [0:SIGNALS-1];
  real first_unknown [0:SIGNALS-1];
  integer samples = 0;
  integer failures = 0;
  integer index;
  integer shown = 0;
  reg checking = 1'b0;

  fft_engine dut (
    .clk(clk), .rst_n(rst_n), .reg_clk(reg_clk), .reg_rst_n(reg_rst_n),
    .s_axis_tdata(s_axis_tdata), .s_axis_tvalid(s_axis_tvalid), .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata), .m_axis_tvalid(m_axis_tvalid), .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .reg_req(reg_req), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ack(reg_ack), .reg_rdata(reg_rdata),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  // Run the clocks out of phase, since they are asynchronous
  always begin
    #0.455 clk = 1'b1;
    #0.454 clk = 1'b0;
  end

  initial begin
    #1.3;
    forever begin
      #2.0 reg_clk = ~reg_clk;
    end
  end

  task note(input integer signal, input [8*40-1:0] label);
    begin
      if (unknown_count[signal] == 0) begin
        first_unknown[signal] = $realtime;
        $display("four_state: FAIL %%0s unknown at %%0.3f ns", label, $realtime);
      end
      unknown_count[signal] = unknown_count[signal] + 1;
    end
  endtask

  task report(input integer signal, input [8*48-1:0] label);
    begin
      if (unknown_count[signal] == 0)
        $display("four_state: known %%0s", label);
      else begin
        $display("four_state: unknown %%0s in %%0d samples from %%0.3f ns", label, unknown_count[signal],
                 first_unknown[signal]);
        failures = failures + 1;
      end
    end
  endtask

  // Check every control signal at each falling clk edge
  always @(negedge clk) begin
    if (checking) begin
      samples = samples + 1;
%(checks)s
    end
  end

  // Make one register access on reg_clk
  task access(input write, input [7:0] address, input [31:0] data);
    integer wait_cycles;
    begin
      @(posedge reg_clk);
      reg_write <= write;
      reg_addr <= address;
      reg_wdata <= write ? data : 32'bx;
      reg_req <= 1'b1;
      wait_cycles = 0;
      while (reg_ack !== 1'b1 && wait_cycles < 40) begin
        @(posedge reg_clk);
        wait_cycles = wait_cycles + 1;
      end
      if (reg_ack !== 1'b1) begin
        $display("four_state: FAIL no reg_ack for the access to 0x%%02h", address);
        failures = failures + 1;
      end
      $display("four_state: access to 0x%%02h acknowledged after %%0d reg_clk cycles, read data %%h",
               address, wait_cycles, reg_rdata);
      @(posedge reg_clk);
      reg_req <= 1'b0;
      reg_write <= 1'bx;
      reg_addr <= 8'bx;
      reg_wdata <= 32'bx;
      wait_cycles = 0;
      while (reg_ack !== 1'b0 && wait_cycles < 40) begin
        @(posedge reg_clk);
        wait_cycles = wait_cycles + 1;
      end
      if (reg_ack !== 1'b0) begin
        $display("four_state: FAIL reg_ack stays high after the access to 0x%%02h", address);
        failures = failures + 1;
      end
    end
  endtask

  initial begin
    for (index = 0; index < SIGNALS; index = index + 1)
      unknown_count[index] = 0;

    // Hold both resets for their minimum length from an all-X start
    $display("four_state: both resets low for %%0.1f ns", RESET_NS);
    #(RESET_NS);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    checking = 1'b1;
    $display("four_state: resets released at %%0.3f ns", $realtime);

    // Read STATUS at once, then request table generation
    access(1'b0, 8'h%(status)02x, 32'b0);
    access(1'b1, 8'h%(control)02x, 32'h1);

    while (samples < CYCLES) begin
      @(negedge clk);
      if (samples / 1000 != shown) begin
        shown = samples / 1000;
        $display("four_state: %%0d cycles after reset", samples);
        $fflush();
      end
    end

    // Read STATUS again once generation has had its time
    access(1'b0, 8'h%(status)02x, 32'b0);

%(reports)s
    $display("four_state: checked %%0d signals in %%0d cycles after reset", SIGNALS, samples);
    if (failures == 0)
      $display("four_state: PASS");
    else
      $display("four_state: FAIL %%0d problems", failures);
    $finish;
  end
endmodule
""" % {"total": total, "cycles": cycles, "reset_ns": reset_ns, "checks": "\n".join(checks),
       "reports": "\n".join(reports), "status": STATUS_ADDRESS, "control": CONTROL_ADDRESS})
    return path, total


def run(work, sources, cycles, label):
    reset_ns = minimum_reset_ns()
    testbench, total = write_testbench(work, reset_ns, cycles)
    vvp = os.path.join(work, "four_state.vvp")
    command = ["iverilog", "-g2012", "-gno-assertions", "-o", vvp, "-s", "four_state_tb", testbench] + sources
    log("%s: compiling %d files with Icarus" % (label, len(sources) + 1))
    result = subprocess.run(command, capture_output=True, text=True, cwd=work)
    with open(os.path.join(work, "iverilog.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0:
        log("%s: FAIL Icarus could not compile (see %s)" % (label, os.path.join(work, "iverilog.log")))
        print("\n".join(line for line in result.stderr.splitlines() if "error" in line.lower())[:3000])
        return False
    log("%s: simulating %d cycles after a %.0f ns reset" % (label, cycles, reset_ns))
    start = time.time()
    lines = []
    with open(os.path.join(work, "vvp.log"), "w") as handle:
        process = subprocess.Popen(["timeout", str(TIMEOUT_S), "vvp", "-n", vvp], cwd=work, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            handle.write(line)
            if line.startswith("four_state:"):
                lines.append(line.rstrip())
                if not line.startswith("four_state: known"):
                    print("four_state: %s: %s" % (label, line.rstrip()[len("four_state: "):]), flush=True)
        status = process.wait()
    log("%s: simulation took %.0f s" % (label, time.time() - start))

    # Accept only a complete run
    known = sum(1 for line in lines if line.startswith("four_state: known"))
    unknown = sum(1 for line in lines if line.startswith("four_state: unknown"))
    finished = any(line.startswith("four_state: checked") for line in lines)
    verdict = "four_state: PASS" in lines
    if status == 124:
        log("%s: FAIL the simulation timed out after %d s" % (label, TIMEOUT_S))
        return False
    if status != 0 or not finished or known + unknown != total:
        log("%s: FAIL the simulation did not finish its report (status %d)" % (label, status))
        return False
    log("%s: %d of %d signals known in every cycle after reset" % (label, known, total))
    return verdict and unknown == 0


def gate_sources(netlists, work):
    directions = gate_netlist.model_directions()
    copies, wrappers = gate_netlist.simulation_sources(netlists, work, directions)
    return [wrappers] + copies + [gate_netlist.BANK_MODEL] + gate_netlist.kit_models()


def default_netlists():
    """Each level's newest netlist: the ECO stage or final if one exists, else synthesized."""
    found = []
    for level in ("fft_engine", "fft_lane", "fft_split"):
        results = os.path.join(ROOT, "build", level, "results", "asap7", level, "base")
        for stage in ("7_eco.v", "6_final.v", "1_2_yosys.v"):
            path = os.path.join(results, stage)
            if os.path.exists(path):
                found.append(path)
                break
        else:
            raise FileNotFoundError("no netlist of %s in %s" % (level, results))
    return found


def main():
    parser = argparse.ArgumentParser(description="Reset the engine from an all-X start and check its control signals.")
    parser.add_argument("--view", choices=("rtl", "gate", "both"), default="rtl")
    parser.add_argument("--netlist", nargs="+",
                        help="gate view: the top's netlist and the partitions' (default each level's newest)")
    parser.add_argument("--fault", choices=sorted(FAULTS), help="remove one reset in a copy of the RTL")
    parser.add_argument("--cycles", type=int,
                        help="clk cycles checked after reset (default %d for RTL, %d for gates)" % DEFAULT_CYCLES)
    parser.add_argument("--work", help="output folder (default build/h3/four_state)")
    args = parser.parse_args()
    if args.fault and args.view != "rtl":
        parser.error("--fault applies to the RTL view")

    base = os.path.abspath(args.work or os.path.join(ROOT, "build", "h3", "four_state"))
    results = {}
    views = ("rtl", "gate") if args.view == "both" else (args.view,)
    for view in views:
        label = view + ("-" + args.fault if args.fault else "")
        work = os.path.join(base, label)
        os.makedirs(work, exist_ok=True)
        try:
            if view == "rtl":
                sources = rtl_sources(work, args.fault) + [gate_netlist.BANK_MODEL] + gate_netlist.kit_models()
            else:
                netlists = [os.path.abspath(path) for path in args.netlist] if args.netlist else default_netlists()
                log("gate: netlists %s" % ", ".join(os.path.relpath(path, ROOT) for path in netlists))
                sources = gate_sources(netlists, work)
            cycles = args.cycles or DEFAULT_CYCLES[0 if view == "rtl" else 1]
            results[label] = run(work, sources, cycles, label)
        except (FileNotFoundError, ValueError, subprocess.TimeoutExpired) as error:
            log("%s: FAIL %s" % (label, error))
            results[label] = False

    for label, passed in results.items():
        log("%-8s %s" % (label, "PASS" if passed else "FAIL"))
    sys.exit(0 if all(results.values()) else 1)


if __name__ == "__main__":
    main()
