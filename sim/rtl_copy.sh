# RTL copy for the simulations, sourced with check and work set

root=$(cd "$(dirname "$0")/.." && pwd)
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$work"
work=$(cd "$work" && pwd)

fail() {
    echo "$check: $1"
    echo "FAIL $check"
    exit 1
}

# Copy each file that design.json lists through a sed script into $work/rtl
copy_rtl() {
    local file
    mkdir -p "$work/rtl"
    rm -f "$work"/rtl/*.sv
    files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$root/design.json") \
        || fail "cannot read the file list from design.json"
    sources=()
    for file in $files; do
        sed -e "$1" "$root/$file" >"$work/rtl/$(basename "$file")" || fail "cannot copy $file"
        sources+=("$work/rtl/$(basename "$file")")
    done
}
