#!/bin/bash
# Every tool CI needs, with the version it was written against
status=0
for tool in yosys nextpnr-ecp5 ecppack verilator iverilog vvp sby yices-smt2 python3 make g++; do
    if ! command -v "$tool" > /dev/null; then
        echo "missing: $tool"
        status=1
    fi
done
[ -f /usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json ] || { echo "missing: Trellis database"; status=1; }
yosys -V && nextpnr-ecp5 --version 2>&1 | head -1 && verilator --version && sby --version
exit $status
