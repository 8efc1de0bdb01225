#!/usr/bin/env python3
"""Power by unit and by kind"""

import argparse
import collections
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT", "B_DOUT"}
SCAN_PINS = {"SCD", "SCE"}
KINDS = ["clock network", "registers", "combinational", "macros", "leakage"]


# Name the unit of a hierarchical instance name
def unit_of(name):
    lane = re.match(r"gen_lane\[(\d)\]\.(.*)", name)
    if lane:
        index, rest = lane.groups()
        if rest.startswith("u_lane.u_row_tree.gen_free_group") or rest.startswith("u_lane.u_row_tree.free_q"):
            part = "free map"
        elif rest.startswith("u_lane.u_row_tree.u_stack") or ".u_macro" in rest:
            part = "SRAMs"
        elif rest.startswith("u_lane.u_row_tree"):
            part = "row tree"
        elif rest.startswith("u_lane.u_merge"):
            part = "merge engine"
        elif rest.startswith("u_lane.u_retire"):
            part = "retirement"
        elif rest.startswith("u_lane.u_stripe_buffer"):
            part = "stripe buffer"
        elif rest.startswith("u_lane."):
            part = "lane control and seam FIFOs"
        elif ".u_record_stage." in rest:
            part = "record chain"
        elif ".u_seam." in rest:
            part = "seams"
        else:
            part = "record chain"
        return f"lane {index} {part}"
    if name.startswith("u_distributor.") or name.startswith("bus_"):
        return "distributor and pixel bus"
    if name.startswith("u_formatter."):
        return "formatter"
    if name.startswith("u_ring.") or name.startswith("u_config_sync."):
        return "ring and register handshake"
    if name.startswith("u_reset_sync"):
        return "reset synchronizers"
    if name.startswith("scan_lockup"):
        return "scan lockup latches"
    return None


# Strip the bit index and the synthesis suffix from a register name
def bank_of(name):
    name = re.sub(r"\$.*$", "", name)
    name = re.sub(r"\[\d+\]$", "", name)
    name = re.sub(r"gen_lane\[\d\]", "gen_lane[*]", name)
    return name


# Read the instance table
def read_instances(path):
    instances = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"power_breakdown: unexpected header in {path}: {header}")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"power_breakdown: unparsed line in {path}: {line!r}")
            name, cell = fields[0], fields[1]
            internal, switching, leakage, total = (float(value) for value in fields[2:])
            instances[name] = (cell, internal, switching, leakage, total)
    if not instances:
        sys.exit(f"power_breakdown: no instances in {path}")
    print(f"power_breakdown: {len(instances)} instances from {path}", file=sys.stderr)
    return instances


# Read the cells of a layout, for a count without power
def read_components(path):
    instances = {}
    in_components = False
    with open(path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS "):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            found = re.match(r"\s*- (\S+) (\S+)", line)
            if in_components and found:
                instances[found.group(1).replace("\\", "")] = (found.group(2), 0.0, 0.0, 0.0, 0.0)
    if not instances:
        sys.exit(f"power_breakdown: no components in {path}")
    print(f"power_breakdown: {len(instances)} cells from {path}", file=sys.stderr)
    return instances


# Read the nets of the layout
def read_nets(path):
    nets = []
    clock_nets = set()
    in_nets = False
    current = None
    with open(path) as layout:
        for line in layout:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                current = {"pins": [], "clock": False}
                nets.append(current)
            if current is None:
                continue
            if "(" in stripped and not stripped.startswith("NEW") and "ROUTED" not in stripped:
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", stripped):
                    current["pins"].append((inst.replace("\\", ""), pin))
            if "USE CLOCK" in stripped:
                current["clock"] = True
    if not nets:
        sys.exit(f"power_breakdown: no nets in {path}")
    print(f"power_breakdown: {len(nets)} nets from {path}", file=sys.stderr)
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", help="power/instances.tsv; without it, only cells are counted by unit")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--banks", type=int, default=25)
    args = parser.parse_args()

    instances = read_instances(args.instances) if args.instances else read_components(args.layout)
    nets = read_nets(args.layout)

    # Find each instance's loads and the clock drivers
    loads = collections.defaultdict(list)
    clock_drivers = set()
    for net in nets:
        drivers = [inst for inst, pin in net["pins"] if pin in OUTPUT_PINS and inst in instances]
        sinks = [(inst, pin) for inst, pin in net["pins"] if pin not in OUTPUT_PINS and inst in instances]
        for driver in drivers:
            loads[driver].extend(sinks)
            if net["clock"]:
                clock_drivers.add(driver)

    # Give each named instance its unit
    unit = {}
    for name in instances:
        found = unit_of(name)
        if found:
            unit[name] = found

    # Give the rest the unit that most of their loads reach
    # A clock buffer counts the registers below it; a logic cell counts the named cells that it feeds,
    # scan inputs aside. Cells whose loads reach several units evenly keep the name "shared".
    memo = {}

    def reach(name, depth):
        if name in unit:
            return collections.Counter({unit[name]: 1})
        if name in memo:
            return memo[name]
        memo[name] = collections.Counter()
        if depth > 60:
            return memo[name]
        total = collections.Counter()
        for sink, pin in loads.get(name, []):
            if pin in SCAN_PINS:
                continue
            total.update(reach(sink, depth + 1))
        memo[name] = total
        return total

    sys.setrecursionlimit(100000)
    for name in instances:
        if name in unit:
            continue
        counts = reach(name, 0)
        if counts:
            best, hits = counts.most_common(1)[0]
            unit[name] = best if hits * 2 > sum(counts.values()) else "shared"
        else:
            cell = instances[name][0]
            scan_loads = any(pin in SCAN_PINS for _, pin in loads.get(name, []))
            if scan_loads:
                unit[name] = "scan enable and chains"
            elif re.match(r"sg13g2_(fill|decap|antenna|tie)", cell) or name.startswith(("TAP_", "FILLER", "ANTENNA", "PHY_")):
                unit[name] = "taps, fill and antenna cells"
            else:
                unit[name] = "ports and unloaded"

    # Sum power by unit and kind
    table = collections.defaultdict(lambda: collections.Counter())
    cells = collections.Counter()
    kinds = collections.Counter()
    banks = collections.defaultdict(lambda: [0, 0.0])
    levels = collections.defaultdict(lambda: [0, 0.0])
    for name, (cell, internal, switching, leakage, total) in instances.items():
        if cell.startswith("RM_"):
            kind = "macros"
        elif name in clock_drivers or cell.startswith("sg13g2_slgcp"):
            kind = "clock network"
            level = re.match(r"clkbuf_(\d+)_", name)
            if cell.startswith("sg13g2_slgcp"):
                level = "clock gates"
            elif name.startswith("clkbuf_leaf_"):
                level = "leaf buffers"
            elif level:
                level = f"level {int(level.group(1)):2d} buffers"
            else:
                level = "other clock cells (SRAM branches, port buffers)"
            levels[level][0] += 1
            levels[level][1] += (internal + switching) * 1e3
        elif re.match(r"sg13g2_(s?dfrbp|dll|dlh|dfrbpq)", cell):
            kind = "registers"
            bank = bank_of(name)
            banks[bank][0] += 1
            banks[bank][1] += internal + switching
        else:
            kind = "combinational"
        table[unit[name]][kind] += (internal + switching) * 1e3
        if not re.match(r"sg13g2_(fill|decap|antenna|tiehi|tielo)", cell):
            cells[re.sub(r"^lane \d ", "lanes: ", unit[name])] += 1
        table[unit[name]]["leakage"] += leakage * 1e3
        kinds[kind] += (internal + switching) * 1e3
        kinds["leakage"] += leakage * 1e3

    # Fold the five lanes into one row a unit, and keep the lane total
    folded = collections.defaultdict(lambda: collections.Counter())
    for name, row in table.items():
        key = re.sub(r"^lane \d ", "lanes: ", name)
        folded[key].update(row)
    lanes = collections.Counter()
    for name, row in table.items():
        if name.startswith("lane "):
            lanes[name.split()[1]] += sum(row.values())

    # Count cells and registers alone where no power was given
    if not args.instances:
        registers = collections.Counter()
        for name, (cell, *_) in instances.items():
            if re.match(r"sg13g2_(s?dfrbp|dll|dlh)", cell):
                registers[re.sub(r"^lane \d ", "lanes: ", unit[name])] += 1
        print("Cells by unit (five lanes summed), fill, decap, antenna and tie cells aside")
        print()
        print(f"   {'unit':<40} {'cells':>7} {'registers':>9}")
        for name, count in sorted(cells.items(), key=lambda item: -item[1]):
            if name != "taps, fill and antenna cells":
                print(f"   {name:<40} {count:7d} {registers[name]:9d}")
        print(f"   {'total':<40} {sum(cells.values()) - cells['taps, fill and antenna cells']:7d} {sum(registers.values()):9d}")
        return

    total = sum(kinds.values())
    print("Power by kind, mW")
    print()
    for kind in KINDS:
        print(f"   {kind:<16} {kinds[kind]:9.3f}  {100 * kinds[kind] / total:5.1f}%")
    print(f"   {'total':<16} {total:9.3f}")
    print()
    print("Power by unit and kind, mW (five lanes summed)")
    print()
    print(f"   {'unit':<40} " + " ".join(f"{kind[:10]:>10}" for kind in KINDS) + f" {'total':>9} {'share':>6} {'cells':>7}")
    for name, row in sorted(folded.items(), key=lambda item: -sum(item[1].values())):
        row_total = sum(row.values())
        print(f"   {name:<40} " + " ".join(f"{row[kind]:10.3f}" for kind in KINDS)
              + f" {row_total:9.3f} {100 * row_total / total:5.1f}% {cells[name]:7d}")
    print(f"   {'cells, fill, decap, antenna and tie cells aside':<40} {sum(cells.values()):7d}")
    print()
    print("Power of each lane, mW")
    print()
    for lane in sorted(lanes):
        print(f"   lane {lane} {lanes[lane]:9.3f}")
    print()
    print("Clock network by level, mW (internal power and the switching of the nets that each cell drives)")
    print()
    for level, (count, power) in sorted(levels.items()):
        print(f"   {level:<50} {count:6d} {power:9.3f}")
    print()
    print(f"Largest register banks, mW (register cells only, internal and switching)")
    print()
    for name, (count, power) in sorted(banks.items(), key=lambda item: -item[1][1])[:args.banks]:
        print(f"   {name:<70} {count:6d} {power * 1e3:9.3f} {power * 1e6 / count:7.2f} uW a flop")


if __name__ == "__main__":
    main()
