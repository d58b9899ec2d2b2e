#!/usr/bin/env python3
# Planted faults in copies of the serial bus RTL
import argparse
import random
import re
import shutil
import sys
from pathlib import Path

RTL = Path("rtl/serial")
SIZED = re.compile(r"(\d+)'([sS]?[dDhHbB])([0-9a-fA-F_]+)")
PLAIN = re.compile(r"(?<!['\w.$])(\d+)(?!['\w.])")
SKIP = re.compile(r"^\s*(//|module\b|endmodule\b|input\b|output\b|inout\b|logic\b|wire\b|reg\b|`|\)|\(|import\b)")


def literal(line):
    """First integer literal outside a width, as (start, end, value, radix)."""
    for match in SIZED.finditer(line):
        radix = {"d": 10, "h": 16, "b": 2}[match.group(2)[-1].lower()]
        return match.start(3), match.end(3), int(match.group(3).replace("_", ""), radix), radix
    for match in PLAIN.finditer(line):
        before = line[:match.start()]
        if before.count("[") > before.count("]") and ":" in line[match.end():line.find("]", match.end())]:
            continue
        return match.start(1), match.end(1), int(match.group(1)), 10
    return None


def render(value, radix):
    return format(value, {10: "d", 16: "X", 2: "b"}[radix])


def constant(line, step):
    found = literal(line)
    if not found:
        return None
    start, end, value, radix = found
    if value + step < 0:
        return None
    return line[:start] + render(value + step, radix) + line[end:]


def swap(line, old, new):
    index = line.find(old)
    return None if index < 0 else line[:index] + new + line[index + len(old):]


def negate_if(line):
    match = re.search(r"\bif\s*\(", line)
    if not match:
        return None
    depth, index = 1, match.end()
    while index < len(line) and depth:
        depth += {"(": 1, ")": -1}.get(line[index], 0)
        index += 1
    if depth:
        return None
    return line[:match.end()] + "!(" + line[match.end():index - 1] + "))" + line[index:]


def drop_not(line):
    match = re.search(r"!(?!=)", line)
    return None if not match else line[:match.start()] + line[match.end():]


# Fixed list of operators
OPERATORS = {
    "const_plus": lambda line: constant(line, 1),
    "const_minus": lambda line: constant(line, -1),
    "eq_to_ne": lambda line: swap(line, "==", "!="),
    "ne_to_eq": lambda line: swap(line, "!=", "=="),
    "and_to_or": lambda line: swap(line, "&&", "||"),
    "or_to_and": lambda line: swap(line, "||", "&&"),
    "negate_if": negate_if,
    "drop_not": drop_not,
}


def candidates():
    lines = []
    for path in sorted(RTL.glob("*.sv")):
        for number, text in enumerate(path.read_text().splitlines(), 1):
            if not text.strip() or SKIP.match(text):
                continue
            operators = [name for name, operator in OPERATORS.items() if operator(text) not in (None, text)]
            if operators:
                lines.append((path.name, text, operators))
    return lines


def read_table(path):
    rows = []
    for text in Path(path).read_text().splitlines():
        if not text.strip() or text.startswith("#"):
            continue
        fields = text.split("\t")
        if len(fields) != 5:
            sys.exit(f"plant.py: unparsed row: {text}")
        rows.append({"row": fields[0], "file": fields[1], "operator": fields[2], "state": fields[3], "line": fields[4]})
    return rows


def draw(args):
    rows = read_table(args.table)
    pool = candidates()
    generator = random.Random(args.seed * 1000 + len(rows))
    drawn = []
    while len(drawn) < args.count:
        file, text, operators = generator.choice(pool)
        if any(row["file"] == file and row["line"] == text for row in rows + drawn):
            continue
        operator = generator.choice(operators)
        drawn.append({"row": str(len(rows) + len(drawn) + 1), "file": file, "operator": operator, "state": "live",
                      "line": text})
    with open(args.table, "a") as table:
        for row in drawn:
            table.write("\t".join([row["row"], row["file"], row["operator"], row["state"], row["line"]]) + "\n")
            print(f"plant.py: drew row {row['row']}: {row['operator']} in {row['file']}: {row['line'].strip()}")


def apply(args):
    rows = {row["row"]: row for row in read_table(args.table)}
    if args.row not in rows:
        sys.exit(f"plant.py: no row {args.row}")
    row = rows[args.row]
    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    shutil.copytree(RTL, out)
    target = out / row["file"]
    lines = target.read_text().splitlines(keepends=True)
    hits = [index for index, text in enumerate(lines) if text.rstrip("\n") == row["line"]]
    if len(hits) != 1:
        sys.exit(f"plant.py: row {row['row']}: line found {len(hits)} times in {row['file']}, update the table")
    changed = OPERATORS[row["operator"]](row["line"])
    if changed in (None, row["line"]):
        sys.exit(f"plant.py: row {row['row']}: {row['operator']} does not apply")
    lines[hits[0]] = changed + "\n"
    target.write_text("".join(lines))
    print(f"plant.py: row {row['row']} {row['operator']} in {row['file']} line {hits[0] + 1}")
    print(f"  - {row['line'].strip()}")
    print(f"  + {changed.strip()}")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
drawing = commands.add_parser("draw")
drawing.add_argument("--table", required=True)
drawing.add_argument("--seed", type=int, required=True)
drawing.add_argument("--count", type=int, required=True)
applying = commands.add_parser("apply")
applying.add_argument("--table", required=True)
applying.add_argument("--row", required=True)
applying.add_argument("--out", required=True)
arguments = parser.parse_args()
{"draw": draw, "apply": apply}[arguments.command](arguments)
