#!/usr/bin/env python3
"""Writes the case files of the model-based testbench runs to tests/cases."""

import argparse
import filecmp
import math
import random
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import lbt_model as m

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
WORD = 0xFFFFFFFF

NOMINAL_PERIOD = 20345
CORE_PERIOD = 0.941

# Timing assumed when an AHB access is placed against the stream, in ns after the release.
# An access is checked against every stream event it could meet with these bounds, so a
# case never depends on an order that the interface document leaves free.
HCLK = 4.0
ACCESS_MIN = 4 * HCLK
ACCESS_MAX = 11 * HCLK
ACCESS_TYPICAL = 8 * HCLK
NOTICE = 2 * HCLK
STROBE_MIN = 5.0
STROBE_MAX = 19.0
FIFO_EXIT = 12.0
UPDATE = 150.0
PREFETCH = 60.0
SLACK = 5.0

# unit circle at 16 phases, scaled by 64
UNIT = [(64, 0), (59, 24), (45, 45), (24, 59), (0, 64), (-24, 59), (-45, 45), (-59, 24),
        (-64, 0), (-59, -24), (-45, -45), (-24, -59), (0, -64), (24, -59), (45, -45), (59, -24)]


# signals and weights

def rotate(i, q, quarters):
    for _ in range(quarters % 4):
        i, q = -q, i
    return i, q


def clip8(value):
    return max(-128, min(127, value))


def pack_streams(streams):
    iq = 0
    for s, (i, q) in enumerate(streams):
        iq |= ((i & 0xFF) | ((q & 0xFF) << 8)) << (16 * s)
    return iq


def dft_word(direction, amplitude, phase=0):
    """Weights that add a source of this direction coherently over the four streams and null the other three."""
    c, s = UNIT[phase]
    base = ((amplitude * c + 32) >> 6, (amplitude * s + 32) >> 6)
    return pack_streams([rotate(*base, -direction * n) for n in range(m.STREAMS)])


def varied_codebook(direction, seed):
    """Codebook of DFT words with a random amplitude and common phase, drawn again for a beam
    until its eight words set and clear every weight bit. The phase is applied before the
    quarter turns, so the nulls stay exact."""
    cache = {}

    def codebook(k, sel, s):
        if (k, sel) not in cache:
            rng = random.Random(seed * 4096 + 16 * k + sel)
            for _ in range(1000):
                words = [dft_word(direction(k, sel, n), rng.randint(40, 127), rng.randrange(16))
                         for n in range(m.SUBBANDS)]
                if weight_bits_exercised(words):
                    break
            else:
                raise RuntimeError(f"no codebook for beam {k} that exercises every weight bit")
            cache[(k, sel)] = words
        return cache[(k, sel)][s]
    return codebook


def weight_bits_exercised(words):
    ones = 0
    zeros = 0
    for word in words:
        ones |= word
        zeros |= ~word & ((1 << 64) - 1)
    return ones == zeros == (1 << 64) - 1


def sample_iq(sources, noise, phase_rng, noise_rng):
    streams = [[0, 0] for _ in range(m.STREAMS)]
    for direction, amplitude, *phase in sources:
        c, s = UNIT[phase[0] if phase else phase_rng.randrange(16)]
        base = ((amplitude * c + 32) >> 6, (amplitude * s + 32) >> 6)
        for n in range(m.STREAMS):
            i, q = rotate(*base, direction * n)
            streams[n][0] += i
            streams[n][1] += q
    values = []
    for i, q in streams:
        values.append((clip8(i + noise_rng.randint(-noise, noise)), clip8(q + noise_rng.randint(-noise, noise))))
    return pack_streams(values)


def band_mask(first, last):
    return sum(1 << t for t in range(first, last + 1))


def entry_word(log_value, margin):
    return (margin << 24) | (log_value << 8)


def db(log2_units):
    return log2_units * 10 * math.log10(2)


# one run

class Run:

    def __init__(self, name, period=NOMINAL_PERIOD, figures=False, seed=1):
        self.name = name
        self.period = period
        self.line_ns = period / 10000
        self.figures = figures
        self.engine = m.Engine()
        self.lines = []
        self.fed = 0
        self.script = []
        self.clock = None
        self.after_line = -1
        self.accesses = []
        self.phase_rng = random.Random(seed)
        self.noise_rng = random.Random(seed + 1000)
        self.junk_rng = random.Random(seed + 2000)
        self.notes = []
        self.floors_read = {}

    # stream

    def time(self, line):
        return line * self.line_ns

    def add(self, start, end, subband, iq, dropped=False):
        self.lines.append((1, int(start), int(end), subband, iq, dropped))
        return len(self.lines) - 1

    def idle(self, count, junk=False):
        for _ in range(count):
            if junk:
                bits = self.junk_rng.getrandbits(69)
                self.lines.append((0, (bits >> 68) & 1, (bits >> 67) & 1, (bits >> 64) & 7, bits & ((1 << 64) - 1), False))
            else:
                self.lines.append((0, 0, 0, 0, 0, False))

    def window(self, count, scene, start=True, end=True, spacing=1, junk=False, subbands=None):
        """Appends a window; scene(subband) gives (sources, noise). Returns the first and last lines."""
        first = None
        for n in range(count):
            if n and spacing > 1:
                self.idle(spacing - 1, junk)
            subband = n % m.SUBBANDS if subbands is None else subbands[n]
            sources, noise = scene(subband)
            iq = sample_iq(sources, noise, self.phase_rng, self.noise_rng)
            line = self.add(start and n == 0, end and n == count - 1, subband, iq)
            first = line if first is None else first
        return first, len(self.lines) - 1

    def idle_until_script(self, junk=False, margin=40.0):
        """Holds the stream idle until every access placed so far has completed."""
        target = self.clock[1] + margin
        count = max(0, math.ceil(target / self.line_ns) - len(self.lines))
        self.idle(count, junk)

    def feed(self, until):
        while self.fed < until:
            if self.fed >= len(self.lines):
                raise RuntimeError(f"{self.name}: the script waits past the end of the stream")
            valid, start, end, subband, iq, dropped = self.lines[self.fed]
            self.engine.sample(valid, start, end, subband, iq, dropped)
            self.fed += 1

    # script

    def op(self, code, arg=0, data=0, mask=0):
        self.script.append((code, arg & WORD, data & WORD, mask & WORD))

    def classes(self, write, address):
        target = self.engine.decode(address)
        if target is None or address & 3:
            return set()
        kind, where = target
        if kind == "register":
            if address in (m.COMMIT, m.STATUS):
                return {"commit"}
            if address in (m.WINDOW_COUNT, m.MALFORMED_COUNT):
                return {"count"}
            if address == m.DROP_COUNT:
                return {"drop"}
            if write and address == m.FLOOR_CONTROL:
                return {"floor_control"}
            if write and address == m.WINDOW_LENGTH:
                return {"window_length"}
            return set()
        if kind in ("select", "coverage"):
            return {"commit"} if write else set()
        if kind == "weight":
            return {"weight_write"} if write and where[2] == 1 else set()
        if kind == "floor":
            return {"floor_write"} if write else {"floor_read"}
        return {"history"}

    def timed(self, write, address, race=None, text=""):
        if self.clock is None:
            return
        low, high = self.clock
        self.accesses.append((low, high + ACCESS_MAX, self.classes(write, address), race, self.after_line, text))
        self.clock = (low + ACCESS_MIN, high + ACCESS_MAX)

    def write(self, address, data, expect=m.OKAY, size=2):
        status = self.engine.write(address, data, size)
        if status != expect:
            raise RuntimeError(f"{self.name}: write {address:04X} answered {status}, case expects {expect}")
        self.timed(True, address, text=f"write {address:04X}")
        if size != 2:
            self.op(0x0B, (size << 16) | address, data)
        elif address & 3:
            self.op(0x0C, address, data)
        else:
            self.op(0x01 if status == m.OKAY else 0x02, address, data)

    def write_racing(self, address, data):
        race = self.engine.last_close_line()
        self.engine.write_racing_update(address, data)
        self.timed(True, address, race=race, text=f"racing write {address:04X}")
        self.op(0x01, address, data)

    def read(self, address, mask=WORD, race=None):
        status, value = self.engine.read(address)
        self.timed(False, address, race=race, text=f"read {address:04X}")
        if status == m.ERROR:
            self.op(0x04, address)
            return None
        values = value if isinstance(value, frozenset) else frozenset([value])
        if None in values:
            raise RuntimeError(f"{self.name}: read of {address:04X} has no known value")
        if len(values) == 1:
            (single,) = values
            self.op(0x03, address, single, mask)
            return single
        if len(values) == 2 and mask == WORD:
            first, second = sorted(values)
            self.op(0x0A, address, first, second)
            return values
        raise RuntimeError(f"{self.name}: read of {address:04X} has {len(values)} possible values")

    def read_error(self, address):
        status, _ = self.engine.read(address)
        if status != m.ERROR:
            raise RuntimeError(f"{self.name}: read {address:04X} is not an error")
        self.op(0x04, address)

    def release(self):
        # line 0 can follow the release by up to a sample cycle, so an access placed right
        # after it may fall that much earlier against the stream
        self.op(0x09)
        self.clock = (-self.line_ns - NOTICE, NOTICE)

    def wait_strobes(self, count):
        while len(self.engine.decisions) < count:
            self.feed(self.fed + 1)
        self.op(0x07, count)
        self.after_line = max(self.after_line, self.engine.decisions[count - 1].line)
        capture = self.time(self.engine.decisions[count - 1].line) + self.line_ns
        low, high = self.clock
        self.clock = (max(low, capture + STROBE_MIN), max(high, capture + STROBE_MAX + NOTICE))

    def wait_hclk(self, cycles):
        if not cycles:
            return
        self.op(0x06, cycles)
        if self.clock is not None:
            self.clock = (self.clock[0] + cycles * HCLK, self.clock[1] + cycles * HCLK)

    def wait_commit_applied(self):
        """Waits for the start flag that takes the pending commit, then polls STATUS until it shows that."""
        if self.clock is None:
            raise RuntimeError(f"{self.name}: a commit cannot apply before the stream is released")
        while self.engine.pending:
            self.feed(self.fed + 1)
        start = self.engine.window.line if self.engine.window is not None else self.fed - 1

        # Waiting for lines first leaves the poll a single read, which saves the read that
        # could straddle the start flag.
        lines = start + 1 + math.ceil((FIFO_EXIT + SLACK) / self.line_ns)
        self.feed(lines)
        self.op(0x05, lines)
        self.op(0x08, m.STATUS, 0, 1)
        self.after_line = max(self.after_line, start)
        low, high = self.clock
        self.clock = (max(low, self.time(lines - 1)) + ACCESS_MIN,
                      max(high, self.time(lines) + NOTICE) + ACCESS_MAX)

    # configuration

    def load_words(self, codebook, selections):
        for select in selections:
            for k in range(m.N_BEAMS):
                for s in range(m.SUBBANDS):
                    word = codebook(k, select[k], s)
                    index = m.weight_word_index(select[k], s)
                    self.write(m.weight_address(k, index, 0), word & WORD)
                    self.write(m.weight_address(k, index, 1), word >> 32)

    def write_coverage(self, old, new):
        for k in range(m.N_BEAMS):
            for half in range(2):
                word = (new[k] >> (32 * half)) & WORD
                if word != (old[k] >> (32 * half)) & WORD:
                    self.write(m.coverage_address(k, half), word)

    def configure(self, select, coverage):
        for k in range(m.N_BEAMS):
            self.write(m.select_address(k), select[k])
        for k in range(m.N_BEAMS):
            for half in range(2):
                self.write(m.coverage_address(k, half), (coverage[k] >> (32 * half)) & WORD)

    def read_floors(self, *selects):
        # every entry a floor update has touched so far, whichever set it came from
        entries = set(self.engine.updated_entries)
        for select in selects:
            entries |= {m.pair_entry(k, select[k], s) for k in range(m.N_BEAMS) for s in range(m.SUBBANDS)}
        for entry in sorted(entries):
            self.read(m.FLOOR_BASE + 4 * entry)
        self.floors_read[len(self.engine.decisions)] = entries

    def read_history(self, *rows):
        for row in rows:
            for k in range(m.N_BEAMS):
                for j in range(4):
                    self.read(m.history_address(k, row, j))

    def read_history_bursts(self, *rows):
        """Reads every word of the rows, each bank's row as one burst: a read, then SEQ reads of the next words."""
        for row in rows:
            for k in range(m.N_BEAMS):
                for j in range(4):
                    address = m.history_address(k, row, j)
                    status, value = self.engine.read(address)
                    if status != m.OKAY or isinstance(value, frozenset) or value is None:
                        raise RuntimeError(f"{self.name}: history read {address:04X} has no single value")
                    self.timed(False, address, text=f"read {address:04X}")
                    self.op(0x03 if j == 0 else 0x0D, address, value, WORD)

    def history_word(self, k, row, j):
        logs = self.engine.history.get((k, row))
        return None if logs is None else logs[2 * j] | (logs[2 * j + 1] << 16)

    def read_history_spread(self, rows):
        """Reads one word per bank and row, each unlike the same word of every written row one address bit away."""
        written = {row for _, row in self.engine.history}
        bits = max(written).bit_length()
        seen = {(k, b, level): False for k in range(m.N_BEAMS) for b in range(bits) for level in (0, 1)}
        for row in rows:
            for k in range(m.N_BEAMS):
                partners = [row ^ (1 << b) for b in range(bits) if row ^ (1 << b) in written]
                for j in ((row + k + n) % 4 for n in range(4)):
                    word = self.history_word(k, row, j)
                    if all(self.history_word(k, other, j) != word for other in partners):
                        break
                else:
                    raise RuntimeError(f"{self.name}: history row {row} of bank {k} matches a neighbour in every word")
                self.read(m.history_address(k, row, j))
                for b in range(bits):
                    if row ^ (1 << b) in written:
                        seen[(k, b, (row >> b) & 1)] = True
        missing = [key for key, hit in seen.items() if not hit]
        if missing:
            raise RuntimeError(f"{self.name}: history address bits left unpaired (bank, bit, level) {missing[:4]}")
        return bits

    def read_status(self, drops_known=True):
        self.read(m.WINDOW_COUNT)
        self.read(m.MALFORMED_COUNT)
        if drops_known:
            self.read(m.DROP_COUNT, 0xFFFF)

    # checks and output

    def event_intervals(self):
        intervals = []
        last_close = None
        open_line = None
        period = self.line_ns
        for event in self.engine.events:
            kind, line = event[0], event[1]
            t = self.time(line)
            if kind == "open":
                intervals.append((t, t + period + FIFO_EXIT + SLACK, {"commit"}, ("open", line), line))
                ready = t if last_close is None else max(t, self.time(last_close) + period + UPDATE)
                intervals.append((t, ready + PREFETCH + SLACK, {"floor_write"}, ("prefetch", line), None))
                open_line = line
            elif kind == "close":
                if event[2]:
                    intervals.append((t, t + period + UPDATE + SLACK,
                                      {"floor_write", "floor_read", "history", "count", "floor_control"},
                                      ("close", line), None))
                    last_close = line
                else:
                    intervals.append((t, t + period + STROBE_MAX + SLACK, {"count"}, ("close", line), None))
                intervals.append((self.time(open_line), t + period + FIFO_EXIT + SLACK,
                                  {"weight_write", "window_length"}, ("window", open_line), line))
            elif kind == "drop":
                intervals.append((t, t + period + 30.0, {"drop"}, ("drop", line), None))
        return intervals

    def check_order(self):
        intervals = self.event_intervals()
        opens = sorted(i[3][1] for i in intervals if i[3][0] == "open")
        for low, high, classes, race, after_line, text in self.accesses:
            exempt = set()
            if race is not None:
                exempt.add(("close", race))
                later = [line for line in opens if line > race]
                if later:
                    exempt.add(("prefetch", later[0]))
            for event_low, event_high, event_classes, tag, exit_line in intervals:
                # a vector that left the FIFO ahead of the one the script waited on is behind us
                if exit_line is not None and exit_line <= after_line:
                    continue
                if classes & event_classes and low < event_high and event_low < high and tag not in exempt:
                    raise RuntimeError(f"{self.name}: {text} at {low:.0f}..{high:.0f} ns can meet "
                                       f"{tag[0]} of line {tag[1]} at {event_low:.0f}..{event_high:.0f} ns")

    def finish(self, folder):
        self.feed(len(self.lines))
        if self.engine.window is not None:
            raise RuntimeError(f"{self.name}: a window is still open at the end of the stream")
        self.op(0x00)
        self.check_order()
        last = self.floors_read.get(len(self.engine.decisions), set())
        if not self.engine.updated_entries <= last:
            raise RuntimeError(f"{self.name}: floor entries updated but not read back after the last window")

        decisions = self.engine.decisions
        folder.mkdir(parents=True, exist_ok=True)
        vectors = []
        for valid, start, end, subband, iq, _ in self.lines:
            vectors.append((valid << 69) | (end << 68) | (start << 67) | (subband << 64) | iq)
        meta = [len(vectors), len(decisions), len(self.script), self.period, int(self.figures)]
        files = {
            "meta.hex": (meta, 8),
            "vectors.hex": (vectors, 18),
            "grants.hex": ([d.mask for d in decisions], 128),
            "windows.hex": ([(int(d.well_formed) << 31) | d.line for d in decisions], 8),
            "ahb.hex": ([(op << 96) | (arg << 64) | (data << 32) | mask for op, arg, data, mask in self.script], 26),
        }
        for name, (values, digits) in files.items():
            (folder / name).write_text("".join(f"{v:0{digits}x}\n" for v in values))

        before = sum(1 for op in self.script[:self.release_index()] if op[0] in (1, 2, 3, 4, 0x0A, 0x0B, 0x0C, 0x0D))
        stream_end = self.time(len(self.lines))
        after = max(stream_end, self.clock[1] if self.clock else 0.0)
        return {
            "name": self.name,
            "lines": len(vectors),
            "decisions": len(decisions),
            "well_formed": sum(d.well_formed for d in decisions),
            "ahb": len(self.script),
            "cycles": round((before * ACCESS_TYPICAL + after) / CORE_PERIOD),
            "notes": self.notes,
        }

    def release_index(self):
        for n, entry in enumerate(self.script):
            if entry[0] == 0x09:
                return n
        return len(self.script)


def dry_run(lines, select, codebook, length):
    engine = m.Engine()
    engine.write(m.WINDOW_LENGTH, length)
    for k in range(m.N_BEAMS):
        engine.write(m.select_address(k), select[k])
        for s in range(m.SUBBANDS):
            word = codebook(k, select[k], s)
            index = m.weight_word_index(select[k], s)
            engine.write(m.weight_address(k, index, 0), word & WORD)
            engine.write(m.weight_address(k, index, 1), word >> 32)
            engine.write(m.floor_address(m.BANK_BEAMS * k + select[k], s), 0xFF000000)
    engine.write(m.COMMIT, 1)
    for valid, start, end, subband, iq, dropped in lines:
        engine.sample(valid, start, end, subband, iq, dropped)
    return [d for d in engine.decisions if d.well_formed]


def floors_from(logs, select, margins):
    """Floor entries at the given log energies, margin per pair in 1/32 log2 units."""
    entries = {}
    for k in range(m.N_BEAMS):
        for s in range(m.SUBBANDS):
            p = 8 * k + s
            entries[m.floor_address(m.BANK_BEAMS * k + select[k], s)] = entry_word(logs[p], margins[p])
    return entries


def busy_count(decisions):
    pairs = [b for d in decisions if d.well_formed for row in d.busy for b in row]
    return sum(1 for b in pairs if b), len(pairs)


# coverage patterns

def coverage_registers(members):
    """Coverage register values from the sensing beams that cover each transmit beam."""
    return tuple(sum(1 << t for t in range(m.TX_BEAMS) if k in members[t]) for k in range(m.N_BEAMS))


def random_members(rng, weights):
    """Covering beams of every transmit beam, with weights for 0 to N_BEAMS of them."""
    members = []
    for _ in range(m.TX_BEAMS):
        size = rng.choices(range(len(weights)), weights)[0]
        members.append(frozenset(rng.sample(range(m.N_BEAMS), size)))
    return members


def merge_cases(decisions):
    """Sets of (t, s, k) where sensing beam k alone blocks transmit beam t in subband s, and where k is
    busy in s without covering t while t is granted there."""
    blocks, passes = set(), set()
    for d in decisions:
        if not d.well_formed:
            continue
        for t in range(m.TX_BEAMS):
            covering = {k for k in range(m.N_BEAMS) if (d.config.coverage[k] >> t) & 1}
            if not covering:
                continue
            for s in range(m.SUBBANDS):
                busy = {k for k in range(m.N_BEAMS) if d.busy[k][s]}
                blocking = busy & covering
                if len(blocking) == 1:
                    blocks.add((t, s, blocking.pop()))
                elif not blocking:
                    passes |= {(t, s, k) for k in busy}
    return blocks, passes


# runs

def build_workload():
    run = Run("workload", period=20340, figures=True, seed=11)
    select = (14, 7, 9, 2)
    windows = 4

    # Each window has its own coverage, committed during the window before, with two or three
    # sensing beams over most transmit beams and a few beams left uncovered.
    cover_rng = random.Random(14)
    coverages = [coverage_registers(random_members(cover_rng, (1, 3, 10, 8, 1))) for _ in range(windows)]

    codebook = varied_codebook(lambda k, sel, s: (k + sel + s) % 4, 15)

    plan_rng = random.Random(12)
    plans = []
    for _ in range(windows):
        plans.append({s: [(d, plan_rng.choice((0, 0, 4, 10, 20))) for d in range(4)] for s in range(8)})

    # floors at the noise level of each pair, taken from the same noise without the sources
    quiet = Run("quiet", period=20340, seed=11)
    quiet.window(2048, lambda s: ([], 12))
    noise_logs = dry_run(quiet.lines, select, codebook, 2048)[0].logs
    floors = floors_from(noise_logs, select, [32] * m.PAIRS)

    run.load_words(codebook, [select])
    for address, word in floors.items():
        run.write(address, word)
    run.configure(select, coverages[0])
    run.write(m.COMMIT, 1)

    order_rng = random.Random(13)
    for plan in plans:
        subbands = []
        for _ in range(2048 // 8):
            subbands += order_rng.sample(range(8), 8)
        run.window(2048, lambda s, plan=plan: ([x for x in plan[s] if x[1]], 12), subbands=subbands)
    run.release()
    for w in range(1, windows):
        run.wait_commit_applied()
        run.write_coverage(coverages[w - 1], coverages[w])
        run.write(m.COMMIT, 1)
    run.wait_strobes(windows)
    run.wait_hclk(50)
    run.read_status()
    run.read_floors(select)
    run.read_history(*range(windows))

    decisions = run.engine.decisions
    if [d.config.coverage for d in decisions] != coverages:
        raise RuntimeError("workload: a window is decided with another coverage than the one committed for it")
    busy, pairs = busy_count(decisions)
    run.notes.append(f"{busy} of {pairs} pair decisions busy")
    grants = [bin(d.mask).count("1") for d in decisions]
    run.notes.append(f"granted bits per window {grants}")
    return run


def build_framing(drop_pattern=None):
    run = Run("framing", period=15000, seed=21)
    select = (0, 1, 2, 3)
    coverage = (band_mask(0, 19), band_mask(16, 35), band_mask(32, 51), band_mask(48, 63))

    def codebook(k, sel, s):
        return dft_word((k + sel + s) % 4, 60)

    loud = {1: 16, 4: 18, 6: 12}

    def scene(s):
        return ([(s % 4, loud[s])] if s in loud else [], 10)

    quiet = Run("quiet", period=15000, seed=21)
    quiet.window(64, lambda s: ([], 10))
    noise_logs = dry_run(quiet.lines, select, codebook, 64)[0].logs
    floors = floors_from(noise_logs, select, [32] * m.PAIRS)

    run.write(m.WINDOW_LENGTH, 64)
    run.write(m.FLOOR_CONTROL, (0x7FF << 16) | 4)
    run.load_words(codebook, [select])
    for address, word in floors.items():
        run.write(address, word)
    run.configure(select, coverage)
    run.write(m.COMMIT, 1)
    run.release()

    # Well-formed windows take a vector every other line, with junk flags on the idle lines,
    # because the 1.5 ns line period here is faster than the core.
    def window(count, start=True, end=True, spacing=2):
        return run.window(count, scene, start=start, end=end, spacing=spacing, junk=True)

    run.idle(4, junk=True)
    window(64)
    run.idle(20, junk=True)

    # short window
    window(40)
    run.idle(20, junk=True)

    # long window, cut at its 65th vector
    window(70)
    run.idle(20, junk=True)

    # missing end flag, closed by the next start
    window(50, end=False)
    run.idle(1, junk=True)
    window(64)
    run.idle(20, junk=True)

    # missing start flag
    window(64, start=False)
    run.idle(10, junk=True)

    # stray end flag
    run.add(start=False, end=True, subband=2, iq=sample_iq([], 10, run.phase_rng, run.noise_rng))
    run.idle(10, junk=True)

    # both flags on the line right after a well-formed end, so it closes during the update
    window(64)
    run.add(start=True, end=True, subband=5, iq=sample_iq([], 10, run.phase_rng, run.noise_rng))
    run.wait_strobes(7)
    run.wait_hclk(50)
    run.read_status()
    run.read_floors(select)
    run.read_history(2)
    run.idle_until_script(junk=True)

    # three-vector window right after a well-formed end
    window(64)
    window(3, spacing=1)
    run.idle(20, junk=True)

    # overflow: 63 vectors on consecutive lines overrun the FIFO, then the end flag after it drains
    first, last = window(63, end=False, spacing=1)
    if drop_pattern is None:
        drops = m.fifo_drops([line[0] for line in run.lines], run.line_ns)
    else:
        first_drop, drop_period = drop_pattern
        drops = set(range(first + 1 + first_drop, last + 1, drop_period))
    if not drops or min(drops) <= first or max(drops) > last:
        raise RuntimeError("framing: the overflow drops fall outside the burst")
    for line in drops:
        valid, start, end, subband, iq, _ = run.lines[line]
        run.lines[line] = (valid, start, end, subband, iq, True)
    run.notes.append(f"{len(drops)} drops estimated in the overflow burst, lines {min(drops)} to {max(drops)}")
    run.idle(40, junk=True)
    run.add(start=False, end=True, subband=7, iq=sample_iq([], 10, run.phase_rng, run.noise_rng))
    run.idle(20, junk=True)
    window(64)
    run.idle(20, junk=True)

    total = 11
    run.wait_strobes(total)
    run.wait_hclk(50)
    run.read_status(drops_known=False)
    run.read_floors(select)
    run.read_history(3, 4)

    kinds = [("well formed" if d.well_formed else "malformed") + f" at line {d.line}" for d in run.engine.decisions]
    run.notes.append("; ".join(kinds))
    return run


def build_commit():
    run = Run("commit", seed=31)
    length = 352
    selects = {"A": (2, 5, 9, 12), "B": (6, 1, 13, 4)}
    windows = 14

    def direction(k, select, s):
        return (3 * select[k] + s + k) % 4

    codebook = varied_codebook(lambda k, sel, s: (3 * sel + s + k) % 4, 35)

    for select in selects.values():
        if any(len({direction(k, select, s) for k in range(m.N_BEAMS)}) < m.N_BEAMS for s in range(m.SUBBANDS)):
            raise RuntimeError("commit: two sensing beams look the same way")

    # The first eight decided windows come in pairs with complementary coverage, and in each
    # subband one sensing beam is busy, the same one for both windows of a pair. Every sensing
    # beam then blocks every transmit beam alone in one window and passes it in the other, in
    # every subband. Half the pairs split a transmit beam three to one, so that it has a single
    # covering beam in one window, and the later windows give each transmit beam the single
    # covering beams that the pairs left out and one window without coverage.
    everyone = frozenset(range(m.N_BEAMS))
    cover_rng = random.Random(32)
    paired = []
    for pair in range(4):
        members = []
        for t in range(m.TX_BEAMS):
            if (t // 4 + pair) % 2 == 0:
                members.append(everyone - {(t + pair) % m.N_BEAMS})
            else:
                members.append(frozenset(cover_rng.sample(range(m.N_BEAMS), 2)))
        paired += [members, [everyone - c for c in members]]
    spread = windows + 1 - len(paired)
    later = [random_members(cover_rng, (0, 0, 10, 8, 1)) for _ in range(spread)]
    for t in range(m.TX_BEAMS):
        first = (t // 4) % 2
        later[t % spread][t] = frozenset()
        later[(t + 1) % spread][t] = frozenset([(t + first + 1) % m.N_BEAMS])
        later[(t + 2) % spread][t] = frozenset([(t + first + 3) % m.N_BEAMS])
    coverages = [coverage_registers(members) for members in paired + later]
    busy_rng = random.Random(33)
    busy_sets = [[{(i // 2 + s) % m.N_BEAMS} for s in range(m.SUBBANDS)] for i in range(len(paired))]
    for _ in range(spread):
        busy_sets.append([{k for k in range(m.N_BEAMS) if busy_rng.random() < 0.4} for _ in range(m.SUBBANDS)])
    names = ["A" if n % 2 == 0 else "B" for n in range(len(coverages))]
    amplitude_rng = random.Random(34)

    def scene_for(n):
        select = selects[names[n]]
        levels = {(k, s): amplitude_rng.randint(12, 24) for k in range(m.N_BEAMS) for s in range(m.SUBBANDS)}

        def scene(s):
            return [(direction(k, select, s), levels[(k, s)]) for k in sorted(busy_sets[n][s])], 8
        return scene

    quiet = Run("quiet", seed=31)
    quiet.window(length, lambda s: ([], 8))
    floors = {}
    for select in selects.values():
        floors.update(floors_from(dry_run(quiet.lines, select, codebook, length)[0].logs, select, [32] * m.PAIRS))

    run.write(m.WINDOW_LENGTH, length)
    run.write(m.FLOOR_CONTROL, (0x7FF << 16) | 4)
    run.load_words(codebook, [selects["A"], selects["B"]])
    for address, word in floors.items():
        run.write(address, word)
    run.configure(selects["A"], coverages[0])
    run.write(m.COMMIT, 1)

    # pending before the stream runs, so every probe is determined
    run.read(m.STATUS, 1)
    run.read(m.COMMIT, 1)
    run.write(m.select_address(0), 9, expect=m.ERROR)
    run.write(m.coverage_address(2, 1), 0x12345678, expect=m.ERROR)
    run.write(m.COMMIT, 1, expect=m.ERROR)
    run.read(m.select_address(0), 0xF)
    run.read(m.coverage_address(2, 1))

    for n in range(windows):
        run.window(length, scene_for(n))
    run.add(start=True, end=True, subband=3, iq=sample_iq([], 8, run.phase_rng, run.noise_rng))
    run.release()

    # one commit in every window, alternating the selection, taken by the next start flag
    for n in range(1, windows + 1):
        run.wait_commit_applied()
        for k in range(m.N_BEAMS):
            run.write(m.select_address(k), selects[names[n]][k])
        run.write_coverage(coverages[n - 1], coverages[n])
        run.write(m.COMMIT, 1)

    # The last window of the loop is decided with set B from the holding set, although the
    # one-vector window right after it has already loaded set A. In the gap that follows, a
    # new pending commit is probed with shadow writes at several offsets.
    run.wait_strobes(windows + 1)
    run.write(m.COMMIT, 1)
    run.read(m.STATUS, 1)
    for n, cycles in enumerate((0, 1, 2, 3, 5, 8, 13)):
        run.wait_hclk(cycles)
        if n % 2:
            run.write(m.coverage_address(n % 4, n % 2), 0xA5A5A5A5, expect=m.ERROR)
        else:
            run.write(m.select_address(n % 4), 15, expect=m.ERROR)
    run.write(m.COMMIT, 1, expect=m.ERROR)
    run.read(m.COMMIT, 1)
    for k in range(m.N_BEAMS):
        run.read(m.select_address(k), 0xF)
    run.read(m.coverage_address(1, 1))
    run.read(m.coverage_address(3, 1))
    run.idle_until_script()

    run.window(length, scene_for(windows))
    run.idle(20)
    run.wait_strobes(windows + 2)
    run.wait_hclk(50)
    run.read(m.STATUS, 1)
    run.read_status()
    run.read_floors(selects["A"], selects["B"])
    run.read_history(windows - 1, windows)

    decided = [d for d in run.engine.decisions if d.well_formed]
    committed = [(selects[name], coverage) for name, coverage in zip(names, coverages)]
    if [(d.config.select, d.config.coverage) for d in decided] != committed:
        raise RuntimeError("commit: a window is decided with another set than the one committed for it")
    for d, busy in zip(decided, busy_sets):
        if any(d.busy[k][s] != (k in busy[s]) for k in range(m.N_BEAMS) for s in range(m.SUBBANDS)):
            raise RuntimeError(f"commit: window {d.index} is not busy where its sources are")
    blocks, passes = merge_cases(decided[:len(paired)])
    everything = m.TX_BEAMS * m.SUBBANDS * m.N_BEAMS
    if len(blocks) != everything or len(passes) != everything:
        raise RuntimeError(f"commit: the paired windows leave {everything - len(blocks)} blocking and "
                           f"{everything - len(passes)} passing cases of the merge")
    single, uncovered = set(), set()
    for d in decided:
        for t in range(m.TX_BEAMS):
            covering = [k for k in range(m.N_BEAMS) if (d.config.coverage[k] >> t) & 1]
            if not covering:
                uncovered.add(t)
            elif len(covering) == 1 and (d.mask >> (8 * t)) & 0xFF:
                single.add((t, covering[0]))
    if len(uncovered) != m.TX_BEAMS or len(single) != m.TX_BEAMS * m.N_BEAMS:
        raise RuntimeError("commit: some transmit beam is never uncovered, or never granted through a single beam")
    run.notes.append("merge: every sensing beam blocks and passes every transmit beam in every subband, and "
                     "every transmit beam is granted through each single beam and is once uncovered")
    labels = iter(names)
    run.notes.append("sets by decision " + "".join(next(labels) if d.well_formed else "-" for d in run.engine.decisions))
    busy, pairs = busy_count(run.engine.decisions)
    run.notes.append(f"{busy} of {pairs} pair decisions busy")
    return run


def build_floor():
    run = Run("floor", seed=41)
    select = (1, 4, 9, 15)
    coverage = tuple(band_mask(16 * k, 16 * k + 15) for k in range(m.N_BEAMS))
    windows = 96
    step_at = 10
    settle = 5 * 8
    tone_pair, up_pair, down_pair, rising_pair = (0, 1), (1, 2), (2, 3), (3, 4)

    # Subband 6 carries fixed vectors without noise. Pair 0,6 sees exactly its threshold,
    # pair 2,6 sees the threshold that its floor gives only when rounded, and pair 1,6 has a
    # weak weight word so that its energy stays below 1024. Pair 3,6 drops 1.7 dB with no
    # margin, so it turns busy in the window after its floor comes within one threshold step.
    equal_pair, rounding_pair, small_pair, falling_pair = (0, 6), (2, 6), (1, 6), (3, 6)

    def codebook(k, sel, s):
        return dft_word((s + k) % 4, 4 if (k, s) == small_pair else 64)

    def direction(pair):
        k, s = pair
        return (s + k) % 4

    def entry_of(pair):
        k, s = pair
        return m.floor_address(m.BANK_BEAMS * k + select[k], s)

    def rising_amplitude(w):
        if w < 4:
            return 30
        return min(100, round(30 * 10 ** (0.25 * (w - 3) / 20)))

    def scene_for(w, tone=True):
        def scene(s):
            sources = []
            if s == tone_pair[1] and tone:
                sources.append((direction(tone_pair), 22))
            if s == up_pair[1]:
                sources.append((direction(up_pair), 16 if w < step_at else 36))
            if s == down_pair[1]:
                sources.append((direction(down_pair), 40 if w < step_at else 18))
            if s == rising_pair[1]:
                sources.append((direction(rising_pair), rising_amplitude(w)))
            if s == equal_pair[1]:
                falling = 16 if w < step_at else 13
                return [(direction(equal_pair), 8, 0), (direction(rounding_pair), 8, 0),
                        (direction(small_pair), 5, 0), (direction(falling_pair), falling, 0)], 0
            return sources, 20 if s == tone_pair[1] else 3
        return scene

    # floors at the first window's levels, and the tone pair at its noise alone
    probe = Run("probe", seed=41)
    probe.window(64, scene_for(0, tone=False))
    first = dry_run(probe.lines, select, codebook, 64)[0]
    logs = first.logs
    margins = [64] * m.PAIRS
    for (k, s), margin in ((tone_pair, 32), (up_pair, 96), (down_pair, 32), (rising_pair, 32),
                           (equal_pair, 0), (rounding_pair, 0), (falling_pair, 0)):
        margins[8 * k + s] = margin
    floors = floors_from(logs, select, margins)
    floors[entry_of(rounding_pair)] -= 4096
    ceiling = (logs[8 * rising_pair[0] + rising_pair[1]] >> 5) + 64

    run.write(m.WINDOW_LENGTH, 64)
    run.write(m.FLOOR_CONTROL, (ceiling << 16) | 3)
    run.load_words(codebook, [select])
    for address, word in floors.items():
        run.write(address, word)
    run.configure(select, coverage)
    run.write(m.COMMIT, 1)
    run.release()

    checkpoints = {step_at - 1: False, step_at + settle - 1: False, windows - 1: True}
    for w in range(windows):
        run.window(64, scene_for(w))
        if w in checkpoints:
            run.wait_strobes(w + 1)
            run.wait_hclk(50)
            if checkpoints[w]:
                run.read_status()
                run.read_floors(select)
                run.read_history(w)
                bits = run.read_history_spread([*range(16), 16, 32, 48, 64, 80])
            else:
                for pair in (tone_pair, up_pair, down_pair, rising_pair):
                    run.read(entry_of(pair))
            run.idle_until_script()

    # what the run must show, checked on the model before the files are written
    decisions = run.engine.decisions

    def floor_at(w, pair):
        (word,) = decisions[w].floors[m.floor_index(m.BANK_BEAMS * pair[0] + select[pair[0]], pair[1])]
        return word & 0xFFFFFF

    tone_index = 8 * tone_pair[0] + tone_pair[1]
    tone_start = floors[entry_of(tone_pair)] & 0xFFFFFF
    if not all(d.busy[tone_pair[0]][tone_pair[1]] for d in decisions):
        raise RuntimeError("floor: the tone pair is idle in some window")
    if any(floor_at(w, tone_pair) != tone_start for w in range(windows)):
        raise RuntimeError("floor: the tone pair's floor moved")
    tone_db = 10 * math.log10(decisions[0].energies[tone_index] / first.energies[tone_index])
    run.notes.append(f"tone {tone_db:.1f} dB over its floor, busy in all {windows} windows, floor unchanged")

    for name, pair in (("step up", up_pair), ("step down", down_pair)):
        index = 8 * pair[0] + pair[1]
        level = decisions[step_at + settle - 1].logs[index] << 8
        error = db(abs(floor_at(step_at + settle - 1, pair) - level) / (1 << 18))
        jump = 10 * math.log10(decisions[step_at].energies[index] / decisions[step_at - 1].energies[index])
        if error > 0.2 or any(d.busy[pair[0]][pair[1]] for d in decisions):
            raise RuntimeError(f"floor: {name} pair off by {error:.2f} dB or busy")
        run.notes.append(f"{name} of {jump:.2f} dB: floor within {error:.3f} dB after {settle} windows (k = 3)")

    equal = 8 * equal_pair[0] + equal_pair[1]
    rounding = 8 * rounding_pair[0] + rounding_pair[1]
    small = 8 * small_pair[0] + small_pair[1]
    for d in decisions:
        (threshold,) = d.thresholds[equal]
        if d.energies[equal] != threshold or d.busy[equal_pair[0]][equal_pair[1]]:
            raise RuntimeError("floor: pair 0,6 is not held at its threshold")
        (threshold,) = d.thresholds[rounding]
        if d.energies[rounding] != threshold or not 0 < d.energies[small] < 1024:
            raise RuntimeError("floor: subband 6 energies are not where they should be")
    run.notes.append(f"subband 6: energy equal to the threshold in every window, small energy {decisions[0].energies[small]}")
    falling = [d.busy[falling_pair[0]][falling_pair[1]] for d in decisions]
    if True not in falling or not all(falling[falling.index(True):]):
        raise RuntimeError("floor: pair 3,6 does not turn busy for good")
    run.notes.append(f"pair 3,6 idle until window {falling.index(True) - 1}, then busy")

    busy = [d.busy[rising_pair[0]][rising_pair[1]] for d in decisions]
    first_busy = busy.index(True)
    at_ceiling = [floor_at(w, rising_pair) == ceiling << 13 for w in range(windows)]
    first_ceiling = at_ceiling.index(True)
    if not all(busy[first_busy:]) or not all(at_ceiling[first_ceiling:]) or first_ceiling >= first_busy:
        raise RuntimeError("floor: the rising occupant does not stop at the ceiling and then turn busy")
    run.notes.append(f"rising occupant: floor at the ceiling from window {first_ceiling}, busy from window {first_busy}")
    run.notes.append(f"history read back with each of the {bits} row address bits used both ways in every bank")
    return run


def build_history():
    run = Run("history", seed=53)
    select = (3, 7, 12, 0)
    coverage = tuple(band_mask(16 * k, 16 * k + 15) for k in range(m.N_BEAMS))
    windows = 136

    def codebook(k, sel, s):
        return dft_word((s + k) % 4, 64)

    # levels that change from window to window, so that rows differ in every bank
    def scene_for(w):
        def scene(s):
            return [((s + w) % 4, 10 + (7 * w + 3 * s) % 40)], 3 + (w + s) % 5
        return scene

    run.write(m.WINDOW_LENGTH, 64)
    run.load_words(codebook, [select])
    for k in range(m.N_BEAMS):
        for s in range(m.SUBBANDS):
            run.write(m.floor_address(m.BANK_BEAMS * k + select[k], s), entry_word(40 << 10, 64))
    run.configure(select, coverage)
    run.write(m.COMMIT, 1)
    run.release()

    for w in range(windows):
        run.window(64, scene_for(w))
    run.wait_strobes(windows)
    run.wait_hclk(50)
    run.read_status()
    run.read_floors(select)
    run.read_history_bursts(windows - 1, 128)
    bits = run.read_history_spread([*range(16), 16, 32, 64, 128, 129, 130, 131, 132, 133, 134])
    run.idle_until_script()

    rows = sorted({row for _, row in run.engine.history})
    if rows[-1] != windows - 1 or bits != 8:
        raise RuntimeError(f"history: rows up to {rows[-1]}, {bits} row address bits")
    run.notes.append(f"{windows} windows, history rows 0 to {rows[-1]}, row address bit 7 used both ways in every bank")
    return run


def build_rmw():
    run = Run("rmw", seed=51)
    select = (5, 10, 14, 7)
    coverage = tuple(band_mask(16 * k, 16 * k + 15) for k in range(m.N_BEAMS))
    length = 256
    windows = 14
    collisions = {n: (n % 4, (3 * n + 1) % 8) for n in range(1, 9)}
    raised = {}

    codebook = varied_codebook(lambda k, sel, s: (s + k + sel) % 4, 52)

    def pair_direction(k, s):
        return (s + k + select[k]) % 4

    def scene_for(w):
        def scene(s):
            sources = []
            for k in range(m.N_BEAMS):
                amplitude = 12 + 3 * ((s + k) % 4)
                if (k, s) in raised and w >= raised[(k, s)]:
                    amplitude = round(amplitude * 10 ** (4.5 / 20))
                sources.append((pair_direction(k, s), amplitude))
            return sources, 2
        return scene

    for n, pair in collisions.items():
        raised[pair] = n + 3

    probe = Run("probe", seed=51)
    probe.window(length, scene_for(0))
    logs = dry_run(probe.lines, select, codebook, length)[0].logs
    floors = floors_from(logs, select, [64] * m.PAIRS)

    run.write(m.WINDOW_LENGTH, length)
    run.write(m.FLOOR_CONTROL, (0x7FF << 16) | 4)
    run.load_words(codebook, [select])
    for address, word in floors.items():
        run.write(address, word)
    run.configure(select, coverage)
    run.write(m.COMMIT, 1)
    for w in range(windows):
        run.window(length, scene_for(w))
    run.idle(20)
    run.release()

    # A write of margin 1.0 lands during the floor update of window n, at a later offset each
    # time. Both orders keep window n + 1 idle, and from window n + 3 the pair is busy only
    # if the write survived.
    for n, (k, s) in collisions.items():
        run.wait_strobes(n + 1)
        run.wait_hclk(2 * (n - 1))
        address = m.floor_address(m.BANK_BEAMS * k + select[k], s)
        (current,) = run.engine.floors[(address - m.FLOOR_BASE) >> 2]
        word = (32 << 24) | ((current & 0xFFFFFF) + (1 << 16))
        run.write_racing(address, word)
        run.read(address, race=run.engine.last_close_line())

    run.wait_strobes(windows)
    run.wait_hclk(50)
    run.read_status()
    run.read_floors(select)

    decisions = run.engine.decisions
    for n, (k, s) in collisions.items():
        states = [d.busy[k][s] for d in decisions]
        if any(states[:n + 3]) or not all(states[n + 3:]):
            raise RuntimeError(f"rmw: pair {k},{s} does not turn busy at window {n + 3}")
    run.notes.append(f"{len(collisions)} floor writes raced updates at offsets of 0 to {2 * (len(collisions) - 1)} hclk")
    return run


def build_weights():
    run = Run("weights", seed=61)
    select = (2, 3, 4, 5)
    coverage = tuple(band_mask(16 * k, 16 * k + 15) for k in range(m.N_BEAMS))

    def codebook(k, sel, s):
        return dft_word((s + k) % 4, 64)

    def scene(s):
        return [(s % 4, 20)], 6

    quiet = Run("quiet", seed=61)
    quiet.window(64, lambda s: ([], 6))
    floors = floors_from(dry_run(quiet.lines, select, codebook, 64)[0].logs, select, [32] * m.PAIRS)

    run.write(m.WINDOW_LENGTH, 64)
    run.load_words(codebook, [select])
    for address, word in floors.items():
        run.write(address, word)
    run.configure(select, coverage)
    run.write(m.COMMIT, 1)
    run.release()

    def address_of(k, s, half):
        return m.weight_address(k, m.weight_word_index(select[k], s), half)

    def rewrite(k, s, word, full_check):
        low, high = word & WORD, word >> 32
        run.write(address_of(k, s, 0), low)
        if full_check:
            run.read(address_of(k, s, 0))
            run.read(address_of(k, s, 1))
        run.write(address_of(k, s, 1), high)
        run.read(address_of(k, s, 0))
        run.read(address_of(k, s, 1))

    def between_windows(count):
        run.wait_strobes(count)
        run.wait_hclk(4)

    run.window(64, scene)
    between_windows(1)

    # beam 0 turns away from the sources in subbands 0 to 3 and beam 1 turns toward them
    for s in range(4):
        rewrite(0, s, dft_word((s + 1) % 4, 64), full_check=s < 2)
        rewrite(1, s, dft_word(s % 4, 64), full_check=False)
    run.idle_until_script()
    run.window(64, scene)
    between_windows(2)

    # the staging register is shared by all banks
    mixed_low = dft_word(2, 90) & WORD
    run.write(address_of(2, 5, 0), mixed_low)
    run.write(address_of(3, 6, 1), dft_word(1, 70) >> 32)
    run.read(address_of(3, 6, 0))
    run.read(address_of(3, 6, 1))
    run.read(address_of(2, 5, 0))
    run.read(address_of(2, 5, 1))
    rewrite(2, 5, dft_word(1, 90), full_check=False)
    run.idle_until_script()
    run.window(64, scene)
    between_windows(3)

    # patterns with unrelated halves in beams 2 and 3
    for s in range(4, 8):
        low = dft_word(s % 4, 100) & WORD
        high = dft_word((s + 2) % 4, 40) >> 32
        rewrite(2, s, (high << 32) | low, full_check=s == 4)
        rewrite(3, s, (dft_word(s % 4, 30) >> 32 << 32) | (dft_word((s + 1) % 4, 110) & WORD), full_check=False)
    run.idle_until_script()
    run.window(64, scene)
    run.window(64, scene)
    run.idle(20)
    run.wait_strobes(5)
    run.wait_hclk(50)
    run.read_status()
    run.read_floors(select)
    run.read_history(4)

    masks = [d.mask for d in run.engine.decisions]
    changes = [bin(a ^ b).count("1") for a, b in zip(masks, masks[1:])]
    if not all(changes[:3]):
        raise RuntimeError("weights: a weight change leaves the grants as they were")
    run.notes.append(f"grant bits changed between windows {changes}")
    return run


def build_errors():
    run = Run("errors", seed=71)
    select = (1, 2, 3, 4)
    coverage = (band_mask(0, 23), band_mask(16, 39), band_mask(32, 55), band_mask(48, 63))

    def codebook(k, sel, s):
        return dft_word((k + s) % 4, 64)

    def scene(s):
        return [((s + 1) % 4, 18)], 8

    quiet = Run("quiet", seed=71)
    quiet.window(64, lambda s: ([], 8))
    floors = floors_from(dry_run(quiet.lines, select, codebook, 64)[0].logs, select, [32] * m.PAIRS)

    # values before any error
    run.read(m.ID)
    run.read(m.WINDOW_LENGTH, 0x1FFF)
    run.read(m.FLOOR_CONTROL, 0x07FF000F)
    run.read(m.COMMIT, 1)
    run.read(m.STATUS, 1)
    run.read_status()

    run.write(m.WINDOW_LENGTH, 4096)
    run.read(m.WINDOW_LENGTH, 0x1FFF)
    run.write(m.WINDOW_LENGTH, 64)
    run.write(m.FLOOR_CONTROL, (0x500 << 16) | 13)
    run.write(m.FLOOR_CONTROL, (0x600 << 16) | 5)
    run.load_words(codebook, [select])
    for address, word in floors.items():
        run.write(address, word)
    run.configure(select, coverage)

    floor_address = m.floor_address(m.BANK_BEAMS * 0 + select[0], 0)
    run.write(m.floor_address(63, 7), 0x20123456)
    weight_address = m.weight_address(1, m.weight_word_index(select[1], 3), 1)

    # other sizes than a word
    for size in (0, 1, 3, 4):
        run.write(m.WINDOW_LENGTH, 128, expect=m.ERROR, size=size)
        run.read(m.WINDOW_LENGTH, 0x1FFF)
    run.write(floor_address, 0x11223344, expect=m.ERROR, size=0)
    run.read(floor_address)
    run.write(weight_address, 0x55667788, expect=m.ERROR, size=1)
    run.read(weight_address)
    run.write(m.select_address(2), 9, expect=m.ERROR, size=0)
    run.read(m.select_address(2), 0xF)

    # unaligned
    for offset in (1, 2, 3):
        run.write(m.WINDOW_LENGTH + offset, 256, expect=m.ERROR)
        run.read(m.WINDOW_LENGTH, 0x1FFF)
    run.write(floor_address + 2, 0x01020304, expect=m.ERROR)
    run.read(floor_address)
    run.write(m.coverage_address(1, 0) + 1, 0xFFFFFFFF, expect=m.ERROR)
    run.read(m.coverage_address(1, 0))

    # unmapped, each followed by a read of where a short decode would land
    unmapped = [(0x0020, m.ID), (0x003C, m.DROP_COUNT), (0x0060, m.select_address(0)),
                (0x00C0, m.coverage_address(0, 0)), (0x0100, m.ID), (0x0FFC, m.coverage_address(3, 1)),
                (0x2800, floor_address), (0x3FFC, m.floor_address(63, 7)),
                (0x9000, m.weight_address(0, m.weight_word_index(select[0], 0), 0)), (0xFFFC, m.ID)]
    for address, alias in unmapped:
        run.write(address, 0xDEADBEEF, expect=m.ERROR)
        run.read_error(address)
        run.read(alias, 0xFFFF if alias == m.DROP_COUNT else WORD)

    # bank index beyond N_BEAMS
    for address, alias in ((m.select_address(m.N_BEAMS), m.select_address(0)),
                           (m.coverage_address(m.N_BEAMS, 0), m.coverage_address(0, 0)),
                           (m.coverage_address(m.N_BEAMS, 1), m.coverage_address(0, 1))):
        run.write(address, 0x0000000B, expect=m.ERROR)
        run.read_error(address)
        run.read(alias, 0xF if alias == m.select_address(0) else WORD)
    run.read_error(m.history_address(m.N_BEAMS, 0, 0))

    # read-only registers
    run.write(m.ID, 0, expect=m.ERROR)
    run.read(m.ID)
    run.write(m.STATUS, 1, expect=m.ERROR)
    run.read(m.STATUS, 1)
    run.read(m.COMMIT, 1)
    for address in (m.WINDOW_COUNT, m.MALFORMED_COUNT, m.DROP_COUNT):
        run.write(address, 0x00000005, expect=m.ERROR)
    run.read_status()

    # out-of-range fields
    for value in (0, 63, 4097, 0x1FFF):
        run.write(m.WINDOW_LENGTH, value, expect=m.ERROR)
        run.read(m.WINDOW_LENGTH, 0x1FFF)
    for shift in (14, 15):
        run.write(m.FLOOR_CONTROL, (0x100 << 16) | shift, expect=m.ERROR)
        run.read(m.FLOOR_CONTROL, 0x07FF000F)

    # commit pending
    run.write(m.COMMIT, 0)
    run.read(m.STATUS, 1)
    run.write(m.COMMIT, 1)
    run.read(m.STATUS, 1)
    run.write(m.select_address(3), 0, expect=m.ERROR)
    run.write(m.coverage_address(0, 1), 0xFFFFFFFF, expect=m.ERROR)
    run.write(m.COMMIT, 1, expect=m.ERROR)
    run.read(m.select_address(3), 0xF)
    run.read(m.coverage_address(0, 1))

    # a window shows the configuration intact, and its floor update the shift of 5
    run.window(64, scene)
    run.idle(20)
    run.release()
    run.wait_strobes(1)
    run.wait_hclk(50)
    run.read(m.STATUS, 1)
    run.read_status()
    run.read_floors(select)
    run.read_history(0)
    run.write(m.history_address(2, 0, 1), 0, expect=m.ERROR)
    run.read(m.history_address(2, 0, 1))
    run.write(m.history_address(m.N_BEAMS, 0, 0), 0x1234, expect=m.ERROR)
    run.read(m.history_address(0, 0, 0))
    run.write(m.floor_address(m.BANK_BEAMS * 3 + select[3], 6) + 1, 0, expect=m.ERROR)
    run.read(m.floor_address(m.BANK_BEAMS * 3 + select[3], 6))
    return run


BUILDERS = {
    "workload": build_workload,
    "framing": build_framing,
    "commit": build_commit,
    "floor": build_floor,
    "history": build_history,
    "rmw": build_rmw,
    "weights": build_weights,
    "errors": build_errors,
}


README = """\
Model-based test cases
======================

Every folder here holds the case files of one model-based testbench run. They are generated
by ``model/gen_cases.py`` from the reference model in ``model/lbt_model.py`` and must not be
edited by hand. After a change to the model or the generator, regenerate them and commit the
result::

   python3 model/gen_cases.py

``python3 model/gen_cases.py --check`` regenerates into a scratch folder and fails if any
file here differs, and ``python3 model/lbt_model.py replay tests/cases/*/`` re-runs the
committed files through the model. Both need only Python 3 and its standard library.

.. list-table::
   :header-rows: 1

   * - run
     - purpose
     - lines
     - decisions
     - AHB lines
     - core cycles (estimate)
{rows}
"""

PURPOSE = {
    "workload": "four 2,048-vector windows back to back at the full sample rate, new coverage for each, all history read back",
    "framing": "short, long, unterminated and unopened windows, stray flags, FIFO overflow",
    "commit": "a commit before every window, paired complementary coverage, holding set, ERROR while a commit is pending",
    "floor": "tone that stays busy, 7 dB steps at k = 3, rising occupant against the ceiling, history rows on row address bits 0 to 6",
    "history": "136 windows of 64 vectors, so that rows 128 and up are written, history read back with row address bit 7 both ways and as bursts (NONSEQ, then SEQ)",
    "rmw": "floor writes racing the floor update",
    "weights": "weight words rewritten between windows, shared staging register",
    "errors": "every ERROR case, each followed by a read",
}


def generate(folder, names):
    summaries = []
    for name in names:
        run = BUILDERS[name]()
        summaries.append(run.finish(folder / name))
    if set(names) == set(BUILDERS):
        rows = ""
        for s in summaries:
            rows += (f"   * - {s['name']}\n     - {PURPOSE[s['name']]}\n     - {s['lines']}\n"
                     f"     - {s['decisions']}\n     - {s['ahb']}\n     - {s['cycles']}\n")
        (folder / "README.rst").write_text(README.format(rows=rows))
    return summaries


def framing_drops_are_free():
    """The framing files must not depend on where the FIFO drops vectors in the overflow burst."""
    reference = None
    for pattern in (None, (8, 3), (12, 4), (20, 5), (30, 6), (40, 4), (45, 8), (58, 1)):
        with tempfile.TemporaryDirectory() as scratch:
            build_framing(pattern).finish(Path(scratch))
            contents = {name: (Path(scratch) / name).read_text() for name in ("grants.hex", "windows.hex", "ahb.hex")}
        if reference is None:
            reference = contents
        elif contents != reference:
            return False
    return True


def main(argv=None):
    parser = argparse.ArgumentParser(description="generate the model-based test cases")
    parser.add_argument("runs", nargs="*", default=list(BUILDERS), help="runs to generate (default all)")
    parser.add_argument("--check", action="store_true", help="compare with the committed files instead of writing")
    parser.add_argument("--output", type=Path, default=CASES)
    args = parser.parse_args(argv)
    names = args.runs
    unknown = [n for n in names if n not in BUILDERS]
    if unknown:
        parser.error(f"unknown runs {unknown}")

    if not framing_drops_are_free():
        print("framing: the expected files depend on which vectors the FIFO drops")
        return 1

    if args.check:
        with tempfile.TemporaryDirectory() as scratch:
            scratch = Path(scratch)
            generate(scratch, names)
            stale = []
            for name in names:
                for file in ("meta.hex", "vectors.hex", "grants.hex", "windows.hex", "ahb.hex"):
                    committed = args.output / name / file
                    if not committed.exists() or not filecmp.cmp(scratch / name / file, committed, shallow=False):
                        stale.append(f"{name}/{file}")
            if set(names) == set(BUILDERS):
                committed = args.output / "README.rst"
                if not committed.exists() or committed.read_text() != (scratch / "README.rst").read_text():
                    stale.append("README.rst")
        if stale:
            print("stale case files: " + ", ".join(stale))
            return 1
        print(f"case files up to date: {', '.join(names)}")
        return 0

    for s in generate(args.output, names):
        print(f"{s['name']:9} {s['lines']:6} lines {s['decisions']:4} decisions ({s['well_formed']} well formed) "
              f"{s['ahb']:4} AHB lines  about {s['cycles']} core cycles")
        for note in s["notes"]:
            print(f"          {note}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
