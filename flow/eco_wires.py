#!/usr/bin/env python3
# Held wires for the routing patch
"""Hold the routed nets of a DEF as special wiring, and splice routed nets back.

hold PATCHED HELD NETS_FILE [CHANGED_CELLS]
    Writes HELD, where every net that has routing becomes a special net made of the same
    rectangles and vias, so that the router treats it as fixed and routes only the rest. A net
    with a Metal1 or Metal2 shape or a Via1 over one of the CHANGED_CELLS outlines is left to
    route too. NETS_FILE receives the names of the nets left to route.
splice PATCHED ROUTED OUT
    Writes OUT, which is PATCHED with the routing of each net that PATCHED leaves unrouted
    taken from ROUTED.
"""

import re
import sys

WIDTH = {"Metal1": 160, "Metal2": 200, "Metal3": 200, "Metal4": 200, "Metal5": 200, "TopMetal1": 1640, "TopMetal2": 2000}
ROUTING_KEYS = {"ROUTED", "FIXED", "COVER"}


def fail(message):
    print(f"eco_wires: {message}")
    sys.exit(1)


def read_sections(path):
    with open(path) as handle:
        lines = handle.readlines()
    start = end = None
    for index, line in enumerate(lines):
        if re.match(r"^NETS \d+ ;", line):
            start = index
        elif line.startswith("END NETS"):
            end = index
    if start is None or end is None:
        fail(f"no NETS section in {path}")
    return lines, start, end


def net_entries(lines, start, end):
    entries = []
    current = []
    for line in lines[start + 1:end]:
        if not current and not line.strip():
            continue
        current.append(line)
        if line.rstrip().endswith(";"):
            entries.append("".join(current))
            current = []
    if current:
        fail("unterminated net entry")
    return entries


def tokens_of(entry):
    return entry.replace("(", " ( ").replace(")", " ) ").split()


def unrouted_entry(entry):
    """Return a net entry without its routing."""
    name, keep, routing = split_entry(tokens_of(entry))
    return "    - " + " ".join([name] + keep) + " ;\n"


def split_entry(tokens):
    """Return the name, the connection and attribute tokens, and the routing tokens."""
    if tokens[0] != "-" or tokens[-1] != ";":
        fail(f"unexpected net entry {' '.join(tokens[:4])}")
    name = tokens[1]
    rest = tokens[2:-1]
    keep = []
    routing = []
    index = 0
    while index < len(rest):
        if rest[index] == "+" and index + 1 < len(rest) and rest[index + 1] in ROUTING_KEYS:
            index += 2
            while index < len(rest) and rest[index] != "+":
                routing.append(rest[index])
                index += 1
        else:
            keep.append(rest[index])
            index += 1
    return name, keep, routing


def point_of(tokens, index, last):
    """Read '( x y [ext] )' at index, with '*' for the last point's value."""
    if tokens[index] != "(":
        fail(f"expected a point at {' '.join(tokens[index:index + 5])}")
    close = tokens.index(")", index)
    values = tokens[index + 1:close]
    if len(values) not in (2, 3):
        fail(f"unexpected point {' '.join(values)}")
    x = last[0] if values[0] == "*" else int(values[0])
    y = last[1] if values[1] == "*" else int(values[1])
    ext = int(values[2]) if len(values) == 3 else None
    return (x, y, ext), close + 1


def other_layer(via, layer):
    """Return the layer that a path continues on after a via."""
    found = re.match(r"^(Top)?Via(\d)", via)
    if not found:
        fail(f"unknown via {via}")
    number = int(found.group(2))
    bottom, top = (f"Metal{number}", f"Metal{number + 1}") if not found.group(1) else \
        (("Metal5", "TopMetal1") if number == 1 else ("TopMetal1", "TopMetal2"))
    if layer == bottom:
        return top
    if layer == top:
        return bottom
    fail(f"via {via} on {layer}")


def shapes_of(routing):
    """Turn regular wiring into rectangles and vias in DEF units."""
    rects = []
    vias = []
    statements = []
    current = []
    for token in routing:
        if token == "NEW":
            statements.append(current)
            current = []
        else:
            current.append(token)
    statements.append(current)
    for statement in statements:
        if not statement:
            continue
        layer = statement[0]
        if layer not in WIDTH:
            fail(f"unknown routing layer {layer}")
        half = WIDTH[layer] // 2
        index = 1
        last = None
        while index < len(statement):
            token = statement[index]
            if token == "(":
                point, index = point_of(statement, index, last)
                if last is not None:
                    (x1, y1, e1), (x2, y2, e2) = last, point
                    e1 = half if e1 is None else e1
                    e2 = half if e2 is None else e2
                    if y1 == y2:
                        (left, e_left), (right, e_right) = sorted([(x1, e1), (x2, e2)])
                        rects.append((layer, left - e_left, y1 - half, right + e_right, y1 + half))
                    elif x1 == x2:
                        (bottom, e_bottom), (top, e_top) = sorted([(y1, e1), (y2, e2)])
                        rects.append((layer, x1 - half, bottom - e_bottom, x1 + half, top + e_top))
                    else:
                        fail(f"non-orthogonal segment on {layer}")
                last = point
            elif token == "RECT":
                if last is None or statement[index + 1] != "(" or statement[index + 6] != ")":
                    fail("a RECT without a point before it")
                dx1, dy1, dx2, dy2 = (int(value) for value in statement[index + 2:index + 6])
                rects.append((layer, last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2))
                index += 7
            elif token in ("TAPER", "VIRTUAL", "MASK", "STYLE", "TAPERRULE"):
                fail(f"unsupported wiring keyword {token}")
            else:
                if last is None:
                    fail(f"a via {token} without a point")
                vias.append((layer, last[0], last[1], token))
                layer = other_layer(token, layer)
                half = WIDTH[layer] // 2
                last = (last[0], last[1], None)
                index += 1
    return rects, vias


def crossing(rects, vias, boxes, margin=400):
    """Tell whether a net has a Metal1 or Metal2 shape, or a Via1, over a changed cell."""
    for layer, x1, y1, x2, y2 in rects:
        if layer not in ("Metal1", "Metal2"):
            continue
        for bucket in buckets_of(x1, y1, x2, y2):
            for bx1, by1, bx2, by2 in boxes.get(bucket, ()):
                if x1 < bx2 + margin and x2 > bx1 - margin and y1 < by2 + margin and y2 > by1 - margin:
                    return True
    for layer, x, y, via in vias:
        if not via.startswith("Via1"):
            continue
        for bx1, by1, bx2, by2 in boxes.get((x // BUCKET, y // BUCKET), ()):
            if bx1 - margin < x < bx2 + margin and by1 - margin < y < by2 + margin:
                return True
    return False


BUCKET = 20000


def buckets_of(x1, y1, x2, y2):
    return [(bx, by) for bx in range(x1 // BUCKET, x2 // BUCKET + 1) for by in range(y1 // BUCKET, y2 // BUCKET + 1)]


def hold(patched, held, nets_file, changed_file=None):
    boxes = {}
    if changed_file:
        with open(changed_file) as handle:
            for line in handle:
                box = tuple(int(value) for value in line.split())
                for bucket in buckets_of(box[0] - 400, box[1] - 400, box[2] + 400, box[3] + 400):
                    boxes.setdefault(bucket, []).append(box)
    released = 0
    lines, start, end = read_sections(patched)
    specials = []
    regular = []
    unrouted = []
    for entry in net_entries(lines, start, end):
        name, keep, routing = split_entry(tokens_of(entry))
        if not routing:
            regular.append(entry)
            if keep.count("(") > 1:
                unrouted.append(name)
            continue
        rects, vias = shapes_of(routing)
        if boxes and crossing(rects, vias, boxes):
            regular.append(unrouted_entry(entry))
            unrouted.append(name)
            released += 1
            continue
        text = ["    - " + " ".join([name] + keep)]
        for number, (layer, x, y, via) in enumerate(vias):
            text.append(f"      {'+ ROUTED' if number == 0 else 'NEW'} {layer} 0 ( {x} {y} ) {via}")
        for layer, x1, y1, x2, y2 in rects:
            text.append(f"      + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )")
        specials.append("\n".join(text) + " ;\n")
    out = []
    special_start = special_end = None
    for index, line in enumerate(lines):
        if re.match(r"^SPECIALNETS \d+ ;", line):
            special_start = index
        elif line.startswith("END SPECIALNETS"):
            special_end = index
    if special_start is None or special_end is None:
        fail(f"no SPECIALNETS section in {patched}")
    count = int(lines[special_start].split()[1])
    out.extend(lines[:special_start])
    out.append(f"SPECIALNETS {count + len(specials)} ;\n")
    out.extend(lines[special_start + 1:special_end])
    out.extend(specials)
    out.extend(lines[special_end:start])
    out.append(f"NETS {len(regular)} ;\n")
    out.extend(regular)
    out.extend(lines[end:])
    with open(held, "w") as handle:
        handle.writelines(out)
    with open(nets_file, "w") as handle:
        handle.write("\n".join(unrouted) + "\n")
    print(f"eco_wires: {len(specials)} nets held as special wiring, {len(unrouted)} nets left to route, "
          f"{released} of them released over changed cells")


def splice(patched, routed, out_file):
    lines, start, end = read_sections(routed)
    routed_entries = {}
    for entry in net_entries(lines, start, end):
        name, keep, routing = split_entry(tokens_of(entry))
        routed_entries[name] = (entry, bool(routing))
    lines, start, end = read_sections(patched)
    out = lines[:start + 1]
    spliced = 0
    missing = []
    for entry in net_entries(lines, start, end):
        name, keep, routing = split_entry(tokens_of(entry))
        if routing or keep.count("(") < 2:
            out.append(entry)
            continue
        if name not in routed_entries or not routed_entries[name][1]:
            missing.append(name)
            out.append(entry)
            continue
        out.append(routed_entries[name][0])
        spliced += 1
    out.extend(lines[end:])
    with open(out_file, "w") as handle:
        handle.writelines(out)
    print(f"eco_wires: routing of {spliced} nets spliced in, {len(missing)} left unrouted")
    if missing:
        print(f"eco_wires: unrouted {' '.join(missing[:20])}")
        sys.exit(1)


if __name__ == "__main__":
    if len(sys.argv) in (5, 6) and sys.argv[1] == "hold":
        hold(*sys.argv[2:])
    elif len(sys.argv) == 5 and sys.argv[1] == "splice":
        splice(*sys.argv[2:])
    else:
        fail("usage: eco_wires.py hold PATCHED HELD NETS_FILE | splice PATCHED ROUTED OUT")
