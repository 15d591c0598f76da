"""Clock arrival by tree level, clone delay and leaf groups, from tables of scripts/clock_levels.tcl.

usage: clock_levels.py TABLE [OTHER_TABLE]
With a second table of another database or corner, the leaf group means of both are compared.
"""
import collections
import statistics
import sys

CENTRE_X = 118.80


def load(path):
    arrival, driver, cell, x = {}, {}, {}, {}
    with open(path) as table:
        for line in table:
            pin, master, value, source, px, _ = line.rstrip("\n").split("\t")
            arrival[pin] = float(value)
            driver[pin] = source
            cell[pin] = master
            x[pin] = float(px)
    if not arrival:
        sys.exit(f"clock_levels: {path} is empty")
    return arrival, driver, cell, x


def instance(pin):
    return pin.rsplit("/", 1)[0]


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


def spread(values):
    return (f"{min(values):6.1f} {percentile(values, 0.05):6.1f} {statistics.median(values):6.1f} "
            f"{percentile(values, 0.95):6.1f} {max(values):6.1f}")


class Tree:
    def __init__(self, path):
        self.arrival, self.driver, self.cell, self.x = load(path)
        self.input_pin = {}
        for pin in self.arrival:
            self.input_pin.setdefault(instance(pin), pin)
        self.registers = [p for p in self.arrival
                          if p.endswith("/CLK") and not self.cell[p].startswith("ICG")]
        self.paths = {p: self.path(p) for p in self.registers}
        roots = collections.Counter(self.paths[p][0] for p in self.registers)
        root = next(name for name, _ in roots.most_common() if "hclk" not in name)
        self.flops = [p for p in self.registers if self.paths[p][0] == root]
        self.untraced = [p for p in self.registers if "hclk" not in self.paths[p][0] and self.paths[p][0] != root]

    def path(self, pin):
        """Clock pins from the root to the pin."""
        pins = [pin]
        while True:
            source = self.driver[pins[-1]]
            if source == "-" or "/" not in source or instance(source) not in self.input_pin:
                break
            pins.append(self.input_pin[instance(source)])
        return pins[::-1]

    def leaf(self, pin):
        """The buffer that drives the register or its clock gate."""
        pins = self.paths[pin]
        index = len(pins) - 2
        if index > 0 and self.cell[pins[index]].startswith("ICG"):
            index -= 1
        return pins[max(index, 0)]

    def leaf_means(self):
        groups = collections.defaultdict(list)
        for pin in self.flops:
            groups[self.leaf(pin)].append(self.arrival[pin])
        return {name: statistics.mean(values) for name, values in groups.items()}


def report(tree):
    flops = [tree.arrival[p] for p in tree.flops]
    print(f"clk registers {len(flops)} traced to the root, {len(tree.untraced)} not: min, p5, median, p95, max "
          f"{spread(flops)} ps")
    print("\nlevel  pins   min     p5      median  p95     max     east-west")
    for level in range(12):
        pins = {tree.paths[p][level] for p in tree.flops if level < len(tree.paths[p])}
        values = [tree.arrival[p] for p in pins]
        if not values:
            break
        east = [tree.arrival[p] for p in pins if tree.x[p] > CENTRE_X]
        west = [tree.arrival[p] for p in pins if tree.x[p] <= CENTRE_X]
        gap = statistics.mean(east) - statistics.mean(west) if east and west else float("nan")
        print(f"{level:5d} {len(values):5d}  {spread(values)}  {gap:6.1f}")

    gates = collections.defaultdict(list)
    for pin in tree.flops:
        source = instance(tree.driver[pin])
        if tree.cell.get(source + "/CLK", "").startswith("ICG"):
            gates[source].append(tree.arrival[pin])
    print("\nclock gate clones: flops, count, mean delay from CLK to the flops in ps")
    buckets = collections.defaultdict(list)
    for gate, values in gates.items():
        buckets[min(len(values), 16) // 4].append(statistics.mean(values) - tree.arrival[gate + "/CLK"])
    for bucket in sorted(buckets):
        print(f"  {bucket * 4:2d} to {bucket * 4 + 3:2d}  {len(buckets[bucket]):4d}  {statistics.mean(buckets[bucket]):5.1f}")

    # subtrees of the deepest level that every flop passes, with at most 64 buffers
    shortest = min(len(tree.paths[p]) for p in tree.flops)
    level = max(lvl for lvl in range(shortest - 1)
                if len({tree.paths[p][lvl] for p in tree.flops}) <= 64)
    subtrees = collections.defaultdict(list)
    for pin in tree.flops:
        subtrees[tree.paths[pin][level]].append(tree.arrival[pin])
    subtree_means = {name: statistics.mean(values) for name, values in subtrees.items()}
    inside = [tree.arrival[p] - subtree_means[tree.paths[p][level]] for p in tree.flops]
    print(f"\nsubtrees of level {level} ({len(subtrees)}): means p5 to p95 "
          f"{percentile(list(subtree_means.values()), 0.05):.1f} to {percentile(list(subtree_means.values()), 0.95):.1f} ps, "
          f"flop about its subtree's mean p5 to p95 {percentile(inside, 0.05):.1f} to {percentile(inside, 0.95):.1f} ps")

    means = tree.leaf_means()
    residual = [tree.arrival[p] - means[tree.leaf(p)] for p in tree.flops]
    print(f"\nleaf groups {len(means)}: means p5 to p95 {percentile(list(means.values()), 0.05):.1f} to "
          f"{percentile(list(means.values()), 0.95):.1f} ps, flop about its group's mean p5 to p95 "
          f"{percentile(residual, 0.05):.1f} to {percentile(residual, 0.95):.1f} ps")


def compare(first, second):
    a, b = first.leaf_means(), second.leaf_means()
    common = [name for name in a if name in b]
    if not common:
        sys.exit("clock_levels: the tables share no leaf")
    difference = [b[name] - a[name] for name in common]
    print(f"\n{len(common)} leaves in both, second less first: p5 {percentile(difference, 0.05):.1f}, "
          f"median {statistics.median(difference):.1f}, p95 {percentile(difference, 0.95):.1f} ps")


if __name__ == "__main__":
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    tree = Tree(sys.argv[1])
    report(tree)
    if len(sys.argv) == 3:
        compare(tree, Tree(sys.argv[2]))
