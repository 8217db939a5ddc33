#!/usr/bin/env python3
import argparse
import math
import random
import sys
from dataclasses import replace
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from rtu_fp import bits_to_float, float_to_bits, sign_bit
from rtu_model import (
    DRAIN,
    END,
    RESET,
    TEST,
    UPDATE,
    UPDATE_AT_NEXT,
    Command,
    Ray,
    RayTriangleUnit,
    Triangle,
    fill_command,
    launch_command,
    run_stream,
)

POSITIVE_INF = 0x7F800000
NEGATIVE_INF = 0xFF800000
QUIET_NAN = 0x7FC00000
ONE = 0x3F800000
NEGATIVE_ONE = 0xBF800000
TILES = 8


def fp32(value):
    try:
        return float_to_bits(value)
    except OverflowError:
        return POSITIVE_INF if value > 0 else NEGATIVE_INF


def sheared_ray(tmax=100.0, cull=0):
    return Ray(org_x=0, org_y=0, org_z=0, kx=0, ky=1, kz=2, sx=0, sy=0, sz=ONE, cull=cull, tmax=fp32(tmax))


def sheared_triangle(first, second, third, depth=1.0, identifier=0):
    return Triangle(
        fp32(first[0]), fp32(first[1]), fp32(depth),
        fp32(second[0]), fp32(second[1]), fp32(depth),
        fp32(third[0]), fp32(third[1]), fp32(depth),
        identifier,
    )


def watertight_ray(origin, direction, tmax=math.inf, cull=0):
    kz = max(range(3), key=lambda axis: abs(direction[axis]))
    kx = (kz + 1) % 3
    ky = (kx + 1) % 3
    if direction[kz] < 0:
        kx, ky = ky, kx
    return Ray(
        org_x=fp32(origin[0]), org_y=fp32(origin[1]), org_z=fp32(origin[2]),
        kx=kx, ky=ky, kz=kz,
        sx=fp32(direction[kx] / direction[kz]),
        sy=fp32(direction[ky] / direction[kz]),
        sz=fp32(1.0 / direction[kz]),
        cull=cull,
        tmax=fp32(tmax),
    )


def triangle_of(vertices, identifier):
    coordinates = [fp32(value) for vertex in vertices for value in vertex]
    return Triangle(*coordinates, identifier)


def ray_values(ray):
    origin = [bits_to_float(value) for value in (ray.org_x, ray.org_y, ray.org_z)]
    direction = [0.0, 0.0, 0.0]
    scale = 1.0 / bits_to_float(ray.sz)
    direction[ray.kz] = scale
    direction[ray.kx] = bits_to_float(ray.sx) * scale
    direction[ray.ky] = bits_to_float(ray.sy) * scale
    return origin, direction


def unit_vector(generator):
    while True:
        vector = [generator.gauss(0.0, 1.0) for _ in range(3)]
        length = math.sqrt(sum(value * value for value in vector))
        if length > 1e-6:
            return [value / length for value in vector]


def cross(left, right):
    return [
        left[1] * right[2] - left[2] * right[1],
        left[2] * right[0] - left[0] * right[2],
        left[0] * right[1] - left[1] * right[0],
    ]


def normalized(vector):
    length = math.sqrt(sum(value * value for value in vector))
    return [value / length for value in vector]


class Stream:
    def __init__(self):
        self.commands = []

    def launch(self, slot, ray):
        self.commands.append(launch_command(slot, ray))

    def fill(self, index, triangle):
        self.commands.append(fill_command(index, triangle))

    def test(self, slot, index):
        self.commands.append(Command(TEST, {"slot": slot, "tri": index}))

    def update(self, slot, value, at_next=False):
        self.commands.append(Command(UPDATE_AT_NEXT if at_next else UPDATE, {"slot": slot, "value": fp32(value)}))

    def drain(self):
        self.commands.append(Command(DRAIN))

    def reset(self, cycles):
        self.commands.append(Command(RESET, {"cycles": cycles}))

    def finish(self, both_flags=False):
        self.commands.append(Command(END))
        check_stream(self.commands)
        records = run_stream(self.commands, both_flags=both_flags)
        return records


def check_stream(commands):
    outstanding = False
    for position, command in enumerate(commands):
        if command.opcode == TEST:
            outstanding = True
        elif command.opcode == DRAIN:
            outstanding = False
        elif command.opcode == RESET:
            assert not outstanding, f"command {position}: reset with tests in flight"
        elif command.opcode == UPDATE_AT_NEXT:
            assert commands[position + 1].opcode == TEST, f"command {position}: UPDATE_AT_NEXT without a test after it"
    assert commands[-1].opcode == END


def write_stream(directory, name, stream, both_flags=False):
    records = stream.finish(both_flags)
    path = directory / name
    path.write_text("".join(command.encode() + "\n" for command in stream.commands))
    hits = sum(record.flag for _, record in records)
    fraction = hits / len(records) if records else 0.0
    print(f"{name}: {len(stream.commands)} commands, {len(records)} tests, {hits} hits ({fraction:.1%})")
    if both_flags:
        tests = [command.fields for command in stream.commands if command.opcode == TEST]
        assert all(test["flag_cull_disabled"] >= test["flag"] for test in tests)
        unculled = sum(test["flag_cull_disabled"] for test in tests)
        print(f"{name}: {unculled} hits with DEBUG.cull_disable set, {unculled - hits} of them back faces of culling rays")
    return records


# scene with rays aimed into a unit ball from outside

def scene_ray(generator, cull_fraction=0.1, limited_fraction=0.2):
    origin = [20.0 * value for value in unit_vector(generator)]
    target = [0.8 * generator.uniform(-1.0, 1.0) for _ in range(3)]
    direction = [end - start for start, end in zip(origin, target)]
    if generator.random() < limited_fraction:
        tmax = generator.uniform(0.7, 1.1)
    else:
        tmax = generator.choice([math.inf, 1e30, 4.0])
    return watertight_ray(origin, direction, tmax, int(generator.random() < cull_fraction))


def triangle_on_ray(generator, ray, identifier, size, scale=1.0, hit_fraction=0.6):
    origin, direction = ray_values(ray)
    distance = generator.uniform(0.3, 1.2)
    point = [start + distance * step for start, step in zip(origin, direction)]
    normal = unit_vector(generator)
    first_axis = normalized(cross(normal, unit_vector(generator)))
    second_axis = cross(normal, first_axis)
    angles = sorted(generator.uniform(0.0, 2.0 * math.pi) for _ in range(3))
    if generator.random() < hit_fraction:
        start = generator.uniform(0.0, 2.0 * math.pi)
        angles = [start, start + generator.uniform(1.9, 2.3), start + generator.uniform(4.0, 4.4)]
    if generator.random() < 0.5:
        angles.reverse()
    vertices = []
    for angle in angles:
        radius = size * generator.uniform(0.4, 1.0)
        offset = [radius * (math.cos(angle) * u + math.sin(angle) * v) for u, v in zip(first_axis, second_axis)]
        vertices.append([(center + delta) * scale for center, delta in zip(point, offset)])
    return triangle_of(vertices, identifier)


def scaled_ray(ray, scale):
    origin, direction = ray_values(ray)
    return watertight_ray([value * scale for value in origin], direction, bits_to_float(ray.tmax) * scale, ray.cull)


def load_scene(stream, generator, scale=1.0, size=1.0):
    rays = [scene_ray(generator) for _ in range(64)]
    for slot, ray in enumerate(rays):
        stream.launch(slot, scaled_ray(ray, scale))
    owners = [generator.randrange(64) for _ in range(256)]
    for index, owner in enumerate(owners):
        stream.fill(index, triangle_on_ray(generator, rays[owner], generator.getrandbits(32), size, scale))
    return owners


def pick_test(generator, owners, own_fraction):
    index = generator.randrange(256)
    slot = owners[index] if generator.random() < own_fraction else generator.randrange(64)
    return slot, index


# workload, latency, first, reset

# cull_disabled.hex is the same stream with the flags of DEBUG.cull_disable set as well, for release 1.1
def workload(directory, name="workload.hex", both_flags=False):
    generator = random.Random(11)
    stream = Stream()
    owners = load_scene(stream, generator)
    stream.drain()
    for _ in range(1000):
        stream.test(*pick_test(generator, owners, 0.55))
    stream.drain()
    return write_stream(directory, name, stream, both_flags)


def latency(directory):
    generator = random.Random(12)
    stream = Stream()
    rays = [scene_ray(generator) for _ in range(4)]
    for slot, ray in enumerate(rays):
        stream.launch(slot * 17, ray)
    for index in range(8):
        stream.fill(index * 31, triangle_on_ray(generator, rays[index % 4], 0x1000 + index, 1.0))
    stream.drain()
    for _ in range(40):
        slot = generator.randrange(4)
        index = slot + 4 * generator.randrange(2) if generator.random() < 0.6 else generator.randrange(8)
        stream.test(slot * 17, index * 31)
        stream.drain()
    return write_stream(directory, "latency.hex", stream)


def first(directory):
    generator = random.Random(13)
    stream = Stream()
    owners = load_scene(stream, generator)
    stream.drain()
    for slot in range(64):
        own = [index for index, owner in enumerate(owners) if owner == slot]
        index = generator.choice(own) if own and generator.random() < 0.6 else generator.randrange(256)
        stream.test(slot, index)
    stream.drain()
    return write_stream(directory, "first.hex", stream)


def reset_traffic(directory):
    generator = random.Random(14)
    stream = Stream()
    owners = load_scene(stream, generator)
    stream.drain()
    for _ in range(600):
        stream.test(*pick_test(generator, owners, 0.5))
    stream.drain()
    return write_stream(directory, "reset.hex", stream)


# culling rays against both windings, so that DEBUG.cull_disable decides many records
def debug_traffic(directory):
    generator = random.Random(18)
    stream = Stream()
    rays = [scene_ray(generator, cull_fraction=0.75, limited_fraction=0.1) for _ in range(64)]
    for slot, ray in enumerate(rays):
        stream.launch(slot, ray)
    owners = [generator.randrange(64) for _ in range(256)]
    for index, owner in enumerate(owners):
        stream.fill(index, triangle_on_ray(generator, rays[owner], generator.getrandbits(32), 1.0, hit_fraction=0.9))
    stream.drain()
    for _ in range(600):
        stream.test(*pick_test(generator, owners, 0.85))
    stream.drain()
    records = write_stream(directory, "debug.hex", stream, both_flags=True)
    tests = [command.fields for command in stream.commands if command.opcode == TEST]
    deciding = sum(test["flag"] != test["flag_cull_disabled"] for test in tests)
    assert deciding >= len(tests) // 5, deciding
    assert {sign_bit(record.det) for _, record in records if record.flag} == {0, 1}
    print(f"debug.hex: {deciding} tests whose flag DEBUG.cull_disable decides")
    return records


# random tests at several scales

def random_tests(directory):
    generator = random.Random(15)
    stream = Stream()
    batches = [(1.0, 1.0, 250), (2.0 ** -63, 1.0, 200), (2.0 ** 63, 1.0, 150), (2.0 ** -61, 1.0, 100), (2.0 ** 40, 3.0, 100)]
    for scale, size, count in batches:
        owners = load_scene(stream, generator, scale, size)
        for _ in range(count):
            stream.test(*pick_test(generator, owners, 0.6))
        stream.drain()
    return write_stream(directory, "random.hex", stream)


# tmax store and update flags

def tmax_cases(directory):
    stream = Stream()
    near = sheared_triangle((-1.0, -1.0), (1.0, -1.0), (0.0, 1.0), 1.0, 0x7A000001)
    stream.fill(3, near)

    def launch(slot, tmax=100.0):
        stream.launch(slot, sheared_ray(tmax))

    # R1: stale update after two launches
    launch(5)
    stream.test(5, 3)
    stream.update(5, 0.5)
    stream.test(5, 3)
    launch(5)
    launch(5)
    stream.test(5, 3)
    stream.drain()

    # R1 with a core reset before the last launch
    launch(5)
    stream.update(5, 0.5)
    launch(5)
    stream.reset(40)
    launch(5)
    stream.test(5, 3)
    stream.drain()

    # reset alone clears the update flag
    stream.update(5, 0.5)
    stream.drain()
    stream.reset(40)
    stream.test(5, 3)
    stream.drain()

    # R5: late update lands on the relaunched ray
    launch(9)
    stream.test(9, 3)
    stream.drain()
    launch(9)
    stream.update(9, 0.5)
    stream.test(9, 3)
    stream.drain()

    # two updates of one slot
    launch(12)
    stream.update(12, 0.5)
    stream.update(12, 100.0)
    stream.test(12, 3)
    stream.update(12, 100.0)
    stream.update(12, 0.5)
    stream.test(12, 3)

    # update sampled with the test
    launch(20)
    stream.test(20, 3)
    stream.update(20, 0.5, at_next=True)
    stream.test(20, 3)
    stream.test(20, 3)
    launch(21, 0.5)
    stream.update(21, 100.0, at_next=True)
    stream.test(21, 3)
    stream.test(21, 3)
    stream.test(20, 3)
    stream.update(21, 0.5, at_next=True)
    stream.test(21, 3)
    stream.update(20, 100.0, at_next=True)
    stream.test(20, 3)

    # update after the test
    launch(30)
    stream.test(30, 3)
    stream.update(30, 0.5)
    stream.test(30, 3)
    stream.update(30, 1.0)
    stream.test(30, 3)
    stream.update(30, 0.99)
    stream.test(30, 3)

    # other slots unaffected
    launch(40)
    launch(41)
    stream.update(41, 0.5)
    stream.test(40, 3)
    stream.test(41, 3)
    stream.drain()

    records = write_stream(directory, "tmax.hex", stream)
    expected = [1, 0, 1, 1, 1, 1, 0, 1, 0, 1, 0, 0, 1, 1, 0, 0, 1, 1, 0, 1, 0, 1, 0]
    flags = [record.flag for _, record in records]
    assert flags == expected, f"tmax cases: {flags}"
    return records


# directed arithmetic and watertight groups

def rotations(vertices):
    return [vertices[index:] + vertices[:index] for index in range(3)]


class Directed:
    def __init__(self):
        self.stream = Stream()
        self.unit = RayTriangleUnit()
        self.next_slot = 0
        self.next_index = 0
        self.groups = 0
        self.group_tests = 0

    def add_ray(self, ray):
        slot = self.next_slot % 64
        self.next_slot += 1
        self.stream.launch(slot, ray)
        self.unit.launch(slot, ray)
        return slot

    def add_triangle(self, triangle):
        index = self.next_index % 256
        self.next_index += 1
        self.stream.fill(index, triangle)
        self.unit.fill(index, triangle)
        return index

    def single(self, ray, triangle, expected=None):
        slot = self.add_ray(ray)
        index = self.add_triangle(triangle)
        self.stream.test(slot, index)
        record = self.unit.test(slot, index)
        if expected is not None:
            assert record.flag == expected, f"directed case {len(self.stream.commands)}: flag {record.flag}"
        return record

    # the top deals tests to the tiles in turn, and TILES back-to-back tests reach every tile
    def every_tile(self, ray, triangles):
        slot = self.add_ray(ray)
        indices = [self.add_triangle(triangle) for triangle in triangles]
        records = []
        for index in indices:
            for _ in range(TILES):
                self.stream.test(slot, index)
                records.append(self.unit.test(slot, index))
        return records

    def group(self, ray, triangles, label):
        slot = self.add_ray(ray)
        flags = []
        for triangle in triangles:
            index = self.add_triangle(triangle)
            self.stream.test(slot, index)
            flags.append(self.unit.test(slot, index).flag)
        if sum(flags) != 1:
            raise SystemExit(f"watertight group {label}: {sum(flags)} hits {flags}")
        self.groups += 1
        self.group_tests += len(triangles)


def shared_edge_groups(cases, scale, label):
    ray = sheared_ray()
    edges = [
        ((-1.5, -1.0), (1.5, 1.0)),
        ((-1.0, 0.0), (1.25, 0.0)),
        ((0.0, -1.0), (0.0, 1.75)),
        ((-1.0, 1.0), (1.0, -1.0)),
        ((-0.75, -1.25), (1.5, 2.5)),
    ]
    for start, end in edges:
        start = (start[0] * scale, start[1] * scale)
        end = (end[0] * scale, end[1] * scale)
        direction = (end[0] - start[0], end[1] - start[1])
        left = (-direction[1] * 0.75 + start[0] * 0.5, direction[0] * 0.75 + start[1] * 0.5)
        right = (direction[1] * 1.25 + end[0] * 0.25, -direction[0] * 1.25 + end[1] * 0.25)
        consistent = ([start, end, left], [end, start, right])
        inconsistent = ([start, end, left], [start, end, right])
        for winding, pair in (("consistent", consistent), ("inconsistent", inconsistent)):
            for order in ("forward", "reverse"):
                first, second = pair if order == "forward" else (pair[0][::-1], pair[1][::-1])
                for rotation in range(3):
                    triangles = [
                        sheared_triangle(*rotations(first)[rotation], 1.0, 0xE0000000 | cases.next_index),
                        sheared_triangle(*rotations(second)[(rotation + 1) % 3], 1.0, 0xE0000001 | cases.next_index),
                    ]
                    cases.group(ray, triangles, f"{label} edge {start}-{end} {winding} {order} {rotation}")


def fan_groups(cases, scale, label):
    ray = sheared_ray()
    fans = [
        [0.0, 2.0, 4.0],
        [0.0, 1.5707963267948966, 3.141592653589793, 4.71238898038469],
        [0.3, 1.1, 2.0, 3.0, 4.1, 5.2],
        [0.0, 0.7853981633974483, 2.356194490192345, 3.141592653589793, 5.497787143782138],
    ]
    for angles in fans:
        points = []
        for position, angle in enumerate(angles):
            radius = scale * (1.0 + 0.25 * position)
            x = fp32(radius * math.cos(angle))
            y = fp32(radius * math.sin(angle))
            # axis-aligned spokes keep an exact zero coordinate
            points.append((0.0 if abs(bits_to_float(x)) < scale * 1e-6 else bits_to_float(x),
                           0.0 if abs(bits_to_float(y)) < scale * 1e-6 else bits_to_float(y)))
        for flipped in (None, 0, 1):
            for order in ("forward", "reverse"):
                triangles = []
                for position in range(len(points)):
                    vertices = [(0.0, 0.0), points[position], points[(position + 1) % len(points)]]
                    if order == "reverse":
                        vertices = vertices[::-1]
                    if flipped is not None and position % 2 == flipped:
                        vertices = vertices[::-1]
                    vertices = rotations(vertices)[position % 3]
                    triangles.append(sheared_triangle(*vertices, 1.0, 0xF0000000 | cases.next_index))
                cases.group(ray, triangles, f"{label} fan {len(points)} flipped {flipped} {order}")


def general_edge_groups(cases, generator, count):
    made = 0
    while made < count:
        ray = scene_ray(generator, cull_fraction=0.0, limited_fraction=0.0)
        origin, direction = ray_values(ray)
        distance = generator.uniform(0.5, 1.0)
        point = [start + distance * step for start, step in zip(origin, direction)]
        normal = unit_vector(generator)
        axis = normalized(cross(normal, unit_vector(generator)))
        other = cross(normal, axis)
        span = generator.uniform(0.2, 1.0)
        start = [value - span * delta for value, delta in zip(point, axis)]
        end = [value + span * 0.8 * delta for value, delta in zip(point, axis)]
        left = [value + 0.7 * delta for value, delta in zip(point, other)]
        right = [value - 0.9 * delta for value, delta in zip(point, other)]
        first = [start, end, left]
        second = [end, start, right] if generator.random() < 0.5 else [start, end, right]
        triangles = [triangle_of(first, 0xD0000000 | cases.next_index), triangle_of(second, 0xD0000001 | cases.next_index)]
        cases.group(ray, triangles, f"general edge {made}")
        made += 1


def pack_fp32(sign, field, significand):
    return (sign << 31) | (field << 23) | (significand & 0x7FFFFF)


def exposed_triangle(axis, value, depth, position, identifier, scale=ONE):
    # the other vertices lie at depth 0 with a cross coordinate of scale, so two edge values are value * scale
    special = [0, 0, depth]
    special[axis] = value
    vertices = [special]
    for side in (ONE, NEGATIVE_ONE):
        vertex = [0, 0, 0]
        vertex[axis] = side
        vertex[1 - axis] = scale
        vertices.append(vertex)
    vertices = rotations(vertices)[position]
    return Triangle(*[coordinate for vertex in vertices for coordinate in vertex], identifier)


def shear_pair(zeros, generator):
    # depth * (1 + 2^-23) lies above offset by a difference of 49 - zeros bits, both in [1, 2)
    length = 49 - zeros
    if length <= 23:
        steps = 0
        low = generator.randrange(1 << (length - 1), min(1 << length, (1 << 23) - 2))
    else:
        steps = (1 << (length - 24)) | generator.getrandbits(length - 24)
        low = generator.randrange(steps, (1 << 23) - 2)
    depth = (1 << 23) | low
    return pack_fp32(0, 127, depth), pack_fp32(0, 127, depth + 1 - steps)


def leading_zero_groups(cases, generator):
    tmax = fp32(100.0)
    for axis in (0, 1):
        positions = (0, 1, 2) if axis == 0 else (0, 2)

        # translates against an origin of 1.0
        # a vertex steps * 2^-24 below the origin leaves 27 - bit_length(steps) leading zeros
        origin = [0, 0, 0]
        origin[axis] = ONE
        ray = Ray(*origin, 0, 1, 2, 0, 0, ONE, 0, tmax)
        triangles = []
        for zeros in range(1, 27):
            if zeros == 1:
                value = fp32(-1.5)
            elif zeros == 2:
                value = 0
            else:
                length = 27 - zeros
                steps = min(generator.randrange(1 << (length - 1), 1 << length), 1 << 23)
                value = pack_fp32(0, 126, (1 << 24) - steps)
            position = positions[zeros % len(positions)]
            triangles.append(exposed_triangle(axis, value, ONE, position, 0xC1000000 | axis << 8 | zeros))
        cases.every_tile(ray, triangles)

        # shears with a slope of 1 + 2^-23
        slopes = [0, 0]
        slopes[axis] = 0x3F800001
        ray = Ray(0, 0, 0, 0, 1, 2, *slopes, ONE, 0, tmax)
        terms = {1: (fp32(-1.25), fp32(1.5)), 2: (fp32(1.25), 0)}
        for zeros in range(3, 49):
            depth, offset = shear_pair(zeros, generator)
            terms[zeros] = (depth ^ (zeros & 1) << 31, offset ^ (zeros & 1) << 31)
        triangles = []
        for zeros, (depth, offset) in terms.items():
            position = positions[zeros % len(positions)]
            triangles.append(exposed_triangle(axis, offset, depth, position, 0xC2000000 | axis << 8 | zeros))
        cases.every_tile(ray, triangles)

        # carry out of the top bit
        slopes[axis] = fp32(-1.5)
        ray = Ray(0, 0, 0, 0, 1, 2, *slopes, ONE, 0, tmax)
        cases.every_tile(ray, [exposed_triangle(axis, fp32(1.75), fp32(1.5), 0, 0xC3000000 | axis << 8)])

        # (2^24 - 3) * 0xAAAAAB is one below a multiple of 2^24, so an offset one binade up leaves 2^-46
        product = ((1 << 24) - 3) * 0xAAAAAB
        slopes[axis] = pack_fp32(0, 127, (1 << 24) - 3)
        ray = Ray(0, 0, 0, 0, 1, 2, *slopes, ONE, 0, tmax)
        depth = pack_fp32(0, 127, 0xAAAAAB)
        offset = pack_fp32(0, 128, (product + 1) >> 24)
        cases.every_tile(ray, [exposed_triangle(axis, offset, depth, positions[-1], 0xC3000000 | axis << 8 | 49)])


def arithmetic(directory):
    cases = Directed()
    generator = random.Random(16)

    # R3 and its neighbour across BC
    tiny = 2.0 ** -63
    r3_b = (tiny, tiny)
    r3_c = (1.5 * 2.0 ** -64, -1.5 * 2.0 ** -64)
    r3_a = (-1.0, 0.0)
    r3_d = (1.0, 0.0)
    r3 = sheared_triangle(r3_a, r3_b, r3_c, 1.0, 0x52330001)
    record = cases.single(sheared_ray(), r3)
    assert record.u == 0x00C00000, hex(record.u)
    for order in ("forward", "reverse"):
        first = [r3_a, r3_b, r3_c]
        second = [r3_c, r3_b, r3_d]
        if order == "reverse":
            first, second = first[::-1], second[::-1]
        for rotation in range(3):
            triangles = [sheared_triangle(*rotations(first)[rotation], 1.0, 0x52330010 + rotation),
                         sheared_triangle(*rotations(second)[rotation], 1.0, 0x52330020 + rotation)]
            cases.group(sheared_ray(), triangles, f"R3 {order} {rotation}")

    # edge value below the normal range
    small = 2.0 ** -64
    for sign in (1.0, -1.0):
        a = (-small, -small * sign)
        b = (small, -small * sign)
        c = (0.0, 1.0 * sign)
        d = (1.0, -0.5 * sign)
        for order in ("forward", "reverse"):
            first, second = [a, b, c], [b, a, d]
            if order == "reverse":
                first, second = first[::-1], second[::-1]
            cases.group(sheared_ray(), [sheared_triangle(*first, 1.0, 0x55460001), sheared_triangle(*second, 1.0, 0x55460002)],
                        f"underflow {sign} {order}")

    # shared edges and fans, normal and tiny
    shared_edge_groups(cases, 1.0, "unit")
    shared_edge_groups(cases, 1.5 * 2.0 ** -63, "tiny")
    fan_groups(cases, 1.0, "unit")
    fan_groups(cases, 2.0 ** -62, "tiny")
    general_edge_groups(cases, generator, 24)

    # nan and inf
    ray = sheared_ray()
    unit_triangle = [(-1.0, -1.0), (1.0, -1.0), (0.0, 1.0)]
    base = sheared_triangle(*unit_triangle, 1.0, 0xA0000001)
    cases.single(ray, replace(base, v0_x=QUIET_NAN), 0)
    cases.single(ray, replace(base, v0_z=0xFF800001), 0)
    cases.single(ray, replace(base, v0_x=POSITIVE_INF))
    cases.single(ray, replace(base, v1_z=NEGATIVE_INF))
    cases.single(Ray(QUIET_NAN, 0, 0, 0, 1, 2, 0, 0, ONE, 0, fp32(100.0)), base, 0)
    cases.single(Ray(0, 0, 0, 0, 1, 2, 0, 0, ONE, 0, QUIET_NAN), base, 0)
    cases.single(Ray(0, 0, 0, 0, 1, 2, 0, 0, ONE, 0, POSITIVE_INF), base, 1)
    cases.single(Ray(0, 0, 0, 0, 1, 2, QUIET_NAN, 0, ONE, 0, fp32(100.0)), base, 0)
    cases.single(Ray(0, 0, 0, 0, 1, 2, 0, 0, POSITIVE_INF, 0, fp32(100.0)), base, 0)
    cases.single(sheared_ray(), sheared_triangle(*unit_triangle, 2.0 ** 120, 0xA0000002))

    # zero determinant
    cases.single(ray, sheared_triangle((-1.0, -1.0), (0.0, 0.0), (1.0, 1.0), 1.0, 0xA0000003), 0)
    cases.single(ray, sheared_triangle((0.0, 0.0), (0.0, 0.0), (1.0, 1.0), 1.0, 0xA0000004), 0)
    cases.single(ray, sheared_triangle((-small, -small), (small, -small), (0.0, small), 1.0, 0xA0000005), 0)

    # cull on both windings
    for cull in (0, 1):
        cases.single(sheared_ray(cull=cull), sheared_triangle(*unit_triangle, 1.0, 0xA0000010), 1 - cull)
        cases.single(sheared_ray(cull=cull), sheared_triangle(*unit_triangle[::-1], 1.0, 0xA0000011), 1)

    # distance exactly zero and exactly at the bound
    for vertices in (unit_triangle, unit_triangle[::-1]):
        cases.single(sheared_ray(), sheared_triangle(*vertices, 0.0, 0xA0000020), 1)
        cases.single(sheared_ray(), sheared_triangle(*vertices, -0.0, 0xA0000021), 1)
        cases.single(sheared_ray(1.0), sheared_triangle(*vertices, 1.0, 0xA0000022), 1)
        cases.single(sheared_ray(2.0), sheared_triangle(*vertices, 2.0, 0xA0000023), 1)
        cases.single(sheared_ray(0.99), sheared_triangle(*vertices, 1.0, 0xA0000024), 0)
        cases.single(sheared_ray(), sheared_triangle(*vertices, -1.0, 0xA0000025), 0)
        cases.single(sheared_ray(0.0), sheared_triangle(*vertices, 0.0, 0xA0000026), 1)
    tilted = Triangle(fp32(-1.0), fp32(-1.0), fp32(-1.0), fp32(1.0), fp32(-1.0), fp32(-1.0), fp32(0.0), fp32(1.0), fp32(1.0), 0xA0000027)
    cases.single(sheared_ray(), tilted)

    # illegal permutation selects z
    cases.single(Ray(0, 0, 0, 0, 1, 3, 0, 0, ONE, 0, fp32(100.0)), base, 1)

    # horizontal zero edge in every position
    horizontal = []
    for third in ((0.0, 1.0), (0.0, -1.0)):
        for vertices in ([(-1.0, 0.0), (1.25, 0.0), third], [(1.25, 0.0), (-1.0, 0.0), third]):
            for rotation in range(3):
                horizontal.append(sheared_triangle(*rotations(vertices)[rotation], 1.0, 0xB0000000 | len(horizontal)))
    records = cases.every_tile(sheared_ray(), horizontal)
    assert {sign_bit(record.det) for record in records} == {0, 1}
    assert {record.flag for record in records} == {0, 1}

    # zero product below a nonzero addend
    low = 2.0 ** -118
    flat = sheared_triangle((-1.0, -low), (1.0, -low), (0.0, low), 1.0, 0xB1000001)
    shallow = sheared_triangle(*unit_triangle, 2.0 ** -115, 0xB1000002)
    deep = sheared_triangle(*unit_triangle, 2.0 ** 110, 0xB1000003)
    cases.every_tile(sheared_ray(math.inf), [flat, shallow, deep])

    # rounding carry into infinity
    # the product (1 + 2^-23)(2 - 2^-22) = 2 - 2^-45 rounds up to 2, so T and D overflow only through the carry
    wide = 0x7F000001
    slope = 0x3FFFFFFE
    carry = Triangle(ONE, 0, wide, 0, slope, wide, 0, 0, wide, 0xB2000001)
    records = cases.every_tile(sheared_ray(), [carry])
    assert records[0].t == NEGATIVE_INF, hex(records[0].t)
    carry = replace(carry, v0_z=ONE, v1_z=ONE, v2_z=ONE, id=0xB2000002)
    records = cases.every_tile(Ray(0, 0, 0, 0, 1, 2, 0, 0, ONE, 0, wide), [carry])
    assert records[0].det == slope | 0x80000000 and records[0].flag == 1

    # every leading-zero count in translates and shears
    leading_zero_groups(cases, random.Random(17))

    # translates and shears at the top of the exponent range
    # origins of -2^102 and -2^103 are a quarter or a half of the vertex ulp, so the sum rounds down or carries
    cross_scale = fp32(2.0 ** -100)
    near_top = [
        (0, 0x7F400000),
        (0, 0xFF400000),
        (0xF2800000, 0x7F400001),
        (0xF2800000, 0x7EFFFFFF),
        (0xF3000000, 0x7F7FFFFF),
        (0xFF400000, 0x7F400000),
    ]
    for axis in (0, 1):
        for origin_value, value in near_top:
            origin = [0, 0, 0]
            origin[axis] = origin_value
            ray = Ray(*origin, 0, 1, 2, 0, 0, ONE, 0, fp32(100.0))
            cases.every_tile(ray, [exposed_triangle(axis, value, ONE, 0, 0xC4000000 | value >> 8, cross_scale)])
        slopes = [0, 0]
        slopes[axis] = fp32(2.0 ** 64)
        ray = Ray(0, 0, 0, 0, 1, 2, *slopes, ONE, 0, fp32(100.0))
        cases.every_tile(ray, [exposed_triangle(axis, 0, depth, 2, 0xC5000000 | depth >> 8, cross_scale)
                               for depth in (0x5F400000, 0xDF7FFFFF)])

    # infinite edge values whose own product is zero, each one deciding the hit through its sign
    infinite_edges = [
        [(1.0, 1.0), (0.0, -1.0), (-math.inf, -2.0)],
        [(-1.0, 1.0), (0.0, -1.0), (math.inf, 1.0)],
        [(0.0, 1.0), (1.0, -1.0), (-math.inf, 1.0)],
        [(0.0, 1.0), (-1.0, -1.0), (math.inf, 1.0)],
        [(0.0, 1.0), (-math.inf, 1.0), (1.0, -1.0)],
        [(0.0, 1.0), (math.inf, 0.0), (-1.0, -1.0)],
        [(0.0, 1.0), (0.0, -1.0), (math.inf, 0.0)],
        [(0.0, math.inf), (1.0, 0.0), (-1.0, -1.0)],
        [(0.0, -math.inf), (1.0, 0.0), (-1.0, 1.0)],
        [(0.0, math.inf), (1.0, 0.0), (-1.0, 0.0)],
    ]
    triangles = [sheared_triangle(*vertices, 1.0, 0xC6000000 | position)
                 for position, vertices in enumerate(infinite_edges)]
    records = cases.every_tile(sheared_ray(), triangles)
    assert all(record.flag == 1 for record in records)

    # one source of nan at a time: U, V, W, det, T, then D through tmax
    # a nan in U, V or W always reaches det, T and D as well, and one in det reaches D
    nan_sources = [
        [(0.0, 1.0, 1.0), (math.inf, 0.0, 1.0), (0.0, 0.0, 1.0)],
        [(math.inf, 0.0, 1.0), (0.0, -1.0, 1.0), (0.0, 0.0, 1.0)],
        [(math.inf, 0.0, 1.0), (0.0, 0.0, 1.0), (0.0, 1.0, 1.0)],
        [(math.inf, 0.0, 1.0), (0.0, 1.0, 1.0), (0.0, 1.0, 1.0)],
        [(math.inf, 0.0, 1.0), (0.0, 1.0, 1.0), (0.0, -1.0, 0.0)],
    ]
    triangles = [triangle_of(vertices, 0xC7000000 | position) for position, vertices in enumerate(nan_sources)]
    records = cases.every_tile(sheared_ray(), triangles)
    records += cases.every_tile(Ray(0, 0, 0, 0, 1, 2, 0, 0, ONE, 0, QUIET_NAN), [base])
    assert not any(record.flag for record in records)

    cases.stream.drain()
    print(f"arith.hex: {cases.groups} watertight groups of {cases.group_tests} tests, each with exactly one hit")
    return write_stream(directory, "arith.hex", cases.stream)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", default=str(Path(__file__).resolve().parent.parent / "tests" / "cases"))
    arguments = parser.parse_args()
    directory = Path(arguments.output)
    directory.mkdir(parents=True, exist_ok=True)

    workload(directory)
    latency(directory)
    arithmetic(directory)
    random_tests(directory)
    tmax_cases(directory)
    first(directory)
    reset_traffic(directory)
    workload(directory, "cull_disabled.hex", both_flags=True)
    debug_traffic(directory)


if __name__ == "__main__":
    main()
