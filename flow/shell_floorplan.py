# =============================================================================
# shell_floorplan.py : shell regions and capture sites beside their pins
# =============================================================================
# Runs inside nextpnr-ecp5 (--pre-place) in the reference run only. Locked
# runs take the shell sites from the placement file instead.

import heapq

# =============================================================================
# Groups
# =============================================================================

# Each group keeps its logic within MARGIN tiles of the box around its pads.
# Only LUTs and flip-flops are constrained, so block RAMs and clock cells are
# never asked for a site that the region lacks.
GROUPS = [
    {"region": "camera_left",  "cells": ("shell.camera_ports[0].", "shell.camera_ports[2]."),
     "pads": ("camera_lane0_p[0]", "camera_lane1_p[0]", "camera_clock_p[0]",
              "camera_lane0_p[2]", "camera_lane1_p[2]", "camera_clock_p[2]"), "margin": 22},
    {"region": "camera_right", "cells": ("shell.camera_ports[1].", "shell.camera_ports[3]."),
     "pads": ("camera_lane0_p[1]", "camera_lane1_p[1]", "camera_clock_p[1]",
              "camera_lane0_p[3]", "camera_lane1_p[3]", "camera_clock_p[3]"), "margin": 22},
    {"region": "hyperram_capture", "cells": ("shell.memory_pads.capture_",),
     "pads": tuple("shell.memory_pads.dq_pin[%d].dq_pad" % bit for bit in range(8)), "margin": 3},
]
LOGIC_TYPES = ("TRELLIS_COMB", "TRELLIS_FF")

# A top-edge pad enters the fabric on a JQ wire of the CIB row below it, and
# pin B of a pair enters one column to the right of pin A. The rising flop of
# a bit is bound in the logic tile next to that entry wire and the falling
# flop in the tile after it, because nextpnr allows one clock net, polarity
# and LSR per tile. FF1 of slice A takes M from the same V02 wire in both
# tiles, so the two routes differ only where the V02 wire ends.
CAPTURE_FLOPS = ("shell.memory_pads.capture_rise", "shell.memory_pads.capture_fall")
CAPTURE_BEL = "SLICEA.FF1"

# The pad-to-capture nets carry no timing constraint, so the router treats
# them as slack and detours them round busy wires. Each is routed here on
# the pips of least delay and locked, and the placement file keeps the route.
CAPTURE_ROUTE_MARGIN = 3

width = 0
height = 0
logic_tiles = set()
for bel in ctx.getBels():  # noqa: F821
    loc = ctx.getBelLocation(bel)  # noqa: F821
    width = max(width, loc.x + 1)
    height = max(height, loc.y + 1)
    if str(ctx.getBelType(bel)) == "TRELLIS_FF":  # noqa: F821
        logic_tiles.add((loc.x, loc.y))

# =============================================================================
# Regions
# =============================================================================

pad_sites = {}
pad_bels = {}
for name, cell in list(ctx.cells):  # noqa: F821
    if str(cell.type) != "TRELLIS_IO":
        continue
    bel = cell.bel or (str(cell.attrs["BEL"]) if "BEL" in cell.attrs else "")
    if bel:
        pad_sites[name.replace("$tr_io", "")] = ctx.getBelLocation(bel)  # noqa: F821
        pad_bels[name] = bel

for group in GROUPS:
    sites = [pad_sites[pad] for pad in group["pads"] if pad in pad_sites]
    if len(sites) != len(group["pads"]):
        missing = [pad for pad in group["pads"] if pad not in pad_sites]
        raise SystemExit("shell_floorplan: no site for pads " + ", ".join(missing))
    margin = group["margin"]
    x0 = max(0, min(site.x for site in sites) - margin)
    x1 = min(width - 1, max(site.x for site in sites) + margin)
    y0 = max(0, min(site.y for site in sites) - margin)
    y1 = min(height - 1, max(site.y for site in sites) + margin)
    ctx.createRectangularRegion(group["region"], x0, y0, x1, y1)  # noqa: F821

    count = 0
    for name, cell in list(ctx.cells):  # noqa: F821
        if str(cell.type) in LOGIC_TYPES and name.startswith(group["cells"]) and not name.startswith(CAPTURE_FLOPS):
            ctx.constrainCellToRegion(name, group["region"])  # noqa: F821
            count += 1
    if count == 0:
        raise SystemExit("shell_floorplan: no cell for region " + group["region"])
    print("shell_floorplan: %s x %d-%d y %d-%d: %d logic cells" % (group["region"], x0, x1, y0, y1, count))

# =============================================================================
# Capture flops
# =============================================================================

def wire_location(wire):
    column, row = wire.split("/")[:2]
    return int(column[1:]), int(row[1:])


def entry_wire(bel):
    """First wire after the pad's input that lies outside the pad's tile."""
    pad_location = ctx.getBelLocation(bel)  # noqa: F821
    pending = [ctx.getBelPinWire(bel, "O")]  # noqa: F821
    for _ in range(4):
        following = []
        for wire in pending:
            for pip in list(ctx.getPipsDownhill(wire)):  # noqa: F821
                target = ctx.getPipDstWire(pip)  # noqa: F821
                if wire_location(target) != (pad_location.x, pad_location.y):
                    return target
                following.append(target)
        pending = following
    raise SystemExit("shell_floorplan: the input of %s does not leave its tile" % bel)


bound = []
capture_nets = {}
for name, cell in list(ctx.cells):  # noqa: F821
    if str(cell.type) != "TRELLIS_FF" or not name.startswith(CAPTURE_FLOPS):
        continue
    ports = dict((port_name, port) for port_name, port in list(cell.ports))
    if "M" not in ports or ports["M"].net is None or ("DI" in ports and ports["DI"].net is not None):
        raise SystemExit("shell_floorplan: capture flop %s is not fed on M" % name)
    pad = ports["M"].net.driver.cell
    if pad is None or str(pad.type) != "TRELLIS_IO" or pad.name not in pad_bels:
        raise SystemExit("shell_floorplan: capture flop %s is not fed by a placed pad" % name)

    entry = wire_location(entry_wire(pad_bels[pad.name]))
    tile = min(logic_tiles, key=lambda site: (abs(site[0] - entry[0]) + abs(site[1] - entry[1]), site))
    if name.startswith("shell.memory_pads.capture_fall"):
        tile = (2 * tile[0] - entry[0], 2 * tile[1] - entry[1])
    bel = "X%d/Y%d/%s" % (tile[0], tile[1], CAPTURE_BEL)
    if tile not in logic_tiles or not ctx.checkBelAvail(bel):  # noqa: F821
        raise SystemExit("shell_floorplan: %s for %s is taken or missing" % (bel, name))
    ctx.bindBel(bel, cell, STRENGTH_LOCKED)  # noqa: F821
    bound.append((pad.name.replace("$tr_io", "").split(".")[-2], bel))
    capture_nets.setdefault(ports["M"].net.name, []).append(bel)

if len(bound) != 16:
    raise SystemExit("shell_floorplan: %d capture flops found, 16 expected" % len(bound))
invalid = [bel for _, bel in bound if not ctx.isBelLocationValid(bel, False)]  # noqa: F821
if invalid:
    raise SystemExit("shell_floorplan: capture tiles not legal: " + ", ".join(invalid))
print("shell_floorplan: capture flops bound: " + ", ".join("%s %s" % item for item in sorted(bound)))

# =============================================================================
# Capture routes
# =============================================================================

def fastest_tree(source, sinks):
    """Pip driving each wire on the least-delay paths from source to sinks."""
    x0, y0 = wire_location(source)
    arrival = {source: 0}
    driver = {}
    pending = [(0, source)]
    remaining = set(sinks)
    while pending and remaining:
        delay, wire = heapq.heappop(pending)
        if delay > arrival[wire]:
            continue
        remaining.discard(wire)
        for pip in list(ctx.getPipsDownhill(wire)):  # noqa: F821
            target = ctx.getPipDstWire(pip)  # noqa: F821
            x, y = wire_location(target)
            if abs(x - x0) > CAPTURE_ROUTE_MARGIN or abs(y - y0) > CAPTURE_ROUTE_MARGIN + 2:
                continue
            if not ctx.checkPipAvail(pip) or not ctx.checkWireAvail(target):  # noqa: F821
                continue
            total = delay + ctx.getPipDelay(pip).maxDelay()  # noqa: F821
            if total < arrival.get(target, total + 1):
                arrival[target] = total
                driver[target] = pip
                heapq.heappush(pending, (total, target))
    if remaining:
        raise SystemExit("shell_floorplan: no route from %s to %s" % (source, ", ".join(sorted(remaining))))
    tree = {}
    for sink in sinks:
        wire = sink
        while wire != source and wire not in tree:
            tree[wire] = driver[wire]
            wire = ctx.getPipSrcWire(driver[wire])  # noqa: F821
    return tree


for net_name, bels in sorted(capture_nets.items()):
    net = ctx.nets[net_name]  # noqa: F821
    source = ctx.getBelPinWire(pad_bels[net.driver.cell.name], "O")  # noqa: F821
    tree = fastest_tree(source, [ctx.getBelPinWire(bel, "M") for bel in bels])  # noqa: F821
    ctx.bindWire(source, net, STRENGTH_LOCKED)  # noqa: F821
    for pip in tree.values():
        ctx.bindPip(pip, net, STRENGTH_LOCKED)  # noqa: F821
    print("shell_floorplan: %s routed on %d pips" % (net_name, len(tree)))
