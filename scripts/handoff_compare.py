#!/usr/bin/env python3
"""Port slack of the hand-off trial against the sign-off run of the same build."""

import argparse
import math
import pathlib
import re
import sys

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
MODES = ("func", "shift")


def read_trial(path):
    ports = {}
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["port", "direction", "setup_ns", "hold_ns"]:
        sys.exit(f"handoff_compare: {path} has no header line")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 4 or fields[1] not in ("input", "output"):
            sys.exit(f"handoff_compare: {path}:{number}: cannot read '{line}'")
        ports[fields[0]] = (fields[1], slack(fields[2]), slack(fields[3]))
    return ports


def slack(text):
    if text == "INF":
        return math.inf
    try:
        return float(text)
    except ValueError:
        sys.exit(f"handoff_compare: '{text}' is no slack")


def read_signoff(path):
    worst = {}
    ports = set()
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        fields = line.split("\t")
        if fields[0] == "port":
            ports.add(fields[1])
        elif fields[0] == "end":
            ended = True
        elif fields[0] == "slack":
            if len(fields) != 7 or fields[1] not in ("max", "min"):
                sys.exit(f"handoff_compare: {path}:{number}: cannot read a slack line")
            side, _, is_port, value, endpoint, startpoint = fields[1:]
            port = endpoint if is_port == "1" else startpoint
            key = (port, "setup" if side == "max" else "hold")
            worst[key] = min(worst.get(key, math.inf), float(value))
    if not ended or not ports:
        sys.exit(f"handoff_compare: {path} is incomplete")
    return ports, worst


def group_of(port):
    return re.sub(r"\[\d+\]$", "[*]", port)


def cell(value):
    return "-" if math.isinf(value) else f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--trial", type=pathlib.Path, default=pathlib.Path("build/handoff"))
    parser.add_argument("--signoff", type=pathlib.Path, default=pathlib.Path("build/signoff/tridacna_dsk"))
    args = parser.parse_args()

    report = []
    lost = []
    for mode in MODES:
        for corner, kit_corner in CORNERS.items():
            trial_file = args.trial / f"ports_{corner}_{mode}.tsv"
            signoff_file = args.signoff / "timing" / mode / kit_corner / "sta.tsv"
            for path in (trial_file, signoff_file):
                if not path.is_file():
                    sys.exit(f"handoff_compare: {path} does not exist")
            trial = read_trial(trial_file)
            signoff_ports, signoff = read_signoff(signoff_file)
            signal_ports = {port for port in signoff_ports if port not in ("VDD", "VSS")}
            if set(trial) != signal_ports:
                sys.exit(f"handoff_compare: the model's ports differ from the block's: "
                         f"{sorted(set(trial) ^ signal_ports)[:5]}")

            groups = {}
            for port, (direction, trial_setup, trial_hold) in trial.items():
                row = groups.setdefault(group_of(port), {
                    "direction": direction, "count": 0, "trial": [math.inf, math.inf],
                    "signoff": [math.inf, math.inf], "apart": [0.0, 0.0]})
                row["count"] += 1
                for index, (check, value) in enumerate((("setup", trial_setup), ("hold", trial_hold))):
                    reference = signoff.get((port, check), math.inf)
                    row["trial"][index] = min(row["trial"][index], value)
                    row["signoff"][index] = min(row["signoff"][index], reference)
                    if math.isinf(value) and not math.isinf(reference):
                        lost.append(f"{mode} {corner} {check} {port}")
                    elif not math.isinf(value) and not math.isinf(reference):
                        difference = value - reference
                        if abs(difference) > abs(row["apart"][index]):
                            row["apart"][index] = difference

            report.append(f"{mode} mode, {corner} corner (sign-off {kit_corner})")
            report.append(f"{'ports':<18} {'dir':<6} {'n':>3}  {'setup trial':>11} {'sign-off':>8} {'apart':>7}"
                          f"  {'hold trial':>10} {'sign-off':>8} {'apart':>7}")
            for name in sorted(groups):
                row = groups[name]
                report.append(
                    f"{name:<18} {row['direction']:<6} {row['count']:>3}  {cell(row['trial'][0]):>11} "
                    f"{cell(row['signoff'][0]):>8} {row['apart'][0]:>+7.3f}  {cell(row['trial'][1]):>10} "
                    f"{cell(row['signoff'][1]):>8} {row['apart'][1]:>+7.3f}")
            report.append("")

    report.append("slack in ns, worst of the group; apart is the largest trial minus sign-off figure of one port; "
                  "- is not timed")
    text = "\n".join(report) + "\n"
    (args.trial / "comparison.txt").write_text(text)
    print(text, end="")
    if lost:
        print(f"handoff_compare: the model leaves {len(lost)} checks of sign-off untimed, such as {lost[0]}")
        sys.exit(1)


if __name__ == "__main__":
    main()
