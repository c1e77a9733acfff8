#!/usr/bin/env bash
# One testbench run on the simulator: FILE_LIST TOP SEED PLUSARGS...
set -u
list=$1
top=$2
seed=$3
shift 3
exec poppy sim -f "$list" --top "$top" --seed "$seed" --threads 4 --cache build/bench/poppy_cache "$@"
