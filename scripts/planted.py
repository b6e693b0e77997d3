#!/usr/bin/env python3
"""Planted faults: draw them into the table, apply one to a copy of the tree, check that each is caught."""

import argparse
import concurrent.futures
import glob
import json
import os
import random
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLE = os.path.join(ROOT, "tests", "planted", "faults.tsv")
WORK = os.environ.get("PLANTED_WORK") or os.path.join(ROOT, "build", "planted")
COLUMNS = ["id", "status", "seed", "file", "occurrence", "operator", "check", "anchor", "mutated", "note"]
STATUSES = ("active", "equivalent", "removed")
REMOVED_REASONS = ("did not build", "logic deleted")

# files a draw may pick from
RTL_FILES = ["rtl/core/*.v", "rtl/shell/*.v"]
UNITS = {
    "context": ["rtl/core/gw_ctx_rx.v", "rtl/core/gw_ctx_fifo.v", "rtl/core/gw_encap.v", "rtl/core/gw_decap.v"],
    "buffer": ["rtl/core/gw_fbuf.v", "rtl/core/gw_egress.v"],
    "lookup": ["rtl/core/gw_lookup.v", "rtl/core/gw_hash.v"],
    "pipeline": ["rtl/core/gw_core.v", "rtl/core/gw_pipeline.v"],
    "mac": ["rtl/shell/gw_mac_port.v", "rtl/shell/gw_rgmii_rx.v", "rtl/shell/gw_rgmii_tx.v",
            "rtl/shell/gw_crc32.v"],
    "sram": ["rtl/shell/gw_sram_*.v"],
    "host": ["rtl/shell/gw_host.v", "rtl/shell/gw_spi_slave.v", "rtl/shell/gw_reg_file.v",
             "rtl/shell/gw_core_regs.v", "rtl/shell/gw_mdio.v", "rtl/shell/gw_reset_ctrl.v",
             "rtl/shell/gw_shell.v"],
}
CONSTRAINT_FILES = ["constraints/gw_top.lpf", "flow/flow.mk", "constraints/floorplan.py", "Makefile"]

DEFAULT_CASE = "ci_basic_gre"
CASE_LIMIT_MS = 30
CASE_TIMEOUT = 300
BUILD_TIMEOUT = 900
SYNTH_TIMEOUT = 1800
FORMAL_TIMEOUT = 1800
TRELLIS_DB = os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database")


class TableError(Exception):
    pass


class AnchorError(Exception):
    pass


# table

def escape(text):
    return text.replace("\\", "\\\\").replace("\t", "\\t")


def unescape(text):
    return re.sub(r"\\(.)", lambda m: "\t" if m.group(1) == "t" else m.group(1), text)


def read_table(path):
    rows = []
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise TableError("%s: first line must be the header %s" % (path, "\t".join(COLUMNS)))
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise TableError("%s:%d: %d fields, %d expected" % (path, number, len(fields), len(COLUMNS)))
        row = dict(zip(COLUMNS, (unescape(f) for f in fields)))
        if row["status"] not in STATUSES:
            raise TableError("%s:%d: unknown status %r" % (path, number, row["status"]))
        if row["status"] != "active" and not row["note"]:
            raise TableError("%s:%d: %s row without a reason" % (path, number, row["status"]))
        if row["status"] == "removed" and not row["note"].startswith(REMOVED_REASONS):
            raise TableError("%s:%d: the note of a removed row must begin with %s"
                             % (path, number, " or ".join(REMOVED_REASONS)))
        if row["operator"] not in OPERATORS:
            raise TableError("%s:%d: unknown operator %r" % (path, number, row["operator"]))
        if not re.fullmatch(r"\d+/\d+", row["occurrence"]):
            raise TableError("%s:%d: occurrence must be K/N" % (path, number))
        rows.append(row)
    ids = [row["id"] for row in rows]
    for name in set(ids):
        if ids.count(name) > 1:
            raise TableError("%s: id %s used twice" % (path, name))
    return rows


def write_row(path, row):
    new = not os.path.exists(path)
    with open(path, "a") as handle:
        if new:
            handle.write("\t".join(COLUMNS) + "\n")
        handle.write("\t".join(escape(str(row[c])) for c in COLUMNS) + "\n")


def rewrite_table(path, rows):
    with open(path, "w") as handle:
        handle.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            handle.write("\t".join(escape(str(row[c])) for c in COLUMNS) + "\n")


def is_constraint_row(row):
    return row["file"] in CONSTRAINT_FILES


def table_problems(rows):
    active = [row for row in rows if row["status"] == "active"]
    problems = []
    if len(active) < 3:
        problems.append("only %d active rows, at least 3 are needed" % len(active))
    if not any(is_constraint_row(row) for row in active):
        problems.append("no active row in the constraints or flow settings")
    return problems


# source lines

def split_comment(line, language):
    """Code part and trailing comment of one line (no block comments here)."""
    marker = "//" if language == "verilog" else "#"
    quoted = False
    for k, char in enumerate(line):
        if char == '"':
            quoted = not quoted
        elif not quoted and line.startswith(marker, k):
            return line[:k], line[k:]
    return line, ""


def language_of(path):
    if path.endswith(".v"):
        return "verilog"
    if path.endswith(".lpf"):
        return "lpf"
    if path.endswith(".py"):
        return "python"
    return "make"


# a wire declared with its driver is a continuous assignment, so it can be drawn
NET_ASSIGNMENT = re.compile(r"^wire\b[^=;]*=(?!=)")
VERILOG_SKIP = re.compile(r"^(input|output|inout|wire|reg|integer|genvar|localparam|parameter|real|module|"
                          r"function|task|for)\b|^\(\*|^`|\$(display|write|fatal|error|finish|info|warning)\b")


def code_lines(path, text):
    """(number, code part, comment) of every line that operators may touch."""
    language = language_of(path)
    result = []
    in_block = False
    conditional = 0
    for number, line in enumerate(text.splitlines(), 1):
        stripped = line.strip()
        if language == "verilog":
            if in_block:
                if "*/" in stripped:
                    in_block = False
                continue
            if re.match(r"`(ifdef|ifndef)\b", stripped):
                conditional += 1
                continue
            if re.match(r"`endif\b", stripped):
                conditional -= 1
                continue
            if conditional:
                # code under `ifdef differs between simulation and synthesis
                continue
            code, comment = split_comment(stripped, language)
            code = re.sub(r"/\*.*?\*/", "", code)
            if "/*" in code:
                in_block = True
                continue
            code = code.strip()
            if not code or (VERILOG_SKIP.search(code) and not NET_ASSIGNMENT.match(code)):
                continue
        else:
            code, comment = split_comment(stripped, language)
            code = code.strip()
            if not code:
                continue
        result.append((number, code, comment))
    return result


# operators, each gives every mutated code text it can make of one line

def match_close(text, start):
    pairs = {"(": ")", "[": "]", "{": "}"}
    opener, closer = text[start], pairs[text[start]]
    depth = 0
    for k in range(start, len(text)):
        if text[k] == opener:
            depth += 1
        elif text[k] == closer:
            depth -= 1
            if depth == 0:
                return k
    return None


def op_negate_condition(code, path):
    sites = []
    for match in re.finditer(r"\bif\s*\(", code):
        open_at = match.end() - 1
        close_at = match_close(code, open_at)
        if close_at is None:
            continue
        inner = code[open_at + 1:close_at]
        sites.append(code[:open_at + 1] + "!(" + inner + ")" + code[close_at:])
    return sites


def op_swap_equality(code, path):
    sites = []
    for match in re.finditer(r"(?<![=!<>])(==|!=)(?!=)", code):
        other = "!=" if match.group(1) == "==" else "=="
        sites.append(code[:match.start()] + other + code[match.end():])
    return sites


def op_swap_logic(code, path):
    sites = []
    for match in re.finditer(r"&&|\|\|", code):
        other = "||" if match.group(0) == "&&" else "&&"
        sites.append(code[:match.start()] + other + code[match.end():])
    return sites


SIZED = re.compile(r"(?<![\w$'.])(\d+)?'([sS]?)([bBoOdDhH])([0-9a-fA-F_]+)(?![\w'])")
DECIMAL = re.compile(r"(?<![\w$'.])(\d+)(?![\w'.])")


def bump_sized(match):
    width, signed, base, digits = match.groups()
    clean = digits.replace("_", "")
    radix = {"b": 2, "o": 8, "d": 10, "h": 16}[base.lower()]
    try:
        value = int(clean, radix) + 1
    except ValueError:
        return None
    value %= 1 << int(width or 32)
    if radix == 10:
        new = str(value)
    else:
        new = format(value, {2: "b", 8: "o", 16: "x"}[radix]).zfill(len(clean))
        if radix == 16 and any(c in "ABCDEF" for c in clean):
            new = new.upper()
    return (width or "") + "'" + signed + base + new


def op_constant_off_by_one(code, path):
    sites = []
    taken = []
    for match in SIZED.finditer(code):
        new = bump_sized(match)
        taken.append((match.start(), match.end()))
        if new is not None:
            sites.append(code[:match.start()] + new + code[match.end():])
    for match in DECIMAL.finditer(code):
        if any(start <= match.start() < end for start, end in taken):
            continue
        before = code[:match.start()].rstrip()
        if before.endswith("#"):
            continue
        sites.append(code[:match.start()] + str(int(match.group(1)) + 1) + code[match.end():])
    return sites


NONBLOCKING = re.compile(r"^((?:else\s+)?(?:[A-Za-z_][\w.]*(?:\s*\[[^\]]*\])*|\{[^}]*\})\s*<=\s*)(.+?)(\s*;)$")


def op_invert_nonblocking(code, path):
    match = NONBLOCKING.match(code)
    if not match or re.match(r"(if|assign|case|always)\b", code):
        return []
    return [match.group(1) + "~(" + match.group(2) + ")" + match.group(3)]


def operand_end(code, start):
    """End of the operand that starts at code[start:], or None."""
    k = start
    while k < len(code) and code[k] in " ~!-":
        k += 1
    if k >= len(code):
        return None
    if code[k] in "({":
        close_at = match_close(code, k)
        if close_at is None:
            return None
        k = close_at + 1
    else:
        match = re.match(r"\d*'[sS]?[bBoOdDhH][0-9a-fA-F_]+|\d+|[A-Za-z_$][\w$.]*", code[k:])
        if not match:
            return None
        k += match.end()
        if code[k:k + 1] == "(":
            close_at = match_close(code, k)
            if close_at is None:
                return None
            k = close_at + 1
    while True:
        rest = len(code[k:]) - len(code[k:].lstrip())
        if code[k + rest:k + rest + 1] != "[":
            break
        close_at = match_close(code, k + rest)
        if close_at is None:
            return None
        k = close_at + 1
    return k


def op_drop_sum_term(code, path):
    sites = []
    for match in re.finditer(r"(?<![+])\+(?![+:=])", code):
        before = code[:match.start()].rstrip()
        if not before or not re.search(r"[\w)\]}']$", before):
            continue
        end = operand_end(code, match.end())
        if end is None:
            continue
        after = code[end:].lstrip()
        if after[:1] in ("*", "/", "%") or after.startswith("**"):
            continue
        sites.append(code[:len(before)] + code[end:])
    return sites


def match_open(text, end):
    pairs = {")": "(", "]": "[", "}": "{"}
    closer, opener = text[end], pairs[text[end]]
    depth = 0
    for k in range(end, -1, -1):
        if text[k] == closer:
            depth += 1
        elif text[k] == opener:
            depth -= 1
            if depth == 0:
                return k
    return None


def operand_start(code, end):
    """Start of the operand that ends at code[:end], or None."""
    k = len(code[:end].rstrip())
    while k > 0 and code[k - 1] == "]":
        open_at = match_open(code, k - 1)
        if open_at is None:
            return None
        k = len(code[:open_at].rstrip())
    if k == 0:
        return None
    if code[k - 1] in ")}":
        open_at = match_open(code, k - 1)
        if open_at is None:
            return None
        name = re.search(r"[\w$]+$", code[:open_at]) if code[k - 1] == ")" else None
        return name.start() if name else open_at
    name = re.search(r"[\w$.']+$", code[:k])
    return name.start() if name else None


LITERAL = re.compile(r"\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+")


def is_constant(operand):
    """True when the operand names no signal, taking upper-case names as parameters and one letter as an index."""
    names = re.findall(r"[A-Za-z_$][\w$]*", LITERAL.sub(" ", operand))
    return not any(re.search(r"[a-z]", name) and len(name) > 1 for name in names)


def op_sum_to_product(code, path):
    depth = 0
    for k, char in enumerate(code):
        if char == "[":
            depth += 1
        elif char == "]":
            depth -= 1
        if char != "+" or depth or code[k - 1:k] == "+" or code[k + 1:k + 2] in ("+", ":", "="):
            continue
        start = operand_start(code, k)
        end = operand_end(code, k + 1)
        if start is None or end is None:
            continue
        before = code[:start].rstrip()
        after = code[end:].lstrip()
        if before.endswith(("*", "/", "%")) or after[:1] in ("*", "/", "%"):
            continue
        if is_constant(code[start:k]) or is_constant(code[k + 1:end]):
            continue
        # the first sum of signals only, one product is enough to show a DSP block
        return [code[:k] + "*" + code[k + 1:]]
    return []


def op_io_type(code, path):
    match = re.search(r"IO_TYPE=(LVCMOS25|LVCMOS33)\b", code)
    if not match or not code.startswith("IOBUF"):
        return []
    other = "LVCMOS33" if match.group(1) == "LVCMOS25" else "LVCMOS25"
    return [code[:match.start(1)] + other + code[match.end(1):]]


_package = None


def package_pins():
    global _package
    if _package is None:
        path = os.path.join(TRELLIS_DB, "ECP5", "LFE5U-85F", "iodb.json")
        with open(path) as handle:
            database = json.load(handle)
        meta = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
        _package = {}
        for name, loc in database["packages"]["CABGA381"].items():
            _package[name] = meta[(loc["row"], loc["col"], loc["pio"])]["bank"]
    return _package


def op_locate_move(code, path, rng=None, text=None):
    match = re.fullmatch(r'LOCATE COMP "[^"]+" SITE "([A-Z]+[0-9]+)";', code)
    if not match:
        return []
    pins = package_pins()
    used = set(re.findall(r'SITE "([A-Z]+[0-9]+)"', text or ""))
    bank = pins.get(match.group(1))
    # another free pin of the same bank keeps side and standard plausible
    free = sorted(p for p, b in pins.items() if b == bank and p not in used) or \
        sorted(p for p in pins if p not in used)
    return [code[:match.start(1)] + pin + code[match.end(1):] for pin in free]


def op_delete_frequency(code, path):
    return [""] if code.startswith("FREQUENCY ") else []


def op_drop_synth_option(code, path):
    if "synth_ecp5" not in code:
        return []
    return [code[:m.start()] + code[m.end():] for m in re.finditer(r" -nowidelut\b", code)]


def op_device_flag(code, path):
    swaps = [(r"--85k\b", "--45k"), (r"--package CABGA381\b", "--package CABGA256"), (r"--speed 8\b", "--speed 6")]
    sites = []
    for pattern, new in swaps:
        match = re.search(pattern, code)
        if match:
            sites.append(code[:match.start()] + new + code[match.end():])
    return sites


def op_region_edge(code, path):
    match = re.match(r'"\w+":\s*\(([^)]*)\)', code)
    if not path.endswith("floorplan.py") or not match:
        return []
    sites = []
    for number in re.finditer(r"\d+", match.group(1)):
        start, end = match.start(1) + number.start(), match.start(1) + number.end()
        sites.append(code[:start] + str(int(number.group()) + 1) + code[end:])
    return sites


def op_owner_region(code, path):
    if not path.endswith("floorplan.py") or not code.startswith('("shell.'):
        return []
    regions = ["mpls_macs", "core_macs", "sram", "host"]
    sites = []
    for match in re.finditer(r'\("shell\.[^"]*", "(\w+)"\)', code):
        current = match.group(1)
        if current not in regions:
            continue
        other = regions[(regions.index(current) + 1) % len(regions)]
        sites.append(code[:match.start(1)] + other + code[match.end(1):])
    return sites


OPERATORS = {
    "negate_condition": ("verilog", op_negate_condition),
    "swap_equality": ("verilog", op_swap_equality),
    "swap_logic": ("verilog", op_swap_logic),
    "constant_off_by_one": ("verilog", op_constant_off_by_one),
    "invert_nonblocking": ("verilog", op_invert_nonblocking),
    "drop_sum_term": ("verilog", op_drop_sum_term),
    "sum_to_product": ("verilog", op_sum_to_product),
    "io_type": ("lpf", op_io_type),
    "locate_move": ("lpf", op_locate_move),
    "delete_frequency": ("lpf", op_delete_frequency),
    "drop_synth_option": ("make", op_drop_synth_option),
    "device_flag": ("make", op_device_flag),
    "region_edge": ("python", op_region_edge),
    "owner_region": ("python", op_owner_region),
}

CHECK_OF_OPERATOR = {
    "io_type": "pins", "locate_move": "pins", "delete_frequency": "clocks-lpf",
    "drop_synth_option": "clocks", "device_flag": "iologic/pack",
    "region_edge": "iologic/pack", "owner_region": "iologic/pack", "sum_to_product": "dsp",
}


def sites_of(operator, path, code, text):
    language, function = OPERATORS[operator]
    if language != language_of(path):
        return []
    if operator == "locate_move":
        return op_locate_move(code, path, text=text)
    return [site for site in function(code, path) if site != code]


# draw

def draw_files(args):
    if args.constraints:
        patterns = CONSTRAINT_FILES
    elif args.unit:
        patterns = [p for unit in args.unit for p in UNITS[unit]]
    else:
        patterns = RTL_FILES
    files = []
    for pattern in patterns:
        files += sorted(os.path.relpath(p, ROOT) for p in glob.glob(os.path.join(ROOT, pattern)))
    return sorted(set(files))


def command_draw(args):
    rows = read_table(args.table) if os.path.exists(args.table) else []
    seed = args.seed if args.seed is not None else random.SystemRandom().randrange(1, 1 << 31)
    rng = random.Random(seed)
    candidates = []
    texts = {}
    files = draw_files(args)
    window = None
    if args.between:
        path, first, last = args.between
        path = os.path.relpath(os.path.join(ROOT, path), ROOT)
        with open(os.path.join(ROOT, path)) as handle:
            numbered = handle.read().splitlines()
        start = next((k for k, line in enumerate(numbered, 1) if first in line), None)
        end = next((k for k, line in enumerate(numbered, 1) if start and k > start and last in line), None)
        if start is None or end is None:
            print("draw: %s has no lines from '%s' to '%s'" % (path, first, last))
            return 1
        files, window = [path], (start, end)
    for path in files:
        with open(os.path.join(ROOT, path)) as handle:
            texts[path] = handle.read()
        for number, code, comment in code_lines(path, texts[path]):
            if window and not window[0] <= number <= window[1]:
                continue
            operators = [op for op in OPERATORS if (not args.operator or op in args.operator)
                         and sites_of(op, path, code, texts[path])]
            if operators:
                candidates.append((path, number, code, comment, operators))
    if not candidates:
        print("draw: no line of %s takes an operator" % ", ".join(files))
        return 1

    path, number, code, comment, operators = rng.choice(candidates)
    operator = rng.choice(operators)
    site = rng.choice(sites_of(operator, path, code, texts[path]))
    lines = [line.strip() for line in texts[path].splitlines()]
    anchor = lines[number - 1]
    same = [k for k, line in enumerate(lines, 1) if line == anchor]
    mutated = (site + (" " + comment if comment else "")).strip() if site else ""

    numbers = [int(re.sub(r"\D", "", row["id"]) or 0) for row in rows]
    row = {
        "id": "P%d" % (max(numbers, default=0) + 1), "status": "active", "seed": seed, "file": path,
        "occurrence": "%d/%d" % (same.index(number) + 1, len(same)), "operator": operator,
        "check": args.check or CHECK_OF_OPERATOR.get(operator, DEFAULT_CASE),
        "anchor": anchor, "mutated": mutated, "note": "",
    }
    print("%s %s:%d %s (seed %d, check %s)" % (row["id"], path, number, operator, seed, row["check"]))
    print("  - %s" % anchor)
    print("  + %s" % (mutated or "(line deleted)"))
    if not args.dry_run:
        write_row(args.table, row)
    return 0


# apply

def tree_files():
    try:
        output = subprocess.run(["git", "-C", ROOT, "ls-files", "-z", "--cached", "--others", "--exclude-standard"],
                                check=True, capture_output=True).stdout.decode()
        files = [f for f in output.split("\0") if f]
    except (OSError, subprocess.CalledProcessError):
        files = []
        for base, directories, names in os.walk(ROOT):
            directories[:] = [d for d in directories if d not in (".git", "build", "__pycache__")]
            files += [os.path.relpath(os.path.join(base, n), ROOT) for n in names if not n.endswith(".pyc")]
    # the CI cases, whether committed or written by the model
    files += [os.path.relpath(p, ROOT) for p in glob.glob(os.path.join(ROOT, "tests", "cases", "ci_*.case"))]
    return sorted(f for f in set(files) if os.path.isfile(os.path.join(ROOT, f)) and f.split("/")[0] != "build")


def copy_tree(destination):
    if os.path.lexists(destination):
        shutil.rmtree(destination)
    for path in tree_files():
        target = os.path.join(destination, path)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy2(os.path.join(ROOT, path), target)


def apply_row(row, tree):
    path = os.path.join(tree, row["file"])
    hint = "row %s must be re-anchored by hand (planted.py reanchor %s FILE LINE)" % (row["id"], row["id"])
    if not os.path.isfile(path):
        holders = [f for f in tree_files() if f.endswith((".v", ".lpf", ".mk", ".py", "Makefile"))
                   and row["anchor"] in (line.strip() for line in open(os.path.join(ROOT, f), errors="replace"))]
        raise AnchorError("%s: %s is gone%s, %s" % (row["id"], row["file"],
                          ", the anchor text is in " + " ".join(holders) if holders else "", hint))
    with open(path) as handle:
        lines = handle.read().splitlines(keepends=True)
    same = [k for k, line in enumerate(lines) if line.strip() == row["anchor"]]
    index, count = (int(x) for x in row["occurrence"].split("/"))
    if not same:
        raise AnchorError("%s: anchor text is no longer in %s (line rewritten?): %s; %s"
                          % (row["id"], row["file"], row["anchor"], hint))
    if len(same) != count:
        raise AnchorError("%s: anchor text appears %d times in %s, drawn as %d of %d; %s"
                          % (row["id"], len(same), row["file"], index, count, hint))
    k = same[index - 1]
    if row["mutated"]:
        indent = lines[k][:len(lines[k]) - len(lines[k].lstrip())]
        ending = "\r\n" if lines[k].endswith("\r\n") else "\n"
        lines[k] = indent + row["mutated"] + ending
    else:
        del lines[k]
    with open(path, "w") as handle:
        handle.writelines(lines)
    return k + 1


def find_row(rows, name):
    for row in rows:
        if row["id"] == name:
            return row
    raise TableError("no row %s in the table" % name)


def command_apply(args):
    row = find_row(read_table(args.table), args.row)
    destination = os.path.abspath(args.dir)
    if os.path.exists(destination) and os.listdir(destination) and not args.force:
        print("apply: %s is not empty (use --force to replace it)" % destination)
        return 1
    copy_tree(destination)
    try:
        number = apply_row(row, destination)
    except AnchorError as error:
        print("apply: FAIL %s" % error)
        return 1
    print("apply: %s %s at %s:%d in %s" % (row["id"], row["operator"], row["file"], number, destination))
    return 0


def command_reanchor(args):
    rows = read_table(args.table)
    row = find_row(rows, args.row)
    with open(os.path.join(ROOT, args.file)) as handle:
        text = handle.read()
    lines = [line.strip() for line in text.splitlines()]
    code = {n: (c, m) for n, c, m in code_lines(args.file, text)}
    if args.line not in code:
        print("reanchor: %s:%d is not a line that operators touch" % (args.file, args.line))
        return 1
    sites = sites_of(row["operator"], args.file, code[args.line][0], text)
    if not sites:
        print("reanchor: %s does not apply to %s:%d" % (row["operator"], args.file, args.line))
        return 1
    if row["operator"] == "locate_move" and args.site is None:
        # keep the pin the row moved to
        sites = [site for site in sites if site.split()[-1] == row["mutated"].split()[-1]] or sites
    if len(sites) > 1 and args.site is None:
        for k, site in enumerate(sites):
            print("  site %d: %s" % (k, site))
        print("reanchor: %d sites on this line, pick one with --site" % len(sites))
        return 1
    site = sites[args.site or 0]
    comment = code[args.line][1]
    same = [k for k, line in enumerate(lines, 1) if line == lines[args.line - 1]]
    row.update({"file": args.file, "anchor": lines[args.line - 1],
                "occurrence": "%d/%d" % (same.index(args.line) + 1, len(same)),
                "mutated": (site + (" " + comment if comment else "")).strip() if site else ""})
    rewrite_table(args.table, rows)
    print("%s now at %s:%d\n  - %s\n  + %s" % (row["id"], args.file, args.line, row["anchor"], row["mutated"]))
    return 0


def command_mark(args):
    rows = read_table(args.table)
    row = find_row(rows, args.row)
    if row["status"] != "active":
        print("mark: %s is already %s" % (row["id"], row["status"]))
        return 1
    if args.status == "removed" and not args.reason.startswith(REMOVED_REASONS):
        print("mark: a row is removed only with a reason that begins with %s" % " or ".join(REMOVED_REASONS))
        return 1
    row.update({"status": args.status, "note": args.reason})
    rewrite_table(args.table, rows)
    print("%s %s: %s" % (row["id"], row["status"], row["note"]))
    return 0


# checks

def clean_environment():
    environment = dict(os.environ)
    for name in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES"):
        environment.pop(name, None)
    environment.setdefault("TMPDIR", "/tmp")
    return environment


def run(command, tree, log, timeout):
    """Exit code of a command run in tree, None on a time-out, output appended to log."""
    with open(log, "a") as handle:
        handle.write("$ %s\n" % " ".join(command))
        handle.flush()
        try:
            return subprocess.run(command, cwd=tree, stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=timeout, env=clean_environment()).returncode
        except subprocess.TimeoutExpired:
            handle.write("time-out after %d s\n" % timeout)
            return None
        except OSError as error:
            handle.write("cannot run: %s\n" % error)
            return None


def case_variant(path):
    with open(path) as handle:
        for line in handle:
            tokens = line.split()
            if tokens and not tokens[0].startswith("#"):
                return {"gre": 0, "udp": 1}.get(tokens[1]) if tokens[0] == "variant" and len(tokens) > 1 else None
    return None


def check_family(check):
    """Checks that share build products in one tree."""
    if check in ("synth", "iologic/pack", "clocks", "dsp"):
        return "synth"
    if check in ("pins", "clocks-lpf"):
        return "pins"
    if check == "formal":
        return "formal"
    return "tb"


def run_check(check, tree, log, build_jobs):
    """('pass' | 'fail' | 'error', detail) of one check in one tree."""
    if check == "pins":
        code = run(["make", "-s", "pins"], tree, log, 300)
        text = open(log, errors="replace").read()
        if code == 0 and "check_pins: PASS" in text:
            return "pass", "pins"
        if code and "check_pins: FAIL" in text:
            return "fail", "pins: " + text.split("check_pins: ")[1].splitlines()[0]
        return "error", "pins exit %s without a verdict" % code

    if check in ("clocks", "clocks-lpf"):
        command = [sys.executable, "scripts/check_clocks.py"]
        if check == "clocks":
            targets = ["build/synth/gw_shell.json", "build/synth/gw_top_gre.json"]
            if run(["make", "-s"] + targets, tree, log, SYNTH_TIMEOUT) != 0:
                return "error", "make %s failed" % " ".join(targets)
            command += ["--netlist", targets[0], "--logs", "build/synth/gw_shell.log", "build/synth/gw_top_gre.log"]
        code = run(command, tree, log, 120)
        text = open(log, errors="replace").read()
        if code == 0 and "check_clocks: PASS" in text:
            return "pass", check
        if code and "check_clocks: FAIL" in text:
            return "fail", "clocks: " + text.rsplit("check_clocks: ", 1)[1].splitlines()[0]
        return "error", "check_clocks exit %s without a verdict" % code

    if check == "dsp":
        targets = ["build/synth/gw_top_gre.json", "build/synth/gw_top_udp.json"]
        if run(["make", "-s", "-j%d" % max(build_jobs, 1)] + targets, tree, log, SYNTH_TIMEOUT) != 0:
            return "error", "make %s failed" % " ".join(targets)
        offset = os.path.getsize(log)
        code = run(["make", "-s", "dsp"], tree, log, 600)
        with open(log, errors="replace") as handle:
            handle.seek(offset)
            text = handle.read()
        if code == 0 and "check_dsp: PASS" in text:
            return "pass", "dsp"
        found = [line for line in text.splitlines() if line.startswith("check_dsp: FAIL") and "DSP cells" in line]
        if code and found:
            return "fail", "dsp: " + found[0][len("check_dsp: FAIL "):]
        return "error", "check_dsp exit %s without a DSP verdict" % code

    if check in ("synth", "iologic/pack"):
        target = "build/synth/gw_top_gre.json" if check == "synth" else "build/pnr/pack_gre.log"
        code = run(["make", "-s", target], tree, log, SYNTH_TIMEOUT)
        if code is None:
            return "error", "%s timed out or could not start" % target
        if code != 0:
            return "fail", "make %s failed" % target
        if check == "synth":
            return "pass", "synth"
        code = run([sys.executable, "scripts/check_iologic.py", target], tree, log, 120)
        if code == 0:
            return "pass", "iologic/pack"
        text = open(log, errors="replace").read()
        if code and "check_iologic:" in text:
            return "fail", "iologic: " + text.rsplit("check_iologic: ", 1)[1].splitlines()[0]
        return "error", "check_iologic exit %s" % code

    if check == "formal":
        code = run(["make", "-s", "formal-proof"], tree, log, FORMAL_TIMEOUT)
        text = open(log, errors="replace").read()
        caught = [line for line in text.splitlines()
                  if line.startswith("FAIL formal ") and re.search(r": (reject|fail) in ", line)]
        if code == 0 and "FORMAL PASS" in text:
            return "pass", "formal"
        if code and "FORMAL FAIL" in text and caught:
            return "fail", caught[0][len("FAIL "):]
        return "error", "formal exit %s without a proof verdict" % code

    names = check.split(",")
    variants = set()
    for name in names:
        path = os.path.join(tree, "tests", "cases", name + ".case")
        if not os.path.isfile(path):
            return "error", "no case %s" % name
        variants.add(case_variant(path))
    if len(variants) != 1 or None in variants:
        return "error", "cases %s are not all of one known variant" % check
    variant = variants.pop()
    out = os.path.join(tree, "build", "tb")
    code = run(["make", "-s", "TB_OUT=" + out, "TB_JOBS=%d" % build_jobs, "%s/v%d/Vtb_top" % (out, variant)],
               tree, log, BUILD_TIMEOUT)
    if code != 0:
        return "error", "testbench model v%d did not build" % variant
    for name in names:
        code = run([sys.executable, "scripts/run_cases.py", "run", "--build", out, "--cases", "tests/cases",
                    "--pattern", name + ".case", "--jobs", "1", "--timeout", str(CASE_TIMEOUT),
                    "--plusarg", "+limit_ms=%d" % CASE_LIMIT_MS], tree, log, CASE_TIMEOUT + 60)
        case_log = os.path.join(out, "logs", "v%d" % variant, name + ".log")
        results = []
        asserted = []
        if os.path.exists(case_log):
            lines = open(case_log, errors="replace").readlines()
            results = [line.strip() for line in lines if line.startswith("TBRESULT ")]
            asserted = [line.strip() for line in lines if "%Error" in line and "Assertion failed" in line]
        # an RTL assertion that stops the case is a check of its own
        if not results and asserted:
            return "fail", "%s: %s" % (name, asserted[0])
        if len(results) != 1:
            return "error", "%s gave no testbench verdict (exit %s)" % (name, code)
        if results[0].startswith("TBRESULT FAIL"):
            return "fail", "%s: %s" % (name, results[0][len("TBRESULT FAIL "):])
        if code != 0:
            return "error", "%s passed but run_cases exit %s" % (name, code)
    return "pass", check


def baseline_task(family, checks, build_jobs):
    tree = os.path.join(WORK, "baseline_" + family)
    start = time.time()
    copy_tree(tree)
    log = os.path.join(WORK, "baseline_%s.log" % family)
    open(log, "w").close()
    results = {check: run_check(check, tree, log, build_jobs) for check in checks}
    return family, results, time.time() - start


def row_task(row, build_jobs):
    tree = os.path.join(WORK, row["id"])
    start = time.time()
    log = os.path.join(WORK, row["id"] + ".log")
    open(log, "w").close()
    verdict, detail = run_check(row["check"], tree, log, build_jobs)
    return row["id"], verdict, detail, time.time() - start


def check_rows(rows, selection, jobs, build_jobs, rules):
    os.makedirs(WORK, exist_ok=True)
    start = time.time()
    active = [row for row in rows if row["status"] == "active" and (not selection or row["id"] in selection)]
    for name in selection:
        find_row(rows, name)
    for row in rows:
        if row["status"] != "active" and (not selection or row["id"] in selection):
            print("SKIP %s %s: %s" % (row["id"], row["status"], row["note"]))

    # copies with the fault in place
    outcome = {}
    ready = []
    for row in active:
        tree = os.path.join(WORK, row["id"])
        copy_tree(tree)
        try:
            apply_row(row, tree)
            ready.append(row)
        except AnchorError as error:
            outcome[row["id"]] = ("error", str(error), 0.0)

    # unmutated copies run the same checks, which must pass there
    families = {}
    for row in ready:
        families.setdefault(check_family(row["check"]), set()).add(row["check"])
    baseline = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        order = sorted(families, key=lambda f: f != "synth")
        futures = [pool.submit(baseline_task, f, sorted(families[f]), build_jobs) for f in order]
        ranked = sorted(ready, key=lambda r: check_family(r["check"]) != "synth")
        futures += [pool.submit(row_task, row, build_jobs) for row in ranked]
        for future in futures:
            result = future.result()
            if len(result) == 3:
                family, results, seconds = result
                for check, (verdict, detail) in results.items():
                    baseline[check] = (verdict, detail)
                    print("baseline %s: %s %s (%.0f s)" % (check, verdict, detail, seconds), flush=True)
            else:
                name, verdict, detail, seconds = result
                outcome[name] = (verdict, detail, seconds)

    passed = failed = 0
    for row in active:
        verdict, detail, seconds = outcome[row["id"]]
        base = baseline.get(row["check"])
        if verdict == "fail" and base and base[0] == "pass":
            passed += 1
            print("CAUGHT %s %s (%.0f s)" % (row["id"], detail, seconds))
            continue
        failed += 1
        if verdict == "error":
            why = "check could not run: " + detail
        elif verdict == "pass":
            why = "%s passes with the fault in place" % row["check"]
        else:
            why = "%s fails without the fault too: %s" % (row["check"], base[1] if base else "no baseline")
        print("MISSED %s %s (%.0f s)" % (row["id"], why, seconds))

    if rules:
        for problem in table_problems(rows):
            failed += 1
            print("FAIL table: %s" % problem)
    print("planted: %.0f s, logs in %s" % (time.time() - start, os.path.relpath(WORK, ROOT)))
    return passed, failed


def command_check(args):
    try:
        rows = read_table(args.table)
    except (OSError, TableError) as error:
        print("FAIL table: %s" % error)
        print("0 passed, 1 failed")
        return 1
    passed, failed = check_rows(rows, args.rows, args.jobs, args.build_jobs, rules=not args.rows)
    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 and passed > 0 else 1


def command_selftest(args):
    """The check must fail on a row whose anchor is gone and on a table too small to count."""
    rows = read_table(args.table)
    sample = dict(next(row for row in rows if row["status"] == "active"))
    sample.update({"id": "S1", "anchor": sample["anchor"] + " // not in the file"})
    passed = failed = 0

    print("selftest: missing anchor")
    caught, missed = check_rows([sample], ["S1"], 1, 1, rules=False)
    shutil.rmtree(os.path.join(WORK, "S1"), ignore_errors=True)
    if caught == 0 and missed == 1:
        passed += 1
        print("PASS selftest: a row whose anchor is gone makes the check fail")
    else:
        failed += 1
        print("FAIL selftest: a row whose anchor is gone was counted as caught")

    thin = [dict(row, status="active") for row in rows if not is_constraint_row(row)][:2]
    problems = table_problems(thin)
    if len(problems) == 2:
        passed += 1
        print("PASS selftest: two RTL rows alone break both table rules")
    else:
        failed += 1
        print("FAIL selftest: table rules on two RTL rows gave %s" % problems)
    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", default=TABLE)
    sub = parser.add_subparsers(dest="command", required=True)

    draw = sub.add_parser("draw", help="draw one more row and add it to the table")
    draw.add_argument("--seed", type=int)
    draw.add_argument("--unit", action="append", choices=sorted(UNITS))
    draw.add_argument("--between", nargs=3, metavar=("FILE", "FIRST", "LAST"),
                      help="draw only from the lines of FILE from the first one holding FIRST to the next holding LAST")
    draw.add_argument("--constraints", action="store_true", help="draw from the constraints and flow settings")
    draw.add_argument("--operator", action="append", choices=sorted(OPERATORS),
                      help="draw only lines that take one of these operators")
    draw.add_argument("--check", help="check expected to catch it, for RTL a case name (default %s)" % DEFAULT_CASE)
    draw.add_argument("--dry-run", action="store_true")

    apply = sub.add_parser("apply", help="copy the tree into DIR and plant one row there")
    apply.add_argument("row")
    apply.add_argument("dir")
    apply.add_argument("--force", action="store_true")

    reanchor = sub.add_parser("reanchor", help="move a row to its rewritten line, same operator")
    reanchor.add_argument("row")
    reanchor.add_argument("file")
    reanchor.add_argument("line", type=int)
    reanchor.add_argument("--site", type=int)

    mark = sub.add_parser("mark", help="mark an active row equivalent or removed, with its reason")
    mark.add_argument("row")
    mark.add_argument("status", choices=["equivalent", "removed"])
    mark.add_argument("reason")

    check = sub.add_parser("check", help="plant every active row and run its check")
    check.add_argument("rows", nargs="*")
    check.add_argument("--jobs", type=int, default=3)
    check.add_argument("--build-jobs", type=int, default=2)

    sub.add_parser("selftest", help="show that the check fails on a missing anchor and a thin table")

    args = parser.parse_args()
    args.table = os.path.abspath(args.table)
    handler = {"draw": command_draw, "apply": command_apply, "reanchor": command_reanchor,
               "mark": command_mark, "check": command_check,
               "selftest": command_selftest}[args.command]
    try:
        sys.exit(handler(args))
    except (TableError, OSError) as error:
        print("planted: %s" % error)
        sys.exit(2)


if __name__ == "__main__":
    main()
