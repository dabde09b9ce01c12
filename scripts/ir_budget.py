#!/usr/bin/env python3
# ============================================================================
# ir_budget.py               Static IR drop of both levels against 3%
# ============================================================================
"""Adds the static IR drop of the partition and of the top, each read from
its sign-off report, and holds the sum to the 3% of the requirements. Each
level's own share (1.0% and 2.0%) is held by its own sign-off.

Usage: ir_budget.py PARTITION_REPORT TOP_REPORT [--limit PCT]
Exit status 0 within the limit, 1 over it, 2 when a report cannot be read.
"""

import argparse
import json
import sys


def drop(path):
    try:
        with open(path) as report:
            figures = json.load(report)["figures"]
        return float(figures["ir_drop_pct"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"ir_budget: no ir_drop_pct in {path}: {error}", file=sys.stderr)
        sys.exit(2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("partition")
    parser.add_argument("top")
    parser.add_argument("--limit", type=float, default=3.0)
    args = parser.parse_args()

    partition = drop(args.partition)
    top = drop(args.top)
    total = partition + top
    verdict = "PASS" if total <= args.limit else "MISS"
    print(f"{verdict}  static IR drop {total:.3f}% = partition {partition:.3f}% + top {top:.3f}% "
          f"(limit {args.limit:.1f}%)")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
