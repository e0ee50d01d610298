"""Compare a metal-only ECO's final DEF with the frozen level's DEF.

compare_def.py START FINAL NET_LIST TOP_LAYER --lef FILE... [--cut CUT_LIST]

Fails where an instance, a pin or a special net differs at all, where a net outside NET_LIST differs in its pins or
wiring, or where any net's wiring on a layer above TOP_LAYER differs. A net of CUT_LIST, which lost pins, may have
lost wiring above TOP_LAYER, the branches that served those pins, but has none that is new there. The report gives
the elements lost on each layer. Both DEFs must come from the same writer, so
that equal wiring is written as equal text.
"""
import argparse
import collections
import re
import sys


def read_sections(path):
    """Statements of each top-level DEF section, by name, as whitespace-normalised text."""
    result = {}
    section = None
    current = None
    with open(path) as f:
        for line in f:
            if section is None:
                match = re.match(r"(VIAS|COMPONENTS|PINS|SPECIALNETS|NETS) \d+ ;", line)
                if match:
                    section = match.group(1)
                    result[section] = {}
                continue
            if current is None:
                if line.startswith("END " + section):
                    section = None
                    continue
                match = re.match(r"\s*- (\S+)", line)
                if not match:
                    raise ValueError(f"{path}: unexpected line in {section}: {line.rstrip()}")
                current = match.group(1)
                if current in result[section]:
                    raise ValueError(f"{path}: {current} twice in {section}")
                result[section][current] = []
            result[section][current].extend(line.split())
            if line.rstrip().endswith(";"):
                result[section][current] = " ".join(result[section][current])
                current = None
    for name in ("COMPONENTS", "NETS"):
        if name not in result:
            raise ValueError(f"{path}: no {name} section")
    return result


def lef_layers(paths):
    """Routing and cut layers in order, and the layers of each via."""
    order = []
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
                    vias[words[1]] = set()
                elif block and words[0] == "END" and len(words) == 2 and words[1] == block[1]:
                    block = None
                elif block and block[0] == "layer" and words[0] == "TYPE" and words[1] in ("ROUTING", "CUT"):
                    order.append(block[1])
                elif block and block[0] == "via" and words[0] == "LAYER":
                    vias[block[1]].add(words[1].rstrip(";"))
    return order, vias


def def_vias(statements):
    """The layers of each via that a DEF defines."""
    vias = {}
    for name, text in statements.items():
        layers = set(re.findall(r"\+ RECT (\S+)", text))
        match = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
        if match:
            layers.update(match.groups())
        vias[name] = layers
    return vias


def upper_elements(text, held, vias):
    """The routing elements of a net statement that touch a held layer."""
    match = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD) ", text)
    if not match:
        return []
    routing = text[match.start():].rstrip(" ;")
    elements = []
    for element in re.split(r" NEW ", routing):
        words = element.split()
        if words[0] == "+":
            words = words[2:]
        layers = {words[0]}
        for word in words[1:]:
            if word in vias:
                layers |= vias[word]
        if layers & held:
            elements.append(" ".join(words))
    return elements


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("net_list")
    parser.add_argument("top_layer")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cut")
    args = parser.parse_args()

    cut = set()
    if args.cut:
        with open(args.cut) as f:
            cut = set(f.read().split())
    start = read_sections(args.start)
    final = read_sections(args.final)
    with open(args.net_list) as f:
        changed = set(f.read().split())
    order, vias = lef_layers(args.lef)
    if args.top_layer not in order:
        print(f"compare_def: no layer {args.top_layer} in the LEF files", file=sys.stderr)
        return 1
    held = set(order[order.index(args.top_layer) + 1:])
    vias.update(def_vias(start.get("VIAS", {})))
    vias.update(def_vias(final.get("VIAS", {})))

    faults = []

    def compare(section, skip=()):
        before = start.get(section, {})
        after = final.get(section, {})
        same = 0
        for name in sorted(set(before) | set(after)):
            if name in skip:
                continue
            if name not in after:
                faults.append(f"{section}: {name} removed")
            elif name not in before:
                faults.append(f"{section}: {name} added")
            elif before[name] != after[name]:
                faults.append(f"{section}: {name} differs")
            else:
                same += 1
        return same

    components = compare("COMPONENTS")
    pins = compare("PINS")
    special = compare("SPECIALNETS")
    nets = compare("NETS", skip=changed)
    for name, text in start.get("VIAS", {}).items():
        if final.get("VIAS", {}).get(name) != text:
            faults.append(f"VIAS: {name} is defined otherwise")

    # Upper layers, for every net with the changed ones
    upper_before = collections.Counter()
    upper_after = collections.Counter()
    for name, text in start["NETS"].items():
        upper_before.update((name, element) for element in upper_elements(text, held, vias))
    for name, text in final["NETS"].items():
        upper_after.update((name, element) for element in upper_elements(text, held, vias))
    lost_layers = collections.Counter()
    for name, element in sorted((upper_before - upper_after) + (upper_after - upper_before)):
        side = "lost" if upper_before[(name, element)] > upper_after[(name, element)] else "new"
        if side == "lost" and name in cut:
            for layer in {element.split()[0]}.union(*(vias.get(word, set()) for word in element.split())) & held:
                lost_layers[layer] += 1
            continue
        faults.append(f"NETS: {name} has {side} wiring above {args.top_layer}: {element}")

    layers = collections.Counter()
    for (name, element), count in upper_after.items():
        for layer in {element.split()[0]}.union(*(vias.get(word, set()) for word in element.split())) & held:
            layers[layer] += count
    print(f"compare_def: {components} components, {pins} pins, {special} special nets and {nets} unchanged nets "
          f"as at the start, {len(changed)} changed nets")
    print(f"compare_def: routing elements above {args.top_layer}, by layer touched: "
          + ", ".join(f"{layer} {layers[layer]}" for layer in order if layer in layers))
    print(f"compare_def: elements above {args.top_layer} cut from nets that lost pins, by layer touched: "
          + (", ".join(f"{layer} {lost_layers[layer]}" for layer in order if layer in lost_layers) or "none"))
    for fault in faults[:20]:
        print(f"compare_def: {fault}", file=sys.stderr)
    if faults:
        print(f"compare_def: {len(faults)} differences", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
