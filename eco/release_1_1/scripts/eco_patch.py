# =============================================================================
# eco_patch.py : changed register cones as edits of a routed netlist
# =============================================================================

import argparse
import collections
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
parser.add_argument("--old", required=True, help="netlist of the routed database")
parser.add_argument("--changed", required=True, help="registers whose next state differs, one a line")
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--tcl", required=True, help="edits, for the ECO stage to source")
parser.add_argument("--report", required=True)
options = parser.parse_args()

# -----------------------------------------------------------------------------
# Cell views
# -----------------------------------------------------------------------------

outputs_of = collections.defaultdict(set)
for lef in options.lef:
    master = None
    pin = None
    for line in pathlib.Path(lef).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            master = words[1]
        elif words[0] == "PIN" and master:
            pin = words[1]
        elif words[0] == "DIRECTION" and master and pin and words[1].startswith("OUTPUT"):
            outputs_of[master].add(pin)


def sequential(master):
    return re.match(r"(DFF|SDF|ICG|DLL|DHL|fakeram)", master) is not None


def register(master):
    return re.match(r"(DFF|SDF)", master) is not None

# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------

Cell = collections.namedtuple("Cell", "name master pins")

token = re.compile(r"\\(\S+)\s|([A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?)|(\d+'b[01])|([().,;])")


def db_name(match):
    """A name as the database holds it: escaped names keep their brackets
    behind a backslash, bus bits of ports do not."""
    if match.group(1) is not None:
        return match.group(1).replace("[", "\\[").replace("]", "\\]")
    return next(group for group in match.groups() if group is not None)


def read_netlist(path):
    text = re.sub(r"/\*.*?\*/", " ", pathlib.Path(path).read_text(), flags=re.S)
    body = text[text.index(");", text.index("module")) + 2:]
    cells = {}
    ports = set()
    for statement in body.split(";"):
        words = statement.split()
        if not words or words[0] in ("endmodule", "wire"):
            continue
        if words[0] in ("input", "output"):
            declared = statement.replace(words[0], "", 1).strip()
            match = re.match(r"\[(\d+):(\d+)\]\s*(\S+)", declared)
            if match:
                high, low, name = int(match.group(1)), int(match.group(2)), match.group(3)
                ports.update(f"{name}[{bit}]" for bit in range(low, high + 1))
            else:
                ports.add(declared)
            continue
        if words[0] == "assign":
            sys.exit(f"assign statements are not handled: {statement.strip()[:80]}")
        master = words[0]
        rest = statement.strip()[len(master):]
        tokens = [db_name(match) for match in token.finditer(rest)]
        name = tokens[0]
        pins = {}
        position = 1
        while position < len(tokens):
            if tokens[position] == "." or tokens[position].startswith("."):
                pin = tokens[position + 1]
                if tokens[position + 3] == ")":
                    net = None
                    position += 4
                else:
                    net = tokens[position + 3]
                    position += 5
                pins[pin] = net
            else:
                position += 1
        cells[name] = Cell(name, master, pins)
    return cells, ports


def index(cells):
    driver = {}
    loads = collections.defaultdict(list)
    for cell in cells.values():
        for pin, net in cell.pins.items():
            if net is None:
                continue
            if pin in outputs_of[cell.master]:
                driver[net] = (cell.name, pin)
            else:
                loads[net].append((cell.name, pin))
    return driver, loads


new_cells, new_ports = read_netlist(options.new)
old_cells, old_ports = read_netlist(options.old)
new_driver, new_loads = index(new_cells)
old_driver, old_loads = index(old_cells)


def base(name):
    return name.split("$")[0]


old_registers = {base(cell.name): cell for cell in old_cells.values() if register(cell.master)}
new_registers = {base(cell.name): cell for cell in new_cells.values() if register(cell.master)}
auto_name = re.compile(r"^_\d+_$")

# -----------------------------------------------------------------------------
# Registers to carry over
# -----------------------------------------------------------------------------

changed = [line.strip().replace("[", "\\[").replace("]", "\\]")
           for line in pathlib.Path(options.changed).read_text().splitlines()
           if line.strip() and not line.startswith("#")]
for name in changed:
    if name not in old_registers or name not in new_registers:
        sys.exit(f"changed register {name} is not in both netlists")
added = sorted(name for name in new_registers if name not in old_registers)
removed = sorted(name for name in old_registers if name not in new_registers)
if removed:
    sys.exit(f"registers of the routed netlist that the new one lacks: {removed[:5]}")


def clock_root(cells, driver, cell, pin="CLK"):
    """The clock gate or port behind a clock pin, through the tree's buffers."""
    net = cell.pins[pin]
    while net in driver:
        source = cells[driver[net][0]]
        if not re.match(r"(BUF|CLKBUF|INV)", source.master):
            return source.name
        net = source.pins["A"]
    return net


for name in changed:
    old_root = clock_root(old_cells, old_driver, old_registers[name])
    new_root = clock_root(new_cells, new_driver, new_registers[name])
    if old_root != new_root:
        sys.exit(f"{name}: clock root {new_root} in the new netlist, {old_root} in the routed one")

# -----------------------------------------------------------------------------
# Fan-in cones in the new netlist
# -----------------------------------------------------------------------------

# A cone ends at registers, macros, clock gates, ports and at named cells that
# the routed netlist holds too, such as the kept reset bypass.
def boundary(net):
    if net in new_ports or net not in new_driver:
        return True
    cell = new_cells[new_driver[net][0]]
    if sequential(cell.master):
        return True
    return not auto_name.match(cell.name) and cell.name in old_cells


cone = []
seen = set()
roots = [(new_registers[name], "D") for name in changed + added]
stack = [cell.pins[pin] for cell, pin in roots]
while stack:
    net = stack.pop()
    if net is None or re.match(r"\d+'b", net) or boundary(net):
        continue
    cell = new_cells[new_driver[net][0]]
    if cell.name in seen:
        continue
    seen.add(cell.name)
    cone.append(cell)
    for pin, input_net in cell.pins.items():
        if pin not in outputs_of[cell.master]:
            stack.append(input_net)

# Every load of a new register lies in a copied cone
for name in added:
    cell = new_registers[name]
    for net in cell.pins.values():
        if new_driver.get(net) == (cell.name, "QN"):
            for load, _ in new_loads[net]:
                if load not in seen and base(load) not in changed and base(load) not in added:
                    sys.exit(f"new register {name} feeds {load}, which is not carried over")

# -----------------------------------------------------------------------------
# Nets of the routed netlist at the cone boundary
# -----------------------------------------------------------------------------

def old_net(net):
    if net in new_ports:
        buffers = [load for load, _ in old_loads.get(net, []) if re.match(r"BUF", old_cells[load].master)]
        if len(old_loads.get(net, [])) == 1 and buffers:
            return old_cells[buffers[0]].pins["Y"]
        return net
    cell_name, pin = new_driver[net]
    cell = new_cells[cell_name]
    if register(cell.master):
        if base(cell_name) in added:
            return None
        twin = old_registers[base(cell_name)]
    else:
        twin = old_cells.get(cell_name)
        if twin is None:
            sys.exit(f"cone input {net} from {cell_name} has no twin in the routed netlist")
    if pin not in twin.pins or twin.pins[pin] is None:
        sys.exit(f"{twin.name} has no net on {pin}")
    return twin.pins[pin]


net_names = {}


def eco_net(net):
    if net not in net_names:
        net_names[net] = f"eco_net_{len(net_names)}"
    return net_names[net]


lines = ["# Generated by scripts/eco_patch.py from the two netlists; not edited by hand"]
constants = {}
tie_count = 0


def mapped(net):
    """The routed net that stands for a net of the new netlist."""
    global tie_count
    if re.match(r"\d+'b", net):
        if net not in constants:
            master = "TIEHIx1_ASAP7_75t_R" if net.endswith("1") else "TIELOx1_ASAP7_75t_R"
            name = f"eco_tie_{tie_count}"
            tie_count += 1
            constants[net] = eco_net(net)
            lines.append(f"eco_net {constants[net]}")
            lines.append(f"eco_cell {name} {master}")
            lines.append(f"eco_connect {name} {'H' if net.endswith('1') else 'L'} {constants[net]}")
        return ("new", constants[net])
    if boundary(net):
        routed = old_net(net)
        if routed is not None:
            return ("old", routed)
    return ("new", eco_net(net))


def tcl_name(name):
    return "{" + name + "}"


cell_names = {}
for number, cell in enumerate(cone):
    cell_names[cell.name] = f"eco_{number}"

# nets driven inside the cone, and by new registers
for cell in cone:
    for pin in sorted(outputs_of[cell.master]):
        if cell.pins.get(pin):
            lines.append(f"eco_net {eco_net(cell.pins[pin])}")
for name in added:
    lines.append(f"eco_net {eco_net(new_registers[name].pins['QN'])}")

for cell in cone:
    lines.append(f"eco_cell {cell_names[cell.name]} {cell.master}")
    for pin, net in cell.pins.items():
        if net is None:
            continue
        kind, routed = mapped(net) if pin not in outputs_of[cell.master] else ("new", eco_net(net))
        lines.append(f"eco_connect {cell_names[cell.name]} {pin} {tcl_name(routed)}")

# new registers as scan flops of the same size and threshold, on the routed
# tree of their clock gate; scan pins are joined by the ECO stage
for name in added:
    cell = new_registers[name]
    size, vt = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)", cell.master).groups()
    root = clock_root(new_cells, new_driver, cell)
    lines.append(f"eco_flop {tcl_name(cell.name)} SDFHx{size}_ASAP7_75t_{vt} {tcl_name(root)}")
    lines.append(f"eco_connect {tcl_name(cell.name)} QN {eco_net(cell.pins['QN'])}")
    kind, routed = mapped(cell.pins["D"])
    lines.append(f"eco_connect {tcl_name(cell.name)} D {tcl_name(routed)}")

# changed registers take their new cone
for name in changed:
    kind, routed = mapped(new_registers[name].pins["D"])
    lines.append(f"eco_reconnect {tcl_name(old_registers[name].name)} D {tcl_name(routed)}")

pathlib.Path(options.tcl).write_text("\n".join(lines) + "\n")

masters = collections.Counter(cell.master for cell in cone)
report = [
    f"changed_registers {len(changed)}",
    f"added_registers   {len(added)}",
    f"cone_cells        {len(cone)}",
    f"tie_cells         {tie_count}",
    f"new_nets          {len(net_names)}",
]
report += [f"  {master:28s} {count}" for master, count in masters.most_common()]
pathlib.Path(options.report).write_text("\n".join(report) + "\n")
print("\n".join(report[:5]))
