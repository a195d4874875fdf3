#!/usr/bin/env python3
"""Copy of a synthesized netlist without the scan outputs, for an equivalence check in function."""

import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: functional_netlist.py NETLIST OUT")
    text = open(sys.argv[1]).read()

    # The top module is the one whose port list names scan_out.
    headers = [header for header in re.finditer(r"module\s+(\w+)\s*\(([^;]*)\);", text)
               if re.search(r"\bscan_out\b", header.group(2))]
    if len(headers) != 1:
        sys.exit(f"functional_netlist.py: {len(headers)} modules have a scan_out port, expected one")
    header = headers[0]
    ports = [port.strip() for port in header.group(2).split(",")]
    kept = [port for port in ports if port != "scan_out"]
    if len(kept) != len(ports) - 1:
        sys.exit("functional_netlist.py: scan_out is not a plain port of the top")
    start, end = header.span()
    text = text[:start] + f"module {header.group(1)} ({', '.join(kept)});" + text[end:]

    declaration = re.compile(r"^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out\s*;", re.M)
    text, count = declaration.subn(r"\1wire\2 scan_out;", text, count=1)
    if count != 1:
        sys.exit("functional_netlist.py: no output declaration of scan_out")
    open(sys.argv[2], "w").write(text)


if __name__ == "__main__":
    main()
