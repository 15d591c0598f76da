#!/usr/bin/env python3

import re
import sys

BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_\w+$")
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def parse(text):
    """Instances as (master, name, start, end, pins) with the span of the statement in text."""
    instances = []
    body = text.index(");", text.index("module ")) + 2
    for match in re.finditer(r"^ (\w+) (\\\S+ |\S+) ?\((.*?)\);$", text[body:], re.S | re.M):
        master, name, connections = match.group(1), match.group(2).strip(), match.group(3)
        if master in ("input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(connections)}
        instances.append((master, name, body + match.start(), body + match.end(), pins))
    return instances


class Netlist:
    def __init__(self, path):
        self.text = open(path).read()
        self.instances = parse(self.text)
        self.loads = {}
        self.driver = {}
        for instance in self.instances:
            for pin, net in instance[4].items():
                if pin in ("Y", "QN", "GCLK"):
                    self.driver[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))
        self.edits = []
        self.wires = []
        self.cells = []

    def next_stage(self, net):
        """Follow buffers and inverters from net to the SI pin or the scan_out gate it feeds."""
        pending = [net]
        while pending:
            for instance, pin in self.loads.get(pending.pop(), []):
                master, name = instance[0], instance[1]
                if master.startswith("SDFH") and pin == "SI":
                    return instance
                if name.startswith("scan_out_gate_") and pin == "A":
                    return None
                if BUFFER.match(master) or INVERTER.match(master):
                    pending.append(instance[4]["Y"])
        raise SystemExit(f"scan path from {net} ends nowhere")

    def chain(self, index):
        flops = []
        stage = self.next_stage(f"scan_in[{index}]")
        while stage is not None:
            flops.append(stage)
            stage = self.next_stage(stage[4]["QN"])
        return flops

    def connect(self, instance, pin, net):
        _, name, start, end, pins = instance
        statement = self.text[start:end]
        old = re.search(r"\." + pin + r"\(\s*" + re.escape(pins[pin]) + r"\s*\)", statement)
        if old is None:
            raise SystemExit(f"pin {pin} of {name} not found")
        # an escaped name ends at white space
        if net.startswith("\\"):
            net += " "
        self.edits.append((start + old.start(), start + old.end(), f".{pin}({net})"))

    def source_flop(self, port):
        """The scan flop that drives an output port through buffers and inverters."""
        net = port
        for _ in range(8):
            instance, pin = self.driver[net]
            if instance[0].startswith("SDFH"):
                return instance
            if not (BUFFER.match(instance[0]) or INVERTER.match(instance[0])):
                raise SystemExit(f"{port} is driven by logic ({instance[0]} {instance[1]})")
            net = instance[4]["A"]
        raise SystemExit(f"no flop found behind {port}")

    def write(self, path):
        text = self.text
        for start, end, replacement in sorted(self.edits, reverse=True):
            text = text[:start] + replacement + text[end:]
        closing = text.rindex("endmodule")
        text = text[:closing] + "".join(self.cells) + text[closing:]
        declarations = text.index("\n wire ") + 1
        text = text[:declarations] + "".join(self.wires) + text[declarations:]
        with open(path, "w") as output:
            output.write(text)


# two scan connections swapped between a clk and the hclk chain
def scan_cross(netlist):
    first, second = netlist.chain(1)[500], netlist.chain(7)[40]
    first_net, second_net = first[4]["SI"], second[4]["SI"]
    netlist.connect(first, "SI", second_net)
    netlist.connect(second, "SI", first_net)
    return f"SI of {first[1]} (chain 1) and {second[1]} (chain 7) swapped"


# chain cut
def scan_cut(netlist):
    flop = netlist.chain(3)[700]
    netlist.connect(flop, "SI", "1'b0")
    return f"SI of {flop[1]} (chain 3) tied low"


# The flop behind hreadyout keeps its own value instead of its reset, so it stays unknown.
def unreset(netlist):
    flop = netlist.source_flop("hreadyout")
    quoted = flop[4]["QN"] + (" " if flop[4]["QN"].startswith("\\") else "")
    netlist.wires.append(" wire case_hold;\n")
    netlist.cells.append(f" INVx1_ASAP7_75t_L case_hold_inverter (.A({quoted}), .Y(case_hold));\n")
    netlist.connect(flop, "D", "case_hold")
    return f"{flop[1]} holds its value and ignores reset"


CASES = {"scan_cross": scan_cross, "scan_cut": scan_cut, "unreset": unreset}

if __name__ == "__main__":
    if len(sys.argv) != 4 or sys.argv[1] not in CASES:
        raise SystemExit(f"usage: {sys.argv[0]} {{{','.join(CASES)}}} <netlist> <case netlist>")
    netlist = Netlist(sys.argv[2])
    change = CASES[sys.argv[1]](netlist)
    netlist.write(sys.argv[3])
    print(f"{sys.argv[1]}: {change}, written to {sys.argv[3]}")
