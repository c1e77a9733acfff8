#!/usr/bin/env python3
"""Usage: python3 model/test_mar_model.py"""

import os
import sys
import unittest

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import make_cases  # noqa: E402
import mar_model  # noqa: E402
from mar_solver_model import alpha as solver_alpha  # noqa: E402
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


def plain_refine(frame, threshold, epsilon, core, columns):
    """Output of the given columns, pixel by pixel with clamped coordinates."""
    height, width = frame.shape[:2]
    values = frame.astype(np.int64)
    coefficients = {}

    def pixel(y, x):
        return values[min(max(y, 0), height - 1), min(max(x, 0), width - 1)]

    def coefficient(y, x):
        if (y, x) not in coefficients:
            sums = [0] * 13
            for dy in (-1, 0, 1):
                for dx in (-1, 0, 1):
                    r, g, b, p = (int(v) for v in pixel(y + dy, x + dx))
                    terms = (r, g, b, p, r * r, r * g, r * b, g * g, g * b, b * b, r * p, g * p, b * p)
                    sums = [total + term for total, term in zip(sums, terms)]
            coefficients[(y, x)] = solve(tuple(sums), epsilon)
        return coefficients[(y, x)]

    def above(y, x, radius):
        return [pixel(y + dy, x + dx)[3] >= threshold
                for dy in range(-radius, radius + 1) for dx in range(-radius, radius + 1)]

    out = {}
    for y in range(height):
        for x in columns:
            band = any(above(y, x, 3)) and not all(above(y, x, 3))
            edge = band and (all(above(y, x, 2)) or not any(above(y, x, 2)))

            total = [0, 0, 0, 0]
            for dy in (-1, 0, 1):
                for dx in (-1, 0, 1):
                    near = coefficient(min(max(y + dy, 0), height - 1), min(max(x + dx, 0), width - 1))
                    total = [sum_ + value for sum_, value in zip(total, near)]
            rgb = [int(v) for v in values[y, x, 0:3]]
            alpha = solver_alpha(total[0:3], total[3], rgb)
            cored = 0 if alpha <= core else 255 if alpha >= 255 - core else alpha
            mask = int(values[y, x, 3])
            out[(y, x)] = (cored + mask + 1) >> 1 if edge else cored if band else mask
    return out


class LineLengths(unittest.TestCase):

    def test_width_clamps(self):
        reads = {1024: {0: 8, 7: 8, 8: 8, 1023: 1023, 1024: 1024, 1025: 1024, 2047: 1024, 2048: 1024},
                 2048: {0: 8, 7: 8, 8: 8, 1024: 1024, 1025: 1025, 2047: 2047, 2048: 2048, 2049: 2048,
                        4095: 2048, 4096: 2048, 0xFFFFFFFF: 2048}}
        for pixels, table in reads.items():
            line = mar_model.line_length(pixels)
            for written, read in table.items():
                self.assertEqual(line.clamp_width(written), read, (pixels, written))
        with self.assertRaises(ValueError):
            mar_model.line_length(1536)

    def test_other_fields_as_the_base(self):
        for pixels in (1024, 2048):
            applied = mar_model.write_set(pixels, 4095, 0, 0x1FF, 15, 0x80, 3)
            self.assertEqual(applied, {"width": pixels, "height": 8, "threshold": 0xFF, "epsilon": 16,
                                       "core": 127, "bypass": 1})
            applied = mar_model.write_set(pixels, 100, 2048, 85, 0x10000, 126, 2)
            self.assertEqual(applied, {"width": 100, "height": 2047, "threshold": 85, "epsilon": 0xFFFF,
                                       "core": 126, "bypass": 0})

    def test_committed_layout(self):
        base = mar_model.line_length(1024)
        wide = mar_model.line_length(2048)
        self.assertEqual(base.committed(1024, 768, 128), (768 << 21) | (1024 << 10) | 128)
        self.assertEqual(wide.committed(2048, 768, 128), (768 << 21) | (2048 << 9) | 128)
        self.assertEqual(wide.committed(2048, 0, 0), 1 << 20)
        for width, height, threshold in ((8, 8, 0), (1025, 2047, 255), (2047, 1, 0x80), (2048, 2047, 255)):
            word = wide.committed(width, height, threshold)
            self.assertEqual(word & 0x100, 0)
            self.assertLess(word, 1 << 32)
            self.assertEqual(wide.committed_fields(word),
                             {"height": height, "width": width, "threshold": threshold})
        # the base's 11-bit field cannot hold 2048
        self.assertNotEqual(base.committed_fields(base.committed(2048, 8, 0))["height"], 8)
        for line in (base, wide):
            reset = line.reset
            self.assertEqual(line.committed_fields(line.committed(reset["width"], reset["height"],
                                                                  reset["threshold"]))["width"], line.pixels)

    def test_ident(self):
        for pixels, code, version, idcode_version in ((1024, 0x4D41, 0x03, 2), (2048, 0x4D32, 0x01, 1)):
            line = mar_model.line_length(pixels)
            self.assertEqual(line.ident >> 16, code)
            self.assertEqual((line.ident >> 8) & 0xFF, version)
            self.assertEqual(line.ident & 0xF, 8)
            self.assertEqual(line.idcode >> 28, idcode_version)
            self.assertEqual((line.idcode >> 12) & 0xFFFF, code)
            self.assertEqual(line.idcode & 0xFFF, 1)

    def test_last_word_rule(self):
        base = mar_model.line_length(1024)
        wide = mar_model.line_length(2048)
        self.assertTrue(all(base.padding_reaches_last_lane(width) for width in range(8, 1025)))
        short = [width for width in range(1024, 2049) if not wide.padding_reaches_last_lane(width)]
        self.assertEqual(short, [width for width in range(1024, 2049) if width % 8 in (1, 2, 3, 4)])
        self.assertEqual([width for width in short if width > 2040], [2041, 2042, 2043, 2044])
        self.assertIn(1025, short)
        self.assertNotIn(1024, short)
        self.assertNotIn(2047, short)

    def test_frame_slots(self):
        self.assertEqual(mar_model.frame_slots(2048, 1536) * 8, 25_251_912)
        self.assertEqual(mar_model.frame_slots(8, 8), 121)

    def test_stream_clamps_width(self):
        frame = make_cases.soft_scene(8, 2048, 3)
        beats = mar_model.frame_to_beats(frame)
        expected = mar_model.frame_output_beats(frame[..., 3])
        for written in (2048, 2049, 4095):
            self.assertEqual(mar_model.stream_model(beats, written, 8, 128, 16, line_pixels=2048), expected)
        # the base takes the same stream as lines of 1024 with 1024 pixels dropped from each
        base = mar_model.stream_model(beats, 2048, 8, 128, 16)
        self.assertEqual(base, mar_model.frame_output_beats(frame[..., 3][:, :1024]))
        narrow = make_cases.soft_scene(8, 8, 3)
        self.assertEqual(mar_model.stream_model(mar_model.frame_to_beats(narrow), 7, 8, 128, 16,
                                                line_pixels=2048),
                         mar_model.frame_output_beats(narrow[..., 3]))

    def test_short_line_in_last_word(self):
        width = 2043
        beats = line(0, width, first=True) + line(1, width - 2) + line(2, width - 7)
        beats += [beat for y in range(3, 8) for beat in line(y, width)]
        frames, events = mar_model.assemble_frames(beats, width, 8)
        rows = words(frames[0])
        self.assertEqual(rows[1][2040:], [pixel(256 + 2040)] * 3)
        self.assertEqual(rows[2][2035:], [pixel(512 + 2035)] * 8)
        self.assertEqual(events["short_line"], 2)

    def test_last_word_widths_against_plain_reference(self):
        for seed, width in enumerate((1025, 2041, 2042, 2043, 2044)):
            frame = make_cases.edge_scene(8, width, 20 + seed)
            core = 10 if width == 2043 else 0
            result = mar_model.refine_frame(frame, 128, 32, core)
            self.assertTrue(result.band[:, -8:].any(), width)
            start = (width - 1) // 8 * 8
            columns = sorted(set(range(0, 3)) | set(range(1020, min(1028, width))) | set(range(start - 10, width)))
            plain = plain_refine(frame, 128, 32, core, columns)
            for (y, x), value in plain.items():
                self.assertEqual(int(result.out[y, x]), value, (width, y, x))

    def test_last_word_check_fails_on_same_rows(self):
        frame = make_cases.edge_scene(8, 1025, 4)
        frame[:] = frame[0]
        case = make_cases.Case("width_1025", 1025, 8, 128, 32, mar_model.frame_to_beats(frame), False,
                               line_pixels=2048)
        with self.assertRaisesRegex(RuntimeError, "same three rows down"):
            make_cases.check_last_word(case)

    def test_last_word_check_fails_outside_the_band(self):
        frame = make_cases.edge_scene(8, 1025, 4)
        frame[..., 3] = 0
        case = make_cases.Case("width_1025", 1025, 8, 128, 32, mar_model.frame_to_beats(frame), False,
                               line_pixels=2048)
        with self.assertRaisesRegex(RuntimeError, "leaves the output"):
            make_cases.check_last_word(case)


if __name__ == "__main__":
    unittest.main()
