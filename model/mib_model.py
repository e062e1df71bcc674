# ======================================================================
# mib_model.py                  Reference model of the statistics engine
# ======================================================================
import re
from collections import deque
from pathlib import Path

# ----------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------
BANKS        = 4
STREAMS      = 16
ROWS         = 64
COUNTER_ROWS = 16
ROW_SLOTS    = 16
COUNT_BITS   = 56
CHECK_BITS   = 8
DELTA_BITS   = 14
FRAME_BITS   = 4
BATCH_MAX    = 8
ADDR_BITS    = 12

COUNT_MASK   = (1 << COUNT_BITS) - 1
CHECK_MASK   = (1 << CHECK_BITS) - 1
DELTA_MAX    = (1 << DELTA_BITS) - 1
FRAME_MAX    = (1 << FRAME_BITS) - 1

MIN_GAP      = 6
WINDOW       = 2048
WINDOW_BYTES = 14 * WINDOW

PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "mib_pkg.sv"


def read_slots(path=PACKAGE):
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    match = re.search(r"localparam\s+int\s+SLOTS\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise ValueError(f"{path}: no SLOTS parameter")
    slots = int(match.group(1))
    if not 12 <= slots <= ROW_SLOTS:
        raise ValueError(f"{path}: SLOTS = {slots} is outside 12 to 16")
    return slots


# ----------------------------------------------------------------------
# Status vector
# ----------------------------------------------------------------------
FIELDS = {
    "length":     (0,  14),
    "cast":       (14, 2),
    "priority":   (16, 3),
    "queue":      (19, 3),
    "size_class": (22, 3),
    "errors":     (25, 4),
    "reserved":   (29, 19),
}

CAST_UNICAST   = 0
CAST_MULTICAST = 1
CAST_BROADCAST = 2
CAST_RESERVED  = 3


def make_vector(**values):
    vector = 0
    for name, value in values.items():
        lsb, width = FIELDS[name]
        if not 0 <= value < 1 << width:
            raise ValueError(f"{name} = {value} does not fit {width} bits")
        vector |= value << lsb
    return vector


def vector_fields(vector):
    if not 0 <= vector < 1 << 48:
        raise ValueError(f"vector {vector:#x} is wider than 48 bits")
    return {name: (vector >> lsb) & ((1 << width) - 1)
            for name, (lsb, width) in FIELDS.items()}


def error_kinds(vector):
    fields = vector_fields(vector)
    kinds = fields["errors"]
    if fields["reserved"]:
        kinds |= 1 << 3
    return kinds


# ----------------------------------------------------------------------
# Counter map
# ----------------------------------------------------------------------
def is_frame_slot(bank, slot):
    return bank == 0 or (bank >= 2 and slot % 2 == 0)


def decode(vector):
    """Increments of one vector, as four rows of sixteen slots (banks 0 to 3)."""
    fields = vector_fields(vector)
    length = fields["length"]
    frames = [0] * ROW_SLOTS
    octets = [0] * ROW_SLOTS
    priority = [0] * ROW_SLOTS
    queue = [0] * ROW_SLOTS

    # Totals, cast and size class
    selected = [0, 4 + fields["size_class"]]
    if fields["cast"] != CAST_RESERVED:
        selected.append(1 + fields["cast"])
    kinds = error_kinds(vector)
    selected += [12 + kind for kind in range(4) if kinds >> kind & 1]
    for slot in selected:
        frames[slot] += 1
        octets[slot] += length

    # Priority and queue
    priority[2 * fields["priority"]] += 1
    priority[2 * fields["priority"] + 1] += length
    queue[2 * fields["queue"]] += 1
    queue[2 * fields["queue"] + 1] += length

    return [frames, octets, priority, queue]


def counter_index(bank, row, slot):
    return bank * COUNTER_ROWS * ROW_SLOTS + row * ROW_SLOTS + slot


def expected_counts(streams, slots):
    """Counter totals of rows 0 to 15, indexed by counter_index."""
    counts = [0] * (BANKS * COUNTER_ROWS * ROW_SLOTS)
    for stream, vectors in streams.items():
        for vector in vectors:
            for bank, row_deltas in enumerate(decode(vector)):
                for slot in range(slots):
                    index = counter_index(bank, stream, slot)
                    counts[index] = (counts[index] + row_deltas[slot]) & COUNT_MASK
    return counts


# ----------------------------------------------------------------------
# Combiner
# ----------------------------------------------------------------------
def merge_batch(vectors, held=None, batch_max=BATCH_MAX):
    """Merge the head of one stream's queue. Returns (deltas, vectors taken)."""
    limit = len(vectors) if held is None else min(held, len(vectors))
    limit = min(limit, batch_max)
    deltas = [[0] * ROW_SLOTS for _ in range(BANKS)]
    taken = 0

    for vector in vectors[:limit]:
        length = vector_fields(vector)["length"]
        if deltas[1][0] + length > DELTA_MAX:
            break
        for bank, row_deltas in enumerate(decode(vector)):
            for slot, increment in enumerate(row_deltas):
                deltas[bank][slot] += increment
        taken += 1

        # Accumulator widths
        for bank in range(BANKS):
            for slot in range(ROW_SLOTS):
                limit_value = FRAME_MAX if is_frame_slot(bank, slot) else DELTA_MAX
                assert deltas[bank][slot] <= limit_value, \
                    f"accumulator overflow in bank {bank} slot {slot}: {deltas[bank][slot]}"

    assert taken > 0 or limit == 0, "batch took no vector"
    return deltas, taken


def split_batches(vectors, batch_max=BATCH_MAX):
    """Batches of a stream that always holds its whole queue when selected."""
    batches = []
    position = 0
    while position < len(vectors):
        deltas, taken = merge_batch(vectors[position:], batch_max=batch_max)
        batches.append((deltas, taken))
        position += taken
    return batches


def early_closes(vectors, batch_max=BATCH_MAX):
    """Batches closed by the octet limit while vectors were still held."""
    closes = 0
    position = 0
    for _, taken in split_batches(vectors, batch_max):
        position += taken
        if taken < batch_max and position < len(vectors):
            closes += 1
    return closes


def delta_vectors(stream, deltas):
    """Delta vectors of one batch in the combiner's send order."""
    combiner = stream // (STREAMS // BANKS)
    order = [(combiner + step) % BANKS for step in range(BANKS)]
    return [(bank, stream, deltas[bank]) for bank in order]


def pack_delta(deltas):
    bits = 0
    for slot, value in enumerate(deltas):
        assert 0 <= value <= DELTA_MAX, f"delta {value} in slot {slot}"
        bits |= value << (DELTA_BITS * slot)
    return bits


def unpack_delta(bits):
    return [(bits >> (DELTA_BITS * slot)) & DELTA_MAX for slot in range(ROW_SLOTS)]


# ----------------------------------------------------------------------
# Hsiao SEC-DED code
# ----------------------------------------------------------------------
HSIAO_COLUMNS = tuple(value for value in range(1 << CHECK_BITS) if value.bit_count() == 3)
COLUMN_BIT = {column: bit for bit, column in enumerate(HSIAO_COLUMNS)}
CHECK_MASKS = tuple(
    sum(1 << bit for bit, column in enumerate(HSIAO_COLUMNS) if column >> check & 1)
    for check in range(CHECK_BITS))

CLEAN         = "clean"
SINGLE_DATA   = "single data"
SINGLE_CHECK  = "single check"
UNCORRECTABLE = "uncorrectable"


def encode(data):
    assert 0 <= data <= COUNT_MASK
    check = 0
    for position, mask in enumerate(CHECK_MASKS):
        check |= ((data & mask).bit_count() & 1) << position
    return check


def make_word(data):
    return encode(data) << COUNT_BITS | data


def syndrome(word):
    return (word >> COUNT_BITS) ^ encode(word & COUNT_MASK)


def classify(value):
    if value == 0:
        return CLEAN
    if value in COLUMN_BIT:
        return SINGLE_DATA
    if value.bit_count() == 1:
        return SINGLE_CHECK
    return UNCORRECTABLE


def correct(word):
    """Returns (data, syndrome, class). Uncorrectable data is returned as read."""
    value = syndrome(word)
    kind = classify(value)
    data = word & COUNT_MASK
    if kind == SINGLE_DATA:
        data ^= 1 << COLUMN_BIT[value]
    return data, value, kind


# ----------------------------------------------------------------------
# Counter bank
# ----------------------------------------------------------------------
class Bank:
    """One mib_bank at transaction level, with row accesses in read order."""

    def __init__(self, index, slots):
        self.index = index
        self.slots = slots
        self.sweep()

    def sweep(self):
        self.words = [[0] * ROW_SLOTS for _ in range(ROWS)]
        self.sum_row = None
        self.sum_words = None

    def inject(self, row, slot, flips):
        assert 0 <= flips < 1 << (COUNT_BITS + CHECK_BITS)
        self.words[row][slot] ^= flips

    def _fetch(self, row, forwarded):
        """Per slot (data, reported syndrome, poisoned, word as read)."""
        entries = []
        if forwarded:
            assert self.sum_row == row, "forwarding needs the previous access on the same row"
            for word, poisoned in self.sum_words:
                reported = syndrome(word) if poisoned else 0
                entries.append((word & COUNT_MASK, reported, poisoned, word))
            return entries
        for slot in range(self.slots):
            word = self.words[row][slot]
            data, value, kind = correct(word)
            entries.append((data, value, kind == UNCORRECTABLE, word))
        return entries

    def _write(self, row, entries):
        written = []
        for slot, (data, poisoned, word) in enumerate(entries):
            if not poisoned:
                word = make_word(data & COUNT_MASK)
            self.words[row][slot] = word
            written.append((word, poisoned))
        self.sum_row = row
        self.sum_words = written

    def update(self, row, deltas, forwarded=False):
        entries = []
        for slot, (data, _, poisoned, word) in enumerate(self._fetch(row, forwarded)):
            if not poisoned:
                data = (data + deltas[slot]) & COUNT_MASK
            entries.append((data, poisoned, word))
        self._write(row, entries)

    def read(self, row, slot, clear=False, forwarded=False):
        """Register access. Returns (data, syndrome) as on rsp_data."""
        fetched = self._fetch(row, forwarded)
        if slot < self.slots:
            data, reported, _, _ = fetched[slot]
        else:
            data, reported = 0, 0

        entries = []
        for position, (value, _, poisoned, word) in enumerate(fetched):
            if clear and position == slot:
                value, poisoned = 0, False
            entries.append((value, poisoned, word))
        self._write(row, entries)
        return data, reported


# ----------------------------------------------------------------------
# Engine
# ----------------------------------------------------------------------
def encode_address(bank, row, slot):
    assert 0 <= bank < BANKS and 0 <= row < ROWS and 0 <= slot < ROW_SLOTS
    return bank << 10 | row << 4 | slot


def decode_address(address):
    assert 0 <= address < 1 << ADDR_BITS
    return address >> 10, (address >> 4) & (ROWS - 1), address & (ROW_SLOTS - 1)


class Engine:
    """mib_engine at transaction level: vectors in, counters out."""

    def __init__(self, slots=None):
        self.slots = read_slots() if slots is None else slots
        self.banks = [Bank(index, self.slots) for index in range(BANKS)]
        self.pending = [[] for _ in range(STREAMS)]

    def reset(self):
        for bank in self.banks:
            bank.sweep()
        self.pending = [[] for _ in range(STREAMS)]

    def accept(self, stream, vector):
        vector_fields(vector)
        self.pending[stream].append(vector)

    def drain(self):
        """Merge and apply every held vector. Returns the early closes."""
        closes = 0
        for stream in range(STREAMS):
            vectors = self.pending[stream]
            closes += early_closes(vectors)
            for deltas, _ in split_batches(vectors):
                for bank, row, row_deltas in delta_vectors(stream, deltas):
                    self.banks[bank].update(row, row_deltas)
            self.pending[stream] = []
        return closes

    def read(self, address, clear=False):
        """Register read. Returns (reg_rdata, reg_error, syndrome)."""
        bank, row, slot = decode_address(address)
        data, value = self.banks[bank].read(row, slot, clear)
        return data, int(value != 0), value

    def counters(self):
        """Counts of rows 0 to 15 without side effects, indexed by counter_index."""
        counts = []
        for bank in self.banks:
            for row in range(COUNTER_ROWS):
                for slot in range(ROW_SLOTS):
                    if slot >= self.slots:
                        counts.append(0)
                        continue
                    data, _, kind = correct(bank.words[row][slot])
                    assert kind == CLEAN, f"bank {bank.index} row {row} slot {slot}: {kind}"
                    counts.append(data)
        return counts


# ----------------------------------------------------------------------
# Traffic contract
# ----------------------------------------------------------------------
def arrival_times(gaps):
    times = []
    time = 0
    for gap in gaps:
        time += gap
        times.append(time)
    return times


def contract_violations(gaps, lengths):
    """Vector indices that break the contract, with the reason."""
    violations = []
    window = deque()
    total = 0
    for index, (time, length) in enumerate(zip(arrival_times(gaps), lengths)):
        if index > 0 and gaps[index] < MIN_GAP:
            violations.append((index, f"gap {gaps[index]}"))
        while window and window[0][0] <= time - WINDOW:
            total -= window.popleft()[1]
        window.append((time, length))
        total += length
        if total > WINDOW_BYTES:
            violations.append((index, f"{total} bytes in {WINDOW} cycles"))
    return violations
