# Frame stitcher

import argparse
import os
import random
import sys
import time
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import brute_force
import mtb_model


class StitchError(Exception):
    pass


# Record stream

def sort_records(records):
    """Split one frame's records by source. Return the lanes' and the seams' decoded records."""
    lanes = {}
    seams = {}
    tags = set()
    for record in records:
        fields = mtb_model.decode(record)
        tags.add(fields["tag"])
        if fields["type"] in (mtb_model.TYPE_NODE, mtb_model.TYPE_ALIAS, mtb_model.TYPE_LANE_END):
            lanes.setdefault(fields["index"], []).append(fields)
        else:
            seams.setdefault(fields["index"], []).append(fields)
    if len(tags) > 1:
        raise StitchError(f"records of more than one frame (tags {sorted(tags)})")

    # Check the end records
    active = len(lanes)
    if sorted(lanes) != list(range(active)) or sorted(seams) != list(range(active - 1)):
        raise StitchError(f"sources do not match: lanes {sorted(lanes)}, seams {sorted(seams)}")
    for lane, fields in lanes.items():
        ends = [item for item in fields if item["type"] == mtb_model.TYPE_LANE_END]
        if len(ends) != 1 or ends[0]["active_lanes"] != active:
            raise StitchError(f"lane {lane} has no single lane end record for {active} lanes")
        if ends[0]["overflow"]:
            raise StitchError(f"lane {lane} overflowed, so its records are incomplete")
    for seam, fields in seams.items():
        if sum(item["type"] == mtb_model.TYPE_SEAM_END for item in fields) != 1:
            raise StitchError(f"seam {seam} has no single seam end record")
    return lanes, seams


class Names:
    """Node and alias records of every lane, found by lane, ID and row."""

    def __init__(self, lanes):
        self.records = {}
        self.nodes = []
        for lane, fields in lanes.items():
            for item in fields:
                if item["type"] not in (mtb_model.TYPE_NODE, mtb_model.TYPE_ALIAS):
                    continue
                item["lane"] = lane
                self.records.setdefault((lane, item["id"]), []).append(item)
                if item["type"] == mtb_model.TYPE_NODE:
                    item["node"] = len(self.nodes)
                    self.nodes.append(item)

    def record(self, lane, node_id, row):
        """Return the record of ``lane`` and ``node_id`` whose bottom row is the smallest one not below ``row``."""
        chosen = None
        for item in self.records.get((lane, node_id), []):
            if item["bottom"] >= row and (chosen is None or item["bottom"] < chosen["bottom"]):
                chosen = item
        if chosen is None:
            raise StitchError(f"lane {lane} has no record of ID {node_id} at row {row} or below")
        return chosen

    def node(self, lane, node_id, row):
        """Return the node that ``node_id`` names at ``row``, following aliases to the node that absorbed it."""
        item = self.record(lane, node_id, row)
        seen = set()
        while item["type"] == mtb_model.TYPE_ALIAS:
            if id(item) in seen:
                raise StitchError(f"aliases of lane {lane} form a loop at ID {item['id']}")
            seen.add(id(item))
            target = self.record(lane, item["parent"], item["bottom"])
            if target["level"] != item["level"]:
                raise StitchError(f"alias {item['id']} of lane {lane} at level {item['level']} names level "
                                  f"{target['level']}")
            item = target
        return item["node"]


# Union of max-trees

class Forest:
    """Max-tree nodes with parent links and classes of nodes that became one."""

    def __init__(self, levels, parents):
        self.level = list(levels)
        self.parent = list(parents)
        self.same = list(range(len(levels)))

    def find(self, node):
        root = node
        while self.same[root] != root:
            root = self.same[root]

        # Shorten the path for later look-ups
        while self.same[node] != root:
            self.same[node], node = root, self.same[node]
        return root

    def up(self, node):
        parent = self.parent[node]
        return None if parent is None else self.find(parent)

    def connect(self, a, b):
        """Join the ancestor chains of ``a`` and ``b`` in level order."""
        x = self.find(a)
        y = self.find(b)
        if self.level[x] < self.level[y]:
            x, y = y, x
        steps = 0
        while y is not None and x != y:
            z = self.up(x)
            steps += 1
            if steps > 2 * len(self.level):
                raise StitchError("a merge does not end")

            # Climb while the parent of x stays at or above y
            if z is not None and self.level[z] >= self.level[y]:
                x = z
                continue

            # Place x under y, or make the two one node at equal levels
            if self.level[x] == self.level[y]:
                self.same[x] = y
            else:
                self.parent[x] = y

            # Go on with the rest of the chain of x
            x, y = y, z


def stitch(records):
    """Build the max-tree of the ROI from one frame's records, in any order between sources.

    Return the components as dictionaries with level, area, top, bottom, left, right and the parent's index.
    """
    lanes, seams = sort_records(records)
    names = Names(lanes)
    nodes = names.nodes

    # Link each stripe node to its parent
    parents = []
    for item in nodes:
        parent = None
        if item["has_parent"]:
            parent = names.node(item["lane"], item["parent"], item["bottom"])
            if nodes[parent]["level"] >= item["level"]:
                raise StitchError(f"node {item['id']} of lane {item['lane']} has a parent at level "
                                  f"{nodes[parent]['level']}")
        parents.append(parent)

    # Take each node's own pixels from its area
    own = [item["area"] for item in nodes]
    for node, parent in enumerate(parents):
        if parent is not None:
            own[parent] -= nodes[node]["area"]
    for node, item in enumerate(nodes):
        if own[node] < 1:
            raise StitchError(f"node {item['id']} of lane {item['lane']} holds {own[node]} pixels of its own")

    # Join the stripes at every seam pair
    forest = Forest([item["level"] for item in nodes], parents)
    for seam, fields in seams.items():
        for item in fields:
            if item["type"] != mtb_model.TYPE_SEAM:
                continue
            a = names.node(seam, item["id_a"], item["row_a"])
            b = names.node(seam + 1, item["id_b"], item["row_b"])
            if nodes[a]["level"] != item["level_a"] or nodes[b]["level"] != item["level_b"]:
                raise StitchError(f"seam {seam} pair at rows {item['row_a']} and {item['row_b']} names nodes at "
                                  f"levels {nodes[a]['level']} and {nodes[b]['level']}")
            forest.connect(a, b)

    # Number the components
    index = {}
    components = []
    for node in range(len(nodes)):
        root = forest.find(node)
        if root not in index:
            index[root] = len(components)
            components.append({"level": forest.level[root], "area": 0, "top": None, "bottom": None,
                               "left": None, "right": None, "parent": None})
        component = components[index[root]]
        component["area"] += own[node]
        widen(component, nodes[node])
    for root, number in index.items():
        parent = forest.up(root)
        components[number]["parent"] = None if parent is None else index[parent]

    # Add each component's area and bounds to its parent, highest level first
    for component in sorted(components, key=lambda item: -item["level"]):
        if component["parent"] is not None:
            parent = components[component["parent"]]
            parent["area"] += component["area"]
            widen(parent, component)

    roots = sum(1 for component in components if component["parent"] is None)
    if roots != 1:
        raise StitchError(f"the frame tree has {roots} roots")
    return components


def widen(component, bounds):
    for name, pick in (("top", min), ("bottom", max), ("left", min), ("right", max)):
        value = bounds[name]
        component[name] = value if component[name] is None else pick(component[name], value)


# Check against the brute-force tree

def component_pairs(components):
    pairs = Counter()
    for component in components:
        parent = components[component["parent"]] if component["parent"] is not None else None
        pairs[(brute_force.node_key(component), brute_force.node_key(parent) if parent else None)] += 1
    return pairs


def compare(image, components):
    """Compare a frame tree with the brute-force max-tree of ``image``. Return a list of faults."""
    expected = component_pairs(brute_force.max_tree(image))
    found = component_pairs(components)
    faults = []
    for item in sorted(expected - found, key=str)[:8]:
        faults.append(f"missing node {item[0]} with parent {item[1]}")
    for item in sorted(found - expected, key=str)[:8]:
        faults.append(f"unexpected node {item[0]} with parent {item[1]}")
    return faults


def frame_records(image, tag=0, rules=mtb_model.SPECIFIED):
    """Run the model on one ROI image. Return each source's records."""
    width = len(image[0])
    config = mtb_model.Config(0, 0, width, len(image))
    if config.width != width or config.height != len(image):
        raise mtb_model.ModelError(f"{width} x {len(image)} is not a legal ROI")
    results = {source: [] for source in mtb_model.sources(config.num_lanes)}
    mtb_model.run_roi(image, config, tag, results, rules=rules)
    return results


def interleave(results, rng):
    """Merge the sources' records in a random order that keeps each source's own order."""
    queues = [list(records) for records in results.values() if records]
    stream = []
    while queues:
        queue = rng.choice(queues)
        stream.append(queue.pop(0))
        if not queue:
            queues.remove(queue)
    return stream


def check_image(image, rng, rules=mtb_model.SPECIFIED):
    """Run the model on one ROI, stitch its records in a random interleaving and compare. Return the faults."""
    stream = interleave(frame_records(image, rules=rules), rng)
    try:
        components = stitch(stream)
    except StitchError as error:
        return [f"stitch error: {error}"]
    return compare(image, components)


# Test images

def random_frame(rng, lanes=None, max_height=12):
    """Return a random ROI of two or three lanes with a few grey levels, noise or shapes."""
    lanes = lanes or rng.choice([2, 3])
    width = rng.randrange(256 * (lanes - 1) + 2, 256 * lanes + 1, 2)
    height = rng.randint(1, max_height)
    levels = rng.choice([[0, 1], [0, 1, 2], [10, 20, 30, 40], [3, 5, 9, 200]])
    if rng.random() < 0.5:
        return brute_force.random_image(rng, height, width, levels)
    image = [[levels[0]] * width for _ in range(height)]
    for _ in range(rng.randint(1, 12)):
        add_shape(rng, image, rng.choice(levels[1:]))
    return image


def add_shape(rng, image, level):
    """Paint a box, a diagonal or a zigzag near a seam column."""
    height = len(image)
    width = len(image[0])
    seam = rng.choice([column for column in range(256, width, 256)] or [width // 2])
    kind = rng.randrange(3)
    if kind == 0:
        top = rng.randrange(height)
        bottom = rng.randint(top, height - 1)
        left = max(0, seam - rng.randint(1, 6))
        right = min(width - 1, seam + rng.randint(-1, 5))
        for row in range(top, bottom + 1):
            for column in range(left, right + 1):
                image[row][column] = level
    elif kind == 1:
        column = seam - rng.randint(0, 3)
        step = rng.choice([-1, 1])
        for row in range(height):
            if 0 <= column < width:
                image[row][column] = level
            column += step
    else:
        for row in range(height):
            image[row][seam - 1 + row % 2] = level


def main():
    parser = argparse.ArgumentParser(description="Stitch model records of random frames and compare each frame "
                                                 "tree with the brute-force max-tree.")
    parser.add_argument("--count", type=int, default=200, help="random frames")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--height", type=int, default=12, help="largest frame height")
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)
    failures = 0
    start = time.time()
    for index in range(arguments.count):
        image = random_frame(rng, max_height=arguments.height)
        try:
            faults = check_image(image, rng)
        except mtb_model.ModelError as error:
            faults = [f"model error: {error}"]
        if faults:
            failures += 1
            print(f"frame {index} ({len(image)} x {len(image[0])}) fails: {faults[0]}", flush=True)
        if (index + 1) % 50 == 0:
            print(f"frames checked: {index + 1}, failing: {failures}, {time.time() - start:.0f} s", flush=True)
    print(f"{arguments.count - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
