#!/usr/bin/env python3
# =============================================================================
# design_files.py
# RTL file list of the top's hierarchy, packages first
# =============================================================================

import argparse
import json
import os
import re
import sys

MODULE = re.compile(r"^\s*module\s+(?:automatic\s+)?(\w+)", re.M)
PACKAGE = re.compile(r"^\s*package\s+(\w+)\s*;", re.M)
IMPORT = re.compile(r"\b(\w+)::")
INSTANCE = re.compile(r"^\s*(\w+)\s*(?:#\s*\(.*?\)\s*)?(\w+)\s*\(", re.M | re.S)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
KEYWORDS = {"module", "if", "for", "case", "always", "always_ff", "always_comb", "assign", "function",
            "task", "return", "begin", "end", "else", "assert", "initial", "wire", "logic", "input",
            "output", "localparam", "parameter", "generate", "foreach", "while", "repeat"}


def scan(folder):
    modules, packages, text = {}, {}, {}
    for name in sorted(os.listdir(folder)):
        if not name.endswith(".sv"):
            continue
        path = os.path.join(folder, name)
        with open(path) as handle:
            source = COMMENT.sub(" ", handle.read())
        text[path] = source
        for module in MODULE.findall(source):
            modules[module] = path
        for package in PACKAGE.findall(source):
            packages[package] = path
    return modules, packages, text


def hierarchy(top, modules, packages, text):
    files, used_packages, missing = [], [], set()
    pending = [top]
    seen = set()
    while pending:
        module = pending.pop(0)
        if module in seen:
            continue
        seen.add(module)
        path = modules[module]
        if path not in files:
            files.append(path)
        source = text[path]
        for package in IMPORT.findall(source):
            if package in packages and package not in used_packages:
                used_packages.append(package)
        for kind, _instance in INSTANCE.findall(source):
            if kind in KEYWORDS:
                continue
            if kind in modules:
                pending.append(kind)
            elif kind.startswith("etr_") or kind == top:
                missing.add(kind)
    order = []

    # A package that another one uses goes ahead of it
    def place(package, trail):
        if package in trail:
            sys.exit(f"design_files.py: packages use each other: {' '.join(trail + [package])}")
        for other in sorted(set(IMPORT.findall(text[packages[package]]))):
            if other in packages and other != package:
                place(other, trail + [package])
        if packages[package] not in order:
            order.append(packages[package])

    for package in used_packages:
        place(package, [])
    order += [path for path in files if path not in order]
    return order, sorted(missing)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--write", action="store_true", help="update the files list of design.json")
    parser.add_argument("--make", action="store_true", help="print the list on one line")
    parser.add_argument("--check", action="store_true", help="fail if design.json lists other files")
    options = parser.parse_args()

    with open(options.design) as handle:
        design = json.load(handle)
    modules, packages, text = scan(options.rtl)
    if design["top"] not in modules:
        sys.exit(f"design_files: no module {design['top']} in {options.rtl}")
    files, missing = hierarchy(design["top"], modules, packages, text)
    if missing:
        sys.exit("design_files: modules without a file: " + " ".join(missing))

    if options.write:
        design["files"] = files
        with open(options.design, "w") as handle:
            json.dump(design, handle, indent=2)
            handle.write("\n")
    elif options.check:
        if design["files"] != files:
            sys.exit("design_files: design.json's files differ from the hierarchy of "
                     f"{design['top']}: run 'make design-files'")
    elif options.make:
        print(" ".join(design["files"]))
    else:
        print("\n".join(files))


if __name__ == "__main__":
    main()
