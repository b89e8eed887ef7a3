# ===========================================================================
# test_defects.py : revision 2 defect counts of the reference model
# ===========================================================================

import functools
import importlib.util
import shutil
import subprocess
from pathlib import Path

import pytest

import gen_cases
import pns_model as model
from pns_model import LINE_PIXELS, TRIGGER_LAG

ROOT = Path(__file__).resolve().parents[2]
REVISION_2 = ROOT / "eco" / "rev2"

# ---------------------------------------------------------------------------
# Helpers
# ---------------------------------------------------------------------------

# A factor of 0 flags every pixel whose clipped square is above 0, so the
# differences alone choose the flagged pixels.
NO_FACTOR = [("write", model.ADDR_CLASS_SET + 4 * k, 0xFFFFF) for k in range(model.CLASSES)]


def swath(count, flagged=()):
    """Flat swath of count lines, with d = 1 at the (row, column) pairs given."""
    marked = set(flagged)
    return [("beat", 0, int((row, column) in marked), int(column == LINE_PIXELS - 1),
             int(row == 0 and column == 0))
            for row in range(count) for column in range(LINE_PIXELS)]


def counts(segmenter):
    return (segmenter.register(model.ADDR_DEFECTS),
            segmenter.register(model.ADDR_LAST_DEFECTS))


def word(swath_number, count):
    return swath_number << 24 | count


def revision_2(events):
    return model.run(NO_FACTOR + events, revision=2)


# ---------------------------------------------------------------------------
# Identity and revision 1
# ---------------------------------------------------------------------------

def test_identity_by_revision():
    assert model.Segmenter().register(model.ADDR_ID) == 0x504E5301
    assert model.Segmenter(revision=2).register(model.ADDR_ID) == 0x504E5302
    with pytest.raises(ValueError, match="revision"):
        model.Segmenter(revision=4)


def test_revision_1_has_no_counts():
    segmenter = model.run(NO_FACTOR + swath(4, [(0, 0), (1, 7)]) + [("flush",)])
    assert sum(result.flag for result in segmenter.results) == 2
    assert counts(segmenter) == (0, 0)


# ---------------------------------------------------------------------------
# Counting
# ---------------------------------------------------------------------------

def test_flags_follow_the_differences():
    flagged = [(0, 0), (0, 511), (2, 100), (3, 511)]
    segmenter = revision_2(swath(4, flagged) + [("flush",)])
    positions = [divmod(index, LINE_PIXELS) for index, result in enumerate(segmenter.results)
                 if result.flag]
    assert positions == flagged
    assert counts(segmenter) == (word(1, 4), 0)


def test_swath_start_counts_in_its_own_swath():
    segmenter = revision_2(swath(4, [(3, 5)]) + swath(4, [(0, 0)]) + [("flush",)])
    assert counts(segmenter) == (word(2, 1), word(1, 1))


def test_equal_counts_told_apart_by_swath_number():
    events = swath(4, [(1, 1), (2, 2), (3, 3)]) + swath(4, [(0, 9), (1, 9), (2, 9)])
    events += swath(1) + [("flush",)]
    segmenter = revision_2(events)
    assert counts(segmenter) == (word(3, 0), word(2, 3))


def test_read_counts_only_triggered_results():
    # The beat at row 3, column 3 triggers the result of (0, 0) and nothing later
    events = swath(4, [(0, 0), (0, 1), (2, 0)])[:TRIGGER_LAG + 1] + [("read", model.ADDR_DEFECTS)]
    segmenter = revision_2(events)
    assert len(segmenter.results) == 1
    assert segmenter.reads == [word(1, 1)]


def test_flush_mid_swath_completes_count_and_keeps_it():
    events = swath(4) + swath(4, [(2, 50), (2, 300)])[:2 * LINE_PIXELS + 200]
    events += [("flush",), ("read", model.ADDR_DEFECTS), ("read", model.ADDR_LAST_DEFECTS)]
    events += [("write", model.ADDR_CONTROL, model.CONTROL_CLEAR_ALL),
               ("write", model.ADDR_CONTROL, model.CONTROL_FLUSH),
               ("read", model.ADDR_DEFECTS)]

    # The completed line's internal beats carry d = 0, so (2, 300) never arrives
    segmenter = revision_2(events)
    assert segmenter.reads == [word(2, 1), word(1, 0), word(2, 1)]


def test_next_stream_moves_count_to_last():
    events = swath(4, [(3, 3)]) + [("flush",)] + swath(2, [(1, 1), (0, 5)]) + [("flush",)]
    segmenter = revision_2(events)
    assert counts(segmenter) == (word(2, 2), word(1, 1))


def test_reset_clears_counts():
    events = swath(4, [(0, 0), (3, 3)]) + swath(4) + [("flush",), ("reset",)]
    segmenter = revision_2(events)
    assert counts(segmenter) == (0, 0)

    # The swath number starts again at 1 after the reset
    segmenter.run(NO_FACTOR + swath(4, [(1, 1)]) + [("flush",)])
    assert counts(segmenter) == (word(1, 1), 0)


def test_counts_are_read_only():
    segmenter = revision_2(swath(4, [(0, 3)]) + [("flush",)])
    before = counts(segmenter)
    segmenter.write(model.ADDR_DEFECTS, 0xFFFFFFFF)
    segmenter.write(model.ADDR_LAST_DEFECTS, 0xFFFFFFFF)
    assert counts(segmenter) == before == (word(1, 1), 0)
    assert segmenter.register(model.ADDR_DEFECTS + 3) == before[0]
    assert segmenter.register(0x018) == 0


# ---------------------------------------------------------------------------
# Limits
# ---------------------------------------------------------------------------

def test_count_saturates():
    # Four flagged results of row 0 are counted before the count is moved up,
    # then the twelve of rows 1 to 3 meet the limit
    flagged = [(row, column) for row in range(4) for column in range(4)]
    segmenter = revision_2(swath(4, flagged))
    assert segmenter.register(model.ADDR_DEFECTS) == word(1, 4)
    segmenter.defects = model.COUNT_LIMIT - 2
    segmenter.run([("flush",)])
    assert segmenter.register(model.ADDR_DEFECTS) == word(1, model.COUNT_LIMIT)

    # The next swath starts from its own first result and keeps the saturated count
    segmenter.run(swath(1, [(0, 1)]) + [("flush",)])
    assert counts(segmenter) == (word(2, 1), word(1, model.COUNT_LIMIT))


def test_swath_number_wraps():
    segmenter = revision_2([])
    segmenter.swath_number = model.SWATH_NUMBERS - 3
    segmenter.run(swath(1, [(0, 1)]) + swath(1) + swath(1, [(0, 2), (0, 3)]) + [("flush",)])
    assert counts(segmenter) == (word(0, 2), word(255, 0))
    assert segmenter.results[LINE_PIXELS].tuser == 1


# ---------------------------------------------------------------------------
# Revision 2 cases
# ---------------------------------------------------------------------------

def load_revision_2_generator():
    spec = importlib.util.spec_from_file_location("rev2_cases", REVISION_2 / "gen_cases.py")
    generator = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(generator)
    return generator


REVISION_2_CASES = load_revision_2_generator().CASES


@pytest.mark.parametrize("name", [name for name in gen_cases.CASES if name not in REVISION_2_CASES])
def test_release_cases_stand_for_revision_2(name):
    case = gen_cases.read_case(name)
    events = [event[:1] if event[0] == "drain" else event for event in case.events]
    _, segmenter = gen_cases.simulate(events, functools.partial(model.Segmenter, revision=2))
    assert case.results == [result.word for result in segmenter.results]
    assert case.reads == segmenter.reads


def test_revision_2_cases_in_the_patch_match_generator(tmp_path):
    # The bench patch carries the files, so they are checked in a patched copy
    copy = tmp_path / "copy"
    shutil.copytree(ROOT / "tb", copy / "tb")
    shutil.copytree(ROOT / "tests" / "cases", copy / "tests" / "cases")
    subprocess.run(["patch", "-s", "-p1", "--fuzz=0", "-d", str(copy),
                    "-i", str(REVISION_2 / "bench.patch")], check=True)

    generator = load_revision_2_generator()
    written = tmp_path / "written"
    written.mkdir()
    for name, case in generator.CASES.items():
        generator.write_case(name, case(), written)
    for path in sorted(written.iterdir()):
        assert path.read_bytes() == (copy / "tests" / "cases" / path.name).read_bytes(), path.name

    # Only the ID reads of the release's cases change
    for name in ("config", "reset"):
        release = gen_cases.read_case(name)
        revised = gen_cases.read_case(name, copy / "tests" / "cases")
        changed = [(old, new) for old, new in zip(release.reads, revised.reads) if old != new]
        assert changed and set(changed) == {(0x504E5301, 0x504E5302)}
        assert (release.events, release.results) == (revised.events, revised.results)
