import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import lle_reference as lle
import make_vectors


def random_flit(generator, dlp=None):
    area = generator.getrandbits(lle.DLP_FIRST_BIT)
    if dlp is None:
        dlp = lle.Dlp.unpack(generator.getrandbits(lle.DLP_BITS))
    return lle.make_flit(area, dlp)


def polynomial_remainder(value, modulus):
    degree = modulus.bit_length() - 1
    while value.bit_length() - 1 >= degree:
        value ^= modulus << (value.bit_length() - 1 - degree)
    return value


def rank(vectors):
    pivots = {}
    for vector in vectors:
        while vector:
            top = vector.bit_length() - 1
            if top not in pivots:
                pivots[top] = vector
                break
            vector ^= pivots[top]
    return len(pivots)


# LAYOUT

def test_byte_to_word_position():
    flit = lle.flit_from_bytes([0] * 237 + [0xA5] + [0] * 18)
    words = lle.flit_to_words(flit)
    assert words[:7] == [0] * 7
    assert words[7] == 0xA5 << 104


def test_lanes_of_a_word():
    word = lle.lanes_to_word([0x0123, 0x4567, 0x89AB, 0xCDEF])
    assert word == (0xCDEF << 192) | (0x89AB << 128) | (0x4567 << 64) | 0x0123
    assert lle.word_to_lanes(word) == [0x0123, 0x4567, 0x89AB, 0xCDEF]


def test_dlp_field_positions():
    assert lle.Dlp(idle=1).pack() == 0x1
    assert lle.Dlp(seq=0x81).pack() == 0x81 << 1
    assert lle.Dlp(ack_valid=1, ack_seq=0xFF).pack() == 0x1FF << 9
    assert lle.Dlp(nak_valid=1, nak_seq=0xFF).pack() == 0x1FF << 18
    assert lle.Dlp(credit_valid=1, credit_vc=3).pack() == 0x7 << 27
    assert lle.Dlp(credit_header=0xFF).pack() == 0xFF << 30
    assert lle.Dlp(credit_data=0x3FF).pack() == 0x3FF << 38
    assert lle.DLP_DYNAMIC_MASK == ((1 << 48) - 1) ^ 0x1FF


def test_dlp_in_word_7():
    flit = lle.set_dlp(0, lle.Dlp(idle=1, credit_data=0x200))
    word = lle.flit_to_words(flit)[7]
    assert word == (1 << 96) | (1 << 143)


def test_code_fields_in_word_7():
    flit = lle.make_flit(0)
    word = lle.flit_to_words(flit)[7]
    assert (word >> 144) & ((1 << 64) - 1) == lle.crc_field(lle.crc64(flit))
    fec = lle.fec(flit)
    for interleave in range(3):
        assert (word >> (208 + 16 * interleave)) & 0xFFFF == fec[interleave]


# CRC

def test_crc_first_step_by_hand():
    # Register all ones; bit 0 gives feedback 1, bit 1 gives feedback 0
    assert lle.crc_step((1 << 64) - 1, 0) == 0xFFFFFFFFFFFFFFFE ^ 0x42F0E1EBA9EA3693
    assert lle.crc_step((1 << 64) - 1, 0) == 0xBD0F1E145615C96D
    assert lle.crc_step((1 << 64) - 1, 1) == 0xFFFFFFFFFFFFFFFE


def test_crc_equals_polynomial_remainder():
    # crc = (ones * x^1936 + sum m_t x^(64 + 1935 - t)) mod G, bit t fed at step t
    modulus = (1 << 64) | lle.CRC_POLY
    generator = random.Random(1)
    for _ in range(4):
        flit = random_flit(generator)
        message = 0
        for t in range(lle.CRC_FIRST_BIT):
            message = (message << 1) | ((flit >> t) & 1)
        expected = polynomial_remainder((((1 << 64) - 1) << 1936) ^ (message << 64), modulus)
        assert lle.crc64(flit) == expected


def test_crc_ignores_code_bytes():
    flit = lle.make_flit(0x1234)
    assert lle.crc64(flit) == lle.crc64(flit ^ (((1 << 112) - 1) << lle.CRC_FIRST_BIT))


def test_crc_field_order_by_hand():
    assert lle.crc_field(1 << 63) == 1
    assert lle.crc_field(1) == 1 << 63
    assert lle.crc_field(0x8000000000000002) == (1 << 62) | 1


def test_crc_field_continues_the_division():
    generator = random.Random(3)
    for _ in range(4):
        flit = random_flit(generator)
        assert lle.crc_codeword_register(flit) == 0
        assert lle.crc_codeword_register(flit ^ (1 << generator.randrange(lle.FEC_FIRST_BIT))) != 0


def test_good_flit_with_first_64_bits_inverted_is_a_multiple_of_the_generator():
    # The all-ones start acts as an inversion of message bits 0 to 63
    modulus = (1 << 64) | lle.CRC_POLY
    generator = random.Random(4)
    for _ in range(4):
        flit = random_flit(generator) ^ ((1 << 64) - 1)
        codeword = 0
        for t in range(lle.FEC_FIRST_BIT):
            codeword = (codeword << 1) | ((flit >> t) & 1)
        assert polynomial_remainder(codeword, modulus) == 0


def crc_check_columns():
    # Effect of each flit bit 0 to 1999 on the CRC check of a good flit
    good = lle.make_flit(0)
    return [lle.check(good ^ (1 << bit)).crc_remainder for bit in range(lle.FEC_FIRST_BIT)]


def test_crc_detects_every_burst_up_to_64_bits():
    # A burst of at most 64 bits that touches bits 0 to 1999 has its part in those bits inside
    # one 64-bit window. When the window's 64 columns are independent, no nonzero error inside
    # it leaves the check unchanged.
    columns = crc_check_columns()
    failing = [start for start in range(lle.FEC_FIRST_BIT - 63)
               if rank(columns[start:start + 64]) != 64]
    assert failing == [], f"{len(failing)} windows from bit {failing[0]} to {failing[-1]}"


def test_crc_detects_every_burst_up_to_64_bits_before_the_crc_field():
    columns = crc_check_columns()
    failing = [start for start in range(lle.CRC_FIRST_BIT - 63)
               if rank(columns[start:start + 64]) != 64]
    assert failing == []


def test_crc_detects_every_burst_across_the_dlp_and_crc_fields():
    # Window of bits 1888 to 1951: no nonzero error inside it leaves the CRC check unchanged
    columns = crc_check_columns()
    assert rank(columns[1888:1952]) == 64


def test_crc_alone_flags_a_58_bit_burst_across_the_dlp_and_crc_fields():
    # Bits 1888 to 1945, missed when the field followed 112 zero bits and was sent bit 0 first
    error = 0x325A5F3E4C64D25 << 1888
    assert error.bit_length() - 1888 == 58
    result = lle.check(lle.make_flit(0) ^ error)
    assert result.crc_error


def test_crc_and_fec_together_detect_every_burst_up_to_64_bits():
    good = lle.make_flit(0)
    columns = []
    for bit in range(lle.FLIT_BITS):
        result = lle.check(good ^ (1 << bit))
        columns.append(result.crc_remainder | (lle.pack_fec(result.fec_syndrome) << 64))
    failing = [start for start in range(lle.FLIT_BITS - 63)
               if rank(columns[start:start + 64]) != 64]
    assert failing == []


def test_crc_random_bursts_flip_the_check():
    generator = random.Random(2)
    good = random_flit(generator)
    for _ in range(300):
        length = generator.randint(1, 64)
        start = generator.randrange(0, lle.FEC_FIRST_BIT - length + 1)
        pattern = generator.getrandbits(length) | 1 | (1 << (length - 1))
        assert lle.check(good ^ (pattern << start)).crc_error


def test_crc_misses_a_65_bit_burst_equal_to_the_generator():
    # x^35 * G(x), fed at bits 1900 to 1964 across the CRC field, shows that 64 is the bound
    modulus = (1 << 64) | lle.CRC_POLY
    error = 0
    for power in range(65):
        if (modulus >> power) & 1:
            error |= 1 << (1964 - power)
    good = lle.make_flit(0)
    assert not lle.check(good ^ error).crc_error


# FEC

def test_fec_first_step_by_hand():
    assert lle.fec_step(0xFFFF, 0) == 0xFFFE ^ 0x1021 == 0xEFDF
    assert lle.fec_step(0xFFFF, 1) == 0xFFFE


def test_interleave_share_per_word():
    counts = [0, 0, 0]
    for index in range(32):
        counts[lle.interleave_of_byte(index)] += 1
    assert counts == [11, 11, 10]
    assert [lle.interleave_of_byte(b) for b in (0, 1, 2, 3, 31, 32, 241)] == [0, 1, 2, 0, 1, 0, 2]


def test_fec_equals_polynomial_remainder():
    modulus = (1 << 16) | lle.FEC_POLY
    generator = random.Random(3)
    flit = random_flit(generator)
    fec = lle.fec(flit)
    for interleave in range(3):
        message = 0
        bits = 0
        for index in range(256):
            if lle.interleave_of_byte(index) != interleave:
                continue
            value = lle.get_byte(flit, index) if index < 250 else 0
            for bit in range(8):
                message = (message << 1) | ((value >> bit) & 1)
                bits += 1
        expected = polynomial_remainder((0xFFFF << bits) ^ (message << 16), modulus)
        assert fec[interleave] == expected


def test_fec_syndrome_of_good_flits_is_zero():
    generator = random.Random(4)
    flits = [lle.make_flit(0), lle.make_flit((1 << lle.DLP_FIRST_BIT) - 1), lle.idle_flit()]
    flits += [random_flit(generator) for _ in range(20)]
    for flit in flits:
        result = lle.check(flit)
        assert result.fec_syndrome == [0, 0, 0]
        assert result.crc_remainder == 0
        assert result.good


def test_fec_byte_error_shows_in_its_interleave_only():
    good = lle.make_flit(0x5A5A)
    for index in (0, 1, 2, 100, 235, 240, 242, 249):
        syndrome = lle.check(good ^ (0x81 << (8 * index))).fec_syndrome
        interleave = lle.interleave_of_byte(index)
        assert syndrome[interleave] != 0
        assert all(syndrome[i] == 0 for i in range(3) if i != interleave)


def test_fec_field_error_is_an_fec_error_only():
    good = lle.make_flit(0)
    result = lle.check(good ^ (1 << (lle.FEC_FIRST_BIT + 20)))
    assert result.fec_error and not result.crc_error
    assert result.fec_syndrome == [0, 1 << 4, 0]


def test_burst_in_the_fec_field_is_an_fec_error_only():
    # The CRC covers bits 0 to 1999 and never sees the FEC field
    generator = random.Random(6)
    good = random_flit(generator)
    for _ in range(50):
        error = (generator.getrandbits(lle.FEC_BITS) | 1) << lle.FEC_FIRST_BIT
        result = lle.check(good ^ error)
        assert result.fec_error and not result.crc_error


def test_crc_field_error_is_both():
    result = lle.check(lle.make_flit(0) ^ (1 << lle.CRC_FIRST_BIT))
    assert result.crc_error and result.fec_error


# DYNAMIC DLP CORRECTION

def test_dynamic_column_touches_only_its_bit_and_the_codes():
    code_mask = ((1 << 112) - 1) << lle.CRC_FIRST_BIT
    for dlp_bit, column in lle.dynamic_columns().items():
        assert column & ~code_mask == 1 << (lle.DLP_FIRST_BIT + dlp_bit)
        assert column & code_mask != 0


def test_linear_insertion_equals_recomputing_both_codes():
    generator = random.Random(5)
    for _ in range(40):
        area = generator.getrandbits(lle.DLP_FIRST_BIT)
        static = lle.Dlp.unpack(generator.getrandbits(9))
        dynamic = lle.Dlp.unpack(generator.getrandbits(lle.DLP_BITS) & lle.DLP_DYNAMIC_MASK)
        stored = lle.make_flit(area, static)
        combined = lle.Dlp.unpack(static.pack() | dynamic.pack())
        assert lle.insert_dynamic(stored, dynamic) == lle.make_flit(area, combined)


def test_correction_is_linear():
    first = lle.dynamic_fields(ack=0x12).pack()
    second = lle.dynamic_fields(nak=0x34, credit=(2, 0x56, 0x178)).pack()
    assert lle.dynamic_correction(0) == 0
    assert lle.dynamic_correction(first ^ second) == (
        lle.dynamic_correction(first) ^ lle.dynamic_correction(second))


def test_replayed_flit_takes_new_fields():
    # Same stored flit, first with a NAK, later with only an ACK
    stored = lle.make_flit(0xDEADBEEF << 300, lle.Dlp(seq=0x42))
    first = lle.insert_dynamic(stored, lle.dynamic_fields(ack=1, nak=2))
    second = lle.insert_dynamic(stored, lle.dynamic_fields(ack=9))
    assert lle.check(first).good and lle.check(second).good
    assert lle.get_dlp(second) == lle.Dlp(seq=0x42, ack_valid=1, ack_seq=9)
    assert second == lle.make_flit(0xDEADBEEF << 300, lle.Dlp(seq=0x42, ack_valid=1, ack_seq=9))


def test_code_correction_parts():
    crc_delta, fec_delta = lle.code_correction(lle.dynamic_fields(ack=0).pack())
    stored = lle.make_flit(0)
    changed = lle.make_flit(0, lle.Dlp(ack_valid=1))
    assert crc_delta == lle.get_crc(stored) ^ lle.get_crc(changed)
    assert fec_delta == lle.pack_fec(lle.get_fec(stored)) ^ lle.pack_fec(lle.get_fec(changed))


# PRBS

def test_prbs_first_bits_from_seed_1_by_hand():
    # The 1 reaches s[27] after 27 steps, then s[30] three steps later
    word = lle.Prbs(1).next_word()
    assert [k for k in range(31) if (word >> k) & 1] == [27, 30]


def test_prbs_recurrence():
    # y = seed bits oldest first (s[30] .. s[0]), then the outputs: y[t] = y[t-31] ^ y[t-28]
    generator = random.Random(6)
    for seed in (1, lle.PRBS_MASK, generator.getrandbits(31)):
        sequence = [(seed >> (30 - j)) & 1 for j in range(31)]
        for word in lle.Prbs(seed).words(4):
            sequence += [(word >> k) & 1 for k in range(256)]
        for t in range(31, len(sequence)):
            assert sequence[t] == sequence[t - 31] ^ sequence[t - 28]


def test_prbs_zero_seed_is_locked_out():
    zero = lle.Prbs(0)
    one = lle.Prbs(1)
    assert zero.words(4) == one.words(4)
    assert zero.state != 0


def test_prbs_word_is_256_steps():
    prbs = lle.Prbs(0x1234567)
    prbs.next_word()
    state = 0x1234567
    for _ in range(256):
        state, _ = lle.prbs_step(state)
    assert prbs.state == state


def test_prbs_parallel_form_equals_serial():
    matrices = lle.prbs_parallel_matrices()
    generator = random.Random(7)
    for seed in [0, 1, lle.PRBS_MASK] + [generator.getrandbits(31) for _ in range(5)]:
        serial = lle.Prbs(seed)
        state = seed
        for _ in range(3):
            state, word = lle.prbs_parallel_word(state, matrices)
            assert word == serial.next_word()
            assert state == serial.state


def test_prbs_load_restarts():
    prbs = lle.Prbs(5)
    first = prbs.words(2)
    prbs.load(5)
    assert prbs.words(2) == first


# TLP PACKING AND CREDITS

def hand_templates():
    templates = [0] * 256
    templates[0] = (0xAAAA << 5) | (0 << 3) | 2
    templates[1] = (0xBBBB << 5) | (1 << 3) | 3
    templates[2] = (0xCCCC << 5) | (2 << 3) | 7
    templates[3] = (0xDDDD << 5) | (3 << 3) | 0
    return templates


def test_template_fields():
    templates = hand_templates()
    assert [lle.template_length(t) for t in templates[:4]] == [2, 3, 7, 1]
    assert [lle.template_vc(t) for t in templates[:4]] == [0, 1, 2, 3]
    assert [lle.data_credits_of(n) for n in (1, 2, 7)] == [1, 3, 13]


def test_packing_by_hand():
    templates = hand_templates()
    cursor = lle.TemplateCursor(first=0, last=2)
    credits = lle.Credits([4] * 4, [40] * 4)
    prbs = lle.Prbs(99)
    reference = lle.Prbs(99).words(12)

    # Slots 0-1 template 0, 2-4 template 1, template 2 (7 words) does not fit in 5-6
    first = lle.pack_flit(0x10, templates, cursor, credits, prbs)
    assert first.tlps == [(0, 0, 2, 0), (2, 1, 3, 1)]
    words = lle.flit_to_words(first.flit)
    low = (1 << 128) - 1
    assert words[0] == (reference[0] & ~low) | templates[0]
    assert words[1] == reference[1]
    assert words[2] == (reference[2] & ~low) | templates[1]
    assert words[3:5] == reference[3:5]
    assert words[5] == 0 and words[6] == 0
    assert words[7] & ((1 << 96) - 1) == 0
    assert lle.get_dlp(first.flit) == lle.Dlp(seq=0x10)
    assert lle.check(first.flit).good
    assert credits.header == [3, 3, 4, 4]
    assert credits.data == [37, 35, 40, 40]
    assert first.log_entry == 0x0051_0031
    assert cursor.current == 2

    # Next flit: template 2 fills slots 0-6, then the range wraps to template 0
    second = lle.pack_flit(0x11, templates, cursor, credits, prbs)
    assert second.tlps == [(0, 2, 7, 2)]
    assert lle.flit_to_words(second.flit)[1:7] == reference[6:12]
    assert cursor.current == 0
    assert lle.decode_credit_log_entry(second.log_entry) == [(0, 0), (0, 0), (1, 13), (0, 0)]


def test_template_is_never_skipped():
    templates = hand_templates()
    cursor = lle.TemplateCursor(first=0, last=3)
    credits = lle.Credits([4, 0, 4, 4], [40] * 4)
    packed = lle.pack_flit(0, templates, cursor, credits, lle.Prbs(1))
    # Template 1 has no header credit on VC1, so slots 2 to 6 stay empty
    assert packed.tlps == [(0, 0, 2, 0)]
    assert lle.flit_to_words(packed.flit)[2:7] == [0] * 5
    assert cursor.current == 1


def test_credit_return_in_a_failed_slot_counts_from_the_next_cycle():
    templates = hand_templates()
    cursor = lle.TemplateCursor(first=1, last=1)
    credits = lle.Credits([0, 0, 0, 0], [0, 5, 0, 0])
    packed = lle.pack_flit(0, templates, cursor, credits, lle.Prbs(1),
                           credit_returns={2: (1, 1, 0)})
    assert packed.tlps == [(3, 1, 3, 1)]
    assert credits.header[1] == 0 and credits.data[1] == 0


def test_prbs_advances_only_for_payload_words():
    templates = hand_templates()
    cursor = lle.TemplateCursor(first=3, last=3)
    credits = lle.Credits([2, 2, 2, 2], [10] * 4)
    prbs = lle.Prbs(77)
    packed = lle.pack_flit(0, templates, cursor, credits, prbs)
    assert len(packed.tlps) == 2
    reference = lle.Prbs(77)
    reference.words(2)
    assert prbs.state == reference.state


def test_credit_check_and_consume():
    credits = lle.Credits([1, 0, 0, 0], [3, 0, 0, 0])
    assert credits.cycle(request=(0, 1, 3))
    assert credits.header[0] == 0 and credits.data[0] == 0
    assert not credits.cycle(request=(0, 1, 1))


def test_credit_return_and_consume_on_one_vc():
    credits = lle.Credits([1, 0, 0, 0], [3, 0, 0, 0])
    assert credits.cycle(request=(0, 1, 3), credit_return=(0, 2, 5))
    assert credits.header[0] == 1 + 2 - 1
    assert credits.data[0] == 3 + 5 - 3
    # The check sees the old count, not the return of the same cycle
    credits = lle.Credits([0, 0, 0, 0], [0, 0, 0, 0])
    assert not credits.cycle(request=(0, 1, 1), credit_return=(0, 1, 1))
    assert credits.header[0] == 1 and credits.data[0] == 1


def test_ring_write_wins():
    credits = lle.Credits([5, 0, 0, 0], [9, 0, 0, 0])
    assert credits.cycle(request=(0, 1, 3), ring_write=(0, True, 20))
    assert credits.header[0] == 20 and credits.data[0] == 6
    credits.cycle(credit_return=(0, 4, 4), ring_write=(0, False, 100))
    assert credits.header[0] == 24 and credits.data[0] == 100


def test_credit_return_saturates():
    credits = lle.Credits([250, 0, 0, 0], [4090, 0, 0, 0])
    credits.cycle(credit_return=(0, 10, 1023))
    assert credits.header[0] == 255 and credits.data[0] == 4095


def test_credit_log_entry_layout():
    entry = lle.credit_log_entry([(1, 3), (0, 0), (7, 0xFFF), (2, 1)])
    assert entry == 0x0012_FFF7_0000_0031
    assert lle.decode_credit_log_entry(entry) == [(1, 3), (0, 0), (7, 0xFFF), (2, 1)]


# FAULT ENTRY

def test_fault_entry_layout_and_mask():
    entry = lle.FaultEntry(pattern=0xBEEF, dword=5, word=7, seq=0x9C, action=lle.FAULT_CORRUPT)
    assert entry.pack() == 0xBEEF | (5 << 16) | (7 << 19) | (0x9C << 22)
    assert lle.FaultEntry.unpack(entry.pack()) == entry
    assert entry.corrupt_mask() == 0xBEEFBEEF << (256 * 7 + 32 * 5)
    assert lle.FaultEntry.unpack(0xC0000000).action == lle.FAULT_NONE


# REPLAY WINDOW

def window_with(sent, slots=lle.REPLAY_FLITS, timeout=0):
    window = lle.ReplayWindow(slots=slots, timeout=timeout)
    for _ in range(sent):
        window.send_new()
    return window


def test_window_after_reset():
    window = lle.ReplayWindow()
    assert window.oldest == 0 and window.newest == 255 and window.outstanding == 0
    window.receive_ack(255)
    assert window.ack_ignored == 0
    window.receive_ack(0)
    assert window.ack_ignored == 1


def test_ack_inside_window_frees_slots():
    window = window_with(10)
    assert window.receive_ack(4) == 5
    assert window.oldest == 5 and window.outstanding == 5
    assert window.receive_ack(4) == 0
    assert window.ack_ignored == 0
    assert window.receive_ack(9) == 5
    assert window.outstanding == 0


def test_ack_outside_window_is_counted():
    window = window_with(10)
    window.receive_ack(4)
    window.receive_ack(10)
    window.receive_ack(2)
    assert window.ack_ignored == 2
    assert window.oldest == 5


def test_nak_inside_window_starts_replay():
    window = window_with(10)
    assert window.receive_nak(6)
    assert window.oldest == 6 and window.replays == 1
    assert not window.can_send_new()
    assert [window.next_replayed() for _ in range(4)] == [6, 7, 8, 9]
    assert window.next_replayed() is None
    assert window.can_send_new()


def test_nak_one_past_newest_acknowledges_all():
    window = window_with(10)
    assert not window.receive_nak(10)
    assert window.outstanding == 0 and not window.replay_active and window.replays == 0


def test_nak_outside_window_is_counted():
    window = window_with(10)
    window.receive_ack(4)
    window.receive_nak(3)
    window.receive_nak(11)
    assert window.nak_ignored == 2
    assert not window.replay_active and window.oldest == 5


def test_ack_and_nak_in_one_flit_ack_first():
    window = window_with(10)
    window.receive_dlp(lle.dynamic_fields(ack=5, nak=3))
    assert window.oldest == 6 and window.nak_ignored == 1 and not window.replay_active
    window = window_with(10)
    window.receive_dlp(lle.dynamic_fields(ack=2, nak=5))
    assert window.oldest == 5 and window.replay_active and window.replay_next == 5


def test_nak_during_replay_restarts():
    window = window_with(10)
    window.receive_nak(2)
    assert [window.next_replayed() for _ in range(3)] == [2, 3, 4]
    window.receive_nak(3)
    assert window.replays == 2
    assert [window.next_replayed() for _ in range(7)] == [3, 4, 5, 6, 7, 8, 9]
    assert not window.replay_active


def test_ack_during_replay_frees_but_replay_continues():
    window = window_with(10)
    window.receive_nak(2)
    assert window.next_replayed() == 2
    window.receive_ack(6)
    assert window.oldest == 7
    assert [window.next_replayed() for _ in range(7)] == [3, 4, 5, 6, 7, 8, 9]


def test_window_wraps_at_256():
    window = lle.ReplayWindow()
    for ack in (99, 199, 249):
        while window.next_seq != ack + 1:
            window.send_new()
        window.receive_ack(ack)
    for _ in range(10):
        window.send_new()
    assert window.oldest == 250 and window.newest == 3
    assert window.receive_ack(254) == 5
    window.receive_ack(200)
    assert window.ack_ignored == 1
    assert window.receive_nak(1)
    assert [window.next_replayed() for _ in range(3)] == [1, 2, 3]
    assert not window.receive_nak(4)
    assert window.outstanding == 0


def test_full_window_stops_new_flits():
    window = window_with(128)
    assert window.full() and not window.can_send_new()
    window.receive_ack(0)
    assert window.can_send_new()


def test_replay_timer():
    window = window_with(3, timeout=5)
    assert [window.tick() for _ in range(5)] == [False] * 4 + [True]
    assert window.replay_timeouts == 1 and window.replay_next == 0
    # No counting during the replay
    assert not any(window.tick() for _ in range(20))
    assert [window.next_replayed() for _ in range(3)] == [0, 1, 2]
    # An ACK that frees a slot restarts the count
    window.tick()
    window.tick()
    window.receive_ack(0)
    assert window.timer == 0
    assert [window.tick() for _ in range(5)] == [False] * 4 + [True]
    assert window.replay_next == 1


def test_replay_timer_off_and_idle():
    window = window_with(3, timeout=0)
    assert not any(window.tick() for _ in range(1000))
    window = window_with(0, timeout=2)
    assert not any(window.tick() for _ in range(10))


# RECEIVE SEQUENCE

def sequenced(seq, **fields):
    return lle.make_flit(seq << 40, lle.Dlp(seq=seq, **fields))


def test_in_order_advances_expected():
    receiver = lle.ReceiveSequence()
    assert receiver.outgoing() == (None, None)
    status, dlp = receiver.receive(sequenced(0))
    assert status == lle.RX_IN_ORDER and receiver.expected == 1
    assert receiver.outgoing() == (0, None)


def test_duplicate_window():
    receiver = lle.ReceiveSequence()
    for seq in range(200):
        receiver.receive(sequenced(seq))
    assert receiver.expected == 200
    assert receiver.receive(sequenced(199))[0] == lle.RX_DUPLICATE
    assert receiver.receive(sequenced(72))[0] == lle.RX_DUPLICATE
    assert receiver.receive(sequenced(71))[0] == lle.RX_SEQUENCE_ERROR
    assert receiver.receive(sequenced(201))[0] == lle.RX_SEQUENCE_ERROR
    assert receiver.expected == 200
    assert receiver.counters["duplicates"] == 2 and receiver.counters["sequence_errors"] == 2


def test_sequence_error_schedules_nak_once():
    receiver = lle.ReceiveSequence()
    receiver.receive(sequenced(0))
    receiver.receive(sequenced(2))
    assert receiver.outgoing() == (0, 1)
    receiver.receive(sequenced(3))
    assert receiver.outgoing() == (0, None)
    assert receiver.counters["tx_naks"] == 1


def test_in_order_flit_clears_pending_nak_and_rearms():
    receiver = lle.ReceiveSequence()
    receiver.receive(sequenced(1))
    receiver.receive(sequenced(0))
    assert receiver.outgoing() == (0, None)
    receiver.receive(sequenced(5))
    assert receiver.outgoing() == (0, 1)


def test_bad_flit_schedules_nak_and_its_dlp_is_ignored():
    receiver = lle.ReceiveSequence()
    receiver.receive(sequenced(0))
    corrupted = sequenced(1, ack_valid=1, ack_seq=7) ^ (1 << 500)
    status, dlp = receiver.receive(corrupted)
    assert status == lle.RX_CRC_ERROR | lle.RX_FEC_ERROR and dlp is None
    assert receiver.expected == 1
    assert receiver.outgoing() == (0, 1)


def test_flush_marks_a_good_flit_bad():
    receiver = lle.ReceiveSequence()
    status, dlp = receiver.receive(sequenced(0), marked_bad=True)
    assert status == lle.RX_BAD and dlp is None and receiver.expected == 0
    assert receiver.outgoing() == (None, 0)


def test_idle_flit_is_not_counted_in_order_but_its_dlp_is_used():
    receiver = lle.ReceiveSequence()
    idle = lle.insert_dynamic(lle.idle_flit(), lle.dynamic_fields(ack=3))
    status, dlp = receiver.receive(idle)
    assert status == lle.RX_IDLE and receiver.expected == 0
    assert dlp.ack_valid and dlp.ack_seq == 3


def test_duplicate_dlp_acts_on_replay():
    receiver = lle.ReceiveSequence()
    window = window_with(5)
    receiver.receive(sequenced(0))
    status, dlp = receiver.receive(sequenced(0, ack_valid=1, ack_seq=2))
    assert status == lle.RX_DUPLICATE
    window.receive_dlp(dlp)
    assert window.oldest == 3


# VECTOR FILES

@pytest.mark.parametrize("path", [make_vectors.FLIT_VECTORS, make_vectors.PRBS_VECTORS])
def test_vector_files_match_generator(path):
    assert path.read_text() == make_vectors.outputs()[path]


def data_lines(path):
    return [int(line, 16) for line in path.read_text().splitlines() if not line.startswith("//")]


def test_flit_vectors_are_good_flits():
    lines = data_lines(make_vectors.FLIT_VECTORS)
    assert len(lines) == 64
    for index in range(8):
        flit = lle.words_to_flit(lines[8 * index:8 * index + 8])
        assert lle.check(flit).good


def test_prbs_vectors_follow_the_generator():
    lines = data_lines(make_vectors.PRBS_VECTORS)
    assert len(lines) == 20
    seeds = [lines[5 * record] for record in range(4)]
    assert seeds[:3] == [0, 1, lle.PRBS_MASK]
    assert lines[1:5] == lines[6:10]
    for record, seed in enumerate(seeds):
        assert lines[5 * record + 1:5 * record + 5] == lle.Prbs(seed).words(4)
