# Spare cell check

import argparse
import os
import re
import sys

import numpy
import odb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
from m7_rules import CannotCheck, item, misses, read_settings  # noqa: E402

SPARE_SETTINGS = ("SPARE_CLUSTER", "SPARE_TIE", "SPARE_MAX_DISTANCE", "SPARE_SHARE")
LVT = "_ASAP7_75t_L"
SPARE_NAME = re.compile(r"spare_(\d{2,})_([A-Za-z0-9]+)_(\d+)")
TIE_OUTPUT = "L"
LEGAL = ("PLACED", "FIRM", "LOCKED")
NOT_LOGIC = ("BLOCK", "CORE_SPACER", "CORE_WELLTAP")
# logic cells measured per pass, so that the distance matrix stays near 10 MB
CHUNK = 8192


class Plan:
    def __init__(self, path):
        settings = read_settings(path)
        missing = [name for name in SPARE_SETTINGS if name not in settings]
        if missing:
            raise CannotCheck(f"{path} lacks {', '.join(missing)}")
        self.kinds = {}
        for field in settings["SPARE_CLUSTER"].split():
            match = re.fullmatch(r"([A-Za-z0-9]+):([1-9]\d*)", field)
            if not match or match.group(1) in self.kinds:
                raise CannotCheck(f"SPARE_CLUSTER entry {field} is not a new KIND:COUNT")
            self.kinds[match.group(1)] = int(match.group(2))
        self.tie = settings["SPARE_TIE"]
        if not self.kinds or not re.fullmatch(r"[A-Za-z0-9]+", self.tie) or self.tie in self.kinds:
            raise CannotCheck(f"SPARE_CLUSTER {settings['SPARE_CLUSTER']!r} and SPARE_TIE {self.tie!r} "
                              "do not give a cluster")
        try:
            self.distance = float(settings["SPARE_MAX_DISTANCE"])
            self.share = float(settings["SPARE_SHARE"])
        except ValueError as error:
            raise CannotCheck(f"spare setting is not a number: {error}")

        # member names within a cluster, and the master each must have
        self.members = {f"{kind}_{index}": kind + LVT for kind, count in self.kinds.items() for index in range(count)}
        self.members[f"{self.tie}_0"] = self.tie + LVT


def read_block(path):
    if not os.path.isfile(path):
        raise CannotCheck(f"no database at {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise CannotCheck(f"{path} holds no design")
    return chip.getBlock()


def is_spare(inst):
    return inst.getName().startswith("spare_")


def centre(inst, dbu):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu


def find_clusters(block):
    """Spare instances by cluster number, as {number: {member: inst}}, and the spare_* names that fit no cluster."""
    clusters = {}
    strays = []
    for inst in block.getInsts():
        if not is_spare(inst):
            continue
        match = SPARE_NAME.fullmatch(inst.getName())
        if match:
            clusters.setdefault(match.group(1), {})[f"{match.group(2)}_{match.group(3)}"] = inst
        else:
            strays.append(inst.getName())
    return clusters, strays


def cluster_centres(block, clusters):
    dbu = block.getDbUnitsPerMicron()
    centres = {}
    for number, members in clusters.items():
        points = [centre(inst, dbu) for inst in members.values()]
        centres[number] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    return centres


def apply_case(block, path):
    """Edits that the case file names, made to the database in memory only."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CannotCheck(f"cannot read case: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        if fields[0] == "drop-region" and len(fields) == 5:
            # remove the clusters whose centre lies in the rectangle, given in die coordinates (um)
            x0, y0, x1, y1 = (float(field) for field in fields[1:])
            clusters, _ = find_clusters(block)
            centres = cluster_centres(block, clusters)
            dropped = sorted(cluster for cluster, (x, y) in centres.items() if x0 <= x <= x1 and y0 <= y <= y1)
            # clear dont_touch first, because odb refuses to destroy or disconnect a marked object
            cells = 0
            for cluster in dropped:
                net = block.findNet(f"spare_{cluster}_tie")
                if net is not None:
                    net.setDoNotTouch(False)
                for inst in clusters[cluster].values():
                    inst.setDoNotTouch(False)
                    odb.dbInst_destroy(inst)
                    cells += 1
                if net is not None:
                    odb.dbNet_destroy(net)
            if not dropped:
                raise CannotCheck(f"{path}:{number}: no cluster centre in ({x0}, {y0}) to ({x1}, {y1})")
            print(f"case {path}:{number}: removed {len(dropped)} of {len(clusters)} clusters ({cells} cells), "
                  f"numbers {' '.join(dropped)}", flush=True)
        elif fields[0] == "reclock-nearest" and len(fields) == 1:
            # Move the clock of every spare flop in use to the nearest leaf net of another clock root.
            # With none in use, a free one is first made a clone of the nearest register.
            moved = reclock_nearest(block)
            for text in moved:
                print(f"case {path}:{number}: {text}", flush=True)
        else:
            raise CannotCheck(f"{path}:{number}: unknown edit {line.strip()}")


def driver(net):
    for iterm in net.getITerms():
        if iterm.getIoType() in ("OUTPUT", "INOUT"):
            return iterm
    return None


def clock_root(net, roots):
    """Clock gate or port at the root of a clock net, through buffers, inverters and delay cells."""
    name = net.getName()
    if name not in roots:
        source = driver(net)
        if source is not None:
            inst = source.getInst()
            if re.match(r"(BUF|INV|HB)", inst.getMaster().getName()):
                upstream = inst.findITerm("A").getNet()
                if upstream is None:
                    raise CannotCheck(f"clock buffer {inst.getName()} has no input net")
                roots[name] = clock_root(upstream, roots)
            else:
                roots[name] = inst.getName()
        elif net.getBTerms():
            roots[name] = net.getBTerms()[0].getName()
        else:
            raise CannotCheck(f"clock net {name} has no driver")
    return roots[name]


def is_register(inst):
    return re.match(r"(SDF|DFF)", inst.getMaster().getName()) is not None


def used_flops(block):
    flops = []
    for inst in block.getInsts():
        if is_spare(inst) and is_register(inst):
            clock = inst.findITerm("CLK").getNet()
            if clock is not None and not clock.getName().endswith("_tie"):
                flops.append(inst)
    return flops


def register_leaves(block, roots):
    """Nets that clock registers other than spares, with the registers' centres."""
    dbu = block.getDbUnitsPerMicron()
    leaves = {}
    for inst in block.getInsts():
        if is_spare(inst) or not is_register(inst):
            continue
        net = inst.findITerm("CLK").getNet()
        if net is not None:
            leaves.setdefault(net.getName(), (net, []))[1].append(centre(inst, dbu))
    return leaves


def clone_nearest(block):
    """Use a free spare flop as a clone of the nearest register, as a fix would."""
    dbu = block.getDbUnitsPerMicron()
    flop = None
    for inst in block.getInsts():
        if is_spare(inst) and is_register(inst) and flop is None:
            flop = inst
    if flop is None:
        raise CannotCheck("no spare flop in the block")
    x, y = centre(flop, dbu)
    register = min((inst for inst in block.getInsts() if is_register(inst) and not is_spare(inst)
                    and all(inst.findITerm(pin) is not None and inst.findITerm(pin).getNet() is not None
                            for pin in ("D", "CLK", "SE", "QN"))),
                   key=lambda inst: abs(centre(inst, dbu)[0] - x) + abs(centre(inst, dbu)[1] - y))
    # odb refuses to edit a marked object, so the marks are lifted for the edit and set again
    pins = (("D", "D"), ("CLK", "CLK"), ("SE", "SE"), ("SI", "QN"))
    marked = [net for net in [flop.findITerm(pin).getNet() for pin, _ in pins]
              + [register.findITerm(source).getNet() for _, source in pins] if net.isDoNotTouch()]
    for net in marked:
        net.setDoNotTouch(False)
    flop.setDoNotTouch(False)
    for pin, source in pins:
        iterm = flop.findITerm(pin)
        iterm.disconnect()
        iterm.connect(register.findITerm(source).getNet())
    flop.findITerm("QN").connect(odb.dbNet_create(block, f"{flop.getName()}_case_qn"))
    flop.setDoNotTouch(True)
    for net in marked:
        net.setDoNotTouch(True)
    return f"connected {flop.getName()} as a clone of {register.getName()}"


def reclock_nearest(block):
    roots = {}
    leaves = register_leaves(block, roots)
    dbu = block.getDbUnitsPerMicron()
    moved = []
    if not used_flops(block):
        moved.append(clone_nearest(block))
    for flop in used_flops(block):
        pin = flop.findITerm("CLK")
        root = clock_root(pin.getNet(), roots)
        x, y = centre(flop, dbu)
        best = None
        for net, points in leaves.values():
            if clock_root(net, roots) == root:
                continue
            reach = min(abs(px - x) + abs(py - y) for px, py in points)
            if best is None or reach < best[1]:
                best = (net, reach)
        if best is None:
            raise CannotCheck("no leaf net of another clock root")
        marked = [net for net in (pin.getNet(), best[0]) if net.isDoNotTouch()]
        for net in marked:
            net.setDoNotTouch(False)
        flop.setDoNotTouch(False)
        old = pin.getNet().getName()
        pin.disconnect()
        pin.connect(best[0])
        flop.setDoNotTouch(True)
        for net in marked:
            net.setDoNotTouch(True)
        moved.append(f"moved {flop.getName()}/CLK from {old} ({root}) to {best[0].getName()} "
                     f"({clock_root(best[0], roots)}), {best[1]:.1f} um away")
    return moved


def check_flop_clocks(block):
    """A spare flop in use clones a register and takes a leaf of that register's clock gate."""
    roots = {}
    leaves = register_leaves(block, roots)
    flops = used_flops(block)
    problems = []
    for flop in flops:
        name = flop.getName()
        clock = flop.findITerm("CLK").getNet()
        root = clock_root(clock, roots)
        if clock.getName() not in leaves:
            problems.append(f"{name}/CLK on {clock.getName()}, which clocks no register")

        # registers whose D net the flop's D reaches through spare buffers
        nets = []
        net = flop.findITerm("D").getNet()
        while net is not None and net not in nets:
            nets.append(net)
            source = driver(net)
            if source is None or not is_spare(source.getInst()) or \
                    not source.getInst().getMaster().getName().startswith("BUF"):
                break
            net = source.getInst().findITerm("A").getNet()
        cloned = [iterm.getInst() for net in nets for iterm in net.getITerms()
                  if iterm.getMTerm().getName() == "D" and not is_spare(iterm.getInst())
                  and is_register(iterm.getInst())]
        if not cloned:
            problems.append(f"{name} clones no register, so the registers it joins are unknown")
        for register in cloned:
            register_root = clock_root(register.findITerm("CLK").getNet(), roots)
            if register_root != root:
                problems.append(f"{name}/CLK under {root}, the register it clones {register.getName()} "
                                f"under {register_root}")

        # scan enable from scan_en, scan input from a chain flop
        enable_root = clock_root(flop.findITerm("SE").getNet(), roots)
        if enable_root != "scan_en":
            problems.append(f"{name}/SE from {enable_root}, not scan_en")
        chain = driver(flop.findITerm("SI").getNet())
        if chain is None or not is_register(chain.getInst()):
            problems.append(f"{name}/SI not driven by a chain flop")
        print(f"spare flop {name}: clock {clock.getName()} under {root}, clones "
              f"{' '.join(register.getName() for register in cloned) or 'nothing'}", flush=True)
    item("spare flop clocks", not problems,
         f"{len(flops)} spare flops in use, each on a leaf of its cloned register's clock root and joined "
         "to a scan chain" + (f", problems {problems[:5]}" if problems else ""))


def check_clusters(plan, clusters, strays):
    # cells of each kind over the block
    totals = {}
    for members in clusters.values():
        for member in members:
            kind = member.rsplit("_", 1)[0]
            totals[kind] = totals.get(kind, 0) + 1
    print("spare cells by kind", flush=True)
    print(f"  {'kind':<12} {'per cluster':>11} {'in block':>9}", flush=True)
    for kind, count in list(plan.kinds.items()) + [(plan.tie, 1)]:
        print(f"  {kind:<12} {count:>11} {totals.get(kind, 0):>9}", flush=True)
    for kind in sorted(set(totals) - set(plan.kinds) - {plan.tie}):
        print(f"  {kind:<12} {0:>11} {totals[kind]:>9}", flush=True)
    print(f"  {'clusters':<12} {'':>11} {len(clusters):>9}", flush=True)

    # members and masters of each cluster
    problems = [f"no instance matches spare_*_{kind}_*" for kind in list(plan.kinds) + [plan.tie]
                if not totals.get(kind)]
    if not clusters and not strays:
        problems = ["no instance matches spare_*"]
    problems += [f"{name} fits no cluster name" for name in sorted(strays)]
    incomplete = set()
    for cluster, members in sorted(clusters.items()):
        wrong = [f"spare_{cluster}_{member} missing" for member in sorted(set(plan.members) - set(members))]
        for member, inst in sorted(members.items()):
            master = inst.getMaster().getName()
            if member not in plan.members:
                wrong.append(f"spare_{cluster}_{member} ({master}) not in the cluster plan")
            elif master != plan.members[member]:
                wrong.append(f"spare_{cluster}_{member} is {master}, not {plan.members[member]}")
        if wrong:
            incomplete.add(cluster)
            problems += wrong
    item("spare clusters complete", clusters and not problems,
         f"{len(clusters) - len(incomplete)} of {len(clusters)} clusters hold exactly their {len(plan.members)} "
         "planned cells" + (f", problems {problems[:5]}" if problems else "")
         + (f" and {len(problems) - 5} more" if len(problems) > 5 else ""))


def check_ties(plan, block, clusters):
    tied = inputs = 0
    open_outputs = outputs = 0
    wrong_inputs = []
    used_outputs = []
    used = []
    net_problems = []
    bad_nets = set()
    for cluster, members in sorted(clusters.items()):
        tie_name = f"spare_{cluster}_tie"
        net = block.findNet(tie_name)
        tie = members.get(f"{plan.tie}_0")
        names = {inst.getName() for inst in members.values()}

        # tie net driven by the cluster's own tie cell alone
        problems = []
        if net is None:
            problems.append(f"{tie_name} missing")
        else:
            drivers = [f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms()
                       if iterm.getIoType() in ("OUTPUT", "INOUT")]
            if drivers != [f"spare_{cluster}_{plan.tie}_0/{TIE_OUTPUT}"]:
                problems.append(f"{tie_name} driven by {drivers or 'nothing'}")
            if net.getBTerms():
                problems.append(f"{tie_name} reaches port {net.getBTerms()[0].getName()}")
            strangers = [iterm.getInst().getName() for iterm in net.getITerms()
                         if iterm.getInst().getName() not in names]
            if strangers:
                problems.append(f"{tie_name} reaches cells outside its cluster {strangers[:3]}")
        if problems:
            bad_nets.add(cluster)
            net_problems += problems

        # A free spare has every input on the tie net and its output open. A spare that a metal-only
        # change used has no input there and drives a net; anything between is a broken edit.
        for inst in members.values():
            if inst is tie:
                continue
            pins = [iterm for iterm in inst.getITerms() if iterm.getSigType() not in ("POWER", "GROUND")]
            ins = [iterm for iterm in pins if iterm.getIoType() == "INPUT"]
            outs = [iterm for iterm in pins if iterm.getIoType() != "INPUT"]
            on_tie = [iterm for iterm in ins if iterm.getNet() is not None and iterm.getNet().getName() == tie_name]
            driving = [iterm for iterm in outs if iterm.getNet() is not None]
            if ins and not on_tie and outs and len(driving) == len(outs):
                used.append(inst.getName())
                continue
            for iterm in ins:
                inputs += 1
                connected = iterm.getNet()
                if iterm in on_tie:
                    tied += 1
                else:
                    pin = f"{inst.getName()}/{iterm.getMTerm().getName()}"
                    wrong_inputs.append(f"{pin} on {connected.getName() if connected else 'no net'}")
            for iterm in outs:
                outputs += 1
                if iterm.getNet() is None:
                    open_outputs += 1
                else:
                    pin = f"{inst.getName()}/{iterm.getMTerm().getName()}"
                    used_outputs.append(f"{pin} on {iterm.getNet().getName()}")

    print(f"spares in use: {len(used)}" + (f" ({' '.join(sorted(used))})" if used else ""), flush=True)
    item("spare inputs tied", inputs and not wrong_inputs,
         f"{tied} of {inputs} input pins of the free spares on their own cluster's tie net"
         + (f", wrong {sorted(wrong_inputs)[:5]}" if wrong_inputs else ""))
    item("spare tie nets", clusters and not net_problems,
         f"{len(clusters) - len(bad_nets)} of {len(clusters)} tie nets driven by their own {plan.tie} "
         f"pin {TIE_OUTPUT} alone and reaching only their cluster"
         + (f", problems {net_problems[:5]}" if net_problems else ""))
    item("spare outputs open", outputs and not used_outputs,
         f"{open_outputs} of {outputs} output pins of the free spares unconnected"
         + (f", connected {sorted(used_outputs)[:5]}" if used_outputs else ""))
    return set(used)


def check_placement(block, clusters):
    insts = [inst for members in clusters.values() for inst in members.values()]
    loose = [f"{inst.getName()} {inst.getPlacementStatus()}" for inst in insts
             if inst.getPlacementStatus() not in LEGAL]
    item("spares placed", insts and not loose, f"{len(insts) - len(loose)} of {len(insts)} spare and tie cells "
         f"{'/'.join(LEGAL)}" + (f", not placed {loose[:5]}" if loose else ""))

    # dont_touch on the cells and on the tie nets
    free = [inst.getName() for inst in insts if not inst.isDoNotTouch()]
    nets = [block.findNet(f"spare_{cluster}_tie") for cluster in clusters]
    nets = [net for net in nets if net is not None]
    free_nets = [net.getName() for net in nets if not net.isDoNotTouch()]
    item("spares dont_touch", insts and not free and not free_nets,
         f"{len(insts) - len(free)} of {len(insts)} cells and {len(nets) - len(free_nets)} of {len(nets)} tie nets "
         "marked" + (f", unmarked {(free + free_nets)[:5]}" if free or free_nets else ""))


def logic_cells(block):
    dbu = block.getDbUnitsPerMicron()
    names = []
    points = []
    for inst in block.getInsts():
        if inst.isPlaced() and inst.getMaster().getType() not in NOT_LOGIC and not is_spare(inst):
            names.append(inst.getName())
            points.append(centre(inst, dbu))
    if not names:
        raise CannotCheck("no placed logic cell, so the database is not a placed one")
    return names, numpy.array(points)


def check_share(plan, clusters, logic, used):
    spares = [member for members in clusters.values() for name, member in members.items()
              if name.rsplit("_", 1)[0] in plan.kinds]
    free = sum(1 for member in spares if member.getName() not in used)
    share = free / logic
    item("spare share", share >= plan.share,
         f"{free} free spares (ties aside, {len(spares) - free} in use apart) over {logic} logic cells, "
         f"{share:.2%}, at least {plan.share:.2%}")


def check_distance(plan, block, clusters, names, points):
    if not clusters:
        item("spare distance", False, f"no cluster, so none of {len(names)} logic cells is within "
             f"{plan.distance} um of one")
        return
    numbers = sorted(clusters)
    centres = cluster_centres(block, clusters)
    sites = numpy.array([centres[number] for number in numbers])
    nearest = numpy.empty(len(points))
    which = numpy.empty(len(points), dtype=int)
    for start in range(0, len(points), CHUNK):
        part = points[start:start + CHUNK]
        squares = ((part[:, None, :] - sites[None, :, :]) ** 2).sum(axis=2)
        which[start:start + CHUNK] = squares.argmin(axis=1)
        nearest[start:start + CHUNK] = numpy.sqrt(squares.min(axis=1))
    worst = int(nearest.argmax())
    over = int((nearest > plan.distance).sum())
    x, y = points[worst]
    item("spare distance", over == 0,
         f"largest {nearest[worst]:.2f} um from {names[worst]} at ({x:.2f}, {y:.2f}) to cluster "
         f"{numbers[which[worst]]}, 99th percentile {numpy.percentile(nearest, 99):.2f} um, "
         f"{over} of {len(names)} logic cells beyond {plan.distance} um")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", default=os.path.join(ROOT, "build/flow/metal/results/6_metal.odb"), help="signed-off database")
    parser.add_argument("--settings", required=True, help="flow settings")
    parser.add_argument("--case", help="case file of edits made in memory before the check")
    args = parser.parse_args()
    try:
        plan = Plan(args.settings)
        print(f"cluster plan: {' '.join(f'{kind}:{count}' for kind, count in plan.kinds.items())} "
              f"and {plan.tie}, {len(plan.members)} cells", flush=True)
        print(f"database {args.odb}", flush=True)
        block = read_block(args.odb)
        if args.case:
            apply_case(block, args.case)
        clusters, strays = find_clusters(block)
        print(f"found {sum(len(members) for members in clusters.values()) + len(strays)} spare_* instances "
              f"in {len(clusters)} clusters", flush=True)
        check_clusters(plan, clusters, strays)
        used = check_ties(plan, block, clusters)
        check_placement(block, clusters)
        check_flop_clocks(block)
        names, points = logic_cells(block)
        check_share(plan, clusters, len(names), used)
        check_distance(plan, block, clusters, names, points)
    except CannotCheck as error:
        print(f"FAIL cannot check: {error}", flush=True)
        sys.exit(2)
    except Exception as error:  # a crash must never read as a pass or a miss
        print(f"FAIL cannot check: {type(error).__name__}: {error}", flush=True)
        sys.exit(2)
    if misses:
        print(f"FAIL {len(misses)} misses: {', '.join(misses)}", flush=True)
        sys.exit(1)
    print("PASS spare cells", flush=True)


main()
