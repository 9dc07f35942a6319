"""Reader for the flat gate-level Verilog that OpenROAD writes."""
import re

TOKEN = re.compile(r"\\\S+|\d+'[bdhBDH][0-9a-fA-FxzXZ_]+|[A-Za-z_][\w$]*|\d+|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.aliases = {}

    def net(self, name):
        while name in self.aliases:
            name = self.aliases[name]
        return name

    def bits(self, port):
        msb, lsb = self.widths.get(port, (None, None))
        if msb is None:
            return [port]
        step = -1 if msb >= lsb else 1
        return [f'{port}[{i}]' for i in range(msb, lsb + step, step)]


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


def plain(token):
    return token[1:] if token.startswith('\\') else token


def read(paths):
    modules = {}
    for path in paths:
        text = re.sub(r'//[^\n]*|/\*.*?\*/', '', open(path).read(), flags=re.S)
        tokens = TOKEN.findall(text)
        position = 0
        module = None
        while position < len(tokens):
            token = tokens[position]
            if token == 'module':
                module = Module(plain(tokens[position + 1]))
                modules[module.name] = module
                position = tokens.index(';', position) + 1
            elif token == 'endmodule':
                module = None
                position += 1
            elif token in ('input', 'output', 'inout', 'wire'):
                end = tokens.index(';', position)
                statement = tokens[position + 1:end]
                width = (None, None)
                if statement and statement[0] == '[':
                    width = (int(statement[1]), int(statement[3]))
                    statement = statement[5:]
                for name in statement:
                    if name != ',':
                        module.widths[plain(name)] = width
                        if token != 'wire':
                            module.ports[plain(name)] = token
                position = end + 1
            elif token == 'assign':
                end = tokens.index(';', position)
                left, right = net_list(tokens[position + 1:tokens.index('=', position)]), \
                    net_list(tokens[tokens.index('=', position) + 1:end])
                for target, source in zip(left, right):
                    if target != source:
                        module.aliases[target] = source
                position = end + 1
            elif module is not None:
                cell = plain(token)
                name = plain(tokens[position + 1])
                if tokens[position + 2] != '(':
                    raise ValueError(f'{path}: cannot read the statement at "{token} {tokens[position + 1]}"')
                instance = Instance(cell, name)
                position += 3
                while tokens[position] != ')':
                    if tokens[position] == ',':
                        position += 1
                        continue
                    if tokens[position] != '.':
                        raise ValueError(f'{path}: {name}: unexpected "{tokens[position]}"')
                    pin = tokens[position + 1]
                    depth = 0
                    start = position + 3
                    position = start
                    while depth > 0 or tokens[position] != ')':
                        depth += {'(': 1, ')': -1}.get(tokens[position], 0)
                        position += 1
                    instance.pins[pin] = net_list(tokens[start:position])
                    position += 1
                if tokens[position + 1] != ';':
                    raise ValueError(f'{path}: {name}: no semicolon after the pins')
                module.instances[name] = instance
                position += 2
            else:
                raise ValueError(f'{path}: statement outside a module at "{token}"')
    return modules


# A pin's connection as a list of bit nets, most significant first
def net_list(tokens):
    tokens = [t for t in tokens if t not in ('{', '}', ',')]
    nets = []
    i = 0
    while i < len(tokens):
        name = plain(tokens[i])
        if re.fullmatch(r"\d+'[bB][01xzXZ_]+", name):
            nets.extend('1' if c == '1' else '0' for c in name.split("'")[1][1:] if c != '_')
            i += 1
        elif i + 1 < len(tokens) and tokens[i + 1] == '[':
            if tokens[i + 3] == ':':
                msb, lsb = int(tokens[i + 2]), int(tokens[i + 4])
                step = -1 if msb >= lsb else 1
                nets.extend(f'{name}[{b}]' for b in range(msb, lsb + step, step))
                i += 6
            else:
                nets.append(f'{name}[{tokens[i + 2]}]')
                i += 4
        else:
            nets.append(name)
            i += 1
    return nets
