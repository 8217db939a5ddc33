#!/usr/bin/env python3
"""Design the APB ready mend of release 1.4 in metal on the compact top's routed netlist.

Two changes, both on the bridge's ready port register. Its next state also needs psel and penable, so a spare
NAND2 of the two input buffers' nets and a spare inverter of the old next state feed a spare NOR2 that drives the
register's D in place of the old net. The port becomes the AND of the register and the APB reset synchronizer's
output, so a second spare NOR2 of the two registers' QN nets drives the port's output buffer in place of the
inverter that drove it. Both cones are checked before and after the change.
"""
import argparse
import math
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from metal_patch import Netlist, read_liberty, read_netlist, read_positions  # noqa: E402

READY_PORT = "pready"
READY_REGISTER = "u_apb_bridge.pready_port_reg"
RESET_REGISTER = "u_apb_reset_sync.reset_n_out"
ACCESS_PORTS = ("psel", "penable")


def fail(message):
    sys.exit(f"ready patch: {message}")


def register(netlist, prefix):
    found = [name for name in netlist.instances if name.startswith(prefix + "$") and netlist.is_register(name)]
    if len(found) != 1:
        fail(f"{len(found)} registers named {prefix}")
    cell, pins = netlist.instances[found[0]]
    if set(pins) & {"Q"} or "QN" not in pins:
        fail(f"{found[0]} ({cell}) has no single inverted output")
    return found[0], pins["QN"]


def input_buffer(netlist, port):
    buffers = [name for name, pin in netlist.loads.get(port, [])
               if netlist.library[netlist.instances[name][0]].get("Y", ("", None))[1] == "A"]
    if len(netlist.loads.get(port, [])) != 1 or len(buffers) != 1:
        fail(f"port {port} does not drive a single buffer")
    return buffers[0], netlist.instances[buffers[0]][1]["Y"]


def unused_spares(instances, prefix, inputs):
    return [name for name, (cell, pins) in instances.items()
            if name.startswith("spare_") and cell.startswith(prefix)
            and all(pins.get(pin, "").endswith("_low") or pins.get(pin, "").endswith("_high") for pin in inputs)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    instances = read_netlist(arguments.netlist)
    netlist = Netlist(instances, library)
    positions = read_positions(arguments.def_file)

    # the port's cone: a buffer from the inverted ready register
    ready_flop, ready_qn = register(netlist, READY_REGISTER)
    reset_flop, reset_qn = register(netlist, RESET_REGISTER)
    if READY_PORT not in netlist.driver:
        fail(f"no driver of port {READY_PORT}")
    buffer, _ = netlist.driver[READY_PORT]
    buffer_cell, buffer_pins = instances[buffer]
    if library[buffer_cell]["Y"][1] != "A":
        fail(f"{READY_PORT} is driven by {buffer} ({buffer_cell}), not a buffer")
    if netlist.support(READY_PORT) != {ready_qn}:
        fail(f"{READY_PORT} depends on {sorted(netlist.support(READY_PORT) or [])}, not on {ready_flop} alone")
    if netlist.table(READY_PORT, [ready_qn]) != 0b01:
        fail(f"{READY_PORT} is not the ready register's value")

    # the register's next state and the access phase's inputs
    next_state = instances[ready_flop][1]["D"]
    state_leaves = sorted(netlist.support(next_state) or [])
    if not state_leaves or set(state_leaves) & set(ACCESS_PORTS):
        fail(f"next state {next_state} of {ready_flop} depends on {state_leaves}")
    access = [input_buffer(netlist, port) for port in ACCESS_PORTS]

    # the nearest unused spares, their inputs still on their cluster's tie nets
    goal = [sum(values) / 3 for values in zip(positions[ready_flop], positions[reset_flop], positions[buffer])]
    def nearest(prefix, inputs, count):
        found = sorted(unused_spares(instances, prefix, inputs), key=lambda name: math.dist(positions[name], goal))
        if len(found) < count:
            fail(f"{len(found)} unused spare {prefix}, {count} needed")
        return found[:count]
    port_nor, next_nor = nearest("NOR2", ("A", "B"), 2)
    access_nand, = nearest("NAND2", ("A", "B"), 1)
    state_inverter, = nearest("INV", ("A",), 1)

    commands = [(access_nand, "A", access[0][1]), (access_nand, "B", access[1][1]), (access_nand, "Y", "metal_access_n"),
                (state_inverter, "A", next_state), (state_inverter, "Y", "metal_respond_n"),
                (next_nor, "A", "metal_respond_n"), (next_nor, "B", "metal_access_n"), (next_nor, "Y", "metal_ready_next"),
                (ready_flop, "D", "metal_ready_next"),
                (port_nor, "A", ready_qn), (port_nor, "B", reset_qn), (port_nor, "Y", "metal_ready"),
                (buffer, "A", "metal_ready")]

    # both cones after the change
    changed = {name: (cell, dict(pins)) for name, (cell, pins) in instances.items()}
    for name, pin, net in commands:
        changed[name][1][pin] = net
    after = Netlist(changed, library)
    if after.support(READY_PORT) != {ready_qn, reset_qn}:
        fail(f"after the change {READY_PORT} depends on {sorted(after.support(READY_PORT) or [])}")
    if after.table(READY_PORT, [ready_qn, reset_qn]) != 0b0001:
        fail(f"after the change {READY_PORT} is not the NOR of {ready_qn} and {reset_qn}")
    leaves = state_leaves + list(ACCESS_PORTS)
    if after.support("metal_ready_next") != set(leaves):
        fail(f"after the change the next state depends on {sorted(after.support('metal_ready_next') or [])}")
    before = netlist.table(next_state, state_leaves)
    expected = 0
    for row in range(1 << len(leaves)):
        if before >> (row & ((1 << len(state_leaves)) - 1)) & 1 and row >> len(state_leaves) == 0b11:
            expected |= 1 << row
    if after.table("metal_ready_next", leaves) != expected:
        fail("after the change the next state is not the old one ANDed with psel and penable")
    if after.support(next_state) != netlist.support(next_state):
        fail(f"the change touches the cone of {next_state}")

    with open(arguments.tcl, "w") as tcl:
        tcl.write("# generated by eco/ready_patch.py from the base's routed netlist; do not edit\n")
        tcl.write("set metal_connections {\n")
        for instance, pin, net in commands:
            tcl.write(f"  {{{instance}}} {pin} {{{net}}}\n")
        tcl.write("}\n")

    with open(arguments.report, "w") as report:
        report.write(f"ready register {ready_flop}, QN {ready_qn}, D {next_state}, at {positions[ready_flop][0]:.2f} "
                     f"{positions[ready_flop][1]:.2f} um\n")
        report.write(f"reset register {reset_flop}, QN {reset_qn}, at {positions[reset_flop][0]:.2f} "
                     f"{positions[reset_flop][1]:.2f} um\n")
        for port, (name, net) in zip(ACCESS_PORTS, access):
            report.write(f"{port} buffer {name} ({instances[name][0]}), net {net}, at {positions[name][0]:.2f} "
                         f"{positions[name][1]:.2f} um\n")
        report.write(f"port buffer {buffer} ({buffer_cell}) at {positions[buffer][0]:.2f} {positions[buffer][1]:.2f} um, "
                     f"input {buffer_pins['A']} before the change\n")
        for spare in (access_nand, state_inverter, next_nor, port_nor):
            report.write(f"spare {spare} ({instances[spare][0]}) at {positions[spare][0]:.2f} "
                         f"{positions[spare][1]:.2f} um, {math.dist(positions[spare], goal):.1f} um from the centre\n")
        report.write(f"connections {len(commands)}, spares used 4\n")


if __name__ == "__main__":
    main()
