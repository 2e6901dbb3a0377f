#!/usr/bin/env python3
"""Writes a copy of a netlist with broken scan links.

usage: break_chains.py GOOD.v BROKEN.v --module sdm_tile [--open 0] [--cross 1:2] [--tie 2:1] [--skip 3]

--open C     the middle flop of chain C takes SI from an undriven net
--cross C:D  the middle flop of chain C takes SI from the middle flop of chain D
--tie C:V    the flop three quarters along chain C takes SI from the constant V
--skip C     two flops in the middle of chain C are bypassed
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "tb", "scan"))
import scan_netlist  # noqa: E402


def rewire(text, flop, net):
    start = re.search(r"(?<=\s)" + re.escape(flop) + r"\s*\(", text)
    if start is None:
        raise SystemExit(f"break_chains: instance {flop} not found")
    end = text.index(";", start.end())
    body = text[start.end():end]
    pin = re.search(r"\.SI\(\s*(\\\S+\s|[^()\s]+)\s*\)", body)
    if pin is None:
        raise SystemExit(f"break_chains: {flop} has no SI connection")
    body = body[:pin.start()] + f".SI({net} )" + body[pin.end():]
    print(f"break_chains: {flop.lstrip(chr(92))} SI now from {net.lstrip(chr(92))}")
    return text[:start.end()] + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("good")
    parser.add_argument("broken")
    parser.add_argument("--module", required=True)
    parser.add_argument("--open", type=int, action="append", default=[])
    parser.add_argument("--tie", action="append", default=[])
    parser.add_argument("--cross", action="append", default=[])
    parser.add_argument("--skip", type=int, action="append", default=[])
    arguments = parser.parse_args()

    with open(arguments.good) as handle:
        text = handle.read()
    modules = scan_netlist.read_netlists([arguments.good])
    chains = scan_netlist.Tracer(modules).trace(arguments.module)["chains"]
    outputs = {name: pins.get("QN") for _, name, pins in modules[arguments.module].instances}

    for chain in arguments.open:
        flops = chains[chain].own
        text = rewire(text, flops[len(flops) // 2], "scan_open_link")
    for pair in arguments.tie:
        chain, value = (int(field) for field in pair.split(":"))
        flops = chains[chain].own
        text = rewire(text, flops[3 * len(flops) // 4], f"1'b{value}")
    for pair in arguments.cross:
        chain, other = (int(value) for value in pair.split(":"))
        flops = chains[chain].own
        text = rewire(text, flops[len(flops) // 2], outputs[chains[other].own[len(chains[other].own) // 2]])
    for chain in arguments.skip:
        flops = chains[chain].own
        middle = len(flops) // 2
        text = rewire(text, flops[middle + 2], outputs[flops[middle - 1]])

    with open(arguments.broken, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
