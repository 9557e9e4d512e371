import re
import sys

source, target, *names = sys.argv[1:]
text = open(source).read()
head = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in head.group(1).split(",")]
kept = [port for port in ports if port not in names]
if len(kept) != len(ports) - len(names):
    sys.exit(f"{source}: not every port of {names} is in the module header")
text = text[:head.start(1)] + ",\n    ".join(kept) + text[head.end(1):]
for name in names:
    text, count = re.subn(rf"\boutput(\s+\[[^]]+\])?\s+{re.escape(name)}\s*;", rf"wire\1 {name};", text)
    if count != 1:
        sys.exit(f"{source}: no single output declaration of {name}")
open(target, "w").write(text)
