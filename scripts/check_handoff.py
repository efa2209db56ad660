#!/usr/bin/env python3
"""Read-back checks of the hand-off views, and of spoiled copies with --bad."""

import argparse
import concurrent.futures
import functools
import os
import re
import subprocess
import sys
from pathlib import Path

LEVELS = {"igs_slice": [], "igs_est": [], "igs_top": ["igs_slice", "igs_est"]}
CORNERS = ["SS", "TT", "FF"]
MODES = ["func", "shift"]
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT_LAYERS = FLOW_HOME / "platforms/asap7/KLayout/asap7.lyp"

# Liberty against the level's own timing, in ps
TOLERANCE = 3.0
NAMED_INPUTS = {
    "igs_slice": {"in_valid": "clk", "in_res_i[0]": "clk", "ref_q[23]": "clk", "rd_en": "clk"},
    "igs_est": {"in_valid": "clk", "in_dec_i[0]": "clk", "rd_data[255]": "clk", "win_start": "clk",
                "rpt_ready": "clk"},
    "igs_top": {"ds_valid": "clk", "ds_res_i[0]": "clk", "mac_win_start": "clk", "rpt_ready": "clk",
                "apb_sel": "pclk"},
}
NAMED_OUTPUTS = {
    "igs_slice": {"rd_data[0]": "clk", "rd_data[63]": "clk", "scan_out[1]": "clk"},
    "igs_est": {"rpt_valid": "clk", "rpt_data[0]": "clk", "st_readout": "clk"},
    "igs_top": {"rpt_valid": "clk", "rpt_data[63]": "clk", "apb_ready": "pclk"},
}

# The kit's fakeram macros have a LEF and a Liberty view but no layout, and
# the flow writes them into the GDS as empty cells.
ABSTRACT_ONLY = re.compile(r"fakeram_\d+x\d+$")


class Views:
    """Files of one level's hand-off, any of which a spoiled copy can replace."""

    def __init__(self, folder, level, replaced=None):
        base = Path(folder) / level
        self.level = level
        self.netlist = base / f"{level}.v"
        self.lef = base / f"{level}.lef"
        self.gds = base / f"{level}.gds"
        self.spef = {corner: base / f"{level}_{corner}.spef" for corner in CORNERS}
        self.lib = {corner: base / f"{level}_{corner}.lib" for corner in CORNERS}
        self.sdc = {mode: base / f"{level}_{mode}.sdc" for mode in MODES}
        self.pins = base / f"{level}_pins.csv"
        for name, path in (replaced or {}).items():
            if isinstance(getattr(self, name), dict):
                corner, file = path
                getattr(self, name)[corner] = Path(file)
            else:
                setattr(self, name, Path(path))


def result(lines, name, passed, detail):
    line = f"{'PASS' if passed else 'FAIL'} {name}: {detail}"
    lines.append(line)
    return line


def missing(lines, name, *paths):
    absent = [str(path) for path in paths if not Path(path).is_file()]
    if absent:
        result(lines, name, False, "missing " + " ".join(absent))
    return bool(absent)


# Verilog netlist as written by OpenROAD: declarations, assigns and
# instances. Any other statement stops the check.
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class Netlist:
    """Nets, instances and cells of one module."""

    def __init__(self, path, level):
        self.nets = set()
        self.ports = set()
        self.instances = {}
        self.masters = {}
        text = open(path).read()
        tokens = [token[1:] if token.startswith("\\") else token for token in TOKEN.findall(text)]
        start = None
        for index in range(len(tokens) - 1):
            if tokens[index] == "module" and tokens[index + 1] == level:
                start = index
                break
        if start is None:
            raise ValueError(f"no module {level} in {path}")
        position = tokens.index(";", start) + 1
        while tokens[position] != "endmodule":
            end = tokens.index(";", position)
            statement = tokens[position:end]
            position = end + 1
            keyword = statement[0]
            if keyword in ("input", "output", "inout", "wire"):
                body = statement[1:]
                bits = [None]
                if body[0] == "[":
                    high, low = int(body[1]), int(body[3])
                    bits = range(min(high, low), max(high, low) + 1)
                    body = body[5:]
                for name in body[::2]:
                    names = {name if bit is None else f"{name}[{bit}]" for bit in bits}
                    self.nets |= names
                    if keyword != "wire":
                        self.ports |= names
            elif keyword == "assign":
                continue
            elif len(statement) > 3 and statement[2] == "(":
                self.instances[statement[1]] = statement[0]
                self.masters[statement[0]] = self.masters.get(statement[0], 0) + 1
            else:
                raise ValueError(f"statement not understood in {path}: {' '.join(statement[:8])}")


@functools.lru_cache(maxsize=None)
def parse(path, level):
    return Netlist(path, level)


def check_gds(views, folder, lines):
    """The GDS holds every cell the netlists name, on the kit's layers."""
    name = f"gds {views.level}"
    parts = [Views(folder, part) for part in LEVELS[views.level]]
    if missing(lines, name, views.gds, views.netlist, views.lef, KIT_LAYERS, *[part.netlist for part in parts]):
        return
    try:
        import klayout.db as db
    except ImportError as error:
        result(lines, name, False, f"KLayout's Python module is not available ({error})")
        return
    kit = set(re.findall(r"<source>(\d+/\d+)@1</source>", KIT_LAYERS.read_text()))
    layout = db.Layout()
    layout.read(str(views.gds))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [views.level]:
        result(lines, name, False, f"top cells {tops}, {views.level} expected")
        return

    # Layers with shapes
    used = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if any(not cell.shapes(index).is_empty() for cell in layout.each_cell()):
            used.add(f"{info.layer}/{info.datatype}")
    foreign = sorted(used - kit)
    result(lines, f"{name} layers", not foreign,
           f"{len(used)} layers drawn, {len(foreign)} outside the kit's layer table {' '.join(foreign)}")

    # Every cell that a netlist names, placed as often as the netlist has it
    def compare(cell_name, netlist):
        cell = layout.cell(cell_name)
        placed = {}
        for instance in cell.each_inst():
            child = layout.cell(instance.cell_index).name
            placed[child] = placed.get(child, 0) + instance.size()
        absent, short, empty, abstract = [], [], [], []
        for master, count in sorted(netlist.masters.items()):
            child = layout.cell(master)
            if child is None:
                absent.append(master)
                continue
            if placed.get(master, 0) < count:
                short.append(f"{master} {placed.get(master, 0)} of {count}")
            if child.is_empty():
                (abstract if ABSTRACT_ONLY.match(master) else empty).append(master)
        passed = bool(netlist.masters) and not absent and not short and not empty
        detail = (f"{sum(netlist.masters.values())} instances of {len(netlist.masters)} cells; "
                  f"missing from the GDS: {len(absent)} {' '.join(absent)}; "
                  f"placed too few times: {len(short)} {', '.join(short)}; empty: {len(empty)} {' '.join(empty)}")
        if abstract:
            detail += f"; empty as the kit has no layout for them: {' '.join(abstract)}"
        return result(lines, f"{name} cells {cell_name}", passed, detail)

    try:
        compare(views.level, parse(views.netlist, views.level))
        for part in parts:
            if layout.cell(part.level) is None:
                result(lines, f"{name} cells {part.level}", False, f"no cell {part.level}")
            else:
                compare(part.level, parse(part.netlist, part.level))
    except ValueError as error:
        result(lines, f"{name} cells", False, str(error))

    # Outline against the LEF
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", views.lef.read_text(), re.M)
    die = layout.cell(views.level).dbbox_per_layer(layout.layer(235, 0))
    if not size:
        result(lines, f"{name} outline", False, f"no SIZE in {views.lef}")
    else:
        width, height = float(size.group(1)), float(size.group(2))
        passed = abs(die.left) < 1e-3 and abs(die.bottom) < 1e-3 \
            and abs(die.width() - width) < 1e-3 and abs(die.height() - height) < 1e-3
        result(lines, f"{name} outline", passed,
               f"die area {die.width():.3f} x {die.height():.3f} um at ({die.left:.3f}, {die.bottom:.3f}), "
               f"LEF size {width:.3f} x {height:.3f} um")


def check_spef_names(views, corner, lines):
    """Every net of the SPEF is a net of the netlist, and every pin on an instance of it."""
    name = f"spef_names {views.level} {corner}"
    spef = views.spef[corner]
    if missing(lines, name, spef, views.netlist):
        return
    try:
        netlist = parse(views.netlist, views.level)
    except ValueError as error:
        result(lines, name, False, str(error))
        return
    divider = "/"
    names = {}
    nets = []
    instances = set()
    section = "header"
    with open(spef) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            if words[0] == "*DIVIDER":
                divider = words[1]
            elif words[0] == "*NAME_MAP":
                section = "names"
            elif words[0] in ("*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                section = "ports"
            elif words[0] == "*D_NET":
                section = "net"
                if len(words) != 3:
                    result(lines, name, False, f"{spef} line {number} not understood: {line.strip()}")
                    return
                nets.append(names.get(words[1], words[1]))
            elif section == "names":
                if len(words) != 2 or not words[0].startswith("*"):
                    result(lines, name, False, f"{spef} line {number} not understood: {line.strip()}")
                    return
                names[words[0]] = words[1]
            elif section == "net" and words[0] == "*I":
                instance = words[1].rsplit(":", 1)[0]
                instances.add(names.get(instance, instance))

    def plain(spef_name):
        return re.sub(r"\\(.)", r"\1", spef_name.replace(divider, "/") if divider != "/" else spef_name)

    spef_nets = [plain(net) for net in nets]
    foreign = [net for net in spef_nets if net not in netlist.nets]
    repeated = len(spef_nets) - len(set(spef_nets))
    strangers = sorted(plain(instance) for instance in instances if plain(instance) not in netlist.instances)
    result(lines, name, bool(spef_nets) and not foreign and not repeated and not strangers,
           f"{len(spef_nets)} nets against {len(netlist.nets)} in the netlist; not in the netlist: "
           f"{len(foreign)} {' '.join(foreign[:10])}; repeated: {repeated}; "
           f"pins on unknown instances: {len(strangers)} {' '.join(strangers[:10])}")


def check_pins(views, lines):
    """The pin order lists every port of the netlist once, on an edge of the outline."""
    name = f"pins {views.level}"
    if missing(lines, name, views.pins, views.netlist, views.lef):
        return
    try:
        ports = parse(views.netlist, views.level).ports
    except ValueError as error:
        result(lines, name, False, str(error))
        return
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", views.lef.read_text(), re.M)
    width, height = (float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0)
    rows = views.pins.read_text().splitlines()
    faults, listed, orders = [], [], {}
    if rows[:1] != ["port,edge,order,layer,x_um,y_um"]:
        faults.append(f"header {rows[:1]}")
    for number, row in enumerate(rows[1:], 2):
        fields = row.split(",")
        try:
            port, edge, order, layer = fields[0], fields[1], int(fields[2]), fields[3]
            x, y = float(fields[4]), float(fields[5])
        except (IndexError, ValueError):
            faults.append(f"line {number} not understood")
            continue
        listed.append(port)
        orders.setdefault(edge, []).append(order)
        on_edge = {"west": abs(x) < 1.0, "east": abs(x - width) < 1.0,
                   "south": abs(y) < 1.0, "north": abs(y - height) < 1.0}.get(edge, False)
        if not on_edge or not re.fullmatch(r"M[1-9]", layer) or len(fields) != 6:
            faults.append(f"line {number} {row}")
    for edge, numbers in orders.items():
        if numbers != list(range(1, len(numbers) + 1)):
            faults.append(f"{edge} order not 1 to {len(numbers)}")
    absent = sorted(ports - set(listed))
    extra = sorted(set(listed) - ports)
    repeated = len(listed) - len(set(listed))
    result(lines, name, bool(listed) and not faults and not absent and not extra and not repeated,
           f"{len(listed)} pins on {' '.join(f'{edge} {len(numbers)}' for edge, numbers in sorted(orders.items()))}; "
           f"ports not listed: {len(absent)} {' '.join(absent[:10])}; not ports: {len(extra)} {' '.join(extra[:10])}; "
           f"repeated: {repeated}; faults: {len(faults)} {'; '.join(faults[:5])}")


def run_tool(command, environment, log, lines, name, step):
    """One OpenROAD or OpenSTA session, with its PASS and FAIL lines and MEASURE figures."""
    env = dict(os.environ, FLOW_HOME=str(FLOW_HOME), **{key: str(value) for key, value in environment.items()})
    with open(log, "w") as output:
        status = subprocess.run(command, env=env, stdout=output, stderr=subprocess.STDOUT).returncode
    text = Path(log).read_text(errors="replace")
    reported = [line for line in text.splitlines() if re.match(r"^(PASS|FAIL) ", line)]
    lines.extend(reported)
    finished = f"CHECK_HANDOFF_END {step}" in text
    if status or not finished:
        result(lines, name, False, f"session ended with code {status} before its end, log {log}")
        return None
    return text


def openroad(script):
    return ["openroad", "-exit", "-no_splash", "-threads", "1", script]


def check_netlist(views, folder, corner, work, lines):
    """Netlist and LEF views read into OpenROAD together and linked, with one corner's SPEF."""
    name = f"netlist {views.level} {corner}"
    parts = [Views(folder, part) for part in LEVELS[views.level]]
    lefs = [views.lef] + [part.lef for part in parts]
    libs = [part.lib[corner] for part in parts]
    if missing(lines, name, views.netlist, views.spef[corner], *lefs, *libs):
        return
    environment = {"CHECK_STEP": "netlist", "CHECK_LEVEL": views.level, "CHECK_CORNER": corner,
                   "CHECK_NETLIST": views.netlist, "CHECK_SPEF": views.spef[corner],
                   "CHECK_LEFS": " ".join(map(str, lefs)), "CHECK_LIBS": " ".join(map(str, libs)),
                   "CHECK_PARTITIONS": " ".join(LEVELS[views.level])}
    run_tool(openroad("scripts/check_handoff.tcl"), environment, work / f"{views.level}_netlist_{corner}.log",
             lines, name, "netlist")


def check_constraints(views, folder, mode, work, lines):
    """Each mode's SDC reads into OpenSTA on the hand-off netlist without a warning."""
    name = f"sdc {views.level} {mode}"
    parts = [Views(folder, part) for part in LEVELS[views.level]]
    lefs = [views.lef] + [part.lef for part in parts]
    libs = [part.lib["SS"] for part in parts]
    if missing(lines, name, views.netlist, views.sdc[mode], *lefs, *libs):
        return
    environment = {"CHECK_STEP": "constraints", "CHECK_LEVEL": views.level, "CHECK_CORNER": "SS",
                   "CHECK_NETLIST": views.netlist, "CHECK_LEFS": " ".join(map(str, lefs)),
                   "CHECK_LIBS": " ".join(map(str, libs)), "CHECK_SDC": views.sdc[mode]}
    text = run_tool(openroad("scripts/check_handoff.tcl"), environment, work / f"{views.level}_sdc_{mode}.log",
                    lines, name, "constraints")
    if text is None:
        return
    after = text.split("CHECK_HANDOFF_SDC_BEGIN", 1)[-1].split("CHECK_HANDOFF_SDC_END", 1)[0]
    complaints = [line for line in after.splitlines() if re.search(r"\[(WARNING|ERROR)|^(Warning|Error)", line)]
    clocks = re.search(r"CHECK_HANDOFF_CLOCKS (.*)", text)
    clocks = clocks.group(1).split() if clocks else []
    expected = ["clk", "pclk"] if views.level == "igs_top" else ["clk"]
    result(lines, name, not complaints and sorted(clocks) == sorted(expected),
           f"clocks {' '.join(clocks) or 'none'}; {len(complaints)} warnings {' | '.join(complaints[:3])}")


def measurements(text):
    figures = {}
    for line in text.splitlines():
        words = line.split()
        if len(words) == 5 and words[0] == "MEASURE":
            figures[tuple(words[1:4])] = None if words[4] == "none" else float(words[4])
    return figures


def check_liberty(views, folder, corner, work, lines):
    """The Liberty view against the level's own timing at the named pins."""
    name = f"liberty {views.level} {corner}"
    level = views.level
    parts = [Views(folder, part) for part in LEVELS[level]]
    odb = Path(f"build/signoff/{level}/layout/final.odb")
    sdc = Path(f"constraints/{level}.sdc")
    libs = [part.lib[corner] for part in parts]
    if missing(lines, name, views.lib[corner], views.netlist, views.spef[corner], odb, sdc, *libs):
        return
    inputs = " ".join(f"{pin} {clock}" for pin, clock in NAMED_INPUTS[level].items())
    outputs = " ".join(f"{pin} {clock}" for pin, clock in NAMED_OUTPUTS[level].items())
    common = {"CHECK_LEVEL": level, "CHECK_CORNER": corner, "CHECK_SDC": sdc,
              "CHECK_INPUTS": inputs, "CHECK_OUTPUTS": outputs}
    own = run_tool(openroad("scripts/check_handoff.tcl"),
                   dict(common, CHECK_STEP="timing", CHECK_ODB=odb, CHECK_SPEF=views.spef[corner],
                        CHECK_LIBS=" ".join(map(str, libs))),
                   work / f"{level}_timing_{corner}.log", lines, name, "timing")
    model = run_tool(["sta", "-no_splash", "-exit", "scripts/check_handoff.tcl"],
                     dict(common, CHECK_STEP="model", CHECK_LIB=views.lib[corner], CHECK_NETLIST=views.netlist,
                          CHECK_WRAPPER=work / f"{level}_{corner}_model.v"),
                     work / f"{level}_model_{corner}.log", lines, name, "model")
    if own is None or model is None:
        return
    own, model = measurements(own), measurements(model)
    expected = [(pin, edge, "setup") for pin in NAMED_INPUTS[level] for edge in ("rise", "fall")] \
        + [(pin, edge, "clock_to_output") for pin in NAMED_OUTPUTS[level] for edge in ("rise", "fall")]
    rows, worst, faults = [], 0.0, []
    for key in expected:
        mine, theirs = own.get(key), model.get(key)
        label = f"{key[0]} {key[1]} {key[2]}"
        if mine is None or theirs is None:
            faults.append(f"{label} own {mine} Liberty {theirs}")
            continue
        difference = theirs - mine
        worst = max(worst, abs(difference))
        rows.append(f"{label} {mine:.2f}/{theirs:.2f}")
        if abs(difference) > TOLERANCE:
            faults.append(f"{label} own {mine:.2f} Liberty {theirs:.2f} ps")
    result(lines, name, not faults,
           f"{len(expected)} figures, worst difference {worst:.2f} ps against {TOLERANCE} ps; "
           f"off: {len(faults)} {'; '.join(faults)}")
    with open(work / f"{level}_liberty_{corner}.txt", "w") as table:
        table.write("pin edge check own/Liberty (ps)\n" + "\n".join(rows) + "\n")


def check_level(views, folder, work, jobs):
    tasks = [(check_gds, (views, folder)), (check_pins, (views,)), (check_netlist, (views, folder, "SS", work))]
    tasks += [(check_netlist, (views, folder, corner, work)) for corner in CORNERS[1:]]
    tasks += [(check_spef_names, (views, corner)) for corner in CORNERS]
    tasks += [(check_constraints, (views, folder, mode, work)) for mode in MODES]
    tasks += [(check_liberty, (views, folder, corner, work)) for corner in CORNERS]
    return run_tasks(tasks, jobs)


def run_tasks(tasks, jobs):
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = []
        for function, arguments in tasks:
            lines = []
            futures.append((pool.submit(function, *arguments, lines), function, lines))
        collected = []
        for future, function, lines in futures:
            try:
                future.result()
            except Exception as error:
                result(lines, function.__name__, False, f"check stopped: {error!r}")
            collected.extend(lines)
            for line in lines:
                print(line, flush=True)
    return collected


# Spoiled copies of the slice's views
def spoil(folder, bad):
    bad.mkdir(parents=True, exist_ok=True)
    views = Views(folder, "igs_slice")
    cases = []

    # A cell that the kit has but the slice's GDS lacks: the SLVT twin of an
    # inverter that the slice uses
    netlist = views.netlist.read_text()
    used = re.search(r"^\s+(INVx\w+_ASAP7_75t_)([RL])\s", netlist, re.M)
    stranger = used.group(1) + "SL"
    if re.search(rf"^\s+{stranger}\s", netlist, re.M):
        raise ValueError(f"{stranger} is already in the netlist")
    path = bad / "igs_slice_foreign_cell.v"
    path.write_text(netlist.replace(used.group(0), used.group(0).replace(used.group(1) + used.group(2),
                                                                          stranger), 1))
    cases.append(("netlist naming a cell missing from the GDS", "gds igs_slice cells igs_slice", stranger,
                  {"netlist": path}, lambda views, lines: check_gds(views, folder, lines)))

    # A SPEF without the parasitics of one net that has a load
    text = views.spef["SS"].read_text()
    names = dict(re.findall(r"^(\*\d+) (\S+)$", text, re.M))
    for block in re.finditer(r"^\*D_NET (\S+) \S+\n(?:.*\n)*?\*END\n", text, re.M):
        connections = re.search(r"\*CONN\n((?:\*[IP] .*\n)+)", block.group(0))
        if connections and len(connections.group(1).splitlines()) > 1:
            break
    removed = re.sub(r"\\(.)", r"\1", names.get(block.group(1), block.group(1)))
    driver = next(line.split()[1] for line in connections.group(1).splitlines() if line.split()[2] == "O")
    driver = re.sub(r"\\(.)", r"\1", names.get(driver.split(":")[0], driver.split(":")[0]))
    path = bad / "igs_slice_SS_net_removed.spef"
    path.write_text(text[:block.start()] + text[block.end():])
    cases.append((f"SPEF without net {removed}", "spef igs_slice SS", driver,
                  {"spef": ("SS", path)}, lambda views, lines: check_netlist(views, folder, "SS", bad, lines)))

    # A net that the netlist lacks
    path = bad / "igs_slice_SS_foreign_net.spef"
    path.write_text(text.replace("*NAME_MAP\n*1 _000_\n", "*NAME_MAP\n*1 _000_spoiled\n", 1))
    cases.append(("SPEF naming a net that the netlist lacks", "spef_names igs_slice SS", "_000_spoiled",
                  {"spef": ("SS", path)}, lambda views, lines: check_spef_names(views, "SS", lines)))

    # A line that no SPEF has, in the name map
    path = bad / "igs_slice_SS_unparsed.spef"
    path.write_text(text.replace("*NAME_MAP\n", "*NAME_MAP\n*1 _000_ spoiled\n", 1))
    cases.append(("SPEF with a line that cannot be parsed", "spef_names igs_slice SS", "not understood",
                  {"spef": ("SS", path)}, lambda views, lines: check_spef_names(views, "SS", lines)))

    # A setup arc shifted by 25 ps
    text = views.lib["SS"].read_text()
    pin = "in_valid"
    match = re.search(rf'pin\("{re.escape(pin)}"\) \{{.*?timing_type : setup_rising;\s*rise_constraint\(scalar\) '
                      r'\{\s*values\("([-\d.]+)"\)', text, re.S)
    shifted = f"{float(match.group(1)) + 25.0:.5f}"
    path = bad / "igs_slice_SS_arc_shifted.lib"
    path.write_text(text[:match.start(1)] + shifted + text[match.end(1):])
    cases.append((f"Liberty with the setup of {pin} moved from {match.group(1)} to {shifted} ps",
                  "liberty igs_slice SS", pin, {"lib": ("SS", path)},
                  lambda views, lines: check_liberty(views, folder, "SS", bad, lines)))

    # A LEF without one pin
    text = views.lef.read_text()
    start = text.index(f"  PIN {pin}\n")
    end = text.index(f"  END {pin}\n") + len(f"  END {pin}\n")
    path = bad / "igs_slice_pin_removed.lef"
    path.write_text(text[:start] + text[end:])
    cases.append((f"LEF without pin {pin}", "lef_pins igs_slice", pin, {"lef": path},
                  lambda views, lines: check_netlist(views, folder, "SS", bad, lines)))

    # Constraints on a port that the netlist lacks
    path = bad / "igs_slice_func_foreign_port.sdc"
    path.write_text(views.sdc["func"].read_text() + "set_input_delay 100 -clock clk [get_ports in_spoiled]\n")
    cases.append(("SDC naming a port that the netlist lacks", "sdc igs_slice func", "in_spoiled",
                  {"sdc": ("func", path)}, lambda views, lines: check_constraints(views, folder, "func", bad, lines)))

    # A pin order without one port
    path = bad / "igs_slice_pins_short.csv"
    path.write_text("".join(line for line in views.pins.read_text().splitlines(True)
                            if not line.startswith(f"{pin},")))
    cases.append((f"pin order without {pin}", "pins igs_slice", pin, {"pins": path},
                  lambda views, lines: check_pins(views, lines)))

    # A view that is not there
    cases.append(("GDS that does not exist", "gds igs_slice", "missing", {"gds": bad / "absent.gds"},
                  lambda views, lines: check_gds(views, folder, lines)))
    return cases


def check_bad(folder, work, jobs):
    cases = spoil(folder, work)
    outcomes = []

    def run(case):
        label, check, token, replaced, action = case
        lines = []
        action(Views(folder, "igs_slice", replaced), lines)
        hits = [line for line in lines if line.startswith(f"FAIL {check}") and token in line]
        if hits:
            return f"PASS bad input, {label}: fails as it must: {hits[0][:300]}"
        return f"FAIL bad input, {label}: no FAIL of {check} naming {token}: " \
            + " | ".join(line[:160] for line in lines)

    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        for verdict in pool.map(run, cases):
            print(verdict, flush=True)
            outcomes.append(verdict)
    failed = sum(line.startswith("FAIL") for line in outcomes)
    print(f"check_handoff --bad: {len(outcomes) - failed} of {len(outcomes)} spoiled inputs caught")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", default="build/handoff")
    parser.add_argument("--work", default="build/handoff-work/check")
    parser.add_argument("--level", action="append", choices=list(LEVELS))
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--bad", action="store_true", help="spoil the slice's views and expect every check to fail")
    arguments = parser.parse_args()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    if arguments.bad:
        return check_bad(arguments.folder, work, arguments.jobs)
    lines = []
    for level in arguments.level or list(LEVELS):
        lines += check_level(Views(arguments.folder, level), arguments.folder, work, arguments.jobs)
    failed = sum(line.startswith("FAIL") for line in lines)
    print(f"check_handoff: {len(lines) - failed} passed, {failed} failed")
    return 1 if failed or not lines else 0


if __name__ == "__main__":
    sys.exit(main())
