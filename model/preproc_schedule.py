"""Static schedule of the preprocessor engine: places every operation of one
block so that two blocks started II cycles apart never meet on a lane, a bus,
the central sum, the square root or a divider. Prints the cycle figures and
writes the program table rtl/mdet_preproc_program.sv."""

import argparse
import json
import os

LANES = 4

# latencies, in cycles from the issue of a lane operation
LANE_READY = 4     # own state written, readable by the next issue
CENTRAL_READY = 5  # central sum written (R, norm), readable
SQRT_BUSY = 5      # start to result (the result is taken in that cycle)
DIV_BUSY = 6       # 20-bit quotient
DIV_SHORT = 3      # 8-bit quotient

# op codes of a lane
LANE_OPS = ["NONE", "NORM", "QU", "QL", "RU", "RL", "UU", "UL", "DOWN", "TAU",
            "MU", "T", "G1", "G2R", "G2I", "WT"]
LINEAR_ONLY = {"MU", "T", "G1", "G2R", "G2I"}
TREE_ONLY = {"WT"}

# central commands
CSUM_OPS = ["NONE", "NORM", "R", "DOWN"]
UNIT_OPS = ["NONE", "RHO", "PIVOT", "INV", "INVRHO", "SCALE", "LAMBDA"]


def set_latencies(lane_ready, central_ready):
    global LANE_READY, CENTRAL_READY
    LANE_READY = lane_ready
    CENTRAL_READY = central_ready


class Group:
    def __init__(self, name, uses, ready, deps, linear=False, tree=False, chain=None):
        self.name = name
        self.chain = chain
        self.uses = uses      # list of (resource, offset, payload)
        self.ready = ready    # offset at which its result is readable
        self.deps = deps      # list of (group name, extra offset)
        self.linear = linear
        self.tree = tree
        self.start = None


def build_groups():
    groups = []

    def add(name, uses, ready, deps, **kw):
        groups.append(Group(name, uses, ready, deps, **kw))

    # rho: the square root of nu << 8 starts at the take (cycle 0)
    add("rho", [("sqrt", o, None) for o in range(SQRT_BUSY)] + [("cap_sqrt", SQRT_BUSY, ("RHO", 0))],
        SQRT_BUSY + 1, [])
    add("invrho", [("div", o, None) for o in range(DIV_BUSY)]
        + [("div_start", 0, ("INVRHO", 0)), ("cap_div", DIV_BUSY, ("INVRHO", 0))],
        DIV_BUSY + 1, [("rho", 0)])

    # column norms: four lanes together, then the central sum with rho^2
    for c in range(4):
        add("norm%d" % c, [("lane%d" % l, 0, ("NORM", c, 0, 0)) for l in range(LANES)]
            + [("csum", 3, ("NORM", c, 0, 0))], CENTRAL_READY,
            [("rho", -3)])

    for k in range(4):
        if k == 0:
            norm_deps = [("norm%d" % c, 0) for c in range(4)]
        else:
            # the swap renames sorted columns, so every update of the step before
            # has resolved its columns
            norm_deps = [("d%d%d" % (k - 1, j), 0) for j in range(k, 4)]
            norm_deps += [("@u%d%d" % (k - 1, j), 2) for j in range(k, 4)]
        # pivot, then the root of its norm (taken into rdiag), then the reciprocal
        add("piv%d" % k, [("pivot", 0, k), ("sqrt_start", 1, ("PIVOT", k))]
            + [("sqrt", 1 + o, None) for o in range(SQRT_BUSY)]
            + [("cap_sqrt", 1 + SQRT_BUSY, ("PIVOT", k))],
            2 + SQRT_BUSY, norm_deps + ([("piv%d" % (k - 1), 0)] if k else []))
        add("inv%d" % k, [("div", o, None) for o in range(DIV_BUSY)]
            + [("div_start", 0, ("INV", k)), ("cap_div", DIV_BUSY, ("INV", k))],
            DIV_BUSY + 1, [("piv%d" % k, 0)])
        # q of column k: upper rows on every lane, lower rows 0 to k on their lanes
        for l in range(LANES):
            deps = [("inv%d" % k, 0)]
            if k:
                deps.append(("u%d%d" % (k - 1, k), 0))
            add("qu%d.%d" % (k, l), [("lane%d" % l, 0, ("QU", k, 0, 0))], LANE_READY, deps)
        for s in range(k + 1):
            deps = [("inv%d" % k, 0)]
            if k and s < k:
                deps.append(("u%d%d" % (k - 1, k), 1))
            add("ql%d.%d" % (k, s), [("lane%d" % s, 0, ("QL", k, 0, s))], LANE_READY, deps)
        if k == 3:
            break
        for j in range(k + 1, 4):
            # r_kj: lanes below k add their lower row in a second cycle
            uses = []
            for l in range(LANES):
                if l < k:
                    uses.append(("lane%d" % l, 0, ("RU", k, j, 0)))
                    uses.append(("lane%d" % l, 1, ("RL", k, j, l)))
                    uses.append(("acc%d" % l, 0, None))
                else:
                    uses.append(("lane%d" % l, 1, ("RU", k, j, 0)))
                uses.append(("acc%d" % l, 1, None))
            uses.append(("csum", 4, ("R", k, j, 0)))
            deps = [("qu%d.%d" % (k, l), -(0 if l < k else 1)) for l in range(LANES)]
            deps += [("ql%d.%d" % (k, s), -1) for s in range(k)]
            if k:
                deps.append(("u%d%d" % (k - 1, j), 0))
            add("r%d%d" % (k, j), uses, 1 + CENTRAL_READY, deps)
            # norm downdate on one lane, as soon as r_kj is written
            for lane in (3, 2, 1, 0):
                add("d%d%d" % (k, j) + ("" if lane == 3 else "/%d" % lane),
                    [("lane%d" % lane, 0, ("DOWN", k, j, 0)), ("rbus", 0, (k, j)), ("nbus", 1, (k, j)),
                     ("csum", 3, ("DOWN", k, j, lane))], CENTRAL_READY, [("r%d%d" % (k, j), 0)])
            # column update, upper rows, then lower rows 0 to k
            uses = [("rbus", 0, (k, j)), ("rbus", 1, (k, j))]
            for l in range(LANES):
                uses.append(("lane%d" % l, 0, ("UU", k, j, 0)))
            for s in range(k + 1):
                uses.append(("lane%d" % s, 1, ("UL", k, j, s)))
            deps = [("r%d%d" % (k, j), 0)] + [("qu%d.%d" % (k, l), 0) for l in range(LANES)]
            deps += [("ql%d.%d" % (k, s), -1) for s in range(k + 1)]
            add("u%d%d" % (k, j), uses, LANE_READY, deps)

    # condition products on lanes 1 to 3
    add("tau", [("lane%d" % l, 0, ("TAU", 0, 0, l)) for l in range(1, 4)], LANE_READY,
        [("piv3", 0)])

    # tree weights, after every read of the lower rows
    for k in range(4):
        for r in range(LANES):
            add("wt%d.%d" % (k, r), [("lane%d" % r, 0, ("WT", k, 0, 0))], LANE_READY,
                [("qu%d.%d" % (k, r), 0), ("tau", 0)] + [("ql3.%d" % s, 0) for s in range(4)], tree=True)
    add("end_tree", [("end", 0, "TREE")], 0,
        [("wt%d.%d" % (k, r), 0) for k in range(4) for r in range(LANES)]
        + [("tau", 0), ("invrho", 0), ("r23", 0)])

    # mu of each sorted lower row, as one sum on its own lane
    for s in range(4):
        for k in range(s, 4):
            add("mu%d.%d" % (s, k), [("lane%d" % s, 0, ("MU", k, 0, s))], LANE_READY,
                [("ql%d.%d" % (k, s), 0), ("tau", 0)] + ([("@mu%d.%d" % (s, k - 1), 1)] if k > s else []),
                linear=True, chain=("mu%d" % s, ["second%d" % s], k == s, "mu%d.%d" % (s, k - 1)))
        add("mu%d" % s, [], 0, [("mu%d.3" % s, 0)], linear=True)
        add("scale%d" % s, [("div", o, None) for o in range(DIV_BUSY)]
            + [("div_start", 0, ("SCALE", s)), ("cap_div", DIV_BUSY, ("SCALE", s))],
            DIV_BUSY + 1, [("mu%d" % s, 0)], linear=True)
        add("lambda%d" % s, [("div", o, None) for o in range(DIV_SHORT)]
            + [("div_start", 0, ("LAMBDA", s)), ("cap_div", DIV_SHORT, ("LAMBDA", s))],
            DIV_SHORT + 1, [("mu%d" % s, 0)], linear=True)

    # T = Q2 Q1^H, one sorted lower row at a time on the lower-entry bus, as one
    # sum on every lane in consecutive cycles
    for s in range(4):
        terms = 4 - s
        uses = []
        for o in range(terms):
            uses.append(("lbus", o, (s, s + o)))
            for l in range(LANES):
                uses.append(("lane%d" % l, o, ("T", s + o, 0, s)))
                uses.append(("acc%d" % l, o, None))
        deps = [("ql%d.%d" % (k, s), -(k - s)) for k in range(s, 4)]
        deps += [("qu%d.%d" % (k, l), -(k - s)) for k in range(s, 4) for l in range(LANES)]
        # the sum lands in lower(r, pcol[s]) at its writeback: every mu has read it
        deps += [("mu%d" % r, -(terms - 1) - 3) for r in range(s + 1)]
        deps.append(("tau", 0))
        if s:
            deps.append(("@t%d" % (s - 1), 5 - s))
        add("t%d" % s, uses, terms - 1 + LANE_READY, deps, linear=True)
        # filter products of row s on each lane; gval holds the first product
        # until the second has read both parts
        for r in range(LANES):
            for gap in range(6):
                for second in range(3):
                    span = 6 + gap + second
                    uses = [("lane%d" % r, 0, ("G1", s, 0, 0)), ("lane%d" % r, 4 + gap, ("G2R", s, 0, 0)),
                            ("lane%d" % r, 5 + gap + second, ("G2I", s, 0, 0))]
                    uses += [("gval%d" % r, o, None) for o in range(span)]
                    name = "g%d.%d" % (s, r) + ("" if gap == 0 and second == 0 else "/%d%d" % (gap, second))
                    add(name, uses, span - 1 + LANE_READY,
                        [("t%d" % s, 0), ("invrho", 0), ("scale%d" % s, -4 - gap)], linear=True)
    add("end_linear", [("end", 0, "LINEAR")], 0,
        [("g%d.%d" % (s, r), 0) for s in range(4) for r in range(LANES)]
        + [("lambda%d" % s, 0) for s in range(4)] + [("tau", 0), ("r23", 0)])
    return groups


def schedule(groups, period, horizon):
    by_name = {g.name: g for g in groups}
    table = {}
    divider_of = {}

    def kind(group):
        return "tree" if group.tree else ("linear" if group.linear else "common")

    def phase_in(group, resource):
        return group.start + dict((u[0], u[1]) for u in group.uses)[resource]

    def cell_free(group, key, phase):
        occupants = table.get(key)
        if occupants is None:
            return True
        if not key[0].startswith("lane") or kind(group) == "common":
            return False
        for name in occupants:
            other = by_name[name]
            if kind(other) == "common" or kind(other) == kind(group) or phase_in(other, key[0]) != phase:
                return False
        return True

    def fits(group, start):
        taken = {}
        for resource, offset, _ in group.uses:
            if resource in ("div", "pivot", "end", "cap_sqrt", "cap_div", "div_start", "sqrt_start"):
                continue
            key = (resource, (start + offset) % period)
            if key in taken or not cell_free(group, key, start + offset):
                return None
            taken[key] = True
        if group.chain:
            _, accs, first, previous = group.chain
            begin = start if first else by_name[previous].chosen.start + 1
            for acc in accs:
                for t in range(begin, start + 1):
                    key = (acc, t % period)
                    if key in table or key in taken:
                        if table.get(key) != [group.chain[0]]:
                            return None
        # a free divider for the whole span
        spans = [offset for resource, offset, _ in group.uses if resource == "div"]
        if spans:
            for unit in (0, 1):
                if all(("div%d" % unit, (start + o) % period) not in table for o in spans):
                    return unit
            return None
        return -1

    # list scheduling: the group that can start first goes first, the one
    # with the longest way to the end of the block on a tie; of the
    # alternatives of a group (name/suffix) the first that fits is kept
    families = {}
    for group in groups:
        families.setdefault(group.name.split("/")[0], []).append(group)
    for members in families.values():
        for member in members:
            member.family = members
    succ = {g.name.split("/")[0]: [] for g in groups}
    for group in groups:
        for dep, extra in group.deps:
            succ[dep.lstrip("@").split("/")[0]].append((group, group.ready))
    height = {}

    def tall(name):
        if name not in height:
            height[name] = max([tall(g.name.split("/")[0]) + lat for g, lat in succ[name]] + [0])
        return height[name]

    def resolve(dep):
        return by_name[dep.split("/")[0]].chosen

    def earliest_of(group):
        earliest = 0
        for dep, extra in group.deps:
            if dep.startswith("@"):
                earliest = max(earliest, resolve(dep[1:]).start + extra)
            else:
                other = resolve(dep)
                earliest = max(earliest, other.start + other.ready + extra)
        return earliest

    for group in groups:
        group.chosen = None
    pending = [name for name in families]
    while pending:
        ready = [name for name in pending
                 if all(resolve(dep.lstrip("@")) is not None for g in families[name] for dep, _ in g.deps)]
        ready.sort(key=lambda name: (-tall(name), earliest_of(families[name][0])))
        name = ready[0]
        best = None
        for member in families[name]:
            start = earliest_of(member)
            while True:
                unit = fits(member, start)
                if unit is not None:
                    break
                start += 1
                if member.name == "rho" or start > horizon:
                    raise SystemExit("no place for %s" % member.name)
            if best is None or start + member.ready < best[0] + best[1].ready:
                best = (start, member, unit)
        start, member, unit = best
        member.start = start
        for resource, offset, _ in member.uses:
            if resource == "div":
                table[("div%d" % unit, (start + offset) % period)] = [member.name]
            elif resource not in ("pivot", "end", "cap_sqrt", "cap_div", "div_start", "sqrt_start"):
                table.setdefault((resource, (start + offset) % period), []).append(member.name)
        divider_of[member.name] = unit
        if member.chain:
            _, accs, first, previous = member.chain
            begin = start if first else by_name[previous].chosen.start + 1
            for acc in accs:
                for t in range(begin, start + 1):
                    table[(acc, t % period)] = [member.chain[0]]
        for other in families[name]:
            other.chosen = member
        pending.remove(name)
    return table, divider_of


def figures(groups, table, period):
    by_name = {g.name: g for g in groups if g.chosen is g}
    end_tree = by_name["end_tree"].start
    end_linear = by_name["end_linear"].start
    busy = {}
    for (resource, _), _ in table.items():
        busy[resource] = busy.get(resource, 0) + 1
    return end_tree, end_linear, busy


def program(groups, divider_of, period):
    """Commands for every cycle of the period, for the young block (phase g)
    and the old block (phase g + period)."""
    rows = [dict(lane=[None] * LANES, tree=[None] * LANES, csum=None, unit=[None, None],
                 cap_div=[None, None], sqrt_start=None, cap_sqrt=None, pivot=None, rbus=None,
                 lbus=None, nbus=None, end=[]) for _ in range(period)]
    for group in groups:
        if group.chosen is not group:
            continue
        unit = divider_of[group.name]
        for resource, offset, payload in group.uses:
            phase = group.start + offset
            old = phase >= period
            row = rows[phase % period]

            def put(field, value, index=None):
                if index is None:
                    assert row[field] is None, (group.name, field)
                    row[field] = value
                else:
                    assert row[field][index] is None, (group.name, field, index)
                    row[field][index] = value
            if resource.startswith("lane"):
                lane = int(resource[4:])
                put("tree" if group.tree else "lane", (old, payload, group.linear), lane)
            elif resource == "csum":
                put("csum", (old, payload))
            elif resource == "div_start":
                put("unit", (old, payload), unit)
            elif resource == "cap_div":
                put("cap_div", (old, payload), unit)
            elif resource in ("sqrt_start", "cap_sqrt", "pivot", "rbus", "lbus", "nbus"):
                put(resource, (old, payload))
            elif resource == "end":
                row["end"].append((old, payload))
    return rows


def write_program(rows, period, path):
    def field(value, bits, shift):
        assert 0 <= value < (1 << bits)
        return value << shift

    words = []
    for g, row in enumerate(rows):
        body = []
        for lane in range(LANES):
            entry = row["lane"][lane]
            if entry:
                old, (op, a, b, c), linear = entry
                word = field(1, 1, 12) | field(int(old), 1, 11) | field(LANE_OPS.index(op), 4, 7) \
                    | field(a, 2, 5) | field(b, 2, 3) | field(c, 2, 1) | field(int(linear), 1, 0)
                body.append("lane_word[%d] = 13'h%04x;" % (lane, word))
            entry = row["tree"][lane]
            if entry:
                old, (op, a, b, c), linear = entry
                body.append("tree_word[%d] = 4'h%x;" % (lane, field(1, 1, 3) | field(int(old), 1, 2) | field(a, 2, 0)))
        if row["csum"]:
            old, (op, a, b, c) = row["csum"]
            word = field(1, 1, 10) | field(int(old), 1, 9) | field(CSUM_OPS.index(op), 2, 7) \
                | field(a, 2, 5) | field(b, 2, 3) | field(c, 2, 1)
            body.append("csum_word = 11'h%03x;" % word)
        for unit in (0, 1):
            for name in ("unit", "cap_div"):
                if row[name][unit]:
                    old, (op, a) = row[name][unit]
                    word = field(1, 1, 6) | field(int(old), 1, 5) | field(UNIT_OPS.index(op), 3, 2) | field(a, 2, 0)
                    body.append("%s_word[%d] = 7'h%02x;" % (name, unit, word))
        for name in ("sqrt_start", "cap_sqrt"):
            if row[name]:
                old, (op, a) = row[name]
                word = field(1, 1, 4) | field(int(old), 1, 3) | field(int(op == "PIVOT"), 1, 2) | field(a, 2, 0)
                body.append("%s_word = 5'h%02x;" % (name, word))
        if row["pivot"]:
            old, k = row["pivot"]
            body.append("pivot_word = 4'h%x;" % (field(1, 1, 3) | field(int(old), 1, 2) | field(k, 2, 0)))
        for bus in ("rbus", "lbus"):
            if row[bus]:
                old, (a, b) = row[bus]
                word = field(1, 1, 5) | field(int(old), 1, 4) | field(a, 2, 2) | field(b, 2, 0)
                body.append("%s_word = 6'h%02x;" % (bus, word))
        for old, kind in row["end"]:
            body.append("end_word[%d] = 1'b1;" % ((0 if kind == "TREE" else 1) + 2 * int(old)))
        words.append(body)

    lines = [
        "// Program of the preprocessor engine, one word per cycle of the period",
        "// (generated by model/preproc_schedule.py from its static schedule, do not edit)",
        "module mdet_preproc_program (",
        "  input  logic [6:0]       cycle,",
        "  output logic [6:0]       last_cycle,",
        "  output logic [3:0][12:0] lane_word,",
        "  output logic [3:0][3:0]  tree_word,",
        "  output logic [10:0]      csum_word,",
        "  output logic [1:0][6:0]  unit_word,",
        "  output logic [1:0][6:0]  cap_div_word,",
        "  output logic [4:0]       sqrt_start_word,",
        "  output logic [4:0]       cap_sqrt_word,",
        "  output logic [3:0]       pivot_word,",
        "  output logic [5:0]       rbus_word,",
        "  output logic [5:0]       lbus_word,",
        "  output logic [3:0]       end_word",
        ");",
        "",
        "  assign last_cycle = 7'd%d;" % (period - 1),
        "",
        "  always_comb begin",
    ]
    for name in ("lane_word", "tree_word", "csum_word", "unit_word", "cap_div_word", "sqrt_start_word",
                 "cap_sqrt_word", "pivot_word", "rbus_word", "lbus_word", "end_word"):
        lines.append("    %s = '0;" % name)
    lines.append("    case (cycle)")
    for g, body in enumerate(words):
        if body:
            lines.append("      7'd%d: begin" % g)
            lines.extend("        " + item for item in body)
            lines.append("      end")
    lines += ["      default: begin", "      end", "    endcase", "  end", "", "endmodule"]
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def check_pivot_gap(groups):
    """The engine decodes a cycle's operations one cycle ahead with the column
    map of that earlier cycle, so nothing of a block may use a column in the
    cycle after its pivot."""
    chosen = [g for g in groups if g.chosen is g]
    pivots = [g.start for g in chosen if g.name.startswith("piv")]
    for group in chosen:
        for resource, offset, _ in group.uses:
            if (resource.startswith("lane") or resource in ("rbus", "lbus")) and group.start + offset - 1 in pivots:
                raise SystemExit("%s uses a column in the cycle after a pivot" % group.name)


def check_shared_state(rows, period):
    """The engine keeps one copy of nu, rho^2, mu, the scales and the step's
    reciprocal for both blocks, and one register for row 2 of R. Only the young block may use nu and rho^2,
    only the old block mu and the scales, and every read of the reciprocal
    must see the last capture of its own block."""
    young_only = []
    old_only = []
    captures = []
    reads = []
    for g, row in enumerate(rows):
        if row["cap_sqrt"] and row["cap_sqrt"][1][0] != "PIVOT":
            young_only.append(("rho capture", g, row["cap_sqrt"][0]))
        if row["csum"] and row["csum"][1][0] == "NORM":
            young_only.append(("norm sum", g, row["csum"][0]))
        for entry in row["lane"]:
            if entry and entry[1][0] in ("MU", "G2R", "G2I"):
                old_only.append((entry[1][0], g, entry[0]))
            if entry and entry[1][0] in ("QU", "QL"):
                reads.append((g, entry[0]))
        for name in ("unit", "cap_div"):
            for entry in row[name]:
                if entry and entry[1][0] in ("SCALE", "LAMBDA"):
                    old_only.append((entry[1][0], g, entry[0]))
                if name == "cap_div" and entry and entry[1][0] == "INV":
                    captures.append((g, entry[0]))
    for g, row in enumerate(rows):
        rbus = row["rbus"] and row["rbus"][1]
        csum = row["csum"] and row["csum"][1]
        if (rbus and rbus[0] == 2 and rbus[1] != 3) or (csum and csum[0] == "R" and csum[1] == 2 and csum[2] != 3):
            raise SystemExit("row 2 of R used at a column other than 3 at cycle %d" % g)
    for name, g, old in young_only:
        if old:
            raise SystemExit("%s of the old block at cycle %d" % (name, g))
    for name, g, old in old_only:
        if not old:
            raise SystemExit("%s of the young block at cycle %d" % (name, g))
    for g, old in reads:
        since, (capture, capture_old) = min(((g - c - 1) % period + 1, (c, o)) for c, o in captures)
        if g + period * old - capture - period * capture_old != since:
            raise SystemExit("reciprocal read at cycle %d sees another block's capture" % g)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--period", type=int, default=92)
    parser.add_argument("--write", action="store_true", help="write the program table")
    parser.add_argument("--verbose", action="store_true")
    parser.add_argument("--lane-ready", type=int, default=LANE_READY,
                        help="cycles from a lane issue to its result being readable")
    parser.add_argument("--central-ready", type=int, default=CENTRAL_READY,
                        help="cycles from the last product of a central sum to its result being readable")
    parser.add_argument("--move", metavar="FILE",
                        help="JSON list of [field, index, from cycle, to cycle]: program entries moved before "
                        "the checks, to see them fail")
    args = parser.parse_args()
    # Longer readiness stands for storage that a lane can only read at its
    # visits, such as a column ring; the program table needs the lane's own.
    if args.write and (args.lane_ready != LANE_READY or args.central_ready != CENTRAL_READY):
        raise SystemExit("the program table is written only for the lane's own latencies")
    set_latencies(args.lane_ready, args.central_ready)
    groups = build_groups()
    table, divider_of = schedule(groups, args.period, 2 * args.period - 4)
    end_tree, end_linear, busy = figures(groups, table, args.period)
    print("period %d cycles: entry ready at phase %d (tree) and %d (linear)" % (args.period, end_tree, end_linear))
    print("busy cycles per period: " + ", ".join("%s %d" % (r, busy[r]) for r in sorted(busy)))
    if args.verbose:
        for group in sorted((g for g in groups if g.chosen is g), key=lambda g: g.start):
            print("  %-10s %4d" % (group.name, group.start))
    if end_linear > 2 * args.period - 4:
        raise SystemExit("a block is longer than two periods")
    check_pivot_gap(groups)
    rows = program(groups, divider_of, args.period)
    if args.move:
        if args.write:
            raise SystemExit("a moved program is never written")
        with open(args.move) as moves:
            for field, index, source, target in json.load(moves):
                rows[target][field][index] = rows[source][field][index]
                rows[source][field][index] = None
    check_shared_state(rows, args.period)
    if args.write:
        root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
        write_program(rows, args.period, os.path.join(root, "rtl", "mdet_preproc_program.sv"))


if __name__ == "__main__":
    main()
