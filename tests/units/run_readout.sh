#!/bin/sh
# ============================================================================
# run_readout.sh  Build and run the readout unit testbench
# ============================================================================

# BUILD takes the outputs, RTL another copy of the design (planted faults)
set -e
out="${BUILD:-build}/readout_tb"
rtl="${RTL:-rtl}"
seed="${SEED:-1}"
mkdir -p "$out"

# The RTL code against the model's secded_encode and secded_decode
verilator --cc --exe --build -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module secded_pair \
    -Mdir "$out/secded" -CFLAGS "-I$PWD/model/include -std=c++17" tests/units/secded_pair.v \
    "$rtl/secded_encoder.v" "$rtl/secded_decoder.v" "$PWD/tests/units/secded_check.cpp" \
    "$PWD/model/src/codes.cpp" > "$out/secded_build.log" 2>&1 \
    || { tail -30 "$out/secded_build.log"; exit 1; }

"$out/secded/Vsecded_pair" "$seed"

# Events against the testbench reference
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module readout_tb \
    -Mdir "$out" tests/units/readout_tb.sv "$rtl/readout.v" "$rtl/secded_encoder.v" \
    "$rtl/secded_decoder.v" "$rtl/async_fifo.v" "$rtl/block_ram.v" "$PWD/sim/ecp5/DP16KD.v" \
    > "$out/build.log" 2>&1 \
    || { tail -30 "$out/build.log"; exit 1; }

"$out/Vreadout_tb" +seed="$seed"
