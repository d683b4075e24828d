#!/usr/bin/env python3
# Kit SRAM Liberty views without power groups, for the power check
import os
import re
import sys

VIEWS = ["fakeram7_256x256", "fakeram7_64x256", "fakeregfile_128x64"]
KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")

GROUP = re.compile(r"\b(internal_power|leakage_power)\s*\([^)]*\)\s*\{")
ATTRIBUTE = re.compile(r"\bcell_leakage_power\s*:[^;]*;")


# Blanks comments and quoted strings so that braces and names inside them are not matched.
def mask(text):
    masked = list(text)
    position = 0
    while position < len(text):
        if text.startswith("/*", position):
            end = text.find("*/", position + 2)
            end = len(text) if end < 0 else end + 2
        elif text[position] == '"':
            end = position + 1
            while end < len(text) and text[end] != '"':
                end += 2 if text[end] == "\\" else 1
            end += 1
        else:
            position += 1
            continue
        for index in range(position, min(end, len(text))):
            if masked[index] != "\n":
                masked[index] = " "
        position = end
    return "".join(masked)


def closing_brace(masked, start):
    depth = 0
    for index in range(start, len(masked)):
        if masked[index] == "{":
            depth += 1
        elif masked[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced braces")


# Widens a cut to whole lines where nothing else stands on them.
def whole_lines(text, start, end):
    line_start = text.rfind("\n", 0, start) + 1
    if text[line_start:start].strip() == "":
        start = line_start
    line_end = text.find("\n", end)
    line_end = len(text) if line_end < 0 else line_end + 1
    if text[end:line_end].strip() == "":
        end = line_end
    return start, end


def strip_power(text):
    masked = mask(text)
    cuts = []
    for match in GROUP.finditer(masked):
        if cuts and match.start() < cuts[-1][1]:
            continue
        cuts.append((match.start(), closing_brace(masked, match.end() - 1)))
    cuts += [(match.start(), match.end()) for match in ATTRIBUTE.finditer(masked)]
    cuts = sorted(whole_lines(text, start, end) for start, end in cuts)

    kept = []
    position = 0
    for start, end in cuts:
        if start < position:
            continue
        kept.append(text[position:start])
        position = end
    kept.append(text[position:])
    return "".join(kept), len(cuts)


def main():
    folder = sys.argv[1] if len(sys.argv) > 1 else "build/views"
    os.makedirs(folder, exist_ok=True)
    for name in VIEWS:
        with open(os.path.join(KIT, name + ".lib")) as source:
            text, removed = strip_power(source.read())
        if removed == 0 or mask(text).count("{") != mask(text).count("}"):
            sys.exit(f"{name}: no power groups found, or braces unbalanced after the cut")
        path = os.path.join(folder, name + ".lib")
        with open(path + ".tmp", "w") as view:
            view.write(text)
        os.replace(path + ".tmp", path)
        print(f"{path}: {removed} power groups removed")


if __name__ == "__main__":
    main()
