#!/usr/bin/env python3
# =============================================================================
# check_bad_inputs.py : faulty netlist copies for the own checks
# =============================================================================

import argparse
import os
import re
import sys

import check_common as common


def statement_span(text, name):
    escaped = "\\" + name + " "
    start = text.find(escaped)
    if start < 0:
        start = text.find(" " + name + " (")
    if start < 0:
        raise common.CheckError(f"instance {name} not found")
    start = text.rfind("\n", 0, start) + 1
    end = text.find(";", start) + 1
    return start, end


def replace_statement(text, name, edit):
    start, end = statement_span(text, name)
    return text[:start] + edit(text[start:end]) + text[end:]


def set_pin(statement, pin, net):
    changed, count = re.subn(r"\." + pin + r"\([^)]*\)", f".{pin}({net})", statement)
    if count != 1:
        raise common.CheckError(f"pin {pin} not found once in '{statement[:60]}'")
    return changed


def pin_net(statement, pin):
    match = re.search(r"\." + pin + r"\(([^)]*)\)", statement)
    if not match:
        raise common.CheckError(f"pin {pin} not found in '{statement[:60]}'")
    return match.group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    with open(arguments.netlist) as source:
        text = source.read()

    def write(name, content):
        path = os.path.join(arguments.out, name)
        with open(path, "w") as out:
            out.write(content)
        print(f"wrote {path}")

    # Level 1 encap gate replaced by a buffer
    def ungate(statement):
        clock = pin_net(statement, "CLK")
        gated = pin_net(statement, "GCLK")
        name = re.search(r"(\\\S+)", statement).group(1)
        return f" BUFx2_ASAP7_75t_R {name}  (.A({clock}),\n    .Y({gated}));"
    write("gate_removed.v", replace_statement(text, "u_gate_encap.u_icg", ungate))

    # Every RVT cell swapped to SLVT
    write("slvt_swapped.v", re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_SL", text))

    # Core reset synchronizer without its asynchronous reset
    cut = text
    for name in ("u_reset_sync.meta$_DFF_PN0_", "u_reset_sync.release_q$_DFF_PN0_"):
        cut = replace_statement(cut, name, lambda statement: set_pin(statement, "RESETN", "1'b1"))
    write("reset_cut.v", cut)

    # What-if copy: every clock gate's test enable on scan_en. This is a
    # diagnostic of the shift bench, not a repair of the design.
    tied = re.sub(r"(ICGx\w+_ASAP7_75t_\w+\s+\S+\s*\([^;]*?\.SE\()[^)]*\)",
                  r"\1scan_en)", text, flags=re.S)
    write("scan_enable_tied.v", tied)

    # Chain 3 skips one flop: member 100 takes the shift input of member 99
    chains = {}
    current = None
    with open(arguments.chains) as source:
        for line in source:
            header = re.match(r"^chain (\d+) ", line)
            if header:
                current = int(header.group(1))
                chains[current] = []
            elif line.startswith("  "):
                chains[current].append(line.strip().replace("\\", ""))
    before, after = chains[3][99], chains[3][100]
    start, end = statement_span(tied, before)
    shift_in = pin_net(tied[start:end], "SI")
    broken = replace_statement(tied, after, lambda statement: set_pin(statement, "SI", shift_in))
    write("chain_broken.v", broken)
    return 0


if __name__ == "__main__":
    sys.exit(main())
