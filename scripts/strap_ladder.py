"""Drop along one partition M5 strap to the top's stacks, as a resistor ladder.

Sign-off's analysis at the top draws a partition's current at the middle of
each of its M5 straps, an equal share on each. This model takes one strap
with its share injected at its middle, the gap of 0.512 um to the next M8
strap of its net, the M8 straps of that net 6.048 um apart and 2.0 um wide,
and under each of them a row of stacks every cut pitch, each row a V5, a V6
and a V7 share of 25 ohm in all for each column. The M8 mesh is taken as
ideal; its part, 3.1 mV, was fitted to the run record Top IR drop, whose
study of 0.12, 0.216, 0.312 and 0.408 um straps with one column of cuts the
model then gives within 0.03 points (0.2 mV). It leaves out how the straps
stand along the slice: with 39 pairs placed by column it gave 1.69%, and
sign-off read 1.91% (run record Top IR drop, Wide partition straps).

    python3 scripts/strap_ladder.py WIDTH_UM COLUMNS CUT_PITCH_UM PAIRS

prints the drop in mV and in percent of 0.63 V.
"""
import sys

import numpy as np

SUPPLY_MV = 630.0
MESH_MV = 3.1
TOTAL_MA = 4.2 * 57  # the partition's current on one net, 57 straps of 4.2 mA


def strap_mv(width, columns, cut_pitch, current_ma, row_ohm=25.0, gap=0.512, strap=2.0,
             period=6.048, span=30.0, step=0.016):
    """Drop from the strap's middle to the ideal mesh, in mV."""
    ohm_per_um = 0.463 / width
    ys = np.arange(-span, span + step / 2, step)
    n = len(ys)
    g = 1 / (ohm_per_um * step)
    matrix = np.zeros((n, n))
    for i in range(n - 1):
        matrix[i, i] += g
        matrix[i + 1, i + 1] += g
        matrix[i, i + 1] -= g
        matrix[i + 1, i] -= g
    first = gap + strap / 2
    for k in range(-10, 10):
        centre = first + k * period
        y = centre - strap / 2 + 0.104
        while y <= centre + strap / 2 - 0.104 + 1e-9:
            if abs(y) <= span:
                matrix[int(round((y + span) / step)), int(round((y + span) / step))] += columns / row_ohm
            y += cut_pitch
    source = np.zeros(n)
    middle = int(round(span / step))
    source[middle] = current_ma * 1e-3
    return np.linalg.solve(matrix, source)[middle] * 1e3


def main():
    width, columns, cut_pitch, pairs = float(sys.argv[1]), int(sys.argv[2]), float(sys.argv[3]), int(sys.argv[4])
    drop = strap_mv(width, columns, cut_pitch, TOTAL_MA / pairs) + MESH_MV
    print(f"{drop:.2f} mV, {100 * drop / SUPPLY_MV:.2f}%")


if __name__ == "__main__":
    main()
