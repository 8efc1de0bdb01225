# Lane schedule model

import argparse
import os
import sys
import time
from collections import OrderedDict, deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
import mtb_model

NUM_IDS = mtb_model.NUM_IDS
AREA_MASK = (1 << 19) - 1

# Row tree states, in the order of the RTL's enum (the frozen RTL lacks R_CUT, which the workload never uses)
ROW_STATES = ("R_IDLE", "R_COLUMN", "R_CLOSE_LOOP", "R_COVER", "R_OPEN", "R_INHERIT", "R_CANON_WAIT",
              "R_OPEN_DONE", "R_MERGE", "R_STORE", "R_RELEASE_ABOVE", "R_RELEASE_CURRENT", "R_END_CLOSE",
              "R_ROOT", "R_RETIRE", "R_RETIRE_WAIT", "R_FRAME_END", "R_SKIP", "R_CUT")
(R_IDLE, R_COLUMN, R_CLOSE_LOOP, R_COVER, R_OPEN, R_INHERIT, R_CANON_WAIT, R_OPEN_DONE, R_MERGE, R_STORE,
 R_RELEASE_ABOVE, R_RELEASE_CURRENT, R_END_CLOSE, R_ROOT, R_RETIRE, R_RETIRE_WAIT, R_FRAME_END,
 R_SKIP, R_CUT) = range(len(ROW_STATES))

# Merge engine states
MERGE_STATES = ("S_IDLE", "S_START_X", "S_START_Y", "S_START_WAIT", "S_X_DATA", "S_Y_DATA", "S_RESOLVE",
                "S_CHAIN_WAIT1", "S_CHAIN_WAIT2", "S_CHAIN_DATA", "S_BEGIN", "S_Z_WAIT1", "S_Z_WAIT2",
                "S_Z_DATA", "S_LINK_WAIT", "S_LINK", "S_END")
(S_IDLE, S_START_X, S_START_Y, S_START_WAIT, S_X_DATA, S_Y_DATA, S_RESOLVE, S_CHAIN_WAIT1, S_CHAIN_WAIT2,
 S_CHAIN_DATA, S_BEGIN, S_Z_WAIT1, S_Z_WAIT2, S_Z_DATA, S_LINK_WAIT, S_LINK, S_END) = range(len(MERGE_STATES))

# Retirement states of the frozen RTL
RETIRE_STATES = ("T_IDLE", "T_PASS", "T_SCAN", "T_DRAIN", "T_EMIT", "T_NODE_WAIT1", "T_NODE_WAIT2",
                 "T_NODE_DATA", "T_PARENT_WAIT1", "T_PARENT_WAIT2", "T_PARENT_DATA", "T_FOLD", "T_PUSH",
                 "T_LANE_END")
(T_IDLE, T_PASS, T_SCAN, T_DRAIN, T_EMIT, T_NODE_WAIT1, T_NODE_WAIT2, T_NODE_DATA, T_PARENT_WAIT1,
 T_PARENT_WAIT2, T_PARENT_DATA, T_FOLD, T_PUSH, T_LANE_END) = range(len(RETIRE_STATES))

# Retirement states of the built RTL, which reads the sorted entries back to back
BUILT_RETIRE_STATES = ("T_IDLE", "T_PASS", "T_SCAN", "T_DRAIN", "T_EMIT", "T_PARENT_WAIT1", "T_PARENT_WAIT2",
                       "T_PARENT_DATA", "T_FOLD", "T_PUSH", "T_LANE_END")
(BUILT_IDLE, BUILT_PASS, BUILT_SCAN, BUILT_DRAIN, BUILT_EMIT, BUILT_PARENT_WAIT1, BUILT_PARENT_WAIT2,
 BUILT_PARENT_DATA, BUILT_FOLD, BUILT_PUSH, BUILT_LANE_END) = range(len(BUILT_RETIRE_STATES))

OP_CREATE, OP_CANON, OP_CLOSE, OP_MERGE, OP_ROOT = 1, 2, 3, 4, 5

# Kinds of lane clocks
KINDS = ("stack work", "open", "closing", "merge start", "ancestor step", "alias", "retirement", "idle")
STACK, OPEN, CLOSING, MERGE_START, ANCESTOR, ALIAS, RETIREMENT, IDLE = range(len(KINDS))

ROW_STATE_KIND = {
    R_IDLE: IDLE, R_COLUMN: STACK, R_CLOSE_LOOP: STACK, R_COVER: STACK, R_OPEN: OPEN, R_INHERIT: OPEN,
    R_CANON_WAIT: OPEN, R_OPEN_DONE: STACK, R_MERGE: MERGE_START, R_STORE: STACK, R_RELEASE_ABOVE: STACK,
    R_RELEASE_CURRENT: STACK, R_END_CLOSE: STACK, R_ROOT: ANCESTOR, R_RETIRE: ANCESTOR,
    R_RETIRE_WAIT: RETIREMENT, R_FRAME_END: STACK, R_SKIP: STACK, R_CUT: STACK,
}

BASE_KIND = {OP_CANON: OPEN, OP_CLOSE: CLOSING, OP_MERGE: MERGE_START, OP_ROOT: ANCESTOR}

# Word fields: alias, has parent, parent, level, area, top, left, right
ALIAS_BIT, HAS_PARENT, PARENT, LEVEL, AREA, TOP, LEFT, RIGHT = range(8)
EMPTY_WORD = (0, 0, 0, 0, 0, 0, 0, 0)

# Clocks from taking a row to its first column decision, through the stripe buffer, row map and window
FILL_WITH_ABOVE = 9
FILL_WITHOUT_ABOVE = 8

# Coupling of the lanes through the distributor and the record chain
# The run starts at the first pixel beat. The bench's reset and configuration before it, and its drain
# after the last record, are not modelled and show as idle clocks that the model lacks.
FIRST_BEAT = 12
ROW_DONE_LATENCY = 2
CREDIT_LATENCY = 3
CREDITS = 4
HOLD_LATENCY = 6
RUN_TAIL = 40

# Node words held by the word cache of design D
CACHE_ENTRIES = 8


class Design:
    """A lane microarchitecture, given by the schedule rules that differ from the frozen RTL."""

    def __init__(self, name, title, queue_depth=1, retire="rtl", stack_refetch=5, sort_depth=16, states="A",
                 takes="idle", canon_direct=False):
        self.name = name
        self.title = title
        self.queue_depth = queue_depth
        self.retire = retire
        self.stack_refetch = stack_refetch
        self.sort_depth = sort_depth
        self.states = states
        self.takes = takes
        self.canon_direct = canon_direct


# Engine states: "A" as frozen, "B" as built. Takes: the engine takes the next command only in S_IDLE
# ("idle"), also in an S_BEGIN that ends a walk with the port free ("begin"), or in every last state that
# leaves the port free ("free").
DESIGNS = {
    "A": Design("A", "frozen RTL"),
    "B": Design("B", "built RTL: find-first scan, back-to-back retirement reads, fewer idle engine states",
                retire="built", states="B", takes="begin", canon_direct=True),
    "B2": Design("B2", "B with the next command taken in every last engine state that leaves the port free",
                 retire="built", states="B", takes="free", canon_direct=True),
    "C": Design("C", "B with a pipelined node table port and a sort buffer of 32", retire="pipelined",
                sort_depth=32, canon_direct=True),
    "D": Design("D", "C with a word cache of eight nodes", retire="pipelined", sort_depth=32, canon_direct=True),
}


class Command:
    """One node engine command with its clocks in each design and the port accesses it makes."""

    __slots__ = ("op", "clocks", "kinds", "reads", "writes", "states", "built_states", "hits", "begin_end",
                 "begin_stamps", "free_end", "resolve_end")

    def __init__(self, op):
        self.op = op
        self.clocks = {}
        self.kinds = {}
        self.reads = 0
        self.writes = 0
        self.states = None
        self.built_states = None
        self.hits = 0
        self.begin_end = False
        self.begin_stamps = False
        self.free_end = False
        self.resolve_end = False


class RetirePass:
    """One pass of the retirement scan and the entries that it retires."""

    __slots__ = ("scanned", "drain", "entries", "candidates", "unstamped", "stamped_groups", "last_candidate",
                 "parent_next")

    def __init__(self, scanned, drain, entries, candidates):
        self.scanned = scanned
        self.drain = drain
        self.entries = entries
        self.candidates = candidates
        self.unstamped = 0
        self.stamped_groups = None
        self.last_candidate = False
        self.parent_next = []


# Node engine, state by state as the RTL steps it

class Engine:
    def __init__(self, table, stamp):
        self.table = table
        self.stamp = stamp
        self.cache = OrderedDict()
        self.state_counts = [0] * len(MERGE_STATES)
        self.result_id = 0
        self.left_covered = False

    def execute(self, op, a, a_level, b, b_level, has_b, count, left, right, row, limited_command, floor):
        """Run one command to its end and return its Command summary."""
        table = self.table
        stamp = self.stamp
        command = Command(op)
        kinds = [0] * len(KINDS)
        base = BASE_KIND.get(op, OPEN)

        # Take the command in S_IDLE
        if op == OP_CREATE:
            table[a] = (0, 0, 0, a_level, 0, row, left, left)
            touch(self.cache, a)
            stamp[a] = True
            command.writes = 1
            command.states = ()
            command.built_states = ()
            self.finish(command, kinds, {}, 0, 0)
            return command
        pending = {}
        reads = 1
        writes = 0
        latencies = {"x": [], "y": [], "cx": [], "cy": [], "walk": [], "compress": []}
        cache = self.cache

        def fetch(node, category):
            word = table[node]
            if category == "z":
                category = "compress" if word[ALIAS_BIT] else "walk"
            hit = node in cache
            if hit:
                cache.move_to_end(node)
            else:
                cache[node] = True
                if len(cache) > CACHE_ENTRIES:
                    cache.popitem(last=False)
            latencies[category].append(1 if hit else 3)
            return word

        if op == OP_CANON or op == OP_ROOT:
            pending[3] = fetch(a, "x")
            state = S_START_X
        elif op == OP_CLOSE:
            pending[3] = fetch(a, "x")
            state = S_START_Y if has_b else S_START_X
        else:
            pending[3] = fetch(a if a_level >= b_level else b, "x")
            state = S_START_Y
        has_y = op == OP_MERGE or (op == OP_CLOSE and has_b)
        limited = op == OP_MERGE and limited_command
        limit = b_level if op == OP_MERGE else a_level
        close_pending = op == OP_CLOSE
        root_equal = True
        chain_y = False
        chain_x_early = False
        x_dirty = False
        y_dirty = False
        y_alias = False
        compressed = False
        if op == OP_MERGE and a_level < b_level:
            x_id, x_level, y_id, y_level, x_side_b = b, b_level, a, a_level, True
        else:
            x_id, x_level, y_id, y_level, x_side_b = a, a_level, b, b_level, False
        x_word = EMPTY_WORD
        y_word = EMPTY_WORD
        z_id = 0
        data = EMPTY_WORD
        move_area = 0
        queue_valid = False
        queue_id = 0
        queue_word = EMPTY_WORD
        x_stamp = not limited or x_level <= limit
        y_stamp = not limited or y_level <= limit

        # Details that the other designs need
        walk_reads = 0
        states = []
        cycle = 0

        # The built engine writes a link that moves nothing in S_LINK_WAIT when no held write has the port,
        # and ends a walk without S_END when nothing is left to write
        built = []
        built_free = []
        plain_link = False
        begin_same = False
        while state != S_IDLE:
            cycle += 1
            states.append(state)
            used = reads + writes
            dropped = False
            if state == S_LINK and plain_link:
                dropped = True
            elif state == S_END and not queue_valid and not x_dirty and not y_dirty:
                dropped = True
            elif state == S_BEGIN:
                begin_same = x_id == y_id
            if cycle in pending:
                data = pending.pop(cycle)

            # Send a held write first
            if queue_valid:
                table[queue_id] = queue_word
                writes += 1
                touch(cache, queue_id)
            queue_load = False
            queue_load_word = None
            next_state = state
            next_move_area = (y_word[AREA] + x_word[AREA]) & AREA_MASK
            levels_equal = x_word[LEVEL] == y_word[LEVEL]
            x_compressed = x_word if not compressed else x_word[:PARENT] + (z_id,) + x_word[PARENT + 1:]
            x_write_needed = x_dirty or compressed

            if state == S_START_X:
                kinds[ANCESTOR if op == OP_ROOT else base] += 1
                next_state = S_START_WAIT
            elif state == S_START_Y:
                kinds[base] += 1
                pending[cycle + 3] = fetch(y_id, "y")
                reads += 1
                next_state = S_START_WAIT
            elif state == S_START_WAIT:
                kinds[ANCESTOR if op == OP_ROOT else base] += 1
                next_state = S_X_DATA
            elif state == S_X_DATA:
                kinds[ANCESTOR if op == OP_ROOT else base] += 1
                if op == OP_ROOT:
                    if not data[HAS_PARENT]:
                        next_state = S_IDLE
                    else:
                        pending[cycle + 3] = fetch(data[PARENT], "z")
                        reads += 1
                        next_state = S_Z_WAIT1
                    z_id = data[PARENT]
                elif data[ALIAS_BIT]:
                    pending[cycle + 3] = fetch(data[PARENT], "cx")
                    reads += 1
                    next_state = S_Y_DATA if has_y else S_CHAIN_WAIT1
                    x_id = data[PARENT]
                    chain_y = False
                    chain_x_early = has_y
                elif op == OP_CANON:
                    stamp[x_id] = True
                    next_state = S_IDLE
                elif not has_y:
                    next_state = S_RESOLVE
                else:
                    next_state = S_Y_DATA
                x_word = data
            elif state == S_Y_DATA:
                kinds[base] += 1
                issue = False
                if chain_x_early:
                    next_state = S_CHAIN_WAIT2
                elif data[ALIAS_BIT]:
                    pending[cycle + 3] = fetch(data[PARENT], "cy")
                    reads += 1
                    next_state = S_CHAIN_WAIT1
                elif x_id == y_id:
                    next_state = S_END
                else:
                    if x_stamp:
                        stamp[x_id] = True
                    if y_stamp:
                        stamp[y_id] = True
                    if not x_word[HAS_PARENT]:
                        next_state = S_LINK_WAIT
                    elif x_word[PARENT] == y_id:
                        next_state = S_END
                    else:
                        pending[cycle + 3] = fetch(x_word[PARENT], "z")
                        reads += 1
                        issue = True
                        next_state = S_Z_WAIT1
                new_x_word = x_word
                if not chain_x_early and close_pending:
                    new_x_word = close_into(x_word, count, left, right)
                    close_pending = False
                    x_dirty = True
                if chain_x_early:
                    y_alias = bool(data[ALIAS_BIT])
                elif data[ALIAS_BIT]:
                    y_alias = True
                    y_id = data[PARENT]
                    chain_y = True
                elif issue:
                    z_id = x_word[PARENT]
                chain_x_early = False
                y_word = data
                x_word = new_x_word
            elif state == S_RESOLVE:
                kinds[base] += 1
                if has_y and y_alias:
                    pending[cycle + 3] = fetch(y_word[PARENT], "cy")
                    reads += 1
                    next_state = S_CHAIN_WAIT1
                    y_id = y_word[PARENT]
                    chain_y = True
                else:
                    if op == OP_CANON:
                        stamp[x_id] = True
                        next_state = S_IDLE
                    elif not has_y:
                        next_state = S_END
                    else:
                        next_state = S_BEGIN
                    if close_pending:
                        close_pending = False
                        x_dirty = True
                        x_word = close_into(x_word, count, left, right)
            elif state == S_CHAIN_WAIT1:
                kinds[ALIAS] += 1
                next_state = S_CHAIN_WAIT2
            elif state == S_CHAIN_WAIT2:
                kinds[ALIAS] += 1
                next_state = S_CHAIN_DATA
            elif state == S_CHAIN_DATA:
                kinds[ALIAS] += 1
                if data[ALIAS_BIT]:
                    pending[cycle + 3] = fetch(data[PARENT], "cy" if chain_y else "cx")
                    reads += 1
                    next_state = S_CHAIN_WAIT1
                else:
                    next_state = S_RESOLVE
                if chain_y:
                    y_alias = bool(data[ALIAS_BIT])
                    if data[ALIAS_BIT]:
                        y_id = data[PARENT]
                    y_word = data
                else:
                    if data[ALIAS_BIT]:
                        x_id = data[PARENT]
                    x_word = data
            elif state == S_BEGIN:
                kinds[base] += 1
                if x_id == y_id:
                    next_state = S_END
                else:
                    if x_stamp:
                        stamp[x_id] = True
                    if y_stamp:
                        stamp[y_id] = True
                    if not x_word[HAS_PARENT]:
                        next_state = S_LINK_WAIT
                    elif x_word[PARENT] == y_id:
                        next_state = S_END
                    else:
                        pending[cycle + 3] = fetch(x_word[PARENT], "z")
                        reads += 1
                        z_id = x_word[PARENT]
                        next_state = S_Z_WAIT1
            elif state == S_Z_WAIT1 or state == S_Z_WAIT2:
                # The kind of a step is known when its word arrives
                next_state = S_Z_WAIT2 if state == S_Z_WAIT1 else S_Z_DATA
            elif state == S_Z_DATA:
                kinds[ALIAS if data[ALIAS_BIT] else ANCESTOR] += 3
                if not data[ALIAS_BIT]:
                    walk_reads += 1
                if op == OP_ROOT:
                    if root_equal and data[LEVEL] == limit:
                        stamp[z_id] = True
                        if not data[HAS_PARENT]:
                            next_state = S_IDLE
                        else:
                            pending[cycle + 3] = fetch(data[PARENT], "z")
                            reads += 1
                            next_state = S_Z_WAIT1
                        x_id = z_id
                        z_id = data[PARENT]
                        x_word = data
                    else:
                        root_equal = False
                        if data[ALIAS_BIT]:
                            pending[cycle + 3] = fetch(data[PARENT], "z")
                            reads += 1
                            next_state = S_Z_WAIT1
                            z_id = data[PARENT]
                            compressed = True
                        elif data[LEVEL] < floor or not data[HAS_PARENT]:
                            if compressed:
                                table[x_id] = x_compressed
                                writes += 1
                                touch(cache, x_id)
                            next_state = S_IDLE
                            x_id = z_id
                            z_id = data[PARENT]
                            compressed = False
                            x_word = data
                        else:
                            pending[cycle + 3] = fetch(data[PARENT], "z")
                            reads += 1
                            queue_load = compressed
                            queue_load_word = x_compressed
                            next_state = S_Z_WAIT1
                            queue_target = x_id
                            x_id = z_id
                            z_id = data[PARENT]
                            compressed = False
                            x_word = data
                elif data[ALIAS_BIT]:
                    pending[cycle + 3] = fetch(data[PARENT], "z")
                    reads += 1
                    next_state = S_Z_WAIT1
                    z_id = data[PARENT]
                    compressed = True
                elif z_id == y_id:
                    queue_load = x_write_needed
                    queue_load_word = x_compressed
                    queue_target = x_id
                    next_state = S_END if (x_write_needed or y_dirty) else S_IDLE
                    x_dirty = False
                    compressed = False
                    x_word = x_compressed
                else:
                    if not limited or data[LEVEL] <= limit:
                        stamp[z_id] = True
                    z_above = data[LEVEL] > y_word[LEVEL] or (data[LEVEL] == y_word[LEVEL] and not x_side_b)
                    if z_above:
                        queue_load = x_write_needed
                        queue_load_word = x_compressed
                        queue_target = x_id
                        if not data[HAS_PARENT]:
                            next_state = S_LINK_WAIT
                        elif data[PARENT] == y_id:
                            next_state = S_END if (x_write_needed or y_dirty) else S_IDLE
                        else:
                            pending[cycle + 3] = fetch(data[PARENT], "z")
                            reads += 1
                            next_state = S_Z_WAIT1
                        x_id = z_id
                        x_dirty = False
                        z_id = data[PARENT]
                        compressed = False
                        x_word = data
                    else:
                        x_linked = (1 if levels_equal else 0, 1, y_id) + x_compressed[LEVEL:]
                        queue_load = True
                        queue_load_word = x_linked
                        queue_target = x_id
                        if not y_word[HAS_PARENT]:
                            next_state = S_LINK_WAIT
                        elif y_word[PARENT] == z_id:
                            next_state = S_END
                        else:
                            pending[cycle + 3] = fetch(y_word[PARENT], "z")
                            reads += 1
                            next_state = S_Z_WAIT1
                        new_x_word = moved_into(y_word, x_word, move_area) if levels_equal else y_word
                        x_id = y_id
                        x_dirty = y_dirty or levels_equal
                        y_id = z_id
                        y_dirty = False
                        x_side_b = not x_side_b
                        z_id = y_word[PARENT]
                        compressed = False
                        x_word = new_x_word
                        y_word = data
            elif state == S_LINK_WAIT:
                kinds[ANCESTOR if walk_reads else base] += 1
                plain_link = not levels_equal and not queue_valid
                next_state = S_LINK
            elif state == S_LINK:
                kinds[ANCESTOR if walk_reads else base] += 1
                x_linked = (1 if levels_equal else 0, 1, y_id) + x_compressed[LEVEL:]
                table[x_id] = x_linked
                writes += 1
                touch(cache, x_id)
                next_state = S_END if (levels_equal or y_dirty) else S_IDLE
                if levels_equal:
                    y_word = moved_into(y_word, x_word, move_area)
                x_dirty = False
                y_dirty = y_dirty or levels_equal
            elif state == S_END:
                kinds[ANCESTOR if walk_reads else base] += 1
                if queue_valid:
                    next_state = S_END if (x_dirty or y_dirty) else S_IDLE
                elif x_dirty:
                    table[x_id] = x_word
                    writes += 1
                    touch(cache, x_id)
                    if not y_dirty:
                        next_state = S_IDLE
                    x_dirty = False
                else:
                    if y_dirty:
                        table[y_id] = y_word
                        writes += 1
                        touch(cache, y_id)
                    next_state = S_IDLE
                    y_dirty = False

            queue_valid = queue_load
            if queue_load:
                queue_id = queue_target
                queue_word = queue_load_word
            move_area = next_move_area
            if not dropped:
                built.append(state)
                built_free.append(reads + writes == used and not queue_valid
                                  and not (state == S_LINK_WAIT and plain_link))
            state = next_state

        if queue_valid:
            table[queue_id] = queue_word
            writes += 1
            touch(cache, queue_id)
        self.result_id = x_id
        self.left_covered = x_word[LEFT] <= left
        command.reads = reads
        command.writes = writes
        command.states = states
        command.built_states = tuple(built)
        command.free_end = built_free[-1]
        command.begin_end = built[-1] == S_BEGIN
        command.begin_stamps = command.begin_end and not begin_same
        command.resolve_end = op == OP_CANON and built[-1] == S_RESOLVE
        self.finish(command, kinds, latencies, walk_reads, len(states) - len(built))
        return command

    def finish(self, command, kinds, latencies, walk_reads, dropped):
        counts = self.state_counts
        for state in command.states:
            counts[state] += 1
        op = command.op
        base = BASE_KIND.get(op, OPEN)
        clocks = len(command.states)
        command.clocks["A"] = clocks
        command.kinds["A"] = tuple(kinds)

        # The built engine drops a link's S_LINK and an empty S_END, both of the walk's last kind
        trimmed = list(kinds)
        trimmed[ANCESTOR if walk_reads else base] -= dropped
        for name in ("B", "B2"):
            command.clocks[name] = clocks - dropped
            command.kinds[name] = tuple(trimmed)

        # Pipelined port: only dependent reads wait, both start chains overlap, writes are buffered
        links = command.states.count(S_LINK)
        command.hits = sum(1 for values in latencies.values() for value in values if value == 1)
        for name in ("C", "D"):
            pipelined = pipelined_kinds(op, base, latencies, links, name == "D")
            command.clocks[name] = sum(pipelined)
            command.kinds[name] = tuple(pipelined)


def pipelined_kinds(op, base, latencies, links, cached):
    """Clocks of a command by kind on a port that waits only for dependent reads."""
    def latency(category):
        return [value if cached else 3 for value in latencies[category]]

    kinds = [0] * len(KINDS)
    if op == OP_CREATE:
        return kinds
    x_start = latency("x")[0]
    chain_x = sum(latency("cx"))
    walk = sum(latency("walk"))
    compress = sum(latency("compress"))
    if op == OP_CANON:
        kinds[OPEN] = x_start
        kinds[ALIAS] = chain_x
    elif op == OP_ROOT:
        kinds[ANCESTOR] = x_start + walk
        kinds[ALIAS] = compress
    elif latencies["y"]:
        y_start = 1 + latency("y")[0]
        decision = max(x_start, y_start)
        start = max(x_start + chain_x, y_start + sum(latency("cy")))
        kinds[base] = decision
        kinds[ALIAS] = start - decision + compress
        kinds[ANCESTOR] = walk + links
    else:
        kinds[base] = x_start + 1
        kinds[ALIAS] = chain_x + compress
        kinds[ANCESTOR] = walk + links
    return kinds


def touch(cache, node):
    if node in cache:
        cache.move_to_end(node)
    else:
        cache[node] = True
        if len(cache) > CACHE_ENTRIES:
            cache.popitem(last=False)


def close_into(word, count, left, right):
    area = (word[AREA] + count) & AREA_MASK
    return word[:AREA] + (area, word[TOP], min(word[LEFT], left), max(word[RIGHT], right))


def moved_into(target, source, area):
    return target[:AREA] + (area, min(target[TOP], source[TOP]), min(target[LEFT], source[LEFT]),
                            max(target[RIGHT], source[RIGHT]))


# Row operations, as the timing pass reads them
OP_CYCLES, OP_ISSUE, OP_WAIT_SECOND, OP_WAIT_RESULT, OP_RETIRE, OP_RELEASE, OP_LANE_END = range(7)
POP_NONE, POP_LEFT_ENTRIES, POP_LEFT_EMPTY = range(3)


class RowTrace:
    __slots__ = ("frame", "last", "ops", "passes", "records")

    def __init__(self, frame, last):
        self.frame = frame
        self.last = last
        self.ops = []
        self.passes = []
        self.records = 0


class RtlLane:
    """The lane's function as the frozen RTL computes it, with a trace of its row tree's steps."""

    def __init__(self, lane=0, active_lanes=1):
        self.lane = lane
        self.active_lanes = active_lanes
        self.table = [EMPTY_WORD] * NUM_IDS
        self.free = [True] * NUM_IDS
        self.stamp = [False] * NUM_IDS
        self.engine = Engine(self.table, self.stamp)
        self.records = []
        self.rows = []
        self.row_map = []
        self.frames = 0
        self.row = 0
        self.previous_minimum = 0
        self.overflow = False
        self.scan_reads = 0
        self.node_reads = 0
        self.parent_reads = 0
        self.fold_writes = 0
        self.commands = 0
        self.engine_reads = 0
        self.engine_writes = 0

    def issue(self, ops, state, op, a, a_level=0, b=0, b_level=0, has_b=False, count=0, left=0, right=0,
              limited=False, floor=0, need_second=False, pop=POP_NONE, allocate=False):
        command = self.engine.execute(op, a, a_level, b, b_level, has_b, count, left, right, self.row, limited, floor)
        self.commands += 1
        self.engine_reads += command.reads
        self.engine_writes += command.writes
        ops.append((OP_ISSUE, state, command, need_second, pop, allocate))
        return command

    def run_frame(self, image, tag):
        height = len(image)
        for row in range(height):
            above = image[row - 1] if row > 0 else None
            self.process_row(tag, image[row], above, row == 0, row == height - 1)
        self.frames += 1

    def process_row(self, tag, pixels, above, first, last):
        width = len(pixels)
        last_column = width - 1
        has_above = not first
        trace = RowTrace(self.frames, last)
        self.rows.append(trace)
        ops = trace.ops
        if first:
            self.row = 0
            self.overflow = False
            for node in range(NUM_IDS):
                self.free[node] = True
        else:
            self.row += 1
        row = self.row
        stamp = self.stamp
        for node in range(NUM_IDS):
            stamp[node] = False
        ops.append((OP_CYCLES, R_SKIP if self.overflow else R_COLUMN,
                    FILL_WITH_ABOVE if has_above else FILL_WITHOUT_ABOVE))

        # Pass the columns of a row after an overflow
        if self.overflow:
            ops.append((OP_CYCLES, R_SKIP, width))
            self.end_skipped_row(trace, has_above, last, tag)
            return
        row_map = self.row_map if has_above else None
        new_map = [0] * width
        stack = []
        pairs = deque(maxlen=2)
        top_level = top_id = top_left = top_count = 0
        top_left_done = False
        top_valid = False

        for column in range(width):
            value = pixels[column]
            ops.append((OP_CYCLES, R_COLUMN, 1))

            # Flags of the column window
            neighbors = []
            if has_above:
                for offset in (-1, 0, 1):
                    neighbor = column + offset
                    if 0 <= neighbor < width:
                        neighbors.append((offset, above[neighbor], row_map[neighbor]))

            opened = column == 0 or value > top_level
            open_push = True
            open_left = column
            if opened:
                # Flush a covered top whose count or left column the stack word cannot keep
                if column != 0 and (not top_left_done or top_count >= 128):
                    self.issue(ops, R_COVER, OP_CLOSE, top_id, top_level, count=top_count, left=top_left,
                               right=column - 1)
                    top_count = 0
                    top_left_done = True
            elif value == top_level:
                top_count += 1
            else:
                # Close the top until the stack reaches the pixel's value
                while True:
                    if stack and stack[-1][0] >= value:
                        second_level, second_id, second_count = stack.pop()
                        self.issue(ops, R_CLOSE_LOOP, OP_CLOSE, top_id, top_level, second_id, second_level, True,
                                   top_count, top_left, column - 1, need_second=True,
                                   pop=POP_LEFT_ENTRIES if stack else POP_LEFT_EMPTY)
                        top_level, top_id, top_left, top_count = second_level, second_id, column - 1, second_count
                        top_left_done = True
                        if second_level == value:
                            top_count += 1
                            break
                    else:
                        ops.append((OP_WAIT_SECOND, R_CLOSE_LOOP))
                        opened = True
                        open_push = False
                        break

            if opened:
                # Open a node, inherited from the first equal neighbor above or new
                inherit = None
                for offset, above_value, above_id in neighbors:
                    if above_value == value:
                        inherit = above_id
                        break
                if inherit is not None:
                    ops.append((OP_CYCLES, R_OPEN, 1))
                    self.issue(ops, R_INHERIT, OP_CANON, inherit, top_level, count=top_count, left=open_left)
                    ops.append((OP_WAIT_RESULT, R_CANON_WAIT))
                    open_id = self.engine.result_id
                    open_left_done = self.engine.left_covered
                else:
                    open_id = self.lowest_free()
                    if open_id is None:
                        ops.append((OP_CYCLES, R_OPEN, 1))
                        ops.append((OP_CYCLES, R_SKIP, width - column))
                        self.overflow = True
                        self.end_skipped_row(trace, has_above, last, tag)
                        return
                    self.free[open_id] = False
                    self.issue(ops, R_OPEN, OP_CREATE, open_id, value, left=open_left, allocate=True)
                    open_left_done = True

                # Push the old top, or close it into the new node
                if open_push:
                    if top_valid:
                        ops.append((OP_WAIT_SECOND, R_OPEN_DONE))
                        stack.append((top_level, top_id, top_count & 127))
                    else:
                        ops.append((OP_CYCLES, R_OPEN_DONE, 1))
                    top_left_done = open_left_done
                else:
                    self.issue(ops, R_OPEN_DONE, OP_CLOSE, top_id, top_level, open_id, value, True, top_count,
                               top_left, column - 1)
                    top_left_done = True
                top_level, top_id, top_left, top_count = value, open_id, open_left, 1
                top_valid = True

            # Merge with the row above, one neighbor at a time
            issued = False
            for offset, above_value, above_id in neighbors:
                if self.implied(pixels, above, column, offset, value, above_value):
                    continue
                if above_id == top_id or (above_id, top_id) in pairs:
                    continue
                self.issue(ops, R_MERGE, OP_MERGE, above_id, above_value, top_id, top_level, limited=True)
                pairs.append((above_id, top_id))
                issued = True
            if opened or issued or ops[-1][1] == R_CLOSE_LOOP:
                ops.append((OP_CYCLES, R_MERGE, 1))
            new_map[column] = top_id

        # Close the open nodes from the top down
        self.row_map = new_map
        ops.append((OP_CYCLES, R_RELEASE_ABOVE, 1))
        if has_above:
            ops.append((OP_RELEASE,))
        ops.append((OP_CYCLES, R_RELEASE_CURRENT, 1))
        if last:
            ops.append((OP_RELEASE,))
        while stack:
            second_level, second_id, second_count = stack.pop()
            self.issue(ops, R_END_CLOSE, OP_CLOSE, top_id, top_level, second_id, second_level, True, top_count,
                       top_left, last_column, need_second=True, pop=POP_LEFT_ENTRIES if stack else POP_LEFT_EMPTY)
            top_level, top_id, top_left, top_count = second_level, second_id, last_column, second_count
        self.issue(ops, R_END_CLOSE, OP_CLOSE, top_id, top_level, count=top_count, left=top_left, right=last_column,
                   need_second=True)

        # Walk the root chain, then retire
        floor = top_level if row == 0 else min(top_level, self.previous_minimum)
        self.issue(ops, R_ROOT, OP_ROOT, top_id, top_level, floor=floor)
        self.previous_minimum = top_level
        before = len(self.records)
        trace.passes = self.retire(tag, row, top_level, last)
        trace.records = len(self.records) - before
        ops.append((OP_RETIRE,))
        if last:
            self.records.append(mtb_model.lane_end_record(tag, self.lane, row, False, self.active_lanes))
            ops.append((OP_CYCLES, R_FRAME_END, 1))
            ops.append((OP_LANE_END,))

    def end_skipped_row(self, trace, has_above, last, tag):
        ops = trace.ops
        ops.append((OP_CYCLES, R_RELEASE_ABOVE, 1))
        if has_above:
            ops.append((OP_RELEASE,))
        ops.append((OP_CYCLES, R_RELEASE_CURRENT, 1))
        if last:
            ops.append((OP_RELEASE,))
            for node in range(NUM_IDS):
                self.free[node] = True
            self.records.append(mtb_model.lane_end_record(tag, self.lane, self.row, True, self.active_lanes))
            ops.append((OP_CYCLES, R_FRAME_END, 1))
            ops.append((OP_LANE_END,))

    @staticmethod
    def implied(pixels, above, column, offset, value, above_value):
        needed = min(value, above_value)
        if offset <= 0 and column > 0 and pixels[column - 1] >= needed:
            return True
        if offset == 0 and column > 0 and above[column - 1] >= needed:
            return True
        if offset == 1 and above[column] >= needed:
            return True
        return False

    def lowest_free(self):
        free = self.free
        for node in range(NUM_IDS):
            if free[node]:
                return node
        return None

    # Retirement, pass by pass through the sort buffer of 16

    def retire(self, tag, row, minimum, last_row, depth=16):
        table = self.table
        free = self.free
        stamp = self.stamp
        passes = []
        base = self.lane * mtb_model.STRIPE_WIDTH
        while True:
            unstamped = [node for node in range(NUM_IDS) if not free[node] and not stamp[node]]
            phases = [unstamped]
            if last_row:
                phases.append([node for node in range(NUM_IDS) if not free[node] and stamp[node]])

            # Scan each phase group by group
            candidates = []
            scan_clocks = 0
            last_issue = None
            last_candidate = False
            for phase, nodes in enumerate(phases):
                for node in nodes:
                    word = table[node]
                    unreached = phase == 0 and (word[LEVEL] >= minimum or word[ALIAS_BIT] == 1)
                    last_candidate = last_row or unreached
                    if last_candidate:
                        candidates.append((-word[LEVEL], node, unreached))
                if nodes:
                    last_issue = scan_clocks + len(nodes) - 1 + (nodes[-1] >> 6)
                scan_clocks += len(nodes) + 8
            self.scan_reads += scan_clocks - 8 * len(phases)
            drain = 1 if last_issue is None else max(0, last_issue + 4 - scan_clocks) + 1
            candidates.sort()
            dropped = len(candidates) > depth
            chosen = candidates[:depth]

            # Retire each chosen entry
            entries = []
            parents = []
            for _, node, unreached in chosen:
                word = table[node]
                self.node_reads += 1
                bottom = row - 1 if unreached else row
                if word[ALIAS_BIT]:
                    self.records.append(mtb_model.alias_record(tag, self.lane, node, word[PARENT], word[LEVEL], bottom))
                    entries.append(0)
                elif not word[HAS_PARENT]:
                    self.records.append(mtb_model.node_record(tag, self.lane, node, False, 0, word[LEVEL], word[AREA],
                                                              word[TOP], bottom, base + word[LEFT], base + word[RIGHT]))
                    entries.append(0)
                else:
                    hops = 1
                    parent = word[PARENT]
                    parent_word = table[parent]
                    while parent_word[ALIAS_BIT]:
                        hops += 1
                        parent = parent_word[PARENT]
                        parent_word = table[parent]
                    self.parent_reads += hops
                    self.fold_writes += 1
                    self.records.append(mtb_model.node_record(tag, self.lane, node, True, parent, word[LEVEL],
                                                              word[AREA], word[TOP], bottom, base + word[LEFT],
                                                              base + word[RIGHT]))
                    table[parent] = parent_word[:AREA] + ((parent_word[AREA] + word[AREA]) & AREA_MASK,
                                                          min(parent_word[TOP], word[TOP]),
                                                          min(parent_word[LEFT], word[LEFT]),
                                                          max(parent_word[RIGHT], word[RIGHT]))
                    touch(self.engine.cache, parent)
                    entries.append(hops)
                    parents.append(parent)
                if not entries[-1]:
                    parents.append(None)
                free[node] = True
            item = RetirePass(scan_clocks, drain, entries, len(candidates))
            item.unstamped = len(unstamped)
            item.last_candidate = last_candidate
            if last_row:
                item.stamped_groups = [0] * (NUM_IDS // 32)
                for node in phases[1]:
                    item.stamped_groups[node // 32] += 1
            item.parent_next = [index + 1 < len(chosen) and chosen[index + 1][1] == parents[index]
                                for index in range(len(chosen))]
            passes.append(item)
            if not dropped:
                return passes


def run_case_lanes(frames, config):
    """Run every active lane of a case through the RTL's function and return the lanes."""
    lanes = []
    active = config.active_lanes()
    for lane in range(active):
        lanes.append(RtlLane(lane, active))
    tag = 0
    for frame in frames:
        if not config.enable:
            continue
        roi = mtb_model.crop(frame, config)
        for lane in range(active):
            width = config.lane_width(lane)
            stripe = [line[lane * mtb_model.STRIPE_WIDTH:lane * mtb_model.STRIPE_WIDTH + width] for line in roi]
            lanes[lane].run_frame(stripe, tag)
        tag = (tag + 1) % mtb_model.TAG_MODULO
    return lanes


# Timing of one lane in one design

class LaneTiming:
    def __init__(self, lane, design):
        self.lane = lane
        self.design = design
        self.row_counts = [0] * len(ROW_STATES)
        self.retire_states = BUILT_RETIRE_STATES if design.retire == "built" else RETIRE_STATES
        self.retire_counts = [0] * len(self.retire_states)
        self.engine_counts = [0] * len(MERGE_STATES)
        self.previous = None
        self.kinds = [0] * len(KINDS)
        self.engine_busy = 0
        self.retire_busy = 0
        self.pixels = 0
        self.accesses = 0
        self.writes = 0
        self.end = 0
        self.busy = deque()
        self.takes = deque(maxlen=max(1, design.queue_depth))
        self.engine_end = 0
        self.second_ready = 0
        self.free_valid = 0
        self.leaves = deque(maxlen=2)
        self.releases = 0
        self.total = 0
        self.input_clocks = 0

    def spend(self, state, start, end):
        """Count the clocks start to end in a row tree state, less those in which the engine works."""
        clocks = end - start + 1
        self.row_counts[state] += clocks
        busy = self.busy
        while busy and busy[0][1] < start:
            busy.popleft()
        overlap = 0
        for first, last in busy:
            if first > end:
                break
            overlap += min(last, end) - max(first, start) + 1
        self.kinds[ROW_STATE_KIND[state]] += clocks - overlap

    def push(self, cycle, hold):
        """Return the cycle in which a record enters the lane's queue of two, and note when it leaves."""
        leaves = self.leaves
        if len(leaves) == 2 and leaves[0] > cycle - 1:
            cycle = leaves[0] + 1
        leave = max(cycle + 1, hold)
        if leaves:
            leave = max(leave, leaves[-1] + 1)
        leaves.append(leave)
        return cycle

    def run(self, trace, post):
        """Step through the lane's rows as a generator that waits for the distributor and the other lanes."""
        design = self.design
        name = design.name
        depth = design.queue_depth
        refetch = design.stack_refetch
        t = 0
        slot = 0
        holds = {}
        for row in trace.rows:
            available = yield ("row", self.lane, slot)
            take = max(t, available)
            self.spend(R_IDLE, t, take)
            t = take + 1
            hold = 0
            if row.frame > 0 and row.records:
                if row.frame not in holds:
                    holds[row.frame] = yield ("hold", row.frame)
                hold = holds[row.frame]
            direct = False
            for op in row.ops:
                code = op[0]
                if direct:
                    # The canonical ID has arrived in clock t of R_CANON_WAIT, which also pushes the old
                    # top or issues its closing. A push that finds the stack's second entry unsettled
                    # waits in R_OPEN_DONE.
                    direct = False
                    if code == OP_ISSUE:
                        op = (code, R_CANON_WAIT) + op[2:]
                    else:
                        self.spend(R_CANON_WAIT, t, t)
                        if code == OP_WAIT_SECOND and self.second_ready > t:
                            self.spend(R_OPEN_DONE, t + 1, self.second_ready)
                            t = self.second_ready
                        t += 1
                        continue
                if code == OP_CYCLES:
                    self.spend(op[1], t, t + op[2] - 1)
                    t += op[2]
                elif code == OP_ISSUE:
                    _, state, command, need_second, pop, allocate = op
                    issue = t
                    takes = self.takes
                    if len(takes) == depth and takes[0] > issue:
                        issue = takes[0]
                    if need_second and self.second_ready > issue:
                        issue = self.second_ready
                    if allocate and self.free_valid > issue:
                        issue = self.free_valid
                    self.spend(state, t, issue)
                    taken = max(issue + 1, self.engine_end - self.early_take(command))
                    clocks = command.clocks[name]
                    self.engine_end = taken + clocks + 1
                    self.previous = command
                    takes.append(taken)
                    if design.states == "B":
                        for engine_state in command.built_states:
                            self.engine_counts[engine_state] += 1
                    if clocks:
                        self.busy.append((taken + 1, taken + clocks))
                        self.engine_busy += clocks
                        kinds = command.kinds[name]
                        for kind in range(len(KINDS)):
                            self.kinds[kind] += kinds[kind]
                    self.accesses += command.reads + command.writes
                    if name == "D":
                        self.accesses -= command.hits
                    self.writes += command.writes
                    if pop == POP_LEFT_ENTRIES:
                        self.second_ready = issue + refetch + 1
                    elif pop == POP_LEFT_EMPTY:
                        self.second_ready = issue + min(3, refetch + 1)
                    if allocate:
                        self.free_valid = issue + 3
                    t = issue + 1
                elif code == OP_WAIT_SECOND:
                    ready = max(t, self.second_ready)
                    self.spend(op[1], t, ready)
                    t = ready + 1
                elif code == OP_WAIT_RESULT:
                    ready = max(t, self.engine_end - self.early_result())
                    if design.canon_direct:
                        if ready > t:
                            self.spend(op[1], t, ready - 1)
                        t = ready
                        direct = True
                    else:
                        self.spend(op[1], t, ready)
                        t = ready + 1
                elif code == OP_RELEASE:
                    post(("release", self.lane, self.releases), t - 1)
                    self.releases += 1
                elif code == OP_RETIRE:
                    start = max(t, self.engine_end)
                    self.spend(R_RETIRE, t, start)
                    end = self.retire(row, start + 1, hold)
                    self.row_counts[R_RETIRE_WAIT] += end - start
                    self.kinds[RETIREMENT] += end - start
                    self.retire_busy += end - start - 1
                    t = end + 1
                elif code == OP_LANE_END:
                    self.retire_counts[self.retire_states.index("T_LANE_END")] += 1
                    self.push(t, 0)
                    post(("lane_end", self.lane, row.frame), self.leaves[-1])
            slot += 1
        self.end = t

    def early_take(self, command):
        """Return 1 when the engine takes ``command`` in the last state of the one before."""
        previous = self.previous
        takes = self.design.takes
        if previous is None or takes == "idle":
            return 0
        if takes == "free":
            return int(previous.free_end)
        return int(previous.begin_end and (command.op != OP_CREATE or not previous.begin_stamps))

    def early_result(self):
        """Return 1 when the row tree takes the canonical ID in the last state of the lookup."""
        previous = self.previous
        takes = self.design.takes
        if takes == "free":
            return int(previous.free_end)
        return int(takes == "begin" and previous.resolve_end)

    def retire(self, row, cycle, hold):
        """Return the first idle cycle of retirement that starts its first pass at ``cycle``."""
        counts = self.retire_counts
        phases = 2 if row.last else 1
        if self.design.retire == "built":
            return self.retire_built(row, cycle, hold)
        if self.design.retire != "pipelined":
            for item in row.passes:
                counts[T_PASS] += 1
                counts[T_SCAN] += item.scanned
                counts[T_DRAIN] += item.drain
                cycle += 1 + item.scanned + item.drain
                self.accesses += item.scanned - 8 * phases
                if not item.entries:
                    break
                cycle = self.emit(item.entries, cycle, hold)
            return cycle

        # Find the next candidate by a priority encoder and read back to back
        first = row.passes[0]
        scanned = first.scanned - 8 * phases
        entries = [hops for item in row.passes for hops in item.entries]
        depth = self.design.sort_depth
        count = max(1, -(-first.candidates // depth))
        for index in range(count):
            visited = scanned - depth * index
            counts[T_PASS] += 1
            counts[T_SCAN] += visited + 3
            counts[T_DRAIN] += 3
            cycle += 1 + visited + 6
            self.accesses += visited
            chosen = entries[index * depth:(index + 1) * depth]
            if chosen:
                cycle = self.emit_pipelined(chosen, cycle, hold)
        return cycle

    def emit(self, entries, cycle, hold):
        counts = self.retire_counts
        counts[T_EMIT] += 1
        read = cycle
        last = len(entries) - 1
        for index, hops in enumerate(entries):
            counts[T_NODE_WAIT1] += 1
            counts[T_NODE_WAIT2] += 1
            counts[T_NODE_DATA] += 1
            self.accesses += 1
            data = read + 3
            if hops == 0:
                pushed = self.push(data, hold)
                if pushed == data:
                    if index < last:
                        read = data
                        continue
                    counts[T_EMIT] += 1
                    return data + 2
                counts[T_PUSH] += pushed - data
                done = pushed
            else:
                counts[T_PARENT_WAIT1] += hops
                counts[T_PARENT_WAIT2] += hops
                counts[T_PARENT_DATA] += hops
                counts[T_FOLD] += 1
                self.accesses += hops + 1
                self.writes += 1
                fold = data + 3 * hops + 1
                pushed = self.push(fold + 1, hold)
                counts[T_PUSH] += pushed - fold
                done = pushed
            counts[T_EMIT] += 1
            read = done + 1
        return read + 1

    def emit_pipelined(self, entries, cycle, hold):
        # Node reads issue back to back. A node with a parent waits for its parent's word, folds, and the
        # reads issued behind it are dropped and issued again after the fold.
        counts = self.retire_counts
        cycle += 2
        for hops in entries:
            counts[T_NODE_DATA] += 1
            self.accesses += 1
            if hops:
                counts[T_PARENT_DATA] += 3 * hops
                counts[T_FOLD] += 1
                counts[T_NODE_WAIT1] += 3
                self.accesses += hops + 1
                self.writes += 1
                cycle += 3 * hops + 1 + 3
            pushed = self.push(cycle, hold)
            counts[T_PUSH] += pushed - cycle
            cycle = pushed + 1
        counts[T_EMIT] += 1
        return cycle + 1


    def retire_built(self, row, cycle, hold):
        # A pass registers the groups of 32 that hold a candidate, loads the first and then reads one node a
        # clock. After the last row the stamped phase visits all 16 groups, an empty one in one clock.
        counts = self.retire_counts
        for item in row.passes:
            counts[BUILT_PASS] += 1
            scan_start = cycle + 1
            scan = 1 + item.unstamped
            last_read = scan_start + item.unstamped if item.unstamped else None
            reads = item.unstamped
            if item.stamped_groups is not None:
                phase = scan_start + scan
                offset = 1
                for nodes in item.stamped_groups:
                    if nodes:
                        last_read = phase + offset + nodes - 1
                    offset += max(nodes, 1)
                    reads += nodes
                scan += offset
            counts[BUILT_SCAN] += scan
            self.accesses += reads
            scan_end = scan_start + scan - 1

            # Classify and sort the words still on their way
            drain_end = scan_end + 1
            if last_read is not None:
                drain_end = max(drain_end, last_read + 4 + item.last_candidate)
            counts[BUILT_DRAIN] += drain_end - scan_end
            if not item.entries:
                return drain_end + 1
            cycle = self.emit_built(item.entries, item.parent_next, drain_end + 1, hold)
        return cycle

    def emit_built(self, entries, parent_next, cycle, hold):
        """Return the cycle after a pass's entries, read back to back from ``cycle``."""
        counts = self.retire_counts
        read = cycle
        resume = cycle
        other = 0
        last = len(entries) - 1
        for index, hops in enumerate(entries):
            arrival = read + 3
            self.accesses += 1
            if hops == 0:
                pushed = self.push(arrival, hold)
                if pushed == arrival:
                    end = arrival + 1
                    read = max(read + 1, resume)
                    continue
            else:
                # Read the parent and its aliases, then fold in one clock
                data = arrival + 3 * hops
                counts[BUILT_PARENT_WAIT1] += hops
                counts[BUILT_PARENT_WAIT2] += hops
                counts[BUILT_PARENT_DATA] += hops
                counts[BUILT_FOLD] += 1
                other += 3 * hops + 1
                self.accesses += hops + 1
                self.writes += 1
                pushed = self.push(data + 1, hold)

            # The reads issued behind this entry are dropped
            dropped_read = read
            for _ in range(min(2, last - index)):
                dropped_read = max(dropped_read + 1, resume)
                if dropped_read < arrival:
                    self.accesses += 1
            if hops and pushed == data + 1:
                end = data + 2
                resume = data + 2
                read = data + 2 if parent_next[index] else data
                continue
            if hops:
                waited = pushed - data - 1
                if index < last and not parent_next[index]:
                    self.accesses += 1
            else:
                waited = pushed - arrival
            counts[BUILT_PUSH] += waited
            other += waited
            end = pushed + 1
            read = resume = pushed + 1
        counts[BUILT_EMIT] += end - cycle + 1 - other
        return end + 1

def run_coupled(lanes, design, config):
    """Time every lane together with the distributor's credits and the record chain's frame hold."""
    timings = [LaneTiming(lane.lane, design) for lane in lanes]
    known = {}
    waiting = {}
    ready = deque()

    def post(key, value):
        known[key] = value
        for process in waiting.pop(key, ()):
            ready.append((process, value))

    def distributor():
        cycle = FIRST_BEAT
        rows = [len(lane.rows) for lane in lanes]
        for slot in range(max(rows)):
            for lane in range(len(lanes)):
                if slot >= rows[lane]:
                    continue
                if slot >= CREDITS:
                    released = yield ("release", lane, slot - CREDITS)
                    cycle = max(cycle, released + CREDIT_LATENCY)
                beats = config.lane_width(lane) // 2
                cycle += beats
                post(("row", lane, slot), cycle - 1 + ROW_DONE_LATENCY)
        post(("last_beat",), cycle - 1)

    def hold(frame):
        latest = 0
        for lane in range(len(lanes)):
            finished = yield ("lane_end", lane, frame - 1)
            latest = max(latest, finished)
        post(("hold", frame), latest + HOLD_LATENCY)

    processes = [distributor()]
    frames = max(row.frame for row in lanes[0].rows) + 1 if lanes[0].rows else 0
    for frame in range(1, frames):
        processes.append(hold(frame))
    for timing, lane in zip(timings, lanes):
        processes.append(timing.run(lane, post))
    for process in processes:
        ready.append((process, None))

    # Resume each process once the time it waits for is known
    while ready:
        process, value = ready.popleft()
        while True:
            try:
                key = process.send(value)
            except StopIteration:
                break
            if key in known:
                value = known[key]
                continue
            waiting.setdefault(key, []).append(process)
            break
    if waiting:
        raise RuntimeError(f"processes still wait for {sorted(waiting)[:4]}")

    # Close every lane at the end of the run
    total = max(timing.end for timing in timings) + RUN_TAIL
    for timing in timings:
        timing.input_clocks = known[("last_beat",)] - FIRST_BEAT + 1
    for timing, lane in zip(timings, lanes):
        timing.spend(R_IDLE, timing.end, total - 1)
        timing.total = total
        timing.pixels = config.lane_width(lane.lane) * len(lane.rows)
    return timings


# Report

def read_profile(path):
    """Read the per-state counts that the lane profile bind module prints at the end of a bench run."""
    lanes = {}
    lane = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) < 3 or words[0] != "PROF":
                continue
            if words[1] == "lane":
                lane = int(words[2])
                lanes[lane] = {"clocks": int(words[4]), "accesses": int(words[6]), "writes": int(words[8])}
            elif lane is not None:
                lanes[lane][words[1]] = [int(word) for word in words[2:]]
    if not lanes:
        raise ValueError(f"no PROF lines in {path}")
    return lanes


def print_table(title, header, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    print(title)
    print("  ".join(str(item).rjust(width) for item, width in zip(header, widths)))
    for row in rows:
        print("  ".join(str(item).rjust(width) for item, width in zip(row, widths)))
    print(flush=True)


def percent(model, measured):
    return f"{100.0 * (model - measured) / measured:+.2f}%" if measured else "-"


def state_rows(names, model, measured):
    rows = []
    for index, name in enumerate(names):
        theirs = measured[index] if measured is not None and index < len(measured) else None
        if model[index] == 0 and not theirs:
            continue
        rows.append((name, model[index], "-" if theirs is None else theirs,
                     "-" if theirs is None else model[index] - theirs))
    return rows


def main():
    parser = argparse.ArgumentParser(description="Count the lane's clocks on a case as the RTL's state machines "
                                                 "spend them, and compare lane designs.")
    parser.add_argument("--case", default="workload", choices=sorted(gen_cases.CASES), help="case run to time")
    parser.add_argument("--designs", nargs="*", default=sorted(DESIGNS), choices=sorted(DESIGNS))
    parser.add_argument("--profile", help="per-state counts of the frozen RTL, printed by a bench run with the lane "
                                          "profile bound in")
    parser.add_argument("--built-profile", help="per-state counts of the built RTL, printed the same way")
    parser.add_argument("--states", action="store_true",
                        help="print the clocks per state of designs A and B for every lane")
    parser.add_argument("--queue-depth", type=int, default=1, help="commands the row tree may hold ahead in C and D")
    parser.add_argument("--stack-refetch", type=int, default=5,
                        help="clocks from a pop until the level stack's next entry is ready in C and D")
    parser.add_argument("--sort-depth", type=int, help="entries of retirement's sort buffer in C and D")
    arguments = parser.parse_args()
    for name in ("C", "D"):
        DESIGNS[name].queue_depth = max(1, arguments.queue_depth)
        DESIGNS[name].stack_refetch = max(1, arguments.stack_refetch)
    if arguments.sort_depth:
        for name in ("C", "D"):
            DESIGNS[name].sort_depth = max(1, arguments.sort_depth)
    started = time.time()
    profiles = {"A": read_profile(arguments.profile) if arguments.profile else {},
                "B": read_profile(arguments.built_profile) if arguments.built_profile else {}}

    # Run the RTL's function on every frame and check its records
    for name, config, frames in gen_cases.CASES[arguments.case]():
        print(f"running case {name}: {config.width} x {config.height}, {len(frames)} frames", flush=True)
        lanes = run_case_lanes(frames, config)
        expected = mtb_model.run_frames(frames, config)
        for lane in lanes:
            if lane.records != expected[("lane", lane.lane)]:
                print(f"lane {lane.lane}: records differ from the reference model")
                return 1
        print(f"records of {len(lanes)} lanes equal to the reference model ({time.time() - started:.1f} s)\n",
              flush=True)
        report(lanes, config, arguments.designs, profiles, arguments.states)
    print(f"done in {time.time() - started:.1f} s")
    return 0


def report(lanes, config, designs, profiles, states):
    timings = {}
    for name in designs:
        timings[name] = run_coupled(lanes, DESIGNS[name], config)

    # Compare designs A and B with the frozen and the built RTL
    for name, title in (("A", "frozen"), ("B", "built")):
        if name not in timings:
            continue
        profile = profiles[name]
        rows = []
        for timing in timings[name]:
            measured = profile.get(timing.lane, {})
            rows.append((timing.lane, timing.total, measured.get("clocks", "-"),
                         percent(timing.total, measured.get("clocks", 0)), timing.accesses,
                         measured.get("accesses", "-"), timing.writes, measured.get("writes", "-"),
                         f"{timing.total / timing.pixels:.2f}"))
        print_table(f"Design {name} against the {title} RTL", ("lane", "clocks", "RTL clocks", "difference",
                                                               "accesses", "RTL accesses", "writes",
                                                               "RTL writes", "clocks/px"), rows)
        if states:
            for timing, lane in zip(timings[name], lanes):
                measured = profile.get(timing.lane, {})
                engine = list(lane.engine.state_counts if name == "A" else timing.engine_counts)
                engine[S_IDLE] = timing.total - sum(engine)
                retire = list(timing.retire_counts)
                retire[0] = timing.total - sum(retire)
                rows = state_rows(ROW_STATES, timing.row_counts, measured.get("rt"))
                rows += state_rows(MERGE_STATES, engine, measured.get("mg"))
                rows += state_rows(timing.retire_states, retire, measured.get("re"))
                print_table(f"Design {name}, lane {timing.lane}, clocks per state", ("state", "model", "RTL",
                                                                                      "difference"), rows)

    # Node table work of the lane algorithm
    rows = []
    for lane in lanes:
        pixels = config.lane_width(lane.lane) * len(lane.rows)
        figures = (lane.commands, lane.engine_reads, lane.engine_writes, lane.scan_reads, lane.node_reads,
                   lane.parent_reads, lane.fold_writes)
        total = sum(figures[1:])
        rows.append([lane.lane] + [f"{value / pixels:.2f}" for value in figures] + [f"{total / pixels:.2f}"])
    print_table("Node table work a pixel, design A", ("lane", "commands", "engine reads", "engine writes",
                                                      "scan reads", "node reads", "parent reads", "fold writes",
                                                      "accesses"), rows)

    # Clocks by kind
    for name, lane_timings in timings.items():
        rows = []
        for timing in lane_timings:
            rows.append([timing.lane] + [f"{clocks / timing.pixels:.2f}" for clocks in timing.kinds]
                        + [f"{timing.total / timing.pixels:.2f}"])
        print_table(f"Design {name}, clocks a pixel by kind", ("lane",) + KINDS + ("total",), rows)

    # Compare the designs
    rows = []
    for name, lane_timings in timings.items():
        busy = [(timing.total - timing.kinds[IDLE]) / timing.pixels for timing in lane_timings]
        accesses = [timing.accesses / timing.pixels for timing in lane_timings]
        pixels = sum(timing.pixels for timing in lane_timings)
        rows.append((name, " ".join(f"{value:.2f}" for value in busy), f"{max(busy):.2f}",
                     " ".join(f"{value:.2f}" for value in accesses),
                     f"{pixels / lane_timings[0].input_clocks:.4f}", DESIGNS[name].title))
    print_table("Designs", ("design", "lane clocks/px", "worst", "accesses/px", "pixels/clock", "changes"), rows)


if __name__ == "__main__":
    sys.exit(main())
