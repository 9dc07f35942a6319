"""Compares doc/test_access.rst with the TAP's RTL and with what the scan and BIST simulations used."""
import argparse
import json
import os
import re
import sys

from docutils import nodes
from docutils.core import publish_doctree
from docutils.utils import SystemMessage

INCLUDE = re.compile(r'^\.\. include:: (\S+)\s*$', re.M)
TESTBENCHES = {
    'tests/scan/fte_top_scan_tb.sv': {'SCAN_MODE'},
    'tests/mbist/fte_top_mbist_tb.sv': {'MBIST_CTRL', 'MBIST_STATUS'},
}
DRIVER = 'tests/scan/tap_driver.svh'
TAP_RTL = 'rtl/fte_tap.sv'

differences = []


def differ(text):
    differences.append(text)
    print(f'DIFFERENCE {text}')


def stop(text):
    print(f'FAIL test map check: {text}')
    sys.exit(1)


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        stop(str(error))


# Tables of a reStructuredText file by title, each a list of rows keyed by the header
def tables_of(text, path):
    try:
        tree = publish_doctree(text, source_path=path, settings_overrides={
            'report_level': 5, 'halt_level': 2, 'file_insertion_enabled': False})
    except SystemMessage as error:
        stop(f'{path}: {error}')
    found = {}
    for table in tree.findall(nodes.table):
        title = table.next_node(nodes.title)
        if title is None:
            continue
        rows = [[entry.astext().strip() for entry in row.findall(nodes.entry)] for row in table.findall(nodes.row)]
        found[title.astext()] = [dict(zip(rows[0], row)) for row in rows[1:]]
    return found


def document_tables(document, generated):
    text = read(document)
    includes = INCLUDE.findall(text)
    if len(includes) != 1:
        stop(f'{document} includes {len(includes)} files, not the generated tables alone')
    included = os.path.normpath(os.path.join(os.path.dirname(document), includes[0]))
    generated = generated or included
    found = tables_of(INCLUDE.sub('', text), document)
    found.update(tables_of(read(generated), generated))
    return found, generated


def table(found, title, columns):
    if title not in found:
        stop(f'no table "{title}" in the document')
    rows = found[title]
    missing = [c for c in columns if rows and c not in rows[0]]
    if not rows or missing:
        stop(f'table "{title}" has no rows or lacks the columns {missing}')
    return rows


def number(text):
    text = text.replace(',', '').replace('_', '').strip()
    if re.fullmatch(r'0x[0-9a-fA-F]+', text):
        return int(text, 16)
    if re.fullmatch(r'\d+', text):
        return int(text)
    return None


# Verilog literals and localparams
def literal(text):
    text = text.replace('_', '').strip()
    match = re.fullmatch(r"(\d+)?'([bdh])([0-9a-fA-F]+)", text)
    if match:
        return int(match.group(3), {'b': 2, 'd': 10, 'h': 16}[match.group(2)])
    if re.fullmatch(r'\d+', text):
        return int(text)
    return None


def localparams(text):
    found = {}
    for name, value in re.findall(r'localparam\s+(?:logic\s*\[[^\]]*\]|int)?\s*(\w+)\s*=\s*([^;]+);', text):
        found[name] = literal(value)
    return found


def show(value, width):
    return f'{value:0{width}b}' if width and value is not None else str(value)


def resolve(expression, names, where):
    value = literal(expression)
    if value is None:
        value = names.get(expression.strip())
    if value is None:
        stop(f'{where}: cannot read "{expression.strip()}"')
    return value


# TAP
def check_tap(found):
    instructions = table(found, 'TAP instructions', ['code', 'instruction', 'data register', 'bits'])
    codes = {}
    lengths = {}
    for row in instructions:
        name = row['instruction']
        if not re.fullmatch(r'[01]+', row['code']):
            stop(f'TAP instructions: code "{row["code"]}" of {name} is not binary')
        codes[name] = int(row['code'], 2)
        lengths[name] = number(row['bits'])
    widths = {len(r['code']) for r in instructions}
    if len(widths) != 1:
        stop(f'TAP instructions: codes of {sorted(widths)} bits')
    ir_length = widths.pop()
    if len(set(codes.values())) != len(codes):
        differ('TAP instructions: two instructions share a code')
    fields = table(found, 'IDCODE', ['bits', 'field', 'value'])
    idcode = 0
    for row in fields:
        bits = [int(b) for b in row['bits'].split(':')]
        value = number(row['value'])
        if value is None or value >= 1 << (bits[0] - bits[-1] + 1):
            stop(f'IDCODE: field {row["field"]} has the value "{row["value"]}"')
        idcode |= value << bits[-1]
    print(f'document: {ir_length}-bit instructions {", ".join(f"{n} {c:0{ir_length}b}" for n, c in codes.items())}; '
          f'IDCODE 0x{idcode:08X}')

    # the RTL
    rtl = read(TAP_RTL)
    rtl_names = localparams(rtl)
    rtl_length = re.search(r'logic\s*\[(\d+):0\]\s*instruction\s*;', rtl)
    if not rtl_length or int(rtl_length.group(1)) + 1 != ir_length:
        differ(f'{TAP_RTL}: the instruction register is not {ir_length} bits')
    for name, code in codes.items():
        if name == 'BYPASS':
            if code in {v for k, v in rtl_names.items() if k.startswith('IR_') and k != 'IR_CAPTURE'}:
                differ(f'{TAP_RTL}: the BYPASS code {code:0{ir_length}b} selects another register')
        elif rtl_names.get(f'IR_{name}') != code:
            differ(f'{TAP_RTL}: IR_{name} is {show(rtl_names.get(f"IR_{name}"), ir_length)}, '
                   f'the document has {code:0{ir_length}b}')
    if rtl_names.get('IDCODE') != idcode:
        differ(f'{TAP_RTL}: IDCODE is {rtl_names.get("IDCODE")}, the document has 0x{idcode:08X}')
    status = re.search(r'input\s+logic\s*\[(\d+):0\]\s*mbist_status', rtl)
    if not status or int(status.group(1)) + 1 != lengths.get('MBIST_STATUS'):
        differ(f'{TAP_RTL}: mbist_status is not {lengths.get("MBIST_STATUS")} bits')

    # the driver's constants
    driver = read(DRIVER)
    names = localparams(driver)
    expected = {'IR_LENGTH': ir_length, 'IDCODE': idcode}
    for name, code in codes.items():
        expected[f'IR_{name}'] = code
    for name in ('IDCODE', 'MBIST_CTRL', 'MBIST_STATUS'):
        expected[f'{name}_LENGTH'] = lengths.get(name)
    for name, value in expected.items():
        if names.get(name) != value:
            width = ir_length if name.startswith('IR_') and name != 'IR_LENGTH' else 0
            differ(f'{DRIVER}: {name} is {show(names.get(name), width)}, the document has {show(value, width)}')

    # instructions and data register lengths as the testbenches shift them
    by_code = {code: name for name, code in codes.items()}
    for path, needed in [(DRIVER, {'IDCODE'})] + list(TESTBENCHES.items()):
        text = read(path)
        text_names = dict(names, **localparams(text))
        selected = None
        used = set()
        calls = re.finditer(r'(?<!task automatic )\b(tap_reset|tap_instruction|tap_data)\(([^,)]*)', text)
        for call in calls:
            kind, argument = call.group(1), call.group(2)
            if kind == 'tap_reset':
                selected = 'IDCODE'
            elif kind == 'tap_instruction':
                code = resolve(argument, text_names, path)
                selected = by_code.get(code, 'BYPASS')
            elif selected is None:
                differ(f'{path}: tap_data before any instruction')
            else:
                width = resolve(argument, text_names, path)
                if width != lengths.get(selected):
                    differ(f'{path}: shifts {width} bits under {selected}, the document has {lengths.get(selected)}')
                used.add(selected)
            if kind != 'tap_data' and selected:
                used.add(selected)
        if not needed <= used:
            differ(f'{path}: uses {sorted(used)}, not {sorted(needed)}')
    return lengths


# Scan chains
def branch(root):
    return {'clk': 'core tree', 'u_ring_clock_mux.u_cell': 'u_ring_clock_mux'}.get(root, root)


def check_scan(found, arguments):
    chains = table(found, 'Scan chains', ['chain', 'scan in', 'scan out', 'level', 'instance', 'chain of level',
                                          'flops', 'lockup latches', 'clock branches (flops)'])
    ends = {number(r['chain']): r for r in table(found, 'Chain ends', ['chain', 'first flop (next to scan in)',
                                                                      'last flop (next to scan out)'])}
    document = {}
    for row in chains:
        port = number(row['chain'])
        document[port] = row
        if row['scan in'] != f'scan_in[{port}]' or row['scan out'] != f'scan_out[{port}]':
            differ(f'Scan chains: chain {port} on {row["scan in"]} and {row["scan out"]}')
    if sorted(document) != list(range(16)) or sorted(ends) != list(range(16)):
        stop(f'Scan chains: chains {sorted(document)}, ends of {sorted(ends)}, not 0 to 15')
    lockups = {}
    if 'Lockup latches' in found:
        for row in table(found, 'Lockup latches', ['chain', 'latch', 'after flop', 'from', 'to']):
            entry = (row['latch'], number(row['after flop']), row['from'], row['to'])
            lockups.setdefault(row['chain'], []).append(entry)

    # the testbench tables
    tables = read(arguments.tables)
    lengths = re.search(r"CHAIN_LENGTH \[CHAINS\] = '\{([^}]*)\}", tables)
    if not lengths:
        stop(f'{arguments.tables}: no CHAIN_LENGTH')
    lengths = [int(n) for n in lengths.group(1).split(',')]
    names = {}
    for chain, position, name in re.findall(r'flop_names\[(\d+)\]\[(\d+)\] = "([^"]*)"', tables):
        names[(int(chain), int(position))] = name
    if len(lengths) != len(document):
        differ(f'{arguments.tables}: {len(lengths)} chains, the document has {len(document)}')

    # the simulation's own results table
    simulated = {}
    for chain, port, flops in re.findall(r'^\s*(\d+)\s+scan_in\[\s*(\d+)\]\s+(\d+)\s', read(arguments.log), re.M):
        simulated[int(chain)] = (int(port), int(flops))
    if sorted(simulated) != sorted(document):
        differ(f'{arguments.log}: results for chains {sorted(simulated)}')

    # the chains traced in the simulated netlists
    try:
        traced = {c['port']: c for c in json.load(open(arguments.summary))}
    except (OSError, ValueError) as error:
        stop(f'{arguments.summary}: {error}')

    for port, row in sorted(document.items()):
        length = number(row['flops'])
        instance = row['instance']
        prefix = f'{instance}.' if instance else ''
        first = ends[port]['first flop (next to scan in)']
        last = ends[port]['last flop (next to scan out)']
        if port < len(lengths):
            if lengths[port] != length:
                differ(f'chain {port}: {lengths[port]} flops in the testbench, {length} in the document')
            if names.get((port, 0)) != prefix + first or names.get((port, lengths[port] - 1)) != prefix + last:
                differ(f'chain {port}: the testbench runs from {names.get((port, 0))} to '
                       f'{names.get((port, lengths[port] - 1))}, the document from {prefix + first} to {prefix + last}')
        if port in simulated and simulated[port] != (port, length):
            differ(f'chain {port}: simulated on scan_in[{simulated[port][0]}] with {simulated[port][1]} flops, '
                   f'the document has scan_in[{port}] with {length}')
        chain = traced.get(port)
        if chain is None:
            differ(f'chain {port}: not traced in the simulated netlists')
            continue
        for key, value in (('level', row['level']), ('instance', instance), ('chain', number(row['chain of level'])),
                           ('length', length), ('first', first), ('last', last),
                           ('latches', number(row['lockup latches']))):
            if chain[key] != value:
                differ(f'chain {port}: {key} is {chain[key]} in the simulated netlists, {value} in the document')
        key = str(port) if chain['level'] == 'fte_top' else f'lane chain {chain["chain"]}'
        documented = sorted(lockups.get(key, []))
        netlist = sorted((l['latch'], l['after'], branch(l['launch']), branch(l['capture'])) for l in chain['lockups'])
        if documented != netlist:
            differ(f'chain {port}: lockup latches {netlist} in the simulated netlists, {documented} in the document')
        branches = {}
        for part in row['clock branches (flops)'].split(', '):
            name, _, count = part.rpartition(' ')
            branches[name] = number(count)
        netlist = {branch(root): count for root, count in chain['branches'].items()}
        if branches != netlist:
            differ(f'chain {port}: clock branches {netlist} in the simulated netlists, {branches} in the document')
    print(f'document: 16 chains, {sum(number(r["flops"]) for r in chains):,} flops, '
          f'{sum(number(r["lockup latches"]) for r in chains)} lockup latches')


# Memory BIST status
def check_mbist(found, arguments, status_length):
    rows = table(found, 'MBIST_STATUS bits', ['bits (done, fail)', 'memory', 'name'])
    memories = {}
    summary_bits = {}
    for row in rows:
        if row['memory']:
            bits = tuple(number(b) for b in row['bits (done, fail)'].split(','))
            memories[number(row['memory'])] = (row['name'], bits)
        else:
            summary_bits[row['name']] = number(row['bits (done, fail)'])
    all_done = summary_bits.get('all memories done')
    all_passed = summary_bits.get('all memories done and none failed')
    used = [b for _, bits in memories.values() for b in bits] + [all_done, all_passed]
    if sorted(b for b in used if b is not None) != list(range(status_length)) or None in used:
        differ(f'MBIST_STATUS bits: the table covers bits {sorted(b for b in used if b is not None)}, '
               f'not 0 to {status_length - 1}')
    passing = sum(1 << bits[0] for _, bits in memories.values()) | 1 << all_done | 1 << all_passed

    # example read-outs, decoded with the table
    for row in table(found, 'MBIST_STATUS read-outs', ['value', 'reading', 'run']):
        value = number(row['value'])
        if value is None:
            stop(f'MBIST_STATUS read-outs: cannot read "{row["value"]}"')
        done = all(value >> bits[0] & 1 for _, bits in memories.values())
        failed = [name for name, bits in memories.values() if value >> bits[1] & 1]
        if (value >> all_done & 1) != done or (value >> all_passed & 1) != (done and not failed):
            differ(f'MBIST_STATUS read-out {row["value"]}: summary bits disagree with the memory bits')
        if not failed and done and value != passing:
            differ(f'MBIST_STATUS read-out {row["value"]}: a pass reads 0x{passing:X}')
        for name in failed:
            if f'{name} failed' not in row['reading']:
                differ(f'MBIST_STATUS read-out {row["value"]} is a fail of {name}, which the reading does not give')
        if not failed and 'failed' in row['reading']:
            differ(f'MBIST_STATUS read-out {row["value"]} has no fail bit, but the reading gives one')

    # the simulation's per-memory table and summary line
    log = read(arguments.log)
    simulated = {}
    for memory, name, done_bit, fail_bit in re.findall(r'^\s*(\d+)  (\S.*?)\s+[01xz]\s+[01xz]\s+(\d+),(\d+)\s*$', log,
                                                       re.M):
        simulated[int(memory)] = (name, (int(done_bit), int(fail_bit)))
    if simulated != memories:
        for memory in sorted(set(simulated) | set(memories)):
            if simulated.get(memory) != memories.get(memory):
                differ(f'memory {memory}: {simulated.get(memory)} in the simulation, {memories.get(memory)} in '
                       f'the document')
    line = re.search(r'^MBIST_STATUS ([0-9a-fxz]+): all done ([01xz]) \(bit (\d+)\), all passed ([01xz]) \(bit (\d+)\)',
                     log, re.M)
    if not line:
        stop(f'{arguments.log}: no MBIST_STATUS line')
    if (int(line.group(3)), int(line.group(5))) != (all_done, all_passed):
        differ(f'the simulation reads all done and all passed at bits {line.group(3)} and {line.group(5)}, '
               f'the document at {all_done} and {all_passed}')
    if line.group(4) == '1' and int(line.group(1), 16) != passing:
        differ(f'the simulation passed with MBIST_STATUS {line.group(1)}, the document gives 0x{passing:X}')
    print(f'document: {len(memories)} memories, a pass reads 0x{passing:X}')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('simulation', choices=('scan', 'mbist'))
    parser.add_argument('--log', required=True, help="the simulation's log")
    parser.add_argument('--tables', help='chains.svh of the scan simulation')
    parser.add_argument('--summary', help='chains.json of the scan simulation')
    parser.add_argument('--document', default='doc/test_access.rst')
    parser.add_argument('--generated', help='generated tables to use in place of the included ones')
    arguments = parser.parse_args()
    if arguments.simulation == 'scan' and not (arguments.tables and arguments.summary):
        stop('the scan check needs --tables and --summary')

    found, generated = document_tables(arguments.document, arguments.generated)
    print(f'map: {arguments.document} with {generated}')
    lengths = check_tap(found)
    if arguments.simulation == 'scan':
        check_scan(found, arguments)
    else:
        check_mbist(found, arguments, lengths.get('MBIST_STATUS'))
    if differences:
        plural = '' if len(differences) == 1 else 's'
        print(f'FAIL test map check: {len(differences)} difference{plural} between the simulation and the document')
        sys.exit(1)
    print(f'PASS test map check: the {arguments.simulation} simulation agrees with the document')


if __name__ == '__main__':
    main()
