import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()

for port in ports:
    text, declared = re.subn(rf"\boutput\s+(\[[^\]]*\]\s*)?{port}\s*;", rf"wire \1{port};", text)
    if not declared:
        sys.exit(f"{source}: no output {port}")
    text = re.sub(rf"(module\s+\S+\s*\()([^;]*?)\)\s*;",
                  lambda match: match[1] + ",".join(name for name in match[2].split(",") if name.strip() != port) + ");",
                  text, count=1, flags=re.S)

open(target, "w").write(text)
