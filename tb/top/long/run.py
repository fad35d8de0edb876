#!/usr/bin/env python3
# ===========================================================================
# run.py : full-length top-level runs and their measurements
# ===========================================================================
"""Usage: run.py TARGET BUILD [--from DIRECTORY] [--binary PATH] [--jobs N]

TARGET is long-port-starvation, long-egress-offset or long-window. The bench
is built in BUILD/top and the cases run with their records in BUILD/TARGET.
--from evaluates the records of an earlier run in DIRECTORY instead, and
--binary runs a bench built elsewhere (with OVERRIDES, for example). The last
line is "TARGET: PASS" or "TARGET: FAIL", and the exit status is zero only on
a pass.
"""

import bisect
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(HERE)))
CASES = os.path.join(ROOT, "tests", "cases")

CYCLE_PS = 8000
CYCLES_PER_US = 125
WINDOW_CYCLES = 12500000
WINDOW_LIMIT = 1542

# Lateness bound of the datasheet, section 9.4, for the finding 6 ports, and
# the figure of the scheduler reference for the same case
STARVATION_BOUND_US = 28.81
REFERENCE_LATENESS_US = 13.5

# Egress FIFO need of the datasheet, section 9.2, and the cap bucket rate
EGRESS_NEED_WORDS = 964
EGRESS_FIFO_WORDS = 2048
CAP_RATE = 134216385 * 32 / 2 ** 32
FRAME_WORDS = 191
FRAME_LAYER_ONE = 1542

TARGETS = {
    "long-port-starvation": (["long_port_starvation_aligned", "long_port_starvation_together",
                              "long_port_starvation_port2_first"], 3, 2400),
    "long-egress-offset": (["long_egress_offset_spec", "long_egress_offset_finding"], 2, 1800),
    "long-window": ([f"long_window_k{step}" for step in (2, 10, 100, 250, 500)], 5, 5400),
}

BENCH_LINE = re.compile(r"^(PASS|FAIL) (\S+)\.txt: (.*)$")


class Failure(Exception):
    pass


# ---------------------------------------------------------------------------
# Build and run
# ---------------------------------------------------------------------------
def build(build_dir):
    command = ["make", "-C", os.path.join(ROOT, "tb", "top"), "all",
               f"BUILD={os.path.join(build_dir, 'top')}", "JOBS=2"]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        sys.stdout.write(result.stdout[-3000:])
        raise Failure("bench build failed")
    return os.path.join(build_dir, "top", "obj", "top_tb")


def run_cases(binary, names, jobs, seconds, directory):
    os.makedirs(directory, exist_ok=True)
    for name in names:
        path = os.path.join(directory, name + ".rec")
        if os.path.exists(path):
            os.remove(path)
    command = [binary, "-j", str(jobs), "-t", str(seconds), "-r", directory]
    command += [os.path.join(CASES, name + ".txt") for name in names]
    with open(os.path.join(directory, "bench.out"), "w") as log:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True)
        log.write(result.stdout)
    return result.stdout


def bench_lines(output):
    verdicts = {}
    for line in output.splitlines():
        match = BENCH_LINE.match(line)
        if match:
            verdicts[match.group(2)] = (match.group(1), match.group(3))
    return verdicts


# ---------------------------------------------------------------------------
# Records
# ---------------------------------------------------------------------------
def read_record(directory, name):
    path = os.path.join(directory, name + ".rec")
    if not os.path.exists(path):
        raise Failure(f"{name}: no record")
    record = {"line": [], "drop": [], "sample": [], "far": [], "start": None, "end": None}
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            fields = text.split()
            if not fields:
                continue
            kind = fields[0]
            try:
                if kind == "line":
                    record["line"].append((int(fields[1]), int(fields[2]), int(fields[3]),
                                           int(fields[4]), int(fields[5]),
                                           int(fields[6]) if len(fields) > 6 else None))
                elif kind == "drop":
                    record["drop"].append((int(fields[1]), int(fields[2]), int(fields[3]),
                                           int(fields[4])))
                elif kind == "sample":
                    record["sample"].append((int(fields[1]), int(fields[2]), int(fields[3])))
                elif kind == "far":
                    record["far"].append((int(fields[1]), int(fields[2]), int(fields[3])))
                elif kind == "start":
                    record["start"] = (int(fields[1]), int(fields[2]) if len(fields) > 2 else 0)
                elif kind == "end":
                    record["end"] = (int(fields[1]), fields[2], " ".join(fields[3:]))
                else:
                    raise ValueError(kind)
            except (ValueError, IndexError):
                raise Failure(f"{name}: record line {number} not understood")
    if record["end"] is None:
        raise Failure(f"{name}: record ends early, the run did not finish")
    return record


def case_option(name, keyword, option, fallback):
    with open(os.path.join(CASES, name + ".txt")) as handle:
        for text in handle:
            fields = text.split()
            if fields and fields[0] == keyword:
                for field in fields[1:]:
                    if field.startswith(option + "="):
                        return field.split("=", 1)[1]
    return fallback


def core_period(name):
    return CYCLE_PS * (1 + float(case_option(name, "reference", "ppm", "0")) * 1e-6)


def run_length(name):
    with open(os.path.join(CASES, name + ".txt")) as handle:
        for text in handle:
            fields = text.split()
            if fields and fields[0] == "run":
                return int(fields[1])
    raise Failure(f"{name}: no run command")


# ---------------------------------------------------------------------------
# Finding 6: lateness of every frame
# ---------------------------------------------------------------------------
def port_starvation(names, verdicts, directory):
    good = True
    for name in names:
        record = read_record(directory, name)
        if name not in verdicts or verdicts[name][0] != "PASS":
            print(f"FAIL {name}: bench: {verdicts.get(name, ('', 'no result'))[1]}")
            good = False
        for port, flows, frames_each in ((0, range(0, 500), 3), (2, range(500, 740), 3),
                                         (1, range(740, 741), 1000)):
            lines = [entry for entry in record["line"] if entry[1] in flows]
            counts = {}
            for entry in lines:
                counts[entry[1]] = counts.get(entry[1], 0) + 1
            short = [flow for flow in flows if counts.get(flow, 0) < frames_each]
            worst_pin = max((entry[4] for entry in lines), default=None)
            worst_deframe = max((entry[3] for entry in lines), default=None)
            if worst_pin is None or short:
                print(f"FAIL {name}.port{port}: {len(lines)} frames timed, "
                      f"{len(short)} flows with fewer than {frames_each}")
                good = False
                continue
            spread = ""
            if name.endswith("aligned") and frames_each == 3:
                # The second frame of each slow flow is the aligned head.
                seconds = {}
                for entry in lines:
                    seconds.setdefault(entry[1], []).append(entry[5])
                heads = [times[1] for times in seconds.values() if len(times) > 1 and times[1]]
                if heads:
                    spread = (f", head deadlines within "
                              f"{(max(heads) - min(heads)) / CYCLES_PER_US:.2f} us")
            verdict = worst_pin / CYCLES_PER_US <= STARVATION_BOUND_US
            good = good and verdict
            print(f"{'PASS' if verdict else 'FAIL'} {name}.port{port}: {len(lines)} frames of "
                  f"{len(flows)} flows, worst lateness {worst_pin / CYCLES_PER_US:.2f} us at the "
                  f"line pins ({worst_deframe / CYCLES_PER_US:.2f} us at deframing), bound "
                  f"{STARVATION_BOUND_US} us, reference {REFERENCE_LATENESS_US} us for the case"
                  f"{spread}")
    return good


# ---------------------------------------------------------------------------
# Finding 1: egress FIFO level against the clock offset
# ---------------------------------------------------------------------------
def fit(points):
    count = len(points)
    mean_x = sum(x for x, _ in points) / count
    mean_y = sum(y for _, y in points) / count
    sxx = sum((x - mean_x) ** 2 for x, _ in points)
    slope = sum((x - mean_x) * (y - mean_y) for x, y in points) / sxx
    residual = sum((y - mean_y - slope * (x - mean_x)) ** 2 for x, y in points)
    sigma = (residual / (count - 2) / sxx) ** 0.5
    return slope, sigma, mean_y - slope * mean_x


def egress_offset(names, verdicts, directory):
    results = {}
    good = True
    for name in names:
        record = read_record(directory, name)
        if name not in verdicts or verdicts[name][0] != "PASS":
            print(f"FAIL {name}: bench: {verdicts.get(name, ('', 'no result'))[1]}")
            good = False
            continue
        near = float(case_option(name, "reference", "ppm", "0"))
        far = float(case_option(name, "far", "ppm", "0"))
        period = core_period(name)
        ratio = (1 + near * 1e-6) / (1 + far * 1e-6)
        expected = (CAP_RATE * ratio - 1) * FRAME_WORDS / FRAME_LAYER_ONE * 1000 * CYCLES_PER_US
        expected = max(expected, 0.0)

        # Peak of each 1 ms, from 1 ms on, in words against ms of core time
        samples = [(time / period / (1000 * CYCLES_PER_US), value)
                   for time, _, value in record["sample"]]
        if not samples:
            print(f"FAIL {name}: no HIGH_WATER samples")
            good = False
            continue
        origin = samples[0][0]
        peaks = {}
        for time, value in samples:
            block = int(time - origin)
            peaks[block] = max(peaks.get(block, 0), value)
        points = [(block + 0.5, value) for block, value in sorted(peaks.items())][1:-1]
        if len(points) < 10:
            print(f"FAIL {name}: {len(points)} ms of samples")
            good = False
            continue
        slope, sigma, intercept = fit(points)
        highest = max(value for _, value in samples)
        end_level = intercept + slope * points[-1][0]
        ppm = slope / (FRAME_WORDS / FRAME_LAYER_ONE * 1000 * CYCLES_PER_US) * 1e6
        fill = (EGRESS_FIFO_WORDS - end_level) / slope / 1000 if slope > 0 else float("inf")
        results[name] = (slope, sigma, expected, highest)
        print(f"{name}: far clock {(ratio - 1) * 1e6:.1f} ppm fast, {len(points)} ms of 1 ms "
              f"peaks, slope {slope:+.3f} +/- {sigma:.3f} words/ms ({ppm:+.1f} ppm of 1 Gb/s), "
              f"expected {expected:.3f}, peak {highest} words, "
              f"full in {'never' if fill == float('inf') else f'{fill:.2f} s'} at this slope")

    if len(results) != len(names):
        return False
    spec = results["long_egress_offset_spec"]
    finding = results["long_egress_offset_finding"]
    spec_ok = spec[0] <= 3 * spec[1] and spec[3] <= EGRESS_NEED_WORDS
    print(f"{'PASS' if spec_ok else 'FAIL'} long_egress_offset_spec: slope "
          f"{spec[0]:+.3f} words/ms against 3 sigma {3 * spec[1]:.3f}, peak {spec[3]} words "
          f"against the need of {EGRESS_NEED_WORDS}")
    seen = finding[0] > 3 * finding[1] and abs(finding[0] - finding[2]) <= 0.25 * finding[2]
    print(f"{'PASS' if seen else 'FAIL'} long_egress_offset_finding: gain of "
          f"{finding[0]:+.3f} words/ms against {finding[2]:.3f} expected within 25 %, "
          f"3 sigma {3 * finding[1]:.3f}")
    return good and spec_ok and seen


# ---------------------------------------------------------------------------
# Findings 8 and b: bytes per 100 ms window at the egress MAC
# ---------------------------------------------------------------------------
def window_error(departures, step, first, last, length=WINDOW_CYCLES):
    departures.sort()
    times = [time for time, _ in departures]
    prefix = [0]
    for _, size in departures:
        prefix.append(prefix[-1] + size)

    def bytes_in(start):
        return prefix[bisect.bisect_left(times, start + length)] - prefix[bisect.bisect_left(times, start)]

    starts = {first}
    if last >= first + length:
        starts.add(last - length)
    for time in times:
        starts.update((time, time + 1, time + 1 - length, time - length))
    contract = int(step * length / 500 + 0.5)
    errors = [bytes_in(start) - contract for start in starts
              if start >= first and start + length <= last]
    return (min(errors), max(errors), len(errors)) if errors else None


def window(names, verdicts, directory):
    good = True
    for name in names:
        step = int(name.rsplit("k", 1)[1])
        record = read_record(directory, name)
        if name not in verdicts or verdicts[name][0] != "PASS":
            print(f"FAIL {name}: bench: {verdicts.get(name, ('', 'no result'))[1]}")
            good = False
        if record["start"] is None:
            print(f"FAIL {name}: no traffic start in the record")
            good = False
            continue
        period = core_period(name)
        start_time, start_cycle = record["start"]
        cycle = lambda time: start_cycle + (time - start_time) / period
        departures = [(int(cycle(time)), length + 20)
                      for time, port, flow, length in record["drop"] if flow == 0 and port == 0]
        if not departures:
            print(f"FAIL {name}: no departures of flow 0")
            good = False
            continue
        # Windows lie between the first and the last departure. The client
        # stops before the run ends, so a window reaching past its last
        # frame would count a frame that was never offered.
        first = min(time for time, _ in departures)
        last = min(start_cycle + run_length(name), max(time for time, _ in departures) + 1)
        measured = window_error(departures, step, first, last)
        lateness = max((entry[4] for entry in record["line"] if entry[1] == 0), default=0)
        if measured is None:
            print(f"FAIL {name}: run shorter than one window")
            good = False
            continue
        low, high, count = measured
        span = (last - WINDOW_CYCLES - first) / (1000 * CYCLES_PER_US)
        verdict = low >= -WINDOW_LIMIT and high <= WINDOW_LIMIT
        good = good and verdict
        print(f"{'PASS' if verdict else 'FAIL'} {name}: k = {step}, {len(departures)} frames, "
              f"100 ms windows starting over {span:.1f} ms ({count} positions), error {low:+d} "
              f"to {high:+d} bytes against +/-{WINDOW_LIMIT}, worst lateness "
              f"{lateness / CYCLES_PER_US:.2f} us at the line pins")
    return good


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def main(argv):
    if len(argv) < 2 or argv[0] not in TARGETS:
        sys.exit(__doc__)
    target, build_dir = argv[0], os.path.abspath(argv[1])
    names, jobs, seconds = TARGETS[target]
    source = None
    if "--from" in argv:
        source = argv[argv.index("--from") + 1]
    if "--jobs" in argv:
        jobs = int(argv[argv.index("--jobs") + 1])

    passed = False
    try:
        check = subprocess.run([sys.executable, os.path.join(HERE, "make_cases.py"), "--check"],
                               stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        if check.returncode != 0:
            sys.stdout.write(check.stdout)
            raise Failure("case files differ from their generator")
        state = subprocess.run(["git", "-C", ROOT, "rev-parse", "HEAD"], stdout=subprocess.PIPE,
                               stderr=subprocess.DEVNULL, text=True)
        changed = subprocess.run(["git", "-C", ROOT, "status", "--short", "rtl", "tb", "model"],
                                 stdout=subprocess.PIPE, stderr=subprocess.DEVNULL, text=True)
        print(f"{target}: commit {state.stdout.strip() or 'unknown'}, "
              f"{len(changed.stdout.splitlines())} files changed in rtl, tb and model")
        if source:
            directory = os.path.abspath(source)
            with open(os.path.join(directory, "bench.out")) as handle:
                output = handle.read()
        else:
            binary = argv[argv.index("--binary") + 1] if "--binary" in argv else build(build_dir)
            print(f"{target}: bench {binary}")
            directory = os.path.join(build_dir, target)
            output = run_cases(binary, names, jobs, seconds, directory)
        verdicts = bench_lines(output)
        for name in names:
            if name in verdicts:
                print(f"bench {name}: {verdicts[name][0]} {verdicts[name][1]}")
            else:
                print(f"bench {name}: no result")
        evaluate = {"long-port-starvation": port_starvation, "long-egress-offset": egress_offset,
                    "long-window": window}[target]
        passed = evaluate(names, verdicts, directory)
    except (Failure, OSError) as error:
        print(f"{target}: ERROR {error}")
        passed = False
    print(f"{target}: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
