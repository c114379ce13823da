"""No asynchronous reset on registers that drive SRAM inputs or that cfg_clk samples (openroad -python)."""

import argparse
import sys
from collections import deque
from pathlib import Path

import odb

SYS_RESET_DRIVER = "u_clk.u_sys_rst.u_bypass"
CFG_CLOCK_ROOT = "u_clk.u_cfg_mux."
CLOCK_ROOTS = (
    ("u_clk.u_sys_ctrl.", "sys"),
    ("u_clk.u_line_ctrl.", "line"),
    (CFG_CLOCK_ROOT, "cfg"),
)
PORT_CLOCKS = {"sys_clk": "sys", "line_clk": "line", "scan_clk": "scan"}
ASYNC_PINS = ("RESET_B", "SET_B")
SYNCHRONIZER_STAGES = (".u_stage1", ".u_stage2")


class Unparsed(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def register_name(inst):
    name = plain(inst.getName())
    return name.split("$")[0]


def is_macro(inst):
    return inst.getMaster().isBlock()


def is_clock_gate(inst):
    return any(mterm.getName() == "GCLK" for mterm in inst.getMaster().getMTerms())


def is_tie(inst):
    return inst.getMaster().getName().startswith("sg13g2_tie")


def is_register(inst):
    master = inst.getMaster()
    if is_macro(inst) or is_clock_gate(inst):
        return False
    name = master.getName()
    kit_sequential = name.startswith(("sg13g2_dfrbp", "sg13g2_sdfrbp", "sg13g2_sdfbbp", "sg13g2_dlh", "sg13g2_dll"))
    return master.isSequential() or kit_sequential


def is_follower(inst):
    return inst.getMaster().getName().startswith(("sg13g2_buf", "sg13g2_inv", "sg13g2_dlygate"))


def signal_inputs(inst):
    return [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]


def pin(inst, name):
    for iterm in inst.getITerms():
        if iterm.getMTerm().getName() == name:
            return iterm
    return None


def driver(net):
    """The output pin or input port that drives a net, or None."""
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    drivers += [bterm for bterm in net.getBTerms() if bterm.getIoType() in ("INPUT", "INOUT")]
    if len(drivers) > 1:
        raise Unparsed(f"net {plain(net.getName())} has {len(drivers)} drivers")
    return drivers[0] if drivers else None


def constant(net):
    """1 or 0 when a tie cell drives the net through buffers and inverters, else None."""
    inverted = False
    while net is not None:
        source = driver(net)
        if source is None or isinstance(source, odb.dbBTerm):
            return None
        inst = source.getInst()
        if is_tie(inst):
            value = 1 if inst.getMaster().getName().startswith("sg13g2_tiehi") else 0
            return value ^ inverted
        if not is_follower(inst):
            return None
        if "inv" in inst.getMaster().getName():
            inverted = not inverted
        net = signal_inputs(inst)[0].getNet()
    return None


def reset_source(net):
    """The first driver behind buffers, for the report."""
    while True:
        source = driver(net)
        if source is None:
            return plain(net.getName())
        if isinstance(source, odb.dbBTerm):
            return f"port {source.getName()}"
        inst = source.getInst()
        if not is_follower(inst) or "inv" in inst.getMaster().getName():
            return f"{plain(net.getName())} from {plain(inst.getName())}"
        net = signal_inputs(inst)[0].getNet()


def async_resets(inst):
    """(pin, net) of every asynchronous set or reset that is not held inactive by a constant."""
    found = []
    for name in ASYNC_PINS:
        iterm = pin(inst, name)
        if iterm is None:
            continue
        net = iterm.getNet()
        if net is None:
            raise Unparsed(f"{plain(inst.getName())} {name} is unconnected")
        if constant(net) != 1:
            found.append((name, net))
    return found


def clock_of(inst):
    """Domain, branch net and the clock gates passed on the way to the clk_ctrl root."""
    iterm = pin(inst, "CLK")
    if iterm is None:
        iterm = pin(inst, "GATE")
    if iterm is None or iterm.getNet() is None:
        raise Unparsed(f"{plain(inst.getName())} has no connected clock pin")
    net = iterm.getNet()
    gates = []
    for _ in range(1000):
        source = driver(net)
        if source is None:
            raise Unparsed(f"clock of {plain(inst.getName())} stops at undriven net {plain(net.getName())}")
        if isinstance(source, odb.dbBTerm):
            if source.getName() in PORT_CLOCKS:
                return PORT_CLOCKS[source.getName()], source.getName(), gates
            raise Unparsed(f"clock of {plain(inst.getName())} comes from port {source.getName()}")
        cell = source.getInst()
        name = plain(cell.getName())
        for prefix, domain in CLOCK_ROOTS:
            if name.startswith(prefix):
                return domain, plain(net.getName()), gates
        if is_clock_gate(cell):
            gates.append(cell)
            net = pin(cell, "CLK").getNet()
        elif is_follower(cell):
            net = signal_inputs(cell)[0].getNet()
        else:
            raise Unparsed(f"clock of {plain(inst.getName())} passes {name} ({cell.getMaster().getName()})")
    raise Unparsed(f"clock of {plain(inst.getName())} loops")


def fan_in(starts):
    """Registers, macros and ports behind each (net, label) start, through combinational cells.

    Returns {instance or port name: (object, first label that reached it)}."""
    reached = {}
    seen = set()
    queue = deque()
    for net, label in starts:
        if net is not None and net.getId() not in seen:
            seen.add(net.getId())
            queue.append((net, label))

    while queue:
        net, label = queue.popleft()
        source = driver(net)
        if source is None:
            if constant(net) is None:
                raise Unparsed(f"undriven net {plain(net.getName())} behind {label}")
            continue
        if isinstance(source, odb.dbBTerm):
            reached.setdefault(f"port {source.getName()}", (source, label))
            continue
        inst = source.getInst()
        if is_tie(inst):
            continue
        if is_register(inst) or is_macro(inst):
            reached.setdefault(inst.getName(), (inst, label))
            continue
        if is_clock_gate(inst):
            raise Unparsed(f"clock gate {plain(inst.getName())} drives data behind {label}")
        for iterm in signal_inputs(inst):
            next_net = iterm.getNet()
            if next_net is not None and next_net.getId() not in seen:
                seen.add(next_net.getId())
                queue.append((next_net, label))
    return reached


def sram_pins(block):
    pins = []
    srams = 0
    for inst in block.getInsts():
        if not inst.getMaster().getName().startswith("RM_IHPSG13_"):
            continue
        srams += 1
        for iterm in signal_inputs(inst):
            name = iterm.getMTerm().getName()
            if name.endswith(("_CLK", "_DLY")) or "_BIST_" in name:
                continue
            if iterm.getNet() is None:
                raise Unparsed(f"{plain(inst.getName())} {name} is unconnected")
            pins.append((iterm.getNet(), f"{plain(inst.getName())}/{name}"))
    return srams, pins


def find_register(block, name):
    wanted = plain(name)
    matches = [inst for inst in block.getInsts()
               if is_register(inst) and wanted in (plain(inst.getName()), register_name(inst))]
    if len(matches) != 1:
        raise Unparsed(f"--inject {name} matches {len(matches)} registers")
    return matches[0]


def inject(block, name):
    """Move the register's RESET_B to the asynchronous sys reset, in memory only."""
    register = find_register(block, name)
    reset = pin(register, "RESET_B")
    gate = block.findInst(SYS_RESET_DRIVER)
    if reset is None or gate is None:
        raise Unparsed(f"cannot inject into {name}: no RESET_B pin or no {SYS_RESET_DRIVER}")
    sys_reset = [iterm for iterm in gate.getITerms() if iterm.isOutputSignal()][0].getNet()
    reset.disconnect()
    reset.connect(sys_reset)
    print(f"injected: {plain(register.getName())} RESET_B on {plain(sys_reset.getName())}")
    return register


def check(block, injected):
    violations = []
    notes = []

    # SRAM input cones
    srams, pins = sram_pins(block)
    if srams == 0:
        raise Unparsed("no SRAM macro in the database")
    sram_cone = fan_in(pins)
    for key, (source, label) in sorted(sram_cone.items()):
        if isinstance(source, odb.dbBTerm):
            notes.append(f"note: {key} reaches {label}")
            continue
        if is_macro(source):
            notes.append(f"note: macro {plain(key)} reaches {label}")
            continue
        domain, branch, _ = clock_of(source)
        name = plain(source.getName())
        problems = [f"{reset_pin} on {reset_source(net)}" for reset_pin, net in async_resets(source)]
        if name.endswith(SYNCHRONIZER_STAGES):
            problems.insert(0, "synchronizer stage")
        if problems:
            violations.append(f"SRAM  {name} ({branch}) {', '.join(problems)}, reaches {label}")
    if injected is not None and injected.getName() not in sram_cone:
        raise Unparsed(f"{plain(injected.getName())} is not in an SRAM input cone")

    # sys registers that cfg_clk samples
    starts = []
    cfg_registers = 0
    for inst in block.getInsts():
        if not is_register(inst):
            continue
        domain, _, gates = clock_of(inst)
        if domain != "cfg":
            continue
        cfg_registers += 1
        name = plain(inst.getName())
        starts.append((pin(inst, "D").getNet(), name))

        # The latch of a clock gate samples its enable on the same cfg_clk edge.
        for gate in gates:
            starts.append((pin(gate, "GATE").getNet(), f"{name} via {plain(gate.getName())}"))
    if cfg_registers == 0:
        raise Unparsed(f"no register clocked from {CFG_CLOCK_ROOT.rstrip('.')}")
    cfg_cone = fan_in(starts)
    sampled = 0
    for key, (source, label) in sorted(cfg_cone.items()):
        if isinstance(source, odb.dbBTerm) or is_macro(source):
            continue
        domain, branch, _ = clock_of(source)
        if domain != "sys":
            continue
        sampled += 1
        problems = [f"{reset_pin} on {reset_source(net)}" for reset_pin, net in async_resets(source)]
        if problems:
            violations.append(f"CFG   {plain(key)} ({branch}) {', '.join(problems)}, sampled by {label}")

    print(f"{srams} SRAMs, {len(pins)} input pins, {len(sram_cone)} sources in their cones")
    print(f"{cfg_registers} cfg_clk registers sample {sampled} sys registers")
    return violations, notes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb", type=Path)
    parser.add_argument("--inject", metavar="NAME",
                        help="register in an SRAM cone whose RESET_B is moved to the sys reset first")
    args = parser.parse_args()

    if not args.odb.exists():
        print(f"SRAM_RESETS NOT RUN: {args.odb} does not exist")
        return 2
    db = odb.dbDatabase.create()
    odb.read_db(db, str(args.odb))
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        print(f"SRAM_RESETS NOT RUN: {args.odb} holds no design")
        return 2
    block = chip.getBlock()
    print(f"Database: {args.odb}")

    try:
        injected = inject(block, args.inject) if args.inject else None
        violations, notes = check(block, injected)
    except Unparsed as error:
        print(f"SRAM_RESETS NOT RUN: {error}")
        return 2

    for line in notes + violations:
        print(line)

    # A fault that was put in and not found means the trace is broken, not a pass or a fail.
    if injected is not None and not any(plain(injected.getName()) in line for line in violations):
        print(f"SRAM_RESETS NOT RUN: injected register {plain(injected.getName())} was not flagged")
        return 2
    if violations:
        print(f"SRAM_RESETS FAIL {len(violations)} violations")
        return 1
    print("SRAM_RESETS PASS")
    return 0


if __name__ == "__main__":
    # A crash must not look like status 1, which the -bad target takes as the expected failure.
    try:
        status = main()
    except Exception as error:
        print(f"SRAM_RESETS NOT RUN: {type(error).__name__}: {error}")
        status = 2
    sys.exit(status)
