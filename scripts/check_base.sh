#!/bin/sh
set -u

usage="usage: check_base.sh SUMS RELEASE LAYOUT=DEF ..."
sums=${1:?$usage}
release=${2:?$usage}
shift 2
test -f "$sums" || { echo "base check: FAIL (no sums $sums)"; exit 1; }
test $# -gt 0 || { echo "base check: FAIL (no layout named)"; exit 1; }
failed=0

# SUMS holds one line a base layout: SHA-256, layout, file name
for pair in "$@"; do
    layout=${pair%%=*}
    file=${pair#*=}
    want=$(awk -v layout="$layout" '$2 == layout { print $1 }' "$sums")
    if [ -z "$want" ]; then
        echo "base check: $layout has no sum in $sums"
        failed=1
    elif [ ! -f "$file" ]; then
        echo "base check: $layout: no file $file"
        failed=1
    else
        got=$(sha256sum "$file" | cut -d ' ' -f 1)
        if [ "$got" = "$want" ]; then
            echo "base check: $layout $file $got, release $release's"
        else
            echo "base check: $layout $file $got differs from release $release's $want"
            failed=1
        fi
    fi
done
if [ "$failed" -ne 0 ]; then
    echo "base check: FAIL"
    exit 1
fi
echo "base check: pass"
