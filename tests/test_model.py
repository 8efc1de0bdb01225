# Reference model tests

import os
import random
import sys

import pytest

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(REPOSITORY, "model"))

import brute_force
import gen_cases
import mtb_model

NODE_FIELDS = [
    ("node_id", 116, 108),
    ("has_parent", 107, 107),
    ("parent_id", 106, 98),
    ("level", 97, 90),
    ("area", 89, 71),
    ("top", 70, 61),
    ("bottom", 60, 51),
    ("left", 50, 40),
    ("right", 39, 29),
]


def mask(high, low):
    return ((1 << (high - low + 1)) - 1) << low


def node_arguments(**values):
    arguments = dict(tag=0, lane=0, node_id=0, has_parent=False, parent_id=0, level=0, area=0, top=0,
                     bottom=0, left=0, right=0)
    arguments.update(values)
    return arguments


# Record formats

def test_node_record_fields_sit_at_their_bits():
    base = mtb_model.node_record(**node_arguments())
    assert base == 1 << 124
    for name, high, low in NODE_FIELDS:
        value = (1 << (high - low + 1)) - 1
        if name == "has_parent":
            value = True
        record = mtb_model.node_record(**node_arguments(**{name: value}))
        if name == "parent_id":
            record = mtb_model.node_record(**node_arguments(parent_id=value, has_parent=True)) & ~(1 << 107)
        assert record ^ base == mask(high, low), name


def test_headers_and_other_records():
    assert mtb_model.node_record(**node_arguments(tag=15, lane=7)) == (1 << 124) | mask(123, 120) | mask(119, 117)
    assert mtb_model.alias_record(0, 0, 511, 0, 0, 0) == (2 << 124) | mask(116, 108)
    assert mtb_model.alias_record(0, 0, 0, 511, 255, 1023) == (2 << 124) | mask(106, 98) | mask(97, 90) | mask(60, 51)
    seam = mtb_model.seam_record(1, 3, 511, 1023, 255, 0, 0, 0)
    assert seam == (3 << 124) | (1 << 120) | (3 << 117) | mask(116, 108) | mask(107, 98) | mask(97, 90)
    seam = mtb_model.seam_record(0, 0, 0, 0, 0, 511, 1023, 255)
    assert seam == (3 << 124) | mask(89, 81) | mask(80, 71) | mask(70, 63)
    assert mtb_model.lane_end_record(2, 4, 1023, True, 5) == (4 << 124) | (2 << 120) | (4 << 117) | mask(116, 106) | (5 << 103)
    assert mtb_model.seam_end_record(9, 3) == (5 << 124) | (9 << 120) | (3 << 117)
    assert mtb_model.lane_end_record(0, 0, 0, False, 0, short=True) == (4 << 124) | (1 << 102)
    assert mtb_model.seam_end_record(0, 0, short=True) == (5 << 124) | (1 << 116)


def test_fields_out_of_range_are_refused():
    with pytest.raises(mtb_model.ModelError):
        mtb_model.node_record(**node_arguments(area=1 << 19))


def test_decode_returns_every_field():
    record = mtb_model.node_record(**node_arguments(tag=3, lane=2, node_id=5, has_parent=True, parent_id=7, level=200,
                                                    area=1000, top=9, bottom=10, left=300, right=301))
    fields = mtb_model.decode(record)
    assert (fields["type"], fields["tag"], fields["index"], fields["id"], fields["parent"]) == (1, 3, 2, 5, 7)
    assert (fields["level"], fields["area"], fields["top"], fields["bottom"], fields["left"], fields["right"]) == (
        200, 1000, 9, 10, 300, 301)


# Lane algorithm

def test_nested_run_row_gives_exact_records():
    result = mtb_model.run_lane([[50, 50, 50, 120, 50]], rules=mtb_model.PROPOSED)
    assert result.records == [
        mtb_model.node_record(0, 0, 1, True, 0, 120, 1, 0, 0, 3, 3),
        mtb_model.node_record(0, 0, 0, False, 0, 50, 5, 0, 0, 0, 4),
        mtb_model.lane_end_record(0, 0, 0, False, 1),
    ]
    assert result.seam_entries == [((0, 50, 0), None)]


def test_column_merge_stamp_gives_a_late_bottom_row_as_written():
    image = [[1], [0]]
    written = mtb_model.run_lane(image, rules=mtb_model.WRITTEN)
    level_one = [mtb_model.decode(record) for record in written.records if mtb_model.decode(record).get("level") == 1]
    assert level_one[0]["bottom"] == 1
    assert brute_force.compare(image, written.records)
    assert brute_force.check_image(image, rules=mtb_model.Rules(stamp_reached_only=True)) == []


def test_walk_through_an_alias_loops_as_written():
    image = [[1, 0, 2, 1], [0, 2, 0, 2]]
    with pytest.raises(mtb_model.ModelError, match="does not end"):
        mtb_model.run_lane(image, rules=mtb_model.WRITTEN)
    assert brute_force.check_image(image, rules=mtb_model.Rules(stamp_reached_only=True, canonical_walk=True)) == []


def test_alias_below_the_row_minimum_holds_its_id():
    image = [[1, 0, 1]] + [[2, 2, 2]] * 5
    held = mtb_model.run_lane(image, rules=mtb_model.Rules(stamp_reached_only=True, canonical_walk=True))
    assert [aliases for _, _, aliases in held.history[1:-1]] == [1, 1, 1, 1]
    freed = mtb_model.run_lane(image, rules=mtb_model.PROPOSED)
    assert [aliases for _, _, aliases in freed.history[2:-1]] == [0, 0, 0]
    assert brute_force.compare(image, freed.records) == []


@pytest.mark.parametrize("name, image", list(brute_force.structured_images(random.Random(1))))
def test_structured_images_match_the_brute_force_tree(name, image):
    assert brute_force.check_image(image, rules=mtb_model.PROPOSED) == []


def test_random_images_match_the_brute_force_tree():
    rng = random.Random(5)
    level_sets = [[0, 1], [0, 1, 2], [3, 5, 9, 200], list(range(8)), list(range(256))]
    for index in range(300):
        image = brute_force.random_image(rng, rng.randint(1, 8), rng.randint(1, 10), rng.choice(level_sets))
        faults = brute_force.check_image(image, lane=rng.randint(0, 4), rules=mtb_model.PROPOSED)
        assert faults == [], (index, image, faults)


def test_noisy_gradients_match_the_brute_force_tree():
    rng = random.Random(9)
    for index in range(60):
        height, width = rng.randint(4, 16), rng.randint(4, 24)
        image = [[max(0, 40 + row + column // 3 + rng.randint(-2, 2)) for column in range(width)] for row in range(height)]
        assert brute_force.check_image(image, rules=mtb_model.PROPOSED) == [], (index, image)


def test_live_nodes_after_each_row_are_exactly_those_that_reach_it():
    rng = random.Random(12)
    for index in range(40):
        height, width = rng.randint(2, 8), rng.randint(2, 12)
        image = [[max(0, 60 + row + column // 2 + rng.randint(-2, 2)) for column in range(width)] for row in range(height)]
        history = mtb_model.run_lane(image, rules=mtb_model.PROPOSED).history
        for row, live, aliases in history[:-1]:
            reaching = sum(1 for node in brute_force.max_tree(image[:row + 1]) if node["bottom"] == row)
            assert live - aliases == reaching, (index, row, image)


def test_brute_force_check_fails_on_bad_records():
    image = [[3, 1, 4, 1], [5, 9, 2, 6], [5, 3, 5, 8]]
    records = mtb_model.run_lane(image, rules=mtb_model.PROPOSED).records
    assert brute_force.compare(image, records) == []
    node = next(index for index, record in enumerate(records) if mtb_model.decode(record)["type"] == 1)
    assert brute_force.compare(image, records[:node] + records[node + 1:])
    assert brute_force.compare(image, [records[node] + (1 << 71)] + records[:node] + records[node + 1:])
    assert brute_force.compare(image, [records[node] ^ (1 << 98)] + records[:node] + records[node + 1:])
    assert brute_force.compare(image, [records[node] + (1 << 51)] + records[:node] + records[node + 1:])


def test_full_range_ramps_fit_the_node_table():
    for image in ([[column for column in range(256)] for _ in range(8)], [[row] * 16 for row in range(256)]):
        counters = mtb_model.Counters()
        result = mtb_model.run_lane(image, counters=counters, rules=mtb_model.PROPOSED)
        assert not result.overflow
        assert counters.peak_live_ids == 256


def test_overflow_stops_the_lane_and_frees_its_ids():
    width, height = 256, 200
    image = [[0] * width for _ in range(height)]
    for row in range(height):
        for column in (40, 128, 200):
            image[row][column] = row
    counters = mtb_model.Counters()
    result = mtb_model.run_lane(image, counters=counters, rules=mtb_model.PROPOSED)
    assert result.overflow
    assert counters.peak_live_ids == mtb_model.NUM_IDS
    end = mtb_model.decode(result.records[-1])
    assert (end["type"], end["overflow"], end["last_row"]) == (4, 1, height - 1)
    assert all(entry[0] is None for entry, _ in result.seam_entries[-20:])
    assert result.seam_entries[0][0][0] is not None


def test_lane_counts_its_work():
    counters = mtb_model.Counters()
    mtb_model.run_lane([[1, 2, 3], [3, 2, 1]], counters=counters, rules=mtb_model.PROPOSED)
    assert counters.pixels == 6
    assert counters.column_merges_requested == 7
    assert counters.column_merges_requested == counters.column_merges_executed + counters.column_merges_skipped()
    assert counters.opens_fresh + counters.opens_inherited >= 3
    assert counters.node_table_accesses() > counters.listed_accesses() > 0


# Block

def test_stream_round_trip_and_beat_bits():
    frames = [[[1, 2, 3, 4], [5, 6, 7, 8]], [[9, 10]]]
    beats = mtb_model.beats_from_frames(frames)
    assert beats == [(True, False, 0x0201), (False, True, 0x0403), (False, False, 0x0605), (False, True, 0x0807),
                     (True, True, 0x0a09)]
    assert mtb_model.frames_from_beats(beats) == frames


def test_config_clamps_like_the_registers():
    config = mtb_model.Config(x0=5, y0=7, width=1, height=0)
    assert (config.x0, config.y0, config.width, config.height) == (4, 7, 2, 1)
    config = mtb_model.Config(width=1300, height=2000)
    assert (config.width, config.height) == (1280, 1024)
    config = mtb_model.Config.from_writes([(0x02, 3), (0x04, 601), (0x01, 1)])
    assert (config.x0, config.width, config.enable, config.active_lanes()) == (2, 600, True, 3)
    assert [config.lane_width(lane) for lane in range(3)] == [256, 256, 88]


def test_roi_crop_lane_columns_and_end_records():
    rng = random.Random(3)
    config = mtb_model.Config(2, 1, 600, 3)
    roi = [[rng.choice([10, 20, 30]) for _ in range(600)] for _ in range(3)]
    frame = gen_cases.embed(roi, 2, 1, 640, 5, rng)
    results = mtb_model.run_frames([frame], config, rules=mtb_model.PROPOSED)
    for lane in range(3):
        records = [mtb_model.decode(record) for record in results[("lane", lane)]]
        assert records[-1] == {"type": 4, "tag": 0, "index": lane, "last_row": 2, "overflow": 0, "active_lanes": 3,
                               "short": 0}
        nodes = [record for record in records if record["type"] == 1]
        assert min(record["left"] for record in nodes) == 256 * lane
        assert max(record["right"] for record in nodes) == 256 * lane + config.lane_width(lane) - 1
        stripe = [line[256 * lane:256 * lane + config.lane_width(lane)] for line in roi]
        assert brute_force.compare(stripe, results[("lane", lane)], 256 * lane) == []
    for lane in (3, 4):
        assert results[("lane", lane)] == []
    assert [mtb_model.decode(record)["type"] for record in results[("seam", 2)]] == []
    assert mtb_model.decode(results[("seam", 1)][-1])["type"] == 5


def test_seam_records_name_nodes_at_the_pixel_levels():
    rng = random.Random(4)
    image = [[rng.choice([40, 41, 120]) for _ in range(512)] for _ in range(6)]
    results = mtb_model.run_frames([image], mtb_model.Config(0, 0, 512, 6), rules=mtb_model.PROPOSED)
    lanes = [[mtb_model.decode(record) for record in results[("lane", lane)]] for lane in range(2)]
    by_id = [{}, {}]
    for lane in range(2):
        for record in lanes[lane]:
            if record["type"] in (1, 2):
                by_id[lane].setdefault(record["id"], []).append(record)
    seams = [mtb_model.decode(record) for record in results[("seam", 0)]]
    assert seams[-1]["type"] == 5 and len(seams) > 1
    previous = None
    for seam in seams[:-1]:
        assert (seam["id_a"], seam["id_b"]) != previous
        previous = (seam["id_a"], seam["id_b"])
        assert abs(seam["row_a"] - seam["row_b"]) <= 1
        assert seam["level_a"] == image[seam["row_a"]][255]
        assert seam["level_b"] == image[seam["row_b"]][256]
        assert brute_force.resolve(by_id[0], seam["id_a"], seam["row_a"])["level"] == seam["level_a"]
        assert brute_force.resolve(by_id[1], seam["id_b"], seam["row_b"])["level"] == seam["level_b"]


def test_flat_seam_sends_one_pair():
    results = mtb_model.run_frames([[[7] * 512] * 4], mtb_model.Config(0, 0, 512, 4), rules=mtb_model.PROPOSED)
    types = [mtb_model.decode(record)["type"] for record in results[("seam", 0)]]
    assert types == [3, 5]


def test_frame_tags_count_processed_frames():
    frames = [[[index % 3] * 4] for index in range(17)]
    results = mtb_model.run_frames(frames, mtb_model.Config(0, 0, 4, 1), rules=mtb_model.PROPOSED)
    ends = [mtb_model.decode(record) for record in results[("lane", 0)] if mtb_model.decode(record)["type"] == 4]
    assert [end["tag"] for end in ends] == list(range(16)) + [0]
    disabled = mtb_model.run_frames(frames, mtb_model.Config(0, 0, 4, 1, enable=False), rules=mtb_model.PROPOSED)
    assert all(records == [] for records in disabled.values())


# Case files

def test_case_files_are_consistent():
    rng = random.Random(8)
    config = mtb_model.Config(0, 0, 600, 3)
    frames = [gen_cases.random_levels(rng, 600, 3, [1, 2, 3]) for _ in range(2)]
    texts, results, _ = gen_cases.case_files(config, frames)
    lines = {kind: text.splitlines() for kind, text in texts.items()}
    for kind in lines:
        assert lines[kind][0].startswith("// Generated by model/gen_cases.py")
    meta = [int(line, 16) for line in lines["meta"][1:]]
    records = [int(line, 16) for line in lines["exp"][1:]]
    assert meta[0] == len(lines["stim"]) - 1 == 1800
    assert meta[1] == 2
    assert len(meta) == 2 + 2 * 9
    assert sum(meta[3::2]) == len(records)
    for index, (kind, number) in enumerate(mtb_model.sources()):
        first, count = meta[2 + 2 * index], meta[3 + 2 * index]
        for record in records[first:first + count]:
            fields = mtb_model.decode(record)
            assert fields["index"] == number
            assert (fields["type"] in (3, 5)) == (kind == "seam")
    assert all(len(line) == 5 for line in lines["stim"][1:])
    assert all(len(line) == 32 for line in lines["exp"][1:])
    assert lines["cfg"][1:] == ["0200000000", "0300000000", "0400000258", "0500000003", "0100000001"]


@pytest.mark.parametrize("run", ["roi", "random", "seams", "short"])
def test_committed_cases_match_the_model(run):
    for name, config, frames in gen_cases.CASES[run]():
        texts, _, _ = gen_cases.case_files(config, frames)
        for kind, text in texts.items():
            path = os.path.join(gen_cases.CASE_DIRECTORY, f"{name}.{kind}.hex")
            assert os.path.exists(path), f"{path} is missing; run model/gen_cases.py"
            with open(path) as handle:
                assert handle.read() == text, f"{path} is stale; run model/gen_cases.py"


def test_seam_repeat_is_judged_within_one_row():
    # Lane 0's ID 1 names a new node in row 2, so the pair (1, 1) of row 2 is not the pair (1, 1) sent in row 1
    image = [[0] * 512 for _ in range(3)]
    for row, value in enumerate([1, 0, 1]):
        image[row][255] = value
    for row, value in enumerate([0, 1, 1]):
        image[row][256] = value
    results = mtb_model.run_frames([image], mtb_model.Config(0, 0, 512, 3))
    pairs = [mtb_model.decode(record) for record in results[("seam", 0)]]
    assert any(pair["type"] == 3 and pair["row_a"] == 2 and pair["level_a"] == 1 for pair in pairs)


def test_merge_follows_a_node_opened_earlier_in_the_row():
    # A row 10, 50, 20 under level-30 pixels: node 50 is joined to 30 before its row parent 20 exists
    image = [[30, 30, 30], [10, 50, 20]]
    assert brute_force.check_image(image) == []


def test_closing_an_inherited_node_keeps_its_area_and_parent():
    # Node A (5) inherits its ID in rows 1 and 2 and must keep parent B (4), area 3 and B's area 5
    image = [[3, 4, 5, 4, 3], [3, 3, 5, 3, 3], [3, 3, 5, 3, 3]]
    assert brute_force.check_image(image) == []
    records = [mtb_model.decode(record) for record in mtb_model.run_lane(image).records]
    nodes = {record["level"]: record for record in records if record["type"] == 1}
    assert nodes[5]["area"] == 3 and nodes[4]["area"] == 5 and nodes[3]["area"] == 15


# Short frames

def short_frames(rng, cuts, width=600, height=4, x0=2, y0=1):
    """Return a configuration and ISP frames, each cut after (lines, pixels) of its ISP lines."""
    config = mtb_model.Config(x0, y0, width, height)
    frames = []
    for lines, pixels in cuts:
        roi = gen_cases.random_levels(rng, width, height, [10, 11, 40, 200])
        frame = gen_cases.embed(roi, x0, y0, width + 10, height + 2, rng)
        frames.append(frame if lines is None else gen_cases.cut_frame(frame, lines, pixels))
    return config, frames


def frame_records(results, tag):
    return {source: [record for record in records if mtb_model.decode(record)["tag"] == tag]
            for source, records in results.items()}


def test_cut_in_mid_row_leaves_the_left_lanes_one_row_longer():
    rng = random.Random(21)
    # ROI row 2 is ISP line 3 and stops at ROI column 300, inside lane 1
    config, frames = short_frames(rng, [(3, 2 + 300), (None, 0)])
    results = mtb_model.run_frames(frames, config)
    ends = [mtb_model.decode(results[("lane", lane)][-1]) for lane in range(3)]
    assert [end["type"] for end in ends] == [4, 4, 4]
    first = [mtb_model.decode(record) for record in frame_records(results, 0)[("lane", 0)]][-1]
    assert (first["last_row"], first["short"]) == (2, 1)
    for lane in (1, 2):
        end = [mtb_model.decode(record) for record in frame_records(results, 0)[("lane", lane)]][-1]
        assert (end["last_row"], end["short"], end["overflow"]) == (1, 1, 0)

    # Every short stripe still gives its max-tree, and every node leaves by its last row
    roi = mtb_model.crop(frames[0], config)
    for lane, rows in ((0, 3), (1, 2), (2, 2)):
        stripe = [line[256 * lane:256 * lane + config.lane_width(lane)] for line in roi[:rows]]
        records = frame_records(results, 0)[("lane", lane)]
        assert brute_force.compare(stripe, records, 256 * lane) == []
        assert max(mtb_model.decode(record).get("bottom", 0) for record in records) == rows - 1

    # Seam 0 pairs row 2 of lane 0 only with row 1 of lane 1, and both seams end short
    seam = [mtb_model.decode(record) for record in frame_records(results, 0)[("seam", 0)]]
    assert all(record["row_b"] <= 1 and record["row_a"] - record["row_b"] <= 1 for record in seam[:-1])
    assert any(record["row_a"] == 2 for record in seam[:-1])
    assert [(record["type"], record["short"]) for record in seam[-1:]] == [(5, 1)]
    assert mtb_model.decode(frame_records(results, 0)[("seam", 1)][-1])["short"] == 1


def test_frame_after_a_short_frame_starts_clean():
    rng = random.Random(22)
    config, frames = short_frames(rng, [(3, 2 + 300), (2, 0), (None, 0)])
    results = mtb_model.run_frames(frames, config)
    alone = mtb_model.run_frames(frames[2:], config)
    for source, records in alone.items():
        retagged = [record | (2 << 120) for record in records]
        assert frame_records(results, 2)[source] == retagged, source
    ends = [mtb_model.decode(frame_records(results, 2)[("seam", seam)][-1]) for seam in range(2)]
    assert [end["short"] for end in ends] == [0, 0]


def test_cut_at_a_row_boundary_and_in_the_last_row():
    rng = random.Random(23)
    # The first frame stops after ROI row 1. The second stops in ROI row 3, its last, at lane 2's first column.
    config, frames = short_frames(rng, [(3, 0), (4, 2 + 512), (None, 0)])
    results = mtb_model.run_frames(frames, config)
    ends = [[mtb_model.decode(record) for record in frame_records(results, tag)[("lane", lane)]][-1]
            for tag in (0, 1) for lane in range(3)]
    assert [(end["last_row"], end["short"]) for end in ends] == [(1, 1), (1, 1), (1, 1), (3, 0), (3, 0), (2, 1)]
    seam_ends = [mtb_model.decode(frame_records(results, 1)[("seam", seam)][-1]) for seam in range(2)]
    assert [end["short"] for end in seam_ends] == [0, 1]


def test_cut_before_the_roi_gives_end_records_alone():
    rng = random.Random(24)
    # One ISP line above the ROI, then the first pixels of ROI row 0 before the ROI's left column
    config, frames = short_frames(rng, [(1, 2), (None, 0)])
    results = frame_records(mtb_model.run_frames(frames, config), 0)
    for lane in range(3):
        assert [mtb_model.decode(record) for record in results[("lane", lane)]] == [
            {"type": 4, "tag": 0, "index": lane, "last_row": mtb_model.NO_ROW, "overflow": 0, "active_lanes": 3,
             "short": 1}]
    for seam in range(2):
        assert results[("seam", seam)] == [mtb_model.seam_end_record(0, seam, short=True)]


def test_stream_keeps_a_cut_line_without_tlast():
    frames = [[[1, 2, 3, 4], mtb_model.CutLine([5, 6])], [[7, 8]]]
    beats = mtb_model.beats_from_frames(frames)
    assert beats == [(True, False, 0x0201), (False, True, 0x0403), (False, False, 0x0605), (True, True, 0x0807)]
    rebuilt = mtb_model.frames_from_beats(beats)
    assert rebuilt == frames and isinstance(rebuilt[0][1], mtb_model.CutLine)


def test_short_lines_and_a_short_last_frame_are_refused():
    rng = random.Random(25)
    config, frames = short_frames(rng, [(None, 0)])
    narrow = [list(line) for line in frames[0]]
    narrow[2] = narrow[2][:100]
    with pytest.raises(mtb_model.ModelError):
        mtb_model.run_frames([narrow], config)
    with pytest.raises(mtb_model.ModelError):
        mtb_model.run_frames([gen_cases.cut_frame(frames[0], 3)], config)


def test_short_case_holds_the_cuts_it_needs():
    _, config, frames = next(gen_cases.case_short())
    rows = []
    for frame in frames:
        roi = mtb_model.crop(frame, config)
        rows.append([sum(1 for line in roi if len(line) >= 256 * lane + config.lane_width(lane))
                     for lane in range(config.active_lanes())])
    height = config.height
    assert any(len(set(row)) == 2 and max(row) == min(row) + 1 < height for row in rows)
    assert any(len(set(row)) == 1 and row[0] < height and row[0] > 0 for row in rows)
    assert any(max(row) == height and min(row) < height for row in rows)
    assert any(max(row) == 0 for row in rows)
    assert rows[-1] == [height] * config.active_lanes()
    assert any(rows[index] == [height] * config.active_lanes() and min(rows[index - 1]) < height
               for index in range(1, len(rows)))
    results = mtb_model.run_frames(frames, config)
    ends = [mtb_model.decode(record) for record in results[("lane", 0)] if mtb_model.decode(record)["type"] == 4]
    assert any(end["overflow"] and end["short"] for end in ends)
