# ==============================================================================
# metal_splice.py
# Changed nets' new wiring spliced into the patched DEF
# ==============================================================================

import argparse
import re
import sys

ROUTING = re.compile(r"^\s*\+ (ROUTED|FIXED|COVER|NOSHIELD) ")
INDENT = "      "


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def net_entries(lines, wanted):
    """Line ranges of the wanted nets' entries in the NETS section"""
    found = {}
    inside = False
    index = 0
    while index < len(lines):
        line = lines[index]
        if line.startswith("NETS "):
            inside = True
        elif line.startswith("END NETS"):
            break
        elif inside and line.lstrip().startswith("- "):
            start = index
            while not lines[index].rstrip().endswith(";"):
                index += 1
            name = unescape(line.split()[1])
            if name in wanted:
                found[name] = (start, index + 1)
        index += 1
    missing = wanted - set(found)
    if missing:
        sys.exit(f"Nets missing from the DEF: {sorted(missing)[:10]}")
    return found


def split_entry(entry):
    """Header lines and routing statements of one entry, without the end mark"""
    entry = list(entry)
    entry[-1] = entry[-1].rstrip()[:-1].rstrip()
    first = next((i for i, line in enumerate(entry) if ROUTING.match(line)), len(entry))
    header = entry[:first]
    statements = []
    for line in entry[first:]:
        text = line.strip()
        if ROUTING.match(line):
            statements.append(text.split(None, 2)[2])
        elif text.startswith("NEW "):
            statements.append(text[4:])
        elif text.startswith("+"):
            sys.exit(f"Unexpected routing property: {text}")
        elif text:
            statements[-1] += " " + text
    return header, statements


def join_entry(header, statements):
    lines = list(header)
    if statements:
        lines.append(f"{INDENT}+ ROUTED {statements[0]}")
        lines.extend(f"{INDENT}NEW {text}" for text in statements[1:])
    lines[-1] += " ;"
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patched")
    parser.add_argument("scratch")
    parser.add_argument("plan")
    parser.add_argument("output")
    args = parser.parse_args()

    # Plan lines: NET whole PATHS, or NET kept PATHS INDEX... followed by
    # NET piece STATEMENT for each kept shape of a split path
    plan = {}
    pieces = {}
    with open(args.plan) as handle:
        for line in handle:
            words = line.split(None, 2)
            if not words:
                continue
            name = unescape(words[0])
            if words[1] == "piece":
                pieces.setdefault(name, []).append(words[2].strip())
                continue
            words = line.split()
            plan[name] = (words[1], int(words[2]), [int(word) for word in words[3:]])

    with open(args.patched) as handle:
        patched = handle.read().split("\n")
    with open(args.scratch) as handle:
        scratch = handle.read().split("\n")
    wanted = set(plan)
    patched_entries = net_entries(patched, wanted)
    scratch_entries = net_entries(scratch, wanted)

    # Replacements
    replaced = {}
    print(f"{'Net':<60} {'Old':>5} {'Kept':>5} {'Split':>5} {'New':>5}")
    for name, (mode, paths, kept) in sorted(plan.items()):
        start, end = patched_entries[name]
        header, old = split_entry(patched[start:end])
        if len(old) != paths:
            sys.exit(f"{name}: {len(old)} statements in the DEF, {paths} paths in the session")
        begin, finish = scratch_entries[name]
        new = split_entry(scratch[begin:finish])[1]
        split = pieces.get(name, [])
        statements = [old[index] for index in kept] + split + new
        replaced[start] = (end, join_entry(header, statements))
        print(f"{name:<60} {len(old):>5} {len(kept):>5} {len(split):>5} {len(new):>5}")

    output = []
    index = 0
    while index < len(patched):
        if index in replaced:
            end, lines = replaced[index]
            output.extend(lines)
            index = end
        else:
            output.append(patched[index])
            index += 1
    with open(args.output, "w") as handle:
        handle.write("\n".join(output))
    print(f"Spliced {len(replaced)} nets into {args.output}")


if __name__ == "__main__":
    main()
