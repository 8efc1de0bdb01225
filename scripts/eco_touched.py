#!/usr/bin/env python3
# ECO touched instances

import argparse
import fnmatch
import sys

PLACEMENTS = ("PLACED", "FIXED", "COVER")
ATTRIBUTES = ("SOURCE", "WEIGHT", "REGION", "HALO", "ROUTEHALO", "EEQMASTER", "GENERATE", "PROPERTY", "MASKSHIFT")
KINDS = ("added", "removed", "resized", "moved")

# Exit codes
FAILED = 1
CANNOT_RUN = 2


def cannot_run(message):
    print(f"eco-touched: FAIL, {message}")
    sys.exit(CANNOT_RUN)


# Read one component statement: name, master and place
def parse_component(statement):
    words = statement.replace("(", " ( ").replace(")", " ) ").split()
    if len(words) < 3 or words[0] != "-" or words[-1] != ";":
        return None
    name, master = words[1], words[2]
    place = None
    status = None
    index = 3
    while index < len(words) - 1:
        if words[index] != "+" or index + 1 >= len(words) - 1:
            return None
        key = words[index + 1]
        if key in PLACEMENTS:
            if index + 6 >= len(words) - 1 or words[index + 2] != "(" or words[index + 5] != ")":
                return None
            status = key
            place = (words[index + 3], words[index + 4], words[index + 6])
            index += 7
        elif key == "UNPLACED":
            status = key
            index += 2
        elif key in ATTRIBUTES:
            index += 2
            while index < len(words) - 1 and words[index] != "+":
                index += 1
        else:
            return None
    if status is None:
        return None
    return name, master, status, place


# Read the instances of a DEF's COMPONENTS section
def read_components(path):
    print(f"eco-touched: reading {path}", flush=True)
    components = {}
    declared = None
    inside = False
    statement = ""
    first = 0
    with open(path) as layout:
        for number, line in enumerate(layout, 1):
            if not inside:
                if line.startswith("COMPONENTS"):
                    declared = int(line.split()[1])
                    inside = True
                continue
            if not statement and line.startswith("END COMPONENTS"):
                break
            if not statement:
                first = number
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            parsed = parse_component(statement)
            if parsed is None:
                cannot_run(f"line {first} of {path} holds no component statement that can be read: {statement.strip()}")
            name, master, status, place = parsed
            components[name] = (master, status, place)
            statement = ""
        else:
            cannot_run(f"{path} has no complete COMPONENTS section")
    if declared != len(components):
        cannot_run(f"{path} declares {declared} components and lists {len(components)}")
    return components


def matches(master, patterns):
    return any(fnmatch.fnmatchcase(master, pattern) for pattern in patterns)


def main():
    parser = argparse.ArgumentParser(description="Count the instances that an ECO added, removed, resized or moved.")
    parser.add_argument("--base", required=True, help="DEF of the base layout")
    parser.add_argument("--eco", required=True, help="DEF of the ECO layout")
    parser.add_argument("--limit", type=float, required=True, help="largest share of the base's instances, in percent")
    parser.add_argument("--fill", action="append", default=[], help="master pattern of fill cells, left out of the count")
    parser.add_argument("--frozen", action="append", default=[], help="master pattern of cells that must not change")
    parser.add_argument("--report", help="file for the list of touched instances")
    arguments = parser.parse_args()

    base = read_components(arguments.base)
    eco = read_components(arguments.eco)

    # Leave the fill out on both sides
    # Fill is removed and laid again around every change, so its instances carry no information.
    base_cells = {name: value for name, value in base.items() if not matches(value[0], arguments.fill)}
    eco_cells = {name: value for name, value in eco.items() if not matches(value[0], arguments.fill)}
    if not base_cells:
        cannot_run("the base has no instances besides fill")

    # Sort each touched instance by kind
    touched = {kind: [] for kind in KINDS}
    resized_and_moved = 0
    for name, (master, status, place) in base_cells.items():
        if name not in eco_cells:
            touched["removed"].append((name, master, ""))
            continue
        eco_master, eco_status, eco_place = eco_cells[name]
        if eco_master != master:
            touched["resized"].append((name, master, eco_master))
            if eco_place != place:
                resized_and_moved += 1
        elif eco_place != place:
            touched["moved"].append((name, master, "%s to %s" % (" ".join(place or ("unplaced",)), " ".join(eco_place or ("unplaced",)))))
    for name, (master, status, place) in eco_cells.items():
        if name not in base_cells:
            touched["added"].append((name, master, ""))

    # Report the count by kind and the share
    total = sum(len(entries) for entries in touched.values())
    share = 100.0 * total / len(base_cells)
    print(f"eco-touched: base {len(base_cells)} instances, ECO {len(eco_cells)}, fill left out "
          f"({len(base) - len(base_cells)} and {len(eco) - len(eco_cells)})")
    for kind in KINDS:
        print(f"eco-touched: {kind:8s} {len(touched[kind]):7d}")
    print(f"eco-touched: {resized_and_moved} of the resized instances moved too, and count once")
    print(f"eco-touched: touched  {total:7d}, {share:.2f}% of the base's instances, limit {arguments.limit:.2f}%")
    if arguments.report:
        with open(arguments.report, "w") as report:
            for kind in KINDS:
                for name, master, detail in sorted(touched[kind]):
                    report.write(f"{kind}\t{name}\t{master}\t{detail}\n")
        print(f"eco-touched: list in {arguments.report}")

    # Fail on a frozen cell or on a share over the limit
    frozen = [(kind, name) for kind in KINDS for name, master, detail in touched[kind]
              if matches(master, arguments.frozen) or matches(detail, arguments.frozen)]
    for kind, name in frozen[:20]:
        print(f"eco-touched: frozen cell {name} {kind}")
    if frozen:
        print(f"eco-touched: FAIL, {len(frozen)} frozen cells touched")
        return FAILED
    if share > arguments.limit:
        print(f"eco-touched: FAIL, {share:.2f}% touched is over the limit of {arguments.limit:.2f}%")
        return FAILED
    print("eco-touched: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
