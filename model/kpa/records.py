# =============================================================================
# records.py : keypoint and frame-end record packing
# =============================================================================

import numbers
import struct

from . import params

RECORD_BYTES = 144
HEADER_BYTES = 16
KEYPOINT_TYPE = 0x4B
FRAME_END_TYPE = 0x46
COUNT_MAX = 0xFFFF

_KEYPOINT_HEADER = struct.Struct("<BBHHHHhHH")
_FRAME_END_HEADER = struct.Struct("<BBH12x")
_FRAME_END_BODY = struct.Struct("<III" + "H" * 13 + "90x")

FRAME_END_COUNTS = ("candidates", "kept", "dropped", "overflow", "expired", "lost",
                    "ring_keypoints_dropped", "ring_frames_dropped", "errors", "passed",
                    "frames_lost", "start_number", "jobs_destroyed")

# Taken modulo 65,536 rather than saturated
FRAME_END_MODULAR = ("expired", "passed", "frames_lost", "start_number", "jobs_destroyed")

# Frame-end fields that the model cannot predict, as byte ranges of the record
FRAME_END_MASKED = {
    "sof_timestamp": (HEADER_BYTES + 4, HEADER_BYTES + 8),
    "eof_timestamp": (HEADER_BYTES + 8, HEADER_BYTES + 12),
    "ring_keypoints_dropped": (HEADER_BYTES + 24, HEADER_BYTES + 26),
    "ring_frames_dropped": (HEADER_BYTES + 26, HEADER_BYTES + 28),
    "start_number": (HEADER_BYTES + 34, HEADER_BYTES + 36),
}
RING_RESET_FLAG = 1 << 6
RESTARTED_FLAG = 1 << 8
DESCRIPTOR_RESET_FLAG = 1 << 9

# Flags that tell of a reset before the frame, masked like the fields above
RESET_FLAGS = RING_RESET_FLAG | RESTARTED_FLAG | DESCRIPTOR_RESET_FLAG

ERROR_FLAGS = {
    "clock_lost": 1 << 0,
    "line_error": 1 << 1,
    "crc_error": 1 << 2,
    "fifo_overflow": 1 << 3,
    "aborted": 1 << 4,
    "core_reset": 1 << 5,
    "ring_reset": RING_RESET_FLAG,
    "overrun": 1 << 7,
    "restarted": RESTARTED_FLAG,
    "descriptor_reset": DESCRIPTOR_RESET_FLAG,
}


def _check(name, value, low, high):
    if not isinstance(value, numbers.Integral) or isinstance(value, bool) or not low <= value <= high:
        raise ValueError(f"{name} = {value!r} is outside {low} to {high}")
    return int(value)


# =============================================================================
# Packing
# =============================================================================

def pack_keypoint(camera, octave, level, polarity, frame_counter, x, y, q, value, index, descriptor):
    camera = _check("camera", camera, 0, 3)
    octave = _check("octave", octave, 0, params.OCTAVES - 1)
    level = _check("level", level, 1, 2)
    polarity = _check("polarity", polarity, 0, 1)
    frame_counter = _check("frame_counter", frame_counter, 0, 0xFFFFFFFF)
    x = _check("x", x, 0, 2047)
    y = _check("y", y, 0, 1023)
    q = _check("q", q, 0, params.ORIENTATION_UNITS - 1)
    value = _check("value", value, params.DOG_MIN, params.DOG_MAX)
    index = _check("index", index, 0, COUNT_MAX)
    body = bytes(descriptor)
    if len(body) != params.DESCRIPTOR_LENGTH:
        raise ValueError(f"descriptor has {len(body)} bytes, expected {params.DESCRIPTOR_LENGTH}")

    flags = camera | octave << 2 | (level - 1) << 4 | polarity << 5
    header = _KEYPOINT_HEADER.pack(KEYPOINT_TYPE, flags, frame_counter & 0xFFFF,
                                   x, y, q, value, index, 0)
    return header + body


def pack_frame_end(camera, frame_counter, sof_timestamp=0, eof_timestamp=0, **counts):
    camera = _check("camera", camera, 0, 3)
    frame_counter = _check("frame_counter", frame_counter, 0, 0xFFFFFFFF)
    sof_timestamp = _check("sof_timestamp", sof_timestamp, 0, 0xFFFFFFFF)
    eof_timestamp = _check("eof_timestamp", eof_timestamp, 0, 0xFFFFFFFF)
    unknown = set(counts) - set(FRAME_END_COUNTS)
    if unknown:
        raise ValueError(f"unknown frame-end fields {sorted(unknown)}")

    # Counts saturate at 16 bits
    fields = []
    for name in FRAME_END_COUNTS:
        count = _check(name, counts.get(name, 0), 0, 1 << 62)
        fields.append(count & COUNT_MAX if name in FRAME_END_MODULAR else min(count, COUNT_MAX))

    header = _FRAME_END_HEADER.pack(FRAME_END_TYPE, camera, frame_counter & 0xFFFF)
    return header + _FRAME_END_BODY.pack(frame_counter, sof_timestamp, eof_timestamp, *fields)


# =============================================================================
# Unpacking
# =============================================================================

def unpack(record_bytes):
    record = bytes(record_bytes)
    if len(record) != RECORD_BYTES:
        raise ValueError(f"record has {len(record)} bytes, expected {RECORD_BYTES}")

    if record[0] == KEYPOINT_TYPE:
        _, flags, frame_low, x, y, q, value, index, reserved = _KEYPOINT_HEADER.unpack_from(record)
        if flags & 0xC0 or reserved:
            raise ValueError("keypoint record has non-zero reserved bits")
        return dict(type="keypoint", camera=flags & 3, octave=flags >> 2 & 3,
                    level=(flags >> 4 & 1) + 1, polarity=flags >> 5 & 1,
                    frame_counter=frame_low, x=x, y=y, q=q, value=value, index=index,
                    descriptor=record[HEADER_BYTES:])

    if record[0] == FRAME_END_TYPE:
        _, camera, frame_low = _FRAME_END_HEADER.unpack_from(record)
        if any(record[4:HEADER_BYTES]) or any(record[HEADER_BYTES + 38:]):
            raise ValueError("frame-end record has non-zero reserved bytes")
        frame_counter, sof, eof, *fields = _FRAME_END_BODY.unpack_from(record, HEADER_BYTES)
        if frame_counter & 0xFFFF != frame_low:
            raise ValueError("frame-end header and body disagree on the frame counter")
        result = dict(type="frame_end", camera=camera, frame_counter=frame_counter,
                      sof_timestamp=sof, eof_timestamp=eof)
        result.update(zip(FRAME_END_COUNTS, fields))
        return result

    raise ValueError(f"unknown record type 0x{record[0]:02X}")


def split(stream):
    data = bytes(stream)
    if len(data) % RECORD_BYTES:
        raise ValueError(f"stream of {len(data)} bytes is not a whole number of records")
    return [data[i:i + RECORD_BYTES] for i in range(0, len(data), RECORD_BYTES)]


# =============================================================================
# Scoreboard
# =============================================================================

def scoreboard_mask(record):
    """Byte mask of the fields a scoreboard compares, 1 where the model is exact."""
    mask = bytearray(b"\x01" * RECORD_BYTES)
    if record[0] == FRAME_END_TYPE:
        for start, end in FRAME_END_MASKED.values():
            mask[start:end] = bytes(end - start)
    return bytes(mask)


def matches(expected, actual):
    if len(actual) != RECORD_BYTES:
        return False
    mask = scoreboard_mask(expected)
    for position in range(RECORD_BYTES):
        if not mask[position]:
            continue
        want = expected[position]
        got = actual[position]

        # The reset flags are masked inside the error flags
        if position in (HEADER_BYTES + 28, HEADER_BYTES + 29) and expected[0] == FRAME_END_TYPE:
            shift = 8 * (position - HEADER_BYTES - 28)
            want &= ~(RESET_FLAGS >> shift) & 0xFF
            got &= ~(RESET_FLAGS >> shift) & 0xFF
        if want != got:
            return False
    return True
