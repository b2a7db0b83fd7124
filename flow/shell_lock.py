#!/usr/bin/env python3
# =============================================================================
# shell_lock.py : save, lock and compare the shell placement
# =============================================================================
import argparse
import hashlib
import json
import os
import re
import sys

DEFAULT_PREFIX = "shell."

# The shell holds every I/O cell, whatever nextpnr names it
IO_TYPES = {"TRELLIS_IO", "IOLOGIC", "SIOLOGIC"}

# Clock buffers that nextpnr inserts belong to the shell when the shell
# drives them
INSERTED_CLOCK_TYPES = {"DCCA", "TRELLIS_ECLKBUF", "ECLKBRIDGECS", "DCSC"}

# Carry-chain end cells that the packer numbers across the whole design
CHAIN_CELL = re.compile(r"^\$nextpnr_CCU2C_\d+\$CCU2_COMB([01])$")

CONSTANT_NETS = {"$PACKER_GND_NET", "$PACKER_VCC_NET"}

# Clocks whose paths lie inside the shell, by their global net name
SHELL_CLOCKS = r"shell\.|osc_clock"


class LockError(Exception):
    pass


# =============================================================================
# Design view
# =============================================================================

class Design:
    """Cells, their BELs and nets, from nextpnr or from a routed JSON.

    cells: name -> {"type", "bel", "ports": {port: net}}
    nets:  name -> {"driver": (cell, port), "users": [(cell, port)], "routing": [(wire, pip)]}"""

    def __init__(self, cells, nets):
        self.cells = cells
        self.nets = nets

    @classmethod
    def from_context(cls, ctx):
        cells, nets = {}, {}
        for name, cell in list(ctx.cells):
            ports = {}
            for port_name, port in list(cell.ports):
                if port.net is not None:
                    ports[port_name] = port.net.name
            cells[name] = {"type": cell.type, "bel": cell.bel or "", "ports": ports}
        for name, net in list(ctx.nets):
            driver = (net.driver.cell.name, net.driver.port) if net.driver.cell is not None else None
            # The bound vectors give an iterator that Python cannot iterate
            # again, so each is copied into a list first.
            users = [(user.cell.name, user.port) for user in list(net.users) if user.cell is not None]
            routing = [(item.first, item.second.pip or "") for item in list(net.wires)]
            nets[name] = {"driver": driver, "users": users, "routing": routing}
        return cls(cells, nets)

    @classmethod
    def from_json(cls, path):
        with open(path) as handle:
            module = next(iter(json.load(handle)["modules"].values()))
        net_of_bit = {}
        nets = {}
        for name, entry in module["netnames"].items():
            bits = [bit for bit in entry["bits"] if isinstance(bit, int)]
            if len(bits) != 1 or bits[0] in net_of_bit:
                continue
            net_of_bit[bits[0]] = name
            fields = entry.get("attributes", {}).get("ROUTING", "").split(";")
            routing = [(fields[i], fields[i + 1]) for i in range(0, len(fields) - 2, 3)]
            nets[name] = {"driver": None, "users": [], "routing": routing}
        cells = {}
        for name, cell in module["cells"].items():
            ports = {}
            for port, bits in cell["connections"].items():
                if len(bits) == 1 and bits[0] in net_of_bit:
                    net = net_of_bit[bits[0]]
                    ports[port] = net
                    if cell["port_directions"].get(port) == "output":
                        nets[net]["driver"] = (name, port)
                    else:
                        nets[net]["users"].append((name, port))
            cells[name] = {"type": cell["type"], "bel": cell["attributes"].get("NEXTPNR_BEL", ""),
                           "ports": ports}
        return cls(cells, nets)

    # =========================================================================
    # Shell membership and stable names
    # =========================================================================

    def neighbours(self, name, ports=None):
        found = []
        for port, net in self.cells[name]["ports"].items():
            if (ports and port not in ports) or net in CONSTANT_NETS or net not in self.nets:
                continue
            entry = self.nets[net]
            for other, other_port in ([entry["driver"]] if entry["driver"] else []) + entry["users"]:
                if other != name:
                    found.append((port, other, other_port))
        return found

    def stable_name(self, name):
        """Name that does not depend on the rest of the design.

        A packer-numbered carry cell is named after the chain cell that its
        pair continues."""
        match = CHAIN_CELL.match(name)
        if not match:
            return name
        pair = [name] + [other for (_, other, _) in self.neighbours(name, ("FCI", "FCO"))
                         if CHAIN_CELL.match(other)]
        for member in pair:
            for (port, other, _) in self.neighbours(member, ("FCI", "FCO")):
                if not CHAIN_CELL.match(other):
                    side = "after" if port == "FCI" else "before"
                    return f"$chain_{side}[{other}]$CCU2_COMB{match.group(1)}"
        raise LockError(f"carry cell {name} has no named chain neighbour")

    def shell_cells(self, prefix):
        members = {name for name, cell in self.cells.items()
                   if name.startswith(prefix) or cell["type"] in IO_TYPES}
        for name, cell in self.cells.items():
            if name in members or not name.startswith("$"):
                continue
            if cell["type"] in INSERTED_CLOCK_TYPES:
                drivers = [other for (port, other, other_port) in self.neighbours(name)
                           if self.nets[cell["ports"][port]]["driver"] == (other, other_port)]
                if drivers and all(other in members for other in drivers):
                    members.add(name)
        for name in self.cells:
            if CHAIN_CELL.match(name):
                anchor = self.stable_name(name).split("[", 1)[1].rsplit("]", 1)[0]
                if anchor in members:
                    members.add(name)
        return {self.stable_name(name): name for name in members}

    def boundary_pairs(self, members):
        """Flip-flops fed on DI by a LUT on the other side of the boundary.

        The packer makes such a LUT and flip-flop one placement cluster,
        which ties a locked cell to one that moves."""
        inside = set(members.values())
        pairs = []
        for name, cell in self.cells.items():
            if cell["type"] != "TRELLIS_FF" or "DI" not in cell["ports"]:
                continue
            entry = self.nets[cell["ports"]["DI"]]
            if entry["driver"] is None or len(entry["users"]) != 1:
                continue
            driver = entry["driver"][0]
            if self.cells[driver]["type"] == "TRELLIS_COMB" and (name in inside) != (driver in inside):
                pairs.append(f"{driver} -> {name}")
        return sorted(pairs)

    def shell_nets(self, members):
        """Nets whose driver and every user sit in the shell.

        Global clock nets are left out, because nextpnr routes them with a
        router of its own that the locked wires would confuse."""
        inside = set(members.values())
        result = {}
        for net, entry in self.nets.items():
            if net in CONSTANT_NETS or entry["driver"] is None or not entry["users"]:
                continue
            if self.cells[entry["driver"][0]]["type"] in INSERTED_CLOCK_TYPES:
                continue
            cells = [entry["driver"][0]] + [cell for (cell, _) in entry["users"]]
            if all(cell in inside for cell in cells):
                driver_cell, driver_port = entry["driver"]
                result[f"{self.stable_name(driver_cell)}/{driver_port}"] = net
        return result


# =============================================================================
# Placement file
# =============================================================================

def netlist_digest(path):
    """Hash of the cells and connections of the shell netlist.

    Attributes are left out, so an edit that only moves source lines does
    not make the placement stale."""
    if not os.path.isfile(path):
        raise LockError(f"missing shell netlist {path}")
    with open(path) as handle:
        modules = json.load(handle)["modules"]
    body = {}
    for name, module in sorted(modules.items()):
        if module.get("attributes", {}).get("blackbox"):
            continue
        body[name] = {"ports": module.get("ports", {}),
                      "cells": {cell: [entry["type"], entry.get("parameters", {}), entry["connections"]]
                                for cell, entry in module["cells"].items()}}
    if not body:
        raise LockError(f"{path} holds no module")
    return hashlib.sha256(json.dumps(body, sort_keys=True).encode()).hexdigest()


def write_lock(record, path):
    lines = ["# " + "=" * 77,
             f"# {os.path.basename(path)} : shell cell sites of the reference run",
             "# " + "=" * 77,
             "# Generated by flow/shell_lock.py from the routed reference run. Rebuild",
             "# it with make shell-reference whenever the shell netlist changes.",
             "",
             f"netlist    {record['netlist']}",
             f"prefix     {record['prefix']}",
             f"reference  {record['reference']}",
             ""]
    for stable, cell in sorted(record["cells"].items()):
        lines.append(f"cell {cell['type']:14s} {cell['bel']:24s} {cell.get('input', '-'):2s} {stable}")
    for key, routing in sorted(record["nets"].items()):
        hops = " ".join(f"{wire} {pip or '-'}" for wire, pip in routing)
        lines.append(f"net {key} {hops}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def read_lock(path):
    if not os.path.isfile(path):
        raise LockError(f"missing placement file {path}")
    record = {"cells": {}, "nets": {}}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] in ("netlist", "prefix", "reference") and len(words) >= 2:
                record[words[0]] = " ".join(words[1:])
            elif words[0] == "cell" and len(words) == 5:
                cell = {"type": words[1], "bel": words[2]}
                if words[3] != "-":
                    cell["input"] = words[3]
                record["cells"][words[4]] = cell
            elif words[0] == "net" and len(words) >= 4 and len(words) % 2 == 0:
                hops = words[2:]
                record["nets"][words[1]] = [(hops[i], "" if hops[i + 1] == "-" else hops[i + 1])
                                            for i in range(0, len(hops), 2)]
            else:
                raise LockError(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
    for field in ("netlist", "prefix", "reference"):
        if field not in record:
            raise LockError(f"{path} has no {field} line")
    if not record["cells"]:
        raise LockError(f"{path} lists no cell")
    return record


def check_reference_timing(report_path, pattern):
    """The shell keeps its reference placement in every run, so a shell
    clock that the reference misses is missed everywhere."""
    if not os.path.isfile(report_path):
        raise LockError(f"missing {report_path}")
    with open(report_path) as handle:
        clocks = json.load(handle).get("fmax")
    if not clocks:
        raise LockError(f"{report_path} has no clock section")
    missed = sorted(f"{name} {entry['achieved']:.2f} of {entry['constraint']:.2f} MHz"
                    for name, entry in clocks.items()
                    if re.search(pattern, name) and entry["achieved"] < entry["constraint"])
    if missed:
        raise LockError("the reference run misses shell clocks, so its placement is not written: "
                        + ", ".join(missed))


def check_reference_log(log_path, pattern):
    """nextpnr reports an illegal placement as an error and still routes it,
    and the reference ignores its exit status because core clocks may miss.
    Every error line other than a core clock's frequency therefore stops the
    placement from being written."""
    if not os.path.isfile(log_path):
        raise LockError(f"missing {log_path}")
    errors = []
    with open(log_path, errors="replace") as handle:
        for line in handle:
            if not line.startswith("ERROR:"):
                continue
            clock = re.match(r"ERROR: Max frequency for clock\s+'([^']+)'", line)
            if clock and not re.search(pattern, clock.group(1)):
                continue
            errors.append(line.strip())
    if errors:
        raise LockError("the reference log reports errors, so its placement is not written: "
                        + "; ".join(errors[:5]))


def check_fresh(record, lock_path, netlist):
    digest = netlist_digest(netlist)
    if digest != record["netlist"]:
        raise LockError(f"{lock_path} is stale: it was made for shell netlist {record['netlist'][:16]}, "
                        f"but {netlist} is {digest[:16]}. Run make shell-reference to place the shell again.")


# =============================================================================
# Inside nextpnr
# =============================================================================

def save(design, path, prefix, netlist, reference, routing):
    """Write the shell sites, and the routing of the shell nets whose key
    matches the pattern ROUTING (None saves no routing)."""
    members = design.shell_cells(prefix)
    if not members:
        raise LockError(f"no cell starts with {prefix}")
    unplaced = sorted(name for name in members.values() if not design.cells[name]["bel"])
    if unplaced:
        raise LockError("unplaced shell cells: " + ", ".join(unplaced[:10]))
    pairs = design.boundary_pairs(members)
    if pairs:
        raise LockError(boundary_message(pairs))
    record = {"prefix": prefix, "netlist": netlist_digest(netlist), "reference": reference,
              "cells": {stable: cell_record(design.cells[name]) for stable, name in sorted(members.items())},
              "nets": {}}
    if routing is not None:
        record["nets"] = {key: design.nets[net]["routing"]
                          for key, net in sorted(design.shell_nets(members).items()) if re.fullmatch(routing, key)}
        if not record["nets"]:
            raise LockError(f"no shell net matches the routing pattern {routing}")
    write_lock(record, path)
    print(f"shell_lock: saved {len(record['cells'])} cells and {len(record['nets'])} nets to {path}")


def boundary_message(pairs):
    return (f"{len(pairs)} LUT and flip-flop pairs straddle the shell boundary, so the shell cannot be "
            "locked until these signals are registered on the side of the LUT: " + ", ".join(pairs[:10]))


def cell_record(cell):
    record = {"type": cell["type"], "bel": cell["bel"]}
    if cell["type"] == "TRELLIS_FF":
        record["input"] = "DI" if "DI" in cell["ports"] else "M"
    return record


def compare_members(saved, members, design):
    missing = sorted(set(saved) - set(members))
    extra = sorted(set(members) - set(saved))
    wrong = sorted(stable for stable in set(saved) & set(members)
                   if saved[stable]["type"] != design.cells[members[stable]]["type"])
    problems = []
    if missing:
        problems.append(f"{len(missing)} shell cells of the lock are missing from the design: "
                        + ", ".join(missing[:10]))
    if extra:
        problems.append(f"{len(extra)} shell cells of the design are missing from the lock: "
                        + ", ".join(extra[:10]))
    if wrong:
        problems.append(f"{len(wrong)} shell cells changed type: " + ", ".join(wrong[:10]))
    return problems


def lock_placement(ctx, record, strength):
    design = Design.from_context(ctx)
    members = design.shell_cells(record["prefix"])
    problems = compare_members(record["cells"], members, design)
    pairs = design.boundary_pairs(members)
    if pairs:
        problems.append(boundary_message(pairs))
    if problems:
        raise LockError("\n".join(problems))
    inside = set(members.values())

    for stable, name in sorted(members.items()):
        bel = record["cells"][stable]["bel"]
        cell = ctx.cells[name]
        if cell.bel or "BEL" in cell.attrs:
            # I/O cells are placed by their LOCATE and global buffers while
            # packing, so those are only compared
            placed_at = cell.bel or str(cell.attrs["BEL"])
            if placed_at != bel:
                raise LockError(f"{name} is placed at {placed_at} before placement, the lock has {bel}")
            continue
        try:
            available = ctx.checkBelAvail(bel)
        except Exception:
            raise LockError(f"BEL {bel} of {name} does not exist")
        if not available:
            raise LockError(f"BEL {bel} of {name} is taken")

        # A flip-flop on DI whose LUT will not sit beside it would make its
        # slice illegal at the locked BEL, and the placer would then move it
        # despite the lock, so it takes M before it is bound. That is the
        # case when the reference run used M, and when the driver is outside
        # the shell, such as the constant driver.
        if "DI" in design.cells[name]["ports"]:
            driver = design.nets[design.cells[name]["ports"]["DI"]]["driver"]
            if record["cells"][stable].get("input") == "M" or driver is None or driver[0] not in inside:
                take_bypass_input(ctx, cell, bel)
        ctx.bindBel(bel, cell, strength)
    print(f"shell_lock: locked {len(members)} shell cells")


def restore_placement(ctx, record, members, strength):
    """Put back shell cells that the placer moved despite the lock.

    The legaliser of the static placer may rip up a locked cell that is not
    in a cluster, and it leaves a locked BEL bound twice when it moves a
    cluster that holds one. HeAP has moved a locked flip-flop as well. A
    moved cell is bound at its locked BEL again. A core cell that took the
    BEL meanwhile goes to the BEL that the shell cell left. When either slice
    is then illegal, because the core cells beside the locked BEL have
    another clock, set or reset than the shell cell, those core cells move
    one at a time to the nearest free BEL of their type where both slices
    stay legal. Every move is logged, and the routed run is checked against
    the lock afterwards."""
    inside = set(members.values())
    restored = []
    relocated = []
    sites = None
    for stable, name in sorted(members.items()):
        bel = record["cells"][stable]["bel"]
        cell = ctx.cells[name]
        if cell.bel == bel:
            continue
        moved_to = cell.bel
        holder = ctx.getBoundBelCell(bel)
        if holder is not None and holder.name != name and (holder.name in inside or holder.type != cell.type):
            raise LockError(f"{name} was moved to {moved_to} and {holder.name} took its BEL {bel}")
        print(f"shell_lock: {name} was moved from {bel} to {moved_to}"
              + (f", where {holder.name} took its place" if holder is not None and holder.name != name else ""))
        ctx.unbindBel(moved_to)
        if holder is not None:
            ctx.unbindBel(bel)
        ctx.bindBel(bel, cell, strength)
        if cell.type == "TRELLIS_FF" and str(cell.params["SD"]).strip() == "1":
            take_bypass_input(ctx, cell, bel)
        if holder is not None and holder.name != name:
            ctx.bindBel(moved_to, holder, STRENGTH_WEAK)  # noqa: F821
            if holder.type == "TRELLIS_FF":
                take_bypass_input(ctx, holder, moved_to)
        if not ctx.isBelLocationValid(bel, False):
            if sites is None:
                sites = free_sites(ctx)
            relocated += clear_slice(ctx, bel, inside, sites)
        if not ctx.isBelLocationValid(moved_to, False):
            if sites is None:
                sites = free_sites(ctx)
            relocated += clear_slice(ctx, moved_to, inside, sites)
        if not (ctx.isBelLocationValid(bel, False) and ctx.isBelLocationValid(moved_to, False)):
            raise LockError(f"{name} cannot go back to {bel} without breaking a slice: "
                            + slice_contents(ctx, bel))
        restored.append(name)
    if restored:
        print(f"shell_lock: put {len(restored)} moved shell cells back: " + ", ".join(restored[:10]))
    if relocated:
        print(f"shell_lock: moved {len(relocated)} core cells out of their slices: " + "; ".join(relocated[:10]))


def slice_of(bel):
    """The tile and slice part of a slice BEL name, as X111/Y31/SLICEB."""
    return bel.split(".")[0]


def tile_cells(ctx, bel, kinds):
    """The slice BELs of the tile of bel, slice by slice, with their cells."""
    tile = bel.rsplit("/", 1)[0]
    for suffix in ("A", "B", "C", "D"):
        for kind in kinds:
            name = f"{tile}/SLICE{suffix}.{kind}"
            try:
                holder = ctx.getBoundBelCell(name)
            except Exception:
                continue
            if holder is not None:
                yield name, holder


def slice_contents(ctx, bel):
    parts = [f"{name}={holder.name}" for name, holder in tile_cells(ctx, bel, ("LUT0", "LUT1", "FF0", "FF1"))]
    return ", ".join(parts) or "empty"


def free_sites(ctx):
    """Free slice BELs by type, each with its location."""
    sites = {}
    for bel in ctx.getBels():
        kind = str(ctx.getBelType(bel))
        if kind in ("TRELLIS_FF", "TRELLIS_COMB") and ctx.checkBelAvail(bel):
            loc = ctx.getBelLocation(bel)
            sites.setdefault(kind, []).append((loc.x, loc.y, bel))
    return sites


def clear_slice(ctx, bel, inside, sites):
    """Move core cells out of the tile of bel until its slices are legal.

    The cells of the same slice go first. Each goes to the nearest free BEL
    of its type where its new slice is legal too; a flip-flop whose LUT it
    leaves behind takes its bypass input."""
    own = slice_of(bel)
    loc = ctx.getBelLocation(bel)
    candidates = []
    for name, holder in tile_cells(ctx, bel, ("FF0", "FF1", "LUT0", "LUT1")):
        if holder.name in inside or int(holder.belStrength) > int(STRENGTH_STRONG):  # noqa: F821
            continue
        # Only plain logic moves: carry chains and RAM keep their places
        if str(holder.type) == "TRELLIS_COMB" and str(holder.params["MODE"]).strip() != "LOGIC":
            continue
        candidates.append((slice_of(name) != own, name, holder))
    moved = []
    for _, name, holder in sorted(candidates, key=lambda item: (item[0], item[1])):
        if ctx.isBelLocationValid(bel, False):
            break
        kind = str(holder.type)
        options = sorted(sites.get(kind, []), key=lambda site: abs(site[0] - loc.x) + abs(site[1] - loc.y))
        ctx.unbindBel(name)
        for _x, _y, target in options[:400]:
            if not ctx.checkBelAvail(target) or slice_of(target) == slice_of(name):
                continue
            ctx.bindBel(target, holder, STRENGTH_WEAK)  # noqa: F821
            if kind == "TRELLIS_FF":
                take_bypass_input(ctx, holder, target)
            else:
                # The flip-flops that took this LUT on DI now take it on M
                for _port, port in list(holder.ports):
                    if port.net is None or port.net.driver.cell is None \
                            or port.net.driver.cell.name != holder.name:
                        continue
                    for user in list(port.net.users):
                        if user.cell is not None and user.port == "DI" and user.cell.bel:
                            take_bypass_input(ctx, user.cell, user.cell.bel)
            if ctx.isBelLocationValid(target, False):
                sites[kind] = [site for site in sites[kind] if site[2] != target]
                sites.setdefault(kind, []).append((loc.x, loc.y, name))
                moved.append(f"{holder.name} {name} -> {target}")
                break
            ctx.unbindBel(target)
        else:
            ctx.bindBel(name, holder, STRENGTH_WEAK)  # noqa: F821
    return moved


def take_bypass_input(ctx, cell, bel):
    """Feed a flip-flop through M when the LUT on its DI is elsewhere.

    DI only reaches the LUT beside the flip-flop, and the placer makes the
    same change for the cells it places itself."""
    port = dict((name, value) for name, value in list(cell.ports)).get("DI")
    net = port.net if port is not None else None
    if net is None:
        return
    driver = net.driver.cell
    if driver is not None and driver.bel and driver.bel.split(".")[0] == bel.split(".")[0] \
            and driver.bel[-1] == bel[-1]:
        return
    ctx.disconnectPort(cell.name, "DI")
    if "M" not in dict((name, value) for name, value in list(cell.ports)):
        cell.addInput("M")
    ctx.connectPort(net.name, cell.name, "M")
    cell.setParam("SD", "0")


def lock_routing(ctx, record, strength):
    """Bind the saved routing of every net of the placement file.

    A saved route whose wires or pips are taken stops the run, because the
    router would give that net another delay."""
    design = Design.from_context(ctx)
    members = design.shell_cells(record["prefix"])
    nets = design.shell_nets(members)
    missing = sorted(set(record["nets"]) - set(nets))
    if missing:
        raise LockError(f"{len(missing)} shell nets of the lock are missing: " + ", ".join(missing[:10]))
    bound = 0
    blocked = []
    for key, routing in sorted(record["nets"].items()):
        net = ctx.nets[nets[key]]
        holder = None
        for wire, pip in routing:
            if pip and not ctx.checkPipAvail(pip):
                holder = ctx.getConflictingPipNet(pip)
            elif not pip and not ctx.checkWireAvail(wire):
                holder = ctx.getConflictingWireNet(wire)
            else:
                continue
            blocked.append(f"{key} ({pip or wire}, held by {holder.name if holder else 'the device'})")
            break
        else:
            for wire, pip in routing:
                if pip:
                    ctx.bindPip(pip, net, strength)
                else:
                    ctx.bindWire(wire, net, strength)
            bound += 1
    if blocked:
        raise LockError(f"{len(blocked)} locked shell routes are blocked: " + "; ".join(blocked[:5]))
    print(f"shell_lock: locked the routing of {bound} shell nets")


def run_in_nextpnr(ctx, strength):
    action = os.environ.get("SHELL_LOCK_ACTION")
    path = os.environ.get("SHELL_LOCK_FILE")
    netlist = os.environ.get("SHELL_NETLIST")
    if action not in ("save", "lock") or not path:
        raise LockError("set SHELL_LOCK_ACTION to save or lock and SHELL_LOCK_FILE to the placement file")
    if action == "save":
        if not netlist:
            raise LockError("set SHELL_NETLIST to the shell netlist that the placement belongs to")
        save(Design.from_context(ctx), path, os.environ.get("SHELL_PREFIX", DEFAULT_PREFIX), netlist,
             os.environ.get("SHELL_REFERENCE", "unnamed run"),
             ".*" if os.environ.get("SHELL_LOCK_ROUTING") == "1" else None)
        return
    record = read_lock(path)
    if netlist:
        check_fresh(record, path, netlist)
    if not all(cell.bel for _, cell in list(ctx.cells)):
        lock_placement(ctx, record, strength)
        return
    design = Design.from_context(ctx)
    restore_placement(ctx, record, design.shell_cells(record["prefix"]), strength)

    # Every route of the file is locked. On the full design the file holds
    # only the pad-to-capture nets, because the LUT input permutations of a
    # shell slice depend on the core cells beside it.
    if os.environ.get("SHELL_LOCK_ROUTING") == "1" and not record["nets"]:
        raise LockError(f"{path} holds no routing")
    if record["nets"]:
        lock_routing(ctx, record, strength)


# =============================================================================
# Comparison of routed runs
# =============================================================================

def compare_cells(saved, design, prefix):
    members = design.shell_cells(prefix)
    problems = compare_members(saved, members, design)
    moved = sorted(stable for stable in set(saved) & set(members)
                   if saved[stable]["bel"] != design.cells[members[stable]]["bel"])
    if moved:
        problems.append(f"{len(moved)} shell cells sit on other BELs: " + ", ".join(moved[:10]))
    retyped = {stable for stable in set(saved) & set(members)
               if saved[stable]["type"] != design.cells[members[stable]]["type"]}
    same = len(set(saved) & set(members)) - len(retyped | set(moved))
    return members, same, problems


def check(lock_path, routed_path):
    record = read_lock(lock_path)
    design = Design.from_json(routed_path)
    members, same, problems = compare_cells(record["cells"], design, record["prefix"])
    lines = [f"{'':32s} {'placement':>10s} {'run':>10s}",
             f"{'shell cells':32s} {len(record['cells']):10d} {len(members):10d}",
             f"{'same name, type and BEL':32s} {'':10s} {same:10d}"]

    # Locked routes
    nets = design.shell_nets(members)
    missing = sorted(set(record["nets"]) - set(nets))
    rerouted = sorted(key for key in set(record["nets"]) & set(nets)
                      if set(record["nets"][key]) != set(design.nets[nets[key]]["routing"]))
    if missing:
        problems.append(f"{len(missing)} locked shell nets are missing from the run: " + ", ".join(missing[:10]))
    if rerouted:
        problems.append(f"{len(rerouted)} locked shell nets are routed differently: " + ", ".join(rerouted[:10]))
    lines += [f"{'locked routes':32s} {len(record['nets']):10d} {len(record['nets']) - len(missing):10d}",
              f"{'same wires and pips':32s} {'':10s} {len(record['nets']) - len(missing) - len(rerouted):10d}"]
    return lines, problems


def compare(first_path, second_path, prefix, require_routing):
    first, second = Design.from_json(first_path), Design.from_json(second_path)
    first_members = first.shell_cells(prefix)
    if not first_members:
        raise LockError(f"no cell of {first_path} starts with {prefix}")
    saved = {stable: {"type": first.cells[name]["type"], "bel": first.cells[name]["bel"]}
             for stable, name in first_members.items()}
    second_members, same, problems = compare_cells(saved, second, prefix)

    # A shell output that one variant leaves unused makes its net look
    # internal to the shell, so the net sets may differ at the boundary
    first_nets, second_nets = first.shell_nets(first_members), second.shell_nets(second_members)
    if set(first_nets) != set(second_nets) and require_routing:
        problems.append(f"shell nets differ: {len(set(first_nets) ^ set(second_nets))} not in both runs")
    rerouted = sorted(key for key in set(first_nets) & set(second_nets)
                      if set(first.nets[first_nets[key]]["routing"]) != set(second.nets[second_nets[key]]["routing"]))
    if rerouted and require_routing:
        problems.append(f"{len(rerouted)} shell nets are routed differently: " + ", ".join(rerouted[:10]))

    lines = [f"{'':32s} {'first run':>10s} {'second run':>10s}",
             f"{'shell cells':32s} {len(first_members):10d} {len(second_members):10d}",
             f"{'same name, type and BEL':32s} {'':10s} {same:10d}",
             f"{'shell nets':32s} {len(first_nets):10d} {len(second_nets):10d}",
             f"{'shell nets routed the same':32s} {'':10s} "
             f"{len(set(first_nets) & set(second_nets)) - len(rerouted):10d}"]
    return lines, problems


def main():
    parser = argparse.ArgumentParser(description="write, check and compare the shell placement")
    commands = parser.add_subparsers(dest="command", required=True)

    write = commands.add_parser("write", help="write the placement file from a routed reference run")
    write.add_argument("routed")
    write.add_argument("netlist", help="shell netlist that the run was built from")
    write.add_argument("placement")
    write.add_argument("--reference", default="tracking seed 1")
    write.add_argument("--routing", nargs="?", const=".*", metavar="PATTERN",
                       help="save the routing of the shell nets whose key (driver/port) matches PATTERN, "
                            "or of every shell net")
    write.add_argument("--timing", help="report.json of the reference run, whose shell clocks must be met")
    write.add_argument("--log", help="nextpnr log of the reference run, which must hold no error but core clocks")
    write.add_argument("--shell-clocks", default=SHELL_CLOCKS, help="pattern of the shell clock net names")
    write.add_argument("--prefix", default=DEFAULT_PREFIX)

    fresh = commands.add_parser("fresh", help="fail unless the placement belongs to the shell netlist")
    fresh.add_argument("placement")
    fresh.add_argument("netlist")

    check_parser = commands.add_parser("check", help="compare a routed run with the placement file")
    check_parser.add_argument("placement")
    check_parser.add_argument("routed")

    compare_parser = commands.add_parser("compare", help="compare the shell cells of two routed runs")
    compare_parser.add_argument("first")
    compare_parser.add_argument("second")
    compare_parser.add_argument("--require-routing", action="store_true",
                                help="fail when a net inside the shell is routed differently")
    compare_parser.add_argument("--prefix", default=DEFAULT_PREFIX)
    arguments = parser.parse_args()

    try:
        for name in ("routed", "first", "second"):
            value = getattr(arguments, name, None)
            if value is not None and not os.path.isfile(value):
                raise LockError(f"missing {value}")
        if arguments.command == "write":
            if arguments.timing:
                check_reference_timing(arguments.timing, arguments.shell_clocks)
            if arguments.log:
                check_reference_log(arguments.log, arguments.shell_clocks)
            save(Design.from_json(arguments.routed), arguments.placement, arguments.prefix, arguments.netlist,
                 arguments.reference, arguments.routing)
            return 0
        if arguments.command == "fresh":
            check_fresh(read_lock(arguments.placement), arguments.placement, arguments.netlist)
            print(f"shell_lock: {arguments.placement} belongs to {arguments.netlist}")
            return 0
        if arguments.command == "check":
            lines, problems = check(arguments.placement, arguments.routed)
        else:
            lines, problems = compare(arguments.first, arguments.second, arguments.prefix,
                                      arguments.require_routing)
    except (LockError, KeyError, ValueError, re.error) as error:
        print(f"shell_lock: {error}")
        return 1
    text = "\n".join(lines + [f"shell_lock: {problem}" for problem in problems]) + "\n"
    if arguments.command == "check":
        with open(os.path.join(os.path.dirname(arguments.routed), "shell_lock.txt"), "w") as handle:
            handle.write(text)
    print(text, end="")
    return 1 if problems else 0


if "ctx" in globals():
    try:
        run_in_nextpnr(ctx, STRENGTH_LOCKED)  # noqa: F821
    except LockError as error:
        raise SystemExit(f"shell_lock: {error}")
elif __name__ == "__main__":
    sys.exit(main())
