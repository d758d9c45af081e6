# =============================================================================
# check_common.py : netlist, LEF and report helpers of the own checks
# =============================================================================

import os
import re
import subprocess
import sys
import traceback


class CheckError(Exception):
    pass


# -----------------------------------------------------------------------------
# Verdict and report
# -----------------------------------------------------------------------------

def finish(name, passed, figure, report_path, lines):
    verdict = "PASS" if passed else "FAIL"
    head = f"{verdict} {name}: {figure}"
    if report_path:
        os.makedirs(os.path.dirname(report_path) or ".", exist_ok=True)
        with open(report_path, "w") as report:
            report.write(head + "\n\n")
            for line in lines:
                report.write(line + "\n")
    print(head)
    return 0 if passed else 1


def run_guarded(name, report_path, body):
    # A crash or a parse failure is a failed check with its reason on record.
    try:
        return body()
    except CheckError as error:
        return finish(name, False, f"cannot run ({error})", report_path, [str(error)])
    except Exception as error:
        detail = traceback.format_exc().rstrip().splitlines()
        return finish(name, False, f"crashed ({type(error).__name__}: {error})", report_path, detail)


# -----------------------------------------------------------------------------
# Timer sessions
# -----------------------------------------------------------------------------

def timer_session(command, environment, log_path, timeout):
    # An error line fails the session even where the timer exits 0.
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"timer session timed out (log {log_path})")
    with open(log_path, errors="replace") as log:
        text = log.read()
    if result.returncode != 0 or re.search(r"^\[ERROR|^Error:", text, re.M):
        raise CheckError(f"timer session failed, exit {result.returncode} (log {log_path})")
    return text


# -----------------------------------------------------------------------------
# LEF pin directions
# -----------------------------------------------------------------------------

def read_lef_directions(paths):
    directions = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"missing LEF {path}")
        macro = None
        pin = None
        with open(path) as lef:
            for raw in lef:
                words = raw.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro and len(words) > 1:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and len(words) > 1:
                    directions[macro][pin] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
                    pin = None
    return directions


def platform_lefs(platform):
    folder = os.path.join(platform, "lef")
    if not os.path.isdir(folder):
        raise CheckError(f"missing platform LEF folder {folder}")
    names = sorted(name for name in os.listdir(folder)
                   if re.match(r"asap7sc7p5t_28_(L|R|SL|SRAM)_1x_.*\.lef$", name)
                   or name.startswith("fakeram"))
    return [os.path.join(folder, name) for name in names]


# -----------------------------------------------------------------------------
# Structural Verilog reader
# -----------------------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},.;:=#])
""", re.VERBOSE | re.DOTALL)


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = {}
        self.instances = {}
        self.assigns = []

    def output_pins(self, directions):
        missing = set()
        drivers = {}
        for name, (master, pins) in self.instances.items():
            known = directions.get(master)
            if known is None:
                missing.add(master)
                continue
            for pin, net in pins.items():
                if known.get(pin) == "OUTPUT" and isinstance(net, str):
                    drivers[net] = (name, pin)
        if missing:
            raise CheckError(f"no LEF for cells {', '.join(sorted(missing)[:8])}")
        return drivers


def tokenize(text, path):
    tokens = []
    position = 0
    line = 1
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if not match:
            snippet = text[position:position + 40].split("\n")[0]
            raise CheckError(f"{path}:{line}: unparsed text '{snippet}'")
        kind = match.lastgroup
        value = match.group()
        if kind == "escaped":
            tokens.append(("name", value[1:], line))
        elif kind not in ("space", "comment"):
            tokens.append((kind, value, line))
        line += value.count("\n")
        position = match.end()
    return tokens


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def fail(self, message):
        line = self.tokens[min(self.index, len(self.tokens) - 1)][2] if self.tokens else 0
        raise CheckError(f"{self.path}:{line}: {message}")

    def peek(self):
        if self.index >= len(self.tokens):
            return (None, None, 0)
        return self.tokens[self.index]

    def take(self, value=None, kind=None):
        token = self.peek()
        if token[0] is None:
            self.fail("unexpected end of file")
        if value is not None and token[1] != value:
            self.fail(f"expected '{value}', found '{token[1]}'")
        if kind is not None and token[0] != kind:
            self.fail(f"expected a {kind}, found '{token[1]}'")
        self.index += 1
        return token[1]

    def skip_range(self):
        if self.peek()[1] == "[":
            self.take("[")
            msb = self.take(kind="number")
            self.take(":")
            lsb = self.take(kind="number")
            self.take("]")
            return int(msb), int(lsb)
        return None

    def expression(self):
        token = self.peek()
        if token[1] == "{":
            self.take("{")
            parts = [self.expression()]
            while self.peek()[1] == ",":
                self.take(",")
                parts.append(self.expression())
            self.take("}")
            return tuple(parts)
        if token[0] == "number":
            return "const:" + self.take()
        name = self.take(kind="name")
        if self.peek()[1] == "[":
            self.take("[")
            first = self.take(kind="number")
            if self.peek()[1] == ":":
                self.take(":")
                last = self.take(kind="number")
                self.take("]")
                return tuple(f"{name}[{bit}]" for bit in bit_range(int(first), int(last)))
            self.take("]")
            return f"{name}[{first}]"
        return name


def bit_range(first, last):
    step = -1 if first >= last else 1
    return list(range(first, last + step, step))


def read_netlist(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing netlist {path}")
    with open(path) as source:
        text = source.read()
    parser = Parser(tokenize(text, path), path)
    netlist = Netlist(path)
    widths = {}

    while parser.peek()[0] is not None:
        word = parser.take()
        if word == "module":
            if netlist.module is not None:
                parser.fail("second module; only flat netlists are read")
            netlist.module = parser.take(kind="name")
            if parser.peek()[1] == "(":
                parser.take("(")
                while parser.peek()[1] != ")":
                    parser.take()
                parser.take(")")
            parser.take(";")
        elif word in ("input", "output", "inout", "wire"):
            if parser.peek()[1] == "wire":
                parser.take()
            span = parser.skip_range()
            names = [parser.take(kind="name")]
            while parser.peek()[1] == ",":
                parser.take(",")
                names.append(parser.take(kind="name"))
            parser.take(";")
            for name in names:
                if span:
                    widths[name] = span
                if word != "wire":
                    netlist.ports[name] = word
        elif word == "assign":
            left = parser.expression()
            parser.take("=")
            right = parser.expression()
            parser.take(";")
            netlist.assigns.append((left, right))
        elif word == "endmodule":
            pass
        elif parser.tokens[parser.index - 1][0] == "name":
            master = word
            if parser.peek()[1] == "#":
                parser.fail(f"parameterized instance of {master}")
            name = parser.take(kind="name")
            pins = {}
            parser.take("(")
            while parser.peek()[1] != ")":
                parser.take(".")
                pin = parser.take(kind="name")
                parser.take("(")
                pins[pin] = parser.expression() if parser.peek()[1] != ")" else None
                parser.take(")")
                if parser.peek()[1] == ",":
                    parser.take(",")
            parser.take(")")
            parser.take(";")
            if name in netlist.instances:
                parser.fail(f"instance {name} declared twice")
            netlist.instances[name] = (master, pins)
        else:
            parser.index -= 1
            parser.fail(f"unparsed statement starting '{word}'")

    if netlist.module is None:
        raise CheckError(f"{path}: no module found")
    netlist.widths = widths
    return netlist


def flop_masters(master):
    return re.match(r"(SDF|DFF|DHL|DLL|ASYNC_DFF)", master) is not None


# -----------------------------------------------------------------------------
# Spares used by a metal-only change
# -----------------------------------------------------------------------------

SPARE_NAME = re.compile(r"spare_(r\d+c\d+)_([a-z0-9]+)_(\d+)$")


def read_used_spares(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing list of used spares {path}")
    names = set()
    with open(path) as source:
        for number, raw in enumerate(source, 1):
            line = raw.strip()
            if not line or line.startswith("#"):
                continue
            name = line.split()[0].replace("\\", "")
            if not SPARE_NAME.match(name):
                raise CheckError(f"{path}:{number}: {name} is not a spare name")
            if name in names:
                raise CheckError(f"{path}:{number}: {name} listed twice")
            names.add(name)
    if not names:
        raise CheckError(f"{path}: no spare listed")
    return names


# The checks of one netlist take the list only where every name is a spare
# instance of that netlist.
def used_spares_of(netlist, path):
    if not path:
        return set()
    names = read_used_spares(path)
    absent = sorted(names - set(netlist.instances))
    if absent:
        raise CheckError(f"{path}: {len(absent)} listed spares are not in {netlist.path}, first {absent[0]}")
    return names


def is_tie_cell(master):
    return re.match(r"TIE(HI|LO)x\w*_ASAP7_75t_\w+$", master) is not None


def exit_with(code):
    sys.stdout.flush()
    sys.exit(code)


# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

KIT_CELL_FILES = ("asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
                  "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
                  "asap7sc7p5t_SEQ_RVT_TT_220101.v", "empty.v")


def rtl_files(design_json):
    import json
    if not os.path.isfile(design_json):
        raise CheckError(f"missing {design_json}")
    with open(design_json) as source:
        files = json.load(source)["files"]
    for path in files:
        if not os.path.isfile(path):
            raise CheckError(f"missing RTL file {path}")
    return files


def kit_cell_files(platform):
    folder = os.path.join(platform, "verilog", "stdcell")
    paths = [os.path.join(folder, name) for name in KIT_CELL_FILES]
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"missing kit cell model {path}")
    return paths


def write_vt_wrappers(netlist, directions, path):
    # The kit has behavioural views of its RVT cells only. Each LVT and SLVT
    # cell of the netlist becomes a wrapper around its RVT twin, written in
    # the build folder at run time.
    masters = sorted({master for master, _ in netlist.instances.values()
                      if re.search(r"_ASAP7_75t_(L|SL)$", master)})
    with open(path, "w") as out:
        out.write("// Generated by scripts/check_common.py at run time; not committed.\n")
        for master in masters:
            twin = re.sub(r"_(L|SL)$", "_R", master)
            pins = directions.get(master)
            if not pins:
                raise CheckError(f"no LEF pins for {master}")
            logical = [pin for pin, direction in sorted(pins.items())
                       if pin not in ("VDD", "VSS") and direction in ("INPUT", "OUTPUT")]
            out.write(f"module {master} ({', '.join(logical)});\n")
            for pin in logical:
                out.write(f"  {'output' if pins[pin] == 'OUTPUT' else 'input'} {pin};\n")
            connections = ", ".join(f".{pin}({pin})" for pin in logical)
            out.write(f"  {twin} twin ({connections});\nendmodule\n")
    return path


def run_simulator(template, files, top, folder, name, extra="", timeout=3600):
    import shlex
    import subprocess
    if not template or "{files}" not in template or "{top}" not in template:
        raise CheckError("no simulator command: SIM_COMMAND must be set in tools/tools.mk "
                         "with {files} and {top} in it")
    os.makedirs(folder, exist_ok=True)
    list_path = os.path.join(folder, f"{name}.f")
    with open(list_path, "w") as out:
        for path in files:
            out.write(path + "\n")
    command = template.format(files=list_path, top=top) + (" " + extra if extra else "")
    log_path = os.path.join(folder, f"{name}.log")
    with open(log_path, "w") as log:
        log.write(f"# {command}\n")
        log.flush()
        try:
            result = subprocess.run(shlex.split(command), stdout=log, stderr=subprocess.STDOUT,
                                    timeout=timeout)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = None
    with open(log_path, errors="replace") as log:
        text = log.read()
    return code, text, log_path
