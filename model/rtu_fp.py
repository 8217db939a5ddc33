import struct
from dataclasses import dataclass

OP_FMA = 0
OP_XP = 1
OP_FX = 2

CANONICAL_NAN = 0x7FC00000
POSITIVE_ZERO = 0x00000000
NEGATIVE_ZERO = 0x80000000
ONE = 0x3F800000

P_NAN_BIT = 60
P_INF_BIT = 59
P_SIGN_BIT = 58
P_EXPONENT_SHIFT = 48
P_SIG_BITS = 48


@dataclass(frozen=True)
class Term:
    # kind is "nan", "inf" or "finite"; a finite term is (-1)^sign * magnitude * 2^exponent
    kind: str
    sign: int = 0
    magnitude: int = 0
    exponent: int = 0


def float_to_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def bits_to_float(bits):
    return struct.unpack("<f", struct.pack("<I", bits & 0xFFFFFFFF))[0]


def sign_bit(bits):
    return (bits >> 31) & 1


def exponent_field(bits):
    return (bits >> 23) & 0xFF


def is_nan(bits):
    return exponent_field(bits) == 0xFF and (bits & 0x7FFFFF) != 0


def is_inf(bits):
    return exponent_field(bits) == 0xFF and (bits & 0x7FFFFF) == 0


def is_zero(bits):
    return exponent_field(bits) == 0


def flush(bits):
    if exponent_field(bits) == 0:
        return bits & 0x80000000
    return bits


def fp32_term(bits):
    sign = sign_bit(bits)
    field = exponent_field(bits)
    if field == 0xFF:
        return Term("nan") if bits & 0x7FFFFF else Term("inf", sign)
    if field == 0:
        return Term("finite", sign, 0, 0)
    return Term("finite", sign, (1 << 23) | (bits & 0x7FFFFF), field - 150)


def compare_value(bits):
    return bits_to_float(flush(bits))


# exact product format

def pack_p(nan=0, inf=0, sign=0, exponent=0, sig=0):
    return (nan << P_NAN_BIT) | (inf << P_INF_BIT) | (sign << P_SIGN_BIT) | ((exponent & 0x3FF) << P_EXPONENT_SHIFT) | sig


def unpack_p(word):
    nan = (word >> P_NAN_BIT) & 1
    inf = (word >> P_INF_BIT) & 1
    sign = (word >> P_SIGN_BIT) & 1
    exponent = (word >> P_EXPONENT_SHIFT) & 0x3FF
    if exponent & 0x200:
        exponent -= 0x400
    sig = word & ((1 << P_SIG_BITS) - 1)
    return nan, inf, sign, exponent, sig


def p_term(word):
    nan, inf, sign, exponent, sig = unpack_p(word)
    if nan:
        return Term("nan")
    if inf:
        return Term("inf", sign)
    if sig == 0:
        return Term("finite", sign, 0, 0)
    return Term("finite", sign, sig, exponent - 46)


def product_term(a, b, neg_product, abs_b):
    if abs_b:
        b &= 0x7FFFFFFF
    left = fp32_term(a)
    right = fp32_term(b)
    if left.kind == "nan" or right.kind == "nan":
        return Term("nan")
    sign = left.sign ^ right.sign ^ neg_product
    if left.kind == "inf" or right.kind == "inf":
        other = right if left.kind == "inf" else left
        if other.kind == "finite" and other.magnitude == 0:
            return Term("nan")
        return Term("inf", sign)
    if left.magnitude == 0 or right.magnitude == 0:
        return Term("finite", sign, 0, 0)
    return Term("finite", sign, left.magnitude * right.magnitude, left.exponent + right.exponent)


def exact_product(a, b, neg_product=0, abs_b=0):
    term = product_term(a, b, neg_product, abs_b)
    if term.kind == "nan":
        return pack_p(nan=1)
    if term.kind == "inf":
        return pack_p(inf=1, sign=term.sign)
    if term.magnitude == 0:
        return pack_p(sign=term.sign)
    exponent = exponent_field(a) + exponent_field(b & 0x7FFFFFFF) - 254
    assert term.exponent == exponent - 46
    return pack_p(sign=term.sign, exponent=exponent, sig=term.magnitude)


# rounding and the fused sum

def round_value(sign, magnitude, exponent):
    length = magnitude.bit_length()
    if length > 24:
        shift = length - 24
        kept = magnitude >> shift
        rest = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
        if kept == 1 << 24:
            kept >>= 1
            shift += 1
        exponent += shift
    else:
        kept = magnitude << (24 - length)
        exponent -= 24 - length
    field = exponent + 150
    if field >= 0xFF:
        return (sign << 31) | 0x7F800000
    if field <= 0:
        return sign << 31
    return (sign << 31) | (field << 23) | (kept & 0x7FFFFF)


def fused_sum(product, addend):
    if product.kind == "nan" or addend.kind == "nan":
        return CANONICAL_NAN, 0
    if product.kind == "inf" and addend.kind == "inf":
        if product.sign != addend.sign:
            return CANONICAL_NAN, 0
        return (product.sign << 31) | 0x7F800000, 0
    if product.kind == "inf" or addend.kind == "inf":
        sign = product.sign if product.kind == "inf" else addend.sign
        return (sign << 31) | 0x7F800000, 0

    if product.magnitude == 0 and addend.magnitude == 0:
        return (product.sign & addend.sign) << 31, 1
    if product.magnitude == 0:
        return round_value(addend.sign, addend.magnitude, addend.exponent), 0
    if addend.magnitude == 0:
        return round_value(product.sign, product.magnitude, product.exponent), 0

    base = min(product.exponent, addend.exponent)
    total = (-1) ** product.sign * (product.magnitude << (product.exponent - base))
    total += (-1) ** addend.sign * (addend.magnitude << (addend.exponent - base))
    if total == 0:
        return POSITIVE_ZERO, 1
    return round_value(int(total < 0), abs(total), base), 0


def fma(a, b, c, neg_product=0, abs_b=0):
    return fused_sum(product_term(a, b, neg_product, abs_b), fp32_term(c))


def fx(a, b, p_in, neg_product=0, abs_b=0):
    return fused_sum(product_term(a, b, neg_product, abs_b), p_term(p_in))


def fma_unit(op, neg_product, abs_b, a, b, c, p_in):
    if op == OP_FMA:
        result, zero_exact = fma(a, b, c, neg_product, abs_b)
        return result, zero_exact, 0
    if op == OP_XP:
        return 0, 0, exact_product(a, b, neg_product, abs_b)
    if op == OP_FX:
        result, zero_exact = fx(a, b, p_in, neg_product, abs_b)
        return result, zero_exact, 0
    raise ValueError(f"unknown op {op}")
