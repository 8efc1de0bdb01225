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
    for a, b in zip(first, second):
        print(f"seed {seed} lane {a.lane}: A {a.total - a.kinds[schedule.IDLE]}, "
              f"B {b.total - b.kinds[schedule.IDLE]} busy clocks")
        assert b.total - b.kinds[schedule.IDLE] <= a.total - a.kinds[schedule.IDLE]
        assert b.accesses == a.accesses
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


def test_workload_clocks_follow_the_rtl_within_five_percent():
    frames = gen_cases.workload_frames()
    config = mtb_model.Config(0, 0, 1280, 64)
    print("running the workload, five lanes")
    lanes, timings = timed(frames, config)
    timing = timings[0]
    counts = dict(zip(schedule.ROW_STATES, timing.row_counts))
    counts.update(zip(schedule.MERGE_STATES, lanes[0].engine.state_counts))
    counts.update(zip(schedule.RETIRE_STATES, timing.retire_counts))
    print(f"lane 0: {timing.total} clocks, {timing.accesses} accesses")
    assert abs(timing.total - RTL_LANE0_CLOCKS) <= 0.05 * RTL_LANE0_CLOCKS
    assert (timing.accesses, timing.writes) == (RTL_LANE0_ACCESSES, RTL_LANE0_WRITES)
    for state, measured in RTL_LANE0_STATES.items():
        assert abs(counts[state] - measured) <= 0.001 * measured, state
