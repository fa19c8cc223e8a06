BLOCKS = 64
PASSES = 6

WEIGHT_ONE = 256
RESIDUAL_MAX = 1023
T_ONE = 1024
G_ONE = 1 << 24

# Working ranges that the hardware widths rely on
OPERAND_A_BITS = 38
OPERAND_B_BITS = 25
ACCUMULATOR_BITS = 64
PARAMETER_BITS = 28

# Schedule, in steps of a pass (one step is one clk cycle)
FIRST_STEP = 32     # pass 0 begins where the weight sweep reads its first row
SUMS_STEP = 71
END_STEP = 118
PASS_STEPS = END_STEP + 1


def seed_table():
    """Reciprocal seeds: 2^16 / (129 + 2 i) rounded to nearest, for i = 0..63."""
    return [(65536 + (129 + 2 * i) // 2) // (129 + 2 * i) for i in range(64)]


SEED = seed_table()


def coordinates(block):
    """Normalised block centre (X, Y); the pixel offset from the tile centre is 8 X, 8 Y."""
    return 2 * (block % 8) - 7, 2 * (block // 8) - 7


def signed_fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def check(condition, text):
    if not condition:
        raise AssertionError(text)


def signed_width(value):
    """Smallest two's-complement width that holds value."""
    return (value if value >= 0 else ~value).bit_length() + 1


def residual(u, v, block, params):
    """|u - u'| + |v - v'| in 1/16 pixel, rounded to nearest and limited to 1023."""
    a0, a1, a2, b0, b1, b2 = params
    x, y = coordinates(block)
    predicted_u = (a0 >> 4) + (a1 >> 9) * x + (a2 >> 9) * y
    predicted_v = (b0 >> 4) + (b1 >> 9) * x + (b2 >> 9) * y
    du = 256 * u - predicted_u
    dv = 256 * v - predicted_v
    check(signed_fits(du, 25) and signed_fits(dv, 25), "residual difference exceeds 25 bits")
    return min(RESIDUAL_MAX, (abs(du) + abs(dv) + 128) >> 8)


def mac_operands(a, b):
    check(signed_fits(a, OPERAND_A_BITS), f"operand A {a} exceeds {OPERAND_A_BITS} bits")
    check(signed_fits(b, OPERAND_B_BITS), f"operand B {b} exceeds {OPERAND_B_BITS} bits")
    return a * b


def cutoff(residual_sum, previous_weight_sum, cutoff_multiple):
    """Reciprocal of the cutoff as (g, shift): r / c = (r g) >> shift in units of 2^-10."""
    scaled = mac_operands(cutoff_multiple, residual_sum)
    floor = 16 * previous_weight_sum
    detail = {"scaled_sum": scaled, "floor": scaled <= floor}
    if scaled <= floor:
        inverse = G_ONE
    else:
        length = scaled.bit_length()
        mantissa = scaled << (16 - length) if length <= 16 else scaled >> (length - 16)
        seed = SEED[(mantissa >> 9) - 64]
        product = mac_operands(mantissa, seed)
        correction = ((1 << 25) - product) >> 1
        refined = mac_operands(mac_operands(floor, seed), correction)
        inverse = min(G_ONE, refined >> (length + 7))
        detail.update(length=length, mantissa=mantissa, seed=seed, correction=correction)
    width = inverse.bit_length()
    check(11 <= width <= 25, f"cutoff reciprocal {inverse} out of range")
    g = inverse << (13 - width) if width <= 13 else inverse >> (width - 13)
    shift = 27 - width
    detail.update(inverse=inverse, g=g, shift=shift)
    return g, shift, detail


def tukey_weight(rho, confident, g, shift):
    """Weight in units of 1/256 from the residual rho and the cutoff reciprocal."""
    t = (rho * g) >> shift
    if not confident or t >= T_ONE:
        return 0
    q = (t * t) >> 10
    h = T_ONE - q
    return (h * h + 2048) >> 12


def normal_sums(blocks, weights):
    sums = dict.fromkeys(("s", "sx", "sy", "sxx", "sxy", "syy",
                          "tu0", "tu1", "tu2", "tv0", "tv1", "tv2"), 0)
    for block, ((u, v, _), w) in enumerate(zip(blocks, weights)):
        x, y = coordinates(block)
        sums["s"] += w
        sums["sx"] += w * x
        sums["sy"] += w * y
        sums["sxx"] += w * x * x
        sums["sxy"] += w * x * y
        sums["syy"] += w * y * y
        sums["tu0"] += w * u
        sums["tu1"] += w * x * u
        sums["tu2"] += w * y * u
        sums["tv0"] += w * v
        sums["tv1"] += w * x * v
        sums["tv2"] += w * y * v
    return sums


def solve(sums):
    """Six parameters from the normal equations, or None if the matrix is singular."""
    s, sx, sy = sums["s"], sums["sx"], sums["sy"]
    sxx, sxy, syy = sums["sxx"], sums["sxy"], sums["syy"]

    def chain(*pairs):
        total = 0
        for a, b, sign in pairs:
            total += sign * mac_operands(a, b)
        check(signed_fits(total, ACCUMULATOR_BITS), "accumulator overflow")
        return total

    # COFACTORS
    c00 = chain((sxx, syy, 1), (sxy, sxy, -1))
    c01 = chain((sy, sxy, 1), (sx, syy, -1))
    c02 = chain((sx, sxy, 1), (sy, sxx, -1))
    c11 = chain((s, syy, 1), (sy, sy, -1))
    c12 = chain((sx, sy, 1), (s, sxy, -1))
    c22 = chain((s, sxx, 1), (sx, sx, -1))
    determinant = chain((c00, s, 1), (c01, sx, 1), (c02, sy, 1))
    check(0 <= determinant < (1 << 51), "determinant out of range")
    if determinant == 0:
        return None, determinant

    # RECIPROCAL
    length = determinant.bit_length()
    mantissa = determinant << (25 - length) if length <= 25 else determinant >> (length - 25)
    reciprocal = ((1 << 48) - 1) // mantissa

    # NUMERATORS AND PARAMETERS
    rows = ((c00, c01, c02), (c01, c11, c12), (c02, c12, c22))
    params = {}
    for axis, names in (("u", ("a0", "a1", "a2")), ("v", ("b0", "b1", "b2"))):
        t0, t1, t2 = sums[f"t{axis}0"], sums[f"t{axis}1"], sums[f"t{axis}2"]
        for row, name in zip(rows, names):
            numerator = chain((row[0], t0, 1), (row[1], t1, 1), (row[2], t2, 1))
            fraction = 12 if name.endswith("0") else 17
            normal = max(0, signed_width(numerator) - OPERAND_A_BITS)
            scaled = numerator >> normal
            shift = 23 + length - fraction - normal
            check(7 <= shift <= 62, f"parameter shift {shift} out of range")
            value = (mac_operands(scaled, reciprocal) + (1 << (shift - 1))) >> shift
            check(signed_fits(value, PARAMETER_BITS), f"parameter {name} = {value} exceeds 28 bits")
            params[name] = value
    return params, determinant


def pass_end_cycle(index, step):
    """Cycle of a step of pass index, counted from the 64th block result (cycle 0)."""
    if index == 0:
        return step - FIRST_STEP + 1
    first = END_STEP - FIRST_STEP + 2
    return first + (index - 1) * PASS_STEPS + step


def fit_tile(blocks, conf_threshold, cutoff_multiple):
    """Fit of 64 block results (u, v, confidence), in block order."""
    if len(blocks) != BLOCKS:
        raise ValueError(f"{BLOCKS} block results expected, not {len(blocks)}")
    for u, v, confidence in blocks:
        if not (-136 <= u <= 136 and -136 <= v <= 136 and 0 <= confidence <= 0xFFFF):
            raise ValueError(f"block result ({u}, {v}, {confidence}) out of range")
    if not (0 <= conf_threshold <= 0xFFFF and 0 <= cutoff_multiple <= 0xFF):
        raise ValueError("configuration out of range")

    confident = [confidence >= conf_threshold for _, _, confidence in blocks]
    names = ("a0", "a1", "a2", "b0", "b1", "b2")
    params = dict.fromkeys(names, 0)
    degenerate = False
    aborted = False
    previous_weights = None
    previous_sum = None
    passes = []

    for index in range(PASSES):
        record = {}
        if index == 0:
            rho = [0] * BLOCKS
            g, shift = G_ONE >> 12, 2
        else:
            current = tuple(params[name] for name in names)
            rho = [residual(u, v, block, current) for block, (u, v, _) in enumerate(blocks)]
            residual_sum = sum(w * r for w, r in zip(previous_weights, rho))
            g, shift, detail = cutoff(residual_sum, previous_sum, cutoff_multiple)
            record.update(residuals=rho, residual_sum=residual_sum, cutoff=detail)
        weights = [tukey_weight(r, k, g, shift) for r, k in zip(rho, confident)]
        sums = normal_sums(blocks, weights)
        count = sum(1 for w in weights if w)
        record.update(weights=weights, weight_sum=sums["s"], weight_count=count, sums=sums)
        if sums["s"] == 0:
            aborted = True
            degenerate = True
            record.update(aborted=True, end_cycle=pass_end_cycle(index, SUMS_STEP))
            passes.append(record)
            break
        new, determinant = solve(sums)
        record["determinant"] = determinant
        if new is None:
            degenerate = True
            record["degenerate"] = True
        else:
            params = new
        record.update(params=dict(params), end_cycle=pass_end_cycle(index, END_STEP))
        passes.append(record)
        previous_weights = weights
        previous_sum = sums["s"]

    result = dict(params)
    result.update(inliers=passes[-1]["weight_count"], degenerate=degenerate, aborted=aborted,
                  passes=passes, cycles=passes[-1]["end_cycle"] + 1)
    return result


def to_pixels(result):
    """Parameters in pixels: (u0, du/dx, du/dy, v0, dv/dx, dv/dy), u0 and v0 at the tile centre."""
    return (result["a0"] / 2 ** 16, result["a1"] / 2 ** 24, result["a2"] / 2 ** 24,
            result["b0"] / 2 ** 16, result["b1"] / 2 ** 24, result["b2"] / 2 ** 24)
