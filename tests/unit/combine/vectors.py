#!/usr/bin/env python3
"""Vectors for the combine node and tree benches, with an exact integer reference."""

import argparse
import math
import random
import struct
import sys

OP_SUM, OP_MIN, OP_MAX, OP_AND, OP_OR, OP_XOR = range(6)
TYPE_UINT, TYPE_SINT, TYPE_FP64 = range(3)
MASK64 = (1 << 64) - 1
QNAN = 0x7FF8000000000000
POS_INF = 0x7FF0000000000000
NEG_INF = 0xFFF0000000000000
SIGN = 1 << 63


# Reference arithmetic

def fp_fields(bits):
    return bits >> 63, (bits >> 52) & 0x7FF, bits & ((1 << 52) - 1)


def is_nan(bits):
    _, exponent, fraction = fp_fields(bits)
    return exponent == 0x7FF and fraction != 0


def is_inf(bits):
    _, exponent, fraction = fp_fields(bits)
    return exponent == 0x7FF and fraction == 0


def scaled(bits):
    """Signed integer value of a finite binary64 in units of 2^-1074."""
    sign, exponent, fraction = fp_fields(bits)
    if exponent == 0:
        magnitude = fraction
    else:
        magnitude = (fraction | (1 << 52)) << (exponent - 1)
    return -magnitude if sign else magnitude


def round_scaled(value):
    """Round a nonzero integer in units of 2^-1074 to binary64, nearest even."""
    sign = 1 if value < 0 else 0
    magnitude = abs(value)
    length = magnitude.bit_length()
    if length <= 53:
        shift = 0
        significand = magnitude
    else:
        shift = length - 53
        significand = magnitude >> shift
        remainder = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and significand & 1):
            significand += 1
        if significand == 1 << 53:
            significand >>= 1
            shift += 1
    if significand < (1 << 52):
        return (sign << 63) | significand
    exponent = shift + 1
    if exponent >= 0x7FF:
        return (sign << 63) | POS_INF
    return (sign << 63) | (exponent << 52) | (significand - (1 << 52))


def fp_add(a, b):
    if is_nan(a) or is_nan(b):
        return QNAN
    if is_inf(a) and is_inf(b):
        return a if a == b else QNAN
    if is_inf(a):
        return a
    if is_inf(b):
        return b
    total = scaled(a) + scaled(b)
    if total == 0:
        return SIGN if (a >> 63) and (b >> 63) else 0
    return round_scaled(total)


def sum_case(a, b):
    """Rounding and result class of a binary64 sum, counted to show what the vectors reach."""
    result = fp_add(a, b)
    if is_nan(result):
        return 'nan'
    if is_inf(result):
        return 'overflow' if not (is_inf(a) or is_inf(b)) else 'inf'
    if result & ~SIGN == 0:
        return 'zero_negative' if result >> 63 else 'zero_positive'
    exact = scaled(a) + scaled(b)
    error = abs(exact) - abs(scaled(result))
    ulp = 1 << max(((result >> 52) & 0x7FF) - 1, 0)
    if error == 0:
        case = 'exact'
    elif 2 * abs(error) == ulp:
        case = 'tie_up' if error < 0 else 'tie_even'
    else:
        case = 'rounded_up' if error < 0 else 'rounded_down'
    if (result >> 52) & 0x7FF == 0:
        case += '_subnormal'
    return case


def fp_order_key(bits):
    if is_inf(bits):
        return (-1 if bits >> 63 else 1) << 2200, 0
    value = scaled(bits)
    negative_zero = value == 0 and bits >> 63
    return value, -1 if negative_zero else 0


def fp_min_max(a, b, take_max):
    if is_nan(a) or is_nan(b):
        return QNAN
    a_key = fp_order_key(a)
    b_key = fp_order_key(b)
    if take_max:
        return a if a_key >= b_key else b
    return a if a_key <= b_key else b


def signed(value):
    return value - (1 << 64) if value >> 63 else value


def combine(op, kind, a, b):
    if op == OP_AND:
        return a & b
    if op == OP_OR:
        return a | b
    if op == OP_XOR:
        return a ^ b
    if kind == TYPE_FP64:
        if op == OP_SUM:
            return fp_add(a, b)
        return fp_min_max(a, b, op == OP_MAX)
    if op == OP_SUM:
        return (a + b) & MASK64
    key = signed if kind == TYPE_SINT else (lambda value: value)
    if op == OP_MIN:
        return a if key(a) <= key(b) else b
    return a if key(a) >= key(b) else b


def identity(op, kind):
    if op == OP_SUM:
        return SIGN if kind == TYPE_FP64 else 0
    if op == OP_MIN:
        return {TYPE_FP64: POS_INF, TYPE_SINT: (1 << 63) - 1}.get(kind, MASK64)
    if op == OP_MAX:
        return {TYPE_FP64: NEG_INF, TYPE_SINT: SIGN}.get(kind, 0)
    if op == OP_AND:
        return MASK64
    return 0


def tree_fold(op, kind, leaves):
    """Pair in port order level by level; a last value without a partner passes on."""
    level = list(leaves)
    while len(level) > 1:
        paired = []
        for index in range(0, len(level) - 1, 2):
            paired.append(combine(op, kind, level[index], level[index + 1]))
        if len(level) % 2:
            paired.append(level[-1])
        level = paired
    return level[0]


def host_check(a, b, expected):
    """Compare the reference with the host's binary64 addition where it applies."""
    if is_nan(a) or is_nan(b) or is_nan(expected):
        return
    a_value = struct.unpack('<d', struct.pack('<Q', a))[0]
    b_value = struct.unpack('<d', struct.pack('<Q', b))[0]
    host = struct.unpack('<Q', struct.pack('<d', a_value + b_value))[0]
    if host != expected:
        sys.exit(f'reference and host differ: {a:016x} + {b:016x}: {expected:016x} {host:016x}')


# Operand sources

def pack_fp(sign, exponent, fraction):
    return (sign << 63) | (exponent << 52) | fraction


def random_normal(rng, low=1, high=0x7FE):
    return pack_fp(rng.getrandbits(1), rng.randint(low, high), rng.getrandbits(52))


def random_subnormal(rng):
    width = rng.randint(1, 52)
    return pack_fp(rng.getrandbits(1), 0, rng.getrandbits(width) | (1 << (width - 1)))


def float_bits(value):
    return struct.unpack('<Q', struct.pack('<d', value))[0]


def bits_float(bits):
    return struct.unpack('<d', struct.pack('<Q', bits))[0]


FINITE_SPECIALS = [
    0x0000000000000000, 0x8000000000000000,  # zeros
    0x0000000000000001, 0x8000000000000001,  # smallest subnormal
    0x000FFFFFFFFFFFFF, 0x800FFFFFFFFFFFFF,  # largest subnormal
    0x0010000000000000, 0x8010000000000000,  # smallest normal
    0x7FEFFFFFFFFFFFFF, 0xFFEFFFFFFFFFFFFF,  # largest finite
    0x7FEFFFFFFFFFFFFE, 0xFFEFFFFFFFFFFFFE,
    0x7C90000000000000, 0x7C8FFFFFFFFFFFFF,  # half an ulp of the largest finite, and just below
    0x3FF0000000000000, 0xBFF0000000000000,
    0x3FF0000000000001, 0x3CA0000000000000,  # half an ulp of 1
]

INF_NAN = [
    POS_INF, NEG_INF,
    QNAN, 0xFFF8000000000000, 0x7FF8000000000123,  # quiet NaNs
    0x7FF0000000000001, 0xFFF4000000000000, 0x7FF7FFFFFFFFFFFF,  # signalling NaNs
]

SPECIALS = FINITE_SPECIALS + INF_NAN


def fp_pairs(rng, count):
    """Yield (tag, a, b) for every class of FP64 operands."""
    for a in SPECIALS:
        for b in SPECIALS:
            yield 'special', a, b
    for _ in range(count):
        yield 'wide', random_normal(rng), random_normal(rng)
    for _ in range(count):
        a = random_normal(rng)
        exponent = (a >> 52) & 0x7FF
        other = min(0x7FE, max(1, exponent + rng.randint(-60, 60)))
        yield 'close', a, pack_fp(rng.getrandbits(1), other, rng.getrandbits(52))
    for _ in range(count):
        a = random_normal(rng)
        low_bits = rng.choice([1, 2, 3, 8, 20, 40, 52])
        b = (a ^ SIGN ^ rng.getrandbits(low_bits)) & MASK64
        if rng.random() < 0.3:
            b = (b + rng.choice([1, -1])) & MASK64
            if is_nan(b) or is_inf(b):
                b = a ^ SIGN
        yield 'cancel', a, b
    for _ in range(count):
        # A half, quarter or three quarters of an ulp, with or without a sticky tail
        a = random_normal(rng, 60, 0x7FD)
        ulp = math.ulp(bits_float(a))
        part = rng.choice([0.5, 0.25, 0.75, 0.5 * (1 + 2 ** -52), 0.5 * (1 - 2 ** -53), 1.5, 0.125])
        tail = float_bits(ulp * part) ^ (rng.getrandbits(1) << 63)
        if rng.random() < 0.5:
            yield 'round', a, tail
        else:
            yield 'round', tail, a
    for _ in range(count):
        choice = rng.randrange(4)
        if choice == 0:
            yield 'subnormal', random_subnormal(rng), random_subnormal(rng)
        elif choice == 1:
            yield 'subnormal', random_subnormal(rng), random_normal(rng, 1, 60)
        elif choice == 2:
            a = random_normal(rng, 1, 3)
            yield 'subnormal', a, (a ^ SIGN ^ rng.getrandbits(rng.randint(1, 52))) & MASK64
        else:
            yield 'subnormal', random_normal(rng, 1, 2), random_subnormal(rng)
    for _ in range(count // 4):
        sign = rng.getrandbits(1)
        a = pack_fp(sign, rng.choice([0x7FD, 0x7FE, 0x7FE]), rng.getrandbits(52))
        b_exponent = rng.choice([0x7FD, 0x7FE, rng.randint(0x7C8, 0x7FE)])
        b = pack_fp(sign ^ (rng.random() < 0.1), b_exponent, rng.getrandbits(52))
        yield 'overflow', a, b
    for _ in range(count // 4):
        finite = rng.choice([random_normal(rng), random_subnormal(rng), 0, SIGN])
        special = rng.choice(INF_NAN)
        pair = (finite, special) if rng.random() < 0.5 else (special, finite)
        yield 'inf_nan', pair[0], pair[1]
    for _ in range(count):
        # The smaller operand's lowest one lands just below, at or just above the
        # alignment distance, where the sticky bit starts to count. Half of them are
        # differences that lose a leading bit, so the round bit becomes the guard.
        shift = rng.choice([2, 2, 3, rng.randint(2, 56)])
        trailing = min(52, max(0, shift - 2 + rng.choice([-1, 0, 1])))
        fraction = ((rng.getrandbits(52) << trailing) | (1 << trailing)) & ((1 << 52) - 1)
        sign = rng.getrandbits(1)
        if rng.random() < 0.5:
            a = pack_fp(sign, rng.randint(70, 0x7F0), rng.getrandbits(50))
            fraction |= 3 << 50
            sign ^= 1
        else:
            a = random_normal(rng, 70, 0x7F0)
            sign = rng.getrandbits(1)
        b = pack_fp(sign, ((a >> 52) & 0x7FF) - shift, fraction)
        pair = (a, b) if rng.random() < 0.5 else (b, a)
        yield 'sticky', pair[0], pair[1]
    for _ in range(count // 4):
        zero = rng.choice([0, SIGN])
        other = rng.choice([0, SIGN, random_normal(rng), random_subnormal(rng)])
        yield 'zero', zero, other


INT_EDGES = [0, 1, 2, MASK64, MASK64 - 1, SIGN, SIGN - 1, SIGN + 1, 0x00000000FFFFFFFF, 0xFFFFFFFF00000000]


def int_pairs(rng, count):
    for a in INT_EDGES:
        for b in INT_EDGES:
            yield 'int_edge', a, b
    for _ in range(count):
        yield 'int_random', rng.getrandbits(64), rng.getrandbits(64)
    for _ in range(count // 4):
        a = rng.getrandbits(64)
        yield 'int_near', a, (a + rng.randint(-2, 2)) & MASK64


# Files

TAGS = ['special', 'wide', 'close', 'cancel', 'round', 'subnormal', 'overflow', 'inf_nan', 'zero',
        'int_edge', 'int_random', 'int_near', 'bitwise', 'tree', 'sticky']


def node_vectors(rng, count):
    vectors = []
    cases = {}
    for tag, a, b in fp_pairs(rng, count):
        case = sum_case(a, b)
        cases[case] = cases.get(case, 0) + 1
        for op in (OP_SUM, OP_MIN, OP_MAX):
            expected = combine(op, TYPE_FP64, a, b)
            if op == OP_SUM:
                host_check(a, b, expected)
            vectors.append((tag, op, TYPE_FP64, a, b, expected))
        if rng.random() < 0.05:
            op = rng.choice([OP_AND, OP_OR, OP_XOR])
            vectors.append(('bitwise', op, TYPE_FP64, a, b, combine(op, TYPE_FP64, a, b)))
    for tag, a, b in int_pairs(rng, count):
        for kind in (TYPE_UINT, TYPE_SINT):
            for op in (OP_SUM, OP_MIN, OP_MAX, OP_AND, OP_OR, OP_XOR):
                vectors.append((tag, op, kind, a, b, combine(op, kind, a, b)))
    rng.shuffle(vectors)
    print('sums ' + ' '.join(f'{case}={cases[case]}' for case in sorted(cases)))
    return vectors


def tree_operand(rng, op, kind):
    if kind != TYPE_FP64:
        return rng.choice([rng.getrandbits(64), rng.choice(INT_EDGES), rng.getrandbits(8)])
    draw = rng.random()
    if draw < 0.05:
        return rng.choice(SPECIALS)
    if draw < 0.15:
        return random_subnormal(rng)
    # Near exponents make the folding order visible in the rounding
    return pack_fp(rng.getrandbits(1), rng.randint(0x3F0, 0x410), rng.getrandbits(52))


def tree_vectors(rng, leaves, count):
    vectors = []
    for _ in range(count):
        op = rng.randrange(6)
        kind = rng.randrange(3)
        data = [tree_operand(rng, op, kind) for _ in range(leaves)]
        # Unused leaves carry the identity, as the leaf select gives them
        used = rng.randint(1, leaves)
        if rng.random() < 0.3:
            data = data[:used] + [identity(op, kind)] * (leaves - used)
        errors = [int(rng.random() < 0.05) for _ in range(leaves)]
        vectors.append((op, kind, data, errors, tree_fold(op, kind, data), int(any(errors))))
    return vectors


def write_node(path, vectors, rng):
    with open(path, 'w') as out:
        for tag, op, kind, a, b, expected in vectors:
            errors = rng.getrandbits(2) if rng.random() < 0.1 else 0
            out.write(f'{TAGS.index(tag):02x}{op:x}{kind:x}{errors:x}{a:016x}{b:016x}{expected:016x}\n')


def write_tree(path, leaves, vectors):
    with open(path, 'w') as out:
        for op, kind, data, errors, expected, error in vectors:
            leaf_words = ''.join(f'{word:016x}' for word in reversed(data))
            error_bits = sum(bit << index for index, bit in enumerate(errors))
            out.write(f'{op:x}{kind:x}{error_bits:02x}{error:x}{leaf_words}{expected:016x}\n')


def self_test():
    """Known sums that the reference must give before any vector is written."""
    cases = [
        (0x3FF0000000000000, 0x3CA0000000000000, 0x3FF0000000000000),  # 1 + half ulp, tie to even
        (0x3FF0000000000001, 0x3CA0000000000000, 0x3FF0000000000002),  # odd, tie rounds up
        (0x7FEFFFFFFFFFFFFF, 0x7C90000000000000, POS_INF),
        (0x7FEFFFFFFFFFFFFF, 0x7C8FFFFFFFFFFFFF, 0x7FEFFFFFFFFFFFFF),
        (0x0010000000000000, 0x8000000000000001, 0x000FFFFFFFFFFFFF),
        (0x0000000000000001, 0x0000000000000001, 0x0000000000000002),
        (0x3FF0000000000000, 0xBFF0000000000000, 0x0000000000000000),
        (0x8000000000000000, 0x8000000000000000, 0x8000000000000000),
        (0x8000000000000000, 0x0000000000000000, 0x0000000000000000),
        (POS_INF, NEG_INF, QNAN),
        (0x7FF0000000000001, 0x3FF0000000000000, QNAN),
    ]
    for a, b, expected in cases:
        if fp_add(a, b) != expected:
            sys.exit(f'reference self-test: {a:016x} + {b:016x} gives {fp_add(a, b):016x}')
    if fp_min_max(0x8000000000000000, 0, False) != SIGN or fp_min_max(SIGN, 0, True) != 0:
        sys.exit('reference self-test: signed zeros')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('folder')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--count', type=int, default=400)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    self_test()

    vectors = node_vectors(rng, args.count)
    write_node(f'{args.folder}/node.hex', vectors, rng)
    counts = {}
    for vector in vectors:
        counts[vector[0]] = counts.get(vector[0], 0) + 1
    print(f'node.hex {len(vectors)} ' + ' '.join(f'{tag}={counts[tag]}' for tag in TAGS if tag in counts))

    for leaves in (4, 5, 6):
        vectors = tree_vectors(rng, leaves, 8 * args.count)
        write_tree(f'{args.folder}/tree{leaves}.hex', leaves, vectors)
        print(f'tree{leaves}.hex {len(vectors)}')


if __name__ == '__main__':
    main()
