import argparse
import math
from collections import Counter
from pathlib import Path

import numpy as np

import srp_arith as arith
import srp_model as model

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
TONE_GROUPS = model.TONE_GROUPS
STATIONS = model.STATIONS
ANTENNAS = 8
COMMAND_LINES = 16
EXPECT_LINES = 18
SEARCH = model.OPCODE_SEARCH
EVALUATE = model.OPCODE_EVALUATE

# Spectral efficiency of MCS 1 to 13 in bit/s/Hz
MCS_EFFICIENCY = [1.0, 1.5, 2.0, 3.0, 4.0, 4.5, 5.0, 6.0, 20 / 3, 7.5, 25 / 3, 9.0, 10.0]
MCS_MARGIN = 1.0
CAPACITY_CAP = 12.0


# CHANNELS
def multipath_channel(rng, stations, taps=6, spread_db=0.0):
    """Rayleigh channel of every station on every tone group, with a path gain spread in dB."""
    profile = np.exp(-np.arange(taps) / 2.0)
    profile /= profile.sum()
    gains = rng.normal(size=(stations, taps, ANTENNAS)) + 1j * rng.normal(size=(stations, taps, ANTENNAS))
    gains *= np.sqrt(profile / 2)[None, :, None]
    phases = np.exp(-2j * np.pi * np.outer(np.arange(TONE_GROUPS), np.arange(taps)) / TONE_GROUPS)
    channel = np.einsum("tl,sla->tsa", phases, gains)
    loss_db = rng.uniform(-spread_db, 0.0, size=stations)
    return channel * np.sqrt(10 ** (loss_db / 10))[None, :, None]


def correlate(channel, source, target, correlation, rng):
    """Makes the target's channel correlated to the source's by exactly the given amount on every tone group."""
    for tone in range(TONE_GROUPS):
        base = channel[tone, source] / np.linalg.norm(channel[tone, source])
        other = rng.normal(size=ANTENNAS) + 1j * rng.normal(size=ANTENNAS)
        other -= np.vdot(base, other) * base
        other /= np.linalg.norm(other)
        phase = np.exp(2j * np.pi * rng.uniform())
        direction = correlation * phase * base + math.sqrt(1 - correlation ** 2) * other
        channel[tone, target] = np.linalg.norm(channel[tone, target]) * direction


def set_norms(channel, stations, norm):
    for station in stations:
        channel[:, station] *= np.sqrt(norm) / np.linalg.norm(channel[:, station], axis=1)[:, None]


def channel_gram(channel, peak):
    """Gram matrices scaled so that the largest norm is the given peak."""
    gram = np.einsum("tia,tja->tij", channel, np.conj(channel))
    return gram * peak / np.max(np.real(np.diagonal(gram, axis1=1, axis2=2)))


def integer_gram(channel, peak):
    """Gram matrices of the channel rounded to Gaussian integers, so that they stay positive semidefinite."""
    norms = np.sum(np.abs(channel) ** 2, axis=2)
    rounded = np.round(channel * np.sqrt(peak / np.max(norms)))
    gram = np.einsum("tia,tja->tij", rounded, np.conj(rounded))
    return np.round(gram.real) + 1j * np.round(gram.imag)


# GRAM QUANTIZATION
def quantize(gram):
    words = []
    clipped = 0
    for tone in range(TONE_GROUPS):
        correlations = {}
        for first in range(STATIONS):
            for second in range(first + 1, STATIONS):
                value = gram[tone, first, second]
                parts = [int(np.round(value.real)), int(np.round(value.imag))]
                limited = [min(32767, max(-32768, part)) for part in parts]
                clipped += limited != parts
                correlations[(first, second)] = tuple(limited)
        norms = [int(np.round(gram[tone, station, station].real)) for station in range(STATIONS)]
        clipped += sum(norm > 65535 for norm in norms)
        words += arith.pack_gram_set(correlations, [min(65535, norm) for norm in norms])
    return words, clipped


def median_norm(gram):
    return float(np.median(np.real(np.diagonal(gram, axis1=1, axis2=2))))


# RATE TABLE AND REGISTERS
def rate_table():
    """Capacity at the lower edge of each SINR bin, with the bin number in the unused upper half."""
    table = [0]
    for index in range(1, 256):
        sinr = 2.0 ** (index / 8 + model.TABLE_LOW_LOG2)
        capacity = min(CAPACITY_CAP, math.log2(1 + sinr))
        table.append(index << 16 | math.floor(capacity * 256))
    return table


def linear_table(step=32):
    """Capacity that grows by the same step in every bin, so that any change of a table index changes the score."""
    return [index << 16 | step * index for index in range(256)]


def registers(a, noise, move_limit=255):
    thresholds = [math.floor((efficiency + MCS_MARGIN) * 256) for efficiency in MCS_EFFICIENCY]
    return model.Registers(arith.rf_from_float(a), arith.rf_from_float(noise), move_limit, thresholds).encode()


# BIN EDGES
def edge_noise(gram, a, command, tone, slot, step, exponents):
    """First noise register value, over the given exponents, at which a change of one unit in the last place of a
    member's row energy moves its table index after the command. The noise enters only the denominators, so every
    candidate is judged on the final inverse of one run without noise. The command's moves must therefore not depend
    on the noise."""
    words, _ = quantize(gram)
    block = model.SrpModel(words, registers(a, 0.0), linear_table())
    block.run(command)
    engine = block.engine
    store = engine.stores[tone]
    members = engine.members()
    monitor = model.Monitor()
    energies = model.row_energies(store, members, monitor)
    moved = dict(energies)
    moved[slot] = (energies[slot][0] + step, energies[slot][1])

    def index(values, noise):
        return model.sinr_records(store, members, values, engine.a, engine.a_squared, noise, monitor)[slot][0]

    for exponent in exponents:
        low, high = arith.MANTISSA_LOW, arith.MANTISSA_HIGH - 1
        first = index(energies, (low, exponent))
        if first == index(energies, (high, exponent)):
            continue
        while high - low > 1:
            middle = (low + high) // 2
            if index(energies, (middle, exponent)) == first:
                low = middle
            else:
                high = middle
        for mantissa in range(max(arith.MANTISSA_LOW, high - 64), min(arith.MANTISSA_HIGH - 1, high + 64)):
            if index(energies, (mantissa, exponent)) != index(moved, (mantissa, exponent)):
                return math.ldexp(mantissa, exponent)
    raise SystemExit(f"no noise puts slot {slot} of tone group {tone} at a bin edge")


# CASES
def workload():
    rng = np.random.default_rng(6)
    gram = channel_gram(multipath_channel(rng, STATIONS, spread_db=20.0), 30000)
    noise = median_norm(gram) / 10 ** 2.5
    commands = [
        model.encode_command(EVALUATE, range(8, 16), 8, 0),
        model.encode_command(SEARCH, range(0, 9), 8, 12),
        model.encode_command(SEARCH, range(STATIONS), 8, 30),
    ]
    return gram, registers(8 * noise, noise), commands


def zero_gram():
    gram = np.zeros((TONE_GROUPS, STATIONS, STATIONS), dtype=complex)
    _, register_words, _ = workload()
    commands = [
        model.encode_command(EVALUATE, [2, 5, 11], 8, 0),
        model.encode_command(SEARCH, range(STATIONS), 8, 6),
        model.encode_command(3, range(STATIONS), 8, 6),
        model.encode_command(SEARCH, [], 8, 6),
        model.encode_command(SEARCH, range(STATIONS), 8, 0),
    ]
    return gram, register_words, commands


def corr_pool():
    rng = np.random.default_rng(7)
    channel = multipath_channel(rng, STATIONS, spread_db=3.0)
    for source in (0, 3, 6, 9):
        correlate(channel, source, source + 1, 0.999, rng)
    gram = integer_gram(channel, 32000)
    median = median_norm(gram)
    commands = [model.encode_command(SEARCH, range(STATIONS), 8, 24)]
    return gram, registers(median / 2 ** 14, median / 10 ** 4), commands


def remove_high():
    rng = np.random.default_rng(11)
    channel = multipath_channel(rng, STATIONS, spread_db=6.0) * np.sqrt(2.0 ** 10)
    correlate(channel, 0, 1, 0.999, rng)
    a = 0.75
    set_norms(channel, [0, 1], a * 2 ** 15)
    gram = np.einsum("tia,tja->tij", channel, np.conj(channel))
    noise = a * 2 ** 15 / 10 ** 3.7
    commands = [model.encode_command(SEARCH, [0, 1, 2], 8, 40)]
    return gram, registers(a, noise, move_limit=3), commands


def corr_repeat():
    rng = np.random.default_rng(5)
    gram = np.zeros((TONE_GROUPS, STATIONS, STATIONS), dtype=complex)
    for tone in range(TONE_GROUPS):
        turns = 1j ** rng.integers(0, 4, size=3)
        gram[tone, :3, :3] = np.outer(turns, np.conj(turns))
        gram[tone, 3:6, 3:6] = np.eye(3)
    commands = [model.encode_command(SEARCH, range(6), 4, 24)]
    return gram, registers(2.0 ** -16, 2.0 ** -10), commands


def stress():
    """Norms from 1 to 30,000 within each tone group, random phases and a few near-parallel pairs, at a high SNR."""
    rng = np.random.default_rng(13)
    channel = multipath_channel(rng, STATIONS, spread_db=45.0)
    for source in (1, 7):
        correlate(channel, source, source + 4, 0.99, rng)
    gram = integer_gram(channel, 30000)
    commands = [
        model.encode_command(EVALUATE, [0, 3, 5, 8, 10, 12, 14, 15], 8, 0),
        model.encode_command(EVALUATE, [1, 2, 5, 7, 11], 8, 0),
        model.encode_command(SEARCH, range(STATIONS), 6, 14),
    ]
    return gram, registers(2.0 ** -6, 2.0 ** -12), commands


def large_a():
    """a = 2^23 above every norm, so that inverse entries sit below the accumulator's unit and removes take RECIP of
    values under 2^-22; the noise is low, so the row energies set the SINR."""
    rng = np.random.default_rng(4)
    channel = multipath_channel(rng, STATIONS, spread_db=30.0)
    correlate(channel, 2, 3, 0.999, rng)
    channel[:, 9] = channel[:, 4]
    channel[:, 12] = 0
    gram = integer_gram(channel, 30000)
    commands = [
        model.encode_command(EVALUATE, [0, 2, 3, 4, 9, 12, 14, 15], 8, 0),
        model.encode_command(EVALUATE, [1, 5, 12, 13], 8, 0),
        model.encode_command(SEARCH, range(STATIONS), 4, 8),
    ]
    return gram, registers(2.0 ** 23, 2.0 ** -10), commands


def den_saturated():
    """A pair far from positive definite next to two sound stations, with a noise register large enough that N T
    saturates negative while the sound stations keep a small row energy."""
    gram = np.zeros((TONE_GROUPS, STATIONS, STATIONS), dtype=complex)
    for tone in range(TONE_GROUPS):
        gram[tone, 0, 0] = 1 + tone % 3
        gram[tone, 1, 1] = 1 + tone % 5
        gram[tone, 0, 1] = 20000 + 300 * tone - 5000j
        gram[tone, 2, 2] = 1000 + 100 * tone
        gram[tone, 3, 3] = 5000
        gram[tone, 2, 3] = 40 + 7j
    commands = [
        model.encode_command(EVALUATE, [0, 1, 2, 3], 8, 0),
        model.encode_command(EVALUATE, [2, 3], 8, 0),
    ]
    return gram, registers(1.0, 2.0 ** 30), commands


def seq_corners():
    """Orthogonal stations whose scores saturate, and station 1 without a channel, for the search's edge paths:
    a group of one, a pass that ends on station 15 and the score limit. The last search starts with station 1, so its
    first group is recorded with a score of zero, no higher than the empty group's, and its MCS fields must not keep
    those of the eight-station group recorded before it."""
    gram = np.zeros((TONE_GROUPS, STATIONS, STATIONS), dtype=complex)
    for tone in range(TONE_GROUPS):
        for station in range(STATIONS):
            gram[tone, station, station] = 20000 + 500 * ((station + tone) % 7)
        gram[tone, 1, 1] = 0
        gram[tone, 10, 11] = 3000 - 2000j
    commands = [
        model.encode_command(SEARCH, [0, 1, 15], 2, 10),
        model.encode_command(SEARCH, [0, 1, 15], 1, 5),
        model.encode_command(EVALUATE, [0, 15], 8, 0),
        model.encode_command(EVALUATE, [0, 2, 3, 4, 5, 6, 7, 8], 8, 0),
        model.encode_command(SEARCH, [1, 15], 1, 2),
    ]
    return gram, registers(1.0, 2.0 ** -8), commands


def round_edges():
    """Two rounding corners of the lane. Stations 0 and 1 have a row energy whose exact sum lies on a rounding step,
    with nothing for NORM_R to drop, and the noise puts their denominator just above a bin edge, so that one unit less
    in the energy moves the index. Station 4 lies almost in the span of stations 2 and 3, with a Schur complement of
    about 4a, and its correlations make the first bordering entry u_0 = x - j exactly, whose Q part is a negative
    power of two."""
    gram = np.zeros((TONE_GROUPS, STATIONS, STATIONS), dtype=complex)
    gram[:, 0, 0] = 3806
    gram[:, 1, 1] = 1015
    gram[:, 0, 1] = 1376 - 44j
    gram[:, 2, 2] = 30000
    gram[:, 3, 3] = 26000
    gram[:, 2, 3] = 9000 + 5000j
    gram[:, 2, 4] = -27753 - 28245j
    gram[:, 3, 4] = -7032 - 2798j
    gram[:, 4, 4] = 53921
    commands = [
        model.encode_command(EVALUATE, [0, 1], 8, 0),
        model.encode_command(EVALUATE, [2, 3, 4], 8, 0),
    ]
    noise = edge_noise(gram, 1.0, commands[0], 24, 0, -1, range(-60, -30))
    return gram, registers(1.0, noise), commands


def short_energy():
    """A pair whose row energy is about 2^-24, so that its accumulator holds 25 bits and the leading one sits at
    bit 24, with the noise putting the denominator just above a bin edge."""
    gram = np.zeros((TONE_GROUPS, STATIONS, STATIONS), dtype=complex)
    gram[:, 0, 0] = 2073
    gram[:, 1, 1] = 533
    gram[:, 0, 1] = 265 + 3j
    commands = [model.encode_command(EVALUATE, [0, 1], 8, 0)]
    noise = edge_noise(gram, 1.0, commands[0], 29, 0, -1, range(-46, -36))
    return gram, registers(1.0, noise), commands


def cancel_search():
    """Stations 0 to 2 with G_12 (G_00 + a) = G_10 G_02, so that B_12 of the group of three is zero in exact
    arithmetic and the lane keeps only a rounding residue near 2^-34. The search takes all three and then swaps
    station 0 for the orthogonal station 3, whose downdate adds that residue, shifted right by nine places in the
    aligner, to a value near 2^-13. The norms of stations 1 and 2 vary by tone group, and the noise puts one
    member's denominator in tone group 11 just above a bin edge. Tone group 27 repeats tone group 11, so that the edge
    also lies in another lane, whether the block has two lanes or four."""
    rng = np.random.default_rng(0)
    gram = np.zeros((TONE_GROUPS, STATIONS, STATIONS), dtype=complex)
    first_norm = 511
    gram[:, 0, 0] = first_norm
    gram[:, 0, 1] = -960 + 1088j
    gram[:, 0, 2] = 1344 - 320j
    gram[:, 1, 2] = np.conj(gram[0, 0, 1]) * gram[0, 0, 2] / (first_norm + 1)
    gram[:, 3, 3] = 60000
    gram[:, 1, 1] = int(abs(gram[0, 0, 1]) ** 2 / first_norm) + 2 + rng.integers(0, 3000, size=TONE_GROUPS)
    station_2_floor = np.floor(abs(gram[0, 0, 2]) ** 2 / first_norm + abs(gram[0, 1, 2]) ** 2 / gram[:, 1, 1].real) + 2
    gram[:, 2, 2] = station_2_floor + rng.integers(0, 3000, size=TONE_GROUPS)
    gram[27] = gram[11]
    commands = [model.encode_command(SEARCH, [0, 1, 2, 3], 3, 4)]
    noise = edge_noise(gram, 1.0, commands[0], 11, 1, -1, range(-60, -20))
    return gram, registers(1.0, noise), commands


def real_power():
    """Stations 0 and 1 give B_01 = -1/8 exactly, and station 2 is placed so that its bordering vector u is 1 in slot
    0 and j in slot 1. The rank-one update then leaves the real part of B_01 at exactly -1/8 while the imaginary part
    becomes -r, with bits below the real part's 24-bit window. NORM_C must take the extra step for the negative power
    of two in the real part and round the imaginary part with it. Without that step the imaginary part keeps one bit
    too many, and both row energies come out a unit lower in the last place. The noise puts station 0's denominator in
    tone group 3 just above a bin edge, so that this unit moves its index."""
    gram = np.zeros((TONE_GROUPS, STATIONS, STATIONS), dtype=complex)
    gram[:, 0, 0] = 3
    gram[:, 1, 1] = 4
    gram[:, 0, 1] = 2
    gram[:, 0, 2] = 4 + 2j
    gram[:, 1, 2] = 2 + 5j
    gram[:, 2, 2] = 20
    commands = [model.encode_command(EVALUATE, [0, 1, 2], 8, 0)]
    noise = edge_noise(gram, 1.0, commands[0], 3, 0, -1, range(-60, -20))
    return gram, registers(1.0, noise), commands


def back_to_back():
    """Workload channel and registers, with the commands that the bench offers right after a result: an EVALUATE
    of every station, one of stations 0 to 7 and a short SEARCH of two quads."""
    gram, register_words, _ = workload()
    commands = [
        model.encode_command(EVALUATE, range(STATIONS), 8, 0),
        model.encode_command(EVALUATE, range(8), 8, 0),
        model.encode_command(SEARCH, [0, 1, 2, 3, 8, 9, 10, 11], 4, 4),
    ]
    return gram, register_words, commands


# Capacity added to the raised entry, in units of 2^-8 bit/s/Hz
RAISED_STEP = 0x400


def raised_table():
    """The rate table with the entry that the EVALUATE of stations 0 to 7 in back_to_back uses most raised by
    4 bit/s/Hz. The bench writes that entry during one search and expects the next command to see it, so the
    generator stops if the raised entry leaves the command's result as it was."""
    gram, register_words, commands = back_to_back()
    words, _ = quantize(gram)
    table = rate_table()
    block = model.SrpModel(words, register_words, table)
    before = block.run(commands[1]).result
    counts = Counter(index for indices in block.engine.log[-1]["indices"].values() for index in indices)
    entry = max(sorted(counts), key=lambda index: counts[index])
    raised = list(table)
    raised[entry] = table[entry] & 0xFFFF0000 | min(0xFFFF, (table[entry] & 0xFFFF) + RAISED_STEP)
    after = model.SrpModel(words, register_words, raised).run(commands[1]).result
    if after == before:
        raise SystemExit(f"back_to_back_entry: raising entry {entry} leaves the result at {before:016x}")
    return raised


BUILDERS = {
    "workload": workload,
    "zero_gram": zero_gram,
    "corr_pool": corr_pool,
    "remove_high": remove_high,
    "corr_repeat": corr_repeat,
    "stress": stress,
    "large_a": large_a,
    "den_saturated": den_saturated,
    "seq_corners": seq_corners,
    "round_edges": round_edges,
    "short_energy": short_energy,
    "cancel_search": cancel_search,
    "real_power": real_power,
    "back_to_back": back_to_back,
    "back_to_back_entry": back_to_back,
}

# Cases with a rate table of their own
TABLES = {
    "large_a": linear_table,
    "den_saturated": linear_table,
    "seq_corners": lambda: linear_table(256),
    "round_edges": linear_table,
    "short_energy": linear_table,
    "cancel_search": linear_table,
    "real_power": linear_table,
    "back_to_back_entry": raised_table,
}

# Corners that a case exists to reach, as the model's monitor counts them
REQUIRED_EVENTS = {
    "round_edges": ["u Q part a negative power of two"],
    "real_power": ["B add I part a negative power of two"],
}


# FILES
def write_hex(path, values, digits):
    path.write_text("".join(f"{value:0{digits}x}\n" for value in values))


def run_case(name, write=True):
    gram, register_words, commands = BUILDERS[name]()
    gram_words, clipped = quantize(gram)
    if clipped:
        raise SystemExit(f"{name}: {clipped} Gram values do not fit 16 bits")
    table = TABLES.get(name, rate_table)()
    block = model.SrpModel(gram_words, register_words, table)

    expect = [0] * (COMMAND_LINES * EXPECT_LINES)
    summary = []
    for number, command in enumerate(commands):
        outcome = block.run(command)
        base = number * EXPECT_LINES
        expect[base] = outcome.result
        expect[base + 1] = outcome.moves << 16 | len(outcome.ranked)
        expect[base + 2:base + 2 + len(outcome.ranked)] = outcome.ranked
        reference = block.run_float(command)
        accuracy = block.accuracy() if outcome.moves else (0.0, None, 0)
        summary.append((command, outcome, reference, accuracy))
    missing = [event for event in REQUIRED_EVENTS.get(name, []) if not block.monitor.events[event]]
    if missing:
        raise SystemExit(f"{name}: the model never reached {', '.join(missing)}")

    if write:
        folder = CASES / name
        folder.mkdir(parents=True, exist_ok=True)
        write_hex(folder / "gram.hex", gram_words, 16)
        write_hex(folder / "regs.hex", register_words, 8)
        write_hex(folder / "table.hex", table, 8)
        write_hex(folder / "cmds.hex", commands + [0] * (COMMAND_LINES - len(commands)), 8)
        write_hex(folder / "expect.hex", expect, 16)
    return summary, block.monitor


def describe(word):
    stations = [station for station in range(STATIONS) if word >> station & 1]
    fields = [word >> (16 + 4 * n) & 0xF for n in range(len(stations))]
    return stations, fields


def report(name, summary, monitor):
    print(name)
    for command, outcome, reference, (worst_db, worst_group, worst_index) in summary:
        exact_group, exact_mcs = describe(outcome.result)
        float_group, float_mcs = describe(reference.result)
        print(f"  command {command:08x}: result {outcome.result:016x}, moves {outcome.moves}, "
              f"ranked {len(outcome.ranked)}")
        print(f"    double precision {reference.result:016x}, moves {reference.moves}, "
              f"group {'agrees' if exact_group == float_group else 'differs'}, "
              f"MCS {'agrees' if exact_group == float_group and exact_mcs == float_mcs else 'differs'}, "
              f"score {outcome.result >> 48} against {reference.result >> 48}")
        where = f" (move {worst_group[0]}, group {worst_group[1]})" if worst_group else ""
        print(f"    worst SINR error {worst_db:.4f} dB{where}, largest table index difference {worst_index}")
    for event, count in sorted(monitor.events.items()):
        print(f"  {event}: {count}")
    narrow = {label: bits for label, bits in monitor.fewest_bits.items() if bits < 20}
    if narrow:
        print("  results with fewer than 20 significant bits in the accumulator: "
              + ", ".join(f"{label} {bits}" for label, bits in sorted(narrow.items())))


README = """\
This folder is generated by model/gen_cases.py. Run ``python3 model/gen_cases.py`` from the repository root to write it
again; the generator uses fixed seeds, so the files only change when the model or a case changes.

Test cases
==========

Each case is a folder of plain ``$readmemh`` files, hex digits only, one value a line. The commands of a case run one
after another on the same Gram data, registers and rate table. Expected values come from the bit-exact model
(model/srp_model.py).

.. list-table::
   :header-rows: 1

   * - file
     - lines
     - content
   * - gram.hex
     - 2048 of 16 digits
     - line t * 64 + w is Gram word w of tone group t
   * - regs.hex
     - 16 of 8 digits
     - A_REG, NOISE, MOVE_LIMIT, MCS_THR_0 to MCS_THR_12, to be written over AXI4-Lite
   * - table.hex
     - 256 of 8 digits
     - rate-table entries 0 to 255
   * - cmds.hex
     - 16 of 8 digits
     - command words in order, ended by the first zero line
   * - expect.hex
     - 288 of 16 digits
     - 18 lines a command (below), zero for unused commands

For command c, line c * 18 is the expected ``sch_res_data``. Line c * 18 + 1 holds the number of lane moves of the
command, undos included, in bits [31:16] (as PERF[31:16] reports it) and the ranked count in bits [15:0] (as
STATUS[12:8]). Lines c * 18 + 2 to c * 18 + 17 are ranked entries 0 to 15 as RESULT_r reads them, zero where the list
is shorter.

The rate table holds the capacity log2(1 + SINR) at the lower edge of each bin, capped at 12 bit/s/Hz, in bits [15:0].
Entry 0 is zero. Bits [31:16] hold the bin number, which the rate unit must ignore. The cases large_a,
den_saturated, round_edges, short_energy, cancel_search and real_power use a table that rises by 32 a bin, so that the
score is the sum of every member's table indices and a change of any one index shows. seq_corners rises by 256 a bin,
so that its scores reach the limit of 65,535.

In round_edges, short_energy, cancel_search and real_power the generator sets the noise register so that one member's
denominator lies just above a bin edge, and a row energy one unit lower in its last place moves that member's index.
A rounding error anywhere on the path to that energy then changes the score.

back_to_back_entry differs from back_to_back in one rate-table entry, the one that the EVALUATE of stations 0 to 7
uses most, raised by 4 bit/s/Hz. The generator checks that this changes the command's result.

.. list-table::
   :header-rows: 1

   * - case
     - data
     - commands (moves)
{rows}
"""

DESCRIPTIONS = {
    "workload": "16 stations, 8 antennas, multipath Rayleigh channel with 20 dB path loss spread, "
                "25 dB operating point",
    "zero_gram": "all-zero Gram data as left by BIST, workload registers and table",
    "corr_pool": "G/a about 2^14, stations 0 and 1, 3 and 4, 6 and 7, 9 and 10 correlated to 0.999",
    "remove_high": "stations 0 and 1 at G/a = 2^15 correlated to 0.999, MOVE_LIMIT 3 below the command budget",
    "corr_repeat": "norms 1 with a = 2^-16, stations 0 to 2 with one common direction, 3 to 5 orthogonal",
    "stress": "norms spread over 45 dB with two pairs correlated to 0.99, a = 2^-6, for the arithmetic's wide values",
    "large_a": "a = 2^23 above every norm, stations 4 and 9 collinear, 2 and 3 correlated to 0.999, station 12 "
               "without a channel, N = 2^-10",
    "den_saturated": "stations 0 and 1 with a cross-correlation far above their norms, 2 and 3 sound, a = 1, N = 2^30",
    "seq_corners": "orthogonal stations with scores at the limit, station 1 without a channel, a = 1",
    "round_edges": "a pair whose row energy lies on a rounding step, with N putting its denominator at a bin "
                   "edge, and a station almost in the span of two others whose bordering entry u_0 has a Q part of "
                   "exactly -1, a = 1",
    "short_energy": "a pair whose row energy of about 2^-24 fills 25 bits of the accumulator, with N putting its "
                    "denominator at a bin edge, a = 1",
    "cancel_search": "stations 0 to 2 whose B_12 cancels to a rounding residue near 2^-34, which a swap's downdate "
                     "adds to a value near 2^-13, with N putting one denominator at a bin edge in tone groups 11 and 27, a = 1",
    "real_power": "a rank-one update whose result has a real part of exactly -1/8 and an imaginary part with bits "
                  "below its window, with N putting a denominator at a bin edge, a = 1",
    "back_to_back": "workload channel and registers",
    "back_to_back_entry": "back_to_back with one rate-table entry raised",
}


def command_text(command, moves):
    decoded = model.Command.decode(command)
    names = {SEARCH: "SEARCH", EVALUATE: "EVALUATE"}
    name = names.get(decoded.opcode, f"opcode {decoded.opcode}")
    pool = ",".join(str(station) for station in decoded.pool) or "empty"
    return f"{name} pool {pool} kmax {command >> 16 & 0xF} budget {decoded.budget} ({moves})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="*", default=list(BUILDERS))
    arguments = parser.parse_args()

    rows = []
    for name in arguments.cases:
        summary, monitor = run_case(name)
        report(name, summary, monitor)
        commands = "; ".join(command_text(command, outcome.moves) for command, outcome, *_ in summary)
        rows.append(f"   * - {name}\n     - {DESCRIPTIONS[name]}\n     - {commands}")

    if arguments.cases == list(BUILDERS):
        (CASES / "README.rst").write_text(README.format(rows="\n".join(rows)))


if __name__ == "__main__":
    main()
