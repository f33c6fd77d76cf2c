# -----------------------------------------------------------------------------
# test_model.py
# Formats, hashing, registers, window and engine
# -----------------------------------------------------------------------------

import random

import pytest

from model import ruo_model as ruo
from model.checker import check_atomics
from model.ruo_model import Descriptor, Update

ONE   = 0x3F80_0000
TWO   = 0x4000_0000
P2_24 = 0x4B80_0000


def table(*kernels):
    """Descriptor table with kernel k at base k << 16, 4-byte elements."""
    descriptors = [None] * ruo.KERNELS
    for kid, reduction in kernels:
        descriptors[kid] = Descriptor(reduction=reduction, size_log2=2,
                                      opcode=0x40 + kid, base=kid << 16)
    return descriptors


def values_of(atomics):
    return [(atomic.vid, atomic.value) for atomic in atomics]


# -----------------------------------------------------------------------------
# Update and egress formats
# -----------------------------------------------------------------------------

def test_update_fields():
    update = Update.from_word(0x2_3F80_0000_0000_005)
    assert (update.vid, update.operand, update.kid) == (5, ONE, 2)
    assert Update(vid=0xFFF_FFFF, operand=0xFFFF_FFFF, kid=0xF).word == (1 << 64) - 1
    assert Update(vid=0, operand=1, kid=0).word == 1 << 28
    assert Update(vid=0, operand=0, kid=1).word == 1 << 60


def test_beat_order():
    older = Update(vid=1, operand=2, kid=3)
    newer = Update(vid=4, operand=5, kid=6)
    assert ruo.split_beat(older.word | (newer.word << 64)) == [older, newer]


def test_egress_word():
    descriptor = Descriptor(reduction=0, size_log2=3, opcode=0xA5, base=0x1000)
    atomic = ruo.Atomic(address=descriptor.address(0x10), value=0xDEAD_BEEF, opcode=0xA5)
    assert atomic.address == 0x1080
    assert atomic.word == 0x1080 | (0xDEAD_BEEF << 64) | (0xA5 << 96)
    widest = ruo.Atomic(address=(1 << 64) - 1, value=(1 << 32) - 1, opcode=0xFF)
    assert widest.word >> 104 == 0
    assert ruo.Atomic.from_word(widest.word) == widest
    with pytest.raises(ValueError):
        ruo.Atomic.from_word(1 << 104)


def test_address_wraps():
    descriptor = Descriptor(reduction=0, size_log2=2, opcode=0, base=(1 << 64) - 8)
    assert descriptor.address(3) == 4
    assert descriptor.address(1) == (1 << 64) - 4
    for size_log2 in range(4):
        descriptor = Descriptor(reduction=0, size_log2=size_log2, opcode=0, base=0x100)
        assert descriptor.address(0xFFF_FFFF) == 0x100 + (0xFFF_FFFF << size_log2)


# -----------------------------------------------------------------------------
# Descriptors and registers
# -----------------------------------------------------------------------------

def test_descriptor_packing():
    descriptor = Descriptor(reduction=5, size_log2=3, opcode=0xA5, base=0xFEDC_BA98_7654_3210)
    assert descriptor.bits == 5 | (3 << 3) | (0xA5 << 5) | (0xFEDC_BA98_7654_3210 << 13)
    assert Descriptor.from_bits(descriptor.bits) == descriptor
    full = Descriptor(reduction=7, size_log2=3, opcode=0xFF, base=(1 << 64) - 1)
    assert full.bits == (1 << ruo.DESC_BITS) - 1
    generator = random.Random(7)
    for _ in range(1000):
        bits = generator.getrandbits(ruo.DESC_BITS)
        assert Descriptor.from_bits(bits).bits == bits


def test_register_reset_values():
    engine = ruo.Engine()
    expected = {ruo.CTRL: 0, ruo.RANGE_SHIFT: 0, ruo.AGE_LIMIT: 64, ruo.LOW_WATER: 4,
                ruo.STATUS: 1, ruo.MBIST_CTRL: 0, ruo.MBIST_FAIL: 0,
                ruo.ACCEPTED: 0, ruo.COMBINED: 0, ruo.SENT: 0}
    for address, value in expected.items():
        assert engine.read_register(address) == (value, ruo.RESP_OKAY), hex(address)


def test_register_fields_and_strobes():
    registers = ruo.Engine().registers
    assert registers.write(ruo.RANGE_SHIFT, 0xFFFF_FFFF) == ruo.RESP_OKAY
    assert registers.read(ruo.RANGE_SHIFT) == (0x1F, ruo.RESP_OKAY)
    registers.write(ruo.AGE_LIMIT, 0x1234, strobe=0x2)
    assert registers.age_limit == 64
    registers.write(ruo.AGE_LIMIT, 0x1234, strobe=0x1)
    assert registers.age_limit == 0x34
    registers.write(ruo.LOW_WATER, 0x0, strobe=0x0)
    assert registers.low_water == 4
    registers.write(ruo.CTRL, 0x3)
    assert registers.drain_all == 1
    registers.write(ruo.STATUS, 0xFFFF_FFFF)
    assert registers.read(ruo.STATUS) == (1, ruo.RESP_OKAY)


def test_unmapped_addresses():
    registers = ruo.Engine().registers
    for address in (0x014, 0x01C, 0x028, 0x03C, 0x040, 0x0FC, 0x10C, 0x1FC, 0x200, 0xFFC):
        assert registers.write(address, 0xFFFF_FFFF) == ruo.RESP_SLVERR, hex(address)
        assert registers.read(address) == (0, ruo.RESP_SLVERR), hex(address)


def test_descriptor_commit_through_shadow():
    engine = ruo.Engine()
    registers = engine.registers
    descriptor = Descriptor(reduction=4, size_log2=2, opcode=0x5A, base=0x0123_4567_89AB_CDEF)
    for address, data in ruo.descriptor_writes(9, descriptor):
        assert registers.write(address, data) == ruo.RESP_OKAY
    assert engine.descriptors[9] == descriptor

    # base words wait in the shadow until a KDT_CONFIG write
    registers.write(ruo.kdt_address(9, 0), 0x1111_1111)
    assert engine.descriptors[9] == descriptor

    # The shadow is shared, so kernel 3's base words reach kernel 12.
    registers.write(ruo.kdt_address(3, 1), 0x2222_2222)
    registers.write(ruo.kdt_address(12, 2), 0x0000_3321)
    assert engine.descriptors[12] == Descriptor(reduction=1, size_log2=2, opcode=0x33,
                                                base=0x2222_2222_1111_1111)
    assert engine.descriptors[3] is None

    for kid in (0, 9, 15):
        for word in range(3):
            assert registers.read(ruo.kdt_address(kid, word)) == (0, ruo.RESP_OKAY)


def test_config_field_positions():
    registers = ruo.Engine().registers
    registers.write(ruo.kdt_address(0, 2), 0xFFFF_FFFF)
    assert registers.descriptors[0] == Descriptor(reduction=7, size_log2=3, opcode=0xFF, base=0)
    registers.write(ruo.kdt_address(1, 2), 0x0000_00C8)
    assert registers.descriptors[1] == Descriptor(reduction=0, size_log2=0, opcode=0, base=0)


def test_resets():
    engine = ruo.Engine()
    engine.write_register(ruo.RANGE_SHIFT, 7)
    engine.write_register(ruo.kdt_address(2, 0), 0xABCD)
    engine.load_descriptor(1, Descriptor(reduction=0, size_log2=2, opcode=1, base=0x40))
    engine.accept(Update(vid=3, operand=1, kid=1))
    assert not engine.idle

    engine.axi_reset()
    assert engine.registers.range_shift == 0
    assert engine.registers.age_limit == 64
    assert engine.registers.shadow == 0
    assert engine.descriptors[1].base == 0x40
    assert not engine.idle

    engine.write_register(ruo.RANGE_SHIFT, 5)
    engine.core_reset()
    assert engine.idle
    assert engine.registers.range_shift == 5
    assert engine.descriptors[1].base == 0x40
    assert engine.read_register(ruo.ACCEPTED) == (0, ruo.RESP_OKAY)
    assert engine.drain_all() == []


# -----------------------------------------------------------------------------
# Hashing
# -----------------------------------------------------------------------------

def reference_hash(vid, range_shift, bucket_bits=6):
    vertex_range = vid >> range_shift if range_shift <= 27 else 0
    bits = [0] * 8
    for position in range(28):
        bits[position % 8] ^= (vertex_range >> position) & 1
    folded = sum(bit << position for position, bit in enumerate(bits))
    return folded % 4, (folded >> 2) % (1 << bucket_bits)


def test_hash_hand_values():
    assert ruo.bucket_of(0x0ABC_DEF1, 0) == (1, 38)
    assert ruo.bucket_of(0x0ABC_DEF1, 4) == (1, 34)
    assert ruo.bucket_of(0x03BC_DEF1, 27) == (0, 0)
    assert ruo.bucket_of(0x800_0000, 27) == (1, 0)
    assert ruo.bucket_of(0x0ABC_DEF1, 0, bucket_bits=5) == (1, 6)
    for range_shift in range(28, 32):
        assert ruo.bucket_of(0xFFF_FFFF, range_shift) == (0, 0)


def test_hash_against_bitwise_fold():
    generator = random.Random(8)
    for _ in range(20_000):
        vid = generator.getrandbits(28)
        range_shift = generator.randrange(32)
        bucket_bits = generator.choice((5, 6))
        assert ruo.bucket_of(vid, range_shift, bucket_bits) == \
            reference_hash(vid, range_shift, bucket_bits)


def test_range_shift_groups_vertices():
    engine = ruo.Engine()
    engine.write_register(ruo.RANGE_SHIFT, 4)
    assert len({engine.bucket_of(vid) for vid in range(0x120, 0x130)}) == 1
    assert engine.bucket_of(0x120) != engine.bucket_of(0x130)


# -----------------------------------------------------------------------------
# Reductions
# -----------------------------------------------------------------------------

@pytest.mark.parametrize("reduction, operands, value", [
    (ruo.RED_INT_ADD,  [0x7FFF_FFFF, 1],                    0x8000_0000),
    (ruo.RED_INT_ADD,  [0xFFFF_FFFF, 1],                    0x0000_0000),
    (ruo.RED_INT_MIN,  [5, 0xFFFF_FFFE, 0x7FFF_FFFF],       0xFFFF_FFFE),
    (ruo.RED_INT_MIN,  [0x8000_0000, 0x7FFF_FFFF],          0x8000_0000),
    (ruo.RED_INT_MAX,  [0x8000_0000, 0xFFFF_FFFF, 0],       0x0000_0000),
    (ruo.RED_INT_MAX,  [0xFFFF_FFFF, 0x8000_0000],          0xFFFF_FFFF),
    (ruo.RED_INT_OR,   [0x0F, 0xF0, 0x100],                 0x0000_01FF),
    (ruo.RED_UINT_MIN, [0xFFFF_FFFF, 2],                    0x0000_0002),
    (ruo.RED_UINT_MIN, [0x8000_0000, 0x7FFF_FFFF],          0x7FFF_FFFF),
    (ruo.RED_UINT_MIN, [5, 0xFFFF_FFFE, 0x7FFF_FFFF],       0x0000_0005),
    (ruo.RED_INT_ADD,  [0x7F80_0001],                       0x7F80_0001),
    (ruo.RED_FP_ADD,   [0x8000_0001],                       0x8000_0000),
    (ruo.RED_FP_MIN,   [0xFFFF_FFFF],                       0x7FC0_0000),
    (ruo.RED_FP_MAX,   [0x0000_0001],                       0x0000_0000),
    (ruo.RED_FP_MIN,   [0x0000_0000, 0x8000_0000],          0x8000_0000),
    (ruo.RED_FP_MAX,   [0x8000_0000, 0x0000_0000],          0x0000_0000),
    (ruo.RED_FP_MIN,   [0x7FC0_0001, ONE, 0x8000_0001],     0x8000_0000),
    (ruo.RED_FP_ADD,   [ONE, P2_24, ONE],                   0x4B80_0001),
    (ruo.RED_FP_ADD,   [P2_24, ONE, ONE],                   0x4B80_0000),
    (ruo.RED_FP_ADD,   [P2_24] + [ONE] * 15,                0x4B80_0004),
    (ruo.RED_FP_ADD,   [ONE, TWO],                          0x4040_0000),
])
def test_reduce_run(reduction, operands, value):
    assert ruo.reduce_run(reduction, operands) == value


UINT_CORNERS = [0x0000_0000, 0x0000_0001, 0x7FFF_FFFF, 0x8000_0000, 0xFFFF_FFFE, 0xFFFF_FFFF]


def test_uint_min_pairs():
    for first in UINT_CORNERS:
        for second in UINT_CORNERS:
            expected = first if first <= second else second
            assert ruo.reduce_run(ruo.RED_UINT_MIN, [first, second]) == expected, \
                (hex(first), hex(second))


def test_uint_min_associative_and_commutative():
    for a in UINT_CORNERS:
        for b in UINT_CORNERS:
            assert ruo.reduce_run(ruo.RED_UINT_MIN, [a, b]) == \
                ruo.reduce_run(ruo.RED_UINT_MIN, [b, a])
            for c in UINT_CORNERS:
                left = ruo.reduce_run(ruo.RED_UINT_MIN, [ruo.reduce_run(ruo.RED_UINT_MIN, [a, b]), c])
                right = ruo.reduce_run(ruo.RED_UINT_MIN, [a, ruo.reduce_run(ruo.RED_UINT_MIN, [b, c])])
                assert left == right == ruo.reduce_run(ruo.RED_UINT_MIN, [a, b, c])


def test_uint_min_operands_stay_raw():
    """Code 7 operands are integers, so NaN and subnormal patterns pass unchanged."""
    assert ruo.reduce_run(ruo.RED_UINT_MIN, [0x0000_0001]) == 0x0000_0001
    assert ruo.reduce_run(ruo.RED_UINT_MIN, [0xFFFF_FFFF]) == 0xFFFF_FFFF
    assert ruo.reduce_run(ruo.RED_UINT_MIN, [0xFFC0_0001, 0x7F80_0001]) == 0x7F80_0001
    assert ruo.reduce_run(ruo.RED_UINT_MIN, [0x807F_FFFF, 0x8000_0001]) == 0x8000_0001


def test_uint_min_any_grouping():
    """Every split of a run into atomics gives the same memory value."""
    generator = random.Random(12)
    for _ in range(500):
        operands = [generator.choice(UINT_CORNERS + [generator.getrandbits(32)])
                    for _ in range(generator.randrange(1, 17))]
        whole = ruo.reduce_run(ruo.RED_UINT_MIN, operands)
        assert whole == min(operands)
        cut = generator.randrange(1, len(operands) + 1)
        parts = [ruo.reduce_run(ruo.RED_UINT_MIN, operands[:cut])]
        if cut < len(operands):
            parts.append(ruo.reduce_run(ruo.RED_UINT_MIN, operands[cut:]))
        assert ruo.reduce_run(ruo.RED_UINT_MIN, parts[::-1]) == whole


def test_fp_add_partial_sum_order():
    """P0 takes x0 and the even hits, P1 the odd hits, and the value is P0 + P1."""
    generator = random.Random(9)
    for length in range(1, 17):
        for _ in range(200):
            operands = [generator.getrandbits(32) for _ in range(length)]
            even = operands[0::2]
            odd = operands[1::2]
            expected = ruo.fp32.canonical(even[0])
            for operand in even[1:]:
                expected = ruo.fp32.add(expected, operand)
            if odd:
                partial = ruo.fp32.canonical(odd[0])
                for operand in odd[1:]:
                    partial = ruo.fp32.add(partial, operand)
                expected = ruo.fp32.add(expected, partial)
            assert ruo.reduce_run(ruo.RED_FP_ADD, operands) == expected


# -----------------------------------------------------------------------------
# Combining window
# -----------------------------------------------------------------------------

def push_all(window, updates, last_index=None):
    atomics = []
    for index, update in enumerate(updates):
        atomics.extend(window.push(update, last=index == last_index))
    return atomics


def keys(vids, operand=1, kid=0):
    return [Update(vid=vid, operand=operand, kid=kid) for vid in vids]


def test_window_evicts_in_allocation_order():
    window = ruo.Window(table((0, ruo.RED_INT_ADD)))
    atomics = push_all(window, keys(range(1, 17)), last_index=15)
    assert [atomic.vid for atomic in atomics] == list(range(1, 17))
    assert all(atomic.updates == 1 for atomic in atomics)
    assert len(window) == 0


def test_window_hit_keeps_allocation_age():
    window = ruo.Window(table((0, ruo.RED_INT_ADD)))
    atomics = push_all(window, keys(range(1, 9)) + keys([1, 9]))
    assert values_of(atomics) == [(1, 2)]
    assert [entry.vid for entry in window.entries] == [2, 3, 4, 5, 6, 7, 8, 9]
    assert window.hits == 1


def test_window_evicted_key_returns():
    window = ruo.Window(table((0, ruo.RED_INT_ADD)))
    atomics = push_all(window, keys(range(1, 9)) + keys([9, 1, 1]), last_index=10)
    assert [atomic.vid for atomic in atomics] == [1, 2, 3, 4, 5, 6, 7, 8, 9, 1]
    assert values_of(atomics)[-1] == (1, 2)


def test_window_same_key_shares_entry():
    window = ruo.Window(table((1, ruo.RED_FP_ADD)))
    atomics = push_all(window, keys([7, 7], ONE, 1), last_index=1)
    assert values_of(atomics) == [(7, TWO)]
    assert atomics[0].updates == 2


def test_window_flush_at_bucket_end_only():
    window = ruo.Window(table((0, ruo.RED_INT_ADD)))
    assert push_all(window, keys([1, 2, 3])) == []
    assert len(window) == 3
    atomics = window.push(Update(vid=2, operand=5, kid=0), last=True)
    assert values_of(atomics) == [(1, 1), (2, 6), (3, 1)]
    assert window.push(Update(vid=2, operand=5, kid=0)) == []
    assert [entry.vid for entry in window.entries] == [2]


def test_window_keys_include_kernel():
    window = ruo.Window(table((0, ruo.RED_INT_ADD), (1, ruo.RED_INT_OR)))
    updates = [Update(vid=4, operand=3, kid=0), Update(vid=4, operand=3, kid=1),
               Update(vid=4, operand=5, kid=0), Update(vid=4, operand=5, kid=1)]
    atomics = push_all(window, updates, last_index=3)
    assert [(atomic.kid, atomic.value) for atomic in atomics] == [(0, 8), (1, 7)]
    assert atomics[0].address == 0x10 and atomics[1].address == 0x10010
    assert [atomic.opcode for atomic in atomics] == [0x40, 0x41]


def test_window_uses_descriptor_read_at_allocation():
    descriptors = table((0, ruo.RED_INT_ADD))
    window = ruo.Window(descriptors)
    window.push(Update(vid=1, operand=3, kid=0))
    descriptors[0] = Descriptor(reduction=ruo.RED_INT_OR, size_log2=0, opcode=1, base=0)
    atomics = window.push(Update(vid=1, operand=3, kid=0), last=True)
    assert (atomics[0].value, atomics[0].address, atomics[0].opcode) == (6, 0x4, 0x40)


def test_window_uint_min_hits_evicts_and_flushes():
    window = ruo.Window(table((7, ruo.RED_UINT_MIN)))
    operands = [0xFFFF_FFFF, 0x8000_0000, 0x7FFF_FFFF, 0xFFFF_FFFE]
    atomics = push_all(window, [Update(vid=1, operand=x, kid=7) for x in operands])
    atomics += push_all(window, keys(range(2, 10), 0xFFFF_FFFE, 7))
    assert values_of(atomics) == [(1, 0x7FFF_FFFF)]
    assert atomics[0].updates == 4
    atomics = window.push(Update(vid=9, operand=1, kid=7), last=True)
    assert values_of(atomics) == [(vid, 0xFFFF_FFFE) for vid in range(2, 9)] + [(9, 1)]
    assert atomics[0].address == (7 << 16) + 8 and atomics[0].opcode == 0x47


def test_window_needs_descriptor():
    window = ruo.Window(table())
    with pytest.raises(ValueError):
        window.push(Update(vid=1, operand=1, kid=5))


def test_window_never_holds_a_key_twice():
    generator = random.Random(10)
    window = ruo.Window(table((0, ruo.RED_INT_ADD), (1, ruo.RED_FP_ADD)))
    for _ in range(5000):
        update = Update(vid=generator.randrange(12), operand=generator.getrandbits(32),
                        kid=generator.randrange(2))
        window.push(update, last=generator.random() < 0.05)
        held = [(entry.vid, entry.kid) for entry in window.entries]
        assert len(held) == len(set(held)) <= ruo.WINDOW


# -----------------------------------------------------------------------------
# Bucket queues and engine
# -----------------------------------------------------------------------------

def engine_with(*kernels):
    engine = ruo.Engine()
    for kid, descriptor in enumerate(table(*kernels)):
        if descriptor is not None:
            engine.load_descriptor(kid, descriptor)
    return engine


def test_full_bucket_drains_before_next_update():
    engine = engine_with((0, ruo.RED_INT_ADD))
    updates = [Update(vid=index * 0x101, operand=index, kid=0) for index in range(17)]
    bank, bucket = engine.bucket_of(0)
    assert all(engine.bucket_of(update.vid) == (bank, bucket) for update in updates)
    for update in updates[:16]:
        assert engine.accept(update) == []
    atomics = engine.accept(updates[16])
    assert [atomic.vid for atomic in atomics] == [update.vid for update in updates[:16]]
    assert list(engine.queues[bank][bucket]) == [updates[16]]


def test_bucket_queue_is_fifo():
    engine = engine_with((0, ruo.RED_INT_ADD))
    updates = [Update(vid=index * 0x101, operand=index, kid=0) for index in (5, 3, 9, 1)]
    for update in updates:
        engine.accept(update)
    bank, bucket = engine.bucket_of(0)
    atomics = engine.drain(bank, bucket)
    assert [atomic.vid for atomic in atomics] == [0x505, 0x303, 0x909, 0x101]


def test_lanes_serve_bank_pairs():
    engine = engine_with((0, ruo.RED_INT_ADD))
    by_bank = {}
    for vid in range(64):
        by_bank.setdefault(engine.bucket_of(vid)[0], vid)
    for bank in range(ruo.BANKS):
        for _ in range(bank + 2):
            engine.accept(Update(vid=by_bank[bank], operand=1, kid=0))
    for bank in range(ruo.BANKS):
        engine.drain(bank, engine.bucket_of(by_bank[bank])[1])
    assert [window.hits for window in engine.windows] == [1 + 2, 3 + 4]


def test_beat_order_reaches_fp_add():
    engine = engine_with((1, ruo.RED_FP_ADD))
    first = Update(vid=6, operand=ONE, kid=1)
    second = Update(vid=6, operand=P2_24, kid=1)
    engine.accept_beat(first.word | (second.word << 64))
    engine.accept(Update(vid=6, operand=ONE, kid=1))
    atomics = engine.drain_all()
    assert values_of(atomics) == [(6, 0x4B80_0001)]


def test_counters_and_idle():
    engine = engine_with((0, ruo.RED_INT_ADD))
    for vid in (1, 1, 1, 2):
        engine.accept(Update(vid=vid, operand=1, kid=0))
    assert engine.read_register(ruo.ACCEPTED)[0] == 4
    assert engine.read_register(ruo.STATUS)[0] == 0
    engine.drain_all()
    assert engine.read_register(ruo.COMBINED)[0] == 2
    assert engine.read_register(ruo.SENT)[0] == 2
    assert engine.read_register(ruo.STATUS)[0] == 1


def test_engine_keeps_per_key_order():
    """Each key's atomics partition its updates under random traffic and drains."""
    generator = random.Random(11)
    engine = engine_with((0, ruo.RED_INT_ADD), (1, ruo.RED_FP_ADD),
                         (2, ruo.RED_INT_MAX), (3, ruo.RED_FP_MIN))
    engine.write_register(ruo.RANGE_SHIFT, 3)
    vids = [generator.getrandbits(28) for _ in range(200)]
    updates = []
    atomics = []
    for _ in range(20_000):
        update = Update(vid=generator.choice(vids), operand=generator.getrandbits(32),
                        kid=generator.randrange(4))
        updates.append(update)
        atomics.extend(engine.accept(update))
        if generator.random() < 0.02:
            bank = generator.randrange(ruo.BANKS)
            atomics.extend(engine.drain(bank, generator.randrange(64)))
    atomics.extend(engine.drain_all())
    assert engine.idle

    assert check_atomics(updates, atomics, engine.descriptors) == []
    assert sum(atomic.updates for atomic in atomics) == len(updates)
    assert engine.combined == len(updates) - len(atomics)

    totals = {}
    for update in updates:
        if update.kid == 0:
            totals[update.vid] = (totals.get(update.vid, 0) + update.operand) & ruo.MASK32
    sums = {}
    for atomic in atomics:
        if atomic.kid == 0:
            sums[atomic.vid] = (sums.get(atomic.vid, 0) + atomic.value) & ruo.MASK32
    assert sums == totals
