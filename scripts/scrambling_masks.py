#!/usr/bin/env python3
"""Print the Q-branch shift masks of the downlink scrambling code generators.

The generators hold x(i) .. x(i + 17) and y(i) .. y(i + 17) with element
i + j in bit j. The Q branch needs x(i + 131072) and y(i + 131072), which are
parities of the state under the masks printed here, as SystemVerilog
localparams. The sequences are those of 3GPP TS 25.213, section 5.2.2.
"""

SHIFT = 131072
WIDTH = 18

# taps of the recurrences: s(i + 18) = XOR of s(i + t) for t in taps
X_TAPS = (0, 7)
Y_TAPS = (0, 5, 7, 10)


def shift_mask(taps, shift):
    """Mask m with s(i + shift) = parity(state_i & m)."""
    window = [1 << j for j in range(WIDTH)]
    for _ in range(shift):
        new = 0
        for t in taps:
            new ^= window[t]
        window = window[1:] + [new]
    return window[0]


def main():
    print("    // shift by %d, from scripts/scrambling_masks.py" % SHIFT)
    print("    localparam logic [17:0] X_SHIFT_MASK = 18'h%05x;" % shift_mask(X_TAPS, SHIFT))
    print("    localparam logic [17:0] Y_SHIFT_MASK = 18'h%05x;" % shift_mask(Y_TAPS, SHIFT))


if __name__ == "__main__":
    main()
