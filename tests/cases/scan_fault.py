#!/usr/bin/env python3
"""Copy of a netlist with one scan fault, the bad input of scripts/scan_shift_sim."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--fault", choices=["enable", "input"], required=True,
                    help="enable: SE of the flop tied low by a new TIELO cell; "
                         "input: SI of the flop moved to the scan net of the next chain's flop at that position")
parser.add_argument("--chains", default="build/flow/reports/asap7/misti_fec/base/scan_chains.rpt")
parser.add_argument("--chain", type=int, default=3)
parser.add_argument("--position", type=int, default=500)
arguments = parser.parse_args()

# Flops by chain and position, from the flow's chain list
flops = {}
for line in open(arguments.chains):
    member = re.fullmatch(r"(\d+)\s+(\d+)\s+-?[\d.]+\s+-?[\d.]+\s+(\S+)", line.strip())
    if member:
        flops[int(member.group(1)), int(member.group(2))] = member.group(3).replace("\\[", "[").replace("\\]", "]")

text = open(arguments.netlist).read()


def instance(name):
    token = name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "
    match = re.search(r"^\s*\w+\s+" + re.escape(token) + r"\s*\((.*?)\);", text, re.M | re.S)
    if not match:
        sys.exit(f"{name} not found in {arguments.netlist}")
    return match


def pin(match, name):
    connection = re.search(r"\." + name + r"\(([^()]*)\)", match.group(1))
    if not connection:
        sys.exit(f"no {name} pin in {match.group(0)[:80]}")
    return connection


target = instance(flops[arguments.chain, arguments.position])
if arguments.fault == "enable":
    net = "scan_fault_low"
    connection = pin(target, "SE")
    body = target.group(1)[:connection.start(1)] + net + target.group(1)[connection.end(1):]
    tie = f" TIELOx1_ASAP7_75t_L scan_fault_tie (.L({net}));\n"
    text = text[:target.start(1)] + body + text[target.end(1):target.end()] + "\n" + tie + text[target.end():]
    text = re.sub(r"^(\s*wire\s)", f" wire {net};\n\\1", text, count=1, flags=re.M)
else:
    other = instance(flops[arguments.chain + 1, arguments.position])
    net = pin(other, "SI").group(1)
    connection = pin(target, "SI")
    body = target.group(1)[:connection.start(1)] + net + target.group(1)[connection.end(1):]
    text = text[:target.start(1)] + body + text[target.end(1):]

open(arguments.output, "w").write(text)
print(f"{arguments.fault} fault on {flops[arguments.chain, arguments.position]}, "
      f"chain {arguments.chain} position {arguments.position}: {arguments.output}")
