#!/usr/bin/env python3
# Drive grid of the Liberty views

import sys

# Table transitions at the pins, in ns, the same for data and clocks and ending at the inputs'
# max_transition. The flat block is also timed halfway between them, where the tables
# interpolate, and under each driving cell.
SLEWS = [0, 0.05, 0.1, 0.2, 0.4, 0.7, 1.1, 1.7, 2.5]
HALFWAY = sorted(set(SLEWS) | {(low + high) / 2 for low, high in zip(SLEWS, SLEWS[1:])})
DRIVING_CELLS = ["sg13g2_buf_1", "sg13g2_buf_2", "sg13g2_buf_4", "sg13g2_buf_8", "sg13g2_buf_16"]


def condition(data, clock):
    return f"{data:g}:{clock:g}"


# Print the conditions to time, every pair of transitions then the driving cells
if __name__ == "__main__":
    if sys.argv[1:] == ["--driving-cells"]:
        print(" ".join(DRIVING_CELLS))
    elif sys.argv[1:] == ["--conditions"]:
        print(" ".join([condition(data, clock) for clock in HALFWAY for data in HALFWAY] + DRIVING_CELLS))
    else:
        sys.exit("usage: view_grid.py --conditions | --driving-cells")
