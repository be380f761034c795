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

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module readout_tb \
    -Mdir "$out" tests/units/readout_tb.sv "$rtl/readout.v" "$rtl/secded_encoder.v" \
    "$rtl/secded_decoder.v" "$rtl/async_fifo.v" > "$out/build.log" 2>&1 \
    || { tail -30 "$out/build.log"; exit 1; }

"$out/Vreadout_tb" +seed="$seed"
