#!/usr/bin/env python3
# ===========================================================================
# timing_endpoints.py : late endpoints of a routed run, by unit
# ===========================================================================
"""Usage: timing_endpoints.py REPORT_JSON [--clock NAME] [--over NS] [--list N]

Reads the detailed net timing that nextpnr writes with
--detailed-timing-report and prints, for one clock, how many register inputs
arrive later than the given time, grouped by the unit at the top of the
cell's hierarchy, then the latest endpoints. A report without the detailed
section is an error.
"""

import argparse
import collections
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--over", type=float, default=7.0)
    parser.add_argument("--list", type=int, default=20)
    args = parser.parse_args()

    with open(args.report) as handle:
        report = json.load(handle)
    nets = report.get("detailed_net_timings")
    if not nets:
        sys.exit("timing_endpoints: %s has no detailed net timing" % args.report)

    # Same-clock endpoints only
    endpoints = []
    for net in nets:
        if args.clock not in net["event"]:
            continue
        for sink in net["endpoints"]:
            if args.clock not in sink["event"]:
                continue
            endpoints.append((sink["delay"][1], sink["cell"], sink["port"], net["net"]))
    if not endpoints:
        sys.exit("timing_endpoints: no endpoint of clock %s" % args.clock)
    endpoints.sort(reverse=True)

    late = [e for e in endpoints if e[0] > args.over]
    units = collections.Counter(e[1].split(".")[0] for e in late)
    print("%s: %d endpoints, %d arrive after %.2f ns, latest %.2f ns"
          % (args.clock, len(endpoints), len(late), args.over, endpoints[0][0]))
    for unit, count in units.most_common():
        print("  %6d  %s" % (count, unit))
    for delay, cell, port, net in late[:args.list]:
        print("  %6.2f  %s.%s  (net %s)" % (delay, cell[:90], port, net[:60]))


if __name__ == "__main__":
    main()
