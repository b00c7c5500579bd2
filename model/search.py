"""Bit-exact model of the search unit.

Every figure is an integer (numpy int64 or Python int) equal to the RTL value
of the same name. Shifts are arithmetic, so a right shift rounds towards minus
infinity.
"""

import numpy as np

try:
    from . import sidelink
except ImportError:
    import sidelink

WINDOW = 128
SEGMENT = 16
SEGMENTS = WINDOW // SEGMENT
HALF = SEGMENT // 2
HALVES = WINDOW // HALF
ROOTS = (26, 37)
INDEX_MASK = (1 << 24) - 1

# round(127 cos(2 pi k / 32)) and round(127 sin(2 pi k / 32))
COSINE = (127, 125, 117, 106, 90, 71, 49, 25, 0, -25, -49, -71, -90, -106, -117, -125,
          -127, -125, -117, -106, -90, -71, -49, -25, 0, 25, 49, 71, 90, 106, 117, 125)
SINE = COSINE[24:] + COSINE[:24]

CORRELATION_SHIFT = 8
METRIC_SHIFT = 10
METRIC_MAX = 0xFFFF

# lanes with |h| from SPLIT_OFFSET rotate each half segment, the others whole segments
SPLIT_OFFSET = 4

PEAK_SPAN = 64
REPEAT_OFFSETS = (136, 137, 138)
BLOCKER_DEPTH = 8
PENDING_DEPTH = 2
HOLD_SPAN = 256

# the pulses of an evaluation come 36 + (BIN_LANES + 1) / 2 cycles after its sample
PULSE_BASE = 36


def reference_waveform(root):
    """Useful part of the PSSS symbol at 1.92 Msps, half-subcarrier shift included."""
    n = np.arange(WINDOW)
    subcarrier = np.arange(sidelink.SYNC_LENGTH) + sidelink.SYNC_FIRST_SUBCARRIER - 36 + 0.5
    phase = 2 * np.pi * np.outer(n, subcarrier) / WINDOW
    return np.exp(1j * phase) @ sidelink.psss(root)


def reference_taps(root):
    """Tap signs (re, im) of window samples 0..127, each +1 or -1.

    Sample 64 is exactly zero for both roots. A component below 1e-6 of the
    peak magnitude is float residue of such a zero and takes the sign +1.
    """
    x = reference_waveform(root)
    floor = -1e-6 * np.max(np.abs(x))
    tap_re = np.where(x.real < floor, -1, 1).astype(np.int64)
    tap_im = np.where(x.imag < floor, -1, 1).astype(np.int64)
    return tap_re, tap_im


TAPS = tuple(reference_taps(root) for root in ROOTS)


def lane_offsets(bin_lanes):
    if bin_lanes % 2 == 0 or not 5 <= bin_lanes <= 13:
        raise ValueError(f"BIN_LANES {bin_lanes} is not an odd value from 5 to 13")
    half = (bin_lanes - 1) // 2
    return np.arange(-half, half + 1, dtype=np.int64)


def minimum_spacing(bin_lanes):
    """Cycles from a sample that starts an evaluation to the first sample that does not overrun it."""
    lane_offsets(bin_lanes)
    return PULSE_BASE + (bin_lanes + 1) // 2


def first_overrun(samples, bin_lanes):
    """Position in a run of the first sample that comes while the one before is still evaluated.

    Only samples from the 128th after a flush start an evaluation, so the first
    position that can overrun is 128. Samples without a cycle never overrun.
    """
    spacing = minimum_spacing(bin_lanes)
    for position in range(WINDOW, len(samples)):
        previous = samples[position - 1]
        sample = samples[position]
        if len(previous) > 4 and len(sample) > 4 and sample[4] - previous[4] < spacing:
            return position
    return None


def rotation_tables(bin_lanes):
    """COSINE and SINE entries of each lane (rows) for each half segment (columns)."""
    offsets = lane_offsets(bin_lanes)
    halves = np.arange(HALVES)
    split = np.abs(offsets)[:, None] >= SPLIT_OFFSET
    k = np.where(split, np.outer(offsets, halves), np.outer(offsets, halves - halves % 2)) % len(COSINE)
    return np.array(COSINE, dtype=np.int64)[k], np.array(SINE, dtype=np.int64)[k]


def half_sums(window_i, window_q, root_index):
    """H[j] as (re, im), shape (windows, 16), from windows of shape (windows, 128)."""
    tap_re, tap_im = TAPS[root_index]
    a = window_i.reshape(-1, HALVES, HALF)
    b = window_q.reshape(-1, HALVES, HALF)
    s = tap_re.reshape(HALVES, HALF)
    t = tap_im.reshape(HALVES, HALF)
    real = np.sum(a * s + b * t, axis=2)
    imag = np.sum(b * s - a * t, axis=2)
    return real, imag


def lane_sums(window_i, window_q, bin_lanes):
    """C as (re, im), shape (windows, 2 roots, BIN_LANES)."""
    cosine, sine = rotation_tables(bin_lanes)
    real = []
    imag = []
    for root_index in range(len(ROOTS)):
        s_re, s_im = half_sums(window_i, window_q, root_index)
        real.append(s_re @ cosine.T + s_im @ sine.T)
        imag.append(s_im @ cosine.T - s_re @ sine.T)
    return np.stack(real, axis=1), np.stack(imag, axis=1)


def powers(window_i, window_q, bin_lanes):
    """P = (C_re >> 8)^2 + (C_im >> 8)^2, shape (windows, 2, BIN_LANES)."""
    real, imag = lane_sums(window_i, window_q, bin_lanes)
    real = real >> CORRELATION_SHIFT
    imag = imag >> CORRELATION_SHIFT
    return real * real + imag * imag


def energies(window_i, window_q):
    return np.sum(window_i * window_i + window_q * window_q, axis=1)


def metric(power, energy):
    """M = min(65535, floor(P * 2^10 / E)), and 0 for an empty window."""
    if energy == 0:
        return 0
    return min(METRIC_MAX, (int(power) << METRIC_SHIFT) // int(energy))


class Evaluation:
    """The figures of one window."""

    def __init__(self, power, energy, start_index):
        self.power = power
        self.energy = int(energy)
        self.start_index = start_index
        best = int(np.argmax(power))
        self.root, self.lane = divmod(best, power.shape[1])
        self.metric = metric(power[self.root, self.lane], self.energy)

    def lane_metric(self, root, lane):
        return metric(self.power[root, lane], self.energy)


class Selection:
    """Candidate selection, repeat check and confirmation hold, from one flush to the next."""

    def __init__(self, bin_lanes):
        self.bin_lanes = bin_lanes
        self.position = 0
        self.blockers = []
        self.tentative = None
        self.pending = []
        self.held = None

    def step(self, evaluation, threshold):
        """Take one evaluated window; return (candidate, confirmation)."""
        confirmation = self.hold(self.repeat_check(evaluation, threshold))
        candidate = self.select(evaluation, threshold)
        self.position += 1
        return candidate, confirmation

    def hold(self, checked):
        """Keep the checked candidate of largest score and emit it HOLD_SPAN windows after the first."""
        if checked is not None:
            if self.held is None:
                self.held = dict(checked, held=self.position)
            elif checked["score"] > self.held["score"]:
                self.held = dict(checked, held=self.held["held"])
        if self.held is not None and self.position - self.held["held"] == HOLD_SPAN:
            emitted = self.held
            self.held = None
            return emitted
        return None

    def repeat_check(self, evaluation, threshold):
        """The oldest candidate if its repeat is seen in this window, with its score."""
        if not self.pending:
            return None
        head = self.pending[0]
        distance = self.position - head["position"]
        if distance in REPEAT_OFFSETS:
            lanes = range(max(0, head["lane"] - 1), min(self.bin_lanes - 1, head["lane"] + 1) + 1)
            repeat = max(evaluation.lane_metric(head["root"], lane) for lane in lanes)
            if repeat >= threshold:
                self.pending.pop(0)
                return dict(head, score=head["metric"] + repeat)
        if distance >= REPEAT_OFFSETS[-1]:
            self.pending.pop(0)
        return None

    def select(self, evaluation, threshold):
        value = evaluation.metric

        # expire the blocker from 65 windows back
        while self.blockers and self.blockers[0][1] < self.position - PEAK_SPAN:
            self.blockers.pop(0)
        bound = self.blockers[0][0] if self.blockers else -1

        candidate = None
        if value >= threshold and value > bound:
            self.tentative = {
                "root": evaluation.root,
                "lane": evaluation.lane,
                "index": evaluation.start_index,
                "metric": value,
                "position": self.position,
            }
        elif self.tentative and self.position - self.tentative["position"] == PEAK_SPAN:
            candidate = self.tentative
            self.tentative = None
            if len(self.pending) >= PENDING_DEPTH:
                raise RuntimeError("more than two candidates wait for their repeat check")
            self.pending.append(candidate)

        # keep the blockers strictly decreasing; a full list extends its last entry
        if value >= threshold:
            while self.blockers and self.blockers[-1][0] <= value:
                self.blockers.pop()
            if len(self.blockers) < BLOCKER_DEPTH:
                self.blockers.append((value, self.position))
            else:
                self.blockers[-1] = (self.blockers[-1][0], self.position)
        return candidate


def evaluate_run(samples, bin_lanes):
    """Pulses of the evaluated windows of one run, in the order of run()."""
    observed = []
    if len(samples) < WINDOW:
        return observed
    values = np.array([sample[:2] for sample in samples], dtype=np.int64)
    if values.min() < -8 or values.max() > 7:
        raise ValueError("search samples are 4-bit signed")
    windows = np.lib.stride_tricks.sliding_window_view(values, WINDOW, axis=0)
    window_i = np.ascontiguousarray(windows[:, 0, :])
    window_q = np.ascontiguousarray(windows[:, 1, :])
    power = powers(window_i, window_q, bin_lanes)
    energy = energies(window_i, window_q)

    selection = Selection(bin_lanes)
    for offset in range(len(windows)):
        index, threshold = samples[offset + WINDOW - 1][2:4]
        start = (index - (WINDOW - 1)) & INDEX_MASK
        evaluation = Evaluation(power[offset], energy[offset], start)
        candidate, confirmation = selection.step(evaluation, threshold)
        if confirmation is not None:
            observed.append(
                (
                    "confirm",
                    index,
                    confirmation["root"],
                    confirmation["lane"],
                    confirmation["index"],
                    confirmation["metric"],
                )
            )
        if candidate is not None:
            observed.append(("candidate", index))
    return observed


def run(events, bin_lanes):
    """What the ports show for a list of events.

    An event is ("flush",) or ("sample", i, q, index, threshold), to which a
    sample can add the clk_core cycle in which it reaches the search. The
    result lists ("candidate", index) for each candidate_valid pulse and
    ("confirm", index, root, lane, confirm_index, metric) for each
    confirm_valid pulse, in the order of the samples whose evaluation gave
    them, with index the dec_index of that sample. A confirmation is listed
    before a candidate of the same sample.

    A sample that comes less than minimum_spacing() cycles after one that
    started an evaluation is an overrun, listed as ("overrun", index) after
    the pulses of the samples before the one that it overran. The pulses of
    that evaluation and of every later sample up to the next flush are
    undefined and are not listed.
    """
    lane_offsets(bin_lanes)
    runs = [[]]
    for event in events:
        if event[0] == "flush":
            runs.append([])
        else:
            runs[-1].append(event[1:])

    observed = []
    for samples in runs:
        overrun = first_overrun(samples, bin_lanes)
        if overrun is None:
            observed.extend(evaluate_run(samples, bin_lanes))
        else:
            observed.extend(evaluate_run(samples[:overrun - 1], bin_lanes))
            observed.append(("overrun", samples[overrun][2]))
    return observed
