# ==============================================================================
# drop_output.py : Turns output ports of a flat netlist into wires
# ==============================================================================

import re
import sys


def main():
    names = sys.argv[1:]
    text = sys.stdin.read()
    for name in names:
        escaped = re.escape(name)
        count = 0
        text, found = re.subn(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + escaped + r"\s*;",
                              r"wire\1" + name + ";", text)
        count += found
        header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
        if header:
            ports = [port.strip() for port in header.group(1).split(",")]
            kept = [port for port in ports if port != name]
            if len(kept) != len(ports):
                start, end = header.span(1)
                text = text[:start] + ",\n    ".join(kept) + text[end:]
                count += 1
        if count != 2:
            sys.exit(f"drop_output.py: output {name} not found in the header and declarations")
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
