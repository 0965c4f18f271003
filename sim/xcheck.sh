#!/usr/bin/env bash
# Four-state reset check of the RTL in Icarus
set -u -o pipefail

work=${1:-build/sim/xcheck}
check=xcheck
source "$(dirname "$0")/rtl_copy.sh"

# Copy the RTL, leaving out concurrent assertions, which Icarus cannot parse
copy_rtl 's|^\(\s*\)\(assert property\)|\1// \2|'
removed=$(cd "$root" && cat $files | grep -c "assert property")
echo "xcheck: ${#sources[@]} RTL files, $removed concurrent assertions left out"

# Compile with the kit's clock gate and SRAM models
echo "xcheck: compiling"
iverilog -g2012 -DFUNCTIONAL -o "$work/xcheck.vvp" -s ofe_xcheck_tb \
    "$root/sim/ofe_xcheck_tb.sv" "${sources[@]}" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    >"$work/compile.log" 2>&1
status=$?
grep -v "ifnone with an edge-sensitive path" "$work/compile.log"
[ $status -eq 0 ] || fail "Icarus could not compile the RTL"

# Simulate
echo "xcheck: simulating"
vvp -n "$work/xcheck.vvp" 2>&1 | tee "$work/xcheck.log"
grep -q "^PASS xcheck" "$work/xcheck.log" || fail "no PASS line from the simulation"
