import argparse
import json
import os
import re
import sys

TOKEN = re.compile(r'"(?:\\.|[^"\\\n])*"|//[^\n]*|/\*.*?\*/|\\\S+|`?[A-Za-z_][A-Za-z0-9_$]*', re.S)
COMMENT = re.compile(r'//[^\n]*|/\*.*?\*/', re.S)
DECLARATION = re.compile(r'^\s*(module|interface|package)\s+(?:(?:automatic|static)\s+)?([A-Za-z_]\w*)', re.M)
KIT_CELL = re.compile(r'^(sg13g2_|RM_IHPSG13_)')


def read_design(path):
    with open(path) as handle:
        design = json.load(handle)
    if design.get("inc"):
        sys.exit(f"prefix_modules: {path} names include folders, which a renamed copy cannot share")
    return design


def declarations(text):
    return [(kind, name) for kind, name in DECLARATION.findall(COMMENT.sub("", text))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="design.json of the copy to rename")
    parser.add_argument("other", help="design.json of the copy that keeps its names")
    parser.add_argument("out", help="folder for the renamed files")
    parser.add_argument("--prefix", default="reference_")
    args = parser.parse_args()

    design = read_design(args.design)
    other = read_design(args.other)

    # PACKAGES OF THE OTHER COPY
    other_packages = {}
    for path in other["files"]:
        with open(path) as handle:
            text = handle.read()
        for kind, name in declarations(text):
            if kind == "package":
                other_packages[name] = text

    # DECLARATIONS OF THIS COPY
    sources = []
    modules = set()
    for path in design["files"]:
        with open(path) as handle:
            text = handle.read()
        found = declarations(text)
        kinds = {kind for kind, _ in found}
        if not found:
            sys.exit(f"prefix_modules: {path} declares no module or package")
        if "package" in kinds and len(kinds) > 1:
            sys.exit(f"prefix_modules: {path} mixes a package with modules")
        if "package" in kinds:
            for _, name in found:
                if name not in other_packages:
                    sys.exit(f"prefix_modules: package {name} of {path} is missing from {args.other}")
                if other_packages[name] != text:
                    sys.exit(f"prefix_modules: package {name} differs between {path} and {args.other}")
            continue
        for _, name in found:
            if KIT_CELL.match(name):
                sys.exit(f"prefix_modules: {path} declares the kit cell {name}")
            modules.add(name)
        sources.append((path, text))

    # RENAMED COPY
    # Only identifiers are renamed, so messages and comments keep the original module names.
    def rename(match):
        token = match.group(0)
        return args.prefix + token if token in modules else token

    os.makedirs(args.out, exist_ok=True)
    written = set()
    for path, text in sources:
        target = os.path.join(args.out, os.path.basename(path))
        if target in written:
            sys.exit(f"prefix_modules: two files named {os.path.basename(path)}")
        written.add(target)
        with open(target, "w") as handle:
            handle.write(TOKEN.sub(rename, text))
        print(target)


if __name__ == "__main__":
    main()
