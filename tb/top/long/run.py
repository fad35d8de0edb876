#!/usr/bin/env python3
# ===========================================================================
# run.py : full-length top-level runs and their measurements
# ===========================================================================
"""Usage: run.py TARGET BUILD [--from DIRECTORY] [--binary PATH] [--jobs N] [--only NAMES]

TARGET is long-port-starvation, long-egress-offset, long-window,
long-hold-loaded or long-hold-mix. The bench
is built in BUILD/top and the cases run with their records in BUILD/TARGET.
--from evaluates the records of an earlier run in DIRECTORY instead, and
--binary runs a bench built elsewhere (with OVERRIDES, for example). The last
line is "TARGET: PASS" or "TARGET: FAIL", and the exit status is zero only on
a pass. --only runs and evaluates the named cases of the target alone
(comma-separated), which suits a rerun but never makes a release figure.
"""

import bisect
import os
import re
import subprocess
import sys
from time import monotonic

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

# Contract periods of the repeated arrangement, as make_cases.py writes it
REPEATED_PERIODS = 8

# Egress buffer need without held flows and its size, datasheet section 9.2,
# and the cap bucket rate
EGRESS_NEED_WORDS = 964
EGRESS_BUFFER_WORDS = 4096
CAP_RATE = 134216385 * 32 / 2 ** 32
FRAME_WORDS = 191
FRAME_LAYER_ONE = 1542

# Held departures: the stamp floor and the sender time jitter keep a held
# flow alone on its port within 0.1 us, and a held frame can wait for one
# maximum frame of another held flow of its port.
HOLD_SPREAD_CYCLES = 12.5
BLOCKING_CYCLES = 1542
HOLD_DELAY_RESET = 6500
HELD_FRAMES, HELD_LATE, HOLD_QUEUE_FULL, FULL_DISCARDS = 0x0830, 0x0831, 0x0832, 0x0814
STAMP_RANGE_ERRORS, HOLD_DELAY = 0x0808, 0x0807

# Sender lateness bound at the line pins, the 28.81 us of section 9.4 with
# the release pipeline's 8.8 us added, for comparison only
SENDER_BOUND_US = 37.61

TARGETS = {
    "long-port-starvation": (["long_port_starvation_aligned", "long_port_starvation_together",
                              "long_port_starvation_port2_first",
                              "long_port_starvation_repeated"], 4, 3600),
    "long-egress-offset": (["long_egress_offset_spec", "long_egress_offset_finding"], 2, 1800),
    "long-window": ([f"long_window_k{step}" for step in (2, 10, 100, 250, 500, 494)], 3, 5400),
    "long-hold-loaded": (["long_hold_loaded", "long_hold_loaded_short"], 2, 5400),
    "long-hold-mix": (["long_hold_mix"], 1, 5400),
}

MODEL = {"tool": None}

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


def model_tool(build_dir):
    library = os.path.join(build_dir, "top", "model", "libmapper_model.a")
    tool = os.path.join(build_dir, "model_case")
    commands = [
        ["make", "-C", os.path.join(ROOT, "model"), f"BUILD={os.path.dirname(library)}", library],
        ["g++", "-std=c++17", "-O2", "-I" + os.path.join(ROOT, "model", "src"),
         os.path.join(HERE, "model_case.cpp"), library, "-o", tool],
    ]
    for command in commands:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        if result.returncode != 0:
            sys.stdout.write(result.stdout[-3000:])
            raise Failure("reference model tool build failed")
    return tool


def reference(name, *flow):
    """The reference model's figures for the same case, beside the card's."""
    result = subprocess.run([MODEL["tool"], os.path.join(CASES, name + ".txt")] +
                            [str(value) for value in flow],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    for line in result.stdout.splitlines():
        print(line.replace("model:", f"model {name}:", 1))
    if result.returncode != 0:
        print(f"FAIL {name}.model: the reference model did not run to the end")
        return False
    return True


def run_cases(binary, names, jobs, seconds, directory):
    os.makedirs(directory, exist_ok=True)
    for name in names:
        path = os.path.join(directory, name + ".rec")
        if os.path.exists(path):
            os.remove(path)
    with open(os.path.join(directory, "source.txt"), "w") as handle:
        handle.write(provenance() + "\n")
    command = [binary, "-j", str(jobs), "-t", str(seconds), "-r", directory]
    command += [os.path.join(CASES, name + ".txt") for name in names]
    with open(os.path.join(directory, "bench.out"), "w") as log:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True)
        log.write(result.stdout)
    return result.stdout


def provenance():
    state = subprocess.run(["git", "-C", ROOT, "rev-parse", "HEAD"], stdout=subprocess.PIPE,
                           stderr=subprocess.DEVNULL, text=True)
    changed = subprocess.run(["git", "-C", ROOT, "status", "--short", "rtl", "tb", "model"],
                             stdout=subprocess.PIPE, stderr=subprocess.DEVNULL, text=True)
    return (f"commit {state.stdout.strip() or 'unknown'}, "
            f"{len(changed.stdout.splitlines())} files changed in rtl, tb and model")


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
    record = {"line": [], "drop": [], "sample": [], "far": [], "register": {}, "start": None,
              "end": None}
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
                elif kind == "register":
                    record["register"][int(fields[2])] = int(fields[3])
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
        try:
            record = read_record(directory, name)
        except Failure as error:
            print(f"FAIL {error}")
            good = False
            continue
        if name not in verdicts or verdicts[name][0] != "PASS":
            print(f"FAIL {name}: bench: {verdicts.get(name, ('', 'no result'))[1]}")
            good = False
        good = reference(name) and good
        expected = "" if name.endswith("repeated") else \
            f", reference {REFERENCE_LATENESS_US} us for the case"
        slow_frames = REPEATED_PERIODS + 2 if name.endswith("repeated") else 3
        for port, flows, frames_each in ((0, range(0, 500), slow_frames),
                                         (2, range(500, 740), slow_frames),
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
                  f"{STARVATION_BOUND_US} us{expected}{spread}")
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
    """Far card arrivals against the egress MAC's drain.

    The buffer reclaims whole frames, so its level moves in steps of 192
    words, more than the finding's case gains in 40 ms. A frame's stay, from
    its end on the line input to its end at the egress MAC, grows at the rate
    the far end gains. Where the far end is slower, the MAC idles now and
    then, and its mean departure period exceeds the L + 20 byte times of a
    frame by the margin.
    """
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
        flow = int(case_option(name, "far", "flow", "0"))
        port = int(case_option(name, "far", "port", "0"))
        ratio = (1 + near * 1e-6) / (1 + far * 1e-6)
        expected = (CAP_RATE * ratio - 1) * 1e6

        # From 1 ms on: stay in ns against arrival in ms, departures in ps
        arrivals = [time for time, far_flow, _ in record["far"] if far_flow == flow]
        departures = [time for time, drop_port, drop_flow, _ in record["drop"]
                      if drop_flow == flow and drop_port == port]
        if not arrivals or len(arrivals) != len(departures):
            print(f"FAIL {name}: {len(arrivals)} frames from the far card and "
                  f"{len(departures)} at port {port}")
            good = False
            continue
        origin = arrivals[0]
        stays = [((arrival - origin) / 1e9, (departure - arrival) / 1e3)
                 for arrival, departure in zip(arrivals, departures)
                 if arrival - origin >= 1e9]
        leaving = [(index, departure) for index, departure in enumerate(departures)
                   if departure - departures[0] >= 1e9]
        samples = [value for _, _, value in record["sample"]]
        if len(stays) < 1000 or len(leaving) < 1000 or not samples:
            print(f"FAIL {name}: {len(stays)} frames after the first 1 ms, "
                  f"{len(samples)} HIGH_WATER samples")
            good = False
            continue
        slope, sigma, _ = fit(stays)
        spacing, spacing_sigma, _ = fit(leaving)
        drain = FRAME_LAYER_ONE * core_period(name)
        margin = (spacing / drain - 1) * 1e6
        margin_sigma = spacing_sigma / drain * 1e6
        highest = max(samples)
        gain = max(slope, 0.0) * 1e-6 * FRAME_WORDS / FRAME_LAYER_ONE * 1000 * CYCLES_PER_US
        fill = (EGRESS_BUFFER_WORDS - highest) / gain / 1000 if gain > 0 else float("inf")
        results[name] = (slope, sigma, expected, highest, margin, margin_sigma)
        print(f"{name}: far clock {(ratio - 1) * 1e6:.1f} ppm fast, {len(stays)} frames over "
              f"{stays[-1][0] - stays[0][0]:.1f} ms, stay growing {slope:+.3f} +/- {sigma:.3f} "
              f"ns/ms, far end {expected:+.3f} ppm against the drain by its rates, departures "
              f"{margin:+.3f} +/- {margin_sigma:.3f} ppm slower than the drain, peak {highest} "
              f"words, full in {'never' if fill == float('inf') else f'{fill:.2f} s'} at the "
              f"stay's rate")

    if set(results) != {"long_egress_offset_spec", "long_egress_offset_finding"}:
        return False
    spec = results["long_egress_offset_spec"]
    finding = results["long_egress_offset_finding"]
    spec_ok = spec[0] <= 3 * spec[1] and spec[4] > 3 * spec[5] and spec[3] <= EGRESS_NEED_WORDS
    print(f"{'PASS' if spec_ok else 'FAIL'} long_egress_offset_spec: stay growing "
          f"{spec[0]:+.3f} ns/ms against 3 sigma {3 * spec[1]:.3f}, departures "
          f"{spec[4]:+.3f} ppm slower than the drain against 3 sigma {3 * spec[5]:.3f}, peak "
          f"{spec[3]} words against the need of {EGRESS_NEED_WORDS}")
    seen = finding[0] > 3 * finding[1] and abs(finding[0] - finding[2]) <= 0.25 * finding[2]
    print(f"{'PASS' if seen else 'FAIL'} long_egress_offset_finding: stay growing "
          f"{finding[0]:+.3f} ns/ms against {finding[2]:.3f} expected within 25 %, "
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


def flow_departures(record, name, flow, port, period):
    """Departure cycle at the egress MAC, deadline D and length of each frame."""
    start_time, start_cycle = record["start"]
    drops = [(start_cycle + (time - start_time) / period, length)
             for time, drop_port, drop_flow, length in record["drop"]
             if drop_flow == flow and drop_port == port]
    deadlines = [entry[5] for entry in record["line"] if entry[1] == flow]
    if len(drops) != len(deadlines) or None in deadlines:
        raise Failure(f"{name}: flow {flow} has {len(deadlines)} frames on the line and "
                      f"{len(drops)} at port {port}")
    return [(int(time), deadline, length) for (time, length), deadline in zip(drops, deadlines)]


def offsets_text(frames):
    offsets = [time - deadline for time, deadline, _ in frames]
    return (f"departure offset {min(offsets) / CYCLES_PER_US:.2f} to "
            f"{max(offsets) / CYCLES_PER_US:.2f} us after D")


def window_item(item, name, record, flow, port, step):
    period = core_period(name)
    start_cycle = record["start"][1]
    frames = flow_departures(record, name, flow, port, period)
    if not frames:
        print(f"FAIL {item}: no departures of flow {flow}")
        return False
    departures = [(time, length + 20) for time, _, length in frames]

    # Windows lie between the first and the last departure. The client
    # stops before the run ends, so a window reaching past its last
    # frame would count a frame that was never offered.
    first = min(time for time, _ in departures)
    last = min(start_cycle + run_length(name), max(time for time, _ in departures) + 1)
    measured = window_error(departures, step, first, last)
    lateness = max((entry[4] for entry in record["line"] if entry[1] == flow), default=0)
    if measured is None:
        print(f"FAIL {item}: run shorter than one window")
        return False
    low, high, count = measured
    span = (last - WINDOW_CYCLES - first) / (1000 * CYCLES_PER_US)
    verdict = low >= -WINDOW_LIMIT and high <= WINDOW_LIMIT
    print(f"{'PASS' if verdict else 'FAIL'} {item}: k = {step}, {len(departures)} frames, "
          f"100 ms windows starting over {span:.1f} ms ({count} positions), error {low:+d} "
          f"to {high:+d} bytes against +/-{WINDOW_LIMIT}, worst lateness "
          f"{lateness / CYCLES_PER_US:.2f} us at the line pins, {offsets_text(frames)}")
    return verdict


def checked_record(name, verdicts, directory):
    record = read_record(directory, name)
    good = True
    if name not in verdicts or verdicts[name][0] != "PASS":
        print(f"FAIL {name}: bench: {verdicts.get(name, ('', 'no result'))[1]}")
        good = False
    if record["start"] is None:
        raise Failure(f"{name}: no traffic start in the record")
    return record, good


def window(names, verdicts, directory):
    good = True
    for name in names:
        step = int(name.rsplit("k", 1)[1])
        try:
            record, bench_good = checked_record(name, verdicts, directory)
            good = window_item(name, name, record, 0, 0, step) and bench_good and good
            good = reference(name, 0, 0, step) and good
        except Failure as error:
            print(f"FAIL {error}")
            good = False
    return good


# ---------------------------------------------------------------------------
# Findings R4 and R1: held departures
# ---------------------------------------------------------------------------
def registers(record, name, port):
    wanted = {"HELD_FRAMES": HELD_FRAMES + 4 * port, "HELD_LATE": HELD_LATE + 4 * port,
              "HOLD_QUEUE_FULL": HOLD_QUEUE_FULL + 4 * port,
              "FULL_DISCARDS": FULL_DISCARDS + 8 * port,
              "STAMP_RANGE_ERRORS": STAMP_RANGE_ERRORS, "HOLD_DELAY": HOLD_DELAY}
    values = {}
    for label, address in wanted.items():
        if address not in record["register"]:
            raise Failure(f"{name}: register {address:04x} ({label}) not read at the end")
        values[label] = record["register"][address]
    return values


def counters_item(item, values, frames, delay):
    expected = {"HELD_FRAMES": frames, "HELD_LATE": 0, "HOLD_QUEUE_FULL": 0, "FULL_DISCARDS": 0,
                "STAMP_RANGE_ERRORS": 0, "HOLD_DELAY": delay}
    wrong = [f"{label} {values[label]} (want {value})" for label, value in expected.items()
             if values[label] != value]
    text = ", ".join(f"{label} {value}" for label, value in values.items())
    print(f"{'PASS' if not wrong else 'FAIL'} {item}: {text}"
          f"{'' if not wrong else '; wrong: ' + ', '.join(wrong)}")
    return not wrong


def sender_text(record, flow):
    pins = max(entry[4] for entry in record["line"] if entry[1] == flow) / CYCLES_PER_US
    deframe = max(entry[3] for entry in record["line"] if entry[1] == flow) / CYCLES_PER_US
    return (f"sender lateness up to {pins:.2f} us at the line pins ({deframe:.2f} us at "
            f"deframing) against the bound of {SENDER_BOUND_US} us")


def hold_loaded(names, verdicts, directory):
    good = True
    flow, port = 740, 1
    for name in names:
        try:
            record, bench_good = checked_record(name, verdicts, directory)
            good = reference(name, flow, port, 500) and good and bench_good
            frames = flow_departures(record, name, flow, port, core_period(name))
            offsets = [time - deadline for time, deadline, _ in frames]
            spread = max(offsets) - min(offsets)
            values = registers(record, name, port)
            if name.endswith("_short"):
                # The control plays out at D, so a held frame is late whenever
                # the sender is, and both checks below must see it.
                seen = values["HELD_LATE"] > 0 and spread > HOLD_SPREAD_CYCLES
                print(f"{'PASS' if seen else 'FAIL'} {name}: control with HOLD_DELAY "
                      f"{values['HOLD_DELAY']}, HELD_LATE {values['HELD_LATE']} of "
                      f"{len(frames)} frames, offset spread {spread / CYCLES_PER_US:.2f} us, "
                      f"both expected above zero and 0.1 us; {sender_text(record, flow)}")
                good = good and seen
                continue
            good = counters_item(f"{name}.counters", values, len(frames),
                                 HOLD_DELAY_RESET) and good
            steady = spread <= HOLD_SPREAD_CYCLES
            print(f"{'PASS' if steady else 'FAIL'} {name}.offset: {len(frames)} held frames, "
                  f"{offsets_text(frames)}, spread {spread / CYCLES_PER_US:.3f} us against "
                  f"{HOLD_SPREAD_CYCLES / CYCLES_PER_US:.1f} us; {sender_text(record, flow)}")
            good = good and steady
            good = window_item(f"{name}.window", name, record, flow, port, 500) and good
        except Failure as error:
            print(f"FAIL {error}")
            good = False
    return good


def hold_mix(names, verdicts, directory):
    good = True
    steady_flow, waking_flow, port, step = 0, 1, 0, 450
    waking_period = 1542 * 500 // 50
    for name in names:
        try:
            record, bench_good = checked_record(name, verdicts, directory)
            good = reference(name, steady_flow, port, step) and good and bench_good
            period = core_period(name)
            frames = flow_departures(record, name, steady_flow, port, period)
            waking = flow_departures(record, name, waking_flow, port, period)
            values = registers(record, name, port)
            good = counters_item(f"{name}.counters", values, len(frames) + len(waking),
                                 HOLD_DELAY_RESET) and good

            # A frame of the k = 450 flow is alone when no frame of the
            # k = 50 flow left within two of its frame times before it. The
            # delay that one k = 50 frame leaves decays by 171 cycles per
            # k = 450 frame, which takes up to one k = 50 frame time.
            wakes = sorted(time for time, _, _ in waking)
            alone, beside = [], []
            for time, deadline, _ in frames:
                index = bisect.bisect_right(wakes, time)
                near = index > 0 and time - wakes[index - 1] <= 2 * waking_period
                (beside if near else alone).append(time - deadline)
            if not alone:
                raise Failure(f"{name}: no frame of flow {steady_flow} alone on the port")
            spread = max(alone) - min(alone)
            shift = max(beside, default=min(alone)) - min(alone)
            verdict = spread <= HOLD_SPREAD_CYCLES and shift <= BLOCKING_CYCLES + HOLD_SPREAD_CYCLES
            print(f"{'PASS' if verdict else 'FAIL'} {name}.offset: flow {steady_flow} at "
                  f"k = {step}, {len(alone)} frames alone with a spread of "
                  f"{spread / CYCLES_PER_US:.3f} us against 0.1 us, {len(beside)} beside the "
                  f"k = 50 flow moved by up to {shift / CYCLES_PER_US:.2f} us against "
                  f"{(BLOCKING_CYCLES + HOLD_SPREAD_CYCLES) / CYCLES_PER_US:.2f} us, "
                  f"{len(waking)} frames of the k = 50 flow with {offsets_text(waking)}")
            good = good and verdict
            good = window_item(f"{name}.window", name, record, steady_flow, port, step) and good
        except Failure as error:
            print(f"FAIL {error}")
            good = False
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
    if "--only" in argv:
        chosen = argv[argv.index("--only") + 1].split(",")
        if not set(chosen) <= set(names):
            sys.exit(f"run.py: {target} has no case {', '.join(sorted(set(chosen) - set(names)))}")
        names = [name for name in names if name in chosen]

    passed = False
    try:
        check = subprocess.run([sys.executable, os.path.join(HERE, "make_cases.py"), "--check"],
                               stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        if check.returncode != 0:
            sys.stdout.write(check.stdout)
            raise Failure("case files differ from their generator")
        print(f"{target}: evaluated on {provenance()}")
        MODEL["tool"] = model_tool(build_dir)
        if source:
            directory = os.path.abspath(source)
            with open(os.path.join(directory, "bench.out")) as handle:
                output = handle.read()
            origin = os.path.join(directory, "source.txt")
            with open(origin) if os.path.exists(origin) else open(os.devnull) as handle:
                print(f"{target}: records of {handle.read().strip() or 'an unrecorded commit'}")
        else:
            binary = argv[argv.index("--binary") + 1] if "--binary" in argv else build(build_dir)
            print(f"{target}: bench {binary}")
            directory = os.path.join(build_dir, target)
            began = monotonic()
            output = run_cases(binary, names, jobs, seconds, directory)
            print(f"{target}: {len(names)} cases in {jobs} processes took "
                  f"{(monotonic() - began) / 60:.1f} min")
        verdicts = bench_lines(output)
        for name in names:
            if name in verdicts:
                print(f"bench {name}: {verdicts[name][0]} {verdicts[name][1]}")
            else:
                print(f"bench {name}: no result")
        evaluate = {"long-port-starvation": port_starvation, "long-egress-offset": egress_offset,
                    "long-window": window, "long-hold-loaded": hold_loaded,
                    "long-hold-mix": hold_mix}[target]
        passed = evaluate(names, verdicts, directory)
    except (Failure, OSError) as error:
        print(f"{target}: ERROR {error}")
        passed = False
    print(f"{target}: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
