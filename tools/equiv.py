#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import shutil
import signal
import subprocess
import sys
import time

MEANINGS = {
    1: 'not equivalent',
    2: 'no answer',
    3: 'netlist refused',
    4: 'job, library or reference refused',
    5: 'checker could not run',
}


def parse_args():
    parser = argparse.ArgumentParser(description='prove a netlist equal to the RTL and print one PASS or FAIL line')
    parser.add_argument('--name', required=True, help='label of the run, such as the stage')
    parser.add_argument('--work', required=True, help='working folder, rebuilt on each run')
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--source', help='netlist that the candidate was copied from, for the record')
    parser.add_argument('--top', required=True)
    parser.add_argument('--rtl', nargs='+', required=True)
    parser.add_argument('--lib', nargs='+', required=True)
    parser.add_argument('--clock', nargs='+', required=True)
    parser.add_argument('--hints', required=True, help='inner stages of the synthesis run that made the netlist')
    parser.add_argument('--constant', nargs='*', default=[], help='NAME=0|1 inputs held in both designs')
    parser.add_argument('--remove-port', nargs='*', default=[], help='outputs taken off the reference')
    parser.add_argument('--ignore-cell', nargs='*', default=[], help='cells without function, such as taps')
    parser.add_argument('--threads', type=int, default=4)
    parser.add_argument('--budget', type=int, default=300, help='wall budget in seconds')
    parser.add_argument('--memory-gb', type=int, default=8)
    parser.add_argument('--checker', default='eqcheck')
    parser.add_argument('--synthesis', default='gatesyn')
    return parser.parse_args()


def quoted(items):
    return '[' + ', '.join(f"'{item}'" for item in items) + ']'


def digest(path):
    with open(path, 'rb') as source:
        return hashlib.sha256(source.read()).hexdigest()[:12]


def finish(args, work, verdict, lines=()):
    text = [f'equiv {args.name}: {line}' for line in lines] + [f'equiv {args.name}: {verdict}']
    with open(os.path.join(work, 'result.txt'), 'w') as result:
        result.write('\n'.join(text) + '\n')
    print('\n'.join(text))
    sys.exit(0 if verdict.startswith('PASS') else 1)


def main():
    args = parse_args()

    # The checker refuses paths through a symbolic link and inputs in its own folder, so it runs in the
    # resolved folder with every input one level below.
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, 'inputs')
    shutil.rmtree(inputs, ignore_errors=True)
    for name in ('job.yaml', 'report.json', 'check.log', 'run.log', 'reference.log', 'result.txt'):
        if os.path.exists(os.path.join(work, name)):
            os.remove(os.path.join(work, name))
    os.makedirs(inputs)

    for path in [args.netlist, args.hints] + args.rtl + ([args.source] if args.source else []):
        if not os.path.exists(path):
            finish(args, work, f'FAIL, {path} is missing')

    # reference
    reference = os.path.join(inputs, 'reference.v')
    command = [args.synthesis, 'ref', '--top', args.top, '--threads', str(args.threads)]
    for library in args.lib:
        command += ['--lib', library]
    for port in args.remove_port:
        command += ['--remove-port', port]
    command += ['-o', reference, '--findings', os.path.join(inputs, 'reference.findings')] + args.rtl
    with open(os.path.join(work, 'reference.log'), 'w') as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            finish(args, work, f'FAIL, the reference could not be written (see {work}/reference.log)')

    # netlist and hints
    shutil.copyfile(args.netlist, os.path.join(inputs, 'netlist.v'))
    shutil.copytree(args.hints, os.path.join(inputs, 'stages'))

    # job
    boxes = 'inputs/reference.v.boxes'
    job = [
        'input_paths:',
        f"  - ['inputs/reference.v', '{boxes}']",
        f"  - ['inputs/netlist.v', '{boxes}']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f'liberty_files: {quoted(args.lib)}',
        'mode: replace',
        'golden_x: free',
        'coarse_cells: true',
        f'clock: {quoted(args.clock)}',
    ]
    # With several clocks the pulse guard has to be off, so glitches and crossings go unchecked.
    if len(args.clock) > 1:
        job.append('control_rule: off')
    if args.constant:
        job.append('constants: {' + ', '.join(item.replace('=', ': ') for item in args.constant) + '}')
    if args.ignore_cell:
        job.append(f'ignored_cells: {quoted(args.ignore_cell)}')
    # Keys that the synthesis run asks for in its hints, such as the reading of its clock gates as enables
    with open(os.path.join(args.hints, 'hints.lec')) as hints:
        for line in hints:
            if line.startswith('# the job needs '):
                job.append(line[len('# the job needs '):].strip())
    job += [
        "hints: ['inputs/stages']",
        f'threads: {args.threads}',
        f'budget_wall_s: {args.budget}',
        f'budget_rss_gb: {args.memory_gb}',
        "report_json: 'report.json'",
        "log_file: 'check.log'",
    ]
    with open(os.path.join(work, 'job.yaml'), 'w') as job_file:
        job_file.write('\n'.join(job) + '\n')

    # check
    # The budget is the checker's own. The outer limit only catches a run that overstays it, and such
    # a run is a failure like any other without an answer.
    started = time.monotonic()
    with open(os.path.join(work, 'run.log'), 'w') as log:
        process = subprocess.Popen([args.checker, '--config', 'job.yaml'], cwd=work, stdout=log,
                                   stderr=subprocess.STDOUT, start_new_session=True)
        try:
            status = process.wait(timeout=args.budget + 120)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            finish(args, work, f'FAIL, no answer within {args.budget} s (stopped after '
                               f'{time.monotonic() - started:.0f} s)')
    elapsed = time.monotonic() - started

    source = args.source or args.netlist
    netlist_line = f'netlist {source} (sha256 {digest(source)}), reference from {len(args.rtl)} RTL files'
    report_path = os.path.join(work, 'report.json')
    if not os.path.exists(report_path):
        finish(args, work, f'FAIL, exit {status} ({MEANINGS.get(status, "unknown")}), no report (see {work}/run.log)',
               [netlist_line])
    with open(report_path) as source:
        report = json.load(source)

    lines = [netlist_line]
    lines += [f'assumes {item}' for item in report.get('assumes', [])]

    # points that were not proved, listed even under a pass
    misses = []
    for design in report.get('designs', []):
        points = design.get('compare_points', {})
        for key in ('one_sided', 'agreed_open', 'open', 'broken', 'cell_mismatch'):
            if points.get(key):
                misses.append(f"{design['role']} {key.replace('_', ' ')} {points[key]}")
        for key, count in points.get('skipped', {}).items():
            if count:
                misses.append(f"{design['role']} skipped as {key.replace('_', ' ')} {count}")
        if design.get('free_variables', {}).get('one_sided'):
            misses.append(f"{design['role']} one-sided inputs {design['free_variables']['one_sided']}")
    counted = report.get('counted', {})
    if counted.get('sinks_let_off'):
        misses.append(f"sinks let off {counted['sinks_let_off']}")
    if any(counted.get('no_source_let_off', [])):
        misses.append('points without a source let off')
    lines += [f'not proved: {miss}' for miss in misses]

    comparison = report.get('comparison', {})
    compared = comparison.get('compare_points_compared', 0)
    outputs = counted.get('outputs_compared', 0)
    pins = counted.get('box_pins_compared', 0)
    stores = counted.get('stores', [0, 0])
    summary = (f'{compared} points ({outputs} outputs, {pins} macro pins, {compared - outputs - pins} other), '
               f'registers {stores[0]} in the RTL and {stores[1]} in the netlist, {elapsed:.1f} s with '
               f'{args.threads} threads')
    if status == 0 and report.get('verdict') == 'EQUIVALENT' and not misses:
        finish(args, work, f'PASS, {summary}', lines)
    why = report.get('why') or report.get('verdict', '')
    reason = MEANINGS.get(status, f'exit {status}')
    if status == 0:
        reason = 'points left unproved'
    finish(args, work, f'FAIL, {reason}: {why} ({elapsed:.1f} s, see {work}/run.log)', lines)


if __name__ == '__main__':
    main()
