import argparse
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist
from netlist import NetlistError

# Control outputs must be known in every sample after the resets. A data
# output is checked only in samples where its valid is high; wlast belongs
# to the W payload and is read by a slave only with wvalid.
CONTROL = {
    "lro_port": [
        ("mac_tready", None),
        ("mac_clk", None),
        ("up_valid", None),
        ("up_kind", None),
        ("up_last", None),
        ("up_data", "up_valid"),
        ("ring_out_valid", None),
        ("ring_out_data", "ring_out_valid"),
    ],
    "lro_top": [(f"mac{port}_{name}", None) for port in range(8) for name in ("tready", "clk")]
    + [(f"{master}_{name}", None) for master in ("pm0", "pm1", "hm") for name in ("awvalid", "wvalid", "bready")]
    + [(f"{master}_{name}", f"{master}_awvalid") for master in ("pm0", "pm1", "hm")
       for name in ("awaddr", "awlen", "awsize", "awburst", "awid")]
    + [(f"{master}_{name}", f"{master}_wvalid") for master in ("pm0", "pm1", "hm") for name in ("wlast", "wdata", "wstrb")]
    + [("ring_out_valid", None), ("ring_out_data", "ring_out_valid")],
}

CLOCKS = ("port_a_clk", "port_b_clk", "core_clk", "ring_clk")
RESETS = ("port_rst_n", "core_rst_n", "ring_rst_n")


def write_dut(path, module, watched):
    connections = []
    for port in module.port_order:
        width = len(module.bits_of(port))
        if port in CLOCKS or port in ("core_rst_n", "ring_rst_n"):
            connections.append(f".{port}({port})")
        elif port == "port_rst_n":
            connections.append(f".{port}(port_rst_n[{width - 1}:0])")
        elif module.directions[port] == "input":
            connections.append(f".{port}({width}'d0)")
        else:
            connections.append(f".{port}({port})")
    with open(path, "w") as handle:
        handle.write(f"// written by scripts/four_state.py from the {module.name} netlist\n")
        for port in module.port_order:
            if module.directions[port] == "output":
                handle.write(f"wire [{len(module.bits_of(port)) - 1}:0] {port};\n")
        handle.write(f"{module.name} dut (\n    " + ",\n    ".join(connections) + ");\n")
        handle.write("wire [" + str(sum(len(module.bits_of(port)) for port in watched) - 1) + ":0] watch = {"
                     + ", ".join(watched) + "};\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--partition-netlist")
    parser.add_argument("--build", required=True)
    parser.add_argument("--project", default=os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--timeout", type=float, default=900)
    parser.add_argument("--delay", type=float, default=0.05)
    # the power-up minimum of the ring reset, the longest of the resets
    parser.add_argument("--reset-ns", type=float, default=120.0)
    parser.add_argument("--check-ns", type=float, default=200.0)
    parser.add_argument("--force-x", help="an output driven X in the harness, to see the check fail")
    args = parser.parse_args()

    try:
        for path in [args.netlist] + ([args.partition_netlist] if args.partition_netlist else []):
            if not os.path.isfile(path):
                raise NetlistError(f"no netlist {path}")
        if args.level not in CONTROL:
            raise NetlistError(f"no control outputs are listed for {args.level}")
        module = netlist.read_modules(args.netlist).get(args.level)
        if module is None:
            raise NetlistError(f"{args.netlist} has no module {args.level}")
        partition = None
        if args.partition_netlist:
            partition = list(netlist.read_modules(args.partition_netlist).values())[0]
        for port, qualifier in CONTROL[args.level]:
            for name in (port, qualifier):
                if name and module.directions.get(name) != "output":
                    raise NetlistError(f"{args.level} has no output {name}")
        watched = [port for port, _ in CONTROL[args.level]]
        missing = set(port for port in module.port_order if module.directions[port] == "output") - set(watched)
        print(f"{args.level}: not checked: {', '.join(sorted(missing)) or 'none'}")

        folder = args.build
        os.makedirs(folder, exist_ok=True)
        macros = set(netlist.model_pins(netlist.project_models(args.project)))
        if partition:
            macros.add(partition.name)
        simulation = os.path.join(folder, "netlist_sim.v")
        with open(simulation, "w") as handle:
            handle.write("`timescale 1ns/1ps\n")
            for each in [module] + ([partition] if partition else []):
                netlist.write_simulation_copy(each, macros, handle, args.delay)
        include = os.path.join(folder, "four_state_dut.vh")
        write_dut(include, module, watched)
        if args.force_x:
            with open(include, "a") as handle:
                handle.write(f"initial force dut.{args.force_x} = 1'bx;\n")
        harness = os.path.join(args.project, "tb", "netlist", "four_state_tb.sv")
        sources = [harness, simulation] + netlist.project_models(args.project) + netlist.kit_models(args.flow_home)
        binary = os.path.join(folder, "four_state.vvp")
        build = ["iverilog", "-g2012", "-o", binary, "-s", "four_state_tb", "-I", folder,
                 f"-Pfour_state_tb.RESET_NS={args.reset_ns}", f"-Pfour_state_tb.CHECK_NS={args.check_ns}"] + sources
        run = ["vvp", "-n", binary]
        log = os.path.join(folder, "sim.log")
        started = time.time()
        with open(log, "w") as handle:
            for command in (build, run):
                handle.write(" ".join(command) + "\n")
                handle.flush()
                remaining = args.timeout - (time.time() - started)
                try:
                    result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                            timeout=max(remaining, 1))
                except subprocess.TimeoutExpired:
                    raise NetlistError(f"{command[0]} timed out after {args.timeout:.0f} s, see {log}")
                except FileNotFoundError:
                    raise NetlistError(f"{command[0]} is not installed")
                if result.returncode:
                    raise NetlistError(f"{command[0]} exited with {result.returncode}, see {log}")
        seconds = time.time() - started

        fields = {}
        offset = 0
        for port in watched:
            width = len(module.bits_of(port))
            fields[port] = (offset, width)
            offset += width
        released = None
        samples = []
        done = False
        with open(log) as handle:
            for line in handle:
                line = line.strip()
                if line.startswith("R "):
                    released = float(line.split()[1])
                elif line.startswith("W "):
                    _, when, bits = line.split()
                    if len(bits) != offset:
                        raise NetlistError(f"sample at {when} ns has {len(bits)} bits, expected {offset}")
                    samples.append((float(when), bits.lower()))
                elif line == "BENCH DONE":
                    done = True
        if released is None or not done:
            raise NetlistError(f"the simulation did not run to its end, see {log}")
        checked = [sample for sample in samples if sample[0] > released]
        if not checked:
            raise NetlistError("no sample after the resets were released")

        def value(bits, port):
            start, width = fields[port]
            return bits[start:start + width]

        faults = []
        known_from = {}
        for port, qualifier in CONTROL[args.level]:
            for when, bits in samples:
                if re.search("[xz]", value(bits, port)) is None:
                    known_from.setdefault(port, when)
                else:
                    known_from.pop(port, None)
            for when, bits in checked:
                if qualifier and value(bits, qualifier) != "1":
                    continue
                field = value(bits, port)
                if re.search("[xz]", field):
                    unknown = sum(1 for bit in field if bit in "xz")
                    faults.append(f"{port} has {unknown} of {len(field)} bits X or Z at {when:.1f} ns "
                                  f"({when - released:.1f} ns after release)")
                    break
        for port, qualifier in CONTROL[args.level]:
            if port in known_from:
                print(f"  {port}: known from {known_from[port]:.1f} ns")
            else:
                print(f"  {port}: unknown at the end" + (f", checked only while {qualifier} is high" if qualifier else ""))
    except NetlistError as error:
        print(f"FAIL four-state {args.level}: {error}")
        sys.exit(1)
    if faults:
        for fault in faults:
            print(f"  {fault}")
        print(f"FAIL four-state {args.level}: {len(faults)} outputs unknown after reset, {seconds:.0f} s")
        sys.exit(1)
    print(f"PASS four-state {args.level}: {len(watched)} outputs known for {args.check_ns:.0f} ns after "
          f"{args.reset_ns:.0f} ns of reset, {len(checked)} samples, {seconds:.0f} s")


if __name__ == "__main__":
    main()
