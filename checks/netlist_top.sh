#!/usr/bin/env bash
# Prints the name of the one module of a flat netlist, and fails when there is not exactly one.
set -uo pipefail
names=$(sed -n 's/^[[:space:]]*module[[:space:]]\{1,\}\([A-Za-z_][A-Za-z0-9_$]*\).*/\1/p' "${1:?usage: netlist_top.sh NETLIST}") || exit 1
[ "$(printf '%s\n' "$names" | grep -c .)" -eq 1 ] || { echo "netlist_top: $1 has $(printf '%s\n' "$names" | grep -c .) modules" >&2; exit 1; }
echo "$names"
