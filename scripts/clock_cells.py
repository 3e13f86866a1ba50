#!/usr/bin/env python3
# Clock cell table for the clock stage: python3 scripts/clock_cells.py [OUTPUT]
import glob
import gzip
import os
import re
import sys

BUFFERS = ["BUFx2", "BUFx3", "BUFx4", "BUFx4f", "BUFx5", "BUFx6f", "BUFx8",
           "BUFx10", "BUFx12f", "BUFx16f", "BUFx24"]
GATES = ["ICGx1", "ICGx2", "ICGx3", "ICGx4", "ICGx5"]
SUFFIX = "_ASAP7_75t_SL"
CORNERS = [("slow", "SS"), ("fast", "FF"), ("typical", "TT")]
GROUPS = ["INVBUF", "SEQ"]
LOADS = list(range(1, 81))
SLEWS = [20, 40]
OUTPUT = "flow/clock_cells.tcl"

TOKEN = re.compile(r'\s*(?:"((?:[^"\\]|\\.)*)"|([{}();:,])|([^\s{}();:,"]+))')


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return text.replace("\\\n", " ")


def tokens(text):
    position = 0
    end = len(text.rstrip())
    while position < end:
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError("cannot read Liberty near: " + text[position:position + 40])
        position = match.end()
        quoted, symbol, word = match.groups()
        if quoted is not None:
            yield ("string", quoted)
        elif symbol is not None:
            yield ("symbol", symbol)
        else:
            yield ("string", word)


# A group is (type, arguments, attributes, children); attributes keep their
# last value, which is how the Liberty readers treat repeats
def parse(text):
    stream = list(tokens(text)) + [("symbol", "}")]
    index = 0

    def group_body(kind, arguments):
        nonlocal index
        attributes = {}
        children = []
        while True:
            tag, value = stream[index]
            if tag == "symbol" and value == "}":
                index += 1
                return (kind, arguments, attributes, children)
            name = value
            index += 1
            tag, value = stream[index]
            if value == ":":
                attributes[name] = stream[index + 1][1]
                index += 2
                if stream[index] == ("symbol", ";"):
                    index += 1
            elif value == "(":
                index += 1
                values = []
                while stream[index] != ("symbol", ")"):
                    if stream[index][0] == "string":
                        values.append(stream[index][1])
                    index += 1
                index += 1
                if stream[index] == ("symbol", "{"):
                    index += 1
                    children.append(group_body(name, values))
                else:
                    if stream[index] == ("symbol", ";"):
                        index += 1
                    attributes[name] = values
            else:
                raise ValueError("unexpected token after " + name)

    return children(group_body("file", []), "library")[0]


def numbers(values):
    return [float(item) for value in values for item in value.replace(",", " ").split()]


def children(group, kind):
    return [child for child in group[3] if child[0] == kind]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group[1][0] if group[1] else "", {})
        variables = [template.get("variable_1"), template.get("variable_2")]
        index_1 = numbers(group[2].get("index_1", template.get("index_1", [])))
        index_2 = numbers(group[2].get("index_2", template.get("index_2", [])))
        rows = [numbers([row]) for row in group[2]["values"]]
        if variables[0] == "total_output_net_capacitance":
            self.slews, self.loads = index_2, index_1
            self.values = [list(column) for column in zip(*rows)]
        else:
            self.slews, self.loads = index_1, index_2
            self.values = rows

    # Bilinear, and linear beyond the last two points of an axis as in OpenSTA
    def lookup(self, slew, load):
        def segment(axis, value):
            lower = 0
            while lower < len(axis) - 2 and value >= axis[lower + 1]:
                lower += 1
            return lower, (value - axis[lower]) / (axis[lower + 1] - axis[lower])

        row, row_fraction = segment(self.slews, slew)
        column, column_fraction = segment(self.loads, load)
        low = self.values[row]
        high = self.values[row + 1]
        return ((1 - row_fraction) * (1 - column_fraction) * low[column]
                + (1 - row_fraction) * column_fraction * low[column + 1]
                + row_fraction * (1 - column_fraction) * high[column]
                + row_fraction * column_fraction * high[column + 1])


def library_file(liberty_dir, group, corner):
    found = sorted(glob.glob(os.path.join(
        liberty_dir, "asap7sc7p5t_%s_SLVT_%s_nldm_*.lib*" % (group, corner))))
    if not found:
        raise FileNotFoundError("no %s SLVT %s Liberty in %s" % (group, corner, liberty_dir))
    return found[0]


# The gates also carry combinational_fall arcs under an sdf_cond, so the
# rising clock arc is taken from the plain combinational group
def rise_arc(cell, input_pin, output_pin):
    pin = [pin for pin in children(cell, "pin") if pin[1] == [output_pin]][0]
    for timing in children(pin, "timing"):
        if timing[2].get("related_pin") != input_pin:
            continue
        if timing[2].get("timing_type", "combinational") != "combinational":
            continue
        if timing[2].get("timing_sense") != "positive_unate":
            continue
        tables = {child[0]: child for child in timing[3]}
        if "cell_rise" in tables and "rise_transition" in tables:
            return tables["cell_rise"], tables["rise_transition"]
    raise ValueError("no rising %s to %s arc in %s" % (input_pin, output_pin, cell[1][0]))


def main():
    output = sys.argv[1] if len(sys.argv) > 1 else OUTPUT
    liberty_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
    masters = [name + SUFFIX for name in BUFFERS + GATES]

    cells = {}
    sources = []
    for corner, tag in CORNERS:
        names = []
        for group in GROUPS:
            path = library_file(liberty_dir, group, tag)
            names.append(os.path.basename(path))
            library = parse(read_text(path))
            units = (library[2].get("time_unit"), library[2].get("capacitive_load_unit"))
            if units != ("1ps", ["1", "ff"]):
                raise ValueError("%s is not in ps and fF" % path)
            templates = {template[1][0]: template[2]
                         for template in children(library, "lu_table_template")}
            for cell in children(library, "cell"):
                if cell[1][0] in masters:
                    cells[(cell[1][0], corner)] = (cell, templates)
        sources.append("# %s: %s" % (corner, " ".join(names)))
    missing = sorted({master for master in masters for corner, _ in CORNERS
                      if (master, corner) not in cells})
    if missing:
        raise ValueError("not in the Liberty: " + " ".join(missing))

    lines = ["# Generated by scripts/clock_cells.py from the SLVT NLDM Liberty of the kit. Do not edit."]
    lines += sources
    lines += ["",
              "# Rising clock arc (A to Y, CLK to GCLK) in ps by output load in fF",
              "# input_cap is the Liberty pin capacitance, input_rise_cap the rise",
              "# figure that STA takes for a rising clock edge.",
              "set clock_cell_loads {%s}" % " ".join(str(load) for load in LOADS),
              "set clock_cell_slews {%s}" % " ".join(str(slew) for slew in SLEWS),
              "set clock_cells [dict create]"]
    for master in masters:
        input_pin, output_pin = ("CLK", "GCLK") if master.startswith("ICG") else ("A", "Y")
        lines.append("")
        capacitance = []
        rise_capacitance = []
        for corner, _ in CORNERS:
            cell = cells[(master, corner)][0]
            pin = [pin for pin in children(cell, "pin") if pin[1] == [input_pin]][0]
            capacitance += [corner, "%.3f" % float(pin[2]["capacitance"])]
            rise_capacitance += [corner, "%.3f" % float(pin[2].get("rise_capacitance", pin[2]["capacitance"]))]
        lines.append("dict set clock_cells %s input_cap {%s}" % (master, " ".join(capacitance)))
        lines.append("dict set clock_cells %s input_rise_cap {%s}" % (master, " ".join(rise_capacitance)))
        for slew in SLEWS:
            for corner, _ in CORNERS:
                cell, templates = cells[(master, corner)]
                delay_group, slew_group = rise_arc(cell, input_pin, output_pin)
                delay = Table(delay_group, templates)
                transition = Table(slew_group, templates)
                for name, table in (("delay", delay), ("slew", transition)):
                    values = " ".join("%.2f" % table.lookup(slew, load) for load in LOADS)
                    lines.append("dict set clock_cells %s slew_%d %s_%s {%s}"
                                 % (master, slew, corner, name, values))

    with open(output, "w") as stream:
        stream.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
