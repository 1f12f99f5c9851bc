#!/usr/bin/env python3
# Instance paths of the synchronizers in the RTL
import re
import sys

module_pattern = re.compile(r"^\s*module\s+(\w+)", re.M)
instance_pattern = re.compile(r"^\s*(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*\(", re.M)
keywords = {"module", "always", "assign", "if", "else", "case", "for", "begin", "end", "wire", "reg",
            "input", "output", "inout", "generate", "function", "task", "localparam", "parameter"}
synchronizers = {"sswd_sync", "sswd_reset_sync", "sswd_reset_seen"}


def read_modules(paths):
    children = {}
    for path in paths:
        text = re.sub(r"//.*", "", open(path).read())
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        for body in re.split(r"\bendmodule\b", text):
            header = module_pattern.search(body)
            if not header:
                continue
            found = []
            for master, name in instance_pattern.findall(body[header.end():]):
                if master not in keywords:
                    found.append((master, name))
            children[header.group(1)] = found
    return children


def walk(children, module, prefix, found):
    for master, name in children.get(module, []):
        if master in synchronizers:
            found.append(prefix + name)
        elif master in children:
            walk(children, master, prefix + name + ".", found)


def main():
    top = sys.argv[1]
    children = read_modules(sys.argv[2:])
    found = []
    walk(children, top, "", found)
    for name in found:
        print(name)


if __name__ == "__main__":
    main()
