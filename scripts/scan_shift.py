#!/usr/bin/env python3
# Scan shift check

import argparse
import os
import re
import sys

# Exit codes
FAILED = 1
CANNOT_RUN = 2

# Pattern margin beyond three chain lengths
MARGIN_CYCLES = 64

# Fewest bits that a measured length must hold for
MEASURE_MINIMUM = 64

CHAIN_LINE = re.compile(r"chain (\d+): (\d+) flops, from (\S+) to (\S+)$")
TRACE_LINE = re.compile(r"(\d+) ([01xzXZ]+) ([01xzXZ]+)$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", re.MULTILINE)

# Cells that pass the scan data through unchanged
PASS_CELLS = re.compile(r"sg13g2_(buf|dlygate\w*)_\d+$")
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")
LOCKUP_LATCH = "sg13g2_dllrq_1"


class CannotRun(Exception):
    pass


def plain(name):
    """Return a name without Verilog escapes or report backslashes."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\[", "[").replace("\\]", "]")


def read_chains(path, count):
    """Return the expected length and end flops of every chain in the chain report."""
    if not os.path.isfile(path):
        raise CannotRun(f"no chain report at {path}")
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line:
                continue
            match = CHAIN_LINE.match(line)
            if not match:
                raise CannotRun(f"{path}:{number}: unparsable line: {line}")
            chain = int(match.group(1))
            if chain in chains:
                raise CannotRun(f"{path}:{number}: chain {chain} is listed twice")
            length = int(match.group(2))
            if length < 1:
                raise CannotRun(f"{path}:{number}: chain {chain} has no flop")
            chains[chain] = {"length": length, "first": plain(match.group(3)), "last": plain(match.group(4))}
    missing = [chain for chain in range(count) if chain not in chains]
    if missing:
        raise CannotRun(f"{path}: no line for chain {', '.join(map(str, missing))}")
    extra = [chain for chain in chains if chain >= count]
    if extra:
        raise CannotRun(f"{path}: chain {', '.join(map(str, extra))} beyond the {count} scan ports")
    return chains


def shift_cycles(chains):
    """Return the cycles that bring back more than twice the longest chain's length."""
    longest = max(chain["length"] for chain in chains.values())
    return 3 * longest + MARGIN_CYCLES


def read_trace(path, count, cycles):
    """Return the input and output bits of every cycle, one string a chain."""
    if not os.path.isfile(path):
        raise CannotRun(f"no trace at {path}")
    with open(path) as handle:
        lines = [line.strip() for line in handle]
    header = f"chains {count} cycles {cycles} "
    if not lines or not lines[0].startswith(header):
        raise CannotRun(f"{path}: the trace is not of {count} chains and {cycles} cycles")
    if lines[-1] != "end":
        raise CannotRun(f"{path}: the trace stops before its end")
    body = lines[1:-1]
    if len(body) != cycles:
        raise CannotRun(f"{path}: {len(body)} cycles traced, {cycles} expected")
    inputs = [[] for _ in range(count)]
    outputs = [[] for _ in range(count)]
    for cycle, line in enumerate(body):
        match = TRACE_LINE.match(line)
        if not match or int(match.group(1)) != cycle or len(match.group(2)) != count or len(match.group(3)) != count:
            raise CannotRun(f"{path}: unparsable trace line {cycle + 2}: {line}")
        for chain in range(count):
            # Verilog prints the highest chain first
            inputs[chain].append(match.group(2)[count - 1 - chain].lower())
            outputs[chain].append(match.group(3)[count - 1 - chain].lower())
    return ["".join(bits) for bits in inputs], ["".join(bits) for bits in outputs]


def measure(bits_in, bits_out):
    """Return the one delay at which the output repeats the input exactly, or None."""
    cycles = len(bits_in)
    found = None
    for delay in range(1, cycles - MEASURE_MINIMUM + 1):
        if bits_out[delay:] == bits_in[: cycles - delay]:
            if found is not None:
                return None
            found = delay
    return found


def compare(bits_in, bits_out, length):
    """Return the bits compared, the mismatches and the unknown bits at the expected delay."""
    compared = 0
    mismatches = 0
    unknown = 0
    for cycle in range(length, len(bits_in)):
        compared += 1
        if bits_out[cycle] not in "01":
            unknown += 1
        elif bits_out[cycle] != bits_in[cycle - length]:
            mismatches += 1
    return compared, mismatches, unknown


def check(arguments):
    chains = read_chains(arguments.report, arguments.chains)
    if arguments.expect_fail is not None and arguments.expect_fail not in chains:
        raise CannotRun(f"no chain {arguments.expect_fail} to expect a failure of")
    cycles = shift_cycles(chains)
    print(f"scan-shift: {len(chains)} chains in {arguments.report}, {cycles} cycles traced")
    inputs, outputs = read_trace(arguments.trace, arguments.chains, cycles)

    # Judge each chain
    rows = []
    for chain in range(arguments.chains):
        expected = chains[chain]["length"]
        measured = measure(inputs[chain], outputs[chain])
        compared, mismatches, unknown = compare(inputs[chain], outputs[chain], expected)
        passed = measured == expected and mismatches == 0 and unknown == 0 and compared > 2 * expected
        rows.append((chain, expected, measured, compared, mismatches, unknown, passed))
        shown = "none" if measured is None else measured
        print(f"scan-shift: chain {chain}: expected {expected}, measured {shown}, {compared} bits compared, "
              f"{mismatches} mismatches, {unknown} unknown, {'pass' if passed else 'FAIL'}")

    # Write the report
    passed_count = sum(1 for row in rows if row[6])
    failed_count = len(rows) - passed_count
    header = ("Chain", "Expected", "Measured", "Compared", "Mismatches", "Unknown", "Result")
    table = [header] + [
        (str(chain), str(expected), "none" if measured is None else str(measured), str(compared),
         str(mismatches), str(unknown), "pass" if passed else "FAIL")
        for chain, expected, measured, compared, mismatches, unknown, passed in rows
    ]
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    with open(arguments.out, "w") as handle:
        handle.write(f"Scan shift of {arguments.netlist}\n")
        handle.write(f"Chains from {arguments.report}, {cycles} cycles, pattern seed {arguments.seed}\n\n")
        for row in table:
            handle.write("  ".join(cell.rjust(width) for cell, width in zip(row, widths)).rstrip() + "\n")
        handle.write(f"\n{passed_count} passed, {failed_count} failed\n")
    print(f"scan-shift: report in {arguments.out}")

    # Expect one failing chain on a cut netlist
    if arguments.expect_fail is not None:
        cut = arguments.expect_fail
        others = [row[0] for row in rows if not row[6] and row[0] != cut]
        if rows[cut][6]:
            print(f"scan-shift: chain {cut} was cut but passed")
            return FAILED
        if others:
            print(f"scan-shift: chain {', '.join(map(str, others))} failed, though only chain {cut} was cut")
            return FAILED
        print(f"scan-shift: chain {cut} failed as expected, the other {len(rows) - 1} passed")
        return 0
    print(f"scan-shift: {passed_count} passed, {failed_count} failed")
    return 0 if failed_count == 0 else FAILED


def plan(arguments):
    chains = read_chains(arguments.report, arguments.chains)
    print(shift_cycles(chains))
    return 0


def read_netlist(text):
    """Return every cell instance with its pins, and the driver of every net."""
    instances = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        master, name = match.group(1), plain(match.group(2))
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for found in PIN.finditer(match.group(3)):
            offset = match.start(3)
            pins[found.group(1)] = (plain(found.group(2)), offset + found.start(2), offset + found.end(2))
        instances[name] = (master, pins)
        for output in ("Q", "X"):
            if output in pins:
                drivers[pins[output][0]] = name
    for match in ASSIGN.finditer(text):
        drivers[plain(match.group(1))] = ("assign", plain(match.group(2)))
    return instances, drivers


def upstream(instances, drivers, net):
    """Return the flop or latch that drives a net through buffers, delay cells and assigns."""
    for _ in range(64):
        driver = drivers.get(net)
        if driver is None:
            return None
        if isinstance(driver, tuple):
            net = driver[1]
            continue
        master, pins = instances[driver]
        if SCAN_FLOP.match(master) or master == LOCKUP_LATCH:
            return driver
        if not PASS_CELLS.match(master):
            return None
        net = pins["A"][0]
    return None


def cut(arguments):
    chains = read_chains(arguments.report, arguments.chains)
    if arguments.chain not in chains:
        raise CannotRun(f"no chain {arguments.chain} to cut")
    if not os.path.isfile(arguments.netlist):
        raise CannotRun(f"no netlist at {arguments.netlist}")
    print(f"scan-cut: reading {arguments.netlist}")
    with open(arguments.netlist) as handle:
        text = handle.read()
    instances, drivers = read_netlist(text)
    print(f"scan-cut: {len(instances)} instances")

    # Find the chain's last flop and the flop ahead of it
    last = chains[arguments.chain]["last"]
    if last not in instances or "SCD" not in instances[last][1]:
        raise CannotRun(f"the netlist has no scan flop {last}")
    previous = upstream(instances, drivers, instances[last][1]["SCD"][0])
    while previous is not None and instances[previous][0] == LOCKUP_LATCH:
        previous = upstream(instances, drivers, instances[previous][1]["D"][0])
    if previous is None:
        raise CannotRun(f"no scan flop drives the scan data of {last}")

    # Skip the flop ahead of the last
    # The last flop then takes the scan data of the flop it skips, which shortens the chain by one.
    start, end = instances[last][1]["SCD"][1:]
    source_start, source_end = instances[previous][1]["SCD"][1:]
    source = text[source_start:source_end].strip()
    text = text[:start] + source + (" " if source.startswith("\\") else "") + text[end:]
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(f"scan-cut: chain {arguments.chain} skips {previous}: {last} takes {plain(source)}")
    print(f"scan-cut: wrote {arguments.out}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Shift patterns through the scan chains and compare them.")
    commands = parser.add_subparsers(dest="command", required=True)

    # Shared options
    def common(command):
        command.add_argument("--report", required=True, help="chain report of the stitched design")
        command.add_argument("--chains", type=int, required=True, help="number of scan ports")

    planner = commands.add_parser("plan", help="print the cycles that the simulation must shift")
    common(planner)

    checker = commands.add_parser("check", help="compare a simulation trace with the chain report")
    common(checker)
    checker.add_argument("--trace", required=True, help="trace written by the testbench")
    checker.add_argument("--netlist", required=True, help="netlist that was simulated, for the report")
    checker.add_argument("--seed", type=int, default=1, help="pattern seed, for the report")
    checker.add_argument("--out", required=True, help="report to write")
    checker.add_argument("--expect-fail", type=int, help="chain that was cut and must fail")

    cutter = commands.add_parser("cut", help="write a netlist in which one chain skips a flop")
    common(cutter)
    cutter.add_argument("--netlist", required=True, help="netlist to copy")
    cutter.add_argument("--chain", type=int, required=True, help="chain to cut")
    cutter.add_argument("--out", required=True, help="netlist to write")

    arguments = parser.parse_args()
    try:
        return {"plan": plan, "check": check, "cut": cut}[arguments.command](arguments)
    except CannotRun as error:
        print(f"scan-shift: cannot run: {error}", file=sys.stderr)
        return CANNOT_RUN


if __name__ == "__main__":
    sys.exit(main())
