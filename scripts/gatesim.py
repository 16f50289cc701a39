# Gate-level netlists and their simulation

import glob
import os
import re
import shlex
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)|(\S)")
FLAVOURS = ("L", "SL")


def say(tool, text):
    print(f"{tool}: {text}", flush=True)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.order = []
        self.vectors = {}
        self.instances = []
        self.assigns = []

    def port_bits(self, name):
        msb, lsb = self.ports[name][1:]
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def _tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, word, number, mark = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif word is not None:
            yield ("name", word)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("mark", mark)


def _constant_bits(number):
    if "'" not in number:
        return [f"const{int(number) & 1}"]
    size, value = number.split("'")
    base = value[0].lower() if value[0] not in "sS" else value[1].lower()
    digits = value.lstrip("sS")[1:].replace("_", "")
    width = int(size) if size else 32
    if base == "b":
        bits = digits
    elif base == "h" and not re.search(r"[xz]", digits, re.I):
        bits = bin(int(digits, 16))[2:]
    elif base == "d":
        bits = bin(int(digits))[2:]
    else:
        bits = "x" * width
    bits = bits.rjust(width, "0")[-width:]
    return [f"const{bit.lower()}" for bit in bits]


class Parser:
    def __init__(self, text):
        self.tokens = list(_tokens(text))
        self.position = 0

    def peek(self, ahead=0):
        index = self.position + ahead
        return self.tokens[index] if index < len(self.tokens) else ("end", "")

    def take(self, value=None):
        token = self.peek()
        if value is not None and token[1] != value:
            raise ValueError(f"expected '{value}', found '{token[1]}' at token {self.position}")
        self.position += 1
        return token

    def range(self):
        if self.peek()[1] != "[":
            return None, None
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while self.peek()[1] != "}":
                bits.extend(self.expression(module))
                if self.peek()[1] == ",":
                    self.take(",")
            self.take("}")
            return bits
        if kind == "number":
            self.take()
            return _constant_bits(value)
        if kind != "name":
            raise ValueError(f"unexpected '{value}' at token {self.position}")
        self.take()
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take()[1])
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
            self.take("]")
            return [f"{value}[{high}]"]
        if value in module.vectors:
            msb, lsb = module.vectors[value]
            step = -1 if msb >= lsb else 1
            return [f"{value}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [value]

    def module(self):
        self.take("module")
        module = Module(self.take()[1])
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                token = self.take()
                if token[0] == "name" and token[1] not in ("input", "output", "inout", "wire", "logic"):
                    module.order.append(token[1])
            self.take(")")
        self.take(";")
        while True:
            kind, value = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if kind == "end":
                raise ValueError(f"module {module.name} has no endmodule")
            if value in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.take()
                msb, lsb = self.range()
                while True:
                    name = self.take()[1]
                    if value in ("input", "output", "inout"):
                        module.ports[name] = (value, msb, lsb)
                        if name not in module.order:
                            module.order.append(name)
                    if msb is not None:
                        module.vectors[name] = (msb, lsb)
                    if self.peek()[1] == ",":
                        self.take(",")
                        continue
                    break
                self.take(";")
            elif value == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.extend(zip(left, right))
            elif kind == "name":
                cell = self.take()[1]
                name = self.take()[1]
                pins = {}
                self.take("(")
                while self.peek()[1] != ")":
                    self.take(".")
                    pin = self.take()[1]
                    self.take("(")
                    bits = [] if self.peek()[1] == ")" else self.expression(module)
                    self.take(")")
                    pins[pin] = bits
                    if self.peek()[1] == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances.append((cell, name, pins))
            else:
                raise ValueError(f"unexpected '{value}' at token {self.position} in module {module.name}")


def read_netlists(paths, tool):
    modules = {}
    for path in paths:
        start = time.time()
        with open(path) as handle:
            parser = Parser(handle.read())
        while parser.peek()[0] != "end":
            if parser.peek()[1] != "module":
                raise ValueError(f"{path}: text outside a module at token {parser.position}")
            module = parser.module()
            modules[module.name] = module
            say(tool, f"read {module.name} from {path}: {len(module.instances)} instances "
                      f"({time.time() - start:.1f} s)")
    return modules


# Write the kit's cell models, with the project's own in their place, and list the model files
def cell_library(work, tool):
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    folder = os.path.join(platform, "verilog", "stdcell")
    sources = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*.v")))
    if not sources or not os.path.isfile(os.path.join(folder, "empty.v")):
        raise FileNotFoundError(f"no cell models in {folder}")
    sources.append(os.path.join(folder, "empty.v"))
    own = sorted(glob.glob(os.path.join(ROOT, "models", "cells", "*.v")))
    replaced = set()
    for path in own:
        replaced.update(re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M))

    # Take each unit once, and make the other threshold flavours from the RVT models
    # The kit ships RVT models alone. The flavours share their function and pins.
    units = []
    seen = set()
    for path in sources:
        text = open(path).read()
        for match in re.finditer(r"^(module|primitive)\s+(\w+).*?^end\1", text, re.S | re.M):
            kind, name = match.group(1), match.group(2)
            if name in seen:
                continue
            seen.add(name)
            if name not in replaced:
                units.append(match.group(0))
            if kind == "module" and name.endswith("_ASAP7_75t_R"):
                for flavour in FLAVOURS:
                    units.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", match.group(0), count=1))
    os.makedirs(work, exist_ok=True)
    library = os.path.join(work, "cells.v")
    with open(library, "w") as handle:
        handle.write("// Cell models for simulation, made from the kit's at run time\n`timescale 1ns/1ps\n\n")
        handle.write("\n\n".join(units) + "\n")
    say(tool, f"cell models from {folder} and {len(own)} of the project's own in {library}")
    macros = sorted(glob.glob(os.path.join(ROOT, "models", "macros", "*.sv")))
    return [library] + own + macros


# Refuse a simulation command without its two fields
def check_command(command, tool):
    if "{files}" not in command or "{top}" not in command:
        fail(tool, f"the simulation command '{command}' lacks {{files}} or {{top}}")


# Run the simulation command on a file list
def simulate(command, work, files, top, log, tool):
    check_command(command, tool)
    listing = os.path.abspath(os.path.join(work, "files.f"))
    with open(listing, "w") as handle:
        handle.write("\n".join(os.path.abspath(path) for path in files) + "\n")
    words = [word.replace("{files}", listing).replace("{top}", top) for word in shlex.split(command)]
    say(tool, f"simulating in {work}")
    start = time.time()
    with open(log, "w") as handle:
        try:
            status = subprocess.run(words, cwd=work, stdout=handle, stderr=subprocess.STDOUT).returncode
        except OSError as error:
            handle.write(f"{error}\n")
            status = 127
    say(tool, f"simulation ended with exit code {status} after {time.time() - start:.1f} s, log {log}")

    # Show the end of the log when the simulation failed
    if status != 0:
        for line in open(log).read().splitlines()[-8:]:
            say(tool, f"| {line}")
    return status


def fail(tool, text):
    say(tool, text)
    say(tool, "FAIL")
    sys.exit(1)
