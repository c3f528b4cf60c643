import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

from lro_case import SEG_GAPS, START, Case, write_case
from lro_model import FLUSH, MAIN, PORTS
from make_cases import REG_CTRL, REG_STATUS, begin, configure, finish

NAME = "rate_switch_traffic"
SEGMENTS = 200


# The rate_switch run's traffic ends after about five of its ten switches, so
# this case sends enough segments on every port to outlast all ten, and the
# host starts switching only once every port is sending.
def rate_switch_traffic():
    case = Case(NAME, 31, 300)
    configure(case)
    case.flag_set(MAIN, START)
    stop = case.flag()
    sending = [case.flag() for _ in range(PORTS)]
    rng = case.random
    for port in range(PORTS):
        begin(case, port)
        flow = 40 + port
        start = 0
        case.open_flow(port, port, flow)
        position = start
        for index in range(SEGMENTS):
            if index == 10:
                case.flag_set(port, sending[port])
            size = rng.choice((16, 100, 458, 700, 1200))
            case.seg(port, flow, position, size, hdr=rng.choice((0, 20, 54)), flags=SEG_GAPS)
            position += size
            if position - start > 20000:
                case.command(port, port, FLUSH, flow)
                start = position
            case.wait(port, rng.randrange(30, 120))
        case.idle(port)
        case.command(port, port, FLUSH, flow)
        case.idle(port)
        case.flag_wait(port, stop)
        case.op(port, "clk_check", 0)
        finish(case, port)
    for port in range(PORTS):
        case.flag_wait(MAIN, sending[port])
    for turn in range(10):
        for port in range(PORTS):
            case.wr(MAIN, port + 1, REG_CTRL, (turn + 1) % 2)
    case.flag_set(MAIN, stop)
    for port in range(PORTS):
        case.rd(MAIN, port + 1, REG_STATUS)
    return case


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    case = rate_switch_traffic()
    expected = case.run_model()
    path = os.path.join(arguments.out, NAME + ".hex")
    write_case(case, expected, path, "tb/netlist/rate_switch_case.py")
    print(f"{NAME}: {sum(len(r) for r in expected.records)} records, "
          f"{sum(len(r) for r in expected.ranges)} writes, {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
