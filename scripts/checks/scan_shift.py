#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_shift.py : shift simulation through every scan chain
# ----------------------------------------------------------------------
"""Traces every scan chain of the stitched netlist from its scan_in port
through SI pins, buffers and inverters to its scan_out port, then shifts
a random pattern through all chains at once with scan_en held at 1 and
the shift clock on both clock ports, in the simulator from an unknown
start, with the kit's cell models. Each chain passes when every bit of
the pattern arrives at its scan_out after the chain's own latency, with
the chain's parity (every scan flop drives its QN output), and nothing
arrives unknown."""

import argparse
import os
import random
import re
import shutil
import sys

from layout_reader import kit_lefs, read_lefs
from outcome import Outcome, judge_self_test, run_guarded, self_test_folder
from simulation import Netlist, cell_models, run_simulator, write_file_list

CHECK = 'scan_shift'
PATTERN_BITS = 64


# ======================================================================
# Chain tracing
# ======================================================================
def is_inverter(master):
    return re.match(r'(CK)?INV', master) is not None


class Chains:
    def __init__(self, netlist, lef, scan_in, scan_out):
        self.netlist = netlist
        self.lef = lef
        self.loads = {}
        self.drivers = {}
        for name, (master, pins) in netlist.instances.items():
            macro = lef.macros.get(master)
            if macro is None:
                continue
            for pin, net in pins.items():
                if pin not in macro.pins:
                    continue
                if macro.pins[pin].direction == 'INPUT':
                    self.loads.setdefault(net, []).append((name, pin))
                else:
                    self.drivers[net] = (name, pin)
        self.port_of = {}
        for port, net in netlist.aliases.items():
            self.port_of.setdefault(net, set()).add(port)
        for port in netlist.port_bits('output'):
            self.port_of.setdefault(port, set()).add(port)
        self.scan_in = scan_in
        self.scan_out = scan_out

    def is_repeater(self, master):
        macro = self.lef.macros.get(master)
        if macro is None or macro.is_block():
            return False
        signals = macro.signal_pins()
        return len([pin for pin in signals if pin.direction == 'INPUT']) == 1 \
            and len([pin for pin in signals if pin.direction == 'OUTPUT']) == 1

    def output_of(self, master):
        return [pin.name for pin in self.lef.macros[master].signal_pins() if pin.direction == 'OUTPUT'][0]

    # From a net through repeaters to the next SI pin or scan output port
    def next_stop(self, net):
        stops = []
        pending = [(net, 0)]
        visited = set()
        while pending:
            current, inversions = pending.pop()
            if current in visited:
                continue
            visited.add(current)
            for port in self.port_of.get(current, ()):
                if port.startswith(self.scan_out + '['):
                    stops.append(('port', port, inversions))
            for instance, pin in self.loads.get(current, []):
                master = self.netlist.instances[instance][0]
                if pin == 'SI':
                    stops.append(('flop', instance, inversions))
                elif self.is_repeater(master):
                    output = self.netlist.instances[instance][1].get(self.output_of(master))
                    # INVx and the clock inverters CKINVDCx both invert
                    inverting = 1 if is_inverter(master) else 0
                    if output:
                        pending.append((output, inversions + inverting))
        return stops

    def trace(self, index):
        net = f'{self.scan_in}[{index}]'
        flops = []
        inversions = 0
        while True:
            stops = self.next_stop(net)
            if len(stops) != 1:
                where = flops[-1] if flops else net
                found = ', '.join(f'{kind} {name}' for kind, name, _ in stops) or 'nothing'
                raise ChainError(f'after {where} the chain reaches {found}')
            kind, name, count = stops[0]
            inversions += count
            if kind == 'port':
                if name != f'{self.scan_out}[{index}]':
                    raise ChainError(f'the chain ends at {name}')
                return flops, inversions
            if name in flops:
                raise ChainError(f'the chain loops at {name}')
            flops.append(name)
            master, pins = self.netlist.instances[name]
            if 'QN' in pins:
                inversions += 1
                net = pins['QN']
            elif 'Q' in pins:
                net = pins['Q']
            else:
                raise ChainError(f'scan flop {name} has no output net')


class ChainError(Exception):
    pass


# Samples are taken just before each rising edge and scan_in changes a
# quarter period after it. A falling-edge flop captures half a period
# after the flop before it, so the latency is counted in half periods.
def chain_latency(netlist, flops):
    half_periods = 0
    previous_edge = 'rise'
    for position, name in enumerate(flops):
        falling = netlist.instances[name][0].startswith('SDFL')
        edge = 'fall' if falling else 'rise'
        if position == 0:
            half_periods += 1 if falling else 2
        else:
            half_periods += 2 if edge == previous_edge else 1
        previous_edge = edge
    return half_periods // 2 + 1


# ======================================================================
# Testbench
# ======================================================================
def write_testbench(path, netlist, top, chains, clock_ports, scan_enable, resets, period_ps, seed):
    generator = random.Random(seed)
    longest = max(latency for _, latency, _ in chains)
    cycles = longest + PATTERN_BITS + 2
    count = len(chains)
    lines = []
    emit = lines.append
    emit(f'// Generated by scripts/checks/scan_shift.py, do not edit')
    emit('`timescale 1ps/1ps')
    emit(f'module {top}_scan_shift_tb;')
    for direction, name, width, msb, lsb in netlist.ports:
        kind = 'reg' if direction == 'input' else 'wire'
        emit(f'    {kind} {f"[{msb}:{lsb}] " if width else ""}{name};')
    emit(f'    reg [{cycles - 1}:0] pattern [0:{count - 1}];')
    emit(f'    integer checked [0:{count - 1}];')
    emit(f'    integer wrong [0:{count - 1}];')
    emit(f'    integer unknown [0:{count - 1}];')
    emit('    integer cycle;')
    emit('    integer chain;')
    emit('    reg shift_clock;')
    emit('')
    emit(f'    {top} dut (')
    emit(',\n'.join(f'        .{name}({name})' for _, name, _, _, _ in netlist.ports))
    emit('    );')
    emit('')
    for port in clock_ports:
        emit(f'    always @(*) {port} = shift_clock;')
    emit('')
    emit('    initial begin')
    emit('        shift_clock = 0;')
    # Resets stay released, since shifting depends on no reset
    for direction, name, width, _, _ in netlist.ports:
        if direction == 'input' and name not in clock_ports:
            value = "'1" if name == scan_enable or name in resets else "'0"
            emit(f'        {name} = {value};')
    for index, (port_index, _, _) in enumerate(chains):
        bits = ''.join(generator.choice('01') for _ in range(cycles))
        emit(f'        pattern[{index}] = {cycles}\'b{bits};')
        emit(f'        checked[{index}] = 0;')
        emit(f'        wrong[{index}] = 0;')
        emit(f'        unknown[{index}] = 0;')
    emit(f'        for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin')
    emit(f'            #{period_ps // 2};')
    emit('            shift_clock = 1;')
    emit(f'            #{period_ps // 4};')
    for index, (port_index, _, _) in enumerate(chains):
        emit(f'            scan_in[{port_index}] = pattern[{index}][cycle];')
    emit(f'            #{period_ps // 4};')
    emit('            shift_clock = 0;')
    emit(f'            #{period_ps // 2 - period_ps // 8};')
    for index, (port_index, latency, parity) in enumerate(chains):
        emit(f'            if (cycle + 1 >= {latency} && cycle + 1 < {latency + PATTERN_BITS}) begin')
        emit(f'                checked[{index}] = checked[{index}] + 1;')
        emit(f'                if (scan_out[{port_index}] !== 1\'b0 && scan_out[{port_index}] !== 1\'b1)')
        emit(f'                    unknown[{index}] = unknown[{index}] + 1;')
        emit(f'                else if (scan_out[{port_index}] !== (pattern[{index}][cycle + 1 - {latency}] ^ 1\'b{parity}))')
        emit(f'                    wrong[{index}] = wrong[{index}] + 1;')
        emit('            end')
    emit(f'            #{period_ps // 8};')
    emit('        end')
    for index, (port_index, latency, _) in enumerate(chains):
        emit(f'        $display("CHAIN {port_index} LATENCY {latency} CHECKED %0d WRONG %0d UNKNOWN %0d", '
             f'checked[{index}], wrong[{index}], unknown[{index}]);')
    emit('        $display("SHIFT DONE");')
    emit('        $finish;')
    emit('    end')
    emit('endmodule')
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    return f'{top}_scan_shift_tb', cycles


# ======================================================================
# Check
# ======================================================================
def measure(arguments, netlist_path, lef, work):
    outcome = Outcome(CHECK)
    netlist = Netlist(netlist_path, arguments.top)
    tracer = Chains(netlist, lef, arguments.scan_in, arguments.scan_out)
    scan_inputs = [bit for bit in netlist.port_bits('input') if bit.startswith(arguments.scan_in + '[')]
    if len(scan_inputs) != arguments.chains:
        outcome.fail('ports', f'{len(scan_inputs)} {arguments.scan_in} bits, {arguments.chains} chains expected')
        return outcome

    chains = []
    lengths = {}
    for index in range(arguments.chains):
        try:
            flops, inversions = tracer.trace(index)
        except ChainError as error:
            outcome.fail(f'chain {index}', f'trace: {error}')
            continue
        if not flops:
            outcome.fail(f'chain {index}', 'no scan flop between the ports')
            continue
        latency = chain_latency(netlist, flops)
        chains.append((index, latency, inversions % 2))
        lengths[index] = len(flops)
    if not chains:
        return outcome

    bench = os.path.join(work, 'scan_shift_tb.v')
    top, cycles = write_testbench(bench, netlist, arguments.top, chains, arguments.clock_ports,
                                  arguments.scan_enable, arguments.resets, arguments.period_ps, arguments.seed)
    files = [bench, netlist_path] + cell_models(arguments.cell_models, arguments.flavors, work) \
        + arguments.macro_models
    files_path = os.path.join(work, 'files.f')
    write_file_list(files_path, files)
    log_path = os.path.join(work, 'simulation.log')
    result = run_simulator(arguments.simulate, files_path, top, log_path, arguments.timeout)
    if result is None:
        outcome.fail('simulation', f'timed out after {arguments.timeout} s, see {log_path}')
        return outcome
    code, log = result
    if code != 0 or 'SHIFT DONE' not in log:
        outcome.fail('simulation', f'ended with {code} before the last cycle, see {log_path}')

    reported = {}
    for match in re.finditer(r'CHAIN (\d+) LATENCY (\d+) CHECKED (\d+) WRONG (\d+) UNKNOWN (\d+)', log):
        reported[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
    for index, latency, parity in chains:
        if index not in reported:
            outcome.fail(f'chain {index}', f'no result in {log_path}')
            continue
        _, checked, wrong, unknown = reported[index]
        passed = checked == PATTERN_BITS and wrong == 0 and unknown == 0
        outcome.add(f'chain {index}', f'{lengths[index]} flops, parity {parity}, {checked} bits after '
                    f'{latency} shifts, {wrong} wrong, {unknown} unknown', 'every bit', passed)
    total = sum(lengths.values())
    outcome.add('chains', f'{len(chains)} of {arguments.chains} traced, {total} flops, '
                f'{cycles} shift cycles', f'{arguments.chains} chains', len(chains) == arguments.chains)
    return outcome


# In the copy, the scan enable of one flop in the middle of chain 0 is
# tied low, so that it captures its functional input while the chain
# shifts; the trace still finds the chain whole
def self_test(arguments, lef):
    work = self_test_folder(CHECK)
    netlist = Netlist(arguments.netlist, arguments.top)
    tracer = Chains(netlist, lef, arguments.scan_in, arguments.scan_out)
    flops, _ = tracer.trace(0)
    if len(flops) < 3:
        raise RuntimeError('chain 0 is too short to break')
    target = flops[len(flops) // 2]

    with open(arguments.netlist) as handle:
        text = handle.read()
    declared = escape_name(target)
    start = text.find(f' {declared} ')
    if start < 0:
        start = text.find(f' {declared}(')
    end = text.find(';', start)
    statement = text[start:end]
    broken, count = re.subn(r'\.SE\(\s*[^)]*\)', ".SE(1'b0)", statement)
    if start < 0 or count != 1:
        raise RuntimeError(f'SE of {target} not found in the netlist')
    bad_path = os.path.join(work, 'scan_enable_low.v')
    with open(bad_path, 'w') as handle:
        handle.write(text[:start] + broken + text[end:])
    print(f'{CHECK:<16} self-test  the scan enable of {target}, flop {len(flops) // 2 + 1} of '
          f'{len(flops)} in chain 0, is tied low')
    run_folder = os.path.join(work, 'run')
    if os.path.isdir(run_folder):
        shutil.rmtree(run_folder)
    os.makedirs(run_folder)
    outcome = measure(arguments, bad_path, lef, run_folder)
    return judge_self_test(CHECK, outcome, 'chain 0')


def escape_name(name):
    return name if re.fullmatch(r'[A-Za-z_][\w$]*', name) else f'\\{name}'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--netlist', required=True, help='stitched netlist')
    parser.add_argument('--top', required=True, help='top module')
    parser.add_argument('--chains', type=int, required=True, help='number of chains')
    parser.add_argument('--scan-in', required=True, help='scan input bus')
    parser.add_argument('--scan-out', required=True, help='scan output bus')
    parser.add_argument('--scan-enable', required=True, help='scan enable port, held at 1')
    parser.add_argument('--resets', nargs='*', default=[], help='reset ports, held released')
    parser.add_argument('--clock-ports', nargs='+', required=True, help='ports that carry the shift clock')
    parser.add_argument('--period-ps', type=int, required=True, help='shift clock period')
    parser.add_argument('--cell-models', required=True, help="folder of the kit's cell models")
    parser.add_argument('--flavors', nargs='+', required=True, help='threshold flavours in the netlist')
    parser.add_argument('--macro-models', nargs='*', default=[], help='models of the macros')
    parser.add_argument('--simulate', required=True, help='simulator command with {files} and {top}')
    parser.add_argument('--timeout', type=int, default=3600, help='seconds')
    parser.add_argument('--seed', type=int, default=1, help='seed of the pattern')
    parser.add_argument('--work', required=True, help='folder of the run')
    parser.add_argument('--self-test', action='store_true', help='show the failure on a chain that skips a flop')
    arguments = parser.parse_args()

    def body():
        lef = read_lefs(kit_lefs(os.environ))
        if arguments.self_test:
            return self_test(arguments, lef)
        if os.path.isdir(arguments.work):
            shutil.rmtree(arguments.work)
        os.makedirs(arguments.work)
        outcome = measure(arguments, arguments.netlist, lef, arguments.work)
        outcome.print()
        return outcome.exit_code()

    return run_guarded(CHECK, body)


if __name__ == '__main__':
    sys.exit(main())
