#!/usr/bin/env python3
"""Writes act_model_cases_pkg.sv: reference results of pseudo-random units.

The numerics are coded here a second time, apart from the SystemVerilog model, so that
the model's self-test can compare the two. Inputs come from the same generator as in the
self-test (make_case), so only the results are stored. Run from this folder:
    python3 reference_cases.py > act_model_cases_pkg.sv
"""

CASE_COUNT = 64
FIELDS = ("ycgco", "dist_rgb", "dist_ycgco", "rate_rgb", "rate_ycgco", "cost_rgb",
          "cost_ycgco", "level_full_max", "levels", "recon", "levels_rgb", "recon_rgb",
          "levels_ycgco", "recon_ycgco")

A = [64, 90, 90, 90, 89, 88, 87, 85, 83, 82, 80, 78, 75, 73, 70, 67, 64, 61, 57, 54, 50,
     46, 43, 38, 36, 31, 25, 22, 18, 13, 9, 4, 0]
S4 = [[29, 55, 74, 84], [74, 74, 0, -74], [84, -29, -74, 55], [55, -84, 74, -29]]
QS = [[26214, 23302, 20560, 18396, 16384, 14564], [36792, 32768, 29127, 26214, 23302, 20560]]
LS = [[40, 45, 51, 57, 64, 72], [57, 64, 72, 80, 90, 102]]


def clip(value, low, high):
    return max(low, min(high, value))


def t32(k, n):
    m = ((2 * n + 1) * k) % 128
    if m > 64:
        m = 128 - m
    return -A[64 - m] if m > 32 else A[m]


def matrix(length, dst):
    if dst and length == 4:
        return S4
    step = 32 // length
    return [[t32(k * step, n) for n in range(length)] for k in range(length)]


def forward(vector, mat, shift):
    return [(sum(mat[k][n] * vector[n] for n in range(len(vector))) + (1 << (shift - 1))) >> shift
            for k in range(len(vector))]


def inverse(vector, mat, shift):
    return [(sum(mat[k][n] * vector[k] for k in range(len(vector))) + (1 << (shift - 1))) >> shift
            for n in range(len(vector))]


def wrap16(value):
    return ((value + 32768) & 0xFFFF) - 32768


def code_space(width, height, dst, ycgco, qp, offsets, tables, res):
    lw = width.bit_length() - 1
    lh = height.bit_length() - 1
    if ycgco:
        comps = [[[0] * width for _ in range(height)] for _ in range(3)]
        for y in range(height):
            for x in range(width):
                g, b, r = res[0][y][x], res[1][y][x], res[2][y][x]
                co = r - b
                t = b + (co >> 1)
                cg = g - t
                comps[0][y][x] = t + (cg >> 1)
                comps[1][y][x] = cg
                comps[2][y][x] = co
    else:
        comps = res
    levels = []
    rebuilt = []
    full_max = 0
    total = lw + lh
    rect = total & 1
    f = total >> 1
    for c in range(3):
        use_dst = dst and c == 0
        mh = matrix(width, use_dst)
        mv = matrix(height, use_dst)
        rows = [forward(comps[c][y], mh, lw + (2 if ycgco else 1)) for y in range(height)]
        assert all(-32768 <= v <= 32767 for row in rows for v in row)
        coef = [forward([rows[y][u] for y in range(height)], mv, lh + 6) for u in range(width)]
        assert all(-32768 <= v <= 32767 for col in coef for v in col)
        qpc = clip(qp + offsets[c], 0, 63)
        per, rem = divmod(qpc, 6)
        qbits = 14 + per + (5 - f) - (1 if ycgco else 0)
        offset = 171 << (qbits - 9)
        lev = [[0] * height for _ in range(width)]
        deq = [[0] * height for _ in range(width)]
        bd = 5 + rect + f
        for u in range(width):
            for v in range(height):
                value = coef[u][v]
                q = (abs(value) * QS[rect][rem] + offset) >> qbits
                full = -q if value < 0 else q
                full_max = max(full_max, abs(full))
                level = wrap16(full)
                lev[u][v] = level
                d = (level * 16 * LS[rect][rem]) << per
                deq[u][v] = clip((d + (1 << (bd - 1))) >> bd, -32768, 32767)
        levels.append(lev)
        cols = [[clip(e, -32768, 32767) for e in inverse(deq[u], mv, 7)] for u in range(width)]
        out = [inverse([cols[u][y] for u in range(width)], mh, 10) for y in range(height)]
        limit = 2048 if ycgco else 1024
        rebuilt.append([[clip(v, -limit, limit - 1) for v in row] for row in out])
    if ycgco:
        recon = [[[0] * width for _ in range(height)] for _ in range(3)]
        for y in range(height):
            for x in range(width):
                yy, cg, co = rebuilt[0][y][x], rebuilt[1][y][x], rebuilt[2][y][x]
                t = yy - (cg >> 1)
                g = cg + t
                b = t - (co >> 1)
                r = co + b
                recon[0][y][x] = clip(g, -1024, 1023)
                recon[1][y][x] = clip(b, -1024, 1023)
                recon[2][y][x] = clip(r, -1024, 1023)
    else:
        recon = rebuilt
    dist = sum((res[c][y][x] - recon[c][y][x]) ** 2
               for c in range(3) for y in range(height) for x in range(width))
    rate = sum(tables[0 if c == 0 else 1][min(abs(levels[c][u][v]), 15)]
               for c in range(3) for u in range(width) for v in range(height))
    return levels, recon, dist, rate, full_max


class Random:
    """The self-test's generator: a 32-bit linear congruential sequence."""

    def __init__(self, seed):
        self.state = seed & 0xFFFFFFFF

    def draw(self, low, high):
        self.state = (self.state * 1103515245 + 12345) & 0xFFFFFFFF
        return low + (self.state >> 8) % (high - low + 1)


def make_case(index):
    rng = Random(index * 7919 + 1)
    wlog = index % 4
    hlog = (index // 4) % 4
    pattern = (index // 16) % 4
    dst = rng.draw(0, 1)
    qp = rng.draw(0, 63)
    lam = rng.draw(0, 65535) >> rng.draw(0, 12)
    if rng.draw(0, 1):
        off_rgb = [rng.draw(-32, 31) for _ in range(3)]
        off_ycc = [rng.draw(-32, 31) for _ in range(3)]
    else:
        off_rgb = [0, 0, 0]
        off_ycc = [-5, 1, 3]
    if rng.draw(0, 1):
        tables = [[rng.draw(0, 255) for _ in range(16)] for _ in range(2)]
    else:
        tables = [[2 + 6 * e for e in range(16)] for _ in range(2)]
    width, height = 4 << wlog, 4 << hlog
    res = [[[0] * 32 for _ in range(32)] for _ in range(3)]
    amplitude = [15, 63, 255, 1023][rng.draw(0, 3)]
    for y in range(height):
        for x in range(width):
            if pattern == 0:
                g = rng.draw(-amplitude - 1, amplitude)
                b = rng.draw(-amplitude - 1, amplitude)
                r = rng.draw(-amplitude - 1, amplitude)
            elif pattern == 1:
                g = 1023 if rng.draw(0, 1) else -1024
                b = 1023 if rng.draw(0, 1) else -1024
                r = 1023 if rng.draw(0, 1) else -1024
            elif pattern == 2:
                g = clip(((x - y) * amplitude >> 5) + rng.draw(-3, 3), -1024, 1023)
                b = clip(((x + y) * amplitude >> 6) + rng.draw(-3, 3), -1024, 1023)
                r = clip(((y - x) * amplitude >> 4) + rng.draw(-3, 3), -1024, 1023)
            else:
                g = rng.draw(-amplitude - 1, amplitude)
                b = clip(g + rng.draw(-8, 8), -1024, 1023)
                r = clip(g + rng.draw(-8, 8), -1024, 1023)
            res[0][y][x], res[1][y][x], res[2][y][x] = g, b, r
    return wlog, hlog, dst, qp, lam, off_rgb, off_ycc, tables, res


def checksum(blocks):
    return sum(blocks[c][i][j] * (1 + c * 1024 + i * 32 + j)
               for c in range(3) for i in range(len(blocks[c])) for j in range(len(blocks[c][i])))


def results(index):
    wlog, hlog, dst, qp, lam, off_rgb, off_ycc, tables, res = make_case(index)
    width, height = 4 << wlog, 4 << hlog
    unit = [[row[:width] for row in res[c][:height]] for c in range(3)]
    lev_rgb, rec_rgb, d_rgb, r_rgb, full_rgb = code_space(width, height, dst, False, qp, off_rgb,
                                                          tables, unit)
    lev_ycc, rec_ycc, d_ycc, r_ycc, full_ycc = code_space(width, height, dst, True, qp, off_ycc,
                                                          tables, unit)
    j_rgb = d_rgb + lam * r_rgb
    j_ycc = d_ycc + lam * r_ycc
    choose = j_ycc < j_rgb
    values = {
        "ycgco": int(choose), "dist_rgb": d_rgb, "dist_ycgco": d_ycc, "rate_rgb": r_rgb,
        "rate_ycgco": r_ycc, "cost_rgb": j_rgb, "cost_ycgco": j_ycc,
        "level_full_max": max(full_rgb, full_ycc),
        "levels": checksum(lev_ycc if choose else lev_rgb),
        "recon": checksum(rec_ycc if choose else rec_rgb),
        "levels_rgb": checksum(lev_rgb), "recon_rgb": checksum(rec_rgb),
        "levels_ycgco": checksum(lev_ycc), "recon_ycgco": checksum(rec_ycc)}
    return [values[name] for name in FIELDS]


def main():
    print("// Generated by reference_cases.py in this folder; do not edit.")
    print("package act_model_cases_pkg;")
    print()
    print(f"  localparam int CASE_COUNT = {CASE_COUNT};")
    print(f"  localparam int FIELD_COUNT = {len(FIELDS)};")
    print()
    print("  // Fields: " + ", ".join(FIELDS))
    print("  function automatic longint reference_value(input int case_index, input int field);")
    print("    case (case_index * FIELD_COUNT + field)")
    for index in range(CASE_COUNT):
        for field, value in enumerate(results(index)):
            literal = f"-64'sd{-value}" if value < 0 else f"64'sd{value}"
            print(f"      {index * len(FIELDS) + field}: return {literal};")
    print("      default: return -1;")
    print("    endcase")
    print("  endfunction")
    print()
    print("endpackage")


if __name__ == "__main__":
    main()
