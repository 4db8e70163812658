#!/usr/bin/env python3
"""Copies a routed DEF for streaming, without the short end segments that KLayout cannot take.

The router ends some wires with a segment a few nm long and no extension, which lies inside the
extension of the segment before it. KLayout joins such a path and loses that extension (8 M2 ends
of the fourth slice, each 6 nm short of the database). The segment adds nothing to the wire's
shape, so the copy leaves it out and the wire keeps its default extension there.
"""
import re
import sys

SHORT = 9  # nm: the smallest half width of a routing layer (M1 to M3), so every layer covers it
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")


def tokens(text):
    """Points and names of one path statement, with their spans in the text."""
    found = []
    for match in re.finditer(r"\([^)]*\)|[^\s()]+", text):
        if match.group().startswith("("):
            point = POINT.fullmatch(match.group())
            if point is None:
                raise ValueError(f"unparsed point {match.group()!r}")
            found.append(("point", point.groups(), match.span()))
        else:
            found.append(("name", match.group(), match.span()))
    return found


def resolve(points):
    """Absolute coordinates of consecutive points, where * repeats the last value."""
    x = y = None
    absolute = []
    for px, py, extension in points:
        x = x if px == "*" else int(px)
        y = y if py == "*" else int(py)
        absolute.append((x, y, extension))
    return absolute


def trim(statement):
    """The path statement without a short last or first segment of no extension, and a count."""
    # Patches (RECT), virtual points and masks stay as they are.
    if re.search(r"\b(RECT|VIRTUAL|MASK|STYLE|TAPERRULE)\b", statement):
        return statement, 0
    items = tokens(statement)
    points = [item for item in items if item[0] == "point"]
    if len(points) < 3:
        return statement, 0
    absolute = resolve([item[1] for item in points])
    # Edits are (start, end, text) on the statement as read, applied from its end.
    edits = []
    last, before = items[-1], items[-2]
    if last[0] == "point" and before[0] == "point" and absolute[-1][2] == "0" and absolute[-2][2] is None:
        (x1, y1, _), (x2, y2, _), (x0, y0, _) = absolute[-2], absolute[-1], absolute[-3]
        if abs(x2 - x1) + abs(y2 - y1) <= SHORT and (x0, y0) != (x1, y1):
            edits.append((*last[2], ""))
    first, after = items[0], items[1]
    if first[0] == "point" and after[0] == "point" and absolute[0][2] == "0" and absolute[1][2] is None:
        (x1, y1, _), (x2, y2, _), (x3, y3, _) = absolute[0], absolute[1], absolute[2]
        if abs(x2 - x1) + abs(y2 - y1) <= SHORT and (x2, y2) != (x3, y3) and items[2][0] == "point":
            # The second point keeps its coordinates written out, since * would refer to the first.
            edits.append((*after[2], f"( {x2} {y2} )"))
            edits.append((*first[2], ""))
    for start, end, text in sorted(edits, reverse=True):
        statement = statement[:start] + text + statement[end:]
    return statement, sum(1 for edit in edits if not edit[2])


def main(source, target):
    text = open(source).read()
    begin = text.index("\nNETS ")
    end = text.index("\nEND NETS", begin)
    nets = text[begin:end]
    # A path statement runs from its layer after ROUTED or NEW to the next NEW, + or ;.
    pattern = re.compile(r"((?:\+ ROUTED|NEW)\s+\S+(?:\s+TAPER)?)(\s[^;+]*?)(?=\s+NEW\s|\s*;|\s+\+)")
    count = 0

    def replace(match):
        nonlocal count
        body, trimmed = trim(match.group(2))
        count += trimmed
        return match.group(1) + body

    nets = pattern.sub(replace, nets)
    with open(target, "w") as stream:
        stream.write(text[:begin] + nets + text[end:])
    print(f"def_paths: {count} short end segments left out of {source}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: def_paths.py SOURCE TARGET")
    main(*sys.argv[1:])
