# =============================================================================
# test_scoreboard.py : scoreboard on model-made streams with planted faults
# =============================================================================

import collections
import json
import os
import random
import shutil
import struct
import sys

import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, os.path.join(ROOT, "tb"))
sys.path.insert(0, HERE)

import prepare  # noqa: E402
import scoreboard  # noqa: E402
from kpa import records  # noqa: E402

SCRATCH = os.environ.get("KPA_TOP_SCRATCH", os.path.join(ROOT, "build", "topsim", "selftest"))
CAMERA_PERIOD_NS = prepare.CAMERA_PERIOD_FS * 1e-6
ENGINE_RELEASE_PS = 18_000_000

SCENARIO = """
variant = "tracking"
frame_height = 104
seed = 5

[host]
commands = [
    { at_us = 50.0, op = "read", address = 0x0000, expect = 0x4B504131 },
    { at_us = 900.0, op = "write", address = 0x0028, data = 0x00C0FFEE },
]

[[camera]]
index = 0
images = ["tests/cases/scenes/dense_640x104_s1_f000.pgm", "tests/cases/scenes/dense_640x104_s1_f001.pgm"]
bit_offset = 2

[[camera]]
index = 1
images = ["tests/cases/scenes/room_640x104_s2_f000.pgm", "tests/cases/vectors/tracking_640x104.pgm"]
start_ns = 1500
faults = [{ kind = "crc", frame = 1, line = 60 }]
"""


# =============================================================================
# A run as a correct design would produce it
# =============================================================================

# Camera 1 loses lock in line 102, so frame 1 arrives before it is locked
# again and must have no record
LATE_FAULT = """
variant = "tracking"
frame_height = 104
seed = 6

[host]
commands = [
    { at_us = 50.0, op = "read", address = 0x0154, note = "aborts before" },
    { at_us = 5000.0, op = "read", address = 0x0154, note = "aborts after", since = "aborts before", increase = [1, 1] },
]

[[camera]]
index = 0
images = ["tests/cases/scenes/dense_640x104_s1_f000.pgm", "tests/cases/scenes/dense_640x104_s1_f001.pgm"]

[[camera]]
index = 1
images = ["tests/cases/scenes/room_640x104_s2_f000.pgm", "tests/cases/vectors/tracking_640x104.pgm"]
start_ns = 1500
faults = [{ kind = "crc", frame = 0, line = 102 }]
"""


def prepared(name, text):
    base = os.path.join(SCRATCH, name)
    shutil.rmtree(base, ignore_errors=True)
    os.makedirs(os.path.join(base, "tests", "cases", "top"))
    for folder in ("scenes", "vectors"):
        os.symlink(os.path.join(ROOT, "tests", "cases", folder), os.path.join(base, "tests", "cases", folder))
    scenario = os.path.join(base, "tests", "cases", "top", "selftest.toml")
    with open(scenario, "w", encoding="ascii") as handle:
        handle.write(text)
    out = os.path.join(base, "run")
    prepare.prepare(scenario, out, base)
    return out


@pytest.fixture(scope="module")
def run_directory():
    return prepared("prepared", SCENARIO)


@pytest.fixture(scope="module")
def late_directory():
    return prepared("late", LATE_FAULT)


def mark_ps(camera, cycle):
    start = {0: 0, 1: 1500}[camera]
    return int(round((start + cycle * CAMERA_PERIOD_NS) * 1000))


def aborted_frame(model, image, camera, number, line, end, sof, line_us):
    """Records of a frame cut by a CRC error on a line, as the specification has them."""
    _, _, result = model.frame(image, camera)
    kept = [k for k in sorted(result.kept, key=lambda k: k.index) if k.interval <= (line - 7) // 8]
    released = [k.index for k in kept if k.release <= line - scoreboard.ABORT_ROW_SLACK]
    body = [scoreboard.with_counter(model.frame(image, camera)[0][i], number) for i in released]
    candidates = struct.unpack_from("<H", end, records.HEADER_BYTES + 12)[0]
    struct.pack_into("<HHH", end, records.HEADER_BYTES + 14, len(kept), candidates - len(kept), 0)
    struct.pack_into("<H", end, records.HEADER_BYTES + 30, len(body))
    struct.pack_into("<H", end, records.HEADER_BYTES + 22, len(kept) - len(body))
    struct.pack_into("<H", end, records.HEADER_BYTES + 28, 0x16)
    return body, sof + int(line * line_us + 10)


def clean_items(directory):
    """Records and responses of a correct design, in arrival order."""
    with open(os.path.join(directory, "expected.json"), encoding="ascii") as handle:
        expected = json.load(handle)
    variant = scoreboard.params.Variant(expected["variant"], height=expected["height"])
    model = scoreboard.Model(variant, scoreboard.params.Config())
    shuffle = random.Random(3)
    frames = []
    for camera in expected["cameras"]:
        index = camera["index"]
        faulty = {f["frame"]: f for f in camera["faults"]}
        for number, image in enumerate(camera["images"]):
            if number - 1 in faulty and faulty[number - 1]["line"] >= expected["height"] - 2:
                continue
            keypoints, end, _ = model.frame(image, index)
            sof = (mark_ps(index, camera["sof_cycles"][number]) - ENGINE_RELEASE_PS) // 1_000_000
            eof = (mark_ps(index, camera["eof_cycles"][number]) - ENGINE_RELEASE_PS) // 1_000_000
            body = [scoreboard.with_counter(keypoints[k], number) for k in sorted(keypoints)]
            end = bytearray(scoreboard.with_counter(end, number))
            if number in faulty:
                body, eof = aborted_frame(model, image, index, number, faulty[number]["line"], end, sof,
                                          expected["line_period_us"])
            struct.pack_into("<II", end, records.HEADER_BYTES + 4, sof, eof)
            shuffle.shuffle(body)
            frames.append((eof, body + [bytes(end)]))
    frames.sort(key=lambda f: f[0])
    items = [record for _, group in frames for record in group]
    responses = []
    values = {}
    for command in expected["commands"]:
        data = command["data"] if command["op"] == "write" else command["expect"] or 0
        if "since" in command:
            data = values[command["since"]] + command["increase"][0]
        values[command["note"]] = data
        responses.append(bytes([0x52, command["tag"]]) + struct.pack("<HIB", command["address"], data, 0) + bytes(7))
    items.insert(3, responses[0])
    items.insert(40, responses[1])
    return items + responses[2:]


def write_run(directory, items, log_lines=None, finish="idle", delay_us=0):
    with open(os.path.join(directory, "received.hex"), "w", encoding="ascii") as handle:
        for item in items:
            handle.write("".join(f"{byte:02x}\n" for byte in item))
    with open(os.path.join(directory, "expected.json"), encoding="ascii") as handle:
        expected = json.load(handle)
    for camera in expected["cameras"]:
        index = camera["index"]
        with open(os.path.join(directory, f"camera{index}.log"), "w", encoding="ascii") as handle:
            for number, (sof, eof) in enumerate(zip(camera["sof_cycles"], camera["eof_cycles"])):
                handle.write(f"mark {index} {number} 0 {mark_ps(index, sof)} 1\n")
                handle.write(f"mark {index} {number} 1 {mark_ps(index, eof)} 1\n")
            handle.write(f"end {index} {camera['cycles']} 0\n")

    # No I2C transfer and no host timing in these runs
    for name in ("host.log", "i2c0.log", "i2c1.log"):
        with open(os.path.join(directory, name), "w", encoding="ascii") as handle:
            handle.write("end\n")
    with open(os.path.join(directory, "expected.json"), encoding="ascii") as handle:
        expected = json.load(handle)
    with open(os.path.join(directory, "sim.log"), "w", encoding="ascii") as handle:
        handle.write(f"event engine_release {ENGINE_RELEASE_PS}\n")
        # Each frame-end record, and all before it, arrives 20 us after its frame ends
        arrivals = []
        total = 0
        for item in items:
            total += len(item)
            if item[0] == records.FRAME_END_TYPE and len(item) == records.RECORD_BYTES:
                camera = next(c for c in expected["cameras"] if c["index"] == item[1])
                number = min(struct.unpack_from("<H", item, 2)[0], len(camera["eof_cycles"]) - 1)
                arrivals.append((mark_ps(item[1], camera["eof_cycles"][number]) +
                                 (20 + delay_us) * 1_000_000, total))
        arrivals.append((max(a for a, _ in arrivals), total))
        for step in range(1, 1200):
            moment = step * 10_000_000
            count = max([c for a, c in arrivals if a <= moment], default=0)
            handle.write(f"event bytes {moment} {count}\n")
        for line in log_lines or []:
            handle.write(line + "\n")
        if finish:
            handle.write(f"tb_top: finished 6000000000 {finish}\n")
    write_job_log(directory, items)
    write_arbitration_log(directory)


def write_arbitration_log(directory, contested=12, violations=0, burst_violations=0, held=2, both=1,
                          units=("merger", "stager")):
    with open(os.path.join(directory, "arbitration.log"), "w", encoding="ascii") as handle:
        handle.write("monitor arbitration\n")
        if "merger" in units:
            handle.write(f"merger 40 contested {contested} violations {violations} held {held}"
                         + ("" if both is None else f" both {both}") + "\n")
        if "stager" in units:
            handle.write(f"stager 30 contested 5 violations {burst_violations} held 0\n")
        handle.write("end 6000000000\n")


def write_job_log(directory, items, extra=0, resets=()):
    """Job monitor totals of a design that loses no job without a count."""
    passed = collections.Counter()
    expired = collections.Counter()
    destroyed = collections.Counter()
    for item in items:
        if item[0] == records.KEYPOINT_TYPE:
            passed[item[1] & 3] += 1
        elif item[0] == records.FRAME_END_TYPE and len(item) == records.RECORD_BYTES:
            expired[item[1]] += struct.unpack_from("<H", item, records.HEADER_BYTES + 20)[0]
            passed[item[1]] += struct.unpack_from("<H", item, records.HEADER_BYTES + 24)[0]
            destroyed[item[1]] += struct.unpack_from("<H", item, records.HEADER_BYTES + 36)[0]
    with open(os.path.join(directory, "jobs.log"), "w", encoding="ascii") as handle:
        handle.write("monitor jobs\n")
        for domain, start_us, counts in resets:
            handle.write(f"reset {domain} {int(start_us * 1e6)} {int((start_us + 20.0) * 1e6)} "
                         + " ".join(str(count) for count in counts) + "\n")
        for camera in range(4):
            written = passed[camera] + expired[camera] + destroyed[camera] + (extra if camera == 0 else 0)
            handle.write(f"jobs {camera} {written} {passed[camera]} {expired[camera]} {destroyed[camera]} 0\n")
        handle.write("end 6000000000\n")


def judge(directory):
    board = scoreboard.Scoreboard(directory)
    report = board.run()
    return report


# =============================================================================
# Clean run passes
# =============================================================================

def test_clean_run_passes(run_directory):
    write_run(run_directory, clean_items(run_directory))
    report = judge(run_directory)
    assert report.failed == 0, "\n".join(report.lines)
    assert report.passed > 50


# =============================================================================
# Planted faults
# =============================================================================

def find(items, kind, nth=0):
    code = {"keypoint": records.KEYPOINT_TYPE, "frame_end": records.FRAME_END_TYPE, "response": 0x52}[kind]
    positions = [i for i, item in enumerate(items) if item[0] == code]
    return positions[nth]


def flip_descriptor(items):
    spot = find(items, "keypoint", 5)
    item = bytearray(items[spot])
    item[60] ^= 0x01
    items[spot] = bytes(item)


def drop_keypoint(items):
    del items[find(items, "keypoint", 7)]


def keypoint_after_end(items):
    spot = find(items, "keypoint", 0)
    record = items.pop(spot)
    camera, counter = record[1] & 3, struct.unpack_from("<H", record, 2)[0]
    for position, item in enumerate(items):
        if item[0] == records.FRAME_END_TYPE and item[1] == camera and struct.unpack_from("<H", item, 2)[0] == counter:
            items.insert(position + 1, record)
            return


def response_inside_record(items):
    spot = find(items, "keypoint", 2)
    response = items.pop(find(items, "response", 0))
    record = items[spot]
    items[spot:spot + 1] = [record[:72] + response + record[72:]]


def wrong_read_data(items):
    spot = find(items, "response", 0)
    item = bytearray(items[spot])
    item[4] ^= 0x10
    items[spot] = bytes(item)


def missing_response(items):
    del items[find(items, "response", 1)]


def duplicate_keypoint(items):
    spot = find(items, "keypoint", 3)
    items.insert(spot, items[spot])


def late_timestamp(items):
    spot = find(items, "frame_end", 0)
    item = bytearray(items[spot])
    value = struct.unpack_from("<I", item, records.HEADER_BYTES + 4)[0]
    struct.pack_into("<I", item, records.HEADER_BYTES + 4, value + 50)
    items[spot] = bytes(item)


def invented_frame(items):
    spot = find(items, "frame_end", 0)
    item = bytearray(items[spot])
    struct.pack_into("<H", item, 2, 7)
    struct.pack_into("<I", item, records.HEADER_BYTES, 7)
    struct.pack_into("<I", item, records.HEADER_BYTES + 4, 99_000)
    items.append(bytes(item))


def wrong_counter(items):
    for position, item in enumerate(items):
        if item[0] in (records.FRAME_END_TYPE, records.KEYPOINT_TYPE) and item[1] & 3 == 0 and \
                struct.unpack_from("<H", item, 2)[0] == 1:
            changed = bytearray(item)
            struct.pack_into("<H", changed, 2, 2)
            if item[0] == records.FRAME_END_TYPE:
                struct.pack_into("<I", changed, records.HEADER_BYTES, 2)
            items[position] = bytes(changed)


def wrong_kept_count(items):
    spot = find(items, "frame_end", 1)
    item = bytearray(items[spot])
    kept = struct.unpack_from("<H", item, records.HEADER_BYTES + 14)[0]
    struct.pack_into("<H", item, records.HEADER_BYTES + 14, kept + 1)
    items[spot] = bytes(item)


def missing_abort_flag(items):
    for position, item in enumerate(items):
        if item[0] == records.FRAME_END_TYPE and struct.unpack_from("<H", item, records.HEADER_BYTES + 28)[0]:
            changed = bytearray(item)
            struct.pack_into("<H", changed, records.HEADER_BYTES + 28, 0x02)
            items[position] = bytes(changed)


def garbage_byte(items):
    items.insert(find(items, "frame_end", 1), b"\x00")


def missing_frame(items):
    end = find(items, "frame_end", 2)
    camera, counter = items[end][1], struct.unpack_from("<H", items[end], 2)[0]
    items[:] = [item for item in items if not (item[0] in (records.FRAME_END_TYPE, records.KEYPOINT_TYPE)
                                              and item[1] & 3 == camera and
                                              struct.unpack_from("<H", item, 2)[0] == counter)]


PLANTED = [flip_descriptor, drop_keypoint, keypoint_after_end, response_inside_record, wrong_read_data,
           missing_response, duplicate_keypoint, late_timestamp, invented_frame, wrong_counter,
           wrong_kept_count, missing_abort_flag, garbage_byte, missing_frame]


@pytest.mark.parametrize("plant", PLANTED, ids=[p.__name__ for p in PLANTED])
def test_planted_stream_fault_fails(run_directory, plant):
    items = clean_items(run_directory)
    plant(items)
    write_run(run_directory, items)
    report = judge(run_directory)
    assert report.failed > 0, f"{plant.__name__} was not caught"


@pytest.mark.parametrize("log_lines,finish", [(["ERROR 5 ns hyperram_device: CS# rose inside the command"], "idle"),
                                              ([], None), ([], "timeout"),
                                              (["%Error: tb_top.sv:1: assertion"], "idle")],
                         ids=["model error", "crash", "timeout", "verilator error"])
def test_planted_log_fault_fails(run_directory, log_lines, finish):
    write_run(run_directory, clean_items(run_directory), log_lines, finish)
    assert judge(run_directory).failed > 0


def test_late_last_record_fails(run_directory):
    write_run(run_directory, clean_items(run_directory), delay_us=2000)
    assert judge(run_directory).failed > 0


def test_missing_camera_log_fails(run_directory):
    write_run(run_directory, clean_items(run_directory))
    os.remove(os.path.join(run_directory, "camera1.log"))
    assert judge(run_directory).failed > 0


def test_missing_stream_fails(run_directory):
    write_run(run_directory, clean_items(run_directory))
    os.remove(os.path.join(run_directory, "received.hex"))
    assert judge(run_directory).failed > 0


# =============================================================================
# Aborted frames, frames lost to a late fault and counter steps
# =============================================================================

def aborted_end(items):
    """Position of the frame-end record with error flags, and its fields."""
    for position, item in enumerate(items):
        if item[0] == records.FRAME_END_TYPE and struct.unpack_from("<H", item, records.HEADER_BYTES + 28)[0]:
            return position, records.unpack(item)
    raise AssertionError("no aborted frame in the run")


def set_counts(items, position, **counts):
    offsets = dict(kept=14, lost=22, passed=30, eof_timestamp=8)
    item = bytearray(items[position])
    for name, value in counts.items():
        width = "<I" if name == "eof_timestamp" else "<H"
        struct.pack_into(width, item, records.HEADER_BYTES + offsets[name], value)
    items[position] = bytes(item)


def lost_not_counted(items):
    position, end = aborted_end(items)
    set_counts(items, position, lost=0, passed=end["passed"] + end["lost"])


def kept_inside_an_interval(items):
    position, end = aborted_end(items)
    set_counts(items, position, kept=end["kept"] - 1, lost=end["lost"] - 1)


def abort_stamped_late(items):
    position, end = aborted_end(items)
    set_counts(items, position, eof_timestamp=end["eof_timestamp"] + 200)


def released_keypoint_missing(items):
    position, end = aborted_end(items)
    camera, counter = end["camera"], end["frame_counter"]
    for spot, item in enumerate(items[:position]):
        if item[0] == records.KEYPOINT_TYPE and item[1] & 3 == camera and \
                struct.unpack_from("<H", item, 2)[0] == counter:
            del items[spot]
            set_counts(items, position - 1, passed=end["passed"] - 1, lost=end["lost"] + 1)
            return
    raise AssertionError("the aborted frame has no keypoint record")


def waiting_keypoint_delivered(items, directory):
    position, end = aborted_end(items)
    with open(os.path.join(directory, "expected.json"), encoding="ascii") as handle:
        expected = json.load(handle)
    camera = next(c for c in expected["cameras"] if c["index"] == end["camera"])
    image = camera["images"][next(f["frame"] for f in camera["faults"])]
    model = scoreboard.Model(scoreboard.params.Variant("tracking", height=104), scoreboard.params.Config())
    keypoints, _, result = model.frame(image, end["camera"])
    waiting = min(k.index for k in result.kept if k.index < end["kept"] and k.release > 60)
    items.insert(position, scoreboard.with_counter(keypoints[waiting], end["frame_counter"]))
    set_counts(items, position + 1, passed=end["passed"] + 1, lost=end["lost"] - 1)


ABORT_PLANTS = [lost_not_counted, kept_inside_an_interval, abort_stamped_late, released_keypoint_missing]


@pytest.mark.parametrize("plant", ABORT_PLANTS, ids=[p.__name__ for p in ABORT_PLANTS])
def test_planted_abort_fault_fails(run_directory, plant):
    items = clean_items(run_directory)
    plant(items)
    write_run(run_directory, items)
    assert judge(run_directory).failed > 0, f"{plant.__name__} was not caught"


def test_waiting_keypoint_delivered_fails(run_directory):
    items = clean_items(run_directory)
    waiting_keypoint_delivered(items, run_directory)
    write_run(run_directory, items)
    assert judge(run_directory).failed > 0


def test_late_fault_run_passes(late_directory):
    write_run(late_directory, clean_items(late_directory))
    report = judge(late_directory)
    assert report.failed == 0, "\n".join(report.lines)


def test_frame_before_lock_returns_fails(late_directory):
    items = clean_items(late_directory)
    with open(os.path.join(late_directory, "expected.json"), encoding="ascii") as handle:
        expected = json.load(handle)
    camera = expected["cameras"][1]
    model = scoreboard.Model(scoreboard.params.Variant("tracking", height=104), scoreboard.params.Config())
    keypoints, end, _ = model.frame(camera["images"][1], 1)
    sof = (mark_ps(1, camera["sof_cycles"][1]) - ENGINE_RELEASE_PS) // 1_000_000
    eof = (mark_ps(1, camera["eof_cycles"][1]) - ENGINE_RELEASE_PS) // 1_000_000
    end = bytearray(scoreboard.with_counter(end, 1))
    struct.pack_into("<II", end, records.HEADER_BYTES + 4, sof, eof)
    items += [scoreboard.with_counter(keypoints[k], 1) for k in sorted(keypoints)] + [bytes(end)]
    write_run(late_directory, items)
    assert judge(late_directory).failed > 0


def test_wrong_counter_step_fails(late_directory):
    items = clean_items(late_directory)
    spot = find(items, "response", 1)
    response = bytearray(items[spot])
    struct.pack_into("<I", response, 4, struct.unpack_from("<I", response, 4)[0] + 2)
    items[spot] = bytes(response)
    write_run(late_directory, items)
    assert judge(late_directory).failed > 0


def test_missing_boundary_keypoints_fail(run_directory):
    path = os.path.join(run_directory, "expected.json")
    with open(path, encoding="ascii") as handle:
        expected = json.load(handle)
    write_run(run_directory, clean_items(run_directory))
    try:
        with open(path, "w", encoding="ascii") as handle:
            json.dump(dict(expected, require_boundary_keypoints=1000), handle)
        assert judge(run_directory).failed > 0
    finally:
        with open(path, "w", encoding="ascii") as handle:
            json.dump(expected, handle)


def test_boundary_scene_fills_both_sides():
    from kpa import frame, render
    for variant, width in (("tracking", 640), ("mapping", 1280)):
        image = render.render_scene("boundary", 1, width, 104)
        kept = frame.process_frame(image, variant, 0).kept
        below = [k for k in kept if k.label % 8 == 8 - (1 << k.octave)]
        above = [k for k in kept if k.label % 8 == 0]
        assert len(below) >= 8 and len(above) >= 8
        assert {k.octave for k in below} >= {0, 1} and {k.octave for k in above} >= {0, 1}


# =============================================================================
# Frames without a frame-end record after domain resets
# =============================================================================

def lost_frame_board(directory, changes, orphans=2):
    """Three frame-end records of camera 0 around an engine and a descriptor reset."""
    board = scoreboard.Scoreboard(directory)
    board.expected["resets"] = [dict(domain="engine"), dict(domain="descriptor")]
    board.resets = [dict(domain="camera0", start_us=400.0, end_us=415.0, bytes_at_start=0),
                    dict(domain="engine", start_us=3000.0, end_us=3020.0, bytes_at_start=288),
                    dict(domain="descriptor", start_us=8000.0, end_us=8020.0, bytes_at_start=432)]
    board.timeline = [(2600.0, 144), (5000.0, 288), (9800.0, 432)]

    # Frame 1 is cut by the engine reset, frame 3 gets its record after the descriptor reset
    rows = [dict(number=0, counter=0, start=0, lost=0, flags=0, sof=500.0),
            dict(number=2, counter=0, start=2, lost=1, flags=scoreboard.FLAG_COUNTER_RESTART, sof=5300.0,
                 passed=2),
            dict(number=3, counter=1, start=3, lost=0, flags=scoreboard.FLAG_DESCRIPTOR_SINCE, sof=7700.0,
                 kept=2, destroyed=2)]
    for row, change in zip(rows, changes):
        row.update(change)
    received = []
    for position, row in enumerate(rows):
        raw = bytearray(records.pack_frame_end(camera=0, frame_counter=row["counter"], kept=row.get("kept", 0),
                                               passed=row.get("passed", 0)))
        struct.pack_into("<HHH", raw, records.HEADER_BYTES + 32, row["lost"], row["start"], row.get("destroyed", 0))
        struct.pack_into("<H", raw, records.HEADER_BYTES + 28, row["flags"])
        end = dict(records.unpack(bytes(raw[:records.HEADER_BYTES + 32]) + bytes(96)), errors=row["flags"])
        frame = scoreboard.CameraFrame(0, row["number"], "", sof_us=row["sof"], eof_us=row["sof"] + 2100.0)
        received.append(scoreboard.ReceivedFrame(0, row["counter"], 144 * position, end, bytes(raw), {}, 0,
                                                 matched=frame))
    board.received = {0: received}
    board.items = [scoreboard.Item("frame_end", r.offset, r.raw) for r in received]

    # Keypoint records of frame 1, which the engine reset left without its record
    board.orphans = {}
    for index in range(orphans):
        item = scoreboard.Item("keypoint", 10 + index, bytes([records.KEYPOINT_TYPE, 0, 1, 0]) + bytes(139) + b"\1")
        board.items.append(item)
        board.orphans.setdefault((0, 0, 1), {})[index] = item
    board.items.sort(key=lambda item: item.offset)
    board.frames = {0: [r.matched for r in received]}
    board.frames[0].insert(1, scoreboard.CameraFrame(0, 1, "", sof_us=2900.0, eof_us=5000.0))
    board.summary["cameras"] = {}
    board.check_lost_frames()
    board.check_job_balance()
    return board.report


def test_lost_frames_clean_sequence_passes(run_directory):
    report = lost_frame_board(run_directory, [{}, {}, {}])
    assert report.failed == 0 and report.passed > 5, "\n".join(report.lines)


LOST_FRAME_PLANTS = {
    "lost frame not counted": [{}, dict(lost=0), {}],
    "start number repeated": [{}, {}, dict(start=2)],
    "restart flag missing": [{}, dict(flags=0), {}],
    "restart flag without a reset": [{}, {}, dict(flags=scoreboard.FLAG_COUNTER_RESTART |
                                                   scoreboard.FLAG_DESCRIPTOR_SINCE)],
    "descriptor flag missing": [{}, {}, dict(flags=0)],
    "more lost than sent": [{}, dict(lost=3, start=4), dict(start=5)],
    "kept keypoint without a count": [{}, {}, dict(kept=3)],
    "jobs destroyed without a kept keypoint": [{}, {}, dict(destroyed=3)],
    "frame lost with fewer jobs than its records": [{}, dict(kept=1), {}],
    "keypoint record lost without a count": [dict(kept=1, passed=1), {}, {}],
    "frame in progress at the engine reset not counted": [{}, dict(lost=0, start=1), dict(start=2)],
    "frame lost after a camera reset": [dict(lost=1), {}, {}],
}


@pytest.mark.parametrize("changes", LOST_FRAME_PLANTS.values(), ids=LOST_FRAME_PLANTS.keys())
def test_planted_lost_frame_fault_fails(run_directory, changes):
    assert lost_frame_board(run_directory, changes).failed > 0


# =============================================================================
# Keypoint jobs written against the record stream
# =============================================================================

def job_board(tmp_path, run_directory, destroyed=2, extra=0, ring_frames=0, monitor=True, required=(),
              monitor_destroyed=2, probes=True, exact=False, unfinished=False):
    """Camera 0 with four keypoint records and two frame-end records around a descriptor reset."""
    shutil.copy(os.path.join(run_directory, "expected.json"), tmp_path)
    board = scoreboard.Scoreboard(str(tmp_path))
    board.expected["require_jobs_destroyed"] = list(required)
    board.expected["require_exact_jobs"] = exact
    board.probes = probes
    board.resets = [dict(domain="descriptor", start_us=3000.0, end_us=3020.0, bytes_at_start=4 * 144)]

    # Frame 0 passes three records, frame 1 one of its three kept and loses two to the reset
    stream = []
    for index in range(3):
        stream.append(bytes([records.KEYPOINT_TYPE, 0, 0, 0, index]) + bytes(138) + b"\1")
    stream.append(records.pack_frame_end(camera=0, frame_counter=0, kept=3, passed=3))
    stream.append(bytes([records.KEYPOINT_TYPE, 0, 1, 0, 0]) + bytes(138) + b"\1")
    end = bytearray(records.pack_frame_end(camera=0, frame_counter=1, kept=3, passed=1, ring_frames_dropped=ring_frames,
                                           errors=scoreboard.FLAG_CORE_RESET))
    struct.pack_into("<H", end, records.HEADER_BYTES + 36, destroyed)
    stream.append(bytes(end))
    board.items = [scoreboard.Item("keypoint" if data[0] == records.KEYPOINT_TYPE else "frame_end", 144 * k, data)
                   for k, data in enumerate(stream)]
    board.data = b"".join(stream)

    board.received = {0: []}
    board.frames = {0: []}
    for number, item in enumerate(i for i in board.items if i.kind == "frame_end"):
        end = dict(records.unpack(item.data[:records.HEADER_BYTES + 32] + bytes(96)))
        received = scoreboard.ReceivedFrame(0, number, item.offset, end, item.data, {}, 0)
        board.received[0].append(received)
        board.frames[0].append(scoreboard.CameraFrame(0, number, "", received=received))
    if unfinished:
        board.frames[0].append(scoreboard.CameraFrame(0, 2, ""))
    board.orphans = {}
    if monitor:
        write_job_log(str(tmp_path), stream, extra=extra,
                      resets=[("descriptor", 3000.0, [monitor_destroyed, 0, 0, 0])])
    board.check_job_balance()
    board.check_job_conservation()
    return board.report


def test_jobs_written_match_the_record_stream(tmp_path, run_directory):
    report = job_board(tmp_path, run_directory, required=["descriptor"])
    assert report.failed == 0 and report.passed >= 5, "\n".join(report.lines)


JOB_PLANTS = {
    "jobs destroyed not counted": (dict(destroyed=0, extra=2), "keypoint jobs written into the job FIFO"),
    "job written and never counted": (dict(extra=1), "keypoint jobs written into the job FIFO"),
    "destroyed jobs counted twice": (dict(destroyed=4, extra=2), "the job monitor saw 2 destroyed"),
    "monitor log missing": (dict(monitor=False), "job monitor log exists"),
    "reset destroys no job": (dict(required=["descriptor"], monitor_destroyed=0), "keypoint jobs in flight"),
    "required reset never made": (dict(required=["engine"]), "engine resets destroy [] keypoint jobs"),
}


@pytest.mark.parametrize("plant, message", JOB_PLANTS.values(), ids=JOB_PLANTS.keys())
def test_planted_job_count_fault_fails(tmp_path, run_directory, plant, message):
    report = job_board(tmp_path, run_directory, **plant)
    assert any(line.startswith("  FAIL") and message in line for line in report.lines), "\n".join(report.lines)


def test_jobs_written_checked_exactly_after_a_ring_drop(tmp_path, run_directory):
    report = job_board(tmp_path, run_directory, ring_frames=1)
    assert report.failed == 0, "\n".join(report.lines)
    assert any("the ring dropped 1 of its frame-end records, and later records carry their counts" in line
               for line in report.lines)


@pytest.mark.parametrize("extra", [5, -1])
def test_jobs_miscounted_fail_after_a_ring_drop(tmp_path, run_directory, extra):
    report = job_board(tmp_path, run_directory, ring_frames=1, extra=extra)
    assert any(line.startswith("  FAIL") and "keypoint jobs written into the job FIFO equal" in line
               for line in report.lines), "\n".join(report.lines)


def test_jobs_required_exact_fail_when_only_bounded(tmp_path, run_directory):
    report = job_board(tmp_path, run_directory, unfinished=True)
    assert report.failed == 0 and any("not checked for equality" in line for line in report.lines)
    report = job_board(tmp_path, run_directory, unfinished=True, exact=True)
    assert any(line.startswith("  FAIL") and "checked for equality, as the scenario requires" in line
               for line in report.lines), "\n".join(report.lines)


def test_jobs_written_skipped_with_a_note_on_the_netlist(tmp_path, run_directory):
    report = job_board(tmp_path, run_directory, monitor=False, probes=False)
    assert report.failed == 0, "\n".join(report.lines)
    assert any("the netlist model has no job monitor" in line for line in report.lines)


# =============================================================================
# Ring reset flag after a HyperRAM reset
# =============================================================================

def ring_flag_report(tmp_path, flags=scoreboard.FLAG_RING_RESET, ring_frames=2, stall=None, sent_after=True,
                     received=True):
    """Camera 0 with one frame-end record before and one after a HyperRAM reset at 6000 us."""
    board = sync_board(tmp_path, [], [(0.0, 0, 0xF)], resets=[("hyperram", 6000.0, 6030.0)])
    board.resets[0]["bytes_at_start"] = 1000
    board.expected["stalls"] = [stall] if stall else []
    board.timeline = [(5000.0, 500), (7800.0, 2000)]
    board.bridge_cuts = {}
    planned = [scoreboard.CameraFrame(0, 0, "", sof_us=540.0, eof_us=2610.0),
               scoreboard.CameraFrame(0, 1, "", sof_us=6540.0 if sent_after else 5540.0, eof_us=7610.0)]
    board.frames = {0: planned}
    board.received = {0: []}
    for number, offset, errors, dropped in ((0, 0, 0, 0), (1, 1500, flags, ring_frames))[:1 + received]:
        end = dict(frame_counter=number, errors=errors, ring_frames_dropped=dropped)
        board.received[0].append(scoreboard.ReceivedFrame(0, number, offset, end, b"", {}, 0, matched=planned[number]))
    board.check_ring_reset_flags()
    return board.report


def test_ring_reset_flag_after_destroyed_records_passes(tmp_path):
    report = ring_flag_report(tmp_path)
    assert report.failed == 0 and report.passed == 1, "\n".join(report.lines)


def test_ring_reset_flag_left_unchecked_when_a_stall_refills_the_ring(tmp_path):
    report = ring_flag_report(tmp_path, flags=0, stall=(6500.0, 7000.0))
    assert report.failed == 0 and any("not checked for the ring reset flag" in line for line in report.lines)


RING_FLAG_PLANTS = {
    "flag missing after destroyed frame-end records": (dict(flags=0), "has the ring reset flag"),
    "flag missing": (dict(flags=0, ring_frames=0), "has the ring reset flag"),
    "no record after the reset": (dict(received=False), "none arrived, and the camera started no frame"),
}


@pytest.mark.parametrize("plant, message", RING_FLAG_PLANTS.values(), ids=RING_FLAG_PLANTS.keys())
def test_planted_ring_reset_flag_fault_fails(tmp_path, plant, message):
    report = ring_flag_report(tmp_path, **plant)
    assert any(line.startswith("  FAIL") and message in line for line in report.lines), "\n".join(report.lines)


# =============================================================================
# Bridge reset inside a record
# =============================================================================

def bridge_cut_run(tmp_path, run_directory, unit="keypoint", taken=60, completion="zeros", counted=1):
    """A bridge reset after taken bytes of a record or response, and RECORDS_CUT read after it."""
    shutil.copy(os.path.join(run_directory, "expected.json"), tmp_path)
    path = os.path.join(tmp_path, "expected.json")
    with open(path, encoding="ascii") as handle:
        expected = json.load(handle)
    expected["commands"].append(dict(tag=2, at_us=5000.0, op="read", address=scoreboard.RECORDS_CUT_ADDRESS, data=0,
                                     expect=None, note="RECORDS_CUT after bridge", status=0, length=8))
    with open(path, "w", encoding="ascii") as handle:
        json.dump(expected, handle)
    items = clean_items(str(tmp_path))

    # The reset comes while the frame of the cut record is being sent, or
    # just after the command of the cut response
    if unit == "response":
        spot = find(items, unit, 1)
        at_ps = int((expected["commands"][1]["at_us"] + 2.0) * 1e6)
    else:
        spot = find(items, unit, 12)
        camera = next(c for c in expected["cameras"] if c["index"] == items[spot][1] & 3)
        counter = struct.unpack_from("<H", items[spot], 2)[0]
        at_ps = mark_ps(camera["index"], camera["eof_cycles"][counter]) + 15_000_000
    record = items[spot]
    start = sum(len(item) for item in items[:spot])
    if completion == "zeros":
        items[spot] = record[:taken] + bytes(len(record) - taken)
    elif completion == "truncated":
        items[spot] = record[:taken]
    elif completion == "false prefix":
        items[spot] = record[:taken - 1] + bytes([record[taken - 1] ^ 0x10]) + bytes(len(record) - taken)
    response = bytearray(items[-1])
    struct.pack_into("<I", response, 4, counted)
    items[-1] = bytes(response)

    write_run(str(tmp_path), items, [f"event reset bridge assert {at_ps} {start + taken}",
                                     f"event reset bridge release {at_ps + 20_000_000} {start + taken}"])
    with open(os.path.join(tmp_path, "host.log"), "w", encoding="ascii") as handle:
        handle.write(f"taken {len(expected['commands']) - 1} 5000200000 {sum(len(item) for item in items[:-1])}\n")
        handle.write("end\n")
    return scoreboard.Scoreboard(str(tmp_path), verbose=True).run()


def test_bridge_cut_completed_with_zeros_passes(tmp_path, run_directory):
    report = bridge_cut_run(tmp_path, run_directory)
    assert report.failed == 0, "\n".join(report.lines)
    assert any("keypoint cut by a bridge reset after 60 bytes is completed" in line for line in report.lines)


def test_bridge_cut_response_passes_uncounted(tmp_path, run_directory):
    report = bridge_cut_run(tmp_path, run_directory, unit="response", taken=6, counted=0)
    assert report.failed == 0, "\n".join(report.lines)
    assert any("response cut by a bridge reset after 6 bytes, taken as lost" in line for line in report.lines)


BRIDGE_CUT_PLANTS = {
    "record truncated": (dict(completion="truncated"), "unknown item type"),
    "record whole": (dict(completion="whole"), "is completed with zero bytes"),
    "byte before the reset changed": (dict(completion="false prefix"), "begins a model keypoint record"),
    "record not counted": (dict(counted=0), "RECORDS_CUT read at 5000.0 us"),
    "record counted twice": (dict(counted=2), "RECORDS_CUT read at 5000.0 us"),
    "response counted": (dict(unit="response", taken=6, counted=1), "RECORDS_CUT read at 5000.0 us"),
}


@pytest.mark.parametrize("plant, message", BRIDGE_CUT_PLANTS.values(), ids=BRIDGE_CUT_PLANTS.keys())
def test_planted_bridge_cut_fault_fails(tmp_path, run_directory, plant, message):
    report = bridge_cut_run(tmp_path, run_directory, **plant)
    assert any(line.startswith("  FAIL") and message in line for line in report.lines), "\n".join(report.lines)


# =============================================================================
# Triggers, camera reset pins, sensor buses, window reads and the ring
# =============================================================================

def sync_board(tmp_path, commands, pins, resets=(), finish_us=7000.0, transfers=None, items=None):
    """A scoreboard holding only commands, their host times and pin changes.

    Each command is (at_us, op, address, data, status), taken 0.2 us after
    it is sent and answered 0.3 us later.
    """
    directory = str(tmp_path)
    board = scoreboard.Scoreboard.__new__(scoreboard.Scoreboard)
    board.directory = directory
    board.report = scoreboard.Report(True)
    board.summary = {"cameras": {}}
    board.expected = dict(variant="tracking", commands=[], stalls=[], frame_sync=dict(triggered=False))
    board.engine_starts = [17.795] + [end for _, _, end in resets]
    board.resets = [dict(domain=domain, start_us=start, end_us=end, bytes_at_start=0)
                    for domain, start, end in resets]
    board.finish = (int(finish_us * 1e6), "idle")
    board.frames = {}
    board.received = {}
    board.results = None
    board.responses = []
    host = []
    for index, (at_us, op, address, data, status) in enumerate(commands):
        board.expected["commands"].append(dict(tag=index, at_us=at_us, op=op, address=address, data=data,
                                               expect=None, note="", status=status, length=8))
        raw = bytes([0x52, index]) + struct.pack("<HIB", address, data, status) + bytes(7)
        board.responses.append(scoreboard.Item("response", 16 * index, raw))
        host.append(f"taken {index} {int((at_us + 0.2) * 1e6)} {16 * index}")
        host.append(f"response {int((at_us + 0.5) * 1e6)} {16 * index}")
    board.items = items if items is not None else list(board.responses)
    with open(os.path.join(directory, "host.log"), "w", encoding="ascii") as handle:
        handle.write("\n".join(host + ["end 0 0 0 0 0"]) + "\n")
    with open(os.path.join(directory, "pins.log"), "w", encoding="ascii") as handle:
        for time_us, triggers, resets_n in pins:
            handle.write(f"pins {int(round(time_us * 1e6))} {triggers:04b} {resets_n:04b}\n")
        handle.write(f"end {int(finish_us * 1e6)}\n")
    for side in (0, 1):
        with open(os.path.join(directory, f"i2c{side}.log"), "w", encoding="ascii") as handle:
            handle.write("".join(line + "\n" for line in (transfers or {}).get(side, [])) + "end 0\n")
    return board


TRIGGER_COMMANDS = [
    (40.0, "write", 0x01C, 2500, 0),
    (520.0, "write", 0x104, 1, 0),
    (1000.0, "write", 0x010, 0xB, 0),
    (3400.0, "write", 0x024, 0x2, 0),
    (6500.0, "write", 0x020, 0, 0),
]


def trigger_pins(width=10.0, t2=5520.805, t1_mask=0xB, extra=None, reset_low=True, skip_t2=False):
    pulses = [(18.805, 0xF), (520.805, 0xF), (3020.805, t1_mask)]
    if not skip_t2:
        pulses.append((t2, 0xB))
    if extra is not None:
        pulses.append(extra)
    edges = [(0.005, None, 0xF)] + [(3400.325, None, 0xD)] * reset_low
    for start, mask in pulses:
        edges += [(start, mask, None), (start + width, 0, None)]
    changes = [(0.0, 0, 0)]
    triggers, resets_n = 0, 0
    for time_us, mask, level in sorted(edges, key=lambda e: e[0]):
        triggers = triggers if mask is None else mask
        resets_n = resets_n if level is None else level
        changes.append((time_us, triggers, resets_n))
    return changes


def trigger_report(tmp_path, pins, commands=TRIGGER_COMMANDS, resets=(), finish_us=7000.0):
    board = sync_board(tmp_path, commands, pins, resets, finish_us)
    board.expected["frame_sync"] = dict(triggered=False, minimum_us=0.0)
    board.check_frame_sync()
    return board.report


def test_trigger_sequence_passes(tmp_path):
    report = trigger_report(tmp_path, trigger_pins())
    assert report.failed == 0 and report.passed > 30, "\n".join(report.lines)


TRIGGER_PLANTS = {
    "width 11 us": dict(width=11.0),
    "period 2501 us": dict(t2=5521.805),
    "enable ignored": dict(t1_mask=0xF),
    "pulse without a cause": dict(extra=(4000.0, 0xF)),
    "missing periodic trigger": dict(skip_t2=True),
    "camera reset pin stays high": dict(reset_low=False),
}


@pytest.mark.parametrize("plant", TRIGGER_PLANTS.values(), ids=TRIGGER_PLANTS.keys())
def test_planted_trigger_fault_fails(tmp_path, plant):
    assert trigger_report(tmp_path, trigger_pins(**plant)).failed > 0


def test_trigger_after_run_clear_fails(tmp_path):
    pins = trigger_pins(extra=(8020.805, 0xF))
    assert trigger_report(tmp_path, pins, finish_us=9000.0).failed > 0


def test_trigger_in_engine_reset_fails(tmp_path):
    pins = trigger_pins(extra=(6010.0, 0xF))
    assert trigger_report(tmp_path, pins, resets=[("engine", 6000.0, 6050.0)]).failed > 0


def test_merged_trigger_command_passes_and_second_pulse_fails(tmp_path):
    commands = TRIGGER_COMMANDS + [(3025.0, "write", 0x104, 1, 0)]
    assert trigger_report(tmp_path, trigger_pins(), commands).failed == 0
    extra = trigger_report(tmp_path, trigger_pins(extra=(3031.0, 0xF)), commands)
    assert extra.failed > 0


def test_camera_reset_pin_low_in_engine_reset_fails(tmp_path):
    commands = TRIGGER_COMMANDS[:4]
    pins = trigger_pins()
    after = [(6000.0, 0, 0xF), (6050.8, 0xB, 0xF), (6051.0, 0xB, 0xD), (6060.8, 0, 0xD)]
    good = trigger_report(tmp_path, pins + after, commands, resets=[("engine", 6000.0, 6050.0)])
    assert good.failed == 0, "\n".join(good.lines)
    bad = trigger_report(tmp_path, pins + after[1:2], commands, resets=[("engine", 6000.0, 6050.0)])
    assert bad.failed > 0


I2C_WRITE = [
    (100.0, "write", 0x200, 0x30100636, 0),
    (100.0, "write", 0x204, 0xBEEF, 0),
    (100.0, "write", 0x208, 0x101, 0),
    (200.0, "write", 0x204, 0x1234, 0),
    (400.0, "write", 0x200, 0x301006B6, 0),
    (400.0, "write", 0x208, 0x101, 0),
    (600.0, "read", 0x204, 0xBEEF, 0),
]


def i2c_log(write_bytes=(0x6C, 0x30, 0x10, 0xBE, 0xEF), read_bytes=(0xBE, 0xEF), high_ns=1130,
            restart=True, after_nack=False):
    lines = ["start 101000000"]
    time_ps = 102_000_000
    for value in write_bytes:
        lines.append(f"byte {time_ps} {value} {0 if after_nack and value == 0x10 else 1}")
        time_ps += 25_000_000
    lines.append(f"stop 160000000 1420000 {high_ns * 1000}")
    lines.append("start 401000000")
    lines += [f"byte 402000000 {value} 1" for value in (0x6C, 0x30, 0x10)]
    if restart:
        lines.append("restart 450000000")
    lines.append("byte 460000000 109 1")
    lines += [f"byte {470_000_000 + k} {value} {int(k < len(read_bytes) - 1)}" for k, value in enumerate(read_bytes)]
    lines.append("stop 500000000 1420000 1130000")
    return {0: lines}


def i2c_report(tmp_path, commands=I2C_WRITE, **log):
    board = sync_board(tmp_path, commands, [(0.0, 0, 0xF)], transfers=i2c_log(**log))
    board.check_sensor_buses()
    return board.report


def test_sensor_bus_passes(tmp_path):
    report = i2c_report(tmp_path)
    assert report.failed == 0 and report.passed > 8, "\n".join(report.lines)


I2C_PLANTS = {
    "data bytes least significant first": dict(write_bytes=(0x6C, 0x30, 0x10, 0xEF, 0xBE)),
    "busy write taken": dict(write_bytes=(0x6C, 0x30, 0x10, 0x12, 0x34)),
    "no repeated start": dict(restart=False),
    "transfer goes on after a refused byte": dict(after_nack=True),
    "SCL high too short": dict(high_ns=900),
    "bytes read differ from DATA": dict(read_bytes=(0xBE, 0xEE)),
}


@pytest.mark.parametrize("plant", I2C_PLANTS.values(), ids=I2C_PLANTS.keys())
def test_planted_sensor_bus_fault_fails(tmp_path, plant):
    assert i2c_report(tmp_path, **plant).failed > 0


def test_sequences_follow_the_mailbox():
    write = scoreboard.i2c_sequence(0x30200336, 0x77)
    assert scoreboard.i2c_text(write) == "S 6C 30 20 77 P"
    read = scoreboard.i2c_sequence(0x00000CB6, 0)
    assert scoreboard.i2c_text(read) == "S 6D ??+ ??+ ??+ ??- P"


def window_report(tmp_path, timebase=500, records_sent=3, waited_records=1):
    commands = [(500.0, "read", 0x100, timebase, 0), (600.0, "read", 0x030, records_sent, 0)]
    board = sync_board(tmp_path, commands, [(0.0, 0, 0xF)])
    record = scoreboard.Item("keypoint", 0, bytes([records.KEYPOINT_TYPE]) + bytes(143))
    first, second = board.responses
    items = [record] * 3 + [scoreboard.Item("response", 3 * 144, first.data)]
    items += [record] * waited_records + [scoreboard.Item("response", (3 + waited_records) * 144 + 16, second.data)]
    offsets = []
    position = 0
    for item in items:
        offsets.append(scoreboard.Item(item.kind, position, item.data))
        position += len(item.data)
    board.items = offsets
    board.responses = [item for item in offsets if item.kind == "response"]
    with open(os.path.join(board.directory, "host.log"), "w", encoding="ascii") as handle:
        handle.write(f"taken 0 500200000 {3 * 144}\nresponse 500500000 {3 * 144}\n")
        handle.write(f"taken 1 600200000 {3 * 144 + 16}\nresponse 600500000 {board.responses[1].offset}\n")
    board.check_window_reads()
    return board.report


def test_window_reads_pass(tmp_path):
    report = window_report(tmp_path, timebase=482)
    assert report.failed == 0 and report.passed >= 3, "\n".join(report.lines)


@pytest.mark.parametrize("plant", [dict(timebase=490), dict(records_sent=5), dict(waited_records=2)],
                         ids=["TIMEBASE 8 us late", "RECORDS_SENT counts a record not sent", "response waits for two records"])
def test_planted_window_read_fault_fails(tmp_path, plant):
    plant.setdefault("timebase", 482)
    assert window_report(tmp_path, **plant).failed > 0


class CountModel:
    def __init__(self, counts):
        self.counts = counts

    def frame(self, image, camera):
        end = records.pack_frame_end(camera, 0, candidates=self.counts.get(image, 0), kept=self.counts.get(image, 0))
        return {index: b"" for index in range(self.counts[image])}, end, None


def ring_report(tmp_path, dropped=(10, 40), frames=(0, 1), window_total=50, kept_error=0, reset_used=None,
                frames_total=None):
    """Camera 0 sends three frames of 30 keypoints, frame 1 loses everything.

    With reset_used, a HyperRAM reset found that many records in the ring,
    and the window totals leave out what it destroyed.
    """
    commands = [(9000.0, "read", 0x304, window_total, 0)]
    if frames_total is not None:
        commands.append((9000.0, "read", 0x308, frames_total, 0))
    resets = [("hyperram", 3000.0, 3020.0)] if reset_used is not None else []
    board = sync_board(tmp_path, commands, [(0.0, 0, 0xF)], resets=resets)
    board.expected["ring"] = dict(slots=200, reserve=2, require_drops=True, require_frame_drops=True)
    with open(os.path.join(board.directory, "sim.log"), "w", encoding="ascii") as handle:
        handle.write("tb_top: ring 200 slots, reserve 2\n")
    if reset_used is not None:
        with open(os.path.join(board.directory, "training.log"), "w", encoding="ascii") as handle:
            handle.write(f"monitor training\nring 200 2\nready 216000000\nreset 3000000000 used {reset_used}\n"
                         f"ready 3230000000\nviolations 0\nend 9100000000\n")
    board.model = CountModel({"f0": 30, "f1": 30, "f2": 30})
    planned = [scoreboard.CameraFrame(0, number, f"f{number}") for number in range(3)]
    board.frames = {0: planned}
    board.orphans = {(0, 0, 1): {k: None for k in range(0)}}
    delivered = {0: 20, 2: 20}
    board.received = {0: []}
    for position, number in enumerate((0, 2)):
        end = dict(frame_counter=number, expired=0, lost=0, errors=0, ring_keypoints_dropped=dropped[position],
                   ring_frames_dropped=frames[position])
        raw = records.pack_frame_end(0, number, candidates=30, kept=30 + kept_error,
                                     ring_keypoints_dropped=dropped[position], ring_frames_dropped=frames[position])
        received = scoreboard.ReceivedFrame(0, number, 1000 * position, end, raw, {k: None for k in
                                            range(delivered[number])}, 0, matched=planned[number])
        planned[number].received = received
        board.received[0].append(received)
    host = []
    for index, response in enumerate(board.responses):
        board.responses[index] = scoreboard.Item("response", 5000 + 16 * index, response.data)
        host += [f"taken {index} 9000200000 0", f"response 9000500000 {5000 + 16 * index}"]
    with open(os.path.join(board.directory, "host.log"), "w", encoding="ascii") as handle:
        handle.write("\n".join(host) + "\n")
    board.check_ring_drops()
    return board.report


def test_ring_drop_counts_pass(tmp_path):
    report = ring_report(tmp_path)
    assert report.failed == 0 and report.passed > 6, "\n".join(report.lines)


@pytest.mark.parametrize("plant", [dict(dropped=(10, 39)), dict(frames=(0, 0)), dict(window_total=49),
                                   dict(kept_error=1)],
                         ids=["keypoint drop not counted", "frame-end drop not counted", "window total short",
                              "engine count differs"])
def test_planted_ring_count_fault_fails(tmp_path, plant):
    assert ring_report(tmp_path, **plant).failed > 0


def test_ring_records_destroyed_by_a_reset_pass(tmp_path):
    # 5 of the 51 records carried were destroyed, 4 of them in the ring
    report = ring_report(tmp_path, window_total=46, frames_total=0, reset_used=4)
    assert report.failed == 0 and any("destroyed by the HyperRAM resets: 4 keypoint and 1 frame-end" in line
                                      for line in report.lines), "\n".join(report.lines)


RESET_RING_PLANTS = {
    "more destroyed than held": (dict(window_total=20, frames_total=0, reset_used=4), "records destroyed by"),
    "fewer destroyed than held": (dict(window_total=50, frames_total=1, reset_used=4), "records destroyed by"),
    "window above the records": (dict(window_total=51, frames_total=1, reset_used=4), "within the 50"),
    "frame-end total not read": (dict(window_total=46, reset_used=4), "ring window drop totals read"),
}


@pytest.mark.parametrize("plant, message", RESET_RING_PLANTS.values(), ids=RESET_RING_PLANTS.keys())
def test_planted_destroyed_count_fault_fails(tmp_path, plant, message):
    report = ring_report(tmp_path, **plant)
    assert any(line.startswith("  FAIL") and message in line for line in report.lines), "\n".join(report.lines)


def core_status_report(tmp_path, kept_word=0x00A005F5):
    commands = [(2800.0, "read", 0x188, 0x00000695, 0), (2800.0, "read", 0x184, kept_word, 0),
                (2800.0, "read", 0x180, 0x00010000, 0), (2800.0, "read", 0x188, 0x00000695, 0)]
    board = sync_board(tmp_path, commands, [(0.0, 0, 0xF)])
    end = dict(frame_counter=0, candidates=1685, kept=160, dropped=1525, overflow=1, lost=0)
    board.frames = {0: []}
    board.received = {0: [scoreboard.ReceivedFrame(0, 0, 0, end, b"", {}, 0)]}
    board.check_core_status()
    return board.report


def test_core_status_words_pass_and_planted_fault_fails(tmp_path):
    good = core_status_report(tmp_path)
    assert good.failed == 0 and good.passed >= 2, "\n".join(good.lines)
    assert core_status_report(tmp_path, kept_word=0x009F05F5).failed > 0


def test_trigger_to_frame_start_fails_when_late(tmp_path):
    board = sync_board(tmp_path, TRIGGER_COMMANDS, trigger_pins())
    sync = dict(triggered=True, trigger_delay_us=20.0, segment_margin_us=0.667)
    entry = scoreboard.CameraFrame(0, 0, "f0", sof_us=541.5, eof_us=2600.0)
    board.frames = {0: [entry]}
    board.trigger_starts = {0: {0: 520.805}}
    events = [dict(time=520.805, mask=0xF, falls=[530.805])]
    board.check_trigger_delays(sync, events)
    assert board.report.failed == 0, "\n".join(board.report.lines)
    entry.sof_us = 543.5
    board.check_trigger_delays(sync, events)
    assert board.report.failed > 0


def test_command_without_pulse_fails(tmp_path):
    pins = [change for change in trigger_pins() if not 520.0 < change[0] < 531.0]
    report = trigger_report(tmp_path, pins)
    assert any("TRIGGER_COMMAND taken" in line and "FAIL" in line for line in report.lines)


def test_run_set_without_trigger_fails(tmp_path):
    commands = TRIGGER_COMMANDS + [(6600.0, "write", 0x020, 1, 0)]
    report = trigger_report(tmp_path, trigger_pins(), commands)
    assert any("RUN set" in line and "FAIL" in line for line in report.lines)


def test_reset_pin_change_without_cause_fails(tmp_path):
    pins = trigger_pins() + [(4500.0, 0, 0xF), (4600.0, 0, 0xD)]
    report = trigger_report(tmp_path, sorted(pins))
    assert any("follows a CAMERA_RESET write" in line and "FAIL" in line for line in report.lines)


def test_timestamp_after_trigger_fails_when_off(tmp_path):
    board = sync_board(tmp_path, TRIGGER_COMMANDS, trigger_pins())
    sync = dict(triggered=True, trigger_delay_us=20.0, segment_margin_us=0.667)
    entry = scoreboard.CameraFrame(0, 0, "f0", sof_us=541.5, eof_us=2600.0)
    entry.received = scoreboard.ReceivedFrame(0, 0, 0, dict(sof_timestamp=524), b"", {}, 0, matched=entry)
    board.frames = {0: [entry]}
    board.trigger_starts = {0: {0: 520.805}}
    events = [dict(time=520.805, mask=0xF, falls=[530.805])]
    board.check_trigger_delays(sync, events)
    assert board.report.failed == 0, "\n".join(board.report.lines)
    entry.received.end["sof_timestamp"] = 530
    board.check_trigger_delays(sync, events)
    assert board.report.failed == 1


def test_frame_starts_read_outside_the_frames_sent_fails(tmp_path):
    for value, failed in ((1, 0), (2, 1)):
        board = sync_board(tmp_path, [(3000.0, "read", 0x140, value, 0)], [(0.0, 0, 0xF)])
        board.frames = {0: [scoreboard.CameraFrame(0, 0, "f0", sof_us=541.5, eof_us=2600.0),
                            scoreboard.CameraFrame(0, 1, "f1", sof_us=3041.5, eof_us=5100.0)]}
        board.check_window_reads()
        assert board.report.failed == failed, "\n".join(board.report.lines)


def test_stray_clock_and_extra_transfer_fail(tmp_path):
    log = i2c_log()
    log[0] = log[0] + ["clock 600000000 1", "start 700000000", "byte 701000000 108 0", "stop 710000000 5000000 5000000"]
    board = sync_board(tmp_path, I2C_WRITE, [(0.0, 0, 0xF)], transfers=log)
    board.check_sensor_buses()
    failures = [line for line in board.report.lines if "FAIL" in line]
    assert any("outside a transfer" in line for line in failures)
    assert any("transfers on the bus" in line for line in failures)


def test_ring_size_and_high_water_mark_faults_fail(tmp_path):
    report = ring_report(tmp_path)
    assert report.failed == 0
    board_dir = str(tmp_path)
    with open(os.path.join(board_dir, "sim.log"), "w", encoding="ascii") as handle:
        handle.write("tb_top: ring 300 slots, reserve 2\n")
    board = sync_board(tmp_path, [(9000.0, "read", 0x300, 50 << 16 | 60, 0)], [(0.0, 0, 0xF)])
    board.expected["ring"] = dict(slots=200, reserve=2)
    with open(os.path.join(board_dir, "sim.log"), "w", encoding="ascii") as handle:
        handle.write("tb_top: ring 300 slots, reserve 2\n")
    board.model = CountModel({})
    board.orphans = {}
    board.check_ring_drops()
    failures = [line for line in board.report.lines if "FAIL" in line]
    assert any("the build has the ring" in line for line in failures)
    assert any("high-water mark 50" in line for line in failures)


def recovery_report(tmp_path, clocks=5, reset=True, prefix=(0x6C, 0x00)):
    commands = [(100.0, "write", 0x210, 0x005A0EB6, 0), (100.0, "write", 0x218, 0x1, 0)]
    lines = ["start 101000000"] + [f"byte {102_000_000 + k} {value} 1" for k, value in enumerate(prefix)]
    lines += ["cut 300000000", "clock 300000000 0"]
    lines += [f"clock {310_000_000 + 15_000_000 * k} {int(k == clocks - 1)}" for k in range(clocks)]
    lines += ["start 500000000", "byte 501000000 108 1", "byte 502000000 92 1", "stop 510000000 5000000 5000000"]
    resets = [("engine", 300.0, 360.0)] if reset else []
    commands += [(400.0, "write", 0x210, 0x36, 0), (400.0, "write", 0x214, 0x5C, 0), (400.0, "write", 0x218, 0x1, 0)]
    board = sync_board(tmp_path, commands, [(0.0, 0, 0xF)], resets=resets, transfers={1: lines})
    board.check_sensor_buses()
    return board.report


def test_bus_recovery_after_a_cut_passes(tmp_path):
    report = recovery_report(tmp_path)
    assert report.failed == 0, "\n".join(report.lines)


@pytest.mark.parametrize("plant", [dict(clocks=10), dict(reset=False), dict(prefix=(0x6C, 0x01))],
                         ids=["ten recovery clocks", "cut without an engine reset", "cut transfer differs"])
def test_planted_bus_recovery_fault_fails(tmp_path, plant):
    assert recovery_report(tmp_path, **plant).failed > 0


# =============================================================================
# Merger grant order and resets in a window handshake
# =============================================================================

def merger_board(tmp_path, run_directory, log=True, probes=True, required=0, held_required=0, both_required=0,
                 **counts):
    shutil.copy(os.path.join(run_directory, "expected.json"), tmp_path)
    board = scoreboard.Scoreboard(str(tmp_path))
    board.expected["require_contested"] = {"merger": required}
    board.expected["require_held"] = held_required
    board.expected["require_both_frame_ends"] = both_required
    board.probes = probes
    if log:
        write_arbitration_log(str(tmp_path), **counts)
    board.check_arbitration()
    return board.report


def test_merger_order_passes(tmp_path, run_directory):
    report = merger_board(tmp_path, run_directory, required=1)
    assert report.failed == 0 and report.passed == 5, "\n".join(report.lines)


def test_held_builders_and_both_frame_ends_pass_at_their_least(tmp_path, run_directory):
    report = merger_board(tmp_path, run_directory, held_required=2, both_required=1, held=2, both=1)
    assert report.failed == 0 and report.passed == 7, "\n".join(report.lines)


MERGER_PLANTS = {
    "order violated": (dict(violations=1), "round-robin order (1 violations"),
    "burst order violated": (dict(burst_violations=2), "alternate when both wait (2 violations"),
    "log missing": (dict(log=False), "arbitration monitor log exists"),
    "log cut short": (dict(units=("merger",)), "arbitration monitor log is complete"),
    "no contest": (dict(contested=0, required=1), "merger decisions with both or more sources waiting: 0, at least 1"),
    "too few held": (dict(held=1, held_required=2),
                     "merger: 1 decisions with a builder held behind its engine's frame-end record, at least 2"),
    "no both": (dict(both=0, both_required=1),
                "merger: 0 decisions with the frame-end records of both engines waiting, at least 1"),
    "merger line without both": (dict(both=None), "arbitration monitor log line parsed"),
    "held required of the netlist": (dict(log=False, probes=False, held_required=1),
                                     "require_held needs the arbitration monitor"),
}


@pytest.mark.parametrize("plant, message", MERGER_PLANTS.values(), ids=MERGER_PLANTS.keys())
def test_planted_merger_fault_fails(tmp_path, run_directory, plant, message):
    report = merger_board(tmp_path, run_directory, **plant)
    assert any(line.startswith("  FAIL") and message in line for line in report.lines), "\n".join(report.lines)


def test_merger_order_skipped_with_a_note_on_the_netlist(tmp_path, run_directory):
    report = merger_board(tmp_path, run_directory, log=False, probes=False)
    assert report.failed == 0 and any("no monitor" in line for line in report.lines), "\n".join(report.lines)


def handshake_board(tmp_path, run_directory, phase=1, hit="hit", answer_us=0.5, follow_status=0, reset=True):
    """One frame sync read whose engine domain is reset in a handshake phase at 500 us."""
    shutil.copy(os.path.join(run_directory, "expected.json"), tmp_path)
    board = scoreboard.Scoreboard(str(tmp_path))
    board.expected["handshakes"] = [dict(window="frame_sync", phase=phase, at_us=499.0, length_us=5.0,
                                         access=1, follow_up=2)]
    board.handshakes = [dict(window=0, phase=phase, hit=hit == "hit", time_us=500.0)]
    board.resets = [dict(domain="engine", start_us=500.0, end_us=505.0, bytes_at_start=0)] if reset else []
    board.results = [
        dict(command=dict(tag=1), status=3 if phase <= 2 else 0, arrival_us=500.0 + answer_us),
        dict(command=dict(tag=2), status=follow_status, arrival_us=526.0),
    ]
    board.check_handshake_resets()
    return board.report


@pytest.mark.parametrize("phase", [1, 2, 3, 4])
def test_handshake_reset_passes(tmp_path, run_directory, phase):
    report = handshake_board(tmp_path, run_directory, phase=phase)
    assert report.failed == 0 and report.passed >= 3, "\n".join(report.lines)


HANDSHAKE_PLANTS = {
    "phase never met": (dict(hit="missed"), "phase met within 100 us"),
    "answered at the time-out": (dict(answer_us=17.1), "answered 17.10 us after the reset"),
    "next access refused": (dict(follow_status=3), "next access completes with status 0"),
    "reset not seen": (dict(reset=False), "engine reset asserted"),
}


@pytest.mark.parametrize("plant, message", HANDSHAKE_PLANTS.values(), ids=HANDSHAKE_PLANTS.keys())
def test_planted_handshake_fault_fails(tmp_path, run_directory, plant, message):
    report = handshake_board(tmp_path, run_directory, **plant)
    assert any(line.startswith("  FAIL") and message in line for line in report.lines), "\n".join(report.lines)


def bundle_board(tmp_path, run_directory, offset=0, landed=0, met=True, start_us=None):
    """A carry limit write of 40 landed near the start of camera 0 frame 0."""
    shutil.copy(os.path.join(run_directory, "expected.json"), tmp_path)
    board = scoreboard.Scoreboard(str(tmp_path))
    board.expected["bundles"] = [dict(at_us=100.0, offset=offset, write=1)]
    board.frames = {0: [scoreboard.CameraFrame(0, 0, "", sof_us=120.0)]}
    start = 121.0 if start_us is None else start_us
    board.bundles = [dict(planned=offset, landed=met, offset=landed if met else None, start_us=start if met else None)]
    board.engine_starts = []
    board.resets = []
    board.results = [dict(command=dict(tag=1, op="write", address=scoreboard.ADDRESS_CARRY_LIMIT, data=40),
                          status=0, taken_us=101.0, arrival_us=121.5)]
    timed = board.timed_bundles()
    return board.report, timed


@pytest.mark.parametrize("offset, value", [(-1, 40), (0, 48), (1, 48)])
def test_bundle_at_a_frame_start_takes_the_interface_value(tmp_path, run_directory, offset, value):
    report, timed = bundle_board(tmp_path, run_directory, offset=offset, landed=offset)
    assert report.failed == 0, "\n".join(report.lines)
    assert timed == {(0, 0): (scoreboard.ADDRESS_CARRY_LIMIT, value)}


BUNDLE_PLANTS = {
    "frame start never met": (dict(met=False), "camera 0 frame start met"),
    "landed a cycle late": (dict(offset=0, landed=1), "landed 1 cycles from the frame start"),
    "no frame near the start": (dict(start_us=400.0), "one frame and one old value (0 frames"),
}


@pytest.mark.parametrize("plant, message", BUNDLE_PLANTS.values(), ids=BUNDLE_PLANTS.keys())
def test_planted_bundle_fault_fails(tmp_path, run_directory, plant, message):
    report, _ = bundle_board(tmp_path, run_directory, **plant)
    assert any(line.startswith("  FAIL") and message in line for line in report.lines), "\n".join(report.lines)


# =============================================================================
# HyperRAM training in record traffic
# =============================================================================

def write_training_log(directory, count=6, interval=40_000, length_us=55.0, lag_us=0.3, skip=None,
                       accepted=0, waiting=4000, ended=True, full=(), drain=(), cut_at=None, reset_used=70):
    """Start-up at 216 us, then trainings at their due times with a burst waiting and the bridge draining.

    Trainings listed in full run on a full ring and drop records, those in
    drain have a read waiting while a full ring drains. With cut_at, a reset
    that many microseconds into the training after the last one cuts it, and
    the start-up follows 230 us later.
    """
    start_ps = 216_000_000
    with open(os.path.join(directory, "training.log"), "w", encoding="ascii") as handle:
        handle.write("monitor training\n")
        handle.write("ring 200 2\n")
        handle.write(f"ready {start_ps}\n")
        previous_ps = start_ps
        for index in range(count):
            start_ps = previous_ps + (interval + 1) * 10_000 + (int(lag_us * 1e6) if index % 2 else 0)
            end_ps = start_ps + int(length_us * 1e6)
            previous_ps = end_ps
            if index == skip:
                continue
            kind = "writes %d reads 0" % waiting if index % 2 else "writes 0 reads %d" % waiting
            if index in drain:
                kind = "writes 0 reads %d" % waiting
            used, dropped = (200, 9) if index in full else (120, 0) if index in drain else (3, 0)
            backlog = int(index in full or index in drain)
            handle.write(f"training {start_ps} {end_ps} waiting {waiting} {kind} taken 36 bytes "
                         f"{0 if index in full else 2000} accepted {accepted} running 0 failures 0 used {used} "
                         f"least {used} dropped {dropped} backlog {backlog}\n")
        if cut_at is not None:
            start_ps = previous_ps + (interval + 1) * 10_000
            reset_ps = start_ps + int(cut_at * 1e6)
            previous_ps = reset_ps + 230_000_000
            handle.write(f"cut {start_ps} {reset_ps}\nreset {reset_ps} used {reset_used}\nready {previous_ps}\n")
        if ended:
            handle.write("violations 0\n")
            handle.write(f"end {previous_ps + 100_000_000}\n")


def training_board(tmp_path, run_directory, build_interval=40_000, log=True, require=None, timed=None,
                   hit=True, **log_options):
    """A board with the training log, and optionally a HyperRAM reset timed 10 us into a training."""
    shutil.copy(os.path.join(run_directory, "expected.json"), tmp_path)
    board = scoreboard.Scoreboard(str(tmp_path), verbose=True)
    board.expected["training"] = {"interval_cycles": 40_000, "require_met": 4, **(require or {})}
    board.expected["resets"] = []
    board.resets = []
    board.training_resets = []
    board.results = []
    with open(os.path.join(tmp_path, "sim.log"), "w", encoding="ascii") as handle:
        handle.write(f"tb_top: retrain every {build_interval} cycles\n")
    if log:
        write_training_log(str(tmp_path), **log_options)
    if timed is not None:
        # The testbench asserted the reset at timed us after the training began
        start_us = 216.0 + 6 * 400.01 + 6 * 55.0 + 3 * 0.3 + 400.01
        board.expected["resets"] = [dict(domain="hyperram", start_us=start_us - 50.0, end_us=start_us + 80.0,
                                         method="training", during="training", delay_us=10.0)]
        board.training_resets = [dict(hit=True, time_us=start_us + timed, start_us=start_us) if hit else
                                 dict(hit=False, time_us=start_us + 78.0, start_us=None)]
        if hit:
            board.resets = [dict(domain="hyperram", start_us=start_us + timed, end_us=start_us + 80.0,
                                 bytes_at_start=0)]
    board.check_training()
    return board.report


TIMED_RESET = """
[training]
interval_cycles = 40000

[[reset]]
domain = "{domain}"
during = "training"
at_us = 1000.0
length_us = 100.0
delay_us = {delay}
"""


def test_reset_inside_a_training_is_planned():
    out = prepared("timed", SCENARIO + TIMED_RESET.format(domain="hyperram", delay=10.0))
    with open(os.path.join(out, "trainings.txt"), encoding="ascii") as handle:
        assert handle.read().split() == ["1", "1000000", "1100000", "10000"]
    with open(os.path.join(out, "expected.json"), encoding="ascii") as handle:
        expected = json.load(handle)
    assert [(c["at_us"], c["address"]) for c in expected["commands"] if "hyperram" in c["note"]] == [(1100.0, 0x300)]
    assert "+trainings=" in open(os.path.join(out, "plusargs"), encoding="ascii").read()


@pytest.mark.parametrize("domain, delay", [("engine", 10.0), ("hyperram", 99.0)], ids=["engine", "late"])
def test_reset_inside_a_training_refused(domain, delay):
    with pytest.raises(prepare.ScenarioError):
        prepared("timed", SCENARIO + TIMED_RESET.format(domain=domain, delay=delay))


def test_training_in_traffic_passes(tmp_path, run_directory):
    report = training_board(tmp_path, run_directory)
    assert report.failed == 0 and report.passed > 20, "\n".join(report.lines)


def test_trainings_on_a_full_ring_and_a_reset_in_one_pass(tmp_path, run_directory):
    report = training_board(tmp_path, run_directory, require=dict(require_full=2, require_drain=1),
                            full=(1, 2), drain=(3,), timed=10.0, cut_at=10.0)
    assert report.failed == 0 and any("cut the training" in line for line in report.lines), "\n".join(report.lines)


TRAINING_PLANTS = {
    "training dropped": (dict(skip=3), "starts 855.32 us after the previous one ended"),
    "training missed at the end": (dict(skip=5), "no training missed at the end of the run"),
    "burst during training": (dict(accepted=1), "no burst runs in it (1 accepted"),
    "training too long": (dict(length_us=80.0), "lasts 80.00 us"),
    "training too short": (dict(length_us=40.0), "lasts 40.00 us"),
    "no records waiting": (dict(waiting=0), "trainings with a burst waiting and the bridge draining: 0 of 6"),
    "no burst finished first": (dict(lag_us=0.0), "came due during a burst and waited for its end: 0"),
    "other interval built": (dict(build_interval=100_000_000), "the build retrains every 100000000 cycles"),
    "log missing": (dict(log=False), "training monitor log exists"),
    "log cut short": (dict(ended=False), "training monitor log is complete"),
    "no training on a full ring": (dict(require=dict(require_full=1), full=()), "trainings on a full ring that "
                                                                                "dropped records: 0"),
    "no training in the drain": (dict(require=dict(require_drain=1), full=(1,)), "while a full ring drained to "
                                                                                 "the host: 0"),
    "reset after the training": (dict(timed=10.0), "saw the reset at"),
    "reset not made": (dict(timed=10.0, hit=False, cut_at=10.0), "the testbench found the training (0 times)"),
    "reset late in the training": (dict(timed=12.0, cut_at=12.0), "asserted 12.00 us after the training began"),
    "reset unseen by the monitor": (dict(cut_at=10.0), "saw the 0 HyperRAM resets of the run (1 logged)"),
}


@pytest.mark.parametrize("plant, message", TRAINING_PLANTS.values(), ids=TRAINING_PLANTS.keys())
def test_planted_training_fault_fails(tmp_path, run_directory, plant, message):
    report = training_board(tmp_path, run_directory, **plant)
    assert any(line.startswith("  FAIL") and message in line for line in report.lines), "\n".join(report.lines)


# =============================================================================
# Records completed with zeros near a HyperRAM reset
# =============================================================================

def cut_judge(cut_ends):
    board = scoreboard.Scoreboard.__new__(scoreboard.Scoreboard)
    board.bridge_cuts = {}
    board.resets = [dict(domain="hyperram", start_us=100.0, end_us=120.0, bytes_at_start=14_400)]
    board.cut_ends = cut_ends
    return board


def frame_end_item(offset):
    item = scoreboard.Item.__new__(scoreboard.Item)
    item.offset = offset
    item.data = bytes([records.FRAME_END_TYPE]) + bytes(range(1, 40)) + bytes(records.RECORD_BYTES - 40)
    item.cut = None
    return item


def test_frame_end_with_its_own_zeros_is_no_cut_where_cuts_are_logged():
    item = frame_end_item(14_400)
    assert cut_judge(None).is_cut(item)
    assert not cut_judge([]).is_cut(item)
    assert not cut_judge([14_400 + records.RECORD_BYTES - scoreboard.CUT_END_BYTES - 1]).is_cut(item)


def test_logged_cut_marks_the_record_that_ends_there():
    item = frame_end_item(14_400)
    assert cut_judge([14_400 + records.RECORD_BYTES - 3]).is_cut(item)
    assert cut_judge([14_400 + records.RECORD_BYTES]).is_cut(item)
