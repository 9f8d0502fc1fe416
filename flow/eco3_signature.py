"""Simulation signatures of nets, for matching the logic of two netlists by function.

Each register output and input port gets the same random word of BITS bits in both netlists, and
every net the word that its cells' Liberty functions give. Two nets with equal words compute the
same function of the registers and ports but for a chance of about (1 - p) ** BITS, where p is
the share of input states in which they differ; the ECO's equivalence check proves the result.
"""

import gzip
import random
import re

BITS = 16384
MASK = (1 << BITS) - 1

_cell = re.compile(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)")
_pin = re.compile(r"^\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)")
_function = re.compile(r"^\s*function\s*:\s*\"([^\"]*)\"")


def read_functions(paths):
    """{master: {output pin: function text}} from Liberty files, gzipped or not."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as source:
            for line in source:
                match = _cell.match(line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = _pin.match(line)
                if match:
                    pin = match.group(1)
                    continue
                match = _function.match(line)
                if match and cell is not None and pin is not None:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    return functions


def _tokens(text):
    return re.findall(r"[A-Za-z_][\w]*|[!()*+^&|']|[01]", text)


def compile_function(text):
    """A function of a dict of input words, from a Liberty function (!, ', *, &, space, +, |, ^)."""
    tokens = _tokens(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            inner = primary()
            node = lambda env, inner=inner: inner(env) ^ MASK
        elif token == "(":
            node = expression()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
        elif token == "0":
            node = lambda env: 0
        elif token == "1":
            node = lambda env: MASK
        else:
            node = lambda env, name=token: env[name]
        while peek() == "'":
            take()
            node = lambda env, inner=node: inner(env) ^ MASK
        return node

    def xor_term():
        node = primary()
        while peek() == "^":
            take()
            right = primary()
            node = lambda env, left=node, right=right: left(env) ^ right(env)
        return node

    def and_term():
        node = xor_term()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            right = xor_term()
            node = lambda env, left=node, right=right: left(env) & right(env)
        return node

    def expression():
        node = and_term()
        while peek() in ("+", "|"):
            take()
            right = and_term()
            node = lambda env, left=node, right=right: left(env) | right(env)
        return node

    result = expression()
    if position != len(tokens):
        raise ValueError(f"function {text} not read to its end")
    return result


class Functions:
    def __init__(self, liberty_paths):
        self.text = read_functions(liberty_paths)
        self.compiled = {}

    def output(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            if master.startswith("TIELO"):
                self.compiled[key] = lambda env: 0
            elif master.startswith("TIEHI"):
                self.compiled[key] = lambda env: MASK
            elif master in self.text and pin in self.text[master]:
                self.compiled[key] = compile_function(self.text[master][pin])
            else:
                raise KeyError(f"no Liberty function for {master}/{pin}")
        return self.compiled[key]


class Leaves:
    """The same random word for a register output or port of the same name in both netlists."""

    def __init__(self, seed=3):
        self.seed = seed
        self.words = {}

    def word(self, name):
        if name not in self.words:
            self.words[name] = random.Random(f"{self.seed}:{name}").getrandbits(BITS)
        return self.words[name]
