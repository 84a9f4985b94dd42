import os
import sys

import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "model"))
sys.path.insert(0, HERE)

import dmap_model  # noqa: E402
import gen_cases  # noqa: E402
from dmap_model import (RC8, TopModel, accumulate, demap_element, derive_phases,  # noqa: E402
                        error_power, pack_llrs, refined_noise, run_top, unpack_llrs)
from gen_cases import descriptor_word, header_word, noise_word, ptrs_word  # noqa: E402

# 64-QAM element at (3.25, -4.5)
I_VALUE = 416
Q_VALUE = -576


def test_unit_variance_element():
    # V = 256 (1.0) at every window point, so M = (D * 511 >> 11) + 355
    word = demap_element(I_VALUE, Q_VALUE, 256, 0, 0, 16, 31, 0, 16)
    assert unpack_llrs(word) == [31, -31, 6, -4, 10, 12, 0, 0]


def test_minimum_variance_element():
    # V = 1: the nearest point has M = 511 >> 3 = 63 and every other point saturates
    word = demap_element(392, -640, 1, 0, 0, 16, 31, 0, 16)
    assert unpack_llrs(word) == [31, -31, 31, -31, 31, 31, 0, 0]


def test_clipped_llrs():
    word = demap_element(I_VALUE, Q_VALUE, 256, 0, 0, 16, 8, 0, 16)
    assert unpack_llrs(word) == [8, -8, 6, -4, 8, 8, 0, 0]
    word = demap_element(I_VALUE, Q_VALUE, 256, 0, 0, 64, 31, 0, 16)
    assert unpack_llrs(word) == [31, -31, 24, -16, 31, 31, 0, 0]


def test_error_power_and_accumulator():
    strong = pack_llrs([31, -31, 31, -31, 31, 31, 0, 0])
    assert error_power(I_VALUE, Q_VALUE, strong, 0) == 89
    assert accumulate(0, 89) == (1 << 20) | 89
    assert accumulate(5 << 20 | (1 << 20) - 10, 89) == 6 << 20 | (1 << 20) - 1
    assert accumulate(31 << 20 | 1000, 89) == 31 << 20 | 1000
    assert refined_noise(256, 3 << 20 | 300) == 99
    assert refined_noise(256, 0) == 256


def test_second_pass_uses_refined_noise():
    second = demap_element(I_VALUE, Q_VALUE, 256, 3 << 20 | 300, 0, 16, 31, 1, 16)
    first = demap_element(I_VALUE, Q_VALUE, 99, 0, 0, 16, 31, 0, 16)
    assert second == first


def test_phase_derivation():
    assert RC8[4] == 16384
    # chunk 0: mean 2, power 10; chunk 1 empty takes chunk 2; chunk 3 and up never sent
    phases = derive_phases([ptrs_word(0, 4, 8, 40), ptrs_word(1, 0, 0, 0), ptrs_word(2, 2, -6, 50)])
    assert phases[:4] == [6, 16, 16, 0]
    assert phases[127] == 0


def beat(elements, lane_valid=0xF, tlast=0):
    tdata = 0
    for lane, element in enumerate(elements):
        tdata |= element << (32 * lane)
    return (tdata, lane_valid << 1, tlast)


def config(word):
    return (word, 1, 0)


def element(i, q, group):
    return (i & 0xFFF) | (q & 0xFFF) << 12 | group << 24


NOISE = noise_word(0, [256] * 4, [256] * 4, 0xF)


def test_single_pass_block():
    data = [element(I_VALUE, Q_VALUE, 0)] * 4
    sym = [config(header_word(0, 0, 16, 4, 0)), config(NOISE),
           config(descriptor_word(3, 2, 0)), beat(data, tlast=1),
           config(header_word(1, 0, 16, 4, 0)), config(NOISE), beat(data, tlast=1),
           config(header_word(0, 0, 16, 4, 0)), config(NOISE), beat(data, 0x3, tlast=1)]
    strong = pack_llrs([31, -31, 31, -31, 31, 31, 0, 0])
    feedback = sum(strong << (48 * lane) for lane in range(4))
    fb = [(feedback, 0xF << 1, 0), (feedback, 0xF << 1, 0), (feedback, 0x3 << 1, 1)]
    first_pass, second_pass, stats = run_top(sym, [], fb, 16)

    word = demap_element(I_VALUE, Q_VALUE, 256, 0, 0, 16, 31, 0, 16)
    assert [beat[2] for beat in first_pass] == [0xF << 2 | 1, 0xF << 2 | 1, 0x3 << 2 | 1]
    assert [beat[1] for beat in first_pass] == [0, 0, 1]
    assert first_pass[2][3] == word | word << 48
    assert second_pass == []
    assert stats["dropped feedback"] == 1
    assert "accumulated element" not in stats


def test_kept_ptrs_bank():
    # A and C carry PT-RS; B takes A's bank, D takes C's, whose set is already in
    sets = [(ptrs_word(0, 4, 8, 40), 1, 0), (ptrs_word(0, 2, -6, 50), 1, 1)]
    top = TopModel(sets, [], 16)
    phases = []
    for parity, ptrs_present in ((0, 1), (1, 0), (0, 1), (1, 0)):
        top.sym_beat(*config(header_word(parity, 0, 16, 2, ptrs_present)))
        top.sym_beat(*config(NOISE))
        phases.append(top.var[parity][0][0] >> 22)
        top.sym_beat(*beat([element(0, 0, 0)] * 4, tlast=1))
    assert phases == [6, 6, 16, 16]


def test_reset_defaults_give_zero_phase():
    top = TopModel([], [], 16)
    top.sym_beat(*config(header_word(1, 1, 16, 2, 0)))
    top.sym_beat(*config(NOISE))
    assert top.var[1][3][1] == 256
    assert top.symbol.clip == 31


def unseen_reciprocals(name):
    """Counts whose RC8 entry, one larger or one smaller, leaves a case's m_llr beats as they are."""
    sym, ptrs, fb = gen_cases.CASES[name]().build()
    fb_input = [(tdata, tuser, tlast) for block, tdata, tuser, tlast in fb]
    expected = run_top(sym, ptrs, fb_input, gen_cases.WINDOW)[:2]
    unseen = []
    for count in range(1, 256):
        for step in (1, -1):
            entry = dmap_model.RC8[count]
            dmap_model.RC8[count] = entry + step
            try:
                outputs = run_top(sym, ptrs, fb_input, gen_cases.WINDOW)[:2]
            finally:
                dmap_model.RC8[count] = entry
            if outputs == expected:
                unseen.append((count, step))
    return unseen


def test_reciprocal_table_case_sees_every_entry():
    assert dmap_model.RC8 == [0] + [(2 * (1 << 16) + count) // (2 * count) for count in range(1, 256)]
    assert unseen_reciprocals("reciprocal_table") == []


@pytest.mark.parametrize("name", sorted(gen_cases.CASES))
def test_committed_cases_are_current(name):
    files, stats = gen_cases.generate(name, check_orders=False)
    for file_name, text in files.items():
        path = os.path.join(gen_cases.CASES_DIR, name, file_name)
        with open(path) as handle:
            assert handle.read() == text, "%s is stale, run tests/gen_cases.py" % path


# the sign-off command runs the bench from design.json, make bench from the run list
def test_run_list_matches_design():
    import json
    with open(os.path.join(HERE, "..", "design.json")) as handle:
        design_runs = json.load(handle)["bench"]["plusargs"]
    with open(os.path.join(HERE, "..", "tb", "runs.txt")) as handle:
        list_runs = [line.strip() for line in handle if line.strip()]
    assert design_runs == list_runs, "tb/runs.txt and design.json's bench plusargs differ"
