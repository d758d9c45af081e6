#!/usr/bin/env python3
# =============================================================================
# probe.py : file lists and summaries of the probes of the run record
# =============================================================================

"""File lists for the probes and summaries of their logs.

probe.py filelist ROOT PROBE OUT   writes the file list of PROBE on the RTL,
                                   kit models and bench package under ROOT
probe.py summary FOLDER            prints the tables of the run record
                                   *Release 1.5 documents: decap latencies and
                                   the refusal after resets* from the logs
                                   that run_all.sh wrote into FOLDER

A probe passes or fails nothing: the summary only counts. It stops with an
error where a log has no PROBE DONE line or a line that it cannot read.
"""

import collections
import glob
import json
import os
import re
import sys

KINDS = {0: "whole frame", 1: "convert-bad frame", 2: "malformed packet",
         3: "first fragment", 4: "middle fragment", 5: "completing fragment",
         6: "fragment, then malformed", 7: "fragment, then convert-bad"}


def filelist(root, probe, out):
    design = json.load(open(os.path.join(root, "design.json")))
    files = [os.path.join(root, f) for f in design["files"]]
    files += sorted(glob.glob(os.path.join(root, "tb", "models", "*.sv")))
    files += [os.path.join(root, "tb", "cte_tb_pkg.sv"), os.path.join(root, "tb", "cte_tb_model.sv")]
    files.append(os.path.abspath(probe))
    with open(out, "w") as handle:
        handle.write("\n".join(os.path.abspath(f) for f in files) + "\n")


def fields(line):
    return dict(item.split("=", 1) for item in line.split()[1:] if "=" in item)


def read(pattern, tag):
    """Lines starting with tag from every log matching pattern."""
    rows = []
    paths = sorted(glob.glob(pattern))
    if not paths:
        sys.exit(f"probe.py: no log matches {pattern}")
    for path in paths:
        text = open(path).read()
        if "PROBE DONE" not in text:
            sys.exit(f"probe.py: {path} has no PROBE DONE line")
        for line in text.splitlines():
            if line.startswith(tag + " "):
                rows.append(line)
    return rows


def ihl_group(ihl):
    return "5-8" if ihl <= 8 else "9-12" if ihl <= 12 else "13-15"


def summary_whole(folder):
    table = collections.defaultdict(collections.Counter)
    for line in read(os.path.join(folder, "whole_*.log"), "WHOLE"):
        f = {k: int(v) for k, v in fields(line).items()}
        gaps = "0-12" if f["gap"] <= 12 else "13-16"
        table[(f["kind"], ihl_group(f["ihl"]), gaps)][f["lat"]] += 1
    print("Whole frame (IHL 5, HLEN 2) after one packet on an idle engine")
    print(f"{'packet before':28} {'its IHL':7} {'gap':5} {'pairs':>6} {'worst':>5}  latencies")
    for key in sorted(table):
        counts = table[key]
        spread = ", ".join(f"{lat}: {n}" for lat, n in sorted(counts.items()))
        print(f"{KINDS[key[0]]:28} {key[1]:7} {key[2]:5} {sum(counts.values()):6} {max(counts):5}  {spread}")
    print()


def summary_long(folder):
    table = collections.defaultdict(collections.Counter)
    for line in read(os.path.join(folder, "long_*.log"), "WHOLE"):
        f = {k: int(v) for k, v in fields(line).items()}
        table[f["kind"]][f["lat"]] += 1
    print("Whole frame after one packet, 12 to 60 idle cycles")
    for kind in sorted(table):
        spread = ", ".join(f"{lat}: {n}" for lat, n in sorted(table[kind].items()))
        print(f"{KINDS[kind]:28} worst {max(table[kind]):3}  {spread}")
    print()


def summary_chain(folder):
    worst = collections.Counter()
    total = 0
    count = 0
    for line in read(os.path.join(folder, "chain_*.log"), "CHAIN"):
        match = re.search(r"seq= (.*) lats=(.*)$", line)
        if not match:
            sys.exit(f"probe.py: cannot read {line}")
        packets = match.group(1).split()
        count += 1
        for item in match.group(2).split():
            index, lat = (int(x) for x in item.split(":"))
            if not packets[index].startswith("W5/2/"):
                continue
            total += 1
            worst[lat] += 1
    spread = ", ".join(f"{lat}: {n}" for lat, n in sorted(worst.items()))
    print(f"Runs of packets: {count} runs, {total} whole frames of IHL 5 and HLEN 2, worst {max(worst)}")
    print(f"  {spread}")
    rows = read(os.path.join(folder, "pattern_*.log"), "PATTERN")
    for line in rows:
        f = fields(line)
        lats = [int(x.split(":")[1]) for x in line.split("lats=")[1].split()]
        print(f"Pattern {f['pat']} (whole {f['wsize']} B, fragment {f['fsize']} B): {' '.join(map(str, lats))}")
    print()


def summary_reasm(folder, pattern, title):
    table = collections.defaultdict(collections.Counter)
    lost = 0
    for path in sorted(glob.glob(os.path.join(folder, pattern))):
        lost += open(path).read().count("PROBE NOTE reasm outs 0")
    for line in read(os.path.join(folder, pattern), "REASM"):
        f = fields(line)
        beats = int(f["lastbeats"])
        table[(int(f["n"]), "fewer than 8" if beats < 8 else "8 or more")][int(f["lat"])] += 1
    print(title)
    print(f"{'pieces':6} {'completing fragment':20} {'frames':>7} {'worst':>5}  latencies")
    for key in sorted(table):
        counts = table[key]
        spread = ", ".join(f"{lat}: {n}" for lat, n in sorted(counts.items()))
        print(f"{key[0]:6} {key[1]:20} {sum(counts.values()):7} {max(counts):5}  {spread}")
    print(f"frames that conversion drops (shorter than a station frame), not counted: {lost}")
    print()


def summary_refusal(folder):
    period = 5.0
    rows = []
    for line in read(os.path.join(folder, "refusal_*.log"), "TRIAL"):
        f = fields(line)
        rows.append((float(f["lead"]), float(f["setup_after_rst"]), float(f["setup_after_preset"]),
                     int(f["refused"]), f["data"]))
    against = 0
    for lead, after_rst, after_preset, refused, data in rows:
        must_refuse = after_rst <= 4 * period or after_preset <= 7 * period
        must_serve = after_rst > 6 * period and after_preset > 9 * period
        if (must_refuse and not refused) or (must_serve and refused):
            against += 1
        if data != ("00000000" if refused else "00000040"):
            against += 1
    refused = [(r, p) for _, r, p, x, _ in rows if x]
    served = [(r, p) for _, r, p, x, _ in rows if not x]
    print(f"Refusal after both resets: {len(rows)} accesses, {against} against interface 5.1")
    print(f"  refused accesses: latest {max(r for r, _ in refused):.1f} ns after rst_n rose;"
          f" margin to the later of 6 periods after rst_n and 9 after presetn"
          f" {-max(min(r - 30.0, p - 45.0) for r, p in refused):.2f} ns")
    print(f"  served accesses: margin past the later of 4 periods after rst_n and 7 after presetn"
          f" {min(max(r - 20.0, p - 35.0) for r, p in served):.2f} ns")
    bins = collections.defaultdict(lambda: [None, None])
    for lead, after_rst, _, x, _ in rows:
        low = 2.5 * ((lead + 12.5) // 2.5) - 12.5
        slot = bins[low]
        if x:
            slot[0] = after_rst if slot[0] is None else max(slot[0], after_rst)
        else:
            slot[1] = after_rst if slot[1] is None else min(slot[1], after_rst)
    print("  presetn ahead of rst_n (ns)   latest refused, earliest served (ns after rst_n)")
    for low in sorted(bins):
        late, early = bins[low]
        late = "-" if late is None else f"{late:.1f}"
        early = "-" if early is None else f"{early:.1f}"
        print(f"  {low:6.1f} to {low + 2.5:6.1f}            {late:>6}, {early:>6}")
    print()


def main():
    if len(sys.argv) == 5 and sys.argv[1] == "filelist":
        filelist(sys.argv[2], sys.argv[3], sys.argv[4])
    elif len(sys.argv) == 3 and sys.argv[1] == "summary":
        folder = sys.argv[2]
        summary_whole(folder)
        summary_long(folder)
        summary_chain(folder)
        summary_reasm(folder, "reasm_*.log", "Reassembled frames, random pieces")
        summary_reasm(folder, "set_*.log", "Reassembled frames, every order of set sizes")
        summary_refusal(folder)
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main()
