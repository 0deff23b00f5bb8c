#!/usr/bin/env python3
"""Mutants on the RTL lines that a patch adds, each run against the benches."""

import argparse
import bisect
import csv
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from dataclasses import dataclass
from pathlib import Path

# Tokens
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*(?!\)).*?\*\))
  | (?P<string>"(?:\\.|[^"\\])*")
  | (?P<directive>`[A-Za-z_]\w*)
  | (?P<number>\d[\d_]*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ?_]+
              |'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ?_]+
              |'[01xXzZ](?![\w$])
              |\d[\d_]*(?:\.\d+)?(?:[eE][+-]?\d+)?)
  | (?P<name>[A-Za-z_][\w$]*|\$[A-Za-z_][\w$]*|\\\S+)
  | (?P<operator><<<=|>>>=|===|!==|<->|<<<|>>>|<<=|>>=|==|!=|<=|>=|&&|\|\||<<|>>|~&|~\||~\^|\^~|->
                |\+\+|--|\+=|-=|\*=|/=|%=|&=|\|=|\^=|\+:|-:|::|\*\*|[-+*/%&|^~!<>=?:;,.()\[\]{}@\#'])
""", re.S | re.X)

KEYWORDS = {
    "always", "always_comb", "always_ff", "always_latch", "and", "assign", "automatic", "begin", "bit", "break",
    "byte", "case", "casex", "casez", "const", "continue", "default", "do", "else", "end", "endcase",
    "endfunction", "endgenerate", "endmodule", "endpackage", "endtask", "enum", "final", "for", "foreach",
    "forever", "function", "generate", "genvar", "if", "import", "initial", "inout", "input", "int", "integer",
    "localparam", "logic", "longint", "module", "negedge", "or", "output", "package", "packed", "parameter",
    "posedge", "priority", "real", "reg", "repeat", "return", "shortint", "signed", "string", "struct", "task",
    "time", "tri", "typedef", "union", "unique", "unique0", "unsigned", "uwire", "var", "void", "wand",
    "while", "wire", "wor",
}
SEPARATORS = {
    "begin", "end", "else", "endcase", "endfunction", "endtask", "endmodule", "endpackage", "generate",
    "endgenerate", "fork", "join", "join_any", "join_none",
}
DIRECTIONS = {"input", "output", "inout", "ref"}
BIT_TYPES = {"logic", "wire", "reg", "bit", "tri", "uwire", "wand", "wor"}
OTHER_TYPES = {"int", "integer", "byte", "shortint", "longint", "genvar", "real", "string", "time"}
ASSIGNMENTS = {"=", "<=", "+=", "-=", "*=", "/=", "%=", "&=", "|=", "^=", "<<=", ">>=", "<<<=", ">>>="}
OPENING = {"(": ")", "[": "]", "{": "}"}
KIND_OF_TYPE = {"struct", "union", "enum"}
SWAPS = {
    "&": "|", "|": "&", "&&": "||", "||": "&&", "~&": "~|", "~|": "~&", "==": "!=", "!=": "==",
    "===": "!==", "!==": "===", "<": ">=", ">=": "<", ">": "<=", "<=": ">", "+": "-", "-": "+",
}
NUMBER = re.compile(r"^(?:(\d[\d_]*)\s*)?'([sS]?)([bBoOdDhH])\s*([0-9a-fA-F_]+)$")
BASES = {"b": 2, "o": 8, "d": 10, "h": 16}


class PatchError(Exception):
    pass


@dataclass
class Token:
    kind: str
    text: str
    start: int
    end: int


@dataclass
class Symbol:
    base: str
    packed: int
    unpacked: int


@dataclass
class Mutant:
    file: str
    line: int
    column: int
    start: int
    end: int
    replacement: str
    change: str
    identifier: str = ""


# Patch
def patched_lines(patch_path):
    """New-file line numbers and text of every added line, by file name."""
    added = {}
    target = None
    new_line = 0
    old_left = new_left = 0
    for raw in patch_path.read_text().splitlines():
        if old_left > 0 or new_left > 0:
            if raw.startswith("+"):
                if target is not None:
                    added[target].append((new_line, raw[1:]))
                new_line += 1
                new_left -= 1
            elif raw.startswith("-"):
                old_left -= 1
            elif raw.startswith(" ") or raw == "":
                new_line += 1
                old_left -= 1
                new_left -= 1
            elif not raw.startswith("\\"):
                raise PatchError(f"{patch_path}: a hunk ends early at {raw[:40]!r}")
            continue
        if raw.startswith("+++ "):
            name = raw[4:].split("\t")[0].strip()
            target = None if name == "/dev/null" else re.sub(r"^[ab]/", "", name)
            if target is not None:
                added.setdefault(target, [])
            continue
        header = re.match(r"^@@ -\d+(?:,(\d+))? \+(\d+)(?:,(\d+))? @@", raw)
        if header:
            old_left = int(header.group(1) or 1)
            new_line = int(header.group(2))
            new_left = int(header.group(3) or 1)
    if old_left > 0 or new_left > 0:
        raise PatchError(f"{patch_path}: the last hunk is cut short")
    if not added:
        raise PatchError(f"{patch_path}: no file in the patch")
    return added


# Tokens and declarations
def tokenize(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            raise PatchError(f"cannot read the text at offset {position}: {text[position:position + 20]!r}")
        kind = match.lastgroup
        if kind == "directive":
            line_end = text.find("\n", position)
            position = len(text) if line_end < 0 else line_end
            continue
        if kind not in ("space", "comment", "attribute"):
            tokens.append(Token(kind, match.group(), match.start(), match.end()))
        position = match.end()
    return tokens


def closing(tokens, index):
    """Index of the bracket that closes the one at index."""
    depth = 0
    for position in range(index, len(tokens)):
        text = tokens[position].text
        if text in OPENING:
            depth += 1
        elif text in (")", "]", "}"):
            depth -= 1
            if depth == 0:
                return position
    raise PatchError(f"unbalanced {tokens[index].text} at offset {tokens[index].start}")


def split_top(tokens, separator):
    parts = [[]]
    depth = 0
    for token in tokens:
        if token.text in OPENING:
            depth += 1
        elif token.text in (")", "]", "}"):
            depth -= 1
        if depth == 0 and token.text == separator:
            parts.append([])
        else:
            parts[-1].append(token)
    return [part for part in parts if part]


def declaration(tokens, types, inherited=None):
    """Names and shapes that a declaration's tokens declare, or None for another statement."""
    index = 0
    base = None
    packed = 0
    direction = False
    while index < len(tokens) and tokens[index].text in DIRECTIONS | {"var", "const", "automatic", "static"}:
        direction = direction or tokens[index].text in DIRECTIONS
        index += 1
    if index < len(tokens) and tokens[index].text in BIT_TYPES:
        base = "bit"
        index += 1
        if index < len(tokens) and tokens[index].text in BIT_TYPES:
            index += 1
    elif index < len(tokens) and tokens[index].text in OTHER_TYPES:
        base = "other"
        index += 1
    elif index + 1 < len(tokens) and tokens[index].text in types and tokens[index + 1].kind == "name":
        base = tokens[index].text
        index += 1
    elif index < len(tokens) and tokens[index].text == "enum":
        base = "other"
        index = closing(tokens, next(i for i in range(index, len(tokens)) if tokens[i].text == "{")) + 1
    elif direction:
        base = "bit"
    elif inherited is not None and index < len(tokens) and tokens[index].kind == "name":
        base, packed = inherited.base, inherited.packed
    else:
        return None
    while index < len(tokens) and tokens[index].text in ("signed", "unsigned"):
        index += 1
    while index < len(tokens) and tokens[index].text == "[":
        index = closing(tokens, index) + 1
        packed += 1
    names = {}
    for part in split_top(tokens[index:], ","):
        if part[0].kind != "name" or part[0].text in KEYWORDS:
            return None
        unpacked = 0
        position = 1
        while position < len(part) and part[position].text == "[":
            position = closing(part, position) + 1
            unpacked += 1
        names[part[0].text] = Symbol(base, packed, unpacked)
    return names or None


def segments(tokens):
    """Statements and headers, split at semicolons and block keywords outside brackets."""
    current = []
    depth = 0
    for index, token in enumerate(tokens):
        if token.text in OPENING:
            depth += 1
        elif token.text in (")", "]", "}"):
            depth -= 1
        if depth == 0 and token.text == ";":
            if current:
                yield current
            current = []
        elif depth == 0 and token.text in SEPARATORS:
            if current:
                yield current
            current = []
        else:
            current.append(index)
    if current:
        yield current


def defined_types(tokens):
    """Every type that the tokens define, with the fields of structs (none for enums)."""
    found = {}
    for index, token in enumerate(tokens):
        if token.text != "typedef" or index + 1 >= len(tokens) or tokens[index + 1].text not in KIND_OF_TYPE:
            continue
        opening = next(i for i in range(index, len(tokens)) if tokens[i].text == "{")
        shut = closing(tokens, opening)
        fields = {}
        if tokens[index + 1].text != "enum":
            for part in split_top(tokens[opening + 1:shut], ";"):
                fields.update(declaration(part, found) or {})
        if shut + 1 < len(tokens) and tokens[shut + 1].kind == "name":
            found[tokens[shut + 1].text] = fields
    return found


def constant_names(tokens):
    """Names of parameters and local parameters, in module headers and bodies."""
    found = set()
    for index, token in enumerate(tokens):
        if token.text not in ("parameter", "localparam"):
            continue
        depth = 0
        for position in range(index + 1, len(tokens)):
            text = tokens[position].text
            if text in OPENING:
                depth += 1
            elif text in (")", "]", "}"):
                depth -= 1
            if depth < 0 or (depth == 0 and text == ";"):
                break
            if depth == 0 and text == "=" and tokens[position - 1].kind == "name":
                found.add(tokens[position - 1].text)
    return found


class Design:
    """Declarations of one file, with the types and parameters of every file in the folder."""

    def __init__(self, tokens, folder_types, folder_constants):
        self.types = dict(folder_types)
        self.types.update(defined_types(tokens))
        self.constants = folder_constants | constant_names(tokens)
        self.symbols = {}
        for segment in segments(tokens):
            found = declaration([tokens[i] for i in segment], self.types)
            if found:
                self.symbols.update(found)
        self.symbols.update(self.ports(tokens))

    def ports(self, tokens):
        found = {}
        for index, token in enumerate(tokens):
            if token.text != "module":
                continue
            position = index + 2
            while position < len(tokens) and tokens[position].text not in ("(", ";"):
                if tokens[position].text == "import":
                    while position < len(tokens) and tokens[position].text != ";":
                        position += 1
                elif tokens[position].text == "#":
                    position = closing(tokens, position + 1)
                position += 1
            if position >= len(tokens) or tokens[position].text != "(":
                continue
            previous = None
            for part in split_top(tokens[position + 1:closing(tokens, position)], ","):
                names = declaration(part, self.types, previous)
                if names:
                    found.update(names)
                    previous = list(names.values())[-1]
        return found

    def one_bit(self, tokens, index):
        """End of the reference that starts at index, and whether it is a single bit."""
        name = tokens[index].text
        symbol = self.symbols.get(name)
        position = index + 1
        shape = None if symbol is None else [symbol.base, symbol.unpacked, symbol.packed]
        while position < len(tokens):
            text = tokens[position].text
            if text == "[":
                shut = closing(tokens, position)
                inner = tokens[position + 1:shut]
                depth = 0
                single = True
                for token in inner:
                    if token.text in OPENING:
                        depth += 1
                    elif token.text in (")", "]", "}"):
                        depth -= 1
                    elif depth == 0 and token.text in (":", "+:", "-:"):
                        single = False
                if shape is not None:
                    if not single:
                        shape = None
                    elif shape[1] > 0:
                        shape[1] -= 1
                    elif shape[2] > 0:
                        shape[2] -= 1
                    elif shape[0] not in ("bit", "other"):
                        shape = ["bit", 0, 0]
                    else:
                        shape = None
                position = shut + 1
            elif text == "." and position + 1 < len(tokens) and tokens[position + 1].kind == "name":
                field = tokens[position + 1].text
                fields = self.types.get(shape[0]) if shape is not None and shape[1:] == [0, 0] else None
                member = fields.get(field) if fields else None
                shape = None if member is None else [member.base, member.unpacked, member.packed]
                position += 2
            else:
                break
        single_bit = shape is not None and shape[0] == "bit" and shape[1:] == [0, 0]
        return position, single_bit


# Mutation sites
class Sites:
    def __init__(self, text, tokens, design, lines, file_name):
        self.text = text
        self.tokens = tokens
        self.design = design
        self.lines = lines
        self.file_name = file_name
        self.line_starts = [0] + [match.end() for match in re.finditer(r"\n", text)]
        self.mutants = []

    def place(self, offset):
        line = bisect.bisect_right(self.line_starts, offset)
        return line, offset - self.line_starts[line - 1] + 1

    def add(self, start, end, replacement, change, anchor=None):
        line, column = self.place(start if anchor is None else anchor)
        if line not in self.lines or self.text[start:end] == replacement:
            return
        self.mutants.append(Mutant(self.file_name, line, column, start, end, replacement, change))

    def span(self, first, last):
        return self.tokens[first].start, self.tokens[last].end

    # Statements
    def statement(self, indices):
        tokens = self.tokens
        while indices:
            head = tokens[indices[0]].text
            if head in ("assign", "unique", "unique0", "priority", "automatic"):
                indices = indices[1:]
            elif head in ("always", "always_ff", "always_comb", "always_latch", "initial", "final"):
                indices = indices[1:]
                if indices and tokens[indices[0]].text == "@":
                    indices = indices[1:]
                    if indices and tokens[indices[0]].text == "(":
                        shut = closing(tokens, indices[0])
                        indices = [i for i in indices if i > shut]
                    elif indices:
                        indices = indices[1:]
            elif head in ("if", "case", "casez", "casex", "for", "while", "repeat", "foreach"):
                if len(indices) < 2 or tokens[indices[1]].text != "(":
                    return
                shut = closing(tokens, indices[1])
                if head == "if":
                    self.condition(indices[1], shut)
                elif head.startswith("case"):
                    self.expression(indices[1] + 1, shut)
                indices = [i for i in indices if i > shut]
            else:
                break
        if not indices:
            return
        head = tokens[indices[0]]
        if head.text == "return" and len(indices) > 1:
            self.expression(indices[1], indices[-1] + 1)
        elif head.text in KEYWORDS and head.text != "default":
            return
        elif head.kind == "name" and len(indices) > 1 and tokens[indices[1]].kind == "name":
            return
        else:
            self.assignment(indices)

    def assignment(self, indices):
        tokens = self.tokens
        depth = 0
        label_end = None
        operator = None
        questions = 0
        for index in indices:
            text = tokens[index].text
            if text in OPENING:
                depth += 1
            elif text in (")", "]", "}"):
                depth -= 1
            elif depth == 0 and text == "?":
                questions += 1
            elif depth == 0 and text == ":" and questions == 0 and operator is None and label_end is None:
                label_end = index
            elif depth == 0 and text in ASSIGNMENTS and operator is None:
                operator = index
        first = indices[0]
        if label_end is not None:
            self.label(first, label_end)
            rest = [i for i in indices if i > label_end]
            if rest and tokens[rest[0]].text in ("if", "case", "casez", "casex", "for", "begin"):
                self.statement(rest)
                return
            first = rest[0] if rest else None
        if first is None or operator is None:
            return
        last = indices[-1]
        if operator + 1 > last:
            return
        self.expression(operator + 1, last + 1)
        left_end, left_bit = self.design.one_bit(tokens, first) if tokens[first].kind == "name" else (None, False)
        if left_bit and left_end == operator and tokens[operator].text in ("=", "<="):
            start, end = self.span(operator + 1, last)
            name = self.text[tokens[first].start:tokens[operator - 1].end]
            for value in (0, 1):
                self.add(start, end, f"1'b{value}", f"{name} driven stuck at {value}", tokens[operator].start)

    def condition(self, opening, shut):
        # A condition on parameters alone is settled at elaboration, and often guards an $error there.
        inside = range(opening + 1, shut)
        if all(self.tokens[i].kind != "name" or self.tokens[i].text in self.design.constants
               or self.tokens[i].text.startswith("$") or self.tokens[i + 1].text == "(" for i in inside):
            return
        start, end = self.span(opening + 1, shut - 1)
        self.add(start, end, f"!({self.text[start:end]})", "if condition negated", self.tokens[opening].start)
        self.expression(opening + 1, shut)

    # Expressions
    def expression(self, first, end):
        tokens = self.tokens
        fixed = self.range_selects(first, end)
        for index in range(first, end):
            token = tokens[index]
            before = tokens[index - 1] if index > 0 else None
            if index in fixed:
                continue
            binary = before is not None and (before.kind in ("name", "number") or before.text in (")", "]", "}"))
            if token.text in SWAPS and (binary or token.text not in ("+", "-")):
                self.add(token.start, token.end, SWAPS[token.text], f"{token.text} to {SWAPS[token.text]}")
            if token.text in ("~", "!") and index + 1 < end:
                self.add(token.start, token.end, "", f"{token.text} dropped")
            if token.text == "?":
                self.ternary(first, index)
            if token.kind == "number":
                self.number(tokens, index)
            if token.kind == "name" and token.text not in KEYWORDS and not token.text.startswith("$"):
                after = tokens[index + 1].text if index + 1 < len(tokens) else ""
                if before is not None and before.text in (".", "::", "'"):
                    continue
                if after in ("(", "::", "#"):
                    continue
                stop, single = self.design.one_bit(tokens, index)
                if single:
                    start, finish = tokens[index].start, tokens[stop - 1].end
                    name = self.text[start:finish]
                    for value in (0, 1):
                        self.add(start, finish, f"1'b{value}", f"{name} stuck at {value}")

    def range_selects(self, first, end):
        """Tokens that bound a part select or give a width, which no mutant changes."""
        tokens = self.tokens
        fixed = set()
        for index in range(first, end):
            text = tokens[index].text
            if text == "[":
                shut = closing(tokens, index)
                inner = range(index + 1, shut)
                if any(tokens[i].text in (":", "+:", "-:") for i in inner):
                    fixed.update(inner)
            if text == "(":
                shut = closing(tokens, index)
                if shut + 1 < len(tokens) and tokens[shut + 1].text == "{":
                    fixed.update(range(index + 1, shut))
            if tokens[index].kind == "number" and index + 1 < len(tokens) and tokens[index + 1].text in ("'", "{"):
                fixed.add(index)
        return fixed

    def ternary(self, first, question):
        tokens = self.tokens
        depth = 0
        start = first
        for index in range(question - 1, first - 1, -1):
            text = tokens[index].text
            if text in (")", "]", "}"):
                depth += 1
            elif text in OPENING:
                if depth == 0:
                    start = index + 1
                    break
                depth -= 1
            elif depth == 0 and text in (",", "?", ":"):
                start = index + 1
                break
        if start >= question:
            return
        begin, finish = self.span(start, question - 1)
        self.add(begin, finish, f"!({self.text[begin:finish]})", "? condition negated", tokens[question].start)

    def label(self, first, end):
        for index in range(first, end):
            if self.tokens[index].kind == "number":
                self.number(self.tokens, index)

    def number(self, tokens, index):
        token = tokens[index]
        text = token.text
        if text in ("'0", "'1"):
            other = "'1" if text == "'0" else "'0"
            self.add(token.start, token.end, other, f"{text} to {other}")
            return
        match = NUMBER.match(text)
        if match:
            size, signed, base, digits = match.groups()
            digits = digits.replace("_", "")
            if size is None:
                return
            width = int(size.replace("_", ""))
            value = int(digits, BASES[base.lower()])
        elif re.fullmatch(r"\d[\d_]*", text):
            value = int(text.replace("_", ""))
            width = value.bit_length() + 1
            base = None
        else:
            return

        # Lowest and highest bit, and both sides of the value's top bit
        top = value.bit_length() - 1
        bits = sorted({bit for bit in (0, width - 1, top, top + 1) if 0 <= bit < width})
        for bit in bits:
            flipped = value ^ (1 << bit)
            if base is None:
                replacement = str(flipped)
            else:
                radix = base.lower()
                body = {"b": f"{flipped:b}", "o": f"{flipped:o}", "d": f"{flipped}", "h": f"{flipped:x}"}[radix]
                replacement = f"{size}'{signed}{base}{body}"
            self.add(token.start, token.end, replacement, f"{text} bit {bit} flipped ({replacement})")

    def run(self):
        for indices in segments(self.tokens):
            head = self.tokens[indices[0]].text
            if head in ("module", "package", "import", "typedef", "function", "task", "localparam", "parameter"):
                continue
            if declaration([self.tokens[i] for i in indices], self.design.types) is None:
                self.statement(indices)
        return self.mutants


def draw(rtl, added):
    """Every mutant on the added lines, in file, line and column order."""
    folder_types = {}
    folder_constants = set()
    sources = {}
    for path in sorted(rtl.glob("*.sv")) + sorted(rtl.glob("*.v")):
        text = path.read_text()
        tokens = tokenize(text)
        sources[path.name] = (text, tokens)
        folder_types.update(defined_types(tokens))
        folder_constants |= constant_names(tokens)
    mutants = []
    for name, lines in added.items():
        file_name = Path(name).name
        text, tokens = sources[file_name]
        file_lines = text.splitlines()
        # A later patch may have moved the lines, so they are taken at the one offset where all match
        matching = [shift for shift in sorted(range(-400, 401), key=abs)
                    if all(0 < number + shift <= len(file_lines) and file_lines[number + shift - 1] == content
                           for number, content in lines)]
        if not matching:
            number = next(number for number, content in lines
                          if number > len(file_lines) or file_lines[number - 1] != content)
            raise PatchError(f"{rtl / file_name}:{number} does not match the patch")
        lines = [(number + matching[0], content) for number, content in lines]
        design = Design(tokens, folder_types, folder_constants)
        found = Sites(text, tokens, design, {number for number, _ in lines}, file_name).run()
        unique = {}
        for mutant in found:
            unique.setdefault((mutant.start, mutant.end, mutant.replacement), mutant)
        mutants.extend(sorted(unique.values(), key=lambda m: (m.line, m.column, m.start, m.end, m.change)))
    return mutants, sources


# Runs
def run_command(command, seconds, log):
    started = time.monotonic()
    with open(log, "w") as output:
        process = subprocess.Popen(command, shell=True, stdout=output, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            code = process.wait(timeout=seconds)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            code = None
    return code, time.monotonic() - started


def first_failure(log):
    lines = [line.strip() for line in Path(log).read_text(errors="replace").splitlines() if line.strip()]
    failures = [line for line in lines if line.startswith("FAIL")]
    return failures[0] if failures else (lines[-1] if lines else "no output")


def line_ranges(numbers):
    spans = []
    for number in numbers:
        if spans and number == spans[-1][1] + 1:
            spans[-1][1] = number
        else:
            spans.append([number, number])
    return ", ".join(f"{first}" if first == last else f"{first}-{last}" for first, last in spans) or "none"


def shorten(line):
    return line if len(line) <= 72 else line[:69] + "..."


def prepare(rtl, folder, mutant, sources):
    if folder.exists():
        shutil.rmtree(folder)
    shutil.copytree(rtl, folder / "rtl")
    (folder / "logs").mkdir()
    if mutant is None:
        return
    text = sources[mutant.file][0]
    mutated = text[:mutant.start] + mutant.replacement + text[mutant.end:]
    (folder / "rtl" / mutant.file).write_text(mutated)
    before = text.splitlines()[mutant.line - 1]
    after = mutated.splitlines()[mutant.line - 1]
    (folder / "change.txt").write_text(f"{mutant.file}:{mutant.line} {mutant.change}\n- {before}\n+ {after}\n")


def judge(arguments, folder):
    """Build and bench one copy: passed, failed, timed out, or not built."""
    substitute = {"{rtl}": str(folder / "rtl"), "{logs}": str(folder / "logs")}

    def fill(template):
        for key, value in substitute.items():
            template = template.replace(key, value)
        return template

    seconds = 0.0
    if arguments.build:
        code, seconds = run_command(fill(arguments.build), arguments.seconds, folder / "build.log")
        if code != 0:
            return "not built", seconds, first_failure(folder / "build.log")
    code, spent = run_command(fill(arguments.command), arguments.seconds, folder / "bench.log")
    seconds += spent
    if code is None:
        return "timed out", seconds, f"no result after {arguments.seconds:g} s"
    return ("passed" if code == 0 else "failed"), seconds, first_failure(folder / "bench.log")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patch", type=Path, required=True, help="unified diff of the RTL change")
    parser.add_argument("--rtl", type=Path, required=True, help="folder of the patched RTL")
    parser.add_argument("--command", required=True,
                        help="shell command that runs the benches on {rtl}, with logs in {logs}; exit 0 passes")
    parser.add_argument("--build", help="shell command that must pass on every copy before its benches")
    parser.add_argument("--work", type=Path, required=True, help="scratch folder for the copies")
    parser.add_argument("--jobs", type=int, default=4, help="mutants run at a time")
    parser.add_argument("--seconds", type=float, default=40.0, help="time limit of one command")
    parser.add_argument("--limit", type=int, default=40, help="most mutants, drawn with --seed beyond it")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--list", action="store_true", help="print the mutants and run nothing")
    arguments = parser.parse_args()
    started = time.monotonic()

    # Lines and mutants
    try:
        if not arguments.rtl.is_dir():
            raise PatchError(f"no folder {arguments.rtl}")
        added = patched_lines(arguments.patch)

        # Files of the patch outside the RTL, such as test cases, get no mutant.
        for name in list(added):
            if not (arguments.rtl / Path(name).name).is_file():
                if Path(name).parent.name == "rtl":
                    raise PatchError(f"{name} is not in {arguments.rtl}")
                print(f"not RTL, left out: {name}")
                del added[name]
        mutants, sources = draw(arguments.rtl, added)
    except (PatchError, OSError, UnicodeDecodeError) as error:
        print(f"FAIL patch mutants: {error}")
        sys.exit(1)
    for name, lines in added.items():
        print(f"added lines of {Path(name).name}: {line_ranges([number for number, _ in lines])}")
    if not mutants:
        print("FAIL patch mutants: no mutable line in the patch")
        sys.exit(1)
    applicable = len(mutants)
    if applicable > arguments.limit:
        chosen = sorted(random.Random(arguments.seed).sample(range(applicable), arguments.limit))
        mutants = [mutants[index] for index in chosen]
        print(f"{applicable} mutants apply, {arguments.limit} drawn with seed {arguments.seed}")
    for number, mutant in enumerate(mutants, 1):
        mutant.identifier = f"M{number:02d}"
    if arguments.list:
        for mutant in mutants:
            print(f"{mutant.identifier}  {mutant.file}:{mutant.line}:{mutant.column}  {mutant.change}")
        return

    # Patched copy without a mutant
    arguments.work.mkdir(parents=True, exist_ok=True)
    for old in list(arguments.work.glob("mutant_*")) + [arguments.work / "base"]:
        if old.is_dir():
            shutil.rmtree(old)
    base = arguments.work / "base"
    prepare(arguments.rtl, base, None, sources)
    result, seconds, evidence = judge(arguments, base)
    print(f"patched RTL without a mutant: {result} in {seconds:.1f} s")
    if result != "passed":
        print(f"  {evidence}")
        print(f"FAIL patch mutants: the benches do not pass on the patched RTL (logs in {base})")
        sys.exit(1)

    # Mutants, a few at a time
    def one(mutant):
        folder = arguments.work / f"mutant_{mutant.identifier[1:]}"
        prepare(arguments.rtl, folder, mutant, sources)
        return judge(arguments, folder)

    with ThreadPoolExecutor(max_workers=max(arguments.jobs, 1)) as pool:
        results = list(pool.map(one, mutants))

    # Table
    verdicts = {"failed": "killed", "timed out": "killed", "passed": "survived", "not built": "not built"}
    rows = []
    for mutant, (result, seconds, evidence) in zip(mutants, results):
        rows.append([mutant.identifier, f"{mutant.file}:{mutant.line}:{mutant.column}", mutant.change,
                     verdicts[result], f"{seconds:.1f}", shorten(evidence) if result != "passed" else ""])
    header = ["mutant", "place", "change", "result", "seconds", "first failure"]
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header) - 1)]
    for row in [header] + rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)) + "  " + row[-1])
    with open(arguments.work / "mutants.csv", "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(header)
        writer.writerows(rows)

    total = len(rows)
    killed = sum(row[3] == "killed" for row in rows)
    survived = sum(row[3] == "survived" for row in rows)
    unbuilt = sum(row[3] == "not built" for row in rows)
    mean = sum(seconds for _, seconds, _ in results) / total
    print(f"{total} mutants, {arguments.jobs} at a time, {time.monotonic() - started:.0f} s in all, "
          f"{mean:.1f} s a mutant")
    if unbuilt:
        print(f"FAIL patch mutants: {survived} of {total} survived, {unbuilt} not built")
        sys.exit(1)
    if survived:
        print(f"FAIL patch mutants: {survived} of {total} survived")
        sys.exit(1)
    print(f"PASS patch mutants: {killed} of {total} killed")


if __name__ == "__main__":
    main()
