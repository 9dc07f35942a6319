"""Zero-delay SystemVerilog models of the standard cells, written from the Liberty functions."""
import re
import sys


def read_groups(text):
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    text = text.replace('\\\n', ' ')
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    root = {'kind': 'root', 'args': [], 'attrs': {}, 'groups': []}
    stack = [root]
    i = 0
    while i < len(tokens):
        token = tokens[i]
        if token == '}':
            stack.pop()
            i += 1
            continue
        if i + 1 < len(tokens) and tokens[i + 1] == ':':
            value = []
            i += 2
            while tokens[i] != ';':
                value.append(tokens[i].strip('"'))
                i += 1
            stack[-1]['attrs'][token] = ' '.join(value)
            i += 1
            continue
        if i + 1 < len(tokens) and tokens[i + 1] == '(':
            close = tokens.index(')', i)
            args = [t.strip('"') for t in tokens[i + 2:close] if t != ',']
            if close + 1 < len(tokens) and tokens[close + 1] == '{':
                group = {'kind': token, 'args': args, 'attrs': {}, 'groups': []}
                stack[-1]['groups'].append(group)
                stack.append(group)
                i = close + 2
            else:
                i = close + 2 if close + 1 < len(tokens) and tokens[close + 1] == ';' else close + 1
            continue
        i += 1
    return root


# Liberty expression to SystemVerilog. ! and a trailing ' invert, ^ is XOR,
# * & and a blank are AND, + and | are OR, in that order of precedence.
# SystemVerilog puts & ahead of ^, so an XOR group keeps its parentheses.
def expression(text, rename):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == '!':
            result = '~' + primary()
        elif token == '(':
            result = '(' + or_terms() + ')'
            take()
        elif token in ('0', '1'):
            result = "1'b" + token
        else:
            result = rename.get(token, token)
        while peek() == "'":
            take()
            result = '~' + result
        return result

    def xor_terms():
        terms = [primary()]
        while peek() == '^':
            take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else '(' + ' ^ '.join(terms) + ')'

    def and_terms():
        terms = [xor_terms()]
        while peek() is not None and peek() not in ('+', '|', ')'):
            if peek() in ('*', '&'):
                take()
            terms.append(xor_terms())
        return ' & '.join(terms)

    def or_terms():
        terms = [and_terms()]
        while peek() in ('+', '|'):
            take()
            terms.append(and_terms())
        return ' | '.join(terms)

    result = or_terms()
    if position != len(tokens):
        raise ValueError(f'cannot read "{text}"')
    return result


def literal(text):
    match = re.fullmatch(r"\s*(!?)\s*([A-Za-z_]\w*)\s*(')?\s*", text)
    if not match:
        raise ValueError(f'"{text}" is not a single pin')
    inverted = bool(match.group(1)) != bool(match.group(3))
    return match.group(2), inverted


def model(cell):
    name = cell['args'][0]
    pins = [g for g in cell['groups'] if g['kind'] == 'pin' and g['attrs'].get('direction') in ('input', 'output')]
    storage = [g for g in cell['groups'] if g['kind'] in ('ff', 'latch')]
    if any(g['kind'] == 'statetable' for g in cell['groups']):
        return None

    ports = []
    for pin in pins:
        direction = 'input ' if pin['attrs']['direction'] == 'input' else 'output'
        ports.append(f'  {direction} logic {pin["args"][0]}')
    lines = [f'module {name} (', ',\n'.join(ports), ');']

    rename = {}
    for group in storage:
        state, inverse = group['args'][:2]
        rename[inverse] = '~' + state
        lines.append(f'  logic {state};')
        clear = group['attrs'].get('clear')
        preset = group['attrs'].get('preset')
        actions = []
        sensitivity = []
        if clear:
            pin, active_low = literal(clear)
            sensitivity.append(('negedge ' if active_low else 'posedge ') + pin)
            actions.append((('!' if active_low else '') + pin, "1'b0"))
        if preset:
            pin, active_low = literal(preset)
            sensitivity.append(('negedge ' if active_low else 'posedge ') + pin)
            actions.append((('!' if active_low else '') + pin, "1'b1"))
        if group['kind'] == 'ff':
            clock, falling = literal(group['attrs']['clocked_on'])
            sensitivity.insert(0, ('negedge ' if falling else 'posedge ') + clock)
            lines.append(f'  always_ff @({" or ".join(sensitivity)}) begin')
            assign = '<='
            next_value = expression(group['attrs']['next_state'], {})
        else:
            lines.append('  always_latch begin')
            assign = '='
            actions.append((expression(group['attrs']['enable'], {}), expression(group['attrs']['data_in'], {})))
            next_value = None
        for index, (condition, value) in enumerate(actions):
            keyword = 'if' if index == 0 else 'end else if'
            lines.append(f'    {keyword} ({condition}) begin')
            lines.append(f'      {state} {assign} {value};')
        if next_value is not None:
            lines.append('    end else begin' if actions else '    begin')
            lines.append(f'      {state} {assign} {next_value};')
        lines.append('    end')
        lines.append('  end')

    for pin in pins:
        function = pin['attrs'].get('function')
        if pin['attrs']['direction'] == 'output' and function:
            lines.append(f'  assign {pin["args"][0]} = {expression(function, rename)};')
    lines.append('endmodule')
    return '\n'.join(lines) + '\n'


def read_library(path):
    return read_groups(open(path).read())['groups'][0]


def main():
    liberty_file, output_file, *hand_written = sys.argv[1:]
    skipped = set()
    for path in hand_written:
        skipped.update(re.findall(r'^\s*module\s+(\w+)', open(path).read(), re.M))

    written = 0
    with open(output_file, 'w') as output:
        for cell in read_library(liberty_file)['groups']:
            if cell['kind'] != 'cell' or cell['args'][0] in skipped:
                continue
            text = model(cell)
            if text is None:
                print(f'{cell["args"][0]}: a state table, left without a model')
                continue
            output.write(text + '\n')
            written += 1
    print(f'{written} cell models from {liberty_file}')


if __name__ == '__main__':
    main()
