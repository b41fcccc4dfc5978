import sys
import unittest
from pathlib import Path

TESTS = Path(__file__).resolve().parent
sys.path.insert(0, str(TESTS.parent / "model"))

import bp_model
from bp_model import (Sizes, blend, contribution, coordinate, decode_header, interpolate, is_accepted,
                      sat16)


def header(tile, drain_only=False, origin=0, step_x=0, step_y=0, slices=((0, 0, 0x8000, 0),) * 4):
    beats = [tile << 16 | int(drain_only) << 32,
             origin | (step_x & 0xFFFFF) << 24 | (step_y & 0xFFFFF) << 44]
    for row_a, row_b, coef_a, coef_b in slices:
        beats.append(row_a | row_b << 8 | coef_a << 32 | coef_b << 48)
    return beats


def rows(samples, sizes):
    beats = []
    for _ in range(8):
        for b in range(sizes.row_beats):
            data = 0
            for k in range(4):
                data |= (samples[4 * b + k] & 0xFFFF) << (16 * k)
            beats.append(data)
    return beats


def framed(beats):
    return [(int(n == len(beats) - 1), data) for n, data in enumerate(beats)]


def voxel_pairs(vox):
    return [(bp_model.signed(data, 32), bp_model.signed(data >> 32, 32)) for _, data in vox]


class Sizing(unittest.TestCase):
    def test_window(self):
        self.assertEqual([Sizes(t).window for t in (24, 26, 28, 30, 32)], [36, 40, 44, 48, 48])
        self.assertEqual(Sizes(32).view_beats, 102)
        self.assertEqual(Sizes(28).view_beats, 94)
        self.assertEqual(Sizes(32).lane_voxels, 512)

    def test_tile_range(self):
        for tile in (22, 31, 34):
            with self.assertRaises(ValueError):
                Sizes(tile)


class Blend(unittest.TestCase):
    def test_weights(self):
        self.assertEqual(blend(1000, -2000, 0x4000, 0x4000), -500)
        self.assertEqual(blend(100, 200, 0x6000, 0x2000), 125)
        self.assertEqual(blend(-3, 7, 0x8000, 0), -3)

    def test_floor(self):
        self.assertEqual(blend(1, 0, 1, 0), 0)
        self.assertEqual(blend(-1, 0, 1, 0), -1)
        self.assertEqual(blend(32767, -32768, 0xFFFF, 0xFFFF), -2)

    def test_saturation(self):
        self.assertEqual(blend(32767, 32767, 0xFFFF, 0xFFFF), 32767)
        self.assertEqual(blend(-32768, -32768, 0xFFFF, 0xFFFF), -32768)
        self.assertEqual(sat16(32768), 32767)
        self.assertEqual(sat16(-32769), -32768)


class Interpolation(unittest.TestCase):
    ramp = [100 * j for j in range(48)]

    def test_fraction(self):
        self.assertEqual(interpolate(self.ramp, 0x054000), 134400)
        self.assertEqual(interpolate(self.ramp, 0x0500FF), 128000)
        self.assertEqual(interpolate([100, -100], 0x008000), 0)

    def test_window_edge(self):
        self.assertEqual(interpolate(self.ramp, 0x2E8000), 1190400)
        self.assertEqual(interpolate(self.ramp, 0x2F0000), 0)
        self.assertEqual(interpolate(self.ramp, 0xFF0000), 0)

    def test_contribution(self):
        self.assertEqual(contribution(134400, 8), 525)
        self.assertEqual(contribution(-134400, 8), 0xFFFFFDF3)
        self.assertEqual(contribution(-1, 15), 0xFFFFFFFF)
        self.assertEqual(contribution(-8388608, 0), 0xFF800000)

    def test_coordinate(self):
        self.assertEqual(coordinate(0x100000, 0x10000, -0x8000, 3, 4), 0x110000)
        self.assertEqual(coordinate(0x000010, -0x10000, 0, 1, 0), 0xFF0010)
        self.assertEqual(coordinate(0xFFFFFF, 0x8000, 0, 1, 0), 0x007FFF)


class Checks(unittest.TestCase):
    sizes = Sizes(32)

    def test_header_fields(self):
        beats = header(0xBEEF, origin=0xABCDEF, step_x=-0x80000, step_y=0x7FFFF,
                       slices=((7, 5, 0xFFFF, 0x0001),) * 4)
        beats[0] |= 0x1234 | 0xFFFF_FFFE << 32
        beats[2] |= 0xFFFFF800 | 0xF8
        decoded = decode_header(beats)
        self.assertEqual((decoded.view, decoded.tile, decoded.drain_only), (0x1234, 0xBEEF, False))
        self.assertEqual((decoded.origin, decoded.step_x, decoded.step_y), (0xABCDEF, -0x80000, 0x7FFFF))
        self.assertEqual(decoded.slices[0], bp_model.SliceHeader(7, 5, 0xFFFF, 0x0001))

    def test_lengths(self):
        drain = [1 << 32] + [0] * 5
        normal = [0] * 102
        self.assertTrue(is_accepted(drain, self.sizes))
        self.assertTrue(is_accepted(normal, self.sizes))
        self.assertFalse(is_accepted([1 << 32] + [0] * 101, self.sizes))
        self.assertFalse(is_accepted([0] * 6, self.sizes))
        self.assertFalse(is_accepted([0] * 101, self.sizes))
        self.assertFalse(is_accepted([0] * 103, self.sizes))
        self.assertFalse(is_accepted([1 << 32], self.sizes))
        self.assertFalse(is_accepted([0], self.sizes))


class Engine(unittest.TestCase):
    sizes = Sizes(32)
    flat = rows([1000] * 48, sizes)

    def view(self, tile, origin=0x0A0000):
        return framed(header(tile, origin=origin) + self.flat)

    def test_flush(self):
        stream = [(0, 5), (0, 6), (1, 7)] + framed(header(0, drain_only=True))
        result = bp_model.run(stream)
        self.assertEqual((result.views, result.discards, result.slices), (1, 0, 0))

    def test_tiles(self):
        stream = [(1, 0)] + self.view(3) + self.view(3) + self.view(4) + framed(header(4, drain_only=True))
        result = bp_model.run(stream)
        self.assertEqual((result.views, result.discards, result.slices), (4, 0, 8))
        self.assertEqual(len(result.vox), 4096)
        self.assertEqual([n for n, (last, _) in enumerate(result.vox) if last], [511, 1023, 1535, 2047,
                                                                                  2559, 3071, 3583, 4095])
        pairs = voxel_pairs(result.vox)
        self.assertEqual(set(pairs[:2048]), {(2000, 2000)})
        self.assertEqual(set(pairs[2048:]), {(1000, 1000)})

    def test_discard_keeps_tile(self):
        short = self.view(9)[:-1]
        short[-1] = (1, short[-1][1])
        stream = [(1, 0)] + self.view(3) + short + self.view(3) + framed(header(0, drain_only=True))
        result = bp_model.run(stream)
        self.assertEqual((result.views, result.discards, result.slices), (3, 1, 4))
        self.assertEqual(set(voxel_pairs(result.vox)), {(2000, 2000)})

    def test_drain_only_idle(self):
        stream = [(1, 0)] + framed(header(0, drain_only=True)) * 2
        result = bp_model.run(stream)
        self.assertEqual((result.views, result.slices, len(result.vox)), (2, 0, 0))

    def test_raster(self):
        ramp = rows([4 * j for j in range(48)], self.sizes)
        stream = [(1, 0)] + framed(header(0, step_x=0x10000, step_y=0x100) + ramp)
        stream += framed(header(0, drain_only=True))
        result = bp_model.run(stream, shift=0)
        pairs = voxel_pairs(result.vox)
        self.assertEqual(pairs[49], (2060, 3084))
        self.assertEqual(pairs[511], (1024 * 30 + 124, 1024 * 31 + 124))

    def test_wrap(self):
        engine = bp_model.Engine()
        for last, data in [(1, 0)] + self.view(5):
            engine.push(last, data)
        engine.memory = [[0x7FFFFFFF] * 1024 for _ in range(4)]
        for last, data in self.view(5) + framed(header(0, drain_only=True)):
            engine.push(last, data)
        result = engine.finish()
        self.assertEqual(set(voxel_pairs(result.vox)), {(-2147482649, -2147482649)})


class RowWaits(unittest.TestCase):
    wait = (1, 0, 1)
    idle = (0, 0, 1)

    def test_two_edges(self):
        trace = [self.idle] * 3 + [self.wait] + [self.idle] * 6
        self.assertEqual(bp_model.row_waits(trace), [0] * 5 + [1] * 5)

    def test_handshake(self):
        trace = [(1, 1, 1), (0, 0, 1), (0, 1, 1), (1, 0, 1)] + [self.idle] * 2
        self.assertEqual(bp_model.row_waits(trace), [0] * 5 + [1])

    def test_reset(self):
        first, last = 10, 17
        trace = [self.wait] * 30
        for n in range(first, last + 1):
            trace[n] = (1, 0, 0)
        reads = bp_model.row_waits(trace)
        self.assertEqual(reads[first], first - 1)
        self.assertEqual(reads[first + 1], first)
        self.assertEqual(reads[first + 2:last + 4], [0] * (last - first + 2))
        self.assertEqual(reads[last + 4:last + 7], [1, 2, 3])

    def test_one_cycle_reset(self):
        trace = [self.wait] * 12
        trace[5] = (1, 0, 0)
        self.assertEqual(bp_model.row_waits(trace), [0, 0, 1, 2, 3, 4, 5, 0, 0, 1, 2, 3])

    def test_resets_one_cycle_apart(self):
        trace = [self.wait] * 14
        trace[3] = trace[5] = (1, 0, 0)
        self.assertEqual(bp_model.row_waits(trace), [0, 0, 1, 2, 3, 0, 0, 0, 0, 1, 2, 3, 4, 5])

    def test_reset_clears_held_count(self):
        trace = [self.idle] * 2 + [(0, 0, 0)] * 8 + [self.idle] * 4
        self.assertEqual(bp_model.row_waits(trace, 77), [77] * 4 + [0] * 10)

    def test_wrap(self):
        trace = [self.wait] * 5
        self.assertEqual(bp_model.row_waits(trace, bp_model.MASK32 - 1),
                         [bp_model.MASK32 - 1, bp_model.MASK32 - 1, bp_model.MASK32, 0, 1])


class Cases(unittest.TestCase):
    def test_short_case(self):
        folder = TESTS / "cases" / "short"
        meta = [int(line, 16) for line in (folder / "meta.hex").read_text().split()]
        beats = bp_model.read_stream(folder / "rows.hex")
        result = bp_model.run(beats, meta[6], meta[2])
        self.assertEqual(result.vox, bp_model.read_stream(folder / "vox.hex"))
        self.assertEqual(meta, [len(beats), len(result.vox), meta[2], result.views, result.discards,
                                result.slices, meta[6], result.views + result.discards])


if __name__ == "__main__":
    unittest.main()
