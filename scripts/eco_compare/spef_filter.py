#!/usr/bin/env python3
# ==========================================================================
# spef_filter.py  Extraction without the nets that an ECO changed
# ==========================================================================

import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: spef_filter.py BASE.spef CHANGED_NETS OUT.spef")
    spef, listing, output = sys.argv[1:]
    with open(listing) as file:
        changed = {line.strip().replace("\\", "") for line in file if line.strip()}

    names = {}
    dropped = 0
    kept = 0
    skipping = False
    with open(spef) as source, open(output, "w") as target:
        in_map = False
        for line in source:
            if skipping:
                if line.startswith("*END"):
                    skipping = False
                continue
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*NAME_MAP"):
                fields = line.split()
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1]
                else:
                    in_map = False
            if line.startswith("*D_NET"):
                token = line.split()[1]
                if names.get(token, token).replace("\\", "") in changed:
                    skipping = True
                    dropped += 1
                    continue
                kept += 1
            target.write(line)
    print(f"spef_filter: {kept} nets kept, {dropped} left to the estimate")


if __name__ == "__main__":
    main()
