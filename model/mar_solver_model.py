"""Bit-exact solver arithmetic of the matting alpha refiner."""

SEED_TABLE = [(2 ** 17 + (129 + 2 * i)) // (2 * (129 + 2 * i)) for i in range(64)]


def bitlen(value):
    return value.bit_length()


def clamp_signed(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def sat16(value):
    return clamp_signed(value, 16)


def covariance(sums, epsilon):
    s_r, s_g, s_b, s_p, s_rr, s_rg, s_rb, s_gg, s_gb, s_bb, s_rp, s_gp, s_bp = sums
    s_i = (s_r, s_g, s_b)
    s_ij = ((s_rr, s_rg, s_rb), (s_rg, s_gg, s_gb), (s_rb, s_gb, s_bb))
    s_ip = (s_rp, s_gp, s_bp)
    c = [[9 * s_ij[i][j] - s_i[i] * s_i[j] + (81 * epsilon if i == j else 0)
          for j in range(3)] for i in range(3)]
    v = [9 * s_ip[i] - s_i[i] * s_p for i in range(3)]
    return c, v


def cofactors(c):
    a00 = c[1][1] * c[2][2] - c[1][2] * c[1][2]
    a11 = c[0][0] * c[2][2] - c[0][2] * c[0][2]
    a22 = c[0][0] * c[1][1] - c[0][1] * c[0][1]
    a01 = c[0][2] * c[1][2] - c[0][1] * c[2][2]
    a02 = c[0][1] * c[1][2] - c[0][2] * c[1][1]
    a12 = c[0][1] * c[0][2] - c[0][0] * c[1][2]
    return [[a00, a01, a02], [a01, a11, a12], [a02, a12, a22]]


def reciprocal(det):
    if det <= 0:
        return (1 << 24) - 1, 1
    e = bitlen(det)
    if e >= 24:
        md = det >> (e - 24)
    else:
        md = det << (24 - e)
    r0 = SEED_TABLE[(md >> 17) & 63]
    d1 = ((1 << 33) - md * r0) >> 16
    r1 = (r0 * d1) >> 9
    d2 = ((1 << 40) - md * r1) >> 15
    r2 = min((r1 * d2) >> 16, (1 << 24) - 1)
    return r2, e


def solve(sums, epsilon):
    """Returns (a_r, a_g, a_b) in Q4.11 and b' in Q13.2."""
    c, v = covariance(sums, epsilon)
    adj = cofactors(c)
    largest = max(adj[0][0], adj[1][1], adj[2][2])
    shift_a = max(0, bitlen(largest) - 23)
    adj = [[x >> shift_a for x in row] for row in adj]
    det = c[0][0] * adj[0][0] + c[0][1] * adj[0][1] + c[0][2] * adj[0][2]
    numer = [sum(adj[i][j] * v[j] for j in range(3)) for i in range(3)]
    r2, e = reciprocal(det)
    shift_n = max(0, e - 19)
    k = 12 + e - shift_n
    a = []
    for n in numer:
        n_short = clamp_signed(n >> shift_n, 24)
        a.append(sat16((n_short * r2 + (1 << (k - 1))) >> k))
    s_r, s_g, s_b, s_p = sums[0:4]
    x = s_p * 2048 - sum(a[i] * (s - 1152) for i, s in enumerate((s_r, s_g, s_b)))
    b = sat16(((x + 2304) * 3641) >> 24)
    return a[0], a[1], a[2], b


def alpha(sum_a, sum_b, rgb):
    num = sum(sum_a[i] * (rgb[i] - 128) for i in range(3)) + sum_b * 512
    return max(0, min(255, ((num + 9216) * 14564) >> 28))
