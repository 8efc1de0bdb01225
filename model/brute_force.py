# Brute-force max-tree check

import argparse
import random
import sys
from collections import Counter

sys.path.insert(0, __import__("os").path.dirname(__file__))

import mtb_model

NEIGHBORS = [(-1, -1), (-1, 0), (-1, 1), (0, -1), (0, 1), (1, -1), (1, 0), (1, 1)]


def label(image, level):
    """Label the 8-connected components of the pixels at or above ``level``."""
    height = len(image)
    width = len(image[0])
    labels = [[-1] * width for _ in range(height)]
    count = 0
    for row in range(height):
        for column in range(width):
            if image[row][column] < level or labels[row][column] >= 0:
                continue
            labels[row][column] = count
            pending = [(row, column)]
            while pending:
                r, c = pending.pop()
                for dr, dc in NEIGHBORS:
                    nr, nc = r + dr, c + dc
                    if 0 <= nr < height and 0 <= nc < width and labels[nr][nc] < 0 and image[nr][nc] >= level:
                        labels[nr][nc] = count
                        pending.append((nr, nc))
            count += 1
    return labels, count


def max_tree(image):
    """Return the nodes of the max-tree as dictionaries with level, area, bounds and parent index."""
    height = len(image)
    width = len(image[0])
    levels = sorted({value for line in image for value in line})
    nodes = []
    node_of = {}
    labelling = {}

    # Find the components that hold a pixel at their own level
    for level in levels:
        labels, count = label(image, level)
        labelling[level] = labels
        boxes = [None] * count
        for row in range(height):
            for column in range(width):
                index = labels[row][column]
                if index < 0:
                    continue
                box = boxes[index]
                if box is None:
                    boxes[index] = [0, row, row, column, column, False, (row, column)]
                    box = boxes[index]
                box[0] += 1
                box[1] = min(box[1], row)
                box[2] = max(box[2], row)
                box[3] = min(box[3], column)
                box[4] = max(box[4], column)
                if image[row][column] == level:
                    box[5] = True
        for index, box in enumerate(boxes):
            if box[5]:
                node_of[(level, index)] = len(nodes)
                nodes.append({
                    "level": level, "area": box[0], "top": box[1], "bottom": box[2],
                    "left": box[3], "right": box[4], "pixel": box[6], "parent": None,
                })

    # Link each node to the nearest lower node that contains it
    for node in nodes:
        row, column = node["pixel"]
        for level in reversed([value for value in levels if value < node["level"]]):
            key = (level, labelling[level][row][column])
            if key in node_of:
                node["parent"] = node_of[key]
                break
    return nodes


def node_key(node):
    return (node["level"], node["area"], node["top"], node["bottom"], node["left"], node["right"])


def resolve(by_id, node_id, row):
    """Return the record that a reference to ``node_id`` at ``row`` names."""
    chosen = None
    for record in by_id.get(node_id, []):
        if record["bottom"] >= row and (chosen is None or record["bottom"] < chosen["bottom"]):
            chosen = record
    return chosen


def record_tree(records, column_offset=0):
    """Map node records onto (node, parent) keys, resolving aliases. Return the keys and any faults."""
    faults = []
    decoded = [mtb_model.decode(record) for record in records]
    by_id = {}
    for record in decoded:
        if record["type"] in (mtb_model.TYPE_NODE, mtb_model.TYPE_ALIAS):
            by_id.setdefault(record["id"], []).append(record)

    def surviving(node_id, row, level):
        record = resolve(by_id, node_id, row)
        steps = 0
        while record is not None and record["type"] == mtb_model.TYPE_ALIAS:
            if record["level"] != level:
                faults.append(f"alias {record['id']} has level {record['level']}, expected {level}")
            record = resolve(by_id, record["parent"], record["bottom"])
            steps += 1
            if steps > len(decoded):
                faults.append("alias references form a loop")
                return None
        return record

    pairs = []
    for record in decoded:
        if record["type"] == mtb_model.TYPE_ALIAS:
            target = surviving(record["parent"], record["bottom"], record["level"])
            if target is None:
                faults.append(f"alias {record['id']} (bottom {record['bottom']}) names no node")
            elif target["level"] != record["level"]:
                faults.append(f"alias {record['id']} resolves to level {target['level']}")
        if record["type"] != mtb_model.TYPE_NODE:
            continue
        key = (record["level"], record["area"], record["top"], record["bottom"],
               record["left"] - column_offset, record["right"] - column_offset)
        parent_key = None
        if record["has_parent"]:
            parent = resolve(by_id, record["parent"], record["bottom"])
            if parent is not None and parent["type"] == mtb_model.TYPE_ALIAS:
                parent = surviving(parent["parent"], parent["bottom"], parent["level"])
            if parent is None:
                faults.append(f"node {record['id']} (bottom {record['bottom']}) names a missing parent")
            else:
                parent_key = (parent["level"], parent["area"], parent["top"], parent["bottom"],
                              parent["left"] - column_offset, parent["right"] - column_offset)
        pairs.append((key, parent_key))
    return pairs, faults


def compare(image, records, column_offset=0):
    """Compare a lane's records for ``image`` with the brute-force max-tree. Return a list of faults."""
    nodes = max_tree(image)
    expected = Counter()
    for node in nodes:
        parent = nodes[node["parent"]] if node["parent"] is not None else None
        expected[(node_key(node), node_key(parent) if parent else None)] += 1
    pairs, faults = record_tree(records, column_offset)
    found = Counter(pairs)
    for item in sorted(expected - found, key=str)[:8]:
        faults.append(f"missing node {item[0]} with parent {item[1]}")
    for item in sorted(found - expected, key=str)[:8]:
        faults.append(f"unexpected node {item[0]} with parent {item[1]}")
    return faults


def check_image(image, lane=0, rules=mtb_model.SPECIFIED):
    """Run the model on one stripe and compare. Return a list of faults, with model errors as faults."""
    try:
        result = mtb_model.run_lane(image, lane=lane, rules=rules)
    except mtb_model.ModelError as error:
        return [f"model error: {error}"]
    if result.overflow:
        return ["overflow"]
    return compare(image, result.records, lane * mtb_model.STRIPE_WIDTH)


# Test images

def random_image(rng, height, width, levels):
    return [[rng.choice(levels) for _ in range(width)] for _ in range(height)]


def nested_runs(height, width):
    pattern = [50, 50, 50, 120, 50, 200, 200, 120, 50, 50]
    return [[pattern[(column + row // 3) % len(pattern)] for column in range(width)] for row in range(height)]


def ramp(height, width, along_rows=False, scale=1):
    return [[min(255, (row if along_rows else column) * scale) for column in range(width)] for row in range(height)]


def disc(height, width, level=200, background=20):
    image = []
    center = width / 2
    for row in range(height):
        radius = 1 + row * (width / 2 - 1) / max(1, height - 1)
        image.append([level if abs(column + 0.5 - center) <= radius else background for column in range(width)])
    return image


def ring_around_blob(height, width):
    image = [[30] * width for _ in range(height)]
    cy, cx = height / 2, width / 2
    for row in range(height):
        for column in range(width):
            distance = ((row - cy) ** 2 + (column - cx) ** 2) ** 0.5
            if distance < min(height, width) * 0.15:
                image[row][column] = 180
            elif min(height, width) * 0.3 < distance < min(height, width) * 0.42:
                image[row][column] = 100
    return image


def noise(rng, height, width, base, spread):
    return [[max(0, min(255, base + rng.randint(-spread, spread))) for _ in range(width)] for _ in range(height)]


def structured_images(rng):
    yield "nested runs", nested_runs(12, 20)
    yield "ramp along columns", ramp(4, 256)
    yield "ramp along rows", ramp(40, 6, along_rows=True)
    yield "steep ramp along rows", ramp(12, 9, along_rows=True, scale=20)
    yield "widening disc", disc(16, 30)
    yield "ring around a blob", ring_around_blob(24, 24)
    yield "noise of one level", noise(rng, 16, 24, 100, 1)
    yield "noise of two levels", noise(rng, 16, 24, 100, 2)
    yield "single row", [[rng.randint(0, 9) for _ in range(30)]]
    yield "single column", [[rng.randint(0, 9)] for _ in range(30)]
    yield "flat", [[7] * 10 for _ in range(5)]
    yield "noisy gradient", [[max(0, 40 + row + column // 3 + rng.randint(-2, 2)) for column in range(40)] for row in range(20)]


def medium_image(rng):
    height, width = rng.randint(2, 20), rng.randint(2, 40)
    kind = rng.randrange(3)
    if kind == 0:
        return random_image(rng, height, width, list(range(rng.choice([2, 3, 6, 256]))))
    if kind == 1:
        return noise(rng, height, width, rng.randint(0, 255), rng.choice([1, 2, 8]))
    base = rng.randint(10, 200)
    return [[max(0, min(255, base + row + column // 2 + rng.randint(-2, 2))) for column in range(width)]
            for row in range(height)]


def main():
    parser = argparse.ArgumentParser(description="Compare the model's lane records with a brute-force max-tree.")
    parser.add_argument("--count", type=int, default=2000, help="small random images")
    parser.add_argument("--medium", type=int, default=1000, help="random images up to 20 x 40")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--show", type=int, default=3, help="failing images to print")
    parser.add_argument("--rules", choices=["written", "proposed"], default="proposed",
                        help="lane rules as written in the specification, or with the proposed fixes")
    arguments = parser.parse_args()
    rules = mtb_model.PROPOSED if arguments.rules == "proposed" else mtb_model.WRITTEN
    print(f"lane rules: {arguments.rules} {rules}", flush=True)
    rng = random.Random(arguments.seed)
    failures = 0
    checked = 0
    shown = 0

    # Check the structured images
    for name, image in structured_images(rng):
        faults = check_image(image, rules=rules)
        checked += 1
        status = "ok" if not faults else f"FAIL ({faults[0]})"
        print(f"{name:24s} {len(image):4d} x {len(image[0]):3d}  {status}", flush=True)
        failures += bool(faults)

    # Check random images
    level_sets = [[0, 1], [0, 1, 2], [10, 20, 30, 40], list(range(8)), list(range(256))]
    failed_random = Counter()
    for index in range(arguments.count):
        height = rng.randint(1, 7)
        width = rng.randint(1, 9)
        image = random_image(rng, height, width, rng.choice(level_sets))
        faults = check_image(image, lane=rng.randint(0, 4), rules=rules)
        checked += 1
        if faults:
            failures += 1
            failed_random[faults[0].split(" ")[0] + " " + faults[0].split(" ")[1]] += 1
            if shown < arguments.show:
                shown += 1
                print(f"random image {index} fails: {faults[0]}")
                for line in image:
                    print("   ", " ".join(f"{value:3d}" for value in line))
        if (index + 1) % 500 == 0:
            print(f"random images checked: {index + 1}, failing: {sum(failed_random.values())}", flush=True)
    # Check medium images
    for index in range(arguments.medium):
        image = medium_image(rng)
        faults = check_image(image, lane=rng.randint(0, 4), rules=rules)
        checked += 1
        if faults:
            failures += 1
            failed_random[faults[0].split(" ")[0] + " " + faults[0].split(" ")[1]] += 1
            if shown < arguments.show:
                shown += 1
                print(f"medium image {index} fails: {faults[0]}")
        if (index + 1) % 250 == 0:
            print(f"medium images checked: {index + 1}, failing: {sum(failed_random.values())}", flush=True)
    for kind, count in failed_random.most_common():
        print(f"  first fault '{kind} ...': {count} images")
    print(f"{checked - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
