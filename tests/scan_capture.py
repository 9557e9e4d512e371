#!/usr/bin/env python3
# usage: scan_capture.py probes NETLIST FOLDER
#        scan_capture.py patterns FOLDER
#        scan_capture.py compare FOLDER
# FOLDER holds chains.txt from the chain trace and takes every file written here
import json
import re
import sys

OUTPUT_PINS = {'Q', 'Q_N', 'X', 'Y', 'Z', 'GCLK', 'L_HI', 'L_LO'}
PORT_BITS = 199
RESETS = 3 << (PORT_BITS - 2)


def fail(message):
    print('FAIL %s' % message)
    sys.exit(1)


def plain(name):
    return name.strip().lstrip('\\').replace(' ', '')


def escaped(name):
    return name if re.fullmatch(r'[A-Za-z_]\w*', name) else '\\%s ' % name


def read_netlist(netlist):
    text = re.sub(r'//[^\n]*|/\*.*?\*/', '', open(netlist).read(), flags=re.S)
    identifier = r'(?:\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?)'
    masters = {}
    ports = {}
    drivers = {}
    memory_nets = set()
    for statement in text.split(';'):
        statement = statement.strip()
        assign = re.match(r'assign\s+(%s)\s*=\s*(%s)$' % (identifier, identifier), statement)
        if assign:
            target, source = (plain(name) for name in assign.groups())
            drivers[target] = ('assign', source)
            continue
        instance = re.match(r'(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\((.*)\)$', statement, re.S)
        if not instance:
            continue
        master, name, body = instance.groups()
        name = plain(name)
        masters[name] = master
        pins = {}
        for pin, net in re.findall(r'\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^()]*?)\s*\)', body, re.S):
            nets = [plain(part) for part in net.strip('{} \n').split(',')] if net.startswith('{') else [plain(net)]
            nets = [part for part in nets if part]
            if not nets:
                continue
            pins[pin] = nets
            if master.startswith('RM_IHPSG13_'):
                if pin == 'A_DOUT':
                    memory_nets.update(nets)
            elif pin in OUTPUT_PINS:
                drivers[nets[0]] = (name, pin)
        ports[name] = pins
    return masters, ports, drivers, memory_nets


def probes(netlist, folder):
    masters, ports, drivers, memory_nets = read_netlist(netlist)
    position = {}
    for line in open(folder + '/chains.txt'):
        name, chain, index, parity = line.split()
        position[name] = (int(chain), int(index), int(parity))
    flops = sorted(name for name, master in masters.items() if master.startswith('sg13g2_sdf') and not name.startswith('spare_'))
    if not flops or len(position) != len(flops) or any(name not in position for name in flops):
        fail('probes: %d scan flops, %d of them on traced chains' % (len(flops), len(position)))
    if not memory_nets:
        fail('probes: no memory outputs in %s' % netlist)

    def pin(name, pin_name):
        return ports[name].get(pin_name, [None])[0]

    # nets whose combinational cone takes a memory output; flops, latches, gates and
    # ties end a cone, and a net met again on its own path counts as no memory
    reaches = {}
    expanded = set()

    def from_memory(root):
        stack = [root]
        while stack:
            net = stack[-1]
            if net in reaches:
                stack.pop()
                continue
            if net in memory_nets or net not in drivers:
                reaches[net] = net in memory_nets
                stack.pop()
                continue
            name, output = drivers[net]
            if name == 'assign':
                inputs = [output]
            elif re.match(r'sg13g2_(sdf|slgcp|dl|tie)', masters[name]):
                inputs = []
            else:
                inputs = [nets[0] for input_pin, nets in ports[name].items() if input_pin not in OUTPUT_PINS]
            waiting = [net_in for net_in in inputs if net_in not in reaches and net_in not in expanded]
            if waiting and net not in expanded:
                expanded.add(net)
                stack.extend(waiting)
                continue
            reaches[net] = any(reaches.get(net_in, False) for net_in in inputs)
            stack.pop()
        return reaches[root]

    # clock gates between a clock pin and its port, nearest first, and the port
    def gates_above(net):
        found = []
        while net in drivers:
            name, output = drivers[net]
            if name == 'assign':
                net = output
                continue
            master = masters[name]
            if master.startswith('sg13g2_slgcp'):
                found.append(name)
                net = pin(name, 'CLK')
            elif re.match(r'sg13g2_(buf|inv|dlygate)', master):
                net = pin(name, 'A')
            else:
                break
        return found, net

    gates = sorted(name for name, master in masters.items() if master.startswith('sg13g2_slgcp'))
    gate_index = {name: index for index, name in enumerate(gates)}
    gate_records = []
    for name in gates:
        above, root = gates_above(pin(name, 'CLK'))
        if root not in ('clk_core', 'clk_axi'):
            fail('probes: the clock of gate %s comes from %s' % (name, root))
        gate_records.append({
            'name': name,
            'unit': int(name.endswith('.u_clock_gate.u_cell')),
            'clock': root,
            'above': [gate_index[gate] for gate in above],
            'memory': int(from_memory(pin(name, 'GATE'))),
        })

    records = []
    for name in flops:
        chain, place, parity = position[name]
        above, root = gates_above(pin(name, 'CLK'))
        if root not in ('clk_core', 'clk_axi'):
            fail('probes: the clock of flop %s comes from %s' % (name, root))
        reasons = []
        if from_memory(pin(name, 'D')):
            reasons.append('data')
        if any(gate_records[gate_index[gate]]['memory'] for gate in above):
            reasons.append('enable')
        if from_memory(pin(name, 'RESET_B')):
            reasons.append('reset')
        records.append({
            'name': name,
            'register': name.split('$')[0],
            'chain': chain,
            'position': place,
            'parity': parity,
            # a register with a reset value of 1 is kept as its complement in a reset flop
            'inverted': int(bool(re.search(r'\$_DFFE?_[NP][NP]1[NP]?_$', name))),
            'gate': gate_index[above[0]] if above else -1,
            'excluded': '+'.join(reasons),
        })

    bank_flops = [index for index, record in enumerate(records)
                  if record['gate'] >= 0 and not gate_records[record['gate']]['unit']]
    json.dump({'netlist': netlist, 'flops': records, 'gates': gate_records, 'bank_flops': bank_flops},
              open(folder + '/design.json', 'w'))

    # the RTL's registers and gate enables, read by the second top of the workload run
    with open(folder + '/scan_state_bits.svh', 'w') as bits:
        bits.write('localparam int flops = %d;\nlocalparam int gates = %d;\n\n' % (len(flops), len(gates)))
        bits.write('wire [flops-1:0] state;\nwire [gates-1:0] enable;\n\n')
        for index, record in enumerate(records):
            bits.write('assign state[%d] = halftone_tb.dut.%s;\n' % (index, record['register']))
        for index, name in enumerate(gates):
            bits.write('assign enable[%d] = halftone_tb.dut.%s.GATE;\n' % (index, name))

    # the netlist's gate enables and bank data pins, written before each capture edge
    with open(folder + '/capture_probe.sv', 'w') as module:
        module.write('module scan_capture_probe;\n\n  wire [%d:0] gate_pins;\n  wire [%d:0] data_pins;\n\n'
                     % (len(gates) - 1, len(bank_flops) - 1))
        for index, name in enumerate(gates):
            module.write('  assign gate_pins[%d] = scan_shift_tb.dut.%s.GATE;\n' % (index, escaped(name)))
        for index, flop in enumerate(bank_flops):
            module.write('  assign data_pins[%d] = scan_shift_tb.dut.%s.D;\n' % (index, escaped(flops[flop])))
        module.write('\n  task automatic write_pins(int file);\n'
                     '    $fwrite(file, "gates %b\\ndata %b\\n", gate_pins, data_pins);\n  endtask\n\nendmodule\n')

    excluded = [record for record in records if record['excluded']]
    banks = [gate for gate in gate_records if not gate['unit']]
    print('capture design: %d scan flops, %d bank gates over %d flops, %d unit gates, %d on clk_axi'
          % (len(flops), len(banks), len(bank_flops), len(gates) - len(banks),
             sum(gate['clock'] == 'clk_axi' for gate in gate_records)))
    print('NOTE capture design: %d flops excluded: %d whose D cone reaches a memory output, %d behind a gate whose '
          'enable cone does, %d whose reset cone does' % (len(excluded), sum('data' in record['excluded'] for record in excluded),
          sum('enable' in record['excluded'] for record in excluded), sum('reset' in record['excluded'] for record in excluded)))


# a four-state hexadecimal field as its value and the mask of its unknown digits, which
# are taken whole where only some of their bits are unknown
def four_state(text, width, what):
    if re.fullmatch(r'[0-9a-fA-F]+', text) and len(text) * 4 >= width:
        return int(text, 16), 0
    if not re.fullmatch(r'[0-9a-fA-FxXzZ]+', text) or len(text) * 4 < width:
        fail('patterns: %s unread: %s' % (what, text[:40]))
    value = int(re.sub(r'[xXzZ]', '0', text), 16)
    unknown = int(re.sub(r'[xXzZ]', 'f', re.sub(r'[0-9a-fA-F]', '0', text)), 16) & ((1 << width) - 1)
    return value & ~unknown, unknown


def read_records(folder, flops, gates):
    records = []
    for number, line in enumerate(open(folder + '/states.txt'), 1):
        fields = line.split()
        if len(fields) != 5 or not fields[0].isdigit() or fields[1] not in ('0', '1', 'x'):
            fail('patterns: line %d of states.txt unread' % number)
        records.append((int(fields[0]), fields[1], four_state(fields[2], PORT_BITS, 'ports'),
                        four_state(fields[3], gates, 'enables'), four_state(fields[4], flops, 'state')))
    return records


# whether a gate's clock edge reaches it in a cycle: its clock rises and every gate above it is open
def reaches_gate(gate, enables, rises):
    return (gate['clock'] == 'clk_core' or rises) and all(enables >> above & 1 for above in gate['above'])


def patterns(folder):
    design = json.load(open(folder + '/design.json'))
    flops = design['flops']
    gates = design['gates']
    records = read_records(folder, len(flops), len(gates))
    if len(records) < 100:
        fail('patterns: %d cycles recorded' % len(records))

    compared_mask = 0
    bank_mask = [0] * len(gates)
    for index, record in enumerate(flops):
        if not record['excluded']:
            compared_mask |= 1 << index
            if record['gate'] >= 0:
                bank_mask[record['gate']] |= 1 << index
    banks = [index for index, gate in enumerate(gates) if not gate['unit'] and bank_mask[index]]

    # a cycle can be captured when both reset ports are high, its ports, clk_axi and enables
    # are known, and so are the compared bits in it and after it
    states = [record[4][0] for record in records]
    known = [record[4][1] & compared_mask == 0 for record in records]
    candidates = [k for k in range(len(records) - 1)
                  if records[k][1] != 'x' and not records[k][2][1] and records[k][2][0] & RESETS == RESETS
                  and not records[k][3][1] and known[k] and known[k + 1] and records[k + 1][0] == records[k][0] + 1]
    if not candidates:
        fail('patterns: no cycle with both resets released and a known state')
    capturable = set(candidates)

    # a gate is shown open where an edge reaches it, its enable is 1 and a compared bit of its bank
    # changes; it is likely shown closed at the last edge with its enable at 0 within eight cycles
    # before that, since its input often holds the value that it loads next
    shows = {}
    opens = [0] * len(gates)
    loads = [0] * len(gates)
    closings = [set() for _ in gates]
    for k in candidates:
        enables = records[k][3][0]
        rises = records[k][1] == '0'
        changed = states[k] ^ states[k + 1]
        for gate in (gate for gate in banks if enables >> gate & 1):
            if not reaches_gate(gates[gate], enables, rises):
                continue
            opens[gate] += 1
            if not changed & bank_mask[gate]:
                continue
            loads[gate] += 1
            shows.setdefault(k, set()).add(('open', gate))
            for j in range(k - 1, k - 9, -1):
                if j in capturable and reaches_gate(gates[gate], records[j][3][0], records[j][1] == '0'):
                    if not records[j][3][0] >> gate & 1:
                        shows.setdefault(j, set()).add(('closed', gate))
                        closings[gate].add(j)
                    break

    # each load once and, where the workload offers them, two cycles ahead of a load
    need = {}
    for items in shows.values():
        for kind, gate in items:
            need[(kind, gate)] = 1 if kind == 'open' else min(2, len(closings[gate]))
    count = dict.fromkeys(need, 0)
    providers = {}
    for k, items in shows.items():
        for item in items:
            providers.setdefault(item, []).append(k)
    gains = {k: len(items) for k, items in shows.items()}
    chosen = []

    def choose(k):
        chosen.append(k)
        del gains[k]
        for item in shows[k]:
            count[item] += 1
            if count[item] == need[item]:
                for other in providers[item]:
                    if other in gains:
                        gains[other] -= 1

    # the load in the middle third of the run that shows most and the run's last load first, then
    # the cycle that shows most of what the chosen cycles lack, among equals the farthest from them
    middle = [k for k in shows if len(records) // 3 <= k < 2 * len(records) // 3]
    if middle:
        choose(max(middle, key=lambda k: (len(shows[k]), -abs(k - len(records) // 2))))
    if shows and max(shows) in gains:
        choose(max(shows))
    while gains and max(gains.values()) > 0:
        top = max(gains.values())
        choose(max((k for k, value in gains.items() if value == top),
                   key=lambda k: min(abs(k - other) for other in chosen) if chosen else 0))
    chosen = sorted(set(chosen))

    # one capture a chosen cycle: its ports, whether clk_axi rises, and the bit for each chain position
    lengths = [0] * 8
    for record in flops:
        lengths[record['chain']] = max(lengths[record['chain']], record['position'])
    with open(folder + '/patterns.txt', 'w') as file:
        file.write('%d\n' % len(chosen))
        for number, k in enumerate(chosen):
            file.write('%d %d %d %050x\n' % (number, records[k][0], records[k][1] == '0', records[k][2][0]))
            chains = [['0'] * length for length in lengths]
            for index, record in enumerate(flops):
                value = states[k] >> index & 1
                chains[record['chain']][record['position'] - 1] = str(value ^ record['inverted'] ^ record['parity'])
            for chain in chains:
                file.write(''.join(chain) + '\n')
    json.dump({
        'cycles': [records[k][0] for k in chosen],
        'rises': [int(records[k][1] == '0') for k in chosen],
        'enables': ['%x' % records[k][3][0] for k in chosen],
        'states': ['%x' % states[k] for k in chosen],
        'next': ['%x' % states[k + 1] for k in chosen],
        'opens': opens,
        'loads': loads,
    }, open(folder + '/expected.json', 'w'))
    print('capture states: %d cycles of the workload, %d capturable, %d chosen: %s'
          % (len(records), len(candidates), len(chosen), ' '.join(str(records[k][0]) for k in chosen)))
    print('capture states: %d of %d bank gates load a new value into their banks in a capturable cycle'
          % (sum(1 for value in loads if value), sum(1 for gate in gates if not gate['unit'])))


def compare(folder):
    design = json.load(open(folder + '/design.json'))
    expected = json.load(open(folder + '/expected.json'))
    flops = design['flops']
    gates = design['gates']
    data_index = {flop: index for index, flop in enumerate(design['bank_flops'])}
    captures = len(expected['cycles'])

    # per capture the gate pins and bank data pins before the edge, then the chains after it
    lines = [line.split() for line in open(folder + '/observed.txt') if line.strip()]
    if len(lines) != 10 * captures:
        fail('compare: %d lines of observed bits for %d captures' % (len(lines), captures))
    observed = []
    for number in range(captures):
        block = lines[10 * number:10 * number + 10]
        if [line[0] for line in block] != ['gates', 'data'] + ['chain'] * 8 \
           or len(block[0][1]) != len(gates) or len(block[1][1]) != len(data_index):
            fail('compare: capture %d not read back from the simulation' % number)
        observed.append((block[0][1][::-1], block[1][1][::-1], [line[2] for line in block[2:]]))

    failures = 0
    excluded = sum(1 for record in flops if record['excluded'])
    opened = [[] for _ in gates]
    closed = [[] for _ in gates]
    held = [0] * len(gates)
    enable_faults = [[] for _ in gates]
    bank_faults = [[] for _ in gates]
    for number in range(captures):
        gate_pins, data_pins, chains = observed[number]
        state = int(expected['states'][number], 16)
        after = int(expected['next'][number], 16)
        enables = int(expected['enables'][number], 16)
        rises = expected['rises'][number]
        wrong = []
        bank_wrong = [0] * len(gates)
        bank_size = [0] * len(gates)
        bank_changed = [False] * len(gates)
        bank_different = [False] * len(gates)
        for index, record in enumerate(flops):
            text = chains[record['chain']]
            if len(text) < record['position']:
                fail('compare: chain %d read back short in capture %d' % (record['chain'], number))
            if record['excluded']:
                continue
            bit = text[record['position'] - 1]
            value = int(bit) ^ record['inverted'] ^ record['parity'] if bit in '01' else None
            old = state >> index & 1
            new = after >> index & 1
            gate = record['gate']
            if value != new:
                wrong.append(index)
            if gate < 0:
                continue
            bank_size[gate] += 1
            bank_wrong[gate] += value != new
            bank_changed[gate] |= old != new
            if index in data_index:
                data = data_pins[data_index[index]]
                bank_different[gate] |= data in '01' and int(data) ^ record['inverted'] != old

        edges = 'clk_axi rises' if rises else 'clk_axi held low'
        shown = [0, 0]
        for gate, record in enumerate(gates):
            rtl = enables >> gate & 1
            if gate_pins[gate] != str(rtl):
                enable_faults[gate].append('capture %d, %s at the pin and %d in the RTL' % (number, gate_pins[gate], rtl))
            if record['unit']:
                continue
            if bank_wrong[gate]:
                bank_faults[gate].append('capture %d, enable %d in the RTL, %d of %d flops wrong'
                                         % (number, rtl, bank_wrong[gate], bank_size[gate]))
            elif reaches_gate(record, enables, rises) and gate_pins[gate] == str(rtl):
                held[gate] += not rtl
                if rtl and bank_changed[gate]:
                    opened[gate].append(number)
                    shown[0] += 1
                elif not rtl and bank_different[gate]:
                    closed[gate].append(number)
                    shown[1] += 1
        if wrong:
            failures += 1
            groups = {}
            for index in wrong:
                gate = flops[index]['gate']
                group = gates[gate]['name'] if gate >= 0 else 'no gate'
                groups[group] = groups.get(group, 0) + 1
            listed = ', '.join('%s (%d)' % item for item in sorted(groups.items())[:3])
            if len(groups) > 3:
                listed += ' and %d more gates' % (len(groups) - 3)
            print('FAIL capture %d, cycle %d, %s: %d of %d flops differ from the RTL, behind %s, first %s'
                  % (number, expected['cycles'][number], edges, len(wrong), len(flops) - excluded, listed,
                     flops[wrong[0]]['name']))
        else:
            print('PASS capture %d, cycle %d, %s: %d flops as the RTL, %d bank gates seen open and %d closed'
                  % (number, expected['cycles'][number], edges, len(flops) - excluded, shown[0], shown[1]))

    # every bank gate seen loading its bank and seen holding it against a different input
    opens = expected['opens']
    loads = expected['loads']
    banks = [gate for gate, record in enumerate(gates) if not record['unit']]
    memory_fed = {gate for gate in banks if all(record['excluded'] for record in flops if record['gate'] == gate)}
    for gate, record in enumerate(gates):
        name = record['name']
        for kind, faults in (('enable', enable_faults[gate]), ('bank', bank_faults[gate])):
            if faults:
                failures += 1
                print('FAIL gate %s: %s differs from the RTL in %d captures, first %s' % (name, kind, len(faults), faults[0]))
        if record['unit']:
            continue
        if gate in memory_fed:
            print('NOTE gate %s never seen open or closed: its bank takes a memory output; enable as the RTL in %d of %d captures'
                  % (name, captures - len(enable_faults[gate]), captures))
            continue
        if not opened[gate]:
            if loads[gate]:
                failures += 1
                print('FAIL gate %s held closed, never loads: the RTL loads its bank in %d cycles, no capture shows it'
                      % (name, loads[gate]))
            elif opens[gate]:
                print('NOTE gate %s never seen open: it opens in %d capturable cycles of the workload, each loading the '
                      'value that its bank holds' % (name, opens[gate]))
            else:
                print('NOTE gate %s never seen open: it opens in no capturable cycle of the workload' % name)
        if not closed[gate]:
            print('NOTE gate %s never seen closed: in the %d captures with an edge at the closed gate, its bank input '
                  'equals its bank' % (name, held[gate]))
    with open(folder + '/gates.txt', 'w') as table:
        for gate in banks:
            table.write('%s open %s closed %s\n' % (gates[gate]['name'], ','.join(map(str, opened[gate])) or '-',
                                                    ','.join(map(str, closed[gate])) or '-'))

    both = sum(1 for gate in banks if opened[gate] and closed[gate])
    print('%s bank gates: %d found, %d seen open, %d seen closed, %d seen both ways, %d with a bank fed by a memory'
          % ('PASS' if both == len(banks) else 'NOTE', len(banks), sum(1 for gate in banks if opened[gate]),
             sum(1 for gate in banks if closed[gate]), both, len(memory_fed)))
    print('%s capture: %d captures, %d failures' % ('PASS' if failures == 0 else 'FAIL', captures, failures))
    sys.exit(1 if failures else 0)


if __name__ == '__main__':
    if len(sys.argv) == 4 and sys.argv[1] == 'probes':
        probes(sys.argv[2], sys.argv[3])
    elif len(sys.argv) == 3 and sys.argv[1] == 'patterns':
        patterns(sys.argv[2])
    elif len(sys.argv) == 3 and sys.argv[1] == 'compare':
        compare(sys.argv[2])
    else:
        fail('usage: scan_capture.py probes NETLIST FOLDER | patterns FOLDER | compare FOLDER')
