#!/usr/bin/env python3
import argparse
import sys
import tomllib


def locked_periods(path, mode):
    """Period in ns of every clock that the limits lock for the mode."""
    with open(path, "rb") as limits_file:
        limits = tomllib.load(limits_file)
    periods = {}
    for entry in limits.get("timing", {}).get("clock", []):
        if mode not in entry.get("modes", []):
            continue
        name = entry.get("name")
        period = entry.get("period_ns")
        if name in periods or isinstance(period, bool) or not isinstance(period, (int, float)):
            raise ValueError(f"{path}: clock {name} in mode {mode} locked twice or without a period")
        periods[name] = float(period)
    if "core_clk" not in periods:
        raise ValueError(f"{path} locks no period of core_clk in mode {mode}")
    return periods


def timed_clock(text):
    name, separator, period = text.partition("=")
    if not separator:
        raise argparse.ArgumentTypeError(f"{text} is not CLOCK=PS")
    return name, float(period)


def main():
    parser = argparse.ArgumentParser(description="clock periods locked in a level's limits, and the timed periods "
                                                 "against them")
    parser.add_argument("limits", help="signoff/LEVEL.limits.toml")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--timed", type=timed_clock, action="append", default=[], metavar="CLOCK=PS",
                        help="a clock and the period that the timer holds for it")
    parser.add_argument("--sdc", default="the constraints", help="constraints the timed periods came from")
    arguments = parser.parse_args()
    try:
        locked = locked_periods(arguments.limits, arguments.mode)
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL no locked period: {error}")
        return 1
    if not arguments.timed:
        for name, period in locked.items():
            print(f"{name} {period:g}")
        return 0

    # The locked figures have five decimals of ns, so both sides are rounded to 0.01 ps and may differ by no
    # more than that: 888.889 ps matches 0.88889 ns and 941.176 ps matches 0.94118 ns.
    timed = dict(arguments.timed)
    failed = False
    for name, period in locked.items():
        if name not in timed:
            print(f"FAIL period of {name} in {arguments.mode}: no such clock in {arguments.sdc}, "
                  f"{period:g} ns locked in {arguments.limits}")
            failed = True
            continue
        difference = abs(round(timed[name], 2) - round(period * 1000, 2))
        status = "PASS" if difference <= 0.01 + 1e-9 else "FAIL"
        failed = failed or status == "FAIL"
        print(f"{status} period of {name} in {arguments.mode}: {timed[name]:.3f} ps timed from {arguments.sdc}, "
              f"{period:g} ns locked in {arguments.limits}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
