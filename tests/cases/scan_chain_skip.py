#!/usr/bin/env python3
# ============================================================================
# scan_chain_skip.py  Netlist with one scan chain shortened by a flop
# ============================================================================

# Generates a bad input for scripts/scan_shift_sim.py: the scan input of the
# middle flop of one chain is moved to the output of the flop two ahead of
# it, so that chain shifts one bit early and the simulation must fail.

import argparse
import re


def escaped(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


# A bus bit is written as the escaped bus name and its index
def reference(name, text):
    bit = re.fullmatch(r"(.*)\[(\d+)\]", name)
    if bit and re.search(r"wire\s+\[[^\]]*\]\s+" + re.escape(escaped(bit.group(1))), text):
        return escaped(bit.group(1)) + "[" + bit.group(2) + "]"
    return escaped(name)


parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("chains")
parser.add_argument("output")
parser.add_argument("--chain", type=int, default=5)
args = parser.parse_args()

flops = []
chain = None
for line in open(args.chains):
    header = re.match(r"chain (\d+) ", line)
    if header:
        chain = int(header.group(1))
        continue
    fields = line.split()
    if chain == args.chain and len(fields) == 4 and fields[0].isdigit():
        flops.append(fields)

middle = len(flops) // 2
victim = flops[middle][1]
source_net = flops[middle - 2][2]

text = open(args.netlist).read()
cell = re.compile(r"(\s" + re.escape(escaped(victim)) + r"\s*\((?:(?!\);).)*?\.SCD\()([^)]*)(\))", re.S)
source = reference(source_net, text)
text, count = cell.subn(lambda match: match.group(1) + source + match.group(3), text)
if count != 1:
    raise SystemExit(f"flop {victim} found {count} times")
open(args.output, "w").write(text)
print(f"chain {args.chain}: {victim} now shifts from {source_net}")
