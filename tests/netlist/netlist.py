#!/usr/bin/env python3
"""Scan chains, flop counts and broken copies of a gate-level netlist.

  netlist.py chains TOP OUT_DIR NETLIST...   trace every scan_out back to its scan_in
  netlist.py flops TOP NETLIST...            count the flops under TOP
  netlist.py floating KIT_MODEL NETLIST...    list cell inputs that nothing drives
  netlist.py cells KIT_MODEL SHIMS OUT       the kit's cell models less those in SHIMS
  netlist.py legal IN OUT                    a copy of IN whose nets share no name with an instance
  netlist.py break FAULT IN OUT              a copy of IN with one fault written in
"""

import re
import sys
from pathlib import Path

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "Z", "GCLK", "L_HI", "L_LO"}
FLOP = re.compile(r"sg13g2_s?df")
BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate\w+)$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
LATCH = re.compile(r"sg13g2_dl[hl]\w*$")
TIE = re.compile(r"sg13g2_tie(hi|lo)$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\].,;:=]")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = []
        self.aliases = []

    def bits(self, name):
        """Bit names of a whole net, most significant first."""
        if name in self.width:
            msb, lsb = self.width[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]


def read_netlists(paths):
    modules = {}
    for path in paths:
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = TOKEN.findall(text)
        position = 0
        while position < len(tokens):
            if tokens[position] != "module":
                raise NetlistError(f"{path}: unexpected '{tokens[position]}' outside a module")
            module, position = read_module(tokens, position + 1, path)
            modules[module.name] = module
    return modules


def read_module(tokens, position, path):
    module = Module(tokens[position])
    position += 1
    end = tokens.index(";", position)
    module.ports = [t for t in tokens[position:end] if t not in "(),"]
    position = end + 1
    while tokens[position] != "endmodule":
        word = tokens[position]
        end = tokens.index(";", position)
        statement = tokens[position:end]
        position = end + 1
        if word in ("input", "output", "inout", "wire"):
            names = statement[1:]
            width = None
            if names[0] == "[":
                width = (int(names[1]), int(names[3]))
                names = names[5:]
            for name in names:
                if name == ",":
                    continue
                if width:
                    module.width[name] = width
                if word != "wire":
                    module.direction[name] = word
        elif word == "assign":
            equals = statement.index("=")
            module.aliases.append((read_bits(module, statement[1:equals]), read_bits(module, statement[equals + 1:])))
        else:
            module.instances.append(read_instance(module, statement, path))
    return module, position + 1


def read_instance(module, statement, path):
    cell, name = statement[0], statement[1]
    if name.startswith("\\"):
        name = name[1:]
    pins = {}
    position = 3
    while position < len(statement) - 1:
        if statement[position] == ",":
            position += 1
            continue
        if statement[position] != ".":
            raise NetlistError(f"{path}: cannot read the connections of {name}")
        pin = statement[position + 1]
        depth = 0
        start = position + 3
        position = start
        while depth > 0 or statement[position] != ")":
            depth += {"(": 1, ")": -1}.get(statement[position], 0)
            position += 1
        pins[pin] = read_bits(module, statement[start:position])
        position += 1
    return cell, name, pins


def read_bits(module, tokens):
    """Bit nets of a connection expression, most significant first."""
    bits = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token in "{},":
            position += 1
        elif token.startswith("\\"):
            bits.append(token)
            position += 1
        elif "'" in token:
            size, value = token.split("'")
            value = bin(int(value[1:], {"b": 2, "h": 16, "d": 10}[value[0].lower()]))[2:].zfill(int(size))
            bits.extend(f"const{bit}" for bit in value)
            position += 1
        elif position + 1 < len(tokens) and tokens[position + 1] == "[":
            if tokens[position + 3] == ":":
                msb, lsb = int(tokens[position + 2]), int(tokens[position + 4])
                step = -1 if msb >= lsb else 1
                bits.extend(f"{token}[{i}]" for i in range(msb, lsb + step, step))
                position += 6
            else:
                bits.append(f"{token}[{tokens[position + 2]}]")
                position += 4
        else:
            bits.extend(module.bits(token))
            position += 1
    return bits


class Design:
    def __init__(self, modules):
        self.modules = modules
        self.drivers = {}
        self.same = {}
        for module in modules.values():
            self.index(module)
        self.traced = {}

    def index(self, module):
        same = {}
        for left, right in module.aliases:
            for a, b in zip(left, right):
                same[a] = b
        self.same[module.name] = same
        drivers = {}
        for instance in module.instances:
            cell, name, pins = instance
            for pin, bits in pins.items():
                if self.is_output(cell, pin):
                    for index, bit in enumerate(bits):
                        drivers[bit] = (instance, pin, len(bits) - 1 - index)
        self.drivers[module.name] = drivers

    def is_output(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].direction.get(pin) == "output"
        if cell.startswith("RM_IHPSG13"):
            return pin.endswith("DOUT")
        if cell.startswith("sg13g2_"):
            return pin in OUTPUT_PINS
        raise NetlistError(f"no pin directions for cell {cell}")

    def trace(self, module_name, net):
        """Follow a chain back from net to an input port of the module."""
        module = self.modules[module_name]
        drivers = self.drivers[module_name]
        same = self.same[module_name]
        flops, latches, inversions = [], 0, 0
        seen = set()
        while True:
            while net in same:
                net = same[net]
            if net in seen:
                return {"broken": f"loop at {net}", "flops": flops}
            seen.add(net)
            port = net.split("[")[0]
            if module.direction.get(port) == "input":
                return {"source": net, "flops": flops, "latches": latches, "inversions": inversions}
            if net.startswith("const"):
                return {"broken": f"tied to {net[5:]}", "flops": flops}
            if net not in drivers:
                return {"broken": f"net {net} has no driver", "flops": flops}
            (cell, name, pins), pin, bit = drivers[net]
            if cell in self.modules:
                inner = self.trace_port(cell, f"{pin}[{bit}]" if pin in self.modules[cell].width else pin)
                if "broken" in inner:
                    return {"broken": f"inside {name} ({cell}): {inner['broken']}",
                            "flops": flops + [f"{name}/{f}" for f in inner["flops"]]}
                flops += [f"{name}/{f}" for f in inner["flops"]]
                latches += inner["latches"]
                inversions += inner["inversions"]
                source_pin, _, source_bit = inner["source"].partition("[")
                connection = pins.get(source_pin)
                if not connection:
                    return {"broken": f"{name} pin {inner['source']} is not connected", "flops": flops}
                width = len(connection)
                net = connection[width - 1 - int(source_bit[:-1])] if source_bit else connection[0]
            elif FLOP.match(cell):
                if "SCD" not in pins:
                    return {"broken": f"{name} ({cell}) is not a scan flop", "flops": flops}
                flops.append(name)
                inversions += pin == "Q_N"
                if not pins["SCD"]:
                    return {"broken": f"scan input of {name} is not connected", "flops": flops}
                net = pins["SCD"][0]
            elif BUFFER.match(cell) or INVERTER.match(cell):
                inversions += bool(INVERTER.match(cell))
                net = pins["A"][0]
            elif LATCH.match(cell):
                latches += 1
                net = pins["D"][0]
            elif TIE.match(cell):
                return {"broken": f"tied {'high' if cell.endswith('hi') else 'low'} by {name}", "flops": flops}
            else:
                return {"broken": f"passes through {name} ({cell})", "flops": flops}

    def trace_port(self, module_name, port_bit):
        key = (module_name, port_bit)
        if key not in self.traced:
            self.traced[key] = self.trace(module_name, port_bit)
        return self.traced[key]

    def flops(self, module_name):
        """Flops under a module, each as a path of instance names."""
        found = []
        for cell, name, pins in self.modules[module_name].instances:
            if cell in self.modules:
                found += [f"{name}/{f}" for f in self.flops(cell)]
            elif FLOP.match(cell):
                found.append(name)
        return found


def kit_inputs(kit_model):
    """Input pins of every cell in the kit's model file."""
    inputs = {}
    for name, body in re.findall(r"^module\s+(\w+)\s*\([^)]*\);(.*?)^endmodule", Path(kit_model).read_text(),
                                 flags=re.M | re.S):
        inputs[name] = set()
        for pins in re.findall(r"^\s*input\s+([^;]+);", body, flags=re.M):
            inputs[name].update(pin.strip() for pin in pins.split(","))
    return inputs


def floating(kit_model, paths):
    design = Design(read_netlists(paths))
    inputs = kit_inputs(kit_model)
    found = []
    for module in design.modules.values():
        drivers = design.drivers[module.name]
        for cell, name, pins in module.instances:
            for pin in sorted(inputs.get(cell, ())):
                bits = pins.get(pin, [])
                if not bits or not (bits[0] in drivers or bits[0].startswith("const")
                                    or module.direction.get(bits[0].split("[")[0]) == "input"
                                    or bits[0] in design.same[module.name]):
                    found.append(f"{module.name}: {name}/{pin}")
    if found:
        print(f"note: {len(found)} cell inputs are not driven, first {', '.join(found[:3])}")
    else:
        print("every cell input is driven")
    return 0


def chains(top, out_dir, paths):
    design = Design(read_netlists(paths))
    if top not in design.modules:
        raise NetlistError(f"module {top} is not in {' '.join(paths)}")
    module = design.modules[top]
    if "scan_out" not in module.direction:
        raise NetlistError(f"{top} has no scan_out port")
    outputs = module.bits("scan_out")
    count = len(outputs)
    failures = []
    lengths = []
    inversions = []
    on_chain = set()
    lines = []
    for index in range(count):
        result = design.trace(top, f"scan_out[{index}]")
        on_chain.update(result["flops"])
        if "broken" in result:
            failures.append(f"chain {index}: scan_out[{index}] is {result['broken']}, so no chain is stitched to it"
                            if result["broken"].startswith("tied")
                            else f"chain {index}: broken, {result['broken']} "
                                 f"({len(result['flops'])} flops traced back from scan_out[{index}])")
            lines.append(f"chain {index:2d}  broken")
            lengths.append(-1)
            inversions.append(0)
            continue
        expected = f"scan_in[{index}]"
        if result["source"] != expected:
            failures.append(f"chain {index}: scan_out[{index}] comes from {result['source']}, not {expected}")
        length = len(result["flops"])
        lines.append(f"chain {index:2d}  {length:5d} flops  {result['latches']} latches  "
                     f"{'inverting' if result['inversions'] % 2 else 'non-inverting'}")
        lengths.append(length)
        inversions.append(result["inversions"] % 2)
        if length == 0:
            failures.append(f"chain {index}: scan_out[{index}] is wired straight to {result['source']}")
    every = design.flops(top)
    off_chain = [flop for flop in every if flop not in on_chain]
    if off_chain:
        failures.append(f"{len(off_chain)} of {len(every)} flops are on no chain, "
                        f"first {', '.join(off_chain[:3])}")
    out = Path(out_dir)
    out.mkdir(parents=True, exist_ok=True)
    (out / "chains.txt").write_text("\n".join(lines) + "\n")
    (out / "chain_lengths.hex").write_text("".join(f"{length & 0xFFFFFFFF:08x}\n" for length in lengths))
    (out / "chain_inversions.hex").write_text("".join(f"{bit}\n" for bit in inversions))
    print("\n".join(lines))
    print(f"{len(every)} flops, {len(on_chain)} on the {count} chains")
    for failure in failures:
        print(f"TRACE FAIL: {failure}")
    if not failures:
        print("TRACE PASS")
    return 1 if failures else 0


def kit_cells(kit_model, shims, out):
    """Copy of the kit's cell models without the cells the shims replace."""
    replaced = set(re.findall(r"^module\s+(\w+)", Path(shims).read_text(), flags=re.M))
    text = Path(kit_model).read_text()
    kept = []
    dropped = 0
    for block in re.split(r"(?=^`timescale)", text, flags=re.M):
        name = re.search(r"^module\s+(\w+)", block, flags=re.M)
        if name and name.group(1) in replaced:
            dropped += 1
            continue
        kept.append(block)
    if dropped == 0:
        raise NetlistError(f"no cell of {shims} was found in {kit_model}")
    Path(out).write_text("".join(kept))
    return 0


def legal_names(source, target):
    """Rename the nets that share a name with an instance in their module.

    Verilog gives instances and nets one name space, and a simulator stops at
    such a pair. Only the nets are renamed, so the connections stay as they
    are."""
    statements = Path(source).read_text().split(";")
    instance_names = set()
    for statement in statements:
        words = TOKEN.findall(statement)
        if len(words) > 2 and words[0] not in ("module", "input", "output", "inout", "wire", "assign") \
                and words[2] == "(":
            instance_names.add(words[1])
    declared = set()
    for statement in statements:
        words = TOKEN.findall(statement)
        if words and words[0] in ("input", "output", "inout", "wire"):
            declared.update(word for word in words[1:] if word not in "[]:,")
            if words[0] != "wire" and instance_names & set(words):
                raise NetlistError(f"port {sorted(instance_names & set(words))[0]} shares an instance's name")
    clashes = instance_names & declared
    renamed = {}
    for name in clashes:
        new = name + "_net"
        while new in declared or new in instance_names:
            new += "_"
        renamed[name] = new
    if renamed:
        pattern = re.compile(r"(\\\S+|\b[A-Za-z_][A-Za-z0-9_$]*)(?=[\s,)}\[;]|$)")
        for index, statement in enumerate(statements):
            words = TOKEN.findall(statement)
            if not words:
                continue
            if words[0] == "wire":
                statements[index] = pattern.sub(lambda m: rename(m, renamed), statement)
            elif words[0] not in ("module", "input", "output", "inout", "assign") and len(words) > 2:
                head = statement.index("(")
                statements[index] = statement[:head] + pattern.sub(lambda m: rename(m, renamed), statement[head:])
    Path(target).write_text(";".join(statements))
    print(f"{len(renamed)} nets renamed that shared an instance's name")
    return 0


def rename(match, renamed):
    word = match.group(1)
    new = renamed.get(word)
    if new is None:
        return word
    return new


# Faults for the self-test, written into a copy of a flat netlist
def connection(statement, pin):
    found = re.search(r"\." + pin + r"\((\\\S+ |[^)\s]*)\)", statement)
    return found.group(1).strip() if found else None


def reconnect(statement, pin, net):
    if net.startswith("\\"):
        net += " "
    return re.sub(r"\." + pin + r"\((\\\S+ |[^)\s]*)\)", lambda match: f".{pin}({net})", statement, count=1)


def break_netlist(fault, source, target):
    statements = Path(source).read_text().split(";")
    flops = [i for i, s in enumerate(statements) if re.match(r"\s*sg13g2_sdf", s)]
    by_scan_input = {connection(statements[i], "SCD"): i for i in flops}
    by_output = {connection(statements[i], "Q"): i for i in flops}
    if fault == "cut_scan_input":
        # The 101st domain b flop of the file loses its scan input
        chosen = [i for i in flops if "u_domain_b/" in statements[i]][100]
        statements[chosen] = reconnect(statements[chosen], "SCD", "")
    elif fault == "tie_scan_out":
        drivers = [i for i, s in enumerate(statements) if re.search(r"\.X\(scan_out\[3\]\)", s)]
        if len(drivers) != 1:
            raise NetlistError("no single driver of scan_out[3]")
        statements[drivers[0]] = reconnect(statements[drivers[0]], "X", "scan_out_3_cut")
        statements.insert(-1, "\n sg13g2_tielo scan_out_3_tie (.L_LO(scan_out[3]))")
    elif fault == "bypass_flop":
        # The successor of a chained flop takes its scan input from the flop before
        for first in flops:
            second = by_scan_input.get(connection(statements[first], "Q"))
            third = second is not None and by_scan_input.get(connection(statements[second], "Q"))
            if third:
                statements[third] = reconnect(statements[third], "SCD", connection(statements[first], "Q"))
                break
        else:
            raise NetlistError("no three chained flops found")
    elif fault == "cut_data":
        # The register behind chan_a_valid loses its data input
        net = "chan_a_valid"
        while net not in by_output:
            drivers = [s for s in statements if re.search(r"\.X\(" + re.escape(net) + r" ?\)", s)]
            if len(drivers) != 1:
                raise NetlistError(f"no single buffer or flop drives {net}")
            net = connection(drivers[0], "A")
        chosen = by_output[net]
        statements[chosen] = reconnect(statements[chosen], "D", "")
    else:
        raise NetlistError(f"unknown fault {fault}")
    Path(target).write_text(";".join(statements))
    return 0


def main(argv):
    try:
        if len(argv) >= 4 and argv[1] == "chains":
            return chains(argv[2], argv[3], argv[4:])
        if len(argv) >= 3 and argv[1] == "flops":
            design = Design(read_netlists(argv[3:]))
            print(len(design.flops(argv[2])))
            return 0
        if len(argv) >= 4 and argv[1] == "floating":
            return floating(argv[2], argv[3:])
        if len(argv) == 5 and argv[1] == "cells":
            return kit_cells(argv[2], argv[3], argv[4])
        if len(argv) == 4 and argv[1] == "legal":
            return legal_names(argv[2], argv[3])
        if len(argv) == 5 and argv[1] == "break":
            return break_netlist(argv[2], argv[3], argv[4])
    except (NetlistError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"TRACE FAIL: {error}")
        return 1
    print(__doc__)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv))
