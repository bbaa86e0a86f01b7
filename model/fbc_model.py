from dataclasses import dataclass, field

SLOT_BYTES = 64
SUBBLOCKS = 16
PIXELS = 16
CHANNELS = 4
RESIDUAL_LIMIT = 28
ZERO_PIXELS = [0] * PIXELS


def channel(pixel, c):
    return (pixel >> (8 * c)) & 0xFF


def channel_ranges(pixels):
    ranges = []
    for c in range(CHANNELS):
        values = [channel(p, c) for p in pixels]
        ranges.append((min(values), (max(values) - min(values)).bit_length()))
    return ranges


def encode_subblock(pixels, force_raw=False):
    assert len(pixels) == PIXELS
    ranges = channel_ranges(pixels)
    widths = [w for _, w in ranges]
    total = sum(widths)

    if force_raw or total > RESIDUAL_LIMIT:
        return b"".join(p.to_bytes(4, "little") for p in pixels)

    minima = bytes(m for m, _ in ranges)
    if total == 0:
        return minima

    # channel blocks, residual j at block bits [j*w +: w], lsb first
    blocks = b""
    for c, (low, width) in enumerate(ranges):
        bits = 0
        for j, p in enumerate(pixels):
            bits |= (channel(p, c) - low) << (j * width)
        blocks += bits.to_bytes(2 * width, "little")
    return minima + bytes([widths[0] | widths[1] << 4, widths[2] | widths[3] << 4]) + blocks


def decode_subblock(code):
    if len(code) == 64:
        return [int.from_bytes(code[4 * j:4 * j + 4], "little") for j in range(PIXELS)]
    if len(code) == 4:
        return [int.from_bytes(code, "little")] * PIXELS

    widths = [code[4] & 15, code[4] >> 4, code[5] & 15, code[5] >> 4]
    if len(code) != 6 + 2 * sum(widths):
        raise ValueError("residual code length does not match its widths")
    pixels = [0] * PIXELS
    offset = 6
    for c, width in enumerate(widths):
        bits = int.from_bytes(code[offset:offset + 2 * width], "little")
        offset += 2 * width
        for j in range(PIXELS):
            residual = (bits >> (j * width)) & ((1 << width) - 1)
            value = code[c] + residual
            if value > 255:
                raise ValueError("residual overflows its channel")
            pixels[j] |= value << (8 * c)
    return pixels


def size_code(code):
    return len(code) - 1


def superblock_codes(subblocks, force_raw=False):
    """Codes of 16 subblocks; a missing subblock (None) is coded as zero pixels."""
    return [encode_subblock(ZERO_PIXELS if s is None else s, force_raw) for s in subblocks]


def payload(codes):
    data = b"".join(codes)
    return data + bytes(-len(data) % SLOT_BYTES)


def slot_count(codes):
    return len(payload(codes)) // SLOT_BYTES


def header(pointer, codes):
    value = pointer & 0xFFFFFF
    for k, code in enumerate(codes):
        value |= size_code(code) << (32 + 6 * k)
    return value.to_bytes(16, "little")


# ingest

@dataclass
class Superblock:
    surf: int
    index: int
    subblocks: list = field(default_factory=lambda: [None] * SUBBLOCKS)
    closed_by_error: bool = False

    def mask_full(self):
        return all(s is not None for s in self.subblocks)


@dataclass
class IngestResult:
    closed: list
    open: Superblock
    protocol_errors: int


def ingest(lines):
    """lines: (surf, line index, 16 pixels) in stream order."""
    closed = []
    current = None
    errors = 0
    for surf, line, pixels in lines:
        index = line >> 4
        subblock = line & 15
        if current is not None and (surf != current.surf or index != current.index
                                    or current.subblocks[subblock] is not None):
            current.closed_by_error = True
            closed.append(current)
            current = None
            errors += 1
        if current is None:
            current = Superblock(surf, index)
        current.subblocks[subblock] = list(pixels)
        if current.mask_full():
            closed.append(current)
            current = None
    return IngestResult(closed, current, errors)


# allocation and memory image

@dataclass
class SurfaceRecord:
    ring_base: int
    ring_size: int
    header_base: int
    write_pointer: int = 0


def ring_halves(start, slots, ring_size):
    """Halves touched by a grant and halves whose first slot it contains (bit0 lower, bit1 upper)."""
    middle = ring_size >> 1
    end = start + slots
    touched = (1 if start < middle else 0) | (2 if end > middle else 0)
    entered = (1 if start == 0 else 0) | (2 if start <= middle < end else 0)
    return touched, entered


def allocate(record, slots):
    if record.ring_size == 0:
        raise ValueError("allocation on a surface with ring size 0")
    start = record.write_pointer
    if start + slots > record.ring_size:
        start = 0
    record.write_pointer = start + slots
    return start


@dataclass
class Write:
    address: int
    data: bytes
    kind: str
    surf: int
    index: int


def build_memory(records, streams, order=None, force_raw=False):
    """Expected memory after every closed superblock of every slice is written.

    records: surface -> SurfaceRecord (write pointers advance in place).
    streams: one list of lines per slice, as taken by ingest().
    order: allocation order as (slice, n) for the n-th closed superblock of that
    slice; by default round robin over the slices. Returns (memory, writes,
    ingest results), memory mapping byte address to value.
    """
    results = [ingest(lines) for lines in streams]
    if order is None:
        order = []
        depth = max((len(r.closed) for r in results), default=0)
        for n in range(depth):
            order += [(s, n) for s, r in enumerate(results) if n < len(r.closed)]

    memory = {}
    writes = []
    granted = []
    for slice_index, n in order:
        superblock = results[slice_index].closed[n]
        codes = superblock_codes(superblock.subblocks, force_raw)
        data = payload(codes)
        record = records[superblock.surf]
        pointer = allocate(record, len(data) // SLOT_BYTES)
        for s in range(len(data) // SLOT_BYTES):
            address = record.ring_base + (pointer + s) * SLOT_BYTES
            writes.append(Write(address, data[s * SLOT_BYTES:(s + 1) * SLOT_BYTES],
                                "payload", superblock.surf, superblock.index))
        granted.append((slice_index, superblock, pointer, codes))

    # a later flush of a superblock supersedes the header of an earlier one
    for slice_index, superblock, pointer, codes in granted:
        address = records[superblock.surf].header_base + 16 * superblock.index
        writes.append(Write(address, header(pointer, codes), "header",
                            superblock.surf, superblock.index))

    for write in writes:
        for i, value in enumerate(write.data):
            memory[write.address + i] = value
    return memory, writes, results


def compare_memory(expected, actual):
    """Addresses where actual (address -> byte) differs from expected."""
    return sorted(a for a in expected if actual.get(a) != expected[a])
