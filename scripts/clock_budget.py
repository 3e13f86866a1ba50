#!/usr/bin/env python3
# Stage budget of the built core_clk and scan_clk paths: python3 scripts/clock_budget.py [GEOMETRY]
import glob
import json
import math
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import clock_cells  # noqa: E402

BUILD = os.environ.get("CLOCK_BUDGET_BUILD", "build/clock_budget")
PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
CORNERS = ["SS", "FF"]
LINE_SPACINGS = [120, 130, 140]
TREE_ALPHA = 0.3

# M6 trunks extracted in a dense context by scripts/wide_wire_rc.tcl, in ohm
# and fF per um: 0.160 um at 0.072-um spacing, and minimum width with a free
# track each side
WIDE_WIRE = (11.95, 0.155)
SPACED_WIRE = (11.93, 0.152)


def layer_rc(layer):
    with open(os.path.join(PLATFORM, "setRC.tcl")) as stream:
        match = re.search(r"set_layer_rc -layer %s -resistance (\S+) -capacitance (\S+)" % layer, stream.read())
    return float(match.group(1)) * 1000.0, float(match.group(2))


# Horizontal wire by routing rule, vertical wire on minimum-width M5
WIRES = {
    "clock_wide": WIDE_WIRE,
    "clock_spaced": SPACED_WIRE,
    "": layer_rc("M6"),
}
VERTICAL = layer_rc("M5")


def port_driver():
    with open("constraints/ports_func.sdc") as stream:
        return re.search(r"set_driving_cell -lib_cell (\S+)", stream.read()).group(1)


# Liberty cells, cut out of their library one at a time
class Liberty:
    GROUPS = [(r"^(BUF|HB|INV)", "INVBUF"), (r"^(ICG|SDF|DFF|DLL|DHL)", "SEQ"), (r"^AO", "AO"), (r"^OA", "OA")]
    VTS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}

    def __init__(self):
        self.texts = {}
        self.cells = {}

    def cell(self, master, corner):
        key = (master, corner)
        if key not in self.cells:
            group = next((name for pattern, name in self.GROUPS if re.match(pattern, master)), "SIMPLE")
            vt = self.VTS[master.rsplit("_", 1)[1]]
            path = sorted(glob.glob(os.path.join(
                PLATFORM, "lib", "NLDM", "asap7sc7p5t_%s_%s_%s_nldm_*.lib*" % (group, vt, corner))))[0]
            if path not in self.texts:
                self.texts[path] = clock_cells.read_text(path)
            text = self.texts[path]
            start = re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)" % re.escape(master), text)
            if not start:
                raise ValueError("%s is not in %s" % (master, path))
            depth = 0
            position = text.index("{", start.end())
            while True:
                if text[position] == "{":
                    depth += 1
                elif text[position] == "}":
                    depth -= 1
                    if depth == 0:
                        break
                position += 1
            header = text[:re.search(r"\bcell\s*\(", text).start()]
            library = clock_cells.parse(header + text[start.start():position + 1] + "}")
            templates = {template[1][0]: template[2] for template in clock_cells.children(library, "lu_table_template")}
            self.cells[key] = (clock_cells.children(library, "cell")[0], templates)
        return self.cells[key]

    def capacitance(self, master, corner, name):
        pin = [pin for pin in clock_cells.children(self.cell(master, corner)[0], "pin") if pin[1] == [name]][0]
        return float(pin[2].get("rise_capacitance", pin[2]["capacitance"]))

    # Rising arc whose when-condition holds for the tied inputs, else the
    # slowest, as STA takes it
    def rise(self, master, corner, input_pin, output_pin, slew, load, tied=None):
        cell, templates = self.cell(master, corner)
        output = [pin for pin in clock_cells.children(cell, "pin") if pin[1] == [output_pin]][0]
        arcs = []
        for timing in clock_cells.children(output, "timing"):
            if timing[2].get("related_pin") != input_pin:
                continue
            if timing[2].get("timing_type", "combinational") != "combinational":
                continue
            if timing[2].get("timing_sense", "positive_unate") != "positive_unate":
                continue
            tables = {child[0]: child for child in timing[3]}
            if "cell_rise" not in tables:
                continue
            delay = clock_cells.Table(tables["cell_rise"], templates).lookup(slew, load)
            transition = clock_cells.Table(tables["rise_transition"], templates).lookup(slew, load)
            arcs.append((timing[2].get("when"), delay, transition))
        if tied:
            held = [arc for arc in arcs if arc[0] and condition(arc[0], tied)]
            if held:
                arcs = held
        return max(arcs, key=lambda arc: arc[1])[1:]


def condition(text, values):
    expression = re.sub(r"[A-Za-z_]\w*", lambda name: str(values.get(name.group(0), 0)), text)
    expression = expression.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    return bool(eval(expression))


# Inputs held at a select when one of its data inputs carries the clock
SELECT_TIES = {"A1": {"A2": 1, "B1": 0, "B2": 0}, "B1": {"A1": 0, "A2": 0, "B2": 1}}


def cell_pins(master, input_pin="A"):
    if master.startswith("ICG"):
        return "CLK", "GCLK"
    if master.startswith("AO22"):
        return input_pin, "Y"
    return "A", "Y"


# RC tree of a net: segments between named nodes, pins at some nodes
class Net:
    def __init__(self, name, rule=""):
        self.name = name
        self.rule = rule
        self.parent = {}
        self.segment = {}
        self.pins = {}
        self.driver = None

    def wire(self, node, parent, length, rc, vertical):
        self.parent[node] = parent
        self.segment[node] = (rc[0] * length, rc[1] * length, length, vertical)

    def children(self):
        found = {}
        for node, parent in self.parent.items():
            found.setdefault(parent, []).append(node)
        return found

    def below(self, liberty, corner):
        children = self.children()
        totals = {}

        def visit(node):
            total = 0.0
            if node in self.pins:
                pin = self.pins[node]
                if pin["dir"] == "in":
                    total += pin_capacitance(liberty, pin, corner)
            for child in children.get(node, []):
                total += self.segment[child][1] + visit(child)
            totals[node] = total
            return total

        visit("driver")
        return totals

    def length(self, vertical):
        return sum(length for _, _, length, upright in self.segment.values() if upright == vertical)

    # Elmore delay in ps from the driver to a node, split into the part on
    # horizontal wire and the part on vertical wire
    def elmore(self, node, below):
        horizontal = vertical = 0.0
        while node != "driver":
            resistance, capacitance, _, upright = self.segment[node]
            delay = resistance * (capacitance / 2 + below[node]) * 1e-3
            if upright:
                vertical += delay
            else:
                horizontal += delay
            node = self.parent[node]
        return horizontal, vertical

    def node_of(self, instance, pin):
        return [node for node, record in self.pins.items() if record["inst"] == instance and record["pin"] == pin][0]


def pin_capacitance(liberty, pin, corner):
    if pin["master"] == "PORT" or pin["master"].startswith("fake"):
        return 0.0
    return liberty.capacitance(pin["master"], corner, pin["pin"])


def distance(first, second):
    return abs(first["x"] - second["x"]) + abs(first["y"] - second["y"])


def median(values):
    return sorted(values)[len(values) // 2]


# Distribution nets run along their line on M6, at the height of the line's
# buffers, and every other pin drops to it on M5. Pins on one side of one
# point of the line share their drop. Any other net is a Prim-Dijkstra tree
# from its driver, each edge across on M6 and then down on M5. Its alpha
# trades total length against the path length to each sink, because a
# minimum spanning tree (alpha 0) chains the sinks of the wider branch nets
# into long series paths.
def build_net(record, at_port):
    net = Net(record["name"], record["rule"])
    pins = record["pins"]
    driver = [pin for pin in pins if pin["dir"] == "out"][0]
    net.driver = driver
    net.pins["driver"] = driver
    horizontal = WIRES[record["rule"]]
    line = [pin["y"] for pin in pins if pin["master"].startswith("BUF") and pin["inst"] not in at_port]
    if not (record["rule"] and line):
        return spanning_net(net, pins, driver, horizontal)

    level = median(line)
    points = sorted({round(pin["x"], 3) for pin in pins})
    start = points.index(round(driver["x"], 3))
    net.wire("line_%d" % start, "driver", abs(driver["y"] - level), VERTICAL, True)
    for index in range(start + 1, len(points)):
        net.wire("line_%d" % index, "line_%d" % (index - 1), points[index] - points[index - 1], horizontal, False)
    for index in range(start - 1, -1, -1):
        net.wire("line_%d" % index, "line_%d" % (index + 1), points[index + 1] - points[index], horizontal, False)
    drops = {}
    for number, pin in enumerate(pins):
        if pin is not driver:
            side = (points.index(round(pin["x"], 3)), pin["y"] >= level)
            drops.setdefault(side, []).append((abs(pin["y"] - level), number, pin))
    for (point, _), members in drops.items():
        parent, reached = "line_%d" % point, 0.0
        for offset, number, pin in sorted(members, key=lambda member: member[:2]):
            node = "pin_%d" % number
            net.wire(node, parent, offset - reached, VERTICAL, True)
            net.pins[node] = pin
            parent, reached = node, offset
    return net


def spanning_net(net, pins, driver, horizontal):
    placed = {"driver": driver}
    path = {"driver": 0.0}
    waiting = {"pin_%d" % number: pin for number, pin in enumerate(pins) if pin is not driver}
    while waiting:
        _, node, anchor = min((TREE_ALPHA * path[other] + distance(pin, placed[other]), node, other)
                              for node, pin in waiting.items() for other in placed)
        pin = waiting.pop(node)
        path[node] = path[anchor] + distance(pin, placed[anchor])
        parent = anchor
        if pin["x"] != placed[anchor]["x"]:
            net.wire(node + "_bend", anchor, abs(pin["x"] - placed[anchor]["x"]), horizontal, False)
            parent = node + "_bend"
        net.wire(node, parent, abs(pin["y"] - placed[anchor]["y"]), VERTICAL, True)
        placed[node] = pin
        net.pins[node] = pin
    return net


class Network:
    def __init__(self, geometry):
        records = geometry["nets"]
        self.at_port = {pin["inst"] for record in records if any(pin["master"] == "PORT" for pin in record["pins"])
                        for pin in record["pins"] if pin["dir"] == "in"}
        self.nets = {record["name"]: build_net(record, self.at_port) for record in records}
        self.output = {}
        self.input = {}
        for net in self.nets.values():
            for node, pin in net.pins.items():
                key = (pin["inst"], pin["pin"]) if pin["inst"] else ("", pin["pin"])
                (self.output if pin["dir"] == "out" else self.input)[key] = net.name

    def next_net(self, pin):
        master = pin["master"]
        if master == "PORT" or master.startswith("fake"):
            return None
        input_pin, output_pin = cell_pins(master, pin["pin"])
        if pin["pin"] != input_pin or (master.startswith("AO22") and pin["pin"] not in SELECT_TIES):
            return None
        return self.output.get((pin["inst"], output_pin))

    # Late arrival and slew at every pin below a port, by stage
    def propagate(self, liberty, corner, port, driving_cell):
        arrivals = {}
        stages = {}
        pending = [(self.output[("", port)], None, 0.0, 0.0)]
        while pending:
            name, cell_input, arrival, slew = pending.pop()
            net = self.nets[name]
            if any(pin["master"].startswith("fake") for pin in net.pins.values()):
                continue
            below = net.below(liberty, corner)
            load = below["driver"]
            if cell_input is None:
                master, input_pin, output_pin, tied = driving_cell, "A", "Y", None
                delay, transition = liberty.rise(master, corner, "A", "Y", 0.0, load)
                delay -= liberty.rise(master, corner, "A", "Y", 0.0, 0.0)[0]
            else:
                master = cell_input["master"]
                input_pin, output_pin = cell_pins(master, cell_input["pin"])
                tied = SELECT_TIES.get(input_pin) if master.startswith("AO22") else None
                delay, transition = liberty.rise(master, corner, input_pin, output_pin, slew, load, tied)
            for node, pin in net.pins.items():
                if pin["dir"] != "in":
                    continue
                horizontal, vertical = net.elmore(node, below)
                wire = horizontal + vertical
                reached = arrival + delay + wire
                pin_slew = math.hypot(transition, math.log(9.0) * wire)
                key = (pin["inst"], pin["pin"])
                arrivals[key] = (reached, pin_slew)
                stages[key] = dict(net=name, master=master, load=load, delay=delay, horizontal=horizontal,
                                   vertical=vertical, slew=pin_slew, arrival=reached)
                following = self.next_net(pin)
                if following:
                    pending.append((following, pin, reached, pin_slew))
        return arrivals, stages

    # Pins from a port down to a register clock pin, in order, entering the
    # select by the given input
    def path_to(self, register, select_input):
        pins = [register]
        net = self.nets[self.input[register]]
        while net.driver["master"] != "PORT":
            driver = net.driver
            key = (driver["inst"], cell_pins(driver["master"], select_input)[0])
            pins.insert(0, key)
            net = self.nets[self.input[key]]
        return pins


def pin_record(network, key):
    net = network.nets[network.input[key]]
    return net.pins[net.node_of(*key)]


def is_register(network, key):
    return key[1] == "CLK" and re.match(r"^(SDF|DFF|DLL|DHL)", pin_record(network, key)["master"]) is not None


# Netlist and SPEF of the nets along some paths, with every receiver of
# those nets as a cell, for OpenSTA
def safe(name):
    return re.sub(r"\W", "_", name)


def write_sta(directory, groups):
    os.makedirs(directory, exist_ok=True)
    instances = {}
    ports = []
    spef = ['*SPEF "IEEE 1481-1998"', '*DESIGN "clock_path"', '*DATE ""', '*VENDOR ""',
            '*PROGRAM "scripts/clock_budget.py"', '*VERSION ""', '*DESIGN_FLOW "PIN_CAP NONE"', "*DIVIDER /",
            "*DELIMITER :", "*BUS_DELIMITER [ ]", "*T_UNIT 1 PS", "*C_UNIT 1 FF", "*R_UNIT 1 OHM",
            "*L_UNIT 1 HENRY", ""]
    wires = []
    for prefix, port, nets, on_path in groups:
        ports.append(port)
        for net in nets:
            wire = port if net.driver["master"] == "PORT" else prefix + safe(net.name)
            wires.append(wire)

            def pin_name(node, net=net, port=port, prefix=prefix):
                pin = net.pins[node]
                if pin["master"] == "PORT":
                    return port
                return "%s:%s" % (prefix + safe(pin["inst"]), pin["pin"])

            for node, pin in net.pins.items():
                if pin["master"] == "PORT":
                    continue
                cell = instances.setdefault(prefix + safe(pin["inst"]), [pin["master"], {}, set()])
                cell[1][pin["pin"]] = wire
                if (pin["inst"], pin["pin"]) in on_path:
                    cell[2].add(pin["pin"])
            capacitances = {}
            resistors = []
            names = {}

            def node_name(node, net=net, wire=wire, names=names, pin_name=pin_name):
                if node in net.pins:
                    return pin_name(node)
                names.setdefault(node, "%s:%d" % (wire, len(names) + 1))
                return names[node]

            for node, (resistance, capacitance, length, _) in net.segment.items():
                pieces = max(1, int(math.ceil(length / 5.0)))
                previous = node_name(net.parent[node])
                for piece in range(1, pieces + 1):
                    here = node_name(node) if piece == pieces else node_name("%s/%d" % (node, piece))
                    for end in (previous, here):
                        capacitances[end] = capacitances.get(end, 0.0) + capacitance / pieces / 2
                    resistors.append((previous, here, max(resistance / pieces, 1e-3)))
                    previous = here
            spef += ["*D_NET %s %.5f" % (wire, sum(segment[1] for segment in net.segment.values())), "*CONN"]
            for node, pin in net.pins.items():
                if pin["master"] == "PORT":
                    spef.append("*P %s I" % port)
                else:
                    spef.append("*I %s %s" % (pin_name(node), "O" if pin["dir"] == "out" else "I"))
            spef.append("*CAP")
            spef += ["%d %s %.5f" % (index, node, value) for index, (node, value) in enumerate(capacitances.items(), 1)]
            spef.append("*RES")
            spef += ["%d %s %s %.4f" % (index, *resistor) for index, resistor in enumerate(resistors, 1)]
            spef += ["*END", ""]

    verilog = ["module clock_path (%s);" % ", ".join(ports)]
    verilog += ["  input %s;" % port for port in ports]
    verilog += ["  wire %s;" % wire for wire in wires if wire not in ports]
    for name, (master, connections, path_pins) in sorted(instances.items()):
        terms = [".%s(%s)" % (pin, wire) for pin, wire in sorted(connections.items())]
        if master.startswith("AO22"):
            for input_pin in path_pins & set(SELECT_TIES):
                terms += [".%s(1'b%d)" % (pin, value) for pin, value in SELECT_TIES[input_pin].items()]
        verilog.append("  %s %s (%s);" % (master, name, ", ".join(terms)))
    verilog.append("endmodule")
    with open(os.path.join(directory, "clock_path.v"), "w") as stream:
        stream.write("// Generated by scripts/clock_budget.py\n" + "\n".join(verilog) + "\n")
    with open(os.path.join(directory, "clock_path.spef"), "w") as stream:
        stream.write("\n".join(spef) + "\n")


def run_sta(directory, corner, ports, pins):
    with open(os.path.join(directory, "pins.txt"), "w") as stream:
        stream.write("# Generated by scripts/clock_budget.py\n" + "\n".join(pins) + "\n")
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_budget_sta.tcl")
    environment = dict(os.environ, CLOCK_PATH_DIR=directory, CLOCK_PATH_CORNER=corner,
                       CLOCK_PATH_PORTS=" ".join(ports), CLOCK_PATH_DRIVER=port_driver())
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", script],
                            env=environment, capture_output=True, text=True)
    with open(os.path.join(directory, "sta_%s.log" % corner), "w") as stream:
        stream.write(result.stdout + result.stderr)
    if result.returncode:
        raise RuntimeError("OpenSTA failed, see %s" % os.path.join(directory, "sta_%s.log" % corner))
    arrivals = {}
    for line in result.stdout.splitlines():
        fields = line.split()
        if fields[:1] == ["ARRIVAL"] and fields[2] not in ("", "INF", "-INF"):
            arrivals[fields[1]] = float(fields[2])
    return arrivals


# Repeated line on wide wire: stage delay per um once the slew has settled
def line_per_um(liberty, corner, repeater, spacing):
    resistance, capacitance = WIRES["clock_wide"]
    pin = liberty.capacitance(repeater, corner, "A")
    slew = 20.0
    for _ in range(30):
        delay, transition = liberty.rise(repeater, corner, "A", "Y", slew, capacitance * spacing + pin)
        wire = resistance * spacing * (capacitance * spacing / 2 + pin) * 1e-3
        slew = math.hypot(transition, math.log(9.0) * wire)
    return (delay + wire) / spacing, slew


def line_nets(repeater, spacing, count=8):
    nets = []
    previous = {"inst": "", "master": "PORT", "pin": "line", "x": 0.0, "y": 0.0, "dir": "out"}
    for index in range(count):
        receiver = {"inst": "repeater_%d" % index, "master": repeater, "pin": "A",
                    "x": 2.0 if index == 0 else 2.0 + spacing * index, "y": 0.0, "dir": "in"}
        net = Net("line_%d" % index, "clock_wide")
        net.driver = previous
        net.pins["driver"] = previous
        net.wire("end", "driver", receiver["x"] - previous["x"], WIRES["clock_wide"], False)
        net.pins["end"] = receiver
        nets.append(net)
        previous = dict(receiver, pin="Y", dir="out")
    return nets


def describe(net):
    parts = []
    along = net.length(False)
    upright = net.length(True)
    if along:
        parts.append("%.0f um %s" % (along, "wide M6" if net.rule == "clock_wide" else "M6"))
    if upright:
        parts.append("%.0f um M5" % upright)
    return ", ".join(parts)


def main():
    geometry_path = sys.argv[1] if len(sys.argv) > 1 else os.path.join(BUILD, "geometry.json")
    with open(geometry_path) as stream:
        geometry = json.load(stream)
    network = Network(geometry)
    liberty = Liberty()
    driving_cell = port_driver()
    lines = ["Generated by scripts/clock_budget.py from %s (%s)" % (geometry_path, geometry["generated_by"]), ""]

    def say(text=""):
        print(text)
        lines.append(text)

    results = {}
    for corner in CORNERS:
        for port in ("core_clk", "scan_clk", "ctl_clk", "host_clk"):
            results[(port, corner)] = network.propagate(liberty, corner, port, driving_cell)

    # Earliest and latest register of each select
    say("Register arrivals by tree, Elmore (ps)")
    latest = {}
    for port in ("core_clk", "ctl_clk", "host_clk"):
        for corner in CORNERS:
            by_select = {}
            for key, (arrival, _) in results[(port, corner)][0].items():
                if is_register(network, key):
                    by_select.setdefault(tree_select(network, key), []).append((arrival, key))
            for select, values in sorted(by_select.items()):
                say("  %-8s %s %-32s %5d registers, %6.1f to %6.1f" % (
                    port, corner, select, len(values), min(values)[0], max(values)[0]))
                if corner == "SS":
                    latest[select] = max(values)[1]

    # The far tap is the select farthest along the scan line from its pin
    scan_port = network.nets[network.output[("", "scan_clk")]].driver
    selects = [key for key in network.input
               if key[0] and key[1] == "B1" and pin_record(network, key)["master"].startswith("AO22")]
    far_select = max(selects, key=lambda key: abs(pin_record(network, key)["x"] - scan_port["x"]))[0]
    far_x = pin_record(network, (far_select, "B1"))["x"]
    core_ss = results[("core_clk", "SS")][0]
    late_register = max((key for key in core_ss if is_register(network, key)), key=lambda key: core_ss[key][0])
    say()
    say("Far tap %s at x %.1f um, %.1f um from the scan_clk pin" % (far_select, far_x, far_x - scan_port["x"]))
    say("Latest register of the far tap at SS: %s/%s" % latest[far_select])
    say("Latest core_clk register at SS: %s/%s below %s" % (late_register + (tree_select(network, late_register),)))

    # Buffers of the scan line on the far tap's path
    paths = [("core_", "core_clk", network.path_to(latest[far_select], "A1")),
             ("scan_", "scan_clk", network.path_to(latest[far_select], "B1")),
             ("late_", "core_clk", network.path_to(late_register, "A1"))]
    line = [key for key in paths[1][2] if pin_record(network, key)["master"].startswith("BUF")
            and network.nets[network.input[key]].rule == "clock_wide"]
    repeater = pin_record(network, line[0])["master"]
    span = pin_record(network, line[-1])["x"] - pin_record(network, line[0])["x"]
    spacings = LINE_SPACINGS + [round(span / (len(line) - 1))]

    # Stage tables, with OpenSTA on the same nets
    groups = []
    sta_pins = []
    for prefix, port, path in paths:
        nets = [network.nets[network.input[key]] for key in path]
        groups.append((prefix, prefix + "clk", nets, set(path)))
        sta_pins += ["%s%s/%s" % (prefix, safe(key[0]), key[1]) for key in path]
    line_pins = {}
    for spacing in spacings:
        groups.append(("l%d_" % spacing, "line_%d" % spacing, line_nets(repeater, spacing),
                       {("repeater_%d" % index, "A") for index in range(8)}))
        line_pins[spacing] = ["l%d_repeater_%d/A" % (spacing, index) for index in (5, 7)]
        sta_pins += line_pins[spacing]
    sta_dir = os.path.join(BUILD, "sta")
    write_sta(sta_dir, groups)
    sta = {corner: run_sta(sta_dir, corner, [group[1] for group in groups], sta_pins) for corner in CORNERS}

    for prefix, port, path in paths:
        for corner in CORNERS:
            say()
            say("%s at %s to %s/%s (ps, fF, um)" % (port, corner, *path[-1]))
            say("  %-34s %-11s %15s %6s %6s %6s %6s %6s %8s %8s  %s" % (
                "receiver", "driver", "driver at", "load", "cell", "wire", "of M5", "slew", "Elmore", "OpenSTA", "net"))
            stages = results[(port, corner)][1]
            for key in path:
                stage = stages[key]
                net = network.nets[stage["net"]]
                checked = sta[corner].get("%s%s/%s" % (prefix, safe(key[0]), key[1]))
                say("  %-34s %-11s %7.1f %7.1f %6.1f %6.1f %6.1f %6.1f %6.1f %8.1f %8s  %s" % (
                    "%s/%s" % (key[0][-30:], key[1]), stage["master"].replace("_ASAP7_75t", ""),
                    net.driver["x"], net.driver["y"], stage["load"], stage["delay"],
                    stage["horizontal"] + stage["vertical"], stage["vertical"], stage["slew"], stage["arrival"],
                    "%.1f" % checked if checked is not None else "-", describe(net)))

    # Built scan line between its second and last buffer, and the repeated
    # line on its own
    say()
    for corner in CORNERS:
        stages = results[("scan_clk", corner)][1]
        elmore = (stages[line[-1]]["arrival"] - stages[line[0]]["arrival"]) / span
        checked = (sta[corner]["scan_%s/A" % safe(line[-1][0])] - sta[corner]["scan_%s/A" % safe(line[0][0])]) / span
        say("Built scan line at %s, %s to %s over %.1f um: Elmore %.3f ps/um, OpenSTA %.3f ps/um" % (
            corner, line[0][0], line[-1][0], span, elmore, checked))
    say()
    say("Repeated %s line on wide M6 (ps/um)" % repeater)
    for corner in CORNERS:
        best = min(range(60, 301, 2), key=lambda step: line_per_um(liberty, corner, repeater, step)[0])
        say("  %s least Elmore delay per um at %d um: %.3f ps/um" % (
            corner, best, line_per_um(liberty, corner, repeater, best)[0]))
        for spacing in spacings:
            per_um, slew = line_per_um(liberty, corner, repeater, spacing)
            early, late = (sta[corner][pin] for pin in line_pins[spacing])
            say("  %s every %3d um: Elmore %.3f, OpenSTA %.3f, repeater input slew %.0f ps" % (
                corner, spacing, per_um, (late - early) / 2 / spacing, slew))

    say()
    say("Wire RC (ohm/um, fF/um): wide M6 %.2f %.3f, spaced M6 %.2f %.3f, M6 table %.2f %.3f, M5 table %.2f %.3f" % (
        *WIRES["clock_wide"], *WIRES["clock_spaced"], *WIRES[""], *VERTICAL))
    with open(os.path.join(BUILD, "clock_budget.txt"), "w") as stream:
        stream.write("\n".join(lines) + "\n")


# Select above a register clock pin
def tree_select(network, key):
    net = network.nets[network.input[key]]
    while not net.driver["master"].startswith("AO22"):
        if net.driver["master"] == "PORT":
            return "-"
        net = network.nets[network.input[(net.driver["inst"], cell_pins(net.driver["master"])[0])]]
    return net.driver["inst"]


if __name__ == "__main__":
    main()
