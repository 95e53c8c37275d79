#!/usr/bin/env python3
"""The RTL's grant trace (tests/wrp_trace_tb.sv) against the cycle model's (--trace), request by request.

Both traces give a line for each head that leaves its port, with its wait. Each lane's requests
leave in the order they were issued, so two runs of the same rule on the same mesh with the same
line sequencing must give every request the same wait. The model's trace also marks where each
lane's lines start, and the comparison starts at line --first, after the frame's own start.
"""

import argparse
import collections
import sys


def read(path):
    waits = collections.defaultdict(list)
    lines = collections.defaultdict(list)
    with open(path) as trace:
        for number, row in enumerate(trace, 1):
            fields = row.split()
            if not fields or fields[0].startswith("#"):
                continue
            try:
                if fields[0] == "leave" and len(fields) == 4:
                    waits[int(fields[2])].append(int(fields[3]))
                elif fields[0] == "line" and len(fields) == 5:
                    lines[int(fields[2])].append((int(fields[3]), int(fields[4])))
                elif len(fields) != 6:
                    raise ValueError
                else:
                    [int(field) for field in fields]
            except ValueError:
                sys.exit("FAIL %s:%d: line not understood: %s" % (path, number, row.rstrip()))
    return waits, lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("rtl")
    parser.add_argument("model")
    parser.add_argument("--first", type=int, default=2, help="first line compared")
    parser.add_argument("--count", type=int, default=8, help="lines compared")
    args = parser.parse_args()
    rtl_waits, _ = read(args.rtl)
    model_waits, model_lines = read(args.model)
    failed = False
    for lane in range(4):
        counts = dict(model_lines.get(lane, []))
        if any(line not in counts for line in range(args.first + args.count)):
            print("FAIL lane %d: the model's trace does not mark lines 0 to %d" % (lane, args.first + args.count - 1))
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
        differing = [index for index in range(end - start) if rtl[index] != model[index]]
        print("lane %d: %d requests, %d with another wait, longest wait RTL %d model %d" % (
            lane, end - start, len(differing), max(rtl), max(model)))
        if differing:
            index = differing[0]
            print("  first at request %d of line %d on: RTL %d, model %d" % (index, args.first, rtl[index],
                                                                                model[index]))
            failed = True
    print("FAIL" if failed else "PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
