# ============================================================================
# coding.py : CRC, Reed-Solomon, convolutional code, interleaver
# ============================================================================

import numpy as np


# ----------------------------------------------------------------------------
# Header CRC
# ----------------------------------------------------------------------------

def crc16(data):
    crc = 0xFFFF
    for byte in data:
        crc ^= byte << 8
        for _ in range(8):
            crc = ((crc << 1) ^ 0x1021) if crc & 0x8000 else crc << 1
            crc &= 0xFFFF
    return crc


# ----------------------------------------------------------------------------
# GF(256) with x^8 + x^4 + x^3 + x^2 + 1
# ----------------------------------------------------------------------------

GF_EXP = [0] * 512
GF_LOG = [0] * 256
_value = 1
for _power in range(255):
    GF_EXP[_power] = _value
    GF_LOG[_value] = _power
    _value <<= 1
    if _value & 0x100:
        _value ^= 0x11D
for _power in range(255, 512):
    GF_EXP[_power] = GF_EXP[_power - 255]


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return GF_EXP[GF_LOG[a] + GF_LOG[b]]


def gf_div(a, b):
    if b == 0:
        raise ZeroDivisionError("GF(256) division by zero")
    if a == 0:
        return 0
    return GF_EXP[(GF_LOG[a] - GF_LOG[b]) % 255]


def gf_pow(power):
    return GF_EXP[power % 255]


def poly_eval(poly, x):
    # poly[0] is the constant term
    result = 0
    for coefficient in reversed(poly):
        result = gf_mul(result, x) ^ coefficient
    return result


# ----------------------------------------------------------------------------
# Reed-Solomon, systematic and shortened
# ----------------------------------------------------------------------------

RS_PARITY = {0: 0, 1: 16, 2: 8}


def rs_generator(parity):
    # highest power first
    generator = [1]
    for i in range(1, parity + 1):
        root = gf_pow(i)
        product = generator + [0]
        for k in range(len(generator)):
            product[k + 1] ^= gf_mul(generator[k], root)
        generator = product
    return generator


def rs_encode(message, parity):
    if parity == 0:
        return list(message)
    generator = rs_generator(parity)
    remainder = [0] * parity
    for byte in message:
        feedback = byte ^ remainder[0]
        remainder = remainder[1:] + [0]
        if feedback:
            for k in range(parity):
                remainder[k] ^= gf_mul(generator[k + 1], feedback)
    return list(message) + remainder


class RsResult:
    def __init__(self, codeword, status, corrected, positions):
        self.codeword = codeword
        self.status = status          # "ok", "corrected" or "failed"
        self.corrected = corrected
        self.positions = positions
        self.locator_degree = 0
        self.roots_all_field = 0


def rs_decode(received, parity):
    length = len(received)
    received = list(received)

    # syndromes S_i = r(alpha^i), i = 1..2t; byte 0 has power length-1
    syndromes = []
    for i in range(1, parity + 1):
        value = 0
        x = gf_pow(i)
        for byte in received:
            value = gf_mul(value, x) ^ byte
        syndromes.append(value)
    if not any(syndromes):
        return RsResult(received, "ok", 0, [])

    # Berlekamp-Massey, locator with constant term first
    locator = [1]
    previous = [1]
    degree = 0
    shift = 1
    last_discrepancy = 1
    for n in range(parity):
        discrepancy = syndromes[n]
        for k in range(1, degree + 1):
            if k < len(locator):
                discrepancy ^= gf_mul(locator[k], syndromes[n - k])
        if discrepancy == 0:
            shift += 1
            continue
        scale = gf_div(discrepancy, last_discrepancy)
        update = [0] * shift + [gf_mul(scale, c) for c in previous]
        size = max(len(locator), len(update))
        new_locator = [(locator[k] if k < len(locator) else 0) ^
                       (update[k] if k < len(update) else 0) for k in range(size)]
        if 2 * degree <= n:
            previous = locator
            degree = n + 1 - degree
            last_discrepancy = discrepancy
            shift = 1
        else:
            shift += 1
        locator = new_locator
    while len(locator) > 1 and locator[-1] == 0:
        locator.pop()
    locator_degree = len(locator) - 1

    # Chien search over every field position, then the codeword positions
    roots_all = [e for e in range(255) if poly_eval(locator, gf_pow(-e)) == 0]
    positions = [length - 1 - e for e in roots_all if e < length]
    result = RsResult(received, "failed", 0, [])
    result.locator_degree = locator_degree
    result.roots_all_field = len(roots_all)
    if locator_degree > parity // 2 or len(positions) != locator_degree \
            or len(roots_all) != locator_degree:
        return result

    # Forney, first consecutive root alpha^1
    syndrome_poly = syndromes
    evaluator = [0] * parity
    for i, s in enumerate(syndrome_poly):
        for k, c in enumerate(locator):
            if i + k < parity:
                evaluator[i + k] ^= gf_mul(s, c)
    derivative = [locator[k] if k % 2 == 1 else 0 for k in range(1, len(locator))]
    corrected = list(received)
    for position in positions:
        inverse = gf_pow(-(length - 1 - position))
        value = gf_div(poly_eval(evaluator, inverse), poly_eval(derivative, inverse))
        if value == 0:
            return result
        corrected[position] ^= value

    # a decoder result must be a codeword
    for i in range(1, parity + 1):
        x = gf_pow(i)
        value = 0
        for byte in corrected:
            value = gf_mul(value, x) ^ byte
        if value:
            return result
    result = RsResult(corrected, "corrected", len(positions), sorted(positions))
    result.locator_degree = locator_degree
    result.roots_all_field = len(roots_all)
    return result


# ----------------------------------------------------------------------------
# Convolutional code K=7 (171, 133 octal)
# ----------------------------------------------------------------------------

def _parity(value):
    return bin(value).count("1") & 1


CONV_OUT = [(_parity(v & 0o171), _parity(v & 0o133)) for v in range(128)]


def bytes_to_bits(data):
    bits = []
    for byte in data:
        for k in range(7, -1, -1):
            bits.append((byte >> k) & 1)
    return bits


def bits_to_bytes(bits):
    out = []
    for k in range(0, len(bits) - len(bits) % 8, 8):
        value = 0
        for bit in bits[k:k + 8]:
            value = (value << 1) | bit
        out.append(value)
    return out


def conv_encode(data):
    bits = bytes_to_bits(data) + [0] * 6
    state = 0
    coded = []
    for bit in bits:
        v = (bit << 6) | state
        coded.extend(CONV_OUT[v])
        state = v >> 1
    return coded


def coded_length(block_bytes):
    return 2 * (8 * block_bytes + 6)


# Viterbi tables: next state ns has predecessors ((ns & 31) << 1) | b
_NEXT = np.arange(64)
_PRED = np.stack([((_NEXT & 31) << 1) | b for b in (0, 1)])
_V = np.stack([((_NEXT >> 5) << 6) | _PRED[b] for b in (0, 1)])
_C0 = np.array([[CONV_OUT[v][0] for v in row] for row in _V])
_C1 = np.array([[CONV_OUT[v][1] for v in row] for row in _V])


def branch_metric(h0, h1, s0, s1):
    return (max(-s0, 0) if h0 else max(s0, 0)) + (max(-s1, 0) if h1 else max(s1, 0))


def viterbi_decisions(soft, block_bytes, prefer_upper=False):
    """Forward pass: survivor decisions of every step and the final metrics."""
    steps = 8 * block_bytes + 6
    soft = np.asarray(soft[:2 * steps], dtype=np.int64).reshape(steps, 2)
    big = 1 << 40
    metric = np.full(64, big, dtype=np.int64)
    metric[0] = 0
    decisions = np.zeros((steps, 64), dtype=np.int8)
    for t in range(steps):
        s0, s1 = int(soft[t, 0]), int(soft[t, 1])
        table = np.array([[branch_metric(h0, h1, s0, s1) for h1 in (0, 1)] for h0 in (0, 1)])
        candidate = metric[_PRED] + table[_C0, _C1]
        if prefer_upper:
            choice = (candidate[1] <= candidate[0]).astype(np.int8)
        else:
            choice = (candidate[1] < candidate[0]).astype(np.int8)
        decisions[t] = choice
        metric = np.where(choice == 1, candidate[1], candidate[0])
    return decisions, metric


def viterbi_decode(soft, block_bytes, prefer_upper=False):
    """Terminated decode of combined soft values (positive means 1).

    prefer_upper picks the other predecessor on equal metrics, so that two
    decodes show whether a tie decided the result.
    """
    steps = 8 * block_bytes + 6
    decisions, metric = viterbi_decisions(soft, block_bytes, prefer_upper)
    state = 0
    bits = [0] * steps
    for t in range(steps - 1, -1, -1):
        bits[t] = state >> 5
        state = ((state & 31) << 1) | int(decisions[t, state])
    return bits_to_bytes(bits[:8 * block_bytes]), int(metric[0])


def unmerged_steps(soft, block_bytes, depth):
    """Steps whose bit still differs between the survivors of the 64 states
    depth steps later, where a traceback of that depth may go astray."""
    steps = 8 * block_bytes + 6
    decisions, _ = viterbi_decisions(soft, block_bytes)
    unmerged = []
    for first in range(steps - depth):
        states = np.arange(64)
        for t in range(first + depth - 1, first, -1):
            states = ((states & 31) << 1) | decisions[t, states]
        if np.any((states >> 5) != (states[0] >> 5)):
            unmerged.append(first)
    return unmerged


# ----------------------------------------------------------------------------
# Repetition and 2-D interleaver
# ----------------------------------------------------------------------------

def interleave(coded, reps, symbols, per_symbol):
    """Bit of each position of each symbol; the stream is cut at R*C."""
    total = symbols * per_symbol
    stream = [bit for bit in coded for _ in range(reps)]
    stream = (stream + [0] * total)[:total]
    table = [[0] * per_symbol for _ in range(symbols)]
    for n in range(total):
        r = n % symbols
        p = ((n // symbols) + r) % per_symbol
        table[r][p] = stream[n]
    return table


def deinterleave_combine(values, reps, symbols, per_symbol, needed_coded):
    """Combined soft value of each coded bit from values in arrival order."""
    combined = []
    for k in range(needed_coded):
        total = 0
        for i in range(reps):
            n = k * reps + i
            r = n % symbols
            p = ((n // symbols) + r) % per_symbol
            total += values[r * per_symbol + p]
        combined.append(max(-7, min(7, total)))
    return combined
