"""Writes a copy of a netlist with one scan fault, for showing that the scan checks fail."""
import re
import sys

fault, source, target, chain_map = sys.argv[1:]

text = open(source).read()
chains = {}
for line in open(chain_map):
    entry = re.match(r'\s+(\d+) (\d+) (\S+)\s*$', line)
    if entry:
        chains.setdefault(int(entry.group(1)), []).append(entry.group(3))


def block(name):
    escaped = '\\' + name + ' ' if not re.fullmatch(r'[A-Za-z_]\w*', name) else name + ' '
    match = re.search(r'(?m)^\s*\w+\s+' + re.escape(escaped) + r'\s*\((.*?)\);', text, re.S)
    if not match:
        sys.exit(f'no instance {name} in {source}')
    return match


def connection(name, pin):
    found = re.search(r'\.' + pin + r'\(([^()]*)\)', block(name).group(1))
    if not found:
        sys.exit(f'{name} has no pin {pin}')
    return found.group(1)


def connect(name, pin, net):
    global text
    match = block(name)
    pins = re.sub(r'\.' + pin + r'\(([^()]*)\)', lambda _: f'.{pin}({net})', match.group(1), count=1)
    text = text[:match.start(1)] + pins + text[match.end(1):]


def latch_driving(name):
    scan_input = connection(name, 'SCD').strip()
    for match in re.finditer(r'(?m)^\s*sg13g2_dllrq_1\s+(\S+)\s*\((.*?)\);', text, re.S):
        output = re.search(r'\.Q\(([^()]*)\)', match.group(2))
        if output and output.group(1).strip() == scan_input:
            return match.group(1).lstrip('\\')
    return None


# The port is driven by an assign statement or by an output buffer
def drive_scan_out(chain, net):
    global text
    text, count = re.subn(r'assign scan_out\[' + str(chain) + r'\] = [^;]*;', lambda _: f'assign scan_out[{chain}] = {net};', text)
    if count == 0:
        driver = re.search(r'(?m)^\s*sg13g2_buf_\w+\s+(\S+)\s*\(([^;]*\.X\(scan_out\[' + str(chain) + r'\]\)[^;]*)\);', text)
        if not driver:
            sys.exit(f'no assign statement or buffer drives scan_out[{chain}]')
        connect(driver.group(1).lstrip('\\'), 'A', net)


# A flop of lane chain 1 takes its scan input from a constant
if fault == 'broken_link':
    connect(chains[1][200], 'SCD', "1'b0")

# Top chain 2 shifts two neighbours the other way round: the map's order
# and its length stay, the order in the netlist does not
elif fault == 'swapped_order':
    first, second, after = chains[2][500:503]
    into_first = connection(first, 'SCD')
    connect(first, 'SCD', connection(second, 'Q'))
    connect(second, 'SCD', into_first)
    connect(after, 'SCD', connection(first, 'Q'))

# The first lockup latch of top chain 0 is taken out of the chain
elif fault == 'missing_lockup':
    for name in chains[0]:
        latch = latch_driving(name)
        if latch:
            connect(name, 'SCD', connection(latch, 'D'))
            connect(latch, 'D', "1'b0")
            break
    else:
        sys.exit('no lockup latch on top chain 0')

# scan_out[3] leaves from the middle of top chain 3, whose second half is cut off
elif fault == 'short_chain':
    connect(chains[3][501], 'SCD', "1'b0")
    drive_scan_out(3, connection(chains[3][500], 'Q'))

# The core's BIST request synchronizer moves from the inside of its chain to its end
elif fault == 'synchronizer_end':
    stage = 'u_bist_request_sync.stage$_DFF_PN0_'
    chain = next(c for c, names in chains.items() if stage in names)
    successor = chains[chain][chains[chain].index(stage) + 1]
    into_stage = connection(stage, 'SCD')
    latch = latch_driving(successor)
    connect(latch or successor, 'D' if latch else 'SCD', into_stage)
    connect(stage, 'SCD', connection(chains[chain][-1], 'Q'))
    drive_scan_out(chain, connection(stage, 'Q'))

# A line that the reader does not know
elif fault == 'unreadable':
    text = text.replace('\nendmodule', '\n specparam delay = 1;\nendmodule', 1)

else:
    sys.exit(f'unknown fault {fault}')

open(target, 'w').write(text)
