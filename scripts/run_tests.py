# =============================================================================
# run_tests.py : model tests, unit benches and top bench runs
# =============================================================================

import argparse
import concurrent.futures
import json
import re
import pathlib
import subprocess
import sys
import time
import tomllib

ROOT = pathlib.Path(__file__).resolve().parent.parent

UNIT_BENCHES = [
    "cte_reasm_tb",
    "cte_decap_ingress_tb",
    "cte_decap_convert_tb",
    "cte_encap_front_tb",
    "cte_encap_back_tb",
    "cte_control_tb",
    "cte_apb_reset_tb",
    "cte_mbist_tb",
]

# REASM_CONTEXTS of the extra mixed runs
MIXED_CONTEXTS = [12, 18]

# Unit benches that take the bench's frame classes and model, one run per
# plusargs entry
MODEL_FILES = ["tb/cte_tb_pkg.sv", "tb/cte_tb_model.sv"]
UNIT_RUNS = [
    ("cte_decap_gates_tb", ["+test=gates +require_unit_offers", "+test=reset", "+test=enable", "+test=reuse"], MODEL_FILES),
]

parser = argparse.ArgumentParser()
parser.add_argument("--simulator", required=True, help="run script: FILE_LIST TOP SEED [PLUSARGS]")
parser.add_argument("--out", default="build/tests")
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--period-ns", help="clk period of the top bench runs; default: design.json's first clock")
parser.add_argument("--design", default="design.json", help="design description")
parser.add_argument("--unit-dir", default="tb/unit", help="folder of the unit benches")
parser.add_argument("--config", default="signoff/cte_fast.toml", help="sign-off configuration with the extra benches")
parser.add_argument("--model-tests", default="tests/test_model.py", help="tests of the reference model")
parser.add_argument("--misses", default="tests/misses.txt", help="runs that fail as listed misses, with a stand-in period")
parser.add_argument("--only", help="run only the runs whose name matches this regular expression, without the model tests")
options = parser.parse_args()

out = ROOT / options.out
out.mkdir(parents=True, exist_ok=True)
design = json.loads((ROOT / options.design).read_text())
if options.period_ns is None:
    options.period_ns = str(design["clocks"][0]["period_ns"])

# File lists: the RTL, the models of the kit cells and macros, then the bench
models = sorted(str(path.relative_to(ROOT)) for path in (ROOT / "tb" / "models").glob("*.sv"))
rtl_and_models = design["files"] + models


def file_list(name, files):
    path = out / f"{name}.f"
    path.write_text("\n".join(files) + "\n")
    return path


def simulate(name, top, files, plusargs):
    log = out / f"{name}.log"
    command = [options.simulator, str(file_list(name, files)), top, "1"] + plusargs
    start = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    lines = [line for line in log.read_text().splitlines() if line.strip()]
    failed = result.returncode != 0 or any("BENCH FAIL" in line for line in lines)
    if top == design["bench"]["top"]:
        failed = failed or not lines or lines[-1].strip() != "BENCH PASS"
    return name, not failed, time.time() - start, log


# Runs
jobs = []
for bench in UNIT_BENCHES:
    jobs.append((f"unit_{bench}", bench, rtl_and_models + [f"{options.unit_dir}/{bench}.sv"], []))
for bench, entries, files in UNIT_RUNS:
    for entry in entries:
        name = f"unit_{bench}_" + "_".join(argument.lstrip("+").replace("=", "-") for argument in entry.split())
        plusargs = entry.split() + [f"+period_ns={options.period_ns}"]
        jobs.append((name, bench, rtl_and_models + files + [f"{options.unit_dir}/{bench}.sv"], plusargs))
for entry in design["bench"]["plusargs"]:
    plusargs = entry.split() + [f"+period_ns={options.period_ns}"]
    name = "bench_" + "_".join(argument.lstrip("+").replace("=", "-") for argument in entry.split())
    jobs.append((name, design["bench"]["top"], rtl_and_models + design["bench"]["files"], plusargs))

# The mixed run at the ends of the context range of its goal, against a copy
# of the package with another REASM_CONTEXTS in the output folder
PACKAGE = "rtl/cte_pkg.sv"
for contexts in MIXED_CONTEXTS:
    text, found = re.subn(r"(parameter int REASM_CONTEXTS\s*=\s*)\d+", rf"\g<1>{contexts}",
                          (ROOT / PACKAGE).read_text())
    if found != 1:
        sys.exit(f"{PACKAGE}: no single REASM_CONTEXTS parameter")
    package = out / f"contexts_{contexts}" / "cte_pkg.sv"
    package.parent.mkdir(exist_ok=True)
    package.write_text(text)
    files = [str(package) if path == PACKAGE else path for path in rtl_and_models]
    plusargs = ["+test=mixed", f"+period_ns={options.period_ns}"]
    jobs.append((f"bench_test-mixed_contexts-{contexts}", design["bench"]["top"],
                 files + design["bench"]["files"], plusargs))

# Extra benches of the sign-off configuration
config = tomllib.loads((ROOT / options.config).read_text())
for bench in config.get("extra_bench", []):
    for entry in bench["plusargs"]:
        plusargs = entry.split() + [f"+period_ns={options.period_ns}"]
        name = "extra_" + "_".join(argument.lstrip("+").replace("=", "-") for argument in entry.split())
        jobs.append((name, bench["top"], rtl_and_models + bench["files"], plusargs))

# Listed misses: each still runs and must fail; the same run at the stand-in
# period goes first on its command line, where $value$plusargs finds it, and
# must pass. A miss of the design itself has no stand-in ("-").
misses = {}
for line in (ROOT / options.misses).read_text().splitlines():
    if line.strip() and not line.startswith("#"):
        name, period, reason = line.split(None, 2)
        misses[name] = (period, reason)
names = [job[0] for job in jobs]
for name, (period, _) in misses.items():
    if name not in names:
        sys.exit(f"{options.misses}: no run named {name}")
    if period == "-":
        continue
    _, top, files, plusargs = jobs[names.index(name)]
    jobs.append((f"{name}_at_{period}", top, files, [plusargs[0], f"+period_ns={period}"] + plusargs[1:]))

if options.only:
    jobs = [job for job in jobs if re.search(options.only, job[0])]
    if not jobs:
        sys.exit(f"no run matches {options.only}")

passed = 0
failed = 0
missed = 0
with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
    for name, ok, seconds, log in pool.map(lambda job: simulate(*job), jobs):
        if name in misses:
            verdict = "FAIL (listed miss passed)" if ok else "MISS"
            missed += not ok
            failed += ok
        else:
            verdict = "PASS" if ok else "FAIL"
            passed += ok
            failed += not ok
        print(f"{verdict:5s} {name:40s} {seconds:6.1f} s  {log.relative_to(ROOT)}")

# Model tests
if options.only:
    print(f"{passed} passed, {failed} failed, {missed} listed misses ({options.misses})")
    sys.exit(1 if failed else 0)
result = subprocess.run([sys.executable, "-m", "pytest", "-q", "-p", "no:cacheprovider", options.model_tests],
                        cwd=ROOT, capture_output=True, text=True)
(out / "model.log").write_text(result.stdout + result.stderr)
print(f"{'PASS' if result.returncode == 0 else 'FAIL'}  {'model':40s}          {(out / 'model.log').relative_to(ROOT)}")
passed += result.returncode == 0
failed += result.returncode != 0

print(f"{passed} passed, {failed} failed, {missed} listed misses ({options.misses})")
sys.exit(1 if failed else 0)
