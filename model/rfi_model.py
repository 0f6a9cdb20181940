"""Whole-slice reference model"""

import importlib
from dataclasses import dataclass, field

import numpy as np

CHANNELS = 4
BEAMS = 4
ELEMENTS = 16
WORDS_PER_CHANNEL = BEAMS * ELEMENTS
FRAME_CYCLES = 136
CHANNEL_CYCLES = 34
TABLES = 2
TABLE_SNAPSHOTS = 256

ENGINE_ID = 0x52F1
DEFAULT_LENGTH = 2048
DEFAULT_THRESHOLD = 0xFFFFFFFF
MAX_LENGTH = 65532

PUBLISHED = 0x01
DROPPED = 0x02
OVERLAP = 0x04
ZERO_BEAMS = 0x08
CUT = 0x10
EMPTY = 0x20
EGRESS_LOST = 0x40

OP_SET_LENGTH = 1
OP_SET_THRESHOLD = 2
OP_SET_NULLS = 3
OP_SET_WEIGHTS = 4
OP_READ_REG = 5

NULL_DEPTH_DB = 35.0


class MissingUnitModel(RuntimeError):
    pass


def unit(module, name):
    """Fetch a unit model function, failing with the name that is missing."""
    try:
        handle = importlib.import_module(f"model.{module}")
    except ModuleNotFoundError as error:
        raise MissingUnitModel(f"model/{module}.py cannot be imported ({error})") from None
    if not hasattr(handle, name):
        raise MissingUnitModel(f"model/{module}.py has no {name}()")
    return getattr(handle, name)


# Length rules

def minimum_length(rot_mults):
    return 3072 if rot_mults == 4 else 2048


def length_valid(length, rot_mults):
    return length % 4 == 0 and minimum_length(rot_mults) <= length <= MAX_LENGTH


def update_bound(length):
    return length * FRAME_CYCLES // 4


def integration_start(length, chan, k):
    return chan * length // 4 + k * length


# Word packing

def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_iq(i, q, bits):
    mask = (1 << bits) - 1
    return ((int(i) & mask) << bits) | (int(q) & mask)


def status_words(chan, nulls_used, flags, snapshots, exponent):
    head = (0x8 << 12) | (chan << 10) | (nulls_used << 8) | flags
    return [head, snapshots & 0xFFFF, exponent & 0xFF]


# Case description

@dataclass
class Case:
    """Inputs of one case as the testbench plays them."""

    samples: np.ndarray
    weights: np.ndarray
    written: np.ndarray
    thresholds: list
    nulls: list
    length: int = DEFAULT_LENGTH
    rot_mults: int = 6
    interferers: dict = field(default_factory=dict)

    def check(self):
        assert self.samples.shape == (TABLES, CHANNELS, TABLE_SNAPSHOTS, ELEMENTS)
        assert self.weights.shape == (CHANNELS, BEAMS, ELEMENTS)
        assert self.written.shape == (CHANNELS, BEAMS)
        for part in (self.samples.real, self.samples.imag):
            assert part.min() >= -128 and part.max() <= 127
        for part in (self.weights.real, self.weights.imag):
            assert part.min() >= -32768 and part.max() <= 32767
        assert length_valid(self.length, self.rot_mults), self.length
        assert all(0 <= n <= 3 for n in self.nulls)
        assert all(0 <= t <= 0xFFFFFFFF for t in self.thresholds)


@dataclass
class Update:
    chan: int
    number: int
    words: list
    status: list
    exponent: int
    selected: list
    eigenvalues: list
    projector: list
    sums: list


def integration_vectors(case, chan, k):
    """Vectors of integration k of a channel, as lists of complex samples."""
    table = case.samples[k % TABLES, chan]
    return [[complex(x) for x in table[s % TABLE_SNAPSHOTS]] for s in range(case.length)]


def table_sums(vectors):
    """Exact covariance sums S_ij = sum x_i conj(x_j), upper triangle."""
    x = np.array(vectors)
    re = np.rint(x.real).astype(np.int64)
    im = np.rint(x.imag).astype(np.int64)
    sum_re = re.T @ re + im.T @ im
    sum_im = im.T @ re - re.T @ im
    sums = [[None] * ELEMENTS for _ in range(ELEMENTS)]
    for i in range(ELEMENTS):
        for j in range(i, ELEMENTS):
            sums[i][j] = int(sum_re[i, j]) if i == j else (int(sum_re[i, j]), int(sum_im[i, j]))
    return sums


def sums_from_terms(terms):
    sums = [[None] * ELEMENTS for _ in range(ELEMENTS)]
    for (i, j), (re, im) in terms.items():
        sums[i][j] = re if i == j else (re, im)
    return sums


# Ingress stream of a case

def header(opcode, argument):
    return (opcode << 12) | (argument & 0xFFF)


def config_packets(case):
    """Configuration words of a case as (chan, sov, data), in sending order."""
    words = []
    for chan in range(CHANNELS):
        threshold = case.thresholds[chan]
        words += [(chan, 1, header(OP_SET_THRESHOLD, 0)), (chan, 0, threshold >> 16),
                  (chan, 0, threshold & 0xFFFF)]
        words.append((chan, 1, header(OP_SET_NULLS, case.nulls[chan])))
    for chan in range(CHANNELS):
        for beam in range(BEAMS):
            if not case.written[chan, beam]:
                continue
            words.append((chan, 1, header(OP_SET_WEIGHTS, beam)))
            for w in case.weights[chan, beam]:
                words += [(chan, 0, int(w.real) & 0xFFFF), (chan, 0, int(w.imag) & 0xFFFF)]
    return words


def snapshot_of_frame(case, chan, frame):
    """Table and snapshot that channel chan plays in a frame of epoch 0."""
    first = integration_start(case.length, chan, 0)
    if frame < first:
        return 0, frame % TABLE_SNAPSHOTS
    k = (frame - first) // case.length
    return k % TABLES, (frame - integration_start(case.length, chan, k)) % TABLE_SNAPSHOTS


def ingress_words(case, frames):
    """Per-cycle ingress of a case, None where in_valid is 0.

    Each word is (in_type, in_chan, in_sov, in_data). Channel c's vector of
    frame f fills cycles 34c to 34c+15 of the frame, and configuration words
    take the free cycles after it.
    """
    # Play cases in the reset epoch only, because a SET_LENGTH would start a second epoch
    assert case.length == DEFAULT_LENGTH, "a case plays at the reset length of 2,048"
    words = [None] * (frames * FRAME_CYCLES)
    config = config_packets(case)
    for frame in range(frames):
        for chan in range(CHANNELS):
            base = frame * FRAME_CYCLES + chan * CHANNEL_CYCLES
            table, snapshot = snapshot_of_frame(case, chan, frame)
            for elem, x in enumerate(case.samples[table, chan, snapshot]):
                data = pack_iq(int(x.real), int(x.imag), 8)
                words[base + elem] = (0, chan, 1 if elem == 0 else 0, data)
            for offset in range(ELEMENTS, CHANNEL_CYCLES):
                if config:
                    words[base + offset] = (1,) + config.pop(0)
    assert not config, "configuration does not fit the case's frames"
    return words


# Unit steps

def eigen(sums, mag_or, rot_mults):
    jacobi_update = unit("jacobi", "jacobi_update")
    return jacobi_update(sums, mag_or, rot_mults)


def project(result, threshold, nulls, weights, written):
    select = unit("projection", "select")
    projector = unit("projection", "projector")
    project_weights = unit("projection", "project_weights")

    diagonal = [result["a"][k][k][0] for k in range(ELEMENTS)]
    selected = select(diagonal, result["exp"], threshold, nulls)
    p = projector(result["v"], selected)
    out = project_weights(p, weights, written)
    return selected, p, out


# Publishing

class Publisher:
    """Valid and select bits of one channel, with the beamformer's applied copy."""

    def __init__(self):
        self.valid = False
        self.select = 0
        self.applied_valid = False
        self.applied_select = 0
        self.buffers = [[0] * WORDS_PER_CHANNEL, [0] * WORDS_PER_CHANNEL]

    def publish(self, words):
        if not self.valid:
            self.buffers[self.select] = list(words)
            self.valid = True
            return PUBLISHED
        if self.applied_select != self.select:
            return DROPPED
        self.select ^= 1
        self.buffers[self.select] = list(words)
        return PUBLISHED

    def read_word0(self):
        self.applied_valid = self.valid
        self.applied_select = self.select

    def read(self, word):
        if word == 0:
            self.read_word0()
        if not self.applied_valid:
            return 0
        return self.buffers[self.applied_select][word]


# Whole slice

def history_value(history, cycle):
    value = history[0][1]
    for start, item in history:
        if start <= cycle:
            value = item
    return value


class InputWeights:
    """Input weight memory and written flags as the ingress writes them."""

    def __init__(self, writes):
        self.writes = sorted(writes, key=lambda item: item[0])

    def at(self, cycle, chan):
        memory = {}
        written = [False] * BEAMS
        for when, address, word, last in self.writes:
            if when > cycle:
                break
            memory[address] = word
            if last and address >> 6 == chan:
                written[(address >> 4) & 3] = True
        beams = []
        for beam in range(BEAMS):
            row = []
            for elem in range(ELEMENTS):
                word = memory.get((chan << 6) | (beam << 4) | elem, 0)
                row.append((to_signed(word >> 16, 16), to_signed(word, 16)))
            beams.append(row)
        return beams, written


def run_words(words, rot_mults=6, cycles=None, polled=None):
    """Run the slice on a per-cycle ingress list.

    Gives, for every channel, its updates in order with the expected read
    data and status words. polled(number, chan) tells whether the beamformer
    read the channel's word 0 between update number-1 and update number,
    which acknowledges the previous flip. By default it always does.
    """
    stream = unit("stream", "StreamModel")(rot_mults=rot_mults, verbose=False)
    result = stream.run(words, cycles)
    weights = InputWeights(result["weights"])
    publishers = [Publisher() for _ in range(CHANNELS)]
    updates = {chan: [] for chan in range(CHANNELS)}
    messages = {chan: [] for chan in range(CHANNELS)}

    for event in result["events"]:
        chan = event["chan"]
        cycle = event["cycle"]
        if event["kind"] != "done":
            flags = CUT if event["kind"] == "cut" else EMPTY
            messages[chan].append(status_words(chan, 0, flags, event["snapshots"], 0))
            continue

        number = len(updates[chan])
        sums = sums_from_terms(event["sums"])
        jacobi = eigen(sums, event["mag_or"], rot_mults)
        threshold = history_value(stream.threshold_history[chan], cycle)
        nulls = history_value(stream.nulls_history[chan], cycle)
        beams, written = weights.at(cycle, chan)
        selected, p, out = project(jacobi, threshold, nulls, beams, written)
        words_out = [pack_iq(*out[beam][elem], 16) for beam in range(BEAMS) for elem in range(ELEMENTS)]

        publisher = publishers[chan]
        if number and (polled is None or polled(number, chan)):
            publisher.read_word0()
        flags = publisher.publish(words_out)
        if flags == PUBLISHED and not all(written):
            flags |= ZERO_BEAMS
        publisher.read_word0()
        status = status_words(chan, len(selected), flags, event["snapshots"], jacobi["exp"])
        messages[chan].append(status)

        eigenvalues = [jacobi["a"][n][n][0] * 2.0 ** jacobi["exp"] for n in range(ELEMENTS)]
        updates[chan].append(Update(chan, number, [publisher.read(w) for w in range(WORDS_PER_CHANNEL)],
                                    status, jacobi["exp"], selected, eigenvalues, p, sums))
        print(f"model: channel {chan} update {number} at cycle {cycle}: exp {jacobi['exp']}, "
              f"nulls {selected}, flags 0x{flags:02X}", flush=True)
    return updates, messages, result


def case_cycles(case, updates):
    last_end = integration_start(case.length, CHANNELS - 1, updates)
    return (last_end + 1) * FRAME_CYCLES


def run_case(case, updates=2, polled=None):
    """Expected read data and status words of a case, from its ingress stream."""
    case.check()
    cycles = case_cycles(case, updates)
    words = ingress_words(case, cycles // FRAME_CYCLES + 1)
    print(f"model: {cycles} cycles, length {case.length}, ROT_MULTS {case.rot_mults}", flush=True)
    found, messages, _ = run_words(words, case.rot_mults, cycles, polled)

    # Check the stream model's sums against an exact product of the tables
    for chan in range(CHANNELS):
        assert len(found[chan]) >= updates, f"channel {chan}: {len(found[chan])} updates"
        for number in range(updates):
            exact = table_sums(integration_vectors(case, chan, number))
            assert found[chan][number].sums == exact, f"channel {chan} update {number}: sums differ"
    return found, messages


# Floating-point cross-check

def full_matrix(sums):
    matrix = np.zeros((ELEMENTS, ELEMENTS), dtype=complex)
    for i in range(ELEMENTS):
        for j in range(i, ELEMENTS):
            entry = sums[i][j]
            value = complex(entry, 0) if isinstance(entry, int) else complex(*entry)
            matrix[i, j] = value
            matrix[j, i] = value.conjugate()
    return matrix


def words_to_vector(words):
    return np.array([complex(to_signed(w >> 16, 16), to_signed(w, 16)) for w in words])


def response_db(weights, steering):
    """Gain toward a direction relative to the weight vector's own peak gain."""
    peak = np.linalg.norm(weights) * np.linalg.norm(steering)
    if peak == 0:
        return float("-inf")
    gain = abs(np.vdot(weights, steering))
    return 20 * np.log10(max(gain, 1e-30) / peak)


def null_check(case, update, limit_db=NULL_DEPTH_DB):
    """Compare the model's nulls with an exact projector from numpy eigh."""
    chan = update.chan
    steering = case.interferers.get((update.number % TABLES, chan), [])
    covariance = full_matrix(update.sums)
    values, vectors = np.linalg.eigh(covariance)
    order = np.argsort(values)[::-1]
    u = vectors[:, order[:len(update.selected)]]
    exact = np.eye(ELEMENTS) - u @ u.conj().T

    model_p = np.array([[complex(*entry) for entry in row] for row in update.projector]) / 2 ** 14
    p_error = abs(model_p - exact).max()

    found = sorted(update.eigenvalues, reverse=True)[:len(update.selected)]
    reference = values[order[:len(update.selected)]]
    eigen_error = max([abs(f - r) / values.max() for f, r in zip(found, reference)], default=0.0)

    failures = []
    worst = -np.inf
    for beam in range(BEAMS):
        if not case.written[chan, beam]:
            continue
        w = case.weights[chan, beam]
        model_w = words_to_vector(update.words[beam * ELEMENTS:(beam + 1) * ELEMENTS])
        exact_w = exact @ w / 4
        for number, a in enumerate(steering):
            before = response_db(w, a)
            model_db = response_db(model_w, a)
            exact_db = response_db(exact_w, a)
            worst = max(worst, model_db)
            if model_db > -limit_db or exact_db > -limit_db:
                failures.append(f"beam {beam} interferer {number}: {before:.1f} dB before, "
                                f"{model_db:.1f} dB model, {exact_db:.1f} dB exact")
    return dict(p_error=p_error, eigen_error=eigen_error, worst_db=worst, failures=failures)
