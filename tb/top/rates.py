# =============================================================================
# rates.py : rate, latency and load tables of the rate runs
# =============================================================================

import argparse
import json
import os
import re
import sys

RECORD_BYTES = 144
CAP_RATE = 184_320
LATENCY_LIMIT_US = 1500.0
HYPERRAM_PEAK = 200e6

# Figures of the specification that the runs are compared with
ENGINE_SAMPLES_SHARE = 80.6
# Row passes without the holds between them: 1,778 - 36 cycles per line
# period in tracking and 1,768.5 - 18 in mapping, over 400 of 416 or 800 of
# 816 line periods
ENGINE_ROWS_SHARE = {"tracking": 83.6, "mapping": 84.0}
BUILDER_SHARE = 55.0
HYPERRAM_BANDWIDTH = 53.2e6
HYPERRAM_BUSY = 35.0
HYPERRAM_BUSY_DRAIN = 40.0
STALL_SLOTS = 46_200
KEYPOINT_SLOTS = 57_230
RECOVERY_S = 0.79

WINDOW_FIELDS = ("time_ps", "engine_cycles", "sample0", "sample1", "row0", "row1",
                 "descriptor_cycles", "front0", "front1", "front2", "front3",
                 "job0", "job1", "job2", "job3",
                 "hyperram_cycles", "write_bursts", "read_bursts", "burst_cycles",
                 "ring_used", "used_low", "used_high",
                 "pin_bytes", "keypoint_records", "frame_end_records", "unknown_items", "item_left")
FRAME_END_FIELDS = ("time_ps", "camera", "counter", "kept", "passed", "ring_dropped", "frames_dropped",
                    "errors")


class RateError(Exception):
    pass


# =============================================================================
# Inputs
# =============================================================================

def read_monitor(path):
    if not os.path.exists(path):
        raise RateError(f"{path} is missing")
    header = None
    windows = []
    frame_ends = []
    end_ps = None
    with open(path, encoding="ascii") as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            try:
                if fields[0] == "monitor" and len(fields) == 3:
                    header = dict(window_us=int(fields[1]), variant=int(fields[2]))
                elif fields[0] == "window" and len(fields) == len(WINDOW_FIELDS) + 1:
                    windows.append(dict(zip(WINDOW_FIELDS, map(int, fields[1:]))))
                elif fields[0] == "frame_end" and len(fields) == len(FRAME_END_FIELDS) + 1:
                    frame_ends.append(dict(zip(FRAME_END_FIELDS, map(int, fields[1:]))))
                elif fields[0] == "end" and len(fields) == 2:
                    end_ps = int(fields[1])
                else:
                    raise ValueError
            except (IndexError, ValueError):
                raise RateError(f"{path}:{number}: line not parsed: {line.strip()}") from None
    for name, value in (("monitor", header), ("window", windows), ("frame_end", frame_ends), ("end", end_ps)):
        if not value:
            raise RateError(f"{path}: no {name} line")
    return header, windows, frame_ends, end_ps


def read_marks(directory, camera):
    path = os.path.join(directory, f"camera{camera}.log")
    if not os.path.exists(path):
        raise RateError(f"{path} is missing")
    marks = {}
    ended = False
    with open(path, encoding="ascii") as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 6 and fields[0] == "mark":
                marks.setdefault(int(fields[3]), {})[int(fields[2])] = int(fields[4]) / 1e6
            elif len(fields) == 4 and fields[0] == "end":
                ended = True
            else:
                raise RateError(f"{path}: line not parsed: {line.strip()}")
    if not ended:
        raise RateError(f"{path}: no end line")
    return marks


def read_json(path):
    if not os.path.exists(path):
        raise RateError(f"{path} is missing")
    with open(path, encoding="ascii") as handle:
        return json.load(handle)


def read_speed(directory):
    path = os.path.join(directory, "sim.log")
    if not os.path.exists(path):
        raise RateError(f"{path} is missing")
    with open(path, encoding="ascii", errors="replace") as handle:
        for line in handle:
            match = re.search(r"walltime ([\d.]+) s; speed ([\d.]+) (\w+)/s", line)
            if match:
                scale = {"ns": 1e-3, "us": 1.0, "ms": 1e3, "s": 1e6}.get(match[3])
                if scale is None:
                    raise RateError(f"{path}: speed unit {match[3]} not known")
                return float(match[1]), float(match[2]) * scale
    raise RateError(f"{path}: no Verilator speed line")


# =============================================================================
# Run
# =============================================================================

class Run:
    def __init__(self, directory):
        self.directory = directory
        self.name = os.path.basename(os.path.normpath(directory))
        self.expected = read_json(os.path.join(directory, "expected.json"))
        self.summary = read_json(os.path.join(directory, "summary.json"))
        with open(os.path.join(directory, "verdict"), encoding="ascii") as handle:
            self.verdict = handle.read().strip()
        self.header, self.windows, self.frame_ends, self.end_ps = \
            read_monitor(os.path.join(directory, "rates.log"))
        self.walltime, self.speed_us = read_speed(directory)
        self.variant = self.expected["variant"]
        self.frame_period_us = self.expected["frame_period_us"]
        self.stalls = self.expected["stalls"]
        self.faults = []

        # Frame k of a camera ends with the frame-end record of counter k
        self.frames = {}
        records = {}
        for record in self.frame_ends:
            records.setdefault(record["camera"], []).append(record)
        for camera in self.expected["cameras"]:
            index = camera["index"]
            marks = read_marks(directory, index)
            received = records.get(index, [])
            if [r["counter"] for r in received] != list(range(camera["frames"])):
                raise RateError(f"{self.name}: camera {index} frame-end counters "
                                f"{[r['counter'] for r in received][:12]} are not 0 to {camera['frames'] - 1}")
            rows = []
            for number, record in enumerate(received):
                sof = marks.get(0, {}).get(number)
                eof = marks.get(1, {}).get(number)
                if sof is None or eof is None:
                    raise RateError(f"{self.name}: camera {index} frame {number} has no marks")
                rows.append(dict(record, sof_us=sof, eof_us=eof, arrival_us=record["time_ps"] / 1e6,
                                 latency_us=record["time_ps"] / 1e6 - eof))
            self.frames[index] = rows

        last = self.windows[-1]
        if last["pin_bytes"] != self.summary.get("bytes"):
            self.faults.append(f"monitor counted {last['pin_bytes']} bytes at the pins, the host "
                               f"{self.summary.get('bytes')}")
        if last["unknown_items"] or last["item_left"]:
            self.faults.append(f"{last['unknown_items']} items of unknown type, {last['item_left']} bytes "
                               f"of an unfinished item at the pins")
        if self.verdict != "0":
            self.faults.append(f"scoreboard verdict {self.verdict} "
                               f"({self.summary.get('failed')} checks failed)")
        for rows in self.frames.values():
            for row in rows:
                if row["ring_dropped"] or row["frames_dropped"]:
                    self.faults.append(f"camera {row['camera']} frame {row['counter']}: ring dropped "
                                       f"{row['ring_dropped']} keypoint and {row['frames_dropped']} "
                                       f"frame-end records")

    def at(self, time_us, field):
        """Cumulative count at time_us, linear between monitor windows."""
        before = dict(time_ps=0, **{f: 0 for f in WINDOW_FIELDS if f != "time_ps"})
        for window in self.windows:
            if window["time_ps"] / 1e6 >= time_us:
                span = (window["time_ps"] - before["time_ps"]) / 1e6
                part = (time_us - before["time_ps"] / 1e6) / span if span else 1.0
                return before[field] + part * (window[field] - before[field])
            before = window
        raise RateError(f"{self.name}: {time_us:.0f} us is beyond the monitor log")

    def delta(self, start_us, end_us, field):
        return self.at(end_us, field) - self.at(start_us, field)

    def shares(self, start_us, end_us):
        engine = self.delta(start_us, end_us, "engine_cycles")
        descriptor = self.delta(start_us, end_us, "descriptor_cycles")
        hyperram = self.delta(start_us, end_us, "hyperram_cycles")
        seconds = (end_us - start_us) * 1e-6
        if not engine or not descriptor or not hyperram:
            raise RateError(f"{self.name}: a clock did not run from {start_us:.0f} to {end_us:.0f} us")
        return dict(
            samples=[100.0 * self.delta(start_us, end_us, f"sample{e}") / engine for e in range(2)],
            rows=[100.0 * self.delta(start_us, end_us, f"row{e}") / engine for e in range(2)],
            front=[100.0 * self.delta(start_us, end_us, f"front{b}") / descriptor for b in range(4)],
            job=[100.0 * self.delta(start_us, end_us, f"job{b}") / descriptor for b in range(4)],
            written=self.delta(start_us, end_us, "write_bursts") * RECORD_BYTES / seconds,
            read=self.delta(start_us, end_us, "read_bursts") * RECORD_BYTES / seconds,
            burst=100.0 * self.delta(start_us, end_us, "burst_cycles") / hyperram,
            keypoints=self.delta(start_us, end_us, "keypoint_records") / seconds,
            pins=self.delta(start_us, end_us, "pin_bytes") / seconds)

    def steady_window(self):
        """From the end of frame 0 to the end of the last frame, camera mean."""
        starts = [rows[0]["eof_us"] for rows in self.frames.values()]
        ends = [rows[-1]["eof_us"] for rows in self.frames.values()]
        return sum(starts) / len(starts), sum(ends) / len(ends)

    def latency_faults(self, exempt_until_us=None):
        for camera, rows in sorted(self.frames.items()):
            for row in rows:
                exempt = exempt_until_us is not None and row["eof_us"] < exempt_until_us
                if row["latency_us"] > LATENCY_LIMIT_US and not exempt:
                    self.faults.append(f"camera {camera} frame {row['counter']}: latency "
                                       f"{row['latency_us']:.0f} us over {LATENCY_LIMIT_US:.0f} us")


# =============================================================================
# Tables
# =============================================================================

def number(value, digits=0):
    return f"{value:,.{digits}f}"


def table(head, rows):
    lines = ["| " + " | ".join(head) + " |", "|" + "|".join("---" for _ in head) + "|"]
    lines += ["| " + " | ".join(str(cell) for cell in row) + " |" for row in rows]
    return "\n".join(lines)


def steady_tables(runs):
    out = []
    rate_rows = []
    load_rows = []
    for run in runs:
        start, end = run.steady_window()
        share = run.shares(start, end)
        frames = [row for rows in run.frames.values() for row in rows[1:]]
        span_s = (len(frames) / len(run.frames)) * run.frame_period_us * 1e-6
        kept_rate = sum(row["kept"] for row in frames) / span_s
        passed_rate = sum(row["passed"] for row in frames) / span_s
        latencies = [row["latency_us"] for rows in run.frames.values() for row in rows]
        rate_rows.append((run.name, f"{start / 1e3:.2f} to {end / 1e3:.2f} ms", number(share["keypoints"]),
                          number(passed_rate), number(kept_rate), number(CAP_RATE),
                          f"{100.0 * share['keypoints'] / CAP_RATE:.1f} %",
                          f"{max(latencies):.0f} us"))
        load_rows.append((run.name,
                          " / ".join(f"{v:.1f}" for v in share["samples"]),
                          " / ".join(f"{v:.1f}" for v in share["rows"]),
                          " / ".join(f"{v:.1f}" for v in share["front"]),
                          " / ".join(f"{v:.1f}" for v in share["job"]),
                          f"{share['written'] / 1e6:.1f} + {share['read'] / 1e6:.1f} = "
                          f"{(share['written'] + share['read']) / 1e6:.1f}",
                          f"{100.0 * (share['written'] + share['read']) / HYPERRAM_PEAK:.1f} %",
                          f"{share['burst']:.1f} %"))
        run.latency_faults(None if not run.stalls else
                           max(b for _, b in run.stalls) + run.expected.get("recovery_us", 0.0))
    out.append("Keypoint records per second over the steady frames. The pins column counts records at "
               "the bridge pins between the window ends, the passed and kept columns count the frame-end "
               "fields of frames 1 onwards per frame period.\n")
    out.append(table(("Run", "Window", "At the pins (1/s)", "Passed (1/s)", "Kept (1/s)",
                      "Cap (1/s)", "Share of cap", "Worst latency"), rate_rows))
    out.append("\nBusy shares (%) and HyperRAM use over the same windows. Engine and builder figures are "
               f"listed per unit. The specification gives {ENGINE_SAMPLES_SHARE} % for samples, "
               f"{ENGINE_ROWS_SHARE['tracking']} % (tracking) and {ENGINE_ROWS_SHARE['mapping']} % (mapping) "
               f"for rows without the holds, at most {BUILDER_SHARE:.0f} % per builder, {HYPERRAM_BANDWIDTH / 1e6:.1f} MB/s and "
               f"{HYPERRAM_BUSY:.0f} % for the controller.\n")
    out.append(table(("Run", "Engine samples", "Engine rows", "Builder front", "Builder holds a job",
                      "HyperRAM MB/s (write + read)", "Of 200 MB/s", "Controller in a burst"), load_rows))
    return "\n".join(out)


def latency_table(run):
    cameras = sorted(run.frames)
    count = max(len(run.frames[c]) for c in cameras)
    rows = []
    for number_ in range(count):
        cells = [str(number_)]
        for camera in cameras:
            frame_rows = run.frames[camera]
            if number_ < len(frame_rows):
                row = frame_rows[number_]
                cells.append(f"{row['latency_us']:.0f} ({row['passed']})")
            else:
                cells.append("-")
        rows.append(cells)
    return (f"Latency of every frame of run {run.name} in us, from the last pixel to the frame-end record "
            f"at the pins, with the keypoint records of the frame in parentheses.\n\n"
            + table(["Frame"] + [f"Camera {c}" for c in cameras], rows))


def stall_table(run):
    if len(run.stalls) != 1:
        raise RateError(f"{run.name}: expected one host stall, found {len(run.stalls)}")
    stall_start, stall_end = run.stalls[0]
    window_s = run.header["window_us"] * 1e-6
    rows_all = sorted((row for rows in run.frames.values() for row in rows), key=lambda r: r["eof_us"])
    last_eof = rows_all[-1]["eof_us"]

    # Ring empty: the first monitor window after the stall whose lowest count is zero
    empty_us = None
    for window in run.windows:
        time_us = window["time_ps"] / 1e6
        if time_us > stall_end + run.header["window_us"] and window["used_low"] == 0:
            empty_us = time_us
            break
    high_water = max(window["used_high"] for window in run.windows)
    backlog = run.at(stall_end, "ring_used")
    if empty_us is None or empty_us > last_eof:
        run.faults.append("the ring did not empty while the cameras ran")
        empty_us = empty_us or run.windows[-1]["time_ps"] / 1e6

    # Latency: the first frame after the stall from which every frame keeps the limit
    good_from = None
    for position, row in enumerate(rows_all):
        if row["eof_us"] < stall_end:
            continue
        if all(r["latency_us"] <= LATENCY_LIMIT_US for r in rows_all[position:]):
            good_from = row
            break
    if good_from is None:
        run.faults.append("latency never returned within the limit")
        latency_us = rows_all[-1]["eof_us"]
    else:
        latency_us = good_from["eof_us"]

    # Frames that end after the ring has emptied must keep the limit
    for row in rows_all:
        if row["eof_us"] >= empty_us and row["latency_us"] > LATENCY_LIMIT_US:
            run.faults.append(f"camera {row['camera']} frame {row['counter']} ends after the ring emptied "
                              f"with latency {row['latency_us']:.0f} us")

    before = run.shares(rows_all[0]["eof_us"], stall_start)
    during = run.shares(stall_start, stall_end)
    drain = run.shares(stall_end, empty_us)
    arrival = during["written"]
    drain_rate = drain["pins"]
    predicted = backlog * RECORD_BYTES / (drain_rate - drain["written"]) if drain_rate > drain["written"] else None
    recovery_s = (max(empty_us, latency_us) - stall_end) * 1e-6
    worst = max(r["latency_us"] for r in rows_all)

    rows = [
        ("Stall", f"{stall_start / 1e3:.1f} to {stall_end / 1e3:.1f} ms", "250 ms"),
        ("Records written into the ring during the stall", f"{arrival / 1e6:.2f} MB/s", "26.6 MB/s"),
        ("Ring used at the stall end", f"{number(backlog)} slots ({backlog * RECORD_BYTES / 1e6:.2f} MB)",
         f"{number(STALL_SLOTS)} slots (6.65 MB)"),
        ("Ring high-water mark", f"{number(high_water)} slots", f"at most {number(KEYPOINT_SLOTS)}"),
        ("Records dropped by the ring", str(sum(r["ring_dropped"] + r["frames_dropped"] for r in rows_all)), "0"),
        ("Bridge rate during the drain", f"{drain_rate / 1e6:.2f} MB/s", "35 MB/s"),
        ("Net drain rate", f"{(drain_rate - drain['written']) / 1e6:.2f} MB/s", "8.4 MB/s"),
        ("HyperRAM before the stall, write + read",
         f"{(before['written'] + before['read']) / 1e6:.1f} MB/s, {before['burst']:.1f} % in bursts", "53 MB/s, 35 %"),
        ("HyperRAM during the drain, write + read",
         f"{(drain['written'] + drain['read']) / 1e6:.1f} MB/s, {drain['burst']:.1f} % in bursts", f"{HYPERRAM_BUSY_DRAIN:.0f} %"),
        ("Ring empty after the stall end", f"{(empty_us - stall_end) / 1e6:.3f} s (window {window_s * 1e3:.1f} ms)",
         f"{RECOVERY_S} s"),
        ("Latency within the limit from the frame ending at",
         f"{(latency_us - stall_end) / 1e6:.3f} s after the stall end", f"{RECOVERY_S} s"),
        ("Recovery (both)", f"{recovery_s:.3f} s", f"{RECOVERY_S} s"),
        ("Recovery predicted from the measured backlog and rates",
         f"{predicted:.3f} s" if predicted else "-", "-"),
        ("Worst latency", f"{worst / 1e3:.1f} ms", "-"),
        ("Frames", f"{len(rows_all)} ({len(run.frames)} cameras)", "-"),
    ]
    return ("Host stall of run " + run.name + ", with the figures of the specification beside the measured "
            "ones.\n\n" + table(("Quantity", "Measured", "Specification"), rows))


def run_table(runs):
    rows = []
    for run in runs:
        cameras = run.summary.get("cameras", {}).values()
        frames = sum(c["frames"] for c in cameras)
        exact = sum(c["exact"] for c in cameras)
        records = sum(c["keypoint_records"] for c in cameras)
        mismatches = sum(c["mismatches"] for c in cameras)
        expired = sum(c["expired"] for c in cameras)
        rows.append((run.name, run.expected["scenario"], frames, exact, number(records), mismatches, expired,
                     f"{run.summary.get('passed')} passed, {run.summary.get('failed')} failed",
                     f"{run.end_ps / 1e9:.1f} ms", f"{run.walltime / 60:.1f} min",
                     f"{run.speed_us:.0f} us/s"))
    return ("Scoreboard results and simulation times of the runs.\n\n"
            + table(("Run", "Scenario", "Frames", "Exact", "Keypoint records", "Mismatches", "Expired",
                     "Checks", "Simulated", "Simulator wall time", "Speed"), rows))


# =============================================================================
# Main
# =============================================================================

def main(argv=None):
    parser = argparse.ArgumentParser(description="Tables of the rate runs.")
    parser.add_argument("runs", nargs="+", help="run directories; one named stall gets the stall table")
    parser.add_argument("--out", help="write the tables to this file as well")
    args = parser.parse_args(argv)
    try:
        runs = [Run(directory) for directory in args.runs]
        steady = [run for run in runs if not run.stalls]
        stalled = [run for run in runs if run.stalls]
        parts = [run_table(runs)]
        if steady:
            parts.append(steady_tables(steady))
            parts += [latency_table(run) for run in steady]
        parts += [stall_table(run) for run in stalled]
        for run in stalled:
            run.latency_faults(max(b for _, b in run.stalls) + run.expected.get("recovery_us", 0.0))
    except RateError as error:
        print(f"rates: {error}", file=sys.stderr)
        return 1
    text = "\n\n".join(parts) + "\n"
    faults = [f"{run.name}: {fault}" for run in runs for fault in run.faults]
    if faults:
        text += "\nFaults:\n\n" + "\n".join(f"- {fault}" for fault in faults) + "\n"
    print(text)
    if args.out:
        with open(args.out, "w", encoding="ascii") as handle:
            handle.write(text)
    print(f"rates: {len(runs)} runs, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
