#!/usr/bin/env python3
"""Renamed copies of the RTL of several designs, to be simulated side by side.

Modules that the files only instantiate, such as the kit's SRAM macros, keep their names and are shared. The
conditionals of every define that one of the designs lists are resolved here, each design with its own defines,
because a define given to the simulator would reach both copies.
"""

import argparse
import json
import os
import re
import sys

DIRECTIVE = re.compile(r"^\s*`(ifdef|ifndef|elsif|else|endif)\b\s*(\w*)")
OTHER_DIRECTIVE = re.compile(r"`(define|undef|undefineall|include)\b")
DECLARATION = re.compile(r"^\s*(?:module|interface|package|program)\s+(?:(?:static|automatic)\s+)?(\w+)", re.M)
COMMENT_OR_STRING = re.compile(r'"(?:\\.|[^"\\\n])*"|//[^\n]*|/\*.*?\*/', re.S)


class CopyError(Exception):
    pass


def blank(match):
    text = match.group(0)
    if text.startswith('"'):
        return '""'
    return re.sub(r"[^\n]", " ", text)


def code_only(text):
    return COMMENT_OR_STRING.sub(blank, text)


def resolve(text, defined, resolved, path):
    # lines left out become blank, so that messages give the source's line numbers
    lines = text.split("\n")
    output = []
    stack = []
    for number, line in enumerate(lines, 1):
        match = DIRECTIVE.match(line)
        keeping = all(entry["keep"] for entry in stack if entry["ours"])
        if not match:
            output.append(line if keeping else "")
            continue

        kind, name = match.group(1), match.group(2)
        if kind in ("ifdef", "ifndef"):
            if name in resolved:
                value = (name in defined) == (kind == "ifdef")
                stack.append({"ours": True, "keep": value, "taken": value})
                output.append("")
            else:
                stack.append({"ours": False})
                output.append(line if keeping else "")
            continue

        if not stack:
            raise CopyError(f"{path}:{number}: `{kind} without `ifdef")
        entry = stack[-1]
        if not entry["ours"]:
            if kind == "elsif" and name in resolved:
                raise CopyError(f"{path}:{number}: `elsif {name} inside a conditional on another define")
            if kind == "endif":
                stack.pop()
            output.append(line if keeping else "")
            continue

        if kind == "elsif":
            if name not in resolved:
                raise CopyError(f"{path}:{number}: `elsif {name} inside a conditional on a resolved define")
            value = not entry["taken"] and name in defined
            entry["keep"] = value
            entry["taken"] = entry["taken"] or value
        elif kind == "else":
            entry["keep"] = not entry["taken"]
            entry["taken"] = True
        else:
            stack.pop()
        output.append("")

    if stack:
        raise CopyError(f"{path}: `ifdef without `endif")
    return "\n".join(output)


def header(text, module, path):
    code = code_only(text)
    match = re.search(r"\bmodule\s+" + re.escape(module) + r"\b", code)
    if not match:
        raise CopyError(f"{path}: no module {module}")
    depth = 0
    for position in range(match.end(), len(code)):
        character = code[position]
        if character == "(":
            depth += 1
        elif character == ")":
            depth -= 1
        elif character == ";" and depth == 0:
            body = code[match.end():position]
            body = re.sub(r"\s+", " ", body).strip()
            return re.sub(r"\s*([()\[\],:#=])\s*", r"\1", body)
    raise CopyError(f"{path}: module {module} has no end to its header")


def load_design(path):
    with open(path) as handle:
        design = json.load(handle)
    for key in ("top", "files"):
        if key not in design:
            raise CopyError(f"{path}: no '{key}'")
    return design


def copy_design(design, prefix, resolved, out_dir):
    defined = set(design.get("defines", []))
    texts = {}
    names = set()
    for source in design["files"]:
        with open(source) as handle:
            text = resolve(handle.read(), defined, resolved, source)
        found = OTHER_DIRECTIVE.search(code_only(text))
        if found:
            raise CopyError(f"{source}: `{found.group(1)} would reach the other copy")
        names.update(DECLARATION.findall(code_only(text)))
        texts[source] = text

    if design["top"] not in names:
        raise CopyError(f"top {design['top']} is not declared in the files")
    pattern = re.compile(r"(?<![\w$`])(" + "|".join(sorted(names, key=len, reverse=True)) + r")\b")

    os.makedirs(out_dir, exist_ok=True)
    written = set()
    for source, text in texts.items():
        target = os.path.join(out_dir, os.path.basename(source))
        if target in written:
            raise CopyError(f"two files named {os.path.basename(source)}")
        written.add(target)
        renamed = pattern.sub(lambda match: prefix + match.group(1), text).rstrip("\n")
        # the note goes last, so that the copy keeps the line numbers of its source
        note = f"// generated by checks/compare/copies.py from {source} with prefix {prefix}\n"
        with open(target, "w") as handle:
            handle.write(renamed + "\n" + note)
    return texts, sorted(names)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out_dir")
    parser.add_argument("designs", nargs="+", metavar="PREFIX:DESIGN.json")
    parser.add_argument("--wrapper", help="module with the top's name, whose header must match every top's")
    arguments = parser.parse_args()

    designs = []
    for item in arguments.designs:
        prefix, _, path = item.partition(":")
        if not prefix or not path:
            raise CopyError(f"'{item}' is not PREFIX:DESIGN.json")
        designs.append((prefix, path, load_design(path)))
    if len({prefix for prefix, _, _ in designs}) != len(designs):
        raise CopyError("two designs with one prefix")

    resolved = set()
    for _, _, design in designs:
        resolved.update(design.get("defines", []))

    headers = []
    for prefix, path, design in designs:
        texts, names = copy_design(design, prefix + "_", resolved, os.path.join(arguments.out_dir, prefix))
        defines = " ".join(sorted(set(design.get("defines", [])))) or "none"
        print(f"{path}: {len(texts)} files, {len(names)} modules renamed {prefix}_*, defines {defines}")
        top_file = next(source for source, text in texts.items()
                        if design["top"] in DECLARATION.findall(code_only(text)))
        headers.append((path, header(texts[top_file], design["top"], top_file)))

    if arguments.wrapper:
        with open(arguments.wrapper) as handle:
            wrapper = header(handle.read(), designs[0][2]["top"], arguments.wrapper)
        for path, text in headers:
            if text != wrapper:
                raise CopyError(f"{arguments.wrapper}: parameters or ports differ from the top of {path}")
        print(f"{arguments.wrapper}: parameters and ports match the top of every design")


if __name__ == "__main__":
    try:
        main()
    except (CopyError, OSError, ValueError) as error:
        print(f"FAIL: {error}", file=sys.stderr)
        sys.exit(1)
