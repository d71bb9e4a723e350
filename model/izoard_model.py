# ===========================================================================
# izoard_model.py  Reference model of the EXCEPT DISTINCT filter
# ===========================================================================

import enum
from dataclasses import dataclass, field

MASK64 = (1 << 64) - 1

# Block sizes
PARTITIONS = 8
LANES = 4
BUCKETS = 128
BANK_WORDS = 256
BLOOM_WORDS = 256
WORD_BITS = 128

# Beat types
BEAT_RIGHT = 0
BEAT_LEFT = 1
BEAT_CONFIG = 2
BEAT_RESERVED = 3

# Spill lane types
SPILL_RIGHT = 1
SPILL_LEFT = 2
SPILL_RESPONSE = 3

# Command codes
CMD_CLEAR = 0x01
CMD_READ_COUNTERS = 0x02

# Tables within a bank
TABLE_RIGHT = 0
TABLE_DISTINCT = 1

PARTITION_COUNTERS = (
    "right_rows",
    "right_inserted",
    "right_duplicates",
    "right_spills",
    "left_rows",
    "bloom_skips",
    "left_matched",
    "left_duplicates",
    "left_emitted",
    "left_spills",
)

TOP_COUNTERS = (
    "beats",
    "right_rows",
    "left_rows",
    "commands",
    "reserved_beats",
    "unknown_commands",
    "rows_emitted",
    "rows_spilled",
)

TOP_SOURCE = 8
COUNTER_MASK = (1 << 32) - 1


# ---------------------------------------------------------------------------
# Hash
# ---------------------------------------------------------------------------

def key_hash(key):
    x = key & MASK64
    x ^= (x << 13) & MASK64
    x ^= x >> 7
    x ^= (x << 17) & MASK64
    return x


def key_unhash(hash_value):
    x = hash_value & MASK64
    x ^= ((x << 17) ^ (x << 34) ^ (x << 51)) & MASK64

    folded = x
    for shift in range(7, 64, 7):
        folded ^= x >> shift
    x = folded

    x ^= ((x << 13) ^ (x << 26) ^ (x << 39) ^ (x << 52)) & MASK64
    return x


# ---------------------------------------------------------------------------
# Fields, words and Bloom bits
# ---------------------------------------------------------------------------

@dataclass(frozen=True)
class Fields:
    partition: int
    bank: int
    bucket: int
    quotient: int


class Layout:
    def __init__(self, nb=8):
        if not 6 <= nb <= 10:
            raise ValueError(f"NB must be 6 to 10, not {nb}")
        self.nb = nb
        self.slot_bits = 52 if nb == 8 else 55
        self.quotient_bits = self.slot_bits - 1

    # Fields of the hash
    def partition(self, hash_value):
        return (hash_value >> 61) & 0x7

    def bank(self, hash_value):
        if self.nb == 8:
            return (hash_value >> 58) & 0x7
        return (((hash_value >> 53) & 0xFF) * self.nb) >> 8

    def bucket(self, hash_value):
        if self.nb == 8:
            return (hash_value >> 51) & 0x7F
        return (hash_value >> 46) & 0x7F

    def quotient(self, hash_value):
        if self.nb == 8:
            return hash_value & ((1 << 51) - 1)
        return (((hash_value >> 53) & 0xFF) << 46) | (hash_value & ((1 << 46) - 1))

    def fields(self, hash_value):
        return Fields(
            self.partition(hash_value),
            self.bank(hash_value),
            self.bucket(hash_value),
            self.quotient(hash_value),
        )

    def compose(self, partition, bank, bucket, quotient):
        if quotient >> self.quotient_bits:
            raise ValueError("quotient too wide")
        if self.nb == 8:
            return (partition << 61) | (bank << 58) | (bucket << 51) | quotient
        hash_value = (partition << 61) | ((quotient >> 46) << 53) | (bucket << 46) | (quotient & ((1 << 46) - 1))
        if self.bank(hash_value) != bank:
            raise ValueError("quotient does not select the bank")
        return hash_value

    def bank_selects(self, bank):
        # Values of h[60:53] that range reduction sends to the bank
        return [value for value in range(256) if (value * self.nb) >> 8 == bank]

    def make_key(self, partition, bank, bucket, rng, bloom=None):
        if self.nb == 8:
            quotient = rng.getrandbits(51)
        else:
            select = rng.choice(self.bank_selects(bank))
            quotient = (select << 46) | rng.getrandbits(46)
        if bloom is not None:
            quotient = (quotient & ~((1 << 26) - 1)) | (bloom & ((1 << 26) - 1))
        return key_unhash(self.compose(partition, bank, bucket, quotient))

    # Table words
    def pack_word(self, quotients, overflow=False):
        word = 0
        for index, quotient in enumerate(quotients):
            if quotient is not None:
                word |= ((1 << self.quotient_bits) | quotient) << (index * self.slot_bits)
        if overflow:
            word |= 1 << (2 * self.slot_bits)
        return word

    def unpack_word(self, word):
        slot_mask = (1 << self.slot_bits) - 1
        quotient_mask = (1 << self.quotient_bits) - 1
        quotients = []
        for index in range(2):
            slot = (word >> (index * self.slot_bits)) & slot_mask
            quotients.append(slot & quotient_mask if slot >> self.quotient_bits else None)
        overflow = bool((word >> (2 * self.slot_bits)) & 1)
        return quotients, overflow

    @staticmethod
    def address(table, bucket):
        return (table << 7) | bucket


def bloom_word(hash_value):
    return hash_value & 0xFF


def bloom_mask(hash_value):
    mask = 0
    for shift in (8, 14, 20):
        mask |= 1 << ((hash_value >> shift) & 0x3F)
    return mask


# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

class Outcome(enum.Enum):
    RIGHT_INSERTED = "right_inserted"
    RIGHT_DUPLICATE = "right_duplicate"
    RIGHT_SPILL = "right_spill"
    LEFT_MATCHED = "left_matched"
    LEFT_DUPLICATE = "left_duplicate"
    LEFT_EMITTED = "left_emitted"
    LEFT_SPILL_FLAGGED = "left_spill_flagged"
    LEFT_SPILL_FULL = "left_spill_full"


@dataclass(frozen=True)
class Emit:
    partition: int
    key: int
    row_id: int


@dataclass(frozen=True)
class Spill:
    partition: int
    spill_type: int
    key: int
    row_id: int


@dataclass(frozen=True)
class Response:
    source: int
    index: int
    value: int
    last: bool

    spill_type = SPILL_RESPONSE

    @property
    def spill_key(self):
        return self.value

    @property
    def spill_row_id(self):
        return (self.source << 28) | (self.index << 24) | int(self.last)


@dataclass(frozen=True)
class Decision:
    outcome: Outcome
    bloom_skip: bool
    bank: int
    address: int
    word: int
    write: bool


@dataclass(frozen=True)
class RowRecord:
    lane: int
    side: int
    key: int
    row_id: int
    fields: Fields
    outcome: Outcome
    bloom_skip: bool


@dataclass
class BeatResult:
    rows: list = field(default_factory=list)
    results: list = field(default_factory=list)

    @property
    def emits(self):
        return [item for item in self.results if isinstance(item, Emit)]

    @property
    def spills(self):
        return [item for item in self.results if isinstance(item, Spill)]

    @property
    def responses(self):
        return [item for item in self.results if isinstance(item, Response)]


# ---------------------------------------------------------------------------
# Revisions and bank arbitration
# ---------------------------------------------------------------------------

@dataclass(frozen=True)
class Revision:
    name: str
    insert_limit: int
    right_flag: bool


REVISIONS = {
    "A": Revision("A", insert_limit=3, right_flag=False),
    "B": Revision("B", insert_limit=2, right_flag=True),
}

INSERT_DEPTH = 4


def revision_of(name):
    if name not in REVISIONS:
        raise ValueError(f"revision must be A or B, not {name!r}")
    return REVISIONS[name]


class Grant(enum.Enum):
    NONE = "none"
    INSERT = "insert"
    DISTINCT = "distinct"
    RIGHT = "right"


def arbitrate(revision, right_lost, insert_request, distinct_request, right_request):
    # Returns the grant and the flag for the next cycle
    if revision.right_flag and right_lost and right_request:
        grant = Grant.RIGHT
    elif insert_request:
        grant = Grant.INSERT
    elif distinct_request:
        grant = Grant.DISTINCT
    elif right_request:
        grant = Grant.RIGHT
    else:
        grant = Grant.NONE
    lost = revision.right_flag and right_request and grant != Grant.RIGHT
    return grant, lost


class BankArbiter:
    def __init__(self, revision="A"):
        self.revision = revision_of(revision)
        self.reset()

    def reset(self):
        self.right_lost = False

    def step(self, insert_request, distinct_request, right_request):
        grant, self.right_lost = arbitrate(
            self.revision, self.right_lost, insert_request, distinct_request, right_request
        )
        return grant


def insert_room(revision, count, compare, push):
    # Queued inserts, the read in the compare stage and the write-stage push
    return count + int(compare) + int(push) < revision.insert_limit


@dataclass(frozen=True)
class BankCycle:
    count: int = 0
    compare: bool = False
    push: bool = False
    right_lost: bool = False


# One cycle of a bank's arbiter and insert reservation. A wanted read is a
# head that meets every condition of eligibility but the insert room.
def bank_cycle(revision, state, side, right_wanted, distinct_wanted, compare_inserts):
    room = insert_room(revision, state.count, state.compare, state.push)
    right_request = right_wanted and (side == BEAT_LEFT or room)
    distinct_request = distinct_wanted and side == BEAT_LEFT and room
    grant, right_lost = arbitrate(revision, state.right_lost, state.count > 0, distinct_request, right_request)

    count = state.count - int(grant == Grant.INSERT) + int(state.push)
    if count > INSERT_DEPTH:
        raise OverflowError("insert queue overflow")
    inserting_read = Grant.DISTINCT if side == BEAT_LEFT else Grant.RIGHT
    return grant, BankCycle(count, grant == inserting_read, state.compare and compare_inserts, right_lost)


# ---------------------------------------------------------------------------
# Partition
# ---------------------------------------------------------------------------

class Partition:
    def __init__(self, index, layout):
        self.index = index
        self.layout = layout
        self.clear()

    def clear(self):
        self.banks = [[0] * BANK_WORDS for _ in range(self.layout.nb)]
        self.bloom = [0] * BLOOM_WORDS
        self.counters = dict.fromkeys(PARTITION_COUNTERS, 0)

    def count(self, name):
        self.counters[name] = (self.counters[name] + 1) & COUNTER_MASK

    def bloom_hit(self, hash_value):
        mask = bloom_mask(hash_value)
        return self.bloom[bloom_word(hash_value)] & mask == mask

    def decide(self, side, hash_value):
        layout = self.layout
        fields = layout.fields(hash_value)
        bank = self.banks[fields.bank]
        quotient = fields.quotient

        # Right row
        if side == BEAT_RIGHT:
            address = layout.address(TABLE_RIGHT, fields.bucket)
            slots, overflow = layout.unpack_word(bank[address])
            if quotient in slots:
                return Decision(Outcome.RIGHT_DUPLICATE, False, fields.bank, address, bank[address], False)
            if None in slots:
                slots[slots.index(None)] = quotient
                word = layout.pack_word(slots, overflow)
                return Decision(Outcome.RIGHT_INSERTED, False, fields.bank, address, word, True)
            word = layout.pack_word(slots, True)
            return Decision(Outcome.RIGHT_SPILL, False, fields.bank, address, word, True)

        # Left row, right set
        bloom_skip = not self.bloom_hit(hash_value)
        if not bloom_skip:
            address = layout.address(TABLE_RIGHT, fields.bucket)
            slots, overflow = layout.unpack_word(bank[address])
            if quotient in slots:
                return Decision(Outcome.LEFT_MATCHED, False, fields.bank, address, bank[address], False)
            if overflow:
                return Decision(Outcome.LEFT_SPILL_FLAGGED, False, fields.bank, address, bank[address], False)

        # Left row, distinct set
        address = layout.address(TABLE_DISTINCT, fields.bucket)
        slots, _ = layout.unpack_word(bank[address])
        if quotient in slots:
            return Decision(Outcome.LEFT_DUPLICATE, bloom_skip, fields.bank, address, bank[address], False)
        if None in slots:
            slots[slots.index(None)] = quotient
            word = layout.pack_word(slots)
            return Decision(Outcome.LEFT_EMITTED, bloom_skip, fields.bank, address, word, True)
        return Decision(Outcome.LEFT_SPILL_FULL, bloom_skip, fields.bank, address, bank[address], False)

    def row(self, side, hash_value):
        decision = self.decide(side, hash_value)
        if decision.write:
            self.banks[decision.bank][decision.address] = decision.word

        if side == BEAT_RIGHT:
            self.bloom[bloom_word(hash_value)] |= bloom_mask(hash_value)
            self.count("right_rows")
            self.count({
                Outcome.RIGHT_INSERTED: "right_inserted",
                Outcome.RIGHT_DUPLICATE: "right_duplicates",
                Outcome.RIGHT_SPILL: "right_spills",
            }[decision.outcome])
        else:
            self.count("left_rows")
            if decision.bloom_skip:
                self.count("bloom_skips")
            self.count({
                Outcome.LEFT_MATCHED: "left_matched",
                Outcome.LEFT_DUPLICATE: "left_duplicates",
                Outcome.LEFT_EMITTED: "left_emitted",
                Outcome.LEFT_SPILL_FLAGGED: "left_spills",
                Outcome.LEFT_SPILL_FULL: "left_spills",
            }[decision.outcome])
        return decision

    def responses(self):
        last = len(PARTITION_COUNTERS) - 1
        return [
            Response(self.index, index, self.counters[name], index == last)
            for index, name in enumerate(PARTITION_COUNTERS)
        ]


# ---------------------------------------------------------------------------
# Block
# ---------------------------------------------------------------------------

class Filter:
    # Row outcomes do not depend on bank arbitration, so the revision reaches
    # only bank_cycle and BankArbiter
    def __init__(self, nb=8, revision="A"):
        self.layout = Layout(nb)
        self.revision = revision_of(revision)
        self.reset()

    def reset(self):
        self.partitions = [Partition(index, self.layout) for index in range(PARTITIONS)]
        self.top_counters = dict.fromkeys(TOP_COUNTERS, 0)

    def count(self, name, amount=1):
        self.top_counters[name] = (self.top_counters[name] + amount) & COUNTER_MASK

    def peek(self, side, key):
        hash_value = key_hash(key)
        partition = self.partitions[self.layout.partition(hash_value)]
        return partition.decide(side, hash_value)

    def word(self, partition, bank, table, bucket):
        word = self.partitions[partition].banks[bank][Layout.address(table, bucket)]
        return self.layout.unpack_word(word)

    def command(self, code):
        return self.beat(BEAT_CONFIG, [(code, 0)])

    def beat(self, beat_type, lanes=()):
        lanes = list(lanes)
        if len(lanes) > LANES:
            raise ValueError("a beat has at most four lanes")
        result = BeatResult()

        if beat_type in (BEAT_RIGHT, BEAT_LEFT):
            self.count("beats")
            self.rows(beat_type, lanes, result)
        elif beat_type == BEAT_CONFIG:
            key = lanes[0][0] if lanes and lanes[0] is not None else 0
            self.decode(key & 0xFF, result)
        else:
            self.count("beats")
            self.count("reserved_beats")
        return result

    def rows(self, side, lanes, result):
        for lane, entry in enumerate(lanes):
            if entry is None:
                continue
            key, row_id = entry[0] & MASK64, entry[1] & COUNTER_MASK
            self.count("right_rows" if side == BEAT_RIGHT else "left_rows")

            hash_value = key_hash(key)
            fields = self.layout.fields(hash_value)
            decision = self.partitions[fields.partition].row(side, hash_value)
            result.rows.append(RowRecord(lane, side, key, row_id, fields, decision.outcome, decision.bloom_skip))

            # Egress counters assume every result has left the ports
            if decision.outcome == Outcome.LEFT_EMITTED:
                result.results.append(Emit(fields.partition, key, row_id))
                self.count("rows_emitted")
            elif decision.outcome == Outcome.RIGHT_SPILL:
                result.results.append(Spill(fields.partition, SPILL_RIGHT, key, row_id))
                self.count("rows_spilled")
            elif decision.outcome in (Outcome.LEFT_SPILL_FLAGGED, Outcome.LEFT_SPILL_FULL):
                result.results.append(Spill(fields.partition, SPILL_LEFT, key, row_id))
                self.count("rows_spilled")

    def decode(self, code, result):
        if code not in (CMD_CLEAR, CMD_READ_COUNTERS):
            self.count("beats")
            self.count("unknown_commands")
            return

        # A command acts on the counts of the beats before it. CLEAR is not
        # counted itself, and READ_COUNTERS is counted after its response.
        if code == CMD_CLEAR:
            for partition in self.partitions:
                partition.clear()
            self.top_counters = dict.fromkeys(TOP_COUNTERS, 0)
            return

        for partition in self.partitions:
            result.results.extend(partition.responses())
        last = len(TOP_COUNTERS) - 1
        result.results.extend(
            Response(TOP_SOURCE, index, self.top_counters[name], index == last)
            for index, name in enumerate(TOP_COUNTERS)
        )
        self.count("beats")
        self.count("commands")
