#!/usr/bin/env python3
# ==============================================================================
# timing_correlation.py: router slack against sign-off, worst endpoints
# ==============================================================================

import argparse
import sys


def signoff_slacks(path, side):
    """Worst slack of each endpoint from sign-off's facts file, in ns."""
    slacks = {}
    with open(path) as facts:
        for number, line in enumerate(facts, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != side:
                continue
            if len(fields) < 6:
                sys.exit(f"{path}:{number}: cannot read the slack line")
            endpoint, slack = fields[5], float(fields[4])
            slacks[endpoint] = min(slacks.get(endpoint, slack), slack)
    if not slacks:
        sys.exit(f"{path}: no {side} slack")
    return slacks


def router_slacks(path, side):
    """Worst slack of each endpoint from flow/correlate.tcl, in ns."""
    slacks = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or fields[0] not in ("max", "min"):
                sys.exit(f"{path}:{number}: cannot read the slack line")
            if fields[0] == side:
                slack = float(fields[2])
                slacks[fields[1]] = min(slacks.get(fields[1], slack), slack)
    if not slacks:
        sys.exit(f"{path}: no {side} slack")
    return slacks


def compare(title, signoff, router, count):
    worst = sorted(signoff, key=lambda endpoint: (signoff[endpoint], endpoint))[:count]
    rows = []
    for endpoint in worst:
        if endpoint not in router:
            sys.exit(f"{title}: the router does not time {endpoint}")
        rows.append((endpoint, signoff[endpoint], router[endpoint], router[endpoint] - signoff[endpoint]))
    return rows


def table(title, rows):
    width = max(len("Endpoint"), *(len(row[0]) + 4 for row in rows))
    rule = f"{'=' * width}  {'=' * 9}  {'=' * 9}  {'=' * 10}"
    lines = [title, "", rule, f"{'Endpoint':<{width}}  {'Sign-off':>9}  {'Router':>9}  {'Difference':>10}", rule]
    for endpoint, signoff, router, difference in rows:
        lines.append(f"{'``' + endpoint + '``':<{width}}  {signoff:9.4f}  {router:9.4f}  {round(difference * 1000, 1) + 0.0:+7.1f} ps")
    lines += [rule, ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Router slack against sign-off at the worst endpoints.")
    parser.add_argument("--signoff-slow", required=True)
    parser.add_argument("--signoff-fast", required=True)
    parser.add_argument("--router-slow", required=True)
    parser.add_argument("--router-fast", required=True)
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--tolerance", type=float, default=0.020, help="ns")
    parser.add_argument("--table", help="RST file for the tables")
    options = parser.parse_args()

    setup = compare("setup, slow corner", signoff_slacks(options.signoff_slow, "max"),
                    router_slacks(options.router_slow, "max"), options.count)
    hold = compare("hold, fast corner", signoff_slacks(options.signoff_fast, "min"),
                   router_slacks(options.router_fast, "min"), options.count)

    text = table(f"Setup slack (ns) of the {options.count} worst endpoints at the slow corner", setup) + "\n" + \
        table(f"Hold slack (ns) of the {options.count} worst endpoints at the fast corner", hold)
    if options.table:
        with open(options.table, "w") as output:
            output.write(text)
    print(text)

    status = 0
    for name, rows in (("setup", setup), ("hold", hold)):
        largest = max(abs(row[3]) for row in rows)
        verdict = "PASS" if largest <= options.tolerance else "FAIL"
        status |= verdict == "FAIL"
        print(f"CORRELATION {name} {verdict}: largest difference {largest * 1000:.1f} ps "
              f"over {len(rows)} endpoints, tolerance {options.tolerance * 1000:.0f} ps")
    return status


if __name__ == "__main__":
    sys.exit(main())
