#!/usr/bin/env bash
# =============================================================================
# sim.sh : run a testbench file list in Poppy, four-state
# =============================================================================
#
# Usage: tools/sim.sh FILE_LIST TOP SEED [+PLUSARG...]

set -euo pipefail
list=$1
top=$2
seed=$3
shift 3

# Timing checks are off, so that the cell models run at zero delay
exec poppy sim -f "$list" --top "$top" --seed "$seed" -nospecify "$@"
