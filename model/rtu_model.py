import sys
from dataclasses import dataclass, field, fields
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from rtu_fp import (
    NEGATIVE_ZERO,
    ONE,
    OP_FMA,
    OP_FX,
    OP_XP,
    compare_value,
    exact_product,
    fma,
    fx,
    is_nan,
    is_zero,
    sign_bit,
)

SLOTS = 64
TRIANGLES = 256


@dataclass(frozen=True)
class Operation:
    name: str
    op: int
    a: str
    b: str
    c: str
    neg_product: int
    abs_b: int


def translate(name, origin, vertex):
    return Operation(name, OP_FMA, origin, "one", vertex, 1, 0)


OPERATIONS = (
    translate("tAx", "org_x", "v0_x"),
    translate("tAy", "org_y", "v0_y"),
    translate("tAz", "org_z", "v0_z"),
    translate("tBx", "org_x", "v1_x"),
    translate("tBy", "org_y", "v1_y"),
    translate("tBz", "org_z", "v1_z"),
    translate("tCx", "org_x", "v2_x"),
    translate("tCy", "org_y", "v2_y"),
    translate("tCz", "org_z", "v2_z"),
    Operation("sAx", OP_FMA, "sx", "tAz", "tAx", 1, 0),
    Operation("sAy", OP_FMA, "sy", "tAz", "tAy", 1, 0),
    Operation("sAz", OP_FMA, "sz", "tAz", "minus_zero", 0, 0),
    Operation("sBx", OP_FMA, "sx", "tBz", "tBx", 1, 0),
    Operation("sBy", OP_FMA, "sy", "tBz", "tBy", 1, 0),
    Operation("sBz", OP_FMA, "sz", "tBz", "minus_zero", 0, 0),
    Operation("sCx", OP_FMA, "sx", "tCz", "tCx", 1, 0),
    Operation("sCy", OP_FMA, "sy", "tCz", "tCy", 1, 0),
    Operation("sCz", OP_FMA, "sz", "tCz", "minus_zero", 0, 0),
    Operation("xU", OP_XP, "sCx", "sBy", None, 0, 0),
    Operation("U", OP_FX, "sCy", "sBx", "xU", 1, 0),
    Operation("xV", OP_XP, "sAy", "sCx", None, 1, 0),
    Operation("V", OP_FX, "sAx", "sCy", "xV", 0, 0),
    Operation("xW", OP_XP, "sBx", "sAy", None, 0, 0),
    Operation("W", OP_FX, "sBy", "sAx", "xW", 1, 0),
    Operation("uv", OP_FMA, "U", "one", "V", 0, 0),
    Operation("det", OP_FMA, "uv", "one", "W", 0, 0),
    Operation("t1", OP_FMA, "U", "sAz", "minus_zero", 0, 0),
    Operation("t2", OP_FMA, "V", "sBz", "t1", 0, 0),
    Operation("T", OP_FMA, "W", "sCz", "t2", 0, 0),
    Operation("D", OP_FMA, "tmax", "det", "minus_zero", 0, 1),
)

OPERATION_NAMES = tuple(operation.name for operation in OPERATIONS)

# operands held only in the tile port register, which the next test overwrites
PORT_OPERANDS = frozenset(
    ["org_x", "org_y", "org_z", "sx", "sy", "sz"]
    + [f"v{vertex}_{axis}" for vertex in range(3) for axis in "xyz"]
)
CONSTANT_OPERANDS = {"one": ONE, "minus_zero": NEGATIVE_ZERO}

# directed edge of each edge value in the sheared plane
EDGES = {"W": ("A", "B"), "U": ("B", "C"), "V": ("C", "A")}


@dataclass
class Ray:
    org_x: int
    org_y: int
    org_z: int
    kx: int
    ky: int
    kz: int
    sx: int
    sy: int
    sz: int
    cull: int
    tmax: int


@dataclass
class Triangle:
    v0_x: int
    v0_y: int
    v0_z: int
    v1_x: int
    v1_y: int
    v1_z: int
    v2_x: int
    v2_y: int
    v2_z: int
    id: int


@dataclass
class Record:
    flag: int
    id: int
    t: int
    det: int
    u: int
    v: int
    w: int


def permuted(values, k):
    return values[min(k, 2)]


def operand_inputs(ray, triangle, tmax):
    origin = (ray.org_x, ray.org_y, ray.org_z)
    vertices = (
        (triangle.v0_x, triangle.v0_y, triangle.v0_z),
        (triangle.v1_x, triangle.v1_y, triangle.v1_z),
        (triangle.v2_x, triangle.v2_y, triangle.v2_z),
    )
    inputs = dict(CONSTANT_OPERANDS)
    inputs.update(sx=ray.sx, sy=ray.sy, sz=ray.sz, tmax=tmax)
    for axis, k in zip("xyz", (ray.kx, ray.ky, ray.kz)):
        inputs[f"org_{axis}"] = permuted(origin, k)
        for index, vertex in enumerate(vertices):
            inputs[f"v{index}_{axis}"] = permuted(vertex, k)
    return inputs


def evaluate(ray, triangle, tmax):
    values = operand_inputs(ray, triangle, tmax)
    zero_exact = {}
    for operation in OPERATIONS:
        a = values[operation.a]
        b = values[operation.b]
        if operation.op == OP_XP:
            values[operation.name] = exact_product(a, b, operation.neg_product, operation.abs_b)
            continue
        if operation.op == OP_FX:
            result, zero = fx(a, b, values[operation.c], operation.neg_product, operation.abs_b)
        else:
            result, zero = fma(a, b, values[operation.c], operation.neg_product, operation.abs_b)
        values[operation.name] = result
        zero_exact[operation.name] = zero
    return {name: values[name] for name in OPERATION_NAMES}, zero_exact


def intermediate_values(ray, triangle, tmax):
    return evaluate(ray, triangle, tmax)[0]


def top_left(start, end):
    start_x, start_y = start
    end_x, end_y = end
    return end_y > start_y or (end_y == start_y and end_x < start_x)


def hit_decision(values, zero_exact, cull):
    det = values["det"]
    sigma = sign_bit(det)
    if any(is_nan(values[name]) for name in ("U", "V", "W", "det", "T", "D")):
        return 0
    if is_zero(det):
        return 0
    if cull and sigma:
        return 0

    points = {}
    for vertex in "ABC":
        points[vertex] = (compare_value(values[f"s{vertex}x"]), compare_value(values[f"s{vertex}y"]))
    for name, (start, end) in EDGES.items():
        if zero_exact[name]:
            if sigma:
                inside = top_left(points[end], points[start])
            else:
                inside = top_left(points[start], points[end])
        else:
            inside = sign_bit(values[name]) == sigma
        if not inside:
            return 0

    distance = compare_value(values["T"])
    if sigma:
        distance = -distance
    return int(distance >= 0 and distance <= compare_value(values["D"]))


# DEBUG.cull_disable judges every test as if its ray's cull flag were 0
def test_record(ray, triangle, tmax, cull_disable=0):
    return test_records(ray, triangle, tmax)[1 if cull_disable else 0]


def test_records(ray, triangle, tmax):
    values, zero_exact = evaluate(ray, triangle, tmax)
    return tuple(
        Record(
            flag=hit_decision(values, zero_exact, ray.cull and not cull_disable),
            id=triangle.id,
            t=values["T"],
            det=values["det"],
            u=values["U"],
            v=values["V"],
            w=values["W"],
        )
        for cull_disable in (0, 1)
    )


# command stream

END = 0
LAUNCH = 1
FILL = 2
TEST = 3
UPDATE = 4
IDLE = 5
DRAIN = 6
RESET = 7
UPDATE_AT_NEXT = 8

COMMAND_NAMES = {
    END: "END",
    LAUNCH: "LAUNCH",
    FILL: "FILL",
    TEST: "TEST",
    UPDATE: "UPDATE",
    IDLE: "IDLE",
    DRAIN: "DRAIN",
    RESET: "RESET",
    UPDATE_AT_NEXT: "UPDATE_AT_NEXT",
}

LAYOUTS = {
    LAUNCH: (("slot", 6), ("org_x", 32), ("org_y", 32), ("org_z", 32), ("kx", 2), ("ky", 2), ("kz", 2),
             ("sx", 32), ("sy", 32), ("sz", 32), ("cull", 1), ("tmax", 32)),
    FILL: (("index", 8), ("v0_x", 32), ("v0_y", 32), ("v0_z", 32), ("v1_x", 32), ("v1_y", 32), ("v1_z", 32),
           ("v2_x", 32), ("v2_y", 32), ("v2_z", 32), ("id", 32)),
    TEST: (("slot", 6), ("tri", 8), ("flag", 1), ("id", 32), ("t", 32), ("det", 32), ("u", 32), ("v", 32), ("w", 32),
           ("flag_cull_disabled", 1), ("cull_disabled_known", 1)),
    UPDATE: (("slot", 6), ("value", 32)),
    UPDATE_AT_NEXT: (("slot", 6), ("value", 32)),
    IDLE: (("cycles", 16),),
    RESET: (("cycles", 16),),
    END: (),
    DRAIN: (),
}

LINE_DIGITS = 128


@dataclass
class Command:
    opcode: int
    fields: dict = field(default_factory=dict)

    def encode(self):
        word = self.opcode << 508
        position = 0
        for name, width in LAYOUTS[self.opcode]:
            value = self.fields.get(name, 0)
            assert 0 <= value < (1 << width), (COMMAND_NAMES[self.opcode], name, value)
            word |= value << position
            position += width
        return f"{word:0{LINE_DIGITS}x}"

    @classmethod
    def decode(cls, line):
        word = int(line, 16)
        opcode = word >> 508
        values = {}
        position = 0
        for name, width in LAYOUTS[opcode]:
            values[name] = (word >> position) & ((1 << width) - 1)
            position += width
        return cls(opcode, values)


def launch_command(slot, ray):
    values = {name.name: getattr(ray, name.name) for name in fields(Ray)}
    values["slot"] = slot
    return Command(LAUNCH, values)


def fill_command(index, triangle):
    values = {name.name: getattr(triangle, name.name) for name in fields(Triangle)}
    values["index"] = index
    return Command(FILL, values)


class RayTriangleUnit:
    def __init__(self):
        self.ray_store = [None] * SLOTS
        self.triangle_buffer = [None] * TRIANGLES
        self.tmax_store = [None] * SLOTS
        self.update_flags = [False] * SLOTS
        self.error = 0
        self.cull_disable = 0

    def reset(self):
        self.update_flags = [False] * SLOTS
        self.error = 0
        self.cull_disable = 0

    def write_debug(self, value):
        self.cull_disable = value & 1

    def launch(self, slot, ray):
        if sorted((ray.kx, ray.ky, ray.kz)) != [0, 1, 2]:
            self.error |= 1
        self.ray_store[slot] = ray
        self.update_flags[slot] = False

    def fill(self, index, triangle):
        self.triangle_buffer[index] = triangle

    def update(self, slot, value):
        self.tmax_store[slot] = value
        self.update_flags[slot] = True

    def tmax(self, slot):
        if self.update_flags[slot]:
            return self.tmax_store[slot]
        return self.ray_store[slot].tmax

    def test(self, slot, index):
        return self.test_both(slot, index)[1 if self.cull_disable else 0]

    # the records of one test with DEBUG.cull_disable at 0 and at 1
    def test_both(self, slot, index):
        ray = self.ray_store[slot]
        triangle = self.triangle_buffer[index]
        if ray is None or triangle is None:
            raise ValueError(f"test of slot {slot} and triangle {index} before launch or fill")
        return test_records(ray, triangle, self.tmax(slot))


# with both_flags, each test also carries its flag with DEBUG.cull_disable set, for the release 1.1 testbench
def run_stream(commands, unit=None, both_flags=False):
    if unit is None:
        unit = RayTriangleUnit()
    records = []
    for command in commands:
        values = command.fields
        if command.opcode == LAUNCH:
            unit.launch(values["slot"], Ray(**{name.name: values[name.name] for name in fields(Ray)}))
        elif command.opcode == FILL:
            unit.fill(values["index"], Triangle(**{name.name: values[name.name] for name in fields(Triangle)}))
        elif command.opcode in (UPDATE, UPDATE_AT_NEXT):
            unit.update(values["slot"], values["value"])
        elif command.opcode == RESET:
            unit.reset()
        elif command.opcode == TEST:
            culled, unculled = unit.test_both(values["slot"], values["tri"])
            record = unculled if unit.cull_disable else culled
            values.update(flag=record.flag, id=record.id, t=record.t, det=record.det, u=record.u, v=record.v, w=record.w)
            if both_flags:
                values.update(flag=culled.flag, flag_cull_disabled=unculled.flag, cull_disabled_known=1)
            records.append((values["slot"], record))
        elif command.opcode == END:
            break
    return records
