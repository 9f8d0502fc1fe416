"""Reader for the flat gate-level Verilog that flow/synth.tcl writes."""

import re

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}

_instance = re.compile(r"^\s+(\w+)\s+(\\\S+|\w+)\s+\((.*?)\);", re.S | re.M)
_pin = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
_port = re.compile(r"^\s+(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);", re.M)
_assign = re.compile(r"^\s+assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)


def net_name(text):
    """A net as written in a pin connection, without the escape and its closing space."""
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


class Netlist:
    def __init__(self, path):
        with open(path) as source:
            text = source.read()
        if _assign.search(text):
            raise ValueError(f"{path}: assign statements are not handled")
        self.cells = {}
        self.driver = {}
        self.loads = {}
        for cell, name, body in _instance.findall(text):
            if cell == "module":
                continue
            pins = {pin: net_name(net) for pin, net in _pin.findall(body)}
            name = net_name(name)
            self.cells[name] = (cell, pins)
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    if net in self.driver:
                        raise ValueError(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.ports = {}
        for direction, high, low, name in _port.findall(text):
            if high:
                for bit in range(int(low), int(high) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
            else:
                self.ports[name] = direction
        for net in list(self.driver) + list(self.loads):
            if "'" in net:
                raise ValueError(f"{path}: constant {net} on a pin is not handled")

    def is_flop(self, name):
        return self.cells[name][0].startswith(("DFF", "SDF"))

    def is_buffer(self, name):
        return self.cells[name][0].startswith("BUF")

    def through_buffers(self, net):
        """The net that a chain of buffers repeats."""
        while net in self.driver and self.is_buffer(self.driver[net][0]):
            net = self.cells[self.driver[net][0]][1]["A"]
        return net

    def cone(self, roots):
        """Combinational cells behind the D pins of the registers in roots, buffers left out, and
        the registers and ports where the cone starts."""
        cells, starts, seen = set(), set(), set()
        pending = [self.cells[root][1]["D"] for root in roots]
        while pending:
            net = self.through_buffers(pending.pop())
            if net in seen:
                continue
            seen.add(net)
            if net not in self.driver:
                if self.ports.get(net) != "input":
                    raise ValueError(f"net {net} in the cone has no driver")
                starts.add(("port", net))
                continue
            name, pin = self.driver[net]
            if self.is_flop(name):
                starts.add((name, pin))
                continue
            if self.cells[name][0].startswith("TIE"):
                raise ValueError(f"tie cell {name} in the cone is not handled")
            cells.add(name)
            pending += [net for pin, net in self.cells[name][1].items() if pin not in OUTPUT_PINS]
        return cells, starts
