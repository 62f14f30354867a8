# Branch placement regions

import collections
import re
import sys

# Column bands of the branch pairs and the two row tiers. Each band holds
# ten MULT18X18D of its tier's multiplier row and at least nine DP16KD. Band 2
# is wider because the centre clock spine (columns 64 to 68) has no multiplier.
BANDS = [(13, 33), (34, 54), (55, 79), (80, 101)]
TIERS = [(16, 45), (46, 76)]

# Cells of a carry chain or a wide multiplexer are placed together
CLUSTER_PORTS = {"FCI", "FCO", "FXA", "FXB", "OFX"}

# Nets with more ends than this (clock, reset, strobe lines) are not followed
FOLLOW_FANOUT = 33

# Create the regions in ctx, the packed design that nextpnr hands to a
# --pre-place script
for band, (x0, x1) in enumerate(BANDS):
    for tier, (y0, y1) in enumerate(TIERS):
        ctx.createRectangularRegion("branch%d" % (2 * band + tier), x0, y0, x1, y1)

# Find the cells of the branch units and their multipliers and block RAMs
# Synthesis names some cells after a net of another branch (the output
# registers of every branch once carried the name of branch 7), so only the
# multipliers and block RAMs, whose names are instance paths, are taken by
# name. Every other branch cell goes with the nearest of them.
branch_cells = set()
seeds = {}
for name, cell in ctx.cells:
    match = re.match(r"branch\[(\d)\]\.unit\.", name)
    source = ""
    for key, value in cell.attrs:
        if str(key) == "src":
            source = str(value)
    if match or "rtl/branch_" in source:
        branch_cells.add(name)
    if match and str(cell.type) in ("MULT18X18D", "DP16KD"):
        seeds[name] = int(match.group(1))

# Link the branch cells that share a small net
neighbours = collections.defaultdict(set)
parent = {}


def root(name):
    top = name
    while parent.get(top, top) != top:
        top = parent[top]
    while name != top:
        parent[name], name = top, parent[name]
    return top


for net_name, net in ctx.nets:
    ends = []
    if net.driver.cell is not None:
        ends.append((net.driver.cell.name, str(net.driver.port)))
    for user in net.users:
        ends.append((user.cell.name, str(user.port)))
        if len(ends) > FOLLOW_FANOUT:
            break
    clustered = [name for name, port in ends if port in CLUSTER_PORTS]
    for name in clustered[1:]:
        a, b = root(name), root(clustered[0])
        if a != b:
            parent[a] = b
    if len(ends) > FOLLOW_FANOUT:
        continue
    inside = [name for name, port in ends if name in branch_cells]
    for name in inside:
        neighbours[name].update(inside)

# Give each cell the branch of its nearest multiplier or block RAM, and none
# where two branches are equally near
branch_of = dict(seeds)
frontier = list(seeds)
while frontier:
    reached = {}
    for name in frontier:
        if branch_of[name] is None:
            continue
        for other in neighbours[name]:
            if other in branch_of:
                continue
            if other in reached and reached[other] != branch_of[name]:
                reached[other] = None
            else:
                reached.setdefault(other, branch_of[name])
    branch_of.update(reached)
    frontier = list(reached)

# Keep each carry chain and wide multiplexer whole, or leave it free
groups = collections.defaultdict(list)
for name in branch_of:
    groups[root(name)].append(name)
for name, cell in ctx.cells:
    if name not in branch_of and root(name) in groups:
        groups[root(name)].append(name)

placed = collections.Counter()
constrained = set()
for members in groups.values():
    branches = set(branch_of.get(m) for m in members if m in branch_of)
    if len(branches) != 1 or None in branches:
        continue
    branch = branches.pop()
    for member in members:
        ctx.constrainCellToRegion(member, "branch%d" % branch)
        constrained.add(member)
    placed[branch] += len(members)

for branch in range(2 * len(BANDS)):
    print("regions: branch%d %d cells" % (branch, placed[branch]), file=sys.stderr)
print("regions: %d branch cells left free" % len(branch_cells - constrained), file=sys.stderr)

# Stop if a branch matched nothing, because the names have changed
empty = ["branch%d" % b for b in range(2 * len(BANDS)) if placed[b] == 0]
if empty:
    raise RuntimeError("regions: no cells found for " + ", ".join(empty))
