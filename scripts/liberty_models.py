#!/usr/bin/env python3
# ============================================================================
# liberty_models.py : zero-delay cell models from Liberty functions
# ============================================================================

import argparse
import gzip
import re
import sys


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


# ----------------------------------------------------------------------------
# liberty groups
# ----------------------------------------------------------------------------

def group_body(text, start):
    depth = 0
    for match in re.compile(r"[{}]").finditer(text, start):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return text[start:match.end()]
    raise ValueError("unbalanced group")


def subgroups(body, kind):
    found = []
    pattern = re.compile(r"\b%s\s*\(\s*([^)]*?)\s*\)\s*\{" % kind)
    position = body.find("{") + 1
    while True:
        match = pattern.search(body, position)
        if not match:
            return found
        inner = group_body(body, match.end() - 1)
        found.append((match.group(1), inner))
        position = match.end() - 1 + len(inner)


def attribute(body, name):
    # Attributes of the group itself, not of nested groups.
    flat = []
    depth = 0
    position = body.find("{") + 1
    for match in re.compile(r"[{}]").finditer(body, position):
        if depth == 0:
            flat.append(body[position:match.start()])
        depth += 1 if match.group() == "{" else -1
        position = match.end()
    match = re.search(r"\b%s\s*:\s*\"?([^\";]*)\"?\s*;" % name, "".join(flat))
    return match.group(1).strip() if match else None


# ----------------------------------------------------------------------------
# boolean functions
# ----------------------------------------------------------------------------

def expression(function):
    text = function.replace("\\", " ")
    if re.search(r"[^A-Za-z0-9_!*&+|^()' ]", text):
        raise ValueError("unsupported function " + function)
    # postfix complement first, then implicit AND between adjacent terms
    text = re.sub(r"([A-Za-z_][A-Za-z0-9_]*|\))'", r"!\1", text)
    text = re.sub(r"([A-Za-z0-9_)])\s+(?=[A-Za-z_(!])", r"\1 & ", text)
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b([01])\b", r"1'b\1", text)
    return text


# ----------------------------------------------------------------------------
# one cell
# ----------------------------------------------------------------------------

def cell_model(name, body):
    inputs, outputs = [], []
    functions = {}
    for pin, pin_body in subgroups(body, "pin"):
        direction = attribute(pin_body, "direction")
        if direction == "input":
            inputs.append(pin)
        elif direction == "output":
            outputs.append(pin)
            function = attribute(pin_body, "function")
            if function is None:
                raise ValueError("output %s without function" % pin)
            functions[pin] = function
    if subgroups(body, "statetable") or subgroups(body, "bus"):
        raise ValueError("state table or bus")

    lines = ["module %s (%s);" % (name, ", ".join(outputs + inputs))]
    for pin in inputs:
        lines.append("  input %s;" % pin)
    for pin in outputs:
        lines.append("  output %s;" % pin)

    for kind, (variables, ff_body) in [("ff", g) for g in subgroups(body, "ff")] + \
                                     [("latch", g) for g in subgroups(body, "latch")]:
        state, state_bar = [v.strip() for v in variables.split(",")]
        lines.append("  reg %s;" % state)
        clear = attribute(ff_body, "clear")
        preset = attribute(ff_body, "preset")
        both = attribute(ff_body, "clear_preset_var1")
        both_value = {"L": "1'b0", "H": "1'b1"}.get(both, "1'bx")
        asynchronous = []
        if clear:
            lines.append("  wire %s_clear = %s;" % (state, expression(clear)))
            asynchronous.append(("%s_clear" % state, "1'b0"))
        if preset:
            lines.append("  wire %s_preset = %s;" % (state, expression(preset)))
            asynchronous.append(("%s_preset" % state, "1'b1"))

        if kind == "ff":
            clock = attribute(ff_body, "clocked_on").replace(" ", "")
            next_state = expression(attribute(ff_body, "next_state"))
            edge = "negedge %s" % clock[1:] if clock.startswith("!") else "posedge %s" % clock
            if not re.fullmatch(r"(posedge|negedge) [A-Za-z_][A-Za-z0-9_]*", edge):
                raise ValueError("clock expression " + clock)
            events = [edge] + ["posedge %s" % wire for wire, _ in asynchronous]
            lines.append("  always @(%s) begin" % " or ".join(events))
            update = "<="
        else:
            enable = expression(attribute(ff_body, "enable"))
            next_state = expression(attribute(ff_body, "data_in"))
            lines.append("  always @* begin")
            lines.append("    if (%s) %s = %s;" % (enable, state, next_state))
            update = "="
        if kind == "ff":
            branches = []
            if len(asynchronous) == 2:
                branches.append("if (%s && %s) %s %s %s;" % (
                    asynchronous[0][0], asynchronous[1][0], state, update, both_value))
            for wire, value in asynchronous:
                branches.append("if (%s) %s %s %s;" % (wire, state, update, value))
            branches.append("%s %s %s;" % (state, update, next_state))
            lines.append("    " + "\n    else ".join(branches))
        elif asynchronous:
            raise ValueError("latch with clear or preset")
        lines.append("  end")
        lines.append("  wire %s = ~%s;" % (state_bar, state))

    for pin in outputs:
        lines.append("  assign %s = %s;" % (pin, expression(functions[pin])))
    lines.append("endmodule")
    return "\n".join(lines)


# ----------------------------------------------------------------------------
# netlist masters
# ----------------------------------------------------------------------------

def netlist_masters(paths):
    masters = set()
    defined = set()
    keywords = {"input", "output", "inout", "wire", "assign", "module", "endmodule", "reg"}
    for path in paths:
        for line in read_text(path).splitlines():
            match = re.match(r"\s*module\s+(\S+?)\s*[(;]", line)
            if match:
                defined.add(match.group(1))
                continue
            match = re.match(r"\s+([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", line)
            if match and match.group(1) not in keywords:
                masters.add(match.group(1))
    return masters - defined


def physical_only(lef_paths):
    # LEF masters without a signal pin, such as tap, fill and decap cells
    cells = set()
    for path in lef_paths:
        text = read_text(path)
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            pins = re.findall(r"^\s*PIN\s+\S+(.*?)^\s*END\s", match.group(2), re.S | re.M)
            if all(re.search(r"USE\s+(POWER|GROUND)", pin) for pin in pins):
                cells.add(match.group(1))
    return cells


# ----------------------------------------------------------------------------
# main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--provided", nargs="*", default=[],
                        help="modules modelled elsewhere")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    needed = netlist_masters(options.netlist) - set(options.provided)
    empty = physical_only(options.lef) & needed
    needed -= empty

    models = {}
    problems = []
    for path in options.liberty:
        text = read_text(path)
        for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in needed or name in models:
                continue
            try:
                models[name] = cell_model(name, group_body(text, match.end() - 1))
            except ValueError as error:
                problems.append("%s: %s" % (name, error))

    for name in sorted(needed - set(models)):
        problems.append("%s: no model" % name)
    if problems:
        for problem in problems:
            print("unknown cell " + problem, file=sys.stderr)
        return 1

    with open(options.out, "w") as out:
        out.write("// zero-delay cell models written by liberty_models.py\n\n")
        for name in sorted(empty):
            out.write("module %s;\nendmodule\n\n" % name)
        for name in sorted(models):
            out.write(models[name] + "\n\n")
    print("models: %d from Liberty, %d physical only" % (len(models), len(empty)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
