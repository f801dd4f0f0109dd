#!/usr/bin/env python3
import argparse
import csv
import sys

GROUPS = ["req_*", "map_*", "cfg_*", "rst_n", "rsp_*", "rsp_ready", "evt_*"]


def group_of(pin):
    name = pin.split("/", 1)[1].split("[")[0]
    if name in ("rst_n", "rsp_ready"):
        return name
    group = name.split("_")[0] + "_*"
    if group not in GROUPS:
        raise SystemExit(f"budget_groups: {pin} is in no port group")
    return group


def read(path):
    with open(path) as handle:
        return {row["pin"]: row for row in csv.DictReader(handle)}


def main():
    parser = argparse.ArgumentParser(description="Worst budget-view slack of each slice port group")
    parser.add_argument("budget", help="ports CSV of scripts/budget_slack.tcl")
    parser.add_argument("--flat", help="ports.csv of a flat timing session at SS")
    parser.add_argument("--real", help="ports CSV of scripts/budget_slack.tcl on the real views")
    parser.add_argument("--insertion", type=float, help="the budget view's mean register clock arrival")
    args = parser.parse_args()

    budget = read(args.budget)
    flat = read(args.flat) if args.flat else {}
    real = read(args.real) if args.real else {}
    worst = {}
    for pin, row in budget.items():
        if row["slack_ps"] == "":
            raise SystemExit(f"budget_groups: no timed path at {pin}")
        group = group_of(pin)
        slack = float(row["slack_ps"])
        if group not in worst or slack < worst[group][0]:
            worst[group] = (slack, pin)

    header = f"{'group':10} {'budget':>8} {'pin':28}"
    if real:
        header += f" {'715 real':>9}"
    if args.insertion is not None:
        header += f" {'pin clk':>8} {'launch':>7} {'capture':>8} {'level':>7} {'split':>7}"
    if flat:
        header += f" {'440-flat':>9} {'pin':28} {'diff':>7} {'rest':>6}"
    print(header)
    for group in GROUPS:
        slack, pin = worst[group]
        line = f"{group:10} {slack:8.1f} {pin:28}"
        if real:
            line += f" {min(float(row['slack_ps']) for name, row in real.items() if group_of(name) == group):9.1f}"
        split = None
        if args.insertion is not None:
            # Clock terms at the worst pin, against the midway arrivals of
            # the split; what is left estimates 440 less the outside time
            row = budget[pin]
            launch_late, launch_mid = float(row["launch_late_ps"]), float(row["launch_mid_ps"])
            capture_early, capture_mid = float(row["capture_early_ps"]), float(row["capture_mid_ps"])
            top_mean = float(row["top_mean_ps"])
            if row["direction"] == "input":
                terms = (capture_early - capture_mid, launch_mid - launch_late, 0.0,
                         capture_mid + args.insertion - top_mean)
            else:
                terms = (launch_mid - launch_late, 0.0, capture_early - capture_mid,
                         top_mean - args.insertion - launch_mid)
            split = slack - sum(terms) - float(row["crpr_ps"])
            line += "".join(f" {term:{width}.1f}" for term, width in zip(terms, (8, 7, 8, 7))) + f" {split:7.1f}"
        if flat:
            rows = [row for name, row in flat.items() if row["type"] == "check" and group_of(name) == group]
            if not rows:
                raise SystemExit(f"budget_groups: no flat path in {group}")
            top = max(rows, key=lambda row: float(row["outside_ps"]))
            target = 440.0 - float(top["outside_ps"])
            line += f" {target:9.1f} {top['pin']:28} {slack - target:7.1f}"
            if split is not None:
                line += f" {split - target:6.1f}"
        print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
