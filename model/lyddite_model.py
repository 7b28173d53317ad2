#!/usr/bin/env python3
import argparse
import os
import sys
import time

# FORMAT CONSTANTS

HEADER_SYNC = 0x4C594431
IDLE_WORD = 0x00000000   # idle-word revision only
PACKET_MARKER = 0xC0F
STEP_CAP = 124
BANK = 1024
FLOOR_COST = 4
LINK_BITS = 31
BUFFER_BITS = 124
TOP_LEVEL = 15
MASK32 = 0xFFFFFFFF


class StreamError(Exception):
    pass


# CONFIGURATION

class Config:
    def __init__(self, line_width, slice_width, bits, weights):
        self.line_width = line_width
        self.slice_width = slice_width
        self.bits = bits
        self.weights = list(weights)

    @property
    def steps(self):
        return self.slice_width // 2

    @property
    def share(self):
        return self.bits // self.steps

    @property
    def extra(self):
        return self.bits % self.steps

    @property
    def slices(self):
        return self.line_width // self.slice_width

    def __eq__(self, other):
        return (isinstance(other, Config)
                and (self.line_width, self.slice_width, self.bits, self.weights)
                == (other.line_width, other.slice_width, other.bits, other.weights))

    def __repr__(self):
        return "Config(%d, %d, %d, %r)" % (self.line_width, self.slice_width, self.bits, self.weights)


DEFAULT_CONFIG = Config(2880, 960, 15360, [0, 1, 3, 5, 2, 3, 5, 7])


def check_config(cfg):
    width = cfg.slice_width
    if len(cfg.weights) != 8 or any(not 0 <= weight <= 7 for weight in cfg.weights):
        return False
    if width % 32 != 0 or not 32 <= width <= 960:
        return False
    if cfg.line_width % width != 0 or not width <= cfg.line_width <= 2880:
        return False
    return 2 * width <= cfg.bits <= 16 * width


def pack_weights(weights):
    value = 0
    for band, weight in enumerate(weights):
        value |= (weight & 7) << (3 * band)
    return value


def unpack_weights(value):
    return [(value >> (3 * band)) & 7 for band in range(8)]


def packet_words(cfg):
    word0 = (PACKET_MARKER << 48) | ((cfg.line_width & 0xFFF) << 36) \
        | ((cfg.slice_width & 0x3FF) << 26) | ((cfg.bits & 0xFFFF) << 10)
    word1 = pack_weights(cfg.weights)
    return word0, word1


# TEST PICTURES

def mix(value):
    value &= MASK32
    value ^= value >> 16
    value = (value * 0x7FEB352D) & MASK32
    value ^= value >> 15
    value = (value * 0x846CA68B) & MASK32
    value ^= value >> 16
    return value


def pattern_pixel(pattern, seed, frame, line, col):
    h = mix(seed * 0x9E3779B1 + frame * 0x85EBCA77 + line * 0xC2B2AE3D + col)
    if pattern == 0:
        return (0, 0, 0)
    if pattern == 1:
        return (300, 600, 900)
    if pattern == 2:
        return (h & 1023, (h >> 10) & 1023, (h >> 20) & 1023)
    if pattern == 3:
        base = (3 * col + 5 * line + 7 * frame) & 1023
        return ((base + (h & 31)) & 1023,
                ((col >> 2) + 200 + ((h >> 5) & 15)) & 1023,
                (1023 - base + ((h >> 9) & 7)) & 1023)
    if pattern == 4:
        return (1023 if h & 1 else 0, 1023 if h & 2 else 0, 1023 if h & 4 else 0)
    if pattern == 5:
        value = 1023 if ((col >> 2) ^ (line >> 1)) & 1 else 0
        return (value, value, 1023 - value)
    if pattern == 6:
        return (16 + (h & 7), 16 + ((h >> 3) & 7), 16 + ((h >> 6) & 7))
    if pattern == 7:
        if (col >> 5) & 1:
            return (h & 1023, (h >> 10) & 1023, (h >> 20) & 1023)
        return (0, 0, 0)
    raise ValueError("unknown pattern %d" % pattern)


def pattern_frame(pattern, seed, frame, lines, line_width):
    return [[pattern_pixel(pattern, seed, frame, line, col) for col in range(line_width)]
            for line in range(lines)]


# COLOR AND VERTICAL HAAR

def color_forward(red, green, blue):
    co = red - blue
    t = blue + (co >> 1)
    cg = green - t
    y = t + (cg >> 1)
    return y, co, cg


def color_inverse(y, co, cg):
    t = y - (cg >> 1)
    green = cg + t
    blue = t - (co >> 1)
    red = blue + co
    return red, green, blue


def haar_forward(even, odd):
    high = odd - even
    return even + (high >> 1), high


def haar_inverse(low, high):
    even = low - (high >> 1)
    return even, high + even


# HORIZONTAL 5/3

def lift_forward(x):
    half = len(x) // 2
    last = len(x) - 2
    d = [x[2 * n + 1] - ((x[2 * n] + x[min(2 * n + 2, last)]) >> 1) for n in range(half)]
    s = [x[2 * n] + ((d[max(n - 1, 0)] + d[n] + 2) >> 2) for n in range(half)]
    return s, d


def lift_inverse(s, d):
    half = len(s)
    x = [0] * (2 * half)
    for n in range(half):
        x[2 * n] = s[n] - ((d[max(n - 1, 0)] + d[n] + 2) >> 2)
    for n in range(half):
        right = x[2 * n + 2] if n + 1 < half else x[2 * half - 2]
        x[2 * n + 1] = d[n] + ((x[2 * n] + right) >> 1)
    return x


def wavelet_forward(row):
    low1, high1 = lift_forward(row)
    low2, high2 = lift_forward(low1)
    low3, high3 = lift_forward(low2)
    return [low3, high3, high2, high1]


def wavelet_inverse(bands):
    low3, high3, high2, high1 = bands
    low2 = lift_inverse(low3, high3)
    low1 = lift_inverse(low2, high2)
    return lift_inverse(low1, high1)


# STEP ORDER

_layouts = {}


def step_layout(slice_width):
    if slice_width not in _layouts:
        layout = []
        for block in range(slice_width // 32):
            for row in (0, 1):
                for offset in (0, 4, 8, 12):
                    layout.append((row, 3, 16 * block + offset))
                layout.append((row, 2, 8 * block))
                layout.append((row, 2, 8 * block + 4))
                layout.append((row, 1, 4 * block))
                layout.append((row, 0, 4 * block))
        _layouts[slice_width] = layout
    return _layouts[slice_width]


def candidate_levels(levels):
    if not 8 <= levels <= 16:
        raise ValueError("LEVELS must lie from 8 to 16")
    return [(TOP_LEVEL * candidate) // (levels - 1) for candidate in range(levels)]


# RATE LOOP

def schedule(cfg, k):
    return cfg.share * k + min(k, cfg.extra)


def clamp_bound(cfg, k):
    return min(schedule(cfg, k) + BANK, STEP_CAP * k)


def level_qualifies(cfg, level, cost, budget, k):
    if cost > STEP_CAP:
        return False
    reserve = 4 if level != TOP_LEVEL and k > 0 else 0
    if cost > budget - FLOOR_COST * k - reserve:
        return False
    return level == TOP_LEVEL or cost <= budget - schedule(cfg, k)


def settle_step(cfg, cost, budget, k):
    left = budget - cost
    next_budget = min(left, clamp_bound(cfg, k))
    return next_budget, left - next_budget


def level_field_bits(level, previous):
    return 1 if level == previous else 5


# ENCODER

def _group_bits(magnitudes, negative, shift):
    quantized = [magnitude >> shift for magnitude in magnitudes]
    planes = max(quantized).bit_length()
    parts = ["1" * planes, "0"]
    for plane in range(planes - 1, -1, -1):
        parts.append("".join("1" if (value >> plane) & 1 else "0" for value in quantized))
    parts.append("".join("1" if sign else "0" for value, sign in zip(quantized, negative) if value))
    return "".join(parts), quantized, planes


def _slice_bands(rows, start, width):
    return [[wavelet_forward(rows[component][row][start:start + width]) for row in (0, 1)]
            for component in range(3)]


def _encode(lines, cfg, frame_number, levels, trace):
    if not check_config(cfg):
        raise ValueError("configuration rejected by the packet checks: %r" % (cfg,))
    if any(len(line) != cfg.line_width for line in lines):
        raise ValueError("every line must carry %d pixels" % cfg.line_width)
    candidates = candidate_levels(levels)
    width = cfg.slice_width
    layout = step_layout(width)
    steps = cfg.steps
    weights = cfg.weights
    if trace is not None:
        for name in ("haar", "steps", "codes"):
            trace.setdefault(name, [])

    stream = []
    result = {"levels": [], "quantized": [], "costs": [], "pads": [], "slice_bits": [],
              "largest": 0, "largest_at": None, "lead": 0}
    for pair in range(len(lines) // 2):
        even_line = lines[2 * pair]
        odd_line = lines[2 * pair + 1]

        # color and vertical haar
        rows = [[[0] * cfg.line_width for _ in (0, 1)] for _ in range(3)]
        for col in range(cfg.line_width):
            even = color_forward(*even_line[col])
            odd = color_forward(*odd_line[col])
            for component in range(3):
                low, high = haar_forward(even[component], odd[component])
                rows[component][0][col] = low
                rows[component][1][col] = high
        if trace is not None:
            for col in range(0, cfg.line_width, 2):
                trace["haar"].append({
                    "low": [[rows[c][0][col + p] for c in range(3)] for p in (0, 1)],
                    "high": [[rows[c][1][col + p] for c in range(3)] for p in (0, 1)],
                    "first": col % width == 0,
                    "last": (col + 1) % width == width - 1,
                })

        for slice_index in range(cfg.slices):
            bands = _slice_bands(rows, slice_index * width, width)
            for component in range(3):
                for row in (0, 1):
                    for band in range(4):
                        for position, value in enumerate(bands[component][row][band]):
                            if abs(value) > result["largest"]:
                                result["largest"] = abs(value)
                                result["largest_at"] = (pair, slice_index, component, row, band, position)

            budget = cfg.bits
            previous = TOP_LEVEL
            slice_start = sum(len(part) for part in stream)
            slice_levels = []
            slice_quantized = []
            for index, (row, band, position) in enumerate(layout):
                k = steps - 1 - index
                subband = 4 * row + band
                groups = [bands[component][row][band][position:position + 4] for component in range(3)]
                magnitudes = [[abs(value) for value in group] for group in groups]
                negative = [[value < 0 for value in group] for group in groups]
                peaks = [max(group).bit_length() for group in magnitudes]

                # lowest qualifying candidate
                for level in candidates:
                    shift = min(TOP_LEVEL, level + weights[subband])
                    cost = level_field_bits(level, previous)
                    for group, peak in zip(magnitudes, peaks):
                        planes = peak - shift if peak > shift else 0
                        cost += 5 * planes + 1 + sum(1 for value in group if value >> shift)
                    if level_qualifies(cfg, level, cost, budget, k):
                        break
                else:
                    raise AssertionError("no candidate qualifies at step %d" % index)
                budget, pad = settle_step(cfg, cost, budget, k)
                result["lead"] = max(result["lead"], schedule(cfg, k) - budget)

                # step bits
                parts = ["0" if level == previous else "1" + format(level, "04b")]
                step_quantized = []
                plane_counts = []
                for group, signs in zip(magnitudes, negative):
                    bits, quantized, planes = _group_bits(group, signs, shift)
                    parts.append(bits)
                    plane_counts.append(planes)
                    step_quantized.extend((value, 1 if value and sign else 0)
                                          for value, sign in zip(quantized, signs))
                parts.append("0" * pad)
                step_bits = "".join(parts)
                if len(step_bits) != cost + pad:
                    raise AssertionError("step length %d differs from cost %d plus pad %d"
                                         % (len(step_bits), cost, pad))
                stream.append(step_bits)

                if trace is not None:
                    trace["steps"].append({
                        "coef": groups,
                        "band": subband,
                        "first": index == 0,
                        "last": k == 0,
                    })
                    trace["codes"].append({
                        "level": level,
                        "changed": level != previous,
                        "trunc": [shift] * 3,
                        "planes": plane_counts,
                        "mag": magnitudes,
                        "sign": negative,
                        "cost": cost,
                        "pad": pad,
                    })
                slice_levels.append(level)
                slice_quantized.append(step_quantized)
                result["costs"].append(cost)
                result["pads"].append(pad)
                previous = level
            result["levels"].append(slice_levels)
            result["quantized"].append(slice_quantized)
            result["slice_bits"].append(sum(len(part) for part in stream) - slice_start)

    payload = "".join(stream)
    result["payload_bits"] = len(payload)
    words = header_words(cfg, frame_number) + payload_words(payload)
    result["words"] = words
    return result


def header_words(cfg, frame_number):
    return [
        HEADER_SYNC,
        0x80000000 | ((cfg.line_width & 0xFFF) << 16) | (cfg.bits & 0xFFFF),
        0x80000000 | ((cfg.slice_width & 0x3FF) << 16) | (frame_number & 0xFFFF),
        0x80000000 | pack_weights(cfg.weights),
    ]


def payload_words(bits):
    # zero fill of the last buffer word
    fill = -len(bits) % BUFFER_BITS
    bits = bits + "0" * fill
    return [0x80000000 | int(bits[start:start + LINK_BITS], 2)
            for start in range(0, len(bits), LINK_BITS)]


def encode_frame(lines, cfg, frame_number, levels=16, trace=None):
    return _encode(lines, cfg, frame_number, levels, trace)["words"]


def encode_frame_detail(lines, cfg, frame_number, levels=16, trace=None):
    return _encode(lines, cfg, frame_number, levels, trace)


# DECODER

class _Reader:
    def __init__(self, bits):
        self.bits = bits
        self.position = 0

    def take(self, count):
        end = self.position + count
        if end > len(self.bits):
            raise StreamError("stream ends inside a step at bit %d" % self.position)
        chunk = self.bits[self.position:end]
        self.position = end
        return chunk

    def one(self):
        if self.position >= len(self.bits):
            raise StreamError("stream ends inside a step at bit %d" % self.position)
        bit = self.bits[self.position]
        self.position += 1
        return bit == "1"


def parse_header(words):
    if len(words) < 4:
        raise StreamError("frame shorter than its header (%d words)" % len(words))
    if words[0] != HEADER_SYNC:
        raise StreamError("header word 0 is %08x, not %08x" % (words[0], HEADER_SYNC))
    for index in (1, 2, 3):
        if not words[index] & 0x80000000:
            raise StreamError("header word %d has bit 31 clear" % index)
    if words[1] & 0x70000000 or words[2] & 0x7C000000 or words[3] & 0x7F000000:
        raise StreamError("header has non-zero reserved bits")
    cfg = Config((words[1] >> 16) & 0xFFF, (words[2] >> 16) & 0x3FF, words[1] & 0xFFFF,
                 unpack_weights(words[3] & 0xFFFFFF))
    if not check_config(cfg):
        raise StreamError("header carries a configuration the packet checks reject: %r" % (cfg,))
    return cfg, words[2] & 0xFFFF


def _decode_slice(reader, cfg, candidates):
    layout = step_layout(cfg.slice_width)
    steps = cfg.steps
    start = reader.position
    budget = cfg.bits
    previous = TOP_LEVEL
    levels = []
    quantized = []
    for index, (row, band, position) in enumerate(layout):
        k = steps - 1 - index
        step_start = reader.position
        level = int(reader.take(4), 2) if reader.one() else previous
        if level not in candidates:
            raise StreamError("step %d carries level %d, not a candidate" % (index, level))
        shift = min(TOP_LEVEL, level + cfg.weights[4 * row + band])
        step_quantized = []
        for group in range(3):
            planes = 0
            while reader.one():
                planes += 1
                if planes > TOP_LEVEL - shift:
                    raise StreamError("step %d group %d has more planes than magnitudes allow"
                                      % (index, group))
            values = [0, 0, 0, 0]
            for plane in range(planes - 1, -1, -1):
                chunk = reader.take(4)
                for i in range(4):
                    values[i] = (values[i] << 1) | (chunk[i] == "1")
            if planes and max(values) >> (planes - 1) == 0:
                raise StreamError("step %d group %d top plane is empty" % (index, group))
            for value in values:
                sign = (1 if reader.one() else 0) if value else 0
                step_quantized.append((value, sign))
        cost = reader.position - step_start
        if not level_qualifies(cfg, level, cost, budget, k):
            raise StreamError("step %d: level %d with cost %d does not qualify (budget %d, k %d)"
                              % (index, level, cost, budget, k))
        budget, pad = settle_step(cfg, cost, budget, k)
        if "1" in reader.take(pad):
            raise StreamError("step %d padding is not zero" % index)
        if cost + pad > STEP_CAP:
            raise StreamError("step %d is %d bits with padding" % (index, cost + pad))
        levels.append(level)
        quantized.append(step_quantized)
        previous = level
    if reader.position - start != cfg.bits or budget != 0:
        raise StreamError("slice spans %d bits, not %d" % (reader.position - start, cfg.bits))
    return levels, quantized


def dequantize(value, sign, shift):
    if value == 0:
        return 0
    magnitude = (value << shift) + ((1 << (shift - 1)) if shift else 0)
    return -magnitude if sign else magnitude


def _reconstruct_pair(cfg, pair_quantized, pair_levels):
    width = cfg.slice_width
    layout = step_layout(width)
    rows = [[[0] * cfg.line_width for _ in (0, 1)] for _ in range(3)]
    for slice_index in range(cfg.slices):
        sizes = [width // 8, width // 8, width // 4, width // 2]
        bands = [[[[0] * size for size in sizes] for _ in (0, 1)] for _ in range(3)]
        for (row, band, position), level, step in zip(layout, pair_levels[slice_index],
                                                      pair_quantized[slice_index]):
            shift = min(TOP_LEVEL, level + cfg.weights[4 * row + band])
            for component in range(3):
                for i in range(4):
                    value, sign = step[4 * component + i]
                    bands[component][row][band][position + i] = dequantize(value, sign, shift)
        for component in range(3):
            for row in (0, 1):
                rows[component][row][slice_index * width:(slice_index + 1) * width] = \
                    wavelet_inverse(bands[component][row])
    even_line = []
    odd_line = []
    for col in range(cfg.line_width):
        even = []
        odd = []
        for component in range(3):
            e, o = haar_inverse(rows[component][0][col], rows[component][1][col])
            even.append(e)
            odd.append(o)
        even_line.append(tuple(min(1023, max(0, v)) for v in color_inverse(*even)))
        odd_line.append(tuple(min(1023, max(0, v)) for v in color_inverse(*odd)))
    return even_line, odd_line


def decode_frame(words, levels=16, line_pairs=None, reconstruct=True):
    cfg, frame_number = parse_header(words)
    candidates = set(candidate_levels(levels))
    payload = words[4:]
    if len(payload) % 4:
        raise StreamError("payload of %d link words is not whole buffer words" % len(payload))
    for index, word in enumerate(payload):
        if not word & 0x80000000:
            raise StreamError("payload word %d (%08x) has bit 31 clear" % (index, word))
    bits = "".join(format(word & 0x7FFFFFFF, "031b") for word in payload)
    pair_bits = cfg.slices * cfg.bits
    if line_pairs is None:
        line_pairs = len(bits) // pair_bits
    used = line_pairs * pair_bits
    if used > len(bits) or len(bits) - used >= BUFFER_BITS:
        raise StreamError("payload of %d bits does not hold %d line pairs of %d bits"
                          % (len(bits), line_pairs, pair_bits))
    if "1" in bits[used:]:
        raise StreamError("fill after the last step is not zero")

    reader = _Reader(bits)
    result = {"config": cfg, "frame_number": frame_number, "levels": [], "quantized": [],
              "line_pairs": line_pairs, "reconstruction": []}
    for pair in range(line_pairs):
        pair_levels = []
        pair_quantized = []
        for slice_index in range(cfg.slices):
            expected = (pair * cfg.slices + slice_index) * cfg.bits
            if reader.position != expected:
                raise StreamError("slice starts at bit %d, not %d" % (reader.position, expected))
            try:
                slice_levels, slice_quantized = _decode_slice(reader, cfg, candidates)
            except StreamError as error:
                raise StreamError("line pair %d slice %d: %s" % (pair, slice_index, error))
            pair_levels.append(slice_levels)
            pair_quantized.append(slice_quantized)
        result["levels"].extend(pair_levels)
        result["quantized"].extend(pair_quantized)
        if reconstruct:
            result["reconstruction"].extend(_reconstruct_pair(cfg, pair_quantized, pair_levels))
    return result


# LINK RECEIVER

def split_link(words, idle_word=False):
    # The base revision sends no word with bit 31 clear but the header's first. The idle-word
    # revision adds IDLE_WORD, which the receiver drops wherever it comes.
    frames = []
    for index, word in enumerate(words):
        if idle_word and word == IDLE_WORD:
            continue
        if word == HEADER_SYNC:
            frames.append([word])
        elif not word & 0x80000000:
            raise StreamError("link word %d (%08x) has bit 31 clear" % (index, word))
        elif not frames:
            raise StreamError("link word %d (%08x) comes before the first header" % (index, word))
        else:
            frames[-1].append(word)
    return frames


# TRACE LINES

def _pack(values, width):
    packed = 0
    for index, value in enumerate(values):
        packed |= (value & ((1 << width) - 1)) << (width * index)
    return packed


def _hex(value, bits):
    return format(value, "0%dx" % ((bits + 3) // 4))


def trace_line(kind, entry):
    if kind == "haar":
        low = _pack([value for position in entry["low"] for value in position], 12)
        high = _pack([value for position in entry["high"] for value in position], 12)
        return "%s %s %d %d" % (_hex(low, 72), _hex(high, 72), entry["first"], entry["last"])
    if kind == "steps":
        coef = _pack([value for group in entry["coef"] for value in group], 16)
        return "%s %x %d %d" % (_hex(coef, 192), entry["band"], entry["first"], entry["last"])
    if kind == "codes":
        trunc = _pack(entry["trunc"], 4)
        planes = _pack(entry["planes"], 4)
        mag = _pack([value for group in entry["mag"] for value in group], 15)
        sign = _pack([1 if value else 0 for group in entry["sign"] for value in group], 1)
        return "%x %d %s %s %s %s %s %s" % (entry["level"], entry["changed"], _hex(trunc, 12),
                                            _hex(planes, 12), _hex(entry["cost"], 7),
                                            _hex(entry["pad"], 7), _hex(mag, 180), _hex(sign, 12))
    raise ValueError("unknown trace kind %s" % kind)


# EXPECTED-OUTPUT FILES

def read_exp(path):
    frames = []
    with open(path) as handle:
        lines = [line.strip() for line in handle]
    index = 0
    while index < len(lines):
        line = lines[index]
        index += 1
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3 or fields[0] != "frame" or fields[2] not in ("complete", "prefix"):
            raise StreamError("%s:%d: expected 'frame <count> <complete|prefix>'" % (path, index))
        count = int(fields[1])
        words = []
        while len(words) < count:
            if index >= len(lines):
                raise StreamError("%s: frame of %d words ends after %d" % (path, count, len(words)))
            text = lines[index]
            index += 1
            if not text or text.startswith("#"):
                continue
            if len(text) != 8:
                raise StreamError("%s:%d: '%s' is not 8 hex digits" % (path, index, text))
            words.append(int(text, 16))
        frames.append((fields[2], words))
    return frames


def format_exp_frame(words, kind="complete"):
    return ["frame %d %s" % (len(words), kind)] + ["%08x" % word for word in words]


def check_files(paths, levels):
    failures = 0
    for path in paths:
        try:
            frames = read_exp(path)
        except (OSError, ValueError, StreamError) as error:
            print("FAIL %s: %s" % (path, error))
            failures += 1
            continue
        if not frames:
            print("FAIL %s: no frames" % path)
            failures += 1
        for number, (kind, words) in enumerate(frames):
            try:
                decoded = decode_frame(words, levels, reconstruct=False)
            except StreamError as error:
                print("FAIL %s frame %d (%s): %s" % (path, number, kind, error))
                failures += 1
                continue
            cfg = decoded["config"]
            changes = sum(1 for slice_levels in decoded["levels"]
                          for before, after in zip([TOP_LEVEL] + slice_levels, slice_levels)
                          if before != after)
            print("ok   %s frame %d (%s): %d words, frame number %d, %r, %d line pairs, "
                  "%d slices, %d level changes"
                  % (path, number, kind, len(words), decoded["frame_number"], cfg,
                     decoded["line_pairs"], len(decoded["levels"]), changes))
    return failures


# SELFTEST

class _Tally:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, condition, message):
        if condition:
            self.passed += 1
        else:
            self.failed += 1
            print("FAIL " + message)
        return condition


def _edge_picture(line_width):
    # vertical and horizontal steps at the scale of H3 and L3 of the H row
    even = [(0, 0, 1023) for col in range(line_width)]
    odd = [((1023, 0, 0) if (col >> 3) & 1 else (1023, 1023, 0)) for col in range(line_width)]
    return [even, odd]


def _adversarial_picture(width, band, position):
    # drive the H row of Co with +-2046 in the sign pattern of one coefficient's response
    response = []
    for col in range(width):
        impulse = [0] * width
        impulse[col] = 1 << 20
        response.append(wavelet_forward(impulse)[band][position])
    even = [((0, 512, 1023) if value >= 0 else (1023, 512, 0)) for value in response]
    odd = [((1023, 512, 0) if value >= 0 else (0, 512, 1023)) for value in response]
    return [even, odd]


def _gray_ramp_picture(line_width, count):
    # a gray ramp with one-bit noise in red and blue keeps every step within the cap at level 0
    lines = []
    for line in range(count):
        pixels = []
        for col in range(line_width):
            noise = mix(0x1234 + line * 977 + col)
            value = 200 + (col * 3) // 4
            pixels.append((value + (noise & 1), value, value + ((noise >> 1) & 1)))
        lines.append(pixels)
    return lines


def _level_zero_round_trip(lines, cfg):
    # quantize every coefficient at t = 0 and rebuild, without the rate loop
    layout = step_layout(cfg.slice_width)
    rebuilt = []
    for pair in range(len(lines) // 2):
        rows = [[[0] * cfg.line_width for _ in (0, 1)] for _ in range(3)]
        for col in range(cfg.line_width):
            even = color_forward(*lines[2 * pair][col])
            odd = color_forward(*lines[2 * pair + 1][col])
            for component in range(3):
                rows[component][0][col], rows[component][1][col] = \
                    haar_forward(even[component], odd[component])
        pair_quantized = []
        for slice_index in range(cfg.slices):
            bands = _slice_bands(rows, slice_index * cfg.slice_width, cfg.slice_width)
            pair_quantized.append([[(abs(value), 1 if value < 0 else 0)
                                    for component in range(3)
                                    for value in bands[component][row][band][position:position + 4]]
                                   for row, band, position in layout])
        pair_levels = [[0] * cfg.steps for _ in range(cfg.slices)]
        rebuilt.extend(_reconstruct_pair(cfg, pair_quantized, pair_levels))
    return rebuilt


def _round_trip(tally, name, lines, cfg, levels, frame_number, stats):
    detail = encode_frame_detail(lines, cfg, frame_number, levels)
    words = detail["words"]
    stats["largest"] = max(stats["largest"], detail["largest"])
    tally.check(detail["largest"] < 1 << 15, "%s: coefficient magnitude %d reaches 2^15"
                % (name, detail["largest"]))
    tally.check(all(count == cfg.bits for count in detail["slice_bits"]),
                "%s: encoder slice lengths %r differ from %d" % (name, sorted(set(detail["slice_bits"])),
                                                                  cfg.bits))
    tally.check(all(cost + pad <= STEP_CAP for cost, pad in zip(detail["costs"], detail["pads"])),
                "%s: a step exceeds %d bits" % (name, STEP_CAP))
    tally.check(detail["lead"] <= 8, "%s: slice runs %d bits ahead of its schedule" % (name, detail["lead"]))
    stats["lead"] = max(stats["lead"], detail["lead"])
    tally.check(len(words) % 4 == 0 and all(word >> 31 for word in words[1:]),
                "%s: frame words not whole buffer words or bit 31 clear" % name)
    changes = sum(1 for slice_levels in detail["levels"]
                  for before, after in zip([TOP_LEVEL] + slice_levels, slice_levels) if before != after)
    stats["steps"] += len(detail["costs"])
    stats["changes"] += changes
    try:
        decoded = decode_frame(words, levels, line_pairs=len(lines) // 2)
    except StreamError as error:
        tally.check(False, "%s: decoder: %s" % (name, error))
        return detail, None, changes
    tally.check(decoded["config"] == cfg and decoded["frame_number"] == frame_number & 0xFFFF,
                "%s: header round trip" % name)
    tally.check(decoded["levels"] == detail["levels"], "%s: decoded levels differ" % name)
    tally.check(decoded["quantized"] == detail["quantized"], "%s: decoded quantized values differ" % name)
    inferred = decode_frame(words, levels, reconstruct=False)
    tally.check(inferred["line_pairs"] == len(lines) // 2 or cfg.slices * cfg.bits < BUFFER_BITS,
                "%s: decoder infers %d line pairs" % (name, inferred["line_pairs"]))
    return detail, decoded, changes


def _flip_bit(words, word_index, bit):
    corrupted = list(words)
    corrupted[word_index] ^= 1 << bit
    return corrupted


def selftest_corrupt():
    cfg = Config(192, 96, 8 * 96, [1, 0, 2, 0, 0, 3, 0, 1])
    lines = pattern_frame(3, 5, 0, 4, cfg.line_width)
    detail = encode_frame_detail(lines, cfg, 9, 12)
    words = detail["words"]
    clean = decode_frame(words, 12)
    caught = 0
    cases = [("bit 31 of payload word 5", 4 + 5, 31),
             ("level field of the first step", 4, 30),
             ("bit 7 of payload word 20", 4 + 20, 7),
             ("bit 16 of header word 1", 1, 16)]
    for label, word_index, bit in cases:
        corrupted = _flip_bit(words, word_index, bit)
        try:
            decoded = decode_frame(corrupted, 12, line_pairs=2)
        except StreamError as error:
            print("caught %s: decoder rejects the frame (%s)" % (label, error))
            caught += 1
            continue
        if decoded["quantized"] != clean["quantized"] or decoded["levels"] != clean["levels"]:
            print("caught %s: decoded values differ from the encoder's" % label)
            caught += 1
        else:
            print("MISSED %s" % label)

    # check on a file
    folder = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "build", "model")
    path = os.path.normpath(os.path.join(folder, "corrupt.exp"))
    try:
        os.makedirs(folder, exist_ok=True)
        corrupted = _flip_bit(words, 4 + 5, 31)
        with open(path, "w") as handle:
            handle.write("\n".join(["# corrupted copy"] + format_exp_frame(words)
                                   + format_exp_frame(corrupted)) + "\n")
        failures = check_files([path], 12)
        if failures:
            print("caught check on %s: %d frame failed" % (path, failures))
            caught += 1
        else:
            print("MISSED check on %s" % path)
    except OSError as error:
        print("MISSED check on %s: %s" % (path, error))
    total = len(cases) + 1
    print("%d passed, %d failed" % (caught, total - caught))
    return caught == total


def selftest_idle_word():
    tally = _Tally()
    tally.check(IDLE_WORD != HEADER_SYNC and not IDLE_WORD & 0x80000000,
                "idle word %08x equals the header or has bit 31 set" % IDLE_WORD)

    # idle words at the start, inside frames and between them
    frames = [encode_frame(pattern_frame(pattern, 9, number, 2, 192),
                           Config(192, 96, bits, [0, 1, 2, 3, 0, 1, 2, 3]), number, 9)
              for number, (pattern, bits) in enumerate(((3, 500), (0, 192), (2, 1536)))]
    tally.check(all(word != IDLE_WORD for words in frames for word in words),
                "a frame word equals the idle word")
    stream = []
    for number, words in enumerate(frames):
        for index, word in enumerate(words):
            gap = mix(0x1D1E + 131 * number + index) % 5 if index % 7 == 3 else 0
            stream += [IDLE_WORD] * gap + [word]
        stream += [IDLE_WORD] * (number + 1)
    stream = [IDLE_WORD] * 3 + stream
    tally.check(stream.count(IDLE_WORD) > 3 * len(frames), "too few idle words in the stream")
    try:
        received = split_link(stream, idle_word=True)
        tally.check(received == frames, "frames differ after dropping idle words")
        for words in received:
            decode_frame(words, 9, reconstruct=False)
    except StreamError as error:
        tally.check(False, "idle-word stream: %s" % error)
    try:
        split_link(stream)
        rejected = False
    except StreamError:
        rejected = True
    tally.check(rejected, "the base receiver takes idle words")
    print("idle-word revision: %d frames, %d link words, %d idle words"
          % (len(frames), len(stream), stream.count(IDLE_WORD)))
    print("%d passed, %d failed" % (tally.passed, tally.failed))
    return tally.failed == 0


def selftest(verbose=False):
    started = time.time()
    tally = _Tally()
    stats = {"largest": 0, "steps": 0, "changes": 0, "lead": -BANK}

    # packet checks
    tally.check(check_config(DEFAULT_CONFIG), "default configuration rejected")
    for cfg, expected in ((Config(2880, 960, 1920, [0] * 8), True),
                          (Config(2880, 960, 1919, [0] * 8), False),
                          (Config(2880, 960, 15361, [0] * 8), False),
                          (Config(2880, 896, 14336, [0] * 8), False),
                          (Config(2880, 992, 15872, [0] * 8), False),
                          (Config(2880, 360, 2880, [0] * 8), False),
                          (Config(32, 32, 64, [7] * 8), True),
                          (Config(3072, 32, 64, [0] * 8), False),
                          (Config(0, 32, 64, [0] * 8), False)):
        tally.check(check_config(cfg) == expected, "check_config(%r) is not %s" % (cfg, expected))
    word0, word1 = packet_words(DEFAULT_CONFIG)
    tally.check(word0 == 0xC0FB40F00F00000 and word1 == 0xF5AAC8, "packet words %x %x" % (word0, word1))

    # candidate levels
    tally.check(candidate_levels(16) == list(range(16)), "16 candidates")
    tally.check(candidate_levels(8) == [0, 2, 4, 6, 8, 10, 12, 15], "8 candidates")
    tally.check(candidate_levels(12)[-1] == 15 and len(set(candidate_levels(12))) == 12, "12 candidates")

    # known answers worked by hand from the formulas
    tally.check(color_forward(1023, 0, 0) == (255, 1023, -511), "color of pure red")
    tally.check(haar_forward(10, 3) == (6, -7), "haar of 10 and 3")
    tally.check(lift_forward([4, 8, 2, 6, 10, 0, 0, 12]) == ([7, 3, 9, 2], [5, 0, -5, 12]), "5/3 lifting")
    tally.check(_group_bits([5, 0, 3, 1], [True, False, False, True], 0)[0] == "1110100000101011101"
                and _group_bits([5, 0, 3, 1], [True, False, False, True], 1)[0] == "1101000001010",
                "group bits")
    tally.check(header_words(DEFAULT_CONFIG, 5) == [HEADER_SYNC, 0x8B403C00, 0x83C00005, 0x80F5AAC8],
                "header of the default configuration")
    tally.check(payload_words("1" + "0" * 30 + "1") == [0xC0000000, 0xC0000000, 0x80000000, 0x80000000],
                "link words of 32 bits")
    expected_layout = []
    for block in range(2):
        for row in (0, 1):
            expected_layout += [(row, 3, 16 * block), (row, 3, 16 * block + 4), (row, 3, 16 * block + 8),
                                (row, 3, 16 * block + 12), (row, 2, 8 * block), (row, 2, 8 * block + 4),
                                (row, 1, 4 * block), (row, 0, 4 * block)]
    tally.check(step_layout(64) == expected_layout, "step order of a 64-wide slice")
    narrow = Config(32, 32, 80, [0] * 8)
    wide = Config(960, 960, 1920, [0] * 8)
    tally.check(not level_qualifies(narrow, 0, 9, 80, 15) and level_qualifies(narrow, 15, 4, 80, 15)
                and settle_step(narrow, 4, 80, 15) == (76, 0)
                and level_qualifies(narrow, 3, 9, 9, 0) and not level_qualifies(narrow, 3, 10, 9, 0)
                and settle_step(narrow, 8, 20, 0) == (0, 12)
                and not level_qualifies(narrow, 2, 15, 30, 3) and level_qualifies(narrow, 2, 14, 30, 3)
                and settle_step(wide, 4, 240, 1) == (124, 112), "rate loop rules")

    # transform reversibility on every pattern
    for pattern in range(8):
        lines = pattern_frame(pattern, 3, 1, 2, 192)
        ok = True
        for width in (32, 96, 192):
            for col in range(0, 192, width):
                for component in range(3):
                    for line in lines:
                        row = [color_forward(*pixel)[component] for pixel in line[col:col + width]]
                        ok &= wavelet_inverse(wavelet_forward(row)) == row
        for line in lines:
            ok &= all(color_inverse(*color_forward(*pixel)) == pixel for pixel in line)
        tally.check(ok, "pattern %d: transforms not reversible" % pattern)

    # round trips over patterns and configurations
    case = 0
    for pattern in range(8):
        for width, line_width, line_count in ((32, 96, 4), (96, 192, 4), (960, 960, 2)):
            for bits in (2 * width, 2 * width + 5, 8 * width, 16 * width):
                for levels in (8, 12, 16):
                    for weights in ([0] * 8, [2, 0, 1, 3, 1, 0, 2, 4]):
                        case += 1
                        cfg = Config(line_width, width, bits, weights)
                        lines = pattern_frame(pattern, 11 + case, case, line_count, line_width)
                        name = "pattern %d W %d bits %d LEVELS %d weights %s" \
                            % (pattern, width, bits, levels, "on" if any(weights) else "off")
                        _, _, changes = _round_trip(tally, name, lines, cfg, levels, case, stats)
                        if verbose:
                            print("ok   %s: %d level changes" % (name, changes))
    round_trips = case

    # unpaired line, frame number wrap, several frames in one file
    cfg = Config(192, 96, 300, [0, 1, 0, 0, 0, 0, 1, 0])
    lines = pattern_frame(3, 7, 0, 5, 192)
    tally.check(encode_frame(lines, cfg, 65537) == encode_frame(lines[:4], cfg, 1),
                "unpaired last line or frame number wrap")
    folder = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "build", "model")
    path = os.path.normpath(os.path.join(folder, "selftest.exp"))
    text = ["# frames of three configurations"]
    for number, (frame_cfg, count) in enumerate(((cfg, 2), (Config(96, 32, 64, [0] * 8), 6),
                                                 (Config(64, 32, 100, [7] * 8), 0))):
        frame_lines = pattern_frame(7, 1, number, count, frame_cfg.line_width)
        kind = "prefix" if number % 2 else "complete"
        text += format_exp_frame(encode_frame(frame_lines, frame_cfg, number), kind)
    try:
        os.makedirs(folder, exist_ok=True)
        with open(path, "w") as handle:
            handle.write("\n".join(text) + "\n")
        tally.check(check_files([path], 16) == 0, "check of %s" % path)
    except OSError as error:
        tally.check(False, "cannot write %s: %s" % (path, error))

    # coefficient range at full scale and noise
    range_largest = 0
    for pattern in (4, 2):
        for seed in range(3):
            lines = pattern_frame(pattern, seed, 0, 2, 2880)
            detail = encode_frame_detail(lines, DEFAULT_CONFIG, 0, 16)
            range_largest = max(range_largest, detail["largest"])
    extreme = {}
    for band, position in ((0, 60), (1, 60), (2, 120), (3, 240)):
        detail = encode_frame_detail(_adversarial_picture(960, band, position),
                                     Config(960, 960, 15360, [0] * 8), 0, 16)
        extreme[band] = detail["largest"]
    tally.check(range_largest < 1 << 15 and max(extreme.values()) < 1 << 15,
                "coefficient range: %d and %r" % (range_largest, extreme))

    # lossless at level 0
    lossless = 0
    for label, lines, width in (("pattern 0", pattern_frame(0, 2, 0, 4, 960), 960),
                                ("pattern 1", pattern_frame(1, 2, 0, 4, 960), 960),
                                ("gray ramp", _gray_ramp_picture(960, 4), 960),
                                ("gray ramp", _gray_ramp_picture(960, 4), 96)):
        cfg = Config(960, width, 16 * width, [0] * 8)
        name = "lossless %s W %d" % (label, width)
        detail, decoded, _ = _round_trip(tally, name, lines, cfg, 16, 0, stats)
        all_zero = all(level == 0 for slice_levels in detail["levels"] for level in slice_levels)
        tally.check(all_zero, "%s: not every step at level 0" % name)
        if decoded is not None and all_zero:
            same = decoded["reconstruction"] == lines
            tally.check(same, "%s: reconstruction differs" % name)
            lossless += same
    for pattern in range(8):
        lines = pattern_frame(pattern, 4, 2, 2, 192)
        tally.check(_level_zero_round_trip(lines, Config(192, 96, 192, [0] * 8)) == lines,
                    "pattern %d: level 0 reconstruction differs" % pattern)

    # slice of 16 steps at 80 bits
    edge_cases = 0
    for label, lines in (("pattern 5", pattern_frame(5, 0, 0, 2, 32)), ("edge picture", _edge_picture(32))):
        cfg = Config(32, 32, 80, [0] * 8)
        for levels in (16, 8):
            detail, decoded, _ = _round_trip(tally, "80-bit slice %s LEVELS %d" % (label, levels),
                                             lines, cfg, levels, 0, stats)
            tally.check(detail["slice_bits"] == [80], "80-bit slice %s: %r" % (label, detail["slice_bits"]))
            edge_cases += 1
            if verbose:
                print("ok   80-bit slice %s LEVELS %d: levels %s costs %s pads %s"
                      % (label, levels, detail["levels"][0], detail["costs"], detail["pads"]))

    # level changes on blocks content
    cfg = Config(960, 960, 8 * 960, [0] * 8)
    block_detail = encode_frame_detail(pattern_frame(7, 1, 0, 2, 960), cfg, 0, 16)
    block_changes = sum(1 for slice_levels in block_detail["levels"]
                        for before, after in zip([TOP_LEVEL] + slice_levels, slice_levels)
                        if before != after)
    tally.check(block_changes > 0, "no level change on blocks content")

    # trace shapes
    trace = {}
    cfg = Config(192, 96, 400, [1, 0, 0, 0, 0, 0, 0, 2])
    words = encode_frame(pattern_frame(3, 0, 0, 4, 192), cfg, 1, 16, trace)
    tally.check(len(trace["haar"]) == 2 * 96 and len(trace["steps"]) == 4 * 48
                and len(trace["codes"]) == 4 * 48, "trace lengths")
    tally.check(sum(entry["first"] for entry in trace["haar"]) == 4
                and sum(entry["last"] for entry in trace["haar"]) == 4, "haar first and last")
    bits = sum(entry["cost"] + entry["pad"] for entry in trace["codes"])
    tally.check(bits == 4 * 400 and len(words) == 4 + 4 * -(-bits // BUFFER_BITS), "trace bit count")
    widths = {"haar": [18, 18, 1, 1], "steps": [48, 1, 1, 1], "codes": [1, 1, 3, 3, 2, 2, 45, 3]}
    for kind, expected in widths.items():
        fields = trace_line(kind, trace[kind][0]).split()
        tally.check([len(field) for field in fields] == expected, "%s trace line %r" % (kind, fields))

    elapsed = time.time() - started
    print("round trips: %d cases, %d steps, %d level changes"
          % (round_trips, stats["steps"], stats["changes"]))
    print("largest coefficient magnitude: %d in the round trips, %d on patterns 4 and 2 at 2880, "
          "%s on the pictures built against each band"
          % (stats["largest"], range_largest, "/".join(str(extreme[band]) for band in range(4))))
    print("level changes on pattern 7 at 8 bpp, 960 wide: %d of %d steps"
          % (block_changes, len(block_detail["costs"])))
    print("lossless pictures: %d, 80-bit slices: %d, largest lead over the schedule: %d bits"
          % (lossless, edge_cases, stats["lead"]))
    print("selftest took %.1f s" % elapsed)
    print("%d passed, %d failed" % (tally.passed, tally.failed))
    return tally.failed == 0


# COMMAND LINE

def _parse_weights(text):
    weights = [int(value, 0) for value in text.split(",")]
    if len(weights) != 8:
        raise argparse.ArgumentTypeError("eight weights are needed")
    return weights


def _add_picture_options(parser):
    parser.add_argument("--pattern", type=int, default=3, help="test picture pattern 0 to 7")
    parser.add_argument("--seed", type=int, default=0)
    parser.add_argument("--frame", type=int, default=0, help="frame index given to the pattern")
    parser.add_argument("--frame-number", type=int, default=None,
                        help="frame number in the header (default: --frame)")
    parser.add_argument("--lines", type=int, default=2)
    parser.add_argument("--line-width", type=int, default=DEFAULT_CONFIG.line_width)
    parser.add_argument("--slice-width", type=int, default=DEFAULT_CONFIG.slice_width)
    parser.add_argument("--bits", type=int, default=DEFAULT_CONFIG.bits)
    parser.add_argument("--weights", type=_parse_weights, default=[0] * 8,
                        help="eight comma-separated weights, subband 0 first")
    parser.add_argument("--levels", type=int, default=16, help="LEVELS, 8 to 16")
    parser.add_argument("--out", default=None, help="output file (default: standard output)")


def _picture_case(args):
    cfg = Config(args.line_width, args.slice_width, args.bits, args.weights)
    if not check_config(cfg):
        raise SystemExit("configuration rejected by the packet checks: %r" % (cfg,))
    lines = pattern_frame(args.pattern, args.seed, args.frame, args.lines, cfg.line_width)
    number = args.frame if args.frame_number is None else args.frame_number
    return cfg, lines, number


def _write_output(path, lines):
    text = "\n".join(lines) + "\n"
    if path:
        with open(path, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Lyddite-ENC reference model")
    commands = parser.add_subparsers(dest="command", required=True)

    selftest_parser = commands.add_parser("selftest", help="encoder and decoder checks")
    selftest_parser.add_argument("--corrupt", action="store_true",
                                 help="flip bits of a stream and require the checks to catch each")
    selftest_parser.add_argument("--verbose", action="store_true")
    selftest_parser.add_argument("--idle-word", action="store_true",
                                 help="checks of the idle-word revision's link receiver")

    check_parser = commands.add_parser("check", help="decode every frame of expected-output files")
    check_parser.add_argument("files", nargs="+")
    check_parser.add_argument("--levels", type=int, default=16)

    trace_parser = commands.add_parser("trace", help="unit interface values, one line per valid cycle")
    trace_parser.add_argument("--what", choices=("haar", "steps", "codes"), required=True)
    _add_picture_options(trace_parser)

    encode_parser = commands.add_parser("encode", help="link words of one frame in the .exp format")
    _add_picture_options(encode_parser)

    args = parser.parse_args(argv)
    if args.command == "selftest":
        if args.corrupt:
            return 0 if selftest_corrupt() else 1
        if args.idle_word:
            return 0 if selftest_idle_word() else 1
        return 0 if selftest(args.verbose) else 1
    if args.command == "check":
        failures = check_files(args.files, args.levels)
        print("%s: %d frame failures" % ("FAIL" if failures else "ok", failures))
        return 1 if failures else 0
    cfg, lines, number = _picture_case(args)
    if args.command == "trace":
        trace = {}
        encode_frame(lines, cfg, number, args.levels, trace)
        _write_output(args.out, [trace_line(args.what, entry) for entry in trace[args.what]])
        return 0
    words = encode_frame(lines, cfg, number, args.levels)
    _write_output(args.out, format_exp_frame(words))
    return 0


if __name__ == "__main__":
    sys.exit(main())
