#!/usr/bin/env python3
"""Scan shift check: flushes a pattern through every chain of a netlist in Verilator.

usage: scan_shift.py --top sdm_tile --netlist TILE.v --out DIR
       scan_shift.py --top sdm_engine --netlist ENGINE.v --netlist TILE.v --out DIR
"""

import argparse
import os
import random
import re
import signal
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, HERE)
import scan_netlist  # noqa: E402

KIT_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
SRAM_MODELS = ["fakeram7_64x256.sv", "fakeram7_128x64.sv", "fakeram_256x128.sv"]
MASTER_LINE = re.compile(r"^(\s*[A-Za-z0-9]+)_ASAP7_75t_(?:L|SL)(\s)", re.M)

# Bits shifted beyond twice the longest chain, and the part of them that identifies a pattern.
SETTLE_BITS = 256
WINDOW_BITS = 64


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--cells", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                       "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=2, help="threads of the Verilator build")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for the build and for the run each")
    return parser.parse_args()


def structure(modules, top):
    """Chains of the top as the netlist wires them, and the faults found on the way."""
    tracer = scan_netlist.Tracer(modules)
    result = tracer.trace(top)
    faults = []
    for name, traced in tracer.traced.items():
        if traced["unchained"]:
            first = scan_netlist.clean(traced["unchained"][0])
            faults.append(f"{name}: {len(traced['unchained'])} of {traced['flops']} scan flops on no chain (first {first})")
        if traced["plain"]:
            faults.append(f"{name}: {len(traced['plain'])} registers without scan (first {scan_netlist.clean(traced['plain'][0])})")
        if name != top:
            for chain in traced["chains"].values():
                for error in chain.errors:
                    faults.append(f"{name} chain {chain.index}: {error}")
    return result, faults


def simulation_netlists(paths, out):
    # The kit's models exist for the R flavour only. L and SL cells behave the same, so the
    # copies under out/ name R masters.
    copies = []
    for index, path in enumerate(paths):
        with open(path) as handle:
            text = handle.read()
        copy = os.path.join(out, f"netlist_{index}.v")
        with open(copy, "w") as handle:
            handle.write(MASTER_LINE.sub(r"\1_ASAP7_75t_R\2", text))
        copies.append(copy)
    return copies


def dut_include(module, out):
    connections = []
    for port in module.ports:
        direction = module.directions.get(port)
        if port in ("clk", "rst_n", "scan_en", "scan_in", "scan_out"):
            connections.append(f"    .{port}({port})")
        elif direction == "input":
            connections.append(f"    .{port}('0)")
        else:
            connections.append(f"    .{port}()")
    with open(os.path.join(out, "scan_dut.vh"), "w") as handle:
        handle.write(f"  {module.name} dut (\n" + ",\n".join(connections) + "\n  );\n")


def patterns(chains, cycles, seed):
    sources = {}
    for chain in range(chains):
        generator = random.Random(f"scan-shift-{seed}-{chain}")
        sources[chain] = "".join(str(generator.getrandbits(1)) for _ in range(cycles))
    return sources


def run(command, log, timeout):
    """An empty string when the command succeeds, else what went wrong."""
    # The build runs make and the compiler below Verilator, so a time-out ends the whole group.
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return f"timed out after {timeout} s"
    return f"exit {status}" if status else ""


def judge(index, observed, sources, expected, share):
    """One line on what chain `index` delivered, and whether that is right."""
    cycles = len(observed)
    window = observed[cycles - WINDOW_BITS:]

    # Verilator has two states, so an open link shows as a constant rather than as X.
    if len(set(window)) == 1:
        return False, f"stuck at {window[0]} (a tied or open link)"

    flipped = window.translate(str.maketrans("01", "10"))
    matches = []
    for source, bits in sources.items():
        for inverted, wanted in ((False, window), (True, flipped)):
            position = bits.find(wanted)
            if position >= 0:
                matches.append((source, (cycles - WINDOW_BITS) - position, inverted))
    matches.sort(key=lambda match: match[0] != index)
    if not matches:
        return False, "delivers no pattern that went in (corrupted or bridged)"

    if expected is not None and (index, expected.length, expected.inverted) in matches:
        length, inverted = expected.length, expected.inverted
        bits = sources[index]
        for cycle in range(length, cycles):
            want = bits[cycle - length]
            if inverted:
                want = "1" if want == "0" else "0"
            if observed[cycle] != want:
                return False, f"cycle {cycle} delivered {observed[cycle]}, expected {want}"
        return True, f"{length} flops, {'inverting' if inverted else 'not inverting'}, {cycles - length} bits delivered"

    source, length, inverted = matches[0]
    polarity = "inverting" if inverted else "not inverting"
    parts = []
    if source != index:
        parts.append(f"delivers the pattern of scan_in[{source}] (shorted or crossed chains)")
    if expected is None:
        low, high = share or (0, cycles)
        if length < low or length > high:
            word = "short" if length < low else "long"
            parts.append(f"too {word}: {length} stages, {polarity}, against an even share of {low} to {high} flops")
        else:
            parts.append(f"{length} stages, {polarity}")
        parts.append("the netlist chain is broken")
    else:
        if length != expected.length:
            word = "long" if length > expected.length else "short"
            parts.append(f"too {word}: {length} stages, the netlist chain holds {expected.length} flops")
        if inverted != expected.inverted:
            parts.append(f"{polarity}, against the netlist's count of inversions")
    return False, "; ".join(parts)


def main():
    arguments = parse_arguments()
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)
    failures = []

    # NETLIST AND CHAINS
    for path in arguments.netlist:
        if not os.path.isfile(path):
            print(f"FAIL scan shift {arguments.top}: netlist {path} is missing")
            return 1
    try:
        modules = scan_netlist.read_netlists(arguments.netlist)
    except (scan_netlist.NetlistError, ValueError) as error:
        print(f"FAIL scan shift {arguments.top}: netlist not read: {error}")
        return 1
    if arguments.top not in modules:
        print(f"FAIL scan shift {arguments.top}: no module {arguments.top} in {', '.join(arguments.netlist)}")
        return 1
    top = modules[arguments.top]
    result, faults = structure(modules, arguments.top)
    traced = result["chains"]
    chains = len(top.bits("scan_in"))
    if chains < 1 or len(top.bits("scan_out")) != chains or not traced:
        print(f"FAIL scan shift {arguments.top}: scan_in and scan_out ports missing or of unequal width")
        return 1
    for fault in faults:
        failures.append(fault)
        print(f"FAIL {fault}")
    for index, chain in sorted(traced.items()):
        for error in chain.errors:
            failures.append(error)
            print(f"FAIL chain {index} in the netlist: {error}")

    # A broken trace gives no length, so the flush is then sized from the even share of all flops.
    total = result["total"]
    longest = max([chain.length for chain in traced.values() if not chain.errors] + [-(-total // chains)])
    cycles = 2 * longest + SETTLE_BITS
    print(f"scan shift {arguments.top}: {total} scan flops, {chains} chains, longest {longest} flops, "
          f"{cycles} cycles at 100 MHz")

    # SIMULATION
    sources = patterns(chains, cycles, arguments.seed)
    pattern_file = os.path.join(out, "pattern.mem")
    with open(pattern_file, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(sources[chain][cycle] for chain in reversed(range(chains))) + "\n")
    dut_include(top, out)
    netlists = simulation_netlists(arguments.netlist, out)
    models = ([os.path.join(HERE, "scan_shift_tb.sv"), os.path.join(HERE, "scan_cells.v")]
              + [os.path.join(arguments.cells, name) for name in KIT_MODELS]
              + [os.path.join(ROOT, "tb", "sram", name) for name in SRAM_MODELS])
    missing = [path for path in models if not os.path.isfile(path)]
    if missing:
        print(f"FAIL scan shift {arguments.top}: models missing: {', '.join(missing)}")
        return 1

    # Verilator drops the kit's specify blocks, which hold zero delays only.
    build = os.path.join(out, "verilated")
    binary = os.path.join(build, "scan_shift")
    trace_file = os.path.join(out, "trace.txt")
    for stale in (binary, trace_file):
        if os.path.exists(stale):
            os.remove(stale)
    build_log = os.path.join(out, "build.log")
    started = time.monotonic()
    status = run(["verilator", "--binary", "--timing", "-j", str(arguments.jobs), "--top-module", "scan_shift_tb",
                  "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", f"-I{out}",
                  f"-DSCAN_CHAINS={chains}", f"-DSCAN_CYCLES={cycles}", "--Mdir", build, "-o", "scan_shift"]
                 + models + netlists, build_log, arguments.timeout)
    built = time.monotonic()
    if status or not os.path.isfile(binary):
        print(f"FAIL scan shift {arguments.top}: Verilator build {status or 'gave no binary'}, see {build_log}")
        return 1
    run_log = os.path.join(out, "run.log")
    status = run([binary, f"+pattern={pattern_file}", f"+trace={trace_file}"], run_log, arguments.timeout)
    with open(run_log) as handle:
        finished = f"{cycles} cycles shifted" in handle.read()
    if status or not finished:
        print(f"FAIL scan shift {arguments.top}: simulation {status or 'ended'} before the last cycle, see {run_log}")
        return 1
    print(f"scan shift {arguments.top}: built in {built - started:.0f} s, shifted in {time.monotonic() - built:.1f} s")
    with open(trace_file) as handle:
        lines = handle.read().split()
    if len(lines) != cycles:
        print(f"FAIL scan shift {arguments.top}: trace has {len(lines)} lines, expected {cycles}")
        return 1
    shape = re.compile(f"[01]{{{chains}}}")
    for number, line in enumerate(lines, 1):
        if not shape.fullmatch(line):
            print(f"FAIL scan shift {arguments.top}: trace line {number} is not {chains} bits of 0 and 1")
            return 1

    # VERDICT BY CHAIN
    # Chains of one level are balanced, so the even share stands in for the length of a chain whose
    # trace broke. A top with blocks has chains of two lengths, and gets no share.
    blocks = any(master in modules for master, _, _ in top.instances)
    share = None if blocks else (total // chains, -(-total // chains))
    bad = 0
    for index in range(chains):
        observed = "".join(line[chains - 1 - index] for line in lines)
        chain = traced.get(index)
        expected = chain if chain is not None and not chain.errors else None
        good, text = judge(index, observed, sources, expected, share)
        if good and expected is not None:
            print(f"  chain {index}: {text}")
        else:
            bad += 1
            print(f"FAIL chain {index} (scan_in[{index}] to scan_out[{index}]): {text}")

    if bad or failures:
        print(f"FAIL scan shift {arguments.top}: {bad} of {chains} chains fail, {len(failures)} faults in the netlist")
        return 1
    print(f"PASS scan shift {arguments.top}: {chains} chains deliver the pattern")
    return 0


if __name__ == "__main__":
    sys.exit(main())
