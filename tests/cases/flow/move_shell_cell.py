# =============================================================================
# move_shell_cell.py : locked shell flip-flop moved before the lock
# =============================================================================
# Runs at the pre-route step ahead of flow/shell_lock.py. The core flip-flop
# bound beside the emptied BEL has another clock, so the lock must move it
# out of the slice before the shell flip-flop can go back.

def sibling(bel):
    return bel[:-1] + ("1" if bel.endswith("0") else "0")


def clock_of(cell):
    ports = dict((name, port) for name, port in list(cell.ports))
    return ports["CLK"].net.name if "CLK" in ports and ports["CLK"].net is not None else None


def use_bypass(cell):
    ports = dict((name, port) for name, port in list(cell.ports))
    if "DI" not in ports or ports["DI"].net is None:
        return
    net = ports["DI"].net.name
    ctx.disconnectPort(cell.name, "DI")  # noqa: F821
    if "M" not in ports:
        cell.addInput("M")
    ctx.connectPort(net, cell.name, "M")  # noqa: F821
    cell.setParam("SD", "0")


flops = [cell for _, cell in sorted(list(ctx.cells), key=lambda item: item[0])  # noqa: F821
         if cell.type == "TRELLIS_FF" and cell.bel]
shell = [cell for cell in flops if cell.name.startswith("shell.")]
core = [cell for cell in flops if not cell.name.startswith("shell.")]
chosen = None
for cell in shell:
    beside = sibling(cell.bel)
    if ctx.getBoundBelCell(beside) is not None:  # noqa: F821
        continue
    others = [flop for flop in core if clock_of(flop) != clock_of(cell)]
    if others:
        chosen = (cell, others[0], beside)
        break
if chosen is None:
    raise SystemExit("move_shell_cell: no shell flip-flop with a free BEL beside it and a core flip-flop "
                     "of another clock")
cell, intruder, beside = chosen
locked_bel = cell.bel

# A free flip-flop BEL in an empty slice, as far from the locked BEL as possible
origin = ctx.getBelLocation(locked_bel)  # noqa: F821
far = None
for bel in ctx.getBels():  # noqa: F821
    if str(ctx.getBelType(bel)) != "TRELLIS_FF" or not ctx.checkBelAvail(bel):  # noqa: F821
        continue
    if ctx.getBoundBelCell(sibling(bel)) is not None:  # noqa: F821
        continue
    loc = ctx.getBelLocation(bel)  # noqa: F821
    distance = abs(loc.x - origin.x) + abs(loc.y - origin.y)
    if far is None or distance > far[0]:
        far = (distance, bel)
if far is None:
    raise SystemExit("move_shell_cell: no free flip-flop BEL")

ctx.unbindBel(locked_bel)  # noqa: F821
use_bypass(cell)
ctx.bindBel(far[1], cell, STRENGTH_WEAK)  # noqa: F821
ctx.unbindBel(intruder.bel)  # noqa: F821
use_bypass(intruder)
ctx.bindBel(beside, intruder, STRENGTH_WEAK)  # noqa: F821
print(f"move_shell_cell: moved {cell.name} from {locked_bel} to {far[1]} and {intruder.name} "
      f"(clock {clock_of(intruder)}) to {beside}")
