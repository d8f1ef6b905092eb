"""Bit-exact reference model of the houstonia-svr datapath."""

from dataclasses import dataclass, field

import numpy as np

POINTS = 256
HALF = 128
WORDS_PER_SEGMENT = 64
TRAINING_INTERVAL = 16
LANES = 4

# A complex integer array is an int64 ndarray whose last axis is (re, im).
# Tap order along the tap axis is hxx, hxy, hyx, hyy.
TAP_NAMES = ("hxx", "hxy", "hyx", "hyy")


# Rounding and saturation

def rnd(value, shift):
    """Round half up by an arithmetic right shift (shift >= 1)."""
    if shift < 1:
        raise ValueError("shift must be at least 1")
    if isinstance(value, np.ndarray):
        return (value + (1 << (shift - 1))) >> shift
    return (int(value) + (1 << (shift - 1))) >> shift


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if isinstance(value, np.ndarray):
        return np.clip(value, low, high)
    return min(max(int(value), low), high)


def cmul(a, b):
    re = a[..., 0] * b[..., 0] - a[..., 1] * b[..., 1]
    im = a[..., 0] * b[..., 1] + a[..., 1] * b[..., 0]
    return np.stack((re, im), axis=-1)


def conj(a):
    return np.stack((a[..., 0], -a[..., 1]), axis=-1)


def times_j(a):
    return np.stack((-a[..., 1], a[..., 0]), axis=-1)


def complex_int(values):
    """Float or Python complex values to a complex integer array (no rounding)."""
    values = np.asarray(values)
    return np.stack((values.real, values.imag), axis=-1).astype(np.int64)


def to_complex(values):
    values = np.asarray(values)
    return values[..., 0] + 1j * values[..., 1]


# Twiddles and digit reversal

def _twiddles():
    angle = 2.0 * np.pi * np.arange(POINTS) / POINTS
    re = np.floor(16384.0 * np.cos(angle) + 0.5)
    im = np.floor(-16384.0 * np.sin(angle) + 0.5)
    return np.stack((re, im), axis=-1).astype(np.int64)


TWIDDLE = _twiddles()


def digrev4(index):
    """Reverse the four base-4 digits of an 8-bit index."""
    index = int(index)
    return ((index & 3) << 6) | (((index >> 2) & 3) << 4) | (((index >> 4) & 3) << 2) | (index >> 6)


DIGREV = np.array([digrev4(p) for p in range(POINTS)], dtype=np.int64)


def _broadcast_twiddle(twiddle, ndim):
    return twiddle.reshape((twiddle.shape[0],) + (1,) * (ndim - 2) + (2,))


# Transforms
#
# Points run along axis 0 (256 positions); any further axes (polarization,
# batch) come before the final (re, im) axis.

def forward_stage(data, stage):
    """One radix-4 DIF stage (0 to 3) of the forward transform, in place order."""
    data = np.array(data, dtype=np.int64)
    span = POINTS >> (2 * stage)
    quarter = span // 4
    stride = POINTS // span
    group, offset = np.meshgrid(np.arange(0, POINTS, span), np.arange(quarter), indexing="ij")
    first = (group + offset).ravel()
    offset = offset.ravel()

    a = data[first]
    b = data[first + quarter]
    c = data[first + 2 * quarter]
    d = data[first + 3 * quarter]

    t0 = a + c
    t1 = a - c
    t2 = b + d
    t3 = b - d
    outputs = (t0 + t2, t1 - times_j(t3), t0 - t2, t1 + times_j(t3))

    for m, y in enumerate(outputs):
        twiddle = _broadcast_twiddle(TWIDDLE[(m * offset * stride) % POINTS], data.ndim)
        data[first + m * quarter] = sat(rnd(cmul(y, twiddle), 15), 16)
    return data


def forward_transform(points):
    """Radix-4 DIF, natural input; position p holds bin digrev4(p), scale DFT/16."""
    data = np.array(points, dtype=np.int64)
    for stage in range(4):
        data = forward_stage(data, stage)
    return data


def inverse_stage(data, stage):
    """One radix-4 DIT stage (0 to 3) of the inverse transform, in place order."""
    data = np.array(data, dtype=np.int64)
    span = 4 << (2 * stage)
    quarter = span // 4
    stride = POINTS // span
    group, offset = np.meshgrid(np.arange(0, POINTS, span), np.arange(quarter), indexing="ij")
    first = (group + offset).ravel()
    offset = offset.ravel()

    rotated = []
    for m in range(1, 4):
        twiddle = conj(_broadcast_twiddle(TWIDDLE[(m * offset * stride) % POINTS], data.ndim))
        rotated.append(rnd(cmul(data[first + m * quarter], twiddle), 14))
    a = data[first]
    b, c, d = rotated

    t0 = a + c
    t1 = a - c
    t2 = b + d
    t3 = b - d
    outputs = (t0 + t2, t1 + times_j(t3), t0 - t2, t1 - times_j(t3))

    for m, y in enumerate(outputs):
        data[first + m * quarter] = sat(rnd(y, 1), 16)
    return data


def inverse_transform(points):
    """Radix-4 DIT, digit-reversed input, natural output, scale IDFT/16."""
    data = np.array(points, dtype=np.int64)
    for stage in range(4):
        data = inverse_stage(data, stage)
    return data


def natural_order(stored):
    """Storage order (position p = bin digrev4(p)) to natural bin order, or back."""
    return np.asarray(stored)[DIGREV]


# Bank mapping

def bank_and_row(word):
    """Bank and row of block word w (points 2w, 2w+1) within a block slot."""
    point = 2 * int(word)
    d0 = point & 3
    d1 = (point >> 2) & 3
    d2 = (point >> 4) & 3
    d3 = (point >> 6) & 3
    bank = (d3 + d2 + d1 + 2 * (d0 >> 1)) % 4
    row = (d3 << 3) | (d2 << 1) | (d0 >> 1)
    return bank, row


# Front end

def front_end(stokes, offsets, combine, beat):
    """Stokes samples (n, 4) to fields (n, 4) = X.re, X.im, Y.re, Y.im, 16-bit."""
    stokes = np.asarray(stokes, dtype=np.int64)
    offsets = np.asarray(offsets, dtype=np.int64)
    combine = np.asarray(combine, dtype=np.int64)
    beat = np.asarray(beat, dtype=np.int64)

    centred = stokes - offsets
    estimate = sat(rnd(centred @ combine.T, 6), 16)

    f0, f1, f2, f3 = (estimate[:, j] for j in range(4))
    products = np.stack((f0 * f0 + f1 * f1,
                         f2 * f2 + f3 * f3,
                         f0 * f2 + f1 * f3,
                         f1 * f2 - f0 * f3), axis=1)
    beat_terms = sat(rnd(products, 15), 16)

    correction = rnd(beat_terms @ beat.T, 10)
    return sat(estimate - correction, 16)


def fields_to_points(fields):
    """(n, 4) front-end fields to (n, 2, 2): sample, polarization (X, Y), (re, im)."""
    return np.asarray(fields, dtype=np.int64).reshape(-1, 2, 2)


# Bin unit

def bin_unit(bins, taps, disp):
    """bins (256, 2, 2) natural order; taps (256, 4, 2) Q2.10; disp (256, 2) Q2.14.

    Returns V (dispersion-compensated spectrum) and O (MIMO output), both (256, 2, 2).
    """
    bins = np.asarray(bins, dtype=np.int64)
    taps = np.asarray(taps, dtype=np.int64)
    disp = np.asarray(disp, dtype=np.int64)

    compensated = sat(rnd(cmul(disp[:, None, :], bins), 14), 16)
    vx = compensated[:, 0]
    vy = compensated[:, 1]

    ox = sat(rnd(cmul(taps[:, 0], vx) + cmul(taps[:, 1], vy), 10), 16)
    oy = sat(rnd(cmul(taps[:, 2], vx) + cmul(taps[:, 3], vy), 10), 16)
    return compensated, np.stack((ox, oy), axis=1)


def equalize_block(points, taps, disp):
    """One overlap-save block (256, 2, 2) to its kept half (128, 2, 2) and V."""
    spectrum = natural_order(forward_transform(points))
    compensated, output = bin_unit(spectrum, taps, disp)
    result = inverse_transform(natural_order(output))
    return result[HALF:], compensated


# Merge rounding

def merge_round(results):
    """16-bit results to the 10-bit equalized output."""
    return sat(rnd(np.asarray(results, dtype=np.int64), 4), 10)


# Training

def slicer(results, spacing, qam16):
    """Decision per component of the 16-bit results."""
    results = np.asarray(results, dtype=np.int64)
    spacing = int(spacing)
    if qam16:
        return np.where(results >= 2 * spacing, 3 * spacing,
                        np.where(results >= 0, spacing,
                                 np.where(results >= -2 * spacing, -spacing, -3 * spacing)))
    return np.where(results >= 0, spacing, -spacing)


def slicer_error(results, spacing, qam16):
    results = np.asarray(results, dtype=np.int64)
    return sat(slicer(results, spacing, qam16) - results, 16)


def error_transform(errors):
    """Errors (128, 2, 2) to E (256, 2, 2) in natural bin order."""
    block = np.zeros((POINTS,) + np.shape(errors)[1:], dtype=np.int64)
    block[HALF:] = errors
    return natural_order(forward_transform(block))


def gradient(error_spectrum, compensated):
    """Per bin g = E V^H for the four taps, (256, 4, 2) full precision."""
    ex = error_spectrum[:, 0]
    ey = error_spectrum[:, 1]
    vx = conj(compensated[:, 0])
    vy = conj(compensated[:, 1])
    return np.stack((cmul(ex, vx), cmul(ex, vy), cmul(ey, vx), cmul(ey, vy)), axis=1)


def master_update(master, step_gradient, step):
    return sat(np.asarray(master, dtype=np.int64) + rnd(step_gradient, step), 16)


def broadcast_taps(master):
    return sat(rnd(np.asarray(master, dtype=np.int64), 4), 12)


def master_from_taps(taps):
    return np.asarray(taps, dtype=np.int64) << 4


# Register settings

@dataclass
class Settings:
    offsets: list = field(default_factory=lambda: [0, 0, 0, 0])
    combine: list = field(default_factory=lambda: (1024 * np.eye(4, dtype=np.int64)).tolist())
    beat: list = field(default_factory=lambda: [[0] * 4 for _ in range(4)])
    spacing: int = 0x1000
    qam16: bool = False
    step: int = 16
    lanes: int = 0xF
    train: bool = False

    def register_writes(self):
        """Register writes (address, data) to apply before traffic, CONTROL last."""
        writes = []
        for i in range(4):
            writes.append((0x010 + i, self.offsets[i] & 0x3FF))
        for j in range(4):
            for i in range(4):
                writes.append((0x020 + 4 * j + i, self.combine[j][i] & 0xFFF))
        for j in range(4):
            for k in range(4):
                writes.append((0x030 + 4 * j + k, self.beat[j][k] & 0xFFF))
        writes.append((0x003, (self.spacing & 0xFFFF) | (int(self.qam16) << 16)))
        writes.append((0x002, self.step & 0x1F))
        writes.append((0x001, (self.lanes & 0xF) | (int(self.train) << 4)))
        return writes


# Dealing

@dataclass
class Word:
    data: int
    old: bool
    new: bool
    train: bool
    last: bool
    segment: int


def deal_lanes(block_count, lane_masks):
    """Lane of every dealt block; lane_masks[b] is the enable mask sampled for block b."""
    lanes = []
    previous = None
    for block in range(block_count):
        mask = lane_masks[block] if isinstance(lane_masks, (list, tuple)) else lane_masks
        enabled = [lane for lane in range(LANES) if (mask >> lane) & 1]
        if not enabled:
            raise ValueError(f"no lane enabled for block {block}")
        later = [lane for lane in enabled if previous is not None and lane > previous]
        chosen = later[0] if later else enabled[0]
        lanes.append(chosen)
        previous = chosen
    return lanes


def training_blocks(block_count, train, skipped=()):
    """Blocks marked for training; skipped lists blocks whose data reached the
    training unit while the previous update still read its errors and spectrum."""
    if not train:
        return set()
    return {b for b in range(0, block_count, TRAINING_INTERVAL) if b not in skipped}


def pack_word(pair):
    """Two points (2, 2, 2) of both polarizations to a 128-bit word."""
    value = 0
    for index, component in enumerate(np.asarray(pair, dtype=np.int64).reshape(-1)):
        value |= (int(component) & 0xFFFF) << (16 * index)
    return value


def bank_words(points):
    """Block (256, 2, 2) in position order to the words of one slot, [bank][row]."""
    points = np.asarray(points, dtype=np.int64)
    banks = [[0] * (POINTS // 8) for _ in range(4)]
    for word in range(POINTS // 2):
        bank, row = bank_and_row(word)
        banks[bank][row] = pack_word(points[2 * word:2 * word + 2])
    return banks


def unpack_word(value, points=2):
    components = []
    for index in range(4 * points):
        component = (value >> (16 * index)) & 0xFFFF
        components.append(component - 0x10000 if component & 0x8000 else component)
    return np.array(components, dtype=np.int64).reshape(points, 2, 2)


def deal(points, lane_masks=0xF, train_marks=()):
    """Word streams for the four partition ports.

    points is the (n, 2, 2) field stream (whole segments). Returns one list of
    Word per lane, in port order, and the lane of every dealt block.
    """
    points = np.asarray(points, dtype=np.int64)
    segment_count = len(points) // HALF
    lanes = deal_lanes(segment_count, lane_masks)
    streams = [[] for _ in range(LANES)]
    for segment in range(segment_count):
        old_lane = lanes[segment]
        new_lane = lanes[segment - 1] if segment > 0 else None
        for word in range(WORDS_PER_SEGMENT):
            start = segment * HALF + 2 * word
            data = pack_word(points[start:start + 2])
            last = word == WORDS_PER_SEGMENT - 1
            train = segment in train_marks
            if new_lane is not None and new_lane != old_lane:
                streams[new_lane].append(Word(data, False, True, False, last, segment))
            streams[old_lane].append(Word(data, True, new_lane == old_lane, train, last, segment))
    return streams, lanes


# Cluster

@dataclass
class ClusterResult:
    fields: np.ndarray
    results: np.ndarray
    compensated: np.ndarray
    output: np.ndarray


def run_cluster(settings, taps, disp, stokes):
    """Stokes stream (n, 4) to the equalized output with fixed taps.

    Block b covers segments b and b+1 and yields the samples of segment b+1,
    so segment 0 never reaches the output.
    """
    fields = front_end(stokes, settings.offsets, settings.combine, settings.beat)
    points = fields_to_points(fields)
    segment_count = len(points) // HALF
    results = []
    compensated = []
    for block in range(segment_count - 1):
        kept, spectrum = equalize_block(points[block * HALF:block * HALF + POINTS], taps, disp)
        results.append(kept)
        compensated.append(spectrum)
    results = np.array(results, dtype=np.int64).reshape(-1, HALF, 2, 2)
    compensated = np.array(compensated, dtype=np.int64).reshape(-1, POINTS, 2, 2)
    output = merge_round(results.reshape(-1, 2, 2)).reshape(-1, 4)
    return ClusterResult(fields, results, compensated, output)


def training_update(settings, master, cluster, block):
    """One update of the master taps from training block `block` of a cluster run.

    Returns the new master taps (256, 4, 2) Q2.14 and the broadcast taps Q2.10.
    """
    errors = slicer_error(cluster.results[block], settings.spacing, settings.qam16)
    error_spectrum = error_transform(errors)
    step_gradient = gradient(error_spectrum, cluster.compensated[block])
    updated = master_update(master, step_gradient, settings.step)
    return updated, broadcast_taps(updated)


# Workload generators

def signed_bins():
    k = np.arange(POINTS)
    return np.where(k < HALF, k, k - POINTS)


def dispersion_response(beta, delay=64):
    """D(k) = exp(-j beta kk^2) exp(-j 2 pi k delay / 256) in Q2.14, (256, 2)."""
    k = np.arange(POINTS)
    kk = signed_bins()
    angle = -(beta * kk.astype(np.float64) ** 2) - 2.0 * np.pi * k * delay / POINTS
    re = np.floor(16384.0 * np.cos(angle) + 0.5)
    im = np.floor(16384.0 * np.sin(angle) + 0.5)
    return np.stack((re, im), axis=-1).astype(np.int64)


def identity_taps():
    taps = np.zeros((POINTS, 4, 2), dtype=np.int64)
    taps[:, 0, 0] = 1024
    taps[:, 3, 0] = 1024
    return taps


def rotation_taps(jones):
    """Constant taps from a 2x2 complex matrix [[hxx, hxy], [hyx, hyy]], Q2.10."""
    jones = np.asarray(jones, dtype=np.complex128).reshape(4)
    quantized = np.floor(1024.0 * jones.real + 0.5) + 1j * np.floor(1024.0 * jones.imag + 0.5)
    return np.broadcast_to(complex_int(quantized), (POINTS, 4, 2)).copy()


def jones_rotation(angle, phase):
    """Unitary polarization rotation by `angle` with a differential `phase`."""
    c = np.cos(angle)
    s = np.sin(angle)
    e = np.exp(1j * phase)
    return np.array([[c * e, -s], [s, c * np.conj(e)]])


def symbols(rng, count, qam16):
    levels = np.array([-3, -1, 1, 3]) if qam16 else np.array([-1, 1])
    return rng.choice(levels, size=(count, 2)) + 1j * rng.choice(levels, size=(count, 2))


def stokes_stimulus(rng, segments, amplitude, settings, beta=0.0, jones=None, qam16=False, noise=0):
    """Four 10-bit Stokes-like components whose equalized output is the symbols.

    The X and Y symbols (scaled so that the 16-bit results sit at `amplitude`
    per level) pass a channel that is the inverse of the equalizer: the
    dispersion exp(+j beta kk^2) and the inverse of `jones`. The first-order beat
    terms that the front end subtracts are added back, and the result is mapped
    through the inverse of the combination matrix and shifted by the offsets.
    Uniform integer noise of up to `noise` LSB is added to each component.
    Returns the stimulus (n, 4) and the symbols (n, 2) (complex levels).
    """
    count = segments * HALF
    guard = POINTS
    sent = symbols(rng, count + 2 * guard, qam16)
    field_values = amplitude * sent

    frequency = np.fft.fftfreq(len(field_values)) * POINTS
    channel = np.exp(1j * beta * frequency ** 2)
    field_values = np.fft.ifft(np.fft.fft(field_values, axis=0) * channel[:, None], axis=0)
    if jones is not None:
        field_values = field_values @ np.linalg.inv(np.asarray(jones)).T
    field_values = field_values[guard:guard + count]
    sent = sent[guard:guard + count]

    x = field_values[:, 0]
    y = field_values[:, 1]
    beat_terms = np.stack((np.abs(x) ** 2, np.abs(y) ** 2,
                           (x * np.conj(y)).real, (x * np.conj(y)).imag), axis=1) / 32768.0
    components = np.stack((x.real, x.imag, y.real, y.imag), axis=1)
    components = components + beat_terms @ (np.asarray(settings.beat, dtype=np.float64).T / 1024.0)

    combine = np.asarray(settings.combine, dtype=np.float64) / 1024.0
    centred = components @ np.linalg.inv(combine).T / 16.0
    stokes = np.floor(centred + 0.5).astype(np.int64) + np.asarray(settings.offsets, dtype=np.int64)
    if noise:
        stokes = stokes + rng.integers(-noise, noise + 1, size=stokes.shape)
    return np.clip(stokes, -512, 511), sent
