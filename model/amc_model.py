# Goppingen-AMC reference model

import numpy as np

CORDIC_ANGLES = (131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
                 652, 326, 163, 81, 41, 20)


def phase_code(i, q):
    # exact cases
    if i == 0 and q == 0:
        return 0
    if q == 0:
        return 0 if i > 0 else 2048
    if i == 0:
        return 1024 if q > 0 else 3072
    if abs(i) == abs(q):
        if i > 0:
            return 512 if q > 0 else 3584
        return 1536 if q > 0 else 2560

    # fold into the first octant
    x = max(abs(i), abs(q))
    y = min(abs(i), abs(q))

    # vectoring rotations
    big_x = 256 * x
    big_y = 256 * y
    z = 0
    for step, angle in enumerate(CORDIC_ANGLES):
        dx = big_y >> step
        dy = big_x >> step
        if big_y >= 0:
            big_x += dx
            big_y -= dy
            z += angle
        else:
            big_x -= dx
            big_y += dy
            z -= angle

    # clamp and unfold
    a = min(max(z, 1), (1 << 17) - 1)
    t = (1 << 18) - a if abs(q) > abs(i) else a
    if i > 0 and q > 0:
        theta = t
    elif i < 0 and q > 0:
        theta = (1 << 19) - t
    elif i < 0:
        theta = (1 << 19) + t
    else:
        theta = (1 << 20) - t
    return (theta >> 8) & 4095


def phase_codes(i, q):
    i = np.asarray(i, dtype=np.int64)
    q = np.asarray(q, dtype=np.int64)
    abs_i = np.abs(i)
    abs_q = np.abs(q)
    x = np.maximum(abs_i, abs_q)
    y = np.minimum(abs_i, abs_q)

    # vectoring rotations
    big_x = 256 * x
    big_y = 256 * y
    z = np.zeros_like(big_x)
    for step, angle in enumerate(CORDIC_ANGLES):
        dx = big_y >> step
        dy = big_x >> step
        up = big_y >= 0
        big_x = np.where(up, big_x + dx, big_x - dx)
        big_y = np.where(up, big_y - dy, big_y + dy)
        z = np.where(up, z + angle, z - angle)

    # clamp and unfold
    a = np.clip(z, 1, (1 << 17) - 1)
    t = np.where(abs_q > abs_i, (1 << 18) - a, a)
    theta = np.where(i > 0, np.where(q > 0, t, (1 << 20) - t),
                     np.where(q > 0, (1 << 19) - t, (1 << 19) + t))
    code = (theta >> 8) & 4095

    # exact cases
    code = np.where(abs_i == abs_q,
                    np.where(i > 0, np.where(q > 0, 512, 3584),
                             np.where(q > 0, 1536, 2560)), code)
    code = np.where(q == 0, np.where(i < 0, 2048, 0), code)
    code = np.where((i == 0) & (q != 0), np.where(q > 0, 1024, 3072), code)
    return code
