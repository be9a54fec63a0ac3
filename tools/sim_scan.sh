#!/bin/sh
# tools/sim_scan.sh FILES.f TOP [SEED]
set -eu
files=$1
top=$2
seed=${3:-1}

# kit cell models run without their specify blocks; the SRAM models need FUNCTIONAL
exec poppy sim -nospecify +define+FUNCTIONAL -f "$files" --top "$top" --seed "$seed"
