"""Compare the port timing of the hand-off timing model with that of the routed netlist.

Usage: handoff_compare.py CORNER NETLIST_TIMING MODEL_TIMING

Each file holds lines "PORT CHECK SLACK_PS KIND" (slack "none" without a path), written by
checks/handoff_timing.tcl for the same ports and checks under the same boundary SDC. The model
passes when every port and check that has a path in one view has one in the other, when no
slack of the model is more than OPTIMISM_PS above the netlist's (a model that is too optimistic
hides misses at the level above), and when none is more than PESSIMISM_PS below it.

A check whose worst path in the netlist ends at a set_max_delay bound (KIND "bound") is listed
and not compared. The mode gives those bounds with -ignore_clock_latency, and the model has the
clock insertion folded into its arcs, so it reads them optimistic by about that insertion. The
block's own sign-off holds them.
"""
import sys

OPTIMISM_PS = 1.0
PESSIMISM_PS = 10.0


def read_timing(path):
    timing = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            fields = line.split()
            if len(fields) != 4 or fields[1] not in ("setup", "hold") or fields[3] not in ("check", "bound"):
                sys.exit(f"HANDOFF MODEL FAIL: {path}:{number}: unparsed line: {line.rstrip()}")
            port, check, slack, kind = fields
            if slack != "none":
                try:
                    slack = float(slack)
                except ValueError:
                    sys.exit(f"HANDOFF MODEL FAIL: {path}:{number}: unparsed slack: {line.rstrip()}")
            if (port, check) in timing:
                sys.exit(f"HANDOFF MODEL FAIL: {path}:{number}: {port} {check} given twice")
            timing[(port, check)] = (slack, kind)
    if not timing:
        sys.exit(f"HANDOFF MODEL FAIL: {path} holds no port")
    return timing


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    corner, netlist_path, model_path = sys.argv[1:]
    netlist = read_timing(netlist_path)
    model = read_timing(model_path)
    failures = []
    for key in sorted(set(netlist) ^ set(model)):
        failures.append(f"{key[0]} {key[1]} is in one view only")
    compared = 0
    bounds = []
    worst = {"optimism": (0.0, None), "pessimism": (0.0, None)}
    for key in sorted(set(netlist) & set(model)):
        (flat, kind), (abstract, _) = netlist[key], model[key]
        if kind == "bound" and flat != "none" and abstract != "none":
            bounds.append(f"{key[0]} {key[1]} (netlist {flat:.1f} ps, model {abstract:.1f} ps)")
            continue
        if flat == "none" or abstract == "none":
            if flat != abstract:
                failures.append(f"{key[0]} {key[1]}: netlist {flat}, model {abstract}")
            continue
        compared += 1
        gap = abstract - flat
        if gap > worst["optimism"][0]:
            worst["optimism"] = (gap, key)
        if -gap > worst["pessimism"][0]:
            worst["pessimism"] = (-gap, key)
        if gap > OPTIMISM_PS:
            failures.append(f"{key[0]} {key[1]}: model {abstract:.2f} ps, netlist {flat:.2f} ps, "
                            f"{gap:.2f} ps optimistic (at most {OPTIMISM_PS})")
        elif -gap > PESSIMISM_PS:
            failures.append(f"{key[0]} {key[1]}: model {abstract:.2f} ps, netlist {flat:.2f} ps, "
                            f"{-gap:.2f} ps pessimistic (at most {PESSIMISM_PS})")
    for side in ("optimism", "pessimism"):
        gap, key = worst[side]
        where = f" ({key[0]} {key[1]})" if key else ""
        print(f"FIGURE handoff_model_{side}_{corner}_ps {gap:.2f}{where}")
    print(f"Hand-off model at {corner}: {compared} port checks compared")
    for bound in bounds:
        print(f"HANDOFF MODEL NOT COMPARED {corner}: {bound}, a set_max_delay bound")
    if not compared:
        failures.append("no port check has a path in both views")
    for failure in failures[:20]:
        print(f"HANDOFF MODEL FAIL {corner}: {failure}")
    if len(failures) > 20:
        print(f"HANDOFF MODEL FAIL {corner}: and {len(failures) - 20} more")
    if failures:
        sys.exit(1)
    print(f"HANDOFF MODEL PASS {corner}")


if __name__ == "__main__":
    main()
