"""Late and early timing views of a level, moved to the netlist's port slacks.

The raw model that write_timing_model gives leaves the 5% derate out of its input checks, and its
clock-to-output arcs hold the late path only. Where the views are optimistic, each input check and
output arc is moved by the difference between the views' port slack and the netlist's
(flow/view_slacks.tcl), rise and fall apart, so that the views give the netlist's slack where the
slew budget makes each check worst, or less. Both views carry the same input checks and the budget
as max_transition on the clock and data pins, and the test controls, which have no port slack, get the
test budget.
The late view keeps late output arcs, the early view early ones. A second pass on the first pass's
views takes out what the assumed derate of an arc left.

Usage: view_calibrate.py LEVEL CORNER LATE_IN EARLY_IN NETLIST_SLACKS MODEL_SLACKS BUDGET_TCL
                         CONSTRAINTS_SDC LATE_OUT EARLY_OUT REPORT
"""
import re
import sys


def fail(message):
    sys.exit(f"VIEW CALIBRATION FAIL: {message}")


def read_slacks(path):
    table = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if len(fields) != 7 or fields[1] not in ("input", "output"):
            fail(f"{path} line {number} is not 'port direction clock setup_rise setup_fall hold_rise hold_fall'")
        values = [None if field == "none" else float(field) for field in fields[3:]]
        table[fields[0]] = (fields[1], fields[2], dict(zip(("setup_rise", "setup_fall", "hold_rise", "hold_fall"), values)))
    if not table:
        fail(f"{path} lists no port")
    return table


def read_setting(path, pattern, what):
    found = re.findall(pattern, open(path).read(), re.M)
    if len(found) != 1:
        fail(f"{path} gives {what} {len(found)} times")
    return float(found[0])


# MOVES
# A positive difference means the views are optimistic. An input check grows by it. A late arc
# grows by it over the late derate, and an early arc shrinks by it over the early derate, because a
# parent derates the arcs of a view. A view that is already pessimistic stays as it is: relaxing it
# would relax every arc of the pin, including those that other paths bind.
def port_moves(netlist, model, late_derate, early_derate):
    moves = {}
    for port, (direction, clock, netlist_slacks) in netlist.items():
        if port not in model or model[port][1] != clock:
            fail(f"the views' side has no port {port} on {clock}")
        model_slacks = model[port][2]
        for key, netlist_slack in netlist_slacks.items():
            model_slack = model_slacks[key]
            if netlist_slack is None:
                continue
            if model_slack is None:
                fail(f"{port} {key}: the netlist times a path that the raw model lacks")
            difference = model_slack - netlist_slack
            if difference <= 0:
                continue
            check, edge = key.split("_")
            if direction == "input":
                moves[(port, check, edge)] = difference
                if check == "setup":
                    moves[(port, "through_late", edge)] = difference / late_derate
                else:
                    moves[(port, "through_early", edge)] = -difference / early_derate
            elif check == "setup":
                moves[(port, "late", edge)] = difference / late_derate
            else:
                moves[(port, "early", edge)] = -difference / early_derate
    return moves


# A check may hold one edge only (a reset's recovery, for one).
def shift_values(block, table, amount):
    pattern = re.compile(r"(%s\([^)]*\)\s*\{\s*(?:index_1\([^)]*\);\s*)?values\(\")([^\"]*)(\"\))" % table, re.S)
    match = pattern.search(block)
    if not match:
        return block, 0
    values = ",".join(f"{float(value) + amount:.5f}" for value in match.group(2).split(","))
    return block[:match.start(2)] + values + block[match.end(2):], 1


# An input's path through an output's combinational arc (a reset through a register) counts in the
# input's slack, so the arc also takes the input's move, the larger of the two where both move it.
def through_keys(text, kind, edge, arcs):
    if kind != "combinational":
        return []
    related = re.search(r'related_pin : "([^"]+)";', text)
    sense = re.search(r"timing_sense : (\w+);", text)
    if not related or not sense:
        fail(f"a combinational arc without related_pin or timing_sense")
    other = {"rise": "fall", "fall": "rise"}[edge]
    edges = {"positive_unate": [edge], "negative_unate": [other]}.get(sense.group(1), [edge, other])
    return [(related.group(1), "through_" + arcs, input_edge) for input_edge in edges]


# Every check and arc of a pin moves with it, a reset's arc through a register to an output and an
# input's check against the other clock as well, so that no arc of the pin stays optimistic.
def patch_pin(name, body, direction, moves, arcs, budget, used):
    groups = list(re.finditer(r"timing\(\) \{.*?\n      \}\n", body, re.S))
    for group in reversed(groups):
        text = group.group(0)
        kind = re.search(r"timing_type : (\w+);", text)
        if not kind:
            fail(f"pin {name}: a timing group without timing_type")
        kind = kind.group(1)
        if kind in ("min_clock_tree_path", "max_clock_tree_path"):
            continue
        if direction == "input" and re.fullmatch(r"(setup|hold)_(rising|falling)", kind):
            check = kind.split("_")[0]
            for edge, table in (("rise", "rise_constraint"), ("fall", "fall_constraint")):
                key = (name, check, edge)
                if key in moves:
                    text, count = shift_values(text, table, moves[key])
                    if count:
                        used.add(key)
        elif direction == "output" and kind in ("rising_edge", "falling_edge", "combinational"):
            for edge, table in (("rise", "cell_rise"), ("fall", "cell_fall")):
                keys = [key for key in [(name, arcs, edge)] + through_keys(text, kind, edge, arcs) if key in moves]
                if keys:
                    amounts = [moves[key] for key in keys]
                    amount = max(amounts) if arcs == "late" else min(amounts)
                    text, count = shift_values(text, table, amount)
                    if count:
                        used.update(keys)
        else:
            fail(f"pin {name}: timing_type {kind} on an {direction} is not handled")
        body = body[:group.start()] + text + body[group.end():]
    if direction == "input" and budget is not None and "max_transition" not in body:
        body = body.replace("direction : input;", f"direction : input;\n      max_transition : {budget:.1f};", 1)
    return body


def write_view(raw, moves, timed, level, corner, arcs, budgets, clocks, path):
    used = set()
    pins = list(re.finditer(r'(    pin\("([^"]+)"\) \{\n)(.*?\n)(    \}\n)', raw, re.S))
    if not pins:
        fail("the raw model has no pin")
    text = raw
    for pin in reversed(pins):
        name = pin.group(2)
        body = pin.group(3)
        direction = re.search(r"direction : (\w+);", body)
        if not direction:
            fail(f"pin {name} has no direction")
        direction = direction.group(1)
        if name in ("VDD", "VSS"):
            continue
        budget = budgets["clock"] if name in clocks else budgets["data"] if name in timed else budgets["test"]
        body = patch_pin(name, body, direction, moves, arcs, budget, used)
        text = text[:pin.start(3)] + body + text[pin.end(3):]
    wanted = {key for key in moves if key[1] in ("setup", "hold", arcs)}
    if wanted - used:
        fail(f"{len(wanted - used)} moves found no arc, first {sorted(wanted - used)[0]}")
    name = f"{level}_{corner}" + ("_early" if arcs == "early" else "")
    text, count = re.subn(r"^library \(\w+\) \{", f"library ({name}) {{", text, count=1, flags=re.M)
    if count != 1:
        fail("the raw model has no library line")
    open(path, "w").write(text)


def main():
    if len(sys.argv) != 12:
        fail("usage: " + " ".join(__doc__.split("Usage: ")[1].split()))
    (level, corner, late_in, early_in, netlist_path, model_path, budget_path, sdc_path,
     late_path, early_path, report_path) = sys.argv[1:]
    late_raw = open(late_in).read()
    early_raw = open(early_in).read()
    netlist = read_slacks(netlist_path)
    model = read_slacks(model_path)
    budgets = {
        "data": read_setting(budget_path, r"^set data_slew_budget (\S+)$", "data_slew_budget"),
        "clock": read_setting(budget_path, r"^set clock_slew_budget (\S+)$", "clock_slew_budget"),
        "test": read_setting(budget_path, r"^set test_slew_budget (\S+)$", "test_slew_budget"),
    }
    late_derate = read_setting(sdc_path, r"^set_timing_derate -late -cell_delay -net_delay (\S+)$", "the late derate")
    early_derate = read_setting(sdc_path, r"^set_timing_derate -early -cell_delay -net_delay (\S+)$", "the early derate")
    clocks = set(re.findall(r'pin\("(\w+)"\) \{\n      direction : input;\n(?:      max_transition : \S+;\n)?      clock : true;', late_raw))
    if not clocks:
        fail("the raw model has no clock pin")

    moves = port_moves(netlist, model, late_derate, early_derate)
    write_view(late_raw, moves, set(netlist), level, corner, "late", budgets, clocks, late_path)
    write_view(early_raw, moves, set(netlist), level, corner, "early", budgets, clocks, early_path)

    with open(report_path, "w") as report:
        report.write(f"# {level} {corner}: moves (ps) of the raw model's checks and arcs\n")
        for kind in ("setup", "hold", "late", "early"):
            values = [value for key, value in moves.items() if key[1] == kind]
            if values:
                report.write(f"{kind} {len(values)} moves, {min(values):+.2f} to {max(values):+.2f}\n")
        for key in sorted(moves):
            report.write(f"{key[0]} {key[1]} {key[2]} {moves[key]:+.3f}\n")


main()
