#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cell_models.py
# Two-state Verilog models of netlist cells from Liberty
# ----------------------------------------------------------------------------

import argparse
import gzip
import re
import sys


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def group_body(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[text.index("{", start) + 1:index]
    raise ValueError("unbalanced group")


def attribute(body, name):
    match = re.search(r"\b%s\s*:\s*\"?([^\";]*)\"?\s*;" % name, body)
    return match.group(1).strip() if match else None


def expression(liberty):
    text = liberty.replace("!", "~").replace("+", "|").replace("*", "&")
    text = re.sub(r"\)\s*\(", ") & (", text)
    text = re.sub(r"([A-Za-z0-9_\)])\s+(?=[A-Za-z0-9_~\(])", r"\1 & ", text)
    return text


def cell_groups(text, wanted):
    cells = {}
    for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", text):
        if match.group(1) in wanted and match.group(1) not in cells:
            cells[match.group(1)] = group_body(text, match.end())
    return cells


def pins(body):
    result = []
    for match in re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", body):
        pin_body = group_body(body, match.end())
        result.append((match.group(1), attribute(pin_body, "direction"),
                       attribute(pin_body, "function"), attribute(pin_body, "state_function")))
    return result


# ============================================================================
# Models
# ============================================================================

def flop_model(name, body, ports):
    match = re.search(r"\bff\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)", body)
    state, state_n = match.group(1), match.group(2)
    ff_body = group_body(body, match.end())
    clock = attribute(ff_body, "clocked_on")
    next_state = attribute(ff_body, "next_state")
    clear = attribute(ff_body, "clear")
    preset = attribute(ff_body, "preset")
    both = attribute(ff_body, "clear_preset_var1")

    # The register holds the true value of the flop (D, not !D), so a design
    # started at zero holds the same values as the RTL started at zero.
    inverted = next_state.startswith("!")
    stored = next_state[1:].strip("() ") if inverted else next_state
    lines = ["  reg q;", ""]
    events = ["posedge %s" % clock]
    for control in (clear, preset):
        if control:
            events.append(("negedge %s" if control.startswith("!") else "posedge %s") % control.lstrip("!"))
    lines.append("  always @(%s) begin" % " or ".join(events))
    branch = "if"
    if clear and preset:
        value = {"L": "1'b0", "H": "1'b1"}[both]
        value = value if not inverted else ("1'b1" if value == "1'b0" else "1'b0")
        lines.append("    if ((%s) && (%s)) q <= %s;" % (expression(clear), expression(preset), value))
        branch = "else if"
    if clear:
        lines.append("    %s (%s) q <= 1'b%d;" % (branch, expression(clear), 1 if inverted else 0))
        branch = "else if"
    if preset:
        lines.append("    %s (%s) q <= 1'b%d;" % (branch, expression(preset), 0 if inverted else 1))
        branch = "else if"
    lines.append("    %sq <= %s;" % ("else " if branch != "if" else "", expression(stored)))
    lines.append("  end")
    lines.append("")
    true_value, false_value = ("~q", "q") if inverted else ("q", "~q")
    for pin, direction, function, _ in ports:
        if direction == "output":
            function = function.replace(state_n, "(%s)" % false_value).replace(state, "(%s)" % true_value)
            lines.append("  assign %s = %s;" % (pin, expression(function)))
    return lines


def gate_model(name, body, ports):
    # latch_posedge_precontrol: the enable passes while CLK is low
    if "latch_posedge_precontrol" in body:
        clock = next(pin for pin, direction, _, _ in ports if direction == "input" and pin.startswith("CLK"))
        enables = [pin for pin, direction, _, _ in ports if direction == "input" and pin != clock]
        lines = ["  reg enable_latch;", ""]
        lines.append("  always @(*) if (!%s) enable_latch = %s;" % (clock, " | ".join(enables)))
        lines.append("")
        for pin, direction, _, state_function in ports:
            if direction == "output":
                lines.append("  assign %s = %s & enable_latch;" % (pin, clock))
        return lines
    lines = []
    for pin, direction, function, _ in ports:
        if direction == "output":
            lines.append("  assign %s = %s;" % (pin, expression(function)))
    return lines


def model(name, body):
    ports = [port for port in pins(body) if port[1] in ("input", "output")]
    if re.search(r"\bff\s*\(", body):
        lines = flop_model(name, body, ports)
    elif "clock_gating_integrated_cell" in body:
        lines = gate_model(name, body, ports)
    elif re.search(r"\b(latch|statetable)\s*\(", body):
        sys.exit("cell_models: %s has a latch or state table that is not modelled" % name)
    else:
        lines = gate_model(name, body, ports)
    header = ["module %s (" % name]
    header.append(",\n".join("  %s %s" % (direction, pin) for pin, direction, _, _ in ports))
    header.append(");")
    header.append("")
    return "\n".join(header + lines + ["", "endmodule", ""])


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--skip", nargs="*", default=[])
    parser.add_argument("liberty", nargs="+")
    arguments = parser.parse_args()

    netlist = read_text(arguments.netlist)
    used = set(re.findall(r"^\s+([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+)\s", netlist, re.M))
    used -= set(arguments.skip)

    models = {}
    for path in arguments.liberty:
        for name, body in cell_groups(read_text(path), used - set(models)).items():
            models[name] = model(name, body)
    missing = sorted(used - set(models))
    if missing:
        sys.exit("cell_models: no Liberty cell for %s" % " ".join(missing))

    with open(arguments.output, "w") as handle:
        handle.write("// Generated by cell_models.py from Liberty\n\n")
        for name in sorted(models):
            handle.write(models[name] + "\n")
    print("cell_models: %d cells" % len(models))


if __name__ == "__main__":
    main()
