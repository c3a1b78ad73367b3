#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys
import time

REF_SIZE = 34
MAP_SIZE = 32
INTERIOR = 30
SRC_ROWS = 64
SRC_COLS = 128
PASS_PIXELS = 450
CANDIDATES = 7
VIEWS = 3
WINDOW_SAMPLES = 25
SOURCE_MEMORIES = 6
PERF_PIXELS = 200

# issue to fetch stage, in cycles without stalls
FETCH_DEPTH = 12

SEGMENTS = ((0, 85), (1, 512), (2, 512), (3, 512), (4, 512))

REG_CTRL = 0x0000
REG_STATUS = 0x0004
REG_ITER_HALVES = 0x0008
REG_SEED = 0x000C
REG_PERTURB = 0x0010
REG_PERF_START = 0x0014
REG_PERF_CYCLES = 0x0018
REG_RUN_CYCLES = 0x001C
REG_ID = 0x0020
REG_VIEW_BASE = 0x0100
REG_VIEW_STRIDE = 0x0040
ENGINE_ID = 0x4D565301

STATUS_BUSY = 1 << 0
STATUS_DONE = 1 << 1
STATUS_START_IGNORED = 1 << 4
STATUS_WRITE_IGNORED = 1 << 5
STATUS_EARLY_TLAST = 1 << 6
STATUS_LATE_TLAST = 1 << 7
STATUS_TUSER_MISMATCH = 1 << 8

DEFAULT_ITER_HALVES = 2
DEFAULT_SEED = 1
DEFAULT_PERTURB = 0x6082
DEFAULT_PERF_START = 100
UNIT_Q16 = 1 << 16

LFSR_TAPS = 0x80200003
LFSR_STEPS = 24

MASK64 = (1 << 64) - 1
MASK128 = (1 << 128) - 1
END_OF_REGS = 0xFFFFFFFFFFFF


class ModelError(Exception):
    pass


def rnd(x, n):
    return (x + (1 << (n - 1))) >> n


def sat(x, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if x > high:
        return high
    if x < low:
        return low
    return x


def to_signed(x, bits):
    x &= (1 << bits) - 1
    if x >> (bits - 1):
        x -= 1 << bits
    return x


def reciprocal_entry(i):
    return (((1 << 25) // (257 + 2 * i)) + 1) >> 1


def rsqrt_entry(i):
    return (math.isqrt((1 << 39) // (2 * i + 1)) + 1) // 2


RECIPROCAL = [reciprocal_entry(i) for i in range(128)]
RSQRT = [0] * 16 + [rsqrt_entry(i) for i in range(16, 64)]


def package_lanes(path=None):
    if path is None:
        here = os.path.dirname(os.path.abspath(__file__))
        path = os.path.join(here, os.pardir, "rtl", "mvs_pkg.sv")
    with open(path) as handle:
        match = re.search(r"localparam\s+int\s+LANES\s*=\s*(\d+)\s*;", handle.read())
    if not match:
        raise ModelError("LANES not found in %s" % path)
    return int(match.group(1))


def nominal_pixel_cycles(lanes):
    return CANDIDATES * VIEWS * -(-WINDOW_SAMPLES // lanes)


# number formats

def pack_hypothesis(a, b, c, cost):
    return ((a & 0xFFFF) << 48) | ((b & 0xFFFF) << 32) | ((c & 0xFFFFF) << 12) | (cost & 0xFFF)


def unpack_plane(hyp):
    return (to_signed(hyp >> 48, 16), to_signed(hyp >> 32, 16), to_signed(hyp >> 12, 20))


def hypothesis_address(hx, hy):
    return hy * 8 + (hx >> 2), (hx >> 1) & 1


def pass_order(color):
    return [(hx, hy) for hy in range(1, INTERIOR + 1) for hx in range(1, INTERIOR + 1)
            if (hx + hy) & 1 == color]


def lfsr_advance(state, steps=LFSR_STEPS):
    for _ in range(steps):
        lsb = state & 1
        state >>= 1
        if lsb:
            state ^= LFSR_TAPS
    return state


def perturb(plane, state, sab, sc, events=None):
    ra = to_signed(state, 8)
    rb = to_signed(state >> 8, 8)
    rc = to_signed(state >> 16, 8)
    a = plane[0] + (ra << sab)
    b = plane[1] + (rb << sab)
    c = plane[2] + (rc << sc)
    result = (sat(a, 16), sat(b, 16), sat(c, 20))
    if events is not None:
        events["perturb_saturations"] += (result[0] != a) + (result[1] != b) + (result[2] != c)
    return result


def homography(view, plane, events=None):
    h = []
    for r in range(3):
        for k in range(3):
            exact = view[3 * r + k] + rnd(view[9 + r] * plane[k], 16)
            entry = sat(exact, 24)
            if events is not None and entry != exact:
                events["homography_saturations"] += 1
            h.append(entry)
    return h


def reciprocal(w):
    e = w.bit_length() - 1
    n = w << (30 - e)
    r0 = RECIPROCAL[(n >> 23) & 127]
    m = n >> 14
    q = rnd(m * r0, 16)
    g = (1 << 17) - q
    return rnd(r0 * g, 16), e


def project(h, x, y):
    w = h[6] * x + h[7] * y + h[8]
    if w <= 0:
        return None
    r1, e = reciprocal(w)
    shift = 12 + e
    u4 = rnd((h[0] * x + h[1] * y + h[2]) * r1, shift)
    v4 = rnd((h[3] * x + h[4] * y + h[5]) * r1, shift)
    return u4, v4


def rsqrt_index(x):
    nx = (x.bit_length() - 1) & ~1
    if nx >= 4:
        return x >> (nx - 4), nx
    return x << (4 - nx), nx


def ncc_value(cov, vr, vs):
    ir, nr = rsqrt_index(vr)
    js, ns = rsqrt_index(vs)
    g = rnd(RSQRT[ir] * RSQRT[js], 16)
    return rnd(cov * g, 6 + (nr + ns) // 2)


def view_cost(sr, ss, srr, sss, srs, events=None):
    cov = 25 * srs - sr * ss
    vr = 25 * srr - sr * sr
    vs = 25 * sss - ss * ss
    if vr == 0 or vs == 0:
        if events is not None:
            events["zero_variance_ref"] += vr == 0
            events["zero_variance_src"] += vs == 0
        return 1024
    ncc = ncc_value(cov, vr, vs)
    if ncc > 1024:
        ncc = 1024
        if events is not None:
            events["ncc_clamp_high"] += 1
    elif ncc < -1024:
        ncc = -1024
        if events is not None:
            events["ncc_clamp_low"] += 1
    cost = 1024 - ncc
    if cost > 2047:
        cost = 2047
        if events is not None:
            events["view_cost_clamp"] += 1
    return cost


def candidate_cost(view_costs):
    ordered = sorted(view_costs)
    return ordered[0] + ordered[1]


# fetch rule and issue timing

def sample_words(key):
    view, ui, vi = key
    c0 = ui >> 4
    c1 = (ui + 1) >> 4
    words = []
    for row in (vi, vi + 1):
        memory = 2 * view + (row & 1)
        base = (row >> 1) * 8
        words.append((memory, base + c0))
        if c1 != c0:
            words.append((memory, base + c1))
    return words


def bundle_reads(keys, lanes):
    held = [None] * SOURCE_MEMORIES
    reads = []
    for start in range(0, len(keys), lanes):
        needed = [[] for _ in range(SOURCE_MEMORIES)]
        for key in keys[start:start + lanes]:
            if key is None:
                continue
            for memory, address in sample_words(key):
                if address not in needed[memory]:
                    needed[memory].append(address)
        counts = [0] * SOURCE_MEMORIES
        for memory in range(SOURCE_MEMORIES):
            read_list = [address for address in needed[memory] if address != held[memory]]
            if read_list:
                held[memory] = read_list[-1]
                counts[memory] = len(read_list)
        reads.append(counts)
    return reads


def fetch_timing(keys, lanes, perf_start, depth=FETCH_DEPTH):
    reads = bundle_reads(keys, lanes)
    stay = [max(1, max(counts)) for counts in reads]
    issue = [0] * len(stay)
    for b in range(1, len(stay)):
        ahead = b - depth
        issue[b] = issue[b - 1] + (stay[ahead] if ahead >= 0 else 1)
    samples_per_pixel = CANDIDATES * VIEWS * WINDOW_SAMPLES
    pixels = len(keys) // samples_per_pixel
    perf = 0
    window = None
    if 0 <= perf_start and perf_start + PERF_PIXELS < pixels:
        first = (perf_start * samples_per_pixel) // lanes
        last = ((perf_start + PERF_PIXELS) * samples_per_pixel) // lanes
        perf = issue[last] - issue[first]
        window = (first - depth + 1, last - depth + 1)
    stay_histogram = {}
    read_histogram = {}
    for k, counts in zip(stay, reads):
        stay_histogram[k] = stay_histogram.get(k, 0) + 1
        for count in counts:
            read_histogram[count] = read_histogram.get(count, 0) + 1
    window_stalls = 0
    if window is not None:
        window_stalls = sum(k - 1 for k in stay[max(0, window[0]):max(0, window[1])])
    return {
        "lanes": lanes,
        "depth": depth,
        "bundles": len(stay),
        "perf_cycles": perf,
        "pixel_cycles": perf / PERF_PIXELS,
        "stall_cycles": sum(stay) - len(stay),
        "window_stall_cycles": window_stalls,
        "stalled_bundles": sum(1 for k in stay if k > 1),
        "stay_histogram": dict(sorted(stay_histogram.items())),
        "read_histogram": dict(sorted(read_histogram.items())),
        "bundles_3plus_one_memory": sum(1 for counts in reads if max(counts) >= 3),
        "words_read": sum(sum(counts) for counts in reads),
        "last_issue": issue[-1] if issue else 0,
    }


# engine

def new_events():
    names = ("samples", "in_tile", "out_of_tile", "w_nonpositive", "zero_variance_ref",
             "zero_variance_src", "ncc_clamp_high", "ncc_clamp_low", "view_cost_clamp",
             "perturb_saturations", "homography_saturations", "pixels", "ties",
             "ties_distinct_planes", "halo_partner_writes", "paired_writes")
    events = dict((name, 0) for name in names)
    events["winner_index"] = [0] * CANDIDATES
    return events


class Engine:
    def __init__(self, lanes=None, depth=FETCH_DEPTH):
        self.lanes = package_lanes() if lanes is None else lanes
        self.depth = depth
        self.src = [[None] * 256 for _ in range(SOURCE_MEMORIES)]
        self.ref = [None] * 256
        self.hyp = [[None] * 256 for _ in range(2)]
        self.reset_registers()

    def reset_registers(self):
        self.iter_halves = DEFAULT_ITER_HALVES
        self.seed = DEFAULT_SEED
        self.perturb_reg = DEFAULT_PERTURB
        self.perf_start = DEFAULT_PERF_START
        identity = [UNIT_Q16, 0, 0, 0, UNIT_Q16, 0, 0, 0, UNIT_Q16, 0, 0, 0]
        self.views = [list(identity) for _ in range(VIEWS)]

    def write_register(self, address, data):
        data &= 0xFFFFFFFF
        if address == REG_ITER_HALVES:
            self.iter_halves = data & 0xFF
        elif address == REG_SEED:
            self.seed = data
        elif address == REG_PERTURB:
            self.perturb_reg = data & 0xFFFF
        elif address == REG_PERF_START:
            self.perf_start = data & 0x1FF
        elif REG_VIEW_BASE <= address < REG_VIEW_BASE + VIEWS * REG_VIEW_STRIDE:
            view, offset = divmod(address - REG_VIEW_BASE, REG_VIEW_STRIDE)
            if offset % 4 == 0 and offset // 4 < 12:
                self.views[view][offset // 4] = to_signed(data, 24)

    # load

    def write_beat(self, code, index, data):
        if code == 0:
            self.ref[2 * index] = data & MASK64
            self.ref[2 * index + 1] = (data >> 64) & MASK64
        elif code <= 3:
            row = index >> 3
            self.src[2 * (code - 1) + (row & 1)][(row >> 1) * 8 + (index & 7)] = data & MASK128
        else:
            self.hyp[index >> 8][index & 255] = data & MASK128

    def load(self, beats):
        flags = 0
        segment = 0
        index = 0
        dropping = False
        taken = 0
        for tlast, tuser, data in beats:
            if segment == len(SEGMENTS):
                break
            taken += 1
            code, size = SEGMENTS[segment]
            if tuser != code:
                flags |= STATUS_TUSER_MISMATCH
            if dropping:
                if tlast:
                    segment += 1
                    index = 0
                    dropping = False
                continue
            self.write_beat(code, index, data)
            if tlast:
                if index < size - 1:
                    flags |= STATUS_EARLY_TLAST
                segment += 1
                index = 0
            elif index == size - 1:
                flags |= STATUS_LATE_TLAST
                dropping = True
            else:
                index += 1
        if segment != len(SEGMENTS):
            raise ModelError("tile stream ended in segment %d, beat %d" % (segment, index))
        return flags, taken

    # half-iteration

    def reference_pixels(self):
        pixels = []
        for y in range(REF_SIZE):
            row = []
            for x in range(REF_SIZE):
                word = self.ref[y * 5 + (x >> 3)]
                if word is None:
                    raise ModelError("reference word %d read before it was loaded" % (y * 5 + (x >> 3)))
                row.append((word >> (8 * (x & 7))) & 0xFF)
            pixels.append(row)
        return pixels

    def source_pixels(self, view):
        unloaded = -(1 << 40)
        pixels = []
        for v in range(SRC_ROWS):
            row = []
            for column in range(SRC_COLS // 16):
                word = self.src[2 * view + (v & 1)][(v >> 1) * 8 + column]
                if word is None:
                    row.extend([unloaded] * 16)
                else:
                    row.extend((word >> (8 * k)) & 0xFF for k in range(16))
            pixels.append(row)
        return pixels

    def read_hypothesis(self, color, hx, hy):
        address, half = hypothesis_address(hx, hy)
        word = self.hyp[color][address]
        if word is None:
            raise ModelError("hypothesis memory %d word %d read before it was loaded" % (color, address))
        return word, half

    def hypothesis(self, hx, hy):
        word, half = self.read_hypothesis((hx + hy) & 1, hx, hy)
        return (word >> (64 * half)) & MASK64

    def score_view(self, h, x0, y0, window, source, view, keys, events):
        ss = sss = srs = 0
        h0, h1, h2, h3, h4, h5, h6, h7, h8 = h
        index = 0
        for dy in range(-2, 3):
            y = y0 + dy
            for dx in range(-2, 3):
                x = x0 + dx
                r = window[index]
                s = 0
                key = None
                w = h6 * x + h7 * y + h8
                if w <= 0:
                    events["w_nonpositive"] += 1
                else:
                    e = w.bit_length() - 1
                    n = w << (30 - e)
                    r0 = RECIPROCAL[(n >> 23) & 127]
                    q = ((n >> 14) * r0 + 32768) >> 16
                    r1 = (r0 * (131072 - q) + 32768) >> 16
                    shift = 12 + e
                    half = 1 << (shift - 1)
                    u4 = ((h0 * x + h1 * y + h2) * r1 + half) >> shift
                    v4 = ((h3 * x + h4 * y + h5) * r1 + half) >> shift
                    ui = u4 >> 4
                    vi = v4 >> 4
                    if 0 <= ui <= SRC_COLS - 2 and 0 <= vi <= SRC_ROWS - 2:
                        fx = u4 & 15
                        fy = v4 & 15
                        upper = source[vi]
                        lower = source[vi + 1]
                        s = ((16 - fx) * (16 - fy) * upper[ui] + fx * (16 - fy) * upper[ui + 1]
                             + (16 - fx) * fy * lower[ui] + fx * fy * lower[ui + 1] + 128) >> 8
                        if s < 0:
                            raise ModelError("source view %d footprint at (%d, %d) read before it was loaded"
                                             % (view, ui, vi))
                        key = (view, ui, vi)
                        events["in_tile"] += 1
                    else:
                        events["out_of_tile"] += 1
                keys[index] = key
                ss += s
                sss += s * s
                srs += r * s
                index += 1
        return ss, sss, srs

    def half_iteration(self, color, state, keys_out, events):
        window_ref = self.reference_pixels()
        sources = [self.source_pixels(view) for view in range(VIEWS)]
        views = self.views
        p1_sab = self.perturb_reg & 15
        p1_sc = (self.perturb_reg >> 4) & 15
        p2_sab = (self.perturb_reg >> 8) & 15
        p2_sc = (self.perturb_reg >> 12) & 15
        own_memory = self.hyp[color]
        other = 1 - color
        pending = None
        view_keys = [[None] * WINDOW_SAMPLES for _ in range(VIEWS)]
        for hx, hy in pass_order(color):
            events["pixels"] += 1

            # candidates
            word, half = self.read_hypothesis(color, hx, hy)
            own = (word >> (64 * half)) & MASK64
            partner_read = (word >> (64 * (1 - half))) & MASK64
            planes = [unpack_plane(own)]
            for nx, ny in ((hx - 1, hy), (hx + 1, hy), (hx, hy - 1), (hx, hy + 1)):
                neighbour_word, neighbour_half = self.read_hypothesis(other, nx, ny)
                planes.append(unpack_plane((neighbour_word >> (64 * neighbour_half)) & MASK64))
            state = lfsr_advance(state)
            planes.append(perturb(planes[0], state, p1_sab, p1_sc, events))
            state = lfsr_advance(state)
            planes.append(perturb(planes[0], state, p2_sab, p2_sc, events))

            # reference window
            x0 = hx + 1
            y0 = hy + 1
            window = [window_ref[y0 + dy][x0 + dx] for dy in range(-2, 3) for dx in range(-2, 3)]
            sr = sum(window)
            srr = sum(r * r for r in window)

            # scores
            costs = []
            for plane in planes:
                view_costs = []
                for view in range(VIEWS):
                    h = homography(views[view], plane, events)
                    ss, sss, srs = self.score_view(h, x0, y0, window, sources[view], view,
                                                   view_keys[view], events)
                    view_costs.append(view_cost(sr, ss, srr, sss, srs, events))
                costs.append(candidate_cost(view_costs))
                if keys_out is not None:
                    for row in range(0, WINDOW_SAMPLES, 5):
                        for view in range(VIEWS):
                            keys_out.extend(view_keys[view][row:row + 5])
            events["samples"] += CANDIDATES * VIEWS * WINDOW_SAMPLES

            # selection
            best = min(range(CANDIDATES), key=lambda index: (costs[index], index))
            tied = [index for index in range(CANDIDATES) if costs[index] == costs[best]]
            if len(tied) > 1:
                events["ties"] += 1
                if any(planes[index] != planes[best] for index in tied):
                    events["ties_distinct_planes"] += 1
            events["winner_index"][best] += 1
            decided = pack_hypothesis(planes[best][0], planes[best][1], planes[best][2], costs[best])

            # write-back
            partner_hx = hx ^ 2
            if 1 <= partner_hx <= INTERIOR:
                if partner_hx > hx:
                    pending = decided
                    continue
                partner = pending
                events["paired_writes"] += 1
            else:
                partner = partner_read
                events["halo_partner_writes"] += 1
            address = hypothesis_address(hx, hy)[0]
            if half == 0:
                own_memory[address] = (partner << 64) | decided
            else:
                own_memory[address] = (decided << 64) | partner
        return state

    def unload(self):
        return [self.hypothesis(hx, hy) for hy in range(1, INTERIOR + 1) for hx in range(1, INTERIOR + 1)]

    def run(self, beats, keep_keys=False):
        started = time.time()
        flags, taken = self.load(beats)
        if taken != len(beats):
            raise ModelError("%d tile beats left after the load ended" % (len(beats) - taken))
        state = self.seed if self.seed else 1
        events = new_events()
        halves = []
        first_keys = None
        for count in range(self.iter_halves):
            keys = []
            state = self.half_iteration(count & 1, state, keys, events)
            timing = fetch_timing(keys, self.lanes, self.perf_start if count == 0 else -1, self.depth)
            halves.append(timing)
            if count == 0 and keep_keys:
                first_keys = keys
        results = self.unload()
        status = STATUS_DONE | flags | ((self.iter_halves & 0xFF) << 16)
        perf = halves[0]["perf_cycles"] if halves else 0
        return {
            "results": results,
            "status": status,
            "perf_cycles": perf,
            "beats_taken": taken,
            "halves": halves,
            "events": events,
            "first_keys": first_keys,
            "seconds": time.time() - started,
        }


# case files

def beat_line(tlast, tuser, data):
    return "%X%032X" % ((tlast << 3) | (tuser & 7), data & MASK128)


def parse_beat(line):
    value = int(line, 16)
    return (value >> 131) & 1, (value >> 128) & 7, value & MASK128


def tile_beats(ref_pixels, views, hypotheses):
    beats = []
    for k in range(85):
        data = 0
        for half in range(2):
            word = 2 * k + half
            y, column = divmod(word, 5)
            for p in range(8):
                x = column * 8 + p
                if x < REF_SIZE:
                    data |= (ref_pixels[y][x] & 0xFF) << (64 * half + 8 * p)
        beats.append([int(k == 84), 0, data])
    for view in range(VIEWS):
        for k in range(512):
            row = k >> 3
            data = 0
            for p in range(16):
                data |= (views[view][row][16 * (k & 7) + p] & 0xFF) << (8 * p)
            beats.append([int(k == 511), view + 1, data])
    for k in range(512):
        color = k >> 8
        address = k & 255
        hy = address >> 3
        data = 0
        for half in range(2):
            j = 2 * (address & 7) + half
            hx = 2 * j + ((hy + color + 2 * j) & 1)
            data |= hypotheses[hy][hx] << (64 * half)
        beats.append([int(k == 511), 4, data])
    return beats


def read_hex(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip()]


def read_case(folder):
    regs = []
    for line in read_hex(os.path.join(folder, "regs.hex")):
        value = int(line, 16)
        if value == END_OF_REGS:
            break
        regs.append((value >> 32, value & 0xFFFFFFFF))
    beats = [parse_beat(line) for line in read_hex(os.path.join(folder, "tile.hex"))]
    expect = [int(line, 16) for line in read_hex(os.path.join(folder, "expect.hex"))]
    info = [int(line, 16) for line in read_hex(os.path.join(folder, "info.hex"))]
    return regs, beats, expect, info


def format_timing(timing):
    lines = [
        "lanes %d, fetch depth %d: PERF_CYCLES %d, pixel_cycles %.3f, pixel_cycles_nominal %d"
        % (timing["lanes"], timing["depth"], timing["perf_cycles"], timing["pixel_cycles"],
           nominal_pixel_cycles(timing["lanes"])),
        "  bundles %d, stalled %d, stall cycles %d (%d in the window), words read %d"
        % (timing["bundles"], timing["stalled_bundles"], timing["stall_cycles"],
           timing["window_stall_cycles"], timing["words_read"]),
        "  cycles a bundle stays at fetch: %s" % timing["stay_histogram"],
        "  reads of one memory a bundle: %s" % timing["read_histogram"],
        "  bundles with 3 or more reads on one memory: %d" % timing["bundles_3plus_one_memory"],
    ]
    return "\n".join(lines)


def format_events(events):
    names = [name for name in events if name != "winner_index"]
    text = ", ".join("%s %d" % (name, events[name]) for name in names)
    return text + ", winners by index %s" % events["winner_index"]


def check_case(engine, folder, extra_lanes):
    regs, beats, expect, info = read_case(folder)
    for address, data in regs:
        engine.write_register(address, data)
    run = engine.run(beats, keep_keys=bool(extra_lanes))
    name = os.path.basename(os.path.normpath(folder))
    print("case %s: %d beats, ITER_HALVES %d, %.1f s" % (name, len(beats), engine.iter_halves, run["seconds"]))
    if run["halves"]:
        print(format_timing(run["halves"][0]))
    for lanes in extra_lanes:
        if run["first_keys"] is not None:
            print(format_timing(fetch_timing(run["first_keys"], lanes, engine.perf_start, engine.depth)))
    print("  events: " + format_events(run["events"]))
    failures = []
    if len(expect) != len(run["results"]):
        failures.append("expect.hex has %d lines, not %d" % (len(expect), len(run["results"])))
    mismatches = [i for i, (a, b) in enumerate(zip(run["results"], expect)) if a != b]
    for i in mismatches[:5]:
        hy, hx = divmod(i, INTERIOR)
        failures.append("result %d (hx %d, hy %d): model %016X, expect.hex %016X"
                        % (i, hx + 1, hy + 1, run["results"][i], expect[i]))
    if len(mismatches) > 5:
        failures.append("%d result mismatches in all" % len(mismatches))
    wanted = [run["perf_cycles"], run["status"], engine.iter_halves, len(beats)]
    labels = ("PERF_CYCLES", "STATUS", "ITER_HALVES", "tile.hex lines")
    if len(info) < 4:
        failures.append("info.hex has %d words, not 4" % len(info))
    for label, model_value, file_value in zip(labels, wanted, info):
        if model_value != file_value:
            failures.append("%s: model %X, info.hex %X" % (label, model_value, file_value))
    for failure in failures:
        print("  FAIL " + failure)
    print("  %s" % ("FAIL" if failures else "pass"))
    return not failures


def main():
    parser = argparse.ArgumentParser(description="Bit-exact model of the Swansdown-MVS engine.")
    parser.add_argument("cases", nargs="+", metavar="CASE_DIR",
                        help="case folders, run in order on one engine so that memories persist")
    parser.add_argument("--lanes", type=int, nargs="*", default=[],
                        help="further lane counts to predict PERF_CYCLES for")
    parser.add_argument("--depth", type=int, default=FETCH_DEPTH,
                        help="cycles from issue to the fetch stage")
    args = parser.parse_args()
    engine = Engine(depth=args.depth)
    passed = True
    for folder in args.cases:
        try:
            passed &= check_case(engine, folder, args.lanes)
        except (ModelError, OSError, ValueError) as error:
            print("case %s: FAIL %s" % (folder, error))
            passed = False
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
