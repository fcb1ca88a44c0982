import re
import sys

names = sys.argv[1:]
text = sys.stdin.read()

header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in header.group(1).split(",")]
missing = [name for name in names if name not in ports]
if missing:
    sys.exit(f"drop_ports: no port {' '.join(missing)} in the first module")
kept = ",\n    ".join(port for port in ports if port not in names)
text = text[:header.start(1)] + kept + text[header.end(1):]

for name in names:
    text, count = re.subn(rf"\boutput(\s+(?:\[[^\]]*\]\s*)?){re.escape(name)}\s*;", rf"wire\g<1>{name};", text, count=1)
    if not count:
        sys.exit(f"drop_ports: {name} is not declared as an output")

sys.stdout.write(text)
