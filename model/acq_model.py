# ============================================================================
# acq_model.py : bit-exact reference model of the acquisition front end
# ============================================================================

import argparse
import dataclasses
import pathlib
import sys

import beam_weights

PHASES = 496
GROUPS = 124
LANES = 4
ANTENNAS = 4
TAPS = 31
SPREADING = 16
OLDEST_TAP = 480
LEAD_SPAN_MAX = 495
BEAMS_DEFAULT = 8


# ============================================================================
# Integer arithmetic
# ============================================================================

def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def fits_signed(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


# ============================================================================
# Configuration
# ============================================================================

@dataclasses.dataclass
class Config:
    code_pos: int
    code_neg: int
    length: int
    floor: int
    scale: int
    lead_span: int

    def __post_init__(self):
        self.code_pos &= (1 << TAPS) - 1
        self.code_neg &= (1 << TAPS) - 1
        self.length &= 0xF
        self.floor &= 0x7FFF
        self.scale &= 0xFF
        self.lead_span &= 0x1FF

    @property
    def symbols(self):
        return self.length + 1

    @property
    def beats(self):
        return self.symbols * GROUPS


# An x is an element 0 written with both its CODE_POS and CODE_NEG bits set
def code_from_text(text):
    if len(text) != TAPS or set(text) - set("+-0x"):
        raise ValueError(f"code must be {TAPS} characters of + - 0 x: {text!r}")
    positive = 0
    negative = 0
    for index, symbol in enumerate(text):
        if symbol in "+x":
            positive |= 1 << index
        if symbol in "-x":
            negative |= 1 << index
    return positive, negative


def code_elements(code_pos, code_neg):
    elements = []
    for index in range(TAPS):
        plus = (code_pos >> index) & 1
        minus = (code_neg >> index) & 1
        elements.append(plus - minus)
    return elements


# ============================================================================
# Receiver beats
# ============================================================================

def unpack_beat(beat):
    samples = []
    for lane in range(LANES):
        field = (beat >> (6 * lane)) & 0x3F
        samples.append((to_signed(field, 3), to_signed(field >> 3, 3)))
    return samples


def pack_beat(samples):
    beat = 0
    for lane, (in_phase, quadrature) in enumerate(samples):
        if not (-4 <= in_phase <= 3 and -4 <= quadrature <= 3):
            raise ValueError(f"sample out of range: {in_phase}, {quadrature}")
        field = to_unsigned(in_phase, 3) | (to_unsigned(quadrature, 3) << 3)
        beat |= field << (6 * lane)
    return beat


def sample_stream(beats):
    in_phase = []
    quadrature = []
    for beat in beats:
        for sample_i, sample_q in unpack_beat(beat):
            in_phase.append(sample_i)
            quadrature.append(sample_q)
    return in_phase, quadrature


# ============================================================================
# Matched filter
# ============================================================================

def matched_filter(samples, end, elements):
    # Taps run from end - 480 (element 0) to end (element 30) over a periodic input
    length = len(samples)
    total = 0
    for index, element in enumerate(elements):
        if element:
            total += element * samples[(end - OLDEST_TAP + SPREADING * index) % length]
    return total


def filter_period(beats, elements):
    in_phase, quadrature = sample_stream(beats)
    outputs = []
    for end in range(len(in_phase)):
        output_i = matched_filter(in_phase, end, elements)
        output_q = matched_filter(quadrature, end, elements)
        if not (fits_signed(output_i, 8) and fits_signed(output_q, 8)):
            raise AssertionError("matched filter output exceeds 8 bits")
        outputs.append((output_i, output_q))
    return outputs


# ============================================================================
# Beam bank and magnitude
# ============================================================================

def round_shift(value):
    return (value + 128) >> 8


def magnitude(real, imaginary):
    high = max(abs(real), abs(imaginary))
    low = min(abs(real), abs(imaginary))
    return high + (low >> 1)


def beam_sums(antenna_values, beams, beam):
    real = 0
    imaginary = 0
    for antenna, (value_i, value_q) in enumerate(antenna_values):
        cosine, sine = beam_weights.weight_pair(beams, beam, antenna)
        real += cosine * value_i + sine * value_q
        imaginary += cosine * value_q - sine * value_i
    return round_shift(real), round_shift(imaginary)


def beam_magnitudes(antenna_values, beams):
    values = []
    for beam in range(beams):
        real, imaginary = beam_sums(antenna_values, beams, beam)
        if not (fits_signed(real, 16) and fits_signed(imaginary, 16)):
            raise AssertionError("beam sum exceeds 16 bits")
        values.append(magnitude(real, imaginary))
    return values


def best_beam(magnitudes):
    best = 0
    for beam in range(1, len(magnitudes)):
        if magnitudes[beam] > magnitudes[best]:
            best = beam
    return best, magnitudes[best]


# ============================================================================
# Detector
# ============================================================================

def threshold_value(config, previous_sum):
    if previous_sum is None:
        return config.floor
    return max(config.floor, (previous_sum * config.scale) >> 13)


def leading_edge(flags, peak, lead_span):
    span = min(lead_span, LEAD_SPAN_MAX)
    for step in range(span + 1):
        phase = (peak - span + step) % PHASES
        if flags[phase]:
            return phase
    return peak


def antenna_word(antenna_values):
    word = 0
    for antenna, (value_i, value_q) in enumerate(antenna_values):
        word |= to_unsigned(value_i, 12) << (24 * antenna)
        word |= to_unsigned(value_q, 12) << (24 * antenna + 12)
    return word


@dataclasses.dataclass
class Result:
    window: int
    detect: int
    lead: int
    peak: int
    beam: int
    antenna: list
    window_sum: int
    threshold: int
    peak_magnitude: int
    best_magnitudes: list
    best_beams: list
    flags: list

    @property
    def antenna_word(self):
        return antenna_word(self.antenna)

    def peak_ties(self):
        return self.best_magnitudes.count(self.peak_magnitude) - 1


def detect_window(config, sums, beams, window, previous_sum):
    best_magnitudes = []
    best_beams = []
    for phase in range(PHASES):
        antenna_values = [sums[antenna][phase] for antenna in range(ANTENNAS)]
        beam, value = best_beam(beam_magnitudes(antenna_values, beams))
        best_beams.append(beam)
        best_magnitudes.append(value)

    window_sum = sum(best_magnitudes)
    threshold = threshold_value(config, previous_sum)
    flags = [int(value >= threshold) for value in best_magnitudes]

    peak_magnitude = max(best_magnitudes)
    peak = best_magnitudes.index(peak_magnitude)

    return Result(
        window=window % (1 << 16),
        detect=flags[peak],
        lead=leading_edge(flags, peak, config.lead_span),
        peak=peak,
        beam=best_beams[peak],
        antenna=[sums[antenna][peak] for antenna in range(ANTENNAS)],
        window_sum=window_sum,
        threshold=threshold,
        peak_magnitude=peak_magnitude,
        best_magnitudes=best_magnitudes,
        best_beams=best_beams,
        flags=flags,
    )


# ============================================================================
# Run from a start
# ============================================================================

def run(config, waveform, beams=BEAMS_DEFAULT, windows=2, first_beat=0):
    # One fill symbol of 124 reads, then windows of W symbols back to back.
    # The waveform repeats every len(waveform[m]) beats on each antenna.
    elements = code_elements(config.code_pos, config.code_neg)
    period = len(waveform[0])
    filtered = [filter_period(waveform[antenna], elements) for antenna in range(ANTENNAS)]

    results = []
    previous_sum = None
    read = GROUPS
    for window in range(windows):
        sums = [[None] * PHASES for antenna in range(ANTENNAS)]
        for symbol in range(config.symbols):
            for group in range(GROUPS):
                beat = (first_beat + read) % period
                read += 1
                for lane in range(LANES):
                    phase = LANES * group + lane
                    for antenna in range(ANTENNAS):
                        output_i, output_q = filtered[antenna][LANES * beat + lane]
                        if symbol == 0:
                            old_i, old_q = 0, 0
                        else:
                            old_i, old_q = sums[antenna][phase]
                        new_i = old_i + output_i
                        new_q = old_q + output_q
                        if not (fits_signed(new_i, 12) and fits_signed(new_q, 12)):
                            raise AssertionError("accumulator exceeds 12 bits")
                        sums[antenna][phase] = (new_i, new_q)

        result = detect_window(config, sums, beams, window, previous_sum)
        results.append(result)
        previous_sum = result.window_sum
    return results


# ============================================================================
# Case files
# ============================================================================

ENTRY_LINES = 8
HEADER_LINES = 8


def case_lines(config, waveform, results):
    # Where every beat of the waveform is the same, every phase of a lane has
    # the same sums, so a tie within the peak's lane gives the same result at
    # any offset and is allowed there alone.
    uniform = all(len(set(beats)) == 1 for beats in waveform)
    for result in results:
        if result.peak_ties() and not uniform:
            raise ValueError(
                f"window {result.window}: best magnitude {result.peak_magnitude} "
                f"at the peak also occurs at {result.peak_ties()} other phases")
    if any(len(beats) != config.beats for beats in waveform):
        raise ValueError("waveform period must be W * 124 beats")

    header = [
        config.code_pos,
        config.code_neg,
        config.length,
        config.floor,
        config.scale,
        config.lead_span,
        config.beats,
        len(results),
    ]
    lines = [f"{value:x}" for value in header]

    for beats in waveform:
        lines += [f"{beat:06x}" for beat in beats]

    for result in results:
        entry = [
            result.detect,
            result.lead,
            result.peak,
            result.beam,
            result.antenna_word,
            result.window_sum,
            result.threshold,
            result.peak_magnitude,
        ]
        lines += [f"{value:x}" for value in entry]
    return lines


def write_case(path, config, waveform, results):
    path.write_text("\n".join(case_lines(config, waveform, results)) + "\n")


def read_case(path):
    values = [int(line, 16) for line in path.read_text().split()]
    config = Config(*values[0:6])
    beats = values[6]
    entries = values[7]
    if beats != config.beats:
        raise ValueError(f"{path}: P = {beats}, expected {config.beats}")

    waveform = []
    for antenna in range(ANTENNAS):
        start = HEADER_LINES + antenna * beats
        waveform.append(values[start:start + beats])

    expected = []
    start = HEADER_LINES + ANTENNAS * beats
    for entry in range(entries):
        expected.append(values[start + ENTRY_LINES * entry:start + ENTRY_LINES * (entry + 1)])
    if len(values) != start + ENTRY_LINES * entries:
        raise ValueError(f"{path}: {len(values)} lines, expected {start + ENTRY_LINES * entries}")
    return config, waveform, expected


def rotated(phase, first_beat):
    return (phase - LANES * first_beat) % PHASES


# ============================================================================
# Command line
# ============================================================================

def describe(result):
    pairs = ", ".join(f"({value_i}, {value_q})" for value_i, value_q in result.antenna)
    return (f"window {result.window}: detect {result.detect} lead {result.lead} "
            f"peak {result.peak} beam {result.beam} magnitude {result.peak_magnitude} "
            f"threshold {result.threshold} sum {result.window_sum} antennas {pairs}")


def main():
    parser = argparse.ArgumentParser(description="Check a case file against the model.")
    parser.add_argument("case", nargs="+")
    parser.add_argument("--beams", type=int, default=BEAMS_DEFAULT)
    parser.add_argument("--first-beat", type=int, default=0)
    parser.add_argument("--dump", action="store_true", help="print every phase")
    arguments = parser.parse_args()

    failures = 0
    for name in arguments.case:
        path = pathlib.Path(name)
        config, waveform, expected = read_case(path)
        results = run(config, waveform, arguments.beams, len(expected), arguments.first_beat)
        mismatches = 0
        for result, entry in zip(results, expected):
            print(f"{path.stem} {describe(result)}")
            shifted = list(entry)
            shifted[1] = rotated(entry[1], arguments.first_beat)
            shifted[2] = rotated(entry[2], arguments.first_beat)
            computed = [result.detect, result.lead, result.peak, result.beam, result.antenna_word,
                        result.window_sum, result.threshold, result.peak_magnitude]
            if computed != shifted:
                mismatches += 1
                print(f"{path.stem} MISMATCH file {shifted} model {computed}")
            if arguments.dump:
                for phase in range(PHASES):
                    print(f"  {phase:3d} {result.best_magnitudes[phase]:6d} "
                          f"{result.best_beams[phase]:2d} {result.flags[phase]}")
        failures += bool(mismatches)
    print(f"{len(arguments.case) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
