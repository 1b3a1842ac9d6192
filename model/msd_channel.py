"""Two-beam 16APSK channel for Spume-MSD test streams"""

import cmath
import math
import random

from msd_tables import ANGLES

GAMMA = 2.85
POINTS = [(1.0 if a < 12 else 1.0 / GAMMA) * cmath.exp(1j * math.radians(angle))
          for a, angle in enumerate(ANGLES)]


def pilot_chips(k):
    """Own and co-beam pilot chips of chip index k."""
    return (-1 if (k >> 1) & 1 else 1), (-1 if k & 1 else 1)


def sample_word(value, pilot=False, frame=False):
    i = int(min(2047, max(-2048, math.floor(value.real + 0.5))))
    q = int(min(2047, max(-2048, math.floor(value.imag + 0.5))))
    return (i & 0xFFF) | ((q & 0xFFF) << 12) | (int(pilot) << 24) | (int(frame) << 25)


class Channel:
    """Own and co-beam gains with a common carrier phase, frequency offset and noise.

    amplitude is the received outer-ring amplitude of the own beam, co_level_db
    the co-beam level against it, snr_db the own outer-ring power over the noise
    power, frequency the offset in turns a sample.
    """

    def __init__(self, seed, snr_db=22.0, co_level_db=-1.5, phase=None, frequency=None,
                 co_angle=None, amplitude=900.0):
        self.random = random.Random(seed)
        if phase is None:
            phase = self.random.uniform(-math.pi, math.pi)
        if frequency is None:
            frequency = self.random.uniform(-3e-6, 3e-6)
        if co_angle is None:
            co_angle = self.random.uniform(math.pi / 8, 7 * math.pi / 8)
            co_angle *= self.random.choice((-1, 1))
        self.h1 = amplitude
        self.h2 = amplitude * 10 ** (co_level_db / 20) * cmath.exp(1j * co_angle)
        self.phase = phase
        self.frequency = frequency
        self.sigma = amplitude * 10 ** (-snr_db / 20) / math.sqrt(2)

    def receive(self, position, own, co):
        noise = complex(self.random.gauss(0.0, self.sigma), self.random.gauss(0.0, self.sigma))
        rotation = cmath.exp(1j * (self.phase + 2 * math.pi * self.frequency * position))
        return rotation * (self.h1 * own + self.h2 * co) + noise


class Stream:
    """Sample words in stream order, with the own symbol of every data sample."""

    def __init__(self, channel):
        self.channel = channel
        self.words = []
        self.own = []
        self.co = []

    def _append(self, value, pilot, frame, own=None, co=None):
        self.words.append(sample_word(value, pilot, frame))
        self.own.append(own)
        self.co.append(co)

    def pilots(self, count=32, frame=False, first_chip=0, frame_at=()):
        """Pilot samples with chips first_chip onwards; F on the first if frame."""
        for n in range(count):
            own, co = pilot_chips((first_chip + n) % 32)
            value = self.channel.receive(len(self.words), own, co)
            self._append(value, True, (frame and n == 0) or n in frame_at)

    def data(self, count, frame_at=()):
        """Random symbol pairs; F set on the samples listed in frame_at."""
        for n in range(count):
            a, b = self.channel.random.randrange(16), self.channel.random.randrange(16)
            value = self.channel.receive(len(self.words), POINTS[a], POINTS[b])
            self._append(value, False, n in frame_at, a, b)

    def frames(self, count, data=256, pilots=32):
        for _ in range(count):
            self.pilots(pilots, frame=True)
            self.data(data)

    def bit_errors(self, expect):
        """Errors and bits of the own symbols decided from expected words."""
        from msd_model import llr_values
        errors = bits = 0
        for kind, word, index in expect:
            if kind != "word":
                continue
            a = self.own[index]
            for i, llr in enumerate(llr_values(word)):
                decided = 1 if llr < 0 else 0
                errors += llr == 0 or decided != (a >> i) & 1
                bits += 1
        return errors, bits
