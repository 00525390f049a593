#!/usr/bin/env python3
"""Liberty of the spare cell kit's combinational masters"""

import gzip
import re
import sys

KIT = ["NAND2x1", "NOR2x1", "AOI21x1", "OAI21x1", "AOI22x1", "OAI22x1", "INVx2", "BUFx2"]


def main():
    output, sources = sys.argv[1], sys.argv[2:]
    header = None
    cells = {}
    for path in sources:
        text = (gzip.open(path, "rt") if path.endswith(".gz") else open(path)).read()
        starts = [match.start() for match in re.finditer(r"\n\s*cell\s*\(", text)]
        if header is None and starts:
            header = text[:starts[0]]
        for index, start in enumerate(starts):
            end = starts[index + 1] if index + 1 < len(starts) else text.rindex("}")
            name = re.match(r"\s*cell\s*\(\s*\"?(\w+)", text[start:]).group(1)
            if re.sub(r"_ASAP7_75t_L$", "", name) in KIT and name.endswith("_ASAP7_75t_L"):
                cells[name] = text[start:end]
    missing = [name for name in KIT if f"{name}_ASAP7_75t_L" not in cells]
    if missing or header is None:
        sys.exit(f"spare kit: no Liberty for {', '.join(missing)}")
    with open(output, "w") as library:
        library.write(header + "".join(cells[f"{name}_ASAP7_75t_L"] for name in KIT) + "\n}\n")
    print(f"spare kit: {len(KIT)} cells written to {output}")


if __name__ == "__main__":
    main()
