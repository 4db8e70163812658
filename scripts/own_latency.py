#!/usr/bin/env python3
"""Latency from sym_in to sym_out, which the bench, the RTL package and the specification must agree on."""
import argparse
import ast
import operator
import re
import sys


def fail(message):
    print(f"LATENCY FAIL: {message}")
    sys.exit(1)


def read(path):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        fail(f"{path} cannot be read: {error.strerror}")


# BENCH
def bench_latency(path):
    lines = read(path).splitlines()
    figures = [line for line in lines if line.startswith("FIGURE latency_cycles")]
    if len(figures) != 1:
        fail(f"{path} holds {len(figures)} 'FIGURE latency_cycles' lines, not one")
    match = re.fullmatch(r"FIGURE latency_cycles (\d+)", figures[0].strip())
    if not match:
        fail(f"cannot read the line '{figures[0].strip()}' in {path}")
    if not any(line.strip() == "BENCH PASS" for line in lines) or any("BENCH FAIL" in line for line in lines):
        fail(f"the run in {path} did not pass, so its figure is not taken")
    return int(match.group(1))


# RTL PACKAGE
# Integer localparams are evaluated in order, each from numbers and the ones above it.
OPERATORS = {ast.Add: operator.add, ast.Sub: operator.sub, ast.Mult: operator.mul, ast.FloorDiv: operator.floordiv}


def evaluate(node, known):
    if isinstance(node, ast.Constant) and isinstance(node.value, int):
        return node.value
    if isinstance(node, ast.Name) and node.id in known:
        return known[node.id]
    if isinstance(node, ast.BinOp) and type(node.op) in OPERATORS:
        return OPERATORS[type(node.op)](evaluate(node.left, known), evaluate(node.right, known))
    if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.USub):
        return -evaluate(node.operand, known)
    raise ValueError(ast.dump(node))


def package_latency(path):
    known = {}
    for name, expression in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", read(path)):
        try:
            known[name] = evaluate(ast.parse(expression.replace("/", "//"), mode="eval").body, known)
        except (ValueError, SyntaxError):
            continue
    if "LATENCY" not in known:
        fail(f"cannot evaluate the localparam LATENCY in {path}")
    return known["LATENCY"]


# SPECIFICATION
def spec_latency(path):
    text = " ".join(read(path).split())
    stated = set(re.findall(r"The latency is L = (\d+) cycles", text))
    limits = set(re.findall(r"within the limit of (\d+)", text))
    if len(stated) != 1:
        fail(f"{path} states the latency {len(stated)} times as 'The latency is L = N cycles', not once")
    if len(limits) != 1:
        fail(f"{path} states the latency limit {len(limits)} times as 'within the limit of N', not once")
    return int(stated.pop()), int(limits.pop())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench-log", required=True)
    parser.add_argument("--package", required=True)
    parser.add_argument("--spec", required=True)
    arguments = parser.parse_args()

    measured = bench_latency(arguments.bench_log)
    package = package_latency(arguments.package)
    specified, limit = spec_latency(arguments.spec)
    print(f"bench {measured} cycles, RTL package {package} cycles, specification {specified} cycles, limit {limit} cycles")

    if not measured == package == specified:
        fail(f"the bench measures {measured} cycles, the RTL package sets {package} and the specification states {specified}")
    if measured > limit:
        fail(f"{measured} cycles is over the limit of {limit}")
    print(f"LATENCY PASS: {measured} cycles in the bench, the RTL package and the specification, within {limit}")


if __name__ == "__main__":
    main()
