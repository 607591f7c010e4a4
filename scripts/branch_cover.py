import json, sys, collections
d = json.load(open(sys.argv[1]))
m = d['modules']['grodno_core']
cells = m['cells']
names = m['netnames']
bitname = {}
for n, v in sorted(names.items(), key=lambda x: (x[0].startswith('$'), len(x[0]))):
    for i, b in enumerate(v['bits']):
        if isinstance(b, int) and b not in bitname:
            bitname[b] = n if len(v['bits']) == 1 else '%s[%d]' % (n, i)
port_bit = lambda c, p: c['connections'][p][0]
gates = {n: c for n, c in cells.items() if c['type'] == 'sg13g2_slgcp_1'}
gclk = {port_bit(c, 'GCLK'): n for n, c in gates.items()}
root = names['clk']['bits'][0]
branches = {n for n in gates if '_branch_gate' in n}
# clock of every register and macro
where = collections.Counter()
direct = collections.defaultdict(list)
holds = []
for n, c in cells.items():
    t = c['type']
    if t in ('$dff', '$adff', '$dffe', '$adffe', '$dffsr', '$sdff', '$aldff'):
        clk = c['connections']['CLK'][0]
        pins = [('CLK', clk)]
    elif t.startswith('RM_IHPSG13'):
        pins = [('A_CLK', port_bit(c, 'A_CLK')), ('A_BIST_CLK', port_bit(c, 'A_BIST_CLK'))]
    elif t == 'sg13g2_slgcp_1':
        pins = [('CLK', port_bit(c, 'CLK'))]
    else:
        continue
    for pin, b in pins:
        if b == root:
            kind = 'root clk'
        elif b in gclk and gclk[b] in branches:
            kind = 'branch ' + gclk[b]
        elif b in gclk:
            kind = 'leaf'
        else:
            kind = 'other (%s)' % bitname.get(b, b)
        label = 'gate' if t == 'sg13g2_slgcp_1' else ('macro' if t.startswith('RM_') else 'register')
        width = len(c['connections'].get('Q', [0])) if label == 'register' else 1
        where[(label, kind.split(' ')[0] if kind.startswith('branch') else kind)] += width
        if label != 'gate' and not kind.startswith('leaf'):
            direct[kind].append('%s %s (%d)' % (n, pin, width))
        if label == 'register' and kind.startswith('branch '):
            holds.append((n, c, gclk[b]))
        if label == 'gate':
            c['_clock'] = kind
for k, v in sorted(where.items()):
    print('%-10s %-40s %d' % (k[0], k[1], v))
print()
for k, v in sorted(direct.items()):
    print(k)
    for x in sorted(v):
        print('   ', x)
# leaves and their branch gate enables, as aliases for the proof
pairs = []
for n, c in sorted(gates.items()):
    if n in branches:
        continue
    kind = c['_clock']
    if kind.startswith('branch '):
        pairs.append((n, kind[7:]))
    else:
        print('gate not under a branch:', n, kind)
alias = {}
for i, n in enumerate(sorted(gates)):
    alias[n] = 'chk_%d' % i
    names[alias[n]] = {'hide_name': 0, 'bits': [port_bit(gates[n], 'GATE')], 'attributes': {}}
# macro enables: men and stage_enable of each wrapper, which must also imply their branch
for n, c in sorted(cells.items()):
    if not c['type'].startswith('RM_'):
        continue
    b = port_bit(c, 'A_CLK')
    br = gclk.get(b)
    prefix = n.rsplit('.', 1)[0]
    for sig in ('men', 'stage_enable'):
        key = prefix + '.' + sig
        alias[key] = 'chk_%s_%s' % (prefix.replace('.', '_'), sig)
        names[alias[key]] = {'hide_name': 0, 'bits': names[key]['bits'], 'attributes': {}}
        pairs.append((key, br))
# registers straight on a branch clock: with the branch enable 0 they must keep their value
extra = []
for n, c, br in holds:
    conn = c['connections']
    if c['type'] not in ('$adff', '$dff', '$adffe', '$dffe', '$aldff', '$aldffe'):
        raise SystemExit('unexpected register type on a branch clock: %s %s' % (n, c['type']))
    key = 'hold ' + n
    d_name, q_name = 'chk_d_%d' % len(extra), 'chk_q_%d' % len(extra)
    names[d_name] = {'hide_name': 0, 'bits': conn['D'], 'attributes': {}}
    names[q_name] = {'hide_name': 0, 'bits': conn['Q'], 'attributes': {}}
    sets = ['-set %s 0' % alias[br]]
    if 'EN' in conn:
        en_name = 'chk_en_%d' % len(extra)
        names[en_name] = {'hide_name': 0, 'bits': conn['EN'], 'attributes': {}}
        sets.append('-set %s %d' % (en_name, int(str(c['parameters'].get('EN_POLARITY', '1')), 2) & 1))
    extra.append((key, br, ' '.join(sets), '%s %s' % (d_name, q_name)))
for c in cells.values():
    c.pop('_clock', None)
json.dump(d, open(sys.argv[2], 'w'))
with open(sys.argv[3], 'w') as f:
    for leaf, br in pairs:
        f.write('%s\t%s\t-set %s 1\t%s 1\n' % (leaf, br, alias[leaf], alias[br]))
    for key, br, sets, prove in extra:
        f.write('%s\t%s\t%s\t%s\n' % (key, br, sets, prove))
print(len(pairs), 'enable implications and', len(extra), 'register holds to prove')
