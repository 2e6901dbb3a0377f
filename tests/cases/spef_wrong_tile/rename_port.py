#!/usr/bin/env python3
import argparse
import sys

parser = argparse.ArgumentParser(description="Copies a tile SPEF with one port renamed, as if from another revision of the tile.")
parser.add_argument("spef")
parser.add_argument("out")
parser.add_argument("--port", default="host_rdat_data[0]")
parser.add_argument("--name", default="host_rdat_byte[0]")
arguments = parser.parse_args()

renamed = 0
with open(arguments.spef) as handle, open(arguments.out, "w") as out:
    for line in handle:
        tokens = line.split()
        plain = [token.replace("\\", "") for token in tokens]
        if arguments.port in plain:
            tokens = [arguments.name if name == arguments.port else token for token, name in zip(tokens, plain)]
            line = " ".join(tokens) + "\n"
            renamed += 1
        out.write(line)

if not renamed:
    sys.exit(f"rename_port: no port {arguments.port} in {arguments.spef}")
print(f"renamed {arguments.port} to {arguments.name} on {renamed} lines")
