#!/usr/bin/env python3
# =============================================================================
# eco_loads.py: setup through the nets that took a new load
# =============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('table', help='7_eco_loads.txt of the ECO stage')
    args = parser.parse_args()

    rows = []
    total = None
    with open(args.table) as handle:
        for line in handle:
            line = line.strip()
            if not line:
                continue
            match = re.fullmatch(r'(\S+)\s+(-?\d+\.\d)\s+(-?\d+\.\d)', line)
            if match:
                rows.append((match.group(1), float(match.group(2)), float(match.group(3))))
                continue
            match = re.fullmatch(r'nets (\d+), short of time \d+', line)
            if match:
                total = int(match.group(1))
                continue
            print('eco loads: line not understood: %s  FAIL' % line)
            return 1

    if total is None or total != len(rows) or not rows:
        print('eco loads: %d rows against a count of %s  FAIL' % (len(rows), total))
        return 1
    short = [row for row in rows if row[2] < 0]
    for name, before, after in short:
        print('%-44s before %8.1f  after %8.1f  FAIL' % (name, before, after))
    least = min(rows, key=lambda row: row[2])
    print('eco loads: %d nets, least setup slack after the change %.1f ps on %s, %d short  %s'
          % (len(rows), least[2], least[0], len(short), 'FAIL' if short else 'PASS'))
    return 1 if short else 0


if __name__ == '__main__':
    sys.exit(main())
