#!/usr/bin/env python3
"""Hold of the flow against sign-off's on the same routed layout, endpoint by endpoint."""
import argparse
import sys


def flow_slacks(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            endpoint, slack = line.rstrip("\n").split("\t")
            slacks[endpoint] = float(slack)
    return slacks


def signoff_slacks(path):
    # rows "slack min hold ... slack_ns endpoint startpoint" of the timing run's table
    slacks = {}
    with open(path) as handle:
        for line in handle:
            if not line.startswith("slack\tmin\thold\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            endpoint, slack = fields[5], float(fields[4]) * 1000.0
            slacks[endpoint] = min(slack, slacks.get(endpoint, slack))
    return slacks


parser = argparse.ArgumentParser()
parser.add_argument("flow", help="TSV of flow/hold_ends.tcl")
parser.add_argument("signoff", help="sta.tsv of the sign-off timing run of the same mode and corner")
parser.add_argument("--label", default="")
parser.add_argument("--worst", type=int, default=10)
parser.add_argument("--limit", type=float, default=2.0, help="largest difference allowed, in ps")
args = parser.parse_args()

flow = flow_slacks(args.flow)
signoff = signoff_slacks(args.signoff)
if not signoff:
    sys.exit(f"hold_agreement: {args.signoff} has no hold rows")
if not flow:
    sys.exit(f"hold_agreement: {args.flow} has no endpoints")

# the worst endpoints of sign-off; one that the flow has above 50 ps differs by more than the limit
worst = sorted(signoff.items(), key=lambda item: item[1])[:args.worst]
failed = 0
print(f"{'endpoint':62s} {'sign-off':>9s} {'flow':>9s} {'flow - sign-off':>16s}")
for endpoint, slack in worst:
    if endpoint not in flow:
        if slack < 50.0 - args.limit:
            failed += 1
        print(f"{endpoint:62s} {slack:9.2f} {'> 30':>9s}")
        continue
    difference = flow[endpoint] - slack
    failed += abs(difference) > args.limit
    print(f"{endpoint:62s} {slack:9.2f} {flow[endpoint]:9.2f} {difference:16.2f}")

common = [endpoint for endpoint in flow if endpoint in signoff]
differences = [flow[endpoint] - signoff[endpoint] for endpoint in common]
spread = f", min {min(differences):.2f}, max {max(differences):.2f}" if differences else ""
status = "PASS" if failed == 0 else "FAIL"
print(f"hold_agreement: {args.label} {len(common)} endpoints under 50 ps in both{spread} ps; "
      f"{failed} of the {len(worst)} worst differ by more than {args.limit:.1f} ps: {status}")
sys.exit(1 if failed else 0)
