#!/usr/bin/env python3
# VCD identifier renaming

import sys


def fresh_codes(used):
    number = 0
    while True:
        code = "~"
        value = number
        while True:
            code += chr(ord("!") + 1 + value % 93)
            value //= 93
            if value == 0:
                break
        number += 1
        if code not in used:
            yield code


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: vcd_ids.py INPUT OUTPUT")
    source, target = sys.argv[1:]

    # Collect the codes of the header
    used = set()
    header = []
    with open(source) as vcd:
        for line in vcd:
            header.append(line)
            tokens = line.split()
            for index, token in enumerate(tokens):
                if token == "$var":
                    if index + 3 >= len(tokens):
                        sys.exit(f"vcd_ids: a $var declaration spans lines in {source}, which this script does not read")
                    used.add(tokens[index + 3])
            if "$enddefinitions" in tokens:
                break
        else:
            sys.exit(f"vcd_ids: no $enddefinitions in {source}")

        # Rename every code that begins with '#'
        # OpenSTA's read_vcd takes such a token for a time stamp, so a vector or
        # real change such as 'r0 #%' stops it with 'stoll'.
        codes = fresh_codes(used)
        renamed = {code: next(codes) for code in sorted(used) if code.startswith("#")}
        print(f"vcd_ids: {len(used)} codes, {len(renamed)} begin with '#' and are renamed")

        with open(target, "w") as out:
            # Rewrite the declarations
            for line in header:
                if "$var" in line:
                    tokens = line.split()
                    index = tokens.index("$var") + 3
                    if tokens[index] in renamed:
                        tokens[index] = renamed[tokens[index]]
                        line = " ".join(tokens) + "\n"
                out.write(line)

            # Rewrite the value changes
            changes = 0
            for line in vcd:
                first = line[:1]
                if first in "bBrR":
                    value, _, code = line.rstrip("\n").partition(" ")
                    code = code.strip()
                    if code in renamed:
                        line = f"{value} {renamed[code]}\n"
                        changes += 1
                elif first in "01xXzZ":
                    code = line[1:].strip()
                    if code in renamed:
                        line = f"{first}{renamed[code]}\n"
                        changes += 1
                out.write(line)
    print(f"vcd_ids: {changes} value changes rewritten into {target}")


if __name__ == "__main__":
    main()
