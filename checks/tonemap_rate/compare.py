import argparse
import ast
import math
import re
import sys
from fractions import Fraction

SECTION = "Tone-map stream"
SIZES = range(1, 17)
UNDERLINE = re.compile(r"^([=\-~^])\1+$")
RESULT = re.compile(r"^RATE carriers (\d+) size (\d+) cycles (\d+) words (\d+)$")
DONE = re.compile(r"^RATE DONE maps (\d+)$")
TOTAL = re.compile(r"^\s+T = (.+?)\s*$")
TERM = re.compile(r"^\s+B = (.+?)\s+at S = (\d+)(?: to (\d+))?\s*$")
EXCEPTION = re.compile(
    r"When N is over (\d+) and N mod (\d+) is (\d+) to (\d+),.*? a map at S = (\d+) or (\d+) "
    r"can take up to (\d+) cycles more than T")


class Unreadable(Exception):
    pass


def section_lines(text):
    lines = text.splitlines()
    start = None
    for index in range(len(lines) - 1):
        if lines[index].strip() == SECTION and UNDERLINE.match(lines[index + 1].strip()):
            start = index + 2
            break
    if start is None:
        raise Unreadable(f"no section '{SECTION}'")
    end = len(lines)
    for index in range(start, len(lines) - 1):
        title = lines[index].strip()
        rule = lines[index + 1].strip()
        if title and UNDERLINE.match(rule) and len(rule) >= len(title):
            end = index
            break
    return lines[start:end]


# arithmetic of the document: +, -, x, /, ceil() and floor() on N, S and B
def parse_expression(text):
    if not re.fullmatch(r"(?:\s|\d+|[NSB+\-/()]|\bx\b|ceil|floor)+", text):
        raise Unreadable(f"cannot parse '{text}'")
    source = re.sub(r"\bx\b", "*", text)
    try:
        tree = ast.parse(source, mode="eval")
    except SyntaxError:
        raise Unreadable(f"cannot parse '{text}'")
    for node in ast.walk(tree):
        allowed = isinstance(node, (ast.Expression, ast.BinOp, ast.Add, ast.Sub, ast.Mult, ast.Div, ast.Load))
        allowed = allowed or (isinstance(node, ast.Name) and node.id in ("N", "S", "B", "ceil", "floor"))
        allowed = allowed or (isinstance(node, ast.Constant) and type(node.value) is int)
        allowed = allowed or (isinstance(node, ast.Call) and isinstance(node.func, ast.Name)
                              and node.func.id in ("ceil", "floor") and len(node.args) == 1 and not node.keywords)
        if not allowed:
            raise Unreadable(f"cannot parse '{text}'")
    return tree


def evaluate(node, names):
    try:
        return value(node, names)
    except (KeyError, ZeroDivisionError):
        raise Unreadable(f"cannot evaluate '{ast.unparse(node)}'")


def value(node, names):
    if isinstance(node, ast.Expression):
        return value(node.body, names)
    if isinstance(node, ast.Constant):
        return Fraction(node.value)
    if isinstance(node, ast.Name):
        return Fraction(names[node.id])
    if isinstance(node, ast.Call):
        argument = value(node.args[0], names)
        return Fraction(math.ceil(argument) if node.func.id == "ceil" else math.floor(argument))
    left = value(node.left, names)
    right = value(node.right, names)
    if isinstance(node.op, ast.Add):
        return left + right
    if isinstance(node.op, ast.Sub):
        return left - right
    if isinstance(node.op, ast.Mult):
        return left * right
    return left / right


def read_document(path):
    lines = section_lines(open(path).read())
    totals = [TOTAL.match(line) for line in lines]
    totals = [match.group(1) for match in totals if match]
    if len(totals) != 1:
        raise Unreadable(f"{len(totals)} lines 'T = ...' in the section, not one")
    total = parse_expression(totals[0])

    terms = {}
    for line in lines:
        match = TERM.match(line)
        if not match:
            continue
        first = int(match.group(2))
        last = int(match.group(3) or first)
        for size in range(first, last + 1):
            if size in terms:
                raise Unreadable(f"B given twice at S = {size}")
            terms[size] = parse_expression(match.group(1))
    missing = [size for size in SIZES if size not in terms]
    if missing:
        raise Unreadable(f"no B at S = {', '.join(map(str, missing))}")

    prose = " ".join(line.strip() for line in lines)
    match = EXCEPTION.search(prose)
    exception = None
    if match:
        over, modulus, low, high, size_a, size_b, extra = map(int, match.groups())
        exception = (over, modulus, low, high, {size_a, size_b}, extra)
    return total, terms, exception


def document_cycles(document, carriers, size):
    total, terms, exception = document
    names = {"N": carriers, "S": size}
    names["B"] = evaluate(terms[size], names)
    cycles = evaluate(total, names)
    if cycles.denominator != 1:
        raise Unreadable(f"T is not a whole number at N = {carriers}, S = {size}")
    extra = 0
    if exception:
        over, modulus, low, high, sizes, most = exception
        if carriers > over and low <= carriers % modulus <= high and size in sizes:
            extra = most
    return int(cycles), int(cycles) + extra


def read_log(path):
    measured = {}
    maps = None
    for line in open(path):
        line = line.rstrip("\n")
        match = RESULT.match(line)
        if match:
            carriers, size, cycles, _ = map(int, match.groups())
            if (carriers, size) in measured:
                raise Unreadable(f"N = {carriers}, S = {size} measured twice")
            measured[carriers, size] = cycles
        elif line.startswith("RATE"):
            match = DONE.match(line)
            if not match:
                raise Unreadable(f"cannot parse the log line '{line}'")
            maps = int(match.group(1))
    if maps is None:
        raise Unreadable("the log has no closing RATE DONE line")
    if maps != len(measured):
        raise Unreadable(f"the run reports {maps} maps and the log gives {len(measured)}")
    return measured


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("document")
    parser.add_argument("log")
    parser.add_argument("--carriers", type=int, nargs="+", required=True)
    arguments = parser.parse_args()

    try:
        document = read_document(arguments.document)
        measured = read_log(arguments.log)
        expected = {(carriers, size) for carriers in arguments.carriers for size in SIZES}
        if set(measured) != expected:
            absent = sorted(expected - set(measured))
            unasked = sorted(set(measured) - expected)
            raise Unreadable(f"maps not measured {absent[:4]}, maps not asked for {unasked[:4]}")
        differences = []
        print("N      cycles at S = 1 to 16")
        for carriers in arguments.carriers:
            row = []
            for size in SIZES:
                low, high = document_cycles(document, carriers, size)
                cycles = measured[carriers, size]
                row.append(str(cycles))
                if not low <= cycles <= high:
                    allowed = str(low) if low == high else f"{low} to {high}"
                    differences.append(f"N {carriers}, S {size}: measured {cycles}, document {allowed}")
            print(f"{carriers:<6} {' '.join(row)}")
        for difference in differences:
            print(f"DIFFERS {difference}")
    except (Unreadable, OSError) as error:
        print(f"TONEMAP RATE FAIL: {error}")
        return 1

    if differences:
        print(f"TONEMAP RATE FAIL: {len(differences)} of {len(measured)} maps differ from the interface document")
        return 1
    print(f"TONEMAP RATE PASS: {len(measured)} maps as the interface document gives")
    return 0


if __name__ == "__main__":
    sys.exit(main())
