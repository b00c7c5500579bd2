import itertools
import sys
import traceback
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model import receiver, search, sidelink  # noqa: E402

# tap delays of G0 = 133, G1 = 171, G2 = 165 (octal), read off the encoder figure
GENERATOR_DELAYS = ((0, 2, 3, 5, 6), (0, 1, 2, 3, 6), (0, 1, 2, 4, 6))

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"

# last decimated sample of the stream_break subframe, which is confirmed at 1179
LAST_SAMPLE = 2688


def test_crc_known_vector():
    message = sidelink.to_bits(int.from_bytes(b"123456789", "big"), 72)
    assert sidelink.to_int(sidelink.crc16(message)) == 0x31C3


def test_crc_attached_block_divides():
    rng = np.random.default_rng(5)
    payload = [int(bit) for bit in rng.integers(0, 2, 48)]
    assert sidelink.crc16(sidelink.attach_crc(payload)) == [0] * 16


def test_encoder_impulse_response():
    length = 16
    for position in (0, 3, 15):
        block = [0] * length
        block[position] = 1
        coded = sidelink.conv_encode(block)
        for stream, delays in enumerate(GENERATOR_DELAYS):
            expected = [1 if (step - position) % length in delays else 0 for step in range(length)]
            assert coded[stream::3] == expected, (position, stream)


def brute_force_decode(coded, length):
    best = None
    for candidate in itertools.product((0, 1), repeat=length):
        distance = sum(a != b for a, b in zip(sidelink.conv_encode(list(candidate)), coded))
        if best is None or distance < best[0]:
            best = (distance, [list(candidate)])
        elif distance == best[0]:
            best[1].append(list(candidate))
    return best


def test_tail_biting_round_trip():
    rng = np.random.default_rng(11)
    length = 10
    for _ in range(4):
        block = [int(bit) for bit in rng.integers(0, 2, length)]
        distance, winners = brute_force_decode(sidelink.conv_encode(block), length)
        assert distance == 0 and winners == [block]


def test_mother_index_coverage():
    counts = [0] * sidelink.MOTHER_BITS
    for e in range(sidelink.E_BITS):
        counts[sidelink.mother_index(e)] += 1
    assert sidelink.E_BITS == 1008
    assert min(counts) >= 5 and max(counts) <= 6
    assert counts.count(6) == 48 and counts.count(5) == 144


def test_rate_match_first_pass_is_permutation():
    assert sorted(sidelink.mother_index(e) for e in range(192)) == list(range(192))


def test_interleaver_permutation():
    positions = [sidelink.code_position(t) for t in range(sidelink.E_BITS)]
    assert sorted(positions) == list(range(sidelink.E_BITS))
    assert sidelink.interleave(list(range(sidelink.E_BITS))) == positions


def test_psss_constant_amplitude():
    for root in (26, 37):
        values = sidelink.psss(root)
        assert len(values) == 62
        assert np.allclose(np.abs(values), 1.0)


def test_ssss_values():
    first = sidelink.ssss(0)
    assert len(first) == 62 and set(first) <= {-1, 1}
    sequences = {tuple(sidelink.ssss(n_id)) for n_id in range(336)}
    assert len(sequences) == 336


def test_dmrs_constant_amplitude():
    for n_id in (0, 1, 197, 335):
        for index in range(3):
            assert np.allclose(np.abs(sidelink.dmrs(n_id, index)), 1.0)


def test_fft_bins_and_psss_repeat():
    fs = 1.92e6
    grid = sidelink.subframe_grid(197, 0x5A5A5A5A5A5A)
    waveform = sidelink.subframe_waveform(grid, fs)
    starts = sidelink.symbol_starts(fs)
    assert len(waveform) == 1920
    assert starts[2] - starts[1] == 137
    assert np.allclose(waveform[starts[1]:starts[1] + 137], waveform[starts[2]:starts[2] + 137])

    prefixes = sidelink.cyclic_prefixes(fs)
    for symbol in (0, 4, 7, 12):
        useful = waveform[starts[symbol] + prefixes[symbol]:][:128]
        bins = np.fft.fft(useful * np.exp(-1j * np.pi * np.arange(128) / 128))
        for k in range(72):
            assert np.isclose(bins[(k - 36) % 128], grid[symbol, k] * 128 / np.sqrt(72))


def random_events(count, spacings, seed=3, threshold=0x1000):
    """Search events of random 4-bit samples, each spacings[n] cycles after the one before."""
    rng = np.random.default_rng(seed)
    values = rng.integers(-8, 8, (count, 2))
    cycle = 0
    events = []
    for index in range(count):
        cycle += spacings[index]
        events.append(("sample", int(values[index, 0]), int(values[index, 1]), index, threshold, cycle))
    return events


def untimed(events):
    return [event[:5] for event in events]


def test_search_minimum_spacing():
    assert [search.minimum_spacing(lanes) for lanes in (5, 9, 13)] == [39, 41, 43]


def test_search_spacing_at_minimum():
    events = random_events(700, [39] * 700)
    observed = search.run(events, 5)
    assert observed == search.run(untimed(events), 5)
    assert any(event[0] == "candidate" for event in observed)


def test_search_overrun_needs_an_evaluation():
    # the 128th sample after a flush starts the first evaluation, so an early
    # 128th sample overruns nothing and an early 129th does
    for position in (127, 128):
        spacings = [60] * 700
        spacings[position] = 38
        events = random_events(700, spacings)
        observed = search.run(events, 5)
        if position == 127:
            assert observed == search.run(untimed(events), 5)
        else:
            assert observed[-1] == ("overrun", 128)


def test_search_overrun_drops_the_overrun_evaluation():
    # the early sample follows one that gives a candidate, which is then not listed
    reference = search.run(untimed(random_events(700, [60] * 700)), 5)
    candidate = next(event[1] for event in reference if event[0] == "candidate" and event[1] > 200)
    spacings = [60] * 700
    spacings[candidate + 1] = 38
    observed = search.run(random_events(700, spacings), 5)
    assert observed[-1] == ("overrun", candidate + 1)
    assert observed[:-1] == [event for event in reference if event[1] < candidate]


def test_search_flush_ends_overrun():
    spacings = [60] * 300
    spacings[200] = 38
    broken = random_events(300, spacings)
    fresh = [event[:3] + (event[3] + 300,) + event[4:] for event in random_events(400, [60] * 400, seed=4)]
    observed = search.run(broken + [("flush",)] + fresh, 5)
    overrun = observed.index(("overrun", 200))
    assert observed[overrun + 1:] == search.run(untimed(fresh), 5)


def read_hex(path):
    return [int(line, 16) for line in path.read_text().splitlines() if line and not line.startswith("//")]


def read_case(name):
    words = read_hex(CASES_DIR / name / "rx.hex")
    in_phase = [(word >> 12) - 4096 if word >> 23 else word >> 12 for word in words]
    quadrature = [(word & 0xFFF) - 4096 if word & 0x800 else word & 0xFFF for word in words]
    return in_phase, quadrature, read_hex(CASES_DIR / name / "expected.hex")


def arrivals(count, first, last, pattern):
    """Delivery cycles at 7.5 cycles a raw sample, with pattern repeated from raw sample first to last."""
    cycles = [0]
    for raw in range(1, count):
        if first <= raw <= last:
            spacing = pattern[(raw - first) % len(pattern)]
        else:
            spacing = 8 if raw % 2 else 7
        cycles.append(cycles[-1] + spacing)
    return cycles


# raw spacings of 38 and 39 cycles a decimated sample
EARLY = (5, 5, 5, 4, 5, 5, 5, 4)
MINIMUM = (5, 5, 5, 5, 5, 5, 5, 4)


def beats(outcome):
    return [beat for result in outcome["results"] for beat in result["beats"]]


def test_receiver_nominal_rate():
    in_phase, quadrature, expected = read_case("stream_break")
    outcome = receiver.stream_outcome(in_phase, quadrature, arrivals(len(in_phase), 0, -1, ()))
    assert beats(outcome) == expected and outcome["aborted"] == 0 and outcome["overruns"] == []
    assert outcome["results"][0]["freeze_last"] == LAST_SAMPLE


def test_receiver_spacing_at_minimum():
    in_phase, quadrature, expected = read_case("stream_break")
    timing = arrivals(len(in_phase), 8 * 1000, 8 * 2700, MINIMUM)
    outcome = receiver.stream_outcome(in_phase, quadrature, timing)
    assert beats(outcome) == expected and outcome["aborted"] == 0 and outcome["overruns"] == []


def test_receiver_overrun_aborts():
    # the first early sample is decimated sample 2000, whose flush comes 12 cycles
    # after raw sample 16007, so the front end restarts on raw sample 16010 (15
    # cycles after it) and the next overrun waits for 128 samples of the new run
    in_phase, quadrature, _ = read_case("stream_break")
    timing = arrivals(len(in_phase), 8 * 2000, 8 * 2200, EARLY)
    outcome = receiver.stream_outcome(in_phase, quadrature, timing)
    assert outcome["results"] == [] and outcome["aborted"] == 1
    assert outcome["overruns"] == [(2000, 16010), (2133, 8 * 2133 + 10)]


def test_receiver_restart_after_flush():
    # a raw sample delivered in the cycle of the flush, 12 cycles after the early
    # sample, is lost, and one a cycle later starts the front end's new run
    in_phase, quadrature, _ = read_case("stream_break")
    for pattern, restart in (((4, 4, 4, 5, 5, 5, 5, 6), 16011), ((4, 4, 5, 5, 5, 5, 5, 5), 16010)):
        timing = arrivals(len(in_phase), 8 * 2000, 8 * 2050, pattern)
        outcome = receiver.stream_outcome(in_phase, quadrature, timing)
        assert outcome["overruns"] == [(2000, restart)], pattern

    # the front end needs 32 samples of the new run, so decimated samples 2001 to 2004 never come
    units = receiver.load_units()
    runs = receiver.search_runs(units, in_phase, quadrature, timing, 5, receiver.THRESHOLD, 0)
    assert runs[0]["decimated"][-1]["index"] == 2000 and runs[1]["decimated"][0]["index"] == 2005


def test_receiver_overrun_before_subframe():
    in_phase, quadrature, expected = read_case("stream_break")
    timing = arrivals(len(in_phase), 8 * 300, 8 * 420, EARLY)
    outcome = receiver.stream_outcome(in_phase, quadrature, timing)
    assert beats(outcome) == expected and outcome["aborted"] == 0
    assert [index for index, _ in outcome["overruns"]] == [300]

    # an overrun in the subframe's first symbol, before the confirmation: the
    # store resumes after the symbol started, so it has zero soft bits
    unbroken = receiver.stream_outcome(in_phase, quadrature)["results"][0]
    timing = arrivals(len(in_phase), 8 * 790, 8 * 830, EARLY)
    outcome = receiver.stream_outcome(in_phase, quadrature, timing)
    assert beats(outcome) == expected and outcome["aborted"] == 0
    assert outcome["results"][0]["soft"] != unbroken["soft"]


def test_receiver_result_after_abort():
    # adjacent: the first subframe is confirmed at decimated sample 604 and ends
    # at 2112, and the second is found again after the overrun aborted the first
    in_phase, quadrature, expected = read_case("adjacent")
    timing = arrivals(len(in_phase), 8 * 1000, 8 * 1040, EARLY)
    outcome = receiver.stream_outcome(in_phase, quadrature, timing, window_period=1)
    assert outcome["aborted"] == 1 and [index for index, _ in outcome["overruns"]] == [1000]
    assert beats(outcome) == expected[2:]


def test_receiver_early_last_sample():
    in_phase, quadrature, expected = read_case("stream_break")
    timing = arrivals(len(in_phase), 8 * LAST_SAMPLE, 8 * LAST_SAMPLE + 40, EARLY)
    outcome = receiver.stream_outcome(in_phase, quadrature, timing)
    assert outcome["results"] == [] and outcome["aborted"] == 1

    # one sample later the subframe is stored and kept, and the search stays open
    # only with a window period of 1 ms
    timing = arrivals(len(in_phase), 8 * LAST_SAMPLE + 8, 8 * LAST_SAMPLE + 48, EARLY)
    outcome = receiver.stream_outcome(in_phase, quadrature, timing, window_period=1)
    assert beats(outcome) == expected and outcome["aborted"] == 0
    assert [index for index, _ in outcome["overruns"]] == [LAST_SAMPLE + 1]
    try:
        receiver.stream_outcome(in_phase, quadrature, timing)
    except receiver.AmbiguousCase:
        pass
    else:
        raise AssertionError("an overrun while the result forms decides SEARCH_OVERRUN")


def test_receiver_fifo_spacing():
    in_phase, quadrature, _ = read_case("stream_break")
    timing = arrivals(len(in_phase), 8 * 300, 8 * 310, (4, 3))
    try:
        receiver.stream_outcome(in_phase, quadrature, timing)
    except ValueError:
        return
    raise AssertionError("raw samples 3 cycles apart were taken")


def main():
    tests = [(name, value) for name, value in globals().items() if name.startswith("test_")]
    failed = 0
    for name, test in tests:
        try:
            test()
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc()
    print(f"model: {len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
