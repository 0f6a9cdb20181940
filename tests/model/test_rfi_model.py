"""Reference model tests"""

import sys
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import gen_cases  # noqa: E402
from model import rfi_model as rm  # noqa: E402


def read_hex(path):
    lines = Path(path).read_text().splitlines()
    return [int(line, 16) for line in lines if line and not line.startswith("//")]


@pytest.fixture(scope="module")
def workload():
    case, counts = gen_cases.workload()
    updates, messages = rm.run_case(case, 2)
    return case, counts, updates, messages


def test_missing_unit_names_the_function():
    with pytest.raises(rm.MissingUnitModel, match="has no no_such_step"):
        rm.unit("jacobi", "no_such_step")
    with pytest.raises(rm.MissingUnitModel, match="model/no_such_unit.py"):
        rm.unit("no_such_unit", "run")


def test_length_rules():
    assert rm.length_valid(2048, 6) and not rm.length_valid(2048, 4)
    assert rm.length_valid(3072, 4) and rm.length_valid(65532, 8)
    assert not rm.length_valid(65536, 6) and not rm.length_valid(2050, 6)
    assert rm.update_bound(2048) == 69632 and rm.update_bound(3072) == 104448
    assert [rm.integration_start(2048, c, 1) for c in range(4)] == [2048, 2560, 3072, 3584]


def test_status_word_layout():
    assert rm.status_words(3, 2, rm.PUBLISHED | rm.ZERO_BEAMS, 2048, 14) == [0x8E09, 0x0800, 0x000E]


def test_publisher_first_flip_and_drop():
    publisher = rm.Publisher()
    assert publisher.read(5) == 0

    # publish the first update into the selected buffer
    assert publisher.publish([1] * 64) == rm.PUBLISHED
    assert publisher.select == 0 and publisher.read(5) == 0
    assert publisher.read(0) == 1

    # flip only after the beamformer applied the previous buffer
    assert publisher.publish([2] * 64) == rm.PUBLISHED
    assert publisher.select == 1 and publisher.read(7) == 1
    assert publisher.read(0) == 2

    # drop an update while the last flip is not applied
    assert publisher.publish([3] * 64) == rm.PUBLISHED
    assert publisher.publish([4] * 64) == rm.DROPPED
    assert publisher.read(0) == 3


def test_ingress_layout(workload):
    case = workload[0]
    words = rm.ingress_words(case, 20)
    for frame in range(20):
        for chan in range(4):
            base = frame * rm.FRAME_CYCLES + chan * rm.CHANNEL_CYCLES
            first = words[base]
            assert first[0] == 0 and first[1] == chan and first[2] == 1
            assert all(words[base + e][0] == 0 and words[base + e][2] == 0 for e in range(1, 16))
            assert all(w is None or w[0] == 1 for w in words[base + 16:base + 34])
    config = [w for w in words if w is not None and w[0] == 1]
    assert len(config) == len(rm.config_packets(case))


def test_stream_terms_match_exact_sums():
    snapshot_terms = rm.unit("stream", "snapshot_terms")
    rng = np.random.default_rng(7)
    vectors = rng.integers(-128, 128, (5, 16)) + 1j * rng.integers(-128, 128, (5, 16))
    vectors[0] = -128 - 128j
    exact = rm.table_sums(vectors)
    total = None
    for x in vectors:
        words = [rm.pack_iq(int(v.real), int(v.imag), 8) for v in x]
        terms = snapshot_terms(words)
        total = terms if total is None else {k: (total[k][0] + re, total[k][1] + im)
                                             for k, (re, im) in terms.items()}
    assert rm.sums_from_terms(total) == exact


def test_workload_updates(workload):
    case, counts, updates, messages = workload
    for chan in range(4):
        assert len(updates[chan]) >= 2
        for number in range(2):
            update = updates[chan][number]
            assert len(update.selected) == counts[chan]
            assert update.status[0] & 0xF000 == 0x8000
            assert update.status[0] & 0xFF == rm.PUBLISHED
            assert update.status[1] == case.length


def test_workload_nulls_are_deep(workload):
    case, _, updates, _ = workload
    for chan in range(4):
        for number in range(2):
            result = rm.null_check(case, updates[chan][number])
            assert not result["failures"], result["failures"]
            assert result["worst_db"] < -rm.NULL_DEPTH_DB


def test_null_check_fails_without_projection(workload):
    case, _, updates, _ = workload
    update = updates[3][0]
    flat = case.weights[3].reshape(-1) / 4
    words = [rm.pack_iq(int(np.rint(w.real)), int(np.rint(w.imag)), 16) for w in flat]
    bad = rm.Update(update.chan, update.number, words, update.status, update.exponent,
                    update.selected, update.eigenvalues, update.projector, update.sums)
    assert rm.null_check(case, bad)["failures"]


def test_case_files_are_current(workload):
    case, _, updates, messages = workload
    folder = ROOT / "tests" / "cases" / "workload"
    expect = [w for n in range(2) for c in range(4) for w in updates[c][n].words]
    status = [w for n in range(2) for c in range(4) for w in messages[c][n]]
    assert read_hex(folder / "expect.hex") == expect
    assert read_hex(folder / "status.hex") == status
    assert read_hex(folder / "config.hex") == [case.length] + case.thresholds + case.nulls
    assert len(read_hex(folder / "samples.hex")) == 2 * 4 * 256 * 16
    assert len(read_hex(folder / "weights.hex")) == 4 * 4 * 16


@pytest.fixture(scope="module")
def element():
    case, counts = gen_cases.element()
    updates, messages = rm.run_case(case, 2)
    return case, counts, updates, messages


def test_element_case_files_are_current(element):
    case, _, updates, messages = element
    folder = ROOT / "tests" / "cases" / "element"
    expect = [w for n in range(2) for c in range(4) for w in updates[c][n].words]
    status = [w for n in range(2) for c in range(4) for w in messages[c][n]]
    samples = [rm.pack_iq(int(x.real), int(x.imag), 8) for x in case.samples.reshape(-1)]
    assert read_hex(folder / "expect.hex") == expect
    assert read_hex(folder / "status.hex") == status
    assert read_hex(folder / "config.hex") == [case.length] + case.thresholds + case.nulls
    assert read_hex(folder / "samples.hex") == samples
    assert len(read_hex(folder / "weights.hex")) == 4 * 4 * 16


def test_element_case_leads_in_one_lane(element):
    case, counts, updates, _ = element
    assert gen_cases.check_nulls(case, updates, 2, counts) == 0
    assert gen_cases.check_element(case, updates, 2) == 0
    # The hot elements take each lane twice
    lanes = [gen_cases.lane_of_element(e) for row in gen_cases.HOT_ELEMENT for e in row]
    assert sorted(lanes) == [0, 0, 1, 1, 2, 2, 3, 3]


def test_longest_length_full_scale_does_not_wrap():
    snapshot_terms = rm.unit("stream", "snapshot_terms")
    wrap32 = rm.unit("stream", "wrap32")
    terms = snapshot_terms([rm.pack_iq(-128, -128, 8)] * 16)
    sums = {key: (re * rm.MAX_LENGTH, im * rm.MAX_LENGTH) for key, (re, im) in terms.items()}
    assert all(wrap32(re) == re and wrap32(im) == im for re, im in sums.values())
    assert max(re for re, _ in sums.values()) == 2147352576

    # Check that the engine still finds the single eigenvalue of the flat matrix
    matrix = rm.sums_from_terms(sums)
    mag_or = 0
    for re, im in sums.values():
        mag_or |= abs(re) | abs(im)
    result = rm.eigen(matrix, mag_or, 6)
    largest = max(result["a"][k][k][0] for k in range(16)) * 2.0 ** result["exp"]
    assert abs(largest / (16 * 2147352576) - 1) < 2e-3


def test_repeated_length_is_harmless():
    frames = 2048 + 2
    words = [None] * (frames * rm.FRAME_CYCLES)
    words[0] = (1, 0, 1, rm.header(rm.OP_SET_LENGTH, 0))
    words[1] = (1, 0, 0, 2048)
    for frame in range(frames):
        base = frame * rm.FRAME_CYCLES + rm.CHANNEL_CYCLES
        for elem in range(16):
            words[base + elem] = (0, 1, 1 if elem == 0 else 0, rm.pack_iq(3, -2, 8))
    stream_model = rm.unit("stream", "StreamModel")
    result = stream_model(rot_mults=6, verbose=False).run(words)
    kinds = [event["kind"] for event in result["events"]]
    print(f"events after a repeated SET_LENGTH: {kinds}")
    assert "cut" not in kinds
    assert result["length"] == 2048
