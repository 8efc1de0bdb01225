# Lane workload figures

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
import mtb_model

RULE_SETS = {"proposed": mtb_model.PROPOSED, "written": mtb_model.WRITTEN}


def lane_counters(frames, config, rules):
    counters = [mtb_model.Counters() for _ in range(config.num_lanes)]
    mtb_model.run_frames(frames, config, counters, rules)
    return counters


def workload_table(rules, noise=2):
    frames = gen_cases.workload_frames(noise=noise)
    config = mtb_model.Config(0, 0, 1280, 64)
    counters = lane_counters(frames, config, rules)
    rows = []
    for lane, count in enumerate(counters):
        pixels = count.pixels
        walk = count.walk_steps / pixels
        other = (count.node_table_accesses() - count.walk_steps) / pixels
        rows.append((
            lane,
            f"{walk:.3f}",
            f"{count.retired_nodes / pixels:.3f}",
            f"{count.retired_aliases / pixels:.3f}",
            f"{count.listed_accesses() / pixels:.2f}",
            f"{count.node_table_accesses() / pixels:.2f}",
            f"{1 + 3 * walk:.2f}",
            f"{1 + 3 * walk + other:.2f}",
            count.peak_live_ids,
            count.overflows,
        ))
    return rows


def stripe_scenes(seed=7):
    rng = random.Random(seed)
    yield "ramp, pixel = column", [[column for column in range(256)] for _ in range(64)]
    yield "ramp, pixel = row", [[row for _ in range(256)] for row in range(256)]
    yield "noise +-1 on 128", [[128 + rng.randint(-1, 1) for _ in range(256)] for _ in range(64)]
    yield "noise +-2 on 128", [[128 + rng.randint(-2, 2) for _ in range(256)] for _ in range(64)]
    yield "noise +-8 on 128", [[128 + rng.randint(-8, 8) for _ in range(256)] for _ in range(64)]
    yield "uniform 0..255", [[rng.randint(0, 255) for _ in range(256)] for _ in range(64)]
    yield "ramp by row, noise +-1", [[min(255, max(0, row + rng.randint(-1, 1))) for _ in range(256)] for row in range(256)]


def peak_table(rules):
    rows = []
    for name, image in stripe_scenes():
        counters = mtb_model.Counters()
        try:
            result = mtb_model.run_lane(image, counters=counters, rules=rules)
        except mtb_model.ModelError as error:
            rows.append((name, f"{len(image)} x {len(image[0])}", "-", "-", "-", f"model error: {error}"))
            continue
        peak = max(result.history, key=lambda item: item[1]) if result.history else (0, 0, 0)
        overflow = "no"
        if result.overflow:
            overflow = f"after row {len(result.history)}"
        walk = counters.walk_steps / counters.pixels
        rows.append((name, f"{len(image)} x {len(image[0])}", f"{walk:.3f}", counters.peak_live_ids,
                     f"{peak[1]} ({peak[2]})", overflow))
    return rows


def print_table(title, header, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    print(title)
    print("  ".join(str(item).rjust(width) for item, width in zip(header, widths)))
    for row in rows:
        print("  ".join(str(item).rjust(width) for item, width in zip(row, widths)), flush=True)
    print()


def main():
    parser = argparse.ArgumentParser(description="Print the lane work figures of the reference model.")
    parser.add_argument("--rules", choices=sorted(RULE_SETS), default="proposed")
    parser.add_argument("--noise", type=int, nargs="*", default=[2], help="workload noise amplitudes to measure")
    arguments = parser.parse_args()
    rules = RULE_SETS[arguments.rules]
    print(f"lane rules: {arguments.rules} {rules}\n", flush=True)

    # Measure the sustained workload
    header = ("lane", "walk/px", "nodes/px", "aliases/px", "listed acc/px", "all acc/px",
              "1+3w", "clocks/px", "peak IDs", "overflows")
    for noise in arguments.noise:
        print(f"running the sustained workload, 1280 x 64, two frames, noise +-{noise}", flush=True)
        try:
            rows = workload_table(rules, noise)
        except mtb_model.ModelError as error:
            print(f"  model error: {error}\n")
            continue
        print_table(f"Sustained workload, noise +-{noise}", header, rows)

    # Measure peak live IDs on single stripes
    print("running single-stripe scenes", flush=True)
    print_table("Peak live IDs on one stripe",
                ("scene", "rows x columns", "walk/px", "peak IDs", "after a row (aliases)", "overflow"),
                peak_table(rules))


if __name__ == "__main__":
    main()
