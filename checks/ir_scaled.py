"""Macro powers for the static drop check, and its verdict from the solver's node voltages."""
import argparse
import csv
import json
import sys
import tomllib
from pathlib import Path


def fail(message):
    print(f"IR SCALED FAIL {message}")
    sys.exit(1)


def read_toml(path):
    try:
        with open(path, "rb") as file:
            return tomllib.load(file)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"input: {path}: {error}")


def read_json(path):
    try:
        with open(path) as file:
            return json.load(file)
    except (OSError, json.JSONDecodeError) as error:
        fail(f"input: {path}: {error}")


def clk_period(periods, where):
    if len(periods) != 1 or not isinstance(periods[0], (int, float)) or periods[0] <= 0:
        fail(f"input: {where} gives no single functional period of clk")
    return float(periods[0])


def macros(args):
    limits = read_toml(args.limits)
    design = read_json(args.design)
    stated = limits.get("power", {}).get("macro_mw")
    if not stated:
        fail(f"input: {args.limits} states no macro power")

    # The specification states the macro powers at its own clk period, in the same file.
    rated_ns = clk_period([clock.get("period_ns") for clock in limits.get("timing", {}).get("clock", [])
                           if "clk" in clock.get("name", []) and "func" in clock.get("modes", [])], args.limits)
    period_ns = clk_period([clock.get("period_ns") for clock in design.get("clocks", []) if clock.get("port") == "clk"],
                           args.design)
    scale = rated_ns / period_ns

    with open(args.out, "w") as file:
        for name, milliwatts in sorted(stated.items()):
            if not isinstance(milliwatts, (int, float)) or milliwatts <= 0:
                fail(f"input: {args.limits}: macro_mw.{name} is not a power")
            file.write(f"{name} {milliwatts:.6g} {milliwatts * scale:.6g}\n")
            print(f"{name}: {milliwatts:g} mW at {rated_ns:g} ns, {milliwatts * scale:.3f} mW at {period_ns:g} ns")


def worst_drop(path, net, volts):
    """Worst drop in volts over the instance terminals, and where it is."""
    worst = None
    try:
        with open(path, newline="") as file:
            rows = csv.DictReader(file)
            for number, row in enumerate(rows, start=2):
                try:
                    voltage = float(row["Voltage"])
                    place = (row["Instance"], float(row["X location"]), float(row["Y location"]))
                except (KeyError, TypeError, ValueError):
                    fail(f"input: {path} line {number} cannot be read")
                drop = volts - voltage if net == "VDD" else voltage
                if worst is None or drop > worst[0]:
                    worst = (drop,) + place
    except OSError as error:
        fail(f"input: {path}: {error}")
    if worst is None:
        fail(f"input: {path} holds no node")
    return worst


def judge(args):
    report = read_json(Path(args.signoff) / "report.json")
    signoff_pct = report.get("figures", {}).get("ir_drop_pct")
    if not isinstance(signoff_pct, (int, float)):
        fail(f"input: {args.signoff}/report.json has no figure ir_drop_pct")
    config = read_toml(args.config)
    limits = [goal["max"] for goal in config.get("goal", []) if goal.get("figure") == "ir_drop_pct" and "max" in goal]
    if len(limits) != 1:
        fail(f"input: {args.config} has no single goal for ir_drop_pct")
    limit_pct = float(limits[0])

    print(f"{'Net':<5} {'Macro power':<16} {'Drop (mV)':>10} {'Share':>8}  Worst node")
    worst = {}
    for power in ("specification", "scaled"):
        for net in ("VDD", "VSS"):
            drop, instance, x, y = worst_drop(Path(args.dir) / f"{power}.{net}.voltage.csv", net, args.volts)
            worst[power, net] = drop / args.volts * 100
            print(f"{net:<5} {power:<16} {drop * 1e3:>10.3f} {worst[power, net]:>7.3f}%  {instance} ({x:g}, {y:g})")

    failures = []
    own_pct = max(worst["specification", net] for net in ("VDD", "VSS"))
    apart = abs(own_pct - signoff_pct) / signoff_pct * 100
    print(f"With the specification's macro power: {own_pct:.3f}% here, {signoff_pct:.3f}% in sign-off, "
          f"{apart:.1f}% apart (at most {args.tolerance:g}%)")
    if apart > args.tolerance:
        failures.append(f"agreement: {own_pct:.3f}% with the specification's macro power against sign-off's "
                        f"{signoff_pct:.3f}%, {apart:.1f}% apart where {args.tolerance:g}% is allowed")
    for net in ("VDD", "VSS"):
        if worst["scaled", net] > limit_pct:
            failures.append(f"{net}: {worst['scaled', net]:.3f}% of {args.volts:g} V with the macro power at the clk "
                            f"period, over the limit of {limit_pct:g}%")
    for failure in failures:
        print(f"IR SCALED FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"IR SCALED PASS {max(worst['scaled', net] for net in ('VDD', 'VSS')):.3f}% at most {limit_pct:g}%")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("macros")
    command.add_argument("--limits", required=True)
    command.add_argument("--design", required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("judge")
    command.add_argument("--dir", required=True)
    command.add_argument("--signoff", required=True)
    command.add_argument("--config", required=True)
    command.add_argument("--volts", type=float, required=True)
    command.add_argument("--tolerance", type=float, required=True)
    args = parser.parse_args()
    {"macros": macros, "judge": judge}[args.command](args)


if __name__ == "__main__":
    main()
