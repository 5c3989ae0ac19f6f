# Site sample history

import numpy as np

# Words of the sample history, two samples each
WORDS = 256


class SampleHistory:
    """Sample history of one site, with the epoch that each carrier clk_smp reset starts.

    The write address carries on over a reset, moved up to the next even
    word. The site counts the words written in the epoch, up to the whole
    history, and a word that the epoch has not written reads as zero.
    """

    def __init__(self):
        self.address = 0
        self.start = 0
        self.written = 0
        self.words_i = np.zeros((WORDS, 2), np.int64)
        self.words_q = np.zeros((WORDS, 2), np.int64)
        self.even = None

    def reset(self):
        """Start a new epoch at the next even word, and drop a sample that waits for its pair."""
        self.address = (self.address + 1) // 2 * 2 % WORDS
        self.start = self.address
        self.written = 0
        self.even = None

    def write(self, sample_i, sample_q):
        """Take one valid sample, and write a word with every second one."""
        if self.even is None:
            self.even = (int(sample_i), int(sample_q))
            return
        self.words_i[self.address] = (self.even[0], int(sample_i))
        self.words_q[self.address] = (self.even[1], int(sample_q))
        self.even = None
        self.address = (self.address + 1) % WORDS
        self.written = min(self.written + 1, WORDS)

    def current(self, word):
        """True when the epoch has written a word."""
        return (word - self.start) % WORDS < self.written

    def sample(self, number):
        """Sample x(number) of word number // 2, modulo the history, as the history bus gives it."""
        word = (number // 2) % WORDS
        if not self.current(word):
            return 0, 0
        return int(self.words_i[word, number % 2]), int(self.words_q[word, number % 2])


def replay(samples_i, samples_q, sample_cycles, reset_cycles, until):
    """History after the valid samples and the clk_smp resets before a stream cycle.

    A reset counts from its cycle, and a sample of the same cycle comes after it.
    """
    history = SampleHistory()
    resets = sorted(cycle for cycle in reset_cycles if cycle < until)
    next_reset = 0
    for value_i, value_q, cycle in zip(samples_i, samples_q, sample_cycles):
        if cycle >= until:
            break
        while next_reset < len(resets) and resets[next_reset] <= cycle:
            history.reset()
            next_reset += 1
        history.write(value_i, value_q)
    for _ in resets[next_reset:]:
        history.reset()
    return history
