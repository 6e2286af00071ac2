{
  "top": "vagu",
  "files": ["rtl/*.v"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "aclk", "period_ns": 1.818, "target_ns": 1.818},
    {"port": "tck", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "axi_rst_n", "active": "low", "sync": false},
    {"port": "trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "vagu_tb",
    "files": ["model/vagu_model.sv", "tb/vagu_tb.sv"],
    "inc": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stream",
      "+test=conflicts",
      "+test=backtoback",
      "+test=faults",
      "+test=flush",
      "+test=resets",
      "+test=mbist",
      "+test=mbist_faults +stuck1=u_lane1.u_index_buffer.u_sram.u_macro +stuck1_word=37 +stuck2=u_lane4.u_queue.u_store_low.u_macro +stuck2_word=100 +stuck3=u_lane4.u_queue.u_store_high.u_macro +stuck3_word=90 +coupling1=18:19:20:rise1 +coupling2=1:72:71:fall0",
      "+test=axi",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/vagu_model.sv",
  "macros": ["vagu_lane", "fakeregfile_64x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/vagu/settings.tcl", "sdc": ["constraints/vagu/func.sdc"]},
  "goal": {"figure": "bench_stream_elements_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
