# Latency probes for a serval_core netlist

import re
import sys

# Probe points: the SRAM macros' pins and the registers named after their RTL signals
# Synthesis names each flip-flop after the net its output drives. Three registers therefore take
# the name of the port they feed: the egress rotator's address_valid_q is g_bank[k].u_bank.read_valid,
# and its output_valid_q is g_tx[q].u_fifo.write_en.
MACRO = "g_bank[{k}].u_bank.u_sram.u_macro"
POP_GATE = "u_ingress_rotator.g_port[{p}].u_input_gate.u_cell"
INGRESS_WRITE = "u_queue.g_port[{p}].u_ingress.write_q"
INGRESS_DATA = "u_ingress_rotator.g_port[{p}].input_q[{i}]"
READ_VALID = "g_bank[{k}].u_bank.read_valid"
READ_ADDRESS = "u_egress_rotator.address_q[{i}]"
EGRESS_WRITE = "g_tx[{q}].u_fifo.write_en"
EGRESS_DATA = "u_egress_rotator.g_output[{q}].output_q[{i}]"


def main():
    netlist_path, out_path = sys.argv[1:3]

    # Collect the instances of the netlist
    masters = {}
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
    with open(netlist_path) as netlist:
        for line in netlist:
            match = instance.match(line)
            if match:
                masters[match.group(2).lstrip("\\")] = match.group(1)
    print(f"latency: {len(masters)} instances in {netlist_path}")

    missing = []

    def pin(name, pin_name, kinds):
        master = masters.get(name)
        if master is None or not any(master.startswith(kind) for kind in kinds):
            missing.append(f"{name} ({master or 'absent'})")
        return f"dut.\\{name} .{pin_name}"

    def register(name):
        return pin(name, "Q", ("sg13g2_sdf", "sg13g2_df"))

    lines = ["// Latency probes on the netlist, written by tests/latency/netlist_probes.py", ""]
    for k in range(8):
        macro = MACRO.format(k=k)
        men = pin(macro, "A_MEN", ("RM_IHPSG13_1P_1024x64",))
        wen = pin(macro, "A_WEN", ("RM_IHPSG13_1P_1024x64",))
        lines.append(f"assign sram_write[{k}] = {men} & {wen};")
        lines.append(f"assign sram_address[{k}] = {pin(macro, 'A_ADDR', ('RM_IHPSG13_1P_1024x64',))};")
        lines.append(f"assign sram_data[{k}] = {pin(macro, 'A_DIN', ('RM_IHPSG13_1P_1024x64',))};")
        lines.append(f"assign read_valid[{k}] = {register(READ_VALID.format(k=k))};")
        bits = [register(READ_ADDRESS.format(i=10 * k + i)) for i in reversed(range(10))]
        lines.append(f"assign read_address[{k}] = {{{', '.join(bits)}}};")
    for p in range(8):
        lines.append(f"assign pop[{p}] = {pin(POP_GATE.format(p=p), 'GATE', ('sg13g2_slgcp',))};")
        lines.append(f"assign ingress_write[{p}] = {register(INGRESS_WRITE.format(p=p))};")
        bits = [register(INGRESS_DATA.format(p=p, i=i)) for i in reversed(range(64))]
        lines.append(f"assign ingress_data[{p}] = {{{', '.join(bits)}}};")
        lines.append(f"assign egress_write[{p}] = {register(EGRESS_WRITE.format(q=p))};")
        bits = [register(EGRESS_DATA.format(q=p, i=i)) for i in reversed(range(64))]
        lines.append(f"assign egress_data[{p}] = {{{', '.join(bits)}}};")

    if missing:
        for name in missing[:20]:
            print(f"latency: no probe point {name}")
        print(f"LATENCY FAIL: {len(missing)} probe points missing from {netlist_path}")
        sys.exit(1)

    with open(out_path, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"latency: wrote {out_path}")


if __name__ == "__main__":
    main()
