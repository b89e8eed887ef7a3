# ===========================================================================
# test_cases.py : generated case files and their reader
# ===========================================================================

import collections
import shutil

import numpy as np
import pytest

import gen_cases
import pns_model as model

# ---------------------------------------------------------------------------
# Helpers
# ---------------------------------------------------------------------------


def without_counts(events):
    return [event[:1] if event[0] == "drain" else event for event in events]


@pytest.fixture(scope="module")
def played():
    """Each committed case read back and played through the model."""
    cases = {}
    for name in gen_cases.CASES:
        case = gen_cases.read_case(name)
        events, segmenter = gen_cases.simulate(without_counts(case.events))
        cases[name] = (case, events, segmenter)
    return cases


def status_reads(case):
    addresses = [event[1] for event in case.events if event[0] == "read"]
    return [value for address, value in zip(addresses, case.reads) if address == model.ADDR_STATUS]


# ---------------------------------------------------------------------------
# Committed files
# ---------------------------------------------------------------------------

@pytest.mark.parametrize("name", list(gen_cases.CASES))
def test_case_files_match_model(played, name):
    case, events, segmenter = played[name]
    assert case.events == events
    assert case.results == [result.word for result in segmenter.results]
    assert case.reads == segmenter.reads


@pytest.mark.parametrize("name", list(gen_cases.CASES))
def test_case_files_match_generator(played, name):
    assert without_counts(played[name][0].events) == gen_cases.CASES[name]()


def test_case_sizes_fit_testbench(played):
    for case, _, _ in played.values():
        assert len(case.events) <= 65536
        assert len(case.results) <= 65536
        assert len(case.reads) <= 4096


def test_tlast_on_column_511_only(played):
    for name, (_, _, segmenter) in played.items():
        results = segmenter.results
        columns = [(result.position - model.TRIGGER_LAG) % model.LINE_PIXELS for result in results]
        assert [result.tlast for result in results] == [int(c == 511) for c in columns]
        if name != "reset":
            assert len(results) % model.LINE_PIXELS == 0


# ---------------------------------------------------------------------------
# Coverage of each case
# ---------------------------------------------------------------------------

def test_workload_uses_most_classes(played):
    _, _, segmenter = played["workload"]
    assert len({result.class_id for result in segmenter.results}) >= 20
    assert any(result.flag for result in segmenter.results)


def model_before(events, index):
    """The model after every event ahead of events[index]."""
    return model.run([event for event in events[:index] if event[0] != "drain"])


def scan_reference(events, first, last):
    """Reference lines of the beats in events[first:last], one line per 512 beats."""
    pixels = [event[1] for event in events[first:last] if event[0] == "beat"]
    return np.array(pixels).reshape(-1, model.LINE_PIXELS)


def test_same_class_runs_cover_lengths_shifts_and_clipping(played):
    _, events, segmenter = played["same_class_runs"]
    results = segmenter.results
    runs = collections.Counter(gen_cases.class_runs(results))
    assert all(runs[length] for length in range(1, 17))

    # The first scan clips, with the settings that it was played with
    first = model_before(events, events.index(("flush",)))
    scan = results[:8 * model.LINE_PIXELS]
    shifts = {first.shift_code[result.class_id] + 2 for result in scan}
    clipped = {first.shift_code[result.class_id] + 2 for result in scan
               if result.sq > first.ceiling[result.class_id]}
    assert shifts == clipped == {2, 3, 4, 5}


def test_same_class_runs_meet_full_scale_variances(played):
    _, events, segmenter = played["same_class_runs"]
    scan = segmenter.results[8 * model.LINE_PIXELS:]

    # Every third class passes bit 23 of the variance, and quieter classes
    # are read between its pixels
    loud = [index for index, result in enumerate(scan) if result.variance >> 19]
    assert {scan[index].class_id % 3 for index in loud} == {0}
    assert {scan[index].class_id for index in loud} >= {0, 12, 15, 24}
    assert sum(not result.variance >> 19 for result in scan[loud[0]:]) > 1000

    # The binary noise block gives band sums beyond 16 bits
    flushes = [index for index, event in enumerate(events) if event == ("flush",)]
    reference = scan_reference(events, flushes[0], flushes[1])
    sums = [model.band_sums(model.window(reference, row, column))
            for row in range(len(reference)) for column in range(200, 264)]
    assert np.max(sums) >= 1 << 16


def test_config_ties_between_neighbouring_classes(played):
    _, events, _ = played["config"]
    flushes = [index for index, event in enumerate(events) if event == ("flush",)]

    # The last two scans use tied codebooks paired from class 0 and class 1
    for offset, (start, end) in zip((0, 1), zip(flushes[-3:-1], flushes[-2:])):
        first_beat = next(index for index in range(start, end) if events[index][0] == "beat")
        codebook = model_before(events, first_beat).codebook
        reference = scan_reference(events, start, end)
        codes = gen_cases.swath_codes(reference).reshape(-1, model.BANDS)
        distances = np.abs(codes[:, None, :] - codebook[None]).sum(axis=2)
        nearest = distances.min(axis=1)
        for lower in range(offset, model.CLASSES - 1, 2):
            tied = (distances[:, lower] == nearest) & (distances[:, lower + 1] == nearest)
            assert np.any(tied & (nearest % 2 == 1)), f"classes {lower} and {lower + 1} never tie"


def test_edges_status(played):
    case, _, _ = played["edges"]
    assert status_reads(case) == [
        model.SHORT_SWATH, 0,
        model.EARLY_TLAST, 0,
        model.SHORT_SWATH, 0,
    ]


def test_realign_status(played):
    case, _, _ = played["realign"]
    assert status_reads(case) == [
        model.BEATS_DROPPED, 0,
        model.EARLY_TLAST | model.MISSING_TLAST, 0,
        model.TUSER_MISPLACED, 0,
        0, 0,
        model.BEATS_DROPPED | model.EARLY_TLAST, 0,
        model.TUSER_MISPLACED | model.EARLY_TLAST, 0,
        model.TUSER_MISPLACED | model.SHORT_SWATH, 0,
    ]


def test_reset_case_reads_reset_values(played):
    case, _, _ = played["reset"]
    after_reset = case.reads[8:18]
    assert after_reset == [model.ID_VALUE, model.CLASSES, 0, 0, 0, 0, 0x250FFFFF, 0x250FFFFF, 0, 0]
    assert status_reads(case)[1:] == [model.BEATS_DROPPED, 0, model.BEATS_DROPPED, 0]


# ---------------------------------------------------------------------------
# Reader
# ---------------------------------------------------------------------------

def test_event_words_round_trip():
    events = [("beat", 1023, -1024, 1, 0), ("beat", 0, 1023, 0, 1), ("beat", 5, -1, 0, 0),
              ("flush",), ("write", 0x8FC, 0xFFFFFFFF), ("read", 0x00C), ("reset",),
              ("drain", 4096)]
    words = [gen_cases.encode(event) for event in events]
    assert words[0] == 0x0000_0110_03FF
    assert [gen_cases.decode(word) for word in words] == events


def test_reader_rejects_malformed_line(tmp_path):
    for name in ("in", "out", "rd", "len"):
        shutil.copy(gen_cases.CASE_DIR / f"edges.{name}.hex", tmp_path)
    gen_cases.read_case("edges", tmp_path)

    path = tmp_path / "edges.out.hex"
    lines = path.read_text().splitlines()
    lines[5] = lines[5][:-1] + "g"
    path.write_text("\n".join(lines) + "\n")
    with pytest.raises(ValueError, match="edges.out.hex:6"):
        gen_cases.read_case("edges", tmp_path)


def test_reader_rejects_wrong_counts(tmp_path):
    for name in ("in", "out", "rd", "len"):
        shutil.copy(gen_cases.CASE_DIR / f"edges.{name}.hex", tmp_path)
    path = tmp_path / "edges.out.hex"
    path.write_text("\n".join(path.read_text().splitlines()[:-1]) + "\n")
    with pytest.raises(ValueError, match="len.hex"):
        gen_cases.read_case("edges", tmp_path)


def test_reader_rejects_unknown_kind():
    with pytest.raises(ValueError, match="unknown event kind"):
        gen_cases.decode(0x6 << 44)
