# ===========================================================================
# pns_model.py : transaction-level reference model of the segmenter
# ===========================================================================

import functools
from collections import namedtuple

import numpy as np

# ---------------------------------------------------------------------------
# Sizes
# ---------------------------------------------------------------------------

LINE_PIXELS = 512
TRIGGER_LAG = 3 * LINE_PIXELS + 3
MIN_SWATH   = 4
CLASSES     = 26
BANDS       = 12

# ---------------------------------------------------------------------------
# Register map
# ---------------------------------------------------------------------------

ID_VALUE          = 0x504E5301
ID_VALUES         = {1: 0x504E5301, 2: 0x504E5302, 3: 0x504E5303}

ADDR_ID           = 0x000
ADDR_PARAMS       = 0x004
ADDR_CONTROL      = 0x008
ADDR_STATUS       = 0x00C
ADDR_DEFECTS      = 0x010
ADDR_LAST_DEFECTS = 0x014
ADDR_CODEBOOK     = 0x100
ADDR_CLASS_SET    = 0x400
ADDR_VARIANCE     = 0x800
ADDRESS_CLASSES   = 32

CONTROL_FLUSH     = 1 << 0
CONTROL_CLEAR_ALL = 1 << 1

EARLY_TLAST       = 1 << 0
MISSING_TLAST     = 1 << 1
TUSER_MISPLACED   = 1 << 2
BEATS_DROPPED     = 1 << 3
SHORT_SWATH       = 1 << 4
DEFECT_SEEN       = 1 << 5
FLUSH_BUSY        = 1 << 8
STICKY_BITS       = 0x1F
STICKY_BITS_REV3  = 0x3F

RESET_CEILING     = 0xFFFFF
RESET_FACTOR      = 0x50
RESET_SHIFT_CODE  = 2

# Revision 2 defect counts
COUNT_LIMIT       = 0xFFFFFF
SWATH_NUMBERS     = 256

# ---------------------------------------------------------------------------
# Transform and bands
# ---------------------------------------------------------------------------

# Walsh functions in sequency order, row u has u sign changes
WALSH = np.array([
    [+1, +1, +1, +1, +1, +1, +1, +1],
    [+1, +1, +1, +1, -1, -1, -1, -1],
    [+1, +1, -1, -1, -1, -1, +1, +1],
    [+1, +1, -1, -1, +1, +1, -1, -1],
    [+1, -1, -1, +1, +1, -1, -1, +1],
    [+1, -1, -1, +1, -1, +1, +1, -1],
    [+1, -1, +1, -1, -1, +1, -1, +1],
    [+1, -1, +1, -1, +1, -1, +1, -1],
], dtype=np.int64)

SEQUENCY_GROUP = (0, 1, 2, 2, 3, 3, 3, 3)

BAND_OF_GROUPS = {
    (0, 1): 0,  (0, 2): 1,  (0, 3): 2,
    (1, 0): 3,  (2, 0): 4,  (3, 0): 5,
    (1, 1): 6,  (2, 2): 7,  (3, 3): 8,
    (1, 2): 9,  (2, 1): 9,
    (1, 3): 10, (3, 1): 10,
    (2, 3): 11, (3, 2): 11,
}

# band of coefficient (u, v), -1 for X(0, 0)
BAND_OF_COEFFICIENT = np.array(
    [[BAND_OF_GROUPS.get((SEQUENCY_GROUP[u], SEQUENCY_GROUP[v]), -1) for v in range(8)]
     for u in range(8)])

BAND_MATRIX = np.array(
    [BAND_OF_COEFFICIENT.ravel() == band for band in range(BANDS)], dtype=np.int64)


def mirror(index, size):
    # Short swaths need the reflection more than once (size 1 maps all to 0)
    while not 0 <= index < size:
        index = -1 - index if index < 0 else 2 * size - 1 - index
    return index


COLUMN_TAPS = np.array(
    [[mirror(column - 4 + j, LINE_PIXELS) for j in range(8)] for column in range(LINE_PIXELS)])


# Row taps are a column vector, so they broadcast against the column taps
@functools.lru_cache(maxsize=None)
def row_taps(row, count):
    return np.array([[mirror(row - 4 + i, count)] for i in range(8)])


def window(lines, row, column):
    """8 x 8 reference window of (row, column) in a swath given as its lines."""
    return np.asarray(lines)[row_taps(row, len(lines)), COLUMN_TAPS[column]]


def transform(block):
    return WALSH @ block @ WALSH.T


def log_code(total):
    if total == 0:
        return 0
    lead = total.bit_length() - 1
    if lead > 15:
        return 63
    return 4 * lead + ((4 * total >> lead) & 3)


def band_sums(block):
    return BAND_MATRIX @ np.abs(transform(block)).ravel()


def band_codes(block):
    return np.array([log_code(total) for total in band_sums(block).tolist()])


def classify(codes, codebook):
    # argmin returns the first minimum, so a tie goes to the lower class
    distances = np.abs(codebook - codes).sum(axis=1)
    return int(np.argmin(distances))


def track(variance, x, shift):
    # Python's >> on a negative value is the arithmetic shift with floor
    return variance + ((16 * x - variance) >> shift)


# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

class Result(namedtuple("Result", "class_id flag sq variance tlast tuser position event")):
    """One m_axis beat, with the stream position and event of its trigger."""

    @property
    def tdata(self):
        return self.class_id | self.flag << 5 | self.sq << 6 | self.variance << 27

    @property
    def word(self):
        return self.tuser << 49 | self.tlast << 48 | self.tdata


# ---------------------------------------------------------------------------
# Block model
# ---------------------------------------------------------------------------

class Segmenter:

    def __init__(self, classes=CLASSES, revision=1):
        if revision not in ID_VALUES:
            raise ValueError(f"unknown revision {revision}")
        self.classes = classes
        self.revision = revision
        self.results = []
        self.reads = []
        self.event = 0
        self.reset()

    def run(self, events):
        for event in events:
            self.apply(event)
        return self

    def apply(self, event):
        kind, *arguments = event
        handlers = {
            "beat":  self.beat,
            "flush": self.flush,
            "reset": self.reset,
            "write": self.write,
            "read":  self.read,
        }
        if kind not in handlers:
            raise ValueError(f"unknown event {event!r}")
        handlers[kind](*arguments)
        self.event += 1

    # Core reset

    def reset(self):
        self.codebook = np.zeros((self.classes, BANDS), dtype=np.int64)
        self.ceiling = [RESET_CEILING] * self.classes
        self.factor = [RESET_FACTOR] * self.classes
        self.shift_code = [RESET_SHIFT_CODE] * self.classes
        self.variance = [0] * self.classes
        self.status = 0
        self.open = False
        self.defects = 0
        self.swath_number = 0
        self.last_defects = 0

    # Input stream

    def beat(self, p, d, tlast, tuser):
        if not (0 <= p < 1024 and -1024 <= d < 1024):
            raise ValueError(f"pixel out of range: p={p} d={d}")

        if not self.open:
            if not tuser:
                self.status |= BEATS_DROPPED
                return
            self._start_stream()

        if tuser:
            if self.position % LINE_PIXELS:
                self.status |= TUSER_MISPLACED
                self._fill_line()
            self._start_swath()

        column = self.position % LINE_PIXELS
        self._place(p, d)
        if tlast and column < LINE_PIXELS - 1:
            self.status |= EARLY_TLAST
            self._fill_line()
        elif not tlast and column == LINE_PIXELS - 1:
            self.status |= MISSING_TLAST

    def flush(self):
        if not self.open:
            return

        # The partial line is completed silently, then the past-end beats
        # trigger the last 1539 results without placing pixels.
        self._fill_line()
        self._end_swath()
        for _ in range(TRIGGER_LAG):
            self._advance()
        self.open = False

    def _start_stream(self):
        self.open = True
        self.position = 0
        self.reference = np.zeros((0, LINE_PIXELS), dtype=np.int64)
        self.difference = []
        self.swath_of_line = []
        self.swaths = []

    def _start_swath(self):
        self._end_swath()
        self.swaths.append([self.position // LINE_PIXELS, 0])

    def _end_swath(self):
        # A swath ended by FLUSH is checked as well, counting its completed line
        if self.swaths and self.swaths[-1][1] < MIN_SWATH:
            self.status |= SHORT_SWATH

    def _fill_line(self):
        while self.position % LINE_PIXELS:
            self._place(0, 0)

    def _place(self, p, d):
        line, column = divmod(self.position, LINE_PIXELS)
        if column == 0:
            if line == len(self.reference):
                spare = np.zeros((16, LINE_PIXELS), dtype=np.int64)
                self.reference = np.vstack([self.reference, spare])
            self.difference.append([0] * LINE_PIXELS)
            self.swath_of_line.append(len(self.swaths) - 1)
            self.swaths[-1][1] += 1
        self.reference[line][column] = p
        self.difference[line][column] = d
        self._advance()

    def _advance(self):
        if self.position >= TRIGGER_LAG:
            self._result(self.position - TRIGGER_LAG)
        self.position += 1

    # Classifier and tracker

    def _result(self, pixel):
        line, column = divmod(pixel, LINE_PIXELS)
        first, count = self.swaths[self.swath_of_line[line]]
        row = line - first

        # An open swath already holds row + 3, so its final length is not needed
        codes = band_codes(window(self.reference[first:first + count], row, column))
        class_id = classify(codes, self.codebook)

        sq = self.difference[line][column] ** 2
        x = min(sq, self.ceiling[class_id])
        used = self.variance[class_id]
        self.variance[class_id] = track(used, x, self.shift_code[class_id] + 2)
        flag = int(256 * x > self.factor[class_id] * used)

        self.results.append(Result(
            class_id, flag, sq, used >> 4,
            int(column == LINE_PIXELS - 1), int(row == 0 and column == 0),
            self.position, self.event))
        if self.revision >= 2:
            self._count(self.results[-1])

    # Defect counts

    def _count(self, result):
        # A result counts when it is delivered, which the model takes to be
        # when it is triggered, as for every other register it answers.
        if result.tuser:
            self.last_defects = self._defects_word()
            self.swath_number = (self.swath_number + 1) % SWATH_NUMBERS
            self.defects = 0
        if result.flag:
            self.defects = min(self.defects + 1, COUNT_LIMIT)
            if self.revision >= 3:
                self.status |= DEFECT_SEEN

    def _defects_word(self):
        return self.swath_number << 24 | self.defects

    # Registers

    def _decode(self, address):
        address &= 0xFFC
        fixed = {ADDR_ID: "id", ADDR_PARAMS: "params", ADDR_CONTROL: "control",
                 ADDR_STATUS: "status"}
        if self.revision >= 2:
            fixed.update({ADDR_DEFECTS: "defects", ADDR_LAST_DEFECTS: "last_defects"})
        if address in fixed:
            return fixed[address], 0, 0

        if ADDR_CODEBOOK <= address < ADDR_CODEBOOK + 16 * ADDRESS_CLASSES:
            class_id, offset = divmod(address - ADDR_CODEBOOK, 16)
            word = offset // 4
            if class_id < self.classes and word < 3:
                return "codebook", class_id, word

        for name, base in (("class_set", ADDR_CLASS_SET), ("variance", ADDR_VARIANCE)):
            if base <= address < base + 4 * ADDRESS_CLASSES:
                class_id = (address - base) // 4
                if class_id < self.classes:
                    return name, class_id, 0

        return None, 0, 0

    def register(self, address):
        name, class_id, word = self._decode(address)
        if name == "id":
            return ID_VALUES[self.revision]
        if name == "params":
            return self.classes
        if name == "status":
            # FLUSH_BUSY is never seen, a flush is complete within its event
            return self.status
        if name == "codebook":
            codes = self.codebook[class_id, 4 * word:4 * word + 4]
            return sum(int(code) << 8 * j for j, code in enumerate(codes))
        if name == "class_set":
            return (self.ceiling[class_id] | self.factor[class_id] << 20
                    | self.shift_code[class_id] << 28)
        if name == "variance":
            return self.variance[class_id]
        if name == "defects":
            return self._defects_word()
        if name == "last_defects":
            return self.last_defects
        return 0

    def read(self, address):
        value = self.register(address)
        self.reads.append(value)
        return value

    def write(self, address, data):
        name, class_id, word = self._decode(address)
        if name == "control":
            # Both bits at once clear first, so the flushed results start from 0
            if data & CONTROL_CLEAR_ALL:
                self.variance = [0] * self.classes
            if data & CONTROL_FLUSH:
                self.flush()
        elif name == "status":
            sticky = STICKY_BITS_REV3 if self.revision >= 3 else STICKY_BITS
            self.status &= ~(data & sticky)
        elif name == "codebook":
            for j in range(4):
                self.codebook[class_id, 4 * word + j] = data >> 8 * j & 0x3F
        elif name == "class_set":
            self.ceiling[class_id] = data & 0xFFFFF
            self.factor[class_id] = data >> 20 & 0xFF
            self.shift_code[class_id] = data >> 28 & 0x3
        elif name == "variance":
            self.variance[class_id] = 0


def run(events, classes=CLASSES, revision=1):
    return Segmenter(classes, revision).run(events)
