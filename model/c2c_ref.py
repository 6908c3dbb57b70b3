#!/usr/bin/env python3
"""Lynton-C2C reference model"""

import argparse
import binascii
import hashlib
import os
import sys
import zlib

LANES = 4
WORD_BYTES = 64
MESSAGE_BYTES = 56
FRAME_WORDS = 6
VECTOR_BYTES = 320
BEATS = 10
BEAT_BYTES = 32
KIND_VECTOR = 0x01
IDLE_BASE = 0xB4

FIELD_POLY = 0x11D
CRC32_POLY = 0x04C11DB7
CRC16_POLY = 0x1021
LFSR_SEEDS = (0x1A2B, 0x2C3D, 0x3E4F, 0x5061)

REACH = 231
PIPELINE = 6

SPINE_TARGET = 8
SLICE_OFFSETS = (0x000, 0x001, 0x002) + tuple(range(0x010, 0x01A))
SPINE_OFFSETS = (0x000, 0x001)

OUTCOME_CORRECTED = 0x00
OUTCOME_ERROR = 0x01
OUTCOME_BAD_HEADER = 0x02


# Galois field GF(2^8)

def build_tables(poly):
    exp = [0] * 512
    log = [0] * 256
    value = 1
    for power in range(255):
        exp[power] = value
        log[value] = power
        value <<= 1
        if value & 0x100:
            value ^= poly
    for power in range(255, 512):
        exp[power] = exp[power - 255]
    return exp, log


EXP, LOG = build_tables(FIELD_POLY)


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def gf_div(a, b):
    if b == 0:
        raise ZeroDivisionError("division by zero in GF(2^8)")
    if a == 0:
        return 0
    return EXP[(LOG[a] - LOG[b]) % 255]


def alpha_power(k):
    return EXP[k % 255]


# Reed-Solomon RS(16,14)

def rs_encode(message):
    assert len(message) == 14
    total = 0
    weighted = 0
    for index, symbol in enumerate(message):
        total ^= symbol
        weighted ^= gf_mul(symbol, alpha_power(15 - index))
    parity14 = gf_div(total ^ weighted, alpha_power(1) ^ 1)
    parity15 = total ^ parity14
    return list(message) + [parity14, parity15]


def rs_syndromes(codeword):
    s0 = 0
    s1 = 0
    for index, symbol in enumerate(codeword):
        s0 ^= symbol
        s1 ^= gf_mul(symbol, alpha_power(15 - index))
    return s0, s1


def rs_decode(codeword):
    """Return (codeword, status) with status 'clean', 'corrected' or 'uncorrectable'."""
    s0, s1 = rs_syndromes(codeword)
    if s0 == 0 and s1 == 0:
        return list(codeword), "clean"
    if s0 != 0 and s1 != 0:
        k = (LOG[s1] - LOG[s0]) % 255
        if k <= 15:
            fixed = list(codeword)
            fixed[15 - k] ^= s0
            return fixed, "corrected"
    return list(codeword), "uncorrectable"


# Word layout

def byte_position(codeword, symbol):
    lane, quarter = divmod(symbol, 4)
    return 16 * lane + 4 * quarter + codeword


def split_codewords(word):
    return [[word[byte_position(c, i)] for i in range(16)] for c in range(4)]


def join_codewords(codewords):
    word = bytearray(WORD_BYTES)
    for c in range(4):
        for i in range(16):
            word[byte_position(c, i)] = codewords[c][i]
    return bytes(word)


def encode_word(message):
    assert len(message) == MESSAGE_BYTES
    word = bytearray(WORD_BYTES)
    word[:MESSAGE_BYTES] = message
    codewords = split_codewords(word)
    return join_codewords([rs_encode(cw[:14]) for cw in codewords])


def decode_word(word):
    """Return (message, corrected codewords, uncorrectable codewords)."""
    fixed = []
    corrected = []
    uncorrectable = []
    for c, cw in enumerate(split_codewords(word)):
        result, status = rs_decode(cw)
        fixed.append(result)
        if status == "corrected":
            corrected.append(c)
        elif status == "uncorrectable":
            uncorrectable.append(c)
    return join_codewords(fixed)[:MESSAGE_BYTES], corrected, uncorrectable


# Scrambler keystream, the same for every frame

def keystream(seeds=LFSR_SEEDS):
    words = [bytearray(WORD_BYTES) for _ in range(FRAME_WORDS)]
    for lane, seed in enumerate(seeds):
        register = seed
        for w in range(FRAME_WORDS):
            for bit in range(128):
                t = ((register >> 14) ^ (register >> 13)) & 1
                register = ((register << 1) | t) & 0x7FFF
                if t:
                    words[w][16 * lane + bit // 8] |= 1 << (bit % 8)
    return [bytes(w) for w in words]


KEYSTREAM = keystream()


def xor_bytes(a, b):
    return bytes(x ^ y for x, y in zip(a, b))


# CRCs in the form the specification gives

def crc32_spec(data, poly=CRC32_POLY):
    reflected = int(format(poly, "032b")[::-1], 2)
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ (reflected if crc & 1 else 0)
    return crc ^ 0xFFFFFFFF


def crc16_spec(data, poly=CRC16_POLY):
    crc = 0xFFFF
    for byte in data:
        crc ^= byte << 8
        for _ in range(8):
            crc = ((crc << 1) ^ poly if crc & 0x8000 else crc << 1) & 0xFFFF
    return crc


# Idle word and the receiver's idle decisions

def idle_byte(lane):
    return IDLE_BASE + lane


def idle_word():
    return bytes(idle_byte(b // 16) for b in range(WORD_BYTES))


def lane_matches(word, lane):
    return sum(1 for j in range(16) if word[16 * lane + j] == idle_byte(lane))


def lane_markers(word):
    return [lane_matches(word, lane) >= 12 for lane in range(LANES)]


def is_idle(word):
    return sum(lane_matches(word, lane) for lane in range(LANES)) >= 60


# Frame build and decode

def build_message(vector, tag, sequence):
    assert len(vector) == VECTOR_BYTES
    header = bytearray()
    header += (tag & 0xFFFFFFFF).to_bytes(4, "little")
    header.append(KIND_VECTOR)
    header.append(sequence & 0xFF)
    header += bytes(4)
    header += crc16_spec(header).to_bytes(2, "little")
    body = bytes(header) + bytes(vector)
    return body + crc32_spec(body).to_bytes(4, "little")


def build_frame(vector, tag, sequence):
    """Return the six scrambled PHY words of a frame, as bytes in word byte order."""
    message = build_message(vector, tag, sequence)
    words = []
    for w in range(FRAME_WORDS):
        plain = encode_word(message[MESSAGE_BYTES * w:MESSAGE_BYTES * (w + 1)])
        words.append(xor_bytes(plain, KEYSTREAM[w]))
    return words


def decode_frame(words):
    message = bytearray()
    corrected = []
    uncorrectable = []
    for w, word in enumerate(words):
        part, fixed, bad = decode_word(xor_bytes(word, KEYSTREAM[w]))
        message += part
        corrected += [(w, c) for c in fixed]
        uncorrectable += [(w, c) for c in bad]
    header_code = int.from_bytes(message[10:12], "little")
    header_good = (not any(w == 0 for w, _ in uncorrectable)
                   and crc16_spec(message[:10]) == header_code
                   and message[4] == KIND_VECTOR)
    crc_good = crc32_spec(message[:332]) == int.from_bytes(message[332:336], "little")
    if not header_good:
        outcome = OUTCOME_BAD_HEADER
    elif uncorrectable or not crc_good:
        outcome = OUTCOME_ERROR
    else:
        outcome = OUTCOME_CORRECTED
    return {
        "outcome": outcome,
        "tag": int.from_bytes(message[0:4], "little"),
        "sequence": message[5],
        "vector": bytes(message[12:332]),
        "header_good": header_good,
        "crc_good": crc_good,
        "corrected": corrected,
        "uncorrectable": uncorrectable,
    }


# Release schedule

def schedule_count(edge, sync_edge, sync_load):
    """Slice schedule count S(e) for an edge at least six after the sync pulse."""
    assert edge >= sync_edge + PIPELINE
    return (sync_load + (edge - sync_edge) - PIPELINE) & 0xFFFFFFFF


def release_edge(tag, rx_offset, sync_edge, sync_load):
    """Edge e1 with S(e1) + RX_OFFSET = tag, the first one after S is valid."""
    steps = (tag - rx_offset - sync_load) & 0xFFFFFFFF
    return sync_edge + PIPELINE + steps


def distance(tag, rx_offset, count):
    return (tag - rx_offset - count) & 0xFFFFFFFF


def playout(heads, rx_offset, sync_edge, sync_load):
    """Judge heads in buffer order.

    heads holds (edge at which the header is available, tag, header good).
    Returns one (outcome, edge) per head: ('release', e1), ('late', e),
    ('early', e) or ('bad', e).
    """
    results = []
    free_edge = sync_edge + PIPELINE
    busy_until = None
    for available, tag, good in heads:
        judged = max(available, free_edge)
        if not good:
            results.append(("bad", judged))
            free_edge = judged + 1
            continue
        d = distance(tag, rx_offset, schedule_count(judged, sync_edge, sync_load))
        if d >= 1 << 31:
            results.append(("late", judged))
            free_edge = judged + 1
        elif d > REACH:
            results.append(("early", judged))
            free_edge = judged + 1
        else:
            edge = judged + d
            if busy_until is not None and edge < busy_until:
                results.append(("late", edge))
            else:
                results.append(("release", edge))
                busy_until = edge + BEATS
            free_edge = edge + 1
    return results


# Register decode

def decode_address(address, slices):
    """Register that a 16-bit address names in a block of the given slice count.

    Returns ("slice", number, offset) or ("spine", offset), or None when the
    address decodes to no register and gets the error response.
    """
    target = (address >> 12) & 0xF
    offset = address & 0xFFF
    if target < slices and offset in SLICE_OFFSETS:
        return ("slice", target, offset)
    if target == SPINE_TARGET and offset in SPINE_OFFSETS:
        return ("spine", offset)
    return None


def first_target_beyond(slices):
    """First slice number at or above the count that is not the spine."""
    return slices + 1 if slices == SPINE_TARGET else slices


def response_beat(address, write, data, identifier, read_value, slices):
    """Register response beat: read data or the data written, address, write, error, identifier."""
    error = decode_address(address, slices) is None
    value = data if write else (0 if error else read_value)
    return ((value & 0xFFFFFFFF) | (address & 0xFFFF) << 32 | int(bool(write)) << 48
            | int(error) << 49 | (identifier & 0xFF) << 56)


# Test case content

def case_vector(case):
    if case == 0:
        return bytes(VECTOR_BYTES)
    if case == 1:
        return bytes([0xFF] * VECTOR_BYTES)
    if case == 2:
        return bytes(n & 0xFF for n in range(VECTOR_BYTES))
    if case == 3:
        # word 0 one byte short of a lane marker in lanes 1 and 2, and lane 3
        # short of it whatever its parity
        vector = bytearray(VECTOR_BYTES)
        for b in range(16, MESSAGE_BYTES):
            lane, j = divmod(b, 16)
            near = j < 11 if lane < 3 else j < 3
            target = idle_byte(lane) if near else idle_byte(lane) ^ 0xFF
            vector[b - 12] = target ^ KEYSTREAM[0][b]
        return bytes(vector)
    data = b""
    block = 0
    while len(data) < VECTOR_BYTES:
        data += hashlib.sha256(b"lynton-c2c case %d block %d" % (case, block)).digest()
        block += 1
    return data[:VECTOR_BYTES]


def case_tag(case):
    return 0x00001000 + 16 * case


def word_int(word):
    return int.from_bytes(word, "little")


def byte_mask(positions, value=0x5A):
    mask = bytearray(WORD_BYTES)
    for position in positions:
        mask[position] = value
    return bytes(mask)


def single_codeword_pair(codeword, symbols, values):
    mask = bytearray(WORD_BYTES)
    for symbol, value in zip(symbols, values):
        mask[byte_position(codeword, symbol)] = value
    return bytes(mask)


def find_miscorrection(frame, word_index, want, symbols_allowed, codeword_choices=range(4)):
    """Search double errors in one codeword that RS miscorrects with the wanted outcome."""
    for codeword in codeword_choices:
        for first in symbols_allowed:
            for second in symbols_allowed:
                if second <= first:
                    continue
                for value in range(1, 256):
                    mask = single_codeword_pair(codeword, (first, second), (0x01, value))
                    words = list(frame)
                    words[word_index] = xor_bytes(words[word_index], mask)
                    result = decode_frame(words)
                    if result["uncorrectable"]:
                        continue
                    if want(result):
                        return mask
    raise RuntimeError("no miscorrecting double error found")


def error_cases(frames):
    """Sixteen (outcome, word index, mask) triples; case k applies to frame k mod 8."""
    cases = []

    def add(k, word_index, mask, expected):
        result = decode_frame(apply_error(frames[k % 8], word_index, mask))
        if result["outcome"] != expected:
            raise AssertionError("error case %d: outcome %d, expected %d" % (k, result["outcome"], expected))
        cases.append((expected, word_index, mask))

    add(0, 0, byte_mask([0]), OUTCOME_CORRECTED)
    add(1, 2, byte_mask([21]), OUTCOME_CORRECTED)
    add(2, 5, byte_mask([53], 0xFF), OUTCOME_CORRECTED)
    add(3, 3, byte_mask([60]), OUTCOME_CORRECTED)
    add(4, 1, byte_mask([36, 37, 38, 39]), OUTCOME_CORRECTED)
    add(5, 0, byte_mask([0, 1, 2, 3], 0xA5), OUTCOME_CORRECTED)
    add(6, 4, byte_mask([0, 17, 34, 51]), OUTCOME_CORRECTED)
    add(7, 2, single_codeword_pair(1, (2, 9), (0x10, 0x33)), OUTCOME_ERROR)
    add(8, 0, single_codeword_pair(0, (0, 5), (0x10, 0x33)), OUTCOME_BAD_HEADER)

    # find a miscorrected tag in word 0 that only the header check catches
    frame = frames[9 % 8]
    tag = decode_frame(frame)["tag"]
    mask = find_miscorrection(
        frame, 0,
        lambda r: r["tag"] != tag and not r["header_good"],
        range(0, 14), codeword_choices=[0])
    add(9, 0, mask, OUTCOME_BAD_HEADER)

    # find a miscorrection in word 3 that only the CRC-32 catches
    mask = find_miscorrection(frames[10 % 8], 3, lambda r: not r["crc_good"], range(0, 16))
    add(10, 3, mask, OUTCOME_ERROR)

    add(11, 0, byte_mask([0, 1, 2, 3, 4], 0x81), OUTCOME_BAD_HEADER)
    add(12, 5, single_codeword_pair(3, (1, 13), (0x77, 0x01)), OUTCOME_ERROR)

    # find a miscorrection in the vector part of word 0, header intact
    frame = frames[13 % 8]
    mask = find_miscorrection(
        frame, 0,
        lambda r: r["header_good"] and not r["crc_good"]
        and r["tag"] == case_tag(13 % 8) and r["sequence"] == 13 % 8,
        range(4, 14))
    add(13, 0, mask, OUTCOME_ERROR)

    add(14, 1, byte_mask(range(16, 32), 0xC3), OUTCOME_ERROR)
    add(15, 5, single_codeword_pair(2, (0, 7, 11), (0x01, 0x02, 0x04)), OUTCOME_ERROR)
    return cases


def apply_error(frame, word_index, mask):
    words = list(frame)
    words[word_index] = xor_bytes(words[word_index], mask)
    return words


def idle_error_masks():
    masks = [
        byte_mask([0, 1, 2, 3], 0xFF),
        byte_mask([60, 61, 62, 63], 0x01),
        byte_mask([40], 0x80),
        byte_mask([5, 21, 37, 53], 0x3C),
        byte_mask(range(0, 16), 0x11),
        byte_mask(list(range(0, 5)) + list(range(16, 21)), 0x22),
        byte_mask(range(16, 64), 0x44),
        byte_mask(range(32, 37), 0x08),
    ]
    for index, mask in enumerate(masks):
        word = xor_bytes(idle_word(), mask)
        markers = lane_markers(word)
        if index < 4:
            assert is_idle(word), "idle mask %d does not keep the word idle" % index
        else:
            assert not is_idle(word) and 0 < sum(markers) < LANES, \
                "idle mask %d does not make a word taken for a frame's first word" % index
    return masks


# Case files

def write_cases(folder):
    os.makedirs(folder, exist_ok=True)
    note = "// generated by model/c2c_ref.py; do not edit"
    frames = []

    vectors = [note]
    meta = [note]
    frame_lines = [note]
    for case in range(8):
        vector = case_vector(case)
        for beat in range(BEATS):
            vectors.append(format(word_int(vector[BEAT_BYTES * beat:BEAT_BYTES * (beat + 1)]), "064x"))
        meta.append(format((case << 32) | case_tag(case), "016x"))
        frame = build_frame(vector, case_tag(case), case)
        result = decode_frame(frame)
        assert result["outcome"] == OUTCOME_CORRECTED and result["vector"] == vector
        assert not any(is_idle(word) or any(lane_markers(word)) for word in frame)
        frames.append(frame)
        frame_lines += [format(word_int(word), "0128x") for word in frame]
        print("case %d: tag 0x%08x, %d PHY words" % (case, case_tag(case), len(frame)))

    errors = [note]
    for expected, word_index, mask in error_cases(frames):
        errors.append(format((expected << 520) | (word_index << 512) | word_int(mask), "0132x"))
    print("error cases: %d checked against the decoder" % (len(errors) - 1))

    idles = [note] + [format(word_int(mask), "0128x") for mask in idle_error_masks()]
    print("idle masks: %d checked" % (len(idles) - 1))

    for name, lines in (("tx_vectors.hex", vectors), ("tx_meta.hex", meta),
                        ("tx_frames.hex", frame_lines), ("rx_errors.hex", errors),
                        ("idle_errors.hex", idles)):
        with open(os.path.join(folder, name), "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print("wrote %s (%d lines)" % (os.path.join(folder, name), len(lines) - 1))


# Self-test

def selftest(fault=None):
    crc32 = crc32_spec
    crc16 = crc16_spec
    decode = decode_address
    if fault == "count":
        def decode(address, slices):
            return decode_address(address, 6)
    if fault == "crc32":
        def crc32(data):
            return crc32_spec(data, poly=CRC32_POLY ^ 0x1)
    elif fault == "crc16":
        def crc16(data):
            return crc16_spec(data, poly=0x8005)
    failures = []
    count = 0

    def check(name, condition):
        nonlocal count
        count += 1
        print("%s %s" % ("ok  " if condition else "FAIL", name))
        if not condition:
            failures.append(name)

    # known answers
    check("CRC-32 of 123456789 is 0xCBF43926", crc32(b"123456789") == 0xCBF43926)
    check("CRC-16/CCITT-FALSE of 123456789 is 0x29B1", crc16(b"123456789") == 0x29B1)
    sample = bytes(range(256)) * 3
    check("CRC-32 matches zlib", crc32(sample) == zlib.crc32(sample))
    check("CRC-16 matches binascii.crc_hqx", crc16(sample) == binascii.crc_hqx(sample, 0xFFFF))
    check("field has order 255", len(set(EXP[:255])) == 255 and EXP[255] == 1)
    check("alpha^8 reduces by 0x11D", alpha_power(8) == 0x1D)

    # encoder against division by the generator (x + 1)(x + a)
    generator = [1, 1 ^ alpha_power(1), alpha_power(1)]
    division_ok = True
    for seed in range(20):
        message = [(seed * 37 + 11 * i + i * i) & 0xFF for i in range(14)]
        remainder = message + [0, 0]
        for i in range(14):
            factor = remainder[i]
            for j in range(3):
                remainder[i + j] ^= gf_mul(factor, generator[j])
        division_ok &= rs_encode(message)[14:] == remainder[14:]
    check("parity equals the remainder by (x + 1)(x + a)", division_ok)

    # every single-symbol error corrected
    codeword = rs_encode(list(range(1, 15)))
    check("encoded codeword has zero syndromes", rs_syndromes(codeword) == (0, 0))
    single_ok = True
    for symbol in range(16):
        for value in range(1, 256):
            damaged = list(codeword)
            damaged[symbol] ^= value
            fixed, status = rs_decode(damaged)
            single_ok &= status == "corrected" and fixed == codeword
    check("every single-symbol error of 16 x 255 corrected", single_ok)

    # double errors
    outcomes = {"clean": 0, "corrected": 0, "uncorrectable": 0}
    for first in range(16):
        for second in range(first + 1, 16):
            for value in range(1, 256):
                damaged = list(codeword)
                damaged[first] ^= 0x37
                damaged[second] ^= value
                outcomes[rs_decode(damaged)[1]] += 1
    share = outcomes["corrected"] / sum(outcomes.values())
    print("     double errors: %d miscorrected, %d uncorrectable (%.1f%% miscorrected)"
          % (outcomes["corrected"], outcomes["uncorrectable"], 100 * share))
    check("double errors are never seen as clean", outcomes["clean"] == 0)
    check("some double errors miscorrect", outcomes["corrected"] > 0)

    # four-byte burst on one lane touches four codewords
    message = bytes(range(MESSAGE_BYTES))
    word = encode_word(message)
    burst_ok = True
    for lane in range(LANES):
        for start in range(13):
            damaged = xor_bytes(word, byte_mask(range(16 * lane + start, 16 * lane + start + 4), 0xE7))
            decoded, corrected, bad = decode_word(damaged)
            burst_ok &= decoded == message and not bad and len(corrected) == 4
    check("every four-byte burst in one lane corrected", burst_ok)

    # scrambler and the idle claim
    register = LFSR_SEEDS[0]
    period = 0
    while True:
        register = ((register << 1) | (((register >> 14) ^ (register >> 13)) & 1)) & 0x7FFF
        period += 1
        if register == LFSR_SEEDS[0]:
            break
    check("scrambler register has the maximal period 32767", period == 32767)
    # bits 0,1,0,1,1,1,0,0 worked by hand from 0x1A2B
    check("first keystream byte of lane 0 is 0x3A", KEYSTREAM[0][0] == 0x3A)
    header_bytes = (4, 6, 7, 8, 9)
    fixed_values = {4: KIND_VECTOR, 6: 0, 7: 0, 8: 0, 9: 0}
    check("scrambled kind and reserved bytes never equal the lane-0 idle byte",
          all(fixed_values[b] ^ KEYSTREAM[0][b] != idle_byte(0) for b in header_bytes))
    worst = build_frame(case_vector(3), case_tag(3), 3)[0]
    matches = [lane_matches(worst, lane) for lane in range(LANES)]
    print("     word 0 of case 3 matches the idle pattern in %s bytes per lane" % matches)
    check("word 0 of case 3 is one byte short of lane markers",
          matches[1] == 11 and matches[2] == 11 and not any(lane_markers(worst)))

    # count the fewest bytes by which any frame word can differ from idle
    fewest = []
    for w in range(FRAME_WORDS):
        target = xor_bytes(idle_word(), KEYSTREAM[w])
        mismatches = 0
        for cw in split_codewords(target):
            s0, s1 = rs_syndromes(cw)
            if s0 == 0 and s1 == 0:
                continue
            single = s0 != 0 and s1 != 0 and (LOG[s1] - LOG[s0]) % 255 <= 15
            mismatches += 1 if single else 2
        fewest.append(mismatches)
    print("     fewest bytes differing from idle, words 0 to 5: %s" % fewest)
    check("no frame word can match the idle pattern in 60 bytes", min(fewest) > 4)

    # a vector can raise a lane marker in word 0 (lanes 1 to 3 hold vector bytes)
    marker_vector = bytearray(VECTOR_BYTES)
    for j in range(16):
        marker_vector[4 + j] = idle_byte(1) ^ KEYSTREAM[0][16 + j]
    marker_word = build_frame(bytes(marker_vector), 0x1000, 0)[0]
    print("     note: vector bytes 4 to 19 = %s give word 0 lane markers %s"
          % (bytes(marker_vector[4:20]).hex(), lane_markers(marker_word)))

    # frame round trip
    vector = case_vector(5)
    frame = build_frame(vector, 0x12345678, 0x9A)
    result = decode_frame(frame)
    check("frame decodes to its vector, tag and sequence",
          result["outcome"] == OUTCOME_CORRECTED and result["vector"] == vector
          and result["tag"] == 0x12345678 and result["sequence"] == 0x9A)
    message = build_message(vector, 0x12345678, 0x9A)
    check("header check and frame CRC over the message",
          crc16(message[:10]) == int.from_bytes(message[10:12], "little")
          and crc32(message[:332]) == int.from_bytes(message[332:336], "little"))
    check("idle word is idle and carries four markers", is_idle(idle_word()) and all(lane_markers(idle_word())))

    # release schedule
    check("S(e) is SYNC_LOAD six edges after the pulse", schedule_count(106, 100, 0x500) == 0x500)
    edge = release_edge(0x1000, 0x20, 100, 0x500)
    check("release edge satisfies S(e1) + RX_OFFSET = tag",
          (schedule_count(edge, 100, 0x500) + 0x20) & 0xFFFFFFFF == 0x1000)
    base = release_edge(0x600, 0, 100, 0x500)
    results = playout([(base - 50, 0x600, True), (base - 50, 0x605, True), (base - 50, 0x60F, True),
                       (base + 40, 0x600, True), (base + 40, 0x600 + 400, True), (base + 40, 0, False)],
                      0, 100, 0x500)
    check("playout: release, busy drop, release, late, early, bad",
          [r[0] for r in results] == ["release", "late", "release", "late", "early", "bad"]
          and results[0][1] == base and results[2][1] == base + 15)

    # register decode at each slice count: the last slice answers, the first number beyond errs
    for slices in (6, 8):
        last = slices - 1
        beyond = first_target_beyond(slices)
        check("%d slices: slice %d decodes, slice %d gets the error response" % (slices, last, beyond),
              decode(last << 12 | 0x001, slices) == ("slice", last, 0x001)
              and decode(beyond << 12 | 0x001, slices) is None
              and decode(0x8000, slices) == ("spine", 0x000)
              and all(decode(target << 12, slices) is None for target in range(slices, 16) if target != 8))
    beat = response_beat(0x9000, 1, 0x12345678, 0xA5, 0, 8)
    check("error response to a write returns the data written with bit 49 set",
          beat == 0x12345678 | 0x9000 << 32 | 1 << 48 | 1 << 49 | 0xA5 << 56)

    print("%d passed, %d failed" % (count - len(failures), len(failures)))
    return not failures


def main():
    parser = argparse.ArgumentParser(description="Lynton-C2C reference model")
    commands = parser.add_subparsers(dest="command", required=True)
    test = commands.add_parser("selftest", help="known-answer checks")
    test.add_argument("--fault", choices=["crc32", "crc16", "count"],
                      help="run the checks with a wrong polynomial or a fixed slice count; they must fail")
    cases = commands.add_parser("cases", help="write the testbench case files")
    cases.add_argument("folder")
    arguments = parser.parse_args()
    if arguments.command == "selftest":
        return 0 if selftest(arguments.fault) else 1
    write_cases(arguments.folder)
    return 0


if __name__ == "__main__":
    sys.exit(main())
