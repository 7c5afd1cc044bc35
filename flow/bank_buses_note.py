# Bank bus section of the core floorplan document

import csv
import re
import sys
import textwrap

KINDS = ("write data", "address", "read data")
CORNERS = ("slow", "fast")
TITLE = "Bank buses"

# Register stages of a bank path in the RTL, by core clock edge from the start
STAGES = [
    ["0", "ingress FIFO pop (``pop``, ingress rotator)", "``address_q`` (egress rotator)"],
    ["1", "``input_q`` (ingress rotator)", "``address_q`` at the pins (bank)"],
    ["2", "``data_q`` and ``address_q`` (ingress rotator)", "SRAM read edge"],
    ["3", "``write_data_q`` and ``address_q`` at the pins (bank)", "``capture_q`` at the pins (bank)"],
    ["4", "SRAM write edge", "``input_q`` (egress rotator)"],
    ["5", "", "``output_q`` with the new label (egress rotator)"],
    ["6", "", "egress FIFO write"],
]


def read_tsv(path):
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def fail(message):
    print(f"BANK BUSES ERROR: {message}")
    sys.exit(1)


# Read one latency build: what it simulated and each bank's figures over both line periods
def read_latency(folder):
    try:
        design = open(f"{folder}/design.txt").read().split()
    except OSError:
        fail(f"no latency run in {folder}, run make latency and make latency-netlist first")
    banks = {}
    cells = None
    for period in ("19998", "20002"):
        try:
            text = open(f"{folder}/run_{period}.log").read()
        except OSError:
            fail(f"no latency log for line period {period} ps in {folder}")
        if not re.search(r"^LATENCY PASS", text, re.M):
            fail(f"the latency run in {folder} at {period} ps did not pass")
        cells = re.search(r"^latency: (\d+) cells sent, (\d+) of (\d+) copies delivered", text, re.M).groups()
        for match in re.finditer(r"^bank (\d): writes (\d+) min (\d+) max (\d+) slots (\d+), "
                                 r"reads (\d+) min (\d+) max (\d+) slots (\d+)", text, re.M):
            k, *figures = (int(value) for value in match.groups())
            writes, write_min, write_max, write_slots, reads, read_min, read_max, read_slots = figures
            if k in banks:
                previous = banks[k]
                banks[k] = (previous[0] + writes, min(previous[1], write_min), max(previous[2], write_max),
                            min(previous[3], write_slots), previous[4] + reads, min(previous[5], read_min),
                            max(previous[6], read_max), min(previous[7], read_slots))
            else:
                banks[k] = tuple(figures)
    if sorted(banks) != list(range(8)):
        fail(f"the latency logs in {folder} do not give all eight banks")
    return design, banks, cells


def span(low, high):
    return f"{low}" if low == high else f"{low} to {high}"


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    bus_dir, run, rtl_folder, netlist_folder, document, slow_spef = sys.argv[1:7]
    if "/signoff/" in slow_spef:
        parasitics = "the parasitics that sign-off extracted for the corner"
    else:
        parasitics = "the flow's extraction for the corner (``flow/extract.tcl``)"
    bits = read_tsv(f"{bus_dir}/bits.tsv")
    unread = read_tsv(f"{bus_dir}/unread.tsv")
    slacks = {corner: read_tsv(f"{bus_dir}/slack_{corner}.tsv") for corner in CORNERS}

    # Summarize each bus and each bank
    buses = {}
    for k in range(8):
        for kind in KINDS:
            rows = [row for row in bits if int(row["bank"]) == k and row["kind"] == kind]
            if not rows:
                fail(f"no bits of bank {k} {kind} in {bus_dir}/bits.tsv")
            routes = [float(row["route_um"]) for row in rows]
            longest = max(rows, key=lambda row: float(row["route_um"]))
            bus = {"bits": len(rows), "longest": max(routes), "mean": sum(routes) / len(routes),
                   "longest_bit": int(longest["bit"]), "longest_net": max(float(row["longest_net_um"]) for row in rows)}
            for corner in CORNERS:
                segments = [row for row in slacks[corner] if int(row["bank"]) == k and row["kind"] == kind]
                if len(segments) != 2:
                    fail(f"bank {k} {kind} has {len(segments)} timed segments at the {corner} corner")
                bus[f"setup_{corner}"] = min(float(row["setup_ns"]) for row in segments)
                bus[f"hold_{corner}"] = min(float(row["hold_ns"]) for row in segments)
            buses[k, kind] = bus
    bank_mean = {}
    for k in range(8):
        total = sum(buses[k, kind]["mean"] * buses[k, kind]["bits"] for kind in KINDS)
        bank_mean[k] = total / sum(buses[k, kind]["bits"] for kind in KINDS)
    farthest = max(bank_mean, key=bank_mean.get)
    nearest = min(bank_mean, key=bank_mean.get)
    far_longest = max(KINDS, key=lambda kind: buses[farthest, kind]["longest"])
    far_setup = min((buses[farthest, kind][f"setup_{corner}"], kind, corner) for kind in KINDS for corner in CORNERS)
    far_hold = min((buses[farthest, kind][f"hold_{corner}"], kind, corner) for kind in KINDS for corner in CORNERS)
    all_setup = min(bus[f"setup_{corner}"] for bus in buses.values() for corner in CORNERS)
    all_hold = min(bus[f"hold_{corner}"] for bus in buses.values() for corner in CORNERS)

    longest_bus = max(buses, key=lambda key: buses[key]["longest"])
    if longest_bus[0] == farthest:
        longest_text = ""
    else:
        longest_text = (f"The longest single route, {buses[longest_bus]['longest']:.0f} um, is on the {longest_bus[1]} "
                        f"of bank {longest_bus[0]}, bit {buses[longest_bus]['longest_bit']}.")

    misses = []
    for corner in CORNERS:
        for row in slacks[corner]:
            for check, key in (("setup", "setup"), ("hold", "hold")):
                if float(row[f"{key}_ns"]) < 0:
                    misses.append(f"bank {row['bank']} {row['kind']} {check} at the {corner} corner "
                                  f"({float(row[f'{key}_ns']):+.3f} ns at ``{row[f'{key}_endpoint']}``)")
    if misses:
        count = ("One figure is", "Two figures are", "Three figures are", "Four figures are")[len(misses) - 1] \
            if len(misses) <= 4 else f"Of the figures, {len(misses)} are"
        miss_text = (f"{count} negative: " + ", ".join(misses[:-1]) +
                     (" and " if len(misses) > 1 else "") + misses[-1] + ".")
    else:
        miss_text = "No figure is negative."

    rtl_design, rtl_banks, cells = read_latency(rtl_folder)
    netlist_design, netlist_banks, _ = read_latency(netlist_folder)
    if rtl_design[0] != "rtl" or netlist_design[0] != "netlist":
        fail(f"{rtl_folder} must hold the RTL run and {netlist_folder} the netlist run")
    for name, banks in (("RTL", rtl_banks), ("netlist", netlist_banks)):
        for k, figures in banks.items():
            if figures[2] > 4 or figures[5] != 6 or figures[6] != 6 or figures[3] != 8 or figures[7] != 8:
                fail(f"the {name} run gives bank {k} figures the note cannot state: {figures}")

    for name, banks in (("RTL", rtl_banks), ("netlist", netlist_banks)):
        far_figures = banks[farthest][1:3] + banks[farthest][5:7]
        near_figures = banks[nearest][1:3] + banks[nearest][5:7]
        if far_figures != near_figures:
            fail(f"the {name} run gives bank {farthest} the latency {far_figures} and bank {nearest} {near_figures}")

    bus_rows = []
    for k in range(8):
        for kind in KINDS:
            bus = buses[k, kind]
            bus_rows.append([str(k), kind, f"{bus['longest']:.0f}", f"{bus['mean']:.0f}",
                             f"{bus['longest_net']:.0f}"] +
                            [f"{bus[f'{check}_{corner}']:+.3f}" for corner in CORNERS for check in ("setup", "hold")])
    latency_rows = []
    for k in range(8):
        rtl = rtl_banks[k]
        gates = netlist_banks[k]
        latency_rows.append([str(k), str(rtl[0]), span(rtl[1], rtl[2]), span(gates[1], gates[2]),
                             str(rtl[4]), span(rtl[5], rtl[6]), span(gates[5], gates[6])])

    unread_text = ""
    if unread:
        groups = {}
        for row in unread:
            groups.setdefault((int(row["bank"]), row["kind"]), []).append(int(row["bit"]))
        parts = [f"bank {k}'s {kind} bits {min(found)} to {max(found)}" if len(found) == max(found) - min(found) + 1
                 else f"bank {k}'s {kind} bits {', '.join(str(bit) for bit in sorted(found))}"
                 for (k, kind), found in sorted(groups.items())]
        unread_text = (f"{len(unread)} bits drive nothing and are left out: {'; '.join(parts)}. The egress "
                       "rotator writes the connection's new label over bits 40 to 63 of chunk 0, which bank 0 "
                       "holds, so synthesis removed their capture registers.\n\n")
    far = buses[farthest, far_longest]
    text = f"""{TITLE}
{'-' * len(TITLE)}

.. This section is written by flow/bank_buses_note.py through make core-bank-buses.

This section is the output of ``make core-bank-buses`` on the routed partition of run {run}.
You rewrite it by running that target again on another run's build.

A bank bus joins the SRAM's pins to the two rotators through the bank's registers at the pins
(``rtl/serval_bank.sv``). The write data run from the ingress rotator's output register
(``data_q``) to the bank's ``write_data_q`` and on to ``A_DIN``. The address runs from the address
register of either rotator to the bank's ``address_q`` and on to ``A_ADDR``. The read data run
from ``A_DOUT`` to the bank's ``capture_q`` and on to the egress rotator's input register
(``input_q``).

{unread_text}A bit's route is the routed wire of every net that carries it between those registers and pins,
buffers included, each net counted whole with its branches to scan and antenna cells. An address
bit counts the branches from both rotators. The slack is the worst of the bus's two register
stages in the functional mode, with {parasitics}, each corner timed in a session of
its own: slow (1.08 V, 125 C) and fast (1.32 V, -40 C). Lengths are in um and slack
in ns.

{table(["Bank", "Bus", "Longest", "Mean", "Longest net", "Setup slow", "Hold slow", "Setup fast", "Hold fast"], bus_rows)}

Bank {farthest} has the farthest bus, with a mean route of {bank_mean[farthest]:.0f} um over its
{sum(buses[farthest, kind]['bits'] for kind in KINDS)} bits. Its longest route is
{far['longest']:.0f} um, on {far_longest} bit {far['longest_bit']}. Its worst slack is
{far_setup[0]:+.3f} ns for setup ({far_setup[1]}, {far_setup[2]} corner) and {far_hold[0]:+.3f} ns for
hold ({far_hold[1]}, {far_hold[2]} corner). Bank {nearest} has the nearest, with a mean route of
{bank_mean[nearest]:.0f} um. {longest_text} Over all eight banks the worst slack is {all_setup:+.3f} ns for setup
and {all_hold:+.3f} ns for hold. {miss_text}

Every bank has the same register stages, so its distance from the rotators changes its slack but
not its latency. The stages are generated once for each bank index by the ``g_bank`` loops of
``rtl/serval_core.sv``, ``rtl/serval_ingress_rotator.sv`` and ``rtl/serval_egress_rotator.sv``,
and no stage waits on a condition that depends on the bank. A long bus therefore has to meet one
core cycle in each stage, and the setup slack above shows that every bus does. Edge n is the n-th core clock edge after the
start.

{table(['Edge', 'Write', 'Read'], STAGES)}

The write starts in the cycle that pops the chunk and the read at the edge that loads the
rotator's address register, which gives 4 and 6 cycles. ``make latency`` and ``make
latency-netlist`` measure both in simulation, on the RTL and on the final netlist of run {run}
(``{netlist_design[2].rsplit('/', 1)[-1]}``, MD5 ``{netlist_design[1]}``), whose cells are modelled from the kit's
Liberty. Each port sent {int(cells[0]) // 8}
cells at line rate, unicast with one multicast cell to all eight ports in every eighth cell of
port 0, once with the line clock 100 ppm fast and once 100 ppm slow. Every bank was written from
every ingress port and read to every egress port, so it was used in all eight slots of the
rotator frame. Latencies are in core cycles, least to greatest, and the counts are of both runs.

{table(["Bank", "Writes", "Write RTL", "Write netlist", "Reads", "Read RTL", "Read netlist"], latency_rows)}

The farthest bank, {farthest}, has the same latency as the nearest, {nearest}, in the RTL and in the
netlist.
"""

    # Fill the paragraphs, leaving the title, comments and tables as written
    blocks = []
    for block in text.strip("\n").split("\n\n"):
        if block.startswith(("=", "..", TITLE)):
            blocks.append(block)
        else:
            blocks.append(textwrap.fill(" ".join(block.split()), width=100, break_long_words=False,
                                        break_on_hyphens=False))
    text = "\n\n".join(blocks) + "\n"

    # Replace the section, or add it after the macro placement
    with open(document) as handle:
        content = handle.read()
    heading = re.compile(rf"^{TITLE}\n-+\n", re.M)
    next_heading = re.compile(r"^\S[^\n]*\n-{3,}\n", re.M)
    found = heading.search(content)
    if found:
        following = next_heading.search(content, found.end())
        end = following.start() if following else len(content)
    else:
        following = re.search(r"^Keep-outs\n-+\n", content, re.M)
        if not following:
            fail(f"{document} has neither a {TITLE} nor a Keep-outs section")
        found = following
        end = following.start()
    content = content[:found.start()] + text + ("\n" if end < len(content) else "") + content[end:]
    with open(document, "w") as handle:
        handle.write(content)
    print(f"bank_buses: farthest bank {farthest} (mean route {bank_mean[farthest]:.0f} um, worst setup "
          f"{far_setup[0]:+.3f} ns, hold {far_hold[0]:+.3f} ns), nearest bank {nearest} "
          f"({bank_mean[nearest]:.0f} um)")
    print(f"bank_buses: wrote the {TITLE} section of {document}")


main()
