#!/bin/sh
set -u

if [ $# -ne 3 ]; then
    echo "usage: $0 DEF NETLIST OUT_DIR"
    exit 1
fi
def=$1
netlist=$2
out=$3
root=$(cd "$(dirname "$0")/.." && pwd)
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
revision=${REVISION:-0x01}
patch=${PATCH:-$root/eco/release_1_2_1/patch.txt}
mkdir -p "$out"

lefs="--lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef --lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
--lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef --lef $platform/lef/fakeram7_256x256.lef"

# broken copies
cat > "$out/mutate.py" <<'EOF'
import re
import sys

case, def_path, netlist_path, settings_path, out = sys.argv[1:6]


def statement(text, name):
    pattern = re.compile(r"^[ \t]*- " + re.escape(name) + r" .*?;[ \t]*$", re.M | re.S)
    match = pattern.search(text, text.index("\nNETS "))
    if not match:
        sys.exit(f"{case}: no net {name}")
    return match


def pins(body):
    return re.findall(r"\( \S+ \S+ \)", body.split(" + ")[0])


def move(text, name, dx):
    pattern = r"(- " + re.escape(name) + r" \S+ .*?(?:PLACED|FIXED) \( )(-?\d+) "
    text, count = re.subn(pattern, lambda m: f"{m.group(1)}{int(m.group(2)) + dx} ", text, count=1)
    if count != 1:
        sys.exit(f"{case}: can't move {name}")
    return text


def add_pin(text, net, pin):
    match = statement(text, net)
    head = match.group(0)
    name_end = head.index(net) + len(net)
    return text[:match.start() + name_end] + f" {pin}" + text[match.start() + name_end:]


def remove_pin(text, net, pin):
    match = statement(text, net)
    body = match.group(0)
    if pin not in body:
        sys.exit(f"{case}: {pin} is not on {net}")
    return text[:match.start()] + body.replace(pin, "", 1) + text[match.end():]


def real_net(text):
    pattern = re.compile(r"^[ \t]*- (_\d+_) \( [^P]\S* \S+ \) \( \S+ \S+ \)", re.M)
    return pattern.search(text, text.index("\nNETS ")).group(1)


def revision_nets(text, bit):
    found = {}
    for side, pin in (("high", "H"), ("low", "L")):
        position = text.find(f"( u_sequencer.u_revision.rev_bit\\[{bit}\\].u_{side} {pin} )", text.index("\nNETS "))
        if position < 0:
            sys.exit(f"{case}: no net on bit {bit} {side}")
        start = text.rindex("\n", 0, text.rindex(" - ", 0, position))
        found[side] = text[start:position].split()[1]
    return found


target_def = f"{out}/{case}.def"
target_netlist = netlist_path
target_settings = settings_path
text = open(def_path).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

if case == "group_deleted":
    match = statement(text, "spare_03_tie_net")
    text = text[:match.start()] + text[match.end():]
    text, count = re.subn(r"^[ \t]*- spare_03_\S+ \S+ .*?;[ \t]*\n", "", text, flags=re.M)
    if count < 2:
        sys.exit(f"{case}: group 03 not found")
elif case == "output_connected":
    text = add_pin(text, real_net(text), "( spare_05_inv_0 Y )")
elif case == "input_moved":
    text = remove_pin(text, "spare_05_tie_net", "( spare_05_nand2_0 A )")
    text = add_pin(text, real_net(text), "( spare_05_nand2_0 A )")
elif case == "tie_net_shared":
    match = statement(text, "spare_07_tie_net")
    moved = [pin for pin in pins(match.group(0)) if "spare_07_tie " not in pin]
    text = text[:match.start()] + "    - spare_07_tie_net ( spare_07_tie L ) + USE SIGNAL ;" + text[match.end():]
    text = add_pin(text, "spare_06_tie_net", " ".join(moved))
elif case == "pair_apart":
    text = move(text, "u_sequencer.u_revision.rev_bit\\[3\\].u_low", 20 * units)
elif case == "both_drive":
    nets = revision_nets(text, 0)
    counts = {side: len(pins(statement(text, net).group(0))) for side, net in nets.items()}
    driver = max(counts, key=counts.get)
    load = [pin for pin in pins(statement(text, nets[driver]).group(0)) if "rev_bit" not in pin][0]
    text = add_pin(text, nets["low" if driver == "high" else "high"], load)
elif case == "base_thinned":
    start, end = text.index("\nCOMPONENTS "), text.index("\nEND COMPONENTS")
    kept = iter(range(1 << 30))
    logic = r"^[ \t]*- (?!spare_|u_sequencer\.u_revision)\S+ (?!FILLER|DECAP|TAPCELL|fakeram)[A-Za-z]\S* .*?;[ \t]*\n"
    cells = re.sub(logic, lambda m: m.group(0) if next(kept) % 4 == 0 else "", text[start:end], flags=re.M)
    text = text[:start] + cells + text[end:]
elif case == "member_moved":
    text = move(text, "spare_08_xor2_0", 10 * units)
elif case == "tie_shared_netlist":
    target_def = def_path
    target_netlist = f"{out}/{case}.v"
    netlist = open(netlist_path).read()
    lines = netlist.split("\n")
    drivers = {}
    for bit in (0, 1):
        for side in ("high", "low"):
            match = re.search(r"\\u_sequencer\.u_revision\.rev_bit\[" + str(bit) + r"\]\.u_" + side +
                              r"\s+\(\.\w+\(([^()]+)\)\)", netlist)
            if match and netlist.count(f"({match.group(1)})") > 1:
                drivers[bit] = match.group(1)
    if len(drivers) != 2:
        sys.exit(f"{case}: no driver of bit 0 or 1 in the netlist")
    count = 0
    for index, line in enumerate(lines):
        if f"({drivers[1]})" in line and "rev_bit[1]" not in line:
            lines[index] = line.replace(f"({drivers[1]})", f"({drivers[0]})")
            count += 1
    if count == 0:
        sys.exit(f"{case}: no load of bit 1")
    open(target_netlist, "w").write("\n".join(lines))
elif case == "mix_changed":
    target_def = def_path
    target_settings = f"{out}/{case}.tcl"
    settings = open(settings_path).read()
    settings, count = re.subn(r"(set spares\(mix\) \{\s*\S+\s+)(\d+)", lambda m: f"{m.group(1)}{int(m.group(2)) + 1}",
                              settings, count=1)
    if count != 1:
        sys.exit(f"{case}: no spares(mix)")
    open(target_settings, "w").write(settings)
else:
    sys.exit(f"unknown case {case}")

if target_def != def_path:
    open(target_def, "w").write(text)
print(target_def, target_netlist, target_settings)
EOF

failures=0
passes=0
good_tags=""

# run NAME EXPECTED DEF NETLIST SETTINGS OPTIONS, where EXPECTED is pass or the reason the check must give
run() {
    name=$1
    expected=$2
    shift 2
    report="$out/$name.rpt"
    python3 "$root/scripts/check_spares.py" --def "$1" --netlist "$2" --settings "$3" $lefs $4 > "$report" 2>&1
    status=$?
    last=$(tail -n 1 "$report")
    tags=$(echo "$last" | sed -n 's/^spares check: FAIL (\(.*\))$/\1/p')
    if [ "$expected" = pass ]; then
        good_tags=$tags
        if [ $status -eq 0 ] && [ "$last" = "spares check: pass" ]; then
            verdict=ok
        else
            verdict=wrong
        fi
    else
        case ", $tags, " in
            *", $expected, "* | *", $expected: "*) verdict=ok ;;
            *) verdict=wrong ;;
        esac
        case ", $good_tags, " in
            *", $expected, "*) verdict="wrong, the good inputs fail for this reason too" ;;
        esac
        if [ $status -ne 1 ]; then
            verdict="wrong, exit status $status"
        fi
    fi
    echo "$name: expected $expected, got ${last#spares check: }: $verdict"
    if [ "$verdict" = ok ]; then
        passes=$((passes + 1))
    else
        failures=$((failures + 1))
        sed 's/^/    /' "$report"
    fi
}

# bad_case NAME EXPECTED: makes the broken copy, checks it and removes it
bad_case() {
    made=$(python3 "$out/mutate.py" "$1" "$def" "$netlist" "$root/flow/settings.tcl" "$out") || {
        echo "$1: broken copy not made: wrong"
        failures=$((failures + 1))
        return
    }
    set -- "$1" "$2" $made
    run "$1" "$2" "$3" "$4" "$5" "--revision $revision"
    for file in "$3" "$4" "$5"; do
        if [ "$file" != "$def" ] && [ "$file" != "$netlist" ] && [ "$file" != "$root/flow/settings.tcl" ]; then
            rm -f "$file"
        fi
    done
}

run good pass "$def" "$netlist" "$root/flow/settings.tcl" "--revision $revision"
run missing_input "can't run" "$out/absent.def" "$netlist" "$root/flow/settings.tcl" "--revision $revision"
bad_case group_deleted groups
bad_case output_connected outputs
bad_case input_moved "inputs off tie"
bad_case tie_net_shared "tie nets"
bad_case pair_apart "revision spacing"
bad_case both_drive "revision drivers"
bad_case tie_shared_netlist "revision cones"
bad_case member_moved spread
bad_case base_thinned area
bad_case mix_changed mix
other=$(python3 -c "print(hex(int('$revision', 0) ^ 0x80))")
run revision_value "revision value" "$def" "$netlist" "$root/flow/settings.tcl" "--revision $other"
run reach "reach" "$def" "$netlist" "$root/flow/settings.tcl" "--revision $revision --max-distance 5"
run patch_not_applied "used inputs on tie" "$def" "$netlist" "$root/flow/settings.tcl" "--revision $revision --patch $patch"

echo "check_spares: $passes passed, $failures failed"
[ $failures -eq 0 ]
