# ===========================================================================
# test_defect_seen.py : revision 3 DEFECT_SEEN of the reference model
# ===========================================================================

import functools
import importlib.util
import shutil
import subprocess
from pathlib import Path

import pytest

import gen_cases
import pns_model as model
from pns_model import LINE_PIXELS

ROOT = Path(__file__).resolve().parents[2]
REVISION_2 = ROOT / "eco" / "rev2"
REVISION_3 = ROOT / "eco" / "rev3"

# ---------------------------------------------------------------------------
# Support functions
# ---------------------------------------------------------------------------

# Factor 0 flags exactly the pixels with a difference other than 0
NO_FACTOR = [("write", model.ADDR_CLASS_SET + 4 * k, 0xFFFFF) for k in range(model.CLASSES)]


def swath(count, flagged=()):
    """Flat swath of count lines, with d = 1 at the (row, column) pairs given."""
    marked = set(flagged)
    return [("beat", 0, int((row, column) in marked), int(column == LINE_PIXELS - 1),
             int(row == 0 and column == 0))
            for row in range(count) for column in range(LINE_PIXELS)]


def seen(segmenter):
    return bool(segmenter.register(model.ADDR_STATUS) & model.DEFECT_SEEN)


def revision_3(events):
    return model.run(NO_FACTOR + events, revision=3)


def clear(segmenter, data=model.DEFECT_SEEN):
    segmenter.run([("write", model.ADDR_STATUS, data)])
    return segmenter


# ---------------------------------------------------------------------------
# Revisions
# ---------------------------------------------------------------------------

def test_identity_of_revision_3():
    assert model.Segmenter(revision=3).register(model.ADDR_ID) == 0x504E5303


@pytest.mark.parametrize("revision", [1, 2])
def test_earlier_revisions_read_bit_5_as_0(revision):
    segmenter = model.run(NO_FACTOR + swath(4, [(0, 0), (2, 9)]) + [("flush",)], revision=revision)
    assert sum(result.flag for result in segmenter.results) == 2
    assert segmenter.register(model.ADDR_STATUS) == 0
    segmenter.write(model.ADDR_STATUS, 0xFFFFFFFF)
    assert segmenter.register(model.ADDR_STATUS) == 0


# ---------------------------------------------------------------------------
# Set and clear
# ---------------------------------------------------------------------------

def test_set_by_a_delivered_defect_only():
    segmenter = revision_3(swath(4))
    assert not seen(segmenter)

    # (0, 0) is triggered by the beat at row 3, column 3, (0, 1) one beat later
    segmenter = revision_3(swath(4, [(0, 1)])[:3 * LINE_PIXELS + 4])
    assert len(segmenter.results) == 1 and not seen(segmenter)
    segmenter.run(swath(4, [(0, 1)])[3 * LINE_PIXELS + 4:3 * LINE_PIXELS + 5])
    assert seen(segmenter)


def test_write_one_to_clear():
    segmenter = revision_3(swath(4, [(1, 1)]) + [("flush",)])
    assert segmenter.register(model.ADDR_STATUS) == model.DEFECT_SEEN
    clear(segmenter, model.STICKY_BITS)
    assert seen(segmenter)
    clear(segmenter, 0)
    assert seen(segmenter)
    clear(segmenter)
    assert not seen(segmenter)

    # The next defect sets it again
    segmenter.run(swath(4, [(3, 7)]) + [("flush",)])
    assert seen(segmenter)


def test_set_with_the_count_saturated():
    # (0, 0) has been delivered and (2, 5) comes with the flush
    segmenter = revision_3(swath(4, [(0, 0), (2, 5)]))
    segmenter.defects = model.COUNT_LIMIT
    clear(segmenter)
    assert not seen(segmenter)
    segmenter.run([("flush",)])
    assert segmenter.register(model.ADDR_DEFECTS) == 1 << 24 | model.COUNT_LIMIT
    assert seen(segmenter)


def test_flush_and_clear_all_leave_it():
    segmenter = revision_3(swath(4, [(0, 3)]))
    assert seen(segmenter)
    segmenter.run([("write", model.ADDR_CONTROL, model.CONTROL_CLEAR_ALL)])
    assert seen(segmenter)
    segmenter.run([("flush",), ("flush",)])
    assert seen(segmenter)

    # A flush sets it with the defects that it delivers, and only with them
    segmenter = revision_3(swath(4, [(3, 100)]))
    assert not seen(segmenter)
    segmenter.run([("write", model.ADDR_CONTROL, model.CONTROL_FLUSH)])
    assert seen(segmenter)
    clear(segmenter)
    segmenter.run(swath(4) + [("flush",)])
    assert not seen(segmenter)


def test_core_reset_clears_it():
    segmenter = revision_3(swath(4, [(0, 0)]) + [("flush",)])
    assert seen(segmenter)
    segmenter.run([("reset",)])
    assert segmenter.register(model.ADDR_STATUS) == 0


# ---------------------------------------------------------------------------
# Revision 3 cases
# ---------------------------------------------------------------------------

def load_generator(folder, name):
    spec = importlib.util.spec_from_file_location(name, folder / "gen_cases.py")
    generator = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(generator)
    return generator


REVISION_3_CASES = load_generator(REVISION_3, "rev3_cases").CASES


@pytest.mark.parametrize("name", [name for name in gen_cases.CASES if name not in REVISION_3_CASES])
def test_release_cases_stand_for_revision_3(name):
    case = gen_cases.read_case(name)
    events = [event[:1] if event[0] == "drain" else event for event in case.events]
    _, segmenter = gen_cases.simulate(events, functools.partial(model.Segmenter, revision=3))
    assert case.results == [result.word for result in segmenter.results]
    assert case.reads == segmenter.reads


def patched_copy(folder, patches):
    shutil.copytree(ROOT / "tb", folder / "tb")
    shutil.copytree(ROOT / "tests" / "cases", folder / "tests" / "cases")
    for patch in patches:
        subprocess.run(["patch", "-s", "-p1", "--fuzz=0", "-d", str(folder), "-i", str(patch)],
                       check=True)
    return folder / "tests" / "cases"


def test_revision_3_cases_in_the_patch_match_generator(tmp_path):
    # The bench patches carry the files, so they are checked in patched copies
    older = patched_copy(tmp_path / "rev2", [REVISION_2 / "bench.patch"])
    cases = patched_copy(tmp_path / "rev3", [REVISION_2 / "bench.patch", REVISION_3 / "bench.patch"])

    generator = load_generator(REVISION_3, "rev3_cases")
    written = tmp_path / "written"
    written.mkdir()
    for name, case in generator.CASES.items():
        generator.write_case(name, case(), written)
    for path in sorted(written.iterdir()):
        assert path.read_bytes() == (cases / path.name).read_bytes(), path.name

    # Apart from the defects case, only the ID and bit 5 of STATUS reads change
    for name in generator.CASES:
        if name == "defects":
            continue
        before = gen_cases.read_case(name, older)
        after = gen_cases.read_case(name, cases)
        assert (before.events, before.results) == (after.events, after.results)
        changed = [(old, new) for old, new in zip(before.reads, after.reads) if old != new]
        assert changed
        for old, new in changed:
            assert (old, new) == (0x504E5302, 0x504E5303) or new == old | model.DEFECT_SEEN
