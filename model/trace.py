# Per-symbol trace of a case

import argparse
import sys

import numpy as np

from . import engine
from .cases import CASE_FUNCTIONS, build_signals, run_adaptive, run_frozen, updated_spectra
from .latency import LOOP_TAIL_SYMBOLS, NOMINAL
from .partition import demap, llr_words

COLUMNS = ("symbol", "cycle", "z_i", "z_q", "phase", "cos", "sin", "r_i", "r_q", "ring", "point", "pe", "step",
           "state", "position", "pilot", "sof", "lock", "err_i", "err_q", "word")


def print_trace(trace, first, count, cycles):
    print(" ".join("%9s" % name for name in COLUMNS))
    words = len(trace["r_i"]) - LOOP_TAIL_SYMBOLS
    for n in range(first, min(first + count, len(trace["r_i"]))):
        row = [n, cycles[n]]
        row += [int(trace[name][n]) for name in COLUMNS[2:-1]]
        row[4] = "%08X" % (row[4] & 0xFFFFFFFF)
        word = "%07X" % int(trace["word"][n]) if n < words else "held"
        print(" ".join("%9s" % value for value in row + [word]))


def main(argv=None):
    functions = {f.__name__[len("case_"):]: f for f in CASE_FUNCTIONS}
    parser = argparse.ArgumentParser(prog="python3 -m model.trace",
                                     description="Print the model's per-symbol trace of one carrier of a case.")
    parser.add_argument("case", choices=sorted(functions))
    parser.add_argument("carrier", type=int, choices=range(4))
    parser.add_argument("--first", type=int, default=0, help="first symbol of the loop epoch to print")
    parser.add_argument("--count", type=int, default=40, help="symbols to print")
    parser.add_argument("--epoch", type=int, default=0, help="loop epoch, counted from 0 at each clk_sym reset")
    parser.add_argument("--new", action="store_true", help="the new spectra of a load sweep, instead of the old")
    args = parser.parse_args(argv)

    case = functions[args.case]()
    carrier = case.carriers[args.carrier]
    print("Modelling %s, carrier %d" % (case.name, args.carrier), flush=True)
    signals, profiles = build_signals(case)
    if carrier.adaptive:
        run = run_adaptive(case, signals, profiles, NOMINAL)
        partition = run.partitions[args.carrier]
        trace = partition.trace()
        trace["word"] = llr_words(demap(trace["r_i"], trace["r_q"], carrier.settings), trace["sof"])
        cycles = np.repeat(partition.last_cycle, 2)
        print("Updates: block used, cycle accepted, first block in use, latency in clk_adp, training")
        for update in run.updates:
            if update.carrier == args.carrier:
                print("  %6d %7d %6d %3d %d" % (update.block, update.accepted, update.first_block,
                                                update.latency_adp, update.training))
    else:
        valid, index = carrier.delivery.arrays(case.cycles)
        profile = carrier.profile
        if carrier.load_sweep:
            profile = carrier.load_sweep[1 if args.new else 0]
        seeds_i, seeds_q = profiles[args.carrier][0][profile]
        spectra_i, spectra_q = engine.spectra(*engine.seed_taps(seeds_i, seeds_q))
        if carrier.single_updates:
            spectra_i, spectra_q, _, _ = updated_spectra(case, args.carrier, signals, profiles)
        epochs = run_frozen(carrier, valid, index, signals[args.carrier][1], signals[args.carrier][2],
                            spectra_i, spectra_q)
        trace = epochs[args.epoch]
        cycles = trace["cycle"]
        print("Loop epochs: %d, symbols in this one: %d" % (len(epochs), len(trace["r_i"])))
    print("Cycle is the stream cycle of the last sample of the symbol's block.")
    print_trace(trace, args.first, args.count, cycles)
    return 0


if __name__ == "__main__":
    sys.exit(main())
