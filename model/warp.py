import numpy as np

TILE = 128
PIXELS = TILE * TILE
LAST = TILE - 1

PARAMETER_NAMES = ("a0", "a1", "a2", "b0", "b1", "b2")

# Positions are in units of 2^-25 pixel.
POSITION_FRACTION = 25
POSITION_BITS = 42
ONE = 1 << POSITION_FRACTION

# Sample points are in units of 2^-6 pixel.
PHASE_BITS = 6
PHASES = 1 << PHASE_BITS
SAMPLE_SHIFT = POSITION_FRACTION - PHASE_BITS

# Coefficients are in units of 2^-12, the horizontal sums are cut to 2^-6.
COEFFICIENT_FRACTION = 12
COEFFICIENT_ONE = 1 << COEFFICIENT_FRACTION
INTERMEDIATE_SHIFT = 6
INTERMEDIATE_BITS = 16
VERTICAL_FRACTION = COEFFICIENT_FRACTION + (COEFFICIENT_FRACTION - INTERMEDIATE_SHIFT)
VERTICAL_BITS = 28

ROUNDINGS = ("truncate", "half_up")


def coefficient_row(phase):
    """Keys weights (a = -0.5) of taps 0 to 3 (pixels i - 1 to i + 2) at phase p / 64, in 2^-12.

    The exact weights are integers in 2^-19. Each is rounded half up to
    2^-12, and the tap nearest the sample point (tap 1 up to p = 32, tap 2
    above) takes the remainder so that the row sums to exactly 4096.
    """
    if not 0 <= phase < PHASES:
        raise ValueError(f"phase must be 0 to {PHASES - 1}, not {phase}")
    p = phase
    exact = (
        -p ** 3 + 128 * p * p - 4096 * p,
        3 * p ** 3 - 320 * p * p + 524288,
        -3 * p ** 3 + 256 * p * p + 4096 * p,
        p ** 3 - 64 * p * p,
    )
    drop = 3 * PHASE_BITS + 1 - COEFFICIENT_FRACTION
    row = [(weight + (1 << (drop - 1))) >> drop for weight in exact]
    nearest = 1 if p <= PHASES // 2 else 2
    row[nearest] = COEFFICIENT_ONE - sum(row[j] for j in range(4) if j != nearest)
    return tuple(row)


COEFFICIENTS = tuple(coefficient_row(p) for p in range(PHASES))


def to_signed(value, bits=32):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def parameters(params):
    """a0, a1, a2, b0, b1, b2 as signed ints from a mapping or a sequence of six."""
    if hasattr(params, "keys"):
        values = [params[name] for name in PARAMETER_NAMES]
    else:
        values = list(params)
        if len(values) != 6:
            raise ValueError(f"six parameters expected, not {len(values)}")
    for value in values:
        if not -(1 << 31) <= int(value) < (1 << 32):
            raise ValueError(f"parameter {value} does not fit 32 bits")
    return tuple(to_signed(int(value)) for value in values)


def start_position(offset, along_x, along_y):
    """Position of pixel (0, 0) less its own coordinate: 512 c0 - 127 c1 - 127 c2."""
    return (offset << 9) - 127 * along_x - 127 * along_y


def positions(params):
    """Source positions (px, py) of every output pixel in raster order, in 2^-25.

    The walk is the one of the hardware: a row register and a pixel register
    per axis, 42 bits wide, stepped once a pixel and once a row. The bits are
    wrapped as the registers would wrap them, and the result is compared with
    the closed form, so that a width too small cannot go unnoticed.
    """
    a0, a1, a2, b0, b1, b2 = parameters(params)
    step_x = (ONE + 2 * a1, 2 * b1)
    step_row = (2 * a2, ONE + 2 * b2)
    row = [start_position(a0, a1, a2), start_position(b0, b1, b2)]
    row = [to_signed(value, POSITION_BITS) for value in row]
    result = []
    for y in range(TILE):
        pixel = list(row)
        for x in range(TILE):
            result.append(tuple(pixel))
            pixel = [to_signed(pixel[i] + step_x[i], POSITION_BITS) for i in range(2)]
        row = [to_signed(row[i] + step_row[i], POSITION_BITS) for i in range(2)]
    return result


def closed_form_positions(params):
    """Positions as int64 arrays [y][x]: x 2^25 + 512 a0 + a1 (2x - 127) + a2 (2y - 127)."""
    a0, a1, a2, b0, b1, b2 = parameters(params)
    x = np.arange(TILE, dtype=np.int64)[None, :]
    y = np.arange(TILE, dtype=np.int64)[:, None]
    px = x * ONE + (a0 << 9) + a1 * (2 * x - LAST) + a2 * (2 * y - LAST)
    py = y * ONE + (b0 << 9) + b1 * (2 * x - LAST) + b2 * (2 * y - LAST)
    return px, py


def sample_point(position):
    """Round half up to 2^-6 and split into the integer pixel, saturated to -2..129, and the phase."""
    sample = (position + (1 << (SAMPLE_SHIFT - 1))) >> SAMPLE_SHIFT
    integer = np.clip(sample >> PHASE_BITS, -2, TILE + 1)
    phase = sample & (PHASES - 1)
    return integer, phase


def taps(integer):
    """Clamped coordinates of the four taps around a saturated integer pixel."""
    return [np.clip(integer - 1 + k, 0, LAST) for k in range(4)]


def finish(vertical, rounding="truncate"):
    """The output byte from the vertical sum in 2^-18."""
    if rounding == "truncate":
        return np.where(vertical < 0, 0, (vertical >> VERTICAL_FRACTION) & 0xFF)
    if rounding == "half_up":
        rounded = (vertical + (1 << (VERTICAL_FRACTION - 1))) >> VERTICAL_FRACTION
        return np.clip(rounded, 0, 255)
    raise ValueError(f"rounding must be one of {ROUNDINGS}, not {rounding!r}")


def filter_sums(reference, params):
    """Horizontal sums (2^-12), intermediates (2^-6) and vertical sums (2^-18) of every pixel."""
    reference = np.asarray(reference)
    if reference.shape != (TILE, TILE):
        raise ValueError(f"tile must be {TILE} x {TILE}, not {reference.shape}")
    if reference.dtype != np.uint8 and (reference.min() < 0 or reference.max() > 255):
        raise ValueError("pixels must be 0 to 255")
    pixels = reference.astype(np.int64)
    table = np.array(COEFFICIENTS, dtype=np.int64)

    px, py = closed_form_positions(params)
    integer_x, phase_x = sample_point(px)
    integer_y, phase_y = sample_point(py)
    columns = taps(integer_x)
    rows = taps(integer_y)
    weight_x = table[phase_x]
    weight_y = table[phase_y]

    horizontal = []
    for k in range(4):
        total = np.zeros((TILE, TILE), dtype=np.int64)
        for j in range(4):
            total += weight_x[..., j] * pixels[rows[k], columns[j]]
        horizontal.append(total)
    intermediate = [total >> INTERMEDIATE_SHIFT for total in horizontal]
    vertical = np.zeros((TILE, TILE), dtype=np.int64)
    for k in range(4):
        vertical += weight_y[..., k] * intermediate[k]
    return horizontal, intermediate, vertical


def warp_tile(reference, params, rounding="truncate"):
    """The 16,384 warped pixels in raster order.

    rounding="truncate" is the base revision (floor, negative to 0, low 8 bits);
    "half_up" is the first ECO (add one half, floor, clamp to 0..255).
    """
    if rounding not in ROUNDINGS:
        raise ValueError(f"rounding must be one of {ROUNDINGS}, not {rounding!r}")
    _, _, vertical = filter_sums(reference, params)
    return [int(value) for value in finish(vertical, rounding).reshape(-1)]


def record_words(fit, sequence):
    """The eight record words from a fit result (a0..b2, inliers, degenerate, aborted)."""
    words = [value & 0xFFFFFFFF for value in parameters(fit)]
    inliers = int(fit["inliers"])
    if not 0 <= inliers <= 64:
        raise ValueError(f"inlier count must be 0 to 64, not {inliers}")
    words.append(inliers)
    status = (int(bool(fit["aborted"])) << 1) | int(bool(fit["degenerate"]))
    words.append(((int(sequence) & 0xFFFF) << 16) | status)
    return words
