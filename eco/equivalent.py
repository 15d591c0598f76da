#!/usr/bin/env python3
"""Find nets of the new cones whose function an existing net of release 1.1 already has.

usage: equivalent.py CONES OLD_CONES OUTPUT LIBERTY...

Both cone files hold Tcl lists, one gate or register per line, with nets named by key: a register
or macro pin, a port, or a net of that netlist. Every register pin and port gets the same random
words on both sides, the gates are evaluated bit-parallel from their Liberty functions, and each
new net whose words equal those of an existing net is written with that net's name. A match
rests on simulation alone; sign-off's equivalence check proves the patched netlist.
"""

import gzip
import random
import re
import sys

# Each word draws every input with its own probability of a one, so that wide AND and OR terms
# also toggle. A net is matched only where its words hold at least MIXED ones and MIXED zeros.
BIASES = [0.5, 0.95, 0.05, 0.8, 0.2, 0.99, 0.01, 0.65, 0.35, 0.9, 0.1, 0.5] * 2
MASK = (1 << 64) - 1
MIXED = 32


def tcl_list(text):
    """Split a Tcl list into its elements (braces and backslashes as the cone files use them)."""
    items = []
    i = 0
    while i < len(text):
        while i < len(text) and text[i].isspace():
            i += 1
        if i >= len(text):
            break
        if text[i] == "{":
            depth = 1
            j = i + 1
            while depth:
                if text[j] == "{":
                    depth += 1
                elif text[j] == "}":
                    depth -= 1
                j += 1
            items.append(text[i + 1:j - 1])
            i = j
        else:
            j = i
            while j < len(text) and not text[j].isspace():
                j += 2 if text[j] == "\\" else 1
            items.append(text[i:j])
            i = j
    return items


def key_of(text):
    return tuple(tcl_list(text))


def read_cones(path):
    gates = {}
    for line in open(path):
        fields = tcl_list(line)
        if not fields or fields[0] != "gate":
            continue
        name, master, pins, output = fields[1], fields[2], tcl_list(fields[3]), fields[4]
        pin_keys = {pins[k]: key_of(pins[k + 1]) for k in range(0, len(pins), 2)}
        gates[pin_keys[output]] = (master, {p: k for p, k in pin_keys.items() if p != output})
    return gates


def read_functions(paths, masters):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as text:
            cell = None
            for line in text:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
                if found and cell in masters and cell not in functions:
                    functions[cell] = found.group(1)
    return functions


def to_python(function):
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"pins['\1']", expression)
    expression = re.sub(r"(?<![\w'])1(?![\w'])", "MASK", expression)
    expression = re.sub(r"(?<![\w'])0(?![\w'])", "0", expression)
    return compile(expression.strip(), function, "eval")


def main():
    cones, old_cones, output = sys.argv[1:4]
    new_gates = read_cones(cones)
    old_gates = read_cones(old_cones)
    masters = {g[0] for g in new_gates.values()} | {g[0] for g in old_gates.values()}
    functions = {m: to_python(f) for m, f in read_functions(sys.argv[4:], masters).items()}
    missing = masters - set(functions)
    if missing:
        sys.exit("equivalent.py: no Liberty function for " + ", ".join(sorted(missing)))

    random.seed(1)
    inputs = {}

    def value(key, gates, memo, word):
        if key in memo:
            return memo[key]
        if key in gates:
            master, pins = gates[key]
            result = eval(functions[master], {"MASK": MASK},
                          {"pins": {p: value(k, gates, memo, word) for p, k in pins.items()}}) & MASK
        elif key[0] in ("pin", "port"):
            if (key, word) not in inputs:
                bits = 0
                for bit in range(64):
                    if random.random() < BIASES[word]:
                        bits |= 1 << bit
                inputs[(key, word)] = bits
            result = inputs[(key, word)]
        else:
            sys.exit("equivalent.py: net %s has no driver in its cone" % " ".join(key))
        memo[key] = result
        return result

    sys.setrecursionlimit(100000)
    new_words = {key: [] for key in new_gates}
    old_words = {key: [] for key in old_gates}
    for word in range(len(BIASES)):
        memo = {}
        for key in new_gates:
            new_words[key].append(value(key, new_gates, memo, word))
        memo = {}
        for key in old_gates:
            old_words[key].append(value(key, old_gates, memo, word))

    # A match must also read the same register pins and ports, because a rare term can hide in
    # every word (a clock gate enable that is the reset or a 15-bit address decode, say).
    def support(key, gates, memo):
        if key in memo:
            return memo[key]
        if key in gates:
            result = frozenset().union(*(support(k, gates, memo) for k in gates[key][1].values()))
        else:
            result = frozenset([key])
        memo[key] = result
        return result

    new_support = {}
    old_support = {}
    by_words = {}
    for key, words in old_words.items():
        by_words.setdefault((tuple(words), support(key, old_gates, old_support)), key)
    matched = 0
    with open(output, "w") as out:
        for key, words in new_words.items():
            old = by_words.get((tuple(words), support(key, new_gates, new_support)))
            ones = sum(bin(word).count("1") for word in words)
            if old is not None and MIXED <= ones <= 64 * len(words) - MIXED:
                out.write("{%s} {%s}\n" % (" ".join("{%s}" % part for part in key), " ".join("{%s}" % part for part in old)))
                matched += 1
    print("equivalent.py: %d of %d new nets have an existing equivalent" % (matched, len(new_gates)))


if __name__ == "__main__":
    main()
