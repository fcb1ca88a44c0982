#!/bin/sh
set -u

sums=${1:?usage: check_base_selftest.sh SUMS OWN_DEF KIT_DEF OUT_DIR}
own=${2:?usage: check_base_selftest.sh SUMS OWN_DEF KIT_DEF OUT_DIR}
kit=${3:?usage: check_base_selftest.sh SUMS OWN_DEF KIT_DEF OUT_DIR}
out=${4:?usage: check_base_selftest.sh SUMS OWN_DEF KIT_DEF OUT_DIR}
check="$(cd "$(dirname "$0")" && pwd)/check_base.sh"
mkdir -p "$out"
failed=0

# Each case runs the check and wants the given result.
judge() {
    label=$1
    want=$2
    shift 2
    rc=0
    sh "$check" "$@" > "$out/$label.log" 2>&1 || rc=$?
    result=pass
    test "$rc" -eq 0 || result=fail
    if [ "$result" = "$want" ]; then
        echo "ok   $label: $result, $(tail -n 2 "$out/$label.log" | head -n 1)"
    else
        echo "FAIL $label: wanted $want, got $result"
        failed=1
    fi
}

# one component moved by one database unit, in a copy of each base
moved() {
    awk '!done && match($0, /PLACED \( [0-9]+ /) {
        x = substr($0, RSTART + 9, RLENGTH - 10) + 1
        $0 = substr($0, 1, RSTART + 8) x substr($0, RSTART + RLENGTH - 1)
        done = 1
    } { print }' "$1" > "$2"
    cmp -s "$1" "$2" && { echo "self-test: no component moved in $2"; exit 1; }
}
moved "$own" "$out/own_moved.def"
moved "$kit" "$out/kit_moved.def"
head -n -1 "$sums" > "$out/short.sha256"

judge as_built pass "$sums" "$own" "$kit"
judge own_moved fail "$sums" "$out/own_moved.def" "$kit"
judge kit_moved fail "$sums" "$own" "$out/kit_moved.def"
judge swapped fail "$sums" "$kit" "$own"
judge no_sum fail "$out/short.sha256" "$own" "$kit"
judge no_file fail "$sums" "$own" "$out/missing.def"
exit $failed
