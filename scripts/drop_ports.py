#!/usr/bin/env python3
# ===========================================================================
# drop_ports.py  -  removes output ports from a flat netlist
# ===========================================================================

import re
import sys


def main():
    names = sys.argv[1:]
    text = sys.stdin.read()
    header_end = text.index(";")
    header = text[:header_end]
    body = text[header_end:]

    for name in names:
        header = re.sub(r"\s*\\?%s(\[\d+\])?\s*,?" % re.escape(name), "", header)
        header = re.sub(r",\s*\)", ")", header)

        # The port declaration goes, and so do plain assigns to it.
        width = re.search(r"^\s*output\s+(\[[^\]]*\])?\s*\\?%s\s*;" % re.escape(name), body, re.M)
        body = re.sub(r"^\s*output\s+(\[[^\]]*\]\s*)?\\?%s\s*;\s*$" % re.escape(name), "", body, flags=re.M)
        body = re.sub(r"^\s*assign\s+\\?%s(\s*\[\d+\])?\s*=.*;\s*$" % re.escape(name), "", body, flags=re.M)

        # A cell that still drives the port now drives an unread wire.
        unread = name + "_unread"
        body, count = re.subn(r"(?<![\w\\])%s(?=\s*\[|\s*[),])" % re.escape(name), unread, body)
        if count:
            declaration = "\n wire %s%s;" % ((width.group(1) + " ") if width and width.group(1) else "", unread)
            body = body[:1] + declaration + body[1:]

    sys.stdout.write(header + body)


if __name__ == "__main__":
    main()
