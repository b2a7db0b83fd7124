# =============================================================================
# timing_graph.py : routed netlist and SDF delays of a nextpnr run
# =============================================================================
import json
import re


class FlowError(Exception):
    pass


# =============================================================================
# Cell types
# =============================================================================

# Clock pins of every sequential cell type that nextpnr-ecp5 writes. An IOPATH
# out of one of these pins is a clock-to-output arc, every other IOPATH is
# combinational.
CLOCK_PINS = {
    "TRELLIS_FF":   ("CLK",),
    "TRELLIS_COMB": ("WCK",),
    "TRELLIS_RAMW": (),
    "DP16KD":       ("CLKA", "CLKB"),
    "MULT18X18D":   ("CLK0", "CLK1", "CLK2", "CLK3"),
    "ALU54B":       ("CLK0", "CLK1", "CLK2", "CLK3"),
    "IOLOGIC":      ("CLK", "ECLK"),
    "SIOLOGIC":     ("CLK",),
}

# Cells that pass a clock from one input to their output unchanged
CLOCK_BUFFERS = {
    "DCCA":            {"CLKO": "CLKI"},
    "ECLKSYNCB":       {"ECLKO": "ECLKI"},
    "TRELLIS_ECLKBUF": {"ECLKO": "ECLKI"},
}

# Cells whose outputs can start a clock of their own
CLOCK_SOURCES = {"EHXPLLL", "CLKDIVF", "OSCG", "TRELLIS_IO"}

# Cells that neither time nor carry data between registers
PASSIVE_TYPES = {"EHXPLLL", "CLKDIVF", "OSCG", "TRELLIS_IO", "DELAYF", "DELAYG",
                 "GSR", "USRMCLK", "JTAGG", "ECLKBRIDGECS", "DDRDLLA", "DQSBUFM"}

KNOWN_TYPES = set(CLOCK_PINS) | set(CLOCK_BUFFERS) | PASSIVE_TYPES


# =============================================================================
# SDF reader
# =============================================================================

TRIPLE = r"\(([-0-9.e]+):([-0-9.e]+):([-0-9.e]+)\)"
LINE_PATTERNS = [
    ("interconnect", re.compile(r"^\(INTERCONNECT (\S+) (\S+) " + TRIPLE + " " + TRIPLE + r"\)$")),
    ("iopath",       re.compile(r"^\(IOPATH (\S+) (\S+) " + TRIPLE + " " + TRIPLE + r"\)$")),
    ("setuphold",    re.compile(r"^\(SETUPHOLD \((posedge|negedge) (\S+)\) \((posedge|negedge) (\S+)\) "
                                + TRIPLE + " " + TRIPLE + r"\)$")),
    ("celltype",     re.compile(r'^\(CELLTYPE "([^"]*)"\)$')),
    ("instance",     re.compile(r"^\(INSTANCE ?(.*)\)$")),
    ("timescale",    re.compile(r"^\(TIMESCALE (\S+)\)$")),
    ("header",       re.compile(r'^\((SDFVERSION|DESIGN|VENDOR|PROGRAM) "[^"]*"\)$')),
    ("divider",      re.compile(r"^\(DIVIDER /\)$")),
    ("open",         re.compile(r"^\((DELAYFILE|CELL|DELAY|ABSOLUTE|TIMINGCHECK)$")),
    ("close",        re.compile(r"^\)$")),
]


def unescape(text):
    return re.sub(r"\\(.)", r"\1", text)


def split_pin(text):
    # The divider is never escaped, and no port name contains it
    index = text.rfind("/")
    if index <= 0:
        raise FlowError(f"no cell/pin divider in {text}")
    return unescape(text[:index]), unescape(text[index + 1:])


def min_max(numbers):
    rise_min, _, rise_max, fall_min, _, fall_max = (float(n) for n in numbers)
    return min(rise_min, fall_min), max(rise_max, fall_max)


class Sdf:
    def __init__(self, path):
        self.cell_type = {}
        self.interconnects = []
        self.iopaths = []
        self.checks = []
        self.read(path)

    def read(self, path):
        cell = None
        current_type = None
        timescale = None
        with open(path) as handle:
            for number, raw in enumerate(handle, 1):
                line = raw.strip()
                if not line:
                    continue
                for kind, pattern in LINE_PATTERNS:
                    match = pattern.match(line)
                    if match:
                        break
                else:
                    raise FlowError(f"{path}:{number}: unparsed SDF line: {line}")

                groups = match.groups()
                if kind == "interconnect":
                    source, sink = split_pin(groups[0]), split_pin(groups[1])
                    self.interconnects.append((source, sink) + min_max(groups[2:]))
                elif kind == "iopath":
                    self.iopaths.append((cell, unescape(groups[0]), unescape(groups[1])) + min_max(groups[2:]))
                elif kind == "setuphold":
                    setup = (float(groups[4]), float(groups[6]))
                    hold = (float(groups[7]), float(groups[9]))
                    self.checks.append((cell, unescape(groups[1]), unescape(groups[3]), groups[2], setup, hold))
                elif kind == "celltype":
                    current_type = groups[0]
                elif kind == "instance":
                    cell = unescape(groups[0])
                    if cell:
                        if cell in self.cell_type:
                            raise FlowError(f"{path}:{number}: cell {cell} listed twice")
                        self.cell_type[cell] = current_type
                elif kind == "timescale":
                    timescale = groups[0]

        if timescale != "1ps":
            raise FlowError(f"{path}: timescale {timescale}, expected 1ps")
        if not self.interconnects:
            raise FlowError(f"{path}: no INTERCONNECT entries")


# =============================================================================
# Timing graph
# =============================================================================

class TimingGraph:
    """Pins are numbered. Delays are in ps as (minimum, maximum)."""

    def __init__(self, sdf):
        self.pin_index = {}
        self.pin_cell = []
        self.pin_name = []
        self.cell_type = dict(sdf.cell_type)
        self.driver = {}
        self.sinks = {}
        self.comb_out = {}
        self.comb_in = {}
        self.launch_in = {}
        self.checks = {}

        unknown = sorted({kind for kind in self.cell_type.values() if kind not in KNOWN_TYPES})
        if unknown:
            raise FlowError("unclassified cell types: " + ", ".join(unknown))

        # Nets
        for (source, sink, low, high) in sdf.interconnects:
            for cell, _ in (source, sink):
                if cell not in self.cell_type:
                    raise FlowError(f"interconnect names unknown cell {cell}")
            source_id, sink_id = self.pin(*source), self.pin(*sink)
            if sink_id in self.driver:
                raise FlowError(f"pin {source[0]}/{source[1]} has two drivers")
            self.driver[sink_id] = (source_id, low, high)
            self.sinks.setdefault(source_id, []).append((sink_id, low, high))

        # Cell arcs
        for (cell, start, end, low, high) in sdf.iopaths:
            start_id, end_id = self.pin(cell, start), self.pin(cell, end)
            if start in CLOCK_PINS.get(self.cell_type[cell], ()):
                self.launch_in.setdefault(end_id, []).append((start_id, low, high))
            else:
                self.comb_out.setdefault(start_id, []).append((end_id, low, high))
                self.comb_in.setdefault(end_id, []).append((start_id, low, high))

        # Setup and hold checks, one per data pin and clock pin
        for (cell, data, clock, edge, setup, hold) in sdf.checks:
            if clock not in CLOCK_PINS.get(self.cell_type[cell], ()):
                raise FlowError(f"check of {cell}/{data} against {clock}, not a known clock pin")
            data_id, clock_id = self.pin(cell, data), self.pin(cell, clock)
            entries = self.checks.setdefault(data_id, {})
            old = entries.get(clock_id)
            if old:
                setup = (min(setup[0], old[1][0]), max(setup[1], old[1][1]))
                hold = (min(hold[0], old[2][0]), max(hold[1], old[2][1]))
            entries[clock_id] = (edge, setup, hold)

        self.clock = {}
        self.build_clock_tree()

    def pin(self, cell, name):
        key = (cell, name)
        index = self.pin_index.get(key)
        if index is None:
            index = len(self.pin_cell)
            self.pin_index[key] = index
            self.pin_cell.append(cell)
            self.pin_name.append(name)
        return index

    def label(self, pin_id):
        return f"{self.pin_cell[pin_id]}/{self.pin_name[pin_id]}"

    def type_of(self, pin_id):
        return self.cell_type[self.pin_cell[pin_id]]

    def is_clock_pin(self, pin_id):
        return self.pin_name[pin_id] in CLOCK_PINS.get(self.type_of(pin_id), ())

    # =========================================================================
    # Clock tree
    # =========================================================================

    # Every clock pin is traced back through clock buffers and fabric LUTs to
    # the output that starts its clock. Each output on the way becomes a node
    # that holds its root, its parent node and the delay from the parent.
    def build_clock_tree(self):
        for pin_id in range(len(self.pin_cell)):
            if self.is_clock_pin(pin_id) and pin_id in self.driver:
                self.trace(self.driver[pin_id][0])

    def trace(self, node):
        if node in self.clock:
            return self.clock[node]
        cell = self.pin_cell[node]
        kind = self.cell_type[cell]
        entry = None

        if kind in CLOCK_BUFFERS:
            input_name = CLOCK_BUFFERS[kind].get(self.pin_name[node])
            if input_name is None:
                raise FlowError(f"clock buffer output {self.label(node)} not known")
            entry = self.through(node, self.pin(cell, input_name))
        elif kind == "TRELLIS_COMB":
            # A LUT in a clock net gates the clock when exactly one of its
            # inputs is a clock, and starts a clock of its own when none is.
            clocked = []
            for (input_id, low, high) in self.comb_in.get(node, []):
                if input_id in self.driver and self.clock_like(self.driver[input_id][0]):
                    clocked.append(input_id)
            if len(clocked) > 1:
                raise FlowError(f"fabric clock mux at {self.label(node)}")
            if clocked:
                entry = self.through(node, clocked[0])

        if entry is None:
            entry = {"root": node, "parent": None, "low": 0.0, "high": 0.0,
                     "total_low": 0.0, "total_high": 0.0, "depth": 0, "gated": False}
        self.clock[node] = entry
        return entry

    def through(self, node, input_id):
        if input_id not in self.driver:
            raise FlowError(f"clock input {self.label(input_id)} is not driven")
        upstream, net_low, net_high = self.driver[input_id]
        arc = [a for a in self.comb_in.get(node, []) if a[0] == input_id]
        arc_low, arc_high = (arc[0][1], arc[0][2]) if arc else (0.0, 0.0)
        parent = self.trace(upstream)
        low, high = net_low + arc_low, net_high + arc_high
        return {"root": parent["root"], "parent": upstream, "low": low, "high": high,
                "total_low": parent["total_low"] + low, "total_high": parent["total_high"] + high,
                "depth": parent["depth"] + 1,
                "gated": parent["gated"] or self.type_of(node) == "TRELLIS_COMB"}

    def clock_like(self, node):
        kind = self.type_of(node)
        if kind in CLOCK_SOURCES or kind in CLOCK_BUFFERS:
            return True
        if kind == "TRELLIS_COMB":
            root = self.trace(node)["root"]
            return root != node and self.clock_like(root)
        return False

    def clock_of(self, clock_pin):
        """Driver node of the net on a clock pin, or None when undriven."""
        entry = self.driver.get(clock_pin)
        return entry[0] if entry else None

    def root_of(self, clock_pin):
        node = self.clock_of(clock_pin)
        return None if node is None else self.clock[node]["root"]

    def common_delays(self, first, second):
        """Delays from the last shared node of two clock nodes to each."""
        path = {}
        node = first
        while node is not None:
            path[node] = self.clock[node]
            node = self.clock[node]["parent"]
        node = second
        while node not in path:
            node = self.clock[node]["parent"]
            if node is None:
                raise FlowError("clock nodes share no root")
        shared = self.clock[node]
        return ((self.clock[first]["total_low"] - shared["total_low"],
                 self.clock[first]["total_high"] - shared["total_high"]),
                (self.clock[second]["total_low"] - shared["total_low"],
                 self.clock[second]["total_high"] - shared["total_high"]))

    # =========================================================================
    # Order
    # =========================================================================

    def data_order(self):
        """Pins in data-flow order, net arcs and combinational arcs only."""
        count = len(self.pin_cell)
        pending = [0] * count
        for sink_id in self.driver:
            pending[sink_id] += 1
        for end_id, arcs in self.comb_in.items():
            pending[end_id] += len(arcs)
        ready = [pin_id for pin_id in range(count) if pending[pin_id] == 0]
        order = []
        while ready:
            pin_id = ready.pop()
            order.append(pin_id)
            for (next_id, _, _) in self.sinks.get(pin_id, []) + self.comb_out.get(pin_id, []):
                pending[next_id] -= 1
                if pending[next_id] == 0:
                    ready.append(next_id)
        if len(order) != count:
            stuck = [self.label(p) for p in range(count) if pending[p] > 0][:5]
            raise FlowError("combinational loop through " + ", ".join(stuck))
        return order


# =============================================================================
# Routed netlist
# =============================================================================

class Netlist:
    """Cells and nets of the JSON that nextpnr writes with --write, or with
    hierarchy of a Yosys netlist, which is flattened here."""

    def __init__(self, path, hierarchy=False):
        with open(path) as handle:
            design = json.load(handle)
        modules = design.get("modules", {})
        self.ports = {}
        if hierarchy and len(modules) > 1:
            self.flatten(path, modules)
            return
        if len(modules) != 1:
            raise FlowError(f"{path}: expected one flattened module, found {len(modules)}")
        module = next(iter(modules.values()))
        self.cells = module["cells"]
        self.ports = module.get("ports", {})
        self.net_name = {}
        self.net_attributes = {}
        for name, entry in module["netnames"].items():
            for bit in entry["bits"]:
                if isinstance(bit, int):
                    # Keep the first name nextpnr gives, which is the net's own
                    if bit not in self.net_name:
                        self.net_name[bit] = name
                        self.net_attributes[bit] = entry.get("attributes", {})

    def flatten(self, path, modules):
        tops = [name for name, module in modules.items()
                if str(module.get("attributes", {}).get("top", "0")).strip("0") != ""]
        if len(tops) != 1:
            raise FlowError(f"{path}: expected one top module, found {len(tops)}")
        self.cells = {}
        self.net_name = {}
        self.net_attributes = {}
        self.ports = modules[tops[0]].get("ports", {})
        count = [0]

        def expand(module_name, prefix, bit_map):
            module = modules[module_name]

            def mapped(bit):
                if not isinstance(bit, int):
                    return bit
                if bit not in bit_map:
                    count[0] += 1
                    bit_map[bit] = -count[0]
                return bit_map[bit]

            for name, entry in module["netnames"].items():
                for bit in entry["bits"]:
                    net = mapped(bit)
                    if isinstance(net, int):
                        names.setdefault(net, []).append((prefix, name, bool(entry.get("hide_name")),
                                                          entry.get("attributes", {})))

            for cell_name, cell in module["cells"].items():
                connections = {port: [mapped(bit) for bit in bits] for port, bits in cell["connections"].items()}
                child = modules.get(cell["type"])
                if child is not None and not child.get("attributes", {}).get("blackbox"):
                    child_map = {}
                    for port, entry in child.get("ports", {}).items():
                        for child_bit, bit in zip(entry["bits"], connections.get(port, [])):
                            child_map[child_bit] = bit
                    expand(cell["type"], prefix + cell_name + ".", child_map)
                else:
                    self.cells[prefix + cell_name] = dict(cell, connections=connections)
                    for port, bits in connections.items():
                        if cell.get("port_directions", {}).get(port) == "output":
                            for bit in bits:
                                driver_prefix[bit] = prefix

        names = {}
        driver_prefix = {}
        top_map = {}
        expand(tops[0], "", top_map)
        self.ports = {name: dict(entry, bits=[top_map.get(bit, bit) for bit in entry["bits"]])
                      for name, entry in self.ports.items()}

        # A net takes its name in the module of its driver, else the
        # shallowest one, and a name that Yosys made up only as a last resort
        for net, candidates in names.items():
            home = driver_prefix.get(net)
            prefix, name, _, attributes = min(
                candidates, key=lambda item: (item[2], item[0] != home, item[0].count("."), len(item[1])))
            self.net_name[net] = prefix + name
            self.net_attributes[net] = attributes

    def port_net(self, cell, port):
        bits = self.cells[cell]["connections"].get(port, [])
        if len(bits) != 1 or not isinstance(bits[0], int):
            return None
        return bits[0]

    def port_net_name(self, cell, port):
        bit = self.port_net(cell, port)
        return None if bit is None else self.net_name.get(bit)

    def attribute(self, cell, name):
        return self.cells[cell].get("attributes", {}).get(name)

    def parameter(self, cell, name):
        value = self.cells[cell].get("parameters", {}).get(name)
        return value.strip() if isinstance(value, str) else value

    def source_file(self, cell):
        source = self.attribute(cell, "src") or ""
        return source.split("|")[0].split(":")[0]
