#!/usr/bin/env python3
"""Port-trace comparison of two RTL builds on every bench run."""
import argparse
import concurrent.futures
import glob
import hashlib
import json
import os
import shlex
import subprocess
import sys
import time

# Trace fields as tests/compare/lp_compare_top.sv writes them, after the time
CONTROL = ['state', 'op3', 'nco_step', 'ds_start', 'ds_lane']
PORTS = ['det_strobe', 'rec_clk', 'rec_valid', 'rec_data', 'prdata', 'pready', 'pslverr', 'scan_out']
DETECT = ['passed', 'metric_p', 'greater', 'gb_i_p', 'gb_q_p', 'ga_i_p', 'ga_q_p', 'theta']
FIELDS = ['state', 'op3'] + PORTS + ['nco_step', 'ds_start', 'ds_lane'] + DETECT + \
    ['real3', 'imag3', 'cfo_done', 'cfo_angle']
INDEX = {name: position + 1 for position, name in enumerate(FIELDS)}

# Control states, and those in which the control reads the datapath
STATE_NAMES = ['WARM', 'SEARCH', 'PEAK', 'TRACK', 'GA_CHECK', 'CEF_WAIT', 'FRAME']
READING = {'1', '2', '3', '4'}

TOP = 'lp_compare_top'


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--design', required=True, help='design description whose bench runs are compared')
    parser.add_argument('--bench', required=True, help='folder of the patched bench (sswd_tb.sv and its includes)')
    parser.add_argument('--reference', required=True, help='folder of the reference RTL')
    parser.add_argument('--gated', required=True, help='folder of the gated RTL')
    parser.add_argument('--reference-build', required=True, help='build folder of the reference bench')
    parser.add_argument('--gated-build', required=True, help='build folder of the gated bench')
    parser.add_argument('--out', required=True, help='folder for the run logs and traces')
    parser.add_argument('--top-file', required=True, help='the bench wrapper that writes the trace')
    parser.add_argument('--library', action='append', default=[], help='macro and cell models')
    parser.add_argument('--verilator', default='verilator')
    parser.add_argument('--flags', default='', help='Verilator flags of the bench')
    parser.add_argument('--jobs', type=int, default=4)
    parser.add_argument('--build-timeout', type=int, default=900, help='seconds')
    parser.add_argument('--run-timeout', type=int, default=300, help='seconds')
    parser.add_argument('--keep-traces', action='store_true', help='keep the traces of runs that compare equal')
    parser.add_argument('--expect-difference', action='store_true',
                        help='pass only if every run ends and at least one differs (a wrong gate)')
    return parser.parse_args()


def bench_runs(design_path):
    """Return the design's runs as (name, plusargs) with the first clock's period added, as sign-off runs them."""
    design = json.load(open(design_path))
    period = design['clocks'][0]['period_ns']
    defines = design['bench'].get('defines') or []
    runs = []
    for plusargs in design['bench']['plusargs']:
        words = plusargs.split()
        name = words[0].split('=', 1)[-1]
        if name in [run[0] for run in runs]:
            name = f'{name}_{len(runs)}'
        runs.append((name, words + [f'+period_ns={period}']))
    return runs, defines


def file_digest(paths, command):
    digest = hashlib.sha256(' '.join(command).encode())
    for path in sorted(paths):
        digest.update(path.encode())
        with open(path, 'rb') as handle:
            digest.update(handle.read())
    return digest.hexdigest()


def build(label, rtl, folder, arguments, defines):
    """Build the bench on the RTL in folder, or keep an earlier build of the same sources and command."""
    rtl_files = sorted(glob.glob(os.path.join(rtl, '*.v')))
    bench_files = sorted(glob.glob(os.path.join(arguments.bench, '*.sv')))
    if not rtl_files or not bench_files:
        return False, f'{label}: no RTL in {rtl} or no bench in {arguments.bench}'
    binary = os.path.join(folder, 'bench', 'V' + TOP)
    command = [arguments.verilator] + shlex.split(arguments.flags) + ['-I' + arguments.bench] + \
        ['+define+' + define for define in defines] + \
        ['--top-module', TOP, '-Mdir', os.path.join(folder, 'bench'), arguments.top_file,
         os.path.join(arguments.bench, 'sswd_tb.sv')] + rtl_files + arguments.library
    stamp = file_digest(rtl_files + bench_files + [arguments.top_file] + arguments.library, command)
    stamp_path = os.path.join(folder, 'build.sha')
    if os.path.exists(binary) and os.path.exists(stamp_path) and open(stamp_path).read().strip() == stamp:
        return True, f'{label}: kept the build in {folder}'
    os.makedirs(folder, exist_ok=True)
    if os.path.exists(stamp_path):
        os.remove(stamp_path)
    log_path = os.path.join(folder, 'build.log')
    start = time.time()
    with open(log_path, 'w') as log:
        log.write(' '.join(shlex.quote(word) for word in command) + '\n')
        log.flush()
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=arguments.build_timeout).returncode
        except subprocess.TimeoutExpired:
            return False, f'{label}: build timed out after {arguments.build_timeout} s ({log_path})'
    if status != 0 or not os.path.exists(binary):
        return False, f'{label}: build failed with status {status} ({log_path})'
    with open(stamp_path, 'w') as handle:
        handle.write(stamp + '\n')
    return True, f'{label}: built in {time.time() - start:.0f} s from {len(rtl_files)} RTL files of {rtl}'


def simulate(binary, name, plusargs, out, label, timeout):
    """Run one bench run; return its result: ended, verdict, problem, seconds."""
    trace = os.path.join(out, f'{name}.{label}.trace')
    log_path = os.path.join(out, f'{name}.{label}.log')
    if os.path.exists(trace):
        os.remove(trace)
    start = time.time()
    problem = None
    with open(log_path, 'w') as log:
        try:
            status = subprocess.run([binary] + plusargs + ['+trace=' + trace], stdout=log,
                                    stderr=subprocess.STDOUT, timeout=timeout).returncode
            if status != 0:
                problem = f'exit status {status}'
        except subprocess.TimeoutExpired:
            problem = f'timed out after {timeout} s'
    seconds = time.time() - start
    lines = [line.rstrip('\n') for line in open(log_path, errors='replace')]
    verdicts = [line for line in lines if line.startswith('BENCH PASS') or line.startswith('BENCH FAIL')]
    if problem is None and not verdicts:
        problem = 'no verdict line'
    if problem is None and any('ERROR watchdog:' in line for line in lines):
        problem = "the bench's watchdog ended it"
    verdict = verdicts[-1] if verdicts else 'none'
    return {'trace': trace, 'log': log_path, 'problem': problem, 'verdict': verdict, 'seconds': seconds}


def read_trace(path):
    """Yield the trace's cycle lines; raise ValueError on a bad header or a missing end."""
    with open(path) as handle:
        header = handle.readline().split()
        names = [field.split(':')[0] for field in header[2:]]
        if header[:2] != ['fields', 'time'] or names != FIELDS:
            raise ValueError(f'{path}: unexpected fields {" ".join(header)}')
        cycles = 0
        for line in handle:
            if line.startswith('end '):
                if int(line.split()[1]) != cycles:
                    raise ValueError(f'{path}: ends at {line.split()[1]} cycles after {cycles} lines')
                return
            cycles += 1
            yield line
    raise ValueError(f'{path}: no end line (the run did not finish)')


def compared_fields(words):
    """Fields that count in this cycle: the control and ports always, the datapath in a reading state."""
    fields = CONTROL + PORTS
    if words[INDEX['state']] in READING:
        fields = fields + DETECT + ['cfo_done']
        if words[INDEX['op3']] != '0':
            fields = fields + ['real3', 'imag3']
        if words[INDEX['cfo_done']] == '1':
            fields = fields + ['cfo_angle']
    return fields


def compare(reference_path, gated_path):
    """Compare two traces cycle for cycle; return counts and the first differences."""
    result = {'cycles': 0, 'reading': 0, 'held': 0, 'differing': 0, 'port_differing': 0, 'first': None,
              'first_port': None, 'signals': {}, 'error': None}
    reference_lines = read_trace(reference_path)
    gated_lines = read_trace(gated_path)
    try:
        while True:
            reference_line = next(reference_lines, None)
            gated_line = next(gated_lines, None)
            if reference_line is None or gated_line is None:
                if reference_line is not None or gated_line is not None:
                    longer = 'reference' if gated_line is None else 'gated'
                    remaining = 1 + sum(1 for _ in (reference_lines if gated_line is None else gated_lines))
                    result['length'] = f'the {longer} trace is {remaining} cycles longer'
                    result['differing'] += 1
                    if result['first'] is None:
                        result['first'] = (result['cycles'], None, 'length', result['length'], '', '')
                break
            cycle = result['cycles']
            result['cycles'] += 1
            reference_words = reference_line.split()
            if reference_words[INDEX['state']] in READING:
                result['reading'] += 1
            if reference_line == gated_line:
                continue
            gated_words = gated_line.split()
            fields = set(compared_fields(reference_words)) | set(compared_fields(gated_words))
            differing = [name for name in FIELDS if name in fields
                         and reference_words[INDEX[name]] != gated_words[INDEX[name]]]
            if not differing:
                result['held'] += 1
                continue
            result['differing'] += 1
            for name in differing:
                result['signals'][name] = result['signals'].get(name, 0) + 1
            state = STATE_NAMES[int(reference_words[INDEX['state']], 16)]
            entry = (cycle, reference_words[0], differing[0], state, reference_words[INDEX[differing[0]]],
                     gated_words[INDEX[differing[0]]])
            if result['first'] is None:
                result['first'] = entry
            ports = [name for name in differing if name in PORTS]
            if ports:
                result['port_differing'] += 1
                if result['first_port'] is None:
                    result['first_port'] = (cycle, reference_words[0], ports[0], state,
                                            reference_words[INDEX[ports[0]]], gated_words[INDEX[ports[0]]])
    except ValueError as error:
        result['error'] = str(error)
    return result


def describe(entry):
    cycle, when, signal, state, reference, gated = entry
    if signal == 'length':
        return f'cycle {cycle}: {state}'
    return f'cycle {cycle} ({when} ns, state {state}): {signal} reference {reference}, gated {gated}'


def main():
    arguments = parse_arguments()
    start = time.time()
    runs, defines = bench_runs(arguments.design)
    os.makedirs(arguments.out, exist_ok=True)
    print(f'lp_compare: {len(runs)} runs of {arguments.design}, defines {" ".join(defines) or "none"}, '
          f'{arguments.jobs} jobs on cores {sorted(os.sched_getaffinity(0))}', flush=True)

    # Build both benches side by side
    builds = [('reference', arguments.reference, arguments.reference_build),
              ('gated', arguments.gated, arguments.gated_build)]
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        outcomes = list(pool.map(lambda item: build(*item, arguments, defines), builds))
    for built, message in outcomes:
        print(f'lp_compare: {message}', flush=True)
    if not all(built for built, _ in outcomes):
        print('lp_compare: FAIL (a bench did not build)')
        return 1

    # Run every bench run on both builds
    binaries = {label: os.path.join(folder, 'bench', 'V' + TOP) for label, _, folder in builds}
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {pool.submit(simulate, binaries[label], name, plusargs, arguments.out, label,
                               arguments.run_timeout): (name, label)
                   for name, plusargs in runs for label in binaries}
        for future in concurrent.futures.as_completed(futures):
            name, label = futures[future]
            results[name, label] = future.result()
            run = results[name, label]
            print(f'lp_compare: {name} on {label}: {run["seconds"]:.1f} s, {run["verdict"]}'
                  f'{", " + run["problem"] if run["problem"] else ""}', flush=True)

    # Compare each run's traces
    ended = 0
    differing_runs = []
    totals = [0, 0]
    print('lp_compare: clk_samp cycles compared, of them reading (SEARCH, PEAK, TRACK or GA_CHECK, datapath '
          'compared), held (only the datapath differs, outside those states) and differing')
    print(f'{"run":<12} {"cycles":>8} {"reading":>8} {"held":>7} {"differ":>7}  result')
    for name, plusargs in runs:
        problems = [f'{label}: {results[name, label]["problem"]} ({results[name, label]["log"]})'
                    for label in binaries if results[name, label]['problem']]
        if problems:
            print(f'{name:<12} {"-":>8} {"-":>8} {"-":>7} {"-":>7}  did not end: {"; ".join(problems)}')
            continue
        outcome = compare(results[name, 'reference']['trace'], results[name, 'gated']['trace'])
        if outcome['error']:
            print(f'{name:<12} {"-":>8} {"-":>8} {"-":>7} {"-":>7}  trace unreadable: {outcome["error"]}')
            continue
        ended += 1
        totals[0] += outcome['cycles']
        totals[1] += outcome['reading']
        verdicts = f'bench {results[name, "reference"]["verdict"]} / {results[name, "gated"]["verdict"]}'
        counts = f'{name:<12} {outcome["cycles"]:>8} {outcome["reading"]:>8} {outcome["held"]:>7} ' \
            f'{outcome["differing"]:>7}'

        # Keep the traces of an unexpected difference only
        if not arguments.keep_traces and (outcome['differing'] == 0 or arguments.expect_difference):
            for label in binaries:
                os.remove(results[name, label]['trace'])
        if outcome['differing'] == 0:
            print(f'{counts}  equal, {verdicts}')
            continue
        differing_runs.append(name)
        signals = ', '.join(f'{signal} {count}' for signal, count in sorted(outcome['signals'].items()))
        print(f'{counts}  DIFFER, {verdicts}')
        print(f'    first difference at {describe(outcome["first"])}')
        if outcome['first_port'] and outcome['first_port'] != outcome['first']:
            print(f'    first port difference at {describe(outcome["first_port"])}')
        print(f'    cycles with a port difference {outcome["port_differing"]}; cycles by signal: {signals or "-"}')
        if 'length' in outcome:
            print(f'    {outcome["length"]}')

    # Judge
    seconds = time.time() - start
    print(f'lp_compare: {totals[0]} cycles compared, {totals[1]} of them with the datapath')
    all_ended = ended == len(runs)
    if arguments.expect_difference:
        passed = all_ended and bool(differing_runs)
        print(f'lp_compare: {len(differing_runs)} of {len(runs)} runs differ, {len(runs) - ended} did not end, '
              f'a difference was expected')
    else:
        passed = all_ended and not differing_runs
        print(f'lp_compare: {len(differing_runs)} of {len(runs)} runs differ, {len(runs) - ended} did not end')
    print(f'lp_compare: {"PASS" if passed else "FAIL"} in {seconds:.0f} s')
    return 0 if passed else 1


if __name__ == '__main__':
    sys.exit(main())
