# =============================================================================
# scoreboard.py : top-level record stream check against the bit-exact model
# =============================================================================

import argparse
import collections
import dataclasses
import hashlib
import itertools
import json
import os
import struct
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

from kpa import frame, params, records  # noqa: E402

RESPONSE_TYPE = 0x52
RESPONSE_BYTES = 16
STATUS_OK = 0

FLAG_CLOCK = 1 << 0
FLAG_LINE = 1 << 1
FLAG_CRC = 1 << 2
FLAG_ABORTED = 1 << 4
FLAG_CORE_RESET = 1 << 5
FLAG_RING_RESET = records.RING_RESET_FLAG
FLAG_OVERRUN = 1 << 7

FAULT_FLAGS = {"crc": FLAG_LINE | FLAG_CRC | FLAG_ABORTED,
               "length": FLAG_LINE | FLAG_ABORTED,
               "missing_sol": FLAG_LINE | FLAG_ABORTED,
               "bad_sync": FLAG_LINE | FLAG_ABORTED,
               "slip": FLAG_LINE | FLAG_ABORTED,
               "stop": FLAG_CLOCK | FLAG_ABORTED}

# Timestamps are taken within a few engine cycles of the receiver
TIMESTAMP_TOLERANCE_US = 3.0

# A camera rejoins once it has been aligned and qualified by two lines
REJOIN_LINES = 4

# An aborted frame has fed the engine every camera row up to the last one
# received, less the rows still in its pixel FIFO when a lost clock drops them
ABORT_ROW_SLACK = 3

# A camera is flagged lost this long after its last forwarded clock edge
CLOCK_LOSS_US = 2.05

# Frame-end body fields that let the host count frames without a record
FRAMES_LOST_BYTE = 32
START_NUMBER_BYTE = 34
JOBS_DESTROYED_BYTE = 36
FLAG_COUNTER_RESTART = 1 << 8
FLAG_DESCRIPTOR_SINCE = 1 << 9

# A frame's last record leaves within this time of its last pixel while the
# host keeps up
LATENCY_LIMIT_US = 1500.0

# Bridge cycles from a command's last byte, or a window's answer, until its
# response is queued (interface, Concurrent Requests)
RESPONSE_QUEUE_CYCLES = 8

RECORDS_CUT_ADDRESS = 0x034

# The last byte of a record that the packetizer completes with zeros is at
# most this many bytes from the pins when the testbench logs the cut
CUT_END_BYTES = 6

PIPELINE_DOMAINS = ("engine", "descriptor", "hyperram", "bridge")

# A reset that finds the window request high ends the access at once. The
# bound leaves room for two records ahead of the response and stays well
# below the 1,024-cycle time-out (17 us).
HANDSHAKE_WINDOW = {"frame_sync": 0, "sensor": 1, "ring": 2}
HANDSHAKE_ANSWER_US = 8.0

# Longest time from a camera frame start to its start event at the engine
BUNDLE_FRAME_US = 50.0

# HyperRAM training (interface, Start-up and training). A training comes due
# RETRAIN_CYCLES + 1 cycles after the last one ended and starts when the burst
# in progress has finished, so the start may lag by one read burst and its gap.
HYPERRAM_CYCLE_US = 0.01
TRAINING_BASE_US = 42.8
TRAINING_STEP_US = 0.4
TRAINING_STEPS = 47
TRAINING_TOLERANCE_US = 0.5
TRAINING_LAG_US = 2.0
MEMORY_STATUS_ADDRESS = 0x0310

# Whole records in the 512-word output FIFO
OUTPUT_FIFO_RECORDS = 512 * 4 // records.RECORD_BYTES


@dataclasses.dataclass
class Item:
    kind: str
    offset: int
    data: bytes
    cut: int = None


@dataclasses.dataclass
class CameraFrame:
    camera: int
    number: int
    image: str
    sof_us: float = None
    eof_us: float = None
    status: str = "clean"
    flags: int = 0
    reasons: list = dataclasses.field(default_factory=list)
    received: object = None


@dataclasses.dataclass
class ReceivedFrame:
    camera: int
    counter: int
    offset: int
    end: dict
    raw: bytes
    keypoints: dict
    duplicates: int
    matched: CameraFrame = None
    epoch: int = 0


class Report:
    def __init__(self, verbose):
        self.passed = 0
        self.failed = 0
        self.lines = []
        self.verbose = verbose

    def check(self, condition, message):
        if condition:
            self.passed += 1
            if self.verbose:
                self.lines.append(f"  ok    {message}")
        else:
            self.failed += 1
            self.lines.append(f"  FAIL  {message}")
        return condition

    def note(self, message):
        self.lines.append(f"  note  {message}")


# =============================================================================
# Inputs
# =============================================================================

def read_simulation_log(path, report):
    events = []
    finish = None
    errors = []
    status_path = os.path.join(os.path.dirname(path), "sim.status")
    if os.path.exists(status_path):
        with open(status_path, encoding="ascii") as handle:
            status = handle.read().strip()
        report.check(status == "0", f"simulator exit status {status}")
    if not report.check(os.path.exists(path), f"simulation log {path} exists"):
        return events, finish
    with open(path, encoding="ascii", errors="replace") as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if "ERROR" in line or line.startswith("%Error") or "%Fatal" in line or "Assertion failed" in line:
                errors.append(line.rstrip())
            elif fields[0] == "event":
                events.append(fields[1:])
            elif fields[0] == "tb_top:" and len(fields) >= 4 and fields[1] == "finished":
                finish = (int(fields[2]), fields[3])
            elif fields[0] == "tb_top:" and fields[1:3] == ["reset", "probes"]:
                events.append(["probes", fields[3]])
    report.check(not errors, f"simulation log has no error lines ({len(errors)} found)")
    for line in errors[:20]:
        report.note(line)
    report.check(finish is not None, "simulation reached its end (finish line present)")
    if finish is not None:
        report.check(finish[1] in ("idle", "smoke"), f"simulation ended by {finish[1]}, not a time-out")
    return events, finish


def read_marks(directory, camera, report):
    path = os.path.join(directory, f"camera{camera}.log")
    marks = collections.defaultdict(dict)
    if not report.check(os.path.exists(path), f"camera {camera} log exists"):
        return marks
    ended = False
    with open(path, encoding="ascii") as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == "mark" and len(fields) == 6:
                marks[int(fields[3])][int(fields[2])] = (int(fields[4]) / 1e6, int(fields[5]))
            elif fields and fields[0] == "end":
                ended = True
            elif fields:
                report.check(False, f"camera {camera} log line parsed: {line.strip()}")
    report.check(ended, f"camera {camera} log is complete")
    return marks


def parse_stream(data, cuts, report):
    """Split the byte stream into records and responses.

    A bridge reset at byte c of the stream keeps the framing. The unit that
    it cut is completed with zero bytes after the release, so its bytes from
    c on must be zero, and its cut field holds the bytes taken before.
    """
    items = []
    position = 0
    while position < len(data):
        kind = data[position]
        size = {RESPONSE_TYPE: RESPONSE_BYTES, records.KEYPOINT_TYPE: records.RECORD_BYTES,
                records.FRAME_END_TYPE: records.RECORD_BYTES}.get(kind)
        if size is None:
            report.check(False, f"byte {position}: unknown item type 0x{kind:02X}, stream not parsed further "
                                f"({len(data) - position} bytes left)")
            break
        if position + size > len(data):
            report.check(False, f"byte {position}: stream ends inside an item")
            break
        item = Item({RESPONSE_TYPE: "response", records.KEYPOINT_TYPE: "keypoint",
                     records.FRAME_END_TYPE: "frame_end"}[kind], position, bytes(data[position:position + size]))
        inside = [c for c in cuts if position < c < position + size]
        if inside:
            item.cut = inside[0] - position
            report.check(len(inside) == 1 and not any(item.data[item.cut:]),
                         f"byte {position}: {item.kind} cut by a bridge reset after {item.cut} bytes is "
                         f"completed with zero bytes")
        items.append(item)
        position += size
    return items


# =============================================================================
# Model
# =============================================================================

class Model:
    # Results are kept by image content, so repeated images run once
    cache = {}

    def __init__(self, variant, config):
        self.variant = variant
        self.config = config
        self.overrides = {}

    def frame(self, image, camera):
        pixels = frame.read_pgm(image)
        config = self.overrides.get(image, self.config)
        key = (hashlib.sha1(pixels.tobytes()).hexdigest(), pixels.shape, camera, self.variant.name,
               config.contrast_threshold, config.carry_limit)
        if key not in Model.cache:
            result = frame.process_frame(pixels, self.variant, camera, 0, config)
            keypoints = {}
            for record in result.records[:-1]:
                index = struct.unpack_from("<H", record, 12)[0]
                keypoints[index] = record
            Model.cache[key] = (keypoints, result.records[-1], result)
        return Model.cache[key]


def with_counter(record, counter):
    data = bytearray(record)
    struct.pack_into("<H", data, 2, counter & 0xFFFF)
    if data[0] == records.FRAME_END_TYPE:
        struct.pack_into("<I", data, records.HEADER_BYTES, counter)
    return bytes(data)


# =============================================================================
# Scoreboard
# =============================================================================

class Scoreboard:
    def __init__(self, directory, verbose=False):
        self.directory = directory
        self.report = Report(verbose)
        path = os.path.join(directory, "expected.json")
        with open(path, encoding="ascii") as handle:
            self.expected = json.load(handle)
        variant = params.Variant(self.expected["variant"], height=self.expected["height"])
        self.variant = variant
        self.model = Model(variant, params.Config(self.expected["contrast_threshold"],
                                                  self.expected["carry_limit"]))
        self.summary = dict(scenario=self.expected["scenario"], variant=variant.name,
                            height=variant.height, cameras={})
        self.bridge_cuts = {}
        self.cut_ends = None

    # -------------------------------------------------------------------------
    # Events
    # -------------------------------------------------------------------------

    def load_events(self):
        report = self.report
        self.probes = True
        self.events, self.finish = read_simulation_log(os.path.join(self.directory, "sim.log"), report)
        self.engine_starts = []
        self.timeline = []
        self.resets = []
        self.handshakes = []
        self.bundles = []
        self.cuts = []
        self.training_resets = []
        self.take_resets = []
        self.cut_ends = None
        open_resets = {}
        for fields in self.events:
            try:
                if fields[0] == "engine_release":
                    self.engine_starts.append(int(fields[1]) / 1e6)
                elif fields[0] == "bytes":
                    self.timeline.append((int(fields[1]) / 1e6, int(fields[2])))
                elif fields[0] == "reset":
                    domain, level, time_ps, count = fields[1], fields[2], int(fields[3]), int(fields[4])
                    if level == "assert":
                        open_resets[domain] = (time_ps / 1e6, count)
                    elif domain in open_resets:
                        start, start_count = open_resets.pop(domain)
                        self.resets.append(dict(domain=domain, start_us=start, end_us=time_ps / 1e6,
                                                bytes_at_start=start_count))
                elif fields[0] == "probes":
                    self.probes = fields[1] == "on"
                elif fields[0] == "bundle" and fields[2] in ("landed", "missed"):
                    landed = fields[2] == "landed"
                    self.bundles.append(dict(planned=int(fields[1]), landed=landed,
                                             offset=int(fields[3]) if landed else None,
                                             start_us=int(fields[4]) / 1e6 if landed else None))
                elif fields[0] == "cut" and fields[3] in ("hit", "missed"):
                    self.cuts.append(dict(kind=int(fields[1]), position=int(fields[2]), hit=fields[3] == "hit",
                                          time_us=int(fields[4]) / 1e6, count=int(fields[5]),
                                          pin_count=int(fields[6])))
                elif fields[0] == "training_reset" and fields[1] in ("hit", "missed"):
                    hit = fields[1] == "hit"
                    self.training_resets.append(dict(hit=hit, time_us=int(fields[2]) / 1e6,
                                                     start_us=int(fields[3]) / 1e6 if hit else None))
                elif fields[0] == "cut_probe" and fields[1] == "on":
                    self.cut_ends = [] if self.cut_ends is None else self.cut_ends
                elif fields[0] == "record_cut":
                    self.cut_ends = (self.cut_ends or []) + [int(fields[2])]
                elif fields[0] == "take_reset" and fields[1] in ("hit", "missed"):
                    hit = fields[1] == "hit"
                    self.take_resets.append(dict(hit=hit, time_us=int(fields[2]) / 1e6,
                                                 take_us=int(fields[3]) / 1e6 if hit and int(fields[3]) >= 0
                                                 else None))
                elif fields[0] == "handshake" and fields[3] in ("hit", "missed"):
                    self.handshakes.append(dict(window=int(fields[1]), phase=int(fields[2]), hit=fields[3] == "hit",
                                                time_us=int(fields[4]) / 1e6))
                else:
                    report.check(False, f"simulation event parsed: {' '.join(fields)}")
            except (IndexError, ValueError):
                report.check(False, f"simulation event parsed: {' '.join(fields)}")
        report.check(not open_resets, f"every reset was released ({sorted(open_resets)} still open)")
        report.check(bool(self.timeline), "byte count timeline logged")

        # Resets requested through CONTROL must show up as reset events
        for planned in self.expected["resets"]:
            seen = [r for r in self.resets if r["domain"] == planned["domain"]
                    and (abs(r["start_us"] - planned["start_us"]) < 50.0 or
                         (planned.get("unit") or planned.get("during")) and
                         planned["start_us"] <= r["start_us"] <= planned["end_us"])]
            report.check(bool(seen), f"reset of {planned['domain']} at {planned['start_us']:.0f} us "
                                     f"was seen in the design")

    # -------------------------------------------------------------------------
    # Camera frames and their expected outcome
    # -------------------------------------------------------------------------

    def plan_frames(self):
        report = self.report
        line_us = self.expected["line_period_us"]
        height = self.expected["height"]
        self.frames = {}
        self.aborts = {}
        for camera in self.expected["cameras"]:
            index = camera["index"]
            marks = read_marks(self.directory, index, report)
            planned = []
            for number, image in enumerate(camera["images"]):
                entry = CameraFrame(index, number, image)
                sof = marks.get(0, {}).get(number)
                eof = marks.get(1, {}).get(number)
                if sof is None or eof is None:
                    entry.status = "unsent"
                    entry.reasons.append("stream did not reach this frame")
                else:
                    entry.sof_us, entry.eof_us = sof[0], eof[0]
                planned.append(entry)

            # Link faults abort their frame, and the camera rejoins later
            for fault in camera["faults"]:
                entry = planned[fault["frame"]]
                entry.status = "aborted"
                entry.flags |= FAULT_FLAGS[fault["kind"]]
                entry.reasons.append(f"{fault['kind']} fault on line {fault['line']}")
                if entry.sof_us is not None:
                    line_start = entry.sof_us + fault["line"] * line_us
                    self.aborts[(index, fault["frame"])] = dict(
                        last_row=fault["line"] - (0 if fault["kind"] == "crc" else 1),
                        earliest_us=line_start, latest_us=line_start + 2 * line_us)

                # Lock needs two good lines after the error, so a fault in one
                # of the last two lines also loses the next frame
                if fault["line"] >= height - 2 and fault["frame"] + 1 < len(planned):
                    following = planned[fault["frame"] + 1]
                    following.status = "absent"
                    following.reasons.append(f"not locked again after the fault on line {fault['line']}")

            for number, stop in enumerate(camera["stops"]):
                start = marks.get(2, {}).get(number)
                end = marks.get(3, {}).get(number)
                if start is None or end is None:
                    report.check(False, f"camera {index} stop {number} was logged")
                    continue
                for entry in planned:
                    if entry.sof_us is None:
                        continue
                    if entry.sof_us <= start[0] <= entry.eof_us:
                        entry.status = "aborted"
                        entry.flags |= FAULT_FLAGS["stop"]
                        entry.reasons.append(f"clock stop at {start[0]:.1f} us")
                        self.aborts[(index, entry.number)] = dict(
                            last_row=round((start[0] - entry.sof_us) / line_us) - 1,
                            earliest_us=start[0], latest_us=start[0] + CLOCK_LOSS_US)
                    elif start[0] < entry.sof_us < end[0]:
                        entry.status = "absent"
                        entry.reasons.append(f"sent while the clock was stopped from {start[0]:.1f} us")
                    elif start[0] < entry.sof_us < end[0] + REJOIN_LINES * line_us:
                        self._tolerate(entry, f"clock stopped until {end[0]:.1f} us")

            self.frames[index] = planned

        # Resets
        for reset in self.resets:
            domain = reset["domain"]
            if domain.startswith("camera"):
                affected = [int(domain[6:])]
            else:
                affected = list(self.frames)
            for index in affected:
                for entry in self.frames.get(index, []):
                    if entry.sof_us is None:
                        continue
                    if domain.startswith("camera"):
                        if entry.sof_us < reset["start_us"] < entry.eof_us:
                            entry.status = "aborted"
                            entry.flags |= FLAG_ABORTED
                            entry.reasons.append(f"{domain} reset at {reset['start_us']:.1f} us")
                        elif reset["start_us"] <= entry.sof_us <= reset["end_us"] + REJOIN_LINES * line_us:
                            self._tolerate(entry, f"{domain} reset")
                    elif entry.sof_us <= reset["end_us"] + REJOIN_LINES * line_us:
                        entry.reasons.append(f"pending:{domain}:{reset['bytes_at_start']}")

    @staticmethod
    def _tolerate(entry, reason):
        if entry.status == "clean":
            entry.status = "tolerant"
        entry.reasons.append(reason)

    # -------------------------------------------------------------------------
    # Stream
    # -------------------------------------------------------------------------

    def load_stream(self):
        report = self.report
        path = os.path.join(self.directory, "received.hex")
        data = bytearray()
        if report.check(os.path.exists(path), "received byte stream exists"):
            with open(path, encoding="ascii") as handle:
                text = handle.read().split()
            try:
                data = bytearray(int(value, 16) for value in text)
            except ValueError:
                report.check(False, "received byte stream parsed")
        self.data = bytes(data)
        cuts = [r["bytes_at_start"] for r in self.resets if r["domain"] == "bridge"]
        self.items = parse_stream(self.data, cuts, report)
        self.bridge_cuts = {item.offset: item for item in self.items if item.cut is not None}
        self.summary["bytes"] = len(self.data)
        self.summary["cut_records"] = 0

    def is_cut(self, item):
        """A record completed with zero bytes because a reset cut it."""
        if item.offset in self.bridge_cuts:
            return True
        if not item.data.endswith(bytes(8)):
            return False

        # Where the testbench logs the packetizer's cuts, a frame-end record
        # that ends in zero bytes of its own is not taken for a cut one
        if self.cut_ends is not None:
            end = item.offset + records.RECORD_BYTES
            return any(0 <= end - taken <= CUT_END_BYTES for taken in self.cut_ends)
        for reset in self.resets:
            if reset["domain"] == "hyperram" and \
                    reset["bytes_at_start"] - records.RECORD_BYTES <= item.offset <= \
                    reset["bytes_at_start"] + 2 * records.RECORD_BYTES:
                return True
        return False

    def cameras_of(self, item):
        """Cameras that a cut record may belong to, all when its camera byte was not taken."""
        if item.cut is not None and item.cut < 2:
            return [c["index"] for c in self.expected["cameras"]]
        return [item.data[1] & 3]

    def time_of(self, count):
        """Earliest logged time by which count bytes had arrived."""
        for moment, received in self.timeline:
            if received >= count:
                return moment
        return None

    def check_latency(self, name, entry, received):
        stalls = self.expected["stalls"]
        arrival = self.time_of(received.offset + records.RECORD_BYTES)
        if arrival is None or entry.eof_us is None:
            return None
        latency = arrival - entry.eof_us

        # The limit holds while the host keeps up, so a scenario may exempt
        # the ring drain after a long stall
        recovery = self.expected.get("recovery_us", 0.0)
        if any(start <= arrival and end + recovery >= entry.sof_us for start, end in stalls):
            self.report.note(f"{name}: last record {latency:.0f} us after the last pixel (host stalled)")
        else:
            self.report.check(latency <= LATENCY_LIMIT_US,
                              f"{name}: last record {latency:.0f} us after the last pixel, "
                              f"limit {LATENCY_LIMIT_US:.0f} us")
        return latency

    def bytes_at(self, time_us):
        count = 0
        for moment, received in self.timeline:
            if moment > time_us:
                break
            count = received
        return count

    def epoch_boundaries(self):
        """Stream positions from which frame counters may start again.

        An engine reset restarts the counters, and no record of a new frame
        can leave before that frame starts, so the boundary is the byte count
        at the first frame start after the release.
        """
        boundaries = []
        for start in self.engine_starts[1:]:
            firsts = [e.sof_us for planned in self.frames.values() for e in planned
                      if e.sof_us is not None and e.sof_us > start]
            if firsts:
                boundaries.append(self.bytes_at(min(firsts)))
        return boundaries

    def group_records(self):
        report = self.report
        open_groups = collections.defaultdict(dict)
        self.cut_records = 0
        boundaries = self.epoch_boundaries()
        duplicates = collections.Counter()
        closed = {}
        self.received = collections.defaultdict(list)
        self.responses = []
        late = 0
        for item in self.items:
            if item.cut is not None:
                self.cut_records += int(item.kind != "response")
                continue
            if item.kind == "response":
                self.responses.append(item)
                continue
            cut = self.is_cut(item)
            try:
                fields = records.unpack(item.data)
            except ValueError as error:
                if cut:
                    self.cut_records += 1
                    report.note(f"byte {item.offset}: record cut by a reset and completed with zeros")
                else:
                    report.check(False, f"byte {item.offset}: record unpacked ({error})")
                continue
            if cut and item.kind == "keypoint" and not self.matches_some_model(fields, item):
                self.cut_records += 1
                report.note(f"byte {item.offset}: record cut by a reset and completed with zeros")
                continue
            epoch = sum(1 for boundary in boundaries if item.offset >= boundary)
            key = (epoch, fields["camera"], fields["frame_counter"] & 0xFFFF)
            if item.kind == "keypoint":
                if key in closed:
                    late += 1
                    report.check(False, f"byte {item.offset}: keypoint record of camera {key[1]} frame "
                                        f"{key[2]} arrived after its frame-end record")
                    continue
                index = fields["index"]
                if index in open_groups[key]:
                    duplicates[key] += 1
                open_groups[key][index] = item
            else:
                keypoints = open_groups.pop(key, {})
                received = ReceivedFrame(fields["camera"], fields["frame_counter"], item.offset, fields,
                                         item.data, keypoints, duplicates.pop(key, 0))
                closed[key] = received
                self.received[fields["camera"]].append(received)
        self.orphans = {key: group for key, group in open_groups.items() if group}
        self.summary["cut_records"] = self.cut_records

    def check_cut_unit(self, item):
        """Bytes taken before a bridge reset, which must begin a unit that the design sends."""
        taken = item.data[:item.cut]
        label = f"byte {item.offset}: {item.kind} cut by a bridge reset after {item.cut} bytes"
        if item.kind == "response":
            known = []
            for command in self.expected["commands"]:
                value = command["data"] if command["op"] == "write" else command.get("expect")
                known.append(bytes([RESPONSE_TYPE, command["tag"]]) + struct.pack("<H", command["address"])
                             + (b"" if value is None else struct.pack("<I", value)))
            self.report.note(f"{label}, taken as lost with its command")
            self.report.check(any(taken[:len(want)] == want[:len(taken)] for want in known),
                              f"{label} begins the response of a command sent")
            return

        if item.kind == "keypoint":
            counter = struct.unpack_from("<H", taken, 2)[0] if len(taken) >= 4 else None
            found = False
            for camera in self.cameras_of(item):
                for entry in self.frames.get(camera, []):
                    for want in self.model.frame(entry.image, camera)[0].values():
                        want = want if counter is None else with_counter(want, counter)
                        found = found or all(a == b for k, (a, b) in enumerate(zip(taken, want))
                                             if counter is not None or k not in (2, 3))
            self.report.check(found, f"{label} begins a model keypoint record of its camera")
            return

        # A frame-end record is placed by its start timestamp, and its counts
        # up to overflow come from the engine alone
        padded = taken + bytes(records.RECORD_BYTES - len(taken))
        header = struct.unpack_from("<H", padded, 2)[0]
        counter, sof = struct.unpack_from("<II", padded, records.HEADER_BYTES)
        agree = not any(taken[4:records.HEADER_BYTES]) and (len(taken) < records.HEADER_BYTES + 4 or
                                                           counter & 0xFFFF == header)
        self.report.check(agree, f"{label} has zero reserved bytes and one frame counter")
        if len(taken) < records.HEADER_BYTES + 8:
            return
        camera = padded[1] & 3
        planned = self.frames.get(camera, [])
        placed = self.epoch_of(ReceivedFrame(camera, counter, item.offset, dict(sof_timestamp=sof), padded, {}, 0),
                               planned)
        entry = None
        if placed is not None:
            entry = min((e for e in planned if e.sof_us is not None), key=lambda e: abs(e.sof_us - placed[1]))
        if not self.report.check(entry is not None, f"{label} starts at {sof} us, the start of a frame of "
                                                    f"camera {camera}"):
            return
        end = with_counter(self.model.frame(entry.image, camera)[1], counter)
        first, last = records.HEADER_BYTES + 12, records.HEADER_BYTES + 20
        if entry.status != "aborted" and len(taken) >= last:
            self.report.check(taken[first:last] == end[first:last],
                              f"{label}: candidates, kept, dropped and overflow are those of camera {camera} "
                              f"frame {entry.number} in the model")

    # -------------------------------------------------------------------------
    # Matching received frames to camera frames
    # -------------------------------------------------------------------------

    def epoch_of(self, received, planned):
        """Timebase epoch and simulation time of the frame's start.

        The timestamp counts from the last engine reset release before the
        frame started, so the latest epoch that puts it on a frame sent wins.
        """
        starts = self.engine_starts
        for number in range(len(starts) - 1, -1, -1):
            time = starts[number] + received.end["sof_timestamp"]
            for entry in planned:
                if entry.sof_us is not None and entry.sof_us >= starts[number] and \
                        abs(entry.sof_us - time) <= TIMESTAMP_TOLERANCE_US:
                    return number, time
        return None

    def estimate_engine_start(self):
        """Timebase start from the data, for runs without reset probes."""
        first = min((e.sof_us for planned in self.frames.values() for e in planned if e.sof_us is not None),
                    default=None)
        votes = collections.Counter()
        for camera, received_frames in self.received.items():
            for received in received_frames:
                for entry in self.frames.get(camera, []):
                    if entry.sof_us is None:
                        continue
                    offset = entry.sof_us - received.end["sof_timestamp"]
                    if first is not None and 0.0 <= offset < first:
                        votes[round(offset / 2.0)] += 1
        if not votes:
            return None
        bucket = votes.most_common(1)[0][0]
        return bucket * 2.0

    def match(self):
        report = self.report
        if not self.engine_starts and not self.probes:
            estimate = self.estimate_engine_start()
            if estimate is not None:
                self.engine_starts = [estimate]
                report.note(f"no reset probes, timebase start estimated at {estimate:.1f} us")
        report.check(bool(self.engine_starts), "engine reset release was logged")
        for camera, received_frames in self.received.items():
            planned = self.frames.get(camera)
            if planned is None:
                report.check(False, f"frame-end records of camera {camera}, which sends no frames")
                continue
            for received in received_frames:
                epoch = self.epoch_of(received, planned)
                if epoch is None:
                    report.check(False, f"camera {camera} frame counter {received.counter}: its start "
                                        f"timestamp {received.end['sof_timestamp']} us matches no frame sent")
                    continue
                received.epoch, start = epoch
                best = None
                for entry in planned:
                    if entry.sof_us is None:
                        continue
                    error = abs(entry.sof_us - start)
                    if error <= TIMESTAMP_TOLERANCE_US and (best is None or error < best[0]):
                        best = (error, entry)
                entry = best[1]
                if entry.received is not None:
                    report.check(False, f"camera {camera} frame {entry.number} received twice "
                                        f"(counters {entry.received.counter} and {received.counter})")
                    continue
                entry.received = received
                received.matched = entry

    # -------------------------------------------------------------------------
    # Frame checks
    # -------------------------------------------------------------------------

    def check_frames(self):
        report = self.report
        cap = self.variant.cap
        for camera, planned in sorted(self.frames.items()):
            stats = dict(frames=len(planned), received=0, exact=0, aborted=0, missing=0, keypoint_records=0,
                         mismatches=0, expired=0, lost=0, kept=0, model_kept=0, cap=cap, delivered_share=[],
                         latency_us=0.0)
            previous = None
            for entry in planned:
                name = f"camera {camera} frame {entry.number}"
                pending = [r for r in entry.reasons if r.startswith("pending:")]
                entry.reasons = [r for r in entry.reasons if not r.startswith("pending:")]
                received = entry.received
                for marker in pending:
                    _, domain, count = marker.split(":")
                    if received is None or received.offset >= int(count):
                        self._tolerate(entry, f"{domain} reset")
                if entry.status == "unsent":
                    report.check(False, f"{name}: the camera stream never sent it")
                    continue
                if entry.status == "absent":
                    report.check(received is None, f"{name}: no frame-end record, the receiver could not "
                                                   f"take it ({'; '.join(entry.reasons)})")
                    continue
                expected_keypoints, expected_end, result = self.model.frame(entry.image, camera)
                stats["model_kept"] += len(expected_keypoints)
                if received is None:
                    if entry.status in ("clean", "aborted"):
                        stats["missing"] += 1
                        report.check(False, f"{name} ({entry.status}): no frame-end record received")
                    else:
                        report.note(f"{name}: not received ({', '.join(entry.reasons)})")
                    continue

                stats["received"] += 1
                end = received.end
                counter = received.counter
                stats["keypoint_records"] += len(received.keypoints)
                stats["expired"] += end["expired"]
                stats["lost"] += end["lost"]
                stats["kept"] += end["kept"]
                stats["delivered_share"].append(len(received.keypoints) / cap)
                report.check(received.duplicates == 0, f"{name}: no keypoint index repeated "
                                                        f"({received.duplicates} repeats)")

                # Keypoint records bit for bit
                mismatched = 0
                for index, item in sorted(received.keypoints.items()):
                    want = expected_keypoints.get(index)
                    if want is None or with_counter(want, counter) != item.data:
                        mismatched += 1
                        if mismatched <= 3:
                            report.note(f"{name}: keypoint {index} at byte {item.offset} "
                                        + ("has no model record" if want is None else
                                           f"differs in bytes {differing(with_counter(want, counter), item.data)}"))
                missing = sorted(set(expected_keypoints) - set(received.keypoints))
                stats["mismatches"] += mismatched
                report.check(mismatched == 0, f"{name}: {len(received.keypoints)} keypoint records match the "
                                              f"model bit for bit ({mismatched} differ)")

                # Frame-end record
                flags = end["errors"]
                if entry.status == "clean":
                    report.check(not missing, f"{name}: every model keypoint received "
                                              f"({len(missing)} of {len(expected_keypoints)} missing)")
                    want = with_counter(expected_end, counter)
                    if not self.previous_record_received(entry):
                        want = self.carry_counts(name, want, end)
                    exact = records.matches(want, received.raw)
                    if not exact:
                        report.note(f"{name}: frame-end differs: {field_differences(expected_end, end)}")
                    report.check(exact, f"{name}: frame-end record matches the model")
                    stats["exact"] += int(exact and not missing and not mismatched)
                    self.check_timestamps(name, entry, received)
                    latency = self.check_latency(name, entry, received)
                    if latency is not None:
                        stats["latency_us"] = max(stats["latency_us"], latency)
                else:
                    self.check_partial(name, entry, received, missing)
                    self.check_abort(name, entry, received, result)
                    if flags & (FLAG_ABORTED | FLAG_CORE_RESET):
                        stats["aborted"] += 1
                self.check_counts(name, end, received)

                # Counter sequence
                if previous is not None and previous.epoch == received.epoch:
                    skipped = sum(1 for other in planned[previous.matched.number + 1:entry.number]
                                  if other.status not in ("clean", "absent"))
                    step = (counter - previous.counter) & 0xFFFFFFFF
                    report.check(1 <= step <= 1 + skipped,
                                 f"{name}: frame counter {counter} follows {previous.counter}")
                elif previous is None:
                    report.check(counter == 0 or received.epoch > 0 or entry.number > 0 or entry.status != "clean",
                                 f"{name}: first frame after reset has counter 0 (seen {counter})")
                previous = received
            self.summary["cameras"][camera] = stats

        # Keypoint records without a frame-end record
        for (_, camera, counter), group in sorted(self.orphans.items()):
            explained = any(r["domain"] in PIPELINE_DOMAINS or r["domain"] == f"camera{camera}"
                            for r in self.resets)
            matched = self.orphans_match_model(camera, counter, group)
            report.check(explained and matched,
                         f"camera {camera} counter {counter}: {len(group)} keypoint records without a "
                         f"frame-end record" + (" after a reset" if explained else ""))

        # Frame-end records that match no frame sent were reported in match()
        for camera, received_frames in self.received.items():
            unmatched = [r for r in received_frames if r.matched is None]
            for received in unmatched:
                report.check(False, f"camera {camera} counter {received.counter}: frame-end record at byte "
                                    f"{received.offset} belongs to no frame sent (invented or stale)")

    def previous_record_received(self, entry):
        # A frame sent while the clock was stopped never reached the engine
        earlier = [p for p in self.frames[entry.camera][:entry.number] if p.status != "absent"]
        return not earlier or earlier[-1].received is not None

    def carry_counts(self, name, want, end):
        """Expected frame-end with the counts that run since the last record.

        Passed, expired and jobs destroyed count from the camera's last
        frame-end record, so after a frame that got none they also hold that
        frame's keypoints, and frames lost counts that frame if the core lost
        its token.
        """
        want = bytearray(want)
        self.report.note(f"{name}: frames lost {end['frames_lost']} after a frame without its record")
        struct.pack_into("<H", want, records.HEADER_BYTES + 32, end["frames_lost"])
        own_passed = struct.unpack_from("<H", want, records.HEADER_BYTES + 30)[0]
        self.report.check(end["passed"] >= own_passed,
                          f"{name}: passed {end['passed']} holds this frame's {own_passed} after a frame "
                          f"without its record")
        destroyed = end.get("jobs_destroyed", 0)
        self.report.note(f"{name}: passed {end['passed']}, expired {end['expired']} and jobs destroyed "
                         f"{destroyed} include the frame before, which got no record")
        struct.pack_into("<H", want, records.HEADER_BYTES + 30, end["passed"])
        struct.pack_into("<H", want, records.HEADER_BYTES + 20, end["expired"])
        struct.pack_into("<H", want, records.HEADER_BYTES + JOBS_DESTROYED_BYTE, destroyed)
        return bytes(want)

    def matches_some_model(self, fields, item):
        for entry in self.frames.get(fields["camera"], []):
            expected, end, _ = self.model.frame(entry.image, fields["camera"])
            if item.kind == "keypoint":
                want = expected.get(fields["index"])
                if want is not None and with_counter(want, fields["frame_counter"]) == item.data:
                    return True
            elif records.matches(with_counter(end, fields["frame_counter"]), item.data):
                return True
        return False

    def orphans_match_model(self, camera, counter, group):
        for entry in self.frames.get(camera, []):
            expected, _, _ = self.model.frame(entry.image, camera)
            if all(index in expected and with_counter(expected[index], counter) == item.data
                   for index, item in group.items()):
                return True
        return False

    def check_partial(self, name, entry, received, missing):
        report = self.report
        end = received.end
        flags = end["errors"]
        complete = not missing and records.matches(with_counter(self.model.frame(entry.image, entry.camera)[1],
                                                                received.counter), received.raw)
        if entry.status == "aborted":
            report.check(flags & entry.flags == entry.flags,
                         f"{name}: flags 0x{flags:02X} include 0x{entry.flags:02X} ({'; '.join(entry.reasons)})")
        elif complete:
            report.note(f"{name}: complete and exact despite {'; '.join(entry.reasons)}")
        else:
            following = [r for r in self.received[entry.camera] if r.offset > received.offset]
            dropped = end["ring_keypoints_dropped"] + (following[0].end["ring_keypoints_dropped"]
                                                       if following else 0)

            # A keypoint record cut by a bridge reset is counted in RECORDS_CUT only
            dropped += sum(1 for item in self.bridge_cuts.values()
                           if item.kind == "keypoint" and entry.camera in self.cameras_of(item))
            report.check(bool(flags & (FLAG_ABORTED | FLAG_CORE_RESET | FLAG_RING_RESET | FLAG_OVERRUN))
                         or dropped >= len(missing),
                         f"{name}: incomplete frame ({len(missing)} keypoints missing) carries an abort, "
                         f"cut, ring reset or overrun flag or a ring drop count (flags 0x{flags:02X}, "
                         f"ring drops {dropped}; {'; '.join(entry.reasons)})")

    def check_abort(self, name, entry, received, result):
        """Kept, released and lost keypoints of a frame cut by a link fault or a clock stop."""
        abort = self.aborts.get((entry.camera, entry.number))
        if abort is None or entry.status != "aborted":
            return
        report = self.report
        end = received.end
        last = abort["last_row"]
        kept = end["kept"]
        model = sorted(result.kept, key=lambda k: k.index)
        rows = params.INTERVAL_ROWS

        # Selection stops at the abort, so the frame keeps the model's first
        # whole intervals: every one closed well before the last row, none
        # that closes after it. The close rows are clipped at the frame bottom.
        height = self.variant.height
        closing = {j: min(rows * j + rows - 1, height - rows) for j in range(height // rows)}
        first = max([j for j, row in closing.items() if row <= last - ABORT_ROW_SLACK], default=-1)
        final = max([j for j, row in closing.items() if row <= last], default=-1)
        allowed = sorted({sum(1 for k in model if k.interval <= j) for j in range(first, final + 1)})
        report.check(kept in allowed, f"{name}: kept {kept} is the model's count up to an interval closed by "
                                      f"camera row {last} (allowed {allowed})")

        # Keypoints wait for their release row, which never comes after the last row
        waiting = {k.index for k in model[:kept] if k.release > last}
        due = {k.index for k in model[:kept] if k.release <= last - ABORT_ROW_SLACK}
        arrived = set(received.keypoints)
        report.check(all(index < kept for index in arrived),
                     f"{name}: every keypoint record has an index below kept {kept}")
        report.check(not arrived & waiting, f"{name}: no record of the {len(waiting)} keypoints waiting for "
                                            f"rows after camera row {last} ({len(arrived & waiting)} seen)")
        report.check(len(due - arrived) <= end["expired"],
                     f"{name}: the {len(due)} keypoints released before the abort arrived or expired "
                     f"({len(due - arrived)} missing, {end['expired']} expired)")
        report.check(len(waiting) <= end["lost"] <= kept - len(due),
                     f"{name}: lost {end['lost']} counts the {len(waiting)} unreleased keypoints "
                     f"and none of the {len(due)} released ones")

        # The abort is stamped and delivered like a frame end
        epoch = self.engine_starts[received.epoch]
        stamp = end["eof_timestamp"] + epoch
        report.check(abort["earliest_us"] - TIMESTAMP_TOLERANCE_US <= stamp
                     <= abort["latest_us"] + TIMESTAMP_TOLERANCE_US,
                     f"{name}: end timestamp {end['eof_timestamp']} us at the abort "
                     f"({abort['earliest_us'] - epoch:.1f} to {abort['latest_us'] - epoch:.1f} us)")
        arrival = self.time_of(received.offset + records.RECORD_BYTES)
        stalled = any(start <= arrival and finish >= entry.sof_us for start, finish in self.expected["stalls"]) \
            if arrival is not None else True
        if arrival is not None and not stalled:
            report.check(arrival - stamp <= LATENCY_LIMIT_US,
                         f"{name}: flagged frame-end record {arrival - stamp:.0f} us after the abort, "
                         f"limit {LATENCY_LIMIT_US:.0f} us")

    def check_boundary(self):
        """Scenes with corners on selection interval boundaries keep them all."""
        need = self.expected.get("require_boundary_keypoints", 0)
        if not need:
            return
        rows = params.INTERVAL_ROWS
        for camera, planned in sorted(self.frames.items()):
            for entry in planned:
                if entry.status != "clean":
                    continue
                _, _, result = self.model.frame(entry.image, camera)
                # The last detection row of an interval depends on the octave,
                # because octave 1 rows step L by 2 and octave 2 rows by 4
                below = [k for k in result.kept if k.label % rows == rows - (1 << k.octave)]
                above = [k for k in result.kept if k.label % rows == 0]
                octaves = collections.Counter(k.octave for k in below + above)
                self.report.check(min(len(below), len(above)) >= need,
                                  f"camera {camera} frame {entry.number}: {len(below)} kept keypoints end an "
                                  f"interval and {len(above)} start the next, at least {need} each "
                                  f"(octaves 0, 1, 2: {octaves[0]}, {octaves[1]}, {octaves[2]})")

    def check_counts(self, name, end, received):
        report = self.report
        kept = end["kept"]
        report.check(kept <= self.variant.cap, f"{name}: kept {kept} within the cap {self.variant.cap}")
        report.check(end["overflow"] <= end["dropped"], f"{name}: overflow within dropped")
        report.check(end["candidates"] == records.COUNT_MAX or kept + end["dropped"] == end["candidates"],
                     f"{name}: kept {kept} + dropped {end['dropped']} equals {end['candidates']} candidates")

        # A descriptor reset starts the merger's counts again
        entry = received.matched
        earlier = [r.offset for r in self.received[received.camera] if r.offset < received.offset]
        since = max(earlier) if earlier else 0
        restarted = any(r["domain"] == "descriptor" and since <= r["bytes_at_start"] <= received.offset
                        for r in self.resets)
        message = f"{name}: {len(received.keypoints)} keypoint records within the {end['passed']} passed"
        if restarted:
            report.note(message + " (not checked, the merger counts restarted)")
        else:
            report.check(len(received.keypoints) <= end["passed"], message)

        # Passed and expired run since the camera's last frame-end record,
        # so they add up to kept only when that record was the frame before.
        sent_before = [] if entry is None else [p for p in self.frames[entry.camera][:entry.number]
                                                if p.status != "absent"]
        previous_whole = entry is not None and (not sent_before or (
            sent_before[-1].received is not None and sent_before[-1].status in ("clean", "aborted")))
        balanced = end["passed"] + end["expired"] + end["lost"] == kept
        message = (f"{name}: passed {end['passed']} + expired {end['expired']} + lost {end['lost']} "
                   f"equals kept {kept}")
        if previous_whole and entry.status != "tolerant":
            report.check(balanced, message)
        elif not balanced:
            report.note(message.replace("equals", "differs from") + " after a frame without its record")

    def check_timestamps(self, name, entry, received):
        report = self.report
        epoch = self.engine_starts[received.epoch]
        sof = received.end["sof_timestamp"] + epoch
        eof = received.end["eof_timestamp"] + epoch
        report.check(abs(sof - entry.sof_us) <= TIMESTAMP_TOLERANCE_US,
                     f"{name}: start timestamp {received.end['sof_timestamp']} us within "
                     f"{TIMESTAMP_TOLERANCE_US} us of the frame start")
        report.check(abs(eof - entry.eof_us) <= TIMESTAMP_TOLERANCE_US,
                     f"{name}: end timestamp {received.end['eof_timestamp']} us within "
                     f"{TIMESTAMP_TOLERANCE_US} us of the last line end")

        # Period against the nominal frame period, with the camera's drift
        planned = self.frames[entry.camera]
        if entry.number > 0 and planned[entry.number - 1].received is not None and \
                planned[entry.number - 1].status == "clean" and \
                planned[entry.number - 1].received.epoch == received.epoch:
            before = planned[entry.number - 1].received.end["sof_timestamp"]
            period = received.end["sof_timestamp"] - before
            nominal = self.frame_interval(entry) or self.expected["frame_period_us"]
            camera = next(c for c in self.expected["cameras"] if c["index"] == entry.camera)
            drift = (abs(camera["ppm"]) + abs(camera["wander_ppm"]) + 20.0) * 1e-6 * nominal
            report.check(abs(period - nominal) <= drift + TIMESTAMP_TOLERANCE_US,
                         f"{name}: frame period {period} us against {nominal:.1f} us")

    # -------------------------------------------------------------------------
    # Register responses
    # -------------------------------------------------------------------------

    def check_responses(self):
        report = self.report
        # A command cut short gets no response, and the device drops its bytes
        commands = [c for c in self.expected["commands"] if c.get("length", 8) == 8]
        bridge_resets = [r for r in self.resets if r["domain"] == "bridge"]
        position = 0
        for item in self.responses:
            tag, address, data, status = struct.unpack_from("<BHIB", item.data, 1)
            if any(item.data[9:]):
                report.check(False, f"byte {item.offset}: response padding is zero")
            while position < len(commands) and commands[position]["tag"] != tag:
                skipped = commands[position]
                lost_ok = any(r["start_us"] - 50.0 <= skipped["at_us"] <= r["end_us"] + 5.0 for r in bridge_resets)
                report.check(lost_ok, f"command tag {skipped['tag']} ({skipped['op']} 0x{skipped['address']:04X} "
                                      f"at {skipped['at_us']:.1f} us) got a response")
                position += 1
            if position == len(commands):
                report.check(False, f"byte {item.offset}: response tag {tag} matches no command in order")
                continue
            command = commands[position]
            position += 1
            label = f"response tag {tag} ({command['op']} 0x{command['address']:04X}" + \
                    (f", {command['note']}" if command["note"] else "") + ")"
            report.check(address == command["address"], f"{label}: address 0x{address:04X}")
            want_status = command.get("status", STATUS_OK)
            report.check(status == want_status, f"{label}: status {status}, expected {want_status}")
            if want_status != STATUS_OK:
                report.check(data == (command["data"] if command["op"] == "write" else 0),
                             f"{label}: data 0x{data:08X} of a refused access")
            elif command["op"] == "write":
                report.check(data == command["data"], f"{label}: write data 0x{data:08X} echoed")
            elif command.get("expect") is not None:
                report.check(data == command["expect"],
                             f"{label}: read 0x{data:08X}, expected 0x{command['expect']:08X}")
        for command in commands[position:]:
            report.check(False, f"command tag {command['tag']} ({command['op']} 0x{command['address']:04X} "
                                f"at {command['at_us']:.1f} us) got a response")
        self.summary["responses"] = len(self.responses)

    # -------------------------------------------------------------------------
    # Main
    # -------------------------------------------------------------------------

    def run(self):
        self.load_events()
        self.plan_frames()
        self.load_stream()
        self.group_records()
        self.prepare_sync()
        self.match()
        self.check_frames()
        self.check_responses()
        self.check_extras()
        self.check_sync()
        return self.report

    def check_counter_steps(self):
        """Register counters that must have moved by a given step between two reads."""
        commands = [c for c in self.expected["commands"] if c.get("length", 8) == 8]
        if len(commands) > 256:
            self.report.check(not any("increase" in c for c in commands),
                              "counter steps need unique command tags (at most 256 commands)")
            return
        values = {}
        for item in self.responses:
            tag, _, data, status = struct.unpack_from("<BHIB", item.data, 1)
            if status == STATUS_OK:
                values[tag] = data
        notes = {c["note"]: c["tag"] for c in commands if c["op"] == "read"}
        for command in commands:
            if "increase" not in command:
                continue
            low, high = command["increase"]
            before, after = values.get(notes.get(command["since"])), values.get(command["tag"])
            step = None if before is None or after is None else (after - before) & 0xFFFFFFFF
            self.report.check(step is not None and low <= step <= high,
                              f"{command['note']}: {step} since {command['since']}, expected {low} to {high}")

    def check_lost_frames(self):
        """Frames and keypoint records that the host can count as lost after domain resets."""
        report = self.report
        if not self.expected["resets"]:
            return

        def body(received, offset):
            return struct.unpack_from("<H", received.raw, records.HEADER_BYTES + offset)[0]

        def within(start, end, domain):
            return [r for r in self.resets if r["domain"] == domain and start < r["start_us"] <= end]

        def between(positions, first, last):
            return sum(1 for position in positions if first < position < last)

        # Records that a reset cut, which leave a start number or a keypoint uncounted
        cut_ends = collections.defaultdict(list)
        cut_keypoints = collections.defaultdict(list)
        arrived = collections.defaultdict(list)
        for item in self.items:
            if item.kind == "frame_end" and item.cut is not None:
                for camera in self.cameras_of(item):
                    cut_ends[camera].append(item.offset)
            elif item.kind == "keypoint" and self.is_cut(item):
                for camera in self.cameras_of(item):
                    cut_keypoints[camera].append(item.offset)
            elif item.kind == "keypoint":
                arrived[item.data[1] & 3].append(item.offset)

        for camera, everything in sorted(self.received.items()):
            received_frames = [r for r in everything if not self.is_cut(Item("frame_end", r.offset, r.raw))]
            cut_ends[camera] += [r.offset for r in everything if r not in received_frames]
            host_frames = host_records = 0
            for previous, received in zip([None] + received_frames[:-1], received_frames):
                name = f"camera {camera} counter {received.counter}"
                lost = body(received, FRAMES_LOST_BYTE)
                start = body(received, START_NUMBER_BYTE)
                flags = received.end["errors"]
                ring = received.end["ring_frames_dropped"]
                since = -1 if previous is None else previous.offset
                cut = between(cut_ends[camera], since, received.offset)
                host_frames += lost + ring

                # Keypoint records passed since the last record reach the host,
                # are dropped by the ring or are cut by the bridge
                if not ring and not cut:
                    seen = between(arrived[camera], since, received.offset)
                    shortfall = received.end["passed"] - seen - received.end["ring_keypoints_dropped"]
                    allowed = between(cut_keypoints[camera], since, received.offset)
                    host_records += max(0, shortfall)
                    report.check(0 <= shortfall <= allowed,
                                 f"{name}: passed {received.end['passed']} is {seen} keypoint records received "
                                 f"and {received.end['ring_keypoints_dropped']} dropped by the ring, with "
                                 f"{shortfall} of {allowed} cut records")
                if previous is None:
                    continue

                # Start numbers run on through every domain reset
                gap = (start - body(previous, START_NUMBER_BYTE) - 1) & 0xFFFF
                report.check(lost + ring <= gap <= lost + ring + cut,
                             f"{name}: start number {start} leaves {gap} frames since the last record, "
                             f"{lost} lost and {ring} dropped by the ring")
                if previous.matched is None or received.matched is None:
                    continue
                sent = received.matched.number - previous.matched.number - 1
                report.check(gap <= sent, f"{name}: {gap} frames without a record among the {sent} sent "
                                          f"between the two records")
                if ring or cut:
                    continue

                # Counter restart and descriptor reset flags
                restarted = bool(within(previous.matched.sof_us, received.matched.sof_us, "engine"))
                shifted = (start - received.counter) & 0xFFFF != \
                    (body(previous, START_NUMBER_BYTE) - previous.counter) & 0xFFFF
                report.check(bool(flags & FLAG_COUNTER_RESTART) == restarted == shifted,
                             f"{name}: flag 8 {'set' if flags & FLAG_COUNTER_RESTART else 'clear'}, engine "
                             f"reset between the frame starts {restarted}, start less counter moved {shifted}")
                written = self.time_of(previous.offset + records.RECORD_BYTES)
                arrival = self.time_of(received.offset + records.RECORD_BYTES)
                if written is None or arrival is None:
                    continue
                ended = received.matched.eof_us if received.matched.status != "aborted" else received.matched.sof_us
                surely = within(written, ended, "descriptor")
                maybe = within(previous.matched.eof_us - self.expected["line_period_us"], arrival, "descriptor")
                if surely or not maybe:
                    report.check(bool(flags & FLAG_DESCRIPTOR_SINCE) == bool(surely),
                                 f"{name}: flag 9 {'set' if flags & FLAG_DESCRIPTOR_SINCE else 'clear'}, "
                                 f"descriptor reset since the last record {bool(surely)}")

            # The next record after each reset. After an engine reset that is
            # the first record of a frame started after the release, and after
            # the other resets the first record to arrive, unless a core reset
            # came before it.
            for reset in self.resets:
                domain = reset["domain"]
                if domain == "engine":
                    later = [r for r in received_frames
                             if r.matched is not None and r.matched.sof_us > reset["end_us"]]
                elif domain in ("hyperram", "bridge") or domain == f"camera{camera}":
                    later = [r for r in received_frames if r.offset >= reset["bytes_at_start"]]
                else:
                    continue
                if not later:
                    continue
                first = later[0]
                lost = body(first, FRAMES_LOST_BYTE)
                name = f"camera {camera} counter {first.counter}, next record after the {domain} reset"
                if domain == "engine":
                    cut_frames = [e for e in self.frames.get(camera, []) if e.sof_us is not None and
                                  e.sof_us < reset["start_us"] < e.eof_us]
                    restarted = bool(first.end["errors"] & FLAG_COUNTER_RESTART)
                    report.check(lost >= len(cut_frames) and restarted,
                                 f"{name}: frames lost {lost} holds the {len(cut_frames)} frames in progress, "
                                 f"flag 8 {'set' if restarted else 'clear'}")
                else:
                    position = received_frames.index(first)
                    before = received_frames[position - 1] if position else None
                    since = before.matched.sof_us if before is not None and before.matched is not None else 0.0
                    arrival = self.time_of(first.offset + records.RECORD_BYTES) or float("inf")
                    if within(since, arrival, "engine") or within(since, arrival, "descriptor"):
                        continue
                    report.check(lost == 0 or first.end["errors"] & FLAG_OVERRUN,
                                 f"{name}: frames lost {lost} is 0 without a refused start")
            report.note(f"camera {camera}: the host counts {host_frames} frames without a frame-end record "
                        f"and {host_records} keypoint records lost without a ring count")
            stats = self.summary["cameras"].setdefault(camera, {})
            stats.update(frames_lost=host_frames, records_cut=host_records)

    def whole_frame_ends(self, camera):
        """Frame-end records of a camera that no reset cut, in arrival order."""
        return [r for r in self.received.get(camera, []) if not self.is_cut(Item("frame_end", r.offset, r.raw))]

    def check_job_balance(self):
        """Keypoint jobs of every frame-end record, with those of the frames that it counts as lost."""
        report = self.report

        def body(received, offset):
            return struct.unpack_from("<H", received.raw, records.HEADER_BYTES + offset)[0]

        for camera in sorted(self.received):
            received_frames = self.whole_frame_ends(camera)
            for position, received in enumerate(received_frames):
                end = received.end
                name = f"camera {camera} counter {received.counter}"
                lost_frames = body(received, FRAMES_LOST_BYTE)
                destroyed = body(received, JOBS_DESTROYED_BYTE)
                # The counts of a frame-end record that the ring dropped or
                # destroyed ride in the next record that the stager accepts
                if lost_frames == 0 and end["ring_frames_dropped"] == 0:
                    balance = end["kept"] - end["lost"] - end["expired"] - end["passed"] - destroyed
                    report.check(balance == 0,
                                 f"{name}: kept {end['kept']} is lost {end['lost']} + expired {end['expired']} "
                                 f"+ passed {end['passed']} + jobs destroyed {destroyed} (off by {balance})")
                    continue

                # The lost frames are named by their counters only while no
                # frame-end record of the camera went missing in between
                jobs = end["passed"] + end["expired"] + destroyed - (end["kept"] - end["lost"])
                previous = received_frames[position - 1] if position else None
                since = received_frames[position - 2].offset if position > 1 else -1
                if previous is None:
                    counters = None
                elif end["errors"] & FLAG_COUNTER_RESTART:
                    old = max(0, lost_frames - received.counter)
                    counters = {(previous.counter + k) & 0xFFFF for k in range(1, old + 1)} | \
                        {k & 0xFFFF for k in range(min(received.counter, lost_frames))}
                else:
                    counters = {(received.counter - k) & 0xFFFF for k in range(1, lost_frames + 1)}
                gone = end["ring_frames_dropped"] or any(
                    item.kind == "frame_end" and item.data[1] & 3 == camera and self.is_cut(item)
                    and since < item.offset < received.offset for item in self.items)
                arrived = 0
                if not gone:
                    arrived = sum(1 for (_, other, counter), group in self.orphans.items() if other == camera
                                  and (counters is None or counter in counters)
                                  for item in group.values() if since < item.offset < received.offset)
                else:
                    report.note(f"{name}: keypoint records of the {lost_frames} frames lost are not told apart, "
                                f"because a frame-end record of the camera went missing before it")
                report.check(jobs >= arrived,
                             f"{name}: passed + expired + jobs destroyed - (kept - lost) gives {jobs} jobs for "
                             f"the {lost_frames} frames lost, at least their {arrived} keypoint records received")

    def check_job_conservation(self):
        """Keypoint jobs written into the job FIFOs against the host's counts over the whole run."""
        report = self.report
        logged = read_job_log(self.directory, report)
        if logged is None:
            if self.probes:
                report.check(False, "job monitor log exists")
            else:
                report.note("keypoint jobs written are not checked, the netlist model has no job monitor")
            return
        totals, core_resets = logged

        def body(received, offset):
            return struct.unpack_from("<H", received.raw, records.HEADER_BYTES + offset)[0]

        # Keypoint records by camera, whole or cut by a reset, and where a
        # reset cut a frame-end record
        whole = collections.Counter()
        cut = collections.Counter()
        cut_ends = collections.defaultdict(list)
        ends = collections.Counter()
        unknown = 0
        for item in self.items:
            if item.kind == "response":
                continue
            if item.cut is not None and item.cut < 2:
                unknown += 1
            elif item.kind == "keypoint":
                (cut if self.is_cut(item) else whole)[item.data[1] & 3] += 1
            elif self.is_cut(item):
                cut_ends[item.data[1] & 3].append(item.offset)
            else:
                ends[item.data[1] & 3] += 1

        # Jobs written equal the host's counts summed over the camera's records
        for camera, total in sorted(totals.items()):
            planned = [e for e in self.frames.get(camera, []) if e.status not in ("absent", "unsent")]
            if not planned and not total["written"]:
                continue
            name = f"camera {camera}"
            frames = self.whole_frame_ends(camera)
            ring = sum(r.end["ring_keypoints_dropped"] for r in frames)
            expired = sum(r.end["expired"] for r in frames)
            destroyed = sum(body(r, JOBS_DESTROYED_BYTE) for r in frames)
            counted = whole[camera] + ring + expired + destroyed + cut[camera]
            report.note(f"{name}: {total['written']} keypoint jobs written, the host counts {whole[camera]} "
                        f"received + {ring} dropped by the ring + {expired} expired + {destroyed} jobs destroyed "
                        f"+ {cut[camera]} cut = {counted} (monitor: {total['passed']} passed, {total['expired']} "
                        f"expired, {total['destroyed']} destroyed)")
            reasons = []
            dropped_ends = sum(r.end["ring_frames_dropped"] for r in frames)
            if dropped_ends:
                report.note(f"{name}: the ring dropped {dropped_ends} of its frame-end records, and later "
                            f"records carry their counts")
            if cut_ends[camera]:
                reasons.append(f"a reset cut {len(cut_ends[camera])} of its frame-end records")
            if ends[camera] != len(frames):
                reasons.append(f"{ends[camera] - len(frames)} of its frame-end records were not unpacked")
            if unknown:
                reasons.append(f"{unknown} records were cut by a bridge reset before their camera byte")
            if total["in_flight"]:
                reasons.append(f"{total['in_flight']} jobs were in flight when the run ended")
            if planned and planned[-1].received is None:
                reasons.append(f"its last frame {planned[-1].number} has no frame-end record to carry the "
                               f"counts of the last jobs")
            # Each of these leaves jobs out of the host's counts, never adds one
            if reasons:
                report.note(f"{name}: keypoint jobs written not checked for equality, because "
                            + "; ".join(reasons))
                if self.expected.get("require_exact_jobs"):
                    report.check(False, f"{name}: keypoint jobs written checked for equality, as the scenario "
                                        f"requires")
                report.check(counted <= total["written"],
                             f"{name}: the host counts {counted} keypoint jobs, at most the {total['written']} "
                             f"written into the job FIFO")
                continue
            report.check(counted == total["written"],
                         f"{name}: {total['written']} keypoint jobs written into the job FIFO equal the "
                         f"{counted} that the host counts (off by {counted - total['written']})")

        # Jobs that each core reset destroyed are counted by the next
        # frame-end record of their camera, before any later core reset
        starts = sorted((r for r in self.resets if r["domain"] in ("engine", "descriptor")),
                        key=lambda r: r["start_us"])
        shown = collections.defaultdict(int)
        for logged_reset in core_resets:
            domain = logged_reset["domain"]
            label = f"{domain} reset at {logged_reset['start_us']:.0f} us"
            match = [r for r in starts
                     if r["domain"] == domain and abs(r["start_us"] - logged_reset["start_us"]) < 1.0]
            if not report.check(bool(match), f"{label}, with {sum(logged_reset['destroyed'])} jobs destroyed, "
                                             f"is in the reset events"):
                continue
            first = match[0]["bytes_at_start"]
            later = [r["bytes_at_start"] for r in starts if r["start_us"] > match[0]["start_us"]]
            last = later[0] if later else len(self.data) + 1
            for camera, count in enumerate(logged_reset["destroyed"]):
                window = [r for r in self.whole_frame_ends(camera) if first <= r.offset < last]
                field = sum(body(r, JOBS_DESTROYED_BYTE) for r in window)
                shown[domain] += field
                if not count and not field:
                    continue
                if not window or any(first <= offset < last for offset in cut_ends[camera]) or \
                        any(r.end["ring_frames_dropped"] for r in window):
                    report.note(f"camera {camera}: {count} jobs destroyed by the {label} not compared, because "
                                f"a frame-end record of the camera after it is missing, cut or dropped by the ring")
                    continue
                report.check(field == count,
                             f"camera {camera}: jobs destroyed {field} in the frame-end records after the {label}, "
                             f"the job monitor saw {count} destroyed")

        for reset in starts:
            report.check(any(r["domain"] == reset["domain"] and abs(r["start_us"] - reset["start_us"]) < 1.0
                             for r in core_resets),
                         f"{reset['domain']} reset at {reset['start_us']:.0f} us is in the job monitor log")

        # A scenario may require that its resets hit jobs in flight
        for domain in self.expected.get("require_jobs_destroyed", []):
            hits = [sum(r["destroyed"]) for r in core_resets if r["domain"] == domain]
            report.check(any(hits), f"the {domain} resets destroy {hits} keypoint jobs in flight, at least 1 "
                                    f"in one of them")
            report.check(shown[domain] > 0, f"jobs destroyed add up to {shown[domain]} in the frame-end records "
                                            f"after the {domain} resets, at least 1")

    def check_bridge_cuts(self):
        """Bridge resets timed inside a unit, and RECORDS_CUT against the records completed with zeros."""
        report = self.report
        for item in self.bridge_cuts.values():
            self.check_cut_unit(item)

        # HyperRAM resets timed against the first word that the bridge takes
        # next. Their records are balanced by the ring count checks.
        gaps = []
        for planned in self.expected["resets"]:
            if planned.get("during") != "take":
                continue
            label = (f"HyperRAM reset from {planned['start_us']:.0f} us, {planned['offset']} bridge cycles after "
                     f"the last byte of a record left the packetizer")
            hits = [t for t in self.take_resets if t["hit"] and planned["start_us"] <= t["time_us"] <= planned["end_us"]]
            if report.check(len(hits) == 1, f"{label}: the testbench found the record end ({len(hits)} times)"):
                take = hits[0]["take_us"]
                gap = None if take is None else round((take - hits[0]["time_us"]) * 1000.0, 1)
                gaps.append(gap)
                report.note(f"{label}: next first word taken {gap} ns after the reset")
        if gaps:
            self.summary["take_resets"] = gaps

        codes = {"keypoint": records.KEYPOINT_TYPE, "frame_end": records.FRAME_END_TYPE, "response": RESPONSE_TYPE}
        for planned in self.expected["resets"]:
            if not planned.get("unit"):
                continue
            label = (f"bridge reset from {planned['start_us']:.0f} us inside a {planned['unit']} after "
                     f"{planned['position']} bytes")
            hits = [c for c in self.cuts if c["hit"] and planned["start_us"] <= c["time_us"] <= planned["end_us"]]
            if not report.check(len(hits) == 1, f"{label}: the testbench found the unit ({len(hits)} times)"):
                continue
            report.check(hits[0]["count"] == hits[0]["pin_count"],
                         f"{label}: the testbench counted {hits[0]['pin_count']} bytes at the pins, the host "
                         f"{hits[0]['count']}")
            starts = [r["bytes_at_start"] for r in self.resets
                      if r["domain"] == "bridge" and abs(r["start_us"] - hits[0]["time_us"]) < 0.01]
            cut = [item for item in self.bridge_cuts.values() if item.offset + item.cut in starts]
            report.check(len(cut) == 1 and cut[0].data[0] == codes[planned["unit"]] and
                         cut[0].cut == planned["position"],
                         f"{label}: the stream holds that unit cut there and completed with zeros")

        # A record counts once its last byte has left the packetizer, which is
        # before the response of a read that finds it counted
        bridge_starts = [r["bytes_at_start"] for r in self.resets if r["domain"] == "bridge"]
        completed = [item.offset + len(item.data) for item in self.items
                     if item.kind != "response" and self.is_cut(item)]
        for result in self.command_results():
            command = result["command"]
            if command["op"] != "read" or command["address"] != RECORDS_CUT_ADDRESS or command.get("length", 8) != 8:
                continue
            label = f"RECORDS_CUT read at {command['at_us']:.1f} us ({command['note']})"
            if not report.check(result["status"] == STATUS_OK and result["count_at_taken"] is not None,
                                f"{label} was taken and answered with status 0"):
                continue
            since = max([start for start in bridge_starts if start <= result["offset"]], default=0)
            low = sum(1 for end in completed if since < end <= result["count_at_taken"])
            high = sum(1 for end in completed if since < end <= result["offset"])
            report.check(low <= result["data"] <= high,
                         f"{label}: {result['data']}, with {low} records completed with zeros since the last bridge "
                         f"reset before the command was taken and {high} before its response")

    def check_handshake_resets(self):
        """Window accesses whose slave domain was reset in one phase of the handshake."""
        report = self.report
        planned = self.expected.get("handshakes", [])
        results = {r["command"]["tag"]: r for r in self.command_results()}
        domain = {0: "engine", 1: "engine", 2: "hyperram"}
        for entry, seen in itertools.zip_longest(planned, self.handshakes):
            if entry is None:
                report.check(False, f"handshake reset of window {seen['window']} phase {seen['phase']} was planned")
                continue
            label = f"{entry['window']} window, reset in handshake phase {entry['phase']}"
            window = HANDSHAKE_WINDOW[entry["window"]]
            if not report.check(seen is not None and seen["hit"] and seen["window"] == window and
                                seen["phase"] == entry["phase"], f"{label}: phase met within 100 us"):
                continue
            reset = [r for r in self.resets if r["domain"] == domain[window] and
                     abs(r["start_us"] - seen["time_us"]) < 0.05]
            report.check(bool(reset), f"{label}: {domain[window]} reset asserted at {seen['time_us']:.3f} us")

            # The status itself is checked with every response
            access, follow = results.get(entry["access"]), results.get(entry["follow_up"])
            if entry["phase"] <= 2 and access is not None and access["arrival_us"] is not None:
                delay = access["arrival_us"] - seen["time_us"]
                report.check(delay <= HANDSHAKE_ANSWER_US, f"{label}: answered {delay:.2f} us after the reset, "
                                                           f"at most {HANDSHAKE_ANSWER_US}")
            elif entry["phase"] <= 2:
                report.check(False, f"{label}: response time of the access is known")
            report.check(follow is not None and follow["status"] == STATUS_OK,
                         f"{label}: next access completes with status 0")

    def check_arbitration(self):
        """Merger grant order and HyperRAM burst order, from the monitor bound into the RTL model."""
        report = self.report
        counts = read_arbitration_log(self.directory, report)
        wanted = {"require_contested": any(self.expected.get("require_contested", {}).values()),
                  "require_held": self.expected.get("require_held", 0),
                  "require_both_frame_ends": self.expected.get("require_both_frame_ends", 0)}
        if counts is None:
            if self.probes:
                report.check(False, "arbitration monitor log exists")
            else:
                report.note("merger and burst order are not checked, the netlist model has no monitor")
                for key, value in wanted.items():
                    if value:
                        report.check(False, f"{key} needs the arbitration monitor, which the netlist model lacks")
            return
        rules = {"merger": "merger grants in round-robin order", "stager": "HyperRAM bursts alternate when both wait"}
        for unit, rule in rules.items():
            if unit not in counts:
                continue
            seen = counts[unit]
            report.check(seen["violations"] == 0, f"{rule} ({seen['violations']} violations in "
                                                  f"{seen['decisions']} decisions)")
            least = self.expected.get("require_contested", {}).get(unit, 0)
            report.check(seen["contested"] >= least, f"{unit} decisions with both or more sources waiting: "
                                                     f"{seen['contested']}, at least {least}")

        # Builders held behind a waiting frame-end record, and both engines' records waiting
        if "merger" in counts:
            cases = (("held", "require_held", "decisions with a builder held behind its engine's frame-end record"),
                     ("both", "require_both_frame_ends", "decisions with the frame-end records of both engines "
                                                         "waiting"))
            for field, key, text in cases:
                least = self.expected.get(key, 0)
                if least:
                    report.check(counts["merger"][field] >= least,
                                 f"merger: {counts['merger'][field]} {text}, at least {least}")
                else:
                    report.note(f"merger: {counts['merger'][field]} {text}")
        self.summary["arbitration"] = counts

    def check_extras(self):
        report = self.report
        self.check_counter_steps()
        self.check_handshake_resets()
        self.check_arbitration()
        self.check_lost_frames()
        self.check_job_balance()
        self.check_job_conservation()
        self.check_bridge_cuts()

        self.check_ring_reset_flags()
        self.check_boundary()
        if self.expected.get("require_zero_expired"):
            for camera, stats in self.summary["cameras"].items():
                report.check(stats["expired"] == 0, f"camera {camera}: no keypoint expired "
                                                    f"({stats['expired']} expired)")

    def check_ring_reset_flags(self):
        """The first frame-end record of every camera after a HyperRAM reset carries bit 6."""
        report = self.report
        for reset in self.resets:
            if reset["domain"] != "hyperram":
                continue
            for camera, planned in sorted(self.frames.items()):
                label = f"camera {camera}: first frame-end after the ring reset at {reset['start_us']:.0f} us"
                later = [r for r in self.received.get(camera, []) if r.offset >= reset["bytes_at_start"]]
                if not later:
                    report.check(not any(e.sof_us is not None and e.sof_us > reset["end_us"] for e in planned),
                                 f"{label}: none arrived, and the camera started no frame after the reset")
                    continue

                # The flagged record may be cut by the bridge since, or dropped
                # by a ring that a stall or a bridge flush filled again. The
                # records that the reset destroyed count in bytes 26-27 as well.
                cut = any(item.kind == "frame_end" and camera in self.cameras_of(item) and
                          reset["bytes_at_start"] <= item.offset < later[0].offset
                          for item in self.bridge_cuts.values())
                arrival = self.time_of(later[0].offset + records.RECORD_BYTES) or float("inf")
                refilled = any(start < arrival and end > reset["start_us"] for start, end in self.expected["stalls"])
                flushed = any(r["domain"] == "bridge" and reset["start_us"] < r["start_us"] < arrival
                              for r in self.resets)
                if cut or later[0].end["ring_frames_dropped"] and (refilled or flushed):
                    report.note(f"{label} not checked for the ring reset flag, because a frame-end record of "
                                f"the camera before it was " + ("cut by a bridge reset" if cut else "dropped"))
                    continue
                report.check(bool(later[0].end["errors"] & FLAG_RING_RESET), f"{label} has the ring reset flag")

    def prepare_sync(self):
        """Trigger times of the triggered frames, and the configuration each frame took."""
        sync = self.expected.get("frame_sync") or {}
        self.trigger_starts = {}
        if sync.get("triggered"):
            for camera in sorted(self.frames):
                self.trigger_starts[camera] = read_trigger_log(self.directory, camera, self.report)
        # Frames sent before a long stall ends may lose records to a full ring
        if self.expected.get("ring"):
            last = max((end for _, end in self.expected["stalls"]), default=0.0)
            for planned in self.frames.values():
                for entry in planned:
                    if entry.sof_us is not None and entry.sof_us < last:
                        self._tolerate(entry, "ring may be full")

        timed = self.timed_bundles()
        writes = self.done_writes(ADDRESS_CONTRAST_THRESHOLD) + self.done_writes(ADDRESS_CARRY_LIMIT)
        if not writes:
            return
        default = self.model.config
        for camera, planned in sorted(self.frames.items()):
            for entry in planned:
                if entry.sof_us is None:
                    continue
                contrast = self.config_values(ADDRESS_CONTRAST_THRESHOLD, default.contrast_threshold, entry.sof_us)
                carry = self.config_values(ADDRESS_CARRY_LIMIT, default.carry_limit, entry.sof_us)
                if (camera, entry.number) in timed:
                    address, value = timed[camera, entry.number]
                    if address == ADDRESS_CONTRAST_THRESHOLD:
                        contrast = {value}
                    else:
                        carry = {value}
                if len(contrast) != 1 or len(carry) != 1:
                    self.report.check(False, f"camera {camera} frame {entry.number}: starts at {entry.sof_us:.1f} us "
                                             f"while a threshold or carry limit write is on its way")
                    continue
                config = params.Config(min(contrast.pop() & 0x1FF, 255), min(carry.pop() & 0xFFF, 255))
                if config != default:
                    self.model.overrides[entry.image] = config
                    self.report.note(f"camera {camera} frame {entry.number}: threshold {config.contrast_threshold}, "
                                     f"carry limit {config.carry_limit}")

    def timed_bundles(self):
        """Frames of camera 0 whose start met a bundle, with the value that the frame must take.

        A bundle that lands in the cycle of the frame start or later leaves
        the frame with the old value, and one that lands earlier gives it the
        new value.
        """
        report = self.report
        planned = self.expected.get("bundles", [])
        results = {r["command"]["tag"]: r for r in self.command_results()}
        default = self.model.config
        timed = {}
        for entry, seen in itertools.zip_longest(planned, self.bundles):
            if entry is None:
                report.check(False, f"bundle at a frame start with offset {seen['planned']} was planned")
                continue
            label = f"bundle at {entry['at_us']:.1f} us, offset {entry['offset']}"
            if not report.check(seen is not None and seen["landed"], f"{label}: camera 0 frame start met"):
                continue
            report.check(seen["offset"] == entry["offset"], f"{label}: landed {seen['offset']} cycles from the "
                                                            f"frame start")
            write = results.get(entry["write"])
            if not report.check(write is not None and write["status"] == STATUS_OK and write["taken_us"],
                                f"{label}: write answered with status 0"):
                continue
            address = write["command"]["address"]
            reset_value = default.contrast_threshold if address == ADDRESS_CONTRAST_THRESHOLD else default.carry_limit
            before = self.config_values(address, reset_value, write["taken_us"] - 0.01)
            frames = [f for f in self.frames.get(0, []) if f.sof_us is not None and
                      0.0 <= seen["start_us"] - f.sof_us <= BUNDLE_FRAME_US]
            if not report.check(len(before) == 1 and len(frames) == 1,
                                f"{label}: one frame and one old value ({len(frames)} frames, {sorted(before)})"):
                continue
            value = before.pop() if seen["offset"] >= 0 else write["command"]["data"]
            timed[0, frames[0].number] = (address, value)
        return timed

    def check_sync(self):
        self.check_frame_sync()
        self.check_window_reads()
        self.check_core_status()
        self.check_sensor_buses()
        self.check_ring_drops()
        self.check_training()

    def check_core_status(self):
        """Core status words read around a frame-end token, against the records."""
        report = self.report
        reads = [r for r in self.command_results() if r["command"]["op"] == "read" and
                 0x180 <= r["command"]["address"] < 0x1B0 and r["status"] == STATUS_OK]
        for camera in sorted(self.frames):
            base = 0x180 + 4 * (6 * (camera % 2) + 3 * (camera // 2))
            mine = [(r["command"]["address"] - base) // 4 for r in reads if base <= r["command"]["address"] < base + 12]
            values = [r["data"] for r in reads if base <= r["command"]["address"] < base + 12]
            ends = [r.end for r in self.received.get(camera, [])]
            for start in range(len(mine) - 3):
                if mine[start:start + 4] != [2, 1, 0, 2]:
                    continue
                first, kept_word, lost_word, last = values[start:start + 4]
                label = f"camera {camera} core status words 0x{first:08X} 0x{kept_word:08X} 0x{lost_word:08X}"
                if first != last:
                    report.note(f"{label}: the frame counter word changed, so the words may come from two frames")
                    continue
                counter = first >> 16
                end = next((e for e in ends if e["frame_counter"] & 0xFFFF == counter), None)
                if not report.check(end is not None, f"{label}: a frame-end record has frame counter {counter}"):
                    continue
                want = (end["candidates"], end["kept"], end["dropped"], end["overflow"], end["lost"])
                seen = (first & 0xFFFF, kept_word >> 16, kept_word & 0xFFFF, lost_word >> 16, lost_word & 0xFFFF)
                report.check(seen == want, f"{label}: candidates, kept, dropped, overflow and lost {seen} are "
                                           f"those of its frame-end record {want}")

    # -------------------------------------------------------------------------
    # Commands, triggers, camera reset pins and sensor buses
    # -------------------------------------------------------------------------

    def command_results(self):
        """Every command with its response and the host's times for both."""
        if getattr(self, "results", None) is not None:
            return self.results
        report = self.report
        taken, arrivals = read_host_log(self.directory, report)
        self.results = [dict(command=command, index=index, taken_us=taken.get(index, (None, None))[0],
                             count_at_taken=taken.get(index, (None, None))[1], status=None, data=None,
                             offset=None, arrival_us=None)
                        for index, command in enumerate(self.expected["commands"])]
        answered = [r for r in self.results if r["command"].get("length", 8) == 8]
        position = 0
        for item in self.responses:
            tag, _, data, status = struct.unpack_from("<BHIB", item.data, 1)
            while position < len(answered) and answered[position]["command"]["tag"] != tag:
                position += 1
            if position == len(answered):
                break
            answered[position].update(status=status, data=data, offset=item.offset,
                                      arrival_us=arrivals.get(item.offset))
            position += 1
        return self.results

    def done_writes(self, address):
        return [r for r in self.command_results() if r["command"]["op"] == "write" and
                r["command"]["address"] == address and r["status"] == STATUS_OK and
                r["taken_us"] is not None and r["arrival_us"] is not None]

    def engine_epochs(self):
        """Engine domain release times, each with the start of the next reset."""
        resets = sorted(r["start_us"] for r in self.resets if r["domain"] == "engine")
        epochs = []
        for release in self.engine_starts:
            following = [start for start in resets if start > release]
            epochs.append((release, following[0] if following else float("inf")))
        return epochs

    def epoch_at(self, time_us):
        for release, reset in self.engine_epochs():
            if release <= time_us < reset:
                return release, reset
        return None

    def config_values(self, address, default, time_us, latency_us=None):
        """Values that the engine side may hold for one register at a time.

        A write is in effect from when the device took it until latency_us
        after its response, and either value may be seen between. After an
        engine domain release the engine copy holds the reset value until
        the bundle has been sent again.
        """
        latency_us = BUNDLE_US if latency_us is None else latency_us
        epoch = self.epoch_at(time_us)
        settled = default
        possible = set()
        for result in self.done_writes(address):
            if result["arrival_us"] + latency_us < time_us:
                settled = result["command"]["data"]
            elif result["taken_us"] <= time_us:
                possible.add(result["command"]["data"])
        possible.add(settled)
        if epoch is not None and time_us <= epoch[0] + RELEASE_US:
            possible.add(default)
        return possible

    def end_us(self):
        return self.finish[0] / 1e6 if self.finish else 0.0

    def read_pins(self):
        report = self.report
        path = os.path.join(self.directory, "pins.log")
        changes = []
        if not report.check(os.path.exists(path), "camera pin log exists"):
            return changes
        ended = False
        with open(path, encoding="ascii") as handle:
            for line in handle:
                fields = line.split()
                if len(fields) == 4 and fields[0] == "pins" and len(fields[2]) == 4 and len(fields[3]) == 4:
                    changes.append((int(fields[1]) / 1e6, fields[2][::-1], fields[3][::-1]))
                elif fields and fields[0] == "end":
                    ended = True
                else:
                    report.check(False, f"camera pin log line parsed: {line.strip()}")
        report.check(ended, "camera pin log is complete")
        return changes

    def trigger_pulses(self, changes):
        """Rising and falling times of every pin, per camera, from the pin log."""
        pulses = {camera: [] for camera in range(4)}
        levels = {camera: [] for camera in range(4)}
        for camera in range(4):
            rise = None
            for time_us, triggers, resets in changes:
                if triggers[camera] not in "01" and time_us > self.engine_starts[0]:
                    self.report.check(False, f"camera {camera} trigger {triggers[camera]} at {time_us:.3f} us")
                if triggers[camera] == "1" and rise is None:
                    rise = time_us
                elif triggers[camera] != "1" and rise is not None:
                    pulses[camera].append((rise, time_us))
                    rise = None
                level = resets[camera]
                if not levels[camera] or levels[camera][-1][1] != level:
                    levels[camera].append((time_us, level))
            if rise is not None:
                pulses[camera].append((rise, None))
        return pulses, levels

    def check_frame_sync(self):
        sync = self.expected.get("frame_sync") or {}
        if not sync:
            return
        report = self.report
        variant = self.expected["variant"]
        camera_set = CAMERA_SET[variant]
        changes = self.read_pins()
        if not changes or not self.engine_starts:
            report.check(False, "trigger pins checked (pin log or engine release missing)")
            return
        pulses, levels = self.trigger_pulses(changes)
        end = self.end_us()

        # One trigger is a set of pulses that rise together
        events = []
        for camera in range(4):
            for rise, fall in pulses[camera]:
                for event in events:
                    if abs(event["time"] - rise) <= PIN_TOLERANCE_US:
                        event["mask"] |= 1 << camera
                        event["falls"].append(fall)
                        break
                else:
                    events.append(dict(time=rise, mask=1 << camera, falls=[fall]))
        events.sort(key=lambda e: e["time"])
        self.summary["triggers"] = len(events)
        self.trigger_events = events

        commands = [r for r in self.done_writes(ADDRESS_TRIGGER_COMMAND) if r["command"]["data"] & 1]
        runs = self.done_writes(ADDRESS_TRIGGER_CONTROL)
        default_period = DEFAULT_PERIOD_US[variant]
        for number, event in enumerate(events):
            time_us = event["time"]
            label = f"trigger {number} at {time_us:.3f} us (cameras 0x{event['mask']:X})"
            epoch = self.epoch_at(time_us)
            if not report.check(epoch is not None, f"{label}: rises outside an engine domain reset"):
                continue

            # Width, unless an engine reset cut the pulse
            for fall in event["falls"]:
                cut = fall is not None and epoch[1] - PIN_TOLERANCE_US <= fall <= epoch[1] + 0.2
                if fall is None:
                    report.check(time_us + TRIGGER_WIDTH_US > end, f"{label}: pulse ends")
                elif cut:
                    report.note(f"{label}: pulse cut by the engine reset at {epoch[1]:.3f} us")
                else:
                    report.check(abs(fall - time_us - TRIGGER_WIDTH_US) <= PIN_TOLERANCE_US,
                                 f"{label}: width {fall - time_us:.3f} us, expected {TRIGGER_WIDTH_US:.1f} us")

            # Cameras that the trigger reaches
            enables = self.config_values(ADDRESS_CAMERA_ENABLE, camera_set, time_us)
            report.check(event["mask"] in {value & camera_set for value in enables},
                         f"{label}: cameras match CAMERA_ENABLE {sorted(hex(v) for v in enables)} within the "
                         f"camera set 0x{camera_set:X}")

            # Cause: the period since the previous trigger, a command, RUN set or a release
            run_possible = 1 in {value & 1 for value in self.config_values(ADDRESS_TRIGGER_CONTROL, 1, time_us)}
            causes = []
            previous = events[number - 1] if number else None
            if previous is not None and self.epoch_at(previous["time"]) == epoch and run_possible:
                periods = {max(MINIMUM_PERIOD_US, value & 0xFFFFFF) for value in
                           self.config_values(ADDRESS_FRAME_PERIOD, default_period, previous["time"])}
                if any(abs(time_us - previous["time"] - period) <= PIN_TOLERANCE_US for period in periods):
                    causes.append("period")
            if any(r["taken_us"] <= time_us <= r["arrival_us"] + 1.0 + PIN_TOLERANCE_US for r in commands):
                causes.append("command")
            if any(r["command"]["data"] & 1 and r["taken_us"] <= time_us <= r["arrival_us"] + BUNDLE_US + 1.0
                   for r in runs):
                causes.append("RUN set")
            if epoch[0] <= time_us <= epoch[0] + RELEASE_US and run_possible:
                causes.append("release")
            report.check(bool(causes), f"{label}: explained by the period, a TRIGGER_COMMAND, RUN being set "
                                       f"or the engine release ({', '.join(causes) or 'none'})")
            event["causes"] = causes

        # Triggers that must have come
        for number, event in enumerate(events):
            time_us = event["time"]
            epoch = self.epoch_at(time_us)
            if epoch is None:
                continue
            periods = {max(MINIMUM_PERIOD_US, value & 0xFFFFFF) for value in
                       self.config_values(ADDRESS_FRAME_PERIOD, default_period, time_us)}
            due = time_us + max(periods)
            run_values = {value & 1 for value in self.config_values(ADDRESS_TRIGGER_CONTROL, 1, time_us)}
            stopped = 0 in run_values or any(time_us <= r["taken_us"] <= due and not r["command"]["data"] & 1
                                             for r in runs)
            if stopped or due + PIN_TOLERANCE_US >= min(epoch[1], end):
                continue
            following = events[number + 1] if number + 1 < len(events) else None
            report.check(following is not None and following["time"] <= due + PIN_TOLERANCE_US,
                         f"trigger {number} at {time_us:.3f} us: the next follows within the period "
                         f"{max(periods)} us")
        for result in commands:
            start, stop = result["taken_us"], result["arrival_us"] + 1.0 + PIN_TOLERANCE_US
            enables = self.config_values(ADDRESS_CAMERA_ENABLE, camera_set, start)
            if stop >= end or 0 in {value & camera_set for value in enables}:
                continue
            rising = [e for e in events if start <= e["time"] <= stop]
            high = [e for e in events if e["time"] < start and
                    any(f is None or f >= start for f in e["falls"])]
            note = result["command"]["note"] or "TRIGGER_COMMAND"
            report.check(len(rising) + len(high) == 1,
                         f"{note} taken at {start:.3f} us: one pulse ({len(rising)} rising, "
                         f"{len(high)} already high)")
        for result in runs:
            if not result["command"]["data"] & 1:
                continue
            before = self.config_values(ADDRESS_TRIGGER_CONTROL, 1, result["taken_us"] - 0.001)
            if 1 in {value & 1 for value in before}:
                continue
            start, stop = result["taken_us"], result["arrival_us"] + BUNDLE_US + 1.0
            if stop < end:
                report.check(any(start <= e["time"] <= stop for e in events),
                             f"RUN set at {start:.3f} us: a trigger follows at once")

        for release, reset in self.engine_epochs():
            before = self.config_values(ADDRESS_TRIGGER_CONTROL, 1, release - 0.001)
            enables = self.config_values(ADDRESS_CAMERA_ENABLE, camera_set, release - 0.001)
            stop = release + RELEASE_US
            if {value & 1 for value in before} != {1} or 0 in {value & camera_set for value in enables} or \
                    stop >= min(reset, end):
                continue
            report.check(any(release <= e["time"] <= stop for e in events),
                         f"engine release at {release:.3f} us with RUN set: a trigger follows at once")

        self.check_reset_pins(levels, end)
        self.check_trigger_delays(sync, events)

    def check_reset_pins(self, levels, end):
        report = self.report
        resets = [r for r in self.resets if r["domain"] == "engine"]
        writes = self.done_writes(ADDRESS_CAMERA_RESET)
        for camera in range(4):
            history = levels[camera]

            def level_at(time_us, history=history):
                level = None
                for moment, value in history:
                    if moment > time_us:
                        break
                    level = value
                return level

            # Settled levels after every write and reset
            points = [(r["arrival_us"] + BUNDLE_US + 0.1, f"after the CAMERA_RESET write at "
                                                          f"{r['taken_us']:.1f} us") for r in writes]
            points += [(release + RELEASE_US + 0.1, "after the engine release") for release, _ in self.engine_epochs()]
            for time_us, reason in points:
                if time_us >= end or self.epoch_at(time_us) is None:
                    continue
                values = self.config_values(ADDRESS_CAMERA_RESET, 0, time_us, latency_us=BUNDLE_US)
                if len(values) != 1:
                    continue
                want = "0" if values.pop() >> camera & 1 else "1"
                report.check(level_at(time_us) == want, f"camera {camera} reset pin {level_at(time_us)} at "
                                                        f"{time_us:.1f} us {reason}, expected {want}")

            # High through every engine reset
            for reset in resets:
                low = [m for m, v in history if reset["start_us"] + PIN_TOLERANCE_US < m <= reset["end_us"]
                       and v != "1"]
                report.check(level_at(reset["start_us"] + PIN_TOLERANCE_US) == "1" and not low,
                             f"camera {camera} reset pin high through the engine reset at "
                             f"{reset['start_us']:.1f} us")

            # Every change has a cause
            for moment, value in history[1:]:
                if moment < self.engine_starts[0] + RELEASE_US:
                    continue
                explained = any(r["taken_us"] <= moment <= r["arrival_us"] + BUNDLE_US for r in writes)
                explained |= any(abs(moment - r["start_us"]) <= PIN_TOLERANCE_US for r in resets)
                explained |= any(release <= moment <= release + RELEASE_US for release, _ in self.engine_epochs())
                report.check(explained, f"camera {camera} reset pin to {value} at {moment:.3f} us follows a "
                                        f"CAMERA_RESET write or an engine reset")

    def check_trigger_delays(self, sync, events):
        """Each triggered frame starts at its accepted trigger, and its stamps follow."""
        if not sync.get("triggered"):
            return
        report = self.report
        delay = sync["trigger_delay_us"] + sync["segment_margin_us"]
        for camera, planned in sorted(self.frames.items()):
            accepted = self.trigger_starts.get(camera, {})
            for entry in planned:
                trigger = accepted.get(entry.number)
                if entry.sof_us is None:
                    continue
                name = f"camera {camera} frame {entry.number}"
                if not report.check(trigger is not None, f"{name}: started by a trigger"):
                    continue
                report.check(any(abs(e["time"] - trigger) <= PIN_TOLERANCE_US and e["mask"] >> camera & 1
                                 for e in events), f"{name}: its trigger at {trigger:.3f} us is on the pin log")
                report.check(abs(entry.sof_us - trigger - delay) <= 0.1,
                             f"{name}: first line {entry.sof_us - trigger:.2f} us after the trigger")
                received = entry.received
                if received is None or entry.status != "clean":
                    continue
                epoch = self.engine_starts[received.epoch]
                stamp = received.end["sof_timestamp"] + epoch
                report.check(abs(stamp - trigger - delay) <= TIMESTAMP_TOLERANCE_US,
                             f"{name}: start timestamp {received.end['sof_timestamp']} us is "
                             f"{stamp - trigger:.1f} us after the trigger at {trigger - epoch:.1f} us "
                             f"of the timebase")

    def frame_interval(self, entry):
        """Trigger to trigger time of a triggered frame, or None."""
        starts = getattr(self, "trigger_starts", {}).get(entry.camera, {})
        if entry.number in starts and entry.number - 1 in starts:
            return starts[entry.number] - starts[entry.number - 1]
        return None

    def check_window_reads(self):
        """TIMEBASE, FRAME_STARTS and RECORDS_SENT read against time and the stream."""
        report = self.report
        records_before = []
        count = 0
        for item in self.items:
            if item.kind != "response":
                count += 1
            records_before.append((item.offset, count))
        for result in self.command_results():
            command = result["command"]
            if command["op"] != "read" or result["status"] != STATUS_OK or result["taken_us"] is None \
                    or result["arrival_us"] is None:
                continue
            address, value = command["address"], result["data"]
            label = f"read of 0x{address:03X} taken at {result['taken_us']:.1f} us"
            if address == ADDRESS_TIMEBASE:
                epoch = self.epoch_at(result["taken_us"])
                if epoch is None:
                    continue
                low = result["taken_us"] - epoch[0] - 1.0
                high = result["arrival_us"] - epoch[0] + 1.0
                report.check(low <= value <= high, f"{label}: TIMEBASE {value} us within {low:.1f} to "
                                                   f"{high:.1f} us of the engine release")
            elif 0x140 <= address < 0x180 and address % 16 == 0:
                camera = (address - 0x140) // 16
                epoch = self.epoch_at(result["taken_us"])
                # A frame that the receiver may have missed, while it locks
                # again or rejoins, counts only towards the upper bound
                sent = [e for e in self.frames.get(camera, []) if e.sof_us is not None and
                        epoch is not None and e.sof_us >= epoch[0]]
                low = sum(1 for e in sent if e.sof_us < result["taken_us"] - TIMESTAMP_TOLERANCE_US and
                          e.status in ("clean", "aborted"))
                high = sum(1 for e in sent if e.sof_us < result["arrival_us"])
                report.check(low <= value <= high, f"{label}: FRAME_STARTS of camera {camera} {value}, "
                                                   f"{low} to {high} frames sent")
            elif address == ADDRESS_RECORDS_SENT:
                ahead = next((n for offset, n in records_before if offset == result["offset"]), None)
                report.check(ahead is not None and value <= ahead <= value + 1,
                             f"{label}: RECORDS_SENT {value} with {ahead} records ahead of its response")

        # A ready response waits for at most the record in progress
        answered = [r for r in self.command_results() if r["offset"] is not None and r["count_at_taken"] is not None]
        for previous, result in zip(answered, answered[1:]):
            if previous["offset"] > result["count_at_taken"]:
                continue
            address = result["command"]["address"]
            window = address >= 0x100 and result["status"] == STATUS_OK
            if address >= 0x100 and not window:
                continue
            # The record in progress, and the bytes sent while the access
            # itself runs (at most one per bridge cycle)
            allowed = (2 if window else 1) * records.RECORD_BYTES + RESPONSE_QUEUE_CYCLES
            waited = result["offset"] - result["count_at_taken"]
            report.check(waited <= allowed, f"response to the command taken at {result['taken_us']:.1f} us "
                                            f"waited {waited} bytes, at most {allowed}")

    def check_sensor_buses(self):
        """Bus transfers of each mailbox start against the Sensor I2C rules."""
        report = self.report
        for side in (0, 1):
            base = 0x200 + 16 * side
            transfers, clocks = read_i2c_log(self.directory, side, report)
            if transfers is None:
                continue
            engine_resets = sorted(r["start_us"] for r in self.resets if r["domain"] == "engine")

            # Up to nine recovery clocks may follow a transfer cut by an engine
            # reset, apart from the edge of the released SCL
            for transfer in transfers:
                if transfer["stop"] is None:
                    report.check(transfer["cut"] is not None and any(transfer["start"] <= r <= transfer["cut"] + 0.1
                                                                     for r in engine_resets),
                                 f"I2C side {side}: transfer at {transfer['start']:.1f} us ends with a stop or is "
                                 f"cut by an engine reset")
            cuts = [t["cut"] for t in transfers if t["cut"] is not None]
            starts = [t["start"] for t in transfers]
            for cut in cuts:
                following = min([start for start in starts if start > cut], default=float("inf"))
                pulses = [c for c in clocks if cut + 1.0 < c < following]
                report.check(len(pulses) <= 9, f"I2C side {side}: {len(pulses)} recovery clocks after the cut at "
                                               f"{cut:.1f} us, at most 9")
            windows = [(cut, min([start for start in starts if start > cut], default=float("inf"))) for cut in cuts]
            stray = [c for c in clocks if not any(cut <= c < following for cut, following in windows)]
            report.check(not stray, f"I2C side {side}: no clock pulse outside a transfer, except after a cut "
                                    f"({len(stray)} seen)")

            # The mailbox registers return to zero in an engine reset
            mailbox = dict(address=0, data=0)
            busy_until = -1.0
            expected = []
            last_taken = 0.0
            for result in self.command_results():
                command = result["command"]
                if command["op"] != "write" or not base <= command["address"] < base + 12 or \
                        result["status"] != STATUS_OK or result["taken_us"] is None:
                    continue
                if any(last_taken < r <= result["taken_us"] for r in engine_resets):
                    mailbox = dict(address=0, data=0)
                    busy_until = -1.0
                last_taken = result["taken_us"]
                if result["taken_us"] <= busy_until:
                    continue
                offset = (command["address"] - base) // 4
                if offset == 0:
                    mailbox["address"] = command["data"]
                elif offset == 1:
                    mailbox["data"] = command["data"]
                elif command["data"] & 1:
                    start = result["taken_us"]
                    following = [t for t in transfers if t["start"] >= start - 0.1]
                    transfer = following[0] if following else None
                    busy_until = (transfer["stop"] or transfer["cut"]) if transfer else float("inf")
                    expected.append((start, dict(mailbox), bool(command["data"] >> 8 & 1), transfer))
            self.summary[f"i2c{side}"] = len(transfers)
            report.check(len(transfers) == len(expected),
                         f"I2C side {side}: {len(transfers)} transfers on the bus for {len(expected)} starts")
            for start, mailbox_state, fast, transfer in expected:
                label = f"I2C side {side} start at {start:.1f} us"
                if not report.check(transfer is not None, f"{label}: a transfer follows"):
                    continue
                want = i2c_sequence(mailbox_state["address"], mailbox_state["data"])
                seen = transfer["items"]
                if transfer["stop"] is None:
                    report.check(i2c_prefix(want, seen), f"{label}: bus sequence {i2c_text(seen)} cut by an engine "
                                                         f"reset follows the mailbox ({i2c_text(want)})")
                    continue
                match, data_bytes = i2c_matches(want, seen)
                report.check(match, f"{label}: bus sequence {i2c_text(seen)} follows the mailbox "
                                    f"({i2c_text(want)})")
                transfer["data_bytes"] = data_bytes
                low, high = (1.4, 1.1) if fast else (5.0, 5.0)
                report.check(transfer["low"] >= low - 0.02 and transfer["high"] >= high - 0.02,
                             f"{label}: SCL low {transfer['low']:.2f} us and high {transfer['high']:.2f} us, "
                             f"at least {low} and {high} at {'400' if fast else '100'} kHz")

            # Bytes read end in the low bits of DATA, first byte highest
            for result in self.command_results():
                command = result["command"]
                if command["op"] != "read" or command["address"] != base + 4 or result["status"] != STATUS_OK:
                    continue
                done = [t for t in transfers if t["stop"] is not None and t["stop"] < result["taken_us"]]
                if not done or done[-1].get("data_bytes") is None:
                    continue
                data_bytes = done[-1]["data_bytes"]
                want = 0
                for value in data_bytes:
                    want = want << 8 | value
                mask = (1 << (8 * len(data_bytes))) - 1
                report.check(result["data"] & mask == want, f"I2C side {side} DATA 0x{result['data']:08X} read "
                                                            f"at {result['taken_us']:.1f} us holds the bytes read "
                                                            f"0x{want:0{2 * len(data_bytes)}X}")

    def check_training(self):
        """HyperRAM training periods that meet record traffic, from the monitor bound into the model."""
        training = self.expected.get("training") or {}
        timed = [r for r in self.expected["resets"] if r.get("during") == "training"]
        if not training:
            self.report.check(not timed, "a reset timed inside a training runs on a model with the training monitor")
            return
        report = self.report
        interval = read_retrain_cycles(os.path.join(self.directory, "sim.log"))
        report.check(interval == training["interval_cycles"],
                     f"the build retrains every {interval} cycles, as the scenario ({training['interval_cycles']})")
        log = self.training_log()
        if log is None:
            report.check(False, "training monitor log exists")
            return
        report.check(log["violations"] == 0, f"no burst started or cut by a training ({log['violations']} violations)")
        report.check(bool(log["ready"]), "HyperRAM start-up ended")

        # The monitor sees the HyperRAM resets of the run, and a start-up
        # follows each of them
        resets = sorted(r["start_us"] for r in self.resets if r["domain"] == "hyperram")
        report.check(len(log["resets"]) == len(resets) and
                     all(abs(a - b) < 0.1 for a, b in zip(sorted(log["resets"]), resets)),
                     f"the training monitor saw the {len(resets)} HyperRAM resets of the run "
                     f"({len(log['resets'])} logged)")
        report.check(len(log["ready"]) == len(log["resets"]) + 1,
                     f"HyperRAM start-up ended after power-on and after each reset ({len(log['ready'])} ends)")
        if not log["ready"] or log["end"] is None:
            return

        # Every training in its place, counted from the end of the previous
        # one or of the start-up. A training that a reset cuts has no length.
        period_us = (training["interval_cycles"] + 1) * HYPERRAM_CYCLE_US
        early_us = period_us - HYPERRAM_CYCLE_US / 2
        low_us = TRAINING_BASE_US - TRAINING_TOLERANCE_US
        high_us = TRAINING_BASE_US + TRAINING_STEPS * TRAINING_STEP_US + TRAINING_TOLERANCE_US
        events = [(t, 0, "ready", None) for t in log["ready"]]
        events += [(item["start_us"], 1, "training", item) for item in log["trainings"]]
        events += [(item["start_us"], 1, "cut", item) for item in log["cuts"]]
        events += [(t, 2, "reset", None) for t in log["resets"]]
        previous_us = None
        delayed = 0
        for time_us, _, kind, item in sorted(events, key=lambda e: (e[0], e[1])):
            if kind == "ready":
                previous_us = time_us
                continue
            if kind == "reset":
                previous_us = None
                continue
            label = f"training at {item['start_us']:.1f} us"
            if not report.check(previous_us is not None, f"{label}: follows a start-up"):
                continue
            gap_us = item["start_us"] - previous_us
            delayed += gap_us > period_us + HYPERRAM_CYCLE_US / 2
            report.check(early_us <= gap_us <= period_us + TRAINING_LAG_US,
                         f"{label}: starts {gap_us:.2f} us after the previous one ended, due after {period_us:.2f} us")
            if kind == "cut":
                report.note(f"{label}: cut by the HyperRAM reset at {item['reset_us']:.1f} us")
                previous_us = None
                continue
            length_us = item["end_us"] - item["start_us"]
            report.check(low_us <= length_us <= high_us,
                         f"{label}: lasts {length_us:.2f} us, from {low_us:.1f} to {high_us:.1f} us")
            report.check(item["failures"] == 0, f"{label}: {item['failures']} training failures")
            report.check(item["accepted"] == 0 and item["running"] == 0,
                         f"{label}: no burst runs in it ({item['accepted']} accepted, {item['running']} running)")
            previous_us = item["end_us"]
        if log["open"] is not None:
            report.check(previous_us is not None and
                         early_us <= log["open"] - previous_us <= period_us + TRAINING_LAG_US,
                         f"training open at the end started {log['open'] - (previous_us or 0.0):.2f} us after the "
                         f"previous one")
        elif previous_us is not None:
            report.check(log["end"] - previous_us < period_us + TRAINING_LAG_US,
                         f"no training missed at the end of the run ({log['end'] - previous_us:.1f} us after "
                         f"the last one)")

        report.check(delayed > 0, f"trainings that came due during a burst and waited for its end: {delayed}")

        # Memory ready and no training failure in every status read
        for result in self.command_results():
            command = result["command"]
            if command["op"] != "read" or command["address"] != MEMORY_STATUS_ADDRESS:
                continue
            data = result["data"]
            report.check(result["status"] == STATUS_OK and data is not None and (data >> 27) & 1 == 1 and
                         (data >> 19) & 0xFF == 0,
                         f"{command.get('note', 'MEMORY_STATUS')}: memory ready with no training failure "
                         f"(status {result['status']}, data {data if data is None else hex(data)})")

        # Records that waited for a training while the bridge drained
        met = [t for t in log["trainings"] if t["waiting"] > 0 and t["bytes"] > 0]
        report.check(len(met) >= training.get("require_met", 1),
                     f"trainings with a burst waiting and the bridge draining: {len(met)} of "
                     f"{len(log['trainings'])}, at least {training.get('require_met', 1)}")
        report.check(any(t["writes"] > 0 for t in met), "a ring write waited for a training")
        report.check(any(t["reads"] > 0 for t in met), "a ring read waited for a training")

        # A full ring keeps its free slots at or below the reserve, so the
        # stager drops records during the training instead of waiting for it
        slots, reserve = log["ring"] or (None, None)
        full = [t for t in log["trainings"] if slots is not None and t["least"] >= slots - reserve and t["dropped"]]
        drain = [t for t in met if t["backlog"] and t["reads"] > 0]
        if training.get("require_full"):
            report.check(len(full) >= training["require_full"],
                         f"trainings on a full ring that dropped records: {len(full)}, at least "
                         f"{training['require_full']} (ring {slots} slots, reserve {reserve})")
        if training.get("require_drain"):
            report.check(len(drain) >= training["require_drain"],
                         f"trainings with a read waiting while a full ring drained to the host: {len(drain)}, "
                         f"at least {training['require_drain']}")
        for item in log["trainings"]:
            report.note(f"training {item['start_us']:.1f} to {item['end_us']:.1f} us: burst waiting "
                        f"{item['waiting']} cycles ({item['writes']} write, {item['reads']} read), "
                        f"{item['taken']} words into the stager, {item['bytes']} bytes to the host, "
                        f"{item['used']} slots used, {item['dropped']} records dropped")

        # Resets that the testbench timed inside a training
        for planned in timed:
            label = (f"HyperRAM reset from {planned['start_us']:.0f} us, {planned['delay_us']} us into the next "
                     f"training")
            hits = [h for h in self.training_resets if h["hit"] and
                    planned["start_us"] <= h["time_us"] <= planned["end_us"]]
            if not report.check(len(hits) == 1, f"{label}: the testbench found the training ({len(hits)} times)"):
                continue
            hit = hits[0]
            report.check(abs(hit["time_us"] - hit["start_us"] - planned["delay_us"]) <= 0.05,
                         f"{label}: asserted {hit['time_us'] - hit['start_us']:.2f} us after the training began")
            cut = [c for c in log["cuts"] if abs(c["reset_us"] - hit["time_us"]) < 0.1]
            report.check(len(cut) == 1 and abs(cut[0]["start_us"] - hit["start_us"]) < 0.01,
                         f"{label}: the training monitor saw the reset at {hit['time_us']:.2f} us cut the training "
                         f"that began at {hit['start_us']:.2f} us")
        self.summary["training"] = dict(trainings=len(log["trainings"]), met=len(met), full=len(full),
                                        drain=len(drain), cut=len(log["cuts"]))

    def training_log(self):
        if not hasattr(self, "_training_log"):
            self._training_log = read_training_log(self.directory, self.report)
        return self._training_log

    def check_ring_drops(self):
        """Every record that a full ring drops is counted in a later frame-end record."""
        ring = self.expected.get("ring") or {}
        if not ring:
            return
        report = self.report
        size = read_ring_size(os.path.join(self.directory, "sim.log"))
        report.check(size == (ring["slots"], ring["reserve"]),
                     f"the build has the ring of the scenario ({size} against {ring['slots']}, {ring['reserve']})")
        dropped_total = [0, 0]
        cut_keypoints = [item for item in self.items if item.kind == "keypoint" and self.is_cut(item)]
        for camera, planned in sorted(self.frames.items()):
            received_frames = sorted((e.received for e in planned if e.received is not None), key=lambda r: r.offset)
            previous = None
            for received in received_frames:
                end = received.end
                name = f"camera {camera} frame {received.matched.number}"
                report.check(end["expired"] == 0 and end["lost"] == 0 and not end["errors"] & ~FLAG_RING_RESET,
                             f"{name}: nothing expired, lost or flagged while the ring was full "
                             f"(expired {end['expired']}, lost {end['lost']}, flags 0x{end['errors']:02X})")

                # The engine's counts are the model's, and passed and expired
                # run since the camera's last frame-end record that the merger wrote
                want = bytearray(with_counter(self.model.frame(received.matched.image, camera)[1], received.counter))
                for field in (20, 30):
                    want[records.HEADER_BYTES + field:records.HEADER_BYTES + field + 2] = \
                        received.raw[records.HEADER_BYTES + field:records.HEADER_BYTES + field + 2]
                exact = records.matches(bytes(want), received.raw)
                if not exact:
                    report.note(f"{name}: frame-end differs: {field_differences(bytes(want), end)}")
                report.check(exact, f"{name}: frame-end record matches the model apart from the ring counts and "
                                    f"the passed and expired counts carried")
                first = previous.counter + 1 if previous is not None else received.counter - received.matched.number
                missing_frames = received.counter - first
                missing_keypoints = 0
                for counter in range(first, received.counter + 1):
                    number = received.matched.number - (received.counter - counter)
                    if not 0 <= number < len(planned):
                        continue
                    expected_keypoints, _, _ = self.model.frame(planned[number].image, camera)
                    if counter == received.counter:
                        delivered = len(received.keypoints)
                    else:
                        delivered = len(self.orphans.get((received.epoch, camera, counter & 0xFFFF), {}))
                    missing_keypoints += len(expected_keypoints) - delivered

                # A keypoint record that the bridge had begun at a reset is
                # completed with zeros and counted in RECORDS_CUT only
                since = previous.offset if previous is not None else -1
                cut = sum(1 for item in cut_keypoints if camera in self.cameras_of(item)
                          and since < item.offset < received.offset)
                report.check(end["ring_frames_dropped"] == missing_frames and
                             end["ring_keypoints_dropped"] + cut == missing_keypoints,
                             f"{name}: ring drops {end['ring_keypoints_dropped']} keypoint and "
                             f"{end['ring_frames_dropped']} frame-end records, with {cut} cut, {missing_keypoints} "
                             f"and {missing_frames} missing since the camera's previous frame-end record")
                dropped_total[0] += end["ring_keypoints_dropped"]
                dropped_total[1] += end["ring_frames_dropped"]
                previous = received
            if previous is not None:
                report.check(previous.matched.number == len(planned) - 1,
                             f"camera {camera}: the last frame sent has its frame-end record")
        self.summary["ring_dropped"] = dropped_total
        if ring.get("require_drops"):
            report.check(dropped_total[0] > 0, f"the ring dropped keypoint records ({dropped_total[0]})")
        if ring.get("require_frame_drops"):
            report.check(dropped_total[1] > 0, f"the ring dropped frame-end records ({dropped_total[1]})")

        # High-water mark and used count of the ring window. A restart while
        # the ring drains must bring the mark below its last value.
        marks = []
        previous = None
        restarted = False
        totals = {camera: [0, 0] for camera in range(4)}
        ring_resets = [r for r in self.resets if r["domain"] == "hyperram"]
        destroyed = [None, None]
        for camera, received_frames in self.received.items():
            for received in received_frames:
                totals[camera][0] += received.end["ring_keypoints_dropped"]
                totals[camera][1] += received.end["ring_frames_dropped"]
        for result in self.command_results():
            command = result["command"]
            if result["status"] != STATUS_OK or not 0x300 <= command["address"] < 0x330:
                continue
            label = f"ring read at {result['taken_us']:.1f} us"
            last_end = max((r.offset for frames in self.received.values() for r in frames), default=0)
            if command["address"] in (0x304, 0x308) and command["op"] == "read" and \
                    result["offset"] is not None and result["offset"] > last_end:
                kind = 0 if command["address"] == 0x304 else 1
                total = sum(counts[kind] for counts in totals.values())
                if not ring_resets:
                    report.check(result["data"] == total, f"{label}: ring window drop total {result['data']} "
                                                          f"equals the {total} that the frame-end records carry")
                else:
                    report.check(result["data"] <= total, f"{label}: ring window drop total {result['data']} "
                                                          f"within the {total} that the frame-end records carry")
                    destroyed[kind] = total - result["data"]
                continue
            if command["address"] >= 0x320 and command["op"] == "read":
                camera = (command["address"] - 0x320) // 4
                lost, dropped = result["data"] >> 16, result["data"] & 0xFFFF
                report.check(dropped <= totals[camera][0] and lost <= totals[camera][1],
                             f"{label}: camera {camera} counts {dropped} and {lost} within what its frame-end "
                             f"records carry ({totals[camera][0]} and {totals[camera][1]})")
                continue
            if command["address"] != 0x300:
                continue
            if command["op"] == "write":
                restarted = True
                continue
            used, mark = result["data"] & 0xFFFF, result["data"] >> 16
            marks.append(mark)
            report.check(used <= mark <= ring["slots"], f"{label}: used {used}, high-water mark {mark}, "
                                                        f"ring {ring['slots']}")
            if restarted and previous is not None and previous[0] < previous[1]:
                report.check(mark < previous[1], f"{label}: the restarted mark {mark} is below the mark "
                                                 f"{previous[1]} before the restart")
            restarted = False
            previous = (used, mark)
        if dropped_total[0] and marks:
            report.check(max(marks) >= ring["slots"] - ring["reserve"],
                         f"keypoint records were dropped only after the ring reached its reserve (high-water "
                         f"mark {max(marks)})")

        # The window totals count the records that the ring dropped, and the
        # frame-end records also carry those that a HyperRAM reset destroyed:
        # the ring content and the output FIFO records not begun. The used
        # count is sampled one cycle before the reset, so it may be one off.
        if ring_resets and None not in destroyed:
            log = self.training_log()
            used = log["used_at_reset"] if log is not None else []
            if report.check(len(used) == len(ring_resets), f"the ring content at each of the {len(ring_resets)} "
                                                            f"HyperRAM resets was logged ({len(used)} logged)"):
                low, high = sum(used) - len(used), sum(used) + OUTPUT_FIFO_RECORDS * len(used)
                report.check(low <= sum(destroyed) <= high,
                             f"records destroyed by the HyperRAM resets: {destroyed[0]} keypoint and {destroyed[1]} "
                             f"frame-end records, {sum(used)} in the ring and at most {OUTPUT_FIFO_RECORDS} per reset "
                             f"in the output FIFO")
        elif ring_resets:
            report.check(False, "ring window drop totals read after the last frame-end record of a run with a "
                                "HyperRAM reset")


# =============================================================================
# Frame sync, sensor control and ring logs
# =============================================================================

TRIGGER_WIDTH_US = 10.0
MINIMUM_PERIOD_US = 20
PIN_TOLERANCE_US = 0.05

# The documents give no figure for how long a configuration write takes to
# reach the engine side, so it may take effect until this long after its
# response. The engine copy is sent again within RELEASE_US of a release.
BUNDLE_US = 2.0
RELEASE_US = 10.0

CAMERA_SET = {"tracking": 0xF, "mapping": 0x3}
DEFAULT_PERIOD_US = {"tracking": 8333, "mapping": 16667}

ADDRESS_CAMERA_ENABLE = 0x010
ADDRESS_CONTRAST_THRESHOLD = 0x014
ADDRESS_CARRY_LIMIT = 0x018
ADDRESS_FRAME_PERIOD = 0x01C
ADDRESS_TRIGGER_CONTROL = 0x020
ADDRESS_CAMERA_RESET = 0x024
ADDRESS_RECORDS_SENT = 0x030
ADDRESS_TIMEBASE = 0x100
ADDRESS_TRIGGER_COMMAND = 0x104


def read_host_log(directory, report):
    """Times at which the device took each command and each response began."""
    taken, arrivals = {}, {}
    path = os.path.join(directory, "host.log")
    if not report.check(os.path.exists(path), "host log exists"):
        return taken, arrivals
    with open(path, encoding="ascii") as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == "taken" and len(fields) == 4:
                taken[int(fields[1])] = (int(fields[2]) / 1e6, int(fields[3]))
            elif fields and fields[0] == "response" and len(fields) == 3:
                arrivals[int(fields[2])] = int(fields[1]) / 1e6
            elif fields and fields[0] not in ("command", "end", "unframed"):
                report.check(False, f"host log line parsed: {line.strip()}")
    return taken, arrivals


def read_trigger_log(directory, camera, report):
    """Trigger time of every frame that a triggered camera sent."""
    path = os.path.join(directory, f"camera{camera}_triggers.log")
    accepted = {}
    if not report.check(os.path.exists(path), f"camera {camera} trigger log exists"):
        return accepted
    ended = False
    with open(path, encoding="ascii") as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 5 and fields[0] == "trigger" and fields[3] == "frame":
                accepted[int(fields[4])] = int(fields[2]) / 1e6
            elif len(fields) == 5 and fields[0] == "trigger" and fields[3] == "ignored":
                continue
            elif fields and fields[0] == "end":
                ended = True
            else:
                report.check(False, f"camera {camera} trigger log line parsed: {line.strip()}")
    report.check(ended, f"camera {camera} trigger log is complete")
    return accepted


def read_job_log(directory, report):
    """Keypoint jobs per camera and the jobs that each core reset destroyed, from the job monitor."""
    path = os.path.join(directory, "jobs.log")
    totals, resets = {}, []
    if not os.path.exists(path):
        return None
    ended = False
    with open(path, encoding="ascii") as handle:
        for line in handle:
            fields = line.split()
            try:
                if fields[:2] == ["monitor", "jobs"]:
                    continue
                if fields and fields[0] == "jobs" and len(fields) == 7:
                    written, passed, expired, destroyed, in_flight = (int(f) for f in fields[2:])
                    totals[int(fields[1])] = dict(written=written, passed=passed, expired=expired,
                                                  destroyed=destroyed, in_flight=in_flight)
                elif fields and fields[0] == "reset" and len(fields) == 8:
                    resets.append(dict(domain=fields[1], start_us=int(fields[2]) / 1e6,
                                       end_us=int(fields[3]) / 1e6, destroyed=[int(f) for f in fields[4:]]))
                elif fields and fields[0] == "end" and len(fields) == 2:
                    ended = True
                else:
                    raise ValueError
            except ValueError:
                report.check(False, f"job monitor log line parsed: {line.strip()}")
    report.check(ended and len(totals) == 4, f"job monitor log is complete ({len(totals)} cameras)")
    return totals, resets


# Counts after the decisions on each line of the arbitration monitor log
ARBITRATION_FIELDS = {"merger": ["contested", "violations", "held", "both"],
                      "stager": ["contested", "violations", "held"]}


def read_arbitration_log(directory, report):
    """Decisions of the merger and the stager, and the order violations that the monitor found."""
    path = os.path.join(directory, "arbitration.log")
    if not os.path.exists(path):
        return None
    counts, ended = {}, False
    with open(path, encoding="ascii") as handle:
        for line in handle:
            fields = line.split()
            if fields == ["monitor", "arbitration"]:
                continue
            names = ARBITRATION_FIELDS.get(fields[0] if fields else None)
            if names and fields[2::2] == names and len(fields) == 2 * len(names) + 2 and \
                    all(f.isdigit() for f in fields[1::2]):
                counts[fields[0]] = dict(decisions=int(fields[1]),
                                         **{name: int(value) for name, value in zip(fields[2::2], fields[3::2])})
            elif len(fields) == 2 and fields[0] == "end":
                ended = True
            else:
                report.check(False, f"arbitration monitor log line parsed: {line.strip()}")
    report.check(ended and len(counts) == 2, "arbitration monitor log is complete")
    return counts


def read_ring_size(path):
    if not os.path.exists(path):
        return None
    with open(path, encoding="ascii", errors="replace") as handle:
        for line in handle:
            fields = line.split()
            if fields[:2] == ["tb_top:", "ring"] and len(fields) >= 6:
                return int(fields[2]), int(fields[5])
    return None


def read_retrain_cycles(path):
    if not os.path.exists(path):
        return None
    with open(path, encoding="ascii", errors="replace") as handle:
        for line in handle:
            fields = line.split()
            if fields[:3] == ["tb_top:", "retrain", "every"] and len(fields) >= 4 and fields[3].isdigit():
                return int(fields[3])
    return None


def read_training_log(directory, report):
    """Start-up ends, HyperRAM resets and training periods with the traffic that met them."""
    path = os.path.join(directory, "training.log")
    if not os.path.exists(path):
        return None
    log = dict(ready=[], resets=[], used_at_reset=[], trainings=[], cuts=[], ring=None, open=None, violations=None,
               end=None)
    names = ["waiting", "writes", "reads", "taken", "bytes", "accepted", "running", "failures", "used", "least",
             "dropped", "backlog"]
    with open(path, encoding="ascii") as handle:
        for line in handle:
            fields = line.split()
            try:
                if fields == ["monitor", "training"]:
                    continue
                if len(fields) == 2 and fields[0] == "ready":
                    log["ready"].append(int(fields[1]) / 1e6)
                elif len(fields) == 4 and fields[0] == "reset" and fields[2] == "used":
                    log["resets"].append(int(fields[1]) / 1e6)
                    log["used_at_reset"].append(int(fields[3]))
                elif len(fields) == 3 and fields[0] == "cut":
                    log["cuts"].append(dict(start_us=int(fields[1]) / 1e6, reset_us=int(fields[2]) / 1e6))
                elif len(fields) == 3 and fields[0] == "ring":
                    log["ring"] = (int(fields[1]), int(fields[2]))
                elif len(fields) == 2 and fields[0] in ("open", "end"):
                    log[fields[0]] = int(fields[1]) / 1e6
                elif len(fields) == 2 and fields[0] == "violations":
                    log["violations"] = int(fields[1])
                elif len(fields) == 3 + 2 * len(names) and fields[0] == "training" and fields[3::2] == names:
                    item = dict(start_us=int(fields[1]) / 1e6, end_us=int(fields[2]) / 1e6)
                    item.update({name: int(value) for name, value in zip(names, fields[4::2])})
                    log["trainings"].append(item)
                else:
                    raise ValueError(line)
            except ValueError:
                report.check(False, f"training monitor log line parsed: {line.strip()}")
    report.check(log["end"] is not None and log["violations"] is not None, "training monitor log is complete")
    if log["violations"] is None:
        log["violations"] = -1
    return log


def read_i2c_log(directory, side, report):
    """Transfers from start to stop or cut, with their bytes and shortest SCL times, and stray clocks."""
    path = os.path.join(directory, f"i2c{side}.log")
    if not report.check(os.path.exists(path), f"I2C side {side} log exists"):
        return None, None
    transfers = []
    current = None
    ended = False
    clocks = []
    with open(path, encoding="ascii") as handle:
        for line in handle:
            fields = line.split()
            kind = fields[0] if fields else ""
            if kind == "start" and len(fields) == 2:
                current = dict(start=int(fields[1]) / 1e6, stop=None, cut=None, items=[("start", None, None)])
                transfers.append(current)
            elif kind == "cut" and len(fields) == 2 and current is not None:
                current["cut"] = int(fields[1]) / 1e6
                current = None
            elif kind == "restart" and current is not None:
                current["items"].append(("restart", None, None))
            elif kind == "byte" and len(fields) == 4 and current is not None:
                current["items"].append(("byte", int(fields[2]), fields[3] == "1"))
            elif kind == "stop" and len(fields) == 4 and current is not None:
                current["items"].append(("stop", None, None))
                current.update(stop=int(fields[1]) / 1e6, low=int(fields[2]) / 1e6, high=int(fields[3]) / 1e6)
                current = None
            elif kind == "stretch":
                continue
            elif kind == "clock" and len(fields) == 3:
                clocks.append(int(fields[1]) / 1e6)
            elif kind == "end":
                ended = True
            else:
                report.check(False, f"I2C side {side} log line parsed: {line.strip()}")
    report.check(ended, f"I2C side {side} log is complete")
    report.check(current is None, f"I2C side {side}: every transfer ends with a stop or an engine reset")
    return transfers, clocks


def i2c_sequence(address, data):
    """Bus items that a mailbox start gives: master bytes with their value, device bytes with the master's ack."""
    device = address & 0x7F
    read = address >> 7 & 1
    register_bytes = min(address >> 8 & 3, 2)
    count = (address >> 10 & 3) + 1
    register = address >> 16
    items = [("start", None, None)]
    if read and not register_bytes:
        items.append(("byte", device << 1 | 1, None))
    else:
        items.append(("byte", device << 1, None))
        items += [("byte", register >> (8 * k) & 0xFF, None) for k in range(register_bytes - 1, -1, -1)]
        if read:
            items += [("restart", None, None), ("byte", device << 1 | 1, None)]
    if read:
        items += [("read", None, k < count - 1) for k in range(count)]
    else:
        items += [("byte", data >> (8 * k) & 0xFF, None) for k in range(count - 1, -1, -1)]
    items.append(("stop", None, None))
    return items


def i2c_matches(want, seen):
    """Whether the bus followed the sequence, up to a refused byte, and the bytes read."""
    data_bytes = []
    for position, (kind, value, ack) in enumerate(want):
        if position >= len(seen):
            return False, None
        seen_kind, seen_value, seen_ack = seen[position]
        if kind == "read":
            if seen_kind != "byte" or seen_ack != ack:
                return False, None
            data_bytes.append(seen_value)
            continue
        if seen_kind != kind or (kind == "byte" and seen_value != value):
            return False, None

        # A refused byte ends the transfer with a stop
        if kind == "byte" and not seen_ack:
            return seen[position + 1:] == [("stop", None, None)], None
    return len(seen) == len(want), data_bytes or None


def i2c_prefix(want, seen):
    """Whether a transfer cut by a reset followed the sequence as far as it went."""
    for position, (kind, value, ack) in enumerate(seen):
        if position >= len(want):
            return False
        wanted = want[position]
        if wanted[0] == "read":
            if kind != "byte":
                return False
        elif kind != wanted[0] or (kind == "byte" and value != wanted[1]):
            return False
    return True


def i2c_text(items):
    words = []
    for kind, value, ack in items:
        mark = "" if ack is None else "+" if ack else "-"
        if kind in ("byte", "read"):
            words.append(f"{'??' if value is None else format(value, '02X')}{mark}")
        else:
            words.append({"start": "S", "restart": "Sr", "stop": "P"}[kind])
    return " ".join(words)


def differing(expected, actual):
    spots = [i for i in range(min(len(expected), len(actual))) if expected[i] != actual[i]]
    if len(spots) > 6:
        return f"{spots[:6]} and {len(spots) - 6} more"
    return str(spots)


def field_differences(expected_record, actual_fields):
    expected_fields = records.unpack(expected_record)
    differences = []
    for key, value in expected_fields.items():
        if key in ("frame_counter", "sof_timestamp", "eof_timestamp", "ring_keypoints_dropped",
                   "ring_frames_dropped", "type"):
            continue
        if actual_fields.get(key) != value:
            differences.append(f"{key} {actual_fields.get(key)} (model {value})")
    return ", ".join(differences) or "masked fields only"


def print_summary(board, report):
    summary = board.summary
    print(f"scoreboard: {summary['scenario']} ({summary['variant']}, H = {summary['height']}), "
          f"{summary.get('bytes', 0)} bytes, {summary.get('responses', 0)} responses")
    print(f"{'camera':>6} {'frames':>6} {'recvd':>6} {'exact':>6} {'abort':>6} {'missing':>7} "
          f"{'records':>7} {'mismatch':>8} {'expired':>7} {'lost':>5} {'delivered':>9} {'latency':>8}")
    for camera, stats in sorted(summary["cameras"].items()):
        share = stats["delivered_share"]
        delivered = f"{100.0 * sum(share) / len(share):.1f} %" if share else "-"
        print(f"{camera:>6} {stats['frames']:>6} {stats['received']:>6} {stats['exact']:>6} "
              f"{stats['aborted']:>6} {stats['missing']:>7} {stats['keypoint_records']:>7} "
              f"{stats['mismatches']:>8} {stats['expired']:>7} {stats['lost']:>5} {delivered:>9} "
              f"{stats['latency_us']:>5.0f} us")
    for line in report.lines:
        print(line)
    print(f"{report.passed} passed, {report.failed} failed")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Check a top-level run against the bit-exact model.")
    parser.add_argument("directory")
    parser.add_argument("--verbose", action="store_true")
    parser.add_argument("--summary", help="write the summary as JSON")
    args = parser.parse_args(argv)
    board = Scoreboard(args.directory, args.verbose)
    try:
        report = board.run()
    except Exception as error:  # noqa: BLE001
        board.report.check(False, f"scoreboard crashed: {type(error).__name__}: {error}")
        report = board.report
    print_summary(board, report)
    if args.summary:
        board.summary["passed"] = report.passed
        board.summary["failed"] = report.failed
        with open(args.summary, "w", encoding="ascii") as handle:
            json.dump(board.summary, handle, indent=1)
    return 0 if report.failed == 0 and report.passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
