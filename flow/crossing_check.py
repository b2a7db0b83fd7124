#!/usr/bin/env python3
# =============================================================================
# crossing_check.py : clock-domain crossings of a routed design
# =============================================================================
import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from timing_graph import FlowError, Netlist, Sdf, TimingGraph  # noqa: E402

# Hard cells whose control inputs have no timing check in the device model
CONTROL_TYPES = {"EHXPLLL", "CLKDIVF", "ECLKSYNCB", "DCCA", "DELAYF", "DELAYG",
                 "IOLOGIC", "SIOLOGIC", "DP16KD", "MULT18X18D", "ALU54B"}

# Clock inputs of clock cells, which are no control inputs
CLOCK_INPUTS = {("EHXPLLL", "CLKI"), ("EHXPLLL", "CLKFB"), ("CLKDIVF", "CLKI"), ("ECLKSYNCB", "ECLKI"),
                ("DCCA", "CLKI")}

# Cells that take a clock as a clock on any of their inputs
CLOCK_CONSUMERS = {"EHXPLLL", "CLKDIVF", "ECLKSYNCB", "DCCA", "DCSC", "TRELLIS_ECLKBUF",
                   "ECLKBRIDGECS", "DQSBUFM", "DDRDLLA", "IOLOGIC", "SIOLOGIC"}

# Crossings that the design times by construction rather than synchronizes.
# Each names its destination and source registers, whether logic may sit
# between them, and its bound in ps ("period" for one destination period,
# None for no bound).
DESIGN_CROSSINGS = [
    # CK is taken on the falling edge of the 90 degree clock, 7.5 ns after
    # the HyperRAM clock edge that launched it, reset included
    {"structure": "HyperRAM CK enable (90 degree clock)",
     "destination": r"\.ck_enable_late( \(reset\))?$", "source": r".", "logic": True, "bound": 7500},
    # The IDDRX2F reset is released while the edge clock is stopped
    {"structure": "gearing reset (edge clock stopped)",
     "destination": r"^camera_lane[01]_p\[\d\]\$tr_io\$IOL/LSR \(reset\)$", "source": r"\.gearing\.gearing_reset$",
     "logic": False, "bound": None},
]

# Register clock settings of a multiplier
MULTIPLIER_CLOCK_SETTINGS = ("REG_INPUTA_CLK", "REG_INPUTB_CLK", "REG_INPUTC_CLK",
                             "REG_PIPELINE_CLK", "REG_OUTPUT_CLK")

HANDSHAKE_SOURCE = "register_crossing.sv"

# Pointer synchronizers of the asynchronous FIFOs, which carry Gray code
POINTER_SYNCHRONIZER = re.compile(r"pointer_sync\.meta$")
SYNCHRONIZER_SOURCES = ("sync_bit.sv", "reset_sync.sv", "begun_count.sv")


# =============================================================================
# Domains
# =============================================================================

def clock_name(netlist, graph, clock_pin):
    name = netlist.port_net_name(graph.pin_cell[clock_pin], graph.pin_name[clock_pin])
    return name or graph.label(graph.clock_of(clock_pin))


def short_clock(name):
    return name.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")


def reaching_domains(graph):
    """Roots of the launching clocks that reach each pin.

    The sets are shared between pins and replaced, never changed in place,
    which keeps a large design within memory."""
    reach = {}
    for out_id, arcs in graph.launch_in.items():
        for (clock_pin, _, _) in arcs:
            node = graph.clock_of(clock_pin)
            if node is not None:
                reach[out_id] = reach.get(out_id, frozenset()) | {graph.clock[node]["root"]}

    # Status outputs of hard cells (a PLL lock) have no clock at all, and a
    # clock that reaches logic as data is a source of its own
    for pin_id in range(len(graph.pin_cell)):
        domain = launch_root(graph, pin_id)
        if domain is not None and pin_id not in graph.launch_in:
            reach[pin_id] = reach.get(pin_id, frozenset()) | {domain}

    for pin_id in graph.data_order():
        domains = reach.get(pin_id)
        if not domains:
            continue
        for (next_id, _, _) in graph.sinks.get(pin_id, []) + graph.comb_out.get(pin_id, []):
            old = reach.get(next_id)
            if old is None or old is domains:
                reach[next_id] = domains
            elif not domains <= old:
                reach[next_id] = old | domains
    return reach


def launch_root(graph, out_id):
    """Clock that starts data at an output pin, or None."""
    if out_id in graph.launch_in:
        node = graph.clock_of(graph.launch_in[out_id][0][0])
        return graph.clock[node]["root"] if node is not None else None
    if out_id in graph.clock:
        for (sink, _, _) in graph.sinks.get(out_id, []):
            if graph.is_clock_pin(sink) or graph.type_of(sink) in CLOCK_CONSUMERS:
                continue
            # A LUT that gates this clock is part of the clock tree
            if any(graph.clock.get(end, {}).get("parent") == out_id for (end, _, _) in graph.comb_out.get(sink, [])):
                continue
            return "clock " + graph.label(graph.clock[out_id]["root"])
        return None
    if graph.type_of(out_id) == "EHXPLLL" and graph.pin_name[out_id] in ("LOCK", "INTLOCK") and out_id in graph.sinks:
        return "asynchronous"
    return None


# =============================================================================
# Paths
# =============================================================================

def single_input_lut(netlist, graph, cell):
    """True for a LUT whose output follows one input, as a buffer or an
    inverter, which cannot glitch."""
    init = netlist.parameter(cell, "INITVAL")
    if graph.cell_type[cell] != "TRELLIS_COMB" or init is None or netlist.parameter(cell, "MODE") not in (None, "LOGIC"):
        return False
    table = int(init, 2) if set(init) <= {"0", "1"} else int(init, 0)
    return table in {0xAAAA, 0x5555, 0xCCCC, 0x3333, 0xF0F0, 0x0F0F, 0xFF00, 0x00FF}


def sources_of(graph, netlist, reach, endpoint, domain):
    """Launching outputs of one domain behind an endpoint.

    Returns {output: (latest, earliest, logic cells)} with delays from the
    source clock pin to the endpoint."""
    memo = {}

    def visit(pin_id, depth):
        if pin_id in memo:
            return memo[pin_id]
        if depth > 5000:
            raise FlowError(f"path behind {graph.label(endpoint)} too deep")
        found = {}
        if launch_root(graph, pin_id) is not None:
            if launch_root(graph, pin_id) == domain:
                if pin_id in graph.launch_in:
                    arcs = graph.launch_in[pin_id]
                    late = max(a[2] for a in arcs)
                    early = min(a[1] for a in arcs)
                else:
                    late = early = 0.0
                found[pin_id] = (late, early, 0)
            memo[pin_id] = found
            return found
        if pin_id in graph.driver:
            upstream, low, high = graph.driver[pin_id]
            if domain in reach.get(upstream, ()):
                for source, (late, early, logic) in visit(upstream, depth + 1).items():
                    merge(found, source, late + high, early + low, logic)
        else:
            cell = graph.pin_cell[pin_id]
            counted = 0 if single_input_lut(netlist, graph, cell) else 1
            for (input_id, low, high) in graph.comb_in.get(pin_id, []):
                if domain in reach.get(input_id, ()):
                    for source, (late, early, logic) in visit(input_id, depth + 1).items():
                        merge(found, source, late + high, early + low, logic + counted)
        memo[pin_id] = found
        return found

    return visit(endpoint, 0)


def merge(found, source, late, early, logic):
    old = found.get(source)
    if old is None:
        found[source] = (late, early, logic)
    else:
        found[source] = (max(old[0], late), min(old[1], early), max(old[2], logic))


# =============================================================================
# Classification
# =============================================================================

def q_net(netlist, cell):
    return netlist.port_net(cell, "Q")


def is_first_stage(netlist, cell):
    bit = q_net(netlist, cell)
    if bit is not None and netlist.net_attributes.get(bit, {}).get("ASYNC_REG", "").upper() == "TRUE":
        return True
    return netlist.source_file(cell).endswith(SYNCHRONIZER_SOURCES) and ".meta" in cell


def signal(graph, pin_id):
    """Register name taken from the cell, which synthesis names after its
    output net, or the pin when the cell is no flip-flop."""
    cell = graph.pin_cell[pin_id]
    match = re.match(r"^(.*)_TRELLIS_FF_Q(_\d+)?$", cell)
    if match and graph.cell_type[cell] == "TRELLIS_FF":
        return match.group(1)
    return graph.label(pin_id)


def second_stage_problem(graph, netlist, cell, root):
    q_pin = graph.pin_index.get((cell, "Q"))
    sinks = graph.sinks.get(q_pin, []) if q_pin is not None else []
    if len(sinks) != 1:
        return f"first stage drives {len(sinks)} pins"
    sink = sinks[0][0]
    if graph.type_of(sink) != "TRELLIS_FF" or graph.pin_name[sink] not in ("M", "DI"):
        return f"first stage drives {graph.label(sink)}, not a flip-flop"
    clock_pin = graph.pin_index.get((graph.pin_cell[sink], "CLK"))
    if clock_pin is None or graph.root_of(clock_pin) != root:
        return "second stage is on another clock"
    return None


def reset_synchronizer(graph, netlist, cell):
    """True when a flop with an asynchronous reset belongs to a two-flop
    reset synchronizer: it is the first stage, or the flop after one that
    shares its reset."""
    if netlist.parameter(cell, "SRMODE") != "ASYNC":
        return False
    if is_first_stage(netlist, cell):
        return True
    for port in ("M", "DI"):
        pin = graph.pin_index.get((cell, port))
        if pin is None or pin not in graph.driver:
            continue
        upstream = graph.pin_cell[graph.driver[pin][0]]
        if (graph.cell_type[upstream] == "TRELLIS_FF" and is_first_stage(netlist, upstream)
                and netlist.port_net(upstream, "LSR") == netlist.port_net(cell, "LSR")):
            return True
    return False


def display(graph, netlist, pin_id):
    """Readable register name. The output net's own name is taken unless
    synthesis made it up from the cells around it."""
    cell = graph.pin_cell[pin_id]
    if graph.cell_type[cell] == "TRELLIS_FF":
        name = netlist.port_net_name(cell, "Q")
        if name and not re.search(r"_(TRELLIS|LUT4|CCU2C|DP16KD)_", name):
            return re.sub(r"\[\d+\]$", "", name)
    return signal(graph, pin_id)


def classify(graph, netlist, endpoint, source, logic, capture_root, domain):
    """Structure, bound and problem of one source to one endpoint."""
    cell = graph.pin_cell[endpoint]
    pin = graph.pin_name[endpoint]
    kind = graph.cell_type[cell]
    source_cell = graph.pin_cell[source]
    destination = display(graph, netlist, endpoint) + (" (reset)" if pin == "LSR" else "")
    origin = display(graph, netlist, source)

    for entry in DESIGN_CROSSINGS:
        if re.search(entry["destination"], destination) and re.search(entry["source"], origin):
            problem = None if entry["logic"] or logic == 0 else "logic between source and destination"
            return entry["structure"], entry["bound"], problem

    if kind == "TRELLIS_FF" and pin == "LSR":
        if reset_synchronizer(graph, netlist, cell):
            return "reset synchronizer", None, None
        return "reset", None, "reset released without a synchronizer"

    if kind == "TRELLIS_FF" and pin in ("M", "DI") and is_first_stage(netlist, cell):
        problem = second_stage_problem(graph, netlist, cell, capture_root)
        if problem is None and logic:
            problem = "logic between source register and synchronizer"
        if problem is None and isinstance(domain, str) and domain.startswith("clock "):
            problem = "source is a clock"
        structure = "gray-coded FIFO pointer" if POINTER_SYNCHRONIZER.search(destination) else "two-flop synchronizer"
        return structure, "period", problem

    # The bundle and response of a register access are stable while the
    # other side samples them, so logic on them cannot be caught mid-change
    if (kind == "TRELLIS_FF" and netlist.source_file(cell).endswith(HANDSHAKE_SOURCE)
            and netlist.source_file(source_cell).endswith(HANDSHAKE_SOURCE)):
        return "handshake data", "period", None

    return "none", "period", "unsynchronized crossing"


# =============================================================================
# Check
# =============================================================================

def check(graph, netlist, periods):
    reach = reaching_domains(graph)
    rows = {}
    control = {}

    def period_of(clock_pin):
        name = clock_name(netlist, graph, clock_pin)
        if name not in periods:
            raise FlowError(f"no frequency for clock net {name} in report.json")
        return periods[name]

    # Register endpoints
    for data_id, entries in graph.checks.items():
        for clock_pin in entries:
            capture = graph.clock_of(clock_pin)
            if capture is None:
                raise FlowError(f"{graph.label(data_id)} is checked against an undriven clock")
            capture_root = graph.clock[capture]["root"]
            for domain in reach.get(data_id, ()):
                if domain == capture_root:
                    continue
                found = sources_of(graph, netlist, reach, data_id, domain)
                if not found:
                    raise FlowError(f"no {domain} source found behind {graph.label(data_id)}")
                for source, (late, early, logic) in found.items():
                    structure, bound, problem = classify(graph, netlist, data_id, source, logic, capture_root, domain)
                    source_clock = (clock_name(netlist, graph, graph.launch_in[source][0][0])
                                     if source in graph.launch_in else domain)
                    destination = display(graph, netlist, data_id)
                    if graph.pin_name[data_id] == "LSR":
                        destination += " (reset)"
                    key = (short_clock(source_clock), short_clock(clock_name(netlist, graph, clock_pin)),
                           structure, destination)
                    row = rows.setdefault(key, {"bits": set(), "sources": set(), "late": 0.0, "early": None,
                                                "problems": set(), "bound": bound, "structure": structure,
                                                "destination_period": period_of(clock_pin),
                                                "source_period": (period_of(graph.launch_in[source][0][0])
                                                                  if source in graph.launch_in else None),
                                                "logic": 0})
                    row["bits"].add(data_id)
                    row["sources"].add(display(graph, netlist, source))
                    row["late"] = max(row["late"], late)
                    row["early"] = early if row["early"] is None else min(row["early"], early)
                    row["logic"] = max(row["logic"], logic)
                    if problem:
                        row["problems"].add(problem)

    # Control inputs of hard cells, which the device model does not time
    for pin_id, domains in reach.items():
        if (pin_id in graph.checks or graph.is_clock_pin(pin_id) or pin_id not in graph.driver
                or graph.type_of(pin_id) not in CONTROL_TYPES or pin_id in graph.launch_in
                or pin_id in graph.sinks or pin_id in graph.comb_out
                or (graph.type_of(pin_id), graph.pin_name[pin_id]) in CLOCK_INPUTS):
            continue
        for domain in domains:
            clock = domain if isinstance(domain, str) else short_clock(clock_name_of_root(netlist, graph, domain))
            control.setdefault((clock, graph.type_of(pin_id), graph.pin_name[pin_id]), set()).add(graph.pin_cell[pin_id])

    # Memories written on one clock and read on another
    memories = {}
    for cell, kind in graph.cell_type.items():
        if kind == "DP16KD":
            clocks = set()
            for port in ("CLKA", "CLKB"):
                pin = graph.pin_index.get((cell, port))
                if pin is not None and graph.clock_of(pin) is not None:
                    clocks.add(short_clock(clock_name(netlist, graph, pin)))
            if len(clocks) > 1:
                memories.setdefault((memory_name(cell), "block RAM", tuple(sorted(clocks))), 0)
                memories[(memory_name(cell), "block RAM", tuple(sorted(clocks)))] += 1
        elif kind == "TRELLIS_COMB" and netlist.parameter(cell, "MODE") == "DPRAM":
            write_pin = graph.pin_index.get((cell, "WCK"))
            if write_pin is None or graph.clock_of(write_pin) is None:
                continue
            write_clock = short_clock(clock_name(netlist, graph, write_pin))
            write_root = graph.root_of(write_pin)
            for port in ("A", "B", "C", "D"):
                pin = graph.pin_index.get((cell, port))
                for domain in reach.get(pin, ()) if pin is not None else ():
                    if domain != write_root:
                        read_clock = (domain if isinstance(domain, str)
                                      else short_clock(clock_name_of_root(netlist, graph, domain)))
                        key = (memory_name(cell), "LUT RAM", (write_clock, read_clock))
                        memories[key] = memories.get(key, 0) + 1
    return rows, control, memories


ROOT_NAMES = {}


def clock_name_of_root(netlist, graph, root):
    if not ROOT_NAMES:
        for pin_id, (upstream, _, _) in graph.driver.items():
            if graph.is_clock_pin(pin_id):
                ROOT_NAMES.setdefault(graph.clock[upstream]["root"], clock_name(netlist, graph, pin_id))
    return ROOT_NAMES.get(root, graph.label(root))


def memory_name(cell):
    return re.sub(r"(\.\d+)*(\$\w+)?$", "", cell)


# =============================================================================
# Reset crossings
# =============================================================================

# Cells through which a level passes within the cycle
COMBINATIONAL_TYPES = {"LUT4", "LUT2", "INV", "CCU2C", "PFUMX", "L6MUX21", "TRELLIS_COMB", "TRELLIS_RAMW",
                       "TRELLIS_DPR16X4"}
CONSTANT_TYPES = {"VHI", "VLO", "VCC", "GND"}
LUT_INPUTS = ("A", "B", "C", "D")

# Clock buffers, which pass a clock on unchanged, by output and input
STRUCTURE_CLOCK_BUFFERS = {"DCCA": ("CLKO", "CLKI"), "ECLKSYNCB": ("ECLKO", "ECLKI"),
                           "TRELLIS_ECLKBUF": ("ECLKO", "ECLKI")}
STRUCTURE_CLOCK_PINS = {"CLK", "WCK", "CLKA", "CLKB", "CLK0", "CLK1", "CLK2", "CLK3", "SCLK", "ECLK"}


class Structure:
    """Drivers and loads of every net of a netlist, routed or synthesized,
    with the clock root of every flip-flop."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.driver = {}
        self.loads = {}
        for cell, entry in netlist.cells.items():
            directions = entry.get("port_directions", {})
            for port, bits in entry["connections"].items():
                direction = directions.get(port)
                if direction is None:
                    raise FlowError(f"cell {cell} has no direction for port {port}")
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if direction == "output":
                        self.driver[bit] = (cell, port)
                    elif direction == "input":
                        self.loads.setdefault(bit, []).append((cell, port))
        for name, entry in netlist.ports.items():
            if entry.get("direction") in ("input", "inout"):
                for bit in entry["bits"]:
                    if isinstance(bit, int) and bit not in self.driver:
                        self.driver[bit] = ("pin " + name, None)
        self.roots = {}

    def kind(self, cell):
        return self.netlist.cells[cell]["type"] if cell in self.netlist.cells else "pin"

    def net(self, cell, port):
        bits = self.netlist.cells[cell]["connections"].get(port, [])
        return bits[0] if len(bits) == 1 else None

    def name(self, net):
        return self.netlist.net_name.get(net, str(net))

    def constant(self, net):
        """True for a constant bit, or a net driven by a cell without inputs
        (the constant LUTs that nextpnr adds)."""
        if not isinstance(net, int):
            return True
        cell, _ = self.driver.get(net, (None, None))
        if cell is None or cell not in self.netlist.cells:
            return False
        entry = self.netlist.cells[cell]
        if entry["type"] in CONSTANT_TYPES:
            return True
        return entry["type"] in COMBINATIONAL_TYPES and not any(
            bits for port, bits in entry["connections"].items()
            if entry.get("port_directions", {}).get(port) == "input")

    def flops(self):
        return [cell for cell, entry in self.netlist.cells.items() if entry["type"] == "TRELLIS_FF"]

    def clock_root(self, net):
        """First net up the clock tree that no buffer or gating LUT passes on."""
        while True:
            cell, port = self.driver.get(net, (None, None))
            kind = self.kind(cell) if cell else None
            if kind in STRUCTURE_CLOCK_BUFFERS and port == STRUCTURE_CLOCK_BUFFERS[kind][0]:
                net = self.net(cell, STRUCTURE_CLOCK_BUFFERS[kind][1])
                continue
            if kind in ("LUT4", "TRELLIS_COMB"):
                clocked = [self.net(cell, pin) for pin in LUT_INPUTS
                           if isinstance(self.net(cell, pin), int) and self.is_clock(self.net(cell, pin))]
                if len(clocked) == 1:
                    net = clocked[0]
                    continue
            return net

    def is_clock(self, net):
        return any(port in STRUCTURE_CLOCK_PINS and self.kind(cell) in ("TRELLIS_FF", "DCCA", "ECLKSYNCB")
                   for cell, port in self.loads.get(net, [])) or self.kind(self.driver.get(net, ("", None))[0]) in (
            "EHXPLLL", "CLKDIVF", "DCCA", "ECLKSYNCB", "TRELLIS_ECLKBUF")

    def flop_clock(self, cell):
        if cell not in self.roots:
            net = self.net(cell, "CLK")
            self.roots[cell] = self.clock_root(net) if isinstance(net, int) else None
        return self.roots[cell]

    def async_reset(self, cell):
        """Net and polarity of a flip-flop's asynchronous reset or set, or None."""
        if self.netlist.parameter(cell, "SRMODE") != "ASYNC":
            return None
        net = self.net(cell, "LSR")
        if not isinstance(net, int):
            return None
        return self.reset_identity(net, self.netlist.parameter(cell, "LSRMUX") == "INV")

    def reset_identity(self, net, inverted):
        """A reset seen through buffers and inverters, so that two copies of
        one reset count as the same."""
        while True:
            cell, _ = self.driver.get(net, (None, None))
            passed = self.single_input(cell) if cell else None
            if passed is None:
                return (net, inverted)
            net, inversion = passed
            inverted ^= inversion

    def single_input(self, cell):
        """(input net, inverted) for a LUT that buffers or inverts one net."""
        kind = self.kind(cell)
        if kind not in ("LUT4", "TRELLIS_COMB"):
            return None
        if kind == "TRELLIS_COMB" and self.netlist.parameter(cell, "MODE") not in (None, "LOGIC"):
            return None
        init = self.netlist.parameter(cell, "INIT" if kind == "LUT4" else "INITVAL")
        if init is None:
            return None
        table = int(init, 2) if set(str(init)) <= {"0", "1"} else int(str(init), 0)
        inputs = {index: self.net(cell, pin) for index, pin in enumerate(LUT_INPUTS)}
        live = [index for index, net in inputs.items() if isinstance(net, int)]
        if len(live) != 1:
            return None
        fixed = sum(1 << index for index, net in inputs.items() if net == "1")
        low = (table >> fixed) & 1
        high = (table >> (fixed | (1 << live[0]))) & 1
        if low == high:
            return None
        return inputs[live[0]], low == 1


def reset_synchronizer_output(structure, cell):
    """True for the second flop of a reset synchronizer: its data is the
    output of a flop on its clock with the same reset, whose data is a
    constant."""
    reset = structure.async_reset(cell)
    if reset is None:
        return False
    for port in ("DI", "M"):
        net = structure.net(cell, port)
        if not isinstance(net, int):
            continue
        first, first_port = structure.driver.get(net, (None, None))
        if (first is None or structure.kind(first) != "TRELLIS_FF" or first_port != "Q"
                or structure.async_reset(first) != reset or structure.flop_clock(first) != structure.flop_clock(cell)):
            continue
        data = [structure.net(first, pin) for pin in ("DI", "M") if structure.net(first, pin) is not None]
        if data and all(structure.constant(bit) for bit in data):
            return True
    return False


def assertion_sources(structure):
    """What can assert each net as a level: ("clock", root) for a register
    that changes on that clock, ("reset", root) for the reset of a domain,
    ("pin", name) and ("cell", name) for asynchronous sources.

    The reset of a domain is the output of a reset synchronizer whose own
    asynchronous input does not already carry a reset of its clock. One that
    does (a joint reset of two domains) is followed through to its sources."""
    memo = {}
    active = set()

    def visit(net):
        if not isinstance(net, int):
            return frozenset()
        if net in memo:
            return memo[net]
        if net in active:
            return frozenset()
        active.add(net)
        cell, port = structure.driver.get(net, (None, None))
        kind = structure.kind(cell) if cell else None
        if cell is None or structure.constant(net):
            found = frozenset()
        elif kind == "pin":
            found = frozenset({("pin", cell[4:])})
        elif kind == "TRELLIS_IO":
            found = frozenset({("pin", re.sub(r"\$tr_io$", "", cell))})
        elif kind in COMBINATIONAL_TYPES:
            found = frozenset()
            entry = structure.netlist.cells[cell]
            for input_port, bits in entry["connections"].items():
                if entry["port_directions"].get(input_port) == "input" and input_port not in STRUCTURE_CLOCK_PINS:
                    for bit in bits:
                        found |= visit(bit)
        elif kind == "TRELLIS_FF":
            root = structure.flop_clock(cell)
            reset = structure.async_reset(cell)
            behind = visit(structure.net(cell, "LSR")) if reset else frozenset()
            if reset_synchronizer_output(structure, cell) and ("reset", root) not in behind:
                found = frozenset({("reset", root)})
            else:
                found = frozenset({("clock", root)}) | behind
        elif kind == "EHXPLLL" and port in ("LOCK", "INTLOCK"):
            found = frozenset({("cell", "PLL lock")})
        else:
            found = frozenset({("cell", f"{kind} {cell}")})
        active.discard(net)
        memo[net] = found
        return found

    return visit


def reset_crossings(structure):
    """Flops cleared from another domain whose outputs reach, within one
    cycle, a flop of their own clock that does not share their reset.

    Returns [(clock, sources, source flop, destination flop, destination reset)]."""
    sources = assertion_sources(structure)
    found = []
    for cell in sorted(structure.flops()):
        reset = structure.async_reset(cell)
        if reset is None:
            continue
        root = structure.flop_clock(cell)
        foreign = {source for source in sources(structure.net(cell, "LSR"))
                   if source not in (("clock", root), ("reset", root))}
        if not foreign:
            continue

        # Forward through logic to the flops of this clock
        seen = set()
        pending = [structure.net(cell, "Q")]
        while pending:
            net = pending.pop()
            if not isinstance(net, int) or net in seen:
                continue
            seen.add(net)
            for load, port in structure.loads.get(net, []):
                kind = structure.kind(load)
                if kind in COMBINATIONAL_TYPES and port not in STRUCTURE_CLOCK_PINS:
                    entry = structure.netlist.cells[load]
                    for output, bits in entry["connections"].items():
                        if entry["port_directions"].get(output) == "output":
                            pending.extend(bits)
                elif kind == "TRELLIS_FF" and port in ("DI", "M", "CE", "LSR"):
                    if port == "LSR" and structure.netlist.parameter(load, "SRMODE") == "ASYNC":
                        continue
                    if structure.flop_clock(load) != root or structure.async_reset(load) == reset:
                        continue
                    found.append((root, frozenset(foreign), cell, load, structure.async_reset(load)))
    return found


def reset_report(structure, crossings):
    """Table of reset crossings, one line per clock, source and destination
    with indices replaced by *."""
    # Synthesis names many nets after the cells around them, so those are
    # shown by the source line of their driver instead
    def readable(net):
        name = structure.netlist.net_name.get(net)
        if name and not re.search(r"_(TRELLIS|LUT4|CCU2C|DP16KD|PFUMX|L6MUX21)_|\$", name):
            return starred(re.sub(r"\[\d+\]$", "", name))
        cell, _ = structure.driver.get(net, (None, None))
        source = structure.netlist.attribute(cell, "src") if cell in structure.netlist.cells else None
        lines = [item for item in (source or "").split("|") if ":" in item and "/share/yosys/" not in item]
        where = "no source line"
        if lines:
            file, line = lines[0].split(":")[:2]
            where = f"{os.path.basename(file)}:{line.split('.')[0]}"
        prefix = (name or "").split(".")[0] + "." if name and "." in name else ""
        return f"{prefix}({where})"

    def flop_name(cell):
        return readable(structure.net(cell, "Q"))

    def source_name(source):
        kind, value = source
        if kind in ("clock", "reset"):
            return f"{kind} {short_clock(structure.name(value))}"
        return value

    groups = {}
    for root, foreign, source, destination, destination_reset in crossings:
        reset = readable(destination_reset[0]) if destination_reset else "none"
        key = (starred(short_clock(structure.name(root))), flop_name(source), flop_name(destination), reset)
        group = groups.setdefault(key, {"bits": set(), "from": set()})
        group["bits"].add(destination)
        group["from"] |= {starred(source_name(item)) for item in foreign}
    rows = [(clock, ", ".join(sorted(group["from"])), source, destination, reset, len(group["bits"]), "FAILED")
            for (clock, source, destination, reset), group in sorted(groups.items())]
    lines = ["Reset crossings: registers cleared from another domain and captured on their own clock", ""]
    if rows:
        lines += rst_table(("Clock", "Asserted from", "Source", "Destination", "Destination reset", "Bits",
                            "Result"), rows)
    else:
        lines.append("none")
    return lines, len(rows)


# =============================================================================
# Bounds and report
# =============================================================================

def judge(row):
    problems = set(row["problems"])
    bound = row["destination_period"] if row["bound"] == "period" else row["bound"]
    if bound is not None and row["late"] > bound:
        problems.add("delay over bound")
    spread = row["late"] - row["early"]
    if (len(row["bits"]) > 1 and row["structure"] in ("two-flop synchronizer", "gray-coded FIFO pointer")
            and row["source_period"] is not None
            and spread > row["source_period"]):
        problems.add("bus skew over one source period")
    return bound, spread, problems


def starred(name):
    return re.sub(r"\[\d+\]", "[*]", name)


def rst_table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:{width}s}" for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{str(cell):{width}s}" for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def report(rows, control, memories):
    judged = {key: judge(row) for key, row in rows.items()}
    failures = sum(1 for (_, _, problems) in judged.values() if problems)

    # Summary for the specification, one line per structure and signal
    summary = {}
    for key, row in rows.items():
        source_clock, destination_clock, structure, destination = key
        bound, spread, problems = judged[key]

        # Synthesis names many handshake registers after unrelated nets, so
        # they and the reset synchronizers are summed up per clock pair
        if structure == "handshake data":
            destination = "register_crossing bundles and responses"
        elif structure == "reset synchronizer":
            destination = "reset_sync flip-flops"
        group = summary.setdefault((starred(source_clock), starred(destination_clock), structure,
                                    starred(destination)),
                                   {"count": 0, "bits": 0, "late": 0.0, "spread": 0.0, "bound": bound, "ok": True})
        group["count"] += 1
        group["bits"] += len(row["bits"])
        group["late"] = max(group["late"], row["late"])
        group["spread"] = max(group["spread"], spread)
        if bound is not None:
            group["bound"] = bound if group["bound"] is None else min(group["bound"], bound)
        group["ok"] = group["ok"] and not problems
    table = []
    for (source_clock, destination_clock, structure, destination), group in sorted(summary.items()):
        bound = f"{group['bound'] / 1000:.2f}" if group["bound"] is not None else "none"
        table.append((source_clock, destination_clock, structure, destination, group["count"], group["bits"],
                      f"{group['late'] / 1000:.2f}", bound, "met" if group["ok"] else "FAILED"))
    lines = ["Clock-domain crossings of the routed design", ""]
    lines += rst_table(("From", "To", "Structure", "Destination", "Copies", "Bits", "Delay (ns)", "Bound (ns)",
                        "Result"), table)

    lines.append("")
    lines.append("Every crossing, delays in ns from the source clock pin")
    lines.append("")
    lines.append(f"{'source clock':22s} {'destination clock':22s} {'structure':26s} {'bits':>4s} "
                 f"{'delay':>6s} {'spread':>6s} {'bound':>6s}  {'result':8s} source -> destination")
    for key in sorted(rows):
        row = rows[key]
        source_clock, destination_clock, structure, destination = key
        sources = sorted(row["sources"])
        source = sources[0] + (f" and {len(sources) - 1} more" if len(sources) > 1 else "")
        bound, spread, problems = judged[key]
        result = "ok" if not problems else "FAIL"
        bound_text = f"{bound / 1000:6.2f}" if bound is not None else "     -"
        lines.append(f"{source_clock[:22]:22s} {destination_clock[:22]:22s} {structure[:26]:26s} "
                     f"{len(row['bits']):4d} {row['late'] / 1000:6.2f} {spread / 1000:6.2f} {bound_text}  "
                     f"{result:8s} {source} -> {destination}")
        for problem in sorted(problems):
            lines.append(f"{'':22s} {'':22s} {'':26s} {'':4s} {'':6s} {'':6s} {'':6s}  {'':8s} ** {problem}")

    lines.append("")
    lines.append("Memories written on one clock and read on another")
    lines.append("")
    grouped = {}
    for (name, kind, clocks), count in memories.items():
        key = (starred(name), kind, tuple(starred(clock) for clock in clocks))
        grouped[key] = grouped.get(key, 0) + count
    lines += rst_table(("Memory", "Kind", "Cells", "Clocks"),
                       [(name, kind, count, " / ".join(clocks)) for (name, kind, clocks), count in sorted(grouped.items())])

    lines.append("")
    lines.append("Register outputs into hard-cell control inputs without a timing check")
    lines.append("")
    lines += rst_table(("Source clock", "Cell type", "Pin", "Cells"),
                       [(clock, kind, pin, len(cells)) for (clock, kind, pin), cells in sorted(control.items())])
    return "\n".join(lines) + "\n", failures


def moved_multipliers(netlist):
    """Multipliers whose registers nextpnr moved to another clock pin.

    The four MULT18X18D of a DSP block share its clock inputs. Where two
    clocks meet in one block, nextpnr connects the second to CLK1 and
    changes the register settings, but its timing model and SDF still time
    the block against CLK0, so every figure of that block would be wrong."""
    moved = []
    for cell, entry in sorted(netlist.cells.items()):
        if entry["type"] != "MULT18X18D":
            continue
        for name in MULTIPLIER_CLOCK_SETTINGS:
            if netlist.parameter(cell, name) not in (None, "NONE", "CLK0"):
                moved.append(cell)
                break
    return moved


def netlist_main(path):
    """Reset crossings alone, on a synthesized netlist, which has no delays
    for the other groups."""
    try:
        if not os.path.isfile(path):
            raise FlowError(f"missing {path}")
        structure = Structure(Netlist(path, hierarchy=True))
        if not structure.flops():
            raise FlowError(f"{path} has no flip-flops")
        lines, failures = reset_report(structure, reset_crossings(structure))
    except FlowError as error:
        print(f"crossing_check: {error}")
        return 1
    print("\n".join(lines))
    print("crossing_check: only reset crossings are checked on a netlist without delays")
    if failures:
        print(f"crossing_check: {failures} reset crossings fail")
        return 1
    return 0


def main():
    sys.setrecursionlimit(20000)
    parser = argparse.ArgumentParser(description="clock-domain crossings of a routed nextpnr-ecp5 run")
    parser.add_argument("run_dir", nargs="?")
    parser.add_argument("--netlist", help="check only the reset crossings of this synthesized netlist")
    arguments = parser.parse_args()
    if arguments.netlist:
        return netlist_main(arguments.netlist)
    if not arguments.run_dir:
        parser.error("a run directory or --netlist is needed")

    paths = {name: os.path.join(arguments.run_dir, name) for name in ("design.sdf", "routed.json", "report.json")}
    try:
        for path in paths.values():
            if not os.path.isfile(path):
                raise FlowError(f"missing {path}")
        with open(paths["report.json"]) as handle:
            fmax = json.load(handle).get("fmax")
        if not fmax:
            raise FlowError("report.json has no clock section")
        periods = {name: 1e6 / entry["constraint"] for name, entry in fmax.items()}
        netlist = Netlist(paths["routed.json"])
        moved = moved_multipliers(netlist)
        if moved:
            raise FlowError(f"{len(moved)} multipliers are clocked through a pin other than CLK0, which "
                            "nextpnr still times against CLK0: " + ", ".join(moved[:5]))
        graph = TimingGraph(Sdf(paths["design.sdf"]))
        rows, control, memories = check(graph, netlist, periods)
        structure = Structure(netlist)
        reset_lines, reset_failures = reset_report(structure, reset_crossings(structure))
    except FlowError as error:
        print(f"crossing_check: {error}")
        return 1

    text, failures = report(rows, control, memories)
    text += "\n" + "\n".join(reset_lines) + "\n"
    if reset_failures:
        print(f"crossing_check: {reset_failures} reset crossings fail")
    failures += reset_failures
    with open(os.path.join(arguments.run_dir, "crossings.txt"), "w") as handle:
        handle.write(text)
    print(text, end="")
    if failures:
        print(f"crossing_check: {failures} crossings fail")
        return 1
    if not rows:
        print("crossing_check: no crossing found, which a design with several clocks cannot have")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
