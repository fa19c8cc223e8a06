import numpy as np

SEARCH = 8
OFFSETS = 2 * SEARCH + 1
BLOCK = 16
BLOCKS_PER_AXIS = 8
TILE = BLOCK * BLOCKS_PER_AXIS
MIN_COLUMNS = 4
MAX_COLUMNS = OFFSETS


def passes(columns):
    return -(-OFFSETS // columns)


def check_columns(columns):
    if not MIN_COLUMNS <= columns <= MAX_COLUMNS:
        raise ValueError(f"columns must be {MIN_COLUMNS} to {MAX_COLUMNS}, not {columns}")


def padded_reference(reference):
    reference = np.asarray(reference)
    if reference.shape != (TILE, TILE):
        raise ValueError(f"tile must be {TILE} x {TILE}, not {reference.shape}")
    return np.pad(reference.astype(np.int32), SEARCH, mode="edge")


def column_sad(padded, test, bx, by, dx, dy):
    """SAD of test block (bx, by) against the clamped reference at (dx, dy)."""
    x = BLOCK * bx
    y = BLOCK * by
    test_block = np.asarray(test[y:y + BLOCK, x:x + BLOCK], dtype=np.int32)
    window = padded[y + dy + SEARCH:y + dy + SEARCH + BLOCK,
                    x + dx + SEARCH:x + dx + SEARCH + BLOCK]
    return int(np.abs(test_block - window).sum())


def sad_surface(reference, test, bx, by):
    """All 17 x 17 SADs of one block, indexed [dy + 8][dx + 8]."""
    padded = padded_reference(reference)
    surface = np.zeros((OFFSETS, OFFSETS), dtype=np.int64)
    for dy in range(-SEARCH, SEARCH + 1):
        for dx in range(-SEARCH, SEARCH + 1):
            surface[dy + SEARCH, dx + SEARCH] = column_sad(padded, test, bx, by, dx, dy)
    return surface


def column_passes(padded, test, bx, by, dy, columns):
    """The SADs that the columns hand over in each pass of one row, unused slots as None."""
    for p in range(passes(columns)):
        sads = []
        for c in range(columns):
            dx = p * columns + c - SEARCH
            if dx <= SEARCH:
                sads.append(column_sad(padded, test, bx, by, dx, dy))
            else:
                sads.append(None)
        yield sads


def distance(index):
    return abs(index - SEARCH)


def row_winner(row):
    """Smallest SAD of one row, ties to the smaller |dx| and then the smaller dx."""
    best = 0
    for index in range(1, OFFSETS):
        if (row[index], distance(index)) < (row[best], distance(best)):
            best = index
    return best


def refine(lower, centre, upper):
    """Parabolic offset in 1/16 pixel and curvature through s(-1), s(0), s(+1)."""
    a = lower - centre
    b = upper - centre
    curvature = a + b
    if curvature == 0:
        return 0, 0
    offset = (16 * (a - b) + curvature) // (2 * curvature)
    return offset, curvature


class PeakSearch:
    """Running minimum of one block, updated once per complete row of 17 SADs."""

    def __init__(self, columns):
        check_columns(columns)
        self.columns = columns
        self.passes = passes(columns)
        self.pass_count = 0
        self.row_index = 0
        self.row = [None] * OFFSETS
        self.previous = [None] * OFFSETS
        self.minimum = None
        self.results = []

    def pass_done(self, sads):
        for c, sad in enumerate(sads):
            index = self.pass_count * self.columns + c
            if index < OFFSETS:
                self.row[index] = sad
        if self.pass_count < self.passes - 1:
            self.pass_count += 1
            return
        self.pass_count = 0
        self.row_done()

    def row_done(self):
        row = self.row
        if any(sad is None for sad in row):
            raise RuntimeError(f"row {self.row_index} is incomplete when it is searched")
        winner = row_winner(row)
        key = (row[winner], distance(winner) + distance(self.row_index))
        held = self.minimum
        if held is None or key < held["key"]:
            self.minimum = {
                "key": key,
                "sad": row[winner],
                "column": winner,
                "row": self.row_index,
                "left": row[winner - 1] if winner > 0 else None,
                "right": row[winner + 1] if winner < OFFSETS - 1 else None,
                "up": self.previous[winner] if self.row_index > 0 else None,
                "down": None,
            }
        elif held["row"] == self.row_index - 1:
            held["down"] = row[held["column"]]
        self.previous = row
        self.row = [None] * OFFSETS
        if self.row_index < OFFSETS - 1:
            self.row_index += 1
            return
        self.row_index = 0
        self.results.append(self.block_result())
        self.minimum = None

    def block_result(self):
        m = self.minimum
        edge_x = m["column"] in (0, OFFSETS - 1)
        edge_y = m["row"] in (0, OFFSETS - 1)
        offset_x = offset_y = 0
        curvature_x = curvature_y = 0
        if not edge_x:
            offset_x, curvature_x = refine(m["left"], m["sad"], m["right"])
        if not edge_y:
            offset_y, curvature_y = refine(m["up"], m["sad"], m["down"])
        dx = m["column"] - SEARCH
        dy = m["row"] - SEARCH
        if edge_x or edge_y:
            confidence = 0
        else:
            confidence = min(curvature_x, curvature_y, 0xFFFF)
        return {
            "u": 16 * dx + offset_x,
            "v": 16 * dy + offset_y,
            "confidence": confidence,
            "dx": dx,
            "dy": dy,
            "sad": m["sad"],
        }


def match_block(reference, test, bx, by, columns=17):
    padded = padded_reference(reference)
    peak = PeakSearch(columns)
    for dy in range(-SEARCH, SEARCH + 1):
        for sads in column_passes(padded, test, bx, by, dy, columns):
            peak.pass_done(sads)
    return peak.results[0]


def match_tile(reference, test, columns=17):
    """Block results (u, v, confidence) in block order n = 8 by + bx."""
    check_columns(columns)
    test = np.asarray(test)
    if test.shape != (TILE, TILE):
        raise ValueError(f"tile must be {TILE} x {TILE}, not {test.shape}")
    padded = padded_reference(reference)
    peak = PeakSearch(columns)
    for n in range(BLOCKS_PER_AXIS * BLOCKS_PER_AXIS):
        by, bx = divmod(n, BLOCKS_PER_AXIS)
        for dy in range(-SEARCH, SEARCH + 1):
            for sads in column_passes(padded, test, bx, by, dy, columns):
                peak.pass_done(sads)
    return [(r["u"], r["v"], r["confidence"]) for r in peak.results]


def block_cycles(columns):
    return OFFSETS * passes(columns) * BLOCK
