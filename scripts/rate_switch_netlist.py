import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import time

PROJECT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
SHORTEST_PS = 444
SWITCHES = 10
PORTS = 8

KIT_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]

NET = r"(\\\S+ |[A-Za-z_][\w$]*(?:\[\d+\])?)"


class CheckError(Exception):
    pass


def instance(text, name):
    pattern = r"^ (\w+) " + re.escape(name) + r"(?:\$\w+)? +\((.*?)\);"
    match = re.search(pattern, text, re.MULTILINE | re.DOTALL)
    if not match:
        raise CheckError(f"instance {name} not found in the netlist")
    return match


def pin_net(match, pin):
    found = re.search(r"\." + pin + r"\(\s*" + NET + r"\s*\)", match.group(2))
    if not found:
        raise CheckError(f"pin {pin} of {match.group(0).split()[1]} is not connected")
    return found.group(1).strip()


def port_netlist(flow_build, build):
    final = os.path.join(flow_build, "lro_port", "6_final.v")
    if os.path.exists(final):
        return final, "final netlist 6_final.v"
    placed = os.path.join(flow_build, "lro_port", "3_place.odb")
    if not os.path.exists(placed):
        raise CheckError(f"neither {final} nor {placed} exists")
    written = os.path.join(build, "lro_port_place.v")
    if not os.path.exists(written) or os.path.getmtime(written) < os.path.getmtime(placed):
        script = os.path.join(build, "write_place.tcl")
        with open(script, "w") as channel:
            channel.write(f"read_db {placed}\nwrite_verilog {written}.new\n")
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit",
                                 script], capture_output=True, text=True)
        if result.returncode != 0 or not os.path.exists(written + ".new"):
            raise CheckError("openroad write_verilog failed:\n" + result.stdout + result.stderr)
        os.replace(written + ".new", written)
    return written, "placed database 3_place.odb written with write_verilog"


# The cells have no delay, and a register behind a clock gate sees its clock
# edge in the same time step as the registers that feed it, so it would take
# their new values. Every register, latch and register file output is
# therefore delayed by 50 ps in the simulation copy.
def delay_registers(text):
    statement = re.compile(r"^ ((?:DFF|SDF|DLL|DHL)\w+|fakeregfile_64x64) (\\\S+ |\S+) +\((.*?)\);",
                           re.MULTILINE | re.DOTALL)
    declarations = []
    pieces = []
    position = 0
    for match in statement.finditer(text):
        body = match.group(3)
        for pin in ("QN", "Q", "rdata_out"):
            found = re.search(r"\.(" + pin + r")\(\s*(\{.*?\}|" + NET + r")\s*\)", body,
                              re.DOTALL)
            if not found:
                continue
            raw = f"register_raw_{len(declarations)}"
            width = "[63:0] " if pin == "rdata_out" else ""
            declarations.append(f" wire {width}{raw};\n"
                                f" assign #0.05 {found.group(2).strip()} = {raw};\n")
            body = body[:found.start()] + f".{pin}({raw})" + body[found.end():]
        pieces += [text[position:match.start(3)], body]
        position = match.end(3)
    pieces.append(text[position:])
    text = "".join(pieces)
    end = text.rindex("endmodule")
    return text[:end] + "".join(declarations) + text[end:], len(declarations)


def prepare_netlist(source, build, bad):
    with open(source) as channel:
        text = channel.read()
    if not re.search(r"^module lro_port\b", text, re.MULTILINE):
        raise CheckError(f"{source} holds no module lro_port")

    # the kit has cell models of the RVT cells only, and the other thresholds share their function
    text = re.sub(r"_ASAP7_75t_(?:L|SL)\b", "_ASAP7_75t_R", text)
    text = re.sub(r"^module lro_port\b", "module lro_port_gates", text, flags=re.MULTILINE)
    cells = len(re.findall(r"^ \w+_ASAP7_75t_R ", text, re.MULTILINE))
    taps = len(re.findall(r"^ (?:TAPCELL|FILLER\w*|DECAP\w*)_ASAP7_75t_R ", text, re.MULTILINE))

    text, delayed = delay_registers(text)

    mux_out = pin_net(instance(text, r"\u_clk_sel.u_port_mux.u_cell"), "Y")
    clk_port = pin_net(instance(text, r"\u_clk_sel.u_port_scan.u_out.u_cell"), "Y")

    # bad input: both gate enables taken straight from the ring-domain select
    if bad:
        select = pin_net(instance(text, r"\u_clk_sel.u_a_select_sync.first"), "D")
        for gate, net in ((r"\u_clk_sel.u_a_gate.u_cell", "bad_select_n"),
                          (r"\u_clk_sel.u_b_gate.u_cell", select)):
            match = instance(text, gate)
            body = re.sub(r"\.B\(\s*" + NET + r"\s*\)", ".B(" + net + " )", match.group(2))
            text = text[:match.start(2)] + body + text[match.end(2):]
        end = text.rindex("endmodule")
        text = (text[:end] + " wire bad_select_n;\n INVx1_ASAP7_75t_R bad_select_inv (.A(" + select
                + " ),\n    .Y(bad_select_n));\n" + text[end:])

    prepared = os.path.join(build, "lro_port_netlist.v")
    with open(prepared, "w") as channel:
        channel.write(text)
    return prepared, cells - taps, delayed, mux_out, clk_port


# one monitor in every partition, netlist or RTL
def write_bind(build, mux_out, clk_port):
    bind = os.path.join(build, "monitor_bind.sv")
    with open(bind, "w") as channel:
        for module, mux, root in (("lro_port_gates", mux_out, clk_port),
                                  ("lro_port", "u_clk_sel.port_mux_out", "clk_port")):
            channel.write(f"bind {module} port_clock_monitor rate_switch_monitor (\n"
                          f"  .mux_out({mux} ),\n"
                          f"  .clk_port({root} ),\n"
                          "  .port_a_clk(port_a_clk),\n"
                          "  .port_b_clk(port_b_clk),\n"
                          "  .mac_tvalid(mac_tvalid),\n"
                          "  .mac_tready(mac_tready),\n"
                          "  .mac_tlast(mac_tlast)\n"
                          ");\n\n")
    return bind


# the top's RTL with the chosen partitions taken from the netlist
def write_top(build, ports):
    with open(os.path.join(PROJECT, "rtl", "top", "lro_top.v")) as channel:
        text = channel.read()
    for port in ports:
        text, count = re.subn(r"^lro_port u_port" + str(port) + r" \(",
                              f"lro_port_gates u_port{port} (", text, flags=re.MULTILINE)
        if count != 1:
            raise CheckError(f"instance u_port{port} not found in lro_top")
    top = os.path.join(build, "lro_top.v")
    with open(top, "w") as channel:
        channel.write(text)
    return top


# bad input on RTL partitions: the same edit in a copy of clk_sel
def write_bad_clk_sel(build):
    with open(os.path.join(PROJECT, "rtl", "port", "clk_sel.v")) as channel:
        text = channel.read()
    text, first = re.subn(r"\.b\(en_a\)", ".b(~select)", text)
    text, second = re.subn(r"\.b\(en_b\)", ".b(select)", text)
    if first != 1 or second != 1:
        raise CheckError("the gate enables were not found in clk_sel")
    bad = os.path.join(build, "clk_sel.v")
    with open(bad, "w") as channel:
        channel.write(text)
    return bad


def file_list(design, netlist, top, bind, clk_sel=None):
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7",
                       "verilog", "stdcell")
    files = [os.path.join(kit, name) for name in KIT_MODELS]
    files += sorted(os.path.join(PROJECT, "models", name)
                    for name in os.listdir(os.path.join(PROJECT, "models")) if name.endswith(".v"))
    files += [os.path.join(PROJECT, name) for name in design["files"]
              if name != "rtl/top/lro_top.v" and not (clk_sel and name == "rtl/port/clk_sel.v")]
    files += [clk_sel] if clk_sel else []
    files += [top] + ([netlist] if netlist else [])
    files += [os.path.join(PROJECT, name) for name in design["bench"]["files"]]
    files.append(os.path.join(PROJECT, "tb", "netlist", "port_clock_monitor.sv"))
    files.append(bind)
    for name in files:
        if not os.path.exists(name):
            raise CheckError(f"missing file {name}")
    return files


# Verilator joins its C++ files into as many units as build jobs by default; with
# eight partition netlists one unit took over 16.5 GB to compile, so the files are
# joined into more, smaller units (--groups). Verilation (over an hour with eight
# partition netlists) and the C++ compile are separate steps: a compile that was
# stopped resumes from the units already compiled, as long as the verilated
# sources match the inputs (verilated.sha256).
def build_bench(files, design, objects, threads, jobs, groups):
    options = ["--main", "--exe", "--timing", "--timescale", design["bench"]["timescale"],
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
               "-Wno-TIMESCALEMOD", "-Wno-SPECIFYIGN", "--x-initial", "unique", "--x-assign",
               "unique", "--threads", str(threads), "--output-groups", str(groups),
               "--top-module", design["bench"]["top"], "--Mdir", objects, "-o", "bench"]
    digest = hashlib.sha256(" ".join(options).encode())
    for name in files:
        with open(name, "rb") as channel:
            digest.update(channel.read())
    digest = digest.hexdigest()
    stamp = os.path.join(objects, "inputs.sha256")
    verilated = os.path.join(objects, "verilated.sha256")
    makefile = os.path.join(objects, "V" + design["bench"]["top"] + ".mk")
    binary = os.path.join(objects, "bench")

    def matches(path):
        if not os.path.exists(path):
            return False
        with open(path) as channel:
            return channel.read() == digest

    if os.path.exists(binary) and matches(stamp):
        return 0.0
    started = time.time()
    resume = os.path.exists(makefile) and matches(verilated)
    with open(objects + ".build.log", "a" if resume else "w") as log:
        if not resume:
            if os.path.exists(verilated):
                os.remove(verilated)
            result = subprocess.run(["verilator", "-j", str(jobs)] + options + files, cwd=PROJECT,
                                    stdout=log, stderr=subprocess.STDOUT)
            if result.returncode != 0 or not os.path.exists(makefile):
                raise CheckError(f"verilation failed, see {objects}.build.log")
            with open(verilated, "w") as channel:
                channel.write(digest)
        else:
            log.write("\nresuming the C++ compile of the verilated sources\n")
            log.flush()
        result = subprocess.run(["make", "-C", objects, "-f", os.path.basename(makefile),
                                 "-j", str(jobs)], stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(binary):
        raise CheckError(f"the C++ compile failed, see {objects}.build.log")
    with open(stamp, "w") as channel:
        channel.write(digest)
    return time.time() - started


# The case is generated by the reference model into the build folder, and the
# bench runs there, since it reads tests/cases/NAME.hex from where it runs.
def write_case(work):
    generator = os.path.join(PROJECT, "tb", "netlist", "rate_switch_case.py")
    result = subprocess.run([sys.executable, generator, "--out",
                             os.path.join(work, "tests", "cases")],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError("the case generator failed:\n" + result.stdout + result.stderr)
    return "rate_switch_traffic"


def run_bench(design, objects, work, case, log_path, extra, timeout):
    runs = [entry for entry in design["bench"]["plusargs"] if "+case=rate_switch" in entry.split()]
    if len(runs) != 1:
        raise CheckError("design.json lists no single +case=rate_switch run")
    period = design["clocks"][0]["period_ns"]
    plusargs = [f"+case={case}" if word == "+case=rate_switch" else word
                for word in runs[0].split()]
    plusargs += extra + [f"+period_ns={period}"]
    command = [os.path.join(objects, "bench")] + plusargs
    started = time.time()
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        try:
            result = subprocess.run(command, cwd=work, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"the run took longer than {timeout} s, see {log_path}")
    return result.returncode, time.time() - started, " ".join(plusargs)


def judge(log_path):
    with open(log_path) as channel:
        lines = channel.read().splitlines()
    faults = []
    ports = {}
    for line in lines:
        if "BENCH FAIL" in line or "RATE SWITCH FAIL" in line or "%Error" in line:
            faults.append(line.strip())
        match = re.match(r"RATE SWITCH port (\d+) (.*)", line)
        if match:
            words = match.group(2).split()
            ports[int(match.group(1))] = dict(zip(words[0::2], (int(word) for word in words[1::2])))
    if not any(line.strip() == "BENCH PASS" for line in lines):
        faults.append("the bench printed no BENCH PASS")
    for port in range(PORTS):
        if port not in ports:
            faults.append(f"port {port}: no monitor summary")
            continue
        figures = ports[port]
        if figures["switches"] < SWITCHES:
            faults.append(f"port {port}: {figures['switches']} switches, {SWITCHES} needed")
        if figures["with_traffic"] < SWITCHES:
            faults.append(f"port {port}: {figures['with_traffic']} switches under traffic, "
                          f"{SWITCHES} needed")
        for key in ("shortest_high_ps", "shortest_low_ps", "shortest_clk_port_ps"):
            if figures[key] < SHORTEST_PS:
                faults.append(f"port {port}: {key} {figures[key]}")
    return faults, ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow-build", default=os.path.join(PROJECT, "build", "flow"))
    parser.add_argument("--build", default=os.path.join(PROJECT, "build", "h_rate"))
    parser.add_argument("--bad", action="store_true",
                        help="gate enables wired to the select; passes only if the monitor fails")
    parser.add_argument("--rtl", action="store_true",
                        help="the same run and monitor on the partition RTL, for reference")
    parser.add_argument("--ports", default="0,1,2,3,4,5,6,7",
                        help="partitions taken from the netlist, the others from RTL")
    parser.add_argument("--threads", type=int, default=4, help="simulation threads")
    parser.add_argument("--jobs", type=int, default=4, help="build jobs")
    parser.add_argument("--groups", type=int, default=64, help="C++ compile units")
    parser.add_argument("--timeout", type=int, default=7200)
    parser.add_argument("plusargs", nargs="*", help="more plusargs for the run, such as +seed=2")
    arguments = parser.parse_args()
    variant = ("rtl_" if arguments.rtl else "") + ("bad" if arguments.bad else "netlist")
    build = os.path.abspath(os.path.join(arguments.build, variant))
    os.makedirs(build, exist_ok=True)

    try:
        with open(os.path.join(PROJECT, "design.json")) as channel:
            design = json.load(channel)
        ports_from_netlist = [] if arguments.rtl else sorted(
            {int(port) for port in arguments.ports.split(",")})
        if any(port not in range(PORTS) for port in ports_from_netlist):
            raise CheckError(f"--ports {arguments.ports} names no partition")
        netlist = None
        mux_out = clk_port = "none"
        if ports_from_netlist:
            source, origin = port_netlist(os.path.abspath(arguments.flow_build), build)
            netlist, cells, delayed, mux_out, clk_port = prepare_netlist(source, build,
                                                                         arguments.bad)
            print(f"lro_port netlist: {source} ({origin}), {cells} cells, {delayed} register "
                  f"outputs delayed by 50 ps")
            print(f"monitored nets: {mux_out} (port mux output) and {clk_port} (scan mux output)")
        print(f"partitions from the netlist: {ports_from_netlist or 'none'}, "
              "the others and lro_top from RTL")
        top = write_top(build, ports_from_netlist)
        bind = write_bind(build, mux_out, clk_port)
        clk_sel = write_bad_clk_sel(build) if arguments.bad and arguments.rtl else None
        files = file_list(design, netlist, top, bind, clk_sel)
        objects = os.path.join(build, "obj")
        seconds = build_bench(files, design, objects, arguments.threads, arguments.jobs,
                              arguments.groups)
        if seconds:
            print(f"verilator build: {seconds:.0f} s")
        work = os.path.join(build, "work")
        case = write_case(work)
        log_path = os.path.join(build, case + ".log")
        code, seconds, plusargs = run_bench(design, objects, work, case, log_path,
                                            arguments.plusargs, arguments.timeout)
        print(f"run {plusargs}: {seconds:.0f} s, log {log_path}")
        faults, ports = judge(log_path)
        if code != 0:
            faults.append(f"the simulation exited with code {code}")
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"RATE SWITCH NETLIST FAIL: {error}")
        return 1

    print("port  switches  with traffic  within segment  beats  shortest high  shortest low  "
          "shortest clk_port  longest stop")
    for port in sorted(ports):
        figures = ports[port]
        print(f"{port:4d}  {figures['switches']:8d}  {figures['with_traffic']:12d}  "
              f"{figures['within_segment']:14d}  {figures['beats']:5d}  "
              f"{figures['shortest_high_ps']:10d} ps  {figures['shortest_low_ps']:9d} ps  "
              f"{figures['shortest_clk_port_ps']:14d} ps  {figures['longest_stop_ps']:9d} ps")
    for fault in faults:
        print(f"  {fault}")
    if arguments.bad:
        # the bench prints only its first failure, so the monitor's summary decides
        caught = [port for port, figures in ports.items()
                  if (arguments.rtl or port in ports_from_netlist)
                  and min(figures["shortest_high_ps"], figures["shortest_low_ps"],
                          figures["shortest_clk_port_ps"]) < SHORTEST_PS]
        if not caught:
            print("RATE SWITCH NETLIST FAIL: the pulse monitor missed the bad netlist")
            return 1
        print(f"RATE SWITCH NETLIST BAD INPUT CAUGHT on port {caught[0]}")
        return 0
    if faults:
        print("RATE SWITCH NETLIST FAIL")
        return 1
    print("RATE SWITCH NETLIST PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
