"""Finds the cut of the release 1.4 change in the routed 1.3 netlist and writes it as Tcl for the metal-only stage.

The nets are found by their logic function, evaluated over the registers that they depend on, so that the stage does not
rest on the synthesized names of 1.3. Usage: stop_cut.py NETLIST OUT.tcl LIBERTY...
"""
import gzip
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "H", "L"}
SEQUENTIAL = ("SDF", "DFF", "ICG", "DHL", "DLL", "fakeram")


def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        text = opener(path, "rt").read()
        for cell in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)', text):
            body_end = text.find("\n  cell (", cell.end())
            body = text[cell.end():body_end if body_end > 0 else len(text)]
            outputs = {}
            for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s{4}\}', body, re.S):
                function = re.search(r'function\s*:\s*"([^"]*)"', pin.group(2))
                if function:
                    expression = function.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    outputs[pin.group(1)] = compile(expression, cell.group(1), "eval")
            functions[cell.group(1)] = outputs
    return functions


def read_netlist(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"\n\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", text, re.S):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "inout"):
            continue
        connections = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells[name.lstrip("\\")] = (master, connections)
    return cells


def register_output(cells, pattern):
    found = [(name, connections["QN"]) for name, (master, connections) in cells.items()
             if re.fullmatch(pattern, name) and "QN" in connections]
    if len(found) != 1:
        sys.exit(f"FAIL: {len(found)} registers match {pattern}, expected one")
    return found[0]


def evaluate(cells, functions, variables):
    """Truth tables (integers over every pattern of the variables) of all nets that depend on them alone."""
    patterns = 1 << len(variables)
    mask = (1 << patterns) - 1
    values = {}
    for index, net in enumerate(variables):
        values[net] = sum(1 << pattern for pattern in range(patterns) if (pattern >> index) & 1)
    pending = {name: cell for name, cell in cells.items() if not cell[0].startswith(SEQUENTIAL)}
    progress = True
    while progress:
        progress = False
        for name in list(pending):
            master, connections = pending[name]
            inputs = {pin: net for pin, net in connections.items() if pin not in OUTPUT_PINS}
            if master not in functions or not inputs or not all(net in values for net in inputs.values()):
                continue
            arguments = {pin: values[net] for pin, net in inputs.items()}
            for pin, code in functions[master].items():
                if pin in connections:
                    values[connections[pin]] = eval(code, {}, arguments) & mask
            del pending[name]
            progress = True
    return values, mask


def table(count, predicate):
    """Truth table of a predicate of the register values; each variable is a QN net, so a register's value is its
    complement."""
    result = 0
    for pattern in range(1 << count):
        if predicate([1 - ((pattern >> index) & 1) for index in range(count)]):
            result |= 1 << pattern
    return result


def nets_with(values, mask, wanted, excluded=()):
    return sorted(net for net, value in values.items() if value == wanted & mask and net not in excluded)


def fanout_registers(cells, net, depth=8):
    loads = {}
    for name, (master, connections) in cells.items():
        for pin, load_net in connections.items():
            if pin not in OUTPUT_PINS:
                loads.setdefault(load_net, []).append((name, pin))
    reached = set()
    front = [net]
    for _ in range(depth):
        following = []
        for current in front:
            for name, pin in loads.get(current, []):
                master, connections = cells[name]
                if master.startswith(SEQUENTIAL):
                    reached.add((name, pin))
                    continue
                following += [out for out_pin, out in connections.items() if out_pin in OUTPUT_PINS]
        front = following
    return loads, reached


def main():
    netlist, out_path, libraries = sys.argv[1], sys.argv[2], sys.argv[3:]
    functions = read_functions(libraries)
    cells = read_netlist(netlist)
    lines = []

    # SAMPLE PATH CONTROL
    # The SAMPLE_EN register's output pins whose logic reaches a register of the input module move to the effective
    # enable. The others (the CTRL read data, the register's own hold logic and the scan path) stay on SAMPLE_EN.
    sample_en, sample_en_net = register_output(cells, r"u_regs\.sample_en\$\S*")
    loads, _ = fanout_registers(cells, "")
    moved, kept = [], []
    for name, pin in loads.get(sample_en_net, []):
        master, connections = cells[name]
        reached = set()
        if not master.startswith(SEQUENTIAL):
            for out_pin, out in connections.items():
                if out_pin in OUTPUT_PINS:
                    reached |= fanout_registers(cells, out)[1]
        data = [register for register, register_pin in reached if register_pin == "D"]
        if any(register.startswith("u_input.") for register in data):
            moved.append((name, pin))
        else:
            kept.append((name, pin))
    if not moved:
        sys.exit("FAIL: no pin of the SAMPLE_EN net reaches the input module")
    for name, pin in kept:
        master, connections = cells[name]
        reached = set()
        if not master.startswith(SEQUENTIAL):
            for out_pin, out in connections.items():
                if out_pin in OUTPUT_PINS:
                    reached |= fanout_registers(cells, out)[1]
        if any(register.startswith("u_input.") for register, _ in reached):
            sys.exit(f"FAIL: {name}/{pin} of the SAMPLE_EN net reaches the input module through a scan input alone")

    # A pin whose cell gives the same output with either enable stays on SAMPLE_EN: where the cell also needs a valid
    # start word in the stage-1 registers, the stop term is 0 and the enable equals SAMPLE_EN. The cell's other inputs
    # are free, but for the registers of the enable's own terms.
    terms = {register_output(cells, pattern)[1]: label for label, pattern in (
        ("running", r"u_input\.running\$\S*"), ("s1_valid", r"u_input\.s1_valid\$\S*"),
        ("start_pin", r"u_input\.start_pin\$\S*"))}
    unchanged = []
    for name, pin in moved:
        master, connections = cells[name]
        others = sorted({net for other, net in connections.items()
                         if other not in OUTPUT_PINS and other != pin and net not in terms})
        count = 5 + len(others)
        for pattern in range(1 << count):
            bits = [(pattern >> index) & 1 for index in range(count)]
            sample, running, valid, start, below = bits[:5]
            free = dict(zip(others, bits[5:]))
            values = {}
            for other, net in connections.items():
                if other in OUTPUT_PINS or other == pin:
                    continue
                if net in terms:
                    values[other] = 1 - {"running": running, "s1_valid": valid, "start_pin": start}[terms[net]]
                else:
                    values[other] = free[net]
            enable = sample | (running & (1 - (valid & start)) & below)
            outputs = []
            for level in (sample, enable):
                values[pin] = 1 - level
                outputs.append([eval(code, {}, values) & 1 for code in functions[master].values()])
            if outputs[0] != outputs[1]:
                break
        else:
            unchanged.append((name, pin))
    for name, pin in unchanged:
        moved.remove((name, pin))
        kept.append((name, pin))
        print(f"Cut: {name}/{pin} gives the same output with either enable, and stays on SAMPLE_EN")
    lines.append(f"set stop_sample_en {{{sample_en_net}}}")
    lines.append("set stop_moved {" + " ".join(f"{{{name} {pin}}}" for name, pin in sorted(moved)) + "}")
    lines.append("set stop_kept {" + " ".join(f"{{{name} {pin}}}" for name, pin in sorted(kept)) + "}")

    # ENABLE TERMS
    for label, pattern in (("running", r"u_input\.running\$\S*"), ("s1_valid", r"u_input\.s1_valid\$\S*"),
                           ("start_pin", r"u_input\.start_pin\$\S*")):
        lines.append(f"set stop_{label}_n {{{register_output(cells, pattern)[1]}}}")

    # LAST INDEX BELOW 65
    # The misframed-block logic of release 1.1 holds zero detects of the low index bits: two nets that together detect
    # bits 5 to 0 at zero are reused. Bit 6 is taken from its register, since the inverter that the 1.1 logic has on it
    # is the smallest and slowed the enable by 115 ps on a first trial.
    index_nets = [register_output(cells, rf"u_input\.last_index\[{bit}\]\$\S*")[1] for bit in range(7)]
    values, mask = evaluate(cells, functions, index_nets)
    zero_detects = {}
    for net, value in values.items():
        if net in index_nets:
            continue
        for subset in range(1, 1 << 6):
            bits = [bit for bit in range(6) if (subset >> bit) & 1]
            if value == table(7, lambda q, bits=bits: all(q[bit] == 0 for bit in bits)):
                zero_detects.setdefault(subset, []).append(net)
    cover = None
    for first in sorted(zero_detects, key=lambda subset: -bin(subset).count("1")):
        for second in zero_detects:
            if first | second == 0x3F and (cover is None or bin(first).count("1") > bin(cover[0]).count("1")):
                cover = (first, second)
    if cover is None:
        sys.exit("FAIL: no two nets detect last_index[5:0] at zero")
    lines.append(f"set stop_zero_a {{{zero_detects[cover[0]][0]}}}")
    lines.append(f"set stop_zero_b {{{zero_detects[cover[1]][0]}}}")
    lines.append(f"set stop_index_top_n {{{index_nets[6]}}}")
    print(f"Cut: zero detects of last_index bits {cover[0]:06b} and {cover[1]:06b} on {zero_detects[cover[0]][0]} and "
          f"{zero_detects[cover[1]][0]}, last_index[6] inverted on {index_nets[6]}")

    # STATUS READ
    # A read of STATUS (address 0x002) in the DECODE state: the read of the control space and the low address nibble
    # at 2 are each found as a net, in either polarity.
    state = [register_output(cells, rf"u_regs\.state\[{bit}\]\$\S*")[1] for bit in range(2)]
    write = register_output(cells, r"u_regs\.write_core\$\S*")[1]
    address = [register_output(cells, rf"u_regs\.addr_core\[{bit}\]\$\S*")[1] for bit in range(12)]
    variables = state + [write] + address
    values, mask = evaluate(cells, functions, variables)

    def word(q):
        return sum(q[3 + bit] << bit for bit in range(12))

    control_read = table(15, lambda q: q[0] == 1 and q[1] == 0 and q[2] == 0 and word(q) >> 4 == 0)
    status_nibble = table(15, lambda q: word(q) & 0xF == 2)
    found = {}
    for label, wanted in (("control_read", control_read), ("status_nibble", status_nibble)):
        positive = nets_with(values, mask, wanted, variables)
        negative = nets_with(values, mask, ~wanted, variables)
        if not positive and not negative:
            sys.exit(f"FAIL: no net carries the {label.replace('_', ' ')} term")
        found[label] = (positive[0], 1) if positive else (negative[0], 0)
        lines.append(f"set stop_{label} {{{found[label][0]} {found[label][1]}}}")
    rdata, rdata_q = register_output(cells, r"u_regs\.rdata_core\[9\]\$\S*")
    lines.append(f"set stop_rdata {{{rdata}}}")
    print(f"Cut: control read on {found['control_read'][0]} (polarity {found['control_read'][1]}), address nibble 2 on "
          f"{found['status_nibble'][0]} (polarity {found['status_nibble'][1]}), read data bit 9 at {rdata}")
    print(f"Cut: SAMPLE_EN net {sample_en_net}, pins moved: {' '.join(f'{n}/{p}' for n, p in sorted(moved))}, "
          f"pins kept: {' '.join(f'{n}/{p}' for n, p in sorted(kept))}")

    with open(out_path, "w") as out:
        out.write("# Written by eco/stop_cut.py from the routed 1.3 netlist.\n")
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
