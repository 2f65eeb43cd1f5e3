import argparse
from fractions import Fraction

import numpy as np

import gen_cases
import srp_arith as arith
import srp_model as model

CORRELATED_PAIRS = (0, 3, 6, 9)


def positive_definite(block):
    """Exact elimination of an integer Hermitian block, so that a block near singular is judged without rounding."""
    size = len(block)
    rows = [[(Fraction(int(value.real)), Fraction(int(value.imag))) for value in row] for row in block]
    for k in range(size):
        pivot = rows[k][k][0]
        if pivot <= 0:
            return False
        for i in range(k + 1, size):
            factor_real, factor_imag = rows[i][k]
            for j in range(k + 1, size):
                real, imag = rows[k][j]
                rows[i][j] = (rows[i][j][0] - (factor_real * real - factor_imag * imag) / pivot,
                              rows[i][j][1] - (factor_real * imag + factor_imag * real) / pivot)
    return True


def largest_correlation(gram):
    norms = np.real(np.diagonal(gram, axis1=1, axis2=2))
    correlation = np.abs(gram) / np.sqrt(norms[:, :, None] * norms[:, None, :])
    correlation[:, range(gen_cases.STATIONS), range(gen_cases.STATIONS)] = 0.0
    return float(np.max(correlation))


def clipped_sinr(signal, denominator, low, high):
    with np.errstate(divide="ignore", invalid="ignore"):
        sinr = np.where(denominator > 0, signal / denominator, np.where(denominator == 0, high, low))
    return np.clip(np.where(signal > 0, sinr, low), low, high)


def sinr_error(block):
    """Worst SINR error in dB of the last command against double precision, its move and group, and the largest table
    index difference. A negative denominator counts as an SINR below the table, as the block gives it index 0, and
    both SINRs are clipped to the rate table's range."""
    gram = model.gram_matrices(block.gram_sets)
    a = arith.rf_to_float(block.registers.a)
    noise = arith.rf_to_float(block.registers.noise)
    low = 2.0 ** model.TABLE_LOW_LOG2
    high = 2.0 ** (model.TABLE_LOW_LOG2 + 255 / 8)
    worst_db = 0.0
    worst_group = None
    worst_index = 0
    for move, entry in enumerate(block.engine.log, 1):
        stations = [station for station in entry["slots"] if station is not None]
        if not stations:
            continue
        truth_signal, truth_denominator = model.direct_sinr(gram, stations, a, noise)
        truth_index = model.table_index(truth_signal, truth_denominator)
        for position, station in enumerate(stations):
            signal, denominator = np.array(entry["sinr"][station]).T
            exact = clipped_sinr(signal, denominator, low, high)
            truth = clipped_sinr(truth_signal[:, position], truth_denominator[:, position], low, high)
            error = float(np.max(np.abs(10 * np.log10(exact / truth))))
            if error > worst_db:
                worst_db = error
                worst_group = (move, sorted(stations))
            difference = np.abs(np.array(entry["indices"][station]) - truth_index[:, position])
            worst_index = max(worst_index, int(np.max(difference)))
    return worst_db, worst_group, worst_index


def pool(seed, ratio_log2, correlation):
    """The corr_pool case with another seed and pair correlation, and a set so that the largest norm is the given
    multiple of a."""
    rng = np.random.default_rng(seed)
    channel = gen_cases.multipath_channel(rng, gen_cases.STATIONS, spread_db=3.0)
    for source in CORRELATED_PAIRS if correlation else ():
        gen_cases.correlate(channel, source, source + 1, correlation, rng)
    gram = gen_cases.integer_gram(channel, 32000)
    peak = float(np.max(np.real(np.diagonal(gram, axis1=1, axis2=2))))
    registers = gen_cases.registers(peak / 2 ** ratio_log2, gen_cases.median_norm(gram) / 10 ** 4)
    return gram, registers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ratio-log2", type=float, default=16.0)
    parser.add_argument("--correlation", type=float, default=0.999)
    parser.add_argument("--seeds", type=int, default=30)
    parser.add_argument("--budget", type=int, default=24)
    arguments = parser.parse_args()

    worst_db = 0.0
    worst_seed = None
    for seed in range(arguments.seeds):
        gram, registers = pool(seed, arguments.ratio_log2, arguments.correlation)
        words, clipped = gen_cases.quantize(gram)
        if clipped:
            raise SystemExit(f"seed {seed}: {clipped} Gram values do not fit 16 bits")
        block = model.SrpModel(words, registers, gen_cases.rate_table())
        outcome = block.run(model.encode_command(gen_cases.SEARCH, range(gen_cases.STATIONS), 8, arguments.budget))
        error_db, group, index_difference = sinr_error(block)

        # Every group that the search formed must have a positive definite Gram block in every tone group
        groups = {tuple(sorted(station for station in entry["slots"] if station is not None))
                  for entry in block.engine.log}
        for stations in groups:
            for tone in range(gen_cases.TONE_GROUPS):
                if stations and not positive_definite(gram[tone][np.ix_(stations, stations)]):
                    raise SystemExit(f"seed {seed}: Gram block of {list(stations)} in tone group {tone} is not "
                                     "positive definite")

        clamped = block.monitor.events["s clamped to a"]
        where = f" (move {group[0]}, group {group[1]})" if group else ""
        print(f"seed {seed}: worst SINR error {error_db:.2f} dB{where}, largest table index difference "
              f"{index_difference}, moves {outcome.moves}, Schur complements clamped {clamped}, largest pair "
              f"correlation {largest_correlation(gram):.5f}")
        if worst_seed is None or error_db > worst_db:
            worst_db = error_db
            worst_seed = seed

    print(f"worst SINR error {worst_db:.2f} dB (seed {worst_seed}) over {arguments.seeds} pools at G/a = "
          f"2^{arguments.ratio_log2:g}, every Gram block positive definite")


if __name__ == "__main__":
    main()
