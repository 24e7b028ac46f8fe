#!/usr/bin/env python3
# Reference model self-check

import os
import sys

os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np

model_dir = sys.argv[1] if len(sys.argv) > 1 else os.path.join(
    os.path.dirname(os.path.abspath(__file__)), "..", "model")
sys.path.insert(0, os.path.abspath(model_dir))
sys.dont_write_bytecode = True
import bushlark_model as model

passed = 0
failed = 0


def check(name, got, expected):
    global passed, failed
    if got == expected:
        passed += 1
        print(f"pass  {name}")
    else:
        failed += 1
        print(f"FAIL  {name}: got {got}, expected {expected}")


def texture(seed, height, width):
    rng = np.random.default_rng(seed)
    noise = rng.integers(0, 256, (height + 2, width + 2)).astype(np.int64)
    smooth = (noise[:-2, :-2] + 2 * noise[:-2, 1:-1] + noise[:-2, 2:]
              + 2 * noise[1:-1, :-2] + 4 * noise[1:-1, 1:-1] + 2 * noise[1:-1, 2:]
              + noise[2:, :-2] + 2 * noise[2:, 1:-1] + noise[2:, 2:]) // 16
    return np.clip((smooth - 128) * 3 + 128, 0, 255)


def shifted(ref, hx, hy):
    # Build a current picture whose every pixel is the clamped prediction with (hx, hy).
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


# half-pixel rounding on a 2x2 patch
print("prediction rounding")
window = np.zeros((48, 64), dtype=np.int64)
window[16, 24], window[16, 25], window[17, 24], window[17, 25] = 1, 2, 3, 5
check("integer prediction", int(model.predict(window, 0, 0, 1, 0, 0)[0, 0]), 1)
check("horizontal half (1+2+1)>>1", int(model.predict(window, 0, 0, 1, 1, 0)[0, 0]), 2)
check("vertical half (1+3+1)>>1", int(model.predict(window, 0, 0, 1, 0, 1)[0, 0]), 2)
check("diagonal half (1+2+3+5+2)>>2", int(model.predict(window, 0, 0, 1, 1, 1)[0, 0]), 3)
check("negative odd vector floors", int(model.predict(window, 1, 0, 1, -1, 0)[0, 0]), 2)

# allowed test without annex D
print("allowed test")
cfg = model.Config(width=2, height=2)
check("(0,0) at the corner", model.allowed(cfg, 0, 0, 0, 0), True)
check("hx -1 at the left edge", model.allowed(cfg, 0, 0, -1, 0), False)
check("hx 31 in a 32-pixel picture", model.allowed(cfg, 0, 0, 31, 0), True)
check("hx 30 at mx 1", model.allowed(cfg, 1, 0, 30, 0), False)
check("hy -32 at my 1", model.allowed(cfg, 0, 1, 0, -32), True)
cfg = model.Config(width=4, height=4)
check("hx 32 beyond the range", model.allowed(cfg, 0, 0, 32, 0), False)
check("hx -33 beyond the range", model.allowed(cfg, 3, 0, -33, 0), False)
check("annex D allows anything", model.allowed(model.Config(width=1, height=1, annex_d=1), 0, 0, -47, 31), True)

# known integer and half-pixel shifts
print("known shifts")
ref = texture(1, 64, 64)
cfg = model.Config(width=4, height=4, annex_d=1)
for hx, hy in ((6, -4), (-10, 14), (5, 3), (-7, -9)):
    cur = shifted(ref, hx, hy)
    search = model.search_macroblock(ref, cur[16:32, 16:32], cfg, 1, 1, 0)
    check(f"shift ({hx},{hy}) gives MV16", search.mv16, (hx, hy))
    check(f"shift ({hx},{hy}) gives SAD16 0", search.sad16, 0)
    check(f"shift ({hx},{hy}) gives every MV8", search.mv8, [(hx, hy)] * 4)
cur = shifted(ref, 12, 0)
search = model.search_macroblock(ref, cur[16:32, 32:48], cfg, 2, 1, 20)
check("centre clamped to +8 reaches dx 23 only", search.int16[0] <= 23, True)
search = model.search_macroblock(ref, shifted(ref, 46, 0)[16:32, 32:48], cfg, 2, 1, 20)
check("dx 23 found from centre +8", search.int16, (23, 0))
search = model.search_macroblock(ref, shifted(ref, 46, 0)[16:32, 32:48], cfg, 2, 1, 0)
check("dx 23 out of reach from centre 0", search.int16 != (23, 0), True)

# flat pictures and tie rules
print("flat pictures and ties")
flat = np.full((32, 32), 77)
cfg = model.Config(width=2, height=2, annex_d=1)
search = model.search_macroblock(flat, flat[:16, :16], cfg, 0, 0, 0)
check("flat picture SAD16", search.sad16, 0)
check("flat tie goes to lowest dy then dx", search.int16, (-15, -15))
check("flat half-pixel tie keeps position 0", search.mv16, (-30, -30))
check("flat 8x8 ties", search.int8, [(-15, -15)] * 4)
search = model.search_macroblock(flat, flat[:16, 16:], cfg, 1, 0, -15)
check("centre from the left winner, clamped to -8", search.int16, (-23, -15))
cfg = model.Config(width=2, height=2, annex_d=1, zero_bias=1)
search = model.search_macroblock(flat, flat[:16, :16], cfg, 0, 0, 0)
check("zero_bias makes (0,0) win", search.mv16, (0, 0))
check("zero_bias leaves 8x8 ties alone", search.mv8, [(-30, -30)] * 4)
cfg = model.Config(width=2, height=2)
search = model.search_macroblock(flat, flat[:16, :16], cfg, 0, 0, 0)
check("annex D off at the corner", search.int16, (0, 0))
check("annex D off half-pixel tie keeps (0,0)", search.mv16, (0, 0))

# zero_bias against a real shift
print("zero bias")
ref = texture(2, 48, 48)
cur = shifted(ref, 2, 0)
base = model.sad(model.reference_window(ref, model.Config(width=3, height=3), 1, 1),
                 cur[16:32, 16:32], None, 0, 0)
cfg = model.Config(width=3, height=3, annex_d=1, zero_bias=base)
check("bias equal to SAD(0,0) keeps (0,0)", model.search_macroblock(ref, cur[16:32, 16:32], cfg, 1, 1).mv16, (0, 0))
cfg = model.Config(width=3, height=3, annex_d=1, zero_bias=base - 1)
check("bias below SAD(0,0) keeps the shift", model.search_macroblock(ref, cur[16:32, 16:32], cfg, 1, 1).mv16, (2, 0))

# edge clamping
print("clamping")
ref = texture(3, 32, 32)
cur = shifted(ref, -30, 0)
cfg = model.Config(width=2, height=2, annex_d=1)
search = model.search_macroblock(ref, cur[:16, :16], cfg, 0, 0, 0)
check("block wholly left of the picture", search.int16, (-15, 0))
check("clamped half-pixel tie keeps position 0", search.mv16, (-30, 0))

# Walsh coefficients
print("Walsh coefficients")
block = np.zeros((16, 16), dtype=np.int64)
block[:8, 4:8] = 100
rw, cl = model.intra_coefficients(block)
check("edge block row", list(rw[0]), [400, -400, 0, 0, 0, 0, 0, 0])
check("edge block column", list(cl[0]), [400, 0, 0, 0, 0, 0, 0, 0])
block = np.zeros((16, 16), dtype=np.int64)
block[0, 7] = 3
rw, cl = model.intra_coefficients(block)
check("arithmetic shift of -3", int(rw[0, 1]), -1)
check("DC of 3", int(rw[0, 0]), 0)
check("activity", model.intra_activity(rw, cl), int(np.abs(rw[:, 1:]).sum() + np.abs(cl[:, 1:]).sum()))

# intra costs of a flat macroblock
print("intra costs")
flat = np.full((16, 16), 100)
rw, cl = model.intra_coefficients(flat)
check("flat costs without neighbours", model.intra_costs(rw, cl), (448, 448, 448))
stripes = np.tile(np.repeat([30, 200], 4), (16, 2))
rw, cl = model.intra_coefficients(stripes)
costs = model.intra_costs(rw, cl)
check("vertical stripes pick vertical", int(np.argmin(costs)), 1)
rw, cl = model.intra_coefficients(stripes.T)
check("horizontal stripes pick horizontal", int(np.argmin(model.intra_costs(rw, cl))), 2)

# mode rule and overlapped error
print("mode rule")
ref = np.zeros((16, 16), dtype=np.int64)
cur = np.full((16, 16), 100)
cfg = model.Config(width=1, height=1, annex_i=1)
search = model.search_macroblock(ref, cur, cfg, 0, 0)
record = model.decide_macroblock(ref, cur, cfg, 0, 0, search)
check("flat on black is intra", (record.mode, record.intra_pred), (2, 0))
check("intra record bytes", record.bytes(), [0x00, 0x80] + [0] * 8)
cfg = model.Config(width=1, height=1, annex_i=1, intra_bias=25600)
record = model.decide_macroblock(ref, cur, cfg, 0, 0, search)
check("A + intra_bias equal to SAD16 stays inter", (record.mode, record.intra_pred), (0, 3))
cfg = model.Config(width=1, height=1, annex_i=1, intra_bias=25599)
check("A + intra_bias below SAD16 is intra", model.decide_macroblock(ref, cur, cfg, 0, 0, search).mode, 2)
ref = texture(4, 48, 48)
cur = shifted(ref, 4, -2)
cfg = model.Config(width=3, height=3, annex_f=1)
search = model.search_macroblock(ref, cur[16:32, 16:32], cfg, 1, 1)
record = model.decide_macroblock(ref, cur[16:32, 16:32], cfg, 1, 1, search)
check("E1 with own vectors everywhere equals SAD16", record.e1, search.sad16)
cur[16:24, 16:24] = shifted(ref, -6, 4)[16:24, 16:24]
search = model.search_macroblock(ref, cur[16:32, 16:32], cfg, 1, 1)
record = model.decide_macroblock(ref, cur[16:32, 16:32], cfg, 1, 1, search)
check("split motion takes four vectors", record.mode, 1)
check("four-vector record carries MV8", record.vectors, [(-6, 4), (4, -2), (4, -2), (4, -2)])
cfg = model.Config(width=3, height=3, annex_f=1, four_bias=record.e1 - record.e4, intra_bias=65535)
check("four_bias equal to the gain keeps one vector",
      model.decide_macroblock(ref, cur[16:32, 16:32], cfg, 1, 1, search).mode, 0)

# record encoding
print("record encoding")
record = model.Record(5, 3, 1, 3, [(-1, 2), (3, -4), (47, -47), (0, 0)])
check("record bytes", record.bytes(), [0xC5, 0x43, 0xFF, 0x02, 0x03, 0xFC, 0x2F, 0xD1, 0x00, 0x00])
check("record value", record.value(), 0x0000D12FFC0302FF43C5)

# packet parsing
print("packet parsing")
cfg = model.Config(width=1, height=1, irq_en_error=1)
pixels = [0x4040] * 512
words = [0x0123] + cfg.words() + [0x2000] + pixels + [0x3000] + pixels + [0x0] * 768
words += [0x4000]
result = model.run_stream(words)
check("packet kinds", [packet.kind for packet in result.packets], [15, 1, 5, 3, 4])
check("one record", len(result.records), 1)
check("error cause drives irq", result.irq, 1)
bad_size = model.Config(width=45, height=1).words()
result = model.run_stream(model.Config(width=1, height=1).words() + bad_size
                          + [0x3000] + [0x8080] * 1280 + [0x4002])
check("invalid size rejected", [packet.kind for packet in result.packets], [1, 6, 3, 4])
check("error cleared", (result.error_cause, result.irq), (0, 0))
result = model.run_stream(model.Config(width=1, height=1, irq_en_picture=1).words()
                          + model.Config(width=2, height=1).words()
                          + [0x3000] + [0x8080] * 1280 + [0x2000] + [0x8080] * 512)
check("later configuration overwrites a pending one", len(result.records), 2)
check("picture cause masked by its active enable", result.irq, 0)
try:
    model.run_stream(model.Config(width=1, height=1, irq_en_picture=1).words()
                     + [0x3000] + [0x8080] * 1280 + [0x4001])
    check("clear racing the picture cause is refused", "accepted", "StreamError")
except model.StreamError:
    check("clear racing the picture cause is refused", "StreamError", "StreamError")

print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
