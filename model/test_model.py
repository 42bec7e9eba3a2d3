import cmath
import math
import random
import unittest
from fractions import Fraction

import make_vectors
from xpc_model import (
    WEIGHT_BITS, Lane, LaneConfig, Top, cancelled_outputs, instantaneous_power,
    normalized_correlation, normalized_step, pack_power, pack_weight, power_average,
    reciprocal_value, refined_reciprocal, rnd, sample_result, sat, state_address,
    unpack_power, unpack_weight, updated_component, weight_limit)

LEAKAGE = 0.1 * cmath.exp(0.6j)
CLEAR_POWER_WORD = 255 << 23
G_LIMIT = 32767


def quantized(z):
    return (max(-512, min(511, round(z.real))), max(-512, min(511, round(z.imag))))


def gaussian(rng, rms):
    return complex(rng.gauss(0.0, rms), rng.gauss(0.0, rms))


def leaky_pair(rng, rms, leakage=LEAKAGE):
    # the leakage matrix is hermitian because the update keeps a - conj(b)
    # constant, so decorrelation alone cannot remove an anti-hermitian part
    source_h = gaussian(rng, rms)
    source_v = gaussian(rng, rms)
    h = source_h + leakage * source_v
    v = source_v + leakage.conjugate() * source_h
    return source_h, source_v, quantized(h), quantized(v)


def xpd_db(wanted, observed):
    gain = sum(o * w.conjugate() for w, o in zip(wanted, observed))
    gain /= sum(abs(w) ** 2 for w in wanted)
    signal = sum(abs(gain * w) ** 2 for w in wanted)
    residue = sum(abs(o - gain * w) ** 2 for w, o in zip(wanted, observed))
    return 10 * math.log10(signal / residue)


def reference_rnd(x, s):
    value = Fraction(x, 2 ** s)
    magnitude = math.floor(abs(value) + Fraction(1, 2))
    return -magnitude if value < 0 else magnitude


def round_robin(lane, config, visits, make_pair, start_cycle=0, dwell=0, channels=16):
    records = []
    cycle = start_cycle
    for visit in range(visits):
        for chan in range(channels):
            pair = make_pair()
            record = lane.transfer(cycle, *pair[2:], chan, dwell, config)
            records.append((visit, pair, record))
            cycle += 1
    return records, cycle


def all_weights(lane, addresses):
    for address in addresses:
        a, b, _ = lane.stored_state(address)
        yield from a + b


class RoundingTest(unittest.TestCase):

    def test_rnd_halves_away_from_zero(self):
        cases = [((0, 0), 0), ((7, 0), 7), ((-7, 0), -7), ((1, 1), 1), ((-1, 1), -1),
                 ((3, 1), 2), ((-3, 1), -2), ((2, 2), 1), ((-2, 2), -1), ((1, 2), 0),
                 ((-1, 2), 0), ((5, 2), 1), ((-5, 2), -1), ((6, 2), 2), ((-6, 2), -2),
                 ((2 ** 30 - 1, 31), 0), ((2 ** 30, 31), 1), ((-2 ** 30, 31), -1)]
        for (x, s), expected in cases:
            self.assertEqual(rnd(x, s), expected, (x, s))

    def test_rnd_against_exact_rounding(self):
        for s in range(0, 7):
            for x in range(-300, 301):
                self.assertEqual(rnd(x, s), reference_rnd(x, s), (x, s))
                self.assertEqual(rnd(-x, s), -rnd(x, s))

    def test_sat_edges(self):
        self.assertEqual(sat(511, 511), 511)
        self.assertEqual(sat(512, 511), 511)
        self.assertEqual(sat(-511, 511), -511)
        self.assertEqual(sat(-512, 511), -511)
        self.assertEqual(sat(0, 511), 0)
        limit = weight_limit(WEIGHT_BITS)
        self.assertEqual(limit, 2047)
        self.assertEqual(sat(-limit - 1, limit), -limit)
        self.assertEqual(sat(limit + 1, limit), limit)


class WordTest(unittest.TestCase):

    def test_weight_word(self):
        word = pack_weight((-1, -8191), 14)
        self.assertEqual(word, 0x3FFF | (0x2001 << 16))
        self.assertEqual(word & 0xC000C000, 0)
        self.assertEqual(unpack_weight(word, 14), (-1, -8191))
        self.assertEqual(unpack_weight(pack_weight((8191, 5), 14), 14), (8191, 5))
        self.assertEqual(unpack_weight(pack_weight((-100, 100), 10), 10), (-100, 100))

    def test_power_word(self):
        self.assertEqual(unpack_power(CLEAR_POWER_WORD), (0, 0, 255))
        self.assertEqual(unpack_power(pack_power(0x3FFFF, 31, 128)), (0x3FFFF, 31, 128))
        self.assertEqual(unpack_power(pack_power(5, 3, -1)), (5, 3, -1))


class ArithmeticTest(unittest.TestCase):

    def test_outputs_saturate(self):
        y_h, y_v = cancelled_outputs((500, -500), (500, 500), (8191, 0), (0, 0), 14)
        self.assertEqual(y_h, (511, 0))
        self.assertEqual(y_v, (500, 500))
        y_h, y_v = cancelled_outputs((-512, 0), (-512, 0), (0, 0), (0, 0), 14)
        self.assertEqual(y_h, (-511, 0))
        self.assertEqual(y_v, (-511, 0))

    def test_outputs_round(self):
        y_h, y_v = cancelled_outputs((10, 0), (1, 0), (4096, 0), (-4096, 0), 14)
        self.assertEqual(y_h, (11, 0))
        self.assertEqual(y_v, (-4, 0))

    def test_instantaneous_power(self):
        self.assertEqual(instantaneous_power((0, 0), (0, 0)), 0)
        self.assertEqual(instantaneous_power((1, 0), (1, 0)), 1)
        self.assertEqual(instantaneous_power((1, 0), (0, 0)), 0)
        self.assertEqual(instantaneous_power((-512, -512), (-512, -512)), 2 ** 18 - 1)
        self.assertEqual(instantaneous_power((511, 511), (511, 511)), 261121)

    def test_power_average(self):
        self.assertEqual(power_average(0, 100, 4), 6)
        self.assertEqual(power_average(100, 0, 4), 94)
        self.assertEqual(power_average(100, 108, 4), 101)
        self.assertEqual(power_average(100, 5, 0), 5)

    def test_normalized_correlation_clips(self):
        self.assertEqual(normalized_correlation((100, -100), 0, 255), (G_LIMIT, -G_LIMIT))
        self.assertEqual(normalized_correlation((3, -3), 10, 128), (12, -12))
        self.assertEqual(normalized_correlation((1, 0), 5, 200), (200, 0))

    def test_normalized_step(self):
        self.assertEqual(normalized_step((G_LIMIT, -G_LIMIT), 0, 14), (8192, -8192))
        self.assertEqual(normalized_step((6, -6), 0, 14), (2, -2))
        self.assertEqual(normalized_step((G_LIMIT, 1), 8, 14), (32, 0))
        self.assertEqual(normalized_step((100, 0), 2, 16), (25, 0))

    def test_leakage_and_weight_saturation(self):
        self.assertEqual(updated_component(5, 0, 1, 14), (2, False))
        self.assertEqual(updated_component(-5, 0, 1, 14), (-2, False))
        self.assertEqual(updated_component(1000, 0, 0, 14), (1000, False))
        self.assertEqual(updated_component(1000, 0, 4, 14), (937, False))
        self.assertEqual(updated_component(8191, -1, 0, 14), (8191, True))
        self.assertEqual(updated_component(8190, -1, 0, 14), (8191, False))
        self.assertEqual(updated_component(-8191, 1, 0, 14), (-8191, True))

    def test_conjugate_update(self):
        result = sample_result((100, 50), (-30, 80), (0, 0), (0, 0), (0, 0, 255), 4, 0, 4, 14)
        self.assertEqual(result.correlation, (1000, -9500))
        self.assertEqual(result.d, (512, -512))
        self.assertEqual(result.whv, (-512, 512))
        self.assertEqual(result.wvh, (-512, -512))


class ReciprocalTest(unittest.TestCase):

    def test_tracks_inverse_power(self):
        worst = 0.0
        for power in range(1, 2 ** 18):
            exponent, mantissa = 0, 255
            for _ in range(4):
                exponent, mantissa = refined_reciprocal(power, exponent, mantissa)
            self.assertTrue(128 <= mantissa <= 255, power)
            worst = max(worst, abs(power * reciprocal_value(exponent, mantissa) - 1))
        self.assertLess(worst, 2 ** -7)

    def test_zero_power(self):
        self.assertEqual(refined_reciprocal(0, 12, 140), (0, 255))

    def test_reseed(self):
        self.assertEqual(refined_reciprocal(2, 0, 200), (1, 192))
        self.assertEqual(refined_reciprocal(1000, 4, -3), refined_reciprocal(1000, 9, 128))
        self.assertEqual(refined_reciprocal(1000, 4, 0), refined_reciprocal(1000, 9, 128))

    def test_normalization_and_clamps(self):
        self.assertEqual(refined_reciprocal(1, 0, 255), (0, 255))
        self.assertEqual(refined_reciprocal(1, 1, 255), (0, 192))
        self.assertEqual(refined_reciprocal(1000, 9, 128), (9, 131))
        self.assertEqual(refined_reciprocal(1000, 10, 128), (10, 194))
        self.assertEqual(refined_reciprocal(1000, 12, 255), (11, 224))
        self.assertEqual(refined_reciprocal(1400, 9, 128), (10, 162))
        self.assertEqual(refined_reciprocal(1, 31, 128), (30, 128))


class ConvergenceTest(unittest.TestCase):

    def converged_xpd(self, leak):
        rng = random.Random(11)
        lane = Lane()
        config = LaneConfig(step=8, leak=leak, avg=4)
        records, _ = round_robin(lane, config, 1000, lambda: leaky_pair(rng, 128))
        window = [(sources, record) for visit, sources, record in records if visit >= 800]
        source_h = [s[0] for s, _ in window]
        source_v = [s[1] for s, _ in window]
        xpd_in = min(xpd_db(source_h, [complex(*s[2]) for s, _ in window]),
                     xpd_db(source_v, [complex(*s[3]) for s, _ in window]))
        xpd_out = min(xpd_db(source_h, [complex(*r.result.y_h) for _, r in window]),
                      xpd_db(source_v, [complex(*r.result.y_v) for _, r in window]))
        return lane, xpd_in, xpd_out

    def test_r1_cross_polar_convergence(self):
        for leak in (0, 12):
            with self.subTest(leak=leak):
                lane, xpd_in, xpd_out = self.converged_xpd(leak)
                self.assertAlmostEqual(xpd_in, 20.0, delta=0.5)
                self.assertGreater(xpd_out - xpd_in, 12.0, (xpd_in, xpd_out))
                self.assertEqual(lane.saturations, 0)
                limit = weight_limit(WEIGHT_BITS)
                self.assertTrue(all(abs(w) < limit for w in all_weights(lane, range(16))))

    def test_r2_power_step(self):
        rng = random.Random(12)
        lane = Lane()
        config = LaneConfig(step=8, leak=0, avg=4)
        quiet, cycle = round_robin(lane, config, 100, lambda: leaky_pair(rng, 12))
        loud, _ = round_robin(lane, config, 100, lambda: leaky_pair(rng, 120), cycle)
        for visit, _, record in quiet + loud:
            power, exponent, mantissa = record.result.power
            self.assertTrue(128 <= mantissa <= 255, record)
            self.assertTrue(0 <= exponent <= 31, record)
            self.assertGreater(reciprocal_value(exponent, mantissa), 0)
        settled = [record for visit, _, record in loud if visit >= 60]
        for record in settled:
            power_read, old_exponent, old_mantissa = unpack_power(record.power_read)
            _, exponent, mantissa = record.result.power
            old_error = power_read * reciprocal_value(old_exponent, old_mantissa) - 1
            new_error = power_read * reciprocal_value(exponent, mantissa) - 1
            self.assertLess(abs(new_error), old_error ** 2 + 2 ** -7, record)
        self.assertGreater(unpack_power(settled[-1].power_read)[0],
                           60 * unpack_power(quiet[-1][2].power_read)[0])

    def test_return_from_silence(self):
        rng = random.Random(13)
        lane = Lane()
        step = 6
        config = LaneConfig(step=step, leak=0, avg=4)
        silent, cycle = round_robin(lane, config, 400, lambda: leaky_pair(rng, 1))
        back, _ = round_robin(lane, config, 100, lambda: leaky_pair(rng, 128), cycle)
        bound = 2 ** (WEIGHT_BITS - 1 - step)
        for _, _, record in silent + back:
            self.assertTrue(all(abs(x) <= bound for x in record.result.d), record)
        self.assertTrue(any(abs(x) == G_LIMIT for _, _, r in back[:32] for x in r.result.g))
        self.assertEqual(lane.saturations, 0)
        limit = weight_limit(WEIGHT_BITS)
        self.assertTrue(all(abs(w) < limit for w in all_weights(lane, range(16))))


class HazardTest(unittest.TestCase):
    chan = 3
    dwell = 2

    def prepared_lane(self, config):
        rng = random.Random(21)
        lane = Lane()
        for visit in range(4):
            lane.transfer(16 * visit, *leaky_pair(rng, 128)[2:], self.chan, self.dwell, config)
        return lane, rng, 100

    def expected(self, state, h, v, config):
        a, b, power = state
        return sample_result(h, v, a, b, power, config.step, config.leak, config.avg)

    def pair_at_distance(self, distance, config):
        lane, rng, start = self.prepared_lane(config)
        address = state_address(self.chan, self.dwell)
        before = lane.stored_state(address)
        h1, v1 = leaky_pair(rng, 128)[2:]
        h2, v2 = leaky_pair(rng, 128)[2:]
        first = lane.transfer(start, h1, v1, self.chan, self.dwell, config)
        second = lane.transfer(start + distance, h2, v2, self.chan, self.dwell, config)
        expected_first = self.expected(before, h1, v1, config)
        return lane, address, before, first, second, expected_first, (h2, v2)

    def test_distance_10_reads_written_state(self):
        config = LaneConfig(step=4, leak=0, avg=2)
        lane, address, _, first, second, expected_first, (h2, v2) = \
            self.pair_at_distance(10, config)
        written = (expected_first.whv, expected_first.wvh, expected_first.power)
        self.assertEqual(first.result, expected_first)
        self.assertFalse(second.dropped)
        self.assertEqual(second.result, self.expected(written, h2, v2, config))
        self.assertEqual(lane.stored_state(address), (second.result.whv, second.result.wvh,
                                                      second.result.power))
        self.assertEqual(lane.hazards, 0)

    def test_distance_9_forwards_write(self):
        config = LaneConfig(step=4, leak=0, avg=2)
        lane, address, _, first, second, expected_first, (h2, v2) = \
            self.pair_at_distance(9, config)
        written = (expected_first.whv, expected_first.wvh, expected_first.power)
        self.assertFalse(second.dropped)
        self.assertEqual(second.power_read, pack_power(*expected_first.power))
        self.assertEqual(second.whv_read, pack_weight(expected_first.whv, WEIGHT_BITS))
        self.assertEqual(second.result, self.expected(written, h2, v2, config))
        self.assertEqual(lane.stored_state(address), (second.result.whv, second.result.wvh,
                                                      second.result.power))
        self.assertEqual(lane.hazards, 0)

    def test_distance_8_drops_write_back(self):
        config = LaneConfig(step=4, leak=0, avg=2)
        lane, address, before, first, second, expected_first, (h2, v2) = \
            self.pair_at_distance(8, config)
        self.assertTrue(second.dropped)
        self.assertEqual(second.result, self.expected(before, h2, v2, config))
        self.assertEqual(second.egress.y_h, second.result.y_h)
        self.assertEqual(lane.stored_state(address), (expected_first.whv, expected_first.wvh,
                                                      expected_first.power))
        self.assertEqual(lane.hazards, 1)
        self.assertEqual(lane.accepted, 6)

    def test_every_distance(self):
        config = LaneConfig(step=4, leak=0, avg=2)
        for distance in range(1, 17):
            with self.subTest(distance=distance):
                lane, *_, second, _, _ = self.pair_at_distance(distance, config)
                self.assertEqual(second.dropped, distance <= 8)
                self.assertEqual(lane.hazards, int(distance <= 8))

    def test_dropped_sample_is_not_a_writer(self):
        config = LaneConfig(step=4, leak=0, avg=2)
        lane, rng, start = self.prepared_lane(config)
        address = state_address(self.chan, self.dwell)
        before = lane.stored_state(address)
        samples = [leaky_pair(rng, 128)[2:] for _ in range(3)]
        first = lane.transfer(start, *samples[0], self.chan, self.dwell, config)
        second = lane.transfer(start + 4, *samples[1], self.chan, self.dwell, config)
        third = lane.transfer(start + 10, *samples[2], self.chan, self.dwell, config)
        written = (first.result.whv, first.result.wvh, first.result.power)
        self.assertEqual(first.result, self.expected(before, *samples[0], config))
        self.assertTrue(second.dropped)
        self.assertFalse(third.dropped)
        self.assertEqual(third.result, self.expected(written, *samples[2], config))
        self.assertEqual(lane.hazards, 1)


class FreezeTest(unittest.TestCase):

    def test_freeze_keeps_weights_and_counts_saturation(self):
        rng = random.Random(31)
        lane = Lane()
        config = LaneConfig(step=0, leak=0, avg=4, freeze=True, snap_addr=0x25)
        records, _ = round_robin(lane, config, 20, lambda: leaky_pair(rng, 128), dwell=2)
        self.assertEqual(lane.stored_state(0x25)[:2], ((0, 0), (0, 0)))
        self.assertGreater(lane.stored_state(0x25)[2][0], 1000)
        self.assertGreater(lane.saturations, 0)
        self.assertEqual(lane.saturations, sum(r.result.saturated for _, _, r in records))
        last = [r for _, _, r in records if r.address == 0x25][-1]
        self.assertEqual(lane.telemetry(3), 0)
        self.assertEqual(lane.telemetry(4), 0)
        self.assertEqual(lane.telemetry(5), pack_power(*last.result.power))

    def test_freeze_at_distance_9_reads_kept_weights(self):
        rng = random.Random(32)
        lane = Lane()
        learn = LaneConfig(step=4, leak=0, avg=2)
        frozen = LaneConfig(step=4, leak=0, avg=2, freeze=True)
        for visit in range(4):
            lane.transfer(16 * visit, *leaky_pair(rng, 128)[2:], 7, 0, learn)
        kept_a, kept_b, _ = lane.stored_state(7)
        first = lane.transfer(100, *leaky_pair(rng, 128)[2:], 7, 0, frozen)
        h, v = leaky_pair(rng, 128)[2:]
        second = lane.transfer(109, h, v, 7, 0, learn)
        self.assertFalse(second.dropped)
        self.assertEqual(second.whv_read, pack_weight(kept_a, WEIGHT_BITS))
        self.assertEqual(second.wvh_read, pack_weight(kept_b, WEIGHT_BITS))
        self.assertEqual(second.power_read, pack_power(*first.result.power))
        expected = sample_result(h, v, kept_a, kept_b, first.result.power, 4, 0, 2)
        self.assertEqual(second.result, expected)
        self.assertEqual(lane.stored_state(7), (expected.whv, expected.wvh, expected.power))

    def test_hazard_rule_applies_to_frozen_samples(self):
        rng = random.Random(33)
        lane = Lane()
        frozen = LaneConfig(step=4, leak=0, avg=2, freeze=True)
        first = lane.transfer(0, *leaky_pair(rng, 128)[2:], 9, 1, frozen)
        second = lane.transfer(5, *leaky_pair(rng, 128)[2:], 9, 1, frozen)
        self.assertTrue(second.dropped)
        self.assertEqual(lane.hazards, 1)
        self.assertEqual(lane.stored_state(0x19)[2], first.result.power)


class LaneTest(unittest.TestCase):

    def test_disabled_channel_is_discarded(self):
        rng = random.Random(41)
        lane = Lane()
        enabled = LaneConfig(enable=0xFFFF, step=4)
        disabled = LaneConfig(enable=0xFFFF & ~(1 << 5), step=4)
        first = lane.transfer(0, *leaky_pair(rng, 128)[2:], 5, 0, enabled)
        self.assertIsNone(lane.transfer(4, *leaky_pair(rng, 128)[2:], 5, 0, disabled))
        third = lane.transfer(10, *leaky_pair(rng, 128)[2:], 5, 0, enabled)
        self.assertFalse(third.dropped)
        self.assertEqual(third.power_read, pack_power(*first.result.power))
        self.assertEqual((lane.accepted, lane.hazards), (2, 0))

    def test_egress_latency_and_order(self):
        rng = random.Random(42)
        lane = Lane()
        config = LaneConfig()
        samples = [(cycle, *leaky_pair(rng, 100)[2:], cycle % 16, 1, config)
                   for cycle in (3, 4, 9, 30)]
        egress = lane.run(samples)
        self.assertEqual([e.cycle for e in egress], [c + 5 for c in (3, 4, 9, 30)])
        self.assertEqual([e.chan for e in egress], [3, 4, 9, 14])

    def test_telemetry_and_sweep(self):
        rng = random.Random(43)
        lane = Lane()
        config = LaneConfig(step=4, snap_addr=0x31)
        records = [lane.transfer(cycle, *leaky_pair(rng, 128)[2:], 1, 3, config)
                   for cycle in (0, 3, 9, 20)]
        self.assertEqual([lane.telemetry(select) for select in range(3)], [4, 1, 0])
        last = records[-1].result
        self.assertEqual(lane.telemetry(3), pack_weight(last.whv, WEIGHT_BITS))
        self.assertEqual(lane.telemetry(4), pack_weight(last.wvh, WEIGHT_BITS))
        self.assertEqual(lane.telemetry(5), pack_power(*last.power))
        self.assertEqual((lane.telemetry(6), lane.telemetry(7)), (0, 0))
        lane.sweep()
        self.assertEqual([lane.telemetry(select) for select in range(8)], [0] * 8)
        self.assertEqual(lane.stored_words(0x31), (0, 0, CLEAR_POWER_WORD))

    def test_snapshot_ignores_dropped_write(self):
        rng = random.Random(44)
        lane = Lane()
        config = LaneConfig(step=2, snap_addr=0x00)
        first = lane.transfer(0, *leaky_pair(rng, 128)[2:], 0, 0, config)
        lane.transfer(2, *leaky_pair(rng, 128)[2:], 0, 0, config)
        self.assertEqual(lane.telemetry(5), pack_power(*first.result.power))


class CounterTest(unittest.TestCase):
    # frozen zero weights, a power word that stays clear and a full-scale reciprocal, so every
    # sample whose write-back is not dropped clips its update
    saturating = LaneConfig(step=0, leak=0, avg=15, freeze=True)
    h = (100, 100)
    v = (100, 100)

    def test_accepted_wraps(self):
        lane = Lane()
        lane.accepted = 0xFFFFFFFE
        counts = []
        for cycle in range(4):
            lane.transfer(16 * cycle, self.h, self.v, cycle, 0, LaneConfig())
            counts.append(lane.telemetry(0))
        self.assertEqual(counts, [0xFFFFFFFF, 0, 1, 2])

    def test_hazards_hold_at_all_ones(self):
        lane = Lane()
        lane.hazards = 0xFFFFFFFD
        records = [lane.transfer(cycle, self.h, self.v, 5, 1, LaneConfig()) for cycle in range(9)]
        self.assertEqual([r.dropped for r in records], [False] + [True] * 8)
        self.assertEqual(lane.telemetry(1), 0xFFFFFFFF)
        lane.transfer(9, self.h, self.v, 5, 1, LaneConfig())
        lane.transfer(10, self.h, self.v, 5, 1, LaneConfig())
        self.assertEqual(lane.telemetry(1), 0xFFFFFFFF)
        self.assertEqual(lane.accepted, 11)

    def test_saturating_stimulus(self):
        lane = Lane()
        for cycle in range(64):
            record = lane.transfer(cycle, self.h, self.v, cycle % 16, 2, self.saturating)
            self.assertTrue(record.result.saturated, cycle)
            self.assertEqual(record.result.power, (0, 0, 255), cycle)
        self.assertEqual(lane.saturations, 64)
        self.assertEqual(lane.stored_state(0x20), ((0, 0), (0, 0), (0, 0, 255)))

    def test_saturations_hold_at_all_ones(self):
        lane = Lane()
        lane.saturations = 0xFFFFFFFC
        counts = []
        for cycle in range(6):
            lane.transfer(cycle, self.h, self.v, cycle, 0, self.saturating)
            counts.append(lane.telemetry(2))
        self.assertEqual(counts, [0xFFFFFFFD, 0xFFFFFFFE] + [0xFFFFFFFF] * 4)

    def test_dropped_write_back_is_not_a_saturation(self):
        lane = Lane()
        lane.saturations = 0xFFFFFFF0
        for cycle in range(10):
            lane.transfer(cycle, self.h, self.v, 0, 0, self.saturating)
        self.assertEqual((lane.accepted, lane.hazards, lane.saturations), (10, 8, 0xFFFFFFF2))

    def test_sweep_clears_held_counters(self):
        lane = Lane()
        lane.hazards = lane.saturations = 0xFFFFFFFF
        lane.sweep()
        self.assertEqual([lane.telemetry(select) for select in range(3)], [0, 0, 0])


class TopTest(unittest.TestCase):

    def test_register_reset_values(self):
        top = Top()
        self.assertEqual(top.apb_read(0x000), (0x58504302, False))
        self.assertEqual(top.apb_read(0x004), (0, False))
        self.assertEqual(top.apb_read(0x008), (0, False))
        self.assertEqual(top.apb_read(0x00C), (0, False))
        for lane in range(4):
            base = 0x100 + 0x40 * lane
            self.assertEqual(top.apb_read(base + 0x00), (0, False))
            self.assertEqual(top.apb_read(base + 0x04), (0x00000408, False))
            self.assertEqual(top.apb_read(base + 0x08), (0, False))
            self.assertEqual(top.apb_read(base + 0x0C), (0, False))
            for offset in range(0x10, 0x28, 4):
                self.assertEqual(top.apb_read(base + offset), (0, False))

    def test_bad_unaligned_and_read_only(self):
        top = Top()
        top.apb_write(0x100, 0x1234)
        for address in (0x010, 0x0FC, 0x128, 0x13C, 0x200, 0xFFC, 0x101, 0x102, 0x103, 0x002):
            self.assertEqual(top.apb_read(address), (0, True), hex(address))
            self.assertTrue(top.apb_write(address, 0xFFFFFFFF), hex(address))
        for address in (0x000, 0x008, 0x00C, 0x110, 0x114, 0x118, 0x11C, 0x120, 0x124):
            self.assertTrue(top.apb_write(address, 0xFFFFFFFF), hex(address))
        self.assertEqual(top.apb_read(0x000), (0x58504302, False))
        self.assertEqual(top.apb_read(0x100), (0x1234, False))

    def test_release_register(self):
        top = Top()
        self.assertEqual(top.apb_read(0x018), (0x030000A0, False))
        self.assertTrue(top.apb_write(0x018, 0))
        self.assertEqual(top.apb_read(0x018), (0x030000A0, False))
        for address in (0x010, 0x014, 0x01C, 0x020):
            self.assertEqual(top.apb_read(address), (0, True), hex(address))

    def test_register_fields(self):
        top = Top()
        self.assertFalse(top.apb_write(0x140, 0xFFFFFFFF))
        self.assertFalse(top.apb_write(0x144, 0xFFFFFFFF))
        self.assertFalse(top.apb_write(0x14C, 0xFFFFFFFF))
        self.assertEqual(top.apb_read(0x140), (0xFFFF, False))
        self.assertEqual(top.apb_read(0x144), (0x10FFF, False))
        self.assertEqual(top.apb_read(0x14C), (0xFF, False))
        self.assertEqual(top.lane_config(1), LaneConfig(0xFFFF, 15, 15, 15, True, 0xFF))
        self.assertFalse(top.apb_write(0x148, 1))
        self.assertEqual(top.apb_read(0x148), (0, False))

    def test_latency_and_enable(self):
        rng = random.Random(51)
        top = Top()
        self.assertTrue(top.transfer(2, 10, *leaky_pair(rng, 100)[2:], 3, 0))
        self.assertEqual(top.egress[2], [])
        top.apb_write(0x180, 1 << 3)
        h, v = leaky_pair(rng, 100)[2:]
        self.assertTrue(top.transfer(2, 20, h, v, 3, 0))
        sample = top.egress[2][0]
        self.assertEqual(sample.cycle, 27)
        self.assertEqual(top.out_port(2, 26), (False, ((0, 0), (0, 0), 0, 0)))
        self.assertEqual(top.out_port(2, 27), (True, (sample.y_h, sample.y_v, 3, 0)))
        self.assertEqual(top.out_port(2, 28), (False, (sample.y_h, sample.y_v, 3, 0)))
        self.assertEqual(top.apb_read(0x190), (1, False))

    def test_core_reset(self):
        rng = random.Random(52)
        top = Top()
        top.apb_write(0x100, 0xFFFF)
        for cycle in range(10):
            top.transfer(0, cycle, *leaky_pair(rng, 100)[2:], cycle, 0)
        top.assert_core_reset(12)
        self.assertEqual([s.cycle for s in top.egress[0]], list(range(7, 13)))
        self.assertFalse(top.in_ready())
        self.assertFalse(top.transfer(0, 13, (1, 1), (1, 1), 0, 0))
        self.assertEqual(top.apb_read(0x110), (0, True))
        self.assertEqual(top.apb_read(0x008), (0x4F, False))
        self.assertEqual(top.out_port(0, 12)[0], True)
        self.assertEqual(top.out_port(0, 13), (False, ((0, 0), (0, 0), 0, 0)))
        top.release_core_reset()
        self.assertEqual(top.apb_read(0x110), (0, False))
        self.assertEqual(top.apb_read(0x100), (0xFFFF, False))

    def test_apb_reset_and_commands(self):
        rng = random.Random(53)
        top = Top()
        top.apb_write(0x1C0, 0xFFFF)
        top.apb_write(0x1C4, 0x10000)
        top.transfer(3, 0, *leaky_pair(rng, 100)[2:], 0, 0)
        self.assertEqual(top.apb_read(0x1D0), (1, False))
        self.assertFalse(top.apb_write(0x1C8, 1))
        self.assertEqual(top.apb_read(0x1D0), (0, False))
        top.transfer(3, 20, *leaky_pair(rng, 100)[2:], 0, 0)
        self.assertFalse(top.apb_write(0x004, 1))
        self.assertEqual(top.apb_read(0x008), (0x20, False))
        self.assertEqual(top.apb_read(0x1D0), (0, False))
        top.assert_apb_reset()
        self.assertFalse(top.in_ready())
        top.release_apb_reset()
        self.assertEqual(top.apb_read(0x1C0), (0, False))
        self.assertEqual(top.apb_read(0x1C4), (0x00000408, False))


class VectorFileTest(unittest.TestCase):

    def test_vector_file_is_current(self):
        lines = make_vectors.OUTPUT.read_text().splitlines()
        self.assertEqual(lines, make_vectors.vector_lines())
        self.assertEqual(lines[0], "# generated by model/make_vectors.py")
        samples = [line for line in lines if not line.startswith("#")][1:]
        self.assertGreater(len(samples), 2900)
        self.assertLess(make_vectors.OUTPUT.stat().st_size, 200_000)

    def test_second_vector_file_is_current(self):
        lines = make_vectors.SECOND_OUTPUT.read_text().splitlines()
        self.assertEqual(lines, make_vectors.second_vector_lines())
        self.assertEqual(lines[0], "# generated by model/make_vectors.py")
        rows = [line.split() for line in lines if not line.startswith("#")]
        headers = [row for row in rows if len(row) == 4]
        self.assertEqual([tuple(map(int, row)) for row in headers], list(make_vectors.SECOND_BLOCKS))
        self.assertEqual(headers[-1][3], "1")
        self.assertGreater(len(rows) - len(headers), 2500)
        self.assertLess(make_vectors.SECOND_OUTPUT.stat().st_size, 200_000)

    def test_frozen_block_keeps_weights(self):
        # every frozen sample of a dwell that the first block adapted is changed by its weights
        lines = make_vectors.second_vector_lines()
        start = lines.index("3 7 6 1")
        rows = [list(map(int, line.split())) for line in lines[start + 1:] if not line.startswith("#")]
        changed = sum(1 for row in rows if row[1:5] != row[7:11])
        self.assertGreater(changed, 0.9 * len(rows))


if __name__ == "__main__":
    unittest.main()
