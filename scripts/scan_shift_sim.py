#!/usr/bin/env python3
# ============================================================================
# scan_shift_sim.py  Scan shift simulation through every chain
# ============================================================================

import argparse
import os
import random
import re
import shutil
import subprocess
import sys

CHAIN_COUNT = 16
PATTERN_BITS = 96
PERIOD_NS = 40


def fail(message):
    print(f"SCAN SHIFT FAIL: {message}")
    sys.exit(1)


def read_chains(path):
    if not os.path.isfile(path):
        fail(f"chain report {path} not found")
    lengths = {}
    for line in open(path):
        match = re.match(r"chain (\d+) length (\d+) ", line)
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
    missing = [chain for chain in range(CHAIN_COUNT) if chain not in lengths]
    if missing or len(lengths) != CHAIN_COUNT:
        fail(f"chain report lists {sorted(lengths)}, missing {missing}")
    return lengths


def read_netlist(path, top):
    if not os.path.isfile(path):
        fail(f"netlist {path} not found")
    text = open(path).read()
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)endmodule", text, re.S)
    if not match:
        fail(f"module {top} not found in {path}")
    body = match.group(1)
    ports = {}
    for kind, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[[^\]]*\])?\s*([^;]*);", body, re.M):
        for name in names.split(","):
            ports[name.strip()] = (kind, width)
    scan_flops = len(re.findall(r"^\s*sg13g2_sdfrb\w+\s", body, re.M))
    macros = sorted(set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", body, re.M)))
    bond_pads = sorted(set(re.findall(r"^\s*(bondpad_\w+)\s", body, re.M)))
    return ports, scan_flops, macros, bond_pads


# Zero-delay clock buffers would race the shift data, so flop and latch
# outputs get 100 ps in a run-time copy of the kit's cell models.
def cell_models(work):
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    cells = open(os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v")).read()
    delayed = os.path.abspath(os.path.join(work, "sg13g2_stdcell_qdelay.v"))
    with open(delayed, "w") as out:
        out.write(re.sub(r"\bbuf \((Q|Q_N),", r"buf #(0.1) (\1,", cells))
    return kit, [os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_udp.v"), delayed,
                 os.path.join(kit, "sg13g2_io", "verilog", "sg13g2_io.v")]


def macro_models(kit, macros):
    folder = os.path.join(kit, "sg13g2_sram", "verilog")
    files = []
    if any("_1P_" in name for name in macros):
        files.append(os.path.join(folder, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"))
    if any("_2P_" in name for name in macros):
        files.append(os.path.join(folder, "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"))
    return files + [os.path.join(folder, name + ".v") for name in macros]


def testbench(top, ports, lengths, cycles):
    held = {"test_mode": 1, "scan_en": 1, "rst_n": 1, "tms": 1}
    lines = ["`timescale 1ns/10ps", "module scan_shift_tb;"]
    connections = []
    for name, (kind, width) in ports.items():
        if kind == "output":
            lines.append(f"  wire {width} {name};")
        elif name not in ("lb_ad", "clk", "rst_n"):
            lines.append(f"  wire {width} {name} = {held.get(name, 0)};")
        connections.append(f".{name}({name})")
    lines += [
        "  reg clk = 0;",
        "  reg rst_n = 0;",
        "  reg [15:0] scan_in = 0;",
        "  wire [31:0] lb_ad;",
        "  assign lb_ad[15:0] = scan_in;",
        f"  reg [{cycles - 1}:0] pattern [0:{CHAIN_COUNT - 1}];",
        f"  integer length [0:{CHAIN_COUNT - 1}];",
        f"  integer errors [0:{CHAIN_COUNT - 1}];",
        "  integer cycle, chain, failed;",
        f"  {top} dut ({', '.join(connections)});",
        f"  always #{PERIOD_NS // 2} clk = ~clk;",
        "  initial begin",
        '    $readmemh("patterns.hex", pattern);',
    ]
    for chain in range(CHAIN_COUNT):
        lines.append(f"    length[{chain}] = {lengths[chain]};")
        lines.append(f"    errors[{chain}] = 0;")
    lines += [
        f"    #{PERIOD_NS * 4 + 5} rst_n = 1;",
        f"    #{PERIOD_NS * 2};",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        f"      for (chain = 0; chain < {CHAIN_COUNT}; chain = chain + 1)",
        "        scan_in[chain] = pattern[chain][cycle];",
        "      #10;",
        f"      for (chain = 0; chain < {CHAIN_COUNT}; chain = chain + 1)",
        "        if (cycle >= length[chain] && lb_ad[16 + chain] !== pattern[chain][cycle - length[chain]]) begin",
        "          if (errors[chain] < 3)",
        '            $display("chain %0d cycle %0d: got %b, expected %b", chain, cycle, lb_ad[16 + chain], pattern[chain][cycle - length[chain]]);',
        "          errors[chain] = errors[chain] + 1;",
        "        end",
        f"      #{PERIOD_NS - 10};",
        "    end",
        "    failed = 0;",
        f"    for (chain = 0; chain < {CHAIN_COUNT}; chain = chain + 1) begin",
        '      $display("chain %0d length %0d mismatches %0d", chain, length[chain], errors[chain]);',
        "      if (errors[chain] != 0) failed = failed + 1;",
        "    end",
        '    if (failed == 0) $display("SCAN SHIFT PASS");',
        '    else $display("SCAN SHIFT FAIL: %0d chains", failed);',
        "    $finish;",
        "  end",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", default="build/tringa/scan_chains.txt")
    parser.add_argument("--top", default="tringa_chip")
    parser.add_argument("--work", default="build/dft/shift")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} not installed")
    lengths = read_chains(args.chains)
    ports, scan_flops, macros, bond_pads = read_netlist(args.netlist, args.top)
    for name in ("lb_ad", "clk", "rst_n", "test_mode", "scan_en"):
        if name not in ports:
            fail(f"port {name} missing from {args.top}")
    if scan_flops != sum(lengths.values()):
        fail(f"netlist has {scan_flops} scan flops, chains hold {sum(lengths.values())}")

    os.makedirs(args.work, exist_ok=True)
    cycles = max(lengths.values()) + PATTERN_BITS
    generator = random.Random(args.seed)
    with open(os.path.join(args.work, "patterns.hex"), "w") as out:
        for chain in range(CHAIN_COUNT):
            out.write(f"{generator.getrandbits(cycles):0{(cycles + 3) // 4}x}\n")
    with open(os.path.join(args.work, "scan_shift_tb.v"), "w") as out:
        out.write(testbench(args.top, ports, lengths, cycles))

    # Bond pads have a layout only
    with open(os.path.join(args.work, "bond_pads.v"), "w") as out:
        for name in bond_pads:
            out.write(f"module {name} (inout pad);\nendmodule\n")

    kit, models = cell_models(args.work)
    sources = models + macro_models(kit, macros) + ["bond_pads.v", os.path.abspath(args.netlist), "scan_shift_tb.v"]
    log_path = os.path.join(args.work, "scan_shift.log")
    with open(log_path, "w") as log:
        build = subprocess.run(["iverilog", "-g2012", "-o", "scan_shift.vvp", "-s", "scan_shift_tb"] + sources,
                               cwd=args.work, stdout=log, stderr=subprocess.STDOUT)
        if build.returncode != 0:
            fail(f"iverilog failed, see {log_path}")
        run = subprocess.run(["vvp", "-n", "scan_shift.vvp"], cwd=args.work, capture_output=True, text=True,
                             timeout=3600)
        log.write(run.stdout + run.stderr)
    print(run.stdout, end="")
    if run.returncode != 0 or "SCAN SHIFT PASS" not in run.stdout.splitlines():
        fail(f"see {log_path}")


if __name__ == "__main__":
    main()
