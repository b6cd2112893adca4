import json, sys
rows = []
for f in sys.argv[1:]:
    for l in open(f):
        r = json.loads(l)
        if r.get('missing'):
            continue
        rows.append(r)
order = {'tie_even': 0, 'tie_odd': 1, 'sticky9': 2, 'below9': 3}
rows.sort(key=lambda r: (r['ps'], -r['rp'], r['k'], order[r['kind']]))
out = []
for r in rows:
    vals = [r['ps']]
    for d in r['dets']:
        vals += d
    out.append("    '{%d,  %d, %d, %d, %d,  %d, %d, %d, %d,  %d, %d, %d, %d}" % tuple(vals))
print("  localparam int ROUNDING [%d][13] = '{" % len(rows))
print(",\n".join(out))
print("  };")
print(len(rows), sum(r['killed'] for r in rows), sorted(set(r['rp'] for r in rows)), file=sys.stderr)
json.dump(rows, open('rows.json', 'w'))
