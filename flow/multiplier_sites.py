# =============================================================================
# multiplier_sites.py : every multiplier bound to a DSP block of its clock
# =============================================================================
# Runs inside nextpnr-ecp5 (--pre-place), which supplies ctx.

# =============================================================================
# Blocks
# =============================================================================

# The four MULT18X18D of one DSP block share its clock inputs. When two
# clocks meet in one block, nextpnr moves one multiplier to CLK1 but still
# times it against CLK0, so every block here holds multipliers of one clock.
rows = {}
width = 0
for bel in ctx.getBels():  # noqa: F821
    loc = ctx.getBelLocation(bel)  # noqa: F821
    width = max(width, loc.x + 1)
    if ctx.getBelType(bel) == "MULT18X18D":  # noqa: F821
        rows.setdefault(loc.y, []).append((loc.x, bel))

blocks = {}
for y, sites in rows.items():
    sites.sort()
    if len(sites) % 4:
        raise SystemExit("multiplier_sites: row %d has %d multiplier sites" % (y, len(sites)))
    blocks[y] = [sites[i:i + 4] for i in range(0, len(sites), 4)]

upper, middle_row, lower = sorted(blocks)
centre = width // 2


def half(y, side, anchor):
    """Whole blocks of a row on one side of the centre, nearest the anchor first."""
    inside = [block for block in blocks[y]
              if all((x < centre) == (side == 0) for x, _ in block)]
    return sorted(inside, key=lambda block: abs(block[0][0] - anchor))


# =============================================================================
# Groups
# =============================================================================

# Engine 0 serves the left cameras and takes the left half of the two upper
# DSP rows, engine 1 the right half. The vertical pass goes in the lower of
# the two rows, beside the line-store EBR row between them, and the
# horizontal pass and the edge test in the upper row. The builders of each
# engine take the bottom DSP row on their side.
def clock_of(cell):
    port = dict((name, value) for name, value in list(cell.ports)).get("CLK0")
    return str(port.net.name) if port is not None and port.net is not None else ""


multipliers = sorted((name, cell) for name, cell in list(ctx.cells)  # noqa: F821
                     if str(cell.type) == "MULT18X18D")

groups = []
for side in (0, 1):
    prefix = "core.slice[%d]." % side
    engine = [name for name, cell in multipliers if name.startswith(prefix) and "engine_clock" in clock_of(cell)]
    builders = [name for name, cell in multipliers if name.startswith(prefix) and "descriptor_clock" in clock_of(cell)]
    vertical = [name for name in engine if ".u_vertical." in name]
    horizontal = [name for name in engine if name not in vertical]
    groups.append(("engine %d vertical pass" % side, vertical, half(middle_row, side, centre)))
    groups.append(("engine %d horizontal pass and edge test" % side, horizontal, half(upper, side, centre)))
    groups.append(("builders of engine %d" % side, builders,
                   half(lower, side, centre // 2 if side == 0 else centre + centre // 2)))

placed = sum(len(names) for _, names, _ in groups)
if placed != len(multipliers):
    raise SystemExit("multiplier_sites: %d of %d multipliers belong to no group" % (len(multipliers) - placed, len(multipliers)))

# =============================================================================
# Binding
# =============================================================================

for label, names, free in groups:
    sites = [bel for block in free for _, bel in block]
    if len(names) > len(sites):
        raise SystemExit("multiplier_sites: %d multipliers of %s for %d sites" % (len(names), label, len(sites)))
    for name, bel in zip(names, sites):
        ctx.bindBel(bel, ctx.cells[name], STRENGTH_LOCKED)  # noqa: F821
    print("multiplier_sites: %s, %d multipliers in %d blocks"
          % (label, len(names), (len(names) + 3) // 4))
