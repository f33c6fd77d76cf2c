# -----------------------------------------------------------------------------
# ruo_model.py
# Reference model of the update offload engine
# -----------------------------------------------------------------------------
"""Transaction-level reference model of Serin-RUO.

The model follows updates from ingress to the egress atomics: hashing to a
bank and bucket, the bucket queues, the lanes' combining windows, the
reductions and the egress word. Which bucket drains when depends on timing
that the model leaves to its caller, except that a full bucket drains before
another update enters it. Per key, the order of updates is kept from ingress
to egress, because one (vid, kid) key always hashes to one bucket and every
queue and window is first in, first out.

Run ``python3 -m model.ruo_model CASE`` to print the atomics of a case file.
"""

import argparse
import sys
from collections import deque
from dataclasses import dataclass

from model import fp32


# -----------------------------------------------------------------------------
# Sizes and field positions
# -----------------------------------------------------------------------------

VID_BITS     = 28
OPERAND_BITS = 32
KID_BITS     = 4
OPERAND_LSB  = 28
KID_LSB      = 60

BANKS        = 4
BUCKET_BITS  = 6
SLOTS        = 16
LANES        = 2
WINDOW       = 8
KERNELS      = 16
DESC_BITS    = 77

MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1

RED_INT_ADD  = 0
RED_INT_MIN  = 1
RED_INT_MAX  = 2
RED_INT_OR   = 3
RED_FP_ADD   = 4
RED_FP_MIN   = 5
RED_FP_MAX   = 6
RED_UINT_MIN = 7

REDUCTION_NAMES = {
    "int_add":  RED_INT_ADD,
    "int_min":  RED_INT_MIN,
    "int_max":  RED_INT_MAX,
    "int_or":   RED_INT_OR,
    "fp_add":   RED_FP_ADD,
    "fp_min":   RED_FP_MIN,
    "fp_max":   RED_FP_MAX,
    "uint_min": RED_UINT_MIN,
}

FP_REDUCTIONS = (RED_FP_ADD, RED_FP_MIN, RED_FP_MAX)


# -----------------------------------------------------------------------------
# Update format
# -----------------------------------------------------------------------------

@dataclass(frozen=True)
class Update:
    vid: int
    operand: int
    kid: int

    @classmethod
    def from_word(cls, word):
        return cls(vid=word & ((1 << VID_BITS) - 1),
                   operand=(word >> OPERAND_LSB) & ((1 << OPERAND_BITS) - 1),
                   kid=(word >> KID_LSB) & ((1 << KID_BITS) - 1))

    @property
    def word(self):
        return (self.kid << KID_LSB) | (self.operand << OPERAND_LSB) | self.vid

    @property
    def key(self):
        return (self.vid, self.kid)


def split_beat(data):
    """Both updates of a 128-bit ingress beat, update 0 (the older) first."""
    return [Update.from_word(data & MASK64), Update.from_word((data >> 64) & MASK64)]


# -----------------------------------------------------------------------------
# Hashing
# -----------------------------------------------------------------------------

def bucket_of(vid, range_shift, bucket_bits=BUCKET_BITS):
    """Bank and bucket of a vertex ID for a given RANGE_SHIFT value."""
    vertex_range = vid >> range_shift if range_shift <= 27 else 0
    folded = ((vertex_range & 0xFF)
              ^ ((vertex_range >> 8) & 0xFF)
              ^ ((vertex_range >> 16) & 0xFF)
              ^ ((vertex_range >> 24) & 0x0F))
    bank = folded & 0x3
    bucket = (folded >> 2) & ((1 << bucket_bits) - 1)
    return bank, bucket


# -----------------------------------------------------------------------------
# Reductions
# -----------------------------------------------------------------------------

def _signed(value):
    return value - (1 << 32) if value & 0x8000_0000 else value


class Accumulator:
    """Value of one window entry, in the order the hardware combines it.

    FP32 add keeps two partial sums. The allocation sets P0, odd hits go to P1
    (the first one sets it) and even hits add into P0. The entry's value is
    P0 + P1 once P1 has been used, else P0.
    """

    def __init__(self, reduction, operand):
        self.reduction = reduction
        self.hits = 0
        self.partial = [self._enter(operand), None]

    def _enter(self, operand):
        operand &= MASK32
        if self.reduction in FP_REDUCTIONS:
            return fp32.canonical(operand)
        return operand

    def hit(self, operand):
        operand = self._enter(operand)
        self.hits += 1
        reduction = self.reduction
        current = self.partial[0]

        if reduction == RED_INT_ADD:
            self.partial[0] = (current + operand) & MASK32
        elif reduction == RED_INT_MIN:
            self.partial[0] = min(current, operand, key=_signed)
        elif reduction == RED_INT_MAX:
            self.partial[0] = max(current, operand, key=_signed)
        elif reduction == RED_INT_OR:
            self.partial[0] = current | operand
        elif reduction == RED_UINT_MIN:
            self.partial[0] = min(current, operand)
        elif reduction == RED_FP_MIN:
            self.partial[0] = fp32.minimum_number(current, operand)
        elif reduction == RED_FP_MAX:
            self.partial[0] = fp32.maximum_number(current, operand)
        elif self.hits % 2:
            if self.partial[1] is None:
                self.partial[1] = operand
            else:
                self.partial[1] = fp32.add(self.partial[1], operand)
        else:
            self.partial[0] = fp32.add(current, operand)

    def value(self):
        if self.partial[1] is None:
            return self.partial[0]
        return fp32.add(self.partial[0], self.partial[1])


def reduce_run(reduction, operands):
    """Value of an entry allocated by operands[0] and hit by the rest in order."""
    accumulator = Accumulator(reduction, operands[0])
    for operand in operands[1:]:
        accumulator.hit(operand)
    return accumulator.value()


# -----------------------------------------------------------------------------
# Descriptors
# -----------------------------------------------------------------------------

@dataclass(frozen=True)
class Descriptor:
    reduction: int
    size_log2: int
    opcode: int
    base: int

    @classmethod
    def from_bits(cls, bits):
        return cls(reduction=bits & 0x7,
                   size_log2=(bits >> 3) & 0x3,
                   opcode=(bits >> 5) & 0xFF,
                   base=(bits >> 13) & MASK64)

    @property
    def bits(self):
        return (self.reduction
                | (self.size_log2 << 3)
                | (self.opcode << 5)
                | (self.base << 13))

    def address(self, vid):
        return (self.base + (vid << self.size_log2)) & MASK64


# -----------------------------------------------------------------------------
# Egress word
# -----------------------------------------------------------------------------

@dataclass(frozen=True)
class Atomic:
    address: int
    value: int
    opcode: int
    vid: int = 0
    kid: int = 0
    updates: int = 1

    @property
    def word(self):
        return self.address | (self.value << 64) | (self.opcode << 96)

    @classmethod
    def from_word(cls, word):
        """Fields of a 128-bit egress word. Raises ValueError if bits 127:104 are set."""
        if word >> 104:
            raise ValueError(f"egress word {word:032x} has bits set above bit 103")
        return cls(address=word & MASK64,
                   value=(word >> 64) & MASK32,
                   opcode=(word >> 96) & 0xFF)

    def __str__(self):
        plural = "" if self.updates == 1 else "s"
        return (f"address {self.address:016x}  value {self.value:08x}  "
                f"opcode {self.opcode:02x}  "
                f"(vid {self.vid:07x}, kernel {self.kid}, {self.updates} update{plural})")


# -----------------------------------------------------------------------------
# Register file
# -----------------------------------------------------------------------------

CTRL        = 0x000
STATUS      = 0x004
RANGE_SHIFT = 0x008
AGE_LIMIT   = 0x00C
LOW_WATER   = 0x010
MBIST_CTRL  = 0x020
MBIST_FAIL  = 0x024
ACCEPTED    = 0x030
COMBINED    = 0x034
SENT        = 0x038
KDT_FIRST   = 0x100
KDT_LAST    = 0x100 + 16 * (KERNELS - 1) + 0x8

RESP_OKAY   = 0b00
RESP_SLVERR = 0b10

# address: (field mask, reset value)
RW_REGISTERS = {
    CTRL:        (0x01, 0),
    RANGE_SHIFT: (0x1F, 0),
    AGE_LIMIT:   (0xFF, 64),
    LOW_WATER:   (0x1F, 4),
}
RO_REGISTERS = (STATUS, MBIST_FAIL, ACCEPTED, COMBINED, SENT)


def kdt_address(kid, word):
    """Address of KDT_BASE_LO (word 0), KDT_BASE_HI (1) or KDT_CONFIG (2)."""
    return KDT_FIRST + 16 * kid + 4 * word


def config_word(descriptor):
    """KDT_CONFIG data that commits the descriptor's non-base fields."""
    return (descriptor.reduction
            | (descriptor.size_log2 << 4)
            | (descriptor.opcode << 8))


class RegisterFile:
    """AXI4-Lite register view.

    The low two address bits select a byte lane and are ignored. Byte strobes
    apply to RW registers. Write-only registers take the whole data word.
    Descriptor writes go through one base shadow shared by all 16 kernels,
    and only KDT_CONFIG commits a descriptor. The read-only values come from
    ``sample``, which returns a dict keyed by register address.
    """

    def __init__(self, descriptors, sample=None):
        self.descriptors = descriptors
        self.sample = sample or (lambda: {})
        self.reset()

    def reset(self):
        """Return registers and shadow to their reset values, as an AXI reset does."""
        self.values = {address: reset for address, (_, reset) in RW_REGISTERS.items()}
        self.shadow = 0

    @property
    def drain_all(self):
        return self.values[CTRL] & 1

    @property
    def range_shift(self):
        return self.values[RANGE_SHIFT]

    @property
    def age_limit(self):
        return self.values[AGE_LIMIT]

    @property
    def low_water(self):
        return self.values[LOW_WATER]

    @staticmethod
    def _kdt_word(address):
        if KDT_FIRST <= address <= KDT_LAST and (address & 0xF) <= 0x8:
            return (address - KDT_FIRST) >> 4, (address & 0xF) >> 2
        return None

    def write(self, address, data, strobe=0xF):
        address &= 0xFFC
        data &= MASK32

        if address in RW_REGISTERS:
            field, _ = RW_REGISTERS[address]
            byte_mask = sum(0xFF << (8 * lane) for lane in range(4) if strobe >> lane & 1)
            old = self.values[address]
            self.values[address] = ((old & ~byte_mask) | (data & byte_mask)) & field
            return RESP_OKAY

        if address == MBIST_CTRL or address in RO_REGISTERS:
            return RESP_OKAY

        kdt = self._kdt_word(address)
        if kdt is None:
            return RESP_SLVERR
        kid, word = kdt
        if word == 0:
            self.shadow = (self.shadow & (MASK32 << 32)) | data
        elif word == 1:
            self.shadow = (self.shadow & MASK32) | (data << 32)
        else:
            self.descriptors[kid] = Descriptor(reduction=data & 0x7,
                                               size_log2=(data >> 4) & 0x3,
                                               opcode=(data >> 8) & 0xFF,
                                               base=self.shadow)
        return RESP_OKAY

    def read(self, address):
        """Data and response of a read."""
        address &= 0xFFC
        if address in RW_REGISTERS:
            return self.values[address], RESP_OKAY
        if address in RO_REGISTERS:
            return self.sample().get(address, 0) & MASK32, RESP_OKAY
        if address == MBIST_CTRL or self._kdt_word(address) is not None:
            return 0, RESP_OKAY
        return 0, RESP_SLVERR


def descriptor_writes(kid, descriptor):
    """The three (address, data) writes that load a descriptor, commit last."""
    return [(kdt_address(kid, 0), descriptor.base & MASK32),
            (kdt_address(kid, 1), descriptor.base >> 32),
            (kdt_address(kid, 2), config_word(descriptor))]


# -----------------------------------------------------------------------------
# Combining window
# -----------------------------------------------------------------------------

@dataclass
class Entry:
    vid: int
    kid: int
    descriptor: Descriptor
    accumulator: Accumulator
    updates: int = 1

    def atomic(self):
        return Atomic(address=self.descriptor.address(self.vid),
                      value=self.accumulator.value(),
                      opcode=self.descriptor.opcode,
                      vid=self.vid,
                      kid=self.kid,
                      updates=self.updates)


class Window:
    """Sequential model of one lane's 8-entry combining window.

    Updates are taken one at a time in the order the lane pops them. A hit
    reduces the operand into the entry of its (vid, kid) key. A miss allocates
    a free entry, or with the window full first evicts the oldest entry by
    allocation. The update that carries the bucket-end mark is combined first,
    and then every entry is flushed, oldest allocation first. The descriptor is
    read at allocation.

    In the hardware an entry with a hit in flight is busy, so it is never the
    victim or flushed before its write-back, and the key match also sees the
    allocations and evictions still in the pipeline. With these rules the
    pipelined window gives the result of this sequential model: every update
    is combined once, into the one entry of its key, in pop order. Timing can
    still change three things. Atomics of different keys can leave in another
    order, the victim is the oldest entry that is not busy, and a
    flush-pending entry still matches its key when the same bucket drains
    again. None of them changes the order of one key's updates, so every
    atomic still reduces a run of consecutive updates of its key, and a
    testbench that cannot fix the timing compares per key with
    ``checker.match_runs``.
    """

    def __init__(self, descriptors, size=WINDOW):
        self.descriptors = descriptors
        self.size = size
        self.entries = []
        self.hits = 0

    def __len__(self):
        return len(self.entries)

    def _find(self, key):
        for entry in self.entries:
            if (entry.vid, entry.kid) == key:
                return entry
        return None

    def push(self, update, last=False):
        """Combine one update and return the atomics it releases, in order."""
        atomics = []
        entry = self._find(update.key)

        if entry is not None:
            entry.accumulator.hit(update.operand)
            entry.updates += 1
            self.hits += 1
        else:
            descriptor = self.descriptors[update.kid]
            if descriptor is None:
                raise ValueError(f"kernel {update.kid} has no descriptor")
            if len(self.entries) == self.size:
                atomics.append(self.entries.pop(0).atomic())
            self.entries.append(Entry(vid=update.vid,
                                      kid=update.kid,
                                      descriptor=descriptor,
                                      accumulator=Accumulator(descriptor.reduction,
                                                              update.operand)))

        if last:
            atomics.extend(self.flush())
        return atomics

    def flush(self):
        atomics = [entry.atomic() for entry in self.entries]
        self.entries = []
        return atomics


# -----------------------------------------------------------------------------
# Engine
# -----------------------------------------------------------------------------

class Engine:
    """Whole-engine model: ingress, bucket queues, two lanes, registers.

    ``accept`` hashes an update into its bank's bucket queue. A bucket that
    already holds 16 updates drains first, as the hardware's full bucket is
    eligible and the new update waits for room. Every other drain is started
    by the caller with ``drain`` or ``drain_all``. A drain takes the whole
    queue of a bucket through the window of its bank's lane (lane 0 for banks
    0 and 1, lane 1 for banks 2 and 3) and marks its last update as the bucket
    end. Ageing, low water and MBIST are timing matters and are not modelled.
    """

    def __init__(self, bucket_bits=BUCKET_BITS):
        self.bucket_bits = bucket_bits
        self.descriptors = [None] * KERNELS
        self.registers = RegisterFile(self.descriptors, self._sample)
        self.core_reset()

    def core_reset(self):
        """Discard queued updates, window entries and counters, as a core reset does."""
        self.queues = [[deque() for _ in range(1 << self.bucket_bits)]
                       for _ in range(BANKS)]
        self.windows = [Window(self.descriptors) for _ in range(LANES)]
        self.accepted = 0
        self.sent = 0

    def axi_reset(self):
        self.registers.reset()

    @property
    def combined(self):
        return sum(window.hits for window in self.windows) & MASK32

    @property
    def idle(self):
        queued = any(queue for bank in self.queues for queue in bank)
        return not queued and not any(self.windows)

    def _sample(self):
        return {STATUS:   int(self.idle),
                ACCEPTED: self.accepted,
                COMBINED: self.combined,
                SENT:     self.sent}

    def write_register(self, address, data, strobe=0xF):
        return self.registers.write(address, data, strobe)

    def read_register(self, address):
        return self.registers.read(address)

    def load_descriptor(self, kid, descriptor):
        for address, data in descriptor_writes(kid, descriptor):
            self.registers.write(address, data)

    def bucket_of(self, vid):
        return bucket_of(vid, self.registers.range_shift, self.bucket_bits)

    def accept(self, update):
        """Queue one update and return the atomics of any drain it forced."""
        bank, bucket = self.bucket_of(update.vid)
        atomics = []
        if len(self.queues[bank][bucket]) == SLOTS:
            atomics = self.drain(bank, bucket)
        self.queues[bank][bucket].append(update)
        self.accepted = (self.accepted + 1) & MASK32
        return atomics

    def accept_beat(self, data):
        atomics = []
        for update in split_beat(data):
            atomics.extend(self.accept(update))
        return atomics

    def drain(self, bank, bucket):
        """Drain every update queued in one bucket through its lane."""
        queue = self.queues[bank][bucket]
        window = self.windows[bank // 2]
        atomics = []
        while queue:
            update = queue.popleft()
            atomics.extend(window.push(update, last=not queue))
        self.sent = (self.sent + len(atomics)) & MASK32
        return atomics

    def drain_all(self):
        atomics = []
        for bank in range(BANKS):
            for bucket in range(1 << self.bucket_bits):
                atomics.extend(self.drain(bank, bucket))
        return atomics


# -----------------------------------------------------------------------------
# Case files
# -----------------------------------------------------------------------------

def _field(text, base, width):
    value = int(text, base)
    if not 0 <= value < (1 << width):
        raise ValueError(f"{text} does not fit in {width} bits")
    return value


def parse_case(lines):
    """Descriptors, popped updates with bucket-end marks, and expected atomics.

    Each line is one of these, with '#' starting a comment:
      kernel KID REDUCTION SIZE_LOG2 OPCODE BASE
      UPDATE [last]
      expect ADDRESS VALUE OPCODE
    UPDATE is the 64-bit update in hex (kid, operand, vid from the left), and
    REDUCTION a name such as fp_add or a number. Numbers take Python's prefixes
    and underscores, and bare hex is read for UPDATE, ADDRESS, VALUE and OPCODE.
    """
    descriptors = [None] * KERNELS
    stream = []
    expected = []
    for number, line in enumerate(lines, 1):
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        try:
            if fields[0] == "kernel":
                kid, name, size_log2, opcode, base = fields[1:]
                if name in REDUCTION_NAMES:
                    reduction = REDUCTION_NAMES[name]
                else:
                    reduction = _field(name, 0, 3)
                kid = _field(kid, 0, KID_BITS)
                descriptors[kid] = Descriptor(reduction=reduction,
                                              size_log2=_field(size_log2, 0, 2),
                                              opcode=_field(opcode, 0, 8),
                                              base=_field(base, 0, 64))
            elif fields[0] == "expect":
                address, value, opcode = fields[1:]
                expected.append(Atomic(address=_field(address, 16, 64),
                                       value=_field(value, 16, 32),
                                       opcode=_field(opcode, 16, 8)))
            elif len(fields) == 1 or (len(fields) == 2 and fields[1] == "last"):
                word = _field(fields[0], 16, 64)
                stream.append((Update.from_word(word), len(fields) == 2))
            else:
                raise ValueError("unknown line")
        except ValueError as error:
            raise ValueError(f"line {number}: {error}: {line.strip()}") from None
    return descriptors, stream, expected


def run_lane(descriptors, stream):
    """Atomics of one lane for popped updates, with a final flush at the end."""
    window = Window(descriptors)
    atomics = []
    for update, last in stream:
        atomics.extend(window.push(update, last))
    atomics.extend(window.flush())
    return atomics


def egress_fields(atomic):
    if atomic is None:
        return "nothing"
    return f"{atomic.address:016x} {atomic.value:08x} {atomic.opcode:02x}"


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.ruo_model",
                                     description="Print the atomics of one lane's update stream.")
    parser.add_argument("case", help="file of kernel, update and expect lines")
    arguments = parser.parse_args(argv)

    try:
        with open(arguments.case) as handle:
            descriptors, stream, expected = parse_case(handle)
        atomics = run_lane(descriptors, stream)
    except (OSError, ValueError) as error:
        print(f"{arguments.case}: {error}", file=sys.stderr)
        return 2
    for atomic in atomics:
        print(atomic)
    if not expected:
        return 0

    matches = 0
    for index in range(max(len(atomics), len(expected))):
        seen = atomics[index] if index < len(atomics) else None
        wanted = expected[index] if index < len(expected) else None
        if egress_fields(seen) == egress_fields(wanted):
            matches += 1
        else:
            print(f"atomic {index}: expected {egress_fields(wanted)}, "
                  f"model gives {egress_fields(seen)}")
    print(f"{matches} of {len(expected)} expected atomics match, "
          f"model gives {len(atomics)}")
    return 0 if matches == len(expected) == len(atomics) else 1


if __name__ == "__main__":
    sys.exit(main())
