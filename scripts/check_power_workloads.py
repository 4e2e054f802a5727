#!/usr/bin/env python3
# ============================================================================
# check_power_workloads.py  Peak power of the workload and BIST runs
# ============================================================================

import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import tomllib

TOP = "tringa_chip"
BENCH_TOP = "tringa_tb"
CORE_PERIOD_NS = 10
ANNOTATED_MINIMUM_PCT = 95.0

# Each run is measured in its own mode's constraints.
RUNS = {
    "workload": "flow/sdc/tringa_func.sdc",
    "bist": "flow/sdc/tringa_bist.sdc",
}


def fail(message):
    print(f"POWER WORKLOADS FAIL: {message}")
    sys.exit(1)


def need_file(path, what):
    if not os.path.isfile(path):
        fail(f"{what} {path} not found")
    return path


def escaped(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
def read_netlist(path):
    text = open(need_file(path, "netlist")).read()
    if not re.search(r"\bmodule\s+" + TOP + r"\b", text):
        fail(f"module {TOP} not found in {path}")
    masters = set(re.findall(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+|bondpad_\w+)\s+\S", text, re.M))
    macros = re.findall(r"^\s*(RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\(", text, re.M)
    if not macros:
        fail(f"no SRAM macro found in {path}")
    return masters, [(master, name.lstrip("\\")) for master, name in macros]


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# Standard cells come from the typical Liberty through Yosys, because
# Verilator reads none of the kit's UDPs. Liberty gives the clock gates no
# function, so they are written here as the usual latch and AND.
CLOCK_GATES = """
module sg13g2_slgcp_1 (output GCLK, input CLK, input GATE, input SCE);
  reg enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

module sg13g2_lgcp_1 (output GCLK, input CLK, input GATE);
  reg enable;
  always_latch if (!CLK) enable = GATE;
  assign GCLK = CLK & enable;
endmodule
"""


PAD_MODELS = """
module sg13g2_IOPadIn (input pad, output p2c);
  assign p2c = pad;
endmodule

module sg13g2_IOPadVdd ();
endmodule

module sg13g2_IOPadVss ();
endmodule

module sg13g2_IOPadIOVdd ();
endmodule

module sg13g2_IOPadIOVss ();
endmodule
"""

PAD_DRIVES = """
module sg13g2_IOPadOutDRIVE (output pad, input c2p);
  assign pad = c2p;
endmodule

module sg13g2_IOPadTriOutDRIVE (output pad, input c2p, input c2p_en);
  assign pad = c2p_en ? c2p : 1'bz;
endmodule

module sg13g2_IOPadInOutDRIVE (inout pad, input c2p, input c2p_en, output p2c);
  assign pad = c2p_en ? c2p : 1'bz;
  assign p2c = pad;
endmodule
"""


def cell_models(kit, work, masters):
    cells_v = os.path.join(work, "cells.v")
    library = need_file(os.path.join(kit, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib"),
                        "cell Liberty")
    result = subprocess.run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {library}; "
                             f"write_verilog -noattr {cells_v}"], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"yosys could not model the cells: {result.stderr.strip()[-300:]}")
    text = open(cells_v).read()
    text = re.sub(r"module (sg13g2_slgcp_1|sg13g2_lgcp_1)\b.*?endmodule\n", "", text, flags=re.S)
    with open(cells_v, "w") as out:
        out.write(text + CLOCK_GATES)
    modelled = set(re.findall(r"^module\s+(\w+)", text + CLOCK_GATES, re.M))

    # The kit's pad models declare every pad pin inout, which Verilator
    # refuses on a chip input, so each pad family is written out here.
    io_v = os.path.join(work, "pads.v")
    with open(io_v, "w") as out:
        out.write(PAD_MODELS)
        for drive in ("4mA", "16mA", "30mA"):
            out.write(PAD_DRIVES.replace("DRIVE", drive))
    modelled |= set(re.findall(r"^module\s+(\w+)", open(io_v).read(), re.M))

    # Bond pads have a layout only. Their pin is written as an input, which
    # only reads the chip port: as an inout on an input port, Verilator
    # refuses the final netlist (ASSIGNIN).
    stubs_v = os.path.join(work, "bond_pads.v")
    with open(stubs_v, "w") as out:
        for name in sorted(m for m in masters if m.startswith("bondpad_")):
            out.write(f"module {name} (input pad);\nendmodule\n")
            modelled.add(name)

    sram_dir = os.path.join(kit, "sg13g2_sram", "verilog")
    srams = []
    for master in sorted(m for m in masters if m.startswith("RM_IHPSG13_")):
        srams.append(need_file(os.path.join(sram_dir, master + ".v"), "SRAM model"))
        modelled.add(master)
    if any("_1P_" in m for m in masters):
        srams.append(need_file(os.path.join(sram_dir, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"), "SRAM model"))
    if any("_2P_" in m for m in masters):
        srams.append(need_file(os.path.join(sram_dir, "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"),
                               "SRAM model"))

    missing = sorted(masters - modelled)
    if missing:
        fail(f"no simulation model for {', '.join(missing)}")
    return [cells_v, io_v, stubs_v] + srams


# ----------------------------------------------------------------------------
# Trace window
# ----------------------------------------------------------------------------
# The bench writes no files, so a wrapper above it opens the activity file.
# The workload window starts with the bench's own throughput window, the
# BIST window once every macro has a port in BIST.
def wrapper(macros):
    running = " &\n      ".join(
        f"(bench.dut.{escaped(name)}.A_BIST_EN" + (f" | bench.dut.{escaped(name)}.B_BIST_EN)" if "_2P_" in master
                                                    else ")")
        for master, name in macros)
    return f"""`timescale 1ns/1ps
module power_window;
  {BENCH_TOP} bench ();

  string test;
  string trace_file;
  int    window_cycles;
  int    settle_cycles;
  wire   bist_running =
      {running};

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("trace_file=%s", trace_file)) $fatal(1, "POWER WINDOW no +trace_file");
    if (!$value$plusargs("window_cycles=%d", window_cycles)) window_cycles = 4000;
    if (!$value$plusargs("settle_cycles=%d", settle_cycles)) settle_cycles = 200;
    if (test == "workload") wait (bench.u_ring.window_start > 0);
    else if (test == "bist") begin
      wait (bench.rst_n === 1'b1 && bist_running === 1'b0);
      wait (bist_running === 1'b1);
    end
    else $fatal(1, "POWER WINDOW no trigger for test %s", test);
    repeat (settle_cycles) @(posedge bench.clk);
    $display("POWER WINDOW START %0d ns", $time);
    $dumpfile(trace_file);
    $dumpvars(0, bench.dut);
    repeat (window_cycles) begin
      @(posedge bench.clk);
      if (test == "bist" && bist_running !== 1'b1) begin
        $display("POWER WINDOW BROKEN at %0d ns: a BIST controller stopped", $time);
        $finish;
      end
    end
    if (test == "workload" && bench.u_ring.window_end > 0) begin
      $display("POWER WINDOW BROKEN at %0d ns: the throughput window ended first", $time);
      $finish;
    end
    $display("POWER WINDOW END %0d ns", $time);
    $finish;
  end
endmodule
"""


def bench_sources():
    design = json.load(open(need_file("design.json", "design file")))
    bench = design["bench"]
    return [need_file(path, "bench file") for path in bench["files"]]


# ----------------------------------------------------------------------------
# Gate-level build
# ----------------------------------------------------------------------------
def build(netlist, models, work, threads):
    sources = models + [os.path.abspath(netlist)] + [os.path.abspath(f) for f in bench_sources()] + \
        [os.path.join(work, "power_window.sv")]
    # OpenSTA takes activity from cell pins, so every cell stays a scope of
    # its own in the trace. Tracing is left on in the two files that hold the
    # chip's instance, or Verilator traces nothing below it.
    config = os.path.join(work, "tracing.vlt")
    with open(config, "w") as out:
        out.write("`verilator_config\n")
        out.write('no_inline -module "sg13g2_*"\n')
        for path in sources[len(models) + 1:-2]:
            out.write(f'tracing_off -file "{path}"\n')

    digest = hashlib.sha256()
    for path in sources + [config]:
        digest.update(open(path, "rb").read())
    stamp = os.path.join(work, "obj", "sources.sha")
    binary = os.path.join(work, "obj", "power_window")
    if os.path.isfile(binary) and os.path.isfile(stamp) and open(stamp).read() == digest.hexdigest():
        print("build: sources unchanged, binary reused")
        return binary

    log_path = os.path.join(work, "build.log")
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "--trace-saif", "--trace-underscore",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
               "-DFUNCTIONAL", "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", "power_window", "-j", str(threads), "--build-jobs", str(threads),
               "--output-split", "20000", "-CFLAGS", "-O0",
               "-Mdir", os.path.join(work, "obj"), "-o", "power_window", config] + sources
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=7200)
    if result.returncode != 0 or not os.path.isfile(binary):
        fail(f"verilator build failed, see {log_path}")
    with open(stamp, "w") as out:
        out.write(digest.hexdigest())
    return binary


def simulate(binary, run, work, window_cycles):
    folder = os.path.join(work, run)
    os.makedirs(folder, exist_ok=True)
    trace = os.path.join(folder, "activity.saif")
    if os.path.exists(trace):
        os.remove(trace)
    log_path = os.path.join(folder, "simulation.log")
    command = [binary, "+verilator+seed+1", f"+test={run}", f"+period_ns={CORE_PERIOD_NS}",
               f"+trace_file={trace}", f"+window_cycles={window_cycles}"]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=7200)
    except subprocess.TimeoutExpired:
        fail(f"{run}: simulation timed out")
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n" + result.stdout + result.stderr)
    start = re.search(r"^POWER WINDOW START (\d+) ns", result.stdout, re.M)
    end = re.search(r"^POWER WINDOW END (\d+) ns", result.stdout, re.M)
    errors = [line for line in result.stdout.splitlines() if re.search(r"ERROR|BENCH FAIL|POWER WINDOW BROKEN", line)]
    if errors:
        fail(f"{run}: {errors[0].strip()}, see {log_path}")
    if result.returncode != 0 or not start or not end or not os.path.isfile(trace):
        fail(f"{run}: no complete activity window, see {log_path}")
    window_saif(trace, int(start.group(1)) * 1000, int(end.group(1)) * 1000)
    return trace, int(start.group(1)), int(end.group(1))


# Verilator's SAIF counts its duration and each net's time at 0 from the
# start of the run, not from $dumpvars, so both are cut back to the window.
# Its one toggle on every net that is high when tracing starts is left in,
# at most one toggle in the window's few thousand cycles.
def window_saif(trace, start_ps, end_ps):
    text = open(trace).read()
    duration = re.search(r"\(DURATION (\d+)\)", text)
    if not duration or int(duration.group(1)) != end_ps:
        fail(f"{trace}: duration {duration.group(1) if duration else 'missing'}, window ends at {end_ps} ps")
    if re.search(r"\(TIMESCALE 1ps\)", text) is None:
        fail(f"{trace}: timescale is not 1ps")

    def cut(match):
        value = int(match.group(1)) - start_ps
        if value < 0:
            fail(f"{trace}: a net has {match.group(1)} ps at 0, less than the {start_ps} ps before the window")
        return f"(T0 {value})"

    text = re.sub(r"\(T0 (\d+)\)", cut, text)
    text = text.replace(duration.group(0), f"(DURATION {end_ps - start_ps})", 1)
    with open(trace, "w") as out:
        out.write(text)


# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
def power(netlist, sdc, trace, kit, run, work):
    folder = os.path.join(work, run)
    sram_libs = []
    for name in sorted(set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", open(netlist).read(), re.M))):
        sram_libs.append(need_file(os.path.join(kit, "sg13g2_sram", "lib", f"{name}_typ_1p20V_25C.lib"),
                                   "SRAM Liberty"))
    libraries = [
        need_file(os.path.join(kit, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib"), "cell Liberty"),
        need_file(os.path.join(kit, "sg13g2_io", "lib", "sg13g2_io_typ_1p2V_3p3V_25C.lib"), "pad Liberty"),
    ] + sram_libs
    script = os.path.join(folder, "power.tcl")
    with open(script, "w") as out:
        for library in libraries:
            out.write(f"read_liberty {library}\n")
        out.write(f"read_verilog {os.path.abspath(netlist)}\n")
        out.write(f"link_design {TOP}\n")
        out.write(f"read_sdc {sdc}\n")
        out.write(f"read_saif -scope power_window/bench/dut {trace}\n")
        out.write("report_activity_annotation\n")
        out.write("report_power -digits 5\n")
    log_path = os.path.join(folder, "power.log")
    result = subprocess.run(["sta", "-no_splash", "-exit", script],
                            capture_output=True, text=True, timeout=3600)
    with open(log_path, "w") as log:
        log.write(result.stdout + result.stderr)
    if result.returncode != 0:
        fail(f"{run}: OpenSTA failed, see {log_path}")

    total = re.search(r"^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", result.stdout, re.M)
    if not total:
        fail(f"{run}: no Total line in report_power, see {log_path}")
    annotated = re.search(r"^saif\s+(\d+)\s*$", result.stdout, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)\s*$", result.stdout, re.M)
    if not annotated or not unannotated:
        fail(f"{run}: no annotation summary, see {log_path}")
    share = 100.0 * int(annotated.group(1)) / (int(annotated.group(1)) + int(unannotated.group(1)))
    if share < ANNOTATED_MINIMUM_PCT:
        fail(f"{run}: activity annotated on {share:.1f}% of pins, below {ANNOTATED_MINIMUM_PCT:.0f}%, see {log_path}")
    pads = re.search(r"^Pad\s+\S+\s+\S+\s+\S+\s+(\S+)", result.stdout, re.M)
    if not pads:
        fail(f"{run}: no Pad line in report_power, see {log_path}")
    return float(total.group(4)) * 1000.0, float(pads.group(1)) * 1000.0, share


# ----------------------------------------------------------------------------
# Configured run
# ----------------------------------------------------------------------------
# Without [power] workload, sign-off takes the run named after the workload,
# else the first run.
def configured_run(config):
    settings = tomllib.load(open(need_file(config, "sign-off configuration"), "rb"))
    workload = settings.get("power", {}).get("workload")
    if workload is None:
        runs = json.load(open("design.json"))["bench"]["plusargs"]
        names = [entry.lstrip("+").replace(" +", ",") for entry in runs]
        chosen = next((name for name in names if "workload" in name), names[0])
        print(f"config: {config} sets no [power] workload, sign-off takes {chosen}")
        workload = chosen
    match = re.search(r"test=(\w+)", workload)
    if not match:
        fail(f"[power] workload '{workload}' names no test")
    return match.group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?", default="build/tringa/1_synth.v")
    parser.add_argument("--work", default="build/own_checks/power")
    parser.add_argument("--config", default="signoff/tringa.toml")
    parser.add_argument("--window-cycles", type=int, default=4000)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    for tool in ("yosys", "verilator", "sta"):
        if shutil.which(tool) is None:
            fail(f"{tool} not installed")
    if "PDK_ROOT" not in os.environ:
        fail("PDK_ROOT is not set")
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    configured = configured_run(args.config)
    if configured not in RUNS:
        fail(f"[power] workload runs test={configured}, which is neither of {', '.join(RUNS)}")

    # The flow rewrites its netlists, so the simulation and the power
    # analysis both read one copy.
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    netlist = os.path.join(work, "netlist.v")
    shutil.copyfile(need_file(args.netlist, "netlist"), netlist)
    masters, macros = read_netlist(netlist)
    models = cell_models(kit, work, masters)
    with open(os.path.join(work, "power_window.sv"), "w") as out:
        out.write(wrapper(macros))
    binary = build(netlist, models, work, args.threads)

    # Pads draw mostly on the I/O supply, and the IR drop target leaves their
    # own current out, so the peak is judged on the core's share.
    core = {}
    total = {}
    for run, sdc in RUNS.items():
        trace, start, end = simulate(binary, run, work, args.window_cycles)
        total[run], pad_mw, share = power(netlist, need_file(sdc, "constraints"), trace, kit, run, work)
        core[run] = total[run] - pad_mw
        print(f"{run:<9} core {core[run]:7.2f} mW, pads {pad_mw:7.2f} mW, total {total[run]:7.2f} mW, "
              f"window {start}-{end} ns ({(end - start) // CORE_PERIOD_NS} cycles), "
              f"activity on {share:.1f}% of pins, {sdc}")

    larger = max(core, key=core.get)
    smaller = min(core, key=core.get)
    print(f"peak: test={larger} draws {core[larger]:.2f} mW on the core supply, "
          f"{100 * (core[larger] / core[smaller] - 1):.1f}% above test={smaller}")
    larger_total = max(total, key=total.get)
    if larger_total != larger:
        print(f"note: with the pads, test={larger_total} draws more ({total[larger_total]:.2f} mW "
              f"against {total[larger]:.2f} mW)")
    if configured != larger:
        fail(f"[power] workload is test={configured}, but test={larger} draws more on the core supply")
    print(f"POWER WORKLOADS PASS: [power] workload test={configured} is the peak")

if __name__ == "__main__":
    main()
