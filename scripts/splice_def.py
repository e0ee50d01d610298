"""Put the changed nets' new wiring from the scratch route's DEF into the patched DEF.

splice_def.py PATCHED SCRATCH NET_LIST KEPT_LIST OUT

Both DEFs come from the same writer. A changed net keeps the patched DEF's statement up to its routing. A net of
KEPT_LIST keeps its wiring of the patched DEF, which the scratch route held apart, and gains the scratch route's
branches, which connect some of its pins. Any other changed net takes the scratch route's wiring and must connect
the same pins in both. Every other line of the patched DEF is copied unchanged.
"""
import argparse
import re
import sys


def sections(lines):
    """Line ranges of the top-level DEF sections, by keyword."""
    ranges = {}
    start = None
    for number, line in enumerate(lines):
        match = re.match(r"(VIAS|COMPONENTS|PINS|SPECIALNETS|NETS) \d+ ;", line)
        if match:
            start = (match.group(1), number)
        elif start and line.startswith("END " + start[0]):
            ranges[start[0]] = (start[1] + 1, number)
            start = None
    return ranges


def statements(lines, span):
    """Name and list of lines of each statement of a section."""
    result = {}
    order = []
    current = None
    for line in lines[span[0]:span[1]]:
        if current is None:
            match = re.match(r"\s*- (\S+)", line)
            if not match:
                raise ValueError(f"unexpected line: {line.rstrip()}")
            current = match.group(1)
            result[current] = []
            order.append(current)
        result[current].append(line)
        if line.rstrip().endswith(";"):
            current = None
    return result, order


def split_routing(text):
    """The statement before its routing, and the routing from '+ ROUTED' on."""
    match = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b", text)
    if not match:
        return text.rstrip().removesuffix(";"), ""
    return text[:match.start()], text[match.start():]


def routing_elements(text):
    """The routing elements of a net statement, each as whitespace-normalised text."""
    _, routing = split_routing(text)
    routing = " ".join(routing.split()).removesuffix(";").strip()
    if not routing:
        return []
    routing = re.sub(r"^\+ (ROUTED|FIXED|COVER|NOSHIELD) ", "", routing)
    return [element.strip() for element in re.split(r"\bNEW\b", routing)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patched")
    parser.add_argument("scratch")
    parser.add_argument("net_list")
    parser.add_argument("kept_list")
    parser.add_argument("out")
    args = parser.parse_args()
    patched_file, scratch_file, list_file, out_file = args.patched, args.scratch, args.net_list, args.out
    with open(args.kept_list) as f:
        kept_wires = set(f.read().split())
    with open(patched_file) as f:
        patched = f.readlines()
    with open(scratch_file) as f:
        scratch = f.readlines()
    with open(list_file) as f:
        changed = [name for name in f.read().split() if name]

    patched_sections = sections(patched)
    scratch_sections = sections(scratch)
    patched_nets, _ = statements(patched, patched_sections["NETS"])
    scratch_nets, _ = statements(scratch, scratch_sections["NETS"])
    patched_vias, _ = statements(patched, patched_sections["VIAS"]) if "VIAS" in patched_sections else ({}, [])
    scratch_vias, _ = statements(scratch, scratch_sections["VIAS"]) if "VIAS" in scratch_sections else ({}, [])

    faults = []
    new_text = {}
    branches = 0
    for name in changed:
        if name not in patched_nets or name not in scratch_nets:
            side = "patched" if name not in patched_nets else "scratch"
            faults.append(f"net {name} is missing from the {side} DEF")
            continue
        head, _ = split_routing("".join(patched_nets[name]))
        scratch_head, routing = split_routing("".join(scratch_nets[name]))
        pins = set(re.findall(r"\( \S+ \S+ \)", head))
        scratch_pins = set(re.findall(r"\( \S+ \S+ \)", scratch_head))
        if name in kept_wires and not scratch_pins <= pins or name not in kept_wires and pins != scratch_pins:
            faults.append(f"net {name} connects other pins in the scratch DEF")
            continue
        # Vias that the router defined in the scratch DEF alone would be lost.
        for via in re.findall(r"\)\s+(\S+)", routing):
            if via in scratch_vias and via not in patched_vias:
                faults.append(f"net {name} uses via {via}, which the patched DEF does not define")
        # The kept wiring, then the new branches
        kept = routing_elements("".join(patched_nets[name])) if name in kept_wires else []
        added = routing_elements(routing)
        elements = kept + added
        branches += len(added) if kept else 0
        routing = ("+ ROUTED " + "\n      NEW ".join(elements)) if elements else ""
        new_text[name] = head.rstrip() + ("\n      " + routing + " ;" if routing else " ;") + "\n"
    if faults:
        for fault in faults[:20]:
            print(f"splice_def: {fault}", file=sys.stderr)
        print(f"splice_def: {len(faults)} faults", file=sys.stderr)
        return 1

    first, last = patched_sections["NETS"]
    out = patched[:first]
    current = None
    for line in patched[first:last]:
        if current is None:
            current = re.match(r"\s*- (\S+)", line).group(1)
            if current in new_text:
                out.append(new_text[current])
        if current not in new_text:
            out.append(line)
        if line.rstrip().endswith(";"):
            current = None
    out.extend(patched[last:])
    with open(out_file, "w") as f:
        f.writelines(out)
    routed = sum(1 for name in changed if "ROUTED" in new_text[name])
    print(f"splice_def: {len(changed)} changed nets, {routed} with wiring, {len(kept_wires)} of them with kept wiring and {branches} elements of new branches, "
          f"written to {out_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
