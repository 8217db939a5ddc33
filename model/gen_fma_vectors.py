#!/usr/bin/env python3
# line = {op 2, neg_product 1, abs_b 1, a 32, b 32, c 32, p_in 61, result 32, zero_exact 1, p_out 61} = 255 bits, 64 hex digits
import argparse
import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from rtu_fp import (
    NEGATIVE_ZERO,
    ONE,
    OP_FMA,
    OP_FX,
    OP_XP,
    POSITIVE_ZERO,
    float_to_bits,
    fma_unit,
)

FIELDS = (
    ("op", 2),
    ("neg_product", 1),
    ("abs_b", 1),
    ("a", 32),
    ("b", 32),
    ("c", 32),
    ("p_in", 61),
    ("result", 32),
    ("zero_exact", 1),
    ("p_out", 61),
)
LINE_BITS = sum(width for _, width in FIELDS)
LINE_DIGITS = (LINE_BITS + 3) // 4

POSITIVE_INF = 0x7F800000
NEGATIVE_INF = 0xFF800000


def pack_line(values):
    word = 0
    for name, width in FIELDS:
        value = values[name]
        assert 0 <= value < (1 << width), (name, value)
        word = (word << width) | value
    return f"{word:0{LINE_DIGITS}x}"


class VectorSet:
    def __init__(self, seed):
        self.random = random.Random(seed)
        self.lines = []
        self.counts = {OP_FMA: 0, OP_XP: 0, OP_FX: 0}

    def add(self, op, a, b, c=POSITIVE_ZERO, p_in=0, neg_product=0, abs_b=0):
        if op != OP_FX:
            p_in = 0
        if op != OP_FMA:
            c = POSITIVE_ZERO
        result, zero_exact, p_out = fma_unit(op, neg_product, abs_b, a, b, c, p_in)
        self.lines.append(pack_line({
            "op": op,
            "neg_product": neg_product,
            "abs_b": abs_b,
            "a": a,
            "b": b,
            "c": c,
            "p_in": p_in,
            "result": result,
            "zero_exact": zero_exact,
            "p_out": p_out,
        }))
        self.counts[op] += 1
        return result, zero_exact, p_out

    def add_fx(self, a, b, xa, xb, neg_product=0, abs_b=0, x_negate=0):
        p_in = self.add(OP_XP, xa, xb, neg_product=x_negate)[2]
        self.add(OP_FX, a, b, p_in=p_in, neg_product=neg_product, abs_b=abs_b)

    def bit(self):
        return self.random.getrandbits(1)

    def normal(self, low=1, high=254, sign=None):
        if sign is None:
            sign = self.bit()
        field = self.random.randint(low, high)
        return (sign << 31) | (field << 23) | self.random.getrandbits(23)

    def near(self, exponent, sign=None):
        return self.normal(exponent + 127 - 1, exponent + 127 + 1, sign)

    def flags(self):
        return self.bit(), int(self.random.random() < 0.15)


def fp32(value):
    try:
        return float_to_bits(value)
    except OverflowError:
        return POSITIVE_INF if value > 0 else NEGATIVE_INF


def to_float(bits):
    sign = -1.0 if bits >> 31 else 1.0
    field = (bits >> 23) & 0xFF
    if field == 0:
        return 0.0 * sign
    if field == 0xFF:
        return sign * math.inf if bits & 0x7FFFFF == 0 else math.nan
    return sign * math.ldexp((1 << 23) | (bits & 0x7FFFFF), field - 150)


def signed_product(a, b, neg_product, abs_b):
    value = to_float(a) * to_float(b & 0x7FFFFFFF if abs_b else b)
    return -value if neg_product else value


def random_normals(vectors, count):
    for _ in range(count):
        neg_product, abs_b = vectors.flags()
        a = vectors.normal(100, 154)
        b = vectors.normal(100, 154)
        kind = vectors.random.randrange(3)
        if kind == OP_FMA:
            vectors.add(OP_FMA, a, b, vectors.normal(90, 164), neg_product=neg_product, abs_b=abs_b)
        elif kind == OP_XP:
            vectors.add(OP_XP, vectors.normal(), vectors.normal(), neg_product=neg_product, abs_b=abs_b)
        else:
            vectors.add_fx(a, b, vectors.normal(100, 154), vectors.normal(100, 154), neg_product, abs_b, vectors.bit())


def exponent_spreads(vectors, count):
    for _ in range(count):
        neg_product, abs_b = vectors.flags()
        a = vectors.normal(60, 194)
        b = vectors.normal(60, 194)
        product_field = ((a >> 23) & 0xFF) + ((b >> 23) & 0xFF) - 127
        offset = vectors.random.choice([-60, -49, -48, -26, -25, -24, -2, -1, 0, 1, 2, 24, 25, 26, 48, 49, 60])
        offset += vectors.random.randint(-3, 3)
        field = min(max(product_field + offset, 1), 254)
        if vectors.bit():
            vectors.add(OP_FMA, a, b, vectors.normal(field, field), neg_product=neg_product, abs_b=abs_b)
        else:
            xa = vectors.normal(field, field)
            xb = vectors.normal(127, 127)
            vectors.add_fx(a, b, xa, xb, neg_product, abs_b, vectors.bit())


def near_cancellation(vectors, count):
    for _ in range(count):
        neg_product, abs_b = vectors.flags()
        a = vectors.normal(90, 164)
        b = vectors.normal(90, 164)
        product = signed_product(a, b, neg_product, abs_b)
        tweak = vectors.random.choice([0, 0, 1, -1, 2, -2, vectors.random.randint(-1000, 1000)])
        if vectors.bit():
            c = fp32(-product)
            c = (c & 0x80000000) | ((c & 0x7FFFFFFF) + tweak)
            vectors.add(OP_FMA, a, b, c, neg_product=neg_product, abs_b=abs_b)
        else:
            xb = vectors.normal(110, 144)
            xa = fp32(-product / to_float(xb))
            xa = (xa & 0x80000000) | ((xa & 0x7FFFFFFF) + tweak)
            vectors.add_fx(a, b, xa, xb, neg_product, abs_b)


def ties(vectors, count):
    for _ in range(count):
        neg_product = vectors.bit()
        odd = 2 * vectors.random.randrange(1 << vectors.random.choice([0, 1, 4, 12, 22])) + 1
        field = vectors.random.choice([vectors.random.randint(60, 194), vectors.random.randint(1, 8), vectors.random.randint(250, 254)])
        c = vectors.normal(field, field)
        if vectors.random.random() < 0.2:
            c |= 0x7FFFFF
        # product = odd * ulp(c) / 2, so its lowest set bit is the rounding bit
        half_ulp_exponent = field - 150 - 1
        a = fp32(float(odd))
        scale = half_ulp_exponent
        if scale < -126:
            a = fp32(math.ldexp(float(odd), -40))
            scale += 40
        b = fp32(math.ldexp(1.0, scale)) | (vectors.bit() << 31)
        if vectors.bit():
            vectors.add(OP_FMA, a, b, c, neg_product=neg_product)
        else:
            vectors.add_fx(a, b, c, ONE, neg_product)


def results_near(vectors, count, exponent):
    for _ in range(count):
        neg_product, abs_b = vectors.flags()
        target = math.ldexp(vectors.random.uniform(0.5, 2.0), exponent) * (1 if vectors.bit() else -1)
        if exponent < 0:
            a = vectors.normal(127 + exponent // 2 + 4, 127 + exponent // 2 + 8)
            b = vectors.normal(127 + exponent // 2 + 4, 127 + exponent // 2 + 8)
        else:
            a = vectors.normal(127 + exponent // 2 - 2, 127 + exponent // 2)
            b = vectors.normal(127 + exponent // 2 - 2, 127 + exponent // 2)
        product = signed_product(a, b, neg_product, abs_b)
        rest = target - product
        if vectors.bit():
            vectors.add(OP_FMA, a, b, fp32(rest), neg_product=neg_product, abs_b=abs_b)
        else:
            xb = vectors.normal(120, 134)
            vectors.add_fx(a, b, fp32(rest / to_float(xb)), xb, neg_product, abs_b)


def products_near(vectors, count):
    for _ in range(count):
        neg_product, abs_b = vectors.flags()
        exponent = vectors.random.choice([-126, 126, -130, 130, -127, 127, -125, 128, -131, 129])
        target = math.ldexp(vectors.random.uniform(1.0, 2.0), exponent)
        a = vectors.normal(127 + exponent // 2 - 20, 127 + exponent // 2 + 20)
        b = fp32(target / to_float(a)) | (vectors.bit() << 31)
        if ((b >> 23) & 0xFF) in (0, 0xFF):
            continue
        choice = vectors.random.randrange(4)
        if choice == 0:
            vectors.add(OP_FMA, a, b, NEGATIVE_ZERO, neg_product=neg_product, abs_b=abs_b)
        elif choice == 1:
            vectors.add(OP_XP, a, b, neg_product=neg_product, abs_b=abs_b)
        elif choice == 2:
            product = signed_product(a, b, 0, 0)
            fa = vectors.normal(127 + exponent // 2 - 3, 127 + exponent // 2 + 3)
            fb = fp32(-product * vectors.random.uniform(0.5, 1.5) / to_float(fa))
            if ((fb >> 23) & 0xFF) in (0, 0xFF):
                continue
            vectors.add_fx(fa, fb, a, b, 0, 0, 0)
        else:
            vectors.add_fx(vectors.near(exponent // 2), vectors.near(exponent // 2), a, b, neg_product, abs_b, vectors.bit())


def subnormal(vectors):
    return (vectors.bit() << 31) | vectors.random.randrange(1, 1 << 23)


def subnormal_inputs(vectors, count):
    for _ in range(count):
        neg_product, abs_b = vectors.flags()
        values = [vectors.normal(100, 154), vectors.normal(100, 154), vectors.normal(100, 154)]
        for index in vectors.random.sample(range(3), vectors.random.randint(1, 3)):
            values[index] = subnormal(vectors)
        a, b, c = values
        choice = vectors.random.randrange(3)
        if choice == 0:
            vectors.add(OP_FMA, a, b, c, neg_product=neg_product, abs_b=abs_b)
        elif choice == 1:
            vectors.add(OP_XP, a, b, neg_product=neg_product, abs_b=abs_b)
        else:
            vectors.add_fx(a, b, c, vectors.normal(100, 154) if vectors.bit() else subnormal(vectors), neg_product, abs_b)


def signed_zeros(vectors):
    zeros = [POSITIVE_ZERO, NEGATIVE_ZERO, 0x00000001, 0x80400000]
    for a in zeros + [ONE, 0xBF800000]:
        for b in zeros + [ONE, 0xC0000000]:
            for neg_product in (0, 1):
                for abs_b in (0, 1):
                    for c in zeros[:2] + [0x3F800000]:
                        vectors.add(OP_FMA, a, b, c, neg_product=neg_product, abs_b=abs_b)
                    vectors.add(OP_XP, a, b, neg_product=neg_product, abs_b=abs_b)
                    for xa in zeros[:2]:
                        for x_negate in (0, 1):
                            vectors.add_fx(a, b, xa, ONE, neg_product, abs_b, x_negate)


def specials(vectors, count):
    nans = [0x7FC00000, 0xFFC00000, 0x7F800001, 0xFFFFFFFF, 0x7FA5A5A5]
    values = nans + [POSITIVE_INF, NEGATIVE_INF, POSITIVE_ZERO, NEGATIVE_ZERO, 0x00000010, ONE, 0x7F7FFFFF, 0x00800000]
    for _ in range(count):
        neg_product, abs_b = vectors.flags()
        a, b, c, xa, xb = (vectors.random.choice(values) if vectors.random.random() < 0.6 else vectors.normal() for _ in range(5))
        choice = vectors.random.randrange(3)
        if choice == 0:
            vectors.add(OP_FMA, a, b, c, neg_product=neg_product, abs_b=abs_b)
        elif choice == 1:
            vectors.add(OP_XP, a, b, neg_product=neg_product, abs_b=abs_b)
        else:
            vectors.add_fx(a, b, xa, xb, neg_product, abs_b, vectors.bit())

    # inf - inf in both forms
    vectors.add(OP_FMA, POSITIVE_INF, ONE, POSITIVE_INF, neg_product=1)
    vectors.add(OP_FMA, POSITIVE_INF, ONE, NEGATIVE_INF)
    vectors.add_fx(POSITIVE_INF, ONE, NEGATIVE_INF, ONE)
    vectors.add_fx(POSITIVE_INF, ONE, POSITIVE_INF, ONE, 1)
    vectors.add_fx(0x7F7FFFFF, 0x7F7FFFFF, NEGATIVE_INF, ONE)

    # finite products that overflow FP32 but not P
    vectors.add_fx(0x7F7FFFFF, 0x7F7FFFFF, 0x7F7FFFFF, 0x7F7FFFFF, 1)
    vectors.add_fx(0x60000000, 0x60000000, 0x60000000, 0x5F800000, 1)
    vectors.add_fx(0x00800000, 0x00800000, 0x00800000, 0x00800001, 1)


def design_review_r3(vectors):
    cx = 0x1FC00000
    by = 0x20000000
    cy = 0x9FC00000
    bx = 0x20000000
    for sign_flip in (0, 0x80000000):
        p_u = vectors.add(OP_XP, cx ^ sign_flip, by)[2]
        result = vectors.add(OP_FX, cy ^ sign_flip, bx, p_in=p_u, neg_product=1)[0]
        assert result & 0x7FFFFFFF == 0x00C00000, hex(result)
        p_u = vectors.add(OP_XP, by, cx ^ sign_flip)[2]
        vectors.add(OP_FX, bx, cy ^ sign_flip, p_in=p_u, neg_product=1)
    vectors.add(OP_FMA, cx, by, NEGATIVE_ZERO)
    vectors.add(OP_FMA, 0x5F000000, 0x5F000000, NEGATIVE_ZERO)
    vectors.add_fx(0x60000000, 0x60000000, 0x60000000, 0x60000000, 1)
    vectors.add_fx(0x60000000, 0x60000000, 0x60000000, 0x5FFFFFFF, 1)


def build(seed):
    vectors = VectorSet(seed)
    design_review_r3(vectors)
    signed_zeros(vectors)
    random_normals(vectors, 3000)
    exponent_spreads(vectors, 1600)
    near_cancellation(vectors, 2000)
    ties(vectors, 1800)
    results_near(vectors, 900, -126)
    results_near(vectors, 300, -125)
    results_near(vectors, 900, 127)
    results_near(vectors, 300, 126)
    products_near(vectors, 1600)
    subnormal_inputs(vectors, 800)
    specials(vectors, 900)
    return vectors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--output", default=str(Path(__file__).resolve().parent.parent / "tests" / "cases" / "fma_vectors.hex"))
    arguments = parser.parse_args()

    vectors = build(arguments.seed)
    output = Path(arguments.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("\n".join(vectors.lines) + "\n")
    print(f"{len(vectors.lines)} vectors (fma {vectors.counts[OP_FMA]}, xp {vectors.counts[OP_XP]}, fx {vectors.counts[OP_FX]}) in {output}")


if __name__ == "__main__":
    main()
