#!/usr/bin/env python3
import argparse
import glob
import math
import os
import re
import sys

CHAINS = 8
MARGIN = 64
TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S",
                   re.S)
DIRECTIONS = ('input', 'output', 'inout')


def tokens(text):
    return [token for token in TOKEN.findall(text) if not token.startswith(('//', '/*'))]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}      # name: (direction, msb, lsb) or (direction, None, None)
        self.ranges = {}     # every declared name: (msb, lsb) or None
        self.instances = []  # (cell, name, {pin: [bits, msb first]})
        self.aliases = []    # (left bit, right bit)


# PORT DIRECTIONS OF CELL MODELS
# Both header styles occur: a direction keyword, an optional type and range, then names up to the next keyword,
# a semicolon or the closing parenthesis.
def read_directions(paths):
    directions = {}
    for path in paths:
        words = tokens(open(path).read())
        module = None
        i = 0
        while i < len(words):
            word = words[i]
            if word in ('module', 'primitive'):
                module = words[i + 1]
                directions[module] = {}
                i += 2
                continue
            if word in DIRECTIONS and module is not None:
                i += 1
                while i < len(words) and words[i] in ('reg', 'wire', 'logic', 'signed'):
                    i += 1
                if i < len(words) and words[i] == '[':
                    while words[i] != ']':
                        i += 1
                    i += 1
                while i < len(words) and words[i] not in (';', ')') and words[i] not in DIRECTIONS:
                    if words[i] != ',':
                        directions[module][words[i]] = word
                    i += 1
                continue
            if word in ('endmodule', 'endprimitive'):
                module = None
            i += 1
    return directions


# NETLIST
def bit_name(name, index=None):
    return name if index is None else f"{name}[{index}]"


def expand(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return [bit_name(name, bit) for bit in range(msb, lsb + step, step)]


def read_netlist(path):
    words = tokens(open(path).read())
    modules = {}
    i = 0

    def expression(module):
        nonlocal i
        if words[i] == '{':
            i += 1
            bits = []
            while words[i] != '}':
                if words[i] == ',':
                    i += 1
                    continue
                bits += expression(module)
            i += 1
            return bits
        if words[i] == ')':
            return []
        if "'" in words[i]:
            size, value = words[i].split("'")
            value = value.lstrip('sS')
            base = {'b': 2, 'h': 16, 'o': 8, 'd': 10}[value[0].lower()]
            digits = value[1:].replace('_', '')
            width = int(size)
            i += 1
            if re.search('[xXzZ?]', digits):
                return ['constant x'] * width
            number = int(digits, base)
            return [f"constant {(number >> bit) & 1}" for bit in reversed(range(width))]
        name = words[i]
        i += 1
        if i < len(words) and words[i] == '[':
            first = int(words[i + 1])
            if words[i + 2] == ':':
                last = int(words[i + 3])
                i += 5
                return expand(name, first, last)
            i += 3
            return [bit_name(name, first)]
        return expand(name, *(module.ranges.get(name) or (None, None)))

    def declaration(module, kind):
        nonlocal i
        i += 1
        while words[i] in ('wire', 'reg', 'logic', 'signed'):
            i += 1
        span = None
        if words[i] == '[':
            span = (int(words[i + 1]), int(words[i + 3]))
            i += 5
        while words[i] != ';':
            if words[i] != ',':
                module.ranges[words[i]] = span
                if kind in DIRECTIONS:
                    module.ports[words[i]] = (kind,) + (span or (None, None))
            i += 1
        i += 1

    module = None
    while i < len(words):
        word = words[i]
        if word == 'module':
            module = Module(words[i + 1])
            modules[module.name] = module
            while words[i] != ';':
                i += 1
            i += 1
        elif word == 'endmodule':
            module = None
            i += 1
        elif word in DIRECTIONS or word == 'wire':
            declaration(module, word)
        elif word == 'assign':
            i += 1
            left = expression(module)
            i += 1
            right = expression(module)
            i += 1
            module.aliases += list(zip(left, right))
        else:
            cell, name = words[i], words[i + 1]
            i += 2
            if words[i] == '#':
                depth = 0
                while True:
                    depth += words[i] == '('
                    depth -= words[i] == ')'
                    i += 1
                    if depth == 0 and words[i - 1] == ')':
                        break
            i += 1
            pins = {}
            while words[i] != ')':
                if words[i] == ',':
                    i += 1
                    continue
                pin = words[i + 1]
                i += 3
                pins[pin] = expression(module)
                i += 1
            i += 2
            module.instances.append((cell, name, pins))
    return modules


# CONNECTIVITY
class Design:
    def __init__(self, module, directions, submodules):
        self.module = module
        self.parent = {}
        for left, right in module.aliases:
            self.join(left, right)
        self.drivers = {}
        self.instances = {}
        for cell, name, pins in module.instances:
            self.instances[name] = (cell, pins)
            if cell in submodules:
                outputs = {pin for pin, (kind, _, _) in submodules[cell].ports.items() if kind == 'output'}
            else:
                outputs = {pin for pin, kind in directions.get(cell, {}).items() if kind == 'output'}
            for pin, bits in pins.items():
                if pin in outputs:
                    for position, bit in enumerate(bits):
                        index = len(bits) - 1 - position if len(bits) > 1 else None
                        self.drivers.setdefault(self.find(bit), []).append((name, bit_name(pin, index)))
        self.inputs = {}
        for port, (kind, msb, lsb) in module.ports.items():
            if kind == 'input':
                for bit in expand(port, msb, lsb):
                    self.inputs[self.find(bit)] = bit

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while bit != root:
            self.parent[bit], bit = root, self.parent.get(bit, bit)
        return root

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.parent[left] = right

    def pin(self, instance, pin, index=None):
        bits = self.instances[instance][1].get(pin)
        if not bits:
            return None
        return bits[len(bits) - 1 - index] if index is not None else bits[0]


def base_cell(cell):
    return re.sub(r'_ASAP7_75t_[A-Z]+$', '', cell)


def is_scan_flop(cell):
    return cell.startswith('SDFH')


# CHAIN TRACE
# From scan_out[k] back to a scan_in port: a scan flop counts one flop and one inversion, an inverter one
# inversion, a buffer nothing, and a partition the chain of its own that ends at the pin.
class Tracer:
    def __init__(self, designs):
        self.designs = designs
        self.cache = {}

    def trace(self, level, k):
        if (level, k) in self.cache:
            return self.cache[(level, k)]
        design = self.designs[level]
        result = {'flops': 0, 'inversions': 0, 'start': None, 'own': [], 'blocks': [], 'error': None}
        net = design.find(f"scan_out[{k}]")
        seen = set()
        while result['error'] is None:
            if net in seen:
                result['error'] = f"loops back to net {net}"
                break
            seen.add(net)
            if net in design.inputs:
                port = re.fullmatch(r'scan_in\[(\d+)\]', design.inputs[net])
                if not port:
                    result['error'] = f"reaches input {design.inputs[net]}"
                    break
                result['start'] = int(port.group(1))
                break
            drivers = design.drivers.get(net, [])
            if net.startswith('constant'):
                result['error'] = f"is tied to a {net}"
                break
            if len(drivers) != 1:
                what = 'no driver' if not drivers else f"{len(drivers)} drivers"
                result['error'] = f"net {net} has {what}"
                break
            instance, pin = drivers[0]
            cell = design.instances[instance][0]
            if cell in self.designs:
                block_chain = re.fullmatch(r'scan_out\[(\d+)\]', pin)
                if not block_chain:
                    result['error'] = f"passes through pin {pin} of {instance}"
                    break
                j = int(block_chain.group(1))
                inner = self.trace(cell, j)
                if inner['error'] or inner['start'] is None:
                    result['error'] = f"breaks inside {instance} ({cell} chain {j})"
                    break
                result['flops'] += inner['flops']
                result['inversions'] += inner['inversions']
                result['blocks'].append((instance, j))
                net = design.find(design.pin(instance, 'scan_in', inner['start']) or 'undriven')
                continue
            name = base_cell(cell)
            if is_scan_flop(cell):
                result['flops'] += 1
                result['inversions'] += 1
                result['own'].append(instance)
                next_pin = 'SI'
            elif re.match(r'(BUF|HB|CKBUF)', name):
                next_pin = 'A'
            elif re.match(r'(INV|CKINV)', name):
                result['inversions'] += 1
                next_pin = 'A'
            else:
                result['error'] = f"passes through {cell} {instance}"
                break
            bit = design.pin(instance, next_pin)
            if bit is None:
                result['error'] = f"pin {next_pin} of {instance} is open"
                break
            net = design.find(bit)
        result['own'].reverse()
        result['blocks'].reverse()
        self.cache[(level, k)] = result
        return result

    # Every scan flop of a level lies on exactly one chain, and every chain of a partition is walked once.
    def coverage(self, level):
        design = self.designs[level]
        errors = []
        owner = {}
        used = {}
        for k in range(CHAINS):
            result = self.trace(level, k)
            for flop in result['own']:
                if flop in owner:
                    errors.append(f"{level}: flop {flop} is on chains {owner[flop]} and {k}")
                owner[flop] = k
            for block in result['blocks']:
                used[block] = used.get(block, 0) + 1
        flops = [name for name, (cell, _) in design.instances.items() if is_scan_flop(cell)]
        missing = [name for name in flops if name not in owner]
        if missing:
            errors.append(f"{level}: {len(missing)} of {len(flops)} scan flops lie on no chain, {missing[0]} first")
        for name, (cell, _) in design.instances.items():
            if cell in self.designs:
                for j in range(CHAINS):
                    if used.get((name, j), 0) != 1:
                        errors.append(f"{level}: chain {j} of {name} is walked {used.get((name, j), 0)} times")
        return errors, len(flops)


def total_flops(designs, level, counts):
    count = counts[level]
    for cell, _ in designs[level].instances.values():
        if cell in designs:
            count += total_flops(designs, cell, counts)
    return count


# MODELS
# The kit's models carry the regular-Vt suffix alone, so a copy is written for each suffix that the netlists use.
def write_models(out, kit, suffixes):
    folder = os.path.join(out, 'models')
    os.makedirs(folder, exist_ok=True)
    paths = []
    for source in sorted(glob.glob(os.path.join(kit, 'asap7sc7p5t_*.v'))):
        text = open(source).read()
        for suffix in suffixes:
            path = os.path.abspath(os.path.join(folder, os.path.basename(source)[:-2] + f"_{suffix}.v"))
            with open(path, 'w') as copy:
                copy.write(re.sub(r'_ASAP7_75t_R\b', f'_ASAP7_75t_{suffix}', text))
            paths.append(path)
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('level')
    parser.add_argument('out')
    parser.add_argument('netlists', nargs='+')
    parser.add_argument('--testbench', default='tb/scan/scan_shift_tb.sv')
    arguments = parser.parse_args()
    level, out = arguments.level, arguments.out
    os.makedirs(out, exist_ok=True)
    for name in ('expected.txt', 'files.f', 'chains.txt', 'sim.log'):
        if os.path.exists(os.path.join(out, name)):
            os.remove(os.path.join(out, name))
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    kit = os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms', 'asap7', 'verilog', 'stdcell')

    # INPUTS
    errors = []
    modules = {}
    for path in arguments.netlists:
        if not os.path.isfile(path):
            errors.append(f"no netlist at {path}")
            continue
        try:
            modules.update(read_netlist(path))
        except (IndexError, ValueError, KeyError) as error:
            errors.append(f"cannot parse {path}: {error!r}")
    if level not in modules:
        errors.append(f"no module {level} in {' '.join(arguments.netlists)}")
        for message in errors:
            print(f"FAIL {message}")
        return 1

    cells = {cell for module in modules.values() for cell, _, _ in module.instances}
    suffixes = sorted({match.group(1) for cell in cells for match in [re.search(r'_ASAP7_75t_([A-Z]+)$', cell)]
                       if match})
    models = write_models(out, kit, suffixes)
    macro_models = sorted(glob.glob(os.path.join(root, 'sim', 'models', 'fakeram*.v')))
    directions = read_directions(models + macro_models)
    unknown = sorted(cell for cell in cells if cell not in directions and cell not in modules)
    if unknown:
        errors.append(f"no model for {', '.join(unknown)}")

    # TRACE
    designs = {name: Design(module, directions, modules) for name, module in modules.items()}
    tracer = Tracer(designs)
    counts = {}
    report = []
    for name in [level] + sorted(set(modules) - {level}):
        found, counts[name] = tracer.coverage(name)
        errors += found
        for k in range(CHAINS):
            result = tracer.trace(name, k)
            if result['error']:
                errors.append(f"{name} chain {k} {result['error']}")
                line = f"{name} chain {k}: broken, {result['error']}"
            else:
                line = (f"{name} chain {k}: {result['flops']} flops, {result['inversions']} inversions, "
                        f"scan_in[{result['start']}] to scan_out[{k}]")
                if result['start'] != k:
                    errors.append(f"{name} chain {k} starts at scan_in[{result['start']}]")
                if result['blocks']:
                    line += ' through ' + ' '.join(f"{block}[{j}]" for block, j in result['blocks'])
            report.append(line)
        report.append(f"{name}: {counts[name]} scan flops of its own")

    # EXPECTATION FOR THE TESTBENCH
    # One line a chain: index, flop count and inversions, with -1 where the trace failed. The flush length covers
    # the longest traced chain, and at least an even share of every flop, so a chain that the trace lost is still
    # flushed.
    lengths = [tracer.trace(level, k) for k in range(CHAINS)]
    longest = max([result['flops'] for result in lengths if not result['error']] +
                  [math.ceil(total_flops(designs, level, counts) / CHAINS)])
    with open(os.path.join(out, 'expected.txt'), 'w') as expected:
        expected.write(f"flush {longest + MARGIN}\n")
        for k, result in enumerate(lengths):
            broken = result['error'] or result['start'] != k
            expected.write(f"chain {k} {-1 if broken else result['flops']} "
                           f"{-1 if broken else result['inversions']}\n")

    with open(os.path.join(out, 'files.f'), 'w') as files:
        files.write(f"+define+SCAN_DUT={level}\n")
        for path in models + macro_models + [os.path.abspath(path) for path in arguments.netlists]:
            files.write(path + '\n')
        files.write(os.path.join(root, arguments.testbench) + '\n')

    with open(os.path.join(out, 'chains.txt'), 'w') as chains:
        chains.write('\n'.join(report + [f"FAIL {message}" for message in errors]) + '\n')
    print('\n'.join(line for line in report if line.startswith(level)))
    for message in errors:
        print(f"FAIL {message}")
    return 1 if errors else 0


if __name__ == '__main__':
    sys.exit(main())
