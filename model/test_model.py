import numpy as np
import pytest

import gen_cases
import srp_arith as arith
import srp_model as model

A_ONE = (1 << 22, -22)
NOISE = (1 << 22, -30)


# HAND-WORKED VALUES
def check_norm_rounding():
    assert arith.norm_r((1 << 24) + 1) == (1 << 22, -46)
    assert arith.norm_r(-(1 << 24) - 1) == (-(1 << 22) - 1, -46)
    assert arith.norm_r(-3) == (-3 << 21, -69)
    assert arith.norm_c(-(1 << 23), 5) == (-(1 << 22), 2, -47)
    assert arith.norm_c(0, 0) == (0, 0, 0)


def check_recip():
    assert arith.recip((1 << 22, 0)) == (1 << 22, -44)
    assert arith.recip(((1 << 23) - 1, 0)) == (1 << 22, -45)
    assert arith.recip((3 << 21, -10)) == ((1 << 24) // 3, -35)
    assert arith.recip((0, 0)) == (1 << 22, 26)
    assert arith.recip((-(1 << 22), 5)) == (1 << 22, 26)


def check_saturation():
    assert arith.term(1 << 46, 50) == arith.ACC_MAX
    assert arith.term(-(1 << 46), 50) == arith.ACC_MIN
    assert arith.sum_terms([arith.ACC_MAX, arith.ACC_MAX]) == arith.ACC_MAX
    assert arith.norm_r(arith.ACC_MAX) == ((1 << 23) - 1, 24)
    assert arith.norm_r(arith.ACC_MIN) == (-(1 << 22), 25)
    assert arith.term(-1, -49) == -1
    assert arith.term(1, -49) == 0


def check_log2():
    assert arith.log2((1 << 22, -22)) == 0
    assert arith.log2((3 << 21, -22)) == 128
    assert arith.log2((1 << 22, -30)) == -2048
    assert arith.log2(((1 << 23) - 1, 0)) == 22 * 256 + 255


def test_norm_rounding():
    check_norm_rounding()


def test_recip():
    check_recip()


def test_saturation():
    check_saturation()


def test_log2():
    check_log2()


# BROKEN RULES ARE CAUGHT
def test_norm_toward_zero_is_caught(monkeypatch):
    def norm_toward_zero(real, imag):
        shift = max(abs(real), abs(imag)).bit_length() - 23
        if shift <= 0:
            return (real << -shift, imag << -shift, shift - 48)
        return (int(real / (1 << shift)), int(imag / (1 << shift)), shift - 48)

    monkeypatch.setattr(arith, "norm_c", norm_toward_zero)
    with pytest.raises(AssertionError):
        check_norm_rounding()


def test_rounded_recip_is_caught(monkeypatch):
    def recip_to_nearest(value):
        mantissa, exponent = value
        quotient = ((1 << 46) // mantissa + 1) >> 1
        return (quotient, -exponent - 45)

    monkeypatch.setattr(arith, "recip", recip_to_nearest)
    with pytest.raises(AssertionError):
        check_recip()


# WORD FORMATS
def test_register_reset_values():
    assert arith.pack_rf(arith.rf_from_float(1.0)) == 0x400000EA
    assert arith.pack_rf(arith.rf_from_float(2.0 ** -8)) == 0x400000E2
    assert arith.unpack_rf(0x400000EA) == A_ONE


def test_cf_word():
    value = (-(1 << 23), (1 << 23) - 1, -70)
    word = arith.pack_cf(value)
    assert word >> 56 == 0
    assert arith.unpack_cf(word) == value
    with pytest.raises(ValueError):
        arith.unpack_cf(word | 1 << 60)
    with pytest.raises(ValueError):
        arith.pack_cf((1 << 23, 0, 0))


def test_gram_words():
    assert arith.gram_pair_index(0, 1) == 0
    assert arith.gram_pair_index(1, 2) == 15
    assert arith.gram_pair_index(14, 15) == 119
    words = arith.pack_gram_set({(0, 1): (1, -2), (14, 15): (-32768, 32767)}, list(range(16)))
    assert words[0] == 0x0001FFFE
    assert words[59] == 0x80007FFF << 32
    assert words[60] == 0x0003000200010000
    correlations, norms = arith.unpack_gram_set(words)
    assert correlations[(14, 15)] == (-32768, 32767)
    assert norms == list(range(16))
    assert arith.gram_operand(correlations, 1, 0) == (1, 2, 0)


# LANE AND SINR
def test_single_station():
    monitor = model.Monitor()
    store = model.InverseStore(monitor)
    gram = ({}, [3] + [0] * 15)
    model.lane_add(store, gram, [None] * 8, [], 0, 0, A_ONE, monitor)
    assert store.diagonal(0) == (1 << 22, -24)

    energies = model.row_energies(store, [0], monitor)
    a_squared = arith.norm_r(arith.real_product(A_ONE, A_ONE))
    index, signal, denominator = model.sinr_records(store, [0], energies, A_ONE, a_squared, NOISE, monitor)[0]
    assert signal == (9 << 19, -23)
    assert denominator == (3 << 21, -33)
    assert index == 109


def test_two_stations_against_double():
    monitor = model.Monitor()
    store = model.InverseStore(monitor)
    correlations = {(0, 1): (700, -300)}
    gram = (correlations, [1000, 2000] + [0] * 14)
    model.lane_add(store, gram, [None] * 8, [], 0, 0, A_ONE, monitor)
    model.lane_add(store, gram, [0] + [None] * 7, [0], 1, 1, A_ONE, monitor)
    exact = np.array([[arith.cf_to_complex(store.entry(i, l)) for l in range(2)] for i in range(2)])
    truth = np.linalg.inv(np.array([[1001, 700 - 300j], [700 + 300j, 2001]]))
    assert np.max(np.abs(exact - truth)) < 2.0 ** -20 * np.max(np.abs(truth))

    model.lane_remove(store, [0, 1], 0, monitor)
    assert abs(arith.rf_to_float(store.diagonal(1)) - 1 / 2001) < 2.0 ** -20 / 2001


# SEQUENCER RULES
def test_ranked_ties_go_after():
    ranked = model.RankedList()
    mcs = {station: 0 for station in range(16)}
    ranked.record([0], mcs, 5)
    ranked.record([1], mcs, 5)
    ranked.record([2], mcs, 7)
    assert [word & 0xFFFF for word in ranked.entries] == [4, 1, 2]
    for station in range(16):
        ranked.record([station], mcs, 1)
    assert len(ranked.entries) == 16
    assert ranked.entries[-1] == 1 << 48 | 1 << 12


def test_command_fields():
    assert model.Command.decode(0x10000003).kmax == 8
    assert model.Command.decode(0x10090003).kmax == 8
    command = model.Command.decode(model.encode_command(2, [1, 5], 3, 17))
    assert (command.pool, command.kmax, command.budget, command.opcode) == ([1, 5], 3, 17, 2)


def test_result_word():
    assert model.pack_result([3, 1], {1: 13, 3: 2}, 700) == 700 << 48 | 0x2D << 16 | 0b1010


# NEGATIVE DENOMINATOR
def check_negative_denominator():
    gram, register_words, commands = gen_cases.den_saturated()
    words, clipped = gen_cases.quantize(gram)
    assert not clipped
    block = model.SrpModel(words, register_words, gen_cases.linear_table())
    outcome = block.run(commands[0])
    last = block.engine.log[-1]
    for station in (2, 3):
        signals = [signal for signal, _ in last["sinr"][station]]
        denominators = [denominator for _, denominator in last["sinr"][station]]
        assert all(signal > 0 for signal in signals)
        assert all(denominator < 0 for denominator in denominators)
        assert last["indices"][station] == [0] * model.TONE_GROUPS
    assert outcome.result >> 48 == 0


def test_negative_denominator_gives_index_zero():
    check_negative_denominator()


def test_negative_denominator_as_zero_is_caught(monkeypatch):
    original = model.sinr_records

    def negative_as_zero(*arguments):
        records = original(*arguments)
        return {slot: (255 if signal[0] > 0 and denominator[0] < 0 else index, signal, denominator)
                for slot, (index, signal, denominator) in records.items()}

    monkeypatch.setattr(model, "sinr_records", negative_as_zero)
    with pytest.raises(AssertionError):
        check_negative_denominator()


# CASE TABLES
def test_linear_table_score_is_index_sum():
    table = gen_cases.linear_table()
    indices = {0: list(range(32)), 5: [255] * 32}
    _, score = model.rate_and_score(indices, table, [0] * model.THRESHOLDS)
    assert score == sum(range(32)) + 255 * 32


# BIN-EDGE CASES
@pytest.mark.parametrize("name", ["round_edges", "short_energy", "cancel_search"])
def test_bin_edge_case_moves_with_one_unit_of_energy(monkeypatch, name):
    gram, register_words, commands = gen_cases.BUILDERS[name]()
    words, _ = gen_cases.quantize(gram)
    table = gen_cases.linear_table()
    expected = model.SrpModel(words, register_words, table).run(commands[0]).result
    original = model.row_energies

    def one_unit_low(store, members, monitor):
        return {slot: (mantissa - 1 if mantissa else 0, exponent)
                for slot, (mantissa, exponent) in original(store, members, monitor).items()}

    monkeypatch.setattr(model, "row_energies", one_unit_low)
    assert model.SrpModel(words, register_words, table).run(commands[0]).result != expected


def test_round_edges_reaches_a_negative_power_of_two():
    _, monitor = gen_cases.run_case("round_edges", write=False)
    assert monitor.events["u Q part a negative power of two"] > 0


def test_missed_corner_is_caught(monkeypatch):
    original = gen_cases.round_edges

    def moved_station():
        gram, register_words, commands = original()
        gram[:, 2, 4] += 1j
        return gram, register_words, commands

    monkeypatch.setitem(gen_cases.BUILDERS, "round_edges", moved_station)
    with pytest.raises(SystemExit):
        gen_cases.run_case("round_edges", write=False)


def test_missing_bin_edge_is_caught():
    gram, _, commands = gen_cases.short_energy()
    with pytest.raises(SystemExit):
        gen_cases.edge_noise(gram, 1.0, commands[0], 29, 0, -1, range(-20, -10))


# RAISED ENTRY
def test_raised_table_changes_one_entry():
    base = gen_cases.rate_table()
    raised = gen_cases.raised_table()
    changed = [entry for entry in range(256) if base[entry] != raised[entry]]
    assert len(changed) == 1
    assert raised[changed[0]] >> 16 == base[changed[0]] >> 16


def test_raised_entry_without_effect_is_caught(monkeypatch):
    monkeypatch.setattr(gen_cases, "RAISED_STEP", 0)
    with pytest.raises(SystemExit):
        gen_cases.raised_table()
