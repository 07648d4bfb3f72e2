import argparse
import concurrent.futures
import json
import os
import re
import shlex
import shutil
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument('--patch', required=True)
parser.add_argument('--source', required=True)
parser.add_argument('--design', required=True)
parser.add_argument('--macros', default='')
parser.add_argument('--sim', required=True)
parser.add_argument('--jobs', type=int, default=4)
parser.add_argument('--out', required=True)
parser.add_argument('--first', default='test=tables')
parser.add_argument('--timeout', type=int, default=120)
parser.add_argument('--list', action='store_true')
args = parser.parse_args()


# ADDED LINES
def added_lines(patch):
    added = {}
    name = None
    line = 0
    for text in open(patch):
        if text.startswith('+++ '):
            name = text[4:].split()[0]
            name = name[2:] if name.startswith('b/') else name
            added[name] = set()
        elif text.startswith('@@'):
            line = int(re.match(r'@@ -\S+ \+(\d+)', text).group(1))
        elif name is None or text.startswith('--- '):
            continue
        elif text.startswith('+'):
            added[name].add(line)
            line += 1
        elif text.startswith(' '):
            line += 1
    return added


# EXPRESSIONS
TOKEN = re.compile(r"\s*(\d+'[bBdDhH][0-9a-fA-F_]+|\d+|[A-Za-z_]\w*|&&|\|\||==|!=|\+:|[!~&|^(){}\[\],:+-])")


class Node:
    def __init__(self, kind, start, end, children=(), text=''):
        self.kind = kind
        self.start = start
        self.end = end
        self.children = list(children)
        self.text = text


class Expression:
    def __init__(self, source, start, end):
        self.source = source
        self.tokens = []
        position = start
        while position < end:
            match = TOKEN.match(source, position, end)
            if not match:
                if source[position:end].strip():
                    raise ValueError('cannot read %r' % source[position:end])
                break
            self.tokens.append((match.group(1), match.start(1), match.end(1)))
            position = match.end()
        self.index = 0

    def peek(self):
        return self.tokens[self.index][0] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.tokens[self.index]
        if expected is not None and token[0] != expected:
            raise ValueError('expected %s, found %s' % (expected, token[0]))
        self.index += 1
        return token

    def binary(self, operators, next_level):
        left = next_level()
        while self.peek() in operators:
            operator = self.take()[0]
            right = next_level()
            left = Node(operator, left.start, right.end, [left, right])
        return left

    def parse(self):
        node = self.logical_or()
        if self.index != len(self.tokens):
            raise ValueError('trailing text %s' % self.peek())
        return node

    def logical_or(self):
        return self.binary(('||',), self.logical_and)

    def logical_and(self):
        return self.binary(('&&',), self.bit_or)

    def bit_or(self):
        return self.binary(('|',), self.bit_xor)

    def bit_xor(self):
        return self.binary(('^',), self.bit_and)

    def bit_and(self):
        return self.binary(('&',), self.equality)

    def equality(self):
        return self.binary(('==', '!='), self.additive)

    def additive(self):
        return self.binary(('+', '-'), self.unary)

    def unary(self):
        if self.peek() in ('!', '~'):
            token = self.take()
            operand = self.unary()
            return Node(token[0], token[1], operand.end, [operand])
        return self.primary()

    def primary(self):
        token = self.take()
        if token[0] == '(':
            inner = self.logical_or()
            close = self.take(')')
            return Node('()', token[1], close[2], [inner])
        if token[0] == '{':
            items = [self.logical_or()]
            while self.peek() == ',':
                self.take()
                items.append(self.logical_or())
            close = self.take('}')
            return Node('{}', token[1], close[2], items)
        if "'" in token[0]:
            return Node('constant', token[1], token[2], text=token[0])
        if token[0][0].isdigit():
            return Node('number', token[1], token[2], text=token[0])
        node = Node('name', token[1], token[2], text=token[0])
        while self.peek() == '[':
            self.take()
            first = self.logical_or()
            second = None
            if self.peek() in (':', '+:'):
                self.take()
                second = self.logical_or()
            close = self.take(']')
            node = Node('select' if second is None else 'range', node.start, close[2], [node, first], node.text)
        return node


def matching(text, position, opening, closing):
    depth = 0
    for index in range(position, len(text)):
        if text[index] == opening:
            depth += 1
        elif text[index] == closing:
            depth -= 1
            if depth == 0:
                return index
    raise ValueError('unbalanced %s' % opening)


def constant_bits(text):
    width, value = text.split("'")
    base = {'b': 2, 'd': 10, 'h': 16}[value[0].lower()]
    return int(width), int(value[1:].replace('_', ''), base)


# MUTANTS
class Mutants:
    def __init__(self, name, text, added):
        self.name = name
        self.text = text
        self.added = added
        self.starts = [0]
        for line in text.split('\n'):
            self.starts.append(self.starts[-1] + len(line) + 1)
        self.widths = {}
        for match in re.finditer(r'\blogic\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(\w+)', text):
            if match.group(1):
                self.widths[match.group(4)] = abs(int(match.group(2)) - int(match.group(3))) + 1
            else:
                self.widths[match.group(4)] = 1
        self.found = []
        self.seen = {text}

    def line_of(self, position):
        low = 0
        while self.starts[low + 1] <= position:
            low += 1
        return low + 1

    def add(self, start, end, replacement, change):
        mutated = self.text[:start] + replacement + self.text[end:]
        if mutated in self.seen:
            return
        self.seen.add(mutated)
        original = ' '.join(self.text[start:end].split())
        if len(original) > 48:
            original = original[:45] + '...'
        shown = ' '.join(replacement.split()) or '(removed)'
        if len(shown) > 48:
            shown = shown[:45] + '...'
        self.found.append({'file': self.name, 'line': self.line_of(start),
                           'change': '%s: %s -> %s' % (change, original, shown), 'text': mutated})

    def one_bit(self, node):
        if node.kind == 'name':
            return self.widths.get(node.text) == 1
        if node.kind == 'select':
            return True
        return node.kind in ('&&', '||', '==', '!=', '!')

    def expression(self, node):
        if node.kind == '()':
            self.expression(node.children[0])
            return
        if self.one_bit(node):
            text = self.text[node.start:node.end]
            if node.kind == '!':
                inner = node.children[0]
                self.add(node.start, node.end, self.text[inner.start:inner.end], 'inverted')
            else:
                self.add(node.start, node.end, '!(%s)' % text, 'inverted')
            self.add(node.start, node.end, "1'b0", 'stuck at 0')
            self.add(node.start, node.end, "1'b1", 'stuck at 1')
        if node.kind == 'constant':
            width, value = constant_bits(node.text)
            for bit in range(width):
                flipped = value ^ (1 << bit)
                self.add(node.start, node.end, "%d'h%x" % (width, flipped), 'constant bit %d inverted' % bit)
        if node.kind == 'select':
            base, index = node.children
            width = self.widths.get(base.text, 0)
            if index.kind == 'number' and width > 1:
                value = int(index.text)
                for bit in range(max(1, (width - 1).bit_length())):
                    flipped = value ^ (1 << bit)
                    if flipped < width:
                        self.add(index.start, index.end, str(flipped), 'index bit %d inverted' % bit)
            return
        if node.kind == 'range':
            return
        for child in node.children:
            self.expression(child)

    def in_reset_branch(self, position):
        depth = 0
        for match in reversed(list(re.finditer(r'\bbegin\b|\bend\b', self.text[:position]))):
            if match.group(0) == 'end':
                depth += 1
            elif depth > 0:
                depth -= 1
            else:
                line = self.text[self.text.rfind('\n', 0, match.start()) + 1:match.start()]
                return re.search(r'\bif\s*\(\s*rst\s*\)', line) is not None
        return False

    def find(self):
        registers = set()
        for match in re.finditer(r'\blogic\s*(\[[^\]]*\])?\s*(\w+)\s*;', self.text):
            if self.line_of(match.start()) in self.added:
                registers.add(match.group(2))

        # each new register as read anywhere
        for register in sorted(registers):
            reads = []
            for match in re.finditer(r'\b%s\b' % register, self.text):
                rest = self.text[match.end():]
                before = self.text[self.text.rfind('\n', 0, match.start()) + 1:match.start()]
                if re.match(r'\s*<=', rest) or re.search(r'\blogic\b', before):
                    continue
                reads.append((match.start(), match.end()))
            for replacement, change in (('!(%s)' % register, 'register inverted'),
                                        ("1'b0", 'register stuck at 0'), ("1'b1", 'register stuck at 1')):
                mutated = self.text
                for start, end in reversed(reads):
                    mutated = mutated[:start] + replacement + mutated[end:]
                if mutated not in self.seen:
                    self.seen.add(mutated)
                    self.found.append({'file': self.name, 'line': self.line_of(reads[0][0]) if reads else 0,
                                       'change': '%s: %s' % (change, register), 'text': mutated})

        # conditions
        for match in re.finditer(r'\bif\s*\(', self.text):
            if self.line_of(match.start()) not in self.added:
                continue
            opening = match.end() - 1
            closing = matching(self.text, opening, '(', ')')
            self.expression(Expression(self.text, opening + 1, closing).parse())

        # assigned values, and the reset of each new register
        for match in re.finditer(r'(?m)^\s*(?:assign\s+)?(\w+)(\s*\[[^\]]*\])?\s*(<=|=)\s*', self.text):
            if self.line_of(match.start(1)) not in self.added:
                continue
            end = self.text.index(';', match.end())
            node = Expression(self.text, match.end(), end).parse()
            self.expression(node)
            if match.group(1) in registers and match.group(3) == '<=' and self.in_reset_branch(match.start(1)):
                line_start = self.text.rfind('\n', 0, match.start(1)) + 1
                line_end = self.text.index('\n', end)
                self.add(line_start, line_end + 1, '', 'reset lost')

        self.found.sort(key=lambda mutant: mutant['line'])
        return self.found


# BENCH RUNS
design = json.load(open(args.design))
sources = design['files'] + args.macros.split() + design['bench']['files']
period = design['clocks'][0]['period_ns']
runs = list(design['bench']['plusargs'])
runs.sort(key=lambda plusargs: 0 if ','.join(p.lstrip('+') for p in plusargs.split()) == args.first else 1)
simulator = shlex.split(args.sim)


def run_name(plusargs):
    return ','.join(word.lstrip('+') for word in plusargs.split())


def simulate(folder, files, plusargs):
    os.makedirs(folder, exist_ok=True)
    log = os.path.join(folder, run_name(plusargs) + '.log')
    command = simulator + [os.path.abspath(path) for path in files] + plusargs.split() + ['+period_ns=%s' % period]
    with open(log + '.cmd', 'w') as handle:
        handle.write(' '.join(shlex.quote(word) for word in command) + '\n')
    try:
        result = subprocess.run(command, cwd=folder, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                timeout=args.timeout)
        output = result.stdout.decode(errors='replace')
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b'').decode(errors='replace') + '\nrun stopped after %d s\n' % args.timeout
    with open(log, 'w') as handle:
        handle.write(output)
    lines = [line.strip() for line in output.splitlines() if line.strip()]
    last = lines[-1] if lines else 'no output'
    if lines and last == 'BENCH PASS' and 'BENCH FAIL' not in output:
        return 'passed', last
    if 'BENCH' in output or 'run stopped after' in output:
        return 'failed', last
    return 'broken', last


# A run that stops with no word from the bench never started, so the mutant was not judged.
def judge(folder, files):
    for plusargs in runs:
        outcome, last = simulate(folder, files, plusargs)
        if outcome != 'passed':
            return outcome, run_name(plusargs), last
    return 'passed', '', ''


# MAKE THE MUTANTS
shutil.rmtree(args.out, ignore_errors=True)
os.makedirs(args.out)
mutants = []
for name, lines in sorted(added_lines(args.patch).items()):
    path = os.path.join(args.source, name)
    if path not in sources and os.path.normpath(path) not in [os.path.normpath(p) for p in sources]:
        sys.exit('eco-mutants: %s is not among the sources of %s' % (path, args.design))
    mutants += Mutants(name, open(path).read(), lines).find()
if not mutants:
    sys.exit('eco-mutants: %s adds no logic to mutate' % args.patch)
for number, mutant in enumerate(mutants, 1):
    mutant['number'] = number
    folder = os.path.join(args.out, '%03d' % number)
    os.makedirs(folder)
    copy = os.path.join(folder, os.path.basename(mutant['file']))
    with open(copy, 'w') as handle:
        handle.write(mutant['text'])
    original = os.path.normpath(os.path.join(args.source, mutant['file']))
    mutant['files'] = [copy if os.path.normpath(path) == original else path for path in sources]
    mutant['folder'] = folder
print('eco-mutants: %d mutants of the lines that %s adds or changes, %d bench runs each at most'
      % (len(mutants), args.patch, len(runs)))
if args.list:
    for mutant in mutants:
        print('%3d  %s:%d  %s' % (mutant['number'], mutant['file'], mutant['line'], mutant['change']))
    sys.exit(0)

# RUN THEM
outcome, failing, last = judge(os.path.join(args.out, 'unmutated'), sources)
if outcome != 'passed':
    print('eco-mutants: the unmutated sources fail run %s: %s' % (failing, last))
    sys.exit(1)
with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
    verdicts = list(pool.map(lambda mutant: judge(mutant['folder'], mutant['files']), mutants))

# REPORT
counts = {'passed': 0, 'failed': 0, 'broken': 0}
report = []
for mutant, (outcome, failing, last) in zip(mutants, verdicts):
    counts[outcome] += 1
    verdict = {'passed': 'survived', 'failed': 'killed by %s' % failing,
               'broken': 'not judged, %s stops: %s' % (failing, last)}[outcome]
    report.append('%3d  %s:%d  %s  %s' % (mutant['number'], mutant['file'], mutant['line'], mutant['change'], verdict))
report.append('%d mutants, %d killed, %d survived, %d not judged'
              % (len(mutants), counts['failed'], counts['passed'], counts['broken']))
with open(os.path.join(args.out, 'mutants.txt'), 'w') as handle:
    handle.write('\n'.join(report) + '\n')
print('\n'.join(report))
sys.exit(1 if counts['passed'] or counts['broken'] else 0)
