#!/usr/bin/env python3
# Worst clock-gating checks at the clock gates' enables, from a sign-off run's timing tables
# python3 scripts/enable_paths.py SIGNOFF_DIR [--gates N] [--worst N]

import argparse
import sys
from pathlib import Path


def read_enables(table):
    """Slack rows of one corner's table that end on a gate enable, as {check: [(slack, end, start)]}."""
    rows = {"setup": [], "hold": []}
    seen_slack = False
    with open(table) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            seen_slack = True
            if len(fields) < 7:
                sys.exit(f"enable paths: FAIL, {table} line {number} can't be read: {line.strip()}")
            check, end, start = fields[2], fields[5], fields[6]
            if check in rows and end.endswith("/ENA"):
                try:
                    slack = float(fields[4]) * 1000.0
                except ValueError:
                    sys.exit(f"enable paths: FAIL, {table} line {number} has no slack: {line.strip()}")
                rows[check].append((slack, end, start))
    if not seen_slack:
        sys.exit(f"enable paths: FAIL, {table} has no slack rows")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_dir", type=Path)
    parser.add_argument("--gates", type=int, default=223, help="enables that the design has")
    parser.add_argument("--worst", type=int, default=5)
    options = parser.parse_args()

    print(f"Clock-gating checks at gate enables, {options.signoff_dir}, mode func, slack in ps")
    failed = False
    for corner in ("SS", "FF"):
        table = options.signoff_dir / "timing" / "func" / corner / "sta.tsv"
        if not table.is_file():
            sys.exit(f"enable paths: FAIL, {table} is missing")
        rows = read_enables(table)
        for check in ("setup", "hold"):
            paths = sorted(rows[check])
            ends = {end for _, end, _ in paths}
            if len(ends) != options.gates:
                print(f"FAIL {corner} {check}: {len(ends)} enables timed, {options.gates} expected")
                failed = True
            if not paths:
                continue
            negative = sum(1 for slack, _, _ in paths if slack < 0)
            print(f"{corner} {check}: {len(ends)} enables, worst {paths[0][0]:+.1f} ps, {negative} below 0")
            for slack, end, start in paths[:options.worst]:
                print(f"    {slack:+8.1f}  {end:<24} from {start}")
    if failed:
        print("enable paths: FAIL")
        sys.exit(1)
    print("enable paths: PASS, every enable timed at both corners")


if __name__ == "__main__":
    main()
