#!/usr/bin/env python3
# ======================================================================
# test_model.py                 Unit tests of the reference model
# ======================================================================
import sys
import tempfile
import traceback
from itertools import combinations
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases
import mib_model as model


def raises(exception, function, *arguments, **keywords):
    try:
        function(*arguments, **keywords)
    except exception:
        return True
    return False


# ----------------------------------------------------------------------
# Package
# ----------------------------------------------------------------------
def test_read_slots():
    assert 12 <= model.read_slots() <= 16
    with tempfile.TemporaryDirectory() as scratch:
        path = Path(scratch) / "pkg.sv"
        path.write_text("// localparam int SLOTS = 16;\n  localparam int SLOTS   = 12;\n")
        assert model.read_slots(path) == 12
        path.write_text("localparam int SLOTS = 17;\n")
        assert raises(ValueError, model.read_slots, path)
        path.write_text("localparam int ROWS = 64;\n")
        assert raises(ValueError, model.read_slots, path)


# ----------------------------------------------------------------------
# Hsiao code
# ----------------------------------------------------------------------
def test_hsiao_columns():
    columns = model.HSIAO_COLUMNS
    assert len(columns) == 56
    assert all(column.bit_count() == 3 for column in columns)
    assert all(left < right for left, right in zip(columns, columns[1:]))
    assert columns[:11] == (0x07, 0x0B, 0x0D, 0x0E, 0x13, 0x15, 0x16,
                            0x19, 0x1A, 0x1C, 0x23)
    assert columns[-7:] == (0xB0, 0xC1, 0xC2, 0xC4, 0xC8, 0xD0, 0xE0)


def test_check_bit_coverage():
    # Every check bit is set in C(7,2) = 21 columns.
    assert [mask.bit_count() for mask in model.CHECK_MASKS] == [21] * 8


def test_encode_known_answers():
    assert model.encode(0) == 0x00
    assert model.encode(1) == 0x07
    assert model.encode(0b11) == 0x0C
    assert model.encode(1 << 4) == 0x13
    assert model.encode(1 << 54) == 0xD0
    assert model.encode(1 << 55) == 0xE0
    assert model.encode(model.COUNT_MASK) == 0xFF
    assert model.make_word(1) == 0x07 << 56 | 1


def test_classify_known_answers():
    assert model.classify(0x00) == model.CLEAN
    assert model.classify(0x0B) == model.SINGLE_DATA
    assert model.classify(0x80) == model.SINGLE_CHECK
    assert model.classify(0x03) == model.UNCORRECTABLE
    assert model.classify(0x0F) == model.UNCORRECTABLE
    assert model.classify(0xFF) == model.UNCORRECTABLE


DATA_SAMPLES = (0, 1, 0x00A5_5A5A_A5A5_5A, model.COUNT_MASK, 123_456_789)


def test_single_data_flips():
    for data in DATA_SAMPLES:
        word = model.make_word(data)
        for bit in range(56):
            flipped = word ^ (1 << bit)
            assert model.syndrome(flipped) == model.HSIAO_COLUMNS[bit]
            assert model.correct(flipped) == (data, model.HSIAO_COLUMNS[bit], model.SINGLE_DATA)


def test_single_check_flips():
    for data in DATA_SAMPLES:
        word = model.make_word(data)
        for bit in range(8):
            flipped = word ^ (1 << (56 + bit))
            assert model.correct(flipped) == (data, 1 << bit, model.SINGLE_CHECK)


def test_double_flips_uncorrectable():
    for data in (0, 0x00A5_5A5A_A5A5_5A):
        word = model.make_word(data)
        for first, second in combinations(range(64), 2):
            flipped = word ^ (1 << first) ^ (1 << second)
            value = model.syndrome(flipped)
            assert value != 0 and model.classify(value) == model.UNCORRECTABLE


# ----------------------------------------------------------------------
# Vector decode and counter map
# ----------------------------------------------------------------------
def test_vector_layout():
    vector = model.make_vector(length=100, cast=1, priority=5, queue=2,
                               size_class=2, errors=0b0101)
    assert vector == 0x0A95_4064
    assert model.vector_fields(vector)["priority"] == 5
    assert raises(ValueError, model.make_vector, length=16384)
    assert raises(ValueError, model.vector_fields, 1 << 48)


def row(entries):
    values = [0] * 16
    for slot, value in entries.items():
        values[slot] = value
    return values


def test_decode_each_bank():
    frames, octets, priority, queue = model.decode(0x0A95_4064)
    assert frames == row({0: 1, 2: 1, 6: 1, 12: 1, 14: 1})
    assert octets == row({0: 100, 2: 100, 6: 100, 12: 100, 14: 100})
    assert priority == row({10: 1, 11: 100})
    assert queue == row({4: 1, 5: 100})


def test_decode_reserved_and_cast_3():
    # Length 64, cast 3, priority 7, queue 0, size class 1, error kind 3, reserved bit 29
    frames, octets, priority, queue = model.decode(0x3047_C040)
    assert frames == row({0: 1, 5: 1, 15: 1})
    assert octets == row({0: 64, 5: 64, 15: 64})
    assert priority == row({14: 1, 15: 64})
    assert queue == row({0: 1, 1: 64})


def test_decode_reserved_only():
    frames, octets, _, _ = model.decode(model.make_vector(length=70, reserved=1 << 18))
    assert frames == row({0: 1, 1: 1, 4: 1, 15: 1})
    assert octets == row({0: 70, 1: 70, 4: 70, 15: 70})


def test_decode_zero_length():
    frames, octets, priority, queue = model.decode(model.make_vector(cast=2, errors=0b1111))
    assert frames == row({0: 1, 3: 1, 4: 1, 12: 1, 13: 1, 14: 1, 15: 1})
    assert octets == [0] * 16
    assert priority == row({0: 1})
    assert queue == row({0: 1})


def test_counter_index():
    assert model.counter_index(0, 0, 0) == 0
    assert model.counter_index(1, 2, 3) == 256 + 32 + 3
    assert model.counter_index(3, 15, 15) == 1023


def test_removed_slots():
    vector = model.make_vector(length=200, priority=7, queue=6, errors=0b1111)
    counts = model.expected_counts({4: [vector]}, 12)
    for bank in range(4):
        for slot in range(12, 16):
            assert counts[model.counter_index(bank, 4, slot)] == 0
    assert counts[model.counter_index(1, 4, 0)] == 200
    assert model.expected_counts({4: [vector]}, 16)[model.counter_index(2, 4, 15)] == 200


# ----------------------------------------------------------------------
# Combiner
# ----------------------------------------------------------------------
def length_vectors(lengths):
    return [model.make_vector(length=length) for length in lengths]


def test_batch_octet_limit():
    deltas, taken = model.merge_batch(length_vectors([8191, 8192, 5]))
    assert taken == 2 and deltas[1][0] == 16383
    assert model.merge_batch(length_vectors([8192, 8192]))[1] == 1
    assert model.merge_batch(length_vectors([16383, 1]))[1] == 1
    assert model.merge_batch(length_vectors([16383]))[1] == 1
    assert model.early_closes(length_vectors([16383, 1])) == 1
    assert model.early_closes(length_vectors([8191, 8192])) == 0


def test_batch_size():
    batches = model.split_batches(length_vectors([0] * 9))
    assert [taken for _, taken in batches] == [8, 1]
    assert batches[0][0][0][0] == 8
    assert model.merge_batch(length_vectors([1] * 8), held=3)[1] == 3
    assert model.early_closes(length_vectors([0] * 9)) == 0


def test_accumulator_assertion():
    # A batch of sixteen overflows the 4-bit frame accumulator.
    assert raises(AssertionError, model.merge_batch, length_vectors([0] * 16), batch_max=16)


def test_delta_vectors():
    deltas = [[bank] * 16 for bank in range(4)]
    assert [bank for bank, _, _ in model.delta_vectors(0, deltas)] == [0, 1, 2, 3]
    assert [bank for bank, _, _ in model.delta_vectors(9, deltas)] == [2, 3, 0, 1]
    assert all(row == 13 for _, row, _ in model.delta_vectors(13, deltas))
    assert [bank for bank, _, _ in model.delta_vectors(13, deltas)] == [3, 0, 1, 2]


def test_delta_packing():
    assert model.pack_delta([1] + [0] * 15) == 1
    assert model.pack_delta([0] * 15 + [0x3FFF]) == 0x3FFF << 210
    values = [slot * 1000 + 7 for slot in range(16)]
    assert model.unpack_delta(model.pack_delta(values)) == values
    assert raises(AssertionError, model.pack_delta, [16384] + [0] * 15)


# ----------------------------------------------------------------------
# Counter bank
# ----------------------------------------------------------------------
def deltas_at(slot, value):
    return row({slot: value})


def test_bank_read_and_clear():
    bank = model.Bank(1, 16)
    bank.update(3, deltas_at(5, 1000))
    bank.update(3, deltas_at(5, 234))
    assert bank.read(3, 5) == (1234, 0)
    assert bank.read(3, 5, clear=True) == (1234, 0)
    assert bank.read(3, 5) == (0, 0)
    assert bank.words[3][5] == 0


def test_bank_wrap():
    bank = model.Bank(0, 16)
    bank.words[2][0] = model.make_word(model.COUNT_MASK - 1)
    bank.update(2, deltas_at(0, 5))
    assert bank.read(2, 0) == (3, 0)


def test_single_data_error_read():
    bank = model.Bank(0, 16)
    bank.update(6, deltas_at(1, 100))
    bank.inject(6, 1, 1 << 10)
    assert bank.read(6, 1) == (100, model.HSIAO_COLUMNS[10])
    assert bank.read(6, 1) == (100, 0)


def test_single_check_error_read():
    bank = model.Bank(0, 16)
    bank.update(6, deltas_at(1, 100))
    bank.inject(6, 1, 1 << 59)
    assert bank.read(6, 1) == (100, 0x08)
    assert bank.read(6, 1) == (100, 0)


def test_read_corrects_whole_row():
    bank = model.Bank(2, 16)
    bank.update(0, [10] * 16)
    bank.inject(0, 7, 1 << 3)
    bank.read(0, 2)
    assert bank.read(0, 7) == (10, 0)


def test_update_corrects_single_error():
    bank = model.Bank(3, 16)
    bank.update(9, deltas_at(4, 50))
    bank.inject(9, 4, 1 << 0)
    bank.update(9, deltas_at(4, 1))
    assert bank.read(9, 4) == (51, 0)


def test_poisoned_slot():
    bank = model.Bank(1, 16)
    bank.update(4, deltas_at(2, 1000))
    bank.inject(4, 2, 0b11)
    raw = bank.words[4][2]

    # Add skipped, neighbours counted
    bank.update(4, [5] * 16)
    assert bank.words[4][2] == raw
    assert bank.read(4, 3) == (5, 0)
    assert bank.read(4, 2) == (1003, 0x0C)
    assert bank.read(4, 2) == (1003, 0x0C)

    # Cleared back to a valid zero
    assert bank.read(4, 2, clear=True) == (1003, 0x0C)
    assert bank.words[4][2] == 0
    assert bank.read(4, 2) == (0, 0)
    bank.update(4, deltas_at(2, 7))
    assert bank.read(4, 2) == (7, 0)


def test_poisoned_check_bits():
    bank = model.Bank(0, 16)
    bank.update(1, deltas_at(0, 9))
    bank.inject(1, 0, 1 << 56 | 1 << 57)
    assert bank.read(1, 0) == (9, 0x03)
    bank.update(1, deltas_at(0, 1))
    assert bank.read(1, 0) == (9, 0x03)


def test_forwarded_read_after_correction():
    bank = model.Bank(0, 16)
    bank.update(5, deltas_at(0, 20))
    bank.inject(5, 0, 1 << 30)
    stale = list(bank.words[5])
    bank.update(5, deltas_at(0, 1))

    # The stale SRAM word must be ignored on a forwarded access.
    bank.words[5] = stale
    assert bank.read(5, 0, forwarded=True) == (21, 0)
    assert bank.read(5, 0) == (21, 0)


def test_forwarded_poison_mark():
    bank = model.Bank(2, 16)
    bank.update(8, deltas_at(6, 40))
    bank.inject(8, 6, 1 << 2 | 1 << 40)
    raw = bank.words[8][6]
    bank.update(8, [1] * 16)
    bank.update(8, [1] * 16, forwarded=True)
    assert bank.words[8][6] == raw
    assert bank.read(8, 7, forwarded=True) == (2, 0)
    assert bank.read(8, 6, forwarded=True) == (40 ^ (1 << 2 | 1 << 40), model.syndrome(raw))
    assert model.syndrome(raw) != 0


def test_forwarding_needs_same_row():
    bank = model.Bank(0, 16)
    bank.update(1, deltas_at(0, 1))
    assert raises(AssertionError, bank.read, 2, 0, forwarded=True)


def test_removed_slot_reads_zero():
    bank = model.Bank(0, 12)
    bank.update(0, [3] * 16)
    bank.inject(0, 13, 1 << 5)
    assert bank.read(0, 13) == (0, 0)
    assert bank.read(0, 11) == (3, 0)


def test_spare_rows():
    bank = model.Bank(1, 16)
    assert bank.read(40, 3) == (0, 0)
    bank.inject(40, 3, 1 << 10)
    assert bank.read(40, 3) == (0, model.HSIAO_COLUMNS[10])
    assert bank.read(40, 3) == (0, 0)
    bank.inject(63, 15, 0b101)
    assert bank.read(63, 15) == (0b101, 0x07 ^ 0x0D)
    assert bank.read(63, 15, clear=True) == (0b101, 0x07 ^ 0x0D)
    assert bank.read(63, 15) == (0, 0)


# ----------------------------------------------------------------------
# Engine and address map
# ----------------------------------------------------------------------
def test_address_map():
    assert model.decode_address(0xABC) == (2, 43, 12)
    assert model.encode_address(3, 15, 15) == 0xCFF
    for address in range(1 << 12):
        assert model.encode_address(*model.decode_address(address)) == address


def random_vectors(seed, count):
    rng = gen_cases.SplitMix64(seed)
    return [gen_cases.random_vector(rng, rng.below(16384)) for _ in range(count)]


def test_engine_matches_direct_sum():
    engine = model.Engine(16)
    streams = {stream: random_vectors(stream + 1, 50) for stream in range(16)}
    for stream, vectors in streams.items():
        for vector in vectors:
            engine.accept(stream, vector)
    assert engine.drain() > 0
    assert engine.counters() == model.expected_counts(streams, 16)


def test_engine_register_reads():
    engine = model.Engine(12)
    vector = model.make_vector(length=1500, cast=2, priority=6, queue=1, size_class=6)
    engine.accept(7, vector)
    engine.drain()
    assert engine.read(model.encode_address(1, 7, 3)) == (1500, 0, 0)
    assert engine.read(model.encode_address(2, 7, 12)) == (0, 0, 0)
    assert engine.read(model.encode_address(3, 7, 3), clear=True) == (1500, 0, 0)
    assert engine.read(model.encode_address(3, 7, 3)) == (0, 0, 0)
    engine.banks[0].inject(7, 0, 1 << 7)
    assert engine.read(model.encode_address(0, 7, 0)) == (1, 1, model.HSIAO_COLUMNS[7])


def test_clear_accounting():
    # Every increment lands in exactly one cleared value or the final count.
    engine = model.Engine(16)
    vectors = random_vectors(99, 60)
    address = model.encode_address(1, 2, 0)
    cleared = 0
    for start in range(0, 60, 20):
        for vector in vectors[start:start + 20]:
            engine.accept(2, vector)
        engine.drain()
        cleared += engine.read(address, clear=True)[0]
    for vector in vectors[:5]:
        engine.accept(2, vector)
    engine.drain()
    final = engine.read(address)[0]
    total = sum(model.vector_fields(vector)["length"] for vector in vectors + vectors[:5])
    assert cleared + final == total


def test_reset_sweep():
    engine = model.Engine(16)
    engine.accept(0, model.make_vector(length=64))
    engine.drain()
    engine.banks[3].inject(20, 1, 0b11)
    engine.reset()
    assert all(word == 0 for bank in engine.banks for words in bank.words for word in words)


# ----------------------------------------------------------------------
# Traffic contract and generator
# ----------------------------------------------------------------------
def test_line_rate_gaps():
    for phase in range(25):
        gaps = gen_cases.line_rate_gaps(25, phase)
        assert gaps.count(6) == 7 and gaps.count(7) == 18 and sum(gaps) == 168
        assert all(not (left == 6 and right == 6) for left, right in zip(gaps, gaps[1:]))


def test_contract_check():
    assert model.contract_violations([1] + [6] * 400, [83] * 401) == []
    assert model.contract_violations([1, 6, 5], [60, 60, 60]) == [(2, "gap 5")]
    flagged = model.contract_violations([1] + [6] * 400, [90] * 401)
    assert flagged and flagged[0][0] == 318
    assert model.contract_violations([1, 2048], [28672, 1]) == []
    assert model.contract_violations([1, 2047], [28672, 1])[0][0] == 1


def read_hex(path):
    lines = path.read_text().splitlines()
    return lines, [line for line in lines if not line.startswith("//")]


def test_generated_cases():
    slots = model.read_slots()
    with tempfile.TemporaryDirectory() as scratch:
        folder = Path(scratch)
        gen_cases.generate(folder, slots, quiet=True)
        assert sum(path.stat().st_size for path in folder.glob("*.hex")) < 2_000_000

        for name, _, _, keeps_contract in gen_cases.CASE_TABLE:
            lines, words = read_hex(folder / f"{name}.stim.hex")
            assert lines[0] == gen_cases.HEADER
            assert words[-1] == "FFFFFFFFFFFFFFFF"
            streams, gaps = {}, {}
            for word in words[:-1]:
                value = int(word, 16)
                stream = value >> 60
                assert not streams or stream >= max(streams)
                streams.setdefault(stream, []).append(value & (2**48 - 1))
                gaps.setdefault(stream, []).append(value >> 48 & 0xFFF)

            for stream in streams:
                lengths = [model.vector_fields(vector)["length"] for vector in streams[stream]]
                violations = model.contract_violations(gaps[stream], lengths)
                assert bool(violations) != keeps_contract, f"{name} stream {stream}"

            lines, words = read_hex(folder / f"{name}.expect.hex")
            assert lines[0] == gen_cases.HEADER
            assert len(words) == 1024 and all(len(word) == 14 for word in words)
            assert [int(word, 16) for word in words] == model.expected_counts(streams, slots)


def test_workload_shape():
    streams = gen_cases.case_workload()
    assert sorted(streams) == list(range(16))
    for entries in streams.values():
        gaps = [gap for gap, _ in entries][1:]
        assert len(entries) == 1500
        assert set(gaps) == {6, 7}
        assert abs(sum(gaps) / len(gaps) - 6.72) < 0.01
    phases = {tuple(gap for gap, _ in entries[1:30]) for entries in streams.values()}
    assert len(phases) > 1


def test_generator_asserts_contract():
    vector = model.make_vector(length=64)

    def close():
        return {0: [(1, vector), (5, vector)]}

    def burst():
        return {0: [(1, model.make_vector(length=9000))] * 2}

    def calm():
        return {0: [(1, vector)]}

    with tempfile.TemporaryDirectory() as scratch:
        folder = Path(scratch)
        assert raises(AssertionError, gen_cases.write_case, folder, "bad", "", close, True, 16)
        assert raises(AssertionError, gen_cases.write_case, folder, "bad", "", burst, True, 16)
        assert raises(AssertionError, gen_cases.write_case, folder, "bad", "", calm, False, 16)
        gen_cases.write_case(folder, "good", "", burst, False, 16)


def test_check_mode_fails_on_edit():
    slots = model.read_slots()
    with tempfile.TemporaryDirectory() as scratch:
        folder = Path(scratch)
        gen_cases.generate(folder, slots, quiet=True)
        assert gen_cases.check(slots, folder, quiet=True) == 0

        path = folder / "single.expect.hex"
        path.write_text(path.read_text().replace("00000000000001", "00000000000002", 1))
        assert gen_cases.check(slots, folder, quiet=True) == 1

        path.unlink()
        assert gen_cases.check(slots, folder, quiet=True) == 1
        assert gen_cases.check(slots, folder / "absent", quiet=True) == 1


# ----------------------------------------------------------------------
# Runner
# ----------------------------------------------------------------------
def main():
    tests = [(name, function) for name, function in globals().items()
             if name.startswith("test_") and callable(function)]
    failed = 0
    for name, function in tests:
        try:
            function()
            print(f"PASS  {name}")
        except Exception:
            failed += 1
            print(f"FAIL  {name}")
            traceback.print_exc()
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
