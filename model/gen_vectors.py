#!/usr/bin/env python3
"""Bench vectors from the test cases.

Each tests/cases/RUN.json gives tb/vectors/RUN.in and tb/vectors/RUN.exp.
A case is an object with these keys:

    seed      seed of every random choice in the case (default 1)
    junk      fill the bits and bytes that the block ignores with random data
    gaps      {"rate": p, "max": n} puts an idle gap of 1 to n cycles before
              a beat with probability p
    counters  adds the counters record after the errors record
    columns   named columns, for stripes that give a name for their column
    events    the run, in order

An event is one of:

    {"config": [depth, column]}        register write between stripes
    {"config_now": [depth, column]}    register write inside a stripe (a mark)
    "reset_core"                       core reset, between stripes or as a mark
    "reset_control"                    control reset (a mark)
    {"gap": n}                         idle cycles
    {"stripe": column, ...}            one stripe, described below
    {"random_stripes": {...}}          a config and a random stripe, repeated

A stripe event may also hold "root_blocks" (the sizes of the level 0 blocks),
"marks" and "fault" (one of the names in FAULTS). A mark is a pair of a
position and an event, which goes before the beat at that position. The
position is a beat index of the stripe or a fraction of its beats. A
reset_core mark cuts the stripe there.

A column is {"lists": [level, ...], "leaf": level}, with one list level for
each level of depth. A level is given by one of these keys:

    entries   the entries, padded with "fill" up to the parent's child count
    present   leaf only, [byte, repeat] pairs of PRESENT bytes, then "fill"
    cycle     entries repeated up to "count" or the parent's child count
    random    entries drawn with the keys of random_level

Level 0 needs a count unless it lists its entries, and "first" sets a list
level's first offset. A list entry is a length, null (a null with no
children), {"null": n} (a null owning n children), a list of entries or
{"repeat": n, "of": [entries]}. A leaf entry is a value, null or "random".
A leaf of {"omitted": true} sends no leaf block, so the stripe ends with the
children of its last list level outstanding (an order fault), and that
level's lengths may then be as large as 32-bit offsets allow.

random_stripes takes "count", "depth" [low, high], "rows" [low, high],
"beats" [low, high] and "empty" (the share of stripes with no block).
"""

import argparse
import json
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ncs_model as model
from ncs_model import Beat, Level

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
VECTORS = os.path.join(ROOT, "tb", "vectors")

# keep this many beats after a mid-stripe register write or control reset,
# so that it has acted before the next stripe starts
SETTLE_BEATS = 40

FAULTS = {
    "reserved_tag": model.BAD_TAG,
    "deep_tag": model.BAD_TAG,
    "third_validity": model.BAD_TAG,
    "validity_last": model.BAD_TAG,
    "missing_validity": model.BAD_TAG,
    "body_level": model.BAD_TAG,
    "order": model.ORDER,
    "end_in_block": model.ORDER,
    "end_outstanding": model.ORDER,
    "offset_decrease": model.OFFSET,
    "offset_first": model.OFFSET,
    "count_short": model.COUNT,
    "count_extra": model.COUNT,
    "count_long": model.COUNT,
}


# columns

def expand(items):
    out = []
    for item in items:
        if isinstance(item, list):
            out.extend(expand(item))
        elif isinstance(item, dict) and "repeat" in item:
            out.extend(expand(item["of"]) * item["repeat"])
        else:
            out.append(item)
    return out


def random_level(rng, count, params, leaf):
    null = params.get("null", 0.0)
    if leaf:
        return [None if rng.random() < null else "random" for _ in range(count)]
    short = params.get("short", [0, 3])
    long_share = params.get("long", 0.0)
    long_range = params.get("long_range", [100, 600])
    null_range = params.get("null_range", 0.0)

    def length():
        if rng.random() < long_share:
            return rng.randint(*long_range)
        return rng.randint(*short)

    entries = []
    for _ in range(count):
        if rng.random() < null:
            entries.append({"null": length()} if rng.random() < null_range else None)
        else:
            entries.append(length())
    return entries


def level_entries(spec, count, rng, leaf):
    if "present" in spec:
        bits = []
        for byte, repeat in spec["present"]:
            bits.extend([(byte >> (7 - i)) & 1 for i in range(8)] * repeat)
        spec = dict(spec, entries=["random" if bit else None for bit in bits])
    if "entries" in spec:
        entries = expand(spec["entries"])
        if count is None:
            return entries
        fill = spec.get("fill", "random" if leaf else 0)
        if len(entries) > count:
            raise ValueError("level lists %d entries for %d children" % (len(entries), count))
        return entries + [fill] * (count - len(entries))
    if count is None:
        count = spec["count"]
    if "cycle" in spec:
        cycle = expand(spec["cycle"])
        return [cycle[i % len(cycle)] for i in range(count)]
    return random_level(rng, count, spec["random"], leaf)


def build_column(spec, rng):
    levels = []
    count = None
    for level_spec in spec["lists"]:
        entries = level_entries(level_spec, count, rng, False)
        validity = []
        offsets = [level_spec.get("first", 0)]
        for entry in entries:
            if isinstance(entry, dict):
                validity.append(0)
                offsets.append(offsets[-1] + entry["null"])
            elif entry is None:
                validity.append(0)
                offsets.append(offsets[-1])
            else:
                validity.append(1)
                offsets.append(offsets[-1] + entry)
        if offsets[-1] > model.MASK32:
            raise ValueError("offsets pass 32 bits")
        levels.append(Level(validity, offsets))
        count = offsets[-1] - offsets[0]

    if spec["leaf"].get("omitted"):
        levels.append(Level([], None, []))
        return levels

    entries = level_entries(spec["leaf"], count, rng, True)
    validity = [0 if e is None else 1 for e in entries]
    values = [rng.getrandbits(32) if e is None or e == "random" else e for e in entries]
    levels.append(Level(validity, None, values))
    return levels


def random_column(rng, depth, rows):
    lists = []
    for k in range(depth):
        level = {
            "null": rng.choice([0.0, 0.1, 0.25, 0.5]),
            "short": [0, rng.choice([1, 2, 3, 4])],
            "long": rng.choice([0.0, 0.0, 0.01, 0.03]),
            "long_range": [9, rng.choice([40, 300, 700])],
            "null_range": rng.choice([0.0, 0.5, 1.0]),
        }
        first = rng.choice([0, rng.randint(1, 600), rng.randint(1 << 20, 1 << 31)])
        if k == 0:
            lists.append({"random": level, "count": rows, "first": first})
        else:
            lists.append({"random": level, "first": first})
    leaf = {"random": {"null": rng.choice([0.0, 0.1, 0.3, 0.9])}}
    return {"lists": lists, "leaf": leaf}


def random_root_blocks(rng, rows):
    if rng.random() < 0.5:
        return None
    sizes = []
    while sum(sizes) < rows:
        sizes.append(rng.choice([1, 7, 8, 9, rng.randint(1, 512), 512]))
    return sizes


def frame_lists(levels, root_blocks=None, junk=None):
    depth = model.depth_of(levels)
    beats = []
    records = []

    def emit(k, start, count, sizes=None):
        level = levels[k]
        position = start
        sizes = list(sizes or [])
        while position < start + count:
            size = sizes.pop(0) if sizes else model.BLOCK_ENTRIES
            size = min(size, start + count - position)
            first_beat = len(beats)
            beats.extend(model.validity_beats(k, level.validity[position:position + size], junk))
            beats.extend(model.body_beats(4 + k, level.offsets[position:position + size + 1], junk))
            records.append(model.BlockRecord(k, position, size, first_beat, len(beats) - first_beat))
            if k + 1 < depth:
                child_start = level.offsets[position] - level.offsets[0]
                child_end = level.offsets[position + size] - level.offsets[0]
                emit(k + 1, child_start, child_end - child_start)
            position += size

    emit(0, 0, len(levels[0].validity), root_blocks)
    return beats, records


# faults

def replace_words(beat, index, value):
    data = beat.data & ~(model.MASK32 << (32 * index)) | (value << (32 * index))
    return Beat(beat.tag, beat.last, beat.keep, data)


def descendants_end(records, index):
    level = records[index].level
    end = index + 1
    while end < len(records) and records[end].level > level:
        end += 1
    return end


def inject_fault(kind, beats, records, levels, rng):
    """Return the faulty beats and the number of leading blocks accepted."""
    depth = model.depth_of(levels)
    beats = list(beats)

    def pick(condition):
        choices = [i for i, r in enumerate(records) if condition(i, r)]
        if not choices:
            raise ValueError("no block suits fault %s" % kind)
        return rng.choice(choices)

    if kind == "reserved_tag":
        i = pick(lambda i, r: r.beats >= 4)
        at = records[i].first_beat + 3
        beats[at] = Beat(rng.randint(0xA, 0xE), beats[at].last, beats[at].keep, beats[at].data)
        return beats, i

    if kind == "deep_tag":
        i = pick(lambda i, r: True)
        beats.insert(records[i].first_beat, Beat(depth, 0, model.ALL_KEEP, 0))
        return beats, i

    if kind == "third_validity":
        i = pick(lambda i, r: True)
        beats.insert(records[i].first_beat + 2, beats[records[i].first_beat + 1])
        return beats, i

    if kind == "validity_last":
        i = pick(lambda i, r: True)
        at = records[i].first_beat + rng.randint(0, 1)
        beats[at] = Beat(beats[at].tag, 1, beats[at].keep, beats[at].data)
        return beats, i

    if kind == "missing_validity":
        i = pick(lambda i, r: True)
        del beats[records[i].first_beat + 1]
        return beats, i

    if kind == "body_level":
        i = pick(lambda i, r: True)
        at = records[i].first_beat + 2
        tag = model.TAG_LEAF_VALUES if records[i].level < depth else 4 + rng.randrange(depth)
        beats[at] = Beat(tag, beats[at].last, beats[at].keep, beats[at].data)
        return beats, i

    if kind == "order":
        i = pick(lambda i, r: descendants_end(records, i) > i + 1
                 and descendants_end(records, i) < len(records))
        end = descendants_end(records, i)
        del beats[records[i + 1].first_beat:records[end].first_beat]
        return beats, i + 1

    if kind == "end_in_block":
        i = pick(lambda i, r: True)
        return beats[:records[i].first_beat + rng.randint(1, records[i].beats - 1)], i

    if kind == "end_outstanding":
        i = pick(lambda i, r: descendants_end(records, i) > i + 1)
        return beats[:records[i + 1].first_beat], i + 1

    if kind == "offset_decrease":
        i = pick(lambda i, r: r.level < depth and r.count >= 2
                 and levels[r.level].offsets[r.start + r.count] > 0)
        record = records[i]
        offsets = levels[record.level].offsets
        j = rng.randint(1, record.count - 1)
        if offsets[record.start + j - 1] > 0:
            value = offsets[record.start + j - 1] - 1
        else:
            value = offsets[record.start + j + 1] + 1
        at = record.first_beat + 2 + j // 8
        beats[at] = replace_words(beats[at], j % 8, value)
        return beats, i

    if kind == "offset_first":
        seen = set()
        later = []
        for i, r in enumerate(records):
            if r.level in seen and r.level < depth:
                later.append(i)
            seen.add(r.level)
        if not later:
            raise ValueError("no block suits fault %s" % kind)
        i = rng.choice(later)
        record = records[i]
        shift = rng.choice([1, 8, 1 << 20])
        for at in range(record.first_beat + 2, record.first_beat + record.beats):
            beat = beats[at]
            for word in range((beat.keep.bit_length() + 3) // 4 if beat.last else 8):
                beat = replace_words(beat, word, beat.words()[word] + shift)
            beats[at] = beat
        return beats, i

    if kind in ("count_short", "count_extra", "count_long"):
        if kind == "count_short":
            i = pick(lambda i, r: r.level == depth and r.count >= 2)
            change = -1
        elif kind == "count_extra":
            i = pick(lambda i, r: r.level == depth and r.count < 511
                     and (i + 1 == len(records) or records[i + 1].level < depth))
            change = 1
        else:
            i = pick(lambda i, r: r.level == depth)
            change = 520 - records[i].count
        record = records[i]
        values = levels[depth].values[record.start:record.start + record.count]
        values = (values + [rng.getrandbits(32) for _ in range(max(change, 0))])[:record.count + change]
        body = model.body_beats(model.TAG_LEAF_VALUES, values)
        at = record.first_beat + 2
        beats[at:record.first_beat + record.beats] = body
        return beats, i

    raise ValueError("unknown fault %s" % kind)


def levels_from_blocks(levels, records):
    depth = model.depth_of(levels)
    out = [Level([], [] if k < depth else None, [] if k == depth else None)
           for k in range(depth + 1)]
    for r in records:
        source = levels[r.level]
        target = out[r.level]
        target.validity.extend(source.validity[r.start:r.start + r.count])
        if r.level < depth:
            if not target.offsets:
                target.offsets.append(source.offsets[r.start])
            target.offsets.extend(source.offsets[r.start + 1:r.start + r.count + 1])
        else:
            target.values.extend(source.values[r.start:r.start + r.count])
    for k in range(depth):
        if not out[k].offsets:
            out[k].offsets = [0]
    return out


# runs

class Run:
    def __init__(self, case):
        self.case = case
        self.rng = random.Random(case.get("seed", 1))
        self.junk = self.rng if case.get("junk") else None
        self.gaps = case.get("gaps")
        self.ingest = model.Ingest()
        self.lines = []
        self.input_beats = 0
        self.columns = []

    def line(self, text):
        self.lines.append(text)

    def event(self, event):
        if event == "reset_core":
            self.line("reset_core")
            self.ingest.reset_core()
            self.columns = []
        elif event == "reset_control":
            self.line("reset_control")
            self.ingest.reset_control()
        elif "config" in event:
            if self.ingest.open:
                raise ValueError("config inside a stripe: use config_now")
            self.config(*event["config"], "config")
        elif "config_now" in event:
            self.config(*event["config_now"], "config_now")
        elif "gap" in event:
            self.line("gap %d" % event["gap"])
        elif "stripe" in event:
            self.stripe(event)
        elif "random_stripes" in event:
            self.random_stripes(event["random_stripes"])
        else:
            raise ValueError("unknown event %r" % (event,))

    def config(self, depth, column, word):
        self.line("%s %x %03x" % (word, depth, column))
        self.ingest.write_config(depth, column)

    def beat(self, beat):
        if self.gaps and self.rng.random() < self.gaps["rate"]:
            self.line("gap %d" % self.rng.randint(1, self.gaps["max"]))
        self.line("beat %x %d %08x %064x" % (beat.tag, beat.last, beat.keep, beat.data))
        self.ingest.beat(beat)
        self.input_beats += 1

    def stripe(self, event):
        spec = event["stripe"]
        if isinstance(spec, str):
            spec = self.case["columns"][spec]
        levels = build_column(spec, self.rng)
        if model.depth_of(levels) != self.ingest.config_depth:
            raise ValueError("stripe of depth %d under CONFIG depth %d"
                             % (model.depth_of(levels), self.ingest.config_depth))
        omitted = spec["leaf"].get("omitted", False)
        if omitted and "fault" in event:
            raise ValueError("a stripe without its leaf takes no other fault")
        if omitted:
            beats, records = frame_lists(levels, event.get("root_blocks"), self.junk)
        else:
            beats, records = model.frame_stripe(levels, event.get("root_blocks"), self.junk)
        accepted = len(records)
        if "fault" in event:
            beats, accepted = inject_fault(event["fault"], beats, records, levels, self.rng)
        beats.append(model.stripe_end_beat(self.junk))

        marks = []
        for position, mark in event.get("marks", []):
            if isinstance(position, float):
                position = int(position * len(beats))
            marks.append((position, mark))
        marks.sort(key=lambda m: m[0])

        cut = len(beats)
        for position, mark in marks:
            if mark == "reset_core":
                cut = min(cut, position)
        for index in range(cut + 1):
            for position, mark in marks:
                if position != index:
                    continue
                if mark == "reset_control" or (isinstance(mark, dict) and "config_now" in mark):
                    if index == 0 or (cut == len(beats) and cut - index < SETTLE_BEATS):
                        raise ValueError("%r needs %d beats of the stripe after it"
                                         % (mark, SETTLE_BEATS))
                self.event(mark)
            if index < cut:
                self.beat(beats[index])
        if cut == len(beats):
            whole = "fault" not in event and not omitted
            self.columns.append((levels_from_blocks(levels, records[:accepted]), whole))

    def random_stripes(self, params):
        low, high = params.get("beats", [20, 400])
        for _ in range(params["count"]):
            depth = self.rng.randint(*params.get("depth", [1, model.LANES]))
            column = self.rng.getrandbits(12)
            if self.rng.random() < 0.2:
                column = 0xFFF - self.rng.randint(0, 2)
            self.event({"config": [depth, column]})
            if self.rng.random() < params.get("empty", 0.0):
                self.stripe({"stripe": {"lists": [{"entries": []}] * depth, "leaf": {"entries": []}}})
                continue
            while True:
                rows = self.rng.randint(*params.get("rows", [1, 300]))
                spec = random_column(self.rng, depth, rows)
                root_blocks = random_root_blocks(self.rng, rows)
                state = self.rng.getstate()
                beats, _ = model.frame_stripe(build_column(spec, self.rng), root_blocks)
                if low <= len(beats) <= high:
                    break
            self.rng.setstate(state)
            self.stripe({"stripe": spec, "root_blocks": root_blocks})

    def generate(self):
        for event in self.case["events"]:
            self.event(event)
        if self.ingest.open:
            raise ValueError("the run ends inside a stripe")
        self.line("errors %02x" % self.ingest.errors)
        if self.case.get("counters"):
            self.line("counters %d %d %d %d %d" % self.ingest.counters())


def expected_lines(outputs):
    lines = []
    for output in outputs:
        lines.append("stripe %x %03x %x" % (output.depth, output.column, len(output.streams)))
        for stream in output.streams:
            lines.append("stream %03x %x %d" % (stream.column, stream.kind, len(stream.data)))
            for start in range(0, len(stream.data), 32):
                chunk = stream.data[start:start + 32]
                lines.append(chunk[::-1].hex().rjust(64, "0"))
        lines.append("end")
    return lines


def output_cycles(outputs):
    cycles = 0
    for output in outputs:
        for stream in output.streams:
            beats = max(1, math.ceil(len(stream.data) / 32))
            cycles += beats if stream.kind == model.DATA else 2 * beats
    return cycles


def load_case(path):
    with open(path) as handle:
        return json.load(handle)


def generate(case_name, case):
    run = Run(case)
    run.generate()
    head = "# generated by model/gen_vectors.py from tests/cases/%s; do not edit" % case_name
    stimulus = "\n".join([head] + run.lines) + "\n"
    expected = "\n".join([head] + expected_lines(run.ingest.outputs)) + "\n"
    return run, stimulus, expected


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", default=CASES)
    parser.add_argument("--out", default=VECTORS)
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()

    names = args.names or sorted(n[:-5] for n in os.listdir(args.cases) if n.endswith(".json"))
    os.makedirs(args.out, exist_ok=True)
    for name in names:
        run, stimulus, expected = generate(name + ".json", load_case(os.path.join(args.cases, name + ".json")))
        with open(os.path.join(args.out, name + ".in"), "w") as handle:
            handle.write(stimulus)
        with open(os.path.join(args.out, name + ".exp"), "w") as handle:
            handle.write(expected)
        print("%-14s %5d beats in, %5d output cycles, %3d stripes compared, errors %02x"
              % (name, run.input_beats, output_cycles(run.ingest.outputs),
                 len(run.ingest.outputs), run.ingest.errors))


if __name__ == "__main__":
    main()
