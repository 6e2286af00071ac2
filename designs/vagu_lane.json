{
  "top": "vagu_lane",
  "files": [
    "rtl/vagu_clock_gate.v",
    "rtl/vagu_sram_64x64.v",
    "rtl/vagu_sram_128x64.v",
    "rtl/vagu_bank_hash.v",
    "rtl/vagu_agen.v",
    "rtl/vagu_op_fifo.v",
    "rtl/vagu_index_buffer.v",
    "rtl/vagu_utlb.v",
    "rtl/vagu_queue.v",
    "rtl/vagu_lane_mbist.v",
    "rtl/vagu_lane.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.909, "target_ns": 0.909}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "vagu_lane_tb",
    "files": ["model/vagu_model.sv", "tb/vagu_lane_tb.sv"],
    "inc": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=elements +lane=3",
      "+test=elements +lane=0 +seed=2",
      "+test=elements +lane=7 +seed=3",
      "+test=refill",
      "+test=queue",
      "+test=merges",
      "+test=race",
      "+test=counterexamples",
      "+test=bist +lane=5",
      "+test=bist +lane=2 +stuck1=u_sram.u_macro +stuck1_word=63 +stuck2=u_store_low.u_macro +stuck2_word=1 +stuck3=u_store_high.u_macro +stuck3_word=77",
      "+test=bist +lane=6 +coupling1=0:41:40:rise1 +coupling2=1:99:100:fall0 +coupling3=2:126:127:rise1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/vagu_model.sv",
  "macros": ["fakeregfile_64x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/vagu_lane/settings.tcl", "sdc": ["constraints/vagu_lane/func.sdc"]},
  "goal": {"figure": "bench_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
