#!/usr/bin/env python3
"""Copy a DEF with only the listed nets in its NETS section."""

import argparse


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--nets", required=True, help="file of net names, one a line, as the DEF writes them")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    wanted = {line.strip() for line in open(arguments.nets) if line.strip()}
    kept = []
    inside = False
    keep = False
    body = []
    with open(arguments.def_file) as source:
        for line in source:
            # Copy everything outside NETS
            if line.startswith("NETS "):
                inside = True
                continue
            if not inside:
                body.append(line)
                continue
            if line.startswith("END NETS"):
                inside = False
                body.append(f"NETS {len(kept)} ;\n")
                for net in kept:
                    body.extend(net)
                body.append(line)
                continue

            # Keep a net whose name is listed
            if line.startswith("    - "):
                keep = line.split()[1] in wanted
                if keep:
                    kept.append([])
            if keep:
                kept[-1].append(line)

    found = len(kept)
    if found != len(wanted):
        raise SystemExit(f"def_subset: {found} of {len(wanted)} listed nets found in {arguments.def_file}")
    with open(arguments.out, "w") as target:
        target.writelines(body)
    print(f"def_subset: {found} nets kept in {arguments.out}")


if __name__ == "__main__":
    main()
