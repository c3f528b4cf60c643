#!/bin/sh
# Equivalence of the payload staging writer (rtl/top/stage_wr.v) against its
# version at an earlier commit, by Yosys's equivalence passes: the registers
# match by name, so equiv_simple and equiv_induct prove every register's
# next state and every output equal. The SRAM is a black box.
#
#   scripts/stage_wr_equiv.sh [COMMIT]        COMMIT defaults to 299da1c
#   scripts/stage_wr_equiv.sh --bad [COMMIT]  the same with one sum of the
#                                             current file changed, which
#                                             must fail
#
# Exit status 0 only when Yosys reports every equivalence proven; a missing
# tool, a missing commit or an unproven cell fails.
set -eu
bad=0
if [ "${1:-}" = "--bad" ]; then bad=1; shift; fi
commit=${1:-299da1c}
root=$(git rev-parse --show-toplevel)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
command -v yosys >/dev/null || { echo "FAIL: no yosys"; exit 1; }
git -C "$root" show "$commit:rtl/top/stage_wr.v" > "$work/gold.v"
cp "$root/rtl/top/stage_wr.v" "$work/gate.v"
if [ $bad -eq 1 ]; then
    sed -i "s/payload_used + 8'd1/payload_used + 8'd2/" "$work/gate.v"
    grep -q "payload_used + 8'd2" "$work/gate.v" || { echo "FAIL: the bad input was not made"; exit 1; }
fi
cat > "$work/equiv.ys" <<YS
read_verilog $work/gold.v
rename stage_wr gold
read_verilog $work/gate.v
rename stage_wr gate
read_verilog -lib $root/rtl/mem/sram_256x256.v
proc
opt_clean
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 1
equiv_induct
equiv_status -assert
YS
if yosys -q -l "$work/equiv.log" -s "$work/equiv.ys" >/dev/null 2>&1 && grep -q "Equivalence successfully proven" "$work/equiv.log"; then
    echo "PASS: rtl/top/stage_wr.v is equivalent to its version at $commit"
    exit 0
fi
grep -E "unproven|ERROR" "$work/equiv.log" | head -5
echo "FAIL: rtl/top/stage_wr.v is not proven equivalent to its version at $commit"
exit 1
