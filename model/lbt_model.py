#!/usr/bin/env python3
"""Bit-exact transaction-level reference model of lbt_engine."""

import argparse
import sys
from dataclasses import dataclass, field
from pathlib import Path

N_BEAMS = 4
SUBBANDS = 8
STREAMS = 4
BANK_BEAMS = 16
CODEBOOK_BEAMS = BANK_BEAMS * N_BEAMS
TX_BEAMS = 64
PAIRS = N_BEAMS * SUBBANDS
HISTORY_ROWS = 256

ACC_MAX = (1 << 44) - 1
WORD = 0xFFFFFFFF

WINDOW_DEFAULT = 2048
WINDOW_MIN = 64
WINDOW_MAX = 4096
SHIFT_MAX = 13
FLOOR_CONTROL_RESET = 0x07FF000A
ID_VALUE = 0x4C425400 | N_BEAMS
DROP_MAX = 65535

# register map
ID = 0x0000
WINDOW_LENGTH = 0x0004
FLOOR_CONTROL = 0x0008
COMMIT = 0x000C
STATUS = 0x0010
WINDOW_COUNT = 0x0014
MALFORMED_COUNT = 0x0018
DROP_COUNT = 0x001C
SELECT_BASE = 0x0040
COVERAGE_BASE = 0x0080
WEIGHT_BASE = 0x1000
FLOOR_BASE = 0x2000
HISTORY_BASE = 0x4000

# The memory map leaves room for four weight banks below the floor tables, so a fifth
# beam needs a new map before this model can follow it.
assert WEIGHT_BASE + 0x400 * N_BEAMS <= FLOOR_BASE

OKAY = "OKAY"
ERROR = "ERROR"


class Undetermined(Exception):
    """Raised when a checked outcome depends on timing or on memory never loaded."""


def select_address(k):
    return SELECT_BASE + 4 * k


def coverage_address(k, half):
    return COVERAGE_BASE + 8 * k + 4 * half


def weight_address(k, word, half):
    return WEIGHT_BASE + 0x400 * k + 8 * word + 4 * half


def floor_index(beam, subband):
    return 8 * beam + subband


def floor_address(beam, subband):
    return FLOOR_BASE + 4 * floor_index(beam, subband)


def history_address(k, row, j):
    return HISTORY_BASE + 0x1000 * k + 16 * row + 4 * j


def weight_word_index(select, subband):
    return (select << 3) | subband


def pair_entry(k, select, subband):
    return floor_index(BANK_BEAMS * k + select, subband)


# formulas of the decision section

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate16(value):
    return max(-32768, min(32767, value))


def beam_output(weight, iq):
    sum_i = 0
    sum_q = 0
    for s in range(STREAMS):
        w_i = signed(weight >> (16 * s), 8)
        w_q = signed(weight >> (16 * s + 8), 8)
        x_i = signed(iq >> (16 * s), 8)
        x_q = signed(iq >> (16 * s + 8), 8)
        sum_i += w_i * x_i - w_q * x_q
        sum_q += w_i * x_q + w_q * x_i
    return saturate16((sum_i + 4) >> 3), saturate16((sum_q + 4) >> 3)


def vector_energy(weight, iq):
    y_i, y_q = beam_output(weight, iq)
    return y_i * y_i + y_q * y_q


def mitchell_log(energy):
    if energy == 0:
        return 0
    if energy < 0 or energy > ACC_MAX:
        raise ValueError(f"energy {energy} outside 44 bits")
    n = energy.bit_length() - 1
    if n >= 10:
        fraction = (energy >> (n - 10)) & 0x3FF
    else:
        fraction = (energy << (10 - n)) & 0x3FF
    return (n << 10) | fraction


def threshold(entry):
    margin = entry >> 24
    floor = entry & 0xFFFFFF
    floor_res = min((floor + 4096) >> 13, 2047)
    t = floor_res + margin
    if (t >> 5) >= 44:
        return ACC_MAX
    return ((32 + (t & 31)) << (t >> 5)) >> 5


def floor_update(entry, log_energy, shift, ceiling):
    margin = entry >> 24
    floor = entry & 0xFFFFFF
    d = (log_energy << 8) - floor
    if shift == 0:
        step = d
    else:
        step = (d + (1 << (shift - 1))) >> shift
    new_floor = min(floor + step, ceiling << 13)
    if not 0 <= new_floor < (1 << 24):
        raise ValueError(f"floor update left the field: {new_floor}")
    return (margin << 24) | new_floor


def grant_mask(busy, coverage):
    """busy[k][s] is True, False or None (unknown); an unknown that decides a bit raises."""
    mask = 0
    for t in range(TX_BEAMS):
        covering = [k for k in range(N_BEAMS) if (coverage[k] >> t) & 1]
        if not covering:
            continue
        for s in range(SUBBANDS):
            states = [busy[k][s] for k in covering]
            if True in states:
                continue
            if None in states:
                raise Undetermined(f"grant of transmit beam {t} subband {s} depends on an unknown pair")
            mask |= 1 << (8 * t + s)
    return mask


@dataclass(frozen=True)
class ConfigSet:
    select: tuple = (0,) * N_BEAMS
    coverage: tuple = (0,) * N_BEAMS


@dataclass
class Window:
    line: int
    config: ConfigSet
    thresholds: list
    count: int = 0
    gap: bool = False
    energies: list = field(default_factory=lambda: [0] * PAIRS)


@dataclass
class Decision:
    index: int
    well_formed: bool
    line: int
    mask: int
    open_line: int
    thresholds: list
    energies: list = None
    logs: list = None
    busy: list = None
    config: ConfigSet = None
    history_row: int = None
    floors: dict = None


class Engine:
    """Registers, configuration sets, memories and window framing as software and the grant port see them.

    Unknown memory contents are kept as None, and a floor entry holds the set of words it can hold
    when an AHB write raced a floor update (the interface document leaves that order free).
    """

    def __init__(self):
        self.window_length = WINDOW_DEFAULT
        self.shift = FLOOR_CONTROL_RESET & 0xF
        self.ceiling = (FLOOR_CONTROL_RESET >> 16) & 0x7FF
        self.pending = False
        self.window_count = 0
        self.malformed_count = 0
        self.drop_count = 0
        self.shadow = ConfigSet()
        self.active = ConfigSet()
        self.holding = ConfigSet()
        self.decision_set = ConfigSet()
        self.staging = 0
        self.weights = {}
        self.floors = {}
        self.history = {}
        self.prefetch_extra = {}
        self.last_updates = {}
        self.updated_entries = set()
        self.window = None
        self.gap_pending = False
        self.line = 0
        self.decisions = []
        self.events = []

    # AHB side

    def decode(self, address):
        if address < 0x100:
            if address in (ID, WINDOW_LENGTH, FLOOR_CONTROL, COMMIT, STATUS,
                           WINDOW_COUNT, MALFORMED_COUNT, DROP_COUNT):
                return ("register", address)
            if SELECT_BASE <= address < SELECT_BASE + 4 * N_BEAMS:
                return ("select", (address - SELECT_BASE) // 4)
            if COVERAGE_BASE <= address < COVERAGE_BASE + 8 * N_BEAMS:
                offset = address - COVERAGE_BASE
                return ("coverage", (offset // 8, (offset // 4) & 1))
            return None
        if WEIGHT_BASE <= address < WEIGHT_BASE + 0x400 * N_BEAMS:
            offset = address - WEIGHT_BASE
            return ("weight", (offset // 0x400, (offset % 0x400) // 8, (offset // 4) & 1))
        if FLOOR_BASE <= address < FLOOR_BASE + 4 * SUBBANDS * CODEBOOK_BEAMS:
            return ("floor", (address - FLOOR_BASE) // 4)
        if HISTORY_BASE <= address < HISTORY_BASE + 0x1000 * N_BEAMS:
            offset = address - HISTORY_BASE
            return ("history", (offset // 0x1000, (offset % 0x1000) // 16, (offset // 4) & 3))
        return None

    def write(self, address, data, size=2):
        data &= WORD
        if size != 2 or address & 3:
            return ERROR
        target = self.decode(address)
        if target is None:
            return ERROR
        kind, where = target

        if kind == "register":
            if address == WINDOW_LENGTH:
                value = data & 0x1FFF
                if not WINDOW_MIN <= value <= WINDOW_MAX:
                    return ERROR
                self.window_length = value
                return OKAY
            if address == FLOOR_CONTROL:
                shift = data & 0xF
                if shift > SHIFT_MAX:
                    return ERROR
                self.shift = shift
                self.ceiling = (data >> 16) & 0x7FF
                return OKAY
            if address == COMMIT:
                if not data & 1:
                    return OKAY
                if self.pending:
                    return ERROR
                self.pending = True
                return OKAY
            return ERROR

        if kind in ("select", "coverage"):
            if self.pending:
                return ERROR
            select = list(self.shadow.select)
            coverage = list(self.shadow.coverage)
            if kind == "select":
                select[where] = data & 0xF
            else:
                k, half = where
                keep = 0xFFFFFFFF << (32 * (1 - half))
                coverage[k] = (coverage[k] & keep & ((1 << 64) - 1)) | (data << (32 * half))
            self.shadow = ConfigSet(tuple(select), tuple(coverage))
            return OKAY

        if kind == "weight":
            k, word, half = where
            if half == 0:
                self.staging = data
            else:
                self.weights[(k, word)] = (data << 32) | self.staging
            return OKAY

        if kind == "floor":
            self.floors[where] = frozenset([data])
            return OKAY

        return ERROR

    def write_racing_update(self, address, data):
        """Floor write that may land before or after the update of the last well-formed window."""
        kind, entry = self.decode(address)
        if kind != "floor":
            raise ValueError("only floor entries race an update")
        before = self.floors.get(entry)
        if entry in self.last_updates:
            log_energy, shift, ceiling = self.last_updates[entry]
            updated = floor_update(data, log_energy, shift, ceiling)
        else:
            updated = data
        self.floors[entry] = frozenset([data, updated])

        # the prefetch that follows the update can read the entry before the write lands
        if self.window is not None and self.window.line > self.last_close_line():
            for k in range(N_BEAMS):
                for s in range(SUBBANDS):
                    if pair_entry(k, self.window.config.select[k], s) == entry:
                        p = 8 * k + s
                        known = self.window.thresholds[p]
                        if known is not None:
                            self.window.thresholds[p] = known | {threshold(data), threshold(updated)}
        elif before is not None:
            self.prefetch_extra[entry] = before
        return OKAY

    def last_close_line(self):
        for decision in reversed(self.decisions):
            if decision.well_formed:
                return decision.line
        return -1

    def read(self, address, size=2):
        if size != 2 or address & 3:
            return ERROR, None
        target = self.decode(address)
        if target is None:
            return ERROR, None
        kind, where = target

        if kind == "register":
            value = {
                ID: ID_VALUE,
                WINDOW_LENGTH: self.window_length,
                FLOOR_CONTROL: (self.ceiling << 16) | self.shift,
                COMMIT: int(self.pending),
                STATUS: int(self.pending),
                WINDOW_COUNT: self.window_count,
                MALFORMED_COUNT: self.malformed_count,
                DROP_COUNT: self.drop_count,
            }[address]
            return OKAY, value
        if kind == "select":
            return OKAY, self.shadow.select[where]
        if kind == "coverage":
            k, half = where
            return OKAY, (self.shadow.coverage[k] >> (32 * half)) & WORD
        if kind == "weight":
            k, word, half = where
            value = self.weights.get((k, word))
            return OKAY, None if value is None else (value >> (32 * half)) & WORD
        if kind == "floor":
            return OKAY, self.floors.get(where)
        if kind == "history":
            k, row, j = where
            logs = self.history.get((k, row))
            if logs is None or logs[2 * j] is None or logs[2 * j + 1] is None:
                return OKAY, None
            return OKAY, logs[2 * j] | (logs[2 * j + 1] << 16)
        return ERROR, None

    # sample side, one call per stream line in presentation order

    def sample(self, valid, start, end, subband, iq, dropped=False):
        line = self.line
        self.line += 1
        if not valid:
            return []
        if dropped:
            self.drop_count = min(self.drop_count + 1, DROP_MAX)
            self.gap_pending = True
            self.events.append(("drop", line))
            return []
        gap = self.gap_pending
        self.gap_pending = False
        closed = []

        if start:
            if self.window is not None:
                closed.append(self.close(False, line))
            if self.pending:
                self.active = self.shadow
                self.pending = False
            self.open(line)
        elif self.window is None:
            return closed
        elif gap:
            # A gap on a start vector marks a drop ahead of the window, so only a gap on a
            # later vector spoils the window.
            self.window.gap = True

        self.accumulate(subband, iq)
        self.window.count += 1
        if end:
            well_formed = self.window.count == self.window_length and not self.window.gap
            closed.append(self.close(well_formed, line))
        elif self.window.count > self.window_length:
            closed.append(self.close(False, line))
        return closed

    def open(self, line):
        config = self.active
        thresholds = []
        for k in range(N_BEAMS):
            for s in range(SUBBANDS):
                entry = pair_entry(k, config.select[k], s)
                words = self.floors.get(entry)
                extra = self.prefetch_extra.get(entry)
                if words is None or None in words:
                    thresholds.append(None)
                    continue
                if extra is not None:
                    words = words | extra
                thresholds.append(frozenset(threshold(w) for w in words))
        self.prefetch_extra = {}
        self.window = Window(line=line, config=config, thresholds=thresholds)
        self.events.append(("open", line))

    def accumulate(self, subband, iq):
        window = self.window
        for k in range(N_BEAMS):
            p = 8 * k + subband
            weight = self.weights.get((k, weight_word_index(window.config.select[k], subband)))
            if weight is None or window.energies[p] is None:
                window.energies[p] = None
            else:
                window.energies[p] += vector_energy(weight, iq)

    def close(self, well_formed, line):
        window = self.window
        self.window = None
        index = len(self.decisions)
        self.events.append(("close", line, well_formed))

        if not well_formed:
            self.malformed_count = (self.malformed_count + 1) & WORD
            decision = Decision(index=index, well_formed=False, line=line, mask=0,
                                open_line=window.line, thresholds=window.thresholds)
            self.decisions.append(decision)
            return decision

        self.holding = self.active
        self.decision_set = self.holding
        config = self.decision_set
        energies = list(window.energies)
        for e in energies:
            if e is not None and e > ACC_MAX:
                raise ValueError("accumulator overflow")
        logs = [None if e is None else mitchell_log(e) for e in energies]

        busy = [[None] * SUBBANDS for _ in range(N_BEAMS)]
        for k in range(N_BEAMS):
            for s in range(SUBBANDS):
                p = 8 * k + s
                if energies[p] is None or window.thresholds[p] is None:
                    continue
                outcomes = {energies[p] > t for t in window.thresholds[p]}
                if len(outcomes) > 1:
                    raise Undetermined(f"window {index}: pair {k},{s} is busy with one racing floor value and idle with another")
                busy[k][s] = outcomes.pop()
        mask = grant_mask(busy, config.coverage)

        self.last_updates = {}
        for k in range(N_BEAMS):
            for s in range(SUBBANDS):
                p = 8 * k + s
                if busy[k][s] is not False:
                    if busy[k][s] is None:
                        entry = pair_entry(k, config.select[k], s)
                        if entry in self.floors:
                            self.floors[entry] = frozenset([None])
                    continue
                entry = pair_entry(k, config.select[k], s)
                self.floors[entry] = frozenset(
                    floor_update(w, logs[p], self.shift, self.ceiling) for w in self.floors[entry])
                self.last_updates[entry] = (logs[p], self.shift, self.ceiling)
                self.updated_entries.add(entry)

        row = self.window_count % HISTORY_ROWS
        for k in range(N_BEAMS):
            self.history[(k, row)] = tuple(logs[8 * k:8 * k + 8])
        self.window_count = (self.window_count + 1) & WORD

        decision = Decision(index=index, well_formed=True, line=line, mask=mask,
                            open_line=window.line, thresholds=window.thresholds,
                            energies=energies, logs=logs, busy=busy, config=config,
                            history_row=row, floors=dict(self.floors))
        self.decisions.append(decision)
        return decision


# sample FIFO

CORE_PERIOD_NS = 0.941
FIFO_DEPTH = 8


def fifo_drops(valid_lines, line_ns):
    """Estimates which valid lines an overrun FIFO drops; only timing-free outcomes may depend on it.

    A vector can leave three core cycles after its write and once per slot, and the writer sees
    the read pointer two sample cycles late.
    """
    drops = set()
    exits = []
    last_exit = float("-inf")
    for line, valid in enumerate(valid_lines):
        if not valid:
            continue
        written = (line + 1) * line_ns
        seen = sum(1 for t in exits if t <= written - 2 * line_ns)
        if len(exits) - seen >= FIFO_DEPTH:
            drops.add(line)
            continue
        last_exit = max(written + 3 * CORE_PERIOD_NS, last_exit + 2 * CORE_PERIOD_NS)
        exits.append(last_exit)
    return drops


# case files

def read_hex(path, bits):
    values = []
    for number, text in enumerate(Path(path).read_text().split("\n"), 1):
        text = text.strip()
        if not text:
            continue
        if len(text) != (bits + 3) // 4 or any(c not in "0123456789abcdefABCDEF" for c in text):
            raise ValueError(f"{path}:{number}: not a {bits}-bit hex value: {text!r}")
        values.append(int(text, 16))
    return values


def unpack_vector(line):
    return ((line >> 69) & 1, (line >> 67) & 1, (line >> 68) & 1, (line >> 64) & 7, line & ((1 << 64) - 1))


def replay(folder):
    """Re-run a case folder through the model with every AHB access at its script position."""
    folder = Path(folder)
    meta = read_hex(folder / "meta.hex", 32)
    vectors = read_hex(folder / "vectors.hex", 72)
    grants = read_hex(folder / "grants.hex", 512)
    windows = read_hex(folder / "windows.hex", 32)
    script = read_hex(folder / "ahb.hex", 104)
    problems = []
    if meta[:3] != [len(vectors), len(grants), len(script)] or len(windows) != len(grants):
        problems.append(f"meta {meta[:3]} against files {len(vectors)}, {len(grants)}, {len(script)}, {len(windows)}")

    engine = Engine()
    fed = 0
    drops = fifo_drops([(v >> 69) & 1 for v in vectors], meta[3] / 10000)

    def feed(until):
        nonlocal fed
        while fed < min(until, len(vectors)):
            valid, start, end, subband, iq = unpack_vector(vectors[fed])
            engine.sample(valid, start, end, subband, iq, fed in drops)
            fed += 1

    for number, entry in enumerate(script):
        op = entry >> 96
        arg = (entry >> 64) & WORD
        data = (entry >> 32) & WORD
        mask = entry & WORD
        address = arg & 0xFFFF
        where = f"ahb line {number} op {op:02X} address {address:04X}"
        if op == 0x00:
            break
        if op == 0x05:
            feed(arg)
        elif op == 0x07:
            while len(engine.decisions) < arg and fed < len(vectors):
                feed(fed + 1)
            if len(engine.decisions) < arg:
                problems.append(f"{where}: stream ends before strobe {arg}")
        elif op == 0x08:
            for _ in range(len(vectors) + 1):
                status, value = engine.read(address)
                if status == OKAY and value is not None and (value & mask) == (data & mask):
                    break
                if fed >= len(vectors):
                    problems.append(f"{where}: poll never satisfied")
                    break
                feed(fed + 1)
        elif op in (0x01, 0x02, 0x0B, 0x0C):
            size = (arg >> 16) & 7 if op == 0x0B else 2
            status = engine.write(address, data, size)
            expected = OKAY if op == 0x01 else ERROR
            if status != expected:
                problems.append(f"{where}: write answered {status}, script expects {expected}")
        elif op in (0x03, 0x04, 0x0A, 0x0D):
            status, value = engine.read(address)
            if op == 0x04:
                if status != ERROR:
                    problems.append(f"{where}: read answered {status}, script expects ERROR")
                continue
            if status != OKAY:
                problems.append(f"{where}: read answered {status}")
                continue
            values = value if isinstance(value, frozenset) else frozenset([value])
            if None in values:
                problems.append(f"{where}: read of an unknown location")
            elif op in (0x03, 0x0D) and any((v & mask) != (data & mask) for v in values):
                problems.append(f"{where}: model reads {sorted(values)}, script expects {data:08X} under {mask:08X}")
            elif op == 0x0A and not values <= {data, mask}:
                problems.append(f"{where}: model reads {sorted(values)}, script accepts {data:08X} or {mask:08X}")
    feed(len(vectors))

    decisions = engine.decisions
    if len(decisions) != len(grants):
        problems.append(f"{len(decisions)} decisions, {len(grants)} grants lines")
    for decision, mask, tag in zip(decisions, grants, windows):
        expected_tag = (int(decision.well_formed) << 31) | decision.line
        if decision.mask != mask or expected_tag != tag:
            problems.append(f"decision {decision.index}: model {expected_tag:08X} {decision.mask:0128X}, files {tag:08X} {mask:0128X}")
            break
    return engine, problems


def main(argv=None):
    parser = argparse.ArgumentParser(description="lbt_engine reference model")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("log", help="Mitchell log of an energy")
    command.add_argument("energy", type=lambda s: int(s, 0))
    command = commands.add_parser("threshold", help="threshold of a floor entry")
    command.add_argument("entry", type=lambda s: int(s, 0))
    command = commands.add_parser("update", help="floor update of an entry")
    command.add_argument("entry", type=lambda s: int(s, 0))
    command.add_argument("energy", type=lambda s: int(s, 0))
    command.add_argument("--shift", type=int, default=FLOOR_CONTROL_RESET & 0xF)
    command.add_argument("--ceiling", type=lambda s: int(s, 0), default=(FLOOR_CONTROL_RESET >> 16) & 0x7FF)
    command = commands.add_parser("replay", help="re-run case folders through the model")
    command.add_argument("folders", nargs="+")
    args = parser.parse_args(argv)

    if args.command == "log":
        value = mitchell_log(args.energy)
        print(f"0x{value:04X} ({value / 1024:.6f})")
    elif args.command == "threshold":
        print(f"0x{threshold(args.entry):011X}")
    elif args.command == "update":
        entry = floor_update(args.entry, mitchell_log(args.energy), args.shift, args.ceiling)
        print(f"0x{entry:08X}")
    elif args.command == "replay":
        failed = 0
        for folder in args.folders:
            try:
                engine, problems = replay(folder)
            except (OSError, ValueError, Undetermined) as error:
                engine, problems = None, [str(error)]
            for problem in problems[:20]:
                print(f"{folder}: {problem}")
            if problems:
                failed += 1
                print(f"REPLAY FAIL {folder}")
            else:
                print(f"REPLAY PASS {folder}: {len(engine.decisions)} decisions, "
                      f"{engine.window_count} well formed, {engine.malformed_count} malformed")
        return 1 if failed else 0
    return 0


if __name__ == "__main__":
    sys.exit(main())
