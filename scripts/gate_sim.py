"""Netlist reader and ASAP7 cell views for the Icarus runs of the scan and four-state checks."""

import os
import re
import subprocess
import sys
import time

KIT_FILES = [
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
]
FLAVOUR = re.compile(r"^(\w+_ASAP7_75t_)(L|R|SL)$")

# Every cell model is zero-delay, so a clock that passes buffers reaches its flops some
# delta cycles after an unbuffered one, and those flops would take the new data. The
# flip-flop outputs therefore get 100 ps, far above any zero-time skew and far below the
# 1 ns core_clk period. Clock gates get no delay because their output is a clock.
FLOP_DELAY_NS = 0.1
# name of the kit's own sequential models in simulation (simulation_kit_files)
KIT_SUFFIX = "_kit"


class CheckError(Exception):
    pass


# Netlist reader

TOKEN = re.compile(
    r"(?P<space>\s+|//[^\n]*|/\*.*?\*/)"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<const>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)"
    r"|(?P<number>\d+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<punct>[()\[\]{}.,;:=])",
    re.S,
)


def tokens(text):
    found = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        kind = match.lastgroup
        if kind != "space":
            found.append((kind, match.group(), match.start(), match.end()))
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise CheckError(f"netlist line {line}: cannot read {text[position:position + 40]!r}")
    return found


class Netlist:
    """A flat structural netlist as bit-level nets, instances and pins."""

    def __init__(self, path):
        self.path = path
        with open(path) as file:
            self.text = file.read()
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = {}
        self._tokens = tokens(self.text)
        self._index = 0
        self._parse()

    # token helpers
    def _peek(self):
        if self._index >= len(self._tokens):
            raise CheckError(f"{self.path}: ends inside a statement")
        return self._tokens[self._index]

    def _next(self):
        token = self._peek()
        self._index += 1
        return token

    def _expect(self, value):
        token = self._next()
        if token[1] != value:
            raise CheckError(f"{self.path} line {self._line(token)}: expected '{value}', found '{token[1]}'")
        return token

    def _line(self, token):
        return self.text.count("\n", 0, token[2]) + 1

    def _identifier(self):
        kind, value, start, _ = self._next()
        if kind == "escaped":
            return value[1:]
        if kind == "name":
            return value
        raise CheckError(f"{self.path} line {self.text.count(chr(10), 0, start) + 1}: expected a name, found '{value}'")

    def _range(self):
        if self._peek()[1] != "[":
            return None
        self._next()
        high = int(self._next()[1])
        self._expect(":")
        low = int(self._next()[1])
        self._expect("]")
        return high, low

    # statements
    def _parse(self):
        modules = 0
        while self._index < len(self._tokens):
            keyword = self._peek()[1]
            if keyword == "module":
                modules += 1
                if modules > 1:
                    raise CheckError(f"{self.path}: more than one module, a flat netlist is expected")
                self._next()
                self.top = self._identifier()
                self._expect("(")
                while self._next()[1] != ")":
                    pass
                self._expect(";")
            elif keyword in ("input", "output", "inout", "wire"):
                self._next()
                bus = self._range()
                while True:
                    name = self._identifier()
                    if keyword != "wire":
                        self.ports[name] = keyword
                    if bus:
                        self.ranges[name] = bus
                    if self._next()[1] == ";":
                        break
            elif keyword == "assign":
                self._next()
                left = self._expression()
                self._expect("=")
                right = self._expression()
                self._expect(";")
                if len(left) != len(right):
                    raise CheckError(f"{self.path}: assign of {len(right)} bits to {len(left)}")
                for target, source in zip(left, right):
                    self.aliases[target] = source
            elif keyword == "endmodule":
                self._next()
            else:
                self._instance()
        if modules != 1:
            raise CheckError(f"{self.path}: no module")

    def _instance(self):
        master_token = self._peek()
        master = self._identifier()
        name = self._identifier()
        self._expect("(")
        pins = {}
        spans = {}
        if self._peek()[1] != ")":
            while True:
                self._expect(".")
                pin = self._identifier()
                self._expect("(")
                start = self._peek()[2]
                bits = self._expression() if self._peek()[1] != ")" else []
                end = self._peek()[2]
                self._expect(")")
                pins[pin] = bits
                spans[pin] = (start, end)
                if self._next()[1] == ")":
                    break
        else:
            self._next()
        self._expect(";")
        if name in self.instances:
            raise CheckError(f"{self.path} line {self._line(master_token)}: instance {name} appears twice")
        self.instances[name] = {"master": master, "pins": pins, "spans": spans}

    def _expression(self):
        token = self._peek()
        if token[1] == "{":
            self._next()
            bits = []
            while True:
                bits += self._expression()
                if self._next()[1] == "}":
                    return bits
        if token[0] == "const":
            self._next()
            return self._constant(token[1])
        name = self._identifier()
        if self._peek()[1] == "[":
            self._next()
            high = int(self._next()[1])
            low = high
            if self._peek()[1] == ":":
                self._next()
                low = int(self._next()[1])
            self._expect("]")
            return self._bits(name, high, low)
        if name in self.ranges:
            return self._bits(name, *self.ranges[name])
        return [name]

    @staticmethod
    def _bits(name, high, low):
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def _constant(self, text):
        width, value = text.split("'")
        base = value.lstrip("sS")[0].lower()
        digits = value.lstrip("sS")[1:].replace("_", "")
        if base != "b":
            if any(c in "xXzZ?" for c in digits):
                raise CheckError(f"{self.path}: constant {text} is not binary")
            digits = bin(int(digits, {"o": 8, "d": 10, "h": 16}[base]))[2:]
        size = int(width) if width else len(digits)
        digits = digits.rjust(size, "0")[-size:]
        return [f"1'b{digit}" for digit in digits]

    def masters(self):
        return sorted({instance["master"] for instance in self.instances.values()})

    def port_bits(self, direction):
        bits = []
        for name, kind in self.ports.items():
            if kind == direction:
                bits += self._bits(name, *self.ranges[name]) if name in self.ranges else [name]
        return bits


# Cell views

def kit_folder():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set, so the ASAP7 cell models cannot be found")
    folder = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")
    missing = [name for name in KIT_FILES if not os.path.isfile(os.path.join(folder, name))]
    if missing:
        raise CheckError(f"ASAP7 cell models missing in {folder}: {', '.join(missing)}")
    return folder


def kit_files():
    folder = kit_folder()
    return [os.path.join(folder, name) for name in KIT_FILES]


def read_modules(paths):
    """Port names and directions of every module in some Verilog files."""
    modules = {}
    for path in paths:
        with open(path) as file:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", file.read(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(\(([^)]*)\))?\s*;(.*?)\bendmodule", text, re.S):
            name, body = match.group(1), match.group(4)
            order = [port.strip() for port in (match.group(3) or "").split(",") if port.strip()]
            directions = {}
            for declaration in re.finditer(r"\b(input|output|inout)\b([^;]*);", body):
                for port in re.sub(r"\[[^\]]*\]|\b(reg|wire)\b", "", declaration.group(2)).split(","):
                    directions[port.strip()] = declaration.group(1)
            if set(order) != set(directions):
                raise CheckError(f"{path}: ports of {name} do not match their declarations")
            modules[name] = (order, directions)
    return modules


def is_sequential(master):
    return re.match(r"^(DFF|SDF|DHL|DLL|ASYNC)", master) is not None


def write_cell_views(masters, path, models):
    """Modules for the LVT and SLVT masters in use, and for every flip-flop and latch in use, each
    running the RVT model of the kit.

    A sequential cell, RVT too, gets the race delay on its outputs: its module runs the kit's
    RVT model under the name that simulation_kit_files gives it (NAME_kit). Returns the port
    directions of every master in use, for the netlist's own tracing.
    """
    lines = ["// Generated by scripts/gate_sim.py from the ASAP7 RVT cell models", "`timescale 1ns/1ps", ""]
    directions = {}
    for master in masters:
        delayed = is_sequential(master)
        if master in models and not (delayed and FLAVOUR.match(master)):
            directions[master] = models[master][1]
            continue
        match = FLAVOUR.match(master)
        if not match:
            raise CheckError(f"no simulation model for {master}")
        model = match.group(1) + "R"
        if model not in models:
            raise CheckError(f"no ASAP7 model for {master} ({model} is not in the kit)")
        order, kinds = models[model]
        directions[master] = kinds
        lines.append(f"module {master} ({', '.join(order)});")
        for port in order:
            lines.append(f"  {kinds[port]} {port};")
        connections = []
        for port in order:
            if delayed and kinds[port] == "output":
                lines.append(f"  wire {port}_model;")
                lines.append(f"  assign #{FLOP_DELAY_NS} {port} = {port}_model;")
                connections.append(f".{port}({port}_model)")
            else:
                connections.append(f".{port}({port})")
        if order:
            lines.append(f"  {model + KIT_SUFFIX if delayed else model} model ({', '.join(connections)});")
        lines.append("endmodule")
        lines.append("")

    with open(path, "w") as file:
        file.write("\n".join(lines))
    return directions


def simulation_kit_files(work):
    """The kit's models as a simulation reads them: the sequential cells of the RVT models are
    renamed NAME_kit in a copy under WORK, so that write_cell_views can give every flip-flop and
    latch in use, RVT ones too, a module of its own with the race delay."""
    files = []
    renamed = 0
    for path in kit_files():
        if "_SEQ_" not in os.path.basename(path):
            files.append(path)
            continue
        with open(path) as file:
            text = file.read()
        names = [name for name in re.findall(r"\bmodule\s+(\w+)", text) if is_sequential(name)]
        if not names:
            raise CheckError(f"{path}: no sequential cell found")
        pattern = re.compile(r"\b(" + "|".join(re.escape(name) for name in names) + r")\b")
        text = pattern.sub(lambda match: match.group(1) + KIT_SUFFIX, text)
        copy = os.path.join(work, "kit_" + os.path.basename(path))
        with open(copy, "w") as file:
            file.write(f"// Generated by scripts/gate_sim.py: {path} with its sequential cells renamed NAME{KIT_SUFFIX}\n")
            file.write(text)
        files.append(copy)
        renamed += len(names)
    if not renamed:
        raise CheckError("no sequential cell models in the kit's files")
    return files


# Icarus

def compile_bench(sources, top, work, accepted=(), timeout=600):
    """Compiles one bench with Icarus; returns the image and the compile time.

    Every compiler message must match one of the accepted patterns.
    """
    image = os.path.join(work, f"{top}.vvp")
    log_path = os.path.join(work, "compile.log")
    command = ["iverilog", "-g2012", "-o", image, "-s", top] + list(sources)
    started = time.monotonic()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except FileNotFoundError:
            raise CheckError("iverilog is not installed")
        except subprocess.TimeoutExpired:
            raise CheckError(f"iverilog ran past {timeout} s, see {log_path}")
    if result.returncode != 0:
        raise CheckError(f"iverilog exited with {result.returncode}:\n{tail(log_path)}")
    with open(log_path) as log:
        for line in log.read().splitlines():
            if not any(re.search(pattern, line) for pattern in accepted):
                raise CheckError(f"unexpected message from iverilog: {line}")
    return image, time.monotonic() - started


def simulate(image, runs, work, timeout=900):
    """Runs an image once for each set of plus arguments, side by side.

    Returns the output of every run and the wall time.
    """
    started = time.monotonic()
    processes = []
    for number, plusargs in enumerate(runs):
        log_path = os.path.join(work, f"simulation_{number}.log")
        log = open(log_path, "w")
        try:
            process = subprocess.Popen(["vvp", "-n", image] + list(plusargs), stdout=log, stderr=subprocess.STDOUT)
        except FileNotFoundError:
            raise CheckError("vvp is not installed")
        processes.append((process, log, log_path))
    outputs = []
    problems = []
    for process, log, log_path in processes:
        try:
            remaining = max(1.0, timeout - (time.monotonic() - started))
            status = process.wait(timeout=remaining)
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            status = None
        log.close()
        if status is None:
            problems.append(f"vvp ran past {timeout} s, see {log_path}")
        elif status != 0:
            problems.append(f"vvp exited with {status}:\n{tail(log_path)}")
        with open(log_path) as file:
            outputs.append(file.read())
    if problems:
        raise CheckError("\n".join(problems))
    return outputs, time.monotonic() - started


def tail(path, count=15):
    with open(path) as file:
        return "".join(file.readlines()[-count:])


def finish(report, lines, verdict, status):
    """Writes the report with its verdict line, prints it and exits with the status."""
    lines = lines + ["", verdict]
    os.makedirs(os.path.dirname(os.path.abspath(report)), exist_ok=True)
    with open(report, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(status)
