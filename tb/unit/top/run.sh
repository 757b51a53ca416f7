#!/bin/sh
# smoke test of the top with a stand-in bank, from the repository root
# usage: tb/unit/top/run.sh [verilator|poppy]
set -e
simulator=${1:-verilator}
out=build/top_rtl/smoke_$simulator
mkdir -p "$out"
sources="rtl/tywyn_pkg.sv tb/models/icg_cell.sv rtl/clock_gate.sv rtl/sync_cell.sv
  rtl/rr_matrix_arbiter.sv rtl/core_port.sv rtl/req_xbar.sv rtl/rsp_xbar.sv
  rtl/register_slice.sv rtl/merge_slice.sv rtl/fill_evict_merge.sv
  rtl/reg_file.sv rtl/ahb_regs.sv rtl/reset_sync.sv rtl/tywyn_l1.sv
  tb/unit/top/bank_stub.sv tb/unit/top/tb_top.sv"
if [ "$simulator" = poppy ]; then
  # four states, so unknown control outputs after reset are seen
  timeout 300 poppy sim --timescale 1ps/1ps --top tb_top --threads 3 --build-threads 3 $sources > "$out/run.log" 2>&1 || true
else
  verilator --binary --timing -j 3 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_top -Mdir "$out" -o tb_top $sources > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }
  timeout 120 "$out/tb_top" > "$out/run.log" 2>&1 || true
fi
grep -E "^(ok|ERROR|BENCH)" "$out/run.log"
grep -q "^BENCH PASS" "$out/run.log"
