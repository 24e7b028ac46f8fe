# Bushlark-MVE reference model

from dataclasses import dataclass, field, replace

import numpy as np
from numpy.lib.stride_tricks import sliding_window_view

MODE_ONE = 0
MODE_FOUR = 1
MODE_INTRA = 2

PRED_DC = 0
PRED_VERTICAL = 1
PRED_HORIZONTAL = 2
PRED_NONE = 3

KIND_CONFIG = 1
KIND_DATA = 2
KIND_ROW_START = 3
KIND_CLEAR = 4
KIND_MISMATCH = 5
KIND_BAD_SIZE = 6
KIND_BAD_HEADER = 15

PACKET_LENGTH = {1: 5, 2: 513, 3: 1281, 4: 1}

BLOCK_OFFSETS = ((0, 0), (8, 0), (0, 8), (8, 8))

HALF_OFFSETS = ((0, 0), (-1, -1), (0, -1), (1, -1), (-1, 0),
                (1, 0), (-1, 1), (0, 1), (1, 1))

# Window around a macroblock, rows y-16..y+31 and columns x-24..x+39
WINDOW_TOP = 16
WINDOW_LEFT = 24
WINDOW_ROWS = 48
WINDOW_COLUMNS = 64

WEIGHT_OWN = np.array([
    [4, 5, 5, 5, 5, 5, 5, 4],
    [5, 5, 5, 5, 5, 5, 5, 5],
    [5, 5, 6, 6, 6, 6, 5, 5],
    [5, 5, 6, 6, 6, 6, 5, 5],
    [5, 5, 6, 6, 6, 6, 5, 5],
    [5, 5, 6, 6, 6, 6, 5, 5],
    [5, 5, 5, 5, 5, 5, 5, 5],
    [4, 5, 5, 5, 5, 5, 5, 4]], dtype=np.int64)

WEIGHT_VERTICAL = np.array([
    [2, 2, 2, 2, 2, 2, 2, 2],
    [1, 1, 2, 2, 2, 2, 1, 1],
    [1, 1, 1, 1, 1, 1, 1, 1],
    [1, 1, 1, 1, 1, 1, 1, 1],
    [1, 1, 1, 1, 1, 1, 1, 1],
    [1, 1, 1, 1, 1, 1, 1, 1],
    [1, 1, 2, 2, 2, 2, 1, 1],
    [2, 2, 2, 2, 2, 2, 2, 2]], dtype=np.int64)

WEIGHT_HORIZONTAL = np.array([
    [2, 1, 1, 1, 1, 1, 1, 2],
    [2, 2, 1, 1, 1, 1, 2, 2],
    [2, 2, 1, 1, 1, 1, 2, 2],
    [2, 2, 1, 1, 1, 1, 2, 2],
    [2, 2, 1, 1, 1, 1, 2, 2],
    [2, 2, 1, 1, 1, 1, 2, 2],
    [2, 2, 1, 1, 1, 1, 2, 2],
    [2, 1, 1, 1, 1, 1, 1, 2]], dtype=np.int64)

WALSH = np.array([
    [1, 1, 1, 1, 1, 1, 1, 1],
    [1, 1, 1, 1, -1, -1, -1, -1],
    [1, 1, -1, -1, -1, -1, 1, 1],
    [1, 1, -1, -1, 1, 1, -1, -1],
    [1, -1, -1, 1, 1, -1, -1, 1],
    [1, -1, -1, 1, -1, 1, 1, -1],
    [1, -1, 1, -1, -1, 1, -1, 1],
    [1, -1, 1, -1, 1, -1, 1, -1]], dtype=np.int64)

# Upper bound of every key, above any SAD plus a 16-bit bias
NOT_ALLOWED = 1 << 40


@dataclass
class Config:
    width: int = 44
    height: int = 36
    annex_d: int = 0
    annex_f: int = 0
    annex_i: int = 0
    irq_en_picture: int = 0
    irq_en_error: int = 0
    zero_bias: int = 0
    intra_bias: int = 0
    four_bias: int = 0

    @property
    def pixel_width(self):
        return 16 * self.width

    @property
    def pixel_height(self):
        return 16 * self.height

    def valid(self):
        return 1 <= self.width <= 44 and 1 <= self.height <= 36

    def words(self, header_extra=0, size_extra=0):
        header = (1 << 12) | self.annex_d | (self.annex_f << 1) | (self.annex_i << 2)
        header |= (self.irq_en_picture << 3) | (self.irq_en_error << 4)
        header |= header_extra & 0x0FE0
        size = (self.width & 0x3F) | ((self.height & 0x3F) << 8) | (size_extra & 0xC0C0)
        return [header, size, self.zero_bias & 0xFFFF, self.intra_bias & 0xFFFF,
                self.four_bias & 0xFFFF]

    @classmethod
    def from_words(cls, words):
        header, size, zero_bias, intra_bias, four_bias = words
        return cls(width=size & 0x3F, height=(size >> 8) & 0x3F,
                   annex_d=header & 1, annex_f=(header >> 1) & 1,
                   annex_i=(header >> 2) & 1, irq_en_picture=(header >> 3) & 1,
                   irq_en_error=(header >> 4) & 1, zero_bias=zero_bias,
                   intra_bias=intra_bias, four_bias=four_bias)

    def describe(self):
        return (f"{self.width}x{self.height} macroblocks, annex D {self.annex_d} "
                f"F {self.annex_f} I {self.annex_i}, irq enables picture "
                f"{self.irq_en_picture} error {self.irq_en_error}, zero_bias "
                f"{self.zero_bias}, intra_bias {self.intra_bias}, four_bias "
                f"{self.four_bias}")


@dataclass
class Picture:
    config: Config
    reference: np.ndarray
    current: np.ndarray

    def macroblock(self, mx, my):
        return self.current[16 * my:16 * my + 16, 16 * mx:16 * mx + 16]

    def records(self):
        return run_picture(self.reference, self.current, self.config)


@dataclass
class SearchResult:
    mx: int
    my: int
    int16: tuple
    int8: list
    mv16: tuple
    sad16: int
    mv8: list


@dataclass
class Record:
    mx: int
    my: int
    mode: int
    intra_pred: int
    vectors: list
    search: SearchResult = None
    e1: int = None
    e4: int = None
    inter_error: int = 0
    activity: int = 0
    intra_costs: tuple = None
    rw: np.ndarray = None
    cl: np.ndarray = None

    def bytes(self):
        data = [(self.mx & 0x3F) | (self.intra_pred << 6),
                (self.my & 0x3F) | (self.mode << 6)]
        for hx, hy in self.vectors:
            data += [hx & 0xFF, hy & 0xFF]
        return data

    def value(self):
        return sum(byte << (8 * k) for k, byte in enumerate(self.bytes()))

    def final_vectors(self):
        if self.mode == MODE_INTRA:
            return None
        return self.vectors


def reference_window(ref, cfg, mx, my):
    ref = np.asarray(ref)
    assert ref.shape == (cfg.pixel_height, cfg.pixel_width), "reference size"
    rows = np.clip(np.arange(16 * my - WINDOW_TOP, 16 * my - WINDOW_TOP + WINDOW_ROWS),
                   0, cfg.pixel_height - 1)
    columns = np.clip(np.arange(16 * mx - WINDOW_LEFT, 16 * mx - WINDOW_LEFT + WINDOW_COLUMNS),
                      0, cfg.pixel_width - 1)
    return ref[np.ix_(rows, columns)].astype(np.int64)


def predict(window, bx, by, size, hx, hy):
    column = WINDOW_LEFT + bx + (hx >> 1)
    row = WINDOW_TOP + by + (hy >> 1)
    assert 0 <= column and column + size + (hx & 1) <= WINDOW_COLUMNS, "vector leaves window"
    assert 0 <= row and row + size + (hy & 1) <= WINDOW_ROWS, "vector leaves window"
    a = window[row:row + size, column:column + size]
    if hx & 1 and hy & 1:
        b = window[row:row + size, column + 1:column + size + 1]
        e = window[row + 1:row + size + 1, column:column + size]
        f = window[row + 1:row + size + 1, column + 1:column + size + 1]
        return (a + b + e + f + 2) >> 2
    if hx & 1:
        b = window[row:row + size, column + 1:column + size + 1]
        return (a + b + 1) >> 1
    if hy & 1:
        e = window[row + 1:row + size + 1, column:column + size]
        return (a + e + 1) >> 1
    return a


def block_of(cur, block):
    if block is None:
        return cur
    bx, by = BLOCK_OFFSETS[block]
    return cur[by:by + 8, bx:bx + 8]


def sad(window, cur, block, hx, hy):
    cur = np.asarray(cur, dtype=np.int64)
    if block is None:
        prediction = predict(window, 0, 0, 16, hx, hy)
    else:
        bx, by = BLOCK_OFFSETS[block]
        prediction = predict(window, bx, by, 8, hx, hy)
    return int(np.abs(block_of(cur, block) - prediction).sum())


def allowed(cfg, mx, my, hx, hy):
    if cfg.annex_d:
        return True
    if not (-32 <= hx <= 31 and -32 <= hy <= 31):
        return False
    x = 16 * mx
    y = 16 * my
    if x + (hx >> 1) < 0 or x + (hx >> 1) + 15 + (hx & 1) > cfg.pixel_width - 1:
        return False
    if y + (hy >> 1) < 0 or y + (hy >> 1) + 15 + (hy & 1) > cfg.pixel_height - 1:
        return False
    return True


def search_centre(mx, left_int_dx):
    if mx == 0:
        return 0
    return min(max(left_int_dx, -8), 8)


def integer_allowed(cfg, mx, my, dxs, dys):
    if cfg.annex_d:
        return np.ones((len(dys), len(dxs)), dtype=bool)
    x = 16 * mx
    y = 16 * my
    hx = 2 * dxs
    hy = 2 * dys
    column_ok = (hx >= -32) & (hx <= 31) & (x + dxs >= 0) & (x + dxs + 15 <= cfg.pixel_width - 1)
    row_ok = (hy >= -32) & (hy <= 31) & (y + dys >= 0) & (y + dys + 15 <= cfg.pixel_height - 1)
    return row_ok[:, None] & column_ok[None, :]


def search_macroblock(ref, cur, cfg, mx, my, left_int_dx=0):
    window = reference_window(ref, cfg, mx, my)
    cur = np.asarray(cur, dtype=np.int64)
    centre = search_centre(mx, left_int_dx)
    dxs = np.arange(centre - 15, centre + 16)
    dys = np.arange(-15, 16)

    # integer SADs over every candidate
    candidates = sliding_window_view(window, (16, 16))
    candidates = candidates[WINDOW_TOP + dys][:, WINDOW_LEFT + dxs]
    difference = np.abs(candidates - cur)
    sad8 = difference.reshape(31, 31, 2, 8, 2, 8).sum(axis=(3, 5))
    sad8 = sad8.reshape(31, 31, 4)
    sad16 = sad8.sum(axis=2)

    # lowest keys, flat order puts lower dy then lower dx first
    permitted = integer_allowed(cfg, mx, my, dxs, dys)
    nonzero = (dys[:, None] != 0) | (dxs[None, :] != 0)
    key16 = np.where(permitted, sad16 + cfg.zero_bias * nonzero, NOT_ALLOWED)
    index = int(np.argmin(key16))
    int16 = (int(dxs[index % 31]), int(dys[index // 31]))
    int8 = []
    for block in range(4):
        key8 = np.where(permitted, sad8[:, :, block], NOT_ALLOWED)
        index = int(np.argmin(key8))
        int8.append((int(dxs[index % 31]), int(dys[index // 31])))

    # half-pixel refinement of all five winners
    mv16, _ = refine(window, cur, cfg, mx, my, None, int16)
    mv8 = [refine(window, cur, cfg, mx, my, block, int8[block])[0] for block in range(4)]
    sad16_final = sad(window, cur, None, *mv16)
    return SearchResult(mx, my, int16, int8, mv16, sad16_final, mv8)


def refine(window, cur, cfg, mx, my, block, winner):
    best = None
    best_key = None
    for position, (ox, oy) in enumerate(HALF_OFFSETS):
        hx = 2 * winner[0] + ox
        hy = 2 * winner[1] + oy
        if position and not allowed(cfg, mx, my, hx, hy):
            continue
        key = sad(window, cur, block, hx, hy)
        if block is None and (hx, hy) != (0, 0):
            key += cfg.zero_bias
        if best_key is None or key < best_key:
            best = (hx, hy)
            best_key = key
    return best, best_key


def intra_coefficients(cur):
    cur = np.asarray(cur, dtype=np.int64)
    rw = np.zeros((4, 8), dtype=np.int64)
    cl = np.zeros((4, 8), dtype=np.int64)
    for block in range(4):
        pixels = block_of(cur, block)
        rw[block] = (WALSH @ pixels.sum(axis=0)) >> 3
        cl[block] = (WALSH @ pixels.sum(axis=1)) >> 3
    return rw, cl


def intra_activity(rw, cl):
    return int(np.abs(rw[:, 1:]).sum() + np.abs(cl[:, 1:]).sum())


def intra_costs(rw, cl, above=None, left=None):
    default = np.zeros(8, dtype=np.int64)
    default[0] = 1024
    above_rows = [above.rw[2] if above is not None else default,
                  above.rw[3] if above is not None else default,
                  rw[0], rw[1]]
    left_columns = [left.cl[1] if left is not None else default,
                    cl[0],
                    left.cl[3] if left is not None else default,
                    cl[2]]
    dc_cost = vertical_cost = horizontal_cost = 0
    for block in range(4):
        row_ac = int(np.abs(rw[block, 1:]).sum())
        column_ac = int(np.abs(cl[block, 1:]).sum())
        dc = int(rw[block, 0])
        prediction = (int(above_rows[block][0]) + int(left_columns[block][0]) + 1) >> 1
        dc_cost += abs(dc - prediction) + row_ac + column_ac
        vertical_cost += int(np.abs(rw[block] - above_rows[block]).sum()) + column_ac
        horizontal_cost += int(np.abs(cl[block] - left_columns[block]).sum()) + row_ac
    return dc_cost, vertical_cost, horizontal_cost


def neighbour_vectors(own, above, left, right_mv16):
    # above and left are final record vectors, None when absent or intra
    above_2 = above[2] if above is not None else own[0]
    above_3 = above[3] if above is not None else own[1]
    left_1 = left[1] if left is not None else own[0]
    left_3 = left[3] if left is not None else own[2]
    right_1 = right_mv16 if right_mv16 is not None else own[1]
    right_3 = right_mv16 if right_mv16 is not None else own[3]
    return [
        (above_2, own[2], left_1, own[1]),
        (above_3, own[3], own[0], right_1),
        (own[0], own[2], left_3, own[3]),
        (own[1], own[3], own[2], right_3),
    ]


def overlapped_error(window, cur, own, above, left, right_mv16):
    cur = np.asarray(cur, dtype=np.int64)
    total = 0
    table = neighbour_vectors(own, above, left, right_mv16)
    for block in range(4):
        bx, by = BLOCK_OFFSETS[block]
        pixels = block_of(cur, block)
        above_vector, below_vector, left_vector, right_vector = table[block]

        # weighted errors of own and neighbour vectors
        error_own = np.abs(pixels - predict(window, bx, by, 8, *own[block]))
        error_above = np.abs(pixels - predict(window, bx, by, 8, *above_vector))
        error_below = np.abs(pixels - predict(window, bx, by, 8, *below_vector))
        error_left = np.abs(pixels - predict(window, bx, by, 8, *left_vector))
        error_right = np.abs(pixels - predict(window, bx, by, 8, *right_vector))
        error_vertical = np.vstack([error_above[:4], error_below[4:]])
        error_horizontal = np.hstack([error_left[:, :4], error_right[:, 4:]])
        total += int((WEIGHT_OWN * error_own).sum())
        total += int((WEIGHT_VERTICAL * error_vertical).sum())
        total += int((WEIGHT_HORIZONTAL * error_horizontal).sum())

    # Shift once, after the sum over all four blocks, not per block.
    return total >> 3


def decide_macroblock(ref, cur, cfg, mx, my, search, left=None, above=None, right_mv16=None):
    # left and above are the neighbours' Records, None when absent
    window = reference_window(ref, cfg, mx, my)
    record = Record(mx, my, MODE_ONE, PRED_NONE, [search.mv16] * 4, search=search)

    # inter error
    if cfg.annex_f:
        above_vectors = above.final_vectors() if above is not None else None
        left_vectors = left.final_vectors() if left is not None else None
        record.e1 = overlapped_error(window, cur, [search.mv16] * 4, above_vectors,
                                     left_vectors, right_mv16)
        record.e4 = overlapped_error(window, cur, list(search.mv8), above_vectors,
                                     left_vectors, right_mv16)
        if record.e4 + cfg.four_bias < record.e1:
            record.mode = MODE_FOUR
            record.vectors = list(search.mv8)
            record.inter_error = record.e4
        else:
            record.inter_error = record.e1
    else:
        record.inter_error = search.sad16

    # intra activity and prediction
    record.rw, record.cl = intra_coefficients(cur)
    record.activity = intra_activity(record.rw, record.cl)
    if record.activity + cfg.intra_bias < record.inter_error:
        record.mode = MODE_INTRA
        record.vectors = [(0, 0)] * 4
        if cfg.annex_i:
            above_intra = above if above is not None and above.mode == MODE_INTRA else None
            left_intra = left if left is not None and left.mode == MODE_INTRA else None
            record.intra_costs = intra_costs(record.rw, record.cl, above_intra, left_intra)
            record.intra_pred = int(np.argmin(record.intra_costs))
    return record


def run_picture(ref, current, cfg):
    records = []
    above_row = [None] * cfg.width
    for my in range(cfg.height):
        searches = []
        for mx in range(cfg.width):
            cur = current[16 * my:16 * my + 16, 16 * mx:16 * mx + 16]
            left_dx = searches[-1].int16[0] if searches else 0
            searches.append(search_macroblock(ref, cur, cfg, mx, my, left_dx))
        row = []
        for mx in range(cfg.width):
            cur = current[16 * my:16 * my + 16, 16 * mx:16 * mx + 16]
            right = searches[mx + 1].mv16 if mx + 1 < cfg.width else None
            left = row[-1] if row else None
            row.append(decide_macroblock(ref, cur, cfg, mx, my, searches[mx],
                                         left, above_row[mx], right))
        records += row
        above_row = row
    return records


@dataclass
class Packet:
    start: int
    end: int
    kind: int
    mb_x: int = 0
    mb_y: int = 0


@dataclass
class StreamResult:
    packets: list = field(default_factory=list)
    records: list = field(default_factory=list)
    ref_words: list = field(default_factory=list)
    pictures: list = field(default_factory=list)
    irq: int = 0
    picture_cause: int = 0
    error_cause: int = 0


class StreamError(Exception):
    pass


class _RowBand:
    # Strips of one macroblock row as sent, strip j at columns 16j-24..16j-9
    def __init__(self, cfg, my):
        self.cfg = cfg
        self.my = my
        self.band = np.zeros((WINDOW_ROWS, 16 * (cfg.width + 3)), dtype=np.int64)

    def put(self, strip, pixels):
        self.band[:, 16 * strip:16 * strip + 16] = pixels

    def picture(self):
        # Rows outside y-16..y+31 are never read by this row, so they stay zero.
        cfg = self.cfg
        ref = np.zeros((cfg.pixel_height, cfg.pixel_width), dtype=np.int64)
        top = 16 * self.my - WINDOW_TOP
        for row in range(max(top, 0), min(top + WINDOW_ROWS, cfg.pixel_height)):
            ref[row] = self.band[row - top, WINDOW_LEFT:WINDOW_LEFT + cfg.pixel_width]
        return ref


def unpack_pixels(words, rows):
    words = np.asarray(words, dtype=np.int64).reshape(rows, 8)
    pixels = np.zeros((rows, 16), dtype=np.int64)
    pixels[:, 0::2] = words & 0xFF
    pixels[:, 1::2] = words >> 8
    return pixels


def run_stream(words):
    words = [int(word) & 0xFFFF for word in words]
    result = StreamResult()
    active = Config()
    pending = Config()
    config_waiting = False
    picture_start = True
    position = (0, 0)
    band = None
    searches = []
    decided_row = []
    above_row = []
    error_events = []
    clear_events = []
    picture_ends = []
    data_ends = []
    start_waits = []

    def build(record, last_word):
        result.records.append(record)
        result.ref_words.append(last_word)
        if record.mx == active.width - 1 and record.my == active.height - 1:
            picture_ends.append((last_word, len(data_ends) - 1))

    index = 0
    while index < len(words):
        header = words[index]
        kind = header >> 12
        length = PACKET_LENGTH.get(kind, 1)
        if index + length > len(words):
            raise StreamError(f"packet at word {index} runs past the end of the stream")
        body = words[index + 1:index + length]
        end = index + length - 1

        # configuration and interrupt clear
        # A configuration with a bad size leaves the pending set as it was.
        if kind == 1:
            config = Config.from_words([header] + body)
            if config.valid():
                pending = config
                config_waiting = True
                result.packets.append(Packet(index, end, KIND_CONFIG))
            else:
                error_events.append(index)
                result.packets.append(Packet(index, end, KIND_BAD_SIZE))
        elif kind == 4:
            clear_events.append((index, header & 3))
            result.packets.append(Packet(index, end, KIND_CLEAR))
        elif kind not in (2, 3):
            error_events.append(index)
            result.packets.append(Packet(index, end, KIND_BAD_HEADER))

        # data packets
        else:
            # A discarded data packet does not start a picture, so a pending set
            # waits for the next data packet that is taken.
            mx, my = position
            if (kind == 3) != (mx == 0):
                error_events.append(index)
                result.packets.append(Packet(index, end, KIND_MISMATCH, mx, my))
                index += length
                continue
            if picture_start:
                if config_waiting:
                    start_waits.append((index, len(data_ends)))
                active = replace(pending)
                config_waiting = False
                picture_start = False
                result.pictures.append((active, len(result.records)))
                above_row = [None] * active.width
            cfg = active
            result.packets.append(Packet(index, end, kind, mx, my))
            data_ends.append(end)
            cur = unpack_pixels(body[:128], 16)
            if mx == 0:
                band = _RowBand(cfg, my)
                searches = []
                decided_row = []
                for strip in range(3):
                    band.put(strip + 1, unpack_pixels(body[128 + 384 * strip:512 + 384 * strip], 48))
            else:
                band.put(mx + 3, unpack_pixels(body[128:], 48))
            ref = band.picture()

            # search, then decide the left neighbour and a row end
            left_dx = searches[-1][0].int16[0] if searches else 0
            searches.append((search_macroblock(ref, cur, cfg, mx, my, left_dx), cur))
            pending_decisions = []
            if mx > 0:
                pending_decisions.append(mx - 1)
            if mx == cfg.width - 1:
                pending_decisions.append(mx)
            for column in pending_decisions:
                search, block = searches[column]
                right = searches[column + 1][0].mv16 if column + 1 < cfg.width else None
                left = decided_row[-1] if decided_row else None
                record = decide_macroblock(ref, block, cfg, column, my, search, left,
                                           above_row[column], right)
                decided_row.append(record)
                build(record, end)
            if mx == cfg.width - 1:
                above_row = decided_row
                if my == cfg.height - 1:
                    picture_start = True
                    position = (0, 0)
                else:
                    position = (0, my + 1)
            else:
                position = (mx + 1, my)
        index += length

    result.error_cause = _final_cause(error_events, clear_events, 2)
    early, late = _picture_cause(picture_ends, data_ends, start_waits, clear_events)
    levels = {int((picture and active.irq_en_picture) or (result.error_cause and active.irq_en_error))
              for picture in (early, late)}
    if len(levels) > 1:
        raise StreamError("an interrupt clear meets a picture cause that may be set before or "
                          "after it, so the final irq is not defined")
    result.picture_cause = early if early == late else None
    result.irq = levels.pop()
    return result


def _final_cause(set_points, clear_events, mask):
    events = [(point, 1) for point in set_points]
    events += [(point, 0) for point, bits in clear_events if bits & mask]
    events.sort()
    return events[-1][1] if events else 0


def _picture_cause(picture_ends, data_ends, start_waits, clear_events):
    # A record is built after its last reference word and before the last word
    # of the data packet three later, or before a picture start that applies a
    # pending configuration.
    early_points = []
    late_points = []
    for last_word, packet in picture_ends:
        early_points.append(last_word + 0.5)
        bound = float("inf")
        if packet + 3 < len(data_ends):
            bound = data_ends[packet + 3] - 0.5
        for start, count in start_waits:
            if count > packet:
                bound = min(bound, start - 0.5)
                break
        late_points.append(bound)
    return (_final_cause(early_points, clear_events, 1),
            _final_cause(late_points, clear_events, 1))
