{
  "top": "ncs",
  "files": [
    "rtl/ncs_reset_sync.v",
    "rtl/ncs_clock_gate.v",
    "rtl/ncs_window_ram.v",
    "rtl/ncs_buffer_ram.v",
    "rtl/ncs_fifo.v",
    "rtl/ncs_skid_buffer.v",
    "rtl/ncs_drop_decoder.v",
    "rtl/ncs_ingest.v",
    "rtl/ncs_lane.v",
    "rtl/ncs_compactor.v",
    "rtl/ncs_bool_rle.v",
    "rtl/ncs_int_rle.v",
    "rtl/ncs_side_writer.v",
    "rtl/ncs_side_buffer.v",
    "rtl/ncs_data_buffer.v",
    "rtl/ncs_packer.v",
    "rtl/ncs_regs.v",
    "rtl/ncs.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "axil_clk", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "axil_rst_n", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "ncs_tb",
    "files": ["tb/ncs_tb.sv"],
    "inc": [],
    "data": ["tb/vectors"],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=dense_nulls",
      "+test=core_reset",
      "+test=control_reset",
      "+test=resets",
      "+test=registers",
      "+test=malformed",
      "+test=rle",
      "+test=slow_output"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ncs_model.py",
  "macros": ["fakeram7_64x256", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc", "constraints/shift.sdc"]},
  "goal": {"figure": "bench_beats_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
