# =============================================================================
# prepare.py : scenario to camera streams, host schedule and expectations
# =============================================================================

import argparse
import importlib
import json
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

from kpa import frame, link, params  # noqa: E402

CAMERA_PERIOD_FS = 10_416_667
OPCODE = {"read": 0x01, "write": 0x02}

# Register map of page 0 (byte addresses)
REGISTER = {
    "ID": 0x00,
    "VARIANT": 0x04,
    "CONTROL": 0x08,
    "STATUS": 0x0C,
    "SCRATCH": 0x28,
    "RECORDS_CUT": 0x34,
}
ID_VALUE = 0x4B504131

# Units in which the testbench can time a bridge reset, by first byte and size
UNIT = {"keypoint": (0x4B, 144), "frame_end": (0x46, 144), "response": (0x52, 16)}

# RECORDS_CUT is read again once the cut unit has surely been completed
RECORDS_CUT_AGAIN_US = 30.0

# CONTROL bits of the software resets. The bridge domain has none and is
# reset by the testbench forcing the reset controller.
CONTROL_BIT = {"engine": 0, "descriptor": 1, "hyperram": 2,
               "camera0": 4, "camera1": 5, "camera2": 6, "camera3": 7}
FORCED_DOMAIN = {"engine": 0, "descriptor": 1, "hyperram": 2, "bridge": 3,
                 "camera0": 4, "camera1": 5, "camera2": 6, "camera3": 7}

# Register windows read in the first cycles after a release
FOLLOW_UP = {"engine": 0x100, "hyperram": 0x300, "descriptor": 0x0C,
             "camera0": 0x0C, "camera1": 0x0C, "camera2": 0x0C, "camera3": 0x0C}

# Register windows and the crossings that carry them
WINDOW = {"frame_sync": 0, "sensor": 1, "ring": 2}

# The last record of a frame leaves within 1.5 ms of its last pixel
DRAIN_US = 1500.0
IDLE_US = 400.0


class ScenarioError(Exception):
    pass


SCENE_NAME = re.compile(r"(?P<kind>[a-z-]+)_(?P<width>\d+)x(?P<height>\d+)_s(?P<seed>\d+)_f(?P<frame>\d+)\.pgm$")


def _resolve(root, path, build):
    """Image path, rendering a {build} scene that is not there yet."""
    rendered = "{build}" in path
    path = path.replace("{build}", build)
    path = path if os.path.isabs(path) else os.path.join(root, path)
    if rendered and not os.path.exists(path):
        match = SCENE_NAME.search(os.path.basename(path))
        if match is None:
            raise ScenarioError(f"{path} is not a scene name the renderer knows")
        render = importlib.import_module("kpa.render")
        image = render.render_scene(match["kind"], int(match["seed"]), int(match["width"]),
                                    int(match["height"]), int(match["frame"]))
        os.makedirs(os.path.dirname(path), exist_ok=True)
        render.write_pgm(f"{path}.{os.getpid()}.part", image)
        os.replace(f"{path}.{os.getpid()}.part", path)
    return path


# =============================================================================
# Cameras
# =============================================================================

def camera_streams(scenario, root, out, build):
    variant = params.Variant(scenario["variant"])
    height = scenario.get("frame_height") or variant.full_height
    timing = link.timing_for(variant.name, height)
    warmup_lines = scenario.get("warmup_lines", 8)
    tail_lines = scenario.get("tail_lines", 40)
    cameras = []
    seen = set()
    for entry in scenario.get("camera", []):
        index = entry["index"]
        if index in seen or not 0 <= index < variant.cameras:
            raise ScenarioError(f"camera {index} is repeated or not served by {variant.name}")
        seen.add(index)
        # The run keeps its own copy of every image, so that the scoreboard
        # reads exactly the pixels that were sent.
        images = []
        pixels = []
        for number, path in enumerate(entry["images"]):
            image = frame.read_pgm(_resolve(root, path, build))
            copy = os.path.join(out, f"camera{index}_frame{number}.pgm")
            with open(copy, "wb") as handle:
                handle.write(f"P5\n{image.shape[1]} {image.shape[0]}\n255\n".encode("ascii"))
                handle.write(image.tobytes())
            images.append(copy)
            pixels.append(image)
        stream = link.encode(pixels, variant.name, height, warmup_lines=warmup_lines,
                             tail_lines=tail_lines, faults=entry.get("faults", []),
                             stops=entry.get("stops", []), bit_offset=entry.get("bit_offset", 0),
                             lane_skew=entry.get("lane_skew", 0))
        stream.write(os.path.join(out, f"camera{index}.bin"))

        marks = []
        for number, (sof, eof) in enumerate(zip(stream.sof_cycles, stream.eof_cycles)):
            marks += [(sof, number, 0), (eof, number, 1)]
        for number, (cycle, length) in enumerate(stream.stops):
            marks += [(cycle, number, 2), (cycle + length, number, 3)]
        marks.sort()
        with open(os.path.join(out, f"camera{index}.txt"), "w", encoding="ascii") as handle:
            handle.write(f"{CAMERA_PERIOD_FS} {int(round(entry.get('ppm', 0.0) * 1000))} "
                         f"{int(round(entry.get('wander_ppm', 0.0) * 1000))} "
                         f"{int(round(entry.get('wander_period_us', 1000.0) * 1000))} "
                         f"{int(entry.get('start_ns', 0) * 1000)} {len(stream.stops)} {len(marks)}\n")
            for cycle, length in sorted(stream.stops):
                handle.write(f"{cycle} {length}\n")
            for cycle, number, kind in marks:
                handle.write(f"{cycle} {number} {kind}\n")

        cameras.append(dict(
            index=index, images=images, frames=len(images),
            faults=[dict(kind=f.kind, frame=f.frame, line=f.line) for f in stream.faults],
            stops=[dict(frame=s["frame"], line=s["line"], duration_us=s["duration_us"])
                   for s in entry.get("stops", [])],
            ppm=entry.get("ppm", 0.0), wander_ppm=entry.get("wander_ppm", 0.0),
            cycles=len(stream.cycles), sof_cycles=stream.sof_cycles, eof_cycles=stream.eof_cycles))

    # A camera that is not fitted sends no clock
    for index in range(4):
        if index in seen:
            continue
        with open(os.path.join(out, f"camera{index}.bin"), "wb") as handle:
            handle.write(bytes([0xAA, 0x55]))
        with open(os.path.join(out, f"camera{index}.txt"), "w", encoding="ascii") as handle:
            handle.write(f"{CAMERA_PERIOD_FS} 0 0 1000000 0 1 0\n0 2000000000\n")
    return timing, cameras


# =============================================================================
# Host commands, resets and stalls
# =============================================================================

def host_schedule(scenario, out):
    host = scenario.get("host", {})
    commands = []
    tag = 0

    def command(at_us, op, address, data=0, expect=None, note="", status=0, length=8):
        nonlocal tag
        entry = dict(tag=tag & 0xFF, at_us=float(at_us), op=op, address=address, data=data & 0xFFFFFFFF,
                     expect=expect, note=note, status=status, length=length)
        commands.append(entry)
        tag += 1
        return entry

    # A counter read may give the step it expects since an earlier read
    for entry in host.get("commands", []):
        added = command(entry["at_us"], entry["op"], entry["address"], entry.get("data", 0),
                        entry.get("expect"), entry.get("note", ""), entry.get("status", 0), entry.get("length", 8))
        if "increase" in entry:
            if entry.get("since") not in [c["note"] for c in commands[:-1]]:
                raise ScenarioError(f"read at {entry['at_us']} us counts since an unknown note {entry.get('since')}")
            added.update(increase=list(entry["increase"]), since=entry["since"])

    forced = []
    cuts = []
    trainings = []
    takes = []
    resets = []
    control = 0
    for entry in sorted(scenario.get("reset", []), key=lambda r: r["at_us"]):
        domain = entry["domain"]
        start = float(entry["at_us"])
        end = start + float(entry["length_us"])
        method = entry.get("method", "training" if "during" in entry else
                           "register" if domain in CONTROL_BIT else "force")
        if method == "take":
            # The testbench asserts the reset request offset bridge cycles
            # after the bridge loads the last byte of a record, two cycles
            # before it takes the next first word, and releases it at the
            # planned end
            offset = int(entry["offset"])
            if domain != "hyperram" or not 0 <= offset <= 8:
                raise ScenarioError(f"a {domain} reset cannot be timed {offset} cycles from a record end")
            takes.append((start, end, offset))
            command(end, "read", FOLLOW_UP[domain], note=f"first access after {domain}")
        elif method == "training":
            # The testbench asserts the reset delay_us after the start of the
            # next training and releases it at the planned end
            delay = float(entry.get("delay_us", 10.0))
            if domain != "hyperram" or entry.get("during") != "training":
                raise ScenarioError(f"a {domain} reset cannot be timed during {entry.get('during')}")
            if not 0.0 < delay < end - start - 2.0:
                raise ScenarioError(f"delay {delay} us does not fit a reset from {start} to {end} us")
            trainings.append((start, end, delay))
            command(end, "read", FOLLOW_UP[domain], note=f"first access after {domain}")
        elif method == "register":
            if domain not in CONTROL_BIT:
                raise ScenarioError(f"domain {domain} has no reset bit in CONTROL")
            bit = 1 << CONTROL_BIT[domain]
            control |= bit
            command(start, "write", REGISTER["CONTROL"], control, note=f"reset {domain}")
            control &= ~bit
            command(end, "write", REGISTER["CONTROL"], control, note=f"release {domain}")
            command(end, "read", FOLLOW_UP[domain], note=f"first access after {domain}")
        elif method == "force" and "unit" not in entry:
            forced.append((start, FORCED_DOMAIN[domain], 1))
            forced.append((end, FORCED_DOMAIN[domain], 0))
        elif method == "force" and domain == "bridge" and entry["unit"] in UNIT:
            # The testbench forces the reset once the chip has taken position
            # bytes of a unit of this kind, and releases it at the planned end.
            position = int(entry["position"])
            if not 1 <= position < UNIT[entry["unit"]][1]:
                raise ScenarioError(f"position {position} is not inside a {entry['unit']}")
            cuts.append((start, end, UNIT[entry["unit"]][0], position))
            if entry["unit"] == "response":
                command(start, "read", REGISTER["ID"], expect=ID_VALUE, note=f"response cut at {start:.0f} us")
        else:
            raise ScenarioError(f"unknown reset method {method} for {domain}")
        if method == "force" and domain == "bridge":
            command(end + entry.get("follow_up_us", 0.2), "read", REGISTER["RECORDS_CUT"],
                    note=f"first access after bridge at {start:.0f} us")
            command(end + RECORDS_CUT_AGAIN_US, "read", REGISTER["RECORDS_CUT"],
                    note=f"RECORDS_CUT after bridge at {start:.0f} us")
        elif method == "force":
            command(end + entry.get("follow_up_us", 0.2), "read", REGISTER["ID"], expect=ID_VALUE,
                    note=f"first access after {domain}")
        resets.append(dict(domain=domain, start_us=start, end_us=end, method=method,
                           unit=entry.get("unit"), position=entry.get("position"),
                           during="take" if method == "take" else entry.get("during"),
                           offset=entry.get("offset"), delay_us=entry.get("delay_us", 10.0)))

    # Resets timed by the testbench against a phase of a window handshake.
    # The access ends with status 3 when the reset finds request high, and
    # has already ended normally in the later phases.
    handshakes = []
    for entry in sorted(scenario.get("handshake_reset", []), key=lambda r: r["at_us"]):
        window = entry["window"]
        phase = int(entry["phase"])
        if window not in WINDOW or phase not in (1, 2, 3, 4):
            raise ScenarioError(f"handshake reset of window {window} in phase {phase}")
        start = float(entry["at_us"])
        length = float(entry.get("length_us", 5.0))
        address = int(entry["address"])
        if address >> 8 != WINDOW[window] + 1:
            raise ScenarioError(f"address 0x{address:04X} is not in the {window} window")
        status = 3 if phase <= 2 else 0
        access = command(start, entry["op"], address, entry.get("data", 0), note=f"{window} access, phase {phase}",
                         status=status)
        follow = command(start + length + float(entry.get("follow_up_us", 20.0)), "read",
                         entry.get("follow_up", address), expect=entry.get("follow_up_expect"),
                         note=f"{window} access after the phase {phase} reset")
        handshakes.append(dict(window=window, phase=phase, at_us=start, length_us=length,
                               access=access["tag"], follow_up=follow["tag"]))

    # Configuration writes whose bundle the testbench lands a given number
    # of engine cycles from a camera 0 frame start
    bundles = []
    for entry in sorted(scenario.get("bundle_start", []), key=lambda r: r["at_us"]):
        offset = int(entry["offset"])
        if offset not in (-1, 0, 1):
            raise ScenarioError(f"bundle offset {offset} is not -1, 0 or 1")
        write = command(float(entry["at_us"]) + 0.5, "write", int(entry["address"]), int(entry["data"]),
                        note=f"bundle at a frame start, offset {offset}")
        bundles.append(dict(at_us=float(entry["at_us"]), offset=offset, write=write["tag"]))

    commands.sort(key=lambda c: c["at_us"])
    stalls = [(float(a), float(b)) for a, b in host.get("stalls", [])]
    with open(os.path.join(out, "host.txt"), "w", encoding="ascii") as handle:
        handle.write(f"{scenario.get('seed', 1)} {host.get('gap_ppm', 0)} {host.get('gap_max', 1)} "
                     f"{len(commands)} {len(stalls)}\n")
        for entry in commands:
            packet = [OPCODE.get(entry["op"], entry["op"] if isinstance(entry["op"], int) else 0),
                      entry["tag"], entry["address"] & 0xFF, entry["address"] >> 8 & 0xFF]
            packet += [(entry["data"] >> (8 * k)) & 0xFF for k in range(4)]
            if not 1 <= entry["length"] <= 8:
                raise ScenarioError(f"command length {entry['length']} is not 1 to 8")
            handle.write(f"{int(round(entry['at_us'] * 1000))} {entry['length']} "
                         + " ".join(str(b) for b in packet) + "\n")
        for start, end in stalls:
            handle.write(f"{int(round(start * 1000))} {int(round(end * 1000))}\n")
    with open(os.path.join(out, "forced.txt"), "w", encoding="ascii") as handle:
        handle.write(f"{len(forced)}\n")
        for at_us, domain, level in sorted(forced):
            handle.write(f"{int(round(at_us * 1000))} {domain} {level}\n")
    with open(os.path.join(out, "cuts.txt"), "w", encoding="ascii") as handle:
        handle.write(f"{len(cuts)}\n")
        for start, end, code, position in cuts:
            handle.write(f"{int(round(start * 1000))} {int(round(end * 1000))} {code} {position}\n")
    with open(os.path.join(out, "trainings.txt"), "w", encoding="ascii") as handle:
        handle.write(f"{len(trainings)}\n")
        for start, end, delay in trainings:
            handle.write(f"{int(round(start * 1000))} {int(round(end * 1000))} {int(round(delay * 1000))}\n")
    with open(os.path.join(out, "takes.txt"), "w", encoding="ascii") as handle:
        handle.write(f"{len(takes)}\n")
        for start, end, offset in takes:
            handle.write(f"{int(round(start * 1000))} {int(round(end * 1000))} {offset}\n")
    with open(os.path.join(out, "handshakes.txt"), "w", encoding="ascii") as handle:
        handle.write(f"{len(handshakes)}\n")
        for entry in handshakes:
            handle.write(f"{int(round(entry['at_us'] * 1000))} {WINDOW[entry['window']]} {entry['phase']} "
                         f"{int(round(entry['length_us'] * 1000))}\n")
    with open(os.path.join(out, "bundles.txt"), "w", encoding="ascii") as handle:
        handle.write(f"{len(bundles)}\n")
        for entry in bundles:
            handle.write(f"{int(round(entry['at_us'] * 1000))} {entry['offset']}\n")
    return commands, resets, stalls, handshakes, bundles


# =============================================================================
# Triggered cameras
# =============================================================================

# A frame segment reaches this many cycles (32 training words) beyond its
# first and last line
SEGMENT_MARGIN = 64


def trigger_files(scenario, out, cameras):
    """Segments of the frames that each camera sends on its trigger."""
    sync = dict(scenario.get("frame_sync", {}))
    if not sync.get("triggered", False):
        return sync
    delay_us = float(sync.get("trigger_delay_us", 20.0))
    for camera in cameras:
        segments = []
        for sof, eof in zip(camera["sof_cycles"], camera["eof_cycles"]):
            segments.append([sof - SEGMENT_MARGIN, eof + SEGMENT_MARGIN])

        # The gap that a camera skips after a segment must be a whole number
        # of training words
        for this, following in zip(segments, segments[1:]):
            this[1] += (following[0] - this[1]) % 2
            if this[1] > following[0]:
                raise ScenarioError(f"camera {camera['index']}: frames too close for triggered sending")
        with open(os.path.join(out, f"camera{camera['index']}_trigger.txt"), "w", encoding="ascii") as handle:
            handle.write(f"{len(segments)} {int(round(delay_us * 1e6))}\n")
            for start, end in segments:
                handle.write(f"{start} {end}\n")
        camera["segments"] = segments
    sync["trigger_delay_us"] = delay_us
    sync["segment_margin_us"] = SEGMENT_MARGIN * CAMERA_PERIOD_FS * 1e-9
    return sync


# =============================================================================
# Main
# =============================================================================

def prepare(scenario_path, out, build):
    with open(scenario_path, "rb") as handle:
        scenario = tomllib.load(handle)
    root = os.path.abspath(os.path.join(os.path.dirname(scenario_path), "..", "..", ".."))
    os.makedirs(out, exist_ok=True)
    variant = params.Variant(scenario["variant"])

    timing, cameras = camera_streams(scenario, root, out, build)
    frame_sync = trigger_files(scenario, out, cameras)
    commands, resets, stalls, handshakes, bundles = host_schedule(scenario, out)

    frame_us = timing.frame_period_us
    warmup_us = (scenario.get("warmup_lines", 8) + link.BLANK_LINES) * timing.line_period_us
    frames = max(c["frames"] for c in cameras)
    stream_end_us = warmup_us + frames * frame_us
    late = max([r["end_us"] for r in resets] + [b for _, b in stalls] + [c["at_us"] for c in commands] + [0])
    minimum_us = max(stream_end_us - link.BLANK_LINES * timing.line_period_us, late) + DRAIN_US
    minimum_us = max(minimum_us, float(frame_sync.get("minimum_us", 0.0)))
    limit_us = minimum_us + scenario.get("extra_us", 4000.0)

    expected = dict(
        scenario=os.path.relpath(scenario_path, root), variant=variant.name, variant_code=variant.code,
        width=timing.width, height=timing.height, line_period_us=timing.line_period_us,
        frame_period_us=frame_us, cameras=cameras, commands=commands, resets=resets, stalls=stalls,
        minimum_us=minimum_us, limit_us=limit_us, idle_us=IDLE_US,
        contrast_threshold=scenario.get("contrast_threshold", params.Config.contrast_threshold),
        carry_limit=scenario.get("carry_limit", params.Config.carry_limit),
        smoke=scenario.get("smoke", False), report_delivery=scenario.get("report_delivery", False),
        require_zero_expired=scenario.get("require_zero_expired", False),
        require_boundary_keypoints=scenario.get("require_boundary_keypoints", 0),
        require_jobs_destroyed=scenario.get("require_jobs_destroyed", []),
        require_contested=scenario.get("require_contested", {}),
        require_held=scenario.get("require_held", 0),
        require_both_frame_ends=scenario.get("require_both_frame_ends", 0),
        require_exact_jobs=scenario.get("require_exact_jobs", False),
        recovery_us=float(scenario.get("recovery_us", 0.0)), frame_sync=frame_sync,
        ring=scenario.get("ring", {}), training=scenario.get("training", {}), handshakes=handshakes,
        bundles=bundles)
    with open(os.path.join(out, "expected.json"), "w", encoding="ascii") as handle:
        json.dump(expected, handle, indent=1)
    with open(os.path.join(out, "plusargs"), "w", encoding="ascii") as handle:
        handle.write(f"+camera_dir={out} +host_dir={out} +forced={out}/forced.txt +cuts={out}/cuts.txt "
                     f"+handshakes={out}/handshakes.txt +bundles={out}/bundles.txt +trainings={out}/trainings.txt "
                     f"+takes={out}/takes.txt +minimum_us={int(minimum_us)} +limit_us={int(limit_us)} +idle_us={int(IDLE_US)}\n")
    return expected


def main(argv=None):
    parser = argparse.ArgumentParser(description="Prepare one top-level scenario.")
    parser.add_argument("scenario")
    parser.add_argument("--out", required=True)
    parser.add_argument("--build", default="build", help="replaces {build} in image paths")
    args = parser.parse_args(argv)
    try:
        expected = prepare(args.scenario, os.path.abspath(args.out), os.path.abspath(args.build))
    except (ScenarioError, ValueError, KeyError, OSError) as error:
        print(f"prepare: {args.scenario}: {error}", file=sys.stderr)
        return 1
    print(f"prepare: {expected['scenario']}: {len(expected['cameras'])} cameras, "
          f"{sum(c['frames'] for c in expected['cameras'])} frames, {len(expected['commands'])} commands, "
          f"{len(expected['resets'])} resets, run {expected['minimum_us']:.0f} to {expected['limit_us']:.0f} us")
    return 0


if __name__ == "__main__":
    sys.exit(main())
