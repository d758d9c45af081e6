#!/usr/bin/env bash
# =============================================================================
# run.sh : eqcheck of a layout netlist against the RTL reference
# =============================================================================

# Usage: run.sh WORK REFERENCE NETLIST HINTS THREADS
# eqcheck refuses a path through a link and inputs in its own folder, so it
# runs in the resolved folder with its inputs in in/.
set -euo pipefail

work=$(realpath -m "$1")
reference=$2
netlist=$3
hints=$4
threads=$5
here=$(cd "$(dirname "$0")" && pwd)
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM

rm -rf "$work"
mkdir -p "$work/in"
cp "$reference" "$work/in/ref.v"
cp "$reference.boxes" "$work/in/ref.v.boxes"
python3 "$here/strip_scan_out.py" "$netlist" "$work/in/net.v"
cp -r "$hints" "$work/in/hints"

libraries=""
for vt in LVT RVT SLVT; do
  for file in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
              OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
              SEQ_${vt}_SS_nldm_220123.lib; do
    libraries="$libraries'$lib_dir/asap7sc7p5t_$file', "
  done
done
for macro in fakeram7_256x256 fakeram_256x64; do
  libraries="$libraries'$lib_dir/$macro.lib', "
done
sed -e "s|@LIBERTY@|[${libraries%, }]|" -e "s|@THREADS@|$threads|" "$here/job.yaml" > "$work/in/job.yaml"

cd "$work"
status=0
eqcheck --config in/job.yaml > equiv.log 2>&1 || status=$?
grep -i "verdict" equiv.log | tail -3 || true
echo "eqcheck exit $status"
if [ "$status" -eq 0 ]; then
  touch equiv.pass
fi
exit $status
