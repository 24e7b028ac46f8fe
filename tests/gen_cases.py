#!/usr/bin/env python3
# Testbench case generator
# Generates tests/cases/, whose files are all written by this script:
#   python3 tests/gen_cases.py [output folder]

import os
import sys
import time
import zlib

os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "model"))
sys.dont_write_bytecode = True
import bushlark_model as model

SEED = 263
MACROBLOCK_LIMIT = 104
MODE_NAMES = ("one vector", "four vectors", "intra")
PRED_NAMES = ("DC", "vertical", "horizontal", "none")


# picture content

def texture(rng, height, width):
    noise = rng.integers(0, 256, (height + 2, width + 2)).astype(np.int64)
    smooth = (noise[:-2, :-2] + 2 * noise[:-2, 1:-1] + noise[:-2, 2:]
              + 2 * noise[1:-1, :-2] + 4 * noise[1:-1, 1:-1] + 2 * noise[1:-1, 2:]
              + noise[2:, :-2] + 2 * noise[2:, 1:-1] + noise[2:, 2:]) // 16
    return np.clip((smooth - 128) * 3 + 128, 0, 255)


def moved(ref, hx, hy):
    # Predict the whole picture from the clamped reference, so that (hx, hy) matches exactly.
    pad = 64
    padded = np.pad(ref, pad, mode="edge").astype(np.int64)
    height, width = ref.shape
    rows = np.arange(height)[:, None] + pad + (hy >> 1)
    columns = np.arange(width)[None, :] + pad + (hx >> 1)
    a = padded[rows, columns]
    b = padded[rows, columns + 1]
    e = padded[rows + 1, columns]
    f = padded[rows + 1, columns + 1]
    if hx & 1 and hy & 1:
        return (a + b + e + f + 2) >> 2
    if hx & 1:
        return (a + b + 1) >> 1
    if hy & 1:
        return (a + e + 1) >> 1
    return a


class Canvas:
    def __init__(self, rng, cfg):
        self.rng = rng
        self.cfg = cfg
        self.reference = texture(rng, cfg.pixel_height, cfg.pixel_width)
        self.current = self.reference.copy()

    @staticmethod
    def area(mx, my, block=None):
        if block is None:
            return slice(16 * my, 16 * my + 16), slice(16 * mx, 16 * mx + 16)
        bx, by = model.BLOCK_OFFSETS[block]
        return (slice(16 * my + by, 16 * my + by + 8), slice(16 * mx + bx, 16 * mx + bx + 8))

    def move(self, mx, my, hx, hy, block=None):
        rows, columns = self.area(mx, my, block)
        self.current[rows, columns] = moved(self.reference, hx, hy)[rows, columns]

    def split(self, mx, my, vectors):
        for block, (hx, hy) in enumerate(vectors):
            self.move(mx, my, hx, hy, block)

    def flat(self, mx, my, value):
        rows, columns = self.area(mx, my)
        self.current[rows, columns] = value

    def vertical_stripes(self, mx, my, low=40, high=200):
        rows, columns = self.area(mx, my)
        pattern = np.where((np.arange(16) // 4) % 2 == 0, low, high)
        self.current[rows, columns] = pattern[None, :]

    def horizontal_stripes(self, mx, my, low=40, high=200):
        rows, columns = self.area(mx, my)
        pattern = np.where((np.arange(16) // 4) % 2 == 0, low, high)
        self.current[rows, columns] = pattern[:, None]

    def quiet(self, mx, my, level=110, amplitude=3):
        # Give the reference and the current picture independent noise of a few
        # levels, so that many vectors come close and zero_bias decides.
        rows, columns = self.area(mx, my)
        shape = (16, 16)
        self.reference[rows, columns] = level + self.rng.integers(-amplitude, amplitude + 1, shape)
        self.current[rows, columns] = level + self.rng.integers(-amplitude, amplitude + 1, shape)

    def noise(self, mx, my, amplitude):
        rows, columns = self.area(mx, my)
        noise = self.rng.integers(-amplitude, amplitude + 1, (16, 16))
        self.current[rows, columns] = np.clip(self.current[rows, columns] + noise, 0, 255)

    def soften(self):
        # Cut the contrast to a quarter and add a little noise, so that many
        # candidates and many decisions come close.
        noise = self.rng.integers(-2, 3, self.reference.shape)
        self.reference = np.clip(128 + (self.reference - 128) // 4 + noise, 0, 255)
        self.current = self.reference.copy()

    def picture(self):
        return model.Picture(self.cfg, self.reference.copy(), self.current.copy())


# host word stream

class Stream:
    def __init__(self, rng):
        self.rng = rng
        self.words = []

    def config(self, cfg, header_extra=0, size_extra=0):
        self.words += cfg.words(header_extra, size_extra)

    def bad_header(self, word):
        assert (word >> 12) not in (1, 2, 3, 4)
        self.words.append(word)

    def clear(self, bits):
        self.words.append(0x4000 | bits)

    def junk(self, count):
        return [int(word) for word in self.rng.integers(0, 1 << 16, count)]

    def strip(self, picture, strip, my):
        cfg = picture.config
        values = self.rng.integers(0, 256, (48, 16))
        for row in range(48):
            y = 16 * my - 16 + row
            if not 0 <= y < cfg.pixel_height:
                continue
            for column in range(16):
                x = 16 * strip - 24 + column
                if 0 <= x < cfg.pixel_width:
                    values[row, column] = picture.reference[y, x]
        return pack(values)

    def data(self, picture, mx, my):
        kind = 3 if mx == 0 else 2
        self.words.append(kind << 12)
        self.words += pack(picture.macroblock(mx, my))
        strips = (1, 2, 3) if mx == 0 else (mx + 3,)
        for strip in strips:
            self.words += self.strip(picture, strip, my)

    def wrong_type(self, mx):
        kind = 2 if mx == 0 else 3
        self.words.append(kind << 12)
        self.words += self.junk(model.PACKET_LENGTH[kind] - 1)

    def picture(self, picture, after=None):
        # after maps a macroblock to a function that adds packets behind it
        cfg = picture.config
        for my in range(cfg.height):
            for mx in range(cfg.width):
                self.data(picture, mx, my)
                if after and (mx, my) in after:
                    after[(mx, my)](self)


def pack(pixels):
    pixels = np.asarray(pixels, dtype=np.int64)
    return [int(word) for word in (pixels[:, 0::2] | (pixels[:, 1::2] << 8)).reshape(-1)]


# cases

def case_rng(name):
    return np.random.default_rng([SEED, zlib.crc32(name.encode())])


def case_workload(rng):
    cfg = model.Config(width=8, height=2, annex_d=1, annex_f=1, annex_i=1,
                       irq_en_picture=1, zero_bias=96, intra_bias=4000, four_bias=96)
    canvas = Canvas(rng, cfg)
    canvas.current = moved(canvas.reference, 5, 2)
    canvas.split(2, 0, [(5, 2), (-6, 4), (9, -3), (5, 2)])
    canvas.horizontal_stripes(3, 0)
    canvas.vertical_stripes(4, 0)
    canvas.flat(5, 0, 128)
    canvas.quiet(6, 0)
    canvas.move(7, 0, 29, -5)
    canvas.move(0, 1, -27, 7)
    canvas.split(1, 1, [(-4, -6), (7, 1), (-4, -6), (7, 1)])
    canvas.horizontal_stripes(3, 1)
    canvas.flat(4, 1, 120)
    canvas.vertical_stripes(5, 1, 60, 180)
    canvas.move(6, 1, -3, 29)
    canvas.move(7, 1, 25, 27)
    stream = Stream(rng)
    stream.config(cfg)
    stream.picture(canvas.picture())
    return stream, [canvas.picture()], ("Sustained throughput run with annex D, F and I on. "
                                        "Every mode and every intra prediction occurs, with "
                                        "vectors past the right, left and bottom edges.")


def edge_pictures(rng, annex_d):
    cfg = model.Config(width=3, height=3, annex_d=annex_d, annex_f=1, annex_i=0,
                       zero_bias=16, intra_bias=65535, four_bias=64)
    canvas = Canvas(rng, cfg)
    vectors = {(0, 0): (-21, -17), (1, 0): (3, -25), (2, 0): (23, -19),
               (0, 1): (-29, 2), (1, 1): (5, -3), (2, 1): (27, 4),
               (0, 2): (-17, 21), (1, 2): (-4, 29), (2, 2): (25, 27)}
    for (mx, my), (hx, hy) in vectors.items():
        canvas.move(mx, my, hx, hy)
    return canvas


def case_edges(rng, annex_d):
    canvas = edge_pictures(rng, annex_d)
    stream = Stream(rng)
    stream.config(canvas.cfg)
    stream.picture(canvas.picture())
    state = "on, so the vectors past the edges are found" if annex_d else \
        "off, so every vector that leaves the picture is refused"
    return stream, [canvas.picture()], (f"Motion toward all four edges and corners with annex D "
                                        f"{state}. Intra is held off by intra_bias.")


def case_annex(rng):
    cfg = model.Config(width=4, height=2, annex_f=1, annex_i=1,
                       zero_bias=32, intra_bias=3000, four_bias=48)
    canvas = Canvas(rng, cfg)

    # Every vector is chosen inside the picture, since annex D is off.
    canvas.move(0, 0, 4, 2)
    canvas.split(1, 0, [(3, 1), (-5, 6), (6, 3), (-2, 4)])
    canvas.horizontal_stripes(2, 0)
    canvas.vertical_stripes(3, 0)
    canvas.split(0, 1, [(4, -7), (1, -2), (4, -7), (1, -2)])
    canvas.move(1, 1, -6, -9)
    canvas.horizontal_stripes(2, 1)
    canvas.flat(3, 1, 120)
    stream = Stream(rng)
    stream.config(cfg)
    stream.picture(canvas.picture())
    return stream, [canvas.picture()], ("Annex F and I with annex D off: four vectors, one "
                                        "vector, and intra with DC, vertical and horizontal "
                                        "prediction.")


def case_plain(rng):
    cfg = model.Config(width=4, height=2, zero_bias=8, intra_bias=1000)
    canvas = Canvas(rng, cfg)
    canvas.move(0, 0, 4, 2)
    canvas.move(1, 0, 7, 5)
    canvas.split(2, 0, [(2, 2), (-6, 1), (2, 2), (-6, 1)])
    canvas.vertical_stripes(3, 0)
    canvas.move(0, 1, 11, -13)
    canvas.flat(1, 1, 90)
    canvas.quiet(2, 1)
    canvas.move(3, 1, -21, -9)
    stream = Stream(rng)
    stream.config(cfg)
    stream.picture(canvas.picture())
    return stream, [canvas.picture()], ("Annex D, F and I off: one vector and intra without "
                                        "a prediction mode.")


def case_tiny(rng):
    first_cfg = model.Config(width=1, height=1, annex_d=1, annex_f=1, annex_i=1,
                             zero_bias=5, intra_bias=40, four_bias=10)
    first = Canvas(rng, first_cfg)
    first.move(0, 0, -9, 13)
    second_cfg = model.Config(width=2, height=1, annex_i=1, irq_en_picture=1,
                              zero_bias=200, intra_bias=100)
    second = Canvas(rng, second_cfg)
    second.move(0, 0, 3, -3)
    second.horizontal_stripes(1, 0)
    stream = Stream(rng)
    stream.config(first_cfg)
    stream.picture(first.picture())
    stream.config(second_cfg)
    stream.picture(second.picture())
    return stream, [first.picture(), second.picture()], (
        "A 1x1 picture with annex D on, where every pixel that a vector reads is clamped, "
        "then a 2x1 picture with annex D off, where every allowed vector has hy = 0.")


def case_cfg_change(rng):
    a_cfg = model.Config(width=3, height=2, annex_d=1, annex_f=1, zero_bias=32,
                         intra_bias=512, four_bias=64)
    decoy_cfg = model.Config(width=4, height=1, annex_i=1, irq_en_error=1,
                             zero_bias=9999, intra_bias=1, four_bias=1)
    b_cfg = model.Config(width=2, height=2, annex_i=1, zero_bias=0, intra_bias=100)
    c_cfg = model.Config(width=2, height=3, annex_d=1, annex_f=1, annex_i=1,
                         irq_en_picture=1, zero_bias=16, intra_bias=300, four_bias=200)
    a = Canvas(rng, a_cfg)
    a.current = moved(a.reference, -7, 4)
    a.split(1, 0, [(-7, 4), (8, 2), (-7, 4), (8, 2)])
    a.horizontal_stripes(2, 0)
    a.move(0, 1, -25, 11)
    a.flat(2, 1, 160)
    b = Canvas(rng, b_cfg)
    b.current = moved(b.reference, 2, -6)
    b.vertical_stripes(1, 0)
    b.vertical_stripes(1, 1)
    c = Canvas(rng, c_cfg)
    c.current = moved(c.reference, 9, 5)
    c.split(0, 1, [(9, 5), (-4, -4), (9, 5), (-4, -4)])
    c.horizontal_stripes(1, 1)
    c.flat(1, 2, 128)
    c.move(0, 2, -19, 23)
    stream = Stream(rng)
    stream.config(a_cfg)
    # The header and size words of C carry set ignored bits.
    stream.picture(a.picture(), after={(0, 0): lambda s: s.config(decoy_cfg),
                                       (1, 0): lambda s: s.config(b_cfg)})
    stream.picture(b.picture(), after={(1, 1): lambda s: s.config(c_cfg, 0x0AA0, 0x80C0)})
    stream.picture(c.picture())
    return stream, [a.picture(), b.picture(), c.picture()], (
        "Configuration changes between pictures. A decoy configuration after A's (0,0) is "
        "overwritten by B's after A's (1,0), and C's, with ignored bits set, follows B's "
        "last packet.")


def case_bad_header(rng):
    cfg = model.Config(width=2, height=2, annex_d=1, annex_f=1, annex_i=1,
                       irq_en_error=1, zero_bias=24, intra_bias=3000, four_bias=40)
    bad_size = model.Config(width=45, height=2, annex_f=1, irq_en_picture=1, zero_bias=777)
    canvas = Canvas(rng, cfg)
    canvas.current = moved(canvas.reference, -3, 5)
    canvas.split(1, 0, [(-3, 5), (6, -2), (-3, 5), (-3, 5)])
    canvas.vertical_stripes(0, 1)
    canvas.move(1, 1, 13, -11)
    picture = canvas.picture()
    stream = Stream(rng)
    stream.config(cfg)
    stream.bad_header(0x0000)
    stream.data(picture, 0, 0)
    stream.bad_header(0x5A5A)
    stream.wrong_type(1)
    stream.data(picture, 1, 0)
    stream.config(bad_size)
    stream.data(picture, 0, 1)
    stream.bad_header(0xF00F)
    stream.bad_header(0x8001)
    stream.data(picture, 1, 1)

    # Clear both causes. The clear may meet the picture cause in either order,
    # which cannot change irq while the picture enable is off.
    stream.clear(3)
    return stream, [picture], (
        "Bad header words, a type 3 packet at (1,0), and a configuration with width 45, "
        "each setting the error cause, in a 2x2 picture with the error interrupt enabled. "
        "A final clear of both causes leaves irq low, and the picture cause stays masked.")


def case_small(rng):
    cfg = model.Config(width=3, height=2, annex_d=1, annex_f=1, annex_i=1,
                       irq_en_picture=1, zero_bias=40, intra_bias=250, four_bias=80)
    canvas = Canvas(rng, cfg)
    canvas.current = moved(canvas.reference, 6, -3)
    canvas.split(0, 0, [(6, -3), (-8, 5), (6, -3), (-8, 5)])
    canvas.vertical_stripes(2, 0)
    canvas.move(0, 1, -23, 19)
    canvas.flat(2, 1, 200)
    stream = Stream(rng)
    stream.config(cfg)
    stream.picture(canvas.picture())
    return stream, [canvas.picture()], ("Short picture with annex D, F and I on for the reset, "
                                        "back-pressure and pause runs.")


# Each picture of the margins case: macroblock content by row (m moved, s
# split, q quiet, v and h stripes, f flat), zero_bias, then the intra and the
# four-vector target as (mx, my, gap).
MARGIN_PICTURES = [
    ("hqs/mfm", 10, (1, 1, 4), (2, 0, 2)),
    ("sss/vmv", 1, (0, 0, -3), (2, 0, 3)),
    ("fqf/msm", 14, (1, 1, 4), (1, 1, -1)),
    ("qqv/mvv", 36, (2, 1, 4), (2, 1, 4)),
]


def fill_macroblocks(canvas, layout):
    rng = canvas.rng

    def vector():
        return int(rng.integers(-12, 13)), int(rng.integers(-10, 11))

    for my, row in enumerate(layout.split("/")):
        for mx, kind in enumerate(row):
            if kind == "m":
                canvas.move(mx, my, *vector())
                canvas.noise(mx, my, 3)
            elif kind == "s":
                canvas.split(mx, my, [vector() for block in range(4)])
                canvas.noise(mx, my, 2)
            elif kind == "q":
                canvas.quiet(mx, my, int(rng.integers(80, 170)), 3)
            elif kind == "v":
                canvas.vertical_stripes(mx, my, 100, 140)
                canvas.noise(mx, my, 6)
            elif kind == "h":
                canvas.horizontal_stripes(mx, my, 100, 140)
                canvas.noise(mx, my, 6)
            elif kind == "f":
                canvas.flat(mx, my, int(rng.integers(90, 160)))
                canvas.noise(mx, my, 8)
            else:
                raise SystemExit(f"margins: unknown content {kind}")


def margin_gaps(records, cfg, intra_target, four_target):
    intra = records[intra_target[1] * cfg.width + intra_target[0]]
    four = records[four_target[1] * cfg.width + four_target[0]]
    intra_gap = intra.inter_error - intra.activity - cfg.intra_bias
    four_gap = four.e1 - four.e4 - cfg.four_bias
    return intra_gap, four_gap


def set_margins(canvas, intra_target, four_target):
    # A gap is Ei - (A + intra_bias) or E1 - (E4 + four_bias), so a positive gap
    # takes intra or four vectors by that many. The biases move the
    # neighbours' modes and with them the errors, so repeat until both settle.
    cfg = canvas.cfg
    for attempt in range(10):
        records = canvas.picture().records()
        intra_gap, four_gap = margin_gaps(records, cfg, intra_target, four_target)
        if intra_gap == intra_target[2] and four_gap == four_target[2]:
            return
        cfg.intra_bias = max(0, cfg.intra_bias + intra_gap - intra_target[2])
        cfg.four_bias = max(0, cfg.four_bias + four_gap - four_target[2])
    raise SystemExit(f"margins: gaps {intra_gap} and {four_gap} do not settle at "
                     f"{intra_target[2]} and {four_target[2]}")


def case_margins(rng):
    stream = Stream(rng)
    pictures = []
    for kinds, zero_bias, intra_target, four_target in MARGIN_PICTURES:
        rows = kinds.split("/")
        cfg = model.Config(width=len(rows[0]), height=len(rows), annex_d=1, annex_f=1,
                           annex_i=1, zero_bias=zero_bias)
        canvas = Canvas(rng, cfg)
        canvas.soften()
        fill_macroblocks(canvas, kinds)
        set_margins(canvas, intra_target, four_target)
        stream.config(cfg)
        stream.picture(canvas.picture())
        pictures.append(canvas.picture())
    return stream, pictures, (
        "Low-contrast pictures with annex D, F and I on, one after another, so that each "
        "row 0 follows the last row of a picture with annex F. In each picture intra_bias "
        "and four_bias hold one intra and one four-vector decision within a few units of "
        "its threshold.")


CASES = [
    ("workload", case_workload),
    ("edges_d0", lambda rng: case_edges(rng, 0)),
    ("edges_d1", lambda rng: case_edges(rng, 1)),
    ("annex", case_annex),
    ("plain", case_plain),
    ("tiny", case_tiny),
    ("cfg_change", case_cfg_change),
    ("bad_header", case_bad_header),
    ("small", case_small),
    ("margins", case_margins),
]


# output files

def summary(records):
    modes = [sum(1 for record in records if record.mode == mode) for mode in range(3)]
    preds = [sum(1 for record in records if record.mode == model.MODE_INTRA
                 and record.intra_pred == pred) for pred in range(4)]
    text = ", ".join(f"{count} {name}" for count, name in zip(modes, MODE_NAMES))
    intra = ", ".join(f"{count} {name}" for count, name in zip(preds, PRED_NAMES) if count)
    return text + (f" (intra prediction: {intra})" if intra else "")


def write_case(folder, name, stream, pictures, purpose):
    result = model.run_stream(stream.words)

    # cross-check the stream against each picture on its own
    expected = []
    for picture in pictures:
        expected += picture.records()
    if [r.value() for r in expected] != [r.value() for r in result.records]:
        raise SystemExit(f"{name}: stream records differ from the picture records")

    base = os.path.join(folder, name)
    with open(base + ".words.hex", "w") as handle:
        handle.writelines(f"{word:04x}\n" for word in stream.words)
    with open(base + ".pkts.hex", "w") as handle:
        for packet in result.packets:
            handle.write(f"{packet.end:06x}{packet.kind:02x}{packet.mb_y:02x}{packet.mb_x:02x}\n")
    with open(base + ".recs.hex", "w") as handle:
        handle.writelines(f"{record.value():020x}\n" for record in result.records)
    with open(base + ".refw.hex", "w") as handle:
        handle.writelines(f"{index:06x}\n" for index in result.ref_words)
    with open(base + ".cnt.hex", "w") as handle:
        for count in (len(stream.words), len(result.packets), len(result.records), result.irq):
            handle.write(f"{count:08x}\n")

    lines = ["Generated by tests/gen_cases.py.", "", f"Case {name}", "", purpose, ""]
    for number, (cfg, first) in enumerate(result.pictures):
        last = result.pictures[number + 1][1] if number + 1 < len(result.pictures) else len(result.records)
        lines.append(f"Picture {number + 1}: {cfg.describe()}.")
        lines.append(f"  {last - first} records: {summary(result.records[first:last])}.")
    kinds = {}
    for packet in result.packets:
        kinds[packet.kind] = kinds.get(packet.kind, 0) + 1
    kind_text = ", ".join(f"kind {kind} x{count}" for kind, count in sorted(kinds.items()))
    lines.append("")
    lines.append(f"{len(stream.words)} words, {len(result.packets)} packets ({kind_text}), "
                 f"{len(result.records)} records, final irq {result.irq}.")
    with open(base + ".txt", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return result


def main():
    folder = sys.argv[1] if len(sys.argv) > 1 else os.path.join(HERE, "cases")
    os.makedirs(folder, exist_ok=True)
    start = time.time()
    total = 0
    for name, build in CASES:
        case_start = time.time()
        stream, pictures, purpose = build(case_rng(name))
        result = write_case(folder, name, stream, pictures, purpose)
        total += len(result.records)
        print(f"{name:12s} {len(result.records):3d} records  {summary(result.records)}  "
              f"irq {result.irq}  {time.time() - case_start:.1f} s")
    if total > MACROBLOCK_LIMIT:
        raise SystemExit(f"{total} macroblocks in all cases, the limit is {MACROBLOCK_LIMIT}")
    print(f"{len(CASES)} cases, {total} macroblocks, {time.time() - start:.1f} s")


if __name__ == "__main__":
    main()
