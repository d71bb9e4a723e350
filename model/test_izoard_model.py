# ===========================================================================
# test_izoard_model.py  Tests of the filter's reference model
# ===========================================================================

import itertools
import math
import pathlib
import random

import pytest

import izoard_model as model
from izoard_model import (
    BEAT_CONFIG,
    BEAT_LEFT,
    BEAT_RESERVED,
    BEAT_RIGHT,
    CMD_CLEAR,
    CMD_READ_COUNTERS,
    BankArbiter,
    BankCycle,
    Filter,
    Grant,
    Layout,
    Outcome,
    TABLE_DISTINCT,
    TABLE_RIGHT,
    key_hash,
    key_unhash,
)

MASK26 = (1 << 26) - 1
LEFT_SPILLS = (Outcome.LEFT_SPILL_FLAGGED, Outcome.LEFT_SPILL_FULL)
CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"


# ---------------------------------------------------------------------------
# Helpers
# ---------------------------------------------------------------------------

def feed(block, side, keys, first_row_id=0):
    outcomes = []
    for start in range(0, len(keys), 4):
        lanes = [(key, first_row_id + start + lane) for lane, key in enumerate(keys[start:start + 4])]
        outcomes.extend(row.outcome for row in block.beat(side, lanes).rows)
    return outcomes


def partition_keys(rng, per_partition, exclude=()):
    # Uniform keys, exactly per_partition of them in every partition
    keys = set()
    for partition in range(model.PARTITIONS):
        count = 0
        while count < per_partition:
            key = key_unhash(partition << 61 | rng.getrandbits(61))
            if key not in keys and key not in exclude:
                keys.add(key)
                count += 1
    keys = sorted(keys)
    rng.shuffle(keys)
    return keys


def counters(block, partition):
    return block.partitions[partition].counters


def outcomes(result):
    return [row.outcome for row in result.rows]


# ---------------------------------------------------------------------------
# Hash
# ---------------------------------------------------------------------------

def test_hash_round_trip():
    rng = random.Random(1)
    keys = [0, model.MASK64, 1 << 63] + [1 << bit for bit in range(64)]
    keys += [rng.getrandbits(64) for _ in range(20000)]
    for key in keys:
        assert key_unhash(key_hash(key)) == key
        assert key_hash(key_unhash(key)) == key


def test_hash_matrix_invertible():
    columns = [key_hash(1 << bit) for bit in range(64)]

    # Linear over GF(2)
    rng = random.Random(2)
    for _ in range(1000):
        first, second = rng.getrandbits(64), rng.getrandbits(64)
        assert key_hash(first ^ second) == key_hash(first) ^ key_hash(second)

    # Full rank
    rows = list(columns)
    rank = 0
    for bit in reversed(range(64)):
        pivot = next((row for row in rows if row >> bit & 1), None)
        if pivot is None:
            continue
        rows.remove(pivot)
        rows = [row ^ pivot if row >> bit & 1 else row for row in rows]
        rank += 1
    assert rank == 64


def test_hash_steps():
    # The xorshift steps in order, expanded by hand
    assert key_hash(1) == 1 << 0 | 1 << 6 | 1 << 13 | 1 << 17 | 1 << 23 | 1 << 30
    assert key_hash(1 << 50) == 1 << 43 | 1 << 50 | 1 << 56 | 1 << 60 | 1 << 63
    assert key_hash(1 << 63) == 1 << 56 | 1 << 63


# ---------------------------------------------------------------------------
# Fields and words
# ---------------------------------------------------------------------------

@pytest.mark.parametrize("nb", [6, 7, 8, 9, 10])
def test_fields_give_key_back(nb):
    layout = Layout(nb)
    rng = random.Random(nb)
    bank_bits = 3 if nb == 8 else 0
    assert 3 + bank_bits + 7 + layout.quotient_bits == 64
    for _ in range(5000):
        key = rng.getrandbits(64)
        fields = layout.fields(key_hash(key))
        assert 0 <= fields.bank < nb
        assert fields.quotient >> layout.quotient_bits == 0
        hash_value = layout.compose(fields.partition, fields.bank, fields.bucket, fields.quotient)
        assert key_unhash(hash_value) == key


@pytest.mark.parametrize("nb", [6, 10])
def test_quotient_match_is_exact(nb):
    # Two keys that differ only in the bank select bits share a bucket of one bank
    layout = Layout(nb)
    selects = layout.bank_selects(2)
    low = 0x0123456789AB & ((1 << 46) - 1)
    first = key_unhash(layout.compose(4, 2, 9, selects[0] << 46 | low))
    second = key_unhash(layout.compose(4, 2, 9, selects[1] << 46 | low))

    block = Filter(nb)
    block.beat(BEAT_RIGHT, [(first, 1)])
    assert outcomes(block.beat(BEAT_LEFT, [(second, 2)])) == [Outcome.LEFT_EMITTED]
    assert outcomes(block.beat(BEAT_LEFT, [(first, 3)])) == [Outcome.LEFT_MATCHED]


@pytest.mark.parametrize("nb", [6, 8, 10])
def test_bucket_use_even(nb):
    layout = Layout(nb)
    rng = random.Random(100 + nb)
    samples = 150 * 128 * nb
    counts = {}
    for _ in range(samples):
        hash_value = key_hash(rng.getrandbits(64))
        cell = (layout.bank(hash_value), layout.bucket(hash_value))
        counts[cell] = counts.get(cell, 0) + 1

    chi_square = 0.0
    for bank in range(nb):
        share = len(layout.bank_selects(bank)) / 256 if nb != 8 else 1 / 8
        expected = samples * share / 128
        for bucket in range(128):
            observed = counts.get((bank, bucket), 0)
            assert observed > expected / 2, f"bank {bank} bucket {bucket}: {observed} of {expected:.0f}"
            assert observed < expected * 3 / 2, f"bank {bank} bucket {bucket}: {observed} of {expected:.0f}"
            chi_square += (observed - expected) ** 2 / expected
    freedom = 128 * nb - 1
    assert chi_square < freedom + 5 * math.sqrt(2 * freedom)


@pytest.mark.parametrize("nb", [6, 8])
def test_word_layout(nb):
    block = Filter(nb)
    layout = block.layout
    rng = random.Random(5)
    slot_bits = layout.slot_bits
    keys = [layout.make_key(1, 3, 40, rng) for _ in range(3)]
    block.beat(BEAT_RIGHT, [(key, index) for index, key in enumerate(keys)])
    block.beat(BEAT_LEFT, [(layout.make_key(1, 3, 40, rng), 9)])

    quotients = [layout.quotient(key_hash(key)) for key in keys]
    bank = block.partitions[1].banks[3]
    right = bank[TABLE_RIGHT << 7 | 40]
    assert right & ((1 << slot_bits) - 1) == 1 << (slot_bits - 1) | quotients[0]
    assert right >> slot_bits & ((1 << slot_bits) - 1) == 1 << (slot_bits - 1) | quotients[1]
    assert right >> 2 * slot_bits == 1

    distinct = bank[TABLE_DISTINCT << 7 | 40]
    assert distinct >> slot_bits == 0
    assert distinct >> (slot_bits - 1) == 1
    assert all(word >> model.WORD_BITS == 0 for bank in block.partitions[1].banks for word in bank)


def test_bloom_bits():
    block = Filter(8)
    key = 0x0123456789ABCDEF
    hash_value = key_hash(key)
    partition = block.partitions[hash_value >> 61]
    block.beat(BEAT_RIGHT, [(key, 0)])
    expected = 1 << (hash_value >> 8 & 63) | 1 << (hash_value >> 14 & 63) | 1 << (hash_value >> 20 & 63)
    assert partition.bloom[hash_value & 0xFF] == expected
    assert sum(1 for word in partition.bloom if word) == 1


@pytest.mark.parametrize("nb", [6, 8, 10])
def test_key_helpers(nb):
    layout = Layout(nb)
    rng = random.Random(nb)
    for partition in range(8):
        for bank in range(nb):
            for bucket in (0, 63, 127):
                key = layout.make_key(partition, bank, bucket, rng, bloom=0x2ABCDEF)
                fields = layout.fields(key_hash(key))
                assert (fields.partition, fields.bank, fields.bucket) == (partition, bank, bucket)
                assert key_hash(key) & MASK26 == 0x2ABCDEF


# ---------------------------------------------------------------------------
# Rated fragment size and Bloom filter
# ---------------------------------------------------------------------------

@pytest.mark.parametrize("per_partition, expected, tolerance", [
    (800, 0.74, 0.04),
    (1900, 2.21, 0.07),
    (2048, 2.38, 0.07),
])
def test_rated_size_spill_rate(per_partition, expected, tolerance):
    lam = per_partition / 1024
    assert 4 * (1 - math.exp(-lam) * (1 + lam)) == pytest.approx(expected, abs=0.01)

    rates = []
    for seed in range(3):
        rng = random.Random(per_partition + seed)
        block = Filter(8)
        right = partition_keys(rng, per_partition)
        feed(block, BEAT_RIGHT, right)
        left = partition_keys(rng, per_partition, exclude=set(right))
        feed(block, BEAT_LEFT, left)

        probes = partition_keys(rng, 1000, exclude=set(right) | set(left))
        spills = sum(block.peek(BEAT_LEFT, key).outcome in LEFT_SPILLS for key in probes)
        rates.append(4 * spills / len(probes))
    assert sum(rates) / len(rates) == pytest.approx(expected, abs=tolerance)


def test_present_key_spill_share():
    rng = random.Random(7)
    block = Filter(8)
    right = partition_keys(rng, 800)
    feed(block, BEAT_RIGHT, right)
    left = list(right)
    rng.shuffle(left)
    results = feed(block, BEAT_LEFT, left)

    right_spills = sum(counters(block, index)["right_spills"] for index in range(8))
    left_spills = sum(outcome in LEFT_SPILLS for outcome in results)
    assert left_spills == right_spills
    assert results.count(Outcome.LEFT_MATCHED) == len(left) - left_spills
    assert left_spills / len(left) == pytest.approx(0.069, abs=0.012)


@pytest.mark.parametrize("per_partition, expected, tolerance", [
    (800, 0.004, 0.0015),
    (2048, 0.037, 0.004),
])
def test_bloom_false_positive_rate(per_partition, expected, tolerance):
    rng = random.Random(per_partition)
    block = Filter(8)
    right = partition_keys(rng, per_partition)
    feed(block, BEAT_RIGHT, right)
    probes = partition_keys(rng, 6000, exclude=set(right))
    hits = sum(not block.peek(BEAT_LEFT, key).bloom_skip for key in probes)
    assert hits / len(probes) == pytest.approx(expected, abs=tolerance)


# ---------------------------------------------------------------------------
# Outcomes
# ---------------------------------------------------------------------------

@pytest.mark.parametrize("nb", [6, 8, 10])
def test_except_distinct(nb):
    # Emits plus the host's resolution of the spills give EXCEPT DISTINCT
    rng = random.Random(nb)
    block = Filter(nb)
    universe = partition_keys(rng, 500)
    right = [rng.choice(universe) for _ in range(2500)]
    left = [rng.choice(universe) for _ in range(5000)]

    spilled_right, spilled_left, emitted = set(), [], []
    for side, keys in ((BEAT_RIGHT, right), (BEAT_LEFT, left)):
        for start in range(0, len(keys), 4):
            lanes = [(key, start + lane) for lane, key in enumerate(keys[start:start + 4])]
            result = block.beat(side, lanes)
            spilled_right.update(spill.key for spill in result.spills if spill.spill_type == model.SPILL_RIGHT)
            spilled_left.extend(spill.key for spill in result.spills if spill.spill_type == model.SPILL_LEFT)
            emitted.extend(emit.key for emit in result.emits)

    assert len(emitted) == len(set(emitted))
    assert not set(emitted) & set(right)
    assert spilled_right and spilled_left
    assert set(emitted) | (set(spilled_left) - set(right)) == set(left) - set(right)


def test_equal_keys_in_one_beat():
    rng = random.Random(11)
    block = Filter(8)
    first, second, absent = (rng.getrandbits(64) for _ in range(3))

    result = block.beat(BEAT_RIGHT, [(first, 1), (second, 2), (first, 3), None])
    assert outcomes(result) == [Outcome.RIGHT_INSERTED, Outcome.RIGHT_INSERTED, Outcome.RIGHT_DUPLICATE]
    assert [row.lane for row in result.rows] == [0, 1, 2]

    result = block.beat(BEAT_LEFT, [(absent, 10), (absent, 11), (first, 12), (absent, 13)])
    assert outcomes(result) == [Outcome.LEFT_EMITTED, Outcome.LEFT_DUPLICATE, Outcome.LEFT_MATCHED, Outcome.LEFT_DUPLICATE]
    assert [emit.row_id for emit in result.emits] == [10]


def test_equal_keys_in_consecutive_beats():
    rng = random.Random(12)
    block = Filter(8)
    key, absent = rng.getrandbits(64), rng.getrandbits(64)
    assert outcomes(block.beat(BEAT_RIGHT, [None, None, None, (key, 1)])) == [Outcome.RIGHT_INSERTED]
    assert outcomes(block.beat(BEAT_RIGHT, [(key, 2)])) == [Outcome.RIGHT_DUPLICATE]
    assert [emit.row_id for emit in block.beat(BEAT_LEFT, [None, None, (absent, 3)]).emits] == [3]
    assert outcomes(block.beat(BEAT_LEFT, [(absent, 4)])) == [Outcome.LEFT_DUPLICATE]


@pytest.mark.parametrize("nb", [6, 8, 10])
def test_back_to_back_rows_to_one_bucket(nb):
    block = Filter(nb)
    layout = block.layout
    rng = random.Random(13)
    right = [layout.make_key(5, nb - 1, 100, rng) for _ in range(3)]
    result = block.beat(BEAT_RIGHT, [(key, index) for index, key in enumerate(right)])
    assert outcomes(result) == [Outcome.RIGHT_INSERTED, Outcome.RIGHT_INSERTED, Outcome.RIGHT_SPILL]
    quotients, overflow = block.word(5, nb - 1, TABLE_RIGHT, 100)
    assert quotients == [layout.quotient(key_hash(key)) for key in right[:2]]
    assert overflow

    left = []
    while len(left) < 3:
        key = layout.make_key(5, 0, 100, rng)
        if block.peek(BEAT_LEFT, key).bloom_skip:
            left.append(key)
    result = block.beat(BEAT_LEFT, [(key, 10 + index) for index, key in enumerate(left)])
    assert outcomes(result) == [Outcome.LEFT_EMITTED, Outcome.LEFT_EMITTED, Outcome.LEFT_SPILL_FULL]
    quotients, overflow = block.word(5, 0, TABLE_DISTINCT, 100)
    assert quotients == [layout.quotient(key_hash(key)) for key in left[:2]]
    assert not overflow


def test_full_right_bucket_spills_and_flags():
    block = Filter(8)
    layout = block.layout
    rng = random.Random(14)
    keys = [layout.make_key(0, 4, 8, rng) for _ in range(3)]
    block.beat(BEAT_RIGHT, [(keys[0], 1), (keys[1], 2)])
    assert block.word(0, 4, TABLE_RIGHT, 8)[1] is False

    result = block.beat(BEAT_RIGHT, [(keys[2], 3), (keys[0], 4), (keys[2], 5)])
    assert outcomes(result) == [Outcome.RIGHT_SPILL, Outcome.RIGHT_DUPLICATE, Outcome.RIGHT_SPILL]
    assert [(spill.spill_type, spill.key, spill.row_id) for spill in result.spills] == [
        (model.SPILL_RIGHT, keys[2], 3),
        (model.SPILL_RIGHT, keys[2], 5),
    ]
    assert block.word(0, 4, TABLE_RIGHT, 8)[1] is True
    assert counters(block, 0)["right_spills"] == 2
    assert block.partitions[0].bloom_hit(key_hash(keys[2]))


def test_flagged_right_bucket():
    block = Filter(8)
    layout = block.layout
    rng = random.Random(15)
    stored = [layout.make_key(3, 6, 70, rng) for _ in range(2)]
    spilled = layout.make_key(3, 6, 70, rng)
    block.beat(BEAT_RIGHT, [(stored[0], 1), (stored[1], 2), (spilled, 3)])

    bloom_hit = layout.make_key(3, 6, 70, rng, bloom=key_hash(spilled) & MASK26)
    while True:
        bloom_miss = layout.make_key(3, 6, 70, rng)
        if block.peek(BEAT_LEFT, bloom_miss).bloom_skip:
            break

    result = block.beat(BEAT_LEFT, [(spilled, 10), (bloom_hit, 11), (bloom_miss, 12), (stored[1], 13)])
    assert outcomes(result) == [
        Outcome.LEFT_SPILL_FLAGGED,
        Outcome.LEFT_SPILL_FLAGGED,
        Outcome.LEFT_EMITTED,
        Outcome.LEFT_MATCHED,
    ]
    assert [(spill.spill_type, spill.key, spill.row_id) for spill in result.spills] == [
        (model.SPILL_LEFT, spilled, 10),
        (model.SPILL_LEFT, bloom_hit, 11),
    ]
    assert [emit.row_id for emit in result.emits] == [12]
    assert counters(block, 3)["bloom_skips"] == 1
    assert counters(block, 3)["left_spills"] == 2


def test_full_distinct_bucket():
    block = Filter(8)
    layout = block.layout
    rng = random.Random(16)
    keys = [layout.make_key(7, 0, 0, rng) for _ in range(3)]
    result = block.beat(BEAT_LEFT, [(key, index) for index, key in enumerate(keys)])
    assert outcomes(result) == [Outcome.LEFT_EMITTED, Outcome.LEFT_EMITTED, Outcome.LEFT_SPILL_FULL]
    assert [(spill.spill_type, spill.key) for spill in result.spills] == [(model.SPILL_LEFT, keys[2])]

    result = block.beat(BEAT_LEFT, [(keys[2], 5), (keys[0], 6)])
    assert outcomes(result) == [Outcome.LEFT_SPILL_FULL, Outcome.LEFT_DUPLICATE]
    assert counters(block, 7)["left_emitted"] == 2
    assert counters(block, 7)["left_spills"] == 2
    assert counters(block, 7)["left_duplicates"] == 1


def test_side_change_order():
    rng = random.Random(17)
    block = Filter(8)
    key = rng.getrandbits(64)
    assert outcomes(block.beat(BEAT_LEFT, [(key, 1)])) == [Outcome.LEFT_EMITTED]
    assert outcomes(block.beat(BEAT_RIGHT, [(key, 2)])) == [Outcome.RIGHT_INSERTED]
    assert outcomes(block.beat(BEAT_LEFT, [(key, 3)])) == [Outcome.LEFT_MATCHED]


def test_command_behind_rows():
    rng = random.Random(18)
    block = Filter(8)
    right, left = rng.getrandbits(64), rng.getrandbits(64)
    block.beat(BEAT_RIGHT, [(right, 1)])
    block.beat(BEAT_LEFT, [(right, 2), (left, 3)])

    responses = block.command(CMD_READ_COUNTERS).responses
    totals = {}
    for response in responses:
        if response.source < 8:
            name = model.PARTITION_COUNTERS[response.index]
            totals[name] = totals.get(name, 0) + response.value
    assert totals["right_rows"] == 1
    assert totals["left_rows"] == 2
    assert totals["left_matched"] == 1
    assert totals["left_emitted"] == 1

    block.command(CMD_CLEAR)
    assert outcomes(block.beat(BEAT_LEFT, [(right, 4), (left, 5)])) == [Outcome.LEFT_EMITTED] * 2


def test_two_commands_back_to_back():
    rng = random.Random(19)
    block = Filter(8)
    block.beat(BEAT_LEFT, [(rng.getrandbits(64), 1), (rng.getrandbits(64), 2)])

    first = block.command(CMD_READ_COUNTERS).responses
    block.command(CMD_CLEAR)
    second = block.command(CMD_READ_COUNTERS).responses
    assert sum(response.value for response in first if response.source < 8) > 0
    assert all(response.value == 0 for response in second if response.source < 8)

    top = {model.TOP_COUNTERS[response.index]: response.value for response in second if response.source == 8}
    assert top == {name: 0 for name in model.TOP_COUNTERS}


def test_response_beats():
    rng = random.Random(20)
    block = Filter(8)
    keys = [rng.getrandbits(64) for _ in range(40)]
    feed(block, BEAT_RIGHT, keys[:20])
    feed(block, BEAT_LEFT, keys[10:40])
    block.beat(BEAT_RESERVED, [(1, 1)])
    block.command(0x00)

    responses = block.command(CMD_READ_COUNTERS).responses
    assert len(responses) == 88
    for source in range(9):
        beats = [response for response in responses if response.source == source]
        count = 10 if source < 8 else 8
        assert [response.index for response in beats] == list(range(count))
        assert [response.last for response in beats] == [False] * (count - 1) + [True]
        for response in beats:
            assert response.spill_type == 3
            assert response.spill_key == response.value < 1 << 32
            assert response.spill_row_id == source << 28 | response.index << 24 | int(response.last)

    top = {model.TOP_COUNTERS[response.index]: response.value for response in responses if response.source == 8}
    partition_values = [response.value for response in responses if response.source < 8]
    emitted = sum(partition_values[8::10])
    spilled = sum(partition_values[3::10]) + sum(partition_values[9::10])
    assert top == {
        "beats": 5 + 8 + 2,
        "right_rows": 20,
        "left_rows": 30,
        "commands": 0,
        "reserved_beats": 1,
        "unknown_commands": 1,
        "rows_emitted": emitted,
        "rows_spilled": spilled,
    }
    assert emitted == 20


def test_reserved_and_unknown():
    rng = random.Random(21)
    block = Filter(8)
    key = rng.getrandbits(64)
    assert block.beat(BEAT_RESERVED, [(key, 1)] * 4).rows == []
    assert block.command(0x55).results == []

    # Only in_key[7:0] of lane 0 carries the code
    result = block.beat(BEAT_CONFIG, [(0xABCD00 | CMD_READ_COUNTERS, 7), (CMD_CLEAR, 8)])
    top = {model.TOP_COUNTERS[response.index]: response.value for response in result.responses if response.source == 8}
    assert top["reserved_beats"] == 1
    assert top["unknown_commands"] == 1
    assert top["commands"] == 0
    assert top["beats"] == 2
    assert outcomes(block.beat(BEAT_LEFT, [(key, 2)])) == [Outcome.LEFT_EMITTED]


def test_counters_wrap():
    block = Filter(8)
    key = 0x0123456789ABCDEF
    partition = block.partitions[key_hash(key) >> 61]
    partition.counters["left_rows"] = (1 << 32) - 1
    block.top_counters["beats"] = (1 << 32) - 1
    block.beat(BEAT_LEFT, [(key, 1)])
    assert partition.counters["left_rows"] == 0
    assert partition.counters["left_emitted"] == 1
    assert block.top_counters["beats"] == 0


@pytest.mark.parametrize("nb", [6, 8, 10])
def test_clear_then_reprobe(nb):
    rng = random.Random(22)
    block = Filter(nb)
    right = [rng.getrandbits(64) for _ in range(200)]
    left = [rng.getrandbits(64) for _ in range(40)]
    feed(block, BEAT_RIGHT, right)
    assert set(feed(block, BEAT_LEFT, right[:40])) <= {Outcome.LEFT_MATCHED, *LEFT_SPILLS}
    assert set(feed(block, BEAT_LEFT, left)) <= {Outcome.LEFT_EMITTED, *LEFT_SPILLS}

    block.command(CMD_CLEAR)
    for partition in block.partitions:
        assert not any(any(bank) for bank in partition.banks)
        assert not any(partition.bloom)
        assert not any(partition.counters.values())

    assert feed(block, BEAT_LEFT, right[:40]) == [Outcome.LEFT_EMITTED] * 40
    assert feed(block, BEAT_LEFT, left) == [Outcome.LEFT_EMITTED] * 40


def test_reset_loses_state():
    rng = random.Random(23)
    block = Filter(8)
    keys = [rng.getrandbits(64) for _ in range(8)]
    feed(block, BEAT_RIGHT, keys)
    block.reset()
    assert not any(block.top_counters.values())
    assert feed(block, BEAT_LEFT, keys) == [Outcome.LEFT_EMITTED] * 8


# ---------------------------------------------------------------------------
# Revisions and bank arbitration
# ---------------------------------------------------------------------------

REQUESTS = list(itertools.product((False, True), repeat=3))


def fixed_priority(insert, distinct, right):
    if insert:
        return Grant.INSERT
    if distinct:
        return Grant.DISTINCT
    return Grant.RIGHT if right else Grant.NONE


def explore(revision, side):
    # Every transition from reset, over every scheduler choice and every
    # compare outcome. A node is the bank state and whether the queue head
    # was refused in the cycle before.
    start = (BankCycle(), False)
    seen = {start}
    pending = [start]
    transitions = []
    while pending:
        state, head_refused = pending.pop()
        for right, distinct, inserts in REQUESTS:
            grant, after = model.bank_cycle(revision, state, side, right, distinct, inserts)
            right_request = right and (side == BEAT_LEFT or model.insert_room(revision, state.count, state.compare, state.push))
            transitions.append((state, head_refused, right_request, grant, after))
            node = (after, state.count > 0 and grant != Grant.INSERT)
            if node not in seen:
                seen.add(node)
                pending.append(node)
    return transitions


def test_revision_parameter():
    assert Filter().revision.name == "A"
    assert Filter(8, "B").revision == model.REVISIONS["B"]
    assert model.REVISIONS["A"].insert_limit == 3
    assert model.REVISIONS["B"].insert_limit == 2
    assert BankArbiter().revision.name == "A"
    with pytest.raises(ValueError):
        Filter(8, "C")


@pytest.mark.parametrize("nb", [6, 8, 10])
def test_outcomes_equal_in_both_revisions(nb):
    rng = random.Random(40 + nb)
    blocks = [Filter(nb, "A"), Filter(nb, "B")]
    universe = partition_keys(rng, 300)
    right = [rng.choice(universe) for _ in range(1500)]
    left = [rng.choice(universe) for _ in range(3000)]

    beats = [(BEAT_RIGHT, right[start:start + 4]) for start in range(0, len(right), 4)]
    beats += [(BEAT_LEFT, left[start:start + 4]) for start in range(0, len(left), 4)]
    for index, (side, keys) in enumerate(beats):
        lanes = [(key, 4 * index + lane) for lane, key in enumerate(keys)]
        first, second = (block.beat(side, lanes) for block in blocks)
        assert first == second
    first, second = (block.command(CMD_READ_COUNTERS) for block in blocks)
    assert first == second
    assert any(response.value for response in first.responses)


def test_arbiter_fixed_priority_in_a():
    arbiter = BankArbiter("A")
    for insert, distinct, right in REQUESTS + REQUESTS[::-1]:
        assert arbiter.step(insert, distinct, right) == fixed_priority(insert, distinct, right)
        assert not arbiter.right_lost


@pytest.mark.parametrize("lost_before", [False, True])
def test_arbiter_flag_in_b(lost_before):
    for insert, distinct, right in REQUESTS:
        arbiter = BankArbiter("B")
        if lost_before:
            assert arbiter.step(False, True, True) == Grant.DISTINCT
            assert arbiter.right_lost
        grant = arbiter.step(insert, distinct, right)
        if lost_before and right:
            assert grant == Grant.RIGHT
        else:
            assert grant == fixed_priority(insert, distinct, right)
        assert arbiter.right_lost == (right and grant != Grant.RIGHT)


def contend(revision, inserts, distincts, withdrawn=()):
    # One right read against queued inserts and distinct reads, each request
    # held until granted
    arbiter = BankArbiter(revision)
    right = True
    grants = []
    while right or inserts or distincts:
        grant = arbiter.step(inserts > 0, distincts > 0, right and len(grants) not in withdrawn)
        inserts -= grant == Grant.INSERT
        distincts -= grant == Grant.DISTINCT
        right = right and grant != Grant.RIGHT
        grants.append(grant.value)
    return grants


@pytest.mark.parametrize("inserts, distincts, withdrawn, stepping_a, stepping_b", [
    (2, 0, (), "insert insert right", "insert right insert"),
    (0, 2, (), "distinct distinct right", "distinct right distinct"),
    (1, 1, (), "insert distinct right", "insert right distinct"),
    (4, 0, (1,), "insert insert insert insert right", "insert insert insert right insert"),
])
def test_arbiter_sequences(inserts, distincts, withdrawn, stepping_a, stepping_b):
    assert contend("A", inserts, distincts, withdrawn) == stepping_a.split()
    assert contend("B", inserts, distincts, withdrawn) == stepping_b.split()


def test_reset_clears_flag():
    arbiter = BankArbiter("B")
    assert arbiter.step(True, False, True) == Grant.INSERT
    assert arbiter.right_lost
    arbiter.reset()
    assert arbiter.step(True, False, True) == Grant.INSERT
    assert arbiter.step(True, False, True) == Grant.RIGHT


@pytest.mark.parametrize("revision", ["A", "B"])
@pytest.mark.parametrize("side", [BEAT_RIGHT, BEAT_LEFT])
def test_insert_queue_holds_one_entry(revision, side):
    transitions = explore(model.REVISIONS[revision], side)
    assert max(after.count for *_, after in transitions) == 1


@pytest.mark.parametrize("side", [BEAT_RIGHT, BEAT_LEFT])
def test_waits_bounded_in_b(side):
    for state, head_refused, right_request, grant, _ in explore(model.REVISIONS["B"], side):
        # A right read refused in one cycle is granted in the next
        if state.right_lost and right_request:
            assert grant == Grant.RIGHT
        # An insert at the queue head waits one cycle at most
        if head_refused and state.count > 0:
            assert grant == Grant.INSERT


def test_inserts_never_wait_in_a():
    for side in (BEAT_RIGHT, BEAT_LEFT):
        for state, _, _, grant, _ in explore(model.REVISIONS["A"], side):
            if state.count > 0:
                assert grant == Grant.INSERT


def test_right_read_over_queued_insert_in_probe_only():
    def over_queued(revision, side):
        return any(grant == Grant.RIGHT and state.count > 0
                   for state, _, _, grant, _ in explore(revision, side))

    stepping_b = model.REVISIONS["B"]
    assert not over_queued(stepping_b, BEAT_RIGHT)
    assert over_queued(stepping_b, BEAT_LEFT)

    # With the base limit the flag would meet a queued right-table insert in
    # build, and two inserts could wait in probe
    base_limit = model.Revision("B", insert_limit=3, right_flag=True)
    assert over_queued(base_limit, BEAT_RIGHT)
    assert max(after.count for *_, after in explore(base_limit, BEAT_LEFT)) == 2


# ---------------------------------------------------------------------------
# Directed vectors
# ---------------------------------------------------------------------------

def test_directed_cases_are_current():
    import make_cases

    for name, text in make_cases.generate().items():
        path = CASES / name
        assert path.exists(), f"{path} is missing"
        assert path.read_text() == text, f"{path} differs from make_cases.py"
