from dataclasses import dataclass, field

# LAYOUT

# A flit is one 2048-bit integer. Bit 8*b+j is bit j of byte b, and also bit i of word w for
# 8*b+j = 256*w+i.

WORD_BITS = 256
WORDS_PER_FLIT = 8
FLIT_BYTES = 256
FLIT_BITS = 2048
WORD_MASK = (1 << WORD_BITS) - 1
LANES = 4
LANE_BITS = 64

DLP_FIRST_BYTE = 236
DLP_BITS = 48
CRC_FIRST_BYTE = 242
CRC_BITS = 64
FEC_FIRST_BYTE = 250
FEC_BITS = 48

DLP_FIRST_BIT = 8 * DLP_FIRST_BYTE
CRC_FIRST_BIT = 8 * CRC_FIRST_BYTE
FEC_FIRST_BIT = 8 * FEC_FIRST_BYTE

SEQUENCE_MODULUS = 256
REPLAY_FLITS = 128


def words_to_flit(words):
    assert len(words) == WORDS_PER_FLIT
    flit = 0
    for index, word in enumerate(words):
        assert 0 <= word <= WORD_MASK
        flit |= word << (WORD_BITS * index)
    return flit


def flit_to_words(flit):
    return [(flit >> (WORD_BITS * index)) & WORD_MASK for index in range(WORDS_PER_FLIT)]


def word_to_lanes(word):
    return [(word >> (LANE_BITS * lane)) & ((1 << LANE_BITS) - 1) for lane in range(LANES)]


def lanes_to_word(lanes):
    word = 0
    for lane, value in enumerate(lanes):
        word |= value << (LANE_BITS * lane)
    return word


def get_bits(flit, first_bit, width):
    return (flit >> first_bit) & ((1 << width) - 1)


def set_bits(flit, first_bit, width, value):
    mask = ((1 << width) - 1) << first_bit
    return (flit & ~mask) | ((value << first_bit) & mask)


def get_byte(flit, index):
    return get_bits(flit, 8 * index, 8)


def flit_from_bytes(data):
    assert len(data) == FLIT_BYTES
    return int.from_bytes(bytes(data), "little")


# DLP

DLP_FIELDS = {
    "idle": (0, 1),
    "seq": (1, 8),
    "ack_valid": (9, 1),
    "ack_seq": (10, 8),
    "nak_valid": (18, 1),
    "nak_seq": (19, 8),
    "credit_valid": (27, 1),
    "credit_vc": (28, 2),
    "credit_header": (30, 8),
    "credit_data": (38, 10),
}

DLP_DYNAMIC_BITS = range(9, 48)
DLP_DYNAMIC_MASK = ((1 << DLP_BITS) - 1) & ~((1 << 9) - 1)


@dataclass
class Dlp:
    idle: int = 0
    seq: int = 0
    ack_valid: int = 0
    ack_seq: int = 0
    nak_valid: int = 0
    nak_seq: int = 0
    credit_valid: int = 0
    credit_vc: int = 0
    credit_header: int = 0
    credit_data: int = 0

    def pack(self):
        value = 0
        for name, (first, width) in DLP_FIELDS.items():
            field_value = getattr(self, name)
            assert 0 <= field_value < (1 << width), name
            value |= field_value << first
        return value

    @classmethod
    def unpack(cls, value):
        return cls(**{name: (value >> first) & ((1 << width) - 1)
                      for name, (first, width) in DLP_FIELDS.items()})

    def static_part(self):
        return self.pack() & ~DLP_DYNAMIC_MASK

    def dynamic_part(self):
        return self.pack() & DLP_DYNAMIC_MASK


def get_dlp(flit):
    return Dlp.unpack(get_bits(flit, DLP_FIRST_BIT, DLP_BITS))


def set_dlp(flit, dlp):
    return set_bits(flit, DLP_FIRST_BIT, DLP_BITS, dlp.pack())


# CRC

CRC_POLY = 0x42F0E1EBA9EA3693
CRC_MASK = (1 << 64) - 1


def crc_step(crc, message_bit):
    feedback = (crc >> 63) ^ message_bit
    crc = (crc << 1) & CRC_MASK
    if feedback:
        crc ^= CRC_POLY
    return crc


def crc64(flit):
    """Register after the 1936 message bits, bytes 0 to 241."""
    crc = CRC_MASK
    for bit in range(CRC_FIRST_BIT):
        crc = crc_step(crc, (flit >> bit) & 1)
    return crc


def crc_field(crc):
    # Register bit 63 goes first, to flit bit 1936, so the field continues the division
    field = 0
    for k in range(CRC_BITS):
        field |= ((crc >> (CRC_BITS - 1 - k)) & 1) << k
    return field


def get_crc(flit):
    """CRC field as sent, bit k at flit bit 1936+k."""
    return get_bits(flit, CRC_FIRST_BIT, CRC_BITS)


def crc_codeword_register(flit):
    """Register after flit bits 0 to 1999, zero for a good flit."""
    crc = CRC_MASK
    for bit in range(FEC_FIRST_BIT):
        crc = crc_step(crc, (flit >> bit) & 1)
    return crc


# FEC

FEC_POLY = 0x1021
FEC_MASK = 0xFFFF
FEC_INTERLEAVES = 3


def fec_step(register, message_bit):
    feedback = (register >> 15) ^ message_bit
    register = (register << 1) & FEC_MASK
    if feedback:
        register ^= FEC_POLY
    return register


def interleave_of_byte(index):
    return (index % 32) % FEC_INTERLEAVES


def fec(flit):
    registers = [FEC_MASK] * FEC_INTERLEAVES
    for index in range(FLIT_BYTES):
        interleave = interleave_of_byte(index)
        value = get_byte(flit, index) if index < FEC_FIRST_BYTE else 0
        for bit in range(8):
            registers[interleave] = fec_step(registers[interleave], (value >> bit) & 1)
    return registers


def pack_fec(registers):
    return registers[0] | (registers[1] << 16) | (registers[2] << 32)


def get_fec(flit):
    value = get_bits(flit, FEC_FIRST_BIT, FEC_BITS)
    return [(value >> (16 * interleave)) & FEC_MASK for interleave in range(FEC_INTERLEAVES)]


# ENCODE AND CHECK

def encode(flit):
    """Fill in the CRC, then the FEC over the flit with its CRC bytes."""
    flit = set_bits(flit, CRC_FIRST_BIT, CRC_BITS, crc_field(crc64(flit)))
    flit = set_bits(flit, FEC_FIRST_BIT, FEC_BITS, pack_fec(fec(flit)))
    return flit


@dataclass
class CheckResult:
    crc_error: bool
    fec_error: bool
    crc_remainder: int
    fec_syndrome: list

    @property
    def good(self):
        return not self.crc_error and not self.fec_error


def check(flit):
    crc_remainder = crc_field(crc64(flit)) ^ get_crc(flit)
    computed = fec(flit)
    received = get_fec(flit)
    syndrome = [computed[i] ^ received[i] for i in range(FEC_INTERLEAVES)]
    return CheckResult(crc_remainder != 0, any(syndrome), crc_remainder, syndrome)


def make_flit(tlp_area=0, dlp=None):
    flit = tlp_area & ((1 << DLP_FIRST_BIT) - 1)
    flit = set_dlp(flit, dlp or Dlp())
    return encode(flit)


# DYNAMIC DLP CORRECTION

_ZERO_CODEWORD = None
_DYNAMIC_COLUMNS = None


def _zero_codeword():
    global _ZERO_CODEWORD
    if _ZERO_CODEWORD is None:
        _ZERO_CODEWORD = encode(0)
    return _ZERO_CODEWORD


def dynamic_columns():
    """For each dynamic DLP bit, the XOR it makes in the flit: the bit itself, CRC and FEC."""
    global _DYNAMIC_COLUMNS
    if _DYNAMIC_COLUMNS is None:
        zero = _zero_codeword()
        _DYNAMIC_COLUMNS = {}
        for dlp_bit in DLP_DYNAMIC_BITS:
            single = 1 << (DLP_FIRST_BIT + dlp_bit)
            _DYNAMIC_COLUMNS[dlp_bit] = encode(single) ^ zero
    return _DYNAMIC_COLUMNS


def dynamic_correction(dynamic_value):
    """XOR mask that puts a dynamic DLP value into a flit whose dynamic part is zero."""
    assert dynamic_value & ~DLP_DYNAMIC_MASK == 0
    columns = dynamic_columns()
    mask = 0
    for dlp_bit in DLP_DYNAMIC_BITS:
        if (dynamic_value >> dlp_bit) & 1:
            mask ^= columns[dlp_bit]
    return mask


def code_correction(dynamic_value):
    """CRC and FEC parts of the correction, as the transmitter XORs them into word 7."""
    mask = dynamic_correction(dynamic_value)
    return get_bits(mask, CRC_FIRST_BIT, CRC_BITS), get_bits(mask, FEC_FIRST_BIT, FEC_BITS)


def insert_dynamic(stored_flit, dlp):
    """Put the ACK, NAK and credit fields of dlp into a stored flit by the linear correction."""
    assert get_bits(stored_flit, DLP_FIRST_BIT, DLP_BITS) & DLP_DYNAMIC_MASK == 0
    return stored_flit ^ dynamic_correction(dlp.dynamic_part())


def dynamic_fields(ack=None, nak=None, credit=None):
    """Dlp holding only dynamic fields: ack and nak are sequence numbers, credit is (vc, header, data)."""
    dlp = Dlp()
    if ack is not None:
        dlp.ack_valid = 1
        dlp.ack_seq = ack
    if nak is not None:
        dlp.nak_valid = 1
        dlp.nak_seq = nak
    if credit is not None:
        dlp.credit_valid = 1
        dlp.credit_vc, dlp.credit_header, dlp.credit_data = credit
    return dlp


# PRBS

PRBS_ORDER = 31
PRBS_MASK = (1 << PRBS_ORDER) - 1
PRBS_STEPS_PER_WORD = 256


def prbs_step(state):
    bit = ((state >> 30) ^ (state >> 27)) & 1
    return ((state << 1) & PRBS_MASK) | bit, bit


class Prbs:
    def __init__(self, seed=0):
        self.load(seed)

    def load(self, seed):
        self.state = seed & PRBS_MASK

    def next_word(self):
        # Zero-state lock-out at the start of the word
        if self.state == 0:
            self.state = 1
        word = 0
        state = self.state
        for step in range(PRBS_STEPS_PER_WORD):
            state, bit = prbs_step(state)
            word |= bit << step
        self.state = state
        return word

    def words(self, count):
        return [self.next_word() for _ in range(count)]


def prbs_parallel_matrices():
    """Series-parallel form: the next state and the output word as linear functions of the state.

    Column j of each table is the result for a state with only bit j set.
    """
    next_state = []
    output = []
    for bit in range(PRBS_ORDER):
        state = 1 << bit
        word = 0
        for step in range(PRBS_STEPS_PER_WORD):
            state, out = prbs_step(state)
            word |= out << step
        next_state.append(state)
        output.append(word)
    return next_state, output


def prbs_parallel_word(state, matrices):
    next_columns, output_columns = matrices
    if state == 0:
        state = 1
    next_state = 0
    word = 0
    for bit in range(PRBS_ORDER):
        if (state >> bit) & 1:
            next_state ^= next_columns[bit]
            word ^= output_columns[bit]
    return next_state, word


# TEMPLATES AND TLP PACKING

TLP_SLOTS = 7
HEADER_CREDIT_MAX = 0xFF
DATA_CREDIT_MAX = 0xFFF
VIRTUAL_CHANNELS = 4


def template_length(template):
    length = template & 0x7
    return length if length else 1


def template_vc(template):
    return (template >> 3) & 0x3


def data_credits_of(length):
    return 2 * length - 1


class Credits:
    def __init__(self, header=None, data=None):
        self.header = list(header) if header is not None else [0] * VIRTUAL_CHANNELS
        self.data = list(data) if data is not None else [0] * VIRTUAL_CHANNELS

    def available(self, vc, header, data):
        return self.header[vc] >= header and self.data[vc] >= data

    def cycle(self, request=None, credit_return=None, ring_write=None):
        """One core cycle. request and credit_return are (vc, header, data), ring_write is
        (vc, is_header, value). Returns whether the request was granted."""
        granted = False
        header_next = list(self.header)
        data_next = list(self.data)

        # Check and consume against the count at the start of the cycle
        if request is not None:
            vc, header, data = request
            if self.available(vc, header, data):
                granted = True
                header_next[vc] -= header
                data_next[vc] -= data

        # Credit return, saturating
        if credit_return is not None:
            vc, header, data = credit_return
            header_next[vc] = min(header_next[vc] + header, HEADER_CREDIT_MAX)
            data_next[vc] = min(data_next[vc] + data, DATA_CREDIT_MAX)

        # Ring write wins over consume and return on its own counter
        if ring_write is not None:
            vc, is_header, value = ring_write
            if is_header:
                header_next[vc] = value & HEADER_CREDIT_MAX
            else:
                data_next[vc] = value & DATA_CREDIT_MAX

        self.header = header_next
        self.data = data_next
        return granted


@dataclass
class TemplateCursor:
    first: int
    last: int
    current: int = None

    def __post_init__(self):
        if self.current is None:
            self.current = self.first

    def advance(self):
        if self.current == self.last:
            self.current = self.first
        else:
            self.current = (self.current + 1) % 256


@dataclass
class PackedFlit:
    flit: int
    tlps: list = field(default_factory=list)
    log_entry: int = 0


def credit_log_entry(consumed):
    """consumed[v] = (header, data) credits taken on VC v by one flit."""
    entry = 0
    for vc in range(VIRTUAL_CHANNELS):
        header, data = consumed[vc]
        assert header < 16 and data < 4096
        entry |= header << (16 * vc)
        entry |= data << (16 * vc + 4)
    return entry


def decode_credit_log_entry(entry):
    return [((entry >> (16 * vc)) & 0xF, (entry >> (16 * vc + 4)) & 0xFFF)
            for vc in range(VIRTUAL_CHANNELS)]


def pack_flit(seq, templates, cursor, credits, prbs, credit_returns=None, ring_writes=None):
    """Build a sequenced flit as it is stored for replay: TLPs in words 0 to 6, static DLP,
    dynamic DLP zero, CRC and FEC. Slot s is one core cycle; credit_returns and ring_writes map
    a slot to that cycle's credit event."""
    credit_returns = credit_returns or {}
    ring_writes = ring_writes or {}
    words = [0] * WORDS_PER_FLIT
    tlps = []
    consumed = [[0, 0] for _ in range(VIRTUAL_CHANNELS)]
    slot = 0
    while slot < TLP_SLOTS:
        template = templates[cursor.current]
        length = template_length(template)
        vc = template_vc(template)
        request = None
        if slot + length <= TLP_SLOTS:
            request = (vc, 1, data_credits_of(length))
        granted = credits.cycle(request, credit_returns.get(slot), ring_writes.get(slot))
        if not granted:
            slot += 1
            continue

        # TLP start: template in the low half of its first word
        consumed[vc][0] += 1
        consumed[vc][1] += data_credits_of(length)
        first = prbs.next_word()
        words[slot] = (first & ~((1 << 128) - 1)) | (template & ((1 << 128) - 1))
        for offset in range(1, length):
            words[slot + offset] = prbs.next_word()
        tlps.append((slot, cursor.current, length, vc))
        cursor.advance()

        # Slots inside the TLP are further cycles without a check
        for offset in range(1, length):
            credits.cycle(None, credit_returns.get(slot + offset), ring_writes.get(slot + offset))
        slot += length

    flit = words_to_flit(words)
    flit = set_dlp(flit, Dlp(idle=0, seq=seq))
    return PackedFlit(encode(flit), tlps, credit_log_entry(consumed))


def idle_flit():
    return make_flit(0, Dlp(idle=1, seq=0))


# FAULT TABLE

FAULT_CORRUPT = 0
FAULT_DROP = 1
FAULT_REPEAT = 2
FAULT_NONE = 3


@dataclass
class FaultEntry:
    pattern: int
    dword: int
    word: int
    seq: int
    action: int

    @classmethod
    def unpack(cls, value):
        return cls(value & 0xFFFF, (value >> 16) & 0x7, (value >> 19) & 0x7,
                   (value >> 22) & 0xFF, (value >> 30) & 0x3)

    def pack(self):
        return (self.pattern | (self.dword << 16) | (self.word << 19) | (self.seq << 22)
                | (self.action << 30))

    def corrupt_mask(self):
        """Mask over the flit, XORed after the DLP fields are put in."""
        dword_mask = self.pattern | (self.pattern << 16)
        return dword_mask << (WORD_BITS * self.word + 32 * self.dword)


# SEQUENCE ARITHMETIC

def seq_add(value, offset):
    return (value + offset) % SEQUENCE_MODULUS


def seq_distance(start, end):
    """Steps from start forward to end, modulo 256."""
    return (end - start) % SEQUENCE_MODULUS


def seq_in_window(value, start, end):
    """value in start to end inclusive, going forward from start."""
    return seq_distance(start, value) <= seq_distance(start, end)


# REPLAY WINDOW (TRANSMIT SIDE)

class ReplayWindow:
    """Outstanding flits from oldest o to newest n, at flit granularity, with the replay timer."""

    def __init__(self, slots=REPLAY_FLITS, timeout=0):
        self.slots = slots
        self.timeout = timeout
        self.next_seq = 0
        self.oldest = 0
        self.replay_active = False
        self.replay_next = None
        self.replay_end = None
        self.restart_from = None
        self.timer = 0
        self.ack_ignored = 0
        self.nak_ignored = 0
        self.replays = 0
        self.replay_timeouts = 0
        self.replayed_flits = 0

    @property
    def newest(self):
        return seq_add(self.next_seq, -1)

    @property
    def outstanding(self):
        return seq_distance(self.oldest, self.next_seq)

    def full(self):
        return self.outstanding >= self.slots

    def can_send_new(self):
        return not self.full() and not self.replay_active

    def send_new(self):
        assert self.can_send_new()
        seq = self.next_seq
        self.next_seq = seq_add(seq, 1)
        return seq

    def _free_to(self, new_oldest):
        freed = seq_distance(self.oldest, new_oldest)
        self.oldest = new_oldest
        if freed:
            self.timer = 0
        return freed

    def receive_ack(self, ack):
        if seq_in_window(ack, seq_add(self.oldest, -1), self.newest):
            return self._free_to(seq_add(ack, 1))
        self.ack_ignored += 1
        return 0

    def receive_nak(self, nak):
        if not seq_in_window(nak, self.oldest, self.next_seq):
            self.nak_ignored += 1
            return False
        self._free_to(nak)
        if nak == self.next_seq:
            return False
        self.replays += 1
        self._start_replay(nak)
        return True

    def receive_dlp(self, dlp):
        """ACK and NAK of a good received flit, the ACK first."""
        if dlp.ack_valid:
            self.receive_ack(dlp.ack_seq)
        if dlp.nak_valid:
            self.receive_nak(dlp.nak_seq)

    def _start_replay(self, start):
        # A replay in progress finishes its current flit and then restarts from start
        self.replay_active = True
        self.replay_next = start
        self.replay_end = self.newest
        self.timer = 0

    def next_replayed(self):
        """Sequence number of the next replayed flit to leave, or None when no replay is active."""
        if not self.replay_active:
            return None
        seq = self.replay_next
        self.replayed_flits += 1
        if seq == self.replay_end:
            self.replay_active = False
            self.replay_next = None
            self.timer = 0
        else:
            self.replay_next = seq_add(seq, 1)
        return seq

    def tick(self):
        """One core cycle of the replay timer."""
        if self.timeout == 0 or self.outstanding == 0 or self.replay_active:
            return False
        self.timer += 1
        if self.timer >= self.timeout:
            self.replay_timeouts += 1
            self._start_replay(self.oldest)
            return True
        return False


# RECEIVE SEQUENCE

RX_CRC_ERROR = 1 << 0
RX_FEC_ERROR = 1 << 1
RX_SEQUENCE_ERROR = 1 << 2
RX_DUPLICATE = 1 << 3
RX_BAD = 1 << 4
RX_IDLE = 1 << 5
RX_DROPPED_BEFORE = 1 << 6
RX_IN_ORDER = 1 << 7

DUPLICATE_WINDOW = 128


class ReceiveSequence:
    def __init__(self):
        self.expected = 0
        self.any_accepted = False
        self.nak_pending = False
        self.nak_sent = False
        self.counters = {name: 0 for name in (
            "rx_flits", "in_order", "crc_errors", "fec_errors", "sequence_errors",
            "duplicates", "bad", "tx_naks")}

    def _schedule_nak(self):
        # One NAK until the next flit accepted in order
        if not self.nak_sent:
            self.nak_pending = True

    def receive(self, flit, marked_bad=False):
        """Check one received flit. Returns (cap_status without bit 6, Dlp or None), the Dlp
        being the fields that act on the replay buffer and credits."""
        self.counters["rx_flits"] += 1
        result = check(flit)
        status = 0
        if result.crc_error:
            status |= RX_CRC_ERROR
            self.counters["crc_errors"] += 1
        if result.fec_error:
            status |= RX_FEC_ERROR
            self.counters["fec_errors"] += 1
        if marked_bad:
            status |= RX_BAD
            self.counters["bad"] += 1
        if status:
            self._schedule_nak()
            return status, None

        dlp = get_dlp(flit)
        if dlp.idle:
            return RX_IDLE, dlp

        distance = seq_distance(dlp.seq, self.expected)
        if distance == 0:
            self.expected = seq_add(self.expected, 1)
            self.any_accepted = True
            self.nak_pending = False
            self.nak_sent = False
            self.counters["in_order"] += 1
            return RX_IN_ORDER, dlp
        if 1 <= distance <= DUPLICATE_WINDOW:
            self.counters["duplicates"] += 1
            return RX_DUPLICATE, dlp
        self.counters["sequence_errors"] += 1
        self._schedule_nak()
        return RX_SEQUENCE_ERROR, dlp

    def outgoing(self):
        """ACK and NAK fields for the next flit that leaves; a NAK goes out once."""
        ack = seq_add(self.expected, -1) if self.any_accepted else None
        nak = None
        if self.nak_pending:
            nak = self.expected
            self.nak_pending = False
            self.nak_sent = True
            self.counters["tx_naks"] += 1
        return ack, nak
