import argparse
import sys

parser = argparse.ArgumentParser(description="hand-off SPEF against sign-off's extraction, in total and net by net")
parser.add_argument("--design", required=True)
parser.add_argument("--handoff", required=True, help="SPEF of the hand-off")
parser.add_argument("--signoff", required=True, help="SPEF of sign-off's extraction at the same corner")
parser.add_argument("--report", required=True)
args = parser.parse_args()

HEADER = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER", "*DELIMITER",
          "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"}
UNITS = {"FF": 1e-3, "PF": 1.0, "NF": 1e3, "UF": 1e6}


def fail(message):
    print(f"FAIL spef compare {args.design}: {message}")
    sys.exit(1)


# each net's total capacitance (pF), and its ground and coupling parts
def read(path):
    try:
        text = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    names = {}
    nets = {}
    scale = None
    section = None
    net = None
    with text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            keyword = words[0]
            if keyword == "*C_UNIT":
                unit = words[2].upper() if len(words) > 2 else ""
                if unit not in UNITS:
                    fail(f"{path}:{number}: unknown capacitance unit")
                scale = float(words[1]) * UNITS[unit]
            elif keyword in HEADER:
                pass
            elif keyword in ("*NAME_MAP", "*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                section = keyword
            elif keyword == "*D_NET":
                if scale is None:
                    fail(f"{path}:{number}: net before *C_UNIT")
                name = names.get(words[1], words[1])
                net = nets[name] = [float(words[2]) * scale, 0.0, 0.0]
                section = keyword
            elif keyword in ("*CONN", "*CAP", "*RES"):
                section = keyword
            elif keyword == "*END":
                net = None
                section = None
            elif section == "*NAME_MAP" and keyword.startswith("*") and len(words) == 2:
                names[keyword] = words[1]
            elif section in ("*PORTS", "*POWER_NETS", "*GROUND_NETS", "*CONN"):
                pass
            elif section == "*CAP" and net is not None and len(words) in (3, 4):
                net[1 if len(words) == 3 else 2] += float(words[-1]) * scale
            elif section == "*RES" and net is not None and len(words) == 4:
                pass
            else:
                fail(f"{path}:{number}: line not understood: {line.strip()[:80]}")
    if net is not None:
        fail(f"{path}: ends inside net {name}")
    if not nets:
        fail(f"{path}: no *D_NET")
    return nets


handoff = read(args.handoff)
signoff = read(args.signoff)
common = sorted(set(handoff) & set(signoff))
only_handoff = sorted(set(handoff) - set(signoff))
only_signoff = sorted(set(signoff) - set(handoff))
if not common:
    fail("no net in both files")
# A port with no load has a net in the hand-off file alone. More than a trace of capacitance outside the common
# nets means that the two files come from different layouts.
for side, nets, names in (("hand-off", handoff, only_handoff), ("sign-off", signoff, only_signoff)):
    unmatched = sum(nets[name][0] for name in names)
    if unmatched > 1e-3 * sum(nets[name][0] for name in common):
        fail(f"{unmatched:.3f} pF in {len(names)} nets only in the {side} file, such as {names[0]}")


def total(nets, names, part=0):
    return sum(nets[name][part] for name in names)


def percent(value, reference):
    return 100.0 * (value - reference) / reference if reference else float("nan")


def quantile(values, fraction):
    return values[min(len(values) - 1, int(fraction * (len(values) - 1) + 0.5))]


handoff_total = total(handoff, common)
signoff_total = total(signoff, common)
lines = [
    f"PASS spef compare {args.design}: hand-off {handoff_total:.1f} pF, sign-off {signoff_total:.1f} pF "
    f"over {len(common)} nets, {percent(handoff_total, signoff_total):+.1f}%",
    f"hand-off {args.handoff}",
    f"sign-off {args.signoff}",
    "",
    "capacitance in pF, with a net's coupling capacitance counted in full in its total",
    f"{'':28} {'hand-off':>10} {'sign-off':>10} {'excess':>8}",
    f"{'total, nets in both':28} {handoff_total:10.3f} {signoff_total:10.3f} {percent(handoff_total, signoff_total):+7.1f}%",
    f"{'ground part':28} {total(handoff, common, 1):10.3f} {total(signoff, common, 1):10.3f}",
    f"{'coupling part':28} {total(handoff, common, 2):10.3f} {total(signoff, common, 2):10.3f}",
    f"{'nets in one file only':28} {len(only_handoff):10d} {len(only_signoff):10d}",
    f"{'their capacitance (fF)':28} {1e3 * total(handoff, only_handoff):10.3f} {1e3 * total(signoff, only_signoff):10.3f}",
]

# by the size of the net in sign-off's extraction
lines += ["", f"{'nets by sign-off total':28} {'nets':>6} {'hand-off':>10} {'sign-off':>10} {'excess':>8}"]
bins = [(0.0, 0.5), (0.5, 1.0), (1.0, 2.0), (2.0, 5.0), (5.0, 10.0), (10.0, 20.0), (20.0, float("inf"))]
for low, high in bins:
    names = [name for name in common if low <= signoff[name][0] * 1e3 < high]
    if not names:
        continue
    label = f"{low:g} fF and over" if high == float("inf") else f"{low:g} to {high:g} fF"
    first, second = total(handoff, names), total(signoff, names)
    lines.append(f"{label:28} {len(names):6d} {first:10.3f} {second:10.3f} {percent(first, second):+7.1f}%")

# per-net ratio over the nets that carry a capacitance in both
ratios = sorted(handoff[name][0] / signoff[name][0] for name in common if signoff[name][0] > 0 and handoff[name][0] > 0)
differences = sorted((handoff[name][0] - signoff[name][0]) * 1e3 for name in common)
lines += ["", f"per net, {len(ratios)} nets with capacitance in both",
          f"{'quantile':28} {'ratio':>8} {'excess (fF)':>12}"]
for fraction in (0.0, 0.05, 0.25, 0.5, 0.75, 0.95, 1.0):
    lines.append(f"{fraction:28.2f} {quantile(ratios, fraction):8.3f} {quantile(differences, fraction):12.3f}")
higher = sum(1 for ratio in ratios if ratio > 1.0)
lines.append(f"hand-off higher on {higher} nets ({100.0 * higher / len(ratios):.1f}%), lower on {len(ratios) - higher}")

if only_handoff or only_signoff:
    lines += ["", "nets in one file only: " + " ".join(only_handoff + only_signoff)]

# the nets that differ most
lines += ["", "largest differences (fF): net, hand-off, sign-off"]
for name in sorted(common, key=lambda name: -abs(handoff[name][0] - signoff[name][0]))[:10]:
    lines.append(f"  {name} {handoff[name][0] * 1e3:.3f} {signoff[name][0] * 1e3:.3f}")

open(args.report, "w").write("\n".join(lines) + "\n")
print(lines[0])
