#!/usr/bin/env python3
# Two-state Verilog models of the standard cells that some netlists use, written from
# the cells' Liberty functions. The kit's own models are built on UDPs, which Verilator
# does not read.
# Run as python3 scripts/liberty_cells.py --out FILE LIBERTY... --netlists NETLIST...

import argparse
import gzip
import re
import sys

MASTER = re.compile(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s", re.M)
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|FILLERxp5)")


class Failure(Exception):
    pass


def masters_of(netlists):
    used = set()
    for path in netlists:
        with open(path) as stream:
            used.update(MASTER.findall(stream.read()))
    return used


# Body of a group that opens at text[start] ('{'), found by counting braces
def group_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        character = text[index]
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
            if depth == 0:
                return index
    raise Failure("unbalanced braces in a Liberty group")


def subgroups(body, kind):
    found = []
    for match in re.finditer(r"\b%s\s*\(([^)]*)\)\s*\{" % kind, body):
        end = group_end(body, match.end() - 1)
        found.append((match.group(1).strip().strip('"'), body[match.end():end]))
    return found


def attribute(body, name):
    match = re.search(r"\b%s\s*:\s*\"?([^\";]*)\"?\s*;" % name, body)
    return match.group(1).strip() if match else None


def read_cells(libraries, wanted):
    cells = {}
    for path in libraries:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            end = group_end(text, match.end() - 1)
            cells[name] = text[match.end():end]
    return cells


# Liberty Boolean expression to Verilog: ! and ' are not, * & and a space are and, + | or
def expression(text):
    tokens = re.findall(r"\w+|[!'*&+|^()]", text)
    output = []
    for token in tokens:
        if token == "!":
            output.append("~")
        elif token in ("*", "&"):
            output.append("&")
        elif token in ("+", "|"):
            output.append("|")
        elif token in ("^", "(", ")"):
            output.append(token)
        elif token == "'":
            raise Failure(f"postfix not in '{text}'")
        elif token in ("0", "1"):
            output.append(f"1'b{token}")
        else:
            if output and (output[-1] not in ("~", "&", "|", "^", "(")):
                output.append("&")
            output.append(token)
    return " ".join(output).replace("~ ", "~")


# Edge and level of an asynchronous control such as "!SETN"
def control(text):
    found = re.fullmatch(r"\(?\s*(!?)\s*(\w+)\s*\)?", text)
    if not found:
        raise Failure(f"control '{text}' is not a single pin")
    inverted, pin = found.groups()
    return (f"negedge {pin}", f"!{pin}") if inverted else (f"posedge {pin}", pin)


def model(name, body):
    pins = []
    for pin_name, pin_body in subgroups(body, "pin"):
        direction = attribute(pin_body, "direction")
        if direction in ("input", "output"):
            pins.append((pin_name, direction, pin_body))
    inputs = [pin for pin, direction, _ in pins if direction == "input"]
    outputs = [(pin, pin_body) for pin, direction, pin_body in pins if direction == "output"]
    lines = [f"module {name} ({', '.join(inputs + [pin for pin, _ in outputs])});"]
    if inputs:
        lines.append(f"  input {', '.join(inputs)};")
    if outputs:
        lines.append(f"  output {', '.join(pin for pin, _ in outputs)};")

    flops = subgroups(body, "ff")
    latches = subgroups(body, "latch")
    gating = attribute(body, "clock_gating_integrated_cell")
    if gating:
        if gating != "latch_posedge_precontrol":
            raise Failure(f"{name}: clock gate style {gating}")
        clock = next(pin for pin, _, pin_body in pins if "clock_gate_clock_pin" in pin_body)
        enables = [pin for pin, _, pin_body in pins
                   if "clock_gate_enable_pin" in pin_body or "clock_gate_test_pin" in pin_body]
        lines.append("  reg IQ;")
        lines.append(f"  always_latch if (!{clock}) IQ = {' | '.join(enables)};")
        for pin, pin_body in outputs:
            lines.append(f"  assign {pin} = {expression(attribute(pin_body, 'state_function'))};")
    elif latches:
        raise Failure(f"{name}: latches are not modelled")
    elif flops:
        if len(flops) > 1:
            raise Failure(f"{name}: more than one ff group")
        (variables, flop) = flops[0]
        state, inverse = [variable.strip() for variable in variables.split(",")]
        events = [f"posedge {attribute(flop, 'clocked_on')}"]
        if "!" in attribute(flop, "clocked_on"):
            raise Failure(f"{name}: falling-edge flop")
        clear = attribute(flop, "clear")
        preset = attribute(flop, "preset")
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        steps = []
        # Clear wins when both are asserted, as clear_preset_var1 L says for every kit cell
        if clear:
            if attribute(flop, "clear_preset_var1") not in (None, "L"):
                raise Failure(f"{name}: clear_preset_var1 is not L")
            edge, level = control(clear)
            events.append(edge)
            steps.append(f"if ({level}) {state} <= 1'b0;")
        if preset:
            edge, level = control(preset)
            events.append(edge)
            steps.append(f"if ({level}) {state} <= 1'b1;")
        steps.append(f"{state} <= {expression(attribute(flop, 'next_state'))};")
        lines.append(f"  always @({' or '.join(events)})")
        lines.append("    " + "\n    else ".join(steps))
        for pin, pin_body in outputs:
            lines.append(f"  assign {pin} = {expression(attribute(pin_body, 'function'))};")
    else:
        for pin, pin_body in outputs:
            function = attribute(pin_body, "function")
            if function is None:
                raise Failure(f"{name}: output {pin} has no function")
            lines.append(f"  assign {pin} = {expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def models(libraries, netlists):
    wanted = masters_of(netlists)
    cells = read_cells(libraries, wanted)
    text = ["// Cell models from Liberty, two-state, zero delay", ""]
    missing = []
    for name in sorted(wanted):
        if name in cells:
            text.append(model(name, cells[name]))
        elif PHYSICAL.match(name):
            text.append(f"module {name};\nendmodule\n")
        else:
            missing.append(name)
    if missing:
        raise Failure(f"no Liberty cell for {', '.join(sorted(missing))}")
    return "\n".join(text), len(wanted)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("libraries", nargs="+")
    parser.add_argument("--netlists", nargs="+", required=True)
    arguments = parser.parse_args()

    text, count = models(arguments.libraries, arguments.netlists)
    with open(arguments.out, "w") as stream:
        stream.write(text)
    print(f"{count} cells modelled in {arguments.out}")


if __name__ == "__main__":
    try:
        main()
    except Failure as error:
        print(f"FAIL liberty_cells: {error}")
        sys.exit(1)
