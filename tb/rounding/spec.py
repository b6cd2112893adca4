# exact spec arithmetic of one solve, with a trace of every rounded product
M48 = (1 << 48) - 1

def rhe(v, s):
    if s <= 0:
        return v
    q = v >> s
    r = v - (q << s)
    h = 1 << (s - 1)
    if r > h or (r == h and (q & 1)):
        q += 1
    return q

def wrap48(v):
    v &= M48
    return v - (1 << 48) if v >> 47 else v

def rsb(v):
    v &= M48
    top = (v >> 47) & 1
    c = 0
    for b in range(46, -1, -1):
        if ((v >> b) & 1) != top:
            break
        c += 1
    return c

def sat32(v):
    return max(-(1 << 31), min((1 << 31) - 1, v))

def fits(v, w):
    return -(1 << (w - 1)) <= v < (1 << (w - 1))

def normalize(sums):
    s = min(rsb(wrap48(x)) for x in sums[:6])
    sysv = []
    for i in range(6):
        sysv.append(wrap48(wrap48(sums[i]) << s) >> 16)
    for i in range(6, 9):
        v = wrap48(sums[i])
        if s < 24:
            sysv.append(sat32(rhe(v, 24 - s)))
        else:
            sysv.append(sat32(v << (s - 24)))
    return sysv, s

def recip(d):
    n = d
    p = 0
    while n < (1 << 30):
        n <<= 1
        p += 1
    num = 1 << 60
    q = num // n
    r = num - q * n
    if 2 * r > n or (2 * r == n and (q & 1)):
        q += 1
    return p, q

def sums_of(dets):
    s = [0] * 9
    for d, cx, cy, cz in dets:
        s[0] += cx * cx; s[1] += cx * cy; s[2] += cx * cz
        s[3] += cy * cy; s[4] += cy * cz; s[5] += cz * cz
        s[6] += cx * d; s[7] += cy * d; s[8] += cz * d
    return [wrap48(x) for x in s]

NAMES = ['L21', 'L31', 'L21*a12', 'L21*a13', 'L32', 'L31*a13', 'L32*t23', 'L21*y1', 'L31*y1',
         'L32*y2', 'z1', 'z2', 'z3', 'L32*u3', 'L21*u2', 'L31*u3']

class Fail(Exception):
    pass

def rounded(P, sh, k, flip, mut):
    """the multiplier's rounding; flip = op index rounded the other way, mut = inverted below_mask bit"""
    rp = sh - 1
    t = P >> sh
    half = (P >> rp) & 1
    below = P & ((1 << rp) - 1)
    if mut is not None:
        below = P & (((1 << rp) - 1) ^ (1 << mut)) & ((1 << 64) - 1)
    up = half and (below != 0 or (t & 1))
    if flip == k:
        rh = rhe(P, sh)
        return rh - 1 if rh != t else t + 1
    return t + (1 if up else 0)

def solve(system, pivot_shift, flip=None, mut=None, trace=None):
    """returns (valid, v); trace gets (P, shift) per op"""
    a11, a12, a13, a22, a23, a33, b1, b2, b3 = system
    k = [0]
    def op(P, sh):
        if trace is not None:
            trace.append((P, sh))
        r = rounded(P, sh, k[0], flip, mut)
        k[0] += 1
        if not fits(r, 32):
            raise Fail()
        return r
    def chk(v):
        if not fits(v, 32):
            raise Fail()
        return v
    try:
        for b in (b1, b2, b3):
            if not fits(b, 31):
                return False, (0, 0, 0)
        thr = max(a11, a22, a33) >> pivot_shift
        d1 = a11
        if not d1 > thr:
            return False, (0, 0, 0)
        p1, q1 = recip(d1)
        l21 = op(a12 * q1, 36 - p1)
        l31 = op(a13 * q1, 36 - p1)
        d2 = chk(a22 - op(l21 * a12, 24))
        if not d2 > thr:
            return False, (0, 0, 0)
        p2, q2 = recip(d2)
        t23 = chk(a23 - op(l21 * a13, 24))
        l32 = op(t23 * q2, 36 - p2)
        d3 = chk(a33 - op(l31 * a13, 24))
        d3 = chk(d3 - op(l32 * t23, 24))
        if not d3 > thr:
            return False, (0, 0, 0)
        p3, q3 = recip(d3)
        y1 = b1
        y2 = chk(b2 - op(l21 * y1, 24))
        y3 = chk(b3 - op(l31 * y1, 24))
        y3 = chk(y3 - op(l32 * y2, 24))
        z1 = op(y1 * q1, 34 - p1)
        z2 = op(y2 * q2, 34 - p2)
        z3 = op(y3 * q3, 34 - p3)
        u3 = z3
        u2 = chk(z2 - op(l32 * u3, 24))
        u1 = chk(z1 - op(l21 * u2, 24))
        u1 = chk(u1 - op(l31 * u3, 24))
    except Fail:
        return False, (0, 0, 0)
    v = (rhe(-u1, 8), rhe(-u2, 8), rhe(-u3, 8))
    if not all(fits(x, 16) for x in v):
        return False, (0, 0, 0)
    return True, v

def frame_solve(dets, pivot_shift, **kw):
    system, s = normalize(sums_of(dets))
    return solve(system, pivot_shift, **kw)
