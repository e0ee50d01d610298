#!/usr/bin/env python3
import argparse
import glob
import itertools
import json
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
CASES = os.path.dirname(os.path.abspath(__file__))
MODELS = ["sim/models/fakeram7_64x256.v", "sim/models/fakeram_256x64.v", "sim/models/fakeram_256x128.v"]
FF_TYPES = {"$dff", "$adff", "$sdff", "$dffe", "$adffe", "$sdffe", "$sdffce", "$aldff", "$dffsr", "$ff"}
ICG = "ICGx1_ASAP7_75t_L"


def run(command, log, cwd):
    with open(log, "w") as out:
        return subprocess.run(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT).returncode


def design_files(level, extra=()):
    names = json.load(open(os.path.join(ROOT, "designs", level + ".json")))["files"] + list(extra)
    files = []
    for name in names:
        for path in sorted(glob.glob(os.path.join(ROOT, name))):
            path = os.path.relpath(path, ROOT)
            if path not in files:
                files.append(path)
    return files


# COPIES
# Both copies drop the RTL's concurrent checks, which the reader does not take beside immediate ones. The mutated
# copy takes the patch, and its modules a suffix, so that both copies can be read into one design.
CHECK = re.compile(r"^[ \t]*(\w+[ \t]*:[ \t]*)?(assert|assume|cover)[ \t]+property\b.*?;[ \t]*\n", re.M | re.S)


def copy_files(files, copy):
    shutil.rmtree(copy, ignore_errors=True)
    for path in files:
        os.makedirs(os.path.dirname(os.path.join(copy, path)), exist_ok=True)
        text = open(os.path.join(ROOT, path)).read()
        open(os.path.join(copy, path), "w").write(CHECK.sub("", text))


def mutated_copy(proof, files, folder):
    copy_files(files, os.path.join(folder, "gold"))
    copy = os.path.join(folder, "gate")
    copy_files(files, copy)
    patch = os.path.join(CASES, "patches", proof["patch"])
    with open(patch) as stream:
        result = subprocess.run(["patch", "-d", copy, "-p1", "--forward", "--batch", "--fuzz=0", "--no-backup-if-mismatch"],
                                stdin=stream, capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"{proof['patch']} does not apply: {result.stdout.strip()}")
    modules = set()
    for path in files:
        modules.update(re.findall(r"^\s*module\s+(\w+)", open(os.path.join(copy, path)).read(), re.M))
    pattern = re.compile(r"\b(" + "|".join(sorted(modules)) + r")\b")
    for path in files:
        text = open(os.path.join(copy, path)).read()
        open(os.path.join(copy, path), "w").write(pattern.sub(r"\1_mutant", text))
    gold = [os.path.join(folder, "gold", path) for path in files]
    # packages are shared, since only modules take the suffix
    gate = [os.path.join(copy, path) for path in files if re.search(r"^\s*module\s", open(os.path.join(copy, path)).read(), re.M)]
    return gold, gate


# MACRO MODELS
# The proof's copy of each model returns a named wire after a write in place of the unknown word. The wire is
# left undriven here and driven once per macro, for both copies, when the miter is joined.
UNKNOWN = re.compile(r"\{(\d+)\{1'bx\}\}")


def model_copies(folder):
    copies = []
    os.makedirs(os.path.join(folder, "models"), exist_ok=True)
    for model in MODELS:
        text = open(os.path.join(ROOT, model)).read()
        widths = set(UNKNOWN.findall(text))
        if len(widths) != 1:
            raise RuntimeError(f"{model} has no single unknown read word")
        width = int(widths.pop())
        text = UNKNOWN.sub("unknown_word", text)
        text = re.sub(r"(\n\s*reg\s.*\[0:\d+\];\n)", rf"\1  (* keep *) wire [{width - 1}:0] unknown_word;\n", text, count=1)
        if "wire [" not in text:
            raise RuntimeError(f"{model}: no memory declaration to place the unknown word after")
        copy = os.path.join(folder, "models", os.path.basename(model))
        open(copy, "w").write(text)
        copies.append(copy)
    return copies


# REGISTERS OF THE UNIT
def unit_netlist(proof, files, folder):
    script = os.path.join(folder, "unit.ys")
    with open(script, "w") as out:
        out.write(f"read_verilog -sv {CASES}/icg_box.v\n")
        out.write(f"read_slang --top {proof['top']} --ignore-timing --ignore-assertions -Irtl/common "
                  + " ".join(files + MODELS) + "\n")
        out.write(f"hierarchy -top {proof['top']}\nproc\nflatten\nmemory_collect\nopt_clean\n")
        out.write(f"write_json {folder}/unit.json\n")
    if run(["yosys", "-s", script], os.path.join(folder, "unit.log"), ROOT) != 0:
        raise RuntimeError(f"yosys failed on the unit, see {folder}/unit.log")
    return json.load(open(os.path.join(folder, "unit.json")))["modules"][proof["top"]]


def registers(module):
    # names that together cover every register bit
    ff_bits = set()
    for cell in module["cells"].values():
        if cell["type"] in FF_TYPES:
            ff_bits.update(b for b in cell["connections"]["Q"] if isinstance(b, int))
    candidates = []
    for name, wire in module["netnames"].items():
        bits = [b for b in wire["bits"] if isinstance(b, int)]
        if wire["hide_name"] or not bits or len(bits) != len(wire["bits"]):
            continue
        if all(b in ff_bits for b in bits):
            candidates.append((name, set(bits)))
    candidates.sort(key=lambda item: (-len(item[1]), item[0].count("."), item[0]))
    covered, names = set(), []
    for name, bits in candidates:
        if bits - covered:
            names.append(name)
            covered |= bits
    memories = []
    for cell in module["cells"].values():
        if cell["type"] == "$mem_v2":
            parameters = cell["parameters"]
            memories.append((parameters["MEMID"].lstrip("\\"), int(parameters["OFFSET"], 2), int(parameters["SIZE"], 2)))
    return sorted(names), sorted(memories), len(ff_bits - covered)


def path(name):
    return ".".join(part if re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])*", part) else f"\\{part} " for part in name.split("."))


# HARNESS
def harness(proof, module, names, memories, folder):
    inputs = [(n, len(p["bits"])) for n, p in module["ports"].items() if p["direction"] == "input"]
    outputs = [(n, len(p["bits"])) for n, p in module["ports"].items() if p["direction"] == "output"]
    check = proof["check"]
    reset_cycles = proof.get("reset_cycles", 16)
    state_cycle = proof.get("state_cycle", reset_cycles)
    free_scan = proof.get("scan_en", "off") == "free"
    reset_port = proof.get("reset_port", "rst_n")
    lead = proof.get("reset_lead", 0)
    special = ("clk", "scan_en", reset_port, "rst_n")

    lines = ["module harness ("]
    ports = [f"  input logic [{w - 1}:0] {n}" for n, w in inputs if n not in special]
    ports += ["  input logic clk", "  input logic release_request", "  input logic rst_n_later"]
    if free_scan:
        ports.append("  input logic scan_en_free")
    lines.append(",\n".join(ports))
    lines.append(");")
    lines.append("")
    lines.append("  // CYCLE COUNT")
    lines.append("  logic [7:0] cycle = 8'd0;")
    lines.append("  always_ff @(posedge clk) if (cycle != 8'hff) cycle <= cycle + 8'd1;")
    lines.append("")
    lines.append("  // RESET")
    if check == "equivalent":
        lines.append("  wire rst_n = rst_n_later;")
        lines.append("  wire checked = 1'b1;")
    else:
        # rst_n is low from the first cycle for at least reset_cycles cycles, rises once when release_request
        # says so, and is free after that.
        # A unit below the level's reset tree sees its reset from the tree's start state for the first
        # reset_lead cycles.
        lines.append("  logic released = 1'b0;")
        lines.append(f"  wire release_now = !released && cycle >= 8'd{lead + reset_cycles} && "
                     + ("1'b1;" if check == "state" else "release_request;"))
        lines.append("  always_ff @(posedge clk) if (release_now) released <= 1'b1;")
        lines.append(f"  wire rst_n = released || cycle < 8'd{lead} ? rst_n_later : release_now;")
        lines.append("  wire checked = released || release_now;")
        lines.append("")
        lines.append("  // Every later reset is as long as the first.")
        lines.append("  logic [7:0] low_run = 8'd0;")
        lines.append(f"  always_ff @(posedge clk) low_run <= rst_n ? 8'd0 : (low_run >= 8'd{reset_cycles} ? low_run : low_run + 8'd1);")
        lines.append(f"  always_comb if (released && low_run != 8'd0 && low_run < 8'd{reset_cycles}) assume (!rst_n);")
        lines.append("")
        lines.append("  // Before the release the counters agree, which induction cannot see from an arbitrary state.")
        lines.append("  always_comb if (cycle == 8'd0) assert (low_run == 8'd0);")
        lines.append(f"  always_comb if (cycle < 8'd{lead + reset_cycles}) assert (!released);")
        if lead:
            lines.append(f"  always_comb if (!released && cycle >= 8'd{lead}) assert (low_run >= (cycle < 8'd{lead + reset_cycles} ? cycle - 8'd{lead} : 8'd{reset_cycles}));")
        else:
            lines.append(f"  always_comb if (!released) assert (low_run == (cycle < 8'd{reset_cycles} ? cycle : 8'd{reset_cycles}));")
    if reset_port != "rst_n":
        lines.append(f"  wire {reset_port} = !rst_n;")
    if proof.get("ports_from_start"):
        lines.append("  wire ports_checked = 1'b1;")
    elif lead:
        # The level's rst_n is high here, or leads this reset's end by at most reset_lead cycles.
        lines.append(f"  wire ports_checked = cycle >= 8'd{reset_cycles} && (rst_n || low_run >= 8'd{reset_cycles - lead});")
    else:
        lines.append("  wire ports_checked = checked;")
    lines.append("  wire scan_en = " + ("scan_en_free;" if free_scan else "1'b0;"))
    lines.append("")
    lines.append("  // BOTH COPIES")
    for n, w in outputs:
        lines.append(f"  logic [{w - 1}:0] gold_{n}, gate_{n};")
    for copy, kind in (("gold", proof["top"]), ("gate", proof["top"] + "_mutant")):
        connections = [f".{n}({n})" for n, _ in inputs] + [f".{n}({copy}_{n})" for n, _ in outputs]
        lines.append(f"  {kind} {copy} (" + ", ".join(connections) + ");")
    lines.append("")
    lines.append("  // SAME START STATE")
    lines.append("  always_comb if (cycle == 8'd0) begin")
    for name in names:
        lines.append(f"    assume (gold.{path(name)} == gate.{path(name)});")
    lines.append("  end")
    lines.append("")
    lines.append("  // PORTS")
    lines.append("  always_comb if (ports_checked) begin")
    qualified = proof.get("qualified", {})
    masked = proof.get("masked", {})
    widths = dict(outputs)
    for n, _ in outputs:
        if n in masked:
            # Bytes whose write strobe is low carry no data, so only the strobed bytes are compared.
            valid, strobe = masked[n]
            mask = ", ".join(f"{{8{{gold_{strobe}[{b}]}}}}" for b in reversed(range(widths[strobe])))
            lines.append(f"    if (gold_{valid}) assert (((gold_{n} ^ gate_{n}) & {{{mask}}}) == '0);")
        elif n in qualified:
            lines.append(f"    if (gold_{qualified[n]}) assert (gold_{n} == gate_{n});")
        else:
            lines.append(f"    assert (gold_{n} == gate_{n});")
    lines.append("  end")
    if check == "state":
        lines.append("")
        lines.append("  // WHOLE STATE")
        lines.append(f"  always_comb if (cycle == 8'd{state_cycle}) begin")
        for name in names:
            lines.append(f"    assert (gold.{path(name)} == gate.{path(name)});")
        lines.append("  end")
    if "equal_except" in proof:
        lines.append("")
        lines.append("  // EQUAL REGISTERS")
        start = proof.get("equal_from")
        lines.append("  always_comb if (" + ("checked" if start is None else f"cycle >= 8'd{start}") + ") begin")
        for name in names:
            if name not in proof["equal_except"]:
                lines.append(f"    assert (gold.{path(name)} == gate.{path(name)});")
        lines.append("  end")
    invariants = proof.get("invariants", [])
    for name in [invariants] if isinstance(invariants, str) else invariants:
        lines.append("")
        lines.append(f"  `include \"{os.path.join(CASES, name)}\"")
    lines.append("")
    lines.append("endmodule")
    with open(os.path.join(folder, "harness.sv"), "w") as out:
        out.write("\n".join(lines) + "\n")


# CLOCK GATES
# Each register behind a kit clock gate takes the gate's clock and an enable of ENA or SE, which is what the gate's
# latch passes at the rising edge when its inputs settle within the cycle.
def ungate(source, target, top, merged=(), mutated_source=None):
    design = json.load(open(source))
    module = design["modules"][top]
    cells = module["cells"]
    used = [b for w in module["netnames"].values() for b in w["bits"] if isinstance(b, int)]
    used += [b for c in cells.values() for bits in c["connections"].values() for b in bits if isinstance(b, int)]
    next_bit = 1 + max(used)

    def new_bit():
        nonlocal next_bit
        next_bit += 1
        return next_bit - 1

    def gate_cell(kind, a, b):
        y = new_bit()
        cells[f"$ungate${next(serial)}"] = {
            "hide_name": 1, "type": kind, "attributes": {},
            "parameters": {"A_SIGNED": "0", "B_SIGNED": "0", "A_WIDTH": "1", "B_WIDTH": "1", "Y_WIDTH": "1"},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": [a], "B": [b], "Y": [y]}}
        return y

    serial = itertools.count()
    gates = {c["connections"]["GCLK"][0]: c for c in cells.values() if c["type"] == ICG}
    resolved = {}

    def resolve(bit):
        if bit not in gates:
            return bit, None
        if bit not in resolved:
            cell = gates[bit]
            root, enable = resolve(cell["connections"]["CLK"][0])
            own = gate_cell("$or", cell["connections"]["ENA"][0], cell["connections"]["SE"][0])
            resolved[bit] = (root, own if enable is None else gate_cell("$and", enable, own))
        return resolved[bit]

    count = 0
    for name, cell in list(cells.items()):
        if cell["type"].startswith("$mem") and any(b in gates for b in cell["connections"].get("CLK", [])):
            raise RuntimeError(f"memory port {name} has a gated clock")
        if cell["type"] not in FF_TYPES or "CLK" not in cell["connections"]:
            continue
        clock = cell["connections"]["CLK"][0]
        if clock not in gates:
            continue
        root, enable = resolve(clock)
        cell["connections"]["CLK"] = [root]
        if cell["type"] == "$dff":
            cell["type"] = "$dffe"
            cell["parameters"]["EN_POLARITY"] = "1"
            cell["port_directions"]["EN"] = "input"
            cell["connections"]["EN"] = [enable]
        elif cell["type"] == "$dffe":
            own = cell["connections"]["EN"][0]
            if int(cell["parameters"]["EN_POLARITY"], 2) == 0:
                own = gate_cell("$xor", own, "1")
                cell["parameters"]["EN_POLARITY"] = "1"
            cell["connections"]["EN"] = [gate_cell("$and", own, enable)]
        else:
            raise RuntimeError(f"{cell['type']} {name} behind a clock gate")
        count += 1
    for name in [n for n, c in cells.items() if c["type"] == ICG]:
        del cells[name]

    # SHARED MEMORIES
    # The mutated copy reads the reference copy's memory, and every write port of the two copies must write the
    # same words in the same cycles. While that holds the two memories are equal from the same start, so sharing
    # one is exact, and a write that differs fails the proof.
    def binary(value):
        return value if isinstance(value, str) else format(value, "032b")

    def cell(kind, parameters, connections, outputs):
        directions = {port: ("output" if port in outputs else "input") for port in connections}
        cells[f"$share${next(serial)}"] = {"hide_name": 1, "type": kind, "attributes": {}, "parameters": parameters,
                                         "port_directions": directions, "connections": connections}

    def binary_cell(kind, a, b, width_y=1):
        y = [new_bit() for _ in range(width_y)]
        cell(kind, {"A_SIGNED": "0", "B_SIGNED": "0", "A_WIDTH": format(len(a), "032b"), "B_WIDTH": format(len(b), "032b"),
                    "Y_WIDTH": format(width_y, "032b")}, {"A": a, "B": b, "Y": y}, {"Y"})
        return y

    def unary_cell(kind, a):
        y = [new_bit()]
        cell(kind, {"A_SIGNED": "0", "A_WIDTH": format(len(a), "032b"), "Y_WIDTH": format(1, "032b")}, {"A": a, "Y": y}, {"Y"})
        return y

    memories = module.get("memories", {})
    writes = {}
    for name, c in cells.items():
        if c["type"] == "$memwr_v2":
            writes[(c["parameters"]["MEMID"], int(binary(c["parameters"]["PORTID"]), 2))] = name
    shared = 0
    for memory in [m for m in memories if m.startswith("gate.")]:
        reference = "gold." + memory[len("gate."):]
        if reference not in memories:
            raise RuntimeError(f"memory {memory} has no counterpart")
        for name, c in list(cells.items()):
            if c["parameters"].get("MEMID") != "\\" + memory:
                continue
            if c["type"] in ("$memrd", "$memrd_v2"):
                c["parameters"]["MEMID"] = "\\" + reference
            elif c["type"] == "$memwr_v2":
                port = int(binary(c["parameters"]["PORTID"]), 2)
                other = cells[writes[("\\" + reference, port)]]["connections"]
                mine = c["connections"]
                if mine["CLK"] != other["CLK"]:
                    raise RuntimeError(f"write port {name} is on another clock than its counterpart")
                enable_differs = binary_cell("$ne", mine["EN"], other["EN"])
                address_differs = binary_cell("$ne", mine["ADDR"], other["ADDR"])
                writing = unary_cell("$reduce_or", other["EN"])
                data_differs = binary_cell("$ne", binary_cell("$and", mine["DATA"], mine["EN"], len(mine["DATA"])),
                                           binary_cell("$and", other["DATA"], other["EN"], len(other["DATA"])))
                bad = binary_cell("$or", binary_cell("$or", enable_differs, data_differs),
                                  binary_cell("$and", writing, address_differs))
                label = memory[len("gate."):].replace(".", "_") + f"_{port}"
                for kind, bits in (("enable", enable_differs), ("address", address_differs), ("data", data_differs),
                                   ("writing", writing)):
                    module["netnames"][f"share_{label}_{kind}"] = {"hide_name": 0, "bits": bits, "attributes": {"keep": "1"}}
                cell("$assert", {}, {"A": unary_cell("$logic_not", bad), "EN": ["1"]}, set())
                del cells[name]
            else:
                raise RuntimeError(f"{c['type']} {name} on a memory of the mutated copy")
        del memories[memory]
        shared += 1

    # UNKNOWN READ WORD
    # Each macro of the mutated copy returns the reference macro's unknown word, drawn once a cycle. The word is
    # returned only after a write, and the write ports above must agree in that cycle, so the two macros hold the
    # same words and take the same write: one macro, one result. A write by one copy alone fails that check.
    netnames = module["netnames"]
    words = 0
    for name in sorted(n for n in netnames if n.startswith("gate.") and n.endswith(".unknown_word")):
        reference = "gold." + name[len("gate."):]
        if reference not in netnames:
            raise RuntimeError(f"{name} has no counterpart")
        mine, other = netnames[name]["bits"], netnames[reference]["bits"]
        if len(mine) != len(other) or not all(isinstance(b, int) for b in mine + other):
            raise RuntimeError(f"{name} is not a plain wire")
        drivers = [b for c in cells.values() for port, bits in c["connections"].items()
                   if c["port_directions"].get(port) == "output" for b in bits]
        if set(drivers) & set(mine + other):
            raise RuntimeError(f"{name} or its counterpart has a driver")
        swap = dict(zip(mine, other))
        for c in cells.values():
            for port, bits in c["connections"].items():
                c["connections"][port] = [swap.get(b, b) if isinstance(b, int) else b for b in bits]
        for wire in netnames.values():
            wire["bits"] = [swap.get(b, b) if isinstance(b, int) else b for b in wire["bits"]]
        cell("$anyseq", {"WIDTH": format(len(other), "032b")}, {"Y": other}, {"Y"})
        words += 1
    if any(n.endswith(".unknown_word") for n in netnames) and words == 0:
        raise RuntimeError("the macros' unknown words were not joined")

    # MERGED REGISTERS
    # The mutated copy's logic reads the reference copy of every register that the proof asserts equal from the
    # first cycle. Up to the first cycle in which one of them differs the two models agree, so a failure of the
    # original is a failure here too, and the solver sees one copy of the logic that both share.
    swap = {}
    for name in merged:
        mine, other = netnames.get("gate." + name), netnames.get("gold." + name)
        if mine is None or other is None or len(mine["bits"]) != len(other["bits"]):
            raise RuntimeError(f"register {name} has no pair of nets to merge")
        swap.update((a, b) for a, b in zip(mine["bits"], other["bits"]) if isinstance(a, int) and isinstance(b, int))
    for c in cells.values():
        if not merged or mutated_source not in c["attributes"].get("src", ""):
            continue
        for port, bits in c["connections"].items():
            if c["port_directions"].get(port) == "input":
                c["connections"][port] = [swap.get(b, b) if isinstance(b, int) else b for b in bits]

    design["modules"] = {top: module}
    json.dump(design, open(target, "w"))
    return len(gates), shared, words


# ONE PROOF
def prove(proof, build):
    folder = os.path.join(build, proof["name"])
    os.makedirs(folder, exist_ok=True)
    files = design_files(proof["level"], proof.get("files", []))
    gold_files, gate_files = mutated_copy(proof, files, folder)
    models = MODELS if proof.get("undefined") == "zero" else model_copies(folder)
    module = unit_netlist(proof, files, folder)
    names, memories, uncovered = registers(module)
    if uncovered:
        raise RuntimeError(f"{uncovered} register bits have no name to compare")
    harness(proof, module, names, memories, folder)

    script = os.path.join(folder, "miter.ys")
    with open(script, "w") as out:
        out.write(f"read_verilog -sv {CASES}/icg_box.v\n")
        out.write("read_slang --top harness --ignore-timing --compat vcs -Irtl/common "
                  + " ".join(gold_files + gate_files + models + [os.path.join(folder, "harness.sv")]) + "\n")
        out.write("hierarchy -top harness\n")
        # the RTL's own checks read signals that are free here
        out.write("chformal -remove * harness %d\n")
        # Any other unknown value is free and separate in each copy
        out.write("proc\nflatten\ndelete t:$print t:$scopeinfo\n")
        out.write("setundef -" + ("zero" if proof.get("undefined") == "zero" else "anyseq") + "\nopt_clean\n")
        out.write(f"write_json {folder}/miter_gated.json\n")
    if run(["yosys", "-s", script], os.path.join(folder, "miter.log"), ROOT) != 0:
        raise RuntimeError(f"yosys failed on the miter, see {folder}/miter.log")
    merged = []
    if proof.get("merge_equal"):
        if proof.get("equal_from") != 0:
            raise RuntimeError("merge_equal needs the registers asserted equal from the first cycle")
        merged = [n for n in names if n not in proof["equal_except"]]
    gates, shared, words = ungate(os.path.join(folder, "miter_gated.json"), os.path.join(folder, "miter.json"), "harness",
                                  merged, os.path.join(proof["name"], "gate") + os.sep)

    engine = proof.get("engine", "smtbmc yices")
    mode = proof.get("mode", "bmc" if proof["check"] == "state" else "prove")
    depth = proof.get("depth", proof.get("state_cycle", proof.get("reset_cycles", 16)) + 1)
    with open(os.path.join(folder, "proof.sby"), "w") as out:
        out.write(f"[options]\nmode {mode}\ndepth {depth}\n")
        if "timeout" in proof:
            out.write(f"timeout {proof['timeout']}\n")
        out.write(f"\n[engines]\n{engine}\n\n[script]\nread_json miter.json\nprep -top harness\n\n"
                  f"[files]\n{folder}/miter.json\n")
    start = time.time()
    run(["sby", "-f", "proof.sby"], os.path.join(folder, "sby.log"), folder)
    seconds = time.time() - start
    status = "ERROR"
    for line in open(os.path.join(folder, "sby.log")):
        match = re.search(r"DONE \((\w+), rc=", line)
        if match:
            status = match.group(1)
    detail = f"{len(names)} registers, {shared} memories, {words} unknown words, {gates} clock gates"
    return status, seconds, detail


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("list", nargs="?", default=os.path.join(CASES, "proofs.toml"))
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "mutant-proofs"))
    parser.add_argument("--only", action="append")
    args = parser.parse_args()

    proofs = tomllib.load(open(args.list, "rb"))["proof"]
    if args.only:
        proofs = [p for p in proofs if p["name"] in args.only]
    if not proofs:
        print("no proofs selected")
        return 1
    passed = failed = 0
    summary = []
    for proof in proofs:
        try:
            status, seconds, detail = prove(proof, os.path.abspath(args.build))
        except RuntimeError as error:
            status, seconds, detail = "ERROR", 0.0, str(error)
        ok = status == "PASS"
        passed += ok
        failed += not ok
        line = f"{'pass' if ok else 'FAIL'}: {proof['name']} {proof['check']} {status} ({seconds:.0f} s, {detail})"
        print(line, flush=True)
        summary.append(line)
    os.makedirs(args.build, exist_ok=True)
    with open(os.path.join(args.build, "summary.txt"), "w") as out:
        out.write("\n".join(summary) + "\n")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
