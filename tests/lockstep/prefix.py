#!/usr/bin/env python3
"""Copy SystemVerilog files with every module and package they declare renamed by a prefix."""
import re
import sys
from pathlib import Path


def main():
    if len(sys.argv) < 4:
        sys.exit("prefix: usage: prefix.py PREFIX OUT_DIR FILE...")
    prefix, out = sys.argv[1], Path(sys.argv[2])
    files = [Path(name) for name in sys.argv[3:]]
    texts = {path: path.read_text() for path in files}

    # Collect the declared names
    names = set()
    for text in texts.values():
        names |= set(re.findall(r"^\s*(?:module|package)\s+(\w+)", text, re.M))
    if not names:
        sys.exit("prefix: no module or package found")
    pattern = "|".join(sorted(names, key=len, reverse=True))

    # Rename declarations, package references and instances
    out.mkdir(parents=True, exist_ok=True)
    renamed = 0
    for path, text in texts.items():
        text, declarations = re.subn(rf"\b(module|package)(\s+)({pattern})\b", rf"\1\2{prefix}\3", text)
        text, references = re.subn(rf"\b({pattern})::", rf"{prefix}\1::", text)
        text, instances = re.subn(rf"^(\s*)({pattern})(\s*(?:#|[A-Za-z_]\w*\s*\())", rf"\1{prefix}\2\3", text, flags=re.M)
        renamed += declarations + references + instances
        (out / path.name).write_text(text)
    print(f"prefix: {len(files)} files, {len(names)} names, {renamed} places renamed with {prefix}")


main()
