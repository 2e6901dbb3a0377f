#!/usr/bin/env python3
import argparse
import sys

parser = argparse.ArgumentParser(description="Copies a tile SPEF without the net on one of its ports.")
parser.add_argument("spef")
parser.add_argument("out")
parser.add_argument("--port", default="host_rdat_data[0]")
arguments = parser.parse_args()

with open(arguments.spef) as handle:
    lines = handle.readlines()

# NAME MAP
names = {}
in_map = False
for line in lines:
    tokens = line.split()
    if not tokens:
        continue
    if tokens[0] == "*NAME_MAP":
        in_map = True
    elif in_map and tokens[0].startswith("*") and tokens[0][1:].isdigit() and len(tokens) == 2:
        names[tokens[0]] = tokens[1]
    elif in_map:
        break

# NETS
kept = []
block = []
dropped = None
for line in lines:
    if line.startswith("*D_NET"):
        block = [line]
        continue
    if block:
        block.append(line)
        if line.startswith("*END"):
            ports = [entry.split()[1] for entry in block if entry.startswith("*P ")]
            if arguments.port in [names.get(port, port).replace("\\", "") for port in ports]:
                dropped = block[0].split()[1]
            else:
                kept += block
            block = []
        continue
    kept.append(line)

if dropped is None:
    sys.exit(f"drop_net: no net on port {arguments.port} in {arguments.spef}")
with open(arguments.out, "w") as handle:
    handle.writelines(kept)
print(f"dropped net {names.get(dropped, dropped)} on port {arguments.port}")
