#!/usr/bin/env python3
"""The RTL's grant trace (tests/wrp_trace_tb.sv) against the cycle model's (--trace), request by request.

Both traces give a line for each head that leaves its port, with its wait. Each lane's requests
leave in the order they were issued, so two runs of the same rule on the same mesh with the same
line sequencing must give every request the same wait. The model's trace also marks where each
lane's lines start, and the comparison starts at line --first, after the frame's own start.

The model keeps the source ahead of the lanes, while the testbench's source starts with the
frame, so early lines can wait for the writer's rows. The RTL's trace marks those stretches, and
a comparison over lines that meet one fails. The model must also have started the line after the
last one compared, since its run ends there and its last line's neighbours would differ.
"""

import argparse
import collections
import re
import sys


def read(path):
    waits = collections.defaultdict(list)
    lines = collections.defaultdict(list)
    holds = []
    with open(path) as trace:
        for number, row in enumerate(trace, 1):
            fields = row.split()
            if not fields or fields[0].startswith("#"):
                continue
            try:
                if fields[0] == "leave" and len(fields) == 4:
                    waits[int(fields[2])].append((int(fields[1]), int(fields[3])))
                elif fields[0] == "line" and len(fields) == 5:
                    lines[int(fields[2])].append((int(fields[3]), int(fields[4])))
                elif fields[0] == "hold" and len(fields) == 4:
                    holds.append((int(fields[1]), int(fields[2]), int(fields[3])))
                elif len(fields) != 6:
                    raise ValueError
                else:
                    [int(field) for field in fields]
            except ValueError:
                sys.exit("FAIL %s:%d: line not understood: %s" % (path, number, row.rstrip()))
    return waits, lines, holds


def figure(path, name):
    with open(path) as text:
        found = re.findall(r"^FIGURE %s (\S+)" % name, text.read(), re.M)
    if len(found) != 1:
        sys.exit("FAIL %s: %d lines FIGURE %s, one expected" % (path, len(found), name))
    return float(found[0])


def model_lowest_rate(path):
    """The lowest lane rate of the one setting in the model's table."""
    rows = [row.split() for row in open(path) if re.match(r"\s*\d+\s+\S+\s+(fixed|alternate)\s", row)]
    if len(rows) != 1:
        sys.exit("FAIL %s: %d rows of figures, one expected" % (path, len(rows)))
    return float(rows[0][-3])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("rtl")
    parser.add_argument("model")
    parser.add_argument("--first", type=int, default=3, help="first line compared")
    parser.add_argument("--count", type=int, default=7, help="lines compared")
    parser.add_argument("--rates", nargs=2, metavar=("RTL_LOG", "MODEL_TABLE"),
                        help="also compare the workload's lowest lane rate with the model's, within two points")
    args = parser.parse_args()
    rtl_waits, _, holds = read(args.rtl)
    model_waits, model_lines, _ = read(args.model)
    failed = False
    first_entry, last_leave = None, None
    for lane in range(4):
        counts = dict(model_lines.get(lane, []))
        if any(line not in counts for line in range(args.first + args.count + 1)):
            print("FAIL lane %d: the model's trace does not mark lines 0 to %d" % (lane, args.first + args.count))
            failed = True
            continue
        start = sum(counts[line] for line in range(args.first))
        end = start + sum(counts[line] for line in range(args.first, args.first + args.count))
        rtl, model = rtl_waits[lane][start:end], model_waits[lane][start:end]
        if len(rtl) != end - start or len(model) != end - start:
            print("FAIL lane %d: %d requests expected in lines %d to %d, RTL %d, model %d" % (
                lane, end - start, args.first, args.first + args.count - 1, len(rtl), len(model)))
            failed = True
            continue
        entry = rtl[0][0] + 1 - rtl[0][1]
        first_entry = entry if first_entry is None else min(first_entry, entry)
        last_leave = rtl[-1][0] if last_leave is None else max(last_leave, rtl[-1][0])
        differing = [index for index in range(end - start) if rtl[index][1] != model[index][1]]
        print("lane %d: %d requests, %d with another wait, longest wait RTL %d model %d" % (
            lane, end - start, len(differing), max(wait for _, wait in rtl), max(wait for _, wait in model)))
        if differing:
            index = differing[0]
            print("  first at request %d of line %d on: RTL %d (leaves in cycle %d), model %d" % (
                index, args.first, rtl[index][1], rtl[index][0], model[index][1]))
            failed = True
    if first_entry is not None:
        met = [hold for hold in holds if hold[1] >= first_entry and hold[0] <= last_leave]
        for first, last, lane in met:
            print("FAIL lane %d waited for the writer's rows in cycles %d to %d, within the compared lines" % (
                lane, first, last))
            failed = True
    if args.rates:
        rtl_rate = figure(args.rates[0], "worst_lane_rate_pct")
        model_rate = model_lowest_rate(args.rates[1])
        agree = abs(rtl_rate - model_rate) <= 2
        print("lowest lane rate: RTL %.0f%%, model %.1f%%%s" % (rtl_rate, model_rate, "" if agree else ", apart by more than two points"))
        failed = failed or not agree
    print("FAIL" if failed else "PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
