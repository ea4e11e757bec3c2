"""Copy a netlist with one output port turned into a wire."""

import re
import sys


def main():
    source, port, target = sys.argv[1:4]
    text = open(source).read()
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    ports = [name.strip() for name in header.group(1).split(",")]
    if port not in ports:
        sys.exit(f"{port} is not a port of {source}")
    ports.remove(port)
    text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
    text, count = re.subn(r"\boutput(\s+\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;",
                          lambda match: "wire" + (match.group(1) or "") + " " + port + ";", text, count=1)
    if count != 1:
        sys.exit(f"no declaration of {port} in {source}")
    open(target, "w").write(text)
    print(f"Equivalence: {port} dropped from the ports of {target}")


if __name__ == "__main__":
    main()
