#!/usr/bin/env python3
"""Spare cell patch of one level from its changed netlist"""
import argparse
import glob
import hashlib
import json
import os
import re
import subprocess
import sys
import time
from collections import Counter

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIB_DIR = os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM")
LIB_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
MACRO_LIBS = ("fakeram_256x64.lib", "fakeram_256x128.lib")
YOSYS_SECONDS = 3600
SOLVER_CONFLICTS = 2000000


class Failure(Exception):
    pass


def log(message, stream=None):
    print(message, flush=True)
    if stream:
        stream.write(message + "\n")
        stream.flush()


# Liberty

def liberty_files(vts):
    files = []
    for vt in vts:
        for group in LIB_GROUPS:
            found = glob.glob(f"{LIB_DIR}/asap7sc7p5t_{group}_{vt}VT_SS_nldm_*.lib*")
            if len(found) != 1:
                raise Failure(f"{len(found)} {group} {vt}VT libraries at SS in {LIB_DIR}, expected one")
            files.append(found[0])
    return files


def unpacked(path, folder):
    """Yosys and ABC read the kit's gzipped views from a plain copy in the work folder."""
    if not path.endswith(".gz"):
        return path
    target = os.path.join(folder, os.path.basename(path)[:-3])
    if not os.path.exists(target) or os.path.getmtime(target) < os.path.getmtime(path):
        subprocess.run(f"gunzip -c '{path}' > '{target}.tmp' && mv '{target}.tmp' '{target}'",
                       shell=True, check=True)
    return target


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        depth = 0
        cell_depth = pin_depth = -1
        with open(path) as source:
            for line in source:
                text = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([\w.]+)\"?\s*\)\s*\{", text)
                if match and cell is None:
                    cell = {"inputs": [], "outputs": {}, "sequential": False, "file": path}
                    cells[match.group(1)] = cell
                    cell_depth = depth
                elif cell is not None:
                    match = re.match(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text)
                    if match and pin is None:
                        pin = {"name": match.group(1), "direction": None, "function": None}
                        pin_depth = depth
                    elif re.match(r"(ff|latch|statetable)\s*\(|clock_gating_integrated_cell", text):
                        cell["sequential"] = True
                    elif pin is not None and depth == pin_depth + 1:
                        match = re.match(r"direction\s*:\s*(\w+)", text)
                        if match:
                            pin["direction"] = match.group(1)
                        match = re.match(r"function\s*:\s*\"([^\"]*)\"", text)
                        if match:
                            pin["function"] = match.group(1)
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    if pin["direction"] == "input":
                        cell["inputs"].append(pin["name"])
                    elif pin["direction"] == "output":
                        cell["outputs"][pin["name"]] = pin["function"]
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    return cells


def is_logic(cell):
    return (not cell["sequential"] and cell["outputs"]
            and all(function is not None for function in cell["outputs"].values()))


def tie_value(cell):
    if not is_logic(cell) or cell["inputs"] or len(cell["outputs"]) != 1:
        return None
    function = next(iter(cell["outputs"].values())).strip()
    return int(function) if function in ("0", "1") else None


def function_verilog(function, operands):
    """Liberty function to a fully bracketed Verilog expression."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    # Liberty binds inversion first, then xor, and, or
    def primary():
        token = take()
        if token == "!":
            return f"(~{primary()})"
        if token == "(":
            value = either()
            if take() != ")":
                raise Failure(f"cannot read function '{function}'")
            result = value
        elif token in ("0", "1"):
            result = f"1'b{token}"
        elif token in operands:
            result = operands[token]
        else:
            raise Failure(f"unknown operand {token} in '{function}'")
        while peek() == "'":
            take()
            result = f"(~{result})"
        return result

    def chain(operand, operators, symbol):
        value = operand()
        while peek() in operators:
            take()
            value = f"({value} {symbol} {operand()})"
        return value

    def exclusive():
        return chain(primary, ("^",), "^")

    # A space between two operands is an and too
    def both():
        value = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {exclusive()})"
        return value

    def either():
        return chain(both, ("+", "|"), "|")

    result = either()
    if position != len(tokens):
        raise Failure(f"cannot read function '{function}'")
    return result


# Netlists

def run_yosys(script, log_name, folder, **variables):
    """Runs one of the Yosys scripts beside this file, which read their files from ECO_* variables."""
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), script)
    log_path = os.path.join(folder, f"{log_name}.log")
    environment = dict(os.environ, **{f"ECO_{key.upper()}": value for key, value in variables.items()})
    try:
        result = subprocess.run(["yosys", "-q", "-l", log_path, "-c", path], env=environment,
                                capture_output=True, text=True, timeout=YOSYS_SECONDS)
    except subprocess.TimeoutExpired:
        raise Failure(f"yosys {log_name} did not finish in {YOSYS_SECONDS} s")
    if result.returncode != 0:
        tail = (result.stderr or result.stdout).strip().splitlines()[-5:]
        raise Failure(f"yosys {log_name} failed, see {log_path}: " + " / ".join(tail))


def strip_register(name):
    """Yosys appends the flip-flop kind to a register's name, which may change with the RTL."""
    return re.sub(r"\$_[A-Z0-9]+(_[A-Z0-9]+)*_$", "", name)


def anonymous(name):
    return re.fullmatch(r"_\d+_|\$.*", name.split("/")[-1]) is not None


class Netlist:
    """A flattened netlist cut at every cell that is not plain logic.

    Inputs of the logic are ports, outputs of cut cells (register QN,
    clock gate and macro outputs) and named tie cells. Compare points are
    output ports and the inputs of cut cells, named INSTANCE/PIN with the
    register suffix taken off."""

    def __init__(self, json_path, top, cells, tie_values):
        with open(json_path) as source:
            module = json.load(source)["modules"][top]
        self.top = top
        self.driver = {}
        self.logic = []
        self.inputs = {}
        self.compare = {}
        self.instance = {}
        self.ties = {}
        self.tie_pin = {}
        self.cells = cells

        for name, port in module["ports"].items():
            offset = port.get("offset", 0)
            for index, bit in enumerate(port["bits"]):
                bit_name = name if len(port["bits"]) == 1 else f"{name}[{index + offset}]"
                if port["direction"] == "input":
                    self.set_input(bit, f"port:{bit_name}")
                else:
                    self.compare[f"port:{bit_name}"] = bit

        for cell_name, cell in module["cells"].items():
            kind = cell["type"]
            if kind.startswith("$scopeinfo"):
                continue
            if kind.startswith("$"):
                raise Failure(f"{top}: internal cell {cell_name} ({kind}) in a mapped netlist")
            hdlname = cell.get("attributes", {}).get("hdlname")
            path = "/".join(hdlname.split(" ")) if hdlname else cell_name
            library_cell = cells.get(kind)
            tie = tie_value(library_cell) if library_cell else None
            if tie is not None:
                self.add_tie(path, kind, cell, tie, tie_values)
            elif library_cell and is_logic(library_cell):
                self.logic.append((path, kind, cell["connections"]))
                for pin in library_cell["outputs"]:
                    for bit in cell["connections"].get(pin, []):
                        if bit in self.driver:
                            raise Failure(f"{top}: net of {path}/{pin} has two drivers")
                        self.driver[bit] = ("logic", len(self.logic) - 1, pin)
            else:
                self.add_cut(path, kind, cell)

    def set_input(self, bit, name):
        if isinstance(bit, str):
            raise Failure(f"{self.top}: input {name} is tied to {bit}")
        if bit in self.driver:
            raise Failure(f"{self.top}: net of {name} has two drivers")
        self.driver[bit] = ("input", name)
        self.inputs[name] = bit

    def add_tie(self, path, kind, cell, value, tie_values):
        if anonymous(path):
            for bit in cell["connections"].values():
                self.driver[bit[0]] = ("const", value)
            return
        self.ties[path] = kind
        self.instance[path] = (path, kind)
        self.tie_pin[path] = next(iter(cell["connections"]))
        for bit in cell["connections"].values():
            if path in tie_values:
                self.driver[bit[0]] = ("const", tie_values[path])
            else:
                self.set_input(bit[0], f"tie:{path}")

    def add_cut(self, path, kind, cell):
        directions = cell.get("port_directions")
        if not directions:
            raise Failure(f"{self.top}: cell {path} of unknown kind {kind}")
        name = strip_register(path)
        if name in self.instance:
            raise Failure(f"{self.top}: two cells are named {name}")
        self.instance[name] = (path, kind)
        for pin, bits in cell["connections"].items():
            for index, bit in enumerate(bits):
                pin_name = pin if len(bits) == 1 else f"{pin}[{index}]"
                if directions[pin] == "output":
                    self.set_input(bit, f"pin:{name}/{pin_name}")
                else:
                    self.compare[f"pin:{name}/{pin_name}"] = bit

    def signal(self, bit):
        if bit in ("0", "x", "z"):
            return "1'b0"
        if bit == "1":
            return "1'b1"
        source = self.driver.get(bit)
        if source is None:
            # Undriven nets read 0, as in sign-off's comparison
            return "1'b0"
        if source[0] == "const":
            return f"1'b{source[1]}"
        return f"n{bit}"

    def cone(self, points):
        """Logic cells and inputs that the compare points depend on."""
        cells = set()
        leaves = set()
        stack = [self.compare[point] for point in points]
        seen = set()
        while stack:
            bit = stack.pop()
            if bit in seen or isinstance(bit, str):
                continue
            seen.add(bit)
            source = self.driver.get(bit)
            if source is None or source[0] == "const":
                continue
            if source[0] == "input":
                leaves.add(source[1])
                continue
            index = source[1]
            if index in cells:
                continue
            cells.add(index)
            path, kind, connections = self.logic[index]
            for pin in self.cells[kind]["inputs"]:
                stack.extend(connections.get(pin, []))
        return cells, leaves

    def write(self, path, module, names, inputs, outputs, cells=None, replaced=None, extra=()):
        """Verilog of the logic with inputs and compare points as numbered ports."""
        lines = []
        ports = [f"input i{names[name]}" for name in sorted(inputs, key=names.get)]
        ports += [f"output o{names[name]}" for name in sorted(outputs, key=names.get)]
        lines.append(f"module {module} (\n    " + ",\n    ".join(ports) + "\n);")
        for name in inputs:
            if name in self.inputs:
                lines.append(f"wire n{self.inputs[name]} = i{names[name]};")
        for index in (range(len(self.logic)) if cells is None else sorted(cells)):
            _, kind, connections = self.logic[index]
            library_cell = self.cells[kind]
            operands = {pin: self.signal(connections[pin][0]) for pin in library_cell["inputs"]
                        if connections.get(pin)}
            for pin, function in library_cell["outputs"].items():
                for bit in connections.get(pin, []):
                    if not isinstance(bit, str):
                        lines.append(f"wire n{bit} = {function_verilog(function, operands)};")
        lines.extend(extra)
        for name in outputs:
            if replaced and name in replaced:
                lines.append(f"assign o{names[name]} = {replaced[name]};")
            else:
                lines.append(f"assign o{names[name]} = {self.signal(self.compare[name])};")
        lines.append("endmodule")
        with open(path, "w") as output:
            output.write("\n".join(lines) + "\n")


def flatten(netlist, top, libraries, folder, name):
    json_path = os.path.join(folder, f"{name}.json")
    run_yosys("flatten.tcl", f"flatten_{name}", folder, libraries=" ".join(libraries), netlist=netlist,
              top=top, json=json_path)
    return json_path


def compare(gold, gate, folder, name, names, inputs, outputs, patch=None):
    """Points whose function differs between the two netlists, and points left undecided.

    A miter of the two is swept by ABC, which turns every point that it
    proves equal into a constant. Each point left over is then solved on
    its own cone: a counterexample makes it differ, a solver that runs out
    of conflicts leaves it undecided. Yosys's equiv_simple, which proves
    every point on a cone of its own, took 58 minutes on the slice where
    the sweep takes seconds."""
    replaced, extra = patch if patch else ({}, ())
    gold.write(os.path.join(folder, f"{name}_gold.v"), "gold", names, inputs, outputs,
               replaced=replaced, extra=extra)
    gate.write(os.path.join(folder, f"{name}_gate.v"), "gate", names, inputs, outputs)
    ordered_inputs = sorted(inputs, key=names.get)
    ordered_outputs = sorted(outputs, key=names.get)
    count = len(ordered_outputs)
    connections = [f".i{names[point]}(i{names[point]})" for point in ordered_inputs]
    lines = [f"module miter ({', '.join(f'i{names[point]}' for point in ordered_inputs)}, difference);"]
    lines += [f"input i{names[point]};" for point in ordered_inputs]
    lines += [f"output [{count - 1}:0] difference;", f"wire [{count - 1}:0] gold_value;",
              f"wire [{count - 1}:0] gate_value;"]
    for module, value in (("gold", "gold_value"), ("gate", "gate_value")):
        pins = connections + [f".o{names[point]}({value}[{index}])" for index, point in enumerate(ordered_outputs)]
        lines.append(f"{module} u_{module} (" + ", ".join(pins) + ");")
    lines += ["assign difference = gold_value ^ gate_value;", "endmodule"]
    with open(os.path.join(folder, f"{name}_miter.v"), "w") as output:
        output.write("\n".join(lines) + "\n")

    miter = os.path.join(folder, f"{name}.aig")
    run_yosys("miter.tcl", f"{name}_miter", folder, gold=f"{folder}/{name}_gold.v", gate=f"{folder}/{name}_gate.v",
              miter=f"{folder}/{name}_miter.v", map=f"{folder}/{name}.map", aig=miter)

    order = {}
    with open(os.path.join(folder, f"{name}.map")) as source:
        for line in source:
            fields = line.split()
            if fields[0] == "output":
                order[int(fields[1])] = int(fields[2])
    if sorted(order.values()) != list(range(count)):
        raise Failure(f"{name}: the miter does not keep every compare point")

    swept = os.path.join(folder, f"{name}_swept.aig")
    run_abc(f"&r {miter}; &fraig -x; &w {swept}", folder, f"{name}_sweep")
    with open(swept, "rb") as source:
        header = source.readline().split()
        latches, outputs_in_file = int(header[3]), int(header[4])
        for _ in range(latches):
            source.readline()
        literals = [int(source.readline()) for _ in range(outputs_in_file)]
    if outputs_in_file != count:
        raise Failure(f"{name}: {outputs_in_file} outputs after the sweep, {count} expected")

    left = [index for index, literal in enumerate(literals) if literal != 0]
    differ = set()
    undecided = set()
    if left:
        commands = "; ".join(f"read {swept}; cone -O {index}; dsat -C {SOLVER_CONFLICTS}" for index in left)
        text = run_abc(commands, folder, f"{name}_solve")
        answers = re.findall(r"^(SATISFIABLE|UNSATISFIABLE|UNDECIDED)", text, re.MULTILINE)
        if len(answers) != len(left):
            raise Failure(f"{name}: {len(answers)} solver answers for {len(left)} points")
        for index, answer in zip(left, answers):
            point = ordered_outputs[order[index]]
            if answer == "SATISFIABLE":
                differ.add(point)
            elif answer == "UNDECIDED":
                undecided.add(point)
    return differ, undecided


def run_abc(commands, folder, name):
    log_path = os.path.join(folder, f"{name}.log")
    try:
        result = subprocess.run(["yosys-abc", "-c", commands], capture_output=True, text=True,
                                timeout=YOSYS_SECONDS)
    except subprocess.TimeoutExpired:
        raise Failure(f"abc {name} did not finish in {YOSYS_SECONDS} s")
    with open(log_path, "w") as output:
        output.write(result.stdout + result.stderr)
    if result.returncode != 0 or "Error" in result.stdout:
        raise Failure(f"abc {name} failed, see {log_path}")
    return result.stdout


# Routed database

def read_routed(odb, folder):
    dump = os.path.join(folder, "routed_names.txt")
    if os.path.exists(dump):
        os.remove(dump)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "routed_names.tcl")
    result = subprocess.run(["openroad", "-exit", "-no_splash", "-threads", "1", script],
                            env=dict(os.environ, ECO_ODB=odb, ECO_NAMES=dump),
                            capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(dump):
        raise Failure(f"cannot read names from {odb}: {result.stderr.strip()[-300:]}")
    instances = {}
    ports = set()
    pins = {}
    with open(dump) as source:
        for line in source:
            fields = line.split()
            if fields[0] == "inst":
                instances[fields[1]] = fields[2]
            elif fields[0] == "port":
                ports.add(fields[1])
            elif fields[0] == "pin":
                pins.setdefault(fields[1], {})[fields[2]] = fields[3]
    return instances, ports, pins


def routed_name(path):
    """Instance path as OpenDB spells it, with escaped brackets and a slash between levels."""
    return path.replace("[", "\\[").replace("]", "\\]")


# Mapping

def spare_liberty(masters, cells, path):
    """One Liberty file with the spare masters alone, so that ABC can map onto nothing else.

    The kit's files share their templates, so the first file's header serves all."""
    files = sorted({cells[master]["file"] for master in masters})
    with open(path, "w") as output:
        for number, library in enumerate(files):
            depth = 0
            keep = False
            with open(library) as source:
                for line in source:
                    if depth <= 1:
                        match = re.match(r"\s*cell\s*\(\s*\"?([\w.]+)\"?\s*\)", line)
                        if depth == 1 and match:
                            keep = match.group(1) in masters
                        elif depth == 1 and line.strip() == "}":
                            keep = False
                        else:
                            keep = number == 0
                    if keep:
                        output.write(line)
                    depth += line.count("{") - line.count("}")
        output.write("}\n")


def map_cone(gate, points, names, spares, cells, folder):
    cone_cells, leaves = gate.cone(points)
    gate.write(os.path.join(folder, "cone.v"), "cone", names, leaves, points, cells=cone_cells)
    # Yosys keeps a converted copy of a Liberty file by its path, so each
    # spare set gets a file of its own.
    digest = hashlib.sha1(" ".join(sorted(spares)).encode()).hexdigest()[:12]
    liberty = os.path.join(folder, f"spares_{digest}.lib")
    spare_liberty(spares, cells, liberty)
    run_yosys("map.tcl", "map", folder, spares=liberty, cone=f"{folder}/cone.v", json=f"{folder}/mapped.json")
    with open(os.path.join(folder, "mapped.json")) as source:
        module = json.load(source)["modules"]["cone"]
    return module, leaves


def patch_from_mapped(module, names, base, spares, routed):
    number = {index: point for point, index in names.items()}
    source_of_bit = {}
    routed_instances, routed_ports, routed_pins = routed

    def leaf_source(point):
        kind, _, name = point.partition(":")
        if kind == "port":
            if name not in routed_ports:
                raise Failure(f"port {name} is not in the routed database")
            return {"port": name}
        if kind == "tie":
            if name not in base.ties:
                raise Failure(f"tie {name} of the changed netlist is not in the base netlist")
            instance = routed_name(name)
            pin = base.tie_pin[name]
        else:
            instance_name, _, pin = name.rpartition("/")
            if instance_name not in base.instance:
                raise Failure(f"leaf {instance_name} of the changed netlist is not in the base netlist")
            instance = routed_name(base.instance[instance_name][0])
        if pin not in routed_pins.get(routed_instances.get(instance), {}):
            raise Failure(f"leaf {instance}/{pin} is not in the routed database")
        return {"pin": f"{instance}/{pin}"}

    for port_name, port in module["ports"].items():
        if port["direction"] == "input":
            source_of_bit[port["bits"][0]] = leaf_source(number[int(port_name[1:])])

    cells = []
    for index, (cell_name, cell) in enumerate(sorted(module["cells"].items())):
        if cell["type"] not in spares:
            raise Failure(f"mapped cell {cell_name} is a {cell['type']}, which is no spare master")
        name = f"eco_{index}"
        for pin, direction in cell["port_directions"].items():
            if direction == "output":
                source_of_bit[cell["connections"][pin][0]] = {"cell": name}
        cells.append((name, cell))

    def source(bit):
        if bit in ("0", "1"):
            return {"const": int(bit)}
        if bit in ("x", "z"):
            return {"const": 0}
        if bit not in source_of_bit:
            raise Failure(f"mapped cone has an undriven net {bit}")
        return source_of_bit[bit]

    patch_cells = []
    for name, cell in cells:
        entry = {"name": name, "master": cell["type"], "inputs": {}, "output": None}
        for pin, direction in sorted(cell["port_directions"].items()):
            if direction == "output":
                entry["output"] = pin
            else:
                entry["inputs"][pin] = source(cell["connections"][pin][0])
        patch_cells.append(entry)

    connect = []
    for port_name, port in sorted(module["ports"].items()):
        if port["direction"] != "output":
            continue
        point = number[int(port_name[1:])]
        instance_name, _, pin = point[len("pin:"):].rpartition("/")
        instance = routed_name(base.instance[instance_name][0])
        connect.append({"pin": f"{instance}/{pin}", "from": source(port["bits"][0])})
    return patch_cells, connect


def patch_expressions(patch, base, names, libraries):
    """Patch cells as Verilog wires over the base netlist's signals, read back from patch.json,
    and the signal of each connected pin."""
    routed_to_base = {routed_name(path): name for name, (path, _) in base.instance.items()}
    expression = {}
    wires = []

    def source(entry):
        if "const" in entry:
            return f"1'b{entry['const']}"
        if "port" in entry:
            return base.signal(base.inputs[f"port:{entry['port']}"])
        if "cell" in entry:
            if entry["cell"] not in expression:
                raise Failure(f"patch cell {entry['cell']} is used before it is defined")
            return expression[entry["cell"]]
        instance, _, pin = entry["pin"].rpartition("/")
        if routed_to_base.get(instance) in base.ties:
            return base.signal(base.inputs[f"tie:{routed_to_base[instance]}"])
        if instance not in routed_to_base:
            raise Failure(f"patch source {entry['pin']} is not in the base netlist")
        point = f"pin:{routed_to_base[instance]}/{pin}"
        if point not in base.inputs:
            raise Failure(f"patch source {entry['pin']} is not an output in the base netlist")
        return base.signal(base.inputs[point])

    pending = list(patch["cells"])
    while pending:
        progress = False
        for entry in list(pending):
            if all("cell" not in value or value["cell"] in expression for value in entry["inputs"].values()):
                cell = libraries["cells"][entry["master"]]
                operands = {pin: source(value) for pin, value in entry["inputs"].items()}
                if set(operands) != set(cell["inputs"]):
                    raise Failure(f"patch cell {entry['name']} does not connect every input of {entry['master']}")
                wire = f"patch_{entry['name']}"
                wires.append(f"wire {wire} = {function_verilog(cell['outputs'][entry['output']], operands)};")
                expression[entry["name"]] = wire
                pending.remove(entry)
                progress = True
        if not progress:
            raise Failure("patch cells form a loop")

    replaced = {}
    for entry in patch["connect"]:
        instance, _, pin = entry["pin"].rpartition("/")
        point = f"pin:{routed_to_base.get(instance)}/{pin}"
        if point not in names:
            raise Failure(f"patch connects {entry['pin']}, which is no compare point")
        if point in replaced:
            raise Failure(f"patch connects {entry['pin']} twice")
        replaced[point] = source(entry["from"])
    return replaced, wires


# Steps

def main():
    parser = argparse.ArgumentParser(description="Metal-only ECO patch of one level")
    parser.add_argument("level")
    parser.add_argument("base", help="base synthesized netlist (1_2_yosys.v of the build)")
    parser.add_argument("changed", help="netlist synthesized from the changed RTL")
    parser.add_argument("routed", help="routed database of the build (6_final.odb)")
    parser.add_argument("out", help="folder for patch.json and the work files")
    parser.add_argument("--views", default="", help="folder of the partition views (top level)")
    parser.add_argument("--spares", default="", help="list of spare masters, used when the routed "
                        "database has no spare_* cells")
    args = parser.parse_args()

    folder = os.path.join(args.out, "work")
    os.makedirs(folder, exist_ok=True)
    for old in ("patch.json", "patch.json.unproven"):
        if os.path.exists(os.path.join(args.out, old)):
            os.remove(os.path.join(args.out, old))
    report = open(os.path.join(args.out, "derive.log"), "a")
    started = time.time()

    def step(message):
        log(f"[{time.time() - started:7.1f} s] {message}", report)

    try:
        # Libraries
        library_paths = [unpacked(path, folder) for path in liberty_files(("L", "R", "SL"))]
        macro_paths = [os.path.join(LIB_DIR, name) for name in MACRO_LIBS]
        if args.level == "igs_top":
            views = [os.path.join(args.views, f"{level}_slow.lib") for level in ("igs_slice", "igs_est")]
            missing = [view for view in views if not os.path.exists(view)]
            if missing:
                raise Failure(f"partition views missing: {' '.join(missing)}")
            macro_paths += views
        cells = read_liberty(library_paths)
        step(f"libraries: {len(cells)} cells")

        # Routed database and spare masters
        routed = read_routed(args.routed, folder)
        routed_instances, _, routed_pins = routed
        spare_count = Counter(master for name, master in routed_instances.items()
                              if name.split("/")[-1].startswith("spare_"))
        spare_masters = sorted(spare_count)
        if spare_masters:
            step(f"spare masters from the routed database: {' '.join(spare_masters)}")
        else:
            if not args.spares:
                raise Failure("the routed database has no spare_* cells and no spare list is given")
            with open(args.spares) as source:
                spare_masters = sorted({line.split("#")[0].strip() for line in source} - {""})
            step(f"no spare_* cells in the routed database, spare masters from {args.spares}: "
                 f"{' '.join(spare_masters)}")
        unknown = [master for master in spare_masters if master not in cells]
        if unknown:
            raise Failure(f"spare masters not in the libraries: {' '.join(unknown)}")
        spare_logic = [master for master in spare_masters
                       if is_logic(cells[master]) and tie_value(cells[master]) is None]
        spare_ties = {tie_value(cells[master]) for master in spare_masters} - {None}

        # Flattened netlists
        libraries = library_paths + macro_paths
        base_json = flatten(os.path.abspath(args.base), args.level, libraries, folder, "base")
        changed_json = flatten(os.path.abspath(args.changed), args.level, libraries, folder, "changed")
        step("netlists flattened")

        # Tie cells whose master changed under the same name
        base_ties = Netlist(base_json, args.level, cells, {}).ties
        changed_probe = Netlist(changed_json, args.level, cells, {})
        tie_changes = []
        tie_values = {}
        for name, master in sorted(changed_probe.ties.items()):
            if name in base_ties and base_ties[name] != master:
                tie_changes.append({"instance": routed_name(name), "old": base_ties[name], "new": master})
                tie_values[name] = tie_value(cells[master])
                if routed_name(name) not in routed_instances:
                    raise Failure(f"tie {name} is not in the routed database")
        base = Netlist(base_json, args.level, cells, tie_values)
        gate = Netlist(changed_json, args.level, cells, tie_values)
        step(f"base: {len(base.logic)} logic cells, {len(base.compare)} compare points; "
             f"changed: {len(gate.logic)} logic cells, {len(gate.compare)} compare points; "
             f"{len(tie_changes)} ties changed")

        # Points of one netlist alone
        new_points = sorted(set(gate.compare) - set(base.compare))
        if new_points:
            raise Failure("compare points of the changed netlist with no match by name in the base: "
                          + " ".join(new_points[:10]))
        gone = sorted(set(base.compare) - set(gate.compare))
        if gone:
            step(f"{len(gone)} compare points of the base are gone from the changed netlist, "
                 f"first {' '.join(gone[:5])}")
        points = sorted(set(base.compare) & set(gate.compare))
        inputs = sorted(set(base.inputs) | set(gate.inputs))
        names = {name: index for index, name in enumerate(inputs + points)}

        # Changed points
        differ, undecided = compare(base, gate, folder, "compare", names, inputs, points)
        changed = sorted(differ | undecided)
        step(f"compared {len(points)} points, {len(differ)} differ, {len(undecided)} undecided")
        for point in sorted(undecided):
            log(f"    undecided {point}, taken as changed", report)
        ports = [point for point in changed if point.startswith("port:")]
        if ports:
            raise Failure(f"output ports change, which no patch can reconnect: {' '.join(ports)}")
        registers = sorted({point[len("pin:"):].rpartition("/")[0] for point in changed})
        for register in registers:
            log(f"    changed {register} ({base.instance[register][1]}): "
                + " ".join(point.rpartition("/")[2] for point in changed
                           if point[len("pin:"):].rpartition("/")[0] == register), report)

        # Cones onto spare cells
        patch = {"level": args.level,
                 "changed_registers": [routed_name(base.instance[name][0]) for name in registers],
                 "ties": tie_changes, "cells": [], "connect": []}
        # A master that the layout has too few of is taken off the list and
        # the cones are mapped again, as long as the rest can still map them.
        allowed = set(spare_logic)
        while changed:
            try:
                module, leaves = map_cone(gate, changed, names, allowed, cells, folder)
            except Failure as failure:
                if allowed == set(spare_logic):
                    raise
                raise Failure(f"the spares left after taking off those in short supply cannot map the cones ({failure})")
            step(f"cone of {len(changed)} points from {len(leaves)} leaves mapped onto {len(allowed)} masters")
            patch["cells"], patch["connect"] = patch_from_mapped(module, names, base, allowed, routed)
            short = {master: count for master, count in Counter(cell["master"] for cell in patch["cells"]).items()
                     if spare_count and count > spare_count[master]}
            if not short:
                break
            log("    more cells than spares: "
                + " ".join(f"{master} {count} of {spare_count[master]}" for master, count in short.items()), report)
            allowed -= set(short)

        # Constants and changed ties need spare tie cells of their value
        constants = {value["const"] for cell in patch["cells"] for value in cell["inputs"].values()
                     if "const" in value}
        constants |= {entry["from"]["const"] for entry in patch["connect"] if "const" in entry["from"]}
        constants |= set(tie_values.values())
        if constants - spare_ties:
            raise Failure(f"the patch needs a tie to {sorted(constants - spare_ties)} and no spare master gives it")

        # Names against the routed database
        for entry in patch["connect"]:
            instance, _, pin = entry["pin"].rpartition("/")
            master = routed_instances.get(instance)
            if master is None or pin not in routed_pins.get(master, {}):
                raise Failure(f"connect pin {entry['pin']} is not in the routed database")

        # Written under a working name until the proof passes
        patch_path = os.path.join(args.out, "patch.json")
        candidate = patch_path + ".unproven"
        with open(candidate, "w") as output:
            json.dump(patch, output, indent=2)
            output.write("\n")

        # Proof that the base with the patch, as read back from the file, equals the changed netlist
        with open(candidate) as source:
            written = json.load(source)
        differ, unproven = compare(base, gate, folder, "proof", names, inputs, points,
                                   patch=patch_expressions(written, base, names, {"cells": cells}))
        if differ or unproven:
            raise Failure(f"proof: {len(differ)} points differ and {len(unproven)} are undecided after the patch: "
                          + " ".join(sorted(differ | unproven)[:10]))
        step(f"proof: the patched base equals the changed netlist at all {len(points)} points")

        counts = Counter(cell["master"] for cell in patch["cells"])
        log(f"changed registers: {len(registers)}", report)
        log(f"patch cells: {len(patch['cells'])} "
            + " ".join(f"{master} {count}" for master, count in sorted(counts.items())), report)
        log(f"ties: {len(tie_changes)}", report)
        if undecided:
            raise Failure(f"{len(undecided)} points were undecided in the comparison")
        os.replace(candidate, patch_path)
        step("done")
        return 0
    except Failure as failure:
        log(f"FAIL: {failure}", report)
        return 1


if __name__ == "__main__":
    sys.exit(main())
