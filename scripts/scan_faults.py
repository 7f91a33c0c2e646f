#!/usr/bin/env python3
# ============================================================================
# scan_faults.py
# Stuck-at fault simulation of the scan patterns of a placed netlist
# ============================================================================

import argparse
import gzip
import os
import re
import shutil
import subprocess
import sys
import time
from collections import defaultdict, deque
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "asap7"
LIB_DIR = PLATFORM / "lib" / "NLDM"
LEF_DIR = PLATFORM / "lef"
CORE_SOURCE = Path(__file__).resolve().parent / "scan_faults_core.cpp"
CASES = ROOT / "tests" / "cases" / "scan_faults"
VT_FLAVOURS = ("RVT", "LVT", "SLVT")
# Taps carry no logic (as PHYSICAL_CELLS in flow/platform.mk).
PHYSICAL_CELLS = ("TAPCELL_ASAP7_75t_R", "TAPCELL_ASAP7_75t_L", "TAPCELL_ASAP7_75t_SL")
BLOCK = 64


class Failure(Exception):
    """A reason to fail the run: printed, and the exit status is 1."""


def typical_libs():
    files = []
    for vt in VT_FLAVOURS:
        files += [LIB_DIR / f"asap7sc7p5t_AO_{vt}_TT_nldm_211120.lib.gz",
                  LIB_DIR / f"asap7sc7p5t_INVBUF_{vt}_TT_nldm_220122.lib.gz",
                  LIB_DIR / f"asap7sc7p5t_OA_{vt}_TT_nldm_211120.lib.gz",
                  LIB_DIR / f"asap7sc7p5t_SIMPLE_{vt}_TT_nldm_211120.lib.gz",
                  LIB_DIR / f"asap7sc7p5t_SEQ_{vt}_TT_nldm_220123.lib"]
    return files


def read_text(path):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"missing file {path}")
    data = path.read_bytes()
    if path.suffix == ".gz":
        data = gzip.decompress(data)
    return data.decode("utf-8", errors="replace")


# ============================================================================
# Liberty: cell functions
# ============================================================================
LIB_ITEM = re.compile(
    r'\b(cell|pin|pg_pin|bus|bundle|ff|latch|ff_bank|latch_bank|statetable|test_cell)\s*\(([^)]*)\)\s*\{'
    r'|\b(direction|function|next_state|clocked_on|clocked_on_also|state_function|internal_node'
    r'|clock_gate_enable_pin|clock_gate_test_pin|clock_gate_clock_pin|clock_gate_out_pin'
    r'|clock_gating_integrated_cell|table|clear|preset|enable|data_in)\s*:\s*("(?:[^"\\]|\\.)*"|[^;\n]*)\s*;', re.S)


class LibCell:
    def __init__(self, name, source):
        self.name = name
        self.source = source
        self.attrs = {}
        self.pins = {}          # name -> attributes
        self.groups = []        # (kind, args, attributes) of ff, latch, statetable, ...

    def __repr__(self):
        return f"LibCell({self.name})"


def parse_liberty(paths):
    cells = {}
    for path in paths:
        text = read_text(path)
        cell = None
        group = None
        for match in LIB_ITEM.finditer(text):
            if match.group(1):
                kind, args = match.group(1), match.group(2).strip().strip('"')
                if kind == "cell":
                    cell = LibCell(args, str(path))
                    if args not in cells:
                        cells[args] = cell
                    group = cell.attrs
                elif cell is None:
                    continue
                elif kind in ("pin", "pg_pin"):
                    group = {"_kind": kind}
                    if kind == "pin":
                        cell.pins[args] = group
                else:
                    group = {"_kind": kind, "_args": args}
                    cell.groups.append(group)
            elif group is not None:
                value = match.group(4).strip()
                if value.startswith('"'):
                    value = value[1:-1]
                group[match.group(3)] = value.replace("\\\n", " ").replace("\\", "")
    return cells


# Boolean expressions of the Liberty format: ! and ' (not), ^ (xor), * & or
# a space (and), + | (or), parentheses, 0 and 1.
EXPR_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]\.]*|[01]|[!'^*&+|()])")


def parse_expr(text):
    tokens = []
    pos = 0
    text = text.strip()
    while pos < len(text):
        match = EXPR_TOKEN.match(text, pos)
        if not match:
            raise Failure(f"cannot read Liberty function {text!r}")
        tokens.append(match.group(1))
        pos = match.end()
        while pos < len(text) and text[pos].isspace():
            pos += 1
    at = [0]

    def peek():
        return tokens[at[0]] if at[0] < len(tokens) else None

    def take():
        at[0] += 1
        return tokens[at[0] - 1]

    def primary():
        token = peek()
        if token is None:
            raise Failure(f"Liberty function ends early: {text!r}")
        if token == "!":
            take()
            return ("not", primary())
        if token == "(":
            take()
            node = expr_or()
            if take() != ")":
                raise Failure(f"unbalanced Liberty function {text!r}")
        elif token in ("0", "1"):
            take()
            node = ("const", int(token))
        elif re.match(r"[A-Za-z_]", token):
            take()
            node = ("var", token)
        else:
            raise Failure(f"unexpected {token!r} in Liberty function {text!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def expr_xor():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def expr_and():
        node = expr_xor()
        while True:
            token = peek()
            if token in ("*", "&"):
                take()
                node = ("and", node, expr_xor())
            elif token is not None and (token in ("!", "(", "0", "1") or re.match(r"[A-Za-z_]", token)):
                node = ("and", node, expr_xor())
            else:
                return node

    def expr_or():
        node = expr_and()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, expr_and())
        return node

    tree = expr_or()
    if at[0] != len(tokens):
        raise Failure(f"cannot read Liberty function {text!r}")
    return tree


def expr_vars(tree, into=None):
    into = set() if into is None else into
    if tree[0] == "var":
        into.add(tree[1])
    for child in tree[1:]:
        if isinstance(child, tuple):
            expr_vars(child, into)
    return into


def expr_code(tree, index):
    """Postfix code for the core: 0 const0, 1 const1, 2 not, 3 and, 4 or,
    5 xor, 8+k input k."""
    kind = tree[0]
    if kind == "const":
        return [tree[1]]
    if kind == "var":
        if tree[1] not in index:
            raise Failure(f"Liberty function names unknown pin {tree[1]}")
        return [8 + index[tree[1]]]
    if kind == "not":
        return expr_code(tree[1], index) + [2]
    op = {"and": 3, "or": 4, "xor": 5}[kind]
    return expr_code(tree[1], index) + expr_code(tree[2], index) + [op]


def expr_eval(tree, values):
    kind = tree[0]
    if kind == "const":
        return tree[1]
    if kind == "var":
        return values[tree[1]]
    if kind == "not":
        return 1 - expr_eval(tree[1], values)
    a, b = expr_eval(tree[1], values), expr_eval(tree[2], values)
    return {"and": a & b, "or": a | b, "xor": a ^ b}[kind]


class CellModel:
    """kind: comb, flop or icg. inputs/outputs: pin names in order."""

    def __init__(self, name, kind):
        self.name = name
        self.kind = kind
        self.inputs = []
        self.outputs = []
        self.funcs = {}        # output -> expression tree over inputs
        self.clock = None      # flop or clock gate clock pin
        self.negedge = False
        self.next_state = None
        self.out_inv = {}      # flop output -> 0 state, 1 complement
        self.enable = self.test = self.gclk = None
        self.asynchronous = []


def model_cell(lib):
    """Turns a Liberty cell into a simulation model, or raises Failure with
    what is not supported."""
    name = lib.name
    pins = lib.pins
    inputs = [pin for pin, attrs in pins.items() if attrs.get("direction") == "input"]
    outputs = [pin for pin, attrs in pins.items() if attrs.get("direction") == "output"]
    others = [pin for pin, attrs in pins.items() if attrs.get("direction") not in ("input", "output", "internal")]
    if others:
        raise Failure(f"cell {name}: pins {others} are neither inputs nor outputs")
    kinds = [group["_kind"] for group in lib.groups]
    if "bus" in kinds or "bundle" in kinds or "test_cell" in kinds:
        raise Failure(f"cell {name}: bus, bundle or test_cell groups are not supported")

    if "clock_gating_integrated_cell" in lib.attrs:
        style = lib.attrs["clock_gating_integrated_cell"]
        if not style.startswith("latch_posedge"):
            raise Failure(f"clock gate {name}: style {style} is not supported")
        model = CellModel(name, "icg")

        def flagged(attr):
            found = [pin for pin, attrs in pins.items() if attrs.get(attr) == "true"]
            if len(found) != 1:
                raise Failure(f"clock gate {name}: {attr} on {len(found)} pins")
            return found[0]
        model.enable = flagged("clock_gate_enable_pin")
        model.test = flagged("clock_gate_test_pin")
        model.clock = flagged("clock_gate_clock_pin")
        model.gclk = flagged("clock_gate_out_pin")
        model.inputs = [model.clock, model.enable, model.test]
        model.outputs = [model.gclk]
        if sorted(inputs) != sorted(model.inputs) or outputs != [model.gclk]:
            raise Failure(f"clock gate {name}: pins {inputs} {outputs} are not the expected four")
        tables = [group for group in lib.groups if group["_kind"] == "statetable"]
        if len(tables) != 1:
            raise Failure(f"clock gate {name}: expected one statetable")
        columns = [word.strip() for word in tables[0]["_args"].replace('"', "").split(",")]
        inputs_of_table = columns[0].split()
        state = columns[1].strip()
        if sorted(inputs_of_table) != sorted(model.inputs):
            raise Failure(f"clock gate {name}: statetable inputs {inputs_of_table}")
        # Each row: inputs : current state : next state. While the clock is
        # low the latch must take ENA | SE; while it is high it must hold.
        for row in tables[0]["table"].split(","):
            parts = [part.split() for part in row.split(":")]
            if len(parts) != 3 or len(parts[0]) != len(inputs_of_table):
                raise Failure(f"clock gate {name}: cannot read statetable row {row!r}")
            values = dict(zip(inputs_of_table, parts[0]))
            result = parts[2][0]
            if values[model.clock] == "H":
                ok = result == "N"
            else:
                if values[model.enable] == "-" or values[model.test] == "-":
                    ok = False
                else:
                    expected = "H" if "H" in (values[model.enable], values[model.test]) else "L"
                    ok = result == expected
            if not ok:
                raise Failure(f"clock gate {name}: statetable row {row!r} is not latch = ENA | SE "
                              "while the clock is low")
        function = pins[model.gclk].get("state_function") or pins[model.gclk].get("function")
        tree = parse_expr(function or "")
        if tree[0] != "and" or {tree[1][0], tree[2][0]} != {"var"} or \
                {tree[1][1], tree[2][1]} != {model.clock, state}:
            raise Failure(f"clock gate {name}: {model.gclk} = {function} is not clock & latch")
        return model

    ffs = [group for group in lib.groups if group["_kind"] == "ff"]
    if any(kind in ("latch", "ff_bank", "latch_bank", "statetable") for kind in kinds):
        raise Failure(f"cell {name}: latches and state tables are not supported")
    if ffs:
        if len(ffs) != 1:
            raise Failure(f"cell {name}: more than one ff group")
        ff = ffs[0]
        if "clocked_on_also" in ff:
            raise Failure(f"flop {name}: clocked_on_also is not supported")
        # Asynchronous clear or preset: only allowed on flops outside the
        # chains, whose outputs are X in the model anyway (checked later).
        asynchronous = [attr for attr in ("clear", "preset") if attr in ff]
        variables = [word.strip() for word in ff["_args"].split(",")]
        if len(variables) != 2:
            raise Failure(f"flop {name}: ff group ({ff['_args']})")
        clock_tree = parse_expr(ff.get("clocked_on", ""))
        model = CellModel(name, "flop")
        if clock_tree[0] == "var":
            model.clock = clock_tree[1]
        elif clock_tree[0] == "not" and clock_tree[1][0] == "var":
            model.clock, model.negedge = clock_tree[1][1], True
        else:
            raise Failure(f"flop {name}: clocked_on {ff.get('clocked_on')}")
        model.state_var = variables[0]
        model.asynchronous = asynchronous
        model.inputs = [pin for pin in inputs if pin != model.clock]
        model.next_state = parse_expr(ff.get("next_state", ""))
        if not expr_vars(model.next_state) <= set(model.inputs):
            raise Failure(f"flop {name}: next_state names pins that are not data inputs")
        model.outputs = outputs
        for pin in outputs:
            tree = parse_expr(pins[pin].get("function", ""))
            inverted = 0
            while tree[0] == "not":
                inverted ^= 1
                tree = tree[1]
            if tree[0] != "var" or tree[1] not in variables:
                raise Failure(f"flop {name}: output {pin} = {pins[pin].get('function')}")
            model.out_inv[pin] = inverted ^ (tree[1] == variables[1])
        return model

    model = CellModel(name, "comb")
    model.inputs = inputs
    model.outputs = outputs
    if not outputs:
        raise Failure(f"cell {name} has no outputs")
    for pin in outputs:
        if "function" not in pins[pin]:
            raise Failure(f"cell {name}: output {pin} has no function")
        tree = parse_expr(pins[pin]["function"])
        if not expr_vars(tree) <= set(inputs):
            raise Failure(f"cell {name}: output {pin} names pins that are not inputs")
        model.funcs[pin] = tree
    return model


# ============================================================================
# LEF: black boxes
# ============================================================================
def parse_lef_macros(paths):
    macros = {}
    for path in paths:
        macro = pin = None
        for line in read_text(path).splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = {"class": "", "pins": {}, "file": str(path)}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(words[1:])
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
                macro["pins"][pin] = "INPUT"
            elif words[0] == "DIRECTION" and pin is not None:
                macro["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] == pin:
                pin = None
    return macros


def lef_port_bits(macro):
    """Pin base name -> list of (bit name, direction), most significant first."""
    buses = defaultdict(list)
    for pin, direction in macro["pins"].items():
        match = re.match(r"(.+)\[(\d+)\]$", pin)
        if match:
            buses[match.group(1)].append((int(match.group(2)), pin, direction))
        else:
            buses[pin].append((None, pin, direction))
    result = {}
    for base, bits in buses.items():
        bits.sort(key=lambda item: -1 if item[0] is None else item[0], reverse=True)
        result[base] = [(name, direction) for _, name, direction in bits]
    return result


# ============================================================================
# Verilog: structural netlist
# ============================================================================
V_TOKEN = re.compile(
    r"(?P<ws>\s+)|(?P<lc>//[^\n]*)|(?P<bc>/\*.*?\*/)|(?P<attr>\(\*.*?\*\))"
    r"|(?P<esc>\\\S+)|(?P<num>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<id>[A-Za-z_][A-Za-z0-9_$]*)|(?P<p>[(),;.\[\]{}:=#])", re.S)


class Module:
    def __init__(self, name, path, line):
        self.name = name
        self.path = path
        self.line = line
        self.ports = []
        self.decls = {}          # name -> (direction or wire, msb, lsb) or (dir, None, None)
        self.instances = []      # (type, name, {pin: [bits] or None}, line)
        self.assigns = []        # ([lhs bits], [rhs bits], line)


class VerilogParser:
    def __init__(self, path):
        self.path = str(path)
        text = read_text(path)
        self.text = text
        self.newlines = [m.start() for m in re.finditer("\n", text)]
        tokens = []
        pos = 0
        for match in V_TOKEN.finditer(text):
            if match.start() != pos:
                self.error(pos, f"cannot read {text[pos:match.start()][:40]!r}")
            pos = match.end()
            kind = match.lastgroup
            if kind in ("ws", "lc", "bc", "attr"):
                continue
            tokens.append((kind, match.group(), match.start()))
        if pos != len(text):
            self.error(pos, f"cannot read {text[pos:pos + 40]!r}")
        self.tokens = tokens
        self.at = 0
        self.lines_read = text.count("\n") + (0 if text.endswith("\n") else 1)

    def line_of(self, pos):
        import bisect
        return bisect.bisect_left(self.newlines, pos) + 1

    def error(self, pos, message):
        raise Failure(f"{self.path}:{self.line_of(pos)}: {message}")

    def peek(self, offset=0):
        index = self.at + offset
        return self.tokens[index] if index < len(self.tokens) else ("eof", "", len(self.text))

    def take(self, value=None, kind=None):
        token = self.peek()
        if token[0] == "eof":
            self.error(token[2], "file ends inside a statement")
        if value is not None and token[1] != value:
            self.error(token[2], f"expected {value!r}, found {token[1]!r}")
        if kind is not None and token[0] not in kind:
            self.error(token[2], f"expected a name, found {token[1]!r}")
        self.at += 1
        return token

    def name(self):
        kind, value, _ = self.take(kind=("id", "esc"))
        return value[1:] if kind == "esc" else value

    def number(self):
        kind, value, pos = self.take(kind=("num",))
        if not value.isdigit():
            self.error(pos, f"expected a plain number, found {value}")
        return int(value)

    def parse(self):
        modules = {}
        while self.peek()[0] != "eof":
            token = self.take("module")
            module = Module(self.name(), self.path, self.line_of(token[2]))
            if self.peek()[1] == "#":
                self.error(self.peek()[2], "module parameters are not supported")
            if self.peek()[1] == "(":
                self.take("(")
                while self.peek()[1] != ")":
                    if self.peek()[1] in ("input", "output", "inout"):
                        self.error(self.peek()[2], "ANSI port declarations are not supported")
                    module.ports.append(self.name())
                    if self.peek()[1] == ",":
                        self.take(",")
                self.take(")")
            self.take(";")
            self.body(module)
            if module.name in modules:
                self.error(token[2], f"module {module.name} defined twice")
            modules[module.name] = module
        return modules

    def body(self, module):
        while True:
            kind, value, pos = self.peek()
            if kind == "eof":
                self.error(pos, f"module {module.name} has no endmodule")
            if value == "endmodule" and kind == "id":
                self.take()
                return
            if kind == "id" and value in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif kind == "id" and value == "assign":
                self.assign(module)
            elif kind == "id" and value in ("reg", "tri", "supply0", "supply1", "parameter",
                                            "localparam", "always", "initial", "generate", "function",
                                            "task", "specify", "defparam", "genvar", "integer"):
                self.error(pos, f"{value} is not supported in a structural netlist")
            elif kind in ("id", "esc"):
                self.instance(module)
            else:
                self.error(pos, f"unexpected {value!r}")

    def declaration(self, module):
        direction = self.take()[1]
        if direction in ("input", "output", "inout") and self.peek()[1] == "wire":
            self.take()
        msb = lsb = None
        if self.peek()[1] == "[":
            self.take("[")
            msb = self.number()
            self.take(":")
            lsb = self.number()
            self.take("]")
        while True:
            token = self.peek()
            name = self.name()
            if direction == "inout":
                self.error(token[2], f"inout port {name} is not supported")
            old = module.decls.get(name)
            if old and old[0] != "wire" and direction == "wire":
                if (old[1], old[2]) != (msb, lsb):
                    self.error(token[2], f"{name} declared with two widths")
            else:
                module.decls[name] = (direction, msb, lsb)
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def assign(self, module):
        token = self.take("assign")
        while True:
            lhs = self.expression(module)
            self.take("=")
            rhs = self.expression(module)
            if len(lhs) != len(rhs):
                self.error(token[2], f"assign of {len(rhs)} bits to {len(lhs)} bits")
            module.assigns.append((lhs, rhs, self.line_of(token[2])))
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def instance(self, module):
        type_token = self.take()
        cell = type_token[1][1:] if type_token[0] == "esc" else type_token[1]
        if self.peek()[1] == "#":
            self.error(self.peek()[2], "instance parameters are not supported")
        name = self.name()
        self.take("(")
        conns = {}
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                self.error(self.peek()[2], "only named connections are supported")
            self.take(".")
            pin_token = self.peek()
            pin = self.name()
            self.take("(")
            if self.peek()[1] == ")":
                bits = None
            else:
                bits = self.expression(module)
            self.take(")")
            if pin in conns:
                self.error(pin_token[2], f"pin {pin} of {name} connected twice")
            conns[pin] = bits
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, conns, self.line_of(type_token[2])))

    def expression(self, module):
        kind, value, pos = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                if self.peek()[0] == "num" and self.peek(1)[1] == "{":
                    self.error(self.peek()[2], "replication is not supported")
                bits += self.expression(module)
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if kind == "num":
            self.take()
            return self.constant(value, pos)
        if kind not in ("id", "esc"):
            self.error(pos, f"unexpected {value!r} in a connection")
        self.take()
        if kind == "esc":
            base = value[1:]
            if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", base):
                base = value
        else:
            base = value
        decl = module.decls.get(base)
        if self.peek()[1] == "[":
            self.take("[")
            high = self.number()
            low = high
            if self.peek()[1] == ":":
                self.take(":")
                low = self.number()
            self.take("]")
            if decl is None or decl[1] is None:
                self.error(pos, f"bit select of {base}, which is not a declared vector")
            top, bottom = max(decl[1], decl[2]), min(decl[1], decl[2])
            if not (bottom <= high <= top and bottom <= low <= top):
                self.error(pos, f"{base}[{high}:{low}] out of range")
            step = -1 if high >= low else 1
            return [f"{base}[{i}]" for i in range(high, low + step, step)]
        if decl is not None and decl[1] is not None:
            step = -1 if decl[1] >= decl[2] else 1
            return [f"{base}[{i}]" for i in range(decl[1], decl[2] + step, step)]
        return [base]

    def constant(self, text, pos):
        if text.isdigit():
            self.error(pos, f"unsized constant {text} in a connection")
        width, rest = text.split("'", 1)
        rest = rest.lstrip("sS")
        radix, digits = rest[0].lower(), rest[1:].replace("_", "")
        if radix != "b":
            if any(c in "xXzZ?" for c in digits):
                self.error(pos, f"constant {text} is not supported")
            value = int(digits, {"o": 8, "d": 10, "h": 16}[radix])
            digits = bin(value)[2:]
        width = int(width) if width else 32
        digits = digits.rjust(width, "0")[-width:]
        return [{"0": "#0", "1": "#1"}.get(c, "#x") for c in digits]


def parse_netlists(paths):
    modules = {}
    lines = 0
    for path in paths:
        parser = VerilogParser(path)
        for name, module in parser.parse().items():
            if name in modules:
                raise Failure(f"module {name} defined in {modules[name].path} and {path}")
            modules[name] = module
        lines += parser.lines_read
    return modules, lines


def port_bits(module, port):
    decl = module.decls.get(port)
    if decl is None or decl[0] not in ("input", "output"):
        raise Failure(f"{module.path}: port {port} of {module.name} has no input or output declaration")
    if decl[1] is None:
        return [port], decl[0]
    step = -1 if decl[1] >= decl[2] else 1
    return [f"{port}[{i}]" for i in range(decl[1], decl[2] + step, step)], decl[0]


# ============================================================================
# Design: flattened cells and nets
# ============================================================================
class UnionFind:
    def __init__(self):
        self.parent = {}

    def find(self, key):
        parent = self.parent
        root = key
        while parent.get(root, root) != root:
            root = parent[root]
        while parent.get(key, key) != root:
            parent[key], key = root, parent[key]
        return root

    def union(self, a, b):
        ra, rb = self.find(a), self.find(b)
        if ra != rb:
            # Constants stay the representative of their set.
            if rb.startswith("#"):
                ra, rb = rb, ra
            self.parent[rb] = ra


class Instance:
    __slots__ = ("name", "cell", "conns", "where", "kind", "model", "index")

    def __init__(self, name, cell, conns, where):
        self.name = name
        self.cell = cell
        self.conns = conns   # pin -> [net keys] (None when left open)
        self.where = where
        self.kind = None
        self.model = None
        self.index = -1


def flatten(modules, top):
    if top not in modules:
        raise Failure(f"no module {top} in the netlists")
    instances = []
    aliases = UnionFind()
    top_module = modules[top]
    ports = []
    for port in top_module.ports:
        bits, direction = port_bits(top_module, port)
        ports += [(bit, direction) for bit in bits]

    def walk(module, prefix, portmap, depth):
        if depth > 20:
            raise Failure(f"hierarchy deeper than 20 levels at {prefix}")

        def key(bit):
            if bit.startswith("#"):
                return bit
            return portmap.get(bit, prefix + bit)
        for lhs, rhs, line in module.assigns:
            for a, b in zip(lhs, rhs):
                if a.startswith("#"):
                    raise Failure(f"{module.path}:{line}: assign to a constant")
                aliases.union(key(b), key(a))
        for cell, name, conns, line in module.instances:
            where = f"{module.path}:{line}"
            path = prefix + name
            if cell in modules:
                sub = modules[cell]
                submap = {}
                for port in sub.ports:
                    bits, _ = port_bits(sub, port)
                    outer = conns.get(port)
                    if outer is None:
                        continue
                    if len(outer) != len(bits):
                        raise Failure(f"{where}: port {port} of {cell} has {len(bits)} bits, "
                                      f"connected to {len(outer)}")
                    for inner, bit in zip(bits, outer):
                        submap[inner] = key(bit)
                unknown = set(conns) - set(sub.ports)
                if unknown:
                    raise Failure(f"{where}: {cell} has no ports {sorted(unknown)}")
                walk(sub, path + "/", submap, depth + 1)
            else:
                instances.append(Instance(path, cell, {pin: None if bits is None else [key(b) for b in bits]
                                                        for pin, bits in conns.items()}, where))
    walk(top_module, "", {bit: bit for bit, _ in ports}, 0)
    for inst in instances:
        for pin, bits in inst.conns.items():
            if bits is not None:
                inst.conns[pin] = [aliases.find(bit) for bit in bits]
    port_nets = [(aliases.find(bit), bit, direction) for bit, direction in ports]
    return instances, port_nets


def unescape_chain_name(name):
    return name.replace("\\", "")


def read_chains(path, block_chains):
    """Chains as lists of flop instance names, scan input first. Lines
    'chain N block INST BIT' take the names of chain BIT of the block's own
    record, under INST/."""
    chains = {}
    text = read_text(path)
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] != "chain" or len(words) < 4:
            raise Failure(f"{path}:{number}: cannot read chain record")
        index = int(words[1])
        if words[2] == "block":
            if len(words) != 5:
                raise Failure(f"{path}:{number}: cannot read block chain record")
            inst, bit = words[3], int(words[4])
            if inst not in block_chains:
                raise Failure(f"{path}:{number}: chain through block {inst}: give --block-chains "
                              f"for its module")
            sub = block_chains[inst]
            if bit not in sub:
                raise Failure(f"{path}:{number}: block {inst} has no chain {bit}")
            chains[index] = {"clock": sub[bit]["clock"], "flops": [f"{inst}/{name}" for name in sub[bit]["flops"]]}
        else:
            length = int(words[3])
            flops = [unescape_chain_name(word) for word in words[4:]]
            if len(flops) != length:
                raise Failure(f"{path}:{number}: chain {index} says {length} flops, lists {len(flops)}")
            chains[index] = {"clock": words[2], "flops": flops}
    if not chains:
        raise Failure(f"no chains in {path}")
    return chains


def read_modes(path):
    """Case values and clock ports of a constraint file."""
    text = read_text(path)
    cases, clocks = {}, []
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        match = re.match(r"set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?([^\]\}]+)\}?\]", line)
        if match:
            value = match.group(1).lower()
            value = {"0": 0, "1": 1, "zero": 0, "one": 1}.get(value)
            if value is None:
                raise Failure(f"{path}:{number}: case value {match.group(1)} is not supported")
            for port in match.group(2).split():
                cases[port] = value
        elif line.startswith("set_case_analysis"):
            raise Failure(f"{path}:{number}: cannot read {line}")
        match = re.match(r"create_clock\b.*\[get_ports\s+\{?([^\]\}]+)\}?\]", line)
        if match:
            clocks += match.group(1).split()
        elif line.startswith("create_clock"):
            raise Failure(f"{path}:{number}: clock without a port: {line}")
    return cases, clocks


# ============================================================================
# Model building
# ============================================================================
class Design:
    pass


def build(args, log):
    d = Design()
    t0 = time.time()
    modules, lines = parse_netlists(args.netlist)
    d.lines = lines
    instances, port_nets = flatten(modules, args.top)
    log(f"netlist: {lines} lines parsed, {len(instances)} leaf instances ({time.time() - t0:.1f} s)")

    t0 = time.time()
    lib_cells = parse_liberty(args.liberty)
    macros = parse_lef_macros(args.lef)
    log(f"liberty: {len(lib_cells)} cells from {len(args.liberty)} files, "
        f"{len(macros)} LEF macros ({time.time() - t0:.1f} s)")

    # Cells.
    models = {}
    used = sorted({inst.cell for inst in instances})
    d.cell_counts = defaultdict(int)
    for inst in instances:
        d.cell_counts[inst.cell] += 1
    unknown = []
    for cell in used:
        if cell in args.physical:
            models[cell] = "physical"
        elif cell in lib_cells:
            models[cell] = model_cell(lib_cells[cell])
        elif cell in macros:
            if macros[cell]["class"].split()[:1] != ["BLOCK"]:
                raise Failure(f"cell {cell} is in a LEF ({macros[cell]['file']}) as CLASS "
                              f"{macros[cell]['class']}, not a block, and in no Liberty file")
            models[cell] = "blackbox"
        else:
            unknown.append(cell)
    if unknown:
        raise Failure(f"unknown cells (in no Liberty file, no macro LEF, not physical): {unknown}")

    # Nets.
    net_id = {}
    net_names = []

    drivers = {}
    consts = {"#0": None, "#1": None, "#x": None}

    def nid(key):
        if key not in net_id:
            net_id[key] = len(net_names)
            net_names.append(key)
            if key in consts:
                consts[key] = net_id[key]
                drivers[net_id[key]] = ("const", key[1])
        return net_id[key]
    readers = defaultdict(list)

    def drive(net, what):
        if net in drivers:
            raise Failure(f"net {net_names[net]} has two drivers: {drivers[net]} and {what}")
        drivers[net] = what

    d.pis, d.pos = [], []
    for key, bit, direction in port_nets:
        net = nid(key)
        if direction == "input":
            d.pis.append((net, bit))
            drive(net, ("pi", bit))
        else:
            d.pos.append((net, bit))
            readers[net].append(("po", bit))

    d.gates, d.flops, d.icgs, d.blackbox_inputs, d.blackbox_outputs = [], [], [], [], []
    d.physical = 0
    for inst in instances:
        model = models[inst.cell]
        if model == "physical":
            if any(bits for bits in inst.conns.values()):
                raise Failure(f"{inst.where}: physical cell {inst.name} ({inst.cell}) has connections")
            d.physical += 1
            continue
        if model == "blackbox":
            pins = lef_port_bits(macros[inst.cell])
            inst.kind = "blackbox"
            for pin, bits in inst.conns.items():
                if pin not in pins:
                    raise Failure(f"{inst.where}: {inst.cell} has no pin {pin}")
                if bits is None:
                    continue
                if len(bits) != len(pins[pin]):
                    raise Failure(f"{inst.where}: pin {pin} of {inst.cell} has {len(pins[pin])} bits, "
                                  f"connected to {len(bits)}")
                for key, (bitname, direction) in zip(bits, pins[pin]):
                    if key.startswith("#"):
                        continue
                    net = nid(key)
                    if direction == "OUTPUT":
                        drive(net, ("blackbox", inst.name, bitname))
                        d.blackbox_outputs.append(net)
                    elif direction == "INPUT":
                        readers[net].append(("blackbox", inst.name, bitname))
                        d.blackbox_inputs.append(net)
                    else:
                        raise Failure(f"{inst.where}: pin {bitname} of {inst.cell} is {direction}")
            continue
        inst.kind = model.kind
        inst.model = model
        all_inputs = model.inputs + ([model.clock] if model.kind == "flop" else [])
        pins = set(all_inputs) | set(model.outputs)
        for pin in inst.conns:
            if pin not in pins:
                raise Failure(f"{inst.where}: {inst.cell} has no pin {pin}")
        conn = {}
        for pin in all_inputs:
            bits = inst.conns.get(pin)
            if not bits:
                raise Failure(f"{inst.where}: input {pin} of {inst.name} ({inst.cell}) is not connected")
            if len(bits) != 1:
                raise Failure(f"{inst.where}: pin {pin} of {inst.name} connected to {len(bits)} bits")
            conn[pin] = nid(bits[0])
        for pin in model.outputs:
            bits = inst.conns.get(pin)
            if not bits:
                conn[pin] = -1
                continue
            if len(bits) != 1 or bits[0].startswith("#"):
                raise Failure(f"{inst.where}: output {pin} of {inst.name} connected to {bits}")
            conn[pin] = nid(bits[0])
            drive(conn[pin], ("cell", inst.name, pin))
        inst.conns = conn
        for pin in all_inputs:
            readers[conn[pin]].append(("cell", inst, pin))
        if model.kind == "comb":
            d.gates.append(inst)
        elif model.kind == "flop":
            d.flops.append(inst)
        else:
            d.icgs.append(inst)
    d.net_names = net_names
    d.drivers = drivers
    d.readers = readers
    d.consts = consts
    d.instances = instances
    d.models = models

    # Undriven nets that something reads.
    undriven = [net for net in readers if net not in drivers]
    d.undriven = undriven
    if undriven and not args.allow_undriven:
        names = ", ".join(net_names[net] for net in undriven[:10])
        raise Failure(f"{len(undriven)} nets are read but driven by nothing: {names}")

    # Test modes.
    cap_cases, cap_clocks = read_modes(args.capture_sdc)
    shf_cases, shf_clocks = read_modes(args.shift_sdc)
    if sorted(cap_clocks) != sorted(shf_clocks):
        raise Failure(f"capture clocks {cap_clocks} differ from shift clocks {shf_clocks}")
    if set(cap_cases) != set(shf_cases):
        raise Failure(f"capture case ports {sorted(cap_cases)} differ from shift's {sorted(shf_cases)}")
    pi_names = {bit: net for net, bit in d.pis}
    for port in list(cap_cases) + cap_clocks:
        if port not in pi_names:
            raise Failure(f"constraint port {port} is not an input of {args.top}")
    d.cap_cases, d.shf_cases, d.clocks = cap_cases, shf_cases, cap_clocks
    if args.icg_test_enable and args.icg_test_enable not in pi_names:
        raise Failure(f"--icg-test-enable {args.icg_test_enable} is not an input")

    trace_clocks(d, pi_names)
    order_gates(d)
    attach_chains(d, args)
    return d


def trace_clocks(d, pi_names):
    """Clock nodes from each clock port through buffers, inverters and clock
    gates to the flops' clock pins."""
    d.nodes = []             # (parent, kind 0 root 1 buffer 2 gate, gate index, domain, net, parity)
    node_of_net = {}
    d.clock_cells = {}       # instance name -> node of its output
    clock_gate_of = {inst.name: i for i, inst in enumerate(d.icgs)}
    d.flop_node = {}
    d.blackbox_clock_pins = 0
    queue = deque()
    for domain, port in enumerate(d.clocks):
        net = pi_names[port]
        node_of_net[net] = len(d.nodes)
        d.nodes.append((-1, 0, -1, domain, net, 0))
        queue.append(net)
    while queue:
        net = queue.popleft()
        node = node_of_net[net]
        parent, _, _, domain, _, parity = d.nodes[node]
        for reader in d.readers.get(net, []):
            if reader[0] == "blackbox":
                d.blackbox_clock_pins += 1
                continue
            if reader[0] == "po":
                raise Failure(f"clock net {d.net_names[net]} reaches output {reader[1]}")
            _, inst, pin = reader
            model = inst.model
            if inst.kind == "comb":
                if len(model.inputs) != 1 or len(model.outputs) != 1:
                    raise Failure(f"clock net {d.net_names[net]} reaches logic: {inst.name} ({inst.cell})")
                tree = model.funcs[model.outputs[0]]
                if tree == ("var", pin):
                    flip = 0
                elif tree == ("not", ("var", pin)):
                    flip = 1
                else:
                    raise Failure(f"clock net {d.net_names[net]} reaches logic: {inst.name} ({inst.cell})")
                out = inst.conns[model.outputs[0]]
                d.clock_cells[inst.name] = len(d.nodes)
                if out >= 0:
                    node_of_net[out] = len(d.nodes)
                    queue.append(out)
                d.nodes.append((node, 1, -1, domain, out, parity ^ flip))
            elif inst.kind == "icg":
                if pin != model.clock:
                    raise Failure(f"clock net {d.net_names[net]} reaches pin {pin} of clock gate {inst.name}")
                if parity:
                    raise Failure(f"clock gate {inst.name} takes an inverted clock: not supported")
                out = inst.conns[model.gclk]
                d.clock_cells[inst.name] = len(d.nodes)
                if out >= 0:
                    node_of_net[out] = len(d.nodes)
                    queue.append(out)
                d.nodes.append((node, 2, clock_gate_of[inst.name], domain, out, parity))
            else:
                if pin != model.clock:
                    raise Failure(f"clock net {d.net_names[net]} reaches data pin {pin} of flop {inst.name}")
                if parity != int(model.negedge):
                    raise Failure(f"flop {inst.name} captures on the falling edge of {d.clocks[domain]}: "
                                  "not supported")
                d.flop_node[inst.name] = node
    for inst in d.flops:
        if inst.name not in d.flop_node:
            raise Failure(f"flop {inst.name}: clock {d.net_names[inst.conns[inst.model.clock]]} "
                          "does not come from a clock of the constraints")
    for inst in d.icgs:
        if inst.name not in d.clock_cells:
            raise Failure(f"clock gate {inst.name}: clock does not come from a clock of the constraints")
    d.clock_nets = set(node_of_net)


def order_gates(d):
    """Topological order of the data gates (the clock tree's buffers left
    out); a combinational loop fails the run."""
    data_gates = [inst for inst in d.gates if inst.name not in d.clock_cells]
    d.clock_buffers = [inst for inst in d.gates if inst.name in d.clock_cells]
    driver_gate = {}
    for i, inst in enumerate(data_gates):
        for pin in inst.model.outputs:
            net = inst.conns[pin]
            if net >= 0:
                driver_gate[net] = i
    for inst in data_gates + d.flops + d.icgs:
        for pin in inst.model.inputs:
            if inst.kind != "comb" and pin == inst.model.clock:
                continue
            if inst.conns[pin] in d.clock_nets:
                raise Failure(f"clock net {d.net_names[inst.conns[pin]]} reaches data pin {pin} of {inst.name}")
    indegree = [0] * len(data_gates)
    fanout = defaultdict(list)
    for i, inst in enumerate(data_gates):
        for pin in inst.model.inputs:
            j = driver_gate.get(inst.conns[pin])
            if j is not None:
                indegree[i] += 1
                fanout[j].append(i)
    ready = deque(i for i, n in enumerate(indegree) if n == 0)
    order = []
    while ready:
        i = ready.popleft()
        order.append(i)
        for j in fanout[i]:
            indegree[j] -= 1
            if indegree[j] == 0:
                ready.append(j)
    if len(order) != len(data_gates):
        stuck = [data_gates[i].name for i, n in enumerate(indegree) if n > 0][:10]
        raise Failure(f"combinational loop among {len(data_gates) - len(order)} gates, e.g. {stuck}")
    d.data_gates = [data_gates[i] for i in order]
    for i, inst in enumerate(d.data_gates):
        inst.index = i
    for i, inst in enumerate(d.flops):
        inst.index = i
    for i, inst in enumerate(d.icgs):
        inst.index = i


def attach_chains(d, args):
    block_chains = {}
    if args.block_chains:
        by_module = {}
        for item in args.block_chains:
            if "=" not in item:
                raise Failure(f"--block-chains {item}: expected MODULE=FILE")
            module, path = item.split("=", 1)
            by_module[module] = read_chains(path, {})
        # Instances of those modules are named in the top's records.
        top_chains_text = read_text(args.chains)
        for match in re.finditer(r"^chain\s+\d+\s+block\s+(\S+)", top_chains_text, re.M):
            inst = match.group(1)
            if len(by_module) != 1:
                raise Failure("more than one --block-chains module: not supported")
            block_chains[inst] = next(iter(by_module.values()))
    chains = read_chains(args.chains, block_chains)
    by_name = {inst.name: inst for inst in d.flops}
    d.chains = []
    seen = set()
    for index in sorted(chains):
        flops = []
        for name in chains[index]["flops"]:
            inst = by_name.get(name)
            if inst is None:
                raise Failure(f"chain {index}: flop {name} is not in the netlist")
            if name in seen:
                raise Failure(f"flop {name} is in two chains")
            seen.add(name)
            flops.append(inst.index)
        clock = chains[index]["clock"]
        for f in flops:
            domain = d.nodes[d.flop_node[d.flops[f].name]][3]
            if d.clocks[domain] != clock:
                raise Failure(f"chain {index} is recorded on {clock}, but flop {d.flops[f].name} is clocked "
                              f"by {d.clocks[domain]}")
        d.chains.append((index, clock, flops))
    d.scan = [1 if inst.name in seen else 0 for inst in d.flops]
    for inst in d.flops:
        if inst.model.asynchronous and inst.name in seen:
            raise Failure(f"scan flop {inst.name} ({inst.cell}) has an asynchronous "
                          f"{' and '.join(inst.model.asynchronous)}: not supported")
    d.nonscan = [inst.name for inst in d.flops if inst.name not in seen]


# ============================================================================
# Faults and structure
# ============================================================================
F_NET, F_GATE_IN, F_FLOP_IN, F_ICG_IN, F_NODE, F_FLOP_CLK = range(6)
REACH_DATA, REACH_ENA, REACH_BLOCKED, REACH_CLOCK = 1, 2, 4, 8


def make_faults(d):
    """Stuck-at 0 and 1 on every connected pin of every logic cell."""
    faults = []   # (kind, a, b, value, instance, pin, role)
    for inst in d.data_gates:
        model = inst.model
        for k, pin in enumerate(model.inputs):
            for v in (0, 1):
                faults.append((F_GATE_IN, inst.index, k, v, inst, pin, "gate"))
        for pin in model.outputs:
            if inst.conns[pin] >= 0:
                for v in (0, 1):
                    faults.append((F_NET, inst.conns[pin], 0, v, inst, pin, "gate"))
    for inst in d.clock_buffers:
        node = d.clock_cells[inst.name]
        for pin in inst.model.inputs + inst.model.outputs:
            if inst.conns[pin] >= 0:
                for v in (0, 1):
                    faults.append((F_NODE, node, 0, v, inst, pin, "clock"))
    for inst in d.flops:
        model = inst.model
        for k, pin in enumerate(model.inputs):
            for v in (0, 1):
                faults.append((F_FLOP_IN, inst.index, k, v, inst, pin, "flop"))
        for v in (0, 1):
            faults.append((F_FLOP_CLK, inst.index, 0, v, inst, model.clock, "clock"))
        for pin in model.outputs:
            if inst.conns[pin] >= 0:
                for v in (0, 1):
                    faults.append((F_NET, inst.conns[pin], 0, v, inst, pin, "flop"))
    for inst in d.icgs:
        model = inst.model
        node = d.clock_cells[inst.name]
        for v in (0, 1):
            faults.append((F_ICG_IN, inst.index, 0, v, inst, model.enable, "icg_enable"))
            faults.append((F_ICG_IN, inst.index, 1, v, inst, model.test, "icg_test"))
            faults.append((F_NODE, node, 0, v, inst, model.clock, "clock"))
            if inst.conns[model.gclk] >= 0:
                faults.append((F_NODE, node, 0, v, inst, model.gclk, "clock"))
    return faults


def structure(d, observed_po_cap, observed_po_shf):
    """What each net can reach: scan flop data (1), a clock gate's enable (2),
    only blocked sinks (4: black box, non-scan flop, unobserved output), a
    clock with scan flops under it (8)."""
    nodes_with_scan = [0] * len(d.nodes)
    for inst in d.flops:
        if d.scan[inst.index]:
            node = d.flop_node[inst.name]
            while node >= 0:
                nodes_with_scan[node] += 1
                node = d.nodes[node][0]
    d.nodes_with_scan = nodes_with_scan
    reach = defaultdict(int)
    for net, bit in d.pos:
        reach[net] |= REACH_DATA if (observed_po_cap.get(bit) or observed_po_shf.get(bit)) else REACH_BLOCKED
    for net in d.blackbox_inputs:
        reach[net] |= REACH_BLOCKED
    for inst in d.flops:
        for pin in inst.model.inputs:
            reach[inst.conns[pin]] |= REACH_DATA if d.scan[inst.index] else REACH_BLOCKED
    for inst in d.icgs:
        has_scan = nodes_with_scan[d.clock_cells[inst.name]] > 0
        reach[inst.conns[inst.model.enable]] |= REACH_ENA if has_scan else REACH_BLOCKED
        reach[inst.conns[inst.model.test]] |= REACH_DATA if has_scan else REACH_BLOCKED
    gate_reach = [0] * len(d.data_gates)
    for inst in reversed(d.data_gates):
        r = 0
        for pin in inst.model.outputs:
            net = inst.conns[pin]
            if net >= 0:
                r |= reach[net]
        gate_reach[inst.index] = r
        for pin in inst.model.inputs:
            reach[inst.conns[pin]] |= r
    d.reach = reach
    d.gate_reach = gate_reach


def pin_reach(d, fault):
    kind, a, b, v, inst, pin, role = fault
    if kind == F_GATE_IN:
        return d.gate_reach[a]
    if kind == F_NET:
        return d.reach[a]
    if kind == F_FLOP_IN:
        return REACH_DATA if d.scan[a] else REACH_BLOCKED
    if kind == F_ICG_IN:
        has_scan = d.nodes_with_scan[d.clock_cells[inst.name]] > 0
        return (REACH_ENA if b == 0 else REACH_DATA) if has_scan else REACH_BLOCKED
    if kind == F_NODE:
        return REACH_CLOCK if d.nodes_with_scan[a] else REACH_BLOCKED
    return REACH_CLOCK if d.scan[a] else REACH_BLOCKED


def site_net(d, fault):
    kind, a, b, v, inst, pin, role = fault
    if kind in (F_GATE_IN, F_FLOP_IN, F_ICG_IN):
        return inst.conns[pin]
    if kind == F_NET:
        return a
    return -1


# ============================================================================
# Core run
# ============================================================================
def compile_core(out, log):
    binary = out / "scan_faults_core"
    source = CORE_SOURCE
    if not source.is_file():
        raise Failure(f"missing file {source}")
    if binary.is_file() and binary.stat().st_mtime >= source.stat().st_mtime:
        return binary
    compiler = os.environ.get("CXX", "g++")
    if not shutil.which(compiler):
        raise Failure(f"no C++ compiler ({compiler})")
    command = [compiler, "-O2", "-std=c++17", "-pthread", "-o", str(binary), str(source)]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        raise Failure("core does not compile:\n" + result.stderr[-2000:])
    log(f"core compiled: {' '.join(command)}")
    return binary


def write_model(d, faults, args, path, pi_values, po_observed, vectors=None):
    types = {}
    type_list = []

    def type_of(inst):
        key = inst.cell
        if key not in types:
            model = inst.model
            index = {pin: k for k, pin in enumerate(model.inputs)}
            if model.kind == "comb":
                codes = [expr_code(model.funcs[pin], index) for pin in model.outputs]
            else:
                codes = [expr_code(model.next_state, index)]
            types[key] = len(type_list)
            type_list.append((len(model.inputs), codes))
        return types[key]

    lines = [f"nets {len(d.net_names)}"]
    gate_lines = []
    for inst in d.data_gates:
        t = type_of(inst)
        ins = [inst.conns[pin] for pin in inst.model.inputs]
        outs = [inst.conns[pin] for pin in inst.model.outputs]
        gate_lines.append(f"{t} {len(ins)} {' '.join(map(str, ins))} {len(outs)} {' '.join(map(str, outs))}")
    flop_lines = []
    for inst in d.flops:
        model = inst.model
        t = type_of(inst)
        ins = [inst.conns[pin] for pin in model.inputs]
        outs = []
        for pin in model.outputs:
            outs += [inst.conns[pin], model.out_inv[pin]]
        flop_lines.append(f"{t} {len(ins)} {' '.join(map(str, ins))} {len(model.outputs)} "
                          f"{' '.join(map(str, outs))} {d.flop_node[inst.name]} {d.scan[inst.index]}")
    lines.append(f"celltypes {len(type_list)}")
    for nin, codes in type_list:
        lines.append(f"{nin} {len(codes)} " + " ".join(f"{len(c)} {' '.join(map(str, c))}" for c in codes))
    lines.append(f"gates {len(gate_lines)}")
    lines += gate_lines
    lines.append(f"flops {len(flop_lines)}")
    lines += flop_lines
    lines.append(f"icgs {len(d.icgs)}")
    for inst in d.icgs:
        model = inst.model
        se = inst.conns[model.test]
        if args.icg_test_enable:
            se = dict((bit, net) for net, bit in d.pis)[args.icg_test_enable]
        lines.append(f"{inst.conns[model.enable]} {se} {d.clock_cells[inst.name]}")
    lines.append(f"nodes {len(d.nodes)}")
    for parent, kind, gate, domain, net, parity in d.nodes:
        lines.append(f"{parent} {kind} {gate} {domain}")
    pis = [(net, pi_values[bit]) for net, bit in d.pis if net not in d.clock_nets]
    for key, net in d.consts.items():
        if net is not None and key != "#x":
            pis.append((net, (int(key[1]), int(key[1]))))
    xsrc = list(d.undriven)
    if d.consts.get("#x") is not None:
        xsrc.append(d.consts["#x"])
    if args.blackbox_outputs == "random":
        pis += [(net, (2, 2)) for net in d.blackbox_outputs]
    else:
        xsrc += list(d.blackbox_outputs)
    lines.append(f"pis {len(pis)}")
    lines += [f"{net} {cap} {shf}" for net, (cap, shf) in pis]
    lines.append(f"pos {len(d.pos)}")
    lines += [f"{net} {po_observed[bit][0]} {po_observed[bit][1]}" for net, bit in d.pos]
    lines.append(f"xsrc {len(xsrc)}")
    lines += [str(net) for net in xsrc]
    lines.append(f"faults {len(faults)}")
    lines += [f"{f[0]} {f[1]} {f[2]} {f[3]}" for f in faults]
    lines.append(f"chains {len(d.chains)}")
    for _, _, flops in d.chains:
        lines.append(f"{len(flops)} {' '.join(map(str, flops))}")
    shift_blocks = (args.shift_patterns + BLOCK - 1) // BLOCK
    capture_blocks = (args.patterns + BLOCK - 1) // BLOCK
    domain_mode = 1 if args.capture_clocks == "each" else 0
    weighted = 1 if args.weights == "mixed" else 0
    if vectors is not None:
        shift_blocks = capture_blocks = 0
    lines.append(f"run {shift_blocks} {capture_blocks} {args.seed} {args.threads} {domain_mode} {weighted}")
    if vectors is not None:
        # vectors: list of (input values by net, flop states by flop index)
        lines.append(f"vectors {len(vectors)}")
        for pi_by_net, states in vectors:
            lines.append(" ".join(str(pi_by_net.get(net, 2)) for net, _ in pis))
            lines.append(" ".join(map(str, states)))
    Path(path).write_text("\n".join(lines) + "\n")
    return shift_blocks, capture_blocks


def run_core(binary, model_path, results_path, log):
    start = time.time()
    result = subprocess.run([str(binary), str(model_path), str(results_path)], capture_output=True, text=True)
    for line in result.stderr.splitlines():
        log(line)
    if result.returncode != 0:
        raise Failure(f"core failed with status {result.returncode}")
    text = Path(results_path).read_text()
    if not text.rstrip().endswith("end"):
        raise Failure("core results are incomplete")
    status, tied, chains = {}, {}, []
    seconds = None
    xflops = (0, 0)
    for line in text.splitlines():
        words = line.split()
        if words[0] == "fault":
            status[int(words[1])] = tuple(int(w) for w in words[2:])
        elif words[0] == "tied":
            tied[int(words[1])] = int(words[2])
        elif words[0] == "chain":
            chains.append(tuple(int(w) for w in words[1:]))
        elif words[0] == "xflops":
            xflops = (int(words[1]), int(words[2]))
        elif words[0] == "seconds":
            seconds = float(words[1])
    return status, tied, chains, xflops, seconds or (time.time() - start)


# ============================================================================
# Classification and report
# ============================================================================
CLASSES = [
    ("DT-capture", "detected in a capture frame"),
    ("DT-chain", "detected by the shift frames (chain test)"),
    ("PT", "possibly detected only (fault-free value known, faulty value X)"),
    ("UT-tied", "untestable: the pin is tied to the stuck value in both test modes"),
    ("UT-redundant", "untestable: the cell's inputs share a net, so this pin fault never changes its output"),
    ("UT-unobserved", "untestable: reaches nothing observed (non-scan flops, open outputs)"),
    ("AU-blackbox", "not testable by scan: reaches no scan flop or observed output, only black box inputs"),
    ("AU-X", "not testable by scan: the pin's value is X in every pattern (black box or non-scan source)"),
    ("U11-enable", "undetected: observable only through a clock gate's ENA, which test_mode overrides"),
    ("UD-X", "undetected: its effect runs into X (dies at a gate or flop whose fault-free value is X)"),
    ("UD-inactive", "undetected: never set to the opposite value by the random patterns"),
    ("UD", "undetected: set, but never propagated to a scan flop or output"),
]
UNTESTABLE = ("UT-tied", "UT-redundant", "UT-unobserved")
BLACKBOX_LIMITED = ("AU-blackbox", "AU-X")


def locally_redundant(inst, k, v, cache={}):
    """True if stuck-at-v on input k of a gate can never change any of its
    outputs, given that some of its inputs share a net (synthesis ties pins
    together, e.g. an AO32 with A2 and A3 on one net): proven untestable."""
    model = inst.model
    nets = [inst.conns[pin] for pin in model.inputs]
    if nets.count(nets[k]) < 2:
        return False
    groups = []
    for net in nets:
        if net not in groups:
            groups.append(net)
    key = (inst.cell, tuple(groups.index(net) for net in nets), k, v)
    if key in cache:
        return cache[key]
    result = True
    for bits in range(1 << len(groups)):
        values = {pin: bits >> groups.index(net) & 1 for pin, net in zip(model.inputs, nets)}
        if values[model.inputs[k]] == v:
            continue
        faulty = dict(values)
        faulty[model.inputs[k]] = v
        if any(expr_eval(model.funcs[pin], values) != expr_eval(model.funcs[pin], faulty)
               for pin in model.outputs if inst.conns[pin] >= 0):
            result = False
            break
    cache[key] = result
    return result


def classify(d, faults, status, tied):
    classes = []
    for i, fault in enumerate(faults):
        blk, frame, pd, act, known, xobs = status[i]
        if blk >= 0:
            classes.append("DT-chain" if frame == 0 else "DT-capture")
            continue
        if fault[0] == F_GATE_IN and locally_redundant(fault[4], fault[2], fault[3]):
            classes.append("UT-redundant")
            continue
        reach = pin_reach(d, fault)
        net = site_net(d, fault)
        if net >= 0 and tied.get(net) == fault[3]:
            classes.append("UT-tied")
        elif not reach & (REACH_DATA | REACH_ENA | REACH_CLOCK):
            classes.append("AU-blackbox" if d.blackbox_inputs and reach & REACH_BLOCKED and
                           blocked_by_blackbox(d, fault) else "UT-unobserved")
        elif net >= 0 and not known:
            classes.append("AU-X")
        elif pd:
            classes.append("PT")
        elif reach & REACH_ENA and not reach & (REACH_DATA | REACH_CLOCK):
            classes.append("U11-enable")
        elif xobs:
            classes.append("UD-X")
        elif not act:
            classes.append("UD-inactive")
        else:
            classes.append("UD")
    return classes


def blocked_by_blackbox(d, fault):
    """True if the fault's cone reaches a black box input."""
    if not hasattr(d, "bb_reach"):
        bb = set(d.blackbox_inputs)
        reach = defaultdict(bool)
        for net in bb:
            reach[net] = True
        gate_bb = [False] * len(d.data_gates)
        for inst in reversed(d.data_gates):
            r = any(reach[inst.conns[p]] for p in inst.model.outputs if inst.conns[p] >= 0)
            gate_bb[inst.index] = r
            if r:
                for pin in inst.model.inputs:
                    reach[inst.conns[pin]] = True
        d.bb_reach, d.gate_bb = reach, gate_bb
    kind, a, b, v, inst, pin, role = fault
    if kind == F_GATE_IN:
        return d.gate_bb[a]
    if kind == F_NET:
        return d.bb_reach[a]
    return False


def pct(a, b):
    return f"{100.0 * a / b:6.2f} %" if b else "   n/a"


def report(d, args, faults, classes, status, chains_check, shift_blocks, capture_blocks, seconds,
           wall, pi_values, po_observed):
    counts = defaultdict(int)
    for c in classes:
        counts[c] += 1
    total = len(faults)
    detected = counts["DT-capture"] + counts["DT-chain"]
    untestable = sum(counts[c] for c in UNTESTABLE)
    lines = []
    add = lines.append
    add(f"scan_faults: stuck-at fault simulation of {args.top}")
    add("=" * 78)
    add(f"netlist      {', '.join(map(str, args.netlist))}")
    add(f"chains       {args.chains}")
    add(f"modes        capture {args.capture_sdc}, shift {args.shift_sdc}")
    add(f"             capture: {', '.join(f'{p}={v}' for p, v in sorted(d.cap_cases.items()))}; "
        f"shift: {', '.join(f'{p}={v}' for p, v in sorted(d.shf_cases.items()))}; clocks {', '.join(d.clocks)}")
    add(f"ports        {args.ports}: " + ("other inputs random, outputs observed in capture"
                                          if args.ports == "free" else
                                          "other inputs X, only scan outputs observed"))
    if args.blackbox_outputs == "random":
        add("WHAT-IF      black box outputs taken as random controllable inputs (not the design)")
    if args.icg_test_enable:
        add(f"WHAT-IF      clock gates' test enable taken from {args.icg_test_enable} instead of "
            "the netlist's connection (not the design)")
    add(f"patterns     {shift_blocks * BLOCK} shift frames (chain test), {capture_blocks * BLOCK} capture "
        f"frames, seed {args.seed}, clocks in capture: {args.capture_clocks}, weights {args.weights}")
    add(f"run time     {wall:.1f} s in all, of which fault simulation core {seconds:.1f} s "
        f"({args.threads} threads)")
    add("")
    add("Design")
    add(f"  {d.lines} netlist lines parsed, every statement understood")
    add(f"  {len(d.data_gates)} combinational cells, {len(d.flops)} flops ({sum(d.scan)} in chains, "
        f"{len(d.nonscan)} not), {len(d.icgs)} clock gates, {len(d.clock_buffers)} clock buffers, "
        f"{d.physical} physical cells")
    bb = sorted({inst.cell for inst in d.instances if inst.kind == "blackbox"})
    bb_count = sum(1 for inst in d.instances if inst.kind == "blackbox")
    add(f"  {bb_count} black boxes ({', '.join(bb) or 'none'}): {len(d.blackbox_outputs)} outputs X, "
        f"{len(d.blackbox_inputs)} inputs unobserved")
    if d.undriven:
        add(f"  {len(d.undriven)} undriven nets taken as X (--allow-undriven)")
    add(f"  scan flops whose fault-free capture is X: {d.xflops[0]} in every pattern, {d.xflops[1]} in some "
        f"(of the first 64 capture patterns)")
    add(f"  chains: {len(d.chains)}, lengths {', '.join(str(len(f)) for _, _, f in d.chains)}")
    broken = [c for c in chains_check if c[2] != 0]
    add(f"  chain check in the model (shift frame, each stage takes the previous stage's state): "
        f"{'PASS' if not broken else 'FAIL'}")
    add("")
    add("Faults: stuck-at-0 and stuck-at-1 on every connected pin of every logic cell, uncollapsed")
    add(f"  total                      {total:8d}")
    for name, text in CLASSES:
        add(f"  {name:26s} {counts[name]:8d}  {pct(counts[name], total)}  {text}")
    add("")
    add(f"  fault coverage  (detected / all)                        {pct(detected, total)}  "
        f"({detected} of {total})")
    testable = total - untestable
    add(f"  test coverage   (detected / all but UT)                 {pct(detected, testable)}  "
        f"({detected} of {testable})")
    limited = sum(counts[c] for c in BLACKBOX_LIMITED)
    add(f"  test coverage, AU (black box) faults also left out      {pct(detected, testable - limited)}  "
        f"({detected} of {testable - limited})")
    u11 = counts["U11-enable"]
    add(f"  test coverage, AU and U11-enable faults also left out   "
        f"{pct(detected, testable - limited - u11)}  ({detected} of {testable - limited - u11})")
    add(f"  possibly detected faults (PT) count as undetected.")
    add("")

    # Clock gates.
    add("Clock gates (finding U11)")
    ena = [i for i, f in enumerate(faults) if f[6] == "icg_enable"]
    test = [i for i, f in enumerate(faults) if f[6] == "icg_test"]
    cone_excl, cone_shared = [], []
    for i, f in enumerate(faults):
        if f[6] in ("icg_enable", "icg_test", "clock"):
            continue
        reach = pin_reach(d, f)
        if reach & REACH_ENA:
            (cone_shared if reach & (REACH_DATA | REACH_CLOCK) else cone_excl).append(i)

    def summary(label, items):
        det = sum(1 for i in items if classes[i] in ("DT-capture", "DT-chain"))
        by = defaultdict(int)
        for i in items:
            by[classes[i]] += 1
        detail = ", ".join(f"{k} {v}" for k, v in sorted(by.items()))
        add(f"  {label:44s} {len(items):6d} faults, {det:6d} detected ({pct(det, len(items)).strip()})"
            f"{': ' + detail if detail else ''}")
    summary("ENA pins of the clock gates", ena)
    summary("SE (test enable) pins of the clock gates", test)
    summary("fan-in cone of ENA only (exclusive)", cone_excl)
    summary("fan-in cone of ENA shared with flop data", cone_shared)
    ena_detected = sum(1 for i in ena + cone_excl if classes[i] in ("DT-capture", "DT-chain"))
    if args.icg_test_enable:
        add(f"  (what-if run: the gates' SE follows {args.icg_test_enable})")
    elif d.icgs:
        # SE tied to 1 in both modes (constant propagation from the case values).
        held = all(d.tied.get(inst.conns[inst.model.test]) == 1 for inst in d.icgs)
        if held and ena_detected == 0:
            add("  => With the clock gates' SE held at 1 by the test mode in capture and shift, every gate")
            add("     passes the clock in every pattern, so no fault on an ENA pin or in the logic that")
            add("     feeds only ENA is observed: these faults are NOT covered by the scan patterns.")
        elif held:
            add(f"  => SE is held at 1 by the test mode, yet {ena_detected} ENA-side faults were detected:")
            add("     check the model.")
        else:
            add("  => Not every gate's SE is held at 1 in capture, so those gates' ENA decides in capture.")
    if d.icgs:
        add(f"  per clock gate: {args.out}/clock_gates.txt")
        write_clock_gates(d, faults, classes, Path(args.out) / "clock_gates.txt")
    add("")

    # Curve.
    add("Coverage against patterns (capture frames after the shift frames)")
    first = defaultdict(int)
    for i in range(total):
        blk = status[i][0]
        if blk >= 0:
            first[blk] += 1
    running = 0
    marks = sorted({b for b in range(shift_blocks + capture_blocks)
                    if b + 1 == shift_blocks or (b >= shift_blocks and
                                                 ((b - shift_blocks + 1) & (b - shift_blocks)) == 0)}
                   | {shift_blocks + capture_blocks - 1})
    for blk in range(shift_blocks + capture_blocks):
        running += first[blk]
        if blk in marks:
            kind = "shift" if blk < shift_blocks else "capture"
            count = (blk + 1) * BLOCK if blk < shift_blocks else (blk + 1 - shift_blocks) * BLOCK
            add(f"  after {count:7d} {kind:7s} patterns: {pct(running, total)} of all faults")
    add("")

    # Assumptions.
    add("Assumptions and limits")
    for text in ASSUMPTIONS:
        add("  - " + text)
    add("")

    # Lists.
    add("Undetected faults by cell type (all classes but DT), top 15")
    by_cell = defaultdict(int)
    for i, f in enumerate(faults):
        if not classes[i].startswith("DT"):
            by_cell[re.sub(r"_ASAP7_75t_\w+$", "", f[4].cell) + "/" + f[5]] += 1
    for key, count in sorted(by_cell.items(), key=lambda kv: -kv[1])[:15]:
        add(f"  {count:7d}  {key}")
    add("")
    add(f"Every fault with its class: {args.out}/faults.txt")
    return "\n".join(lines) + "\n", detected, total, testable


ASSUMPTIONS = [
    "Full scan, one capture clock per pattern: every scan flop is loaded with a random state "
    "(shift assumed to work, which scan_shift.py checks), the capture frame is evaluated in zero "
    "delay, and every scan flop's next state is unloaded and compared.",
    "Shift frames (scan_en as in the shift constraints) stand for the chain test: a fault counts as "
    "detected there if a stage's next state differs, assuming it reaches scan_out through the rest "
    "of the chain (the single-fault chain-test assumption).",
    "Clock gates: latch = ENA | SE (checked against the Liberty statetable); a flop takes D only if "
    "every gate on its clock path passes the clock, otherwise it holds its loaded state; X on a latch "
    "gives X unless D equals the held state.",
    "A stuck-at on any pin of the clock tree (buffers, gate CLK/GCLK, flop CLK) stops the clock of "
    "the flops behind it, which then hold their state.",
    "Black boxes (SRAM macros and any cell known only from a LEF) drive X on every output and observe "
    "nothing: the fakeram model's read data is unknown after a shift with random enables, and no "
    "memory test is modelled here.",
    "Three-valued simulation (0, 1, X) with X pessimism at reconvergence; a fault is detected only "
    "where the fault-free value is known and the faulty one known and different.",
    "Random patterns only, no deterministic ATPG: UD faults are undetected by these patterns, not "
    "proven redundant.",
    "Faults: uncollapsed stuck-at-0/1 on cell pins; port pins, black box pins and physical cells "
    "carry none; an output pin left open carries none.",
    "Flops outside the chains hold X when the capture starts and are not observed; an asynchronous "
    "clear or preset (allowed only there) is not modelled, so their outputs stay X.",
]


def write_clock_gates(d, faults, classes, path):
    """Per clock gate: its ENA faults and the faults of the logic that feeds
    only its ENA (no path to flop data or a clock), with how many were
    detected."""
    driver = {}
    for inst in d.data_gates:
        for pin in inst.model.outputs:
            if inst.conns[pin] >= 0:
                driver[inst.conns[pin]] = inst
    by_inst = defaultdict(list)
    for i, f in enumerate(faults):
        by_inst[f[4].name].append(i)
    lines = ["# clock gate, flops behind it, ENA faults (detected), exclusive ENA cone faults (detected)"]
    for icg in d.icgs:
        ena = [i for i in by_inst[icg.name] if faults[i][6] == "icg_enable"]
        cone, seen, stack = [], set(), [icg.conns[icg.model.enable]]
        while stack:
            net = stack.pop()
            gate = driver.get(net)
            if gate is None or gate.name in seen:
                continue
            seen.add(gate.name)
            for i in by_inst[gate.name]:
                reach = pin_reach(d, faults[i])
                if reach & REACH_ENA and not reach & (REACH_DATA | REACH_CLOCK):
                    cone.append(i)
            stack += [gate.conns[pin] for pin in gate.model.inputs]
        det = lambda items: sum(1 for i in items if classes[i].startswith("DT"))
        lines.append(f"{icg.name} {d.nodes_with_scan[d.clock_cells[icg.name]]} "
                     f"{len(ena)} ({det(ena)}) {len(set(cone))} ({det(set(cone))})")
    Path(path).write_text("\n".join(lines) + "\n")


def write_fault_list(d, faults, classes, status, path):
    lines = ["# instance pin stuck-at class role first_detecting_block"]
    for i, f in enumerate(faults):
        lines.append(f"{f[4].name} {f[5]} {f[3]} {classes[i]} {f[6]} {status[i][0]}")
    Path(path).write_text("\n".join(lines) + "\n")


# ============================================================================
# Driver
# ============================================================================
def mode_values(d, args):
    """Values of the inputs in (capture, shift): 0, 1, 2 random, 3 X; and
    whether each output is observed in (capture, shift)."""
    pi_values = {}
    scan_in = re.compile(args.scan_in_pattern)
    for net, bit in d.pis:
        if bit in d.clocks:
            continue
        if bit in d.cap_cases:
            pi_values[bit] = (d.cap_cases[bit], d.shf_cases[bit])
        elif args.ports == "free" or scan_in.match(bit):
            pi_values[bit] = (2, 2)
        else:
            pi_values[bit] = (3, 3)
    scan_out = re.compile(args.scan_out_pattern)
    po_observed = {}
    for net, bit in d.pos:
        is_scan = bool(scan_out.match(bit))
        po_observed[bit] = (1 if (args.ports == "free" or is_scan) else 0, 1 if is_scan else 0)
    return pi_values, po_observed


def run(args):
    start = time.time()
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    log_lines = []

    def log(text):
        log_lines.append(text)
        print(text, flush=True)

    for path in list(args.netlist) + [args.chains, args.capture_sdc, args.shift_sdc] + list(args.liberty) + \
            list(args.lef):
        if not Path(path).is_file():
            raise Failure(f"missing file {path}")
    binary = compile_core(out, log)
    d = build(args, log)

    pi_values, po_observed = mode_values(d, args)
    structure(d, {b: v[0] for b, v in po_observed.items()}, {b: v[1] for b, v in po_observed.items()})

    faults = make_faults(d)
    log(f"model: {len(d.data_gates)} gates, {len(d.flops)} flops, {len(d.icgs)} clock gates, "
        f"{len(faults)} faults")
    model_path = out / "model.txt"
    results_path = out / "results.txt"
    shift_blocks, capture_blocks = write_model(d, faults, args, model_path, pi_values, po_observed)
    status, tied, chains_check, xflops, seconds = run_core(binary, model_path, results_path, log)
    d.xflops = xflops
    d.tied = tied
    if len(status) != len(faults):
        raise Failure(f"core reported {len(status)} of {len(faults)} faults")
    problems = []
    for (index, clock, flops), check in zip(d.chains, chains_check):
        _, length, broken, first_broken, source, sink = check
        if broken:
            problems.append(f"chain {index}: {broken} stages do not take the previous stage's state, "
                            f"first at {d.flops[flops[first_broken]].name}")
    if problems:
        raise Failure("the model's shift does not follow the chain record:\n  " + "\n  ".join(problems))
    classes = classify(d, faults, status, tied)
    write_fault_list(d, faults, classes, status, out / "faults.txt")
    text, detected, total, testable = report(d, args, faults, classes, status, chains_check, shift_blocks,
                                             capture_blocks, seconds, time.time() - start, pi_values,
                                             po_observed)
    verdict = "PASS"
    if args.min_coverage is not None and 100.0 * detected / max(testable, 1) < args.min_coverage:
        verdict = "FAIL"
        text += f"\ntest coverage below --min-coverage {args.min_coverage} %\n"
    text += f"\nscan faults {args.top}: {verdict} (ran to the end; coverage {pct(detected, total).strip()} " \
            f"of all faults, {pct(detected, testable).strip()} of testable)\n"
    (out / "report.txt").write_text(text)
    (out / "run.log").write_text("\n".join(log_lines) + "\n")
    print(text, end="")
    return {"detected": detected, "total": total, "testable": testable, "classes": classes,
            "faults": faults, "verdict": verdict, "design": d}


def parser():
    p = argparse.ArgumentParser(description="Stuck-at fault simulation of random scan patterns")
    p.add_argument("--top")
    p.add_argument("--netlist", action="append", default=[], help="structural netlist (repeat for blocks "
                   "to flatten)")
    p.add_argument("--chains", help="chain record of the top (scan_chains.txt)")
    p.add_argument("--block-chains", action="append", default=[],
                   help="MODULE=FILE: chain record of a flattened block's module")
    p.add_argument("--capture-sdc")
    p.add_argument("--shift-sdc")
    p.add_argument("--liberty", action="append", default=None, help="Liberty file (default: the kit's "
                   "typical libraries of the three flavours)")
    p.add_argument("--lef", action="append", default=None, help="LEF of black box macros (default: the "
                   "kit's fakeram LEFs)")
    p.add_argument("--physical", action="append", default=None, help="cell without logic (default taps)")
    p.add_argument("--out")
    p.add_argument("--patterns", type=int, default=65536, help="capture patterns")
    p.add_argument("--shift-patterns", type=int, default=128, help="shift frames (chain test)")
    p.add_argument("--seed", type=int, default=1)
    p.add_argument("--threads", type=int, default=2)
    p.add_argument("--ports", choices=("free", "chains"), default="free",
                   help="free: inputs random and outputs observed; chains: only the chains")
    p.add_argument("--capture-clocks", choices=("all", "each"), default="each",
                   help="clocks pulsed in one capture: all together, or one per pattern in turn")
    p.add_argument("--weights", choices=("mixed", "uniform"), default="mixed",
                   help="mixed: capture blocks take turns between uniform values and values weighted "
                   "31:1 towards 0 or 1; uniform: all uniform")
    p.add_argument("--scan-in-pattern", default=r"scan_in(\[|$)")
    p.add_argument("--scan-out-pattern", default=r"scan_out(\[|$)")
    p.add_argument("--icg-test-enable", help="what-if: drive every clock gate's SE from this input")
    p.add_argument("--blackbox-outputs", choices=("x", "random"), default="x",
                   help="x: black box outputs are X (default); random: what-if, as if controllable")
    p.add_argument("--allow-undriven", action="store_true", help="take undriven nets as X")
    p.add_argument("--min-coverage", type=float, help="fail below this test coverage (%%)")
    p.add_argument("--cross-check", type=int, metavar="N",
                   help="compare the core with the Verilog simulator (SIM) on N patterns (at most 64)")
    p.add_argument("--cross-check-faults", type=int, default=40, help="net faults sampled by --cross-check")
    p.add_argument("--self-test", action="store_true", help="run the cases in tests/cases/scan_faults")
    p.add_argument("--bad", action="store_true", help="run the bad-input cases only (each must fail)")
    return p


def finish_args(args):
    if args.liberty is None:
        args.liberty = [str(p) for p in typical_libs()]
    if args.lef is None:
        args.lef = [str(p) for p in sorted(LEF_DIR.glob("fakeram*.lef"))]
    if args.physical is None:
        args.physical = list(PHYSICAL_CELLS)
    missing = [name for name in ("top", "chains", "capture_sdc", "shift_sdc", "out") if not getattr(args, name)]
    if missing or not args.netlist:
        raise Failure("missing arguments: " + ", ".join(["--" + m.replace("_", "-") for m in missing] +
                                                         ([] if args.netlist else ["--netlist"])))
    if not 1 <= args.threads <= 64:
        raise Failure("--threads must be 1 to 64")
    return args


# ============================================================================
# Cross-check against the Verilog simulator and the kit's cell models
# ============================================================================
def vref(path):
    """Hierarchical Verilog reference of a flattened instance or net name."""
    parts = []
    for part in path.split("/"):
        if part.startswith("\\"):
            parts.append(part + " ")
        elif re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?", part):
            parts.append(part)
        else:
            parts.append("\\" + part + " ")
    return "dut." + ".".join(parts)


def cross_check(args, log):
    """Loads N patterns through the chains in the Verilog simulator with the
    kit's cell models, captures once, and compares every flop's captured
    value with the core's fault-free next state; then does the same with a
    sample of net faults forced during capture, and compares which patterns
    detect each with the core's answer."""
    sys.path.insert(0, str(Path(__file__).resolve().parent))
    import random
    import scan_shift
    simulator = os.environ.get("SIM", "")
    if not simulator:
        raise Failure("--cross-check needs a simulator command (set SIM)")
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    binary = compile_core(out, log)
    d = build(args, log)
    rng = random.Random(args.seed)
    npat = args.cross_check

    # Capture values of the inputs, as in the fault run.
    pi_values, po_observed = mode_values(d, args)
    structure(d, {b: v[0] for b, v in po_observed.items()}, {b: v[1] for b, v in po_observed.items()})
    faults = make_faults(d)
    # Net faults at random, and up to 8 on nets that feed a clock gate's ENA
    # (finding U11: the simulator must not see them either).
    enable_nets = {inst.conns[inst.model.enable] for inst in d.icgs}
    candidates = [i for i, f in enumerate(faults) if f[0] == F_NET and f[1] not in enable_nets]
    enables = [i for i, f in enumerate(faults) if f[0] == F_NET and f[1] in enable_nets]
    sample = rng.sample(enables, min(8, len(enables)))
    sample = sorted(sample + rng.sample(candidates, min(max(args.cross_check_faults - len(sample), 0),
                                                         len(candidates))))

    ports = [(bit, direction) for _, bit, direction in [(n, b, "input") for n, b in d.pis] +
             [(n, b, "output") for n, b in d.pos]]
    scan_ins = [bit for net, bit in d.pis if re.match(args.scan_in_pattern, bit)]
    longest = max(len(flops) for _, _, flops in d.chains)
    free = [bit for net, bit in d.pis if bit in pi_values and pi_values[bit][0] == 2]
    captures = [{bit: rng.randint(0, 1) for bit in free} for _ in range(npat)]
    streams = [[{bit: rng.randint(0, 1) for bit in scan_ins} for _ in range(longest)] for _ in range(npat)]
    capture_clocks = d.clocks if args.capture_clocks == "all" else d.clocks[:1]

    # Bench.
    def decl_of(bit):
        return re.sub(r"\[\d+\]$", "", bit)
    widths = defaultdict(list)
    for bit, direction in ports:
        match = re.match(r"(.+)\[(\d+)\]$", bit)
        widths[decl_of(bit)].append(int(match.group(2)) if match else None)
    lines = ["`timescale 1ns/1ps", "module scan_faults_tb;"]
    directions = {decl_of(bit): direction for bit, direction in ports}
    for name, bits in widths.items():
        width = "" if bits == [None] else f"[{max(bits)}:{min(bits)}]"
        lines.append(f"  {'reg' if directions[name] == 'input' else 'wire'} {width} {name};")
    lines.append(f"  {args.top} dut ({', '.join(f'.{name}({name})' for name in widths)});")
    lines.append("  integer fd;")
    flop_refs = [vref(inst.name) + "." + inst.model.outputs[0] for inst in d.flops]
    lines.append("  task dump_flops; begin")
    for ref in flop_refs:
        lines.append(f"    $fwrite(fd, \"%b\", {ref});")
    lines.append("    $fwrite(fd, \"\\n\"); end endtask")
    lines.append("  task dump_outputs; begin")
    for net, bit in d.pos:
        lines.append(f"    $fwrite(fd, \"%b\", {bit});")
    lines.append("    $fwrite(fd, \"\\n\"); end endtask")
    for p in range(npat):
        lines.append(f"  task load_{p}; begin")
        lines.append("    scan_en = 1'b1;")
        for cycle in range(longest):
            values = " ".join(f"{bit} = 1'b{streams[p][cycle][bit]};" for bit in scan_ins)
            lines.append(f"    {values} #5; " + " ".join(f"{c} = 1'b1;" for c in d.clocks) + " #5; " +
                         " ".join(f"{c} = 1'b0;" for c in d.clocks))
        lines.append(f"  end endtask")
        lines.append(f"  task inputs_{p}; begin")
        for bit in free:
            lines.append(f"    {bit} = 1'b{captures[p][bit]};")
        for port, value in d.cap_cases.items():
            lines.append(f"    {port} = 1'b{value};")
        lines.append("  end endtask")
    lines.append("  task pulse; begin #5; " + " ".join(f"{c} = 1'b1;" for c in capture_clocks) + " #5; " +
                 " ".join(f"{c} = 1'b0;" for c in capture_clocks) + " #5; end endtask")
    lines.append("  initial begin")
    lines.append(f"    fd = $fopen(\"{out / 'cross_check.out'}\", \"w\");")
    for net, bit in d.pis:
        if bit in d.clocks:
            lines.append(f"    {bit} = 1'b0;")
        elif bit in d.shf_cases:
            lines.append(f"    {bit} = 1'b{d.shf_cases[bit]};")
        else:
            lines.append(f"    {bit} = 1'b0;")
    lines.append("    #10;")
    for p in range(npat):
        lines.append(f"    load_{p}; inputs_{p}; #5;")
        lines.append(f"    $fwrite(fd, \"B {p} \"); dump_flops; $fwrite(fd, \"O {p} \"); dump_outputs;")
        lines.append(f"    pulse; $fwrite(fd, \"A {p} \"); dump_flops;")
        for k in sample:
            ref = vref(d.net_names[faults[k][1]])
            lines.append(f"    load_{p}; inputs_{p}; force {ref} = 1'b{faults[k][3]}; #5;")
            lines.append(f"    $fwrite(fd, \"FO {p} {k} \"); dump_outputs;")
            lines.append(f"    pulse; $fwrite(fd, \"FA {p} {k} \"); dump_flops;")
            # The flop that drives the forced net: its state from inside the
            # kit's model (int_fwire_<state>), not from the forced output.
            for inst in d.flops:
                if any(inst.conns[pin] == faults[k][1] for pin in inst.model.outputs):
                    lines.append(f"    $fwrite(fd, \"FS {p} {k} {inst.index} %b\\n\", "
                                 f"{vref(inst.name)}.int_fwire_{inst.model.state_var});")
            lines.append(f"    release {ref};")
    lines.append("    $fclose(fd); $finish;")
    lines.append("  end")
    lines.append("endmodule")
    bench = out / "scan_faults_tb.sv"
    bench.write_text("\n".join(lines) + "\n")

    # Black boxes get stubs whose outputs are X, as the core assumes (the
    # project's behavioural RAM models would return data written during the
    # shift, which a tester cannot know).
    stubs = []
    macros = parse_lef_macros(args.lef)
    for cell in sorted({inst.cell for inst in d.instances if inst.kind == "blackbox"}):
        pins = lef_port_bits(macros[cell])
        stubs.append(f"module {cell} ({', '.join(pins)});")
        for base, bits in pins.items():
            direction = "output" if bits[0][1] == "OUTPUT" else "input"
            width = f"[{len(bits) - 1}:0] " if len(bits) > 1 or bits[0][0] != base else ""
            stubs.append(f"  {direction} {width}{base};")
            if direction == "output":
                stubs.append(f"  assign {base} = 'x;")
        stubs.append("endmodule")
    stub_file = out / "blackbox_stubs.v"
    stub_file.write_text("\n".join(stubs) + "\n")
    files = scan_shift.cell_models(out) + [stub_file]
    files += [Path(n) for n in args.netlist] + [bench]
    command = simulator.split() + ["--top", "scan_faults_tb", "-nospecify"] + [str(f) for f in files]
    start = time.time()
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=7200)
    (out / "cross_check_sim.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not (out / "cross_check.out").is_file():
        raise Failure("simulator failed:\n" + "\n".join((result.stdout + result.stderr).splitlines()[-15:]))
    log(f"simulator: {time.time() - start:.1f} s")
    before, after, outs, fouts, fafter, fstate = {}, {}, {}, {}, {}, {}
    for line in (out / "cross_check.out").read_text().splitlines():
        words = line.split()
        if words[0] == "B":
            before[int(words[1])] = words[2]
        elif words[0] == "A":
            after[int(words[1])] = words[2]
        elif words[0] == "O":
            outs[int(words[1])] = words[2]
        elif words[0] == "FO":
            fouts[(int(words[1]), int(words[2]))] = words[3]
        elif words[0] == "FA":
            fafter[(int(words[1]), int(words[2]))] = words[3]
        elif words[0] == "FS":
            fstate[(int(words[1]), int(words[2]), int(words[3]))] = words[4]

    # Core on the same loaded states and inputs.
    inv = [inst.model.out_inv[inst.model.outputs[0]] for inst in d.flops]

    def state_of(ch, f):
        if ch not in "01":
            return 2
        return int(ch) ^ inv[f]
    vectors = []
    pi_net = {bit: net for net, bit in d.pis}
    for p in range(npat):
        pis = {pi_net[bit]: captures[p][bit] for bit in free}
        states = [state_of(before[p][f], f) for f in range(len(d.flops))]
        vectors.append((pis, states))
    model_path, results_path = out / "cross_check_model.txt", out / "cross_check_results.txt"
    write_model(d, faults, args, model_path, pi_values, po_observed, vectors)
    result = subprocess.run([str(binary), str(model_path), str(results_path)], capture_output=True, text=True)
    if result.returncode != 0:
        raise Failure("core failed: " + result.stderr[-500:])
    vnext, vout, vfault = {}, {}, {}
    for line in results_path.read_text().splitlines():
        words = line.split()
        if words[0] == "vnext":
            vnext[int(words[1])] = words[2]
        elif words[0] == "vout":
            vout[int(words[1])] = words[2]
        elif words[0] == "vfault":
            vfault[int(words[1])] = int(words[2])

    # Fault-free comparison.
    agree = wrong = core_x = sim_x = 0
    wrong_list = []
    for p in range(npat):
        for f in range(len(d.flops)):
            if not d.scan[f]:
                continue
            core = vnext[f][p]
            sim = state_of(after[p][f], f)
            if core == "x":
                core_x += 1 if sim != 2 else 0
                agree += 1 if sim == 2 else 0
            elif sim == 2:
                sim_x += 1
            elif int(core) == sim:
                agree += 1
            else:
                wrong += 1
                wrong_list.append(f"pattern {p} flop {d.flops[f].name}: core {core}, simulator {sim}")
        for o, (net, bit) in enumerate(d.pos):
            core, sim = vout[o][p], outs[p][o]
            if core in "01" and sim in "01" and core != sim:
                wrong += 1
                wrong_list.append(f"pattern {p} output {bit}: core {core}, simulator {sim}")

    # Faults.
    f_agree = f_core_only = f_sim_only = 0
    enable_seen = enable_runs = 0
    fault_lines = []
    for k in sample:
        for p in range(npat):
            sim_det = False
            for f in range(len(d.flops)):
                if not d.scan[f]:
                    continue
                g, b = state_of(after[p][f], f), state_of(fafter[(p, k)][f], f)
                if (p, k, f) in fstate:
                    # The flop that drives the forced net: its captured state.
                    b = int(fstate[(p, k, f)]) if fstate[(p, k, f)] in "01" else 2
                if g != 2 and b != 2 and g != b:
                    sim_det = True
                    break
            if not sim_det and po_observed:
                for o, (net, bit) in enumerate(d.pos):
                    g, b = outs[p][o], fouts[(p, k)][o]
                    if po_observed[bit][0] and g in "01" and b in "01" and g != b:
                        sim_det = True
                        break
            core_det = bool(vfault[k] >> p & 1)
            if faults[k][1] in enable_nets:
                enable_seen += int(sim_det)
                enable_runs += 1
            if core_det == sim_det:
                f_agree += 1
            elif core_det:
                f_core_only += 1
                fault_lines.append(f"{faults[k][4].name}/{faults[k][5]} stuck-at-{faults[k][3]} pattern {p}: "
                                   "core detects, simulator does not")
            else:
                f_sim_only += 1
                fault_lines.append(f"{faults[k][4].name}/{faults[k][5]} stuck-at-{faults[k][3]} pattern {p}: "
                                   "simulator detects, core does not")
    text = [f"cross-check of {args.top} against {simulator} with the kit's cell models",
            f"  {npat} patterns loaded through the chains, one capture each",
            "  black boxes are stubs that drive X, as in the core",
            f"  fault-free captures: {agree} agree, {wrong} differ, {core_x} X in the core but known in "
            f"the simulator (X pessimism), {sim_x} known in the core but X in the simulator",
            f"  {len(sample)} net faults forced during capture, per pattern: {f_agree} agree, "
            f"{f_core_only} detected by the core only, {f_sim_only} by the simulator only",
            f"  of these, faults on nets that feed a clock gate's ENA: {enable_runs} fault-patterns, "
            f"{enable_seen} detected by the simulator"]
    text += ["  " + line for line in wrong_list[:20] + fault_lines[:20]]
    ok = wrong == 0 and sim_x == 0 and f_core_only == 0
    text.append(f"cross check {args.top}: {'PASS' if ok else 'FAIL'}")
    (out / "cross_check.txt").write_text("\n".join(text) + "\n")
    print("\n".join(text))
    return 0 if ok else 1


# ============================================================================
# Self-test: a small hand-written netlist with known answers, and bad inputs
# ============================================================================
def case_args(out, netlist, **extra):
    argv = ["--top", extra.pop("top", "sf_tiny"), "--netlist", str(netlist),
            "--chains", str(extra.pop("chains", CASES / "sf_tiny_chains.txt")),
            "--capture-sdc", str(CASES / "sf_tiny_capture.sdc"), "--shift-sdc", str(CASES / "sf_tiny_shift.sdc"),
            "--out", str(out), "--patterns", "1024", "--shift-patterns", "64", "--threads", "2",
            "--lef", str(CASES / "sf_bb.lef")]
    for key, value in extra.items():
        argv += [f"--{key.replace('_', '-')}", str(value)] if value is not True else [f"--{key.replace('_', '-')}"]
    return finish_args(parser().parse_args(argv))


def expect_failure(name, out, netlist, text, **extra):
    try:
        run(case_args(out / name, netlist, **extra))
    except Failure as error:
        ok = text in str(error)
        print(f"{'PASS' if ok else 'FAIL'} bad case {name}: failed with: {str(error).splitlines()[0]}")
        return ok
    print(f"FAIL bad case {name}: the run passed")
    return False


def self_test(out, bad_only):
    results = []
    good = CASES / "sf_tiny.v"
    if not bad_only:
        expected = {}
        for line in (CASES / "sf_expected.txt").read_text().splitlines():
            words = line.split("#", 1)[0].split()
            if words:
                expected[tuple(words[:3])] = words[3]
        result = run(case_args(out / "tiny", good))
        got = {}
        for i, f in enumerate(result["faults"]):
            got[(f[4].name, f[5], str(f[3]))] = result["classes"][i]
        wrong = [f"{' '.join(k)}: expected {v}, got {got.get(k)}" for k, v in expected.items() if got.get(k) != v]
        # Every fault not listed must be detected.
        wrong += [f"{' '.join(k)}: expected detected, got {v}" for k, v in got.items()
                  if k not in expected and not v.startswith("DT")]
        ok = not wrong
        for text in wrong[:20]:
            print("  " + text)
        print(f"{'PASS' if ok else 'FAIL'} case tiny: {result['detected']} of {result['total']} detected, "
              f"{len(expected)} listed exceptions checked")
        results.append(ok)
        # What-if: the gate's test enable from scan_en makes the enable cone observable.
        result = run(case_args(out / "tiny_whatif", good, icg_test_enable="scan_en"))
        enable = [result["classes"][i] for i, f in enumerate(result["faults"]) if f[6] == "icg_enable"]
        ok = all(c.startswith("DT") for c in enable) and enable
        print(f"{'PASS' if ok else 'FAIL'} case tiny what-if: ENA faults {enable}")
        results.append(bool(ok))
        # The core against the Verilog simulator, when there is one.
        if os.environ.get("SIM"):
            status = cross_check(case_args(out / "tiny_cross", good, cross_check=16, cross_check_faults=40),
                                 lambda text: None)
            print(f"{'PASS' if status == 0 else 'FAIL'} case tiny cross-check with {os.environ['SIM']}")
            results.append(status == 0)
        else:
            print("(no SIM: cross-check case left out)")
    results.append(expect_failure("unknown_cell", out, CASES / "sf_bad_unknown_cell.v", "unknown cells"))
    bad_line = next(n for n, line in enumerate((CASES / "sf_bad_unparsed.v").read_text().splitlines(), 1)
                    if "always" in line)
    results.append(expect_failure("unparsed_line", out, CASES / "sf_bad_unparsed.v",
                                  f"sf_bad_unparsed.v:{bad_line}: cannot read"))
    results.append(expect_failure("missing_file", out, CASES / "sf_no_such_file.v", "missing file"))
    results.append(expect_failure("open_input", out, CASES / "sf_bad_open_input.v", "is not connected"))
    results.append(expect_failure("broken_chain", out, good, "does not follow the chain record",
                                  chains=CASES / "sf_bad_chains.txt"))
    passed = sum(1 for r in results if r)
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if passed == len(results) else 1


def main():
    args = parser().parse_args()
    try:
        if args.self_test or args.bad:
            out = Path(args.out or "/tmp/scan_faults_self_test").resolve()
            return self_test(out, args.bad)
        if args.cross_check:
            def log(text):
                print(text, flush=True)
            if not 1 <= args.cross_check <= 64:
                raise Failure("--cross-check takes 1 to 64 patterns")
            return cross_check(finish_args(args), log)
        result = run(finish_args(args))
        return 0 if result["verdict"] == "PASS" else 1
    except Failure as error:
        print(f"scan faults: FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
