import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time

level, netlist, work, threads, wall = sys.argv[1:6]
sources = sys.argv[6:]

# WORKING FOLDER
# eqcheck refuses paths through a link and inputs in its own folder, so it runs in the real folder and reads
# everything from inputs/ below it.
root = os.getcwd()
work = os.path.realpath(work)
inputs = os.path.join(work, 'inputs')
shutil.rmtree(inputs, ignore_errors=True)
os.makedirs(inputs)
for name in ('job.yaml', 'eqcheck.log', 'report.json', 'result.txt'):
    if os.path.exists(os.path.join(work, name)):
        os.remove(os.path.join(work, name))

# LIBRARIES
platform = os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms', 'asap7', 'lib', 'NLDM')
libraries = []
for vt in ('LVT', 'RVT', 'SLVT'):
    for group in ('INVBUF_%s_SS_nldm_220122.lib.gz', 'SIMPLE_%s_SS_nldm_211120.lib.gz',
                  'AO_%s_SS_nldm_211120.lib.gz', 'OA_%s_SS_nldm_211120.lib.gz', 'SEQ_%s_SS_nldm_220123.lib'):
        libraries.append(os.path.join(platform, 'asap7sc7p5t_' + group % vt))

# Macros with a view in the kit are compared at their pins as library cells, and the partitions at the top as
# black boxes, since each partition is proved at its own level.
design = json.load(open(os.path.join(root, 'designs', level + '.json')))
clocks = [clock['port'] for clock in design['clocks']]
boxes = []
for macro in design['macros']:
    view = os.path.join(platform, macro + '.lib')
    if os.path.exists(view):
        libraries.append(view)
    else:
        boxes.append(macro)

# CANDIDATE
# The chains are stitched in layout while the RTL ties scan_out low, so scan_out becomes an internal wire of the copy.
with open(netlist) as source:
    text = source.read()
header, semicolon, body = text.partition(';')
header, found = re.subn(r',\s*scan_out\b', '', header)
body, declared = re.subn(r'^(\s*)output(\s+(?:\[\d+:\d+\]\s*)?scan_out\s*;)', r'\1wire\2', body, count=1,
                         flags=re.M)
if found != 1 or declared != 1:
    sys.exit(f'{level}: no scan_out port in {netlist}')
with open(os.path.join(inputs, 'netlist.v'), 'w') as target:
    target.write(header + semicolon + body)

# REFERENCE
command = os.environ.get('SYNTH_REF', 'gatesyn ref').split()
command += ['--top', level, '--ignore-assertions', '--remove-port', 'scan_out', '--threads', threads,
            '-o', os.path.join(inputs, 'reference.v'), '--findings', os.path.join(work, 'findings.txt')]
for library in libraries:
    command += ['--lib', library]
for box in boxes:
    command += ['--blackbox', box]
with open(os.path.join(work, 'reference.log'), 'w') as log:
    if subprocess.run(command + sources, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
        sys.exit(f'{level}: the reference was not written, see {work}/reference.log')

# JOB
hints = os.path.realpath(os.path.join(root, 'build', level, 'synth', 'stages'))
quoted = lambda items: '[' + ', '.join(f"'{item}'" for item in items) + ']'
job = f"""input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/netlist.v', 'inputs/reference.v.boxes']
verilog_design1_top: '{level}'
verilog_design2_top: '{level}'
liberty_files: {quoted(libraries)}
mode: replace
golden_x: free
coarse_cells: true
clock: {quoted(clocks)}
constants: {{scan_en: 0}}
hints: {quoted([hints])}
threads: {threads}
budget_wall_s: {wall}
log_file: 'eqcheck.log'
report_json: 'report.json'
"""
with open(os.path.join(work, 'job.yaml'), 'w') as target:
    target.write(job)

# CHECK
# Only exit 0 is a proof. The outer time-out covers a run that overstays its own budget.
start = time.time()
with open(os.path.join(work, 'run.log'), 'w') as log:
    command = os.environ.get('EQCHECK', 'eqcheck').split() + ['--config', 'job.yaml']
    process = subprocess.Popen(command, cwd=work, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
    try:
        code = process.wait(timeout=int(wall) + 300)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        code = 2
seconds = time.time() - start
result = {0: 'equal', 1: 'different', 2: 'no answer'}.get(code, f'refused or failed (exit {code})')
with open(os.path.join(work, 'result.txt'), 'w') as target:
    target.write(f'{result}\n')
with open(os.path.join(work, 'run.log')) as log:
    for line in log:
        if 'Verdict:' in line or 'Found difference for' in line:
            print(line.rstrip()[:600])
print(f'{level}: {result} in {seconds:.0f} s')
sys.exit(0 if code == 0 else 1)
