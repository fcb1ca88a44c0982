#!/bin/sh
set -u

base=${1:?usage: mask_list_selftest.sh BASE_GDS OUT_DIR}
out=${2:?usage: mask_list_selftest.sh BASE_GDS OUT_DIR}
check="$(cd "$(dirname "$0")" && pwd)/mask_list.py"
python=${KLAYOUT_PYTHON:-python3}
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
test -f "$base" || { echo "self-test: no GDS $base"; exit 1; }
mkdir -p "$out"
site=$(awk '$1 == "SITE" { inside = 1 } inside && $1 == "SIZE" { print $2; exit }' \
    "$platform/lef/asap7sc7p5t_28_R_1x_220121a.lef")
test -n "$site" || { echo "self-test: no site width in $platform/lef"; exit 1; }
failed=0

# Each case writes one copy of the base with one change, and names what it changed on stderr.
make_case() {
    "$python" - "$base" "$out/$1.gds" "$1" "$site" <<'EOF'
import sys

import klayout.db as db

source, target, case, site = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
dbu = layout.dbu


def instance(accept):
    for placed in top.each_inst():
        if accept(placed.cell.name):
            return placed
    sys.exit(f"no instance for case {case}")


# A box is put where the layer leaves part of it bare, so that it shows in the XOR.
def add_box(layer, datatype):
    index = layout.layer(layer, datatype)
    outline = top.bbox()
    for step in range(1, 400):
        x = outline.left + outline.width() * (step * 0.618 % 1.0)
        y = outline.bottom + outline.height() * (step * 0.382 % 1.0)
        box = db.Box(int(x), int(y), int(x) + int(0.2 / dbu), int(y) + int(0.2 / dbu))
        covered = db.Region(top.begin_shapes_rec_touching(index, box))
        if not (db.Region(box) - covered).is_empty():
            top.shapes(index).insert(box)
            return box
    sys.exit(f"no bare place on {layer}/{datatype}")


if case == "cell_moved":
    placed = instance(lambda name: name.endswith("_ASAP7_75t_R") and
                      not name.startswith(("FILLER", "DECAP", "TAPCELL")))
    placed.transform(db.Trans(int(round(site / dbu)), 0))
    print(f"{placed.cell.name} moved by {site} um", file=sys.stderr)
elif case == "via_moved":
    placed = instance(lambda name: name == "VIA_VIA23")
    placed.transform(db.Trans(int(round(site / dbu)), 0))
    print(f"{placed.cell.name} at {placed.trans.disp} moved by {site} um", file=sys.stderr)
elif case == "active_added":
    print(f"box on 11/0 at {add_box(11, 0)}", file=sys.stderr)
elif case == "m1_added":
    print(f"box on 19/0 at {add_box(19, 0)}", file=sys.stderr)
elif case == "m8_added":
    print(f"box on 80/0 at {add_box(80, 0)}", file=sys.stderr)
elif case == "v0_added":
    print(f"box on 18/0 at {add_box(18, 0)}", file=sys.stderr)
elif case == "layer_added":
    print(f"box on 99/0 at {add_box(99, 0)}", file=sys.stderr)
elif case == "renamed":
    top.name = top.name + "_renamed"
    print(f"top renamed to {top.name}", file=sys.stderr)
elif case == "identical":
    print("written again unchanged", file=sys.stderr)
else:
    sys.exit(f"unknown case {case}")
layout.write(target)
EOF
}

# Each case runs the check on its copy and wants the given result and a line that names the reason.
judge() {
    label=$1
    want=$2
    pattern=$3
    log="$out/$label.log"
    rc=0
    "$python" "$check" "$base" "$out/$label.gds" > "$log" 2>&1 || rc=$?
    result=pass
    test "$rc" -eq 0 || result=fail
    if [ "$result" = "$want" ] && grep -Eq -- "$pattern" "$log"; then
        echo "ok   $label: $result, $(tail -n 1 "$log")"
        rm -f "$out/$label.gds"
    else
        echo "FAIL $label: wanted $want and /$pattern/, got $result: $(tail -n 1 "$log")"
        failed=1
    fi
}

run_case() {
    label=$1
    shift
    if make_case "$label" 2> "$out/$label.made"; then
        judge "$label" "$@"
    else
        echo "FAIL $label: can't make the copy: $(tail -n 1 "$out/$label.made")"
        failed=1
    fi
}

# good: one via moved, and a shape added on M1, which counts as a metal mask
run_case via_moved pass "^metal and via masks to make again: [0-9]+: .*\bV2\b"
run_case m1_added pass "^metal and via masks to make again: 1: M1$"

# bad: a cell moved by one site, base shapes added, a copy that changes nothing, a renamed top
run_case cell_moved fail "^mask list: FAIL \(layers other than metal and via differ: "
run_case active_added fail "^mask list: FAIL \(layers other than metal and via differ: 11/0 Active drawing\)$"
run_case layer_added fail "^mask list: FAIL \(layers other than metal and via differ: 99/0 SRAMDRC drawing\)$"
run_case m8_added fail "^mask list: FAIL \(masks that no signal route reaches differ: 80/0 M8 drawing\)$"
run_case v0_added fail "^mask list: FAIL \(masks that no signal route reaches differ: 18/0 V0 drawing\)$"
run_case identical fail "^mask list: FAIL \(nothing differs"
run_case renamed fail "^mask list: FAIL \(top cells differ"

# bad: a GDS cut short, and none at all
head -c "$(($(wc -c < "$base") / 2))" "$base" > "$out/truncated.gds"
judge truncated fail "^mask list: FAIL \(can't run"
judge missing fail "^mask list: FAIL \(can't run"

test "$failed" -eq 0 && echo "self-test: all cases behaved" || echo "self-test: FAILED"
exit "$failed"
