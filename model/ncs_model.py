from dataclasses import dataclass

LANES = 3
BLOCK_ENTRIES = 512
WORDS_PER_BEAT = 8
ALL_KEEP = 0xFFFFFFFF
MASK32 = 0xFFFFFFFF

PRESENT = 0
DATA = 1
LENGTH = 2

TAG_LEAF_VALIDITY = 0x8
TAG_LEAF_VALUES = 0x9
TAG_STRIPE_END = 0xF

BAD_TAG = 0x1
ORDER = 0x2
OFFSET = 0x4
COUNT = 0x8

FIXED_WIDTHS = list(range(1, 25)) + [26, 28, 30, 32]
DECODE_WIDTHS = FIXED_WIDTHS + [40, 48, 56, 64]
# the encoder packs at whole bytes or powers of two only, to keep its packer small
ENCODE_WIDTHS = [1, 2, 4, 8, 16, 24, 32]


@dataclass
class Level:
    validity: list
    offsets: list = None
    values: list = None


@dataclass
class Beat:
    tag: int
    last: int = 0
    keep: int = ALL_KEEP
    data: int = 0

    def words(self):
        return [(self.data >> (32 * i)) & MASK32 for i in range(WORDS_PER_BEAT)]


@dataclass
class Stream:
    column: int
    kind: int
    data: bytes


@dataclass
class StripeOutput:
    depth: int
    column: int
    streams: list


def depth_of(levels):
    return len(levels) - 1


# shredding

def shred(levels):
    depth = depth_of(levels)
    present = []
    lengths = []
    dropped = [False] * len(levels[0].validity)
    for k in range(depth):
        level = levels[k]
        present.append([v for v, d in zip(level.validity, dropped) if not d])
        lengths.append([level.offsets[e + 1] - level.offsets[e]
                        for e in range(len(level.validity))
                        if not dropped[e] and level.validity[e]])

        child_count = len(levels[k + 1].validity)
        child_dropped = [None] * child_count
        if level.offsets:
            origin = level.offsets[0]
            for e in range(len(level.validity)):
                start = level.offsets[e] - origin
                end = min(level.offsets[e + 1] - origin, child_count)
                for c in range(start, end):
                    child_dropped[c] = dropped[e] or not level.validity[e]
        if None in child_dropped:
            raise ValueError("level %d has entries without a parent" % (k + 1))
        dropped = child_dropped

    leaf = levels[depth]
    present.append([v for v, d in zip(leaf.validity, dropped) if not d])
    data = [value for value, v, d in zip(leaf.values, leaf.validity, dropped)
            if v and not d]
    return present, lengths, data


def stripe_streams(depth, column, levels):
    present, lengths, data = shred(levels)
    streams = []
    for k in range(depth + 1):
        streams.append(Stream((column + k) % 4096, PRESENT, boolean_rle_encode(present[k])))
    for k in range(depth):
        streams.append(Stream((column + k) % 4096, LENGTH, int_rle_v2_encode(lengths[k])))
    streams.append(Stream((column + depth) % 4096, DATA, data_encode(data)))
    return StripeOutput(depth, column, streams)


def logical_value(levels):
    depth = depth_of(levels)

    def entry(k, e):
        level = levels[k]
        if not level.validity[e]:
            return None
        if k == depth:
            return level.values[e]
        origin = level.offsets[0]
        return [entry(k + 1, c) for c in range(level.offsets[e] - origin,
                                                level.offsets[e + 1] - origin)]

    return [entry(0, e) for e in range(len(levels[0].validity))]


# boolean and byte rle

def pack_bits(bits):
    out = bytearray((len(bits) + 7) // 8)
    for i, bit in enumerate(bits):
        if bit:
            out[i // 8] |= 0x80 >> (i % 8)
    return bytes(out)


def byte_rle_encode(data):
    out = bytearray()
    literal = []
    value = None
    count = 0

    def emit_literal():
        if literal:
            out.append(256 - len(literal))
            out.extend(literal)
            literal.clear()

    def close_run():
        nonlocal count
        if count >= 3:
            emit_literal()
            out.append(count - 3)
            out.append(value)
        else:
            for _ in range(count):
                literal.append(value)
                if len(literal) == 8:
                    emit_literal()
        count = 0

    for b in data:
        if count > 0 and b == value and count < 130:
            count += 1
        else:
            close_run()
            value = b
            count = 1
    close_run()
    emit_literal()
    return bytes(out)


def boolean_rle_encode(bits):
    return byte_rle_encode(pack_bits(bits))


def byte_rle_decode(data):
    out = bytearray()
    i = 0
    while i < len(data):
        header = data[i]
        if header < 128:
            if i + 1 >= len(data):
                raise ValueError("byte rle run without its value")
            out.extend(bytes([data[i + 1]]) * (header + 3))
            i += 2
        else:
            length = 256 - header
            if i + 1 + length > len(data):
                raise ValueError("byte rle literal runs past the end")
            out.extend(data[i + 1:i + 1 + length])
            i += 1 + length
    return bytes(out)


def boolean_rle_decode(data):
    bits = []
    for b in byte_rle_decode(data):
        bits.extend((b >> (7 - i)) & 1 for i in range(8))
    return bits


# integer rle v2

def closest_fixed_width(bits):
    for width in DECODE_WIDTHS:
        if width >= bits:
            return width
    raise ValueError("no fixed width holds %d bits" % bits)


def encode_width(bits):
    for width in ENCODE_WIDTHS:
        if width >= bits:
            return width
    raise ValueError("no encoder width holds %d bits" % bits)


def width_code(width):
    return DECODE_WIDTHS.index(width)


def value_bits(value):
    return max(1, value.bit_length())


def varint(value):
    out = bytearray()
    while True:
        byte = value & 0x7F
        value >>= 7
        if value:
            out.append(byte | 0x80)
        else:
            out.append(byte)
            return bytes(out)


def zigzag(value):
    return (value << 1) if value >= 0 else ((-value << 1) - 1)


def unzigzag(value):
    return (value >> 1) if not value & 1 else -((value + 1) >> 1)


def bit_pack(values, width):
    accumulator = 0
    for v in values:
        accumulator = (accumulator << width) | v
    total = len(values) * width
    padded = (total + 7) // 8 * 8
    return (accumulator << (padded - total)).to_bytes(padded // 8, "big")


def encode_group(values):
    count = len(values)
    if 3 <= count <= 10 and all(v == values[0] for v in values):
        size = max(1, (values[0].bit_length() + 7) // 8)
        return bytes([((size - 1) << 3) | (count - 3)]) + values[0].to_bytes(size, "big")

    deltas = [values[i] - values[i - 1] for i in range(1, count)]
    rising = all(d >= 0 for d in deltas)
    # a run whose first difference is zero carries no sign for the rest and
    # readers then add, so a falling group with a flat start goes DIRECT
    falling = all(d <= 0 for d in deltas) and count >= 2 and deltas[0] != 0
    if count >= 2 and (rising or falling):
        tail = [abs(d) for d in deltas[1:]]
        fixed = all(d == deltas[0] for d in deltas)
        width = 0 if fixed else encode_width(max(2, max(value_bits(d) for d in tail)))
        code = 0 if fixed else width_code(width)
        out = bytearray([0xC0 | (code << 1) | ((count - 1) >> 8), (count - 1) & 0xFF])
        out += varint(values[0])
        out += varint(zigzag(deltas[0]))
        if not fixed:
            out += bit_pack(tail, width)
        return bytes(out)

    width = encode_width(max(value_bits(v) for v in values))
    out = bytearray([0x40 | (width_code(width) << 1) | ((count - 1) >> 8), (count - 1) & 0xFF])
    out += bit_pack(values, width)
    return bytes(out)


def int_rle_v2_encode(values):
    out = bytearray()
    for start in range(0, len(values), 16):
        out += encode_group(values[start:start + 16])
    return bytes(out)


class ByteReader:
    def __init__(self, data):
        self.data = data
        self.position = 0

    def byte(self):
        if self.position >= len(self.data):
            raise ValueError("run ends past the stream")
        b = self.data[self.position]
        self.position += 1
        return b

    def take(self, count):
        if self.position + count > len(self.data):
            raise ValueError("run ends past the stream")
        chunk = self.data[self.position:self.position + count]
        self.position += count
        return chunk

    def varint(self):
        value = 0
        shift = 0
        while True:
            b = self.byte()
            value |= (b & 0x7F) << shift
            shift += 7
            if not b & 0x80:
                return value

    def unpack(self, count, width):
        size = (count * width + 7) // 8
        accumulator = int.from_bytes(self.take(size), "big")
        accumulator >>= size * 8 - count * width
        mask = (1 << width) - 1
        return [(accumulator >> (width * (count - 1 - i))) & mask for i in range(count)]

    def done(self):
        return self.position >= len(self.data)


def int_rle_v2_decode(data):
    reader = ByteReader(data)
    values = []
    while not reader.done():
        first = reader.byte()
        encoding = first >> 6

        if encoding == 0:
            size = ((first >> 3) & 0x7) + 1
            repeat = (first & 0x7) + 3
            values.extend([int.from_bytes(reader.take(size), "big")] * repeat)
            continue

        width = DECODE_WIDTHS[(first >> 1) & 0x1F]
        count = (((first & 1) << 8) | reader.byte()) + 1

        if encoding == 1:
            values.extend(reader.unpack(count, width))

        elif encoding == 2:
            third = reader.byte()
            fourth = reader.byte()
            base_bytes = (third >> 5) + 1
            patch_width = DECODE_WIDTHS[third & 0x1F]
            gap_width = (fourth >> 5) + 1
            patch_count = fourth & 0x1F
            base = int.from_bytes(reader.take(base_bytes), "big")
            sign = 1 << (base_bytes * 8 - 1)
            if base & sign:
                base = -(base & (sign - 1))
            run = reader.unpack(count, width)
            patches = reader.unpack(patch_count, closest_fixed_width(patch_width + gap_width))
            index = 0
            for patch in patches:
                index += patch >> patch_width
                run[index] |= (patch & ((1 << patch_width) - 1)) << width
            values.extend(base + v for v in run)

        else:
            code = (first >> 1) & 0x1F
            base = reader.varint()
            delta = unzigzag(reader.varint())
            run = [base]
            if count > 1:
                run.append(base + delta)
            if code == 0:
                while len(run) < count:
                    run.append(run[-1] + delta)
            else:
                for d in reader.unpack(count - 2, width):
                    run.append(run[-1] - d if delta < 0 else run[-1] + d)
            values.extend(run)
    return values


# data stream

def data_encode(values):
    return b"".join((v & MASK32).to_bytes(4, "little") for v in values)


def data_decode(data):
    if len(data) % 4:
        raise ValueError("DATA is not a whole number of words")
    return [int.from_bytes(data[i:i + 4], "little") for i in range(0, len(data), 4)]


# reconstruction from the streams

def decode_stripe(output, rows):
    depth = output.depth
    by_key = {((s.column - output.column) % 4096, s.kind): s.data for s in output.streams}
    count = rows
    presence = []
    lengths = []
    for k in range(depth + 1):
        bits = boolean_rle_decode(by_key[(k, PRESENT)])
        if len(bits) < count or len(bits) - count >= 8 or any(bits[count:]):
            raise ValueError("PRESENT %d does not hold %d entries" % (k, count))
        presence.append(bits[:count])
        if k == depth:
            break
        level_lengths = int_rle_v2_decode(by_key[(k, LENGTH)])
        if len(level_lengths) != sum(presence[k]):
            raise ValueError("LENGTH %d holds %d values for %d entries"
                             % (k, len(level_lengths), sum(presence[k])))
        lengths.append(level_lengths)
        count = sum(level_lengths)
    data = data_decode(by_key[(depth, DATA)])
    if len(data) != sum(presence[depth]):
        raise ValueError("DATA holds %d values for %d entries" % (len(data), sum(presence[depth])))

    cursors = [0] * (depth + 1)
    length_cursors = [0] * depth
    data_cursor = 0

    def entry(k):
        nonlocal data_cursor
        present = presence[k][cursors[k]]
        cursors[k] += 1
        if not present:
            return None
        if k == depth:
            data_cursor += 1
            return data[data_cursor - 1]
        length = lengths[k][length_cursors[k]]
        length_cursors[k] += 1
        return [entry(k + 1) for _ in range(length)]

    return [entry(0) for _ in range(rows)]


# input framing

def validity_beats(tag, bits, junk=None):
    beats = []
    for half in range(2):
        word = 0
        for i, bit in enumerate(bits[256 * half:256 * (half + 1)]):
            word |= (bit & 1) << i
        keep = ALL_KEEP
        if junk is not None:
            used = min(max(len(bits) - 256 * half, 0), 256)
            word |= junk.getrandbits(256) >> used << used
            keep = junk.getrandbits(32)
        beats.append(Beat(tag, 0, keep, word))
    return beats


def body_beats(tag, words, junk=None):
    beats = []
    for start in range(0, len(words), WORDS_PER_BEAT):
        chunk = words[start:start + WORDS_PER_BEAT]
        data = 0
        for i, w in enumerate(chunk):
            data |= (w & MASK32) << (32 * i)
        last = start + WORDS_PER_BEAT >= len(words)
        keep = ALL_KEEP
        if last:
            keep = (1 << (4 * len(chunk))) - 1
            if junk is not None and len(chunk) < WORDS_PER_BEAT:
                data |= junk.getrandbits(256) >> (32 * len(chunk)) << (32 * len(chunk))
        beats.append(Beat(tag, int(last), keep, data))
    return beats


@dataclass
class BlockRecord:
    level: int
    start: int
    count: int
    first_beat: int
    beats: int


def frame_stripe(levels, root_blocks=None, junk=None):
    depth = depth_of(levels)
    beats = []
    records = []

    def block(k, start, count):
        level = levels[k]
        first_beat = len(beats)
        if k == depth:
            beats.extend(validity_beats(TAG_LEAF_VALIDITY, level.validity[start:start + count], junk))
            beats.extend(body_beats(TAG_LEAF_VALUES, level.values[start:start + count], junk))
        else:
            beats.extend(validity_beats(k, level.validity[start:start + count], junk))
            beats.extend(body_beats(4 + k, level.offsets[start:start + count + 1], junk))
        records.append(BlockRecord(k, start, count, first_beat, len(beats) - first_beat))

    def emit(k, start, count, sizes=None):
        position = start
        sizes = list(sizes or [])
        while position < start + count:
            size = sizes.pop(0) if sizes else BLOCK_ENTRIES
            size = min(size, start + count - position)
            block(k, position, size)
            if k < depth:
                offsets = levels[k].offsets
                child_start = offsets[position] - offsets[0]
                child_end = offsets[position + size] - offsets[0]
                emit(k + 1, child_start, child_end - child_start)
            position += size

    emit(0, 0, len(levels[0].validity), root_blocks)
    return beats, records


def stripe_end_beat(junk=None):
    if junk is None:
        return Beat(TAG_STRIPE_END, 0, 0, 0)
    return Beat(TAG_STRIPE_END, junk.getrandbits(1), junk.getrandbits(32), junk.getrandbits(256))


# ingest: framing checks, accepted blocks, stripe outputs

class Ingest:
    def __init__(self, lanes=LANES):
        self.lanes = lanes
        self.config_depth = lanes
        self.config_column = 0
        self.reset_core()

    def write_config(self, depth, column):
        if 1 <= depth <= self.lanes:
            self.config_depth = depth
        self.config_column = column & 0xFFF

    def reset_control(self):
        self.config_depth = self.lanes
        self.config_column = 0

    def reset_core(self):
        self.errors = 0
        self.stripe_count = 0
        self.beat_count = 0
        self.byte_counts = {PRESENT: 0, DATA: 0, LENGTH: 0}
        self.outputs = []
        self.open = False

    def counters(self):
        return (self.stripe_count, self.beat_count, self.byte_counts[PRESENT],
                self.byte_counts[LENGTH], self.byte_counts[DATA])

    def beat(self, beat):
        self.beat_count += 1
        if not self.open:
            self.start_stripe()
        if beat.tag == TAG_STRIPE_END:
            self.end_stripe()
        elif not self.discarding:
            fault = self.take(beat)
            if fault:
                self.fault(fault)

    def start_stripe(self):
        self.open = True
        self.depth = self.config_depth
        self.column = self.config_column
        self.discarding = False
        self.remaining = [0] * self.depth
        self.closing = [None] * self.depth
        self.accepted = [Level([], [] if k < self.depth else None, [] if k == self.depth else None)
                         for k in range(self.depth + 1)]
        self.section = None

    def fault(self, bit):
        self.errors |= bit
        self.discarding = True
        self.section = None

    def end_stripe(self):
        if not self.discarding:
            if self.section is not None or any(self.remaining):
                self.fault(ORDER)
        for k in range(self.depth):
            if not self.accepted[k].offsets:
                self.accepted[k].offsets = [0]
        output = stripe_streams(self.depth, self.column, self.accepted)
        for stream in output.streams:
            self.byte_counts[stream.kind] += len(stream.data)
        self.outputs.append(output)
        self.open = False
        self.stripe_count += 1

    def decode_tag(self, tag):
        if tag < 4 and tag < self.depth:
            return "validity", tag
        if 4 <= tag < 8 and tag - 4 < self.depth:
            return "body", tag - 4
        if tag == TAG_LEAF_VALIDITY:
            return "validity", self.depth
        if tag == TAG_LEAF_VALUES:
            return "body", self.depth
        return None, None

    def in_order(self, level):
        if any(self.remaining[i] for i in range(level, self.depth)):
            return False
        return level == 0 or self.remaining[level - 1] != 0

    def take(self, beat):
        kind, level = self.decode_tag(beat.tag)
        if kind is None:
            return BAD_TAG

        # first validity beat opens a block
        if self.section is None:
            if kind != "validity" or beat.last:
                return BAD_TAG
            if not self.in_order(level):
                return ORDER
            self.section = "validity"
            self.block_level = level
            self.block_validity = [beat.data]
            self.block_words = []
            return 0

        if level != self.block_level:
            return BAD_TAG

        if self.section == "validity":
            if kind == "validity":
                if len(self.block_validity) == 2 or beat.last:
                    return BAD_TAG
                self.block_validity.append(beat.data)
                return 0
            if len(self.block_validity) < 2:
                return BAD_TAG
            self.section = "body"
        elif kind != "body":
            return BAD_TAG

        return self.take_body(beat)

    def take_body(self, beat):
        level = self.block_level
        is_list = level < self.depth
        words = beat.words()
        if beat.last:
            words = words[:max(1, (beat.keep & ALL_KEEP).bit_length() // 4)]
        limit = BLOCK_ENTRIES + 1 if is_list else BLOCK_ENTRIES

        for word in words:
            if is_list:
                if not self.block_words:
                    if self.closing[level] is not None and word != self.closing[level]:
                        return OFFSET
                elif word < self.block_words[-1]:
                    return OFFSET
            self.block_words.append(word)
            if len(self.block_words) > limit:
                return COUNT

        if not beat.last:
            return 0

        count = len(self.block_words) - 1 if is_list else len(self.block_words)
        if count < 1:
            return COUNT
        if level > 0:
            parent_remaining = self.remaining[level - 1]
            if not (count == parent_remaining
                    or (count == BLOCK_ENTRIES and count < parent_remaining)):
                return COUNT
        self.accept(level, count)
        return 0

    def accept(self, level, count):
        target = self.accepted[level]
        for i in range(count):
            target.validity.append((self.block_validity[i // 256] >> (i % 256)) & 1)
        if level < self.depth:
            if not target.offsets:
                target.offsets.append(self.block_words[0])
            target.offsets.extend(self.block_words[1:])
            self.remaining[level] = self.block_words[-1] - self.block_words[0]
            self.closing[level] = self.block_words[-1]
        else:
            target.values.extend(self.block_words)
        if level > 0:
            self.remaining[level - 1] -= count
        self.section = None


def run_beats(beats, depth, column=0, lanes=LANES):
    ingest = Ingest(lanes)
    ingest.write_config(depth, column)
    for beat in beats:
        ingest.beat(beat)
    return ingest
