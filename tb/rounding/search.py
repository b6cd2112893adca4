import random, sys, time, json
from spec import *

def rsb_fast(v):
    v = wrap48(v)
    if v < 0:
        v = ~v
    return 47 - v.bit_length()

def system_of(geom, d):
    dets = [(d[i],) + tuple(geom[i]) for i in range(3)]
    sums = sums_of(dets)
    s = min(rsb_fast(x) for x in sums[:6])
    sysv = [wrap48(wrap48(sums[i]) << s) >> 16 for i in range(6)]
    assert s >= 24
    sysv += [sat32(wrap48(sums[i]) << (s - 24)) for i in range(6, 9)]
    return sysv, s

def matrix_side(sysv, ps):
    a11, a12, a13, a22, a23, a33 = sysv[:6]
    thr = max(a11, a22, a33) >> ps
    if not a11 > thr:
        return None
    p1, q1 = recip(a11)
    l21 = rhe(a12 * q1, 36 - p1); l31 = rhe(a13 * q1, 36 - p1)
    d2 = a22 - rhe(l21 * a12, 24)
    if not (d2 > thr and fits(l21, 32) and fits(l31, 32) and fits(d2, 32)):
        return None
    p2, q2 = recip(d2)
    t23 = a23 - rhe(l21 * a13, 24)
    l32 = rhe(t23 * q2, 36 - p2)
    d3 = a33 - rhe(l31 * a13, 24) - rhe(l32 * t23, 24)
    if not (d3 > thr and fits(t23, 32) and fits(l32, 32) and fits(d3, 32)):
        return None
    p3, q3 = recip(d3)
    return dict(a12=a12, a13=a13, p1=p1, q1=q1, p2=p2, q2=q2, p3=p3, q3=q3, l21=l21, l31=l31, l32=l32, t23=t23)

def solve_mod(g, c0, T, K):
    """all x in [-32767, 32767] with g*x + c0 == T mod 2^K"""
    need = (T - c0) % (1 << K)
    if g == 0:
        return list(range(-32767, 32768)) if need == 0 else []
    t = (g & -g).bit_length() - 1
    if t >= K:
        return list(range(-32767, 32768)) if need == 0 else []
    if need % (1 << t):
        return []
    m = 1 << (K - t)
    r = ((need >> t) * pow((g >> t) % m, -1, m)) % m
    out = []
    x = r - ((r + 32767) // m) * m
    while x <= 32767:
        if x >= -32767:
            out.append(x)
        x += m
        if len(out) > 64:
            break
    return out

def pattern(kind, rp):
    # residue of the product modulo 2^(rp+2)
    if kind == 'tie_even':
        return 1 << rp
    if kind == 'tie_odd':
        return 3 << rp
    if kind.startswith('sticky'):
        j = int(kind[6:])
        return (1 << rp) + (1 << j)
    if kind.startswith('below'):
        j = int(kind[5:])
        return (1 << rp) - (1 << j)
    raise ValueError(kind)

def shift_of(k, m):
    if k in (0, 1): return 36 - m['p1']
    if k == 4: return 36 - m['p2']
    if k == 10: return 34 - m['p1']
    if k == 11: return 34 - m['p2']
    if k == 12: return 34 - m['p3']
    return 24

def outcome(geom, d, ps, **kw):
    sysv, s = system_of(geom, d)
    tr = []
    r = solve(sysv, ps, trace=tr, **kw)
    return r, tr

def random_geom(rng, diag):
    """triangular geometry; diag gives the magnitudes of cx1, cy2, cz3 (None for random)"""
    def c(lo=-1024, hi=1024):
        return rng.randint(lo, hi)
    def mag(m):
        if m is None:
            m = int(2 ** rng.uniform(3, 10))
        m = max(1, min(1024, m))
        return m if rng.random() < 0.5 else -m
    return [[mag(diag[0]), c(), c()], [0, mag(diag[1]), c()], [0, 0, mag(diag[2])]]

def visible(geom, d, ps, k):
    (ok, v), tr = outcome(geom, d, ps)
    if not ok:
        return False, None
    (ok2, v2), _ = outcome(geom, d, ps, flip=k)
    return (ok2 != ok or v2 != v), tr

def find(k, kind, ps, rng, p_target=None, budget=20.0, cz_mult=False):
    start = time.time()
    tries = 0
    while time.time() - start < budget:
        tries += 1
        diag = [None, None, None]
        which = {10: 0, 0: 0, 1: 0, 11: 1, 4: 1, 12: 2}.get(k)
        if p_target is not None and which is not None:
            # pick the pivot's cosine so that the pivot's shift can land on the target
            diag[which] = int(2 ** ((30 - p_target - 9) / 2 + rng.uniform(-0.5, 1.5)))
            if rng.random() < 0.5:
                t = rng.randint(3, 9)
                diag[which] = max(1 << t, (diag[which] >> t) << t)
        geom = random_geom(rng, diag)
        if rng.random() < 0.3:
            # cosines with low zero bits give the products trailing zeros
            for row in geom:
                for i in range(3):
                    if row[i]:
                        row[i] = max(-1024, min(1024, (row[i] >> 6) << 6)) or row[i]
        sysv, s = system_of(geom, [0, 0, 0])
        m = matrix_side(sysv, ps)
        if m is None:
            continue
        if p_target is not None and m[{0: 'p1', 1: 'p2', 2: 'p3'}[which]] != p_target:
            continue
        sh = shift_of(k, m)
        rp = sh - 1
        K = rp + 2
        T = pattern(kind, rp)
        e = s - 24
        if k <= 6:
            tr = []
            solve(sysv, ps, trace=tr)
            if len(tr) <= k or (tr[k][0] - T) % (1 << K):
                continue
            for _ in range(300):
                d = [rng.randint(-32767, 32767) for _ in range(3)]
                ok, tr = visible(geom, d, ps, k)
                if ok:
                    return geom, d, tr[k], s
            continue
        for _ in range(40):
            d = [rng.randint(-32767, 32767) for _ in range(3)]
            if k in (7, 8, 10):
                f = {7: m['l21'], 8: m['l31'], 10: m['q1']}[k]
                sols = solve_mod(f * (geom[0][0] << e), 0, T, K)
                slot = 0
            elif k in (9, 11):
                y1 = sat32((geom[0][0] * d[0]) << e)
                c0 = ((geom[0][1] * d[0]) << e) - rhe(m['l21'] * y1, 24)
                f = {9: m['l32'], 11: m['q2']}[k]
                sols = solve_mod(f * (geom[1][1] << e), f * c0, T, K)
                slot = 1
            elif k == 12:
                y1 = (geom[0][0] * d[0]) << e
                y2 = (((geom[0][1] * d[0]) + geom[1][1] * d[1]) << e) - rhe(m['l21'] * y1, 24)
                c0 = (((geom[0][2] * d[0]) + geom[1][2] * d[1]) << e) - rhe(m['l31'] * y1, 24) - rhe(m['l32'] * y2, 24)
                sols = solve_mod(m['q3'] * (geom[2][2] << e), m['q3'] * c0, T, K)
                slot = 2
            else:
                # scan the remaining Doppler
                slot = 2 if k in (13, 15) else 1
                sols = []
                base = list(d)
                for x in range(-32767, 32768, 1):
                    base[slot] = x
                    sysv2, _ = system_of(geom, base) if False else (None, None)
                    break
                sols = scan(geom, d, ps, k, slot, T, K, m, e)
            rng.shuffle(sols)
            for x in sols[:8]:
                d[slot] = x
                for _ in range(1 if slot == 2 else 30):
                    ok, tr = visible(geom, d, ps, k)
                    if ok and (tr[k][0] - T) % (1 << K) == 0:
                        return geom, list(d), tr[k], s
                    if slot == 0:
                        d[1] = rng.randint(-32767, 32767)
                        d[2] = rng.randint(-32767, 32767)
                    elif slot == 1:
                        d[2] = rng.randint(-32767, 32767)
                    else:
                        break
    return None

def scan(geom, d, ps, k, slot, T, K, m, e):
    mask = (1 << K) - 1
    out = []
    c = geom
    p2, q2, p3, q3 = m['p2'], m['q2'], m['p3'], m['q3']
    l21, l31, l32 = m['l21'], m['l31'], m['l32']
    d0, d1v, d2v = d
    y1 = (c[0][0] * d0) << e
    m21 = rhe(l21 * y1, 24); m31 = rhe(l31 * y1, 24)
    for x in range(-32767, 32768):
        if slot == 2:
            dd1, dd2 = d1v, x
        else:
            dd1, dd2 = x, d2v
        y2 = ((c[0][1] * d0 + c[1][1] * dd1) << e) - m21
        y3 = ((c[0][2] * d0 + c[1][2] * dd1 + c[2][2] * dd2) << e) - m31 - rhe(l32 * y2, 24)
        u3 = rhe(y3 * q3, 34 - p3)
        if k == 13:
            P = l32 * u3
        elif k == 15:
            P = l31 * u3
        else:
            u2 = rhe(y2 * q2, 34 - p2) - rhe(l32 * u3, 24)
            P = l21 * u2
        if (P - T) & mask == 0:
            out.append(x)
    return out
