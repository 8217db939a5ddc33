#!/usr/bin/env python3
"""Probe of the bench: in which phase of pclk does run apb start the second CTRL write of enable_check?

The APB driver of the bench starts a setup phase at once and assumes that it is called on a falling pclk edge.
In enable_check the write that sets CTRL.enable again follows a wait on clk edges; where that wait ends in
pclk's high phase, the setup phase holds no rising edge of pclk (review of the 1.125 GHz grade, finding G5).

The probe copies the bench of a sign-off configuration, adds one $display before that write (nothing else),
runs the bench of the copy with the sign-off command, and reads the printed pclk value from the log of run apb.
It passes when every probed write starts with pclk low, and fails when one starts with pclk high, when the
write or the probe line is not found, or when the bench does not run.

Usage: apb_start_probe.py CONFIG.toml OUT_FOLDER [--signoff COMMAND] [--cores N] [--bench FILE] [--patch FILE]
--bench copies FILE in place of the configuration's tb/rtu_tb.sv, and --patch applies a unified diff to the
copy before the probe goes in (so a fast configuration can run a bench without the grade's APB patch).
"""
import argparse
import json
import pathlib
import re
import shutil
import subprocess
import sys

PROBE = '    $display("APB-START-PROBE CTRL write of enable_check at %0.3f ns, pclk %b", $realtime, pclk);\n'
ANCHOR = re.compile(r"^\s*requests_blocked = 1'b0;\s*$")
WRITE = re.compile(r"^\s*apb_write\(ADDRESS_CTRL, 32'h1, 1'b0\);\s*$")
RESULT = re.compile(r"^APB-START-PROBE CTRL write of enable_check at (\S+ ns), pclk (\S+)\s*$")


def fail(message):
    print(f"apb_start_probe: FAIL: {message}")
    sys.exit(1)


def add_probe(lines):
    """Insert the probe before the CTRL write that follows the end of the blocked requests."""
    for index, line in enumerate(lines):
        if not ANCHOR.match(line):
            continue
        for later in range(index + 1, min(index + 6, len(lines))):
            if WRITE.match(lines[later]):
                return lines[:later] + [PROBE] + lines[later:]
        fail(f"no CTRL write within five lines after line {index + 1}")
    fail("enable_check's end of blocked requests not found")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config")
    parser.add_argument("out")
    parser.add_argument("--signoff", default="signoff")
    parser.add_argument("--cores", default="8")
    parser.add_argument("--bench")
    parser.add_argument("--patch", action="append", default=[])
    args = parser.parse_args()

    config_path = pathlib.Path(args.config)
    config_text = config_path.read_text()
    found = re.search(r'^design\s*=\s*"([^"]+)"', config_text, re.M)
    if not found:
        fail(f"{config_path}: no design line")
    design_path = pathlib.Path(found.group(1))
    design = json.loads(design_path.read_text())

    out = pathlib.Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    copy = out / "src"
    copy.mkdir(parents=True)
    benches = [path for path in design["bench"]["files"] if path.endswith("tb/rtu_tb.sv")]
    if len(benches) != 1:
        fail(f"{design_path}: {len(benches)} files named tb/rtu_tb.sv in the bench")
    (copy / "tb").mkdir()
    bench_copy = copy / "tb" / "rtu_tb.sv"
    shutil.copy(args.bench or benches[0], bench_copy)
    for patch in args.patch:
        with open(patch) as stream:
            done = subprocess.run(["patch", "-s", "-p1", "-d", str(copy)], stdin=stream)
        if done.returncode != 0:
            fail(f"{patch} does not apply")
    bench_copy.write_text("".join(add_probe(bench_copy.read_text().splitlines(keepends=True))))

    design["bench"]["files"] = [str(bench_copy) if path == benches[0] else path for path in design["bench"]["files"]]
    probe_design = out / "design.json"
    probe_design.write_text(json.dumps(design, indent=2) + "\n")
    name = config_path.stem + "_apb_probe"
    probe_config = out / f"{name}.toml"
    probe_config.write_text(config_text.replace(found.group(0), f'design = "{probe_design}"', 1))

    run_folder = out / "signoff"
    done = subprocess.run([args.signoff, "run", str(probe_config), "-j", args.cores, "--only", "bench",
                           "--out", str(run_folder)])
    logs = sorted(run_folder.glob("bench/run.test=apb*.log"))
    if not logs:
        fail(f"no log of run apb under {run_folder}/bench (sign-off exit {done.returncode})")
    period = [clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk"]
    high = 0
    probed = 0
    for log in logs:
        for line in log.read_text(errors="replace").splitlines():
            if line.startswith("APB-START-PROBE"):
                matched = RESULT.match(line)
                if not matched:
                    fail(f"{log}: line not understood: {line}")
                probed += 1
                phase = "low" if matched.group(2) == "0" else "high"
                high += phase == "high"
                print(f"{config_path.stem} at {period[0] if period else '?'} ns: {log.name}: CTRL write at "
                      f"{matched.group(1)}, pclk {phase}")
    if probed == 0:
        fail(f"no probe line in {', '.join(str(log) for log in logs)}")
    if high:
        fail(f"{high} of {probed} probed writes start in pclk's high phase")
    print(f"apb_start_probe: PASS: {probed} probed writes start in pclk's low phase")


if __name__ == "__main__":
    main()
