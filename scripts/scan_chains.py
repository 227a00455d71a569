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
    instances = []
    for statement in body[:end].split(";"):
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.fullmatch(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(\S+)", statement)
        if declaration:
            kind, _, msb, lsb, name = declaration.groups()
            if kind in ("input", "output", "inout"):
                width = abs(int(msb) - int(lsb)) + 1 if msb is not None else 0
                ports[name] = (kind, width)
            continue
        if statement.startswith("assign "):
            continue
        instance = re.fullmatch(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)", statement, re.DOTALL)
        if not instance:
            fail(f"unparsed netlist statement '{statement[:100]}'")
        master, name, connections = instance.groups()
        pins = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", connections))
        instances.append((master, name.lstrip("\\"), pins))
    if not instances:
        fail(f"{path} holds no instances")
    return header.group(1), ports, instances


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
    for path in paths:
        text = read_text(path)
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
    return cells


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


def write_models(args):
    _, _, instances = parse_netlist(args.netlist)
    masters = {master for master, _, _ in instances}
    cells = liberty_cells(args.liberty, masters)
    models = ["// Cell models generated by scripts/scan_chains.py from the kit's Liberty"]
    for master in sorted(masters):
        if master in cells:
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
        match = re.fullmatch(r"\s*(\d+): (\d+) \w+ flops, (inverted|true)\s*", item)
        if not match:
            fail(f"unparsed chain record '{item.strip()}'")
        chains[int(match.group(1))] = (int(match.group(2)), match.group(3) == "inverted")
    return chains


def write_hookup(args):
    module, ports, instances = parse_netlist(args.netlist)
    chains = stitch_record(args.stitch_log)
    count = len(chains)
    if sorted(chains) != list(range(count)):
        fail(f"chain numbers {sorted(chains)} are not 0 to {count - 1}")
    for port in ("scan_in", "scan_out", *TEST_PORTS):
        if port not in ports:
            fail(f"{module} has no port {port}")
    if ports["scan_in"][1] != count or ports["scan_out"][1] != count:
        fail(f"{module} has {ports['scan_in'][1]} scan inputs for {count} recorded chains")
    lengths = [chains[chain][0] for chain in range(count)]
    inverts = [int(chains[chain][1]) for chain in range(count)]

    connections = []
    for port, (kind, width) in ports.items():
        if port == "scan_in":
            connections.append(".scan_in(scan_in)")
        elif port == "scan_out":
            connections.append(".scan_out(scan_out)")
        elif kind == "output":
            connections.append(f".{port}()")
        elif CLOCK_PORTS.match(port):
            connections.append(f".{port}(shift_clock)")
        elif RESET_PORTS.match(port) or port in TEST_PORTS:
            connections.append(f".{port}(1'b1)")
        else:
            connections.append(f".{port}('0)")
    hookup = [
        f"// {module} in scan shift, written by scripts/scan_chains.py from {args.netlist}",
        f"localparam int CHAINS = {count};",
        f"localparam int LONGEST = {LONGEST_CHAIN};",
        f"localparam int SCAN_FLOPS = {scan_flops(instances)};",
        f"localparam int LENGTHS [CHAINS] = '{{{', '.join(map(str, lengths))}}};",
        f"localparam bit INVERTS [CHAINS] = '{{{', '.join(map(str, inverts))}}};",
        "logic [CHAINS-1:0] scan_in;",
        "wire [CHAINS-1:0] scan_out;",
        f"{module} dut (",
        "  " + ",\n  ".join(connections),
        ");",
    ]
    with open(args.out, "w", encoding="utf-8") as out:
        out.write("\n".join(hookup) + "\n")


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
    models.add_argument("--netlist", required=True)
    models.add_argument("--liberty", nargs="+", required=True)
    models.add_argument("--out", required=True)
    hookup = commands.add_parser("hookup")
    hookup.add_argument("--netlist", required=True)
    hookup.add_argument("--stitch-log", required=True)
    hookup.add_argument("--out", required=True)
    swap = commands.add_parser("swap")
    swap.add_argument("--netlist", required=True)
    swap.add_argument("--out", required=True)
    args = parser.parse_args()
    {"models": write_models, "hookup": write_hookup, "swap": write_swapped}[args.command](args)


if __name__ == "__main__":
    main()
