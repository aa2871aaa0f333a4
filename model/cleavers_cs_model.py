#!/usr/bin/env python3
# Cleavers-CS reference model

import sys

WINDOW_SLOTS = 128
CHIPS = 64
SEGMENTS = 4
SEGMENT_CHIPS = 16
CODES = 32
SORTER_ENTRIES = 8
CAPTURE_SUBFRAMES = 4

CANDIDATE_HEADER = 0x90080000
SEARCH_END_HEADER = 0x91020000

# Quarter-wave table, 127 cos(2 pi t / 64) rounded
COS_QUARTER = (127, 126, 125, 122, 117, 112, 106, 98, 90,
               81, 71, 60, 49, 37, 25, 12, 0)

# Quadruple phases in units of 2 pi / 64, S1 then S2
QUADRUPLE = ((24, 8, 40, 24), (56, 40, 56, 8))


def cosine(t):
    t %= 64
    if t <= 16:
        return COS_QUARTER[t]
    if t <= 32:
        return -COS_QUARTER[32 - t]
    if t <= 48:
        return -COS_QUARTER[t - 32]
    return COS_QUARTER[64 - t]


COS = tuple(cosine(t) for t in range(64))
SIN = tuple(COS[(t + 48) % 64] for t in range(64))


# Samples and codes

def signed4(value):
    value &= 0xF
    return value - 16 if value & 0x8 else value


def unpack_sample(word):
    return signed4(word >> 4), signed4(word)


def pack_sample(i, q):
    return ((i & 0xF) << 4) | (q & 0xF)


def chip_value(code, c):
    return -1 if (code >> c) & 1 else 1


def round6(value):
    # Python's >> floors negative values, as the arithmetic shift does
    return max(-32, min(31, (value + 2) >> 2))


def metric(real, imag):
    high = max(abs(real), abs(imag))
    low = min(abs(real), abs(imag))
    return high + (low >> 1)


def differential(rounded):
    real = 0
    imag = 0
    for s in range(1, SEGMENTS):
        a, b = rounded[s]
        c, d = rounded[s - 1]
        real += a * c + b * d
        imag += b * c - a * d
    return real, imag


def argmax_phase(real, imag):
    best_t = 0
    best_value = None
    for t in range(64):
        value = real * COS[t] + imag * SIN[t]
        if best_value is None or value > best_value:
            best_value = value
            best_t = t
    return best_t


def distance64(x):
    x %= 64
    return min(x, 64 - x)


class Codes:
    """Chip tables of the 32 codes, split by segment for fast sums."""

    def __init__(self, codes):
        if len(codes) != CODES:
            raise ValueError("expected %d codes, got %d" % (CODES, len(codes)))
        self.codes = [code & ((1 << CHIPS) - 1) for code in codes]
        self.negative = []
        for code in self.codes:
            per_segment = []
            for s in range(SEGMENTS):
                chips = range(SEGMENT_CHIPS * s, SEGMENT_CHIPS * (s + 1))
                per_segment.append([c for c in chips if (code >> c) & 1])
            self.negative.append(per_segment)

    def segment_sums(self, q, chips_i, chips_q):
        """Segment sums of code q over 64 chip samples, I and Q."""
        sums = []
        for s in range(SEGMENTS):
            first = SEGMENT_CHIPS * s
            total_i = sum(chips_i[first:first + SEGMENT_CHIPS])
            total_q = sum(chips_q[first:first + SEGMENT_CHIPS])
            negative = self.negative[q][s]
            sum_i = total_i - 2 * sum(chips_i[c] for c in negative)
            sum_q = total_q - 2 * sum(chips_q[c] for c in negative)
            sums.append((sum_i, sum_q))
        return sums


class SampleStream:
    """Sample window view of the stream; slot j after sample k holds k - j."""

    def __init__(self, samples):
        self.i = []
        self.q = []
        for word in samples:
            i, q = unpack_sample(word)
            self.i.append(i)
            self.q.append(q)

    def __len__(self):
        return len(self.i)

    def sample(self, k):
        # A core reset clears the window, so samples before 0 read as zero
        if k < 0:
            return 0, 0
        return self.i[k], self.q[k]

    def window(self, k):
        return [self.sample(k - j) for j in range(WINDOW_SLOTS)]

    def hypothesis_chips(self, k):
        """Chip c of the hypothesis at sample k is sample k - 126 + 2c."""
        first = k - (WINDOW_SLOTS - 2)
        if first >= 0:
            return self.i[first:k + 1:2], self.q[first:k + 1:2]
        chips = [self.sample(first + 2 * c) for c in range(CHIPS)]
        return [x[0] for x in chips], [x[1] for x in chips]


# Correlator

def sample_metric(stream, codes, k):
    """Best (M, q) of sample k, lowest code on equal metrics."""
    chips_i, chips_q = stream.hypothesis_chips(k)
    best = (-1, 0)
    for q in range(CODES):
        sums = codes.segment_sums(q, chips_i, chips_q)
        rounded = [(round6(a), round6(b)) for a, b in sums]
        m = metric(*differential(rounded))
        if m > best[0]:
            best = (m, q)
    return best


def chip_result(stream, codes, first_sample):
    """Better of the chip's two samples, the first on equal metrics."""
    early = sample_metric(stream, codes, first_sample)
    late = sample_metric(stream, codes, first_sample + 1)
    return late if late[0] > early[0] else early


# Sorter

def sorter_offer(entries, offer):
    for rank in range(SORTER_ENTRIES):
        if rank >= len(entries) or entries[rank][0] < offer[0]:
            entries.insert(rank, offer)
            del entries[SORTER_ENTRIES:]
            return


def bin_update(previous, m, q, leak_shift):
    """New (B, K) of a bin; the first dwell subframe passes None and skips the read."""
    if previous is None:
        return m, q
    b, k = previous
    leak = b >> leak_shift
    return b - leak + m, (q if m >= leak else k)


def bin_word(metric_value, code):
    return (metric_value & 0xFFFFFF) | ((code & 0x1F) << 24)


# Confirmation

def window_segment_sums(window, codes, q, phase):
    chips_i = []
    chips_q = []
    for c in range(CHIPS):
        i, qv = window[WINDOW_SLOTS - 1 - 2 * c - phase]
        chips_i.append(i)
        chips_q.append(qv)
    return codes.segment_sums(q, chips_i, chips_q)


def quadruple_costs(psi, delta):
    """Cost of each of the eight hypotheses for the phases psi(0..3)."""
    removed = [(psi[n] - n * delta) % 64 for n in range(4)]
    d1 = [(removed[n + 1] - removed[n]) % 64 for n in range(3)]
    d2 = [(d1[n + 1] - d1[n]) % 64 for n in range(2)]
    costs = []
    for h in range(8):
        kind, shift = divmod(h, 4)
        expected = [QUADRUPLE[kind][(n + shift) % 4] for n in range(4)]
        e1 = [(expected[n + 1] - expected[n]) % 64 for n in range(3)]
        e2 = [(e1[n + 1] - e1[n]) % 64 for n in range(2)]
        cost = sum(distance64(d1[n] - e1[n]) for n in range(3))
        cost += sum(distance64(d2[n] - e2[n]) for n in range(2))
        costs.append(cost)
    return costs


def decide_quadruple(psi, delta, margin):
    """Best hypothesis, its cost, the best other cost and the decision."""
    costs = quadruple_costs(psi, delta)
    best = min(range(8), key=lambda h: (costs[h], h))
    second = min(costs[h] for h in range(8) if h != best)
    return best, costs[best], second, second - costs[best] >= margin


def confirm(windows, codes, q, delta, margin):
    """Confirmation of one candidate from its four captured windows."""
    sums = [[window_segment_sums(w, codes, q, phase) for w in windows]
            for phase in (0, 1)]

    # Choose phase by energy
    energy = [sum(abs(a) + abs(b) for per_window in sums[phase] for a, b in per_window)
              for phase in (0, 1)]
    phase = 0 if energy[0] > energy[1] else 1
    chosen = sums[phase]

    # Estimate frequency
    freq_real = 0
    freq_imag = 0
    for per_window in chosen:
        rounded = [(round6(a), round6(b)) for a, b in per_window]
        real, imag = differential(rounded)
        freq_real += real
        freq_imag += imag
    theta = argmax_phase(freq_real, freq_imag)

    # Derotate and sum coherently
    coherent = []
    for per_window in chosen:
        real = 0
        imag = 0
        for s, (a, b) in enumerate(per_window):
            t = (-theta * s) % 64
            real += a * COS[t] - b * SIN[t]
            imag += a * SIN[t] + b * COS[t]
        coherent.append((real, imag))

    # Decide the quadruple
    psi = [argmax_phase(real, imag) for real, imag in coherent]
    best, best_cost, second_cost, decided = decide_quadruple(psi, delta, margin)

    return {
        "phase": phase,
        "energy": energy,
        "frequency": (freq_real, freq_imag),
        "theta": theta,
        "coherent": coherent,
        "psi": psi,
        "hypothesis": best,
        "kind": best // 4,
        "shift": best % 4,
        "best_cost": best_cost,
        "second_cost": second_cost,
        "decided": decided,
    }


def candidate_words(rank, entry, result):
    metric_value, position, code = entry
    coherent = [(((real >> 2) & 0xFFFF) << 16) | ((imag >> 2) & 0xFFFF)
                for real, imag in result["coherent"]]
    word0 = (position & 0x1FFF) | ((code & 0x1F) << 16)
    word0 |= result["phase"] << 24
    word0 |= int(result["decided"]) << 25
    word0 |= result["kind"] << 26
    word0 |= result["shift"] << 28
    word2 = result["theta"] | (result["best_cost"] << 8) | (result["second_cost"] << 16)
    word7 = (result["energy"][0] & 0xFFFF) | ((result["energy"][1] & 0xFFFF) << 16)
    return [CANDIDATE_HEADER | rank, word0, metric_value & 0xFFFFFF, word2] + coherent + [word7]


# Search

def check_config(config):
    P, ws, wl = config["P"], config["ws"], config["wl"]
    if not 256 <= P <= 6400:
        raise ValueError("P out of range: %d" % P)
    if wl < 128 or ws < 0 or ws + wl > P:
        raise ValueError("window out of range: ws %d wl %d" % (ws, wl))
    if not 1 <= config["D"] <= 15:
        raise ValueError("D out of range: %d" % config["D"])
    if not 0 <= config["L"] <= 7:
        raise ValueError("L out of range: %d" % config["L"])
    if not 0 <= config["Delta"] <= 63:
        raise ValueError("Delta out of range: %d" % config["Delta"])
    if not 0 <= config["margin"] <= 255:
        raise ValueError("margin out of range: %d" % config["margin"])


def search_detail(samples, codes, config, T, progress=None):
    """Full search with every intermediate result."""
    check_config(config)
    P, ws, wl = config["P"], config["ws"], config["wl"]
    D, L = config["D"], config["L"]
    stream = samples if isinstance(samples, SampleStream) else SampleStream(samples)
    table = codes if isinstance(codes, Codes) else Codes(codes)
    last_needed = T + (D + CAPTURE_SUBFRAMES) * 2 * P - 1
    if len(stream) <= last_needed:
        raise ValueError("stream ends at %d, search needs sample %d" % (len(stream) - 1, last_needed))

    # Dwell
    bins = {}
    dwell_bins = []
    entries = []
    for f in range(D):
        base = T + f * 2 * P
        for p in range(ws, ws + wl):
            m, q = chip_result(stream, table, base + 2 * p)
            bins[p] = bin_update(bins[p] if f else None, m, q, L)
            if f == D - 1:
                sorter_offer(entries, (bins[p][0], p, bins[p][1]))
        dwell_bins.append({p: bin_word(*bins[p]) for p in bins})
        if progress:
            progress("dwell subframe %d done" % f)

    # Capture and confirmation
    candidates = []
    words = []
    for rank, entry in enumerate(entries):
        _, position, code = entry
        windows = [stream.window(T + (D + j) * 2 * P + 2 * position + 1)
                   for j in range(CAPTURE_SUBFRAMES)]
        result = confirm(windows, table, code, config["Delta"], config["margin"])
        result.update(rank=rank, metric=entry[0], position=position, code=code)
        candidates.append(result)
        words += candidate_words(rank, entry, result)
    words += [SEARCH_END_HEADER, T & 0xFFFFFFFF, len(entries)]
    if progress:
        progress("confirmation done")

    return {"words": words, "dwell_bins": dwell_bins, "candidates": candidates,
            "sorter": entries, "last_sample": last_needed}


def run_search(samples, codes, config, T, progress=None):
    """Report words and the bin words at the end of every dwell subframe."""
    detail = search_detail(samples, codes, config, T, progress)
    return detail["words"], detail["dwell_bins"]


# Self-test

def noise_free_cell(length, T, P, position, alignment, code, kind, start, amplitude=3):
    """Integer stream of one cell with triangular chip pulses and no noise."""
    samples = [(0, 0)] * length
    signs = {24: (-1, 1), 8: (1, 1), 40: (-1, -1), 56: (1, -1)}
    chips = [0] + [chip_value(code, c) for c in range(CHIPS)] + [0]
    u = -((T + 2 * position + alignment) // (2 * P)) - 1
    while True:
        first = T + u * 2 * P + 2 * position + alignment - (WINDOW_SLOTS - 2)
        if first >= length:
            break
        sign_i, sign_q = signs[QUADRUPLE[kind][(start + u) % 4]]

        # Put the chip on its centre sample and the mean of two chips between them
        for offset in range(-1, 2 * CHIPS):
            k = first + offset
            c = offset // 2 + 1
            value = 2 * chips[c] if offset % 2 == 0 else chips[c] + chips[c + 1]
            if 0 <= k < length:
                samples[k] = (sign_i * amplitude * value // 2, sign_q * amplitude * value // 2)
        u += 1
    return [pack_sample(i, q) for i, q in samples]


def selftest_codes():
    state = 0x2545F4914F6CDD1D
    codes = []
    for _ in range(CODES):
        state ^= (state << 13) & 0xFFFFFFFFFFFFFFFF
        state ^= state >> 7
        state ^= (state << 17) & 0xFFFFFFFFFFFFFFFF
        codes.append(state)
    return codes


def selftest(bad=False):
    failures = []

    def check(label, condition, detail=""):
        print("selftest: %-48s %s %s" % (label, "ok" if condition else "FAIL", detail if not condition else ""))
        if not condition:
            failures.append(label)

    # Check the phase table
    check("COS(0), COS(16), COS(32), COS(48)", (COS[0], COS[16], COS[32], COS[48]) == (127, 0, -127, 0))
    check("COS(8), COS(24), COS(40), COS(56)", (COS[8], COS[24], COS[40], COS[56]) == (90, -90, -90, 90))
    check("COS(4), COS(28), COS(36), COS(60)", (COS[4], COS[28], COS[36], COS[60]) == (117, -117, -117, 117))
    check("SIN(0), SIN(16), SIN(32), SIN(48)", (SIN[0], SIN[16], SIN[32], SIN[48]) == (0, 127, 0, -127))
    check("SIN(8), SIN(24), SIN(40), SIN(56)", (SIN[8], SIN[24], SIN[40], SIN[56]) == (90, 90, -90, -90))
    check("SIN(1), SIN(15), SIN(33)", (SIN[1], SIN[15], SIN[33]) == (12, 126, -12))

    # Check rounding and metric
    check("round6 of 128, -128, 2, 1, -2, -3, 125",
          [round6(v) for v in (128, -128, 2, 1, -2, -3, 125)] == [31, -32, 1, 0, 0, -1, 31])
    check("metric of (3, -8), (-6144, 6144)", (metric(3, -8), metric(-6144, 6144)) == (9, 9216))

    # Check the bin rule and the sorter order
    check("bin 100, L 3, M 12 takes the code", bin_update((100, 4), 12, 9, 3) == (100, 9))
    check("bin 100, L 3, M 11 keeps the code", bin_update((100, 4), 11, 9, 3) == (99, 4))
    check("bin of dwell subframe 0 is M", bin_update(None, 11, 9, 3) == (11, 9))
    entries = []
    for offer in ((5, 0, 0), (7, 1, 0), (5, 2, 0), (7, 3, 0), (1, 4, 0), (6, 5, 0),
                  (2, 6, 0), (3, 7, 0), (4, 8, 0), (1, 9, 0)):
        sorter_offer(entries, offer)
    check("sorter order, earlier offer first on equal metrics",
          [p for _, p, _ in entries] == [1, 3, 5, 0, 2, 8, 7, 6], "got %s" % [p for _, p, _ in entries])

    # Check every quadruple hypothesis decodes to itself
    delta = 13
    for h in range(8):
        kind, shift = divmod(h, 4)
        elements = [QUADRUPLE[kind][(n + shift) % 4] for n in range(4)]
        if bad and h == 5:
            elements[2] = (elements[2] + 16) % 64
        psi = [(elements[n] + 21 + n * delta) % 64 for n in range(4)]
        best, cost, second, decided = decide_quadruple(psi, delta, 8)
        check("quadruple %s shift %d" % (("S1", "S2")[kind], shift),
              best == h and cost == 0 and decided, "got h %d cost %d second %d" % (best, cost, second))

    # Check the ambiguous crossing from S1 to S2
    psi = [40, 24, 56, 40]
    best, cost, second, _ = decide_quadruple(psi, 0, 8)
    check("S1 elements 2, 3 then S2 elements 0, 1 read as S1 shift 0", (best, cost) == (0, 0))

    # Run a noise-free search
    codes = selftest_codes()
    config = {"P": 256, "ws": 0, "wl": 256, "D": 2, "L": 3, "Delta": 0, "margin": 8}
    T, position, code, kind, start = 200, 100, 5, 1, 3
    placed = position + 1 if bad else position
    samples = noise_free_cell(T + 6 * 512 + 64, T, 256, placed, 1, codes[code], kind, start)
    print("selftest: noise-free search, P 256, D 2, cell at %d, code %d, S2" % (placed, code))
    detail = search_detail(samples, codes, config, T,
                           progress=lambda text: print("selftest:   " + text))
    top = detail["candidates"][0]
    shift = (start + config["D"]) % 4
    check("rank 0 position and code", (top["position"], top["code"]) == (position, code),
          "got %d code %d" % (top["position"], top["code"]))
    check("rank 0 bin metric 864 + 864 - 108 = 1620", top["metric"] == 1620, "got %d" % top["metric"])
    check("rank 0 phase 1, E1 = 16 x 96 = 1536, E0 below",
          top["phase"] == 1 and top["energy"][1] == 1536 and top["energy"][0] < 1536,
          "got phase %d E %s" % (top["phase"], top["energy"]))
    check("rank 0 theta 0", top["theta"] == 0, "got %d" % top["theta"])
    expected = []
    signs = {24: (-1, 1), 8: (1, 1), 40: (-1, -1), 56: (1, -1)}
    for n in range(4):
        sign_i, sign_q = signs[QUADRUPLE[kind][(start + config["D"] + n) % 4]]
        expected.append((sign_i * 64 * 3 * 127, sign_q * 64 * 3 * 127))
    check("rank 0 C(n) = 64 x 3 x 127 per part", top["coherent"] == expected, "got %s" % top["coherent"])
    check("rank 0 S2 shift %d, decided, cost 0" % shift,
          (top["kind"], top["shift"], top["best_cost"], top["decided"]) == (kind, shift, 0, True),
          "got kind %d shift %d cost %d" % (top["kind"], top["shift"], top["best_cost"]))
    words = detail["words"]
    check("report length and SEARCH_END", len(words) == 75 and words[-3:] == [0x91020000, T, 8])
    check("first words", words[:2] == [0x90080000, position | (code << 16) | (1 << 24) | (1 << 25)
                                       | (kind << 26) | (shift << 28)])
    final = detail["dwell_bins"][-1][position]
    check("bin word of the cell", final == (1620 | (code << 24)), "got %08x" % final)

    # Run a second one on the first half-sample
    T, position, code, kind, start = 300, 30, 17, 0, 0
    samples = noise_free_cell(T + 6 * 512 + 64, T, 256, position, 0, codes[code], kind, start)
    print("selftest: noise-free search, P 256, D 2, cell at %d, code %d, S1, first half-sample" % (position, code))
    top = search_detail(samples, codes, config, T)["candidates"][0]
    shift = (start + config["D"]) % 4
    check("rank 0 position, code and phase 0",
          (top["position"], top["code"], top["phase"]) == (position, code, 0),
          "got %d code %d phase %d" % (top["position"], top["code"], top["phase"]))
    check("rank 0 S1 shift %d, decided, cost 0" % shift,
          (top["kind"], top["shift"], top["best_cost"], top["decided"]) == (kind, shift, 0, True),
          "got kind %d shift %d cost %d" % (top["kind"], top["shift"], top["best_cost"]))

    if failures:
        print("SELFTEST FAIL (%d checks): %s" % (len(failures), ", ".join(failures)))
        return 1
    print("SELFTEST PASS")
    return 0


if __name__ == "__main__":
    if "--selftest" in sys.argv:
        sys.exit(selftest())
    if "--selftest-bad" in sys.argv:
        sys.exit(selftest(bad=True))
    print("usage: cleavers_cs_model.py --selftest | --selftest-bad")
    sys.exit(2)
