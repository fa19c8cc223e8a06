import numpy as np

from model.fit import fit_tile
from model.match import match_tile
from model.warp import record_words, warp_tile

TILE = 128
PIXELS = TILE * TILE
BEATS = PIXELS // 8

CONF_THRESHOLD_RESET = 0x0100
CUTOFF_MULTIPLE_RESET = 0x40

FLAG_REF_FRAMING = 1 << 0
FLAG_TST_FRAMING = 1 << 1
FLAG_FIT_DEGENERATE = 1 << 2
FLAG_FIT_ABORTED = 1 << 3


def tile_to_beats(tile):
    """The 2,048 64-bit beats of a tile, pixel x mod 8 in bits 8 (x mod 8) + 7 : 8 (x mod 8)."""
    tile = np.asarray(tile)
    if tile.shape != (TILE, TILE):
        raise ValueError(f"tile must be {TILE} x {TILE}, not {tile.shape}")
    flat = tile.astype(np.uint8).reshape(BEATS, 8)
    return [int.from_bytes(bytes(row), "little") for row in flat]


def beats_to_tile(beats):
    if len(beats) != BEATS:
        raise ValueError(f"a tile has {BEATS} beats, not {len(beats)}")
    data = b"".join(int(beat).to_bytes(8, "little") for beat in beats)
    return np.frombuffer(data, dtype=np.uint8).reshape(TILE, TILE).copy()


def pixels_to_beats(pixels):
    """Warped pixels in raster order, packed eight to a word like the input beats."""
    if len(pixels) != PIXELS:
        raise ValueError(f"a tile has {PIXELS} pixels, not {len(pixels)}")
    return tile_to_beats(np.asarray(pixels, dtype=np.int64).reshape(TILE, TILE))


def process_pair(reference, test, conf_threshold=CONF_THRESHOLD_RESET,
                 cutoff_multiple=CUTOFF_MULTIPLE_RESET, sequence=0, columns=17,
                 rounding="truncate"):
    """Warped pixels, record words and the fit of one well-framed tile pair."""
    blocks = match_tile(reference, test, columns=columns)
    fit = fit_tile(blocks, conf_threshold, cutoff_multiple)
    pixels = [int(p) for p in warp_tile(reference, fit, rounding=rounding)]
    if len(pixels) != PIXELS or any(not 0 <= p <= 255 for p in pixels):
        raise ValueError("the warp gave no tile of 8-bit pixels")
    return pixels, record_words(fit, sequence), fit


class StreamFraming:
    """Beat counting and framing of one input stream."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.beats = []
        self.bad = False
        self.discarding = False

    def beat(self, data, last):
        """Take one beat; return (beats, bad) when it ends a tile, else None."""
        if self.discarding:
            if last:
                return self.end()
            return None
        self.beats.append(data)
        count = len(self.beats)
        if last:
            if count != BEATS:
                self.bad = True
            return self.end()
        if count == BEATS:
            self.bad = True
            self.discarding = True
        return None

    def end(self):
        tile = (self.beats if not self.bad else None, self.bad)
        self.reset()
        return tile


class Block:
    """Cherkasy-REG at its ports and registers, one beat or access at a time.

    Outputs collect in `outputs` in the order they leave the block: a tuple
    ("record", pixels, words) for each pair that is sent and ("drop", flags)
    for each pair that is dropped.
    """

    def __init__(self, columns=17, rounding="truncate", pair_function=None):
        self.columns = columns
        self.rounding = rounding
        self.pair_function = pair_function or process_pair
        self.outputs = []
        self.register_reset()
        self.core_reset()

    # REGISTERS
    def register_reset(self):
        self.enable = False
        self.conf_threshold = CONF_THRESHOLD_RESET
        self.cutoff_multiple = CUTOFF_MULTIPLE_RESET
        self.flags = 0
        self.tile_count = 0
        self.drop_count = 0
        self.last_words = [0] * 7

    def write_config(self, enable=True, conf_threshold=None, cutoff_multiple=None):
        self.enable = bool(enable)
        if conf_threshold is not None:
            self.conf_threshold = conf_threshold & 0xFFFF
        if cutoff_multiple is not None:
            self.cutoff_multiple = cutoff_multiple & 0xFF

    def clear_flags(self, mask):
        self.flags &= ~mask

    # CORE
    def core_reset(self):
        self.sequence = 0
        self.reference = StreamFraming()
        self.test = StreamFraming()
        self.reference_tiles = []
        self.test_tiles = []
        self.latched = []
        self.reference_started = False
        self.last_words = [0] * 7

    def reference_beat(self, data, last):
        if not self.reference_started:
            if not self.enable:
                raise RuntimeError("a reference beat arrived while the block is not enabled")
            self.latched.append((self.conf_threshold, self.cutoff_multiple))
            self.reference_started = True
        tile = self.reference.beat(data, last)
        if tile is not None:
            self.reference_tiles.append(tile)
            self.reference_started = False
            self.resolve()

    def test_beat(self, data, last):
        tile = self.test.beat(data, last)
        if tile is not None:
            self.test_tiles.append(tile)
            self.resolve()

    def send_tiles(self, reference_beats, test_beats):
        """Both tiles of a pair, each a list of (data, last)."""
        for data, last in reference_beats:
            self.reference_beat(data, last)
        for data, last in test_beats:
            self.test_beat(data, last)

    def resolve(self):
        while self.reference_tiles and self.test_tiles:
            reference, reference_bad = self.reference_tiles.pop(0)
            test, test_bad = self.test_tiles.pop(0)
            conf_threshold, cutoff_multiple = self.latched.pop(0)
            sequence = self.sequence
            self.sequence = (self.sequence + 1) & 0xFFFF
            if reference_bad or test_bad:
                flags = (FLAG_REF_FRAMING if reference_bad else 0) | (FLAG_TST_FRAMING if test_bad else 0)
                self.flags |= flags
                self.drop_count = (self.drop_count + 1) & 0xFFFFFFFF
                self.outputs.append(("drop", flags))
                continue
            pixels, words, _ = self.pair_function(
                beats_to_tile(reference), beats_to_tile(test), conf_threshold,
                cutoff_multiple, sequence, self.columns, self.rounding)
            self.flags |= (words[7] & 0x3) << 2
            self.tile_count = (self.tile_count + 1) & 0xFFFFFFFF
            self.last_words = list(words[:7])
            self.outputs.append(("record", pixels, words))


def well_framed(beats):
    return [(data, index == len(beats) - 1) for index, data in enumerate(beats)]


def early_framed(beats, last_beat):
    """The first last_beat + 1 beats, tlast on the last of them."""
    return [(beats[index], index == last_beat) for index in range(last_beat + 1)]


def late_framed(beats, extra):
    """All beats without tlast, then extra beats of zeros, tlast on the last."""
    framed = [(data, False) for data in beats]
    framed += [(0, index == extra - 1) for index in range(extra)]
    return framed
