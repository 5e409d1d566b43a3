import math
import os
import random
import re

import pytest

import gen_vectors
import ncs_model as model
from ncs_model import Beat, Level

CASE_NAMES = sorted(n[:-5] for n in os.listdir(gen_vectors.CASES) if n.endswith(".json"))


def generated(name):
    return gen_vectors.generate(name + ".json", gen_vectors.load_case(
        os.path.join(gen_vectors.CASES, name + ".json")))


def column(lists, leaf_validity, leaf_values=None):
    levels = [Level(list(v), list(o)) for v, o in lists]
    values = leaf_values or list(range(100, 100 + len(leaf_validity)))
    levels.append(Level(list(leaf_validity), None, values))
    return levels


# orc examples and hand-worked bytes

@pytest.mark.parametrize("values, encoded", [
    ([10000] * 5, "0a2710"),
    ([23713, 43806, 57005, 48879], "5e035ca1ab1edeadbeef"),
    ([2, 3, 5, 7, 11, 13, 17, 19, 23, 29], "c609020222424246"),
    ([4] * 10, "0704"),
    ([4] * 11, "c00a0400"),
    ([7] * 3, "0007"),
    ([256] * 3, "080100"),
    ([5], "460050"),
    ([3, 3], "c0010300"),
    ([7, 6, 5, 4, 3, 2, 1], "c0060701"),
    ([5, 5, 3], "46025530"),
    ([5, 5, 7], "c202050080"),
    ([0, 1, 2, 4], "c203000260"),
    ([0, 1, 2, 3, 3], "c204000250"),
    ([0, 0xFFFFFFFF, 0], "760200000000ffffffff00000000"),
    ([1, 0] * 8, "400faaaa"),
    ([], ""),
])
def test_int_rle_v2_bytes(values, encoded):
    assert model.int_rle_v2_encode(values).hex() == encoded
    assert model.int_rle_v2_decode(bytes.fromhex(encoded)) == values


def test_int_rle_v2_groups_of_sixteen():
    values = [3] * 16 + [1, 2]
    assert model.int_rle_v2_encode(values).hex() == "c00f0300" + "c0010102"


@pytest.mark.parametrize("encoded, values", [
    ("c60902022242 4246", [2, 3, 5, 7, 11, 13, 17, 19, 23, 29]),
    ("8e092b2107d01e0014702832 3c46505afce8",
     [2030, 2000, 2020, 1000000, 2040, 2050, 2060, 2070, 2080, 2090]),
    ("c0040a04", [10, 12, 14, 16, 18]),
    ("c0040a03", [10, 8, 6, 4, 2]),
    ("0a2710c0010102", [10000] * 5 + [1, 2]),
])
def test_int_rle_v2_decodes_other_writers(encoded, values):
    assert model.int_rle_v2_decode(bytes.fromhex(encoded.replace(" ", ""))) == values


@pytest.mark.parametrize("data, encoded", [
    (bytes(100), "6100"),
    (bytes([0x44, 0x45]), "fe4445"),
    (bytes(130), "7f00"),
    (bytes(131), "7f00ff00"),
    (bytes(133), "7f000000"),
    (bytes(range(9)), "f80001020304050607ff08"),
    (bytes([1, 1, 2]), "fd010102"),
    (bytes([5, 5, 5, 6]), "0005ff06"),
    (bytes([6, 5, 5, 5]), "ff060005"),
])
def test_byte_rle_bytes(data, encoded):
    assert model.byte_rle_encode(data).hex() == encoded
    assert model.byte_rle_decode(bytes.fromhex(encoded)) == data


def test_boolean_rle_bits():
    assert model.boolean_rle_encode([1] + [0] * 7).hex() == "ff80"
    assert model.boolean_rle_encode([1] * 24).hex() == "00ff"
    assert model.boolean_rle_encode([1, 0, 1]).hex() == "ffa0"
    assert model.boolean_rle_decode(bytes.fromhex("ffa0")) == [1, 0, 1, 0, 0, 0, 0, 0]
    assert model.byte_rle_decode(bytes([0x80]) + bytes(128)) == bytes(128)


def test_encoders_round_trip_random():
    rng = random.Random(3)
    for _ in range(300):
        count = rng.randint(0, 80)
        width = rng.choice([1, 2, 5, 13, 24, 32])
        shape = rng.choice(["random", "rising", "falling", "flat"])
        values = [rng.getrandbits(width) for _ in range(count)]
        if shape == "rising":
            values.sort()
        elif shape == "falling":
            values.sort(reverse=True)
        elif shape == "flat" and values:
            values = [values[0]] * count
        encoded = model.int_rle_v2_encode(values)
        assert model.int_rle_v2_decode(encoded) == values
        for start in range(0, count, 16):
            assert len(model.encode_group(values[start:start + 16])) <= 68
        data = bytes(rng.choice([0, 255, rng.getrandbits(8)]) for _ in range(count * 3))
        assert model.byte_rle_decode(model.byte_rle_encode(data)) == data


# shredding

def test_shred_drops_children_of_nulls():
    levels = column([([1, 0, 1], [5, 7, 10, 11]),
                     ([1, 1, 0, 1, 1, 1], [0, 1, 2, 3, 6, 6, 8])],
                    [1, 1, 1, 1, 1, 1, 1, 0])
    present, lengths, data = model.shred(levels)
    assert present == [[1, 0, 1], [1, 1, 1], [1, 1, 1, 0]]
    assert lengths == [[2, 1], [1, 1, 2]]
    assert data == [100, 101, 106]
    assert model.logical_value(levels) == [[[100], [101]], None, [[106, None]]]


def test_stripe_streams_columns_wrap():
    levels = column([([1], [0, 1])], [1])
    output = model.stripe_streams(1, 0xFFF, levels)
    assert [(s.column, s.kind) for s in output.streams] == [
        (0xFFF, model.PRESENT), (0x000, model.PRESENT), (0xFFF, model.LENGTH), (0x000, model.DATA)]


# framing

def test_framing_block_sizes():
    levels = column([([1] * 512, list(range(513)))], [1] * 512)
    beats, records = model.frame_stripe(levels)
    assert [r.beats for r in records] == [67, 66]
    assert beats[66].last == 1 and beats[66].keep == 0xF
    assert beats[-1].last == 1 and beats[-1].keep == 0xFFFFFFFF
    assert [b.last for b in beats[:2]] == [0, 0]


def test_framing_order_and_partial_children():
    lengths = [600, 0, 3]
    offsets = [9]
    for n in lengths:
        offsets.append(offsets[-1] + n)
    levels = column([([1, 1, 1], offsets)], [1] * 603)
    beats, records = model.frame_stripe(levels, root_blocks=[1, 2])
    assert [(r.level, r.count) for r in records] == [(0, 1), (1, 512), (1, 88), (0, 2), (1, 3)]
    assert beats[0].data == 1 and beats[2].words()[:2] == [9, 609]


# ingest and malformed input

def run_stripe(beats, depth):
    ingest = model.run_beats(beats + [model.stripe_end_beat()], depth)
    assert not ingest.open and len(ingest.outputs) == 1
    return ingest


def random_levels(seed, depth=3):
    rng = random.Random(seed)
    spec = gen_vectors.random_column(rng, depth, rng.randint(20, 120))
    return gen_vectors.build_column(spec, rng), rng


def test_clean_stripes_match_direct_shred():
    for seed in range(40):
        depth = 1 + seed % 3
        levels, rng = random_levels(seed, depth)
        beats, _ = model.frame_stripe(levels, gen_vectors.random_root_blocks(rng, len(levels[0].validity)))
        ingest = run_stripe(beats, depth)
        assert ingest.errors == 0
        assert ingest.outputs[0] == model.stripe_streams(depth, 0, levels)
        assert model.decode_stripe(ingest.outputs[0], len(levels[0].validity)) == model.logical_value(levels)


@pytest.mark.parametrize("kind", sorted(gen_vectors.FAULTS))
def test_fault_outcome(kind):
    checked = 0
    for seed in range(12):
        levels, rng = random_levels(100 + seed, 3 if kind != "deep_tag" else 2)
        depth = model.depth_of(levels)
        beats, records = model.frame_stripe(levels, [12, 12])
        try:
            faulty, accepted = gen_vectors.inject_fault(kind, beats, records, levels, rng)
        except ValueError:
            continue
        ingest = run_stripe(faulty, depth)
        assert ingest.errors == gen_vectors.FAULTS[kind]
        expected = gen_vectors.levels_from_blocks(levels, records[:accepted])
        assert ingest.outputs[0] == model.stripe_streams(depth, 0, expected)
        checked += 1
    assert checked >= 4


def test_fault_discards_to_stripe_end_and_is_sticky():
    levels = column([([1, 1], [0, 2, 3])], [1, 1, 1])
    beats, _ = model.frame_stripe(levels)
    ingest = model.Ingest()
    ingest.write_config(1, 0x10)
    ingest.beat(Beat(0xC))
    for beat in beats:
        ingest.beat(beat)
    assert ingest.discarding and ingest.open
    ingest.beat(model.stripe_end_beat())
    for beat in beats + [model.stripe_end_beat()]:
        ingest.beat(beat)
    assert ingest.errors == model.BAD_TAG
    assert ingest.outputs[0].streams[0].data == b""
    assert ingest.outputs[1] == model.stripe_streams(1, 0x10, levels)
    assert ingest.counters()[:2] == (2, 2 * len(beats) + 3)


def test_stripe_end_with_children_outstanding():
    levels = column([([1, 0, 1], [0, 2, 5, 6])], [1] * 6)
    beats, records = model.frame_stripe(levels)
    ingest = run_stripe(beats[:records[1].first_beat], 1)
    assert ingest.errors == model.ORDER
    present, lengths, _ = model.shred(gen_vectors.levels_from_blocks(levels, records[:1]))
    assert lengths == [[2, 1]]


def test_config_rules():
    ingest = model.Ingest()
    ingest.write_config(0, 0x123)
    assert (ingest.config_depth, ingest.config_column) == (3, 0x123)
    ingest.write_config(4, 0x456)
    assert (ingest.config_depth, ingest.config_column) == (3, 0x456)
    ingest.write_config(2, 0x789)
    ingest.beat(Beat(0x0))
    ingest.reset_control()
    assert ingest.depth == 2 and (ingest.config_depth, ingest.config_column) == (3, 0)


# cases and vectors

@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_round_trip(name):
    run, _, _ = generated(name)
    assert len(run.columns) == len(run.ingest.outputs)
    for (levels, whole), output in zip(run.columns, run.ingest.outputs):
        assert output == model.stripe_streams(output.depth, output.column, levels)
        if whole:
            assert model.decode_stripe(output, len(levels[0].validity)) == model.logical_value(levels)


@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_budget(name):
    run, _, _ = generated(name)
    # a run of 4,000 beats takes about 50 ms in the RTL bench, so 8,000 keeps
    # every run far inside the bench's time limit
    assert run.input_beats <= 8000
    if name in ("workload", "dense_nulls", "short_blocks"):
        assert gen_vectors.output_cycles(run.ingest.outputs) < run.input_beats


def test_malformed_case_sets_every_bit():
    run, stimulus, _ = generated("malformed")
    assert run.ingest.errors == 0xF
    assert stimulus.rstrip().endswith("errors 0f")


def test_rle_case_reaches_encoder_cases():
    run, _, _ = generated("rle")
    seen = set()
    for output in run.ingest.outputs:
        for stream in output.streams:
            if stream.kind == model.LENGTH:
                values = model.int_rle_v2_decode(stream.data)
                for start in range(0, len(values), 16):
                    group = values[start:start + 16]
                    first = model.encode_group(group)[0]
                    kind = first >> 6
                    seen.add(("group", len(group)))
                    if kind == 0:
                        seen.add(("short_repeat", len(group), (first >> 3) + 1))
                    elif kind == 1:
                        seen.add(("direct", model.DECODE_WIDTHS[(first >> 1) & 0x1F]))
                    elif (first >> 1) & 0x1F == 0:
                        seen.add(("fixed_delta", group[1] - group[0]))
                    else:
                        seen.add(("delta", "rising" if group[-1] > group[0] else "falling"))
            if stream.kind == model.PRESENT:
                reader = stream.data
                i = 0
                while i < len(reader):
                    if reader[i] < 128:
                        seen.add(("byte_run", reader[i] + 3))
                        i += 2
                    else:
                        seen.add(("literal", 256 - reader[i]))
                        i += 1 + 256 - reader[i]
    wanted = {("group", n) for n in range(1, 17)}
    wanted |= {("direct", w) for w in (1, 2, 4, 8)}
    wanted |= {("short_repeat", 3, 1), ("short_repeat", 10, 1), ("short_repeat", 3, 2)}
    wanted |= {("fixed_delta", 0), ("fixed_delta", 1), ("fixed_delta", -1)}
    wanted |= {("delta", "rising"), ("delta", "falling")}
    wanted |= {("byte_run", n) for n in (3, 4, 10, 127, 128, 129, 130)}
    wanted |= {("literal", n) for n in range(1, 9)}
    assert wanted <= seen


def stripe_blocks(stimulus):
    stripes = [[]]
    words = 0
    for line in stimulus.splitlines():
        if not line.startswith("beat "):
            continue
        _, tag, last, keep, _ = line.split()
        tag = int(tag, 16)
        if tag == model.TAG_STRIPE_END:
            stripes.append([])
        elif tag in (4, 5, 6, 7, model.TAG_LEAF_VALUES):
            words += int(keep, 16).bit_length() // 4 if last == "1" else model.WORDS_PER_BEAT
            if last == "1":
                entries = words if tag == model.TAG_LEAF_VALUES else words - 1
                stripes[-1].append((tag, entries))
                words = 0
    return stripes[:-1]


def test_window_flags_case_sends_short_root_blocks():
    _, stimulus, _ = generated("window_flags")
    short_roots = [(4, 512), (4, 1), (4, 1), (4, 1)]
    assert stripe_blocks(stimulus) == [short_roots, short_roots, short_roots + [(4, 1), (9, 2)]]


def test_short_blocks_case_puts_three_short_leaf_blocks_behind_each_full_one():
    _, stimulus, _ = generated("short_blocks")
    root = [(4, 512), (5, 512), (6, 512), (9, 512), (9, 1), (6, 1), (9, 1), (5, 1), (6, 1), (9, 1)]
    assert stripe_blocks(stimulus) == [root * 8]


IN_RECORD = re.compile(
    r"(config(_now)? [1-7] [0-9a-f]{3}|beat [0-9a-f] [01] [0-9a-f]{8} [0-9a-f]{64}|gap [1-9][0-9]*"
    r"|reset_core|reset_control|errors [0-9a-f]{2}|counters( [0-9]+){5})$")


def check_format(name, stimulus, expected):
    head = "# generated by model/gen_vectors.py from tests/cases/%s.json; do not edit" % name
    lines = stimulus.splitlines()
    assert lines[0] == head
    assert all(IN_RECORD.match(line) for line in lines[1:])
    assert lines[-1].startswith("errors") or lines[-2].startswith("errors")

    lines = expected.splitlines()
    assert lines[0] == head
    i = 1
    while i < len(lines):
        _, depth, _, count = lines[i].split()
        assert int(count, 16) == 2 * int(depth, 16) + 2
        i += 1
        for _ in range(int(count, 16)):
            word, _, kind, size = lines[i].split()
            assert word == "stream" and kind in "012"
            i += 1 + math.ceil(int(size) / 32)
            assert all(re.fullmatch("[0-9a-f]{64}", line) for line in lines[i - math.ceil(int(size) / 32):i])
        assert lines[i] == "end"
        i += 1


@pytest.mark.parametrize("name", CASE_NAMES)
def test_vectors_format(name):
    _, stimulus, expected = generated(name)
    check_format(name, stimulus, expected)


def stale_files(vectors):
    stale = []
    for name in CASE_NAMES:
        _, stimulus, expected = generated(name)
        for suffix, text in ((".in", stimulus), (".exp", expected)):
            path = os.path.join(vectors, name + suffix)
            if not os.path.exists(path) or open(path, newline="").read() != text:
                stale.append(name + suffix)
    listed = {n for n in os.listdir(vectors) if n.endswith((".in", ".exp"))}
    stale.extend(sorted(listed - {n + s for n in CASE_NAMES for s in (".in", ".exp")}))
    return stale


def test_committed_vectors_are_current():
    assert stale_files(gen_vectors.VECTORS) == []


def test_stale_check_sees_an_edit(tmp_path):
    for name in os.listdir(gen_vectors.VECTORS):
        data = open(os.path.join(gen_vectors.VECTORS, name), "rb").read()
        (tmp_path / name).write_bytes(data)
    path = tmp_path / "registers.exp"
    text = path.read_text().splitlines(keepends=True)
    text[3] = text[3].replace("0", "1", 1) if "0" in text[3] else text[3].replace("f", "e", 1)
    path.write_text("".join(text))
    assert stale_files(str(tmp_path)) == ["registers.exp"]
