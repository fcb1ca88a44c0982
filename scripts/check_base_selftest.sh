#!/bin/sh
set -u

usage="usage: check_base_selftest.sh SUMS RELEASE OUT_DIR LAYOUT=DEF ..."
sums=${1:?$usage}
release=${2:?$usage}
out=${3:?$usage}
shift 3
test $# -gt 0 || { echo "self-test: no layout named"; exit 1; }
pairs="$*"
check="$(cd "$(dirname "$0")" && pwd)/check_base.sh"
mkdir -p "$out"
failed=0

# Each case runs the check on SUMS and the pairs given and wants the given result.
judge() {
    label=$1
    want=$2
    table=$3
    shift 3
    rc=0
    sh "$check" "$table" "$release" "$@" > "$out/$label.log" 2>&1 || rc=$?
    result=pass
    test "$rc" -eq 0 || result=fail
    if [ "$result" = "$want" ]; then
        reason=$(grep -m 1 -E 'differs|no file|no sum' "$out/$label.log" || tail -n 2 "$out/$label.log" | head -n 1)
        echo "ok   $label: $result, $reason"
    else
        echo "FAIL $label: wanted $want, got $result"
        failed=1
    fi
}

# the pairs with one layout's file replaced
replaced() {
    for pair in $pairs; do
        if [ "${pair%%=*}" = "$1" ]; then
            echo "$1=$2"
        else
            echo "$pair"
        fi
    done
}

# one component moved by one database unit, in a copy of a base
moved() {
    awk '!done && match($0, /PLACED \( [0-9]+ /) {
        x = substr($0, RSTART + 9, RLENGTH - 10) + 1
        $0 = substr($0, 1, RSTART + 8) x substr($0, RSTART + RLENGTH - 1)
        done = 1
    } { print }' "$1" > "$2"
    if cmp -s "$1" "$2"; then
        echo "self-test: no component moved in $2"
        exit 1
    fi
}

judge as_built pass "$sums" $pairs
for pair in $pairs; do
    layout=${pair%%=*}
    moved "${pair#*=}" "$out/${layout}_moved.def"
    judge "${layout}_moved" fail "$sums" $(replaced "$layout" "$out/${layout}_moved.def")
    judge "${layout}_no_file" fail "$sums" $(replaced "$layout" "$out/missing.def")
    grep -v " $layout " "$sums" > "$out/${layout}_no_sum.sha256" || true
    judge "${layout}_no_sum" fail "$out/${layout}_no_sum.sha256" $pairs
done

# two layouts named with each other's DEF
set -- $pairs
if [ $# -ge 2 ]; then
    judge swapped fail "$sums" "${1%%=*}=${2#*=}" "${2%%=*}=${1#*=}"
fi
exit $failed
