# ===========================================================================
# test_cases.py : generated case files and their reader
# ===========================================================================

import collections
import shutil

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


def test_same_class_runs_cover_lengths_shifts_and_clipping(played):
    _, _, segmenter = played["same_class_runs"]
    results = segmenter.results
    runs = collections.Counter(gen_cases.class_runs(results))
    assert all(runs[length] for length in range(1, 17))

    shifts = {segmenter.shift_code[result.class_id] + 2 for result in results}
    clipped = {segmenter.shift_code[result.class_id] + 2 for result in results
               if result.sq > segmenter.ceiling[result.class_id]}
    assert shifts == clipped == {2, 3, 4, 5}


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
