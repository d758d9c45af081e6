#!/usr/bin/env python3
# =============================================================================
# grid_trial.py : static IR drop of a trial grid at a set power
# =============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys
import types

import check_common as common
import handoff_power

NAME = "grid_trial"
PHYSICAL_MASTERS = re.compile(r"^(DECAPx\d+|FILLER|FILLERxp5|TAPCELL)_ASAP7_75t_(R|L|SL)$")


# -----------------------------------------------------------------------------
# Instance power
# -----------------------------------------------------------------------------

# A sign-off run leaves the power of every instance in the script of its
# drop analysis, as a Tcl list of name and watts.
def signoff_powers(folder):
    path = os.path.join(folder, "ir", "VDD.tcl")
    if not os.path.isfile(path):
        raise common.CheckError(f"missing {path}")
    text = open(path).read()
    match = re.search(r"^set ::so::watts \[list (.*?)\]$", text, re.M)
    if not match:
        raise common.CheckError(f"{path}: no instance power list")
    items = re.findall(r'"((?:[^"\\]|\\.)*)"', match.group(1))
    if not items or len(items) % 2:
        raise common.CheckError(f"{path}: unparsed instance power list")
    return {name.replace("\\", ""): float(watts) for name, watts in zip(items[0::2], items[1::2])}


def layout_instances(def_path):
    text = open(def_path).read()
    if "\nCOMPONENTS" not in text:
        raise common.CheckError(f"{def_path}: no components")
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    return [(name.replace("\\", ""), master) for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section, re.M)]


# Cells without power in the list must be filler, decap or taps.
def powers_file(powers, instances, path):
    names = {name for name, _ in instances}
    unknown = sorted(set(powers) - names)
    if unknown:
        raise common.CheckError(f"{len(unknown)} listed instances are not in the layout, such as {unknown[0]}")
    missing = [(name, master) for name, master in instances if name not in powers and
               not PHYSICAL_MASTERS.match(master)]
    if missing:
        raise common.CheckError(f"{len(missing)} logic instances have no power, such as {missing[0][0]} "
                                f"({missing[0][1]})")
    with open(path, "w") as out:
        for name, _ in instances:
            out.write(f"{{{name}}} {powers.get(name, 0.0):.6e}\n")
    return len(instances) - len(powers)


# -----------------------------------------------------------------------------
# Trial
# -----------------------------------------------------------------------------

def check(arguments):
    os.makedirs(arguments.work, exist_ok=True)
    powers = signoff_powers(arguments.signoff_dir)
    listed_mw = 1000 * sum(powers.values())
    scale = arguments.mw / listed_mw
    instances = layout_instances(arguments.def_file)
    powers_path = os.path.join(arguments.work, "powers.txt")
    physical = powers_file(powers, instances, powers_path)

    # feed points of the trial grid, written as make signoff would
    config = os.path.join(arguments.work, "feed.toml")
    shutil.copyfile(arguments.config, config)
    subprocess.run([sys.executable, "scripts/bump_sources.py", "--def", arguments.def_file, "--config", config],
                   check=True, stdout=subprocess.DEVNULL)
    changed = open(config).read() != open(arguments.config).read()
    sources = handoff_power.feed_points(config)
    size = handoff_power.strap_width(arguments.def_file, "M9")
    volts = handoff_power.typical_volts(arguments.platform)
    stem = os.path.join(arguments.work, "sources")
    for net, points in sources.items():
        with open(f"{stem}_{net}.csv", "w") as out:
            for _, x, y in points:
                out.write(f"{x:.3f}, {y:.3f}, {size:.3f}, {volts if net == 'VDD' else 0.0}\n")

    session = types.SimpleNamespace(work=arguments.work, def_file=arguments.def_file, openroad=arguments.openroad,
                                    timeout=arguments.timeout)
    result = handoff_power.run_ir(session, "trial", powers_path, scale, stem, volts)
    lines = [f"layout        {arguments.def_file}",
             f"power         {arguments.signoff_dir}: {listed_mw:.3f} mW over {len(powers)} instances, "
             f"scaled by {scale:.5f} to {arguments.mw:.2f} mW ({physical} filler, decap and tap cells at 0)",
             f"feed points   " + ", ".join(f"{net} {len(points)}" for net, points in sources.items())
             + (" (differ from the configuration's)" if changed else " (as in the configuration)"),
             "",
             "rail  drop_%   worst_mV  at"]
    for net in ("VDD", "VSS"):
        rail = result["rails"][net]
        drop, instance, _, x, y = rail["worst"]
        lines.append(f"{net:<5} {rail['percent']:>6.2f}   {1000 * drop:>8.2f}  {instance} ({x:.1f}, {y:.1f})")
    passed = all(result["rails"][net]["percent"] <= arguments.limit_pct for net in ("VDD", "VSS"))
    figure = ", ".join(f"{net} {result['rails'][net]['percent']:.2f}%" for net in ("VDD", "VSS"))
    return common.finish(NAME, passed, f"{figure} at {arguments.mw:.2f} mW (limit {arguments.limit_pct:.1f}% each)",
                         os.path.join(arguments.work, "grid_trial.txt"), lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--signoff-dir", required=True)
    parser.add_argument("--mw", type=float, default=26.0)
    parser.add_argument("--limit-pct", type=float, default=2.0)
    parser.add_argument("--config", default="signoff/cte_base.toml")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()
    return common.run_guarded(NAME, os.path.join(arguments.work, "grid_trial.txt"), lambda: check(arguments))


if __name__ == "__main__":
    sys.exit(main())
