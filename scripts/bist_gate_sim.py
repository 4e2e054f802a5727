#!/usr/bin/env python3
# ============================================================================
# bist_gate_sim.py  Memory BIST simulation of the final netlist
# ============================================================================

import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time

TOP = "tringa_chip"
BENCH_TOP = "tringa_tb"
MONITOR = "tb/tringa_bist_monitor.sv"
# The March sequence check binds into the SRAM models, which the sign-off
# bench may not do, so it joins the bench here.
MARCH_CHECK = "tb/tringa_march_check.sv"
TESTS = ("bist", "bist_abort")
CORE_PERIOD_NS = 10
TCK_PERIOD_NS = 100
RUN_TIMEOUT_S = 1800

# Controller index, memory and the instance path of its macro
CONTROLLERS = [
    (0, "translation SRAM", "u_core.u_window.u_translation."),
    (1, "line buffer 0", "u_core.u_read_engine.u_line_buffer0."),
    (2, "line buffer 1", "u_core.u_read_engine.u_line_buffer1."),
    (3, "stream buffer 0", "u_core.u_gather.u_stream_buffer0."),
    (4, "stream buffer 1", "u_core.u_gather.u_stream_buffer1."),
    (5, "retry store 0", "u_core.u_tx.u_retry0."),
    (6, "retry store 1", "u_core.u_tx.u_retry1."),
    (7, "bypass FIFO", "u_core.u_rx.u_bypass."),
    (8, "receive queue", "u_core.u_rx_queue."),
]
START_TOGGLE = "u_core.bist_start_toggle"
DONE_NET = "u_core.u_bist.g_macro[{}].u_ctrl.done"
FAIL_NET = "u_core.u_bist.g_macro[{}].u_ctrl.fail"

# The done flag is set a few cycles after BIST_EN falls; a later one
# belongs to another controller.
DONE_AFTER_END_NS = 20 * CORE_PERIOD_NS


def fail(message):
    print(f"BIST GATE FAIL: {message}")
    sys.exit(1)


def need_file(path, what):
    if not os.path.isfile(path):
        fail(f"{what} {path} not found")
    return path


def escaped(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def digest(paths, extra=""):
    hasher = hashlib.sha256(extra.encode())
    for path in paths:
        hasher.update(open(path, "rb").read())
    return hasher.hexdigest()


def run_logged(command, log_path, cwd=None, timeout=None):
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout)
        except subprocess.TimeoutExpired:
            return None
    return result.returncode


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
def read_netlist(path):
    text = open(need_file(path, "netlist")).read()
    if not re.search(r"\bmodule\s+" + TOP + r"\b", text):
        fail(f"module {TOP} not found in {path}")
    masters = set(re.findall(r"^\s*(sg13g2_IOPad\w+|bondpad_\w+|RM_IHPSG13_\w+)\s+\S", text, re.M))
    macros = [(master, name.lstrip("\\"))
              for master, name in re.findall(r"^\s*(RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\(", text, re.M)]
    wires = set(name.lstrip("\\") for name in re.findall(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?(\\\S+|\w+)\s*;", text, re.M))

    controllers = []
    for index, memory, prefix in CONTROLLERS:
        found = [(master, name) for master, name in macros if name.startswith(prefix)]
        if len(found) != 1:
            fail(f"controller {index} ({memory}): {len(found)} macros under {prefix} in {path}")
        master, name = found[0]
        size = re.search(r"_(\d+)x(\d+)_", master)
        if not size:
            fail(f"macro {master} has no size in its name")
        words = int(size.group(1))
        for net in (DONE_NET.format(index), FAIL_NET.format(index)):
            if net not in wires:
                fail(f"net {net} not found in {path}")
        controllers.append({"index": index, "memory": memory, "master": master, "instance": name,
                            "words": words, "address_bits": words.bit_length() - 1,
                            "ports": 2 if "_2P_" in master else 1})
    unmatched = [name for master, name in macros if not any(name == c["instance"] for c in controllers)]
    if unmatched:
        fail(f"macros without a BIST controller: {', '.join(unmatched)}")
    if START_TOGGLE not in wires:
        fail(f"net {START_TOGGLE} not found in {path}")
    return masters, controllers


# ----------------------------------------------------------------------------
# Models
# ----------------------------------------------------------------------------
# Verilator reads none of the kit's UDPs, so the cells come from the typical
# Liberty. Liberty gives the clock gates no function, so they are written
# here as the usual latch and AND.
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

# The kit's pad models declare every pad pin inout, which Verilator refuses
# on a chip input. Bond pads have a layout only.
PAD_MODELS = """
module bondpad_70x70 (input pad);
endmodule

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


def pad_models(work, masters):
    text = PAD_MODELS + "".join(PAD_DRIVES.replace("DRIVE", drive) for drive in ("4mA", "16mA", "30mA"))
    modelled = set(re.findall(r"^module\s+(\w+)", text, re.M))
    missing = sorted(m for m in masters if not m.startswith("RM_IHPSG13_") and m not in modelled)
    if missing:
        fail(f"no simulation model for {', '.join(missing)}")
    path = os.path.join(work, "pads.v")
    with open(path, "w") as out:
        out.write(text)
    return path


def sram_models(kit, work, controllers, model_patch):
    folder = os.path.join(kit, "sg13g2_sram", "verilog")
    models = {}
    for master in sorted(set(c["master"] for c in controllers)):
        models[master] = need_file(os.path.join(folder, master + ".v"), "SRAM model")

    # A patched copy replaces one kit model; the kit stays as it is
    if model_patch:
        header = re.search(r"^\+\+\+ b/(RM_IHPSG13_\w+)\.v", open(need_file(model_patch, "model patch")).read(), re.M)
        if not header or header.group(1) not in models:
            fail(f"{model_patch} patches no macro of the netlist")
        master = header.group(1)
        patched = os.path.join(work, master + ".v")
        if run_logged(["patch", "-s", "-o", patched, models[master], os.path.abspath(model_patch)],
                      os.path.join(work, "patch.log")) != 0:
            fail(f"{model_patch} does not apply to {models[master]}, see {work}/patch.log")
        models[master] = patched
        print(f"models: {master} from {model_patch}")

    cores = []
    if any(c["ports"] == 1 for c in controllers):
        cores.append(need_file(os.path.join(folder, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"), "SRAM model"))
    if any(c["ports"] == 2 for c in controllers):
        cores.append(need_file(os.path.join(folder, "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"), "SRAM model"))
    return list(models.values()), cores


# ----------------------------------------------------------------------------
# Flat netlist
# ----------------------------------------------------------------------------
# Yosys writes the netlist with every cell flattened into plain expressions,
# which Verilator builds in minutes. Pads and macros stay instances.
def flatten(netlist, kit, work, sram_files, pads):
    library = need_file(os.path.join(kit, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib"),
                        "cell Liberty")
    gates = os.path.join(work, "clock_gates.sv")
    with open(gates, "w") as out:
        out.write(CLOCK_GATES)
    flat = os.path.join(work, "flat.v")
    script = (f"read_liberty -ignore_miss_func {library}; "
              f"read_verilog -sv -overwrite {gates}; "
              f"read_verilog -lib {pads}; "
              f"read_verilog -lib -DFUNCTIONAL {' '.join(sram_files)}; "
              f"read_verilog {netlist}; "
              f"hierarchy -check -top {TOP}; proc; flatten -noscopeinfo; "
              f"write_verilog -noattr {flat}")
    stamp = os.path.join(work, "flat.sha")
    key = digest([netlist, library, gates, pads] + sram_files, script)
    if os.path.isfile(flat) and os.path.isfile(stamp) and open(stamp).read() == key:
        print("flatten: netlist unchanged, flat netlist reused")
        return flat
    log_path = os.path.join(work, "flatten.log")
    started = time.time()
    if run_logged(["yosys", "-q", "-l", log_path + ".yosys", "-p", script], log_path, timeout=1800) != 0 \
            or not os.path.isfile(flat):
        fail(f"yosys could not flatten {netlist}, see {log_path}")
    with open(stamp, "w") as out:
        out.write(key)
    print(f"flatten: {time.time() - started:.0f} s")
    return flat


# ----------------------------------------------------------------------------
# Bench with monitors
# ----------------------------------------------------------------------------
def port_pins(instance, port):
    pins = {"enable": "MEN", "bist_select": "BIST_EN", "bist_enable": "BIST_MEN", "bist_write": "BIST_WEN",
            "bist_read": "BIST_REN", "bist_address": "BIST_ADDR"}
    return {name: f"bench.dut.{escaped(instance)}.{port}_{pin}" for name, pin in pins.items()}


def wrapper(controllers):
    lines = ["`timescale 1ns / 1ps", "", "module tringa_bist_gate;", "", f"  {BENCH_TOP} bench ();", ""]

    # Clock periods as simulated
    lines += [
        "  initial begin",
        "    realtime first;",
        "    wait (bench.rst_n === 1'b1);",
        "    @(posedge bench.clk) first = $realtime;",
        "    @(posedge bench.clk) $display(\"BIST CLOCK name=clk period_ps=%0d\", int'(($realtime - first) * 1000));",
        "    @(posedge bench.tck) first = $realtime;",
        "    @(posedge bench.tck) $display(\"BIST CLOCK name=tck period_ps=%0d\", int'(($realtime - first) * 1000));",
        "  end",
        "",
    ]
    for controller in controllers:
        index = controller["index"]
        instance = controller["instance"]
        port_a = port_pins(instance, "A")
        connections = [
            ("clk", f"bench.dut.{escaped(instance)}.A_BIST_CLK"),
            ("rst_n", "bench.rst_n"),
            ("start_toggle", f"bench.dut.{escaped(START_TOGGLE)}"),
            ("done", f"bench.dut.{escaped(DONE_NET.format(index))}"),
            ("fail", f"bench.dut.{escaped(FAIL_NET.format(index))}"),
        ]
        connections += [(f"a_{name}", pin) for name, pin in port_a.items()]
        if controller["ports"] == 2:
            connections += [(f"b_{name}", pin) for name, pin in port_pins(instance, "B").items()]
        else:
            connections += [(f"b_{name}", "'0") for name in port_a]
        width = max(len(name) for name, _ in connections)
        lines.append(f"  tringa_bist_monitor #(.ID({index}), .PORTS({controller['ports']}), "
                     f".ADDRESS_BITS({controller['address_bits']})) u_monitor_{index} (")
        lines.append(",\n".join(f"    .{name:<{width}} ({pin})" for name, pin in connections))
        lines += ["  );", ""]
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def bench_sources():
    design = json.load(open(need_file("design.json", "design file")))
    return [os.path.abspath(need_file(path, "bench file")) for path in design["bench"]["files"]]


def build(sources, work, threads):
    folder = os.path.join(work, "obj")
    binary = os.path.join(folder, "bist_gate")
    stamp = os.path.join(folder, "sources.sha")
    key = digest(sources)
    if os.path.isfile(binary) and os.path.isfile(stamp) and open(stamp).read() == key:
        print("build: sources unchanged, binary reused")
        return binary
    log_path = os.path.join(work, "build.log")
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
               "-DFUNCTIONAL", "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", "tringa_bist_gate", "--build-jobs", str(threads),
               "--output-split", "20000", "-CFLAGS", "-O1",
               "-Mdir", folder, "-o", "bist_gate"] + sources
    started = time.time()
    status = run_logged(command, log_path, timeout=7200)
    if status != 0 or not os.path.isfile(binary):
        fail(f"verilator build failed, see {log_path}")
    with open(stamp, "w") as out:
        out.write(key)
    print(f"build: {time.time() - started:.0f} s")
    return binary


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
PATTERNS = {
    "PORT": re.compile(r"BIST PORT id=(\d+) port=([AB]) start=(\d+) writes=(\d+) reads=(\d+) paired=(\d+) "
                       r"written=(\d+) read=(\d+) words=(\d+) ascending=(\d+) descending=(\d+) "
                       r"functional=(\d+) guard=(\d+)$"),
    "SESSION": re.compile(r"BIST SESSION id=(\d+) start=(\d+) end=(\d+) cycles=(\d+) requested=(-?\d+) "
                          r"done=([01]) done_at=(-?\d+) fail=([01]) fail_at=(-?\d+)$"),
    "CLOCK": re.compile(r"BIST CLOCK name=(\w+) period_ps=(\d+)$"),
    "OPEN": re.compile(r"BIST OPEN id=(\d+) start=(\d+) cycles=(\d+)$"),
}
PORT_FIELDS = ("writes", "reads", "paired", "written", "read", "words", "ascending", "descending",
               "functional", "guard")


def simulate(binary, test, work, seed):
    log_path = os.path.join(work, f"{test}.log")
    command = [binary, f"+verilator+seed+{seed}", f"+test={test}", f"+period_ns={CORE_PERIOD_NS}"]
    started = time.time()
    status = run_logged(command, log_path, timeout=RUN_TIMEOUT_S)
    seconds = time.time() - started
    lines = open(log_path).read().splitlines()[1:]
    result = {"test": test, "log": log_path, "seconds": seconds, "status": status, "problems": [],
              "sessions": [], "clocks": {}, "tap": None, "bench": None}
    ports = {}
    for line in lines:
        if line.startswith("BENCH PASS") or line.startswith("BENCH FAIL"):
            result["bench"] = line.strip()
        tap = re.match(r"bist: done ([01]{9}) fail ([01]{9}) after (\d+) polls", line)
        if tap:
            result["tap"] = tap.groups()
        if not line.startswith("BIST "):
            continue
        kind = line.split()[1]
        match = PATTERNS[kind].match(line) if kind in PATTERNS else None
        if not match:
            result["problems"].append(f"unparsed line: {line}")
            continue
        values = match.groups()
        if kind == "CLOCK":
            result["clocks"][values[0]] = int(values[1])
        elif kind == "OPEN":
            result["problems"].append(f"controller {values[0]} still running at the end, from {values[1]} ns")
        elif kind == "PORT":
            ports.setdefault(int(values[0]), {})[values[1]] = dict(zip(PORT_FIELDS, map(int, values[3:])))
        else:
            index = int(values[0])
            numbers = list(map(int, values[1:]))
            session = dict(zip(("start", "end", "cycles", "requested", "done", "done_at", "fail", "fail_at"),
                               numbers))
            session["index"] = index
            session["ports"] = ports.pop(index, {})
            result["sessions"].append(session)
    if ports:
        result["problems"].append(f"port lines without a session line for controllers {sorted(ports)}")
    if status is None:
        result["problems"].append(f"timed out after {RUN_TIMEOUT_S} s")
    elif status != 0:
        result["problems"].append(f"simulation exited with {status}")
    if result["bench"] != "BENCH PASS":
        result["problems"].append(f"bench reports {result['bench'] or 'no result'}")
    for name, period in (("clk", CORE_PERIOD_NS), ("tck", TCK_PERIOD_NS)):
        if result["clocks"].get(name) != period * 1000:
            result["problems"].append(f"{name} period {result['clocks'].get(name, 'not seen')} ps, "
                                      f"not {period * 1000} ps")
    return result


# ----------------------------------------------------------------------------
# Judgement
# ----------------------------------------------------------------------------
def judge_full_run(run, controllers):
    problems = run["problems"]
    first = {}
    for session in run["sessions"]:
        first.setdefault(session["index"], session)
    tap = run["tap"]
    if tap is None:
        problems.append("no TAP result line from the bench")

    for controller in controllers:
        index = controller["index"]
        label = f"controller {index} ({controller['memory']})"
        session = first.get(index)
        if session is None:
            problems.append(f"{label}: not seen")
            continue
        if session["fail"]:
            problems.append(f"{label}: fail flag set at {session['fail_at']} ns")
        if not session["done"]:
            problems.append(f"{label}: done flag not set")
        elif session["done_at"] < session["end"] or session["done_at"] - session["end"] > DONE_AFTER_END_NS:
            problems.append(f"{label}: done at {session['done_at']} ns, BIST_EN fell at {session['end']} ns")
        if session["requested"] < 0:
            problems.append(f"{label}: no start request seen")
        if tap is not None:
            if tap[0][8 - index] != str(session["done"]) or tap[1][8 - index] != str(session["fail"]):
                problems.append(f"{label}: TAP reads done {tap[0][8 - index]} fail {tap[1][8 - index]}, "
                                f"the netlist's flags are done {session['done']} fail {session['fail']}")
        expected_ports = "AB"[:controller["ports"]]
        if sorted(session["ports"]) != list(expected_ports):
            problems.append(f"{label}: ports seen {''.join(sorted(session['ports']))}, not {expected_ports}")
        for port, figures in sorted(session["ports"].items()):
            where = f"{label} port {port}"
            if figures["words"] != controller["words"]:
                problems.append(f"{where}: monitor built for {figures['words']} words")
            if figures["written"] != figures["words"] or figures["read"] != figures["words"]:
                problems.append(f"{where}: {figures['written']} words written and {figures['read']} read "
                                f"of {figures['words']}")
            if figures["ascending"] == 0:
                problems.append(f"{where}: no ascending pass")
            if figures["descending"] == 0:
                problems.append(f"{where}: no descending pass")
            if figures["paired"] != figures["writes"]:
                problems.append(f"{where}: {figures['writes'] - figures['paired']} of {figures['writes']} "
                                f"writes not read back at once")
            if figures["functional"]:
                problems.append(f"{where}: {figures['functional']} functional accesses during BIST")
            if figures["guard"]:
                problems.append(f"{where}: an enable high next to a BIST_EN change, {figures['guard']} times")
    if tap is not None and tap[1] != "0" * 9:
        problems.append(f"TAP reads fail bits {tap[1]}")
    if tap is not None and tap[0] != "1" * 9:
        problems.append(f"TAP reads done bits {tap[0]}")
    return first


def judge_abort(run, controllers):
    problems = run["problems"]
    started = sorted(set(session["index"] for session in run["sessions"]))
    # The abort run also starts runs that finish, so only a session that ends
    # short of the controller's full March length counts as aborted.
    full = {c["index"]: 30 * c["words"] * c["ports"] for c in controllers}
    for session in run["sessions"]:
        label = f"controller {session['index']}"
        finished = session["cycles"] >= full.get(session["index"], 0)
        if session["done"] and not finished:
            problems.append(f"{label}: done flag set after the abort")
        if finished and not session["done"]:
            problems.append(f"{label}: ran to the end without its done flag")
        for port, figures in session["ports"].items():
            if figures["functional"]:
                problems.append(f"{label} port {port}: {figures['functional']} functional accesses during BIST")
            if figures["guard"]:
                problems.append(f"{label} port {port}: an enable high next to a BIST_EN change, "
                                f"{figures['guard']} times")
    missing = [c["index"] for c in controllers if c["index"] not in started]
    if missing:
        problems.append(f"controllers {missing} never started before the abort")
    return started


# ----------------------------------------------------------------------------
# Log
# ----------------------------------------------------------------------------
def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    text = []
    for row in [header] + rows:
        text.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    return text


def checkout_commit():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    head = subprocess.run(["git", "--no-optional-locks", "-C", root, "rev-parse", "HEAD"], capture_output=True,
                          text=True)
    if head.returncode != 0:
        return "not recorded"
    status = subprocess.run(["git", "--no-optional-locks", "-C", root, "status", "--porcelain",
                             "--untracked-files=no"], capture_output=True, text=True)
    if status.returncode != 0:
        return "not recorded"
    return head.stdout.strip() + ("-dirty" if status.stdout.strip() else "")


def write_log(path, netlist, model_patch, controllers, runs, verdict_problems):
    out = ["# " + "=" * 76, "# bist_gate.log  Memory BIST on the final netlist (scripts/bist_gate_sim.py)",
           "# " + "=" * 76, ""]
    out.append(f"commit   {checkout_commit()}")
    out.append(f"netlist  {os.path.abspath(netlist)}")
    out.append("models   cells from the typical Liberty, kit SRAM models with FUNCTIONAL, zero delay")
    if model_patch:
        out.append(f"patched  {model_patch}")
    for test, run in runs.items():
        clocks = ", ".join(f"{name} {period / 1000:g} ns" for name, period in sorted(run["clocks"].items()))
        out.append(f"test={test}  {run['bench'] or 'no bench result'}, {run['seconds']:.0f} s, clocks {clocks}")
    out.append("")

    full = runs.get("bist")
    if full is not None:
        first = {}
        for session in full["sessions"]:
            first.setdefault(session["index"], session)
        if full["tap"]:
            out.append(f"TAP result: done {full['tap'][0]} fail {full['tap'][1]} after {full['tap'][2]} polls")
            out.append("")

        out.append("Controllers in the full run (test=bist, all nine started together):")
        out.append("")
        rows = []
        for controller in controllers:
            session = first.get(controller["index"])
            if session is None:
                rows.append([controller["index"], controller["memory"], controller["instance"], controller["master"],
                             "not seen", "", "", "", ""])
                continue
            request_to_done = (session["done_at"] - session["requested"]) / 1000.0 \
                if session["done"] and session["requested"] >= 0 else None
            rows.append([controller["index"], controller["memory"], controller["instance"], controller["master"],
                         "".join(sorted(session["ports"])), session["done"], session["fail"], session["cycles"],
                         f"{request_to_done:.2f}" if request_to_done is not None else "-"])
        out += table(["ctrl", "memory", "instance", "master", "ports", "done", "fail", "BIST_EN cycles",
                      "run time (us)"], rows)
        out.append("")
        out.append("Run time is from the Update-DR of BIST_RUN to the controller's done flag, at the simulated")
        out.append("clocks above (TCK 10 MHz, clk 100 MHz).")
        out.append("")
        out.append("Ports in the full run (ascending and descending count full address sweeps):")
        out.append("")
        rows = []
        for controller in controllers:
            session = first.get(controller["index"])
            if session is None:
                continue
            for port, figures in sorted(session["ports"].items()):
                rows.append([controller["index"], port, figures["writes"], figures["reads"],
                             f"{figures['written']}/{figures['read']}/{figures['words']}",
                             figures["ascending"], figures["descending"],
                             f"{figures['paired']}/{figures['writes']}",
                             f"{(figures['writes'] + figures['reads']) / figures['words']:g}",
                             figures["functional"], figures["guard"]])
        out += table(["ctrl", "port", "writes", "reads", "words w/r/all", "ascending", "descending",
                      "write-read", "ops/word", "functional", "guard"], rows)
        out.append("")
        later = [s for s in full["sessions"] if first.get(s["index"]) is not s]
        for session in later:
            out.append(f"later run: controller {session['index']} from {session['start']} ns, "
                       f"{session['cycles']} cycles, done {session['done']} fail {session['fail']}")
        if later:
            out.append("")

    abort = runs.get("bist_abort")
    if abort is not None:
        sessions = abort["sessions"]
        if sessions:
            start = min(s["start"] for s in sessions) / 1000.0
            end = max(s["end"] for s in sessions) / 1000.0
            done = sum(s["done"] for s in sessions)
            cycles = max(s["cycles"] for s in sessions)
            out.append(f"Abort (test=bist_abort): {len(set(s['index'] for s in sessions))} controllers started "
                       f"at {start:.2f} us and ran at most {cycles} cycles. BIST_EN was low on every macro "
                       f"by {end:.2f} us, {done} done flags were set, {abort['bench'] or 'no bench result'}.")
        else:
            out.append("Abort (test=bist_abort): no controller started")
        out.append("")

    for problem in verdict_problems:
        out.append(problem)
    out.append("BIST GATE PASS" if not verdict_problems else f"BIST GATE FAIL: {len(verdict_problems)} problems")
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as log:
        log.write("\n".join(out) + "\n")
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?", default="build/tringa/final.v")
    parser.add_argument("--work", default="build/tringa/bist_gate")
    parser.add_argument("--log", default="build/tringa/handoff/bist_gate.log")
    parser.add_argument("--tests", default=",".join(TESTS))
    parser.add_argument("--model-patch")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    for tool in ("yosys", "verilator", "patch"):
        if shutil.which(tool) is None:
            fail(f"{tool} not installed")
    if "PDK_ROOT" not in os.environ:
        fail("PDK_ROOT is not set")
    tests = args.tests.split(",")
    if not tests or any(test not in TESTS for test in tests):
        fail(f"--tests takes {', '.join(TESTS)}")
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    if os.path.exists(args.log):
        os.remove(args.log)

    netlist = os.path.abspath(need_file(args.netlist, "netlist"))
    masters, controllers = read_netlist(netlist)
    pads = pad_models(work, masters)
    macros, cores = sram_models(kit, work, controllers, args.model_patch)
    flat = flatten(netlist, kit, work, macros, pads)

    top = os.path.join(work, "tringa_bist_gate.sv")
    with open(top, "w") as out:
        out.write(wrapper(controllers))
    sources = [pads] + macros + cores + [flat] + bench_sources() + [os.path.abspath(need_file(MARCH_CHECK, "March check")),
                                                          os.path.abspath(need_file(MONITOR, "monitor")), top]
    binary = build(sources, work, args.threads)

    runs = {}
    problems = []
    for test in tests:
        run = simulate(binary, test, work, args.seed)
        runs[test] = run
        if test == "bist":
            judge_full_run(run, controllers)
        else:
            judge_abort(run, controllers)
        problems += [f"test={test}: {problem}" for problem in run["problems"]]
        print(f"{test}: {run['seconds']:.0f} s, {run['bench'] or 'no bench result'}, log {run['log']}")

    lines = write_log(args.log, netlist, args.model_patch, controllers, runs, problems)
    print("\n".join(lines[4:]))
    if problems:
        sys.exit(1)


if __name__ == "__main__":
    main()
