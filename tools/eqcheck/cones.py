"""Split the equivalence of two flat designs with paired registers into parts.

usage: cones.py GOLDEN.json CANDIDATE.json LIBRARIES.txt OUT_DIR


Both designs are Yosys JSON of one flat module. Flip-flops, latches, clock
gates and macros (the state elements) must be the same instances, of the same
cell, in both. Every input pin of a state element and every output port is a
compare point; its cone is cut at state-element outputs and top inputs, which
become the inputs of the part. Points are grouped by the first level of their
instance name. Each part is written for each design as a JSON module with the
same ports, every top input among them, so that a checker can prove the parts
one by one, with no state. LIBRARIES.txt lists the Liberty files; a cell of
theirs that holds state or has no function is a state element. Anything that
does not pair, a bit with two drivers or none, and a cell that no library
gives stop the run.
"""
import gzip, json, re, sys
from collections import defaultdict

if len(sys.argv) != 5:
    sys.exit(__doc__)
gold_path, gate_path, libs_path, out_dir = sys.argv[1:5]

def liberty_sequential(paths):
    """Names of the library cells that hold state or have no function."""
    seq = set()
    for path in paths:
        text = (gzip.open if path.endswith('.gz') else open)(path, 'rt').read()
        for m in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
            name = m.group(1)
            start = m.end()
            depth, i = 1, start
            while depth and i < len(text):
                c = text[i]
                depth += (c == '{') - (c == '}')
                i += 1
            body = text[start:i]
            if re.search(r'\b(ff|latch|statetable|ff_bank|latch_bank)\s*\(', body) \
                    or not re.search(r'\bfunction\s*:', body):
                seq.add(name)
    return seq

SEQ = liberty_sequential(open(libs_path).read().split())

def load(path):
    d = json.load(open(path))
    return d['modules']['mvs_engine'], d['modules']

def directions(cell, mods):
    if cell.get('port_directions'):
        return cell['port_directions']
    if cell['type'] in mods:
        return {p: v['direction'] for p, v in mods[cell['type']]['ports'].items()}
    raise SystemExit(f"cones: no pin directions for {cell['type']}")

class Design:
    def __init__(self, path):
        self.m, self.mods = load(path)
        self.driver = {}
        self.state = {}
        for name, cell in self.m['cells'].items():
            t = cell['type']
            if not t.startswith('$') and t not in SEQ and t not in self.mods:
                raise SystemExit(f'cones: {name} is of {t}, which no library gives')
            if t in SEQ:
                self.state[name] = cell
            for port, dirn in directions(cell, self.mods).items():
                if dirn in ('output', 'inout'):
                    for i, b in enumerate(cell['connections'][port]):
                        if isinstance(b, int):
                            if b in self.driver:
                                raise SystemExit(f'cones: bit {b} has two drivers ({name})')
                            self.driver[b] = (name, port, i)
        self.top_in = {}
        self.points = {}
        for pname, p in self.m['ports'].items():
            for i, b in enumerate(p['bits']):
                if p['direction'] == 'input':
                    if isinstance(b, int):
                        self.top_in[b] = f'in__{pname}__{i}'
                else:
                    self.points[f'out__{pname}__{i}'] = ('top', b)
        for name, cell in self.state.items():
            part = name.split('.', 1)[0] if '.' in name else 'top'
            for port, dirn in directions(cell, self.mods).items():
                if dirn == 'input':
                    for i, b in enumerate(cell['connections'][port]):
                        self.points[f'pin__{name}__{port}__{i}'] = (part, b)

    def cone(self, bits):
        cells, inputs, seen = set(), {}, set()
        work = [b for b in bits if isinstance(b, int)]
        while work:
            b = work.pop()
            if not isinstance(b, int) or b in seen:
                continue
            seen.add(b)
            if b in self.top_in:
                inputs[b] = self.top_in[b]
                continue
            if b not in self.driver:
                raise SystemExit(f'cones: bit {b} has no driver (from {bits[:3]}, {len(cells)} cells)')
            name, port, i = self.driver[b]
            cell = self.m['cells'][name]
            if name in self.state:
                inputs[b] = f'q__{name}__{port}__{i}'
                continue
            if name in cells:
                continue
            cells.add(name)
            for p, dirn in directions(cell, self.mods).items():
                if dirn == 'input':
                    work.extend(cell['connections'][p])
        return cells, inputs

gold, gate = Design(gold_path), Design(gate_path)

# the state elements and the ports pair one to one
for a, b, what in ((gold, gate, 'golden'), (gate, gold, 'candidate')):
    for name, cell in a.state.items():
        if name not in b.state:
            raise SystemExit(f'cones: {name} of the {what} has no partner')
        if cell['type'] != b.state[name]['type']:
            raise SystemExit(f"cones: {name} is {cell['type']} in one design, {b.state[name]['type']} in the other")
if set(gold.points) != set(gate.points):
    raise SystemExit('cones: the compare points differ: ' + ', '.join(sorted(set(gold.points) ^ set(gate.points))[:8]))
if set(gold.top_in.values()) != set(gate.top_in.values()):
    raise SystemExit('cones: the inputs differ')

parts = defaultdict(list)
for point, (part, _) in gold.points.items():
    parts[re.sub(r'[^A-Za-z0-9_]', '_', part)].append(point)

index = []
for part, points in sorted(parts.items()):
    cones = {}
    for key, design in (('gold', gold), ('gate', gate)):
        cones[key] = design.cone([design.points[p][1] for p in points])
    names = sorted(set(cones['gold'][1].values()) | set(cones['gate'][1].values())
                   | set(gold.top_in.values()))
    for key, design in (('gold', gold), ('gate', gate)):
        cells, inputs = cones[key]
        by_name = {n: b for b, n in inputs.items()}
        next_bit = max(list(design.driver) + list(design.top_in) + [1]) + 1
        ports = {}
        for n in names:
            if n in by_name:
                ports[n] = {'direction': 'input', 'bits': [by_name[n]]}
            else:
                ports[n] = {'direction': 'input', 'bits': [next_bit]}
                next_bit += 1
        for p in sorted(points):
            ports[p] = {'direction': 'output', 'bits': [design.points[p][1]]}
        module = {'attributes': {'top': '00000000000000000000000000000001'}, 'ports': ports,
                  'cells': {n: design.m['cells'][n] for n in sorted(cells)}, 'netnames': {}}
        name = {'gold': 'golden', 'gate': 'candidate'}[key]
        with open(f'{out_dir}/{part}.{name}.json', 'w') as f:
            json.dump({'creator': 'cones.py', 'modules': {'mvs_engine': module}}, f)
    index.append(f"{part}\t{len(points)}\t{len(names)}\t{len(cones['gold'][0])}\t{len(cones['gate'][0])}")
if sum(len(points) for points in parts.values()) != len(gold.points):
    raise SystemExit('cones: the parts do not hold every compare point once')

with open(f'{out_dir}/parts.tsv', 'w') as f:
    f.write('part\tpoints\tinputs\tgolden cells\tcandidate cells\n')
    f.write('\n'.join(index) + '\n')
print(f'cones: {len(gold.points)} compare points, {len(gold.state)} state elements, {len(parts)} parts')
