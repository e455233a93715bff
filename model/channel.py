import math
import random

from tjd_model import default_target, encode


class Channel:
    """Transition-jitter read channel: random bits, target response, pattern-dependent noise."""

    def __init__(self, seed, states=16, floor=1.0, jitter=0.9, skew=0):
        self.random = random.Random(seed)
        self.k = states.bit_length() - 1
        self.patterns = 2 * states
        self.floor = floor
        self.jitter = jitter
        self.bits = 0
        self.target = [max(-32, min(31, default_target(p, states) + skew * self.asymmetry(p)))
                       for p in range(self.patterns)]

    def asymmetry(self, pattern):
        centre = (pattern >> (self.k // 2)) & 1
        return 1 if centre else -1

    def transitions(self, pattern):
        weights = []
        for i in range(self.k):
            if ((pattern >> i) ^ (pattern >> (i + 1))) & 1:
                weights.append(2.0 if 0 < i < self.k - 1 else 1.0)
        return weights

    def sigma(self, pattern):
        return math.sqrt(self.floor ** 2 + sum((w * self.jitter) ** 2 for w in self.transitions(pattern)))

    def variance_codes(self, scale=1.0):
        return [encode(int(256 * scale * self.sigma(p) ** 2)) for p in range(self.patterns)]

    def next_bit(self, bit=None):
        if bit is None:
            bit = self.random.randrange(2)
        self.bits = ((self.bits << 1) | bit) & (2 * self.patterns - 1)
        pattern = self.bits & (self.patterns - 1)
        noise = self.random.gauss(0.0, self.floor)
        for w in self.transitions(pattern):
            noise += self.random.gauss(0.0, w * self.jitter)
        sample = int(round(self.target[pattern] + noise))
        return bit, max(-32, min(31, sample))

    def step(self, bits=None):
        first = None if bits is None else bits[0]
        second = None if bits is None else bits[1]
        b0, y0 = self.next_bit(first)
        b1, y1 = self.next_bit(second)
        return (b0, b1), y0, y1
