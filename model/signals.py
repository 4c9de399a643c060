# ============================================================================
# signals.py : multipath waveforms for four antennas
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
