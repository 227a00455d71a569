#!/usr/bin/env python3
"""Inputs of the scan shift simulation: cell models, the bench's DUT hookup, a broken netlist."""

import argparse
import gzip
import re
import sys

CLOCK_PORTS = re.compile(r"^(clk_core|clk_cfg|rclk\d*)$")
RESET_PORTS = re.compile(r"^\w*rst_n$")
TEST_PORTS = ("scan_en", "test_mode")
LONGEST_CHAIN = 600


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_text(path):
    try:
        if path.endswith(".gz"):
            with gzip.open(path, "rt", encoding="utf-8") as handle:
                return handle.read()
        with open(path, encoding="utf-8") as handle:
            return handle.read()
    except OSError as error:
        fail(str(error))


# netlist

def parse_netlist(path):
    text = read_text(path)
    header = re.search(r"^module\s+(\w+)\s*\((.*?)\);", text, re.MULTILINE | re.DOTALL)
    if not header:
        fail(f"{path} has no module header")
    body = text[header.end():]
    end = body.rfind("endmodule")
    if end < 0:
        fail(f"{path} has no endmodule")
    ports = {}
    buses = {}
    aliases = {}
    instances = []
    for statement in body[:end].split(";"):
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.fullmatch(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(\S+)", statement)
        if declaration:
            kind, _, msb, lsb, name = declaration.groups()
            if msb is not None:
                buses[name] = (int(msb), int(lsb))
            if kind in ("input", "output", "inout"):
                width = abs(int(msb) - int(lsb)) + 1 if msb is not None else 0
                ports[name] = (kind, width)
            continue
        if statement.startswith("assign "):
            assignment = re.fullmatch(r"assign\s+(.+?)\s*=\s*(.+)", statement, re.DOTALL)
            if not assignment:
                fail(f"unparsed netlist statement '{statement[:100]}'")
            for target, source in zip(net_bits(assignment.group(1), buses), net_bits(assignment.group(2), buses)):
                aliases[target] = source
            continue
        instance = re.fullmatch(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)", statement, re.DOTALL)
        if not instance:
            fail(f"unparsed netlist statement '{statement[:100]}'")
        master, name, connections = instance.groups()
        pins = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", connections))
        instances.append((master, name.lstrip("\\"), pins))
    if not instances:
        fail(f"{path} holds no instances")
    return Netlist(header.group(1), ports, buses, aliases, instances)


def net_bits(expression, buses):
    """Net of each bit of a connection, least significant first."""
    expression = expression.strip()
    if expression.startswith("{") and expression.endswith("}"):
        items = expression[1:-1].split(",")
    else:
        items = [expression]
    bits = []
    for item in items:
        item = item.strip()
        select = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", item)
        constant = re.fullmatch(r"(\d+)'b([01]+)", item)
        if item.startswith("\\"):
            bits.append(item[1:].strip())
        elif select:
            name, msb, lsb = select.group(1), int(select.group(2)), int(select.group(3))
            step = -1 if msb >= lsb else 1
            bits += [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        elif constant:
            bits += [f"1'b{value}" for value in constant.group(2).rjust(int(constant.group(1)), "0")]
        elif item in buses:
            msb, lsb = buses[item]
            step = -1 if msb >= lsb else 1
            bits += [f"{item}[{bit}]" for bit in range(msb, lsb + step, step)]
        else:
            bits.append(item)
    return bits[::-1]


class Netlist:
    def __init__(self, module, ports, buses, aliases, instances):
        self.module = module
        self.ports = ports
        self.buses = buses
        self.aliases = aliases
        self.instances = instances
        self.masters = {name: master for master, name, _ in instances}
        self.pins = {name: pins for _, name, pins in instances}

    def pin_nets(self, instance, pin):
        return net_bits(self.pins[instance].get(pin, ""), self.buses)


def scan_flops(instances):
    names = {name for _, name, _ in instances}
    flops = 0
    for master, name, _ in instances:
        if master.startswith("SDFH"):
            flops += 1
        elif master.startswith("DFFASRHQN") and f"{name}_scan_mux" in names:
            flops += 1
    return flops


# cell models from Liberty

def liberty_groups(text, kind):
    """(name, body) of each top-level group 'kind (name) { ... }' in text."""
    groups = []
    for match in re.finditer(kind + r"\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{", text):
        depth = 1
        index = match.end()
        while depth and index < len(text):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        groups.append((match.group(1), text[match.end():index - 1], match.start()))
    return groups


def liberty_cells(paths, wanted):
    cells = {}
    bus_widths = {}
    for path in paths:
        text = read_text(path)
        for name, body, _ in liberty_groups(text, r"\btype"):
            width = attribute(body, "bit_width")
            if width:
                bus_widths[name] = int(width)
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            depth = 1
            index = match.end()
            while depth and index < len(text):
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                index += 1
            cells[name] = text[match.end():index - 1]
    return cells, bus_widths


def attribute(body, name):
    match = re.search(r"\b" + name + r"\s*:\s*\"?([^\";]*)\"?\s*;", body)
    return match.group(1).strip() if match else None


def expression(function, cell):
    if not re.fullmatch(r"[\w\s!*+&|^()]+", function):
        fail(f"{cell}: unsupported Liberty function '{function}'")
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([01])\b", r"1'b\1", text)


def shallow_pins(body):
    """Pins at the cell's own level, with their direction and function."""
    pins = []
    for name, pin_body, start in liberty_groups(body, r"\bpin"):
        depth = body[:start].count("{") - body[:start].count("}")
        if depth != 0:
            continue
        pins.append((name, attribute(pin_body, "direction"), attribute(pin_body, "function"),
                     attribute(pin_body, "state_function")))
    return pins


def cell_model(name, body):
    pins = [pin for pin in shallow_pins(body) if pin[1] in ("input", "output")]
    ports = [pin[0] for pin in pins]
    lines = [f"module {name} ({', '.join(ports)});"]
    lines += [f"  {direction} {pin};" for pin, direction, _, _ in pins]

    gate = attribute(body, "clock_gating_integrated_cell")
    ffs = [group for group in liberty_groups(body, r"\bff")]
    if gate:
        if gate != "latch_posedge_precontrol" or sorted(ports) != ["CLK", "ENA", "GCLK", "SE"]:
            fail(f"{name}: unsupported clock gate {gate} with pins {ports}")
        lines += ["  reg IQ;", "  always @(*) if (!CLK) IQ = ENA | SE;", "  assign GCLK = CLK & IQ;"]
    elif ffs:
        if len(ffs) != 1:
            fail(f"{name}: {len(ffs)} ff groups")
        states, ff_body, _ = ffs[0]
        state, state_n = [word.strip() for word in states.split(",")]
        clocked_on = attribute(ff_body, "clocked_on")
        next_state = attribute(ff_body, "next_state")
        clear = attribute(ff_body, "clear")
        preset = attribute(ff_body, "preset")
        if not clocked_on or not next_state:
            fail(f"{name}: ff without clocked_on or next_state")
        lines += [f"  reg {state};", f"  wire {state_n} = ~{state};",
                  f"  wire clocked = {expression(clocked_on, name)};",
                  f"  wire clear = {expression(clear or '0', name)};",
                  f"  wire preset = {expression(preset or '0', name)};"]
        if attribute(ff_body, "clear_preset_var1") not in (None, "L"):
            fail(f"{name}: unsupported clear_preset_var1")
        # A clock-to-output delay keeps a flop on a buffered clock from seeing its
        # neighbour's new value, which zero-delay clock trees would otherwise race.
        lines += ["  always @(posedge clocked or posedge clear or posedge preset)",
                  f"    if (clear) {state} <= #0.02 1'b0;",
                  f"    else if (preset) {state} <= #0.02 1'b1;",
                  f"    else {state} <= #0.02 {expression(next_state, name)};"]
    for pin, direction, function, state_function in pins:
        if direction != "output" or gate:
            continue
        function = function or state_function
        if not function:
            fail(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {expression(function, name)};")
    lines.append("endmodule")
    return "\n".join(lines)


def memory_model(name, body, bus_widths):
    """A macro whose Liberty gives no logic function, with its outputs held low."""
    declarations = []
    outputs = []
    for kind in ("pin", "bus"):
        for pin, pin_body, start in liberty_groups(body, r"\b" + kind):
            if body[:start].count("{") - body[:start].count("}") != 0:
                continue
            direction = attribute(pin_body, "direction")
            width = 1
            if kind == "bus":
                bus_type = attribute(pin_body, "bus_type")
                if bus_type not in bus_widths:
                    fail(f"{name}: bus {pin} of unknown type {bus_type}")
                width = bus_widths[bus_type]
            declarations.append((pin, direction, width))
            if direction == "output":
                outputs.append(pin)
    if not outputs:
        fail(f"{name}: memory without outputs")
    lines = [f"module {name} ({', '.join(pin for pin, _, _ in declarations)});"]
    lines += [f"  {direction} {f'[{width - 1}:0] ' if width > 1 else ''}{pin};"
              for pin, direction, width in declarations]
    lines += [f"  assign {pin} = '0;" for pin in outputs]
    lines.append("endmodule")
    return "\n".join(lines)


def write_models(args):
    netlists = [parse_netlist(path) for path in args.netlist]
    defined = {netlist.module for netlist in netlists}
    masters = {master for netlist in netlists for master, _, _ in netlist.instances} - defined
    cells, bus_widths = liberty_cells(args.liberty, masters)
    models = ["// Cell models generated by scripts/scan_chains.py from the kit's Liberty"]
    for master in sorted(masters):
        if master in cells and re.search(r"\bmemory\s*\(", cells[master]):
            # A memory's outputs reach only the functional inputs of flops and
            # gates, which shift does not select, so they are held low.
            models.append(memory_model(master, cells[master], bus_widths))
        elif master in cells:
            models.append(cell_model(master, cells[master]))
        elif re.match(r"(TAPCELL|FILLER|DECAP)", master):
            models.append(f"module {master};\nendmodule")
        else:
            fail(f"no Liberty cell for {master}")
    with open(args.out, "w", encoding="utf-8") as out:
        out.write("\n\n".join(models) + "\n")


# the bench's DUT hookup

def stitch_record(path):
    text = read_text(path)
    lines = re.findall(r"^Scan stitch: (\d+: \d+ .*)$", text, re.MULTILINE)
    if len(lines) != 1:
        fail(f"{path} holds {len(lines)} 'Scan stitch:' lines, expected one")
    chains = {}
    for item in lines[0].split(";"):
        match = re.fullmatch(r"\s*(\d+): (\d+) (\w+) flops, (inverted|true)\s*", item)
        if not match:
            fail(f"unparsed chain record '{item.strip()}'")
        chains[int(match.group(1))] = (int(match.group(2)), match.group(4) == "inverted", match.group(3))
    return chains


def read_models(path):
    """Pin directions of each cell model, and whether it buffers, inverts or gates a clock."""
    text = read_text(path)
    models = {}
    for name, body in re.findall(r"^module (\w+)\b[^;]*;(.*?)^endmodule", text, re.MULTILINE | re.DOTALL):
        inputs = re.findall(r"^\s*input\s+(?:\[\d+:\d+\]\s+)?(\w+);", body, re.MULTILINE)
        outputs = re.findall(r"^\s*output\s+(?:\[\d+:\d+\]\s+)?(\w+);", body, re.MULTILINE)
        role = None
        if len(inputs) == 1 and len(outputs) == 1:
            function = re.search(rf"assign {outputs[0]} = (.*);", body)
            function = re.sub(r"[\s()]", "", function.group(1)) if function else ""
            role = {inputs[0]: "buffer", f"~{inputs[0]}": "inverter"}.get(function)
        elif outputs == ["GCLK"] and "CLK" in inputs:
            role = "clock gate"
        models[name] = (inputs, outputs, role)
    return models


class Tracer:
    """Follows a net back to its driver through buffers and inverters."""

    def __init__(self, netlist, models, blocks):
        self.netlist = netlist
        self.models = models
        self.drivers = {}
        for port, (kind, width) in netlist.ports.items():
            if kind == "input":
                for bit in range(max(width, 1)):
                    self.drivers[f"{port}[{bit}]" if width else port] = ("port", port, bit if width else None)
        for master, name, pins in netlist.instances:
            if master in blocks:
                outputs = [port for port, (kind, _) in blocks[master].ports.items() if kind == "output"]
            elif master in models:
                outputs = models[master][1]
            else:
                fail(f"no model of {master}")
            for pin in outputs:
                for bit, net in enumerate(netlist.pin_nets(name, pin)):
                    self.drivers[net] = ("instance", name, pin, bit)

    def back(self, net, through_gates=False):
        """(driver, buffers, inverters) of a net, past every buffer and inverter on the way."""
        stages = {"buffer": 0, "inverter": 0, "clock gate": 0}
        for _ in range(10000):
            net = self.netlist.aliases.get(net, net)
            driver = self.drivers.get(net)
            if driver is None or driver[0] == "port":
                return driver, stages["buffer"], stages["inverter"]
            _, name, pin, bit = driver
            master = self.netlist.masters[name]
            role = self.models[master][2] if master in self.models else None
            if role in ("buffer", "inverter") or (role == "clock gate" and through_gates):
                stages[role] += 1
                net = self.netlist.pin_nets(name, "CLK" if role == "clock gate" else self.models[master][0][0])[0]
            else:
                return driver, stages["buffer"], stages["inverter"]
        fail(f"net {net} loops through buffers")


def describe(driver):
    if driver is None:
        return "no driver"
    if driver[0] == "port":
        return f"port {driver[1]}" + (f"[{driver[2]}]" if driver[2] is not None else "")
    return f"{driver[1]}.{driver[2]}[{driver[3]}]"


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def write_hookup(args):
    if len(args.netlist) != len(args.stitch_log):
        fail("give one stitch log for each netlist, in the same order")
    netlists = [parse_netlist(path) for path in args.netlist]
    records = [stitch_record(path) for path in args.stitch_log]
    design = netlists[0]
    module, ports = design.module, design.ports
    blocks = {netlist.module: (netlist, record) for netlist, record in zip(netlists[1:], records[1:])}
    models = read_models(args.models)
    tracer = Tracer(design, models, {name: netlist for name, (netlist, _) in blocks.items()})
    for port in ("scan_in", "scan_out", *TEST_PORTS):
        if port not in ports:
            fail(f"{module} has no port {port}")
    count = ports["scan_in"][1]
    if ports["scan_out"][1] != count:
        fail(f"{module} has {count} scan inputs and {ports['scan_out'][1]} scan outputs")

    # The design's own chains are numbered from its first recorded chain. Below
    # that come the chains of the hardened blocks, each instance's in turn.
    own = records[0]
    instances = sorted((name for master, name, _ in design.instances if master in blocks), key=natural_key)
    chains = {}
    first = min(own) if own else count
    chain = 0
    for instance in instances:
        block, record = blocks[design.masters[instance]]
        for block_chain in sorted(record):
            chains[chain] = (instance, block_chain)
            chain += 1
    if chain != first:
        fail(f"{len(instances)} blocks bring {chain} chains, but the own chains start at {first}")
    if sorted(list(chains) + list(own)) != list(range(count)):
        fail(f"chains {sorted(list(chains) + list(own))} do not fill the {count} scan ports")

    lengths, inverts, domains, origins = [], [], [], []
    top_inverters = 0
    for chain in range(count):
        if chain in own:
            length, inverted, domain = own[chain]
            origin = f"own flops of {module}"
        else:
            instance, block_chain = chains[chain]
            block, record = blocks[design.masters[instance]]
            length, inverted, block_domain = record[block_chain]
            origin = f"{instance} chain {block_chain}"

            # top path on each side of the block: buffers and inverters only
            entry, entry_buffers, entry_inverters = tracer.back(design.pin_nets(instance, "scan_in")[block_chain])
            if entry != ("port", "scan_in", chain):
                fail(f"{instance} scan_in[{block_chain}] comes from {describe(entry)}, not port scan_in[{chain}]")
            outlet, outlet_buffers, outlet_inverters = tracer.back(f"scan_out[{chain}]")
            if outlet != ("instance", instance, "scan_out", block_chain):
                fail(f"port scan_out[{chain}] comes from {describe(outlet)}, not {instance}.scan_out[{block_chain}]")
            inverters = entry_inverters + outlet_inverters
            inverted ^= inverters % 2
            origin += f", {entry_buffers + outlet_buffers} buffers and {inverters} inverters at the top"
            top_inverters += inverters

            clock, _, _ = tracer.back(design.pin_nets(instance, block_domain)[0], through_gates=True)
            if clock is None or clock[0] != "port":
                fail(f"{instance}.{block_domain} is driven by {describe(clock)}, not by a clock port")
            domain = clock[1]
        if domain not in ports or not CLOCK_PORTS.match(domain):
            fail(f"chain {chain} is on {domain}, which is no clock port of {module}")
        if length > LONGEST_CHAIN:
            fail(f"chain {chain} has {length} flops, over {LONGEST_CHAIN}")
        lengths.append(length)
        inverts.append(int(inverted))
        domains.append(domain)
        origins.append(origin)

    clocks = sorted({port for port in ports if CLOCK_PORTS.match(port)}, key=natural_key)
    flops = scan_flops(design.instances) + sum(
        scan_flops(blocks[design.masters[instance]][0].instances) for instance in instances)
    connections = []
    for port, (kind, width) in ports.items():
        if port == "scan_in":
            connections.append(".scan_in(scan_in)")
        elif port == "scan_out":
            connections.append(".scan_out(scan_out)")
        elif kind == "output":
            connections.append(f".{port}()")
        elif CLOCK_PORTS.match(port):
            connections.append(f".{port}(shift_clock[{clocks.index(port)}])")
        elif RESET_PORTS.match(port) or port in TEST_PORTS:
            connections.append(f".{port}(1'b1)")
        else:
            connections.append(f".{port}('0)")

    def strings(items):
        return ", ".join(f'"{item}"' for item in items)

    hookup = [
        f"// {module} in scan shift, written by scripts/scan_chains.py from {' '.join(args.netlist)}",
        f"localparam int CHAINS = {count};",
        f"localparam int CLOCKS = {len(clocks)};",
        f"localparam int LONGEST = {LONGEST_CHAIN};",
        f"localparam int SCAN_FLOPS = {flops};",
        f"localparam int LENGTHS [CHAINS] = '{{{', '.join(map(str, lengths))}}};",
        f"localparam bit INVERTS [CHAINS] = '{{{', '.join(map(str, inverts))}}};",
        f"localparam int DOMAINS [CHAINS] = '{{{', '.join(str(clocks.index(domain)) for domain in domains)}}};",
        f"localparam string CLOCK_NAMES [CLOCKS] = '{{{strings(clocks)}}};",
        f"localparam string ORIGINS [CHAINS] = '{{{strings(origins)}}};",
        "logic [CLOCKS-1:0] shift_clock = '0;",
        "logic [CHAINS-1:0] scan_in;",
        "wire [CHAINS-1:0] scan_out;",
        f"{module} dut (",
        "  " + ",\n  ".join(connections),
        ");",
    ]
    with open(args.out, "w", encoding="utf-8") as out:
        out.write("\n".join(hookup) + "\n")
    print(f"hookup: {count} chains on {len(set(domains))} clocks, {len(instances)} blocks, "
          f"{top_inverters} inverters on the top's paths to block chains, {flops} scan flops")


# a copy with two chain links swapped

def write_swapped(args):
    text = read_text(args.netlist)
    links = list(re.finditer(r"(\\\S+)\s+\(\.CLK\([^)]*\),\s*\.QN\([^)]*\),\s*\.D\([^)]*\),\s*"
                             r"\.SE\([^)]*\),\s*\.SI\(([^)]*)\)\)", text))
    if len(links) < 20:
        fail(f"{args.netlist}: only {len(links)} scan flops with an SI connection")
    first, second = links[5], links[15]
    if first.group(2) == second.group(2):
        fail("the chosen links share a net")
    swapped = (text[:first.start(2)] + second.group(2) + text[first.end(2):second.start(2)]
               + first.group(2) + text[second.end(2):])
    with open(args.out, "w", encoding="utf-8") as out:
        out.write(swapped)
    print(f"swapped SI of {first.group(1)} and {second.group(1)}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    models = commands.add_parser("models")
    models.add_argument("--netlist", nargs="+", required=True)
    models.add_argument("--liberty", nargs="+", required=True)
    models.add_argument("--out", required=True)
    hookup = commands.add_parser("hookup")
    hookup.add_argument("--netlist", nargs="+", required=True, help="the design first, then its hardened blocks")
    hookup.add_argument("--stitch-log", nargs="+", required=True, help="one for each netlist, in the same order")
    hookup.add_argument("--models", required=True)
    hookup.add_argument("--out", required=True)
    swap = commands.add_parser("swap")
    swap.add_argument("--netlist", required=True)
    swap.add_argument("--out", required=True)
    args = parser.parse_args()
    {"models": write_models, "hookup": write_hookup, "swap": write_swapped}[args.command](args)


if __name__ == "__main__":
    main()
