#!/usr/bin/env python3
"""Scan shift simulation through every chain of a final netlist."""

import argparse
import glob
import json
import os
import re
import shlex
import string
import subprocess
import sys

import netlist
from scan_chains import Chains

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--netlist", action="append", required=True, help="the level's netlist, then those of its blocks")
parser.add_argument("--model", action="append", default=[], help="simulation models of macros")
parser.add_argument("--cells", required=True, help="folder of the kit's Verilog cell models")
parser.add_argument("--clocks", default="clk")
parser.add_argument("--work", required=True)
parser.add_argument("--break-chain", help="a case file that breaks one chain, to show that the check fails")
args = parser.parse_args()
work = os.path.abspath(args.work)
here = os.path.dirname(os.path.abspath(__file__))


def fail(message):
    print(f"scan shift {args.top}: FAIL ({message})")
    sys.exit(1)


# netlists, with the case file's break applied to a copy
os.makedirs(work, exist_ok=True)
texts = {}
for path in args.netlist:
    if not os.path.isfile(path):
        fail(f"no netlist {path}")
    texts[path] = open(path).read()
if args.break_chain:
    case = json.load(open(args.break_chain))
    modules = netlist.read(args.netlist)
    flops, _, _ = Chains(modules).trace(modules[case["module"]], f"scan_out[{case['chain']}]")
    victim = list(reversed(flops))[case["position"]]
    for path, text in texts.items():
        match = re.search(r"\s\\?" + re.escape(victim) + r"\s*\((.*?)\);", text, flags=re.S)
        if match and re.search(rf"module\s+{case['module']}\b", text):
            patched = re.sub(rf"\.{case['pin']}\([^)]*\)", f".{case['pin']}({case['value']})", match.group(0))
            texts[path] = text.replace(match.group(0), patched)
            print(f"scan shift {args.top}: {args.break_chain} ties {victim}/{case['pin']} to {case['value']}")
paths = []
for index, text in enumerate(texts.values()):
    paths.append(os.path.join(work, f"netlist_{index}.v"))
    open(paths[-1], "w").write(text)
modules = netlist.read(paths)
if args.top not in modules:
    fail(f"no module {args.top} in the netlists")
top = modules[args.top]

# length and inversions of each chain, from the netlist
chains = Chains(modules)
inputs = top.ports.get("scan_in", (None, []))[1]
outputs = top.ports.get("scan_out", (None, []))[1]
if not inputs or len(inputs) != len(outputs):
    fail(f"{len(inputs)} scan inputs and {len(outputs)} scan outputs")
found = []
on_chain = set()
for index in range(len(inputs)):
    flops, inversions, end = chains.trace(top, f"scan_out[{index}]")
    if end != f"scan_in[{index}]":
        print(f"chain {index}: broken, scan_out[{index}] goes back through {len(flops)} flops to {end}")
    on_chain.update(flops)
    found.append((len(flops) if end == f"scan_in[{index}]" else 0, inversions % 2))
missing = chains.scan_flops(top) - on_chain
print(f"scan shift {args.top}: {len(on_chain)} flops on {len(found)} chains, {len(missing)} scan flops on none")

# The kit's RVT models serve every threshold. A short delay on the flop
# outputs keeps the chains from racing the buffered clock tree.
models = os.path.join(work, "cells.v")
primitives = set()
with open(models, "w") as out:
    out.write("`timescale 1ns/1ps\n")
    for path in sorted(glob.glob(os.path.join(args.cells, "*.v"))):
        if os.path.basename(path) == "dff.v":
            continue
        text = re.sub(r"`(celldefine|endcelldefine|timescale[^\n]*)", "", open(path).read())
        for body in re.finditer(r"primitive\s+(\w+).*?endprimitive\n", text, flags=re.S):
            if body.group(1) not in primitives:
                primitives.add(body.group(1))
                out.write(body.group(0))
        for body in re.findall(r"module\b.*?endmodule\n", text, flags=re.S):
            body = re.sub(r"buf \((QN?), (int_fwire_IQN?)\)", r"buf #0.01 (\1, \2)", body)
            for vt in ("R", "L", "SL"):
                out.write(body.replace("_ASAP7_75t_R", f"_ASAP7_75t_{vt}"))

# bench, every other input held at 0
clocks = args.clocks.split()
connections = [f".{clock}(clock)" for clock in clocks] + [".scan_en(1'b1)", ".scan_in(scan_in)", ".scan_out(scan_out)"]
connections += [f".{port}('0)" for port, (direction, _) in top.ports.items()
                if direction == "input" and port not in clocks + ["scan_in", "scan_en"]]
cycles = max(length for length, _ in found) + 64
template = string.Template(open(os.path.join(here, "scan_shift_tb.sv.in")).read())
bench = os.path.join(work, "scan_shift_tb.sv")
open(bench, "w").write(template.substitute(
    chains=len(found), cycles=cycles, top=args.top, connections=", ".join(connections),
    lengths=", ".join(str(length) for length, _ in found), inverted=", ".join(str(bit) for _, bit in found)))
with open(os.path.join(work, "files.f"), "w") as out:
    out.write("\n".join([models] + [os.path.abspath(path) for path in args.model] + paths + [bench]) + "\n")

# run and judge
command = shlex.split(os.environ.get("SCAN_SIMULATE", ""))
if not command:
    fail("SCAN_SIMULATE does not name the simulator")
log = os.path.join(work, "sim.log")
with open(log, "w") as out:
    status = subprocess.run(command + [os.path.join(work, "files.f")], stdout=out, stderr=subprocess.STDOUT).returncode
pattern = r"^CHAIN (\d+) length \d+ inverted \d checked (\d+) wrong (\d+)"
results = {int(chain): (int(checked), int(wrong)) for chain, checked, wrong in re.findall(pattern, open(log).read(), flags=re.M)}
failed = 0
for index, (length, inverted) in enumerate(found):
    if index not in results:
        print(f"chain {index}: FAIL, no result in {log}")
        failed += 1
        continue
    checked, wrong = results[index]
    passed = length > 0 and checked >= 64 and wrong == 0
    failed += not passed
    print(f"chain {index}: {'PASS' if passed else 'FAIL'}, {length} flops, {'inverting' if inverted else 'not inverting'}, "
          f"{checked - wrong} of {checked} bits out as shifted in")
if status or missing or failed:
    fail(f"{failed} of {len(found)} chains failed, {len(missing)} flops on no chain, simulator exit {status}, see {log}")
print(f"scan shift {args.top}: PASS, {len(found)} chains, {cycles} cycles")
