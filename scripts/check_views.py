#!/usr/bin/env python3
# ============================================================================
# check_views.py : hand-off views against the sign-off netlist
# ============================================================================

import argparse
import collections
import os
import re
import subprocess
import sys

SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
CLOCKS = {"rx_timing_tile": {"clk"}, "rx_timing": {"clk", "mgmt_clk"}}
LISTED = 12
SLACK_TOLERANCE = 0.5
STA_SECONDS = 3600


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
def split_bit(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


class Ports:
    """Bits by name with their direction, and bus ranges by base name."""

    def __init__(self):
        self.direction = {}
        self.ranges = {}

    def add(self, name, direction, msb=None, lsb=None):
        if name in self.ranges or name in self.direction:
            raise InputError(f"port {name} declared twice")
        if msb is None:
            self.direction[name] = direction
            return
        self.ranges[name] = (msb, lsb)
        for bit in range(min(msb, lsb), max(msb, lsb) + 1):
            self.direction[f"{name}[{bit}]"] = direction

    def width(self, name):
        msb, lsb = self.ranges.get(name, (0, 0))
        return abs(msb - lsb) + 1 if name in self.ranges or name in self.direction else 0


# ----------------------------------------------------------------------------
# Verilog netlist
# ----------------------------------------------------------------------------
def read_netlist(path, module):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    match = re.search(r"\bmodule\s+" + re.escape(module) + r"\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise InputError(f"{path}: no module {module}")
    header = [name.strip() for name in match.group(1).split(",") if name.strip()]
    if any(re.search(r"\b(input|output|inout)\b", name) for name in header):
        raise InputError(f"{path}: module {module} has an ANSI port list, which is not read")
    ports = Ports()
    for statement in match.group(2).split(";"):
        statement = " ".join(statement.split())
        declared = re.match(r"(input|output|inout)\b(.*)$", statement)
        if not declared:
            continue
        rest = re.match(r"\s*(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([A-Za-z_][\w$]*(?:\s*,\s*[A-Za-z_][\w$]*)*)\s*$",
                        declared.group(2))
        if not rest:
            raise InputError(f"{path}: declaration not read: {statement}")
        msb, lsb, names = rest.groups()
        for name in re.split(r"\s*,\s*", names):
            if msb is None:
                ports.add(name, declared.group(1))
            else:
                ports.add(name, declared.group(1), int(msb), int(lsb))
    declared = set(ports.ranges) | {name for name in ports.direction if split_bit(name)[0] not in ports.ranges}
    if set(header) != declared:
        raise InputError(f"{path}: port list and declarations differ: {sorted(set(header) ^ declared)[:LISTED]}")
    return ports


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
def read_lef(path, module):
    tokens = []
    for number, line in enumerate(open(path), 1):
        tokens += [(token, number) for token in re.findall(r"[^\s;]+|;", line.split("#", 1)[0])]
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            raise InputError(f"{path}: ends inside a statement")
        position += 1
        return tokens[position - 1][0]

    def skip_statement():
        while take() != ";":
            pass

    pins, size = {}, None
    while position < len(tokens):
        if take() != "MACRO" or take() != module:
            continue
        while True:
            word = take()
            if word == "END":
                if take() != module:
                    raise InputError(f"{path}:{tokens[position - 1][1]}: END without MACRO {module}")
                return pins, size
            if word == "SIZE":
                size = (take(), take(), take())
                skip_statement()
            elif word == "OBS":
                while (word := take()) != "END":
                    if word != ";":
                        skip_statement()
            elif word == "PIN":
                name = take()
                if name in pins:
                    raise InputError(f"{path}:{tokens[position - 1][1]}: PIN {name} given twice")
                pin = pins[name] = {"direction": None, "use": "SIGNAL", "shapes": 0}
                while True:
                    word = take()
                    if word == "END":
                        if take() != name:
                            raise InputError(f"{path}:{tokens[position - 1][1]}: PIN {name} not closed")
                        break
                    if word == "DIRECTION":
                        pin["direction"] = take().lower()
                        skip_statement()
                    elif word == "USE":
                        pin["use"] = take()
                        skip_statement()
                    elif word == "PORT":
                        while (word := take()) != "END":
                            if word in ("RECT", "POLYGON"):
                                pin["shapes"] += 1
                            if word != ";":
                                skip_statement()
                    elif word != ";":
                        skip_statement()
            elif word != ";":
                skip_statement()
    raise InputError(f"{path}: no MACRO {module}")


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
class Group:
    def __init__(self, kind, arguments):
        self.kind, self.arguments = kind, arguments
        self.attributes, self.children = {}, []

    def groups(self, kind):
        return [child for child in self.children if child.kind == kind]


LIBERTY_TOKEN = re.compile(r'''(?P<space>[ \t\r]+|\\\r?\n|/\*.*?\*/)|(?P<token>"(?:[^"\\]|\\.)*"|\n|[(){}:;,]|[^\s(){}:;,"\\]+)''', re.S)


def read_liberty(path):
    text = open(path).read()
    tokens, line, start = [], 1, 0
    while start < len(text):
        match = LIBERTY_TOKEN.match(text, start)
        if not match:
            raise InputError(f"{path}:{line}: text not read: {text[start:start + 20]!r}")
        if match.group("token"):
            tokens.append((match.group("token"), line))
        line += match.group().count("\n")
        start = match.end()
    position = 0

    def peek():
        return tokens[position][0] if position < len(tokens) else None

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise InputError(f"{path}: ends inside a group")
        token, number = tokens[position]
        if expected is not None and token != expected:
            raise InputError(f"{path}:{number}: '{expected}' expected, '{token}' found")
        position += 1
        return token

    def skip_lines():
        while peek() in ("\n", ";"):
            take()

    def body(group):
        while True:
            skip_lines()
            if peek() == "}":
                take()
                return
            name = take()
            if not re.fullmatch(r"[A-Za-z_][\w.]*", name):
                raise InputError(f"{path}:{tokens[position - 1][1]}: '{name}' where a name is expected")
            if peek() == ":":
                take()
                value = []
                while peek() not in (";", "\n", "}", None):
                    value.append(take().strip('"'))
                group.attributes.setdefault(name, " ".join(value))
                continue
            take("(")
            arguments = []
            while peek() != ")":
                token = take()
                if token not in (",", "\n"):
                    arguments.append(token.strip('"'))
            take(")")
            while peek() == "\n" and position + 1 < len(tokens) and tokens[position + 1][0] == "{":
                take()
            if peek() == "{":
                take()
                child = Group(name, arguments)
                group.children.append(child)
                body(child)
            else:
                group.attributes.setdefault(name, " ".join(arguments))

    skip_lines()
    if take() != "library":
        raise InputError(f"{path}: no library group")
    take("(")
    name = take().strip('"')
    take(")")
    take("{")
    library = Group("library", [name])
    body(library)
    skip_lines()
    if peek() is not None:
        raise InputError(f"{path}:{tokens[position][1]}: text after the library group")
    return library


def liberty_cell(path, module):
    library = read_liberty(path)
    cells = [cell for cell in library.groups("cell") if cell.arguments == [module]]
    if len(cells) != 1:
        raise InputError(f"{path}: {len(cells)} cells named {module}")
    types = {group.arguments[0]: group.attributes for group in library.groups("type")}
    ports, pins = Ports(), {}

    def pin_entry(group, direction):
        if len(group.arguments) != 1 or group.arguments[0] in pins:
            raise InputError(f"{path}: pin group {group.arguments} not read, one new pin a group expected")
        arcs = set()
        for timing in group.groups("timing"):
            arcs.add((timing.attributes.get("related_pin"), timing.attributes.get("timing_type", "combinational")))
        return {"direction": group.attributes.get("direction", direction),
                "clock": group.attributes.get("clock") == "true", "arcs": arcs}

    cell = cells[0]
    for group in cell.groups("pin"):
        pins[group.arguments[0]] = pin_entry(group, None)
    for bus in cell.groups("bus"):
        name = bus.arguments[0]
        bus_type = types.get(bus.attributes.get("bus_type"))
        if bus_type is None:
            raise InputError(f"{path}: bus {name} has no type")
        ports.ranges[name] = (int(bus_type["bit_from"]), int(bus_type["bit_to"]))
        for group in bus.groups("pin"):
            pins[group.arguments[0]] = pin_entry(group, bus.attributes.get("direction"))
    for name, pin in pins.items():
        ports.direction[name] = pin["direction"]
    return ports, pins


# ----------------------------------------------------------------------------
# SPEF
# ----------------------------------------------------------------------------
def read_spef_ports(path):
    design, names, ports, section = None, {}, {}, None
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            if re.fullmatch(r"\*[A-Z_]+", words[0]):
                if words[0] == "*D_NET":
                    break
                if words[0] == "*DESIGN":
                    design = words[1].strip('"')
                section = words[0]
            elif section == "*NAME_MAP":
                names[words[0]] = words[1]
            elif section == "*PORTS":
                ports[names.get(words[0], words[0]).replace("\\", "")] = words[1]
    if design is None or not ports:
        raise InputError(f"{path}: no *DESIGN or no *PORTS section")
    return design, ports


# ----------------------------------------------------------------------------
# SDC text
# ----------------------------------------------------------------------------
# Commands of SDC 2.1 and the object queries they may nest, with list, the
# one Tcl command of the SDC subset that write_sdc uses (to join queries in
# an exception). Anything else, a variable or an expansion, is Tcl that a
# timer other than the one that wrote the file need not read.
SDC_COMMANDS = {
    "all_clocks", "all_inputs", "all_outputs", "all_registers", "create_clock", "create_generated_clock",
    "create_voltage_area", "current_design", "current_instance", "get_cells", "get_clocks", "get_lib_cells",
    "get_lib_pins", "get_libs", "get_nets", "get_pins", "get_ports", "group_path", "set_case_analysis",
    "set_clock_gating_check", "set_clock_groups", "set_clock_latency", "set_clock_sense", "set_clock_transition",
    "set_clock_uncertainty", "set_data_check", "set_disable_timing", "set_drive", "set_driving_cell",
    "set_false_path", "set_fanout_load", "set_hierarchy_separator", "set_ideal_latency", "set_ideal_network",
    "set_ideal_transition", "set_input_delay", "set_input_transition", "set_level_shifter_strategy",
    "set_level_shifter_threshold", "set_load", "set_logic_dc", "set_logic_one", "set_logic_zero", "set_max_area",
    "set_max_capacitance", "set_max_delay", "set_max_dynamic_power", "set_max_fanout", "set_max_leakage_power",
    "set_max_time_borrow", "set_max_transition", "set_min_capacitance", "set_min_delay", "set_min_porosity",
    "set_multicycle_path", "set_operating_conditions", "set_output_delay", "set_port_fanout_number",
    "set_propagated_clock", "set_resistance", "set_sense", "set_timing_derate", "set_units", "set_voltage",
    "set_wire_load_min_block_size", "set_wire_load_mode", "set_wire_load_model", "set_wire_load_selection_group",
}
SDC_QUERIES = {"all_clocks", "all_inputs", "all_outputs", "all_registers", "current_design", "get_cells",
               "get_clocks", "get_lib_cells", "get_lib_pins", "get_libs", "get_nets", "get_pins", "get_ports", "list"}


def tcl_commands(text, line=1):
    """Commands of a Tcl script as (line, words, nested commands, substitutions)."""
    position, commands = 0, []

    def bracket(start):
        depth, index = 0, start
        while index < len(text):
            if text[index] == "\\":
                index += 2
                continue
            if text[index] == "[":
                depth += 1
            elif text[index] == "]":
                depth -= 1
                if depth == 0:
                    return index
            index += 1
        raise InputError(f"line {line}: '[' not closed")

    while position < len(text):
        while position < len(text) and text[position] in " \t\n;":
            line += text[position] == "\n"
            position += 1
        if position >= len(text):
            break
        if text[position] == "#":
            while position < len(text) and text[position] != "\n":
                position += 2 if text[position] == "\\" else 1
            continue
        start_line, words, nested, substitutions = line, [], [], []
        while position < len(text) and text[position] not in "\n;":
            if text[position] in " \t":
                position += 1
                continue
            if text.startswith("\\\n", position):
                line += 1
                position += 2
                continue
            if text.startswith("{*}", position):
                substitutions.append("{*}")
                position += 3
            word = []
            if text[position] == "{":
                depth, position = 1, position + 1
                while position < len(text) and depth:
                    character = text[position]
                    depth += {"{": 1, "}": -1}.get(character, 0)
                    line += character == "\n"
                    if depth:
                        word.append(character)
                    position += 1
                if depth:
                    raise InputError(f"line {start_line}: '{{' not closed")
            else:
                quoted = text[position] == '"'
                position += quoted
                while position < len(text):
                    character = text[position]
                    if quoted and character == '"':
                        position += 1
                        break
                    if not quoted and character in " \t\n;":
                        break
                    if character == "\\" and position + 1 < len(text):
                        line += text[position + 1] == "\n"
                        word.append(text[position:position + 2])
                        position += 2
                        continue
                    if character == "[":
                        end = bracket(position)
                        nested += tcl_commands(text[position + 1:end], line)
                        line += text[position:end].count("\n")
                        word.append(text[position:end + 1])
                        position = end + 1
                        continue
                    if character == "$":
                        substitutions.append("$")
                    line += character == "\n"
                    word.append(character)
                    position += 1
            words.append("".join(word))
        commands.append((start_line, words, nested, substitutions))
    return commands


def sdc_problems(path):
    """Lines of an SDC file that are not plain SDC."""
    problems = []

    def judge(commands, allowed, where):
        for line, words, nested, substitutions in commands:
            if not words:
                continue
            if words[0] not in allowed:
                problems.append(f"line {line}: {words[0]}{where}, no SDC command")
            if substitutions:
                problems.append(f"line {line}: {words[0]} with Tcl substitution {' '.join(sorted(set(substitutions)))}")
            judge(nested, SDC_QUERIES, f" inside {words[0]}")

    commands = tcl_commands(open(path).read())
    judge(commands, SDC_COMMANDS, "")
    return problems, len(commands)


# ----------------------------------------------------------------------------
# SDC in a timer
# ----------------------------------------------------------------------------
def sta_session(arguments, corner, session, sdc, folder):
    """One sdc_timing.tcl session: read messages, unconstrained ports, group slacks.
    A delivered file is read by plain OpenSTA, a source file by OpenROAD with
    the LEF of every master, as sign-off reads it."""
    label = os.path.splitext(os.path.basename(sdc))[0]
    log = os.path.join(folder, f"{label}_{corner}_{session}.log")
    as_read = os.path.join(folder, f"{label}_{corner}_{session}.sdc")
    environment = dict(os.environ, SDC_LIBERTY=" ".join(arguments.liberty_by_corner[corner]),
                       SDC_NETLIST=arguments.netlist, SDC_DESIGN=arguments.module, SDC_SPEF=arguments.spef[0],
                       SDC_SESSION=session, SDC_FILE=sdc, SDC_OUT=as_read)
    environment.pop("SDC_LEF", None)
    timer = arguments.sta
    if session == "source":
        environment["SDC_LEF"] = " ".join(arguments.source_lef)
        timer = arguments.openroad
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "sdc_timing.tcl")
    try:
        finished = subprocess.run([timer, "-no_init", "-no_splash", "-threads", "2", "-exit", script],
                                  env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                  timeout=STA_SECONDS)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise InputError(f"{timer} on {sdc} at {corner}: {error}")
    with open(log, "w") as output:
        output.write(finished.stdout)
    lines = finished.stdout.splitlines()
    if "sdc_timing: read begin" not in lines or f"sdc_timing: written {as_read}" not in lines:
        raise InputError(f"{timer} on {sdc} at {corner} stopped (exit {finished.returncode}), see {log}")
    begin, end = lines.index("sdc_timing: read begin"), lines.index("sdc_timing: read end")
    result = {"log": log, "as_read": as_read, "exit": finished.returncode, "groups": {}, "unconstrained": [],
              "read": [line for line in lines[begin + 1:end] if line.strip()]}
    after = lines[end + 1:]
    for number, line in enumerate(after):
        if re.match(r"Warning: There (is|are) \d+ (input|output) ports? missing set_(input|output)_delay", line):
            for name in after[number + 1:]:
                if not name.startswith("  "):
                    break
                result["unconstrained"].append(f"{name.strip()} has no {line.split()[-1][:-1]}")
        elif line.startswith("sdc_timing: group "):
            _, _, bus, direction, count, setup, hold = line.split()
            result["groups"][bus] = (direction, int(count), setup, hold)
    return result


def slack_text(value):
    return "no path" if value == "none" else f"{float(value):.2f}"


def compare_slack(kind, delivered, source):
    """Whether two slacks agree within the tolerance, and how they differ."""
    if delivered == "none" or source == "none":
        return delivered == source, f"{kind} timed in one session only"
    difference = float(delivered) - float(source)
    return abs(difference) <= SLACK_TOLERANCE, f"{kind} off by {difference:+.2f} ps"


def check_sdc(arguments, report):
    folder = arguments.work
    os.makedirs(folder, exist_ok=True)
    for corner, delivered, source in arguments.sdc:
        label = f"sdc {os.path.basename(delivered)} {corner}"
        try:
            if corner not in arguments.liberty_by_corner:
                raise InputError(f"no --liberty for corner {corner}")
            if len(arguments.spef) != 1:
                raise InputError(f"{len(arguments.spef)} SPEF files, one for the timer expected")
            if not arguments.source_lef:
                raise InputError("no --source-lef for the session of the source constraints")
            for path in (delivered, source):
                if not os.path.isfile(path) or os.path.getsize(path) == 0:
                    raise InputError(f"{path} is missing or empty")
            problems, commands = sdc_problems(delivered)
            report.verdict(f"{label} commands", problems, f"{commands} SDC commands")
            plain = sta_session(arguments, corner, "plain", delivered, folder)
            reference = sta_session(arguments, corner, "source", source, folder)
        except (InputError, OSError, ValueError) as error:
            print(f"FAIL {label} input: {error}")
            report.failed += 1
            continue

        # Read without a message
        problems = plain["read"] + ([f"timer exit {plain['exit']}, see {plain['log']}"] if plain["exit"] else [])
        report.verdict(f"{label} read", problems, "no warning or error")
        if reference["read"] or reference["exit"]:
            print(f"NOTE {label}: the source {source} gave messages, see {reference['log']}")

        # Every port constrained
        report.verdict(f"{label} ports", plain["unconstrained"], "every input and output has its delay")

        # The same constraints as the source's
        # OpenROAD and OpenSTA list the objects of a design in other orders,
        # so the lines are compared as a set, each with its count.
        ours = collections.Counter(open(plain["as_read"]).read().splitlines())
        theirs = collections.Counter(open(reference["as_read"]).read().splitlines())
        missing, extra = sorted((theirs - ours).elements()), sorted((ours - theirs).elements())
        problems = [f"source has: {line}" for line in missing[:LISTED // 2]] + \
                   [f"delivered has: {line}" for line in extra[:LISTED // 2]]
        report.verdict(f"{label} constraints", problems,
                       f"as read, the same {sum(ours.values())} lines as {os.path.basename(source)}")

        # Worst slack of each port group
        for bus in sorted(set(plain["groups"]) | set(reference["groups"])):
            if bus not in plain["groups"] or bus not in reference["groups"]:
                report.verdict(f"{label} slack {bus}", ["in one session only"])
                continue
            direction, count, setup, hold = plain["groups"][bus]
            _, _, source_setup, source_hold = reference["groups"][bus]
            compared = [compare_slack("setup", setup, source_setup), compare_slack("hold", hold, source_hold)]
            summary = (f"setup {slack_text(setup)} ({slack_text(source_setup)} from the source), "
                       f"hold {slack_text(hold)} ({slack_text(source_hold)}) ps")
            problems = [] if all(same for same, _ in compared) else \
                [f"{summary}, {', '.join(note for same, note in compared if not same)}"]
            report.verdict(f"{label} slack {bus}", problems, f"{count} {direction} bits, {summary}")


# ----------------------------------------------------------------------------
# Arc rules
# ----------------------------------------------------------------------------
# Each exception gives the arcs that its pins must carry instead of the
# default, or None where the default applies.
def tile_exceptions(netlist):
    own_slot = netlist.width("inner_error_out") - netlist.width("outer_error_in")

    def feed(source):
        return lambda index: {(f"{source}[{index}]", "combinational")}

    def error_slot(index):
        return None if index < own_slot else {(f"outer_error_in[{index - own_slot}]", "combinational")}

    return [
        ("outer_ft_out", feed("inner_ft_in"), "feedthrough, buffers from inner_ft_in"),
        ("inner_ft_out", feed("outer_ft_in"), "feedthrough, buffers from outer_ft_in"),
        ("outer_phase_out", feed("inner_phase_in"), "phase broadcast, buffers from inner_phase_in"),
        ("inner_error_out", error_slot, f"slots 1 and up feed through from outer_error_in, bits 0 to {own_slot - 1} registered"),
        ("inner_ft_in", lambda index: set(), "reaches the feedthrough output alone"),
        ("outer_ft_in", lambda index: set(), "reaches the feedthrough output alone"),
        ("outer_error_in", lambda index: set(), "reaches the error feedthrough alone"),
        ("scan_enable", lambda index: set(), "held 0 by case analysis in the functional mode of the views"),
    ]


EXCEPTIONS = {"rx_timing_tile": tile_exceptions}


def describe(arcs):
    return " + ".join(sorted(f"{kind} from {pin}" if pin else kind for pin, kind in arcs)) or "no arcs"


def expected_arcs(name, direction, clock, exceptions, used):
    base, index = split_bit(name)
    for number, (pattern, rule, _) in enumerate(exceptions):
        if base == pattern:
            arcs = rule(index)
            if arcs is not None:
                used[number] += 1
                return arcs
    if direction == "input":
        return {(clock, "setup_rising"), (clock, "hold_rising")}
    return {(clock, "rising_edge")}


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
class Report:
    def __init__(self):
        self.passed = self.failed = 0

    def verdict(self, title, problems, summary=""):
        if problems:
            for problem in problems[:LISTED]:
                print(f"FAIL {title}: {problem}")
            if len(problems) > LISTED:
                print(f"FAIL {title}: {len(problems) - LISTED} more")
            self.failed += 1
        else:
            print(f"PASS {title}{': ' + summary if summary else ''}")
            self.passed += 1


def compare_ports(netlist, view, supplies_allowed):
    problems = []
    for name, (msb, lsb) in sorted(netlist.ranges.items()):
        bits = {split_bit(bit)[1] for bit in view.direction if split_bit(bit)[0] == name and split_bit(bit)[1] is not None}
        width = abs(msb - lsb) + 1
        if bits != set(range(min(msb, lsb), max(msb, lsb) + 1)):
            missing = sorted(set(range(min(msb, lsb), max(msb, lsb) + 1)) - bits)
            problems.append(f"{name} width {len(bits)} of {width} bits, missing {missing[:LISTED]}")
        elif name in view.ranges and view.ranges[name] != (msb, lsb):
            problems.append(f"{name} range [{view.ranges[name][0]}:{view.ranges[name][1]}], netlist [{msb}:{lsb}]")
    for name in sorted(netlist.direction):
        if split_bit(name)[0] not in netlist.ranges and name not in view.direction:
            problems.append(f"{name} missing")
    for name in sorted(set(view.direction) - set(netlist.direction)):
        if name not in supplies_allowed:
            problems.append(f"{name} not a port of the netlist")
    return problems


def compare_directions(netlist, view):
    return [f"{name} is {view.direction[name]}, netlist {direction}"
            for name, direction in sorted(netlist.direction.items())
            if name in view.direction and view.direction[name] != direction]


def check(arguments):
    report = Report()
    module = arguments.module
    print(f"check_views: {module}")
    try:
        for path in [arguments.netlist] + ([arguments.lef] if arguments.lef else []) + arguments.lib + arguments.spef:
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                raise InputError(f"{path} is missing or empty")
        if not arguments.lef and not arguments.sdc:
            raise InputError("neither --lef nor --sdc given")
        netlist = read_netlist(arguments.netlist, module)
        lef_pins, size = read_lef(arguments.lef, module) if arguments.lef else ({}, None)
        libraries = [(path, *liberty_cell(path, module)) for path in arguments.lib]
        parasitics = [(path, *read_spef_ports(path)) for path in arguments.spef]
    except (InputError, OSError, ValueError, KeyError) as error:
        print(f"FAIL input: {error}")
        report.failed += 1
        return report
    bits = len(netlist.direction)
    print(f"netlist {arguments.netlist}: {len(netlist.ranges)} buses, {bits} port bits")

    # LEF pins
    if not arguments.lef:
        print("NOTE no LEF given, its pins are not checked")
    else:
        lef = Ports()
        lef.direction = {name: pin["direction"] for name, pin in lef_pins.items()}
        report.verdict("lef pins", compare_ports(netlist, lef, SUPPLIES), f"{bits} bits and {len(SUPPLIES)} supplies")
        report.verdict("lef directions", compare_directions(netlist, lef))
        supplies = [f"{name} is {lef_pins[name]['use'] if name in lef_pins else 'missing'}, {use} expected"
                    for name, use in SUPPLIES.items() if lef_pins.get(name, {}).get("use") != use]
        supplies += [f"{name} USE {pin['use']} is no supply of the block" for name, pin in sorted(lef_pins.items())
                     if pin["use"] in ("POWER", "GROUND") and name not in SUPPLIES]
        report.verdict("lef supplies", supplies)
        report.verdict("lef geometry", [f"{name} has no shape" for name, pin in sorted(lef_pins.items()) if not pin["shapes"]],
                       f"size {size[0]} by {size[2]} um" if size else "")

    # Liberty pins and arcs
    clocks = CLOCKS.get(module, {"clk"})
    exceptions = EXCEPTIONS[module](netlist) if module in EXCEPTIONS else []
    signatures = {}
    for path, lib_ports, pins in libraries:
        label = f"lib {os.path.basename(path)}"
        report.verdict(f"{label} pins", compare_ports(netlist, lib_ports, SUPPLIES))
        report.verdict(f"{label} direction", compare_directions(netlist, lib_ports))
        used = [0] * len(exceptions)
        problems, clock = [], sorted(clocks)[0]
        for name in sorted(set(pins) & set(netlist.direction)):
            pin = pins[name]
            if name in clocks or pin["clock"]:
                constraints = {arc for arc in pin["arcs"] if arc[0] is not None}
                if name not in clocks or not pin["clock"] or constraints:
                    problems.append(f"{name} clock {pin['clock']}, with {describe(constraints)}")
                continue
            expected = expected_arcs(name, netlist.direction[name], clock, exceptions, used)
            if pin["arcs"] != expected:
                problems.append(f"{name} has {describe(pin['arcs'])}, expected {describe(expected)}")
        for name in SUPPLIES:
            if name in pins and pins[name]["arcs"]:
                problems.append(f"{name} is a supply with timing arcs")
        problems += [f"exception {pattern} matches no pin" for (pattern, _, _), count in zip(exceptions, used) if not count]
        report.verdict(f"{label} arcs", problems, f"{len(pins)} pins, {sum(used)} by exception")
        signatures[path] = {name: (pin["direction"], pin["clock"], frozenset(pin["arcs"])) for name, pin in pins.items()}
    if len(signatures) > 1:
        first, *others = signatures
        problems = []
        for path in others:
            differing = sorted(name for name in set(signatures[path]) | set(signatures[first])
                               if signatures[path].get(name) != signatures[first].get(name))
            if differing:
                problems.append(f"{os.path.basename(path)} differs from {os.path.basename(first)} at {differing[:LISTED]}")
        report.verdict("lib corners", problems, f"{len(signatures)} corners with the same pins and arcs")
    if libraries:
        for (pattern, _, reason), count in zip(exceptions, used):
            print(f"NOTE exception {pattern}: {count} bit{'' if count == 1 else 's'}, {reason}")
        print(f"NOTE supplies {' '.join(SUPPLIES)} are written by the timing-model writer as inputs without arcs")

    # SPEF ports
    names = {"I": "input", "O": "output", "B": "inout"}
    for path, design, ports in parasitics:
        spef = Ports()
        spef.direction = {name: names.get(kind, kind) for name, kind in ports.items()}
        label = f"spef {os.path.basename(path)}"
        problems = [] if design == module else [f"*DESIGN {design}"]
        report.verdict(f"{label} ports", problems + compare_ports(netlist, spef, set())
                       + compare_directions(netlist, spef), f"{len(ports)} ports")

    # SDC against the source constraints
    if arguments.sdc:
        check_sdc(arguments, report)
    return report


def main():
    parser = argparse.ArgumentParser(description="Check hand-off views against the sign-off netlist.",
                                     fromfile_prefix_chars="@")
    parser.add_argument("--module", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef")
    parser.add_argument("--lib", nargs="*", default=[])
    parser.add_argument("--spef", nargs="*", default=[])
    parser.add_argument("--sdc", nargs=3, action="append", default=[], metavar=("CORNER", "DELIVERED", "SOURCE"),
                        help="a delivered SDC and the mode's source constraints, timed at one corner")
    parser.add_argument("--liberty", nargs="+", action="append", default=[], metavar="CORNER FILE",
                        help="a corner and the Liberty files of its timing session, or @LIST with one a line")
    parser.add_argument("--source-lef", nargs="*", default=[],
                        help="technology LEF first, then every master's, for the session of the source constraints")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--work", default="build/check_views", help="folder of the timing sessions' logs")
    arguments = parser.parse_args()
    arguments.liberty_by_corner = {}
    for corner, *files in arguments.liberty:
        arguments.liberty_by_corner.setdefault(corner, []).extend(files)
    report = check(arguments)
    verdict = "FAIL" if report.failed else "PASS"
    print(f"check_views: {arguments.module} {verdict}, {report.failed} of {report.passed + report.failed} checks failed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
