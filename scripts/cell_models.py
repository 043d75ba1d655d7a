#!/usr/bin/env python3
"""Verilog models of standard cells from their Liberty functions, and port stubs from LEF."""

import argparse
import gzip
import re
import sys


class ModelError(Exception):
    pass


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


# Liberty reader

def liberty_groups(text):
    """Yield (kind, name, attributes, children) trees of the cell groups in a library."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    token = re.compile(r'"[^"]*"|[{};]|[^{};"]+')
    stack = [("library", "", {}, [])]
    statement = ""
    for match in token.finditer(text):
        piece = match.group(0)
        if piece == "{":
            head = re.match(r"\s*([A-Za-z_][\w]*)\s*\((.*)\)\s*$", statement, re.S)
            kind, name = (head.group(1), head.group(2).strip().strip('"')) if head else (statement.strip(), "")
            group = (kind, name, {}, [])
            stack[-1][3].append(group)
            stack.append(group)
            statement = ""
        elif piece == "}":
            if len(stack) == 1:
                raise ModelError("unbalanced braces in Liberty")
            stack.pop()
            statement = ""
        elif piece == ";":
            attribute = re.match(r"\s*([A-Za-z_][\w]*)\s*:\s*(.*?)\s*$", statement, re.S)
            if attribute:
                stack[-1][2][attribute.group(1)] = attribute.group(2).strip('"')
            statement = ""
        else:
            statement += piece
    library = stack[0][3]
    for group in library:
        if group[0] == "library":
            yield from (child for child in group[3] if child[0] == "cell")


# Liberty boolean functions to Verilog

def translate(function, names):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]|\S", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take(expected=None):
        nonlocal position
        piece = peek()
        if piece is None or (expected and piece != expected):
            raise ModelError(f"cannot read function '{function}'")
        position += 1
        return piece

    def primary():
        piece = peek()
        if piece == "!":
            take()
            result = f"~{primary()}"
        elif piece == "(":
            take()
            result = f"({disjunction()})"
            take(")")
        elif piece in ("0", "1"):
            take()
            result = f"1'b{piece}"
        elif piece and re.match(r"[A-Za-z_]", piece):
            if piece not in names:
                raise ModelError(f"unknown name {piece} in '{function}'")
            take()
            result = names[piece]
        else:
            raise ModelError(f"cannot read function '{function}'")
        while peek() == "'":
            take()
            result = f"~{result}"
        return result

    def conjunction():
        terms = [primary()]
        while peek() in ("*", "&") or (peek() and (peek() in ("!", "(") or re.match(r"[A-Za-z_01]", peek()))):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return " & ".join(terms)

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        return " ^ ".join(f"({term})" for term in terms) if len(terms) > 1 else terms[0]

    def disjunction():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return " | ".join(f"({term})" for term in terms) if len(terms) > 1 else terms[0]

    result = disjunction()
    if peek() is not None:
        raise ModelError(f"cannot read function '{function}'")
    return result


def edge_of(clock, names):
    clock = clock.replace(" ", "")
    if clock.startswith("!") and clock[1:] in names:
        return f"negedge {clock[1:]}"
    if clock in names:
        return f"posedge {clock}"
    raise ModelError(f"unsupported clock '{clock}'")


def cell_model(cell, clock_to_q):
    _, name, attributes, children = cell
    pins = {child[1]: child[2] for child in children if child[0] == "pin"}
    inputs = [pin for pin, pin_attributes in pins.items() if pin_attributes.get("direction") == "input"]
    outputs = [pin for pin, pin_attributes in pins.items() if pin_attributes.get("direction") == "output"]
    names = {pin: pin for pin in inputs}
    body = []

    # Storage
    for kind, state_names, group_attributes, _ in children:
        if kind not in ("ff", "latch"):
            continue
        if "clear" in group_attributes or "preset" in group_attributes:
            raise ModelError("asynchronous clear or preset")
        state, state_bar = [part.strip() for part in state_names.split(",")]
        names[state] = state
        names[state_bar] = f"~{state}"
        body.append(f"  reg {state};")
        if kind == "ff":
            edge = edge_of(group_attributes["clocked_on"], names)
            next_state = translate(group_attributes["next_state"], names)
            delay = f"#{clock_to_q} " if float(clock_to_q) else ""
            body.append(f"  always @({edge}) {state} <= {delay}{next_state};")
        else:
            enable = translate(group_attributes["enable"], names)
            data = translate(group_attributes["data_in"], names)
            body.append(f"  always @* if ({enable}) {state} = {data};")

    # Integrated clock gate: the enable latch is open while the clock is low
    gating = attributes.get("clock_gating_integrated_cell", "")
    if gating:
        if not gating.startswith("latch_posedge"):
            raise ModelError(f"clock gate style {gating}")
        enables = [pin for pin in inputs if pins[pin].get("clock_gate_enable_pin") == "true"
                   or pins[pin].get("clock_gate_test_pin") == "true"]
        clocks = [pin for pin in inputs if pins[pin].get("clock_gate_clock_pin") == "true"]
        if len(clocks) != 1 or not enables:
            raise ModelError("clock gate pins")
        body.append("  reg IQ;")
        body.append(f"  always @* if (!{clocks[0]}) IQ = {' | '.join(enables)};")
        names["IQ"] = "IQ"

    for pin in outputs:
        function = pins[pin].get("function") or pins[pin].get("state_function")
        if function is None:
            raise ModelError(f"output {pin} has no function")
        body.append(f"  assign {pin} = {translate(function, names)};")

    if any(kind == "statetable" for kind, *_ in children) and not gating:
        raise ModelError("state table")
    ports = ", ".join([f"output {pin}" for pin in outputs] + [f"input {pin}" for pin in inputs])
    return [f"module {name} ({ports});"] + body + ["endmodule", ""]


# LEF stubs for masters without Liberty: physical cells and the fake macros

def lef_masters(text):
    masters = {}
    current = None
    pin = None
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            current = words[1]
            masters[current] = {}
        elif current and words[0] == "END" and len(words) > 1 and words[1] == current:
            current = None
        elif current and words[0] == "PIN":
            pin = words[1]
            masters[current][pin] = {"direction": "input", "use": "signal"}
        elif current and pin and words[0] == "DIRECTION":
            masters[current][pin]["direction"] = words[1].lower()
        elif current and pin and words[0] == "USE":
            masters[current][pin]["use"] = words[1].lower()
        elif current and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
    return masters


def stub_model(name, pins):
    buses = {}
    for pin, pin_attributes in pins.items():
        if pin_attributes["use"] in ("power", "ground"):
            continue
        match = re.match(r"(.+)\[(\d+)\]$", pin)
        base, index = (match.group(1), int(match.group(2))) if match else (pin, None)
        entry = buses.setdefault(base, {"direction": pin_attributes["direction"], "indices": []})
        if index is not None:
            entry["indices"].append(index)
    ports = []
    for base, entry in buses.items():
        width = f"[{max(entry['indices'])}:{min(entry['indices'])}] " if entry["indices"] else ""
        ports.append(f"{entry['direction']} {width}{base}")
    return [f"module {name} ({', '.join(ports)});", "endmodule", ""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", nargs="*", default=[])
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--cells", nargs="*", help="only these masters")
    parser.add_argument("--clock-to-q", default="0.01", help="flop delay in ns, keeps zero-delay clock trees race free; 0 leaves it out")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    lines = ["`timescale 1ns/1ps", ""]
    modelled = {}
    skipped = []
    for path in arguments.liberty:
        for cell in liberty_groups(read_text(path)):
            name = cell[1]
            if name in modelled or (arguments.cells and name not in arguments.cells):
                continue
            try:
                model = cell_model(cell, arguments.clock_to_q)
            except (ModelError, KeyError) as error:
                skipped.append(f"{name} ({error})")
                continue
            modelled[name] = True
            lines += model
    for path in arguments.lef:
        for name, pins in lef_masters(read_text(path)).items():
            if name in modelled or (arguments.cells and name not in arguments.cells):
                continue
            modelled[name] = True
            lines += stub_model(name, pins)

    if arguments.cells:
        missing = sorted(set(arguments.cells) - set(modelled))
        if missing:
            sys.exit(f"cell_models: no model for {' '.join(missing)}")
    if not modelled:
        sys.exit("cell_models: no cells read")
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines))
    print(f"cell_models: {len(modelled)} models, {len(skipped)} cells left out")
    for entry in skipped:
        print(f"  left out {entry}")


if __name__ == "__main__":
    main()
