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


# Command interface

INTERFACE_VERSION = 0x02

OP_WRITE_REG = 0x01
OP_READ_REG = 0x02
OP_WRITE_CODE = 0x03
OP_READ_BIN = 0x04
OP_START = 0x05
OP_ABORT = 0x06
OP_READ_STATUS = 0x07

REPORT_REG_DATA = 0x81
REPORT_BIN_DATA = 0x82
REPORT_STATUS = 0x83
REPORT_SEARCH_END = 0x91
REPORT_ERROR = 0xE0

ERROR_OPCODE = 1
ERROR_LENGTH = 2
ERROR_RANGE = 3
ERROR_BUSY = 4
ERROR_READ_ONLY = 5
ERROR_CONFIG = 6
ERROR_LATE = 7

END_COMPLETED = 0
END_ABORT_COMMAND = 1
END_SAMPLE_RESET = 2
END_OVERFLOW = 3

REG_ID = 0x00
REG_STATUS = 0x08
REG_SAMPLE_CYCLES = 0x09
REG_SAMPLE_COUNT = 0x0A
REG_LAST = 0x0A

PAYLOAD_LENGTH = {OP_WRITE_REG: 1, OP_READ_REG: 0, OP_WRITE_CODE: 2, OP_READ_BIN: 0,
                  OP_START: 1, OP_ABORT: 0, OP_READ_STATUS: 0}

# Configuration registers: address, configuration key, width, reset value
CONFIG_REGISTERS = ((0x01, "P", 13, 6400), (0x02, "ws", 13, 0), (0x03, "wl", 13, 6400),
                    (0x04, "D", 4, 4), (0x05, "L", 3, 3), (0x06, "Delta", 6, 0),
                    (0x07, "margin", 8, 8))

OVERFLOW_LIMIT = 255


def header(kind, length, argument):
    return ((kind & 0xFF) << 24) | ((length & 0xFF) << 16) | (argument & 0xFFFF)


class Core:
    """Registers, commands and search state of the block at the packet level.

    command() takes one packet and returns its response words. Search reports
    (SEARCH_END of an aborted or finished search) collect in search_reports.
    Sample events are take_sample() and drop_sample(). An event that falls in
    the cycle of a STATUS or SAMPLE_CYCLES clear is given to command() as
    overflow=True or sample_done=True and is counted after the clear.
    """

    def __init__(self, lanes=3):
        if not 3 <= lanes <= 5:
            raise ValueError("LANES %d outside 3 to 5" % lanes)
        self.lanes = lanes
        self.reset()

    def reset(self):
        """Core reset: configuration, code table, search and counters."""
        self.registers = {address: value for address, _, _, value in CONFIG_REGISTERS}
        self.codes = [0] * CODES
        self.bins = {}
        self.search_reports = []
        self.running = False
        self.phase = 0
        self.first_sample = 0
        self.search_samples = 0
        self.candidates_sent = 0
        self.overflow_count = 0
        self.sample_cycles = 0
        self.sample_count = 0

    # Register values

    def config(self):
        return {key: self.registers[address] for address, key, _, _ in CONFIG_REGISTERS}

    def id_value(self):
        return 0x43530000 | (INTERFACE_VERSION << 8) | self.lanes

    def status_value(self):
        return (self.overflow_count << 8) | (self.phase << 1) | int(self.running)

    def cycles_per_sample(self):
        return 4 * ((CODES + self.lanes - 1) // self.lanes)

    def read(self, address):
        if address == REG_ID:
            return self.id_value()
        if address == REG_STATUS:
            return self.status_value()
        if address == REG_SAMPLE_CYCLES:
            return self.sample_cycles
        if address == REG_SAMPLE_COUNT:
            return self.sample_count
        return self.registers[address]

    # Sample events

    def sample_done(self):
        self.sample_cycles = self.cycles_per_sample()

    def take_sample(self):
        """One sample taken into the window and processed."""
        number = self.sample_count
        self.sample_count = (self.sample_count + 1) & 0xFFFFFFFF
        self.sample_done()
        if not self.running or self.phase == 3:
            return
        if self.phase == 0 and number != self.first_sample:
            return

        # Follow the phases by the search's own sample count
        self.search_samples += 1
        config = self.config()
        subframe = 2 * config["P"]
        if self.search_samples <= config["D"] * subframe:
            self.phase = 1
        elif self.search_samples <= (config["D"] + CAPTURE_SUBFRAMES) * subframe:
            self.phase = 2
        else:
            self.phase = 3

    def drop_sample(self):
        """One sample dropped by a full FIFO."""
        self.overflow_count = min(self.overflow_count + 1, OVERFLOW_LIMIT)
        if self.running:
            self.end_search(END_OVERFLOW)

    def sample_reset(self):
        self.sample_count = 0
        if self.running:
            self.end_search(END_SAMPLE_RESET)

    def end_search(self, status, candidates=None):
        """SEARCH_END of the running search, by default with the candidates sent so far."""
        sent = self.candidates_sent if candidates is None else candidates
        self.search_reports += [header(REPORT_SEARCH_END, 2, status), self.first_sample, sent]
        self.running = False
        self.phase = 0

    # Commands

    def refusal(self, words):
        opcode, length, argument = words[0] >> 24, (words[0] >> 16) & 0xFF, words[0] & 0xFFFF
        if opcode not in PAYLOAD_LENGTH:
            return ERROR_OPCODE
        if length != PAYLOAD_LENGTH[opcode]:
            return ERROR_LENGTH
        if opcode in (OP_WRITE_REG, OP_READ_REG) and argument > REG_LAST:
            return ERROR_RANGE
        if (opcode == OP_WRITE_CODE and argument >= CODES) or (opcode == OP_READ_BIN and argument >= 6400):
            return ERROR_RANGE
        if opcode == OP_WRITE_REG and argument in (REG_ID, REG_SAMPLE_COUNT):
            return ERROR_READ_ONLY

        # STATUS and SAMPLE_CYCLES take their clear at any time
        clear = opcode == OP_WRITE_REG and argument in (REG_STATUS, REG_SAMPLE_CYCLES)
        if self.running and not clear and opcode in (OP_WRITE_REG, OP_WRITE_CODE, OP_START):
            return ERROR_BUSY
        if opcode == OP_START:
            try:
                check_config(self.config())
            except ValueError:
                return ERROR_CONFIG
            lead = (words[1] - self.sample_count) & 0xFFFFFFFF
            if lead < 2 or lead >= 1 << 31:
                return ERROR_LATE
        return 0

    def command(self, words, overflow=False, sample_done=False):
        """Run one command packet and return its response words.

        A READ_BIN of a position that no search has written answers None as
        its bin word, because the memory holds an undefined value there.
        """
        words = [word & 0xFFFFFFFF for word in words]
        length = (words[0] >> 16) & 0xFF
        if len(words) != length + 1:
            raise ValueError("header %08x announces %d payload words, %d given"
                             % (words[0], length, len(words) - 1))
        opcode, argument = words[0] >> 24, words[0] & 0xFFFF
        response = []

        code = self.refusal(words)
        if code:
            response = [header(REPORT_ERROR, 1, code), words[0]]
        elif opcode == OP_WRITE_REG:
            if argument == REG_STATUS:
                self.overflow_count = 0
            elif argument == REG_SAMPLE_CYCLES:
                self.sample_cycles = 0
            else:
                width = CONFIG_REGISTERS[argument - 1][2]
                self.registers[argument] = words[1] & ((1 << width) - 1)
        elif opcode == OP_READ_REG:
            response = [header(REPORT_REG_DATA, 1, argument), self.read(argument)]
        elif opcode == OP_WRITE_CODE:
            self.codes[argument] = words[1] | (words[2] << 32)
        elif opcode == OP_READ_BIN:
            response = [header(REPORT_BIN_DATA, 1, argument), self.bins.get(argument)]
        elif opcode == OP_START:
            self.running = True
            self.phase = 0
            self.first_sample = words[1]
            self.search_samples = 0
            self.candidates_sent = 0
        elif opcode == OP_ABORT:
            if self.running:
                self.end_search(END_ABORT_COMMAND)
        elif opcode == OP_READ_STATUS:
            response = [header(REPORT_STATUS, 3, 0), self.status_value(), self.sample_cycles,
                        self.sample_count]

        # Count events of the command's last cycle after its clear
        if overflow:
            self.drop_sample()
        if sample_done:
            self.sample_done()
        return response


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


def selftest_interface(check, bad):
    print("selftest: command interface, revision %d, three lanes" % INTERFACE_VERSION)
    core = Core(lanes=3)

    def write(address, value, **event):
        return core.command([header(OP_WRITE_REG, 1, address), value], **event)

    def registers():
        return [core.command([header(OP_READ_REG, 0, a)])[1] for a in range(REG_LAST + 1)]

    def error(code, first):
        return [header(REPORT_ERROR, 1, code), first]

    # Check ID and reset values
    check("ID 0x43530203", registers()[0] == 0x43530203, "got %08x" % registers()[0])
    check("reset values 0x01 to 0x0A",
          registers()[1:] == [6400, 0, 6400, 4, 3, 0, 8, 0, 0, 0], "got %s" % registers()[1:])
    check("write mask of MARGIN", write(0x07, 0x12345) == [] and core.read(0x07) == 0x45)
    write(0x07, 8)

    # Refuse ID and SAMPLE_COUNT writes, and addresses above 0x0A
    before = registers()
    check("write to ID refused with error 5", write(0x00, 1) == error(5, 0x01010000))
    check("write to SAMPLE_COUNT refused with error 5", write(0x0A, 1) == error(5, 0x0101000A))
    check("write to 0x0B refused with error 3", write(0x0B, 1) == error(3, 0x0101000B))
    check("refused writes change nothing", registers() == before)

    # Clear the overflow count
    for _ in range(3):
        core.drop_sample()
    core.take_sample()
    before = registers()
    check("three overflows in STATUS", before[REG_STATUS] == 0x0300, "got %08x" % before[REG_STATUS])
    cleared = write(0x07 if bad else REG_STATUS, 0xFFFFFFFF)
    after = registers()
    check("STATUS clear, no response", cleared == [], "got %s" % cleared)
    check("STATUS clear, count 0", after[REG_STATUS] == 0, "got %08x" % after[REG_STATUS])
    check("STATUS clear, other registers unchanged",
          after[:REG_STATUS] + after[REG_STATUS + 1:] == before[:REG_STATUS] + before[REG_STATUS + 1:],
          "got %s" % after)

    # Clear SAMPLE_CYCLES, and set it by the next sample
    reference = after
    check("SAMPLE_CYCLES 44 after a sample", after[REG_SAMPLE_CYCLES] == 44)
    check("SAMPLE_CYCLES clear, no response", write(REG_SAMPLE_CYCLES, 0xFFFFFFFF) == [])
    after = registers()
    check("SAMPLE_CYCLES clear, value 0", after[REG_SAMPLE_CYCLES] == 0)
    check("SAMPLE_CYCLES clear, other registers unchanged",
          after[:REG_SAMPLE_CYCLES] + after[REG_SAMPLE_CYCLES + 1:]
          == reference[:REG_SAMPLE_CYCLES] + reference[REG_SAMPLE_CYCLES + 1:], "got %s" % after)
    core.take_sample()
    check("SAMPLE_CYCLES set again by the next sample", core.read(REG_SAMPLE_CYCLES) == 44)

    # Meet a clear with its event in one cycle
    write(REG_STATUS, 0, overflow=True)
    check("overflow in the clear's cycle counted after it", core.read(REG_STATUS) == 0x0100,
          "got %08x" % core.read(REG_STATUS))
    write(REG_SAMPLE_CYCLES, 0, sample_done=True)
    check("sample in the clear's cycle counted after it", core.read(REG_SAMPLE_CYCLES) == 44)

    # Clear during a search, refuse configuration writes
    for address, value in ((1, 256), (2, 0), (3, 128), (4, 1)):
        write(address, value)
    start = [header(OP_START, 1, 0), core.sample_count + 10]
    check("START accepted", core.command(start) == [] and core.running)
    check("second START refused with error 4", core.command(start) == error(4, 0x05010000))
    while core.phase == 0:
        core.take_sample()
    check("search in the dwell", core.read(REG_STATUS) & 0x7 == 0x3, "got %08x" % core.read(REG_STATUS))
    before = registers()
    check("STATUS clear during a search, no response", write(REG_STATUS, 0x5A) == [])
    check("SAMPLE_CYCLES clear during a search, no response", write(REG_SAMPLE_CYCLES, 0x5A) == [])
    after = registers()
    check("clears during a search", (after[REG_STATUS], after[REG_SAMPLE_CYCLES]) == (0x0003, 0),
          "got %08x %d" % (after[REG_STATUS], after[REG_SAMPLE_CYCLES]))
    check("clears during a search leave 0x00 to 0x07", after[:REG_STATUS] == before[:REG_STATUS])
    check("MARGIN write during a search refused with error 4", write(0x07, 1) == error(4, 0x01010007))
    check("ID write during a search refused with error 5", write(0x00, 1) == error(5, 0x01010000))
    check("SAMPLE_COUNT write during a search refused with error 5", write(0x0A, 1) == error(5, 0x0101000A))

    # End the search by an overflow
    core.drop_sample()
    check("overflow ends the search with status 3",
          core.search_reports == [0x91020003, start[1], 0] and not core.running, "got %s" % core.search_reports)
    for _ in range(300):
        core.drop_sample()
    check("overflow count held at 255", core.read(REG_STATUS) == 0xFF00)
    write(REG_STATUS, 0)
    check("STATUS clear from 255", core.read(REG_STATUS) == 0)
    status = core.command([header(OP_READ_STATUS, 0, 0)])
    check("READ_STATUS words, no sample since the clear", status == [0x83030000, 0, 0, core.sample_count],
          "got %s" % ["%08x" % word for word in status])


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

    selftest_interface(check, bad)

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
