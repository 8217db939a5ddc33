import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

from rtu_fp import CANONICAL_NAN, exact_product, float_to_bits, fma, fx, unpack_p
import rtu_model
from rtu_model import Ray, Triangle, intermediate_values

ONE = 0x3F800000
MINUS_ZERO = 0x80000000


def bits(value):
    return float_to_bits(value)


def sheared_ray(tmax=100.0, cull=0):
    return Ray(0, 0, 0, 0, 1, 2, 0, 0, ONE, cull, bits(tmax))


def sheared_triangle(first, second, third, identifier=0):
    values = [bits(value) for point in (first, second, third) for value in (point[0], point[1], 1.0)]
    return Triangle(*values, identifier)


def hits(triangles):
    ray = sheared_ray()
    return [rtu_model.test_record(ray, triangle, ray.tmax).flag for triangle in triangles]


def test_round_ties_to_even():
    assert fma(ONE, bits(2.0 ** -24), ONE) == (ONE, 0)
    assert fma(ONE, bits(2.0 ** -24), bits(1.0 + 2.0 ** -23))[0] == bits(1.0 + 2.0 ** -22)
    assert fma(ONE, bits(2.0 ** -24), ONE, neg_product=1)[0] == bits(1.0 - 2.0 ** -24)
    assert fma(bits(-1.0), bits(3.0 * 2.0 ** -24), bits(-1.0))[0] == bits(-1.0 - 2.0 ** -22)


def test_flush():
    assert fma(0x00000001, ONE, MINUS_ZERO) == (0x00000000, 1)
    assert fma(0x80400000, ONE, MINUS_ZERO) == (MINUS_ZERO, 1)
    assert fma(bits(2.0 ** -64), bits(2.0 ** -63), MINUS_ZERO) == (0x00000000, 0)
    assert fma(bits(-(2.0 ** -64)), bits(2.0 ** -63), MINUS_ZERO) == (MINUS_ZERO, 0)
    assert fma(0x3F7FFFFF, 0x00800000, MINUS_ZERO)[0] == 0x00000000
    assert fma(0x3F7FFFFF, 0x00800001, MINUS_ZERO)[0] == 0x00800000
    assert fma(0x7F800000, 0x00000001, MINUS_ZERO)[0] == CANONICAL_NAN


def test_overflow_and_signed_zero():
    assert fma(0x7F7FFFFF, bits(2.0), MINUS_ZERO)[0] == 0x7F800000
    assert fma(MINUS_ZERO, ONE, MINUS_ZERO) == (MINUS_ZERO, 1)
    assert fma(0x00000000, ONE, MINUS_ZERO) == (0x00000000, 1)
    assert fma(bits(1.5), ONE, bits(-1.5)) == (0x00000000, 1)


def test_exact_product_keeps_range():
    large = bits(2.0 ** 65)
    product = exact_product(large, large)
    assert unpack_p(product) == (0, 0, 0, 130, 1 << 46)
    assert fx(large, large, product, neg_product=1) == (0x00000000, 1)
    tiny = exact_product(bits(2.0 ** -100), bits(2.0 ** -100))
    assert unpack_p(tiny)[3] == -200
    assert fx(bits(2.0 ** -100), bits(2.0 ** -100), tiny)[0] == 0x00000000


def test_r3_edge_value_is_normal():
    triangle = sheared_triangle((-1.0, 0.0), (2.0 ** -63, 2.0 ** -63), (1.5 * 2.0 ** -64, -1.5 * 2.0 ** -64))
    values = intermediate_values(sheared_ray(), triangle, bits(100.0))
    assert values["U"] == 0x00C00000


def test_r3_shared_edge():
    a, b, c, d = (-1.0, 0.0), (2.0 ** -63, 2.0 ** -63), (1.5 * 2.0 ** -64, -1.5 * 2.0 ** -64), (1.0, 0.0)
    assert sum(hits([sheared_triangle(a, b, c), sheared_triangle(c, b, d)])) == 1
    assert sum(hits([sheared_triangle(c, b, a), sheared_triangle(d, b, c)])) == 1


def test_underflowing_edge():
    small = 2.0 ** -64
    for sign in (1.0, -1.0):
        a, b = (-small, -small * sign), (small, -small * sign)
        c, d = (0.0, sign), (1.0, -0.5 * sign)
        assert hits([sheared_triangle(a, b, c), sheared_triangle(b, a, d)]) == [1, 0]


def test_shared_edge_through_ray():
    start, end = (-1.5, -1.0), (1.5, 1.0)
    left, right = (-1.5, 1.5), (1.5, -1.5)
    for scale in (1.0, 2.0 ** -63):
        p, q = (start[0] * scale, start[1] * scale), (end[0] * scale, end[1] * scale)
        l, r = (left[0] * scale, left[1] * scale), (right[0] * scale, right[1] * scale)
        assert sum(hits([sheared_triangle(p, q, l), sheared_triangle(q, p, r)])) == 1
        assert sum(hits([sheared_triangle(p, q, l), sheared_triangle(p, q, r)])) == 1
        assert sum(hits([sheared_triangle(l, q, p), sheared_triangle(r, p, q)])) == 1


def test_vertex_fan():
    spokes = [(1.0, 0.0), (0.0, 1.0), (-1.0, 0.0), (0.0, -1.0), (0.5, -0.5)]
    origin = (0.0, 0.0)
    fan = [sheared_triangle(origin, spokes[index], spokes[(index + 1) % len(spokes)]) for index in range(len(spokes))]
    assert sum(hits(fan)) == 1
    mixed = [sheared_triangle(origin, spokes[(index + 1) % len(spokes)], spokes[index]) if index % 2 else triangle
             for index, triangle in enumerate(fan)]
    assert sum(hits(mixed)) == 1


def test_nan_and_zero_determinant_miss():
    ray = sheared_ray()
    triangle = sheared_triangle((-1.0, -1.0), (1.0, -1.0), (0.0, 1.0))
    assert rtu_model.test_record(ray, triangle, ray.tmax).flag == 1
    assert rtu_model.test_record(ray, triangle, CANONICAL_NAN).flag == 0
    flat = sheared_triangle((-1.0, -1.0), (0.0, 0.0), (1.0, 1.0))
    assert rtu_model.test_record(ray, flat, ray.tmax).flag == 0


def test_cull_disable():
    front = sheared_triangle((-1.0, -1.0), (0.0, 1.0), (1.0, -1.0))
    back = sheared_triangle((-1.0, -1.0), (1.0, -1.0), (0.0, 1.0))
    for cull in (0, 1):
        ray = sheared_ray(cull=cull)
        for triangle, culled in ((front, 0), (back, cull)):
            default = rtu_model.test_record(ray, triangle, ray.tmax)
            enabled = rtu_model.test_record(ray, triangle, ray.tmax, cull_disable=0)
            disabled = rtu_model.test_record(ray, triangle, ray.tmax, cull_disable=1)
            assert default == enabled
            assert default.flag == 1 - culled
            assert disabled.flag == 1
            assert (disabled.t, disabled.det, disabled.u, disabled.v, disabled.w) == (default.t, default.det, default.u, default.v, default.w)


def test_cull_disable_register():
    unit = rtu_model.RayTriangleUnit()
    unit.launch(3, sheared_ray(cull=1))
    unit.fill(7, sheared_triangle((-1.0, -1.0), (1.0, -1.0), (0.0, 1.0)))
    assert unit.test(3, 7).flag == 0
    unit.write_debug(0xFFFFFFFF)
    assert unit.cull_disable == 1
    assert unit.test(3, 7).flag == 1
    unit.write_debug(0xFFFFFFFE)
    assert unit.test(3, 7).flag == 0
    unit.write_debug(1)
    unit.reset()
    assert unit.test(3, 7).flag == 0
    assert unit.ray_store[3].cull == 1


def test_both_flags_in_stream():
    commands = [
        rtu_model.launch_command(0, sheared_ray(cull=1)),
        rtu_model.fill_command(0, sheared_triangle((-1.0, -1.0), (1.0, -1.0), (0.0, 1.0))),
        rtu_model.Command(rtu_model.TEST, {"slot": 0, "tri": 0}),
        rtu_model.Command(rtu_model.END),
    ]
    rtu_model.run_stream(commands)
    assert "flag_cull_disabled" not in commands[2].fields
    plain = commands[2].encode()
    rtu_model.run_stream(commands, both_flags=True)
    fields = commands[2].fields
    assert (fields["flag"], fields["flag_cull_disabled"], fields["cull_disabled_known"]) == (0, 1, 1)
    word = int(commands[2].encode(), 16)
    assert word >> 207 & 3 == 3
    assert word & ~(3 << 207) == int(plain, 16)


if __name__ == "__main__":
    for name, function in list(globals().items()):
        if name.startswith("test_") and callable(function):
            function()
            print(f"{name} passed")
