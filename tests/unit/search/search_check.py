#!/usr/bin/env python3
"""Stimulus, expected port events and the comparison for the search testbench."""

import argparse
import cmath
import json
import math
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model import front_end, search, sidelink, transmitter  # noqa: E402

RATE = 1.92e6
LANE_SPACING = 7500.0
SAMPLE_KIND = 0
FLUSH_KIND = 1
FLUSH_WITH_SAMPLE_KIND = 2
RESET_KIND = 3


def latency(bin_lanes):
    """Cycles from dec_valid to the candidate and confirm pulses."""
    return 36 + (bin_lanes + 1) // 2


def four_bit(samples, rms):
    """Scale to the given RMS per component, round half up, saturate to -8..7."""
    scale = rms / math.sqrt(np.mean(np.abs(samples) ** 2) / 2)
    in_phase = np.clip(np.floor(samples.real * scale + 0.5), -8, 7).astype(np.int64)
    quadrature = np.clip(np.floor(samples.imag * scale + 0.5), -8, 7).astype(np.int64)
    return in_phase, quadrature


def decimated_subframe(n_id, payload, offset_hz, phase, seed, level, search_shift=6):
    """Decimated index of the first sample, and the 4-bit samples of one subframe through the front end.

    The subframe starts at decimated index 600 at level LSB RMS, with 10 LSB
    RMS of noise per raw sample.
    """
    rng = np.random.default_rng(seed)
    length = 8 * 2700
    samples = transmitter.subframe(n_id, payload, length, 8 * 600)
    samples = transmitter.apply_channel(samples, offset_hz, level * cmath.exp(1j * phase))
    samples = samples + transmitter.noise(length, 100.0, rng)
    in_phase, quadrature = transmitter.quantize(samples, level=1.0)
    outputs = front_end.process(list(zip(in_phase.tolist(), quadrature.tolist())), 0, search_shift)
    search_i = np.array([output[3] for output in outputs], dtype=np.int64)
    search_q = np.array([output[4] for output in outputs], dtype=np.int64)
    return outputs[0][0], search_i, search_q


# subframes whose primary symbols have a confirmed alias or a broadcast-channel
# symbol before them: BIN_LANES, N_ID_SL, payload, offset, phase, noise seed, level
ALIASED = (
    (5, 296, 0x6E9299E6E864, 6543.0, 0.0, 2, 300.0),
    (9, 67, 0x42C42AB4892B, -15000.0, 4.421521280306601, 125262543, 300.0),
    (13, 171, 0x4D93887AD104, 42394.5, 1.7493997150940617, 772526012, 300.0),
    (13, 47, 0xE906CCDB69DF, -7015.0, 3.860931180978389, 1049194266, 300.0),
)


def received(rng, length, start, n_id, offset_hz, snr_db):
    payload = int(rng.integers(0, 1 << 48))
    samples = transmitter.subframe(n_id, payload, length, start, fs=RATE)
    samples = transmitter.apply_channel(samples, offset_hz, 1.0, fs=RATE)
    power = 10 ** (-snr_db / 10) * RATE / transmitter.OCCUPIED_BANDWIDTH
    return samples + transmitter.noise(length, power, rng)


class Stimulus:
    def __init__(self, first_index):
        self.lines = []
        self.index = first_index
        self.truth = []

    def flush(self, idle, with_sample=False):
        kind = FLUSH_WITH_SAMPLE_KIND if with_sample else FLUSH_KIND
        self.lines.append((kind, idle, 0, 0, self.index, 0))
        if with_sample:
            self.index = (self.index + 1) & search.INDEX_MASK

    def reset(self, idle):
        self.lines.append((RESET_KIND, idle, 0, 0, self.index, 0))

    def samples(self, in_phase, quadrature, threshold, spacing):
        for sample_i, sample_q, gap in zip(in_phase, quadrature, spacing):
            self.lines.append((SAMPLE_KIND, int(gap) - 1, int(sample_i), int(sample_q), self.index, threshold))
            self.index = (self.index + 1) & search.INDEX_MASK

    def expect(self, start, root, lane, first_of=0):
        """A confirmation that must appear: PSSS useful part at start, root and lane.

        With first_of, it must also be the first confirmation of the next
        first_of samples.
        """
        self.truth.append([(self.index + start + 147) & search.INDEX_MASK, root, lane, self.index, first_of])


def best_metrics(in_phase, quadrature, bin_lanes):
    values = np.stack([in_phase, quadrature], axis=1)
    windows = np.lib.stride_tricks.sliding_window_view(values, search.WINDOW, axis=0)
    window_i = np.ascontiguousarray(windows[:, 0, :])
    window_q = np.ascontiguousarray(windows[:, 1, :])
    power = search.powers(window_i, window_q, bin_lanes).reshape(len(window_i), -1).max(axis=1)
    energy = search.energies(window_i, window_q)
    return [search.metric(p, e) for p, e in zip(power, energy)]


def falling_run(metrics, first, last, length, step):
    """Windows first..last with the longest run of metrics falling by at least step."""
    run = {}
    for window in range(first, last + 1):
        run[window] = [window]
        for earlier in range(first, window):
            if metrics[earlier] >= metrics[window] + step and len(run[earlier]) + 1 > len(run[window]):
                run[window] = run[earlier] + [window]
    best = max(run.values(), key=len)
    return best[:length] if len(best) >= length else None


def overflow_case(bin_lanes, rng):
    """Noise whose thresholds let nine falling metrics into the blocker list.

    The ninth merges into the eighth, which then blocks a later window that an
    unbounded list would let through. Every other window has the threshold
    0xFFFF, which noise does not reach.
    """
    depth = search.BLOCKER_DEPTH
    while True:
        in_phase, quadrature = four_bit(transmitter.noise(search.WINDOW + 300, 1.0, rng), 2.5)
        metrics = best_metrics(in_phase, quadrature, bin_lanes)
        chosen = falling_run(metrics, 0, 40, depth, 50)
        if chosen is None:
            continue
        ninth = [w for w in range(chosen[-1] + 10, chosen[0] + 65) if metrics[w] < metrics[chosen[-1]] - 300]
        if not ninth:
            continue
        low, high = metrics[ninth[-1]], metrics[chosen[-1]]
        later = [w for w in range(chosen[-1] + 65, ninth[-1] + 65) if low < metrics[w] <= high]
        if later:
            break
    thresholds = np.full(len(metrics), 0xFFFF)
    thresholds[chosen + [ninth[-1], later[0]]] = 1
    return in_phase, quadrature, thresholds


def build(bin_lanes, seed):
    rng = np.random.default_rng(seed)
    half = (bin_lanes - 1) // 2
    stimulus = Stimulus(first_index=(1 << 24) - 900)

    # high edge, root 37, through the index wrap
    offset = half * LANE_SPACING - 1500.0
    stimulus.expect(300, 1, bin_lanes - 1)
    in_phase, quadrature = four_bit(received(rng, 2400, 300, 200, offset, 8.0), 2.5)
    stimulus.samples(in_phase, quadrature, 0x3000, np.full(2400, 60))

    # low edge, root 26, near the sensitivity limit, uneven spacing
    stimulus.flush(80)
    offset = -half * LANE_SPACING + 2000.0
    stimulus.expect(250, 0, 0)
    in_phase, quadrature = four_bit(received(rng, 2300, 250, 17, offset, 2.0), 2.5)
    stimulus.samples(in_phase, quadrature, 0x2400, rng.integers(56, 65, 2300))

    # strong signal at the low edge, where neighbouring lanes peak early
    stimulus.flush(80)
    stimulus.expect(200, 1, 0)
    in_phase, quadrature = four_bit(received(rng, 2200, 200, 301, -half * LANE_SPACING, 25.0), 3.0)
    stimulus.samples(in_phase, quadrature, 0x3000, np.full(2200, 56))

    # noise alone with a low threshold, so the blocker list fills and merges
    stimulus.flush(80)
    in_phase, quadrature = four_bit(transmitter.noise(2000, 1.0, rng), 2.5)
    stimulus.samples(in_phase, quadrature, 0x0700, np.full(2000, 56))

    # a full blocker list; thresholds change from sample to sample
    stimulus.flush(80)
    in_phase, quadrature, thresholds = overflow_case(bin_lanes, rng)
    stimulus.samples(in_phase[:search.WINDOW - 1], quadrature[:search.WINDOW - 1], 0xFFFF, np.full(search.WINDOW - 1, 60))
    for offset, level in enumerate(thresholds):
        sample = search.WINDOW - 1 + offset
        stimulus.samples(in_phase[sample:sample + 1], quadrature[sample:sample + 1], int(level), [60])

    # empty windows and a zero threshold
    stimulus.flush(80)
    stimulus.samples(np.zeros(200, dtype=np.int64), np.zeros(200, dtype=np.int64), 0, np.full(200, 57))
    in_phase, quadrature = four_bit(transmitter.noise(300, 1.0, rng), 1.0)
    stimulus.samples(in_phase, quadrature, 0, np.full(300, 57))

    # flushes and a reset: between a candidate and its repeat, inside evaluations, with a sample
    stimulus.flush(80)
    in_phase, quadrature = four_bit(received(rng, 580, 200, 50, 3000.0, 10.0), 2.5)
    stimulus.samples(in_phase, quadrature, 0x3000, np.full(580, 60))
    stimulus.flush(20)
    in_phase, quadrature = four_bit(transmitter.noise(300, 1.0, rng), 1.5)
    stimulus.samples(in_phase, quadrature, 0x0800, np.full(300, 60))
    stimulus.reset(25)
    in_phase, quadrature = four_bit(transmitter.noise(300, 1.0, rng), 2.5)
    stimulus.samples(in_phase, quadrature, 0x3000, np.full(300, 60))
    stimulus.flush(30, with_sample=True)
    stimulus.expect(250, 0, half)
    in_phase, quadrature = four_bit(received(rng, 2300, 250, 90, 1000.0, 6.0), 2.5)
    stimulus.samples(in_phase, quadrature, 0x3000, np.full(2300, 60))

    # every sample at the minimum spacing, which never overruns
    minimum = search.minimum_spacing(bin_lanes)
    stimulus.flush(80)
    stimulus.expect(250, 1, half + 1)
    in_phase, quadrature = four_bit(received(rng, 2300, 250, 250, LANE_SPACING, 8.0), 2.5)
    stimulus.samples(in_phase, quadrature, 0x3000, np.full(2300, minimum))

    # one sample a cycle early inside a signal, and the flush two cycles after it
    stimulus.flush(80)
    in_phase, quadrature = four_bit(received(rng, 600, 200, 120, 0.0, 8.0), 2.5)
    spacing = np.full(600, 60)
    spacing[-1] = minimum - 1
    stimulus.samples(in_phase, quadrature, 0x3000, spacing)
    stimulus.flush(1)
    stimulus.expect(250, 0, half - 1)
    in_phase, quadrature = four_bit(received(rng, 2300, 250, 60, -LANE_SPACING, 8.0), 2.5)
    stimulus.samples(in_phase, quadrature, 0x3000, np.full(2300, 60))

    # an early 128th sample after a flush overruns nothing, an early 129th is ended by a reset
    for early, count in ((search.WINDOW - 1, search.WINDOW + 200), (search.WINDOW, search.WINDOW + 1)):
        stimulus.flush(80)
        in_phase, quadrature = four_bit(transmitter.noise(count, 1.0, rng), 2.5)
        spacing = np.full(count, 60)
        spacing[early] = 5
        stimulus.samples(in_phase, quadrature, 0x0800, spacing)
    stimulus.reset(1)

    # the sample after one whose evaluation gives a candidate comes early
    stimulus.flush(80)
    in_phase, quadrature = four_bit(received(rng, 900, 200, 30, 0.0, 8.0), 2.5)
    indices = [(stimulus.index + n) & search.INDEX_MASK for n in range(900)]
    events = [("sample", int(i), int(q), index, 0x3000) for i, q, index in zip(in_phase, quadrature, indices)]
    candidates = [indices.index(event[1]) for event in search.run(events, bin_lanes) if event[0] == "candidate"]
    if not candidates:
        raise RuntimeError("no candidate for the overrun of an evaluation that gives one")
    count = candidates[0] + 2
    spacing = np.full(count, 60)
    spacing[-1] = minimum - 1
    stimulus.samples(in_phase[:count], quadrature[:count], 0x3000, spacing)
    stimulus.flush(1)
    in_phase, quadrature = four_bit(transmitter.noise(400, 1.0, rng), 2.5)
    stimulus.samples(in_phase, quadrature, 0x0800, np.full(400, 60))

    # aliases and broadcast-channel symbols that repeat, each alone after a flush
    for lanes, n_id, payload, offset, phase, seed, level in ALIASED:
        if lanes != bin_lanes:
            continue
        stimulus.flush(80)
        first, in_phase, quadrature = decimated_subframe(n_id, payload, offset, phase, seed, level)
        lane = round(offset / LANE_SPACING) + half
        root = search.ROOTS.index(sidelink.root_of(n_id))

        # the front end's filter delays the subframe by one decimated sample
        stimulus.expect(601 - first, root, lane, first_of=len(in_phase))
        stimulus.samples(in_phase, quadrature, 0x2000, np.full(len(in_phase), 60))
    return stimulus


def expected_events(lines, bin_lanes):
    """Model events, without those of an evaluation that a flush cut short."""
    events = []
    cancelled = set()
    since_sample = None
    last_index = None
    cycle = 0
    for kind, idle, sample_i, sample_q, index, threshold in lines:
        cycle += idle + 1
        if since_sample is not None:
            since_sample += idle + 1
        if kind != SAMPLE_KIND:
            if since_sample is not None and since_sample <= latency(bin_lanes) - 1:
                cancelled.add(last_index)
            events.append(("flush",))
            since_sample = None
            continue
        events.append(("sample", sample_i, sample_q, index, threshold, cycle))
        since_sample = 0
        last_index = index
    return [event for event in search.run(events, bin_lanes) if event[0] == "overrun" or event[1] not in cancelled]


def generate(arguments):
    stimulus = build(arguments.bin_lanes, arguments.seed + arguments.bin_lanes)
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "stimulus.txt", "w") as handle:
        for line in stimulus.lines:
            handle.write(" ".join(str(value) for value in line) + "\n")
    expected = expected_events(stimulus.lines, arguments.bin_lanes)
    with open(out / "expected.json", "w") as handle:
        json.dump({"events": expected, "truth": stimulus.truth}, handle)


def read_log(path):
    """Port events and their latencies, without the pulses from an overrun to the next flush."""
    observed = []
    latencies = set()
    overrun_latencies = set()
    undefined = 0
    overrun_open = False
    for line in open(path):
        fields = line.split()
        if fields[0] == "flush":
            overrun_open = False
            continue
        values = [int(value) for value in fields[1:]]
        if fields[0] == "overrun":
            overrun_open = True
            overrun_latencies.add(values[-1])
        elif overrun_open:
            undefined += 1
            continue
        else:
            latencies.add(values[-1])
        observed.append(tuple([fields[0]] + values[:-1]))
    return observed, latencies, overrun_latencies, undefined


def compare(arguments):
    out = pathlib.Path(arguments.out)
    reference = json.load(open(out / "expected.json"))
    expected = [tuple(event) for event in reference["events"]]
    observed, latencies, overrun_latencies, undefined = read_log(out / "observed.log")
    failures = []

    for position in range(max(len(expected), len(observed))):
        want = expected[position] if position < len(expected) else None
        got = observed[position] if position < len(observed) else None
        if want != got:
            failures.append(f"event {position}: model {want}, RTL {got}")
            break
    if latencies - {latency(arguments.bin_lanes)}:
        failures.append(f"pulse latencies {sorted(latencies)}, expected {latency(arguments.bin_lanes)}")
    if overrun_latencies - {0}:
        failures.append(f"overrun latencies {sorted(overrun_latencies)}, expected 0")

    confirmations = [event for event in expected if event[0] == "confirm"]
    for start, root, lane, first_index, first_of in reference["truth"]:
        if not any(event[4] == start and event[2] == root and event[3] == lane for event in confirmations):
            failures.append(f"no confirmation at index {start}, root {root}, lane {lane}")
        if first_of:
            inside = [event for event in confirmations
                      if (event[1] - first_index) & search.INDEX_MASK < first_of]
            if inside and list(inside[0][2:5]) != [root, lane, start]:
                failures.append(f"first confirmation at index {inside[0][4]}, root {inside[0][2]}, lane "
                                f"{inside[0][3]} before the one at {start}")

    candidates = sum(1 for event in expected if event[0] == "candidate")
    overruns = sum(1 for event in expected if event[0] == "overrun")
    print(
        f"BIN_LANES {arguments.bin_lanes}: {len(observed)} RTL events, {candidates} candidates, "
        f"{len(confirmations)} confirmations and {overruns} overruns in the model, "
        f"{undefined} RTL pulses after an overrun left out"
    )
    for failure in failures:
        print("FAIL", failure)
    if failures:
        sys.exit(1)
    print("PASS")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=("generate", "compare"))
    parser.add_argument("--bin-lanes", type=int, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1000)
    arguments = parser.parse_args()
    if arguments.action == "generate":
        generate(arguments)
    else:
        compare(arguments)


if __name__ == "__main__":
    main()
