# ============================================================================
# test_model.py : hand-computed checks of the reference model
# ============================================================================

import pathlib
import re
import sys
import unittest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import acq_model
import beam_weights
import cases

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent


class WeightTest(unittest.TestCase):

    def test_beams_8(self):
        cosine = [beam_weights.cos_weight(8, index) for index in range(8)]
        sine = [beam_weights.sin_weight(8, index) for index in range(8)]
        self.assertEqual(cosine, [256, 181, 0, -181, -256, -181, 0, 181])
        self.assertEqual(sine, [0, 181, 256, 181, 0, -181, -256, -181])

    def test_other_counts(self):
        self.assertEqual(beam_weights.weight_pair(12, 1, 1), (222, 128))
        self.assertEqual(beam_weights.weight_pair(5, 1, 1), (79, 243))
        self.assertEqual(beam_weights.weight_pair(5, 3, 2), (79, 243))
        self.assertEqual(beam_weights.weight_pair(7, 2, 3), (160, -200))

    def test_package_is_current(self):
        text = (REPOSITORY / "rtl" / "acq_beam_weights.sv").read_text()
        self.assertEqual(text, beam_weights.package_text())
        self.assertEqual(len(re.findall(r"^\s+\d+: value", text, re.MULTILINE)), 2 * 72)


class ArithmeticTest(unittest.TestCase):

    def test_round_shift(self):
        self.assertEqual(acq_model.round_shift(127), 0)
        self.assertEqual(acq_model.round_shift(128), 1)
        self.assertEqual(acq_model.round_shift(-128), 0)
        self.assertEqual(acq_model.round_shift(-129), -1)
        self.assertEqual(acq_model.round_shift(-384), -1)
        self.assertEqual(acq_model.round_shift(-385), -2)

    def test_magnitude(self):
        self.assertEqual(acq_model.magnitude(-7, 4), 9)
        self.assertEqual(acq_model.magnitude(3, -3), 4)
        self.assertEqual(acq_model.magnitude(0, -1), 1)

    def test_beam_sum(self):
        antennas = [(100, 0), (0, 100), (-100, 0), (0, -100)]
        self.assertEqual(acq_model.beam_sums(antennas, 4, 1), (400, 0))
        self.assertEqual(acq_model.beam_magnitudes(antennas, 4), [0, 400, 0, 0])

    def test_half_bin_beam(self):
        # A 45 degree step: 256 x 100 twice and 2 x 181 x 71 twice, so Re = 102,604
        antennas = [(100, 0), (71, 71), (0, 100), (-71, 71)]
        self.assertEqual(acq_model.beam_sums(antennas, 8, 1), (401, 0))
        self.assertEqual(acq_model.best_beam(acq_model.beam_magnitudes(antennas, 8)), (1, 401))

    def test_full_scale_magnitude(self):
        # Re = Im = 4 x 256 x 1,984, so re16 = im16 = 7,936 and mag = 7,936 + 3,968
        self.assertEqual(acq_model.beam_sums([(1984, 1984)] * 4, 8, 0), (7936, 7936))
        self.assertEqual(acq_model.beam_sums([(-1984, -1984)] * 4, 8, 0), (-7936, -7936))
        self.assertEqual(acq_model.beam_magnitudes([(1984, 1984)] * 4, 8)[0], 11904)
        self.assertEqual(acq_model.beam_magnitudes([(-1984, -1984)] * 4, 8)[0], 11904)

    def test_threshold(self):
        config = acq_model.Config(0, 0, 0, 100, 64, 0)
        self.assertEqual(acq_model.threshold_value(config, None), 100)
        self.assertEqual(acq_model.threshold_value(config, 19515), 152)
        self.assertEqual(acq_model.threshold_value(config, 12000), 100)

    def test_threshold_above_15_bits(self):
        # 5,227,840 x 206 / 8192 = 131,461.8, which is 389 above 2^17
        config = acq_model.Config(0, 0, 0, 11904, 206, 0)
        self.assertEqual(acq_model.threshold_value(config, 5227840), 131461)

    def test_beat_fields(self):
        beat = acq_model.pack_beat([(-4, 3), (0, 0), (0, 0), (1, -1)])
        self.assertEqual(beat, 0xE4001C)
        self.assertEqual(acq_model.unpack_beat(beat), [(-4, 3), (0, 0), (0, 0), (1, -1)])

    def test_code_with_both_bits(self):
        self.assertEqual(acq_model.code_from_text("x" + "0" * 30), (1, 1))
        self.assertEqual(acq_model.code_elements(1, 1)[0], 0)

    def test_antenna_word(self):
        word = acq_model.antenna_word([(1, -1), (0, 0), (0, 0), (-2048, 2047)])
        self.assertEqual(word, 0x7FF800_000000_000000_FFF001)


class DetectorTest(unittest.TestCase):

    def test_lead_across_wrap(self):
        flags = [0] * acq_model.PHASES
        flags[491] = 1
        flags[3] = 1
        self.assertEqual(acq_model.leading_edge(flags, 3, 20), 491)
        self.assertEqual(acq_model.leading_edge(flags, 3, 4), 3)
        flags[10] = 1
        self.assertEqual(acq_model.leading_edge(flags, 3, 511), 10)
        self.assertEqual(acq_model.leading_edge([0] * acq_model.PHASES, 3, 20), 3)

    def test_lowest_beam_wins(self):
        self.assertEqual(acq_model.best_beam([5, 9, 9, 2]), (1, 9))

    def test_peak_tie_refused(self):
        config = acq_model.Config(0, 0, 0, 0, 0, 0)
        sums = [[(0, 0)] * acq_model.PHASES for antenna in range(acq_model.ANTENNAS)]
        sums[0][7] = (50, 0)
        sums[0][9] = (0, -50)
        result = acq_model.detect_window(config, sums, 8, 0, None)
        self.assertEqual(result.peak, 7)
        self.assertEqual(result.peak_ties(), 1)
        waveform = [[1] + [0] * (acq_model.GROUPS - 1) for antenna in range(acq_model.ANTENNAS)]
        with self.assertRaises(ValueError):
            acq_model.case_lines(config, waveform, [result])


class MatchedFilterTest(unittest.TestCase):

    def test_codes_have_perfect_autocorrelation(self):
        for text in cases.CODES:
            elements = acq_model.code_elements(*acq_model.code_from_text(text))
            correlation = [sum(elements[index] * elements[(index + lag) % acq_model.TAPS]
                               for index in range(acq_model.TAPS))
                           for lag in range(acq_model.TAPS)]
            self.assertEqual(correlation, [16] + [0] * 30)

    def test_full_code_is_an_m_sequence(self):
        elements = acq_model.code_elements(*acq_model.code_from_text(cases.FULL_CODE))
        self.assertNotIn(0, elements)
        correlation = [sum(elements[index] * elements[(index + lag) % acq_model.TAPS]
                           for index in range(acq_model.TAPS))
                       for lag in range(acq_model.TAPS)]
        self.assertEqual(correlation, [31] + [-1] * 30)

    def test_full_scale_sums(self):
        # Constant -4 samples: 31 x 4 = 124 a symbol, 16 x 124 = 1,984 a window
        samples = [-4] * acq_model.PHASES
        plus = acq_model.code_elements(*acq_model.code_from_text(cases.ALL_PLUS))
        minus = acq_model.code_elements(*acq_model.code_from_text(cases.ALL_MINUS))
        self.assertEqual(acq_model.matched_filter(samples, 0, minus), 124)
        self.assertEqual(acq_model.matched_filter(samples, 0, plus), -124)
        config = acq_model.Config(0, (1 << 31) - 1, 15, 0, 0, 0)
        waveform = [[acq_model.pack_beat([(-4, 3)] * 4)] * config.beats] * acq_model.ANTENNAS
        result = acq_model.run(config, waveform, windows=1)[0]
        self.assertEqual(result.antenna, [(1984, -1488)] * 4)
        self.assertEqual(result.peak, 0)

    def test_full_scale_samples(self):
        for case in cases.CASES:
            if isinstance(case.signal, (cases.FullScale, cases.Uniform)):
                config = case.config()
                for beats in case.signal.waveform(config):
                    values = {value for beat in beats
                              for pair in acq_model.unpack_beat(beat) for value in pair}
                    self.assertEqual(values, {-4, 3}, case.name)

    def test_uniform_tie_keeps_its_result(self):
        case = next(case for case in cases.CASES if case.name == "full_negative")
        config = case.config()
        waveform = case.signal.waveform(config)
        base = acq_model.run(config, waveform)
        turned = acq_model.run(config, waveform, first_beat=37)
        self.assertGreater(base[0].peak_ties(), 0)
        self.assertEqual([(r.detect, r.lead, r.peak, r.beam, r.antenna_word) for r in base],
                         [(r.detect, r.lead, r.peak, r.beam, r.antenna_word) for r in turned])
        self.assertTrue(acq_model.case_lines(config, waveform, base))

    def test_clean_code_peaks_at_its_phase(self):
        elements = acq_model.code_elements(*acq_model.code_from_text(cases.CODES[0]))
        delay = 21
        samples = [0] * acq_model.PHASES
        for index, element in enumerate(elements):
            samples[(delay + acq_model.SPREADING * index) % acq_model.PHASES] = element
        outputs = [acq_model.matched_filter(samples, end, elements)
                   for end in range(acq_model.PHASES)]
        self.assertEqual(outputs[(delay + acq_model.OLDEST_TAP) % acq_model.PHASES], 16)
        self.assertEqual(sum(abs(value) for value in outputs), 16)

    def test_case_file_round_trip(self):
        path = REPOSITORY / "tests" / "cases" / "wrap.hex"
        config, waveform, expected = acq_model.read_case(path)
        results = acq_model.run(config, waveform, windows=len(expected), first_beat=7)
        self.assertEqual([result.peak for result in results], [(3 - 28) % 496] * 2)
        self.assertEqual([result.lead for result in results], [(491 - 28) % 496] * 2)
        self.assertEqual([result.window_sum for result in results], [entry[5] for entry in expected])


if __name__ == "__main__":
    unittest.main()
