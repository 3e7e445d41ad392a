"""Writes a copy of a DEF without the spare cells of the two westmost grid columns."""
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
if not section:
    raise SystemExit(f"no COMPONENTS section in {source}")
entries = re.findall(r"^\s*- .*?;\n", section.group(2), re.M | re.S)
kept = [entry for entry in entries if not re.match(r"\s*- spare_0[01]_", entry)]
if len(kept) == len(entries):
    raise SystemExit(f"no spare of columns 0 and 1 in {source}")
body = f"COMPONENTS {len(kept)} ;\n" + "".join(kept)
open(target, "w").write(text[:section.start()] + body + text[section.end() - len("END COMPONENTS"):])
print(f"dropped {len(entries) - len(kept)} spare cells")
