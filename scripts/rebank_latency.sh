#!/usr/bin/env bash
# read latency of the rebanked data and side buffers, by simulation
set -eu -o pipefail
cd "$(dirname "$0")/.."
mkdir -p build/own
iverilog -g2012 -o build/own/buffer_latency.vvp \
    tb/ncs_buffer_latency_tb.sv tb/macros/fakeregfile_64x64.v \
    rtl/ncs_buffer_ram.v rtl/ncs_data_buffer.v rtl/ncs_side_buffer.v
vvp -n build/own/buffer_latency.vvp | tee build/own/buffer_latency.log
grep -q "^PASS rebanked" build/own/buffer_latency.log
