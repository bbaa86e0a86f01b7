#!/usr/bin/env python3
import argparse
import random
from pathlib import Path

import fbc_model as fbc

SEED = 0x7E1A5
IMAGES = 69

# channel widths that sum to W = 27, 28 and 29
WIDTHS_27 = [[7, 7, 7, 6], [8, 8, 8, 3], [8, 8, 6, 5], [6, 7, 7, 7]]
WIDTHS_28 = [[7, 7, 7, 7], [8, 8, 8, 4], [8, 8, 6, 6], [8, 4, 8, 8]]
WIDTHS_29 = [[8, 8, 8, 5], [8, 7, 7, 7], [5, 8, 8, 8], [8, 8, 6, 7]]

# code bytes of the directed packer images
PACKER_BYTES = {64: 964, 65: 964, 66: 962, 67: 966, 68: 960}


def channel_values(rng, width):
    if width == 0:
        return [rng.randrange(256)] * fbc.PIXELS
    span = rng.randrange(1 << (width - 1), 1 << width)
    low = rng.randrange(256 - span)
    values = [low + rng.randrange(span + 1) for _ in range(fbc.PIXELS)]
    ends = rng.sample(range(fbc.PIXELS), 2)
    values[ends[0]] = low
    values[ends[1]] = low + span
    return values


def subblock_with_widths(rng, widths):
    columns = [channel_values(rng, w) for w in widths]
    return [sum(columns[c][j] << (8 * c) for c in range(fbc.CHANNELS)) for j in range(fbc.PIXELS)]


def split_width(rng, total):
    widths = [0] * fbc.CHANNELS
    for _ in range(total):
        widths[rng.choice([c for c in range(fbc.CHANNELS) if widths[c] < 8])] += 1
    return widths


def subblock_of_size(rng, size):
    """A subblock whose code takes size bytes (4, 8..62 even, or 64)."""
    if size == 4:
        return subblock_with_widths(rng, [0] * 4)
    if size == 64:
        return subblock_with_widths(rng, split_width(rng, rng.randrange(29, 33)))
    return subblock_with_widths(rng, split_width(rng, (size - 6) // 2))


def sizes_for_slots(rng, slots):
    """Sixteen code sizes whose sum needs exactly this many slots."""
    choices = [4] + list(range(8, 63, 2)) + [64]
    low = 64 * (slots - 1) + 1
    high = 64 * slots
    while True:
        sizes = [rng.choice(choices) for _ in range(fbc.SUBBLOCKS)]
        for _ in range(400):
            total = sum(sizes)
            if low <= total <= high:
                return sizes
            k = rng.randrange(fbc.SUBBLOCKS)
            position = choices.index(sizes[k])
            if total < low and position + 1 < len(choices):
                sizes[k] = choices[position + 1]
            elif total > high and position > 0:
                sizes[k] = choices[position - 1]


def image_of_slots(rng, slots):
    return [subblock_of_size(rng, size) for size in sizes_for_slots(rng, slots)]


def image_of_widths(rng, widths_list):
    return [subblock_with_widths(rng, widths) for widths in widths_list]


def single_channel(c):
    return [8 if k == c else 0 for k in range(fbc.CHANNELS)]


def extremes():
    # constant black, constant white, raw 00/ff checker and width 8 ramps
    image = []
    for k in range(fbc.SUBBLOCKS):
        form = k % 4
        if form == 0:
            image.append([0x00000000] * fbc.PIXELS)
        elif form == 1:
            image.append([0xFFFFFFFF] * fbc.PIXELS)
        elif form == 2:
            image.append([0xFFFFFFFF if (j + k) % 2 else 0 for j in range(fbc.PIXELS)])
        else:
            c = (k // 4) % 4
            image.append([(0xFF if j % 2 else 0x00) << (8 * c) for j in range(fbc.PIXELS)])
    return image


def edge_case(rng, index):
    if index == 48:
        return image_of_widths(rng, [WIDTHS_28[k % 4] for k in range(16)])
    if index == 49:
        return image_of_widths(rng, [WIDTHS_29[k % 4] for k in range(16)])
    if index == 50:
        return image_of_widths(rng, [(WIDTHS_28 if k % 2 else WIDTHS_29)[k // 2 % 4] for k in range(16)])
    if 51 <= index <= 54:
        return image_of_widths(rng, [single_channel(index - 51)] * 16)
    if index == 55:
        return image_of_widths(rng, [single_channel(k % 4) for k in range(16)])
    if 56 <= index <= 60:
        return image_of_slots(rng, index - 54)
    if index == 61:
        return extremes()
    if index == 62:
        return image_of_widths(rng, [split_width(rng, 11) for _ in range(16)])
    return image_of_widths(rng, [split_width(rng, 13) for _ in range(16)])


def packer_image(rng, index):
    # directed at the packer's word queue
    if index == 64:
        return [subblock_of_size(rng, 4)] + [subblock_of_size(rng, 64) for _ in range(15)]
    if index == 65:
        return [subblock_of_size(rng, 64) for _ in range(15)] + [subblock_of_size(rng, 4)]
    if index == 66:
        return image_of_widths(rng, [WIDTHS_28[0]] + [WIDTHS_27[k % 4] for k in range(1, 16)])
    if index == 67:
        return image_of_widths(rng, [(WIDTHS_28 if k >= 13 else WIDTHS_27)[k % 4] for k in range(16)])
    return image_of_widths(rng, [WIDTHS_27[k % 4] for k in range(16)])


def make_image(rng, index):
    if index >= 64:
        return packer_image(rng, index)
    if index < 16:
        return image_of_slots(rng, 7)
    if index < 32:
        return image_of_slots(rng, 8)
    if index < 40:
        if index % 2:
            return [subblock_of_size(rng, 64) for _ in range(fbc.SUBBLOCKS)]
        return image_of_widths(rng, [[8, 8, 8, 8]] * fbc.SUBBLOCKS)
    if index < 48:
        if index % 2:
            return [[rng.randrange(1 << 32)] * fbc.PIXELS for _ in range(fbc.SUBBLOCKS)]
        return [[0x80402010 + index] * fbc.PIXELS] * fbc.SUBBLOCKS
    return edge_case(rng, index)


def expected_slots(index):
    if index < 16:
        return 7
    if index < 32:
        return 8
    if index < 40:
        return 16
    if index < 48:
        return 1
    if index < 51:
        return 16
    if index < 56:
        return 6
    if index < 61:
        return index - 54
    if index < 64:
        return {61: 6, 62: 7, 63: 8}[index]
    return 16 if index < 68 else 15


def main():
    parser = argparse.ArgumentParser(description="write the encoder test vectors")
    parser.add_argument("--out", default=str(Path(__file__).resolve().parent.parent / "tests/cases/vectors"))
    out = Path(parser.parse_args().out)
    out.mkdir(parents=True, exist_ok=True)

    rng = random.Random(SEED)
    pixels, sizes, codes, slots = [], [], [], []
    for index in range(IMAGES):
        image = make_image(rng, index)
        image_codes = fbc.superblock_codes(image)
        count = fbc.slot_count(image_codes)
        if count != expected_slots(index):
            raise SystemExit(f"image {index}: {count} slots, not its class")
        if index >= 32 and index < 40 and any(len(c) != 64 for c in image_codes):
            raise SystemExit(f"image {index}: a subblock is not raw")
        if 40 <= index < 48 and any(len(c) != 4 for c in image_codes):
            raise SystemExit(f"image {index}: a subblock is not constant")
        if index >= 64 and sum(len(c) for c in image_codes) != PACKER_BYTES[index]:
            raise SystemExit(f"image {index}: payload is not {PACKER_BYTES[index]} bytes")
        for subblock, code in zip(image, image_codes):
            if fbc.decode_subblock(code) != subblock:
                raise SystemExit(f"image {index}: code does not decode to its pixels")
            pixels += [f"{p:08x}" for p in subblock]
            sizes.append(f"{fbc.size_code(code):02x}")
            codes += [f"{b:02x}" for b in code + bytes(64 - len(code))]
        slots.append(f"{count:02x}")

    for name, lines in (("pixels", pixels), ("sizes", sizes), ("codes", codes), ("slots", slots)):
        (out / f"{name}.hex").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
