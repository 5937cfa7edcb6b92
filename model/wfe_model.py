"""Reference model of the window-function engine at its ports.

The model takes the ingress beats of one reset period and returns, for every
lane, the result beats in the order the lane must send them.  It has no notion
of cycles: flow control, stalls and the waiting of peer-bounded results change
when a beat leaves, never what it carries.  The range revision, with its kind 3
frames, is selected by Engine(revision="range").
"""

import bisect
from dataclasses import dataclass, field

ROWS = 4
LANES = 8
DEQUE_DEPTH = 11
MAX_PRECEDING_SUM = 499

# a kind 3 frame reaches past the frame buffer when its head lies more than this many row positions before
# slot 0 of the beat that holds the frame's end
RANGE_REACH = 506

FN_SUM = 0
FN_COUNT = 1
FN_MIN = 2
FN_MAX = 3
FN_ROW_NUMBER = 4
FN_RANK = 5
FN_DENSE_RANK = 6

ROWS_UNBOUNDED = 0
ROWS_PRECEDING = 1
RANGE_PEERS = 2
RANGE_OFFSET = 3

MASK32 = (1 << 32) - 1
MASK48 = (1 << 48) - 1
MASK64 = (1 << 64) - 1
SUM_WIDTH = 73


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def fits(value, width):
    return -(1 << (width - 1)) <= value < (1 << (width - 1))


def lane_word(function, kind=ROWS_UNBOUNDED, preceding=0, offset=0):
    return ((function & 0xF)
            | (kind & 0x3) << 4
            | (preceding & 0x3FF) << 6
            | (offset & MASK32) << 16)


def decode_word(word):
    return word & 0xF, (word >> 4) & 0x3, (word >> 6) & 0x3FF


def word_offset(word):
    return signed(word >> 16, 32)


@dataclass
class Beat:
    """One ingress beat. rows holds (partition id, order key, value) per slot,
    as unsigned field values; invalid slots may carry any data."""
    config: bool = False
    mask: int = 0xF
    last: bool = False
    rows: list = field(default_factory=lambda: [(0, 0, 0)] * ROWS)
    gap: int = 0

    def tdata(self):
        data = 0
        for slot, (part, key, value) in enumerate(self.rows):
            slot_bits = (part & MASK32) | (key & MASK32) << 32 | (value & MASK64) << 64
            data |= slot_bits << (128 * slot)
        return data

    def tuser(self):
        return (1 if self.config else 0) | (self.mask & 0xF) << 1


def config_beat(words, filler=None, mask=0xF, last=False, gap=0):
    """Configuration beat carrying eight lane words. filler gives the
    partition id of each slot, which the engine must ignore."""
    assert len(words) == LANES
    rows = []
    for slot in range(ROWS):
        low = words[2 * slot] & MASK48
        high = words[2 * slot + 1] & MASK48
        key = low & MASK32
        value = (low >> 32) | high << 16
        part = filler[slot] if filler else 0
        rows.append((part, key, value))
    return Beat(config=True, mask=mask, last=last, rows=rows, gap=gap)


def words_of(beat):
    words = []
    for slot in range(ROWS):
        _, key, value = beat.rows[slot]
        words.append((key & MASK32) | (value & 0xFFFF) << 32)
        words.append((value >> 16) & MASK48)
    return words


@dataclass
class Result:
    data: list
    tag: int
    mask: int
    inexact: int
    config_error: bool
    last: bool

    def tuser(self):
        return ((self.tag & 0xFFFF)
                | (self.mask & 0xF) << 16
                | (self.inexact & 0xF) << 20
                | (1 if self.config_error else 0) << 24)

    def tdata(self):
        value = 0
        for slot, result in enumerate(self.data):
            value |= (result & MASK64) << (64 * slot)
        return value


AGGREGATES = (FN_SUM, FN_COUNT, FN_MIN, FN_MAX)
REVISIONS = ("base", "range")


class Engine:
    def __init__(self, deque_depth=DEQUE_DEPTH, revision="base"):
        assert revision in REVISIONS
        self.deque_depth = deque_depth
        self.revision = revision

    def walks(self, word):
        """True for a word whose rows take their heads from the range revision's head walk."""
        function, kind, _ = decode_word(word)
        return (self.revision == "range" and kind == RANGE_OFFSET and function in AGGREGATES
                and not self.config_error(word))

    def config_error(self, word):
        function, kind, preceding = decode_word(word)
        if function > FN_DENSE_RANK:
            return True
        if kind == RANGE_OFFSET:
            if self.revision == "base":
                return True
            return function in AGGREGATES and word_offset(word) < 0
        if kind == ROWS_PRECEDING:
            if function in (FN_SUM, FN_COUNT) and preceding > MAX_PRECEDING_SUM:
                return True
            if function in (FN_MIN, FN_MAX) and preceding >= self.deque_depth:
                return True
        return False

    def run(self, beats):
        """Results of the beats of one reset period, one list per lane."""
        words = [0] * LANES
        force_start = True
        last_part = None
        last_key = None
        tag = 0

        # boundary flags, and rows grouped into partitions
        row_beats = []
        partitions = []
        for beat in beats:
            if beat.config:
                words = words_of(beat)
                force_start = True
                continue
            record = {"tag": tag, "mask": beat.mask, "last": beat.last,
                      "words": list(words), "rows": [None] * ROWS}
            tag = (tag + 1) & 0xFFFF
            for slot in range(ROWS):
                if not beat.mask >> slot & 1:
                    continue
                part, key, value = beat.rows[slot]
                part_start = force_start or part != last_part
                peer_start = part_start or key != last_key
                force_start = False
                last_part = part
                last_key = key
                if part_start:
                    partitions.append({"words": record["words"], "rows": []})
                row = {"peer_start": peer_start, "value": signed(value, 64),
                       "key": signed(key, 32), "slot": slot,
                       "partition": len(partitions) - 1,
                       "position": len(partitions[-1]["rows"])}
                partitions[-1]["rows"].append(row)
                record["rows"][slot] = row
            if beat.last:
                force_start = True
            row_beats.append(record)
        self.records = row_beats

        # per-partition values of every lane
        for partition in partitions:
            self.evaluate(partition)

        results = [[] for _ in range(LANES)]
        for record in row_beats:
            for lane in range(LANES):
                error = self.config_error(record["words"][lane])
                data = [0] * ROWS
                inexact = 0
                for slot, row in enumerate(record["rows"]):
                    if row is None or error:
                        continue
                    data[slot], flag = row["results"][lane]
                    inexact |= flag << slot
                results[lane].append(Result(data, record["tag"], record["mask"],
                                            inexact, error, record["last"]))
        return results

    def evaluate(self, partition):
        rows = partition["rows"]
        count = len(rows)
        values = [row["value"] for row in rows]

        # peer groups
        group_start = [0] * count
        group_index = [0] * count
        for pos, row in enumerate(rows):
            if pos == 0 or row["peer_start"]:
                group_start[pos] = pos
                group_index[pos] = group_index[pos - 1] + 1 if pos else 0
            else:
                group_start[pos] = group_start[pos - 1]
                group_index[pos] = group_index[pos - 1]
        group_end = [0] * count
        for pos in range(count - 1, -1, -1):
            if pos == count - 1 or rows[pos + 1]["peer_start"]:
                group_end[pos] = pos
            else:
                group_end[pos] = group_end[pos + 1]

        # running sums kept 73 bits wide, with the sticky overflow flag
        exact = [0] * count
        wrapped = [0] * count
        overflow = [False] * count
        total = 0
        running = 0
        sticky = False
        for pos, value in enumerate(values):
            total += value
            step = running + value
            if not fits(step, SUM_WIDTH):
                sticky = True
            running = signed(step, SUM_WIDTH)
            exact[pos] = total
            wrapped[pos] = running
            overflow[pos] = sticky

        # running minimum and maximum
        low = [0] * count
        high = [0] * count
        for pos, value in enumerate(values):
            low[pos] = value if pos == 0 else min(low[pos - 1], value)
            high[pos] = value if pos == 0 else max(high[pos - 1], value)

        # heads of kind 3 frames, which assume keys ascending within the partition
        keys = [row["key"] for row in rows]
        heads = {}
        for word in partition["words"]:
            if self.walks(word) and word not in heads:
                if any(later < earlier for earlier, later in zip(keys, keys[1:])):
                    raise ValueError("kind 3 frame over keys that do not ascend within the partition")
                offset = word_offset(word)
                heads[word] = [bisect.bisect_left(keys, key - offset) for key in keys]

        for pos, row in enumerate(rows):
            row["results"] = []
            row["frames"] = []
            for word in partition["words"]:
                if self.config_error(word):
                    row["results"].append((0, 0))
                    row["frames"].append(None)
                    continue
                if word in heads:
                    head = heads[word][pos]
                    end = group_end[pos]
                    past = end - rows[end]["slot"] - head > RANGE_REACH
                    row["frames"].append((head, end, past))
                    row["results"].append(self.range_value(decode_word(word)[0], head, end, past, values, exact))
                    continue
                row["frames"].append(None)
                function, kind, preceding = decode_word(word)
                head = 0
                end = pos
                if kind == ROWS_PRECEDING:
                    head = max(0, pos - preceding)
                elif kind == RANGE_PEERS:
                    end = group_end[pos]
                row["results"].append(self.function_value(
                    function, kind, head, end, pos, values, exact, wrapped,
                    overflow, low, high, group_start, group_index))

    def range_value(self, function, head, end, past, values, exact):
        """SUM, COUNT, MIN or MAX of the kind 3 frame head to end, with its inexact bit."""
        if function == FN_SUM:
            if past:
                return 0, 1
            frame = signed(exact[end] - (exact[head - 1] if head else 0), SUM_WIDTH)
            return frame & MASK64, int(not fits(frame, 64))
        if function == FN_COUNT:
            return (0, 1) if past else ((end - head + 1) & MASK48, 0)
        kept = values[max(head, end - self.deque_depth + 1):end + 1]
        result = min(kept) if function == FN_MIN else max(kept)
        return result & MASK64, int(end - head + 1 > self.deque_depth)

    @staticmethod
    def function_value(function, kind, head, end, pos, values, exact, wrapped,
                       overflow, low, high, group_start, group_index):
        if function == FN_SUM:
            if kind == ROWS_PRECEDING:
                frame = exact[end] - (exact[head - 1] if head else 0)
                frame = signed(frame, SUM_WIDTH)
                return frame & MASK64, int(not fits(frame, 64))
            inexact = overflow[end] or not fits(wrapped[end], 64)
            return wrapped[end] & MASK64, int(inexact)
        if function == FN_COUNT:
            return (end - head + 1) & MASK48, 0
        if function in (FN_MIN, FN_MAX):
            if kind == ROWS_PRECEDING:
                frame = values[head:end + 1]
                result = min(frame) if function == FN_MIN else max(frame)
            else:
                result = low[end] if function == FN_MIN else high[end]
            return result & MASK64, 0
        if function == FN_ROW_NUMBER:
            return (pos + 1) & MASK48, 0
        if function == FN_RANK:
            return (group_start[pos] + 1) & MASK48, 0
        return (group_index[pos] + 1) & MASK48, 0
