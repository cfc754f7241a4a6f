#!/usr/bin/env python3
"""Compare two GDS streams record by record, leaving out their dates."""

import sys

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04


def records(path):
    data = open(path, 'rb').read()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            sys.exit(f'{path}: truncated record header at byte {position}')
        length = int.from_bytes(data[position:position + 2], 'big')
        kind = data[position + 2]
        if length < 4 or position + length > len(data):
            sys.exit(f'{path}: bad record length {length} at byte {position}')
        body = data[position:position + length]

        # Library and structure headers carry the write dates
        if kind in (BGNLIB, BGNSTR):
            body = body[:4]
        yield body
        position += length
        if kind == ENDLIB:
            return
    sys.exit(f'{path}: no end of library record')


def main():
    if len(sys.argv) != 3:
        sys.exit('usage: gds_compare.py first.gds second.gds')
    first, second = sys.argv[1:]
    print(f'Comparing {first} with {second}')
    count = 0
    differing = []
    try:
        for index, (a, b) in enumerate(zip(records(first), records(second), strict=True)):
            count += 1
            if a != b:
                differing.append(index)
    except ValueError:
        sys.exit(f'record counts differ after {count} records')
    print(f'{count} records, {len(differing)} differ (dates left out)')
    if differing:
        print('first differing records:', ', '.join(str(i) for i in differing[:10]))
        sys.exit(1)


if __name__ == '__main__':
    main()
