# ===========================================================================
# test_model.py : hand-checked cases for the reference model
# ===========================================================================

import numpy as np
import pytest

import pns_model as model
from pns_model import LINE_PIXELS, TRIGGER_LAG

# ---------------------------------------------------------------------------
# Helpers
# ---------------------------------------------------------------------------


def line(p=0, d=0, swath_start=False, last=LINE_PIXELS - 1, tlast=True):
    return [("beat", p, d, int(tlast and column == last), int(swath_start and column == 0))
            for column in range(last + 1)]


def lines(count, p=0, d=0):
    events = []
    for index in range(count):
        events += line(p, d, swath_start=index == 0)
    return events


def output_lines(results):
    """Lengths of the output lines, checking TLAST on their last beat only."""
    lengths = []
    length = 0
    for result in results:
        length += 1
        if result.tlast:
            lengths.append(length)
            length = 0
    assert length == 0
    return lengths


# ---------------------------------------------------------------------------
# Log code
# ---------------------------------------------------------------------------

@pytest.mark.parametrize("total, code", [
    (0, 0),
    (1, 0),
    (2, 4),
    (3, 6),
    (4, 8),
    (5, 9),
    (0x1000, 48),
    (0xFFFF, 63),
    (0x10000, 63),
    ((1 << 20) - 1, 63),
])
def test_log_code(total, code):
    assert model.log_code(total) == code


# ---------------------------------------------------------------------------
# Transform and bands
# ---------------------------------------------------------------------------

def test_walsh_rows_are_in_sequency_order():
    changes = [(np.diff(row) != 0).sum() for row in model.WALSH]
    assert changes == list(range(8))
    assert (model.WALSH @ model.WALSH.T == 8 * np.eye(8)).all()


def test_constant_window_gives_dc_only():
    coefficients = model.transform(np.full((8, 8), 700))
    expected = np.zeros((8, 8))
    expected[0, 0] = 64 * 700
    assert (coefficients == expected).all()
    assert (model.band_codes(np.full((8, 8), 700)) == 0).all()


@pytest.mark.parametrize("row, column", [(0, 0), (3, 4), (7, 7), (5, 2)])
def test_single_pixel_spreads_over_all_coefficients(row, column):
    block = np.zeros((8, 8), dtype=np.int64)
    block[row, column] = 1023
    assert (np.abs(model.transform(block)) == 1023).all()


def test_band_coefficient_counts():
    counts = [(model.BAND_OF_COEFFICIENT == band).sum() for band in range(model.BANDS)]
    assert counts == [1, 2, 4, 1, 2, 4, 1, 4, 16, 4, 8, 16]
    assert model.BAND_OF_COEFFICIENT[0, 0] == -1


def test_band_sums_of_single_pixel():
    # Every |X| is 1000, so each sum is 1000 times the band's count
    block = np.zeros((8, 8), dtype=np.int64)
    block[2, 6] = 1000
    sums = model.band_sums(block)
    assert list(sums) == [1000 * n for n in (1, 2, 4, 1, 2, 4, 1, 4, 16, 4, 8, 16)]


def test_largest_coefficient():
    checker = np.where(np.add.outer(np.arange(8), np.arange(8)) % 2, 1023, 0)
    assert np.abs(model.transform(checker)).max() == 32 * 1023 * 2 - 32 * 1023


# ---------------------------------------------------------------------------
# Mirroring
# ---------------------------------------------------------------------------

@pytest.mark.parametrize("index, mirrored", [
    (-1, 0), (-4, 3), (0, 0), (511, 511), (512, 511), (514, 509), (515, 508),
])
def test_column_mirror(index, mirrored):
    assert model.mirror(index, LINE_PIXELS) == mirrored


def test_one_line_swath_repeats_its_line():
    assert [model.mirror(i, 1) for i in range(-4, 4)] == [0] * 8


def test_two_line_swath_reflects_twice():
    assert [model.mirror(i, 2) for i in range(-4, 4)] == [0, 1, 1, 0, 0, 1, 1, 0]
    assert [model.mirror(i, 2) for i in range(-3, 5)] == [1, 1, 0, 0, 1, 1, 0, 0]


@pytest.mark.parametrize("count", [1, 2, 3, 4, 7])
def test_window_matches_symmetric_padding(count):
    image = np.arange(count * LINE_PIXELS).reshape(count, LINE_PIXELS)
    padded = np.pad(image, ((4, 3), (4, 3)), mode="symmetric")
    for row in range(count):
        for column in (0, 1, 3, 4, 200, 508, 510, 511):
            block = model.window(image, row, column)
            assert (block == padded[row:row + 8, column:column + 8]).all()


# ---------------------------------------------------------------------------
# Classifier and tracker
# ---------------------------------------------------------------------------

def test_tie_goes_to_lower_class():
    # Classes 3 and 5 are both at distance 10, every other class far off
    codebook = np.full((6, 12), 63, dtype=np.int64)
    codebook[3] = [10, 0] + [0] * 10
    codebook[5] = [0, 10] + [0] * 10
    codes = np.array([5, 5] + [0] * 10)
    assert model.classify(codes, codebook) == 3
    codebook[1] = codebook[3]
    assert model.classify(codes, codebook) == 1


def test_tracker_rounds_toward_minus_infinity():
    assert model.track(0x100, 1, 4) == 241
    assert model.track(17, 0, 2) == 12
    assert model.track(0, 0xFFFFF, 2) == 0x3FFFFC


def test_tracker_matches_one_adder_form():
    rng = np.random.default_rng(7)
    for _ in range(5000):
        variance = int(rng.integers(0, 1 << 24))
        x = int(rng.integers(0, 1 << 20))
        shift = int(rng.integers(2, 6))
        updated = model.track(variance, x, shift)
        assert updated == (variance * 2 ** shift - variance + 16 * x) >> shift
        assert min(variance, 16 * x) <= updated <= max(variance, 16 * x)


def test_result_word_fields():
    result = model.Result(5, 1, 9, 1, 1, 0, 0, 0)
    assert result.tdata == 5 | 1 << 5 | 9 << 6 | 1 << 27
    assert result.word == 1 << 48 | result.tdata


def test_tracker_chain_and_flag():
    # Zero codebook ties every pixel to class 0, which has k = 4 and factor 5.0.
    #   d   x   u   flag (256x > 80u)   new v
    #   4  16   0   yes                  0 + (256 - 0) >> 4  = 16
    #   1   1  16   no  (256 < 1280)    16 + (16 - 16) >> 4  = 16
    #   2   4  16   no  (1024 < 1280)   16 + (64 - 16) >> 4  = 19
    #  -3   9  19   yes (2304 > 1520)   19 + (144 - 19) >> 4 = 26
    #   0   0  26   no                  26 + (0 - 26) >> 4   = 24
    events = [("beat", 0, d, 0, int(index == 0)) for index, d in enumerate((4, 1, 2, -3))]
    events += [("flush",)]
    results = model.run(events).results[:6]
    assert [result.class_id for result in results] == [0] * 6
    assert [result.sq for result in results] == [16, 1, 4, 9, 0, 0]
    assert [result.flag for result in results] == [1, 0, 0, 1, 0, 0]
    assert [result.variance for result in results] == [0, 1, 1, 1, 1, 1]


@pytest.mark.parametrize("factor, flagged", [(0x40, 0), (0x3F, 1)])
def test_flag_compares_exactly(factor, flagged):
    # After d = 4, u is 16 (1.0). With d = 2 the flag compares 1024 with 16 factor.
    segmenter = model.Segmenter()
    segmenter.write(model.ADDR_CLASS_SET, model.RESET_CEILING | factor << 20 | 2 << 28)
    segmenter.run([("beat", 0, 4, 0, 1), ("beat", 0, 2, 0, 0), ("flush",)])
    assert [result.flag for result in segmenter.results[:2]] == [1, flagged]


def test_ceiling_clips_square():
    # Ceiling 100 and k = 2: v = 0 + (1600 - 0) >> 2 = 400, integer part 25
    segmenter = model.Segmenter()
    segmenter.write(model.ADDR_CLASS_SET, 100 | 0x10 << 20 | 0 << 28)
    segmenter.run([("beat", 0, -1024, 0, 1), ("flush",)])
    assert segmenter.results[0].sq == 1 << 20
    assert segmenter.results[1].variance == 25


# ---------------------------------------------------------------------------
# Stream, trigger and FLUSH
# ---------------------------------------------------------------------------

def test_trigger_lag():
    segmenter = model.run(lines(5))
    assert len(segmenter.results) == 5 * LINE_PIXELS - TRIGGER_LAG
    first = segmenter.results[0]
    assert (first.position, first.tuser, first.tlast) == (TRIGGER_LAG, 1, 0)
    assert segmenter.results[LINE_PIXELS - 1].tlast == 1


def test_flush_delivers_every_result():
    segmenter = model.run(lines(4) + [("flush",)])
    assert output_lines(segmenter.results) == [LINE_PIXELS] * 4
    assert segmenter.results[-1].position == 4 * LINE_PIXELS + TRIGGER_LAG - 1
    assert segmenter.status == 0


def test_flush_mid_line_completes_line_without_status():
    events = lines(4) + line(d=3, last=199, tlast=False) + [("flush",)]
    segmenter = model.run(events)
    assert output_lines(segmenter.results) == [LINE_PIXELS] * 5
    assert segmenter.results[4 * LINE_PIXELS + 199].sq == 9
    assert segmenter.results[4 * LINE_PIXELS + 200].sq == 0
    assert segmenter.status == 0


def test_flush_after_early_tlast_at_99():
    events = lines(3) + line(d=3, last=99) + [("flush",), ("flush",)]
    segmenter = model.run(events)
    assert len(segmenter.results) == 4 * LINE_PIXELS
    assert output_lines(segmenter.results) == [LINE_PIXELS] * 4
    assert segmenter.results[-1].tlast == 1
    assert segmenter.status == model.EARLY_TLAST


def test_stream_shorter_than_lag():
    segmenter = model.run(line(d=1, swath_start=True, last=9, tlast=False) + [("flush",)])
    assert len(segmenter.results) == LINE_PIXELS
    assert [result.sq for result in segmenter.results[9:11]] == [1, 0]
    assert segmenter.status == model.SHORT_SWATH


def test_flush_without_stream_does_nothing():
    segmenter = model.run([("flush",)] + line(last=3) + [("flush",)])
    assert segmenter.results == []
    assert segmenter.status == model.BEATS_DROPPED


@pytest.mark.parametrize("count", [1, 2, 3])
def test_short_swath(count):
    events = lines(count) + lines(4) + [("flush",)]
    segmenter = model.run(events)
    assert output_lines(segmenter.results) == [LINE_PIXELS] * (count + 4)
    assert [i for i, result in enumerate(segmenter.results) if result.tuser] == \
        [0, count * LINE_PIXELS]
    assert segmenter.status == model.SHORT_SWATH


# ---------------------------------------------------------------------------
# Realignment
# ---------------------------------------------------------------------------

def test_early_tlast_at_99_keeps_512_results():
    events = line(d=3, swath_start=True) + line(d=3, last=99) + line(d=3) + line(d=3)
    events += [("flush",)]
    segmenter = model.run(events)
    assert output_lines(segmenter.results) == [LINE_PIXELS] * 4
    assert segmenter.results[LINE_PIXELS + 99].sq == 9
    assert segmenter.results[LINE_PIXELS + 100].sq == 0
    assert segmenter.results[2 * LINE_PIXELS].sq == 9
    assert segmenter.status == model.EARLY_TLAST


def test_missing_tlast_changes_only_status():
    rng = np.random.default_rng(3)
    image = rng.integers(0, 1024, (5, LINE_PIXELS))
    normal = []
    missing = []
    for index, row in enumerate(image):
        beats = [("beat", int(p), 7, int(column == 511), int(index == 0 and column == 0))
                 for column, p in enumerate(row)]
        normal += beats
        if index == 2:
            beats[-1] = beats[-1][:3] + (0,) + beats[-1][4:]
        missing += beats
    expected = model.run(normal + [("flush",)])
    segmenter = model.run(missing + [("flush",)])
    assert segmenter.results == expected.results
    assert (expected.status, segmenter.status) == (0, model.MISSING_TLAST)


def test_tuser_at_column_301():
    events = lines(4, d=3) + line(d=3, last=300, tlast=False) + lines(4, d=5) + [("flush",)]
    segmenter = model.run(events)
    results = segmenter.results
    assert output_lines(results) == [LINE_PIXELS] * 9
    assert [i for i, result in enumerate(results) if result.tuser] == [0, 5 * LINE_PIXELS]
    assert [result.sq for result in results[4 * LINE_PIXELS + 300:4 * LINE_PIXELS + 302]] == [9, 0]
    assert results[5 * LINE_PIXELS].sq == 25
    assert segmenter.status == model.TUSER_MISPLACED


def test_tuser_and_tlast_on_one_beat():
    events = [("beat", 0, 3, 1, 1)] + line(d=3) + line(d=3) + line(d=3) + [("flush",)]
    segmenter = model.run(events)
    assert output_lines(segmenter.results) == [LINE_PIXELS] * 4
    assert [result.sq for result in segmenter.results[:2]] == [9, 0]
    assert segmenter.status == model.EARLY_TLAST


def test_beats_before_first_tuser_are_dropped():
    segmenter = model.run(line(d=1, last=20) + lines(4, d=2) + [("flush",)])
    assert len(segmenter.results) == 4 * LINE_PIXELS
    assert {result.sq for result in segmenter.results} == {4}
    assert segmenter.status == model.BEATS_DROPPED


def test_mid_line_reset_then_dropped_beats():
    setting = ("write", model.ADDR_CLASS_SET, 0x3FFFFFFF)
    events = [setting] + lines(4, d=1) + line(d=1, last=99, tlast=False)
    events += [("reset",), ("read", model.ADDR_CLASS_SET)]
    events += line(d=2, last=49, tlast=False) + lines(4, d=3) + [("flush",)]
    segmenter = model.run(events)

    before = 4 * LINE_PIXELS + 100 - TRIGGER_LAG
    results = segmenter.results
    assert len(results) == before + 4 * LINE_PIXELS
    assert {result.sq for result in results[:before]} == {1}
    assert {result.sq for result in results[before:]} == {9}
    assert (results[before].tuser, results[before].position) == (1, TRIGGER_LAG)
    assert segmenter.reads == [0x250FFFFF]
    assert segmenter.status == model.BEATS_DROPPED


# ---------------------------------------------------------------------------
# Registers
# ---------------------------------------------------------------------------

def test_reset_values():
    segmenter = model.Segmenter()
    assert segmenter.register(model.ADDR_ID) == 0x504E5301
    assert segmenter.register(model.ADDR_PARAMS) == model.CLASSES
    assert segmenter.register(model.ADDR_CONTROL) == 0
    assert segmenter.register(model.ADDR_STATUS) == 0
    assert segmenter.register(0x100) == 0
    assert segmenter.register(0x400 + 4 * 23) == 0x250FFFFF
    assert segmenter.register(0x800 + 4 * 23) == 0


def test_register_masks_and_unused_addresses():
    segmenter = model.Segmenter()
    past = model.CLASSES
    codebook_past = 0x100 + 16 * past
    class_set_past = 0x400 + 4 * past
    variance_past = 0x800 + 4 * past
    for address in (0x000, 0x004, 0x010, 0x10C, 0x114, 0x180, codebook_past, 0x45C,
                    class_set_past, variance_past):
        segmenter.write(address, 0xFFFFFFFF)
    assert segmenter.register(0x000) == model.ID_VALUE
    assert segmenter.register(0x004) == model.CLASSES
    assert segmenter.register(0x114) == 0x3F3F3F3F
    assert segmenter.register(0x117) == 0x3F3F3F3F
    assert segmenter.register(0x180) == 0x3F3F3F3F
    assert segmenter.register(0x45C) == 0x3FFFFFFF
    for address in (0x010, 0x10C, 0x110, codebook_past, class_set_past, variance_past):
        assert segmenter.register(address) == 0


def test_codebook_word_layout():
    segmenter = model.Segmenter()
    segmenter.write(0x100 + 16 * 2 + 8, 0x04030201)
    assert list(segmenter.codebook[2]) == [0] * 8 + [1, 2, 3, 4]


def test_variance_write_clears_and_clear_all():
    # Flat lines put every pixel in class 0 and then in class 1
    events = lines(4, d=8) + [("flush",), ("write", 0x100, 0x3F)] + lines(4, d=8)
    segmenter = model.run(events + [("flush",)])
    assert segmenter.register(0x800) > 0
    assert segmenter.register(0x804) > 0
    segmenter.write(0x800, 0x123456)
    assert segmenter.register(0x800) == 0
    assert segmenter.register(0x804) > 0
    segmenter.write(model.ADDR_CONTROL, model.CONTROL_CLEAR_ALL)
    assert segmenter.variance == [0] * model.CLASSES


def test_status_is_write_one_to_clear():
    events = line(last=3) + line(swath_start=True, last=99) + [("flush",)]
    segmenter = model.run(events)
    assert segmenter.status == model.BEATS_DROPPED | model.EARLY_TLAST | model.SHORT_SWATH
    segmenter.write(model.ADDR_STATUS, model.EARLY_TLAST | model.FLUSH_BUSY)
    assert segmenter.register(model.ADDR_STATUS) == model.BEATS_DROPPED | model.SHORT_SWATH
    segmenter.write(model.ADDR_STATUS, 0xFFFFFFFF)
    assert segmenter.register(model.ADDR_STATUS) == 0


def test_write_acts_on_results_triggered_after_it():
    # Flat lines give all-zero codes, so class 0 wins until its entry moves away
    events = lines(4) + [("write", 0x100, 0x3F3F3F3F)] + line() + [("flush",)]
    segmenter = model.run(events)
    write_event = 4 * LINE_PIXELS
    for result in segmenter.results:
        assert result.class_id == (0 if result.event < write_event else 1)
    assert segmenter.results[4 * LINE_PIXELS - TRIGGER_LAG].class_id == 1
