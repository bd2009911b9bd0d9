#!/usr/bin/env python3
"""Hand-worked checks of the reference model."""

import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import lbt_model as m


def entry(floor_log2, margin_log2=0.0):
    return (round(margin_log2 * 32) << 24) | round(floor_log2 * (1 << 18))


def pack_iq(pairs):
    iq = 0
    for s, (i, q) in enumerate(pairs):
        iq |= ((i & 0xFF) | ((q & 0xFF) << 8)) << (16 * s)
    return iq


class MitchellLog(unittest.TestCase):

    def test_values(self):
        self.assertEqual(m.mitchell_log(0), 0)
        self.assertEqual(m.mitchell_log(1), 0x0000)
        self.assertEqual(m.mitchell_log(2), 0x0400)
        # 3 = 0b11: integer 1, fraction 0b1 padded to 0b1000000000
        self.assertEqual(m.mitchell_log(3), 0x0600)
        self.assertEqual(m.mitchell_log(1023), 0x27FE)
        self.assertEqual(m.mitchell_log(1024), 0x2800)
        self.assertEqual(m.mitchell_log(1500), 0x29DC)
        self.assertEqual(m.mitchell_log(1 << 43), 0xAC00)
        self.assertEqual(m.mitchell_log((1 << 44) - 1), 0xAFFF)

    def test_range(self):
        with self.assertRaises(ValueError):
            m.mitchell_log(1 << 44)


class Threshold(unittest.TestCase):

    def test_whole_and_half(self):
        # floor 20.0 and margin 3.0 give 2^23, and 20.5 gives 1.5 x 2^23
        self.assertEqual(m.threshold(entry(20.0, 3.0)), 1 << 23)
        self.assertEqual(m.threshold(entry(20.5, 3.0)), 3 << 22)

    def test_rounding(self):
        self.assertEqual(m.threshold(entry(20.0) + 4095), 1 << 20)
        self.assertEqual(m.threshold(entry(20.0) + 4096), (33 << 20) >> 5)

    def test_saturation(self):
        self.assertEqual(m.threshold(0x00FFFFFF), (1 << 44) - 1)
        self.assertEqual(m.threshold(entry(43.0, 1.0)), (1 << 44) - 1)
        self.assertEqual(m.threshold(entry(42.0, 1.96875)), ((32 + 31) << 43) >> 5)


class FloorUpdate(unittest.TestCase):
    x = 22 << 10

    def test_shifts(self):
        start = entry(20.0, 3.0)
        self.assertEqual(m.floor_update(start, self.x, 0, 0x7FF), entry(22.0, 3.0))
        self.assertEqual(m.floor_update(start, self.x, 1, 0x7FF), entry(21.0, 3.0))
        # d = 2.0 log2 = 2^19, and 2^19 / 2^13 = 64
        self.assertEqual(m.floor_update(start, self.x, 13, 0x7FF), start + 64)

    def test_ceiling(self):
        self.assertEqual(m.floor_update(entry(20.0, 3.0), self.x, 0, 656), entry(20.5, 3.0))
        self.assertEqual(m.floor_update(entry(21.0, 3.0), self.x, 0, 640), entry(20.0, 3.0))

    def test_half_step(self):
        target = self.x << 8
        self.assertEqual(m.floor_update(target - 4096, self.x, 13, 0x7FF), target - 4095)
        self.assertEqual(m.floor_update(target - 4095, self.x, 13, 0x7FF), target - 4095)
        self.assertEqual(m.floor_update(target + 4097, self.x, 13, 0x7FF), target + 4096)
        # ties round up, so a fall of exactly half a step stays put
        self.assertEqual(m.floor_update(target + 4096, self.x, 13, 0x7FF), target + 4096)

    def test_margin_kept(self):
        self.assertEqual(m.floor_update(entry(20.0, 7.96875), 0, 2, 0x7FF) >> 24, 255)


class BeamAndMerge(unittest.TestCase):

    def test_beam_rounding(self):
        weight = pack_iq([(1, 0), (0, 0), (0, 0), (0, 0)])
        self.assertEqual(m.beam_output(weight, pack_iq([(8, -8), (0, 0), (0, 0), (0, 0)])), (1, -1))
        self.assertEqual(m.beam_output(weight, pack_iq([(3, -4), (0, 0), (0, 0), (0, 0)])), (0, 0))
        self.assertEqual(m.beam_output(weight, pack_iq([(4, -5), (0, 0), (0, 0), (0, 0)])), (1, -1))

    def test_beam_extreme(self):
        weight = pack_iq([(127, -128)] * 4)
        iq = pack_iq([(-128, 127)] * 4)
        self.assertEqual(m.beam_output(weight, iq), (0, 16257))
        self.assertEqual(m.vector_energy(weight, iq), 16257 * 16257)

    def test_merge(self):
        coverage = (0b011, 0b110, 0, 0)
        busy = [[False] * 8 for _ in range(4)]
        busy[1][3] = True
        mask = m.grant_mask(busy, coverage)
        self.assertEqual(mask & 0xFF, 0xFF)
        self.assertEqual((mask >> 8) & 0xFF, 0xF7)
        self.assertEqual((mask >> 16) & 0xFF, 0xF7)
        self.assertEqual(mask >> 24, 0)


def small_engine(length=64, select=(0, 0, 0, 0), coverage=(1, 2, 4, 8), margin=1.0, floor=20.0):
    engine = m.Engine()
    assert engine.write(m.WINDOW_LENGTH, length) == m.OKAY
    for k in range(m.N_BEAMS):
        engine.write(m.select_address(k), select[k])
        engine.write(m.coverage_address(k, 0), coverage[k])
        for s in range(8):
            word = m.weight_word_index(select[k], s)
            engine.write(m.weight_address(k, word, 0), 0x00000040)
            engine.write(m.weight_address(k, word, 1), 0)
            engine.write(m.floor_address(16 * k + select[k], s), entry(floor, margin))
    engine.write(m.COMMIT, 1)
    return engine


def send_window(engine, count, amplitude, start=True, end=True, subbands=None):
    decisions = []
    for n in range(count):
        subband = n % 8 if subbands is None else subbands[n]
        iq = pack_iq([(amplitude[subband], 0), (0, 0), (0, 0), (0, 0)])
        decisions += engine.sample(1, start and n == 0, end and n == count - 1, subband, iq)
    return decisions


class Framing(unittest.TestCase):

    def test_well_formed_and_short(self):
        engine = small_engine()
        self.assertTrue(send_window(engine, 64, [10] * 8)[0].well_formed)
        self.assertFalse(send_window(engine, 40, [10] * 8)[0].well_formed)
        self.assertEqual((engine.window_count, engine.malformed_count), (1, 1))

    def test_long_window_cut(self):
        engine = small_engine()
        decisions = send_window(engine, 70, [10] * 8)
        self.assertEqual([(d.well_formed, d.line) for d in decisions], [(False, 64)])

    def test_missing_flags(self):
        engine = small_engine()
        self.assertEqual(send_window(engine, 30, [10] * 8, end=False), [])
        closed = send_window(engine, 64, [10] * 8)
        self.assertEqual([(d.well_formed, d.line) for d in closed], [(False, 30), (True, 93)])
        self.assertEqual(send_window(engine, 64, [10] * 8, start=False), [])
        both = engine.sample(1, 1, 1, 0, 0)
        self.assertEqual([(d.well_formed, d.mask) for d in both], [(False, 0)])

    def test_gap(self):
        engine = small_engine()
        engine.sample(1, 1, 0, 0, 0)
        for n in range(1, 63):
            engine.sample(1, 0, 0, n % 8, 0)
        engine.sample(1, 0, 0, 0, 0, dropped=True)
        closed = engine.sample(1, 0, 1, 0, 0)
        self.assertEqual([d.well_formed for d in closed], [False])
        self.assertEqual(engine.drop_count, 1)


class ConfigurationSets(unittest.TestCase):

    def test_commit_pending(self):
        engine = small_engine(select=(1, 2, 3, 4))
        self.assertEqual(engine.read(m.STATUS), (m.OKAY, 1))
        self.assertEqual(engine.write(m.select_address(0), 5), m.ERROR)
        self.assertEqual(engine.write(m.COMMIT, 1), m.ERROR)
        self.assertEqual(engine.write(m.COMMIT, 0), m.OKAY)
        self.assertEqual(engine.read(m.select_address(0)), (m.OKAY, 1))
        send_window(engine, 64, [10] * 8)
        self.assertEqual(engine.read(m.STATUS), (m.OKAY, 0))
        self.assertEqual(engine.write(m.select_address(0), 5), m.OKAY)

    def test_holding_set(self):
        engine = small_engine(coverage=(1, 0, 0, 0))
        self.assertEqual(send_window(engine, 64, [10] * 8)[0].mask, 0xFF)

        # commit B while window n (set A) runs, then a one-vector window applies it
        engine.sample(1, 1, 0, 0, 0)
        engine.write(m.coverage_address(0, 0), 0)
        engine.write(m.coverage_address(1, 1), 1)
        engine.write(m.COMMIT, 1)
        rest = send_window(engine, 63, [10] * 8, start=False)
        self.assertEqual([(d.well_formed, d.mask) for d in rest], [(True, 0xFF)])
        short = engine.sample(1, 1, 1, 0, 0)
        self.assertEqual([(d.well_formed, d.mask) for d in short], [(False, 0)])
        self.assertEqual(send_window(engine, 64, [10] * 8)[0].mask, 0xFF << (8 * 32))


class Memories(unittest.TestCase):

    def test_weight_staging(self):
        engine = m.Engine()
        engine.write(m.weight_address(0, 5, 0), 0x11111111)
        self.assertEqual(engine.read(m.weight_address(0, 5, 0)), (m.OKAY, None))
        engine.write(m.weight_address(0, 5, 1), 0x22222222)
        self.assertEqual(engine.read(m.weight_address(0, 5, 0)), (m.OKAY, 0x11111111))
        self.assertEqual(engine.read(m.weight_address(0, 5, 1)), (m.OKAY, 0x22222222))
        engine.write(m.weight_address(2, 7, 0), 0x33333333)
        engine.write(m.weight_address(3, 9, 1), 0x44444444)
        self.assertEqual(engine.weights[(3, 9)], 0x4444444433333333)

    def test_errors(self):
        engine = m.Engine()
        self.assertEqual(engine.write(m.WINDOW_LENGTH, 63), m.ERROR)
        self.assertEqual(engine.write(m.WINDOW_LENGTH, 4097), m.ERROR)
        self.assertEqual(engine.write(m.FLOOR_CONTROL, 0x07FF000E), m.ERROR)
        self.assertEqual(engine.write(m.WINDOW_LENGTH, 64, size=1), m.ERROR)
        self.assertEqual(engine.write(m.WINDOW_LENGTH + 2, 64), m.ERROR)
        self.assertEqual(engine.write(m.ID, 0), m.ERROR)
        self.assertEqual(engine.write(m.history_address(0, 0, 0), 0), m.ERROR)
        self.assertEqual(engine.read(0x0050), (m.ERROR, None))
        self.assertEqual(engine.read(0x8000), (m.ERROR, None))
        self.assertEqual(engine.read(m.WINDOW_LENGTH), (m.OKAY, 2048))
        self.assertEqual(engine.read(m.FLOOR_CONTROL), (m.OKAY, 0x07FF000A))
        self.assertEqual(engine.read(m.ID), (m.OKAY, 0x4C425404))


class Races(unittest.TestCase):

    def test_write_during_update(self):
        engine = small_engine()
        decision = send_window(engine, 64, [10] * 8)[0]
        address = m.floor_address(0, 0)
        written = entry(21.0, 2.0)
        engine.write_racing_update(address, written)
        updated = m.floor_update(written, decision.logs[0], engine.shift, engine.ceiling)
        self.assertNotEqual(updated, written)
        self.assertEqual(engine.read(address), (m.OKAY, frozenset([written, updated])))

    def test_fifo_overrun(self):
        self.assertEqual(m.fifo_drops([1] * 4096, 2.0345), set())
        self.assertEqual(m.fifo_drops([1, 0] * 2048, 1.5), set())
        drops = m.fifo_drops([1] * 64, 1.5)
        self.assertTrue(drops and min(drops) > 8)


class FloorBehaviour(unittest.TestCase):

    def test_tone_stays_busy(self):
        # +10 dB over the floor with a 3 dB margin, for 1,000 windows
        engine = small_engine(margin=1.0)
        tone = [0] * 8
        tone[3] = 64
        level = m.mitchell_log(sum(m.vector_energy(0x40, pack_iq([(64, 0)] + [(0, 0)] * 3)) for _ in range(8)))
        floor = level / 1024 - 10 * 0.33219
        for k in range(4):
            engine.write(m.floor_address(16 * k, 3), entry(floor, 1.0))
        before = engine.floors[m.floor_index(0, 3)]
        for _ in range(1000):
            decision = send_window(engine, 64, tone)[0]
            self.assertTrue(decision.busy[0][3])
            self.assertEqual((decision.mask >> 3) & 1, 0)
        self.assertEqual(engine.floors[m.floor_index(0, 3)], before)

    def test_step_settles(self):
        # 7 dB step down with k = 3: within 0.2 dB after 5 x 2^3 windows
        engine = small_engine(margin=1.0)
        engine.write(m.FLOOR_CONTROL, 0x07FF0003)
        high = [60] * 8
        low = [27] * 8
        level_high = m.mitchell_log(8 * m.vector_energy(0x40, pack_iq([(60, 0)] + [(0, 0)] * 3)))
        level_low = m.mitchell_log(8 * m.vector_energy(0x40, pack_iq([(27, 0)] + [(0, 0)] * 3)))
        self.assertAlmostEqual((level_high - level_low) / 1024 * 3.0103, 7.0, delta=0.3)
        for k in range(4):
            for s in range(8):
                engine.write(m.floor_address(16 * k, s), (32 << 24) | (level_high << 8))
        for _ in range(40):
            send_window(engine, 64, low)
        floor = engine.floors[m.floor_index(0, 0)]
        (word,) = floor
        error_db = abs((word & 0xFFFFFF) / (1 << 18) - level_low / 1024) * 3.0103
        self.assertLess(error_db, 0.2)

    def test_updated_entries(self):
        # subband 3 busy in every beam, so only the other 28 entries are averaged
        engine = small_engine(select=(1, 2, 3, 4))
        level = [10] * 8
        level[3] = 100
        decision = send_window(engine, 64, level)[0]
        self.assertEqual([decision.busy[k][3] for k in range(4)], [True] * 4)
        expected = {m.floor_index(16 * k + k + 1, s) for k in range(4) for s in range(8) if s != 3}
        self.assertEqual(engine.updated_entries, expected)


class CommittedCases(unittest.TestCase):

    def test_replay(self):
        cases = Path(__file__).resolve().parent.parent / "tests" / "cases"
        for name in ("workload", "framing", "commit", "floor", "rmw", "weights", "errors"):
            with self.subTest(run=name):
                _, problems = m.replay(cases / name)
                self.assertEqual(problems, [])


if __name__ == "__main__":
    unittest.main()
