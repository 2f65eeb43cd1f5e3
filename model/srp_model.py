from collections import Counter
from dataclasses import dataclass, field

import numpy as np

import srp_arith as arith

TONE_GROUPS = 32
STATIONS = 16
SLOTS = 8
RANKED_ENTRIES = 16
THRESHOLDS = 13
OPCODE_SEARCH = 1
OPCODE_EVALUATE = 2
TABLE_LOW_LOG2 = -4.0


# COMMAND AND REGISTER FIELDS
@dataclass
class Command:
    pool: list
    kmax: int
    budget: int
    opcode: int

    @classmethod
    def decode(cls, word):
        pool = [station for station in range(STATIONS) if word >> station & 1]
        kmax = word >> 16 & 0xF
        if kmax == 0 or kmax > SLOTS:
            kmax = SLOTS
        return cls(pool, kmax, word >> 20 & 0xFF, word >> 28 & 0xF)


def encode_command(opcode, pool, kmax, budget):
    bitmap = sum(1 << station for station in pool)
    return opcode << 28 | budget << 20 | kmax << 16 | bitmap


@dataclass
class Registers:
    a: tuple
    noise: tuple
    move_limit: int
    thresholds: list

    @classmethod
    def decode(cls, words):
        return cls(arith.unpack_rf(words[0]), arith.unpack_rf(words[1]), words[2] & 0xFF,
                   [word & 0xFFFF for word in words[3:3 + THRESHOLDS]])

    def encode(self):
        return [arith.pack_rf(self.a), arith.pack_rf(self.noise), self.move_limit] + list(self.thresholds)


def pack_result(stations, mcs, score):
    word = sum(1 << station for station in stations)
    for position, station in enumerate(sorted(stations)):
        word |= mcs[station] << (16 + 4 * position)
    return word | score << 48


# RATE UNIT
def rate_and_score(indices, table, thresholds):
    """indices maps each member station to its 32 table indices."""
    mcs = {}
    total = 0
    for station, station_indices in indices.items():
        average = sum(table[index] & 0xFFFF for index in station_indices) >> 5
        mcs[station] = sum(1 for threshold in thresholds if average >= threshold)
        total += average
    return mcs, min(65535, total)


# MONITOR
class Monitor:
    """Counts the rare paths of the arithmetic and the fewest significant bits of each result."""

    def __init__(self):
        self.events = Counter()
        self.fewest_bits = {}

    def note(self, label, bits):
        if bits < self.fewest_bits.get(label, arith.MANTISSA_BITS):
            self.fewest_bits[label] = bits

    def norm_c(self, label, real_terms, imag_terms):
        real = arith.sum_terms(real_terms)
        imag = arith.sum_terms(imag_terms)
        if arith.ACC_MAX in (abs(real), abs(imag)) or arith.ACC_MIN in (real, imag):
            self.events[f"{label} saturated"] += 1
        magnitude = max(abs(real), abs(imag))
        if magnitude:
            self.note(label, magnitude.bit_length())
        # A negative power of two is one bit wider than its ones' complement, so the normalizer takes a step of its own.
        for part, name in ((real, "I"), (imag, "Q")):
            if part < 0 and -part == magnitude and magnitude & (magnitude - 1) == 0:
                self.events[f"{label} {name} part a negative power of two"] += 1
        return arith.norm_c(real, imag)

    def norm_r(self, label, terms):
        real, _, exponent = self.norm_c(label, terms, [])
        return (real, exponent)


# INVERSE STORAGE
def inverse_pair(first, second):
    return first * 7 - first * (first - 1) // 2 + (second - first - 1)


class InverseStore:
    DIAGONAL_WORD = 28

    def __init__(self, monitor):
        self.words = [0] * 32
        self.monitor = monitor

    def diagonal(self, slot):
        return arith.unpack_rf_pair(self.words[self.DIAGONAL_WORD + slot // 2])[slot % 2]

    def set_diagonal(self, slot, value):
        address = self.DIAGONAL_WORD + slot // 2
        halves = list(arith.unpack_rf_pair(self.words[address]))
        halves[slot % 2] = value
        self.words[address] = arith.pack_rf_pair(*halves)

    def entry(self, row, column):
        if row == column:
            real, exponent = self.diagonal(row)
            return (real, 0, exponent)
        if row < column:
            return arith.unpack_cf(self.words[inverse_pair(row, column)])
        stored = arith.unpack_cf(self.words[inverse_pair(column, row)])
        # The conjugate of a Q mantissa of -2^23 is +2^23, which needs a 25-bit multiplier operand.
        if stored[1] == -arith.MANTISSA_HIGH:
            self.monitor.events["conjugate of Q mantissa -2^23"] += 1
        return arith.conjugate(stored)

    def set_entry(self, row, column, value):
        if row < column:
            self.words[inverse_pair(row, column)] = arith.pack_cf(value)
        else:
            self.words[inverse_pair(column, row)] = arith.pack_cf(arith.conjugate(value))


# LANE ALGORITHM
def lane_add(store, gram, slot_station, members, station, free_slot, a, monitor):
    correlations, norms = gram
    border = {}
    for i in members:
        if slot_station[i] == station:
            raise ValueError(f"station {station} is already a member")
        border[i] = arith.gram_operand(correlations, slot_station[i], station)
        if border[i][1] == 1 << 15:
            monitor.events["Gram conjugate of Q -2^15"] += 1

    # u = B b
    bordered = {}
    for i in members:
        products = [arith.complex_product(store.entry(i, l), border[l]) for l in members]
        bordered[i] = monitor.norm_c("u", [p[0] for p in products], [p[1] for p in products])

    # Schur complement
    floor_a = arith.real_term(a)
    terms = [arith.real_term((norms[station], 0)), floor_a]
    terms += [arith.real_of_product(arith.negate(arith.conjugate(border[i])), bordered[i]) for i in members]
    accumulator = arith.sum_terms(terms)
    if accumulator < floor_a:
        monitor.events["s clamped to a"] += 1
        accumulator = floor_a
    schur = monitor.norm_r("s", [accumulator])
    if schur[0] <= 0:
        monitor.events["RECIP of a non-positive value"] += 1
    reciprocal = arith.recip(schur)

    # v = r u
    scaled = {}
    for i in members:
        real, imag = arith.scale_complex(reciprocal, bordered[i])
        scaled[i] = monitor.norm_c("v", [real], [imag])

    # Rank-one update
    updated = {}
    for i in members:
        for l in members:
            if i < l:
                old = arith.complex_parts(store.entry(i, l))
                step = arith.complex_product(scaled[i], arith.conjugate(bordered[l]))
                updated[(i, l)] = monitor.norm_c("B add", [old[0], step[0]], [old[1], step[1]])
        diagonal = [arith.real_term(store.diagonal(i)),
                    arith.real_of_product(scaled[i], arith.conjugate(bordered[i]))]
        updated[(i, i)] = monitor.norm_r("B add diagonal", diagonal)

    # Border
    for i in members:
        real, imag = arith.complex_parts(arith.negate(scaled[i]))
        updated[(i, free_slot)] = monitor.norm_c("border", [real], [imag])
    updated[(free_slot, free_slot)] = reciprocal

    write_back(store, updated)


def lane_remove(store, members, slot, monitor):
    remaining = [i for i in members if i != slot]
    if store.diagonal(slot)[0] <= 0:
        monitor.events["RECIP of a non-positive value"] += 1
    reciprocal = arith.recip(store.diagonal(slot))

    # w = r B_m
    weights = {}
    for i in remaining:
        real, imag = arith.scale_complex(reciprocal, store.entry(i, slot))
        weights[i] = monitor.norm_c("w", [real], [imag])

    # Downdate
    updated = {}
    for i in remaining:
        for l in remaining:
            if i < l:
                old = arith.complex_parts(store.entry(i, l))
                step = arith.complex_product(arith.negate(weights[i]), store.entry(slot, l))
                updated[(i, l)] = monitor.norm_c("B remove", [old[0], step[0]], [old[1], step[1]])
        diagonal = [arith.real_term(store.diagonal(i)),
                    arith.real_of_product(arith.negate(weights[i]), store.entry(slot, i))]
        updated[(i, i)] = monitor.norm_r("B remove diagonal", diagonal)

    write_back(store, updated)


def write_back(store, updated):
    for (row, column), value in updated.items():
        if not arith.is_normalized(value):
            raise ValueError(f"B({row}, {column}) = {value} is not normalized")
        if row == column:
            store.set_diagonal(row, value)
        else:
            store.set_entry(row, column, value)


def row_energies(store, members, monitor):
    return {i: monitor.norm_r("L", [arith.magnitude_squared(store.entry(i, l)) for l in members if l != i])
            for i in members}


# RECIPROCAL UNIT SINR
def sinr_records(store, members, energies, a, a_squared, noise, monitor):
    """Returns, per member slot, the table index with sig and den."""
    signals = {}
    cleared = {}
    for i in members:
        product = arith.real_product(arith.negate(a), store.diagonal(i))
        residual = monitor.norm_r("x", [arith.real_term(arith.ONE), product])
        if residual[0] < 0:
            monitor.events["x negative"] += 1
            residual = arith.ZERO_RF
        cleared[i] = residual
        signals[i] = monitor.norm_r("sig", [arith.real_product(residual, residual)])

    power_terms = []
    for l in members:
        power_terms.append(arith.real_product(store.diagonal(l), cleared[l]))
        power_terms.append(arith.real_product(arith.negate(a), energies[l]))
    power = monitor.norm_r("T", power_terms)

    records = {}
    for i in members:
        denominator = monitor.norm_r("den", [arith.real_product(a_squared, energies[i]),
                                             arith.real_product(noise, power)])
        if signals[i][0] == 0:
            index = 0
        elif denominator[0] < 0:
            monitor.events["den negative"] += 1
            index = 0
        elif denominator[0] == 0:
            monitor.events["den zero"] += 1
            index = 255
        else:
            index = (arith.log2(signals[i]) - arith.log2(denominator) + 1024) >> 5
            index = min(255, max(0, index))
        records[i] = (index, signals[i], denominator)
    return records


# BIT-EXACT ENGINE
class ExactEngine:
    def __init__(self, gram_sets, registers, table, monitor):
        self.gram_sets = gram_sets
        self.registers = registers
        self.table = table
        self.monitor = monitor
        self.a = registers.a
        self.a_squared = monitor.norm_r("a2", [arith.real_product(self.a, self.a)])
        self.stores = [InverseStore(monitor) for _ in range(TONE_GROUPS)]
        self.slot_station = [None] * SLOTS
        self.log = []

    def members(self):
        return [slot for slot in range(SLOTS) if self.slot_station[slot] is not None]

    def stations(self):
        return sorted(self.slot_station[slot] for slot in self.members())

    def slot_of(self, station):
        return self.slot_station.index(station)

    def add(self, station):
        free_slot = self.slot_station.index(None)
        members = self.members()
        for tone, store in enumerate(self.stores):
            lane_add(store, self.gram_sets[tone], self.slot_station, members, station, free_slot, self.a, self.monitor)
        self.slot_station[free_slot] = station
        return self.evaluate()

    def remove(self, station):
        slot = self.slot_of(station)
        members = self.members()
        for store in self.stores:
            lane_remove(store, members, slot, self.monitor)
        self.slot_station[slot] = None
        return self.evaluate()

    def swap(self, leaving, joining):
        slot = self.slot_of(leaving)
        members = self.members()
        remaining = [i for i in members if i != slot]
        after_remove = list(self.slot_station)
        after_remove[slot] = None
        for tone, store in enumerate(self.stores):
            lane_remove(store, members, slot, self.monitor)
            lane_add(store, self.gram_sets[tone], after_remove, remaining, joining, slot, self.a, self.monitor)
        self.slot_station[slot] = joining
        return self.evaluate()

    def evaluate(self):
        members = self.members()
        indices = {self.slot_station[i]: [] for i in members}
        sinr = {self.slot_station[i]: [] for i in members}
        for store in self.stores:
            energies = row_energies(store, members, self.monitor)
            records = sinr_records(store, members, energies, self.a, self.a_squared, self.registers.noise,
                                   self.monitor)
            for i, (index, signal, denominator) in records.items():
                indices[self.slot_station[i]].append(index)
                sinr[self.slot_station[i]].append((arith.rf_to_float(signal), arith.rf_to_float(denominator)))
        mcs, score = rate_and_score(indices, self.table, self.registers.thresholds)
        self.log.append({"slots": list(self.slot_station), "indices": indices, "sinr": sinr})
        return mcs, score


# DOUBLE-PRECISION ENGINE
def gram_matrices(gram_sets):
    matrices = np.zeros((TONE_GROUPS, STATIONS, STATIONS), dtype=complex)
    for tone, (correlations, norms) in enumerate(gram_sets):
        for (first, second), (real, imag) in correlations.items():
            matrices[tone, first, second] = complex(real, imag)
            matrices[tone, second, first] = complex(real, -imag)
        matrices[tone].flat[::STATIONS + 1] = norms
    return matrices


def piecewise_log2(values):
    values = np.asarray(values, dtype=float)
    power = np.floor(np.log2(values))
    return power + values / np.exp2(power) - 1.0


def table_index(signal, denominator):
    signal = np.asarray(signal, dtype=float)
    denominator = np.asarray(denominator, dtype=float)
    index = np.full(signal.shape, 255, dtype=int)
    live = (signal > 0) & (denominator > 0)
    ratio = piecewise_log2(np.where(live, signal, 1.0)) - piecewise_log2(np.where(live, denominator, 1.0))
    index[live] = np.clip(np.floor(8.0 * ratio[live] + 32.0), 0, 255).astype(int)
    index[signal <= 0] = 0
    index[denominator < 0] = 0
    return index


def float_sinr(inverse, a, noise):
    """inverse holds B of the members, one matrix a tone group; returns sig and den per tone group and member."""
    diagonal = np.real(np.diagonal(inverse, axis1=1, axis2=2))
    off_diagonal = inverse * (1 - np.eye(inverse.shape[-1]))
    energies = np.sum(np.abs(off_diagonal) ** 2, axis=2)
    residual = np.maximum(0.0, 1.0 - a * diagonal)
    power = np.sum(diagonal * residual - a * energies, axis=1, keepdims=True)
    return residual ** 2, a * a * energies + noise * power


class FloatEngine:
    def __init__(self, gram_sets, registers, table):
        self.gram = gram_matrices(gram_sets)
        self.registers = registers
        self.table = table
        self.a = arith.rf_to_float(registers.a)
        self.noise = arith.rf_to_float(registers.noise)
        self.inverse = np.zeros((TONE_GROUPS, SLOTS, SLOTS), dtype=complex)
        self.slot_station = [None] * SLOTS

    def members(self):
        return [slot for slot in range(SLOTS) if self.slot_station[slot] is not None]

    def stations(self):
        return sorted(self.slot_station[slot] for slot in self.members())

    def slot_of(self, station):
        return self.slot_station.index(station)

    def _add(self, station, free_slot):
        members = self.members()
        stations = [self.slot_station[i] for i in members]
        border = self.gram[:, stations, station]
        block = self.inverse[:, members][:, :, members]
        bordered = np.einsum("tij,tj->ti", block, border)
        schur = self.gram[:, station, station].real + self.a - np.real(np.sum(np.conj(border) * bordered, axis=1))
        schur = np.maximum(schur, self.a)
        reciprocal = 1.0 / schur
        scaled = reciprocal[:, None] * bordered
        block = block + scaled[:, :, None] * np.conj(bordered)[:, None, :]
        self.inverse[:, free_slot, :] = 0
        self.inverse[:, :, free_slot] = 0
        for position, i in enumerate(members):
            self.inverse[:, i, members] = block[:, position]
            self.inverse[:, i, free_slot] = -scaled[:, position]
            self.inverse[:, free_slot, i] = np.conj(-scaled[:, position])
        self.inverse[:, free_slot, free_slot] = reciprocal
        self.slot_station[free_slot] = station

    def _remove(self, slot):
        remaining = [i for i in self.members() if i != slot]
        reciprocal = 1.0 / np.real(self.inverse[:, slot, slot])
        weights = reciprocal[:, None] * self.inverse[:, remaining, slot]
        block = self.inverse[:, remaining][:, :, remaining]
        block = block - weights[:, :, None] * self.inverse[:, slot, remaining][:, None, :]
        for position, i in enumerate(remaining):
            self.inverse[:, i, remaining] = block[:, position]
        self.slot_station[slot] = None

    def add(self, station):
        self._add(station, self.slot_station.index(None))
        return self.evaluate()

    def remove(self, station):
        self._remove(self.slot_of(station))
        return self.evaluate()

    def swap(self, leaving, joining):
        slot = self.slot_of(leaving)
        self._remove(slot)
        self._add(joining, slot)
        return self.evaluate()

    def evaluate(self):
        members = self.members()
        inverse = self.inverse[:, members][:, :, members]
        signal, denominator = float_sinr(inverse, self.a, self.noise)
        indices = table_index(signal, denominator)
        by_station = {self.slot_station[i]: list(indices[:, position]) for position, i in enumerate(members)}
        return rate_and_score(by_station, self.table, self.registers.thresholds)


def direct_sinr(gram, stations, a, noise):
    block = gram[:, stations][:, :, stations] + a * np.eye(len(stations))
    return float_sinr(np.linalg.inv(block), a, noise)


# SEQUENCER
class RankedList:
    def __init__(self):
        self.entries = []

    def record(self, stations, mcs, score):
        word = pack_result(stations, mcs, score)
        position = len(self.entries)
        while position > 0 and self.entries[position - 1] >> 48 < score:
            position -= 1
        self.entries.insert(position, word)
        del self.entries[RANKED_ENTRIES:]


@dataclass
class CommandResult:
    result: int = 0
    moves: int = 0
    ranked: list = field(default_factory=list)
    trials: int = 0
    bad_opcode: bool = False


class Sequencer:
    def __init__(self, engine):
        self.engine = engine
        self.ranked = RankedList()
        self.moves = 0

    def move(self, operation, *stations):
        self.moves += 1
        return getattr(self.engine, operation)(*stations)

    def record(self, mcs, score):
        self.ranked.record(self.engine.stations(), mcs, score)

    def evaluate(self, pool):
        for station in pool[:SLOTS]:
            mcs, score = self.move("add", station)
        self.record(mcs, score)
        return self.moves

    def search(self, pool, kmax, budget):
        best = None
        trials = 0

        # Growth
        for station in pool:
            if len(self.engine.stations()) == kmax or trials == budget:
                break
            was_empty = not self.engine.stations()
            mcs, score = self.move("add", station)
            trials += 1
            if was_empty or score > best:
                best = score
                self.record(mcs, score)
            else:
                self.move("remove", station)

        # Swap passes
        accepted = True
        while accepted and trials < budget:
            accepted = False
            for leaving in self.engine.stations():
                for joining in [station for station in pool if station not in self.engine.stations()]:
                    if trials == budget:
                        return trials
                    mcs, score = self.move("swap", leaving, joining)
                    trials += 1
                    if score > best:
                        best = score
                        self.record(mcs, score)
                        accepted = True
                        break
                    self.move("swap", joining, leaving)
                if accepted:
                    break
        return trials

    def run(self, command, registers):
        if command.opcode not in (OPCODE_SEARCH, OPCODE_EVALUATE):
            return CommandResult(bad_opcode=True)
        if not command.pool:
            return CommandResult()
        if command.opcode == OPCODE_EVALUATE:
            trials = self.evaluate(command.pool)
        else:
            trials = self.search(command.pool, command.kmax, min(command.budget, registers.move_limit))
        entries = list(self.ranked.entries)
        return CommandResult(entries[0] if entries else 0, self.moves, entries, trials)


# BLOCK
class SrpModel:
    def __init__(self, gram_words, register_words, table):
        if len(gram_words) != TONE_GROUPS * arith.GRAM_WORDS:
            raise ValueError(f"{len(gram_words)} Gram words")
        self.gram_sets = [arith.unpack_gram_set(gram_words[tone * 64:(tone + 1) * 64]) for tone in range(TONE_GROUPS)]
        self.registers = Registers.decode(register_words)
        self.table = list(table)
        self.monitor = Monitor()
        self.engine = None

    def run(self, command_word):
        command = Command.decode(command_word)
        self.engine = ExactEngine(self.gram_sets, self.registers, self.table, self.monitor)
        return Sequencer(self.engine).run(command, self.registers)

    def run_float(self, command_word):
        command = Command.decode(command_word)
        engine = FloatEngine(self.gram_sets, self.registers, self.table)
        return Sequencer(engine).run(command, self.registers)

    def accuracy(self):
        """Worst SINR error in dB, its group and move, and the largest index difference of the last command."""
        gram = gram_matrices(self.gram_sets)
        a = arith.rf_to_float(self.registers.a)
        noise = arith.rf_to_float(self.registers.noise)
        low = 2.0 ** TABLE_LOW_LOG2
        high = 2.0 ** (TABLE_LOW_LOG2 + 255 / 8)
        worst_db = 0.0
        worst_index = 0
        worst_group = None
        for move, entry in enumerate(self.engine.log, 1):
            stations = [station for station in entry["slots"] if station is not None]
            if not stations:
                continue
            truth_signal, truth_denominator = direct_sinr(gram, stations, a, noise)
            with np.errstate(divide="ignore", invalid="ignore"):
                truth = np.where(truth_denominator > 0, truth_signal / truth_denominator, np.inf)
            truth = np.where(truth_signal > 0, truth, 0.0)
            truth_index = table_index(truth_signal, truth_denominator)
            for position, station in enumerate(stations):
                pairs = np.array(entry["sinr"][station])
                with np.errstate(divide="ignore", invalid="ignore"):
                    exact = np.where(pairs[:, 1] > 0, pairs[:, 0] / pairs[:, 1], np.inf)
                exact = np.where(pairs[:, 0] == 0, 0.0, exact)
                error = np.abs(10 * np.log10(np.clip(exact, low, high) / np.clip(truth[:, position], low, high)))
                if np.max(error) > worst_db:
                    worst_db = float(np.max(error))
                    worst_group = (move, sorted(stations))
                difference = np.abs(np.array(entry["indices"][station]) - truth_index[:, position])
                worst_index = max(worst_index, int(np.max(difference)))
        return worst_db, worst_group, worst_index
