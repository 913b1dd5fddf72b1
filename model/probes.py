import numpy as np

from .pixels import BEATS, WIDTH
from .ring import offsets

MAX_RADIUS = 6


def ring_pairs(image, radius, points):
    """Yield the two pixels of every opposite ring pair, for every centre."""
    rows = image.shape[0]
    padded = np.zeros((rows + 2 * MAX_RADIUS, WIDTH + 2 * MAX_RADIUS), dtype=np.uint8)
    padded[MAX_RADIUS:MAX_RADIUS + rows, MAX_RADIUS:MAX_RADIUS + WIDTH] = image
    table = offsets(radius, points)

    def shifted(dx, dy):
        top = MAX_RADIUS + dy
        left = MAX_RADIUS + dx
        return padded[top:top + rows, left:left + WIDTH]

    for k in range(points // 2):
        yield shifted(*table[k]), shifted(*table[k + points // 2])


def frame_flags(image, width_radius, spacing_radius, points=20):
    """Width and spacing flags of every pixel of a frame (rows x 8192)."""
    copper = image.astype(bool)

    thin = np.zeros(image.shape, dtype=bool)
    for first, second in ring_pairs(image, width_radius, points):
        thin |= (first == 0) & (second == 0)

    narrow = np.zeros(image.shape, dtype=bool)
    for first, second in ring_pairs(image, spacing_radius, points):
        narrow |= (first == 1) & (second == 1)

    return copper & thin, ~copper & narrow


def pack_beats(bits):
    """8192 bits of a row -> 512 beats of 16 bits, bit i = column 16*beat+i."""
    packed = np.packbits(bits.astype(np.uint8).reshape(BEATS, 16), axis=1, bitorder="little")
    return packed[:, 0].astype(np.uint64) | (packed[:, 1].astype(np.uint64) << np.uint64(8))


def output_words(pixels, width, spacing, first_row):
    """The 512 output words of one centre row."""
    words = pack_beats(pixels)
    words |= pack_beats(width) << np.uint64(16)
    words |= pack_beats(spacing) << np.uint64(32)
    words[0] |= np.uint64(1) << np.uint64(48)
    if first_row:
        words[0] |= np.uint64(1) << np.uint64(49)
    return words
