#!/bin/sh
# tools/sim_reset.sh FILES.f TOP [SEED]
set -eu
files=$1
top=$2
seed=${3:-1}

# four-state from X: no --x-initial and no -initreg, so every register starts unknown
exec poppy sim -nospecify +define+FUNCTIONAL -f "$files" --top "$top" --seed "$seed"
