import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import fbc_model as fbc

HEADER_SIZES_ALL_3 = bytes.fromhex("c3300c" * 4)


def constant(value):
    return [value] * 16


def lines_of(surf, index, subblocks, value):
    return [(surf, index << 4 | k, constant(value)) for k in subblocks]


# subblock forms

def test_constant():
    code = fbc.encode_subblock(constant(0x44332211))
    assert code == bytes.fromhex("11223344")
    assert fbc.size_code(code) == 3


def test_residual_one_bit_red():
    pixels = [0xFF408000 | (j & 1) for j in range(16)]
    code = fbc.encode_subblock(pixels)
    assert code == bytes.fromhex("008040ff0100aaaa")
    assert fbc.size_code(code) == 7


def test_residual_three_bit_green():
    pixels = [0x03020001 | (0x10 + j % 8) << 8 for j in range(16)]
    code = fbc.encode_subblock(pixels)
    assert code == bytes.fromhex("011002033000" "88c6fa" "88c6fa")
    assert fbc.size_code(code) == 11


def test_raw():
    pixels = [int.from_bytes(bytes(4 * (4 * j + k) for k in range(4)), "little") for j in range(16)]
    code = fbc.encode_subblock(pixels)
    assert code == bytes(4 * i for i in range(64))
    assert fbc.size_code(code) == 63


def test_width_28_is_residual_and_29_is_raw():
    base = [0x00000000] * 16
    base[1] = 0x08FFFFFF
    code = fbc.encode_subblock(base)
    assert len(code) == 62
    assert code[:6] == bytes.fromhex("000000008848")

    base[1] = 0x10FFFFFF
    assert len(fbc.encode_subblock(base)) == 64


def test_force_raw():
    code = fbc.encode_subblock(constant(0x44332211), force_raw=True)
    assert code == bytes.fromhex("11223344") * 16


# payload and header

def test_payload_padding():
    codes = [bytes(range(64))] + [bytes.fromhex("01020304")] * 15
    data = fbc.payload(codes)
    assert len(data) == 128
    assert data[64:124] == bytes.fromhex("01020304") * 15
    assert data[124:] == bytes(4)


def test_header():
    codes = [bytes(4)] * 16
    assert fbc.header(0x123456, codes) == bytes.fromhex("56341200") + HEADER_SIZES_ALL_3

    codes[0] = bytes(64)
    codes[15] = bytes(8)
    value = 0x000001 | 63 << 32 | 7 << 122
    for k in range(1, 15):
        value |= 3 << (32 + 6 * k)
    assert fbc.header(1, codes) == value.to_bytes(16, "little")


def test_round_trip_and_corrupt_byte():
    pixels = [0x03020001 | (0x10 + j % 8) << 8 for j in range(16)]
    code = fbc.encode_subblock(pixels)
    assert fbc.decode_subblock(code) == pixels

    broken = bytearray(code)
    broken[7] ^= 0x01
    assert fbc.decode_subblock(bytes(broken)) != pixels


# ingest

def test_other_superblock_closes_with_zero_pixels():
    lines = lines_of(0, 5, range(8), 0x11111111) + lines_of(0, 6, range(16), 0x22222222)
    result = fbc.ingest(lines)
    assert result.protocol_errors == 1
    assert [s.index for s in result.closed] == [5, 6]
    assert result.closed[0].closed_by_error
    codes = fbc.superblock_codes(result.closed[0].subblocks)
    assert fbc.payload(codes) == bytes.fromhex("11111111") * 8 + bytes(32)


def test_repeated_subblock_closes():
    lines = lines_of(1, 7, [0, 1, 1], 0x01010101)
    result = fbc.ingest(lines)
    assert result.protocol_errors == 1
    assert len(result.closed) == 1
    assert result.closed[0].subblocks[2] is None
    assert result.open.index == 7
    assert [s is not None for s in result.open.subblocks] == [False, True] + [False] * 14


def test_surface_change_closes():
    result = fbc.ingest(lines_of(0, 3, [0], 0) + lines_of(1, 3, [1], 0))
    assert result.protocol_errors == 1
    assert result.closed[0].surf == 0
    assert result.open.surf == 1


# allocation and memory image

def test_ring_halves():
    assert fbc.ring_halves(0, 16, 16) == (3, 3)
    assert fbc.ring_halves(5, 3, 16) == (1, 0)
    assert fbc.ring_halves(6, 4, 16) == (3, 2)
    assert fbc.ring_halves(8, 2, 16) == (2, 2)


def test_memory_image():
    records = {0: fbc.SurfaceRecord(ring_base=0x1000, ring_size=16, header_base=0x8000)}
    lines = lines_of(0, 5, range(8), 0x11111111) + lines_of(0, 6, range(16), 0x22222222)
    memory, _, _ = fbc.build_memory(records, [lines])

    expected = {}
    for i, value in enumerate(bytes.fromhex("11111111") * 8 + bytes(32)):
        expected[0x1000 + i] = value
    for i in range(64):
        expected[0x1040 + i] = 0x22
    for i, value in enumerate(bytes(4) + HEADER_SIZES_ALL_3):
        expected[0x8050 + i] = value
    for i, value in enumerate(bytes.fromhex("01000000") + HEADER_SIZES_ALL_3):
        expected[0x8060 + i] = value
    assert memory == expected


def test_wrap_starts_at_ring_base():
    records = {2: fbc.SurfaceRecord(ring_base=0x40000, ring_size=16, header_base=0x0)}
    raw = [int.from_bytes(bytes(4 * (4 * j + k) for k in range(4)), "little") for j in range(16)]
    first = [(2, 0 << 4 | k, raw if k < 9 else constant(0)) for k in range(16)]
    second = [(2, 1 << 4 | k, raw) for k in range(16)]
    memory, writes, _ = fbc.build_memory(records, [first + second])
    assert [w.address for w in writes if w.kind == "payload"] == \
        [0x40000 + 64 * s for s in range(10)] + [0x40000 + 64 * s for s in range(16)]
    assert bytes(memory[0x10 + i] for i in range(4)) == bytes(4)


def test_exact_fit_does_not_wrap():
    record = fbc.SurfaceRecord(ring_base=0, ring_size=16, header_base=0)
    assert [fbc.allocate(record, n) for n in (10, 6, 1, 15, 1)] == [0, 10, 0, 1, 0]


def test_second_flush_wins():
    records = {0: fbc.SurfaceRecord(ring_base=0x0, ring_size=64, header_base=0x10000)}
    lines = lines_of(0, 9, range(16), 0xAAAAAAAA) + lines_of(0, 9, range(16), 0xBBBBBBBB)
    memory, _, _ = fbc.build_memory(records, [lines])
    assert bytes(memory[0x10090 + i] for i in range(4)) == bytes.fromhex("01000000")
    assert memory[0x40] == 0xBB


def test_wrong_byte_is_caught():
    records = {0: fbc.SurfaceRecord(ring_base=0x1000, ring_size=16, header_base=0x8000)}
    expected, _, _ = fbc.build_memory(records, [lines_of(0, 6, range(16), 0x22222222)])
    actual = dict(expected)
    actual[0x1013] ^= 0x40
    assert fbc.compare_memory(expected, actual) == [0x1013]
    del actual[0x1013]
    actual[0x8064] ^= 0x01
    assert fbc.compare_memory(expected, actual) == [0x1013, 0x8064]


if __name__ == "__main__":
    failed = 0
    for name, test in sorted(globals().items()):
        if name.startswith("test_") and callable(test):
            try:
                test()
                print(f"PASS {name}")
            except Exception as error:
                failed += 1
                print(f"FAIL {name} {error}")
    sys.exit(1 if failed else 0)
