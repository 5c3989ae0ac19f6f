# Design latencies assumed by the timed models

from dataclasses import dataclass, replace

from .package import SUBFILTERS

# Symbols held in the carrier loop's stage registers at the end of a stream
LOOP_TAIL_SYMBOLS = 3

# Engine wait for a fresh block report beyond half a frame, clk_adp cycles
REPORT_TIMEOUT_EXTRA = 16

# Sum stage of the sub-filter bank, a clk_smp register that only two or more sub-filters have
SUM_STAGE = 1 if SUBFILTERS > 1 else 0


@dataclass(frozen=True)
class Latency:
    """Latencies in clk_smp cycles, or in clk_adp cycles where the name ends in _adp.

    The defaults split the 84-cycle update budget. Replace them with the
    latencies measured on the RTL.
    """

    # Stream cycle, modulo 4, of a clk_adp rising edge
    adp_phase: int = 0

    # Partition, last sample of a block on the port to its odd error at the site
    block_to_error: int = 40 + SUM_STAGE

    # Site, odd error to its block report at the engine
    error_to_report: int = 8

    # Engine, cycles before a turn's start in which a report still counts as fresh
    report_hold_adp: int = 0

    # Engine, report accepted to the first bin on the coefficient bus
    gradient_adp: int = 12
    update_adp: int = 6
    transform_lead_adp: int = 12

    # Engine, end of a turn to the first bin at the site of a seed command held behind it, measured on
    # the RTL at eight taps
    seed_lead_adp: int = 12

    # Engine, first bin of a seed load to the first bin of the next one held behind it, when the first
    # swap takes effect, measured on the RTL at eight taps
    seed_load_adp: int = 31

    # Site and partition, swap request on the bus to coef_swap at the partition
    swap_relay: int = 8

    # Partition, last sample of a block on the port to its first bins in the multipliers
    block_to_multiplier: int = 8

    # Site, coef_swapped to the swap report at the engine
    swapped_to_engine: int = 8

    # Engine, turn end to the next carrier's turn, and one carrier passed over
    turn_gap_adp: int = 1
    pass_over_adp: int = 1

    # Partition, last sample of a block on the port to its symbols at the loop input
    block_to_symbols: int = 20 + SUM_STAGE

    # Partition, symbol entering the loop to its LLR word on the port
    symbol_to_llr: int = 12

    # Partition and site, symbol entering the loop to the history write of the error LOOP_TAIL_SYMBOLS before
    # it, measured on the RTL
    tail_to_error_write: int = 8

    # Site and engine, first sample of a lone block after a pause to the clk_adp edge at which the site judges
    # the block's report against its epoch, to the first and the last history read of its update, the read's
    # blank flag included, and to its swap request, measured on the RTL at eight taps
    lone_report: int = 34
    lone_first_read: int = 46
    lone_last_read: int = 106
    lone_swap: int = 154

    # Register write event to the start of a soft reset pulse at the partition
    soft_reset_start_min: int = 10
    soft_reset_start_max: int = 40

    # Register write event to a carrier clk_smp reset at its site, from SOFT_RESET and from a disable in
    # CARRIER_EN, measured on the RTL at 6.666 and 7.518 ns
    smp_reset_site_min: int = 24
    smp_reset_site_max: int = 33
    disable_site_min: int = 17
    disable_site_max: int = 26

    # Register write event to the command at the engine, at the earliest
    command_min: int = 10

    # Soft reset pulse lengths of the carrier domains
    smp_pulse: int = 16
    sym_pulse: int = 32

    def adp_cycle(self, stream_cycle):
        """First clk_adp edge at or after a stream cycle, as an engine cycle number."""
        return -((self.adp_phase - stream_cycle) // 4)

    def stream_cycle(self, engine_cycle):
        return 4 * engine_cycle + self.adp_phase


NOMINAL = Latency()


def variants():
    """Latency sets that bound the uncertainty of the nominal figures."""
    result = []
    for phase in range(4):
        result.append(replace(NOMINAL, adp_phase=phase))
    for phase in (1, 3):
        result.append(replace(NOMINAL, adp_phase=phase, block_to_error=32, gradient_adp=10, transform_lead_adp=8))
        result.append(replace(NOMINAL, adp_phase=phase, block_to_error=48, gradient_adp=14, transform_lead_adp=16,
                              swap_relay=12, swapped_to_engine=12))
        result.append(replace(NOMINAL, adp_phase=phase, error_to_report=4, update_adp=4, turn_gap_adp=2,
                              report_hold_adp=2))
    return result
