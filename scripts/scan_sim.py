import argparse
import hashlib
import os
import random
import re
import signal
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist
from netlist import NetlistError, clean, kit_cell

PASS_THROUGH = re.compile(r"^(BUF|HB|INV)")
LATCH = re.compile(r"^(DLL|DHL)")


class Chain:
    def __init__(self, start):
        self.start = start
        self.end = None
        self.cells = []
        self.flops = 0
        self.inversions = 0
        self.partitions = []

    @property
    def parity(self):
        return (self.flops + self.inversions) % 2


# scan loads reached from a net through buffers and inverters
def next_stage(nets, net, partitions):
    found = []
    pending = [(net, 0)]
    seen = {net}
    while pending:
        net, inversions = pending.pop()
        drivers = nets.drivers.get(net, [])
        if len(drivers) > 1:
            names = ", ".join(f"{clean(name) if name else 'port'}/{pin}" for name, _, pin in drivers)
            raise NetlistError(f"scan net {clean(net)} has {len(drivers)} drivers: {names}")
        for inst, cell, pin in nets.loads.get(net, []):
            master = kit_cell(cell)
            if cell == "port":
                if pin.startswith("scan_out["):
                    found.append(("port", pin, None, inversions))
            elif master.startswith("SDF") and pin == "SI":
                found.append(("flop", inst, "QN", inversions))
            elif LATCH.match(master) and pin == "D":
                found.append(("latch", inst, "Q", inversions))
            elif cell in partitions and pin.startswith("scan_in["):
                found.append(("partition", inst, pin, inversions))
            elif PASS_THROUGH.match(master) and pin == "A":
                output = nets.pins[inst][1].get("Y")
                if output is not None and output not in seen:
                    seen.add(output)
                    pending.append((output, inversions + (master.startswith("INV"))))
    return found


def trace(nets, start, partitions, limit):
    chain = Chain(start)
    net = nets.find(start)
    while True:
        found = next_stage(nets, net, partitions)
        where = chain.cells[-1] if chain.cells else start
        if not found:
            raise NetlistError(f"chain from {start} stops after {clean(where)}: no scan load on its net")
        if len(found) > 1:
            names = ", ".join(clean(item[1]) for item in found[:4])
            raise NetlistError(f"chain from {start} forks after {clean(where)} into {names}")
        kind, name, pin, inversions = found[0]
        chain.inversions += inversions
        if kind == "port":
            chain.end = name
            return chain
        if kind == "partition":
            inner = partitions[nets.pins[name][0]][f"scan_in[{pin[8:-1]}]"]
            chain.cells.extend(f"{clean(name)}/{cell}" for cell in inner.cells)
            chain.flops += inner.flops
            chain.inversions += inner.inversions
            chain.partitions.append(f"{clean(name)}:{inner.start}>{inner.end}")
            net = nets.pins[name][1][inner.end]
        else:
            chain.cells.append(clean(name))
            if kind == "flop":
                chain.flops += 1
            net = nets.pins[name][1].get(pin)
            if net is None:
                raise NetlistError(f"{clean(name)} has no {pin} net")
        if len(chain.cells) > limit:
            raise NetlistError(f"chain from {start} does not end within {limit} cells")


def trace_level(module, pins, partitions):
    nets = netlist.Nets(module, pins)
    limit = len(module.instances) + sum(len(chain.cells) for chains in partitions.values() for chain in chains.values()) * 64
    chains = {}
    for bit in module.port_bits("input"):
        if bit.startswith("scan_in["):
            chains[bit] = trace(nets, bit, partitions, limit)
    if not chains:
        raise NetlistError(f"{module.name} has no scan_in port")
    ends = [chain.end for chain in chains.values()]
    if len(set(ends)) != len(ends):
        raise NetlistError("two chains end at one scan_out")
    scan_flops = {clean(name) for cell, name, _ in module.instances if kit_cell(cell).startswith("SDF")}
    chained = {cell for chain in chains.values() for cell in chain.cells if "/" not in cell}
    missing = scan_flops - chained
    if missing:
        raise NetlistError(f"{len(missing)} scan flops are on no chain, first {sorted(missing)[:3]}")
    return chains


def compare_file(path, chains):
    faults = []
    listed = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            match = re.fullmatch(r"chain (\d+) in (\S+) out (\S+) length (\d+) :(.*)", line.strip())
            if not match:
                raise NetlistError(f"{path}:{number}: unread line {line.strip()[:60]!r}")
            _, start, end, length, cells = match.groups()
            start = clean(start)
            listed[start] = (clean(end), int(length), [clean(cell) for cell in cells.split()])
    for start, chain in chains.items():
        if chain.partitions:
            continue
        if start not in listed:
            faults.append(f"{start} is not in {path}")
            continue
        end, length, cells = listed.pop(start)
        if end != chain.end:
            faults.append(f"{start} ends at {chain.end}, the file says {end}")
        if length != len(chain.cells) or length != len(cells):
            faults.append(f"{start} has {len(chain.cells)} cells, the file says length {length} and lists {len(cells)}")
        for index, (traced, written) in enumerate(zip(chain.cells, cells)):
            if traced != written:
                faults.append(f"{start} cell {index} is {traced}, the file says {written}")
                break
    for start in listed:
        faults.append(f"{path} lists {start}, which the netlist has not as a chain of its own")
    return faults


def write_dut(path, module):
    connections = []
    for port in module.port_order:
        if port in ("scan_clk", "scan_mode", "scan_en", "scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif module.directions[port] == "input":
            width = len(module.bits_of(port))
            connections.append(f".{port}({width}'d0)")
        else:
            connections.append(f".{port}()")
    with open(path, "w") as handle:
        handle.write(f"// written by scripts/scan_sim.py from the {module.name} netlist\n")
        handle.write(f"{module.name} dut (\n    " + ",\n    ".join(connections) + ");\n")


# Compares the samples of scan_out in the log with the shifted patterns.
# partial: a log that stops early (a stopped run) is compared as far as it
# goes; the count of bits compared is returned with the faults.
def check_samples(log, chains, patterns, longest, length, cycles, partial):
    samples = {}
    with open(log) as handle:
        for line in handle:
            match = re.match(r"S (\d+) ([01xzXZ]+)$", line.strip())
            if match:
                samples[int(match.group(1))] = match.group(2).lower()[::-1]
    if not partial and len(samples) != cycles:
        raise NetlistError(f"the simulation gave {len(samples)} of {cycles} samples, see {log}")
    if partial and samples:
        # a stopped run may have cut its last line short
        width = len(samples[min(samples)])
        samples = {cycle: bits for cycle, bits in samples.items() if len(bits) == width}
    available = len(samples)
    if partial and (not available or sorted(samples) != list(range(available))):
        raise NetlistError(f"{log} has no unbroken run of samples from cycle 0")
    faults = []
    compared = 0
    for start, chain in sorted(chains.items(), key=lambda item: int(item[0][8:-1])):
        source = int(start[8:-1])
        sink = int(chain.end[9:-1])
        for cycle in range(longest, min(cycles, available)):
            value = samples[cycle][sink]
            if value in "xz":
                faults.append(f"{chain.end} is {value} in cycle {cycle}, after the first flush")
                break
        for cycle in range(chain.flops, min(chain.flops + length, available)):
            expected = patterns[cycle - chain.flops][source] ^ chain.parity
            compared += 1
            if samples[cycle][sink] != str(expected):
                faults.append(f"{chain.end} shows {samples[cycle][sink]} in cycle {cycle}, expected {expected} "
                              f"(bit {cycle - chain.flops} of {start} after {chain.flops} flops)")
                break
    return faults, (available, compared)


# Runs one command in its own process group, so that a time-out ends the
# command with all its children (make's compiler jobs among them).
def run_bounded(command, handle, seconds, log):
    try:
        process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, start_new_session=True)
    except FileNotFoundError:
        raise NetlistError(f"{command[0]} is not installed")
    try:
        code = process.wait(timeout=max(seconds, 1))
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        raise NetlistError(f"{os.path.basename(command[0])} timed out after {max(seconds, 1):.0f} s, see {log}")
    if code:
        raise NetlistError(f"{os.path.basename(command[0])} exited with {code}, see {log}")


# Verilation and the C++ compile are separate steps. A build whose inputs
# (options and the contents of every source) match the stamp in the object
# folder is reused; a C++ compile that was stopped resumes from the units it
# had compiled, as long as the verilated sources match (verilated.sha256).
# Verilator joins its C++ files into at most --output-groups files, so
# that no one compile unit needs many gigabytes.
def build_verilator(args, sources, folder, width, depth, partition):
    objects = os.path.join(folder, "obj")
    # the partition's netlist is compiled once for its eight instances, not
    # inlined into the top
    control = os.path.join(folder, "scan_sim.vlt")
    with open(control, "w") as handle:
        handle.write("`verilator_config\n")
        if partition:
            handle.write(f'no_inline -module "{partition.name}"\n')
    sources = [control] + sources
    options = ["--main", "--exe", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
               "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-SPECIFYIGN", "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", "scan_shift_tb", f"-GCHAINS={width}", f"-GDEPTH={depth}",
               "--output-groups", str(args.groups), "-o", "scan_bench"]
    compile_options = [f"OPT_FAST={args.cxx_opt}", "OPT_SLOW=-O0", f"OPT_GLOBAL={args.cxx_opt}"]
    # the folder's own paths are left out of the stamp, which lives in the folder
    digest = hashlib.sha256(" ".join(options + compile_options).encode())
    for name in sources:
        with open(name, "rb") as handle:
            digest.update(handle.read())
    digest = digest.hexdigest()
    binary = os.path.join(objects, "scan_bench")
    stamp = os.path.join(objects, "inputs.sha256")
    verilated = os.path.join(objects, "verilated.sha256")
    makefile = os.path.join(objects, "Vscan_shift_tb.mk")
    log = os.path.join(folder, "build.log")

    def matches(path):
        if not os.path.exists(path):
            return False
        with open(path) as handle:
            return handle.read() == digest

    if os.path.exists(binary) and matches(stamp):
        return binary, None
    started = time.time()
    resume = os.path.exists(makefile) and matches(verilated)
    with open(log, "a" if resume else "w") as handle:
        if not resume:
            for path in (stamp, verilated):
                if os.path.exists(path):
                    os.remove(path)
            command = ["verilator", "-j", str(args.threads), "-I" + folder, "--Mdir", objects] + options + sources
            handle.write(" ".join(command) + "\n")
            handle.flush()
            run_bounded(command, handle, args.build_timeout, log)
            if not os.path.exists(makefile):
                raise NetlistError(f"verilation wrote no {makefile}, see {log}")
            with open(verilated, "w") as channel:
                channel.write(digest)
            handle.write(f"verilation took {time.time() - started:.0f} s\n")
        else:
            handle.write("\nresuming the C++ compile of the verilated sources\n")
        compiled = time.time()
        command = ["make", "-C", objects, "-f", os.path.basename(makefile), "-j", str(args.threads)] + compile_options
        handle.write(" ".join(command) + "\n")
        handle.flush()
        run_bounded(command, handle, args.build_timeout - (time.time() - started), log)
        handle.write(f"the C++ compile took {time.time() - compiled:.0f} s\n")
    if not os.path.exists(binary):
        raise NetlistError(f"the C++ compile wrote no {binary}, see {log}")
    with open(stamp, "w") as handle:
        handle.write(digest)
    return binary, time.time() - started


def simulate(args, module, partition, chains, folder):
    longest = max(chain.flops for chain in chains.values())
    width = len(module.bits_of("scan_in"))
    length = longest + 64
    cycles = length + longest + 1
    generator = random.Random(args.seed)
    patterns = [[generator.randrange(2) for _ in range(width)] for _ in range(length)]
    patterns += [[0] * width for _ in range(cycles - length)]
    pattern_file = os.path.join(folder, "patterns.txt")
    with open(pattern_file, "w") as handle:
        for row in patterns:
            handle.write("".join(str(bit) for bit in reversed(row)) + "\n")

    if args.check_log:
        faults, (available, compared) = check_samples(os.path.join(folder, "sim.log"), chains, patterns, longest,
                                                      length, cycles, partial=True)
        return faults, available, compared, cycles

    pins = set()
    if partition:
        pins.add(partition.name)
    # Icarus runs the kit's cell models, whose registers are primitives that
    # change their outputs at once, so every register and latch output is
    # delayed in the simulation copy (netlist.write_simulation_copy). Verilator
    # runs the kit's combinational models with two-state models of its
    # sequential cells (tb/netlist/scan_seq_cells.v) that update through
    # nonblocking assignments, and needs no delay. With the kit's register
    # models (--kit-registers) Verilator needs the delay as well: without it
    # the partition's chains 0 and 1 came out 22 and 10 flops short; with it
    # every register output is a timed process, and the top's verilation
    # passed 9.6 GB before the kernel ended it for want of memory.
    delay = args.delay if args.delay is not None else (0.05 if args.simulator == "icarus" else 0.0)
    simulation = os.path.join(folder, "netlist_sim.v")
    with open(simulation, "w") as handle:
        handle.write("`timescale 1ns/1ps\n")
        for each in [module] + ([partition] if partition else []):
            netlist.write_simulation_copy(each, set(netlist.model_pins(netlist.project_models(args.project))) | pins,
                                          handle, delay)
    write_dut(os.path.join(folder, "scan_dut.vh"), module)
    harness = os.path.join(args.project, "tb", "netlist", "scan_shift_tb.sv")
    kit = netlist.kit_models(args.flow_home)
    if args.simulator == "verilator" and not args.kit_registers:
        sequential = [path for path in kit if "_SEQ_" in os.path.basename(path)]
        if len(sequential) != 1:
            raise NetlistError(f"expected one sequential cell model file among {len(kit)} kit model files")
        kit = [path for path in kit if path not in sequential]
        kit.append(os.path.join(args.project, "tb", "netlist", "scan_seq_cells.v"))
    sources = [harness, simulation] + netlist.project_models(args.project) + kit
    depth = 1 << max(10, (cycles - 1).bit_length())
    log = os.path.join(folder, "sim.log")
    if args.simulator == "icarus":
        started = time.time()
        binary = os.path.join(folder, "scan.vvp")
        build = ["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_tb", "-I", folder,
                 f"-Pscan_shift_tb.CHAINS={width}", f"-Pscan_shift_tb.DEPTH={depth}"] + sources
        run = ["vvp", "-n", binary, f"+patterns={pattern_file}", f"+cycles={cycles}"]
        with open(log, "w") as handle:
            for command in (build, run):
                handle.write(" ".join(command) + "\n")
                handle.flush()
                run_bounded(command, handle, args.timeout - (time.time() - started), log)
    else:
        binary, build_seconds = build_verilator(args, sources, folder, width, depth, partition)
        if build_seconds is None:
            print(f"{module.name}: Verilator build of the same inputs found in {folder}/obj, not rebuilt")
        else:
            print(f"{module.name}: Verilator build {build_seconds:.0f} s, log {folder}/build.log")
        started = time.time()
        run = [binary, f"+patterns={pattern_file}", f"+cycles={cycles}",
               "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"]
        with open(log, "w") as handle:
            handle.write(" ".join(run) + "\n")
            handle.flush()
            run_bounded(run, handle, args.timeout, log)
    seconds = time.time() - started
    with open(log) as handle:
        if not any(line.strip() == "BENCH DONE" for line in handle):
            raise NetlistError(f"the bench did not print BENCH DONE, see {log}")

    faults, _ = check_samples(log, chains, patterns, longest, length, cycles, partial=False)
    return faults, seconds, cycles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--partition-netlist")
    parser.add_argument("--chains")
    parser.add_argument("--partition-chains")
    parser.add_argument("--build", required=True)
    parser.add_argument("--simulator", choices=("icarus", "verilator"), default="icarus")
    parser.add_argument("--project", default=os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--timeout", type=float, default=1800)
    # build jobs for Verilator (verilation and the C++ compile); the model itself
    # runs in one thread
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--build-timeout", type=float, default=14400)
    parser.add_argument("--groups", type=int, default=64, help="C++ compile units of the Verilator build")
    parser.add_argument("--cxx-opt", default="-O1", help="C++ optimization of the Verilator build")
    # register and latch output delay in ns; 0.05 in Icarus and none in
    # Verilator when not given
    parser.add_argument("--delay", type=float)
    # Verilator with the kit's own sequential cell models
    parser.add_argument("--kit-registers", action="store_true")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--trace-only", action="store_true")
    # Compare the log of an earlier run in the build folder as far as it
    # goes, without simulating: a stopped run's partial result, never a pass.
    parser.add_argument("--check-log", action="store_true")
    args = parser.parse_args()

    print(f"{args.level}: netlist {args.netlist}" + (f", partitions from {args.partition_netlist}" if args.partition_netlist else ""))
    try:
        for path in [args.netlist] + ([args.partition_netlist] if args.partition_netlist else []):
            if not os.path.isfile(path):
                raise NetlistError(f"no netlist {path}")
        module = netlist.read_modules(args.netlist).get(args.level)
        if module is None:
            raise NetlistError(f"{args.netlist} has no module {args.level}")
        partition = None
        partitions = {}
        if args.partition_netlist:
            partition_modules = netlist.read_modules(args.partition_netlist)
            partition = list(partition_modules.values())[0]
            pins = netlist.all_pins(args.flow_home, args.project, [partition])
            partitions[partition.name] = trace_level(partition, pins, {})
            print(f"{partition.name}: " + ", ".join(f"{c.start} {c.flops}" for c in partitions[partition.name].values()))
            if args.partition_chains and os.path.isfile(args.partition_chains):
                faults = compare_file(args.partition_chains, partitions[partition.name])
                if faults:
                    for fault in faults[:20]:
                        print(f"  {fault}")
                    raise NetlistError(f"{len(faults)} differences from {args.partition_chains}")
                print(f"{partition.name}: compared with {args.partition_chains}")
        pins = netlist.all_pins(args.flow_home, args.project, [partition] if partition else [])
        chains = trace_level(module, pins, partitions)
        for start, chain in sorted(chains.items(), key=lambda item: int(item[0][8:-1])):
            latches = len(chain.cells) - chain.flops
            print(f"{args.level} {start} -> {chain.end}: {chain.flops} flops, {latches} latches, "
                  f"{chain.inversions} inverters, {'inverting' if chain.parity else 'not inverting'}"
                  + (f", through {' '.join(chain.partitions)}" if chain.partitions else ""))
        faults = []
        if args.chains and os.path.isfile(args.chains):
            faults += compare_file(args.chains, chains)
            print(f"{args.level}: compared with {args.chains}")
        else:
            print(f"{args.level}: no chain file {args.chains or 'given'}, traced chains only")
        if faults:
            for fault in faults[:20]:
                print(f"  {fault}")
            raise NetlistError(f"{len(faults)} differences from {args.chains}")
        if args.trace_only:
            print(f"TRACED scan-sim {args.level}: {len(chains)} chains, not simulated")
            return
        os.makedirs(args.build, exist_ok=True)
        if args.check_log:
            faults, available, compared, cycles = simulate(args, module, partition, chains, args.build)
            for fault in faults[:40]:
                print(f"  {fault}")
            verdict = "FAIL" if faults else "INCOMPLETE"
            print(f"{verdict} scan-sim {args.level}: {len(faults)} chains wrong in the first {available} of "
                  f"{cycles} shifts of the log, {compared} pattern bits compared over {len(chains)} chains")
            sys.exit(1)
        faults, seconds, cycles = simulate(args, module, partition, chains, args.build)
    except NetlistError as error:
        print(f"FAIL scan-sim {args.level}: {error}")
        sys.exit(1)
    if faults:
        for fault in faults[:40]:
            print(f"  {fault}")
        print(f"FAIL scan-sim {args.level}: {len(faults)} chains wrong, {cycles} shifts in {seconds:.0f} s")
        sys.exit(1)
    print(f"PASS scan-sim {args.level}: {len(chains)} chains, longest {max(c.flops for c in chains.values())} flops, "
          f"{cycles} shifts with {args.simulator} in {seconds:.1f} s")


if __name__ == "__main__":
    main()
