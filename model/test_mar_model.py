#!/usr/bin/env python3
"""Usage: python3 model/test_mar_model.py"""

import os
import sys
import unittest

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import make_cases  # noqa: E402
import mar_model  # noqa: E402
from mar_solver_model import solve  # noqa: E402

WIDTH = 8
HEIGHT = 8


def pixel(index):
    return mar_model.pack_pixel(index & 0xFF, (index >> 8) & 0xFF, 7, 200)


def line(row, count, last=True, first=False, start=0):
    words = [pixel(row * 256 + start + x) for x in range(count)]
    return [(word, int(first and x == 0), int(last and x == count - 1)) for x, word in enumerate(words)]


def clean_frame(base=0):
    beats = []
    for y in range(HEIGHT):
        beats += line(base + y, WIDTH, first=(y == 0))
    return beats


def words(frame):
    return [[mar_model.pack_pixel(*frame[y, x]) for x in range(frame.shape[1])]
            for y in range(frame.shape[0])]


class Framing(unittest.TestCase):

    def assemble(self, beats):
        return mar_model.assemble_frames(beats, WIDTH, HEIGHT)

    def test_clean(self):
        frames, events = self.assemble(clean_frame() + clean_frame(16))
        self.assertEqual(len(frames), 2)
        self.assertEqual(events, {"early_sof": 0, "short_line": 0, "dropped": 0})
        self.assertEqual(words(frames[1])[3][5], pixel(19 * 256 + 5))

    def test_short_line(self):
        beats = clean_frame()
        beats[2 * WIDTH + 4] = (beats[2 * WIDTH + 4][0], 0, 1)
        del beats[2 * WIDTH + 5:3 * WIDTH]
        frames, events = self.assemble(beats)
        row = words(frames[0])[2]
        self.assertEqual(row[5:], [pixel(2 * 256 + 4)] * 3)
        self.assertEqual(events["short_line"], 1)

    def test_long_line(self):
        beats = clean_frame()
        extra = line(99, 3)
        beats[WIDTH - 1] = (beats[WIDTH - 1][0], 0, 0)
        beats[WIDTH:WIDTH] = extra
        frames, events = self.assemble(beats)
        self.assertEqual(words(frames[0])[0], [pixel(x) for x in range(WIDTH)])
        self.assertEqual(words(frames[0])[1][0], pixel(256))
        self.assertEqual(events["dropped"], 3)

    def test_missing_tlast_drops_next_line(self):
        beats = clean_frame()
        beats[WIDTH - 1] = (beats[WIDTH - 1][0], 0, 0)
        beats += line(HEIGHT, WIDTH)
        frames, events = self.assemble(beats)
        self.assertEqual(words(frames[0])[1][0], pixel(2 * 256))
        self.assertEqual(events["dropped"], WIDTH)

    def test_early_sof_mid_line(self):
        beats = clean_frame()[:5 * WIDTH + 3] + clean_frame(16)
        frames, events = self.assemble(beats)
        rows = words(frames[0])
        self.assertEqual(rows[5], [pixel(5 * 256 + x) for x in range(3)] + [pixel(5 * 256 + 2)] * 5)
        for y in range(6, HEIGHT):
            self.assertEqual(rows[y], rows[5])
        self.assertEqual(words(frames[1])[0][0], pixel(16 * 256))
        self.assertEqual(events["early_sof"], 1)

    def test_early_sof_at_line_start(self):
        beats = clean_frame()[:3 * WIDTH] + clean_frame(16)
        frames, _ = self.assemble(beats)
        rows = words(frames[0])
        for y in range(3, HEIGHT):
            self.assertEqual(rows[y], rows[2])

    def test_early_sof_while_dropping(self):
        beats = clean_frame()[:2 * WIDTH]
        beats[-1] = (beats[-1][0], 0, 0)
        beats += line(77, 2, last=False) + clean_frame(16)
        frames, events = self.assemble(beats)
        rows = words(frames[0])
        self.assertEqual(rows[1], [pixel(256 + x) for x in range(WIDTH)])
        self.assertEqual(rows[HEIGHT - 1], rows[1])
        self.assertEqual(events["dropped"], 2)

    def test_leading_pixels_dropped(self):
        beats = line(50, 5) + line(51, 3, last=False) + clean_frame()
        frames, events = self.assemble(beats)
        self.assertEqual(len(frames), 1)
        self.assertEqual(events["dropped"], 8)

    def test_tuser_with_tlast(self):
        beats = [(pixel(0), 1, 1)] + clean_frame()[WIDTH:]
        frames, events = self.assemble(beats)
        self.assertEqual(words(frames[0])[0], [pixel(0)] * WIDTH)
        self.assertEqual(events["short_line"], 1)

    def test_unfinished_frame_is_an_error(self):
        with self.assertRaises(mar_model.FramingError):
            self.assemble(clean_frame()[:-1])

    def test_output_framing(self):
        frame = make_cases.random_scene(HEIGHT, WIDTH, 5)
        output = mar_model.stream_model(mar_model.frame_to_beats(frame), WIDTH, HEIGHT, 128, 64)
        self.assertEqual(len(output), WIDTH * HEIGHT)
        self.assertEqual([k for k, beat in enumerate(output) if beat[1]], [0])
        self.assertEqual([k for k, beat in enumerate(output) if beat[2]],
                         [y * WIDTH + WIDTH - 1 for y in range(HEIGHT)])


class Frame(unittest.TestCase):

    def test_band_of_a_step(self):
        mask = np.zeros((12, 12), dtype=np.int64)
        mask[:, 6:] = 255
        band, edge = mar_model.band_and_edge(mask, 128)
        self.assertEqual(list(np.nonzero(band[0])[0]), list(range(3, 9)))
        self.assertEqual(list(np.nonzero(edge[0])[0]), [3, 8])

    def test_replicated_sums(self):
        frame = make_cases.random_scene(9, 10, 3)
        sums = mar_model.window_sums(frame)
        y, x = 0, 9
        rows = [max(0, min(8, y + dy)) for dy in (-1, 0, 1)]
        cols = [max(0, min(9, x + dx)) for dx in (-1, 0, 1)]
        red = sum(int(frame[r, c, 0]) for r in rows for c in cols)
        red_mask = sum(int(frame[r, c, 0]) * int(frame[r, c, 3]) for r in rows for c in cols)
        self.assertEqual(sums[y, x, 0], red)
        self.assertEqual(sums[y, x, 10], red_mask)

    def test_flat_window(self):
        sums = (9 * 200, 9 * 200, 9 * 200, 9 * 37) + (9 * 40000,) * 6 + (9 * 200 * 37,) * 3
        self.assertEqual(solve(sums, 16), (0, 0, 0, 148))

    def test_blend(self):
        frame = make_cases.blob_scene(12, 16, 4)
        result = mar_model.refine_frame(frame, 128, 64)
        mask = frame[..., 3].astype(np.int64)
        edge = result.edge
        inner = result.band & ~edge
        self.assertTrue((result.out[edge] == (result.alpha[edge] + mask[edge] + 1) >> 1).all())
        self.assertTrue((result.out[inner] == result.alpha[inner]).all())
        self.assertTrue((result.out[~result.band] == mask[~result.band]).all())


class Coring(unittest.TestCase):

    def test_ends(self):
        for core in (1, 10, 126):
            values = [core - 1, core, core + 1, 253 - core, 254 - core, 255 - core, 256 - core]
            cored = mar_model.core_alpha(values, core)
            self.assertEqual(list(cored), [0, 0, core + 1, 253 - core, 254 - core, 255, 255], core)
        # at 127 the two ends meet between 127 and 128
        cored = mar_model.core_alpha([0, 126, 127, 128, 129, 255], 127)
        self.assertEqual(list(cored), [0, 0, 0, 255, 255, 255])

    def test_zero_core_changes_nothing(self):
        alpha = np.arange(256)
        self.assertEqual(list(mar_model.core_alpha(alpha, 0)), list(alpha))
        frame = make_cases.blob_scene(12, 16, 4)
        plain = mar_model.refine_frame(frame, 128, 64)
        mask = frame[..., 3].astype(np.int64)
        out = np.where(plain.edge, (plain.alpha + mask + 1) >> 1, np.where(plain.band, plain.alpha, mask))
        self.assertTrue((plain.out == out).all())

    def test_band_takes_cored(self):
        frame = make_cases.core_scene(22, 30, make_cases.CORE_SEED)
        mask = frame[..., 3].astype(np.int64)
        for core in (1, 10, 127):
            result = mar_model.refine_frame(frame, 128, 16, core)
            inner = result.band & ~result.edge
            cored = mar_model.core_alpha(result.alpha, core)
            self.assertTrue((result.out[inner] == cored[inner]).all())
            edge = result.edge
            self.assertTrue((result.out[edge] == (cored[edge] + mask[edge] + 1) >> 1).all())
            for value in (core, 255 - core):
                self.assertIn(value, result.alpha[inner])

    def test_outside_band_keeps_mask(self):
        frame = make_cases.core_scene(22, 30, make_cases.CORE_SEED)
        mask = frame[..., 3]
        for core in (0, 1, 4, 10, 127):
            result = mar_model.refine_frame(frame, 128, 16, core)
            self.assertTrue((result.out[~result.band] == mask[~result.band]).all(), core)
            soft = make_cases.soft_scene(8, 16, 3)
            self.assertTrue((mar_model.refine_frame(soft, 128, 16, core).out == soft[..., 3]).all(), core)

    def test_core_check_fails_without_values(self):
        frame = make_cases.core_scene(22, 30, make_cases.CORE_SEED)
        case = make_cases.Case("core_6", 30, 22, 128, 16, None, False, 6)
        with self.assertRaises(RuntimeError):
            make_cases.check_core(case, frame)

    def test_race_check_fails_on_equal_thresholds(self):
        frame = make_cases.core_scene(22, 30, make_cases.CORE_SEED)
        first = make_cases.Case("core_1", 30, 22, 128, 16, None, False, 1)
        second = make_cases.Case("core_127", 30, 22, 128, 16, None, False, 127)
        with self.assertRaises(RuntimeError):
            make_cases.check_race(first, second, frame)


class Bypass(unittest.TestCase):

    def test_output_is_mask(self):
        frame = make_cases.core_scene(22, 30, make_cases.CORE_SEED)
        mask = frame[..., 3]
        for threshold, epsilon, core in ((128, 16, 0), (100, 64, 127), (90, 200, 10)):
            plain = mar_model.refine_frame(frame, threshold, epsilon, core)
            bypassed = mar_model.refine_frame(frame, threshold, epsilon, core, 1)
            self.assertTrue((bypassed.out == mask).all())
            self.assertTrue((plain.out != mask).any())
            # the units run as before
            self.assertTrue((bypassed.band == plain.band).all())
            self.assertTrue((bypassed.edge == plain.edge).all())
            self.assertTrue((bypassed.alpha == plain.alpha).all())

    def test_zero_bypass_changes_nothing(self):
        frame = make_cases.person_scene(40, 64, 21)
        plain = mar_model.refine_frame(frame, 128, 64, 10)
        self.assertTrue((mar_model.refine_frame(frame, 128, 64, 10, 0).out == plain.out).all())

    def test_stream_of_bypassed_frames(self):
        first = make_cases.blob_scene(HEIGHT, WIDTH, 4)
        second = make_cases.random_scene(HEIGHT, WIDTH, 5)
        beats = mar_model.frame_to_beats(first) + mar_model.frame_to_beats(second)
        output = mar_model.stream_model(beats, WIDTH, HEIGHT, 128, 64, 0, 1)
        expected = (mar_model.frame_output_beats(first[..., 3]) +
                    mar_model.frame_output_beats(second[..., 3]))
        self.assertEqual(output, expected)

    def test_bypass_check_fails_without_edge(self):
        # every pixel of the workload frame is in the band and none is on its edge
        frame = make_cases.workload_scene(12, 64, 11)
        case = make_cases.Case("bypass_workload", 64, 12, 128, 64, None, False, 0, 1)
        with self.assertRaises(RuntimeError):
            make_cases.check_bypass(case, frame)

    def test_bypass_race_check_fails_on_equal_sets(self):
        frame = make_cases.core_scene(22, 30, make_cases.CORE_SEED)
        bypassed = make_cases.Case("bypass_10", 30, 22, 128, 16, None, False, 10, 1)
        plain = make_cases.Case("core_10", 30, 22, 128, 16, None, False, 10)
        with self.assertRaises(RuntimeError):
            make_cases.check_bypass_race(bypassed, plain, frame)


if __name__ == "__main__":
    unittest.main()
