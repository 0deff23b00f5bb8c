#!/usr/bin/env python3
"""Checksum of a DEF that does not depend on the order in which a net lists its pins."""
import hashlib
import re
import sys

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def canonical(path):
    """The DEF's text with each net's connections sorted; everything else as written."""
    out = []
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            word = line.split(maxsplit=1)[0] if line.strip() else ""
            if section is None:
                out.append(line)
                if word in ("NETS", "SPECIALNETS"):
                    section = word
                continue
            if word == "END":
                out.append(line)
                section = None
                continue
            statement.append(line)
            if line.rstrip().endswith(";"):
                out.append(sort_connections("".join(statement)))
                statement = []
    if section is not None or statement:
        raise SystemExit(f"{path}: a NETS section does not end")
    return "".join(out)


def sort_connections(text):
    """One net statement with the connections ahead of its first '+' in sorted order."""
    head, plus, rest = text.partition(" + ")
    match = re.match(r"(\s*-\s+\S+)(.*)", head, re.S)
    if not match:
        raise SystemExit(f"unparsed net statement: {text[:80]}")
    name, body = match.groups()
    pins = CONNECTION.findall(body)
    leftover = CONNECTION.sub("", body).strip()
    if leftover not in ("", ";"):
        raise SystemExit(f"unparsed net statement: {text[:80]}")
    pins_text = " ".join(f"( {inst} {pin} )" for inst, pin in sorted(pins))
    tail = plus + rest if plus else " ;\n" if leftover == ";" else "\n"
    return f"{name} {pins_text}{tail}"


def digest(path):
    return hashlib.sha256(canonical(path).encode()).hexdigest()


def check(listing):
    """Each 'DIGEST  PATH' line of a listing against the DEF at PATH; '#' lines are comments."""
    failed = 0
    checked = 0
    for line in open(listing):
        if not line.strip() or line.startswith("#"):
            continue
        match = re.fullmatch(r"([0-9a-f]{64})  (\S+)\n?", line)
        if not match:
            raise SystemExit(f"{listing}: unparsed line: {line.rstrip()}")
        expected, path = match.groups()
        try:
            found = digest(path)
        except OSError as error:
            print(f"{path}: FAILED ({error.strerror})")
            failed += 1
            continue
        checked += 1
        if found == expected:
            print(f"{path}: OK")
        else:
            print(f"{path}: FAILED")
            failed += 1
    if failed or not checked:
        raise SystemExit(f"FAIL {failed} of {failed + checked} DEFs differ from {listing}")
    print(f"PASS {checked} DEFs equal to {listing}")


def main():
    if sys.argv[1:2] == ["--check"]:
        check(sys.argv[2])
        return
    for path in sys.argv[1:]:
        print(f"{digest(path)}  {path}")


if __name__ == "__main__":
    main()
