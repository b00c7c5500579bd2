"""Expected result beats of slss for a raw sample stream, from the unit models.

The composition follows the sequencer at the resolution of decimated samples.
It assumes ENABLE is set before raw sample 0 arrives, so the front end and the
search start flushed at raw index 0. Given the clk_core cycle in which the
receive FIFO delivers each raw sample, it also breaks the stream where a
decimated sample overruns the search.
"""

import importlib

THRESHOLD = 0x2000
SEARCH_SHIFT = 0
BIN_LANES = 5
WINDOW_PERIOD = 160

LAST_SAMPLE_OFFSET = 1772
STORE_WORDS = 2048
INDEX_MASK = (1 << 24) - 1
RAW_PER_MS = 15360

# 11,520 clk_core cycles at 60 a decimated sample
RESULT_SPAN = 192

# demod's last read of the store is taken to come within 8,820 cycles of the
# last stored sample, so the store resumes before the next primary symbol
RELEASE_SPAN = 147

# the receive FIFO delivers a raw sample at most every 4 cycles, and the flush
# of a search overrun comes 2 cycles after the early sample
READ_SPACING = 4
FLUSH_DELAY = 2

REQUIRED = {
    "front_end": ("process",),
    "search": ("run",),
    "demod_sync": ("demodulate",),
    "demod_psbch": ("demodulate",),
    "decoder": ("decode",),
}


class UnitModelMissing(RuntimeError):
    pass


class AmbiguousCase(RuntimeError):
    pass


def load_units():
    units = {}
    missing = []
    for name, functions in REQUIRED.items():
        try:
            module = importlib.import_module(f"model.{name}")
        except ImportError as error:
            missing.append(f"model/{name}.py ({error})")
            continue
        for function in functions:
            if not hasattr(module, function):
                missing.append(f"model/{name}.py has no {function}")
        units[name] = module
    if missing:
        raise UnitModelMissing("cannot compose the receiver: " + "; ".join(missing))
    return units


def header_beat(crc_ok, root, n_id, lane, subframe_start, fine_offset):
    if not -(1 << 15) <= fine_offset < (1 << 15):
        raise ValueError("fine offset outside 16 bits")
    return (
        (0xA << 60)
        | (int(crc_ok) << 59)
        | (root << 58)
        | (n_id << 49)
        | (lane << 45)
        | ((subframe_start & INDEX_MASK) << 21)
        | (fine_offset & 0xFFFF)
    )


def payload_beat(payload, crc_received):
    return (payload << 16) | crc_received


def unpack(word):
    real = (word >> 16) & 0xFFFF
    imaginary = word & 0xFFFF
    return (real - (1 << 16) if real >> 15 else real, imaginary - (1 << 16) if imaginary >> 15 else imaginary)


def process_subframe(units, read, store_start, confirmation, bin_lanes):
    sync = units["demod_sync"].demodulate(
        read, confirmation["root"], confirmation["lane"], confirmation["index"], store_start, bin_lanes
    )
    dmrs = [[unpack(word) for word in symbol] for symbol in sync["dmrs"]]
    symbols = [
        (column["column"], None if column["skip"] else [unpack(word) for word in column["bank0"]])
        for column in sync["psbch"]
    ]
    transfers = units["demod_psbch"].demodulate(dmrs, sync["n_id"], symbols)
    decoded = units["decoder"].decode(transfers)
    soft = units["decoder"].accumulate(transfers)
    header = header_beat(
        decoded["crc_ok"],
        confirmation["root"],
        sync["n_id"],
        confirmation["lane"],
        sync["subframe_start"],
        sync["fine_offset"],
    )
    return {
        "beats": (header, payload_beat(decoded["payload"], decoded["crc_received"])),
        "n_id": sync["n_id"],
        "subframe_start": sync["subframe_start"],
        "fine_offset": sync["fine_offset"],
        "crc_ok": decoded["crc_ok"],
        "payload": decoded["payload"],
        "confirm_index": confirmation["index"],
        "root": confirmation["root"],
        "lane": confirmation["lane"],
        "id_metrics": sync["id_metrics"],
        "soft": soft,
    }


def release_points(first, last):
    """Store resume indices from first to last, each a possible store_start."""
    return list(range(first, last + 1))


def decimate(units, in_phase, quadrature, search_shift, start_index=0):
    samples = [(int(value_i), int(value_q)) for value_i, value_q in zip(in_phase, quadrature)]
    outputs = units["front_end"].process(samples, start_index, search_shift)
    keys = ("index", "i", "q", "search_i", "search_q")
    return [dict(zip(keys, output)) for output in outputs]


def search_runs(units, in_phase, quadrature, arrivals, bin_lanes, threshold, search_shift):
    """Decimated samples and search events of each run from one flush to the next.

    Without arrivals the stream is one run. With them, a search overrun ends a
    run, and the next starts with the first raw sample that the receive FIFO
    delivers after the flush, because a sample in the cycle of the flush is lost.
    """
    latency = units["front_end"].LATENCY
    runs = []
    start = 0
    while start < len(in_phase):
        decimated = decimate(units, in_phase[start:], quadrature[start:], search_shift, start)
        events = []
        for sample in decimated:
            event = ("sample", sample["search_i"], sample["search_q"], sample["index"], threshold)
            if arrivals is not None:
                event += (arrivals[8 * sample["index"] + 7] + latency,)
            events.append(event)
        observed = units["search"].run(events, bin_lanes)
        overrun = next((event[1] for event in observed if event[0] == "overrun"), None)
        if overrun is not None:
            decimated = [sample for sample in decimated if sample["index"] <= overrun]
        runs.append({"start": start, "decimated": decimated, "observed": observed, "overrun": overrun})
        if overrun is None:
            break
        flush_cycle = arrivals[8 * overrun + 7] + latency + FLUSH_DELAY
        start = next((raw for raw in range(8 * overrun + 8, len(in_phase)) if arrivals[raw] > flush_cycle),
                     len(in_phase))
        runs[-1]["restart"] = start
    return runs


def expected_results(in_phase, quadrature, window_period=WINDOW_PERIOD, bin_lanes=BIN_LANES,
                     threshold=THRESHOLD, search_shift=SEARCH_SHIFT):
    """Results of one run in order, each with its two beats and decoded fields."""
    return stream_outcome(in_phase, quadrature, None, window_period, bin_lanes, threshold, search_shift)["results"]


def stream_outcome(in_phase, quadrature, arrivals=None, window_period=WINDOW_PERIOD, bin_lanes=BIN_LANES,
                   threshold=THRESHOLD, search_shift=SEARCH_SHIFT):
    """Results, aborted subframes and search overruns of a raw sample stream.

    arrivals gives the clk_core cycle in which each raw sample leaves the
    receive FIFO. Without it the samples are taken to come at the specified
    rate, which never overruns the search. Each overrun is listed with the
    decimated index of the early sample and the raw index on which the front
    end restarts.
    """
    units = load_units()
    raw_count = len(in_phase)
    if arrivals is not None:
        if len(arrivals) != raw_count:
            raise ValueError("one arrival cycle is needed for each raw sample")
        if any(later - earlier < READ_SPACING for earlier, later in zip(arrivals, arrivals[1:])):
            raise ValueError(f"the receive FIFO delivers raw samples at least {READ_SPACING} cycles apart")

    samples = {}
    events = []
    for run in search_runs(units, in_phase, quadrature, arrivals, bin_lanes, threshold, search_shift):
        samples.update((sample["index"], (sample["i"], sample["q"])) for sample in run["decimated"])
        run_start = run["decimated"][0]["index"] if run["decimated"] else None
        events += [event + (run_start,) for event in run["observed"] if event[0] == "confirm"]
        if run["overrun"] is not None:
            events.append(("overrun", run["overrun"], run["restart"]))

    # a later confirmation is dropped while a subframe is processed or when its primary
    # symbols lie before the store's resume, and after a result only a window period of
    # 1 ms keeps the search open
    accepted = []
    active = None
    resume = None
    aborted = 0
    overruns = []
    for event in events:
        index = event[1]
        if active is not None and index > active["freeze_last"] + RESULT_SPAN:
            if window_period > 1:
                break
            active = None

        # an overrun by the last sample of a subframe aborts it too, because the
        # store registers that sample at the end of the cycle of the overrun
        if event[0] == "overrun":
            if active is not None and index > active["freeze_last"] and window_period > 1:
                raise AmbiguousCase(f"an overrun at decimated index {index} may come before or after the search closes")
            overruns.append(event[1:])
            if active is not None and index <= active["freeze_last"]:
                accepted.remove(active)
                aborted += 1
                active = None
                resume = None
            continue

        _, index, root, lane, confirm_index, _, run_start = event
        if active is not None:
            # primary symbols at or before the last stored sample lie before the store's
            # resume, so the confirmation is dropped whether the subframe is still in progress
            if confirm_index <= active["freeze_last"]:
                continue
            if index > active["freeze_last"] and window_period == 1:
                raise AmbiguousCase(f"confirmation at decimated index {index} may come before or after the last result")
            continue

        freeze_last = confirm_index + LAST_SAMPLE_OFFSET
        if 8 * freeze_last + 7 >= raw_count:
            raise AmbiguousCase("a confirmed subframe ends after the last sample of the file")
        if resume is not None:
            starts = sorted({max(start, run_start) for start in release_points(resume + 1, resume + RELEASE_SPAN)})
        else:
            starts = [run_start]
        # a confirmation is accepted only if the store holds its primary symbols, which
        # start at confirm_index
        held = [start <= confirm_index for start in starts]
        if not any(held):
            continue
        if not all(held):
            raise AmbiguousCase(f"the primary symbols at decimated index {confirm_index} may lie before the store's resume")
        confirmation = {"root": root, "lane": lane, "index": confirm_index}
        active = {"confirmation": confirmation, "freeze_last": freeze_last, "starts": starts}
        accepted.append(active)
        resume = freeze_last

    results = []
    for subframe in accepted:
        outcomes = {}
        for store_start in subframe["starts"]:
            low = max(store_start, subframe["freeze_last"] - (STORE_WORDS - 1))
            high = subframe["freeze_last"]
            view = {index: value for index, value in samples.items() if low <= index <= high}

            def read(index, view=view):
                if index not in view:
                    raise AmbiguousCase(f"demod reads decimated index {index}, which the store does not hold")
                return view[index]

            result = process_subframe(units, read, store_start, subframe["confirmation"], bin_lanes)
            outcomes.setdefault(result["beats"], result)
        if len(outcomes) != 1:
            raise AmbiguousCase("a result depends on where the capture store resumed")
        result = next(iter(outcomes.values()))
        result["freeze_last"] = subframe["freeze_last"]
        results.append(result)

    if window_period > 1:
        for result in results:
            reopen = 8 * result["subframe_start"] + (window_period - 1) * RAW_PER_MS
            if reopen < raw_count:
                raise AmbiguousCase("the next sync window opens inside the file")
    return {"results": results, "aborted": aborted, "overruns": overruns}
