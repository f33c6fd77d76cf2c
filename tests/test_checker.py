# -----------------------------------------------------------------------------
# test_checker.py
# Per-key run check, positive and negative
# -----------------------------------------------------------------------------

import random

import pytest

from model import ruo_model as ruo
from model.checker import check_atomics, key_of, match_runs
from model.ruo_model import Descriptor, Update

ONE   = 0x3F80_0000
P2_24 = 0x4B80_0000


def descriptors_for(reductions):
    descriptors = [None] * ruo.KERNELS
    for kid, reduction in enumerate(reductions):
        descriptors[kid] = Descriptor(reduction=reduction, size_log2=2,
                                      opcode=0x80 + kid, base=0x1_0000_0000 * (kid + 1))
    return descriptors


def lane_traffic(seed, count, reductions, keys):
    """Random popped stream through one window, with bucket ends."""
    generator = random.Random(seed)
    descriptors = descriptors_for(reductions)
    window = ruo.Window(descriptors)
    updates = []
    atomics = []
    for _ in range(count):
        update = Update(vid=generator.randrange(keys), operand=generator.getrandbits(32),
                        kid=generator.randrange(len(reductions)))
        updates.append(update)
        atomics.extend(window.push(update, last=generator.random() < 1 / 16))
    atomics.extend(window.flush())
    return descriptors, updates, atomics


# -----------------------------------------------------------------------------
# One key
# -----------------------------------------------------------------------------

def test_runs_found():
    assert match_runs(ruo.RED_INT_ADD, [1, 2, 3, 4], [3, 7]) == [2, 2]
    assert match_runs(ruo.RED_INT_ADD, [], []) == []
    assert match_runs(ruo.RED_FP_ADD, [ONE, P2_24, ONE], [0x4B80_0001]) == [3]
    assert match_runs(ruo.RED_FP_ADD, [ONE, P2_24, ONE], [ONE, 0x4B80_0000]) == [1, 2]


def test_runs_rejected():
    assert match_runs(ruo.RED_INT_ADD, [1, 2], []) is None
    assert match_runs(ruo.RED_INT_ADD, [], [0]) is None
    assert match_runs(ruo.RED_INT_ADD, [1, 2, 3], [3, 4]) is None
    assert match_runs(ruo.RED_INT_ADD, [1, 2, 3], [3]) is None
    assert match_runs(ruo.RED_INT_ADD, [1, 2, 3], [1, 2, 3, 0]) is None
    assert match_runs(ruo.RED_FP_ADD, [P2_24, ONE, ONE], [0x4B80_0001]) is None


def test_shortest_run_first_can_fail():
    """OR of 1 matches after one update, but only the two-update run leaves 2."""
    assert match_runs(ruo.RED_INT_OR, [1, 1, 2], [1, 2]) == [2, 1]


def test_run_length_limit():
    operands = [1] * 17
    assert match_runs(ruo.RED_INT_ADD, operands, [17]) == [17]
    assert match_runs(ruo.RED_INT_ADD, operands, [17], max_run=16) is None
    assert match_runs(ruo.RED_INT_ADD, operands, [16, 1], max_run=16) == [16, 1]
    assert match_runs(ruo.RED_INT_ADD, operands, [1, 16], max_run=16) == [1, 16]


# -----------------------------------------------------------------------------
# Egress words to keys
# -----------------------------------------------------------------------------

def test_key_from_address_and_opcode():
    descriptors = descriptors_for([ruo.RED_INT_ADD, ruo.RED_FP_ADD])
    atomic = ruo.Atomic(address=0x2_0000_0000 + 4 * 77, value=0, opcode=0x81)
    assert key_of(atomic, descriptors) == (77, 1)
    with pytest.raises(ValueError):
        key_of(ruo.Atomic(address=0x2_0000_0002, value=0, opcode=0x81), descriptors)
    with pytest.raises(ValueError):
        key_of(ruo.Atomic(address=0x2_0000_0000, value=0, opcode=0x99), descriptors)

    shared = list(descriptors)
    shared[2] = Descriptor(reduction=0, size_log2=2, opcode=0x81, base=0x2_0000_0000)
    with pytest.raises(ValueError):
        key_of(atomic, shared)


# -----------------------------------------------------------------------------
# Whole streams
# -----------------------------------------------------------------------------

REDUCTIONS = [ruo.RED_INT_ADD, ruo.RED_INT_MIN, ruo.RED_INT_MAX, ruo.RED_INT_OR,
              ruo.RED_FP_ADD, ruo.RED_FP_MIN, ruo.RED_FP_MAX, ruo.RED_UINT_MIN]


def test_window_output_passes():
    descriptors, updates, atomics = lane_traffic(12, 20_000, REDUCTIONS, 24)
    assert check_atomics(updates, atomics, descriptors) == []
    assert check_atomics(updates, [atomic.word for atomic in atomics], descriptors) == []


def test_other_key_order_is_free():
    descriptors, updates, atomics = lane_traffic(13, 3000, [ruo.RED_FP_ADD], 20)
    by_key = {}
    for atomic in atomics:
        by_key.setdefault((atomic.vid, atomic.kid), []).append(atomic)
    interleaved = []
    while by_key:
        for key in sorted(by_key, reverse=True):
            interleaved.append(by_key[key].pop(0))
            if not by_key[key]:
                del by_key[key]
    assert check_atomics(updates, interleaved, descriptors) == []


def test_swapped_atomics_fail():
    descriptors, updates, atomics = lane_traffic(14, 3000, [ruo.RED_FP_ADD], 20)
    for first, atomic in enumerate(atomics):
        later = [index for index in range(first + 1, len(atomics))
                 if (atomics[index].vid, atomics[index].kid) == (atomic.vid, atomic.kid)
                 and atomics[index].value != atomic.value]
        if later:
            break
    swapped = list(atomics)
    swapped[first], swapped[later[0]] = swapped[later[0]], swapped[first]
    assert len(check_atomics(updates, swapped, descriptors)) >= 1


def test_lost_and_extra_updates_fail():
    descriptors, updates, atomics = lane_traffic(15, 3000, [ruo.RED_INT_ADD, ruo.RED_FP_ADD], 20)
    assert check_atomics(updates, atomics[1:], descriptors) != []
    assert check_atomics(updates, atomics + atomics[-1:], descriptors) != []
    assert check_atomics(updates[:-1], atomics, descriptors) != []
    assert check_atomics(updates + updates[-1:], atomics, descriptors) != []


def test_wrong_value_or_word_fails():
    descriptors, updates, atomics = lane_traffic(16, 3000, [ruo.RED_INT_ADD, ruo.RED_FP_ADD], 20)
    broken = list(atomics)
    victim = broken[len(broken) // 2]
    broken[len(broken) // 2] = ruo.Atomic(address=victim.address, value=victim.value ^ 1,
                                          opcode=victim.opcode)
    assert check_atomics(updates, broken, descriptors) != []

    words = [atomic.word for atomic in atomics]
    words[3] |= 1 << 110
    assert check_atomics(updates, words, descriptors) != []


def test_missing_descriptor_reported():
    updates = [Update(vid=1, operand=1, kid=3)]
    errors = check_atomics(updates, [], descriptors_for([ruo.RED_INT_ADD]))
    assert len(errors) == 1 and "no descriptor" in errors[0]
