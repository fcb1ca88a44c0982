#!/bin/sh
set -u

sums=${1:?usage: check_netlists.sh SUMS NAME=NETLIST ...}
shift
test -f "$sums" || { echo "netlist check: FAIL (no sums $sums)"; exit 1; }
test $# -gt 0 || { echo "netlist check: FAIL (no netlist named)"; exit 1; }
failed=0

# SUMS holds one line a netlist: SHA-256, name
for pair in "$@"; do
    name=${pair%%=*}
    file=${pair#*=}
    want=$(awk -v name="$name" '$2 == name { print $1 }' "$sums")
    if [ -z "$want" ]; then
        echo "netlist check: $name has no sum in $sums"
        failed=1
    elif [ ! -f "$file" ]; then
        echo "netlist check: $name: no file $file"
        failed=1
    elif [ "$(sha256sum "$file" | cut -d ' ' -f 1)" = "$want" ]; then
        echo "netlist check: $name $file ${want%"${want#????????}"}, as released"
    else
        echo "netlist check: $name $file $(sha256sum "$file" | cut -c 1-8) differs from the released ${want%"${want#????????}"}"
        failed=1
    fi
done
if [ "$failed" -ne 0 ]; then
    echo "netlist check: FAIL"
    exit 1
fi
echo "netlist check: pass"
