#!/usr/bin/env bash
# Bench runs with 15 product lanes
set -u -o pipefail

work=${1:-build/sim/lanes15}
check=lanes15
source "$(dirname "$0")/rtl_copy.sh"

# Copy the RTL with LANES = 15 in the package
copy_rtl 's/^\(\s*localparam int LANES =\) 9;/\1 15;/'
grep -q "^\s*localparam int LANES = 15;" "$work/rtl/ofe_pkg.sv" || fail "no LANES = 9 line in ofe_pkg.sv to change"
echo "lanes15: ${#sources[@]} RTL files, LANES = 15"

# Build the bench with the kit's SRAM model
echo "lanes15: building the bench"
bench=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['bench']['files']))" \
    "$root/design.json") || fail "cannot read the bench files from design.json"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -DFUNCTIONAL --top-module ofe_tb --Mdir "$work/obj" -o bench --build-jobs 4 \
    --x-initial unique --x-assign unique \
    "$root/sim/sg13g2_slgcp_1.sv" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "${sources[@]}" $(for file in $bench; do echo "$root/$file"; done) \
    >"$work/build.log" 2>&1 || { tail -20 "$work/build.log"; fail "Verilator could not build the bench"; }

# Run every bench test from the project root
period=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['clocks'][0]['period_ns'])" \
    "$root/design.json") || fail "cannot read the clock period from design.json"
mapfile -t runs < <(python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['bench']['plusargs']))" \
    "$root/design.json")
[ ${#runs[@]} -gt 0 ] || fail "no bench runs in design.json"
failed=0
for args in "${runs[@]}"; do
    name=$(echo "$args" | tr -d '+' | tr ' ' ',')
    log="$work/run.$name.log"
    (cd "$root" && timeout 300 "$work/obj/bench" $args +period_ns=$period) >"$log" 2>&1
    status=$?
    last=$(grep -v "^- " "$log" | tail -1)
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" "$log"; then
        echo "lanes15: $name passed"
    else
        echo "lanes15: $name FAILED (exit $status): $last"
        grep -m 5 -i "error\|fail\|mismatch" "$log"
        failed=$((failed + 1))
    fi
done
[ $failed -eq 0 ] || fail "$failed of ${#runs[@]} runs failed"
echo "PASS lanes15 (${#runs[@]} runs)"
