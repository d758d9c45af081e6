#!/usr/bin/env bash
# =============================================================================
# simulate.sh : one four-state simulation run
# =============================================================================

# Usage: simulate.sh FILE_LIST TOP SEED [PLUSARGS...]; exits non-zero when the
# run ends on an error or a failed assertion.
set -euo pipefail
file_list=$1
top=$2
seed=$3
shift 3
exec poppy sim -f "$file_list" --top "$top" --seed "$seed" "$@"
