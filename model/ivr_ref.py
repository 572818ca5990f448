from dataclasses import dataclass, field

import numpy as np

LUMA_TAPS = np.array([
    [0, 0, 0, 64, 0, 0, 0, 0],
    [-1, 4, -10, 58, 17, -5, 1, 0],
    [-1, 4, -11, 40, 40, -11, 4, -1],
    [0, 1, -5, 17, 58, -10, 4, -1],
], dtype=np.int64)

CHROMA_TAPS = np.array([
    [0, 64, 0, 0],
    [-2, 58, 10, -2],
    [-4, 54, 16, -2],
    [-6, 46, 28, -4],
    [-4, 36, 36, -4],
    [-4, 28, 46, -6],
    [-2, 16, 54, -4],
    [-2, 10, 58, -2],
], dtype=np.int64)

LUMA, CB, CR = 0, 1, 2
TILE = 64
STRIPS = 8
LUMA_ROWS = 64
CHROMA_ROWS = 32
BEATS_PER_STRIP = LUMA_ROWS + CHROMA_ROWS


@dataclass
class Picture:
    luma: np.ndarray
    cb: np.ndarray
    cr: np.ndarray

    @property
    def width(self):
        return self.luma.shape[1]

    @property
    def height(self):
        return self.luma.shape[0]

    def plane(self, index):
        return (self.luma, self.cb, self.cr)[index]


@dataclass
class Tile:
    tile_x: int
    tile_y: int
    candidates: list
    layer: int = 0
    picture: int = 0
    current: dict = field(default_factory=dict)


def random_picture(rng, width, height):
    return Picture(
        rng.integers(0, 256, (height, width), dtype=np.int64),
        rng.integers(0, 256, (height // 2, width // 2), dtype=np.int64),
        rng.integers(0, 256, (height // 2, width // 2), dtype=np.int64))


def vertical_first(window, fx, fy, taps):
    count = taps.shape[1]
    size = window.shape[-1] - count + 1
    vertical = sum(taps[fy][k] * window[..., k:k + size, :] for k in range(count))
    total = sum(taps[fx][k] * vertical[..., :, k:k + size] for k in range(count))
    return np.clip((total + 2048) >> 12, 0, 255), vertical, total


def filter_block(plane, x, y, size, shift, taps, vector_x, vector_y):
    height, width = plane.shape
    count = taps.shape[1]
    before = count // 2 - 1
    fraction_mask = (1 << shift) - 1
    xi = x + (vector_x >> shift)
    yi = y + (vector_y >> shift)
    columns = np.clip(np.arange(xi - before, xi - before + size + count - 1), 0, width - 1)
    rows = np.clip(np.arange(yi - before, yi - before + size + count - 1), 0, height - 1)
    window = plane[np.ix_(rows, columns)].astype(np.int64)
    prediction, _, _ = vertical_first(window, vector_x & fraction_mask,
                                      vector_y & fraction_mask, taps)
    return prediction


def predict(picture, tile_x, tile_y, vector_x, vector_y, luma_taps=LUMA_TAPS,
            chroma_taps=CHROMA_TAPS):
    luma = filter_block(picture.luma, TILE * tile_x, TILE * tile_y, TILE, 2, luma_taps,
                        vector_x, vector_y)
    cb = filter_block(picture.cb, TILE // 2 * tile_x, TILE // 2 * tile_y, TILE // 2, 3,
                      chroma_taps, vector_x, vector_y)
    cr = filter_block(picture.cr, TILE // 2 * tile_x, TILE // 2 * tile_y, TILE // 2, 3,
                      chroma_taps, vector_x, vector_y)
    return luma, cb, cr


def predict_sample_direct(picture, plane, x, y, vector_x, vector_y, luma_taps=LUMA_TAPS,
                          chroma_taps=CHROMA_TAPS):
    # one sample straight from the formula, for cross-checks
    samples = picture.plane(plane)
    height, width = samples.shape
    if plane == LUMA:
        taps, shift, before = luma_taps, 2, 3
    else:
        taps, shift, before = chroma_taps, 3, 1
    xi = x + (vector_x >> shift)
    yi = y + (vector_y >> shift)
    fx = vector_x & ((1 << shift) - 1)
    fy = vector_y & ((1 << shift) - 1)

    def reference(a, b):
        return int(samples[min(max(b, 0), height - 1), min(max(a, 0), width - 1)])

    total = 0
    for i in range(taps.shape[1]):
        column = 0
        for k in range(taps.shape[1]):
            column += int(taps[fy][k]) * reference(xi + i - before, yi + k - before)
        total += int(taps[fx][i]) * column
    return min(max((total + 2048) >> 12, 0), 255)


def tile_beats(picture, tile, current, luma_taps=LUMA_TAPS, chroma_taps=CHROMA_TAPS):
    # current holds the tile's current-view samples: 'luma' 64x64, 'cb' and 'cr' 32x32
    predictions = [predict(picture, tile.tile_x, tile.tile_y, vx, vy, luma_taps, chroma_taps)
                   for vx, vy in tile.candidates]
    currents = (current['luma'], current['cb'], current['cr'])
    beats = []
    for strip in range(STRIPS):
        for candidate in range(len(tile.candidates)):
            chroma_plane = CB if strip < 4 else CR
            for plane, column, rows in ((LUMA, 8 * strip, LUMA_ROWS),
                                        (chroma_plane, 8 * (strip % 4), CHROMA_ROWS)):
                prediction = predictions[candidate][plane]
                sad = 0
                for row in range(rows):
                    residual = (currents[plane][row, column:column + 8].astype(np.int64)
                                - prediction[row, column:column + 8])
                    data = 0
                    for i, value in enumerate(residual):
                        data |= (int(value) & 0xFFFF) << (16 * i)
                    sad += int(np.abs(residual).sum())
                    block_end = row % 8 == 7
                    user = (candidate << 1) | (plane << 3)
                    if block_end:
                        user |= 1 | (sad << 5)
                        sad = 0
                    beats.append((data, user, False))
    data, user, _ = beats[-1]
    beats[-1] = (data, user, True)
    return beats


def current_beats(current):
    beats = []
    for plane, words in (('luma', 4), ('cb', 2), ('cr', 2)):
        samples = current[plane]
        for row in range(samples.shape[0]):
            for word in range(words):
                data = 0
                for i in range(16):
                    data |= int(samples[row, 16 * word + i]) << (8 * i)
                beats.append((data, False))
    beats[-1] = (beats[-1][0], True)
    return beats


def decode_residuals(data):
    values = []
    for i in range(8):
        value = (data >> (16 * i)) & 0xFFFF
        values.append(value - 0x10000 if value & 0x8000 else value)
    return values


def command_word(tile):
    word = 0
    for index, (vector_x, vector_y) in enumerate(tile.candidates):
        word |= ((vector_x & 0x3FFF) | ((vector_y & 0x3FF) << 14)) << (24 * index)
    word |= (tile.tile_x & 0x3F) << 96
    word |= (tile.tile_y & 0x3F) << 102
    word |= (tile.layer & 0x3) << 108
    word |= (tile.picture & 0x3) << 110
    word |= (len(tile.candidates) - 1) << 112
    return word


# registers
REVISIONS = ('A0', 'B0', 'C0')
ID_VALUES = {'A0': 0x49565201, 'B0': 0x49565201, 'C0': 0x49565202}

ADDR_ID = 0x000
ADDR_COMMIT = 0x004
ADDR_STATUS = 0x008
ADDR_PIC_SIZE = 0x010
READ_WRITE_MASKS = {
    ADDR_PIC_SIZE: 0x1FFF1FFF,
    0x014: 0xFFFFFFFF,
    0x018: 0x000000FF,
    0x01C: 0xFFFFFFFF,
    0x020: 0x000000FF,
    0x024: 0xFFFFFFFF,
    0x028: 0x000000FF,
    0x02C: 0xFFFFFFFF,
}

STATUS_BITS = ('CORE_IN_RESET', 'COMMIT_PENDING', 'CONFIG_VALID', 'BUSY', 'AXI_ERROR',
               'STREAM_ERROR', 'COMMAND_ERROR')


def command_error_causes(tile, width, height):
    # the core drops the low three bits of W and H
    width &= ~7
    height &= ~7
    causes = []
    if tile.layer & 3 == 3:
        causes.append('layer')
    if TILE * (tile.tile_x & 0x3F) >= width:
        causes.append('tile_x')
    if TILE * (tile.tile_y & 0x3F) >= height:
        causes.append('tile_y')
    return causes


class Registers:
    # reads as they are once every status synchronizer has settled

    def __init__(self, revision='B0'):
        if revision not in ID_VALUES:
            raise ValueError(f"revision {revision}, expected one of {', '.join(REVISIONS)}")
        self.revision = revision
        self.programmed = dict.fromkeys(READ_WRITE_MASKS, 0)
        self.committed = None
        self.commit_pending = False
        self.core_in_reset = False
        self.configuration = None
        self.tiles = 0
        self.axi_error = False
        self.stream_error = False
        self.command_error = False

    def status(self):
        flags = (self.core_in_reset, self.commit_pending, self.configuration is not None,
                 self.tiles > 0, self.axi_error, self.stream_error, self.command_error)
        return sum(1 << bit for bit, flag in enumerate(flags) if flag)

    def read(self, address):
        # returns the data and apb_pslverr
        if address == ADDR_ID:
            return ID_VALUES[self.revision], False
        if address == ADDR_STATUS:
            return self.status(), False
        if address == ADDR_COMMIT:
            return 0, False
        if address in self.programmed:
            return self.programmed[address], False
        return 0, True

    def write(self, address, value):
        if address == ADDR_COMMIT:
            self.committed = dict(self.programmed)
            self.commit_pending = True
            return False
        if address in self.programmed:
            self.programmed[address] = value & READ_WRITE_MASKS[address]
            return False
        return True

    def picture_size(self):
        size = self.configuration[ADDR_PIC_SIZE]
        return size & 0x1FFF, (size >> 16) & 0x1FFF

    def take_configuration(self):
        # the core asks only when idle, and the APB side answers only with a committed set
        wanted = self.commit_pending or self.configuration is None
        if self.core_in_reset or self.tiles or self.committed is None or not wanted:
            return False
        self.configuration = dict(self.committed)
        self.commit_pending = False
        self.axi_error = False
        self.stream_error = False
        self.command_error = False
        return True

    def accept(self, tile):
        if self.core_in_reset or self.configuration is None:
            raise ValueError('cmd_ready is 0 without a configuration')
        self.tiles += 1
        if self.revision == 'C0' and command_error_causes(tile, *self.picture_size()):
            self.command_error = True

    def finish(self):
        self.tiles = 0

    def read_response_error(self):
        self.axi_error = True

    def misplaced_tlast(self):
        self.stream_error = True

    def assert_core_reset(self):
        self.core_in_reset = True
        self.configuration = None
        self.tiles = 0
        self.axi_error = False
        self.stream_error = False
        self.command_error = False

    def release_core_reset(self):
        self.core_in_reset = False
        self.take_configuration()

    def apb_reset(self):
        self.programmed = dict.fromkeys(READ_WRITE_MASKS, 0)
        self.committed = None
        self.commit_pending = False
