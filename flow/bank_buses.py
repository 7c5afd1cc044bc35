# Bank bus trace on the routed core

import os
import sys

import odb

# Bus segments of bank k, each from a register or SRAM pin to a register or SRAM pin
# Each segment is given by its sources and sinks, with {i} the bit. The egress rotator's address
# register is one flat vector, so bank k's bit i is bit 10k + i.
MACRO = "g_bank[{k}].u_bank.u_sram.u_macro"
BANK = "g_bank[{k}].u_bank"
SEGMENTS = {
    "write data": (64, [
        (["u_ingress_rotator.g_bank[{k}].data_q[{i}]/Q"], BANK + ".write_data_q[{i}]/D"),
        ([BANK + ".write_data_q[{i}]/Q"], MACRO + "/A_DIN[{i}]"),
    ]),
    "address": (10, [
        (["u_ingress_rotator.g_bank[{k}].address_q[{i}]/Q", "u_egress_rotator.address_q[{flat}]/Q"],
         BANK + ".address_q[{i}]/D"),
        ([BANK + ".address_q[{i}]/Q"], MACRO + "/A_ADDR[{i}]"),
    ]),
    "read data": (64, [
        ([MACRO + "/A_DOUT[{i}]"], BANK + ".capture_q[{i}]/D"),
        ([BANK + ".capture_q[{i}]/Q"], "u_egress_rotator.g_bank[{k}].input_q[{i}]/D"),
    ]),
}

# Flip-flops, latches, clock gates and SRAMs end a trace
STOP_MASTERS = ("sg13g2_sdf", "sg13g2_df", "sg13g2_dlh", "sg13g2_dll", "sg13g2_slgcp", "RM_IHPSG13")
MAX_DEPTH = 40


# Convert a flattened name to and from the database's form, which escapes its brackets
def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def unescape(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def find_iterm(block, path):
    instance_name, pin_name = path.rsplit("/", 1)
    instance = block.findInst(escape(instance_name))
    if instance is None:
        sys.exit(f"BANK BUSES ERROR: no instance {instance_name}")
    iterm = instance.findITerm(pin_name)
    if iterm is None:
        sys.exit(f"BANK BUSES ERROR: no pin {path}")
    return iterm


# A read-data bit whose SRAM output drives nothing has no capture register: the egress rotator
# writes the connection's new label over bits 40 to 63 of chunk 0, which bank 0 always holds, so
# synthesis removes those registers (run clean-6). Such a bit is left out of the trace and listed.
def unread_bit(block, k, kind, i):
    if kind != "read data":
        return False
    fields = {"k": k, "i": i}
    if block.findInst(escape((BANK + ".capture_q[{i}]").format(**fields))) is not None:
        return False
    pin = find_iterm(block, (MACRO + "/A_DOUT[{i}]").format(**fields))
    net = pin.getNet()
    if net is not None and any(load.getInst().getName() != pin.getInst().getName() for load in net.getITerms()):
        sys.exit(f"BANK BUSES ERROR: bank {k} read data bit {i} has a load but no capture register")
    return True


def is_stop(instance):
    return instance.getMaster().getName().startswith(STOP_MASTERS)


def signal_net(iterm):
    net = iterm.getNet()
    if net is None or net.getSigType() != "SIGNAL":
        return None
    return net


# Collect the nets in the fan-out of a pin up to the next register or SRAM
def forward_nets(iterm):
    nets = set()
    pending = [(signal_net(iterm), 0)]
    while pending:
        net, depth = pending.pop()
        if net is None or net.getName() in nets or depth > MAX_DEPTH:
            continue
        nets.add(net.getName())
        for load in net.getITerms():
            instance = load.getInst()
            if not load.isInputSignal() or is_stop(instance):
                continue
            for output in instance.getITerms():
                if output.isOutputSignal():
                    pending.append((signal_net(output), depth + 1))
    return nets


# Collect the nets in the fan-in of a pin back to the last register or SRAM
def backward_nets(iterm):
    nets = set()
    pending = [(signal_net(iterm), 0)]
    while pending:
        net, depth = pending.pop()
        if net is None or net.getName() in nets or depth > MAX_DEPTH:
            continue
        nets.add(net.getName())
        for driver in net.getITerms():
            instance = driver.getInst()
            if not driver.isOutputSignal() or is_stop(instance):
                continue
            for source in instance.getITerms():
                if source.isInputSignal():
                    pending.append((signal_net(source), depth + 1))
    return nets


def main():
    odb_path, out_dir = sys.argv[1:3]
    database = odb.dbDatabase.create()
    odb.read_db(database, odb_path)
    block = database.getChip().getBlock()
    microns = block.getDbUnitsPerMicron()
    print(f"bank_buses: read {odb_path}")

    # Trace every bit of every bus, and keep the registers and pins that the timing reads
    nets = []
    bits = []
    timing = []
    unread = []
    for k in range(8):
        for kind, (width, segments) in SEGMENTS.items():
            read_bits = [i for i in range(width) if not unread_bit(block, k, kind, i)]
            unread += [(k, kind, i) for i in range(width) if i not in read_bits]
            for number, (sources, sink) in enumerate(segments):
                from_cells = set()
                to_pins = set()
                for i in read_bits:
                    fields = {"k": k, "i": i, "flat": 10 * k + i}
                    from_cells.update(source.format(**fields).rsplit("/", 1)[0] for source in sources)
                    to_pins.add(sink.format(**fields))
                timing.append((k, kind, number, sorted(from_cells), sorted(to_pins)))

            for i in read_bits:
                fields = {"k": k, "i": i, "flat": 10 * k + i}
                route = set()
                for sources, sink in segments:
                    ahead = set()
                    for source in sources:
                        ahead |= forward_nets(find_iterm(block, source.format(**fields)))
                    chain = ahead & backward_nets(find_iterm(block, sink.format(**fields)))
                    if not chain:
                        sys.exit(f"BANK BUSES ERROR: bank {k} {kind} bit {i} has no path to {sink.format(**fields)}")
                    route |= chain

                # Measure the routed wire of every net that carries the bit
                lengths = []
                for name in sorted(route):
                    wire = block.findNet(name).getWire()
                    if wire is None:
                        sys.exit(f"BANK BUSES ERROR: net {unescape(name)} of bank {k} has no routed wire")
                    lengths.append(wire.getLength() / microns)
                    nets.append((k, kind, i, unescape(name), lengths[-1]))
                bits.append((k, kind, i, len(lengths), sum(lengths), max(lengths)))

            routes = [bit[4] for bit in bits if bit[0] == k and bit[1] == kind]
            longest = max(bit[5] for bit in bits if bit[0] == k and bit[1] == kind)
            print(f"bank_buses: bank {k} {kind}: {len(read_bits)} bits, longest route {max(routes):.1f} um, "
                  f"mean {sum(routes) / len(routes):.1f} um, longest net {longest:.1f} um")

    os.makedirs(out_dir, exist_ok=True)
    with open(os.path.join(out_dir, "nets.tsv"), "w") as out:
        out.write("bank\tkind\tbit\tnet\tlength_um\n")
        for k, kind, bit, name, length in nets:
            out.write(f"{k}\t{kind}\t{bit}\t{name}\t{length:.2f}\n")
    with open(os.path.join(out_dir, "bits.tsv"), "w") as out:
        out.write("bank\tkind\tbit\tnets\troute_um\tlongest_net_um\n")
        for k, kind, bit, count, route, longest in bits:
            out.write(f"{k}\t{kind}\t{bit}\t{count}\t{route:.2f}\t{longest:.2f}\n")

    with open(os.path.join(out_dir, "unread.tsv"), "w") as out:
        out.write("bank\tkind\tbit\n")
        for k, kind, bit in unread:
            out.write(f"{k}\t{kind}\t{bit}\n")
    if unread:
        print(f"bank_buses: {len(unread)} read data bits drive nothing and are left out, listed in unread.tsv")

    # List each segment's start registers and end pins for the timing sessions
    with open(os.path.join(out_dir, "segments.tcl"), "w") as out:
        for k, kind, number, from_cells, to_pins in timing:
            out.write(f"lappend segments [list {k} {{{kind}}} {number} "
                      f"{{{' '.join('{' + name + '}' for name in from_cells)}}} "
                      f"{{{' '.join('{' + name + '}' for name in to_pins)}}}]\n")
    print(f"bank_buses: wrote nets.tsv, bits.tsv and segments.tcl in {out_dir}")


main()
