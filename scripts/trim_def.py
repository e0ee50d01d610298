"""Cut the wiring that served lost pins off nets of a patched DEF, and keep the rest of each net's wiring as it was.

trim_def.py PATCHED_RAW PINS OUT --lef FILE...

PINS has one line a pin that a trimmed net still connects: net, layer, and the pin's box in DEF units. A routing
element of such a net is cut when it touches no kept pin and at most one point that another element of the net
still uses, until none is left, so a branch that ran to a lost pin goes back to the point where it left the rest.
An element on a layer above TOP_LAYER, or a via up to one, is never cut: where such a branch climbed above it, its
upper part stays as a stub of the net, so that those layers keep every shape, with the wire that the stub's via
lands on. Every other line is copied
unchanged. The report gives the elements cut on each layer.
"""
import argparse
import collections
import re
import sys


def lef_vias(paths):
    """Routing layers in order, and the routing layers that each via joins."""
    order = []
    types = {}
    vias = {}
    for path in paths:
        with open(path) as f:
            block = None
            for line in f:
                words = line.split()
                if not words:
                    continue
                if block is None and words[0] == "LAYER" and len(words) == 2:
                    block = ("layer", words[1])
                elif block is None and words[0] == "VIA" and len(words) in (2, 3) and words[-1] != ";":
                    block = ("via", words[1])
                    vias[words[1]] = []
                elif block and words[0] == "END" and len(words) == 2 and words[1] == block[1]:
                    block = None
                elif block and block[0] == "layer" and words[0] == "TYPE":
                    types[block[1]] = words[1].rstrip(";")
                    order.append(block[1])
                elif block and block[0] == "via" and words[0] == "LAYER":
                    vias[block[1]].append(words[1].rstrip(";"))
    routing = [layer for layer in order if types.get(layer) == "ROUTING"]
    return routing, {name: [layer for layer in layers if layer in routing] for name, layers in vias.items()}


def def_vias(lines, routing):
    """Routing layers of each via that the DEF defines."""
    vias = {}
    inside = False
    current = None
    for line in lines:
        if re.match(r"VIAS \d+ ;", line):
            inside = True
            continue
        if inside and line.startswith("END VIAS"):
            break
        if not inside:
            continue
        match = re.match(r"\s*- (\S+)", line)
        if match:
            current = match.group(1)
            vias[current] = []
        if current:
            for layer in re.findall(r"\+ RECT (\S+)", line):
                if layer in routing and layer not in vias[current]:
                    vias[current].append(layer)
            match = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", line)
            if match:
                vias[current] = [layer for layer in (match.group(1), match.group(3)) if layer in routing]
    return vias


class Element:
    """One routing element: a path on a layer, a via at a point, or a patch around a point."""

    def __init__(self, text, vias):
        self.text = text
        words = text.split()
        self.layer = words[0]
        self.points = []
        self.via = None
        self.rect = None
        index = 1
        last = None
        while index < len(words):
            word = words[index]
            if word == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                if self.rect is None and words[index - 1] == "RECT":
                    self.rect = [int(value) for value in values]
                else:
                    x = last[0] if values[0] == "*" else int(values[0])
                    y = last[1] if values[1] == "*" else int(values[1])
                    last = (x, y)
                    self.points.append(last)
                index = close + 1
            elif word in vias:
                self.via = vias[word]
                index += 1
            elif word in ("RECT", "MASK", "TAPER", "VIRTUAL") or word.isdigit():
                index += 1
            elif word == "TAPERRULE" or word == "STYLE":
                index += 2
            else:
                raise ValueError(f"unread word {word!r} in routing element: {text}")
        if not self.points:
            raise ValueError(f"routing element without a point: {text}")

    def nodes(self, points_on):
        """The (layer, x, y) points that join this element to others."""
        result = set()
        if self.via:
            x, y = self.points[-1]
            for layer in self.via:
                result.add((layer, x, y))
        if self.rect:
            x, y = self.points[0]
            box = (x + self.rect[0], y + self.rect[1], x + self.rect[2], y + self.rect[3])
            result.add((self.layer, x, y))
            for px, py in points_on.get(self.layer, ()):
                if box[0] <= px <= box[2] and box[1] <= py <= box[3]:
                    result.add((self.layer, px, py))
        if len(self.points) > 1:
            for (x0, y0), (x1, y1) in zip(self.points, self.points[1:]):
                for px, py in points_on.get(self.layer, ()):
                    if min(x0, x1) <= px <= max(x0, x1) and min(y0, y1) <= py <= max(y0, y1) \
                            and (x0 == x1 or y0 == y1):
                        result.add((self.layer, px, py))
        elif not self.via and not self.rect:
            result.add((self.layer, *self.points[0]))
        return result


def trim(routing_text, pins, vias):
    """The routing text of one net less the elements that no kept pin needs, and the cut elements."""
    body = routing_text.strip()
    match = re.match(r"\+ (ROUTED|FIXED|COVER|NOSHIELD) ", body)
    if not match:
        return routing_text, []
    kind = match.group(1)
    texts = [text.strip() for text in re.split(r"\bNEW\b", body[match.end():])]
    elements = [Element(text, vias) for text in texts]

    # Every point of every element, by layer, so that a path also joins what lies along it
    points_on = collections.defaultdict(set)
    for element in elements:
        if element.via:
            for layer in element.via:
                points_on[layer].add(element.points[-1])
        else:
            for point in element.points:
                points_on[element.layer].add(point)
    nodes = [element.nodes(points_on) for element in elements]

    def anchored(index):
        for layer, x, y in nodes[index]:
            for pin_layer, x0, y0, x1, y1 in pins:
                if layer == pin_layer and x0 <= x <= x1 and y0 <= y <= y1:
                    return True
        return False

    alive = set(range(len(elements)))
    fixed = {index for index in alive if anchored(index)}
    changed = True
    while changed:
        changed = False
        users = collections.Counter(node for index in alive for node in nodes[index])
        for index in sorted(alive - fixed):
            shared = sum(1 for node in nodes[index] if users[node] > 1)
            if shared <= 1:
                alive.remove(index)
                changed = True
                break
    kept = [texts[index] for index in sorted(alive)]
    cut = [elements[index] for index in range(len(elements)) if index not in alive]
    if not kept:
        return "", cut
    return f"+ {kind} " + "\n      NEW ".join(kept) + " ", cut


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patched")
    parser.add_argument("pins")
    parser.add_argument("out")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    with open(args.patched) as f:
        lines = f.readlines()
    routing, vias = lef_vias(args.lef)
    vias.update(def_vias(lines, routing))

    pins = collections.defaultdict(list)
    with open(args.pins) as f:
        for line in f:
            words = line.split()
            if not words:
                continue
            if len(words) != 6:
                sys.exit(f"trim_def: unread line in {args.pins}: {line.rstrip()}")
            pins[words[0]].append((words[1], *[int(word) for word in words[2:]]))
    if not pins:
        sys.exit(f"trim_def: no pins in {args.pins}")

    # Net statements of the NETS section, as lines
    start = next((number for number, line in enumerate(lines) if re.match(r"NETS \d+ ;", line)), None)
    end = next((number for number, line in enumerate(lines) if line.startswith("END NETS")), None)
    if start is None or end is None:
        sys.exit(f"trim_def: no NETS section in {args.patched}")
    output = lines[:start + 1]
    cut_layers = collections.Counter()
    found = set()
    index = start + 1
    while index < end:
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        statement = "".join(lines[first:index + 1])
        index += 1
        name = re.match(r"\s*- (\S+)", statement).group(1)
        if name not in pins:
            output.append(statement)
            continue
        found.add(name)
        match = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b", statement)
        if not match:
            output.append(statement)
            continue
        head = statement[:match.start()]
        tail = statement[match.start():].rstrip().removesuffix(";")
        text, cut = trim(tail, pins[name], vias)
        for element in cut:
            for layer in (element.via or [element.layer]):
                cut_layers[layer] += 1
        print(f"trim_def: {name}: {len(cut)} elements cut")
        output.append(head.rstrip() + ("\n      " + text.rstrip() if text else "") + " ;\n")
    output.extend(lines[end:])
    missing = sorted(set(pins) - found)
    if missing:
        sys.exit(f"trim_def: nets not in {args.patched}: {' '.join(missing[:5])}")
    with open(args.out, "w") as f:
        f.writelines(output)
    print("trim_def: elements cut by layer: " + (", ".join(f"{layer} {cut_layers[layer]}" for layer in routing
                                                          if layer in cut_layers) or "none"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
