#!/usr/bin/env python3
"""Write the LUT4 network of aes_sbox into rtl/gcm/aes_sbox.sv.

We describe the S-box as a tower-field circuit, let ABC map it to 4-input LUTs with a fixed
script and check the result on all 256 inputs. Every LUT is written twice, as a kept LUT4
instance for synthesis, which Yosys then leaves alone, and as a table lookup for simulation.
aes_sbox_rom is copied over from the existing file unchanged.

usage: flow/gen_sbox.py [--check] [--output FILE]
With --check the file (rtl/gcm/aes_sbox.sv unless --output is given) is compared with the
generator output instead of written.
"""
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), '..'))
SBOX_FILE = os.path.join(ROOT, 'rtl/gcm/aes_sbox.sv')
PKG_FILE = os.path.join(ROOT, 'rtl/gcm/aes_pkg.sv')

# One tower field, circuit style, ABC script and level limit per variant, chosen for the fewest
# LUTs. The tower-basis variant must use the basis of aes_pkg::to_tower, and it is held to six
# levels because the key expansion adds up to three levels of XOR after it, which synthesis
# chains once it no longer sees the S-box depth (56 LUT4 in seven levels cost about 40 MHz out
# of context). The standard-basis variant can use any tower, given by lam and the image of x.
MAPPING = {
    0: {'lam': 8, 'root': 0x42, 'style': 'folded', 'levels': 7,
        'script': '; '.join(['strash; dch -f; if -K 4 -D 7; mfs2; lutpack'] * 12)},
    1: {'lam': 10, 'root': None, 'style': 'folded', 'levels': 6,
        'script': '; '.join(['strash; dch -f; if -K 4 -D 6; mfs2; lutpack'] * 12)},
}


# GF(2^8) modulo x^8 + x^4 + x^3 + x + 1
def gf256_mul(a, b):
    p = 0
    for i in range(8):
        if b >> i & 1:
            p ^= a
        a = (a << 1) ^ (0x11b if a & 0x80 else 0)
    return p


def affine_linear(v):
    r = v
    for s in (1, 2, 3, 4):
        r ^= ((v << s) | (v >> (8 - s))) & 0xff
    return r


def fips_sbox():
    table = []
    for a in range(256):
        inverse = next((b for b in range(256) if gf256_mul(a, b) == 1), 0)
        table.append(affine_linear(inverse) ^ 0x63)
    return table


# GF(16) modulo x^4 + x + 1
def gf16_mul(a, b):
    p = 0
    for i in range(4):
        if b >> i & 1:
            p ^= a << i
    for i in (6, 5, 4):
        if p >> i & 1:
            p ^= 0x13 << (i - 4)
    return p


GF16_INV = [0] + [next(b for b in range(16) if gf16_mul(a, b) == 1) for a in range(1, 16)]


def read_to_tower():
    text = open(PKG_FILE).read()
    rows = int(re.search(r"TO_TOWER\s*=\s*64'h([0-9A-Fa-f_]+)", text).group(1).replace('_', ''), 16)

    def to_tower(a):
        return sum((bin(a & (rows >> (8 * i)) & 0xff).count('1') & 1) << i for i in range(8))
    return to_tower


def tower_mul(a, b, lam):
    ah, al, bh, bl = a >> 4, a & 15, b >> 4, b & 15
    hh = gf16_mul(ah, bh)
    return ((gf16_mul(ah, bl) ^ gf16_mul(al, bh) ^ hh) << 4) | (gf16_mul(al, bl) ^ gf16_mul(hh, lam))


def tower_map(lam, root):
    """Basis change that sends x to root, which must be a root of x^8 + x^4 + x^3 + x + 1."""
    powers = [1]
    for _ in range(8):
        powers.append(tower_mul(powers[-1], root, lam))
    if powers[8] ^ powers[4] ^ powers[3] ^ powers[1] ^ 1:
        sys.exit('gen_sbox: %02x is not a root of the AES polynomial for lam %d' % (root, lam))

    def to_tower(a):
        t = 0
        for i in range(8):
            if a >> i & 1:
                t ^= powers[i]
        return t
    return to_tower


class Circuit:
    """Gate network written as BLIF .names, each node a name."""

    def __init__(self):
        self.lines = []
        self.count = 0

    def node(self, inputs, table):
        self.count += 1
        name = 'g%d' % self.count
        rows = [''.join(str(v >> i & 1) for i in range(len(inputs))) + ' 1'
                for v in range(1 << len(inputs)) if table >> v & 1]
        self.lines.append('.names %s %s\n%s' % (' '.join(inputs), name, '\n'.join(rows)))
        return name

    def xor(self, signals):
        result = None
        for s in signals:
            result = s if result is None else self.node([result, s], 0b0110)
        return result

    def linear(self, signals, function, width):
        columns = [function(1 << j) for j in range(len(signals))]
        return [self.xor([signals[j] for j in range(len(signals)) if columns[j] >> i & 1])
                for i in range(width)]

    def gf16_mul(self, a, b):
        partial = [[] for _ in range(7)]
        for i in range(4):
            for j in range(4):
                partial[i + j].append(self.node([a[i], b[j]], 0b1000))
        p = [self.xor(terms) for terms in partial]
        for i in (6, 5, 4):
            p[i - 4] = self.xor([p[i - 4], p[i]])
            p[i - 3] = self.xor([p[i - 3], p[i]])
        return p[:4]


def build(tower_input, style, to_tower, lam):
    """S-box over y^2 + y + lam: the inverse of h*y + l is (h*y + h + l) / (lam*h^2 + h*l + l^2)."""
    circuit = Circuit()
    inputs = ['x%d' % i for i in range(8)]
    to_field = (lambda v: v) if tower_input else to_tower
    tower = inputs if tower_input else circuit.linear(inputs, to_tower, 8)
    high, low = tower[4:], tower[:4]
    squares = circuit.linear(high, lambda v: gf16_mul(gf16_mul(v, v), lam), 4)
    squares = [circuit.xor([a, b]) for a, b in
               zip(squares, circuit.linear(low, lambda v: gf16_mul(v, v), 4))]
    norm = [circuit.xor([a, b]) for a, b in zip(squares, circuit.gf16_mul(high, low))]
    norm_inv = [circuit.node(norm, sum((GF16_INV[v] >> k & 1) << v for v in range(16)))
                for k in range(4)]

    from_tower = [0] * 256
    for a in range(256):
        from_tower[to_tower(a)] = a
    if style == 'product':
        inverse_low = circuit.gf16_mul([circuit.xor([a, b]) for a, b in zip(high, low)], norm_inv)
        inverse_high = circuit.gf16_mul(high, norm_inv)
        out = circuit.linear(inverse_low + inverse_high, lambda v: affine_linear(from_tower[v]), 8)
    else:
        # output bit i is the XOR over k of norm_inv[k] & (linear form of the input byte)
        def form(k, v):
            t = to_field(v)
            h, l = t >> 4, t & 15
            return affine_linear(from_tower[(gf16_mul(h, 1 << k) << 4) | gf16_mul(h ^ l, 1 << k)])
        terms = [[] for _ in range(8)]
        for k in range(4):
            forms = circuit.linear(inputs, lambda v: form(k, v), 8)
            for i in range(8):
                terms[i].append(circuit.node([norm_inv[k], forms[i]], 0b1000))
        out = [circuit.xor(t) for t in terms]
    out = [circuit.node([o], 0b01) if 0x63 >> i & 1 else o for i, o in enumerate(out)]

    blif = ['.model sbox', '.inputs ' + ' '.join(inputs),
            '.outputs ' + ' '.join('y%d' % i for i in range(8))] + circuit.lines
    blif += ['.names %s y%d\n1 1' % (o, i) for i, o in enumerate(out)] + ['.end', '']
    return '\n'.join(blif)


def read_blif(text):
    text = text.replace('\\\n', ' ')
    inputs, outputs, nodes, current = [], [], [], None
    for line in text.split('\n'):
        words = line.split()
        if not words or words[0].startswith('#'):
            continue
        if words[0] == '.inputs':
            inputs += words[1:]
        elif words[0] == '.outputs':
            outputs += words[1:]
        elif words[0] == '.names':
            current = {'inputs': words[1:-1], 'name': words[-1], 'rows': []}
            nodes.append(current)
        elif words[0].startswith('.'):
            current = None
        elif current is not None:
            current['rows'].append(words)
    return inputs, outputs, nodes


def truth_table(node):
    """16-entry table over the node's inputs, input 0 the least significant index bit."""
    width = len(node['inputs'])
    rows = node['rows']
    if width == 0:
        return 0xffff if rows and rows[0][0] == '1' else 0
    onset = rows[0][1] == '1'
    table = 0
    for v in range(16):
        hit = any(all(c == '-' or int(c) == (v >> i & 1) for i, c in enumerate(row[0])) for row in rows)
        if hit == onset:
            table |= 1 << v
    return table


def lut_network(text):
    """Nodes in topological order with their 16-bit tables, buffers folded away."""
    inputs, outputs, nodes = read_blif(text)
    alias = {}
    ordered, done = [], set(inputs)

    def resolve(name):
        while name in alias:
            name = alias[name]
        return name

    pending = list(nodes)
    while pending:
        rest = []
        for n in pending:
            if all(i in done for i in n['inputs']):
                done.add(n['name'])
                table = truth_table(n)
                if len(n['inputs']) == 1 and table & 3 == 0b10:
                    alias[n['name']] = n['inputs'][0]
                else:
                    ordered.append((n['name'], [resolve(i) for i in n['inputs']], table))
            else:
                rest.append(n)
        if len(rest) == len(pending):
            sys.exit('gen_sbox: loop in the mapped network')
        pending = rest
    return inputs, [resolve(o) for o in outputs], ordered


def evaluate(inputs, outputs, ordered, value):
    signal = {name: value >> i & 1 for i, name in enumerate(inputs)}
    for name, fanin, table in ordered:
        index = sum(signal[f] << i for i, f in enumerate(fanin))
        signal[name] = table >> index & 1
    return sum(signal[o] << i for i, o in enumerate(outputs))


def levels(inputs, outputs, ordered):
    depth = {name: 0 for name in inputs}
    for name, fanin, _ in ordered:
        depth[name] = 1 + max((depth[f] for f in fanin), default=0)
    return max(depth[o] for o in outputs)


def map_variant(tower_input, to_tower, expected, workdir):
    choice = MAPPING[tower_input]
    style, script, lam = choice['style'], choice['script'], choice['lam']
    if choice['root'] is not None:
        to_tower = tower_map(lam, choice['root'])
    source = os.path.join(workdir, 'sbox_%d.blif' % tower_input)
    mapped = os.path.join(workdir, 'sbox_%d_mapped.blif' % tower_input)
    with open(source, 'w') as f:
        f.write(build(tower_input, style, to_tower, lam))
    subprocess.run(['yosys-abc', '-q', 'read_blif %s; %s; write_blif %s' % (source, script, mapped)],
                   check=True, stdout=subprocess.DEVNULL)
    inputs, outputs, ordered = lut_network(open(mapped).read())
    for value in range(256):
        if evaluate(inputs, outputs, ordered, value) != expected[value]:
            sys.exit('gen_sbox: TOWER_INPUT=%d maps %02x wrongly' % (tower_input, value))
    depth = levels(inputs, outputs, ordered)
    if depth > choice['levels']:
        sys.exit('gen_sbox: TOWER_INPUT=%d has %d LUT levels' % (tower_input, depth))
    return inputs, outputs, ordered, depth


def emit(tower_input, inputs, outputs, ordered):
    label = 'g_tower_input' if tower_input else 'g_standard_input'
    names = {name: 'in[%d]' % i for i, name in enumerate(inputs)}
    for index, (name, _, _) in enumerate(ordered):
        names[name] = 'node[%d]' % index
    luts = []
    for index, (_, fanin, table) in enumerate(ordered):
        width = len(fanin)
        # unused inputs are tied low, and the table is repeated over them
        for w in range(width, 4):
            table = (table & ((1 << (1 << w)) - 1)) * ((1 << (1 << w)) + 1)
        luts.append((index, table, [names[f] for f in fanin] + ["1'b0"] * (4 - width)))
    lines = ['  %s begin : %s' % ('if (TOWER_INPUT)' if tower_input else 'end else', label),
             '    logic [%d:0] node;' % (len(ordered) - 1), '', '`ifdef SYNTHESIS']
    for index, table, pins in luts:
        lines.append("    (* keep *) LUT4 #(.INIT(16'h%04x)) lut_%d (.A(%s), .B(%s), .C(%s), .D(%s), .Z(node[%d]));"
                     % ((table, index) + tuple(pins) + (index,)))
    lines.append('`else')
    for index, table, pins in luts:
        lines.append("    assign node[%d] = lut4(16'h%04x, {%s});" % (index, table, ', '.join(reversed(pins))))
    lines += ['`endif', '', '    assign out = {%s};' % ', '.join(names[o] for o in reversed(outputs)), '']
    return lines


def main():
    to_tower = read_to_tower()
    standard = fips_sbox()
    tower = [0] * 256
    for a in range(256):
        tower[to_tower(a)] = standard[a]

    variants = {}
    with tempfile.TemporaryDirectory() as workdir:
        for tower_input, expected in ((0, standard), (1, tower)):
            variants[tower_input] = map_variant(tower_input, to_tower, expected, workdir)

    counts = ', '.join('TOWER_INPUT=%d %d LUT4 in %d levels' % (t, len(v[2]), v[3])
                       for t, v in sorted(variants.items()))
    body = [
        '// aes_sbox is written by flow/gen_sbox.py, aes_sbox_rom below it by hand',
        '',
        '// AES S-box as a fixed network of 4-input LUTs (%s).' % counts,
        '// ABC mapped each variant from the inverse in a tower field GF((2^4)^2), GF(16) modulo',
        '// x^4 + x + 1, followed by the affine map. The standard-basis variant uses y^2 + y + %d'
        % MAPPING[0]['lam'],
        '// internally and the tower-basis one the field of aes_pkg::to_tower. Synthesis takes the',
        '// LUT4 instances as they are and simulation reads the same tables, so the gate-level check',
        '// of the netlist covers both.',
        'module aes_sbox #(',
        '  parameter bit TOWER_INPUT = 0',
        ') (',
        '  input  logic [7:0] in,',
        '  output logic [7:0] out',
        ');',
        '',
        '  function automatic logic lut4(logic [15:0] table_bits, logic [3:0] select);',
        '    return table_bits[select];',
        '  endfunction',
        '',
    ]
    body += emit(1, *variants[1][:3])
    body += emit(0, *variants[0][:3])
    body += ['  end', '', 'endmodule', '',
             '`ifdef SYNTHESIS',
             '// Yosys replaces this declaration with its own LUT4 cell, which it keeps as instantiated.',
             '(* blackbox *)',
             'module LUT4 #(',
             "  parameter logic [15:0] INIT = 16'h0000",
             ') (',
             '  input  logic A, B, C, D,',
             '  output logic Z',
             ');',
             'endmodule',
             '`endif', '']

    old = open(SBOX_FILE).read()
    start = old.find('// Two AES S-boxes in one block RAM')
    if start < 0:
        sys.exit('gen_sbox: aes_sbox_rom not found in %s' % SBOX_FILE)
    text = '\n'.join(body) + '\n' + old[start:]
    target = sys.argv[sys.argv.index('--output') + 1] if '--output' in sys.argv else SBOX_FILE
    if '--check' in sys.argv[1:]:
        if text != open(target).read():
            sys.exit('gen_sbox: %s differs from the generator output' % target)
        print('gen_sbox: %s is up to date (%s)' % (target, counts))
        return
    with open(target, 'w') as f:
        f.write(text)
    print('gen_sbox: wrote %s (%s)' % (target, counts))


if __name__ == '__main__':
    main()
