#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import shutil
import string
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
SCAN_PORTS = ['scan_out']
PHYSICAL_ONLY = re.compile(r'^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\s*\);\n', re.MULTILINE)


def liberty_files():
    platform = os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms', 'asap7')
    files = []
    for vt in ('LVT', 'SLVT'):
        for group in ('AO', 'INVBUF', 'OA', 'SIMPLE', 'SEQ'):
            pattern = f'asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib*'
            found = sorted(glob.glob(os.path.join(platform, 'lib', 'NLDM', pattern)))
            if len(found) != 1:
                sys.exit(f'prove: expected one library for {pattern}, found {len(found)}')
            files += found
    return files


def netlist_from_database(database, target, work):
    script = os.path.join(work, 'write_netlist.tcl')
    with open(script, 'w') as out:
        out.write(f'read_db {database}\n')
        out.write(f'write_verilog {target}\n')
    with open(os.path.join(work, 'write_netlist.log'), 'w') as log:
        subprocess.run(['laypnr', '-no_init', '-exit', script], check=True, stdout=log, stderr=subprocess.STDOUT)


def remove_physical_cells(path):
    with open(path) as netlist:
        text = netlist.read()
    with open(path, 'w') as netlist:
        netlist.write(PHYSICAL_ONLY.sub('', text))


def remove_ports(path, top, ports):
    with open(path) as netlist:
        text = netlist.read()
    split = text.index(';', text.index('module ' + top + ' '))
    header = text[:split]
    body = text[split:]
    for port in ports:
        header, count = re.subn(r'\s*,\s*' + port + r'\b', '', header)
        if count != 1:
            sys.exit(f'prove: port {port} not found in the module header of {path}')
        body, count = re.subn(r'\boutput(\s*\[[^\]]*\])?\s+' + port + r'\s*;', r'wire\1 ' + port + ';', body, count=1)
        if count != 1:
            sys.exit(f'prove: no output declaration of {port} in {path}')
    with open(path, 'w') as netlist:
        netlist.write(header + body)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--top', default='rtu_tile')
    parser.add_argument('--blackbox', action='append', default=[], help='module compared at its pins')
    parser.add_argument('--macro-lib', action='append', default=[], help='Liberty of a macro, read after the cells')
    parser.add_argument('--netlist', required=True, help='Verilog netlist or layout database (.odb)')
    parser.add_argument('--stages', help='folder of inner synthesis stages, used as hints')
    parser.add_argument('--work', required=True)
    parser.add_argument('--scan', action='store_true', help='netlist has scan flops and stitched chains')
    parser.add_argument('--budget', type=int, default=1800, help='wall budget in seconds')
    parser.add_argument('--threads', type=int, default=4)
    parser.add_argument('sources', nargs='+')
    arguments = parser.parse_args()

    # the checker refuses symbolic links in any path and inputs beside its job
    work = os.path.realpath(arguments.work)
    inputs = os.path.join(work, 'in')
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)

    netlist = os.path.join(inputs, 'netlist.v')
    if arguments.netlist.endswith('.odb'):
        netlist_from_database(os.path.realpath(arguments.netlist), netlist, work)
    else:
        shutil.copyfile(arguments.netlist, netlist)

    # Taps and fill have no pins and are removed here, so any instance that the checker still drops is a fault.
    remove_physical_cells(netlist)
    if arguments.scan:
        remove_ports(netlist, arguments.top, SCAN_PORTS)

    hints = os.path.join(inputs, 'stages')
    if arguments.stages:
        shutil.copytree(arguments.stages, hints)
    else:
        os.makedirs(hints)

    libraries = liberty_files() + [os.path.realpath(library) for library in arguments.macro_lib]
    reference = ['gatesyn', 'ref', '--top', arguments.top, '-o', os.path.join(inputs, 'reference.v'),
                 '--findings', os.path.join(inputs, 'reference.findings')]
    for library in libraries:
        reference += ['--lib', library]
    for box in arguments.blackbox:
        reference += ['--blackbox', box]
    if arguments.scan:
        for port in SCAN_PORTS:
            reference += ['--remove-port', port]
    with open(os.path.join(work, 'reference.log'), 'w') as log:
        subprocess.run(reference + arguments.sources, check=True, stdout=log, stderr=subprocess.STDOUT)

    with open(os.path.join(HERE, arguments.top + '.job')) as template:
        job = string.Template(template.read()).substitute(
            liberty=', '.join(f"'{library}'" for library in libraries),
            threads=arguments.threads,
            budget=arguments.budget)
    if arguments.scan:
        job += 'constants: {scan_en: 0}\n'
    with open(os.path.join(work, 'job.yaml'), 'w') as out:
        out.write(job)

    # a hung solver still ends, a minute after the checker's own budget
    start = time.monotonic()
    with open(os.path.join(work, 'eqcheck.out'), 'w') as output:
        try:
            code = subprocess.run(['eqcheck', '--config', 'job.yaml'], cwd=work, stdout=output,
                                  stderr=subprocess.STDOUT, timeout=arguments.budget + 60).returncode
        except subprocess.TimeoutExpired:
            code = 124
    seconds = time.monotonic() - start

    verdict = 'NO-REPORT'
    reason = ''
    dropped = []
    report_path = os.path.join(work, 'report.json')
    if os.path.exists(report_path):
        with open(report_path) as report_file:
            report = json.load(report_file)
        verdict = report.get('verdict', verdict)
        reason = report.get('why') or report.get('claim') or ''
        dropped = report.get('counted', {}).get('instances_dropped', [])

    print(f'{arguments.top}: {verdict} (exit {code}) in {seconds:.1f} s, {arguments.netlist}')
    if reason:
        print(f'  {reason}')

    # anything short of a proof fails, an undecided point too
    if code == 0 and any(dropped):
        print(f'  instances dropped (golden, netlist): {dropped}')
        code = 1
    if code != 0 or verdict != 'EQUIVALENT':
        print(f'  log: {os.path.join(work, "eqcheck.log")}')
        sys.exit(code or 1)


if __name__ == '__main__':
    main()
