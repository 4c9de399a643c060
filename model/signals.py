# ============================================================================
# signals.py : multipath and full-scale waveforms for four antennas
# ============================================================================

import cmath
import dataclasses
import math
import random

import acq_model


@dataclasses.dataclass
class Path:
    phase: int
    amplitude: float
    angle_degrees: float = 0.0

    @property
    def delay(self):
        # A path of this delay peaks at this phase when the first read is beat 0.
        return (self.phase - acq_model.OLDEST_TAP) % acq_model.PHASES


class Noise:
    # Box-Muller on random() alone, whose sequence Python keeps across versions.

    def __init__(self, seed):
        self.generator = random.Random(seed)

    def gaussian(self):
        first = 1.0 - self.generator.random()
        second = self.generator.random()
        return math.sqrt(-2.0 * math.log(first)) * math.cos(2.0 * math.pi * second)


def quantize(value):
    return max(-4, min(3, math.floor(value + 0.5)))


def chip_sequence(elements):
    chips = [0] * acq_model.PHASES
    for index, element in enumerate(elements):
        chips[acq_model.SPREADING * index] = element
    return chips


def waveform(config, paths, antenna_step_degrees, noise_sigma, seed):
    # Each antenna sees the same paths, turned by its own steering phase.
    chips = chip_sequence(acq_model.code_elements(config.code_pos, config.code_neg))
    noise = Noise(seed)
    samples = acq_model.LANES * config.beats

    beats_by_antenna = []
    for antenna in range(acq_model.ANTENNAS):
        steering = math.radians(antenna_step_degrees * antenna)
        beats = []
        lanes = []
        for sample in range(samples):
            value = 0j
            for path in paths:
                chip = chips[(sample - path.delay) % acq_model.PHASES]
                if chip:
                    turn = math.radians(path.angle_degrees) + steering
                    value += chip * path.amplitude * cmath.exp(1j * turn)
            in_phase = quantize(value.real + noise_sigma * noise.gaussian())
            quadrature = quantize(value.imag + noise_sigma * noise.gaussian())
            lanes.append((in_phase, quadrature))
            if len(lanes) == acq_model.LANES:
                beats.append(acq_model.pack_beat(lanes))
                lanes = []
        beats_by_antenna.append(beats)
    return beats_by_antenna


# ============================================================================
# Full-scale waveforms
# ============================================================================

FULL_HIGH = 3
FULL_LOW = -4


def beats_from_rails(in_phase, quadrature):
    beats = []
    for beat in range(len(in_phase) // acq_model.LANES):
        lanes = range(acq_model.LANES * beat, acq_model.LANES * (beat + 1))
        beats.append(acq_model.pack_beat([(in_phase[n], quadrature[n]) for n in lanes]))
    return beats


def rail_signs(antenna_step_degrees, antenna):
    # Signs of I and Q at 45 degrees plus the antenna's steering phase
    turn = math.radians(45.0 + antenna_step_degrees * antenna)
    return (1 if math.cos(turn) > 0 else -1), (1 if math.sin(turn) > 0 else -1)


def full_scale_waveform(config, peak, antenna_step_degrees, match, seed):
    # Every sample is -4 or 3. The taps of the peak phase are set, in every
    # symbol, so that each term adds to the rail's sign with probability
    # match and subtracts from it otherwise; every other sample is random.
    elements = acq_model.code_elements(config.code_pos, config.code_neg)
    generator = random.Random(seed)
    samples = acq_model.LANES * config.beats

    beats_by_antenna = []
    for antenna in range(acq_model.ANTENNAS):
        rails = []
        for sign in rail_signs(antenna_step_degrees, antenna):
            values = [FULL_HIGH if generator.random() < 0.5 else FULL_LOW for sample in range(samples)]
            for symbol in range(config.symbols):
                for index, element in enumerate(elements):
                    matched = generator.random() < match
                    if not element:
                        continue
                    wanted = sign if matched else -sign
                    sample = (acq_model.PHASES * symbol + peak - acq_model.OLDEST_TAP +
                              acq_model.SPREADING * index) % samples
                    values[sample] = FULL_HIGH if element == wanted else FULL_LOW
            rails.append(values)
        beats_by_antenna.append(beats_from_rails(*rails))
    return beats_by_antenna


def uniform_waveform(config, lanes):
    # Every beat is the same: lanes[antenna][lane] is its (I, Q) sample
    return [[acq_model.pack_beat(lanes[antenna])] * config.beats
            for antenna in range(acq_model.ANTENNAS)]


# ============================================================================
# Signals of the test cases
# ============================================================================

@dataclasses.dataclass
class Multipath:
    paths: list
    antenna_step_degrees: float
    noise_sigma: float
    seed: int

    def waveform(self, config):
        return waveform(config, self.paths, self.antenna_step_degrees, self.noise_sigma, self.seed)


@dataclasses.dataclass
class FullScale:
    peak: int
    antenna_step_degrees: float
    match: float
    seed: int

    def waveform(self, config):
        return full_scale_waveform(config, self.peak, self.antenna_step_degrees, self.match,
                                   self.seed)


@dataclasses.dataclass
class Uniform:
    lanes: list

    def waveform(self, config):
        return uniform_waveform(config, self.lanes)
