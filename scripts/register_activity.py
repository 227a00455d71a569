#!/usr/bin/env python3
"""Register and SRAM-port activity of one level over a workload dump (VCD) of its RTL."""

import argparse
import collections
import json
import re
import sys

KEYWORDS = {
    "always", "always_comb", "always_ff", "always_latch", "assert", "assign", "assume", "automatic", "begin",
    "bind", "bit", "byte", "case", "casex", "casez", "cover", "default", "else", "end", "endcase", "endfunction",
    "endgenerate", "endmodule", "endtask", "enum", "final", "for", "foreach", "function", "generate", "genvar",
    "if", "import", "initial", "inout", "input", "int", "integer", "localparam", "logic", "longint", "module",
    "negedge", "output", "parameter", "posedge", "property", "real", "reg", "return", "shortint", "signed",
    "struct", "task", "typedef", "unique", "unsigned", "wire",
}
PROCEDURES = {"always", "always_comb", "always_ff", "always_latch", "initial", "final"}
TOKEN = re.compile(r"\s+|(?P<token>[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bodhBODH]?[0-9a-fA-FxXzZ_?]+|\d[\d_.]*"
                   r"|::|<=|>=|==|!=|&&|\|\||<<|>>|\+:|-:|.)")
FEMTOSECONDS = {"s": 10**15, "ms": 10**12, "us": 10**9, "ns": 10**6, "ps": 10**3, "fs": 1}


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# RTL structure

class Module:
    def __init__(self, name):
        self.name = name
        self.instances = []   # (generate labels, instance, module type)
        self.registers = []   # (generate labels, names, clock, clock index)
        self.genvars = {}     # generate label -> genvar of its loop


def tokenize(path):
    try:
        text = open(path, encoding="utf-8").read()
    except OSError as error:
        fail(f"no RTL source: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r'"(?:\\.|[^"\\])*"', '""', text)
    text = re.sub(r"`[A-Za-z_]\w*", " ", text)
    return [match.group("token") for match in TOKEN.finditer(text) if match.group("token")]


def matching(tokens, start, opening, closing):
    """Index of the token that closes the bracket at tokens[start]."""
    depth = 0
    for index in range(start, len(tokens)):
        if tokens[index] == opening:
            depth += 1
        elif tokens[index] == closing:
            depth -= 1
            if depth == 0:
                return index
    fail(f"unbalanced '{opening}' in the RTL")


def block_end(tokens, start):
    """Index of the end of the statement that starts at tokens[start]."""
    if tokens[start] == "begin":
        depth = 0
        for index in range(start, len(tokens)):
            if tokens[index] == "begin":
                depth += 1
            elif tokens[index] == "end":
                depth -= 1
                if depth == 0:
                    return index
        fail("unbalanced begin in the RTL")
    depth = 0
    for index in range(start, len(tokens)):
        if tokens[index] in "([{":
            depth += 1
        elif tokens[index] in ")]}":
            depth -= 1
        elif tokens[index] == ";" and depth == 0:
            return index
    fail("unterminated statement in the RTL")


def assigned_names(tokens, module_name):
    """Names on the left of the nonblocking assignments in a procedure body."""
    names = []
    statement = []
    depth = 0
    for token in tokens:
        if token in "([{":
            depth += 1
        elif token in ")]}":
            depth -= 1
            if depth == 0 and token == ")" and statement and statement[0] in ("if", "for", "case", "unique",
                                                                             "while", "repeat", "foreach"):
                statement = []
                continue
        if depth == 0 and token in (";", "begin", "end", "else", "endcase"):
            statement = []
            continue
        if depth == 0 and token == ":" and statement and "?" not in statement:
            statement = []
            continue
        if depth == 0 and token == "<=" and statement and "=" not in statement and "<=" not in statement:
            if statement[0] == "{":
                level = 0
                for item in statement:
                    if item in "([{":
                        level += 1
                    elif item in ")]}":
                        level -= 1
                    elif level == 1 and re.fullmatch(r"[A-Za-z_]\w*", item):
                        names.append(item)
            elif re.fullmatch(r"[A-Za-z_]\w*", statement[0]):
                names.append(statement[0])
            else:
                fail(f"unparsed assignment '{' '.join(statement)} <=' in module {module_name}")
        statement.append(token)
    return names


def parse_module(tokens, start, modules):
    name = tokens[start + 1]
    module = Module(name)
    index = start + 2
    while tokens[index] == "import":
        index = tokens.index(";", index) + 1
    if tokens[index] == "#":
        index = matching(tokens, index + 1, "(", ")") + 1
    if tokens[index] == "(":
        index = matching(tokens, index, "(", ")") + 1
    if tokens[index] != ";":
        fail(f"unparsed header of module {name}")
    index += 1

    labels = []   # open generate blocks: label, or None for a plain begin
    pending_for = None
    statement = []
    while index < len(tokens):
        token = tokens[index]
        if token == "endmodule":
            modules[name] = module
            return index + 1
        if token in ("function", "task"):
            index = tokens.index("end" + token, index) + 1
            statement = []
            continue
        if token in PROCEDURES:
            body = index + 1
            clock = clock_index = None
            if tokens[body] == "@":
                close = matching(tokens, body + 1, "(", ")") if tokens[body + 1] == "(" else body + 1
                event = tokens[body + 2:close]
                if token == "always_ff":
                    if len(event) < 2 or event[0] != "posedge":
                        fail(f"always_ff without a rising clock edge in module {name}")
                    clock = event[1]
                    if len(event) > 2 and event[2] == "[":
                        clock_index = event[3]
                body = close + 1
            last = block_end(tokens, body)
            if token == "always_ff":
                registers = assigned_names(tokens[body:last + 1], name)
                if not registers:
                    fail(f"an always_ff of module {name} assigns no register")
                module.registers.append((tuple(label for label in labels if label), registers, clock, clock_index))
            index = last + 1
            statement = []
            continue
        if token == "for" and tokens[index + 1] == "(":
            close = matching(tokens, index + 1, "(", ")")
            header = tokens[index + 2:close]
            pending_for = header[1] if header and header[0] == "genvar" else None
            index = close + 1
            continue
        if token in ("if", "case") and tokens[index + 1] == "(":
            index = matching(tokens, index + 1, "(", ")") + 1
            continue
        if token == "begin":
            label = None
            if index + 2 < len(tokens) and tokens[index + 1] == ":":
                label = tokens[index + 2]
                index += 2
                if pending_for:
                    module.genvars[label] = pending_for
            labels.append(label)
            pending_for = None
            statement = []
            index += 1
            continue
        if token == "end":
            if not labels:
                fail(f"unbalanced end in module {name}")
            labels.pop()
            if index + 2 < len(tokens) and tokens[index + 1] == ":":
                index += 2
            statement = []
            index += 1
            continue
        if token in (";", "else"):
            statement = []
            index += 1
            continue
        if not statement and re.fullmatch(r"[A-Za-z_]\w*", token) and token not in KEYWORDS:
            # an instance: TYPE [#(...)] NAME (...);
            after = index + 1
            if tokens[after] == "#":
                after = matching(tokens, after + 1, "(", ")") + 1
            if re.fullmatch(r"[A-Za-z_]\w*", tokens[after]) and tokens[after + 1] == "(" \
                    and tokens[after] not in KEYWORDS:
                close = matching(tokens, after + 1, "(", ")")
                if tokens[close + 1] == ";":
                    module.instances.append((tuple(label for label in labels if label), tokens[after], token))
                    index = close + 2
                    continue
        statement.append(token)
        index += 1
    fail(f"module {name} has no endmodule")


def parse_rtl(paths):
    modules = {}
    for path in paths:
        tokens = tokenize(path)
        index = 0
        while index < len(tokens):
            if tokens[index] == "module":
                index = parse_module(tokens, index, modules)
            else:
                index += 1
    return modules


# VCD header

class Scope:
    def __init__(self, name, parent):
        self.name = name
        self.parent = parent
        self.children = {}
        self.variables = {}   # name -> (code, width)

    def path(self):
        names = []
        scope = self
        while scope.parent is not None:
            names.append(scope.name)
            scope = scope.parent
        return ".".join(reversed(names))


def read_header(stream, path):
    root = Scope("", None)
    scope = root
    timescale = None
    words = []
    line_number = 0
    for line in stream:
        line_number += 1
        words.extend(line.split())
        while "$end" in words:
            end = words.index("$end")
            command, words = words[:end], words[end + 1:]
            if not command:
                continue
            keyword = command[0]
            if keyword == "$scope":
                if len(command) < 3:
                    fail(f"{path}:{line_number}: unparsed $scope")
                child = scope.children.get(command[2]) or Scope(command[2], scope)
                scope.children[command[2]] = child
                scope = child
            elif keyword == "$upscope":
                if scope.parent is None:
                    fail(f"{path}:{line_number}: $upscope at the root")
                scope = scope.parent
            elif keyword == "$var":
                if len(command) < 5 or not command[2].isdigit():
                    fail(f"{path}:{line_number}: unparsed $var")
                scope.variables[command[4]] = (command[3], int(command[2]))
            elif keyword == "$timescale":
                match = re.fullmatch(r"(1|10|100)\s*(s|ms|us|ns|ps|fs)", "".join(command[1:]))
                if not match:
                    fail(f"{path}:{line_number}: unparsed timescale '{' '.join(command[1:])}'")
                timescale = int(match.group(1)) * FEMTOSECONDS[match.group(2)]
            elif keyword == "$enddefinitions":
                if timescale is None:
                    fail(f"{path} has no $timescale")
                return root, timescale, line_number
            elif keyword not in ("$date", "$version", "$comment"):
                fail(f"{path}:{line_number}: unexpected '{keyword}' in the header")
    fail(f"{path} ends before $enddefinitions ({line_number} lines)")


def first_rise(path, dotted):
    """Time (fs) of the first 0-to-1 change of a one-bit signal in the dump."""
    with open(path, encoding="ascii", errors="replace") as stream:
        root, timescale, _ = read_header(stream, path)
        *scopes, name = dotted.split(".")
        scope = find_scope(root, ".".join(scopes)) if scopes else root
        if scope is None or name not in scope.variables:
            fail(f"no signal {dotted} in {path}")
        code, width = scope.variables[name]
        if width != 1:
            fail(f"{dotted} is {width} bits wide, not one")
        time = 0
        value = "x"
        for line in stream:
            if line.startswith("#"):
                time = int(line[1:]) * timescale
            elif line[1:].strip() == code and line[0] in "01xzXZ":
                if line[0] == "1" and value == "0":
                    return time
                value = line[0]
    fail(f"{dotted} never rises in {path}")


def find_scope(root, dotted):
    scope = root
    for name in dotted.split("."):
        if name not in scope.children:
            fail(f"scope {dotted} is not in the dump")
        scope = scope.children[name]
    return scope


def lookup(scope, stop, name):
    """Variable NAME as seen from SCOPE, searching outward up to the instance scope STOP."""
    while True:
        if name in scope.variables:
            return scope, scope.variables[name]
        if scope is stop:
            return None, None
        scope = scope.parent


def expand(scope, labels, module):
    """Scopes of the generate blocks LABELS under SCOPE, with each block's genvar value."""
    found = [(scope, {})]
    for label in labels:
        pattern = re.compile(re.escape(label) + r"(?:\[(-?\d+)\])?")
        deeper = []
        for parent, bindings in found:
            for name, child in parent.children.items():
                match = pattern.fullmatch(name)
                if match:
                    values = dict(bindings)
                    if match.group(1) is not None and label in module.genvars:
                        values[module.genvars[label]] = match.group(1)
                    deeper.append((child, values))
        if not deeper and label in module.genvars:
            fail(f"no copy of generate loop {label} of module {module.name} under {scope.path()} in the dump")
        found = deeper
    return found


# registers and SRAM ports of the level

class Signal:
    def __init__(self, code, width, bit=None, name=None):
        self.code = code
        self.width = width
        self.mask = (1 << width) - 1
        self.bit = bit
        self.name = name


class Group:
    def __init__(self, name, unit, signal, clock):
        self.name = name
        self.unit = unit
        self.signal = signal
        self.clock = clock      # root clock name, or a Signal of a gated or derived clock
        self.root = None
        self.changed = 0
        self.bit_changes = 0


class Port:
    def __init__(self, name, enable, clock, gated=None):
        self.name = name
        self.enable = enable
        self.clock = clock      # the level clock on whose edges the enable is counted
        self.gated = gated      # the gated clock at the pin, if any
        self.enabled = 0


def collect(modules, design, root, args):
    bench = design["bench"]
    instance = bench.get("instance", "dut")
    top_path = f"{bench['top']}.{instance}"
    top_scope = find_scope(root, top_path)
    if design["top"] not in modules:
        fail(f"module {design['top']} is not in the RTL sources")

    clocks = {}
    for clock in design["clocks"]:
        if clock["port"] not in top_scope.variables:
            fail(f"clock {clock['port']} is not in the dump under {top_path}")
        code, _ = top_scope.variables[clock["port"]]
        if code in clocks:
            fail(f"clocks {clocks[code]} and {clock['port']} are one signal in the dump")
        clocks[code] = clock["port"]

    signals = {}
    derived = {}

    def signal(code, width):
        if code not in signals:
            signals[code] = Signal(code, width)
        return signals[code]

    def clock_of(scope, stop, name, index, bindings, where):
        found, variable = lookup(scope, stop, name)
        if variable is None:
            fail(f"clock {name} of {where} is not in the dump")
        code, width = variable
        if index is None:
            if width != 1:
                fail(f"clock {name} of {where} is {width} bits wide")
            bit = None
        else:
            value = bindings.get(index, index)
            if not value.isdigit():
                fail(f"clock {name}[{index}] of {where} has no constant index")
            bit = int(value)
        if code in clocks and bit is None:
            return clocks[code]
        key = (code, bit)
        if key not in derived:
            label = f"{found.path()[len(top_path) + 1:]}.{name}" + ("" if bit is None else f"[{bit}]")
            derived[key] = Signal(code, width, bit, label)
        return derived[key]

    skipped = set(design.get("macros") or [])
    groups = {}
    ports = []

    def walk(scope, module, unit):
        for labels, names, clock, clock_index in module.registers:
            for block, bindings in expand(scope, labels, module):
                where = f"{block.path()} ({module.name})"
                root_clock = clock_of(block, scope, clock, clock_index, bindings, where)
                for name in names:
                    found, variable = lookup(block, scope, name)
                    if variable is None:
                        fail(f"register {name} of {where} is not in the dump")
                    path = f"{found.path()}.{name}"[len(top_path) + 1:]
                    if path not in groups:
                        code, width = variable
                        groups[path] = Group(path, unit or design["top"], signal(code, width), root_clock)
        for labels, instance_name, kind in module.instances:
            if kind != args.sram and (kind not in modules or kind in skipped):
                continue
            for block, bindings in expand(scope, labels, module):
                if instance_name not in block.children:
                    fail(f"instance {block.path()}.{instance_name} ({kind}) is not in the dump")
                child = block.children[instance_name]
                path = child.path()[len(top_path) + 1:]
                if kind == args.sram:
                    for enable, port_clock in args.sram_port:
                        if enable not in child.variables:
                            fail(f"SRAM port {path}.{enable} is not in the dump")
                        code, width = child.variables[enable]
                        if width != 1:
                            fail(f"SRAM port {path}.{enable} is {width} bits wide")
                        driver = clock_of(child, child, port_clock, None, {}, path)
                        if isinstance(driver, str):
                            ports.append(Port(f"{path}.{enable}", signal(code, 1), driver))
                        elif args.sram_clock:
                            # a gated pin: the enable is counted on every edge of the level clock
                            ports.append(Port(f"{path}.{enable}", signal(code, 1), args.sram_clock,
                                              (driver.code, driver.bit)))
                        else:
                            fail(f"SRAM port clock {path}.{port_clock} is not one of the level's clocks,"
                                 " and no --sram-clock names the clock it is gated from")
                else:
                    walk(child, modules[kind], unit or path)

    walk(top_scope, modules[design["top"]], None)
    return clocks, signals, derived, sorted(groups.values(), key=lambda group: (group.unit, group.name)), ports


# value changes

def parse_vector(text, width):
    digits = text.lower()
    if "x" in digits or "z" in digits:
        value = int(digits.replace("x", "0").replace("z", "0"), 2)
        unknown = int("".join("1" if digit in "xz" else "0" for digit in digits), 2)
        if digits[0] in "xz" and len(digits) < width:
            unknown |= ((1 << width) - 1) ^ ((1 << len(digits)) - 1)
        return value, unknown
    return int(digits, 2), 0


def scan_changes(stream, path, first_line, timescale, window, clocks, signals, derived, groups, ports):
    by_code = collections.defaultdict(list)
    for code, signal in signals.items():
        by_code[code].append(signal)
    for signal in derived.values():
        by_code[signal.code].append(signal)
    clock_codes = set(clocks)
    watched = set(by_code) | clock_codes

    state = {code: (0, -1) for code in watched}   # value, unknown bits (all unknown at the start)
    pending = {}
    edges = collections.Counter()
    first_edge = {}
    last_edge = {}
    derived_roots = {key: None for key in derived}
    groups_by_code = collections.defaultdict(list)
    for group in groups:
        groups_by_code[group.signal.code].append(group)
    ports_by_clock = collections.defaultdict(list)
    for port in ports:
        ports_by_clock[port.clock].append(port)
    start, stop = window

    def rose(old, new, bit):
        return new[0] >> bit & 1 and not new[1] >> bit & 1 and (not old[0] >> bit & 1 or old[1] >> bit & 1)

    def settle(time):
        counted = start < time <= stop
        rising = set()
        for code, new in pending.items():
            old = state[code]
            if code in clock_codes and rose(old, new, 0):
                rising.add(clocks[code])
        risen_derived = []
        for key, signal in derived.items():
            if signal.code in pending and rose(state[signal.code], pending[signal.code], signal.bit or 0):
                risen_derived.append(signal)
                roots = set(rising)
                derived_roots[key] = roots if derived_roots[key] is None else derived_roots[key] & roots
        if counted:
            for clock in rising:
                edges[clock] += 1
                first_edge.setdefault(clock, time)
                last_edge[clock] = time
                for port in ports_by_clock[clock]:
                    value, unknown = state[port.enable.code]
                    if value & 1 and not unknown & 1:
                        port.enabled += 1
        for code, new in pending.items():
            old = state[code]
            if counted and code in groups_by_code and new != old:
                for group in groups_by_code[code]:
                    edge = group.clock in rising if isinstance(group.clock, str) else group.clock in risen_derived
                    if edge:
                        mask = group.signal.mask
                        difference = ((old[0] ^ new[0]) | (old[1] ^ new[1])) & mask
                        if difference:
                            group.changed += 1
                            group.bit_changes += bin(difference).count("1")
            state[code] = new
        pending.clear()

    time = 0
    last_time = 0
    line_number = first_line
    widths = {code: max(signal.width for signal in by_code[code]) if code in by_code else 1 for code in watched}
    for line in stream:
        line_number += 1
        line = line.strip()
        if not line:
            continue
        lead = line[0]
        if lead == "#":
            if not line[1:].isdigit():
                fail(f"{path}:{line_number}: unparsed time '{line}'")
            new_time = int(line[1:]) * timescale
            if new_time < time:
                fail(f"{path}:{line_number}: time goes back")
            if new_time != time:
                settle(time)
                time = new_time
            last_time = time
            if time > stop:
                pending.clear()
                break
        elif lead in "01xzXZ":
            code = line[1:]
            if not code:
                fail(f"{path}:{line_number}: unparsed value change '{line}'")
            if code in watched:
                value = lead.lower()
                pending[code] = (1 if value == "1" else 0, 1 if value in "xz" else 0)
        elif lead in "bB":
            fields = line[1:].split()
            if len(fields) != 2 or not re.fullmatch(r"[01xzXZ]+", fields[0]):
                fail(f"{path}:{line_number}: unparsed value change '{line[:80]}'")
            if fields[1] in watched:
                pending[fields[1]] = parse_vector(fields[0], widths[fields[1]])
        elif lead in "rR":
            if len(line[1:].split()) != 2:
                fail(f"{path}:{line_number}: unparsed value change '{line[:80]}'")
        elif lead == "$":
            if line.split()[0] not in ("$dumpvars", "$dumpall", "$dumpon", "$dumpoff", "$end", "$comment"):
                fail(f"{path}:{line_number}: unexpected '{line.split()[0]}'")
        else:
            fail(f"{path}:{line_number}: unparsed line '{line[:80]}'")
    settle(time)
    return edges, first_edge, last_edge, derived_roots, last_time


# report

def percent(part, whole):
    return 100.0 * part / whole if whole else 0.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design description (JSON) of the level")
    parser.add_argument("--vcd", required=True, help="dump of the workload run")
    parser.add_argument("--source", required=True, help="how the dump was made, for the report's header")
    parser.add_argument("--from-ns", type=float, default=0.0, help="window start, exclusive")
    parser.add_argument("--to-ns", type=float, help="window end, inclusive; default: the end of the dump")
    parser.add_argument("--from-rise", metavar="SIGNAL",
                        help="window start at the first rise of this one-bit signal (dotted, from the dump's root)")
    parser.add_argument("--sram", help="module name of the SRAM macro")
    parser.add_argument("--sram-port", action="append", default=[], metavar="ENABLE:CLOCK",
                        help="an SRAM port's enable pin and its clock pin")
    parser.add_argument("--sram-count", type=int, default=0, help="SRAM instances expected in the level")
    parser.add_argument("--sram-clock", help="level clock on whose edges the enables of gated SRAM pins are counted")
    parser.add_argument("--quiet-gated", metavar="CLOCK",
                        help="level clock for gated clocks with no edge in the window, whose registers never change")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    args.sram_port = [tuple(item.split(":", 1)) for item in args.sram_port]
    if any(len(item) != 2 for item in args.sram_port) or (args.sram and not args.sram_port):
        fail("--sram needs --sram-port ENABLE:CLOCK for each port")

    try:
        design = json.load(open(args.design, encoding="utf-8"))
    except (OSError, ValueError) as error:
        fail(f"no design description: {error}")
    for key in ("top", "files", "clocks", "bench"):
        if not design.get(key):
            fail(f"{args.design} has no '{key}'")
    modules = parse_rtl(design["files"])

    rise = first_rise(args.vcd, args.from_rise) if args.from_rise else 0
    try:
        stream = open(args.vcd, encoding="ascii", errors="replace")
    except OSError as error:
        fail(f"no dump: {error}")
    with stream:
        root, timescale, header_lines = read_header(stream, args.vcd)
        clocks, signals, derived, groups, ports = collect(modules, design, root, args)
        if not groups:
            fail(f"no register of {design['top']} found in the dump")
        start = round(args.from_ns * 1e6)
        if args.from_rise:
            start = max(start, rise)
        stop = round(args.to_ns * 1e6) if args.to_ns is not None else float("inf")
        edges, first_edge, last_edge, derived_roots, end = scan_changes(
            stream, args.vcd, header_lines, timescale, (start, stop), clocks, signals, derived, groups, ports)
    if args.to_ns is not None and end < stop:
        fail(f"the dump ends at {end / 1e6:.3f} ns, before the window's end at {args.to_ns:.3f} ns")
    stop = min(stop, end)

    # each gated or derived clock belongs to the one level clock that rises with all its edges
    quiet = []
    for key, roots in derived_roots.items():
        name = derived[key].name
        if roots is None and args.quiet_gated:
            # a gate that never opened: its registers are counted on the named clock, with no change
            derived_roots[key] = roots = {args.quiet_gated}
            quiet.append(name)
        if roots is None:
            fail(f"clock {name} has no edge in the dump, so its level clock is unknown")
        if len(roots) != 1:
            fail(f"the edges of clock {name} match {len(roots)} level clocks ({' '.join(sorted(roots)) or 'none'})")
    for group in groups:
        if isinstance(group.clock, str):
            group.root = group.clock
        else:
            group.root = next(iter(derived_roots[(group.clock.code, group.clock.bit)]))
        if edges[group.root] == 0:
            fail(f"no {group.root} edge in the window, which clocks {group.name}")
    for port in ports:
        if port.gated is not None and derived_roots[port.gated] != {port.clock}:
            fail(f"the clock at {port.name} is not gated from {port.clock}")
        if edges[port.clock] == 0:
            fail(f"no {port.clock} edge in the window, which clocks {port.name}")
    if args.sram and len(ports) != args.sram_count * len(args.sram_port):
        fail(f"{len(ports) // len(args.sram_port)} {args.sram} instances in the dump, expected {args.sram_count}")

    lines = [
        f"design {design['top']}, RTL ({args.design})",
        f"source {args.source}",
        f"dump {args.vcd}",
        f"window {start / 1e6:.3f} ns (exclusive"
        + (f", the first rise of {args.from_rise}" if args.from_rise else "") + f") to {stop / 1e6:.3f} ns"
        + (", the dump's end" if args.to_ns is None else ""),
        "",
        f"{'clock':<10} {'cycles':>7} {'period_ns':>10}",
    ]
    quiet_lines = [f"gated clock {name}: no edge in the window, counted on {args.quiet_gated}" for name in sorted(quiet)]
    for code, clock in clocks.items():
        period = (last_edge[clock] - first_edge[clock]) / (edges[clock] - 1) / 1e6 if edges[clock] > 1 else 0.0
        lines.append(f"{clock:<10} {edges[clock]:>7} {period:>10.4f}")

    if quiet_lines:
        lines += [""] + quiet_lines
    summary = list(lines)
    width = max(len(group.name) for group in groups)
    unit_width = max(len(group.unit) for group in groups)
    lines += [
        "",
        "Registers: share of the clock's cycles on which the register takes a new value, and mean share of",
        "cycles on which one of its bits changes",
        "",
        f"{'unit':<{unit_width}}  {'register':<{width}}  {'clock':<8} {'bits':>5} "
        f"{'new_value_%':>11} {'bit_change_%':>12}",
    ]
    for group in groups:
        cycles = edges[group.root]
        lines.append(f"{group.unit:<{unit_width}}  {group.name:<{width}}  {group.root:<8} {group.signal.width:>5} "
                     f"{percent(group.changed, cycles):>11.2f} "
                     f"{percent(group.bit_changes, cycles * group.signal.width):>12.2f}")
    gated = sorted({group.clock.name + " from " + group.root for group in groups if not isinstance(group.clock, str)})
    if gated:
        lines += ["", "Gated clocks, counted on the cycles of their level clock: " + ", ".join(gated)]

    table_end = len(lines)
    lines += [
        "",
        "Units: flop bits and the bit-weighted share of cycles with a new value",
        "",
        f"{'unit':<{unit_width}}  {'registers':>9} {'bits':>6} {'new_value_%':>11} {'bit_change_%':>12}",
    ]
    units = collections.OrderedDict()
    for group in groups:
        units.setdefault(group.unit, []).append(group)
    units["all"] = groups
    for unit, members in units.items():
        bits = sum(group.signal.width for group in members)
        new_value = sum(group.signal.width * percent(group.changed, edges[group.root]) for group in members) / bits
        bit_change = sum(percent(group.bit_changes, edges[group.root]) for group in members) / bits
        lines.append(f"{unit:<{unit_width}}  {len(members):>9} {bits:>6} {new_value:>11.2f} {bit_change:>12.2f}")

    if ports:
        port_width = max(len(port.name) for port in ports)
        lines += [
            "",
            f"SRAM ports ({args.sram}): share of the clock's cycles with the port enabled at the edge",
            "",
            f"{'port':<{port_width}}  {'clock':<8} {'enabled_%':>9}",
        ]
        for port in sorted(ports, key=lambda port: port.name):
            lines.append(f"{port.name:<{port_width}}  {port.clock:<8} {percent(port.enabled, edges[port.clock]):>9.2f}")

    with open(args.out, "w", encoding="utf-8") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(summary + lines[table_end:]))


if __name__ == "__main__":
    main()
