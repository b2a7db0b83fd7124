# =============================================================================
# test_records.py : record layout, round trip and frame stream
# =============================================================================

import itertools
import json
import os
import subprocess
import sys

import numpy as np
import pytest

from kpa import frame, params, records

MODEL = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
VECTORS = os.path.join(os.path.dirname(MODEL), "tests", "cases", "vectors")


def body(seed):
    return bytes(np.random.default_rng(seed).integers(0, 256, 128, dtype=np.uint8))


# =============================================================================
# Keypoint record
# =============================================================================

def test_keypoint_layout_byte_by_byte():
    record = records.pack_keypoint(camera=3, octave=2, level=2, polarity=1, frame_counter=0x12345,
                                   x=0x0123, y=0x0145, q=575, value=-3, index=0x0203,
                                   descriptor=bytes(range(128)))
    assert len(record) == 144
    assert record[:16] == bytes([0x4B, 0x3B, 0x45, 0x23, 0x23, 0x01, 0x45, 0x01,
                                 0x3F, 0x02, 0xFD, 0xFF, 0x03, 0x02, 0x00, 0x00])
    assert record[16:] == bytes(range(128))


@pytest.mark.parametrize("camera, octave, level, polarity",
                         list(itertools.product(range(4), range(3), (1, 2), (0, 1))))
def test_keypoint_round_trip_of_every_flag(camera, octave, level, polarity):
    fields = dict(camera=camera, octave=octave, level=level, polarity=polarity,
                  frame_counter=7 + camera, x=12 + octave, y=1000 - camera, q=camera * 100 + octave,
                  value=-256 + 40 * camera, index=1535 - octave, descriptor=body(camera))
    unpacked = records.unpack(records.pack_keypoint(**fields))
    assert unpacked.pop("type") == "keypoint"
    assert unpacked == fields


@pytest.mark.parametrize("field, low, high", [
    ("x", 0, 2047), ("y", 0, 1023), ("q", 0, 575), ("value", -256, 255), ("index", 0, 65535),
    ("frame_counter", 0, 0xFFFFFFFF),
])
def test_keypoint_field_limits(field, low, high):
    fields = dict(camera=1, octave=1, level=1, polarity=0, frame_counter=3, x=5, y=6, q=7,
                  value=8, index=9, descriptor=body(1))
    for value in (low, high):
        fields[field] = value
        unpacked = records.unpack(records.pack_keypoint(**fields))
        expected = value & 0xFFFF if field == "frame_counter" else value
        assert unpacked[field] == expected
    for value in (low - 1, high + 1):
        fields[field] = value
        with pytest.raises(ValueError):
            records.pack_keypoint(**fields)


# =============================================================================
# Frame-end record
# =============================================================================

# Body offsets of the 16-bit counts
COUNT_OFFSETS = {
    "candidates": 12, "kept": 14, "dropped": 16, "overflow": 18, "expired": 20, "lost": 22,
    "ring_keypoints_dropped": 24, "ring_frames_dropped": 26, "errors": 28, "passed": 30,
    "frames_lost": 32, "start_number": 34, "jobs_destroyed": 36,
}


def frame_end_fields():
    fields = dict(camera=2, frame_counter=0x89ABCDEF, sof_timestamp=0x01020304,
                  eof_timestamp=0x05060708)
    for name, offset in COUNT_OFFSETS.items():
        fields[name] = 0x0101 * offset + 0x1000
    return fields


def test_frame_end_layout_byte_by_byte():
    fields = frame_end_fields()
    record = records.pack_frame_end(**fields)
    assert len(record) == 144
    assert record[:16] == bytes([0x46, 0x02, 0xEF, 0xCD]) + bytes(12)
    body_bytes = record[16:]
    assert body_bytes[0:4] == bytes([0xEF, 0xCD, 0xAB, 0x89])
    assert body_bytes[4:8] == bytes([0x04, 0x03, 0x02, 0x01])
    assert body_bytes[8:12] == bytes([0x08, 0x07, 0x06, 0x05])
    for name, offset in COUNT_OFFSETS.items():
        assert body_bytes[offset:offset + 2] == fields[name].to_bytes(2, "little"), name
    assert body_bytes[38:] == bytes(90)


def test_frame_end_round_trip():
    fields = frame_end_fields()
    unpacked = records.unpack(records.pack_frame_end(**fields))
    assert unpacked.pop("type") == "frame_end"
    assert unpacked == fields


def test_frame_end_counts_saturate():
    unpacked = records.unpack(records.pack_frame_end(camera=0, frame_counter=1, candidates=70000,
                                                     dropped=65536, kept=65535))
    assert (unpacked["candidates"], unpacked["dropped"], unpacked["kept"]) == (65535, 65535, 65535)


def test_frame_end_modular_counts_wrap():
    unpacked = records.unpack(records.pack_frame_end(camera=0, frame_counter=1, start_number=65537,
                                                     frames_lost=65536, jobs_destroyed=65538,
                                                     expired=70000, passed=65539))
    assert (unpacked["start_number"], unpacked["frames_lost"], unpacked["jobs_destroyed"]) == (1, 0, 2)
    assert (unpacked["expired"], unpacked["passed"]) == (70000 - 65536, 3)


def test_unpack_rejects_malformed_records():
    good = records.pack_keypoint(camera=0, octave=0, level=1, polarity=0, frame_counter=0, x=0, y=0,
                                 q=0, value=0, index=0, descriptor=bytes(128))
    for bad in (good[:-1], b"\x00" + good[1:], good[:1] + b"\xC0" + good[2:], good[:14] + b"\x01" + good[15:]):
        with pytest.raises(ValueError):
            records.unpack(bad)
    end = records.pack_frame_end(camera=1, frame_counter=5)
    assert records.unpack(end[:52] + b"\x01" + end[53:])["jobs_destroyed"] == 1
    with pytest.raises(ValueError):
        records.unpack(end[:54] + b"\x01" + end[55:])
    with pytest.raises(ValueError):
        records.unpack(end[:2] + b"\x06" + end[3:])


def test_scoreboard_masks_only_unknown_frame_end_fields():
    counts = dict(camera=1, frame_counter=5, candidates=10, kept=4, dropped=6, passed=4)
    expected = records.pack_frame_end(**counts)
    actual = records.pack_frame_end(**counts, sof_timestamp=123, eof_timestamp=456,
                                    ring_keypoints_dropped=2, ring_frames_dropped=1, start_number=9,
                                    errors=records.RESET_FLAGS)
    assert records.matches(expected, actual)
    for name in ("frame_counter", "candidates", "kept", "dropped", "overflow", "expired", "lost",
                 "passed", "frames_lost", "jobs_destroyed"):
        wrong = records.pack_frame_end(**dict(counts, **{name: 77}))
        assert not records.matches(expected, wrong), name
    flagged = records.pack_frame_end(**counts, errors=records.ERROR_FLAGS["crc_error"])
    assert not records.matches(expected, flagged)

    keypoint = records.pack_keypoint(camera=0, octave=0, level=1, polarity=0, frame_counter=0, x=0,
                                     y=0, q=0, value=0, index=0, descriptor=bytes(128))
    assert records.scoreboard_mask(keypoint) == b"\x01" * 144


# =============================================================================
# Frame stream
# =============================================================================

def test_frame_records_follow_the_selection():
    image = frame.read_pgm(os.path.join(VECTORS, "tracking_640x104.pgm"))
    result = frame.process_frame(image, "tracking", camera=2, frame_counter=70000)
    unpacked = [records.unpack(r) for r in result.records]
    keypoints, end = unpacked[:-1], unpacked[-1]

    assert end["type"] == "frame_end"
    assert all(r["type"] == "keypoint" for r in keypoints)
    assert [r["index"] for r in keypoints] == list(range(len(keypoints)))
    assert all(r["camera"] == 2 and r["frame_counter"] == 70000 & 0xFFFF for r in keypoints)
    assert [(r["octave"], r["x"], r["y"], r["value"]) for r in keypoints] == \
        [(k.octave, k.x, k.y, k.value) for k in result.kept]

    assert (end["camera"], end["frame_counter"]) == (2, 70000)
    assert end["candidates"] == len(result.candidates)
    assert end["kept"] == end["passed"] == len(keypoints)
    assert end["jobs_destroyed"] == 0
    assert end["kept"] + end["dropped"] == end["candidates"]
    assert end["overflow"] == len(result.selection.overflow)
    assert end["sof_timestamp"] == end["eof_timestamp"] == 0


def test_frame_command_writes_records_and_summary(tmp_path):
    out = tmp_path / "records.bin"
    summary = tmp_path / "summary.json"
    image = os.path.join(VECTORS, "tracking_640x104.pgm")
    environment = dict(os.environ, PYTHONPATH=MODEL)
    subprocess.run([sys.executable, "-m", "kpa", "frame", "--variant", "tracking", "--camera", "1",
                    "--frame", "3", "--image", image, "--out", str(out), "--json", str(summary)],
                   check=True, env=environment, capture_output=True)
    stream = records.split(out.read_bytes())
    expected = frame.process_frame(frame.read_pgm(image), "tracking", 1, 3).records
    assert stream == expected
    data = json.loads(summary.read_text())
    assert data["frame_end"]["kept"] == len(stream) - 1
    assert len(data["keypoints"]) == len(stream) - 1


def test_frame_rejects_a_camera_outside_the_variant():
    with pytest.raises(ValueError):
        frame.process_frame(np.zeros((104, 1280), dtype=np.uint8), "mapping", camera=2)
    for height in (100, 96, 408):
        with pytest.raises(ValueError):
            params.Variant("tracking", height=height)
    with pytest.raises(ValueError):
        params.Variant("mapping", width=640)
    assert params.Variant("tracking", height=104).intervals == 13
