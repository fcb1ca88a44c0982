#!/bin/sh
set -u

if [ $# -ne 3 ]; then
    echo "usage: $0 FLAT_BUILD UNITS_BUILD OUT_DIR"
    exit 1
fi
flat=$1
units=$2
out=$3
script=$(cd "$(dirname "$0")" && pwd)/synth_classes.py
rm -rf "$out"
mkdir -p "$out"
failures=0

# expect PASS|FAIL NAME COMMAND...
expect() {
    verdict=$1
    name=$2
    shift 2
    "$@" > "$out/$name.log" 2>&1
    status=$?
    result=PASS
    [ $status -ne 0 ] && result=FAIL
    if [ "$result" = "$verdict" ]; then
        echo "ok    $name: $verdict"
    else
        echo "WRONG $name: expected $verdict, exit $status"
        failures=$((failures + 1))
    fi
}

copy() {
    rm -rf "$out/$2"
    mkdir -p "$out/$2"
    for file in cells.txt cells_by_module.txt results.txt synth.log choices.txt estimate.txt dibba_rsc.v; do
        [ -e "$1/$file" ] && cp "$1/$file" "$out/$2/"
    done
}

# intact builds
copy "$flat" flat
copy "$units" units
expect PASS intact_seeds python3 "$script" seeds "$out/flat"
expect PASS intact_count python3 "$script" count "$out/flat"
expect PASS intact_units python3 "$script" units "$out/units"
expect PASS intact_lanes python3 "$script" lanes "$out/flat"

# missing and empty inputs
expect FAIL missing_folder python3 "$script" count "$out/none"
copy "$flat" empty_cells
: > "$out/empty_cells/cells.txt"
expect FAIL empty_cells python3 "$script" count "$out/empty_cells"
copy "$flat" no_choices
rm "$out/no_choices/choices.txt"
expect FAIL no_choices python3 "$script" seeds "$out/no_choices"

# reports that contradict themselves
copy "$flat" row_changed
sed -i '0,/DFFHQNx1_ASAP7_75t_R$/s/^\( *\)\([0-9]*\)\( .*DFFHQNx1_ASAP7_75t_R\)$/\11\2\3/' "$out/row_changed/cells.txt"
expect FAIL row_changed python3 "$script" count "$out/row_changed"
copy "$flat" unknown_cell
sed -i '0,/DFFHQNx1_ASAP7_75t_R$/s/DFFHQNx1_ASAP7_75t_R$/DFFHQNx1_ASAP7_75t_SRAM/' "$out/unknown_cell/cells.txt"
expect FAIL unknown_cell python3 "$script" count "$out/unknown_cell"
copy "$flat" results_differ
sed -i 's/^cells \([0-9]*\)/cells 1\1/' "$out/results_differ/results.txt"
expect FAIL results_differ python3 "$script" count "$out/results_differ"

# lost lines
copy "$flat" no_estimate
sed -i '/ps to spare/d' "$out/no_estimate/synth.log"
expect FAIL no_estimate python3 "$script" seeds "$out/no_estimate"
copy "$flat" no_operators
sed -i '/Operators that were built whole/,$d' "$out/no_operators/estimate.txt"
expect FAIL no_operators python3 "$script" seeds "$out/no_operators"
copy "$flat" bad_figure
sed -i '1s| / [0-9a-f]* | / zz |' "$out/bad_figure/choices.txt"
expect FAIL bad_figure python3 "$script" seeds "$out/bad_figure"
copy "$flat" cut_netlist
head -c 4000000 "$flat/dibba_rsc.v" > "$out/cut_netlist/dibba_rsc.v"
expect FAIL cut_netlist python3 "$script" lanes "$out/cut_netlist"
copy "$units" no_unit
sed -i '/^=== rsc_window ===$/,/^=== /{/^=== rsc_window ===$/d;/^=== /!d}' "$out/no_unit/cells_by_module.txt"
expect FAIL no_unit python3 "$script" units "$out/no_unit"
expect FAIL flat_as_units python3 "$script" units "$out/flat"

if [ $failures -ne 0 ]; then
    echo "self-test FAILED: $failures cases"
    exit 1
fi
echo "self-test passed"
