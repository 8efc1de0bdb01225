# Lane schedule model tests

import os
import random
import sys

import pytest

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(REPOSITORY, "model"))

import gen_cases
import mtb_model
import schedule


def timed(frames, config, design="A"):
    lanes = schedule.run_case_lanes(frames, config)
    return lanes, schedule.run_coupled(lanes, schedule.DESIGNS[design], config)


def noisy_stripes(seed, width=512, height=6, spread=2):
    rng = random.Random(seed)
    image = [[128 + rng.randint(-spread, spread) for _ in range(width)] for _ in range(height)]
    return [image], mtb_model.Config(0, 0, width, height)


def named_counts(names, counts):
    return {name: count for name, count in zip(names, counts) if count}


# Hand-worked case

def test_one_row_gives_the_clocks_worked_out_from_the_rtl_states():
    # One row 3, 7, 3, 3: two creates, a push, a close into the stack's node, the end close, the root walk
    # and retirement of both nodes after the frame's only row
    lanes, timings = timed([[[3, 7, 3, 3]]], mtb_model.Config(0, 0, 4, 1))
    timing = timings[0]
    rows = named_counts(schedule.ROW_STATES, timing.row_counts)
    del rows["R_IDLE"]
    assert rows == {
        "R_COLUMN": 12, "R_OPEN": 2, "R_OPEN_DONE": 2, "R_MERGE": 3, "R_CLOSE_LOOP": 1,
        "R_RELEASE_ABOVE": 1, "R_RELEASE_CURRENT": 1, "R_END_CLOSE": 1, "R_ROOT": 3, "R_RETIRE": 10,
        "R_RETIRE_WAIT": 35, "R_FRAME_END": 1,
    }
    assert named_counts(schedule.MERGE_STATES, lanes[0].engine.state_counts) == {
        "S_START_X": 2, "S_START_Y": 1, "S_START_WAIT": 3, "S_X_DATA": 3, "S_Y_DATA": 1, "S_RESOLVE": 1,
        "S_LINK_WAIT": 1, "S_LINK": 1, "S_END": 1,
    }
    assert named_counts(schedule.RETIRE_STATES, timing.retire_counts) == {
        "T_PASS": 1, "T_SCAN": 18, "T_DRAIN": 1, "T_EMIT": 3, "T_NODE_WAIT1": 2, "T_NODE_WAIT2": 2,
        "T_NODE_DATA": 2, "T_PARENT_WAIT1": 1, "T_PARENT_WAIT2": 1, "T_PARENT_DATA": 1, "T_FOLD": 1,
        "T_PUSH": 1, "T_LANE_END": 1,
    }
    assert (timing.accesses, timing.writes) == (14, 5)


def test_two_rows_give_the_clocks_worked_out_from_the_built_rtl_states():
    # Rows 5, 2 and 5, 2: in row 1 both columns inherit. Column 0 has no top yet, so the lookup's last clock
    # in R_CANON_WAIT also makes the inherited node the top. Column 1 opens by rule 4, so that clock issues
    # the closing of the top into the inherited node. Row 0's closing links 5 to 2 in S_LINK_WAIT.
    lanes, timings = timed([[[5, 2], [5, 2]]], mtb_model.Config(0, 0, 2, 2), "B")
    timing = timings[0]
    rows = named_counts(schedule.ROW_STATES, timing.row_counts)
    del rows["R_IDLE"]
    assert rows == {
        "R_COLUMN": 21, "R_CLOSE_LOOP": 2, "R_OPEN": 4, "R_INHERIT": 2, "R_CANON_WAIT": 10, "R_OPEN_DONE": 2,
        "R_MERGE": 4, "R_RELEASE_ABOVE": 2, "R_RELEASE_CURRENT": 2, "R_END_CLOSE": 2, "R_ROOT": 6,
        "R_RETIRE": 20, "R_RETIRE_WAIT": 39, "R_FRAME_END": 1,
    }
    assert named_counts(schedule.MERGE_STATES, timing.engine_counts) == {
        "S_START_X": 6, "S_START_Y": 2, "S_START_WAIT": 8, "S_X_DATA": 8, "S_Y_DATA": 2, "S_RESOLVE": 2,
        "S_LINK_WAIT": 1, "S_END": 3,
    }

    # Row 0 scans no node. Row 1 scans the stamped group 0 and 15 empty groups, then retires node 0, which
    # folds into its parent, node 1, read after the fold, whose read behind node 0 was dropped.
    assert named_counts(schedule.BUILT_RETIRE_STATES, timing.retire_counts) == {
        "T_PASS": 2, "T_SCAN": 20, "T_DRAIN": 2, "T_EMIT": 9, "T_PARENT_WAIT1": 1, "T_PARENT_WAIT2": 1,
        "T_PARENT_DATA": 1, "T_FOLD": 1, "T_LANE_END": 1,
    }
    assert (timing.accesses, timing.writes) == (23, 7)


# Invariants

@pytest.mark.parametrize("design", sorted(schedule.DESIGNS))
def test_kinds_sum_to_the_total(design):
    frames, config = noisy_stripes(11)
    _, timings = timed(frames, config, design)
    for timing in timings:
        print(f"design {design} lane {timing.lane}: {timing.total} clocks")
        assert sum(timing.kinds) == timing.total
        assert sum(timing.row_counts) == timing.total
        assert min(timing.kinds) >= 0


@pytest.mark.parametrize("seed", [1, 2, 3])
def test_design_b_never_needs_more_clocks_than_a(seed):
    frames, config = noisy_stripes(seed, spread=1 + seed)
    lanes = schedule.run_case_lanes(frames, config)
    first = schedule.run_coupled(lanes, schedule.DESIGNS["A"], config)
    second = schedule.run_coupled(lanes, schedule.DESIGNS["B"], config)
    third = schedule.run_coupled(lanes, schedule.DESIGNS["B2"], config)
    for a, b, c in zip(first, second, third):
        print(f"seed {seed} lane {a.lane}: A {a.total - a.kinds[schedule.IDLE]}, "
              f"B {b.total - b.kinds[schedule.IDLE]}, B2 {c.total - c.kinds[schedule.IDLE]} busy clocks")
        assert b.total - b.kinds[schedule.IDLE] <= a.total - a.kinds[schedule.IDLE]
        assert c.total - c.kinds[schedule.IDLE] <= b.total - b.kinds[schedule.IDLE]
        assert b.writes == a.writes
        assert c.accesses == b.accesses
    for lane in lanes:
        for row in lane.rows:
            for op in row.ops:
                if op[0] == schedule.OP_ISSUE:
                    assert op[2].clocks["B"] <= op[2].clocks["A"]


@pytest.mark.parametrize("run", ["roi", "random", "shapes", "overflow"])
def test_records_equal_the_reference_model(run):
    for name, config, frames in gen_cases.CASES[run]():
        print(f"case {name}")
        lanes = schedule.run_case_lanes(frames, config)
        expected = mtb_model.run_frames(frames, config)
        for lane in lanes:
            assert lane.records == expected[("lane", lane.lane)], f"{name} lane {lane.lane}"


# Calibration on the sustained workload

# Lane 0 of the frozen RTL on the workload run, from the lane profile bind module
RTL_LANE0_CLOCKS = 713344
RTL_LANE0_ACCESSES = 307850
RTL_LANE0_WRITES = 68093
RTL_LANE0_STATES = {
    "R_CLOSE_LOOP": 82797, "R_OPEN": 62484, "R_CANON_WAIT": 150380, "R_OPEN_DONE": 58695, "R_MERGE": 113511,
    "R_END_CLOSE": 25377, "R_RETIRE_WAIT": 136554, "S_Z_DATA": 62936, "S_CHAIN_DATA": 19596, "S_END": 24040,
    "T_SCAN": 65902, "T_EMIT": 4143, "T_PARENT_DATA": 4935,
}


@pytest.fixture(scope="module")
def workload():
    frames = gen_cases.workload_frames()
    config = mtb_model.Config(0, 0, 1280, 64)
    print("running the workload, five lanes")
    return frames, config, schedule.run_case_lanes(frames, config)


def test_workload_clocks_follow_the_rtl_within_five_percent(workload):
    _, config, lanes = workload
    timings = schedule.run_coupled(lanes, schedule.DESIGNS["A"], config)
    timing = timings[0]
    counts = dict(zip(schedule.ROW_STATES, timing.row_counts))
    counts.update(zip(schedule.MERGE_STATES, lanes[0].engine.state_counts))
    counts.update(zip(schedule.RETIRE_STATES, timing.retire_counts))
    print(f"lane 0: {timing.total} clocks, {timing.accesses} accesses")
    assert abs(timing.total - RTL_LANE0_CLOCKS) <= 0.05 * RTL_LANE0_CLOCKS
    assert (timing.accesses, timing.writes) == (RTL_LANE0_ACCESSES, RTL_LANE0_WRITES)
    for state, measured in RTL_LANE0_STATES.items():
        assert abs(counts[state] - measured) <= 0.001 * measured, state


# Every lane of the built RTL on the workload run, from the lane profile bind module
BUILT_CLOCKS = 664677
BUILT_ACCESSES = (312036, 326561, 300660, 296150, 299894)
BUILT_WRITES = (68093, 72541, 68497, 66046, 66167)
BUILT_LANE0_STATES = {
    "R_CLOSE_LOOP": 81001, "R_OPEN": 60376, "R_INHERIT": 36134, "R_CANON_WAIT": 145247, "R_OPEN_DONE": 49293,
    "R_MERGE": 111786, "R_END_CLOSE": 25302, "R_RETIRE_WAIT": 108972, "S_Z_DATA": 62936, "S_CHAIN_DATA": 19596,
    "S_LINK": 6796, "S_END": 21208, "T_SCAN": 60232, "T_DRAIN": 3811, "T_EMIT": 19800, "T_PARENT_DATA": 4935,
    "T_PUSH": 6723,
}


def test_workload_clocks_follow_the_built_rtl_within_five_percent(workload):
    _, config, lanes = workload
    timings = schedule.run_coupled(lanes, schedule.DESIGNS["B"], config)
    for timing in timings:
        print(f"lane {timing.lane}: {timing.total} clocks, {timing.accesses} accesses")
        assert abs(timing.total - BUILT_CLOCKS) <= 0.05 * BUILT_CLOCKS
        assert abs(timing.accesses - BUILT_ACCESSES[timing.lane]) <= 0.001 * BUILT_ACCESSES[timing.lane]
        assert timing.writes == BUILT_WRITES[timing.lane]
    timing = timings[0]
    counts = dict(zip(schedule.ROW_STATES, timing.row_counts))
    counts.update(zip(schedule.MERGE_STATES, timing.engine_counts))
    counts.update(zip(schedule.BUILT_RETIRE_STATES, timing.retire_counts))
    for state, measured in BUILT_LANE0_STATES.items():
        assert abs(counts[state] - measured) <= 0.001 * measured, state
