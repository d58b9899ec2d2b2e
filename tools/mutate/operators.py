"""Fault operators of the planted-bug check."""
import re

RESET_NAME = r"\w*(?:rst|reset|hold)\w*"


def _balanced(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    return None


def invert_condition(line):
    match = re.search(r"\bif\s*\(", line)
    if not match:
        return None
    opening = match.end() - 1
    closing = _balanced(line, opening)
    if closing is None:
        return None
    return line[:opening + 1] + "!(" + line[opening + 1:closing] + ")" + line[closing:]


def off_by_one(line):
    if line.lstrip().startswith(("//", "#")):
        return None
    match = re.search(r"(\d+)'([sS]?[dD])(\d+)\b", line)
    if match:
        width, value = int(match.group(1)), int(match.group(3)) + 1
        if value >= (1 << width):
            value -= 2
        return line[:match.start(3)] + str(value) + line[match.end(3):]
    match = re.search(r"(?<![\w'\[:.$])(\d+)(?![\w'\]:.])", line)
    if match and "=" in line[:match.start()]:
        return line[:match.start()] + str(int(match.group(1)) + 1) + line[match.end():]
    return None


def swap_operands(line):
    match = re.search(r"(=|\?|\()\s*([\w.]+(?:\[[^\]]*\])?)\s+-\s+([\w.]+(?:\[[^\]]*\])?)(?=\s*[;)?:])", line)
    if not match or match.group(2) == match.group(3):
        return None
    return line[:match.start(2)] + match.group(3) + " - " + match.group(2) + line[match.end(3):]


def drop_reset_term(line):
    match = re.search(rf"(\b{RESET_NAME})\s*\|\s*({RESET_NAME}\b)", line)
    if match:
        return line[:match.start()] + match.group(1) + line[match.end():]
    match = re.search(rf"\s+or\s+posedge\s+({RESET_NAME})\)", line)
    if match and "always" in line:
        return line[:match.start()] + ")" + line[match.end():]
    return None


def flip_bit(line):
    match = re.search(r"1'b([01])", line)
    if not match or line.lstrip().startswith("//"):
        return None
    return line[:match.start()] + "1'b" + ("1" if match.group(1) == "0" else "0") + line[match.end():]


def change_io_type(line):
    match = re.search(r"IO_TYPE=(\w+)", line)
    if not match:
        return None
    new = "LVCMOS33" if match.group(1) != "LVCMOS33" else "LVCMOS25"
    return line[:match.start(1)] + new + line[match.end(1):]


def halve_frequency(line):
    match = re.search(r'(FREQUENCY\s+(?:PORT|NET)\s+"[^"]+"\s+)([\d.]+)', line)
    if match:
        return line[:match.start(2)] + f"{float(match.group(2)) / 2:g}" + line[match.end(2):]
    match = re.search(r"\b(clk_\w+|sclk_\w|eclk_\w|rxc_\w+|osc_25m|ref_\w+|rgmii_\w+_rxc)=([\d.]+)", line)
    if match:
        return line[:match.start(2)] + f"{float(match.group(2)) / 2:g}" + line[match.end(2):]
    return None


def remove_pin(line):
    if re.match(r'\s*LOCATE\s+COMP\s+"[^"]+"\s+SITE', line):
        return ""
    return None


def change_flow_option(line):
    for old, new in (("--speed 8", "--speed 6"), ("--placer static", "--placer heap"),
                     ("--package CABGA381", "--package CABGA554"), ("--85k", "--45k")):
        if old in line:
            return line.replace(old, new, 1)
    match = re.match(r"(\s*PNR_SEEDS\s*:=\s*)(.*\S)\s*$", line)
    if match and len(match.group(2).split()) > 1:
        return match.group(1) + " ".join(match.group(2).split()[:-1])
    return None


OPERATORS = {
    "invert_condition": invert_condition,
    "off_by_one": off_by_one,
    "swap_operands": swap_operands,
    "drop_reset_term": drop_reset_term,
    "flip_bit": flip_bit,
    "change_io_type": change_io_type,
    "halve_frequency": halve_frequency,
    "remove_pin": remove_pin,
    "change_flow_option": change_flow_option,
}

# Operators that fit each kind of file
BY_KIND = {
    "rtl": ["invert_condition", "off_by_one", "swap_operands", "drop_reset_term", "flip_bit"],
    "lpf": ["change_io_type", "halve_frequency", "remove_pin"],
    "make": ["halve_frequency", "change_flow_option"],
}


def kind_of(path):
    if path.endswith((".sv", ".v")):
        return "rtl"
    if path.endswith(".lpf"):
        return "lpf"
    if path.endswith(".mk") or path.endswith("Makefile"):
        return "make"
    return None
