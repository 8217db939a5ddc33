import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "checks"))

from scan_shift import compare_chains

ADDED = "u_regs.debug_cull_disable"
REFERENCE = {0: 3, 1: 2}


def chains(first, second):
    return {0: [f"u_a.q[{index}]$_DFF_P_" for index in range(first)], 1: second}


def test_unchanged_chains_pass():
    notes, failures = compare_chains(chains(3, ["u_b.q$_DFF_P_", "u_c.q$_DFF_P_"]), REFERENCE, [], [], [])
    assert failures == []
    assert notes[-1] == "2 of 2 chains as long as expected from the reference"


def test_added_register_on_a_chain():
    second = ["u_b.q$_DFF_P_", f"{ADDED}$_DFFE_PP_", "u_c.q$_DFF_P_"]
    notes, failures = compare_chains(chains(3, second), REFERENCE, [ADDED], second, [])
    assert failures == []
    assert notes[0] == f"{ADDED} is scanned: flop 2 of 3 from scan_in[1], so chain 1 is one flop longer than in the reference"


def test_added_register_unscanned():
    notes, failures = compare_chains(chains(3, ["u_b.q$_DFF_P_", "u_c.q$_DFF_P_"]), REFERENCE, [ADDED], [],
                                     [f"{ADDED}$_DFFE_PP_"])
    assert failures == []
    assert notes[0] == f"{ADDED} is not scanned: a plain flop on no chain"


def test_added_register_missing_is_noted():
    notes, failures = compare_chains(chains(3, ["u_b.q$_DFF_P_", "u_c.q$_DFF_P_"]), REFERENCE, [ADDED], [], [])
    assert failures == []
    assert notes[0] == f"{ADDED} is not in the netlist"


def test_longer_chain_without_added_register_fails():
    second = ["u_b.q$_DFF_P_", "u_x.q$_DFF_P_", "u_c.q$_DFF_P_"]
    _, failures = compare_chains(chains(3, second), REFERENCE, [ADDED], [], [])
    assert failures == ["chain 1 has 3 flops, expected 2 (reference 2)"]


def test_unscanned_register_with_a_longer_chain_fails():
    second = ["u_b.q$_DFF_P_", "u_x.q$_DFF_P_", "u_c.q$_DFF_P_"]
    _, failures = compare_chains(chains(3, second), REFERENCE, [ADDED], [], [f"{ADDED}$_DFFE_PP_"])
    assert failures == ["chain 1 has 3 flops, expected 2 (reference 2)"]


def test_shorter_chain_fails():
    _, failures = compare_chains(chains(2, ["u_b.q$_DFF_P_", "u_c.q$_DFF_P_"]), REFERENCE, [], [], [])
    assert failures == ["chain 0 has 2 flops, expected 3 (reference 3)"]


def test_added_scan_flop_off_every_chain_fails():
    _, failures = compare_chains(chains(3, ["u_b.q$_DFF_P_", "u_c.q$_DFF_P_"]), REFERENCE, [ADDED],
                                 [f"{ADDED}$_DFFE_PP_"], [])
    assert failures == [f"{ADDED} is a scan flop on no chain"]


def test_chain_count_differs():
    _, failures = compare_chains({0: ["u_a.q$_DFF_P_"] * 3}, REFERENCE, [], [], [])
    assert failures == ["1 chains, the reference has 2"]
