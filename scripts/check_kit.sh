#!/bin/sh
# Kit and netlist macro check
set -u

# Take the kit folder and, optionally, a netlist
kit_dir=${1:?usage: check_kit.sh KIT_DIR [NETLIST]}
netlist=${2:-}
failures=0

fail() {
    echo "check_kit: FAIL: $*"
    failures=$((failures + 1))
}

# Require the kit copy
if [ ! -f "$kit_dir/config.mk" ] || [ ! -f "$kit_dir/lef/fakeregfile_64x64.lef" ]; then
    echo "check_kit: FAIL: no kit copy with fakeregfile_64x64 at $kit_dir"
    exit 1
fi
echo "check_kit: kit $kit_dir"

# Look for files of the withdrawn macro
found=$(find "$kit_dir" -iname '*fakeregfile_128x64*')
[ -z "$found" ] || fail "withdrawn macro files in the kit: $found"

# Look for its LEF macro, Liberty cell and Verilog module under any file name
for pattern in 'MACRO[[:space:]]+fakeregfile_128x64' 'cell[[:space:]]*\([[:space:]]*"?fakeregfile_128x64' 'module[[:space:]]+fakeregfile_128x64'; do
    hits=$(grep -rlE "$pattern" "$kit_dir/lef" "$kit_dir/lib" "$kit_dir/verilog" 2>/dev/null)
    [ -z "$hits" ] || fail "fakeregfile_128x64 defined in $hits"
done

# Look for any two-port memory of 128 words of 64 bits in the Liberty views
for lib in "$kit_dir"/lib/NLDM/*.lib; do
    words=$(sed -n 's/.*address_width[[:space:]]*:[[:space:]]*\([0-9]*\).*/\1/p' "$lib" | head -1)
    width=$(sed -n 's/.*word_width[[:space:]]*:[[:space:]]*\([0-9]*\).*/\1/p' "$lib" | head -1)
    clocks=$(grep -cE 'pin[[:space:]]*\([[:space:]]*[rw]clk[[:space:]]*\)' "$lib")
    if [ "$words" = 7 ] && [ "$width" = 64 ] && [ "$clocks" -ge 2 ]; then
        fail "two-port 128x64 memory in $lib"
    fi
done
echo "check_kit: kit views checked"

# Check that the netlist instantiates only the 64x64 register file besides standard cells
if [ -n "$netlist" ]; then
    if [ ! -s "$netlist" ]; then
        echo "check_kit: FAIL: netlist $netlist is missing or empty"
        exit 1
    fi
    masters=$(grep -oE '^[[:space:]]*[A-Za-z_][A-Za-z0-9_$]*[[:space:]]+[\\A-Za-z_]' "$netlist" \
        | awk '{print $1}' | sort -u \
        | grep -vE '_ASAP7_75t_(L|SL|R|SRAM)$' \
        | grep -vxE 'module|input|output|inout|wire|assign|endmodule|reg|supply0|supply1')
    for master in $masters; do
        [ "$master" = fakeregfile_64x64 ] || fail "netlist instantiates $master"
    done
    count=$(grep -cE '^[[:space:]]*fakeregfile_64x64[[:space:]]' "$netlist")
    [ "$count" -gt 0 ] || fail "netlist instantiates no fakeregfile_64x64"
    echo "check_kit: netlist $netlist has $count fakeregfile_64x64"
fi

if [ "$failures" -ne 0 ]; then
    echo "check_kit: $failures failure(s)"
    exit 1
fi
echo "check_kit: pass"
