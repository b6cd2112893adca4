import random, sys, json, time
from multiprocessing import Pool
from search import *

def job(t):
    k, kind, ps, p, budget, seed = t
    rng = random.Random(seed)
    ops = k if isinstance(k, list) else [k]
    start = time.time()
    i = 0
    while time.time() - start < budget:
        kk = ops[i % len(ops)]
        i += 1
        r = find(kk, kind, ps, rng, p_target=p, budget=min(10.0, budget - (time.time() - start)))
        if r:
            geom, d, (P, sh), s = r
            dets = [(d[j],) + tuple(geom[j]) for j in range(3)]
            n = frame_solve(dets, ps)
            mu = frame_solve(dets, ps, mut=9)
            return dict(op=NAMES[kk], k=kk, kind=kind, ps=ps, rp=sh - 1, s=s, dets=dets,
                        low=hex(P % (1 << (sh + 1))), normal=n, mutant=mu, killed=n != mu)
    return dict(op=[NAMES[x] for x in ops], kind=kind, ps=ps, p=p, missing=True)

if __name__ == '__main__':
    targets = []
    seed = 100
    for k in (7, 8, 9):
        for kind in ('tie_even', 'tie_odd', 'sticky9', 'below9'):
            targets.append((k, kind, 12, None, 60, seed)); seed += 1
    for k in (2, 3, 5, 6, 13, 14, 15):
        targets.append((k, 'sticky9', 12, None, 90, seed)); seed += 1
    for p in range(0, 22):
        for kind in ('tie_even', 'tie_odd', 'sticky9'):
            targets.append(([10, 11, 12], kind, 12 if p <= 12 else 31, p, 45, seed)); seed += 1
    for p in range(6, 22):
        targets.append(([0, 1, 4], 'sticky9', 12 if p <= 12 else 31, p, 45, seed)); seed += 1
    if len(sys.argv) > 2:
        done = set()
        for l in open(sys.argv[2]):
            r = json.loads(l)
            if not r.get('missing') and r['k'] in (10, 11, 12):
                done.add((r['kind'], r['rp']))
        targets = []
        for p in range(0, 22):
            for kind in ('tie_even', 'tie_odd', 'sticky9'):
                if (kind, 33 - p) not in done:
                    targets.append(([10, 11, 12], kind, 12 if p <= 12 else 31, p, 150, seed)); seed += 1
        print(len(targets), file=sys.stderr)
    with Pool(int(sys.argv[1])) as pool:
        out = []
        for r in pool.imap_unordered(job, targets):
            print(json.dumps(r), flush=True)
