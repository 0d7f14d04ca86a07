#!/usr/bin/env python3
import sys


def mirror(index, width):
    if index < 0:
        return -index
    if index >= width:
        return 2 * width - 2 - index
    return index


def word(x, y, width):
    return (y // 2) * (width // 2) + x // 2


def pairs(kernel):
    for level in range(1, 6):
        size = 32 >> level
        source = 2 * size
        buffer = (level - 1) % 2
        for y in range(size):
            for x in range(size):
                if kernel == 0:
                    taps = [(2 * y + j, 2 * x, 2 * x + 1, j, 0) for j in range(2)]
                else:
                    taps = []
                    for j in range(4):
                        row = mirror(2 * y - 1 + j, source)
                        columns = [mirror(2 * x - 1 + i, source) for i in range(4)]
                        taps.append((row, columns[0], columns[1], j, 0))
                        taps.append((row, columns[2], columns[3], j, 1))
                for row, first, second, j, half in taps:
                    odd, even = (first, second) if first % 2 else (second, first)
                    assert odd % 2 == 1 and even % 2 == 0
                    if kernel == 1:
                        assert odd == first
                    yield (kernel, level, buffer, row % 2,
                           word(odd, row, source), word(even, row, source), j, half)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: read_order.py OUTPUT")
    lines = [entry for kernel in (0, 1) for entry in pairs(kernel)]
    # Count, then one pair a line: kernel, level, buffer, parity, odd word,
    # even word, row of the window, half.
    with open(sys.argv[1], "w") as output:
        output.write("%08x\n" % len(lines))
        for entry in lines:
            output.write("%x%x%x%x%02x%02x%x%x\n" % entry)


if __name__ == "__main__":
    main()
