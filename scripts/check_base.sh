#!/bin/sh
set -u

sums=${1:?usage: check_base.sh SUMS OWN_DEF KIT_DEF}
own=${2:?usage: check_base.sh SUMS OWN_DEF KIT_DEF}
kit=${3:?usage: check_base.sh SUMS OWN_DEF KIT_DEF}
test -f "$sums" || { echo "base check: FAIL (no sums $sums)"; exit 1; }
failed=0

# SUMS holds one line a base layout: SHA-256, layout, file name
check() {
    layout=$1
    file=$2
    want=$(awk -v layout="$layout" '$2 == layout { print $1 }' "$sums")
    if [ -z "$want" ]; then
        echo "base check: $layout has no sum in $sums"
        failed=1
        return
    fi
    if [ ! -f "$file" ]; then
        echo "base check: $layout: no file $file"
        failed=1
        return
    fi
    got=$(sha256sum "$file" | cut -d ' ' -f 1)
    if [ "$got" = "$want" ]; then
        echo "base check: $layout $file $got, release 1.2's"
    else
        echo "base check: $layout $file $got differs from release 1.2's $want"
        failed=1
    fi
}

check dibba_rsc "$own"
check dibba_rsc_eco "$kit"
if [ "$failed" -ne 0 ]; then
    echo "base check: FAIL"
    exit 1
fi
echo "base check: pass"
