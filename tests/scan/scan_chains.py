"""Traces the scan chains of the top and lane netlists, checks them against the chain maps
and writes the chain tables for the testbench. scripts/test_map.py imports the tracer."""
import argparse
import json
import re
import sys

import cell_models
import netlist

BALANCE = 0.95
TOP_CHAINS = 4
LANE_CHAINS = 3
LANES = 4
SYNC_FIRST_STAGE = re.compile(r'(?<!reset)_sync\.stage(\[\d+\])?(\$|$)|reset_sync\.stage\[0\]')
SRAM_MACROS = ('RM_IHPSG13_1P_512x32_c2_bm_bist', 'RM_IHPSG13_1P_256x64_c2_bm_bist', 'RM_IHPSG13_1P_512x64_c2_bm_bist',
               'RM_IHPSG13_1P_256x32_c2_bm_bist', 'RM_IHPSG13_1P_512x16_c2_bm_bist')

faults = []
outputs = {}
buffers = {}
scan_flops = set()
flops = set()
latches = set()
clock_gates = {}
modules = {}


def fault(text):
    faults.append(text)
    print(f'FAULT {text}')


# Cell classes from the Liberty
def read_cells(path):
    library = cell_models.read_library(path)
    for cell in library['groups']:
        if cell['kind'] != 'cell':
            continue
        name = cell['args'][0]
        pins = {g['args'][0]: g['attrs'] for g in cell['groups'] if g['kind'] == 'pin'}
        outputs[name] = {pin for pin, attrs in pins.items() if attrs.get('direction') == 'output'}
        inputs = [pin for pin, attrs in pins.items() if attrs.get('direction') == 'input']
        kinds = {g['kind'] for g in cell['groups']}
        if 'ff' in kinds:
            flops.add(name)
            if 'SCD' in pins and 'SCE' in pins:
                scan_flops.add(name)
        if 'latch' in kinds:
            latches.add(name)
        if 'clock_gating_integrated_cell' in cell['attrs']:
            clock_pin = next((p for p, a in pins.items() if a.get('clock_gate_clock_pin') == 'true'), None)
            clock_gates[name] = clock_pin
        if len(inputs) == 1 and len(outputs[name]) == 1 and not kinds & {'ff', 'latch', 'statetable'}:
            function = pins[next(iter(outputs[name]))].get('function', '').replace(' ', '')
            if function in (inputs[0], f'({inputs[0]})'):
                buffers[name] = (inputs[0], next(iter(outputs[name])), False)
            elif function in (f'!{inputs[0]}', f'!({inputs[0]})', f"{inputs[0]}'"):
                buffers[name] = (inputs[0], next(iter(outputs[name])), True)


# The netlists, with the lane and the SRAMs as cells of known outputs
def read_netlists(paths):
    modules.update(netlist.read(paths))
    for required in ('fte_top', 'fte_lane'):
        if required not in modules:
            raise ValueError(f'no module {required} in the netlists')
    outputs['fte_lane'] = {p for p, d in modules['fte_lane'].ports.items() if d == 'output'}
    for cell in SRAM_MACROS:
        outputs[cell] = {'A_DOUT'}


class Level:
    def __init__(self, module):
        self.module = module
        self.traced = {}
        self.drivers = {}
        self.loads = {}
        for port, direction in module.ports.items():
            for bit in module.bits(port):
                net = module.net(bit)
                if direction == 'input':
                    self.drivers[net] = ('port', bit)
                else:
                    self.loads.setdefault(net, []).append(('port', bit))
        for instance in module.instances.values():
            if instance.cell not in outputs:
                fault(f'{module.name}: {instance.name} is a {instance.cell}, which has no model')
                continue
            for pin, nets in instance.pins.items():
                if instance.cell in modules:
                    bits = modules[instance.cell].bits(pin)
                elif len(nets) == 1:
                    bits = [pin]
                else:
                    bits = [f'{pin}[{len(nets) - 1 - i}]' for i in range(len(nets))]
                for bit, net in zip(bits, nets):
                    net = module.net(net)
                    if pin in outputs[instance.cell]:
                        self.drivers[net] = (instance, bit)
                    else:
                        self.loads.setdefault(net, []).append((instance, bit))

    def pin_net(self, instance, pin):
        return self.module.net(instance.pins[pin][0]) if pin in instance.pins else None

    # Ends reached from a net through buffers and inverters, with their polarity
    def forward(self, net, inverted=False):
        reached = []
        for load, pin in self.loads.get(net, []):
            # antenna diodes have no output and carry no signal
            if load != 'port' and not outputs[load.cell]:
                continue
            if load != 'port' and load.cell in buffers:
                _, output, inverts = buffers[load.cell]
                reached.extend(self.forward(self.pin_net(load, output), inverted != inverts))
            else:
                reached.append((load, pin, inverted))
        return reached

    # What drives a net, through buffers and inverters
    def source(self, net):
        inverted = False
        while True:
            driver = self.drivers.get(net)
            if driver is None:
                return ('open', net), inverted
            instance, pin = driver
            if instance == 'port':
                return ('port', pin), inverted
            if instance.cell in buffers:
                input_pin, _, inverts = buffers[instance.cell]
                inverted ^= inverts
                net = self.pin_net(instance, input_pin)
                continue
            return (instance.cell, instance.name), inverted

    def clock_root(self, instance, pin):
        (kind, name), inverted = self.source(self.pin_net(instance, pin))
        return kind, name

    # The clock port or clock mux behind a flop, through clock gates
    def clock_branch(self, instance):
        kind, name = self.clock_root(instance, 'CLK')
        while kind in clock_gates:
            kind, name = self.clock_root(self.module.instances[name], clock_gates[kind])
        return name

    def trace(self, chain):
        elements = []
        net = self.module.net(f'scan_in[{chain}]')
        seen = set()
        while True:
            reached = self.forward(net)
            steps = [(i, p, inv) for i, p, inv in reached if i != 'port' and
                     ((i.cell in scan_flops and p == 'SCD') or (i.cell in latches and p == 'D'))]
            ports = [p for i, p, inv in reached if i == 'port' and p.startswith('scan_out[')]
            inverted = [x for x in steps if x[2]] + [x for x in reached if x[0] == 'port' and x[1] in ports and x[2]]
            where = elements[-1].name if elements else f'scan_in[{chain}]'
            if inverted:
                fault(f'{self.module.name} chain {chain}: the shift path after {where} is inverted')
            if len(steps) + len(ports) > 1:
                names = [i.name for i, _, _ in steps] + ports
                fault(f'{self.module.name} chain {chain}: {where} feeds {len(names)} scan inputs ({", ".join(names[:4])})')
                return elements, False
            if ports:
                if ports[0] != f'scan_out[{chain}]':
                    fault(f'{self.module.name} chain {chain}: ends on {ports[0]}')
                    return elements, False
                return elements, True
            if not steps:
                fault(f'{self.module.name} chain {chain}: broken after {where}, no scan input or scan_out on its net')
                return elements, False
            instance = steps[0][0]
            if instance.name in seen:
                fault(f'{self.module.name} chain {chain}: loops back to {instance.name}')
                return elements, False
            seen.add(instance.name)
            elements.append(instance)
            net = self.pin_net(instance, 'Q')

    # Consecutive flops of a traced chain on different clock roots, with the latches between them
    def crossings(self, elements):
        previous = None
        position = -1
        between = []
        for element in elements:
            if element.cell in latches:
                between.append(element)
                continue
            if previous is not None:
                launch = self.clock_root(previous, 'CLK')
                capture = self.clock_root(element, 'CLK')
                if launch != capture:
                    yield position, previous, element, between, launch, capture
            previous = element
            position += 1
            between = []


# One traced chain of a level as the test access tables give it
def describe(level, chain):
    if chain not in level.traced:
        level.traced[chain] = level.trace(chain)
    elements, complete = level.traced[chain]
    chain_flops = [e for e in elements if e.cell in scan_flops]
    branches = {}
    for flop in chain_flops:
        branch = level.clock_branch(flop)
        branches[branch] = branches.get(branch, 0) + 1
    lockups = []
    for position, previous, element, between, launch, capture in level.crossings(elements):
        for latch in between:
            lockups.append({'latch': latch.name, 'after': position, 'launch': launch[1], 'capture': capture[1],
                            'gate': level.clock_root(latch, 'GATE_N')[1]})
    return {
        'complete': complete,
        'length': len(chain_flops),
        'first': chain_flops[0].name if chain_flops else None,
        'last': chain_flops[-1].name if chain_flops else None,
        'latches': sum(1 for e in elements if e.cell in latches),
        'lockups': lockups,
        'branches': branches,
    }


# All 16 chains by top port bit: the top's own, then chain j of lane k at 4+3k+j
def describe_all(top, lane):
    top_chains = [describe(top, chain) for chain in range(TOP_CHAINS)]
    lane_chains = [describe(lane, chain) for chain in range(LANE_CHAINS)]
    chains = []
    for chain, record in enumerate(top_chains):
        chains.append(dict(record, port=chain, level='fte_top', instance='', chain=chain))
    for k in range(LANES):
        for j, record in enumerate(lane_chains):
            chains.append(dict(record, port=TOP_CHAINS + LANE_CHAINS * k + j, level='fte_lane',
                               instance=f'u_lane{k}', chain=j))
    return chains


def read_map(path, chain_count):
    chains = [[] for _ in range(chain_count)]
    declared = {}
    for line in open(path):
        header = re.match(r'chain (\d+): .*, (\d+) flops, (\d+) lockup latches', line)
        entry = re.match(r'\s+(\d+) (\d+) (\S+)\s*$', line)
        if header:
            declared[int(header.group(1))] = (int(header.group(2)), int(header.group(3)))
        elif entry:
            chain, position, name = int(entry.group(1)), int(entry.group(2)), entry.group(3)
            if chain >= chain_count or position != len(chains[chain]):
                raise ValueError(f'{path}: line out of order: {line.strip()}')
            chains[chain].append(name)
        elif line.strip():
            raise ValueError(f'{path}: cannot read: {line.strip()}')
    return chains, declared


def check_level(level, chain_count, map_path, allowed_unscanned):
    name = level.module.name
    try:
        chain_map, declared = read_map(map_path, chain_count)
    except (OSError, ValueError) as error:
        fault(f'{name}: chain map: {error}')
        chain_map, declared = [[] for _ in range(chain_count)], {}

    lengths = []
    lockup_total = 0
    on_chain = set()
    for chain in range(chain_count):
        elements, complete = level.trace(chain)
        level.traced[chain] = elements, complete
        chain_flops = [e for e in elements if e.cell in scan_flops]
        on_chain.update(e.name for e in chain_flops)
        lengths.append(len(chain_flops) if complete else None)

        # lockup latches
        lockups = sum(1 for e in elements if e.cell in latches)
        needed = 0
        for position, previous, element, between, launch, capture in level.crossings(elements):
            holding = [level.clock_root(latch, 'GATE_N') for latch in between]
            needed += 1
            latch_names = ', '.join(latch.name for latch in between) or 'no latch'
            print(f'{name} chain {chain}: {launch[1]} to {capture[1]} after position {position}, {latch_names}')
            if launch not in holding:
                fault(f'{name} chain {chain}: no lockup latch on {launch[1]} between '
                      f'{previous.name} and {element.name} ({capture[1]})')
        lockup_total += lockups

        # ends
        if chain_flops:
            for end, flop in (('starts', chain_flops[0]), ('ends', chain_flops[-1])):
                root = level.clock_root(flop, 'CLK')
                if SYNC_FIRST_STAGE.search(flop.name):
                    fault(f'{name} chain {chain} {end} on a synchronizer first stage, {flop.name}')
                if root[0].startswith('sg13g2_mux2') or flop.name.startswith('u_ring_node.'):
                    fault(f'{name} chain {chain} {end} on a ring flop, {flop.name}')

        # against the chain map
        traced = [e.name for e in chain_flops]
        if complete and traced != chain_map[chain]:
            mismatch = next((i for i, (a, b) in enumerate(zip(traced, chain_map[chain])) if a != b),
                            min(len(traced), len(chain_map[chain])))
            netlist_name = traced[mismatch] if mismatch < len(traced) else 'the end'
            map_name = chain_map[chain][mismatch] if mismatch < len(chain_map[chain]) else 'the end'
            fault(f'{name} chain {chain}: position {mismatch} is {netlist_name} in the netlist, {map_name} in the map')
        if chain in declared and declared[chain][1] != lockups:
            fault(f'{name} chain {chain}: {lockups} lockup latches in the netlist, {declared[chain][1]} in the map')

        length_text = f'{len(chain_flops)} flops' if complete else f'broken after {len(chain_flops)} flops'
        print(f'{name} chain {chain}: {length_text}, {lockups} lockup latches, {needed} clock crossings')

    # balance
    measured = [n for n in lengths if n is not None]
    if measured:
        longest = max(measured)
        for chain, length in enumerate(lengths):
            if length is not None and length < BALANCE * longest:
                fault(f'{name} chain {chain}: {length} flops, under {BALANCE:.0%} of the longest ({longest})')
        print(f'{name}: longest chain {longest}, shortest {min(measured)} ({min(measured) / longest:.1%}), '
              f'{lockup_total} lockup latches')

    # flops left out, and scan enables
    unscanned = {}
    for instance in level.module.instances.values():
        if instance.cell in scan_flops:
            enable, inverted = level.source(level.pin_net(instance, 'SCE'))
            if enable != ('port', 'scan_en') or inverted:
                fault(f'{name}: {instance.name} has SCE from {enable[1]}, not scan_en')
        if instance.cell in flops and instance.name not in on_chain:
            root = level.clock_root(instance, 'CLK')
            unscanned.setdefault(root[1], []).append(instance.name)
    for root, names in sorted(unscanned.items()):
        if root in allowed_unscanned:
            print(f'{name}: {len(names)} flops on {root} are not scanned, as planned')
        else:
            fault(f'{name}: {len(names)} flops on {root} are on no chain, {names[0]} among them')
    return chain_map


# Lane chains at the top ports: bit 4+3k+j is chain j of lane k
def check_lane_ports(top):
    lane_instances = {}
    for instance in top.module.instances.values():
        match = re.fullmatch(r'u_lane(\d)', instance.name)
        if instance.cell == 'fte_lane' and match:
            lane_instances[int(match.group(1))] = instance
    if sorted(lane_instances) != list(range(LANES)):
        fault(f'fte_top: lane instances {sorted(lane_instances)}, not u_lane0 to u_lane{LANES - 1}')
    for k, instance in sorted(lane_instances.items()):
        for j in range(LANE_CHAINS):
            bit = TOP_CHAINS + LANE_CHAINS * k + j
            reached = [(i, p) for i, p, inv in top.forward(top.module.net(f'scan_in[{bit}]')) if not inv]
            if (instance, f'scan_in[{j}]') not in reached or len(reached) != 1:
                found = ', '.join(f'{i.name if i != "port" else "port"}.{p}' for i, p in reached) or 'nothing'
                fault(f'fte_top: scan_in[{bit}] reaches {found}, not {instance.name}.scan_in[{j}]')
            lane_outputs = instance.pins.get('scan_out', [])
            lane_out = lane_outputs[LANE_CHAINS - 1 - j] if len(lane_outputs) == LANE_CHAINS else None
            reached = [(i, p) for i, p, inv in top.forward(top.module.net(lane_out)) if not inv] if lane_out else []
            if reached != [('port', f'scan_out[{bit}]')]:
                found = ', '.join(f'{i.name if i != "port" else "port"}.{p}' for i, p in reached) or 'nothing'
                fault(f'fte_top: {instance.name}.scan_out[{j}] reaches {found}, not scan_out[{bit}]')
    print(f'fte_top: lane chains wired to scan ports {TOP_CHAINS} to {TOP_CHAINS + LANES * LANE_CHAINS - 1}'
          f'{"" if not faults else " (see faults above)"}')


# Testbench tables in the map's order, which is what the tester loads
def reference(path, name):
    return '.'.join(path) + '.\\' + name + ' '


def write_tables(path, top_map, lane_map):
    chains = [(['dut'], names) for names in top_map]
    for k in range(LANES):
        chains += [(['dut', f'u_lane{k}'], names) for names in lane_map]
    longest = max(len(names) for _, names in chains) if chains else 0
    with open(path, 'w') as tables:
        tables.write(f'localparam int CHAINS = {len(chains)};\n')
        tables.write(f'localparam int LONGEST = {longest};\n')
        lengths = ', '.join(str(len(names)) for _, names in chains)
        tables.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};\n\n")
        tables.write('string flop_names [CHAINS][LONGEST];\n\ninitial begin\n')
        for chain, (path_names, names) in enumerate(chains):
            for position, name in enumerate(names):
                tables.write(f'  flop_names[{chain}][{position}] = "{".".join(path_names[1:] + [name])}";\n')
        tables.write('end\n\n')
        for pin, task in (('Q', 'sample_state'), ('D', 'sample_next')):
            tables.write(f'task automatic {task}(output logic [LONGEST-1:0] bits [CHAINS]);\n')
            for chain, (path_names, names) in enumerate(chains):
                for position, name in enumerate(names):
                    tables.write(f'  bits[{chain}][{position}] = {reference(path_names, name)}.{pin};\n')
            tables.write('endtask\n\n')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--top', required=True)
    parser.add_argument('--lane', required=True)
    parser.add_argument('--top-map', required=True)
    parser.add_argument('--lane-map', required=True)
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--tables', required=True)
    parser.add_argument('--summary', help='the traced chains as JSON, for tests/scan/check_map.py')
    arguments = parser.parse_args()

    read_cells(arguments.liberty)
    try:
        read_netlists([arguments.top, arguments.lane])
    except (OSError, ValueError) as error:
        print(f'FAIL scan structure: {error}')
        sys.exit(1)

    top = Level(modules['fte_top'])
    lane = Level(modules['fte_lane'])
    top_map = check_level(top, TOP_CHAINS, arguments.top_map, {'tck'})
    lane_map = check_level(lane, LANE_CHAINS, arguments.lane_map, set())
    check_lane_ports(top)
    write_tables(arguments.tables, top_map, lane_map)
    if arguments.summary:
        with open(arguments.summary, 'w') as summary:
            json.dump(describe_all(top, lane), summary, indent=1)

    if faults:
        print(f'FAIL scan structure: {len(faults)} faults')
        sys.exit(1)
    print('PASS scan structure')


if __name__ == '__main__':
    main()
