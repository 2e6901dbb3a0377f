#!/usr/bin/env python3
"""Four-state reset check: every control output of the RTL is 0 or 1 after the shortest reset.

usage: four_state.py --design designs/sdm_tile.json --reset-cycles 2 --out DIR [--patch FILE]
"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
SRAM_MODELS = ["fakeram7_64x256.sv", "fakeram7_128x64.sv", "fakeram_256x128.sv"]

# Icarus 13 rejects two constructs of the RTL. Each is rewritten in the copy to a form of the
# same value and width, and must be found exactly once, so that a change in the RTL stops the run
# instead of passing unpatched.
REWRITES = [
    # an expression on an input port with the genvar makes every later output select with the
    # genvar "not constant"
    ("rtl/sdm_tile.sv",
     ".start_token          (walker == 0),",
     ".start_token          (1'(walker == 0)),"),
    # a conditional of two enum constants needs a cast to the enum type
    ("rtl/sdm_desc_buf.sv",
     "fetch_mode[generation] <= response_link_valid ? FETCH_REQUEST : FETCH_DONE;",
     "fetch_mode[generation] <= fetch_mode_t'(response_link_valid ? FETCH_REQUEST : FETCH_DONE);"),
    ("rtl/sdm_desc_buf.sv",
     "fetch_mode[generation] <= fetch_last_segment[generation] ? FETCH_DONE : FETCH_WAIT_LINK;",
     "fetch_mode[generation] <= fetch_mode_t'(fetch_last_segment[generation] ? FETCH_DONE : FETCH_WAIT_LINK);"),
]

# PORT CLASSES
# Control outputs are checked in every cycle. Payload outputs are only defined while their
# port's valid is high, so they are listed but not checked.
CONTROL_OUTPUT = re.compile(r"_(valid|ready|credit)$")
PAYLOAD_OUTPUT = re.compile(r"_(data|addr|len|tag|key|keyed|count|slot|strb|last|rd|ctx)$")
TEST_OUTPUT = re.compile(r"^scan_out$")
IDLE_INPUTS = [
    (re.compile(r"^(clk|rst_n)$"), None),
    (re.compile(r"_valid$"), "1'b0"),
    (re.compile(r"_credit$"), "1'b0"),
    (re.compile(r"_ready$"), "idle_ready"),
    (re.compile(r"^scan_en$"), "1'b0"),
    (re.compile(r"(_(data|tag|last|slot)|^scan_in)$"), "'x"),
]
PORT = re.compile(r"^\s*(input|output)\s+logic\s*(\[[^\]]+\])?\s*(\w+)\s*,?\s*(//.*)?$")


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--design", required=True)
    parser.add_argument("--reset-cycles", type=int, required=True)
    parser.add_argument("--check-cycles", type=int, default=64)
    parser.add_argument("--out", required=True)
    parser.add_argument("--patch", help="a patch applied to the copied RTL, for the bad input")
    parser.add_argument("--timeout", type=int, default=900)
    return parser.parse_args()


def copy_rtl(files, out, patch):
    copies = []
    texts = {}
    for name in files:
        with open(os.path.join(ROOT, name)) as handle:
            texts[name] = handle.read()
    for name, old, new in REWRITES:
        if name not in texts:
            continue
        count = texts[name].count(old)
        if count != 1:
            raise RuntimeError(f"{name}: Icarus rewrite found {count} times, expected once: {old}")
        texts[name] = texts[name].replace(old, new)
    for name, text in texts.items():
        path = os.path.join(out, name)
        os.makedirs(os.path.dirname(path), exist_ok=True)
        with open(path, "w") as handle:
            handle.write(text)
        copies.append(path)
    if patch:
        result = subprocess.run(["patch", "-p1", "--batch", "-d", out, "-i", os.path.abspath(patch)],
                                capture_output=True, text=True)
        if result.returncode != 0:
            reason = (result.stdout + result.stderr).strip().splitlines()
            raise RuntimeError(f"patch {patch} does not apply: {reason[0] if reason else 'exit ' + str(result.returncode)}")
        print(f"four-state: {os.path.basename(patch)} applied to the copy in {out}")
    return copies


def top_ports(path, top):
    with open(path) as handle:
        lines = handle.read().splitlines()
    start = next((index for index, line in enumerate(lines) if re.match(rf"\s*module\s+{top}\b", line)), None)
    if start is None:
        raise RuntimeError(f"module {top} not found in {path}")
    ports = []
    for line in lines[start + 1:]:
        if re.match(r"\s*\);", line):
            return ports
        match = PORT.match(line)
        if match:
            ports.append((match.group(1), match.group(2) or "", match.group(3)))
        elif re.search(r"\b(input|output|inout)\b", line):
            raise RuntimeError(f"{path}: port line not understood: {line.strip()}")
    raise RuntimeError(f"{path}: end of the port list of {top} not found")


def block_controls(design, copies, top_file):
    """Control outputs of the hardened blocks that the top instantiates, by hierarchical name."""
    with open(top_file) as handle:
        text = handle.read()
    found = []
    for block in design.get("macros", []):
        block_file = next((path for path in copies if os.path.basename(path) == f"{block}.sv"), None)
        if block_file is None or block_file == top_file:
            continue
        outputs = [name for direction, _, name in top_ports(block_file, block)
                   if direction == "output" and CONTROL_OUTPUT.search(name)]
        for instance in re.findall(rf"^\s*{block}\s+(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*\(", text, re.M):
            found.extend(f"{instance}.{name}" for name in outputs)
    return found


def bench_include(top, ports, blocks, out):
    controls, payload, faults = [], [], []
    declarations, drives, connections = [], [], []
    for direction, width, name in ports:
        declarations.append(f"  logic {width + ' ' if width else ''}{name};")
        connections.append(f"    .{name}({name})")
        if direction == "output":
            if CONTROL_OUTPUT.search(name):
                controls.append(name)
            elif PAYLOAD_OUTPUT.search(name) or TEST_OUTPUT.search(name):
                payload.append(name)
            else:
                faults.append(f"output {name} is in no port class")
            continue
        for pattern, value in IDLE_INPUTS:
            if pattern.search(name):
                if value is not None:
                    drives.append(f"  assign {name} = {value};")
                break
        else:
            faults.append(f"input {name} has no idle value")

    # The pins of the hardened blocks are checked as well, because the shared logic can hide an X
    # from a block: an if on an unknown condition takes its else branch in simulation.
    checks = [f"    if ({signal} !== 1'b0 && {signal} !== 1'b1) "
              f"$display(\"UNKNOWN %0d {name} %b\", cycle, {signal});"
              for name, signal in [(name, name) for name in controls] + [(name, f"dut.{name}") for name in blocks]]
    payloads = [f"    if ($isunknown({name})) $display(\"PAYLOAD %0d {name}\", cycle);" for name in payload]
    text = "\n".join(
        ["  // PORTS"] + declarations + ["", "  // IDLE NEIGHBOURS"] + drives
        + ["", f"  {top} dut (", ",\n".join(connections), "  );", "",
           "  task automatic check_outputs(input int cycle);"] + checks + payloads + ["  endtask", ""])
    with open(os.path.join(out, "four_state_ports.vh"), "w") as handle:
        handle.write(text)
    return controls + blocks, payload, faults


def main():
    arguments = parse_arguments()
    out = os.path.abspath(arguments.out)
    if os.path.isdir(os.path.join(out, "rtl")):
        shutil.rmtree(os.path.join(out, "rtl"))
    os.makedirs(out, exist_ok=True)

    # RTL COPY
    try:
        with open(os.path.join(ROOT, arguments.design)) as handle:
            design = json.load(handle)
        top = design["top"]
        copies = copy_rtl(design["files"], out, arguments.patch)
        top_file = next(path for path in copies if os.path.basename(path) == f"{top}.sv")
        ports = top_ports(top_file, top)
        blocks = block_controls(design, copies, top_file)
    except (OSError, KeyError, StopIteration, RuntimeError, ValueError) as error:
        print(f"FAIL four-state {arguments.design}: {error}")
        return 1

    # BENCH
    controls, payload, faults = bench_include(top, ports, blocks, out)
    for fault in faults:
        print(f"FAIL four-state {top}: {fault}")
    if faults:
        print(f"FAIL four-state {top}: ports not classified")
        return 1
    print(f"four-state {top}: {len(controls) - len(blocks)} control outputs and {len(blocks)} control pins of "
          f"hardened blocks checked, {len(payload)} payload outputs listed, "
          f"rst_n low for {arguments.reset_cycles} cycles, then {arguments.check_cycles} cycles checked")

    # SIMULATION
    srams = [os.path.join(ROOT, "tb", "sram", name) for name in SRAM_MODELS]
    binary = os.path.join(out, "four_state.vvp")
    command = ["iverilog", "-g2012", "-o", binary, "-s", "four_state_tb", "-I", out,
               f"-DRESET_CYCLES={arguments.reset_cycles}", f"-DCHECK_CYCLES={arguments.check_cycles}",
               os.path.join(HERE, "four_state_tb.sv")] + copies + srams
    log = os.path.join(out, "compile.log")
    status = run(command, log, arguments.timeout)
    if status:
        print(f"FAIL four-state {top}: iverilog {status}, see {log}")
        return 1

    # Neighbours that can take a transfer and neighbours that cannot are both idle.
    failed = 0
    for ready in (1, 0):
        log = os.path.join(out, f"run_ready_{ready}.log")
        status = run(["vvp", "-n", binary, f"+ready={ready}"], log, arguments.timeout)
        with open(log) as handle:
            text = handle.read()
        if status or f"checked {arguments.check_cycles} cycles" not in text:
            print(f"FAIL four-state {top}: vvp {status or 'ended'} before the last cycle, see {log}")
            return 1
        failed += verdict(text, top, ready, controls, arguments.check_cycles)

    if failed:
        print(f"FAIL four-state {top}: control outputs unknown after reset")
        return 1
    print(f"PASS four-state {top}: {len(controls)} control outputs known in all {arguments.check_cycles} cycles "
          "after reset, input readies high and low")
    return 0


def run(argv, log, timeout):
    """An empty string when the command succeeds, else what went wrong."""
    with open(log, "w") as handle:
        try:
            status = subprocess.run(argv, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return f"timed out after {timeout} s"
    return f"exit {status}" if status else ""


def verdict(text, top, ready, controls, check_cycles):
    unknown = {}
    unread = []
    still_x = set()
    for line in text.splitlines():
        fields = line.split()
        if fields and fields[0] == "UNKNOWN" and len(fields) == 4:
            unknown.setdefault(fields[2], []).append((int(fields[1]), fields[3]))
        elif fields and fields[0] == "PAYLOAD" and len(fields) == 3:
            still_x.add(re.sub(r"^(host|noc)\d_", r"\1N_", fields[2]))
        elif fields and fields[0] in ("UNKNOWN", "PAYLOAD"):
            unread.append(line)
    for line in unread:
        print(f"FAIL four-state {top}: bench line not understood: {line}")
    for name, cycles in unknown.items():
        first, value = cycles[0]
        print(f"FAIL {name} is {value} in {len(cycles)} of {check_cycles} cycles after reset, first in cycle {first}, "
              f"input readies {'high' if ready else 'low'}")
    print(f"  input readies {'high' if ready else 'low'}: {len(controls) - len(unknown)} of {len(controls)} control "
          f"outputs known, payload with X (not checked): {', '.join(sorted(still_x)) or 'none'}")
    return len(unknown) + len(unread)


if __name__ == "__main__":
    sys.exit(main())
