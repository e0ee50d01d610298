#!/usr/bin/env python3
"""Fail unless a slice netlist still holds the header generation registers that the
stale-packet change will compare at the merge stage."""
import re
import sys

KEPT = {
    "u_pipeline.s_generation": 8,
    "u_pipeline.r_generation": 8,
    "u_pipeline.m_generation": 8,
}


def main():
    if len(sys.argv) != 2:
        print("usage: check_kept_registers.py NETLIST")
        return 2
    try:
        text = open(sys.argv[1]).read()
    except OSError as error:
        print(f"FAIL cannot read {sys.argv[1]}: {error}")
        return 1

    # A register is an instance line: cell name, then its own name, escaped or not.
    found = {}
    for name in KEPT:
        pattern = r"^\s*\S+\s+\\?" + re.escape(name) + r"\[(\d+)\]\S*\s*\("
        found[name] = {int(bit) for bit in re.findall(pattern, text, re.MULTILINE)}

    failed = False
    for name, width in KEPT.items():
        missing = sorted(set(range(width)) - found[name])
        if missing:
            failed = True
            print(f"FAIL {name}: bits {missing} missing")
        else:
            print(f"ok   {name}: {width} bits")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
