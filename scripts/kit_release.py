#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import shutil
import sys
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent

CAPACITANCE_SCALE = {"M1": 1.12, "M2": 1.12, "M3": 1.12, "M4": 1.08, "M5": 1.08, "M6": 1.08, "M7": 1.08}
CELL_LISTS = "lib/NLDM/asap7sc7p5t_*.lib*"
LAYER_RC = "setRC.tcl"
EXTRACTION_RULES = "rcx_patterns.rules"
TECHNOLOGY_LEF = "lef/asap7_tech_*.lef"
BANNED_LIST = "banned_cells.txt"

THREE_BY_THREE_NAME = re.compile(r"^(AO|OA)I?(33|333)x")
CELL_NAME = re.compile(r"^(?P<base>[A-Z0-9]+?)x(?P<drive>\d+(?:p\d+)?)(?P<tail>[A-Z]*)_ASAP7_75t_(?P<flavour>[A-Z]+)$")
SEQUENTIAL_FLAVOUR = "SL"
FILE_FLAVOUR = {"RVT": "R", "LVT": "L", "SLVT": "SL", "SRAM": "SRAM"}

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|[{}]', re.S)
HEADER = re.compile(r'(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*$')
SEQUENTIAL_GROUP = re.compile(r"^\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(|\bclock_gating_integrated_cell\s*:", re.M)
DIRECTION = re.compile(r"\bdirection\s*:\s*\"?(\w+)")
FUNCTION = re.compile(r'\bfunction\s*:\s*"([^"]*)"')
DONT_USE = re.compile(r"\bdont_use\s*:\s*\"?true\b")


class KitError(Exception):
    pass


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt", encoding="ascii") as stream:
        return stream.read()


def write_text(path, text):
    if path.suffix == ".gz":
        with open(path, "wb") as raw, gzip.GzipFile(filename="", mode="wb", fileobj=raw, mtime=0) as stream:
            stream.write(text.encode("ascii"))
    else:
        path.write_text(text, encoding="ascii")


# liberty groups
# A cell is a group at depth 1 inside the library; its pins are groups at depth 2. Braces inside strings and
# comments are skipped.
def liberty_cells(path, text):
    cells = []
    stack = []
    for token in TOKEN.finditer(text):
        if token.group() == "{":
            kind, argument = "", ""
            if len(stack) <= 2:
                header = HEADER.search(text, max(0, token.start() - 200), token.start())
                kind, argument = header.groups() if header else ("", "")
            if not stack and kind != "library":
                raise KitError(f"{path}: the first group is {kind or 'unnamed'}, not library")
            stack.append((kind, argument, token.end()))
            if len(stack) == 2 and kind == "cell":
                cells.append({"name": argument, "start": token.end(), "end": None, "pins": []})
        elif token.group() == "}":
            if not stack:
                raise KitError(f"{path}: a closing brace at offset {token.start()} has no group")
            kind, argument, start = stack.pop()
            if len(stack) == 1 and kind == "cell":
                cells[-1]["end"] = token.start()
            elif len(stack) == 2 and stack[1][0] == "cell" and kind == "pin":
                cells[-1]["pins"].append((argument, text[start:token.start()]))
    if stack:
        raise KitError(f"{path}: {len(stack)} groups are not closed")
    if not cells or any(cell["end"] is None or not cell["name"] for cell in cells):
        raise KitError(f"{path}: no cell groups, or one without a name")
    return cells


# boolean functions
def function_tokens(expression):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]|\S", expression)
    if any(not re.fullmatch(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", token) for token in tokens):
        raise KitError(f"function {expression!r} holds an unknown operator")
    return tokens


def evaluate(expression, values):
    tokens = function_tokens(expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        result = exclusive()
        while peek() in ("+", "|"):
            take()
            result = exclusive() | result
        return result

    def exclusive():
        result = product()
        while peek() == "^":
            take()
            result ^= product()
        return result

    def product():
        result = factor()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")", "'")):
            if peek() in ("*", "&"):
                take()
            result &= factor()
        return result

    def factor():
        token = take()
        if token == "!":
            result = not factor()
        elif token == "(":
            result = either()
            if take() != ")":
                raise KitError(f"function {expression!r} has unbalanced brackets")
        elif token in ("0", "1"):
            result = token == "1"
        elif token in values:
            result = values[token]
        else:
            raise KitError(f"function {expression!r} reads {token}, which is no input of its cell")
        while peek() == "'":
            take()
            result = not result
        return bool(result)

    result = either()
    if position != len(tokens):
        raise KitError(f"function {expression!r} has text after its end")
    return result


# A 3x3 gate takes groups of three inputs (A1 to A3, B1 to B3, and C1 to C3 for three groups) and ANDs each group
# and ORs the results, or the other way round, possibly inverted. The function is compared over every input value.
def is_three_by_three(cell):
    inputs = sorted(name for name, body in cell["pins"] if DIRECTION.search(body) and DIRECTION.search(body).group(1) == "input")
    outputs = [FUNCTION.search(body) for name, body in cell["pins"] if DIRECTION.search(body) and DIRECTION.search(body).group(1) == "output"]
    groups = sorted({name[0] for name in inputs})
    if len(outputs) != 1 or outputs[0] is None or len(groups) not in (2, 3) or inputs != [f"{group}{index}" for group in groups for index in (1, 2, 3)]:
        return False
    expression = outputs[0].group(1)
    shapes = {(outer, inverted): True for outer in (any, all) for inverted in (False, True)}
    for row in range(1 << len(inputs)):
        values = {name: bool(row >> bit & 1) for bit, name in enumerate(inputs)}
        result = evaluate(expression, values)
        for outer, inverted in shapes:
            inner = all if outer is any else any
            expected = outer(inner(values[f"{group}{index}"] for index in (1, 2, 3)) for group in groups)
            if result != (expected != inverted):
                shapes[(outer, inverted)] = False
    return any(shapes.values())


def survey(path):
    text = read_text(path)
    found = []
    for cell in liberty_cells(path, text):
        body = text[cell["start"]:cell["end"]]
        if DONT_USE.search(body):
            raise KitError(f"{path}: {cell['name']} is dont_use already, so the release could not tell its own marks")
        by_name = bool(THREE_BY_THREE_NAME.match(cell["name"]))
        by_function = is_three_by_three(cell)
        if by_name != by_function:
            raise KitError(f"{path}: {cell['name']} is a 3x3 gate by its {'name' if by_name else 'function'} only")
        found.append((cell["name"], by_name, bool(SEQUENTIAL_GROUP.search(body))))
    return found


def flavour_of(path, name):
    file_flavour = re.search(r"_(RVT|LVT|SLVT|SRAM)_", path.name)
    if file_flavour is None:
        raise KitError(f"{path}: the file name gives no threshold flavour")
    if not name.endswith(f"_ASAP7_75t_{FILE_FLAVOUR[file_flavour.group(1)]}"):
        raise KitError(f"{path}: {name} is not of the file's flavour")
    return CELL_NAME.match(name)


# the release's cells
# The smallest-drive SLVT sequential cells are banned in both readings: every x1, and the smallest drive of each
# family (the name without its drive), which also takes cells that come in one drive only.
def banned_cells(surveys):
    gates = set()
    sequential_cells = set()
    families = {}
    for path, cells in surveys.items():
        for name, three_by_three, sequential in cells:
            match = flavour_of(path, name)
            if three_by_three:
                gates.add(name)
            if not sequential or not name.endswith(f"_{SEQUENTIAL_FLAVOUR}"):
                continue
            if match is None:
                raise KitError(f"{path}: the drive of the sequential cell {name} can't be read")
            drive = float(match["drive"].replace("p", "."))
            families.setdefault(match["base"] + match["tail"], {})[name] = drive
            if drive == 1.0:
                sequential_cells.add(name)
    for members in families.values():
        smallest = min(members.values())
        sequential_cells.update(name for name, drive in members.items() if drive == smallest)
    if not gates or not sequential_cells:
        raise KitError("the kit holds no 3x3 gate or no SLVT sequential cell, so the release does not fit it")
    return gates | sequential_cells


def mark(source, target, banned):
    text = read_text(source)
    pieces = []
    last = 0
    for cell in liberty_cells(source, text):
        if cell["name"] in banned:
            pieces += [text[last:cell["start"]], "\n    dont_use : true;"]
            last = cell["start"]
    pieces.append(text[last:])
    write_text(target, "".join(pieces))


def marked_cells(path):
    text = read_text(path)
    return [cell["name"] for cell in liberty_cells(path, text) if DONT_USE.search(text, cell["start"], cell["end"])]


# layer rc and extraction rules
def routing_layers(path):
    layers = []
    name = None
    for line in path.read_text().splitlines():
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            name = words[1]
        elif words[:1] == ["END"] and words[1:2] == [name]:
            name = None
        elif name and words[:3] == ["TYPE", "ROUTING", ";"] and name not in layers:
            layers.append(name)
    if not set(CAPACITANCE_SCALE) <= set(layers):
        raise KitError(f"{path}: the routing layers {layers} lack some of {sorted(CAPACITANCE_SCALE)}")
    return layers


def scaled(value, factor):
    number = float(value)
    return value if factor == 1.0 or number == 0.0 else f"{number * factor:.6g}"


# The generic wire values of set_wire_rc are averages over all layers with no layer of their own, so they take the
# larger factor.
def scale_layer_rc(source, target):
    factors = sorted(set(CAPACITANCE_SCALE.values()), reverse=True)
    members = [sorted(layer for layer, value in CAPACITANCE_SCALE.items() if value == factor) for factor in factors]
    ranges = [f"{layers[0]} to {layers[-1]}" for layers in members]
    lines = [f"# written by {Path(__file__).name} from {source}: capacitance times "
             + " and ".join(f"{factor} on {layers}" for factor, layers in zip(factors, ranges))]
    seen = set()
    for number, line in enumerate(source.read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            lines.append(line)
            continue
        options = {}
        index = 1
        while words[0] in ("set_layer_rc", "set_wire_rc") and index < len(words):
            if words[index] in ("-signal", "-clock"):
                options[words[index]] = None
                index += 1
            elif words[index] in ("-layer", "-via", "-resistance", "-capacitance") and index + 1 < len(words):
                options[words[index]] = index + 1
                index += 2
            else:
                break
        if words[0] not in ("set_layer_rc", "set_wire_rc") or index < len(words):
            raise KitError(f"{source}:{number}: can't read {line.strip()!r}")
        factor = 1.0
        if words[0] == "set_wire_rc":
            factor = factors[0]
        elif "-layer" in options:
            layer = words[options["-layer"]]
            factor = CAPACITANCE_SCALE.get(layer, 1.0)
            seen.add(layer)
        if "-capacitance" in options:
            words[options["-capacitance"]] = scaled(words[options["-capacitance"]], factor)
        lines.append(" ".join(words))
    if not set(CAPACITANCE_SCALE) <= seen:
        raise KitError(f"{source}: no layer values for {sorted(set(CAPACITANCE_SCALE) - seen)}")
    target.write_text("\n".join(lines) + "\n")


# Each row of a DIST table is distance, coupling, fringe and resistance of a wire on the section's metal; the two
# capacitances are scaled. RESOVER tables hold resistance alone and stay.
def scale_extraction_rules(source, target, layers):
    out = []
    factor = None
    rows_left = 0
    layer_count = None
    for number, line in enumerate(source.read_text().splitlines(), 1):
        words = line.split()
        where = f"{source}:{number}"
        if rows_left:
            if len(words) != 4 or not all(re.fullmatch(r"-?[\d.]+(e[-+]?\d+)?", word) for word in words):
                raise KitError(f"{where}: a table row needs four numbers")
            if factor != 1.0:
                words[1:3] = [scaled(word, factor) for word in words[1:3]]
                line = " ".join(words)
            rows_left -= 1
        elif words[:1] == ["Metal"] and len(words) >= 3 and words[1].isdigit():
            index = int(words[1])
            if layer_count is None or not 1 <= index <= layer_count:
                raise KitError(f"{where}: metal {index} is outside the layer count")
            factor = 1.0 if words[2] == "RESOVER" else CAPACITANCE_SCALE.get(layers[index - 1], 1.0)
        elif words[:2] == ["DIST", "count"] and len(words) >= 3:
            if factor is None:
                raise KitError(f"{where}: a table outside a metal section")
            rows_left = int(words[2])
        elif words[:1] == ["LayerCount"]:
            layer_count = int(words[1])
            if layer_count != len(layers):
                raise KitError(f"{where}: {layer_count} layers, and the technology LEF routes {len(layers)}")
        elif not (not words or words[:2] in (["END", "DIST"], ["END", "DensityModel"], ["WIDTH", "Table"])
                  or words[0] in ("DIAGMODEL", "DensityRate", "DensityModel") or line.startswith("Extraction Rules for OpenRCX")):
            raise KitError(f"{where}: can't read {line.strip()!r}")
        out.append(line)
    if rows_left or layer_count is None:
        raise KitError(f"{source}: the rules end inside a table or have no layer count")
    target.write_text("\n".join(out) + "\n")


def one(kit, pattern):
    found = sorted(kit.glob(pattern))
    if len(found) != 1:
        raise KitError(f"{kit}: {pattern} names {len(found)} files, and one is needed")
    return found[0]


# The copy is built beside the output folder and takes its place only when it is whole, so a failed run leaves the
# last release as it was.
def prepare(out):
    if out.is_relative_to(REPOSITORY.resolve()) and not out.is_relative_to((REPOSITORY / "build").resolve()):
        raise KitError(f"{out} lies inside the repository, outside its build folder")
    if out.exists() and not (out / BANNED_LIST).exists():
        raise KitError(f"{out} holds no earlier release, so it is not replaced")
    staging = out.with_name(out.name + ".partial")
    shutil.rmtree(staging, ignore_errors=True)
    staging.mkdir(parents=True)
    return staging


def publish(staging, out):
    shutil.rmtree(out, ignore_errors=True)
    staging.rename(out)


def main():
    parser = argparse.ArgumentParser(description="Applies the late kit release to a copy of the kit.")
    parser.add_argument("--kit", type=Path, default=Path("/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--out", type=Path, default=REPOSITORY / "build" / "kit_eco")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    kit = args.kit.resolve()
    out = args.out.resolve()
    staging = None

    try:
        sources = sorted(kit.glob(CELL_LISTS))
        if not sources:
            raise KitError(f"{kit}: no cell lists match {CELL_LISTS}")
        with ProcessPoolExecutor(args.jobs) as pool:
            surveys = dict(zip(sources, pool.map(survey, sources)))
            banned = banned_cells(surveys)
            layers = routing_layers(one(kit, TECHNOLOGY_LEF))

            staging = prepare(out)
            for entry in sorted(kit.iterdir()):
                if entry.name not in ("lib", LAYER_RC, EXTRACTION_RULES):
                    os.symlink(entry, staging / entry.name)
            for folder in sorted(kit.glob("lib/*")):
                (staging / folder.relative_to(kit)).mkdir(parents=True)
                for entry in sorted(folder.iterdir()):
                    if entry not in surveys:
                        os.symlink(entry, staging / entry.relative_to(kit))
            targets = [staging / source.relative_to(kit) for source in sources]
            list(pool.map(mark, sources, targets, [banned] * len(sources)))
            scale_layer_rc(kit / LAYER_RC, staging / LAYER_RC)
            scale_extraction_rules(kit / EXTRACTION_RULES, staging / EXTRACTION_RULES, layers)

            written = sorted(set().union(*pool.map(marked_cells, targets)))
        if written != sorted(banned):
            raise KitError("the cell lists written do not mark exactly the banned cells")
        (staging / BANNED_LIST).write_text("".join(f"{name}\n" for name in written))
        publish(staging, out)
    except (KitError, OSError, UnicodeDecodeError, ValueError) as error:
        print(f"kit release failed: {error}", file=sys.stderr)
        return 1

    three_by_three = sum(1 for name in written if THREE_BY_THREE_NAME.match(name))
    print(f"{out}: {len(targets)} cell lists, {three_by_three} 3x3 gates and {len(written) - three_by_three} SLVT sequential cells banned")
    return 0


if __name__ == "__main__":
    sys.exit(main())
