#!/usr/bin/env python3
"""Metal-only rejoin of a routed net from one cell pin to a neighbouring one"""

import argparse
import re
import sys


def read_pin_rects(lef_files):
    """M1 rectangles of every output pin, by master and pin"""
    rects = {}
    sizes = {}
    for name in lef_files:
        macro = pin = layer = None
        with open(name) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT" and pin and layer == "M1":
                    x1, y1, x2, y2 = map(float, words[1:5])
                    rects.setdefault((macro, pin), []).append((x1, y1, x2, y2))
    return rects, sizes


def place_rect(rect, size, origin, orient, dbu):
    """A master's rectangle in the die, in database units"""
    x1, y1, x2, y2 = rect
    width, height = size
    if orient in ("FS", "S"):
        y1, y2 = height - y2, height - y1
    if orient in ("FN", "S"):
        x1, x2 = width - x2, width - x1
    ox, oy = origin
    return (ox + round(x1 * dbu), oy + round(y1 * dbu), ox + round(x2 * dbu), oy + round(y2 * dbu))


def main():
    parser = argparse.ArgumentParser(description="Move a routed net's via from one pin to its neighbour.")
    parser.add_argument("def_file")
    parser.add_argument("changes")
    parser.add_argument("out_file")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    # Read the rejoins of the change list
    rejoins = []
    with open(args.changes) as changes:
        for line in changes:
            words = line.split("#")[0].split()
            if words and words[0] == "rejoin":
                if len(words) != 3:
                    sys.exit(f"eco rejoin: cannot read '{line.strip()}'")
                rejoins.append((words[1], words[2]))
    text = open(args.def_file).read()
    print(f"eco rejoin: {len(rejoins)} rejoins on {args.def_file}")
    dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    rects, sizes = read_pin_rects(args.lef)

    # Find the nets section and its statements
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    nets = text[start:end].split("\n    - ")
    head, nets = nets[0], nets[1:]

    def escaped(name):
        return re.sub(r"([/\[\]])", r"\\\1", name)

    def place(inst):
        match = re.search(rf"^    - {re.escape(escaped(inst))} (\S+) \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+) ;",
                          text, re.M)
        if not match:
            sys.exit(f"eco rejoin: no placed cell {inst}")
        return match.group(1), (int(match.group(2)), int(match.group(3))), match.group(4)

    def find_net(inst, pin):
        token = f"( {escaped(inst)} {pin} )"
        found = [index for index, net in enumerate(nets) if token in net.split("+")[0]]
        if len(found) != 1:
            sys.exit(f"eco rejoin: {inst}/{pin} is on {len(found)} nets")
        return found[0], token

    records = []
    for old, new in rejoins:
        old_inst, old_pin = old.rsplit("/", 1)
        new_inst, new_pin = new.rsplit("/", 1)
        old_index, old_token = find_net(old_inst, old_pin)
        new_index, new_token = find_net(new_inst, new_pin)
        routed = nets[old_index]
        if "ROUTED" in nets[new_index]:
            sys.exit(f"eco rejoin: the net of {new} is routed; only an open pin can take the join")

        # Find the via on the old pin, and the new pin's bar on the same M2 track
        master, origin, orient = place(old_inst)
        old_rects = [place_rect(rect, sizes[master], origin, orient, dbu) for rect in rects[(master, old_pin)]]
        vias = [(int(x), int(y)) for x, y in re.findall(r"M1 \( (-?\d+) (-?\d+) \) VIA12", routed)]
        on_pin = [(x, y) for x, y in vias if any(x1 <= x <= x2 and y1 <= y <= y2 for x1, y1, x2, y2 in old_rects)]
        if len(on_pin) != 1:
            sys.exit(f"eco rejoin: {len(on_pin)} vias on {old}")
        old_x, track = on_pin[0]
        master, origin, orient = place(new_inst)
        new_rects = [place_rect(rect, sizes[master], origin, orient, dbu) for rect in rects[(master, new_pin)]]
        bars = [rect for rect in new_rects if rect[1] <= track <= rect[3] and rect[3] - rect[1] > rect[2] - rect[0]]
        if len(bars) != 1:
            sys.exit(f"eco rejoin: {new} has {len(bars)} upright bars on the track at {track}")
        new_x = (bars[0][0] + bars[0][2]) // 2

        # Move the via and the M2 stub that meets it, and drop the M2 patch at the old via
        closed = routed.rstrip().endswith(";")
        statements = re.split(r"\n      (?=\+ ROUTED|NEW )", re.sub(r"\s*;\s*$", "", routed))
        kept = []
        moved = 0
        for statement in statements:
            body = re.sub(r"^(\+ ROUTED|NEW) ", "", statement)
            if re.match(rf"M1 \( {old_x} {track} \) VIA12", body):
                body = f"M1 ( {new_x} {track} ) VIA12"
                moved += 1
            elif re.match(rf"M2 \( {old_x} {track} \) RECT", body):
                continue
            else:
                stub = re.match(rf"M2 \( (-?\d+) {track} \) \( (-?\d+) \* \)(.*)", body)
                if stub and old_x in (int(stub.group(1)), int(stub.group(2))):
                    other = int(stub.group(2)) if int(stub.group(1)) == old_x else int(stub.group(1))
                    low, high = sorted((other, new_x))
                    body = f"M2 ( {low} {track} ) ( {high} * ){stub.group(3)}"
                    moved += 1
            kept.append(body)
        if moved != 2:
            sys.exit(f"eco rejoin: found {moved} of the via and stub of {old}")
        rebuilt = [statements[0]] + [("+ ROUTED " if index == 1 else "NEW ") + body for index, body in enumerate(kept[1:], 1)]
        nets[old_index] = "\n      ".join(rebuilt).replace(old_token, new_token, 1) + (" ;" if closed else "")
        nets[new_index] = nets[new_index].replace(new_token, old_token, 1)
        records.append(f"rejoin {old} -> {new}: via at ({old_x / dbu:.3f}, {track / dbu:.3f}) moved to "
                       f"({new_x / dbu:.3f}, {track / dbu:.3f}) um, M2 stub moved, "
                       f"{nets[old_index].split()[0]} rerouted at its pin alone")

    # Write the changed layout
    text = text[:start] + "\n    - ".join([head] + nets) + text[end:]
    with open(args.out_file, "w") as out:
        out.write(text)
    for record in records:
        print(f"eco rejoin: {record}")
    print(f"eco rejoin: wrote {args.out_file}")


if __name__ == "__main__":
    main()
