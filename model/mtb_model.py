# Max-tree builder reference model

import math

NUM_IDS = 512
STRIPE_WIDTH = 256
DEFAULT_LANES = 5
MAX_HEIGHT = 1024
TAG_MODULO = 16
NO_ROW = 1023

TYPE_NODE = 1
TYPE_ALIAS = 2
TYPE_SEAM = 3
TYPE_LANE_END = 4
TYPE_SEAM_END = 5

SIDE_A = 0
SIDE_B = 1

REGISTER_CONTROL = 0x01
REGISTER_ROI_X = 0x02
REGISTER_ROI_Y = 0x03
REGISTER_ROI_WIDTH = 0x04
REGISTER_ROI_HEIGHT = 0x05

WALK_LIMIT = 100000


class ModelError(Exception):
    pass


class Rules:
    """Options of the lane algorithm. SPECIFIED has them all on; the others show why each one is needed."""

    def __init__(self, stamp_reached_only=False, canonical_walk=False, compress_aliases=False, skip_implied=False):
        # Stamp in a column merge only nodes at or below the pixel's value, which row k reaches
        self.stamp_reached_only = stamp_reached_only

        # Resolve merge endpoints and every parent read in a walk to its canonical node
        self.canonical_walk = canonical_walk

        # Rewrite every walked link that meets an alias to the canonical node, take the aliases off the root
        # chain down to the lower of the last two row minimums, and retire unstamped aliases at any level
        self.compress_aliases = compress_aliases

        # Skip a column merge whose relation follows from the left pixel or from the pixel above
        self.skip_implied = skip_implied

    def __repr__(self):
        return (f"Rules(stamp_reached_only={self.stamp_reached_only}, canonical_walk={self.canonical_walk}, "
                f"compress_aliases={self.compress_aliases}, skip_implied={self.skip_implied})")


WRITTEN = Rules()
SPECIFIED = Rules(stamp_reached_only=True, canonical_walk=True, compress_aliases=True, skip_implied=True)
PROPOSED = SPECIFIED


class Overflow(Exception):
    pass


class Counters:
    FIELDS = (
        "pixels",
        "opens_fresh",
        "opens_inherited",
        "closes",
        "column_merges_requested",
        "column_merges_skipped_implied",
        "column_merges_skipped_equal",
        "column_merges_skipped_cached",
        "column_merges_executed",
        "close_merges",
        "merge_start_reads",
        "walk_steps",
        "links",
        "alias_moves",
        "compressions",
        "canonical_reads",
        "root_walk_reads",
        "retire_passes",
        "retire_scans",
        "retired_nodes",
        "retired_aliases",
        "folds",
        "overflows",
        "peak_live_ids",
    )

    def __init__(self):
        for name in self.FIELDS:
            setattr(self, name, 0)

    def add(self, other):
        for name in self.FIELDS:
            if name == "peak_live_ids":
                self.peak_live_ids = max(self.peak_live_ids, other.peak_live_ids)
            else:
                setattr(self, name, getattr(self, name) + getattr(other, name))

    def column_merges_skipped(self):
        return self.column_merges_skipped_implied + self.column_merges_skipped_equal + self.column_merges_skipped_cached

    def listed_accesses(self):
        """Open writes, close read-modify-writes, walk reads, link writes, alias moves, retire reads and folds."""
        merges = self.walk_steps + self.links + 2 * self.alias_moves
        retire = self.retired_nodes + self.retired_aliases + 2 * self.folds
        return self.opens_fresh + 2 * self.closes + merges + retire

    def node_table_accesses(self):
        """Every read and write, with merge start reads, alias lookups, root walk reads and rewritten links."""
        lookups = self.merge_start_reads + self.canonical_reads + self.root_walk_reads + self.compressions
        return self.listed_accesses() + lookups

    def as_dict(self):
        result = {name: getattr(self, name) for name in self.FIELDS}
        result["column_merges_skipped"] = self.column_merges_skipped()
        result["listed_accesses"] = self.listed_accesses()
        result["node_table_accesses"] = self.node_table_accesses()
        return result


# Record encoding

def field(value, high, low):
    width = high - low + 1
    if value < 0 or value >= (1 << width):
        raise ModelError(f"value {value} does not fit bits {high}:{low}")
    return value << low


def header(record_type, tag, index):
    return field(record_type, 127, 124) | field(tag, 123, 120) | field(index, 119, 117)


def node_record(tag, lane, node_id, has_parent, parent_id, level, area, top, bottom, left, right):
    record = header(TYPE_NODE, tag, lane)
    record |= field(node_id, 116, 108)
    record |= field(1 if has_parent else 0, 107, 107)
    record |= field(parent_id if has_parent else 0, 106, 98)
    record |= field(level, 97, 90)
    record |= field(area, 89, 71)
    record |= field(top, 70, 61)
    record |= field(bottom, 60, 51)
    record |= field(left, 50, 40)
    record |= field(right, 39, 29)
    return record


def alias_record(tag, lane, node_id, parent_id, level, bottom):
    record = header(TYPE_ALIAS, tag, lane)
    record |= field(node_id, 116, 108)
    record |= field(parent_id, 106, 98)
    record |= field(level, 97, 90)
    record |= field(bottom, 60, 51)
    return record


def seam_record(tag, seam, id_a, row_a, level_a, id_b, row_b, level_b):
    record = header(TYPE_SEAM, tag, seam)
    record |= field(id_a, 116, 108)
    record |= field(row_a, 107, 98)
    record |= field(level_a, 97, 90)
    record |= field(id_b, 89, 81)
    record |= field(row_b, 80, 71)
    record |= field(level_b, 70, 63)
    return record


def lane_end_record(tag, lane, last_row, overflow, active_lanes, short=False):
    record = header(TYPE_LANE_END, tag, lane)
    record |= field(last_row, 116, 107)
    record |= field(1 if overflow else 0, 106, 106)
    record |= field(active_lanes, 105, 103)
    record |= field(1 if short else 0, 102, 102)
    return record


def seam_end_record(tag, seam, short=False):
    return header(TYPE_SEAM_END, tag, seam) | field(1 if short else 0, 116, 116)


def bits(record, high, low):
    return (record >> low) & ((1 << (high - low + 1)) - 1)


def decode(record):
    result = {"type": bits(record, 127, 124), "tag": bits(record, 123, 120), "index": bits(record, 119, 117)}
    record_type = result["type"]

    # Decode by type
    if record_type == TYPE_NODE:
        result.update(
            id=bits(record, 116, 108),
            has_parent=bits(record, 107, 107),
            parent=bits(record, 106, 98),
            level=bits(record, 97, 90),
            area=bits(record, 89, 71),
            top=bits(record, 70, 61),
            bottom=bits(record, 60, 51),
            left=bits(record, 50, 40),
            right=bits(record, 39, 29),
        )
    elif record_type == TYPE_ALIAS:
        result.update(
            id=bits(record, 116, 108),
            parent=bits(record, 106, 98),
            level=bits(record, 97, 90),
            bottom=bits(record, 60, 51),
        )
    elif record_type == TYPE_SEAM:
        result.update(
            id_a=bits(record, 116, 108),
            row_a=bits(record, 107, 98),
            level_a=bits(record, 97, 90),
            id_b=bits(record, 89, 81),
            row_b=bits(record, 80, 71),
            level_b=bits(record, 70, 63),
        )
    elif record_type == TYPE_LANE_END:
        result.update(
            last_row=bits(record, 116, 107),
            overflow=bits(record, 106, 106),
            active_lanes=bits(record, 105, 103),
            short=bits(record, 102, 102),
        )
    elif record_type == TYPE_SEAM_END:
        result.update(short=bits(record, 116, 116))
    else:
        raise ModelError(f"unknown record type {record_type}")
    return result


def format_record(record):
    fields = decode(record)
    names = {1: "node", 2: "alias", 3: "seam", 4: "lane_end", 5: "seam_end"}
    text = " ".join(f"{key}={value}" for key, value in fields.items() if key != "type")
    return f"{names[fields['type']]} {text}"


# Lane

class StackEntry:
    __slots__ = ("level", "node", "left", "count")

    def __init__(self, level, node, left, count):
        self.level = level
        self.node = node
        self.left = left
        self.count = count


class LaneResult:
    def __init__(self, records, seam_entries, overflow, history):
        self.records = records
        self.seam_entries = seam_entries
        self.overflow = overflow
        self.history = history


class Lane:
    def __init__(self, lane=0, counters=None, tag=0, active_lanes=1, rules=SPECIFIED):
        self.lane = lane
        self.rules = rules
        self.tag = tag
        self.active_lanes = active_lanes
        self.counters = counters if counters is not None else Counters()
        self.free = [True] * NUM_IDS
        self.stamp = [False] * NUM_IDS
        self.alias = [False] * NUM_IDS
        self.has_parent = [False] * NUM_IDS
        self.parent = [0] * NUM_IDS
        self.level = [0] * NUM_IDS
        self.area = [0] * NUM_IDS
        self.top = [0] * NUM_IDS
        self.left = [0] * NUM_IDS
        self.right = [0] * NUM_IDS
        self.live_count = 0
        self.records = []
        self.overflow = False
        self.history = []
        self.previous_minimum = None

    # Node table helpers

    def canonical(self, node, stamp=False):
        steps = 0
        while self.alias[node]:
            if stamp:
                self.stamp[node] = True
            node = self.parent[node]
            self.counters.canonical_reads += 1
            steps += 1
            if steps > WALK_LIMIT:
                raise ModelError("alias chain does not end")
        return node

    def allocate(self, level, row, left):
        for node in range(NUM_IDS):
            if self.free[node]:
                break
        else:
            raise Overflow()
        self.free[node] = False
        self.alias[node] = False
        self.has_parent[node] = False
        self.parent[node] = 0
        self.level[node] = level
        self.area[node] = 0
        self.top[node] = row
        self.left[node] = left
        self.right[node] = left
        self.live_count += 1
        if self.live_count > self.counters.peak_live_ids:
            self.counters.peak_live_ids = self.live_count
        self.counters.opens_fresh += 1
        return node

    def open_node(self, value, row, left, above):
        for above_value, above_id in above:
            if above_value == value:
                self.counters.opens_inherited += 1
                node = self.canonical(above_id)
                break
        else:
            node = self.allocate(value, row, left)
        self.stamp[node] = True
        return StackEntry(value, node, left, 1)

    def widen(self, target, top, left, right):
        if top < self.top[target]:
            self.top[target] = top
        if left < self.left[target]:
            self.left[target] = left
        if right > self.right[target]:
            self.right[target] = right

    def close_node(self, entry, parent, right):
        self.counters.closes += 1
        target = self.canonical(entry.node)
        self.area[target] += entry.count
        self.widen(target, self.top[target], entry.left, right)
        if parent is not None:
            self.counters.close_merges += 1
            self.merge(entry.node, parent, None)

    # Merge

    def link(self, child, parent):
        self.counters.links += 1
        self.has_parent[child] = True
        self.parent[child] = parent
        if self.level[child] == self.level[parent]:
            self.counters.alias_moves += 1
            self.alias[child] = True
            self.area[parent] += self.area[child]
            self.widen(parent, self.top[child], self.left[child], self.right[child])

    def merge(self, a, b, limit):
        """Merge ``a`` (side A) with ``b`` (side B). A column merge gives the pixel's value as ``limit``."""
        counters = self.counters
        level = self.level
        stamp = self.stamp
        canonical_walk = self.rules.canonical_walk
        if not self.rules.stamp_reached_only:
            limit = None
        if canonical_walk:
            keep = not self.rules.compress_aliases
            a = self.canonical(a, keep and (limit is None or level[a] <= limit))
            b = self.canonical(b, keep)
        if a == b:
            return

        # Order the two sides
        if level[a] >= level[b]:
            x, side_x, y = a, SIDE_A, b
        else:
            x, side_x, y = b, SIDE_B, a
        if limit is None or level[x] <= limit:
            stamp[x] = True
        if limit is None or level[y] <= limit:
            stamp[y] = True
        counters.merge_start_reads += 1
        read = {x}

        # Walk both chains in level order
        for _ in range(WALK_LIMIT):
            if x not in read:
                counters.merge_start_reads += 1
                read.add(x)
            if not self.has_parent[x]:
                self.link(x, y)
                return
            z = self.parent[x]
            if canonical_walk and self.alias[z]:
                if self.rules.compress_aliases:
                    z = self.canonical(z)
                    self.parent[x] = z
                    counters.compressions += 1
                else:
                    z = self.canonical(z, limit is None or level[z] <= limit)
            if z == y:
                return
            counters.walk_steps += 1
            read.add(z)
            level_z = level[z]
            if limit is None or level_z <= limit:
                stamp[z] = True
            level_y = level[y]
            if level_z > level_y or (level_z == level_y and side_x == SIDE_A):
                x = z
            else:
                self.link(x, y)
                x, y = y, z
                side_x = SIDE_B if side_x == SIDE_A else SIDE_A
        raise ModelError("merge does not end")

    # Row processing

    def process_row(self, row, pixels, above_pixels, row_map, last_row):
        counters = self.counters
        width = len(pixels)
        stack = []
        pairs = []
        new_map = [0] * width
        entries = [None, None]
        for node in range(NUM_IDS):
            self.stamp[node] = False

        # Columns
        column = 0
        try:
            for column in range(width):
                value = pixels[column]
                counters.pixels += 1
                above = []
                if row > 0:
                    for neighbor in (column - 1, column, column + 1):
                        if 0 <= neighbor < width:
                            above.append((above_pixels[neighbor], row_map[neighbor]))

                # Update the level stack
                if column == 0:
                    stack.append(self.open_node(value, row, 0, above))
                elif value > stack[-1].level:
                    stack.append(self.open_node(value, row, column, above))
                elif value == stack[-1].level:
                    stack[-1].count += 1
                else:
                    while True:
                        top = stack[-1]
                        lower = stack[-2] if len(stack) > 1 else None
                        if lower is not None and lower.level >= value:
                            stack.pop()
                            self.close_node(top, lower.node, column - 1)
                            if lower.level == value:
                                lower.count += 1
                                break
                        else:
                            entry = self.open_node(value, row, top.left, above)
                            stack.pop()
                            self.close_node(top, entry.node, column - 1)
                            stack.append(entry)
                            break
                node = stack[-1].node

                # Merge with the row above
                offsets = [offset for offset in (-1, 0, 1) if row > 0 and 0 <= column + offset < width]
                for (above_value, above_id), offset in zip(above, offsets):
                    counters.column_merges_requested += 1
                    pair = (above_id, node)
                    if self.rules.skip_implied and self.implied(pixels, above_pixels, column, offset, value, above_value):
                        counters.column_merges_skipped_implied += 1
                    elif above_id == node:
                        counters.column_merges_skipped_equal += 1
                    elif pair in pairs:
                        counters.column_merges_skipped_cached += 1
                    else:
                        counters.column_merges_executed += 1
                        if self.level[above_id] != above_value:
                            raise ModelError(f"node {above_id} level differs from the pixel above")
                        self.merge(above_id, node, value)
                        pairs.append(pair)
                        if len(pairs) > 2:
                            pairs.pop(0)

                # Store the row map and seam entries
                new_map[column] = node
                if column == 0:
                    entries[0] = (node, value, row)
                if column == STRIPE_WIDTH - 1:
                    entries[1] = (node, value, row)
        except Overflow:
            self.overflow = True
            self.counters.overflows += 1
            return self.overflow_entries(row, pixels, column, entries), None

        # Close the open nodes at the end of the row
        while len(stack) > 1:
            top = stack.pop()
            self.close_node(top, stack[-1].node, width - 1)
        root = stack.pop()
        self.close_node(root, None, width - 1)
        minimum = root.level

        # Stamp the equal-level root chain
        node = root.node
        steps = 0
        while self.has_parent[node] and self.level[self.parent[node]] == minimum:
            node = self.parent[node]
            counters.root_walk_reads += 1
            self.stamp[node] = True
            steps += 1
            if steps > WALK_LIMIT:
                raise ModelError("root chain does not end")

        # Take the aliases off the root chain below the row's minimum
        if self.rules.compress_aliases:
            floor = minimum if self.previous_minimum is None else min(minimum, self.previous_minimum)
            steps = 0
            while self.has_parent[node]:
                below = self.parent[node]
                counters.root_walk_reads += 1
                if self.alias[below]:
                    below = self.canonical(below)
                    self.parent[node] = below
                    counters.compressions += 1
                if self.level[below] < floor:
                    break
                node = below
                steps += 1
                if steps > WALK_LIMIT:
                    raise ModelError("root chain does not end")
        self.previous_minimum = minimum

        self.retire(row, minimum, last_row)
        return entries, new_map

    def implied(self, pixels, above_pixels, column, offset, value, above_value):
        # The relation holds at the lower of the two values through the left pixel, which met the same above
        # pixel in the previous column, or through the pixel straight above, which this column met just before
        needed = min(value, above_value)
        if offset <= 0 and column > 0 and pixels[column - 1] >= needed:
            return True
        if offset == 0 and column > 0 and above_pixels[column - 1] >= needed:
            return True
        if offset == 1 and above_pixels[column] >= needed:
            return True
        return False

    def overflow_entries(self, row, pixels, column, entries):
        width = len(pixels)
        if column == 0:
            entries[0] = (None, pixels[0], row)
        if width == STRIPE_WIDTH and entries[1] is None:
            entries[1] = (None, pixels[STRIPE_WIDTH - 1], row)
        return entries

    # Retirement

    def retire(self, row, minimum, last_row):
        counters = self.counters
        counters.retire_passes += 1
        live = [node for node in range(NUM_IDS) if not self.free[node]]
        # Only unstamped nodes need a read of their level
        counters.retire_scans += sum(1 for node in live if last_row or not self.stamp[node])
        candidates = []
        for node in live:
            unreached = not self.stamp[node] and self.level[node] >= minimum
            if self.rules.compress_aliases and self.alias[node] and not self.stamp[node]:
                unreached = True
            if unreached or last_row:
                candidates.append((-self.level[node], node, unreached))
        candidates.sort()

        # Retire by decreasing level, then increasing ID
        for _, node, unreached in candidates:
            bottom = row - 1 if unreached else row
            if bottom < 0:
                raise ModelError(f"node {node} retires above row 0")
            if self.alias[node]:
                counters.retired_aliases += 1
                self.records.append(
                    alias_record(self.tag, self.lane, node, self.parent[node], self.level[node], bottom)
                )
            else:
                counters.retired_nodes += 1
                parent = None
                if self.has_parent[node]:
                    parent = self.canonical(self.parent[node])
                    if self.free[parent]:
                        raise ModelError(f"node {node} has the freed parent {parent}")
                left = self.lane * STRIPE_WIDTH + self.left[node]
                right = self.lane * STRIPE_WIDTH + self.right[node]
                self.records.append(
                    node_record(
                        self.tag,
                        self.lane,
                        node,
                        parent is not None,
                        parent if parent is not None else 0,
                        self.level[node],
                        self.area[node],
                        self.top[node],
                        bottom,
                        left,
                        right,
                    )
                )

                # Fold into the surviving parent
                if parent is not None:
                    counters.folds += 1
                    self.area[parent] += self.area[node]
                    self.widen(parent, self.top[node], self.left[node], self.right[node])
            self.free[node] = True
            self.live_count -= 1

        # Check that no live node refers to a freed ID
        aliases = 0
        for node in range(NUM_IDS):
            if self.free[node]:
                continue
            aliases += self.alias[node]
            if self.has_parent[node] and self.free[self.parent[node]]:
                raise ModelError(f"after row {row} node {node} refers to the freed parent {self.parent[node]}")
        self.history.append((row, self.live_count, aliases))

    # Frame

    def run(self, image, short=False):
        """Run one stripe. A short stripe ends early, after the rows of ``image``, which may be none."""
        height = len(image)
        if height > MAX_HEIGHT or (height == 0 and not short):
            raise ModelError("stripe height out of range")
        width = len(image[0]) if image else 0
        if image and (width == 0 or width > STRIPE_WIDTH):
            raise ModelError("stripe width out of range")
        seam_entries = []
        row_map = None
        for row in range(height):
            pixels = image[row]
            if len(pixels) != width:
                raise ModelError("rows differ in width")
            if self.overflow:
                entries = [(None, pixels[0], row), None]
                if width == STRIPE_WIDTH:
                    entries[1] = (None, pixels[STRIPE_WIDTH - 1], row)
            else:
                above = image[row - 1] if row > 0 else None
                entries, row_map = self.process_row(row, pixels, above, row_map, row == height - 1 and not short)
            seam_entries.append(tuple(entries))

        # End a short stripe
        # Its last row was retired as an inner row. A second pass as after a last row retires every node
        # left, all of which reach that row.
        if short and height > 0 and not self.overflow:
            first = len(self.records)
            self.retire(height - 1, self.previous_minimum, True)
            if any(bits(record, 60, 51) != height - 1 for record in self.records[first:]):
                raise ModelError("a node left after the last row of a short stripe does not reach that row")

        # End the frame
        if self.overflow:
            for node in range(NUM_IDS):
                self.free[node] = True
            self.live_count = 0
        if self.live_count != 0:
            raise ModelError(f"{self.live_count} IDs stay live after the frame")
        last_row = height - 1 if height > 0 else NO_ROW
        self.records.append(lane_end_record(self.tag, self.lane, last_row, self.overflow, self.active_lanes, short))
        return LaneResult(self.records, seam_entries, self.overflow, self.history)


def run_lane(image, lane=0, tag=0, active_lanes=1, counters=None, rules=SPECIFIED, short=False):
    """Run one lane on one stripe image and return its records, seam entries and overflow flag."""
    return Lane(lane, counters, tag, active_lanes, rules).run(image, short)


# Seams

def run_seam(seam, tag, left_entries, right_entries, short=False):
    """Return the records of seam ``seam`` from lane entries at column 255 (left) and column 0 (right).

    In a short frame the left lane can hold one row more than the right one, and a pair that lacks a side
    is skipped.
    """
    if not 0 <= len(left_entries) - len(right_entries) <= 1:
        raise ModelError(f"seam {seam} has {len(left_entries)} rows on the left and {len(right_entries)} "
                         f"on the right")
    records = []
    last = None
    for row in range(len(left_entries)):
        pairs = [(row, row)]
        if row > 0:
            pairs += [(row, row - 1), (row - 1, row)]
        for row_a, row_b in pairs:
            if row_b >= len(right_entries):
                continue
            entry_a = left_entries[row_a]
            entry_b = right_entries[row_b]
            if entry_a is None or entry_b is None or entry_a[0] is None or entry_b[0] is None:
                continue
            # An ID names the same node only within one row of the pair remembered, and a repeat moves each
            # side's remembered row on to the later one
            if last is not None and (entry_a[0], entry_b[0]) == last[:2] \
                    and abs(entry_a[2] - last[2]) <= 1 and abs(entry_b[2] - last[3]) <= 1:
                last = (last[0], last[1], max(last[2], entry_a[2]), max(last[3], entry_b[2]))
                continue
            last = (entry_a[0], entry_b[0], entry_a[2], entry_b[2])
            records.append(seam_record(tag, seam, entry_a[0], entry_a[2], entry_a[1], entry_b[0], entry_b[2], entry_b[1]))
    records.append(seam_end_record(tag, seam, short))
    return records


# Configuration

class Config:
    def __init__(self, x0=0, y0=0, width=1280, height=1024, enable=True, num_lanes=DEFAULT_LANES):
        self.num_lanes = num_lanes
        self.enable = enable
        self.x0 = x0 & 0xFFE
        self.y0 = y0 & 0xFFF
        self.width = min(max(width & 0x7FE, 2), STRIPE_WIDTH * num_lanes)
        self.height = min(max(height & 0x7FF, 1), MAX_HEIGHT)

    @classmethod
    def from_writes(cls, writes, num_lanes=DEFAULT_LANES):
        registers = {REGISTER_CONTROL: 0, REGISTER_ROI_X: 0, REGISTER_ROI_Y: 0,
                     REGISTER_ROI_WIDTH: STRIPE_WIDTH * num_lanes, REGISTER_ROI_HEIGHT: MAX_HEIGHT}
        for address, value in writes:
            if address in registers:
                registers[address] = value
        return cls(
            registers[REGISTER_ROI_X],
            registers[REGISTER_ROI_Y],
            registers[REGISTER_ROI_WIDTH],
            registers[REGISTER_ROI_HEIGHT],
            bool(registers[REGISTER_CONTROL] & 1),
            num_lanes,
        )

    def writes(self):
        return [
            (REGISTER_ROI_X, self.x0),
            (REGISTER_ROI_Y, self.y0),
            (REGISTER_ROI_WIDTH, self.width),
            (REGISTER_ROI_HEIGHT, self.height),
            (REGISTER_CONTROL, 1 if self.enable else 0),
        ]

    def active_lanes(self):
        return math.ceil(self.width / STRIPE_WIDTH)

    def lane_width(self, lane):
        return min(STRIPE_WIDTH, self.width - lane * STRIPE_WIDTH)


# Pixel stream

class CutLine(list):
    """The last line of a frame that the next start of frame cuts. Its last beat has no tlast."""


def beats_from_frames(frames):
    """Return the input beats of ISP frames as (tuser, tlast, tdata) tuples."""
    beats = []
    for frame in frames:
        first = True
        for line in frame:
            if len(line) % 2:
                raise ModelError("ISP lines must hold an even number of pixels")
            for column in range(0, len(line), 2):
                data = line[column] | (line[column + 1] << 8)
                last = column + 2 == len(line) and not isinstance(line, CutLine)
                beats.append((first, last, data))
                first = False
    return beats


def frames_from_beats(beats):
    """Rebuild ISP frames from the input beats. A line without tlast becomes a CutLine."""
    frames = []
    line = []
    for tuser, tlast, data in beats:
        if tuser:
            if line:
                frames[-1].append(CutLine(line))
                line = []
            frames.append([])
        if not frames:
            continue
        line.append(data & 0xFF)
        line.append((data >> 8) & 0xFF)
        if tlast:
            frames[-1].append(line)
            line = []
    if line and frames:
        frames[-1].append(CutLine(line))
    return frames


def crop(frame, config):
    """Return the ROI rows of one ISP frame as taken by the distributor.

    A frame that ends early gives fewer rows than the ROI's height, and its last row can be cut short.
    """
    roi = []
    for row in range(config.y0, min(len(frame), config.y0 + config.height)):
        line = frame[row]
        if config.x0 + config.width > len(line) and not (isinstance(line, CutLine) and row == len(frame) - 1):
            raise ModelError("an ISP line ends inside the ROI")
        roi.append(line[config.x0:config.x0 + config.width])
    return roi


def is_short(roi, config):
    """Tell whether a cropped frame ended before the ROI's last row was complete."""
    return len(roi) < config.height or len(roi[-1]) < config.width


# Block

def sources(num_lanes=DEFAULT_LANES):
    return [("lane", index) for index in range(num_lanes)] + [("seam", index) for index in range(num_lanes - 1)]


def run_roi(roi, config, tag, results, counters=None, rules=SPECIFIED):
    """Run the lanes and seams on one cropped frame and append the records to ``results``."""
    active = config.active_lanes()
    entries = []
    overflow = []
    short = []
    for lane in range(active):
        # Take the rows whose columns of this lane came in full
        first = lane * STRIPE_WIDTH
        end = first + config.lane_width(lane)
        stripe = [line[first:end] for line in roi if len(line) >= end]
        short.append(len(stripe) < config.height)
        lane_counters = counters[lane] if counters is not None else None
        result = run_lane(stripe, lane, tag, active, lane_counters, rules, short[lane])
        results[("lane", lane)].extend(result.records)
        entries.append(result.seam_entries)
        overflow.append(result.overflow)
    for seam in range(active - 1):
        left = [pair[1] for pair in entries[seam]]
        right = [pair[0] for pair in entries[seam + 1]]
        results[("seam", seam)].extend(run_seam(seam, tag, left, right, short[seam] or short[seam + 1]))
    return overflow


def run_stream(beats, config, counters=None, rules=SPECIFIED):
    """Run the block on a beat stream and return each source's records over all frames."""
    results = {source: [] for source in sources(config.num_lanes)}
    tag = 0
    frames = frames_from_beats(beats)
    for index, frame in enumerate(frames):
        if not config.enable:
            continue
        roi = crop(frame, config)
        if index == len(frames) - 1 and is_short(roi, config):
            raise ModelError("the last frame ends before the ROI's last row, and no start of frame ends it")
        run_roi(roi, config, tag, results, counters, rules)
        tag = (tag + 1) % TAG_MODULO
    return results


def run_frames(frames, config, counters=None, rules=SPECIFIED):
    """Run the block on a sequence of ISP frames."""
    return run_stream(beats_from_frames(frames), config, counters, rules)
