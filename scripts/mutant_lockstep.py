#!/usr/bin/env python3
import argparse
import glob
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# a mutant is a list of edits on the renamed copy: (module, old text, new text), and optionally
# one instance given a module copy of its own as (module, instance, enclosing module)
MUTANTS = {
    'top12': {
        'level': 'top',
        'edits': [('mut_sram_256x64', '.A_CLK(clk)', '.A_CLK(~clk)')],
    },
    'top16': {
        'level': 'top',
        'split': [('mut_reset_stage', 'u_slice1_reset', 'mut_clock_ctrl')],
        'edits': [
            ('mut_reset_stage_one', "      stage2_n <= 1'b0;\n", ''),
            ('mut_reset_stage_one', '      stage2_n <= stage1_n;\n', ''),
            ('mut_reset_stage_one', '  mut_reset_root u_root',
             '  always_ff @(posedge clk) begin\n    stage2_n <= stage1_n;\n  end\n\n  mut_reset_root u_root'),
        ],
    },
    'top25': {
        'level': 'top',
        'edits': [
            ('mut_reset_sync', "      stage2 <= 1'b0;\n", ''),
            ('mut_reset_sync', '      stage2 <= stage1;\n', ''),
            ('mut_reset_sync', '  assign rst_sync_n',
             '  always_ff @(posedge clk) begin\n    stage2 <= stage1;\n  end\n\n  assign rst_sync_n'),
        ],
    },
    'top91': {
        'level': 'top',
        'split': [('mut_slice', 'u_slice1', 'mut_top'),
                  ('mut_slice_scheduler', 'u_scheduler', 'mut_slice_one')],
        'edits': [('mut_slice_scheduler_one',
                   'assign cancel = reading_valid & (reading_kind != KIND_CFG) & ~reading_second & ~second_taken;',
                   "assign cancel = 1'b0 & ~second_taken;")],
    },
    'top94': {
        'level': 'top',
        'split': [('mut_xbar_arbiter', 'u_arbiter3', 'mut_crossbar')],
        'edits': [
            ('mut_xbar_arbiter_one', "      holdoff <= '0;\n", ''),
            ('mut_xbar_arbiter_one',
             "      if (granting) begin\n        holdoff <= 2'd3;\n        last <= chosen;\n"
             "      end else if (holdoff != 2'd0) begin\n        holdoff <= holdoff - 2'd1;\n      end\n",
             '      if (granting) begin\n        last <= chosen;\n      end\n'),
            ('mut_xbar_arbiter_one', '  // destination register of the path',
             "  always_ff @(posedge clk) begin\n    if (granting) begin\n      holdoff <= 2'd3;\n"
             "    end else if (holdoff != 2'd0) begin\n      holdoff <= holdoff - 2'd1;\n    end\n  end\n\n"
             '  // destination register of the path'),
        ],
    },
    'top102': {
        'level': 'top',
        'split': [('mut_slice', 'u_slice2', 'mut_top'),
                  ('mut_slice_scheduler', 'u_scheduler', 'mut_slice_one')],
        'edits': [('mut_slice_scheduler_one', '(issued_index == reverse_index)', '(~(issued_index == reverse_index))')],
    },
    'top111': {
        'level': 'top',
        'split': [('mut_ingress', 'u_ingress1', 'mut_top')],
        'edits': [('mut_ingress_one', '        SOURCE_IDLE: begin\n',
                   "        SOURCE_IDLE: begin\n          beat_index[1] <= 1'b0;\n")],
    },
    'slice29': {
        'level': 'slice',
        'edits': [('mut_slice_merge', 'assign inside1 = has1 & ~merge_start_big',
                   "assign inside1 = 1'b1 & ~merge_start_big")],
    },
    'slice93': {
        'level': 'slice',
        'edits': [
            ('mut_slice_scheduler', "      reading_second <= 1'b0;\n", ''),
            ('mut_slice_scheduler', '      reading_second <= issued_second | second_taken;\n', ''),
            ('mut_slice_scheduler', '  mut_clock_gate u_read_stage_gate',
             '  always_ff @(posedge clk) begin\n    reading_second <= issued_second | second_taken;\n  end\n\n'
             '  mut_clock_gate u_read_stage_gate'),
        ],
    },
    'slice_reverse': {
        'level': 'slice',
        'edits': [('mut_slice_scheduler', '(issued_index == reverse_index)', '(~(issued_index == reverse_index))')],
    },
    'slice_cancel': {
        'level': 'slice',
        'edits': [('mut_slice_scheduler',
                   'assign cancel = reading_valid & (reading_kind != KIND_CFG) & ~reading_second & ~second_taken;',
                   "assign cancel = 1'b0 & ~second_taken;")],
    },
    # the bad input of the self-test, an identification word one bit off
    'bad_id': {
        'level': 'top',
        'edits': [('mut_regs', "ID_VALUE = 32'h5446_4101;", "ID_VALUE = 32'h5446_4100;")],
    },
}

LEVELS = {
    'top': {
        'bench': 'tb/top/tfa_top_tb.sv',
        'packages': ['tb/model/tfa_model_pkg.sv', 'tb/top/tfa_top_bench_pkg.sv'],
        'include': 'tb/top',
        'module': 'tfa_top',
        'rtl': ['rtl/common', 'rtl/slice', 'rtl/top'],
        'outputs': [('desc_ready', 'PORTS'), ('exp_valid', 1), ('exp_data', 'EVT_W'), ('ahb_hrdata', 32),
                    ('ahb_hreadyout', 1), ('ahb_hresp', 1), ('scan_out', 'SCAN_CHAINS')],
        'runs': ['+test=workload', '+test=shift', '+test=core_reset', '+test=ahb_reset', '+test=handshake_core',
                 '+test=handshake_ahb', '+test=backpressure', '+test=saturation', '+test=registers',
                 '+test=random +seed=1', '+test=random +seed=2', '+test=ranges'],
    },
    'slice': {
        'bench': 'tb/slice/tfa_slice_tb.sv',
        'packages': ['tb/model/tfa_model_pkg.sv', 'tb/slice/tfa_slice_tb_pkg.sv'],
        'include': 'tb/slice',
        'module': 'tfa_slice',
        'rtl': ['rtl/common', 'rtl/slice'],
        'outputs': [('scan_out', 'SCAN_CHAINS'), ('seg_ready', 1), ('evt_valid', 1), ('evt_data', 'EVT_W'),
                    ('cfg_ack', 1), ('cfg_rdata', 32), ('init_done', 1)],
        'runs': ['+test=workload', '+test=shift', '+test=collide', '+test=cfg_saturated', '+test=depth',
                 '+test=random +seed=1', '+test=random +seed=2', '+test=bidir', '+test=far_ooo', '+test=stall',
                 '+test=ranges', '+test=passes'],
    },
}


def fail(message):
    print('LOCKSTEP ERROR ' + message)
    sys.exit(2)


def renamed_modules(level):
    modules = {}
    for folder in LEVELS[level]['rtl']:
        for path in sorted(glob.glob(os.path.join(ROOT, folder, '*.sv'))):
            for chunk in re.split(r'(?=^module )', open(path).read(), flags=re.M):
                found = re.match(r'module tfa_(\w+)', chunk)
                if found:
                    modules['mut_' + found.group(1)] = re.sub(r'\btfa_(?!pkg\b)(\w+)', r'mut_\1', chunk)
    return modules


def split_instance(modules, module, instance, enclosing):
    copy = module + '_one'
    modules[copy] = modules[module].replace('module ' + module, 'module ' + copy, 1)
    pattern = r'\b' + module + r'(\s*(?:#\([^;]*?\))?\s*)' + instance + r'\b'
    modules[enclosing], count = re.subn(pattern, copy + r'\1' + instance, modules[enclosing], count=1, flags=re.S)
    if count != 1:
        fail(f'instance {instance} of {module} not found in {enclosing}')


def apply_mutant(modules, mutant):
    for module, instance, enclosing in mutant.get('split', []):
        split_instance(modules, module, instance, enclosing)
    for module, old, new in mutant['edits']:
        if modules.get(module, '').count(old) != 1:
            fail(f'edit of {module} does not match exactly once: {old.strip()}')
        modules[module] = modules[module].replace(old, new)


def lockstep_bench(level):
    spec = LEVELS[level]
    text = open(os.path.join(ROOT, spec['bench'])).read()
    instance = re.search(r'  ' + spec['module'] + r' dut \((.*?)\n  \);\n', text, re.S)
    if not instance:
        fail('dut instance not found in ' + spec['bench'])
    connections = instance.group(1)
    declarations = []
    compare = ['  int lockstep_mismatches = 0;', '', '  initial begin', '    forever begin', '      #0.5;']
    for name, width in spec['outputs']:
        connections, count = re.subn(r'\(' + name + r'(\[\d+\])?\)', lambda m: '(shadow_' + name + (m.group(1) or '') + ')',
                                     connections)
        if count == 0:
            fail('output ' + name + ' not connected in ' + spec['bench'])
        declarations.append(f'  logic [{width}-1:0] shadow_{name};' if width != 1 else f'  logic shadow_{name};')
        compare += [f'      if ({name} !== shadow_{name}) begin', '        lockstep_mismatches++;',
                    '        if (lockstep_mismatches <= 5) begin',
                    f'          $display("LOCKSTEP MISMATCH %0.3f ns {name} %h, mutant %h", $realtime, {name}, shadow_{name});',
                    '        end', '      end']
    compare += ['    end', '  end', '', '  final $display("LOCKSTEP SUMMARY %0d mismatches", lockstep_mismatches);']
    shadow = '\n'.join(declarations) + '\n\n  mut_' + spec['module'][4:] + ' shadow (' + connections + '\n  );\n\n' \
        + '\n'.join(compare) + '\n'
    return text.replace(instance.group(0), instance.group(0) + '\n' + shadow)


def alone_bench(level):
    spec = LEVELS[level]
    text = open(os.path.join(ROOT, spec['bench'])).read()
    old = '  ' + spec['module'] + ' dut ('
    if text.count(old) != 1:
        fail('dut instance not found in ' + spec['bench'])
    return text.replace(old, '  mut_' + spec['module'][4:] + ' dut (')


def run_level(name, mutant, work, models, threads, alone):
    level = mutant['level']
    spec = LEVELS[level]
    modules = renamed_modules(level)
    apply_mutant(modules, mutant)
    mutated = os.path.join(work, 'mutant.sv')
    with open(mutated, 'w') as out:
        out.write('\n'.join(modules.values()))
    bench = os.path.join(work, 'lockstep_tb.sv')
    with open(bench, 'w') as out:
        out.write(alone_bench(level) if alone else lockstep_bench(level))

    # alone, the mutated copy is the only design under the bench
    rtl = [os.path.join(ROOT, 'rtl/tfa_pkg.sv')]
    for folder in [] if alone else spec['rtl']:
        rtl += sorted(glob.glob(os.path.join(ROOT, folder, '*.sv')))
    top = spec['module'] + '_tb'
    command = ['verilator', '--binary', '--timing', '--timescale', '1ns/1ps', '-Wno-fatal', '-Wno-lint', '-Wno-style',
               '-DFUNCTIONAL', '-DUNIT_DELAY=', '-j', str(threads), '--x-initial', 'unique', '--x-assign', 'unique',
               '--top-module', top, '-Mdir', os.path.join(work, 'obj'), '-o', 'bench',
               '-I' + os.path.join(ROOT, spec['include'])] + models + rtl + [mutated] \
        + [os.path.join(ROOT, path) for path in spec['packages']] + [bench]
    with open(os.path.join(work, 'build.log'), 'w') as log:
        if subprocess.call(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT) != 0:
            fail(f'{name}: the lockstep bench did not build, see {work}/build.log')

    total = 0
    broken = 0
    for run in spec['runs']:
        label = run.replace('+', '').replace(' ', ',')
        log_path = os.path.join(work, label + '.log')
        with open(log_path, 'w') as log:
            try:
                status = subprocess.call([os.path.join(work, 'obj', 'bench'), '+verilator+seed+1',
                                          '+verilator+rand+reset+1'] + run.split() + ['+period_ns=8.695'],
                                         stdout=log, stderr=subprocess.STDOUT, cwd=ROOT, timeout=600)
            except subprocess.TimeoutExpired:
                status = -1
        lines = open(log_path).read().splitlines()
        own = [line for line in lines if line.strip() and not line.startswith('- ') and not line.startswith('LOCKSTEP')]
        passed = status == 0 and own and own[-1] == 'BENCH PASS' and not any('BENCH FAIL' in line for line in lines)
        summary = ['LOCKSTEP SUMMARY 0 mismatches'] if alone else \
            [line for line in lines if line.startswith('LOCKSTEP SUMMARY')]
        if not summary:
            fail(f'{name} {label}: no lockstep summary, see {log_path}')
        mismatches = int(summary[0].split()[2])
        first = next((line for line in lines if line.startswith('LOCKSTEP MISMATCH')), '')
        total += mismatches
        broken += 0 if passed else 1
        print(f'{name} {label}: bench {"pass" if passed else "FAIL"}, {mismatches} mismatches {first}'.rstrip())
        sys.stdout.flush()
    return total, broken


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('mutants', nargs='+')
    parser.add_argument('--out', default=os.path.join(ROOT, 'build/mutant_lockstep'))
    parser.add_argument('--models', nargs='*', default=[])
    parser.add_argument('--threads', type=int, default=4)
    parser.add_argument('--alone', action='store_true')
    args = parser.parse_args()
    if shutil.which('verilator') is None:
        fail('verilator not found')
    for path in args.models:
        if not os.path.isfile(path):
            fail('cannot read model file ' + path)

    differing = []
    for name in args.mutants:
        if name not in MUTANTS:
            fail('unknown mutant ' + name)
        work = os.path.join(args.out, name)
        shutil.rmtree(work, ignore_errors=True)
        os.makedirs(work)
        total, broken = run_level(name, MUTANTS[name], work, args.models, args.threads, args.alone)
        print(f'{name}: {total} mismatches at the ports, {broken} runs failed the bench')
        if total or broken:
            differing.append(name)
    if differing:
        print('LOCKSTEP DIFFER ' + ' '.join(differing))
        sys.exit(1)
    print('LOCKSTEP SAME ' + ' '.join(args.mutants))


main()
