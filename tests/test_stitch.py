# Frame stitcher tests

import os
import random
import sys
from collections import Counter

import pytest

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(REPOSITORY, "model"))

import brute_force
import gen_cases
import mtb_model
import stitch


def seam_image(height, width, background=0):
    return [[background] * width for _ in range(height)]


def stitched(image, seed=1):
    rng = random.Random(seed)
    return stitch.stitch(stitch.interleave(stitch.frame_records(image), rng))


def seam_pairs(results, seam=0):
    return [mtb_model.decode(record) for record in results[("seam", seam)]
            if mtb_model.decode(record)["type"] == mtb_model.TYPE_SEAM]


# Shapes across seams

def bar_across_seams(height, width):
    image = seam_image(height, width)
    for column in range(width):
        image[height // 2][column] = 7
    return image


def snake_across_seam(height, width):
    # Each column pair at the seam joins only through the other stripe
    image = seam_image(height, width)
    for row in range(height):
        image[row][255 if row % 4 < 2 else 256] = 5
    return image


def diagonal_across_seams(height, width):
    # Two diagonals cross each seam and touch the other stripe only at a corner
    image = seam_image(height, width, 1)
    for row in range(height):
        image[row][(250 + row) % width] = 9
        image[row][(262 - row) % width] = 6
        image[row][(510 + row) % width] = 9
    return image


def checkerboard_at_seam(height, width):
    image = seam_image(height, width)
    for row in range(height):
        for column in range(252, 260):
            image[row][column] = 3 if (row + column) % 2 else 0
    return image


def u_shape_joined_in_one_lane(height, width):
    # Both arms reach row 0 in different stripes, and only the bottom row of lane 1 joins them
    image = seam_image(height, width)
    for row in range(height):
        image[row][200] = 4
        image[row][300] = 4
    for column in range(200, 301):
        image[height - 1][column] = 4
    image[0][254] = 8
    image[0][255] = 8
    image[1][256] = 8
    return image


def nested_boxes_across_seams(height, width):
    image = seam_image(height, width, 10)
    for level, margin in ((20, 0), (30, 1), (40, 2)):
        for row in range(margin, height - margin):
            for column in range(240 + 3 * margin, width - 240 - 3 * margin):
                image[row][column] = level
    image[height // 2][255] = 10
    return image


SHAPES = [
    ("bar across two seams", bar_across_seams(5, 768)),
    ("snake across a seam", snake_across_seam(12, 512)),
    ("diagonals across two seams", diagonal_across_seams(12, 768)),
    ("checkerboard at a seam", checkerboard_at_seam(8, 512)),
    ("U joined in one lane", u_shape_joined_in_one_lane(9, 520)),
    ("nested boxes across two seams", nested_boxes_across_seams(10, 760)),
    ("narrowest last lane", [[row % 3, (row + 1) % 3] * 129 for row in range(6)]),
    ("flat frame", seam_image(4, 768, 9)),
    ("single row", [[(column // 3) % 4 for column in range(600)]]),
]


@pytest.mark.parametrize("name, image", SHAPES, ids=[name for name, _ in SHAPES])
def test_shapes_across_seams_match_the_brute_force_tree(name, image):
    assert stitch.compare(image, stitched(image)) == []


# Seam column cases

def test_reused_id_in_a_seam_column_names_two_nodes():
    image = seam_image(3, 512)
    for row, value in enumerate([1, 0, 1]):
        image[row][255] = value
    for row, value in enumerate([0, 1, 1]):
        image[row][256] = value
    results = stitch.frame_records(image)

    # Check that lane 0 gives ID 1 to both level-1 pixels
    lane = [mtb_model.decode(record) for record in results[("lane", 0)]]
    reused = [record for record in lane if record["type"] == mtb_model.TYPE_NODE and record["level"] == 1]
    assert [(record["id"], record["bottom"]) for record in reused] == [(1, 0), (1, 2)]
    assert sum(pair["id_a"] == 1 and pair["level_a"] == 1 for pair in seam_pairs(results)) >= 2

    # Check that both nodes join the level-1 node of lane 1
    components = stitched(image)
    assert stitch.compare(image, components) == []
    level_one = [component for component in components if component["level"] == 1]
    assert [(item["area"], item["top"], item["bottom"], item["left"], item["right"]) for item in level_one] == [
        (4, 0, 2, 255, 256)]


def test_order_between_sources_does_not_matter():
    image = diagonal_across_seams(10, 700)
    results = stitch.frame_records(image)
    first = stitch.stitch(stitch.interleave(results, random.Random(1)))
    by_source = [record for records in results.values() for record in records]
    backwards = [record for records in reversed(list(results.values())) for record in records]
    for stream in (by_source, backwards):
        assert stitch.component_pairs(stitch.stitch(stream)) == stitch.component_pairs(first)


# Random frames

def test_random_frames_match_the_brute_force_tree():
    rng = random.Random(21)
    for index in range(150):
        image = stitch.random_frame(rng)
        faults = stitch.check_image(image, rng)
        assert faults == [], (index, len(image), len(image[0]), faults)
        if (index + 1) % 50 == 0:
            print(f"random frames checked: {index + 1}", flush=True)


# Short frames

def short_frame(image, row, column):
    """Cut ``image`` at ``column`` of ``row`` by the next start of frame and run the model on it.

    Return the short frame's records and the pixels that its lanes received.
    """
    config = mtb_model.Config(0, 0, len(image[0]), len(image))
    results = mtb_model.run_frames([gen_cases.cut_frame(image, row, column), image], config)
    records = {source: [record for record in items if mtb_model.decode(record)["tag"] == 0]
               for source, items in results.items()}

    # Keep the cut row in the lanes that received all of their columns
    kept = 0
    for lane in range(config.active_lanes()):
        end = lane * mtb_model.STRIPE_WIDTH + config.lane_width(lane)
        if end <= column:
            kept = end
    pixels = [list(line) for line in image[:row]]
    if kept:
        pixels.append(list(image[row][:kept]))
    return records, pixels


def received_tree(pixels):
    """Return the brute-force (node, parent) pairs of the received pixels, whose last row can be short."""
    # Fill the missing part of the last row below every level. The fill only adds a root above the real one.
    width = len(pixels[0])
    filled = [line + [-1] * (width - len(line)) for line in pixels]
    nodes = brute_force.max_tree(filled)
    pairs = Counter()
    for node in nodes:
        if node["level"] < 0:
            continue
        parent = nodes[node["parent"]] if node["parent"] is not None else None
        if parent is not None and parent["level"] < 0:
            parent = None
        pairs[(brute_force.node_key(node), brute_force.node_key(parent) if parent else None)] += 1
    return pairs


def short_frame_faults(image, row, column, rng):
    """Stitch a short frame's records in a random order and compare them with the received pixels' tree."""
    records, pixels = short_frame(image, row, column)
    components = stitch.stitch(stitch.interleave(records, rng))
    expected = received_tree(pixels)
    found = stitch.component_pairs(components)
    faults = [f"missing node {item[0]} with parent {item[1]}" for item in sorted(expected - found, key=str)]
    faults += [f"unexpected node {item[0]} with parent {item[1]}" for item in sorted(found - expected, key=str)]
    return faults


def diagonal_at_the_cut(height, width, row):
    # Two level-200 pixels touch only across the seam's diagonal, with the left one in the cut row
    image = seam_image(height, width, 10)
    image[row - 1][256] = 200
    image[row][255] = 200
    return image


@pytest.mark.parametrize("height", [4, 3], ids=["inner row", "last row"])
def test_extra_left_row_pairs_with_the_right_lanes_last_row(height):
    image = diagonal_at_the_cut(height, 512, 2)
    records, pixels = short_frame(image, 2, 300)
    assert [len(line) for line in pixels] == [512, 512, 256]

    # Check that the two pixels make one node at level 200
    assert short_frame_faults(image, 2, 300, random.Random(7)) == []
    components = stitch.stitch(stitch.interleave(records, random.Random(8)))
    assert [(item["area"], item["top"], item["bottom"]) for item in components if item["level"] == 200] == [
        (2, 1, 2)]

    # Check the pair across the diagonal and the short seam end
    seam = [mtb_model.decode(record) for record in records[("seam", 0)]]
    assert [(item["row_a"], item["level_a"], item["row_b"], item["level_b"]) for item in seam
            if item["type"] == mtb_model.TYPE_SEAM and item["row_a"] == 2] == [(2, 200, 1, 200)]
    assert (seam[-1]["type"], seam[-1]["short"]) == (mtb_model.TYPE_SEAM_END, 1)


def test_random_short_frames_match_the_received_pixels():
    rng = random.Random(31)
    for index in range(120):
        image = stitch.random_frame(rng, max_height=8)
        width = len(image[0])
        row = rng.randrange(len(image))
        column = rng.choice([rng.randrange(2, width, 2), 256, 258, 510, 512, 514])
        if column >= width or (row == 0 and column < 256):
            column = 256 if row == 0 else 0
        faults = short_frame_faults(image, row, column, rng)
        assert faults == [], (index, len(image), width, row, column, faults[:4])
        if (index + 1) % 40 == 0:
            print(f"short frames checked: {index + 1}", flush=True)


# Failing inputs

def test_dropped_seam_record_splits_a_component():
    image = seam_image(6, 512)
    for column in range(250, 262):
        image[3][column] = 5
    results = stitch.frame_records(image)
    assert stitch.compare(image, stitched(image)) == []

    # Drop the one pair that joins the bar's two halves
    pairs = seam_pairs(results)
    joining = [index for index, pair in enumerate(pairs) if pair["level_a"] == 5 and pair["level_b"] == 5]
    assert len(joining) == 1
    position = results[("seam", 0)].index(mtb_model.seam_record(0, 0, pairs[joining[0]]["id_a"], 3, 5,
                                                                 pairs[joining[0]]["id_b"], 3, 5))
    del results[("seam", 0)][position]
    faults = stitch.compare(image, stitch.stitch(stitch.interleave(results, random.Random(2))))
    assert any("missing node (5, 12, 3, 3, 250, 261)" in fault for fault in faults), faults


def test_dropped_seam_records_leave_two_roots():
    image = bar_across_seams(3, 512)
    results = stitch.frame_records(image)
    results[("seam", 0)] = [record for record in results[("seam", 0)]
                            if mtb_model.decode(record)["type"] == mtb_model.TYPE_SEAM_END]
    with pytest.raises(stitch.StitchError, match="2 roots"):
        stitch.stitch(stitch.interleave(results, random.Random(3)))


def test_bad_records_are_refused():
    image = snake_across_seam(8, 512)
    results = stitch.frame_records(image)
    lane = results[("lane", 0)]
    nodes = [index for index, record in enumerate(lane) if mtb_model.decode(record)["type"] == mtb_model.TYPE_NODE]

    # Drop a leaf, which only the comparison sees
    broken = dict(results)
    broken[("lane", 0)] = lane[:nodes[0]] + lane[nodes[0] + 1:]
    assert stitch.compare(image, stitch.stitch(stitch.interleave(broken, random.Random(4))))

    # Drop the stripe's root, which its children name
    broken[("lane", 0)] = lane[:nodes[-1]] + lane[nodes[-1] + 1:]
    with pytest.raises(stitch.StitchError, match="no record of ID"):
        stitch.stitch(stitch.interleave(broken, random.Random(4)))

    # Mix in a record of the next frame
    broken = dict(results)
    broken[("lane", 1)] = results[("lane", 1)] + [mtb_model.lane_end_record(1, 1, 7, False, 2)]
    with pytest.raises(stitch.StitchError, match="more than one frame"):
        stitch.stitch(stitch.interleave(broken, random.Random(5)))

    # Report an overflow
    broken = dict(results)
    broken[("lane", 1)] = results[("lane", 1)][:-1] + [mtb_model.lane_end_record(0, 1, 7, True, 2)]
    with pytest.raises(stitch.StitchError, match="overflowed"):
        stitch.stitch(stitch.interleave(broken, random.Random(6)))


def test_frame_check_fails_on_a_wrong_tree():
    image = nested_boxes_across_seams(8, 600)
    components = stitched(image)
    assert stitch.compare(image, components) == []
    for name in ("area", "top", "bottom", "left", "right", "level"):
        changed = [dict(component) for component in components]
        changed[0][name] += 1
        assert stitch.compare(image, changed), name
    changed = [dict(component) for component in components]
    child = next(component for component in changed if component["parent"] is not None
                 and changed[component["parent"]]["parent"] is not None)
    child["parent"] = changed[child["parent"]]["parent"]
    assert stitch.compare(image, changed)
