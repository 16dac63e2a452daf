#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cosim_wrapper.py
# RTL and netlist side by side for co-simulation
# ----------------------------------------------------------------------------

import argparse
import re


def top_ports(rtl_top):
    with open(rtl_top) as handle:
        text = handle.read()
    header = text[text.index("module davao_scu"):text.index(");")]
    ports = []
    for match in re.finditer(r"\b(input|output)\s+logic\s*(\[(\d+):0\])?\s*(\w+)", header):
        width = int(match.group(3)) + 1 if match.group(3) else 1
        ports.append((match.group(1), width, match.group(4)))
    return ports


def names_in(path):
    with open(path) as handle:
        return {line.strip().split("/", 1)[-1] for line in handle if line.strip()}


# A flop of the netlist can carry the name of an RTL wire that the RTL
# assigns from the register (land_txn from landed1_txn), so wires are
# paired as well.
def paired_registers(netlist, rtl_registers, rtl_wires, recoded):
    registers = names_in(rtl_registers)
    names = (registers | names_in(rtl_wires)) - names_in(recoded)
    pairs = {}
    with open(netlist) as handle:
        for line in handle:
            match = re.match(r"\s+DFF\w+\s+\\(\S+)\s+\(", line)
            if not match:
                continue
            cell = match.group(1)
            name = re.match(r"([^\[\$]+)(?:\[(\d+)\])?\$", cell)
            if name and name.group(1) in names:
                pairs.setdefault(name.group(1), []).append((int(name.group(2) or 0), cell))
    return pairs, {name for name in pairs if name not in registers}


# Payload outputs count only while their valid is 1
QUALIFIERS = [
    (r"core(\d)_rdata_(data|last|err|set|way)$", r"rtl_core\1_rdata_valid"),
    (r"core(\d)_snp_(kind|addr|way)$", r"rtl_core\1_snp_valid"),
    (r"axi_ar(id|addr|len|size|burst)$", "rtl_axi_arvalid"),
    (r"axi_aw(id|addr|len|size|burst)$", "rtl_axi_awvalid"),
    (r"axi_w(data|strb|last)$", "rtl_axi_wvalid"),
]


def qualifier(name):
    for pattern, valid in QUALIFIERS:
        if re.match(pattern, name):
            return re.sub(pattern, valid, name)
    return "1'b1"


# ============================================================================
# Wrapper
# ============================================================================

def wrapper(ports, pairs):
    inputs = [port for port in ports if port[0] == "input"]
    outputs = [port for port in ports if port[0] == "output"]
    lines = ["module cosim_top ("]
    declarations = []
    for _, width, name in inputs:
        declarations.append("  input  logic [%d:0] %s" % (width - 1, name))
    for _, width, name in outputs:
        declarations.append("  output logic [%d:0] rtl_%s" % (width - 1, name))
        declarations.append("  output logic [%d:0] gate_%s" % (width - 1, name))
    declarations.append("  output logic [%d:0] output_diff" % (len(outputs) - 1))
    declarations.append("  output logic [%d:0] payload_diff" % (len(outputs) - 1))
    bits = sum(len(bits) for bits in pairs.values())
    declarations.append("  output logic [%d:0] register_diff" % (max(bits, 1) - 1))
    lines.append(",\n".join(declarations))
    lines += [");", ""]

    # Designs
    for module, instance, prefix in (("davao_scu", "u_rtl", "rtl_"), ("davao_scu_netlist", "u_gate", "gate_")):
        lines.append("  %s %s (" % (module, instance))
        connections = ["    .%s (%s%s)" % (name, prefix if direction == "output" else "", name)
                       for direction, _, name in ports]
        lines.append(",\n".join(connections))
        lines += ["  );", ""]

    # Outputs
    for index, (_, _, name) in enumerate(outputs):
        lines.append("  assign output_diff[%d] = rtl_%s != gate_%s;" % (index, name, name))
        lines.append("  assign payload_diff[%d] = output_diff[%d] & %s;" % (index, index, qualifier(name)))
    lines.append("")

    # Registers paired by name
    index = 0
    for name in sorted(pairs):
        width = max(bit for bit, _ in pairs[name]) + 1
        flat = "rtl_" + name.replace(".", "__")
        lines.append("  wire [%d:0] %s = u_rtl.%s;" % (width - 1, flat, name))
        for bit, cell in sorted(pairs[name]):
            lines.append("  assign register_diff[%d] = %s[%d] ^ u_gate.\\%s .q;" % (index, flat, bit, cell))
            index += 1
    if index == 0:
        lines.append("  assign register_diff = 1'b0;")
    lines += ["", "endmodule", ""]
    return "\n".join(lines)


def names_header(ports, pairs, aliases):
    outputs = [name for direction, _, name in ports if direction == "output"]
    registers = ["%s[%d]" % (name, bit) for name in sorted(pairs) for bit, _ in sorted(pairs[name])]
    lines = ["static const char *output_names[] = {"]
    lines += ["  \"%s\"," % name for name in outputs]
    lines += ["};", "", "static const char *register_names[] = {"]
    lines += ["  \"%s\"," % name for name in registers] or ["  \"\","]
    lines += ["};", "", "static const bool register_aliases[] = {"]
    lines += ["  %s," % ("true" if name in aliases else "false")
              for name in sorted(pairs) for _ in pairs[name]] or ["  false,"]
    lines += ["};", ""]
    lines.append("static const int output_count = %d;" % len(outputs))
    lines.append("static const int register_count = %d;" % len(registers))
    lines += ["", "static std::string output_values(int index, const Vcosim_top *top) {", "  switch (index) {"]
    for index, name in enumerate(outputs):
        lines.append("  case %d: return \"rtl \" + hex_value(top->rtl_%s) + \" gate \" + hex_value(top->gate_%s);"
                     % (index, name, name))
    lines += ["  }", "  return \"\";", "}"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl-top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--rtl-registers", required=True)
    parser.add_argument("--rtl-wires", required=True)
    parser.add_argument("--rtl-fsm", required=True)
    parser.add_argument("--wrapper", required=True)
    parser.add_argument("--names", required=True)
    arguments = parser.parse_args()

    ports = top_ports(arguments.rtl_top)
    pairs, aliases = paired_registers(arguments.netlist, arguments.rtl_registers, arguments.rtl_wires,
                                      arguments.rtl_fsm)
    with open(arguments.wrapper, "w") as handle:
        handle.write(wrapper(ports, pairs))
    with open(arguments.names, "w") as handle:
        handle.write(names_header(ports, pairs, aliases))
    print("cosim_wrapper: %d ports, %d registers paired by name (%d bits), %d of them RTL wires"
          % (len(ports), len(pairs), sum(len(bits) for bits in pairs.values()), len(aliases)))


if __name__ == "__main__":
    main()
