#!/usr/bin/env bash
# One four-state simulation: simulate.sh [--netlist] [--incdir DIR] FILE_LIST TOP SEED [PLUSARGS...]
set -u
options=(--threads 4 --build-threads 4)
while [ $# -gt 0 ]; do
  case $1 in
    --netlist) options+=(-nospecify); shift ;;
    --incdir) options+=("+incdir+$2"); shift 2 ;;
    *) break ;;
  esac
done
list=$1
top=$2
seed=$3
shift 3
exec poppy sim -f "$list" "${options[@]}" --top "$top" --seed "$seed" "$@"
