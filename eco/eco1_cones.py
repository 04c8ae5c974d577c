#!/usr/bin/env python3
# Fan-in cones of the registers that the patch changes

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import netlist as netlist_reader

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
TIE = re.compile(r"^TIE(HI|LO)")


def fail(message):
    print(f"eco: FAIL {message}")
    sys.exit(1)


class SynthNetlist(netlist_reader.Netlist):
    """Yosys netlist reader that also takes part selects and keeps wire widths."""

    def __init__(self, path):
        self.widths = {}
        super().__init__(path)

    def expression(self):
        token = self.take()
        if token == "{":
            parts = self.bits(self.expression())
            while self.peek() == ",":
                self.take(",")
                parts += self.bits(self.expression())
            self.take("}")
            return parts
        if re.match(r"\d+'", token):
            return token
        name = self.plain(token)
        if self.peek() != "[":
            return name
        self.take("[")
        high = int(self.take())
        if self.peek() == ":":
            self.take(":")
            low = int(self.take())
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        self.take("]")
        return f"{name}[{high}]"

    def bits(self, value):
        if isinstance(value, list):
            return [bit for part in value for bit in self.bits(part)]
        if isinstance(value, str) and value in self.widths:
            high, low = self.widths[value]
            step = -1 if high >= low else 1
            return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
        if isinstance(value, str) and re.match(r"(\d+)'b([01]+)$", value):
            return [f"1'b{digit}" for digit in re.match(r"(\d+)'b([01]+)$", value).group(2)]
        return [value]

    def declaration(self, direction):
        start = self.position
        width = None
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            self.take(":")
            low = int(self.take())
            self.take("]")
            width = (high, low)
        names = [self.plain(self.take())]
        while self.peek() == ",":
            self.take(",")
            names.append(self.plain(self.take()))
        if width is not None:
            for name in names:
                self.widths[name] = width
        self.position = start
        super().declaration(direction)


# Read pin directions from Liberty
def read_directions(liberty_files):
    directions = {}
    for path in liberty_files:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    directions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if match and cell is not None and pin is not None:
                    directions[cell][pin] = match.group(1)
                    pin = None
    return directions


class Connectivity:
    def __init__(self, design, directions):
        self.design = design
        self.directions = directions
        self.parent = {}

        # Join the nets of each assign
        for target, source in design.assigns:
            targets = design.bits(target)
            sources = design.bits(source)
            if len(targets) != len(sources):
                fail(f"assign of {len(sources)} bits to {len(targets)}: {targets[:2]}")
            for left, right in zip(targets, sources):
                self.join(left, right)

        # Record each net's driver and loads
        self.driver = {}
        self.loads = {}
        for name, direction in design.ports.items():
            net = self.find(name)
            if direction == "input":
                self.driver[net] = ("port", name)
            else:
                self.loads.setdefault(net, []).append(("port", name))
        for inst, (master, pins) in design.instances.items():
            if master not in directions:
                fail(f"no Liberty for {master} ({inst})")
            for pin, value in pins.items():
                if value is None:
                    continue
                bits = design.bits(value)
                direction = directions[master].get(pin)
                if direction is None:
                    fail(f"{master} has no pin {pin}")
                for index, bit in enumerate(bits):
                    bit_pin = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                    net = self.find(bit)
                    if re.match(r"\d+'", net):
                        continue
                    if direction == "output":
                        if net in self.driver:
                            fail(f"net {net} has two drivers")
                        self.driver[net] = ("pin", inst, bit_pin)
                    else:
                        self.loads.setdefault(net, []).append(("pin", inst, bit_pin))

    def find(self, name):
        root = name
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(name, name) != root:
            self.parent[name], name = root, self.parent[name]
        return root

    def join(self, left, right):
        left = self.find(left)
        right = self.find(right)
        if left == right:
            return
        # Keep a constant or a port as the name of the joined net
        if re.match(r"\d+'", right) or right in self.design.ports:
            self.parent[left] = right
        else:
            self.parent[right] = left

    def is_combinational(self, inst):
        master = self.design.instances[inst][0]
        return not SEQUENTIAL.match(master) and master in self.directions and \
            not master.startswith(("fakeram", "fakeregfile"))

    def output_net(self, inst):
        master, pins = self.design.instances[inst]
        nets = [self.find(self.design.bits(value)[0]) for pin, value in pins.items()
                if value is not None and self.directions[master].get(pin) == "output"]
        if len(nets) != 1:
            fail(f"{inst} ({master}) has {len(nets)} outputs")
        return nets[0]


def main():
    parser = argparse.ArgumentParser(description="Cones of the endpoints that a changed input reaches")
    parser.add_argument("--netlist", required=True, help="the patched RTL's synthesized netlist")
    parser.add_argument("--lib-dir", required=True, help="folder of the flow's Liberty files")
    parser.add_argument("--macro-libs", nargs="*", default=[])
    parser.add_argument("--changed", nargs="+", required=True, help="the input ports that the patch adds to logic")
    parser.add_argument("--out", required=True, help="Tcl file of the cones")
    options = parser.parse_args()

    libraries = sorted(glob.glob(os.path.join(options.lib_dir, "*.lib"))) + options.macro_libs
    if not libraries:
        fail(f"no Liberty in {options.lib_dir}")
    directions = read_directions(libraries)
    print(f"eco: reading {options.netlist}")
    try:
        design = SynthNetlist(options.netlist)
    except netlist_reader.NetlistError as error:
        fail(str(error))
    connectivity = Connectivity(design, directions)
    print(f"eco: {len(design.instances)} instances, {len(design.assigns)} assigns")

    # Find the endpoints that the changed inputs reach through logic
    endpoints = set()
    visited = set()
    pending = []
    for port in options.changed:
        if design.ports.get(port) != "input":
            fail(f"{port} is not an input of {design.module}")
        pending.append(connectivity.find(port))
    while pending:
        net = pending.pop()
        if net in visited:
            continue
        visited.add(net)
        for load in connectivity.loads.get(net, []):
            if load[0] == "port":
                endpoints.add(("port", load[1]))
            elif connectivity.is_combinational(load[1]):
                pending.append(connectivity.output_net(load[1]))
            else:
                endpoints.add(("pin", load[1], load[2]))
    if not endpoints:
        fail("the changed inputs reach no endpoint")

    # Collect the fan-in cone of every endpoint, back to registers, macros, ports and constants
    def endpoint_net(endpoint):
        if endpoint[0] == "port":
            return connectivity.find(endpoint[1])
        master, pins = design.instances[endpoint[1]]
        return connectivity.find(design.bits(pins[endpoint[2]])[0])

    gates = set()
    sources = set()
    pending = [endpoint_net(endpoint) for endpoint in endpoints]
    visited = set()
    while pending:
        net = pending.pop()
        if net in visited:
            continue
        visited.add(net)
        if re.match(r"\d+'", net):
            fail(f"constant {net} on a cone net; the synthesized netlist should tie it with a cell")
        driver = connectivity.driver.get(net)
        if driver is None:
            fail(f"net {net} in a cone has no driver")
        if driver[0] == "port":
            sources.add(("port", driver[1]))
        elif connectivity.is_combinational(driver[1]):
            gates.add(driver[1])
            master, pins = design.instances[driver[1]]
            for pin, value in pins.items():
                if value is not None and directions[master].get(pin) != "output":
                    pending.append(connectivity.find(design.bits(value)[0]))
        else:
            sources.add(("pin", driver[1], driver[2]))

    # Name the cone's nets
    cone_nets = {}
    for gate in sorted(gates):
        cone_nets[connectivity.output_net(gate)] = f"eco1_net_{len(cone_nets)}"

    def reference(net):
        if net in cone_nets:
            return ["cone", cone_nets[net]]
        driver = connectivity.driver[net]
        if driver[0] == "port":
            return ["port", driver[1]]
        return ["pin", driver[1], driver[2]]

    # Write the cones as Tcl lists
    with open(options.out, "w") as handle:
        handle.write(f"# Generated by eco/eco1_cones.py from {options.netlist}\n")
        handle.write(f"set eco_changed_ports {{{' '.join(options.changed)}}}\n")
        handle.write("set eco_gates {\n")
        for index, gate in enumerate(sorted(gates)):
            master, pins = design.instances[gate]
            connections = []
            for pin, value in sorted(pins.items()):
                if value is None:
                    continue
                net = connectivity.find(design.bits(value)[0])
                if directions[master].get(pin) == "output":
                    connections.append(f"{{{pin} {{cone {cone_nets[net]}}}}}")
                else:
                    connections.append(f"{{{pin} {{{' '.join(reference(net))}}}}}")
            handle.write(f"  {{eco1_cell_{index} {master} {{{' '.join(connections)}}} {{{gate}}}}}\n")
        handle.write("}\n")
        handle.write("set eco_endpoints {\n")
        for endpoint in sorted(endpoints):
            target = f"port {{{endpoint[1]}}}" if endpoint[0] == "port" else f"pin {{{endpoint[1]}}} {endpoint[2]}"
            handle.write(f"  {{{{{target}}} {{{' '.join(reference(endpoint_net(endpoint)))}}}}}\n")
        handle.write("}\n")

    flops = sorted({endpoint[1] for endpoint in endpoints if endpoint[0] == "pin"})
    print(f"eco: {len(endpoints)} endpoints ({len(flops)} cells), {len(gates)} cone gates, {len(sources)} cone sources")
    for endpoint in sorted(endpoints):
        print(f"eco: endpoint {'/'.join(endpoint[1:])}")
    print(f"eco: wrote {options.out}")


if __name__ == "__main__":
    main()
