import argparse

PI2_Q30 = 6746518852
ONE_Q30 = 1 << 30


def cos_sin_q30(x):
    x2 = (x * x) >> 30

    cosine = ONE_Q30
    term = ONE_Q30
    for n in range(2, 15, 2):
        term = ((term * x2) >> 30) // ((n - 1) * n)
        cosine += -term if (n // 2) % 2 else term

    sine = x
    term = x
    for n in range(3, 16, 2):
        term = ((term * x2) >> 30) // ((n - 1) * n)
        sine += -term if (n // 2) % 2 else term

    return cosine, sine


def cos_sin_q20(k, points):
    m = (4 * k) % (4 * points)
    quadrant = m // points
    remainder = m % points
    x = (PI2_Q30 * remainder) // (4 * points)
    c0, s0 = cos_sin_q30(x)
    rotated = {
        0: (c0, s0),
        1: (-s0, c0),
        2: (-c0, -s0),
        3: (s0, -c0),
    }[quadrant]
    return rotated[0] >> 10, rotated[1] >> 10


def offsets(radius, points=20):
    """List of (dx, dy) for ring points k = 0 .. points-1."""
    table = []
    for k in range(points):
        c, s = cos_sin_q20(k, points)
        dx = (radius * c + (1 << 19)) >> 20
        dy = (radius * s + (1 << 19)) >> 20
        table.append((dx, dy))
    return table


def main():
    parser = argparse.ArgumentParser(description="print the probe ring offsets")
    parser.add_argument("--points", type=int, default=20)
    args = parser.parse_args()
    if args.points % 2 or not 16 <= args.points <= 32:
        parser.error("points must be even, 16 to 32")

    print("k    C(Q20)    S(Q20)  " + "  ".join(f"r={r} dx,dy" for r in range(3, 7)))
    tables = {r: offsets(r, args.points) for r in range(3, 7)}
    for k in range(args.points):
        c, s = cos_sin_q20(k, args.points)
        cells = "  ".join(f"{tables[r][k][0]:4d},{tables[r][k][1]:3d}  " for r in range(3, 7))
        print(f"{k:2d} {c:9d} {s:9d}  {cells}")


if __name__ == "__main__":
    main()
