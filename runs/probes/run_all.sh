#!/usr/bin/env bash
# =============================================================================
# run_all.sh : the probe runs of the run record, then their summary
# =============================================================================

# Usage: runs/probes/run_all.sh OUT [ROOT] [all|compare] [JOBS]
#
# Runs the probes of the run record *Release 1.5 documents: decap latencies
# and the refusal after resets* with the project's simulator
# (tools/simulate.sh, seed 1) on the RTL under ROOT (default: this checkout),
# writes one log per run into OUT and prints the summary. "compare" runs only
# the whole-frame pairs and the set sizes, for an older RTL exported with git
# archive into ROOT. Make and CI do not call this script.
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
out=$(mkdir -p "$1" && cd "$1" && pwd)
root=$(cd "${2:-$repo}" && pwd)
what=${3:-all}
jobs=${4:-8}

python3 "$here/probe.py" filelist "$root" "$here/decap_latency_probe.sv" "$out/latency.f"
python3 "$here/probe.py" filelist "$root" "$here/apb_refusal_probe.sv" "$out/refusal.f"

# one line per run: log name, top, plusargs
{
  for part in $(seq 0 13); do
    echo "whole_$part decap_latency_probe +mode=whole +part=$part +parts=14"
  done
  for n in 2 3 4; do
    for last in 1 8 16 24 40 64 100 200; do
      echo "set_${n}_$last decap_latency_probe +mode=reasm_set +n=$n +lastsize=$last +part=0 +parts=1"
    done
  done
  if [ "$what" = all ]; then
    for part in $(seq 0 6); do
      echo "long_$part decap_latency_probe +mode=whole_long +part=$part +parts=7"
    done
    for part in $(seq 0 9); do
      echo "chain_a$part decap_latency_probe +mode=chain +count=3000 +part=$part +maxgap=3"
    done
    for part in $(seq 10 13); do
      echo "chain_b$part decap_latency_probe +mode=chain +count=3000 +part=$part +maxgap=14"
    done
    for part in $(seq 100 113); do
      echo "chain_c$part decap_latency_probe +mode=chain +count=2000 +part=$part +maxgap=1 +maxlen=20"
    done
    for pat in FWFWFWFWFWFWFWFWFWFW FWWWWW wWWWW MWMWMW; do
      for whole in 40 100; do
        echo "pattern_${pat}_$whole decap_latency_probe +mode=pattern +pat=$pat +wsize=$whole +fsize=8"
      done
    done
    for part in $(seq 0 13); do
      tick=-1
      case $part in 10) tick=0 ;; 11) tick=1 ;; 12) tick=3 ;; 13) tick=1100 ;; esac
      echo "reasm_$part decap_latency_probe +mode=reasm +count=20000 +part=$((part + 200)) +tick_div=$tick"
    done
    echo "four decap_latency_probe +mode=four_pieces"
    for seed in $(seq 1 14); do
      echo "refusal_$seed apb_refusal_probe +count=300 +seed=$seed +clk_phase=0.$((seed * 7 % 8))5"
    done
  fi
} > "$out/runs.txt"

run_one() {
  local out=$1 repo=$2 name=$3 top=$4
  shift 4
  local list=$out/latency.f
  [ "$top" = apb_refusal_probe ] && list=$out/refusal.f
  "$repo/tools/simulate.sh" "$list" "$top" 1 "$@" > "$out/$name.log" 2>&1
}
export -f run_one
xargs -P "$jobs" -L 1 bash -c 'run_one "$@"' _ "$out" "$repo" < "$out/runs.txt"

if [ "$what" = all ]; then
  python3 "$here/probe.py" summary "$out"
else
  python3 - "$here" "$out" <<'EOF'
import sys
sys.path.insert(0, sys.argv[1])
import probe
probe.summary_whole(sys.argv[2])
probe.summary_reasm(sys.argv[2], "set_*.log", "Reassembled frames, every order of set sizes")
EOF
fi
