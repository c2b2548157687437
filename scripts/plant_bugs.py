#!/usr/bin/env python3
# Planted bugs

import argparse
import io
import json
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import tarfile
import threading
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TABLE = Path("verif") / "planted_bugs.tsv"
COLUMNS = ["id", "seed", "file", "line", "operator", "mutated", "check", "status"]
SKIPPED_STATUSES = ("not built", "line gone")
EXIT_ERROR = 2
EXIT_LINE_GONE = 3

RTL_OPERATORS = [
    "invert-condition",
    "swap-and-or",
    "swap-equality",
    "constant-by-one",
    "swap-comparison-operands",
    "reset-value",
]
CONSTRAINT_OPERATORS = [
    "move-pin",
    "change-io-type",
    "change-frequency",
    "change-speed",
    "drop-pnr-option",
    "change-pnr-option",
]
POOLS = ("rtl", "constraints", "lpf", "flow")
DEFAULT_CHECK = {"rtl": "lint+unit+tb", "constraints": "pins", "lpf": "pins", "flow": "pins"}

IO_TYPE_SWAP = {
    "LVCMOS33": "LVCMOS25",
    "LVCMOS25": "LVCMOS33",
    "LVCMOS18": "LVCMOS25",
    "LVDS": "LVDS25E",
    "LVDS25E": "LVDS",
}
SPEED_GRADES = ("6", "7", "8")
DIFFERENTIAL = {"LVDS", "LVDS25E"}
PARTNER = {"A": "B", "B": "A", "C": "D", "D": "C"}
PACKAGE = "CABGA381"

DECLARATION_WORDS = {
    "input", "output", "inout", "logic", "wire", "reg", "bit", "byte", "int", "integer",
    "shortint", "longint", "genvar", "parameter", "localparam", "typedef", "import", "export",
    "module", "endmodule", "package", "endpackage", "function", "endfunction", "task", "endtask",
    "interface", "endinterface", "modport", "var", "const", "struct", "enum", "union",
}
STATEMENT_WORDS = {
    "assign", "if", "else", "for", "foreach", "while", "do", "case", "casez", "casex", "unique",
    "unique0", "priority", "begin", "end", "return", "always", "always_ff", "always_comb",
    "always_latch", "initial", "final", "generate", "endgenerate", "default", "endcase", "break",
    "continue", "repeat", "forever",
}
OPERAND_STOPS = {
    "==", "!=", "===", "!==", "==?", "!=?", "&", "|", "^", "~^", "^~", "&&", "||", "?", ":",
    ",", ";", "=", "<", "<=", ">", ">=", "+:", "-:", "->", "<->",
}
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<number>\d[\d_]*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ?_]+
      | '[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ?_]+
      | '[01xXzZ](?![\w'])
      | \d[\d_]*(?:\.\d+)?)
  | (?P<name>[A-Za-z_$][\w$]*(?:::[A-Za-z_$][\w$]*|::\*)*)
  | (?P<op><<<=|>>>=|===|!==|==\?|!=\?|<<<|>>>|<<=|>>=|<->|->|\+\+|--|&&|\|\||==|!=|<=|>=
      |<<|>>|~&|~\||~\^|\^~|\*\*|\+:|-:|\+=|-=|[-+*/%&|^~!<>=?:;,.\#@(){}\[\]'`])
  | (?P<other>.)
""", re.X)


class PlantError(Exception):
    pass


class Token:
    __slots__ = ("kind", "text", "start", "end")

    def __init__(self, kind, text, start, end):
        self.kind = kind
        self.text = text
        self.start = start
        self.end = end


def normalize(text):
    return " ".join(text.split())


# table

def read_table(path):
    if not path.exists():
        raise PlantError(f"{path}: no such table")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise PlantError(f"{path}: the first line must be the header {' '.join(COLUMNS)}")
    rows = []
    seen = set()
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise PlantError(f"{path}:{number}: {len(fields)} fields, expected {len(COLUMNS)}")
        row = dict(zip(COLUMNS, fields))
        if not re.fullmatch(r"P\d{3,}", row["id"]):
            raise PlantError(f"{path}:{number}: bad id {row['id']!r}")
        if row["id"] in seen:
            raise PlantError(f"{path}:{number}: id {row['id']} appears twice")
        seen.add(row["id"])
        if row["operator"] not in RTL_OPERATORS + CONSTRAINT_OPERATORS:
            raise PlantError(f"{path}:{number}: unknown operator {row['operator']!r}")
        status = row["status"]
        if status not in ("open", "caught") + SKIPPED_STATUSES \
                and not re.fullmatch(r"equivalent: \S.*", status):
            raise PlantError(f"{path}:{number}: unknown status {status!r}")
        try:
            parse_check(row["check"])
        except PlantError as error:
            raise PlantError(f"{path}:{number}: {error}")
        rows.append(row)
    return rows


def write_rows(path, rows):
    path.parent.mkdir(parents=True, exist_ok=True)
    new = not path.exists()
    with path.open("a") as table:
        if new:
            table.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            table.write("\t".join(row[column] for column in COLUMNS) + "\n")


def parse_check(check):
    stages = []
    for part in check.split("+"):
        name, colon, subset = part.partition(":")
        if not re.fullmatch(r"[a-z][\w-]*", name):
            raise PlantError(f"bad check {check!r}")
        tests = [test for test in subset.split(",") if test] if subset else []
        if colon and not tests:
            raise PlantError(f"bad test list in check {check!r}")
        if tests and name != "tb":
            raise PlantError(f"only the tb stage takes a test list: {check!r}")
        stages.append((name, tests))
    return stages


# source scanning

def blank_comments(lines):
    # Replace comments and string contents with spaces, keeping the columns.
    inside = False
    result = []
    for line in lines:
        chars = list(line)
        position = 0
        in_string = False
        while position < len(line):
            if inside:
                end = line.find("*/", position)
                stop = len(line) if end < 0 else end + 2
                for index in range(position, stop):
                    chars[index] = " "
                inside = end < 0
                position = stop
                continue
            if in_string:
                if line[position] == "\\":
                    chars[position] = " "
                    if position + 1 < len(line):
                        chars[position + 1] = " "
                    position += 2
                    continue
                if line[position] == '"':
                    in_string = False
                else:
                    chars[position] = " "
            elif line.startswith("//", position):
                for index in range(position, len(line)):
                    chars[index] = " "
                break
            elif line.startswith("/*", position):
                chars[position] = chars[position + 1] = " "
                inside = True
                position += 2
                continue
            elif line[position] == '"':
                in_string = True
            position += 1
        result.append("".join(chars))
    return result


def tokenize(code):
    tokens = []
    for match in TOKEN.finditer(code):
        kind = match.lastgroup
        if kind == "space":
            continue
        tokens.append(Token(kind, match.group(), match.start(), match.end()))
    return tokens


def is_declaration(tokens):
    first = tokens[0]
    if first.kind == "name" and first.text in DECLARATION_WORDS:
        return True
    if first.kind != "name" or first.text in STATEMENT_WORDS:
        return False
    # user type: type [range] name [range] ... ; or = or ,
    index = 1
    while index < len(tokens) and tokens[index].text == "[":
        index = skip_group(tokens, index)
    if index >= len(tokens) or tokens[index].kind != "name" or tokens[index].text in STATEMENT_WORDS:
        return False
    index += 1
    while index < len(tokens) and tokens[index].text == "[":
        index = skip_group(tokens, index)
    return index < len(tokens) and tokens[index].text in (";", "=", ",")


def skip_group(tokens, index):
    pairs = {"(": ")", "[": "]", "{": "}"}
    opening = tokens[index].text
    depth = 0
    while index < len(tokens):
        if tokens[index].text == opening:
            depth += 1
        elif tokens[index].text == pairs[opening]:
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    return index


def matching_close(tokens, index):
    end = skip_group(tokens, index)
    if end > len(tokens) or tokens[end - 1].text != ")":
        return None
    return end - 1


def paren_depths(tokens):
    depths = []
    depth = 0
    for token in tokens:
        if token.text in ")]}":
            depth -= 1
        depths.append(depth)
        if token.text in "([{":
            depth += 1
    return depths


# RTL operators

def sites_invert_condition(tokens, context):
    sites = []
    for index, token in enumerate(tokens[:-1]):
        if token.text == "if" and tokens[index + 1].text == "(":
            close = matching_close(tokens, index + 1)
            if close is not None and close > index + 2:
                sites.append((tokens[index + 1].end, tokens[close].start))
    return sites


def mutate_invert_condition(text, site, rng):
    start, end = site
    return text[:start] + "!(" + text[start:end] + ")" + text[end:]


def sites_swap_and_or(tokens, context):
    return [(token.start, token.end) for token in tokens if token.text in ("&&", "||")]


def mutate_swap_and_or(text, site, rng):
    start, end = site
    return text[:start] + ("||" if text[start:end] == "&&" else "&&") + text[end:]


def sites_swap_equality(tokens, context):
    return [(token.start, token.end) for token in tokens if token.text in ("==", "!=")]


def mutate_swap_equality(text, site, rng):
    start, end = site
    return text[:start] + ("!=" if text[start:end] == "==" else "==") + text[end:]


SIZED = re.compile(r"(\d[\d_]*)?(\s*)'([sS]?)([bBoOdDhH])(\s*)([0-9a-fA-F_]+)")
BASES = {"b": 2, "o": 8, "d": 10, "h": 16}


def sites_constant_by_one(tokens, context):
    sites = []
    for token in tokens:
        if token.kind != "number":
            continue
        if re.fullmatch(r"\d[\d_]*", token.text) or SIZED.fullmatch(token.text):
            sites.append((token.start, token.end))
    return sites


def bump_constant(literal, rng):
    step = rng.choice((1, -1))
    match = SIZED.fullmatch(literal)
    if not match:
        value = int(literal.replace("_", ""))
        new = value + step if value + step >= 0 else value - step
        return str(new)
    width_text, gap, signed, base, gap2, digits = match.groups()
    width = int(width_text.replace("_", "")) if width_text else 32
    radix = BASES[base.lower()]
    value = int(digits.replace("_", ""), radix)
    new = value + step
    if new < 0 or new >= 1 << width:
        new = value - step
    if new < 0 or new >= 1 << width:
        return None
    clean = digits.replace("_", "")
    if radix == 10:
        body = str(new)
    else:
        body = format(new, {2: "b", 8: "o", 16: "X" if clean.isupper() else "x"}[radix]).zfill(len(clean))
    return f"{width_text or ''}{gap}'{signed}{base}{gap2}{body}"


def mutate_constant_by_one(text, site, rng):
    start, end = site
    new = bump_constant(text[start:end], rng)
    if new is None:
        return None
    return text[:start] + new + text[end:]


def operand_span(tokens, index, direction):
    depth = 0
    position = index + direction
    while 0 <= position < len(tokens):
        token = tokens[position].text
        opening, closing = ("([{", ")]}") if direction > 0 else (")]}", "([{")
        if token in opening:
            depth += 1
        elif token in closing:
            if depth == 0:
                break
            depth -= 1
        elif depth == 0 and (token in OPERAND_STOPS or token in STATEMENT_WORDS):
            break
        position += direction
    if direction > 0:
        return index + 1, position - 1
    return position + 1, index - 1


def sites_swap_comparison_operands(tokens, context):
    sites = []
    depths = paren_depths(tokens)
    for index, token in enumerate(tokens):
        if token.text not in ("<", ">", "<=", ">=") or depths[index] < 1:
            continue
        left_first, left_last = operand_span(tokens, index, -1)
        right_first, right_last = operand_span(tokens, index, 1)
        if left_first > left_last or right_first > right_last:
            continue
        left = (tokens[left_first].start, tokens[left_last].end)
        right = (tokens[right_first].start, tokens[right_last].end)
        sites.append((left, right))
    return sites


def mutate_swap_comparison_operands(text, site, rng):
    (left_start, left_end), (right_start, right_end) = site
    left = text[left_start:left_end]
    right = text[right_start:right_end]
    if normalize(left) == normalize(right):
        return None
    return text[:left_start] + right + text[left_end:right_start] + left + text[right_end:]


def nonblocking_assignments(tokens):
    # Return (lhs, register name, right side span) of each complete non-blocking assignment.
    depths = paren_depths(tokens)
    found = []
    for index, token in enumerate(tokens):
        if token.text != "<=" or depths[index] != 0:
            continue
        first = index - 1
        while first >= 0:
            text = tokens[first].text
            if text == "]":
                depth = 0
                while first >= 0:
                    if tokens[first].text == "]":
                        depth += 1
                    elif tokens[first].text == "[":
                        depth -= 1
                        if depth == 0:
                            break
                    first -= 1
                first -= 1
            elif tokens[first].kind == "name" and text not in STATEMENT_WORDS or text == ".":
                first -= 1
            else:
                break
        if first == index - 1:
            continue
        boundary = tokens[first].text if first >= 0 else None
        if boundary not in (None, "begin", "else", ")", ":", ";"):
            continue
        lhs_tokens = tokens[first + 1:index]
        if lhs_tokens[0].kind != "name":
            continue
        end = index + 1
        while end < len(tokens) and not (tokens[end].text == ";" and depths[end] == 0):
            end += 1
        if end >= len(tokens) or end == index + 1:
            continue
        lhs = "".join(item.text for item in lhs_tokens)
        found.append((lhs, lhs_tokens[0].text, (tokens[index + 1].start, tokens[end - 1].end)))
    return found


def sites_reset_value(tokens, context):
    resets = context.get("resets", {})
    if context.get("in_reset"):
        return []
    sites = []
    for lhs, base, (start, end) in nonblocking_assignments(tokens):
        value = resets.get(lhs, resets.get(base))
        if value is None:
            continue
        current = context["code"][start:end]
        if normalize(current) != normalize(value):
            sites.append((start, end, value))
    return sites


def mutate_reset_value(text, site, rng):
    start, end, value = site
    return text[:start] + value + text[end:]


RTL_RULES = {
    "invert-condition": (sites_invert_condition, mutate_invert_condition),
    "swap-and-or": (sites_swap_and_or, mutate_swap_and_or),
    "swap-equality": (sites_swap_equality, mutate_swap_equality),
    "constant-by-one": (sites_constant_by_one, mutate_constant_by_one),
    "swap-comparison-operands": (sites_swap_comparison_operands, mutate_swap_comparison_operands),
    "reset-value": (sites_reset_value, mutate_reset_value),
}

RESET_CONDITION = re.compile(r"!?\s*\w*(reset|rst)\w*\s*(\)|\|\|)")


def reset_branches(codes, token_lines):
    # Find the lines of every reset branch and the reset value of each register.
    resets = {}
    reset_lines = set()
    number = 0
    while number < len(codes):
        tokens = token_lines[number]
        start = next((index for index, token in enumerate(tokens[:-1])
                      if token.text == "if" and tokens[index + 1].text == "("), None)
        if start is None:
            number += 1
            continue
        close = matching_close(tokens, start + 1)
        condition = codes[number][tokens[start + 1].end:tokens[close].start + 1] if close else ""
        if close is None or not RESET_CONDITION.match(condition.strip()):
            number += 1
            continue
        rest = tokens[close + 1:]
        branch = []
        if not rest:
            following = number + 1
            while following < len(codes) and not token_lines[following]:
                following += 1
            if following >= len(codes):
                break
            rest = token_lines[following]
            line_of_rest = following
        else:
            line_of_rest = number
        if rest and rest[0].text == "begin":
            # collect the branch up to its closing end, which may share a line with an else
            depth = 0
            line = line_of_rest
            tokens_here = rest
            finished = False
            while line < len(codes) and not finished:
                taken = []
                for token in tokens_here:
                    if token.text == "begin":
                        depth += 1
                    elif token.text == "end":
                        depth -= 1
                        if depth == 0:
                            finished = True
                            break
                    taken.append(token)
                branch.append((line, taken, finished and len(taken) < len(tokens_here) - 1))
                line += 1
                tokens_here = token_lines[line] if line < len(codes) else []
            for line, taken, shared in branch:
                if line != number and not shared:
                    reset_lines.add(line)
                for lhs, _, (first, last) in nonblocking_assignments(taken):
                    resets.setdefault(lhs, codes[line][first:last].strip())
            number = branch[-1][0] + 1 if branch else number + 1
        else:
            statement = nonblocking_assignments(rest)
            for lhs, _, (first, last) in statement:
                resets.setdefault(lhs, codes[line_of_rest][first:last].strip())
            if line_of_rest != number:
                reset_lines.add(line_of_rest)
            number = line_of_rest + 1
    return resets, reset_lines


def scan_rtl_file(path, relative):
    text = path.read_text()
    lines = text.splitlines()
    codes = blank_comments(lines)
    token_lines = [tokenize(code) for code in codes]
    resets, reset_lines = reset_branches(codes, token_lines)
    counts = {}
    for line in lines:
        counts[normalize(line)] = counts.get(normalize(line), 0) + 1

    candidates = []
    brace_depth = 0
    in_typedef = False
    for number, (line, code, tokens) in enumerate(zip(lines, codes, token_lines)):
        if in_typedef or any(token.text == "typedef" for token in tokens):
            in_typedef = True
            brace_depth += sum(1 for token in tokens if token.text == "{")
            brace_depth -= sum(1 for token in tokens if token.text == "}")
            if brace_depth <= 0 and any(token.text in ("}", ";") for token in tokens):
                in_typedef = False
                brace_depth = 0
            continue
        if not tokens or is_declaration(tokens):
            continue
        if "\t" in line or counts[normalize(line)] > 1:
            continue
        context = {"resets": resets, "in_reset": number in reset_lines, "code": code}
        operators = {}
        for name in RTL_OPERATORS:
            sites = RTL_RULES[name][0](tokens, context)
            if sites:
                operators[name] = sites
        if operators:
            candidates.append({"file": relative, "number": number + 1, "text": line,
                               "operators": operators})
    return candidates


# constraint operators

LOCATE = re.compile(r'(\s*LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+")([^"]+)(".*)')
IOBUF = re.compile(r'(\s*IOBUF\s+PORT\s+"([^"]+)".*?\bIO_TYPE=)(\w+)(.*)')
FREQUENCY = re.compile(r'(\s*FREQUENCY\s+PORT\s+"[^"]+"\s+)([0-9.]+)(\s+MHZ.*)')
SPEED = re.compile(r"(.*--speed\s+)(\d)(\b.*)")
PNR_SCRIPT = "flow/pnr.sh"
PNR_CALL = re.compile(r"(?<![\w-])nextpnr-ecp5\b")
PNR_OPTION = re.compile(r"""(?<!\S)(--[0-9a-z][\w-]*)(\s+(?!--)("[^"]*"|'[^']*'|[^\s\\"']+))?""")
PNR_VERBOSITY = {"--quiet", "--verbose", "--debug"}
PNR_SIZES = ("--25k", "--45k", "--85k")
PNR_CHANGES = {
    "--placer": ("static", "heap", "sa"),
    "--package": ("CABGA381", "CABGA256", "CABGA554", "CSFBGA285"),
    "--seed": ('"$seed"', "1"),
    "--25k": None,
    "--45k": None,
    "--85k": None,
}


def load_pads():
    database = Path(os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database"))
    path = database / "ECP5" / "LFE5U-85F" / "iodb.json"
    try:
        iodb = json.loads(path.read_text())
        metadata = {(item["row"], item["col"], item["pio"]): item["bank"] for item in iodb["pio_metadata"]}
        pads = {}
        for name, location in iodb["packages"][PACKAGE].items():
            key = (location["row"], location["col"], location["pio"])
            pads[name] = (key, metadata[key])
    except (OSError, ValueError, KeyError) as error:
        raise PlantError(f"cannot read the package data in {path}: {error}")
    return pads


def lpf_ports(lines):
    sites = {}
    types = {}
    for line in lines:
        code = line.split("#", 1)[0]
        match = LOCATE.match(code)
        if match:
            sites[match.group(2)] = match.group(3)
        match = IOBUF.match(code)
        if match:
            types[match.group(2)] = match.group(3)
    return sites, types


def move_pin(line, context, rng):
    match = LOCATE.match(line)
    port, site = match.group(2), match.group(3)
    pads = context.setdefault("pads", None) or load_pads()
    context["pads"] = pads
    if site not in pads:
        raise PlantError(f"{site} is not a {PACKAGE} pad")
    by_key = {key: name for name, (key, _) in pads.items()}
    sites, types = context["ports"]
    used = set()
    for other_port, other_site in sites.items():
        used.add(other_site)
        if types.get(other_port) in DIFFERENTIAL and other_site in pads:
            (row, col, pio), _ = pads[other_site]
            used.add(by_key.get((row, col, PARTNER[pio])))
    (_, _, _), bank = pads[site]
    differential = types.get(port) in DIFFERENTIAL
    choices = []
    for name, ((row, col, pio), pad_bank) in sorted(pads.items()):
        if pad_bank != bank or name in used:
            continue
        if differential:
            partner = by_key.get((row, col, PARTNER[pio]))
            if pio not in "AC" or partner is None or partner in used:
                continue
        choices.append(name)
    if not choices:
        return None
    return match.group(1) + rng.choice(choices) + match.group(4)


def change_io_type(line, context, rng):
    match = IOBUF.match(line)
    other = IO_TYPE_SWAP.get(match.group(3))
    if other is None:
        return None
    return match.group(1) + other + match.group(4)


def change_frequency(line, context, rng):
    match = FREQUENCY.match(line)
    value = float(match.group(2)) / 2
    body = str(int(value)) if value == int(value) else f"{value:g}"
    return match.group(1) + body + match.group(3)


def change_speed(line, context, rng):
    match = SPEED.match(line)
    grade = rng.choice([grade for grade in SPEED_GRADES if grade != match.group(2)])
    return match.group(1) + grade + match.group(3)


def pnr_call_lines(lines):
    # Return the indices of the lines that make up each nextpnr-ecp5 call.
    found = set()
    inside = False
    for number, line in enumerate(lines):
        if not inside and PNR_CALL.search(line) and not line.lstrip().startswith("#"):
            inside = True
        if inside:
            found.add(number)
            inside = line.rstrip().endswith("\\")
    return found


def pnr_options(code):
    # Return (option, value, start, end) for each option, the span taking in the space before it.
    options = []
    for match in PNR_OPTION.finditer(code):
        start = match.start()
        while start > 0 and code[start - 1] in " \t":
            start -= 1
        value = match.group(3)
        options.append((match.group(1), value, start, match.end()))
    return options


def drop_pnr_option(line, context, rng):
    options = [option for option in pnr_options(line) if option[0] not in PNR_VERBOSITY]
    if not options:
        return None
    _, _, start, end = rng.choice(options)
    return line[:start] + line[end:]


def change_pnr_option(line, context, rng):
    options = [option for option in pnr_options(line) if option[0] in PNR_CHANGES]
    if not options:
        return None
    option, value, start, end = rng.choice(options)
    choices = PNR_CHANGES[option]
    if choices is None:
        size = rng.choice([size for size in PNR_SIZES if size != option])
        return line[:start] + line[start:end].replace(option, size, 1) + line[end:]
    if value is None:
        return None
    other = rng.choice([choice for choice in choices if choice != value])
    text = line[start:end]
    position = text.rindex(value)
    return line[:start] + text[:position] + other + text[position + len(value):] + line[end:]


CONSTRAINT_RULES = {
    "move-pin": (LOCATE, move_pin),
    "change-io-type": (IOBUF, change_io_type),
    "change-frequency": (FREQUENCY, change_frequency),
    "change-speed": (SPEED, change_speed),
    "drop-pnr-option": (None, drop_pnr_option),
    "change-pnr-option": (None, change_pnr_option),
}
LPF_OPERATORS = ["move-pin", "change-io-type", "change-frequency"]


def constraint_files(root):
    files = []
    lpf = root / "constraints" / "hornbeam.lpf"
    if lpf.exists():
        files.append(lpf)
    if (root / "Makefile").exists():
        files.append(root / "Makefile")
    flow = root / "flow"
    if flow.is_dir():
        files.extend(sorted(path for path in flow.rglob("*.sh") if path.is_file()))
    return files


def scan_constraints(root, kind="constraints"):
    candidates = []
    context = {}
    for path in constraint_files(root):
        relative = path.relative_to(root).as_posix()
        is_lpf = path.suffix == ".lpf"
        if kind == "lpf" and not is_lpf or kind == "flow" and is_lpf:
            continue
        lines = path.read_text().splitlines()
        if is_lpf:
            context["ports"] = lpf_ports(lines)
        call = pnr_call_lines(lines) if relative == PNR_SCRIPT else set()
        counts = {}
        for line in lines:
            counts[normalize(line)] = counts.get(normalize(line), 0) + 1
        for number, line in enumerate(lines):
            if line.lstrip().startswith("#") or "\t" in line or counts[normalize(line)] > 1:
                continue
            code = line.split("#", 1)[0] if is_lpf else line
            operators = {}
            for name in LPF_OPERATORS if is_lpf else ["change-speed"]:
                pattern = CONSTRAINT_RULES[name][0]
                if pattern.match(code):
                    if name == "change-io-type" and IOBUF.match(code).group(3) not in IO_TYPE_SWAP:
                        continue
                    operators[name] = [None]
            if number in call:
                options = pnr_options(code)
                if [option for option in options if option[0] not in PNR_VERBOSITY]:
                    operators["drop-pnr-option"] = [None]
                if [option for option in options if option[0] in PNR_CHANGES]:
                    operators["change-pnr-option"] = [None]
            if operators:
                candidates.append({"file": relative, "number": number + 1, "text": line,
                                   "operators": operators, "context": context})
    return candidates


# draw

def rtl_files(root, unit):
    base = root / "rtl"
    if unit:
        base = base / unit
        if base.is_file() and base.suffix == ".sv":
            return [base]
        if not base.is_dir():
            raise PlantError(f"no folder or RTL file {base.relative_to(root)}")
    return sorted(path for path in base.rglob("*.sv") if path.is_file())


def pool(root, kind, unit=None):
    if kind == "rtl":
        candidates = []
        for path in rtl_files(root, unit):
            candidates.extend(scan_rtl_file(path, path.relative_to(root).as_posix()))
        return candidates
    if unit:
        raise PlantError("--unit applies to the rtl pool only")
    if kind not in POOLS:
        raise PlantError(f"unknown pool {kind!r}, expected one of {', '.join(POOLS)}")
    return scan_constraints(root, kind)


def mutate(candidate, operator, rng):
    text = candidate["text"]
    if operator in RTL_RULES:
        sites = list(candidate["operators"][operator])
        while sites:
            site = sites.pop(rng.randrange(len(sites)))
            new = RTL_RULES[operator][1](text, site, rng)
            if new is not None and new != text:
                return new
        return None
    code = text.split("#", 1)[0] if candidate["file"].endswith(".lpf") else text
    new = CONSTRAINT_RULES[operator][1](code, candidate["context"], rng)
    if new is None:
        return None
    return new + text[len(code):]


def parse_classes(entries):
    # Turn POOL or POOL=CHECK entries into (pool, check) requests, one row each.
    requests = []
    for entry in entries:
        kind, _, check = entry.partition("=")
        if kind not in POOLS:
            raise PlantError(f"unknown class {kind!r} in {entry!r}, expected one of {', '.join(POOLS)}")
        if check:
            parse_check(check)
        requests.append((kind, check or DEFAULT_CHECK[kind]))
    return requests


def draw(root, table, seed, requests, unit=None):
    # leave out lines that already have a row
    rows = read_table(table) if table.exists() else []
    taken = {(row["file"], normalize(row["line"])) for row in rows}
    pools = {}
    for kind, _ in requests:
        if kind not in pools:
            pools[kind] = pool(root, kind, unit if kind == "rtl" else None)
            free = sum(1 for candidate in pools[kind]
                       if (candidate["file"], normalize(candidate["text"])) not in taken)
            print(f"plant_bugs: pool {kind}{' ' + unit if unit and kind == 'rtl' else ''} "
                  f"holds {free} lines")
    print(f"plant_bugs: drawing {len(requests)} rows with seed {seed}")

    # draw a line, then an operator, then a place on the line
    rng = random.Random(seed)
    numbers = [int(row["id"][1:]) for row in rows]
    next_number = max(numbers, default=0) + 1
    drawn = []
    for kind, check in requests:
        row = None
        while row is None:
            candidates = [candidate for candidate in pools[kind]
                          if (candidate["file"], normalize(candidate["text"])) not in taken]
            if not candidates:
                raise PlantError(f"the {kind} pool ran out after {len(drawn)} rows")
            candidate = candidates[rng.randrange(len(candidates))]
            taken.add((candidate["file"], normalize(candidate["text"])))
            operators = sorted(candidate["operators"])
            operator = None
            mutated = None
            while operators and mutated is None:
                operator = operators.pop(rng.randrange(len(operators)))
                mutated = mutate(candidate, operator, rng)
            if mutated is None:
                continue
            row = {
                "id": f"P{next_number:03d}",
                "seed": str(seed),
                "file": candidate["file"],
                "line": candidate["text"].strip(),
                "operator": operator,
                "mutated": mutated.strip(),
                "check": check,
                "status": "open",
            }
        next_number += 1
        drawn.append(row)
        print(f"plant_bugs: {row['id']} {kind} {row['file']}:{candidate['number']} {row['operator']}, "
              f"check {row['check']}")
        print(f"    - {row['line']}")
        print(f"    + {row['mutated']}")
    write_rows(table, drawn)
    return drawn


# apply

def copy_tree(root, destination, tree):
    destination.mkdir(parents=True, exist_ok=True)
    if tree == "worktree":
        listing = git(root, "ls-files", "-z", "--cached", "--others", "--exclude-standard")
        for name in sorted(set(listing.decode().split("\0")) - {""}):
            source = root / name
            if not source.is_file():
                continue
            target = destination / name
            target.parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(source, target)
        return
    archive = git(root, "archive", "--format=tar", tree)
    with tarfile.open(fileobj=io.BytesIO(archive)) as bundle:
        bundle.extractall(destination, filter="data")


def git(root, *arguments):
    try:
        result = subprocess.run(["git", "-C", str(root), *arguments], stdout=subprocess.PIPE,
                                stderr=subprocess.PIPE, check=False)
    except OSError as error:
        raise PlantError(f"cannot run git: {error}")
    if result.returncode != 0:
        raise PlantError(f"git {' '.join(arguments[:2])} failed: {result.stderr.decode().strip()}")
    return result.stdout


def apply_row(row, tree):
    # Return None when applied, otherwise the reason the line is gone.
    path = tree / row["file"]
    if not path.is_file():
        return f"{row['file']} is gone"
    lines = path.read_text().splitlines(keepends=True)
    wanted = normalize(row["line"])
    found = [number for number, line in enumerate(lines) if normalize(line) == wanted]
    if not found:
        return f"the line is gone from {row['file']}"
    if len(found) > 1:
        return f"the line appears {len(found)} times in {row['file']}"
    number = found[0]
    line = lines[number]
    indent = line[:len(line) - len(line.lstrip())]
    ending = line[len(line.rstrip("\r\n")):]
    lines[number] = indent + row["mutated"] + ending
    path.write_text("".join(lines))
    return None


def find_row(rows, identifier):
    for row in rows:
        if row["id"] == identifier:
            return row
    raise PlantError(f"no row {identifier}")


# run

class Runner:
    def __init__(self, args):
        self.root = args.root
        self.build = args.build
        self.tree = args.tree
        self.jobs = max(1, args.jobs)
        # Build a mutant's testbench on five cores. On two, Verilator groups
        # the testbench classes with others and the group misses the -O0
        # rule of tb.mk, which made each build take about 18 minutes in CI.
        self.per_row = min(5, self.jobs)
        self.test_timeout = args.test_timeout
        self.lock = threading.Lock()
        self.processes = set()
        self.stopping = threading.Event()
        self.baseline_tb = None
        self.baseline_lock = threading.RLock()
        self.baseline_tests = {}
        self.baseline_tree = None
        self.baseline_tree_lock = threading.Lock()
        self.benches = None

        # Drop the settings of an outer make, so that its variables never reach the copies.
        self.environment = {name: value for name, value in os.environ.items()
                            if name not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES")}

    def say(self, message):
        with self.lock:
            print(f"plant_bugs: {message}", flush=True)

    def command(self, arguments, cwd, log, group=None):
        # Run one command, log its output, and return (exit code, output).
        with log.open("a") as handle:
            handle.write(f"$ {' '.join(arguments)}\n")
        with self.lock:
            if self.stopping.is_set():
                raise PlantError("stopped")
            try:
                process = subprocess.Popen(arguments, cwd=cwd, stdout=subprocess.PIPE,
                                           stderr=subprocess.STDOUT, text=True, errors="replace",
                                           start_new_session=True, env=self.environment)
            except OSError as error:
                raise PlantError(f"cannot run {arguments[0]}: {error}")
            self.processes.add(process)
            if group is not None:
                group.add(process)
        try:
            output, _ = process.communicate()
        except BaseException:
            self.stop([process])
            raise
        finally:
            with self.lock:
                self.processes.discard(process)
                if group is not None:
                    group.discard(process)
        with log.open("a") as handle:
            handle.write(output)
        return process.returncode, output

    def stop(self, processes):
        # Each command runs in its own session, so its whole group is ended.
        with self.lock:
            victims = list(processes)
        for process in victims:
            try:
                os.killpg(process.pid, signal.SIGTERM)
            except ProcessLookupError:
                pass

    def tb_make(self, tree, build, targets, log):
        arguments = ["make", "-f", "sim/tb/tb.mk", f"BUILD={build}", f"JOBS={self.per_row}"]
        return self.command(arguments + targets, tree, log)

    def short_set(self, tree):
        tests = []
        for path in test_lists(tree):
            for number, line in enumerate(path.read_text().splitlines(), start=1):
                line = line.split("#", 1)[0].strip()
                if not line:
                    continue
                fields = line.split()
                if len(fields) != 3:
                    raise PlantError(f"{path}:{number}: unparsed line")
                if "short" in fields[1].split(","):
                    tests.append(fields[0])
        repeated = sorted({name for name in tests if tests.count(name) > 1})
        if repeated:
            raise PlantError(f"tests listed twice: {' '.join(repeated)}")
        if not tests:
            raise PlantError("no test in the short set")
        return tests

    def ordered(self, tests):
        # Run the Verilator tests first, because the others need builds of their own.
        late = [test for test in tests if test == "primitives" or test.startswith("xcheck")]
        return [test for test in tests if test not in late] + late

    def run_test(self, tree, build, name, log, group):
        arguments = [sys.executable, "sim/tb/run_tests.py", "--build", str(build / "tb"),
                     "--set", "short", "--only", name, "--jobs", "1",
                     "--timeout", str(self.test_timeout)]
        code, output = self.command(arguments, tree, log, group)
        last = [line for line in output.splitlines() if re.fullmatch(r"\d+ passed, \d+ failed", line)]
        if last == ["1 passed, 0 failed"] and code == 0:
            return "pass"
        if last == ["0 passed, 1 failed"] and code != 0:
            return "fail"
        return "error"

    def tb_stage(self, label, tree, build, tests, log, stop_early, model_ready=False):
        # Build the model unless it is given, then run the tests until one fails when stop_early is set.
        for name in ("tb.mk", "run_tests.py", "tests.list"):
            if not (tree / "sim" / "tb" / name).is_file():
                raise PlantError(f"the tree has no sim/tb/{name}, so the tb stage cannot run")
        if not model_ready:
            start = time.monotonic()
            code, _ = self.tb_make(tree, build, ["vectors", "build"], log)
            if code != 0:
                return "not built", [], []
            self.say(f"{label}: testbench built in {time.monotonic() - start:.0f} s")
        failed = []
        errors = []
        finished = []
        group = set()
        halt = threading.Event()
        extra_builds = {}
        extra_lock = threading.Lock()

        def one(name):
            if halt.is_set():
                return
            target = "primitives" if name == "primitives" else "xcheck" if name.startswith("xcheck") else None
            if target:
                with extra_lock:
                    if target not in extra_builds:
                        extra_builds[target] = self.tb_make(tree, build, [target], log)[0]
                if extra_builds[target] != 0:
                    errors.append(name)
                    return
            begin = time.monotonic()
            result = self.run_test(tree, build, name, log, group)
            if halt.is_set() and result != "pass":
                return
            finished.append(name)
            took = time.monotonic() - begin
            if result == "pass":
                self.say(f"{label}: {name} passed ({took:.0f} s)")
            elif result == "fail":
                self.say(f"{label}: {name} failed ({took:.0f} s)")
                failed.append(name)
                if stop_early:
                    halt.set()
                    self.stop(group)
            else:
                self.say(f"{label}: {name} gave no result ({took:.0f} s)")
                errors.append(name)

        with ThreadPoolExecutor(max_workers=self.per_row) as pool:
            list(pool.map(one, self.ordered(tests)))
        if halt.is_set():
            self.say(f"{label}: stopped at the first failure, {len(tests) - len(finished)} of "
                     f"{len(tests)} tests not run")
        if any(code != 0 for code in extra_builds.values()):
            return "not built", failed, errors
        return "done", failed, errors

    def baseline_copy(self):
        # Copy the unmutated tree once and return it.
        with self.baseline_tree_lock:
            if self.baseline_tree is None:
                self.baseline_tree = self.prepare(self.build / "baseline")
                (self.build / "baseline" / "baseline.log").write_text("")
            return self.baseline_tree

    def baseline_model(self):
        # Build the unmutated model on first use and say whether it built.
        destination = self.build / "baseline"
        tree = self.baseline_copy()
        with self.baseline_lock:
            if self.baseline_tb is None:
                try:
                    start = time.monotonic()
                    code, _ = self.tb_make(tree, destination / "build", ["vectors", "build"],
                                           destination / "baseline.log")
                    self.baseline_tb = "pass" if code == 0 else "fail"
                    self.say(f"baseline: testbench {'built' if code == 0 else 'FAILED to build'} "
                             f"({time.monotonic() - start:.0f} s)")
                except PlantError as error:
                    self.say(f"baseline: ERROR {error}")
                    self.baseline_tb = "fail"
            return self.baseline_tb == "pass"

    def confirm(self, tests):
        # Run each catching test once on the unmutated copy and return those that pass there.
        destination = self.build / "baseline"
        if not self.baseline_model():
            return None
        with self.baseline_lock:
            for name in tests:
                if name in self.baseline_tests:
                    continue
                self.say(f"baseline: running {name} without any bug")
                _, failed, errors = self.tb_stage("baseline", self.baseline_tree, destination / "build",
                                                  [name], destination / "baseline.log", False, True)
                self.baseline_tests[name] = "pass" if not failed and not errors else "fail"
            return [name for name in tests if self.baseline_tests[name] == "pass"]

    def make_stage(self, name, tree, build, log):
        start = time.monotonic()
        code, output = self.command(["make", name, f"BUILD={build}"], tree, log)
        took = f"{time.monotonic() - start:.0f} s"
        return ("pass" if code == 0 else "fail"), output, took

    def bench_stage(self, name, command, tree, log):
        # Run one unit bench of flow/run_units.sh and judge it as that script does.
        start = time.monotonic()
        code, output = self.command(command, tree, log)
        took = f"{time.monotonic() - start:.0f} s"
        summary = [line for line in output.splitlines() if re.fullmatch(r"\d+ passed, \d+ failed", line)]
        passed = code == 0 and summary and summary[-1].endswith(" 0 failed")
        return ("pass" if passed else "fail"), output, took

    def prepare(self, destination):
        if destination.exists():
            shutil.rmtree(destination)
        tree = destination / "tree"
        copy_tree(self.root, tree, self.tree)
        return tree

    def baseline_stage(self, stage, benches):
        # Run one check on the unmutated copy and return (stage, result).
        destination = self.build / "baseline"
        tree = self.baseline_copy()
        log = destination / "baseline.log"
        if stage.startswith("unit:"):
            result, output, took = self.bench_stage(stage, benches[stage], tree, log)
        else:
            result, output, took = self.make_stage(stage, tree, destination / "build", log)
        self.say(f"baseline: {stage} {'passed' if result == 'pass' else 'FAILED'} ({took})")
        if result != "pass":
            for line in output.splitlines()[-6:]:
                self.say(f"    {line}")
        return stage, result

    def row(self, row):
        label = row["id"]
        destination = self.build / label
        tree = self.prepare(destination)
        log = destination / "run.log"
        log.write_text("")

        # plant the fault
        gone = apply_row(row, tree)
        if gone:
            self.say(f"{label}: LINE GONE, {gone}")
            return {"result": "line gone", "detail": gone}
        self.say(f"{label}: applied {row['operator']} to {row['file']}")

        # run the stages in order until one fails
        caught = []
        for name, tests in parse_check(row["check"]):
            if name == "tb":
                start = time.monotonic()
                reuse = not is_tb_input(row["file"])
                if reuse:
                    if not self.baseline_model():
                        return {"result": "error", "detail": "the testbench does not build without the bug"}
                    self.say(f"{label}: {row['file']} is not an input of the testbench, "
                             "so the unmutated model is used")
                    model_tree, model_build = self.baseline_tree, self.build / "baseline" / "build"
                else:
                    model_tree, model_build = tree, destination / "build"
                state, failed, errors = self.tb_stage(label, model_tree, model_build,
                                                      tests or self.short_set(tree), log, True, reuse)
                if state == "not built":
                    if not self.baseline_model():
                        return {"result": "error", "detail": "the testbench does not build without the bug"}
                    self.say(f"{label}: NOT BUILT, see {log}")
                    return {"result": "not built", "detail": "the testbench did not build"}
                if errors and not failed:
                    return {"result": "error", "detail": f"no result from {', '.join(errors)}"}
                self.say(f"{label}: tb stage finished in {time.monotonic() - start:.0f} s")
                if failed:
                    confirmed = self.confirm(failed)
                    if confirmed is None:
                        return {"result": "error", "detail": "the testbench does not build without the bug"}
                    if not confirmed:
                        return {"result": "error", "detail": f"caught only by {', '.join(failed)}, "
                                                             "which fails without the bug too"}
                    caught.extend(f"tb:{test}" for test in confirmed)
            elif name == "unit" and self.benches is not None:
                chosen = benches_reading(self.benches, tree, row["file"])
                if chosen is None:
                    stages = [("unit", None)]
                else:
                    stages = [(f"unit:{bench}", self.benches[f"unit:{bench}"]) for bench in chosen]
                    if not stages:
                        self.say(f"{label}: no unit bench reads {row['file']}")
                for stage, command in stages:
                    if command is None:
                        result, output, took = self.make_stage("unit", tree, destination / "build", log)
                    else:
                        result, output, took = self.bench_stage(stage, command, tree, log)
                    self.say(f"{label}: {stage} {'passed' if result == 'pass' else 'failed'} ({took})")
                    if result == "fail":
                        caught.append(stage)
                        break
            else:
                result, output, took = self.make_stage(name, tree, destination / "build", log)
                if name == "lint" and result == "fail" and re.search(r"^%Error(?!: Exiting due to)", output, re.M):
                    self.say(f"{label}: NOT BUILT, lint reports errors, see {log}")
                    return {"result": "not built", "detail": "lint reports errors"}
                self.say(f"{label}: {name} {'passed' if result == 'pass' else 'failed'} ({took})")
                if result == "fail":
                    caught.append(name)
            if caught:
                break
        if caught:
            return {"result": "caught", "by": caught}
        return {"result": "survived", "detail": f"{row['check']} passed with the bug in place"}


def test_lists(tree):
    folder = tree / "sim" / "tb"
    return [folder / "tests.list"] + sorted(folder.glob("tests_*.list"))


TB_INPUTS = ("rtl/", "sim/tb/", "sim/primitives/", "sim/models/", "tests/cases/", "model/")


def is_tb_input(name):
    return name.startswith(TB_INPUTS)


UNIT_BENCH = re.compile(r"^run\s+(\S+)\s+(sh\s+\S+.*?)\s*$")


def unit_benches(tree):
    # Read the benches of flow/run_units.sh as {unit:NAME: command}, or None if there are none.
    path = tree / "flow" / "run_units.sh"
    if not path.is_file():
        return None
    benches = {}
    for line in path.read_text().splitlines():
        match = UNIT_BENCH.match(line.strip())
        if match:
            benches[f"unit:{match.group(1)}"] = match.group(2).split()
    return benches or None


def benches_reading(benches, tree, name):
    # Return the benches whose script names the file, or None when every bench must run.
    if not name.startswith("rtl/") or name.startswith("rtl/common/"):
        return None
    key = name[len("rtl/"):]
    chosen = []
    for stage, command in benches.items():
        script = tree / command[1]
        if not script.is_file():
            return None
        text = script.read_text()
        if "*" in text and "rtl" in text.split("*", 1)[0][-80:]:
            return None
        if key in text:
            chosen.append(stage.split(":", 1)[1])
    return chosen


def run(args):
    # pick the rows to plant
    table = args.root / TABLE
    rows = read_table(table)
    if args.ids:
        rows = [find_row(rows, identifier) for identifier in args.ids]
    active = []
    for row in rows:
        if row["status"] in SKIPPED_STATUSES or row["status"].startswith("equivalent"):
            print(f"plant_bugs: {row['id']} skipped, status {row['status']}")
        else:
            active.append(row)
    if not active:
        print("plant_bugs: no row to run")
        print("0 passed, 1 failed")
        return 1

    # fail at once on a missing tool
    stages = {name for row in active for name, _ in parse_check(row["check"])}
    tools = ["git", "make"]
    if "tb" in stages:
        tools += ["verilator", "yosys", "iverilog", "vvp"]
    if stages & {"lint", "unit"}:
        tools.append("verilator")
    missing = sorted({tool for tool in tools if shutil.which(tool) is None})
    if missing:
        raise PlantError(f"missing tools: {', '.join(missing)}")

    # copy one commit for every row, even if the branch moves during the run
    if args.tree != "worktree":
        args.tree = git(args.root, "rev-parse", "--verify", f"{args.tree}^{{commit}}").decode().strip()
    runner = Runner(args)
    runner.build.mkdir(parents=True, exist_ok=True)

    # Pin the run and every tool under it to as many CPUs as --jobs, because some
    # make targets start several benches side by side.
    allowed = sorted(os.sched_getaffinity(0))
    if len(allowed) > runner.jobs:
        os.sched_setaffinity(0, allowed[:runner.jobs])
    started = time.monotonic()
    print(f"plant_bugs: {len(active)} rows from {args.tree[:12]}, {runner.jobs} cores, "
          f"{runner.per_row} per row, into {runner.build}", flush=True)

    # copy the unmutated tree and find its unit benches
    tree = runner.baseline_copy()
    runner.benches = unit_benches(tree)
    baseline = {}
    results = {}
    checks = {}
    checks_lock = threading.Lock()
    workers = max(1, runner.jobs // runner.per_row)
    pool = ThreadPoolExecutor(max_workers=workers)

    def one_check(stage):
        try:
            name, result = runner.baseline_stage(stage, runner.benches or {})
        except PlantError as error:
            runner.say(f"baseline: {stage} ERROR {error}")
            name, result = stage, "fail"
        baseline[name] = result

    def one_row(row):
        try:
            results[row["id"]] = runner.row(row)
        except PlantError as error:
            runner.say(f"{row['id']}: ERROR {error}")
            results[row["id"]] = {"result": "error", "detail": str(error)}

        # A check counts only if it passes on the unmutated copy, so run it
        # there once, as soon as it has caught a row.
        for stage in results[row["id"]].get("by", []):
            if stage.startswith("tb:"):
                continue
            with checks_lock:
                if stage not in checks:
                    checks[stage] = pool.submit(one_check, stage)

        # keep only the log of a caught row, to save space
        if results[row["id"]]["result"] == "caught":
            for name in ("tree", "build"):
                shutil.rmtree(runner.build / row["id"] / name, ignore_errors=True)

    # Plant the rows, those with a testbench check first because they take
    # longest, and build the unmutated testbench beside them.
    ordered = sorted(active, key=lambda row: (not row["check"].startswith("tb"), "tb" not in row["check"]))
    try:
        futures = [pool.submit(one_row, row) for row in ordered]
        if "tb" in stages:
            futures.append(pool.submit(runner.baseline_model))
        for future in futures:
            future.result()
        with checks_lock:
            pending = list(checks.values())
        for future in pending:
            future.result()
    except BaseException:
        runner.stopping.set()
        runner.stop(runner.processes)
        raise
    finally:
        pool.shutdown(wait=False, cancel_futures=True)

    # report
    if runner.baseline_tb == "fail":
        baseline["tb"] = "fail"
    passed = 0
    failed = 0
    print("plant_bugs: results", flush=True)
    for row in active:
        result = results.get(row["id"], {"result": "error", "detail": "no result"})
        if result["result"] == "caught":
            broken = [stage for stage in result["by"] if not stage.startswith("tb:")
                      and baseline.get(stage) != "pass"]
            if broken:
                result = {"result": "error", "detail": f"caught only by {', '.join(broken)}, "
                                                       "which fails without the bug too"}
        if result["result"] == "caught":
            passed += 1
            print(f"CAUGHT {row['id']} {row['file']} {row['operator']} by {', '.join(result['by'])}")
        else:
            failed += 1
            print(f"{result['result'].upper()} {row['id']} {row['file']} {row['operator']}: {result['detail']}")
    broken = sorted(name for name, state in baseline.items() if state != "pass")
    if broken:
        failed += 1
        print(f"BASELINE fails on the unmutated tree: {', '.join(broken)}")
    print(f"plant_bugs: {time.monotonic() - started:.0f} s in all")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


def interrupted(number, frame):
    raise KeyboardInterrupt


def main():
    parser = argparse.ArgumentParser(description="Draw, apply and run the planted bugs.")
    parser.add_argument("--root", type=Path, default=ROOT, help="checkout to work on")
    commands = parser.add_subparsers(dest="command", required=True)

    drawing = commands.add_parser("draw", help="append randomly drawn rows to the table")
    drawing.add_argument("--seed", type=int, required=True)
    drawing.add_argument("--classes", nargs="+", metavar="POOL[=CHECK]",
                         help=f"draw one row from each pool named ({', '.join(POOLS)})")
    drawing.add_argument("--count", type=int, help="rows to draw from --pool")
    drawing.add_argument("--pool", choices=POOLS)
    drawing.add_argument("--unit", help="draw rtl rows from rtl/UNIT only")
    drawing.add_argument("--check", help="check that must catch the --pool rows (default by pool)")

    applying = commands.add_parser("apply", help="copy the committed tree and plant one row")
    applying.add_argument("id")
    applying.add_argument("dir", type=Path)
    applying.add_argument("--tree", default="HEAD", help="commit to copy, or worktree")

    running = commands.add_parser("run", help="plant every open row and require its check to fail")
    running.add_argument("--ids", nargs="*")
    running.add_argument("--jobs", type=int, default=4)
    running.add_argument("--tree", default="HEAD", help="commit to copy, or worktree")
    running.add_argument("--build", type=Path, help="work folder (default build/planted)")
    running.add_argument("--test-timeout", type=int, default=1800, help="wall-clock seconds per test")
    args = parser.parse_args()
    args.root = args.root.resolve()
    signal.signal(signal.SIGTERM, interrupted)

    try:
        if args.command == "draw":
            if args.classes:
                if args.pool or args.count or args.check:
                    raise PlantError("--classes takes no --pool, --count or --check")
                requests = parse_classes(args.classes)
            else:
                if not args.pool or args.count is None:
                    raise PlantError("draw needs --classes, or --pool with --count")
                if args.count < 1:
                    raise PlantError("--count must be at least 1")
                if args.check:
                    parse_check(args.check)
                requests = [(args.pool, args.check or DEFAULT_CHECK[args.pool])] * args.count
            draw(args.root, args.root / TABLE, args.seed, requests, args.unit)
            return 0
        if args.command == "apply":
            row = find_row(read_table(args.root / TABLE), args.id)
            destination = args.dir.resolve()
            if destination.exists() and any(destination.iterdir()):
                raise PlantError(f"{destination} is not empty")
            copy_tree(args.root, destination, args.tree)
            gone = apply_row(row, destination)
            if gone:
                print(f"plant_bugs: {row['id']}: line gone, {gone}")
                return EXIT_LINE_GONE
            print(f"plant_bugs: {row['id']}: {row['operator']} applied to {row['file']} in {destination}")
            return 0
        args.build = (args.build or args.root / "build" / "planted").resolve()
        return run(args)
    except PlantError as error:
        print(f"plant_bugs: ERROR {error}")
        if args.command == "run":
            print("0 passed, 1 failed")
        return EXIT_ERROR
    except KeyboardInterrupt:
        print("plant_bugs: stopped")
        if args.command == "run":
            print("0 passed, 1 failed")
        return EXIT_ERROR


if __name__ == "__main__":
    sys.exit(main())
