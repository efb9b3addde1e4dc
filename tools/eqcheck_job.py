#!/usr/bin/env python3
"""Equivalence job for rawc."""

import pathlib
import re
import sys


def strip_ports(text, ports):
    """Turn output ports into internal wires, since the reference lacks them."""
    for port in ports:
        header = re.compile(r'(module\s+rawc\s*\()([^;]*?)\);', re.S)
        match = header.search(text)
        if not match:
            sys.exit('eqcheck job: no module rawc in the netlist')
        names = [name.strip() for name in match.group(2).split(',')]
        if port not in names:
            sys.exit(f'eqcheck job: the netlist has no port {port}')
        names.remove(port)
        text = text[:match.start()] + match.group(1) + ', '.join(names) + ');' + text[match.end():]
        text, count = re.subn(rf'\boutput(\s+\[[^\]]+\])?\s+{port}\s*;', rf'wire\1 {port};', text)
        if count != 1:
            sys.exit(f'eqcheck job: no single declaration of the output {port}')
    return text


def main():
    netlist, work, libraries, clocks, threads, wall = sys.argv[1:7]
    work = pathlib.Path(work)
    inputs = work / 'in'
    inputs.mkdir(parents=True, exist_ok=True)

    print(f'eqcheck job: copying {netlist} without scan_out')
    text = pathlib.Path(netlist).read_text()
    (inputs / 'net.v').write_text(strip_ports(text, ['scan_out']))

    # An x or an undriven net of the RTL may take any value in the netlist
    findings = (inputs / 'findings.txt').read_text().splitlines()
    loose = [line for line in findings if line.split(' ', 1)[0] in ('x', 'undriven', 'full_case', 'parallel_case')]
    for line in loose:
        print(f'eqcheck job: reference finding: {line}')
    golden_x = 'dont_care' if loose else 'free'

    liberty = ', '.join(f"'{name}'" for name in libraries.split())
    clock = ', '.join(f"'{name}'" for name in clocks.split())
    job = f"""input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'rawc'
verilog_design2_top: 'rawc'
liberty_files: [{liberty}]
mode: replace
golden_x: {golden_x}
coarse_cells: true
clock: [{clock}]
reset: {{rst_pix_n: 0, rst_link_n: 0}}
reset_cycles: 8
control_rule: off
constants: {{scan_en: 0, test_mode: 0}}
hints: ['in/stages']
threads: {threads}
budget_wall_s: {wall}
report_json: 'report.json'
log_file: 'eqcheck.log'
"""
    (work / 'job.yaml').write_text(job)
    print(f'eqcheck job: wrote {work / "job.yaml"}')


if __name__ == '__main__':
    main()
