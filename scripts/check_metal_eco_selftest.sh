#!/bin/sh
set -u

start=${1:?usage: check_metal_eco_selftest.sh START_DEF OUT_DIR}
out=${2:?usage: check_metal_eco_selftest.sh START_DEF OUT_DIR}
check="$(cd "$(dirname "$0")" && pwd)/check_metal_eco.py"
test -f "$start" || { echo "self-test: no DEF $start"; exit 1; }
mkdir -p "$out"
step=$(awk '$1 == "ROW" { for (i = 1; i < NF; i++) if ($i == "STEP") { print $(i + 1); exit } }' "$start")
test -n "$step" || { echo "self-test: no row step in $start"; exit 1; }
failed=0
keep=0

# Each case runs the check on a copy and wants the given result and a line that names the change.
judge() {
    label=$1
    name=$2
    want=$3
    pattern=$4
    shift 4
    log="$out/$label.log"
    rc=0
    python3 "$check" "$@" "$start" "$out/$name.def" > "$log" 2>&1 || rc=$?
    result=pass
    test "$rc" -eq 0 || result=fail
    if [ "$result" = "$want" ] && grep -Eq -- "$pattern" "$log"; then
        echo "ok   $label: $result, $(tail -n 1 "$log")"
    else
        echo "FAIL $label: wanted $want and /$pattern/, got $result: $(tail -n 1 "$log")"
        failed=1
        keep=1
    fi
}

needs() {
    if grep -Eq -- "$2" "$out/$1.log"; then
        echo "ok   $1: has /$2/"
    else
        echo "FAIL $1: lacks /$2/"
        failed=1
        keep=1
    fi
}

# A copy is removed after its case unless the case went wrong, which leaves the DEF for a look.
tidy() {
    test "$keep" -ne 0 || rm -f "$out/$1.def"
    keep=0
}

components() {
    awk -v change="$1" '
        $1 == "COMPONENTS" { $2 = $2 + change }
        { print }
    ' "$2"
}

# good: one net rerouted on M3
awk '
    $1 == "NETS" { inside = 1 }
    inside && $1 == "-" { net = $2 }
    inside && !done && NF == 10 && $1 == "NEW" && $2 == "M3" && $8 == "*" && $9 ~ /^[0-9]+$/ {
        $9 = $9 + 36
        done = 1
        print net > "/dev/stderr"
    }
    { print }
' "$start" > "$out/rerouted.def" 2> "$out/rerouted.net"
net=$(cat "$out/rerouted.net")
test -n "$net" || { echo "self-test: no M3 wire to reroute in $start"; exit 1; }
pin=$(awk -v net="$net" '$1 == "-" && $2 == net && $3 == "(" { print $4, $5; exit }' "$out/rerouted.def")
printf '%s %s\n' "$net" "$pin" > "$out/present.txt"
printf '%s %s\n' "$net" "${pin% *} NOPIN" > "$out/absent.txt"
rerouted=$(printf '%s' "$net" | sed 's/[][\\.*^$]/\\&/g')
judge rerouted rerouted pass "^nets rerouted: 1: $rerouted\$" --expect-connections "$out/present.txt"
needs rerouted "^M3 +[0-9]+ +1 +1 "
needs rerouted "^connections: 1 expected present"
judge connection_missing rerouted fail "connections missing 1" --expect-connections "$out/absent.txt"
tidy rerouted

# good: one wire written the other way round
awk '
    $1 == "NETS" { inside = 1 }
    inside && !done && NF == 10 && $1 == "NEW" && $2 == "M3" && $8 == "*" && $9 ~ /^[0-9]+$/ {
        end = $9
        $9 = $5
        $5 = end
        done = 1
    }
    { print }
' "$start" > "$out/reversed.def"
judge reversed reversed pass "^nets rerouted: 0\$"
tidy reversed

# good: one pin moved to another net
awk '
    $1 == "NETS" { inside = 1 }
    inside && $1 == "-" && $3 == "(" && $(NF - 2) == "+" && $(NF - 1) == "USE" {
        if (moved == "" && NF >= 17) {
            moved = $(NF - 6) " " $(NF - 5) " " $(NF - 4) " " $(NF - 3)
            line = $1
            for (i = 2; i <= NF - 7; i++) line = line " " $i
            print line " + USE " $NF
            next
        }
        if (moved != "" && !done) {
            line = $1
            for (i = 2; i <= NF - 3; i++) line = line " " $i
            print line " " moved " + USE " $NF
            done = 1
            next
        }
    }
    { print }
' "$start" > "$out/rewired.def"
judge rewired rewired pass "^nets: connections changed 2, new 0, removed 0, wiring alone changed 0"
tidy rewired

# bad: cell moved by one site
awk -v step="$step" '
    $1 == "COMPONENTS" { inside = 1 }
    $1 == "END" && $2 == "COMPONENTS" { inside = 0 }
    inside && !done && $1 == "-" && $3 !~ /^(FILLER|DECAP|TAPCELL)/ && $(NF - 6) == "PLACED" {
        $(NF - 4) = $(NF - 4) + step
        done = 1
    }
    { print }
' "$start" > "$out/moved.def"
judge moved moved fail "cells moved 1\\b"
tidy moved

# bad: cell resized
awk '
    $1 == "COMPONENTS" { inside = 1 }
    $1 == "END" && $2 == "COMPONENTS" { inside = 0 }
    inside && !done && $1 == "-" && $3 !~ /^(FILLER|DECAP|TAPCELL)/ && $3 ~ /_R$/ {
        sub(/_R$/, "_L", $3)
        done = 1
    }
    { print }
' "$start" > "$out/resized.def"
judge resized resized fail "cells resized 1\\b"
tidy resized

# bad: filler removed
awk '
    $1 == "COMPONENTS" { inside = 1 }
    $1 == "END" && $2 == "COMPONENTS" { inside = 0 }
    inside && !done && $1 == "-" && $3 ~ /^FILLER/ { done = 1; next }
    { print }
' "$start" > "$out/filler.tmp"
components -1 "$out/filler.tmp" > "$out/filler_removed.def"
rm -f "$out/filler.tmp"
judge filler_removed filler_removed fail "cells removed 1\\b"
tidy filler_removed

# bad: decap added
awk '
    { print }
    $1 == "COMPONENTS" { print "    - ECO_DECAP_0 DECAPx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 0 0 ) N ;" }
' "$start" > "$out/decap.tmp"
components 1 "$out/decap.tmp" > "$out/decap_added.def"
rm -f "$out/decap.tmp"
judge decap_added decap_added fail "cells added 1\\b"
tidy decap_added

# bad: pin moved
awk -v step="$step" '
    $1 == "PINS" { inside = 1 }
    $1 == "END" && $2 == "PINS" { inside = 0 }
    inside && $1 == "-" { special = $0 ~ / SPECIAL / }
    inside && !done && !special && ($2 == "FIXED" || $2 == "PLACED") && $3 == "(" {
        $4 = $4 + step
        done = 1
    }
    { print }
' "$start" > "$out/pin_moved.def"
judge pin_moved pin_moved fail "pins 1\\b"
tidy pin_moved

# bad: power stripe moved
awk -v step="$step" '
    $1 == "SPECIALNETS" { inside = 1 }
    $1 == "END" && $2 == "SPECIALNETS" { inside = 0 }
    inside && !done && $1 == "NEW" && $5 == "SHAPE" && $6 == "STRIPE" {
        $8 = $8 + step
        done = 1
    }
    { print }
' "$start" > "$out/stripe_moved.def"
judge stripe_moved stripe_moved fail "special nets 1\\b"
tidy stripe_moved

# bad: tap removed
awk '
    $1 == "COMPONENTS" { inside = 1 }
    $1 == "END" && $2 == "COMPONENTS" { inside = 0 }
    inside && !done && $1 == "-" && $3 ~ /^TAPCELL/ { done = 1; next }
    { print }
' "$start" > "$out/tap.tmp"
components -1 "$out/tap.tmp" > "$out/tap_removed.def"
rm -f "$out/tap.tmp"
judge tap_removed tap_removed fail "cells removed 1\\b"
tidy tap_removed

# bad: a DEF cut short, and none at all
head -c "$(($(wc -c < "$start") / 2))" "$start" > "$out/truncated.def"
judge truncated truncated fail "can't run"
tidy truncated
judge missing missing fail "can't run"

test "$failed" -eq 0 && echo "self-test: all cases behaved" || echo "self-test: FAILED"
exit "$failed"
