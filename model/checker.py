# -----------------------------------------------------------------------------
# checker.py
# Per-key run check of egress atomics
# -----------------------------------------------------------------------------
"""Check atomics against the updates of each key without fixing the timing.

How updates of one key split into atomics depends on evictions and flushes,
which depend on timing. Whatever the timing, the atomics of one key, in the
order they leave the engine, reduce consecutive runs of that key's updates,
and the runs partition the updates in order.

A flush-pending entry still matches its key, so when a lane drains the same
bucket twice in a row a run can go on past the bucket end. A testbench that
rules this out can pass ``max_run=16``, the size of one drain, to make the
check stricter and faster.
"""

from collections import defaultdict

from model.ruo_model import MASK64, VID_BITS, Accumulator, Atomic


# -----------------------------------------------------------------------------
# One key
# -----------------------------------------------------------------------------

def match_runs(reduction, operands, values, max_run=None):
    """Run lengths that reduce operands to values in order, or None.

    Run j must reduce to values[j], computed as a window entry computes it
    (for FP32 add, with the two alternating partial sums). Every partition is
    searched, so a value that several run lengths give cannot mislead the
    check. ``max_run`` bounds the length of a run.
    """
    count = len(operands)
    limit = count if max_run is None else max_run
    frontier = {0}
    parents = []

    for index, target in enumerate(values):
        remaining = len(values) - index - 1
        reached = {}
        for start in sorted(frontier):
            accumulator = None
            for end in range(start + 1, min(count, start + limit) + 1):
                operand = operands[end - 1]
                if accumulator is None:
                    accumulator = Accumulator(reduction, operand)
                else:
                    accumulator.hit(operand)
                left = count - end
                if left < remaining:
                    break
                if left > remaining * limit:
                    continue
                if end not in reached and accumulator.value() == target:
                    reached[end] = start
        if not reached:
            return None
        parents.append(reached)
        frontier = set(reached)

    if count not in frontier:
        return None

    lengths = []
    end = count
    for reached in reversed(parents):
        start = reached[end]
        lengths.append(end - start)
        end = start
    return lengths[::-1]


# -----------------------------------------------------------------------------
# Egress words to keys
# -----------------------------------------------------------------------------

def key_of(atomic, descriptors):
    """(vid, kid) whose address and opcode an atomic carries.

    Raises ValueError unless exactly one kernel's descriptor fits, so a
    testbench must give its kernels distinct opcodes or address ranges.
    """
    keys = []
    for kid, descriptor in enumerate(descriptors):
        if descriptor is None or descriptor.opcode != atomic.opcode:
            continue
        offset = (atomic.address - descriptor.base) & MASK64
        if offset & ((1 << descriptor.size_log2) - 1):
            continue
        vid = offset >> descriptor.size_log2
        if vid < (1 << VID_BITS):
            keys.append((vid, kid))
    if len(keys) != 1:
        raise ValueError(f"atomic at {atomic.address:016x} opcode {atomic.opcode:02x} "
                         f"fits {len(keys)} keys")
    return keys[0]


# -----------------------------------------------------------------------------
# Whole stream
# -----------------------------------------------------------------------------

def check_atomics(updates, atomics, descriptors, max_run=None):
    """List of errors, empty when every key's atomics partition its updates.

    ``updates`` are in ingress order, ``atomics`` in egress order (Atomic
    objects or 128-bit words, one lane or both merged in any way that keeps
    each lane's order).
    """
    errors = []
    operands = defaultdict(list)
    for update in updates:
        operands[update.key].append(update.operand)

    values = defaultdict(list)
    for atomic in atomics:
        if isinstance(atomic, int):
            try:
                atomic = Atomic.from_word(atomic)
            except ValueError as error:
                errors.append(str(error))
                continue
        try:
            key = key_of(atomic, descriptors)
        except ValueError as error:
            errors.append(str(error))
            continue
        values[key].append(atomic.value)

    for key in sorted(set(operands) | set(values)):
        vid, kid = key
        if descriptors[kid] is None:
            errors.append(f"vid {vid:07x} kernel {kid}: kernel has no descriptor")
            continue
        runs = match_runs(descriptors[kid].reduction, operands[key], values[key], max_run)
        if runs is None:
            errors.append(f"vid {vid:07x} kernel {kid}: {len(values[key])} atomics "
                          f"do not partition {len(operands[key])} updates")
    return errors
