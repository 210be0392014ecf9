"""Read-back signal and ADC of one reader, sampled under the coarse phase code."""

import math
import random

SYNC_LEN = 16


def lorentzian(x, pw50):
    r = 2.0 * x / pw50
    return 1.0 / (1.0 + r * r)


class ReadChannel:
    """Ternary symbols at one per sample period T through a Lorentzian pulse,
    with Gaussian noise. Times are in units of T."""

    def __init__(self, seed, words, pw50=1.4, amplitude=17.0, noise=0.5,
                 ppm=0.0, offset=0.1, span=12):
        rng = random.Random(seed)
        count = 3 * words + 2 * span + 8
        self.span = span
        self.pw50 = pw50
        self.amplitude = amplitude
        self.ppm = ppm
        self.offset = offset
        self.symbols = [rng.choice((-1, 0, 0, 1)) for _ in range(count)]
        self.noise = [rng.gauss(0.0, noise) for _ in range(3 * words + 3)]

    def insert_mark(self, end_symbol, pattern):
        """The symbol that ends the mark pairs with pattern bit 0."""
        for j in range(SYNC_LEN):
            self.symbols[end_symbol - j] = 1 if (pattern >> j) & 1 else -1

    def waveform(self, t):
        centre = int(math.floor(t - self.offset))
        total = 0.0
        for n in range(max(centre - self.span, 0), min(centre + self.span + 1, len(self.symbols))):
            symbol = self.symbols[n]
            if symbol:
                total += symbol * lorentzian(t - n - self.offset, self.pw50)
        return total

    def sample_word(self, word, coarse, vga_code, extra_phase=0.0):
        """ADC word for the word index (the stim line), sampled under the coarse
        code and with the VGA gain code. Returns three 6-bit signed samples."""
        gain = vga_code / 128.0
        scale = 1.0 + self.ppm * 1e-6
        samples = []
        for k in range(3):
            index = 3 * word + k
            t = index * scale + 3.0 * coarse / 128.0 + extra_phase
            value = gain * self.amplitude * self.waveform(t) + self.noise[index]
            code = int(math.floor(value + 0.5))
            samples.append(max(-32, min(31, code)))
        return samples


class EdgeChannel:
    """A DC level that falls to a second level at time edge_time and later
    turns into the data signal of a ReadChannel. The edge time is fixed when
    the word given as edge_word is first sampled, from the coarse code in use
    then, so that it falls edge_lead periods after that word's first sample."""

    def __init__(self, data, edge_word, level_before=10.0, level_after=-20.0,
                 edge_lead=2.25, hold=30.0):
        self.data = data
        self.edge_word = edge_word
        self.level_before = level_before
        self.level_after = level_after
        self.edge_lead = edge_lead
        self.hold = hold
        self.edge_time = None

    def waveform(self, t):
        if self.edge_time is None or t < self.edge_time:
            return self.level_before
        if t < self.edge_time + self.hold:
            return self.level_after
        return self.data.amplitude * self.data.waveform(t)

    def sample_word(self, word, coarse, vga_code, extra_phase=0.0):
        if word >= self.edge_word and self.edge_time is None:
            self.edge_time = 3.0 * self.edge_word + 3.0 * coarse / 128.0 + self.edge_lead
        gain = vga_code / 128.0
        samples = []
        for k in range(3):
            t = 3 * word + k + 3.0 * coarse / 128.0 + extra_phase
            code = int(round(gain * self.waveform(t)))
            samples.append(max(-32, min(31, code)))
        return samples


class RandomSamples:
    """ADC words of random samples, drawn from choices when given, else
    uniform over low..high. The coarse code and the gain have no effect."""

    def __init__(self, seed, low=-32, high=31, choices=None):
        self.seed = seed
        self.low = low
        self.high = high
        self.choices = choices

    def sample_word(self, word, coarse, vga_code, extra_phase=0.0):
        rng = random.Random(self.seed * 1000003 + word)
        if self.choices:
            return [rng.choice(self.choices) for _ in range(3)]
        return [rng.randint(self.low, self.high) for _ in range(3)]


class ToneSamples:
    """ADC words of a sampled sine. Sample k of word w is sample
    3 (w - origin) + k + shift of the tone."""

    def __init__(self, origin, shift, period, mean, amplitude):
        self.origin = origin
        self.shift = shift
        self.period = period
        self.mean = mean
        self.amplitude = amplitude

    def sample_word(self, word, coarse, vga_code, extra_phase=0.0):
        samples = []
        for k in range(3):
            index = 3 * (word - self.origin) + k + self.shift
            value = self.mean + self.amplitude * math.sin(2.0 * math.pi * index / self.period)
            samples.append(max(-32, min(31, int(math.floor(value + 0.5)))))
        return samples


class LevelSamples:
    """ADC words that hold one level."""

    def __init__(self, level):
        self.level = level

    def sample_word(self, word, coarse, vga_code, extra_phase=0.0):
        return [self.level] * 3


class SwitchedChannel:
    """Takes its words from the last of several sources whose first word has
    been reached."""

    def __init__(self, sources):
        self.sources = sorted(sources, key=lambda item: item[0])

    def insert_mark(self, end_symbol, pattern):
        self.sources[0][1].insert_mark(end_symbol, pattern)

    def sample_word(self, word, coarse, vga_code, extra_phase=0.0):
        source = self.sources[0][1]
        for first, candidate in self.sources:
            if word >= first:
                source = candidate
        return source.sample_word(word, coarse, vga_code, extra_phase)


class BoundaryChannel:
    """Random samples chosen so that one tile phase interpolates every word
    with its sum exactly on a rounding step of the output, where a sum one
    lower (or, for half of the words, one higher) gives another sample. The
    fractional phase is read from phase_source(), which must hold still while
    the words are used. Below 16 few windows reach a step, and the samples
    are left random."""

    def __init__(self, seed, phase, phase_source, limit=120):
        self.rng = random.Random(seed)
        self.phase = phase
        self.phase_source = phase_source
        self.limit = limit
        self.samples = {}

    def choose(self, first, mu):
        """Picks the three samples that follow sample first of a window. The
        sum is the model's stage 3 input, written out here for speed."""
        target = 0 if self.rng.random() < 0.5 else 4095
        t = 3 * mu
        t2 = t * t
        t3 = (t2 * t) >> 13
        rng = self.rng
        for _ in range(300):
            x0 = rng.randint(-32, 31)
            x1 = rng.randint(-32, 31)
            head = (x0 << 14) + (x1 - first) * t + (1 << 11)
            second = 2 * first - 5 * x0 + 4 * x1
            third = -first + 3 * x0 - 3 * x1
            start = rng.randrange(64)
            for step in range(64):
                x2 = (start + step) % 64 - 32
                total = head + (((second - x2) * t2) >> 13) + (((third + x2) * t3) >> 13)
                if total % 4096 == target and abs(total >> 12) <= self.limit:
                    return [x0, x1, x2]
        return [x0, x1, x2]

    def sample(self, index, mu):
        # windows of this phase start at samples 3w + phase - 1 and share their ends
        while index not in self.samples:
            start = max(self.samples) if self.samples else index - (index - self.phase + 1) % 3
            first = self.samples.setdefault(start, self.rng.randint(-32, 31))
            if mu >= 16:
                tail = self.choose(first, mu)
            else:
                tail = [self.rng.randint(-32, 31) for _ in range(3)]
            for offset, value in enumerate(tail):
                self.samples[start + 1 + offset] = value
        return self.samples[index]

    def sample_word(self, word, coarse, vga_code, extra_phase=0.0):
        mu = self.phase_source()
        return [self.sample(3 * word + k, mu) for k in range(3)]
