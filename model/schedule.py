# Timed adaptation schedule

from dataclasses import dataclass

import numpy as np

from . import engine
from .latency import NOMINAL, REPORT_TIMEOUT_EXTRA
from .package import CARRIERS, SUBFILTERS
from .partition import SymbolLoop, block_frames, forward_fft, inverse_fft
from .site import WORDS, SampleHistory

# Engine limit from the last sample of a block to its update in use, clk_adp cycles
UPDATE_LIMIT_ADP = 84


class PartitionRun:
    """One carrier partition and its site fed block by block, with spectra that change at block boundaries.

    The samples are those of one clk_smp epoch from rst_n, so the history
    word of symbol n is n modulo the history.
    """

    def __init__(self, settings, samples_i, samples_q, valid_cycles, spectra_i, spectra_q, latency):
        self.settings = settings
        self.samples_i = np.asarray(samples_i, np.int64)
        self.samples_q = np.asarray(samples_q, np.int64)
        self.sample_cycles = np.asarray(valid_cycles, np.int64)
        self.history = SampleHistory()
        self.history_samples = 0
        frame_i, frame_q = block_frames(self.samples_i, self.samples_q)
        self.bins_i, self.bins_q = forward_fft(frame_i, frame_q)
        self.blocks = self.bins_i.shape[0]
        self.last_cycle = np.asarray(valid_cycles, np.int64)[3:4 * self.blocks:4]
        self.report_cycle = np.array(
            [latency.adp_cycle(int(t) + latency.block_to_error + latency.error_to_report) for t in self.last_cycle],
            np.int64)
        self.banks = [(0, np.asarray(spectra_i), np.asarray(spectra_q))]
        self.loop = SymbolLoop(settings)
        self.done = 0
        self.pieces = []
        self.error_i = []
        self.error_q = []
        self.pilot = []
        self.lock = []

    def add_bank(self, first_block, spectra_i, spectra_q):
        if first_block < self.done:
            raise RuntimeError("a swap lands on a block that is already filtered")
        self.banks.append((first_block, np.asarray(spectra_i), np.asarray(spectra_q)))

    def bank_of(self, block):
        active = self.banks[0]
        for entry in self.banks:
            if entry[0] <= block:
                active = entry
        return active

    def process_to(self, blocks):
        """Filter and run the loop on every block below a block number."""
        blocks = min(blocks, self.blocks)
        while self.done < blocks:
            start = self.done
            first, spectra_i, spectra_q = self.bank_of(start)
            stop = blocks
            for entry in self.banks:
                if start < entry[0] < stop:
                    stop = entry[0]
            total_i = np.zeros((stop - start, 8), np.int64)
            total_q = np.zeros((stop - start, 8), np.int64)
            for p in range(SUBFILTERS):
                index = np.arange(start, stop) - p
                keep = index >= 0
                x_i = np.zeros((stop - start, 8), np.int64)
                x_q = np.zeros((stop - start, 8), np.int64)
                x_i[keep] = self.bins_i[index[keep]]
                x_q[keep] = self.bins_q[index[keep]]
                total_i += spectra_i[p] * x_i - spectra_q[p] * x_q
                total_q += spectra_i[p] * x_q + spectra_q[p] * x_i
            z_i, z_q = inverse_fft(total_i, total_q)
            trace = self.loop.run(z_i, z_q)
            self.pieces.append(trace)
            self.error_i.extend(trace["err_i"].tolist())
            self.error_q.extend(trace["err_q"].tolist())
            self.pilot.extend(trace["pilot"].tolist())
            self.lock.extend(trace["lock"].tolist())
            self.done = stop

    def history_before(self, stream_cycle):
        """Sample history with every sample that reached the port before a stream cycle."""
        count = int(np.searchsorted(self.sample_cycles, stream_cycle))
        for n in range(self.history_samples, count):
            self.history.write(self.samples_i[n], self.samples_q[n])
        self.history_samples = max(self.history_samples, count)
        return self.history

    def reported(self, block, stream_cycle):
        """True when the site reports a finished block, whose odd sample word its epoch has written."""
        return self.history_before(stream_cycle).current((2 * block + 1) % WORDS)

    def first_block_after(self, stream_cycle, latency):
        """First block whose bins reach the multipliers after a stream cycle."""
        arrive = self.last_cycle + latency.block_to_multiplier
        later = np.nonzero(arrive > stream_cycle)[0]
        return int(later[0]) if len(later) else self.blocks

    def trace(self):
        keys = self.pieces[0].keys()
        return {key: np.concatenate([piece[key] for piece in self.pieces]) for key in keys}


@dataclass
class Update:
    carrier: int
    block: int
    accepted: int
    first_block: int
    in_use_cycle: int
    latency_adp: int
    training: bool
    taps_i: list
    taps_q: list


class AdaptationRun:
    """Partitions and the shared engine, stepped in clk_adp cycles."""

    def __init__(self, partitions, taps, latency=NOMINAL):
        self.partitions = partitions
        self.latency = latency
        self.taps = [list(pair) if pair is not None else None for pair in taps]
        self.mode = [p.settings.adaptation if p is not None else 0 for p in partitions]
        self.count = [0] * CARRIERS
        self.training = [mode == 1 for mode in self.mode]
        self.updates = []
        self.left_training = [None] * CARRIERS

    def run(self, end_cycle):
        latency = self.latency
        end = latency.adp_cycle(end_cycle)
        carrier = 0
        cycle = 0
        while cycle < end:
            partition = self.partitions[carrier]
            if partition is None or self.mode[carrier] == 0:
                cycle += latency.pass_over_adp
                carrier = (carrier + 1) % CARRIERS
                continue
            cycle = self._turn(carrier, cycle, end)
            carrier = (carrier + 1) % CARRIERS
        return self

    def _advance(self, cycle):
        for partition in self.partitions:
            if partition is not None:
                reported = int(np.searchsorted(partition.report_cycle, cycle, side="right"))
                partition.process_to(reported)

    def _turn(self, carrier, start, end):
        """One turn, returning the cycle at which the next turn may start."""
        latency = self.latency
        partition = self.partitions[carrier]
        settings = partition.settings
        deadline = start + settings.frame // 2 + REPORT_TIMEOUT_EXTRA
        cycle = start
        accepted = None
        while cycle <= deadline and cycle < end:
            self._advance(cycle)
            oldest = cycle - latency.report_hold_adp if cycle == start else cycle
            arrivals = np.nonzero((partition.report_cycle >= oldest) & (partition.report_cycle <= cycle))[0]
            for block in arrivals[::-1]:
                n0 = 2 * int(block)
                if not partition.reported(int(block), latency.stream_cycle(int(partition.report_cycle[block]))):
                    continue
                if self.training[carrier]:
                    good = partition.pilot[n0] and partition.pilot[n0 + 1]
                else:
                    good = partition.lock[n0] and partition.lock[n0 + 1]
                if good:
                    accepted = int(block)
                    break
            if accepted is not None:
                break
            cycle += 1
        if accepted is None:
            return min(cycle, end) + latency.turn_gap_adp

        # Update and transform the taps
        n0 = 2 * accepted
        errors = [(partition.error_i[n], partition.error_q[n]) for n in (n0, n0 + 1)]
        history = partition.history_before(latency.stream_cycle(cycle + 1))
        g_i, g_q = engine.gradient(errors, history, n0 % WORDS)
        taps_i, taps_q = engine.update(self.taps[carrier][0], self.taps[carrier][1], g_i, g_q, settings.mu,
                                       settings.leak)
        self.taps[carrier] = [taps_i, taps_q]
        spectra_i, spectra_q = engine.spectra(taps_i, taps_q)

        # Send the bins and the swap
        swap_cycle = (cycle + latency.gradient_adp + latency.update_adp + latency.transform_lead_adp
                      + 8 * SUBFILTERS)
        self._advance(swap_cycle)
        arrival = latency.stream_cycle(swap_cycle) + latency.swap_relay
        first_block = partition.first_block_after(arrival, latency)
        if first_block < partition.blocks:
            in_use = int(partition.last_cycle[first_block]) + latency.block_to_multiplier
        else:
            in_use = arrival
        partition.add_bank(first_block, spectra_i, spectra_q)
        done = latency.adp_cycle(in_use + latency.swapped_to_engine)
        update_latency = -((int(partition.last_cycle[accepted]) - in_use) // 4)
        self.updates.append(Update(carrier, accepted, cycle, first_block, in_use, update_latency,
                                   self.training[carrier], engine.readback(taps_i), engine.readback(taps_q)))

        # Count the swapped update
        if self.training[carrier]:
            self.count[carrier] += 1
            if self.count[carrier] >= settings.train:
                self.training[carrier] = False
                self.left_training[carrier] = in_use
        return done + latency.turn_gap_adp

    def finish(self):
        for partition in self.partitions:
            if partition is not None:
                partition.process_to(partition.blocks)
        return self
