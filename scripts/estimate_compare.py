#!/usr/bin/env python3
"""Compare the resizer's estimates with the sign-off's parasitics.

Reads the slack files that flow/scripts/estimate_compare.tcl writes (one register data input a line: pin, setup
slack in ps) and prints, for each estimate, the mean and the 10% and 90% points of (estimate less sign-off) over the
endpoints that the sign-off's parasitics rank worst, and the slack at one named endpoint.
"""
import argparse
import math
import pathlib
import sys

SOURCES = ["placement", "placement_c1.8", "placement_r1.3_c1.5", "global_routing"]


def read(path):
    if not path.exists():
        sys.exit(f"estimate_compare: no file {path}")
    slacks = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 2:
            sys.exit(f"estimate_compare: {path}:{number}: not 'pin<TAB>slack': {line!r}")
        try:
            value = float(fields[1])
        except ValueError:
            sys.exit(f"estimate_compare: {path}:{number}: no number: {line!r}")
        # An input that no clock times reads as a huge slack; it is left out.
        if math.isfinite(value) and abs(value) < 1e6:
            slacks[fields[0]] = value
    if not slacks:
        sys.exit(f"estimate_compare: {path} holds no timed endpoint")
    return slacks


def point(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, type=pathlib.Path)
    parser.add_argument("--endpoint", required=True)
    parser.add_argument("--worst", type=int, nargs="+", default=[100, 1000])
    args = parser.parse_args()
    signoff = read(args.dir / "slack_signoff.tsv")
    ranked = sorted(signoff, key=signoff.get)
    if args.endpoint not in signoff:
        sys.exit(f"estimate_compare: {args.endpoint} is not a timed endpoint")
    print(f"sign-off parasitics: {len(signoff)} endpoints, worst {signoff[ranked[0]]:.1f} ps, "
          f"{args.endpoint} {signoff[args.endpoint]:.1f} ps")
    for source in SOURCES:
        estimate = read(args.dir / f"slack_{source}.tsv")
        parts = []
        for count in args.worst:
            pins = [pin for pin in ranked[:count] if pin in estimate]
            if len(pins) < count:
                sys.exit(f"estimate_compare: {source} lacks {count - len(pins)} of the {count} worst endpoints")
            gaps = [estimate[pin] - signoff[pin] for pin in pins]
            parts.append(f"{count} worst: mean {sum(gaps) / len(gaps):+.1f} ps "
                         f"({point(gaps, 0.1):+.1f} to {point(gaps, 0.9):+.1f})")
        print(f"{source}: " + "; ".join(parts) + f"; {args.endpoint} {estimate[args.endpoint]:.1f} ps")


if __name__ == "__main__":
    main()
