import re
from pathlib import Path

PACKAGE_FILE = Path(__file__).resolve().parent.parent / "rtl" / "karaj_pkg.sv"

_LOCALPARAM = re.compile(r"localparam\s+(?:int|logic)\s*(?:\[(\d+):0\])?\s*(\w+)\s*=\s*([^;]+);")
_SIZED = re.compile(r"(?:\d+)?'([bdh])([0-9a-fA-F_]+)")


def parse_value(text):
    text = text.strip()
    sized = _SIZED.fullmatch(text)
    if sized:
        base = {"b": 2, "d": 10, "h": 16}[sized.group(1)]
        return int(sized.group(2).replace("_", ""), base)
    return int(text.replace("_", ""))


def load(path=PACKAGE_FILE):
    constants = {}
    widths = {}
    for line in Path(path).read_text().splitlines():
        line = line.split("//")[0]
        found = _LOCALPARAM.search(line)
        if found:
            msb, name, value = found.groups()
            constants[name] = parse_value(value)
            if msb is not None:
                widths[name] = int(msb) + 1
    return constants, widths


K, WIDTH = load()
