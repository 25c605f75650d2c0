#!/usr/bin/env python3
import argparse
import json
import math
import sys


def main():
    parser = argparse.ArgumentParser(description="hold one figure of a sign-off report to an own bound")
    parser.add_argument("report", help="report.json of a sign-off run")
    parser.add_argument("--figure", required=True)
    parser.add_argument("--max", type=float, required=True)
    parser.add_argument("--why", default="", help="the bound's reason, printed with the verdict")
    args = parser.parse_args()

    try:
        with open(args.report) as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        sys.exit(f"FIGURE FAIL {args.report}: {error}")
    value = report.get("figures", {}).get(args.figure)
    if not isinstance(value, (int, float)) or isinstance(value, bool) or not math.isfinite(value):
        sys.exit(f"FIGURE FAIL {args.report}: no number for {args.figure}")

    verdict = "PASS" if value <= args.max else "FAIL"
    print(f"FIGURE {verdict} {args.figure} {value:.3f}, at most {args.max}{' (' + args.why + ')' if args.why else ''}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
